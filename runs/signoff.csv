name,figure,value
nvc_channel,bench_chien_roots,6
nvc_channel,bench_dump_cycles_per_codeword,532
nvc_channel,bench_dump_rate_mbps,132.9
nvc_channel,bench_fill_peak,642
nvc_channel,bench_nand_t_prog_us,100
nvc_channel,bench_nand_t_r_us,25
nvc_channel,bench_restore_cycles_per_codeword,709
nvc_channel,bench_restore_rate_mbps,100.5
nvc_channel,bench_stop_overhead_arm_clocks,98
nvc_channel,bench_stop_overhead_restore_clocks,-4335
nvc_channel,bench_stop_overhead_scan_clocks,-246
nvc_channel,bench_stop_to_dump_arm_clocks,4598
nvc_channel,bench_stop_to_dump_restore_clocks,22705
nvc_channel,bench_stop_to_dump_scan_clocks,1754
nvc_channel,cell_area_um2,305862
nvc_channel,core_area_um2,825260
nvc_channel,die_area_um2,841049
nvc_channel,excepted_endpoints,14
nvc_channel,exceptions,8
nvc_channel,hold_slack_ns,0.095376
nvc_channel,max_delays_ns,7.5
nvc_channel,period_ns,7.5
nvc_channel,power_mw,17.3195
nvc_channel,setup_slack_ns,0.178146
nvc_channel,synth_cells,14333
nvc_channel,timed_endpoints,17756
nvc_channel,wire_length_um,889837
tinamou_nvc,bench_chien_roots,6
tinamou_nvc,bench_dump_cycles_per_codeword,532
tinamou_nvc,bench_dump_rate_mbps,132.9
tinamou_nvc,bench_fill_peak,642
tinamou_nvc,bench_nand_t_prog_us,100
tinamou_nvc,bench_nand_t_r_us,25
tinamou_nvc,bench_restore_cycles_per_codeword,709
tinamou_nvc,bench_restore_rate_mbps,100.5
tinamou_nvc,bench_stop_overhead_arm_clocks,98
tinamou_nvc,bench_stop_overhead_restore_clocks,-4335
tinamou_nvc,bench_stop_overhead_scan_clocks,-246
tinamou_nvc,bench_stop_to_dump_arm_clocks,4598
tinamou_nvc,bench_stop_to_dump_restore_clocks,22705
tinamou_nvc,bench_stop_to_dump_scan_clocks,1754
tinamou_nvc,cell_area_um2,806575
tinamou_nvc,core_area_um2,5.32653e+06
tinamou_nvc,die_area_um2,5.3816e+06
tinamou_nvc,excepted_endpoints,98
tinamou_nvc,exceptions,9
tinamou_nvc,hold_slack_ns,0.100759
tinamou_nvc,max_delays_ns,7.5
tinamou_nvc,period_ns,7.5
tinamou_nvc,power_mw,107.896
tinamou_nvc,restore_cycles_per_codeword_at_8_roots,531.75
tinamou_nvc,setup_slack_ns,0.150338
tinamou_nvc,synth_cells,36079
tinamou_nvc,timed_endpoints,43643
tinamou_nvc,wire_length_um,5.55652e+06
