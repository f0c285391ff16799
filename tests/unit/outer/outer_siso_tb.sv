module outer_siso_tb;

  localparam int RD_LATENCY = 4;
  localparam int POSITIONS = 1024;
  localparam int RECORD_WORDS = 4 + 5 * POSITIONS;
  localparam int MAX_CASES = 32;
  localparam int PASS_LIMIT = 1500;
  localparam int TIMEOUT = 4000;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic        rate;
  logic        last_pass;
  logic        rd_en;
  logic [9:0]  rd_position;
  logic [7:0]  rd_ext2;
  logic [7:0]  rd_ext1;
  logic        wr_en;
  logic [9:0]  wr_position;
  logic [7:0]  wr_ext2;
  logic [7:0]  wr_ext1;
  logic        decision_valid;
  logic [9:0]  decision_index;
  logic        decision_bit;
  logic [10:0] weak_count;
  logic [7:0]  marginal_count;
  logic        busy;
  logic        done;

  tdec_outer_siso #(.RD_LATENCY(RD_LATENCY)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .rate           (rate),
    .last_pass      (last_pass),
    .rd_en          (rd_en),
    .rd_position    (rd_position),
    .rd_ext2        (rd_ext2),
    .rd_ext1        (rd_ext1),
    .wr_en          (wr_en),
    .wr_position    (wr_position),
    .wr_ext2        (wr_ext2),
    .wr_ext1        (wr_ext1),
    .decision_valid (decision_valid),
    .decision_index (decision_index),
    .decision_bit   (decision_bit),
    .weak_count     (weak_count),
    .marginal_count (marginal_count),
    .busy           (busy),
    .done           (done)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [9:0] permutation(input logic [9:0] position);
    int k;
    k = int'(position);
    return 10'((31 * k + 64 * k * k) % POSITIONS);
  endfunction

  // page memory by block position, read data RD_LATENCY cycles after the request
  logic [7:0] page2 [POSITIONS];
  logic [7:0] page1 [POSITIONS];
  logic [7:0] read_pipe2 [RD_LATENCY];
  logic [7:0] read_pipe1 [RD_LATENCY];
  bit         was_read [POSITIONS];
  bit         was_written [POSITIONS];
  bit         decided [POSITIONS];
  logic       decision [POSITIONS];
  int         errors;
  int         case_errors;
  bit         pass_last;
  int         steps;
  int         passes;

  assign rd_ext2 = read_pipe2[RD_LATENCY - 1];
  assign rd_ext1 = read_pipe1[RD_LATENCY - 1];

  task automatic fail(input string message);
    if (case_errors < 10) begin
      $display("  error: %s", message);
    end
    case_errors++;
  endtask

  always @(posedge clk) begin
    for (int i = RD_LATENCY - 1; i > 0; i--) begin
      read_pipe2[i] <= read_pipe2[i - 1];
      read_pipe1[i] <= read_pipe1[i - 1];
    end
    read_pipe2[0] <= rd_en ? page2[permutation(rd_position)] : 8'h80;
    read_pipe1[0] <= rd_en ? page1[permutation(rd_position)] : 8'h80;

    if (rd_en) begin
      if (was_read[rd_position]) begin
        fail($sformatf("position %0d read twice", rd_position));
      end
      if (was_written[rd_position]) begin
        fail($sformatf("position %0d read after its write", rd_position));
      end
      was_read[rd_position] = 1'b1;
    end

    if (wr_en) begin
      if (pass_last) begin
        fail($sformatf("write to position %0d in the last pass", wr_position));
      end
      if (!was_read[wr_position]) begin
        fail($sformatf("position %0d written before it was read", wr_position));
      end
      if (was_written[wr_position]) begin
        fail($sformatf("position %0d written twice", wr_position));
      end
      was_written[wr_position] = 1'b1;
      page2[permutation(wr_position)] = wr_ext2;
      page1[permutation(wr_position)] = wr_ext1;
    end

    if (decision_valid) begin
      if (!pass_last) begin
        fail($sformatf("decision %0d outside the last pass", decision_index));
      end
      if (int'(decision_index) >= steps || decided[decision_index]) begin
        fail($sformatf("decision index %0d repeated or out of range", decision_index));
      end
      decided[decision_index] = 1'b1;
      decision[decision_index] = decision_bit;
    end
  end

  // vectors
  logic [15:0] vectors [1 + MAX_CASES * RECORD_WORDS];
  string       vector_file;
  int          corrupt;

  function automatic logic [15:0] word(input int index, input int offset);
    return vectors[1 + index * RECORD_WORDS + offset];
  endfunction

  task automatic load_case(input int index);
    logic [15:0] header;
    logic [15:0] value;

    header = word(index, 0);
    rate = header[0];
    last_pass = header[1];
    pass_last = last_pass;
    steps = rate ? POSITIONS / 2 : POSITIONS;
    for (int i = 0; i < POSITIONS; i++) begin
      value = word(index, 4 + i);
      page2[i] = value[7:0];
      value = word(index, 4 + POSITIONS + i);
      page1[i] = value[7:0];
      was_read[i] = 1'b0;
      was_written[i] = 1'b0;
      decided[i] = 1'b0;
    end
  endtask

  // restart > 0 aborts the pass that many cycles after its start and starts
  // it again on restored pages
  task automatic run_case(input int index, input int restart);
    int base;
    int cycles;
    int wrong;
    logic [15:0] expected;
    logic [15:0] other;
    string label;

    base = 4;
    load_case(index);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (restart > 0) begin
      repeat (restart - 1) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      load_case(index);
    end
    cycles = 1;
    while (!done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      fail("no done before the time-out");
    end
    if (cycles > PASS_LIMIT) begin
      fail($sformatf("pass took %0d cycles", cycles));
    end
    if (busy) begin
      fail("busy still high at done");
    end

    for (int i = 0; i < POSITIONS; i++) begin
      if (!was_read[i]) begin
        fail($sformatf("position %0d never read", i));
      end
    end

    wrong = 0;
    if (last_pass) begin
      for (int i = 0; i < steps; i++) begin
        expected = word(index, base + 4 * POSITIONS + i);
        if (corrupt == index && i == 5) begin
          expected[0] = ~expected[0];
        end
        if (!decided[i]) begin
          fail($sformatf("no decision for bit %0d", i));
        end else if (decision[i] !== expected[0]) begin
          wrong++;
          fail($sformatf("bit %0d: %0d, model %0d", i, decision[i], expected[0]));
        end
      end
      if (32'(weak_count) != 32'(word(index, 1))) begin
        fail($sformatf("weak count %0d, model %0d", weak_count, word(index, 1)));
      end
      if (32'(marginal_count) != 32'(word(index, 2))) begin
        fail($sformatf("marginal count %0d, model %0d", marginal_count, word(index, 2)));
      end
    end else begin
      for (int i = 0; i < POSITIONS; i++) begin
        if (!was_written[i]) begin
          fail($sformatf("position %0d never written", i));
        end
      end
      for (int a = 0; a < POSITIONS; a++) begin
        expected = word(index, base + 2 * POSITIONS + a);
        if (corrupt == index && a == 5) begin
          expected[0] = ~expected[0];
        end
        other = word(index, base + 3 * POSITIONS + a);
        if (page2[a] !== expected[7:0] || page1[a] !== other[7:0]) begin
          wrong++;
          fail($sformatf("address %0d: %0d %0d, model %0d %0d", a, $signed(page2[a]), $signed(page1[a]),
                         $signed(expected[7:0]), $signed(other[7:0])));
        end
      end
    end
    label = rate ? "rate 1/4" : "rate 1/2";
    if (last_pass) begin
      label = {label, ", last pass"};
    end
    if (restart > 0) begin
      label = {label, ", restarted"};
    end
    $display("case %0d: %s, %0d cycles, %0d mismatches, %0d errors", index, label, cycles, wrong, case_errors);
    passes++;
  endtask

  initial begin
    int cases;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("UNIT FAIL: no +vectors file");
      $fatal(1);
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = -1;
    end
    // data words never reach 16'hffff, so it marks words the file did not fill
    for (int i = 0; i < $size(vectors); i++) begin
      vectors[i] = 16'hffff;
    end
    $readmemh(vector_file, vectors);
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES || vectors[cases * RECORD_WORDS] === 16'hffff) begin
      $display("UNIT FAIL: vector file %s unreadable or short", vector_file);
      $fatal(1);
    end

    rst_n = 1'b0;
    start = 1'b0;
    rate = 1'b0;
    last_pass = 1'b0;
    errors = 0;
    passes = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < cases; index++) begin
      case_errors = 0;
      run_case(index, 0);
      errors += case_errors;
      repeat (7) @(negedge clk);
    end

    // a start during a pass begins a new pass
    case_errors = 0;
    run_case(0, 600);
    errors += case_errors;
    case_errors = 0;
    run_case(cases - 1, 700);
    errors += case_errors;

    if (errors == 0) begin
      $display("UNIT PASS: %0d passes", passes);
      $finish;
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
