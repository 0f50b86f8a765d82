# Placement setup repair

# Repair setup on the legal placement, so that the placed design is judged
# after the long nets of the reset, scan enable and SRAM read paths are
# buffered for timing and not only for slew
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement
