// AXI4-Lite register file
module reg_file
  import nvc_pkg::*;
(
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  output logic [2:0]   ppb_log2,
  output logic [12:0]  arm_blocks,
  output logic [13:0]  scan_blocks,
  output logic [31:0]  age,
  output logic [31:0]  restore_length,

  output logic         host_request,
  output logic [1:0]   host_kind,
  output logic [3:0]   host_command,
  output logic [2:0]   host_map_die,
  output logic [7:0]   host_map_word,
  output logic [31:0]  host_map_wdata,
  input  logic         host_done,
  input  logic         host_error,
  input  logic [31:0]  host_rdata,
  output logic         peak_clear,

  input  logic [8:0]   events,
  input  logic [31:0]  core_age,
  input  logic [2:0]   state_code,
  input  logic         armed,
  input  logic         busy,
  input  logic [3:0]   solver_overrun,
  input  logic [31:0]  dump_beats,
  input  logic [31:0]  restore_beats,
  input  logic [31:0]  corrected_bits,
  input  logic [31:0]  uncorrectable_sectors,
  input  logic [31:0]  program_fails,
  input  logic [31:0]  last_fail,
  input  logic [31:0]  unconfirmed_pages,
  input  logic [31:0]  stripes,
  input  logic [9:0]   fill_peak,
  input  logic [111:0] erase_limits
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] KIND_CONTROL = 2'd0;
  localparam logic [1:0] KIND_MAP_READ = 2'd1;
  localparam logic [1:0] KIND_MAP_WRITE = 2'd2;

  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CAPABILITY = 6'h01;
  localparam logic [5:0] REG_CONTROL = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h04;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h05;
  localparam logic [5:0] REG_GEOMETRY = 6'h06;
  localparam logic [5:0] REG_ARM_BLOCKS = 6'h07;
  localparam logic [5:0] REG_SCAN_BLOCKS = 6'h08;
  localparam logic [5:0] REG_AGE = 6'h09;
  localparam logic [5:0] REG_RESTORE_LEN = 6'h0A;
  localparam logic [5:0] REG_DUMP_BEATS = 6'h0B;
  localparam logic [5:0] REG_RESTORE_BEATS = 6'h0C;
  localparam logic [5:0] REG_CORRECTED_BITS = 6'h0D;
  localparam logic [5:0] REG_UNCORRECTABLE = 6'h0E;
  localparam logic [5:0] REG_PROGRAM_FAILS = 6'h0F;
  localparam logic [5:0] REG_LAST_FAIL = 6'h10;
  localparam logic [5:0] REG_UNCONFIRMED = 6'h11;
  localparam logic [5:0] REG_FILL_PEAK = 6'h12;
  localparam logic [5:0] REG_MAP_ADDR = 6'h13;
  localparam logic [5:0] REG_MAP_DATA = 6'h14;
  localparam logic [5:0] REG_ERASE_LIMIT_SEL = 6'h15;
  localparam logic [5:0] REG_ERASE_LIMIT = 6'h16;
  localparam logic [5:0] REG_STRIPES = 6'h17;

  localparam logic [31:0] ID_VALUE = 32'h4E56_0100;
  localparam logic [31:0] CAPABILITY_VALUE = {12'd0, 8'(BCH_T), 4'(DIES), 4'(CHANNELS), 4'(CHIEN_ROOTS)};

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_EXECUTE,
    WRITE_WAIT,
    WRITE_RESPOND
  } write_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_EXECUTE,
    READ_WAIT,
    READ_RESPOND
  } read_state_t;

  // clk side of the crossing
  logic [1:0] core_release;
  logic       core_down;
  logic       request_level;
  logic       request_seen;
  logic       request_primed;
  logic       clear_level;
  logic       clear_seen;
  logic       clear_primed;
  logic [8:0] event_previous;
  logic [8:0] event_hold;
  logic       done_previous;
  logic       done_hold;

  // axil side
  logic         core_down_axil;
  logic         core_up_axil;
  write_state_t write_state;
  read_state_t  read_state;
  logic [5:0]   write_register;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic [31:0]  write_mask;
  logic [5:0]   read_register;
  logic         write_wants_core;
  logic         read_wants_core;
  logic         write_takes_core;
  logic         read_takes_core;
  logic         core_busy;

  logic [8:0]  irq_status;
  logic [8:0]  irq_enable;
  logic [2:0]  map_die;
  logic [7:0]  map_word;
  logic [2:0]  limit_select;
  logic [31:0] read_value;

  // show the core as in reset until three clocks after its release
  // The count makes even the shortest core reset last long enough for the axil side to see it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_release <= '0;
    end else if (core_release != 2'd3) begin
      core_release <= core_release + 2'd1;
    end
  end

  assign core_down = core_release != 2'd3;

  // The synchronizer carries the reset state, not the ready state, so that an access in the first
  // cycle after an axil_clk reset is not refused while the core runs.
  sync_2ff #(.WIDTH(1)) u_core_down_sync (
    .clk(axil_clk),
    .rst_n(axil_rst_n),
    .d(core_down),
    .q(core_down_axil)
  );

  assign core_up_axil = !core_down_axil;

  // turn request levels into single clk pulses
  // A level already high when the core leaves reset is ignored until it falls, so a request cut by reset is never taken.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      request_primed <= 1'b0;
      clear_seen <= 1'b0;
      clear_primed <= 1'b0;
    end else begin
      request_seen <= request_level;
      request_primed <= request_primed || !request_level;
      clear_seen <= clear_level;
      clear_primed <= clear_primed || !clear_level;
    end
  end

  assign host_request = request_level && !request_seen && request_primed;
  assign peak_clear = clear_level && !clear_seen && clear_primed;

  // stretch core pulses over one axil_clk period
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_previous <= '0;
      event_hold <= '0;
      done_previous <= 1'b0;
      done_hold <= 1'b0;
    end else begin
      event_previous <= events;
      event_hold <= events | event_previous;
      done_previous <= host_done;
      done_hold <= host_done | done_previous;
    end
  end

  // accept a write when address and data are both present
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_wants_core = write_state == WRITE_EXECUTE && core_up_axil
                         && (write_register == REG_CONTROL || write_register == REG_MAP_DATA);
  assign read_wants_core = read_state == READ_EXECUTE && core_up_axil && read_register == REG_MAP_DATA;
  assign write_takes_core = write_wants_core && !core_busy;
  assign read_takes_core = read_wants_core && !core_busy && !write_wants_core;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      write_state <= WRITE_IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      write_register <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (s_axil_awready) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            write_register <= s_axil_awaddr[7:2];
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
            write_state <= WRITE_EXECUTE;
          end else if (s_axil_awvalid && s_axil_wvalid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
          end
        end

        WRITE_EXECUTE: begin
          if (write_register == REG_CONTROL || write_register == REG_MAP_DATA) begin
            if (!core_up_axil) begin
              s_axil_bresp <= RESP_SLVERR;
              s_axil_bvalid <= 1'b1;
              write_state <= WRITE_RESPOND;
            end else if (write_takes_core) begin
              write_state <= WRITE_WAIT;
            end
          end else begin
            s_axil_bresp <= RESP_OKAY;
            s_axil_bvalid <= 1'b1;
            write_state <= WRITE_RESPOND;
          end
        end

        WRITE_WAIT: begin
          if (done_hold) begin
            s_axil_bresp <= host_error ? RESP_SLVERR : RESP_OKAY;
            s_axil_bvalid <= 1'b1;
            write_state <= WRITE_RESPOND;
          end else if (!core_up_axil) begin
            s_axil_bresp <= RESP_SLVERR;
            s_axil_bvalid <= 1'b1;
            write_state <= WRITE_RESPOND;
          end
        end

        default: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  // accept a read address
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      read_state <= READ_IDLE;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
      read_register <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (s_axil_arready) begin
            s_axil_arready <= 1'b0;
            read_register <= s_axil_araddr[7:2];
            read_state <= READ_EXECUTE;
          end else if (s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
          end
        end

        READ_EXECUTE: begin
          if (read_register == REG_MAP_DATA) begin
            if (!core_up_axil) begin
              s_axil_rresp <= RESP_SLVERR;
              s_axil_rdata <= '0;
              s_axil_rvalid <= 1'b1;
              read_state <= READ_RESPOND;
            end else if (read_takes_core) begin
              read_state <= READ_WAIT;
            end
          end else begin
            s_axil_rresp <= RESP_OKAY;
            s_axil_rdata <= read_value;
            s_axil_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end
        end

        READ_WAIT: begin
          if (done_hold) begin
            s_axil_rresp <= host_error ? RESP_SLVERR : RESP_OKAY;
            s_axil_rdata <= host_error ? 32'd0 : host_rdata;
            s_axil_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end else if (!core_up_axil) begin
            s_axil_rresp <= RESP_SLVERR;
            s_axil_rdata <= '0;
            s_axil_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end
        end

        default: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // send one request to the core at a time
  // The write data and strobes stay in their registers until the response, so they go to the core as they are.
  assign host_command = write_data[3:0] & {4{write_strobe[0]}};
  assign host_map_wdata = write_data;

  assign core_busy = write_state == WRITE_WAIT || read_state == READ_WAIT;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      request_level <= 1'b0;
      host_kind <= KIND_CONTROL;
      host_map_die <= '0;
      host_map_word <= '0;
    end else begin
      request_level <= write_takes_core || read_takes_core;
      if (write_takes_core) begin
        host_kind <= (write_register == REG_CONTROL) ? KIND_CONTROL : KIND_MAP_WRITE;
        host_map_die <= map_die;
        host_map_word <= map_word;
      end else if (read_takes_core) begin
        host_kind <= KIND_MAP_READ;
        host_map_die <= map_die;
        host_map_word <= map_word;
      end
    end
  end

  // hold the writable registers
  logic register_write;
  logic age_write;

  assign register_write = write_state == WRITE_EXECUTE;
  assign age_write = register_write && write_register == REG_AGE;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      irq_enable <= '0;
      ppb_log2 <= 3'd7;
      arm_blocks <= 13'd8191;
      scan_blocks <= 14'd8192;
      restore_length <= '0;
      map_die <= '0;
      map_word <= '0;
      limit_select <= '0;
      clear_level <= 1'b0;
    end else begin
      clear_level <= register_write && write_register == REG_FILL_PEAK;
      if (register_write) begin
        case (write_register)
          REG_IRQ_ENABLE: irq_enable <= (irq_enable & ~write_mask[8:0]) | (write_data[8:0] & write_mask[8:0]);
          REG_GEOMETRY: begin
            if (write_strobe[0]) begin
              ppb_log2 <= (write_data[2:1] == '0) ? 3'd2 : write_data[2:0];
            end
          end
          REG_ARM_BLOCKS: arm_blocks <= (arm_blocks & ~write_mask[12:0]) | (write_data[12:0] & write_mask[12:0]);
          REG_SCAN_BLOCKS: scan_blocks <= (scan_blocks & ~write_mask[13:0]) | (write_data[13:0] & write_mask[13:0]);
          REG_RESTORE_LEN: restore_length <= (restore_length & ~write_mask) | (write_data & write_mask);
          REG_MAP_ADDR: begin
            map_word <= write_strobe[0] ? write_data[7:0] : map_word;
            map_die <= write_strobe[1] ? write_data[10:8] : map_die;
          end
          REG_ERASE_LIMIT_SEL: limit_select <= write_strobe[0] ? write_data[2:0] : limit_select;
          default: begin
          end
        endcase
      end
    end
  end

  // take the next AGE from the core at the end of a dump, which wins over a host write
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      age <= '0;
    end else if (event_hold[2]) begin
      age <= core_age;
    end else if (age_write) begin
      age <= (age & ~write_mask) | (write_data & write_mask);
    end
  end

  // collect interrupt causes, write one to clear
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (register_write && write_register == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~(write_data[8:0] & write_mask[8:0])) | event_hold;
      end else begin
        irq_status <= irq_status | event_hold;
      end
      irq <= (irq_status & irq_enable) != '0;
    end
  end

  // select the register to read
  always_comb begin
    case (read_register)
      REG_ID: read_value = ID_VALUE;
      REG_CAPABILITY: read_value = CAPABILITY_VALUE;
      REG_STATUS: read_value = {25'd0, solver_overrun != '0, !core_up_axil, busy && core_up_axil, armed, state_code};
      REG_IRQ_STATUS: read_value = {23'd0, irq_status};
      REG_IRQ_ENABLE: read_value = {23'd0, irq_enable};
      REG_GEOMETRY: read_value = {29'd0, ppb_log2};
      REG_ARM_BLOCKS: read_value = {19'd0, arm_blocks};
      REG_SCAN_BLOCKS: read_value = {18'd0, scan_blocks};
      REG_AGE: read_value = age;
      REG_RESTORE_LEN: read_value = restore_length;
      REG_DUMP_BEATS: read_value = dump_beats;
      REG_RESTORE_BEATS: read_value = restore_beats;
      REG_CORRECTED_BITS: read_value = corrected_bits;
      REG_UNCORRECTABLE: read_value = uncorrectable_sectors;
      REG_PROGRAM_FAILS: read_value = program_fails;
      REG_LAST_FAIL: read_value = last_fail;
      REG_UNCONFIRMED: read_value = unconfirmed_pages;
      REG_FILL_PEAK: read_value = {22'd0, fill_peak};
      REG_MAP_ADDR: read_value = {21'd0, map_die, map_word};
      REG_ERASE_LIMIT_SEL: read_value = {29'd0, limit_select};
      REG_ERASE_LIMIT: read_value = {18'd0, erase_limits[14*limit_select +: 14]};
      REG_STRIPES: read_value = stripes;
      default: read_value = '0;
    endcase
  end

endmodule
