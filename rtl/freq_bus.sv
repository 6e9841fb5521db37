module freq_bus
  import upland_rx_pkg::*;
(
  input  logic clk,
  input  logic [LANES*FREQ_WIDTH-1:0] root_freq,
  input  logic [LANES-1:0] root_valid,
  input  logic root_mark,
  input  logic [1:0] root_mark_phase,
  output logic [N_GROUPS*LANES*FREQ_WIDTH-1:0] group_freq,
  output logic [N_GROUPS*LANES-1:0] group_valid,
  output logic [N_GROUPS-1:0] group_mark,
  output logic [N_GROUPS*2-1:0] group_mark_phase
);

  // one regional register a group, each kept apart
  for (genvar group = 0; group < N_GROUPS; group++) begin : g_group
    logic [LANES*FREQ_WIDTH-1:0] regional_freq;
    logic [LANES-1:0] regional_valid;
    logic regional_mark;
    logic [1:0] regional_mark_phase;

    always_ff @(posedge clk) begin
      regional_freq <= root_freq;
      regional_valid <= root_valid;
      regional_mark <= root_mark;
      regional_mark_phase <= root_mark_phase;
    end

    assign group_freq[group*LANES*FREQ_WIDTH +: LANES*FREQ_WIDTH] = regional_freq;
    assign group_valid[group*LANES +: LANES] = regional_valid;
    assign group_mark[group] = regional_mark;
    assign group_mark_phase[group*2 +: 2] = regional_mark_phase;
  end

endmodule
