module chan_unit_tb;
  import upland_rx_pkg::*;

  localparam int QUARTERS = 825;
  localparam int LAST_CYCLE = 25 * QUARTERS + 20;
  localparam int CENTER = 100;
  localparam int GATE = 200;
  localparam int BUS_DELAY = 11;
  localparam int WRITES = 7;

  // a carrier offset and an irregular bit pattern, so that the envelopes set the threshold
  localparam int CARRIER = 25;
  localparam logic [31:0] PATTERN = 32'hB38F_0E4D;

  // the deviation drops in the last stream, which the envelopes follow only by their slow decay
  localparam int FIRST_DEVIATION = 80;
  localparam int DEVIATION = 41;
  localparam int FAINT_QUARTER = 200;

  // from SECTION_FIRST on, short packets at alternating offsets of +-CARRIER with little noise, each ended by a
  // gap of quiet or nearly quiet quarters; one sample of each gap quarter carries the gap's quarter sum and
  // the others lie outside the gate
  localparam int SECTION_FIRST = 400;
  localparam int SECTION_NOISE_DIVIDER = 12;
  localparam int OUTSIDE = 1000;
  localparam int GAPS = 8;
  localparam int GAP_FIRST [GAPS] = '{440, 490, 541, 551, 601, 657, 713, 769};
  localparam int GAP_QUARTERS [GAPS] = '{10, 11, 9, 10, 16, 16, 16, 16};
  localparam int GAP_SUM [GAPS] = '{0, 0, 0, 0, -128, 127, 128, -130};

  // quiet sums in a row at each gap's last quarter: 7, then 8 with a restart, 6 and 7 around a one-quarter
  // packet, 13 at s = -64 and at s = 63, none at s = 64 and at s = -65
  localparam int GAP_RUN [GAPS] = '{7, 8, 6, 7, 13, 13, 0, 0};

  // decisions this close to the threshold must be among those checked
  localparam int NEAR_MARGIN = 256;

  // the slicer's shifts as specified, not taken from the package
  localparam int SUM_SHIFT = 3;
  localparam int RISE_SHIFT = 2;
  localparam int FALL_SHIFT = 8;
  localparam int QUIET_BOUND = 64;
  localparam int QUIET_RESTART = 8;

  // w, enable: restarts at 4, 24, 40 (stopped), 64, 88 (stopped), 92
  localparam int WRITE_CYCLE [WRITES] = '{132, 533, 1010, 1533, 1560, 2150, 2332};
  localparam bit WRITE_ENABLE [WRITES] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};

  // restart quarter, first and last quarter with a valid bit
  localparam int STREAMS = 4;
  localparam int STREAM_RESTART [STREAMS] = '{4, 24, 64, 92};
  localparam int STREAM_FIRST [STREAMS] = '{8, 28, 68, 96};
  localparam int STREAM_LAST [STREAMS] = '{23, 38, 84, QUARTERS - 1};

  logic clk;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic config_write = 1'b0;
  logic [LANES*FREQ_WIDTH-1:0] bus_freq = '0;
  logic [LANES-1:0] bus_valid = '0;
  logic bus_mark = 1'b0;
  logic [1:0] bus_mark_phase = '0;
  logic sym_bit;
  logic sym_valid;
  logic sym_start;

  initial clk = 1'b0;

  always #5 clk = ~clk;

  chan_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .enable(enable),
    .config_write(config_write),
    .center(16'(CENTER)),
    .gate_limit(12'(GATE)),
    .bus_freq(bus_freq),
    .bus_valid(bus_valid),
    .bus_mark(bus_mark),
    .bus_mark_phase(bus_mark_phase),
    .sym_bit(sym_bit),
    .sym_valid(sym_valid),
    .sym_start(sym_start)
  );

  longint quarter_sum [QUARTERS];
  bit expected_bit [QUARTERS];
  longint expected_margin [QUARTERS];
  int quiet_run [QUARTERS];
  bit other_bit [QUARTERS];
  int errors = 0;
  int checked_bits = 0;
  int ones = 0;
  int near_bits = 0;
  int early_changes = 0;
  int never_changes = 0;

  // reference from the slicer rules
  // a sum with -64 <= s < 64 is quiet, and from the eighth quiet sum in a row on, each quiet sum sets both
  // envelopes to 0 in place of their update. A call with another restart_run (0 for none) writes other_bit
  // alone, to show that the stimulus tells the runs apart.
  task automatic reference_stream(input int restart_quarter, input int restart_run = QUIET_RESTART);
    longint upper;
    longint lower;
    longint symbol_sum;
    longint level;
    int run;
    bit kept;
    kept = restart_run == QUIET_RESTART;
    upper = 0;
    lower = 0;
    run = 0;
    for (int quarter = restart_quarter + 1; quarter < QUARTERS; quarter++) begin
      symbol_sum = 0;
      for (int back = 0; back < 4; back++) begin
        if (quarter - back > restart_quarter) begin
          symbol_sum += quarter_sum[quarter - back];
        end
      end
      level = symbol_sum >>> SUM_SHIFT;
      if (!kept) begin
        other_bit[quarter] = 2 * level >= upper + lower;
      end else if (quarter >= restart_quarter + 4) begin
        expected_bit[quarter] = 2 * level >= upper + lower;
        expected_margin[quarter] = 2 * level - upper - lower;
      end

      if (level >= -QUIET_BOUND && level < QUIET_BOUND) begin
        run++;
      end else begin
        run = 0;
      end
      if (kept) begin
        quiet_run[quarter] = run;
      end

      if (restart_run > 0 && run >= restart_run) begin
        upper = 0;
        lower = 0;
      end else begin
        if (level >= upper) begin
          upper = upper + ((level - upper) >>> RISE_SHIFT);
        end else begin
          upper = upper + ((level - upper) >>> FALL_SHIFT);
        end
        if (level < lower) begin
          lower = lower + ((level - lower) >>> RISE_SHIFT);
        end else begin
          lower = lower + ((level - lower) >>> FALL_SHIFT);
        end
      end
    end
  endtask

  function automatic int gap_of(input int quarter);
    for (int gap = 0; gap < GAPS; gap++) begin
      if (quarter >= GAP_FIRST[gap] && quarter < GAP_FIRST[gap] + GAP_QUARTERS[gap]) begin
        return gap;
      end
    end
    return -1;
  endfunction

  // the offset changes sign after every gap
  function automatic int carrier_of(input int quarter);
    int sign;
    sign = 1;
    for (int gap = 0; gap < GAPS; gap++) begin
      if (quarter >= GAP_FIRST[gap] + GAP_QUARTERS[gap]) begin
        sign = -sign;
      end
    end
    return sign * CARRIER;
  endfunction

  function automatic int stream_of(input int quarter);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (quarter >= STREAM_FIRST[stream] && quarter <= STREAM_LAST[stream]) begin
        return stream;
      end
    end
    return -1;
  endfunction

  // stimulus, one cycle of bus values for sample cycle t - BUS_DELAY
  task automatic drive_bus(input int t);
    int sample;
    int quarter;
    int gap;
    int noise;
    int value;
    int offset;
    int deviation;
    bit high;
    sample = t - BUS_DELAY;
    quarter = sample / 25;
    gap = sample >= 0 ? gap_of(quarter) : -1;
    deviation = quarter < FAINT_QUARTER ? FIRST_DEVIATION : DEVIATION;
    high = quarter < SECTION_FIRST ? PATTERN[(sample / 400) % 32] : PATTERN[(sample / 100) % 32];
    bus_mark = sample >= 0 && sample % 25 == 24;
    bus_mark_phase = sample >= 0 ? 2'(quarter % 4) : 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      noise = $urandom_range(0, 500) - 250;
      if (quarter >= SECTION_FIRST) begin
        noise = noise / SECTION_NOISE_DIVIDER;
      end
      value = CENTER + carrier_of(quarter) + noise + (high ? deviation : -deviation);
      bus_valid[lane] = sample >= 0 && $urandom_range(0, 19) != 0;
      if (gap >= 0 && lane == 0 && sample % 25 == 0) begin
        value = CENTER + GAP_SUM[gap];
        bus_valid[lane] = 1'b1;
      end else if (gap >= 0) begin
        value = CENTER + OUTSIDE;
      end
      bus_freq[lane*FREQ_WIDTH +: FREQ_WIDTH] = 16'(value);
      offset = value - CENTER;
      if (bus_valid[lane] && offset >= -GATE && offset <= GATE && quarter < QUARTERS) begin
        quarter_sum[quarter] += longint'(offset);
      end
    end
  endtask

  task automatic configure(input int t);
    config_write = 1'b0;
    for (int index = 0; index < WRITES; index++) begin
      if (WRITE_CYCLE[index] == t) begin
        config_write = 1'b1;
      end
      if (WRITE_CYCLE[index] + 1 == t) begin
        enable = WRITE_ENABLE[index];
      end
    end
  endtask

  logic [2:0] held;
  int write_seen;

  initial begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      quarter_sum[quarter] = 0;
      expected_bit[quarter] = 1'b0;
      expected_margin[quarter] = 0;
    end
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    write_seen = -100;
    for (int t = 0; t <= LAST_CYCLE; t++) begin
      @(posedge clk);
      #1;
      drive_bus(t);
      configure(t);
      if (config_write) begin
        write_seen = t;
      end
      #1;

      // outputs change only at 25q + 43 and hold for the quarter
      if (t >= 43 && (t - 43) % 25 == 0) begin
        int quarter;
        int stream;
        quarter = (t - 43) / 25;
        stream = stream_of(quarter);
        if (stream >= 0) begin
          reference_stream(STREAM_RESTART[stream]);
        end
        if (sym_valid !== (stream >= 0)) begin
          $display("ERROR quarter %0d: sym_valid %b, expected %b", quarter, sym_valid, stream >= 0);
          errors++;
        end
        if (sym_start !== (stream >= 0 && quarter == STREAM_FIRST[stream])) begin
          $display("ERROR quarter %0d: sym_start %b", quarter, sym_start);
          errors++;
        end
        if (stream >= 0) begin
          checked_bits++;
          ones += int'(sym_bit);
          near_bits += int'(expected_margin[quarter] > -NEAR_MARGIN && expected_margin[quarter] < NEAR_MARGIN);
          if (sym_bit !== expected_bit[quarter]) begin
            $display("ERROR quarter %0d: sym_bit %b, expected %b", quarter, sym_bit, expected_bit[quarter]);
            errors++;
          end
        end
        held = {sym_bit, sym_valid, sym_start};
      end else if (t - write_seen <= 2) begin
        held = {sym_bit, sym_valid, sym_start};
      end else if (t > 43 && {sym_bit, sym_valid, sym_start} !== held) begin
        $display("ERROR cycle %0d: outputs changed between quarter edges", t);
        errors++;
      end

      // a disabling write masks the outputs from the next cycle
      if (t == WRITE_CYCLE[2] + 1 || t == WRITE_CYCLE[5] + 1) begin
        if (sym_valid !== 1'b0 || sym_start !== 1'b0) begin
          $display("ERROR cycle %0d: outputs not masked after disable", t);
          errors++;
        end
      end
    end

    // each gap ends with its run of quiet sums, and the sum after it is not quiet
    for (int gap = 0; gap < GAPS; gap++) begin
      int last;
      last = GAP_FIRST[gap] + GAP_QUARTERS[gap] - 1;
      if (quiet_run[last] != GAP_RUN[gap] || quiet_run[last + 1] != 0) begin
        $display("ERROR gap %0d: %0d quiet sums in a row, then %0d, expected %0d, then 0", gap, quiet_run[last],
                 quiet_run[last + 1], GAP_RUN[gap]);
        errors++;
      end
    end

    // a restart at the seventh quiet sum, or none at all, would change bits that were checked
    reference_stream(STREAM_RESTART[STREAMS - 1], QUIET_RESTART - 1);
    for (int quarter = SECTION_FIRST; quarter < QUARTERS; quarter++) begin
      early_changes += int'(other_bit[quarter] != expected_bit[quarter]);
    end
    reference_stream(STREAM_RESTART[STREAMS - 1], 0);
    for (int quarter = SECTION_FIRST; quarter < QUARTERS; quarter++) begin
      never_changes += int'(other_bit[quarter] != expected_bit[quarter]);
    end
    if (early_changes == 0 || never_changes == 0) begin
      $display("ERROR the gaps do not tell the quiet runs apart: %0d bits change with a restart at the seventh quiet sum, %0d with none",
               early_changes, never_changes);
      errors++;
    end

    if (checked_bits < 60 || ones == 0 || ones == checked_bits || near_bits == 0) begin
      $display("ERROR too few or uniform bits checked: %0d bits, %0d ones, %0d near the threshold", checked_bits, ones,
               near_bits);
      errors++;
    end
    $display("chan_unit_tb: %0d bits checked, %0d ones, %0d near the threshold, %0d and %0d changed by other quiet runs, %0d errors",
             checked_bits, ones, near_bits, early_changes, never_changes, errors);
    if (errors == 0) begin
      $display("PASS chan_unit_tb");
    end else begin
      $fatal(1, "FAIL chan_unit_tb");
    end
    $finish;
  end

endmodule
