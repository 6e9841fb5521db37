module chan_unit_miter
  import upland_rx_pkg::*;
(
  input  logic enable,
  input  logic config_write,
  input  logic [CENTER_WIDTH-1:0] center,
  input  logic [GATE_WIDTH-1:0] gate_limit,
  input  logic [LANES*FREQ_WIDTH-1:0] bus_freq,
  input  logic [LANES-1:0] bus_valid,
  input  logic bus_mark,
  input  logic [1:0] bus_mark_phase,
  input  logic rst_n
);

  // clock from the solver's own steps, one edge a step
  (* gclk *) logic step;
  logic clk = 1'b0;
  logic first = 1'b1;
  logic [2:0] reset_steps = 3'd0;
  logic [LANES*FREQ_WIDTH+CENTER_WIDTH+GATE_WIDTH+LANES+4:0] inputs_now;
  logic [LANES*FREQ_WIDTH+CENTER_WIDTH+GATE_WIDTH+LANES+4:0] inputs_before;
  logic rst_n_before;

  assign inputs_now = {enable, config_write, center, gate_limit, bus_freq, bus_valid, bus_mark, bus_mark_phase};

  always_ff @(posedge step) begin
    clk <= !clk;
    first <= 1'b0;
    inputs_before <= inputs_now;
    rst_n_before <= rst_n;
    if (reset_steps != 3'd7)
      reset_steps <= reset_steps + 3'd1;
  end

  // inputs move only in the step of a rising edge, which the flip-flops do not see yet
  // the reset is held for two clock cycles from the start and may come again later, but it
  // starts and ends on a falling edge alone, so that no edge sees it change
  // the search for a difference (RESET_ONCE) keeps it off after the start, which the solver reaches far deeper
  always_comb begin
    if (reset_steps < 3'd4)
      assume (!rst_n);
`ifdef RESET_ONCE
    else
      assume (rst_n);
`endif
    if (!first && !clk)
      assume (inputs_now == inputs_before);
    if (!first && clk)
      assume (rst_n == rst_n_before);
  end

  logic golden_bit, golden_valid, golden_start;
  logic candidate_bit, candidate_valid, candidate_start;

  chan_unit_golden golden (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .enable(enable),
    .config_write(config_write),
    .center(center),
    .gate_limit(gate_limit),
    .bus_freq(bus_freq),
    .bus_valid(bus_valid),
    .bus_mark(bus_mark),
    .bus_mark_phase(bus_mark_phase),
    .sym_bit(golden_bit),
    .sym_valid(golden_valid),
    .sym_start(golden_start)
  );

  chan_unit candidate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .enable(enable),
    .config_write(config_write),
    .center(center),
    .gate_limit(gate_limit),
    .bus_freq(bus_freq),
    .bus_valid(bus_valid),
    .bus_mark(bus_mark),
    .bus_mark_phase(bus_mark_phase),
    .sym_bit(candidate_bit),
    .sym_valid(candidate_valid),
    .sym_start(candidate_start)
  );

  // registers that no reset sets power up alike in both designs, but for the
  // symbol sum halves and the difference, which may power up anyhow
  logic same_state;
  assign same_state =
      golden.input_freq == candidate.input_freq && golden.gated == candidate.gated
      && golden.pair_low == candidate.pair_low && golden.pair_high == candidate.pair_high
      && golden.lane_sum == candidate.lane_sum && golden.accumulator == candidate.accumulator
      && golden.quarter_sum == candidate.quarter_sum && golden.held_sum == candidate.held_sum
      && golden.estimate == candidate.estimate
      && golden.input_valid == candidate.input_valid && golden.input_mark == candidate.input_mark
      && golden.input_mark_phase == candidate.input_mark_phase && golden.gate_mark == candidate.gate_mark
      && golden.gate_mark_phase == candidate.gate_mark_phase && golden.pair_mark == candidate.pair_mark
      && golden.pair_mark_phase == candidate.pair_mark_phase && golden.lane_mark == candidate.lane_mark
      && golden.lane_mark_phase == candidate.lane_mark_phase && golden.write_delay == candidate.write_delay
      && golden.restart_armed == candidate.restart_armed && golden.stream_running == candidate.stream_running
      && golden.stream_age == candidate.stream_age && golden.quarter_done == candidate.quarter_done
      && golden.quarter_restart == candidate.quarter_restart && golden.half_done == candidate.half_done
      && golden.half_restart == candidate.half_restart && golden.difference_done == candidate.difference_done
      && golden.difference_restart == candidate.difference_restart && golden.sliced_bit == candidate.sliced_bit
      && golden.sliced_valid == candidate.sliced_valid && golden.sliced_start == candidate.sliced_start;

  // halves are read only in the cycle after quarter_done, difference only in the cycle after half_done
  logic halves_read_alike;
  logic difference_read_alike;
  assign halves_read_alike = !golden.half_done
      || (golden.newer_half == candidate.newer_half && golden.older_half == candidate.older_half);
  assign difference_read_alike = !golden.difference_done || golden.difference == candidate.difference;

  always_comb begin
    if (first)
      assume (same_state);
    assert (golden_bit == candidate_bit);
    assert (golden_valid == candidate_valid);
    assert (golden_start == candidate_start);
    assert (same_state);
    assert (halves_read_alike);
    assert (difference_read_alike);
    cover (candidate_valid && candidate_start);
  end

endmodule
