module tb_inner_siso;

  parameter int RD_LATENCY = 4;

  localparam int MAX_PASSES = 16;
  localparam int POSITIONS = 1024;
  localparam int PASS_LIMIT = 1500;
  localparam int PASS_TIMEOUT = 3000;
  localparam int LATE_POSITION = 1014;
  localparam int LATE_READ_CYCLES = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic first_pass = 1'b0;
  logic rd_en;
  logic rd_pages;
  logic [9:0] rd_addr;
  logic [5:0] rd_symbol;
  logic [7:0] rd_prior2;
  logic [7:0] rd_prior1;
  logic wr_en;
  logic [9:0] wr_addr;
  logic [7:0] wr_ext2;
  logic [7:0] wr_ext1;
  logic busy;
  logic done;

  always #5 clk = ~clk;

  tdec_inner_siso #(.RD_LATENCY(RD_LATENCY)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .first_pass (first_pass),
    .rd_en      (rd_en),
    .rd_pages   (rd_pages),
    .rd_addr    (rd_addr),
    .rd_symbol  (rd_symbol),
    .rd_prior2  (rd_prior2),
    .rd_prior1  (rd_prior1),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_ext2    (wr_ext2),
    .wr_ext1    (wr_ext1),
    .busy       (busy),
    .done       (done)
  );

  // vectors
  logic [21:0] memory_image [MAX_PASSES * POSITIONS];
  logic [15:0] expected_image [MAX_PASSES * POSITIONS];
  logic first_image [MAX_PASSES];
  logic [7:0] pass_count [1];
  string vectors;

  // memory with a fixed read latency, random data when not read
  logic [21:0] memory [POSITIONS];
  logic [21:0] read_pipe [RD_LATENCY];

  always_ff @(posedge clk) begin
    read_pipe[0] <= rd_en ? memory[rd_addr] : 22'($urandom);
    for (int k = 1; k < RD_LATENCY; k++) begin
      read_pipe[k] <= read_pipe[k - 1];
    end
  end

  assign rd_symbol = read_pipe[RD_LATENCY - 1][21:16];
  assign rd_prior2 = read_pipe[RD_LATENCY - 1][15:8];
  assign rd_prior1 = read_pipe[RD_LATENCY - 1][7:0];

  // pass monitor
  int cycle = 0;
  int pass_index;
  int start_cycle;
  int done_cycle;
  int first_write_cycle;
  int last_write_cycle;
  int errors;
  int pass_errors;
  int mismatches;
  int read_count [POSITIONS];
  int write_count [POSITIONS];
  int read_cycle [POSITIONS];
  bit pass_first;
  bit monitor;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    if (pass_errors < 10) begin
      $display("  error, pass %0d cycle %0d: %s", pass_index, cycle, message);
    end
    pass_errors++;
  endtask

  always @(posedge clk) begin
    if (monitor) begin
      if (rd_pages !== (rd_en && !pass_first)) begin
        fail($sformatf("rd_pages %0b with rd_en %0b", rd_pages, rd_en));
      end
      if (rd_en) begin
        read_count[rd_addr]++;
        read_cycle[rd_addr] = cycle;
      end
      if (rd_en && wr_en && rd_addr == wr_addr) begin
        fail($sformatf("read and write of %0d in one cycle", rd_addr));
      end
      if (wr_en) begin
        logic [15:0] expected;
        expected = expected_image[pass_index * POSITIONS + int'(wr_addr)];
        if (read_count[wr_addr] != 1) begin
          fail($sformatf("write of %0d after %0d reads", wr_addr, read_count[wr_addr]));
        end
        write_count[wr_addr]++;
        if (first_write_cycle < 0) begin
          first_write_cycle = cycle;
        end
        last_write_cycle = cycle;
        if ({wr_ext2, wr_ext1} !== expected) begin
          mismatches++;
          fail($sformatf("position %0d: ext2 %0d ext1 %0d, model %0d %0d", wr_addr,
                         $signed(wr_ext2), $signed(wr_ext1),
                         $signed(expected[15:8]), $signed(expected[7:0])));
        end
      end
      if (!busy && wr_en) begin
        fail("write while not busy");
      end
      if (done) begin
        done_cycle = cycle;
      end
    end
  end

  task automatic run_pass(input int index, input bit redundant_start);
    pass_index = index;
    pass_first = first_image[index];
    pass_errors = 0;
    mismatches = 0;
    done_cycle = -1;
    first_write_cycle = -1;
    last_write_cycle = -1;
    for (int i = 0; i < POSITIONS; i++) begin
      memory[i] = memory_image[index * POSITIONS + i];
      read_count[i] = 0;
      write_count[i] = 0;
      read_cycle[i] = -1;
    end

    @(negedge clk);
    start = 1'b1;
    first_pass = pass_first;
    start_cycle = cycle;
    monitor = 1'b1;
    @(negedge clk);
    start = 1'b0;
    first_pass = !pass_first;
    if (!busy) begin
      fail("busy not asserted after start");
    end

    for (int wait_cycles = 0; wait_cycles < PASS_TIMEOUT && done_cycle < 0; wait_cycles++) begin
      if (redundant_start && wait_cycles == 400) begin
        start = 1'b1;
      end else begin
        start = 1'b0;
      end
      @(negedge clk);
    end
    start = 1'b0;
    repeat (20) @(negedge clk);
    monitor = 1'b0;

    if (done_cycle < 0) begin
      fail("no done pulse");
    end else if (done_cycle - start_cycle > PASS_LIMIT) begin
      fail($sformatf("done %0d cycles after start", done_cycle - start_cycle));
    end
    if (done_cycle != last_write_cycle + 1) begin
      fail($sformatf("done at %0d, last write at %0d", done_cycle, last_write_cycle));
    end
    if (busy) begin
      fail("busy after done");
    end
    for (int i = 0; i < POSITIONS; i++) begin
      if (read_count[i] != 1 || write_count[i] != 1) begin
        fail($sformatf("position %0d read %0d and written %0d times", i, read_count[i], write_count[i]));
      end
    end
    for (int i = LATE_POSITION; i < POSITIONS; i++) begin
      if (read_cycle[i] >= 0 && read_cycle[i] - start_cycle < LATE_READ_CYCLES) begin
        fail($sformatf("position %0d read %0d cycles after start", i, read_cycle[i] - start_cycle));
      end
    end

    $display("pass %0d (%s): first write %0d, last write %0d, done %0d cycles after start, %0d mismatches, %0s",
             index, pass_first ? "first" : "later", first_write_cycle - start_cycle, last_write_cycle - start_cycle,
             done_cycle - start_cycle, mismatches, pass_errors == 0 ? "ok" : "FAILED");
    errors += pass_errors;
  endtask

  initial begin
    errors = 0;
    monitor = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("UNIT FAIL: no +vectors=DIR");
      $fatal(1);
    end
    $readmemh({vectors, "/passes.hex"}, pass_count);
    $readmemh({vectors, "/memory.hex"}, memory_image);
    $readmemh({vectors, "/expected.hex"}, expected_image);
    $readmemb({vectors, "/first.hex"}, first_image);
    if (pass_count[0] == 0 || int'(pass_count[0]) > MAX_PASSES) begin
      $display("UNIT FAIL: %0d passes in %s", pass_count[0], vectors);
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int index = 0; index < int'(pass_count[0]); index++) begin
      run_pass(index, index == 1);
    end

    if (errors == 0) begin
      $display("UNIT PASS: %0d passes, RD_LATENCY %0d", pass_count[0], RD_LATENCY);
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
