# Derates and limits from the kit

# read the kit's own transition limit
set kit_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit_liberty [file join $kit_root ihp-sg13g2 libs.ref sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty_file [open $kit_liberty r]
set liberty_head [read $liberty_file 4000]
close $liberty_file
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $liberty_head -> kit_max_transition]} {
  error "kit_limits: no default_max_transition in $kit_liberty"
}

# tighten transitions to the specification's limits
set data_max_transition [expr {min($kit_max_transition, 0.8)}]
set clock_max_transition [expr {min($kit_max_transition, 0.4)}]
set_max_transition $data_max_transition [current_design]
set_max_transition $clock_max_transition -clock_path [all_clocks]
set_max_fanout 8 [current_design]

# apply 5% OCV on cells and nets, and 8% end-of-life aging on late cell delays
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late [expr {1.05 * 1.08}] -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
