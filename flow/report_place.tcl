# Placement timing at the slow corner

foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells and area
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { [$master isFiller] } {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if { [$master isSequential] } {
    incr flops
  }
}

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/timing_place.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/timing_place_ends.rpt
report_wns
report_tns

# Report apart the paths that start at the test controls, which the flow's
# constraints leave free at the functional period
set test_ports {}
set other_starts [all_registers -clock_pins]
foreach port [all_inputs] {
  if { [get_full_name $port] in {test_mode scan_en} } {
    lappend test_ports $port
  } else {
    lappend other_starts $port
  }
}
proc worst_from { starts } {
  set paths [find_timing_paths -from $starts -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set summary [open $report_dir/timing_summary.txt w]
puts $summary "design [[ord::get_db_block] getName], slow corner, placement parasitics"
puts $summary "wns [format %.3f [sta::worst_slack -max]] ns"
puts $summary "tns [format %.3f [sta::total_negative_slack -max]] ns"
puts $summary "worst slack from test_mode and scan_en [worst_from $test_ports] ns, from all else [worst_from $other_starts] ns"
puts $summary "cells $cells (flops $flops), cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
close $summary

write_def $report_dir/placed.def
