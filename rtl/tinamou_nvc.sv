// Tinamou-NVC top level
module tinamou_nvc
  import nvc_pkg::*;
(
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        power_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic [1:0]  ch0_ce_n,
  output logic        ch0_cle,
  output logic        ch0_ale,
  output logic        ch0_we_n,
  output logic        ch0_re_n,
  output logic        ch0_wp_n,
  output logic [7:0]  ch0_dq_out,
  output logic        ch0_dq_oe,
  output logic        ch0_dqs_oe,
  input  logic [7:0]  ch0_dq_in,
  input  logic        ch0_dq_in_valid,
  input  logic [1:0]  ch0_rb_n,
  output logic [1:0]  ch1_ce_n,
  output logic        ch1_cle,
  output logic        ch1_ale,
  output logic        ch1_we_n,
  output logic        ch1_re_n,
  output logic        ch1_wp_n,
  output logic [7:0]  ch1_dq_out,
  output logic        ch1_dq_oe,
  output logic        ch1_dqs_oe,
  input  logic [7:0]  ch1_dq_in,
  input  logic        ch1_dq_in_valid,
  input  logic [1:0]  ch1_rb_n,
  output logic [1:0]  ch2_ce_n,
  output logic        ch2_cle,
  output logic        ch2_ale,
  output logic        ch2_we_n,
  output logic        ch2_re_n,
  output logic        ch2_wp_n,
  output logic [7:0]  ch2_dq_out,
  output logic        ch2_dq_oe,
  output logic        ch2_dqs_oe,
  input  logic [7:0]  ch2_dq_in,
  input  logic        ch2_dq_in_valid,
  input  logic [1:0]  ch2_rb_n,
  output logic [1:0]  ch3_ce_n,
  output logic        ch3_cle,
  output logic        ch3_ale,
  output logic        ch3_we_n,
  output logic        ch3_re_n,
  output logic        ch3_wp_n,
  output logic [7:0]  ch3_dq_out,
  output logic        ch3_dq_oe,
  output logic        ch3_dqs_oe,
  input  logic [7:0]  ch3_dq_in,
  input  logic        ch3_dq_in_valid,
  input  logic [1:0]  ch3_rb_n
);

  // synchronized resets
  logic core_rst_n;
  logic both_rst_n;
  logic axil_core_rst_n;

  // power fail filter
  logic power_fail_sync;
  logic power_fail_sample;
  logic power_fail_level;

  // partition side of the boundary registers
  logic [3:0]   channel_cmd_ready;
  logic [3:0]   channel_rsp_valid;
  logic [CHANNELS-1:0][2:0] channel_rsp_op;
  logic [3:0]   channel_rsp_fail;
  logic [3:0]   channel_rsp_die;
  logic [CHANNELS-1:0][20:0] channel_rsp_row;
  logic [CHANNELS-1:0][7:0] channel_rsp_data;
  logic [3:0]   channel_dump_ready;
  logic [3:0]   channel_rd_valid;
  logic [CHANNELS-1:0][7:0] channel_rd_data;
  logic [3:0]   channel_rd_record;
  logic [3:0]   channel_rd_sector_end;
  logic [3:0]   channel_rd_uncorrectable;
  logic [CHANNELS-1:0][3:0] channel_rd_corrected;
  logic [3:0]   channel_syn_valid;
  logic [CHANNELS-1:0][25:0] channel_syn_data;
  logic [CHANNELS-1:0][9:0] channel_fill_peak;
  logic [CHANNELS-1:0][3:0] channel_scan_out;

  // boundary registers
  logic [3:0]   cmd_valid_q;
  logic [CHANNELS-1:0][2:0] cmd_op_q;
  logic [3:0]   cmd_die_q;
  logic [CHANNELS-1:0][20:0] cmd_row_q;
  logic [3:0]   cmd_final_q;
  logic [3:0]   cmd_cancel_q;
  logic [3:0]   cmd_ready_q;
  logic [3:0]   rsp_valid_q;
  logic [11:0]  rsp_op_q;
  logic [3:0]   rsp_fail_q;
  logic [3:0]   rsp_die_q;
  logic [83:0]  rsp_row_q;
  logic [31:0]  rsp_data_q;
  logic         dump_valid_q;
  logic [31:0]  dump_data_q;
  logic [3:0]   dump_ready_q;
  logic [3:0]   rd_valid_q;
  logic [31:0]  rd_data_q;
  logic [3:0]   rd_record_q;
  logic [3:0]   rd_sector_end_q;
  logic [3:0]   rd_uncorrectable_q;
  logic [15:0]  rd_corrected_q;
  logic [3:0]   rd_ready_q;
  logic [3:0]   syn_valid_q;
  logic [103:0] syn_data_q;
  logic [3:0]   loc_valid_q;
  logic [25:0]  loc_data_q;
  logic [39:0]  fill_peak_q;
  logic         peak_clear_q;
  logic [2:0]   ppb_log2_q;

  // vault control
  logic [3:0]   cmd_valid;
  logic [11:0]  cmd_op;
  logic [3:0]   cmd_die;
  logic [83:0]  cmd_row;
  logic [3:0]   cmd_final;
  logic         cmd_cancel;
  logic [2:0]   ppb_log2;
  logic [31:0]  age;
  logic         restore_length_set;
  logic [31:0]  restore_last_beat;
  logic [2:0]   state_code;
  logic         armed;
  logic         busy;
  logic [31:0]  program_fails;
  logic [31:0]  last_fail;
  logic         scan_done_event;
  logic         arm_done_event;
  logic         dump_done_event;
  logic         restore_done_event;
  logic         program_fail_event;
  logic         vault_full_event;
  logic         ignored_event;

  // allocators and maps
  logic [7:0]   alloc_start;
  logic         alloc_use_limit;
  logic         alloc_visit_bad;
  logic [7:0]   alloc_advance;
  logic [7:0]   alloc_limit_write;
  logic [111:0] alloc_limit_value;
  logic [111:0] alloc_erase_limit;
  logic [7:0]   alloc_ready;
  logic [103:0] alloc_block;
  logic [7:0]   alloc_block_valid;
  logic [7:0]   alloc_block_bad;
  logic [7:0]   alloc_map_request;
  logic [7:0]   map_read;
  logic [7:0]   map_write;
  logic [7:0]   map_merge;
  logic [7:0]   map_word;
  logic [4:0]   map_bit;
  logic         map_value;
  logic         map_take_host;
  logic         map_report;
  logic [127:0] map_old;

  // striper and gatherer
  logic         dump_start;
  logic         stripe_request;
  logic         stripe_grant_final;
  logic         striper_full;
  logic         stripe_grant;
  logic         stripe_drain;
  logic         dump_complete;
  logic         dump_valid;
  logic [31:0]  dump_data;
  logic [31:0]  dump_beats;
  logic [31:0]  stripes;
  logic         restore_start;
  logic         restore_abort;
  logic         stripe_issued;
  logic         issue_done;
  logic         summary_valid;
  logic         summary_last;
  logic         gatherer_idle;
  logic [3:0]   rd_ready;
  logic [9:0]   fill_peak_max;
  logic [31:0]  restore_beats;
  logic [31:0]  corrected_bits;
  logic [31:0]  uncorrectable_sectors;
  logic [31:0]  unconfirmed_pages;
  logic         uncorrectable_event;
  logic         unconfirmed_event;

  // solver
  logic [3:0]   loc_valid;
  logic [25:0]  loc_data;
  logic         solve_valid;
  logic [25:0]  solve_data;
  logic [1:0]   solve_channel;
  logic         solve_ready;
  logic         result_valid;
  logic [25:0]  result_data;
  logic [1:0]   result_channel;
  logic [3:0]   solver_overrun;

  // register file
  logic         host_request;
  logic [1:0]   host_kind;
  logic [3:0]   host_command;
  logic [2:0]   host_map_die;
  logic [7:0]   host_map_word;
  logic [31:0]  host_map_wdata;
  logic [31:0]  map_host_word;
  logic         host_done;
  logic         host_error;
  logic [31:0]  host_rdata;
  logic         peak_clear;
  logic [2:0]   cfg_ppb_log2;
  logic [12:0]  cfg_arm_blocks;
  logic [13:0]  cfg_scan_blocks;
  logic [31:0]  cfg_age;
  logic [31:0]  cfg_restore_length;
  logic [8:0]   events;

  // synchronize the resets
  // With both pins low no domain runs, so both resets then assert at once, without a clock. A pin
  // alone is taken on its own clock.
  assign both_rst_n = rst_n || axil_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .clear_n(both_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_axil_reset (
    .clk(axil_clk),
    .rst_n_in(axil_rst_n),
    .clear_n(both_rst_n),
    .test_mode(test_mode),
    .rst_n_out(axil_core_rst_n)
  );

  // filter power fail over two samples
  // A pulse shorter than a clock gives at most one synchronized sample, so it never starts a dump.
  sync_2ff #(.WIDTH(1)) u_power_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(power_fail),
    .q(power_fail_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      power_fail_sample <= 1'b0;
    end else begin
      power_fail_sample <= power_fail_sync;
    end
  end

  assign power_fail_level = power_fail_sync && power_fail_sample;

  // register commands to the channels
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_valid_q <= '0;
      cmd_die_q <= '0;
      cmd_final_q <= '0;
      cmd_cancel_q <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        cmd_op_q[c] <= '0;
      end
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_die_q <= cmd_die;
      cmd_final_q <= cmd_final;
      cmd_cancel_q <= {CHANNELS{cmd_cancel}};
      for (int c = 0; c < CHANNELS; c++) begin
        cmd_op_q[c] <= cmd_op[3*c +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      cmd_row_q[c] <= cmd_row[21*c +: 21];
    end
  end

  // register ready and responses from the channels
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_ready_q <= '0;
      rsp_valid_q <= '0;
      rsp_op_q <= '0;
      rsp_fail_q <= '0;
      rsp_die_q <= '0;
    end else begin
      cmd_ready_q <= channel_cmd_ready;
      rsp_valid_q <= channel_rsp_valid;
      rsp_fail_q <= channel_rsp_fail;
      rsp_die_q <= channel_rsp_die;
      for (int c = 0; c < CHANNELS; c++) begin
        rsp_op_q[3*c +: 3] <= channel_rsp_op[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      rsp_row_q[21*c +: 21] <= channel_rsp_row[c];
      rsp_data_q[8*c +: 8] <= channel_rsp_data[c];
    end
  end

  // register the dump streams
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_valid_q <= 1'b0;
      dump_ready_q <= '0;
    end else begin
      dump_valid_q <= dump_valid;
      dump_ready_q <= channel_dump_ready;
    end
  end

  always_ff @(posedge clk) begin
    dump_data_q <= dump_data;
  end

  // register the restore streams
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid_q <= '0;
      rd_record_q <= '0;
      rd_sector_end_q <= '0;
      rd_uncorrectable_q <= '0;
      rd_corrected_q <= '0;
      rd_ready_q <= '0;
    end else begin
      rd_valid_q <= channel_rd_valid;
      rd_record_q <= channel_rd_record;
      rd_sector_end_q <= channel_rd_sector_end;
      rd_uncorrectable_q <= channel_rd_uncorrectable;
      for (int c = 0; c < CHANNELS; c++) begin
        rd_corrected_q[4*c +: 4] <= channel_rd_corrected[c];
      end
      rd_ready_q <= rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      rd_data_q[8*c +: 8] <= channel_rd_data[c];
    end
  end

  // register the solver traffic
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      syn_valid_q <= '0;
      loc_valid_q <= '0;
    end else begin
      syn_valid_q <= channel_syn_valid;
      loc_valid_q <= loc_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      syn_data_q[26*c +: 26] <= channel_syn_data[c];
    end
    loc_data_q <= loc_data;
  end

  // register the remaining partition signals
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_peak_q <= '0;
      peak_clear_q <= 1'b0;
      ppb_log2_q <= 3'd7;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        fill_peak_q[10*c +: 10] <= channel_fill_peak[c];
      end
      peak_clear_q <= peak_clear;
      ppb_log2_q <= ppb_log2;
    end
  end

  // place the channel partitions
  nvc_channel u_channel0 (
    .clk(clk),
    .rst_n(rst_n),
    .rst_clear_n(both_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(channel_scan_out[0]),
    .nand_ce_n(ch0_ce_n),
    .nand_cle(ch0_cle),
    .nand_ale(ch0_ale),
    .nand_we_n(ch0_we_n),
    .nand_re_n(ch0_re_n),
    .nand_wp_n(ch0_wp_n),
    .nand_dq_out(ch0_dq_out),
    .nand_dq_oe(ch0_dq_oe),
    .nand_dqs_oe(ch0_dqs_oe),
    .nand_dq_in(ch0_dq_in),
    .nand_dq_in_valid(ch0_dq_in_valid),
    .nand_rb_n(ch0_rb_n),
    .cmd_valid(cmd_valid_q[0]),
    .cmd_op(cmd_op_q[0]),
    .cmd_die(cmd_die_q[0]),
    .cmd_row(cmd_row_q[0]),
    .cmd_final(cmd_final_q[0]),
    .cmd_cancel(cmd_cancel_q[0]),
    .cmd_ready(channel_cmd_ready[0]),
    .rsp_valid(channel_rsp_valid[0]),
    .rsp_op(channel_rsp_op[0]),
    .rsp_fail(channel_rsp_fail[0]),
    .rsp_die(channel_rsp_die[0]),
    .rsp_row(channel_rsp_row[0]),
    .rsp_data(channel_rsp_data[0]),
    .dump_valid(dump_valid_q),
    .dump_data(dump_data_q[7:0]),
    .dump_ready(channel_dump_ready[0]),
    .rd_valid(channel_rd_valid[0]),
    .rd_data(channel_rd_data[0]),
    .rd_record(channel_rd_record[0]),
    .rd_sector_end(channel_rd_sector_end[0]),
    .rd_uncorrectable(channel_rd_uncorrectable[0]),
    .rd_corrected(channel_rd_corrected[0]),
    .rd_ready(rd_ready_q[0]),
    .syn_valid(channel_syn_valid[0]),
    .syn_data(channel_syn_data[0]),
    .loc_valid(loc_valid_q[0]),
    .loc_data(loc_data_q),
    .fill_peak(channel_fill_peak[0]),
    .peak_clear(peak_clear_q),
    .ppb_log2(ppb_log2_q)
  );

  nvc_channel u_channel1 (
    .clk(clk),
    .rst_n(rst_n),
    .rst_clear_n(both_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(channel_scan_out[1]),
    .nand_ce_n(ch1_ce_n),
    .nand_cle(ch1_cle),
    .nand_ale(ch1_ale),
    .nand_we_n(ch1_we_n),
    .nand_re_n(ch1_re_n),
    .nand_wp_n(ch1_wp_n),
    .nand_dq_out(ch1_dq_out),
    .nand_dq_oe(ch1_dq_oe),
    .nand_dqs_oe(ch1_dqs_oe),
    .nand_dq_in(ch1_dq_in),
    .nand_dq_in_valid(ch1_dq_in_valid),
    .nand_rb_n(ch1_rb_n),
    .cmd_valid(cmd_valid_q[1]),
    .cmd_op(cmd_op_q[1]),
    .cmd_die(cmd_die_q[1]),
    .cmd_row(cmd_row_q[1]),
    .cmd_final(cmd_final_q[1]),
    .cmd_cancel(cmd_cancel_q[1]),
    .cmd_ready(channel_cmd_ready[1]),
    .rsp_valid(channel_rsp_valid[1]),
    .rsp_op(channel_rsp_op[1]),
    .rsp_fail(channel_rsp_fail[1]),
    .rsp_die(channel_rsp_die[1]),
    .rsp_row(channel_rsp_row[1]),
    .rsp_data(channel_rsp_data[1]),
    .dump_valid(dump_valid_q),
    .dump_data(dump_data_q[15:8]),
    .dump_ready(channel_dump_ready[1]),
    .rd_valid(channel_rd_valid[1]),
    .rd_data(channel_rd_data[1]),
    .rd_record(channel_rd_record[1]),
    .rd_sector_end(channel_rd_sector_end[1]),
    .rd_uncorrectable(channel_rd_uncorrectable[1]),
    .rd_corrected(channel_rd_corrected[1]),
    .rd_ready(rd_ready_q[1]),
    .syn_valid(channel_syn_valid[1]),
    .syn_data(channel_syn_data[1]),
    .loc_valid(loc_valid_q[1]),
    .loc_data(loc_data_q),
    .fill_peak(channel_fill_peak[1]),
    .peak_clear(peak_clear_q),
    .ppb_log2(ppb_log2_q)
  );

  nvc_channel u_channel2 (
    .clk(clk),
    .rst_n(rst_n),
    .rst_clear_n(both_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(channel_scan_out[2]),
    .nand_ce_n(ch2_ce_n),
    .nand_cle(ch2_cle),
    .nand_ale(ch2_ale),
    .nand_we_n(ch2_we_n),
    .nand_re_n(ch2_re_n),
    .nand_wp_n(ch2_wp_n),
    .nand_dq_out(ch2_dq_out),
    .nand_dq_oe(ch2_dq_oe),
    .nand_dqs_oe(ch2_dqs_oe),
    .nand_dq_in(ch2_dq_in),
    .nand_dq_in_valid(ch2_dq_in_valid),
    .nand_rb_n(ch2_rb_n),
    .cmd_valid(cmd_valid_q[2]),
    .cmd_op(cmd_op_q[2]),
    .cmd_die(cmd_die_q[2]),
    .cmd_row(cmd_row_q[2]),
    .cmd_final(cmd_final_q[2]),
    .cmd_cancel(cmd_cancel_q[2]),
    .cmd_ready(channel_cmd_ready[2]),
    .rsp_valid(channel_rsp_valid[2]),
    .rsp_op(channel_rsp_op[2]),
    .rsp_fail(channel_rsp_fail[2]),
    .rsp_die(channel_rsp_die[2]),
    .rsp_row(channel_rsp_row[2]),
    .rsp_data(channel_rsp_data[2]),
    .dump_valid(dump_valid_q),
    .dump_data(dump_data_q[23:16]),
    .dump_ready(channel_dump_ready[2]),
    .rd_valid(channel_rd_valid[2]),
    .rd_data(channel_rd_data[2]),
    .rd_record(channel_rd_record[2]),
    .rd_sector_end(channel_rd_sector_end[2]),
    .rd_uncorrectable(channel_rd_uncorrectable[2]),
    .rd_corrected(channel_rd_corrected[2]),
    .rd_ready(rd_ready_q[2]),
    .syn_valid(channel_syn_valid[2]),
    .syn_data(channel_syn_data[2]),
    .loc_valid(loc_valid_q[2]),
    .loc_data(loc_data_q),
    .fill_peak(channel_fill_peak[2]),
    .peak_clear(peak_clear_q),
    .ppb_log2(ppb_log2_q)
  );

  nvc_channel u_channel3 (
    .clk(clk),
    .rst_n(rst_n),
    .rst_clear_n(both_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(channel_scan_out[3]),
    .nand_ce_n(ch3_ce_n),
    .nand_cle(ch3_cle),
    .nand_ale(ch3_ale),
    .nand_we_n(ch3_we_n),
    .nand_re_n(ch3_re_n),
    .nand_wp_n(ch3_wp_n),
    .nand_dq_out(ch3_dq_out),
    .nand_dq_oe(ch3_dq_oe),
    .nand_dqs_oe(ch3_dqs_oe),
    .nand_dq_in(ch3_dq_in),
    .nand_dq_in_valid(ch3_dq_in_valid),
    .nand_rb_n(ch3_rb_n),
    .cmd_valid(cmd_valid_q[3]),
    .cmd_op(cmd_op_q[3]),
    .cmd_die(cmd_die_q[3]),
    .cmd_row(cmd_row_q[3]),
    .cmd_final(cmd_final_q[3]),
    .cmd_cancel(cmd_cancel_q[3]),
    .cmd_ready(channel_cmd_ready[3]),
    .rsp_valid(channel_rsp_valid[3]),
    .rsp_op(channel_rsp_op[3]),
    .rsp_fail(channel_rsp_fail[3]),
    .rsp_die(channel_rsp_die[3]),
    .rsp_row(channel_rsp_row[3]),
    .rsp_data(channel_rsp_data[3]),
    .dump_valid(dump_valid_q),
    .dump_data(dump_data_q[31:24]),
    .dump_ready(channel_dump_ready[3]),
    .rd_valid(channel_rd_valid[3]),
    .rd_data(channel_rd_data[3]),
    .rd_record(channel_rd_record[3]),
    .rd_sector_end(channel_rd_sector_end[3]),
    .rd_uncorrectable(channel_rd_uncorrectable[3]),
    .rd_corrected(channel_rd_corrected[3]),
    .rd_ready(rd_ready_q[3]),
    .syn_valid(channel_syn_valid[3]),
    .syn_data(channel_syn_data[3]),
    .loc_valid(loc_valid_q[3]),
    .loc_data(loc_data_q),
    .fill_peak(channel_fill_peak[3]),
    .peak_clear(peak_clear_q),
    .ppb_log2(ppb_log2_q)
  );

  assign scan_out = {8'd0, channel_scan_out[3], channel_scan_out[2], channel_scan_out[1], channel_scan_out[0]};

  // share the locator solver
  solver_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .syn_valid(syn_valid_q),
    .syn_data(syn_data_q),
    .loc_valid(loc_valid),
    .loc_data(loc_data),
    .solve_busy(),
    .overrun(solver_overrun),
    .solve_valid(solve_valid),
    .solve_data(solve_data),
    .solve_channel(solve_channel),
    .solve_ready(solve_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_channel(result_channel)
  );

  bm_solver u_solver (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(solve_valid),
    .in_data(solve_data),
    .in_channel(solve_channel),
    .in_ready(solve_ready),
    .out_valid(result_valid),
    .out_data(result_data),
    .out_channel(result_channel)
  );

  // stripe the dump stream
  striper u_striper (
    .clk(clk),
    .rst_n(core_rst_n),
    .dump_start(dump_start),
    .age(age),
    .ppb_log2(ppb_log2),
    .stripe_request(stripe_request),
    .stripe_grant(stripe_grant),
    .stripe_grant_final(stripe_grant_final),
    .stripe_drain(stripe_drain),
    .dump_complete(dump_complete),
    .vault_full(striper_full),
    .dump_beats(dump_beats),
    .stripes(stripes),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .dump_ready(dump_ready_q)
  );

  // gather the restore streams
  gatherer u_gatherer (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .restore_start(restore_start),
    .restore_abort(restore_abort),
    .age(age),
    .ppb_log2(ppb_log2),
    .restore_length_set(restore_length_set),
    .restore_last_beat(restore_last_beat),
    .stripe_issued(stripe_issued),
    .issue_done(issue_done),
    .summary_valid(summary_valid),
    .summary_last(summary_last),
    .idle(gatherer_idle),
    .rd_valid(rd_valid_q),
    .rd_data(rd_data_q),
    .rd_record(rd_record_q),
    .rd_sector_end(rd_sector_end_q),
    .rd_uncorrectable(rd_uncorrectable_q),
    .rd_corrected(rd_corrected_q),
    .rd_ready(rd_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .fill_peak(fill_peak_q),
    .fill_peak_max(fill_peak_max),
    .restore_beats(restore_beats),
    .corrected_bits(corrected_bits),
    .uncorrectable_sectors(uncorrectable_sectors),
    .unconfirmed_pages(unconfirmed_pages),
    .uncorrectable_event(uncorrectable_event),
    .unconfirmed_event(unconfirmed_event)
  );

  // keep each channel's maps and allocators in a group of its own
  map_group u_map_group0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .alloc_start(alloc_start[1:0]),
    .alloc_use_limit(alloc_use_limit),
    .alloc_visit_bad(alloc_visit_bad),
    .alloc_advance(alloc_advance[1:0]),
    .alloc_limit_write(alloc_limit_write[1:0]),
    .alloc_limit_value(alloc_limit_value[27:0]),
    .alloc_erase_limit(alloc_erase_limit[27:0]),
    .alloc_ready(alloc_ready[1:0]),
    .alloc_block(alloc_block[25:0]),
    .alloc_block_valid(alloc_block_valid[1:0]),
    .alloc_block_bad(alloc_block_bad[1:0]),
    .alloc_map_request(alloc_map_request[1:0]),
    .map_read(map_read[1:0]),
    .map_write(map_write[1:0]),
    .map_merge(map_merge[1:0]),
    .map_word(map_word),
    .map_bit(map_bit),
    .map_value(map_value),
    .map_take_host(map_take_host),
    .map_report(map_report),
    .host_wdata(map_host_word),
    .map_old(map_old[31:0])
  );

  map_group u_map_group1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .alloc_start(alloc_start[3:2]),
    .alloc_use_limit(alloc_use_limit),
    .alloc_visit_bad(alloc_visit_bad),
    .alloc_advance(alloc_advance[3:2]),
    .alloc_limit_write(alloc_limit_write[3:2]),
    .alloc_limit_value(alloc_limit_value[55:28]),
    .alloc_erase_limit(alloc_erase_limit[55:28]),
    .alloc_ready(alloc_ready[3:2]),
    .alloc_block(alloc_block[51:26]),
    .alloc_block_valid(alloc_block_valid[3:2]),
    .alloc_block_bad(alloc_block_bad[3:2]),
    .alloc_map_request(alloc_map_request[3:2]),
    .map_read(map_read[3:2]),
    .map_write(map_write[3:2]),
    .map_merge(map_merge[3:2]),
    .map_word(map_word),
    .map_bit(map_bit),
    .map_value(map_value),
    .map_take_host(map_take_host),
    .map_report(map_report),
    .host_wdata(map_host_word),
    .map_old(map_old[63:32])
  );

  map_group u_map_group2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .alloc_start(alloc_start[5:4]),
    .alloc_use_limit(alloc_use_limit),
    .alloc_visit_bad(alloc_visit_bad),
    .alloc_advance(alloc_advance[5:4]),
    .alloc_limit_write(alloc_limit_write[5:4]),
    .alloc_limit_value(alloc_limit_value[83:56]),
    .alloc_erase_limit(alloc_erase_limit[83:56]),
    .alloc_ready(alloc_ready[5:4]),
    .alloc_block(alloc_block[77:52]),
    .alloc_block_valid(alloc_block_valid[5:4]),
    .alloc_block_bad(alloc_block_bad[5:4]),
    .alloc_map_request(alloc_map_request[5:4]),
    .map_read(map_read[5:4]),
    .map_write(map_write[5:4]),
    .map_merge(map_merge[5:4]),
    .map_word(map_word),
    .map_bit(map_bit),
    .map_value(map_value),
    .map_take_host(map_take_host),
    .map_report(map_report),
    .host_wdata(map_host_word),
    .map_old(map_old[95:64])
  );

  map_group u_map_group3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .alloc_start(alloc_start[7:6]),
    .alloc_use_limit(alloc_use_limit),
    .alloc_visit_bad(alloc_visit_bad),
    .alloc_advance(alloc_advance[7:6]),
    .alloc_limit_write(alloc_limit_write[7:6]),
    .alloc_limit_value(alloc_limit_value[111:84]),
    .alloc_erase_limit(alloc_erase_limit[111:84]),
    .alloc_ready(alloc_ready[7:6]),
    .alloc_block(alloc_block[103:78]),
    .alloc_block_valid(alloc_block_valid[7:6]),
    .alloc_block_bad(alloc_block_bad[7:6]),
    .alloc_map_request(alloc_map_request[7:6]),
    .map_read(map_read[7:6]),
    .map_write(map_write[7:6]),
    .map_merge(map_merge[7:6]),
    .map_word(map_word),
    .map_bit(map_bit),
    .map_value(map_value),
    .map_take_host(map_take_host),
    .map_report(map_report),
    .host_wdata(map_host_word),
    .map_old(map_old[127:96])
  );

  // sequence the vault
  vault_control u_vault (
    .clk(clk),
    .rst_n(core_rst_n),
    .host_request(host_request),
    .host_kind(host_kind),
    .host_command(host_command),
    .host_map_die(host_map_die),
    .host_map_word(host_map_word),
    .host_map_wdata(host_map_wdata),
    .map_host_word(map_host_word),
    .host_done(host_done),
    .host_error(host_error),
    .host_rdata(host_rdata),
    .cfg_ppb_log2(cfg_ppb_log2),
    .cfg_arm_blocks(cfg_arm_blocks),
    .cfg_scan_blocks(cfg_scan_blocks),
    .cfg_age(cfg_age),
    .cfg_restore_length(cfg_restore_length),
    .ppb_log2(ppb_log2),
    .age(age),
    .restore_length_set(restore_length_set),
    .restore_last_beat(restore_last_beat),
    .power_fail(power_fail_level),
    .state_code(state_code),
    .armed(armed),
    .busy(busy),
    .program_fails(program_fails),
    .last_fail(last_fail),
    .scan_done_event(scan_done_event),
    .arm_done_event(arm_done_event),
    .dump_done_event(dump_done_event),
    .restore_done_event(restore_done_event),
    .program_fail_event(program_fail_event),
    .vault_full_event(vault_full_event),
    .ignored_event(ignored_event),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_die(cmd_die),
    .cmd_row(cmd_row),
    .cmd_final(cmd_final),
    .cmd_cancel(cmd_cancel),
    .cmd_ready(cmd_ready_q),
    .rsp_valid(rsp_valid_q),
    .rsp_op(rsp_op_q),
    .rsp_fail(rsp_fail_q),
    .rsp_die(rsp_die_q),
    .rsp_row(rsp_row_q),
    .rsp_data(rsp_data_q),
    .alloc_start(alloc_start),
    .alloc_use_limit(alloc_use_limit),
    .alloc_visit_bad(alloc_visit_bad),
    .alloc_advance(alloc_advance),
    .alloc_limit_write(alloc_limit_write),
    .alloc_limit_value(alloc_limit_value),
    .alloc_erase_limit(alloc_erase_limit),
    .alloc_ready(alloc_ready),
    .alloc_block(alloc_block),
    .alloc_block_valid(alloc_block_valid),
    .alloc_block_bad(alloc_block_bad),
    .alloc_map_request(alloc_map_request),
    .map_read(map_read),
    .map_write(map_write),
    .map_merge(map_merge),
    .map_word(map_word),
    .map_bit(map_bit),
    .map_value(map_value),
    .map_take_host(map_take_host),
    .map_report(map_report),
    .map_old(map_old),
    .dump_start(dump_start),
    .stripe_request(stripe_request),
    .stripe_grant(stripe_grant),
    .stripe_grant_final(stripe_grant_final),
    .stripe_drain(stripe_drain),
    .striper_full(striper_full),
    .dump_complete(dump_complete),
    .restore_start(restore_start),
    .restore_abort(restore_abort),
    .stripe_issued(stripe_issued),
    .issue_done(issue_done),
    .summary_valid(summary_valid),
    .summary_last(summary_last),
    .gatherer_idle(gatherer_idle)
  );

  // collect the interrupt causes
  assign events = {ignored_event, vault_full_event, unconfirmed_event, program_fail_event, uncorrectable_event,
                   restore_done_event, dump_done_event, arm_done_event, scan_done_event};

  // serve the host
  reg_file u_regs (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_core_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .ppb_log2(cfg_ppb_log2),
    .arm_blocks(cfg_arm_blocks),
    .scan_blocks(cfg_scan_blocks),
    .age(cfg_age),
    .restore_length(cfg_restore_length),
    .host_request(host_request),
    .host_kind(host_kind),
    .host_command(host_command),
    .host_map_die(host_map_die),
    .host_map_word(host_map_word),
    .host_map_wdata(host_map_wdata),
    .host_done(host_done),
    .host_error(host_error),
    .host_rdata(host_rdata),
    .peak_clear(peak_clear),
    .events(events),
    .core_age(age),
    .state_code(state_code),
    .armed(armed),
    .busy(busy),
    .solver_overrun(solver_overrun),
    .dump_beats(dump_beats),
    .restore_beats(restore_beats),
    .corrected_bits(corrected_bits),
    .uncorrectable_sectors(uncorrectable_sectors),
    .program_fails(program_fails),
    .last_fail(last_fail),
    .unconfirmed_pages(unconfirmed_pages),
    .stripes(stripes),
    .fill_peak(fill_peak_max),
    .erase_limits(alloc_erase_limit)
  );

endmodule
