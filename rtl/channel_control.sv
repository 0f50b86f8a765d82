// Channel command, dump and restore control
module channel_control
  import nvc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cmd_valid,
  input  logic [2:0]             cmd_op,
  input  logic                   cmd_die,
  input  logic [ROW_BITS-1:0]    cmd_row,
  input  logic                   cmd_final,
  input  logic                   cmd_cancel,
  output logic                   cmd_ready,

  output logic                   head_valid,
  output logic [2:0]             head_op,
  output logic                   head_die,
  output logic [ROW_BITS-1:0]    head_row,
  output logic                   head_final,
  input  logic                   head_take,

  input  logic                   sequencer_rsp_valid,
  input  logic [2:0]             sequencer_rsp_op,
  input  logic                   sequencer_rsp_fail,
  input  logic                   sequencer_rsp_die,
  input  logic [ROW_BITS-1:0]    sequencer_rsp_row,
  input  logic [7:0]             sequencer_rsp_data,
  input  logic                   page_start,
  input  logic                   page_die,
  input  logic [ROW_BITS-1:0]    page_row,
  output logic                   rsp_valid,
  output logic [2:0]             rsp_op,
  output logic                   rsp_fail,
  output logic                   rsp_die,
  output logic [ROW_BITS-1:0]    rsp_row,
  output logic [7:0]             rsp_data,

  input  logic                   dump_valid,
  input  logic [7:0]             dump_data,
  output logic                   dump_ready,
  output logic                   stage_wr_en,
  output logic [7:0]             stage_wr_addr,
  output logic [31:0]            stage_wr_data,
  input  logic                   stage_rd_en,
  output logic [8:0]             stage_words,
  output logic                   stage_start_ok,

  input  logic                   syndrome_valid,
  input  logic [PARITY_BITS-1:0] syndrome_value,
  output logic                   syn_valid,
  output logic [25:0]            syn_data,

  input  logic                   record_valid,
  input  logic [7:0]             record_data,
  output logic                   record_room,
  input  logic                   sector_in,
  input  logic                   correct_valid,
  input  logic [7:0]             correct_data,
  input  logic                   correct_sector_end,
  input  logic                   correct_uncorrectable,
  input  logic [3:0]             correct_corrected,
  output logic                   correct_ready,
  input  logic                   rd_ready,
  output logic                   rd_valid,
  output logic [7:0]             rd_data,
  output logic                   rd_record,
  output logic                   rd_sector_end,
  output logic                   rd_uncorrectable,
  output logic [3:0]             rd_corrected,

  input  logic [9:0]             fill,
  input  logic                   peak_clear,
  output logic [9:0]             fill_peak,
  output logic                   restore_enable
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SLACK = 8;
  localparam int ENTRY_BITS = 3 + 1 + ROW_BITS + 1;

  // Ready needs four free words. One may already sit in the write register,
  // one takes the word being packed, and two take the seven bytes that can
  // still arrive after ready falls.
  localparam logic [8:0] READY_WORDS = 9'd252;
  // A page starts only with nearly a full buffer, to ride out stalls of the
  // stream that the other channels cause.
  localparam logic [8:0] START_WORDS = 9'd240;
  localparam logic [13:0] LAST_PAGE_BYTE = 14'(PAGE_DATA + FIELD_BYTES - 1);
  localparam logic [4:0] LAST_RECORD_BYTE = 5'(FIELD_BYTES - 1);
  localparam logic [3:0] LAST_SECTOR = 4'(SECTORS - 1);
  localparam int SYNDROME_BEATS = 6;
  localparam int BEAT_BITS = 26;

  // command queue
  logic [ENTRY_BITS-1:0] queue [QUEUE_DEPTH];
  logic [2:0]            queue_write;
  logic [2:0]            queue_read;
  logic [3:0]            queue_count;
  logic                  queue_push;
  logic                  queue_pop;
  logic [3:0]            queue_count_next;
  logic [3:0]            cancel_left;
  logic                  cancel_send;

  // staging buffer write side
  logic [7:0]            pack_data [3];
  logic [1:0]            pack_count;
  logic [13:0]           page_bytes;
  logic                  word_complete;
  logic [31:0]           word_value;

  // syndrome beats
  logic [PARITY_BITS-BEAT_BITS-1:0] syndrome_hold;
  logic [2:0]            beats_left;

  // restore stream
  logic [7:0]            record_buffer [FIELD_BYTES];
  logic [4:0]            record_write;
  logic [4:0]            record_read;
  logic [4:0]            record_mark;
  logic [4:0]            sectors_entered;
  logic [4:0]            sectors_emitted;
  logic [3:0]            page_sectors;
  logic                  record_open;
  logic                  mark_reached;
  logic                  mark_near;
  logic [4:0]            emitted_next;
  logic [4:0]            mark_next;
  logic                  record_turn;
  logic                  record_next;
  logic                  record_last;
  logic                  send_record;
  logic                  page_done;

  // read pages awaiting their response
  logic                  info_die [2];
  logic [ROW_BITS-1:0]   info_row [2];
  logic                  info_write;
  logic                  info_read;
  logic [1:0]            info_count;
  logic                  read_rsp_pending;
  logic                  read_rsp_send;
  logic [2:0]            restore_hold;

  // hold commands in order
  // A cancel takes every command still waiting, the one arriving with it
  // included, and answers each with OP_CANCELLED. The sequencer sees no head
  // meanwhile, and commands sent after the cancel wait behind them.
  assign head_valid = (queue_count != 4'd0) && (cancel_left == 4'd0);
  assign {head_op, head_die, head_row, head_final} = queue[queue_read];
  assign cmd_ready = ((QUEUE_DEPTH - int'(queue_count)) >= SLACK);

  assign queue_push = cmd_valid && (queue_count != 4'(QUEUE_DEPTH));
  assign cancel_send = (cancel_left != 4'd0) && !sequencer_rsp_valid && !read_rsp_pending;
  assign queue_pop = head_take || cancel_send;
  assign queue_count_next = queue_count + 4'(queue_push) - 4'(queue_pop);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= {cmd_op, cmd_die, cmd_row, cmd_final};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      cancel_left <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count_next;
      if (cmd_cancel) begin
        cancel_left <= queue_count_next;
      end else if (cancel_send) begin
        cancel_left <= cancel_left - 4'd1;
      end
    end
  end

  // pack dump bytes into words, closing each page on a word boundary
  always_comb begin
    word_complete = dump_valid && ((pack_count == 2'd3) || (page_bytes == LAST_PAGE_BYTE));
    word_value = {dump_data, pack_data[2], pack_data[1], pack_data[0]};
    case (pack_count)
      2'd0: word_value[7:0] = dump_data;
      2'd1: word_value[15:8] = dump_data;
      2'd2: word_value[23:16] = dump_data;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (dump_valid && !word_complete) begin
      pack_data[pack_count] <= dump_data;
    end
    if (word_complete) begin
      stage_wr_data <= word_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= 2'd0;
      page_bytes <= 14'd0;
      stage_wr_en <= 1'b0;
      stage_wr_addr <= 8'd0;
      stage_words <= 9'd0;
    end else begin
      stage_wr_en <= word_complete;
      if (stage_wr_en) begin
        stage_wr_addr <= stage_wr_addr + 8'd1;
      end
      if (dump_valid) begin
        pack_count <= word_complete ? 2'd0 : pack_count + 2'd1;
        page_bytes <= (page_bytes == LAST_PAGE_BYTE) ? 14'd0 : page_bytes + 14'd1;
      end
      if (stage_wr_en && !stage_rd_en) begin
        stage_words <= stage_words + 9'd1;
      end else if (!stage_wr_en && stage_rd_en) begin
        stage_words <= stage_words - 9'd1;
      end
    end
  end

  assign dump_ready = (stage_words <= READY_WORDS);
  assign stage_start_ok = (stage_words >= START_WORDS);

  // send six syndrome beats, the first straight from the syndrome unit
  assign syn_valid = syndrome_valid || (beats_left != 3'd0);
  assign syn_data = syndrome_valid ? syndrome_value[BEAT_BITS-1:0] : syndrome_hold[BEAT_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= 3'd0;
    end else if (syndrome_valid) begin
      beats_left <= 3'(SYNDROME_BEATS - 1);
    end else if (beats_left != 3'd0) begin
      beats_left <= beats_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      syndrome_hold <= syndrome_value[PARITY_BITS-1:BEAT_BITS];
    end else if (beats_left != 3'd0) begin
      syndrome_hold <= syndrome_hold >> BEAT_BITS;
    end
  end

  // A page's field record waits until every sector read before it has left,
  // then goes out ahead of the page's own sectors. The correction unit decides
  // a byte one clock before it appears, so its ready falls already in the clock
  // that carries the last byte of the earlier page.
  always_comb begin
    record_turn = record_open && mark_reached;
    record_next = record_open && correct_valid && correct_sector_end && mark_near;
    send_record = record_turn && (record_read != record_write) && rd_ready && !correct_valid;
    correct_ready = rd_ready && !record_turn && !record_next;
    record_room = !record_open;
    page_done = correct_valid && correct_sector_end && (page_sectors == LAST_SECTOR);
    record_last = send_record && (record_read == LAST_RECORD_BYTE);
  end

  // compare the sector counts a clock ahead, to keep the ready path short
  always_comb begin
    emitted_next = sectors_emitted + {4'd0, correct_valid && correct_sector_end};
    mark_next = (record_valid && !record_open) ? sectors_entered : record_mark;
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      record_buffer[record_write] <= record_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 5'd0;
      record_read <= 5'd0;
      record_mark <= 5'd0;
      record_open <= 1'b0;
      mark_reached <= 1'b1;
      mark_near <= 1'b0;
      sectors_entered <= 5'd0;
      sectors_emitted <= 5'd0;
      page_sectors <= 4'd0;
    end else begin
      if (sector_in) begin
        sectors_entered <= sectors_entered + 5'd1;
      end
      record_mark <= mark_next;
      sectors_emitted <= emitted_next;
      mark_reached <= (emitted_next == mark_next);
      mark_near <= ((emitted_next + 5'd1) == mark_next);
      if (record_valid) begin
        record_write <= record_write + 5'd1;
        record_open <= 1'b1;
      end
      if (send_record) begin
        record_read <= record_read + 5'd1;
      end
      if (record_last) begin
        record_read <= 5'd0;
        record_write <= 5'd0;
        record_open <= 1'b0;
      end
      if (correct_valid && correct_sector_end) begin
        page_sectors <= page_sectors + 4'd1;
      end
    end
  end

  // merge field bytes and corrected bytes
  always_comb begin
    rd_valid = send_record || correct_valid;
    rd_data = correct_data;
    if (send_record) begin
      for (int i = 0; i < FIELD_BYTES; i++) begin
        if (record_read == 5'(i)) begin
          rd_data = record_buffer[i];
        end
      end
    end
    rd_record = send_record;
    rd_sector_end = !send_record && correct_sector_end;
    rd_uncorrectable = !send_record && correct_uncorrectable;
    rd_corrected = send_record ? 4'd0 : correct_corrected;
  end

  // track read pages until their last byte leaves
  always_ff @(posedge clk) begin
    if (page_start) begin
      info_die[info_write] <= page_die;
      info_row[info_write] <= page_row;
    end
  end

  assign read_rsp_send = read_rsp_pending && !sequencer_rsp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write <= 1'b0;
      info_read <= 1'b0;
      info_count <= 2'd0;
      read_rsp_pending <= 1'b0;
      restore_hold <= 3'd0;
    end else begin
      if (page_start) begin
        info_write <= !info_write;
      end
      if (read_rsp_send) begin
        info_read <= !info_read;
      end
      if (page_start && !read_rsp_send) begin
        info_count <= info_count + 2'd1;
      end else if (!page_start && read_rsp_send) begin
        info_count <= info_count - 2'd1;
      end
      if (page_done) begin
        read_rsp_pending <= 1'b1;
      end else if (read_rsp_send) begin
        read_rsp_pending <= 1'b0;
      end
      // keep the restore units clocked a few cycles past the last page
      if (info_count != 2'd0) begin
        restore_hold <= 3'd7;
      end else if (restore_hold != 3'd0) begin
        restore_hold <= restore_hold - 3'd1;
      end
    end
  end

  assign restore_enable = (info_count != 2'd0) || (restore_hold != 3'd0);

  // merge responses, sequencer first, cancelled commands last
  always_comb begin
    rsp_valid = sequencer_rsp_valid || read_rsp_pending || cancel_send;
    if (sequencer_rsp_valid) begin
      rsp_op = sequencer_rsp_op;
      rsp_fail = sequencer_rsp_fail;
      rsp_die = sequencer_rsp_die;
      rsp_row = sequencer_rsp_row;
      rsp_data = sequencer_rsp_data;
    end else if (read_rsp_pending) begin
      rsp_op = OP_READ;
      rsp_fail = 1'b0;
      rsp_die = info_die[info_read];
      rsp_row = info_row[info_read];
      rsp_data = 8'h00;
    end else begin
      rsp_op = OP_CANCELLED;
      rsp_fail = 1'b0;
      rsp_die = head_die;
      rsp_row = head_row;
      rsp_data = 8'h00;
    end
  end

  // keep the largest restore buffer fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_peak <= 10'd0;
    end else if (peak_clear) begin
      fill_peak <= fill;
    end else if (fill > fill_peak) begin
      fill_peak <= fill;
    end
  end

endmodule
