// AXI4-Stream source
module axis_source (
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  // gap chance in percent after each beat
  int gap_percent = 0;
  int unsigned random_state = 1;

  logic [63:0] beats [$];
  bit          lasts [$];
  longint      taken = 0;

  initial begin
    tdata = 64'h0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  function automatic void seed(int unsigned value);
    random_state = value * 32'h6C07_8965 + 11;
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

  function automatic void push(logic [63:0] data, bit last);
    beats.push_back(data);
    lasts.push_back(last);
  endfunction

  // drop every beat not yet offered and the one on the bus
  function automatic void flush();
    beats.delete();
    lasts.delete();
  endfunction

  logic [63:0] next_data = 64'h0;
  logic        next_last = 1'b0;
  logic        next_valid = 1'b0;

  // return to the power-up state
  function automatic void restart();
    gap_percent = 0;
    random_state = 1;
    flush();
    taken = 0;
    next_data = 64'h0;
    next_last = 1'b0;
    next_valid = 1'b0;
    tdata = 64'h0;
    tvalid = 1'b0;
    tlast = 1'b0;
  endfunction

  // Outputs change at the falling edge, away from the DUT's gated clocks.
  always @(posedge clk) begin
    bit offer;
    if (tvalid && tready) begin
      taken++;
      void'(beats.pop_front());
      void'(lasts.pop_front());
    end

    // hold a beat until it is taken, else maybe leave a gap
    if (tvalid && !tready && beats.size() > 0) begin
      offer = 1'b1;
    end else begin
      offer = gap_percent == 0 || random_below(100) >= gap_percent;
    end
    next_valid = offer && beats.size() > 0;
    next_data = next_valid ? beats[0] : 64'h0;
    next_last = next_valid ? lasts[0] : 1'b0;
  end

  always @(negedge clk) begin
    tdata = next_data;
    tlast = next_last;
    tvalid = next_valid;
  end

endmodule
