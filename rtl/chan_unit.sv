module chan_unit
  import upland_rx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic config_write,
  input  logic [CENTER_WIDTH-1:0] center,
  input  logic [GATE_WIDTH-1:0] gate_limit,
  input  logic [LANES*FREQ_WIDTH-1:0] bus_freq,
  input  logic [LANES-1:0] bus_valid,
  input  logic bus_mark,
  input  logic [1:0] bus_mark_phase,
  output logic sym_bit,
  output logic sym_valid,
  output logic sym_start
);

  localparam int GATED_WIDTH = GATE_WIDTH + 1;
  localparam int PAIR_WIDTH = GATED_WIDTH + 1;
  localparam int LANE_SUM_WIDTH = PAIR_WIDTH + 1;
  localparam int SYMBOL_SUM_WIDTH = QUARTER_SUM_WIDTH + 2;
  localparam int LEVEL_WIDTH = SYMBOL_SUM_WIDTH - LEVEL_DROP;
  localparam int STEP_WIDTH = LEVEL_WIDTH + 1;
  localparam int MARGIN_WIDTH = LEVEL_WIDTH + 2;
  localparam int WRITE_DELAY = RESTART_LEAD - 1;
  localparam int FIRST_BIT_AGE = 4;
  localparam int RUNNING_AGE = 5;

  // clock gate
  // config_write also opens the gate, so a unit whose clock is stopped
  // still takes the write on the edge that ends the write cycle
  logic clock_enable;
  logic unit_clk;

  assign clock_enable = enable | config_write;

  clk_gate u_clk_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // input register
  logic signed [FREQ_WIDTH-1:0] input_freq [LANES];
  logic [LANES-1:0] input_valid;
  logic input_mark;
  logic [1:0] input_mark_phase;

  always_ff @(posedge unit_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      input_freq[lane] <= bus_freq[lane*FREQ_WIDTH +: FREQ_WIDTH];
    end
  end

  // gate
  // a cycle is silent when the gate drops all four samples and all four are
  // valid: there is then no carrier within the gate of the channel; a valid
  // sample outside -FAR_LIMIT..FAR_LIMIT-1 is far, which no carrier inside a
  // clean packet gives
  logic signed [OFFSET_WIDTH-1:0] offset [LANES];
  logic signed [OFFSET_WIDTH-1:0] limit;
  logic signed [CENTER_WIDTH-1:0] center_value;
  logic [LANES-1:0] in_gate;
  logic [LANES-1:0] far_out;
  logic signed [GATED_WIDTH-1:0] gated [LANES];
  logic gate_silent;
  logic gate_far;
  logic gate_mark;
  logic [1:0] gate_mark_phase;

  assign center_value = center;
  assign limit = OFFSET_WIDTH'(gate_limit);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = OFFSET_WIDTH'(input_freq[lane]) - OFFSET_WIDTH'(center_value);
      in_gate[lane] = offset[lane] >= -limit && offset[lane] <= limit;
      far_out[lane] = offset[lane] < -OFFSET_WIDTH'(FAR_LIMIT) || offset[lane] >= OFFSET_WIDTH'(FAR_LIMIT);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (input_valid[lane] && in_gate[lane]) begin
        gated[lane] <= GATED_WIDTH'(offset[lane]);
      end else begin
        gated[lane] <= '0;
      end
    end
    gate_silent <= &(input_valid & ~in_gate);
    gate_far <= |(input_valid & far_out);
  end

  // pair sums and lane sum
  logic signed [PAIR_WIDTH-1:0] pair_low;
  logic signed [PAIR_WIDTH-1:0] pair_high;
  logic pair_silent;
  logic pair_far;
  logic pair_mark;
  logic [1:0] pair_mark_phase;
  logic signed [LANE_SUM_WIDTH-1:0] lane_sum;
  logic lane_silent;
  logic lane_far;
  logic lane_mark;
  logic [1:0] lane_mark_phase;

  always_ff @(posedge unit_clk) begin
    pair_low <= PAIR_WIDTH'(gated[0]) + PAIR_WIDTH'(gated[1]);
    pair_high <= PAIR_WIDTH'(gated[2]) + PAIR_WIDTH'(gated[3]);
    pair_silent <= gate_silent;
    pair_far <= gate_far;
    lane_sum <= LANE_SUM_WIDTH'(pair_low) + LANE_SUM_WIDTH'(pair_high);
    lane_silent <= pair_silent;
    lane_far <= pair_far;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
      input_mark <= 1'b0;
      input_mark_phase <= '0;
      gate_mark <= 1'b0;
      gate_mark_phase <= '0;
      pair_mark <= 1'b0;
      pair_mark_phase <= '0;
      lane_mark <= 1'b0;
      lane_mark_phase <= '0;
    end else begin
      input_valid <= bus_valid;
      input_mark <= bus_mark;
      input_mark_phase <= bus_mark_phase;
      gate_mark <= input_mark;
      gate_mark_phase <= input_mark_phase;
      pair_mark <= gate_mark;
      pair_mark_phase <= gate_mark_phase;
      lane_mark <= pair_mark;
      lane_mark_phase <= pair_mark_phase;
    end
  end

  // restart control
  // a write restarts the unit at the first phase-0 dump at least
  // RESTART_LEAD cycles after it
  logic [WRITE_DELAY:1] write_delay;
  logic restart_armed;
  logic restart;
  logic stream_running;
  logic [2:0] stream_age;

  assign restart = lane_mark && lane_mark_phase == 2'd0 && (restart_armed || write_delay[WRITE_DELAY]);

  // an edge with enable low only comes from a write to a stopped unit,
  // and then the state left from before the stop is dropped
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_delay <= '0;
      restart_armed <= 1'b0;
      stream_running <= 1'b0;
      stream_age <= '0;
    end else if (!enable) begin
      write_delay <= {{(WRITE_DELAY-1){1'b0}}, config_write};
      restart_armed <= 1'b0;
      stream_running <= 1'b0;
      stream_age <= '0;
    end else begin
      write_delay <= {write_delay[WRITE_DELAY-1:1], config_write};
      if (restart) begin
        restart_armed <= 1'b0;
        stream_running <= 1'b1;
        stream_age <= '0;
      end else begin
        restart_armed <= restart_armed || write_delay[WRITE_DELAY];
        if (lane_mark && stream_age != 3'(RUNNING_AGE)) begin
          stream_age <= stream_age + 3'd1;
        end
      end
    end
  end

  // accumulator and quarter sums
  // a quarter is silent when every cycle summed into it was silent or one of
  // them held a far sample; the flag of a restart dump needs no clearing,
  // since that slice restarts anyway
  logic signed [QUARTER_SUM_WIDTH-1:0] accumulator;
  logic signed [QUARTER_SUM_WIDTH-1:0] running_total;
  logic signed [QUARTER_SUM_WIDTH-1:0] quarter_sum;
  logic signed [QUARTER_SUM_WIDTH-1:0] held_sum [3];
  logic accumulated_quiet;
  logic accumulated_far;
  logic running_silent;
  logic quarter_silent;

  assign running_total = accumulator + QUARTER_SUM_WIDTH'(lane_sum);
  assign running_silent = (accumulated_quiet & lane_silent) | accumulated_far | lane_far;

  always_ff @(posedge unit_clk) begin
    if (lane_mark) begin
      accumulator <= '0;
      accumulated_quiet <= 1'b1;
      accumulated_far <= 1'b0;
    end else begin
      accumulator <= running_total;
      accumulated_quiet <= accumulated_quiet & lane_silent;
      accumulated_far <= accumulated_far | lane_far;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (restart) begin
      quarter_sum <= '0;
      held_sum[0] <= '0;
      held_sum[1] <= '0;
      held_sum[2] <= '0;
    end else if (lane_mark) begin
      quarter_sum <= running_total;
      quarter_silent <= running_silent;
      held_sum[0] <= quarter_sum;
      held_sum[1] <= held_sum[0];
      held_sum[2] <= held_sum[1];
    end
  end

  // symbol sum against the two envelopes
  logic signed [SYMBOL_SUM_WIDTH-1:0] symbol_sum;
  logic signed [LEVEL_WIDTH-1:0] symbol_coarse;
  logic signed [LEVEL_WIDTH-1:0] upper_level;
  logic signed [LEVEL_WIDTH-1:0] lower_level;
  logic signed [STEP_WIDTH-1:0] upper_step;
  logic signed [STEP_WIDTH-1:0] lower_step;

  assign symbol_coarse = LEVEL_WIDTH'(symbol_sum >>> LEVEL_DROP);

  always_ff @(posedge unit_clk) begin
    symbol_sum <= SYMBOL_SUM_WIDTH'(quarter_sum) + SYMBOL_SUM_WIDTH'(held_sum[0]) + SYMBOL_SUM_WIDTH'(held_sum[1]) + SYMBOL_SUM_WIDTH'(held_sum[2]);
    upper_step <= STEP_WIDTH'(symbol_coarse) - STEP_WIDTH'(upper_level);
    lower_step <= STEP_WIDTH'(symbol_coarse) - STEP_WIDTH'(lower_level);
  end

  // the threshold is the midpoint of the envelopes, so the two steps add up
  // to twice the sum's distance above it
  logic signed [MARGIN_WIDTH-1:0] margin;
  logic symbol_high;

  assign margin = MARGIN_WIDTH'(upper_step) + MARGIN_WIDTH'(lower_step);
  assign symbol_high = margin >= 0;

  // slicer
  logic quarter_done;
  logic quarter_restart;
  logic half_done;
  logic half_restart;
  logic slice_done;
  logic slice_restart;
  logic bit_valid;
  logic bit_start;
  logic sliced_bit;
  logic sliced_valid;
  logic sliced_start;

  assign bit_valid = stream_running && stream_age >= 3'(FIRST_BIT_AGE);
  assign bit_start = stream_running && stream_age == 3'(FIRST_BIT_AGE);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_done <= 1'b0;
      quarter_restart <= 1'b0;
      half_done <= 1'b0;
      half_restart <= 1'b0;
      slice_done <= 1'b0;
      slice_restart <= 1'b0;
    end else begin
      quarter_done <= lane_mark;
      quarter_restart <= restart;
      half_done <= quarter_done;
      half_restart <= quarter_restart;
      slice_done <= half_done;
      slice_restart <= half_restart;
    end
  end

  // envelopes
  // each moves a quarter of the way to a symbol sum beyond it, and decays
  // slowly towards the sums inside it; the sum of a silent quarter restarts
  // both, so that no envelope of one packet stays beyond the levels of the
  // next (quarter_silent holds the flag of the quarter that is sliced)
  logic signed [LEVEL_WIDTH-1:0] upper_move;
  logic signed [LEVEL_WIDTH-1:0] lower_move;

  assign upper_move = LEVEL_WIDTH'(upper_step[STEP_WIDTH-1] ? upper_step >>> DECAY_SHIFT : upper_step >>> ATTACK_SHIFT);
  assign lower_move = LEVEL_WIDTH'(lower_step[STEP_WIDTH-1] ? lower_step >>> ATTACK_SHIFT : lower_step >>> DECAY_SHIFT);

  always_ff @(posedge unit_clk) begin
    if (slice_done) begin
      if (slice_restart || quarter_silent) begin
        upper_level <= '0;
        lower_level <= '0;
      end else begin
        upper_level <= upper_level + upper_move;
        lower_level <= lower_level + lower_move;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sliced_bit <= 1'b0;
      sliced_valid <= 1'b0;
      sliced_start <= 1'b0;
    end else if (!enable) begin
      sliced_bit <= 1'b0;
      sliced_valid <= 1'b0;
      sliced_start <= 1'b0;
    end else if (slice_done) begin
      sliced_bit <= bit_valid && symbol_high;
      sliced_valid <= bit_valid;
      sliced_start <= bit_start;
    end
  end

  // registers hold while the clock is stopped, so a disabled unit
  // masks its outputs
  assign sym_bit = sliced_bit;
  assign sym_valid = sliced_valid && enable;
  assign sym_start = sliced_start && enable;

endmodule
