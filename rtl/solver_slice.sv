// Syndrome slice of one channel
module solver_slice
  import nvc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 syn_valid,
  input  logic [2*GF_M-1:0]    syn_data,
  input  logic                 grant,
  input  logic [2:0]           feed_beat,
  output logic                 request,
  output logic                 waiting,
  output logic                 overrun,
  output logic [2*GF_M-1:0]    beat_data
);

  localparam int BEAT_BITS = 2 * GF_M;
  localparam int SYNDROME_BEATS = SYNDROMES / 2;

  logic [BEAT_BITS-1:0] holding [SYNDROME_BEATS];
  logic [2:0] fill_beat;
  logic       full;
  logic       last_beat;
  logic       sector_start;
  logic       lost;

  // raise the request
  // The request goes up with the last beat, one clock before the holding register is full, to save a
  // clock of the round trip. Beat 0, the first one fed, has been held for five clocks by then.
  assign last_beat = syn_valid && fill_beat == 3'(SYNDROME_BEATS - 1);
  assign sector_start = syn_valid && fill_beat == '0;
  assign request = full || last_beat;

  // flag a sector that arrives while the previous one still waits
  assign lost = sector_start && full && !grant;

  // fill the holding register
  always_ff @(posedge clk) begin
    for (int b = 0; b < SYNDROME_BEATS; b++) begin
      if (syn_valid && fill_beat == 3'(b)) begin
        holding[b] <= syn_data;
      end
    end
  end

  // track fill, the waiting sector and overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_beat <= '0;
      full <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (syn_valid) begin
        fill_beat <= last_beat ? 3'd0 : fill_beat + 3'd1;
      end

      // A new sector replaces a waiting one, so the solver never sees mixed syndromes.
      if (grant || lost) begin
        full <= 1'b0;
      end else if (last_beat) begin
        full <= 1'b1;
      end
      overrun <= overrun || lost;
    end
  end

  assign waiting = fill_beat != '0 || full;

  // offer beat 0, or the beat being fed
  always_comb begin
    beat_data = holding[0];
    for (int b = 1; b < SYNDROME_BEATS; b++) begin
      if (feed_beat == 3'(b)) begin
        beat_data = holding[b];
      end
    end
  end

  // check that no sector is lost
  always @(posedge clk) begin
    if (rst_n) begin
      no_overrun: assert (!lost);
    end
  end

endmodule
