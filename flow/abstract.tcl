# Partition views for one corner

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# Time the partition on its extracted wires, scaled to sign-off's at the
# slow and fast corners. The typical corner has no factors of its own, and
# its measured slope (1.003) is left out.
source [file join [file dirname [info script]] parasitics.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(VIEW_DIR)/nvc_channel_$::env(CORNER).spef
if { [dict exists $::rc_correlation $::env(CORNER)] } {
  read_correlated_spef $spef $::env(CORNER)
} else {
  write_spef $spef
  read_spef $spef
}

# Take out the source latency, so that the model carries the partition's own
set_clock_latency -source 0 [all_clocks]

set block [ord::get_db_block]
set name [$block getName]
set view $::env(VIEW_DIR)/${name}_$::env(CORNER)
write_timing_model -library_name ${name}_$::env(CORNER) $view.lib
write_abstract_lef -bloat_occupied_layers $view.lef

# Find the Metal5 band that the flow left to the parent, if any: the Metal5
# obstructions that reach the north edge, which together span the die's
# width. Each one's south edge is the band's edge over its width.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set band_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $metal5 && [$box yMax] == [$die yMax] } {
    lappend band_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set band_boxes [lsort -integer -index 0 $band_boxes]
set band_y ""
if { [llength $band_boxes] > 0 } {
  set reach [$die xMin]
  foreach box $band_boxes {
    if { [lindex $box 0] != $reach } {
      error "Partition band: the Metal5 obstructions at the north edge leave x = $reach to [lindex $box 0] dbu open"
    }
    set reach [lindex $box 2]
  }
  if { $reach != [$die xMax] } {
    error "Partition band: the Metal5 obstructions at the north edge end at x = $reach dbu, short of the die's edge"
  }
  set band_y [tcl::mathfunc::min {*}[lmap box $band_boxes {lindex $box 1}]]
}
proc in_band { x1 y1 x2 y2 } {
  foreach box $::band_boxes {
    lassign $box bx1 by1 bx2 by2
    if { $x1 < $bx2 && $x2 > $bx1 && $y2 > $by1 } {
      return 1
    }
  }
  return 0
}

proc microns { value } {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [string trimright [string trimright $text 0] .]
}

# Collect the partition's own Metal5 in the band: supply shapes, which are
# the strap via stack pads, and any signal wire or via
set band_rects {}
if { $band_y ne "" } {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
          if { [$shape getTechLayer] eq $metal5 && [in_band [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
            lappend band_rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] eq $metal5 && [in_band [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                 [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] } {
            lappend band_rects [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
      } elseif { [$shape getTechLayer] eq $metal5 && [in_band [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
        lappend band_rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Drop each rectangle that another one contains. Kept rectangles are
  # hashed by the 10 um squares they cover, so that a container is always
  # found in the square of the contained rectangle's centre.
  set bucket [expr {10 * $dbu}]
  set by_area [lsort -real -decreasing -index 0 [lmap rect $band_rects {
    lassign $rect x1 y1 x2 y2
    list [expr {double($x2 - $x1) * ($y2 - $y1)}] $rect
  }]]
  set kept_rects {}
  array set squares {}
  foreach item $by_area {
    lassign [lindex $item 1] x1 y1 x2 y2
    set key "[expr {($x1 + $x2) / 2 / $bucket}],[expr {($y1 + $y2) / 2 / $bucket}]"
    set contained 0
    if { [info exists squares($key)] } {
      foreach other $squares($key) {
        lassign $other ox1 oy1 ox2 oy2
        if { $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2 } {
          set contained 1
          break
        }
      }
    }
    if { $contained } {
      continue
    }
    lappend kept_rects [list $x1 $y1 $x2 $y2]
    for { set i [expr {$x1 / $bucket}] } { $i <= $x2 / $bucket } { incr i } {
      for { set j [expr {$y1 / $bucket}] } { $j <= $y2 / $bucket } { incr j } {
        lappend squares($i,$j) [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set band_rects [lsort -integer -index 0 [lsort -integer -index 1 $kept_rects]]
  puts "Partition band: Metal5 obstruction ends at y = [join [lmap box $band_boxes {microns [lindex $box 1]}] {, }] um from west to east, [llength $band_rects] shapes of the partition kept in the band"
}

# Drop the TopMetal1 blockage. The partition's only TopMetal1 shapes are its
# supply straps, which are pins, and the parent's straps must be free to run
# on over them.
set file [open $view.lef r]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
    set skipping 0
  } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    set skipping [expr {$layer eq "TopMetal1"}]

    # Cut the Metal5 obstruction back to the band's south edge, and obstruct
    # only the partition's own shapes in the band
    if { $layer eq "Metal5" && $band_y ne "" } {
      lappend kept $line
      foreach box $band_boxes {
        lappend kept "     RECT  [microns [lindex $box 0]] [microns [$die yMin]] [microns [lindex $box 2]] [microns [lindex $box 1]] ;"
      }
      foreach rect $band_rects {
        lappend kept "     RECT  [join [lmap value $rect {microns $value}]] ;"
      }
      set skipping 1
      continue
    }
  }
  if { !$skipping } {
    lappend kept $line
  }
}
set file [open $view.lef w]
puts -nonewline $file [join $kept "\n"]
close $file
