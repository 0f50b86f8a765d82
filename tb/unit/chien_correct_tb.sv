// Chien search and correction unit test
module chien_correct_tb #(
  parameter int ROOTS = 8
);

  import bch_model_pkg::*;

  localparam int SECTORS_RUN = 48;
  localparam int GROUPS = (CODE_BITS + ROOTS - 1) / ROOTS;
  localparam int BUFFER_BYTES = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  // codeword stream
  logic       cw_valid = 1'b0;
  logic [7:0] cw_data = 8'h00;
  logic       cw_first = 1'b0;
  logic       cw_last = 1'b0;
  logic       cw_room;

  // locator stream
  logic        loc_valid = 1'b0;
  logic [25:0] loc_data = 26'h0;

  // Chien to correction
  logic             err_valid;
  logic [ROOTS-1:0] err_mask;
  logic             err_first;
  logic             err_last;
  logic             err_ready;
  logic             done_valid;
  logic [4:0]       done_roots;
  logic             done_uncorrectable;

  // restore buffer
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;

  // corrected output
  logic       out_valid;
  logic [7:0] out_data;
  logic       out_sector_end;
  logic       out_uncorrectable;
  logic [3:0] out_corrected;
  logic       out_ready = 1'b1;
  logic [9:0] fill;

  bch_chien #(.ROOTS(ROOTS)) u_chien (
    .clk(clk),
    .rst_n(rst_n),
    .loc_valid(loc_valid),
    .loc_data(loc_data),
    .err_valid(err_valid),
    .err_mask(err_mask),
    .err_first(err_first),
    .err_last(err_last),
    .err_ready(err_ready),
    .done_valid(done_valid),
    .done_roots(done_roots),
    .done_uncorrectable(done_uncorrectable)
  );

  bch_correct #(.ROOTS(ROOTS)) u_correct (
    .clk(clk),
    .rst_n(rst_n),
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
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_sector_end(out_sector_end),
    .out_uncorrectable(out_uncorrectable),
    .out_corrected(out_corrected),
    .out_ready(out_ready),
    .fill(fill)
  );

  sram_2p_256x32 u_buffer (
    .clk(clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  always #3.75 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sector plans
  frame_t sent [SECTORS_RUN];
  sector_t expected_data [SECTORS_RUN];
  int expected_corrected [SECTORS_RUN];
  bit expected_flag [SECTORS_RUN];
  int expected_roots [SECTORS_RUN];
  locator_t locators [SECTORS_RUN];
  position_queue_t expected_positions [SECTORS_RUN];
  int locator_delay [SECTORS_RUN];
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  int max_fill = 0;
  bit sector_wrong [SECTORS_RUN];

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  function automatic void complain(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", text);
    end
  endfunction

  // lambda(x) = c * product of (1 + X x), X = alpha^(4255 - i)
  function automatic void build_locator(input int exponents [$], output locator_t lambda);
    gf_t scale;
    for (int i = 0; i <= BCH_T; i++) begin
      lambda[i] = 0;
    end
    scale = gf_alpha(random_below(GF_ORDER));
    lambda[0] = scale;
    foreach (exponents[n]) begin
      gf_t x;
      x = gf_alpha(exponents[n]);
      for (int i = BCH_T; i >= 1; i--) begin
        lambda[i] = lambda[i] ^ gf_mul(lambda[i-1], x);
      end
    end
  endfunction

  // choose the error positions of one sector
  function automatic void plan_sector(input int index);
    sector_t data;
    frame_t frame;
    int positions [$];
    int exponents [$];
    int kind;
    int count;
    for (int n = 0; n < SECTOR_BYTES; n++) begin
      data[n] = 8'(random_below(256));
    end
    bch_encode(data, frame);
    expected_data[index] = data;
    kind = index < 6 ? index : random_below(11);
    count = 0;
    case (kind)
      0: count = 0;
      1: positions = '{0, 7, 8, 4095, 4096, 4251};
      2: begin
        for (int n = 0; n < 12; n++) begin
          positions.push_back(4088 - 8 * n + n % 8);
        end
      end
      3: begin
        for (int n = 0; n < 12; n++) begin
          positions.push_back(ROOTS * (17 + 29 * n) + n % ROOTS);
        end
      end
      4, 5, 9: count = random_below(12);
      default: count = random_below(13);
    endcase
    while (positions.size() < count) begin
      int position;
      position = random_below(CODE_BITS);
      if (!(position inside {positions})) begin
        positions.push_back(position);
      end
    end
    foreach (positions[n]) begin
      bch_flip_bit(frame, positions[n]);
      exponents.push_back(FRAME_BITS - 1 - positions[n]);
    end

    // Kinds 5 and 9 put one root outside the frame and kind 4 one in the pad, which is not searched,
    // so the search finds one root too few.
    if (kind == 5 || kind == 9) begin
      exponents.push_back(FRAME_BITS + 100 + random_below(1000));
    end
    if (kind == 4) begin
      exponents.push_back(FRAME_BITS - 1 - (CODE_BITS + random_below(4)));
    end
    build_locator(exponents, locators[index]);
    positions.sort();
    expected_positions[index] = positions;
    expected_roots[index] = positions.size();
    expected_flag[index] = exponents.size() != positions.size();
    expected_corrected[index] = 0;
    for (int n = 0; n < SECTOR_BYTES; n++) begin
      if (!expected_flag[index]) begin
        expected_data[index][n] = data[n];
      end else begin
        expected_data[index][n] = frame[n];
      end
    end
    if (!expected_flag[index]) begin
      foreach (positions[n]) begin
        if (positions[n] < DATA_BITS) begin
          expected_corrected[index]++;
        end
      end
    end
    sent[index] = frame;
    locator_delay[index] = 20 + random_below(121);
  endfunction

  // check the model's own search against the plan
  function automatic void check_plan(input int index);
    position_queue_t found;
    int roots;
    bch_chien(locators[index], found, roots);
    found = found.find(position) with (position < CODE_BITS);
    if (found != expected_positions[index]) begin
      $display("BENCH FAIL: locator of sector %0d does not give its planned roots", index);
      $finish;
    end
  endfunction

  // feed codeword bytes, pacing requests the way the datapath does
  longint last_sent_at [SECTORS_RUN];
  int request_sector = 0;
  int request_byte = 0;
  longint sector_start_at = -100000;
  logic [7:0] pipe_data [$];
  bit pipe_first [$];
  bit pipe_last [$];
  longint pipe_due [$];
  int pipe_sector [$];

  always @(posedge clk) begin
    if (rst_n) begin
      bit start_allowed;
      start_allowed = request_byte != 0 || cycle - sector_start_at >= longint'(GROUPS);
      if (request_sector < SECTORS_RUN && cw_room && start_allowed) begin
        if (request_byte == 0) begin
          sector_start_at = cycle;
        end
        pipe_data.push_back(sent[request_sector][request_byte]);
        pipe_first.push_back(request_byte == 0);
        pipe_last.push_back(request_byte == FRAME_BYTES - 1);
        pipe_sector.push_back(request_sector);
        pipe_due.push_back(cycle + 2 + longint'(random_below(7)));
        request_byte++;
        if (request_byte == FRAME_BYTES) begin
          request_byte = 0;
          request_sector++;
        end
      end
    end
    if (pipe_due.size() > 0 && pipe_due[0] <= cycle) begin
      int sector;
      bit last;
      void'(pipe_due.pop_front());
      sector = pipe_sector.pop_front();
      last = pipe_last.pop_front();
      cw_valid <= 1'b1;
      cw_data <= pipe_data.pop_front();
      cw_first <= pipe_first.pop_front();
      cw_last <= last;
      if (last) begin
        last_sent_at[sector] = cycle + 1;
      end
    end else begin
      cw_valid <= 1'b0;
      cw_data <= 8'h00;
      cw_first <= 1'b0;
      cw_last <= 1'b0;
    end
  end

  // send each locator some clocks after its sector's last byte
  int locator_sector = 0;
  int locator_beat = 0;

  always @(posedge clk) begin
    bit due;
    due = locator_sector < SECTORS_RUN && last_sent_at[locator_sector] > 0
          && cycle >= last_sent_at[locator_sector] + longint'(locator_delay[locator_sector]);
    if (rst_n && (locator_beat > 0 || due)) begin
      loc_valid <= 1'b1;
      loc_data <= bch_locator_beat(locators[locator_sector], locator_beat);
      locator_beat++;
      if (locator_beat == 7) begin
        locator_beat = 0;
        locator_sector++;
      end
    end else begin
      loc_valid <= 1'b0;
      loc_data <= 26'h0;
    end
  end

  // ready with slack on the output
  always @(posedge clk) begin
    out_ready <= random_below(100) >= 25;
    if (int'(fill) > max_fill) begin
      max_fill = int'(fill);
    end
    if (int'(fill) > BUFFER_BYTES) begin
      complain($sformatf("fill %0d above the buffer size", fill));
    end
  end

  // collect the error groups of each search
  int search_sector = 0;
  int group_index = 0;
  int found_positions [$];
  int done_sector = 0;

  always @(posedge clk) begin
    if (rst_n && err_valid && err_ready) begin
      if (err_first != (group_index == 0)) begin
        complain($sformatf("sector %0d group %0d: err_first %0d", search_sector, group_index, err_first));
      end
      if (err_last != (group_index == GROUPS - 1)) begin
        complain($sformatf("sector %0d group %0d: err_last %0d", search_sector, group_index, err_last));
      end
      for (int r = 0; r < ROOTS; r++) begin
        if (err_mask[r]) begin
          found_positions.push_back(ROOTS * group_index + r);
        end
      end
      group_index++;
      if (err_last) begin
        if (search_sector < SECTORS_RUN && found_positions != expected_positions[search_sector]) begin
          complain($sformatf("sector %0d: search found %p, expected %p", search_sector, found_positions,
                             expected_positions[search_sector]));
        end
        found_positions.delete();
        group_index = 0;
        search_sector++;
      end
    end
    if (rst_n && done_valid) begin
      if (done_sector < SECTORS_RUN) begin
        if (int'(done_roots) != expected_roots[done_sector] || done_uncorrectable != expected_flag[done_sector]) begin
          complain($sformatf("sector %0d: done with %0d roots, flag %0d, expected %0d, %0d", done_sector,
                             done_roots, done_uncorrectable, expected_roots[done_sector], expected_flag[done_sector]));
        end
      end
      done_sector++;
    end
  end

  // check the corrected bytes
  int out_sector = 0;
  int out_byte = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (out_sector >= SECTORS_RUN) begin
        complain("byte after the last sector");
      end else begin
        bit last_byte;
        last_byte = out_byte == SECTOR_BYTES - 1;
        if (!expected_flag[out_sector] && out_data != expected_data[out_sector][out_byte]) begin
          sector_wrong[out_sector] = 1'b1;
          complain($sformatf("sector %0d byte %0d is %02h, expected %02h", out_sector, out_byte, out_data,
                             expected_data[out_sector][out_byte]));
        end
        if (out_sector_end != last_byte) begin
          complain($sformatf("sector %0d byte %0d: out_sector_end %0d", out_sector, out_byte, out_sector_end));
        end
        if (last_byte) begin
          if (out_uncorrectable != expected_flag[out_sector]
              || (!expected_flag[out_sector] && int'(out_corrected) != expected_corrected[out_sector])) begin
            sector_wrong[out_sector] = 1'b1;
            complain($sformatf("sector %0d: flag %0d, corrected %0d, expected %0d, %0d", out_sector,
                               out_uncorrectable, out_corrected, expected_flag[out_sector],
                               expected_corrected[out_sector]));
          end
        end else if (out_uncorrectable || out_corrected != 0) begin
          complain($sformatf("sector %0d byte %0d: flags away from the sector end", out_sector, out_byte));
        end
        out_byte++;
        if (last_byte) begin
          out_byte = 0;
          out_sector++;
        end
      end
    end
  end

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + ROOTS;
    $display("chien and correction at %0d roots a clock, %0d groups a sector, %0d sectors", ROOTS, GROUPS,
             SECTORS_RUN);
    for (int s = 0; s < SECTORS_RUN; s++) begin
      plan_sector(s);
      check_plan(s);
      last_sent_at[s] = 0;
      sector_wrong[s] = 1'b0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // wait for every sector, with a watchdog
    while (out_sector < SECTORS_RUN && cycle < 64'd200 * SECTORS_RUN * GROUPS / 10 + 20000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (out_sector < SECTORS_RUN) begin
      $display("BENCH FAIL: %0d of %0d sectors came out", out_sector, SECTORS_RUN);
      $finish;
    end
    if (search_sector != SECTORS_RUN || done_sector != SECTORS_RUN) begin
      complain($sformatf("%0d searches and %0d done pulses for %0d sectors", search_sector, done_sector,
                         SECTORS_RUN));
    end
    $display("largest buffer fill %0d bytes", max_fill);
    begin
      int wrong_correctable;
      int wrong_flagged;
      int flagged;
      wrong_correctable = 0;
      wrong_flagged = 0;
      flagged = 0;
      for (int s = 0; s < SECTORS_RUN; s++) begin
        flagged += expected_flag[s];
        if (sector_wrong[s] && expected_flag[s]) begin
          wrong_flagged++;
        end else if (sector_wrong[s]) begin
          wrong_correctable++;
        end
      end
      $display("sectors with wrong output: %0d of %0d correctable, %0d of %0d uncorrectable", wrong_correctable,
               SECTORS_RUN - flagged, wrong_flagged, flagged);
    end
    if (errors > 0) begin
      $display("BENCH FAIL: %0d mismatches at %0d roots", errors, ROOTS);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
