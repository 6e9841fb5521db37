module fe_diff
  import upland_rx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LANES*PHASE_WIDTH-1:0] phase,
  input  logic in_valid,
  input  logic in_mark,
  input  logic [1:0] in_mark_phase,
  output logic [LANES*FREQ_WIDTH-1:0] root_freq,
  output logic [LANES-1:0] root_valid,
  output logic root_mark,
  output logic [1:0] root_mark_phase
);

  // fold register and six iteration stages of the arctangent
  localparam int ARCTANGENT_STAGES = 1 + CORDIC_ITERATIONS / 2;

  logic [ARCTANGENT_STAGES-1:0] valid_delay;
  logic [ARCTANGENT_STAGES-1:0] mark_delay;
  logic [1:0] mark_phase_delay [ARCTANGENT_STAGES];
  logic previous_valid;
  logic [PHASE_WIDTH-1:0] previous_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      mark_delay <= '0;
      for (int stage = 0; stage < ARCTANGENT_STAGES; stage++) begin
        mark_phase_delay[stage] <= '0;
      end
      previous_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[ARCTANGENT_STAGES-2:0], in_valid};
      mark_delay <= {mark_delay[ARCTANGENT_STAGES-2:0], in_mark};
      mark_phase_delay[0] <= in_mark_phase;
      for (int stage = 1; stage < ARCTANGENT_STAGES; stage++) begin
        mark_phase_delay[stage] <= mark_phase_delay[stage-1];
      end
      previous_valid <= valid_delay[ARCTANGENT_STAGES-1];
    end
  end

  // lane 3 of the previous cycle precedes lane 0
  always_ff @(posedge clk) begin
    previous_phase <= phase[(LANES-1)*PHASE_WIDTH +: PHASE_WIDTH];
  end

  always_ff @(posedge clk) begin
    root_freq[0 +: FREQ_WIDTH] <= phase[0 +: PHASE_WIDTH] - previous_phase;
    for (int lane = 1; lane < LANES; lane++) begin
      root_freq[lane*FREQ_WIDTH +: FREQ_WIDTH] <= phase[lane*PHASE_WIDTH +: PHASE_WIDTH] - phase[(lane-1)*PHASE_WIDTH +: PHASE_WIDTH];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= '0;
      root_mark <= 1'b0;
      root_mark_phase <= '0;
    end else begin
      root_valid <= {{(LANES-1){valid_delay[ARCTANGENT_STAGES-1]}}, valid_delay[ARCTANGENT_STAGES-1] & previous_valid};
      root_mark <= mark_delay[ARCTANGENT_STAGES-1];
      root_mark_phase <= mark_phase_delay[ARCTANGENT_STAGES-1];
    end
  end

endmodule
