# After global placement of the top: scan chains, then the trees of the
# nets of highest fanout

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
