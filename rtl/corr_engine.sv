module corr_engine
  import upland_rx_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter int N_UNITS = 40
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bus_mark,
  input  logic [1:0]           bus_mark_phase,
  input  logic [N_UNITS/2-1:0] unit_bit,
  input  logic [N_UNITS/2-1:0] unit_valid,
  input  logic [N_UNITS/2-1:0] unit_start,
  input  logic [N_UNITS/2-1:0] unit_enable,
  input  logic [N_UNITS/2-1:0] unit_write,
  input  logic [N_UNITS-1:0]   unit_aa_select,
  input  logic [4*32-1:0]      access_address,
  input  logic [5:0]           threshold,
  input  logic [31:0]          cycle_count,

  output logic [3:0]           ram_select_n,
  output logic [3:0]           ram_write_n,
  output logic [4*8-1:0]       ram_addr,
  output logic [31:0]          ram_wdata,
  input  logic [4*32-1:0]      ram_rdata,

  output logic                 candidate_valid,
  output logic [5:0]           candidate_unit,
  output logic [1:0]           candidate_phase,
  output logic [5:0]           candidate_distance,
  output logic [31:0]          candidate_time,
  output logic [11:0]          candidate_decide_time,
  output logic [8:0]           candidate_bit,

  output logic                 history_write,
  output logic [5:0]           history_write_unit,
  output logic [1:0]           history_write_phase,
  output logic [8:0]           history_write_bit,

  input  logic                 capture_read,
  input  logic [5:0]           capture_read_unit,
  input  logic [1:0]           capture_read_phase,
  input  logic [3:0]           capture_read_word,
  output logic                 capture_read_valid,
  output logic [31:0]          capture_read_data
);

  localparam int UNITS = N_UNITS / 2;
  localparam int INDEX_WIDTH = $clog2(UNITS);
  localparam int LAST_SLOT = QUARTER_CYCLES - 1;

  // slot 0 is the first history request of the engine's first unit
  localparam int REQUEST_DELAY = SYM_VISIBLE + 2;
  localparam int MARK_SLOT = (BUS_ROOT_VISIBLE - REQUEST_DELAY + 2 * QUARTER_CYCLES) % QUARTER_CYCLES;
  localparam int SLOT_RESET = (3 * QUARTER_CYCLES - MARK_COUNT - REQUEST_DELAY - 1) % QUARTER_CYCLES;
  localparam int FETCH_SLOT = QUARTER_CYCLES - 2;
  localparam int PHASE_LOAD_SLOT = FETCH_SLOT - 1;
  localparam int CAPTURE_SLOT = QUARTER_CYCLES - 2;
  localparam int DECIDE_TIME_SLOT = 7;
  localparam int ARMED_BIT = WINDOW_BITS - 1;

  typedef logic [INDEX_WIDTH-1:0] index_t;

  function automatic logic [7:0] history_base(input logic [2:0] unit_slot, input logic [1:0] phase);
    return 8'(unit_slot) * 8'(SLOT_WORDS) + 8'(phase) * 8'(HISTORY_WORDS);
  endfunction

  function automatic logic [5:0] global_unit(input index_t index);
    return 6'(2 * int'(index) + ENGINE);
  endfunction

  // batch timing
  logic [4:0] slot;
  logic [4:0] slot_next;
  logic [1:0] mark_phase;
  logic [1:0] batch_phase;
  logic [31:0] decide_time;

  always_comb begin
    if (bus_mark)
      slot_next = 5'(MARK_SLOT + 1);
    else if (slot == 5'(LAST_SLOT))
      slot_next = 5'd0;
    else
      slot_next = slot + 5'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'(SLOT_RESET);
      mark_phase <= 2'd0;
      batch_phase <= 2'd0;
    end else begin
      slot <= slot_next;
      if (bus_mark)
        mark_phase <= bus_mark_phase;
      if (slot == 5'(PHASE_LOAD_SLOT))
        batch_phase <= mark_phase;
    end
  end

  // quarter timestamp of the batch whose candidates are decided
  always_ff @(posedge clk) begin
    if (slot == 5'(DECIDE_TIME_SLOT))
      decide_time <= cycle_count - 32'(REQUEST_DELAY + DECIDE_TIME_SLOT);
  end

  // unit fetch
  index_t fetch_index;
  logic fetch_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_active <= 1'b0;
    end else if (slot_next == 5'(FETCH_SLOT)) begin
      fetch_index <= '0;
      fetch_active <= 1'b1;
    end else if (fetch_active) begin
      if (fetch_index == index_t'(UNITS - 1))
        fetch_active <= 1'b0;
      else
        fetch_index <= fetch_index + index_t'(1);
    end
  end

  logic [8:0] symbol_count [UNITS];
  logic [UNITS-1:0] filled;
  logic [UNITS-1:0] pending;

  logic fetch_valid;
  logic fetch_start;
  logic [8:0] fetch_bit_index;
  logic fetch_filled;
  logic fetch_pending;
  logic fetch_armed;
  logic [8:0] next_bit_index;
  logic [UNITS-1:0] fetch_onehot;
  logic [UNITS-1:0] start_clear;

  always_comb begin
    fetch_valid = fetch_active && unit_valid[fetch_index] && unit_enable[fetch_index];
    fetch_start = unit_start[fetch_index];
    fetch_bit_index = fetch_start ? 9'd0 : symbol_count[fetch_index];
    fetch_filled = !fetch_start && filled[fetch_index];
    fetch_pending = !fetch_start && pending[fetch_index];
    fetch_armed = !fetch_pending && (fetch_filled || fetch_bit_index >= 9'(ARMED_BIT));
    if (fetch_bit_index == 9'(HISTORY_BITS - 1))
      next_bit_index = 9'd0;
    else
      next_bit_index = fetch_bit_index + 9'd1;
    fetch_onehot = UNITS'(1) << fetch_index;
    start_clear = (fetch_valid && fetch_start) ? fetch_onehot : '0;
  end

  // a write blocks the unit's matches until its restart reaches the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < UNITS; i++)
        symbol_count[i] <= 9'd0;
      filled <= '0;
      pending <= '0;
    end else begin
      if (fetch_valid) begin
        if (batch_phase == 2'd3)
          symbol_count[fetch_index] <= next_bit_index;
        else
          symbol_count[fetch_index] <= fetch_bit_index;
        filled[fetch_index] <= fetch_filled || fetch_bit_index >= 9'(ARMED_BIT);
      end
      pending <= (pending & ~start_clear) | unit_write;
    end
  end

  // issue stage
  logic issue_valid;
  logic issue_active;
  index_t issue_index;
  logic [1:0] issue_phase;
  logic [8:0] issue_bit_index;
  logic issue_bit;
  logic issue_armed;
  logic [1:0] issue_aa_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_active <= 1'b0;
    end else begin
      issue_valid <= fetch_valid;
      issue_active <= fetch_active;
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= fetch_index;
    issue_phase <= batch_phase;
    issue_bit_index <= fetch_bit_index;
    issue_bit <= unit_bit[fetch_index];
    issue_armed <= fetch_armed;
    issue_aa_select <= unit_aa_select[2*fetch_index +: 2];
  end

  logic [3:0] issue_word;
  logic [3:0] issue_previous_word;
  logic [3:0] issue_older_word;
  logic [7:0] issue_base;
  logic issue_read;

  always_comb begin
    issue_word = issue_bit_index[8:5];
    if (issue_word == 4'd0)
      issue_previous_word = 4'(HISTORY_WORDS - 1);
    else
      issue_previous_word = issue_word - 4'd1;
    if (issue_word < 4'd2)
      issue_older_word = issue_word + 4'(HISTORY_WORDS - 2);
    else
      issue_older_word = issue_word - 4'd2;
    issue_base = history_base(3'(issue_index >> 2), issue_phase);

    // a word's first bit needs no read
    issue_read = issue_valid && issue_bit_index[4:0] != 5'd0;
  end

  // access pipeline, one unit per stage
  logic stage0_valid;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;
  logic stage8_valid;
  logic stage0_active;
  logic stage1_active;
  logic stage2_active;
  logic stage3_active;
  logic stage4_active;
  logic stage5_active;
  logic stage6_active;
  logic stage7_active;
  logic stage8_active;

  index_t stage0_index;
  index_t stage1_index;
  index_t stage2_index;
  index_t stage3_index;
  index_t stage4_index;
  index_t stage5_index;
  index_t stage6_index;
  index_t stage7_index;
  index_t stage8_index;
  logic [1:0] stage0_phase;
  logic [1:0] stage1_phase;
  logic [1:0] stage2_phase;
  logic [1:0] stage3_phase;
  logic [1:0] stage4_phase;
  logic [1:0] stage5_phase;
  logic [1:0] stage6_phase;
  logic [1:0] stage7_phase;
  logic [1:0] stage8_phase;
  logic [8:0] stage0_bit_index;
  logic [8:0] stage1_bit_index;
  logic [8:0] stage2_bit_index;
  logic [8:0] stage3_bit_index;
  logic [8:0] stage4_bit_index;
  logic [8:0] stage5_bit_index;
  logic [8:0] stage6_bit_index;
  logic [8:0] stage7_bit_index;
  logic [8:0] stage8_bit_index;
  logic stage0_armed;
  logic stage1_armed;
  logic stage2_armed;
  logic stage3_armed;
  logic stage4_armed;
  logic stage5_armed;
  logic stage6_armed;
  logic stage7_armed;
  logic stage8_armed;
  logic [1:0] stage0_aa_select;
  logic [1:0] stage1_aa_select;
  logic [1:0] stage2_aa_select;
  logic [1:0] stage3_aa_select;
  logic [1:0] stage4_aa_select;
  logic [1:0] stage5_aa_select;
  logic stage0_bit;
  logic stage1_bit;
  logic stage2_bit;
  logic [7:0] stage0_previous_addr;
  logic [7:0] stage0_older_addr;
  logic [7:0] stage1_older_addr;
  logic [7:0] stage0_current_addr;
  logic [7:0] stage1_current_addr;
  logic [7:0] stage2_current_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage0_active <= 1'b0;
      stage1_active <= 1'b0;
      stage2_active <= 1'b0;
      stage3_active <= 1'b0;
      stage4_active <= 1'b0;
      stage5_active <= 1'b0;
      stage6_active <= 1'b0;
      stage7_active <= 1'b0;
      stage8_active <= 1'b0;
    end else begin
      stage0_valid <= issue_valid;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      stage0_active <= issue_active;
      stage1_active <= stage0_active;
      stage2_active <= stage1_active;
      stage3_active <= stage2_active;
      stage4_active <= stage3_active;
      stage5_active <= stage4_active;
      stage6_active <= stage5_active;
      stage7_active <= stage6_active;
      stage8_active <= stage7_active;
    end
  end

  always_ff @(posedge clk) begin
    stage0_index <= issue_index;
    stage1_index <= stage0_index;
    stage2_index <= stage1_index;
    stage3_index <= stage2_index;
    stage4_index <= stage3_index;
    stage5_index <= stage4_index;
    stage6_index <= stage5_index;
    stage7_index <= stage6_index;
    stage8_index <= stage7_index;
    stage0_phase <= issue_phase;
    stage1_phase <= stage0_phase;
    stage2_phase <= stage1_phase;
    stage3_phase <= stage2_phase;
    stage4_phase <= stage3_phase;
    stage5_phase <= stage4_phase;
    stage6_phase <= stage5_phase;
    stage7_phase <= stage6_phase;
    stage8_phase <= stage7_phase;
    stage0_bit_index <= issue_bit_index;
    stage1_bit_index <= stage0_bit_index;
    stage2_bit_index <= stage1_bit_index;
    stage3_bit_index <= stage2_bit_index;
    stage4_bit_index <= stage3_bit_index;
    stage5_bit_index <= stage4_bit_index;
    stage6_bit_index <= stage5_bit_index;
    stage7_bit_index <= stage6_bit_index;
    stage8_bit_index <= stage7_bit_index;
    stage0_armed <= issue_armed;
    stage1_armed <= stage0_armed;
    stage2_armed <= stage1_armed;
    stage3_armed <= stage2_armed;
    stage4_armed <= stage3_armed;
    stage5_armed <= stage4_armed;
    stage6_armed <= stage5_armed;
    stage7_armed <= stage6_armed;
    stage8_armed <= stage7_armed;
    stage0_aa_select <= issue_aa_select;
    stage1_aa_select <= stage0_aa_select;
    stage2_aa_select <= stage1_aa_select;
    stage3_aa_select <= stage2_aa_select;
    stage4_aa_select <= stage3_aa_select;
    stage5_aa_select <= stage4_aa_select;
    stage0_bit <= issue_bit;
    stage1_bit <= stage0_bit;
    stage2_bit <= stage1_bit;
    stage0_current_addr <= issue_base + 8'(issue_word);
    stage1_current_addr <= stage0_current_addr;
    stage2_current_addr <= stage1_current_addr;
    stage0_previous_addr <= issue_base + 8'(issue_previous_word);
    stage0_older_addr <= issue_base + 8'(issue_older_word);
    stage1_older_addr <= stage0_older_addr;
  end

  // current word with the new bit
  logic [31:0] stage2_read_word;
  logic [31:0] merged_word;
  logic stage1_older_read;

  always_comb begin
    stage2_read_word = ram_rdata[32*stage2_index[1:0] +: 32];
    if (stage2_bit_index[4:0] == 5'd0)
      merged_word = 32'd0;
    else
      merged_word = stage2_read_word;
    merged_word[stage2_bit_index[4:0]] = stage2_bit;

    // the window reaches a third word while the current one holds under 8 bits
    stage1_older_read = stage1_valid && stage1_bit_index[4:0] < 5'(WINDOW_BITS - 32 - 1);
  end

  // history requests, registered beside the macros
  logic capture_request;
  logic [1:0] capture_sram;
  logic [7:0] capture_addr;

  always_comb begin
    capture_request = slot == 5'(CAPTURE_SLOT - 1) && capture_read;
    capture_sram = capture_read_unit[2:1];
    capture_addr = history_base(capture_read_unit[5:3], capture_read_phase) + 8'(capture_read_word);
  end

  for (genvar j = 0; j < 4; j++) begin : g_ram
    logic hit_issue;
    logic hit_previous;
    logic hit_older;
    logic hit_write;
    logic hit_capture;

    always_comb begin
      hit_issue = issue_read && issue_index[1:0] == 2'(j);
      hit_previous = stage0_valid && stage0_index[1:0] == 2'(j);
      hit_older = stage1_older_read && stage1_index[1:0] == 2'(j);
      hit_write = stage2_valid && stage2_index[1:0] == 2'(j);
      hit_capture = capture_request && capture_sram == 2'(j);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_select_n[j] <= 1'b1;
        ram_write_n[j] <= 1'b1;
      end else begin
        ram_select_n[j] <= !(hit_issue || hit_previous || hit_older || hit_write || hit_capture);
        ram_write_n[j] <= !hit_write;
      end
    end

    always_ff @(posedge clk) begin
      if (hit_issue)
        ram_addr[8*j +: 8] <= issue_base + 8'(issue_word);
      else if (hit_previous)
        ram_addr[8*j +: 8] <= stage0_previous_addr;
      else if (hit_older)
        ram_addr[8*j +: 8] <= stage1_older_addr;
      else if (hit_write)
        ram_addr[8*j +: 8] <= stage2_current_addr;
      else if (hit_capture)
        ram_addr[8*j +: 8] <= capture_addr;
    end

    logic [4:0] hits;

    assign hits = {hit_issue, hit_previous, hit_older, hit_write, hit_capture};

    one_access_per_cycle: assert property (@(posedge clk) disable iff (!rst_n)
      (hits & (hits - 5'd1)) == 5'd0);
  end

  // one write a cycle, so the write data register is shared
  always_ff @(posedge clk) begin
    if (stage2_valid)
      ram_wdata <= merged_word;
  end

  capture_only_in_free_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !capture_request || !(issue_read || stage0_valid || stage1_older_read || stage2_valid));

  history_written_before_capture_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !stage2_valid || slot != 5'(CAPTURE_SLOT - 1));

  capture_read_own_unit: assert property (@(posedge clk) disable iff (!rst_n)
    !capture_read || capture_read_unit[0] == 1'(ENGINE));

  mark_on_schedule: assert property (@(posedge clk) disable iff (!rst_n)
    !bus_mark || slot == 5'(MARK_SLOT));

  // history write event, ahead of the write so the capture read fits slot 23
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      history_write <= 1'b0;
    else
      history_write <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    history_write_unit <= global_unit(stage1_index);
    history_write_phase <= stage1_phase;
    history_write_bit <= stage1_bit_index;
  end

  // capture read return
  logic capture_pending;
  logic [1:0] capture_return_sram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_read_valid <= 1'b0;
    end else begin
      if (capture_request)
        capture_pending <= 1'b1;
      else if (slot == 5'(LAST_SLOT))
        capture_pending <= 1'b0;
      capture_read_valid <= capture_pending && slot == 5'(LAST_SLOT);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_request)
      capture_return_sram <= capture_sram;
  end

  assign capture_read_data = ram_rdata[32*capture_return_sram +: 32];

  // window and distance
  logic [31:0] stage4_current_word;
  logic [31:0] stage4_previous_word;
  logic [70:0] stage4_span;
  logic [46:0] stage5_span;
  logic [39:0] stage5_window;
  logic [31:0] stage5_access_address;
  logic [39:0] stage5_pattern;
  logic [39:0] stage6_difference;
  logic [3:0] stage7_byte_count [5];
  logic [5:0] stage8_distance;

  always_ff @(posedge clk) begin
    stage4_current_word <= ram_wdata;
    stage4_previous_word <= ram_rdata[32*stage3_index[1:0] +: 32];
  end

  always_comb begin
    stage4_span = {stage4_current_word, stage4_previous_word, ram_rdata[32*stage4_index[1:0] + 25 +: 7]};
  end

  always_ff @(posedge clk) begin
    stage5_span <= 47'(stage4_span >> (8 * stage4_bit_index[4:3]));
  end

  always_comb begin
    stage5_window = 40'(stage5_span >> stage5_bit_index[2:0]);
    stage5_access_address = access_address[32*stage5_aa_select +: 32];

    // the preamble's last bit differs from the first address bit
    if (stage5_access_address[0])
      stage5_pattern = {stage5_access_address, 8'b0101_0101};
    else
      stage5_pattern = {stage5_access_address, 8'b1010_1010};
  end

  always_ff @(posedge clk) begin
    stage6_difference <= stage5_window ^ stage5_pattern;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++)
      stage7_byte_count[i] <= 4'($countones(stage6_difference[8*i +: 8]));
  end

  always_ff @(posedge clk) begin
    stage8_distance <= 6'(stage7_byte_count[0]) + 6'(stage7_byte_count[1]) + 6'(stage7_byte_count[2])
                       + 6'(stage7_byte_count[3]) + 6'(stage7_byte_count[4]);
  end

  // candidate collectors
  logic [UNITS-1:0] collector_open;
  logic [UNITS-1:0] run_open;
  logic [UNITS-1:0] third_match;
  logic [1:0] position [UNITS];
  logic [5:0] best_distance [UNITS];
  logic [1:0] run_start [UNITS];
  logic [2:0] run_length [UNITS];

  logic collect_match;
  logic collect_blocked;
  logic collect_was_open;
  logic [1:0] collect_position;
  logic [5:0] collect_best;
  logic [1:0] collect_start;
  logic [2:0] collect_length;
  logic collect_run_open;
  logic collect_third_match;
  logic collect_keep_open;
  logic collect_decide;
  logic [1:0] collect_chosen;
  logic [UNITS-1:0] collect_onehot;

  always_comb begin
    collect_match = stage8_valid && stage8_armed && stage8_distance <= threshold;
    collect_blocked = !stage8_valid || pending[stage8_index] || unit_write[stage8_index];
    collect_was_open = collector_open[stage8_index];
    collect_position = position[stage8_index];
    collect_best = best_distance[stage8_index];
    collect_start = run_start[stage8_index];
    collect_length = run_length[stage8_index];
    collect_run_open = run_open[stage8_index];
    collect_third_match = third_match[stage8_index];
    collect_keep_open = 1'b0;
    collect_decide = 1'b0;

    if (collect_blocked) begin
      collect_keep_open = 1'b0;
    end else if (!collect_was_open) begin
      collect_keep_open = collect_match;
      collect_position = 2'd0;
      collect_best = stage8_distance;
      collect_start = 2'd0;
      collect_length = 3'd1;
      collect_run_open = 1'b1;
    end else begin
      if (collect_match && stage8_distance < collect_best) begin
        collect_best = stage8_distance;
        collect_start = collect_position;
        collect_length = 3'd1;
        collect_run_open = 1'b1;
      end else if (collect_match && stage8_distance == collect_best && collect_run_open) begin
        collect_length = collect_length + 3'd1;
      end else begin
        collect_run_open = 1'b0;
      end
      collect_decide = collect_position == 2'd3;
      collect_keep_open = !collect_decide;
    end

    // middle of the first run of best positions, the earlier when even
    // a run of two at the window's first position takes its later position when the third position matched
    // too, since the earlier one is a quarter symbol early when the boundary lies on a mark
    collect_chosen = collect_start + 2'((collect_length - 3'd1) >> 1)
                     + 2'(collect_start == 2'd0 && collect_length == 3'd2 && collect_third_match);
    collect_onehot = stage8_active ? UNITS'(1) << stage8_index : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collector_open <= '0;
      run_open <= '0;
      third_match <= '0;
      for (int i = 0; i < UNITS; i++) begin
        position[i] <= 2'd0;
        best_distance[i] <= 6'd0;
        run_start[i] <= 2'd0;
        run_length[i] <= 3'd0;
      end
    end else begin
      collector_open <= (collector_open & ~unit_write & ~collect_onehot)
                        | (collect_keep_open ? collect_onehot : '0);
      if (stage8_active) begin
        run_open[stage8_index] <= collect_run_open;
        position[stage8_index] <= collect_position + 2'd1;
        best_distance[stage8_index] <= collect_best;
        run_start[stage8_index] <= collect_start;
        run_length[stage8_index] <= collect_length;
        if (collect_position == 2'd2)
          third_match[stage8_index] <= collect_match;
      end
    end
  end

  // decision and candidate fields
  logic decision_valid;
  index_t decision_index;
  logic [1:0] decision_offset;
  logic [5:0] decision_distance;
  logic [8:0] decision_bit_index;
  logic [1:0] decision_phase;
  logic [31:0] decision_time_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decision_valid <= 1'b0;
    else
      decision_valid <= stage8_active && collect_decide;
  end

  always_ff @(posedge clk) begin
    decision_index <= stage8_index;
    decision_offset <= 2'd3 - collect_chosen;
    decision_distance <= collect_best;
    decision_bit_index <= stage8_bit_index;
    decision_phase <= stage8_phase;
  end

  always_comb begin
    decision_time_back = 32'(QUARTER_CYCLES) * 32'(decision_offset);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= decision_valid && !unit_write[decision_index];
  end

  always_ff @(posedge clk) begin
    candidate_unit <= global_unit(decision_index);
    candidate_phase <= decision_phase - decision_offset;
    candidate_distance <= decision_distance;
    candidate_time <= decide_time - decision_time_back;
    candidate_decide_time <= decide_time[11:0];

    // the chosen phase lies in the previous symbol when the phase count wrapped
    if (decision_phase >= decision_offset)
      candidate_bit <= decision_bit_index;
    else if (decision_bit_index == 9'd0)
      candidate_bit <= 9'(HISTORY_BITS - 1);
    else
      candidate_bit <= decision_bit_index - 9'd1;
  end

endmodule
