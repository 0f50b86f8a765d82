# Stage report of a level

set stage $::env(STAGE)
set report_dir $::env(REPORT_DIR)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LEVEL_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]

# Write the DEF first, since extraction drops the router's patches
write_def $report_dir/$stage.def

# Take parasitics from the placement up to the tree, from the routed metal
# after routing
if { $stage in {placed cts} } {
  set_correlated_wire_rc
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  read_correlated_spef $report_dir/$stage.spef
}

# Read the flow's constraints before the tree. Once it is built, source the
# level's own, so that port delays count from the mean clock arrival of
# this layout, as at sign-off.
if { $stage eq "placed" } {
  read_sdc $::env(DESIGN_SDC)
} else {
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 { master } {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Count cells and area, fill and antenna diodes apart
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif { [$master isFiller] || [string match sg13g2_fill* [$master getName]] } {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if { [$inst findITerm SCD] ne "NULL" } {
      incr flops
    }
    if { [string match *antenna* [$master getName]] } {
      incr diodes
    }
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Report the worst paths and the limits
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -corner fast \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt
report_clock_skew > $report_dir/${stage}_clocks.rpt
if { $stage ne "placed" } {
  report_clock_latency >> $report_dir/${stage}_clocks.rpt
}

# Count the limit violations of each kind, and find the worst hold slack of
# each corner
proc violations { kind } {
  with_output_to_variable text { report_check_types $kind -violators }
  return [regexp -all {VIOLATED} $text]
}

proc worst_hold { corner args } {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  return [get_property [lindex $paths 0] slack]
}

# Starts of paths other than the test controls, which the flow's constraints
# leave free at the functional period
set other_starts [all_registers -clock_pins]
foreach port [all_inputs] {
  if { [get_full_name $port] ni {test_mode scan_en} } {
    lappend other_starts $port
  }
}

# Sum up each clock's late latency at its flops and latches, macros apart
proc latency_summary { clock } {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set latency [get_property $pin arrival_max_rise]
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if { [[$inst getMaster] isBlock] } {
      lappend macros $latency
    } else {
      lappend registers $latency
    }
  }
  set text [format "clock %s: %d registers, latency %.3f to %.3f ns, mean %.3f ns" $clock [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
  if { [llength $macros] > 0 } {
    append text [format "; %d macro pins, %.3f to %.3f ns" [llength $macros] \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  return $text
}

set summary [open $report_dir/${stage}_summary.txt w]
puts $summary "$stage of [$block getName]"
puts $summary [format "die %.2f x %.2f um, core utilization %.1f%% (cells over core less macros)" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $utilization]
puts $summary [format "cells %d (flops %d, antenna diodes %d), cell area %.0f um2, macro area %.0f um2" \
  $cells $flops $diodes $cell_area $macro_area]
puts $summary [format "setup slow: wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
foreach corner {slow fast} {
  puts $summary [format "hold %s: worst %.3f ns, %.3f ns from all but test_mode and scan_en" \
    $corner [worst_hold $corner] [worst_hold $corner -from $other_starts]]
}
puts $summary "limit violations: slew [violations -max_slew], capacitance [violations -max_capacitance], fanout [violations -max_fanout]"
if { $stage ne "placed" } {
  foreach clock [all_clocks] {
    puts $summary "[latency_summary [get_name $clock]] (late, slow corner)"
  }
}
close $summary
