// NAND channel model, two dies on one bus
module nand_channel_model #(
  parameter int CHANNEL = 0
) (
  input  logic       clk,
  input  logic       bus_check,
  input  logic [1:0] ce_n,
  input  logic       cle,
  input  logic       ale,
  input  logic       we_n,
  input  logic       re_n,
  input  logic       wp_n,
  input  logic [7:0] dq_out,
  input  logic       dq_oe,
  input  logic       dqs_oe,
  output logic [7:0] dq_in,
  output logic       dq_in_valid,
  output logic [1:0] rb_n
);

  // data-out latency, clocks from the RE request to its byte on the bus
  int latency_min = 4;
  int latency_max = 4;

  int protocol_errors = 0;
  longint now = 0;
  int unsigned random_state = 1;

  logic [7:0] die_byte [2];
  logic       die_valid [2];
  logic [7:0] queue_byte [$];
  longint     queue_due [$];
  longint     last_due = 0;
  logic [7:0] next_byte = 8'h00;
  logic       next_valid = 1'b0;

  nand_die_model #(.CHANNEL(CHANNEL), .DIE(0)) u_die0 (
    .clk(clk),
    .ce_n(ce_n[0] || !bus_check),
    .cle(cle),
    .ale(ale),
    .we_n(we_n),
    .re_n(re_n),
    .wp_n(wp_n),
    .dq_out(dq_out),
    .dqs_oe(dqs_oe),
    .dq_in(die_byte[0]),
    .dq_in_valid(die_valid[0]),
    .rb_n(rb_n[0])
  );

  nand_die_model #(.CHANNEL(CHANNEL), .DIE(1)) u_die1 (
    .clk(clk),
    .ce_n(ce_n[1] || !bus_check),
    .cle(cle),
    .ale(ale),
    .we_n(we_n),
    .re_n(re_n),
    .wp_n(wp_n),
    .dq_out(dq_out),
    .dqs_oe(dqs_oe),
    .dq_in(die_byte[1]),
    .dq_in_valid(die_valid[1]),
    .rb_n(rb_n[1])
  );

  initial begin
    dq_in = 8'h00;
    dq_in_valid = 1'b0;
  end

  function automatic void seed(int unsigned value);
    random_state = value * 32'h2545_F491 + CHANNEL * 32'h9E37_79B9 + 7;
    if (random_state == 0) begin
      random_state = 1;
    end
    u_die0.seed(value);
    u_die1.seed(value);
  endfunction

  // return both dies and the data-out queue to the power-up state
  function automatic void restart();
    latency_min = 4;
    latency_max = 4;
    protocol_errors = 0;
    random_state = 1;
    queue_byte.delete();
    queue_due.delete();
    last_due = 0;
    next_byte = 8'h00;
    next_valid = 1'b0;
    dq_in = 8'h00;
    dq_in_valid = 1'b0;
    u_die0.restart();
    u_die1.restart();
  endfunction

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  function automatic void complain(string text);
    protocol_errors++;
    $error("nand ch%0d: %s at clock %0d", CHANNEL, text, now);
  endfunction

  function automatic void check_quiet(output int errors);
    u_die0.finish_checks();
    u_die1.finish_checks();
    errors = protocol_errors + u_die0.protocol_errors + u_die1.protocol_errors;
  endfunction

  // check the cycle type and chip enables
  always @(posedge clk) begin
    now++;
    if (bus_check) begin
      if (!we_n || dqs_oe || !re_n) begin
        if (ce_n != 2'b01 && ce_n != 2'b10) begin
          complain($sformatf("bus cycle with ce_n %b", ce_n));
        end
      end
      if (!we_n && cle && ale) begin
        complain("write cycle with both cle and ale");
      end
      if (!we_n && (!dq_oe || dqs_oe || !re_n)) begin
        complain("write cycle without DQ or with a data strobe");
      end
      if (dqs_oe && (!we_n || cle || ale || !dq_oe || !re_n)) begin
        complain("data-in cycle mixed with another cycle");
      end
      if (!re_n && dq_oe) begin
        complain("RE request while DQ is driven");
      end
    end

    // delay data-out bytes, in order over both dies
    if (die_valid[0] && die_valid[1]) begin
      complain("both dies answered in one clock");
    end
    if (die_valid[0] || die_valid[1]) begin
      longint due;
      due = now + longint'(latency_min) - 2 + longint'(random_below(latency_max - latency_min + 1));
      if (due <= last_due) begin
        due = last_due + 1;
      end
      last_due = due;
      queue_byte.push_back(die_valid[0] ? die_byte[0] : die_byte[1]);
      queue_due.push_back(due);
    end
    if (queue_due.size() > 0 && queue_due[0] <= now) begin
      next_byte = queue_byte.pop_front();
      void'(queue_due.pop_front());
      next_valid = 1'b1;
    end else begin
      next_byte = 8'h00;
      next_valid = 1'b0;
    end
  end

  // The byte goes on the bus at the falling edge, away from the DUT's gated clocks.
  always @(negedge clk) begin
    dq_in = next_byte;
    dq_in_valid = next_valid;
  end

endmodule
