// Reference model self-test
module model_selftest;

  import bch_model_pkg::*;
  import format_model_pkg::*;

  int unsigned seed;
  int frames_per_count;
  int beyond_frames;
  int record_pages;
  int failures;
  longint unsigned random_state;

  // draw pseudo-random words (xorshift64*)
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [7:0] random_byte();
    return 8'(random_word());
  endfunction

  // count and report a failed check
  function automatic void check(input logic condition, input string message);
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("  FAIL %s", message);
      end
    end
  endfunction

  // fill a sector with random bytes
  function automatic void random_sector(output sector_t sector);
    for (int n = 0; n < SECTOR_BYTES; n++) begin
      sector[n] = random_byte();
    end
  endfunction

  // draw distinct code bit positions, sorted
  function automatic void random_positions(input int count, output position_queue_t positions);
    logic taken [CODE_BITS];
    logic [12:0] position;
    for (int i = 0; i < CODE_BITS; i++) begin
      taken[i] = 1'b0;
    end
    for (int e = 0; e < count; e++) begin
      do begin
        position = 13'(random_below(CODE_BITS));
      end while (taken[position]);
      taken[position] = 1'b1;
    end
    positions = {};
    for (int i = 0; i < CODE_BITS; i++) begin
      if (taken[i]) begin
        positions.push_back(i);
      end
    end
  endfunction

  // draw positions whose error locators sum to zero
  // The last position is the one whose locator cancels the others. Draws
  // that land outside the code bits or on a taken bit are repeated.
  function automatic void zero_s1_positions(input int count, output position_queue_t positions);
    gf_table_t antilog;
    gf_log_table_t logarithm;
    gf_t sum;
    int last;
    logic valid;
    antilog = gf_build_exp();
    logarithm = gf_build_log();
    do begin
      random_positions(count - 1, positions);
      sum = 0;
      foreach (positions[p]) begin
        sum = sum ^ antilog[FRAME_BITS - 1 - positions[p]];
      end
      valid = (sum != 0);
      last = valid ? FRAME_BITS - 1 - logarithm[sum] : 0;
      valid = valid && last >= 0 && last < CODE_BITS;
      foreach (positions[p]) begin
        valid = valid && (positions[p] != last);
      end
    end while (!valid);
    positions.push_back(last);
    positions.sort();
  endfunction

  // evaluate a binary polynomial at alpha^e
  function automatic gf_t evaluate_binary(input generator_t poly, input int exponent);
    gf_t sum;
    gf_t point;
    point = gf_alpha(exponent);
    sum = 0;
    for (int i = PARITY_BITS; i >= 0; i--) begin
      sum = gf_mul(sum, point) ^ gf_t'(poly[i]);
    end
    return sum;
  endfunction

  // compare two sectors
  function automatic logic same_sector(input sector_t a, input sector_t b);
    /* verilator no_inline_task */
    for (int n = 0; n < SECTOR_BYTES; n++) begin
      if (a[n] != b[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic same_frame(input frame_t a, input frame_t b);
    /* verilator no_inline_task */
    for (int n = 0; n < FRAME_BYTES; n++) begin
      if (a[n] != b[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic same_page(input page_data_t a, input page_data_t b);
    /* verilator no_inline_task */
    for (int n = 0; n < PAGE_DATA; n++) begin
      if (a[n] != b[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic same_parity(input parity_t a, input parity_t b);
    /* verilator no_inline_task */
    for (int n = 0; n < PARITY_BYTES; n++) begin
      if (a[n] != b[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // check that every syndrome is zero
  function automatic logic syndromes_zero(input frame_t frame);
    /* verilator no_inline_task */
    syndrome_t syndrome;
    bch_syndromes(frame, syndrome);
    for (int j = 1; j <= 2 * BCH_T; j++) begin
      if (syndrome[j] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // decode a corrupted frame and compare every stage
  // Returns 1 when all stages match the injected pattern.
  function automatic logic decode_matches(input sector_t sector, input frame_t received, input position_queue_t errors, input string label);
    /* verilator no_inline_task */
    syndrome_t syndrome;
    syndrome_t unpacked;
    locator_t lambda;
    position_queue_t found;
    sector_t corrected_data;
    int roots;
    int corrected;
    int expected_corrected;
    logic uncorrectable;
    logic good;
    good = 1'b1;

    // check the syndromes and their packing
    bch_syndromes(received, syndrome);
    bch_syndrome_unpack(bch_syndrome_word(syndrome), unpacked);
    for (int j = 1; j <= 2 * BCH_T; j++) begin
      good = good & (unpacked[j] == syndrome[j]);
    end

    // check the locator and its roots
    bch_solve(syndrome, lambda);
    bch_chien(lambda, found, roots);
    good = good & (bch_degree(lambda) == errors.size());
    good = good & (roots == errors.size());
    good = good & (found == errors);
    foreach (found[p]) begin
      good = good & (bch_chien_value(lambda, found[p]) == 0);
    end

    // check the corrected data
    expected_corrected = 0;
    foreach (errors[p]) begin
      if (errors[p] < DATA_BITS) begin
        expected_corrected++;
      end
    end
    bch_decode(received, corrected_data, corrected, uncorrectable);
    good = good & !uncorrectable;
    good = good & (corrected == expected_corrected);
    good = good & same_sector(corrected_data, sector);

    if (!good) begin
      $display("  %s: %0d errors, degree %0d, roots %0d, corrected %0d, uncorrectable %0b", label, errors.size(), bch_degree(lambda), roots, corrected, uncorrectable);
    end
    return good;
  endfunction

  // encode, corrupt and decode one sector
  function automatic logic run_pattern(input position_queue_t errors, input logic flip_pad, input string label);
    sector_t sector;
    frame_t frame;
    random_sector(sector);
    bch_encode(sector, frame);
    check(syndromes_zero(frame), {label, ": encoded frame has a nonzero syndrome"});
    foreach (errors[p]) begin
      bch_flip_bit(frame, errors[p]);
    end
    if (flip_pad) begin
      frame[FRAME_BYTES-1][3:0] = ~frame[FRAME_BYTES-1][3:0];
    end
    return decode_matches(sector, frame, errors, label);
  endfunction

  // check GF(2^13) tables and arithmetic
  task automatic test_field();
    gf_table_t antilog;
    gf_log_table_t logarithm;
    logic seen [GF_ORDER+1];
    gf_t a;
    gf_t b;
    int exponent;
    logic distinct;
    $display("field: tables and multiply");
    antilog = gf_build_exp();
    logarithm = gf_build_log();
    for (int i = 0; i <= GF_ORDER; i++) begin
      seen[i] = 1'b0;
    end

    // check that alpha generates the field
    distinct = 1'b1;
    for (int i = 0; i < GF_ORDER; i++) begin
      if (seen[antilog[i]] || antilog[i] == 0) begin
        distinct = 1'b0;
      end
      seen[antilog[i]] = 1'b1;
      check(logarithm[antilog[i]] == i, "log of antilog");
    end
    check(distinct, "alpha is not primitive");
    check(antilog[GF_ORDER] == 1, "alpha^8191 is not 1");
    check(antilog[13] == 13'h001B, "alpha^13 is not x^4 + x^3 + x + 1");

    // compare multiply, power and inverse with the tables
    for (int n = 0; n < 4000; n++) begin
      a = gf_t'(random_word());
      b = gf_t'(random_word());
      exponent = random_below(3 * GF_ORDER) - GF_ORDER;
      if (a != 0 && b != 0) begin
        check(gf_mul(a, b) == antilog[(logarithm[a] + logarithm[b]) % GF_ORDER], "multiply differs from tables");
        check(gf_mul(a, gf_inv(a)) == 1, "inverse");
      end else begin
        check(gf_mul(a, b) == 0, "multiply by zero");
      end
      check(gf_alpha(exponent) == antilog[(exponent + GF_ORDER) % GF_ORDER], "power of alpha");
    end
  endtask

  // check the generator polynomial
  task automatic test_generator();
    logic [2*PARITY_BITS:0] product;
    logic [2*PARITY_BITS:0] partial;
    logic [GF_M:0] factor;
    int degree;
    int roots;
    logic is_root;
    $display("generator: degree and roots");

    // rebuild g in a wide register
    product = 1;
    for (int j = 1; j < 2 * BCH_T; j += 2) begin
      factor = bch_minimal_polynomial(j);
      check(factor[GF_M] == 1'b1 && factor[0] == 1'b1, $sformatf("minimal polynomial of alpha^%0d is not of degree 13", j));
      check(evaluate_binary(generator_t'(factor), j) == 0, $sformatf("alpha^%0d is not a root of its minimal polynomial", j));
      partial = '0;
      for (int i = 0; i <= GF_M; i++) begin
        if (factor[i]) begin
          partial = partial ^ (product << i);
        end
      end
      product = partial;
    end
    degree = 0;
    for (int i = 0; i <= 2 * PARITY_BITS; i++) begin
      if (product[i]) begin
        degree = i;
      end
    end
    check(degree == PARITY_BITS, $sformatf("generator degree is %0d", degree));
    check(product == (2*PARITY_BITS+1)'(BCH_GENERATOR), "generator constant differs from the product of minimal polynomials");
    check(bch_generator() == BCH_GENERATOR, "generator function differs from the constant");
    $display("  g(x) = %0d'h%h (degree %0d)", PARITY_BITS + 1, BCH_GENERATOR, degree);

    // count roots over the whole field
    roots = 0;
    for (int e = 0; e < GF_ORDER; e++) begin
      is_root = (evaluate_binary(BCH_GENERATOR, e) == 0);
      if (is_root) begin
        roots++;
      end
      if (e <= 2 * BCH_T + 1) begin
        check(is_root == (e >= 1 && e <= 2 * BCH_T), $sformatf("alpha^%0d is %0s root", e, is_root ? "an unexpected" : "a missing"));
      end
    end
    check(roots == PARITY_BITS, $sformatf("generator has %0d roots in the field", roots));
    $display("  alpha^1..alpha^24 are roots, alpha^0 and alpha^25 are not, %0d distinct roots in the field", roots);
  endtask

  // compare the two encoders
  // The parity of the ramp sector (byte n = n mod 256) was computed apart
  // from this model and is kept as a known answer.
  task automatic test_encoders(input int count);
    sector_t sector;
    parity_t by_division;
    parity_t by_lfsr;
    parity_t ramp_parity;
    frame_t frame;
    logic agree;
    $display("encoders: division against LFSR, %0d sectors", count + 5);
    ramp_parity = '{8'h7f, 8'h9d, 8'h98, 8'hf7, 8'h88, 8'hdc, 8'h32, 8'h8f, 8'h52, 8'haa,
                    8'h59, 8'h6e, 8'hc3, 8'ha2, 8'h8d, 8'hcd, 8'hd3, 8'h99, 8'h31, 8'h70};
    agree = 1'b1;
    for (int n = 0; n < count + 5; n++) begin
      case (n)
        0: foreach (sector[i]) sector[i] = 8'h00;
        1: foreach (sector[i]) sector[i] = 8'hFF;
        2: foreach (sector[i]) sector[i] = (i == 0) ? 8'h80 : 8'h00;
        3: foreach (sector[i]) sector[i] = (i == SECTOR_BYTES - 1) ? 8'h01 : 8'h00;
        4: foreach (sector[i]) sector[i] = 8'(i);
        default: random_sector(sector);
      endcase
      bch_encode_division(sector, by_division);
      bch_encode_lfsr(sector, by_lfsr);
      if (!same_parity(by_division, by_lfsr)) begin
        agree = 1'b0;
      end
      check(by_lfsr[PARITY_BYTES-1][3:0] == 4'h0, "pad nibble is not zero");
      bch_frame(sector, by_lfsr, frame);
      check(syndromes_zero(frame), $sformatf("encoded sector %0d has a nonzero syndrome", n));
      if (n == 0) begin
        check(by_lfsr[0] == 8'h00 && by_lfsr[PARITY_BYTES-1] == 8'h00, "zero sector has nonzero parity");
      end
      if (n == 4) begin
        check(same_parity(by_lfsr, ramp_parity), "ramp sector parity differs from the known answer");
      end
    end
    check(agree, "encoders disagree");
  endtask

  // random patterns of 1 to 12 errors
  task automatic test_correctable(input int count);
    position_queue_t errors;
    int wrong;
    for (int weight = 0; weight <= BCH_T; weight++) begin
      wrong = 0;
      for (int n = 0; n < count; n++) begin
        random_positions(weight, errors);
        if (!run_pattern(errors, 1'b0, $sformatf("weight %0d frame %0d", weight, n))) begin
          wrong++;
        end
      end
      check(wrong == 0, $sformatf("%0d of %0d frames with %0d errors not corrected", wrong, count, weight));
      $display("correct: %0d errors, %0d frames, %0d wrong", weight, count, wrong);
    end
  endtask

  // hand-made patterns at the edges of the frame
  task automatic test_directed();
    position_queue_t errors;
    frame_t pattern;
    syndrome_t syndrome;
    int weight;
    int start;
    $display("correct: directed patterns");

    // place 12 errors at the first bits
    errors = {};
    for (int i = 0; i < BCH_T; i++) errors.push_back(i);
    check(run_pattern(errors, 1'b0, "first 12 bits"), "first 12 bits");

    // place 12 errors at the last code bits
    errors = {};
    for (int i = CODE_BITS - BCH_T; i < CODE_BITS; i++) errors.push_back(i);
    check(run_pattern(errors, 1'b0, "last 12 code bits"), "last 12 code bits");

    // place 12 errors in the parity only
    errors = {};
    for (int i = 0; i < BCH_T; i++) errors.push_back(DATA_BITS + 13 * i);
    check(run_pattern(errors, 1'b0, "parity only"), "parity only");

    // straddle the data and parity boundary
    errors = {};
    for (int i = DATA_BITS - 6; i < DATA_BITS + 6; i++) errors.push_back(i);
    check(run_pattern(errors, 1'b0, "data to parity"), "data to parity");

    // corrupt the pad along with 12 errors
    random_positions(BCH_T, errors);
    check(run_pattern(errors, 1'b1, "pad flipped"), "pad flipped with 12 errors");
    errors = {};
    check(run_pattern(errors, 1'b1, "pad only"), "pad flipped alone");

    // make S1 zero, so the first discrepancy is zero
    // With random errors the solver updates b in every iteration until lambda
    // is complete, so its no-update branch goes untested. A zero S1 forces
    // that branch in the first iteration and a nonzero discrepancy with k < 0
    // later on.
    for (int attempt = 0; attempt < 10 * (BCH_T - 2); attempt++) begin
      weight = 3 + attempt % (BCH_T - 2);
      zero_s1_positions(weight, errors);
      foreach (pattern[n]) pattern[n] = 8'h00;
      foreach (errors[p]) bch_flip_bit(pattern, errors[p]);
      bch_syndromes(pattern, syndrome);
      check(syndrome[1] == 0, "S1 zero pattern has a nonzero S1");
      check(run_pattern(errors, 1'b0, "S1 zero"), $sformatf("%0d errors with S1 = 0", weight));
    end

    // place bursts at random starts
    for (int n = 0; n < 20; n++) begin
      start = random_below(CODE_BITS - BCH_T + 1);
      errors = {};
      for (int i = start; i < start + BCH_T; i++) errors.push_back(i);
      check(run_pattern(errors, 1'b0, "burst"), $sformatf("burst of 12 at %0d", start));
    end
  endtask

  // patterns of 13 errors
  task automatic test_beyond(input int count);
    position_queue_t errors;
    sector_t sector;
    sector_t decoded;
    frame_t frame;
    frame_t received;
    int corrected;
    logic uncorrectable;
    int flagged;
    int miscorrected;
    flagged = 0;
    miscorrected = 0;
    for (int n = 0; n < count; n++) begin
      random_sector(sector);
      bch_encode(sector, frame);
      random_positions(BCH_T + 1, errors);
      received = frame;
      foreach (errors[p]) begin
        bch_flip_bit(received, errors[p]);
      end
      bch_decode(received, decoded, corrected, uncorrectable);
      if (uncorrectable) begin
        flagged++;
        check(corrected == 0, "flagged sector reports corrected bits");
        for (int i = 0; i < SECTOR_BYTES; i++) begin
          check(decoded[i] == received[i], "flagged sector was changed");
        end
      end else begin
        miscorrected++;
        $display("  miscorrection: frame %0d, %0d bits changed", n, corrected);
      end
    end
    $display("beyond: 13 errors, %0d frames, %0d flagged, %0d miscorrected", count, flagged, miscorrected);
  endtask

  // build a received frame whose locator has a root in the pad
  // Adding x^k g(x) for k = 0 to 3 clears the low four degrees of the error
  // polynomial and keeps its syndromes, so the frame decodes to the locator
  // of the code errors and the pad error together.
  function automatic logic pad_root_case(input int pad, input int count);
    position_queue_t errors;
    logic [FRAME_BITS-1:0] polynomial;
    sector_t sector;
    sector_t decoded;
    frame_t frame;
    syndrome_t syndrome;
    syndrome_t expected;
    locator_t lambda;
    position_queue_t found;
    int roots;
    int corrected;
    logic uncorrectable;
    logic good;
    string label;
    label = $sformatf("pad bit %0d with %0d code errors", pad, count);

    // form the error polynomial
    random_positions(count, errors);
    polynomial = '0;
    foreach (errors[p]) begin
      polynomial[FRAME_BITS-1-errors[p]] = 1'b1;
    end
    polynomial[FRAME_BITS-1-pad] = 1'b1;
    for (int j = 1; j <= 2 * BCH_T; j++) begin
      expected[j] = 0;
      for (int d = 0; d < FRAME_BITS; d++) begin
        if (polynomial[d]) begin
          expected[j] = expected[j] ^ gf_alpha(j * d);
        end
      end
    end

    // clear the pad degrees with multiples of g
    for (int k = 0; k < 4; k++) begin
      if (polynomial[k]) begin
        polynomial = polynomial ^ (FRAME_BITS'(BCH_GENERATOR) << k);
      end
    end

    // flip the remaining degrees in an encoded frame
    random_sector(sector);
    bch_encode(sector, frame);
    for (int d = 4; d < FRAME_BITS; d++) begin
      if (polynomial[d]) begin
        bch_flip_bit(frame, FRAME_BITS - 1 - d);
      end
    end

    // check the syndromes, the search and the verdict
    good = 1'b1;
    bch_syndromes(frame, syndrome);
    for (int j = 1; j <= 2 * BCH_T; j++) begin
      good = good & (syndrome[j] == expected[j]);
    end
    bch_solve(syndrome, lambda);
    bch_chien(lambda, found, roots);
    good = good & (bch_degree(lambda) == count + 1);
    good = good & (roots == count);
    good = good & (found == errors);
    bch_decode(frame, decoded, corrected, uncorrectable);
    good = good & uncorrectable & (corrected == 0);
    for (int n = 0; n < SECTOR_BYTES; n++) begin
      good = good & (decoded[n] == frame[n]);
    end
    if (!good) begin
      $display("  %s: degree %0d, roots %0d, uncorrectable %0b", label, bch_degree(lambda), roots, uncorrectable);
    end
    return good;
  endfunction

  // locators with a root in each pad position
  task automatic test_pad_roots();
    int frames;
    int wrong;
    frames = 0;
    wrong = 0;
    for (int pad = CODE_BITS; pad < FRAME_BITS; pad++) begin
      for (int n = 0; n < 6; n++) begin
        if (!pad_root_case(pad, (n == 0) ? 0 : (n == 1) ? BCH_T - 1 : random_below(BCH_T))) begin
          wrong++;
        end
        frames++;
      end
    end
    check(wrong == 0, $sformatf("%0d of %0d frames with a root in the pad not flagged as expected", wrong, frames));
    $display("chien: root in the pad, %0d frames, %0d wrong", frames, wrong);
  endtask

  // page layout, records and striping
  task automatic test_format();
    page_data_t data;
    page_data_t restored;
    page_image_t image;
    page_frames_t frames;
    record_copies_t copies;
    record_bytes_t bytes;
    record_t record;
    sector_t sector;
    frame_t frame;
    sector_counts_t corrected;
    sector_flags_t uncorrectable;
    stripe_beats_t beats;
    stripe_beats_t merged;
    stripe_lanes_t lanes;
    logic match;
    int die;
    int lbn;
    int page;
    int used;
    $display("format: layout, records, striping");

    // check the codeword split
    check(codeword_column(0, 0) == 0, "column of codeword 0");
    check(codeword_column(15, 211) == 8191, "column of codeword 15 byte 211");
    check(codeword_column(15, 212) == 8193, "column of codeword 15 byte 212");
    check(codeword_column(15, 531) == 8512, "column of codeword 15 byte 531");

    // check the record byte order
    record = record_make(16'h1234, 32'hA1B2_C3D4, FLAG_LAST);
    record_pack(record, bytes);
    check(bytes[0] == 8'h34 && bytes[1] == 8'h12 && bytes[2] == 8'hD4 && bytes[5] == 8'hA1 && bytes[6] == 8'hF8, "record byte order");
    check(record_unpack(bytes) == record, "record round trip");

    // build a page and check its fixed columns
    foreach (data[i]) data[i] = random_byte();
    page_build(data, record, image);
    check(image[MARKER_COLUMN] == 8'hFF, "marker column is not 0xFF");
    match = 1'b1;
    for (int column = FIELD_END; column < PAGE_COLUMNS; column++) begin
      match = match & (image[column] == 8'hFF);
    end
    check(match, "reserved columns are not 0xFF");
    for (int copy = 0; copy < RECORD_COPIES; copy++) begin
      check(image[RECORD_COLUMN+RECORD_BYTES*copy] == 8'h34 && image[RECORD_COLUMN+RECORD_BYTES*copy+6] == 8'hF8, $sformatf("record copy %0d misplaced", copy));
    end

    // check that the split gives back the encoded frames
    page_split(image, frames, copies);
    for (int s = 0; s < SECTORS; s++) begin
      for (int n = 0; n < SECTOR_BYTES; n++) sector[n] = data[SECTOR_BYTES*s+n];
      bch_encode(sector, frame);
      check(same_frame(frames[s], frame), $sformatf("sector %0d frame differs", s));
    end
    check(copies[0] == record && copies[1] == record && copies[2] == record, "record copies differ");

    // corrupt sectors 3 and 15 and the marker, then decode
    for (int e = 0; e < 5; e++) begin
      image[codeword_column(3, 40 * e)] = image[codeword_column(3, 40 * e)] ^ 8'h10;
    end
    for (int e = 0; e < 12; e++) begin
      image[codeword_column(15, 200 + 2 * e)] = image[codeword_column(15, 200 + 2 * e)] ^ 8'h01;
    end
    image[MARKER_COLUMN] = 8'h00;
    page_decode(image, restored, copies, corrected, uncorrectable);
    check(same_page(restored, data), "page data not restored");
    for (int s = 0; s < SECTORS; s++) begin
      check(!uncorrectable[s], $sformatf("sector %0d flagged", s));
      check(corrected[s] == ((s == 3) ? 5 : (s == 15) ? 12 : 0), $sformatf("sector %0d corrected %0d bits", s, corrected[s]));
    end

    // split a short stripe and merge it back
    used = 1000;
    foreach (beats[b]) beats[b] = {random_word(), random_word()};
    beats[0] = 64'h8877_6655_4433_2211;
    stripe_split(beats, used, lanes);
    check(lanes[0][0] == 8'h11 && lanes[0][1] == 8'h22 && lanes[3][0] == 8'h77 && lanes[3][1] == 8'h88, "lane byte order");
    check(lanes[2][2*used] == 8'hFF && lanes[1][2*STRIPE_BEATS-1] == 8'hFF, "padding after tlast");
    stripe_merge(lanes, merged);
    match = 1'b1;
    for (int b = 0; b < STRIPE_BEATS; b++) begin
      match = match & (merged[b] == ((b < used) ? beats[b] : '1));
    end
    check(match, "stripe merge");

    // check stripe locations
    stripe_location(0, 7, die, lbn, page);
    check(die == 0 && lbn == 0 && page == 0, "stripe 0");
    stripe_location(1, 7, die, lbn, page);
    check(die == 1 && lbn == 0 && page == 0, "stripe 1");
    stripe_location(256, 7, die, lbn, page);
    check(die == 0 && lbn == 1 && page == 0, "stripe 256 at 128 pages");
    stripe_location(11, 2, die, lbn, page);
    check(die == 1 && lbn == 1 && page == 1, "stripe 11 at 4 pages");
    stripe_location(1023, 8, die, lbn, page);
    check(die == 1 && lbn == 1 && page == 255, "stripe 1023 at 256 pages");
    check(stripe_flags(1'b1) == FLAG_LAST && stripe_flags(1'b0) == FLAG_WRITTEN, "stripe flags");
  endtask

  // run one marker case
  function automatic void marker_case(input logic [7:0] marker, input logic expect_bad);
    logic bad;
    bad = marker_bad(marker);
    check(bad == expect_bad, $sformatf("marker %02h read as %0s", marker, bad ? "bad" : "good"));
    $display("  %02h, %0d zero bits: %0s", marker, $countones(~marker), bad ? "bad" : "good");
  endfunction

  // marker bytes around the four-zero threshold
  task automatic test_marker();
    int zeros;
    int bad_count;
    logic agree;
    $display("marker: four or more zero bits mark the block bad");
    marker_case(8'hFF, 1'b0);
    marker_case(8'hBF, 1'b0);
    marker_case(8'hE3, 1'b0);
    marker_case(8'h6D, 1'b0);
    marker_case(8'hF0, 1'b1);
    marker_case(8'h5A, 1'b1);
    marker_case(8'h0F, 1'b1);
    marker_case(8'h01, 1'b1);
    marker_case(8'h00, 1'b1);

    // compare every byte with a bit count
    agree = 1'b1;
    bad_count = 0;
    for (int value = 0; value < 256; value++) begin
      zeros = 0;
      for (int b = 0; b < 8; b++) begin
        zeros = zeros + ((value >> b) % 2 == 0 ? 1 : 0);
      end
      agree = agree & (marker_bad(8'(value)) == (zeros >= 4));
      bad_count = bad_count + (marker_bad(8'(value)) ? 1 : 0);
    end
    check(agree, "marker decision differs from the bit count");
    check(bad_count == 163, $sformatf("%0d of 256 marker values read bad", bad_count));
    $display("  %0d of 256 values read bad", bad_count);
  endtask

  // run one vote case
  function automatic void vote_case(input string label, input record_copies_t copies, input logic expect_confirmed, input logic expect_last);
    logic confirmed;
    logic last;
    record_confirm(copies, 16'h0153, 32'h0000_0029, confirmed, last);
    check(confirmed == expect_confirmed && last == expect_last, $sformatf("vote case '%s': confirmed %0b last %0b", label, confirmed, last));
    $display("  %s: confirmed %0b, last %0b", label, confirmed, last);
  endfunction

  // hand-made vote and confirm cases
  task automatic test_vote();
    record_t written;
    record_t final_page;
    record_t voted;
    record_t reserve;
    record_t ready;
    record_t stale;
    record_t stale_last;
    record_copies_t copies;
    logic match;
    $display("vote: majority and confirm");
    written = record_make(16'h0153, 32'h0000_0029, FLAG_WRITTEN);
    final_page = record_make(16'h0153, 32'h0000_0029, FLAG_LAST);
    reserve = record_make(16'h0153, 32'h0000_0029, FLAG_RESERVE);
    ready = record_make(16'h0153, 32'h0000_0029, FLAG_READY);
    stale = record_make(16'h0153, 32'h0000_0028, FLAG_WRITTEN);
    stale_last = record_make(16'h0153, 32'h0000_0028, FLAG_LAST);

    // check the majority bit by bit
    match = 1'b1;
    for (int n = 0; n < 100; n++) begin
      for (int copy = 0; copy < RECORD_COPIES; copy++) begin
        copies[copy][55:32] = 24'(random_word());
        copies[copy][31:0] = random_word();
      end
      voted = record_vote(copies);
      for (int i = 0; i < 56; i++) begin
        match = match & (voted[i] == ((int'(copies[0][i]) + int'(copies[1][i]) + int'(copies[2][i])) >= 2));
      end
    end
    check(match, "bitwise majority");

    // clean copies
    vote_case("clean, written", '{written, written, written}, 1'b1, 1'b0);
    vote_case("clean, last", '{final_page, final_page, final_page}, 1'b1, 1'b1);

    // take the flag from the majority
    vote_case("one written, two last", '{written, final_page, final_page}, 1'b1, 1'b1);
    vote_case("one last, two written", '{final_page, written, written}, 1'b1, 1'b0);
    vote_case("flags FC, F8, F0", '{written, final_page, reserve}, 1'b1, 1'b1);

    // one corrupted copy
    vote_case("one copy all ones", '{written, '1, written}, 1'b1, 1'b0);
    vote_case("one copy 20 bits off", '{final_page, final_page, final_page ^ 56'h0F_FFFF_0000_0000}, 1'b1, 1'b1);

    // corrupt copies in different bits
    vote_case("two copies, disjoint bits", '{written ^ 56'hF0_0000_0000_0000, written ^ 56'h00_00F0_0000_0F00, written}, 1'b1, 1'b0);
    vote_case("three copies, disjoint bits", '{written ^ 56'h07_0000_0000_0000, written ^ 56'h00_0000_0700_0000, written ^ 56'h00_0000_0000_0007}, 1'b1, 1'b0);

    // corrupt two copies alike, so the vote is wrong
    // A clean third copy does not rescue the page.
    vote_case("two alike, third clean", '{written ^ 56'h00_0000_FFFF_0000, written ^ 56'h00_0000_FFFF_0000, written}, 1'b0, 1'b0);
    vote_case("two alike in one bit, third clean", '{final_page ^ 56'h00_0000_0001_0000, final_page, final_page ^ 56'h00_0000_0001_0000}, 1'b0, 1'b0);
    vote_case("three copies, shared bits, one 3 off", '{written ^ 56'hFF_0000_0000_0000, written ^ 56'hFF_0000_0000_0100, written ^ 56'h00_0000_0001_0003}, 1'b0, 1'b0);

    // wrong identity or flags
    vote_case("erased page", '{'1, '1, '1}, 1'b0, 1'b0);
    vote_case("LBN 1 bit off", '{written ^ 56'h10_0000_0000_0000, written ^ 56'h10_0000_0000_0000, written ^ 56'h10_0000_0000_0000}, 1'b0, 1'b0);
    vote_case("previous AGE", '{stale, stale, stale}, 1'b0, 1'b0);
    vote_case("previous AGE, last", '{stale_last, stale_last, stale_last}, 1'b0, 1'b0);
    vote_case("flags F0, 1 bit from F8", '{reserve, reserve, reserve}, 1'b0, 1'b0);
    vote_case("flags FF, 2 bits from FC", '{ready, ready, ready}, 1'b0, 1'b0);
  endtask

  // flip each bit of a record with the given chance
  function automatic record_t record_noise(input record_t record, input logic [31:0] threshold);
    record_t noisy;
    noisy = record;
    for (int i = 0; i < 56; i++) begin
      if (random_word() < threshold) begin
        noisy[i] = ~noisy[i];
      end
    end
    return noisy;
  endfunction

  // count unconfirmed sound pages at the raw error rate
  // Each record bit flips with chance 12 / 4256, which should leave about one
  // page in 750 unconfirmed. The check accepts 1 in 1000 to 1 in 600, which
  // needs at least 100,000 pages.
  task automatic test_vote_rate(input int pages);
    logic [31:0] threshold;
    record_t expected;
    record_t stale;
    record_copies_t copies;
    logic last;
    logic confirmed;
    logic confirmed_last;
    int unconfirmed;
    int wrong_flag;
    int stale_confirmed;
    threshold = 32'((64'(BCH_T) << 32) / FRAME_BITS);
    unconfirmed = 0;
    wrong_flag = 0;
    stale_confirmed = 0;
    for (int n = 0; n < pages; n++) begin
      last = random_word() < 32'h2000_0000;

      // vote on a sound page
      expected = record_make(16'(random_word()), random_word(), stripe_flags(last));
      for (int copy = 0; copy < RECORD_COPIES; copy++) begin
        copies[copy] = record_noise(expected, threshold);
      end
      record_confirm(copies, expected.lbn, expected.age, confirmed, confirmed_last);
      if (!confirmed) begin
        unconfirmed++;
      end else if (confirmed_last != last) begin
        wrong_flag++;
      end

      // vote on a page of the dump before
      stale = record_make(expected.lbn, expected.age - 1, expected.flags);
      for (int copy = 0; copy < RECORD_COPIES; copy++) begin
        copies[copy] = record_noise(stale, threshold);
      end
      record_confirm(copies, expected.lbn, expected.age, confirmed, confirmed_last);
      if (confirmed) begin
        stale_confirmed++;
      end
    end
    check(pages >= 100000, $sformatf("%0d record pages are too few to judge the rate", pages));
    check(unconfirmed * 1000 >= pages && unconfirmed * 600 <= pages, $sformatf("%0d of %0d sound pages unconfirmed", unconfirmed, pages));
    $display("vote: %0d sound pages at 12 errors in 4256 bits, %0d unconfirmed (%0.2f in 1000), %0d confirmed with the wrong flag", pages, unconfirmed, 1000.0 * unconfirmed / pages, wrong_flag);
    $display("vote: %0d pages of the previous dump, %0d confirmed", pages, stale_confirmed);
  endtask

  initial begin
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("frames=%d", frames_per_count)) begin
      frames_per_count = 100;
    end
    if (!$value$plusargs("beyond=%d", beyond_frames)) begin
      beyond_frames = 200;
    end
    if (!$value$plusargs("records=%d", record_pages)) begin
      record_pages = 200000;
    end
    random_state = {32'h9E37_79B9, seed} ^ 64'h0000_0000_7F4A_7C15;
    $display("model self-test, seed %0d, %0d frames per error count, %0d frames of 13 errors, %0d record pages", seed, frames_per_count, beyond_frames, record_pages);

    test_field();
    test_generator();
    test_encoders(64);
    test_directed();
    test_correctable(frames_per_count);
    test_beyond(beyond_frames);
    test_pad_roots();
    test_format();
    test_marker();
    test_vote();
    test_vote_rate(record_pages);

    $display("%0d failed checks", failures);
    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL");
    end
    $finish;
  end

endmodule
