# Clock trunks and timing repair after the tree

set block [ord::get_db_block]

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
  while { $gap > $step / 2 && $added < 64 } {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$port getNet] getName] -location $location \
      -buffer_name clock_match_$added -net_name clock_match_$added
    incr added
    estimate_parasitics -placement
    set now [expr {[mean_latency $reference $pattern] - [mean_latency $clock $pattern]}]
    set step [expr {$gap - $now}]
    set gap $now
  }
  puts "Clock match: $added buffers, $clock [format %.3f $gap] ns ahead of $reference"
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
