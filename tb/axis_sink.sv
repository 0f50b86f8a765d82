// AXI4-Stream sink
module axis_sink (
  input  logic        clk,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  // chance in percent that tready is low in a clock
  int stall_percent = 0;
  int unsigned random_state = 1;

  logic [63:0] beats [$];
  bit          lasts [$];
  int          errors = 0;

  logic [63:0] held_data = 64'h0;
  logic        held_last = 1'b0;
  logic        held = 1'b0;
  logic        next_ready = 1'b1;

  initial begin
    tready = 1'b1;
  end

  function automatic void seed(int unsigned value);
    random_state = value * 32'h5851_F42D + 3;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  function automatic void clear();
    beats.delete();
    lasts.delete();
  endfunction

  // return to the power-up state
  function automatic void restart();
    stall_percent = 0;
    random_state = 1;
    clear();
    errors = 0;
    held_data = 64'h0;
    held_last = 1'b0;
    held = 1'b0;
    next_ready = 1'b1;
    tready = 1'b1;
  endfunction

  always @(posedge clk) begin
    // check that a stalled beat holds
    if (held && (!tvalid || tdata != held_data || tlast != held_last)) begin
      errors++;
      $error("axis sink: beat changed or dropped before tready");
    end
    held <= tvalid && !tready;
    held_data <= tdata;
    held_last <= tlast;

    // take a beat
    if (tvalid && tready) begin
      beats.push_back(tdata);
      lasts.push_back(tlast);
    end

    next_ready = stall_percent == 0 || random_below(100) >= stall_percent;
  end

  // tready changes at the falling edge, away from the DUT's gated clocks
  always @(negedge clk) begin
    tready = next_ready;
  end

endmodule
