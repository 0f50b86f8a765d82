// Reset synchronizer with test bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic clear_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // sample the raw reset on the domain clock
  // A reset of this domain alone asserts and releases on a clock edge, so its change reaches any other
  // domain as a timed synchronous path; the pin must then be held low for four clocks. clear_n asserts
  // the reset at once, for a moment at which no other domain is running, such as power-up with every
  // reset pin low.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= rst_n_in;
      stage2 <= stage1;
    end
  end

  // Scan drives every reset from the pin, so the synchronizer is bypassed in test mode.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
