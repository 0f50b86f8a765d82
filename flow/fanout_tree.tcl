# Fanout trees

# Rebuild the buffering of every net with FANOUT_TREE_MIN_SINKS sinks or more.
# The flow's own repairs left the top's core reset 41 buffers deep, with
# chains 6 um apart and branches that ran 500 um away and back (run 13).

set block [ord::get_db_block]
set db [ord::get_db]
set ::fanout_min_sinks [expr {[info exists ::env(FANOUT_TREE_MIN_SINKS)] ? $::env(FANOUT_TREE_MIN_SINKS) : 1000}]
set ::fanout_branches [expr {[info exists ::env(FANOUT_TREE_BRANCHES)] ? $::env(FANOUT_TREE_BRANCHES) : 8}]
set ::fanout_node_master [$db findMaster sg13g2_buf_16]
set ::fanout_leaf_master [$db findMaster sg13g2_buf_8]
set ::fanout_inverter_master [$db findMaster sg13g2_inv_16]
if { $::fanout_node_master eq "NULL" || $::fanout_leaf_master eq "NULL" || $::fanout_inverter_master eq "NULL" } {
  utl::error FLW 940 "Fanout trees: buffer cells not found"
}
set ::fanout_count 0

proc fanout_is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc fanout_is_inverter { inst } {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc fanout_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Sinks below a net, through buffers and inverters, each with its polarity
# (0 for the root's, 1 for the inverse), and the cells passed. Returns 0 if
# the tree holds a sink that cannot be moved (an output port).
proc fanout_collect { net polarity sinks_var cells_var } {
  upvar 1 $sinks_var sinks $cells_var cells
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [fanout_output $inst]
    set inverter [fanout_is_inverter $inst]
    if { ([fanout_is_buffer $inst] || $inverter) && $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend cells $inst
      if { ![fanout_collect [$output getNet] [expr {$polarity ^ $inverter}] sinks cells] } {
        return 0
      }
    } else {
      lappend sinks [list $iterm $polarity]
    }
  }
  return 1
}

