# Floorplan check

read_db $::env(DESIGN_DB)
set level $::env(LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um { value } {
  return [expr {double($value) / $::dbu}]
}

proc report { ok text } {
  if { $ok } {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr ::failures
  }
}

proc box_list { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc clip { box limits } {
  lassign $box x1 y1 x2 y2
  lassign $limits lx1 ly1 lx2 ly2
  return [list [expr {max($x1, $lx1)}] [expr {max($y1, $ly1)}] [expr {min($x2, $lx2)}] [expr {min($y2, $ly2)}]]
}

proc bounding_box { boxes } {
  set x1s {}
  set y1s {}
  set x2s {}
  set y2s {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend x1s $x1
    lappend y1s $y1
    lappend x2s $x2
    lappend y2s $y2
  }
  return [list [tcl::mathfunc::min {*}$x1s] [tcl::mathfunc::min {*}$y1s] \
    [tcl::mathfunc::max {*}$x2s] [tcl::mathfunc::max {*}$y2s]]
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Area of a union of rectangles, by cutting the plane at every edge
proc union_area { boxes } {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set y1 [lindex $ys $j]
      set y2 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        if { [overlaps [list $x1 $y1 $x2 $y2] $box] } {
          set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
          break
        }
      }
    }
  }
  return $area
}

# Targets of each level: macro patterns with their orientation and pin edge,
# utilization, top routing layer and the pin regions
set halo 40.0
set east_halo 0.0
if { $level eq "nvc_channel" } {
  set macro_rules {
    u_restore_buffer* R0 south
    u_staging_buffer* MX north
  }
  set east_halo $halo
  set utilization_target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 52.0}]
  set utilization_below 3.0
  set utilization_above 8.0
  set top_layer Metal5
  set chain_domains {0 clk 1 clk 2 clk 3 clk}
} else {
  set macro_rules {
    u_channel* R0 {}
    u_map* R0 south
  }
  set utilization_target {}
  set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 30.0}]
  set top_layer TopMetal1
  set chain_domains {16 clk 17 clk 18 clk 19 clk 20 clk 21 clk 22 clk 23 {axil_clk clk}}
}
set max_chain 700

set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
puts "Floorplan check of $level: die [format %.2f [expr {$die_x2 - $die_x1}]] x [format %.2f [expr {$die_y2 - $die_y1}]] um"

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    continue
  }
  if { [$master isFiller] } {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master getType] ne "CORE" } {
    continue
  }
  lappend cells $inst
  set name [$master getName]
  if { [string match sg13g2_sdf* $name] } {
    incr scan_flops
  } elseif { [regexp {^sg13g2_df} $name] } {
    lappend plain_flops [$inst getName]
  }
}

# Macros: placed, inside the core, orientation and pin edge
puts "Macros"
set keepouts {}
set taken {}
foreach {pattern orientation pin_edge} $macro_rules {
  set found 0
  foreach inst $macros {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    incr found
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    report [expr {$x1 >= $core_x1 - 1e-3 && $y1 >= $core_y1 - 1e-3 && $x2 <= $core_x2 + 1e-3 && $y2 <= $core_y2 + 1e-3}] \
      "$name lies inside the core"
    report [expr {[$inst getOrient] eq $orientation}] "$name is in $orientation ([$inst getOrient])"
    if { $pin_edge eq "" } {
      lappend taken $box
      continue
    }

    # Find the edge that the signal pins lie on
    set pin_ys {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
        continue
      }
      set pin_box [$iterm getBBox]
      lappend pin_ys [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
    }
    set pin_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
    set actual [expr {$pin_y < ($y1 + $y2) / 2 ? "south" : "north"}]
    report [expr {$actual eq $pin_edge}] "$name faces its pins $pin_edge ($actual)"

    # Keep the halo on the pin edge free of cells
    if { $pin_edge eq "south" } {
      set keepout [list $x1 [expr {$y1 - $halo}] $x2 $y1]
    } else {
      set keepout [list $x1 $y2 $x2 [expr {$y2 + $halo}]]
    }
    lappend keepouts $name $keepout

    # Take the macro with its halos, the one east of the strip included
    lassign [bounding_box [list $box $keepout]] grown_x1 grown_y1 grown_x2 grown_y2
    lappend taken [list $grown_x1 $grown_y1 [expr {$grown_x2 + $east_halo}] $grown_y2]
  }
  report [expr {$found > 0}] "$found macros match $pattern"
}

# No two macros overlap
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if { [overlaps [box_list [$a getBBox]] [box_list [$b getBBox]]] } {
      report 0 "[$a getName] overlaps [$b getName]"
    }
  }
}

# Keep-outs: no cell in a pin-edge halo
puts "Keep-outs"
foreach {name keepout} $keepouts {
  set intruders 0
  foreach inst $cells {
    if { [overlaps [box_list [$inst getBBox]] $keepout] } {
      incr intruders
    }
  }
  report [expr {$intruders == 0}] "$intruders cells in the [format %.0f $halo] um halo on the pins of $name"
}

