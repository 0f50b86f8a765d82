// BCH syndrome unit
module bch_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [7:0]   in_data,
  input  logic         in_last,
  output logic         syn_valid,
  output logic [155:0] syn_value
);

  import nvc_pkg::*;

  typedef logic [GF_M-1:0] element_t;
  typedef logic [GF_M-1:0][GF_M-1:0] matrix_t;
  typedef logic [GF_M-1:0][7:0] byte_matrix_t;

  // build the bit matrix of a multiply by alpha^exponent
  function automatic matrix_t constant_matrix(input int exponent);
    matrix_t rows;
    element_t factor;
    element_t column;
    factor = gf_alpha_pow(exponent);
    rows = '0;
    for (int i = 0; i < GF_M; i++) begin
      column = gf_mul(element_t'(1 << i), factor);
      for (int r = 0; r < GF_M; r++) begin
        rows[r][i] = column[r];
      end
    end
    return rows;
  endfunction

  // build the rows that map byte bit p to alpha^(j p)
  function automatic byte_matrix_t byte_matrix(input int j);
    byte_matrix_t rows;
    element_t column;
    rows = '0;
    for (int p = 0; p < 8; p++) begin
      column = gf_alpha_pow(j * p);
      for (int r = 0; r < GF_M; r++) begin
        rows[r][p] = column[r];
      end
    end
    return rows;
  endfunction

  logic       restart;
  logic [7:0] received;

  // zero the pad nibble of the last byte
  assign received = in_last ? {in_data[7:4], 4'b0000} : in_data;

  // step each odd syndrome by Horner's rule, a byte at a time
  for (genvar m = 0; m < SYNDROMES; m++) begin : g_syndrome
    localparam int J = 2 * m + 1;
    localparam matrix_t SHIFT = constant_matrix(8 * J);
    localparam byte_matrix_t TERMS = byte_matrix(J);

    element_t previous;
    element_t updated;

    assign previous = restart ? '0 : syn_value[m*GF_M +: GF_M];

    always_comb begin
      for (int r = 0; r < GF_M; r++) begin
        updated[r] = ^(previous & SHIFT[r]) ^ ^(received & TERMS[r]);
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        syn_value[m*GF_M +: GF_M] <= updated;
      end
    end
  end

  // Start each codeword from zero, so the result stays readable in the clock of syn_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
      syn_valid <= 1'b0;
    end else begin
      syn_valid <= in_valid && in_last;
      if (in_valid) begin
        restart <= in_last;
      end
    end
  end

endmodule
