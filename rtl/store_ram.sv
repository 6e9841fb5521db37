module store_ram (
  input  logic        clk,
  input  logic        select_n,
  input  logic        write_n,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        read_issued;
  logic [31:0] macro_rdata;
  logic [31:0] unused_rdata;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk),
    .csb0(select_n),
    .web0(write_n),
    .wmask0(4'hF),
    .addr0(addr),
    .din0(wdata),
    .dout0(macro_rdata),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(unused_rdata)
  );

  // the store holds select_n high through reset, so this settles before use
  always_ff @(posedge clk) begin
    read_issued <= !select_n && write_n;
  end

  // read data register beside the macro
  always_ff @(posedge clk) begin
    if (read_issued)
      rdata <= macro_rdata;
  end

endmodule
