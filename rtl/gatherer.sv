// Restore stream gatherer
module gatherer
  import nvc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        restore_start,
  input  logic        restore_abort,
  input  logic [31:0] age,
  input  logic [2:0]  ppb_log2,
  input  logic        restore_length_set,
  input  logic [31:0] restore_last_beat,
  input  logic        stripe_issued,
  input  logic        issue_done,
  output logic        summary_valid,
  output logic        summary_last,
  output logic        idle,
  input  logic [3:0]  rd_valid,
  input  logic [31:0] rd_data,
  input  logic [3:0]  rd_record,
  input  logic [3:0]  rd_sector_end,
  input  logic [3:0]  rd_uncorrectable,
  input  logic [15:0] rd_corrected,
  output logic [3:0]  rd_ready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic [39:0] fill_peak,
  output logic [9:0]  fill_peak_max,
  output logic [31:0] restore_beats,
  output logic [31:0] corrected_bits,
  output logic [31:0] uncorrectable_sectors,
  output logic [31:0] unconfirmed_pages,
  output logic        uncorrectable_event,
  output logic        unconfirmed_event
);

  localparam int DEPTH = 8;
  localparam int PAIR_BITS = 17;
  localparam int BEATS_PER_STRIPE = PAGE_DATA / 2;

  // add in digits, 6 bits that take the addend and then 8 bits each, an upper digit incremented when
  // the carry reaches it, to keep the carry chain short
  function automatic logic [32:0] digit_add(input logic [31:0] value, input logic [5:0] addend);
    logic [6:0]  low;
    logic [31:0] sum;
    logic        carry;
    low = {1'b0, value[5:0]} + {1'b0, addend};
    sum[5:0] = low[5:0];
    carry = low[6];
    for (int k = 0; k < 3; k++) begin
      sum[6 + 8*k +: 8] = carry ? value[6 + 8*k +: 8] + 8'd1 : value[6 + 8*k +: 8];
      carry = carry && value[6 + 8*k +: 8] == '1;
    end
    sum[31:30] = carry ? value[31:30] + 2'd1 : value[31:30];
    carry = carry && value[31:30] == '1;
    return {carry, sum};
  endfunction

  // add and stop at the largest count
  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [5:0] addend);
    logic [32:0] total;
    total = digit_add(value, addend);
    return total[32] ? '1 : total[31:0];
  endfunction

  // per-channel state
  logic [CHANNELS-1:0]  in_page;
  logic [CHANNELS-1:0]  fifo_present;
  logic [CHANNELS-1:0]  pop;
  logic [PAIR_BITS-1:0] head [CHANNELS];
  logic [3:0]           head_corrected [CHANNELS];
  logic [CHANNELS-1:0]  head_uncorrectable;
  logic [1:0]           slot_full [CHANNELS];
  logic [1:0]           slot_confirmed [CHANNELS];
  logic [1:0]           slot_last [CHANNELS];
  logic [CHANNELS-1:0]  summary_ready;

  typedef struct packed {
    logic [4*CHANNELS-1:0] corrected;
    logic [CHANNELS-1:0]   uncorrectable;
    logic [2:0]            unconfirmed;
  } beat_count_t;

  // restore state
  logic        output_enabled;
  logic        summary_parity;
  logic        summary_taken;
  logic        summary_any_last;
  logic [2:0]  summary_missing;
  logic [1:0]  end_flag;
  logic [2:0]  stripe_missing [2];
  logic [1:0]  summaries_ahead;
  logic [2:0]  issued_ahead;
  logic        stripe_parity;
  logic [11:0] beat_in_stripe;
  logic [31:0] beat_index;
  logic [31:0] beat_index_next;
  logic        stripe_open;
  logic        stripe_done;
  logic        fire;
  logic        beat_last;
  logic        stripe_end;
  logic        length_end;
  logic [63:0] beat_data;

  // output stage and counting
  beat_count_t beat_count;
  logic        output_taken;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  beat_count_t skid_count;
  logic        offered;
  beat_count_t offered_count;
  logic        counted;
  logic [5:0]  counted_corrected;
  logic [2:0]  counted_uncorrectable;
  logic [2:0]  counted_unconfirmed;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_lane
    logic        record_byte;
    logic        data_byte;
    logic [7:0]  byte_in;
    logic [2:0]  position;
    logic [1:0]  copy;
    logic [15:0] lbn;
    logic [7:0]  lbn_pages;
    logic [7:0]  expected;
    logic [7:0]  mismatch;
    logic [7:0]  differing [RECORD_BYTES];
    logic        vote_ok;
    logic [2:0]  copy_last;
    logic        record_done;
    logic [12:0] data_count;
    logic        confirmed;
    logic        last;

    logic [7:0]           low_byte;
    logic                 low_present;
    logic                 push;
    logic [PAIR_BITS-1:0] storage [DEPTH];
    logic                 queue_clk;
    logic [3:0]           count;
    logic                 record_clk;
    logic [3:0]           sector_corrected;
    logic                 sector_uncorrectable;

    assign byte_in = rd_data[8*c +: 8];
    assign record_byte = rd_valid[c] && rd_record[c];
    assign data_byte = rd_valid[c] && !rd_record[c];

    // compare each record byte with the expected record
    always_comb begin
      case (position)
        3'd0: expected = lbn[7:0];
        3'd1: expected = lbn[15:8];
        3'd2: expected = age[7:0];
        3'd3: expected = age[15:8];
        3'd4: expected = age[23:16];
        3'd5: expected = age[31:24];
        default: expected = FLAG_WRITTEN;
      endcase
    end

    // Bit 2 is the only one in which the written and last flags differ, so it is left out of the comparison.
    assign mismatch = (byte_in ^ expected) & ((position == 3'd6) ? 8'hFB : 8'hFF);

    // The vote fails where two copies differ from the expected bit, so only the bits in which an earlier
    // copy differed are kept, one byte position at a time, in a seven-byte ring.
    clock_gate u_record_gate (
      .clk_in(clk),
      .enable(record_byte),
      .test_enable(test_mode),
      .clk_out(record_clk)
    );

    always_ff @(posedge record_clk) begin
      for (int i = 0; i < RECORD_BYTES - 1; i++) begin
        differing[i] <= differing[i+1];
      end
      differing[RECORD_BYTES-1] <= (copy == 2'd0) ? mismatch : (differing[0] | mismatch);
    end

    // accumulate the vote over the record
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
        copy <= '0;
        vote_ok <= 1'b1;
        copy_last <= '0;
        record_done <= 1'b0;
      end else if (restore_start) begin
        position <= '0;
        copy <= '0;
        vote_ok <= 1'b1;
        record_done <= 1'b0;
      end else begin
        record_done <= 1'b0;
        if (record_byte) begin
          if (copy != 2'd0 && (differing[0] & mismatch) != '0) begin
            vote_ok <= 1'b0;
          end
          if (position == 3'(RECORD_BYTES - 1)) begin
            for (int k = 0; k < RECORD_COPIES; k++) begin
              if (copy == 2'(k)) begin
                copy_last[k] <= !byte_in[2];
              end
            end
            position <= '0;
            copy <= (copy == 2'(RECORD_COPIES - 1)) ? 2'd0 : copy + 2'd1;
            record_done <= copy == 2'(RECORD_COPIES - 1);
          end else begin
            position <= position + 3'd1;
          end
        end
        if (record_done) begin
          vote_ok <= 1'b1;
        end
      end
    end

    // step the expected LBN once per block of this die
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lbn <= '0;
        lbn_pages <= '0;
      end else if (restore_start) begin
        lbn <= '0;
        lbn_pages <= '0;
      end else if (record_done) begin
        if (lbn_pages == 8'((9'd2 << ppb_log2) - 9'd1)) begin
          lbn_pages <= '0;
          lbn <= lbn + 16'd1;
        end else begin
          lbn_pages <= lbn_pages + 8'd1;
        end
      end
    end

    // confirm the page only when the majority is the expected record, and take its flag
    assign confirmed = vote_ok;
    assign last = (copy_last[0] && copy_last[1]) || (copy_last[0] && copy_last[2]) || (copy_last[1] && copy_last[2]);

    // keep one result per stripe parity until the summary takes it
    // A channel is at most one stripe ahead of the summary, so two slots are enough.
    logic page_parity;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        page_parity <= 1'b0;
        slot_full[c] <= '0;
        slot_confirmed[c] <= '0;
        slot_last[c] <= '0;
      end else if (restore_start) begin
        page_parity <= 1'b0;
        slot_full[c] <= '0;
      end else begin
        if (record_done) begin
          page_parity <= !page_parity;
        end
        for (int s = 0; s < 2; s++) begin
          if (record_done && page_parity == 1'(s)) begin
            slot_full[c][s] <= 1'b1;
            slot_confirmed[c][s] <= confirmed;
            slot_last[c][s] <= confirmed && last;
          end else if (summary_taken && summary_parity == 1'(s)) begin
            slot_full[c][s] <= 1'b0;
          end
        end
      end
    end

    assign summary_ready[c] = slot_full[c][summary_parity];

    // track the page from its first record byte to its last data byte
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_page[c] <= 1'b0;
        data_count <= '0;
      end else begin
        if (record_byte) begin
          in_page[c] <= 1'b1;
        end else if (data_byte && data_count == 13'(PAGE_DATA - 1)) begin
          in_page[c] <= 1'b0;
        end
        if (data_byte) begin
          data_count <= data_count + 13'd1;
        end
      end
    end

    // pair the data bytes, low byte first
    assign push = data_byte && low_present;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_present <= 1'b0;
      end else if (data_byte) begin
        low_present <= !low_present;
      end
    end

    always_ff @(posedge clk) begin
      if (data_byte && !low_present) begin
        low_byte <= byte_in;
      end
    end

    // queue pairs for the lane assembly in a shift register, the oldest at the count
    clock_gate u_queue_gate (
      .clk_in(clk),
      .enable(push),
      .test_enable(test_mode),
      .clk_out(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      storage[0] <= {rd_sector_end[c], byte_in, low_byte};
      for (int i = 1; i < DEPTH; i++) begin
        storage[i] <= storage[i-1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + {3'b000, push} - {3'b000, pop[c]};
      end
    end

    // The queue is far shorter than a sector, so it never holds two sector ends and one register
    // carries the sector result beside it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sector_corrected <= '0;
        sector_uncorrectable <= 1'b0;
      end else if (push && rd_sector_end[c]) begin
        sector_corrected <= rd_corrected[4*c +: 4];
        sector_uncorrectable <= rd_uncorrectable[c];
      end
    end

    // read the oldest pair
    assign fifo_present[c] = count != '0;

    always_comb begin
      head[c] = storage[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (count == 4'(i + 1)) begin
          head[c] = storage[i];
        end
      end
    end
    assign head_corrected[c] = sector_corrected;
    assign head_uncorrectable[c] = sector_uncorrectable;

    // Ready needs 8 free bytes, and a count of 3 leaves at least 9 with a held low byte.
    assign rd_ready[c] = count <= 4'd3;
  end

  // summarize each stripe once every channel has voted its page
  assign summary_taken = summary_ready == '1;

  always_comb begin
    summary_any_last = 1'b0;
    summary_missing = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      summary_any_last = summary_any_last || slot_last[c][summary_parity];
      summary_missing = summary_missing + {2'b00, !slot_confirmed[c][summary_parity]};
    end
  end

  // keep the result by stripe parity until the stripe is sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_parity <= 1'b0;
      summary_valid <= 1'b0;
      summary_last <= 1'b0;
      end_flag <= '0;
      stripe_missing[0] <= '0;
      stripe_missing[1] <= '0;
    end else if (restore_start) begin
      summary_parity <= 1'b0;
      summary_valid <= 1'b0;
      summary_last <= 1'b0;
      end_flag <= '0;
    end else begin
      summary_valid <= summary_taken;
      summary_last <= summary_any_last;
      if (summary_taken) begin
        summary_parity <= !summary_parity;
        end_flag[summary_parity] <= summary_any_last;
        stripe_missing[summary_parity] <= summary_missing;
      end
    end
  end

  // count stripes summarized and issued ahead of the assembly
  assign stripe_done = fire && beat_in_stripe == 12'(BEATS_PER_STRIPE - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summaries_ahead <= '0;
      issued_ahead <= '0;
    end else if (restore_start) begin
      summaries_ahead <= '0;
      issued_ahead <= '0;
    end else begin
      summaries_ahead <= summaries_ahead + 2'(summary_taken) - 2'(stripe_done);
      issued_ahead <= issued_ahead + 3'(stripe_issued) - 3'(stripe_done);
    end
  end

  // assemble a beat from one pair of every lane
  assign stripe_open = beat_in_stripe != '0 || summaries_ahead != '0;
  assign fire = output_enabled && !restore_abort && fifo_present == '1 && stripe_open && !skid_valid;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      beat_data[16*c +: 16] = head[c][15:0];
    end
  end

  assign beat_index_next = 32'(digit_add(beat_index, 6'd1));
  assign length_end = restore_length_set && beat_index == restore_last_beat;
  assign stripe_end = beat_in_stripe == 12'(BEATS_PER_STRIPE - 1)
                   && (end_flag[stripe_parity] || (issue_done && issued_ahead == 3'd1));
  assign beat_last = length_end || stripe_end;

  // drop whatever arrives after the end
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pop[c] = fire || (!output_enabled && fifo_present[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_enabled <= 1'b0;
      stripe_parity <= 1'b0;
      beat_in_stripe <= '0;
      beat_index <= '0;
    end else if (restore_start) begin
      output_enabled <= 1'b1;
      stripe_parity <= 1'b0;
      beat_in_stripe <= '0;
      beat_index <= '0;
    end else begin
      if (restore_abort || (fire && beat_last)) begin
        output_enabled <= 1'b0;
      end
      if (fire) begin
        beat_index <= beat_index_next;
        beat_in_stripe <= beat_in_stripe + 12'd1;
      end
      if (stripe_done) begin
        stripe_parity <= !stripe_parity;
      end
    end
  end

  // collect what each beat adds to the counters, lane by lane
  // A sector counts with the beat that holds its last byte, and a page with the first beat of its stripe.
  always_comb begin
    beat_count.unconfirmed = (beat_in_stripe == '0) ? stripe_missing[stripe_parity] : '0;
    for (int c = 0; c < CHANNELS; c++) begin
      beat_count.corrected[4*c +: 4] = head[c][16] ? head_corrected[c] : 4'd0;
      beat_count.uncorrectable[c] = head[c][16] && head_uncorrectable[c];
    end
  end

  // hold beats for the stream, with a skid register behind the output
  // ABORT drops the skid beat, because no beat may be offered after it. The skid register takes every
  // beat that fires, which keeps m_axis_tready off its enable.
  assign output_taken = m_axis_tready || !m_axis_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      offered <= 1'b0;
    end else begin
      offered <= output_taken && ((skid_valid && !restore_abort) || fire);
      if (output_taken) begin
        if (skid_valid && !restore_abort) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast <= skid_last;
        end else begin
          m_axis_tvalid <= fire;
          m_axis_tlast <= fire && beat_last;
        end
        skid_valid <= 1'b0;
      end else if (fire) begin
        skid_valid <= 1'b1;
        skid_last <= beat_last;
      end else if (restore_abort) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_taken) begin
      m_axis_tdata <= skid_valid ? skid_data : beat_data;
      offered_count <= skid_valid ? skid_count : beat_count;
    end
    if (fire) begin
      skid_data <= beat_data;
      skid_count <= beat_count;
    end
  end

  // sum the lanes of what was offered
  logic [5:0] offered_corrected;
  logic [2:0] offered_uncorrectable;

  always_comb begin
    offered_corrected = '0;
    offered_uncorrectable = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      offered_corrected = offered_corrected + 6'(offered_count.corrected[4*c +: 4]);
      offered_uncorrectable = offered_uncorrectable + 3'(offered_count.uncorrectable[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 1'b0;
      counted_corrected <= '0;
      counted_uncorrectable <= '0;
      counted_unconfirmed <= '0;
    end else begin
      counted <= offered && !restore_start;
      counted_corrected <= offered_corrected;
      counted_uncorrectable <= offered_uncorrectable;
      counted_unconfirmed <= offered_count.unconfirmed;
    end
  end

  // count what was offered, two clocks later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_beats <= '0;
      corrected_bits <= '0;
      uncorrectable_sectors <= '0;
      unconfirmed_pages <= '0;
      uncorrectable_event <= 1'b0;
      unconfirmed_event <= 1'b0;
    end else if (restore_start) begin
      restore_beats <= '0;
      corrected_bits <= '0;
      uncorrectable_sectors <= '0;
      unconfirmed_pages <= '0;
      uncorrectable_event <= 1'b0;
      unconfirmed_event <= 1'b0;
    end else begin
      uncorrectable_event <= counted && counted_uncorrectable != '0;
      unconfirmed_event <= counted && counted_unconfirmed != '0;
      if (counted) begin
        restore_beats <= saturating_add(restore_beats, 6'd1);
        corrected_bits <= saturating_add(corrected_bits, counted_corrected);
        uncorrectable_sectors <= saturating_add(uncorrectable_sectors, {3'd0, counted_uncorrectable});
        unconfirmed_pages <= saturating_add(unconfirmed_pages, {3'd0, counted_unconfirmed});
      end
    end
  end

  assign idle = in_page == '0 && fifo_present == '0 && !m_axis_tvalid && !skid_valid;

  // track the largest restore-buffer fill of any channel, two pairs first, a clock for each step
  logic [9:0] larger_low;
  logic [9:0] larger_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      larger_low <= '0;
      larger_high <= '0;
      fill_peak_max <= '0;
    end else begin
      larger_low <= (fill_peak[9:0] > fill_peak[19:10]) ? fill_peak[9:0] : fill_peak[19:10];
      larger_high <= (fill_peak[29:20] > fill_peak[39:30]) ? fill_peak[29:20] : fill_peak[39:30];
      fill_peak_max <= (larger_low > larger_high) ? larger_low : larger_high;
    end
  end

endmodule
