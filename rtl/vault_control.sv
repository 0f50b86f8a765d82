// Vault sequencer
module vault_control
  import nvc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         host_request,
  input  logic [1:0]   host_kind,
  input  logic [3:0]   host_command,
  input  logic [2:0]   host_map_die,
  input  logic [7:0]   host_map_word,
  input  logic [31:0]  host_map_wdata,
  output logic [31:0]  map_host_word,
  output logic         host_done,
  output logic         host_error,
  output logic [31:0]  host_rdata,

  input  logic [2:0]   cfg_ppb_log2,
  input  logic [12:0]  cfg_arm_blocks,
  input  logic [13:0]  cfg_scan_blocks,
  input  logic [31:0]  cfg_age,
  input  logic [31:0]  cfg_restore_length,
  output logic [2:0]   ppb_log2,
  output logic [31:0]  age,
  output logic         restore_length_set,
  output logic [31:0]  restore_last_beat,

  input  logic         power_fail,

  output logic [2:0]   state_code,
  output logic         armed,
  output logic         busy,
  output logic [31:0]  program_fails,
  output logic [31:0]  last_fail,
  output logic         scan_done_event,
  output logic         arm_done_event,
  output logic         dump_done_event,
  output logic         restore_done_event,
  output logic         program_fail_event,
  output logic         vault_full_event,
  output logic         ignored_event,

  output logic [3:0]   cmd_valid,
  output logic [11:0]  cmd_op,
  output logic [3:0]   cmd_die,
  output logic [83:0]  cmd_row,
  output logic [3:0]   cmd_final,
  output logic         cmd_cancel,
  input  logic [3:0]   cmd_ready,
  input  logic [3:0]   rsp_valid,
  input  logic [11:0]  rsp_op,
  input  logic [3:0]   rsp_fail,
  input  logic [3:0]   rsp_die,
  input  logic [83:0]  rsp_row,
  input  logic [31:0]  rsp_data,

  output logic [7:0]   alloc_start,
  output logic         alloc_use_limit,
  output logic         alloc_visit_bad,
  output logic [7:0]   alloc_advance,
  output logic [7:0]   alloc_limit_write,
  output logic [111:0] alloc_limit_value,
  input  logic [111:0] alloc_erase_limit,
  input  logic [7:0]   alloc_ready,
  input  logic [103:0] alloc_block,
  input  logic [7:0]   alloc_block_valid,
  input  logic [7:0]   alloc_block_bad,
  input  logic [7:0]   alloc_map_request,

  output logic [7:0]   map_read,
  output logic [7:0]   map_write,
  output logic [7:0]   map_merge,
  output logic [7:0]   map_word,
  output logic [4:0]   map_bit,
  output logic         map_value,
  output logic         map_take_host,
  output logic         map_report,
  input  logic [127:0] map_old,

  output logic         dump_start,
  input  logic         stripe_request,
  output logic         stripe_grant,
  output logic         stripe_grant_final,
  output logic         stripe_drain,
  input  logic         striper_full,
  input  logic         dump_complete,

  output logic         restore_start,
  output logic         restore_abort,
  output logic         stripe_issued,
  output logic         issue_done,
  input  logic         summary_valid,
  input  logic         summary_last,
  input  logic         gatherer_idle
);

  localparam int DIES_TOTAL = CHANNELS * DIES;

  localparam logic [1:0] HOST_CONTROL = 2'd0;
  localparam logic [1:0] HOST_MAP_READ = 2'd1;
  localparam logic [1:0] HOST_MAP_WRITE = 2'd2;

  // add in digits, 6 bits that take the addend and then 8 bits each, an upper digit incremented when
  // the carry reaches it, to keep the carry chain short
  function automatic logic [32:0] digit_add(input logic [31:0] value, input logic [5:0] addend);
    logic [6:0]  low;
    logic [31:0] sum;
    logic        carry;
    low = {1'b0, value[5:0]} + {1'b0, addend};
    sum[5:0] = low[5:0];
    carry = low[6];
    for (int k = 0; k < 3; k++) begin
      sum[6 + 8*k +: 8] = carry ? value[6 + 8*k +: 8] + 8'd1 : value[6 + 8*k +: 8];
      carry = carry && value[6 + 8*k +: 8] == '1;
    end
    sum[31:30] = carry ? value[31:30] + 2'd1 : value[31:30];
    carry = carry && value[31:30] == '1;
    return {carry, sum};
  endfunction

  // add and stop at the largest count
  function automatic logic [31:0] saturating_add(input logic [31:0] value, input logic [5:0] addend);
    logic [32:0] total;
    total = digit_add(value, addend);
    return total[32] ? '1 : total[31:0];
  endfunction

  // take one away in 7-bit digits, each upper one decremented when all below are 0
  function automatic logic [20:0] count_down(input logic [20:0] value);
    logic [20:0] result;
    logic        borrow;
    borrow = 1'b1;
    for (int k = 0; k < 3; k++) begin
      result[7*k +: 7] = borrow ? value[7*k +: 7] - 7'd1 : value[7*k +: 7];
      borrow = borrow && value[7*k +: 7] == '0;
    end
    return result;
  endfunction

  typedef enum logic [4:0] {
    MAIN_INIT,
    MAIN_INIT_WAIT,
    MAIN_IDLE,
    MAIN_SCAN_ISSUE,
    MAIN_SCAN_DRAIN,
    MAIN_ARM_START,
    MAIN_ARM_RUN,
    MAIN_ARM_DRAIN,
    MAIN_DUMP_START,
    MAIN_DUMP_PREPARE,
    MAIN_DUMP_ISSUE,
    MAIN_DUMP_FINISH,
    MAIN_RESTORE_START,
    MAIN_RESTORE_PREPARE,
    MAIN_RESTORE_ISSUE,
    MAIN_RESTORE_FINISH
  } main_state_t;

  typedef enum logic [2:0] {
    DIE_IDLE,
    DIE_SEARCH,
    DIE_ISSUE,
    DIE_WAIT,
    DIE_DONE,
    DIE_PROBE,
    DIE_PROBE_WAIT,
    DIE_MARK_WAIT
  } die_state_t;

  typedef enum logic [2:0] {
    MAP_IDLE,
    MAP_READ,
    MAP_WAIT,
    MAP_MERGE,
    MAP_WRITE
  } map_state_t;

  typedef enum logic [1:0] {
    MAP_OP_BIT,
    MAP_OP_HOST_READ,
    MAP_OP_HOST_WRITE
  } map_op_t;

  main_state_t state;

  // sequence registers
  logic [12:0] arm_blocks;
  logic [13:0] scan_blocks;
  logic [13:0] scan_block;
  logic [1:0]  scan_step;
  logic [8:0]  stripe;
  logic        stripe_past_first;
  logic        advanced;
  logic        final_stripe;
  logic        final_known;
  logic        last_die;
  logic [7:0]  last_page;
  logic [1:0]  unsummarized;
  logic        last_seen;
  logic        length_set;
  logic [20:0] length_stripes_left;
  logic        length_reached;
  logic        issue_seen;
  logic        stop;
  logic        dump_after;
  logic        striper_finished;

  // host request decode
  logic host_control;
  logic host_single;
  logic host_start_scan;
  logic host_start_arm;
  logic host_start_restore;
  logic host_stop;
  logic host_ignored;
  logic host_map;
  logic host_map_accept;
  logic host_map_busy;
  logic [13:0] host_limit;
  logic host_map_refused;
  logic in_scan;
  logic in_arm;
  logic in_dump;
  logic in_restore;
  logic dump_wanted;
  logic start_dump;
  logic stop_now;

  // stripe geometry
  logic        stripe_die;
  logic [7:0]  page_mask;
  logic [7:0]  page;
  logic [8:0]  next_stripe;
  logic        next_needs_block;
  logic        allocators_ready;
  logic        stripe_available;
  logic        next_available;
  logic        prepare_step;
  logic        dump_decide;
  logic        restore_end;
  logic        restore_decide;

  // lockstep commands to all channels
  logic        lock_want;
  logic        lock_issue;
  logic [2:0]  lock_op;
  logic        lock_die;
  logic [7:0]  lock_page;
  logic [12:0] lock_block [CHANNELS];
  logic        lock_final;
  logic [3:0]  channel_free;

  // per-channel bookkeeping
  logic [7:0]  outstanding [CHANNELS];
  logic [3:0]  programs_open [CHANNELS];
  logic [3:0]  closing;
  logic [3:0]  program_closing;
  logic        channels_quiet;

  // per-die arm and map state
  die_state_t  die_state [DIES_TOTAL];
  logic [12:0] erase_left [DIES_TOTAL];
  logic [12:0] erase_less [DIES_TOTAL];
  logic [7:0]  erase_last;
  logic [7:0]  die_rsp;
  logic [7:0]  erase_rsp;
  logic [7:0]  erase_ok;
  logic [7:0]  erase_failed;
  logic [7:0]  marker_rsp;
  logic [7:0]  mark_rsp;
  logic [7:0]  mark_passed;
  logic [7:0]  cancel_rsp;
  logic [7:0]  marker_last;
  logic [7:0]  marker_bad;
  logic [7:0]  first_marker_bad;
  logic [12:0] rsp_block [DIES_TOTAL];
  logic [7:0]  mark_pick;
  logic [7:0]  walk_want;
  logic [7:0]  walk_pick;
  logic [2:0]  walk_op [DIES_TOTAL];
  logic [7:0]  walk_page [DIES_TOTAL];
  logic [7:0]  probe_last;
  logic [7:0]  dies_done;

  logic [7:0]  set_pending;
  logic [7:0]  set_value;
  logic [7:0]  mark_pending;
  logic [7:0]  mark_last_page;
  logic [7:0]  limit_pending;
  logic [12:0] pending_block [DIES_TOTAL];
  logic [7:0]  set_pick;
  logic [2:0]  set_die;
  logic [7:0]  set_done;

  map_state_t  engine_state;
  map_op_t     engine_op;
  logic [2:0]  engine_die;
  logic [7:0]  engine_word;
  logic [4:0]  engine_bit;
  logic        engine_value;
  logic        engine_idle;
  logic        maps_settled;
  logic [7:0]  engine_reads;
  logic [7:0]  engine_writes;
  logic [31:0] length_copy;
  logic [31:0] age_next;
  logic [16:0] last_beat_low;
  logic [19:0] length_high;
  logic        length_low_set;
  logic [31:0] last_beat;
  logic [20:0] length_stripes;

  // arm state of the vault
  always_comb begin
    armed = 1'b0;
    for (int d = 0; d < DIES_TOTAL; d++) begin
      armed = armed || alloc_erase_limit[14*d +: 14] != '0;
    end
  end

  // group the states by sequence
  assign in_scan = state == MAIN_SCAN_ISSUE || state == MAIN_SCAN_DRAIN;
  assign in_arm = state == MAIN_ARM_START || state == MAIN_ARM_RUN || state == MAIN_ARM_DRAIN;
  assign in_dump = state == MAIN_DUMP_START || state == MAIN_DUMP_PREPARE || state == MAIN_DUMP_ISSUE
                || state == MAIN_DUMP_FINISH;
  assign in_restore = state == MAIN_RESTORE_START || state == MAIN_RESTORE_PREPARE || state == MAIN_RESTORE_ISSUE
                   || state == MAIN_RESTORE_FINISH;

  // decode host requests
  // While power fail counts as high, every CONTROL write is refused, so power fail wins any meeting.
  assign host_control = host_request && host_kind == HOST_CONTROL;
  assign host_single = host_command == 4'b0001 || host_command == 4'b0010 || host_command == 4'b0100
                    || host_command == 4'b1000;
  assign host_start_scan = host_control && !power_fail && state == MAIN_IDLE && host_command == 4'b0001;
  assign host_start_arm = host_control && !power_fail && state == MAIN_IDLE && host_command == 4'b0010;
  assign host_start_restore = host_control && !power_fail && state == MAIN_IDLE && host_command == 4'b0100;
  assign host_stop = host_control && !power_fail && host_command == 4'b1000 && (in_scan || in_arm || in_restore);
  assign host_ignored = host_control && host_command != '0
                     && !(host_single && (host_start_scan || host_start_arm || host_start_restore || host_stop));

  // A die's map words below its erase limit hold the block order of the next dump and have no
  // markers for bits set now, so a write to them is refused while the die is armed.
  assign host_limit = alloc_erase_limit[14*host_map_die +: 14];
  assign host_map_refused = host_kind == HOST_MAP_WRITE && {1'b0, host_map_word, 5'd0} < host_limit;
  assign host_map = host_request && host_kind != HOST_CONTROL;
  assign host_map_accept = host_map && state == MAIN_IDLE && !dump_wanted && engine_idle && !host_map_busy
                        && !host_map_refused;

  // Decide on the power fail level, not its rise, so that a rise in the clock of a change of state is kept.
  // A dump waits for a map access in progress, so that the access is in the map that the dump walks.
  assign dump_wanted = power_fail && armed && state == MAIN_IDLE;
  assign start_dump = dump_wanted && engine_idle && !host_map_busy;
  assign stop_now = host_stop || (power_fail && !stop && (in_scan || in_arm || in_restore));
  assign cmd_cancel = stop_now;

  // locate the stripe and the one after it
  assign stripe_die = stripe[0];
  assign page_mask = 8'((9'd1 << ppb_log2) - 9'd1);
  assign page = stripe[8:1] & page_mask;
  assign next_stripe = stripe + 9'd1;
  assign next_needs_block = (next_stripe[8:1] & page_mask) == '0 && stripe_past_first;

  always_comb begin
    allocators_ready = 1'b1;
    stripe_available = 1'b1;
    next_available = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      allocators_ready = allocators_ready && alloc_ready[2*c] && alloc_ready[2*c+1];
      stripe_available = stripe_available && alloc_block_valid[2*c + int'(stripe_die)];
      next_available = next_available && alloc_block_valid[2*c + int'(!stripe_die)];
    end
  end

  // Each stripe's die is moved to its block while the stripe before it is prepared, so a stripe
  // knows whether the next one has a block and can close the dump itself.
  assign prepare_step = next_needs_block && !advanced;
  assign dump_decide = state == MAIN_DUMP_PREPARE && !striper_finished && !prepare_step && allocators_ready
                    && stripe_request;
  // Keep two stripes in flight, one on each die, so that the page read of the next stripe overlaps
  // the transfer of the one before. The gatherer holds one record result per stripe parity, so a third
  // stripe waits until the oldest has been summarized.
  assign restore_end = stop || last_seen || (length_set && length_reached);
  assign restore_decide = state == MAIN_RESTORE_PREPARE && !restore_end && !prepare_step && allocators_ready
                       && unsummarized != 2'd2 && !issue_seen;

  // count the dumps on
  assign age_next = 32'(digit_add(age, 6'd1));

  // wait for the maps and the erase limits to settle
  assign maps_settled = engine_idle && limit_pending == '0 && mark_pending == '0;

  // Copy the restore length into the core domain and take one from it over three
  // clocks, because the adders are too long for the path from the register file.
  // The host's CONTROL write reaches the core several clocks after its length write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_copy <= '0;
      last_beat_low <= '0;
      length_high <= '0;
      length_low_set <= 1'b0;
      last_beat <= '0;
      length_stripes <= '0;
    end else begin
      length_copy <= cfg_restore_length;
      last_beat_low <= {1'b0, length_copy[15:0]} + 17'h0FFFF;
      length_high <= length_copy[31:12];
      length_low_set <= length_copy[11:0] != '0;
      last_beat <= {last_beat_low[16] ? length_high[19:4] : length_high[19:4] - 16'd1, last_beat_low[15:0]};
      length_stripes <= {1'b0, length_high} + 21'(length_low_set);
    end
  end

  // run the sequences
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MAIN_INIT;
      arm_blocks <= '0;
      scan_blocks <= '0;
      scan_block <= '0;
      scan_step <= '0;
      stripe <= '0;
      stripe_past_first <= 1'b0;
      advanced <= 1'b0;
      final_stripe <= 1'b0;
      final_known <= 1'b0;
      last_die <= 1'b0;
      last_page <= '0;
      unsummarized <= '0;
      last_seen <= 1'b0;
      length_set <= 1'b0;
      length_stripes_left <= '0;
      length_reached <= 1'b0;
      issue_seen <= 1'b0;
      stop <= 1'b0;
      dump_after <= 1'b0;
      striper_finished <= 1'b0;
      ppb_log2 <= 3'd7;
      age <= '0;
      restore_last_beat <= '0;
    end else begin
      if (stop_now) begin
        stop <= 1'b1;
      end
      if (power_fail && (in_scan || in_arm || in_restore)) begin
        dump_after <= 1'b1;
      end
      if (dump_complete) begin
        striper_finished <= 1'b1;
        final_known <= 1'b1;
      end
      if (summary_valid && summary_last) begin
        last_seen <= 1'b1;
      end
      unsummarized <= unsummarized + 2'(stripe_issued) - 2'(summary_valid && unsummarized != '0);
      // Count the stripe a clock after its issue, and decide the next one only once the count is in.
      issue_seen <= stripe_issued;
      if (issue_seen && length_set) begin
        length_stripes_left <= count_down(length_stripes_left);
        length_reached <= length_stripes_left == 21'd1;
      end
      if (prepare_step && (state == MAIN_DUMP_PREPARE || state == MAIN_RESTORE_PREPARE) && allocators_ready) begin
        advanced <= 1'b1;
      end
      if (lock_issue && (state == MAIN_DUMP_ISSUE || state == MAIN_RESTORE_ISSUE)) begin
        advanced <= 1'b0;
        stripe <= next_stripe;
        if (stripe[0]) begin
          stripe_past_first <= 1'b1;
        end
      end
      if (lock_issue && state == MAIN_DUMP_ISSUE) begin
        last_die <= stripe_die;
        last_page <= page;
        if (final_stripe) begin
          final_known <= 1'b1;
        end
      end

      case (state)
        MAIN_INIT: begin
          if (lock_issue) begin
            state <= MAIN_INIT_WAIT;
          end
        end

        MAIN_INIT_WAIT: begin
          if (channels_quiet) begin
            state <= MAIN_IDLE;
          end
        end

        MAIN_IDLE: begin
          stop <= 1'b0;
          dump_after <= 1'b0;
          if (start_dump) begin
            state <= MAIN_DUMP_START;
          end else if (host_start_scan) begin
            state <= MAIN_SCAN_ISSUE;
            scan_blocks <= (cfg_scan_blocks > 14'(BLOCKS)) ? 14'(BLOCKS) : cfg_scan_blocks;
            scan_block <= '0;
            scan_step <= '0;
            ppb_log2 <= cfg_ppb_log2;
          end else if (host_start_arm) begin
            state <= MAIN_ARM_START;
            arm_blocks <= cfg_arm_blocks;
            ppb_log2 <= cfg_ppb_log2;
          end else if (host_start_restore) begin
            state <= MAIN_RESTORE_START;
            ppb_log2 <= cfg_ppb_log2;
            age <= cfg_age;
            restore_last_beat <= last_beat;
            length_set <= length_copy != '0;
            length_stripes_left <= length_stripes;
            length_reached <= 1'b0;
            last_seen <= 1'b0;
            unsummarized <= '0;
          end
        end

        MAIN_SCAN_ISSUE: begin
          if (stop || scan_block == scan_blocks) begin
            state <= MAIN_SCAN_DRAIN;
          end else if (lock_issue) begin
            scan_step <= scan_step + 2'd1;
            if (scan_step == 2'd3) begin
              scan_block <= scan_block + 14'd1;
            end
          end
        end

        MAIN_SCAN_DRAIN: begin
          if (channels_quiet && maps_settled) begin
            state <= ((dump_after || power_fail) && armed) ? MAIN_DUMP_START : MAIN_IDLE;
          end
        end

        MAIN_ARM_START: begin
          state <= MAIN_ARM_RUN;
        end

        MAIN_ARM_RUN: begin
          if (dies_done == '1) begin
            state <= MAIN_ARM_DRAIN;
          end
        end

        MAIN_ARM_DRAIN: begin
          if (channels_quiet && maps_settled) begin
            state <= ((dump_after || power_fail) && armed) ? MAIN_DUMP_START : MAIN_IDLE;
          end
        end

        MAIN_DUMP_START: begin
          state <= MAIN_DUMP_PREPARE;
          ppb_log2 <= cfg_ppb_log2;
          age <= cfg_age;
          stop <= 1'b0;
          striper_finished <= 1'b0;
          final_known <= 1'b0;
          stripe <= '0;
          stripe_past_first <= 1'b0;
          advanced <= 1'b0;
        end

        MAIN_DUMP_PREPARE: begin
          if (striper_finished) begin
            state <= MAIN_DUMP_FINISH;
          end else if (dump_decide) begin
            state <= stripe_available ? MAIN_DUMP_ISSUE : MAIN_DUMP_FINISH;
            final_stripe <= !next_available;
          end
        end

        MAIN_DUMP_ISSUE: begin
          if (lock_issue) begin
            state <= MAIN_DUMP_PREPARE;
          end
        end

        MAIN_DUMP_FINISH: begin
          if (striper_finished && channels_quiet && maps_settled) begin
            state <= MAIN_IDLE;
            age <= age_next;
          end
        end

        MAIN_RESTORE_START: begin
          state <= MAIN_RESTORE_PREPARE;
          stripe <= '0;
          stripe_past_first <= 1'b0;
          advanced <= 1'b0;
        end

        MAIN_RESTORE_PREPARE: begin
          if (restore_end) begin
            state <= MAIN_RESTORE_FINISH;
          end else if (restore_decide) begin
            state <= stripe_available ? MAIN_RESTORE_ISSUE : MAIN_RESTORE_FINISH;
          end
        end

        MAIN_RESTORE_ISSUE: begin
          if (stop || last_seen) begin
            state <= MAIN_RESTORE_FINISH;
          end else if (lock_issue) begin
            state <= MAIN_RESTORE_PREPARE;
          end
        end

        MAIN_RESTORE_FINISH: begin
          if (channels_quiet && gatherer_idle) begin
            state <= ((dump_after || power_fail) && armed) ? MAIN_DUMP_START : MAIN_IDLE;
          end
        end

        default: begin
          state <= MAIN_IDLE;
        end
      endcase
    end
  end

  assign restore_length_set = length_set;

  // report the state
  always_comb begin
    if (in_scan) begin
      state_code = 3'd1;
    end else if (in_arm) begin
      state_code = 3'd2;
    end else if (in_dump) begin
      state_code = 3'd3;
    end else if (in_restore) begin
      state_code = 3'd4;
    end else begin
      state_code = 3'd0;
    end
  end

  assign busy = state != MAIN_IDLE;

  // start and stop the other units
  assign dump_start = state == MAIN_DUMP_START;
  assign stripe_grant = state == MAIN_DUMP_ISSUE && lock_issue;
  assign stripe_grant_final = final_stripe;
  assign stripe_drain = dump_decide && !stripe_available;
  assign stripe_issued = state == MAIN_RESTORE_ISSUE && lock_issue;
  assign issue_done = state == MAIN_RESTORE_FINISH;

  // Start and abort are registered, because they are decoded from the host's CONTROL write, which comes
  // from the AXI4-Lite clock domain, and fan out over the gatherer. The start is high in the state
  // MAIN_RESTORE_START, and the abort a clock after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_start <= 1'b0;
      restore_abort <= 1'b0;
    end else begin
      restore_start <= host_start_restore && !start_dump;
      restore_abort <= stop_now && in_restore;
    end
  end

  // walk the allocators
  always_comb begin
    alloc_start = '0;
    alloc_advance = '0;
    if (state == MAIN_ARM_START || state == MAIN_DUMP_START || state == MAIN_RESTORE_START) begin
      alloc_start = '1;
    end
    if ((state == MAIN_DUMP_PREPARE || state == MAIN_RESTORE_PREPARE) && prepare_step && allocators_ready) begin
      for (int c = 0; c < CHANNELS; c++) begin
        alloc_advance[2*c + int'(!stripe_die)] = 1'b1;
      end
    end
    for (int d = 0; d < DIES_TOTAL; d++) begin
      if (die_state[d] == DIE_WAIT && erase_rsp[d] && !stop && !(erase_ok[d] && erase_last[d])) begin
        alloc_advance[d] = 1'b1;
      end
      if (die_state[d] == DIE_PROBE_WAIT && marker_last[d] && !stop) begin
        alloc_advance[d] = 1'b1;
      end
    end
  end

  assign alloc_use_limit = state == MAIN_DUMP_START;
  assign alloc_visit_bad = state == MAIN_ARM_START;

  // move the erase limits past each erased block
  // A failed block moves the limit only once the map holds it as bad and its marker is on the NAND,
  // so that no walk can take it and the next scan rebuilds the same order.
  always_comb begin
    for (int d = 0; d < DIES_TOTAL; d++) begin
      if (state == MAIN_ARM_START || (state == MAIN_DUMP_FINISH && striper_finished && channels_quiet && maps_settled)) begin
        alloc_limit_write[d] = 1'b1;
        alloc_limit_value[14*d +: 14] = '0;
      end else if (mark_passed[d] && limit_pending[d]) begin
        alloc_limit_write[d] = 1'b1;
        alloc_limit_value[14*d +: 14] = {1'b0, pending_block[d]} + 14'd1;
      end else begin
        alloc_limit_write[d] = erase_ok[d];
        alloc_limit_value[14*d +: 14] = {1'b0, rsp_block[d]} + 14'd1;
      end
    end
  end

  // issue the same command to every channel
  always_comb begin
    lock_want = 1'b0;
    lock_op = OP_RESET;
    lock_die = 1'b0;
    lock_page = '0;
    lock_final = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      lock_block[c] = alloc_block[13*(2*c + int'(stripe_die)) +: 13];
    end
    case (state)
      MAIN_INIT: begin
        lock_want = 1'b1;
      end
      MAIN_SCAN_ISSUE: begin
        lock_want = !stop && scan_block != scan_blocks;
        lock_op = OP_MARKER;
        lock_die = scan_step[0];
        lock_page = scan_step[1] ? page_mask : 8'd0;
        for (int c = 0; c < CHANNELS; c++) begin
          lock_block[c] = scan_block[12:0];
        end
      end
      MAIN_DUMP_ISSUE: begin
        lock_want = 1'b1;
        lock_op = OP_PROGRAM;
        lock_die = stripe_die;
        lock_page = page;
        lock_final = final_stripe;
      end
      MAIN_RESTORE_ISSUE: begin
        lock_want = !stop && !last_seen;
        lock_op = OP_READ;
        lock_die = stripe_die;
        lock_page = page;
      end
      default: begin
        lock_want = 1'b0;
      end
    endcase
  end

  assign lock_issue = lock_want && channel_free == '1;

  // choose each die's arming command
  always_comb begin
    for (int d = 0; d < DIES_TOTAL; d++) begin
      walk_want[d] = die_state[d] == DIE_ISSUE || die_state[d] == DIE_PROBE;
      walk_page[d] = '0;
      if (die_state[d] == DIE_PROBE) begin
        walk_op[d] = OP_MARKER;
        walk_page[d] = probe_last[d] ? page_mask : 8'd0;
      end else begin
        walk_op[d] = OP_ERASE;
      end
    end
  end

  // pick one command a clock for each channel, mark-bad first
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      mark_pick[2*c] = cmd_ready[c] && mark_pending[2*c];
      mark_pick[2*c+1] = cmd_ready[c] && mark_pending[2*c+1] && !mark_pending[2*c];
      walk_pick[2*c] = cmd_ready[c] && mark_pending[2*c +: 2] == '0 && walk_want[2*c] && !stop;
      walk_pick[2*c+1] = cmd_ready[c] && mark_pending[2*c +: 2] == '0 && walk_want[2*c+1] && !stop
                      && !walk_want[2*c];
      channel_free[c] = cmd_ready[c] && mark_pending[2*c +: 2] == '0 && walk_want[2*c +: 2] == '0;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      cmd_final[c] = 1'b0;
      if (mark_pick[2*c] || mark_pick[2*c+1]) begin
        cmd_valid[c] = 1'b1;
        cmd_op[3*c +: 3] = OP_MARK_BAD;
        cmd_die[c] = mark_pick[2*c+1];
        cmd_row[21*c +: 21] = {pending_block[mark_pick[2*c+1] ? 2*c+1 : 2*c],
                               mark_last_page[mark_pick[2*c+1] ? 2*c+1 : 2*c] ? page_mask : 8'd0};
      end else if (walk_pick[2*c] || walk_pick[2*c+1]) begin
        cmd_valid[c] = 1'b1;
        cmd_op[3*c +: 3] = walk_op[walk_pick[2*c+1] ? 2*c+1 : 2*c];
        cmd_die[c] = walk_pick[2*c+1];
        cmd_row[21*c +: 21] = {alloc_block[13*(walk_pick[2*c+1] ? 2*c+1 : 2*c) +: 13],
                               walk_page[walk_pick[2*c+1] ? 2*c+1 : 2*c]};
      end else begin
        cmd_valid[c] = lock_issue;
        cmd_op[3*c +: 3] = lock_op;
        cmd_die[c] = lock_die;
        cmd_row[21*c +: 21] = {lock_block[c], lock_page};
        cmd_final[c] = lock_final;
      end
    end
  end

  // find the responses that close a command
  // A final program sends failure reports for other pages before its own closing response, and
  // only the page on its own die and page number closes it. Earlier programs close on any response.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic program_rsp;
      program_rsp = rsp_valid[c] && rsp_op[3*c +: 3] == OP_PROGRAM;
      program_closing[c] = program_rsp
                        && !(final_known && programs_open[c] == 4'd1
                             && (rsp_die[c] != last_die || rsp_row[21*c +: 8] != last_page));
      closing[c] = rsp_valid[c] && (!program_rsp || program_closing[c]);
    end
  end

  // count commands waiting for their closing response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        outstanding[c] <= '0;
        programs_open[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic command_closed;
        logic program_sent;
        logic program_closed;
        command_closed = closing[c] && outstanding[c] != '0;
        program_sent = cmd_valid[c] && cmd_op[3*c +: 3] == OP_PROGRAM;
        program_closed = program_closing[c] && programs_open[c] != '0;
        if (cmd_valid[c] && !command_closed) begin
          outstanding[c] <= outstanding[c] + 8'd1;
        end else if (command_closed && !cmd_valid[c]) begin
          outstanding[c] <= outstanding[c] - 8'd1;
        end
        if (program_sent && !program_closed) begin
          programs_open[c] <= programs_open[c] + 4'd1;
        end else if (program_closed && !program_sent) begin
          programs_open[c] <= programs_open[c] - 4'd1;
        end
      end
    end
  end

  // A state that waits for quiet channels issues no command of its own, and a mark-bad that goes out
  // meanwhile keeps the maps unsettled, so the open counts alone tell.
  always_comb begin
    channels_quiet = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      channels_quiet = channels_quiet && outstanding[c] == '0;
    end
  end

  // sort the responses by die
  // A marker with four or more bits at 0 is a bad-block marker, fewer are read errors in an erased byte.
  always_comb begin
    for (int d = 0; d < DIES_TOTAL; d++) begin
      logic [3:0] zeros;
      zeros = '0;
      for (int i = 0; i < 8; i++) begin
        zeros = zeros + 4'(!rsp_data[8*(d/2) + i]);
      end
      die_rsp[d] = rsp_valid[d/2] && rsp_die[d/2] == 1'(d % 2);
      rsp_block[d] = rsp_row[21*(d/2) + 8 +: 13];
      erase_rsp[d] = die_rsp[d] && rsp_op[3*(d/2) +: 3] == OP_ERASE;
      erase_ok[d] = erase_rsp[d] && !rsp_fail[d/2];
      erase_failed[d] = erase_rsp[d] && rsp_fail[d/2];
      marker_rsp[d] = die_rsp[d] && rsp_op[3*(d/2) +: 3] == OP_MARKER;
      marker_last[d] = marker_rsp[d] && rsp_row[21*(d/2) +: 8] != '0;
      marker_bad[d] = zeros >= 4'd4;
      mark_rsp[d] = die_rsp[d] && rsp_op[3*(d/2) +: 3] == OP_MARK_BAD;
      mark_passed[d] = mark_rsp[d] && !rsp_fail[d/2];
      cancel_rsp[d] = die_rsp[d] && rsp_op[3*(d/2) +: 3] == OP_CANCELLED;
    end
  end

  // erase good blocks and mark host-marked ones die by die while arming
  // Count the erases still wanted down from ARM_BLOCKS, so that a response needs only a compare with 1.
  for (genvar d = 0; d < DIES_TOTAL; d++) begin : g_die
    assign erase_less[d] = erase_left[d] - 13'd1;
    assign erase_last[d] = erase_left[d] == 13'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        die_state[d] <= DIE_IDLE;
        erase_left[d] <= '0;
        probe_last[d] <= 1'b0;
      end else if (state == MAIN_ARM_START) begin
        die_state[d] <= (arm_blocks == '0) ? DIE_DONE : DIE_SEARCH;
        erase_left[d] <= arm_blocks;
        probe_last[d] <= 1'b0;
      end else if (!in_arm) begin
        die_state[d] <= DIE_IDLE;
      end else begin
        case (die_state[d])
          DIE_SEARCH: begin
            if (stop) begin
              die_state[d] <= DIE_DONE;
            end else if (alloc_ready[d]) begin
              if (!alloc_block_valid[d]) begin
                die_state[d] <= DIE_DONE;
              end else begin
                die_state[d] <= alloc_block_bad[d] ? DIE_PROBE : DIE_ISSUE;
              end
            end
          end

          DIE_ISSUE: begin
            if (stop) begin
              die_state[d] <= DIE_DONE;
            end else if (walk_pick[d]) begin
              die_state[d] <= DIE_WAIT;
            end
          end

          // read the first and the last page marker of a bad block, one after the other
          DIE_PROBE: begin
            if (stop) begin
              die_state[d] <= DIE_DONE;
            end else if (walk_pick[d]) begin
              probe_last[d] <= !probe_last[d];
              die_state[d] <= probe_last[d] ? DIE_PROBE_WAIT : DIE_PROBE;
            end
          end

          // A block with both markers good was set bad by the host and gets its marker before the next erase.
          DIE_PROBE_WAIT: begin
            if (stop) begin
              die_state[d] <= DIE_DONE;
            end else if (marker_last[d]) begin
              die_state[d] <= (marker_bad[d] || first_marker_bad[d]) ? DIE_SEARCH : DIE_MARK_WAIT;
            end
          end

          DIE_WAIT: begin
            if (erase_rsp[d]) begin
              erase_left[d] <= erase_ok[d] ? erase_less[d] : erase_left[d];
              if (erase_failed[d]) begin
                die_state[d] <= DIE_MARK_WAIT;
              end else begin
                die_state[d] <= alloc_advance[d] ? DIE_SEARCH : DIE_DONE;
              end
            end else if (cancel_rsp[d]) begin
              die_state[d] <= DIE_DONE;
            end
          end

          // A block that keeps no marker ends the die's walk below it, since a dump past it would use a
          // block order that the next scan cannot rebuild.
          DIE_MARK_WAIT: begin
            if (mark_passed[d]) begin
              die_state[d] <= stop ? DIE_DONE : DIE_SEARCH;
            end else if ((mark_rsp[d] && (mark_last_page[d] || stop)) || cancel_rsp[d]) begin
              die_state[d] <= DIE_DONE;
            end
          end

          default: begin
            die_state[d] <= die_state[d];
          end
        endcase
      end
    end

    assign dies_done[d] = die_state[d] == DIE_DONE;

    // remember map updates, bad-block markers and limit moves that wait
    // A die gives at most one of them per NAND operation, far slower than the map engine.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_marker_bad[d] <= 1'b0;
        set_pending[d] <= 1'b0;
        set_value[d] <= 1'b0;
        mark_pending[d] <= 1'b0;
        mark_last_page[d] <= 1'b0;
        limit_pending[d] <= 1'b0;
        pending_block[d] <= '0;
      end else begin
        if (marker_rsp[d] && !marker_last[d]) begin
          first_marker_bad[d] <= marker_bad[d];
        end
        // The markers that an arming reads belong to blocks already bad in the map, so only the scan writes them.
        if (erase_failed[d] || (in_scan && marker_last[d])) begin
          set_pending[d] <= 1'b1;
          set_value[d] <= erase_failed[d] || marker_bad[d] || first_marker_bad[d];
          pending_block[d] <= rsp_block[d];
        end else if (set_pick[d]) begin
          set_pending[d] <= 1'b0;
        end
        // Program the marker on page 0 once the map holds the block as bad, and on the last page, which
        // the scan also reads, if that program fails.
        if (die_state[d] == DIE_PROBE_WAIT && marker_last[d] && !stop && !marker_bad[d] && !first_marker_bad[d]) begin
          pending_block[d] <= rsp_block[d];
          mark_pending[d] <= 1'b1;
          mark_last_page[d] <= 1'b0;
        end else if (set_done[d] && limit_pending[d]) begin
          mark_pending[d] <= 1'b1;
        end else if (die_state[d] == DIE_MARK_WAIT && mark_rsp[d] && rsp_fail[d/2] && !mark_last_page[d] && !stop) begin
          mark_pending[d] <= 1'b1;
          mark_last_page[d] <= 1'b1;
        end else if (mark_pick[d]) begin
          mark_pending[d] <= 1'b0;
        end
        if (erase_failed[d]) begin
          limit_pending[d] <= 1'b1;
          mark_last_page[d] <= 1'b0;
        end else if (mark_passed[d] || cancel_rsp[d] || (mark_rsp[d] && (mark_last_page[d] || stop))) begin
          limit_pending[d] <= 1'b0;
        end
      end
    end

    // share each map port, the allocator first
    assign engine_reads[d] = engine_state == MAP_READ && engine_die == 3'(d);
    assign engine_writes[d] = engine_state == MAP_WRITE && engine_die == 3'(d) && engine_op != MAP_OP_HOST_READ;
    assign set_done[d] = engine_writes[d] && engine_op == MAP_OP_BIT;
    assign map_read[d] = engine_reads[d];
    assign map_write[d] = engine_writes[d];
    assign map_merge[d] = engine_state == MAP_MERGE && engine_die == 3'(d);
  end

  // pick the lowest die with a map update waiting
  always_comb begin
    set_pick = '0;
    set_die = '0;
    for (int d = DIES_TOTAL - 1; d >= 0; d--) begin
      if (set_pending[d]) begin
        set_die = 3'(d);
      end
    end
    if (engine_state == MAP_IDLE && set_pending != '0) begin
      set_pick[set_die] = 1'b1;
    end
  end

  // update one map word at a time, read first
  assign engine_idle = engine_state == MAP_IDLE && set_pending == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= MAP_IDLE;
      engine_op <= MAP_OP_BIT;
      engine_die <= '0;
      engine_word <= '0;
      engine_bit <= '0;
      engine_value <= 1'b0;
    end else begin
      case (engine_state)
        MAP_IDLE: begin
          if (set_pending != '0) begin
            engine_state <= MAP_READ;
            engine_op <= MAP_OP_BIT;
            engine_die <= set_die;
            engine_word <= pending_block[set_die][12:5];
            engine_bit <= pending_block[set_die][4:0];
            engine_value <= set_value[set_die];
          end else if (host_map_accept) begin
            engine_state <= MAP_READ;
            engine_op <= (host_kind == HOST_MAP_READ) ? MAP_OP_HOST_READ : MAP_OP_HOST_WRITE;
            engine_die <= host_map_die;
            engine_word <= host_map_word;
          end
        end

        MAP_READ: begin
          if (!alloc_map_request[engine_die]) begin
            engine_state <= MAP_WAIT;
          end
        end

        MAP_WAIT: begin
          engine_state <= MAP_MERGE;
        end

        MAP_MERGE: begin
          engine_state <= MAP_WRITE;
        end

        default: begin
          engine_state <= MAP_IDLE;
        end
      endcase
    end
  end

  // The merge itself is done in each channel's map group, beside its maps.
  assign map_word = engine_word;
  assign map_bit = engine_bit;
  assign map_value = engine_value;
  assign map_take_host = engine_op != MAP_OP_BIT;
  assign map_report = host_map_busy;

  // answer host requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_map_busy <= 1'b0;
      host_done <= 1'b0;
      host_error <= 1'b0;
    end else begin
      host_done <= 1'b0;
      if (host_control) begin
        host_done <= 1'b1;
        host_error <= 1'b0;
      end else if (host_map && !host_map_accept) begin
        host_done <= 1'b1;
        host_error <= 1'b1;
      end else if (host_map_accept) begin
        host_map_busy <= 1'b1;
      end else if (host_map_busy && engine_state == MAP_WRITE) begin
        host_map_busy <= 1'b0;
        host_done <= 1'b1;
        host_error <= 1'b0;
      end
    end
  end

  // take the host's map word with its request
  // The register file's copy is cleared by an AXI4-Lite reset alone, which may come before the merge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_host_word <= '0;
    end else if (host_map_accept) begin
      map_host_word <= host_map_wdata;
    end
  end

  // The register file sends no request while it waits for a map access, so the word is taken alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else if (host_map_busy && engine_state == MAP_WRITE) begin
      host_rdata <= map_old[31:0] | map_old[63:32] | map_old[95:64] | map_old[127:96];
    end
  end

  // count program failures and keep the last one
  logic [2:0]  failures;
  logic [2:0]  failures_seen;
  logic [31:0] failure_record;

  always_comb begin
    failures = '0;
    failure_record = last_fail;
    for (int c = 0; c < CHANNELS; c++) begin
      if (rsp_valid[c] && rsp_fail[c] && rsp_op[3*c +: 3] == OP_PROGRAM) begin
        failures = failures + 3'd1;
        failure_record = {2'(c), rsp_die[c], rsp_row[21*c +: 21], 8'd0};
      end
    end
  end

  // The count is added a clock after the responses, to keep the adder off the response path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_fails <= '0;
      failures_seen <= '0;
      last_fail <= '0;
      program_fail_event <= 1'b0;
    end else if (state == MAIN_DUMP_START) begin
      program_fails <= '0;
      failures_seen <= '0;
      last_fail <= '0;
      program_fail_event <= 1'b0;
    end else begin
      last_fail <= failure_record;
      program_fail_event <= failures != '0;
      failures_seen <= failures;
      if (failures_seen != '0) begin
        program_fails <= saturating_add(program_fails, {3'd0, failures_seen});
      end
    end
  end

  // raise the sequence events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_done_event <= 1'b0;
      arm_done_event <= 1'b0;
      dump_done_event <= 1'b0;
      restore_done_event <= 1'b0;
      vault_full_event <= 1'b0;
      ignored_event <= 1'b0;
    end else begin
      scan_done_event <= state == MAIN_SCAN_DRAIN && channels_quiet && maps_settled;
      arm_done_event <= state == MAIN_ARM_DRAIN && channels_quiet && maps_settled;
      dump_done_event <= state == MAIN_DUMP_FINISH && striper_finished && channels_quiet && maps_settled;
      restore_done_event <= state == MAIN_RESTORE_FINISH && channels_quiet && gatherer_idle;
      vault_full_event <= stripe_drain || striper_full;
      ignored_event <= host_ignored;
    end
  end

endmodule
