# Short row removal

# Remove the row pieces that cut_rows leaves between neighbouring macros,
# such as the 10 um between a channel's two maps. They hold no cell, and no
# strap crosses them, so their rails stay cut off from the grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] < round($::env(MIN_ROW_LENGTH) * $dbu) } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Short rows: $removed under $::env(MIN_ROW_LENGTH) um removed"
