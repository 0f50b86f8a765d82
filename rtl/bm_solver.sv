// Berlekamp-Massey locator solver
module bm_solver
  import nvc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [2*GF_M-1:0]     in_data,
  input  logic [1:0]            in_channel,
  output logic                  in_ready,
  output logic                  out_valid,
  output logic [2*GF_M-1:0]     out_data,
  output logic [1:0]            out_channel
);

  localparam int PRODUCT_BITS = 2 * GF_M - 1;
  localparam int LAST_STEP = 2 * BCH_T - 1;
  localparam int SYNDROME_BEATS = SYNDROMES / 2;
  localparam int LOCATOR_BEATS = (BCH_T + 2) / 2;

  // multiply without reducing
  function automatic logic [PRODUCT_BITS-1:0] carryless_product(input logic [GF_M-1:0] a, input logic [GF_M-1:0] b);
    logic [PRODUCT_BITS-1:0] product;
    product = '0;
    for (int i = 0; i < GF_M; i++) begin
      product = product ^ ({{(GF_M-1){1'b0}}, a & {GF_M{b[i]}}} << i);
    end
    return product;
  endfunction

  // reduce modulo the field polynomial
  function automatic logic [GF_M-1:0] reduce(input logic [PRODUCT_BITS-1:0] product);
    logic [PRODUCT_BITS-1:0] value;
    value = product;
    for (int i = PRODUCT_BITS - 1; i >= GF_M; i--) begin
      value = value ^ ({{(GF_M-2){1'b0}}, GF_POLY & {(GF_M+1){value[i]}}} << (i - GF_M));
    end
    return value[GF_M-1:0];
  endfunction

  // square an element
  function automatic logic [GF_M-1:0] square(input logic [GF_M-1:0] a);
    logic [PRODUCT_BITS-1:0] spread;
    spread = '0;
    for (int i = 0; i < GF_M; i++) begin
      spread[2*i] = a[i];
    end
    return reduce(spread);
  endfunction

  // track the phase of a solve
  logic       solving;
  logic       sending;
  logic [4:0] step;
  logic [2:0] syndrome_beat;
  logic [2:0] locator_beat;
  logic [1:0] channel;

  // hold syndromes, window and polynomials
  logic [GF_M-1:0] odd_syndrome [1:SYNDROMES-1];
  logic [GF_M-1:0] window [0:BCH_T];
  logic [GF_M-1:0] lambda [0:BCH_T];
  logic [GF_M-1:0] correction [0:BCH_T-1];
  logic [GF_M-1:0] gamma;
  logic [GF_M-1:0] delta;
  logic signed [5:0] k;

  // decode the step
  logic start;
  logic update_step;
  logic [3:0] iteration;
  logic swap;

  assign start = in_valid && in_ready;
  assign update_step = step[0];
  assign iteration = step[4:1];
  assign swap = (delta != '0) && !k[5];

  // share the lambda multipliers between the two steps
  logic [GF_M-1:0] operand [0:BCH_T];
  logic [PRODUCT_BITS-1:0] product [0:BCH_T];

  always_comb begin
    for (int i = 0; i <= BCH_T; i++) begin
      operand[i] = update_step ? gamma : window[i];
      product[i] = carryless_product(lambda[i], operand[i]);
    end
  end

  // sum the discrepancy before one reduction
  logic [PRODUCT_BITS-1:0] discrepancy_sum;
  logic [GF_M-1:0] next_delta;

  always_comb begin
    discrepancy_sum = '0;
    for (int i = 0; i <= BCH_T; i++) begin
      discrepancy_sum = discrepancy_sum ^ product[i];
    end
    next_delta = reduce(discrepancy_sum);
  end

  // form gamma * lambda + delta * x * b
  logic [GF_M-1:0] next_lambda [0:BCH_T];

  always_comb begin
    next_lambda[0] = reduce(product[0]);
    for (int i = 1; i <= BCH_T; i++) begin
      next_lambda[i] = reduce(product[i] ^ carryless_product(delta, correction[i-1]));
    end
  end

  // pick the next odd syndrome and the root of the next even one
  logic [GF_M-1:0] next_odd;
  logic [GF_M-1:0] half_syndrome;

  always_comb begin
    next_odd = '0;
    half_syndrome = '0;
    for (int m = 1; m < SYNDROMES; m++) begin
      if (iteration == 4'(m - 1)) begin
        next_odd = odd_syndrome[m];
      end
    end
    for (int m = 0; m < SYNDROMES - 1; m++) begin
      if (iteration == 4'(m)) begin
        half_syndrome = window[m];
      end
    end
  end

  // sequence load, steps and locator beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solving <= 1'b0;
      sending <= 1'b0;
      step <= '0;
      syndrome_beat <= '0;
      locator_beat <= '0;
      channel <= '0;
    end else begin
      if (start) begin
        solving <= 1'b1;
        step <= '0;
        syndrome_beat <= 3'd1;
        channel <= in_channel;
      end

      if (syndrome_beat != '0) begin
        syndrome_beat <= (syndrome_beat == 3'(SYNDROME_BEATS - 1)) ? 3'd0 : syndrome_beat + 3'd1;
      end

      if (solving) begin
        step <= step + 5'd1;
      end

      if (solving && step == 5'(LAST_STEP)) begin
        solving <= 1'b0;
        sending <= 1'b1;
        locator_beat <= '0;
      end

      if (sending) begin
        locator_beat <= locator_beat + 3'd1;
      end

      if (sending && locator_beat == 3'(LOCATOR_BEATS - 1)) begin
        sending <= 1'b0;
      end
    end
  end

  // collect syndromes as they arrive
  always_ff @(posedge clk) begin
    if (start) begin
      odd_syndrome[1] <= in_data[2*GF_M-1:GF_M];
    end

    for (int m = 2; m < SYNDROMES; m++) begin
      if (syndrome_beat == 3'(m / 2)) begin
        odd_syndrome[m] <= (m % 2 == 0) ? in_data[GF_M-1:0] : in_data[2*GF_M-1:GF_M];
      end
    end
  end

  // run the two steps of each iteration
  // During iteration j the window holds S(2j+1) down to S(2j-11). The even syndrome S(2j+2) is formed
  // as the square of S(j+1), which still sits at window position j.
  always_ff @(posedge clk) begin
    if (start) begin
      window[0] <= in_data[GF_M-1:0];
      for (int i = 1; i <= BCH_T; i++) begin
        window[i] <= '0;
      end
      correction[0] <= GF_M'(1);
      for (int i = 1; i < BCH_T; i++) begin
        correction[i] <= '0;
      end
      gamma <= GF_M'(1);
      k <= '0;
    end else if (solving && !update_step) begin
      delta <= next_delta;
    end else if (solving) begin
      window[0] <= next_odd;
      window[1] <= square(half_syndrome);
      for (int i = 2; i <= BCH_T; i++) begin
        window[i] <= window[i-2];
      end

      correction[0] <= '0;
      if (swap) begin
        for (int i = 1; i < BCH_T; i++) begin
          correction[i] <= lambda[i-1];
        end
        gamma <= delta;
        k <= -k;
      end else begin
        correction[1] <= '0;
        for (int i = 2; i < BCH_T; i++) begin
          correction[i] <= correction[i-2];
        end
        k <= k + 6'sd2;
      end
    end
  end

  // update the locator, then shift it out two coefficients a beat
  // The locator alone is reset among the data registers, so that loc_data is defined before the first solve.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= BCH_T; i++) begin
        lambda[i] <= '0;
      end
    end else if (start) begin
      lambda[0] <= GF_M'(1);
      for (int i = 1; i <= BCH_T; i++) begin
        lambda[i] <= '0;
      end
    end else if (solving && update_step) begin
      for (int i = 0; i <= BCH_T; i++) begin
        lambda[i] <= next_lambda[i];
      end
    end else if (sending) begin
      for (int i = 0; i <= BCH_T - 2; i++) begin
        lambda[i] <= lambda[i+2];
      end
      lambda[BCH_T-1] <= '0;
      lambda[BCH_T] <= '0;
    end
  end

  assign in_ready = !solving && !sending;
  assign out_valid = sending;
  assign out_data = {lambda[1], lambda[0]};
  assign out_channel = channel;

  // check the beat protocol
  always @(posedge clk) begin
    if (rst_n) begin
      beats_in_a_row: assert (syndrome_beat == '0 || in_valid);
      start_when_ready: assert (!in_valid || syndrome_beat != '0 || in_ready);
    end
  end

endmodule
