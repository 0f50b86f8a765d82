# Wires of the other level, for an extraction of the merged layout
#
# Each level is extracted with the other level's metal absent: the top sees a
# partition as its abstract, and a partition sees nothing above its own
# layers. This script carries the metal of one level into the other, as
# grounded shapes of a net of their own, so that the extraction counts the
# capacitance between the two levels' wires.
#
# MODE=dump_partition  DESIGN_DB (the partition), LAYERS, OUT: every signal and
#                      clock wire rectangle on LAYERS, in the partition's
#                      coordinates
# MODE=dump_top        DESIGN_DB (the top), LAYERS, OUT_DIR: the top's wire
#                      rectangles on LAYERS over each partition, clipped to it,
#                      in that partition's coordinates (OUT_DIR/u_channelN.txt)
# MODE=merge           DESIGN_DB, WIRES, and for the top INSTANCES (the
#                      partitions to place WIRES under); OUT_SPEF: extract with
#                      the shapes added and write the SPEF scaled to sign-off's
#                      per corner (OUT_SPEF with _slow and _fast)
#
# A rectangle is "layer x1 y1 x2 y2" in database units, one to a line.

proc fail { text } {
  puts "MERGED WIRES FAIL: $text"
  exit 1
}

foreach name {MODE DESIGN_DB} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
if { ![file readable $::env(DESIGN_DB)] } {
  fail "no database $::env(DESIGN_DB)"
}
set mode $::env(MODE)
if { $mode ni {dump_partition dump_top merge} } {
  fail "MODE must be dump_partition, dump_top or merge, not '$mode'"
}

if { $mode eq "merge" } {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(LEVEL_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the partitions of the top, each placed without rotation or mirror
proc partitions { block } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "nvc_channel" } {
      if { [$inst getPlacementStatus] eq "NONE" } {
        fail "[$inst getName] is not placed"
      }
      if { [$inst getOrient] ne "R0" } {
        fail "[$inst getName] stands in orientation [$inst getOrient]; only R0 is handled"
      }
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    fail "no placed instance of nvc_channel in [$block getName]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc layer_set { } {
  if { ![info exists ::env(LAYERS)] || [llength $::env(LAYERS)] == 0 } {
    fail "LAYERS is not set"
  }
  set layers {}
  foreach name $::env(LAYERS) {
    if { [[ord::get_db_tech] findLayer $name] eq "NULL" } {
      fail "no layer $name"
    }
    lappend layers $name
  }
  return $layers
}

# Call body with each wire rectangle of the block's signal and clock nets on
# the given layers: vars names the layer and the four coordinates
proc foreach_wire_box { block layers vars body } {
  lassign $vars layer_var x1_var y1_var x2_var y2_var
  upvar 1 $layer_var layer $x1_var x1 $y1_var y1 $x2_var x2 $y2_var y2
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" } {
      continue
    }
    $walker begin [$net getWire]
    while { [$walker next $shape] } {
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if { $layer ni $layers } {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      uplevel 1 $body
    }
  }
}

