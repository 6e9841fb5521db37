module upland_rx
  import upland_rx_pkg::*;
#(
  parameter int N_UNITS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] adc_i,
  input  logic [39:0] adc_q,
  input  logic        adc_valid,

  output logic [31:0] cap_data,
  output logic        cap_valid,
  output logic        cap_last,
  input  logic        cap_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int ENGINE_UNITS = N_UNITS / 2;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_in(rst_n),
    .scan_mode(scan_mode),
    .rst_out(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in(presetn),
    .scan_mode(scan_mode),
    .rst_out(apb_rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  // configuration
  logic request;
  logic [9:0] request_addr;
  logic [31:0] request_wdata;
  logic request_write;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;
  logic irq_level;

  logic [5:0] threshold;
  logic [11:0] gate_limit;
  logic [6:0] capture_length;
  logic [3:0] dc_shift;
  logic dc_enable;
  logic [9:0] iq_gain;
  logic [9:0] iq_phase;
  logic [4*32-1:0] access_address;
  logic [N_UNITS-1:0] unit_enable;
  logic [N_UNITS*2-1:0] unit_aa_select;
  logic [N_UNITS*6-1:0] unit_channel;
  logic [N_UNITS*16-1:0] unit_center;
  logic [N_UNITS-1:0] unit_write;
  logic [31:0] cycle_count;

  logic event_commit;
  logic [1:0] event_drop_busy;
  logic event_drop_full;
  logic event_abort;
  logic capture_open;
  logic [5:0] capture_unit;
  logic [11:0] store_used;
  logic store_committed_nonempty;

  apb_bridge u_apb_bridge (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .core_reset_n(core_rst_n),
    .irq_level(irq_level),
    .request(request),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  regfile #(
    .N_UNITS(N_UNITS)
  ) u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .threshold(threshold),
    .gate_limit(gate_limit),
    .capture_length(capture_length),
    .dc_shift(dc_shift),
    .dc_enable(dc_enable),
    .iq_gain(iq_gain),
    .iq_phase(iq_phase),
    .access_address(access_address),
    .unit_enable(unit_enable),
    .unit_aa_select(unit_aa_select),
    .unit_channel(unit_channel),
    .unit_center(unit_center),
    .unit_write(unit_write),
    .cycle_count(cycle_count),
    .irq_level(irq_level),
    .event_commit(event_commit),
    .event_drop_busy(event_drop_busy),
    .event_drop_full(event_drop_full),
    .event_abort(event_abort),
    .capture_open(capture_open),
    .capture_unit(capture_unit),
    .store_used(store_used),
    .store_committed_nonempty(store_committed_nonempty)
  );

  // front end
  logic [4*11-1:0] corrected_i;
  logic [4*12-1:0] corrected_q;
  logic corrected_valid;
  logic corrected_mark;
  logic [1:0] corrected_mark_phase;
  logic [4*16-1:0] phase;

  fe_input u_fe_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_valid(adc_valid),
    .dc_shift(dc_shift),
    .dc_enable(dc_enable),
    .iq_gain(iq_gain),
    .iq_phase(iq_phase),
    .out_i(corrected_i),
    .out_q(corrected_q),
    .out_valid(corrected_valid),
    .out_mark(corrected_mark),
    .out_mark_phase(corrected_mark_phase)
  );

  fe_atan u_fe_atan0 (
    .clk(clk),
    .in_i(corrected_i[0 +: 11]),
    .in_q(corrected_q[0 +: 12]),
    .phase(phase[0 +: 16])
  );

  fe_atan u_fe_atan1 (
    .clk(clk),
    .in_i(corrected_i[11 +: 11]),
    .in_q(corrected_q[12 +: 12]),
    .phase(phase[16 +: 16])
  );

  fe_atan u_fe_atan2 (
    .clk(clk),
    .in_i(corrected_i[22 +: 11]),
    .in_q(corrected_q[24 +: 12]),
    .phase(phase[32 +: 16])
  );

  fe_atan u_fe_atan3 (
    .clk(clk),
    .in_i(corrected_i[33 +: 11]),
    .in_q(corrected_q[36 +: 12]),
    .phase(phase[48 +: 16])
  );

  logic [4*16-1:0] root_freq;
  logic [3:0] root_valid;
  logic root_mark;
  logic [1:0] root_mark_phase;

  fe_diff u_fe_diff (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .in_valid(corrected_valid),
    .in_mark(corrected_mark),
    .in_mark_phase(corrected_mark_phase),
    .root_freq(root_freq),
    .root_valid(root_valid),
    .root_mark(root_mark),
    .root_mark_phase(root_mark_phase)
  );

  logic [N_GROUPS*4*16-1:0] group_freq;
  logic [N_GROUPS*4-1:0] group_valid;
  logic [N_GROUPS-1:0] group_mark;
  logic [N_GROUPS*2-1:0] group_mark_phase;

  freq_bus u_freq_bus (
    .clk(clk),
    .root_freq(root_freq),
    .root_valid(root_valid),
    .root_mark(root_mark),
    .root_mark_phase(root_mark_phase),
    .group_freq(group_freq),
    .group_valid(group_valid),
    .group_mark(group_mark),
    .group_mark_phase(group_mark_phase)
  );

  // channel units
  logic [N_UNITS-1:0] sym_bit;
  logic [N_UNITS-1:0] sym_valid;
  logic [N_UNITS-1:0] sym_start;

  for (genvar u = 0; u < N_UNITS; u++) begin : g_unit
    localparam int GROUP = unit_group(u, N_UNITS);

    chan_unit u_unit (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .enable(unit_enable[u]),
      .config_write(unit_write[u]),
      .center(unit_center[16*u +: 16]),
      .gate_limit(gate_limit),
      .bus_freq(group_freq[64*GROUP +: 64]),
      .bus_valid(group_valid[4*GROUP +: 4]),
      .bus_mark(group_mark[GROUP]),
      .bus_mark_phase(group_mark_phase[2*GROUP +: 2]),
      .sym_bit(sym_bit[u]),
      .sym_valid(sym_valid[u]),
      .sym_start(sym_start[u])
    );
  end

  // correlator engines, even and odd units
  logic [ENGINE_UNITS-1:0] engine_bit [2];
  logic [ENGINE_UNITS-1:0] engine_valid [2];
  logic [ENGINE_UNITS-1:0] engine_start [2];
  logic [ENGINE_UNITS-1:0] engine_enable [2];
  logic [ENGINE_UNITS-1:0] engine_write [2];
  logic [N_UNITS-1:0] engine_aa_select [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < ENGINE_UNITS; i++) begin
        engine_bit[e][i] = sym_bit[2*i+e];
        engine_valid[e][i] = sym_valid[2*i+e];
        engine_start[e][i] = sym_start[2*i+e];
        engine_enable[e][i] = unit_enable[2*i+e];
        engine_write[e][i] = unit_write[2*i+e];
        engine_aa_select[e][2*i +: 2] = unit_aa_select[2*(2*i+e) +: 2];
      end
    end
  end

  logic [7:0] hist_select_n;
  logic [7:0] hist_write_n;
  logic [8*8-1:0] hist_addr;
  logic [31:0] hist_wdata [2];
  logic [8*32-1:0] hist_rdata;

  logic [1:0] candidate_valid;
  logic [2*6-1:0] candidate_unit;
  logic [2*2-1:0] candidate_phase;
  logic [2*6-1:0] candidate_distance;
  logic [2*32-1:0] candidate_time;
  logic [2*12-1:0] candidate_decide_time;
  logic [2*9-1:0] candidate_bit;
  logic [1:0] history_write;
  logic [2*6-1:0] history_write_unit;
  logic [2*2-1:0] history_write_phase;
  logic [2*9-1:0] history_write_bit;
  logic [1:0] capture_read;
  logic [5:0] capture_read_unit;
  logic [1:0] capture_read_phase;
  logic [3:0] capture_read_word;
  logic [1:0] capture_read_valid;
  logic [2*32-1:0] capture_read_data;

  // engine e drives history macros e, e + 2, e + 4 and e + 6
  logic [3:0] engine_select_n [2];
  logic [3:0] engine_write_n [2];
  logic [4*8-1:0] engine_addr [2];
  logic [4*32-1:0] engine_rdata [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int j = 0; j < 4; j++) begin
        hist_select_n[2*j+e] = engine_select_n[e][j];
        hist_write_n[2*j+e] = engine_write_n[e][j];
        hist_addr[8*(2*j+e) +: 8] = engine_addr[e][8*j +: 8];
        engine_rdata[e][32*j +: 32] = hist_rdata[32*(2*j+e) +: 32];
      end
    end
  end

  corr_engine #(
    .ENGINE(0),
    .N_UNITS(N_UNITS)
  ) u_corr0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .bus_mark(root_mark),
    .bus_mark_phase(root_mark_phase),
    .unit_bit(engine_bit[0]),
    .unit_valid(engine_valid[0]),
    .unit_start(engine_start[0]),
    .unit_enable(engine_enable[0]),
    .unit_write(engine_write[0]),
    .unit_aa_select(engine_aa_select[0]),
    .access_address(access_address),
    .threshold(threshold),
    .cycle_count(cycle_count),
    .ram_select_n(engine_select_n[0]),
    .ram_write_n(engine_write_n[0]),
    .ram_addr(engine_addr[0]),
    .ram_wdata(hist_wdata[0]),
    .ram_rdata(engine_rdata[0]),
    .candidate_valid(candidate_valid[0]),
    .candidate_unit(candidate_unit[0 +: 6]),
    .candidate_phase(candidate_phase[0 +: 2]),
    .candidate_distance(candidate_distance[0 +: 6]),
    .candidate_time(candidate_time[0 +: 32]),
    .candidate_decide_time(candidate_decide_time[0 +: 12]),
    .candidate_bit(candidate_bit[0 +: 9]),
    .history_write(history_write[0]),
    .history_write_unit(history_write_unit[0 +: 6]),
    .history_write_phase(history_write_phase[0 +: 2]),
    .history_write_bit(history_write_bit[0 +: 9]),
    .capture_read(capture_read[0]),
    .capture_read_unit(capture_read_unit),
    .capture_read_phase(capture_read_phase),
    .capture_read_word(capture_read_word),
    .capture_read_valid(capture_read_valid[0]),
    .capture_read_data(capture_read_data[0 +: 32])
  );

  corr_engine #(
    .ENGINE(1),
    .N_UNITS(N_UNITS)
  ) u_corr1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .bus_mark(root_mark),
    .bus_mark_phase(root_mark_phase),
    .unit_bit(engine_bit[1]),
    .unit_valid(engine_valid[1]),
    .unit_start(engine_start[1]),
    .unit_enable(engine_enable[1]),
    .unit_write(engine_write[1]),
    .unit_aa_select(engine_aa_select[1]),
    .access_address(access_address),
    .threshold(threshold),
    .cycle_count(cycle_count),
    .ram_select_n(engine_select_n[1]),
    .ram_write_n(engine_write_n[1]),
    .ram_addr(engine_addr[1]),
    .ram_wdata(hist_wdata[1]),
    .ram_rdata(engine_rdata[1]),
    .candidate_valid(candidate_valid[1]),
    .candidate_unit(candidate_unit[6 +: 6]),
    .candidate_phase(candidate_phase[2 +: 2]),
    .candidate_distance(candidate_distance[6 +: 6]),
    .candidate_time(candidate_time[32 +: 32]),
    .candidate_decide_time(candidate_decide_time[12 +: 12]),
    .candidate_bit(candidate_bit[9 +: 9]),
    .history_write(history_write[1]),
    .history_write_unit(history_write_unit[6 +: 6]),
    .history_write_phase(history_write_phase[2 +: 2]),
    .history_write_bit(history_write_bit[9 +: 9]),
    .capture_read(capture_read[1]),
    .capture_read_unit(capture_read_unit),
    .capture_read_phase(capture_read_phase),
    .capture_read_word(capture_read_word),
    .capture_read_valid(capture_read_valid[1]),
    .capture_read_data(capture_read_data[32 +: 32])
  );

  hist_ram u_hist0 (
    .clk(clk),
    .select_n(hist_select_n[0]),
    .write_n(hist_write_n[0]),
    .addr(hist_addr[0 +: 8]),
    .wdata(hist_wdata[0]),
    .rdata(hist_rdata[0 +: 32])
  );

  hist_ram u_hist1 (
    .clk(clk),
    .select_n(hist_select_n[1]),
    .write_n(hist_write_n[1]),
    .addr(hist_addr[8 +: 8]),
    .wdata(hist_wdata[1]),
    .rdata(hist_rdata[32 +: 32])
  );

  hist_ram u_hist2 (
    .clk(clk),
    .select_n(hist_select_n[2]),
    .write_n(hist_write_n[2]),
    .addr(hist_addr[16 +: 8]),
    .wdata(hist_wdata[0]),
    .rdata(hist_rdata[64 +: 32])
  );

  hist_ram u_hist3 (
    .clk(clk),
    .select_n(hist_select_n[3]),
    .write_n(hist_write_n[3]),
    .addr(hist_addr[24 +: 8]),
    .wdata(hist_wdata[1]),
    .rdata(hist_rdata[96 +: 32])
  );

  hist_ram u_hist4 (
    .clk(clk),
    .select_n(hist_select_n[4]),
    .write_n(hist_write_n[4]),
    .addr(hist_addr[32 +: 8]),
    .wdata(hist_wdata[0]),
    .rdata(hist_rdata[128 +: 32])
  );

  hist_ram u_hist5 (
    .clk(clk),
    .select_n(hist_select_n[5]),
    .write_n(hist_write_n[5]),
    .addr(hist_addr[40 +: 8]),
    .wdata(hist_wdata[1]),
    .rdata(hist_rdata[160 +: 32])
  );

  hist_ram u_hist6 (
    .clk(clk),
    .select_n(hist_select_n[6]),
    .write_n(hist_write_n[6]),
    .addr(hist_addr[48 +: 8]),
    .wdata(hist_wdata[0]),
    .rdata(hist_rdata[192 +: 32])
  );

  hist_ram u_hist7 (
    .clk(clk),
    .select_n(hist_select_n[7]),
    .write_n(hist_write_n[7]),
    .addr(hist_addr[56 +: 8]),
    .wdata(hist_wdata[1]),
    .rdata(hist_rdata[224 +: 32])
  );

  // capture and packet store
  logic store_reserve;
  logic store_append_valid;
  logic [31:0] store_append_data;
  logic store_commit_valid;
  logic [31:0] store_commit_header;
  logic store_abort;
  logic [11:0] store_room;

  cap_ctrl #(
    .N_UNITS(N_UNITS)
  ) u_cap_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .cycle_low(cycle_count[11:0]),
    .capture_length(capture_length),
    .unit_channel(unit_channel),
    .unit_write(unit_write),
    .candidate_valid(candidate_valid),
    .candidate_unit(candidate_unit),
    .candidate_phase(candidate_phase),
    .candidate_distance(candidate_distance),
    .candidate_time(candidate_time),
    .candidate_decide_time(candidate_decide_time),
    .candidate_bit(candidate_bit),
    .history_write(history_write),
    .history_write_unit(history_write_unit),
    .history_write_phase(history_write_phase),
    .history_write_bit(history_write_bit),
    .capture_read(capture_read),
    .capture_read_unit(capture_read_unit),
    .capture_read_phase(capture_read_phase),
    .capture_read_word(capture_read_word),
    .capture_read_valid(capture_read_valid),
    .capture_read_data(capture_read_data),
    .store_reserve(store_reserve),
    .store_append_valid(store_append_valid),
    .store_append_data(store_append_data),
    .store_commit_valid(store_commit_valid),
    .store_commit_header(store_commit_header),
    .store_abort(store_abort),
    .store_room(store_room),
    .event_commit(event_commit),
    .event_drop_busy(event_drop_busy),
    .event_drop_full(event_drop_full),
    .event_abort(event_abort),
    .capture_open(capture_open),
    .capture_unit(capture_unit)
  );

  logic [5:0] store_select_n;
  logic [5:0] store_write_n;
  logic [6*9-1:0] store_addr;
  logic [31:0] store_wdata;
  logic [6*32-1:0] store_rdata;

  pkt_store u_pkt_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .reserve(store_reserve),
    .append_valid(store_append_valid),
    .append_data(store_append_data),
    .commit_valid(store_commit_valid),
    .commit_header(store_commit_header),
    .abort(store_abort),
    .room(store_room),
    .ram_select_n(store_select_n),
    .ram_write_n(store_write_n),
    .ram_addr(store_addr),
    .ram_wdata(store_wdata),
    .ram_rdata(store_rdata),
    .cap_data(cap_data),
    .cap_valid(cap_valid),
    .cap_last(cap_last),
    .cap_ready(cap_ready),
    .store_used(store_used),
    .store_committed_nonempty(store_committed_nonempty)
  );

  store_ram u_store0 (
    .clk(clk),
    .select_n(store_select_n[0]),
    .write_n(store_write_n[0]),
    .addr(store_addr[0 +: 9]),
    .wdata(store_wdata),
    .rdata(store_rdata[0 +: 32])
  );

  store_ram u_store1 (
    .clk(clk),
    .select_n(store_select_n[1]),
    .write_n(store_write_n[1]),
    .addr(store_addr[9 +: 9]),
    .wdata(store_wdata),
    .rdata(store_rdata[32 +: 32])
  );

  store_ram u_store2 (
    .clk(clk),
    .select_n(store_select_n[2]),
    .write_n(store_write_n[2]),
    .addr(store_addr[18 +: 9]),
    .wdata(store_wdata),
    .rdata(store_rdata[64 +: 32])
  );

  store_ram u_store3 (
    .clk(clk),
    .select_n(store_select_n[3]),
    .write_n(store_write_n[3]),
    .addr(store_addr[27 +: 9]),
    .wdata(store_wdata),
    .rdata(store_rdata[96 +: 32])
  );

  store_ram u_store4 (
    .clk(clk),
    .select_n(store_select_n[4]),
    .write_n(store_write_n[4]),
    .addr(store_addr[36 +: 9]),
    .wdata(store_wdata),
    .rdata(store_rdata[128 +: 32])
  );

  store_ram u_store5 (
    .clk(clk),
    .select_n(store_select_n[5]),
    .write_n(store_write_n[5]),
    .addr(store_addr[45 +: 9]),
    .wdata(store_wdata),
    .rdata(store_rdata[160 +: 32])
  );

endmodule
