// NAND die model
module nand_die_model #(
  parameter int CHANNEL = 0,
  parameter int DIE = 0
) (
  input  logic       clk,
  input  logic       ce_n,
  input  logic       cle,
  input  logic       ale,
  input  logic       we_n,
  input  logic       re_n,
  input  logic       wp_n,
  input  logic [7:0] dq_out,
  input  logic       dqs_oe,
  output logic [7:0] dq_in,
  output logic       dq_in_valid,
  output logic       rb_n
);

  localparam int PAGE_COLUMNS = 8640;
  localparam int MARKER_COLUMN = 8192;
  localparam int RECORD_COLUMN = 8513;
  localparam int FIELD_BYTES = 21;
  localparam int CODEWORD_BYTES = 532;
  localparam int CODE_BITS = 4252;
  localparam int SECTORS = 16;

  // interface timing in clocks
  localparam longint T_ADL = 10;
  localparam longint T_WHR = 11;
  localparam longint T_CCS = 40;
  // tRR counts from the synchronizer output, two clocks after the pin rises
  localparam longint T_RR = 3 + 2;

  // SDR timing mode 0 in ns
  localparam real SDR_WP = 50.0;
  localparam real SDR_WH = 30.0;
  localparam real SDR_WC = 100.0;
  localparam real SDR_CLS = 50.0;
  localparam real SDR_CLH = 20.0;
  localparam real SDR_DS = 40.0;
  localparam real SDR_DH = 20.0;
  localparam real SDR_CS = 70.0;
  localparam real SDR_ADL = 200.0;

  // Set Features to timing mode 2 of NV-DDR2
  localparam logic [7:0] FEATURE_TIMING = 8'h01;
  localparam logic [7:0] TIMING_NVDDR2_MODE2 = 8'h22;

  typedef logic [7:0] page_t [PAGE_COLUMNS];

  typedef enum int {
    ARRAY_IDLE,
    ARRAY_READ,
    ARRAY_ERASE,
    ARRAY_PROGRAM,
    ARRAY_RESET,
    ARRAY_FEATURE
  } array_op_t;

  typedef enum int {
    OUTPUT_NONE,
    OUTPUT_DATA,
    OUTPUT_STATUS
  } output_mode_t;

  typedef enum int {
    SETUP_NONE,
    SETUP_READ,
    SETUP_ERASE,
    SETUP_PROGRAM,
    SETUP_COLUMN,
    SETUP_RETURN,
    SETUP_FEATURE
  } setup_t;

  // array times in clocks, set by the testbench
  longint t_prog = 13334;
  longint t_cbsy = 267;
  longint t_r = 3334;
  longint t_bers = 20000;
  longint t_rst = 134;
  longint t_feat = 134;
  real clock_ns = 7.5;

  // read completion aligned to a multiple of this many clocks (0 = off)
  longint ready_grid = 0;

  int pages_per_block = 4;

  // error injection on read
  int codeword_flips = 0;
  bit codeword_flips_random = 0;
  int sector_flips [int];
  logic [FIELD_BYTES*8-1:0] record_flips [int];
  logic [7:0] marker_flips [int];
  bit keep_delivered [int];
  page_t delivered [int];

  // failure injection
  bit program_fail_rows [int];
  bit erase_fail_blocks [int];
  bit factory_bad [int];

  // array contents and history
  page_t store [int];
  bit programmed [int];
  int erase_log [$];
  longint erase_log_at [$];
  int program_log [$];
  longint program_log_at [$];
  int mark_log [$];
  int resets_seen = 0;
  int flips_data = 0;
  int sector_data_flips [int];
  int protocol_errors = 0;

  // command starts (00h, 60h, 80h) and their addresses
  logic [7:0] start_log [$];
  longint start_log_at [$];
  int start_log_row [$];
  int start_log_column [$];

  // smallest interface intervals seen, in clocks
  longint seen_adl = 1000000;
  longint seen_whr = 1000000;
  longint seen_ccs = 1000000;
  longint seen_rr = 1000000;

  // throughput probes
  longint cw_in_worst = 0;
  longint cw_out_worst = 0;
  longint cw_out_starts [$];
  bit record_out_starts = 0;
  longint data_in_first = -1;
  longint data_in_last = -1;
  longint data_in_bytes = 0;
  longint data_out_first = -1;
  longint data_out_last = -1;
  longint data_out_bytes = 0;

  longint now = 0;
  int unsigned random_state = 1;
  bit trace = 1'b0;

  // array and cache state
  array_op_t array_op = ARRAY_IDLE;
  longint array_done_at = 0;
  int array_row = 0;
  bit array_final = 0;
  page_t array_page;
  bit cache_waiting = 0;
  bit cache_final = 0;
  longint cache_free_at = 0;
  int cache_row = 0;
  page_t cache_page;
  bit status_fail = 0;
  bit status_failc = 0;
  bit last_program_fail = 0;
  bit array_marker_only = 0;
  bit cache_marker_only = 0;
  bit rdy = 1;
  bit ardy = 1;

  // data interface, SDR from power-up
  bit nvddr2 = 0;

  // bus state
  setup_t setup = SETUP_NONE;
  int address_count = 0;
  logic [7:0] address [5];
  longint last_address_at = 0;
  page_t program_page;
  int program_column = 0;
  int program_bytes = 0;
  bit program_marker_only = 0;
  bit data_in_seen = 0;
  longint cw_in_last_at = 0;
  int cw_in_last_index = -1;
  page_t page_register;
  int column = 0;
  output_mode_t output_mode = OUTPUT_NONE;
  longint status_command_at = 0;
  longint column_change_at = -1000;
  longint ready_rise_at = -1000;
  bit first_read_after_ready = 0;
  bit first_read_after_change = 0;
  int cw_out_last_index = -1;
  longint cw_out_last_at = 0;
  int read_run = 0;
  int feature_count = 0;
  logic [7:0] feature_bytes [4];
  longint feature_address_at = 0;

  // pin history for the SDR checks, in clocks of the sample in which a value first appeared
  logic pin_we_n = 1'b1;
  logic pin_ce_n = 1'b1;
  logic pin_cle = 1'b0;
  logic pin_ale = 1'b0;
  logic [7:0] pin_dq = 8'h00;
  longint ce_since = 0;
  longint cle_since = 0;
  longint ale_since = 0;
  longint dq_since = 0;
  longint we_fall_at = 0;
  longint we_rise_at = -1000;
  bit we_rise_latched = 0;
  longint hold_cle_until = -1;
  longint hold_dq_until = -1;
  logic hold_cle = 1'b0;
  logic hold_ale = 1'b0;
  logic [7:0] hold_dq = 8'h00;

  initial begin
    dq_in = 8'h00;
    dq_in_valid = 1'b0;
    rb_n = 1'b1;
  end

  function automatic string name();
    return $sformatf("ch%0d die%0d", CHANNEL, DIE);
  endfunction

  function automatic longint sdr_clocks(real nanoseconds);
    return longint'($ceil(nanoseconds / clock_ns));
  endfunction

  function automatic void complain(string text);
    protocol_errors++;
    $error("nand %s: %s at clock %0d", name(), text, now);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic void seed(int unsigned value);
    random_state = value * 32'h9E37_79B9 + CHANNEL * 32'h85EB_CA6B + DIE * 32'hC2B2_AE35 + 1;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  // column of a byte of a codeword, which skips the marker column
  function automatic int codeword_column(int codeword, int offset);
    int position;
    position = codeword * CODEWORD_BYTES + offset;
    if (position >= MARKER_COLUMN) begin
      position++;
    end
    return position;
  endfunction

  function automatic bit is_codeword_start(int column_value, output int index);
    index = column_value / CODEWORD_BYTES;
    return column_value % CODEWORD_BYTES == 0 && index < SECTORS;
  endfunction

  function automatic int block_of(int row);
    return row >> 8;
  endfunction

  // page access for the testbench
  function automatic void read_page(int row, output page_t page);
    if (store.exists(row)) begin
      page = store[row];
    end else begin
      foreach (page[i]) begin
        page[i] = 8'hFF;
      end
    end
  endfunction

  function automatic void write_page(int row, page_t page);
    store[row] = page;
    programmed[row] = 1'b1;
  endfunction

  function automatic void set_factory_bad(int block);
    page_t page;
    foreach (page[i]) begin
      page[i] = 8'hFF;
    end
    page[MARKER_COLUMN] = 8'h00;
    factory_bad[block] = 1'b1;
    store[block << 8] = page;
    store[(block << 8) | (pages_per_block - 1)] = page;
    programmed[block << 8] = 1'b1;
    programmed[(block << 8) | (pages_per_block - 1)] = 1'b1;
  endfunction

  // leave a page of an earlier dump that arming did not erase
  function automatic void leave_stale_page(int row, page_t page);
    write_page(row, page);
  endfunction

  function automatic logic [7:0] marker_of(int block);
    page_t page;
    read_page(block << 8, page);
    return page[MARKER_COLUMN];
  endfunction

  // describe a program still in flight, or return an empty string
  function automatic string program_in_flight();
    if (cache_waiting) begin
      return $sformatf("page %06h waits in the cache register, record flag %02h, closed with %s", cache_row,
                       cache_page[RECORD_COLUMN + 6], cache_final ? "10h" : "15h");
    end
    if (array_op == ARRAY_PROGRAM) begin
      return $sformatf("page %06h is programming, record flag %02h, closed with %s", array_row,
                       array_page[RECORD_COLUMN + 6], array_final ? "10h" : "15h");
    end
    return "";
  endfunction

  function automatic void clear_probes();
    cw_in_worst = 0;
    cw_out_worst = 0;
    data_in_first = -1;
    data_in_last = -1;
    data_in_bytes = 0;
    data_out_first = -1;
    data_out_last = -1;
    data_out_bytes = 0;
    cw_out_starts.delete();
    flips_data = 0;
    sector_data_flips.delete();
  endfunction

  // return to the power-up state
  // The clock count goes on, because the testbench compares the logs' clocks with its own.
  function automatic void restart();
    t_prog = 13334;
    t_cbsy = 267;
    t_r = 3334;
    t_bers = 20000;
    t_rst = 134;
    t_feat = 134;
    clock_ns = 7.5;
    ready_grid = 0;
    pages_per_block = 4;

    // error and failure injection
    codeword_flips = 0;
    codeword_flips_random = 0;
    sector_flips.delete();
    record_flips.delete();
    marker_flips.delete();
    keep_delivered.delete();
    delivered.delete();
    program_fail_rows.delete();
    erase_fail_blocks.delete();
    factory_bad.delete();

    // contents, logs and probes
    store.delete();
    programmed.delete();
    erase_log.delete();
    erase_log_at.delete();
    program_log.delete();
    program_log_at.delete();
    mark_log.delete();
    start_log.delete();
    start_log_at.delete();
    start_log_row.delete();
    start_log_column.delete();
    resets_seen = 0;
    protocol_errors = 0;
    seen_adl = 1000000;
    seen_whr = 1000000;
    seen_ccs = 1000000;
    seen_rr = 1000000;
    clear_probes();
    record_out_starts = 0;
    random_state = 1;
    trace = 1'b0;

    // array, cache and bus state
    array_op = ARRAY_IDLE;
    array_done_at = 0;
    array_row = 0;
    array_final = 0;
    cache_waiting = 0;
    cache_final = 0;
    cache_free_at = 0;
    cache_row = 0;
    status_fail = 0;
    status_failc = 0;
    last_program_fail = 0;
    array_marker_only = 0;
    cache_marker_only = 0;
    rdy = 1;
    ardy = 1;
    nvddr2 = 0;
    setup = SETUP_NONE;
    address_count = 0;
    last_address_at = 0;
    program_column = 0;
    program_bytes = 0;
    program_marker_only = 0;
    data_in_seen = 0;
    cw_in_last_at = 0;
    cw_in_last_index = -1;
    column = 0;
    output_mode = OUTPUT_NONE;
    status_command_at = 0;
    column_change_at = -1000;
    ready_rise_at = -1000;
    first_read_after_ready = 0;
    first_read_after_change = 0;
    cw_out_last_index = -1;
    cw_out_last_at = 0;
    read_run = 0;
    feature_count = 0;
    feature_address_at = 0;

    // pin history
    pin_we_n = 1'b1;
    pin_ce_n = 1'b1;
    pin_cle = 1'b0;
    pin_ale = 1'b0;
    pin_dq = 8'h00;
    ce_since = 0;
    cle_since = 0;
    ale_since = 0;
    dq_since = 0;
    we_fall_at = 0;
    we_rise_at = -1000;
    we_rise_latched = 0;
    hold_cle_until = -1;
    hold_dq_until = -1;
    hold_cle = 1'b0;
    hold_ale = 1'b0;
    hold_dq = 8'h00;
    dq_in = 8'h00;
    dq_in_valid = 1'b0;
    rb_n = 1'b1;
  endfunction

  // inject read errors into the page register
  function automatic void inject_errors(int row);
    for (int sector = 0; sector < SECTORS; sector++) begin
      int count;
      int chosen [$];
      count = codeword_flips_random ? random_below(codeword_flips + 1) : codeword_flips;
      if (sector_flips.exists(row * SECTORS + sector)) begin
        count = sector_flips[row * SECTORS + sector];
      end
      while (chosen.size() < count) begin
        int bit_index;
        bit_index = random_below(CODE_BITS);
        if (!(bit_index inside {chosen})) begin
          chosen.push_back(bit_index);
        end
      end
      foreach (chosen[i]) begin
        int target;
        target = codeword_column(sector, chosen[i] / 8);
        page_register[target] ^= 8'h80 >> (chosen[i] % 8);

        // count data-bit errors of sectors the code can correct
        if (count <= 12 && chosen[i] < 4096) begin
          flips_data++;
          if (!sector_data_flips.exists(row * SECTORS + sector)) begin
            sector_data_flips[row * SECTORS + sector] = 0;
          end
          sector_data_flips[row * SECTORS + sector]++;
        end
      end
    end
    if (marker_flips.exists(row)) begin
      page_register[MARKER_COLUMN] ^= marker_flips[row];
    end
    if (record_flips.exists(row)) begin
      for (int i = 0; i < FIELD_BYTES; i++) begin
        page_register[RECORD_COLUMN + i] ^= record_flips[row][8*i +: 8];
      end
    end
    if (keep_delivered.exists(row)) begin
      delivered[row] = page_register;
    end
  endfunction

  // finish the array operation in progress
  function automatic void finish_array();
    if (trace) begin
      $display("nand %s clock %0d: array operation %s on row %06h ends", name(), now, array_op.name(), array_row);
    end
    case (array_op)
      ARRAY_READ: begin
        read_page(array_row, page_register);
        inject_errors(array_row);
      end
      ARRAY_ERASE: begin
        int block;
        block = block_of(array_row);
        status_fail = erase_fail_blocks.exists(block);
        if (!status_fail) begin
          for (int page = 0; page < 256; page++) begin
            store.delete((block << 8) | page);
            programmed.delete((block << 8) | page);
          end
        end
      end
      ARRAY_PROGRAM: begin
        bit failed;
        failed = program_fail_rows.exists(array_row);
        if (!failed) begin
          page_t page;
          read_page(array_row, page);
          foreach (page[i]) begin
            page[i] &= array_page[i];
          end
          store[array_row] = page;
        end
        programmed[array_row] = 1'b1;
        if (array_marker_only) begin
          mark_log.push_back(array_row);
        end
        program_log.push_back(array_row);
        program_log_at.push_back(now);
        status_fail = failed;
        last_program_fail = failed;
      end
      ARRAY_FEATURE: begin
        nvddr2 = 1'b1;
        if (trace) begin
          $display("nand %s clock %0d: NV-DDR2 timing mode 2", name(), now);
        end
      end
      default: begin
      end
    endcase
    array_op = ARRAY_IDLE;
  endfunction

  function automatic void start_program(int row, page_t page, bit final_page, bit marker_only);
    array_op = ARRAY_PROGRAM;
    array_marker_only = marker_only;
    array_row = row;
    array_page = page;
    array_final = final_page;
    array_done_at = now + t_prog;
    status_failc = last_program_fail;
  endfunction

  function automatic void update_ready();
    bit was_ready;
    was_ready = rdy;
    rdy = !cache_waiting && !(array_op != ARRAY_IDLE && !(array_op == ARRAY_PROGRAM && !array_final));
    ardy = !cache_waiting && array_op == ARRAY_IDLE;
    if (rdy && !was_ready) begin
      ready_rise_at = now;
      first_read_after_ready = 1'b1;
    end
  endfunction

  // advance array and cache timers
  function automatic void step_array();
    if (array_op != ARRAY_IDLE && now >= array_done_at) begin
      finish_array();
    end
    if (cache_waiting && array_op == ARRAY_IDLE && now >= cache_free_at) begin
      cache_waiting = 1'b0;
      start_program(cache_row, cache_page, cache_final, cache_marker_only);
    end
    update_ready();
  endfunction

  function automatic int address_row();
    return 32'({address[4][4:0], address[3], address[2]});
  endfunction

  function automatic int address_column(int first);
    return 32'({address[first+1], address[first]});
  endfunction

  function automatic logic [7:0] status_byte();
    return {wp_n, rdy, ardy, 3'b000, status_failc, status_fail};
  endfunction

  // handle one command cycle
  function automatic void take_command(logic [7:0] command);
    if (trace && command != 8'h70) begin
      $display("nand %s clock %0d: command %02h, rdy %0d ardy %0d, address %02h %02h %02h %02h %02h (%0d bytes)",
               name(), now, command, rdy, ardy, address[0], address[1], address[2], address[3], address[4],
               address_count);
    end
    if (!rdy && !(command inside {8'h70, 8'hFF})) begin
      complain($sformatf("command %02h while busy", command));
    end
    if (!ardy && command inside {8'h00, 8'h05, 8'h30, 8'h60, 8'hD0, 8'hE0}) begin
      complain($sformatf("command %02h while the array programs", command));
    end

    // A reset may cut any transfer, so only other commands close a read run.
    if (command != 8'hFF && read_run % 2 != 0) begin
      complain($sformatf("odd run of %0d read requests before command %02h", read_run, command));
    end
    read_run = 0;

    if (command inside {8'h00, 8'h60, 8'h80}) begin
      start_log.push_back(command);
      start_log_at.push_back(now);
      start_log_row.push_back(-1);
      start_log_column.push_back(-1);
    end

    case (command)
      8'hFF: begin
        resets_seen++;
        nvddr2 = 1'b0;
        feature_count = 0;
        array_op = ARRAY_RESET;
        array_done_at = now + t_rst;
        cache_waiting = 1'b0;
        status_fail = 1'b0;
        status_failc = 1'b0;
        last_program_fail = 1'b0;
        setup = SETUP_NONE;
        output_mode = OUTPUT_NONE;
      end
      8'hEF: begin
        if (nvddr2) begin
          complain("Set Features in NV-DDR2, whose parameters would need DQS");
        end
        setup = SETUP_FEATURE;
        address_count = 0;
        feature_count = 0;
        output_mode = OUTPUT_NONE;
      end
      8'h70: begin
        output_mode = OUTPUT_STATUS;
        status_command_at = now;
      end
      8'h00: begin
        setup = SETUP_RETURN;
        address_count = 0;
      end
      8'h30: begin
        if (setup != SETUP_READ || address_count != 5) begin
          complain("30h without a read address");
        end else begin
          column = address_column(0);
          array_op = ARRAY_READ;
          array_row = address_row();
          array_done_at = now + t_r;
          if (ready_grid > 0) begin
            array_done_at = (array_done_at + ready_grid - 1) / ready_grid * ready_grid;
          end
          output_mode = OUTPUT_DATA;
          cw_out_last_index = -1;
        end
        setup = SETUP_NONE;
      end
      8'h60: begin
        setup = SETUP_ERASE;
        address_count = 0;
      end
      8'hD0: begin
        if (setup != SETUP_ERASE || address_count != 3) begin
          complain("D0h without an erase address");
        end else begin
          int row;
          row = 32'({address[2][4:0], address[1], address[0]});
          if (!wp_n) begin
            complain("erase while write protected");
          end
          if (factory_bad.exists(block_of(row))) begin
            complain($sformatf("erase of factory-bad block %0d", block_of(row)));
          end
          erase_log.push_back(block_of(row));
          erase_log_at.push_back(now);
          array_op = ARRAY_ERASE;
          array_row = row;
          array_done_at = now + t_bers;
        end
        setup = SETUP_NONE;
      end
      8'h80: begin
        setup = SETUP_PROGRAM;
        address_count = 0;
        program_column = 0;
        program_bytes = 0;
        program_marker_only = 1'b1;
        data_in_seen = 1'b0;
        cw_in_last_index = -1;
        foreach (program_page[i]) begin
          program_page[i] = 8'hFF;
        end
      end
      8'h10, 8'h15: begin
        if (setup != SETUP_PROGRAM || address_count != 5) begin
          complain($sformatf("%02h without a program address", command));
        end else begin
          int row;
          row = address_row();
          if (!wp_n) begin
            complain("program while write protected");
          end
          if (factory_bad.exists(block_of(row))) begin
            complain($sformatf("program into factory-bad block %0d", block_of(row)));
          end
          if (program_bytes == 0) begin
            complain("program with no data");
          end
          if (program_bytes % 2 != 0) begin
            complain($sformatf("odd data-in run of %0d bytes", program_bytes));
          end
          if (!program_marker_only && program_page[MARKER_COLUMN] != 8'hFF) begin
            complain($sformatf("page %06h programs the marker column with %02h", row, program_page[MARKER_COLUMN]));
          end
          if (!program_marker_only && programmed.exists(row)) begin
            complain($sformatf("page %06h programmed again without an erase", row));
          end

          // a cache program waits tCBSY only when the array is already idle
          cache_waiting = 1'b1;
          cache_free_at = (command == 8'h15 && array_op != ARRAY_PROGRAM) ? now + t_cbsy : now;
          cache_row = row;
          cache_page = program_page;
          cache_final = command == 8'h10;
          cache_marker_only = program_marker_only;
        end
        setup = SETUP_NONE;
      end
      8'h05: begin
        setup = SETUP_COLUMN;
        address_count = 0;
      end
      8'hE0: begin
        if (setup != SETUP_COLUMN || address_count != 2) begin
          complain("E0h without a column");
        end else begin
          column = address_column(0);
          output_mode = OUTPUT_DATA;
          column_change_at = now;
          first_read_after_change = 1'b1;
          cw_out_last_index = -1;
        end
        setup = SETUP_NONE;
      end
      default: begin
        complain($sformatf("command %02h is not in the subset", command));
        setup = SETUP_NONE;
      end
    endcase
  endfunction

  // handle one address cycle
  function automatic void take_address(logic [7:0] value);
    int limit;
    case (setup)
      SETUP_RETURN: begin
        setup = SETUP_READ;
        limit = 5;
      end
      SETUP_READ, SETUP_PROGRAM: limit = 5;
      SETUP_ERASE: limit = 3;
      SETUP_COLUMN: limit = 2;
      SETUP_FEATURE: limit = 1;
      default: limit = 0;
    endcase
    if (address_count >= limit) begin
      complain("unexpected address cycle");
    end else begin
      address[address_count] = value;
      address_count++;
    end
    last_address_at = now;

    // note the address of the last start
    if (address_count == limit && start_log.size() > 0
        && setup inside {SETUP_READ, SETUP_PROGRAM, SETUP_ERASE}) begin
      int last;
      last = start_log.size() - 1;
      if (setup == SETUP_ERASE) begin
        start_log_row[last] = 32'({address[2][4:0], address[1], address[0]});
      end else begin
        start_log_row[last] = address_row();
        start_log_column[last] = address_column(0);
      end
    end

    // NV-DDR2 moves bytes in pairs, so every column must be even
    if (address_count == 2 && setup inside {SETUP_READ, SETUP_PROGRAM, SETUP_COLUMN}) begin
      if (address_column(0) % 2 != 0) begin
        complain($sformatf("odd column %0d", address_column(0)));
      end
    end
  endfunction

  // handle one SDR parameter byte of Set Features
  function automatic void take_parameter(logic [7:0] value);
    if (setup != SETUP_FEATURE || address_count != 1 || feature_count >= 4) begin
      complain($sformatf("parameter byte %02h outside Set Features", value));
      return;
    end
    if (feature_count == 0 && now - feature_address_at < sdr_clocks(SDR_ADL)) begin
      complain($sformatf("SDR tADL %0d clocks, under %.0f ns", now - feature_address_at, SDR_ADL));
    end
    feature_bytes[feature_count] = value;
    feature_count++;
    if (feature_count < 4) begin
      return;
    end

    // take only timing mode 2 of NV-DDR2
    if (address[0] != FEATURE_TIMING) begin
      complain($sformatf("Set Features to feature address %02h", address[0]));
    end else if (feature_bytes[0] != TIMING_NVDDR2_MODE2) begin
      complain($sformatf("Set Features timing mode with P1 %02h", feature_bytes[0]));
    end else if (feature_bytes[1] != 8'h00 || feature_bytes[2] != 8'h00 || feature_bytes[3] != 8'h00) begin
      complain($sformatf("Set Features timing mode with reserved bytes %02h %02h %02h", feature_bytes[1],
                         feature_bytes[2], feature_bytes[3]));
    end
    array_op = ARRAY_FEATURE;
    array_done_at = now + t_feat;
    setup = SETUP_NONE;
  endfunction

  // latch one SDR cycle at the rising edge of we_n
  function automatic void take_sdr_cycle(logic cycle_cle, logic cycle_ale, logic [7:0] value);
    if (trace) begin
      $display("nand %s clock %0d: SDR cycle cle %0d ale %0d byte %02h", name(), now, cycle_cle, cycle_ale, value);
    end
    if (cycle_cle && cycle_ale) begin
      complain("SDR cycle with both cle and ale");
    end else if (cycle_cle) begin
      if (!(value inside {8'hFF, 8'hEF})) begin
        complain($sformatf("command %02h in SDR", value));
      end
      take_command(value);
    end else if (cycle_ale) begin
      if (setup != SETUP_FEATURE) begin
        complain($sformatf("address %02h in SDR outside Set Features", value));
      end
      take_address(value);
      feature_address_at = now;
    end else begin
      take_parameter(value);
    end
  endfunction

  // check SDR mode 0 timing at a rising edge of we_n
  function automatic void check_sdr_timing();
    if (now - we_fall_at < sdr_clocks(SDR_WP)) begin
      complain($sformatf("SDR tWP %0d clocks", now - we_fall_at));
    end
    if (we_rise_latched && we_fall_at - we_rise_at < sdr_clocks(SDR_WH)) begin
      complain($sformatf("SDR tWH %0d clocks", we_fall_at - we_rise_at));
    end
    if (we_rise_latched && now - we_rise_at < sdr_clocks(SDR_WC)) begin
      complain($sformatf("SDR tWC %0d clocks", now - we_rise_at));
    end
    if (now - cle_since < sdr_clocks(SDR_CLS) || now - ale_since < sdr_clocks(SDR_CLS)) begin
      complain($sformatf("SDR tCLS/tALS %0d/%0d clocks", now - cle_since, now - ale_since));
    end
    if (now - dq_since < sdr_clocks(SDR_DS)) begin
      complain($sformatf("SDR tDS %0d clocks", now - dq_since));
    end
    if (now - ce_since < sdr_clocks(SDR_CS)) begin
      complain($sformatf("SDR tCS %0d clocks", now - ce_since));
    end
  endfunction

  // follow the pins, latch SDR cycles and check their hold times
  function automatic void watch_pins();
    bit rise;
    rise = !pin_we_n && we_n;
    if (rise && !pin_ce_n && !nvddr2) begin
      check_sdr_timing();
      hold_cle_until = now + sdr_clocks(SDR_CLH) - 1;
      hold_dq_until = now + sdr_clocks(SDR_DH) - 1;
      hold_cle = pin_cle;
      hold_ale = pin_ale;
      hold_dq = pin_dq;
      take_sdr_cycle(pin_cle, pin_ale, pin_dq);
    end
    if (rise) begin
      we_rise_latched = !pin_ce_n && !nvddr2;
      we_rise_at = now;
    end
    if (now <= hold_cle_until && (cle != hold_cle || ale != hold_ale)) begin
      complain("SDR tCLH/tALH");
    end
    if (now <= hold_dq_until && dq_out != hold_dq) begin
      complain("SDR tDH");
    end

    // stamp the first sample of every new value
    if (pin_we_n && !we_n) begin
      we_fall_at = now;
    end
    if (ce_n != pin_ce_n) begin
      ce_since = now;
    end
    if (cle != pin_cle) begin
      cle_since = now;
    end
    if (ale != pin_ale) begin
      ale_since = now;
    end
    if (dq_out != pin_dq) begin
      dq_since = now;
    end
    pin_we_n = we_n;
    pin_ce_n = ce_n;
    pin_cle = cle;
    pin_ale = ale;
    pin_dq = dq_out;
  endfunction

  // a read run still open at the end must be even too
  function automatic void finish_checks();
    if (read_run % 2 != 0) begin
      complain($sformatf("odd run of %0d read requests at the end", read_run));
    end
  endfunction

  // handle one data-in byte
  function automatic void take_data(logic [7:0] value);
    int index;
    if (!rdy) begin
      complain("data in while busy");
    end
    if (setup != SETUP_PROGRAM || address_count != 5) begin
      complain("data in without a program address");
      return;
    end
    if (!data_in_seen) begin
      if (now - last_address_at < T_ADL) begin
        complain($sformatf("tADL %0d clocks", now - last_address_at));
      end
      if (now - last_address_at < seen_adl) begin
        seen_adl = now - last_address_at;
      end
      program_column = address_column(0);
      data_in_seen = 1'b1;
    end
    if (program_column >= PAGE_COLUMNS) begin
      complain("data in beyond the page");
      return;
    end
    if (program_column != MARKER_COLUMN && !(program_column == MARKER_COLUMN + 1 && value == 8'hFF)) begin
      program_marker_only = 1'b0;
    end
    if (is_codeword_start(program_column, index)) begin
      if (index == cw_in_last_index + 1 && index > 0) begin
        if (now - cw_in_last_at > cw_in_worst) begin
          cw_in_worst = now - cw_in_last_at;
        end
      end
      cw_in_last_index = index;
      cw_in_last_at = now;
    end
    if (data_in_first < 0) begin
      data_in_first = now;
    end
    data_in_last = now;
    data_in_bytes++;
    program_page[program_column] = value;
    program_column++;
    program_bytes++;
  endfunction

  // answer one RE request
  function automatic logic [7:0] take_read_request();
    logic [7:0] value;
    int index;
    if (setup == SETUP_RETURN && address_count == 0 && output_mode == OUTPUT_STATUS) begin
      output_mode = OUTPUT_DATA;
    end
    case (output_mode)
      OUTPUT_STATUS: begin
        if (now - status_command_at < T_WHR) begin
          complain($sformatf("tWHR %0d clocks", now - status_command_at));
        end
        if (now - status_command_at < seen_whr) begin
          seen_whr = now - status_command_at;
        end
        value = status_byte();
      end
      OUTPUT_DATA: begin
        if (!rdy || !ardy) begin
          complain("data out while busy");
        end
        if (first_read_after_ready && now - ready_rise_at < T_RR) begin
          complain($sformatf("tRR %0d clocks", now - ready_rise_at));
        end
        if (first_read_after_ready && now - ready_rise_at < seen_rr) begin
          seen_rr = now - ready_rise_at;
        end
        if (first_read_after_change && now - column_change_at < T_CCS) begin
          complain($sformatf("tCCS %0d clocks", now - column_change_at));
        end
        if (first_read_after_change && now - column_change_at < seen_ccs) begin
          seen_ccs = now - column_change_at;
        end
        if (column >= PAGE_COLUMNS) begin
          complain("data out beyond the page");
          value = 8'hFF;
        end else begin
          value = page_register[column];
        end
        if (is_codeword_start(column, index)) begin
          if (index == cw_out_last_index + 1 && index > 0) begin
            if (now - cw_out_last_at > cw_out_worst) begin
              cw_out_worst = now - cw_out_last_at;
            end
          end
          if (record_out_starts) begin
            cw_out_starts.push_back(now);
          end
          cw_out_last_index = index;
          cw_out_last_at = now;
        end
        if (data_out_first < 0) begin
          data_out_first = now;
        end
        data_out_last = now;
        data_out_bytes++;
        column++;
      end
      default: begin
        complain("RE with no data to send");
        value = 8'hFF;
      end
    endcase
    first_read_after_ready = 1'b0;
    first_read_after_change = 1'b0;
    read_run++;
    return value;
  endfunction

  // run one clock
  always @(posedge clk) begin
    now++;
    step_array();

    dq_in_valid <= 1'b0;
    watch_pins();

    // decode one action a clock in NV-DDR2, and refuse DQS transfers in SDR
    if (!ce_n && nvddr2) begin
      if (!we_n && cle) begin
        take_command(dq_out);
      end else if (!we_n && ale) begin
        take_address(dq_out);
      end else if (!we_n) begin
        complain("parameter cycle without DQS in NV-DDR2");
      end else if (dqs_oe) begin
        take_data(dq_out);
      end else if (!re_n) begin
        dq_in <= take_read_request();
        dq_in_valid <= 1'b1;
      end
    end else if (!ce_n) begin
      if (dqs_oe) begin
        complain($sformatf("data-in byte %02h in SDR", dq_out));
      end
      if (!re_n) begin
        complain("read request in SDR");
      end
    end

    update_ready();
    rb_n <= rdy;
  end

endmodule
