module front_end_tb;
  import upland_rx_pkg::*;

  localparam int CYCLES = 3000;
  localparam int SHIFT = 6;
  localparam int GAIN = -77;
  localparam int SKEW = 213;
  localparam int ROOT_DELAY = BUS_ROOT_VISIBLE;
  localparam int CORRECTED_DELAY = 2;

  localparam int ANGLE [CORDIC_ITERATIONS] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  logic clk;
  logic rst_n = 1'b1;
  logic core_rst_n;
  logic [39:0] adc_i = '0;
  logic [39:0] adc_q = '0;
  logic adc_valid = 1'b0;
  logic [4*11-1:0] corrected_i;
  logic [4*12-1:0] corrected_q;
  logic corrected_valid;
  logic corrected_mark;
  logic [1:0] corrected_mark_phase;
  logic [63:0] phase;
  logic [63:0] root_freq;
  logic [3:0] root_valid;
  logic root_mark;
  logic [1:0] root_mark_phase;

  initial clk = 1'b0;

  always #5 clk = ~clk;

  reset_sync u_core_reset (.clk(clk), .rst_in(rst_n), .scan_mode(1'b0), .rst_out(core_rst_n));

  fe_input u_fe_input (
    .clk(clk), .rst_n(core_rst_n), .adc_i(adc_i), .adc_q(adc_q), .adc_valid(adc_valid),
    .dc_shift(4'(SHIFT)), .dc_enable(1'b1), .iq_gain(10'(GAIN)), .iq_phase(10'(SKEW)),
    .out_i(corrected_i), .out_q(corrected_q), .out_valid(corrected_valid), .out_mark(corrected_mark),
    .out_mark_phase(corrected_mark_phase)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fe_atan u_fe_atan (.clk(clk), .in_i(corrected_i[lane*11 +: 11]), .in_q(corrected_q[lane*12 +: 12]), .phase(phase[lane*16 +: 16]));
  end

  fe_diff u_fe_diff (
    .clk(clk), .rst_n(core_rst_n), .phase(phase), .in_valid(corrected_valid), .in_mark(corrected_mark),
    .in_mark_phase(corrected_mark_phase), .root_freq(root_freq), .root_valid(root_valid), .root_mark(root_mark),
    .root_mark_phase(root_mark_phase)
  );

  // reference, indexed by sample cycle
  int sample_i [CYCLES][4];
  int sample_q [CYCLES][4];
  bit sample_valid [CYCLES];
  int want_i [CYCLES][4];
  int want_q [CYCLES][4];
  int want_freq [CYCLES][4];
  bit want_freq_valid [CYCLES][4];
  longint loop_after [CYCLES][2];

  function automatic int wrap16(input longint value);
    return int'(signed'(16'(value)));
  endfunction

  function automatic int arctangent(input int i, input int q);
    int x;
    int y;
    int z;
    int next_x;
    if (i < 0) begin
      x = wrap16(-4 * i);
      y = wrap16(-4 * q);
      z = 32768;
    end else begin
      x = wrap16(4 * i);
      y = wrap16(4 * q);
      z = 0;
    end
    for (int n = 0; n < CORDIC_ITERATIONS; n++) begin
      if (y >= 0) begin
        next_x = wrap16(x + (y >>> n));
        y = wrap16(y - (x >>> n));
        z = (z + ANGLE[n]) % 65536;
      end else begin
        next_x = wrap16(x - (y >>> n));
        y = wrap16(y + (x >>> n));
        z = (z - ANGLE[n] + 65536) % 65536;
      end
      x = next_x;
    end
    return z;
  endfunction

  task automatic reference();
    longint loop_i;
    longint loop_q;
    longint estimate_i;
    longint estimate_q;
    longint lane_sum_i;
    longint lane_sum_q;
    int centered_q;
    int phases [CYCLES][4];
    loop_i = 0;
    loop_q = 0;
    for (int c = 0; c < CYCLES; c++) begin
      estimate_i = c >= 3 ? loop_after[c-3][0] >>> (SHIFT + 2) : 0;
      estimate_q = c >= 3 ? loop_after[c-3][1] >>> (SHIFT + 2) : 0;
      for (int lane = 0; lane < 4; lane++) begin
        want_i[c][lane] = sample_i[c][lane] - int'(estimate_i);
        centered_q = sample_q[c][lane] - int'(estimate_q);
        want_q[c][lane] = centered_q + ((GAIN * centered_q + SKEW * want_i[c][lane]) >>> 12);
        phases[c][lane] = arctangent(want_i[c][lane], want_q[c][lane]);
        if (lane > 0) begin
          want_freq[c][lane] = wrap16(phases[c][lane] - phases[c][lane-1]);
          want_freq_valid[c][lane] = sample_valid[c];
        end else begin
          want_freq[c][lane] = c > 0 ? wrap16(phases[c][0] - phases[c-1][3]) : 0;
          want_freq_valid[c][lane] = sample_valid[c] && c > 0 && sample_valid[c-1];
        end
      end
      lane_sum_i = 0;
      lane_sum_q = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_sum_i += sample_i[c][lane];
        lane_sum_q += sample_q[c][lane];
      end
      if (sample_valid[c]) begin
        loop_i = loop_i + lane_sum_i - (loop_i >>> SHIFT);
        loop_q = loop_q + lane_sum_q - (loop_q >>> SHIFT);
      end
      loop_after[c][0] = loop_i;
      loop_after[c][1] = loop_q;
    end
  endtask

  // frequency-modulated tone with offset, noise bursts and full scale
  task automatic make_samples();
    real angle;
    real step;
    angle = 0.0;
    step = 0.3;
    for (int c = 0; c < CYCLES; c++) begin
      sample_valid[c] = $urandom_range(0, 29) != 0;
      if (c % 100 == 0) begin
        step = ($urandom_range(0, 2000) - 1000) / 1000.0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        angle = angle + step;
        if (c % 700 < 40) begin
          sample_i[c][lane] = $urandom_range(0, 1023) - 512;
          sample_q[c][lane] = $urandom_range(0, 1023) - 512;
        end else if (c % 700 < 60) begin
          sample_i[c][lane] = $urandom_range(0, 1) == 1 ? 511 : -512;
          sample_q[c][lane] = $urandom_range(0, 1) == 1 ? 511 : -512;
        end else if (c % 700 < 70) begin
          sample_i[c][lane] = 0;
          sample_q[c][lane] = 0;
        end else begin
          sample_i[c][lane] = int'(420.0 * $cos(angle)) + 37;
          sample_q[c][lane] = int'(420.0 * $sin(angle)) - 52;
        end
      end
    end
  endtask

  int errors = 0;
  int checked = 0;

  initial begin
    make_samples();
    reference();
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // two edges in the reset synchronizer, then cycle 0
    repeat (2) @(posedge clk);
    #1;
    for (int lane = 0; lane < 4; lane++) begin
      adc_i[lane*10 +: 10] = 10'(sample_i[0][lane]);
      adc_q[lane*10 +: 10] = 10'(sample_q[0][lane]);
    end
    adc_valid = sample_valid[0];
    for (int t = 0; t < CYCLES + ROOT_DELAY + 1; t++) begin
      @(posedge clk);
      #1;
      if (t + 1 < CYCLES) begin
        for (int lane = 0; lane < 4; lane++) begin
          adc_i[lane*10 +: 10] = 10'(sample_i[t+1][lane]);
          adc_q[lane*10 +: 10] = 10'(sample_q[t+1][lane]);
        end
        adc_valid = sample_valid[t+1];
      end

      // during cycle t: corrected samples of t - 2, bus root of t - 10
      if (t >= CORRECTED_DELAY && t - CORRECTED_DELAY < CYCLES) begin
        int c;
        c = t - CORRECTED_DELAY;
        for (int lane = 0; lane < 4; lane++) begin
          if (int'(signed'(corrected_i[lane*11 +: 11])) != want_i[c][lane] || int'(signed'(corrected_q[lane*12 +: 12])) != want_q[c][lane]) begin
            $display("ERROR cycle %0d lane %0d: corrected %0d %0d, expected %0d %0d", c, lane,
              signed'(corrected_i[lane*11 +: 11]), signed'(corrected_q[lane*12 +: 12]), want_i[c][lane], want_q[c][lane]);
            errors++;
          end
        end
      end
      if (t >= ROOT_DELAY && t - ROOT_DELAY < CYCLES) begin
        int c;
        c = t - ROOT_DELAY;
        checked++;
        if (root_mark !== (c % 25 == 24) || (root_mark && root_mark_phase !== 2'((c / 25) % 4))) begin
          $display("ERROR cycle %0d: mark %b phase %0d", c, root_mark, root_mark_phase);
          errors++;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (root_valid[lane] !== want_freq_valid[c][lane]) begin
            $display("ERROR cycle %0d lane %0d: valid %b", c, lane, root_valid[lane]);
            errors++;
          end
          if ((c > 0 || lane > 0) && int'(signed'(root_freq[lane*16 +: 16])) != want_freq[c][lane]) begin
            $display("ERROR cycle %0d lane %0d: frequency %0d, expected %0d", c, lane, signed'(root_freq[lane*16 +: 16]), want_freq[c][lane]);
            errors++;
          end
        end
      end
    end
    $display("front_end_tb: %0d cycles checked, %0d errors", checked, errors);
    if (errors == 0 && checked == CYCLES) begin
      $display("PASS front_end_tb");
    end else begin
      $fatal(1, "FAIL front_end_tb");
    end
    $finish;
  end

endmodule
