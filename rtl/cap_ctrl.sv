module cap_ctrl
  import upland_rx_pkg::*;
#(
  parameter int N_UNITS = 40
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [11:0]          cycle_low,
  input  logic [6:0]           capture_length,
  input  logic [N_UNITS*6-1:0] unit_channel,
  input  logic [N_UNITS-1:0]   unit_write,

  input  logic [1:0]           candidate_valid,
  input  logic [2*6-1:0]       candidate_unit,
  input  logic [2*2-1:0]       candidate_phase,
  input  logic [2*6-1:0]       candidate_distance,
  input  logic [2*32-1:0]      candidate_time,
  input  logic [2*12-1:0]      candidate_decide_time,
  input  logic [2*9-1:0]       candidate_bit,

  input  logic [1:0]           history_write,
  input  logic [2*6-1:0]       history_write_unit,
  input  logic [2*2-1:0]       history_write_phase,
  input  logic [2*9-1:0]       history_write_bit,

  output logic [1:0]           capture_read,
  output logic [5:0]           capture_read_unit,
  output logic [1:0]           capture_read_phase,
  output logic [3:0]           capture_read_word,
  input  logic [1:0]           capture_read_valid,
  input  logic [2*32-1:0]      capture_read_data,

  output logic                 store_reserve,
  output logic                 store_append_valid,
  output logic [31:0]          store_append_data,
  output logic                 store_commit_valid,
  output logic [31:0]          store_commit_header,
  output logic                 store_abort,
  input  logic [11:0]          store_room,

  output logic                 event_commit,
  output logic [1:0]           event_drop_busy,
  output logic                 event_drop_full,
  output logic                 event_abort,
  output logic                 capture_open,
  output logic [5:0]           capture_unit
);

  // tail of a capture and the stale limit of the hold time
  localparam int TAIL_QUARTERS = 2;
  localparam int BITS_PER_WORD_CYCLES = 32 * 4 * QUARTER_CYCLES;
  localparam int HOLD_STALE_CYCLES = 64;

  // no PDU on the advertising channels carries more than 37 bytes, which with the header fill 11 words, so a
  // capture there is never longer than 11 words
  localparam logic [6:0] ADVERTISING_WORDS = 7'd11;
  localparam logic [5:0] FIRST_ADVERTISING_CHANNEL = 6'd37;
  localparam logic [5:0] LAST_ADVERTISING_CHANNEL = 6'd39;

  // a held time never lies more than a few hundred cycles from now, so 12 bits compare it
  localparam int HOLD_WIDTH = 12;
  localparam int UNIT_INDEX_WIDTH = $clog2(N_UNITS);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    READ,
    ASSEMBLE,
    LENGTH,
    COMMIT,
    CLOSE
  } state_t;

  state_t state;

  // whitening of payload bits 8 to 15 for a channel
  function automatic logic [7:0] length_whitening(input logic [5:0] channel);
    logic [6:0] lfsr;
    logic [7:0] result;
    lfsr = {channel[0], channel[1], channel[2], channel[3], channel[4], channel[5], 1'b1};
    result = 8'd0;
    for (int step = 0; step < 16; step++) begin
      if (step >= 8)
        result[step-8] = lfsr[6];
      lfsr = {lfsr[5], lfsr[4], lfsr[3] ^ lfsr[6], lfsr[2], lfsr[1], lfsr[0], lfsr[6]};
    end
    return result;
  endfunction

  // candidate arbitration
  logic [N_UNITS-1:0] unit_write_delayed;
  logic hold_valid;
  logic [HOLD_WIDTH-1:0] hold_until;
  logic room_ok;
  logic [6:0] length_limit_next;

  logic [HOLD_WIDTH-1:0] decide_time0;
  logic [HOLD_WIDTH-1:0] decide_time1;
  logic held0;
  logic held1;
  logic busy0;
  logic busy1;
  logic accept0;
  logic accept1;
  logic full0;
  logic full1;
  logic accept;
  logic accept_engine;

  always_comb begin
    decide_time0 = candidate_decide_time[0 +: HOLD_WIDTH];
    decide_time1 = candidate_decide_time[HOLD_WIDTH +: HOLD_WIDTH];
    held0 = hold_valid && $signed(decide_time0 - hold_until) <= 0;
    held1 = hold_valid && $signed(decide_time1 - hold_until) <= 0;

    // engine 1's unit is higher than engine 0's in the same cycle
    busy0 = candidate_valid[0] && (state != IDLE || held0);
    busy1 = candidate_valid[1] && (state != IDLE || held1 || candidate_valid[0]);
    accept0 = candidate_valid[0] && !busy0 && room_ok;
    full0 = candidate_valid[0] && !busy0 && !room_ok;
    accept1 = candidate_valid[1] && !busy1 && room_ok;
    full1 = candidate_valid[1] && !busy1 && !room_ok;
    accept = accept0 || accept1;
    accept_engine = !accept0;

    if (capture_length == 7'd0)
      length_limit_next = 7'd1;
    else
      length_limit_next = capture_length;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_write_delayed <= '0;
      room_ok <= 1'b0;
    end else begin
      unit_write_delayed <= unit_write;
      room_ok <= store_room >= 12'd2 + 12'(length_limit_next);
    end
  end

  // capture registers
  logic [5:0] unit;
  logic [1:0] phase;
  logic [5:0] distance;
  logic [31:0] timestamp;
  logic [8:0] last_address_bit;
  logic [5:0] channel;
  logic [6:0] length_limit;
  logic [7:0] whitening;
  logic [4:0] offset;
  logic [3:0] word;
  logic [7:0] reads_done;
  logic [7:0] payload_count;
  logic [7:0] length;
  logic length_known;
  logic [31:0] held_word;
  logic [31:0] read_word;
  logic [HOLD_WIDTH-1:0] tail_span;

  logic engine;
  logic write_match;
  logic [4:0] target_position;
  logic [8:0] target_bit;
  logic final_read;
  logic advertising;
  logic [6:0] bounded_limit;
  logic [7:0] length_bound;
  logic [31:0] payload_word;
  logic payload_ready;
  logic [7:0] pdu_length;
  logic [11:0] length_words;
  logic [7:0] decoded_length;
  logic abort_request;
  logic [8:0] first_payload_bit;

  always_comb begin
    engine = unit[0];

    // the bound goes on the limit, whose every load takes it: channel and limit are held from acceptance, so the
    // select is steady through a capture, and the length byte's path gains no gate
    advertising = channel >= FIRST_ADVERTISING_CHANNEL && channel <= LAST_ADVERTISING_CHANNEL;
    bounded_limit = advertising && length_limit > ADVERTISING_WORDS ? ADVERTISING_WORDS : length_limit;

    // the last read stops at the last payload bit
    length_bound = length_known ? length : 8'(bounded_limit);
    final_read = offset != 5'd0 && reads_done == length_bound;
    target_position = final_read ? last_address_bit[4:0] : 5'd31;
    target_bit = {word, target_position};
    write_match = history_write[engine]
                  && history_write_unit[6*engine +: 6] == unit
                  && history_write_phase[2*engine +: 2] == phase
                  && history_write_bit[9*engine +: 9] == target_bit;

    // payload word from two history words
    if (offset == 5'd0)
      payload_word = read_word;
    else
      payload_word = 32'({read_word, held_word} >> offset);
    payload_ready = offset == 5'd0 || reads_done != 8'd0;

    pdu_length = store_append_data[15:8] ^ whitening;
    length_words = (12'd71 + {1'b0, pdu_length, 3'd0}) >> 5;
    if (length_words < 12'(bounded_limit))
      decoded_length = length_words[7:0];
    else
      decoded_length = 8'(bounded_limit);

    abort_request = unit_write[unit[UNIT_INDEX_WIDTH-1:0]] || unit_write_delayed[unit[UNIT_INDEX_WIDTH-1:0]];

    if (last_address_bit == 9'(HISTORY_BITS - 1))
      first_payload_bit = 9'd0;
    else
      first_payload_bit = last_address_bit + 9'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      capture_read <= 2'b00;
      store_reserve <= 1'b0;
      store_append_valid <= 1'b0;
      store_commit_valid <= 1'b0;
      store_abort <= 1'b0;
      event_commit <= 1'b0;
      event_drop_busy <= 2'd0;
      event_drop_full <= 1'b0;
      event_abort <= 1'b0;
      hold_valid <= 1'b0;
      hold_until <= '0;
      unit <= 6'd0;
      reads_done <= 8'd0;
      payload_count <= 8'd0;
      length_known <= 1'b0;
      length <= 8'd0;
      word <= 4'd0;
      offset <= 5'd0;
    end else begin
      store_reserve <= 1'b0;
      store_append_valid <= 1'b0;
      store_commit_valid <= 1'b0;
      store_abort <= 1'b0;
      event_commit <= 1'b0;
      event_abort <= 1'b0;
      event_drop_busy <= 2'(busy0) + 2'(busy1);
      event_drop_full <= full0 || full1;

      // a hold too old to match any later candidate is dropped
      if (hold_valid && $signed(cycle_low - hold_until) > $signed(HOLD_WIDTH'(HOLD_STALE_CYCLES)))
        hold_valid <= 1'b0;

      // same-quarter candidates after the first are dropped as busy
      if (full0 || full1 || accept) begin
        hold_valid <= 1'b1;
        hold_until <= (full0 || accept0) ? decide_time0 : decide_time1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            unit <= candidate_unit[6*accept_engine +: 6];
            store_reserve <= 1'b1;
            state <= START;
          end
        end

        START: begin
          if (abort_request) begin
            store_abort <= 1'b1;
            event_abort <= 1'b1;
            state <= IDLE;
          end else begin
            store_append_valid <= 1'b1;
            offset <= first_payload_bit[4:0];
            word <= first_payload_bit[8:5];
            reads_done <= 8'd0;
            payload_count <= 8'd0;
            length_known <= 1'b0;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (abort_request) begin
            store_abort <= 1'b1;
            event_abort <= 1'b1;
            state <= IDLE;
          end else if (write_match) begin
            capture_read[engine] <= 1'b1;
            state <= READ;
          end
        end

        READ: begin
          if (abort_request) begin
            capture_read <= 2'b00;
            store_abort <= 1'b1;
            event_abort <= 1'b1;
            state <= IDLE;
          end else if (capture_read_valid[engine]) begin
            capture_read <= 2'b00;
            state <= ASSEMBLE;
          end
        end

        ASSEMBLE: begin
          if (abort_request) begin
            store_abort <= 1'b1;
            event_abort <= 1'b1;
            state <= IDLE;
          end else begin
            reads_done <= reads_done + 8'd1;
            if (word == 4'(HISTORY_WORDS - 1))
              word <= 4'd0;
            else
              word <= word + 4'd1;
            if (payload_ready) begin
              store_append_valid <= 1'b1;
              payload_count <= payload_count + 8'd1;
              if (payload_count == 8'd0)
                state <= LENGTH;
              else if (payload_count + 8'd1 == length)
                state <= COMMIT;
              else
                state <= WAIT;
            end else begin
              state <= WAIT;
            end
          end
        end

        LENGTH: begin
          if (abort_request) begin
            store_abort <= 1'b1;
            event_abort <= 1'b1;
            state <= IDLE;
          end else begin
            length <= decoded_length;
            length_known <= 1'b1;
            if (decoded_length == 8'd1)
              state <= COMMIT;
            else
              state <= WAIT;
          end
        end

        COMMIT: begin
          if (abort_request) begin
            store_abort <= 1'b1;
            event_abort <= 1'b1;
            state <= IDLE;
          end else begin
            store_commit_valid <= 1'b1;
            event_commit <= 1'b1;
            state <= CLOSE;
          end
        end

        CLOSE: begin
          // candidates decided up to two quarters after the last payload bit are busy
          hold_valid <= 1'b1;
          hold_until <= timestamp[HOLD_WIDTH-1:0] + tail_span;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture fields, loaded at acceptance
  always_ff @(posedge clk) begin
    if (state == IDLE && accept) begin
      phase <= candidate_phase[2*accept_engine +: 2];
      distance <= candidate_distance[6*accept_engine +: 6];
      timestamp <= candidate_time[32*accept_engine +: 32];
      last_address_bit <= candidate_bit[9*accept_engine +: 9];
      channel <= unit_channel[6*candidate_unit[6*accept_engine +: 6] +: 6];
      length_limit <= length_limit_next;
    end
  end

  always_ff @(posedge clk) begin
    whitening <= length_whitening(channel);
    tail_span <= HOLD_WIDTH'(BITS_PER_WORD_CYCLES * int'(length) + TAIL_QUARTERS * QUARTER_CYCLES);
  end

  always_ff @(posedge clk) begin
    if (state == READ && capture_read_valid[engine])
      read_word <= capture_read_data[32*engine +: 32];
    if (state == ASSEMBLE)
      held_word <= read_word;
  end

  always_ff @(posedge clk) begin
    if (state == START)
      store_append_data <= timestamp;
    else if (state == ASSEMBLE)
      store_append_data <= payload_word;
  end

  always_ff @(posedge clk) begin
    store_commit_header <= {HEADER_MARKER, unit, channel, phase, distance, length};
  end

  always_comb begin
    capture_read_unit = unit;
    capture_read_phase = phase;
    capture_read_word = word;
    capture_open = state != IDLE;
    capture_unit = unit;
  end

  logic [3:0] store_commands;

  assign store_commands = {store_reserve, store_append_valid, store_commit_valid, store_abort};

  one_store_command: assert property (@(posedge clk) disable iff (!rst_n)
    (store_commands & (store_commands - 4'd1)) == 4'd0);

  capture_read_one_engine: assert property (@(posedge clk) disable iff (!rst_n)
    capture_read != 2'b11);

endmodule
