# Constraints of one mode, resolved on the routed block

set mode $::env(MODE)
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DESIGN_DB)
set design [[ord::get_db_block] getName]
puts "Constraints of $design in $mode mode"

# Annotate every corner, so that the port budgets count from the register
# nearest the mean clock arrival at all three
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# Resolve the mode's file on the built tree
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_SDC)

# Name the driving cell without its library. The session has three, and the
# file must serve one corner at a time.
set file [open $::env(OUT_SDC) r]
set text [read $file]
close $file
set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set file [open $::env(OUT_SDC) w]
puts -nonewline $file $text
close $file

set clocks [lmap clock [all_clocks] { get_name $clock }]
puts "  wrote [file tail $::env(OUT_SDC)] with clocks [join $clocks { and }] and $drivers driving cells"
puts [format "  setup WNS %.3f ns, hold WNS %.3f ns over the three corners" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
