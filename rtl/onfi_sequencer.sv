// ONFI command sequencer
module onfi_sequencer
  import nvc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                head_valid,
  input  logic [2:0]          head_op,
  input  logic                head_die,
  input  logic [ROW_BITS-1:0] head_row,
  input  logic                head_final,
  output logic                head_take,
  input  logic                stage_start_ok,

  input  logic [1:0]          die_ready,

  output logic [1:0]          bus_ce_n,
  output logic                bus_cle,
  output logic                bus_ale,
  output logic                bus_we_n,
  output logic                bus_dq_oe,
  output logic [7:0]          bus_dq_out,

  output logic                write_page,
  output logic                write_mark,
  output logic                read_status,
  output logic                read_marker,
  output logic                read_record,
  output logic                read_page,
  input  logic                transfer_done,
  input  logic [7:0]          transfer_byte,
  input  logic                record_final,

  output logic                page_start,
  output logic                page_die,
  output logic [ROW_BITS-1:0] page_row,

  output logic                rsp_valid,
  output logic [2:0]          rsp_op,
  output logic                rsp_fail,
  output logic                rsp_die,
  output logic [ROW_BITS-1:0] rsp_row,
  output logic [7:0]          rsp_data
);

  // The datapath starts one clock after its strobe, so each wait is two clocks
  // shorter than the interface time it covers (tADL, tWHR, tCCS), plus one
  // clock of margin.
  localparam int ADDRESS_WAIT = 9;
  localparam int STATUS_WAIT = 10;
  localparam int CHANGE_WAIT = 39;

  // The ready/busy synchronizer alone covers tRR, and this wait adds margin.
  localparam int READY_WAIT = 3;

  // R/B_n is ignored for this long after a command that makes the die busy,
  // because the die lowers it some time after the command cycle.
  localparam logic [3:0] BUSY_BLIND = 4'd15;

  // An SDR cycle lasts 16 clocks with we_n low in clocks 2 to 11. tADL in SDR
  // mode 0 is 27 clocks between the we_n rises of the address and the first
  // parameter cycle, which are 16 apart back to back, so the wait adds 11 and
  // one clock of margin.
  localparam logic [3:0] SDR_STROBE_FIRST = 4'd2;
  localparam logic [3:0] SDR_STROBE_LAST = 4'd11;
  localparam int SDR_ADDRESS_WAIT = 12;

  // tWB in SDR mode 0 is up to 200 ns (27 clocks) from the rise of we_n. The
  // wait after an SDR cycle also covers the output register and the ready/busy
  // synchronizer, with one clock of margin.
  localparam int SDR_BUSY_WAIT = 28;

  // Set Features to timing mode 2 of NV-DDR2
  localparam logic [7:0] FEATURE_TIMING_MODE = 8'h01;
  localparam logic [7:0] TIMING_MODE_NV_DDR2 = 8'h22;
  localparam logic [2:0] LAST_PARAMETER = 3'd3;

  // NV-DDR2 needs even columns, so the field area is read from the column
  // before it.
  localparam logic [15:0] PROGRAM_COLUMN = 16'd0;
  localparam logic [15:0] MARKER_ADDRESS = 16'(MARKER_COLUMN);
  localparam logic [15:0] RECORD_ADDRESS = 16'(RECORD_COLUMN - 1);

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_RESET,
    STATE_RESET_WAIT,
    STATE_FEATURE_COMMAND,
    STATE_FEATURE_ADDRESS,
    STATE_FEATURE_WAIT,
    STATE_FEATURE_PARAMETER,
    STATE_FEATURE_READY,
    STATE_COMMAND,
    STATE_ADDRESS,
    STATE_ADDRESS_WAIT,
    STATE_WRITE,
    STATE_CONFIRM,
    STATE_STATUS_COMMAND,
    STATE_STATUS_WAIT,
    STATE_STATUS_READ,
    STATE_FINAL_RESPONSE,
    STATE_READY_WAIT,
    STATE_RECORD_READ,
    STATE_CHANGE_COMMAND,
    STATE_CHANGE_ADDRESS,
    STATE_CHANGE_CONFIRM,
    STATE_CHANGE_WAIT,
    STATE_PAGE_READ,
    STATE_MARKER_READ
  } state_t;

  state_t state;

  logic [2:0]          current_op;
  logic                current_die;
  logic [ROW_BITS-1:0] current_row;
  logic                current_final;
  logic [2:0]          address_index;
  logic [5:0]          wait_count;
  logic [3:0]          sdr_clock;

  logic [1:0]          die_busy;
  logic [2:0]          die_op [2];
  logic [ROW_BITS-1:0] die_row [2];
  logic [1:0]          die_final;
  logic [1:0]          cache_valid;
  logic [ROW_BITS-1:0] cache_row [2];
  logic [3:0]          blind_count [2];
  logic                older_die;
  logic                poll_other;
  logic                final_fail;

  logic [1:0]          die_usable;
  logic                head_start_ok;
  logic                dispatch;
  logic                second_die;
  logic                resume;
  logic                wait_over;
  logic                sdr_cycle;
  logic                sdr_last;
  logic [7:0]          first_command;
  logic [7:0]          confirm_command;
  logic [15:0]         column;
  logic [ROW_BITS-1:0] address_row;
  logic [7:0]          address_byte;
  logic                cache_fail;
  logic                array_fail;
  logic                array_idle;
  logic                other_die;
  logic                collect_other;

  // trust R/B_n once the blind time is over
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      die_usable[d] = die_ready[d] && (blind_count[d] == 4'd0);
    end
  end

  // pick the next action at idle
  always_comb begin
    if (head_op > OP_MARK_BAD) begin
      head_start_ok = 1'b1;
    end else if (head_op == OP_RESET) begin
      head_start_ok = (die_busy == 2'b00) && (die_usable == 2'b11);
    end else begin
      head_start_ok = !die_busy[head_die] && die_usable[head_die] && ((head_op != OP_PROGRAM) || stage_start_ok);
    end
    dispatch = (state == STATE_IDLE) && head_valid && head_start_ok;
    second_die = die_busy[older_die] ? older_die : !older_die;
    resume = (state == STATE_IDLE) && !dispatch && die_busy[second_die] && die_usable[second_die];
    head_take = dispatch;
    wait_over = (wait_count == 6'd0);
  end

  // find the SDR cycles and their last clock
  always_comb begin
    sdr_cycle = (state == STATE_RESET) || (state == STATE_FEATURE_COMMAND) || (state == STATE_FEATURE_ADDRESS) || (state == STATE_FEATURE_PARAMETER);
    sdr_last = (sdr_clock == 4'd15);
  end

  // decode command bytes and address
  always_comb begin
    case (current_op)
      OP_ERASE: begin
        first_command = 8'h60;
        confirm_command = 8'hD0;
      end
      OP_PROGRAM: begin
        first_command = 8'h80;
        confirm_command = current_final ? 8'h10 : 8'h15;
      end
      OP_MARK_BAD: begin
        first_command = 8'h80;
        confirm_command = 8'h10;
      end
      OP_RESET: begin
        first_command = 8'hFF;
        confirm_command = 8'hFF;
      end
      default: begin
        first_command = 8'h00;
        confirm_command = 8'h30;
      end
    endcase

    case (current_op)
      OP_MARK_BAD: column = MARKER_ADDRESS;
      OP_MARKER: column = MARKER_ADDRESS;
      OP_READ: column = RECORD_ADDRESS;
      default: column = PROGRAM_COLUMN;
    endcase

    address_row = current_row;

    case (address_index)
      3'd0: address_byte = column[7:0];
      3'd1: address_byte = column[15:8];
      3'd2: address_byte = address_row[7:0];
      3'd3: address_byte = address_row[15:8];
      default: address_byte = {3'b000, address_row[20:16]};
    endcase
  end

  // drive command and address cycles
  always_comb begin
    bus_ce_n = 2'b11;
    bus_cle = 1'b0;
    bus_ale = 1'b0;
    bus_we_n = 1'b1;
    bus_dq_oe = 1'b0;
    bus_dq_out = 8'h00;

    if ((state != STATE_IDLE) && (state != STATE_RESET_WAIT) && (state != STATE_FEATURE_READY)) begin
      bus_ce_n[current_die ^ poll_other] = 1'b0;
    end

    case (state)
      STATE_RESET: begin
        bus_cle = 1'b1;
        bus_dq_out = 8'hFF;
      end
      STATE_FEATURE_COMMAND: begin
        bus_cle = 1'b1;
        bus_dq_out = 8'hEF;
      end
      STATE_FEATURE_ADDRESS: begin
        bus_ale = 1'b1;
        bus_dq_out = FEATURE_TIMING_MODE;
      end
      STATE_FEATURE_PARAMETER: begin
        bus_dq_out = (address_index == 3'd0) ? TIMING_MODE_NV_DDR2 : 8'h00;
      end
      STATE_COMMAND: begin
        bus_cle = 1'b1;
        bus_dq_out = first_command;
      end
      STATE_CONFIRM: begin
        bus_cle = 1'b1;
        bus_dq_out = confirm_command;
      end
      STATE_STATUS_COMMAND: begin
        bus_cle = 1'b1;
        bus_dq_out = 8'h70;
      end
      STATE_CHANGE_COMMAND: begin
        bus_cle = 1'b1;
        bus_dq_out = 8'h05;
      end
      STATE_CHANGE_CONFIRM: begin
        bus_cle = 1'b1;
        bus_dq_out = 8'hE0;
      end
      STATE_ADDRESS: begin
        bus_ale = 1'b1;
        bus_dq_out = address_byte;
      end
      STATE_CHANGE_ADDRESS: begin
        bus_ale = 1'b1;
      end
      default: begin
      end
    endcase

    if (sdr_cycle) begin
      bus_we_n = (sdr_clock < SDR_STROBE_FIRST) || (sdr_clock > SDR_STROBE_LAST);
      bus_dq_oe = 1'b1;
    end else if (bus_cle || bus_ale) begin
      bus_we_n = 1'b0;
      bus_dq_oe = 1'b1;
    end
  end

  // split the status byte
  assign cache_fail = transfer_byte[1] && cache_valid[current_die];
  assign array_fail = transfer_byte[0];
  assign array_idle = transfer_byte[5];

  // A final program also closes the other die's last cache program. It is
  // left alone when a later command already holds that die, because that
  // command's own status then reports the page.
  assign other_die = !current_die;
  assign collect_other = cache_valid[other_die] && !die_busy[other_die];

  // step through the phases of each operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      current_op <= OP_RESET;
      current_die <= 1'b0;
      current_row <= '0;
      current_final <= 1'b0;
      address_index <= 3'd0;
      wait_count <= 6'd0;
      sdr_clock <= 4'd0;
      die_busy <= 2'b00;
      die_final <= 2'b00;
      cache_valid <= 2'b00;
      older_die <= 1'b0;
      poll_other <= 1'b0;
      final_fail <= 1'b0;
      for (int d = 0; d < 2; d++) begin
        die_op[d] <= OP_RESET;
        die_row[d] <= '0;
        cache_row[d] <= '0;
        blind_count[d] <= 4'd0;
      end
      write_page <= 1'b0;
      write_mark <= 1'b0;
      read_status <= 1'b0;
      read_marker <= 1'b0;
      read_record <= 1'b0;
      read_page <= 1'b0;
      page_start <= 1'b0;
      page_die <= 1'b0;
      page_row <= '0;
      rsp_valid <= 1'b0;
      rsp_op <= OP_RESET;
      rsp_fail <= 1'b0;
      rsp_die <= 1'b0;
      rsp_row <= '0;
      rsp_data <= 8'h00;
    end else begin
      write_page <= 1'b0;
      write_mark <= 1'b0;
      read_status <= 1'b0;
      read_marker <= 1'b0;
      read_record <= 1'b0;
      read_page <= 1'b0;
      page_start <= 1'b0;
      rsp_valid <= 1'b0;

      // count down the blind time
      for (int d = 0; d < 2; d++) begin
        if (blind_count[d] != 4'd0) begin
          blind_count[d] <= blind_count[d] - 4'd1;
        end
      end

      // count down waits
      if (!wait_over) begin
        wait_count <= wait_count - 6'd1;
      end

      // count the clocks of an SDR cycle
      if (sdr_cycle) begin
        sdr_clock <= sdr_clock + 4'd1;
      end

      case (state)
        STATE_IDLE: begin
          if (dispatch && (head_op > OP_MARK_BAD)) begin
            // answer an unknown command with a failure, touching no die
            rsp_valid <= 1'b1;
            rsp_op <= head_op;
            rsp_fail <= 1'b1;
            rsp_die <= head_die;
            rsp_row <= head_row;
            rsp_data <= 8'h00;
          end else if (dispatch) begin
            current_op <= head_op;
            current_die <= head_die;
            current_row <= head_row;
            current_final <= head_final;
            address_index <= (head_op == OP_ERASE) ? 3'd2 : 3'd0;
            if (head_op == OP_RESET) begin
              current_die <= 1'b0;
              state <= STATE_RESET;
            end else begin
              state <= STATE_COMMAND;
            end
          end else if (resume) begin
            current_op <= die_op[second_die];
            current_die <= second_die;
            current_row <= die_row[second_die];
            current_final <= die_final[second_die];
            if ((die_op[second_die] == OP_READ) || (die_op[second_die] == OP_MARKER)) begin
              wait_count <= 6'(READY_WAIT - 1);
              state <= STATE_READY_WAIT;
            end else begin
              state <= STATE_STATUS_COMMAND;
            end
            if (die_op[second_die] == OP_READ) begin
              page_start <= 1'b1;
              page_die <= second_die;
              page_row <= die_row[second_die];
            end
          end
        end

        // reset die 0, then die 1, in SDR cycles
        STATE_RESET: begin
          if (sdr_last) begin
            current_die <= !current_die;
            if (current_die) begin
              cache_valid <= 2'b00;
              wait_count <= 6'(SDR_BUSY_WAIT - 1);
              state <= STATE_RESET_WAIT;
            end
          end
        end
        STATE_RESET_WAIT: begin
          if (wait_over && (die_ready == 2'b11)) begin
            state <= STATE_FEATURE_COMMAND;
          end
        end

        // switch each die in turn to NV-DDR2 with Set Features
        STATE_FEATURE_COMMAND: begin
          if (sdr_last) begin
            state <= STATE_FEATURE_ADDRESS;
          end
        end
        STATE_FEATURE_ADDRESS: begin
          if (sdr_last) begin
            wait_count <= 6'(SDR_ADDRESS_WAIT - 1);
            state <= STATE_FEATURE_WAIT;
          end
        end
        STATE_FEATURE_WAIT: begin
          if (wait_over) begin
            address_index <= 3'd0;
            state <= STATE_FEATURE_PARAMETER;
          end
        end
        STATE_FEATURE_PARAMETER: begin
          if (sdr_last) begin
            if (address_index == LAST_PARAMETER) begin
              wait_count <= 6'(SDR_BUSY_WAIT - 1);
              state <= STATE_FEATURE_READY;
            end else begin
              address_index <= address_index + 3'd1;
            end
          end
        end
        STATE_FEATURE_READY: begin
          if (wait_over && die_ready[current_die]) begin
            if (current_die) begin
              rsp_valid <= 1'b1;
              rsp_op <= OP_RESET;
              rsp_fail <= 1'b0;
              rsp_die <= 1'b0;
              rsp_row <= '0;
              rsp_data <= 8'h00;
              state <= STATE_IDLE;
            end else begin
              state <= STATE_FEATURE_COMMAND;
            end
            current_die <= !current_die;
          end
        end

        // issue command and address
        STATE_COMMAND: begin
          state <= STATE_ADDRESS;
        end
        STATE_ADDRESS: begin
          if (address_index == 3'd4) begin
            if ((current_op == OP_PROGRAM) || (current_op == OP_MARK_BAD)) begin
              wait_count <= 6'(ADDRESS_WAIT - 1);
              state <= STATE_ADDRESS_WAIT;
            end else begin
              state <= STATE_CONFIRM;
            end
          end else begin
            address_index <= address_index + 3'd1;
          end
        end
        STATE_ADDRESS_WAIT: begin
          if (wait_over) begin
            write_page <= (current_op == OP_PROGRAM);
            write_mark <= (current_op == OP_MARK_BAD);
            state <= STATE_WRITE;
          end
        end
        STATE_WRITE: begin
          if (transfer_done) begin
            if ((current_op == OP_PROGRAM) && record_final) begin
              current_final <= 1'b1;
            end
            state <= STATE_CONFIRM;
          end
        end

        // confirm and leave the die busy
        STATE_CONFIRM: begin
          die_busy[current_die] <= 1'b1;
          die_op[current_die] <= current_op;
          die_row[current_die] <= current_row;
          die_final[current_die] <= current_final;
          blind_count[current_die] <= BUSY_BLIND;
          older_die <= die_busy[!current_die] ? !current_die : current_die;
          state <= STATE_IDLE;
        end

        // read status after erase or program
        STATE_STATUS_COMMAND: begin
          wait_count <= 6'(STATUS_WAIT - 1);
          state <= STATE_STATUS_WAIT;
        end
        STATE_STATUS_WAIT: begin
          if (wait_over) begin
            read_status <= 1'b1;
            state <= STATE_STATUS_READ;
          end
        end
        STATE_STATUS_READ: begin
          if (transfer_done) begin
            if (poll_other) begin
              // wait for the other array, then report its last page
              if (!array_idle) begin
                state <= STATE_STATUS_COMMAND;
              end else begin
                if (array_fail) begin
                  rsp_valid <= 1'b1;
                  rsp_op <= OP_PROGRAM;
                  rsp_fail <= 1'b1;
                  rsp_die <= other_die;
                  rsp_row <= cache_row[other_die];
                  rsp_data <= 8'h00;
                end
                cache_valid[other_die] <= 1'b0;
                poll_other <= 1'b0;
                state <= STATE_FINAL_RESPONSE;
              end
            end else if ((current_op == OP_PROGRAM) && current_final) begin
              // report the page before on this die, keep this page's result
              if (cache_fail) begin
                rsp_valid <= 1'b1;
                rsp_op <= OP_PROGRAM;
                rsp_fail <= 1'b1;
                rsp_die <= current_die;
                rsp_row <= cache_row[current_die];
                rsp_data <= 8'h00;
              end
              final_fail <= array_fail;
              cache_valid[current_die] <= 1'b0;
              if (collect_other) begin
                poll_other <= 1'b1;
                state <= STATE_STATUS_COMMAND;
              end else begin
                state <= STATE_FINAL_RESPONSE;
              end
            end else begin
              rsp_valid <= 1'b1;
              rsp_op <= current_op;
              rsp_die <= current_die;
              rsp_data <= 8'h00;
              rsp_fail <= array_fail;
              rsp_row <= current_row;
              if (current_op == OP_PROGRAM) begin
                // FAILC belongs to the earlier page still held for this die
                rsp_fail <= cache_fail;
                if (cache_fail) begin
                  rsp_row <= cache_row[current_die];
                end
                cache_valid[current_die] <= 1'b1;
                cache_row[current_die] <= current_row;
              end
              die_busy[current_die] <= 1'b0;
              older_die <= !current_die;
              state <= STATE_IDLE;
            end
          end
        end

        // close a final program with its own page
        STATE_FINAL_RESPONSE: begin
          rsp_valid <= 1'b1;
          rsp_op <= OP_PROGRAM;
          rsp_fail <= final_fail;
          rsp_die <= current_die;
          rsp_row <= current_row;
          rsp_data <= 8'h00;
          die_busy[current_die] <= 1'b0;
          older_die <= !current_die;
          state <= STATE_IDLE;
        end

        // read the field area, then move to column 0 and read the page
        STATE_READY_WAIT: begin
          if (wait_over) begin
            if (current_op == OP_READ) begin
              read_record <= 1'b1;
              state <= STATE_RECORD_READ;
            end else begin
              read_marker <= 1'b1;
              state <= STATE_MARKER_READ;
            end
          end
        end
        STATE_RECORD_READ: begin
          if (transfer_done) begin
            state <= STATE_CHANGE_COMMAND;
          end
        end
        STATE_CHANGE_COMMAND: begin
          address_index <= 3'd0;
          state <= STATE_CHANGE_ADDRESS;
        end
        STATE_CHANGE_ADDRESS: begin
          if (address_index == 3'd1) begin
            state <= STATE_CHANGE_CONFIRM;
          end else begin
            address_index <= address_index + 3'd1;
          end
        end
        STATE_CHANGE_CONFIRM: begin
          wait_count <= 6'(CHANGE_WAIT - 1);
          state <= STATE_CHANGE_WAIT;
        end
        STATE_CHANGE_WAIT: begin
          if (wait_over) begin
            read_page <= 1'b1;
            state <= STATE_PAGE_READ;
          end
        end
        STATE_PAGE_READ: begin
          if (transfer_done) begin
            die_busy[current_die] <= 1'b0;
            older_die <= !current_die;
            state <= STATE_IDLE;
          end
        end

        // return the marker byte
        STATE_MARKER_READ: begin
          if (transfer_done) begin
            rsp_valid <= 1'b1;
            rsp_op <= OP_MARKER;
            rsp_fail <= 1'b0;
            rsp_die <= current_die;
            rsp_row <= current_row;
            rsp_data <= transfer_byte;
            die_busy[current_die] <= 1'b0;
            older_die <= !current_die;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
