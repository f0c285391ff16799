`timescale 1ns/1ps

module ingress_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [9:0] in_data = 10'd0;
  logic       in_valid = 1'b0;
  logic       in_sync = 1'b0;
  logic       in_cfg = 1'b0;
  logic [1:0] next_buffer = 2'd0;
  logic       sample_valid;
  logic [9:0] sample_data;
  logic       sample_in_block;
  logic [9:0] sample_position;
  logic [1:0] sample_buffer;
  logic       sample_training;
  logic       sample_adapt;
  logic [3:0] sample_ff_step;
  logic [3:0] sample_fb_step;
  logic       sample_restart;
  logic       block_end;
  logic       block_offered;
  logic       block_early;
  logic       block_spacing;
  logic       block_rate;
  logic       block_training;
  logic       outside_seen;

  tdec_ingress dut (.*);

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

  // reference state, from the sample and configuration rules
  int  last_accepted = -100;
  bit  receiving = 0;
  int  count = 0;
  bit  spacing_error = 0;
  int  buffer = 0;
  int  pending [5] = '{9, 5, 0, 0, 1};
  int  settings [5] = '{9, 5, 0, 0, 1};
  bit  pending_restart = 0;

  typedef struct {
    bit valid;
    int data;
    bit in_block;
    int position;
    int buffer;
    bit training;
    bit adapt;
    int ff_step;
    int fb_step;
    bit restart;
    bit block_end;
    bit offered;
    bit early;
    bit spacing;
    bit rate;
    bit training_end;
    bit outside;
  } expect_t;

  expect_t expected [int];
  int      blocks_offered = 0;
  int      blocks_ended = 0;

  function automatic void reference(int edge_number, bit valid, int data, bit sync, bit cfg);
    expect_t e;
    e = '{default: 0};
    if (valid && cfg) begin
      int tag;
      tag = data >> 7;
      if (tag < 5) begin
        pending[tag] = (tag < 2) ? (data & 15) : (data & 1);
      end else if (tag == 5) begin
        pending_restart = 1;
      end
    end else if (valid) begin
      if (edge_number - last_accepted < 8) begin
        if (receiving) begin
          spacing_error = 1;
        end
      end else begin
        last_accepted = edge_number;
        e.valid = 1;
        e.data = data;
        if (sync) begin
          if (receiving) begin
            e.block_end = 1;
            e.early = 1;
            e.spacing = spacing_error;
            e.rate = settings[2][0];
            e.training_end = settings[3][0];
          end
          receiving = 1;
          count = 0;
          spacing_error = 0;
          buffer = next_buffer;
          settings = pending;
          e.restart = pending_restart;
          pending_restart = 0;
        end
        if (receiving) begin
          e.in_block = 1;
          e.position = count;
          e.buffer = buffer;
          e.training = settings[3][0];
          e.adapt = settings[4][0];
          e.ff_step = settings[0];
          e.fb_step = settings[1];
          count++;
          if (count == 1024) begin
            receiving = 0;
            e.block_end = 1;
            e.offered = !spacing_error;
            e.spacing = spacing_error;
            e.rate = settings[2][0];
            e.training_end = settings[3][0];
          end
        end else begin
          e.outside = 1;
        end
      end
    end
    expected[edge_number + 1] = e;
  endfunction

  // outputs seen after edge n belong to the pin word of edge n - 1
  always @(negedge clk) begin
    if (expected.exists(edge_count)) begin
      expect_t e;
      e = expected[edge_count];
      expected.delete(edge_count);
      check(sample_valid == e.valid, $sformatf("sample_valid %b, expected %b", sample_valid, e.valid));
      if (e.valid) begin
        check(sample_data == e.data[9:0], "sample_data");
        check(sample_in_block == e.in_block, $sformatf("sample_in_block %b, expected %b", sample_in_block, e.in_block));
        check(sample_restart == e.restart, "sample_restart");
      end
      if (e.in_block) begin
        check(sample_position == e.position[9:0], $sformatf("position %0d, expected %0d", sample_position, e.position));
        check(sample_buffer == e.buffer[1:0], "sample_buffer");
        check(sample_training == e.training, "sample_training");
        check(sample_adapt == e.adapt, "sample_adapt");
        check(sample_ff_step == e.ff_step[3:0], "sample_ff_step");
        check(sample_fb_step == e.fb_step[3:0], "sample_fb_step");
      end else if (e.valid) begin
        check(!sample_training && !sample_adapt, "training or adapt outside a block");
      end
      check(block_end == e.block_end, $sformatf("block_end %b, expected %b", block_end, e.block_end));
      if (e.block_end) begin
        blocks_ended++;
        check(block_offered == e.offered, "block_offered");
        check(block_early == e.early, "block_early");
        check(block_spacing == e.spacing, "block_spacing");
        check(block_rate == e.rate, "block_rate");
        check(block_training == e.training_end, "block_training");
        if (e.offered) begin
          blocks_offered++;
          next_buffer = (next_buffer == 2) ? 2'd0 : next_buffer + 2'd1;
        end
      end
      check(outside_seen == e.outside, "outside_seen");
    end
  end

  // one pin word for the coming rising edge
  task automatic word(bit valid, int data, bit sync, bit cfg);
    in_valid = valid;
    in_data = data[9:0];
    in_sync = sync;
    in_cfg = cfg;
    if (rst_n) begin
      reference(edge_count + 1, valid, data, sync, cfg);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sync = 1'b0;
    in_cfg = 1'b0;
  endtask

  task automatic gap(int cycles);
    repeat (cycles) begin
      word(0, 0, 0, 0);
    end
  endtask

  // spacing counts from the previous word
  task automatic samples(int total, int spacing, bit first_sync);
    for (int i = 0; i < total; i++) begin
      gap(spacing - 1);
      word(1, $urandom_range(0, 1023), first_sync && i == 0, 0);
    end
  endtask

  task automatic configure(int tag, int value);
    word(1, (tag << 7) | value, 0, 1);
  endtask

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    // a sample at the first edge after the release, then one that comes too close
    word(1, 5, 0, 0);
    word(1, 5, 1, 0);
    gap(8);

    // outside samples, then a block with settings changed between its samples
    samples(3, 8, 0);
    configure(3, 1);
    configure(5, 0);
    gap(5);
    samples(1, 8, 1);
    configure(0, 5);
    configure(1, 7);
    configure(4, 0);
    configure(2, 1);
    gap(5);
    samples(1023, 8, 0);

    // a sample seven cycles after the last one, a dropped one inside a block
    samples(1, 7, 0);
    samples(1, 9, 1);
    word(1, 1, 0, 0);
    samples(1023, 8, 0);
    samples(1, 8, 0);

    // in_sync on the 1025th sample, then early syncs, one with a spacing error
    samples(1024, 8, 1);
    samples(1, 8, 1);
    samples(300, 8, 0);
    samples(9, 8, 1);
    word(1, 3, 0, 0);
    samples(500, 8, 1);
    samples(1024, 8, 1);
    configure(6, 0);
    configure(7, 1);
    samples(1024, 8, 1);
    gap(20);
    repeat (2) @(negedge clk);

    check(expected.size() == 0, "outputs left unchecked");
    foreach (expected[n]) begin
      $display("unchecked output for edge %0d", n);
    end
    check(blocks_ended == 8, $sformatf("%0d block ends, expected 8", blocks_ended));
    check(blocks_offered == 4, $sformatf("%0d blocks offered, expected 4", blocks_offered));
    $display("ingress: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("ingress: watchdog expired");
    $display("ingress: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
