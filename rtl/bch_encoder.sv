// BCH encoder
module bch_encoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       data_valid,
  input  logic [7:0] data,
  input  logic       parity_shift,
  output logic [7:0] parity_byte
);

  import nvc_pkg::*;

  // generator g(x) of degree 156, without its x^156 term
  localparam logic [PARITY_BITS-1:0] GENERATOR = 156'he4873256115a56784a6940a4c6e6d7e1205e051;

  // find the weight x^(156+k) mod g(x) of feedback bit k
  function automatic logic [7:0][PARITY_BITS-1:0] feedback_columns();
    logic [7:0][PARITY_BITS-1:0] columns;
    columns[0] = GENERATOR;
    for (int k = 1; k < 8; k++) begin
      columns[k] = {columns[k-1][PARITY_BITS-2:0], 1'b0} ^ (GENERATOR & {PARITY_BITS{columns[k-1][PARITY_BITS-1]}});
    end
    return columns;
  endfunction

  localparam logic [7:0][PARITY_BITS-1:0] COLUMNS = feedback_columns();

  logic [PARITY_BITS-1:0] remainder;
  logic [PARITY_BITS-1:0] divided;
  logic [7:0]             feedback;

  // divide by g(x) eight message bits at once, first bit highest
  assign feedback = data ^ remainder[PARITY_BITS-1 -: 8];

  always_comb begin
    divided = {remainder[PARITY_BITS-9:0], 8'h00};
    for (int k = 0; k < 8; k++) begin
      divided = divided ^ (COLUMNS[k] & {PARITY_BITS{feedback[k]}});
    end
  end

  // The last parity byte carries p3..p0 over four zeros, and twenty shifts leave the register clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (data_valid) begin
      remainder <= divided;
    end else if (parity_shift) begin
      remainder <= {remainder[PARITY_BITS-9:0], 8'h00};
    end
  end

  assign parity_byte = remainder[PARITY_BITS-1 -: 8];

endmodule
