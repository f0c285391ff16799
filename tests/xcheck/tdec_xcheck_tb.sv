`timescale 1ns/1ps

module tdec_xcheck_tb;

  localparam real PERIOD_NS = 11.61;
  localparam int RESET_EDGES = 4;
  localparam int CHECK_DELAY = 2;
  localparam int SYMBOL_CYCLES = 8;
  localparam int LONG_GAP_EVERY = 37;
  // the first block's last sample comes about 8,230 cycles after the release, its
  // data packet (rate 1/4, 64 bytes) 15,193 cycles after that and its status
  // packet 1,024 cycles later, so 27,000 cycles take in both packets
  localparam int DEFAULT_CYCLES = 27000;
  localparam int DATA_BYTES = 64;
  localparam int STATUS_BYTES = 8;
  localparam int REPORT_LIMIT = 10;

  logic clk;
  logic rst_n;
  logic [9:0] in_data;
  logic in_valid;
  logic in_sync;
  logic in_cfg;
  logic [7:0] out_data;
  logic out_valid;
  logic out_start;
  logic out_status;
  logic [15:0] scan_out;

  tdec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_sync    (in_sync),
    .in_cfg     (in_cfg),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_status (out_status)
  );

  int cycles;
  int edge_count;
  int release_edge;
  int errors;
  int checks;
  int samples;
  int data_packets;
  int data_bytes;
  int status_packets;
  int status_bytes;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic void flag(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("edge %0d: %s", edge_count, message);
    end
  endfunction

  // outputs sampled mid-cycle, after every register has settled
  always @(negedge clk) begin
    if (rst_n === 1'b0 && edge_count > 0) begin
      checks++;
      if ({out_valid, out_start, out_status, out_data} !== 11'd0) begin
        flag($sformatf("outputs not 0 in reset: valid %b start %b status %b data %b", out_valid, out_start, out_status, out_data));
      end
    end else if (release_edge > 0 && edge_count >= release_edge + CHECK_DELAY) begin
      checks++;
      if ($isunknown({out_valid, out_start, out_status})) begin
        flag($sformatf("unknown control output: valid %b start %b status %b", out_valid, out_start, out_status));
      end
      if ($isunknown(out_data)) begin
        flag($sformatf("unknown out_data %b with out_valid %b", out_data, out_valid));
      end
      // bytes and packets that reached the pins, counted only when known
      if (out_valid === 1'b1) begin
        if (out_status === 1'b1) begin
          status_bytes++;
          status_packets += (out_start === 1'b1);
        end else if (out_status === 1'b0) begin
          data_bytes++;
          data_packets += (out_start === 1'b1);
        end
      end
    end
  end

  task automatic send_word(logic [9:0] data, logic sync, logic cfg);
    in_data = data;
    in_valid = 1'b1;
    in_sync = sync;
    in_cfg = cfg;
    @(negedge clk);
    in_data = '0;
    in_valid = 1'b0;
    in_sync = 1'b0;
    in_cfg = 1'b0;
  endtask

  // a level of the 8-level alphabet with a little noise
  function automatic logic [9:0] noisy_level();
    int level;
    int noise;
    level = 2 * $urandom_range(7, 0) - 7;
    noise = $urandom_range(24, 0) - 12;
    return 10'(32 * level + noise);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = DEFAULT_CYCLES;
    end
    edge_count = 0;
    release_edge = 0;
    errors = 0;
    checks = 0;
    samples = 0;
    data_packets = 0;
    data_bytes = 0;
    status_packets = 0;
    status_bytes = 0;
    rst_n = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    in_sync = 1'b0;
    in_cfg = 1'b0;

    // reset, released between two edges
    repeat (RESET_EDGES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(posedge clk);
    release_edge = edge_count + 1;
    @(negedge clk);
    @(negedge clk);

    // training block at rate 1/4, then samples until the run ends
    send_word({3'd3, 7'd1}, 1'b0, 1'b1);
    send_word({3'd2, 7'd1}, 1'b0, 1'b1);
    while (edge_count < release_edge + cycles) begin
      send_word(noisy_level(), samples == 0, 1'b0);
      samples++;
      repeat (SYMBOL_CYCLES - 1 + (samples % LONG_GAP_EVERY == 0)) begin
        @(negedge clk);
      end
    end

    $display("xcheck: %0d edges after release, %0d samples, %0d checks, %0d unknown or wrong outputs, %0d data packets (%0d bytes), %0d status packets (%0d bytes)",
             edge_count - release_edge, samples, checks, errors, data_packets, data_bytes, status_packets, status_bytes);
    if (checks == 0) begin
      $error("no output was checked");
      errors++;
    end
    // the run must carry the first block's data and status packet to the pins
    if (data_packets < 1 || data_bytes < DATA_BYTES || status_packets < 1 || status_bytes < STATUS_BYTES) begin
      $error("the run ended before the first block's data packet (%0d of %0d bytes) and status packet (%0d of %0d bytes) were sent",
             data_bytes, DATA_BYTES, status_bytes, STATUS_BYTES);
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
