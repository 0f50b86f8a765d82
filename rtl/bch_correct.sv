// BCH correction and restore buffer control
module bch_correct #(
  parameter int ROOTS = nvc_pkg::CHIEN_ROOTS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cw_valid,
  input  logic [7:0]       cw_data,
  input  logic             cw_first,
  input  logic             cw_last,
  output logic             cw_room,
  input  logic             err_valid,
  input  logic [ROOTS-1:0] err_mask,
  input  logic             err_first,
  input  logic             err_last,
  output logic             err_ready,
  input  logic             done_valid,
  input  logic [4:0]       done_roots,
  input  logic             done_uncorrectable,
  output logic             wr_en,
  output logic [7:0]       wr_addr,
  output logic [31:0]      wr_data,
  output logic             rd_en,
  output logic [7:0]       rd_addr,
  input  logic [31:0]      rd_data,
  output logic             out_valid,
  output logic [7:0]       out_data,
  output logic             out_sector_end,
  output logic             out_uncorrectable,
  output logic [3:0]       out_corrected,
  input  logic             out_ready,
  output logic [9:0]       fill
);

  import nvc_pkg::*;

  localparam int BUFFER_BYTES = 1024;
  localparam int ROOM_BYTES = 64;
  // The last group is counted out to the frame's end, so that the pad positions,
  // which the search skips, still complete the last byte mask.
  localparam int GROUPS = (SEARCH_BITS + ROOTS - 1) / ROOTS;
  localparam int LAST_BITS = CODEWORD_BITS - ROOTS * (GROUPS - 1);
  localparam int MASK_DEPTH = 4;
  localparam int WORD_DEPTH = 2;

  // Count held mask bits in units that divide both ROOTS and 8, so that the
  // realignment shifts collapse to nothing when ROOTS is 4 or 8.
  localparam int UNIT = (ROOTS % 8 == 0) ? 8 : (ROOTS % 4 == 0) ? 4 : (ROOTS % 2 == 0) ? 2 : 1;
  localparam int BYTE_UNITS = 8 / UNIT;
  localparam int HELD_BITS = 8 + ROOTS - UNIT;
  localparam int HELD_UNITS = HELD_BITS / UNIT;
  localparam int UNIT_WIDTH = $clog2(HELD_UNITS + 1);
  localparam int GROUP_UNITS = ROOTS / UNIT;
  localparam int LAST_UNITS = LAST_BITS / UNIT;

  // Write side

  logic       taking;
  logic       accept_byte;
  logic [9:0] write_byte;
  logic [7:0] stored_word;

  assign accept_byte = cw_valid && (cw_first || taking);

  // gather four data bytes into a word, first byte lowest
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (accept_byte && write_byte[1:0] == 2'(b)) begin
        wr_data[8*b +: 8] <= cw_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      write_byte <= '0;
      stored_word <= '0;
      wr_en <= 1'b0;
      wr_addr <= '0;
    end else begin
      wr_en <= accept_byte && write_byte[1:0] == 2'd3;
      if (accept_byte) begin
        write_byte <= write_byte + 10'd1;
        taking <= (write_byte[8:0] != 9'(SECTOR_BYTES - 1));
        wr_addr <= write_byte[9:2];
      end
      if (wr_en) begin
        stored_word <= stored_word + 8'd1;
      end

      // A codeword starts on a sector boundary, after the last data byte.
      if (cw_valid && cw_first) begin
        codeword_aligned : assert (!taking && write_byte[8:0] == '0);
      end
      if (cw_valid && cw_last) begin
        parity_last : assert (!taking);
      end
    end
  end

  // Read side

  logic       release_byte;
  logic       pop_word;
  logic       issue;
  logic [7:0] read_word;
  logic [1:0] reserved;
  logic       read_pending;
  logic       arrive;
  logic [1:0] words;
  logic [1:0] words_kept;
  logic [31:0] head_word;
  logic [31:0] next_word;
  logic [9:0] read_byte;

  // fetch ahead while the two-word queue has room
  assign pop_word = release_byte && read_byte[1:0] == 2'd3;
  assign issue = stored_word != read_word && (reserved < 2'(WORD_DEPTH) || pop_word);
  assign words_kept = words - 2'(pop_word);

  // count the two clocks of the buffer's read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      reserved <= '0;
      rd_en <= 1'b0;
      rd_addr <= '0;
      read_pending <= 1'b0;
      arrive <= 1'b0;
      words <= '0;
    end else begin
      rd_en <= issue;
      read_pending <= rd_en;
      arrive <= read_pending;
      reserved <= reserved + 2'(issue) - 2'(pop_word);
      words <= words_kept + 2'(arrive);
      if (issue) begin
        rd_addr <= read_word;
        read_word <= read_word + 8'd1;
      end
    end
  end

  // shift the queue, then place the arriving word behind what is kept
  always_ff @(posedge clk) begin
    if (pop_word) begin
      head_word <= next_word;
    end
    if (arrive && words_kept == 2'd0) begin
      head_word <= rd_data;
    end
    if (arrive && words_kept == 2'd1) begin
      next_word <= rd_data;
    end
  end

  // Byte masks from Chien groups

  logic [HELD_BITS-1:0]  held;
  logic [UNIT_WIDTH-1:0] held_units;
  logic [9:0]            mask_index;
  logic                  mask_parity;
  logic                  mask_room;
  logic                  emit;
  logic                  accept_group;
  logic                  push_mask;
  logic [7:0]            byte_mask;
  logic [HELD_BITS-1:0]  held_kept;
  logic [UNIT_WIDTH-1:0] units_kept;
  logic [UNIT_WIDTH-1:0] units_added;
  logic [UNIT_WIDTH-1:0] units_next;
  logic [9:0]            index_next;
  logic [2:0]            mask_count;
  logic [2:0]            mask_count_next;
  logic                  pop_mask;

  assign mask_parity = mask_index[9];
  assign mask_room = mask_count != 3'(MASK_DEPTH);
  assign emit = held_units >= UNIT_WIDTH'(BYTE_UNITS) && (mask_parity || mask_room);
  assign accept_group = err_valid && err_ready;
  assign push_mask = emit && !mask_parity;

  // take the earliest position as the byte's bit 7
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      byte_mask[7-p] = held[p];
    end
  end

  // remove an emitted byte, then count the group taken
  assign held_kept = emit ? held >> 8 : held;
  assign units_kept = emit ? held_units - UNIT_WIDTH'(BYTE_UNITS) : held_units;
  assign units_added = !accept_group ? '0 : err_last ? UNIT_WIDTH'(LAST_UNITS) : UNIT_WIDTH'(GROUP_UNITS);
  assign units_next = units_kept + units_added;
  assign index_next = !emit ? mask_index : (mask_index == 10'(CODEWORD_BYTES - 1)) ? '0 : mask_index + 10'd1;
  assign mask_count_next = mask_count + 3'(push_mask) - 3'(pop_mask);

  // Register the ready from next-state values, so that the Chien stall sees a flip-flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_units <= '0;
      mask_index <= '0;
      err_ready <= 1'b1;
    end else begin
      held_units <= units_next;
      mask_index <= index_next;
      err_ready <= (units_next < UNIT_WIDTH'(BYTE_UNITS)) || index_next[9] || (mask_count_next != 3'(MASK_DEPTH));

      // A search starts when the previous one has been fully realigned.
      if (accept_group && err_first) begin
        group_aligned : assert (units_kept == '0 && index_next == '0);
      end
    end
  end

  // Insert whole groups, because positions past the codeword are zero in the last
  // group. The held bits are reset, so that bits above the count are always zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (accept_group) begin
      held <= held_kept | (HELD_BITS'(err_mask) << (UNIT * units_kept));
    end else begin
      held <= held_kept;
    end
  end

  // Byte mask queue

  logic [MASK_DEPTH-1:0][7:0] mask_queue;
  logic [1:0]                 mask_write;
  logic [1:0]                 mask_read;
  logic [7:0]                 head_mask;

  assign head_mask = mask_queue[mask_read];

  // queue masks of data bytes only
  always_ff @(posedge clk) begin
    if (push_mask) begin
      mask_queue[mask_write] <= byte_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_write <= '0;
      mask_read <= '0;
      mask_count <= '0;
    end else begin
      mask_count <= mask_count_next;
      if (push_mask) begin
        mask_write <= mask_write + 2'd1;
      end
      if (pop_mask) begin
        mask_read <= mask_read + 2'd1;
      end
    end
  end

  // Corrected bytes

  logic       last_byte;
  logic       done_held;
  logic       done_failed;
  logic [3:0] corrected_count;
  logic [3:0] mask_weight;
  logic [4:0] corrected_sum;
  logic [3:0] corrected_total;
  logic [7:0] head_byte;

  // hold the last data byte of a sector until its verdict
  assign last_byte = (read_byte[8:0] == 9'(SECTOR_BYTES - 1));
  assign release_byte = out_ready && words != '0 && mask_count != '0 && (!last_byte || done_held);
  assign pop_mask = release_byte;
  always_comb begin
    head_byte = head_word[7:0];
    for (int b = 1; b < 4; b++) begin
      if (read_byte[1:0] == 2'(b)) begin
        head_byte = head_word[8*b +: 8];
      end
    end
  end

  // count the bits corrected in the sector
  always_comb begin
    mask_weight = '0;
    for (int p = 0; p < 8; p++) begin
      mask_weight = mask_weight + 4'(head_mask[p]);
    end
  end

  assign corrected_sum = {1'b0, corrected_count} + {1'b0, mask_weight};
  assign corrected_total = corrected_sum[4] ? 4'd15 : corrected_sum[3:0];

  // flip the bits found in error
  always_ff @(posedge clk) begin
    if (release_byte) begin
      out_data <= head_byte ^ head_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_byte <= '0;
      done_held <= 1'b0;
      done_failed <= 1'b0;
      corrected_count <= '0;
      out_valid <= 1'b0;
      out_sector_end <= 1'b0;
      out_uncorrectable <= 1'b0;
      out_corrected <= '0;
    end else begin
      out_valid <= release_byte;
      out_sector_end <= release_byte && last_byte;
      if (release_byte) begin
        out_uncorrectable <= last_byte && done_failed;
        out_corrected <= (last_byte && !done_failed) ? corrected_total : '0;
        read_byte <= read_byte + 10'd1;
        corrected_count <= last_byte ? '0 : corrected_total;
      end
      if (done_valid) begin
        done_held <= 1'b1;
        done_failed <= done_uncorrectable;
      end else if (release_byte && last_byte) begin
        done_held <= 1'b0;
      end

      // One verdict is held at a time, and a sector flips no more bits than it has roots.
      if (done_valid) begin
        verdict_overrun : assert (!done_held || (release_byte && last_byte));
      end
      if (release_byte && last_byte) begin
        roots_cover : assert ({1'b0, corrected_total} <= done_roots || done_roots == 5'd31);
      end
    end
  end

  // Fill and room

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      cw_room <= 1'b1;
    end else begin
      fill <= fill + 10'(accept_byte) - 10'(release_byte);
      cw_room <= (fill <= 10'(BUFFER_BYTES - ROOM_BYTES));
      if (accept_byte && !release_byte) begin
        buffer_overflow : assert (fill != 10'(BUFFER_BYTES - 1));
      end
    end
  end

endmodule
