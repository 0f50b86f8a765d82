// Reset synchronizer with test bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // sample the raw reset on the domain clock
  // The stages have no reset of their own, so the internal reset asserts and releases on a clock edge
  // of its domain and is timed as a synchronous path. The pin must be held low for four clocks.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan drives every reset from the pin, so the synchronizer is bypassed in test mode.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
