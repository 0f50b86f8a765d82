# Power grid

# Connect the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Place the TopMetal1 straps on one absolute pitch, so that a parent's straps
# at the same pitch and origin run on into every copy of the partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set pitch $::env(PDN_STRAP_PITCH)
set top_width $::env(PDN_STRAP_WIDTH)
set top_offset [expr {fmod($::env(PDN_STRAP_ORIGIN) - $core_x + 10 * $pitch, $pitch)}]
set top_spacing [expr {$pitch / 2 - $top_width}]

# Core grid: rails and TopMetal1 straps. Metal5 straps in the core would lie
# parallel to the rails and break the rails' via stacks, so Metal5 carries
# supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $pitch \
  -spacing $top_spacing -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins of every SRAM
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [string match RM_IHPSG13_* [$master getName]] } {
    lappend srams [$master getName]
  }
}
set srams [lsort -unique $srams]
if { [llength $srams] > 0 } {
  define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -starts_with POWER \
    -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_WIDTH) \
    -pitch $::env(PDN_SRAM_PITCH) -offset [expr {$::env(PDN_SRAM_PITCH) / 4}]
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}
