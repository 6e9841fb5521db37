
module apb_bridge_tb;
  import upland_rx_pkg::*;

  localparam int N_UNITS = 40;
  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 39.7;
  localparam real RESET_LENGTH = 4 * 40.0;

  logic clk;
  logic pclk;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic core_rst_n;
  logic apb_rst_n;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  logic request;
  logic [9:0] request_addr;
  logic [31:0] request_wdata;
  logic request_write;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;
  logic irq_level;

  logic [5:0] threshold;
  logic [11:0] gate_limit;
  logic [6:0] capture_length;
  logic [3:0] dc_shift;
  logic dc_enable;
  logic [9:0] iq_gain;
  logic [9:0] iq_phase;
  logic [4*32-1:0] access_address;
  logic [N_UNITS-1:0] unit_enable;
  logic [N_UNITS*2-1:0] unit_aa_select;
  logic [N_UNITS*6-1:0] unit_channel;
  logic [N_UNITS*16-1:0] unit_center;
  logic [N_UNITS-1:0] unit_write;
  logic [31:0] cycle_count;

  logic event_commit = 1'b0;
  logic [1:0] event_drop_busy = '0;
  logic event_drop_full = 1'b0;
  logic event_abort = 1'b0;

  initial clk = 1'b0;
  initial pclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #13.3;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  reset_sync u_core_reset (.clk(clk), .rst_in(rst_n), .scan_mode(1'b0), .rst_out(core_rst_n));
  reset_sync u_apb_reset (.clk(pclk), .rst_in(presetn), .scan_mode(1'b0), .rst_out(apb_rst_n));

  apb_bridge u_apb_bridge (
    .pclk(pclk), .presetn(apb_rst_n), .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .core_reset_n(core_rst_n), .irq_level(irq_level), .request(request), .request_addr(request_addr),
    .request_wdata(request_wdata), .request_write(request_write), .acknowledge(acknowledge),
    .response_rdata(response_rdata), .response_error(response_error)
  );

  regfile #(.N_UNITS(N_UNITS)) u_regfile (
    .clk(clk), .rst_n(core_rst_n), .request(request), .request_addr(request_addr),
    .request_wdata(request_wdata), .request_write(request_write), .acknowledge(acknowledge),
    .response_rdata(response_rdata), .response_error(response_error), .threshold(threshold),
    .gate_limit(gate_limit), .capture_length(capture_length), .dc_shift(dc_shift), .dc_enable(dc_enable),
    .iq_gain(iq_gain), .iq_phase(iq_phase), .access_address(access_address), .unit_enable(unit_enable),
    .unit_aa_select(unit_aa_select), .unit_channel(unit_channel), .unit_center(unit_center),
    .unit_write(unit_write), .cycle_count(cycle_count), .irq_level(irq_level),
    .event_commit(event_commit), .event_drop_busy(event_drop_busy), .event_drop_full(event_drop_full),
    .event_abort(event_abort), .capture_open(1'b1), .capture_unit(6'd37), .store_used(12'd1234),
    .store_committed_nonempty(1'b1)
  );

  int errors = 0;
  int transfers = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // pready low whenever the bridge is in reset, and never two cycles long
  logic pready_before = 1'b0;

  always @(negedge pclk) begin
    if (started && !apb_rst_n && pready) begin
      fail("pready high in reset");
    end
    if (pready && pready_before) begin
      fail("pready high two cycles");
    end
    pready_before = pready;
  end

  // unit_write: one cycle, one unit, fields change after it
  logic [N_UNITS-1:0] write_before = '0;
  logic [N_UNITS*25-1:0] fields_before;
  logic [N_UNITS*25-1:0] fields_now;
  int unit_writes = 0;

  always_comb begin
    for (int unit = 0; unit < N_UNITS; unit++) begin
      fields_now[unit*25 +: 25] = {unit_center[unit*16 +: 16], unit_channel[unit*6 +: 6], unit_aa_select[unit*2 +: 2], unit_enable[unit]};
    end
  end

  bit started = 1'b0;

  always @(negedge clk) begin
    if (core_rst_n && started) begin
      if ($countones(unit_write) > 1) begin
        fail("several unit_write bits");
      end
      if ((unit_write & write_before) != '0) begin
        fail("unit_write longer than one cycle");
      end
      for (int unit = 0; unit < N_UNITS; unit++) begin
        if (fields_now[unit*25 +: 25] != fields_before[unit*25 +: 25] && !write_before[unit]) begin
          fail($sformatf("unit %0d fields changed without a write in the cycle before", unit));
        end
      end
      unit_writes += $countones(unit_write);
    end
    write_before = core_rst_n ? unit_write : '0;
    fields_before = fields_now;
  end

  // apb master, with an optional cycle limit
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit completed);
    int waited;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    completed = 1'b0;
    while (!completed && waited < 200) begin
      @(negedge pclk);
      if (pready) begin
        completed = 1'b1;
        read_data = prdata;
        error = pslverr;
      end
      waited++;
    end
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    transfers++;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit want_error);
    logic [31:0] read_data;
    bit error;
    bit completed;
    access(1'b1, address, data, read_data, error, completed);
    if (!completed) begin
      fail($sformatf("write %03h hung", address));
    end else if (error !== want_error) begin
      fail($sformatf("write %03h pslverr %b", address, error));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] want, input bit want_error);
    logic [31:0] read_data;
    bit error;
    bit completed;
    access(1'b0, address, 32'h0, read_data, error, completed);
    if (!completed) begin
      fail($sformatf("read %03h hung", address));
    end else if (error !== want_error || read_data !== want) begin
      fail($sformatf("read %03h gave %08h err %b, expected %08h err %b", address, read_data, error, want, want_error));
    end
  endtask

  task automatic pulse_event(input int which, input int count);
    @(posedge clk);
    #1;
    case (which)
      0: event_commit = 1'b1;
      1: event_drop_busy = 2'(count);
      2: event_drop_full = 1'b1;
      default: event_abort = 1'b1;
    endcase
    @(posedge clk);
    #1;
    event_commit = 1'b0;
    event_drop_busy = '0;
    event_drop_full = 1'b0;
    event_abort = 1'b0;
  endtask

  task automatic check_reset_values();
    check_register(12'h000, 32'h5552_0128, 1'b0);
    check_register(12'h004, {18'b0, 6'd37, 6'b0, 2'b11}, 1'b0);
    check_register(12'h008, 32'd4, 1'b0);
    check_register(12'h00C, 32'd96, 1'b0);
    check_register(12'h010, 32'd11, 1'b0);
    check_register(12'h014, 32'h10A, 1'b0);
    check_register(12'h018, 32'h0, 1'b0);
    check_register(12'h020, 32'h8E89_BED6, 1'b0);
    check_register(12'h024, 32'h0, 1'b0);
    check_register(12'h02C, 32'h0, 1'b0);
    check_register(12'h030, 32'h0, 1'b0);
    check_register(12'h034, 32'h0, 1'b0);
    check_register(12'h038, 32'h0, 1'b0);
    check_register(12'h044, 32'h0, 1'b0);
    check_register(12'h04C, 32'd1234, 1'b0);
    check_register(12'h100, 32'h0, 1'b0);
    check_register(12'h19C, 32'h0, 1'b0);
  endtask

  // one reset pulse of the minimum length, starting delay ns from now
  task automatic core_reset_pulse(input real delay);
    #(delay);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real delay);
    #(delay);
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
  endtask

  int cycles_after_release;
  logic [31:0] count_before_read;

  initial begin
    logic [31:0] read_data;
    bit error;
    bit completed;
    int normal;
    int refused;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // reset edges from a random start state
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    started = 1'b1;

    // time base
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (cycle_count !== 32'd0) begin
      fail($sformatf("cycle_count %0d at cycle 0", cycle_count));
    end
    repeat (20) @(posedge pclk);

    // reset values, then read and write
    check_reset_values();
    write_register(12'h008, 32'hFFFF_FFFF, 1'b0);
    check_register(12'h008, 32'h3F, 1'b0);
    write_register(12'h00C, 32'hFFFF_FFFF, 1'b0);
    check_register(12'h00C, 32'hFFF, 1'b0);
    write_register(12'h010, 32'hFFFF_FFFF, 1'b0);
    check_register(12'h010, 32'h7F, 1'b0);
    write_register(12'h014, 32'hFFFF_FFFF, 1'b0);
    check_register(12'h014, 32'h10F, 1'b0);
    write_register(12'h018, 32'hFFFF_FFFF, 1'b0);
    check_register(12'h018, 32'h03FF_03FF, 1'b0);
    write_register(12'h028, 32'h1234_5678, 1'b0);
    check_register(12'h028, 32'h1234_5678, 1'b0);
    write_register(12'h034, 32'hFFFF_FFFF, 1'b0);
    check_register(12'h034, 32'hF, 1'b0);
    write_register(12'h100 + 4 * 39, 32'hFFFF_FFFF, 1'b0);
    check_register(12'h100 + 4 * 39, 32'hFFFF_3F07, 1'b0);
    write_register(12'h104, 32'h8001_2A05, 1'b0);
    check_register(12'h104, 32'h8001_2A05, 1'b0);
    if (unit_writes != 2) begin
      fail($sformatf("%0d unit writes seen, expected 2", unit_writes));
    end

    // read-only and unmapped
    write_register(12'h000, 32'h0, 1'b0);
    write_register(12'h038, 32'h55, 1'b0);
    check_register(12'h000, 32'h5552_0128, 1'b0);
    check_register(12'h038, 32'h0, 1'b0);
    check_register(12'h01C, 32'h0, 1'b1);
    check_register(12'h050, 32'h0, 1'b1);
    check_register(12'h0FC, 32'h0, 1'b1);
    check_register(12'h1A0, 32'h0, 1'b1);
    check_register(12'hFFC, 32'h0, 1'b1);
    write_register(12'h1A0, 32'hFFFF_FFFF, 1'b1);
    write_register(12'h01C, 32'hFFFF_FFFF, 1'b1);
    check_register(12'h19C, 32'hFFFF_3F07, 1'b0);
    check_register(12'h018, 32'h03FF_03FF, 1'b0);

    // events, counters, interrupt and write-one-to-clear
    pulse_event(0, 1);
    pulse_event(1, 2);
    pulse_event(1, 1);
    pulse_event(2, 1);
    pulse_event(3, 1);
    check_register(12'h038, 32'd1, 1'b0);
    check_register(12'h03C, 32'd3, 1'b0);
    check_register(12'h040, 32'd1, 1'b0);
    check_register(12'h044, 32'd1, 1'b0);
    check_register(12'h030, 32'hF, 1'b0);
    if (irq !== 1'b1) begin
      fail("irq low with enabled status");
    end
    write_register(12'h030, 32'h5, 1'b0);
    check_register(12'h030, 32'hA, 1'b0);
    write_register(12'h034, 32'h5, 1'b0);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b0) begin
      fail("irq high with status masked");
    end

    // an event in the cycle of the clearing write keeps the bit
    fork
      write_register(12'h030, 32'h2, 1'b0);
      begin
        @(negedge clk iff u_regfile.write_irq_status);
        event_drop_busy = 2'd1;
        @(posedge clk);
        #1;
        event_drop_busy = '0;
      end
    join
    check_register(12'h030, 32'hA, 1'b0);
    write_register(12'h030, 32'hF, 1'b0);
    check_register(12'h030, 32'h0, 1'b0);

    // time register moves with the core clock
    count_before_read = cycle_count;
    access(1'b0, 12'h048, 32'h0, read_data, error, completed);
    if (read_data > count_before_read + 40 || read_data < count_before_read) begin
      fail($sformatf("TIME %0d not near cycle_count %0d", read_data, count_before_read));
    end

    // core reset alone, swept over the transfer
    normal = 0;
    refused = 0;
    for (int sweep = 0; sweep < 48; sweep++) begin
      write_register(12'h008, 32'd9, 1'b0);
      fork
        access(1'b1, 12'h00C, 32'd500, read_data, error, completed);
        core_reset_pulse(sweep * 8.3 + $urandom_range(0, 9));
      join
      if (!completed) begin
        fail("transfer hung across core reset");
      end else if (error) begin
        refused++;
        if (read_data !== 32'h0) begin
          fail("pslverr with nonzero prdata");
        end
      end else begin
        normal++;
      end

      // an access in the first cycle after release, then a settled one
      access(1'b0, 12'h008, 32'h0, read_data, error, completed);
      if (!completed || (!error && read_data !== 32'd4)) begin
        fail($sformatf("access after core reset: completed %b err %b data %0d", completed, error, read_data));
      end
      repeat (5) @(posedge pclk);
      check_register(12'h008, 32'd4, 1'b0);
      check_register(12'h00C, 32'd96, 1'b0);
    end
    $display("core reset sweep: %0d normal, %0d with pslverr", normal, refused);
    if (normal == 0 || refused == 0) begin
      fail("core reset sweep did not reach both outcomes");
    end

    // access while the core is held in reset
    rst_n = 1'b0;
    check_register(12'h000, 32'h0, 1'b1);
    write_register(12'h008, 32'd7, 1'b1);
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    check_register(12'h008, 32'd4, 1'b0);

    // bridge reset alone, swept over the transfer; the core keeps its state
    write_register(12'h008, 32'd21, 1'b0);
    for (int sweep = 0; sweep < 48; sweep++) begin
      fork
        access(1'b0, 12'h008, 32'h0, read_data, error, completed);
        apb_reset_pulse(sweep * 8.3 + $urandom_range(0, 9));
      join
      if (completed && (error || read_data !== 32'd21)) begin
        fail("read across bridge reset completed wrongly");
      end

      // access phase held through the release, served afterwards
      @(posedge pclk);
      #1;
      presetn = 1'b0;
      psel = 1'b1;
      pwrite = 1'b0;
      paddr = 12'h008;
      penable = sweep % 2 == 1;
      #(RESET_LENGTH);
      presetn = 1'b1;
      repeat (sweep % 5) @(posedge pclk);
      #1;
      penable = 1'b1;
      completed = 1'b0;
      for (int wait_cycle = 0; wait_cycle < 40 && !completed; wait_cycle++) begin
        @(negedge pclk);
        if (pready) begin
          completed = 1'b1;
          if (pslverr || prdata !== 32'd21) begin
            fail("transfer across bridge reset release served wrongly");
          end
        end
      end
      @(posedge pclk);
      #1;
      psel = 1'b0;
      penable = 1'b0;
      if (!completed) begin
        fail("transfer across bridge reset release not served");
      end
      check_register(12'h008, 32'd21, 1'b0);
    end

    // both resets together
    fork
      core_reset_pulse(3.0);
      apb_reset_pulse(5.0);
    join
    check_register(12'h008, 32'd4, 1'b0);
    check_reset_values();

    $display("apb_bridge_tb: %0d transfers, %0d errors", transfers, errors);
    if (errors == 0) begin
      $display("PASS apb_bridge_tb");
    end else begin
      $fatal(1, "FAIL apb_bridge_tb");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL apb_bridge_tb watchdog");
  end

endmodule
