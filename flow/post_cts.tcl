# Clock trunks and timing repair after the tree

set block [ord::get_db_block]
source [file join [file dirname [info script]] parasitics.tcl]
set_correlated_wire_rc

# Delay a clock at its root until its registers in one unit are reached
# together with the other clock's registers there (CLOCK_MATCH: late clock,
# reference clock, instance pattern)
proc mean_latency { clock pattern } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if { [string match $pattern [get_full_name [$pin instance]]] } {
      set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      incr count
    }
  }
  return [expr {$sum / max($count, 1)}]
}

if { [info exists ::env(CLOCK_MATCH)] } {
  lassign $::env(CLOCK_MATCH) clock reference pattern
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set port [$block findBTerm $clock]
  set location [list [expr {double([[$port getBBox] xMin]) / [$block getDbUnitsPerMicron] + 10}] \
    [expr {double([[$port getBBox] yMin]) / [$block getDbUnitsPerMicron]}]]
  set gap [expr {[mean_latency $reference $pattern] - [mean_latency $clock $pattern]}]
  set step 0.0
  set added 0
  puts "Clock match: $clock [format %.3f $gap] ns ahead of $reference at $pattern"
  set chain {}
  set dbu [$block getDbUnitsPerMicron]
  while { $gap > $step / 2 && $added < 64 } {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$port getNet] getName] -location $location \
      -buffer_name clock_match_$added -net_name clock_match_$added
    incr added

    # Lay the chain out in one row east of the port, newest buffer first, so
    # that its links are short and never cross. Placed in one heap by the
    # port, their trunks jogged on Metal2 past the port's own wire (run 14).
    foreach iterm [[$port getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set chain [linsert $chain 0 [$iterm getInst]]
      }
    }
    set x [expr {round([lindex $location 0] * $dbu)}]
    foreach inst $chain {
      $inst setLocation $x [expr {round([lindex $location 1] * $dbu)}]
      set x [expr {$x + round(6.0 * $dbu)}]
    }
    estimate_parasitics -placement
    set now [expr {[mean_latency $reference $pattern] - [mean_latency $clock $pattern]}]
    set step [expr {$gap - $now}]
    set gap $now
  }
  puts "Clock match: $added buffers, $clock [format %.3f $gap] ns ahead of $reference"
}

# Delay each partition's clock pin until its flops, reached through the
# insertion delay of its timing view, meet the top's own flops on average.
# Both are taken late at the slow corner, since this session also holds the
# fast corner, whose early arrivals would mix with the slow ones.
# PARTITION_MATCH names the partitions' instances and their slow view.
source [file join [file dirname [info script]] clock_latency.tcl]

if { [info exists ::env(PARTITION_MATCH)] } {
  lassign $::env(PARTITION_MATCH) pattern lib_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set owner [$pin instance]
    if { ![string match $pattern [get_full_name $owner]] && ![[[$block findInst [get_full_name $owner]] getMaster] isBlock] } {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set target [expr {$sum / max($count, 1)}]
  puts "Partition match: the top's $count flops are reached at [format %.3f $target] ns on average"
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] || ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set gap [expr {$target - [partition_flop_latency $pin $lib_file]}]
    set step 0.1
    set added 0
    puts "Partition match: $name [format %.3f $gap] ns ahead of the top's flops"
    while { $gap > $step / 2 && $added < 8 } {
      # Stand the buffer by the net's driver, so that the nets between the
      # buffers stay short and only the last one runs to the partition
      set box [[$block findITerm $name/clk] getBBox]
      foreach iterm [[[$block findITerm $name/clk] getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set box [[$iterm getInst] getBBox]
        }
      }
      set location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
        [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location $location \
        -buffer_name ${name}_clock_match_$added -net_name ${name}_clock_match_$added
      incr added
      estimate_parasitics -placement
      set pin [get_pins $name/clk]
      set now [expr {$target - [partition_flop_latency $pin $lib_file]}]
      set step [expr {$gap - $now}]
      set gap $now
    }
    puts "Partition match: $name $added buffers, [format %.3f $gap] ns ahead"
  }
}

# Collect the clock network from each clock port through buffers, inverters
# and clock gates. A net is a trunk if it drives any cell of the network
# itself, and a leaf if it reaches only flops, latches (cells with a D pin)
# and macros.
proc clock_nets { net } {
  if { [dict exists $::clock_net_kind [$net getName]] } {
    return
  }
  set trunk 0
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm D] ne "NULL" } {
      continue
    }
    set trunk 1
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend next [$output getNet]
      }
    }
  }
  dict set ::clock_net_kind [$net getName] [expr {$trunk ? "trunk" : "leaf"}]
  foreach load $next {
    clock_nets $load
  }
}

set ::clock_net_kind [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}

# Put every trunk on Metal4 and Metal5 at double width and spacing. Leaf
# nets keep the default rule, since their pins sit on Metal1.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunks 0
dict for {name kind} $::clock_net_kind {
  set net [$block findNet $name]
  if { $kind eq "trunk" } {
    assign_ndr -ndr clock_trunk -net $name
    incr trunks
  } elseif { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}
puts "Clock trunks: $trunks of [dict size $::clock_net_kind] clock nets on the double-width rule"

# Move the tree's cells out of the partition's Metal5 band, where a trunk
# would have only Metal3 for its east-west runs
if { [info exists ::env(PARTITION_BAND_CTS_TCL)] && $::env(PARTITION_BAND_HEIGHT) > 0 } {
  source $::env(PARTITION_BAND_CTS_TCL)
}

# Read the constraints again, so that the port delays count from the mean
# arrival at the registers of the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