# Utilization: the area of every cell but fill over the core less the
# macros and their halos. The partition's two SRAMs, their halos and the
# 10 um slit between them make up one strip, as in the floorplan's
# arithmetic, so its bounding box is taken there.
puts "Utilization"
if { $level eq "nvc_channel" && [llength $taken] > 0 } {
  set taken [list [bounding_box $taken]]
}
set taken [lmap box $taken { clip $box $core }]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set taken_area [union_area $taken]
set free_area [expr {$core_area - $taken_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts "  cell area [format %.0f $cell_area] um2 over [format %.0f $free_area] um2,\
  the [format %.0f $core_area] um2 core less [format %.0f $taken_area] um2 of macros and halos"
# The floorplan starts the partition at its target, and placement adds port
# buffers, scan ties and repair on top
if { $utilization_target ne "" } {
  set low [expr {$utilization_target - $utilization_below}]
  set high [expr {$utilization_target + $utilization_above}]
  report [expr {$utilization >= $low && $utilization <= $high}] \
    "utilization [format %.1f $utilization]% between $low% and $high%, for a start at $utilization_target%"
} else {
  puts "  note  utilization [format %.1f $utilization]%"
}

# Channels: the gaps between neighbouring partitions. The band under the
# row carries the channel pins' wires and is reported, not limited.
if { $level eq "tinamou_nvc" } {
  puts "Channels"
  set row {}
  foreach inst $macros {
    if { [string match u_channel* [$inst getName]] } {
      lappend row [list [$inst getName] {*}[box_list [$inst getBBox]]]
    }
  }
  set row [lsort -real -index 1 $row]
  for { set i 0 } { $i < [llength $row] - 1 } { incr i } {
    lassign [lindex $row $i] west_name - - west_x2
    lassign [lindex $row [expr {$i + 1}]] east_name east_x1
    set gap [expr {$east_x1 - $west_x2}]
    report [expr {$gap >= 0 && $gap <= $channel_limit}] \
      "channel between $west_name and $east_name [format %.2f $gap] um, at most $channel_limit um"
  }
  foreach entry $row {
    lassign $entry name x1 y1
    set gap [expr {$y1 - $die_y1}]
    puts [format "  note  %s stands %.2f um off the south edge" $name $gap]
  }
  if { [llength $row] > 0 } {
    puts [format "  note  %.2f um from the west edge and %.2f um from the east edge to the row" \
      [expr {[lindex $row 0 1] - $die_x1}] [expr {$die_x2 - [lindex $row end 3]}]]
  }
}

# Pins: sides and regions
puts "Pins"
proc pin_side { bterm } {
  global die_x1 die_y1 die_x2 die_y2
  set box [box_list [$bterm getBBox]]
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set sides [list \
    south [expr {$y - $die_y1}] north [expr {$die_y2 - $y}] \
    west [expr {$x - $die_x1}] east [expr {$die_x2 - $x}]]
  set best {}
  set least 1e9
  foreach {side distance} $sides {
    if { $distance < $least } {
      set least $distance
      set best $side
    }
  }
  return [list $best $x $y]
}

# Check that the signal pins that match a pattern, and none of the
# exceptions, lie on one edge within an x range
proc check_pins { pattern side x_min x_max { except {} } } {
  set count 0
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]] } {
      continue
    }
    set excepted 0
    foreach other $except {
      if { [string match $other [$bterm getName]] } {
        set excepted 1
      }
    }
    if { $excepted } {
      continue
    }
    incr count
    lassign [pin_side $bterm] actual x y
    if { $actual ne $side || $x < $x_min || $x > $x_max } {
      lappend wrong "[$bterm getName] ($actual [format %.1f $x])"
    }
  }
  set label [expr {$except eq {} ? "pins $pattern" : "pins but [join $except {, }]"}]
  report [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count $label on the $side edge in x [format %.1f $x_min] to [format %.1f $x_max] [lrange $wrong 0 4]"
}

if { $level eq "nvc_channel" } {
  set column_x1 0
  foreach inst $macros {
    set column_x1 [expr {max($column_x1, [um [[$inst getBBox] xMax]] + $halo)}]
  }
  check_pins nand_* south $column_x1 $die_x2
  foreach pattern {clk rst_n rst_clear_n test_mode scan_* cmd_* rsp_* dump_* rd_* syn_* loc_* fill_peak* peak_clear ppb_log2*} {
    check_pins $pattern north $column_x1 $die_x2
  }
  check_pins * north $column_x1 $die_x2 {nand_*}
} else {
  set centre [expr {($die_x1 + $die_x2) / 2}]
  check_pins s_axis_* north [expr {$centre - 635}] [expr {$centre + 635}]
  check_pins m_axis_* north [expr {$centre - 635}] [expr {$centre + 635}]
  foreach channel {0 1 2 3} {
    set partition [$block findInst u_channel$channel]
    set box [box_list [$partition getBBox]]
    set quarter_x1 [expr {$die_x1 + $channel * ($die_x2 - $die_x1) / 4}]
    set quarter_x2 [expr {$die_x1 + ($channel + 1) * ($die_x2 - $die_x1) / 4}]
    check_pins ch${channel}_* south [expr {max($quarter_x1, [lindex $box 0])}] [expr {min($quarter_x2, [lindex $box 2])}]
  }
  foreach pattern {clk axil_clk rst_n axil_rst_n power_fail test_mode scan_* s_axil_* irq} {
    check_pins $pattern west $die_x1 $die_x2
  }
  check_pins * west $die_x1 $die_x2 {s_axis_* m_axis_* ch0_* ch1_* ch2_* ch3_*}
}

