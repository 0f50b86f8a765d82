// Dump stream striper
module striper
  import nvc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dump_start,
  input  logic [31:0] age,
  input  logic [2:0]  ppb_log2,
  output logic        stripe_request,
  input  logic        stripe_grant,
  input  logic        stripe_grant_final,
  input  logic        stripe_drain,
  output logic        dump_complete,
  output logic        vault_full,
  output logic [31:0] dump_beats,
  output logic [31:0] stripes,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        dump_valid,
  output logic [31:0] dump_data,
  input  logic [3:0]  dump_ready
);

  localparam int DEPTH = 2;
  localparam int BEATS_PER_STRIPE = PAGE_DATA / 2;

  // count up in 8-bit digits, each upper one incremented when all below are full, and stop at the largest count
  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    logic [31:0] sum;
    logic        carry;
    carry = 1'b1;
    for (int k = 0; k < 4; k++) begin
      sum[8*k +: 8] = carry ? value[8*k +: 8] + 8'd1 : value[8*k +: 8];
      carry = carry && value[8*k +: 8] == '1;
    end
    return carry ? '1 : sum;
  endfunction

  // step the stripe index in 11-bit halves, the upper one incremented when the lower is full
  function automatic logic [21:0] next_index(input logic [21:0] value);
    logic [10:0] high;
    high = (value[10:0] == '1) ? value[21:11] + 11'd1 : value[21:11];
    return {high, value[10:0] + 11'd1};
  endfunction

  typedef enum logic [2:0] {
    STRIPE_IDLE,
    STRIPE_REQUEST,
    STRIPE_DATA,
    STRIPE_RECORD,
    STRIPE_DRAIN
  } stripe_state_t;

  stripe_state_t state;

  logic [63:0] in_data;
  logic        in_valid;
  logic        in_last;
  logic        in_taken;
  logic        push;
  logic        ended;
  logic        ended_next;
  logic        taking_next;

  logic [63:0] fifo_data [DEPTH];
  logic        fifo_last [DEPTH];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;
  logic        head_present;
  logic [63:0] head_data;
  logic        head_last;

  logic [21:0] stripe_index;
  logic [11:0] beat;
  logic        phase;
  logic        padding;
  logic        stripe_has_last;
  logic        stripe_closes;
  logic [2:0]  record_position;
  logic [1:0]  record_copy;
  logic [15:0] lbn;
  logic [20:0] die_page;
  logic [7:0]  record_byte;
  logic        lanes_ready;
  logic        send;
  logic        stripe_started;

  // register the stream inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_taken <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid;
      in_last <= s_axis_tlast;
      in_taken <= s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
  end

  assign push = in_valid && in_taken;

  // stop taking beats at tlast
  // The pins reach the ready flop through one gate, because the beat after tlast belongs to the next image.
  assign ended_next = ended || (s_axis_tvalid && s_axis_tready && s_axis_tlast);
  assign taking_next = state != STRIPE_IDLE && !ended_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      ended <= dump_start ? 1'b0 : ended_next;
      s_axis_tready <= taking_next && (count_next + {1'b0, s_axis_tready}) < 2'(DEPTH);
    end
  end

  // hold beats until the lanes take them
  assign head_present = count != '0;
  assign head_data = fifo_data[read_pointer];
  assign head_last = fifo_last[read_pointer];
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= in_data;
      fifo_last[write_pointer] <= in_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
    end
  end

  // build the record of the stripe
  assign die_page = stripe_index[21:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lbn <= '0;
    end else begin
      lbn <= 16'(die_page >> ppb_log2);
    end
  end

  always_comb begin
    case (record_position)
      3'd0: record_byte = lbn[7:0];
      3'd1: record_byte = lbn[15:8];
      3'd2: record_byte = age[7:0];
      3'd3: record_byte = age[15:8];
      3'd4: record_byte = age[23:16];
      3'd5: record_byte = age[31:24];
      default: record_byte = (stripe_has_last || stripe_closes) ? FLAG_LAST : FLAG_WRITTEN;
    endcase
  end

  // send one byte to every lane
  assign lanes_ready = dump_ready == 4'b1111;
  assign send = lanes_ready && ((state == STRIPE_DATA && (padding || head_present)) || state == STRIPE_RECORD);
  assign pop = (send && state == STRIPE_DATA && phase && !padding) || (state == STRIPE_DRAIN && head_present);

  assign dump_valid = send;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (state == STRIPE_RECORD) begin
        dump_data[8*c +: 8] = record_byte;
      end else if (padding) begin
        dump_data[8*c +: 8] = 8'hFF;
      end else begin
        dump_data[8*c +: 8] = phase ? head_data[16*c+8 +: 8] : head_data[16*c +: 8];
      end
    end
  end

  assign stripe_request = state == STRIPE_REQUEST && head_present;

  // step through stripes, beats and record bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STRIPE_IDLE;
      stripe_index <= '0;
      beat <= '0;
      phase <= 1'b0;
      padding <= 1'b0;
      stripe_has_last <= 1'b0;
      record_position <= '0;
      record_copy <= '0;
      stripe_closes <= 1'b0;
      dump_complete <= 1'b0;
      vault_full <= 1'b0;
    end else begin
      dump_complete <= 1'b0;
      vault_full <= 1'b0;
      case (state)
        STRIPE_IDLE: begin
          if (dump_start) begin
            state <= STRIPE_REQUEST;
            stripe_index <= '0;
          end
        end

        STRIPE_REQUEST: begin
          beat <= '0;
          phase <= 1'b0;
          padding <= 1'b0;
          stripe_has_last <= 1'b0;
          record_position <= '0;
          record_copy <= '0;
          if (stripe_drain) begin
            state <= STRIPE_DRAIN;
          end else if (stripe_grant) begin
            state <= STRIPE_DATA;
            stripe_closes <= stripe_grant_final;
          end
        end

        STRIPE_DATA: begin
          if (send) begin
            phase <= !phase;
            if (phase) begin
              beat <= beat + 12'd1;
              if (!padding && head_last) begin
                padding <= 1'b1;
                stripe_has_last <= 1'b1;
              end
              if (beat == 12'(BEATS_PER_STRIPE - 1)) begin
                state <= STRIPE_RECORD;
              end
            end
          end
        end

        STRIPE_RECORD: begin
          if (send) begin
            if (record_position == 3'(RECORD_BYTES - 1)) begin
              record_position <= '0;
              record_copy <= record_copy + 2'd1;
              if (record_copy == 2'(RECORD_COPIES - 1)) begin
                if (stripe_has_last) begin
                  state <= STRIPE_IDLE;
                  dump_complete <= 1'b1;
                end else if (stripe_closes) begin
                  state <= STRIPE_DRAIN;
                  vault_full <= 1'b1;
                end else begin
                  state <= STRIPE_REQUEST;
                  stripe_index <= next_index(stripe_index);
                end
              end
            end else begin
              record_position <= record_position + 3'd1;
            end
          end
        end

        STRIPE_DRAIN: begin
          if (head_present && head_last) begin
            state <= STRIPE_IDLE;
            dump_complete <= 1'b1;
          end
        end

        default: begin
          state <= STRIPE_IDLE;
        end
      endcase
    end
  end

  // count beats taken and stripes written, each stripe a clock after its grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_beats <= '0;
      stripes <= '0;
      stripe_started <= 1'b0;
    end else if (dump_start) begin
      dump_beats <= '0;
      stripes <= '0;
      stripe_started <= 1'b0;
    end else begin
      stripe_started <= stripe_grant && state == STRIPE_REQUEST;
      if (push) begin
        dump_beats <= saturating_increment(dump_beats);
      end
      if (stripe_started) begin
        stripes <= saturating_increment(stripes);
      end
    end
  end

endmodule
