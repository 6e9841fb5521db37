module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [7:0] addr0,
  input [31:0] din0,
  output reg [31:0] dout0,
  input clk1,
  input csb1,
  input [7:0] addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:255];

  reg select0;
  reg write0;
  reg [3:0] mask0;
  reg [7:0] address0;
  reg [31:0] data0;
  reg [31:0] read_word0;
  reg select1;
  reg [7:0] address1;
  reg [31:0] read_word1;

  // port 0 inputs
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  // port 0 access after the falling edge, where dout takes the complement of the last word read in
  // a cycle without a read. The kit's model has X there from the rising edge on, which two-state
  // simulation turns into a fixed value that can equal the word, and a change on the falling edge
  // cannot race the rising-edge registers behind zero-delay clock buffers.
  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0])
        memory[address0][7:0] <= data0[7:0];
      if (mask0[1])
        memory[address0][15:8] <= data0[15:8];
      if (mask0[2])
        memory[address0][23:16] <= data0[23:16];
      if (mask0[3])
        memory[address0][31:24] <= data0[31:24];
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
      read_word0 <= memory[address0];
    end else begin
      dout0 <= ~read_word0;
    end
  end

  // history write check
  // Each port-0 write is compared with the word that the model gives for its unit, phase and bit in
  // tests/cases/TEST.hist. A stream takes a bit every 100 cycles and a restart leaves 200 between two
  // of its bits, so a longer gap starts the stream's next segment.
  localparam CHECK_WORDS = 262144;
  localparam RESTART_GAP = 150;
  localparam SLOT_STREAMS = 20;
  localparam OPEN_END = 32'hFFFF_FFFF;

  reg [31:0] expected [0:CHECK_WORDS-1];
  reg check_on;
  reg armed;
  integer ram_index;
  integer cycle;
  integer faults;
  integer segment [0:SLOT_STREAMS-1];
  integer entry [0:SLOT_STREAMS-1];
  integer written [0:SLOT_STREAMS-1];
  integer last_write [0:SLOT_STREAMS-1];

  function integer stream_of(input integer local_stream);
    stream_of = 4 * (8 * (local_stream / 4) + ram_index) + local_stream % 4;
  endfunction

  function integer entry_words(input integer offset);
    entry_words = 4 + (expected[offset + 3] + 31) / 32;
  endfunction

  // a broken datapath fails every write, so the report stops after ten
  task history_error(input string message);
    faults = faults + 1;
    if (faults <= 10)
      $error("history SRAM %0d %0s", ram_index, message);
  endtask

  task history_fault(input integer local_stream, input string message);
    history_error($sformatf("unit %0d phase %0d: %0s", stream_of(local_stream) / 4, local_stream % 4, message));
  endtask

  initial begin : load_history
    string test;
    string path;
    string name;
    integer file;
    integer index;
    check_on = 1'b0;
    armed = 1'b0;
    cycle = 0;
    faults = 0;
    ram_index = -1;
    for (index = 0; index < SLOT_STREAMS; index = index + 1) begin
      segment[index] = -1;
      entry[index] = 0;
      written[index] = 0;
      last_write[index] = 0;
    end

    // the macro's number is the digit after "hist" in its instance name
    name = $sformatf("%m");
    for (index = 0; index + 4 < name.len(); index = index + 1) begin
      if (name.substr(index, index + 3) == "hist" && name.getc(index + 4) >= "0" && name.getc(index + 4) <= "7")
        ram_index = {24'd0, name.getc(index + 4)} - 48;
    end

    if ($value$plusargs("test=%s", test)) begin
      path = {"tests/cases/", test, ".hist"};
      file = $fopen(path, "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh(path, expected);
        check_on = 1'b1;
        if (ram_index < 0)
          $error("history check: no SRAM number in the instance name %0s", name);
      end
    end
  end

  always @(posedge clk0) begin
    cycle <= cycle + 1;
    if (csb0 === 1'b1)
      armed <= 1'b1;
  end

  task check_write(input integer address, input [3:0] mask, input [31:0] data);
    integer local_stream;
    integer stream;
    integer bit_index;
    integer offset;
    integer known;
    reg [31:0] low;
    reg [31:0] care;
    reg [31:0] word;
    begin
      local_stream = address / 12;
      stream = stream_of(local_stream);
      if (address >= 12 * SLOT_STREAMS || stream >= expected[0] || expected[1 + stream] == 0) begin
        history_error($sformatf("row %0d: write of %08x, but the row holds no stream of the scenario", address, data));
      end else begin
        if (segment[local_stream] < 0 || cycle - last_write[local_stream] > RESTART_GAP) begin
          if (segment[local_stream] < 0) begin
            offset = expected[1 + stream] + 1;
          end else begin
            offset = entry[local_stream];
            if (written[local_stream] < expected[offset + 1])
              history_fault(local_stream, $sformatf("segment %0d ended after %0d of %0d bits", segment[local_stream],
                                                    written[local_stream], expected[offset + 1]));
            offset = offset + entry_words(offset);
          end
          segment[local_stream] = segment[local_stream] + 1;
          entry[local_stream] = offset;
          written[local_stream] = 0;
          if (segment[local_stream] >= expected[expected[1 + stream]])
            history_fault(local_stream, $sformatf("write after the last of %0d segments", expected[expected[1 + stream]]));
        end
        offset = entry[local_stream];
        bit_index = written[local_stream];
        if (segment[local_stream] < expected[expected[1 + stream]]) begin
          if (expected[offset + 2] != OPEN_END && bit_index >= expected[offset + 2])
            history_fault(local_stream, $sformatf("segment %0d has more than %0d bits", segment[local_stream], expected[offset + 2]));
          if (bit_index < expected[offset + 3]) begin
            low = {32{1'b1}} >> (31 - bit_index % 32);
            known = expected[offset] - 32 * (bit_index / 32);
            if (known > 32)
              known = 32;
            care = ~low;
            if (known > 0)
              care = care | ({32{1'b1}} >> (32 - known));
            word = expected[offset + 4 + bit_index / 32] & low;
            if (mask != 4'b1111 || address % 12 != (bit_index / 32) % 12 || ((data ^ word) & care) != 0)
              history_fault(local_stream, $sformatf("bit %0d of segment %0d wrote %08x to row %0d with mask %b, expected %08x to row %0d under %08x",
                                                    bit_index, segment[local_stream], data, address, mask, word,
                                                    address - address % 12 + (bit_index / 32) % 12, care));
          end
        end
        written[local_stream] = bit_index + 1;
        last_write[local_stream] = cycle;
      end
    end
  endtask

  always @(negedge clk0) begin
    if (check_on && armed && select0 && write0)
      check_write({24'd0, address0}, mask0, data0);
  end

  final begin : history_end
    integer local_stream;
    integer stream;
    integer offset;
    integer index;
    integer count;
    if (check_on) begin
      for (local_stream = 0; local_stream < SLOT_STREAMS; local_stream = local_stream + 1) begin
        stream = stream_of(local_stream);
        if (stream < expected[0] && expected[1 + stream] != 0) begin
          offset = expected[1 + stream] + 1;
          for (index = 0; index < expected[expected[1 + stream]]; index = index + 1) begin
            count = index == segment[local_stream] ? written[local_stream] : 0;
            if (index >= segment[local_stream] && count < expected[offset + 1])
              history_fault(local_stream, $sformatf("segment %0d has %0d of %0d bits at the end", index, count, expected[offset + 1]));
            offset = offset + entry_words(offset);
          end
        end
      end
    end
  end

  // port 1 inputs
  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // port 1 read after the falling edge
  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
      read_word1 <= memory[address1];
    end else begin
      dout1 <= ~read_word1;
    end
  end

endmodule
