// BCH reference model
package bch_model_pkg;

  // field and code sizes
  localparam int GF_M = 13;
  localparam int GF_ORDER = 8191;
  localparam logic [GF_M:0] GF_POLY = 14'h201B;
  localparam int BCH_T = 12;
  localparam int PARITY_BITS = 156;
  localparam int SECTOR_BYTES = 512;
  localparam int PARITY_BYTES = 20;
  localparam int FRAME_BYTES = 532;
  localparam int DATA_BITS = 4096;
  localparam int CODE_BITS = 4252;
  localparam int FRAME_BITS = 4256;

  typedef logic [GF_M-1:0] gf_t;
  typedef gf_t gf_table_t [GF_ORDER+1];
  typedef int gf_log_table_t [GF_ORDER+1];
  typedef logic [PARITY_BITS:0] generator_t;
  typedef logic [PARITY_BITS-1:0] lfsr_t;
  typedef lfsr_t lfsr_columns_t [8];
  typedef logic [7:0] sector_t [SECTOR_BYTES];
  typedef logic [7:0] parity_t [PARITY_BYTES];
  typedef logic [7:0] frame_t [FRAME_BYTES];
  typedef gf_t syndrome_t [1:2*BCH_T];
  typedef gf_t locator_t [BCH_T+1];
  typedef int position_queue_t [$];

  // multiply in GF(2^13)
  // Functions with loops carry the no_inline_task pragma. Without it the
  // simulator unrolls and expands every call, and a testbench that calls
  // the decoder in a few places takes minutes to compile.
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    /* verilator no_inline_task */
    logic [2*GF_M-2:0] product;
    product = '0;
    for (int i = 0; i < GF_M; i++) begin
      if (b[i]) begin
        product = product ^ ((2*GF_M-1)'(a) << i);
      end
    end
    for (int i = 2 * GF_M - 2; i >= GF_M; i--) begin
      if (product[i]) begin
        product = product ^ ((2*GF_M-1)'(GF_POLY) << (i - GF_M));
      end
    end
    return product[GF_M-1:0];
  endfunction

  // build antilog table
  function automatic gf_table_t gf_build_exp();
    /* verilator no_inline_task */
    gf_table_t table_out;
    gf_t value;
    value = 1;
    for (int i = 0; i <= GF_ORDER; i++) begin
      table_out[i] = value;
      value = value[GF_M-1] ? ((value << 1) ^ GF_POLY[GF_M-1:0]) : (value << 1);
    end
    return table_out;
  endfunction

  // build log table
  // Entry 0 is -1 because zero has no logarithm.
  function automatic gf_log_table_t gf_build_log();
    /* verilator no_inline_task */
    gf_log_table_t table_out;
    gf_table_t antilog;
    antilog = gf_build_exp();
    table_out[0] = -1;
    for (int i = 0; i < GF_ORDER; i++) begin
      table_out[antilog[i]] = i;
    end
    return table_out;
  endfunction

  // raise alpha to a power
  function automatic gf_t gf_alpha(input int exponent);
    gf_t result;
    gf_t base;
    int remaining;
    remaining = exponent % GF_ORDER;
    if (remaining < 0) begin
      remaining = remaining + GF_ORDER;
    end
    result = 1;
    base = 2;
    while (remaining != 0) begin
      if (remaining % 2 == 1) begin
        result = gf_mul(result, base);
      end
      base = gf_mul(base, base);
      remaining = remaining / 2;
    end
    return result;
  endfunction

  // invert a nonzero element
  function automatic gf_t gf_inv(input gf_t a);
    gf_t result;
    gf_t base;
    int remaining;
    remaining = GF_ORDER - 1;
    result = 1;
    base = a;
    while (remaining != 0) begin
      if (remaining % 2 == 1) begin
        result = gf_mul(result, base);
      end
      base = gf_mul(base, base);
      remaining = remaining / 2;
    end
    return result;
  endfunction

  // find the minimal polynomial of alpha^j
  // The product over the conjugates has binary coefficients, so bit k is
  // the coefficient of x^k.
  function automatic logic [GF_M:0] bch_minimal_polynomial(input int j);
    gf_t coefficient [GF_M+1];
    gf_t first;
    gf_t root;
    logic [GF_M:0] result;
    int degree;
    for (int i = 0; i <= GF_M; i++) begin
      coefficient[i] = 0;
    end
    coefficient[0] = 1;
    degree = 0;

    // multiply in (x + root) for every conjugate root
    first = gf_alpha(j);
    root = first;
    do begin
      for (int i = degree + 1; i >= 1; i--) begin
        coefficient[i] = coefficient[i-1] ^ gf_mul(coefficient[i], root);
      end
      coefficient[0] = gf_mul(coefficient[0], root);
      degree++;
      root = gf_mul(root, root);
    end while (root != first && degree < GF_M);

    // keep bit 0 of each coefficient
    for (int i = 0; i <= GF_M; i++) begin
      result[i] = coefficient[i][0];
    end
    return result;
  endfunction

  // multiply the minimal polynomials into g(x)
  function automatic generator_t bch_generator();
    /* verilator no_inline_task */
    logic [PARITY_BITS:0] product;
    logic [PARITY_BITS:0] partial;
    logic [GF_M:0] factor;
    product = 1;
    for (int j = 1; j < 2 * BCH_T; j += 2) begin
      factor = bch_minimal_polynomial(j);
      partial = '0;
      for (int i = 0; i <= GF_M; i++) begin
        if (factor[i]) begin
          partial = partial ^ (product << i);
        end
      end
      product = partial;
    end
    return product;
  endfunction

  // generator polynomial g(x)
  // The self-test checks this constant against the product of the minimal
  // polynomials and against its 24 consecutive roots.
  localparam generator_t BCH_GENERATOR = 157'h1e4873256115a56784a6940a4c6e6d7e1205e051;

  // find the LFSR feedback columns x^(156+j) mod g(x)
  function automatic lfsr_columns_t bch_build_columns();
    lfsr_columns_t columns;
    generator_t shifted;
    lfsr_t value;
    value = 1;
    for (int i = 0; i < PARITY_BITS + 8; i++) begin
      if (i >= PARITY_BITS) begin
        columns[i-PARITY_BITS] = value;
      end
      shifted = {value, 1'b0};
      if (shifted[PARITY_BITS]) begin
        shifted = shifted ^ BCH_GENERATOR;
      end
      value = shifted[PARITY_BITS-1:0];
    end
    return columns;
  endfunction

  localparam lfsr_columns_t BCH_COLUMNS = bch_build_columns();

  // advance the encoder LFSR by one data byte
  // Bit 7 of the byte is the earlier stream bit, so it lines up with
  // state bit 155 and feeds column x^163.
  function automatic lfsr_t bch_lfsr_step(input lfsr_t state, input logic [7:0] data);
    logic [7:0] feedback;
    lfsr_t next;
    feedback = state[PARITY_BITS-1 -: 8] ^ data;
    next = state << 8;
    for (int j = 0; j < 8; j++) begin
      if (feedback[j]) begin
        next = next ^ BCH_COLUMNS[j];
      end
    end
    return next;
  endfunction

  // split 156 parity bits into 20 bytes
  function automatic void bch_parity_bytes(input lfsr_t remainder, output parity_t parity);
    /* verilator no_inline_task */
    logic [8*PARITY_BYTES-1:0] padded;
    padded = {remainder, 4'b0000};
    for (int n = 0; n < PARITY_BYTES; n++) begin
      parity[n] = padded[8*PARITY_BYTES-1-8*n -: 8];
    end
  endfunction

  // encode by long division
  function automatic void bch_encode_division(input sector_t data, output parity_t parity);
    /* verilator no_inline_task */
    logic [CODE_BITS-1:0] dividend;
    for (int n = 0; n < SECTOR_BYTES; n++) begin
      for (int b = 0; b < 8; b++) begin
        dividend[CODE_BITS-1-8*n-(7-b)] = data[n][b];
      end
    end
    dividend[PARITY_BITS-1:0] = '0;
    for (int d = CODE_BITS - 1; d >= PARITY_BITS; d--) begin
      if (dividend[d]) begin
        dividend[d -: PARITY_BITS+1] = dividend[d -: PARITY_BITS+1] ^ BCH_GENERATOR;
      end
    end
    bch_parity_bytes(dividend[PARITY_BITS-1:0], parity);
  endfunction

  // encode one byte per step
  function automatic void bch_encode_lfsr(input sector_t data, output parity_t parity);
    /* verilator no_inline_task */
    lfsr_t state;
    state = '0;
    for (int n = 0; n < SECTOR_BYTES; n++) begin
      state = bch_lfsr_step(state, data[n]);
    end
    bch_parity_bytes(state, parity);
  endfunction

  // assemble a frame
  function automatic void bch_frame(input sector_t data, input parity_t parity, output frame_t frame);
    /* verilator no_inline_task */
    for (int n = 0; n < SECTOR_BYTES; n++) begin
      frame[n] = data[n];
    end
    for (int n = 0; n < PARITY_BYTES; n++) begin
      frame[SECTOR_BYTES+n] = parity[n];
    end
  endfunction

  // encode a sector into a frame
  function automatic void bch_encode(input sector_t data, output frame_t frame);
    /* verilator no_inline_task */
    parity_t parity;
    bch_encode_lfsr(data, parity);
    bch_frame(data, parity, frame);
  endfunction

  // read and flip one stream bit
  function automatic logic bch_frame_bit(input frame_t frame, input int position);
    return frame[position / 8][7 - position % 8];
  endfunction

  function automatic void bch_flip_bit(inout frame_t frame, input int position);
    frame[position / 8][7 - position % 8] = ~frame[position / 8][7 - position % 8];
  endfunction

  // syndromes S1..S24
  // The pad nibble is skipped, which is the same as masking it to zero.
  function automatic void bch_syndromes(input frame_t frame, output syndrome_t syndrome);
    /* verilator no_inline_task */
    gf_table_t antilog;
    int degree;
    int exponent;
    antilog = gf_build_exp();
    for (int j = 1; j <= 2 * BCH_T; j++) begin
      syndrome[j] = 0;
    end

    // add alpha^(j*degree) for every set bit
    for (int i = 0; i < CODE_BITS; i++) begin
      if (bch_frame_bit(frame, i)) begin
        degree = FRAME_BITS - 1 - i;
        exponent = 0;
        for (int j = 1; j <= 2 * BCH_T; j++) begin
          exponent = exponent + degree;
          if (exponent >= GF_ORDER) begin
            exponent = exponent - GF_ORDER;
          end
          syndrome[j] = syndrome[j] ^ antilog[exponent];
        end
      end
    end
  endfunction

  // solve for lambda by inversionless binary Berlekamp-Massey
  // The discrepancy reads even syndromes too, so a caller that holds only
  // the odd ones fills the rest with bch_syndrome_unpack. Terms above x^12
  // are dropped from lambda and b, which matters only beyond 12 errors.
  function automatic void bch_solve(input syndrome_t syndrome, output locator_t lambda);
    /* verilator no_inline_task */
    locator_t b;
    locator_t next;
    gf_t gamma;
    gf_t delta;
    int k;
    for (int i = 0; i <= BCH_T; i++) begin
      lambda[i] = 0;
      b[i] = 0;
    end
    lambda[0] = 1;
    b[0] = 1;
    gamma = 1;
    k = 0;

    for (int r = 0; r < 2 * BCH_T; r += 2) begin
      // form the discrepancy
      delta = 0;
      for (int i = 0; i <= BCH_T; i++) begin
        if (r + 1 - i >= 1) begin
          delta = delta ^ gf_mul(lambda[i], syndrome[r+1-i]);
        end
      end

      // update lambda
      next[0] = gf_mul(gamma, lambda[0]);
      for (int i = 1; i <= BCH_T; i++) begin
        next[i] = gf_mul(gamma, lambda[i]) ^ gf_mul(delta, b[i-1]);
      end

      // update b, gamma and k
      if (delta != 0 && k >= 0) begin
        for (int i = BCH_T; i >= 1; i--) begin
          b[i] = lambda[i-1];
        end
        b[0] = 0;
        gamma = delta;
        k = -k;
      end else begin
        for (int i = BCH_T; i >= 2; i--) begin
          b[i] = b[i-2];
        end
        b[1] = 0;
        b[0] = 0;
        k = k + 2;
      end

      lambda = next;
    end
  endfunction

  // find the degree of lambda
  function automatic int bch_degree(input locator_t lambda);
    int degree;
    degree = 0;
    for (int i = 0; i <= BCH_T; i++) begin
      if (lambda[i] != 0) begin
        degree = i;
      end
    end
    return degree;
  endfunction

  // evaluate lambda at alpha^-(4255-i)
  function automatic gf_t bch_chien_value(input locator_t lambda, input int position);
    /* verilator no_inline_task */
    gf_t sum;
    sum = 0;
    for (int j = 0; j <= BCH_T; j++) begin
      sum = sum ^ gf_mul(lambda[j], gf_alpha(-j * (FRAME_BITS - 1 - position)));
    end
    return sum;
  endfunction

  // search the code positions for roots
  function automatic void bch_chien(input locator_t lambda, output position_queue_t positions, output int roots);
    /* verilator no_inline_task */
    gf_table_t antilog;
    gf_log_table_t logarithm;
    int exponent [BCH_T+1];
    gf_t sum;
    antilog = gf_build_exp();
    logarithm = gf_build_log();

    // start every term at position 0, which is alpha^-4255
    for (int j = 0; j <= BCH_T; j++) begin
      exponent[j] = 0;
      if (lambda[j] != 0) begin
        exponent[j] = (logarithm[lambda[j]] - (j * (FRAME_BITS - 1)) % GF_ORDER + GF_ORDER) % GF_ORDER;
      end
    end

    // step term j by alpha^j per position
    // The pad positions are not searched, so a root there is left out of
    // the count and the sector is flagged.
    positions = {};
    for (int i = 0; i < CODE_BITS; i++) begin
      sum = 0;
      for (int j = 0; j <= BCH_T; j++) begin
        if (lambda[j] != 0) begin
          sum = sum ^ antilog[exponent[j]];
          exponent[j] = exponent[j] + j;
          if (exponent[j] >= GF_ORDER) begin
            exponent[j] = exponent[j] - GF_ORDER;
          end
        end
      end
      if (sum == 0) begin
        positions.push_back(i);
      end
    end
    roots = positions.size();
  endfunction

  // decode one frame
  // An uncorrectable sector keeps its data as received and reports zero
  // corrected bits. Roots in the parity are counted but not applied.
  function automatic void bch_decode(input frame_t frame, output sector_t data, output int corrected, output logic uncorrectable);
    /* verilator no_inline_task */
    syndrome_t syndrome;
    locator_t lambda;
    position_queue_t positions;
    int roots;
    bch_syndromes(frame, syndrome);
    bch_solve(syndrome, lambda);
    bch_chien(lambda, positions, roots);
    uncorrectable = (roots != bch_degree(lambda));
    for (int n = 0; n < SECTOR_BYTES; n++) begin
      data[n] = frame[n];
    end
    corrected = 0;
    if (!uncorrectable) begin
      foreach (positions[p]) begin
        if (positions[p] < DATA_BITS) begin
          data[positions[p] / 8][7 - positions[p] % 8] = ~data[positions[p] / 8][7 - positions[p] % 8];
          corrected++;
        end
      end
    end
  endfunction

  // pack odd syndromes as {S23, ..., S3, S1}
  function automatic logic [GF_M*BCH_T-1:0] bch_syndrome_word(input syndrome_t syndrome);
    /* verilator no_inline_task */
    logic [GF_M*BCH_T-1:0] word;
    for (int n = 0; n < BCH_T; n++) begin
      word[GF_M*n +: GF_M] = syndrome[2*n+1];
    end
    return word;
  endfunction

  // unpack odd syndromes and square for the even ones
  function automatic void bch_syndrome_unpack(input logic [GF_M*BCH_T-1:0] word, output syndrome_t syndrome);
    /* verilator no_inline_task */
    for (int n = 0; n < BCH_T; n++) begin
      syndrome[2*n+1] = word[GF_M*n +: GF_M];
    end
    for (int j = 2; j <= 2 * BCH_T; j += 2) begin
      syndrome[j] = gf_mul(syndrome[j/2], syndrome[j/2]);
    end
  endfunction

  // form locator beat b as {lambda_2b+1, lambda_2b}
  function automatic logic [2*GF_M-1:0] bch_locator_beat(input locator_t lambda, input int beat);
    gf_t high;
    high = (2 * beat + 1 <= BCH_T) ? lambda[2*beat+1] : '0;
    return {high, lambda[2*beat]};
  endfunction

endpackage
