module capture_path_tb;

  localparam int N_UNITS = 40;
  localparam int QUARTERS = 10000;
  localparam int PACKETS = 32;
  localparam int CYCLES = 25 * QUARTERS + 100;
  localparam int THRESHOLD = 4;
  localparam logic [31:0] ADDRESS0 = 32'h8E89_BED6;
  localparam logic [31:0] ADDRESS1 = 32'h1234_5679;
  localparam int ADVERTISING_WORDS = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // stream of every unit, one bit a quarter
  bit stream_bit [N_UNITS][QUARTERS];
  bit stream_valid [N_UNITS][QUARTERS];
  bit stream_start [N_UNITS][QUARTERS];
  bit blocked [N_UNITS][QUARTERS];
  int start_quarter [N_UNITS];
  logic [1:0] aa_select [N_UNITS];
  logic [5:0] channel [N_UNITS];

  // configuration writes and other schedule items
  int write_cycle [4];
  int write_unit [4];
  bit write_disables [4];
  int writes = 0;
  int cap_len_cycle [4];
  int cap_len_value [4];
  int cap_len_changes = 0;
  int full_first_cycle = -1;
  int full_last_cycle = -1;

  // expected records and counters
  logic [31:0] expected_words [$];
  int expected_lengths [$];
  int expected_records = 0;
  int expected_busy = 0;
  int expected_full = 0;
  int expected_aborts = 0;
  bit covered_position [32];
  logic [63:0] expected_candidates [$];
  int candidates_seen = 0;
  bit covered_offset_zero = 0;
  bit covered_final_partial = 0;

  function automatic logic [39:0] pattern_of(input logic [31:0] address);
    if (address[0])
      return {address, 8'b0101_0101};
    else
      return {address, 8'b1010_1010};
  endfunction

  function automatic logic [31:0] address_of(input logic [1:0] select);
    return select == 2'd1 ? ADDRESS1 : ADDRESS0;
  endfunction

  // bit-serial dewhitening of bits 8 to 15
  function automatic logic [7:0] whitening_of(input logic [5:0] channel_index);
    bit position [7];
    bit out;
    logic [7:0] result;
    position[0] = 1;
    for (int i = 1; i < 7; i++)
      position[i] = channel_index[6 - i];
    result = 0;
    for (int step = 0; step < 16; step++) begin
      out = position[6];
      if (step >= 8)
        result[step - 8] = out;
      for (int i = 6; i > 0; i--)
        position[i] = position[i - 1];
      position[0] = out;
      position[4] = position[4] ^ out;
    end
    return result;
  endfunction

  // packet: preamble, address and a header whose length field decodes to pdu_length
  task automatic place_packet(input int unit, input int first_quarter, input int pdu_length,
                              input logic [1:0] select);
    logic [39:0] pattern;
    logic [7:0] length_bits;
    pattern = pattern_of(address_of(select));
    length_bits = 8'(pdu_length) ^ whitening_of(channel[unit]);
    for (int symbol = 0; symbol < 56; symbol++) begin
      bit value;
      if (symbol < 40)
        value = pattern[symbol];
      else if (symbol >= 48)
        value = length_bits[symbol - 48];
      else
        value = 1'($urandom);
      for (int j = 0; j < 4; j++)
        stream_bit[unit][first_quarter + 4 * symbol + j] = value;
    end
  endtask

  // flip address bits seen only by one of the four positions
  task automatic flip_position(input int unit, input int first_quarter, input int position, input int count);
    for (int i = 0; i < count; i++) begin
      int quarter;
      quarter = first_quarter + 4 * (12 + 3 * i) + position;
      stream_bit[unit][quarter] = !stream_bit[unit][quarter];
    end
  endtask

  function automatic int first_quarter_for(input int decision_quarter);
    return decision_quarter - 159;
  endfunction

  // restart of a unit after a configuration write in cycle w
  task automatic schedule_write(input int unit, input int cycle, input bit disable_unit);
    int restart;
    write_cycle[writes] = cycle;
    write_unit[writes] = unit;
    write_disables[writes] = disable_unit;
    writes++;
    restart = 0;
    while (restart % 4 != 0 || 25 * restart + 32 < cycle)
      restart++;
    for (int q = restart; q < QUARTERS; q++) begin
      stream_valid[unit][q] = !disable_unit && q >= restart + 4;
      stream_start[unit][q] = !disable_unit && q == restart + 4;
    end
    for (int q = 0; q < QUARTERS; q++) begin
      if (25 * q + 43 + unit / 2 > cycle && q < restart + 4)
        blocked[unit][q] = 1;
      if (disable_unit && 25 * q + 43 + unit / 2 > cycle)
        blocked[unit][q] = 1;
    end
  endtask

  // reference, quarter by quarter
  int collector_first [N_UNITS];
  int distance_at [N_UNITS][4];
  bit match_at [N_UNITS][4];
  int capture_unit_ref = -1;
  int capture_accept_quarter = 0;
  int capture_last_quarter = 0;
  int capture_abort_cycle = 0;
  bit capture_aborts = 0;
  int hold_quarter = -1000;
  int claim_quarter = -1000;
  int used_words = 0;
  int record_start [$];

  function automatic int cap_len_register(input int cycle);
    int value;
    value = 11;
    for (int i = 0; i < cap_len_changes; i++)
      if (cap_len_cycle[i] <= cycle)
        value = cap_len_value[i];
    return value;
  endfunction

  function automatic int distance_of(input int unit, input int quarter);
    logic [39:0] pattern;
    int count;
    pattern = pattern_of(address_of(aa_select[unit]));
    count = 0;
    for (int k = 0; k < 40; k++)
      count += int'(stream_bit[unit][quarter - 4 * (39 - k)] ^ pattern[k]);
    return count;
  endfunction

  task automatic offer(input int unit, input int quarter, input int chosen, input int distance, input int n);
    int decide_cycle;
    int limit;
    int offset;
    int length;
    int pdu_length;
    logic [31:0] payload [$];
    decide_cycle = 25 * quarter + 45 + unit / 2 + 10;

    // an abort ends the capture at its write
    if (capture_unit_ref >= 0 && capture_aborts && decide_cycle > capture_abort_cycle + 1)
      capture_unit_ref = -1;
    if (capture_unit_ref >= 0 && quarter > capture_last_quarter)
      capture_unit_ref = -1;

    if (capture_unit_ref >= 0 || quarter <= hold_quarter || quarter == claim_quarter) begin
      expected_busy++;
      return;
    end
    claim_quarter = quarter;
    limit = cap_len_register(decide_cycle);
    if (limit == 0)
      limit = 1;
    if (channel[unit] >= 6'd37 && channel[unit] <= 6'd39 && limit > ADVERTISING_WORDS)
      limit = ADVERTISING_WORDS;
    if (decide_cycle >= full_first_cycle && decide_cycle <= full_last_cycle) begin
      expected_full++;
      return;
    end

    offset = (n + 1) % 32;
    for (int j = 0; j < 16; j++)
      payload.push_back(0);
    for (int j = 0; j < 32 * 16; j++)
      if (chosen + 4 * (j + 1) < QUARTERS)
        payload[j / 32][j % 32] = stream_bit[unit][chosen + 4 * (j + 1)];
    pdu_length = int'(payload[0][15:8] ^ whitening_of(channel[unit]));
    length = (71 + 8 * pdu_length) / 32;
    if (length > limit)
      length = limit;

    capture_unit_ref = unit;
    capture_accept_quarter = quarter;
    capture_last_quarter = chosen + 128 * length;
    capture_aborts = 0;
    for (int i = 0; i < writes; i++) begin
      if (write_unit[i] == unit && write_cycle[i] > decide_cycle && write_cycle[i] < 25 * capture_last_quarter + 45) begin
        capture_aborts = 1;
        capture_abort_cycle = write_cycle[i];
      end
    end
    if (capture_aborts) begin
      expected_aborts++;
      return;
    end
    if (offset == 0)
      covered_offset_zero = 1;
    else if (length == 1)
      covered_final_partial = 1;
    hold_quarter = capture_last_quarter + 2;
    expected_records++;
    expected_lengths.push_back(length + 2);
    expected_words.push_back({4'hA, 6'(unit), channel[unit], 2'(chosen % 4), 6'(distance), 8'(length)});
    expected_words.push_back(32'(25 * chosen + 24));
    for (int j = 0; j < length; j++)
      expected_words.push_back(payload[j]);
    $display("expect unit %0d quarter %0d phase %0d distance %0d bit %0d length %0d", unit, chosen, chosen % 4,
             distance, n, length);
  endtask

  task automatic run_reference();
    int stream_first [N_UNITS];
    for (int u = 0; u < N_UNITS; u++) begin
      collector_first[u] = -1;
      stream_first[u] = 0;
    end
    for (int q = 0; q < QUARTERS; q++) begin
      for (int u = 0; u < N_UNITS; u++) begin
        bit match;
        int distance;
        int position;
        match = 0;
        distance = 0;
        if (stream_start[u][q])
          stream_first[u] = q;
        if (stream_valid[u][q] && !blocked[u][q] && (q - stream_first[u]) / 4 >= 39) begin
          distance = distance_of(u, q);
          match = distance <= THRESHOLD;
        end
        if (!stream_valid[u][q] || blocked[u][q]) begin
          collector_first[u] = -1;
          continue;
        end
        if (collector_first[u] < 0) begin
          if (!match)
            continue;
          collector_first[u] = q;
        end
        position = q - collector_first[u];
        distance_at[u][position] = distance;
        match_at[u][position] = match;
        if (position == 3) begin
          int best;
          int run_first;
          int run_length;
          int chosen;
          best = 99;
          for (int i = 0; i < 4; i++)
            if (match_at[u][i] && distance_at[u][i] < best)
              best = distance_at[u][i];
          run_first = -1;
          run_length = 0;
          for (int i = 0; i < 4; i++) begin
            if (match_at[u][i] && distance_at[u][i] == best) begin
              if (run_first < 0)
                run_first = i;
              if (run_first + run_length == i)
                run_length++;
            end
          end
          chosen = collector_first[u] + run_first + (run_length - 1) / 2;
          covered_position[(chosen - stream_first[u]) / 4 % 32] = 1;
          expected_candidates.push_back({6'(u), 2'(chosen % 4), 6'(best), 9'((chosen - stream_first[u]) / 4 % 384),
                                         32'(25 * chosen + 24), 9'd0});
          offer(u, q, chosen, best, (chosen - stream_first[u]) / 4);
          collector_first[u] = -1;
        end
      end
    end
  endtask

  // scenario
  task automatic build_scenario();
    int q0;
    for (int u = 0; u < N_UNITS; u++) begin
      start_quarter[u] = 8 + 4 * (u % 8);
      aa_select[u] = u == 7 || u >= 32 ? 2'd1 : 2'd0;
      channel[u] = 6'((u * 7 + 3) % 40);
      for (int q = 0; q < QUARTERS; q++) begin
        stream_bit[u][q] = 1'($urandom);
        stream_valid[u][q] = q >= start_quarter[u];
        stream_start[u][q] = q == start_quarter[u];
        blocked[u][q] = 0;
      end
    end

    // single capture, then a drop within the tail and an acceptance after it
    place_packet(5, 300, 3, 0);
    place_packet(22, first_quarter_for(600), 3, 0);
    place_packet(14, first_quarter_for(715), 3, 0);
    place_packet(15, first_quarter_for(716), 0, 0);

    // three units decided in one quarter
    place_packet(12, first_quarter_for(1000), 12, 0);
    place_packet(13, first_quarter_for(1000), 3, 0);
    place_packet(20, first_quarter_for(1000), 3, 0);

    // end positions 0 to 31 of a history word, eight units a packet
    for (int i = 0; i < 4; i++) begin
      q0 = first_quarter_for(1700 + 352 * i);
      for (int u = 32; u < 40; u++) begin
        place_packet(u, q0, 0, 1);

        // at the threshold, so that any wrong history bit loses the match
        for (int p = 0; p < 4; p++)
          flip_position(u, q0, p, 4);
      end
    end

    // choice among the four positions
    q0 = first_quarter_for(3200);
    place_packet(3, q0, 2, 0);
    flip_position(3, q0, 0, 1);
    q0 = first_quarter_for(3500);
    place_packet(3, q0, 2, 0);
    flip_position(3, q0, 1, 1);
    q0 = first_quarter_for(3800);
    place_packet(3, q0, 2, 0);
    flip_position(3, q0, 0, 2);
    flip_position(3, q0, 1, 1);
    flip_position(3, q0, 2, 1);
    flip_position(3, q0, 3, 2);
    q0 = first_quarter_for(4100);
    place_packet(3, q0, 2, 0);
    flip_position(3, q0, 0, 4);
    flip_position(3, q0, 1, 4);
    flip_position(3, q0, 2, 5);
    flip_position(3, q0, 3, 5);
    q0 = first_quarter_for(4400);
    place_packet(3, q0, 2, 0);
    for (int p = 0; p < 4; p++)
      flip_position(3, q0, p, 5);

    // second access address, and a unit that looks for the first one
    place_packet(7, first_quarter_for(4700), 2, 1);
    place_packet(6, first_quarter_for(4700), 5, 1);

    // one-word records, with and without a partial last word
    cap_len_cycle[0] = 25 * 4900;
    cap_len_value[0] = 0;
    cap_len_cycle[1] = 25 * 5450;
    cap_len_value[1] = 11;
    cap_len_changes = 2;
    place_packet(9, first_quarter_for(5000), 20, 0);
    q0 = first_quarter_for(5300);
    while ((q0 + 157 - start_quarter[10]) / 4 % 32 != 31)
      q0--;
    place_packet(10, q0, 20, 0);

    // aborts by retune and by disable, each followed by a clean capture
    place_packet(17, first_quarter_for(5600), 10, 0);
    schedule_write(17, 25 * 5800, 0);
    place_packet(19, first_quarter_for(5900), 10, 0);
    place_packet(21, first_quarter_for(6450), 10, 0);
    schedule_write(21, 25 * 6600, 1);
    place_packet(23, first_quarter_for(6700), 10, 0);

    // lack of room, then a busy drop in the same quarter
    full_first_cycle = 25 * 7280;
    full_last_cycle = 25 * 7320;
    place_packet(25, first_quarter_for(7300), 3, 0);
    place_packet(27, first_quarter_for(7300), 3, 0);
    place_packet(29, first_quarter_for(7400), 3, 0);

    // a length of 53 on advertising channel 37 at a CAP_LEN of 65, bounded to 11 words
    cap_len_cycle[2] = 25 * 7700;
    cap_len_value[2] = 65;
    cap_len_changes = 3;
    place_packet(22, first_quarter_for(7900), 53, 0);
  endtask

  // design under test
  logic bus_mark;
  logic [1:0] bus_mark_phase;
  logic [N_UNITS-1:0] unit_bit;
  logic [N_UNITS-1:0] unit_valid;
  logic [N_UNITS-1:0] unit_start;
  logic [N_UNITS-1:0] unit_enable;
  logic [N_UNITS-1:0] unit_write;
  logic [N_UNITS*2-1:0] unit_aa_select;
  logic [N_UNITS*6-1:0] unit_channel;
  logic [31:0] cycle_count;
  logic [6:0] capture_length;
  logic room_override;

  logic [7:0] hist_select_n;
  logic [7:0] hist_write_n;
  logic [8*8-1:0] hist_addr;
  logic [31:0] hist_wdata [2];
  logic [8*32-1:0] hist_rdata;
  logic [3:0] engine_select_n [2];
  logic [3:0] engine_write_n [2];
  logic [4*8-1:0] engine_addr [2];
  logic [4*32-1:0] engine_rdata [2];
  logic [N_UNITS/2-1:0] engine_bit [2];
  logic [N_UNITS/2-1:0] engine_valid [2];
  logic [N_UNITS/2-1:0] engine_start [2];
  logic [N_UNITS/2-1:0] engine_enable [2];
  logic [N_UNITS/2-1:0] engine_write [2];
  logic [N_UNITS-1:0] engine_aa_select [2];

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

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < N_UNITS / 2; i++) begin
        engine_bit[e][i] = unit_bit[2*i+e];
        engine_valid[e][i] = unit_valid[2*i+e];
        engine_start[e][i] = unit_start[2*i+e];
        engine_enable[e][i] = unit_enable[2*i+e];
        engine_write[e][i] = unit_write[2*i+e];
        engine_aa_select[e][2*i +: 2] = unit_aa_select[2*(2*i+e) +: 2];
      end
      for (int j = 0; j < 4; j++) begin
        hist_select_n[2*j+e] = engine_select_n[e][j];
        hist_write_n[2*j+e] = engine_write_n[e][j];
        hist_addr[8*(2*j+e) +: 8] = engine_addr[e][8*j +: 8];
        engine_rdata[e][32*j +: 32] = hist_rdata[32*(2*j+e) +: 32];
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_engine
    corr_engine #(
      .ENGINE(e),
      .N_UNITS(N_UNITS)
    ) u_corr (
      .clk(clk),
      .rst_n(rst_n),
      .bus_mark(bus_mark),
      .bus_mark_phase(bus_mark_phase),
      .unit_bit(engine_bit[e]),
      .unit_valid(engine_valid[e]),
      .unit_start(engine_start[e]),
      .unit_enable(engine_enable[e]),
      .unit_write(engine_write[e]),
      .unit_aa_select(engine_aa_select[e]),
      .access_address({64'd0, ADDRESS1, ADDRESS0}),
      .threshold(6'(THRESHOLD)),
      .cycle_count(cycle_count),
      .ram_select_n(engine_select_n[e]),
      .ram_write_n(engine_write_n[e]),
      .ram_addr(engine_addr[e]),
      .ram_wdata(hist_wdata[e]),
      .ram_rdata(engine_rdata[e]),
      .candidate_valid(candidate_valid[e]),
      .candidate_unit(candidate_unit[6*e +: 6]),
      .candidate_phase(candidate_phase[2*e +: 2]),
      .candidate_distance(candidate_distance[6*e +: 6]),
      .candidate_time(candidate_time[32*e +: 32]),
      .candidate_decide_time(candidate_decide_time[12*e +: 12]),
      .candidate_bit(candidate_bit[9*e +: 9]),
      .history_write(history_write[e]),
      .history_write_unit(history_write_unit[6*e +: 6]),
      .history_write_phase(history_write_phase[2*e +: 2]),
      .history_write_bit(history_write_bit[9*e +: 9]),
      .capture_read(capture_read[e]),
      .capture_read_unit(capture_read_unit),
      .capture_read_phase(capture_read_phase),
      .capture_read_word(capture_read_word),
      .capture_read_valid(capture_read_valid[e]),
      .capture_read_data(capture_read_data[32*e +: 32])
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_hist
    hist_ram u_hist (
      .clk(clk),
      .select_n(hist_select_n[m]),
      .write_n(hist_write_n[m]),
      .addr(hist_addr[8*m +: 8]),
      .wdata(hist_wdata[m % 2]),
      .rdata(hist_rdata[32*m +: 32])
    );
  end

  logic store_reserve;
  logic store_append_valid;
  logic [31:0] store_append_data;
  logic store_commit_valid;
  logic [31:0] store_commit_header;
  logic store_abort;
  logic [11:0] store_room;
  logic event_commit;
  logic [1:0] event_drop_busy;
  logic event_drop_full;
  logic event_abort;
  logic capture_open;
  logic [5:0] capture_unit;

  cap_ctrl #(
    .N_UNITS(N_UNITS)
  ) u_cap_ctrl (
    .clk(clk),
    .rst_n(rst_n),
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
    .store_room(room_override ? 12'd5 : store_room),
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
  logic [31:0] cap_data;
  logic cap_valid;
  logic cap_last;
  logic [11:0] store_used;
  logic store_committed_nonempty;

  pkt_store u_pkt_store (
    .clk(clk),
    .rst_n(rst_n),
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
    .cap_ready(1'b1),
    .store_used(store_used),
    .store_committed_nonempty(store_committed_nonempty)
  );

  for (genvar m = 0; m < 6; m++) begin : g_store
    store_ram u_store (
      .clk(clk),
      .select_n(store_select_n[m]),
      .write_n(store_write_n[m]),
      .addr(store_addr[9*m +: 9]),
      .wdata(store_wdata),
      .rdata(store_rdata[32*m +: 32])
    );
  end

  // drive the unit outputs and marks as the channel units and bus root would
  int cycle = -1;
  int errors = 0;
  int records = 0;
  int busy_count = 0;
  int full_count = 0;
  int abort_count = 0;
  int word_in_record = 0;
  int record_words = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int c;
      int q;
      c = cycle + 1;
      cycle <= c;
      cycle_count <= 32'(c);
      bus_mark <= c >= 34 && (c - 34) % 25 == 0;
      bus_mark_phase <= 2'(((c - 34) / 25) % 4);
      q = c >= 43 ? (c - 43) / 25 : -1;
      for (int u = 0; u < N_UNITS; u++) begin
        unit_bit[u] <= q >= 0 && q < QUARTERS && stream_bit[u][q];
        unit_valid[u] <= q >= 0 && q < QUARTERS && stream_valid[u][q];
        unit_start[u] <= q >= 0 && q < QUARTERS && stream_start[u][q];
      end
      unit_write <= '0;
      for (int i = 0; i < writes; i++) begin
        if (write_cycle[i] == c) begin
          unit_write[write_unit[i]] <= 1'b1;
          if (write_disables[i])
            unit_enable[write_unit[i]] <= 1'b0;
        end
      end
      capture_length <= 7'(cap_len_register(c));
      room_override <= c >= full_first_cycle && c <= full_last_cycle;
    end
  end

  // final read before the length is known
  // Until the length field is decoded the last read compares with the limit. The bound must leave that read
  // where the unbounded limit puts it, since fewer than three words are read by then.
  int bounded_reads = 0;

  always @(posedge clk) begin
    if (rst_n && !u_cap_ctrl.length_known) begin
      if (u_cap_ctrl.reads_done > 8'd2) begin
        $display("FAIL %0d words read before the length is known, cycle %0d", u_cap_ctrl.reads_done, cycle);
        errors++;
      end
      if (u_cap_ctrl.final_read
          != (u_cap_ctrl.offset != 5'd0 && u_cap_ctrl.reads_done == 8'(u_cap_ctrl.length_limit))) begin
        $display("FAIL final read %b before the length is known differs from the unbounded limit %0d, cycle %0d",
                 u_cap_ctrl.final_read, u_cap_ctrl.length_limit, cycle);
        errors++;
      end
      if (u_cap_ctrl.state != 0 && u_cap_ctrl.channel >= 6'd37 && u_cap_ctrl.channel <= 6'd39
          && u_cap_ctrl.length_limit > 7'(ADVERTISING_WORDS))
        bounded_reads++;
    end
  end

  // every candidate of both engines, the lower unit first
  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 2; e++) begin
        if (candidate_valid[e]) begin
          logic [63:0] seen;
          seen = {candidate_unit[6*e +: 6], candidate_phase[2*e +: 2], candidate_distance[6*e +: 6],
                  candidate_bit[9*e +: 9], candidate_time[32*e +: 32], 9'd0};
          if (expected_candidates.size() == 0 || expected_candidates[0] != seen) begin
            $display("FAIL candidate %0d unit %0d phase %0d distance %0d bit %0d time %0d", candidates_seen,
                     seen[63:58], seen[57:56], seen[55:50], seen[49:41], seen[40:9]);
            errors++;
          end
          if (expected_candidates.size() != 0)
            void'(expected_candidates.pop_front());
          candidates_seen++;
        end
      end
    end
  end

  // compare the stream with the expected records
  always @(posedge clk) begin
    if (rst_n) begin
      busy_count <= busy_count + int'(event_drop_busy);
      full_count <= full_count + int'(event_drop_full);
      abort_count <= abort_count + int'(event_abort);
      if (cap_valid) begin
        if (expected_words.size() == 0) begin
          $display("FAIL unexpected word %h at cycle %0d", cap_data, cycle);
          errors <= errors + 1;
        end else begin
          if (cap_data != expected_words[0]) begin
            $display("FAIL record %0d word %0d got %h expected %h", records, word_in_record, cap_data, expected_words[0]);
            errors <= errors + 1;
          end
          void'(expected_words.pop_front());
          if (word_in_record == 0)
            record_words = expected_lengths.pop_front();
          if (cap_last != (word_in_record == record_words - 1)) begin
            $display("FAIL record %0d word %0d last flag %b", records, word_in_record, cap_last);
            errors <= errors + 1;
          end
          if (word_in_record == record_words - 1) begin
            word_in_record = 0;
            records <= records + 1;
          end else begin
            word_in_record = word_in_record + 1;
          end
        end
      end
    end
  end

  initial begin
    int seed;
    int positions;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_scenario();
    run_reference();
    positions = 0;
    for (int i = 0; i < 32; i++)
      positions += int'(covered_position[i]);
    $display("reference: %0d records, busy %0d, full %0d, aborts %0d, %0d of 32 end positions, offset zero %0b, partial last %0b",
             expected_records, expected_busy, expected_full, expected_aborts, positions, covered_offset_zero,
             covered_final_partial);

    unit_enable = '1;
    unit_write = '0;
    for (int u = 0; u < N_UNITS; u++) begin
      unit_aa_select[2*u +: 2] = aa_select[u];
      unit_channel[6*u +: 6] = channel[u];
    end
    bus_mark = 1'b0;
    unit_bit = '0;
    unit_valid = '0;
    unit_start = '0;
    capture_length = 7'd11;
    room_override = 1'b0;
    cycle_count = 32'd0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (cycle == CYCLES);
    if (expected_candidates.size() != 0) begin
      $display("FAIL %0d candidates never offered", expected_candidates.size());
      errors++;
    end
    if (records != expected_records || busy_count != expected_busy || full_count != expected_full
        || abort_count != expected_aborts) begin
      $display("FAIL counts: records %0d/%0d busy %0d/%0d full %0d/%0d aborts %0d/%0d", records, expected_records,
               busy_count, expected_busy, full_count, expected_full, abort_count, expected_aborts);
      errors++;
    end
    if (positions != 32 || !covered_offset_zero || !covered_final_partial || expected_records < 10
        || bounded_reads == 0) begin
      $display("FAIL scenario does not cover its cases");
      errors++;
    end
    $display("candidates %0d records %0d, %0d cycles before a bounded length was known", candidates_seen, records,
             bounded_reads);
    if (errors == 0)
      $display("UNIT PASS capture_path");
    else
      $display("UNIT FAIL capture_path");
    $finish;
  end

endmodule
