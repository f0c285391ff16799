`timescale 1ns/1ps

module tdec_scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 16;
  localparam int ALTERNATING_BITS = 64;
  localparam int FRAME_BITS = 16;
  localparam int WALKING_BITS = FRAME_BITS * FRAME_BITS;
  localparam int PATTERN_BITS = ALTERNATING_BITS + 2 * WALKING_BITS;
  localparam int REPORT_LIMIT = 4;

  logic clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [7:0] out_data;
  logic out_valid;
  logic out_start;
  logic out_status;

  tdec dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_data    (10'd0),
    .in_valid   (1'b0),
    .in_sync    (1'b0),
    .in_cfg     (1'b0),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_status (out_status)
  );

  int length [CHAINS];
  int rank [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit broken;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  // alternating bits, then a walking one and a walking zero, each one place
  // further per frame; the phase differs from port to port, so a chain that
  // reaches the wrong port or has the wrong length gives another sequence
  function automatic logic pattern(int port, int index);
    int frame;
    int place;
    if (index < 0) begin
      return 1'bx;
    end
    if (index < ALTERNATING_BITS) begin
      return 1'((index + port) % 2);
    end
    index = (index - ALTERNATING_BITS) % (2 * WALKING_BITS);
    frame = (index % WALKING_BITS) / FRAME_BITS;
    place = index % FRAME_BITS;
    return 1'(place == (frame + port) % FRAME_BITS) ^ 1'(index >= WALKING_BITS);
  endfunction

  function automatic void fail(string message);
    broken = 1'b1;
    $error("%s", message);
  endfunction

  // chain report of the stitching step: chain, port, flops, first -> last
  task automatic read_report(string path);
    int handle;
    int chain;
    int port;
    int flops;
    int total;
    int chains_stated;
    int listed;
    int summed;
    string line;
    total = -1;
    chains_stated = -1;
    listed = 0;
    summed = 0;
    for (int p = 0; p < CHAINS; p++) begin
      length[p] = 0;
      rank[p] = -1;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open the chain report ", path});
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line == "\n" || line.substr(0, 4) == "chain") begin
        continue;
      end
      if ($sscanf(line, "flops %d, chains %d", total, chains_stated) == 2) begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, port, flops) != 3) begin
        fail({"unreadable line in the chain report: ", line});
        continue;
      end
      if (port < 0 || port >= CHAINS || rank[port] >= 0 || flops < 1) begin
        fail({"bad or repeated port in the chain report: ", line});
        continue;
      end
      rank[port] = chain;
      length[port] = flops;
      listed++;
      summed += flops;
    end
    $fclose(handle);
    if (listed != CHAINS || chains_stated != CHAINS) begin
      fail($sformatf("the chain report lists %0d chains and states %0d, %0d expected", listed, chains_stated, CHAINS));
    end
    if (total != summed) begin
      fail($sformatf("the chain lengths add up to %0d, the report states %0d flops", summed, total));
    end
  endtask

  initial begin
    string report_path;
    int longest;
    int shift_edges;

    broken = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", report_path)) begin
      fail("no chain report given (+chains=PATH)");
      $finish;
    end
    read_report(report_path);
    if (broken) begin
      $display("SCAN FAIL chain report %s", report_path);
      $finish;
    end

    longest = 0;
    for (int p = 0; p < CHAINS; p++) begin
      mismatches[p] = 0;
      compared[p] = 0;
      if (length[p] > longest) begin
        longest = length[p];
      end
    end
    shift_edges = longest + PATTERN_BITS;

    // bit t is presented before edge t; after edge t the last flop of a
    // chain of L flops holds bit t - L + 1
    @(negedge clk);
    for (int p = 0; p < CHAINS; p++) begin
      scan_in[p] = pattern(p, 0);
    end
    for (int t = 0; t < shift_edges; t++) begin
      @(negedge clk);
      for (int p = 0; p < CHAINS; p++) begin
        if (t - length[p] + 1 >= 0) begin
          compared[p]++;
          if (scan_out[p] !== pattern(p, t - length[p] + 1)) begin
            mismatches[p]++;
            if (mismatches[p] <= REPORT_LIMIT) begin
              $display("chain %0d (port %0d): edge %0d gave %b, bit %0d of the pattern is %b", rank[p], p, t, scan_out[p], t - length[p] + 1, pattern(p, t - length[p] + 1));
            end
          end
        end
        scan_in[p] = pattern(p, t + 1);
      end
    end

    for (int p = 0; p < CHAINS; p++) begin
      if (compared[p] < PATTERN_BITS || mismatches[p] != 0) begin
        fail($sformatf("SCAN FAIL chain %0d (port %0d, %0d flops): %0d of %0d bits wrong", rank[p], p, length[p], mismatches[p], compared[p]));
      end
    end
    if (!broken) begin
      $display("scan: 16 chains, %0d edges, %0d bits compared on each chain at its length", shift_edges, PATTERN_BITS);
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
