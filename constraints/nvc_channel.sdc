# Channel partition constraints

# The mode files set nvc_mode to func, shift or capture. The flow reads this file
# alone: test_mode and scan_en are then left free and timed at the functional
# period, so that scan paths also get setup and hold repair.
if {![info exists nvc_mode]} {
  set nvc_mode flow
}
set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

# clk
if {$nvc_mode eq "func" || $nvc_mode eq "flow"} {
  set clock_period 7.5
} else {
  set clock_period 50.0
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test control
if {$nvc_mode eq "func"} {
  # Functional mode holds the scan controls inactive.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$nvc_mode eq "shift"} {
  # Shift mode bypasses reset synchronizers and opens clock gates.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$nvc_mode eq "capture"} {
  # Capture mode bypasses reset synchronizers and captures functional data.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow holds test_mode at its functional value, because the tester sets it
  # before the clocks start and the test modes are timed at 50 ns by their own
  # files. scan_en stays free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports test_mode]
}

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# top-facing ports, registered at both ends
set top_inputs [get_ports {cmd_valid cmd_op* cmd_die cmd_row* cmd_final cmd_cancel dump_valid dump_data* rd_ready loc_* peak_clear ppb_log2*}]
set top_outputs [get_ports {cmd_ready rsp_* dump_ready rd_valid rd_data* rd_record rd_sector_end rd_uncorrectable rd_corrected* syn_* fill_peak*}]
set outside [at_mean_arrival clk]
if {$nvc_mode eq "func" || $nvc_mode eq "flow"} {
  set top_budget 5.5
  set nand_budget 3.8
} else {
  set top_budget [expr {0.4 * $clock_period}]
  set nand_budget [expr {0.4 * $clock_period}]
}
set_input_delay {*}$outside -max $top_budget $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs
set_output_delay {*}$outside -max $top_budget $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# NAND channel byte bus
set nand_inputs [get_ports {nand_dq_in* nand_dq_in_valid}]
set nand_outputs [get_ports {nand_ce_n* nand_cle nand_ale nand_we_n nand_re_n nand_wp_n nand_dq_out* nand_dq_oe nand_dqs_oe}]
set_input_delay {*}$outside -max $nand_budget $nand_inputs
set_input_delay {*}$outside -min 0.0 $nand_inputs
set_output_delay {*}$outside -max $nand_budget $nand_outputs
set_output_delay {*}$outside -min 0.0 $nand_outputs

# scan and test ports
set scan_budget [expr {0.4 * $clock_period}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {$nvc_mode eq "flow"} {
  # Scan enable changes only between shift and capture, which run at 50 ns, so the
  # flow gives it six functional periods for setup and keeps the hold check.
  set_multicycle_path 6 -setup -from [get_ports scan_en]
  set_multicycle_path 5 -hold -from [get_ports scan_en]
}

# asynchronous inputs
if {$nvc_mode eq "func" || $nvc_mode eq "flow"} {
  # Ready/busy, the reset and its power-up clear are asynchronous and reach only synchronizers, so
  # their paths are bounded by one period. Sign-off drops their hold check; the
  # flow keeps it, so that the test modes, which time them from the pins, get
  # hold repair on them.
  set_input_delay {*}$outside 0.0 [get_ports {nand_rb_n* rst_n rst_clear_n}]
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports {nand_rb_n* rst_n rst_clear_n}]
  if {$nvc_mode eq "func"} {
    set_false_path -hold -from [get_ports {nand_rb_n* rst_n rst_clear_n}]
  }
} else {
  # In test modes the reset pin drives every flip-flop's reset directly.
  set_input_delay {*}$outside -max $scan_budget [get_ports {nand_rb_n* rst_n rst_clear_n}]
  set_input_delay {*}$outside -min 0.0 [get_ports {nand_rb_n* rst_n rst_clear_n}]
}

# derates and limits
source [file join $constraints_dir kit_limits.tcl]
