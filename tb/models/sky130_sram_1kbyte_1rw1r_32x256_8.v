module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [7:0] addr0,
  input [31:0] din0,
  output reg [31:0] dout0,
  input clk1,
  input csb1,
  input [7:0] addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:255];

  reg select0;
  reg write0;
  reg [3:0] mask0;
  reg [7:0] address0;
  reg [31:0] data0;
  reg [31:0] read_word0;
  reg select1;
  reg [7:0] address1;
  reg [31:0] read_word1;

  // port 0 inputs
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  // port 0 access after the falling edge, where dout takes the complement of the last word read in
  // a cycle without a read. The kit's model has X there from the rising edge on, which two-state
  // simulation turns into a fixed value that can equal the word, and a change on the falling edge
  // cannot race the rising-edge registers behind zero-delay clock buffers.
  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0])
        memory[address0][7:0] <= data0[7:0];
      if (mask0[1])
        memory[address0][15:8] <= data0[15:8];
      if (mask0[2])
        memory[address0][23:16] <= data0[23:16];
      if (mask0[3])
        memory[address0][31:24] <= data0[31:24];
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
      read_word0 <= memory[address0];
    end else begin
      dout0 <= ~read_word0;
    end
  end

  // port 1 inputs
  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // port 1 read after the falling edge
  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
      read_word1 <= memory[address1];
    end else begin
      dout1 <= ~read_word1;
    end
  end

endmodule
