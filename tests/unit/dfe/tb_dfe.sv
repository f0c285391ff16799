`timescale 1ns / 1ps

module tb_dfe;

  parameter int FB_TAPS = 64;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_WRITES = 16384;
  localparam int MAX_ENERGIES = 64;
  localparam int FLUSH_IDLE = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic [9:0] sample_data = '0;
  logic sample_in_block = 1'b0;
  logic [9:0] sample_position = '0;
  logic [1:0] sample_buffer = '0;
  logic sample_training = 1'b0;
  logic sample_adapt = 1'b0;
  logic [3:0] sample_ff_step = '0;
  logic [3:0] sample_fb_step = '0;
  logic sample_restart = 1'b0;
  logic flush = 1'b0;
  logic hold_waiting;
  logic symbol_write;
  logic [1:0] symbol_buffer;
  logic [9:0] symbol_address;
  logic [5:0] symbol_data;
  logic energy_valid;
  logic [1:0] energy_buffer;
  logic [15:0] energy;

  int sample_cycle [MAX_SAMPLES];
  int sample_word [MAX_SAMPLES][10];
  int write_word [MAX_WRITES][4];
  int energy_word [MAX_ENERGIES][3];
  bit waiting_cycle [int];
  int waiting_first;
  int waiting_last;
  int last_sample_cycle;
  int samples;
  int writes;
  int energies;
  int next_sample;
  int next_write;
  int next_energy;
  int cycle;
  int last_cycle;
  int failures;
  int fields;
  int file;
  string vectors;
  bit reset_held;
  int reset_edges = 0;

  tdec_dfe #(
    .FB_TAPS (FB_TAPS)
  ) dut (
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

  always @(negedge rst_n) begin
    reset_edges++;
  end

  task automatic fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // vectors
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("UNIT FAIL no +vectors=DIR");
      $fatal(1);
    end
    file = $fopen({vectors, "/samples.txt"}, "r");
    if (file == 0) begin
      $display("UNIT FAIL cannot open %s/samples.txt", vectors);
      $fatal(1);
    end
    samples = 0;
    while (!$feof(file) && samples < MAX_SAMPLES) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d\n", sample_cycle[samples],
        sample_word[samples][0], sample_word[samples][1], sample_word[samples][2],
        sample_word[samples][3], sample_word[samples][4], sample_word[samples][5],
        sample_word[samples][6], sample_word[samples][7], sample_word[samples][8]);
      if (fields == 10) begin
        samples++;
      end else if (fields > 0) begin
        $display("UNIT FAIL unparsed line %0d of samples.txt", samples + 1);
        $fatal(1);
      end
    end
    $fclose(file);
    file = $fopen({vectors, "/writes.txt"}, "r");
    if (file == 0) begin
      $display("UNIT FAIL cannot open %s/writes.txt", vectors);
      $fatal(1);
    end
    writes = 0;
    while (!$feof(file) && writes < MAX_WRITES) begin
      fields = $fscanf(file, "%d %d %d %d\n", write_word[writes][0], write_word[writes][1],
        write_word[writes][2], write_word[writes][3]);
      if (fields == 4) begin
        writes++;
      end else if (fields > 0) begin
        $display("UNIT FAIL unparsed line %0d of writes.txt", writes + 1);
        $fatal(1);
      end
    end
    $fclose(file);
    file = $fopen({vectors, "/energies.txt"}, "r");
    if (file == 0) begin
      $display("UNIT FAIL cannot open %s/energies.txt", vectors);
      $fatal(1);
    end
    energies = 0;
    while (!$feof(file) && energies < MAX_ENERGIES) begin
      fields = $fscanf(file, "%d %d %d\n", energy_word[energies][0], energy_word[energies][1],
        energy_word[energies][2]);
      if (fields == 3) begin
        energies++;
      end else if (fields > 0) begin
        $display("UNIT FAIL unparsed line %0d of energies.txt", energies + 1);
        $fatal(1);
      end
    end
    $fclose(file);
    file = $fopen({vectors, "/waiting.txt"}, "r");
    if (file == 0) begin
      $display("UNIT FAIL cannot open %s/waiting.txt", vectors);
      $fatal(1);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d\n", waiting_first, waiting_last);
      if (fields == 2) begin
        for (int c = waiting_first; c <= waiting_last; c++) begin
          waiting_cycle[c] = 1'b1;
        end
      end else if (fields > 0) begin
        $display("UNIT FAIL unparsed line in waiting.txt");
        $fatal(1);
      end
    end
    $fclose(file);
    if (samples == 0 || writes == 0 || energies == 0) begin
      $display("UNIT FAIL empty vectors: %0d samples, %0d writes, %0d energies", samples, writes, energies);
      $fatal(1);
    end
    last_cycle = write_word[writes-1][0] + 100;
  end

  // cycle n runs from rising edge n to n + 1, inputs and outputs are handled in its middle
  initial begin
    cycle = -4;
    last_sample_cycle = -1000;
    failures = 0;
    next_sample = 0;
    next_write = 0;
    next_energy = 0;
    // with +reset_held the reset net is low from time 0 and never falls, as after
    // a power-up with the synchronizer's last stage at 0
    reset_held = $test$plusargs("reset_held");
    if (!reset_held) begin
      rst_n = 1'b1;
      #1 rst_n = 1'b0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    if (reset_edges != (reset_held ? 0 : 1)) begin
      $display("UNIT FAIL %0d falling edges of rst_n, expected %0d", reset_edges, reset_held ? 0 : 1);
      $fatal(1);
    end
    forever begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      if (symbol_write) begin
        if (next_write >= writes) begin
          fail($sformatf("extra write of buffer %0d address %0d", symbol_buffer, symbol_address));
        end else begin
          if (cycle != write_word[next_write][0] || symbol_buffer != 2'(write_word[next_write][1])
              || symbol_address != 10'(write_word[next_write][2]) || symbol_data != 6'(write_word[next_write][3])) begin
            fail($sformatf("write buffer %0d address %0d data %0d, expected buffer %0d address %0d data %0d at cycle %0d",
              symbol_buffer, symbol_address, symbol_data, write_word[next_write][1],
              write_word[next_write][2], write_word[next_write][3], write_word[next_write][0]));
          end
          next_write++;
        end
      end
      if (energy_valid) begin
        if (next_energy >= energies) begin
          fail($sformatf("extra energy %0d", energy));
        end else begin
          if (cycle != energy_word[next_energy][0] || energy_buffer != 2'(energy_word[next_energy][1])
              || energy != 16'(energy_word[next_energy][2])) begin
            fail($sformatf("energy %0d of buffer %0d, expected %0d of buffer %0d at cycle %0d", energy,
              energy_buffer, energy_word[next_energy][2], energy_word[next_energy][1], energy_word[next_energy][0]));
          end
          next_energy++;
        end
      end
      if (hold_waiting != waiting_cycle.exists(cycle)) begin
        fail($sformatf("hold_waiting %b, expected %0d", hold_waiting, waiting_cycle.exists(cycle)));
      end
      sample_valid = 1'b0;
      if (next_sample < samples && sample_cycle[next_sample] == cycle) begin
        last_sample_cycle = cycle;
        sample_valid = 1'b1;
        sample_data = 10'(sample_word[next_sample][0]);
        sample_in_block = sample_word[next_sample][1] != 0;
        sample_position = 10'(sample_word[next_sample][2]);
        sample_buffer = 2'(sample_word[next_sample][3]);
        sample_training = sample_word[next_sample][4] != 0;
        sample_adapt = sample_word[next_sample][5] != 0;
        sample_ff_step = 4'(sample_word[next_sample][6]);
        sample_fb_step = 4'(sample_word[next_sample][7]);
        sample_restart = sample_word[next_sample][8] != 0;
        next_sample++;
      end
      // zero samples from FLUSH_IDLE cycles after the latest sample on
      flush = cycle >= last_sample_cycle + FLUSH_IDLE;
      if (cycle == last_cycle) begin
        if (next_write != writes) begin
          fail($sformatf("%0d of %0d writes seen", next_write, writes));
        end
        if (next_energy != energies) begin
          fail($sformatf("%0d of %0d energies seen", next_energy, energies));
        end
        if (failures == 0) begin
          $display("UNIT PASS %0d samples, %0d soft symbols, %0d energies, FB_TAPS %0d%s", samples, writes,
            energies, FB_TAPS, reset_held ? ", reset held from time 0" : "");
          $finish;
        end else begin
          $display("UNIT FAIL %0d mismatches, FB_TAPS %0d%s", failures, FB_TAPS,
            reset_held ? ", reset held from time 0" : "");
          $fatal(1);
        end
      end
    end
  end

endmodule
