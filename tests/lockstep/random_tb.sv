`timescale 1ns / 1ps

module lockstep_random_tb;

  localparam int UNITS = 32;
  localparam int SYMBOL_SAMPLES = 400;
  localparam int PULSE_SAMPLES = 1200;
  localparam int MAX_BITS = 40 + 32 * 16;
  localparam int APB_WAIT_LIMIT = 64;

  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_GATE = 12'h00C;
  localparam logic [11:0] REG_CAP_LEN = 12'h010;
  localparam logic [11:0] REG_DC_CTRL = 12'h014;
  localparam logic [11:0] REG_IQ_COEF = 12'h018;
  localparam logic [11:0] REG_AA0 = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] REG_UNIT_CFG = 12'h100;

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
  logic [15:0] scan_in = '0;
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
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  int seed = 1;
  longint cycles = 200000;
  int apb_gap = 2000;
  bit trace = 1'b0;
  string cases_folder = "tests/cases/";
  real clk_period = 10.0;
  real pclk_period = 40.0;
  real clk_drive = 2.0;
  real pclk_drive = 4.0;
  longint clock_count = 0;
  bit stimulus_on = 1'b1;
  bit core_in_reset = 1'b0;
  bit reconfigure = 1'b0;
  bit settings_read = 1'b0;

  // independent streams, so that the order of processes within a time step changes no draw
  logic [63:0] adc_state;
  logic [63:0] apb_state;
  logic [63:0] ready_state;
  logic [63:0] reset_state;

  function automatic logic [31:0] draw(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function automatic int draw_range(inout logic [63:0] state, input int low, input int high);
    return low + int'(draw(state) % 32'(high - low + 1));
  endfunction

  // activity counts
  int writes = 0;
  int reads = 0;
  int read_errors = 0;
  int unit_writes = 0;
  int enable_changes = 0;
  int global_writes = 0;
  int writes_during_packets = 0;
  int apb_timeouts = 0;
  int packets = 0;
  int records = 0;
  int stream_words = 0;
  int irq_rises = 0;
  int core_resets = 0;
  int apb_resets = 0;

  // shadow of the configuration, for aiming packets at units
  logic [31:0] unit_shadow [UNITS];
  logic [31:0] address_shadow [4];

  // test signal
  logic [23:0] sincos [0:1023];
  logic [31:0] pulse [0:PULSE_SAMPLES-1];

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
    return 2406 + 2 * channel;
  endfunction

  function automatic logic [31:0] channel_increment(input int channel);
    return 32'($rtoi((real'(rf_channel_mhz(channel) - 2441) * 4294967296.0 / 400.0) + (rf_channel_mhz(channel) >= 2441 ? 0.5 : -0.5)));
  endfunction

  function automatic logic [15:0] channel_center(input int channel);
    return 16'($rtoi(real'(rf_channel_mhz(channel) - 2441) * 163.84 + (rf_channel_mhz(channel) >= 2441 ? 0.5 : -0.5)));
  endfunction

  function automatic logic [31:0] unit_config(input int channel, input int select, input bit enable);
    return {channel_center(channel), 2'b00, 6'(channel), 5'b00000, 2'(select), enable};
  endfunction

  // packet generator
  bit packet_bits [MAX_BITS];
  int packet_length = 0;
  longint packet_start = 0;
  longint packet_stop = 0;
  logic [31:0] packet_increment = '0;
  logic [31:0] phase = '0;
  int noise = 0;
  int dc_i = 0;
  int dc_q = 0;
  bit packet_on = 1'b0;

  function automatic void new_packet(input longint start);
    int unit;
    int channel;
    logic [31:0] address;
    int words;
    int length_field;
    logic [6:0] whitening;
    bit data_bit;
    unit = draw_range(adc_state, 0, UNITS - 1);
    for (int step = 0; step < UNITS && !unit_shadow[unit][0]; step++) begin
      unit = (unit + 1) % UNITS;
    end
    channel = int'(unit_shadow[unit][13:8]);
    if (channel > 39 || draw_range(adc_state, 0, 9) == 0) begin
      channel = draw_range(adc_state, 0, 39);
    end
    address = address_shadow[unit_shadow[unit][2:1]];
    if (draw_range(adc_state, 0, 9) == 0) begin
      address = draw(adc_state);
    end
    words = draw_range(adc_state, 1, 4);
    packet_length = 40 + 32 * words;
    for (int index = 0; index < 8; index++) begin
      packet_bits[index] = (index % 2 == 1) ? !address[0] : address[0];
    end
    for (int index = 0; index < 32; index++) begin
      packet_bits[8 + index] = address[index];
    end

    // whitened pdu, whose length field mostly fits the payload sent
    length_field = draw_range(adc_state, 0, 3) == 0 ? draw_range(adc_state, 0, 255) : draw_range(adc_state, 0, 4 * words - 2);
    whitening = {channel[0], channel[1], channel[2], channel[3], channel[4], channel[5], 1'b1};
    for (int index = 0; index < packet_length - 40; index++) begin
      if (index >= 8 && index < 16) begin
        data_bit = length_field[index - 8];
      end else begin
        data_bit = 1'(draw(adc_state));
      end
      packet_bits[40 + index] = data_bit ^ whitening[6];
      whitening = {whitening[5], whitening[4], whitening[3] ^ whitening[6], whitening[2], whitening[1], whitening[0], whitening[6]};
    end
    packet_increment = channel_increment(channel);
    packet_start = start;
    packet_stop = start + longint'(SYMBOL_SAMPLES) * longint'(packet_length + 2);
    noise = draw_range(adc_state, 0, 7) == 0 ? draw_range(adc_state, 0, 40) : draw_range(adc_state, 0, 6);
    dc_i = draw_range(adc_state, -20, 20);
    dc_q = draw_range(adc_state, -20, 20);
    phase = draw(adc_state);
    packets++;
    if (trace) begin
      $display("packet %0d at cycle %0d: unit %0d channel %0d address %08x words %0d length %0d noise %0d",
               packets, start / 4, unit, channel, address, words, length_field, noise);
    end
  endfunction

  function automatic logic [9:0] sample_value(input int value);
    int noisy;
    noisy = value;
    if (noise > 0) begin
      noisy = noisy + draw_range(adc_state, -noise, noise);
    end
    if (noisy > 511) begin
      noisy = 511;
    end else if (noisy < -512) begin
      noisy = -512;
    end
    return 10'(noisy);
  endfunction

  function automatic void next_sample(input longint sample, output logic [9:0] in_phase, output logic [9:0] quadrature);
    int offset;
    int symbol;
    logic [31:0] increment;
    logic [23:0] entry;
    if (!packet_on && sample >= packet_start) begin
      packet_on = 1'b1;
    end
    if (!packet_on) begin
      in_phase = sample_value(dc_i);
      quadrature = sample_value(dc_q);
      return;
    end
    offset = int'(sample - packet_start);
    entry = sincos[phase[31:22]];
    in_phase = sample_value(int'($signed(entry[21:12])) + dc_i);
    quadrature = sample_value(int'($signed(entry[9:0])) + dc_q);
    increment = packet_increment;
    symbol = offset / SYMBOL_SAMPLES;
    for (int bit_index = symbol - 2; bit_index <= symbol; bit_index++) begin
      if (bit_index >= 0 && bit_index < packet_length) begin
        if (packet_bits[bit_index]) begin
          increment = increment + pulse[offset - SYMBOL_SAMPLES * bit_index];
        end else begin
          increment = increment - pulse[offset - SYMBOL_SAMPLES * bit_index];
        end
      end
    end
    phase = phase + increment;
    if (sample + 1 >= packet_stop) begin
      packet_on = 1'b0;
      new_packet(packet_stop + longint'(draw_range(adc_state, 0, 3) == 0 ? draw_range(adc_state, 0, 2000)
                                                                         : draw_range(adc_state, 2000, 20000)));
    end
  endfunction

  // invalid spans
  longint invalid_until = 0;

  function automatic void drive_converter();
    logic [9:0] in_phase;
    logic [9:0] quadrature;
    bit valid;
    longint next_clock;
    next_clock = clock_count + 1;
    if (next_clock >= invalid_until && draw_range(adc_state, 0, 19999) == 0) begin
      invalid_until = next_clock + longint'(draw_range(adc_state, 1, 300));
    end
    valid = next_clock >= invalid_until;
    for (int lane = 0; lane < 4; lane++) begin
      next_sample(4 * next_clock + longint'(lane), in_phase, quadrature);
      if (!valid) begin
        in_phase = 10'(draw(adc_state));
        quadrature = 10'(draw(adc_state));
      end
      adc_i[10 * lane +: 10] = in_phase;
      adc_q[10 * lane +: 10] = quadrature;
    end
    adc_valid = valid;
  endfunction

  // clocks
  initial begin
    forever begin
      #(clk_period / 2.0) clk = !clk;
    end
  end

  initial begin
    wait (settings_read);
    #(3.217 + real'(seed % 7));
    forever begin
      #(pclk_period / 2.0) pclk = !pclk;
    end
  end

  // converter and stream side
  int ready_mode = 0;
  int ready_left = 0;

  always @(posedge clk) begin
    clock_count <= clock_count + 1;
    if (cap_valid === 1'b1 && cap_ready) begin
      stream_words++;
      if (cap_last === 1'b1) begin
        records++;
      end
    end
  end

  initial begin
    @(posedge clk);
    forever begin
      @(posedge clk);
      #(clk_drive);
      if (stimulus_on) begin
        drive_converter();
      end else begin
        adc_i = '0;
        adc_q = '0;
        adc_valid = 1'b0;
      end
      scan_in = 16'(draw(ready_state));

      // stream sink: ready throughout, at random, or stalled
      if (ready_left == 0) begin
        ready_mode = draw_range(ready_state, 0, 9);
        ready_left = ready_mode == 0 ? draw_range(ready_state, 100, 6000) : draw_range(ready_state, 50, 3000);
      end
      ready_left--;
      if (!stimulus_on || ready_mode >= 5) begin
        cap_ready = 1'b1;
      end else if (ready_mode == 0) begin
        cap_ready = 1'b0;
      end else begin
        cap_ready = 1'(draw(ready_state));
      end
    end
  end

  logic irq_before = 1'b0;

  always @(posedge pclk) begin
    if (irq === 1'b1 && !irq_before) begin
      irq_rises++;
    end
    irq_before <= irq === 1'b1;
  end

  // apb
  logic [31:0] last_read;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    #(pclk_drive);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : draw(apb_state);
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #(pclk_drive);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        apb_timeouts++;
        break;
      end
    end
    last_read = prdata;
    if (!write && pslverr === 1'b1) begin
      read_errors++;
    end
    #(pclk_drive);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'(draw(apb_state));
    pwdata = draw(apb_state);
    if (write) begin
      writes++;
    end else begin
      reads++;
    end
    if (packet_on) begin
      writes_during_packets += write;
    end
  endtask

  function automatic int random_channel();
    return draw_range(apb_state, 0, 39);
  endfunction

  task automatic write_unit(input int unit, input logic [31:0] value);
    if (value[0] != unit_shadow[unit][0]) begin
      enable_changes++;
    end
    apb_transfer(1'b1, REG_UNIT_CFG + 12'(4 * unit), value);
    unit_shadow[unit] = value;
    unit_writes++;
  endtask

  task automatic random_write();
    int choice;
    int unit;
    logic [31:0] value;
    choice = draw_range(apb_state, 0, 99);
    if (choice < 40) begin
      unit = draw_range(apb_state, 0, UNITS - 1);
      value = unit_shadow[unit];
      case (draw_range(apb_state, 0, 5))
        0: value[0] = !value[0];
        1: value = unit_config(random_channel(), draw_range(apb_state, 0, 3), draw_range(apb_state, 0, 4) != 0);
        2: value[2:1] = 2'(draw(apb_state));
        3: value = draw(apb_state);
        4: value[31:16] = value[31:16] + 16'(draw_range(apb_state, -20, 20));
        default: ;
      endcase
      write_unit(unit, value);
    end else if (choice < 50) begin
      value = draw_range(apb_state, 0, 9) == 0 ? draw(apb_state) : 32'(draw_range(apb_state, 0, 8));
      apb_transfer(1'b1, REG_THRESHOLD, value);
      global_writes++;
    end else if (choice < 56) begin
      value = draw_range(apb_state, 0, 9) == 0 ? draw(apb_state) : 32'(draw_range(apb_state, 40, 200));
      apb_transfer(1'b1, REG_GATE, value);
      global_writes++;
    end else if (choice < 64) begin
      apb_transfer(1'b1, REG_CAP_LEN, draw_range(apb_state, 0, 1) == 0 ? draw(apb_state) : 32'(draw_range(apb_state, 0, 20)));
      global_writes++;
    end else if (choice < 69) begin
      value = draw_range(apb_state, 0, 3) == 0 ? draw(apb_state) : {23'd0, 1'(draw(apb_state)), 4'd0, 4'(draw_range(apb_state, 6, 12))};
      apb_transfer(1'b1, REG_DC_CTRL, value);
      global_writes++;
    end else if (choice < 73) begin
      value = draw_range(apb_state, 0, 2) == 0 ? draw(apb_state)
            : {6'd0, 10'(draw_range(apb_state, -30, 30)), 6'd0, 10'(draw_range(apb_state, -30, 30))};
      apb_transfer(1'b1, REG_IQ_COEF, value);
      global_writes++;
    end else if (choice < 80) begin
      unit = draw_range(apb_state, 0, 3);
      value = draw(apb_state);
      apb_transfer(1'b1, REG_AA0 + 12'(4 * unit), value);
      address_shadow[unit] = value;
      global_writes++;
    end else if (choice < 86) begin
      apb_transfer(1'b1, REG_IRQ_STATUS, draw(apb_state));
    end else if (choice < 92) begin
      apb_transfer(1'b1, REG_IRQ_ENABLE, draw(apb_state));
    end else if (choice < 96) begin
      apb_transfer(1'b1, 12'(4 * draw_range(apb_state, 0, 19)), draw(apb_state));
    end else begin
      apb_transfer(1'b1, 12'(draw(apb_state)), draw(apb_state));
    end
  endtask

  task automatic random_read();
    int choice;
    choice = draw_range(apb_state, 0, 9);
    if (choice < 6) begin
      apb_transfer(1'b0, 12'(4 * draw_range(apb_state, 0, 19)), '0);
    end else if (choice < 9) begin
      apb_transfer(1'b0, REG_UNIT_CFG + 12'(4 * draw_range(apb_state, 0, UNITS - 1)), '0);
    end else begin
      apb_transfer(1'b0, 12'(draw(apb_state)), '0);
    end
  endtask

  function automatic void clear_shadow();
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_shadow[unit] = '0;
    end
    address_shadow[0] = 32'h8E89_BED6;
    for (int index = 1; index < 4; index++) begin
      address_shadow[index] = '0;
    end
  endfunction

  // configuration like the bench's workload: every unit on a channel of its own
  task automatic configure();
    for (int unit = 0; unit < UNITS; unit++) begin
      write_unit(unit, unit_config(unit < 3 ? 37 + unit : unit - 3, 0, 1'b1));
    end
    for (int index = 1; index < 4; index++) begin
      address_shadow[index] = draw(apb_state);
      apb_transfer(1'b1, REG_AA0 + 12'(4 * index), address_shadow[index]);
    end
    apb_transfer(1'b1, REG_IRQ_ENABLE, 32'hF);
  endtask

  task automatic wait_cycles(input longint count);
    longint target;
    target = clock_count + count;
    while (clock_count < target) begin
      @(posedge clk);
    end
  endtask

  // the apb side runs until the end; resets come from their own process
  initial begin
    int wait_pclk;
    logic [31:0] counters [5];
    bit dense;
    longint stretch_end;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("apb_gap=%d", apb_gap));
    trace = $test$plusargs("trace");
    settings_read = 1'b1;
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    adc_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 32);
    apb_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    ready_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 16);
    reset_state = 64'hA076_1D64_78BD_642F ^ (64'(seed) << 8);
    clear_shadow();
    $readmemh({cases_folder, "sincos.hex"}, sincos);
    $readmemh({cases_folder, "pulse.hex"}, pulse);
    if ($isunknown(sincos[1023]) || $isunknown(pulse[PULSE_SAMPLES - 1])) begin
      $fatal(1, "cannot read the test signal tables from %s", cases_folder);
    end
    new_packet(4 * 3000);
    $display("random run: seed %0d, %0d cycles, pclk %0.2f ns", seed, cycles, pclk_period);

    rst_n = 1'b0;
    presetn = 1'b0;
    #160.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    configure();

    dense = 1'b0;
    stretch_end = clock_count + 20000;
    while (clock_count < cycles) begin
      // stretches of dense writes between calm ones, in which captures can complete
      if (clock_count >= stretch_end) begin
        dense = !dense;
        stretch_end = clock_count + longint'(dense ? draw_range(apb_state, 3000, 20000) : draw_range(apb_state, 20000, 80000));

        // a calm stretch mostly starts with a threshold that matches packets, not noise
        if (!dense && draw_range(apb_state, 0, 3) != 0) begin
          apb_transfer(1'b1, REG_THRESHOLD, 32'(draw_range(apb_state, 0, 6)));
          global_writes++;
        end
      end
      wait_pclk = dense ? draw_range(apb_state, 0, 30) : draw_range(apb_state, 100, apb_gap);
      repeat (wait_pclk) @(posedge pclk);
      if (core_in_reset) begin
        continue;
      end

      // a core reset clears the configuration, so the units are set up again
      if (reconfigure) begin
        reconfigure = 1'b0;
        clear_shadow();
        configure();
      end
      if (draw_range(apb_state, 0, 9) < 7) begin
        random_write();
      end else begin
        random_read();
      end
    end
    stimulus_on = 1'b0;

    // drain what the store holds
    wait_cycles(20000);
    for (int index = 0; index < 5; index++) begin
      apb_transfer(1'b0, (index < 4 ? 12'h038 + 12'(4 * index) : 12'h04C), '0);
      counters[index] = last_read;
    end
    $display("RECORDS %0d, DROP_BUSY %0d, DROP_FULL %0d, ABORTS %0d, STORE_USED %0d", counters[0], counters[1], counters[2],
             counters[3], counters[4]);
    $display("writes %0d (unit %0d, enable changes %0d, global %0d, during packets %0d), reads %0d (%0d with pslverr)",
             writes, unit_writes, enable_changes, global_writes, writes_during_packets, reads, read_errors);
    $display("packets %0d, records %0d, stream words %0d, irq rises %0d, core resets %0d, apb resets %0d, apb timeouts %0d",
             packets, records, stream_words, irq_rises, core_resets, apb_resets, apb_timeouts);
    $display("FIGURE cycles %0d", clock_count);

    // the stimulus must reach the capture path and the configuration, or the comparison shows little
    if (records < 5 || unit_writes < 50 || enable_changes < 5 || global_writes < 20 || reads < 20 || irq_rises < 1) begin
      $display("RANDOM FAIL: too little activity");
    end else begin
      $display("RANDOM PASS");
    end
    $finish;
  end

  // a core reset and an apb reset at random points of the run
  initial begin
    longint core_reset_at;
    longint apb_reset_at;
    @(posedge presetn);
    core_reset_at = longint'(draw_range(reset_state, 30, 70)) * cycles / 100;
    apb_reset_at = longint'(draw_range(reset_state, 20, 80)) * cycles / 100;
    fork
      begin
        wait_cycles(core_reset_at);
        core_in_reset = 1'b1;
        #(clk_drive);
        rst_n = 1'b0;
        wait_cycles(longint'(draw_range(reset_state, 1, 40)));
        #(clk_drive);
        rst_n = 1'b1;
        core_resets++;
        reconfigure = 1'b1;
        wait_cycles(100);
        core_in_reset = 1'b0;
      end
      begin
        wait_cycles(apb_reset_at);
        @(posedge pclk);
        #(pclk_drive + 1.0);
        presetn = 1'b0;
        repeat (draw_range(reset_state, 1, 8)) @(posedge pclk);
        #(pclk_drive + 1.0);
        presetn = 1'b1;
        apb_resets++;
      end
    join
  end

endmodule
