module reset_sync (
  input  logic clk,
  input  logic rst_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_in) begin
    if (!rst_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan test drives the reset from the port
  assign rst_out = scan_mode ? rst_in : second_stage;

endmodule
