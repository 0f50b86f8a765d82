# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::scan_buffer [$db findMaster sg13g2_buf_2]
set ::scan_lockup [$db findMaster sg13g2_dllrq_1]
set ::scan_tie_high [$db findMaster sg13g2_tiehi]
set band_height [expr {round(4 * 3.78 * $dbu)}]
set max_length $::env(SCAN_MAX_LENGTH)
set end_exclude $::env(SCAN_END_EXCLUDE)

proc is_scan_flop { inst } {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc is_tie { master } {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] ne "OUTPUT" } {
      return 0
    }
    incr outputs
  }
  return [expr {$outputs == 1}]
}

# Trace each clock port through buffers, inverters and clock gates to the
# scan flops, so that every flop takes the domain of its port. Flops and
# latches (cells with a D pin) and macros end the trace.
proc trace_clock { net domain } {
  if { [dict exists $::scan_visited [$net getName]] } {
    return
  }
  dict set ::scan_visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [$inst findITerm D] ne "NULL" } {
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
        dict set ::scan_domain [$inst getName] $domain
      }
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        trace_clock [$output getNet] $domain
      }
    }
  }
}

# Read the chains of each domain. A chain named by several domains holds a
# part of each, joined by lockup latches.
set ::scan_domain [dict create]
set ::scan_visited [dict create]
set chains_by_domain [dict create]
set bits {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] domain range
  lassign [split $range -] first last
  if { $last eq "" } {
    set last $first
  }
  for { set bit $first } { $bit <= $last } { incr bit } {
    dict lappend chains_by_domain $domain $bit
    lappend bits $bit
  }
  trace_clock [[$block findBTerm $domain] getNet] $domain
}
set bits [lsort -integer -unique $bits]

# Sort the scan flops by domain; each one must hang on a listed clock
set flops_by_domain [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  if { ![dict exists $::scan_domain [$inst getName]]
       || ![dict exists $chains_by_domain [dict get $::scan_domain [$inst getName]]] } {
    utl::error FLW 931 "Scan flop [$inst getName] is on none of the clocks [dict keys $chains_by_domain]"
  }
  dict lappend flops_by_domain [dict get $::scan_domain [$inst getName]] $inst
  incr flop_count
}

