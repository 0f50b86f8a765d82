# Clock slews after global routing

# Give every clock buffer whose loads see a slew over a guard under the clock
# limit on the global routes a stronger cell, so that the detailed router
# wires the final cells on the trunk rule. Left to the closing
# ECO, the same upsizing rerouted trunks without their layers and width.
set block [ord::get_db_block]
source [file join [file dirname [info script]] parasitics.tcl]
set_correlated_wire_rc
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

# Step each driver up one size at a time, to the smallest that brings its
# loads under the guard. Swapped straight to the strongest cell, the drivers of
# a partition's sequencer branch put its 215 flops 0.25 ns ahead of the rest
# after routing (run 11).
proc load_slew { net_name } {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
global_route -start_incremental
set upsized 0
foreach inst $drivers {
  set net_name [[[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet] getName]
  regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> family size
  foreach stronger {2 4 8 16} {
    set master [[ord::get_db] findMaster $family$stronger]
    if { $stronger <= $size || $master eq "NULL" } {
      continue
    }
    $inst swapMaster $master
    if { [load_slew $net_name] <= $guard } {
      break
    }
  }
  if { [[$inst getMaster] getName] ne "$family$size" } {
    incr upsized
  }
}
detailed_placement
global_route -end_incremental
puts "Clock slews: [llength $drivers] clock nets over $guard ns on the global routes, $upsized drivers upsized"
