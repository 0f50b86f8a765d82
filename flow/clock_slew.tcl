# Clock slews after global routing

# Give every clock buffer whose loads see a slew over a guard under the clock
# limit on the global routes the strongest cell of its kind, so that the
# detailed router wires the final cells on the trunk rule. Left to the closing
# ECO, the same upsizing rerouted trunks without their layers and width.
set block [ord::get_db_block]
estimate_parasitics -global_routing
set guard $::env(CLOCK_SLEW_GUARD)
set drivers {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm X]
  if { $output eq "NULL" } {
    set output [$inst findITerm Y]
  }
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if { $worst > $guard } {
    lappend drivers $inst
  }
}

# Swap the drivers and legalize, then route the changed nets again
global_route -start_incremental
set upsized 0
foreach inst $drivers {
  set strongest [regsub {_[0-9]+$} [[$inst getMaster] getName] {_16}]
  set master [[ord::get_db] findMaster $strongest]
  if { $master ne "NULL" && $master ne [$inst getMaster] } {
    $inst swapMaster $master
    incr upsized
  }
}
detailed_placement
global_route -end_incremental
puts "Clock slews: [llength $drivers] clock nets over $guard ns on the global routes, $upsized drivers upsized"
