# Clock balance on the global routes
#
# The tree is built and balanced on placement estimates. At 5.38 mm2 its
# trunk along the strip's south edge detoured on the global routes, and the
# flops east of x = 1,950 um were reached about 0.45 ns later than those west
# of it; flat skew across both levels read 0.818 ns at the slow corner,
# against the 0.6 ns that the specification allows (run 17). This step times
# the clock on the global routes, finds every subtree whose latest sink comes
# early by more than CLOCK_BALANCE_TOLERANCE, and delays it at its root by a
# short chain of buffers, until its latest sink meets the latest of all.
#
# A sink is a register's or an SRAM's clock pin, or a partition's clock pin
# reached through the insertion delay of its slow timing view
# (PARTITION_MATCH). Only the clock CLOCK_BALANCE names is balanced.

source [file join [file dirname [info script]] clock_latency.tcl]

# Hooks are sourced inside a proc, so the settings that procs share are global
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::balance_clock $::env(CLOCK_BALANCE)
set ::tolerance $::env(CLOCK_BALANCE_TOLERANCE)
lassign $::env(PARTITION_MATCH) ::partition_pattern ::partition_lib
set_propagated_clock [all_clocks]
if { ![info exists ::clock_balance_procs_only] } {
  estimate_parasitics -global_routing
}

# Walk the tree from the clock's port. Each buffer, inverter or clock gate of
# the tree is a node; its children are the nodes on its output net, and its
# sinks the clock pins there. Cells without an output, such as antenna
# diodes, are neither.
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sink_arrival { iterm } {
  set inst [$iterm getInst]
  set name [$inst getName]/[[$iterm getMTerm] getName]
  set pin [get_pins $name]
  if { [[$inst getMaster] isBlock] && [string match $::partition_pattern [$inst getName]] } {
    return [partition_flop_latency $pin $::partition_lib]
  }
  return [get_property $pin arrival_max_rise]
}

# Fill ::children, ::sinks, ::input_pin and the subtree bounds ::late and
# ::early of each node; the root node is the port, named ""
proc walk { node net } {
  set ::children($node) {}
  set ::sinks($node) {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst findITerm D] ne "NULL" } {
      lappend ::sinks($node) [sink_arrival $iterm]
      lappend ::all_sinks [lindex $::sinks($node) end]
    } elseif { [output_net $inst] ne "NULL" } {
      lappend ::children($node) [$inst getName]
      set ::input_pin([$inst getName]) [$inst getName]/[[$iterm getMTerm] getName]
      walk [$inst getName] [output_net $inst]
    }
  }
  set times $::sinks($node)
  foreach child $::children($node) {
    lappend times $::late($child) $::early($child)
  }
  if { [llength $times] == 0 } {
    utl::error FLW 972 "Clock balance: [expr {$node eq "" ? "the clock port" : $node}] reaches no sink"
  }
  set ::late($node) [tcl::mathfunc::max {*}$times]
  set ::early($node) [tcl::mathfunc::min {*}$times]
}

proc tree_bounds { } {
  set ::all_sinks {}
  array unset ::children
  array unset ::sinks
  array unset ::late
  array unset ::early
  set port [[ord::get_db_block] findBTerm $::balance_clock]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    utl::error FLW 970 "Clock balance: no clock port $::balance_clock"
  }
  walk "" [$port getNet]
  return [list $::early() $::late()]
}

# Find the subtrees to delay, from the root down: a child whose latest sink is
# early by more than the tolerance is delayed whole, else its own children
# are searched
proc early_subtrees { node target } {
  set found {}
  foreach child $::children($node) {
    if { $::late($child) < $target - $::tolerance } {
      lappend found [list $child [expr {$target - $::late($child)}]]
    } else {
      lappend found {*}[early_subtrees $child $target]
    }
  }
  return $found
}

