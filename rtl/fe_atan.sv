module fe_atan
  import upland_rx_pkg::*;
(
  input  logic clk,
  input  logic [CORRECTED_I_WIDTH-1:0] in_i,
  input  logic [CORRECTED_Q_WIDTH-1:0] in_q,
  output logic [PHASE_WIDTH-1:0] phase
);

  localparam int STAGES = CORDIC_ITERATIONS / 2;
  localparam logic [PHASE_WIDTH-1:0] HALF_TURN = 16'h8000;

  // round(atan(2**-n) * 65536 / (2 * pi))
  localparam logic [PHASE_WIDTH-1:0] ANGLE [CORDIC_ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  logic signed [PHASE_WIDTH-1:0] x [STAGES];
  logic signed [PHASE_WIDTH-1:0] y [STAGES];
  logic [PHASE_WIDTH-1:0] z [STAGES+1];

  logic signed [CORRECTED_I_WIDTH-1:0] sample_i;
  logic signed [CORRECTED_Q_WIDTH-1:0] sample_q;
  logic signed [PHASE_WIDTH-1:0] scaled_i;
  logic signed [PHASE_WIDTH-1:0] scaled_q;

  assign sample_i = in_i;
  assign sample_q = in_q;
  assign scaled_i = PHASE_WIDTH'(sample_i) <<< 2;
  assign scaled_q = PHASE_WIDTH'(sample_q) <<< 2;

  // quadrant fold
  always_ff @(posedge clk) begin
    if (sample_i < 0) begin
      x[0] <= -scaled_i;
      y[0] <= -scaled_q;
      z[0] <= HALF_TURN;
    end else begin
      x[0] <= scaled_i;
      y[0] <= scaled_q;
      z[0] <= '0;
    end
  end

  // two vectoring iterations a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic signed [PHASE_WIDTH-1:0] middle_y;
    logic [PHASE_WIDTH-1:0] middle_z;

    always_comb begin
      if (y[stage] >= 0) begin
        middle_y = y[stage] - (x[stage] >>> FIRST);
        middle_z = z[stage] + ANGLE[FIRST];
      end else begin
        middle_y = y[stage] + (x[stage] >>> FIRST);
        middle_z = z[stage] - ANGLE[FIRST];
      end
    end

    always_ff @(posedge clk) begin
      if (middle_y >= 0) begin
        z[stage+1] <= middle_z + ANGLE[SECOND];
      end else begin
        z[stage+1] <= middle_z - ANGLE[SECOND];
      end
    end

    // the last stage needs the angle alone
    if (stage < STAGES - 1) begin : g_vector
      logic signed [PHASE_WIDTH-1:0] middle_x;

      always_comb begin
        if (y[stage] >= 0) begin
          middle_x = x[stage] + (y[stage] >>> FIRST);
        end else begin
          middle_x = x[stage] - (y[stage] >>> FIRST);
        end
      end

      always_ff @(posedge clk) begin
        if (middle_y >= 0) begin
          x[stage+1] <= middle_x + (middle_y >>> SECOND);
          y[stage+1] <= middle_y - (middle_x >>> SECOND);
        end else begin
          x[stage+1] <= middle_x - (middle_y >>> SECOND);
          y[stage+1] <= middle_y + (middle_x >>> SECOND);
        end
      end
    end
  end

  assign phase = z[STAGES];

endmodule
