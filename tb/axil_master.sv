// AXI4-Lite master
module axil_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 2000;

  // hold bready and rready high between accesses, else raise them after a random delay
  bit hold_ready = 1'b1;
  int ready_delay_max = 0;
  int unsigned random_state = 1;

  int errors = 0;
  int handshakes_in_reset = 0;
  bit write_open = 1'b0;
  bit read_open = 1'b0;

  initial begin
    awaddr = 8'h00;
    awvalid = 1'b0;
    wdata = 32'h0;
    wstrb = 4'h0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = 8'h00;
    arvalid = 1'b0;
    rready = 1'b1;
  end

  function automatic void seed(int unsigned value);
    random_state = value * 32'h2C1B_3C6D + 5;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // +axil_ready_held keeps the ready signals high in every run, to tell slave faults from others
  function automatic void set_ready_policy(bit hold, int delay_max);
    if ($test$plusargs("axil_ready_held")) begin
      hold = 1'b1;
    end
    hold_ready = hold;
    ready_delay_max = delay_max;
    bready = hold;
    rready = hold;
  endfunction

  // watch for handshakes while in reset
  // The slave's reset is taken on its clock and acts from the second edge
  // after the pin falls, so the check starts on the third.
  int reset_clocks = 0;

  always @(posedge clk) begin
    reset_clocks <= rst_n ? 0 : reset_clocks + 1;
    if (!rst_n && reset_clocks >= 2 && (awready || wready || bvalid || arready || rvalid)) begin
      handshakes_in_reset++;
      $error("axil: ready or valid from the slave while axil_rst_n is asserted");
    end
  end

  // check in mid-cycle that no response is offered with nothing outstanding
  always @(negedge clk) begin
    if (rst_n && bvalid && !write_open) begin
      errors++;
      $error("axil: bvalid high with no write outstanding (the last response was taken)");
    end
    if (rst_n && rvalid && !read_open) begin
      errors++;
      $error("axil: rvalid high with no read outstanding (the last read data was taken)");
    end
  end

  // hold a response stable until it is taken
  logic [1:0]  held_bresp = 2'b00;
  logic [1:0]  held_rresp = 2'b00;
  logic [31:0] held_rdata = 32'h0;
  logic        held_b = 1'b0;
  logic        held_r = 1'b0;

  always @(posedge clk) begin
    if (rst_n && held_b && (!bvalid || bresp != held_bresp)) begin
      errors++;
      $error("axil: B channel changed before bready");
    end
    if (rst_n && held_r && (!rvalid || rresp != held_rresp || rdata != held_rdata)) begin
      errors++;
      $error("axil: R channel changed before rready");
    end
    held_b <= rst_n && bvalid && !bready;
    held_bresp <= bresp;
    held_r <= rst_n && rvalid && !rready;
    held_rresp <= rresp;
    held_rdata <= rdata;
  end

  // return to the power-up state, with no access open
  function automatic void restart();
    hold_ready = 1'b1;
    ready_delay_max = 0;
    random_state = 1;
    errors = 0;
    handshakes_in_reset = 0;
    write_open = 1'b0;
    read_open = 1'b0;
    held_bresp = 2'b00;
    held_rresp = 2'b00;
    held_rdata = 32'h0;
    held_b = 1'b0;
    held_r = 1'b0;
    awaddr = 8'h00;
    awvalid = 1'b0;
    wdata = 32'h0;
    wstrb = 4'h0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = 8'h00;
    arvalid = 1'b0;
    rready = 1'b1;
  endfunction

  // Outputs change at the falling edge with blocking assignments. Verilator can reorder two
  // non-blocking assignments to one signal when a reused task makes them in the same time step.

  // write one word; aborted = 1 when axil_rst_n cut it short
  task automatic write(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe,
                       output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    int waited;
    write_open = 1'b1;
    aborted = 1'b0;
    response = 2'b00;
    @(negedge clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = value;
    wstrb = strobe;
    wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (!rst_n) begin
        aborted = 1'b1;
        break;
      end
      address_done = address_done || awready;
      data_done = data_done || wready;
      waited++;
      if (waited > TIMEOUT) begin
        errors++;
        $error("axil: write to %02h not accepted", address);
        aborted = 1'b1;
        break;
      end
      @(negedge clk);
      awvalid = !address_done;
      wvalid = !data_done;
    end
    if (aborted) begin
      @(negedge clk);
    end
    awvalid = 1'b0;
    wvalid = 1'b0;

    // take the response
    if (!aborted && !hold_ready) begin
      repeat (random_below(ready_delay_max + 1)) @(negedge clk);
      bready = 1'b1;
    end
    waited = 0;
    while (!aborted) begin
      @(posedge clk);
      if (!rst_n) begin
        aborted = 1'b1;
      end else if (bvalid && bready) begin
        response = bresp;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        errors++;
        $error("axil: no write response from %02h", address);
        aborted = 1'b1;
      end
    end
    @(negedge clk);
    bready = hold_ready;
    write_open = 1'b0;
  endtask

  // read one word
  task automatic read(input logic [7:0] address, output logic [31:0] value, output logic [1:0] response,
                      output bit aborted);
    int waited;
    read_open = 1'b1;
    aborted = 1'b0;
    value = 32'h0;
    response = 2'b00;
    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      if (!rst_n) begin
        aborted = 1'b1;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        errors++;
        $error("axil: read of %02h not accepted", address);
        aborted = 1'b1;
        break;
      end
    end while (!arready);
    @(negedge clk);
    arvalid = 1'b0;

    // take the data
    if (!aborted && !hold_ready) begin
      repeat (random_below(ready_delay_max + 1)) @(negedge clk);
      rready = 1'b1;
    end
    waited = 0;
    while (!aborted) begin
      @(posedge clk);
      if (!rst_n) begin
        aborted = 1'b1;
      end else if (rvalid && rready) begin
        value = rdata;
        response = rresp;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        errors++;
        $error("axil: no read data from %02h", address);
        aborted = 1'b1;
      end
    end
    @(negedge clk);
    rready = hold_ready;
    read_open = 1'b0;
  endtask

endmodule