# The target is the arrival that CLOCK_BALANCE_PERCENTILE percent of the
# sinks reach, so that a few late leaves do not set it. With the latest sink
# as the target, the tree's mean latency rose by 0.8 ns, and the input
# budgets, which count from it, failed by up to 0.564 ns (run 17).
proc target_arrival { } {
  set sorted [lsort -real $::all_sinks]
  set index [expr {min([llength $sorted] - 1, int(ceil([llength $sorted] * $::env(CLOCK_BALANCE_PERCENTILE) / 100.0)) - 1)}]
  return [lindex $sorted [expr {max($index, 0)}]]
}

# Delay a subtree at its root by buffers in a row beside it, the first one
# farthest from the root, one at a time until they add the gap less half a
# buffer's delay. What they add is read from the timer as the arrival at the
# root's input less that at the first buffer's, so that it holds also where
# the root's own net has lost its extracted parasitics to the edit.
set ::balance_step 0.15
set ::balance_added 0
proc delay_subtree { root gap mode } {
  set block [ord::get_db_block]
  set root_pin $::input_pin($root)
  set box [[$block findInst $root] getBBox]
  set head ""
  set chain 0
  set added 0.0
  while { $gap - $added > $::balance_step / 2 && $chain < 12 } {
    set name clock_balance_$::balance_added
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [list $root_pin] \
      -location [list [expr {double([$box xMin] - ($chain + 1) * round(6 * $::dbu)) / $::dbu}] \
        [expr {double([$box yMin]) / $::dbu}]] -buffer_name $name -net_name $name]
    incr ::balance_added
    incr chain
    if { $head eq "" } {
      set head [get_full_name $buffer]
    }
    if { $mode eq "global_route" } {
      estimate_parasitics -global_routing
    }
    set now [expr {[get_property [get_pins $root_pin] arrival_max_rise]
                   - [get_property [get_pins $head/A] arrival_max_rise]}]
    if { $now - $added <= 0 } {
      utl::error FLW 973 "Clock balance: a buffer before $root made it no later"
    }
    set ::balance_step [expr {$now - $added}]
    set added $now
  }
  puts [format "Clock balance: %s delayed by %d buffers, %.3f of %.3f ns" $root $chain $added $gap]
  return $chain
}

# Search and delay, up to the given number of passes; a delayed subtree keeps
# its own spread, so the search runs again on the delayed tree. The new nets
# drive clock buffers, so they go on the trunk rule and layers.
proc balance_passes { passes mode } {
  set delayed 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    lassign [tree_bounds] early late
    set target [target_arrival]
    set subtrees [early_subtrees "" $target]
    puts [format "Clock balance: pass %d, %s sinks from %.3f to %.3f ns, skew %.3f ns, target %.3f ns, %d subtrees early" \
      $pass $::balance_clock $early $late [expr {$late - $early}] $target [llength $subtrees]]
    if { [llength $subtrees] == 0 } {
      break
    }
    foreach entry $subtrees {
      lassign $entry root gap
      if { [delay_subtree $root $gap $mode] > 0 } {
        incr delayed
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [string match clock_balance_* [$net getName]] && [$net getNonDefaultRule] eq "NULL" } {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  # The router's own hold of the trunk rule's nets to their layers, which the
  # project's Makefile gives the flow as ECO_ROUTE_TCL, covers the new nets
  source $::env(ECO_ROUTE_TCL)
  return $delayed
}

# The closing ECO sources this file for its procs alone, and balances on the
# routed design's extraction (flow/eco.tcl)
if { [info exists ::clock_balance_procs_only] } {
  return
}

# On the global routes: balance, legalize the new buffers with every other
# cell in place, and route their nets
global_route -start_incremental
set delayed [balance_passes $::env(CLOCK_BALANCE_PASSES) global_route]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match clock_balance_* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
estimate_parasitics -global_routing
lassign [tree_bounds] early late
puts [format "Clock balance: %d subtrees delayed by %d buffers; %s sinks from %.3f to %.3f ns, skew %.3f ns" \
  $delayed $::balance_added $::balance_clock $early $late [expr {$late - $early}]]
