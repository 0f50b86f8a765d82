// ONFI byte datapath
module onfi_datapath
  import nvc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_page,
  input  logic        write_mark,
  input  logic        read_status,
  input  logic        read_marker,
  input  logic        read_record,
  input  logic        read_page,
  output logic        transfer_done,
  output logic [7:0]  transfer_byte,
  output logic        record_final,

  output logic        bus_re_n,
  output logic        bus_dq_oe,
  output logic        bus_dqs_oe,
  output logic [7:0]  bus_dq_out,
  input  logic        bus_dq_in_valid,
  input  logic [7:0]  bus_dq_in,

  input  logic [8:0]  stage_words,
  output logic        stage_rd_en,
  output logic [7:0]  stage_rd_addr,
  input  logic [31:0] stage_rd_data,

  output logic        encoder_enable,
  output logic        encoder_valid,
  output logic [7:0]  encoder_data,
  output logic        encoder_shift,
  input  logic [7:0]  encoder_parity,

  input  logic        record_room,
  output logic        record_valid,
  output logic [7:0]  record_data,

  input  logic        cw_room,
  output logic        cw_valid,
  output logic [7:0]  cw_data,
  output logic        cw_first,
  output logic        cw_last
);

  // NV-DDR2 moves bytes in pairs, so every read has an even length. The page
  // pass reads columns 0 to 8,513 and the field pass 8,512 to 8,533.
  localparam int PAGE_READ_COLUMNS = RECORD_COLUMN + 1;
  localparam int CHIEN_CLOCKS = (SEARCH_BITS + CHIEN_ROOTS - 1) / CHIEN_ROOTS;
  localparam int MARKER_OFFSET = MARKER_COLUMN % CODEWORD_BYTES;

  localparam logic [9:0]  LAST_DATA_BYTE = 10'(SECTOR_BYTES - 1);
  localparam logic [9:0]  LAST_PARITY_BYTE = 10'(PARITY_BYTES - 1);
  localparam logic [9:0]  LAST_CODEWORD_BYTE = 10'(CODEWORD_BYTES - 1);
  localparam logic [9:0]  BEFORE_MARKER = 10'(MARKER_OFFSET - 1);
  localparam logic [3:0]  LAST_CODEWORD = 4'(SECTORS - 1);
  localparam logic [3:0]  MARKER_CODEWORD = 4'(MARKER_COLUMN / CODEWORD_BYTES);
  localparam logic [4:0]  LAST_RECORD_BYTE = 5'(FIELD_BYTES - 1);
  localparam logic [4:0]  FLAG_BYTE = 5'(RECORD_BYTES - 1);
  localparam logic [13:0] MARKER_POSITION = 14'(MARKER_COLUMN);
  localparam logic [13:0] TAIL_POSITION = 14'(RECORD_COLUMN);
  localparam logic [13:0] BEFORE_MARKER_POSITION = 14'(MARKER_COLUMN - 1);
  localparam logic [13:0] BEFORE_TAIL_POSITION = 14'(RECORD_COLUMN - 1);
  localparam logic [13:0] PAGE_REQUESTS = 14'(PAGE_READ_COLUMNS);
  localparam logic [13:0] RECORD_REQUESTS = 14'(FIELD_BYTES + 1);
  localparam logic [13:0] STATUS_REQUESTS = 14'd2;
  localparam logic [10:0] PACE_START = 11'(CHIEN_CLOCKS - 1);

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_DATA,
    WRITE_MARKER,
    WRITE_PARITY,
    WRITE_RECORD,
    WRITE_MARK,
    WRITE_MARK_FILL
  } write_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ISSUE,
    READ_DRAIN
  } read_state_t;

  typedef enum logic [1:0] {
    KIND_STATUS,
    KIND_RECORD,
    KIND_PAGE
  } read_kind_t;

  write_state_t write_state;
  logic [9:0]   write_byte;
  logic [3:0]   write_codeword;
  logic [4:0]   record_byte;
  logic         write_finish;
  logic [15:0]  pause_count;

  logic         word_valid;
  logic [31:0]  word_data;
  logic [1:0]   word_index;
  logic         next_valid;
  logic [31:0]  next_data;
  logic [1:0]   fetch_pipe;
  logic [7:0]   fetch_address;
  logic [7:0]   stage_byte;
  logic         stage_take;
  logic         word_done;
  logic         word_free;
  logic [2:0]   words_held;

  read_state_t  read_state;
  read_kind_t   read_kind;
  logic [13:0]  requests_left;
  logic [13:0]  request_column;
  logic [9:0]   request_byte;
  logic         request_spare;
  logic [10:0]  pace_count;
  logic         pace_over;
  logic [3:0]   outstanding;
  logic [13:0]  return_column;
  logic [9:0]   return_byte;
  logic         return_spare;
  logic         request_ok;
  logic         request;
  logic         read_finish;

  // select the next staged byte
  always_comb begin
    case (word_index)
      2'd0: stage_byte = word_data[7:0];
      2'd1: stage_byte = word_data[15:8];
      2'd2: stage_byte = word_data[23:16];
      default: stage_byte = word_data[31:24];
    endcase
  end

  // take a staged byte in the data and field passes
  always_comb begin
    stage_take = ((write_state == WRITE_DATA) || (write_state == WRITE_RECORD)) && word_valid;
    // Each page ends on a word boundary in the staging buffer, so the word holding
    // the last field byte is dropped with its padding.
    word_done = stage_take && ((word_index == 2'd3) || ((write_state == WRITE_RECORD) && (record_byte == LAST_RECORD_BYTE)));
    word_free = !word_valid || word_done;
    words_held = {2'b00, word_valid} + {2'b00, next_valid} + {2'b00, fetch_pipe[0]} + {2'b00, fetch_pipe[1]};
    stage_rd_en = (words_held < 3'd2) && (stage_words != 9'd0);
    stage_rd_addr = fetch_address;
  end

  // drive data-in cycles
  always_comb begin
    bus_dqs_oe = stage_take || (write_state == WRITE_MARKER) || (write_state == WRITE_PARITY) || (write_state == WRITE_MARK) || (write_state == WRITE_MARK_FILL);
    bus_dq_oe = bus_dqs_oe;
    case (write_state)
      WRITE_MARKER: bus_dq_out = 8'hFF;
      WRITE_MARK_FILL: bus_dq_out = 8'hFF;
      WRITE_PARITY: bus_dq_out = encoder_parity;
      WRITE_MARK: bus_dq_out = 8'h00;
      default: bus_dq_out = stage_byte;
    endcase
    encoder_enable = (write_state == WRITE_DATA) || (write_state == WRITE_MARKER) || (write_state == WRITE_PARITY);
    encoder_valid = (write_state == WRITE_DATA) && word_valid;
    encoder_data = stage_byte;
    encoder_shift = (write_state == WRITE_PARITY);
  end

  // prefetch staging words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= 2'd0;
      next_valid <= 1'b0;
      fetch_pipe <= 2'b00;
      fetch_address <= 8'd0;
    end else begin
      fetch_pipe <= {fetch_pipe[0], stage_rd_en};
      if (stage_rd_en) begin
        fetch_address <= fetch_address + 8'd1;
      end
      if (word_free) begin
        word_index <= 2'd0;
        if (next_valid) begin
          word_valid <= 1'b1;
          next_valid <= fetch_pipe[1];
        end else begin
          word_valid <= fetch_pipe[1];
        end
      end else begin
        if (stage_take) begin
          word_index <= word_index + 2'd1;
        end
        if (fetch_pipe[1]) begin
          next_valid <= 1'b1;
        end
      end
    end
  end

  // hold staging words
  always_ff @(posedge clk) begin
    if (word_free) begin
      if (next_valid) begin
        word_data <= next_data;
        if (fetch_pipe[1]) begin
          next_data <= stage_rd_data;
        end
      end else if (fetch_pipe[1]) begin
        word_data <= stage_rd_data;
      end
    end else if (fetch_pipe[1]) begin
      next_data <= stage_rd_data;
    end
  end

  // sequence a page program or a marker byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_byte <= 10'd0;
      write_codeword <= 4'd0;
      record_byte <= 5'd0;
      write_finish <= 1'b0;
      pause_count <= 16'd0;
    end else begin
      write_finish <= 1'b0;

      // Count clocks that find the staging buffer empty. Nothing reads the count
      // but the testbench, so synthesis removes it.
      if (((write_state == WRITE_DATA) || (write_state == WRITE_RECORD)) && !word_valid && (pause_count != 16'hFFFF)) begin
        pause_count <= pause_count + 16'd1;
      end

      case (write_state)
        WRITE_IDLE: begin
          write_byte <= 10'd0;
          write_codeword <= 4'd0;
          record_byte <= 5'd0;
          if (write_page) begin
            write_state <= WRITE_DATA;
          end else if (write_mark) begin
            write_state <= WRITE_MARK;
          end
        end
        WRITE_DATA: begin
          if (stage_take) begin
            if ((write_codeword == MARKER_CODEWORD) && (write_byte == BEFORE_MARKER)) begin
              write_byte <= write_byte + 10'd1;
              write_state <= WRITE_MARKER;
            end else if (write_byte == LAST_DATA_BYTE) begin
              write_byte <= 10'd0;
              write_state <= WRITE_PARITY;
            end else begin
              write_byte <= write_byte + 10'd1;
            end
          end
        end
        WRITE_MARKER: begin
          write_state <= WRITE_DATA;
        end
        WRITE_PARITY: begin
          if (write_byte == LAST_PARITY_BYTE) begin
            write_byte <= 10'd0;
            if (write_codeword == LAST_CODEWORD) begin
              write_state <= WRITE_RECORD;
            end else begin
              write_codeword <= write_codeword + 4'd1;
              write_state <= WRITE_DATA;
            end
          end else begin
            write_byte <= write_byte + 10'd1;
          end
        end
        WRITE_RECORD: begin
          if (stage_take) begin
            if (record_byte == LAST_RECORD_BYTE) begin
              write_finish <= 1'b1;
              write_state <= WRITE_IDLE;
            end else begin
              record_byte <= record_byte + 5'd1;
            end
          end
        end
        // follow the marker with 0xFF to make the run even
        WRITE_MARK: begin
          write_state <= WRITE_MARK_FILL;
        end
        WRITE_MARK_FILL: begin
          write_finish <= 1'b1;
          write_state <= WRITE_IDLE;
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // keep the flag of the first record copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_final <= 1'b0;
    end else if ((write_state == WRITE_RECORD) && stage_take && (record_byte == FLAG_BYTE)) begin
      record_final <= (stage_byte == FLAG_LAST);
    end
  end

  // gate data-out requests
  always_comb begin
    case (read_kind)
      KIND_RECORD: request_ok = record_room || (requests_left != RECORD_REQUESTS);
      KIND_PAGE: request_ok = cw_room && ((request_byte != 10'd0) || request_spare || pace_over);
      default: request_ok = 1'b1;
    endcase
    request = (read_state == READ_ISSUE) && request_ok;
    bus_re_n = !request;
  end

  // issue data-out requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_kind <= KIND_STATUS;
      requests_left <= 14'd0;
      request_column <= 14'd0;
      request_byte <= 10'd0;
      request_spare <= 1'b0;
      pace_count <= 11'd0;
      pace_over <= 1'b1;
      outstanding <= 4'd0;
      read_finish <= 1'b0;
    end else begin
      read_finish <= 1'b0;

      // Keep pace_over equal to a zero pace_count, registered so that the
      // request gate does not wait for an 11-bit compare.
      if (!pace_over) begin
        pace_count <= pace_count - 11'd1;
        pace_over <= (pace_count == 11'd1);
      end

      // track requests still in the PHY
      if (request && !bus_dq_in_valid) begin
        outstanding <= outstanding + 4'd1;
      end else if (!request && bus_dq_in_valid) begin
        outstanding <= outstanding - 4'd1;
      end

      case (read_state)
        READ_IDLE: begin
          request_column <= 14'd0;
          request_byte <= 10'd0;
          request_spare <= 1'b0;
          if (read_status || read_marker) begin
            read_kind <= KIND_STATUS;
            requests_left <= STATUS_REQUESTS;
            read_state <= READ_ISSUE;
          end else if (read_record) begin
            read_kind <= KIND_RECORD;
            requests_left <= RECORD_REQUESTS;
            read_state <= READ_ISSUE;
          end else if (read_page) begin
            read_kind <= KIND_PAGE;
            requests_left <= PAGE_REQUESTS;
            read_state <= READ_ISSUE;
          end
        end
        READ_ISSUE: begin
          if (request) begin
            requests_left <= requests_left - 14'd1;
            if (read_kind == KIND_PAGE) begin
              request_column <= request_column + 14'd1;

              // Flag the marker column and the column after codeword 15 a
              // clock ahead, to keep the compare off the pacing path.
              request_spare <= (request_column == BEFORE_MARKER_POSITION) || (request_column == BEFORE_TAIL_POSITION);
              if (!request_spare) begin
                if (request_byte == LAST_CODEWORD_BYTE) begin
                  request_byte <= 10'd0;
                end else begin
                  request_byte <= request_byte + 10'd1;
                end

                // pace codewords to the Chien search
                if (request_byte == 10'd0) begin
                  pace_count <= PACE_START;
                  pace_over <= 1'b0;
                end
              end
            end
            if (requests_left == 14'd1) begin
              read_state <= READ_DRAIN;
            end
          end
        end
        READ_DRAIN: begin
          if (outstanding == 4'd0) begin
            read_finish <= 1'b1;
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // sort returned bytes
  assign return_spare = (return_column == MARKER_POSITION) || (return_column == TAIL_POSITION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_column <= 14'd0;
      return_byte <= 10'd0;
      record_valid <= 1'b0;
      cw_valid <= 1'b0;
      cw_first <= 1'b0;
      cw_last <= 1'b0;
    end else begin
      record_valid <= 1'b0;
      cw_valid <= 1'b0;
      if (read_state == READ_IDLE) begin
        return_column <= 14'd0;
        return_byte <= 10'd0;
      end else if (bus_dq_in_valid) begin
        return_column <= return_column + 14'd1;

        // drop the byte of column 8,512 ahead of the field area
        if ((read_kind == KIND_RECORD) && (return_column != 14'd0)) begin
          record_valid <= 1'b1;
        end

        // drop the marker column and the column after codeword 15
        if ((read_kind == KIND_PAGE) && !return_spare) begin
          cw_valid <= 1'b1;
          cw_first <= (return_byte == 10'd0);
          cw_last <= (return_byte == LAST_CODEWORD_BYTE);
          if (return_byte == LAST_CODEWORD_BYTE) begin
            return_byte <= 10'd0;
          end else begin
            return_byte <= return_byte + 10'd1;
          end
        end
      end
    end
  end

  // capture returned data bytes
  always_ff @(posedge clk) begin
    if (bus_dq_in_valid) begin
      record_data <= bus_dq_in;
      cw_data <= bus_dq_in;
    end
  end

  // keep the first of the two status or marker bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_byte <= 8'h00;
    end else if (bus_dq_in_valid && (read_kind == KIND_STATUS) && (return_column == 14'd0)) begin
      transfer_byte <= bus_dq_in;
    end
  end

  assign transfer_done = write_finish || read_finish;

endmodule
