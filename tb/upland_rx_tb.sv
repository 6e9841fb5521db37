`timescale 1ns / 1ps

module upland_rx_tb;

  localparam int MAX_UNITS = 40;
  localparam int MIN_UNITS = 14;
  localparam int SYMBOL_SAMPLES = 400;
  localparam int PULSE_SAMPLES = 1200;
  localparam int DEVIATION_SUM = 2684355;
  localparam int TABLE_AMPLITUDE = 400;
  localparam int MOST_AMPLITUDE = 509;
  localparam longint SEED_LIMIT = 64'h1_0000_0000;
  localparam int MAX_PACKETS = 2048;
  localparam int MAX_BITS = 262144;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_RECORD_WORDS = 260;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_COMMITTED = 1;
  localparam int OUTCOME_ABORTED = 2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_GATE = 12'h00C;
  localparam logic [11:0] REG_CAP_LEN = 12'h010;
  localparam logic [11:0] REG_DC_CTRL = 12'h014;
  localparam logic [11:0] REG_IQ_COEF = 12'h018;
  localparam logic [11:0] REG_AA0 = 12'h020;
  localparam logic [11:0] REG_AA1 = 12'h024;
  localparam logic [11:0] REG_AA2 = 12'h028;
  localparam logic [11:0] REG_AA3 = 12'h02C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] REG_RECORDS = 12'h038;
  localparam logic [11:0] REG_DROP_BUSY = 12'h03C;
  localparam logic [11:0] REG_DROP_FULL = 12'h040;
  localparam logic [11:0] REG_ABORTS = 12'h044;
  localparam logic [11:0] REG_TIME = 12'h048;
  localparam logic [11:0] REG_STORE_USED = 12'h04C;
  localparam logic [11:0] REG_UNIT_CFG = 12'h100;

  localparam logic [23:0] ID_FIXED = 24'h5552_01;
  localparam logic [31:0] ADVERTISING_ADDRESS = 32'h8E89_BED6;
  localparam logic [63:0] RANDOM_START = 64'h2545_F491_4F6C_DD1D;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [39:0] adc_i = '0;
  logic [39:0] adc_q = '0;
  logic adc_valid = 1'b0;
  logic cap_ready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic scan_mode = 1'b0;
  logic [31:0] cap_data;
  logic cap_valid;
  logic cap_last;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [15:0] scan_out;

  upland_rx dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_valid(adc_valid),
    .cap_data(cap_data),
    .cap_valid(cap_valid),
    .cap_last(cap_last),
    .cap_ready(cap_ready),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string next_test = "";
  string cases_folder = "tests/cases/";
  int seed = 1;
  bit seed_given = 1'b0;
  int second_seed = 0;
  bit second_given = 1'b0;
  real clk_period = 10.0;
  real pclk_period = 40.0;
  real second_pclk_period = 40.0;
  real pclk_phase = 3.217;
  real clk_drive = 2.0;
  real pclk_drive = 4.0;
  real reset_hold = 160.0;
  bit clk_stopped = 1'b0;
  bit pclk_stopped = 1'b0;
  bit irq_quiet = 1'b0;

  int units = 0;
  int errors = 0;
  longint clock_count = 0;
  longint core_base = 0;
  bit epoch_valid = 1'b0;
  int epoch = 0;
  realtime core_release_time = 0.0;
  bit finished = 1'b0;
  bit monitors_on = 1'b0;
  logic [63:0] random_state = RANDOM_START;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    for (int rule = 0; rule < 9; rule++) begin
      if (rule_count[rule] > 1) begin
        $display("protocol rule %0d broken %0d times", rule, rule_count[rule]);
      end
    end
    $display("FIGURE cycles %0d", clock_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished) begin
      return;
    end
    errors = errors + 1;
    $display("[%0.3f ns] error: %s", $realtime, message);
    if (errors >= 50) begin
      $display("too many errors");
      finish_run();
    end
  endfunction

  int rule_count [9] = '{default: 0};

  // a protocol rule is reported once and counted after that
  function automatic void rule_fault(input int rule, input string message);
    if (rule_count[rule] == 0) begin
      fail(message);
    end
    rule_count[rule]++;
  endfunction

  function automatic logic [31:0] id_value();
    return {ID_FIXED, 8'(units)};
  endfunction

  function automatic void note(input string message);
    if (!finished) begin
      $display("[%0.3f ns] %s", $realtime, message);
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic void start_random();
    random_state = RANDOM_START;
    if (seed_given) begin
      random_state = random_state ^ {32'h0, 32'(seed)} ^ ({32'(seed), 32'h0} * 64'd3);
    end
    repeat (16) void'(random32());
  endfunction

  function automatic void set_drive_times();
    clk_drive = 0.2 * clk_period;
    pclk_drive = 0.1 * pclk_period;
    reset_hold = 160.0;
    if (4.0 * pclk_period > reset_hold) begin
      reset_hold = 4.0 * pclk_period;
    end
  endfunction


  function automatic longint core_now();
    return clock_count - core_base;
  endfunction

  task automatic wait_core(input longint target);
    while (!epoch_valid || core_now() < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_clock(input longint target);
    while (clock_count < target) begin
      @(posedge clk);
    end
  endtask

  task automatic apb_sync();
    @(posedge pclk);
    #(pclk_drive);
  endtask

  // test signal tables
  logic [23:0] sincos [0:1023];
  logic [31:0] pulse [0:PULSE_SAMPLES-1];

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") begin
      return int'(character - "0");
    end
    if (character >= "a" && character <= "f") begin
      return int'(character - "a") + 10;
    end
    if (character >= "A" && character <= "F") begin
      return int'(character - "A") + 10;
    end
    return -1;
  endfunction

  function automatic bit parse_hex(input string text, output logic [31:0] value);
    int first;
    int digit;
    value = '0;
    first = 0;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
      first = 2;
    end
    if (text.len() - first < 1 || text.len() - first > 8) begin
      return 1'b0;
    end
    for (int index = first; index < text.len(); index++) begin
      digit = hex_digit(text.getc(index));
      if (digit < 0) begin
        return 1'b0;
      end
      value = {value[27:0], 4'(digit)};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(input string text, output longint value);
    longint result;
    int first;
    bit negative;
    byte character;
    result = 0;
    first = 0;
    negative = 1'b0;
    value = 0;
    if (text.len() == 0) begin
      return 1'b0;
    end
    if (text.getc(0) == "-") begin
      negative = 1'b1;
      first = 1;
    end
    if (first >= text.len() || text.len() - first > 18) begin
      return 1'b0;
    end
    for (int index = first; index < text.len(); index++) begin
      character = text.getc(index);
      if (character < "0" || character > "9") begin
        return 1'b0;
      end
      result = result * 10 + longint'(character - "0");
    end
    value = negative ? -result : result;
    return 1'b1;
  endfunction

  function automatic bit read_token(input int file, output string token);
    int count;
    token = "";
    count = $fscanf(file, "%s", token);
    return count == 1;
  endfunction

  logic [31:0] table_values [PULSE_SAMPLES];

  function automatic bit read_table(input string path, input int lines, input int digits);
    int file;
    int count;
    string token;
    logic [31:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    count = 0;
    while (read_token(file, token)) begin
      if (token.len() != digits || !parse_hex(token, value)) begin
        fail($sformatf("%s line %0d does not hold %0d hex digits", path, count + 1, digits));
        $fclose(file);
        return 1'b0;
      end
      if (count < lines) begin
        table_values[count] = value;
      end
      count++;
    end
    $fclose(file);
    if (count != lines) begin
      fail($sformatf("%s holds %0d lines, not %0d", path, count, lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_tables();
    longint sum;
    if (!read_table({cases_folder, "sincos.hex"}, 1024, 6)) begin
      finish_run();
    end
    for (int index = 0; index < 1024; index++) begin
      sincos[index] = table_values[index][23:0];
    end
    if (!read_table({cases_folder, "pulse.hex"}, PULSE_SAMPLES, 8)) begin
      finish_run();
    end
    for (int index = 0; index < PULSE_SAMPLES; index++) begin
      pulse[index] = table_values[index];
    end

    // table sanity
    if (sincos[0] != {12'd400, 12'd0} || sincos[256] != {12'd0, 12'd400}) begin
      fail("sincos table does not start at amplitude 400");
    end
    for (int offset = 0; offset < SYMBOL_SAMPLES; offset++) begin
      sum = longint'($signed(pulse[offset])) + longint'($signed(pulse[offset + SYMBOL_SAMPLES]))
          + longint'($signed(pulse[offset + 2 * SYMBOL_SAMPLES]));
      if (sum != DEVIATION_SUM) begin
        fail($sformatf("pulse table sums to %0d at offset %0d", sum, offset));
        finish_run();
      end
    end
  endtask

  // packet generator
  localparam longint FRACTION_STEPS = 64'd4194304;
  localparam longint NOISE_STEPS = 512;
  localparam longint NOISE_MIDDLE = 765;
  localparam longint LEVEL_DIVISOR = 64'd858993459200;

  longint packet_start [MAX_PACKETS];
  longint packet_origin [MAX_PACKETS];
  logic [31:0] packet_increment [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int packet_bit_base [MAX_PACKETS];
  int packet_amplitude [MAX_PACKETS];
  bit [31:0] packet_noise [MAX_PACKETS];
  bit packet_bits [MAX_BITS];
  int packet_count = 0;
  int bit_count = 0;
  int packet_next = 0;
  bit packet_running = 1'b0;
  bit generator_on = 1'b0;
  logic [31:0] phase = '0;

  function automatic longint packet_end(input int index);
    return packet_start[index] + longint'(SYMBOL_SAMPLES) * longint'(packet_length[index] + 2);
  endfunction

  function automatic bit add_packet(input longint start, input logic [31:0] increment, input int length, input int base,
                                    input int amplitude, input bit [31:0] noise_seed);
    if (packet_count >= MAX_PACKETS) begin
      fail("too many packets");
      return 1'b0;
    end
    if (packet_count > 0 && start < packet_end(packet_count - 1)) begin
      fail($sformatf("packet at sample %0d overlaps the one before", start));
      return 1'b0;
    end
    packet_start[packet_count] = start;
    packet_origin[packet_count] = start;
    packet_increment[packet_count] = increment;
    packet_length[packet_count] = length;
    packet_bit_base[packet_count] = base;
    packet_amplitude[packet_count] = amplitude;
    packet_noise[packet_count] = noise_seed;
    packet_count++;
    return 1'b1;
  endfunction

  // noise of one sample part
  function automatic longint sample_noise(input bit [31:0] noise_seed, input longint sample, input int part);
    bit [31:0] value;
    value = noise_seed * 32'h9E37_79B9 + 32'(2 * sample) + 32'(part);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return 2 * (longint'(value[7:0]) + longint'(value[15:8]) + longint'(value[23:16])) - NOISE_MIDDLE;
  endfunction

  // interpolated, scaled and rounded sample
  // the division truncates toward zero, so a negative quotient with a remainder is taken one lower, as the
  // model's floor division gives
  function automatic logic [9:0] level_value(input logic [11:0] entry, input logic [11:0] following,
                                             input longint fraction, input int amplitude, input longint noise);
    longint low;
    longint high;
    longint scaled;
    longint quotient;
    low = longint'($signed(entry));
    high = longint'($signed(following));
    scaled = (low * FRACTION_STEPS + (high - low) * fraction) * longint'(amplitude) * NOISE_STEPS
           + noise * longint'(TABLE_AMPLITUDE) * FRACTION_STEPS + LEVEL_DIVISOR / 2;
    quotient = scaled / LEVEL_DIVISOR;
    if (scaled < 0 && quotient * LEVEL_DIVISOR != scaled) begin
      quotient = quotient - 1;
    end
    return quotient[9:0];
  endfunction

  function automatic void next_sample(input longint sample, output logic [9:0] in_phase, output logic [9:0] quadrature);
    int offset;
    int symbol;
    int base;
    int amplitude;
    longint origin;
    logic [31:0] increment;
    logic [23:0] entry;
    logic [23:0] following;
    in_phase = '0;
    quadrature = '0;
    if (!generator_on) begin
      return;
    end
    while (packet_next < packet_count && sample >= packet_end(packet_next)) begin
      packet_next++;
      packet_running = 1'b0;
    end
    if (packet_next >= packet_count || sample < packet_start[packet_next]) begin
      return;
    end
    offset = int'(sample - packet_start[packet_next]);
    if (!packet_running) begin
      if (offset != 0) begin
        fail($sformatf("packet at sample %0d was scheduled after its start", packet_start[packet_next]));
      end
      packet_running = 1'b1;
      phase = '0;
    end
    entry = sincos[phase[31:22]];
    amplitude = packet_amplitude[packet_next];
    if (amplitude == TABLE_AMPLITUDE && packet_noise[packet_next] == 0) begin
      in_phase = entry[21:12];
      quadrature = entry[9:0];
    end else begin
      following = sincos[phase[31:22] + 10'd1];
      origin = packet_origin[packet_next] + longint'(offset);
      in_phase = level_value(entry[23:12], following[23:12], longint'(phase[21:0]), amplitude,
                             packet_noise[packet_next] == 0 ? 0 : sample_noise(packet_noise[packet_next], origin, 0));
      quadrature = level_value(entry[11:0], following[11:0], longint'(phase[21:0]), amplitude,
                               packet_noise[packet_next] == 0 ? 0 : sample_noise(packet_noise[packet_next], origin, 1));
    end
    increment = packet_increment[packet_next];
    symbol = offset / SYMBOL_SAMPLES;
    base = packet_bit_base[packet_next];
    for (int bit_index = symbol - 2; bit_index <= symbol; bit_index++) begin
      if (bit_index >= 0 && bit_index < packet_length[packet_next]) begin
        if (packet_bits[base + bit_index]) begin
          increment = increment + pulse[offset - SYMBOL_SAMPLES * bit_index];
        end else begin
          increment = increment - pulse[offset - SYMBOL_SAMPLES * bit_index];
        end
      end
    end
    phase = phase + increment;
  endfunction

  // scenario
  longint write_cycle [MAX_EVENTS];
  logic [11:0] write_address [MAX_EVENTS];
  logic [31:0] write_data [MAX_EVENTS];
  int write_count = 0;
  longint span_cycle [MAX_EVENTS];
  longint span_length [MAX_EVENTS];
  int span_count = 0;
  int span_next = 0;
  longint ready_cycle [MAX_EVENTS];
  logic [31:0] ready_value [MAX_EVENTS];
  int ready_count = 0;
  int ready_next = 0;
  logic [31:0] ready_pattern = '1;
  int expect_length [MAX_RECORDS];
  int expect_base [MAX_RECORDS];
  int expect_group [MAX_RECORDS];
  int expect_outcome [MAX_RECORDS];
  logic [31:0] expect_words [MAX_WORDS];
  int expect_count = 0;
  int expect_word_count = 0;
  int expect_next = 0;
  logic [15:0] expect_counter [4];
  bit counters_given = 1'b0;
  longint end_cycle = -1;
  bit scenario_mode = 1'b0;
  bit parse_failed = 1'b0;
  bit irq_status_written = 1'b0;
  int level_amplitude = TABLE_AMPLITUDE;
  bit [31:0] level_seed = '0;

  function automatic longint field_decimal(input int file, input string what);
    string token;
    longint value;
    if (!read_token(file, token) || !parse_decimal(token, value)) begin
      fail($sformatf("scenario: %s is not a decimal number (read \"%s\")", what, token));
      parse_failed = 1'b1;
      return 0;
    end
    return value;
  endfunction

  function automatic logic [31:0] field_hex(input int file, input string what);
    string token;
    logic [31:0] value;
    if (!read_token(file, token) || !parse_hex(token, value)) begin
      fail($sformatf("scenario: %s is not a hex word (read \"%s\")", what, token));
      parse_failed = 1'b1;
      return '0;
    end
    return value;
  endfunction

  function automatic void field_bits(input int file, input int length, input int base);
    string token;
    int digits;
    int digit;
    int position;
    if (!read_token(file, token)) begin
      fail("scenario: packet bits missing");
      parse_failed = 1'b1;
      return;
    end
    digits = (length + 3) / 4;
    if (token.len() != digits) begin
      fail($sformatf("scenario: packet of %0d bits has %0d hex digits", length, token.len()));
      parse_failed = 1'b1;
      return;
    end
    for (int index = 0; index < digits; index++) begin
      digit = hex_digit(token.getc(index));
      if (digit < 0) begin
        fail($sformatf("scenario: bad hex digit in packet bits \"%s\"", token));
        parse_failed = 1'b1;
        return;
      end
      for (int nibble_bit = 0; nibble_bit < 4; nibble_bit++) begin
        position = 4 * (digits - 1 - index) + nibble_bit;
        if (position < length) begin
          packet_bits[base + position] = digit[nibble_bit];
        end else if (digit[nibble_bit]) begin
          fail("scenario: packet bits set beyond the packet length");
          parse_failed = 1'b1;
        end
      end
    end
  endfunction

  task automatic read_scenario(input string path, input string scenario_name);
    int file;
    string token;
    string name;
    longint start;
    longint increment;
    longint length;
    longint words;
    longint amplitude;
    longint noise_seed;
    logic [31:0] address;
    bit first;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    first = 1'b1;
    while (!parse_failed && read_token(file, token)) begin
      if (first && token != "T") begin
        fail("scenario does not start with T");
        parse_failed = 1'b1;
      end else if (token == "T") begin
        if (!first || !read_token(file, name)) begin
          fail("scenario: misplaced T line");
          parse_failed = 1'b1;
        end else if (name != scenario_name) begin
          fail($sformatf("scenario names test %s, not %s", name, scenario_name));
          parse_failed = 1'b1;
        end
      end else if (token == "G" || token == "W") begin
        write_cycle[write_count] = field_decimal(file, "write cycle");
        address = field_hex(file, "write address");
        write_address[write_count] = address[11:0];
        write_data[write_count] = field_hex(file, "write data");

        // the probe group of a W line is carried by its capture's Q record
        if (token == "W") begin
          void'(field_decimal(file, "probe group"));
        end
        if (write_count > 0 && write_cycle[write_count] < write_cycle[write_count - 1]) begin
          fail("scenario: writes out of order");
          parse_failed = 1'b1;
        end
        if ({write_address[write_count][11:2], 2'b00} == REG_IRQ_STATUS) begin
          irq_status_written = 1'b1;
        end
        write_count++;
      end else if (token == "P") begin
        start = field_decimal(file, "packet start");
        increment = field_decimal(file, "packet carrier increment");
        length = field_decimal(file, "packet length");
        if (length < 1 || bit_count + length > MAX_BITS) begin
          fail($sformatf("scenario: packet length %0d out of range", length));
          parse_failed = 1'b1;
        end else begin
          field_bits(file, int'(length), bit_count);
          if (!add_packet(start, 32'(increment), int'(length), bit_count, level_amplitude, level_seed)) begin
            parse_failed = 1'b1;
          end
          bit_count = bit_count + int'(length);
        end
      end else if (token == "L") begin
        amplitude = field_decimal(file, "packet amplitude");
        noise_seed = field_decimal(file, "packet noise seed");
        if (!parse_failed && (amplitude < 1 || amplitude > MOST_AMPLITUDE || noise_seed < 0 || noise_seed >= SEED_LIMIT)) begin
          fail($sformatf("scenario: packet level %0d with noise seed %0d out of range", amplitude, noise_seed));
          parse_failed = 1'b1;
        end
        level_amplitude = int'(amplitude);
        level_seed = 32'(noise_seed);
      end else if (token == "V") begin
        span_cycle[span_count] = field_decimal(file, "invalid span cycle");
        span_length[span_count] = field_decimal(file, "invalid span length");
        if (span_count > 0 && span_cycle[span_count] < span_cycle[span_count - 1] + span_length[span_count - 1]) begin
          fail("scenario: invalid spans out of order");
          parse_failed = 1'b1;
        end
        span_count++;
      end else if (token == "S") begin
        ready_cycle[ready_count] = field_decimal(file, "ready pattern cycle");
        ready_value[ready_count] = field_hex(file, "ready pattern");
        if (ready_count > 0 && ready_cycle[ready_count] < ready_cycle[ready_count - 1]) begin
          fail("scenario: ready patterns out of order");
          parse_failed = 1'b1;
        end
        ready_count++;
      end else if (token == "R" || token == "Q") begin
        expect_group[expect_count] = token == "Q" ? int'(field_decimal(file, "probe group")) : -1;
        expect_outcome[expect_count] = OUTCOME_OPEN;
        words = field_decimal(file, "record length");
        if (words < 3 || words > MAX_RECORD_WORDS || expect_word_count + words > MAX_WORDS) begin
          fail($sformatf("scenario: record of %0d words", words));
          parse_failed = 1'b1;
        end else begin
          expect_base[expect_count] = expect_word_count;
          expect_length[expect_count] = int'(words);
          for (int index = 0; index < int'(words); index++) begin
            expect_words[expect_word_count + index] = field_hex(file, "record word");
          end
          expect_word_count = expect_word_count + int'(words);
          expect_count++;
        end
      end else if (token == "C") begin
        expect_counter[0] = 16'(field_decimal(file, "RECORDS"));
        expect_counter[1] = 16'(field_decimal(file, "DROP_BUSY"));
        expect_counter[2] = 16'(field_decimal(file, "DROP_FULL"));
        expect_counter[3] = 16'(field_decimal(file, "ABORTS"));
        counters_given = 1'b1;
      end else if (token == "X") begin
        end_cycle = field_decimal(file, "end cycle");
      end else begin
        fail($sformatf("scenario: unknown line type \"%s\"", token));
        parse_failed = 1'b1;
      end
      first = 1'b0;
      if (write_count >= MAX_EVENTS || span_count >= MAX_EVENTS || ready_count >= MAX_EVENTS || expect_count >= MAX_RECORDS) begin
        fail("scenario too large for the bench");
        parse_failed = 1'b1;
      end
    end
    $fclose(file);
    if (!parse_failed && (first || !counters_given || end_cycle < 0)) begin
      fail("scenario without T, C or X line");
      parse_failed = 1'b1;
    end
    if (parse_failed) begin
      finish_run();
    end
    note($sformatf("scenario %s: %0d packets, %0d writes, %0d invalid spans, %0d ready patterns, %0d records, end at cycle %0d",
                   path, packet_count, write_count, span_count, ready_count, expect_count, end_cycle));
  endtask

  // own traffic
  int threshold_setting = 4;
  int cap_length_setting = 11;
  longint restart_bound [MAX_UNITS];
  int own_packet [MAX_PACKETS];
  int own_unit [MAX_PACKETS];
  int own_channel [MAX_PACKETS];
  int own_expect [MAX_PACKETS];
  int own_seen [MAX_PACKETS];
  int own_epoch [MAX_PACKETS];
  int own_count = 0;

  function automatic int rf_channel_mhz(input int channel);
    if (channel == 37) begin
      return 2402;
    end
    if (channel == 38) begin
      return 2426;
    end
    if (channel == 39) begin
      return 2480;
    end
    if (channel <= 10) begin
      return 2404 + 2 * channel;
    end
    return 2428 + 2 * (channel - 11);
  endfunction

  function automatic longint round_real(input real value);
    if (value >= 0.0) begin
      return longint'($rtoi(value + 0.5));
    end
    return -longint'($rtoi(0.5 - value));
  endfunction

  function automatic logic [31:0] channel_increment(input int channel);
    return 32'(round_real(real'(rf_channel_mhz(channel) - 2441) * 4294967296.0 / 400.0));
  endfunction

  function automatic logic [15:0] channel_center(input int channel);
    return 16'(round_real(real'(rf_channel_mhz(channel) - 2441) * 163.84));
  endfunction

  function automatic logic [31:0] unit_config(input int channel, input int select, input bit enable);
    return {channel_center(channel), 2'b00, 6'(channel), 5'b00000, 2'(select), enable};
  endfunction

  function automatic int own_add(input longint start, input int channel, input logic [31:0] access_address, input int unit,
                                 input int expectation, input int payload_words, input int length_field);
    int base;
    int total;
    logic [6:0] whitening;
    bit data_bit;
    base = bit_count;
    total = 40 + 32 * payload_words;
    if (base + total > MAX_BITS || own_count >= MAX_PACKETS) begin
      fail("too many own packets");
      return 0;
    end
    if (start < 4 * (clock_count + 4)) begin
      fail($sformatf("own packet at sample %0d is already due", start));
    end

    // preamble and access address
    for (int index = 0; index < 8; index++) begin
      packet_bits[base + index] = (index % 2 == 1) ? !access_address[0] : access_address[0];
    end
    for (int index = 0; index < 32; index++) begin
      packet_bits[base + 8 + index] = access_address[index];
    end

    // whitened pdu
    whitening = {channel[0], channel[1], channel[2], channel[3], channel[4], channel[5], 1'b1};
    for (int index = 0; index < 32 * payload_words; index++) begin
      if (index >= 8 && index < 16) begin
        data_bit = length_field[index - 8];
      end else begin
        data_bit = 1'(random32());
      end
      packet_bits[base + 40 + index] = data_bit ^ whitening[6];
      whitening = {whitening[5], whitening[4], whitening[3] ^ whitening[6], whitening[2], whitening[1], whitening[0], whitening[6]};
    end
    bit_count = bit_count + total;
    if (!add_packet(start, channel_increment(channel), total, base, TABLE_AMPLITUDE, '0)) begin
      return 0;
    end
    own_packet[own_count] = packet_count - 1;
    own_unit[own_count] = unit;
    own_channel[own_count] = channel;
    own_expect[own_count] = expectation;
    own_seen[own_count] = 0;
    own_epoch[own_count] = epoch;
    own_count++;
    return own_count - 1;
  endfunction

  function automatic longint own_address_end(input int index);
    return packet_start[own_packet[index]] + 40 * SYMBOL_SAMPLES;
  endfunction

  function automatic longint own_end(input int index);
    return packet_end(own_packet[index]);
  endfunction

  // start that puts on-air bit 39 on the given symbol, phase 0, of a unit restarted at the quarter
  function automatic longint aligned_start(input longint quarter, input int symbol);
    return 4 * core_base + 100 * (quarter + 1 + 4 * symbol) - 16000;
  endfunction

  // pdu length from payload bits 8 to 15, dewhitened for the channel
  function automatic int received_length(input logic [31:0] word, input int channel);
    int value;
    logic [6:0] whitening;
    value = 0;
    whitening = {channel[0], channel[1], channel[2], channel[3], channel[4], channel[5], 1'b1};
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (bit_index >= 8 && (word[bit_index] ^ whitening[6])) begin
        value = value + (1 << (bit_index - 8));
      end
      whitening = {whitening[5], whitening[4], whitening[3] ^ whitening[6], whitening[2], whitening[1], whitening[0], whitening[6]};
    end
    return value;
  endfunction

  // record checks
  logic [31:0] record_words [MAX_RECORD_WORDS];
  int record_fill = 0;
  int record_size = 0;
  int records_received = 0;
  longint record_timestamp [MAX_RECORDS];

  function automatic void header_rules(input logic [31:0] header, input logic [31:0] timestamp);
    if (timestamp % 25 != 24) begin
      fail($sformatf("timestamp %0d does not end a quarter-symbol", timestamp));
    end
    if (header[15:14] != 2'(((timestamp - 24) / 25) % 4)) begin
      fail($sformatf("phase %0d does not match timestamp %0d", header[15:14], timestamp));
    end
    if (header[13:8] > 6'd40) begin
      fail($sformatf("distance %0d above 40", header[13:8]));
    end
  endfunction

  // a probe's record is the one from its unit within a symbol of the expected timestamp
  function automatic longint probe_distance(input int index);
    return longint'(record_words[1]) - longint'(expect_words[expect_base[index] + 1]);
  endfunction

  function automatic bit probe_record(input int index);
    return record_words[0][27:22] == expect_words[expect_base[index]][27:22]
           && probe_distance(index) >= -100 && probe_distance(index) <= 100;
  endfunction

  function automatic string outcome_name(input int outcome);
    return outcome == OUTCOME_COMMITTED ? "committed" : "aborted";
  endfunction

  // both captures of a probe group must end alike
  function automatic void settle_probe(input int index, input int outcome);
    expect_outcome[index] = outcome;
    for (int other = 0; other < index; other++) begin
      if (expect_group[other] == expect_group[index]) begin
        if (expect_outcome[other] != outcome) begin
          fail($sformatf("probe group %0d: record %0d was %s and record %0d %s by a UNIT_CFG write as far after their last payload quarter",
                         expect_group[index], other, outcome_name(expect_outcome[other]), index, outcome_name(outcome)));
        end
      end
    end
  endfunction

  function automatic void compare_record();
    int base;
    bit same;

    // an optional record that the stream passed over was aborted by its probe write
    while (expect_next < expect_count && expect_group[expect_next] >= 0 && !probe_record(expect_next)
           && probe_distance(expect_next) > 100) begin
      settle_probe(expect_next, OUTCOME_ABORTED);
      expect_next++;
    end
    if (expect_next < expect_count && expect_group[expect_next] >= 0) begin
      if (!probe_record(expect_next)) begin
        fail($sformatf("record %0d is not expected before probe group %0d: header %08x timestamp %08x", records_received - 1,
                       expect_group[expect_next], record_words[0], record_words[1]));
        return;
      end
      settle_probe(expect_next, OUTCOME_COMMITTED);
    end
    if (expect_next >= expect_count) begin
      fail($sformatf("record %0d is not expected: header %08x timestamp %08x", records_received, record_words[0], record_words[1]));
      return;
    end
    base = expect_base[expect_next];
    same = (record_fill == expect_length[expect_next]);
    for (int index = 0; index < record_fill && index < expect_length[expect_next]; index++) begin
      if (record_words[index] != expect_words[base + index]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      fail($sformatf("record %0d differs from the model%s", expect_next,
                     expect_group[expect_next] >= 0 ? $sformatf(" (probe group %0d)", expect_group[expect_next]) : ""));
      for (int index = 0; index < record_fill || index < expect_length[expect_next]; index++) begin
        if (index < 8 || index == record_fill - 1) begin
          note($sformatf("  word %0d: got %08x expected %08x", index, index < record_fill ? record_words[index] : 32'h0,
                         index < expect_length[expect_next] ? expect_words[base + index] : 32'h0));
        end
      end
    end
    expect_next++;
  endfunction

  function automatic void check_own_record(input bit complete);
    logic [31:0] header;
    longint timestamp;
    longint sample;
    longint distance;
    int best;
    int unit;
    int length_field;
    int expected_length;
    int packet;
    int bit_index;
    logic [31:0] sent;
    int misread;
    header = record_words[0];
    misread = 0;
    if (record_fill < 2) begin
      return;
    end
    timestamp = longint'(record_words[1]);
    sample = 4 * (timestamp + core_base);
    best = -1;
    for (int index = 0; index < own_count; index++) begin
      distance = sample - (own_address_end(index) + 396);
      if (own_epoch[index] == epoch && distance <= 250 && distance >= -250) begin
        best = index;
      end
    end
    if (best < 0) begin
      fail($sformatf("record header %08x timestamp %0d matches no packet sent", header, timestamp));
      for (int index = 0; index < own_count; index++) begin
        note($sformatf("  packet %0d: access address ends at core sample %0d, 4 x timestamp - 396 is %0d", index,
                       own_address_end(index) - 4 * core_base, sample - 396 - 4 * core_base));
      end
      return;
    end
    unit = int'(header[27:22]);
    if (own_expect[best] == 0) begin
      fail($sformatf("record from packet %0d, which must not be captured", best));
    end
    if (own_seen[best] != 0) begin
      fail($sformatf("second record from packet %0d", best));
    end
    own_seen[best]++;
    if (unit != own_unit[best] || int'(header[21:16]) != own_channel[best]) begin
      fail($sformatf("record from unit %0d channel %0d, expected unit %0d channel %0d", unit, header[21:16], own_unit[best], own_channel[best]));
    end
    if (int'(header[13:8]) > threshold_setting) begin
      fail($sformatf("record distance %0d above the threshold %0d", header[13:8], threshold_setting));
    end
    if (timestamp < restart_bound[unit]) begin
      fail($sformatf("record at timestamp %0d within 40 symbols of the unit's restart (first allowed %0d)", timestamp, restart_bound[unit]));
    end
    length_field = received_length(record_words[2], int'(header[21:16]));
    expected_length = (40 + 8 * length_field + 31) / 32;
    if (expected_length > (cap_length_setting > 0 ? cap_length_setting : 1)) begin
      expected_length = cap_length_setting > 0 ? cap_length_setting : 1;
    end
    if (record_fill > 2 && int'(header[7:0]) != expected_length) begin
      fail($sformatf("record length %0d, expected %0d", header[7:0], expected_length));
    end
    header_rules(header, record_words[1]);
    packet = own_packet[best];
    for (int word = 2; word < record_fill; word++) begin
      sent = '0;
      for (int position = 0; position < 32; position++) begin
        bit_index = 40 + 32 * (word - 2) + position;
        if (bit_index < packet_length[packet]) begin
          sent[position] = packet_bits[packet_bit_base[packet] + bit_index];
        end else begin
          sent[position] = record_words[word][position];
        end
      end
      if (record_words[word] != sent) begin
        note($sformatf("payload word %0d reads %08x, sent %08x", word - 2, record_words[word], sent));
        misread = misread + $countones(record_words[word] ^ sent);
      end
    end

    // a lone misread bit is the slicer's, a shifted or foreign payload differs in about half its bits
    if (misread > 2) begin
      fail($sformatf("%0d payload bits differ from the bits sent", misread));
    end
    if (!complete) begin
      note($sformatf("record of packet %0d cut after %0d words", best, record_fill));
    end
  endfunction

  function automatic void record_done(input bit complete);
    if (record_fill == 0) begin
      return;
    end
    if (complete) begin
      note($sformatf("record %0d: unit %0d channel %0d phase %0d distance %0d length %0d timestamp %0d",
                     records_received, record_words[0][27:22], record_words[0][21:16], record_words[0][15:14],
                     record_words[0][13:8], record_words[0][7:0], record_words[1]));
      if (records_received < MAX_RECORDS) begin
        record_timestamp[records_received] = longint'(record_words[1]);
      end
      records_received++;
    end
    if (scenario_mode) begin
      if (!complete) begin
        fail("record cut");
      end else begin
        header_rules(record_words[0], record_words[1]);
        compare_record();
      end
    end else begin
      check_own_record(complete);
    end
    record_fill = 0;
  endfunction

  function automatic void sink_word(input logic [31:0] data, input logic last);
    if (record_fill == 0) begin
      if (data[31:28] != 4'hA) begin
        fail($sformatf("record header %08x without the marker", data));
      end
      if (data[7:0] == 8'd0) begin
        fail("record header with no payload");
      end
      record_size = int'(data[7:0]) + 2;
    end
    if (record_fill < MAX_RECORD_WORDS) begin
      record_words[record_fill] = data;
      record_fill++;
    end
    if (last && record_fill < record_size) begin
      fail($sformatf("cap_last on word %0d of a record of %0d words", record_fill - 1, record_size));
      record_done(1'b1);
    end else if (record_fill == record_size) begin
      if (!last) begin
        fail($sformatf("no cap_last on the last word of a record of %0d words", record_size));
      end
      record_done(1'b1);
    end
  endfunction

  // stream sink
  int ready_mode = 0;
  int ready_budget = -1;
  bit take_pending = 1'b0;
  logic [31:0] take_data = '0;
  logic take_last = 1'b0;
  bit held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;
  bit core_reset_seen = 1'b0;

  function automatic bit next_ready(input longint next_core);
    bit ready;
    if (scenario_mode) begin
      if (!epoch_valid) begin
        return 1'b1;
      end
      while (ready_next < ready_count && next_core >= ready_cycle[ready_next]) begin
        ready_pattern = ready_value[ready_next];
        ready_next++;
      end
      ready = next_core < 0 ? 1'b1 : ready_pattern[5'(next_core)];
    end else if (ready_mode == 0) begin
      ready = 1'b1;
    end else if (ready_mode == 1) begin
      ready = 1'b0;
    end else begin
      ready = 1'(random32());
    end
    if (ready_budget == 0) begin
      ready = 1'b0;
    end
    return ready;
  endfunction

  function automatic void stream_step(input bit ready);
    bit in_reset;
    in_reset = !rst_n || !epoch_valid || core_now() < 0;
    if (take_pending) begin
      if (!core_reset_seen) begin
        sink_word(take_data, take_last);
      end
      take_pending = 1'b0;
    end
    if (core_reset_seen) begin
      record_done(1'b0);
      held_valid = 1'b0;
      core_reset_seen = !rst_n;
    end
    if (!monitors_on) begin
      return;
    end
    if (in_reset) begin
      if (cap_valid) begin
        rule_fault(3, "cap_valid high while the core is in reset");
      end
      held_valid = 1'b0;
      return;
    end
    if (held_valid) begin
      if (!cap_valid) begin
        rule_fault(4, "cap_valid fell before the word moved");
      end else if (cap_data != held_data || cap_last != held_last) begin
        rule_fault(5, $sformatf("stream word changed from %08x to %08x before it moved", held_data, cap_data));
      end
    end
    held_valid = 1'b0;
    if (cap_valid && ready) begin
      take_pending = 1'b1;
      take_data = cap_data;
      take_last = cap_last;
      if (ready_budget > 0) begin
        ready_budget--;
      end
    end else if (cap_valid) begin
      held_valid = 1'b1;
      held_data = cap_data;
      held_last = cap_last;
    end
  endfunction

  // converter drive
  function automatic void drive_next();
    longint next_clock;
    longint next_core;
    bit valid;
    logic [9:0] in_phase;
    logic [9:0] quadrature;
    next_clock = clock_count + 1;
    next_core = next_clock - core_base;
    valid = 1'b1;
    if (scenario_mode && epoch_valid) begin
      while (span_next < span_count && next_core >= span_cycle[span_next] + span_length[span_next]) begin
        span_next++;
      end
      if (span_next < span_count && next_core >= span_cycle[span_next]) begin
        valid = 1'b0;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      next_sample(4 * next_clock + longint'(lane), in_phase, quadrature);
      if (!valid) begin
        in_phase = 10'(random32());
        quadrature = 10'(random32());
      end
      adc_i[10 * lane +: 10] = in_phase;
      adc_q[10 * lane +: 10] = quadrature;
    end
    adc_valid = valid;
  endfunction

  task automatic clock_side();
    bit ready;
    forever begin
      @(posedge clk);
      clock_count = clock_count + 1;
      #(clk_drive);
      ready = next_ready(clock_count + 1 - core_base);
      stream_step(ready);
      cap_ready = ready;
      drive_next();
    end
  endtask

  // protocol monitors
  always @(negedge pclk) begin
    if (monitors_on) begin
      if (pready && !(psel && penable)) begin
        rule_fault(0, "pready outside an access phase");
      end
      if (pslverr && !pready) begin
        rule_fault(1, "pslverr without pready");
      end
      if (!presetn && pready) begin
        rule_fault(2, "pready high during the APB reset");
      end

      // the irq synchronizer is a pclk register, so presetn clears it
      if (!presetn && irq) begin
        rule_fault(8, "irq high during the APB reset");
      end
      if (irq_quiet && irq) begin
        rule_fault(8, "irq high with every interrupt source cleared by the resets");
      end
    end
  end

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    #(0.1);
    if (monitors_on && cap_valid) begin
      rule_fault(6, "cap_valid high after rst_n fell");
    end
  end

  always @(negedge presetn) begin
    #(0.1);
    if (monitors_on && pready) begin
      rule_fault(7, "pready high after presetn fell");
    end
    if (monitors_on && irq) begin
      rule_fault(8, "irq high after presetn fell");
    end
  end

  // a watchdog for the tests of a run, whose limit each test moves on
  realtime deadline = 0.0;

  task automatic watchdog();
    while ($realtime < deadline) begin
      #(deadline - $realtime);
    end
    fail($sformatf("watchdog: test still going at %0.0f ns", $realtime));
    finish_run();
  endtask

  // apb master
  realtime apb_free_at = -1.0;
  int transfers = 0;

  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : random32();
    psel = 1'b1;
    penable = 1'b0;
  endtask

  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'(random32());
    pwdata = random32();
  endtask

  // from the cycle after the setup phase, access until pready
  task automatic apb_complete(output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge pclk);
    #(pclk_drive);
    penable = 1'b1;
    waits = 0;
    while (!pready) begin
      @(posedge pclk);
      #(pclk_drive);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer to %03x without pready after %0d cycles", paddr, waits));
        finish_run();
      end
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #(pclk_drive);
    apb_idle();
    apb_free_at = $realtime;
    transfers++;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    if ($realtime != apb_free_at) begin
      apb_sync();
    end
    apb_setup(write, address, data);
    apb_complete(read_data, error);
    if (error && read_data != 32'h0 && !write) begin
      fail($sformatf("read of %03x with pslverr returned %08x, not zero", address, read_data));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("write of %08x to %03x completed with pslverr", data, address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of %03x completed with pslverr", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, data, expected));
    end
  endtask

  // unit count of the design
  task automatic read_unit_count();
    logic [31:0] data;
    read_register(REG_ID, data);
    if (data[31:8] != ID_FIXED) begin
      fail($sformatf("ID reads %08x, not 555201NN", data));
    end
    units = int'(data[7:0]);
    note($sformatf("ID %08x: %0d units", data, units));
    if (units < MIN_UNITS || units > MAX_UNITS) begin
      fail($sformatf("unit count %0d outside %0d to %0d", units, MIN_UNITS, MAX_UNITS));
      finish_run();
    end
  endtask

  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    epoch_valid = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    // scan mode bypasses the synchronizer, so cycle 0 is the first edge instead of the third
    core_base = clock_count + (scan_mode ? 1 : 3);
    epoch_valid = 1'b1;
    epoch++;
    core_release_time = $realtime;
    threshold_setting = 4;
    cap_length_setting = 11;
    for (int unit = 0; unit < MAX_UNITS; unit++) begin
      restart_bound[unit] = 64'h7FFF_FFFF_FFFF;
    end
  endtask

  task automatic power_on_reset();
    #(1.0);
    presetn = 1'b0;
    assert_core_reset();
    #(1.0);
    monitors_on = 1'b1;
    #(reset_hold + 2.0 * pclk_period);
    apb_sync();
    presetn = 1'b1;
    @(posedge clk);
    #(0.3 * clk_period);
    release_core_reset();
  endtask

  // scenario runs
  task automatic read_counters(output logic [31:0] values [4]);
    read_register(REG_RECORDS, values[0]);
    read_register(REG_DROP_BUSY, values[1]);
    read_register(REG_DROP_FULL, values[2]);
    read_register(REG_ABORTS, values[3]);
  endtask

  task automatic final_checks(input logic [15:0] counters [4], input bit check_irq_status);
    logic [31:0] values [4];
    logic [31:0] status;
    logic [31:0] used;
    logic [31:0] irq_status;
    logic [31:0] irq_enable;
    string names [4];
    names[0] = "RECORDS";
    names[1] = "DROP_BUSY";
    names[2] = "DROP_FULL";
    names[3] = "ABORTS";
    read_counters(values);
    for (int index = 0; index < 4; index++) begin
      note($sformatf("%s %0d (expected %0d)", names[index], values[index], counters[index]));
      if (values[index] != {16'h0, counters[index]}) begin
        fail($sformatf("%s reads %0d, expected %0d", names[index], values[index], counters[index]));
      end
    end
    read_register(REG_STATUS, status);
    read_register(REG_STORE_USED, used);
    if (!status[0]) begin
      if (status[1:0] != 2'b00 || used != 32'h0) begin
        fail($sformatf("store not empty after the last record: STATUS %08x STORE_USED %0d", status, used));
      end
    end else begin
      note($sformatf("a capture is open at the end: STATUS %08x STORE_USED %0d", status, used));
    end
    read_register(REG_IRQ_STATUS, irq_status);
    if (check_irq_status) begin
      for (int index = 0; index < 4; index++) begin
        if (irq_status[index] != (counters[index] != 16'h0)) begin
          fail($sformatf("IRQ_STATUS bit %0d is %0d with %s at %0d", index, irq_status[index], names[index], counters[index]));
        end
      end
      if (irq_status[31:4] != 28'h0) begin
        fail($sformatf("IRQ_STATUS %08x has bits above 3", irq_status));
      end
    end
    read_register(REG_IRQ_ENABLE, irq_enable);
    repeat (6) apb_sync();
    if (irq != |(irq_status[3:0] & irq_enable[3:0])) begin
      fail($sformatf("irq is %0d with IRQ_STATUS %08x and IRQ_ENABLE %08x", irq, irq_status, irq_enable));
    end
  endtask

  task automatic samples_per_cycle_figure();
    longint first_end;
    longint last_end;
    longint first_time;
    longint last_time;
    longint best;
    longint distance;
    real ratio;
    if (records_received < 2) begin
      fail("workload: fewer than two records to measure the sample rate");
      return;
    end
    first_time = record_timestamp[0];
    last_time = record_timestamp[records_received - 1];
    first_end = -1;
    last_end = -1;
    for (int which = 0; which < 2; which++) begin
      best = 64'h7FFF_FFFF_FFFF;
      for (int index = 0; index < packet_count; index++) begin
        distance = 4 * ((which == 0 ? first_time : last_time) + core_base) - (packet_start[index] + 40 * SYMBOL_SAMPLES + 396);
        if (distance < 0) begin
          distance = -distance;
        end
        if (distance < best) begin
          best = distance;
          if (which == 0) begin
            first_end = packet_start[index] + 40 * SYMBOL_SAMPLES;
          end else begin
            last_end = packet_start[index] + 40 * SYMBOL_SAMPLES;
          end
        end
      end
    end
    if (last_time == first_time) begin
      fail("workload: first and last record share a timestamp");
      return;
    end
    ratio = real'(last_end - first_end) / real'(last_time - first_time);
    $display("FIGURE samples_per_cycle %0.4f", ratio);
    if (last_end - first_end != 4 * (last_time - first_time)) begin
      fail($sformatf("workload: %0d samples between access addresses in %0d cycles between timestamps",
                     last_end - first_end, last_time - first_time));
    end
  endtask

  // the probe captures' outcomes add to the counters that the scenario gives
  task automatic probe_checks(inout logic [15:0] counters [4]);
    int committed;
    int aborted;
    committed = 0;
    aborted = 0;
    for (int index = 0; index < expect_count; index++) begin
      if (expect_group[index] >= 0 && expect_outcome[index] == OUTCOME_OPEN) begin
        settle_probe(index, OUTCOME_ABORTED);
      end
      if (expect_group[index] >= 0 && expect_outcome[index] == OUTCOME_COMMITTED) begin
        committed++;
      end else if (expect_group[index] >= 0) begin
        aborted++;
      end
    end
    if (committed + aborted > 0) begin
      note($sformatf("probe writes: %0d captures committed, %0d aborted", committed, aborted));
      if (committed == 0 || aborted == 0) begin
        fail("the probe writes do not straddle the end of the abort window");
      end
    end
    counters[0] = counters[0] + 16'(committed);
    counters[3] = counters[3] + 16'(aborted);
  endtask

  // the bench state of a scenario, cleared before the next one of the run
  function automatic void clear_scenario();
    generator_on = 1'b0;
    packet_count = 0;
    bit_count = 0;
    packet_next = 0;
    packet_running = 1'b0;
    write_count = 0;
    span_count = 0;
    span_next = 0;
    ready_count = 0;
    ready_next = 0;
    ready_pattern = '1;
    expect_count = 0;
    expect_word_count = 0;
    expect_next = 0;
    counters_given = 1'b0;
    end_cycle = -1;
    parse_failed = 1'b0;
    irq_status_written = 1'b0;
    level_amplitude = TABLE_AMPLITUDE;
    level_seed = '0;
  endfunction

  task automatic play_scenario(input string name);
    string path;
    int history_file;
    logic [31:0] unused;
    bit error;
    logic [15:0] counters [4];
    path = {cases_folder, name, ".scn"};
    read_scenario(path, name);

    // the history SRAM models compare their writes with this file, and skip the check without it
    history_file = $fopen({cases_folder, name, ".hist"}, "r");
    if (history_file == 0) begin
      fail($sformatf("cannot open %s%s.hist", cases_folder, name));
      finish_run();
    end
    $fclose(history_file);
    deadline = $realtime + real'(end_cycle + 4000) * clk_period + 20.0 * reset_hold;
    power_on_reset();
    for (int index = 0; index < packet_count; index++) begin
      packet_start[index] = packet_start[index] + 4 * core_base;
    end
    generator_on = 1'b1;
    repeat (4) apb_sync();
    read_unit_count();
    for (int index = 0; index < write_count; index++) begin
      if (write_address[index] >= REG_UNIT_CFG + 12'(4 * units) && write_address[index] < REG_UNIT_CFG + 12'(4 * MAX_UNITS)) begin
        fail($sformatf("scenario writes UNIT_CFG at %03x, beyond the design's %0d units", write_address[index], units));
        finish_run();
      end
    end
    for (int index = 0; index < write_count; index++) begin
      wait_core(write_cycle[index]);
      if (core_now() > write_cycle[index] + 4) begin
        fail($sformatf("write %0d started at cycle %0d, scheduled for %0d", index, core_now(), write_cycle[index]));
      end
      apb_transfer(1'b1, write_address[index], write_data[index], unused, error);
      if (error) begin
        fail($sformatf("scenario write of %08x to %03x completed with pslverr", write_data[index], write_address[index]));
      end
    end
    wait_core(end_cycle);
    if (record_fill != 0) begin
      fail($sformatf("a record is still on the stream at the end (%0d words)", record_fill));
    end
    while (expect_next < expect_count && expect_group[expect_next] >= 0) begin
      expect_next++;
    end
    if (expect_next != expect_count) begin
      fail($sformatf("%0d of %0d expected records arrived", expect_next, expect_count));
    end
    counters = expect_counter;
    probe_checks(counters);
    final_checks(counters, !irq_status_written);
    if (name == "workload") begin
      samples_per_cycle_figure();
    end
  endtask

  // a run may play a second scenario after the first, from both resets
  task automatic run_scenario();
    scenario_mode = 1'b1;
    load_tables();

    // each scenario sets its own limit before time moves on
    deadline = $realtime + 1.0e6;
    fork
      watchdog();
    join_none
    play_scenario(test_name);
    if (next_test != "") begin
      note($sformatf("scenario %s follows", next_test));
      clear_scenario();
      play_scenario(next_test);
    end
    finish_run();
  endtask

  // a unit write starts 95 cycles before 25 q + 32 of its restart quarter q, after the aligned packet is queued
  function automatic longint plan_quarter(input int symbol);
    longint quarter;
    quarter = ((core_now() + 8 + 95 - 32) / 25 + 1 + 3) / 4 * 4;
    while (aligned_start(quarter, symbol) < 4 * (clock_count + 50)
           || (packet_count > 0 && aligned_start(quarter, symbol) < packet_end(packet_count - 1) + SYMBOL_SAMPLES)) begin
      quarter = quarter + 4;
    end
    return quarter;
  endfunction

  task automatic restart_unit(input int unit, input logic [31:0] value, input longint quarter);
    longint start;
    start = 25 * quarter + 32 - 95;
    if (core_now() > start) begin
      fail($sformatf("restart of unit %0d at quarter %0d planned too late", unit, quarter));
    end
    wait_core(start);
    write_register(REG_UNIT_CFG + 12'(4 * unit), value);
    restart_bound[unit] = 25 * (quarter + 160) + 24;
  endtask

  task automatic expect_either(input string what, input logic [31:0] data, input bit error, input logic [31:0] normal);
    if (error) begin
      if (data != 32'h0) begin
        fail($sformatf("%s: pslverr with data %08x", what, data));
      end
    end else if (data != normal) begin
      fail($sformatf("%s: read %08x without pslverr, expected %08x", what, data, normal));
    end
  endtask

  task automatic wait_seen(input int index, input longint limit_sample);
    while (own_seen[index] == 0 && 4 * clock_count < limit_sample) begin
      @(posedge clk);
    end
    if (own_seen[index] == 0) begin
      fail($sformatf("no record of packet %0d", index));
    end
  endtask

  // reset runs
  task automatic run_resets();
    int unit_a;
    int unit_b;
    int unit_c;
    int channel_a;
    int channel_b;
    int channel_c;
    int threshold;
    longint quarter;
    int packet_0;
    int packet_1;
    int packet_3;
    int packet_4;
    int packet_5;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] connection_address;
    bit error;
    logic [31:0] first_data;
    bit first_error;
    bit started_in_reset;
    bit completing;
    realtime start_time;
    realtime assert_time;
    int offset;
    int cycles;

    generator_on = 1'b1;

    // both resets at power on, access in the first cycle after
    #(1.0);
    presetn = 1'b0;
    assert_core_reset();
    #(1.0);
    monitors_on = 1'b1;
    #(reset_hold);
    apb_sync();
    presetn = 1'b1;
    release_core_reset();
    apb_setup(1'b0, REG_ID, 32'h0);
    apb_complete(first_data, first_error);
    read_unit_count();
    expect_either("first access after both resets", first_data, first_error, id_value());

    unit_a = random_range(0, units - 1);
    unit_b = random_range(0, units - 1);
    unit_c = random_range(0, units - 1);
    channel_a = random_range(0, 39);
    channel_b = random_range(0, 39);
    channel_c = random_range(0, 39);
    threshold = random_range(2, 6);
    connection_address = random32();
    note($sformatf("units %0d %0d %0d on channels %0d %0d %0d, threshold %0d", unit_a, unit_b, unit_c, channel_a, channel_b, channel_c, threshold));

    // no record in the first 40 symbols after a unit write
    write_register(REG_THRESHOLD, 32'(threshold));
    threshold_setting = threshold;
    write_register(REG_CAP_LEN, 32'd1);
    cap_length_setting = 1;
    quarter = plan_quarter(38);
    packet_0 = own_add(aligned_start(quarter, 38), channel_a, ADVERTISING_ADDRESS, unit_a, 0, 1, random_range(0, 255));
    packet_1 = own_add(own_end(packet_0) + random_range(0, 399), channel_a, ADVERTISING_ADDRESS, unit_a, 1, 1, random_range(0, 255));
    restart_unit(unit_a, unit_config(channel_a, 0, 1'b1), quarter);

    // presetn alone while the core captures
    wait_clock((own_address_end(packet_1) + 8 * SYMBOL_SAMPLES) / 4);
    ready_mode = 1;
    old_value = 32'h0;
    for (int cycle = 0; cycle <= 6; cycle++) begin
      new_value = random32();
      apb_sync();
      apb_setup(1'b1, REG_AA3, new_value);
      completing = 1'b0;
      for (int step = 0; step < cycle; step++) begin
        @(posedge pclk);
        #(pclk_drive);
        if (completing) begin
          apb_idle();
          completing = 1'b0;
        end else if (psel) begin
          penable = 1'b1;
        end
        completing = psel && penable && pready;
      end
      presetn = 1'b0;
      apb_idle();
      #(reset_hold);
      presetn = 1'b1;
      apb_sync();
      apb_setup(1'b0, REG_AA3, 32'h0);
      apb_complete(data, error);
      if (error || (data != old_value && data != new_value)) begin
        fail($sformatf("AA3 after presetn in transfer cycle %0d: %08x (error %0d), expected %08x or %08x", cycle, data, error, old_value, new_value));
      end
      write_register(REG_AA3, new_value);
      expect_register(REG_AA3, new_value, "AA3 after presetn");
      old_value = new_value;
    end
    for (int lead = -2; lead <= 2; lead++) begin
      apb_sync();
      fork
        begin
          presetn = 1'b0;
          #(reset_hold);
          presetn = 1'b1;
        end
        begin
          repeat (4 + lead) apb_sync();
          apb_setup(1'b0, REG_THRESHOLD, 32'h0);
          apb_complete(data, error);
        end
      join
      if (error || data != 32'(threshold)) begin
        fail($sformatf("transfer %0d cycles from presetn rising: %08x (error %0d), expected %08x", lead, data, error, threshold));
      end
    end

    // record of packet 1, cut after two words by rst_n
    cycles = 0;
    while (!cap_valid && cycles < 100 * SYMBOL_SAMPLES) begin
      @(posedge clk);
      cycles++;
    end
    if (!cap_valid) begin
      fail("no record after presetn alone");
    end
    ready_budget = 2;
    ready_mode = 0;
    while (ready_budget != 0 && cycles < 100 * SYMBOL_SAMPLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);

    // rst_n alone, swept over a transfer
    for (offset = -12; offset <= 24; offset++) begin
      apb_sync();
      start_time = $realtime;
      assert_time = start_time + 0.617 + real'(12 + offset) * clk_period;
      old_value = 32'(threshold_setting);
      fork
        begin
          #(assert_time - $realtime);
          assert_core_reset();
          #(reset_hold);
          release_core_reset();
        end
        begin
          repeat (3) apb_sync();
          started_in_reset = !rst_n;
          apb_setup(1'b0, REG_THRESHOLD, 32'h0);
          apb_complete(data, error);
          if (started_in_reset) begin
            if (!error || data != 32'h0) begin
              fail($sformatf("transfer in core reset: %08x (error %0d)", data, error));
            end
          end else begin
            expect_either($sformatf("transfer with rst_n at offset %0d", offset), data, error, old_value);
          end
        end
      join
      apb_sync();
      started_in_reset = ($realtime - core_release_time) < 3.0 * pclk_period;
      apb_setup(1'b0, REG_THRESHOLD, 32'h0);
      apb_complete(data, error);
      if (started_in_reset) begin
        expect_either("first access after rst_n", data, error, 32'd4);
      end else if (error || data != 32'd4) begin
        fail($sformatf("access %0.1f ns after rst_n rose: %08x (error %0d)", $realtime - core_release_time, data, error));
      end
      repeat (4) apb_sync();
      threshold = random_range(2, 6);
      write_register(REG_THRESHOLD, 32'(threshold));
      threshold_setting = threshold;
      expect_register(REG_THRESHOLD, 32'(threshold), "THRESHOLD after rst_n");
    end
    if (own_seen[packet_1] == 0) begin
      fail("no record of the packet captured across presetn");
    end

    // after a core reset
    ready_budget = -1;
    ready_mode = 2;
    write_register(REG_CAP_LEN, 32'd1);
    cap_length_setting = 1;
    write_register(REG_AA1, connection_address);
    quarter = plan_quarter(38);
    packet_3 = own_add(aligned_start(quarter, 38), channel_b, connection_address, unit_b, 0, 1, random_range(0, 255));
    packet_4 = own_add(own_end(packet_3) + random_range(0, 399), channel_b, connection_address, unit_b, 0, 1, random_range(0, 255));
    restart_unit(unit_b, unit_config(channel_b, 1, 1'b1), quarter);

    // both resets during a capture and a transfer
    wait_clock((own_address_end(packet_4) + 10 * SYMBOL_SAMPLES) / 4 - 4 * random_range(1, 5));
    apb_sync();
    apb_setup(1'b0, REG_ID, 32'h0);
    repeat (random_range(0, 2)) begin
      @(posedge pclk);
      #(pclk_drive);
      penable = 1'b1;
    end
    #(random_range(0, 39) * 1.0);
    presetn = 1'b0;
    assert_core_reset();
    apb_idle();
    #(reset_hold);
    presetn = 1'b1;
    release_core_reset();
    apb_setup(1'b0, REG_ID, 32'h0);
    apb_complete(data, error);
    expect_either("first access after both resets", data, error, id_value());
    repeat (4) apb_sync();
    expect_register(REG_THRESHOLD, 32'd4, "THRESHOLD after both resets");
    expect_register(REG_AA1, 32'h0, "AA1 after both resets");
    expect_register(REG_RECORDS, 32'h0, "RECORDS after both resets");

    // capture after both resets
    ready_mode = 0;
    write_register(REG_CAP_LEN, 32'd1);
    cap_length_setting = 1;
    quarter = plan_quarter(45);
    restart_unit(unit_c, unit_config(channel_c, 0, 1'b1), quarter);
    packet_5 = own_add(aligned_start(quarter, 45) + random_range(0, 99), channel_c, ADVERTISING_ADDRESS, unit_c, 1, 1, random_range(0, 255));
    wait_seen(packet_5, own_address_end(packet_5) + 60 * SYMBOL_SAMPLES);
    expect_register(REG_RECORDS, 32'd1, "RECORDS");
    expect_register(REG_DROP_BUSY, 32'd0, "DROP_BUSY");
    expect_register(REG_DROP_FULL, 32'd0, "DROP_FULL");
    expect_register(REG_ABORTS, 32'd0, "ABORTS");
    expect_register(REG_STORE_USED, 32'd0, "STORE_USED");
    for (int index = 0; index < own_count; index++) begin
      if (own_expect[index] == 1 && own_seen[index] != 1) begin
        fail($sformatf("packet %0d gave %0d records", index, own_seen[index]));
      end
    end

    // scan mode takes both resets straight from the ports
    write_register(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, 32'h1, "record enabled before the scan mode resets");
    scan_mode = 1'b1;
    repeat (2) apb_sync();

    // pclk stays stopped through both resets and clk through the release, because a register
    // that only a synchronizer's clock edge would clear then keeps its old state
    pclk_stopped = 1'b1;
    if (pclk) begin
      @(negedge pclk);
    end
    #(pclk_drive);
    presetn = 1'b0;
    assert_core_reset();
    irq_quiet = 1'b1;
    #(reset_hold);
    clk_stopped = 1'b1;
    if (clk) begin
      @(negedge clk);
    end
    #(clk_drive);
    if (irq || pready) begin
      fail($sformatf("irq %0d and pready %0d during the scan mode resets", irq, pready));
    end
    presetn = 1'b1;
    release_core_reset();
    #(clk_drive);
    pclk_stopped = 1'b0;

    // the core left reset with rst_n, so a transfer waits for clk instead of failing
    repeat (4) apb_sync();
    fork
      begin
        apb_setup(1'b0, REG_ID, 32'h0);
        apb_complete(data, error);
      end
      begin
        repeat (8) @(posedge pclk);
        clk_stopped = 1'b0;
      end
    join
    if (error || data != id_value()) begin
      fail($sformatf("ID after the scan mode resets with clk stopped: %08x (error %0d)", data, error));
    end
    expect_register(REG_THRESHOLD, 32'd4, "THRESHOLD after the scan mode resets");
    expect_register(REG_RECORDS, 32'h0, "RECORDS after the scan mode resets");
    expect_irq(1'b0, 32'h0, "after the scan mode resets");
  endtask

  // register runs
  logic [31:0] shadow [1024];
  logic [11:0] global_address [19];

  function automatic void register_info(input logic [11:0] address, output bit mapped, output logic [31:0] reset, output logic [31:0] mask);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    mapped = 1'b1;
    reset = 32'h0;
    mask = 32'h0;
    if (word >= REG_UNIT_CFG && word < REG_UNIT_CFG + 12'(4 * units)) begin
      mask = 32'hFFFF_3F07;
    end else begin
      case (word)
        REG_ID: reset = id_value();
        REG_STATUS, REG_IRQ_STATUS, REG_RECORDS, REG_DROP_BUSY, REG_DROP_FULL, REG_ABORTS, REG_TIME, REG_STORE_USED: reset = 32'h0;
        REG_THRESHOLD: begin
          reset = 32'd4;
          mask = 32'h3F;
        end
        REG_GATE: begin
          reset = 32'd96;
          mask = 32'hFFF;
        end
        REG_CAP_LEN: begin
          reset = 32'd11;
          mask = 32'h7F;
        end
        REG_DC_CTRL: begin
          reset = 32'h10A;
          mask = 32'h10F;
        end
        REG_IQ_COEF: mask = 32'h03FF_03FF;
        REG_AA0: begin
          reset = ADVERTISING_ADDRESS;
          mask = 32'hFFFF_FFFF;
        end
        REG_AA1, REG_AA2, REG_AA3: mask = 32'hFFFF_FFFF;
        REG_IRQ_ENABLE: mask = 32'hF;
        default: mapped = 1'b0;
      endcase
    end
  endfunction

  task automatic write_any(input logic [11:0] address, input logic [31:0] data);
    bit mapped;
    logic [31:0] reset;
    logic [31:0] mask;
    logic [31:0] unused;
    bit error;
    register_info(address, mapped, reset, mask);
    apb_transfer(1'b1, address, data, unused, error);
    if (error == mapped) begin
      fail($sformatf("write to %03x: pslverr %0d", address, error));
    end
    if (mapped && mask != 32'h0) begin
      shadow[address[11:2]] = data & mask;
    end
  endtask

  task automatic read_any(input logic [11:0] address, input string what);
    bit mapped;
    logic [31:0] reset;
    logic [31:0] mask;
    logic [31:0] data;
    bit error;
    longint served_after;
    register_info(address, mapped, reset, mask);
    served_after = core_now();
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (!mapped) begin
      if (!error || data != 32'h0) begin
        fail($sformatf("%s: unmapped %03x reads %08x with pslverr %0d", what, address, data, error));
      end
    end else if (error) begin
      fail($sformatf("%s: read of %03x with pslverr", what, address));
    end else if ({address[11:2], 2'b00} == REG_TIME) begin
      if (longint'(data) < served_after || longint'(data) > core_now()) begin
        fail($sformatf("%s: TIME %0d outside the transfer's cycles %0d to %0d", what, data, served_after, core_now()));
      end
    end else if (data != shadow[address[11:2]]) begin
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, data, shadow[address[11:2]]));
    end
  endtask

  task automatic read_all(input string what);
    for (int index = 0; index < 19; index++) begin
      read_any(global_address[index], what);
    end
    for (int unit = 0; unit < units; unit++) begin
      read_any(REG_UNIT_CFG + 12'(4 * unit), what);
    end
  endtask

  task automatic expect_irq(input logic level, input logic [31:0] status, input string what);
    repeat (6) apb_sync();
    if (irq !== level) begin
      fail($sformatf("%s: irq is %0d, expected %0d", what, irq, level));
    end
    expect_register(REG_IRQ_STATUS, status, what);
  endtask

  task automatic run_registers();
    bit mapped;
    logic [31:0] reset;
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] address_value;
    logic [11:0] unmapped [13];
    int unit_a;
    int unit_b;
    int channel;
    longint quarter;
    int packet_a;
    int packet_b;
    logic [31:0] config_a;

    generator_on = 1'b1;
    global_address = '{REG_ID, REG_STATUS, REG_THRESHOLD, REG_GATE, REG_CAP_LEN, REG_DC_CTRL, REG_IQ_COEF, REG_AA0, REG_AA1,
                       REG_AA2, REG_AA3, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_RECORDS, REG_DROP_BUSY, REG_DROP_FULL,
                       REG_ABORTS, REG_TIME, REG_STORE_USED};
    power_on_reset();
    repeat (4) apb_sync();
    read_unit_count();
    unmapped = '{12'h01C, 12'h050, 12'h054, 12'h0FC, REG_UNIT_CFG + 12'(4 * units), REG_UNIT_CFG + 12'(4 * units + 4),
                 12'h1A0, 12'h1FC, 12'h200, 12'h7FC, 12'h800, 12'hFFC, 12'h01F};
    for (int index = 0; index < 1024; index++) begin
      register_info(12'(4 * index), mapped, reset, mask);
      shadow[index] = reset;
    end

    // reset values and time
    read_all("reset value");
    for (int index = 0; index < 4; index++) begin
      read_any(REG_TIME, "TIME");
    end

    // unmapped addresses and ignored address bits
    for (int index = 0; index < 13; index++) begin
      read_any(unmapped[index], "unmapped read");
      write_any(unmapped[index], 32'hFFFF_FFFF);
    end
    read_any(12'h00B, "THRESHOLD at byte address 00B");
    write_any(12'h00E, 32'd33);
    read_any(REG_GATE, "GATE written at byte address 00E");

    // read-only registers ignore writes
    write_any(REG_ID, 32'hFFFF_FFFF);
    write_any(REG_STATUS, 32'hFFFF_FFFF);
    write_any(REG_RECORDS, 32'hFFFF_FFFF);
    write_any(REG_DROP_BUSY, 32'hFFFF_FFFF);
    write_any(REG_DROP_FULL, 32'hFFFF_FFFF);
    write_any(REG_ABORTS, 32'hFFFF_FFFF);
    write_any(REG_TIME, 32'hFFFF_FFFF);
    write_any(REG_STORE_USED, 32'hFFFF_FFFF);
    write_any(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    read_all("after unmapped and read-only writes");

    // every writable bit, units disabled
    for (int index = 2; index < 19; index++) begin
      write_any(global_address[index], 32'hFFFF_FFFF);
    end
    for (int unit = 0; unit < units; unit++) begin
      write_any(REG_UNIT_CFG + 12'(4 * unit), 32'hFFFF_FFFE);
    end
    read_all("all ones");
    for (int index = 2; index < 19; index++) begin
      write_any(global_address[index], random32());
    end
    for (int unit = 0; unit < units; unit++) begin
      write_any(REG_UNIT_CFG + 12'(4 * unit), random32() & 32'hFFFF_FFFE);
    end
    read_all("distinct values");

    // every unit enabled on a silent input, then defaults
    for (int index = 2; index < 19; index++) begin
      register_info(global_address[index], mapped, reset, mask);
      write_any(global_address[index], reset);
    end
    for (int unit = 0; unit < units; unit++) begin
      write_any(REG_UNIT_CFG + 12'(4 * unit), {16'h0000, 2'b00, 6'(unit), 5'b00000, 2'(unit % 4), 1'b1});
    end
    read_all("units enabled");
    for (int unit = 0; unit < units; unit++) begin
      write_any(REG_UNIT_CFG + 12'(4 * unit), 32'h0);
    end
    read_all("defaults");

    // record, busy drop and abort on one channel
    unit_a = random_range(0, units - 2);
    unit_b = random_range(unit_a + 1, units - 1);
    channel = random_range(0, 39);
    address_value = random32();
    note($sformatf("units %0d and %0d on channel %0d, access address %08x", unit_a, unit_b, channel, address_value));
    write_any(REG_AA2, address_value);
    config_a = unit_config(channel, 2, 1'b1);
    quarter = plan_quarter(45);
    restart_unit(unit_a, config_a, quarter);
    quarter = plan_quarter(45);
    restart_unit(unit_b, unit_config(channel, 2, 1'b1), quarter);
    shadow[(REG_UNIT_CFG >> 2) + unit_a] = config_a;
    shadow[(REG_UNIT_CFG >> 2) + unit_b] = unit_config(channel, 2, 1'b1);
    packet_a = own_add(aligned_start(quarter, 45) + random_range(0, 99), channel, address_value, unit_a, 1, 2, random_range(0, 3));
    packet_b = own_add(own_end(packet_a) + random_range(0, 399), channel, address_value, unit_a, 0, 2, random_range(0, 3));
    wait_clock((own_address_end(packet_a) + 12 * SYMBOL_SAMPLES) / 4);
    expect_register(REG_STATUS, {18'h0, 6'(unit_a), 8'h01}, "STATUS during a capture");
    read_register(REG_STORE_USED, data);
    if (data == 32'h0 || data > 32'd13) begin
      fail($sformatf("STORE_USED %0d during a capture", data));
    end
    wait_seen(packet_a, own_address_end(packet_a) + 90 * SYMBOL_SAMPLES);
    repeat (4) apb_sync();
    read_register(REG_STATUS, data);
    if (data[1:0] != 2'b00) begin
      fail($sformatf("STATUS after the record reads %08x", data));
    end
    expect_register(REG_STORE_USED, 32'h0, "STORE_USED after the record");
    expect_register(REG_RECORDS, 32'd1, "RECORDS");
    expect_register(REG_DROP_BUSY, 32'd1, "DROP_BUSY");
    expect_irq(1'b0, 32'h3, "record and drop");
    wait_clock((own_address_end(packet_b) + 12 * SYMBOL_SAMPLES) / 4);
    expect_register(REG_STATUS, {18'h0, 6'(unit_a), 8'h01}, "STATUS during the second capture");
    write_any(REG_UNIT_CFG + 12'(4 * unit_a), config_a);
    repeat (4) apb_sync();
    read_register(REG_STATUS, data);
    if (data[1:0] != 2'b00) begin
      fail($sformatf("STATUS after the abort reads %08x", data));
    end
    expect_register(REG_STORE_USED, 32'h0, "STORE_USED after the abort");
    expect_register(REG_ABORTS, 32'd1, "ABORTS");
    expect_register(REG_DROP_BUSY, 32'd2, "DROP_BUSY");
    expect_register(REG_RECORDS, 32'd1, "RECORDS after the abort");
    expect_register(REG_DROP_FULL, 32'd0, "DROP_FULL");

    // interrupt enables and write-one-to-clear
    expect_irq(1'b0, 32'hB, "events, no enable");
    write_any(REG_IRQ_ENABLE, 32'h4);
    expect_irq(1'b0, 32'hB, "enable of a clear bit");
    write_any(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, 32'hB, "record enabled");

    // presetn alone leaves the core's registers and brings irq back
    apb_sync();
    presetn = 1'b0;
    #(reset_hold);
    apb_sync();
    presetn = 1'b1;
    repeat (4) apb_sync();
    read_any(REG_IRQ_ENABLE, "IRQ_ENABLE after presetn");
    expect_irq(1'b1, 32'hB, "record enabled after presetn");
    write_any(REG_IRQ_STATUS, 32'h4);
    expect_irq(1'b1, 32'hB, "clear of a clear bit");
    write_any(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, 32'hA, "record cleared");
    write_any(REG_IRQ_ENABLE, 32'h8);
    expect_irq(1'b1, 32'hA, "abort enabled");
    write_any(REG_IRQ_STATUS, 32'hFFFF_FFF0);
    expect_irq(1'b1, 32'hA, "clear of unused bits");
    write_any(REG_IRQ_STATUS, 32'h8);
    expect_irq(1'b0, 32'h2, "abort cleared");
    write_any(REG_IRQ_ENABLE, 32'hF);
    expect_irq(1'b1, 32'h2, "all enabled");
    write_any(REG_IRQ_STATUS, 32'hF);
    expect_irq(1'b0, 32'h0, "all cleared");
    expect_register(REG_RECORDS, 32'd1, "RECORDS after clearing");
    expect_register(REG_DROP_BUSY, 32'd2, "DROP_BUSY after clearing");
    expect_register(REG_ABORTS, 32'd1, "ABORTS after clearing");
    if (records_received != 1) begin
      fail($sformatf("%0d records, expected 1", records_received));
    end
  endtask

  // own test sequence
  function automatic void clear_own_test();
    clear_scenario();
    own_count = 0;
    records_received = 0;
    record_fill = 0;
    ready_mode = 0;
    ready_budget = -1;
    irq_quiet = 1'b0;
  endfunction

  // the resets test ends in scan mode, which is left while both resets are asserted
  task automatic hold_resets();
    apb_sync();
    presetn = 1'b0;
    assert_core_reset();
    #(reset_hold);
    scan_mode = 1'b0;
  endtask

  task automatic play_own_test(input string name);
    deadline = $realtime + 2.0e6;

    // each test draws its seed's sequence from the start, as in a run of its own
    start_random();
    note($sformatf("%s test, seed %0d, pclk %0.3f ns", name, seed, pclk_period));
    if (name == "resets") begin
      run_resets();
    end else if (name == "registers") begin
      run_registers();
    end else begin
      fail($sformatf("%s cannot follow a resets or registers test", name));
    end
  endtask

  // a run may repeat its tests at a second seed and pclk period, each test from both resets
  task automatic run_own_tests();
    string names [$];
    load_tables();
    deadline = $realtime + 2.0e6;
    fork
      watchdog();
    join_none
    names.push_back(test_name);
    if (next_test != "") begin
      names.push_back(next_test);
    end
    for (int step = 0; step < (second_given ? 2 : 1) * names.size(); step++) begin
      if (step > 0) begin
        hold_resets();
        clear_own_test();
      end
      if (step == names.size()) begin
        seed = second_seed;
        seed_given = 1'b1;
        pclk_period = second_pclk_period;
        set_drive_times();
      end
      play_own_test(names[step % names.size()]);
    end
    finish_run();
  endtask

  // main
  initial begin
    string text;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("then=%s", next_test)) begin
      next_test = "";
    end
    if ($value$plusargs("cases=%s", text)) begin
      cases_folder = text;
    end
    if (cases_folder.len() > 0 && cases_folder.getc(cases_folder.len() - 1) != "/") begin
      cases_folder = {cases_folder, "/"};
    end
    seed_given = $value$plusargs("seed=%d", seed);
    second_given = $value$plusargs("second_seed=%d", second_seed);
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period = text.atoreal();
    end
    if ($value$plusargs("pclk_ns=%s", text)) begin
      pclk_period = text.atoreal();
    end
    second_pclk_period = pclk_period;
    if ($value$plusargs("second_pclk_ns=%s", text)) begin
      second_pclk_period = text.atoreal();
    end
    if (clk_period <= 0.0 || pclk_period <= 0.0 || second_pclk_period <= 0.0) begin
      fail("clock period not positive");
      finish_run();
    end
    set_drive_times();
    start_random();
    note($sformatf("test %s seed %0d clk %0.3f ns pclk %0.3f ns cases %s", test_name, seed, clk_period, pclk_period, cases_folder));
    for (int unit = 0; unit < MAX_UNITS; unit++) begin
      restart_bound[unit] = 64'h7FFF_FFFF_FFFF;
    end

    fork
      forever begin
        #(0.5 * clk_period);
        if (clk || !clk_stopped) begin
          clk = ~clk;
        end
      end
      begin
        #(pclk_phase);
        forever begin
          if (pclk || !pclk_stopped) begin
            pclk = ~pclk;
          end
          #(0.5 * pclk_period);
        end
      end
      clock_side();
    join_none

    if (test_name == "resets" || test_name == "registers") begin
      run_own_tests();
    end else if (test_name != "") begin
      run_scenario();
    end else begin
      fail("no +test given");
      finish_run();
    end
  end

endmodule
