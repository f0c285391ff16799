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
  logic       flush;
  logic       hold_waiting;
  logic       block_end;
  logic       block_offered;
  logic       block_early;
  logic       block_spacing;
  logic       block_rate;
  logic       block_training;
  logic       outside_seen;

  logic        symbol_write;
  logic [1:0]  symbol_buffer;
  logic [9:0]  symbol_address;
  logic [5:0]  symbol_data;
  logic        energy_valid;
  logic [1:0]  energy_buffer;
  logic [15:0] energy;

  tdec_ingress dut (.*);

  tdec_dfe #(
    .FB_TAPS (48)
  ) u_equalizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_in_block (sample_in_block),
    .sample_position (sample_position),
    .sample_buffer   (sample_buffer),
    .sample_training (sample_training),
    .sample_adapt    (sample_adapt),
    .sample_ff_step  (sample_ff_step),
    .sample_fb_step  (sample_fb_step),
    .sample_restart  (sample_restart),
    .flush           (flush),
    .hold_waiting    (hold_waiting),
    .symbol_write    (symbol_write),
    .symbol_buffer   (symbol_buffer),
    .symbol_address  (symbol_address),
    .symbol_data     (symbol_data),
    .energy_valid    (energy_valid),
    .energy_buffer   (energy_buffer),
    .energy          (energy)
  );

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
  localparam int MIN_GAP = 7;
  localparam int SYMBOL_CYCLES = 8;
  localparam int FLUSH_SLACK = 136;
  localparam int CURSOR = 10;

  int  last_accepted = -100;
  bit  receiving = 0;
  int  count = 0;
  bit  spacing_error = 0;
  int  buffer = 0;
  int  pending [5] = '{9, 5, 0, 0, 1};
  int  settings [5] = '{9, 5, 0, 0, 1};
  bit  pending_restart = 0;

  // equalizer sequence starts in pin edges, and the tail after a block's 1,024th sample
  int  last_start = -100;
  int  sample_start = -100;
  bit  tail_open = 0;
  int  tail_end = 0;
  int  tail_real = 0;
  int  tail_follow = 0;
  bit  tail_flush = 0;

  typedef struct {
    bit zero;
    int data;
    bit in_block;
    int position;
  } start_t;

  start_t starts [int];
  int     zero_starts = 0;
  int     real_starts = 0;
  int     held_eight = 0;
  int     flushes = 0;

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
    bit flush;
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
  int      reference_offered = 0;
  int      reference_ended = 0;

  function automatic void reference(int edge_number, bit valid, int data, bit sync, bit cfg);
    expect_t e;
    bit accepted;
    e = '{default: 0};
    accepted = 0;

    // the flush limit counts the samples accepted before this edge
    if (tail_open && !tail_flush && tail_real < CURSOR
        && edge_number > tail_end + SYMBOL_CYCLES * (tail_real + 1) + FLUSH_SLACK) begin
      tail_flush = 1;
      flushes++;
    end

    if (valid && cfg) begin
      int tag;
      tag = data >> 7;
      if (tag < 5) begin
        pending[tag] = (tag < 2) ? (data & 15) : (data & 1);
      end else if (tag == 5) begin
        pending_restart = 1;
      end
    end else if (valid) begin
      if (edge_number - last_accepted < MIN_GAP || sample_start > edge_number) begin
        if (receiving) begin
          spacing_error = 1;
        end
      end else begin
        start_t start;
        int     start_edge;
        accepted = 1;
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
        start = '{0, data, 0, 0};
        if (receiving) begin
          e.in_block = 1;
          e.position = count;
          e.buffer = buffer;
          e.training = settings[3][0];
          e.adapt = settings[4][0];
          e.ff_step = settings[0];
          e.fb_step = settings[1];
          start.in_block = 1;
          start.position = count;
          count++;
        end else begin
          e.outside = 1;
        end
        start_edge = (last_start + SYMBOL_CYCLES > edge_number) ? last_start + SYMBOL_CYCLES : edge_number;
        if (start_edge - edge_number == 8) begin
          held_eight++;
        end
        starts[start_edge] = start;
        real_starts++;
        last_start = start_edge;
        sample_start = start_edge;
        if (tail_open) begin
          if (tail_real < CURSOR) begin
            tail_real++;
          end
          tail_follow++;
        end
        if (receiving && count == 1024) begin
          receiving = 0;
          e.block_end = 1;
          e.offered = !spacing_error;
          e.spacing = spacing_error;
          e.rate = settings[2][0];
          e.training_end = settings[3][0];
          tail_open = 1;
          tail_end = edge_number;
          tail_real = 0;
          tail_follow = 0;
          tail_flush = 0;
        end
      end
    end

    // a zero sample when the equalizer is free, none waits and none is accepted here
    if (!accepted && tail_open && tail_flush && tail_follow < CURSOR
        && edge_number >= last_start + SYMBOL_CYCLES) begin
      starts[edge_number] = '{1, 0, 0, 0};
      zero_starts++;
      last_start = edge_number;
      tail_follow++;
    end
    e.flush = tail_open && tail_flush;
    if (e.block_end) begin
      reference_ended++;
      reference_offered += e.offered;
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
      check(flush == e.flush, $sformatf("flush %b, expected %b", flush, e.flush));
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

  // a sequence of pin edge n starts in the equalizer in the clock after edge n + 1
  always @(negedge clk) begin
    if (rst_n) begin
      if (starts.exists(edge_count - 1)) begin
        start_t start;
        start = starts[edge_count - 1];
        starts.delete(edge_count - 1);
        check(u_equalizer.shift == 1'b1, $sformatf("no sequence start for pin edge %0d", edge_count - 1));
        if (start.zero) begin
          check(u_equalizer.next_data == 10'd0 && !u_equalizer.next_tag.in_block,
            $sformatf("zero sample expected at pin edge %0d", edge_count - 1));
        end else begin
          check(u_equalizer.next_data == start.data[9:0],
            $sformatf("sample data %0d at pin edge %0d, expected %0d", u_equalizer.next_data, edge_count - 1, start.data));
          check(u_equalizer.next_tag.in_block == start.in_block, "tag in_block at the sequence start");
          if (start.in_block) begin
            check(u_equalizer.next_tag.position == start.position[9:0], "tag position at the sequence start");
          end
        end
      end else if (u_equalizer.shift) begin
        check(0, $sformatf("sequence start at pin edge %0d with none expected", edge_count - 1));
      end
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

  // gaps of nine and seven in turn, as while the sampling instant jitters about an edge
  task automatic jitter(int total, bit first_sync);
    for (int i = 0; i < total; i++) begin
      samples(1, (i % 2 == 0) ? 9 : 7, first_sync && i == 0);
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

    // gaps 9, 8 and 7 accepted, a gap of 6 dropped inside a block
    samples(1, 9, 0);
    samples(1, 8, 1);
    samples(1, 7, 0);
    samples(1, 6, 0);
    samples(1, 1, 0);
    samples(1021, 8, 0);

    // a sample on the flush limit of each follower: 144 after the end, then 8 more for each
    samples(1, 144, 1);
    samples(9, 8, 0);
    samples(1, 100, 0);

    // a block in 9, 7 jitter, then three followers and a flush one edge after their limit
    samples(1, 8, 1);
    jitter(1023, 0);
    samples(3, 8, 0);
    gap(300);

    // flush on its own limit, a sample one edge after its first zero waits seven cycles,
    // a gap of 7 behind it waits eight and the next gap of 7 is dropped
    samples(1, 8, 1);
    samples(1023, 8, 0);
    samples(1, 146, 0);
    samples(1, 7, 0);
    samples(1, 7, 0);
    gap(300);

    // a real sample on the edge where the flush starts goes first
    samples(1, 8, 1);
    samples(1023, 8, 0);
    samples(1, 145, 0);
    gap(300);

    // gaps of 7 from a free equalizer: samples wait 1 to 8 cycles, the ninth is dropped
    samples(1, 8, 1);
    samples(9, 7, 0);
    samples(1015, 8, 0);
    gap(300);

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

    // random gaps around the limits until the block has its length, then followers about the flush limit
    for (int block = 0; block < 16; block++) begin
      int length;
      length = (block % 4 == 3) ? $urandom_range(200, 1000) : 1024;
      samples(1, $urandom_range(6, 9), 1);
      while (receiving && count < length) begin
        int spacing;
        case ($urandom_range(0, 39))
          0: spacing = 6;
          1: spacing = $urandom_range(1, 5);
          2, 3, 4, 5, 6, 7, 8, 9: spacing = 7;
          10, 11, 12, 13, 14, 15, 16, 17: spacing = 9;
          default: spacing = 8;
        endcase
        samples(1, spacing, 0);
      end
      for (int i = 0; i < 10; i++) begin
        samples(1, (i == 0) ? $urandom_range(130, 160) : $urandom_range(7, 40), 0);
      end
    end
    gap(400);
    repeat (2) @(negedge clk);

    check(expected.size() == 0, "outputs left unchecked");
    foreach (expected[n]) begin
      $display("unchecked output for edge %0d", n);
    end
    check(starts.size() == 0, $sformatf("%0d sequence starts not seen", starts.size()));
    check(blocks_ended == reference_ended, $sformatf("%0d block ends, expected %0d", blocks_ended, reference_ended));
    check(blocks_offered == reference_offered, $sformatf("%0d blocks offered, expected %0d", blocks_offered, reference_offered));
    check(held_eight >= 2, $sformatf("%0d samples waited eight cycles", held_eight));
    $display("ingress: %0d block ends, %0d offered, %0d sample and %0d zero sequences, %0d flushes, %0d waits of eight",
      blocks_ended, blocks_offered, real_starts, zero_starts, flushes, held_eight);
    $display("ingress: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $display("ingress: watchdog expired");
    $display("ingress: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
