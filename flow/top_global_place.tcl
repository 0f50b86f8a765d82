# After global placement of the top: scan chains, then the trees of the
# nets of highest fanout

# Open the band south of the partitions again (flow/south_band_place.tcl)
if { [info exists ::env(SOUTH_BAND_BLOCKED)] && $::env(SOUTH_BAND_BLOCKED) } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_y2 [expr {[$core yMin] + round($::env(PARTITION_SOUTH_BAND) * [$block getDbUnitsPerMicron])}]
  set opened 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] == [$core xMin] && [$box yMin] == [$core yMin] && [$box xMax] == [$core xMax]
         && [$box yMax] == $band_y2 } {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  if { $opened != 1 } {
    utl::error FLW 976 "South band: $opened blockages of the band found, 1 expected"
  }
  puts "South band: open again after global placement"
}

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
