`timescale 1ns / 1ps

module latency_tb;

  localparam int UNITS = 32;
  localparam int EXPECTED_STAGES = 13;
  localparam int AMPLITUDE = 400;
  localparam int QUARTER_TURN = 16384;
  localparam int TOLERANCE = 32;
  localparam int SEARCH_CYCLES = 40;
  localparam int SETTLE_CYCLES = 80;
  localparam int APB_WAIT_LIMIT = 64;
  localparam real RESET_LENGTH = 160.0;
  localparam real WATCHDOG = 200000.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_DC_CTRL = 12'h014;
  localparam logic [11:0] REG_UNIT_CFG = 12'h100;

  logic clk = 1'b0;
  logic rst_n;
  logic [39:0] adc_i;
  logic [39:0] adc_q;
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

  // clocks, pclk offset from clk
  always #5.0 clk = !clk;

  initial begin
    #7.3;
    forever #20.0 pclk = !pclk;
  end

  // rising edges of clk so far
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  int errors = 0;

  initial begin
    #(WATCHDOG);
    $display("ERROR watchdog: no end after %0.0f ns", WATCHDOG);
    $finish;
  end

  // converter samples
  task automatic set_lane(input int lane, input int i_value, input int q_value);
    adc_i[10*lane +: 10] = 10'(i_value);
    adc_q[10*lane +: 10] = 10'(q_value);
  endtask

  task automatic drive_quiet();
    for (int lane = 0; lane < 4; lane++) begin
      set_lane(lane, AMPLITUDE, 0);
    end
  endtask

  // a quarter turn per sample, so every lane of this cycle differs by +QUARTER_TURN
  // from its predecessor, and the quiet phase 0 follows it
  task automatic drive_rotation();
    set_lane(0, 0, AMPLITUDE);
    set_lane(1, -AMPLITUDE, 0);
    set_lane(2, 0, -AMPLITUDE);
    set_lane(3, AMPLITUDE, 0);
  endtask

  // apb
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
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
    if (pready !== 1'b1) begin
      $display("ERROR access to 0x%03h: no pready within %0d pclk cycles", address, APB_WAIT_LIMIT);
      errors++;
    end else if (pslverr !== 1'b0) begin
      $display("ERROR access to 0x%03h: completed with pslverr", address);
      errors++;
    end

    @(posedge pclk);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;

    apb_access(1'b1, address, data, read_data);
  endtask

  // probes on the unit input registers
  bit watching = 1'b0;
  int sample_edge = -1;
  int arrival [UNITS];

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      arrival[unit] = -1;
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_probe
    logic signed [15:0] lane_freq [4];

    assign lane_freq[0] = dut.g_unit[unit].u_unit.input_freq[0];
    assign lane_freq[1] = dut.g_unit[unit].u_unit.input_freq[1];
    assign lane_freq[2] = dut.g_unit[unit].u_unit.input_freq[2];
    assign lane_freq[3] = dut.g_unit[unit].u_unit.input_freq[3];

    always @(negedge clk) begin
      if (watching) begin
        if (arrival[unit] < 0) begin
          if (lane_freq[0] != 0 || lane_freq[1] != 0 || lane_freq[2] != 0 || lane_freq[3] != 0) begin
            arrival[unit] = edge_count;
            for (int lane = 0; lane < 4; lane++) begin
              if (lane_freq[lane] < QUARTER_TURN - TOLERANCE || lane_freq[lane] > QUARTER_TURN + TOLERANCE) begin
                $display("ERROR unit %0d lane %0d: frequency %0d after edge %0d, expected %0d +- %0d",
                         unit, lane, lane_freq[lane], edge_count, QUARTER_TURN, TOLERANCE);
                errors++;
              end
            end
          end
        end else if (edge_count == arrival[unit] + 1) begin
          if (lane_freq[0] != 0 || lane_freq[1] != 0 || lane_freq[2] != 0 || lane_freq[3] != 0) begin
            $display("ERROR unit %0d: the sample cycle is still in the input register after edge %0d",
                     unit, edge_count);
            errors++;
          end
        end
      end
    end
  end

  // stimulus
  initial begin
    logic [31:0] identity;
    int stages [UNITS];
    int lowest;
    int highest;

    drive_quiet();

    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    // the probes cover every unit
    apb_access(1'b0, REG_ID, '0, identity);
    if (identity[7:0] !== 8'(UNITS)) begin
      $display("ERROR the design has %0d units, the bench probes %0d", identity[7:0], UNITS);
      errors++;
    end

    // dc removal off, every unit on
    apb_write(REG_DC_CTRL, 32'h0000_000A);
    for (int unit = 0; unit < UNITS; unit++) begin
      apb_write(REG_UNIT_CFG + 12'(4 * unit), 32'h0000_0001);
    end

    repeat (SETTLE_CYCLES) @(negedge clk);
    watching = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    drive_rotation();
    sample_edge = edge_count + 1;
    @(negedge clk);
    drive_quiet();
    repeat (SEARCH_CYCLES) @(negedge clk);
    watching = 1'b0;

    lowest = SEARCH_CYCLES;
    highest = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (arrival[unit] < 0) begin
        $display("ERROR unit %0d: the sample did not reach the input register within %0d cycles",
                 unit, SEARCH_CYCLES);
        errors++;
      end else if (arrival[unit] < sample_edge) begin
        $display("ERROR unit %0d: the input register left its quiet value after edge %0d, before the sample",
                 unit, arrival[unit]);
        errors++;
      end else begin
        stages[unit] = arrival[unit] - sample_edge + 1;
        lowest = stages[unit] < lowest ? stages[unit] : lowest;
        highest = stages[unit] > highest ? stages[unit] : highest;
      end
    end

    if (errors == 0) begin
      if (lowest != highest) begin
        for (int unit = 0; unit < UNITS; unit++) begin
          if (stages[unit] != EXPECTED_STAGES) begin
            $display("ERROR unit %0d: %0d register stages", unit, stages[unit]);
          end
        end
        $display("ERROR units differ: %0d to %0d register stages", lowest, highest);
        errors++;
      end else begin
        $display("FIGURE latency_cycles %0d", lowest);
        if (lowest != EXPECTED_STAGES) begin
          $display("ERROR every unit has %0d register stages, the specification states %0d", lowest, EXPECTED_STAGES);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS latency_tb: %0d units, sample taken at edge %0d", UNITS, sample_edge);
    end else begin
      $display("FAIL latency_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
