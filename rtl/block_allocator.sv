// Good-block walk of one die
module block_allocator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        use_limit,
  input  logic        visit_bad,
  input  logic        advance,
  input  logic        limit_write,
  input  logic [13:0] limit_value,
  output logic [13:0] erase_limit,
  output logic        ready,
  output logic [12:0] block,
  output logic        block_valid,
  output logic        block_bad,
  output logic        map_request,
  output logic [7:0]  map_address,
  input  logic        map_grant,
  input  logic [31:0] map_rdata
);

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_READ,
    SEARCH_WAIT,
    SEARCH_TEST,
    SEARCH_STEP
  } search_state_t;

  search_state_t state;
  logic [13:0] position;
  logic        exclusive;
  logic        limited;
  logic        visiting;
  logic [13:0] limit;
  logic [31:0] below;
  logic [31:0] candidates;
  logic [31:0] next_block;
  logic        word_has_good;
  logic [4:0]  first_good;

  assign map_request = state == SEARCH_READ && !position[13];
  assign map_address = position[12:5];
  assign ready = state == SEARCH_IDLE;
  assign block = position[12:0];

  // compare with the erase limit or the end of the die
  assign limit = limited ? erase_limit : 14'd8192;
  assign block_valid = ready && position < limit;

  // mask the blocks below the search position, and the position itself when stepping on
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      below[i] = 5'(i) < position[4:0] || (exclusive && 5'(i) == position[4:0]);
    end
  end

  // Arming stops on bad blocks too, to read their markers. Masking the map word keeps the mode off the
  // path from the position through the search.
  assign candidates = ~((map_rdata & {32{!visiting}}) | below);
  assign word_has_good = candidates != '0;

  // Take the bad flag of a visited block from the edge of the mask, which is shorter than the search.
  assign next_block = ~below & {below[30:0], 1'b1};

  // find the lowest good block of the word
  always_comb begin
    first_good = '0;
    for (int i = 31; i >= 0; i--) begin
      if (candidates[i]) begin
        first_good = 5'(i);
      end
    end
  end

  // walk the map word by word, holding the position in the block register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH_IDLE;
      position <= 14'd8192;
      exclusive <= 1'b0;
      limited <= 1'b0;
      visiting <= 1'b0;
      block_bad <= 1'b0;
    end else if (start) begin
      state <= SEARCH_READ;
      position <= '0;
      exclusive <= 1'b0;
      limited <= use_limit;
      visiting <= visit_bad;
    end else begin
      case (state)
        SEARCH_IDLE: begin
          if (advance && !position[13]) begin
            state <= SEARCH_READ;
            exclusive <= 1'b1;
          end
        end

        SEARCH_READ: begin
          if (position[13]) begin
            state <= SEARCH_IDLE;
          end else if (map_grant) begin
            state <= SEARCH_WAIT;
          end
        end

        SEARCH_WAIT: begin
          state <= SEARCH_TEST;
        end

        SEARCH_TEST: begin
          state <= word_has_good ? SEARCH_IDLE : SEARCH_STEP;
          position[4:0] <= word_has_good ? first_good : 5'd0;
          exclusive <= 1'b0;
          block_bad <= visiting && (map_rdata & next_block) != '0;
        end

        // The next word is taken in a clock of its own, to keep its increment off the test.
        SEARCH_STEP: begin
          state <= SEARCH_READ;
          position[13:5] <= position[13:5] + 9'd1;
        end

        default: begin
          state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  // hold the erase limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erase_limit <= '0;
    end else if (limit_write) begin
      erase_limit <= limit_value;
    end
  end

endmodule
