`timescale 1ns/1ps

module scheduler_tb;

  localparam int SLOT_DELAY = 192;
  localparam int WINDOW_END = 8320;
  localparam int RESUME_INTERVAL = 14745;
  localparam int SLOT_LENGTHS [10] = '{1638, 1638, 1638, 1639, 1639, 1638, 1638, 1638, 1639, 1639};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        block_end = 1'b0;
  logic        block_offered = 1'b0;
  logic        block_early = 1'b0;
  logic        block_spacing = 1'b0;
  logic        block_rate = 1'b0;
  logic        block_training = 1'b0;
  logic        outside_seen = 1'b0;
  logic [1:0]  next_buffer;
  logic        energy_valid = 1'b0;
  logic [1:0]  energy_buffer = 2'd0;
  logic [15:0] energy = 16'd0;
  logic        inner_start;
  logic        inner_first_pass;
  logic [1:0]  inner_buffer;
  logic        inner_pages;
  logic        outer_start;
  logic        outer_rate;
  logic        outer_last_pass;
  logic        outer_pages;
  logic [7:0]  packet_sequence;
  logic        packet_rate;
  logic        packet_training;
  logic        packet_discarded;
  logic        packet_early;
  logic        packet_spacing;
  logic        packet_late;
  logic        packet_outside;
  logic [7:0]  packet_discards;
  logic [15:0] packet_energy;

  tdec_scheduler dut (.*);

  always #5 clk = ~clk;

  int edge_count = 0;
  int passed = 0;
  int failed = 0;

  // edge_count is the number of rising edges so far, and the bench acts at falling edges only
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

  // expected pass starts, by the edge that sets the start flop
  typedef struct {
    int    edge_number;
    bit    inner;
    bit    first;
    bit    last;
    int    buffer;
    int    pages;
    bit    rate;
  } pass_t;

  typedef struct {
    int    sequence_number;
    bit    rate;
    bit    training;
    bit    discarded;
    bit    early;
    bit    spacing;
    bit    late;
    bit    outside;
    int    discards;
    int    energy_value;
  } packet_t;

  pass_t   expected_inner [$];
  pass_t   expected_outer [$];
  packet_t expected_packets [$];

  function automatic void expect_block(int pin_edge, int buffer, int pages, bit rate, packet_t packet);
    int start;
    start = pin_edge + SLOT_DELAY;
    for (int s = 0; s < 10; s++) begin
      pass_t pass;
      pass.edge_number = start;
      pass.inner = (s % 2 == 0);
      pass.first = (s == 0);
      pass.last = (s == 9);
      pass.buffer = buffer;
      pass.pages = pages;
      pass.rate = rate;
      if (pass.inner) begin
        expected_inner.push_back(pass);
      end else begin
        expected_outer.push_back(pass);
      end
      start += SLOT_LENGTHS[s];
    end
    expected_packets.push_back(packet);
    expected_inner.sort() with (item.edge_number);
    expected_outer.sort() with (item.edge_number);
  endfunction

  // a start flop seen high after edge n was set at edge n
  always @(negedge clk) begin
    if (rst_n && inner_start) begin
      if (expected_inner.size() == 0) begin
        check(0, "inner pass start with none expected");
      end else begin
        pass_t pass;
        pass = expected_inner.pop_front();
        check(edge_count == pass.edge_number, $sformatf("inner start at edge %0d, expected %0d", edge_count, pass.edge_number));
        check(inner_first_pass == pass.first, "first_pass flag");
        check(inner_buffer == pass.buffer, $sformatf("inner buffer %0d, expected %0d", inner_buffer, pass.buffer));
        check(inner_pages == pass.pages, "inner page set");
      end
    end
    if (rst_n && outer_start) begin
      if (expected_outer.size() == 0) begin
        check(0, "outer pass start with none expected");
      end else begin
        pass_t pass;
        pass = expected_outer.pop_front();
        check(edge_count == pass.edge_number, $sformatf("outer start at edge %0d, expected %0d", edge_count, pass.edge_number));
        check(outer_last_pass == pass.last, "last_pass flag");
        check(outer_rate == pass.rate, "outer rate");
        check(outer_pages == pass.pages, "outer page set");
      end
    end
  end

  // status fields are set with the last pass start
  always @(negedge clk) begin
    if (rst_n && outer_start && outer_last_pass) begin
      if (expected_packets.size() == 0) begin
        check(0, "last pass with no packet expected");
      end else begin
        packet_t packet;
        packet = expected_packets.pop_front();
        check(packet_sequence == packet.sequence_number[7:0], $sformatf("sequence %0d, expected %0d", packet_sequence, packet.sequence_number));
        check(packet_rate == packet.rate, "packet rate");
        check(packet_training == packet.training, "packet training");
        check(packet_discarded == packet.discarded, "discarded flag");
        check(packet_early == packet.early, "early sync flag");
        check(packet_spacing == packet.spacing, "spacing flag");
        check(packet_late == packet.late, "late flag");
        check(packet_outside == packet.outside, "outside flag");
        check(packet_discards == packet.discards[7:0], $sformatf("discard count %0d, expected %0d", packet_discards, packet.discards));
        check(packet_energy == packet.energy_value[15:0], $sformatf("energy %h, expected %h", packet_energy, packet.energy_value));
      end
    end
  end

  // block end report, registered one edge after the pin edge of the last sample
  task automatic end_block(int pin_edge, bit offered, bit early, bit spacing, bit rate, bit training);
    wait_until(pin_edge + 1);
    block_end = 1'b1;
    block_offered = offered;
    block_early = early;
    block_spacing = spacing;
    block_rate = rate;
    block_training = training;
    @(negedge clk);
    block_end = 1'b0;
    block_offered = 1'b0;
    block_early = 1'b0;
    block_spacing = 1'b0;
  endtask

  task automatic pulse_outside(int pin_edge);
    wait_until(pin_edge + 1);
    outside_seen = 1'b1;
    @(negedge clk);
    outside_seen = 1'b0;
  endtask

  task automatic send_energy(int at_edge, int buffer, int value);
    wait_until(at_edge);
    energy_valid = 1'b1;
    energy_buffer = buffer[1:0];
    energy = value[15:0];
    @(negedge clk);
    energy_valid = 1'b0;
  endtask

  // called at a falling edge, returns at the falling edge after rising edge edge_number
  task automatic wait_until(int edge_number);
    check(edge_count <= edge_number, $sformatf("bench is past edge %0d", edge_number));
    while (edge_count < edge_number) begin
      @(negedge clk);
    end
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(expected_inner.size() == 0, $sformatf("%0d inner starts missing before reset", expected_inner.size()));
    check(expected_outer.size() == 0, $sformatf("%0d outer starts missing before reset", expected_outer.size()));
    check(expected_packets.size() == 0, "packets missing before reset");
    expected_inner.delete();
    expected_outer.delete();
    expected_packets.delete();
    rst_n = 1'b1;
  endtask

  packet_t packet;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // first block after reset, then the window and resume limits: 8321 and 14744 late, 14745 accepted
    packet = '{0, 0, 1, 0, 0, 0, 0, 1, 0, 16'h1111};
    expect_block(1000, 0, 0, 0, packet);
    pulse_outside(900);
    end_block(1000, 1, 0, 0, 0, 1);
    check(next_buffer == 2'd1, "buffer after the first acceptance");
    send_energy(1190, 0, 16'h1111);
    send_energy(1200, 2, 16'h2222);
    end_block(1000 + WINDOW_END + 1, 1, 0, 0, 1, 0);
    end_block(1000 + RESUME_INTERVAL - 1, 1, 0, 0, 1, 0);
    packet = '{1, 1, 0, 1, 0, 0, 1, 0, 2, 16'h3333};
    expect_block(1000 + RESUME_INTERVAL, 1, 1, 1, packet);
    end_block(1000 + RESUME_INTERVAL, 1, 0, 0, 1, 0);
    send_energy(1000 + RESUME_INTERVAL + 240, 1, 16'h3333);

    // window end exactly, then the shortest interval, whose slot 0 starts 8 cycles before slot 5
    begin
      int second_end;
      int third_end;
      int fourth_end;
      second_end = 1000 + RESUME_INTERVAL;
      third_end = second_end + WINDOW_END;
      packet = '{2, 0, 0, 0, 0, 0, 0, 0, 0, 16'h4444};
      expect_block(third_end, 2, 0, 0, packet);
      end_block(third_end, 1, 0, 0, 0, 0);
      send_energy(third_end + 240, 2, 16'h4444);
      fourth_end = third_end + 8184;
      packet = '{3, 1, 1, 0, 0, 0, 0, 0, 0, 16'h5555};
      expect_block(fourth_end, 0, 1, 1, packet);
      end_block(fourth_end, 1, 0, 0, 1, 1);
      send_energy(fourth_end + 240, 0, 16'h5555);
      check(next_buffer == 2'd1, "buffer after four acceptances");

      // after the resume limit the counter has saturated, so any later block is accepted
      packet = '{4, 0, 0, 1, 0, 0, 1, 0, 1, 16'h6666};
      end_block(fourth_end + WINDOW_END + 1, 1, 0, 0, 0, 0);
      expect_block(fourth_end + 40000, 1, 0, 0, packet);
      end_block(fourth_end + 40000, 1, 0, 0, 0, 0);
      send_energy(fourth_end + 40000 + 240, 1, 16'h6666);
      wait_until(fourth_end + 40000 + 16600);
    end
    restart();

    // first block 10000 cycles after reset, a third block while the first is in its last slot,
    // on time at 8320, ingress discards
    packet = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 16'h0001};
    expect_block(edge_count + 10000, 0, 0, 0, packet);
    begin
      int first_end;
      int second_end;
      int third_end;
      int fourth_end;
      first_end = edge_count + 10000;
      end_block(first_end, 1, 0, 0, 0, 0);
      send_energy(first_end + 100, 0, 16'h0001);
      end_block(first_end + 3000, 0, 1, 1, 0, 0);
      end_block(first_end + 6000, 0, 0, 1, 0, 0);
      second_end = first_end + 8200;
      packet = '{1, 0, 0, 1, 1, 1, 0, 0, 2, 16'h0002};
      expect_block(second_end, 1, 1, 0, packet);
      end_block(second_end, 1, 0, 0, 0, 0);
      send_energy(second_end + 100, 1, 16'h0002);
      third_end = second_end + 8192;
      packet = '{2, 1, 1, 0, 0, 0, 0, 0, 0, 16'h0003};
      expect_block(third_end, 2, 0, 1, packet);
      end_block(third_end, 1, 0, 0, 1, 1);
      send_energy(third_end + 100, 2, 16'h0003);
      check(next_buffer == 2'd0, "buffer wraps after three acceptances");
      fourth_end = third_end + 8320;
      packet = '{3, 0, 0, 0, 0, 0, 0, 0, 0, 16'h0004};
      expect_block(fourth_end, 0, 1, 0, packet);
      end_block(fourth_end, 1, 0, 0, 0, 0);
      send_energy(fourth_end + 100, 0, 16'h0004);
      wait_until(fourth_end + 16600);
    end
    restart();

    // 255 discards saturate the count
    packet = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 16'h0000};
    expect_block(edge_count + 20, 0, 0, 0, packet);
    begin
      int first_end;
      first_end = edge_count + 20;
      end_block(first_end, 1, 0, 0, 0, 0);
      for (int i = 0; i < 300; i++) begin
        end_block(first_end + 10 + 2 * i, 0, 1, 0, 0, 0);
      end
      send_energy(first_end + 700, 0, 16'h0000);
      packet = '{1, 0, 0, 1, 1, 0, 0, 0, 255, 16'h0005};
      expect_block(first_end + 8200, 1, 1, 0, packet);
      end_block(first_end + 8200, 1, 0, 0, 0, 0);
      send_energy(first_end + 8300, 1, 16'h0005);
      wait_until(first_end + 8200 + 16600);
    end
    restart();

    $display("scheduler: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #4000000;
    $display("scheduler: watchdog expired");
    $display("scheduler: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
