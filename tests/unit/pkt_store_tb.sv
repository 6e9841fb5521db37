module pkt_store_tb;

  localparam int RECORDS = 400;
  localparam int BURST_RECORDS = 10;
  localparam int BURST_LENGTH = 20;
  localparam int TIMEOUT_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic reserve;
  logic append_valid;
  logic [31:0] append_data;
  logic commit_valid;
  logic [31:0] commit_header;
  logic abort;
  logic [11:0] room;
  logic [5:0] ram_select_n;
  logic [5:0] ram_write_n;
  logic [6*9-1:0] ram_addr;
  logic [31:0] ram_wdata;
  logic [6*32-1:0] ram_rdata;
  logic [31:0] cap_data;
  logic cap_valid;
  logic cap_last;
  logic cap_ready;
  logic [11:0] store_used;
  logic store_committed_nonempty;

  pkt_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .reserve(reserve),
    .append_valid(append_valid),
    .append_data(append_data),
    .commit_valid(commit_valid),
    .commit_header(commit_header),
    .abort(abort),
    .room(room),
    .ram_select_n(ram_select_n),
    .ram_write_n(ram_write_n),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata),
    .cap_data(cap_data),
    .cap_valid(cap_valid),
    .cap_last(cap_last),
    .cap_ready(cap_ready),
    .store_used(store_used),
    .store_committed_nonempty(store_committed_nonempty)
  );

  for (genvar j = 0; j < 6; j++) begin : g_ram
    store_ram u_ram (
      .clk(clk),
      .select_n(ram_select_n[j]),
      .write_n(ram_write_n[j]),
      .addr(ram_addr[9*j +: 9]),
      .wdata(ram_wdata),
      .rdata(ram_rdata[32*j +: 32])
    );
  end

  // expected stream
  logic [32:0] expected [$];
  logic [31:0] pending_words [$];
  int committed_records = 0;
  int aborted_records = 0;
  int received_words = 0;
  int received_records = 0;
  int errors = 0;
  int cycle = 0;
  int seed = 1;
  int ready_mode = 0;
  int record_limit = RECORDS;
  int forced_length = 0;
  int forced_ready = -1;

  // writer: reserve, timestamp, payload, then commit or abort
  typedef enum int {WRITER_IDLE, WRITER_APPEND, WRITER_END} writer_t;
  writer_t writer = WRITER_IDLE;
  int words_left = 0;
  int length = 0;
  int started = 0;
  logic [31:0] header;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reserve <= 1'b0;
    append_valid <= 1'b0;
    commit_valid <= 1'b0;
    abort <= 1'b0;
    if (rst_n) begin
      case (writer)
        WRITER_IDLE: begin
          length = forced_length != 0 ? forced_length : 1 + int'($urandom % 65);
          if (started < record_limit && $urandom % 4 == 0 && int'(room) >= length + 2 + 2) begin
            reserve <= 1'b1;
            header = {4'hA, 6'($urandom), 6'($urandom), 2'($urandom), 6'($urandom), 8'(length)};
            pending_words.delete();
            pending_words.push_back(header);
            words_left = length + 1;
            started++;
            writer <= WRITER_APPEND;
          end
        end
        WRITER_APPEND: begin
          if ($urandom % 3 != 0) begin
            append_valid <= 1'b1;
            append_data <= $urandom;
            words_left--;
            if (words_left == 0)
              writer <= WRITER_END;
          end
        end
        WRITER_END: begin
          if (forced_length == 0 && $urandom % 8 == 0) begin
            abort <= 1'b1;
            aborted_records++;
          end else begin
            commit_valid <= 1'b1;
            commit_header <= header;
            committed_records++;
          end
          writer <= WRITER_IDLE;
        end
      endcase
    end
  end

  // record the words as they are written
  always @(posedge clk) begin
    if (rst_n && append_valid)
      pending_words.push_back(append_data);
    if (rst_n && commit_valid) begin
      for (int i = 0; i < pending_words.size(); i++)
        expected.push_back({i == pending_words.size() - 1, pending_words[i]});
    end
  end

  // sink with phases of back pressure
  logic [31:0] held_data;
  logic held_last;
  logic held_valid = 1'b0;

  always @(posedge clk) begin
    if (cycle % 5000 == 0)
      ready_mode <= int'($urandom % 3);
    if (forced_ready >= 0)
      cap_ready <= 1'(forced_ready);
    else case (ready_mode)
      0: cap_ready <= 1'b1;
      1: cap_ready <= 1'($urandom);
      default: cap_ready <= 1'b0;
    endcase

    if (rst_n) begin
      if (held_valid && !(cap_valid && cap_data == held_data && cap_last == held_last)) begin
        $display("FAIL word changed before it moved at cycle %0d", cycle);
        errors++;
      end
      held_valid <= cap_valid && !cap_ready;
      held_data <= cap_data;
      held_last <= cap_last;

      if (cap_valid && cap_ready) begin
        if (expected.size() == 0) begin
          $display("FAIL unexpected word %h at cycle %0d", cap_data, cycle);
          errors++;
        end else begin
          if (expected[0] != {cap_last, cap_data}) begin
            $display("FAIL word %0d got %b %h expected %b %h", received_words, cap_last, cap_data,
                     expected[0][32], expected[0][31:0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        received_words++;
        if (cap_last)
          received_records++;
      end
    end
  end

  int low_room = 4096;
  int burst_start = 0;
  int burst_cycles = 0;
  int burst_words = 0;

  always @(posedge clk) begin
    if (rst_n && room < low_room)
      low_room = int'(room);
    if (rst_n && int'(room) + int'(store_used) != 3072) begin
      $display("FAIL room %0d and used %0d", room, store_used);
      errors++;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    while (!(started == RECORDS && writer == WRITER_IDLE && received_records == committed_records)) begin
      @(posedge clk);
      if (cycle > TIMEOUT_CYCLES) begin
        $display("FAIL timeout with %0d records received", received_records);
        errors++;
        break;
      end
    end
    // full rate drain of committed records
    forced_ready = 0;
    forced_length = BURST_LENGTH;
    record_limit = RECORDS + BURST_RECORDS;
    wait (started == record_limit && writer == WRITER_IDLE);
    repeat (10) @(posedge clk);
    burst_start = received_words;
    forced_ready = 1;
    @(posedge clk);
    burst_cycles = 0;
    while (received_records != committed_records) begin
      @(posedge clk);
      burst_cycles++;
    end
    burst_words = received_words - burst_start;
    $display("burst %0d words in %0d cycles", burst_words, burst_cycles);
    if (burst_cycles > burst_words + 8) begin
      $display("FAIL drain slower than one word a cycle");
      errors++;
    end

    repeat (20) @(posedge clk);
    if (store_used != 12'd0 || room != 12'd3072 || store_committed_nonempty) begin
      $display("FAIL store not empty at the end: used %0d room %0d", store_used, room);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("FAIL %0d words never arrived", expected.size());
      errors++;
    end
    $display("records %0d aborted %0d words %0d lowest room %0d cycles %0d",
             received_records, aborted_records, received_words, low_room, cycle);
    if (errors == 0 && received_records > 0 && low_room < 200)
      $display("UNIT PASS pkt_store");
    else
      $display("UNIT FAIL pkt_store");
    $finish;
  end

endmodule
