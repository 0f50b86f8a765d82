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

  // hold one sector a channel
  logic [BEAT_BITS-1:0] holding [CHANNELS][SYNDROME_BEATS];
  logic [2:0] fill_beat [CHANNELS];
  logic [CHANNELS-1:0] full;
  logic [CHANNELS-1:0] last_beat;
  logic [CHANNELS-1:0] sector_start;
  logic [CHANNELS-1:0] request;
  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] lost;

  // track grants and the beats being fed
  logic [1:0] last_grant;
  logic [1:0] grant_channel;
  logic [2:0] feed_beat;
  logic [1:0] feed_channel;

  // raise requests
  // A channel requests with its last beat, one clock before its holding register is full, to save a
  // clock of the round trip. Beat 0, the first one fed, has been held for five clocks by then.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      last_beat[c] = syn_valid[c] && fill_beat[c] == 3'(SYNDROME_BEATS - 1);
      sector_start[c] = syn_valid[c] && fill_beat[c] == '0;
      request[c] = full[c] || last_beat[c];
    end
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

  // flag a sector that arrives while the previous one still waits
  assign lost = sector_start & full & ~grant;

  // fill the holding registers
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < SYNDROME_BEATS; b++) begin
        if (syn_valid[c] && fill_beat[c] == 3'(b)) begin
          holding[c][b] <= syn_data[c*BEAT_BITS +: BEAT_BITS];
        end
      end
    end
  end

  // track fill, waiting sectors and overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        fill_beat[c] <= '0;
      end
      full <= '0;
      overrun <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (syn_valid[c]) begin
          fill_beat[c] <= last_beat[c] ? 3'd0 : fill_beat[c] + 3'd1;
        end

        // A new sector replaces a waiting one, so the solver never sees mixed syndromes.
        if (grant[c] || lost[c]) begin
          full[c] <= 1'b0;
        end else if (last_beat[c]) begin
          full[c] <= 1'b1;
        end
      end
      overrun <= overrun | lost;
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
  always_comb begin
    solve_data = holding[grant_channel][0];
    for (int b = 1; b < SYNDROME_BEATS; b++) begin
      if (feed_beat == 3'(b)) begin
        solve_data = holding[feed_channel][b];
      end
    end
  end

  assign solve_channel = grant_channel;

  // route locator beats to their channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      loc_valid[c] = result_valid && result_channel == 2'(c);
      solve_busy[c] = fill_beat[c] != '0 || full[c] || (!solve_ready && result_channel == 2'(c));
    end
  end

  assign loc_data = result_data;

  // check that no sector is lost
  always @(posedge clk) begin
    if (rst_n) begin
      no_overrun: assert (lost == '0);
    end
  end

endmodule
