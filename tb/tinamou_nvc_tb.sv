// Tinamou-NVC top-level testbench
module tinamou_nvc_tb;

  import bch_model_pkg::*;
  import format_model_pkg::*;

  // register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CAPABILITY = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h10;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h14;
  localparam logic [7:0] REG_GEOMETRY = 8'h18;
  localparam logic [7:0] REG_ARM_BLOCKS = 8'h1C;
  localparam logic [7:0] REG_SCAN_BLOCKS = 8'h20;
  localparam logic [7:0] REG_AGE = 8'h24;
  localparam logic [7:0] REG_RESTORE_LEN = 8'h28;
  localparam logic [7:0] REG_DUMP_BEATS = 8'h2C;
  localparam logic [7:0] REG_RESTORE_BEATS = 8'h30;
  localparam logic [7:0] REG_CORRECTED_BITS = 8'h34;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h38;
  localparam logic [7:0] REG_PROGRAM_FAILS = 8'h3C;
  localparam logic [7:0] REG_LAST_FAIL = 8'h40;
  localparam logic [7:0] REG_UNCONFIRMED = 8'h44;
  localparam logic [7:0] REG_FILL_PEAK = 8'h48;
  localparam logic [7:0] REG_MAP_ADDR = 8'h4C;
  localparam logic [7:0] REG_MAP_DATA = 8'h50;
  localparam logic [7:0] REG_ERASE_LIMIT_SEL = 8'h54;
  localparam logic [7:0] REG_ERASE_LIMIT = 8'h58;
  localparam logic [7:0] REG_STRIPES = 8'h5C;

  // CONTROL and IRQ bits
  localparam logic [31:0] CONTROL_SCAN = 32'h1;
  localparam logic [31:0] CONTROL_ARM = 32'h2;
  localparam logic [31:0] CONTROL_RESTORE = 32'h4;
  localparam logic [31:0] CONTROL_ABORT = 32'h8;
  localparam logic [31:0] IRQ_SCAN_DONE = 32'h001;
  localparam logic [31:0] IRQ_ARM_DONE = 32'h002;
  localparam logic [31:0] IRQ_DUMP_DONE = 32'h004;
  localparam logic [31:0] IRQ_RESTORE_DONE = 32'h008;
  localparam logic [31:0] IRQ_UNCORRECTABLE = 32'h010;
  localparam logic [31:0] IRQ_PROGRAM_FAIL = 32'h020;
  localparam logic [31:0] IRQ_UNCONFIRMED = 32'h040;
  localparam logic [31:0] IRQ_VAULT_FULL = 32'h080;
  localparam logic [31:0] IRQ_IGNORED = 32'h100;
  localparam logic [31:0] IRQ_ALL = 32'h1FF;
  localparam int IRQ_IGNORED_BIT = 8;

  // STATUS states
  localparam int STATE_IDLE = 0;
  localparam int STATE_SCAN = 1;
  localparam int STATE_ARM = 2;
  localparam int STATE_DUMP = 3;
  localparam int STATE_RESTORE = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int DIES = 8;
  localparam int MAP_BLOCKS = 64;

  typedef logic [7:0] page_t [PAGE_COLUMNS];

  // clocks and resets
  real period_ns = 7.5;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic power_fail = 1'b0;
  longint cycle = 0;

  // streams
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;

  // AXI4-Lite
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;

  // NAND channels
  logic [1:0] ch_ce_n [4];
  logic       ch_cle [4];
  logic       ch_ale [4];
  logic       ch_we_n [4];
  logic       ch_re_n [4];
  logic       ch_wp_n [4];
  logic [7:0] ch_dq_out [4];
  logic       ch_dq_oe [4];
  logic       ch_dqs_oe [4];
  logic [7:0] ch_dq_in [4];
  logic       ch_dq_in_valid [4];
  logic [1:0] ch_rb_n [4];
  logic       bus_check = 1'b0;

  tinamou_nvc dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .power_fail(power_fail),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(24'h0),
    .scan_out(),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .ch0_ce_n(ch_ce_n[0]),
    .ch0_cle(ch_cle[0]),
    .ch0_ale(ch_ale[0]),
    .ch0_we_n(ch_we_n[0]),
    .ch0_re_n(ch_re_n[0]),
    .ch0_wp_n(ch_wp_n[0]),
    .ch0_dq_out(ch_dq_out[0]),
    .ch0_dq_oe(ch_dq_oe[0]),
    .ch0_dqs_oe(ch_dqs_oe[0]),
    .ch0_dq_in(ch_dq_in[0]),
    .ch0_dq_in_valid(ch_dq_in_valid[0]),
    .ch0_rb_n(ch_rb_n[0]),
    .ch1_ce_n(ch_ce_n[1]),
    .ch1_cle(ch_cle[1]),
    .ch1_ale(ch_ale[1]),
    .ch1_we_n(ch_we_n[1]),
    .ch1_re_n(ch_re_n[1]),
    .ch1_wp_n(ch_wp_n[1]),
    .ch1_dq_out(ch_dq_out[1]),
    .ch1_dq_oe(ch_dq_oe[1]),
    .ch1_dqs_oe(ch_dqs_oe[1]),
    .ch1_dq_in(ch_dq_in[1]),
    .ch1_dq_in_valid(ch_dq_in_valid[1]),
    .ch1_rb_n(ch_rb_n[1]),
    .ch2_ce_n(ch_ce_n[2]),
    .ch2_cle(ch_cle[2]),
    .ch2_ale(ch_ale[2]),
    .ch2_we_n(ch_we_n[2]),
    .ch2_re_n(ch_re_n[2]),
    .ch2_wp_n(ch_wp_n[2]),
    .ch2_dq_out(ch_dq_out[2]),
    .ch2_dq_oe(ch_dq_oe[2]),
    .ch2_dqs_oe(ch_dqs_oe[2]),
    .ch2_dq_in(ch_dq_in[2]),
    .ch2_dq_in_valid(ch_dq_in_valid[2]),
    .ch2_rb_n(ch_rb_n[2]),
    .ch3_ce_n(ch_ce_n[3]),
    .ch3_cle(ch_cle[3]),
    .ch3_ale(ch_ale[3]),
    .ch3_we_n(ch_we_n[3]),
    .ch3_re_n(ch_re_n[3]),
    .ch3_wp_n(ch_wp_n[3]),
    .ch3_dq_out(ch_dq_out[3]),
    .ch3_dq_oe(ch_dq_oe[3]),
    .ch3_dqs_oe(ch_dqs_oe[3]),
    .ch3_dq_in(ch_dq_in[3]),
    .ch3_dq_in_valid(ch_dq_in_valid[3]),
    .ch3_rb_n(ch_rb_n[3])
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    nand_channel_model #(.CHANNEL(c)) u_nand (
      .clk(clk),
      .bus_check(bus_check),
      .ce_n(ch_ce_n[c]),
      .cle(ch_cle[c]),
      .ale(ch_ale[c]),
      .we_n(ch_we_n[c]),
      .re_n(ch_re_n[c]),
      .wp_n(ch_wp_n[c]),
      .dq_out(ch_dq_out[c]),
      .dq_oe(ch_dq_oe[c]),
      .dqs_oe(ch_dqs_oe[c]),
      .dq_in(ch_dq_in[c]),
      .dq_in_valid(ch_dq_in_valid[c]),
      .rb_n(ch_rb_n[c])
    );
  end

  axil_master u_axil (
    .clk(axil_clk),
    .rst_n(axil_rst_n),
    .awaddr(s_axil_awaddr),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .bresp(s_axil_bresp),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .araddr(s_axil_araddr),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready)
  );

  axis_source u_source (
    .clk(clk),
    .tdata(s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tlast(s_axis_tlast),
    .tready(s_axis_tready)
  );

  axis_sink u_sink (
    .clk(clk),
    .tdata(m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tlast(m_axis_tlast),
    .tready(m_axis_tready)
  );

  // die access by number (channel * 2 + die)
  `define DIE_DO(index, action) \
    case (index) \
      0: g_channel[0].u_nand.u_die0.action; \
      1: g_channel[0].u_nand.u_die1.action; \
      2: g_channel[1].u_nand.u_die0.action; \
      3: g_channel[1].u_nand.u_die1.action; \
      4: g_channel[2].u_nand.u_die0.action; \
      5: g_channel[2].u_nand.u_die1.action; \
      6: g_channel[3].u_nand.u_die0.action; \
      default: g_channel[3].u_nand.u_die1.action; \
    endcase

  `define DIE_GET(index, target, expression) \
    case (index) \
      0: target = g_channel[0].u_nand.u_die0.expression; \
      1: target = g_channel[0].u_nand.u_die1.expression; \
      2: target = g_channel[1].u_nand.u_die0.expression; \
      3: target = g_channel[1].u_nand.u_die1.expression; \
      4: target = g_channel[2].u_nand.u_die0.expression; \
      5: target = g_channel[2].u_nand.u_die1.expression; \
      6: target = g_channel[3].u_nand.u_die0.expression; \
      default: target = g_channel[3].u_nand.u_die1.expression; \
    endcase

  `define CHANNEL_DO(index, action) \
    case (index) \
      0: g_channel[0].u_nand.action; \
      1: g_channel[1].u_nand.action; \
      2: g_channel[2].u_nand.action; \
      default: g_channel[3].u_nand.action; \
    endcase

  // run settings
  string run_name = "workload";
  string test_name = "workload";
  string test_label = "";
  int unsigned seed = 1;
  int ppb_log2 = 2;

  // NAND times in microseconds
  real t_prog_us = 100.0;
  real t_cbsy_us = 2.0;
  real t_r_us = 25.0;
  real t_bers_us = 150.0;
  real t_rst_us = 1.0;
  real t_feat_us = 1.0;
  int latency_min = 4;
  int latency_max = 4;

  // expected bad-block map, die by block
  bit bad_block [DIES][MAP_BLOCKS];

  // stream of the last dump
  logic [63:0] stream [$];
  int dump_beats = 0;
  int dump_stripes = 0;
  logic [31:0] dump_age = 32'h0;

  // pages of the last dump that are not expected intact, by stripe * 4 + channel
  bit lost_page [int];

  // heavy sectors by page key * 16 + sector: lost when the model flags them, else expected as it decodes them
  bit lost_sector [int];
  bit raw_sector [int];
  page_t raw_page [int];

  logic [31:0] irq_seen = 32'h0;
  int failures = 0;
  stripe_beats_t stripe_work;
  stripe_lanes_t lanes_work;
  page_image_t image_work;
  page_t page_work;

  // Delays below follow +period_ns, so Verilator cannot see that they are never zero.
  /* verilator lint_off ZERODLY */

  // clocks: axil_clk rises with every second rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // lower both reset pins at power-up
  // A simulator acts on an asynchronous reset only at its edge, and from a random start the synchronizers'
  // outputs may already sit low. The bench therefore starts with test_mode high, which passes both pins
  // straight to every internal reset, and lowers the pins 1 ns in, before the first clock edge, so that
  // every reset net falls. Without it, blocks behind a clock gate that is closed during reset kept their
  // start values (the encoder's remainder gave a wrong first parity byte).
  initial begin
    #1;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #0.5;
    test_mode = 1'b0;
  end

  // wait part of a clock period
  task automatic wait_fraction(input real fraction);
    #(period_ns * fraction);
  endtask

  /* verilator lint_on ZERODLY */

  // count clocks
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // record a failure and go on, so that one run reports every fault it can reach
  string first_failure = "";
  int deferred_failures = 0;
  string phase = "start";

  function automatic void flag(input string reason);
    $display("ERROR: %s%s (clock %0d)", test_label, reason, cycle);
    if (deferred_failures == 0) begin
      first_failure = {test_label, reason};
    end
    deferred_failures++;
  endfunction

  // The calling process must not run on after $finish, so it waits here for the end.
  task automatic fail(input string reason);
    $display("ERROR: %s%s (clock %0d)", test_label, reason, cycle);
    $display("BENCH FAIL: %s%s", test_label, reason);
    $finish;
    forever @(posedge clk);
  endtask

  function automatic void note_mismatch(input string what);
    failures++;
    if (failures <= 10) begin
      $display("ERROR: %s", what);
    end
  endfunction

  task automatic check_equal(input string what, input int seen, input int expected);
    if (seen != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
    end
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic longint clocks_of(input real microseconds);
    return longint'($ceil(microseconds * 1000.0 / period_ns));
  endfunction

  // register access through a write server and a read server, so that each call stays small
  typedef struct {
    logic [7:0]  address;
    logic [31:0] value;
    logic [3:0]  strobe;
    bit          pending;
    logic [31:0] reply;
    logic [1:0]  response;
    bit          aborted;
  } access_t;

  access_t write_slot = '{8'h00, 32'h0, 4'h0, 1'b0, 32'h0, 2'b00, 1'b0};
  access_t read_slot = '{8'h00, 32'h0, 4'h0, 1'b0, 32'h0, 2'b00, 1'b0};

  always begin
    wait (write_slot.pending);
    u_axil.write(write_slot.address, write_slot.value, write_slot.strobe, write_slot.response, write_slot.aborted);
    write_slot.pending = 1'b0;
  end

  always begin
    wait (read_slot.pending);
    u_axil.read(read_slot.address, read_slot.reply, read_slot.response, read_slot.aborted);
    read_slot.pending = 1'b0;
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            input logic [3:0] strobe, output logic [31:0] data, output logic [1:0] response,
                            output bit aborted);
    if (write) begin
      wait (!write_slot.pending);
      write_slot.address = address;
      write_slot.value = value;
      write_slot.strobe = strobe;
      write_slot.pending = 1'b1;
      wait (!write_slot.pending);
      data = 32'h0;
      response = write_slot.response;
      aborted = write_slot.aborted;
    end else begin
      wait (!read_slot.pending);
      read_slot.address = address;
      read_slot.pending = 1'b1;
      wait (!read_slot.pending);
      data = read_slot.reply;
      response = read_slot.response;
      aborted = read_slot.aborted;
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    reg_access(1'b1, address, value, 4'hF, data, response, aborted);
    if (aborted || response != RESP_OKAY) begin
      fail($sformatf("write of %08h to register %02h: response %b%s", value, address, response,
                     aborted ? ", aborted" : ""));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit aborted;
    reg_access(1'b0, address, 32'h0, 4'h0, value, response, aborted);
    if (aborted || response != RESP_OKAY) begin
      fail($sformatf("read of register %02h: response %b%s", address, response, aborted ? ", aborted" : ""));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (register %02h) reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic read_state(output int state, output logic [31:0] status);
    reg_read(REG_STATUS, status);
    state = int'(status[2:0]);
  endtask

  // wait for interrupt bits; every bit read is cleared and kept in irq_seen
  task automatic wait_irq(input logic [31:0] mask, input longint limit, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      if (irq) begin
        reg_read(REG_IRQ_STATUS, status);
        irq_seen |= status;
        if (status != 0) begin
          reg_write(REG_IRQ_STATUS, status);
        end
        if ((status & mask) != 0) begin
          return;
        end
      end
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no interrupt %03h within %0d clocks", what, mask, limit));
      end
    end
  endtask

  task automatic wait_state(input int state, input longint limit, input string what);
    int seen;
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_state(seen, status);
      if (seen == state) begin
        return;
      end
      wait_clocks(50);
      if (cycle - start > limit) begin
        fail($sformatf("%s: state %0d not reached, still %0d", what, state, seen));
      end
    end
  endtask

  // smallest NAND interface intervals over all dies
  task automatic report_interface_timing();
    longint seen [4];
    seen = '{1000000, 1000000, 1000000, 1000000};
    for (int d = 0; d < DIES; d++) begin
      longint value;
      `DIE_GET(d, value, seen_adl)
      seen[0] = value < seen[0] ? value : seen[0];
      `DIE_GET(d, value, seen_whr)
      seen[1] = value < seen[1] ? value : seen[1];
      `DIE_GET(d, value, seen_ccs)
      seen[2] = value < seen[2] ? value : seen[2];
      `DIE_GET(d, value, seen_rr)
      seen[3] = value < seen[3] ? value : seen[3];
    end
    $display("NAND timing, smallest seen in clocks (none seen: -): tADL %s, tWHR %s, tCCS %s, tRR from the pin %s",
             seen[0] < 1000000 ? $sformatf("%0d", seen[0]) : "-", seen[1] < 1000000 ? $sformatf("%0d", seen[1]) : "-",
             seen[2] < 1000000 ? $sformatf("%0d", seen[2]) : "-", seen[3] < 1000000 ? $sformatf("%0d", seen[3]) : "-");
  endtask

  // NAND model settings
  task automatic set_nand_times();
    for (int d = 0; d < DIES; d++) begin
      `DIE_DO(d, t_prog = clocks_of(t_prog_us))
      `DIE_DO(d, t_cbsy = clocks_of(t_cbsy_us))
      `DIE_DO(d, t_r = clocks_of(t_r_us))
      `DIE_DO(d, t_bers = clocks_of(t_bers_us))
      `DIE_DO(d, t_rst = clocks_of(t_rst_us))
      `DIE_DO(d, t_feat = clocks_of(t_feat_us))
      `DIE_DO(d, clock_ns = period_ns)
      `DIE_DO(d, pages_per_block = 1 << ppb_log2)
    end
    for (int c = 0; c < 4; c++) begin
      `CHANNEL_DO(c, latency_min = latency_min)
      `CHANNEL_DO(c, latency_max = latency_max)
    end
    $display("NAND model: tPROG %.1f us, tCBSY %.1f us, tR %.1f us, tBERS %.1f us, tRST %.1f us, tFEAT %.1f us, data-out latency %0d to %0d clocks, %0d pages a block",
             t_prog_us, t_cbsy_us, t_r_us, t_bers_us, t_rst_us, t_feat_us, latency_min, latency_max, 1 << ppb_log2);
  endtask

  task automatic set_codeword_flips(input int count, input bit random_count);
    for (int d = 0; d < DIES; d++) begin
      `DIE_DO(d, codeword_flips = count)
      `DIE_DO(d, codeword_flips_random = random_count)
    end
  endtask

  task automatic clear_probes();
    for (int d = 0; d < DIES; d++) begin
      `DIE_DO(d, clear_probes())
    end
  endtask

  // hold both domains in reset from power-up and bring the core up
  task automatic power_on();
    power_fail = 1'b0;
    wait_clocks(4);
    bus_check = 1'b1;
    wait_clocks(20);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_core_ready(20_000);
  endtask

  task automatic wait_core_ready(input longint limit);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[5] && !status[4]) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("the core stays in reset or busy, STATUS %08h", status));
      end
    end
  endtask

  // write map words 0 and 1 of every die from bad_block, then read them back
  task automatic load_map();
    for (int d = 0; d < DIES; d++) begin
      for (int word = 0; word < MAP_BLOCKS / 32; word++) begin
        logic [31:0] value;
        for (int b = 0; b < 32; b++) begin
          value[b] = bad_block[d][32*word+b];
        end
        reg_write(REG_MAP_ADDR, (d << 8) | word);
        reg_write(REG_MAP_DATA, value);
      end
    end
    for (int d = 0; d < DIES; d++) begin
      for (int word = 0; word < MAP_BLOCKS / 32; word++) begin
        logic [31:0] value;
        read_map_word(d, word, value);
        for (int b = 0; b < 32; b++) begin
          if (value[b] != bad_block[d][32*word+b]) begin
            fail($sformatf("map word %0d of die %0d reads %08h after it was written", word, d, value));
          end
        end
      end
    end
  endtask

  task automatic read_map_word(input int die_index, input int word, output logic [31:0] value);
    reg_write(REG_MAP_ADDR, (die_index << 8) | word);
    reg_read(REG_MAP_DATA, value);
  endtask

  task automatic configure();
    reg_write(REG_GEOMETRY, ppb_log2);
    reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    irq_seen = 0;
  endtask

  // physical block of logical block lbn on a die
  function automatic int good_block(input int die_index, input int lbn);
    int found;
    found = 0;
    for (int block = 0; block < MAP_BLOCKS; block++) begin
      if (!bad_block[die_index][block]) begin
        if (found == lbn) begin
          return block;
        end
        found++;
      end
    end
    return -1;
  endfunction

  function automatic int stripe_row(input int stripe, input int channel, output int die_index);
    int die;
    int lbn;
    int page;
    stripe_location(stripe, ppb_log2, die, lbn, page);
    die_index = channel * 2 + die;
    return (good_block(die_index, lbn) << 8) | page;
  endfunction

  // stream contents
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic void make_stream(input int beats, input bit zeros);
    stream.delete();
    for (int i = 0; i < beats; i++) begin
      stream.push_back(zeros ? 64'h0 : mix64({seed, 32'(i)}));
    end
  endfunction

  function automatic logic [63:0] restored_beat(input int index);
    return index < dump_beats ? stream[index] : 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  // arm the vault
  task automatic arm(input int blocks);
    phase = "arm";
    reg_write(REG_ARM_BLOCKS, blocks);
    reg_write(REG_CONTROL, CONTROL_ARM);
    wait_irq(IRQ_ARM_DONE, 64'd4_000_000, "arm");
  endtask

  // offer the stream and raise power_fail
  task automatic start_dump(input int beats, input bit zeros, input int gap_percent);
    offer_dump(beats, zeros, gap_percent);
    phase = "dump";
    power_fail = 1'b1;
  endtask

  // offer the stream without power_fail
  task automatic offer_dump(input int beats, input bit zeros, input int gap_percent);
    logic [31:0] age;
    make_stream(beats, zeros);
    dump_beats = beats;
    dump_stripes = (beats + STRIPE_BEATS - 1) / STRIPE_BEATS;
    reg_read(REG_AGE, age);
    dump_age = age;
    lost_page.delete();
    lost_sector.delete();
    raw_sector.delete();
    raw_page.delete();
    u_source.gap_percent = gap_percent;
    for (int i = 0; i < beats; i++) begin
      u_source.push(stream[i], i == beats - 1);
    end
  endtask

  task automatic finish_dump();
    wait_irq(IRQ_DUMP_DONE, 64'd4_000_000, "dump");
    power_fail = 1'b0;
    check_arrays_idle("dump done");
    if (u_source.beats.size() != 0) begin
      fail($sformatf("dump done with %0d beats not taken", u_source.beats.size()));
    end
  endtask

  // every program of a dump has ended when the dump reports done
  task automatic check_arrays_idle(input string what);
    int busy_dies;
    busy_dies = 0;
    for (int d = 0; d < DIES; d++) begin
      string busy;
      `DIE_GET(d, busy, program_in_flight())
      if (busy != "") begin
        $display("ERROR: %s while channel %0d die %0d still programs: %s", what, d / 2, d % 2, busy);
        busy_dies++;
      end
    end
    if (busy_dies > 0) begin
      flag($sformatf("%s while %0d dies still program", what, busy_dies));
      for (int d = 0; d < DIES; d++) begin
        string busy;
        do begin
          wait_clocks(100);
          `DIE_GET(d, busy, program_in_flight())
        end while (busy != "");
      end
    end
  endtask

  task automatic dump(input int beats, input bit zeros, input int gap_percent);
    start_dump(beats, zeros, gap_percent);
    finish_dump();
  endtask

  task automatic check_dump_registers();
    reg_expect(REG_DUMP_BEATS, dump_beats, "DUMP_BEATS");
    reg_expect(REG_STRIPES, dump_stripes, "STRIPES");
    reg_expect(REG_AGE, dump_age + 1, "AGE after a dump");
  endtask

  // compare every page of the last dump with the model's page image
  task automatic check_nand_images();
    int checked;
    checked = 0;
    failures = 0;
    for (int stripe = 0; stripe < dump_stripes; stripe++) begin
      int used;
      used = dump_beats - stripe * STRIPE_BEATS;
      for (int b = 0; b < STRIPE_BEATS; b++) begin
        stripe_work[b] = (b < used) ? stream[stripe * STRIPE_BEATS + b] : 64'hFFFF_FFFF_FFFF_FFFF;
      end
      stripe_split(stripe_work, used, lanes_work);
      for (int c = 0; c < 4; c++) begin
        int die_index;
        int row;
        int die;
        int lbn;
        int page;
        page_data_t data;
        record_t record;
        if (lost_page.exists(stripe * 4 + c)) begin
          continue;
        end
        row = stripe_row(stripe, c, die_index);
        stripe_location(stripe, ppb_log2, die, lbn, page);
        data = lanes_work[c];
        record = record_make(16'(lbn), dump_age, stripe_flags(stripe == dump_stripes - 1));
        page_build(data, record, image_work);
        `DIE_DO(die_index, read_page(row, page_work))
        for (int column = 0; column < PAGE_COLUMNS; column++) begin
          if (page_work[column] !== image_work[column]) begin
            note_mismatch($sformatf("NAND ch%0d die%0d row %06h column %0d holds %02h, expected %02h",
                                    c, die, row, column, page_work[column], image_work[column]));
            break;
          end
        end
        checked++;
      end
    end
    if (failures > 0) begin
      flag($sformatf("%0d NAND pages differ from the page format", failures));
    end
    $display("checked %0d NAND pages against the page format", checked);
  endtask

  // count the pages programmed on each die since the log was cleared
  task automatic check_program_count(input int extra_die, input int extra);
    for (int d = 0; d < DIES; d++) begin
      int programs;
      int expected;
      expected = 0;
      for (int stripe = 0; stripe < dump_stripes; stripe++) begin
        if (stripe % 2 == d % 2) begin
          expected++;
        end
      end
      if (d == extra_die) begin
        expected += extra;
      end
      `DIE_GET(d, programs, program_log.size())
      if (programs != expected) begin
        flag($sformatf("%0d pages programmed on die %0d, expected %0d", programs, d, expected));
      end
    end
  endtask

  task automatic clear_logs();
    for (int d = 0; d < DIES; d++) begin
      `DIE_DO(d, program_log.delete())
      `DIE_DO(d, program_log_at.delete())
      `DIE_DO(d, erase_log.delete())
      `DIE_DO(d, erase_log_at.delete())
      `DIE_DO(d, start_log.delete())
      `DIE_DO(d, start_log_at.delete())
      `DIE_DO(d, start_log_row.delete())
      `DIE_DO(d, start_log_column.delete())
    end
  endtask

  // run a restore and wait for it to end
  task automatic restore(input int length);
    phase = "restore";
    u_sink.clear();
    reg_write(REG_AGE, dump_age);
    reg_write(REG_RESTORE_LEN, length);
    reg_write(REG_CONTROL, CONTROL_RESTORE);
    wait_irq(IRQ_RESTORE_DONE, 64'd4_000_000, "restore");
  endtask

  function automatic int expected_restore_beats(input int length);
    int whole;
    whole = dump_stripes * STRIPE_BEATS;
    return (length != 0 && length < whole) ? length : whole;
  endfunction

  // compare the restored stream, lane by lane
  task automatic check_restore(input int length);
    int expected_beats;
    expected_beats = expected_restore_beats(length);
    wait_clocks(300);
    failures = 0;
    if (u_sink.beats.size() != expected_beats) begin
      fail($sformatf("restore sent %0d beats, expected %0d", u_sink.beats.size(), expected_beats));
    end
    for (int i = 0; i < expected_beats; i++) begin
      logic [63:0] expected;
      logic [63:0] mask;
      int stripe;
      stripe = i / STRIPE_BEATS;
      expected = restored_beat(i);
      mask = '1;
      for (int c = 0; c < 4; c++) begin
        int key;
        key = stripe * 4 + c;
        if (lost_page.exists(key) || lost_sector.exists(key * 16 + (i % STRIPE_BEATS) / 256)) begin
          mask[16*c +: 16] = 16'h0;
        end else if (raw_page.exists(key)) begin
          int offset;
          int sector;
          offset = 2 * (i % STRIPE_BEATS);
          sector = offset / SECTOR_BYTES;
          if (raw_sector.exists(key * 16 + sector)) begin
            expected[16*c +: 8] = raw_page[key][codeword_column(sector, offset % SECTOR_BYTES)];
            expected[16*c+8 +: 8] = raw_page[key][codeword_column(sector, offset % SECTOR_BYTES + 1)];
          end
        end
      end
      if (((u_sink.beats[i] ^ expected) & mask) != 0) begin
        note_mismatch($sformatf("restored beat %0d is %016h, expected %016h (mask %016h)",
                                i, u_sink.beats[i], expected, mask));
      end
      if (u_sink.lasts[i] != (i == expected_beats - 1)) begin
        note_mismatch($sformatf("restored beat %0d has tlast %0d", i, u_sink.lasts[i]));
      end
    end
    if (failures > 0) begin
      flag($sformatf("%0d restored beats differ", failures));
    end else begin
      $display("restore of %0d beats matches the dump", expected_beats);
    end
    reg_expect(REG_RESTORE_BEATS, expected_beats, "RESTORE_BEATS");
  endtask

  // data-bit errors of the sectors whose last data byte falls within the first beats sent
  function automatic int sent_data_flips(input int beats);
    int total;
    total = 0;
    for (int stripe = 0; stripe < dump_stripes; stripe++) begin
      for (int c = 0; c < 4; c++) begin
        int die_index;
        int row;
        row = stripe_row(stripe, c, die_index);
        for (int s = 0; s < SECTORS; s++) begin
          int flips;
          bit logged;
          if (stripe * STRIPE_BEATS + 256 * s + 255 >= beats) begin
            continue;
          end
          `DIE_GET(die_index, logged, sector_data_flips.exists(row * SECTORS + s))
          if (logged) begin
            `DIE_GET(die_index, flips, sector_data_flips[row * SECTORS + s])
            total += flips;
          end
        end
      end
    end
    return total;
  endfunction

  task automatic expect_irq(input logic [31:0] bits, input bit present, input string what);
    if (((irq_seen & bits) != 0) != present) begin
      flag($sformatf("%s: interrupt %03h %s", what, bits, present ? "not raised" : "raised"));
    end
  endtask

  // per-channel rates over every bus byte, in bytes a clock
  task automatic report_rates(input bit dump_side, output real slowest);
    string side;
    side = "restore";
    if (dump_side) begin
      side = "dump";
    end
    slowest = 1.0e9;
    for (int c = 0; c < 4; c++) begin
      longint first;
      longint last;
      longint bytes;
      real rate;
      first = -1;
      last = -1;
      bytes = 0;
      for (int d = 2 * c; d < 2 * c + 2; d++) begin
        longint die_first;
        longint die_last;
        longint die_bytes;
        if (dump_side) begin
          `DIE_GET(d, die_first, data_in_first)
          `DIE_GET(d, die_last, data_in_last)
          `DIE_GET(d, die_bytes, data_in_bytes)
        end else begin
          `DIE_GET(d, die_first, data_out_first)
          `DIE_GET(d, die_last, data_out_last)
          `DIE_GET(d, die_bytes, data_out_bytes)
        end
        if (die_first >= 0 && (first < 0 || die_first < first)) begin
          first = die_first;
        end
        if (die_last > last) begin
          last = die_last;
        end
        bytes += die_bytes;
      end
      rate = real'(bytes) / real'(last - first + 1);
      $display("%s rate, channel %0d: %0d bus bytes in %0d clocks, %.4f bytes a clock, %.1f MB/s",
               side, c, bytes, last - first + 1, rate, rate * 1000.0 / period_ns);
      if (rate < slowest) begin
        slowest = rate;
      end
    end
  endtask

  function automatic longint worst_interval(input bit dump_side);
    longint worst;
    longint value;
    worst = 0;
    for (int d = 0; d < DIES; d++) begin
      if (dump_side) begin
        `DIE_GET(d, value, cw_in_worst)
      end else begin
        `DIE_GET(d, value, cw_out_worst)
      end
      if (value > worst) begin
        worst = value;
      end
    end
    return worst;
  endfunction

  task automatic check_erase_limits(input int expected [DIES]);
    for (int d = 0; d < DIES; d++) begin
      reg_write(REG_ERASE_LIMIT_SEL, d);
      reg_expect(REG_ERASE_LIMIT, expected[d], $sformatf("ERASE_LIMIT of die %0d", d));
    end
  endtask

  task automatic check_counters(input int corrected, input int uncorrectable, input int unconfirmed);
    check_counter_range(corrected, 0, uncorrectable, unconfirmed);
  endtask

  // A flagged sector may add up to 12 corrected bits, which the specification leaves open.
  task automatic check_counter_range(input int corrected, input int corrected_slack, input int uncorrectable,
                                     input int unconfirmed);
    logic [31:0] value;
    reg_read(REG_CORRECTED_BITS, value);
    if (int'(value) < corrected || int'(value) > corrected + corrected_slack) begin
      if (corrected_slack == 0) begin
        flag($sformatf("CORRECTED_BITS reads %0d, expected %0d", value, corrected));
      end else begin
        flag($sformatf("CORRECTED_BITS reads %0d, expected %0d to %0d", value, corrected,
                       corrected + corrected_slack));
      end
    end
    reg_read(REG_UNCORRECTABLE, value);
    if (value != uncorrectable) begin
      flag($sformatf("UNCORRECTABLE reads %0d, expected %0d", value, uncorrectable));
    end
    reg_read(REG_UNCONFIRMED, value);
    if (value != unconfirmed) begin
      flag($sformatf("UNCONFIRMED reads %0d, expected %0d", value, unconfirmed));
    end
  endtask

  // largest restore buffer fill of any partition since FILL_PEAK was last cleared
  int buffer_limit = 1024;

  task automatic check_buffer_peak(input string figure);
    logic [31:0] peak;
    reg_read(REG_FILL_PEAK, peak);
    $display("FIGURE %s %0d", figure, peak);
    if (peak > buffer_limit || peak < SECTOR_BYTES) begin
      fail($sformatf("restore buffer peak %0d bytes, allowed %0d to %0d", peak, SECTOR_BYTES, buffer_limit));
    end
  endtask

  // restore one stripe with the page reads of each channel a fixed number of clocks behind the channel before
  task automatic restore_staggered(input int stagger);
    for (int d = 0; d < DIES; d++) begin
      `DIE_DO(d, t_r = clocks_of(t_r_us) + stagger * (d / 2))
    end
    $display("restoring one stripe with the page reads of the channels %0d clocks apart", stagger);
    clear_probes();
    restore(STRIPE_BEATS);
    check_restore(STRIPE_BEATS);
    check_counters(sent_data_flips(expected_restore_beats(STRIPE_BEATS)), 0, 0);
  endtask

  // sustained dump and restore at full rate
  task automatic test_workload();
    int stripes;
    int limits [DIES];
    logic [31:0] capability;
    real dump_rate;
    real restore_rate;
    real restore_needed;
    int roots;
    longint dump_worst;
    longint restore_worst;
    int stagger;
    stagger = 130;
    void'($value$plusargs("round_trip_stagger=%d", stagger));
    stripes = 5;
    ppb_log2 = 2;
    t_bers_us = 2.0;
    set_nand_times();
    set_codeword_flips(12, 1'b0);
    power_on();
    configure();
    load_map();
    reg_read(REG_CAPABILITY, capability);

    // walk the first 28 blocks, so that the search steps on from most positions of a map word
    $display("arming 28 blocks a die");
    clear_logs();
    arm(28);
    foreach (limits[d]) begin
      limits[d] = 28;
    end
    check_erase_limits(limits);
    for (int d = 0; d < DIES; d++) begin
      int erased [$];
      `DIE_GET(d, erased, erase_log)
      foreach (erased[i]) begin
        if (erased[i] != i) begin
          fail($sformatf("erase %0d of die %0d went to block %0d", i, d, erased[i]));
        end
      end
      check_equal($sformatf("erases on die %0d", d), erased.size(), 28);
    end

    $display("dumping %0d stripes at full rate", stripes);
    clear_logs();
    clear_probes();
    dump(stripes * STRIPE_BEATS, 1'b0, 0);
    dump_worst = worst_interval(1'b1);
    report_rates(1'b1, dump_rate);
    check_dump_registers();
    check_nand_images();
    check_program_count(-1, 0);

    $display("restoring %0d beats", stripes * STRIPE_BEATS);
    clear_probes();
    restore(stripes * STRIPE_BEATS);
    restore_worst = worst_interval(1'b0);
    report_rates(1'b0, restore_rate);
    check_restore(stripes * STRIPE_BEATS);
    check_counters(sent_data_flips(expected_restore_beats(stripes * STRIPE_BEATS)), 0, 0);
    expect_irq(IRQ_UNCORRECTABLE | IRQ_UNCONFIRMED | IRQ_PROGRAM_FAIL | IRQ_VAULT_FULL, 1'b0, "clean workload");

    $display("NAND model times: tPROG %.1f us, tR %.1f us, tBERS %.1f us, tCBSY %.1f us", t_prog_us, t_r_us,
             t_bers_us, t_cbsy_us);
    $display("FIGURE dump_cycles_per_codeword %0d", dump_worst);
    $display("FIGURE restore_cycles_per_codeword %0d", restore_worst);
    $display("FIGURE chien_roots %0d", capability[3:0]);
    $display("FIGURE dump_rate_mbps %.1f", dump_rate * 1000.0 / period_ns);
    $display("FIGURE restore_rate_mbps %.1f", restore_rate * 1000.0 / period_ns);
    $display("FIGURE nand_t_prog_us %.1f", t_prog_us);
    $display("FIGURE nand_t_r_us %.1f", t_r_us);
    if (dump_worst > longint'(FRAME_BYTES)) begin
      fail($sformatf("dump takes %0d clocks a codeword, over %0d", dump_worst, FRAME_BYTES));
    end
    if (restore_worst * longint'(capability[3:0]) > longint'(8 * FRAME_BYTES)) begin
      fail($sformatf("restore takes %0d clocks a codeword at %0d roots", restore_worst, capability[3:0]));
    end

    // A page costs 8,534 bus bytes of its 8,640-clock slot, and 0.975 a clock leaves room for commands.
    roots = int'(capability[3:0]);
    restore_needed = 0.975 * real'(FRAME_BYTES) / real'((CODE_BITS + roots - 1) / roots);
    if (dump_rate < 0.975) begin
      flag($sformatf("dump moves %.4f bytes a clock on its slowest channel, under 0.975", dump_rate));
    end
    if (restore_rate < restore_needed) begin
      flag($sformatf("restore moves %.4f bytes a clock on its slowest channel, under %.4f", restore_rate,
                     restore_needed));
    end

    // The channels above read in lockstep, so every syndrome set meets the other three. Staggered reads give
    // each set an idle solver. The phase runs only with the round-trip probes, so that the workload that
    // sign-off times for power stays as its records have it.
`ifdef ROUND_TRIP_PROBES
    restore_staggered(stagger);
    check_buffer_peak("restore_buffer_peak_bytes");
`endif
  endtask

  // decode the delivered pages of chosen sectors with the reference model
  task automatic model_decode_sectors(input int key, input int die_index, input int row, input bit all_sectors,
                                      output int uncorrectable, output int corrected);
    page_frames_t frames;
    record_copies_t copies;
    uncorrectable = 0;
    corrected = 0;
    `DIE_GET(die_index, page_work, delivered[row])
    image_work = page_work;
    page_split(image_work, frames, copies);
    for (int s = 0; s < SECTORS; s++) begin
      int heavy;
      sector_t data;
      int count;
      logic flagged;
      heavy = 0;
      `DIE_GET(die_index, heavy, sector_flips.exists(row * SECTORS + s))
      if (!all_sectors && heavy == 0) begin
        continue;
      end
      bch_decode(frames[s], data, count, flagged);
      if (flagged) begin
        lost_sector[key * 16 + s] = 1'b1;
      end else begin
        raw_sector[key * 16 + s] = 1'b1;
      end
      for (int n = 0; n < SECTOR_BYTES; n++) begin
        int column;
        column = codeword_column(s, n);
        page_work[column] = data[n];
      end
      if (flagged) begin
        uncorrectable++;
      end else begin
        corrected += count;
      end
    end
    raw_page[key] = page_work;
  endtask

  // 13 errors in chosen sectors
  task automatic test_uncorrectable();
    int chosen_stripe [3];
    int chosen_channel [3];
    int chosen_sector [3];
    int expected_uncorrectable;
    int expected_corrected;
    ppb_log2 = 2;
    t_bers_us = 10.0;
    t_prog_us = 20.0;
    t_r_us = 5.0;
    set_nand_times();
    set_codeword_flips(12, 1'b0);
    power_on();
    configure();
    load_map();
    arm(1);
    clear_logs();
    dump(2 * STRIPE_BEATS, 1'b0, 0);
    check_nand_images();

    // mark the heavy sectors, codeword 15 among them
    chosen_stripe = '{0, 1, 1};
    chosen_channel = '{1, 3, 0};
    chosen_sector = '{3, 15, 0};
    for (int i = 0; i < 3; i++) begin
      int die_index;
      int row;
      row = stripe_row(chosen_stripe[i], chosen_channel[i], die_index);
      `DIE_DO(die_index, sector_flips[row * SECTORS + chosen_sector[i]] = 13)
      `DIE_DO(die_index, keep_delivered[row] = 1'b1)
    end

    $display("restoring with 13 errors in 3 sectors");
    clear_probes();
    restore(2 * STRIPE_BEATS);
    expected_uncorrectable = 0;
    expected_corrected = sent_data_flips(expected_restore_beats(2 * STRIPE_BEATS));
    for (int i = 0; i < 3; i++) begin
      int die_index;
      int row;
      int key;
      int unc;
      int fixed;
      row = stripe_row(chosen_stripe[i], chosen_channel[i], die_index);
      key = chosen_stripe[i] * 4 + chosen_channel[i];
      model_decode_sectors(key, die_index, row, 1'b0, unc, fixed);
      expected_uncorrectable += unc;
      expected_corrected += fixed;
    end
    $display("reference model: %0d of 3 heavy sectors uncorrectable", expected_uncorrectable);
    if (expected_uncorrectable == 0) begin
      fail("the reference model corrected every heavy sector, so the run checks nothing");
    end
    check_restore(2 * STRIPE_BEATS);
    check_counter_range(expected_corrected, 12 * expected_uncorrectable, expected_uncorrectable, 0);
    expect_irq(IRQ_UNCORRECTABLE, 1'b1, "uncorrectable sectors");
  endtask

  // factory-bad blocks, marker read errors and a block that the host marks bad
  task automatic test_factory_bad();
    int scan_blocks;
    int limits [DIES];
    int bad_list [5][2];
    int flip_list [10][3];
    int host_blocks [DIES];
    int marks;
    scan_blocks = 8;
    ppb_log2 = 2;
    t_r_us = 2.0;
    t_bers_us = 10.0;
    t_prog_us = 20.0;
    set_nand_times();
    set_codeword_flips(4, 1'b0);

    // place the factory-bad blocks
    bad_list = '{'{0, 0}, '{3, 1}, '{6, 0}, '{6, 2}, '{5, 3}};
    foreach (bad_list[i]) begin
      `DIE_DO(bad_list[i][0], set_factory_bad(bad_list[i][1]))
      bad_block[bad_list[i][0]][bad_list[i][1]] = 1'b1;
    end

    // flip marker bits on every read: die, row, mask
    // Good markers lose one to three bits and bad ones gain one to four, so none changes its meaning.
    flip_list = '{'{0, 12'h100, 8'h80}, '{1, 12'h203, 8'h24}, '{2, 12'h400, 8'h07}, '{4, 12'h000, 8'h41},
                  '{4, 12'h003, 8'h0E}, '{0, 12'h000, 8'h01}, '{0, 12'h003, 8'h10}, '{3, 12'h103, 8'hF0},
                  '{6, 12'h000, 8'hF0}, '{6, 12'h003, 8'h0F}};
    foreach (flip_list[i]) begin
      `DIE_DO(flip_list[i][0], marker_flips[flip_list[i][1]] = 8'(flip_list[i][2]))
    end
    power_on();
    configure();

    // fill the map with stale bad marks, then scan
    for (int d = 0; d < DIES; d++) begin
      reg_write(REG_MAP_ADDR, d << 8);
      reg_write(REG_MAP_DATA, 32'hFFFF_FFFF);
    end
    reg_write(REG_SCAN_BLOCKS, scan_blocks);
    $display("scanning %0d blocks a die, %0d markers read with bit errors", scan_blocks, $size(flip_list));
    reg_write(REG_CONTROL, CONTROL_SCAN);
    wait_irq(IRQ_SCAN_DONE, 64'd2_000_000, "scan");
    check_map(scan_blocks, 1'b1, "first scan");

    // set one good block of every die bad from the host, in the range that the dump uses
    // Both markers of die 4 block 0, and the first of die 0 block 1, read with bit errors and still count as good.
    host_blocks = '{1, 0, 0, 0, 0, 0, 1, 0};
    for (int d = 0; d < DIES; d++) begin
      logic [31:0] value;
      bad_block[d][host_blocks[d]] = 1'b1;
      read_map_word(d, 0, value);
      value[host_blocks[d]] = 1'b1;
      reg_write(REG_MAP_DATA, value);
    end
    $display("host marks blocks %p bad, one on each die", host_blocks);

    $display("arming and dumping an all-zero image of 9 stripes, the last in the second block of die 0");
    clear_logs();
    arm(2);
    foreach (limits[d]) begin
      limits[d] = good_block(d, 1) + 1;
    end
    check_erase_limits(limits);
    for (int d = 0; d < DIES; d++) begin
      logic [7:0] marker;
      `DIE_GET(d, marks, mark_log.size())
      if (marks != 1) begin
        flag($sformatf("arming programmed %0d markers on die %0d, expected 1", marks, d));
      end
      `DIE_GET(d, marker, marker_of(host_blocks[d]))
      if (marker != 8'h00) begin
        flag($sformatf("die %0d block %0d marker reads %02h after arming, expected 00", d, host_blocks[d], marker));
      end
    end
    $display("arming marked the host's blocks on the NAND");
    clear_logs();
    dump(9 * STRIPE_BEATS, 1'b1, 0);
    check_nand_images();
    check_program_count(-1, 0);

    // a power cycle loses the map, and the scan rebuilds it from the markers
    $display("power cycle, map lost, scanning again");
    @(negedge clk);
    rst_n = 1'b0;
    wait_clocks(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready(20_000);
    for (int d = 0; d < DIES; d++) begin
      reg_write(REG_MAP_ADDR, d << 8);
      reg_write(REG_MAP_DATA, 32'hFFFF_FFFF);
    end
    reg_write(REG_CONTROL, CONTROL_SCAN);
    wait_irq(IRQ_SCAN_DONE, 64'd2_000_000, "scan");
    check_map(scan_blocks, 1'b1, "scan after the power cycle");

    // restore the first sector of stripe 0, which die 0 of each channel holds past its host-marked block
    $display("restoring 256 beats");
    restore(256);
    wait_clocks(300);
    check_restore(256);
  endtask

  // compare word 0 of every map, and with prefilled set expect the blocks above the scan still bad
  task automatic check_map(input int blocks, input bit prefilled, input string what);
    for (int d = 0; d < DIES; d++) begin
      logic [31:0] value;
      read_map_word(d, 0, value);
      for (int b = blocks; b < 32 && prefilled; b++) begin
        if (!value[b]) begin
          fail($sformatf("%s: map of die %0d lost the bad mark of block %0d above the scan", what, d, b));
        end
      end
      for (int b = 0; b < blocks; b++) begin
        if (value[b] && !bad_block[d][b]) begin
          fail($sformatf("%s: map of die %0d marks block %0d bad", what, d, b));
        end
        if (!value[b] && bad_block[d][b]) begin
          fail($sformatf("%s: map of die %0d marks block %0d good", what, d, b));
        end
      end
    end
    $display("%s: map matches the factory map", what);
  endtask

  // program failures reported by a cache program, by a final program for the page before it, for the
  // other die's last page and for itself
  task automatic test_program_fail();
    int cache_die;
    int cache_row;
    int before_die;
    int before_row;
    int other_die;
    int other_row;
    int final_die;
    int final_row;
    int unc;
    int fixed;
    int total_unc;
    int total_fixed;
    ppb_log2 = 2;
    t_prog_us = 20.0;
    t_r_us = 5.0;
    t_bers_us = 10.0;
    set_nand_times();
    set_codeword_flips(2, 1'b0);
    power_on();
    configure();
    load_map();
    arm(1);
    clear_logs();

    // fail stripe 0 on channel 2, which the cache program of stripe 2 reports
    // Stripe 1 on channel 0 is the page before the final one on die 1, and its row is even, so a
    // report with a wrong low row bit would name the final page itself.
    cache_row = stripe_row(0, 2, cache_die);
    before_row = stripe_row(1, 0, before_die);
    `DIE_DO(cache_die, program_fail_rows[cache_row] = 1'b1)
    `DIE_DO(before_die, program_fail_rows[before_row] = 1'b1)
    $display("dumping 4 stripes, failing ch2 row %06h and ch0 row %06h", cache_row, before_row);
    start_dump(4 * STRIPE_BEATS, 1'b0, 0);
    lost_page[0 * 4 + 2] = 1'b1;
    lost_page[1 * 4 + 0] = 1'b1;
    finish_dump();
    check_nand_images();
    check_program_count(-1, 0);
    reg_expect(REG_PROGRAM_FAILS, 2, "PROGRAM_FAILS");
    reg_expect(REG_LAST_FAIL, {2'd0, 1'b1, 21'(before_row), 8'h00}, "LAST_FAIL after the final program's report");
    expect_irq(IRQ_PROGRAM_FAIL, 1'b1, "program failure");

    // the lost pages read back erased
    for (int s = 0; s < SECTORS; s++) begin
      `DIE_DO(cache_die, sector_flips[cache_row * SECTORS + s] = 0)
      `DIE_DO(before_die, sector_flips[before_row * SECTORS + s] = 0)
    end
    `DIE_DO(cache_die, keep_delivered[cache_row] = 1'b1)
    `DIE_DO(before_die, keep_delivered[before_row] = 1'b1)
    $display("restoring the two stripes around the lost pages");
    clear_probes();
    restore(2 * STRIPE_BEATS);
    model_decode_sectors(0 * 4 + 2, cache_die, cache_row, 1'b1, unc, fixed);
    total_unc = unc;
    total_fixed = fixed;
    model_decode_sectors(1 * 4 + 0, before_die, before_row, 1'b1, unc, fixed);
    total_unc += unc;
    total_fixed += fixed;
    check_restore(2 * STRIPE_BEATS);
    check_counter_range(sent_data_flips(expected_restore_beats(2 * STRIPE_BEATS)) + total_fixed, 12 * total_unc,
                        total_unc, 2);

    // fail the final page on channel 0, and on channel 3 the last cache page of the other die
    // Channel 3 reports its page while it polls, before channel 0 closes the dump with its own failure.
    for (int d = 0; d < DIES; d++) begin
      `DIE_DO(d, program_fail_rows.delete())
    end
    arm(1);
    clear_logs();
    other_row = stripe_row(0, 3, other_die);
    final_row = stripe_row(1, 0, final_die);
    `DIE_DO(other_die, program_fail_rows[other_row] = 1'b1)
    `DIE_DO(final_die, program_fail_rows[final_row] = 1'b1)
    $display("dumping 2 stripes, failing ch3 row %06h and the final page, ch0 row %06h", other_row, final_row);
    start_dump(2 * STRIPE_BEATS, 1'b0, 0);
    lost_page[0 * 4 + 3] = 1'b1;
    lost_page[1 * 4 + 0] = 1'b1;
    finish_dump();
    check_nand_images();
    check_program_count(-1, 0);
    reg_expect(REG_PROGRAM_FAILS, 2, "PROGRAM_FAILS of the final program");
    reg_expect(REG_LAST_FAIL, {2'd0, 1'b1, 21'(final_row), 8'h00}, "LAST_FAIL after a failed final page");
  endtask

  // fill blocks with an older image
  function automatic void preload_blocks(input int blocks);
    for (int d = 0; d < DIES; d++) begin
      for (int block = 0; block < blocks; block++) begin
        for (int page = 0; page < (1 << ppb_log2); page++) begin
          int row;
          row = (block << 8) | page;
          foreach (page_work[i]) begin
            page_work[i] = 8'(row + d + 3 * i);
          end
          page_work[MARKER_COLUMN] = 8'hFF;
          `DIE_DO(d, write_page(row, page_work))
        end
      end
    end
  endfunction

  function automatic bit preload_intact(input int die_index, input int block);
    for (int page = 0; page < (1 << ppb_log2); page++) begin
      int row;
      row = (block << 8) | page;
      `DIE_DO(die_index, read_page(row, page_work))
      for (int i = 0; i < PAGE_COLUMNS; i++) begin
        if (i != MARKER_COLUMN && page_work[i] != 8'(row + die_index + 3 * i)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // count logged operations at or after a clock
  function automatic int operations_since(input longint since, input bit erases);
    int count;
    count = 0;
    for (int d = 0; d < DIES; d++) begin
      int size;
      longint at;
      if (erases) begin
        `DIE_GET(d, size, erase_log_at.size())
      end else begin
        `DIE_GET(d, size, program_log_at.size())
      end
      for (int i = 0; i < size; i++) begin
        if (erases) begin
          `DIE_GET(d, at, erase_log_at[i])
        end else begin
          `DIE_GET(d, at, program_log_at[i])
        end
        if (at >= since) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // power_fail during arming, during a restore, and as a glitch
  task automatic test_power_fail();
    int limits [DIES];
    int erases;
    int state;
    logic [31:0] status;
    longint taken_at;
    longint nand_since;
    int beats_before;
    ppb_log2 = 2;
    t_bers_us = 10.0;
    t_prog_us = 20.0;
    t_r_us = 5.0;
    set_nand_times();
    set_codeword_flips(3, 1'b0);
    preload_blocks(8);
    power_on();
    configure();
    load_map();
    clear_logs();

    // stop arming during the third erase
    $display("power_fail during arming");
    reg_write(REG_ARM_BLOCKS, 6);
    reg_write(REG_CONTROL, CONTROL_ARM);
    do begin
      @(posedge clk);
      `DIE_GET(0, erases, erase_log.size())
    end while (erases < 3);
    start_dump(2 * STRIPE_BEATS, 1'b0, 0);
    taken_at = cycle;
    wait_state(STATE_DUMP, 200_000, "dump after arming");
    for (int d = 0; d < DIES; d++) begin
      logic [31:0] limit;
      int issued;
      reg_write(REG_ERASE_LIMIT_SEL, d);
      reg_read(REG_ERASE_LIMIT, limit);
      `DIE_GET(d, issued, erase_log.size())
      limits[d] = int'(limit);
      if (limits[d] != issued || issued < 2 || issued >= 6) begin
        fail($sformatf("die %0d: erase limit %0d after %0d erases", d, limits[d], issued));
      end
    end
    finish_dump();
    check_nand_images();
    check_program_count(-1, 0);
    for (int d = 0; d < DIES; d++) begin
      for (int block = limits[d]; block < 8; block++) begin
        if (!preload_intact(d, block)) begin
          fail($sformatf("die %0d block %0d beyond the erase limit was changed", d, block));
        end
      end
    end
    if (operations_since(taken_at + 64, 1'b1) != 0) begin
      fail("an erase started after power_fail");
    end
    for (int d = 0; d < DIES; d++) begin
      reg_write(REG_ERASE_LIMIT_SEL, d);
      reg_expect(REG_ERASE_LIMIT, 0, "ERASE_LIMIT after a dump");
    end
    $display("dump used only erased blocks, limits %p", limits);

    // stop a restore
    $display("power_fail during a restore");
    u_sink.clear();
    reg_write(REG_AGE, dump_age);
    reg_write(REG_RESTORE_LEN, 0);
    reg_write(REG_CONTROL, CONTROL_RESTORE);
    wait (u_sink.beats.size() >= 3000);
    read_state(state, status);
    check_equal("state during a restore", state, STATE_RESTORE);
    nand_since = cycle;
    power_fail = 1'b1;
    wait_irq(IRQ_RESTORE_DONE, 200_000, "stopped restore");
    wait_clocks(500);
    beats_before = u_sink.beats.size();
    if (beats_before >= 2 * STRIPE_BEATS) begin
      fail("the restore ran to its end");
    end
    foreach (u_sink.beats[i]) begin
      if (u_sink.beats[i] != restored_beat(i)) begin
        fail($sformatf("beat %0d of the stopped restore differs", i));
      end
      if (u_sink.lasts[i]) begin
        fail($sformatf("the stopped restore set tlast on beat %0d", i));
      end
    end
    read_state(state, status);
    check_equal("state after the stopped restore", state, STATE_IDLE);

    // CONTROL is ignored while power_fail counts as high
    irq_seen = 0;
    reg_write(REG_CONTROL, CONTROL_SCAN);
    wait_irq(IRQ_IGNORED, 1000, "CONTROL during power_fail");
    read_state(state, status);
    check_equal("state after an ignored CONTROL", state, STATE_IDLE);
    wait_clocks(500);
    if (operations_since(nand_since, 1'b0) + operations_since(nand_since, 1'b1) != 0 || s_axis_tready) begin
      fail("power_fail with nothing armed touched the NAND");
    end
    power_fail = 1'b0;
    $display("restore stopped after %0d beats without tlast", beats_before);

    // glitches on an armed vault
    $display("glitches on power_fail");
    wait_clocks(20);
    arm(1);
    nand_since = cycle;
    @(posedge clk);
    wait_fraction(0.2);
    power_fail = 1'b1;
    wait_fraction(0.5);
    power_fail = 1'b0;
    wait_clocks(10);
    @(posedge clk);
    wait_fraction(0.6);
    power_fail = 1'b1;
    wait_fraction(0.8);
    power_fail = 1'b0;
    wait_clocks(200);
    read_state(state, status);
    if (state != STATE_IDLE || !status[3]) begin
      fail($sformatf("a glitch on power_fail changed STATUS to %08h", status));
    end
    if (operations_since(nand_since, 1'b0) != 0 || s_axis_tready) begin
      fail("a glitch on power_fail started a dump");
    end

    // a pulse of four clocks is always taken
    $display("a 4-clock pulse on power_fail");
    clear_logs();
    start_dump(100, 1'b0, 0);
    wait_clocks(4);
    power_fail = 1'b0;
    wait_irq(IRQ_DUMP_DONE, 400_000, "dump after a short pulse");
    check_nand_images();
    check_program_count(-1, 0);
  endtask

  // flips in one, two and three record copies
  function automatic logic [167:0] record_mask(input int copy, input int positions [$]);
    logic [167:0] mask;
    mask = '0;
    foreach (positions[i]) begin
      mask[56 * copy + 8 * (positions[i] / 8) + (positions[i] % 8)] = 1'b1;
    end
    return mask;
  endfunction

  task automatic test_record_errors();
    logic [167:0] masks [8];
    int expected_unconfirmed;
    ppb_log2 = 2;
    t_bers_us = 10.0;
    t_prog_us = 20.0;
    t_r_us = 5.0;
    set_nand_times();
    set_codeword_flips(3, 1'b0);
    power_on();
    configure();
    load_map();

    // write AGE last before the dump, where the dump must win over the held write
    // AGE 7 and the stale AGE 6 below differ in one bit.
    arm(1);
    reg_write(REG_AGE, 7);
    clear_logs();
    dump(2 * STRIPE_BEATS, 1'b0, 0);
    check_dump_registers();
    check_nand_images();

    // choose flips in LBN and AGE bits only, so the flags keep their meaning
    masks[0] = record_mask(0, '{5});
    masks[1] = record_mask(0, '{3, 17, 30, 41}) | record_mask(1, '{3, 17, 30, 41});
    masks[2] = record_mask(0, '{1, 9}) | record_mask(1, '{20, 33}) | record_mask(2, '{40, 47});
    masks[3] = record_mask(0, '{2, 12, 22, 32}) | record_mask(1, '{2, 12, 22, 32}) | record_mask(2, '{2, 12, 22, 32});
    masks[4] = record_mask(0, '{4, 14, 24}) | record_mask(1, '{4, 14, 24}) | record_mask(2, '{6, 16, 26, 36, 46});
    masks[5] = record_mask(0, '{0, 8, 16, 24}) | record_mask(1, '{1, 9, 17, 25}) | record_mask(2, '{2, 10, 18, 26});
    masks[6] = record_mask(0, '{7, 15, 23, 31, 39}) | record_mask(1, '{7, 15, 23, 31, 39}) | record_mask(2, '{0, 1, 2, 3});
    masks[7] = '0;
    expected_unconfirmed = 0;
    for (int stripe = 0; stripe < 2; stripe++) begin
      for (int c = 0; c < 4; c++) begin
        int die_index;
        int row;
        int die;
        int lbn;
        int page;
        field_t field;
        record_copies_t copies;
        logic confirmed;
        logic last;
        string verdict;
        row = stripe_row(stripe, c, die_index);
        stripe_location(stripe, ppb_log2, die, lbn, page);
        `DIE_DO(die_index, record_flips[row] = masks[stripe * 4 + c])
        field_pack(record_make(16'(lbn), dump_age, stripe_flags(stripe == 1)), field);
        for (int n = 0; n < FIELD_BYTES; n++) begin
          field[n] ^= masks[stripe * 4 + c][8 * n +: 8];
        end
        field_unpack(field, copies);
        record_confirm(copies, 16'(lbn), dump_age, confirmed, last);
        verdict = confirmed ? "confirmed" : "unconfirmed";
        $display("stripe %0d channel %0d: %0d, %0d and %0d bits flipped in the copies, %s", stripe, c,
                 $countones(masks[stripe * 4 + c][55:0]), $countones(masks[stripe * 4 + c][111:56]),
                 $countones(masks[stripe * 4 + c][167:112]), verdict);
        if (!confirmed) begin
          expected_unconfirmed++;
        end
      end
    end
    if (expected_unconfirmed != 4) begin
      fail($sformatf("the record cases give %0d unconfirmed pages, not 4", expected_unconfirmed));
    end

    // put a page of the previous dump where stripe 1 of channel 3 was written
    begin
      int die_index;
      int row;
      int die;
      int lbn;
      int page;
      int key;
      field_t field;
      record_copies_t copies;
      logic confirmed;
      logic last;
      row = stripe_row(1, 3, die_index);
      stripe_location(1, ppb_log2, die, lbn, page);
      key = 1 * 4 + 3;
      for (int b = 0; b < STRIPE_BEATS; b++) begin
        stripe_work[b] = mix64({~seed, 32'(b)});
      end
      stripe_split(stripe_work, STRIPE_BEATS, lanes_work);
      page_build(lanes_work[3], record_make(16'(lbn), dump_age - 1, stripe_flags(1'b0)), image_work);
      page_work = image_work;
      `DIE_DO(die_index, leave_stale_page(row, page_work))
      raw_page[key] = page_work;
      for (int sector = 0; sector < SECTORS; sector++) begin
        raw_sector[key * 16 + sector] = 1'b1;
      end
      field_pack(record_make(16'(lbn), dump_age - 1, stripe_flags(1'b0)), field);
      field_unpack(field, copies);
      record_confirm(copies, 16'(lbn), dump_age, confirmed, last);
      $display("stripe 1 channel 3: stale page of AGE %0d with flag FC, each copy one bit from AGE %0d, %s",
               dump_age - 1, dump_age, confirmed ? "confirmed" : "unconfirmed");
      if (confirmed) begin
        fail("the reference model confirms the stale page");
      end
      expected_unconfirmed++;
    end

    $display("restoring");
    clear_probes();
    restore(0);
    check_restore(0);
    check_counters(sent_data_flips(expected_restore_beats(0)), 0, expected_unconfirmed);
    expect_irq(IRQ_UNCONFIRMED, 1'b1, "unconfirmed pages");
  endtask

  // restore to the last-flagged page and to a length mid-page
  task automatic test_restore_length();
    int lengths [3];
    ppb_log2 = 2;
    t_bers_us = 10.0;
    t_prog_us = 20.0;
    t_r_us = 5.0;
    set_nand_times();
    set_codeword_flips(2, 1'b0);
    power_on();
    configure();
    load_map();
    arm(1);
    clear_logs();
    dump(STRIPE_BEATS + STRIPE_BEATS / 2, 1'b0, 0);
    check_dump_registers();
    check_nand_images();
    check_program_count(-1, 0);

    lengths = '{0, STRIPE_BEATS + STRIPE_BEATS / 2, 3001};
    foreach (lengths[i]) begin
      $display("restoring with RESTORE_LEN %0d", lengths[i]);
      clear_probes();
      restore(lengths[i]);
      wait_clocks(500);
      check_restore(lengths[i]);
      check_counters(sent_data_flips(expected_restore_beats(lengths[i])), 0, 0);
    end

    // set every block of channel 0 die 1 bad, so that the restore ends with stripe 0
    $display("restoring with no good block left for stripe 1");
    for (int word = 0; word < 256; word++) begin
      reg_write(REG_MAP_ADDR, (1 << 8) | word);
      reg_write(REG_MAP_DATA, 32'hFFFF_FFFF);
    end
    clear_probes();
    restore(0);
    wait_clocks(500);
    check_restore(STRIPE_BEATS);
  endtask

  // four channels asking the solver in the same clock
  task automatic test_contention();
    longint starts [4][$];
    int spread;
    ppb_log2 = 2;
    t_bers_us = 10.0;
    t_prog_us = 20.0;
    set_nand_times();
    set_codeword_flips(12, 1'b0);
    power_on();
    configure();
    load_map();
    arm(1);
    clear_logs();
    dump(2 * STRIPE_BEATS, 1'b0, 0);
    check_nand_images();

    // line up the end of every read on a common grid
    for (int d = 0; d < DIES; d++) begin
      `DIE_DO(d, ready_grid = 1024)
      `DIE_DO(d, record_out_starts = 1'b1)
    end
    $display("restoring with the four channels in lockstep");
    reg_write(REG_FILL_PEAK, 0);
    clear_probes();
    restore(0);
    check_restore(0);
    check_counters(sent_data_flips(expected_restore_beats(0)), 0, 0);

    // check that the codewords started in the same clocks
    spread = 0;
    for (int c = 0; c < 4; c++) begin
      for (int die = 0; die < 2; die++) begin
        longint die_starts [$];
        `DIE_GET(2 * c + die, die_starts, cw_out_starts)
        starts[c] = {starts[c], die_starts};
      end
      starts[c].sort();
    end
    for (int c = 1; c < 4; c++) begin
      if (starts[c].size() != starts[0].size()) begin
        fail("channels read different numbers of codewords");
      end
      foreach (starts[c][i]) begin
        int gap;
        gap = int'(starts[c][i] > starts[0][i] ? starts[c][i] - starts[0][i] : starts[0][i] - starts[c][i]);
        if (gap > spread) begin
          spread = gap;
        end
      end
    end
    $display("%0d codewords a channel, largest start offset between channels %0d clocks", starts[0].size(), spread);
    if (spread != 0) begin
      fail("the channels did not read in lockstep");
    end
    check_buffer_peak("fill_peak");
  endtask

  // random gaps and stalls on both streams
  task automatic test_backpressure();
    int beats;
    ppb_log2 = 2;
    t_bers_us = 10.0;
    latency_min = 2;
    latency_max = 8;
    t_prog_us = 20.0;
    t_r_us = 5.0;
    set_nand_times();
    set_codeword_flips(12, 1'b1);
    u_axil.set_ready_policy(1'b0, 3);
    power_on();
    configure();
    load_map();
    arm(1);
    clear_logs();
    beats = STRIPE_BEATS + 1 + int'(mix64(64'(seed)) % 2000);
    $display("dumping %0d beats with gaps", beats);
    dump(beats, 1'b0, 30);
    check_dump_registers();
    check_nand_images();
    check_program_count(-1, 0);
    $display("restoring with a stalling sink");
    u_sink.stall_percent = 40;
    clear_probes();
    restore(0);
    check_restore(0);
    check_counters(sent_data_flips(expected_restore_beats(0)), 0, 0);
  endtask

  // count the clocks of each reset pulse
  int core_reset_clocks = 0;
  int axil_reset_clocks = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_clocks <= core_reset_clocks + 1;
    end else begin
      core_reset_clocks <= 0;
    end
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      axil_reset_clocks <= axil_reset_clocks + 1;
    end else begin
      axil_reset_clocks <= 0;
    end
  end

  // The synchronizers sample the pins, so each pulse must span four clocks of its domain.
  always @(posedge rst_n) begin
    if (core_reset_clocks < 4) begin
      fail($sformatf("rst_n held low for %0d clk clocks, under 4", core_reset_clocks));
    end
  end

  always @(posedge axil_rst_n) begin
    if (axil_reset_clocks < 4) begin
      fail($sformatf("axil_rst_n held low for %0d axil_clk clocks, under 4", axil_reset_clocks));
    end
  end

  // pack every output that rst_n sends idle
  function automatic logic [69:0] core_outputs();
    logic [69:0] value;
    value[69:68] = {s_axis_tready, m_axis_tvalid};
    for (int c = 0; c < 4; c++) begin
      value[17*c +: 17] = {ch_ce_n[c], ch_cle[c], ch_ale[c], ch_we_n[c], ch_re_n[c], ch_wp_n[c], ch_dq_out[c],
                           ch_dq_oe[c], ch_dqs_oe[c]};
    end
    return value;
  endfunction

  // NAND outputs once rst_n has passed the core's synchronizer, three clocks after the pin
  always @(posedge clk) begin
    if (!rst_n && bus_check && core_reset_clocks >= 3) begin
      for (int c = 0; c < 4; c++) begin
        if (ch_ce_n[c] != 2'b11 || !ch_we_n[c] || !ch_re_n[c] || ch_cle[c] || ch_ale[c] || ch_dq_oe[c]
            || ch_dqs_oe[c] || ch_wp_n[c]) begin
          fail($sformatf("channel %0d outputs not idle while rst_n is low", c));
        end
      end
      if (s_axis_tready || m_axis_tvalid) begin
        fail("a stream handshake signal is high while rst_n is low");
      end
    end
  end

  // NAND control outputs idle from power-up until each channel's first command cycle
  bit [3:0] first_command_seen = 4'b0000;
  int release_edges = 0;
  int power_up_round = 0;

  // name the outputs of a channel that are not at their idle level, unknown included
  function automatic string power_up_fault(input int c, input bit check_wp);
    logic [8:0] seen;
    logic [8:0] idle;
    logic [8:0] mask;
    seen = {ch_ce_n[c], ch_cle[c], ch_ale[c], ch_we_n[c], ch_re_n[c], ch_dq_oe[c], ch_dqs_oe[c], ch_wp_n[c]};
    idle = 9'b11_0_0_1_1_0_0_0;
    mask = {8'hFF, check_wp};
    if (((seen ^ idle) & mask) === 9'b0) begin
      return "";
    end
    return $sformatf("ce_n %b, cle %b, ale %b, we_n %b, re_n %b, dq_oe %b, dqs_oe %b, wp_n %b", ch_ce_n[c], ch_cle[c],
                     ch_ale[c], ch_we_n[c], ch_re_n[c], ch_dq_oe[c], ch_dqs_oe[c], ch_wp_n[c]);
  endfunction

  // The first command cycle after the release ends the watch of its channel. wp_n may rise once the
  // partition's synchronizer has passed the release, no earlier than its second clock edge.
  task automatic check_power_up(input string when);
    for (int c = 0; c < 4; c++) begin
      string fault;
      if (first_command_seen[c]) begin
        continue;
      end
      if (rst_n === 1'b1 && release_edges > 0 && ch_cle[c] === 1'b1) begin
        first_command_seen[c] = 1'b1;
        $display("power-up: channel %0d sends its first command %0d clocks after the release", c, release_edges);
        continue;
      end
      fault = power_up_fault(c, rst_n !== 1'b1 || release_edges < 2);
      if (fault != "") begin
        fail($sformatf("channel %0d NAND outputs active %s, before the first command: %s", c, when, fault));
      end
    end
  endtask

  // sample just after the reset pins fall and just after every clk edge
  // From a known start, a reset net inside the design can already sit at its asserted level and so see no
  // edge, and the simulators leave its flip-flops at their start values until the first clock edge, which
  // the hardware would not. The sample before that edge is therefore judged only from an unknown start,
  // which m_axis_tdata shows because it has no reset.
  initial begin
    #2;
    if ($isunknown(m_axis_tdata)) begin
      check_power_up("at power-up");
    end else begin
      $display("power-up: the design starts from known values, so the outputs are judged from the first clk edge");
    end
    watch_power_up(0);
  end

  // A restart opens a new round, which ends the watch of the round before it.
  task automatic watch_power_up(input int round);
    while (first_command_seen != 4'b1111 && round == power_up_round) begin
      @(posedge clk);
      if (rst_n !== 1'b1) begin
        release_edges = 0;
      end else begin
        release_edges++;
      end
      #0.1;
      check_power_up($sformatf("after clk edge %0d", cycle));
    end
  endtask

  function automatic int die_resets();
    int total;
    int value;
    total = 0;
    for (int d = 0; d < DIES; d++) begin
      `DIE_GET(d, value, resets_seen)
      total += value;
    end
    return total;
  endfunction

  task automatic access_expect(input bit write, input logic [7:0] address, input logic [31:0] value,
                               input logic [1:0] expected, input string what);
    logic [1:0] response;
    logic [31:0] data;
    bit aborted;
    reg_access(write, address, value, 4'hF, data, response, aborted);
    if (aborted || response != expected) begin
      fail($sformatf("%s: response %b, expected %b", what, response, expected));
    end
  endtask

  // both reset pins low from power-up for a few clocks, then the boot reset of the dies
  task automatic test_power_up();
    set_nand_times();
    wait_clocks(4);
    bus_check = 1'b1;
    wait_clocks(6);
    $display("power-up: releasing both resets at clock %0d", cycle);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_core_ready(20_000);
    if (first_command_seen != 4'b1111) begin
      fail($sformatf("the core is ready but channels %b never sent a command", ~first_command_seen));
    end
    check_equal("boot resets of the dies", die_resets(), DIES);
    for (int c = 0; c < 4; c++) begin
      if (ch_wp_n[c] !== 1'b1) begin
        fail($sformatf("channel %0d wp_n is %b after the boot reset", c, ch_wp_n[c]));
      end
    end
    reg_expect(REG_STATUS, 0, "STATUS after the boot reset");
  endtask

  // rst_n alone in a dump, axil_rst_n alone in a restore
  task automatic test_resets();
    logic [31:0] map_word;
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_value;
    logic [31:0] unused_value;
    bit write_aborted;
    bit read_aborted;
    int resets_before;
    int beats_before;
    int state;
    longint taken_before;
    logic [69:0] outputs_before;
    ppb_log2 = 2;
    t_bers_us = 10.0;
    t_prog_us = 20.0;
    t_r_us = 5.0;
    set_nand_times();
    set_codeword_flips(2, 1'b0);
    power_on();
    configure();
    load_map();
    reg_write(REG_AGE, 5);
    arm(1);
    clear_logs();

    // reset the core in the middle of a dump
    $display("rst_n alone during a dump");
    start_dump(2 * STRIPE_BEATS, 1'b0, 0);
    wait (u_source.taken >= 3000);
    @(posedge clk);
    wait_fraction(0.3);
    outputs_before = core_outputs();
    if (!s_axis_tready) begin
      fail("s_axis_tready is low in mid-dump, so the reset timing check would see nothing");
    end
    rst_n = 1'b0;
    power_fail = 1'b0;

    // check that the reset waits for a clk edge
    wait_fraction(0.6);
    if (core_outputs() != outputs_before) begin
      fail("rst_n changed the core outputs between clk edges");
    end
    u_source.flush();
    wait_clocks(4);
    reg_expect(REG_STATUS, 32'h20, "STATUS in core reset");
    reg_expect(REG_GEOMETRY, ppb_log2, "GEOMETRY in core reset");
    reg_expect(REG_AGE, 5, "AGE in core reset");
    reg_expect(REG_DUMP_BEATS, 0, "DUMP_BEATS in core reset");
    access_expect(1'b1, REG_CONTROL, CONTROL_SCAN, RESP_SLVERR, "CONTROL write in core reset");
    access_expect(1'b0, REG_MAP_DATA, 0, RESP_SLVERR, "MAP_DATA read in core reset");
    access_expect(1'b1, REG_MAP_DATA, 32'hFFFF_FFFF, RESP_SLVERR, "MAP_DATA write in core reset");
    wait_clocks(20);

    // release between axil_clk edges and access in the first cycle
    resets_before = die_resets();
    reg_write(REG_MAP_ADDR, 0);
    @(posedge axil_clk);
    wait_fraction(0.5);
    rst_n = 1'b1;
    taken_before = u_source.taken;
    u_source.push(64'h0123_4567_89AB_CDEF, 1'b1);
    fork
      reg_access(1'b1, REG_CONTROL, CONTROL_SCAN, 4'hF, unused_value, write_response, write_aborted);
      reg_access(1'b0, REG_MAP_DATA, 32'h0, 4'h0, read_value, read_response, read_aborted);
    join
    if (write_aborted || read_aborted) begin
      fail("an access in the first cycle after rst_n was not answered");
    end
    if (write_response != RESP_SLVERR) begin
      fail($sformatf("CONTROL write in the first cycle after rst_n responds %b, not SLVERR", write_response));
    end
    if (read_response == RESP_OKAY) begin
      if (read_value != 32'h0) begin
        fail($sformatf("MAP_DATA read after rst_n returns %08h", read_value));
      end
    end else if (read_response != RESP_SLVERR) begin
      fail($sformatf("MAP_DATA read after rst_n responds %b", read_response));
    end
    $display("first cycle after rst_n: CONTROL write %b, MAP_DATA read %b", write_response, read_response);
    wait_core_ready(20_000);
    wait_clocks(200);
    if (u_source.taken != taken_before || u_source.beats.size() != 1) begin
      fail("s_axis took the beat offered in the first cycle after rst_n");
    end
    u_source.flush();
    if (die_resets() < resets_before + DIES) begin
      fail("the dies did not get the boot reset after rst_n");
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_IGNORED_BIT]) begin
      fail("the CONTROL write that got SLVERR set IRQ bit 8");
    end
    reg_expect(REG_AGE, 5, "AGE after core reset");
    reg_expect(REG_GEOMETRY, ppb_log2, "GEOMETRY after core reset");
    reg_expect(REG_STATUS, 0, "STATUS after core reset");
    reg_expect(REG_PROGRAM_FAILS, 0, "PROGRAM_FAILS after core reset");
    reg_expect(REG_STRIPES, 0, "STRIPES after core reset");
    for (int d = 0; d < DIES; d++) begin
      reg_write(REG_ERASE_LIMIT_SEL, d);
      reg_expect(REG_ERASE_LIMIT, 0, "ERASE_LIMIT after core reset");
      read_map_word(d, 0, map_word);
      if (map_word != 0) begin
        fail($sformatf("map of die %0d lost its contents in a core reset", d));
      end
    end

    // the vault works again
    $display("arming and dumping after the core reset");
    arm(1);
    clear_logs();
    dump(STRIPE_BEATS + 700, 1'b0, 0);
    check_dump_registers();
    check_nand_images();
    check_program_count(-1, 0);

    // reset the AXI4-Lite domain in the middle of a restore
    $display("axil_rst_n alone during a restore");
    u_sink.clear();
    reg_write(REG_AGE, dump_age);
    reg_write(REG_RESTORE_LEN, dump_beats);
    reg_write(REG_CONTROL, CONTROL_RESTORE);
    wait (u_sink.beats.size() >= 1000);

    // raise irq with an ignored start, then reset between axil_clk edges
    reg_write(REG_CONTROL, CONTROL_SCAN);
    wait_clocks(8);
    if (!irq) begin
      fail("irq stays low after a CONTROL write ignored during a restore");
    end
    @(posedge axil_clk);
    wait_fraction(0.7);
    axil_rst_n = 1'b0;
    wait_fraction(1.0);
    if (!irq) begin
      fail("axil_rst_n cleared irq between axil_clk edges");
    end
    beats_before = u_sink.beats.size();
    repeat (10) @(posedge axil_clk);
    if (irq) begin
      fail("irq is high during axil_rst_n");
    end
    if (u_sink.beats.size() <= beats_before) begin
      fail("the restore stopped during axil_rst_n");
    end
    @(posedge axil_clk);
    wait_fraction(0.5);
    axil_rst_n = 1'b1;
    fork
      reg_access(1'b1, REG_IRQ_ENABLE, IRQ_ALL, 4'hF, unused_value, write_response, write_aborted);
      reg_access(1'b0, REG_ID, 32'h0, 4'h0, read_value, read_response, read_aborted);
    join
    if (write_aborted || read_aborted || write_response != RESP_OKAY || read_response != RESP_OKAY
        || read_value != 32'h4E56_0100) begin
      fail($sformatf("first accesses after axil_rst_n: write %b, read %b of %08h", write_response, read_response,
                     read_value));
    end
    reg_expect(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE written in the first cycle after axil_rst_n");
    reg_expect(REG_GEOMETRY, 7, "GEOMETRY after axil reset");
    reg_expect(REG_AGE, 0, "AGE after axil reset");
    reg_expect(REG_ARM_BLOCKS, 32'h1FFF, "ARM_BLOCKS after axil reset");
    reg_expect(REG_MAP_ADDR, 0, "MAP_ADDR after axil reset");
    reg_expect(REG_ERASE_LIMIT_SEL, 0, "ERASE_LIMIT_SEL after axil reset");
    do begin
      wait_clocks(200);
      read_state(state, value);
    end while (state != STATE_IDLE);
    check_restore(dump_beats);
    $display("restore ran through the axil reset");
  endtask

  // registers, CONTROL rules, erase failures and ABORT
  task automatic test_control();
    logic [31:0] value;
    logic [31:0] capability;
    int limits [DIES];
    int erases;
    longint abort_at;
    int beats_before;
    int state;
    ppb_log2 = 2;
    t_r_us = 2.0;
    t_bers_us = 10.0;
    t_prog_us = 20.0;
    set_nand_times();
    set_codeword_flips(1, 1'b0);
    u_axil.set_ready_policy(1'b0, 0);

    // reset values
    wait_clocks(4);
    bus_check = 1'b1;
    wait_clocks(20);
    @(negedge clk);
    axil_rst_n = 1'b1;
    reg_expect(REG_STATUS, 32'h20, "STATUS with the core in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_clocks(4);
    reg_expect(REG_STATUS, 32'h10, "STATUS during the boot reset");
    reg_write(REG_CONTROL, CONTROL_SCAN);
    wait_core_ready(20_000);
    reg_expect(REG_IRQ_STATUS, IRQ_IGNORED, "IRQ_STATUS after a start during the boot reset");
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_expect(REG_ID, 32'h4E56_0100, "ID");
    reg_read(REG_CAPABILITY, capability);
    if (capability[31:4] != 28'h0000_C24 || capability[3:0] < 4 || capability[3:0] > 8) begin
      fail($sformatf("CAPABILITY reads %08h", capability));
    end
    reg_expect(REG_CONTROL, 0, "CONTROL");
    reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE reset value");
    reg_expect(REG_GEOMETRY, 7, "GEOMETRY reset value");
    reg_expect(REG_ARM_BLOCKS, 32'h1FFF, "ARM_BLOCKS reset value");
    reg_expect(REG_SCAN_BLOCKS, 32'h2000, "SCAN_BLOCKS reset value");
    reg_expect(REG_AGE, 0, "AGE reset value");
    reg_expect(REG_RESTORE_LEN, 0, "RESTORE_LEN reset value");
    reg_expect(REG_DUMP_BEATS, 0, "DUMP_BEATS reset value");
    reg_expect(REG_RESTORE_BEATS, 0, "RESTORE_BEATS reset value");
    reg_expect(REG_CORRECTED_BITS, 0, "CORRECTED_BITS reset value");
    reg_expect(REG_UNCORRECTABLE, 0, "UNCORRECTABLE reset value");
    reg_expect(REG_PROGRAM_FAILS, 0, "PROGRAM_FAILS reset value");
    reg_expect(REG_LAST_FAIL, 0, "LAST_FAIL reset value");
    reg_expect(REG_UNCONFIRMED, 0, "UNCONFIRMED reset value");
    reg_expect(REG_FILL_PEAK, 0, "FILL_PEAK reset value");
    reg_expect(REG_MAP_ADDR, 0, "MAP_ADDR reset value");
    reg_expect(REG_ERASE_LIMIT_SEL, 0, "ERASE_LIMIT_SEL reset value");
    reg_expect(REG_ERASE_LIMIT, 0, "ERASE_LIMIT reset value");
    reg_expect(REG_STRIPES, 0, "STRIPES reset value");

    // field widths, strobes and unmapped addresses
    $display("register fields");
    reg_write(REG_GEOMETRY, 32'hFFFF_FFFF);
    reg_expect(REG_GEOMETRY, 7, "GEOMETRY width");
    reg_write(REG_GEOMETRY, 1);
    reg_expect(REG_GEOMETRY, 2, "GEOMETRY written with 1");
    reg_write(REG_ARM_BLOCKS, 32'hFFFF_FFFF);
    reg_expect(REG_ARM_BLOCKS, 32'h1FFF, "ARM_BLOCKS width");
    reg_write(REG_SCAN_BLOCKS, 32'hFFFF_FFFF);
    reg_expect(REG_SCAN_BLOCKS, 32'h3FFF, "SCAN_BLOCKS width");
    reg_write(REG_MAP_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_MAP_ADDR, 32'h7FF, "MAP_ADDR width");
    reg_write(REG_ERASE_LIMIT_SEL, 32'hFFFF_FFFF);
    reg_expect(REG_ERASE_LIMIT_SEL, 7, "ERASE_LIMIT_SEL width");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE width");
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_RESTORE_LEN, 32'hA5C3_0F96);
    reg_expect(REG_RESTORE_LEN, 32'hA5C3_0F96, "RESTORE_LEN");
    reg_write(REG_AGE, 32'h1122_3344);
    begin
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;
      reg_access(1'b1, REG_AGE + 8'h2, 32'hFFEE_DDCC, 4'b0010, data, response, aborted);
      if (aborted || response != RESP_OKAY) begin
        fail($sformatf("one-byte write to AGE: response %b", response));
      end
    end
    reg_expect(REG_AGE, 32'h1122_DD44, "AGE after a one-byte write");
    reg_expect(REG_ID + 8'h3, 32'h4E56_0100, "ID at an unaligned address");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h4E56_0100, "ID after a write");
    reg_write(8'h60, 32'hFFFF_FFFF);
    reg_expect(8'h60, 0, "unmapped 0x60");
    reg_expect(8'hFC, 0, "unmapped 0xFC");
    reg_write(REG_DUMP_BEATS, 32'h1234);
    reg_expect(REG_DUMP_BEATS, 0, "DUMP_BEATS after a write");

    // CONTROL rules and the interrupt line
    $display("CONTROL and irq");
    reg_write(REG_CONTROL, 0);
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after a CONTROL write of 0");
    reg_write(REG_CONTROL, CONTROL_ABORT);
    reg_expect(REG_IRQ_STATUS, IRQ_IGNORED, "IRQ_STATUS after ABORT while idle");
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_write(REG_CONTROL, CONTROL_SCAN | CONTROL_ARM);
    reg_expect(REG_IRQ_STATUS, IRQ_IGNORED, "IRQ_STATUS after a write of two bits");
    reg_expect(REG_STATUS, 0, "STATUS after ignored writes");
    wait_clocks(8);
    if (irq) begin
      fail("irq high with IRQ_ENABLE at 0");
    end
    reg_write(REG_IRQ_ENABLE, IRQ_IGNORED);
    wait_clocks(8);
    if (!irq) begin
      fail("irq low with bit 8 set and enabled");
    end
    reg_write(REG_IRQ_STATUS, IRQ_IGNORED);
    wait_clocks(8);
    if (irq) begin
      fail("irq high after bit 8 was cleared");
    end

    // an arming with two failing erases
    $display("arming with erase failures on dies 2 and 3");
    configure();
    load_map();
    `DIE_DO(2, erase_fail_blocks[0] = 1'b1)
    `DIE_DO(3, erase_fail_blocks[0] = 1'b1)
    reg_write(REG_ARM_BLOCKS, 2);
    clear_logs();
    reg_write(REG_CONTROL, CONTROL_ARM);
    wait_clocks(100);
    access_expect(1'b0, REG_MAP_DATA, 0, RESP_SLVERR, "MAP_DATA read during arming");
    access_expect(1'b1, REG_MAP_DATA, 0, RESP_SLVERR, "MAP_DATA write during arming");
    reg_write(REG_CONTROL, CONTROL_SCAN);
    reg_write(REG_GEOMETRY, 5);
    reg_expect(REG_GEOMETRY, 5, "GEOMETRY written during arming");
    reg_write(REG_GEOMETRY, ppb_log2);
    read_state(state, value);
    check_equal("state during arming", state, STATE_ARM);
    wait_irq(IRQ_ARM_DONE, 1_000_000, "arming with erase failures");
    expect_irq(IRQ_IGNORED, 1'b1, "CONTROL during arming");
    bad_block[2][0] = 1'b1;
    bad_block[3][0] = 1'b1;
    foreach (limits[d]) begin
      limits[d] = good_block(d, 1) + 1;
    end
    check_erase_limits(limits);
    reg_expect(REG_STATUS, 32'h8, "STATUS when armed");
    for (int d = 0; d < DIES; d++) begin
      read_map_word(d, 0, value);
      check_equal($sformatf("map word 0 of die %0d", d), value, (d == 2 || d == 3) ? 1 : 0);
    end
    for (int d = 2; d < 4; d++) begin
      `DIE_DO(d, read_page(0, page_work))
      check_equal($sformatf("marker of die %0d block 0", d), int'(page_work[MARKER_COLUMN]), 0);
    end

    // stop a second arming after two erases on die 0
    $display("ABORT during arming");
    reg_write(REG_ARM_BLOCKS, 6);
    clear_logs();
    reg_write(REG_CONTROL, CONTROL_ARM);

    // Dies 2 and 3 read the markers of their retired block 0 first, so wait for an erase on every die.
    do begin
      int fewest;
      @(posedge clk);
      `DIE_GET(0, erases, erase_log.size())
      fewest = erases;
      for (int d = 1; d < DIES; d++) begin
        int count;
        `DIE_GET(d, count, erase_log.size())
        fewest = count < fewest ? count : fewest;
      end
      erases = fewest == 0 ? 0 : erases;
    end while (erases < 2);
    reg_write(REG_CONTROL, CONTROL_ABORT);
    abort_at = cycle;
    wait_irq(IRQ_ARM_DONE, 1_000_000, "stopped arming");
    reg_expect(REG_STATUS, 32'h8, "STATUS after a stopped arming");
    for (int d = 0; d < DIES; d++) begin
      int size;
      int last_block;
      `DIE_GET(d, size, erase_log.size())
      `DIE_GET(d, last_block, erase_log[size - 1])
      limits[d] = last_block + 1;
      if (size >= 5) begin
        fail($sformatf("die %0d erased %0d blocks after ABORT", d, size));
      end
    end
    check_erase_limits(limits);
    if (operations_since(abort_at + 64, 1'b1) != 0) begin
      fail("an erase started after ABORT");
    end

    // dump and restore around the retired blocks
    $display("dump and restore around retired blocks");
    clear_logs();
    dump(2 * STRIPE_BEATS, 1'b0, 0);
    check_dump_registers();
    check_nand_images();
    check_program_count(-1, 0);
    reg_expect(REG_STATUS, 0, "STATUS after a dump");
    restore(2 * STRIPE_BEATS);
    check_restore(2 * STRIPE_BEATS);

    // stop a restore
    $display("ABORT during a restore");
    u_sink.clear();
    reg_write(REG_RESTORE_LEN, 0);
    reg_write(REG_CONTROL, CONTROL_RESTORE);
    wait (u_sink.beats.size() >= 2000);
    reg_write(REG_CONTROL, CONTROL_ABORT);
    wait_irq(IRQ_RESTORE_DONE, 200_000, "stopped restore");
    wait_clocks(300);
    beats_before = u_sink.beats.size();
    if (beats_before >= 2 * STRIPE_BEATS) begin
      fail("the restore ran to its end after ABORT");
    end
    foreach (u_sink.beats[i]) begin
      if (u_sink.beats[i] != restored_beat(i) || u_sink.lasts[i]) begin
        fail($sformatf("beat %0d of the stopped restore is wrong", i));
      end
    end

    // the scan rebuilds the map with the retired blocks
    $display("scan after the dump");
    for (int d = 0; d < DIES; d++) begin
      reg_write(REG_MAP_ADDR, d << 8);
      reg_write(REG_MAP_DATA, 32'hFFFF_FFFF);
    end
    reg_write(REG_SCAN_BLOCKS, 4);
    reg_write(REG_CONTROL, CONTROL_SCAN);
    wait_irq(IRQ_SCAN_DONE, 1_000_000, "scan");
    check_map(4, 1'b1, "scan after erase failures");

    // stop a scan
    $display("ABORT during a scan");
    reg_write(REG_SCAN_BLOCKS, 64);
    reg_write(REG_CONTROL, CONTROL_SCAN);
    wait_clocks(2000);
    read_state(state, value);
    check_equal("state during a scan", state, STATE_SCAN);
    reg_write(REG_CONTROL, CONTROL_ABORT);
    wait_irq(IRQ_SCAN_DONE, 200_000, "stopped scan");
    reg_expect(REG_STATUS, 0, "STATUS after a stopped scan");
    check_map(4, 1'b0, "stopped scan");

    // FILL_PEAK clears on a write
    reg_write(REG_FILL_PEAK, 0);
    reg_expect(REG_FILL_PEAK, 0, "FILL_PEAK after a clear while idle");
  endtask

  // Each port event is stamped with the count of the clk edge that samples it.
  longint control_taken_at = -1;
  longint map_write_taken_at = -1;
  longint write_offered_at = -1;
  longint write_response_at = -1;
  longint irq_rise_at = -1;
  longint tready_rise_at = -1;
  longint power_fail_rise_at = -1;
  longint last_bus_at [DIES] = '{default: -1000};
  logic awvalid_before = 1'b0;
  logic irq_before = 1'b0;
  logic tready_before = 1'b0;
  logic power_fail_before = 1'b0;

  // A command that starts this many clocks after a stop may already have left the partition's queue.
  localparam int STOP_GRACE = 16;

  // Allowance on top of the NAND times for command cycles, tRR, status polls and the dump's own start.
  localparam int STOP_OVERHEAD = 200;

  // stop point of a sequence
  typedef enum int {
    STOP_NONE,
    STOP_ON_RESPONSE,
    STOP_ON_POWER_FAIL
  } stop_source_t;

  stop_source_t stop_source = STOP_NONE;
  longint stop_at = -1;
  bit idle_at_stop [DIES];

  function automatic bit bus_cycle(input int die_index);
    int c;
    c = die_index / 2;
    return !ch_ce_n[c][die_index % 2] && (!ch_we_n[c] || ch_dqs_oe[c] || !ch_re_n[c]);
  endfunction

  // A page read stays in flight through its paced transfer, so a die whose last command is one counts as busy.
  function automatic void take_stop();
    stop_at = cycle;
    for (int d = 0; d < DIES; d++) begin
      int size;
      logic [7:0] command;
      int column;
      `DIE_GET(d, size, start_log.size())
      command = 8'hFF;
      column = -1;
      if (size > 0) begin
        `DIE_GET(d, command, start_log[size - 1])
        `DIE_GET(d, column, start_log_column[size - 1])
      end
      idle_at_stop[d] = ch_rb_n[d / 2][d % 2] && !bus_cycle(d) && cycle - last_bus_at[d] > STOP_GRACE
                        && !(command == 8'h00 && column != MARKER_COLUMN);
    end
    stop_source = STOP_NONE;
  endfunction

  // follow the AXI4-Lite handshakes
  always @(posedge axil_clk) begin
    if (s_axil_awvalid && !awvalid_before) begin
      write_offered_at = cycle;
    end
    awvalid_before = s_axil_awvalid;
    if (s_axil_awvalid && s_axil_awready) begin
      if (s_axil_awaddr[7:2] == REG_CONTROL[7:2]) begin
        control_taken_at = cycle;
      end
      if (s_axil_awaddr[7:2] == REG_MAP_DATA[7:2]) begin
        map_write_taken_at = cycle;
      end
    end
    if (s_axil_bvalid && s_axil_bready) begin
      write_response_at = cycle;
      if (stop_source == STOP_ON_RESPONSE) begin
        take_stop();
      end
    end
  end

  // stamp port and bus events
  always @(posedge clk) begin
    if (irq && !irq_before) begin
      irq_rise_at = cycle;
    end
    irq_before = irq;
    if (s_axis_tready && !tready_before) begin
      tready_rise_at = cycle;
    end
    tready_before = s_axis_tready;
    if (power_fail && !power_fail_before) begin
      power_fail_rise_at = cycle;
    end
    power_fail_before = power_fail;
    if (stop_source == STOP_ON_POWER_FAIL && power_fail && cycle == power_fail_rise_at + 4) begin
      take_stop();
    end
    for (int d = 0; d < DIES; d++) begin
      if (bus_cycle(d)) begin
        last_bus_at[d] = cycle;
      end
    end
  end

  // raise power_fail before an edge
  task automatic raise_power_fail_at(input longint edge_count);
    @(negedge clk);
    while (cycle < edge_count) begin
      @(negedge clk);
    end
    power_fail = 1'b1;
    @(posedge clk);
    wait_fraction(0.25);
  endtask

  // wait for s_axis_tready
  task automatic wait_dump_start(input longint limit, output longint clocks);
    while (!s_axis_tready && cycle - power_fail_rise_at <= limit) begin
      @(posedge clk);
    end
    wait_clocks(2);
    clocks = tready_rise_at > power_fail_rise_at ? tready_rise_at - power_fail_rise_at : -1;
  endtask

  // cut a dump short with rst_n
  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    power_fail = 1'b0;
    wait_clocks(8);
    u_source.flush();
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready(20_000);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  // cycle the power
  // The map SRAMs come up with noise, so map words 0 and 1 of every die get random values.
  int power_cycles = 0;

  task automatic power_cycle();
    @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    power_fail = 1'b0;
    u_source.flush();
    wait_clocks(12);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_core_ready(20_000);
    configure();
    power_cycles++;
    for (int d = 0; d < DIES; d++) begin
      for (int word = 0; word < MAP_BLOCKS / 32; word++) begin
        reg_write(REG_MAP_ADDR, (d << 8) | word);
        reg_write(REG_MAP_DATA, 32'(mix64({32'(power_cycles), seed ^ 32'((d << 8) | word)})));
      end
    end
  endtask

  task automatic scan(input int blocks);
    phase = "scan";
    reg_write(REG_SCAN_BLOCKS, blocks);
    reg_write(REG_CONTROL, CONTROL_SCAN);
    wait_irq(IRQ_SCAN_DONE, 2_000_000, "scan");
  endtask

  // arm and check STATUS
  task automatic rearm(input int blocks);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    arm(blocks);
    reg_expect(REG_STATUS, 32'h8, "STATUS after arming");
  endtask

  // compare the maps with bad_block
  task automatic expect_map(input int blocks, input string what);
    int differences;
    differences = 0;
    for (int d = 0; d < DIES; d++) begin
      for (int word = 0; word < (blocks + 31) / 32; word++) begin
        logic [31:0] value;
        read_map_word(d, word, value);
        for (int b = 0; b < 32 && 32 * word + b < blocks; b++) begin
          if (value[b] != bad_block[d][32*word+b]) begin
            flag($sformatf("%s: map of die %0d marks block %0d %s", what, d, 32 * word + b,
                           value[b] ? "bad" : "good"));
            differences++;
          end
        end
      end
    end
    if (differences == 0) begin
      $display("%s: map of blocks 0 to %0d matches", what, blocks - 1);
    end
  endtask

  task automatic expect_erase_limits(input int expected [DIES], input string what);
    for (int d = 0; d < DIES; d++) begin
      logic [31:0] limit;
      reg_write(REG_ERASE_LIMIT_SEL, d);
      reg_read(REG_ERASE_LIMIT, limit);
      if (limit != expected[d]) begin
        flag($sformatf("%s: ERASE_LIMIT of die %0d reads %0d, expected %0d", what, d, limit, expected[d]));
      end
    end
  endtask

  // read one command start
  // The die model counts an edge before the bench's count of it moves, so its clock is one ahead.
  task automatic start_entry(input int die_index, input int index, output longint at, output logic [7:0] command,
                             output int row, output int column);
    `DIE_GET(die_index, at, start_log_at[index])
    at--;
    `DIE_GET(die_index, command, start_log[index])
    `DIE_GET(die_index, row, start_log_row[index])
    `DIE_GET(die_index, column, start_log_column[index])
  endtask

  function automatic string command_name(input logic [7:0] command, input int column);
    case (command)
      8'h60: return "an erase";
      8'h00: return column == MARKER_COLUMN ? "a marker read" : "a page read";
      default: return column == MARKER_COLUMN ? "a marker program" : "a page program";
    endcase
  endfunction

  // wait for a command start
  task automatic wait_start(input int die_index, input logic [7:0] command, input int row, input int column,
                            input longint since, input longint limit, output longint at);
    longint start;
    start = cycle;
    at = -1;
    while (at < 0) begin
      int size;
      `DIE_GET(die_index, size, start_log.size())
      for (int i = 0; i < size; i++) begin
        longint entry_at;
        logic [7:0] entry_command;
        int entry_row;
        int entry_column;
        start_entry(die_index, i, entry_at, entry_command, entry_row, entry_column);
        if (entry_at >= since && entry_command == command && (row < 0 || entry_row == row)
            && (column < 0 || entry_column == column)) begin
          at = entry_at;
          break;
        end
      end
      if (at < 0) begin
        if (cycle - start > limit) begin
          return;
        end
        wait_clocks(4);
      end
    end
  endtask

  // A stop lets each die end the command that it has in flight at the pins, and nothing new starts. A die
  // that is ready and has had no bus cycle for STOP_GRACE clocks has nothing in flight, so one command that
  // starts on it within STOP_GRACE clocks of the stop counts as already out of the queue. A busy die gets no
  // such allowance. An arming may still program the markers of a failed erase that was in flight, and the
  // dump's page programs from dump_from on are not counted. A page read never counts as in flight, because
  // both reads of a restore start well before the stops used here.
  task automatic check_starts_after_stop(input string what, input longint end_at, input longint dump_from);
    int late;
    late = 0;
    for (int d = 0; d < DIES; d++) begin
      int size;
      int failed_block;
      bit grace_left;
      failed_block = -1;
      grace_left = idle_at_stop[d];
      `DIE_GET(d, size, start_log.size())
      for (int i = 0; i < size; i++) begin
        longint at;
        logic [7:0] command;
        int row;
        int column;
        bit fails;
        start_entry(d, i, at, command, row, column);
        `DIE_GET(d, fails, erase_fail_blocks.exists(row >> 8))

        // follow the die up to the stop
        if (at < stop_at) begin
          if (command == 8'h60) begin
            failed_block = fails ? row >> 8 : -1;
          end else if (!(command == 8'h80 && column == MARKER_COLUMN && row >> 8 == failed_block)) begin
            failed_block = -1;
          end
          continue;
        end
        if (at >= end_at) begin
          break;
        end

        if (command == 8'h80 && column == 0 && dump_from >= 0 && at >= dump_from) begin
          continue;
        end
        if (command == 8'h80 && column == MARKER_COLUMN && row >> 8 == failed_block) begin
          continue;
        end
        if (grace_left && at - stop_at <= STOP_GRACE && !(command == 8'h00 && column != MARKER_COLUMN)) begin
          grace_left = 1'b0;
          failed_block = (command == 8'h60 && fails) ? row >> 8 : -1;
          continue;
        end
        flag($sformatf("%s: ch%0d die%0d starts %s (row %06h) %0d clocks after the stop, %s at the stop", what,
                       d / 2, d % 2, command_name(command, column), row, at - stop_at,
                       idle_at_stop[d] ? "idle" : "busy"));
        late++;
      end
    end
    if (late == 0) begin
      $display("%s: no command started after the stop but those in flight", what);
    end
  endtask

  // NAND wait after a stop
  task automatic stop_wait(input string sequence_name, output longint clocks);
    logic [31:0] capability;
    longint transfer;
    case (sequence_name)
      "scan": clocks = clocks_of(t_r_us);

      // an erase or marker read, then the marker program of a failed erase
      "arm": begin
        clocks = clocks_of(t_bers_us) > clocks_of(t_r_us) ? clocks_of(t_bers_us) : clocks_of(t_r_us);
        clocks += clocks_of(t_prog_us);
      end

      // two page reads, each with a transfer at CHIEN_ROOTS / 8 bytes a clock
      default: begin
        reg_read(REG_CAPABILITY, capability);
        transfer = (longint'(PAGE_COLUMNS) * 8 + capability[3:0] - 1) / capability[3:0];
        clocks = 2 * (clocks_of(t_r_us) + transfer);
      end
    endcase
  endtask

  // check the stop-to-dump time, and keep the worst time and the worst overhead
  task automatic check_stop_time(input string what, input longint clocks, input longint nand_wait,
                                 inout longint worst, inout longint worst_overhead);
    longint bound;
    bound = nand_wait + STOP_OVERHEAD;
    if (clocks < 0) begin
      flag($sformatf("%s: no dump within %0d clocks of power_fail", what, 4 * bound));
      return;
    end
    $display("%s: s_axis_tready rises %0d clocks after power_fail, %0d over the NAND wait, bound %0d", what, clocks,
             clocks - nand_wait, bound);
    if (worst < 0 || clocks - nand_wait > worst_overhead) begin
      worst_overhead = clocks - nand_wait;
    end
    if (clocks > worst) begin
      worst = clocks;
    end
    if (clocks > bound) begin
      flag($sformatf("%s: s_axis_tready rises %0d clocks after power_fail, over %0d", what, clocks, bound));
    end
  endtask

  // wait for the programs of stripe 0
  task automatic wait_dump_programs(input string what);
    for (int c = 0; c < 4; c++) begin
      int die_index;
      int row;
      longint at;
      row = stripe_row(0, c, die_index);
      wait_start(die_index, 8'h80, row, 0, tready_rise_at, 3000, at);
      if (at < 0) begin
        flag($sformatf("%s: ch%0d die%0d does not start the program of stripe 0 (row %06h)", what, c, die_index % 2,
                       row));
      end
    end
    if (u_source.beats.size() != 0) begin
      flag($sformatf("%s: the dump takes no beat", what));
    end
  endtask

  // The done bit shows on irq a few clocks later, so the offsets are counted from the rise of irq. They run
  // from 20 clocks before it to 8 after, which holds the 16 clocks before to 6 after the done bit with margin.
  localparam int EDGE_FIRST = -20;
  localparam int EDGE_LAST = 8;

  // power_fail around each sequence end
  task automatic test_power_fail_edges();
    string names [3];
    logic [31:0] controls [3];
    logic [31:0] done_bits [3];
    longint bounds [3];
    names = '{"scan", "arming", "restore"};
    controls = '{CONTROL_SCAN, CONTROL_ARM, CONTROL_RESTORE};
    done_bits = '{IRQ_SCAN_DONE, IRQ_ARM_DONE, IRQ_RESTORE_DONE};
    ppb_log2 = 2;
    t_r_us = 1.0;
    t_bers_us = 1.0;
    t_prog_us = 2.0;
    t_rst_us = 0.5;
    t_feat_us = 0.5;
    set_nand_times();
    power_on();
    configure();
    load_map();
    stop_wait("scan", bounds[0]);
    stop_wait("arm", bounds[1]);
    stop_wait("restore", bounds[2]);
    foreach (bounds[s]) begin
      bounds[s] += STOP_OVERHEAD;
    end
    reg_write(REG_SCAN_BLOCKS, 2);
    reg_write(REG_RESTORE_LEN, 100);
    $display("vault armed with 1 block, then a scan of 2 blocks, an arming of 1 block or a restore of 100 beats");

    for (int s = 0; s < 3; s++) begin
      longint natural_end;
      longint start;
      int missed;
      missed = 0;

      // time the undisturbed sequence
      rearm(1);
      reg_write(REG_IRQ_ENABLE, done_bits[s]);
      reg_write(REG_CONTROL, controls[s]);
      start = cycle;
      while (!irq && cycle - start < 100_000) begin
        @(posedge clk);
      end
      wait_clocks(2);
      if (!irq) begin
        fail($sformatf("%s: no done interrupt", names[s]));
      end
      natural_end = irq_rise_at - control_taken_at;
      reg_write(REG_IRQ_ENABLE, IRQ_ALL);
      reg_write(REG_IRQ_STATUS, IRQ_ALL);
      $display("%s: irq rises %0d clocks after the CONTROL write is taken", names[s], natural_end);

      for (int offset = EDGE_FIRST; offset <= EDGE_LAST; offset++) begin
        longint clocks;
        longint seen;
        rearm(1);
        offer_dump(1, 1'b0, 0);
        clear_logs();
        phase = names[s];
        reg_write(REG_CONTROL, controls[s]);
        raise_power_fail_at(control_taken_at + natural_end + offset);
        wait_dump_start(bounds[s], clocks);
        seen = power_fail_rise_at - control_taken_at - natural_end;
        if (seen != offset) begin
          fail($sformatf("%s: power_fail rose %0d clocks from the irq, not %0d", names[s], seen, offset));
        end

        // report a missed dump
        if (clocks < 0) begin
          logic [31:0] status;
          reg_read(REG_STATUS, status);
          flag($sformatf("%s: power_fail %0d clocks from the irq, no dump within %0d clocks, STATUS %08h",
                         names[s], offset, bounds[s], status));
          missed++;
          reset_core();
          continue;
        end
        wait_clocks(8);
        if (u_source.beats.size() != 0) begin
          flag($sformatf("%s: power_fail %0d clocks from the irq, the dump takes no beat", names[s], offset));
        end

        // write the first image and cut the others
        if (offset == EDGE_FIRST) begin
          wait_dump_programs($sformatf("%s, power_fail %0d clocks from the irq", names[s], offset));
          finish_dump();
          check_dump_registers();
          check_nand_images();
          check_program_count(-1, 0);
        end else begin
          reset_core();
        end
      end
      $display("%s: power_fail from %0d to %0d clocks around the irq, %0d without a dump", names[s], EDGE_FIRST,
               EDGE_LAST, missed);
    end
  endtask

  task automatic set_erase_clocks(input longint clocks);
    for (int d = 0; d < DIES; d++) begin
      `DIE_DO(d, t_bers = clocks)
    end
  endtask

  // wait for a clock count
  task automatic wait_until(input longint count);
    while (cycle < count) begin
      @(posedge clk);
    end
  endtask

  // check the limits against the erase logs
  task automatic expect_limits_from_erases(input string what);
    int limits [DIES];
    for (int d = 0; d < DIES; d++) begin
      int size;
      int last_block;
      `DIE_GET(d, size, erase_log.size())
      last_block = -1;
      if (size > 0) begin
        `DIE_GET(d, last_block, erase_log[size - 1])
      end
      limits[d] = last_block + 1;
    end
    expect_erase_limits(limits, what);
  endtask

  // check that both restore reads started
  task automatic expect_reads_in_flight(input longint stop);
    for (int c = 0; c < 4; c++) begin
      for (int stripe = 0; stripe < 2; stripe++) begin
        int die_index;
        int row;
        longint at;
        row = stripe_row(stripe, c, die_index);
        wait_start(die_index, 8'h00, row, PAGE_DATA + 320, 0, 0, at);
        if (at < 0 || at >= stop) begin
          fail($sformatf("the READ of stripe %0d on channel %0d has not started before the stop", stripe, c));
        end
      end
    end
  endtask

  // stops and the command queue
  task automatic test_stop_queue();
    longint at;
    longint clocks;
    longint worst;
    longint worst_overhead;
    longint nand_wait;
    longint bound;
    ppb_log2 = 2;
    t_r_us = 10.0;
    t_bers_us = 20.0;
    t_prog_us = 20.0;
    set_nand_times();
    set_codeword_flips(0, 1'b0);
    power_on();
    configure();
    load_map();

    // ABORT during a marker program
    $display("ABORT during the marker program of the failed block 2 of ch1 die1, arming 12 blocks");
    `DIE_DO(3, erase_fail_blocks[2] = 1'b1)
    clear_logs();
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_write(REG_ARM_BLOCKS, 12);
    reg_write(REG_CONTROL, CONTROL_ARM);
    wait_start(3, 8'h80, 2 << 8, MARKER_COLUMN, 0, 400_000, at);
    if (at < 0) begin
      fail("ch1 die1 does not program the marker of its failed block 2");
    end
    wait_until(at + 40 + clocks_of(t_prog_us) / 3);
    stop_source = STOP_ON_RESPONSE;
    reg_write(REG_CONTROL, CONTROL_ABORT);
    wait_irq(IRQ_ARM_DONE, 400_000, "arming stopped during a marker program");
    wait_clocks(100);
    check_starts_after_stop("ABORT during a marker program", cycle, -1);
    reg_expect(REG_STATUS, 32'h8, "STATUS after the stopped arming");
    expect_limits_from_erases("arming stopped during a marker program");
    `DIE_DO(3, erase_fail_blocks.delete())
    bad_block[3][2] = 1'b1;

    // ABORT between two marker reads
    $display("ABORT between the marker reads of block 1 of ch2 die0, which the host set bad");
    reset_core();
    bad_block[4][1] = 1'b1;
    load_map();
    clear_logs();
    reg_write(REG_CONTROL, CONTROL_ARM);
    wait_start(4, 8'h00, 1 << 8, MARKER_COLUMN, 0, 400_000, at);
    if (at < 0) begin
      fail("ch2 die0 does not read the marker of block 1");
    end
    wait_until(at + 20 + clocks_of(t_r_us) / 3);
    stop_source = STOP_ON_RESPONSE;
    reg_write(REG_CONTROL, CONTROL_ABORT);
    wait_irq(IRQ_ARM_DONE, 400_000, "arming stopped during a marker read");
    wait_clocks(100);
    check_starts_after_stop("ABORT between two marker reads", cycle, -1);
    expect_limits_from_erases("arming stopped during a marker read");
    reset_core();
    bad_block[4][1] = 1'b0;
    load_map();

    // power_fail during arming
    t_bers_us = 22.5;
    t_prog_us = 11.25;
    t_r_us = 15.0;
    set_nand_times();
    $display("the arming of 1 block before each stopped arming erases in %0d clocks", clocks_of(2.0));
    stop_wait("arm", nand_wait);
    bound = nand_wait + STOP_OVERHEAD;
    worst = -1;
    worst_overhead = 0;
    `DIE_DO(6, erase_fail_blocks[1] = 1'b1)
    for (int point = 0; point < 6; point++) begin
      string what;
      longint delay;
      what = $sformatf("power_fail at point %0d of an arming", point);
      $display("%s", what);
      set_erase_clocks(clocks_of(2.0));
      rearm(1);
      set_erase_clocks(clocks_of(t_bers_us));
      offer_dump(1, 1'b0, 0);
      clear_logs();
      reg_write(REG_ARM_BLOCKS, 4);
      reg_write(REG_CONTROL, CONTROL_ARM);

      // place the rise on ch3 die0
      case (point)
        0: begin
          at = control_taken_at;
          delay = 100;
        end
        1: begin
          wait_start(6, 8'h60, 0, -1, 0, 100_000, at);
          delay = clocks_of(t_bers_us) / 2;
        end
        2: begin
          wait_start(6, 8'h60, 1 << 8, -1, 0, 100_000, at);
          delay = 10;
        end
        3: begin
          wait_start(6, 8'h80, 1 << 8, MARKER_COLUMN, 0, 100_000, at);
          delay = 30 + clocks_of(t_prog_us) / 2;
        end
        4: begin
          wait_start(6, 8'h60, 2 << 8, -1, 0, 100_000, at);
          delay = 10;
        end
        default: begin
          wait_start(6, 8'h60, 4 << 8, -1, 0, 100_000, at);
          delay = clocks_of(t_bers_us) - 40;
        end
      endcase
      if (at < 0) begin
        fail($sformatf("%s: ch3 die0 does not reach the command that places it", what));
      end
      stop_source = STOP_ON_POWER_FAIL;
      raise_power_fail_at(at + delay);
      wait_dump_start(4 * bound, clocks);
      check_stop_time(what, clocks, nand_wait, worst, worst_overhead);
      if (clocks >= 0) begin
        wait_dump_programs(what);
      end
      check_starts_after_stop(what, cycle, clocks >= 0 ? tready_rise_at : -1);
      reset_core();
      load_map();
    end
    $display("arming: tBERS %0d, tR %0d and tPROG %0d clocks, NAND wait %0d", clocks_of(t_bers_us),
             clocks_of(t_r_us), clocks_of(t_prog_us), nand_wait);
    $display("FIGURE stop_to_dump_arm_clocks %0d", worst);
    $display("FIGURE stop_overhead_arm_clocks %0d", worst_overhead);

    // keep the new markers in the map
    bad_block[6][1] = 1'b1;
    load_map();

    // power_fail during a scan
    t_bers_us = 2.0;
    set_nand_times();
    stop_wait("scan", nand_wait);
    bound = nand_wait + STOP_OVERHEAD;
    worst = -1;
    worst_overhead = 0;
    reg_write(REG_SCAN_BLOCKS, 40);
    for (int point = 0; point < 8; point++) begin
      string what;
      what = $sformatf("power_fail at point %0d of a scan", point);
      $display("%s", what);
      rearm(1);
      offer_dump(1, 1'b0, 0);
      clear_logs();
      reg_write(REG_CONTROL, CONTROL_SCAN);
      stop_source = STOP_ON_POWER_FAIL;
      raise_power_fail_at(control_taken_at + 300 + point * 1237);
      wait_dump_start(4 * bound, clocks);
      check_stop_time(what, clocks, nand_wait, worst, worst_overhead);
      if (clocks >= 0) begin
        wait_dump_programs(what);
      end
      check_starts_after_stop(what, cycle, clocks >= 0 ? tready_rise_at : -1);
      reset_core();
    end
    $display("scan: tR %0d clocks", clocks_of(t_r_us));
    $display("FIGURE stop_to_dump_scan_clocks %0d", worst);
    $display("FIGURE stop_overhead_scan_clocks %0d", worst_overhead);

    // dump an image to restore
    rearm(1);
    clear_logs();
    dump(2 * STRIPE_BEATS, 1'b0, 0);
    check_nand_images();

    // ABORT during a restore
    // The first beats show that the records of stripe 0 have been voted.
    $display("ABORT after 2000 restored beats");
    u_sink.clear();
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    reg_write(REG_AGE, dump_age);
    reg_write(REG_RESTORE_LEN, 0);
    clear_logs();
    reg_write(REG_CONTROL, CONTROL_RESTORE);
    wait (u_sink.beats.size() >= 2000);
    expect_reads_in_flight(cycle);
    stop_source = STOP_ON_RESPONSE;
    reg_write(REG_CONTROL, CONTROL_ABORT);
    wait_irq(IRQ_RESTORE_DONE, 400_000, "restore stopped by ABORT");
    wait_clocks(100);
    check_starts_after_stop("ABORT after 2000 restored beats", cycle, -1);

    // power_fail during a restore
    // Arming erases the image, so this restore reads erased pages.
    $display("power_fail after the first restored beat");
    stop_wait("restore", nand_wait);
    bound = nand_wait + STOP_OVERHEAD;
    worst = -1;
    worst_overhead = 0;
    rearm(1);
    offer_dump(1, 1'b0, 0);
    u_sink.clear();
    reg_write(REG_RESTORE_LEN, 3 * STRIPE_BEATS);
    clear_logs();
    reg_write(REG_CONTROL, CONTROL_RESTORE);
    wait (u_sink.beats.size() >= 1);
    expect_reads_in_flight(cycle);
    stop_source = STOP_ON_POWER_FAIL;
    raise_power_fail_at(cycle + 2);
    wait_dump_start(4 * bound, clocks);
    check_stop_time("power_fail after the first restored beat", clocks, nand_wait, worst, worst_overhead);
    if (clocks >= 0) begin
      wait_dump_programs("power_fail after the first restored beat");
    end
    check_starts_after_stop("power_fail after the first restored beat", cycle, clocks >= 0 ? tready_rise_at : -1);
    reset_core();
    $display("restore: tR %0d clocks, NAND wait %0d clocks", clocks_of(t_r_us), nand_wait);
    $display("FIGURE stop_to_dump_restore_clocks %0d", worst);
    $display("FIGURE stop_overhead_restore_clocks %0d", worst_overhead);
  endtask

  // failed marker programs
  task automatic test_marker_fail();
    int limits [DIES];
    int erased [$];
    ppb_log2 = 2;
    t_r_us = 1.0;
    t_bers_us = 2.0;
    t_prog_us = 2.0;
    set_nand_times();
    set_codeword_flips(2, 1'b0);
    for (int d = 0; d < DIES; d++) begin
      for (int b = 0; b < MAP_BLOCKS; b++) begin
        bad_block[d][b] = 1'b0;
      end
    end

    // fail block 0 of ch1 die0 and its marker
    `DIE_DO(2, erase_fail_blocks[0] = 1'b1)
    `DIE_DO(2, program_fail_rows[0] = 1'b1)

    // fail block 1 of ch2 die1 and both markers
    `DIE_DO(5, erase_fail_blocks[1] = 1'b1)
    `DIE_DO(5, program_fail_rows[1 << 8] = 1'b1)
    `DIE_DO(5, program_fail_rows[(1 << 8) | ((1 << ppb_log2) - 1)] = 1'b1)

    // fail the marker of block 0 of ch3 die0
    `DIE_DO(6, program_fail_rows[0] = 1'b1)

    power_on();
    configure();
    load_map();
    scan(16);
    expect_map(16, "first scan");
    bad_block[6][0] = 1'b1;
    load_map();

    $display("arming 3 blocks: ch1 die0 block 0 and ch2 die1 block 1 fail their erases, ch3 die0 block 0 set bad");
    clear_logs();
    rearm(3);
    bad_block[2][0] = 1'b1;
    foreach (limits[d]) begin
      limits[d] = good_block(d, 2) + 1;
    end
    limits[5] = 1;
    expect_erase_limits(limits, "arming with failed marker programs");
    `DIE_GET(5, erased, erase_log)
    if (erased.size() != 2 || erased[0] != 0 || erased[1] != 1) begin
      flag($sformatf("ch2 die1 erases blocks %p, expected 0 and 1 and none after its unmarked block", erased));
    end

    $display("dumping 2 stripes");
    clear_logs();
    dump(2 * STRIPE_BEATS, 1'b0, 0);
    check_dump_registers();
    check_nand_images();
    check_program_count(-1, 0);

    // The unmarked block of ch2 die1 reads good again, and lies beyond the blocks that the dump used.
    $display("power cycle, scan of 16 blocks and restore");
    power_cycle();
    scan(16);
    bad_block[5][1] = 1'b0;
    expect_map(16, "scan after the power cycle");
    clear_probes();
    restore(dump_beats);
    check_restore(dump_beats);
    check_counters(sent_data_flips(expected_restore_beats(dump_beats)), 0, 0);
    expect_irq(IRQ_UNCORRECTABLE | IRQ_UNCONFIRMED, 1'b0, "restore after failed marker programs");
  endtask

  // write a map word
  task automatic map_write(input int die_index, input int word, input logic [31:0] value,
                           output logic [1:0] response);
    logic [31:0] data;
    bit aborted;
    reg_write(REG_MAP_ADDR, (die_index << 8) | word);
    reg_access(1'b1, REG_MAP_DATA, value, 4'hF, data, response, aborted);
    if (aborted) begin
      fail("a MAP_DATA write was cut short");
    end
  endtask

  // find the first page program
  task automatic first_program_row(input int die_index, input longint since, input longint limit, output int row);
    longint at;
    wait_start(die_index, 8'h80, -1, 0, since, limit, at);
    row = -1;
    if (at >= 0) begin
      int size;
      `DIE_GET(die_index, size, start_log.size())
      for (int i = 0; i < size; i++) begin
        longint entry_at;
        logic [7:0] command;
        int column;
        start_entry(die_index, i, entry_at, command, row, column);
        if (entry_at == at) begin
          break;
        end
      end
    end
  endtask

  // map writes while armed
  task automatic test_map_armed();
    logic [1:0] response;
    logic [31:0] value;
    int limits [DIES];
    ppb_log2 = 2;
    t_r_us = 1.0;
    t_bers_us = 2.0;
    t_prog_us = 2.0;
    set_nand_times();
    set_codeword_flips(2, 1'b0);
    for (int d = 0; d < DIES; d++) begin
      for (int b = 0; b < MAP_BLOCKS; b++) begin
        bad_block[d][b] = 1'b0;
      end
    end
    power_on();
    configure();
    load_map();
    scan(16);
    expect_map(16, "first scan");
    clear_logs();
    rearm(3);
    foreach (limits[d]) begin
      limits[d] = 3;
    end
    expect_erase_limits(limits, "arming 3 blocks");

    // set an armed block bad
    $display("armed: MAP_DATA writes to word 0 and word 1 of ch2 die0");
    map_write(4, 0, 32'h0000_0001, response);
    if (response != RESP_SLVERR) begin
      flag($sformatf("a MAP_DATA write that sets block 0 bad below the erase limit of 3 responds %b", response));
    end
    read_map_word(4, 0, value);
    if (value != 0) begin
      flag($sformatf("map word 0 of ch2 die0 reads %08h after a write while armed, expected 00000000", value));
    end
    map_write(4, 1, 32'h0000_0100, response);
    if (response != RESP_OKAY) begin
      flag($sformatf("a MAP_DATA write to blocks 32 to 63 above the erase limit responds %b", response));
    end
    read_map_word(4, 1, value);
    if (value != 32'h0000_0100) begin
      flag($sformatf("map word 1 of ch2 die0 reads %08h after an accepted write, expected 00000100", value));
    end
    bad_block[4][40] = 1'b1;

    $display("dumping 2 stripes, power cycle, scan of 16 blocks and restore");
    clear_logs();
    dump(2 * STRIPE_BEATS, 1'b0, 0);
    check_dump_registers();
    check_nand_images();
    power_cycle();
    scan(16);
    expect_map(16, "scan after the power cycle");
    clear_probes();
    restore(dump_beats);
    check_restore(dump_beats);
    check_counters(sent_data_flips(expected_restore_beats(dump_beats)), 0, 0);
    expect_irq(IRQ_UNCORRECTABLE | IRQ_UNCONFIRMED, 1'b0, "restore after a map write while armed");

    // write at the start of a dump
    map_writes_at_dump_start();
  endtask

  // Each write is offered at a fixed clock, and power_fail rises at a swept clock, so that the write is
  // taken from 12 clocks before to 4 clocks after the filtered edge, which lies four clocks after the pin.
  // A write reaches the core some clocks after it is taken, so the clock at which the answer turns to
  // SLVERR lies before the edge. Only writes taken 10 or more clocks before the edge must be accepted,
  // and only those taken after it must be refused.
  task automatic map_writes_at_dump_start();
    logic [31:0] values [2];
    int words [2];
    values = '{32'h0000_0001, 32'h0000_0200};
    words = '{0, 1};
    for (int kind = 0; kind < 2; kind++) begin
      string word_name;
      longint taken_after;
      bit covered [17];
      word_name = kind == 0 ? "word 0 of ch1 die0 (blocks 0 to 31, erase limit 2)"
                            : "word 1 of ch1 die0 (blocks 32 to 63, above every erase limit)";
      $display("MAP_DATA writes to %s around the start of a dump", word_name);
      foreach (covered[i]) begin
        covered[i] = 1'b0;
      end
      taken_after = -1;

      // The first pass only times the write.
      for (int step = -1; step < 17; step++) begin
        logic [1:0] response;
        logic [31:0] original;
        logic [31:0] value;
        logic [31:0] data;
        bit aborted;
        longint fork_at;
        longint offset;
        longint clocks;
        int row;
        int expected_row;
        rearm(2);
        read_map_word(2, words[kind], original);
        offer_dump(1, 1'b0, 0);
        clear_logs();
        reg_write(REG_MAP_ADDR, (2 << 8) | words[kind]);
        @(posedge axil_clk);
        wait_fraction(0.25);
        fork_at = cycle;
        fork
          begin
            repeat (5) @(posedge axil_clk);
            wait_fraction(0.25);
            reg_access(1'b1, REG_MAP_DATA, values[kind], 4'hF, data, response, aborted);
          end
          begin
            if (step >= 0) begin
              raise_power_fail_at(fork_at + taken_after - 8 + step);
            end
          end
        join
        if (aborted) begin
          fail("a MAP_DATA write was cut short");
        end
        if (step < 0) begin
          taken_after = map_write_taken_at - fork_at;
          $display("a MAP_DATA write is taken %0d clocks after the fork", taken_after);
          reset_core();
          read_map_word(2, words[kind], value);
          if (value != original) begin
            map_write(2, words[kind], original, response);
          end
          continue;
        end
        offset = map_write_taken_at - (power_fail_rise_at + 4);
        wait_dump_start(64, clocks);
        if (clocks < 0) begin
          flag($sformatf("%s: no dump after power_fail, with the MAP_DATA write taken %0d clocks from the edge",
                         word_name, offset));
        end
        first_program_row(2, power_fail_rise_at, 3000, row);
        reset_core();
        read_map_word(2, words[kind], value);
        $display("write taken %0d clocks from the edge: response %b, word reads %08h, ch1 die0 programs row %06h",
                 offset, response, value, row);
        if (offset >= -12 && offset <= 4) begin
          covered[offset + 12] = 1'b1;
        end

        // check the map that the dump walks
        expected_row = 0;
        if (response == RESP_OKAY) begin
          if (value != values[kind]) begin
            flag($sformatf("%s: an accepted write taken %0d clocks from the edge reads back %08h", word_name, offset,
                           value));
          end
          if (kind == 0) begin
            expected_row = 1 << 8;
          end
        end else if (value != original) begin
          flag($sformatf("%s: a refused write taken %0d clocks from the edge changed the word to %08h", word_name,
                         offset, value));
        end
        if (row != expected_row) begin
          flag($sformatf("%s: a write taken %0d clocks from the edge responds %b, and ch1 die0 programs row %06h, not %06h",
                         word_name, offset, response, row, expected_row));
        end

        // check the response
        if (kind == 0 && response != RESP_SLVERR) begin
          flag($sformatf("%s: a write taken %0d clocks from the edge responds %b, not SLVERR", word_name, offset,
                         response));
        end
        if (kind == 1 && offset <= -10 && response != RESP_OKAY) begin
          flag($sformatf("%s: a write taken %0d clocks before the edge responds %b, not OKAY", word_name, -offset,
                         response));
        end
        if (kind == 1 && offset >= 1 && response != RESP_SLVERR) begin
          flag($sformatf("%s: a write taken %0d clocks after the edge responds %b, not SLVERR", word_name, offset,
                         response));
        end
        if (value != original) begin
          map_write(2, words[kind], original, response);
        end
      end
      for (int i = -11; i <= 2; i++) begin
        if (!covered[i + 12]) begin
          flag($sformatf("%s: no write was taken %0d clocks from the edge", word_name, i));
        end
      end
    end
  endtask

  // axil reset during a map write
  task automatic test_axil_reset_map();
    localparam int DIE_INDEX = 3;
    localparam int WORD = 17;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] guard_values [3];
    int guard_dies [3];
    int guard_words [3];
    longint offered;
    longint answered;
    old_value = 32'hFFFF_0000;
    new_value = 32'h0000_FFFF;
    guard_dies = '{DIE_INDEX, DIE_INDEX, 0};
    guard_words = '{WORD - 1, WORD + 1, 0};
    guard_values = '{32'h1234_5678, 32'h9ABC_DEF0, 32'h0F0F_3C3C};
    set_nand_times();
    power_on();
    configure();
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_MAP_ADDR, (guard_dies[i] << 8) | guard_words[i]);
      reg_write(REG_MAP_DATA, guard_values[i]);
    end

    // Each write is offered a fixed time after an axil_clk edge. The first pass times it undisturbed, and the
    // others lower axil_rst_n from 4 clocks before the offer to 2 clocks after the response.
    offered = -1;
    answered = -1;
    for (int step = -1; step < 0 || step <= answered - offered + 6; step++) begin
      logic [31:0] value;
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;
      longint fork_at;
      longint fall;
      reg_write(REG_MAP_ADDR, (DIE_INDEX << 8) | WORD);
      reg_write(REG_MAP_DATA, old_value);
      @(posedge axil_clk);
      wait_fraction(0.25);
      fork_at = cycle;
      fall = offered - 4 + step;
      fork
        begin
          repeat (5) @(posedge axil_clk);
          wait_fraction(0.25);
          reg_access(1'b1, REG_MAP_DATA, new_value, 4'hF, data, response, aborted);
        end
        begin
          if (step >= 0) begin
            while (cycle < fork_at + fall) begin
              @(posedge clk);
              wait_fraction(0.25);
            end
            axil_rst_n = 1'b0;
            wait_clocks(12);
            @(negedge clk);
            axil_rst_n = 1'b1;
          end
        end
      join
      if (step < 0) begin
        offered = write_offered_at - fork_at;
        answered = write_response_at - fork_at;
        $display("a MAP_DATA write is offered %0d clocks after the fork, taken after %0d and answered after %0d",
                 offered, map_write_taken_at - fork_at, answered);
        continue;
      end
      wait_clocks(8);
      read_map_word(DIE_INDEX, WORD, value);
      $display("axil_rst_n falls %0d clocks from the offer: write %s, word reads %08h", fall - offered,
               aborted ? "cut short" : $sformatf("responds %b", response), value);
      if (value != old_value && value != new_value) begin
        flag($sformatf("axil_rst_n falling %0d clocks from the offer of a MAP_DATA write leaves %08h in the word",
                       fall - offered, value));
      end
      if (!aborted && response == RESP_OKAY && value != new_value) begin
        flag($sformatf("a MAP_DATA write answered OKAY before axil_rst_n is lost, the word reads %08h", value));
      end
      for (int i = 0; i < 3; i++) begin
        read_map_word(guard_dies[i], guard_words[i], value);
        if (value != guard_values[i]) begin
          flag($sformatf("map word %0d of die %0d reads %08h after axil_rst_n, expected %08h", guard_words[i],
                         guard_dies[i], value, guard_values[i]));
        end
      end
    end
  endtask

  // lower a limit from a plusarg, which may never raise it
  task automatic lower_limit(input string name, input int value, inout int limit);
    if (value > limit) begin
      fail($sformatf("+%s=%0d is above the limit of %0d, which a run may only lower", name, value, limit));
    end
    $display("%s lowered from %0d to %0d", name, limit, value);
    limit = value;
  endtask

  initial begin
    int value;
    if ($value$plusargs("restore_buffer_limit=%d", value)) begin
      lower_limit("restore_buffer_limit", value, buffer_limit);
    end
  end

`ifdef ROUND_TRIP_PROBES
  // Syndrome-to-locator round trips
  // These probes name signals inside the partitions and the solver arbiter. A flattened or gate-level design
  // has none of them, so they are built only when ROUND_TRIP_PROBES is defined.
  localparam int SYNDROME_BEATS = 6;
  localparam int LOCATOR_BEATS = 7;

  // A contended trip may also wait for three solves of 32 clocks.
  int round_trip_limit = 44;
  int contended_limit = 44 + 3 * 32;

  logic [3:0] syndrome_out;
  logic [3:0] locator_in;
  logic [3:0] chien_load;
  logic [3:0] channel_rst_n;
  logic [3:0] solver_busy;
  logic [3:0] solver_grant;

  assign syndrome_out = {dut.u_channel3.syn_valid, dut.u_channel2.syn_valid, dut.u_channel1.syn_valid,
                         dut.u_channel0.syn_valid};
  assign locator_in = {dut.u_channel3.u_chien.loc_valid, dut.u_channel2.u_chien.loc_valid,
                       dut.u_channel1.u_chien.loc_valid, dut.u_channel0.u_chien.loc_valid};
  assign chien_load = {dut.u_channel3.u_chien.take && dut.u_channel3.restore_enable,
                       dut.u_channel2.u_chien.take && dut.u_channel2.restore_enable,
                       dut.u_channel1.u_chien.take && dut.u_channel1.restore_enable,
                       dut.u_channel0.u_chien.take && dut.u_channel0.restore_enable};
  assign channel_rst_n = {dut.u_channel3.core_rst_n, dut.u_channel2.core_rst_n, dut.u_channel1.core_rst_n,
                          dut.u_channel0.core_rst_n};
  assign solver_busy = dut.u_arbiter.solve_busy;
  assign solver_grant = dut.u_arbiter.grant;

  typedef struct {
    longint start;
    longint arrival;
    bit     granted;
    bit     contended;
  } round_trip_t;

  round_trip_t trips [4][$];
  int syndrome_beat [4] = '{default: 0};
  int locator_beat [4] = '{default: 0};
  int trip_count [2] = '{0, 0};
  longint trip_worst [2] = '{0, 0};
  longint hold_worst = 0;
  int busy_most = 0;
  bit trace_trips = 1'b0;
  string hide = "";

  initial begin
    int value;
    trace_trips = $test$plusargs("round_trip_trace");
    void'($value$plusargs("round_trip_hide=%s", hide));
    if ($value$plusargs("round_trip_limit=%d", value)) begin
      lower_limit("round_trip_limit", value, round_trip_limit);
    end
    if ($value$plusargs("contended_round_trip_limit=%d", value)) begin
      lower_limit("contended_round_trip_limit", value, contended_limit);
    end
  end

  // check one trip at its Chien load
  // The trip ends in the clock after the seventh locator beat, when the search could first load it. A
  // locator that arrives while the search before it still runs waits in the holding register, and that
  // hold is reported on its own.
  function automatic void finish_trip(input int channel, input round_trip_t trip);
    longint clocks;
    longint hold;
    clocks = trip.arrival + 1 - trip.start;
    hold = cycle - trip.arrival - 1;
    if (trace_trips) begin
      $display("round trip: channel %0d from clock %0d, %0d clocks, %0d held, %s", channel, trip.start, clocks,
               hold, trip.contended ? "contended" : "alone");
    end
    if (!trip.contended && clocks > round_trip_limit) begin
      flag($sformatf("channel %0d round trip from clock %0d without contention takes %0d clocks, over %0d",
                     channel, trip.start, clocks, round_trip_limit));
    end
    if (trip.contended && clocks > contended_limit) begin
      flag($sformatf("channel %0d round trip from clock %0d under contention takes %0d clocks, over %0d",
                     channel, trip.start, clocks, contended_limit));
    end
    trip_count[trip.contended]++;
    if (clocks > trip_worst[trip.contended]) begin
      trip_worst[trip.contended] = clocks;
    end
    if (hold > hold_worst) begin
      hold_worst = hold;
    end
  endfunction

  // follow every syndrome set from the partition's output to its Chien load
  always @(posedge clk) begin
    logic [3:0] busy_seen;
    logic [3:0] locator_seen;
    logic [3:0] load_seen;
    busy_seen = solver_busy;
    locator_seen = locator_in;
    load_seen = chien_load;

    // hide one event of channel 0 from the probes, for the bad-input runs
    if (hide == "busy") begin
      busy_seen[0] = 1'b0;
    end else if (hide == "locator_beat" && locator_seen[0]) begin
      locator_seen[0] = 1'b0;
      hide = "";
    end else if (hide == "load" && load_seen[0]) begin
      load_seen[0] = 1'b0;
      hide = "";
    end

    if ($countones(busy_seen) > busy_most) begin
      busy_most = $countones(busy_seen);
    end
    for (int c = 0; c < 4; c++) begin
      if (!channel_rst_n[c]) begin
        trips[c].delete();
        syndrome_beat[c] = 0;
        locator_beat[c] = 0;
        continue;
      end

      // mark the trips still waiting for the solver while another channel holds it or waits too
      for (int i = 0; i < trips[c].size(); i++) begin
        if (!trips[c][i].granted && (busy_seen & ~(4'b1 << c)) != 0) begin
          trips[c][i].contended = 1'b1;
        end
      end
      if (solver_grant[c]) begin
        for (int i = 0; i < trips[c].size(); i++) begin
          if (!trips[c][i].granted) begin
            trips[c][i].granted = 1'b1;
            break;
          end
        end
      end

      // open a trip at the first syndrome beat, and note its locator's last beat
      if (syndrome_out[c]) begin
        if (syndrome_beat[c] == 0) begin
          trips[c].push_back('{cycle, -1, 1'b0, 1'b0});
        end
        syndrome_beat[c] = (syndrome_beat[c] + 1) % SYNDROME_BEATS;
      end
      if (locator_seen[c]) begin
        locator_beat[c] = (locator_beat[c] + 1) % LOCATOR_BEATS;
        if (locator_beat[c] == 0) begin
          for (int i = 0; i < trips[c].size(); i++) begin
            if (trips[c][i].arrival < 0) begin
              trips[c][i].arrival = cycle;
              break;
            end
          end
        end
      end

      // close the oldest trip at the load
      if (load_seen[c]) begin
        if (trips[c].size() == 0 || trips[c][0].arrival < 0) begin
          flag($sformatf("channel %0d loads a locator whose seven beats have not all arrived", c));
        end else begin
          finish_trip(c, trips[c].pop_front());
        end
      end
    end
  end

  task automatic report_round_trips();
    int open_trips;
    open_trips = 0;
    for (int c = 0; c < 4; c++) begin
      open_trips += trips[c].size();
    end
    $display("round trips: %0d without contention, %0d with, up to %0d channels waiting or solved at once",
             trip_count[0], trip_count[1], busy_most);
    $display("round trips: a whole locator waited up to %0d clocks for the search before it", hold_worst);
    if (trip_count[0] > 0) begin
      $display("FIGURE round_trip_uncontended_max %0d", trip_worst[0]);
    end
    if (trip_count[1] > 0) begin
      $display("FIGURE round_trip_contended_max %0d", trip_worst[1]);
    end
    if (open_trips > 0) begin
      flag($sformatf("%0d syndrome sets never had their locator loaded", open_trips));
    end
    if (test_name == "workload") begin
      if (trip_count[0] == 0) begin
        flag("the workload measured no round trip without contention");
      end
      if (busy_most < 4) begin
        flag($sformatf("the workload had at most %0d channels waiting or solved at once, not 4", busy_most));
      end
    end
  endtask

  function automatic void clear_round_trips();
    for (int c = 0; c < 4; c++) begin
      trips[c].delete();
      syndrome_beat[c] = 0;
      locator_beat[c] = 0;
    end
    trip_count = '{0, 0};
    trip_worst = '{0, 0};
    hold_worst = 0;
    busy_most = 0;
  endfunction
`endif

  // set the run's bad blocks and seeds
  task automatic apply_run_settings();
    // Block 63 is bad on every die, so that map word 1 differs from word 0 and a stale read shows.
    for (int d = 0; d < DIES; d++) begin
      for (int b = 0; b < MAP_BLOCKS; b++) begin
        bad_block[d][b] = b == MAP_BLOCKS - 1;
      end
    end
    for (int c = 0; c < 4; c++) begin
      `CHANNEL_DO(c, seed(seed))
    end
    if ($test$plusargs("nand_trace")) begin
      for (int d = 0; d < DIES; d++) begin
        `DIE_DO(d, trace = 1'b1)
      end
    end
    u_source.seed(seed);
    u_sink.seed(seed);
    u_axil.seed(seed);
  endtask

  // check what a restart would clear
  task automatic finish_test(input int failures_before);
`ifdef ROUND_TRIP_PROBES
    report_round_trips();
`endif
    report_interface_timing();
    for (int c = 0; c < 4; c++) begin
      int errors;
      `CHANNEL_DO(c, check_quiet(errors))
      if (errors != 0) begin
        fail($sformatf("channel %0d model saw %0d protocol errors", c, errors));
      end
    end
    if (u_axil.errors != 0 || u_sink.errors != 0) begin
      fail("interface checks failed");
    end
    $display("test %s ends at clock %0d (%.1f us) with %0d failed checks", test_name, cycle,
             real'(cycle) * period_ns / 1000.0, deferred_failures - failures_before);
  endtask

  // return the design, the models and the bench to power-up
  // test_mode stays low, because the synchronizers have been released and so see the falling pins as an edge.
  task automatic restart();
    phase = "restart";
    $display("restart: both resets asserted, models and bench back to power-up");
    @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    power_fail = 1'b0;

    // hold the resets for the idle check, then restart the models
    wait_clocks(12);
    @(negedge clk);
    bus_check = 1'b0;
    for (int c = 0; c < 4; c++) begin
      `CHANNEL_DO(c, restart())
    end
    u_source.restart();
    u_sink.restart();
    u_axil.restart();

    // bench settings and records
    ppb_log2 = 2;
    t_prog_us = 100.0;
    t_cbsy_us = 2.0;
    t_r_us = 25.0;
    t_bers_us = 150.0;
    t_rst_us = 1.0;
    t_feat_us = 1.0;
    latency_min = 4;
    latency_max = 4;
    stream.delete();
    dump_beats = 0;
    dump_stripes = 0;
    dump_age = 32'h0;
    lost_page.delete();
    lost_sector.delete();
    raw_sector.delete();
    raw_page.delete();
    irq_seen = 32'h0;
    failures = 0;
    power_cycles = 0;
    phase = "start";

    // port stamps and stop points
    control_taken_at = -1;
    map_write_taken_at = -1;
    write_offered_at = -1;
    write_response_at = -1;
    irq_rise_at = -1;
    tready_rise_at = -1;
    power_fail_rise_at = -1;
    last_bus_at = '{default: -1000};
    awvalid_before = 1'b0;
    irq_before = 1'b0;
    tready_before = 1'b0;
    power_fail_before = 1'b0;
    stop_source = STOP_NONE;
    stop_at = -1;
    idle_at_stop = '{default: 1'b0};
`ifdef ROUND_TRIP_PROBES
    clear_round_trips();
`endif
    apply_run_settings();

    // watch the outputs again until the first commands
    power_up_round++;
    first_command_seen = 4'b0000;
    release_edges = 0;
    fork
      watch_power_up(power_up_round);
    join_none
  endtask

  // watchdog over the whole run
  // The power_fail run, the longest, ends after about 6 ms.
  localparam int WATCHDOG_US = 12000;

  initial begin
    int limit_us;
    limit_us = WATCHDOG_US;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    repeat (limit_us) begin
      #1000;
    end
    fail($sformatf("watchdog: %0d us passed in phase %s", limit_us, phase));
  end

  // run the selected tests
  initial begin
    string tests [$];
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    apply_run_settings();

    // A run of a topic holds several tests, and each test also runs alone by its own name.
    case (run_name)
      "power_fail": tests = '{"power_fail", "power_fail_edges", "stop_queue"};
      "factory_bad": tests = '{"factory_bad", "marker_fail"};
      "control": tests = '{"control", "map_armed"};
      "resets": tests = '{"resets", "axil_reset_map"};
      default: tests = '{run_name};
    endcase

    foreach (tests[i]) begin
      int failures_before;
      if (i > 0) begin
        restart();
      end
      test_name = tests[i];
      failures_before = deferred_failures;
      if (tests.size() > 1) begin
        test_label = {test_name, ": "};
        $display("test %s, %0d of %0d in run %s, seed %0d, clk period %.3f ns", test_name, i + 1, tests.size(),
                 run_name, seed, period_ns);
      end else begin
        $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
      end
      case (test_name)
        "workload": test_workload();
        "uncorrectable": test_uncorrectable();
        "factory_bad": test_factory_bad();
        "program_fail": test_program_fail();
        "power_fail": test_power_fail();
        "record_errors": test_record_errors();
        "restore_length": test_restore_length();
        "contention": test_contention();
        "resets": test_resets();
        "backpressure": test_backpressure();
        "control": test_control();
        "power_up": test_power_up();
        "power_fail_edges": test_power_fail_edges();
        "stop_queue": test_stop_queue();
        "marker_fail": test_marker_fail();
        "map_armed": test_map_armed();
        "axil_reset_map": test_axil_reset_map();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_test(failures_before);
    end

    test_label = "";
    if (deferred_failures > 0) begin
      fail($sformatf("%0d checks failed, the first: %s", deferred_failures, first_failure));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
