name,figure,value
nvc_channel,bench_chien_roots,6
nvc_channel,bench_dump_cycles_per_codeword,532
nvc_channel,bench_dump_rate_mbps,132.9
nvc_channel,bench_fill_peak,642
nvc_channel,bench_nand_t_prog_us,100
nvc_channel,bench_nand_t_r_us,25
nvc_channel,bench_restore_cycles_per_codeword,709
nvc_channel,bench_restore_rate_mbps,100.5
nvc_channel,cell_area_um2,302655
nvc_channel,core_area_um2,824097
nvc_channel,die_area_um2,839730
nvc_channel,excepted_endpoints,8
nvc_channel,exceptions,8
nvc_channel,hold_slack_ns,0.038197
nvc_channel,max_delays_ns,7.5
nvc_channel,period_ns,7.5
nvc_channel,power_mw,17.2224
nvc_channel,setup_slack_ns,0.270371
nvc_channel,synth_cells,14314
nvc_channel,timed_endpoints,17704
nvc_channel,wire_length_um,900681
