# Closing ECO on the routed design

set block [ord::get_db_block]
source [file join [file dirname [info script]] parasitics.tcl]

# Time the routed design on extracted parasitics scaled to sign-off's, with
# port delays from the mean clock arrival of this layout
proc extract_and_read { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  read_correlated_spef $::env(RESULTS_DIR)/$name.spef
}

proc slew_violators { } {
  with_output_to_variable text { report_check_types -max_slew -violators }
  return [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text]
}

proc limit_violations { } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  return [regexp -all {VIOLATED} $text]
}

# Count the limit violations with the ports that case analysis holds, such as
# test_mode, free as well
proc all_limit_violations { } {
  set case_ports [get_ports -quiet test_mode]
  if { [llength $case_ports] == 0 } {
    return [limit_violations]
  }
  unset_case_analysis $case_ports
  set count [limit_violations]
  set_case_analysis 0 $case_ports
  return $count
}

# Find the input ports other than clocks that meet logic other than buffers,
# antenna diodes and the pins of hardened blocks
proc unbuffered_inputs { } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}
         || [$bterm getName] in $clock_ports } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$master isBlock] && ![regexp {_(buf|dly|antenna)} [$master getName]] } {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc eco_figures { } {
  return [format "setup %.3f ns, hold %.3f ns, %d limit violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [all_limit_violations]]
}

define_process_corner -ext_model_index 0 X
extract_and_read 6_eco_before
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Judge the routed design with guard bands. Sign-off extracts the slow corner
# with more resistance and capacitance than these rules, and on the top's long
# wires it read slews up to 6% over the data limit and setup 0.5 ns worse
# where this extraction passed both.
set setup_margin $::env(ECO_SETUP_MARGIN)
set data_slew [expr {0.8 * (1.0 - $::env(ECO_SLEW_GUARD) / 100.0)}]
set_max_transition $data_slew [current_design]
puts "ECO: setup margin $setup_margin ns, data slew limit [format %.3f $data_slew] ns"
puts "ECO: routed design: [eco_figures]"

set limits_fail [expr {[all_limit_violations] > 0}]
set open_ports [unbuffered_inputs]
puts "ECO: [llength $open_ports] input ports without a buffer"

# Find every clock trunk that the router took above Metal5 in a crowded
# spot, to be routed again once few nets compete for the tracks there
set lifted_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL" } {
    continue
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin [$net getWire]
  while { [$walker next $shape] } {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5 } {
      lappend lifted_nets $net
      break
    }
  }
}
puts "ECO: [llength $lifted_nets] clock trunks above Metal5"
if { [sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= 0 && !$limits_fail
     && [llength $open_ports] == 0 && [llength $lifted_nets] == 0 && ![info exists ::env(PARTITION_DIODES)] } {
  puts "ECO: nothing to repair"
  return
}

# Remember every cell's master and place, so that the nets of changed cells
# can be found afterwards
proc cell_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Take the fill out and set the routing layers and the router's own holds on
# the clock trunks again, which the routed database does not keep
proc start_round { } {
  remove_fillers
  if { [info exists ::env(ECO_ROUTE_TCL)] } {
    source $::env(ECO_ROUTE_TCL)
  }
  global_route -start_incremental
}

set before [cell_places]
start_round

# Put a buffer back on every input port that repairs left without one, ahead
# of the slew repair, which then also buffers the long wire from it
set dbu [$block getDbUnitsPerMicron]
foreach bterm $open_ports {
  set box [$bterm getBBox]
  set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name $name -net_name $name
}

# Put an antenna diode beside each input pin of the hardened partitions. Their
# views count the wire inside each pin (ANTENNAMAXAREACAR up to 195 against a
# limit of 200 on dump_data[0]), so the top's own wire to such a pin broke the
# antenna rule at sign-off (ratios 252 and 346) where the router saw none.
# They go in here and not before routing: placed before routing, they left
# one net at a ratio of 203.35 (run 12).
if { [info exists ::env(PARTITION_DIODES)] } {
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster $::env(PARTITION_DIODES)]
  set added 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match u_channel* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk" } {
        continue
      }
      set box [$iterm getBBox]
      set name antenna_[$inst getName]_[regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] _]
      set cell [odb::dbInst_create $block $diode $name]
      [$cell findITerm A] connect $net
      $cell setLocation [$box xMin] [expr {[$box yMax] + round(2 * $dbu)}]
      $cell setPlacementStatus PLACED
      incr added
    }
  }
  puts "ECO: $added antenna diodes beside the partitions' input pins"
}

# Repair the nets of the ports that case analysis holds constant, such as
# test_mode, which repair_design otherwise leaves unbuffered. Sign-off read
# 0.837 ns of slew on the partition's test_mode net at clock gates.
proc repair_case_ports { } {
  set case_ports [get_ports -quiet test_mode]
  if { [llength $case_ports] > 0 } {
    unset_case_analysis $case_ports
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    set_case_analysis 0 $case_ports
  }
}

repair_case_ports

# Give clock buffers that break the slew limit the strongest cell of their
# kind, since repair_design leaves clock nets alone, and repair the rest
proc repair_limits { } {
  set block [ord::get_db_block]
  set upsized 0
  foreach {line pin_name} [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" || ![sta::is_clock [lindex $pin 0]] } {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [$driver instance]]]
      set strongest [regsub {_[0-9]+$} [[$inst getMaster] getName] {_16}]
      set master [[ord::get_db] findMaster $strongest]
      if { $master ne "NULL" && $master ne [$inst getMaster] } {
        $inst swapMaster $master
        incr upsized
      }
    }
  }
  puts "ECO: $upsized clock drivers upsized"
  if { [limit_violations] > 0 } {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  }
  if { [limit_violations] > 0 } {
    split_long_wires
  }
}

