// Bad-block maps of one channel
module map_group (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  alloc_start,
  input  logic        alloc_use_limit,
  input  logic        alloc_visit_bad,
  input  logic [1:0]  alloc_advance,
  input  logic [1:0]  alloc_limit_write,
  input  logic [27:0] alloc_limit_value,
  output logic [27:0] alloc_erase_limit,
  output logic [1:0]  alloc_ready,
  output logic [25:0] alloc_block,
  output logic [1:0]  alloc_block_valid,
  output logic [1:0]  alloc_block_bad,
  output logic [1:0]  alloc_map_request,

  input  logic [1:0]  map_read,
  input  logic [1:0]  map_write,
  input  logic [1:0]  map_merge,
  input  logic [7:0]  map_word,
  input  logic [4:0]  map_bit,
  input  logic        map_value,
  input  logic        map_take_host,
  input  logic        map_report,
  input  logic [31:0] host_wdata,
  output logic [31:0] map_old
);

  logic [15:0] alloc_address;
  logic [1:0]  grant;
  logic [1:0]  enable;
  logic [15:0] address;
  logic [63:0] rdata;
  logic [31:0] merge_old;
  logic [31:0] merge_mask;
  logic [31:0] merged;

  // share each map port, the allocator first
  assign grant = alloc_map_request & ~map_write;
  assign enable = alloc_map_request | map_read | map_write;
  assign address[7:0] = grant[0] ? alloc_address[7:0] : map_word;
  assign address[15:8] = grant[1] ? alloc_address[15:8] : map_word;

  // walk the good blocks of die 0
  block_allocator u_allocator0 (
    .clk(clk),
    .rst_n(rst_n),
    .start(alloc_start[0]),
    .use_limit(alloc_use_limit),
    .visit_bad(alloc_visit_bad),
    .advance(alloc_advance[0]),
    .limit_write(alloc_limit_write[0]),
    .limit_value(alloc_limit_value[13:0]),
    .erase_limit(alloc_erase_limit[13:0]),
    .ready(alloc_ready[0]),
    .block(alloc_block[12:0]),
    .block_valid(alloc_block_valid[0]),
    .block_bad(alloc_block_bad[0]),
    .map_request(alloc_map_request[0]),
    .map_address(alloc_address[7:0]),
    .map_grant(grant[0]),
    .map_rdata(rdata[31:0])
  );

  sram_1p_256x32 u_map0 (
    .clk(clk),
    .en(enable[0]),
    .we(map_write[0]),
    .addr(address[7:0]),
    .wdata(merged),
    .rdata(rdata[31:0])
  );

  // walk the good blocks of die 1
  block_allocator u_allocator1 (
    .clk(clk),
    .rst_n(rst_n),
    .start(alloc_start[1]),
    .use_limit(alloc_use_limit),
    .visit_bad(alloc_visit_bad),
    .advance(alloc_advance[1]),
    .limit_write(alloc_limit_write[1]),
    .limit_value(alloc_limit_value[27:14]),
    .erase_limit(alloc_erase_limit[27:14]),
    .ready(alloc_ready[1]),
    .block(alloc_block[25:13]),
    .block_valid(alloc_block_valid[1]),
    .block_bad(alloc_block_bad[1]),
    .map_request(alloc_map_request[1]),
    .map_address(alloc_address[15:8]),
    .map_grant(grant[1]),
    .map_rdata(rdata[63:32])
  );

  sram_1p_256x32 u_map1 (
    .clk(clk),
    .en(enable[1]),
    .we(map_write[1]),
    .addr(address[15:8]),
    .wdata(merged),
    .rdata(rdata[63:32])
  );

  // merge the bit into the word read, or take the host word whole
  assign merge_old = map_merge[1] ? rdata[63:32] : rdata[31:0];
  assign merge_mask = 32'd1 << map_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged <= '0;
    end else if (map_merge != '0) begin
      merged <= map_take_host ? host_wdata
                              : (map_value ? (merge_old | merge_mask) : (merge_old & ~merge_mask));
    end
  end

  // Hold the old word for a clock, zero unless the host asked for it, so that
  // the four channels' words can be ORed at the vault without a select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_old <= '0;
    end else begin
      map_old <= (map_report && map_merge != '0) ? merge_old : '0;
    end
  end

endmodule
