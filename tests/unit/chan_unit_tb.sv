module chan_unit_tb;
  import upland_rx_pkg::*;

  localparam int QUARTERS = 400;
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

  // decisions this close to the threshold must be among those checked
  localparam int NEAR_MARGIN = 256;

  // the slicer's shifts as specified, not taken from the package
  localparam int SUM_SHIFT = 3;
  localparam int RISE_SHIFT = 2;
  localparam int FALL_SHIFT = 8;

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
  int errors = 0;
  int checked_bits = 0;
  int ones = 0;
  int near_bits = 0;

  // reference from the slicer rules
  task automatic reference_stream(input int restart_quarter);
    longint upper;
    longint lower;
    longint symbol_sum;
    longint level;
    upper = 0;
    lower = 0;
    for (int quarter = restart_quarter + 1; quarter < QUARTERS; quarter++) begin
      symbol_sum = 0;
      for (int back = 0; back < 4; back++) begin
        if (quarter - back > restart_quarter) begin
          symbol_sum += quarter_sum[quarter - back];
        end
      end
      level = symbol_sum >>> SUM_SHIFT;
      if (quarter >= restart_quarter + 4) begin
        expected_bit[quarter] = 2 * level >= upper + lower;
        expected_margin[quarter] = 2 * level - upper - lower;
      end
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
  endtask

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
    int value;
    int offset;
    int deviation;
    sample = t - BUS_DELAY;
    deviation = sample / 25 < FAINT_QUARTER ? FIRST_DEVIATION : DEVIATION;
    bus_mark = sample >= 0 && sample % 25 == 24;
    bus_mark_phase = sample >= 0 ? 2'((sample / 25) % 4) : 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      value = CENTER + CARRIER + $urandom_range(0, 500) - 250 + (PATTERN[(sample / 400) % 32] ? deviation : -deviation);
      bus_freq[lane*FREQ_WIDTH +: FREQ_WIDTH] = 16'(value);
      bus_valid[lane] = sample >= 0 && $urandom_range(0, 19) != 0;
      offset = value - CENTER;
      if (bus_valid[lane] && offset >= -GATE && offset <= GATE && sample / 25 < QUARTERS) begin
        quarter_sum[sample / 25] += longint'(offset);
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
    if (checked_bits < 60 || ones == 0 || ones == checked_bits || near_bits == 0) begin
      $display("ERROR too few or uniform bits checked: %0d bits, %0d ones, %0d near the threshold", checked_bits, ones,
               near_bits);
      errors++;
    end
    $display("chan_unit_tb: %0d bits checked, %0d ones, %0d near the threshold, %0d errors", checked_bits, ones,
             near_bits, errors);
    if (errors == 0) begin
      $display("PASS chan_unit_tb");
    end else begin
      $fatal(1, "FAIL chan_unit_tb");
    end
    $finish;
  end

endmodule