# Find the point of a routed net's wire that is farthest from both of two
# pins, by Manhattan distance, on the wire's centre lines every 5 um and off
# the hardened blocks and SRAMs. On a wire that detours round a partition
# this is about half way along the detour.
proc wire_split_point { net from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blocked {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend blocked [$inst getBBox]
    }
  }
  set fx [expr {([[$from getBBox] xMin] + [[$from getBBox] xMax]) / 2.0}]
  set fy [expr {([[$from getBBox] yMin] + [[$from getBBox] yMax]) / 2.0}]
  set tx [expr {([[$to getBBox] xMin] + [[$to getBBox] xMax]) / 2.0}]
  set ty [expr {([[$to getBBox] yMin] + [[$to getBBox] yMax]) / 2.0}]
  set best -1
  set point {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin [$net getWire]
  set step [expr {5 * $dbu}]
  while { [$walker next $shape] } {
    if { [$shape isVia] } {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    if { $x2 - $x1 >= $y2 - $y1 } {
      set y1 [set y2 [expr {($y1 + $y2) / 2}]]
    } else {
      set x1 [set x2 [expr {($x1 + $x2) / 2}]]
    }
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    for { set along 0 } { $along <= $length } { incr along $step } {
      set x [expr {$x1 == $x2 ? $x1 : $x1 + $along}]
      set y [expr {$y1 == $y2 ? $y1 : $y1 + $along}]
      set inside 0
      foreach box $blocked {
        if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
          set inside 1
          break
        }
      }
      if { $inside } {
        continue
      }
      set reach [expr {min(abs($x - $fx) + abs($y - $fy), abs($x - $tx) + abs($y - $ty))}]
      if { $reach > $best } {
        set best $reach
        set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  return $point
}

# Cut the routed wire to each load that still breaks the slew limit after
# repair_design with a buffer half way along the wire. At 5.38 mm2 a wire
# from the strip round a partition to a NAND pin's gate south of it ran
# 2.3 mm and ended at 0.81 ns, and repair_design, which plans on straight
# Steiner trees through the partition, added nothing to it (run 17).
proc split_long_wires { } {
  set block [ord::get_db_block]
  set split 0
  foreach {line pin_name} [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" || [sta::is_clock [lindex $pin 0]] || [get_property $pin direction] ne "input" } {
      continue
    }
    set load [$block findITerm $pin_name]
    set net [$load getNet]
    if { $load eq "NULL" || $net eq "NULL" || [$net getWire] eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set point [wire_split_point $net $driver $load]
    if { $point eq {} } {
      continue
    }
    set name eco_split_[regsub -all {[^A-Za-z0-9]} $pin_name _]
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins [list $pin_name] \
      -location $point -buffer_name $name -net_name $name
    puts "ECO: wire to $pin_name split at [format {%.1f %.1f} {*}$point] um"
    incr split
  }
  puts "ECO: $split long wires split"
}

# Balance the clock again, now on the routed design's extraction
# (flow/clock_balance.tcl). The balance on the global routes left flat skew
# at 0.717 ns after routing at 5.38 mm2, over the 0.6 ns limit (run 17).
if { [info exists ::env(CLOCK_BALANCE)] } {
  set ::clock_balance_procs_only 1
  source [file join [file dirname [info script]] clock_balance.tcl]
  puts "ECO: clock balance delayed [balance_passes $::env(CLOCK_BALANCE_ECO_PASSES) eco] subtrees"
}

if { $limits_fail || [llength $open_ports] > 0 } {
  repair_limits
}

# Repair setup and hold where they fail, also where the edits above made
# them fail. Only the nets of changed cells lack extracted parasitics.
proc repair_slack { setup_margin } {
  if { [sta::worst_slack -max] < $setup_margin } {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  if { [sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN) } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
}

# Legalize with every unchanged cell held in place, so that only new and
# resized cells move and the clock trunks keep their wires. Then take the
# wires off every net that touches a new, resized or moved cell, route them
# afresh, fill and write the stage's database. Without metal fill the flow
# has already copied the routed database in its place.
proc route_changes { before extra_nets } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
         && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

repair_slack $setup_margin
route_changes $before $lifted_nets
extract_and_read 6_eco_after
puts "ECO: after repair: [eco_figures]"

# Repair again what the rerouted nets broke, up to ECO_ROUNDS rounds in all.
# On the crowded top the first round's new wires detoured and left 70 slew
# violations (run 12). These rounds repair setup to ECO_ROUND_SETUP_MARGIN,
# 0 unless a level sets it: with a margin of 0.2 ns, a second round touched
# so many nets that detailed routing still had 9,900 violations after ten
# iterations.
set round_margin [expr {[info exists ::env(ECO_ROUND_SETUP_MARGIN)] ? $::env(ECO_ROUND_SETUP_MARGIN) : 0.0}]
for { set round 2 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  if { [all_limit_violations] == 0 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 } {
    break
  }
  set before [cell_places]
  start_round
  if { [limit_violations] > 0 } {
    repair_limits
  }
  repair_case_ports
  repair_slack $round_margin
  route_changes $before {}
  extract_and_read 6_eco_round$round
  puts "ECO: after round $round: [eco_figures]"
}

if { [info exists ::env(CLOCK_BALANCE)] } {
  lassign [tree_bounds] early late
  puts [format "ECO: %s sinks from %.3f to %.3f ns after the ECO, skew %.3f ns" $::balance_clock $early $late \
    [expr {$late - $early}]]
}
