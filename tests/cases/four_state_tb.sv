// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'bx;
  logic axil_rst_n = 1'bx;

  wire [23:0] scan_out;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire        irq;
  wire [1:0]  ce_n [4];
  wire        cle [4];
  wire        ale [4];
  wire        we_n [4];
  wire        re_n [4];
  wire        wp_n [4];
  wire [7:0]  dq_out [4];
  wire        dq_oe [4];
  wire        dqs_oe [4];

  int failures = 0;
  int unknown_data_bits = 0;

  // Run both clocks with aligned rising edges
  always #3.75 clk = ~clk;
  always #7.5 axil_clk = ~axil_clk;

  tinamou_nvc dut (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .rst_n           (rst_n),
    .axil_rst_n      (axil_rst_n),
    .power_fail      (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out),
    .s_axis_tdata    (64'd0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tlast    (1'b0),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (1'b1),
    .s_axil_awaddr   (8'd0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   (8'd0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1),
    .irq             (irq),
    .ch0_ce_n        (ce_n[0]),
    .ch0_cle         (cle[0]),
    .ch0_ale         (ale[0]),
    .ch0_we_n        (we_n[0]),
    .ch0_re_n        (re_n[0]),
    .ch0_wp_n        (wp_n[0]),
    .ch0_dq_out      (dq_out[0]),
    .ch0_dq_oe       (dq_oe[0]),
    .ch0_dqs_oe      (dqs_oe[0]),
    .ch0_dq_in       (8'd0),
    .ch0_dq_in_valid (1'b0),
    .ch0_rb_n        (2'b11),
    .ch1_ce_n        (ce_n[1]),
    .ch1_cle         (cle[1]),
    .ch1_ale         (ale[1]),
    .ch1_we_n        (we_n[1]),
    .ch1_re_n        (re_n[1]),
    .ch1_wp_n        (wp_n[1]),
    .ch1_dq_out      (dq_out[1]),
    .ch1_dq_oe       (dq_oe[1]),
    .ch1_dqs_oe      (dqs_oe[1]),
    .ch1_dq_in       (8'd0),
    .ch1_dq_in_valid (1'b0),
    .ch1_rb_n        (2'b11),
    .ch2_ce_n        (ce_n[2]),
    .ch2_cle         (cle[2]),
    .ch2_ale         (ale[2]),
    .ch2_we_n        (we_n[2]),
    .ch2_re_n        (re_n[2]),
    .ch2_wp_n        (wp_n[2]),
    .ch2_dq_out      (dq_out[2]),
    .ch2_dq_oe       (dq_oe[2]),
    .ch2_dqs_oe      (dqs_oe[2]),
    .ch2_dq_in       (8'd0),
    .ch2_dq_in_valid (1'b0),
    .ch2_rb_n        (2'b11),
    .ch3_ce_n        (ce_n[3]),
    .ch3_cle         (cle[3]),
    .ch3_ale         (ale[3]),
    .ch3_we_n        (we_n[3]),
    .ch3_re_n        (re_n[3]),
    .ch3_wp_n        (wp_n[3]),
    .ch3_dq_out      (dq_out[3]),
    .ch3_dq_oe       (dq_oe[3]),
    .ch3_dqs_oe      (dqs_oe[3]),
    .ch3_dq_in       (8'd0),
    .ch3_dq_in_valid (1'b0),
    .ch3_rb_n        (2'b11)
  );

  // Flag one control output that holds an X or Z bit
  task automatic check(input string name, input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        $display("four-state: unknown output %s", name);
        failures++;
        return;
      end
    end
  endtask

  // Count unknown bits on a data bus
  task automatic count_data(input string name, input logic [63:0] value, input int width);
    int unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
      end
    end
    if (unknown > 0) begin
      $display("four-state: data bus %s has %0d unknown bits (not checked)", name, unknown);
    end
    unknown_data_bits += unknown;
  endtask

  initial begin
    // Assert both resets before the first clock edge. The synchronizers
    // sample them on their clocks, so the internal resets act from the
    // second edge on, and the pins are held for eight axil_clk cycles.
    #1;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    $display("four-state: resets asserted at %0t", $realtime);

    // Hold them over eight axil_clk cycles
    repeat (8) @(posedge axil_clk);
    #1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("four-state: resets released at %0t", $realtime);

    // Let the reset synchronizers release and the outputs settle
    repeat (8) @(posedge axil_clk);
    #1;
    $display("four-state: checking outputs at %0t", $realtime);

    // Check every control output
    check("scan_out", 64'(scan_out), 24);
    check("s_axis_tready", 64'(s_axis_tready), 1);
    check("m_axis_tvalid", 64'(m_axis_tvalid), 1);
    check("m_axis_tlast", 64'(m_axis_tlast), 1);
    check("s_axil_awready", 64'(s_axil_awready), 1);
    check("s_axil_wready", 64'(s_axil_wready), 1);
    check("s_axil_bresp", 64'(s_axil_bresp), 2);
    check("s_axil_bvalid", 64'(s_axil_bvalid), 1);
    check("s_axil_arready", 64'(s_axil_arready), 1);
    check("s_axil_rresp", 64'(s_axil_rresp), 2);
    check("s_axil_rvalid", 64'(s_axil_rvalid), 1);
    check("irq", 64'(irq), 1);
    for (int channel = 0; channel < 4; channel++) begin
      check($sformatf("ch%0d_ce_n", channel), 64'(ce_n[channel]), 2);
      check($sformatf("ch%0d_cle", channel), 64'(cle[channel]), 1);
      check($sformatf("ch%0d_ale", channel), 64'(ale[channel]), 1);
      check($sformatf("ch%0d_we_n", channel), 64'(we_n[channel]), 1);
      check($sformatf("ch%0d_re_n", channel), 64'(re_n[channel]), 1);
      check($sformatf("ch%0d_wp_n", channel), 64'(wp_n[channel]), 1);
      check($sformatf("ch%0d_dq_oe", channel), 64'(dq_oe[channel]), 1);
      check($sformatf("ch%0d_dqs_oe", channel), 64'(dqs_oe[channel]), 1);
    end

    // Report the data buses, which carry nothing valid yet
    count_data("m_axis_tdata", m_axis_tdata, 64);
    count_data("s_axil_rdata", 64'(s_axil_rdata), 32);
    for (int channel = 0; channel < 4; channel++) begin
      count_data($sformatf("ch%0d_dq_out", channel), 64'(dq_out[channel]), 8);
    end

    $display("four-state: %0d control outputs unknown, %0d data bus bits unknown", failures, unknown_data_bits);
    if (failures > 0) begin
      $error("four-state: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
