`timescale 1ns/1ps

module byte_packer_tb;

  localparam int FIRST_BYTE = 255;
  localparam int STATUS_OFFSET = 1024;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        outer_start = 1'b0;
  logic        outer_last_pass = 1'b0;
  logic        outer_done = 1'b0;
  logic [7:0]  packet_sequence = 8'd0;
  logic        packet_rate = 1'b0;
  logic        packet_training = 1'b0;
  logic        packet_discarded = 1'b0;
  logic        packet_early = 1'b0;
  logic        packet_spacing = 1'b0;
  logic        packet_late = 1'b0;
  logic        packet_outside = 1'b0;
  logic [7:0]  packet_discards = 8'd0;
  logic [15:0] packet_energy = 16'd0;
  logic        decision_valid = 1'b0;
  logic [9:0]  decision_index = 10'd0;
  logic        decision_bit = 1'b0;
  logic [10:0] weak_count = 11'd0;
  logic [7:0]  marginal_count = 8'd0;
  logic [7:0]  out_data;
  logic        out_valid;
  logic        out_start;
  logic        out_status;

  tdec_byte_packer dut (.*);

  always #5 clk = ~clk;

  // edge_count is the number of rising edges so far, and the bench acts at falling edges only
  int edge_count = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
  end

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at edge %0d: %s", edge_count, message);
    end
  endfunction

  // expected output by the edge that sets the output flops
  typedef struct {
    logic [7:0] data;
    bit         start;
    bit         status;
  } byte_t;

  byte_t expected [int];
  int    bytes_seen = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (expected.exists(edge_count)) begin
        byte_t b;
        b = expected[edge_count];
        expected.delete(edge_count);
        bytes_seen++;
        check(out_valid, "byte missing");
        check(out_data == b.data, $sformatf("byte %h, expected %h", out_data, b.data));
        check(out_start == b.start, "out_start");
        check(out_status == b.status, "out_status");
      end else begin
        check({out_valid, out_start, out_status, out_data} == 11'd0, $sformatf("output %b %b %b %h outside a byte", out_valid, out_start, out_status, out_data));
      end
    end
  end

  task automatic wait_until(int edge_number);
    check(edge_count <= edge_number, $sformatf("bench is past edge %0d", edge_number));
    while (edge_count < edge_number) begin
      @(negedge clk);
    end
  endtask

  task automatic cycle();
    @(negedge clk);
  endtask

  // one block: the last pass starts at edge start_edge, decisions arrive window by window in reverse
  task automatic block(int start_edge, bit rate, int sequence_number, int done_delay, int other_passes);
    logic [7:0] data [128];
    int         bits;
    int         weak_total;
    int         marginal_total;
    logic [6:0] flags;
    bits = rate ? 512 : 1024;
    weak_total = $urandom_range(0, 1024);
    marginal_total = $urandom_range(0, 255);
    flags = 7'($urandom);
    flags[0] = rate;
    for (int n = 0; n < bits / 8; n++) begin
      data[n] = 8'($urandom);
    end

    // an earlier outer pass must not disturb the packet
    for (int p = 0; p < other_passes; p++) begin
      wait_until(start_edge - 3000 + 1600 * p);
      outer_start = 1'b1;
      outer_last_pass = 1'b0;
      cycle();
      outer_start = 1'b0;
      repeat (20) cycle();
      weak_count = 11'h7ff;
      outer_done = 1'b1;
      cycle();
      outer_done = 1'b0;
    end

    // the start flop is set at start_edge
    wait_until(start_edge);
    outer_start = 1'b1;
    outer_last_pass = 1'b1;
    packet_sequence = sequence_number[7:0];
    packet_rate = flags[0];
    packet_training = flags[1];
    packet_discarded = flags[2];
    packet_early = flags[3];
    packet_spacing = flags[4];
    packet_late = flags[5];
    packet_outside = flags[6];
    packet_discards = 8'($urandom);
    packet_energy = 16'($urandom);
    for (int n = 0; n < bits / 8; n++) begin
      expected[start_edge + FIRST_BYTE + (rate ? 16 : 8) * n] = '{data[n], n == 0, 0};
    end
    expected[start_edge + FIRST_BYTE + STATUS_OFFSET] = '{packet_sequence, 1, 1};
    expected[start_edge + FIRST_BYTE + STATUS_OFFSET + 8] = '{{1'b0, flags}, 0, 1};
    expected[start_edge + FIRST_BYTE + STATUS_OFFSET + 16] = '{packet_discards, 0, 1};
    expected[start_edge + FIRST_BYTE + STATUS_OFFSET + 24] = '{packet_energy[15:8], 0, 1};
    expected[start_edge + FIRST_BYTE + STATUS_OFFSET + 32] = '{packet_energy[7:0], 0, 1};
    expected[start_edge + FIRST_BYTE + STATUS_OFFSET + 40] = '{8'(weak_total >> 8), 0, 1};
    expected[start_edge + FIRST_BYTE + STATUS_OFFSET + 48] = '{8'(weak_total), 0, 1};
    expected[start_edge + FIRST_BYTE + STATUS_OFFSET + 56] = '{8'(marginal_total), 0, 1};
    cycle();
    outer_start = 1'b0;
    outer_last_pass = 1'b0;

    // windows of 32 bits arrive in reverse order
    repeat (30) cycle();
    for (int w = 0; w < bits / 32; w++) begin
      for (int i = 31; i >= 0; i--) begin
        int k;
        k = 32 * w + i;
        decision_valid = 1'b1;
        decision_index = k[9:0];
        decision_bit = data[k / 8][7 - k % 8];
        cycle();
        if (rate) begin
          decision_valid = 1'b0;
          cycle();
        end
      end
    end
    decision_valid = 1'b0;
    weak_count = weak_total[10:0];
    marginal_count = marginal_total[7:0];
    wait_until(start_edge + done_delay);
    outer_done = 1'b1;
    cycle();
    outer_done = 1'b0;
    weak_count = 11'd0;
    marginal_count = 8'd0;
    wait_until(start_edge + 1400);
  endtask

  initial begin
    repeat (3) cycle();
    rst_n = 1'b1;
    cycle();

    // done at 1317 cycles is the latest that status byte 5 takes
    block(5000, 0, 0, 1100, 2);
    block(10000, 1, 1, 1200, 0);
    block(15000, 0, 255, 1317, 1);
    block(20000, 1, 17, 1090, 1);

    // a reset in the middle of a packet clears the outputs and the schedule
    fork
      block(25000, 0, 3, 1100, 0);
    join_none
    wait_until(25000 + FIRST_BYTE + 404);
    rst_n = 1'b0;
    cycle();
    check({out_valid, out_start, out_status, out_data} == 11'd0, "outputs during reset");
    expected.delete();
    wait_until(25000 + 1400);
    rst_n = 1'b1;
    wait_until(25000 + 2000);
    disable fork;
    outer_start = 1'b0;
    outer_last_pass = 1'b0;
    outer_done = 1'b0;
    decision_valid = 1'b0;

    block(30000, 0, 4, 1100, 0);
    repeat (10) cycle();

    check(expected.size() == 0, $sformatf("%0d bytes missing", expected.size()));
    check(bytes_seen == 2 * 136 + 2 * 72 + 51 + 136, $sformatf("%0d bytes seen", bytes_seen));
    $display("byte_packer: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("byte_packer: watchdog expired");
    $display("byte_packer: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
