module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .GATE(enable),
    .SCE(test_enable),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