proc place_near { inst x y } {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_centre { bterm } {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_x { insts } {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  return [expr {$sum / [llength $insts]}]
}

proc by_x { insts } {
  set keyed [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

# Give every chain the same length. Domains with the fewest chains go
# first, and each later domain fills what its chains have left.
set lengths [dict create]
for { set index 0 } { $index < [llength $bits] } { incr index } {
  set share [expr {($index + 1) * $flop_count / [llength $bits] - $index * $flop_count / [llength $bits]}]
  dict set lengths [lindex $bits $index] $share
}
set parts [dict create]
set keyed [lmap domain [dict keys $chains_by_domain] { list [llength [dict get $chains_by_domain $domain]] $domain }]
set domains [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach domain $domains {
  set flops [by_x [dict get $flops_by_domain $domain]]
  set count [llength $flops]
  set chains [dict get $chains_by_domain $domain]

  # Order the chains along x: by their scan_in pins, with a chain that
  # already holds another domain's part at the end nearer that part
  set keyed {}
  foreach bit $chains {
    set key [lindex [pin_centre [$block findBTerm "scan_in\[$bit\]"]] 0]
    if { [dict exists $parts $bit] } {
      set held [concat {*}[lmap part [dict get $parts $bit] { lindex $part 1 }]]
      set key [expr {[centre_x $held] < $die_centre ? -1 : 1e12}]
    }
    lappend keyed [list $key $bit]
  }
  set chains [lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 1 }]

  # Cut the domain into strips along x in proportion to the room left on
  # each chain
  set room {}
  foreach bit $chains {
    set held 0
    if { [dict exists $parts $bit] } {
      foreach part [dict get $parts $bit] {
        incr held [llength [lindex $part 1]]
      }
    }
    lappend room [expr {max(1, [dict get $lengths $bit] - $held)}]
  }
  set total_room [tcl::mathop::+ {*}$room]
  set start 0
  set filled 0
  foreach bit $chains size $room {
    incr filled $size
    set end [expr {$filled * $count / $total_room}]
    dict lappend parts $bit [list $domain [lrange $flops $start [expr {$end - 1}]]]
    set start $end
  }
}

# Order one part of a chain down the west half of its strip and back up the
# east half, in bands of four rows walked in turn from either side, so that
# the part starts and ends on the edge that holds the scan pins
proc walk { flops descending band_height } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    if { $descending } {
      set band [expr {-$band}]
    }
    lappend keyed [list $band [expr {$band % 2 == 0 ? $x : -$x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc part_order { flops band_height } {
  set by_x [by_x $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [walk [lrange $by_x 0 [expr {$half - 1}]] 1 $band_height] \
    [walk [lrange $by_x $half end] 0 $band_height]]
}

# Find the net that feeds a chain: the output of the input buffer on
# scan_in, which is added here where port buffering left the port unloaded
proc chain_head { bit } {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$bit\]"]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [string match *_buf_* [[$buffer getMaster] getName]] } {
      return [[$buffer findITerm X] getNet]
    }
  }
  if { [llength $loads] > 0 } {
    utl::error FLW 932 "scan_in\[$bit\] already drives [llength $loads] pins"
  }
  set buffer [odb::dbInst_create $block $::scan_buffer scan_in_buffer_$bit]
  set head [odb::dbNet_create $block scan_in_buffered_$bit]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $head
  place_near $buffer {*}[pin_centre $port]
  return $head
}

# Drive scan_out from the chain's last flop through an output buffer, in
# place of the tie cell that the RTL left on it
proc chain_tail { bit net } {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$bit\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if { ![is_tie [$driver getMaster]] } {
      utl::error FLW 933 "scan_out\[$bit\] is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $::scan_buffer scan_out_buffer_$bit]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  place_near $buffer {*}[pin_centre $port]
}

# Hand the chain from one domain to the next through a latch that is open
# while the launching clock is low, so that the next domain's first flop
# gets half a period of hold
proc lockup_latch { bit flop net } {
  set block [ord::get_db_block]
  set name scan_lockup_$bit
  set latch [odb::dbInst_create $block $::scan_lockup $name]
  set tie [odb::dbInst_create $block $::scan_tie_high ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  [$latch findITerm Q] connect $output
  lassign [$flop getLocation] x y
  place_near $latch $x $y
  place_near $tie $x $y
  return $output
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set summary {}
set new_nets 0
set latches 0
foreach bit $bits {
  set pin_x [lindex [pin_centre [$block findBTerm "scan_in\[$bit\]"]] 0]

  # Walk the parts of the chain from the one nearest its scan_in pin
  set keyed [lmap part [dict get $parts $bit] { list [expr {abs([centre_x [lindex $part 1]] - $pin_x)}] $part }]
  set walked {}
  foreach item [lsort -real -index 0 $keyed] {
    lassign [lindex $item 1] domain flops
    lappend walked [list $domain [part_order $flops $band_height]]
  }

  # Move a synchronizer's first stage off the end of the chain, where
  # scan_out would read it
  lassign [lindex $walked end] domain flops
  if { [regexp $end_exclude [[lindex $flops end] getName]] } {
    for { set position [expr {[llength $flops] - 2}] } { $position >= 0 } { incr position -1 } {
      set inst [lindex $flops $position]
      if { ![regexp $end_exclude [$inst getName]] } {
        set flops [concat [lreplace $flops $position $position] [list $inst]]
        break
      }
    }
    lset walked end [list $domain $flops]
  }

  # Stitch Q to SCD along the chain
  set previous [chain_head $bit]
  set last_flop {}
  set length 0
  set wire 0
  set last_location {}
  set names {}
  foreach part $walked {
    lassign $part domain flops
    if { $last_flop ne {} } {
      set previous [lockup_latch $bit $last_flop $previous]
      incr latches
    }
    puts $report "chain $bit $domain [llength $flops]"
    foreach inst $flops {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block scan_q_[incr new_nets]]
        $output connect $previous
      }
      set here [$inst getLocation]
      if { $last_location ne {} } {
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $last_location 0]) \
          + abs([lindex $here 1] - [lindex $last_location 1])}]
      }
      set last_location $here
      puts $report "  [$inst getName]"
    }
    set last_flop [lindex $flops end]
    incr length [llength $flops]
    lappend names "[llength $flops] $domain"
  }
  chain_tail $bit $previous
  if { $length > $max_length } {
    utl::error FLW 934 "Scan chain $bit holds $length flops, more than $max_length"
  }
  lappend summary [format "chain %d: %s flops, %.0f um between flops, ends on %s" \
    $bit [join $names " and "] [expr {double($wire) / $dbu}] [$last_flop getName]]
}
close $report

# Remove the tie cells that held the scan inputs low
set removed 0
foreach inst [$block getInsts] {
  if { ![is_tie [$inst getMaster]] } {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

foreach line $summary {
  puts "Scan stitch: $line"
}
puts "Scan stitch: $flop_count flops, $latches lockup latches, $removed tie cells removed"
