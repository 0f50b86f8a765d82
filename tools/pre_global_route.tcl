# Global routing setup for laypnr

source [file join [file dirname [info script]] .. flow fastroute.tcl]

# Hold the clock trunks to Metal4 and Metal5 by set_net_routing. The
# router's clock layer range leaves short trunk nets between neighbouring
# buffers on Metal2 and Metal3.
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] eq "clock_trunk" } {
    lappend trunks [$net getName]
  }
}
if { [llength $trunks] > 0 } {
  set_net_routing -layers Metal4-Metal5 [get_nets $trunks]
}
puts "Clock trunks held to Metal4 and Metal5: [llength $trunks] nets"
