`timescale 1ns / 1ps

module xprop_tb;

  localparam int UNITS = 32;
  localparam real RESET_LENGTH = 160.0;
  localparam int QUIET_CYCLES = 400;
  localparam int WATCH_CYCLES = 6000;
  localparam int READ_INTERVAL = 500;
  localparam int APB_WAIT_LIMIT = 64;
  localparam real WATCHDOG = 500000.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_GATE = 12'h00C;
  localparam logic [11:0] REG_CAP_LEN = 12'h010;
  localparam logic [11:0] REG_DC_CTRL = 12'h014;
  localparam logic [11:0] REG_IQ_COEF = 12'h018;
  localparam logic [11:0] REG_AA0 = 12'h020;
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
  localparam logic [11:0] REG_UNMAPPED = 12'h0FC;

  logic clk = 1'b0;
  logic rst_n;
  logic [39:0] adc_i = '0;
  logic [39:0] adc_q = '0;
  logic adc_valid = 1'b1;
  logic [31:0] cap_data;
  logic cap_valid;
  logic cap_last;
  logic cap_ready = 1'b1;
  logic pclk = 1'b0;
  logic presetn;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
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
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks from time 0, pclk phase drawn from the seed
  real pclk_offset;

  always #5.0 clk = !clk;

  initial begin
    pclk_offset = 1.05 + $urandom_range(0, 379) / 10.0;
    #(pclk_offset);
    pclk = 1'b1;
    forever #20.0 pclk = !pclk;
  end

  initial begin
    #(WATCHDOG);
    $display("ERROR watchdog: no end after %0.0f ns", WATCHDOG);
    $finish;
  end

  // unknown outputs
  string stage = "in reset";
  bit checking = 1'b0;
  int unknowns [string];
  int errors = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int reads = 0;
  int writes = 0;
  int windows = 0;

  // the first of each output is printed, the rest counted
  function automatic void unknown(input string name, input string value);
    if (!unknowns.exists(name)) begin
      unknowns[name] = 0;
      $display("ERROR %s unknown at %0.1f ns, %s: %s", name, $realtime, stage, value);
    end
    unknowns[name]++;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(cap_valid)) unknown("cap_valid", $sformatf("%b", cap_valid));
      if ($isunknown(cap_last)) unknown("cap_last", $sformatf("%b", cap_last));
      if (cap_valid === 1'b1 && $isunknown(cap_data)) unknown("cap_data", $sformatf("%h", cap_data));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_checks++;
      if ($isunknown(pready)) unknown("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr)) unknown("pslverr", $sformatf("%b", pslverr));
      if ($isunknown(irq)) unknown("irq", $sformatf("%b", irq));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
      if (pready === 1'b1 && $isunknown(prdata)) unknown("prdata", $sformatf("%h", prdata));
    end
  end

  // $countones in the distance skips unknown bits, so an unwritten history word
  // would not show at the outputs, and every armed window is checked here instead
  always @(negedge clk) begin
    if (checking) begin
      if (dut.u_corr0.stage5_valid === 1'b1 && dut.u_corr0.stage5_armed !== 1'b0) begin
        windows++;
        if ($isunknown({dut.u_corr0.stage5_armed, dut.u_corr0.stage5_window})) begin
          unknown("engine 0 window", $sformatf("%b", dut.u_corr0.stage5_window));
        end
      end
      if (dut.u_corr1.stage5_valid === 1'b1 && dut.u_corr1.stage5_armed !== 1'b0) begin
        windows++;
        if ($isunknown({dut.u_corr1.stage5_armed, dut.u_corr1.stage5_window})) begin
          unknown("engine 1 window", $sformatf("%b", dut.u_corr1.stage5_window));
        end
      end
    end
  end

  // apb
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;

    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;

    @(posedge pclk);
    #1.0;
    penable = 1'b1;

    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_WAIT_LIMIT);

    read_data = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      $display("ERROR access to 0x%03h: no pready within %0d pclk cycles, %s", address, APB_WAIT_LIMIT, stage);
      errors++;
    end else if (write) begin
      writes++;
    end else begin
      reads++;
    end

    @(posedge pclk);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address);
    logic [31:0] read_data;
    logic error;

    apb_access(1'b0, address, '0, read_data, error);
  endtask

  // the writes below must take effect, or the run after them tests nothing
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;

    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      $display("ERROR write of 0x%03h completed with pslverr %b", address, error);
      errors++;
    end
  endtask

  task automatic read_status();
    read_register(REG_STATUS);
    read_register(REG_IRQ_STATUS);
    read_register(REG_RECORDS);
    read_register(REG_DROP_BUSY);
    read_register(REG_DROP_FULL);
    read_register(REG_ABORTS);
    read_register(REG_STORE_USED);
    read_register(REG_TIME);
  endtask

  // stimulus
  initial begin
    logic [31:0] identity;
    logic identity_error;

    // both resets from power-up, at the specification's minimum length
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #40.0;
    checking = 1'b1;
    #(RESET_LENGTH - 40.0);
    rst_n = 1'b1;
    presetn = 1'b1;

    // quiet inputs and reads
    stage = "after reset";
    apb_access(1'b0, REG_ID, '0, identity, identity_error);
    if (identity[7:0] !== 8'(UNITS)) begin
      $display("ERROR the design has %0d units, the bench enables %0d", identity[7:0], UNITS);
      errors++;
    end
    read_register(REG_STATUS);
    read_register(REG_THRESHOLD);
    read_register(REG_GATE);
    read_register(REG_CAP_LEN);
    read_register(REG_DC_CTRL);
    read_register(REG_IQ_COEF);
    read_register(REG_AA0);
    read_register(REG_AA3);
    read_register(REG_IRQ_ENABLE);
    read_register(REG_UNIT_CFG);
    read_register(REG_UNIT_CFG + 12'(4 * (UNITS - 1)));
    read_register(REG_UNMAPPED);
    read_status();
    repeat (QUIET_CYCLES) @(posedge clk);

    // every unit restarts on empty history
    stage = "units enabled";
    write_register(REG_IRQ_ENABLE, 32'h0000_000F);
    for (int unit = 0; unit < UNITS; unit++) begin
      write_register(REG_UNIT_CFG + 12'(4 * unit), 32'h0000_0001);
    end
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle += READ_INTERVAL) begin
      repeat (READ_INTERVAL) @(posedge clk);
      read_status();
    end
    read_register(REG_UNIT_CFG);

    checking = 1'b0;
    $display("CHECKED clk_cycles %0d pclk_cycles %0d reads %0d writes %0d windows %0d pclk_offset %0.1f",
             clk_checks, pclk_checks, reads, writes, windows, pclk_offset);
    foreach (unknowns[name]) begin
      $display("ERROR %s unknown in %0d samples", name, unknowns[name]);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS xprop_tb");
    end else begin
      $display("FAIL xprop_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