# Routing layers: signals and pins no higher than the level's top layer
puts "Routing layers"
set tech [$block getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
report [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "signal routing ends on $top_layer (level [$block getMaxRoutingLayer])"
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [[$shape getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer [lrange $high_pins 0 4]"

# Scan: every flop is a scan flop with its enable on the scan_en tree
puts "Scan"
report [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"
proc reaches_scan_en { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_en" } {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [string match *_inv_* $master] } {
      incr inversions
    } elseif { ![regexp {_(buf|dly)} $master] } {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}
set loose 0
foreach inst $cells {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm SCE] getNet]
    if { $net eq "NULL" || ![reaches_scan_en $net] } {
      incr loose
    }
  }
}
report [expr {$loose == 0}] "$loose scan enables off the scan_en tree"

# Chains: trace each from its scan_in port to its scan_out port through
# buffers, inverters, lockup latches and the flops' SCD to Q
proc is_repeater { inst } {
  return [regexp {_(buf|inv|dly)[a-z0-9]*_} [[$inst getMaster] getName]]
}

proc next_in_chain { net } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      return [list flop $inst]
    }
    if { [[$iterm getMTerm] getName] eq "D" && [$inst findITerm GATE_N] ne "NULL" } {
      return [list latch $inst]
    }
    if { [is_repeater $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set found [next_in_chain [$output getNet]]
          if { $found ne {} } {
            return $found
          }
        }
      }
    }
  }
  return {}
}

proc clock_domains { net domain } {
  if { [dict exists $::visited [$net getName]] } {
    return
  }
  dict set ::visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [$inst findITerm D] ne "NULL" } {
      if { [$inst findITerm SCD] ne "NULL" } {
        dict set ::domain_of [$inst getName] $domain
      }
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        clock_domains [$output getNet] $domain
      }
    }
  }
}

set ::visited [dict create]
set ::domain_of [dict create]
foreach domain [lsort -unique [concat {*}[dict values $chain_domains]]] {
  clock_domains [[$block findBTerm $domain] getNet] $domain
}

set on_chains 0
set lengths {}
dict for {bit allowed} $chain_domains {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  set latches 0
  set switches 0
  set domain {}
  set ending ""
  while { [llength $flops] <= $scan_flops } {
    set found [next_in_chain $net]
    if { $found eq {} } {
      break
    }
    lassign $found kind object
    if { $kind eq "port" } {
      set ending $object
      break
    }
    set net [[$object findITerm Q] getNet]
    if { $kind eq "latch" } {
      incr latches
      continue
    }
    set here [expr {[dict exists $::domain_of [$object getName]] ? [dict get $::domain_of [$object getName]] : "none"}]
    if { $domain ne {} && $here ne $domain } {
      incr switches
    }
    set domain $here
    lappend flops $object
  }
  set count [llength $flops]
  incr on_chains $count
  lappend lengths $count
  if { $count == 0 } {
    report 0 "chain $bit is not stitched"
    continue
  }
  set domains [lsort -unique [lmap inst $flops { dict get $::domain_of [$inst getName] }]]
  set last [[lindex $flops end] getName]
  report [expr {$ending eq "scan_out\[$bit\]"}] "chain $bit runs from scan_in\[$bit\] to [expr {$ending eq "" ? "nowhere" : $ending}]"
  report [expr {$count <= $max_chain}] "chain $bit holds $count flops, at most $max_chain"
  set foreign {}
  foreach domain $domains {
    if { $domain ni $allowed } {
      lappend foreign $domain
    }
  }
  report [expr {[llength $foreign] == 0}] "chain $bit holds flops of $domains, of $allowed allowed"
  report [expr {$switches == $latches}] "chain $bit changes clock $switches times through $latches lockup latches"
  report [expr {![regexp {\.stage1\y} $last]}] "chain $bit ends on $last, no synchronizer's first stage"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
report [expr {$spread <= 1}] "chains are balanced ([join $lengths {, }] flops)"
report [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops are on the chains"

if { $failures > 0 } {
  puts "Floorplan check of $level: $failures failures"
  exit 1
}
puts "Floorplan check of $level: passed"
