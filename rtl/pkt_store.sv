module pkt_store
  import upland_rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 reserve,
  input  logic                 append_valid,
  input  logic [31:0]          append_data,
  input  logic                 commit_valid,
  input  logic [31:0]          commit_header,
  input  logic                 abort,
  output logic [11:0]          room,

  output logic [STORE_RAMS-1:0]   ram_select_n,
  output logic [STORE_RAMS-1:0]   ram_write_n,
  output logic [STORE_RAMS*9-1:0] ram_addr,
  output logic [31:0]             ram_wdata,
  input  logic [STORE_RAMS*32-1:0] ram_rdata,

  output logic [31:0]          cap_data,
  output logic                 cap_valid,
  output logic                 cap_last,
  input  logic                 cap_ready,

  output logic [11:0]          store_used,
  output logic                 store_committed_nonempty
);

  localparam int QUEUE_DEPTH = 5;
  localparam int QUEUE_INDEX_WIDTH = 3;
  localparam int READ_LATENCY = 3;

  typedef logic [STORE_ADDR_WIDTH-1:0] pointer_t;

  function automatic pointer_t advance(input pointer_t pointer);
    if (pointer == pointer_t'(STORE_WORDS - 1))
      return '0;
    else
      return pointer + pointer_t'(1);
  endfunction

  pointer_t write_pointer;
  pointer_t commit_pointer;
  pointer_t read_pointer;
  pointer_t header_pointer;
  logic [11:0] used_count;
  logic [11:0] committed_count;
  logic [7:0] open_count;

  // capture writes
  logic write_request;
  pointer_t write_address;
  logic [2:0] write_ram;

  always_comb begin
    write_request = append_valid || commit_valid;
    write_address = commit_valid ? header_pointer : write_pointer;
    write_ram = write_address[11:9];
  end

  // drain reads, one cycle behind a capture write to the same macro
  logic [READ_LATENCY-1:0] read_pipe_valid;
  logic [2:0] read_pipe_ram [READ_LATENCY];
  logic [2:0] in_flight;
  logic [QUEUE_INDEX_WIDTH:0] queue_count;
  logic read_issue;
  logic [2:0] read_ram;

  always_comb begin
    in_flight = 3'(read_pipe_valid[0]) + 3'(read_pipe_valid[1]) + 3'(read_pipe_valid[2]);
    read_ram = read_pointer[11:9];
    read_issue = committed_count != 12'd0
                 && 4'(queue_count) + 4'(in_flight) < 4'(QUEUE_DEPTH)
                 && !(write_request && write_ram == read_ram);
  end

  // pointers and counts, each count moved by one small signed step
  logic [8:0] used_release;
  logic [8:0] used_step;
  logic [8:0] committed_step;

  always_comb begin
    used_release = (abort ? {1'b0, open_count} : 9'd0) + 9'(read_issue);
    used_step = 9'(reserve || append_valid) - used_release;
    committed_step = (commit_valid ? {1'b0, open_count} : 9'd0) - 9'(read_issue);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
      header_pointer <= '0;
      used_count <= 12'd0;
      committed_count <= 12'd0;
      open_count <= 8'd0;
      room <= 12'(STORE_WORDS);
    end else begin
      used_count <= used_count + {{3{used_step[8]}}, used_step};
      room <= room - {{3{used_step[8]}}, used_step};
      if (reserve) begin
        header_pointer <= write_pointer;
        write_pointer <= advance(write_pointer);
        open_count <= open_count + 8'd1;
      end else if (append_valid) begin
        write_pointer <= advance(write_pointer);
        open_count <= open_count + 8'd1;
      end else if (commit_valid) begin
        commit_pointer <= write_pointer;
        open_count <= 8'd0;
      end else if (abort) begin
        write_pointer <= commit_pointer;
        open_count <= 8'd0;
      end
      if (read_issue)
        read_pointer <= advance(read_pointer);
      committed_count <= committed_count + {{3{committed_step[8]}}, committed_step};
    end
  end

  // macro requests
  for (genvar j = 0; j < STORE_RAMS; j++) begin : g_ram
    logic hit_write;
    logic hit_read;

    always_comb begin
      hit_write = write_request && write_ram == 3'(j);
      hit_read = read_issue && read_ram == 3'(j);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_select_n[j] <= 1'b1;
        ram_write_n[j] <= 1'b1;
      end else begin
        ram_select_n[j] <= !(hit_write || hit_read);
        ram_write_n[j] <= !hit_write;
      end
    end

    always_ff @(posedge clk) begin
      if (hit_write)
        ram_addr[9*j +: 9] <= write_address[8:0];
      else if (hit_read)
        ram_addr[9*j +: 9] <= read_pointer[8:0];
    end

    one_access_per_cycle: assert property (@(posedge clk) disable iff (!rst_n)
      !(hit_write && hit_read));
  end

  always_ff @(posedge clk) begin
    if (write_request)
      ram_wdata <= commit_valid ? commit_header : append_data;
  end

  // read data returns in the second cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pipe_valid <= '0;
    else
      read_pipe_valid <= {read_pipe_valid[READ_LATENCY-2:0], read_issue};
  end

  always_ff @(posedge clk) begin
    read_pipe_ram[0] <= read_ram;
    for (int i = 1; i < READ_LATENCY; i++)
      read_pipe_ram[i] <= read_pipe_ram[i-1];
  end

  // record framing from the header's length
  logic push;
  logic [31:0] push_data;
  logic push_last;
  logic [8:0] words_left;

  always_comb begin
    push = read_pipe_valid[READ_LATENCY-1];
    push_data = ram_rdata[32*read_pipe_ram[READ_LATENCY-1] +: 32];
    push_last = words_left == 9'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      words_left <= 9'd0;
    else if (push) begin
      if (words_left == 9'd0)
        words_left <= 9'(push_data[7:0]) + 9'd1;
      else
        words_left <= words_left - 9'd1;
    end
  end

  // output queue
  logic [32:0] queue [QUEUE_DEPTH];
  logic [QUEUE_INDEX_WIDTH-1:0] queue_head;
  logic [QUEUE_INDEX_WIDTH-1:0] queue_tail;
  logic pop;

  function automatic logic [QUEUE_INDEX_WIDTH-1:0] queue_advance(input logic [QUEUE_INDEX_WIDTH-1:0] index);
    if (index == QUEUE_INDEX_WIDTH'(QUEUE_DEPTH - 1))
      return '0;
    else
      return index + QUEUE_INDEX_WIDTH'(1);
  endfunction

  // cap_ready reaches only the output load and the queue's pop
  always_comb begin
    pop = queue_count != '0 && (!cap_valid || cap_ready);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      cap_valid <= 1'b0;
    end else begin
      if (push)
        queue_tail <= queue_advance(queue_tail);
      if (pop)
        queue_head <= queue_advance(queue_head);
      queue_count <= queue_count + (QUEUE_INDEX_WIDTH + 1)'(push) - (QUEUE_INDEX_WIDTH + 1)'(pop);
      if (pop)
        cap_valid <= 1'b1;
      else if (cap_ready)
        cap_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_tail] <= {push_last, push_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_last <= 1'b0;
      cap_data <= 32'd0;
    end else if (pop) begin
      cap_last <= queue[queue_head][32];
      cap_data <= queue[queue_head][31:0];
    end
  end

  always_comb begin
    store_used = used_count;
    store_committed_nonempty = committed_count != 12'd0 || in_flight != 3'd0 || queue_count != '0 || cap_valid;
  end

  // pointer consistency
  logic [11:0] written_span;
  logic [11:0] committed_span;

  always_comb begin
    if (write_pointer >= read_pointer)
      written_span = write_pointer - read_pointer;
    else
      written_span = write_pointer + 12'(STORE_WORDS) - read_pointer;
    if (commit_pointer >= read_pointer)
      committed_span = commit_pointer - read_pointer;
    else
      committed_span = commit_pointer + 12'(STORE_WORDS) - read_pointer;
  end

  pointers_in_ring: assert property (@(posedge clk) disable iff (!rst_n)
    write_pointer < 12'(STORE_WORDS) && commit_pointer < 12'(STORE_WORDS) && read_pointer < 12'(STORE_WORDS));

  used_matches_pointers: assert property (@(posedge clk) disable iff (!rst_n)
    used_count <= 12'(STORE_WORDS) && (used_count == 12'(STORE_WORDS) ? written_span == 12'd0 : written_span == used_count));

  committed_matches_pointers: assert property (@(posedge clk) disable iff (!rst_n)
    committed_count <= used_count && committed_span == (committed_count == 12'(STORE_WORDS) ? 12'd0 : committed_count));

  no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(reserve || append_valid) || room != 12'd0);

  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !push || queue_count < (QUEUE_INDEX_WIDTH + 1)'(QUEUE_DEPTH) || pop);

  logic [3:0] commands;

  assign commands = {reserve, append_valid, commit_valid, abort};

  one_command: assert property (@(posedge clk) disable iff (!rst_n)
    (commands & (commands - 4'd1)) == 4'd0);

endmodule
