module fe_input
  import upland_rx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LANES*SAMPLE_WIDTH-1:0] adc_i,
  input  logic [LANES*SAMPLE_WIDTH-1:0] adc_q,
  input  logic adc_valid,
  input  logic [3:0] dc_shift,
  input  logic dc_enable,
  input  logic [COEF_WIDTH-1:0] iq_gain,
  input  logic [COEF_WIDTH-1:0] iq_phase,
  output logic [LANES*CORRECTED_I_WIDTH-1:0] out_i,
  output logic [LANES*CORRECTED_Q_WIDTH-1:0] out_q,
  output logic out_valid,
  output logic out_mark,
  output logic [1:0] out_mark_phase
);

  localparam int LANE_SUM_WIDTH = SAMPLE_WIDTH + 2;
  localparam int PRODUCT_WIDTH = COEF_WIDTH + SAMPLE_WIDTH;
  localparam int CENTERED_WIDTH = SAMPLE_WIDTH + 1;
  localparam int CORRECTION_WIDTH = CORRECTED_Q_WIDTH + 12;

  // input register
  logic signed [SAMPLE_WIDTH-1:0] sample_i [LANES];
  logic signed [SAMPLE_WIDTH-1:0] sample_q [LANES];
  logic sample_valid;
  logic [4:0] quarter_count;
  logic [1:0] quarter_phase;
  logic sample_mark;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample_i[lane] <= adc_i[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH];
      sample_q[lane] <= adc_q[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH];
    end
  end

  // reset values make the first edge out of reset cycle 0 of quarter 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      quarter_count <= 5'(MARK_COUNT);
      quarter_phase <= 2'd3;
    end else begin
      sample_valid <= adc_valid;
      if (quarter_count == 5'(MARK_COUNT)) begin
        quarter_count <= '0;
        quarter_phase <= quarter_phase + 2'd1;
      end else begin
        quarter_count <= quarter_count + 5'd1;
      end
    end
  end

  assign sample_mark = quarter_count == 5'(MARK_COUNT);

  // dc estimate
  logic signed [LANE_SUM_WIDTH-1:0] lane_sum_i;
  logic signed [LANE_SUM_WIDTH-1:0] lane_sum_q;
  logic lane_sum_valid;
  logic signed [DC_LOOP_WIDTH-1:0] loop_i;
  logic signed [DC_LOOP_WIDTH-1:0] loop_q;
  logic signed [SAMPLE_WIDTH-1:0] estimate_i;
  logic signed [SAMPLE_WIDTH-1:0] estimate_q;
  logic [4:0] estimate_shift;

  always_ff @(posedge clk) begin
    lane_sum_i <= LANE_SUM_WIDTH'(sample_i[0]) + LANE_SUM_WIDTH'(sample_i[1]) + LANE_SUM_WIDTH'(sample_i[2]) + LANE_SUM_WIDTH'(sample_i[3]);
    lane_sum_q <= LANE_SUM_WIDTH'(sample_q[0]) + LANE_SUM_WIDTH'(sample_q[1]) + LANE_SUM_WIDTH'(sample_q[2]) + LANE_SUM_WIDTH'(sample_q[3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum_valid <= 1'b0;
      loop_i <= '0;
      loop_q <= '0;
    end else begin
      lane_sum_valid <= sample_valid;
      if (!dc_enable) begin
        loop_i <= '0;
        loop_q <= '0;
      end else if (lane_sum_valid) begin
        loop_i <= loop_i + DC_LOOP_WIDTH'(lane_sum_i) - (loop_i >>> dc_shift);
        loop_q <= loop_q + DC_LOOP_WIDTH'(lane_sum_q) - (loop_q >>> dc_shift);
      end
    end
  end

  assign estimate_shift = {1'b0, dc_shift} + 5'd2;

  // the loop keeps the estimate within the sample range while the
  // shift is steady, so the low bits are the whole value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else begin
      estimate_i <= SAMPLE_WIDTH'(loop_i >>> estimate_shift);
      estimate_q <= SAMPLE_WIDTH'(loop_q >>> estimate_shift);
    end
  end

  // correction products
  logic signed [COEF_WIDTH-1:0] gain;
  logic signed [COEF_WIDTH-1:0] skew;
  logic signed [PRODUCT_WIDTH-1:0] gain_product [LANES];
  logic signed [PRODUCT_WIDTH-1:0] skew_product [LANES];
  logic signed [PRODUCT_WIDTH:0] estimate_product;
  logic signed [CENTERED_WIDTH-1:0] centered_i [LANES];
  logic signed [CENTERED_WIDTH-1:0] centered_q [LANES];
  logic product_valid;
  logic product_mark;
  logic [1:0] product_mark_phase;

  assign gain = iq_gain;
  assign skew = iq_phase;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      gain_product[lane] <= PRODUCT_WIDTH'(gain) * PRODUCT_WIDTH'(sample_q[lane]);
      skew_product[lane] <= PRODUCT_WIDTH'(skew) * PRODUCT_WIDTH'(sample_i[lane]);
      centered_i[lane] <= CENTERED_WIDTH'(sample_i[lane]) - CENTERED_WIDTH'(estimate_i);
      centered_q[lane] <= CENTERED_WIDTH'(sample_q[lane]) - CENTERED_WIDTH'(estimate_q);
    end
    estimate_product <= (PRODUCT_WIDTH+1)'(gain) * (PRODUCT_WIDTH+1)'(estimate_q) + (PRODUCT_WIDTH+1)'(skew) * (PRODUCT_WIDTH+1)'(estimate_i);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_mark <= 1'b0;
      product_mark_phase <= '0;
    end else begin
      product_valid <= sample_valid;
      product_mark <= sample_mark;
      product_mark_phase <= quarter_phase;
    end
  end

  // correction sum
  logic signed [CORRECTION_WIDTH-1:0] correction_sum [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      correction_sum[lane] = (CORRECTION_WIDTH'(centered_q[lane]) <<< 12) + CORRECTION_WIDTH'(gain_product[lane]) + CORRECTION_WIDTH'(skew_product[lane]) - CORRECTION_WIDTH'(estimate_product);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      out_i[lane*CORRECTED_I_WIDTH +: CORRECTED_I_WIDTH] <= centered_i[lane];
      out_q[lane*CORRECTED_Q_WIDTH +: CORRECTED_Q_WIDTH] <= correction_sum[lane][CORRECTION_WIDTH-1:12];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_mark <= 1'b0;
      out_mark_phase <= '0;
    end else begin
      out_valid <= product_valid;
      out_mark <= product_mark;
      out_mark_phase <= product_mark_phase;
    end
  end

  quarter_count_range: assert property (@(posedge clk) disable iff (!rst_n) quarter_count <= 5'(MARK_COUNT));

endmodule