switch $mode {
  dump_partition {
    set layers [layer_set]
    set out [open $::env(OUT) w]
    set count 0
    foreach_wire_box $block $layers {layer x1 y1 x2 y2} {
      puts $out "$layer $x1 $y1 $x2 $y2"
      incr count
    }
    close $out
    if { $count == 0 } {
      fail "no wire of [$block getName] on $layers"
    }
    puts "Merged wires: $count rectangles of [$block getName] on $layers"
  }

  dump_top {
    set layers [layer_set]
    file mkdir $::env(OUT_DIR)
    set boxes {}
    foreach inst [partitions $block] {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [open $::env(OUT_DIR)/[$inst getName].txt w] 0]
    }
    foreach_wire_box $block $layers {layer x1 y1 x2 y2} {
      set index 0
      foreach entry $boxes {
        lassign $entry name bx1 by1 bx2 by2 file count
        if { $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1 } {
          puts $file "$layer [expr {max($x1, $bx1) - $bx1}] [expr {max($y1, $by1) - $by1}] [expr {min($x2, $bx2) - $bx1}] [expr {min($y2, $by2) - $by1}]"
          lset boxes $index 6 [expr {$count + 1}]
        }
        incr index
      }
    }
    foreach entry $boxes {
      lassign $entry name bx1 by1 bx2 by2 file count
      close $file
      puts "Merged wires: $count rectangles of [$block getName] on $layers over $name"
    }
  }

  merge {
    foreach name {WIRES OUT_SPEF PLATFORM_DIR} {
      if { ![info exists ::env($name)] || $::env($name) eq "" } {
        fail "$name is not set"
      }
    }
    if { ![file readable $::env(WIRES)] } {
      fail "no wire file $::env(WIRES)"
    }
    # Where to put the wires: under each listed partition of the top, or as
    # they are in a partition
    set offsets {}
    if { [info exists ::env(INSTANCES)] && $::env(INSTANCES) ne "" } {
      foreach inst [partitions $block] {
        if { [$inst getName] in $::env(INSTANCES) } {
          lappend offsets [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
        }
      }
      if { [llength $offsets] != [llength $::env(INSTANCES)] } {
        fail "INSTANCES $::env(INSTANCES) are not all partitions of [$block getName]"
      }
    } else {
      set offsets [list [list [$block getName] 0 0]]
    }
    # The two levels' wires meet at the partitions' pins, where the shapes
    # would short. Leave out every rectangle within 0.5 um of a pin.
    set pins {}
    set bloat [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    if { [llength $offsets] == 1 && [lindex $offsets 0 0] eq [$block getName] } {
      foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend pins [list [[$box getTechLayer] getName] [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
              [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
          }
        }
      }
    } else {
      foreach inst [partitions $block] {
        if { [$inst getName] ni $::env(INSTANCES) } {
          continue
        }
        foreach iterm [$inst getITerms] {
          if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
            continue
          }
          foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
              set rect [odb::Rect]
              $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
              [$inst getTransform] apply $rect
              lappend pins [list [[$box getTechLayer] getName] [expr {[$rect xMin] - $bloat}] [expr {[$rect yMin] - $bloat}] \
                [expr {[$rect xMax] + $bloat}] [expr {[$rect yMax] + $bloat}]]
            }
          }
        }
      }
    }
    if { [llength $pins] == 0 } {
      fail "no pin of the partitions found in [$block getName]"
    }
    # Sort the pins into columns of 20 um for a quick search
    set column_width [expr {20 * [$block getDbUnitsPerMicron]}]
    array set pin_columns {}
    foreach pin $pins {
      for { set column [expr {[lindex $pin 1] / $column_width}] } { $column <= [lindex $pin 3] / $column_width } { incr column } {
        lappend pin_columns($column) $pin
      }
    }
    proc near_pin { layer x1 y1 x2 y2 } {
      upvar 1 pin_columns pin_columns column_width column_width
      for { set column [expr {$x1 / $column_width}] } { $column <= $x2 / $column_width } { incr column } {
        if { ![info exists pin_columns($column)] } {
          continue
        }
        foreach pin $pin_columns($column) {
          lassign $pin pin_layer px1 py1 px2 py2
          if { $x1 <= $px2 && $x2 >= $px1 && $y1 <= $py2 && $y2 >= $py1 } {
            return 1
          }
        }
      }
      return 0
    }

    set net [odb::dbNet_create $block merged_other_level]
    if { $net eq "NULL" } {
      fail "cannot make the net merged_other_level"
    }
    $net setSpecial
    $net setSigType GROUND
    set swire [odb::dbSWire_create $net ROUTED]
    set in [open $::env(WIRES) r]
    set count 0
    set left_out 0
    set line_number 0
    while { [gets $in line] >= 0 } {
      incr line_number
      if { [llength $line] != 5 || ![string is integer -strict [lindex $line 1]]
           || ![string is integer -strict [lindex $line 2]] || ![string is integer -strict [lindex $line 3]]
           || ![string is integer -strict [lindex $line 4]] } {
        fail "$::env(WIRES) line $line_number: unparsed line '$line'"
      }
      lassign $line name x1 y1 x2 y2
      set layer [$tech findLayer $name]
      if { $layer eq "NULL" } {
        fail "$::env(WIRES) line $line_number: no layer $name"
      }
      foreach entry $offsets {
        lassign $entry where dx dy
        set box [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
        if { [near_pin $name {*}$box] } {
          incr left_out
          continue
        }
        odb::dbSBox_create $swire $layer {*}$box STRIPE
        incr count
      }
    }
    close $in
    if { $count == 0 } {
      fail "no rectangle in $::env(WIRES)"
    }
    puts "Merged wires: $count rectangles of the other level added to [$block getName] under [join [lmap entry $offsets {lindex $entry 0}] {, }], $left_out left out at pins"

    # Extract as the level's own final report does, and scale to sign-off
    source $::env(PLATFORM_DIR)/setRC.tcl
    source [file join [file dirname [info script]] .. flow parasitics.tcl]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    read_correlated_spef $::env(OUT_SPEF)
    puts "Merged wires: wrote [file rootname $::env(OUT_SPEF)]_slow.spef and _fast.spef"
  }
}
