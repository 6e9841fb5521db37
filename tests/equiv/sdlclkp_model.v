// latch open while CLK is low, as the library cell
module sky130_fd_sc_hd__sdlclkp_2 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enabled;

  always @*
    if (!CLK)
      enabled = GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule
