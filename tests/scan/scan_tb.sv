`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PCLK_CHAIN = 15;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;
  localparam int GAP = 15;
  localparam int ALTERNATING = 64;
  localparam int RANDOM = 256;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  wire [15:0] scan_in;
  wire [15:0] scan_out;

  int expected_length [CHAINS];
  int bound;
  int finished = 0;

  // shift mode, with pclk a quarter period behind clk because the two are asynchronous
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  upland_rx dut (
    .clk(clk),
    .rst_n(1'b1),
    .adc_i('0),
    .adc_q('0),
    .adc_valid(1'b0),
    .cap_data(),
    .cap_valid(),
    .cap_last(),
    .cap_ready(1'b0),
    .pclk(pclk),
    .presetn(1'b1),
    .paddr('0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata('0),
    .prdata(),
    .pready(),
    .pslverr(),
    .irq(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // expected lengths come from the netlist, and the flush covers the longest chain with a margin
  initial begin
    bound = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("ERROR no +length%0d", chain);
        $fatal(1);
      end
      if (expected_length[chain] > bound)
        bound = expected_length[chain];
    end
    bound += MARGIN;
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = chain == PCLK_CHAIN ? pclk : clk;
    logic shift_in = 1'b0;
    assign scan_in[chain] = shift_in;

    bit stimulus [$];
    bit response [$];

    initial begin
      logic [15:0] lfsr;
      int total;
      int marker;
      int length;
      bit idle;
      int errors;
      int first_error;
      string clock_name;

      // after the lengths are read
      #1;
      clock_name = chain == PCLK_CHAIN ? "pclk" : "clk";

      // flush, marker, alternating bits, pseudo-random bits, flush
      for (int index = 0; index < bound; index++)
        stimulus.push_back(1'b0);
      marker = stimulus.size();
      stimulus.push_back(1'b1);
      for (int index = 0; index < GAP; index++)
        stimulus.push_back(1'b0);
      for (int index = 0; index < ALTERNATING; index++)
        stimulus.push_back(index[0]);
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int index = 0; index < RANDOM; index++) begin
        stimulus.push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      for (int index = 0; index < bound; index++)
        stimulus.push_back(1'b0);
      total = stimulus.size();

      // scan_out is read before each new bit goes in, on the falling edge
      for (int cycle = 0; cycle < total; cycle++) begin
        @(negedge shift_clock);
        response.push_back(scan_out[chain]);
        shift_in = stimulus[cycle];
      end

      // the flush leaves the chain idle, so the first change after the marker gives the length
      idle = response[marker];
      length = -1;
      for (int cycle = marker + 1; cycle < total; cycle++) begin
        if (response[cycle] != idle) begin
          length = cycle - marker;
          break;
        end
      end

      if (length < 0) begin
        $display("FAIL chain %0d %s: broken, scan_out[%0d] stays at %0d for %0d cycles after the marker",
                 chain, clock_name, chain, idle, total - marker - 1);
      end else begin
        errors = 0;
        first_error = -1;
        for (int cycle = length; cycle < total; cycle++) begin
          if ((response[cycle] ^ idle) != stimulus[cycle - length]) begin
            if (first_error < 0)
              first_error = cycle - length;
            errors++;
          end
        end
        if (errors > 0)
          $display("FAIL chain %0d %s: length %0d, %0d of %0d bits wrong, first at bit %0d",
                   chain, clock_name, length, errors, total - length, first_error);
        else if (idle)
          $display("FAIL chain %0d %s: inverted, length %0d", chain, clock_name, length);
        else if (length != expected_length[chain])
          $display("FAIL chain %0d %s: length %0d, netlist %0d", chain, clock_name, length,
                   expected_length[chain]);
        else
          $display("PASS chain %0d %s: length %0d, %0d bits in order", chain, clock_name, length,
                   total - length);
      end
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    $display("DONE %0d chains", finished);
    $finish;
  end

endmodule
