# Parasitics correlated to sign-off

# Give the vias the kit's resistance and load the factors that bring this
# flow's extraction and estimates to sign-off's extraction
source [file join [file dirname [info script]] via_resistance.tcl]
source [file join [file dirname [info script]] rc_correlation.tcl]
