# Placement setup repair

source [file join [file dirname [info script]] parasitics.tcl]
set_correlated_wire_rc

# Repair slews and setup on the legal placement with the scaled estimates, so
# that the placed design is judged after the long nets of the reset, scan
# enable and SRAM read paths are buffered for timing and not only for slew.
# The flow's own repair before this step estimates with the platform's wires,
# 20% under sign-off's extraction on the top.
estimate_parasitics -placement
repair_design -slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
source [file join [file dirname [info script]] region_cells.tcl]
join_regions
detailed_placement
estimate_parasitics -placement
