# SRAM read registers

# Keep each SRAM wrapper's read data register in a band just past the halo on
# the SRAM's pin edge. The SRAM's clock-to-output takes most of the period, and
# the placer otherwise pulls these flops toward their loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_PIN_HALO) * $dbu)}]
set depth [expr {round($::env(SRAM_REGISTER_BAND) * $dbu)}]
set guided 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] || ![string match RM_IHPSG13_* [[$macro getMaster] getName]] } {
    continue
  }
  set wrapper [regsub {\.[^.]*$} [$macro getName] {}]
  set box [$macro getBBox]

  # Find the pin edge from the orientation: pins lie on the south edge in R0
  if { [$macro getOrient] in {R0 MY} } {
    set y1 [expr {[$box yMin] - $halo - $depth}]
    set y2 [expr {[$box yMin] - $halo}]
  } else {
    set y1 [expr {[$box yMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo + $depth}]
  }

  # Guide the wrapper's own cells into the band
  set region [odb::dbRegion_create $block ${wrapper}_read]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  foreach inst [$block getInsts] {
    if { $inst ne $macro && [string match $wrapper.* [$inst getName]] } {
      $region addInst $inst
      incr guided
    }
  }
}
puts "SRAM read registers: $guided cells kept by their SRAMs"
