# Channel SRAM strip

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set pin_halo $::env(SRAM_PIN_HALO)
set row_height 3.78
set site_width 0.48

# Find the two buffers
proc find_macro { block pattern } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 901 "No macro matches $pattern"
}
set restore [find_macro $block u_restore_buffer*]
set staging [find_macro $block u_staging_buffer*]
set macro_width [expr {double([[$restore getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$restore getMaster] getHeight]) / $dbu}]

# Stack the strip on whole rows against the west edge of the core
set strip_y [expr {$core_y + $::env(STRIP_SOUTH_BAND)}]
set restore_y [expr {ceil(($strip_y + $pin_halo - $core_y) / $row_height) * $row_height + $core_y}]
set staging_y [expr {$restore_y + $macro_height + $::env(STRIP_GAP)}]

# Face the restore buffer's pins south, onto the syndrome, Chien and
# correction band, and mirror the staging buffer so that its pins face north,
# onto the encoder band
place_macro -macro_name [$restore getName] -location [list $core_x $restore_y] -orientation R0 -exact
place_macro -macro_name [$staging getName] -location [list $core_x $staging_y] -orientation MX -exact
foreach inst [list $restore $staging] {
  $inst setPlacementStatus FIRM
}

# Keep cells out of the strip
set strip_x2 [expr {ceil(($core_x + $macro_width + $pin_halo) / $site_width) * $site_width}]
set strip_y1 [expr {$restore_y - $pin_halo}]
set strip_y2 [expr {$staging_y + $macro_height + $pin_halo}]
create_blockage -region [list $core_x $strip_y1 $strip_x2 $strip_y2]
puts "SRAM strip: [format %.2f [expr {$strip_x2 - $core_x}]] x [format %.2f [expr {$strip_y2 - $strip_y1}]] um at ($core_x, [format %.2f $strip_y1])"

# Keep the read registers by their SRAMs
source [file join [file dirname [info script]] sram_registers.tcl]
