// Locator solver arbiter
module solver_arbiter
  import nvc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [CHANNELS-1:0]          syn_valid,
  input  logic [CHANNELS*2*GF_M-1:0]   syn_data,
  output logic [CHANNELS-1:0]          loc_valid,
  output logic [2*GF_M-1:0]            loc_data,
  output logic [CHANNELS-1:0]          solve_busy,
  output logic [CHANNELS-1:0]          overrun,
  output logic                         solve_valid,
  output logic [2*GF_M-1:0]            solve_data,
  output logic [1:0]                   solve_channel,
  input  logic                         solve_ready,
  input  logic                         result_valid,
  input  logic [2*GF_M-1:0]            result_data,
  input  logic [1:0]                   result_channel
);

  localparam int BEAT_BITS = 2 * GF_M;
  localparam int SYNDROME_BEATS = SYNDROMES / 2;

  logic [CHANNELS-1:0] request;
  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] waiting;
  logic [BEAT_BITS-1:0] beat_data [CHANNELS];

  // track grants and the beats being fed
  logic [1:0] last_grant;
  logic [1:0] grant_channel;
  logic [2:0] feed_beat;
  logic [1:0] feed_channel;

  // hold each channel's sector in a slice of its own
  // A slice stands beside its channel's partition, so that only its request, grant and one beat a
  // clock cross to the solver.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_slice
    solver_slice u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .syn_valid(syn_valid[c]),
      .syn_data(syn_data[c*BEAT_BITS +: BEAT_BITS]),
      .grant(grant[c]),
      .feed_beat(feed_beat),
      .request(request[c]),
      .waiting(waiting[c]),
      .overrun(overrun[c]),
      .beat_data(beat_data[c])
    );
  end

  // grant round robin, starting after the last channel served
  always_comb begin
    logic [1:0] candidate;
    grant = '0;
    grant_channel = last_grant;
    for (int offset = CHANNELS; offset >= 1; offset--) begin
      candidate = last_grant + 2'(offset);
      if (request[candidate]) begin
        grant_channel = candidate;
      end
    end
    if (solve_ready && request != '0) begin
      grant[grant_channel] = 1'b1;
    end
  end

  // feed the granted channel, one beat a clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'(CHANNELS - 1);
      feed_beat <= '0;
      feed_channel <= '0;
    end else begin
      if (grant != '0) begin
        last_grant <= grant_channel;
        feed_beat <= 3'd1;
        feed_channel <= grant_channel;
      end else if (feed_beat != '0) begin
        feed_beat <= (feed_beat == 3'(SYNDROME_BEATS - 1)) ? 3'd0 : feed_beat + 3'd1;
      end
    end
  end

  assign solve_valid = grant != '0 || feed_beat != '0;

  // select beat 0 of the granted channel, or the next beat being fed
  assign solve_data = feed_beat == '0 ? beat_data[grant_channel] : beat_data[feed_channel];
  assign solve_channel = grant_channel;

  // route locator beats to their channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      loc_valid[c] = result_valid && result_channel == 2'(c);
      solve_busy[c] = waiting[c] || (!solve_ready && result_channel == 2'(c));
    end
  end

  assign loc_data = result_data;

endmodule
