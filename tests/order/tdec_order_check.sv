module tdec_order_check #(
  parameter int BUFFERS = 3,
  parameter int WORDS = 1024,
  parameter int TAIL = 10
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [BUFFERS-1:0]          buffer_clk,
  input logic [BUFFERS-1:0]          write_select_n,
  input logic [BUFFERS-1:0][9:0]     write_address,
  input logic [BUFFERS-1:0]          read_select_n,
  input logic [BUFFERS-1:0][9:0]     read_address
);

  localparam int REPORT_LIMIT = 10;

  // edge of each word's latest write, -1 when not written since reset
  int written [BUFFERS][WORDS];
  bit read_since [BUFFERS][WORDS];
  int block_start [BUFFERS];

  int edge_count;
  bit armed;
  int reads;
  int writes;
  int blocks;
  int faults;
  int margin [TAIL];
  int margin_buffer [TAIL];
  int margin_count [TAIL];
  string test_name;

  initial begin
    edge_count = 0;
    armed = 1'b0;
    reads = 0;
    writes = 0;
    blocks = 0;
    faults = 0;
    for (int i = 0; i < TAIL; i++) begin
      margin[i] = -1;
      margin_buffer[i] = -1;
      margin_count[i] = 0;
    end
    forget();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
  end

  function automatic void forget();
    for (int b = 0; b < BUFFERS; b++) begin
      block_start[b] = -1;
      for (int a = 0; a < WORDS; a++) begin
        written[b][a] = -1;
        read_since[b][a] = 1'b0;
      end
    end
  endfunction

  function automatic void fault(string message);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $error("order: edge %0d: %s", edge_count, message);
    end
  endfunction

  // a read is judged against the writes of earlier edges only
  function automatic void check_read(int buffer, logic [9:0] address);
    int position;
    reads++;
    if ($isunknown(address)) begin
      fault($sformatf("u_sym%0d read address %b", buffer, address));
      return;
    end
    position = int'(address);
    if (written[buffer][position] < 0) begin
      fault($sformatf("u_sym%0d reads position %0d, not written since reset", buffer, position));
    end else if (written[buffer][position] < block_start[buffer]) begin
      fault($sformatf("u_sym%0d reads position %0d written at edge %0d, before the block's position 0 at edge %0d", buffer, position, written[buffer][position], block_start[buffer]));
    end else if (!read_since[buffer][position]) begin
      read_since[buffer][position] = 1'b1;
      if (position >= WORDS - TAIL) begin
        note_margin(buffer, position - (WORDS - TAIL), edge_count - written[buffer][position]);
      end
    end
  endfunction

  function automatic void note_margin(int buffer, int index, int cycles);
    margin_count[index]++;
    if (margin[index] < 0 || cycles < margin[index]) begin
      margin[index] = cycles;
      margin_buffer[index] = buffer;
    end
  endfunction

  function automatic void note_write(int buffer, logic [9:0] address);
    int position;
    writes++;
    if ($isunknown(address)) begin
      fault($sformatf("u_sym%0d write address %b", buffer, address));
      return;
    end
    position = int'(address);
    written[buffer][position] = edge_count;
    read_since[buffer][position] = 1'b0;
    if (position == 0) begin
      block_start[buffer] = edge_count;
      blocks++;
    end
  endfunction

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // judged from the first reset on, and every record is dropped at a reset,
  // because no word may be read before it has been written since the last one
  always @(negedge rst_n) begin
    armed <= 1'b1;
    forget();
  end

  // each buffer on its own clock pin, in case that clock is gated
  for (genvar b = 0; b < BUFFERS; b++) begin : buffer
    always @(posedge buffer_clk[b]) begin
      if (armed && rst_n === 1'b1) begin
        if ($isunknown({read_select_n[b], write_select_n[b]})) begin
          fault($sformatf("u_sym%0d select unknown, read %b write %b", b, read_select_n[b], write_select_n[b]));
        end
        if (read_select_n[b] === 1'b0) begin
          check_read(b, read_address[b]);
        end
        if (write_select_n[b] === 1'b0) begin
          note_write(b, write_address[b]);
        end
      end
    end
  end

  final begin
    $display("order: test %s: %0d reads, %0d writes, %0d blocks written, %0d faults", test_name, reads, writes, blocks, faults);
    for (int i = 0; i < TAIL; i++) begin
      if (margin_count[i] == 0) begin
        $display("order: position %0d never read after its write", WORDS - TAIL + i);
      end else begin
        $display("order: position %0d smallest margin %0d cycles (u_sym%0d), %0d blocks", WORDS - TAIL + i, margin[i], margin_buffer[i], margin_count[i]);
      end
    end
    if (faults == 0 && reads > 0) begin
      $display("ORDER PASS");
    end else begin
      $display("ORDER FAIL");
    end
  end

endmodule
