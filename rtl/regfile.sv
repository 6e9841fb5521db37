module regfile
  import upland_rx_pkg::*;
#(
  parameter int N_UNITS = 40
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic [9:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic request_write,
  output logic acknowledge,
  output logic [31:0] response_rdata,
  output logic response_error,
  output logic [DISTANCE_WIDTH-1:0] threshold,
  output logic [GATE_WIDTH-1:0] gate_limit,
  output logic [CAP_LEN_WIDTH-1:0] capture_length,
  output logic [3:0] dc_shift,
  output logic dc_enable,
  output logic [COEF_WIDTH-1:0] iq_gain,
  output logic [COEF_WIDTH-1:0] iq_phase,
  output logic [4*32-1:0] access_address,
  output logic [N_UNITS-1:0] unit_enable,
  output logic [N_UNITS*2-1:0] unit_aa_select,
  output logic [N_UNITS*6-1:0] unit_channel,
  output logic [N_UNITS*CENTER_WIDTH-1:0] unit_center,
  output logic [N_UNITS-1:0] unit_write,
  output logic [31:0] cycle_count,
  output logic irq_level,
  input  logic event_commit,
  input  logic [1:0] event_drop_busy,
  input  logic event_drop_full,
  input  logic event_abort,
  input  logic capture_open,
  input  logic [5:0] capture_unit,
  input  logic [STORE_ADDR_WIDTH-1:0] store_used,
  input  logic store_committed_nonempty
);

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h004;
  localparam logic [11:0] THRESHOLD_OFFSET = 12'h008;
  localparam logic [11:0] GATE_OFFSET = 12'h00C;
  localparam logic [11:0] CAP_LEN_OFFSET = 12'h010;
  localparam logic [11:0] DC_CTRL_OFFSET = 12'h014;
  localparam logic [11:0] IQ_COEF_OFFSET = 12'h018;
  localparam logic [11:0] AA0_OFFSET = 12'h020;
  localparam logic [11:0] AA1_OFFSET = 12'h024;
  localparam logic [11:0] AA2_OFFSET = 12'h028;
  localparam logic [11:0] AA3_OFFSET = 12'h02C;
  localparam logic [11:0] IRQ_STATUS_OFFSET = 12'h030;
  localparam logic [11:0] IRQ_ENABLE_OFFSET = 12'h034;
  localparam logic [11:0] RECORDS_OFFSET = 12'h038;
  localparam logic [11:0] DROP_BUSY_OFFSET = 12'h03C;
  localparam logic [11:0] DROP_FULL_OFFSET = 12'h040;
  localparam logic [11:0] ABORTS_OFFSET = 12'h044;
  localparam logic [11:0] TIME_OFFSET = 12'h048;
  localparam logic [11:0] STORE_USED_OFFSET = 12'h04C;
  localparam logic [11:0] UNIT_CFG_OFFSET = 12'h100;

  localparam int UNIT_FIELDS_WIDTH = 1 + 2 + 6 + CENTER_WIDTH;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    RESPOND
  } access_state_t;

  // request from the bridge
  logic request_seen;

  sync2 u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_seen)
  );

  access_state_t access_state;
  logic start_access;

  assign start_access = access_state == IDLE && request_seen && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (access_state)
        IDLE: begin
          if (start_access) begin
            access_state <= DECODE;
          end
        end
        DECODE: begin
          access_state <= EXECUTE;
        end
        EXECUTE: begin
          access_state <= RESPOND;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            access_state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // the bridge holds these steady from before the request until the
  // acknowledge falls
  logic [9:0] access_addr;
  logic [31:0] access_wdata;
  logic access_write;
  logic [11:0] access_offset;

  always_ff @(posedge clk) begin
    if (start_access) begin
      access_addr <= request_addr;
      access_wdata <= request_wdata;
      access_write <= request_write;
    end
  end

  assign access_offset = {access_addr, 2'b00};

  // decode
  logic unit_hit;
  logic [5:0] unit_index;
  logic global_hit;
  logic [31:0] global_word;

  assign unit_index = access_addr[5:0];
  assign unit_hit = access_addr[9:6] == UNIT_CFG_OFFSET[11:8] && 32'(unit_index) < N_UNITS;

  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [15:0] record_count;
  logic [15:0] drop_busy_count;
  logic [15:0] drop_full_count;
  logic [15:0] abort_count;

  always_comb begin
    global_hit = 1'b1;
    global_word = '0;
    case (access_offset)
      ID_OFFSET: global_word = {ID_PREFIX, ID_VERSION, 8'(N_UNITS)};
      STATUS_OFFSET: global_word = {18'b0, capture_unit, 6'b0, store_committed_nonempty, capture_open};
      THRESHOLD_OFFSET: global_word = 32'(threshold);
      GATE_OFFSET: global_word = 32'(gate_limit);
      CAP_LEN_OFFSET: global_word = 32'(capture_length);
      DC_CTRL_OFFSET: global_word = {23'b0, dc_enable, 4'b0, dc_shift};
      IQ_COEF_OFFSET: global_word = {6'b0, iq_phase, 6'b0, iq_gain};
      AA0_OFFSET: global_word = access_address[0*32 +: 32];
      AA1_OFFSET: global_word = access_address[1*32 +: 32];
      AA2_OFFSET: global_word = access_address[2*32 +: 32];
      AA3_OFFSET: global_word = access_address[3*32 +: 32];
      IRQ_STATUS_OFFSET: global_word = 32'(irq_status);
      IRQ_ENABLE_OFFSET: global_word = 32'(irq_enable);
      RECORDS_OFFSET: global_word = 32'(record_count);
      DROP_BUSY_OFFSET: global_word = 32'(drop_busy_count);
      DROP_FULL_OFFSET: global_word = 32'(drop_full_count);
      ABORTS_OFFSET: global_word = 32'(abort_count);
      TIME_OFFSET: global_word = cycle_count;
      STORE_USED_OFFSET: global_word = 32'(store_used);
      default: global_hit = 1'b0;
    endcase
  end

  // write strobes, one cycle in EXECUTE
  logic write_threshold;
  logic write_gate;
  logic write_cap_len;
  logic write_dc_ctrl;
  logic write_iq_coef;
  logic [3:0] write_access_address;
  logic write_irq_status;
  logic write_irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_threshold <= 1'b0;
      write_gate <= 1'b0;
      write_cap_len <= 1'b0;
      write_dc_ctrl <= 1'b0;
      write_iq_coef <= 1'b0;
      write_access_address <= '0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      unit_write <= '0;
    end else begin
      write_threshold <= 1'b0;
      write_gate <= 1'b0;
      write_cap_len <= 1'b0;
      write_dc_ctrl <= 1'b0;
      write_iq_coef <= 1'b0;
      write_access_address <= '0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      unit_write <= '0;
      if (access_state == DECODE && access_write) begin
        write_threshold <= access_offset == THRESHOLD_OFFSET;
        write_gate <= access_offset == GATE_OFFSET;
        write_cap_len <= access_offset == CAP_LEN_OFFSET;
        write_dc_ctrl <= access_offset == DC_CTRL_OFFSET;
        write_iq_coef <= access_offset == IQ_COEF_OFFSET;
        write_access_address[0] <= access_offset == AA0_OFFSET;
        write_access_address[1] <= access_offset == AA1_OFFSET;
        write_access_address[2] <= access_offset == AA2_OFFSET;
        write_access_address[3] <= access_offset == AA3_OFFSET;
        write_irq_status <= access_offset == IRQ_STATUS_OFFSET;
        write_irq_enable <= access_offset == IRQ_ENABLE_OFFSET;
        for (int unit = 0; unit < N_UNITS; unit++) begin
          unit_write[unit] <= unit_hit && unit_index == 6'(unit);
        end
      end
    end
  end

  // read pipeline
  logic [31:0] read_global;
  logic [UNIT_FIELDS_WIDTH-1:0] read_unit;
  logic read_from_unit;
  logic read_error;
  logic [31:0] read_unit_word;
  logic [UNIT_FIELDS_WIDTH-1:0] unit_fields;

  // and-or select, so that synthesis builds a balanced tree and not a priority chain
  always_comb begin
    unit_fields = '0;
    for (int unit = 0; unit < N_UNITS; unit++) begin
      unit_fields = unit_fields | ({UNIT_FIELDS_WIDTH{unit_index == 6'(unit)}} & {unit_center[unit*CENTER_WIDTH +: CENTER_WIDTH], unit_channel[unit*6 +: 6], unit_aa_select[unit*2 +: 2], unit_enable[unit]});
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == DECODE) begin
      read_global <= global_word;
      read_unit <= unit_fields;
      read_from_unit <= unit_hit;
      read_error <= !unit_hit && !global_hit;
    end
  end

  assign read_unit_word = {read_unit[UNIT_FIELDS_WIDTH-1 -: CENTER_WIDTH], 2'b0, read_unit[8:3], 5'b0, read_unit[2:0]};

  // crossing registers, loaded only in EXECUTE and read by the bridge
  // only while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access_state == EXECUTE) begin
      if (read_error) begin
        response_rdata <= '0;
      end else if (read_from_unit) begin
        response_rdata <= read_unit_word;
      end else begin
        response_rdata <= read_global;
      end
      response_error <= read_error;
    end
  end

  // global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
      gate_limit <= GATE_RESET;
      capture_length <= CAP_LEN_RESET;
      dc_shift <= DC_SHIFT_RESET;
      dc_enable <= DC_ENABLE_RESET;
      iq_gain <= '0;
      iq_phase <= '0;
      access_address <= {96'b0, AA0_RESET};
      irq_enable <= '0;
    end else begin
      if (write_threshold) begin
        threshold <= access_wdata[DISTANCE_WIDTH-1:0];
      end
      if (write_gate) begin
        gate_limit <= access_wdata[GATE_WIDTH-1:0];
      end
      if (write_cap_len) begin
        capture_length <= access_wdata[CAP_LEN_WIDTH-1:0];
      end
      if (write_dc_ctrl) begin
        dc_shift <= access_wdata[3:0];
        dc_enable <= access_wdata[8];
      end
      if (write_iq_coef) begin
        iq_gain <= access_wdata[COEF_WIDTH-1:0];
        iq_phase <= access_wdata[16 +: COEF_WIDTH];
      end
      for (int index = 0; index < 4; index++) begin
        if (write_access_address[index]) begin
          access_address[index*32 +: 32] <= access_wdata;
        end
      end
      if (write_irq_enable) begin
        irq_enable <= access_wdata[3:0];
      end
    end
  end

  // unit configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_enable <= '0;
      unit_aa_select <= '0;
      unit_channel <= '0;
      unit_center <= '0;
    end else begin
      for (int unit = 0; unit < N_UNITS; unit++) begin
        if (unit_write[unit]) begin
          unit_enable[unit] <= access_wdata[0];
          unit_aa_select[unit*2 +: 2] <= access_wdata[2:1];
          unit_channel[unit*6 +: 6] <= access_wdata[13:8];
          unit_center[unit*CENTER_WIDTH +: CENTER_WIDTH] <= access_wdata[16 +: CENTER_WIDTH];
        end
      end
    end
  end

  // events, interrupt and counters
  logic [3:0] event_bits;
  logic [3:0] clear_bits;

  assign event_bits = {event_abort, event_drop_full, event_drop_busy != 2'd0, event_commit};
  assign clear_bits = write_irq_status ? access_wdata[3:0] : 4'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level <= 1'b0;
      record_count <= '0;
      drop_busy_count <= '0;
      drop_full_count <= '0;
      abort_count <= '0;
    end else begin
      irq_status <= (irq_status & ~clear_bits) | event_bits;
      irq_level <= |(irq_status & irq_enable);
      record_count <= record_count + 16'(event_commit);
      drop_busy_count <= drop_busy_count + 16'(event_drop_busy);
      drop_full_count <= drop_full_count + 16'(event_drop_full);
      abort_count <= abort_count + 16'(event_abort);
    end
  end

  // time base
  // all ones in reset, so the count reads 0 in cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '1;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  acknowledge_in_respond: assert property (@(posedge clk) disable iff (!rst_n) !acknowledge || access_state == RESPOND);

endmodule
