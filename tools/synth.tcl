# Synthesis script

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries, standard cells first for the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}

# Scan flops are swapped in after the floorplan, and the clock gate cell is
# barred for inference only; the gates that the RTL instantiates stay.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set rtl_options [list -top $top]
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Keep the named units apart, the slices so that placement can find their
# cells by name, and every unit for a count of its cells
if { [info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) ne "" } {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
}
link_design $top


# The constraints source the sign-off helper and read the kit's Liberty
set sdc_dirs {}
foreach dir $::env(SYNTH_SDC_DIRS) {
  lappend sdc_dirs -read_dir $dir
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# Keep the clock gates, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist -flat -paths $out_dir/netlist.v

# Reports
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area
report_wns
report_tns
report_checks -path_count 10 > $out_dir/timing.rpt
