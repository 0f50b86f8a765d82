# Timing on correlated parasitics

set case $::env(CASE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read both corners' views and the final database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LEVEL_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "$case: [[ord::get_db_block] getName] from $::env(DESIGN_DB)"

# Take parasitics as the case asks: sign-off's own files, the placement
# estimate, or the flow's extraction, with the kit's vias and scaled where given
set spef $out_dir/$case.spef
if { [info exists ::env(VIA_RESISTANCE)] } {
  source $::env(VIA_RESISTANCE)
}
if { [info exists ::env(RC_CORRELATION)] } {
  source $::env(RC_CORRELATION)
  set_correlated_wire_rc
}
if { [info exists ::env(SIGNOFF_SPEF_SLOW)] } {
  read_spef -corner slow $::env(SIGNOFF_SPEF_SLOW)
  read_spef -corner fast $::env(SIGNOFF_SPEF_FAST)
} elseif { [info exists ::env(ESTIMATE)] } {
  estimate_parasitics -placement -spef_file $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  if { [info exists ::env(RC_CORRELATION)] } {
    read_correlated_spef $spef
  } else {
    write_spef $spef
    read_spef $spef
  }
}

# Check that extracted or read parasitics cover the design. Nets of tie
# cells and other unwired drivers are never annotated, so up to 1% of the
# nets may lack them. Placement estimates leave more nets bare (810 of the
# partition's 17,923), and are not checked.
if { ![info exists ::env(ESTIMATE)] } {
  with_output_to_variable text { report_parasitic_annotation }
  if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated] } {
    puts "FAIL  $case: no parasitic annotation read"
    exit 1
  }
  set nets [llength [[ord::get_db_block] getNets]]
  puts "$case: $unannotated of $nets nets without parasitics"
  if { $unannotated > 0.01 * $nets } {
    puts "FAIL  $case: $unannotated of $nets nets without parasitics"
    exit 1
  }
}

# Read the constraints as sign-off does once the tree is built
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Find the worst slew against its limit at one corner
proc worst_slew { corner } {
  with_output_to_variable text { report_check_types -max_slew -corner $corner -digits 4 }
  if { ![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $text -> pin limit slew slack] } {
    puts "FAIL  $::case: no slew check read at $corner"
    exit 1
  }
  return [list $pin $limit $slew $slack]
}

# Find the worst path of one side at one corner
proc worst { side corner } {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Report setup at slow, hold at fast and slews at both
lassign [worst max slow] setup setup_end
lassign [worst min fast] hold hold_end
set lines [list [format "%s setup_slow %.4f %s" $case $setup $setup_end] \
  [format "%s hold_fast %.4f %s" $case $hold $hold_end]]
foreach corner {slow fast} {
  lassign [worst_slew $corner] pin limit slew slack
  lappend lines [format "%s slew_%s %.4f limit %.4f slack %.4f %s" $case $corner $slew $limit $slack $pin]
}
set report [open $out_dir/$case.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
