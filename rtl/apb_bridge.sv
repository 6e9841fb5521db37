module apb_bridge (
  input  logic pclk,
  input  logic presetn,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,
  input  logic core_reset_n,
  input  logic irq_level,
  output logic request,
  output logic [9:0] request_addr,
  output logic [31:0] request_wdata,
  output logic request_write,
  input  logic acknowledge,
  input  logic [31:0] response_rdata,
  input  logic response_error
);

  // core domain views
  logic acknowledge_seen;
  logic core_running;
  logic irq_seen;

  sync2 u_acknowledge_sync (
    .clk(pclk),
    .rst_n(presetn),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  sync2 u_core_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .data_in(core_reset_n),
    .data_out(core_running)
  );

  sync2 u_irq_sync (
    .clk(pclk),
    .rst_n(presetn),
    .data_in(irq_level),
    .data_out(irq_seen)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

  // the synchronizers restart from zero with the bridge, so no
  // transfer is taken until they have sampled the core twice
  logic [1:0] settle;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // transfer
  // the access phase alone starts a transfer, since the setup phase
  // may have come while the bridge was still in reset
  logic transfer;
  logic idle;
  logic issue;

  assign transfer = psel && penable;
  assign idle = !request && !pready && settle[1];
  assign issue = idle && transfer && core_running && !acknowledge_seen;

  // crossing registers, loaded only once the previous handshake has
  // ended and held until the acknowledge falls
  always_ff @(posedge pclk) begin
    if (issue) begin
      request_addr <= paddr[11:2];
      request_wdata <= pwdata;
      request_write <= pwrite;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (idle && transfer && !core_running) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (issue) begin
        request <= 1'b1;
      end else if (request && !core_running) begin
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= response_error;
        prdata <= response_rdata;
      end
    end
  end

endmodule