# A net's driver is a clock if any of its direct loads is a clock pin
proc fanout_is_clock { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Split items {x y iterm} into count groups of nearly equal size, cutting
# across the longer side each time
proc fanout_split { items count } {
  if { $count <= 1 || [llength $items] <= 1 } {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set left_count [expr {($count + 1) / 2}]
  set cut [expr {round(double([llength $sorted]) * $left_count / $count)}]
  return [concat \
    [fanout_split [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
    [fanout_split [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

# Put a buffer at x y, but outside macros: legalizing would otherwise move it
# to the nearest row, up to half a partition away. In a fenced region it
# joins the region if most of its sinks are the region's, and otherwise
# stands outside it too.
proc fanout_place { buffer x y group } {
  set majority {}
  set votes [dict create]
  foreach item $group {
    set region [[[lindex $item 2] getInst] getRegion]
    if { $region ne "NULL" } {
      dict incr votes $region
    }
  }
  dict for {region count} $votes {
    if { 2 * $count > [llength $group] } {
      set majority $region
    }
  }
  set margin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set moved 0
    foreach box $::fanout_keepouts {
      lassign $box x0 y0 x1 y1 region
      if { $region ne "" && $region eq $majority } {
        continue
      }
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set choices [list \
          [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] \
          [list [expr {$x1 - $x + $margin}] [expr {$x1 + $margin}] $y] \
          [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] \
          [list [expr {$y1 - $y + $margin}] $x [expr {$y1 + $margin}]]]
        set best {}
        foreach choice [lsort -integer -index 0 $choices] {
          lassign $choice distance cx cy
          if { $cx > $::fanout_core_x0 && $cx < $::fanout_core_x1 && $cy > $::fanout_core_y0 && $cy < $::fanout_core_y1 } {
            set best $choice
            break
          }
        }
        if { $best ne {} } {
          lassign $best distance x y
          set moved 1
        }
      }
    }
    if { !$moved } {
      break
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if { $majority ne {} } {
    $majority addInst $buffer
  }
}

proc fanout_build { net items } {
  set count [llength $items]
  if { $count <= $::fanout_branches } {
    foreach item $items {
      [lindex $item 2] connect $net
    }
    return
  }
  # As many groups as fill the levels below with full buffers
  set below 1
  while { $below * $::fanout_branches < $count } {
    set below [expr {$below * $::fanout_branches}]
  }
  set groups [expr {min($::fanout_branches, ($count + $below - 1) / $below)}]
  set block [ord::get_db_block]
  foreach group [fanout_split $items $groups] {
    if { [llength $group] == 0 } {
      continue
    }
    set sx 0
    set sy 0
    foreach item $group {
      incr sx [lindex $item 0]
      incr sy [lindex $item 1]
    }
    set master [expr {[llength $group] > $::fanout_branches ? $::fanout_node_master : $::fanout_leaf_master}]
    set name "fanout_tree_$::fanout_count"
    incr ::fanout_count
    set buffer [odb::dbInst_create $block $master $name]
    set child [odb::dbNet_create $block "${name}_net"]
    fanout_place $buffer [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}] $group
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $child
    fanout_build $child $group
  }
}

# Macros, partitions and fenced regions, which new buffers keep out of, since
# the legalizer keeps cells of no region out of every region
set core [$block getCoreArea]
set ::fanout_core_x0 [$core xMin]
set ::fanout_core_y0 [$core yMin]
set ::fanout_core_x1 [$core xMax]
set ::fanout_core_y1 [$core yMax]
set ::fanout_keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::fanout_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::fanout_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
  }
}

# Find the roots: nets driven by an input port or by a cell that is not a
# buffer, with enough sinks below their buffers
set roots {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [fanout_is_clock $net] } {
    continue
  }
  set driven 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set driven 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && ![fanout_is_buffer $inst] && ![fanout_is_inverter $inst] } {
      set driven 1
    }
  }
  if { !$driven } {
    continue
  }
  # Keep a port's input buffer, or a lone buffer after the driver
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] != 1 || ![fanout_is_buffer [lindex $loads 0]] } {
      break
    }
    set output [fanout_output [lindex $loads 0]]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      break
    }
    set net [$output getNet]
  }
  set sinks {}
  set cells {}
  if { ![fanout_collect $net 0 sinks cells] } {
    continue
  }
  if { [llength $sinks] >= $::fanout_min_sinks } {
    lappend roots [list $net $sinks $cells]
  }
}

foreach root $roots {
  lassign $root net sinks cells
  set name [$net getName]
  set items [dict create 0 {} 1 {}]
  foreach sink $sinks {
    lassign $sink iterm polarity
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend items $polarity [list $x $y $iterm]
    $iterm disconnect
  }
  foreach cell $cells {
    set child [[fanout_output $cell] getNet]
    odb::dbInst_destroy $cell
    if { $child ne "NULL" && $child ne $net } {
      odb::dbNet_destroy $child
    }
  }
  set first $::fanout_count
  fanout_build $net [dict get $items 0]
  # Sinks of the inverse polarity hang from one inverter at their centroid
  set inverse [dict get $items 1]
  if { [llength $inverse] > 0 } {
    set sx 0
    set sy 0
    foreach item $inverse {
      incr sx [lindex $item 0]
      incr sy [lindex $item 1]
    }
    set inverter_name "fanout_tree_$::fanout_count"
    incr ::fanout_count
    set inverter [odb::dbInst_create $block $::fanout_inverter_master $inverter_name]
    set child [odb::dbNet_create $block "${inverter_name}_net"]
    fanout_place $inverter [expr {$sx / [llength $inverse]}] [expr {$sy / [llength $inverse]}] $inverse
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $child
    fanout_build $child $inverse
  }
  puts "Fanout tree: $name, [llength [dict get $items 0]] sinks and [llength $inverse] inverted, [llength $cells] buffers and inverters removed, [expr {$::fanout_count - $first}] placed"
}
if { [llength $roots] > 0 } {
  global_connect
}
