// NAND channel partition
module nvc_channel
  import nvc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_clear_n,
  input  logic                test_mode,
  // Scan chains are stitched after synthesis, so scan_en and scan_in have no
  // load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out,

  output logic [1:0]          nand_ce_n,
  output logic                nand_cle,
  output logic                nand_ale,
  output logic                nand_we_n,
  output logic                nand_re_n,
  output logic                nand_wp_n,
  output logic [7:0]          nand_dq_out,
  output logic                nand_dq_oe,
  output logic                nand_dqs_oe,
  input  logic [7:0]          nand_dq_in,
  input  logic                nand_dq_in_valid,
  input  logic [1:0]          nand_rb_n,

  input  logic                cmd_valid,
  input  logic [2:0]          cmd_op,
  input  logic                cmd_die,
  input  logic [ROW_BITS-1:0] cmd_row,
  input  logic                cmd_final,
  input  logic                cmd_cancel,
  output logic                cmd_ready,

  output logic                rsp_valid,
  output logic [2:0]          rsp_op,
  output logic                rsp_fail,
  output logic                rsp_die,
  output logic [ROW_BITS-1:0] rsp_row,
  output logic [7:0]          rsp_data,

  input  logic                dump_valid,
  input  logic [7:0]          dump_data,
  output logic                dump_ready,

  output logic                rd_valid,
  output logic [7:0]          rd_data,
  output logic                rd_record,
  output logic                rd_sector_end,
  output logic                rd_uncorrectable,
  output logic [3:0]          rd_corrected,
  input  logic                rd_ready,

  output logic                syn_valid,
  output logic [25:0]         syn_data,
  input  logic                loc_valid,
  input  logic [25:0]         loc_data,

  output logic [9:0]          fill_peak,
  input  logic                peak_clear,
  // The command row already carries the 8-bit page field, so the page count
  // is not needed inside the partition.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          ppb_log2
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic                   core_rst_n;
  logic [1:0]             die_ready;
  logic                   encoder_clk;
  logic                   restore_clk;

  // port registers
  logic                   cmd_valid_q;
  logic [2:0]             cmd_op_q;
  logic                   cmd_die_q;
  logic [ROW_BITS-1:0]    cmd_row_q;
  logic                   cmd_final_q;
  logic                   cmd_cancel_q;
  logic                   dump_valid_q;
  logic [7:0]             dump_data_q;
  logic                   rd_ready_q;
  logic                   loc_valid_q;
  logic [25:0]            loc_data_q;
  logic                   peak_clear_q;
  logic                   dq_in_valid_q;
  logic [7:0]             dq_in_q;

  // queue head
  logic                   head_valid;
  logic [2:0]             head_op;
  logic                   head_die;
  logic [ROW_BITS-1:0]    head_row;
  logic                   head_final;
  logic                   head_take;

  // sequencer
  logic [1:0]             sequencer_ce_n;
  logic                   sequencer_cle;
  logic                   sequencer_ale;
  logic                   sequencer_we_n;
  logic                   sequencer_dq_oe;
  logic [7:0]             sequencer_dq_out;
  logic                   write_page;
  logic                   write_mark;
  logic                   read_status;
  logic                   read_marker;
  logic                   read_record;
  logic                   read_page;
  logic                   transfer_done;
  logic [7:0]             transfer_byte;
  logic                   record_final;
  logic                   page_start;
  logic                   page_die;
  logic [ROW_BITS-1:0]    page_row;
  logic                   sequencer_rsp_valid;
  logic [2:0]             sequencer_rsp_op;
  logic                   sequencer_rsp_fail;
  logic                   sequencer_rsp_die;
  logic [ROW_BITS-1:0]    sequencer_rsp_row;
  logic [7:0]             sequencer_rsp_data;

  // datapath
  logic                   datapath_re_n;
  logic                   datapath_dq_oe;
  logic                   datapath_dqs_oe;
  logic [7:0]             datapath_dq_out;
  logic                   record_valid;
  logic [7:0]             record_data;
  logic                   record_room;
  logic                   cw_valid;
  logic [7:0]             cw_data;
  logic                   cw_first;
  logic                   cw_last;
  logic                   cw_room;
  logic                   sector_in;

  // staging buffer
  logic                   stage_wr_en;
  logic [7:0]             stage_wr_addr;
  logic [31:0]            stage_wr_data;
  logic                   stage_rd_en;
  logic [7:0]             stage_rd_addr;
  logic [31:0]            stage_rd_data;
  logic [8:0]             stage_words;
  logic                   stage_start_ok;

  // encoder
  logic                   encoder_enable;
  logic                   encoder_valid;
  logic [7:0]             encoder_data;
  logic                   encoder_shift;
  logic [7:0]             encoder_parity;

  // syndrome, search and correction
  logic                   syndrome_valid;
  logic [PARITY_BITS-1:0] syndrome_value;
  logic                   err_valid;
  logic [CHIEN_ROOTS-1:0] err_mask;
  logic                   err_first;
  logic                   err_last;
  logic                   err_ready;
  logic                   done_valid;
  logic [4:0]             done_roots;
  logic                   done_uncorrectable;
  logic                   restore_wr_en;
  logic [7:0]             restore_wr_addr;
  logic [31:0]            restore_wr_data;
  logic                   restore_rd_en;
  logic [7:0]             restore_rd_addr;
  logic [31:0]            restore_rd_data;
  logic                   correct_valid;
  logic [7:0]             correct_data;
  logic                   correct_sector_end;
  logic                   correct_uncorrectable;
  logic [3:0]             correct_corrected;
  logic                   correct_ready;
  logic [9:0]             fill;
  logic                   restore_enable;

  // control outputs before the port registers
  logic                   control_cmd_ready;
  logic                   control_rsp_valid;
  logic [2:0]             control_rsp_op;
  logic                   control_rsp_fail;
  logic                   control_rsp_die;
  logic [ROW_BITS-1:0]    control_rsp_row;
  logic [7:0]             control_rsp_data;
  logic                   control_dump_ready;
  logic                   control_rd_valid;
  logic [7:0]             control_rd_data;
  logic                   control_rd_record;
  logic                   control_rd_sector_end;
  logic                   control_rd_uncorrectable;
  logic [3:0]             control_rd_corrected;
  logic                   control_syn_valid;
  logic [25:0]            control_syn_data;
  logic [9:0]             control_fill_peak;
  logic                   bus_dq_oe;

  assign scan_out = 4'b0000;

  // synchronize reset and ready/busy
  // The top lowers rst_clear_n only while both of its reset pins are low, so the
  // partition is reset at once at power-up, before its first clock edge.
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .clear_n(rst_clear_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  sync_2ff #(
    .WIDTH(2)
  ) u_ready_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(nand_rb_n),
    .q(die_ready)
  );

  // register inputs
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_cancel_q <= 1'b0;
      dump_valid_q <= 1'b0;
      rd_ready_q <= 1'b0;
      loc_valid_q <= 1'b0;
      peak_clear_q <= 1'b0;
      dq_in_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_cancel_q <= cmd_cancel;
      dump_valid_q <= dump_valid;
      rd_ready_q <= rd_ready;
      loc_valid_q <= loc_valid;
      peak_clear_q <= peak_clear;
      dq_in_valid_q <= nand_dq_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op_q <= cmd_op;
    cmd_die_q <= cmd_die;
    cmd_row_q <= cmd_row;
    cmd_final_q <= cmd_final;
    dump_data_q <= dump_data;
    loc_data_q <= loc_data;
    dq_in_q <= nand_dq_in;
  end

  // gate the encoder outside page programs and the restore units outside reads
  clock_gate u_encoder_gate (
    .clk_in(clk),
    .enable(encoder_enable),
    .test_enable(test_mode),
    .clk_out(encoder_clk)
  );

  clock_gate u_restore_gate (
    .clk_in(clk),
    .enable(restore_enable),
    .test_enable(test_mode),
    .clk_out(restore_clk)
  );

  assign sector_in = cw_valid && cw_last;

  channel_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid_q),
    .cmd_op(cmd_op_q),
    .cmd_die(cmd_die_q),
    .cmd_row(cmd_row_q),
    .cmd_final(cmd_final_q),
    .cmd_cancel(cmd_cancel_q),
    .cmd_ready(control_cmd_ready),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_die(head_die),
    .head_row(head_row),
    .head_final(head_final),
    .head_take(head_take),
    .sequencer_rsp_valid(sequencer_rsp_valid),
    .sequencer_rsp_op(sequencer_rsp_op),
    .sequencer_rsp_fail(sequencer_rsp_fail),
    .sequencer_rsp_die(sequencer_rsp_die),
    .sequencer_rsp_row(sequencer_rsp_row),
    .sequencer_rsp_data(sequencer_rsp_data),
    .page_start(page_start),
    .page_die(page_die),
    .page_row(page_row),
    .rsp_valid(control_rsp_valid),
    .rsp_op(control_rsp_op),
    .rsp_fail(control_rsp_fail),
    .rsp_die(control_rsp_die),
    .rsp_row(control_rsp_row),
    .rsp_data(control_rsp_data),
    .dump_valid(dump_valid_q),
    .dump_data(dump_data_q),
    .dump_ready(control_dump_ready),
    .stage_wr_en(stage_wr_en),
    .stage_wr_addr(stage_wr_addr),
    .stage_wr_data(stage_wr_data),
    .stage_rd_en(stage_rd_en),
    .stage_words(stage_words),
    .stage_start_ok(stage_start_ok),
    .syndrome_valid(syndrome_valid),
    .syndrome_value(syndrome_value),
    .syn_valid(control_syn_valid),
    .syn_data(control_syn_data),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_room(record_room),
    .sector_in(sector_in),
    .correct_valid(correct_valid),
    .correct_data(correct_data),
    .correct_sector_end(correct_sector_end),
    .correct_uncorrectable(correct_uncorrectable),
    .correct_corrected(correct_corrected),
    .correct_ready(correct_ready),
    .rd_ready(rd_ready_q),
    .rd_valid(control_rd_valid),
    .rd_data(control_rd_data),
    .rd_record(control_rd_record),
    .rd_sector_end(control_rd_sector_end),
    .rd_uncorrectable(control_rd_uncorrectable),
    .rd_corrected(control_rd_corrected),
    .fill(fill),
    .peak_clear(peak_clear_q),
    .fill_peak(control_fill_peak),
    .restore_enable(restore_enable)
  );

  onfi_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_die(head_die),
    .head_row(head_row),
    .head_final(head_final),
    .head_take(head_take),
    .stage_start_ok(stage_start_ok),
    .die_ready(die_ready),
    .bus_ce_n(sequencer_ce_n),
    .bus_cle(sequencer_cle),
    .bus_ale(sequencer_ale),
    .bus_we_n(sequencer_we_n),
    .bus_dq_oe(sequencer_dq_oe),
    .bus_dq_out(sequencer_dq_out),
    .write_page(write_page),
    .write_mark(write_mark),
    .read_status(read_status),
    .read_marker(read_marker),
    .read_record(read_record),
    .read_page(read_page),
    .transfer_done(transfer_done),
    .transfer_byte(transfer_byte),
    .record_final(record_final),
    .page_start(page_start),
    .page_die(page_die),
    .page_row(page_row),
    .rsp_valid(sequencer_rsp_valid),
    .rsp_op(sequencer_rsp_op),
    .rsp_fail(sequencer_rsp_fail),
    .rsp_die(sequencer_rsp_die),
    .rsp_row(sequencer_rsp_row),
    .rsp_data(sequencer_rsp_data)
  );

  onfi_datapath u_datapath (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_page(write_page),
    .write_mark(write_mark),
    .read_status(read_status),
    .read_marker(read_marker),
    .read_record(read_record),
    .read_page(read_page),
    .transfer_done(transfer_done),
    .transfer_byte(transfer_byte),
    .record_final(record_final),
    .bus_re_n(datapath_re_n),
    .bus_dq_oe(datapath_dq_oe),
    .bus_dqs_oe(datapath_dqs_oe),
    .bus_dq_out(datapath_dq_out),
    .bus_dq_in_valid(dq_in_valid_q),
    .bus_dq_in(dq_in_q),
    .stage_words(stage_words),
    .stage_rd_en(stage_rd_en),
    .stage_rd_addr(stage_rd_addr),
    .stage_rd_data(stage_rd_data),
    .encoder_enable(encoder_enable),
    .encoder_valid(encoder_valid),
    .encoder_data(encoder_data),
    .encoder_shift(encoder_shift),
    .encoder_parity(encoder_parity),
    .record_room(record_room),
    .record_valid(record_valid),
    .record_data(record_data),
    .cw_room(cw_room),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_first(cw_first),
    .cw_last(cw_last)
  );

  sram_2p_256x32 u_staging_buffer (
    .clk(clk),
    .wr_en(stage_wr_en),
    .wr_addr(stage_wr_addr),
    .wr_data(stage_wr_data),
    .rd_en(stage_rd_en),
    .rd_addr(stage_rd_addr),
    .rd_data(stage_rd_data)
  );

  bch_encoder u_encoder (
    .clk(encoder_clk),
    .rst_n(core_rst_n),
    .data_valid(encoder_valid),
    .data(encoder_data),
    .parity_shift(encoder_shift),
    .parity_byte(encoder_parity)
  );

  bch_syndrome u_syndrome (
    .clk(restore_clk),
    .rst_n(core_rst_n),
    .in_valid(cw_valid),
    .in_data(cw_data),
    .in_last(cw_last),
    .syn_valid(syndrome_valid),
    .syn_value(syndrome_value)
  );

  bch_chien u_chien (
    .clk(restore_clk),
    .rst_n(core_rst_n),
    .loc_valid(loc_valid_q),
    .loc_data(loc_data_q),
    .err_valid(err_valid),
    .err_mask(err_mask),
    .err_first(err_first),
    .err_last(err_last),
    .err_ready(err_ready),
    .done_valid(done_valid),
    .done_roots(done_roots),
    .done_uncorrectable(done_uncorrectable)
  );

  bch_correct u_correct (
    .clk(restore_clk),
    .rst_n(core_rst_n),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_first(cw_first),
    .cw_last(cw_last),
    .cw_room(cw_room),
    .err_valid(err_valid),
    .err_mask(err_mask),
    .err_first(err_first),
    .err_last(err_last),
    .err_ready(err_ready),
    .done_valid(done_valid),
    .done_roots(done_roots),
    .done_uncorrectable(done_uncorrectable),
    .wr_en(restore_wr_en),
    .wr_addr(restore_wr_addr),
    .wr_data(restore_wr_data),
    .rd_en(restore_rd_en),
    .rd_addr(restore_rd_addr),
    .rd_data(restore_rd_data),
    .out_valid(correct_valid),
    .out_data(correct_data),
    .out_sector_end(correct_sector_end),
    .out_uncorrectable(correct_uncorrectable),
    .out_corrected(correct_corrected),
    .out_ready(correct_ready),
    .fill(fill)
  );

  sram_2p_256x32 u_restore_buffer (
    .clk(clk),
    .wr_en(restore_wr_en),
    .wr_addr(restore_wr_addr),
    .wr_data(restore_wr_data),
    .rd_en(restore_rd_en),
    .rd_addr(restore_rd_addr),
    .rd_data(restore_rd_data)
  );

  // register bus outputs
  assign bus_dq_oe = sequencer_dq_oe || datapath_dq_oe;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      nand_ce_n <= 2'b11;
      nand_cle <= 1'b0;
      nand_ale <= 1'b0;
      nand_we_n <= 1'b1;
      nand_re_n <= 1'b1;
      nand_wp_n <= 1'b0;
      nand_dq_oe <= 1'b0;
      nand_dqs_oe <= 1'b0;
      nand_dq_out <= 8'h00;
    end else begin
      nand_ce_n <= sequencer_ce_n;
      nand_cle <= sequencer_cle;
      nand_ale <= sequencer_ale;
      nand_we_n <= sequencer_we_n;
      nand_re_n <= datapath_re_n;
      nand_wp_n <= 1'b1;
      nand_dq_oe <= bus_dq_oe;
      nand_dqs_oe <= datapath_dqs_oe;
      if (bus_dq_oe) begin
        nand_dq_out <= datapath_dq_oe ? datapath_dq_out : sequencer_dq_out;
      end
    end
  end

  // register stream outputs
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_ready <= 1'b0;
      dump_ready <= 1'b0;
      fill_peak <= 10'd0;
      rsp_valid <= 1'b0;
      rsp_op <= 3'd0;
      rsp_fail <= 1'b0;
      rsp_die <= 1'b0;
      rsp_row <= '0;
      rsp_data <= 8'h00;
      rd_valid <= 1'b0;
      rd_data <= 8'h00;
      rd_record <= 1'b0;
      rd_sector_end <= 1'b0;
      rd_uncorrectable <= 1'b0;
      rd_corrected <= 4'd0;
      syn_valid <= 1'b0;
      syn_data <= '0;
    end else begin
      cmd_ready <= control_cmd_ready;
      dump_ready <= control_dump_ready;
      fill_peak <= control_fill_peak;
      rsp_valid <= control_rsp_valid;
      if (control_rsp_valid) begin
        rsp_op <= control_rsp_op;
        rsp_fail <= control_rsp_fail;
        rsp_die <= control_rsp_die;
        rsp_row <= control_rsp_row;
        rsp_data <= control_rsp_data;
      end
      rd_valid <= control_rd_valid;
      rd_record <= control_rd_valid && control_rd_record;
      rd_sector_end <= control_rd_valid && control_rd_sector_end;
      rd_uncorrectable <= control_rd_valid && control_rd_uncorrectable;
      if (control_rd_valid) begin
        rd_data <= control_rd_data;
        rd_corrected <= control_rd_corrected;
      end
      syn_valid <= control_syn_valid;
      if (control_syn_valid) begin
        syn_data <= control_syn_data;
      end
    end
  end

endmodule
