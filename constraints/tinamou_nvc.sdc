# Top-level constraints

# The mode files set nvc_mode to func, shift or capture. The flow reads this file
# alone: test_mode and scan_en are then left free and timed at the functional
# periods, so that scan paths also get setup and hold repair.
if {![info exists nvc_mode]} {
  set nvc_mode flow
}
set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl
set functional [expr {$nvc_mode eq "func" || $nvc_mode eq "flow"}]

# clk
if {$functional} {
  set clock_period 7.5
  set axil_period 15.0
} else {
  set clock_period 50.0
  set axil_period 50.0
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# axil_clk
# The divided clock is defined at its own pin with rising edges aligned to clk,
# so crossings between the two domains are timed as synchronous.
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup 0.25 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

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

# budgets against the mean clock arrival
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]
if {$functional} {
  set stream_budget 3.0
  set channel_budget 3.4
  set axil_budget 8.0
} else {
  set stream_budget [expr {0.4 * $clock_period}]
  set channel_budget [expr {0.4 * $clock_period}]
  set axil_budget [expr {0.4 * $axil_period}]
}

# AXI4-Stream dump and restore
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$clk_outside -max $stream_budget $stream_inputs
set_input_delay {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max $stream_budget $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# NAND channels
set channel_inputs [get_ports {ch*_dq_in* ch*_dq_in_valid}]
set channel_outputs [get_ports {ch*_ce_n* ch*_cle ch*_ale ch*_we_n ch*_re_n ch*_wp_n ch*_dq_out* ch*_dq_oe ch*_dqs_oe}]
set_input_delay {*}$clk_outside -max $channel_budget $channel_inputs
set_input_delay {*}$clk_outside -min 0.0 $channel_inputs
set_output_delay {*}$clk_outside -max $channel_budget $channel_outputs
set_output_delay {*}$clk_outside -min 0.0 $channel_outputs

# AXI4-Lite and interrupt
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$axil_outside -max $axil_budget $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max $axil_budget $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# scan and test ports
set scan_budget [expr {0.4 * $clock_period}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports scan_out*]
if {$nvc_mode eq "flow"} {
  # Scan enable changes only between shift and capture, which run at 50 ns, so the
  # flow gives it 45 ns for setup in either domain and keeps the hold check at
  # the launch edge. The hold shift is counted in the capture clock's periods.
  set_multicycle_path 6 -setup -end -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 5 -hold -end -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 3 -setup -end -from [get_ports scan_en] -to [get_clocks axil_clk]
  set_multicycle_path 2 -hold -end -from [get_ports scan_en] -to [get_clocks axil_clk]
}

# asynchronous inputs
set async_inputs [get_ports {power_fail ch*_rb_n* rst_n axil_rst_n}]
if {$functional} {
  # Power-fail, ready/busy and the resets are asynchronous and reach only
  # synchronizers, so their paths are bounded by one period. Sign-off drops their hold check; the
  # flow keeps it, so that the test modes, which time them from the pins, get
  # hold repair on them.
  set_input_delay {*}$clk_outside 0.0 $async_inputs
  set_max_delay 7.5 -ignore_clock_latency -from $async_inputs
  # An antenna diode on these nets, such as the one beside each partition
  # input pin, samples nothing: the cell has one pin, A, and no output and no
  # timing check, so no register is reached through it, and its pin ends a
  # path only because the bound names no endpoint. Its paths are taken out of the bound; the
  # synchronizers and the partition pins beside the diodes keep it. On the
  # 5.38 mm2 layout the diode beside u_channel3/rst_clear_n read -0.082 ns
  # against the bound while the pin itself met it by 0.603 ns (run 17).
  set async_diodes {}
  foreach pin [get_fanout -from $async_inputs -endpoints_only -flat] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"} {
      lappend async_diodes $pin
    }
  }
  if {[llength $async_diodes] > 0} {
    set_false_path -from $async_inputs -to $async_diodes
  }
  if {$nvc_mode eq "func"} {
    set_false_path -hold -from $async_inputs
  }
} else {
  # In test modes the reset pins drive every flip-flop's reset directly.
  set_input_delay {*}$clk_outside -max $scan_budget $async_inputs
  set_input_delay {*}$clk_outside -min 0.0 $async_inputs
}

# derates and limits
source [file join $constraints_dir kit_limits.tcl]
