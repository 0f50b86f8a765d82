// Page format reference model
package format_model_pkg;

  import bch_model_pkg::*;

  // page layout
  localparam int CHANNELS = 4;
  localparam int SECTORS = 16;
  localparam int PAGE_DATA = 8192;
  localparam int PAGE_COLUMNS = 8640;
  localparam int MARKER_COLUMN = 8192;
  localparam int RECORD_COLUMN = 8513;
  localparam int RECORD_BYTES = 7;
  localparam int RECORD_COPIES = 3;
  localparam int FIELD_BYTES = 21;
  localparam int FIELD_END = RECORD_COLUMN + FIELD_BYTES;
  localparam int STRIPE_BEATS = 4096;
  localparam int MARKER_BAD_ZEROS = 4;

  // record flags
  localparam logic [7:0] FLAG_READY = 8'hFF;
  localparam logic [7:0] FLAG_RESERVE = 8'hF0;
  localparam logic [7:0] FLAG_WRITTEN = 8'hFC;
  localparam logic [7:0] FLAG_LAST = 8'hF8;

  typedef struct packed {
    logic [15:0] lbn;
    logic [31:0] age;
    logic [7:0] flags;
  } record_t;

  typedef logic [7:0] record_bytes_t [RECORD_BYTES];
  typedef logic [7:0] field_t [FIELD_BYTES];
  typedef record_t record_copies_t [RECORD_COPIES];
  typedef logic [7:0] page_data_t [PAGE_DATA];
  typedef logic [7:0] page_image_t [PAGE_COLUMNS];
  typedef frame_t page_frames_t [SECTORS];
  typedef int sector_counts_t [SECTORS];
  typedef logic sector_flags_t [SECTORS];
  typedef logic [63:0] stripe_beats_t [STRIPE_BEATS];
  typedef logic [7:0] stripe_lanes_t [CHANNELS][PAGE_DATA];

  // find the column of byte n of codeword c
  // Codeword 15 straddles the marker column, so bytes past it move up one.
  function automatic int codeword_column(input int codeword, input int offset);
    int linear;
    linear = codeword * FRAME_BYTES + offset;
    return (linear < MARKER_COLUMN) ? linear : linear + 1;
  endfunction

  // build a record
  function automatic record_t record_make(input logic [15:0] lbn, input logic [31:0] age, input logic [7:0] flags);
    record_t record;
    record.lbn = lbn;
    record.age = age;
    record.flags = flags;
    return record;
  endfunction

  // pack a record into bytes, LBN low byte first
  function automatic void record_pack(input record_t record, output record_bytes_t bytes);
    /* verilator no_inline_task */
    bytes[0] = record.lbn[7:0];
    bytes[1] = record.lbn[15:8];
    bytes[2] = record.age[7:0];
    bytes[3] = record.age[15:8];
    bytes[4] = record.age[23:16];
    bytes[5] = record.age[31:24];
    bytes[6] = record.flags;
  endfunction

  // unpack bytes into a record
  function automatic record_t record_unpack(input record_bytes_t bytes);
    record_t record;
    record.lbn = {bytes[1], bytes[0]};
    record.age = {bytes[5], bytes[4], bytes[3], bytes[2]};
    record.flags = bytes[6];
    return record;
  endfunction

  // fill the field area with three copies
  function automatic void field_pack(input record_t record, output field_t field);
    /* verilator no_inline_task */
    record_bytes_t bytes;
    record_pack(record, bytes);
    for (int copy = 0; copy < RECORD_COPIES; copy++) begin
      for (int n = 0; n < RECORD_BYTES; n++) begin
        field[RECORD_BYTES*copy+n] = bytes[n];
      end
    end
  endfunction

  // split the field area into its copies
  function automatic void field_unpack(input field_t field, output record_copies_t copies);
    /* verilator no_inline_task */
    record_bytes_t bytes;
    for (int copy = 0; copy < RECORD_COPIES; copy++) begin
      for (int n = 0; n < RECORD_BYTES; n++) begin
        bytes[n] = field[RECORD_BYTES*copy+n];
      end
      copies[copy] = record_unpack(bytes);
    end
  endfunction

  // choose the flags of a stripe
  function automatic logic [7:0] stripe_flags(input logic last);
    return last ? FLAG_LAST : FLAG_WRITTEN;
  endfunction

  // locate stripe k by die, LBN and page
  function automatic void stripe_location(input int stripe, input int ppb_log2, output int die, output int lbn, output int page);
    int die_page;
    die = stripe % 2;
    die_page = stripe >> 1;
    lbn = die_page >> ppb_log2;
    page = die_page & ((1 << ppb_log2) - 1);
  endfunction

  // split beats into channel byte streams
  // Beats from index used onwards are taken as all ones, which is the
  // padding after tlast.
  function automatic void stripe_split(input stripe_beats_t beats, input int used, output stripe_lanes_t lanes);
    /* verilator no_inline_task */
    logic [63:0] beat;
    for (int b = 0; b < STRIPE_BEATS; b++) begin
      beat = (b < used) ? beats[b] : '1;
      for (int c = 0; c < CHANNELS; c++) begin
        lanes[c][2*b] = beat[16*c +: 8];
        lanes[c][2*b+1] = beat[16*c+8 +: 8];
      end
    end
  endfunction

  // merge channel byte streams into beats
  function automatic void stripe_merge(input stripe_lanes_t lanes, output stripe_beats_t beats);
    /* verilator no_inline_task */
    for (int b = 0; b < STRIPE_BEATS; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        beats[b][16*c +: 8] = lanes[c][2*b];
        beats[b][16*c+8 +: 8] = lanes[c][2*b+1];
      end
    end
  endfunction

  // take the bitwise majority of three copies
  function automatic record_t record_vote(input record_copies_t copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  // confirm a page against its expected LBN and AGE
  // Only an exact majority confirms, and its flag tells the last page.
  function automatic void record_confirm(input record_copies_t copies, input logic [15:0] lbn, input logic [31:0] age, output logic confirmed, output logic last);
    record_t voted;
    voted = record_vote(copies);
    confirmed = (voted == record_make(lbn, age, FLAG_WRITTEN)) || (voted == record_make(lbn, age, FLAG_LAST));
    last = confirmed && (voted.flags == FLAG_LAST);
  endfunction

  // judge a marker byte
  // Up to three zero bits read as an erased 0xFF, because an erased marker
  // can pick up read errors.
  function automatic logic marker_bad(input logic [7:0] marker);
    return $countones(~marker) >= MARKER_BAD_ZEROS;
  endfunction

  // build a page image from data and a record
  // Columns that are not sent, the marker and the reserved tail, read 0xFF.
  function automatic void page_build(input page_data_t data, input record_t record, output page_image_t image);
    /* verilator no_inline_task */
    sector_t sector;
    frame_t frame;
    field_t field;
    for (int column = 0; column < PAGE_COLUMNS; column++) begin
      image[column] = 8'hFF;
    end

    // place the codewords
    for (int s = 0; s < SECTORS; s++) begin
      for (int n = 0; n < SECTOR_BYTES; n++) begin
        sector[n] = data[SECTOR_BYTES*s+n];
      end
      bch_encode(sector, frame);
      for (int n = 0; n < FRAME_BYTES; n++) begin
        image[codeword_column(s, n)] = frame[n];
      end
    end

    // place the field area
    field_pack(record, field);
    for (int n = 0; n < FIELD_BYTES; n++) begin
      image[RECORD_COLUMN+n] = field[n];
    end
  endfunction

  // take a page image apart without decoding
  function automatic void page_split(input page_image_t image, output page_frames_t frames, output record_copies_t copies);
    /* verilator no_inline_task */
    field_t field;
    for (int s = 0; s < SECTORS; s++) begin
      for (int n = 0; n < FRAME_BYTES; n++) begin
        frames[s][n] = image[codeword_column(s, n)];
      end
    end
    for (int n = 0; n < FIELD_BYTES; n++) begin
      field[n] = image[RECORD_COLUMN+n];
    end
    field_unpack(field, copies);
  endfunction

  // decode a page image back to data and record copies
  function automatic void page_decode(input page_image_t image, output page_data_t data, output record_copies_t copies, output sector_counts_t corrected, output sector_flags_t uncorrectable);
    /* verilator no_inline_task */
    page_frames_t frames;
    sector_t sector;
    page_split(image, frames, copies);
    for (int s = 0; s < SECTORS; s++) begin
      bch_decode(frames[s], sector, corrected[s], uncorrectable[s]);
      for (int n = 0; n < SECTOR_BYTES; n++) begin
        data[SECTOR_BYTES*s+n] = sector[n];
      end
    end
  endfunction

endpackage
