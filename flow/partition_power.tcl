# Partition supply joins

set block [ord::get_db_block]
set reach [ord::microns_to_dbu 4.0]
set joins 0

# Cover each of a partition's TopMetal1 supply straps on the parent's net and
# carry it a few microns past the partition's edges. The grid stops every
# strap short of a hardened block, and these joins reach the ends of the
# parent's straps, which run on the same pitch and origin.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [string match RM_IHPSG13_* [$master getName]] } {
    continue
  }
  set height [[$inst getBBox] getDY]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getName] ne "TopMetal1" || [$rect dy] < $height / 2 } {
        continue
      }
      odb::dbSBox_create $swire $layer [$rect xMin] [expr {[$rect yMin] - $reach}] \
        [$rect xMax] [expr {[$rect yMax] + $reach}] STRIPE
      incr joins

      # Make the join a supply pin of the parent too, so that the chip's
      # TopMetal2 straps can feed the partition from above
      set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
      odb::dbBox_create $pin $layer [$rect xMin] [expr {[$rect yMin] - $reach}] \
        [$rect xMax] [expr {[$rect yMax] + $reach}]
      $pin setPlacementStatus FIRM
    }
  }
}
puts "Partition supply joins: $joins straps"
