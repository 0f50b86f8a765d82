// BCH Chien search
module bch_chien #(
  parameter int ROOTS = nvc_pkg::CHIEN_ROOTS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             loc_valid,
  input  logic [25:0]      loc_data,
  output logic             err_valid,
  output logic [ROOTS-1:0] err_mask,
  output logic             err_first,
  output logic             err_last,
  input  logic             err_ready,
  output logic             done_valid,
  output logic [4:0]       done_roots,
  output logic             done_uncorrectable
);

  import nvc_pkg::*;

  localparam int TERMS = BCH_T + 1;
  localparam int BEATS = (TERMS + 1) / 2;
  localparam int GROUPS = (SEARCH_BITS + ROOTS - 1) / ROOTS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LAST_BITS = SEARCH_BITS - ROOTS * (GROUPS - 1);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);
  localparam logic [ROOTS-1:0] LAST_MASK = ROOTS'((1 << LAST_BITS) - 1);

  typedef logic [GF_M-1:0] element_t;
  typedef logic [GF_M-1:0][GF_M-1:0] matrix_t;

  // build the bit matrix of a constant multiply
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

  // multiply by a constant matrix
  function automatic element_t times(input element_t value, input matrix_t rows);
    element_t product;
    for (int r = 0; r < GF_M; r++) begin
      product[r] = ^(value & rows[r]);
    end
    return product;
  endfunction

  // find the degree of a locator
  function automatic logic [3:0] degree_of(input element_t [TERMS-1:0] coefficients);
    logic [3:0] degree;
    degree = '0;
    for (int j = 1; j < TERMS; j++) begin
      if (coefficients[j] != '0) begin
        degree = 4'(j);
      end
    end
    return degree;
  endfunction

  // Locator holding register

  element_t [TERMS-1:0] hold_coefficients;
  logic [2:0]           hold_beat;
  logic                 hold_full;
  logic                 take;

  // store beat b as lambda_2b and lambda_2b+1
  always_ff @(posedge clk) begin
    for (int j = 0; j < TERMS; j++) begin
      if (loc_valid && hold_beat == 3'(j / 2)) begin
        hold_coefficients[j] <= loc_data[(j%2)*GF_M +: GF_M];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_beat <= '0;
      hold_full <= 1'b0;
    end else begin
      if (loc_valid) begin
        hold_beat <= (hold_beat == 3'(BEATS - 1)) ? '0 : hold_beat + 3'd1;
      end
      if (loc_valid && hold_beat == 3'(BEATS - 1)) begin
        hold_full <= 1'b1;
      end else if (take) begin
        hold_full <= 1'b0;
      end

      // A third locator must not arrive while one waits and one runs.
      if (loc_valid && hold_full) begin
        locator_overrun : assert (take);
      end
    end
  end

  // Search registers

  logic                  advance;
  logic                  active;
  logic                  step;
  logic                  finish;
  logic [GROUP_BITS-1:0] group;
  logic                  group_last;
  logic [3:0]            search_degree;
  element_t [TERMS-1:0]  coefficients;
  element_t [TERMS-1:0]  loaded;
  element_t [TERMS-1:0]  stepped;

  assign advance = !err_valid || err_ready;
  assign step = advance && active;
  assign finish = step && group_last;
  assign take = hold_full && (!active || finish);

  // scale lambda_j by alpha^(-4255 j) at load, step by alpha^(j ROOTS)
  for (genvar j = 0; j < TERMS; j++) begin : g_term
    localparam matrix_t SCALE = constant_matrix(-(CODEWORD_BITS - 1) * j);
    localparam matrix_t STEP = constant_matrix(j * ROOTS);
    assign loaded[j] = times(hold_coefficients[j], SCALE);
    assign stepped[j] = times(coefficients[j], STEP);
  end

  // load a waiting locator or step to the next group
  always_ff @(posedge clk) begin
    if (take) begin
      coefficients <= loaded;
      search_degree <= degree_of(hold_coefficients);
    end else if (step) begin
      coefficients <= stepped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= '0;
      group_last <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
        group <= '0;
        group_last <= 1'b0;
      end else if (step) begin
        active <= !finish;
        group <= group + 1'b1;
        group_last <= (group == LAST_GROUP - 1'b1);
      end
    end
  end

  // Position sums

  element_t [ROOTS-1:0] sums;
  element_t [ROOTS-1:0] sums_q;
  logic                 sums_valid;
  logic                 sums_first;
  logic                 sums_last;
  logic [3:0]           sums_degree;

  // evaluate lambda at each position of the group
  for (genvar k = 0; k < ROOTS; k++) begin : g_position
    element_t [TERMS-1:0] terms;
    for (genvar j = 0; j < TERMS; j++) begin : g_term
      localparam matrix_t POSITION = constant_matrix(j * k);
      assign terms[j] = times(coefficients[j], POSITION);
    end
    always_comb begin
      sums[k] = '0;
      for (int j = 0; j < TERMS; j++) begin
        sums[k] = sums[k] ^ terms[j];
      end
    end
  end

  // register the sums
  always_ff @(posedge clk) begin
    if (step) begin
      sums_q <= sums;
      sums_first <= (group == '0);
      sums_last <= group_last;
      sums_degree <= search_degree;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else if (advance) begin
      sums_valid <= active;
    end
  end

  // Root flags

  logic [ROOTS-1:0] roots;
  logic [3:0]       err_degree;

  // drop positions past the codeword in the last group
  always_comb begin
    for (int k = 0; k < ROOTS; k++) begin
      roots[k] = sums_q[k] == '0;
    end
    if (sums_last) begin
      roots = roots & LAST_MASK;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sums_valid) begin
      err_mask <= roots;
      err_first <= sums_first;
      err_last <= sums_last;
      err_degree <= sums_degree;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else if (advance) begin
      err_valid <= sums_valid;
    end
  end

  // Root count and verdict

  logic       accept;
  logic [4:0] root_count;
  logic [3:0] group_roots;
  logic [5:0] root_sum;
  logic [4:0] root_total;

  assign accept = err_valid && err_ready;

  // count the roots of a group
  always_comb begin
    group_roots = '0;
    for (int k = 0; k < ROOTS; k++) begin
      group_roots = group_roots + 4'(err_mask[k]);
    end
  end

  // Saturate the count, because a zero locator makes every position a root.
  assign root_sum = {1'b0, root_count} + {2'b00, group_roots};
  assign root_total = root_sum[5] ? 5'd31 : root_sum[4:0];

  // report the count and compare it with the degree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count <= '0;
      done_valid <= 1'b0;
      done_roots <= '0;
      done_uncorrectable <= 1'b0;
    end else begin
      done_valid <= accept && err_last;
      if (accept) begin
        root_count <= err_last ? '0 : root_total;
      end
      if (accept && err_last) begin
        done_roots <= root_total;
        done_uncorrectable <= (root_total != {1'b0, err_degree});
      end
    end
  end

endmodule
