// Tinamou-NVC shared parameters
package nvc_pkg;

  // Chien search positions per clock (4 to 8)
  localparam int CHIEN_ROOTS = 6;

  // BCH code over GF(2^13)
  localparam int GF_M = 13;
  localparam logic [GF_M:0] GF_POLY = 14'h201B;
  localparam int BCH_T = 12;
  localparam int PARITY_BITS = 156;
  localparam int SYNDROMES = 12;

  // sector and page format
  localparam int SECTOR_BYTES = 512;
  localparam int PARITY_BYTES = 20;
  localparam int CODEWORD_BYTES = 532;
  localparam int CODEWORD_BITS = 4256;

  // The pad nibble is masked before the syndromes and never holds an error, so
  // the Chien search covers only the 4,252 code positions.
  localparam int SEARCH_BITS = 4252;
  localparam int SECTORS = 16;
  localparam int PAGE_DATA = 8192;
  localparam int MARKER_COLUMN = 8192;
  localparam int RECORD_COLUMN = 8513;
  localparam int RECORD_BYTES = 7;
  localparam int RECORD_COPIES = 3;
  localparam int FIELD_BYTES = 21;
  localparam int PAGE_COLUMNS = 8640;

  // NAND geometry
  localparam int DIES = 2;
  localparam int CHANNELS = 4;
  localparam int BLOCKS = 8192;
  localparam int BLOCK_BITS = 13;
  localparam int PAGE_BITS = 8;
  localparam int ROW_BITS = 21;

  // record flags
  localparam logic [7:0] FLAG_READY = 8'hFF;
  localparam logic [7:0] FLAG_RESERVE = 8'hF0;
  localparam logic [7:0] FLAG_WRITTEN = 8'hFC;
  localparam logic [7:0] FLAG_LAST = 8'hF8;

  // channel command codes
  localparam logic [2:0] OP_RESET = 3'd0;
  localparam logic [2:0] OP_ERASE = 3'd1;
  localparam logic [2:0] OP_PROGRAM = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [2:0] OP_MARKER = 3'd4;
  localparam logic [2:0] OP_MARK_BAD = 3'd5;

  // response code of a command that a cancel took from the queue
  localparam logic [2:0] OP_CANCELLED = 3'd7;

  // GF(2^13) multiply, polynomial basis
  function automatic logic [GF_M-1:0] gf_mul(input logic [GF_M-1:0] a, input logic [GF_M-1:0] b);
    logic [2*GF_M-2:0] product;
    product = '0;
    for (int i = 0; i < GF_M; i++) begin
      if (b[i]) begin
        product = product ^ ({{(GF_M-1){1'b0}}, a} << i);
      end
    end
    for (int i = 2 * GF_M - 2; i >= GF_M; i--) begin
      if (product[i]) begin
        product = product ^ ({{(GF_M-2){1'b0}}, GF_POLY} << (i - GF_M));
      end
    end
    return product[GF_M-1:0];
  endfunction

  // GF(2^13) power of alpha, for constants
  function automatic logic [GF_M-1:0] gf_alpha_pow(input int exponent);
    logic [GF_M-1:0] value;
    logic [GF_M-1:0] square;
    int reduced;
    reduced = exponent % 8191;
    if (reduced < 0) begin
      reduced = reduced + 8191;
    end
    value = 13'd1;
    square = 13'd2;
    while (reduced != 0) begin
      if (reduced[0]) begin
        value = gf_mul(value, square);
      end
      square = gf_mul(square, square);
      reduced = reduced >> 1;
    end
    return value;
  endfunction

endpackage
