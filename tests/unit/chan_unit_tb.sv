module chan_unit_tb;
  import upland_rx_pkg::*;

  localparam int QUARTERS = 1032;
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

  // from SECTION_FIRST on, short packets with little noise between the events below
  localparam int SECTION_FIRST = 400;
  localparam int SECTION_NOISE_DIVIDER = 12;
  localparam int OUTSIDE = 1000;

  // event kinds
  // a silent gap has every sample outside the gate, with the random invalid samples of a packet. A first or
  // last event is a quarter of packet cycles whose only silent cycle is its first or its last one. The other
  // gaps are not silent: three valid samples outside the gate and one at -G or G in every cycle, four outside
  // with one of them invalid, or three outside and one near the center, so that the symbol sums are quiet.
  localparam int PACKET = 0;
  localparam int SILENT_GAP = 1;
  localparam int FIRST = 2;
  localparam int LAST = 3;
  localparam int THREE = 4;
  localparam int INVALID = 5;
  localparam int QUIET = 6;

  // the carrier offset changes sign at every event. The first, last and one-quarter silent events are placed
  // where a restart one quarter early or late changes the bit beside them, which then lies between 0 and the
  // threshold of the packet before. After a gap that is not silent, the next packet's transitions lie between
  // the threshold that the packet before left and its own.
  localparam int EVENTS = 29;
  localparam int EVENT_FIRST [EVENTS] = '{420, 440, 465, 488, 504, 537, 553, 570, 586, 604, 630, 665, 688, 703, 718,
                                          753, 772, 793, 809, 827, 843, 873, 889, 920, 935, 959, 977, 1000, 1016};
  localparam int EVENT_QUARTERS [EVENTS] = '{6, 4, 1, 1, 1, 2, 3, 2, 4, 12, 5, 1, 1, 1, 8, 1, 1, 2, 4, 2, 4, 1, 1, 1,
                                             3, 1, 1, 1, 1};
  localparam int EVENT_KIND [EVENTS] = '{SILENT_GAP, SILENT_GAP, FIRST, LAST, SILENT_GAP, THREE, SILENT_GAP, INVALID,
                                         SILENT_GAP, QUIET, SILENT_GAP, FIRST, LAST, SILENT_GAP, SILENT_GAP, FIRST,
                                         LAST, THREE, SILENT_GAP, INVALID, SILENT_GAP, SILENT_GAP, FIRST, LAST,
                                         SILENT_GAP, SILENT_GAP, FIRST, LAST, SILENT_GAP};

  // single silent cycles in the restart dumps and in the quarters before them, while the clock runs
  localparam int MARKED = 6;
  localparam int MARKED_QUARTER [MARKED] = '{4, 23, 24, 63, 64, 92};
  localparam int MARKED_CYCLE [MARKED] = '{23, 20, 10, 20, 10, 23};

  // decisions this close to the threshold must be among those checked
  localparam int NEAR_MARGIN = 256;

  // the slicer's shifts as specified, not taken from the package
  localparam int SUM_SHIFT = 3;
  localparam int RISE_SHIFT = 2;
  localparam int FALL_SHIFT = 8;

  // slicer rules
  // the unit must follow RULE_SILENT, and every other rule must change checked bits: no silent restart, the flag
  // of each cycle a cycle early or late, the flag of the quarter before, three lanes outside taken as silent, the
  // valid flags ignored, and release 2.1's restart at the eighth quiet sum in a row (-64 <= s < 64)
  localparam int RULES = 8;
  localparam int RULE_SILENT = 0;
  localparam int RULE_NONE = 1;
  localparam int RULE_EARLY = 2;
  localparam int RULE_LATE = 3;
  localparam int RULE_PREVIOUS = 4;
  localparam int RULE_THREE_LANES = 5;
  localparam int RULE_VALID_IGNORED = 6;
  localparam int RULE_QUIET = 7;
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
  bit [24:0] silent_cycles [QUARTERS];
  bit [24:0] three_out_cycles [QUARTERS];
  bit [24:0] all_out_cycles [QUARTERS];
  bit decided [RULES][QUARTERS];
  longint expected_margin [QUARTERS];
  int changed [RULES];
  string changed_quarters;
  int errors = 0;
  int checked_bits = 0;
  int ones = 0;
  int near_bits = 0;
  int silent_quarters = 0;

  function automatic bit flagged(input int rule, input int quarter);
    case (rule)
      RULE_SILENT: return silent_cycles[quarter] != 0;
      RULE_EARLY: return silent_cycles[quarter][24:1] != 0 || (quarter + 1 < QUARTERS && silent_cycles[quarter + 1][0]);
      RULE_LATE: return silent_cycles[quarter][23:0] != 0 || (quarter > 0 && silent_cycles[quarter - 1][24]);
      RULE_THREE_LANES: return three_out_cycles[quarter] != 0;
      RULE_VALID_IGNORED: return all_out_cycles[quarter] != 0;
      default: return 1'b0;
    endcase
  endfunction

  // reference from the slicer rules
  // each bit is decided against the envelopes before the update, and the restart quarter's own flag is
  // discarded with its sum
  task automatic reference_stream(input int restart_quarter, input int rule);
    longint upper;
    longint lower;
    longint symbol_sum;
    longint level;
    int run;
    bit restart;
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
      decided[rule][quarter] = 2 * level >= upper + lower;
      if (rule == RULE_SILENT) begin
        expected_margin[quarter] = 2 * level - upper - lower;
      end

      case (rule)
        RULE_NONE: begin
          restart = 1'b0;
        end
        RULE_PREVIOUS: begin
          restart = quarter - 1 > restart_quarter && flagged(RULE_SILENT, quarter - 1);
        end
        RULE_QUIET: begin
          if (level >= -QUIET_BOUND && level < QUIET_BOUND) begin
            run++;
          end else begin
            run = 0;
          end
          restart = run >= QUIET_RESTART;
        end
        default: begin
          restart = flagged(rule, quarter);
        end
      endcase

      if (restart) begin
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

  function automatic int event_of(input int quarter);
    for (int index = 0; index < EVENTS; index++) begin
      if (quarter >= EVENT_FIRST[index] && quarter < EVENT_FIRST[index] + EVENT_QUARTERS[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // the next packet starts in the cycle after the last silent one
  function automatic int carrier_of(input int sample);
    int sign;
    int flip;
    sign = 1;
    for (int index = 0; index < EVENTS; index++) begin
      flip = EVENT_KIND[index] == FIRST ? 25 * EVENT_FIRST[index] + 1 : 25 * (EVENT_FIRST[index] + EVENT_QUARTERS[index]);
      if (sample >= flip) begin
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

  function automatic bit marked(input int quarter, input int cycle);
    for (int index = 0; index < MARKED; index++) begin
      if (quarter == MARKED_QUARTER[index] && cycle == MARKED_CYCLE[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // outside values on both sides, some just past the gate
  function automatic int outside_value(input int lane, input int sample);
    case ((lane + sample) % 4)
      0: return CENTER + GATE + 1;
      1: return CENTER - GATE - 1;
      2: return CENTER + OUTSIDE;
      default: return CENTER - OUTSIDE;
    endcase
  endfunction

  // stimulus, one cycle of bus values for sample cycle t - BUS_DELAY
  task automatic drive_bus(input int t);
    int sample;
    int quarter;
    int cycle;
    int kind;
    int noise;
    int deviation;
    int level;
    int inside_lane;
    int out_lanes;
    int offset;
    int value [LANES];
    bit valid [LANES];
    bit outside [LANES];
    bit high;
    bit packet;
    sample = t - BUS_DELAY;
    if (sample < 0) begin
      bus_mark = 1'b0;
      bus_mark_phase = 2'd0;
      bus_valid = '0;
      bus_freq = '0;
      return;
    end
    quarter = sample / 25;
    cycle = sample % 25;
    kind = event_of(quarter) >= 0 ? EVENT_KIND[event_of(quarter)] : PACKET;
    deviation = quarter < FAINT_QUARTER ? FIRST_DEVIATION : DEVIATION;
    high = quarter < SECTION_FIRST ? PATTERN[(sample / 400) % 32] : PATTERN[(sample / 100) % 32];
    level = CENTER + carrier_of(sample) + (high ? deviation : -deviation);
    inside_lane = cycle % 4;
    bus_mark = cycle == 24;
    bus_mark_phase = 2'(quarter % 4);

    for (int lane = 0; lane < LANES; lane++) begin
      noise = $urandom_range(0, 500) - 250;
      if (quarter >= SECTION_FIRST) begin
        noise = noise / SECTION_NOISE_DIVIDER;
      end
      value[lane] = level + noise;
      valid[lane] = $urandom_range(0, 19) != 0;
    end

    packet = 1'b0;
    case (kind)
      SILENT_GAP: begin
        for (int lane = 0; lane < LANES; lane++) begin
          value[lane] = outside_value(lane, sample);
        end
      end
      THREE, QUIET: begin
        for (int lane = 0; lane < LANES; lane++) begin
          valid[lane] = 1'b1;
          if (lane != inside_lane) begin
            value[lane] = outside_value(lane, sample);
          end else if (kind == QUIET) begin
            value[lane] = CENTER + cycle % 3 - 1;
          end else begin
            value[lane] = cycle % 2 == 0 ? CENTER + GATE : CENTER - GATE;
          end
        end
      end
      INVALID: begin
        for (int lane = 0; lane < LANES; lane++) begin
          valid[lane] = lane != inside_lane;
          value[lane] = outside_value(lane, sample);
        end
      end
      default: begin
        packet = !(kind == FIRST && cycle == 0) && !(kind == LAST && cycle == 24) && !marked(quarter, cycle);
        if (!packet) begin
          for (int lane = 0; lane < LANES; lane++) begin
            valid[lane] = 1'b1;
            value[lane] = outside_value(lane, sample);
          end
        end
      end
    endcase

    // a packet never drops all four samples of a cycle, so one of them loses its noise
    out_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      offset = value[lane] - CENTER;
      out_lanes += int'(valid[lane] && (offset < -GATE || offset > GATE));
    end
    if (packet && out_lanes == LANES) begin
      value[inside_lane] = level;
    end

    out_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      bus_freq[lane*FREQ_WIDTH +: FREQ_WIDTH] = 16'(value[lane]);
      bus_valid[lane] = valid[lane];
      offset = value[lane] - CENTER;
      outside[lane] = offset < -GATE || offset > GATE;
      out_lanes += int'(valid[lane] && outside[lane]);
      if (valid[lane] && !outside[lane] && quarter < QUARTERS) begin
        quarter_sum[quarter] += longint'(offset);
      end
    end
    if (quarter < QUARTERS) begin
      silent_cycles[quarter][cycle] = out_lanes == LANES;
      three_out_cycles[quarter][cycle] = out_lanes >= LANES - 1;
      all_out_cycles[quarter][cycle] = outside[0] && outside[1] && outside[2] && outside[3];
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

  function automatic bit event_expected(input int index);
    int first;
    int last;
    first = EVENT_FIRST[index];
    last = first + EVENT_QUARTERS[index] - 1;
    if (silent_cycles[first - 1] != 0 || silent_cycles[last + 1] != 0) begin
      return 1'b0;
    end
    for (int quarter = first; quarter <= last; quarter++) begin
      case (EVENT_KIND[index])
        SILENT_GAP: if (silent_cycles[quarter] == 0) return 1'b0;
        FIRST: if (silent_cycles[quarter] != 25'h1) return 1'b0;
        LAST: if (silent_cycles[quarter] != 25'h100_0000) return 1'b0;
        THREE, QUIET: if (silent_cycles[quarter] != 0 || three_out_cycles[quarter] != '1) return 1'b0;
        INVALID: if (silent_cycles[quarter] != 0 || all_out_cycles[quarter] != '1) return 1'b0;
        default: return 1'b0;
      endcase
    end
    return 1'b1;
  endfunction

  logic [2:0] held;
  int write_seen;

  initial begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      quarter_sum[quarter] = 0;
      silent_cycles[quarter] = '0;
      three_out_cycles[quarter] = '0;
      all_out_cycles[quarter] = '0;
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
          reference_stream(STREAM_RESTART[stream], RULE_SILENT);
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
          silent_quarters += int'(silent_cycles[quarter] != 0);
          if (sym_bit !== decided[RULE_SILENT][quarter]) begin
            $display("ERROR quarter %0d: sym_bit %b, expected %b", quarter, sym_bit, decided[RULE_SILENT][quarter]);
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

    // stimulus
    // silent cycles only where they were placed, and every event as intended
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      bit [24:0] placed;
      placed = '0;
      for (int index = 0; index < MARKED; index++) begin
        if (MARKED_QUARTER[index] == quarter) begin
          placed[MARKED_CYCLE[index]] = 1'b1;
        end
      end
      if (event_of(quarter) < 0 && silent_cycles[quarter] != placed) begin
        $display("ERROR quarter %0d: silent cycles %h, expected %h", quarter, silent_cycles[quarter], placed);
        errors++;
      end
    end
    for (int index = 0; index < EVENTS; index++) begin
      if (!event_expected(index)) begin
        $display("ERROR event at quarter %0d: the silent cycles are not as intended", EVENT_FIRST[index]);
        errors++;
      end
    end

    // every other rule changes checked bits
    changed_quarters = "";
    for (int rule = 0; rule < RULES; rule++) begin
      changed[rule] = 0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int rule = 0; rule < RULES; rule++) begin
        reference_stream(STREAM_RESTART[stream], rule);
      end
      for (int quarter = STREAM_FIRST[stream]; quarter <= STREAM_LAST[stream]; quarter++) begin
        for (int rule = 1; rule < RULES; rule++) begin
          changed[rule] += int'(decided[rule][quarter] != decided[RULE_SILENT][quarter]);
        end
        if (decided[RULE_NONE][quarter] != decided[RULE_SILENT][quarter]) begin
          changed_quarters = {changed_quarters, $sformatf(" %0d", quarter)};
        end
      end
    end
    $display("bits changed by the silent restarts, by quarter:%s", changed_quarters);
    for (int rule = 1; rule < RULES; rule++) begin
      if (changed[rule] == 0) begin
        $display("ERROR the stimulus does not tell rule %0d from the silent restart", rule);
        errors++;
      end
    end

    if (checked_bits < 60 || ones == 0 || ones == checked_bits || near_bits == 0) begin
      $display("ERROR too few or uniform bits checked: %0d bits, %0d ones, %0d near the threshold", checked_bits, ones,
               near_bits);
      errors++;
    end
    $display("chan_unit_tb: %0d bits checked, %0d ones, %0d near the threshold, %0d silent quarters; bits changed without the silent restarts %0d, with the flag a cycle early %0d, a cycle late %0d, of the quarter before %0d, with three lanes outside %0d, with the valid flags ignored %0d, by the quiet-sum rule %0d; %0d errors",
             checked_bits, ones, near_bits, silent_quarters, changed[RULE_NONE], changed[RULE_EARLY], changed[RULE_LATE],
             changed[RULE_PREVIOUS], changed[RULE_THREE_LANES], changed[RULE_VALID_IGNORED], changed[RULE_QUIET], errors);
    if (errors == 0) begin
      $display("PASS chan_unit_tb");
    end else begin
      $fatal(1, "FAIL chan_unit_tb");
    end
    $finish;
  end

endmodule
