module chan_unit_tb;
  import upland_rx_pkg::*;

  localparam int QUARTERS = 1300;
  localparam int CYCLES = 25 * QUARTERS;
  localparam int LAST_CYCLE = 25 * QUARTERS + 20;
  localparam int BUS_DELAY = 11;
  localparam int WRITES = 8;

  // the converter's zero input is far from the first center and not from the second, which the last write
  // brings in from the first sample of its restart quarter
  localparam int CENTER = -6000;
  localparam int SECOND_CENTER = -1023;
  localparam int CENTER_CHANGE = 25 * 1200;

  // the gate register changes inside a packet, with no write to the unit
  localparam int FIRST_GATE = 200;
  localparam int SECOND_GATE = 600;

  // a carrier offset and an irregular bit pattern, so that the envelopes set the threshold
  localparam int CARRIER = 25;
  localparam logic [31:0] PATTERN = 32'hB38F_0E4D;

  // the deviation drops inside the fourth stream, which the envelopes follow only by their slow decay
  localparam int FIRST_DEVIATION = 80;
  localparam int DEVIATION = 41;
  localparam int FAINT_QUARTER = 200;

  // from SECTION_FIRST on, short packets with little noise between the events below
  localparam int SECTION_FIRST = 400;
  localparam int SECTION_NOISE_DIVIDER = 12;

  // event kinds
  // A silent gap has every sample valid and outside the gate, and no sample far, so every cycle of it holds
  // samples at G + 1, -G - 1, 1023 and -1024. A far gap is a silent gap with one sample at 1024 or -1025, and
  // a wide gap one at 4000 or -4000. An edge gap is a junction with one sample at 1023 or -1024. A zero gap
  // carries the converter's zero input, which is far from the first center and lies outside the gate at the
  // second. A live gap has one sample at -G or G in one cycle, and an invalid-live gap one invalid sample
  // instead. An invalid-far gap holds an invalid sample at 1024 or -1025. A many gap has one sample at -G or G
  // in every fifth cycle. The three, invalid and quiet kinds are whole quarters with no silent cycle: three
  // valid samples outside and one at -G or G, four outside with one invalid, or three outside and one near the
  // center, so that the symbol sums are quiet.
  localparam int PACKET = 0;
  localparam int SILENT_GAP = 1;
  localparam int FAR_GAP = 2;
  localparam int WIDE_GAP = 3;
  localparam int EDGE_GAP = 4;
  localparam int ZERO_GAP = 5;
  localparam int LIVE_GAP = 6;
  localparam int INVALID_LIVE_GAP = 7;
  localparam int INVALID_FAR_GAP = 8;
  localparam int MANY_GAP = 9;
  localparam int THREE = 10;
  localparam int INVALID = 11;
  localparam int QUIET = 12;

  // the carrier offset changes sign at the end of every event, and the events repeat in the second half of
  // the section under the second gate, with the lanes moved by one and the sides swapped. A gap of length 0
  // is a junction, whose sample lies in the first cycle of the next packet. The spot is the cycle of an
  // event's single sample, counted from the event's first cycle.
  localparam int SECTION_EVENTS = 420;
  localparam int HALF_QUARTERS = 384;
  localparam int GATE_CHANGE = 25 * (SECTION_EVENTS + HALF_QUARTERS - 6) + 13;
  localparam int HALF_EVENTS = 23;
  localparam int TAIL_EVENTS = 4;
  localparam int EVENTS = 2 * HALF_EVENTS + TAIL_EVENTS;
  localparam int EVENT_QUARTER [HALF_EVENTS] = '{0, 20, 36, 52, 68, 84, 100, 116, 132, 148, 168, 184, 200, 216, 236,
                                                 252, 272, 288, 304, 324, 340, 360, 372};
  localparam int EVENT_CYCLE [HALF_EVENTS] = '{0, 23, 1, 12, 0, 20, 0, 10, 0, 0, 24, 14, 24, 0, 8, 0, 0, 0, 0, 3, 0,
                                               10, 4};
  localparam int EVENT_LENGTH [HALF_EVENTS] = '{150, 3, 24, 0, 24, 5, 25, 0, 0, 50, 0, 2, 0, 50, 6, 50, 25, 25, 300,
                                                4, 75, 30, 8};
  localparam int EVENT_KIND [HALF_EVENTS] = '{SILENT_GAP, FAR_GAP, SILENT_GAP, FAR_GAP, SILENT_GAP, FAR_GAP,
                                              SILENT_GAP, EDGE_GAP, FAR_GAP, MANY_GAP, EDGE_GAP, INVALID_FAR_GAP,
                                              FAR_GAP, THREE, ZERO_GAP, INVALID, LIVE_GAP, INVALID_LIVE_GAP, QUIET,
                                              WIDE_GAP, ZERO_GAP, SILENT_GAP, FAR_GAP};
  localparam int EVENT_SPOT [HALF_EVENTS] = '{0, 2, 0, 0, 0, 4, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 12, 7, 0, 0, 0, 0, 5};
  localparam int EVENT_LANE [HALF_EVENTS] = '{0, 0, 0, 1, 0, 2, 0, 3, 3, 0, 0, 1, 2, 0, 0, 0, 2, 1, 0, 0, 0, 0, 3};
  localparam int EVENT_SIDE [HALF_EVENTS] = '{1, 1, 1, 1, 1, 1, 1, 1, -1, 1, -1, 1, -1, 1, 1, 1, -1, 1, 1, -1, 1,
                                              1, 1};

  // zero gaps in the last stream, where only a whole silent quarter restarts
  localparam int TAIL_QUARTER [TAIL_EVENTS] = '{1225, 1240, 1255, 1270};
  localparam int TAIL_CYCLE [TAIL_EVENTS] = '{1, 0, 8, 0};
  localparam int TAIL_LENGTH [TAIL_EVENTS] = '{24, 24, 6, 50};

  // single far samples in the restart dumps and in the quarters before them, while the clock runs
  localparam int MARKED = 6;
  localparam int MARKED_QUARTER [MARKED] = '{4, 23, 24, 63, 64, 92};
  localparam int MARKED_CYCLE [MARKED] = '{23, 20, 10, 20, 10, 23};

  // decisions this close to the threshold must be among those checked
  localparam int NEAR_MARGIN = 256;

  // the slicer's shifts and the far limit as specified, not taken from the package
  localparam int SUM_SHIFT = 3;
  localparam int RISE_SHIFT = 2;
  localparam int FALL_SHIFT = 8;
  localparam int FAR_BOUND = 1024;

  // the earlier rule took a sample as far beyond eight times the gate
  localparam int OLD_FAR_FACTOR = 8;

  // a wide sample lies beyond 8G of the first gate, within 8G of the second, and inside the limit when cut to
  // 12 bits
  localparam int WIDE_OFFSET = 4000;

  // offsets on either side of the far limit
  localparam int BOUNDARIES = 4;
  localparam int BOUNDARY_OFFSET [BOUNDARIES] = '{FAR_BOUND - 1, -FAR_BOUND, FAR_BOUND, -FAR_BOUND - 1};

  // slicer rules
  // the unit must follow RULE_SILENT, and every other rule must change checked bits
  localparam int RULES = 36;
  localparam int RULE_SILENT = 0;
  localparam int RULE_NONE = 1;
  localparam int RULE_ANY_CYCLE = 2;
  localparam int RULE_ANY_OR_FAR = 3;
  localparam int RULE_FAR_IGNORED = 4;
  localparam int RULE_FAR_FIRST_GATE = 5;
  localparam int RULE_FAR_SECOND_GATE = 6;
  localparam int RULE_FAR_512 = 7;
  localparam int RULE_FAR_2048 = 8;
  localparam int RULE_HIGH_EARLY = 9;
  localparam int RULE_HIGH_LATE = 10;
  localparam int RULE_LOW_EARLY = 11;
  localparam int RULE_LOW_LATE = 12;
  localparam int RULE_FAR_HIGH = 13;
  localparam int RULE_FAR_LOW = 14;
  localparam int RULE_FAR_NARROW = 15;
  localparam int RULE_FAR_FROM_ZERO = 16;
  localparam int RULE_FAR_ALL_LANES = 17;
  localparam int RULE_FAR_CYCLE = 18;
  localparam int RULE_FAR_LANE = 19;
  localparam int RULE_FAR_FIRST_OUT = 23;
  localparam int RULE_FAR_LAST_OUT = 24;
  localparam int RULE_QUIET_FIRST_OUT = 25;
  localparam int RULE_QUIET_LAST_OUT = 26;
  localparam int RULE_QUIET_24 = 27;
  localparam int RULE_SILENT_INVALID = 28;
  localparam int RULE_FAR_INVALID = 29;
  localparam int RULE_GATE_EDGES = 30;
  localparam int RULE_THREE_LANES = 31;
  localparam int RULE_PREVIOUS = 32;
  localparam int RULE_EARLY = 33;
  localparam int RULE_LATE = 34;
  localparam int RULE_QUIET = 35;
  localparam int QUIET_BOUND = 64;
  localparam int QUIET_RESTART = 8;

  // w, enable: restarts at 4, 24, 40 (stopped), 64, 88 (stopped), 92, 1200
  localparam int WRITE_CYCLE [WRITES] = '{132, 533, 1010, 1533, 1560, 2150, 2332, 30020};
  localparam bit WRITE_ENABLE [WRITES] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1};

  // restart quarter, first and last quarter with a valid bit
  localparam int STREAMS = 5;
  localparam int STREAM_RESTART [STREAMS] = '{4, 24, 64, 92, 1200};
  localparam int STREAM_FIRST [STREAMS] = '{8, 28, 68, 96, 1204};
  localparam int STREAM_LAST [STREAMS] = '{23, 38, 84, 1199, QUARTERS - 1};

  logic clk;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic config_write = 1'b0;
  logic [CENTER_WIDTH-1:0] center = CENTER_WIDTH'(CENTER);
  logic [GATE_WIDTH-1:0] gate_limit = GATE_WIDTH'(FIRST_GATE);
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
    .center(center),
    .gate_limit(gate_limit),
    .bus_freq(bus_freq),
    .bus_valid(bus_valid),
    .bus_mark(bus_mark),
    .bus_mark_phase(bus_mark_phase),
    .sym_bit(sym_bit),
    .sym_valid(sym_valid),
    .sym_start(sym_start)
  );

  longint quarter_sum [QUARTERS];
  int sample_offset [CYCLES][LANES];
  bit [LANES-1:0] sample_valid [CYCLES];
  bit flags [RULES][QUARTERS];
  bit decided [RULES][QUARTERS];
  longint expected_margin [QUARTERS];
  int changed [RULES];
  string changed_quarters;
  string rule_figures;
  int errors = 0;
  int checked_bits = 0;
  int ones = 0;
  int near_bits = 0;
  int silent_quarters = 0;
  int far_quarters = 0;
  int boundary_lanes [BOUNDARIES][LANES];
  int boundary_cycles [BOUNDARIES][3];

  function automatic string rule_name(input int rule);
    case (rule)
      RULE_NONE: return "with no restart";
      RULE_ANY_CYCLE: return "with one silent cycle enough (release 2.2)";
      RULE_ANY_OR_FAR: return "with one silent cycle or a far sample";
      RULE_FAR_IGNORED: return "with far samples ignored";
      RULE_FAR_FIRST_GATE: return "far beyond 8G at the first gate";
      RULE_FAR_SECOND_GATE: return "far beyond 8G at the second gate";
      RULE_FAR_512: return "far at 512";
      RULE_FAR_2048: return "far at 2048";
      RULE_HIGH_EARLY: return "far from 1023 on";
      RULE_HIGH_LATE: return "far only from 1025 on";
      RULE_LOW_EARLY: return "far from -1024 down";
      RULE_LOW_LATE: return "far only from -1026 down";
      RULE_FAR_HIGH: return "far above only";
      RULE_FAR_LOW: return "far below only";
      RULE_FAR_NARROW: return "far offset in 12 bits";
      RULE_FAR_FROM_ZERO: return "far from 0 instead of the center";
      RULE_FAR_ALL_LANES: return "far only in all four lanes";
      RULE_FAR_CYCLE: return "far making its own cycle silent only";
      RULE_FAR_LANE: return "far without lane 0";
      RULE_FAR_LANE + 1: return "far without lane 1";
      RULE_FAR_LANE + 2: return "far without lane 2";
      RULE_FAR_LANE + 3: return "far without lane 3";
      RULE_FAR_FIRST_OUT: return "far without the first cycle";
      RULE_FAR_LAST_OUT: return "far without the last cycle";
      RULE_QUIET_FIRST_OUT: return "silence without the first cycle";
      RULE_QUIET_LAST_OUT: return "silence without the last cycle";
      RULE_QUIET_24: return "silence from 24 of 25 cycles";
      RULE_SILENT_INVALID: return "silence with the valid flags ignored";
      RULE_FAR_INVALID: return "far with the valid flags ignored";
      RULE_GATE_EDGES: return "with -G and G outside the gate";
      RULE_THREE_LANES: return "with three lanes outside";
      RULE_PREVIOUS: return "with the flag of the quarter before";
      RULE_EARLY: return "with the flags a cycle early";
      RULE_LATE: return "with the flags a cycle late";
      RULE_QUIET: return "by the quiet-sum rule";
      default: return "";
    endcase
  endfunction

  function automatic int gate_of(input int sample);
    return sample < GATE_CHANGE ? FIRST_GATE : SECOND_GATE;
  endfunction

  function automatic int center_of(input int sample);
    return sample < CENTER_CHANGE ? CENTER : SECOND_CENTER;
  endfunction

  function automatic bit cycle_silent(input int rule, input int sample);
    int gate;
    int offset;
    int out_lanes;
    bit outside;
    bit all_out;
    if (sample < 0 || sample >= CYCLES) begin
      return 1'b0;
    end
    gate = gate_of(sample);
    out_lanes = 0;
    all_out = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      offset = sample_offset[sample][lane];
      if (rule == RULE_GATE_EDGES) begin
        outside = offset <= -gate || offset >= gate;
      end else begin
        outside = offset < -gate || offset > gate;
      end
      out_lanes += int'(sample_valid[sample][lane] && outside);
      all_out &= outside;
    end
    case (rule)
      RULE_THREE_LANES: return out_lanes >= LANES - 1;
      RULE_SILENT_INVALID: return all_out;
      default: return out_lanes == LANES;
    endcase
  endfunction

  // far below low and from high on
  function automatic bit sample_far(input int rule, input int sample, input int lane);
    int gate;
    int offset;
    int low;
    int high;
    bit valid;
    if (sample < 0 || sample >= CYCLES || lane == rule - RULE_FAR_LANE) begin
      return 1'b0;
    end
    gate = gate_of(sample);
    offset = sample_offset[sample][lane];
    valid = sample_valid[sample][lane] || rule == RULE_FAR_INVALID;
    low = -FAR_BOUND;
    high = FAR_BOUND;
    case (rule)
      RULE_FAR_FIRST_GATE, RULE_FAR_SECOND_GATE: begin
        if (gate == (rule == RULE_FAR_FIRST_GATE ? FIRST_GATE : SECOND_GATE)) begin
          low = -OLD_FAR_FACTOR * gate;
          high = OLD_FAR_FACTOR * gate + 1;
        end
      end
      RULE_FAR_512: begin
        low = -512;
        high = 512;
      end
      RULE_FAR_2048: begin
        low = -2048;
        high = 2048;
      end
      RULE_HIGH_EARLY: high = FAR_BOUND - 1;
      RULE_HIGH_LATE: high = FAR_BOUND + 1;
      RULE_LOW_EARLY: low = -FAR_BOUND + 1;
      RULE_LOW_LATE: low = -FAR_BOUND - 1;
      RULE_FAR_NARROW: offset = int'($signed(offset[11:0]));
      RULE_FAR_FROM_ZERO: offset += center_of(sample);
      default: ;
    endcase
    case (rule)
      RULE_FAR_HIGH: return valid && offset >= high;
      RULE_FAR_LOW: return valid && offset < low;
      default: return valid && (offset < low || offset >= high);
    endcase
  endfunction

  // quarter flag under a rule
  // every cycle silent or one valid sample far; the early and late rules take the window one cycle off
  function automatic bit flagged(input int rule, input int quarter);
    int first;
    int far_lanes;
    int silent_cycles;
    bit far_cycle;
    bit silent;
    bit quiet;
    bit any_silent;
    bit far;
    first = 25 * quarter;
    if (rule == RULE_EARLY) begin
      first++;
    end else if (rule == RULE_LATE) begin
      first--;
    end
    quiet = 1'b1;
    any_silent = 1'b0;
    far = 1'b0;
    silent_cycles = 0;
    for (int sample = first; sample < first + 25; sample++) begin
      far_lanes = 0;
      if (!(rule == RULE_FAR_FIRST_OUT && sample == first) && !(rule == RULE_FAR_LAST_OUT && sample == first + 24)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          far_lanes += int'(sample_far(rule, sample, lane));
        end
      end
      far_cycle = rule == RULE_FAR_ALL_LANES ? far_lanes == LANES : far_lanes > 0;
      far |= far_cycle;
      silent = cycle_silent(rule, sample) || (rule == RULE_FAR_CYCLE && far_cycle);
      silent_cycles += int'(silent);
      any_silent |= silent;
      if (!(rule == RULE_QUIET_FIRST_OUT && sample == first) && !(rule == RULE_QUIET_LAST_OUT && sample == first + 24)) begin
        quiet &= silent;
      end
    end
    case (rule)
      RULE_ANY_CYCLE: return any_silent;
      RULE_ANY_OR_FAR: return any_silent || far;
      RULE_FAR_IGNORED, RULE_FAR_CYCLE: return quiet;
      RULE_QUIET_24: return silent_cycles >= 24 || far;
      default: return quiet || far;
    endcase
  endfunction

  // index of a valid sample's offset in BOUNDARY_OFFSET, or -1
  function automatic int boundary_of(input int sample, input int lane);
    for (int boundary = 0; boundary < BOUNDARIES; boundary++) begin
      if (sample_valid[sample][lane] && sample_offset[sample][lane] == BOUNDARY_OFFSET[boundary]) begin
        return boundary;
      end
    end
    return -1;
  endfunction

  function automatic int silent_count(input int quarter);
    int count;
    count = 0;
    for (int cycle = 0; cycle < 25; cycle++) begin
      count += int'(cycle_silent(RULE_SILENT, 25 * quarter + cycle));
    end
    return count;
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
          restart = quarter - 1 > restart_quarter && flags[RULE_SILENT][quarter - 1];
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
          restart = flags[rule][quarter];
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

  // events
  function automatic bit in_tail(input int index);
    return index >= 2 * HALF_EVENTS;
  endfunction

  function automatic int event_start(input int index);
    int half;
    if (in_tail(index)) begin
      return 25 * TAIL_QUARTER[index - 2 * HALF_EVENTS] + TAIL_CYCLE[index - 2 * HALF_EVENTS];
    end
    half = index / HALF_EVENTS;
    return 25 * (SECTION_EVENTS + half * HALF_QUARTERS + EVENT_QUARTER[index % HALF_EVENTS]) +
           EVENT_CYCLE[index % HALF_EVENTS];
  endfunction

  function automatic int event_length(input int index);
    return in_tail(index) ? TAIL_LENGTH[index - 2 * HALF_EVENTS] : EVENT_LENGTH[index % HALF_EVENTS];
  endfunction

  function automatic int event_end(input int index);
    return event_start(index) + event_length(index);
  endfunction

  function automatic int event_kind(input int index);
    return in_tail(index) ? ZERO_GAP : EVENT_KIND[index % HALF_EVENTS];
  endfunction

  function automatic int event_spot(input int index);
    return event_start(index) + (in_tail(index) ? 0 : EVENT_SPOT[index % HALF_EVENTS]);
  endfunction

  function automatic int event_lane(input int index);
    return (EVENT_LANE[index % HALF_EVENTS] + index / HALF_EVENTS) % LANES;
  endfunction

  function automatic int event_side(input int index);
    return index < HALF_EVENTS ? EVENT_SIDE[index] : -EVENT_SIDE[index % HALF_EVENTS];
  endfunction

  function automatic bit has_spot(input int kind);
    return kind inside {FAR_GAP, WIDE_GAP, EDGE_GAP, LIVE_GAP, INVALID_LIVE_GAP, INVALID_FAR_GAP};
  endfunction

  function automatic int event_of(input int sample);
    for (int index = 0; index < EVENTS; index++) begin
      if (sample >= event_start(index) && sample < event_end(index)) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int spot_of(input int sample);
    for (int index = 0; index < EVENTS; index++) begin
      if (has_spot(event_kind(index)) && sample == event_spot(index)) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic bit event_touches(input int index, input int quarter);
    int first;
    int last;
    first = event_start(index);
    last = event_end(index) - 1;
    if (has_spot(event_kind(index)) && event_spot(index) > last) begin
      last = event_spot(index);
    end
    return first <= 25 * quarter + 24 && last >= 25 * quarter;
  endfunction

  // the next packet starts in the cycle after the event
  function automatic int carrier_of(input int sample);
    int sign;
    sign = 1;
    for (int index = 0; index < EVENTS; index++) begin
      if (sample >= event_end(index)) begin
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

  function automatic int mark_of(input int quarter, input int cycle);
    for (int index = 0; index < MARKED; index++) begin
      if (quarter == MARKED_QUARTER[index] && cycle == MARKED_CYCLE[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // outside offsets on both sides, just past the gate and at the far limit, so every lane takes each in turn
  function automatic int outside_offset(input int lane, input int sample, input int gate);
    case ((lane + sample) % 4)
      0: return gate + 1;
      1: return -gate - 1;
      2: return FAR_BOUND - 1;
      default: return -FAR_BOUND;
    endcase
  endfunction

  // stimulus, one cycle of bus values for sample cycle t - BUS_DELAY
  task automatic drive_bus(input int t);
    int sample;
    int quarter;
    int cycle;
    int index;
    int kind;
    int position;
    int channel;
    int gate;
    int noise;
    int deviation;
    int level;
    int inside_lane;
    int spot_lane;
    int side;
    int out_lanes;
    int offset;
    int value [LANES];
    bit valid [LANES];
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
    channel = center_of(sample);
    gate = gate_of(sample);
    index = event_of(sample);
    kind = index >= 0 ? event_kind(index) : PACKET;
    position = index >= 0 ? sample - event_start(index) : 0;
    deviation = quarter < FAINT_QUARTER ? FIRST_DEVIATION : DEVIATION;
    high = quarter < SECTION_FIRST ? PATTERN[(sample / 400) % 32] : PATTERN[(sample / 100) % 32];
    level = channel + carrier_of(sample) + (high ? deviation : -deviation);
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
      SILENT_GAP, FAR_GAP, WIDE_GAP, EDGE_GAP, LIVE_GAP, INVALID_LIVE_GAP, INVALID_FAR_GAP, MANY_GAP: begin
        for (int lane = 0; lane < LANES; lane++) begin
          valid[lane] = 1'b1;
          value[lane] = channel + outside_offset(lane, sample, gate);
        end
        if (kind == MANY_GAP && position % 5 == 2) begin
          value[inside_lane] = cycle % 2 == 0 ? channel + gate : channel - gate;
        end
      end
      ZERO_GAP: begin
        for (int lane = 0; lane < LANES; lane++) begin
          valid[lane] = 1'b1;
          value[lane] = 0;
        end
      end
      THREE, QUIET: begin
        for (int lane = 0; lane < LANES; lane++) begin
          valid[lane] = 1'b1;
          if (lane != inside_lane) begin
            value[lane] = channel + outside_offset(lane, sample, gate);
          end else if (kind == QUIET) begin
            value[lane] = channel + cycle % 3 - 1;
          end else begin
            value[lane] = cycle % 2 == 0 ? channel + gate : channel - gate;
          end
        end
      end
      INVALID: begin
        for (int lane = 0; lane < LANES; lane++) begin
          valid[lane] = lane != inside_lane;
          value[lane] = channel + outside_offset(lane, sample, gate);
        end
      end
      default: begin
        packet = 1'b1;
      end
    endcase

    // single samples of the events and marks
    spot_lane = -1;
    index = spot_of(sample);
    if (index >= 0) begin
      spot_lane = event_lane(index);
      side = event_side(index);
      case (event_kind(index))
        FAR_GAP, INVALID_FAR_GAP: value[spot_lane] = channel + (side > 0 ? FAR_BOUND : -FAR_BOUND - 1);
        WIDE_GAP: value[spot_lane] = channel + side * WIDE_OFFSET;
        EDGE_GAP: value[spot_lane] = channel + (side > 0 ? FAR_BOUND - 1 : -FAR_BOUND);
        LIVE_GAP: value[spot_lane] = channel + side * gate;
        default: ;
      endcase
      valid[spot_lane] = !(event_kind(index) inside {INVALID_LIVE_GAP, INVALID_FAR_GAP});
    end
    index = mark_of(quarter, cycle);
    if (index >= 0) begin
      spot_lane = index % LANES;
      value[spot_lane] = channel + (index % 2 == 0 ? FAR_BOUND : -FAR_BOUND - 1);
      valid[spot_lane] = 1'b1;
    end

    // no cycle of the bench's packets drops all four samples, so one of them loses its noise
    out_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      offset = value[lane] - channel;
      out_lanes += int'(valid[lane] && (offset < -gate || offset > gate));
    end
    if (packet && out_lanes == LANES) begin
      value[inside_lane == spot_lane ? (inside_lane + 1) % LANES : inside_lane] = level;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      bus_freq[lane*FREQ_WIDTH +: FREQ_WIDTH] = 16'(value[lane]);
      bus_valid[lane] = valid[lane];
      offset = value[lane] - channel;
      if (sample < CYCLES) begin
        sample_offset[sample][lane] = offset;
        sample_valid[sample][lane] = valid[lane];
        if (valid[lane] && offset >= -gate && offset <= gate) begin
          quarter_sum[quarter] += longint'(offset);
        end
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

  // the flag that the event table gives a quarter
  function automatic bit intended_flag(input int quarter);
    int first;
    int kind;
    first = 25 * quarter;
    for (int index = 0; index < MARKED; index++) begin
      if (MARKED_QUARTER[index] == quarter) begin
        return 1'b1;
      end
    end
    for (int index = 0; index < EVENTS; index++) begin
      kind = event_kind(index);
      if (kind inside {SILENT_GAP, FAR_GAP, WIDE_GAP, EDGE_GAP, INVALID_FAR_GAP, ZERO_GAP} &&
          event_start(index) <= first && event_end(index) >= first + 25) begin
        return 1'b1;
      end
      if (kind == ZERO_GAP && center_of(event_start(index)) == CENTER && event_touches(index, quarter)) begin
        return 1'b1;
      end
      if (kind inside {FAR_GAP, WIDE_GAP} && event_spot(index) / 25 == quarter) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit event_expected(input int index);
    int kind;
    int spot_quarter;
    int count;
    kind = event_kind(index);
    spot_quarter = event_spot(index) / 25;
    for (int quarter = event_start(index) / 25; quarter <= (event_end(index) - 1) / 25; quarter++) begin
      count = silent_count(quarter);
      case (kind)
        SILENT_GAP, ZERO_GAP: if (event_length(index) == 24 && count != 24) return 1'b0;
        LIVE_GAP, INVALID_LIVE_GAP: if (count != 24) return 1'b0;
        MANY_GAP: if (count < 15 || count == 25) return 1'b0;
        THREE, QUIET: begin
          for (int cycle = 0; cycle < 25; cycle++) begin
            if (!cycle_silent(RULE_THREE_LANES, 25 * quarter + cycle)) return 1'b0;
          end
          if (count != 0) return 1'b0;
        end
        INVALID: begin
          for (int cycle = 0; cycle < 25; cycle++) begin
            if (!cycle_silent(RULE_SILENT_INVALID, 25 * quarter + cycle)) return 1'b0;
          end
          if (count != 0) return 1'b0;
        end
        default: ;
      endcase
    end
    case (kind)
      FAR_GAP: return !flags[event_side(index) > 0 ? RULE_HIGH_LATE : RULE_LOW_LATE][spot_quarter] &&
                      flags[RULE_SILENT][spot_quarter];
      WIDE_GAP: return !flags[RULE_FAR_NARROW][spot_quarter] && flags[RULE_SILENT][spot_quarter];
      EDGE_GAP: return flags[event_side(index) > 0 ? RULE_HIGH_EARLY : RULE_LOW_EARLY][spot_quarter] &&
                       !flags[RULE_SILENT][spot_quarter];
      INVALID_FAR_GAP: return flags[RULE_FAR_INVALID][spot_quarter] && !flags[RULE_SILENT][spot_quarter];
      LIVE_GAP: return flags[RULE_GATE_EDGES][spot_quarter];
      default: return 1'b1;
    endcase
  endfunction

  logic [2:0] held;
  int write_seen;

  initial begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      quarter_sum[quarter] = 0;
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
      center = CENTER_WIDTH'(center_of(t - BUS_DELAY - 1));
      gate_limit = GATE_WIDTH'(gate_of(t - BUS_DELAY - 1));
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
        flags[RULE_SILENT][quarter] = flagged(RULE_SILENT, quarter);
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

    for (int rule = 0; rule < RULES; rule++) begin
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        flags[rule][quarter] = flagged(rule, quarter);
      end
    end

    // stimulus
    // flags only where the events and marks place them, no silent cycle in a packet, and every event as intended
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      bit touched;
      touched = 1'b0;
      for (int index = 0; index < EVENTS; index++) begin
        touched |= event_touches(index, quarter);
      end
      if (flags[RULE_SILENT][quarter] != intended_flag(quarter)) begin
        $display("ERROR quarter %0d: silent flag %b, expected %b", quarter, flags[RULE_SILENT][quarter],
                 intended_flag(quarter));
        errors++;
      end
      if (!touched && silent_count(quarter) != 0) begin
        $display("ERROR quarter %0d: %0d silent cycles in a packet", quarter, silent_count(quarter));
        errors++;
      end
      if (stream_of(quarter) >= 0 && flags[RULE_SILENT][quarter]) begin
        silent_quarters++;
        far_quarters += int'(!flags[RULE_FAR_IGNORED][quarter]);
      end
    end
    for (int index = 0; index < EVENTS; index++) begin
      if (!event_expected(index)) begin
        $display("ERROR event at cycle %0d: the samples are not as intended", event_start(index));
        errors++;
      end
    end

    // each offset at the far limit on every lane, and in the first, a middle and the last cycle of a quarter
    for (int boundary = 0; boundary < BOUNDARIES; boundary++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        boundary_lanes[boundary][lane] = 0;
      end
      for (int place = 0; place < 3; place++) begin
        boundary_cycles[boundary][place] = 0;
      end
    end
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      if (stream_of(quarter) >= 0) begin
        for (int cycle = 0; cycle < 25; cycle++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            int boundary;
            boundary = boundary_of(25 * quarter + cycle, lane);
            if (boundary >= 0) begin
              boundary_lanes[boundary][lane]++;
              boundary_cycles[boundary][cycle == 0 ? 0 : cycle == 24 ? 2 : 1]++;
            end
          end
        end
      end
    end
    for (int boundary = 0; boundary < BOUNDARIES; boundary++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (boundary_lanes[boundary][lane] == 0) begin
          $display("ERROR no valid sample at offset %0d in lane %0d", BOUNDARY_OFFSET[boundary], lane);
          errors++;
        end
      end
      for (int place = 0; place < 3; place++) begin
        if (boundary_cycles[boundary][place] == 0) begin
          $display("ERROR no valid sample at offset %0d in %s cycle of a quarter", BOUNDARY_OFFSET[boundary],
                   place == 0 ? "the first" : place == 1 ? "a middle" : "the last");
          errors++;
        end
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
    rule_figures = "";
    for (int rule = 1; rule < RULES; rule++) begin
      if (changed[rule] == 0) begin
        $display("ERROR the stimulus does not tell the rule %s from the silent restart", rule_name(rule));
        errors++;
      end
      if (rule > 1) begin
        rule_figures = {rule_figures, ", "};
      end
      rule_figures = {rule_figures, $sformatf("%s %0d", rule_name(rule), changed[rule])};
    end

    if (checked_bits < 60 || ones == 0 || ones == checked_bits || near_bits == 0) begin
      $display("ERROR too few or uniform bits checked: %0d bits, %0d ones, %0d near the threshold", checked_bits, ones,
               near_bits);
      errors++;
    end
    $display("chan_unit_tb: %0d bits checked, %0d ones, %0d near the threshold, %0d silent quarters (%0d by a far sample), gates %0d and %0d, centers %0d and %0d; bits changed %s; %0d errors",
             checked_bits, ones, near_bits, silent_quarters, far_quarters, FIRST_GATE, SECOND_GATE, CENTER,
             SECOND_CENTER, rule_figures, errors);
    if (errors == 0) begin
      $display("PASS chan_unit_tb");
    end else begin
      $fatal(1, "FAIL chan_unit_tb");
    end
    $finish;
  end

endmodule
