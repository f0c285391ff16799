module tdec (
  input  logic [9:0]  in_data,
  input  logic        in_valid,
  input  logic        in_sync,
  input  logic        in_cfg,

  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_start,
  output logic        out_status,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int FB_TAPS = 48;
  localparam int RD_LATENCY = 4;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  logic reset_n;

  tdec_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // ingress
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
  logic [1:0] next_buffer;

  tdec_ingress u_ingress (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_sync         (in_sync),
    .in_cfg          (in_cfg),
    .next_buffer     (next_buffer),
    .hold_waiting    (hold_waiting),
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
    .block_end       (block_end),
    .block_offered   (block_offered),
    .block_early     (block_early),
    .block_spacing   (block_spacing),
    .block_rate      (block_rate),
    .block_training  (block_training),
    .outside_seen    (outside_seen)
  );

  // equalizer
  logic        symbol_write;
  logic [1:0]  symbol_buffer;
  logic [9:0]  symbol_address;
  logic [5:0]  symbol_data;
  logic        energy_valid;
  logic [1:0]  energy_buffer;
  logic [15:0] energy;

  tdec_dfe #(
    .FB_TAPS (FB_TAPS)
  ) u_equalizer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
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

  // scheduler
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

  tdec_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (reset_n),
    .block_end        (block_end),
    .block_offered    (block_offered),
    .block_early      (block_early),
    .block_spacing    (block_spacing),
    .block_rate       (block_rate),
    .block_training   (block_training),
    .outside_seen     (outside_seen),
    .next_buffer      (next_buffer),
    .energy_valid     (energy_valid),
    .energy_buffer    (energy_buffer),
    .energy           (energy),
    .inner_start      (inner_start),
    .inner_first_pass (inner_first_pass),
    .inner_buffer     (inner_buffer),
    .inner_pages      (inner_pages),
    .outer_start      (outer_start),
    .outer_rate       (outer_rate),
    .outer_last_pass  (outer_last_pass),
    .outer_pages      (outer_pages),
    .packet_sequence  (packet_sequence),
    .packet_rate      (packet_rate),
    .packet_training  (packet_training),
    .packet_discarded (packet_discarded),
    .packet_early     (packet_early),
    .packet_spacing   (packet_spacing),
    .packet_late      (packet_late),
    .packet_outside   (packet_outside),
    .packet_discards  (packet_discards),
    .packet_energy    (packet_energy)
  );

  // inner SISO
  logic       inner_rd_en;
  logic       inner_rd_pages;
  logic [9:0] inner_rd_addr;
  logic [5:0] inner_rd_symbol;
  logic [7:0] inner_rd_prior2;
  logic [7:0] inner_rd_prior1;
  logic       inner_wr_en;
  logic [9:0] inner_wr_addr;
  logic [7:0] inner_wr_ext2;
  logic [7:0] inner_wr_ext1;
  logic       inner_busy;
  logic       inner_done;

  tdec_inner_siso #(
    .RD_LATENCY (RD_LATENCY)
  ) u_inner_siso (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .start      (inner_start),
    .first_pass (inner_first_pass),
    .rd_en      (inner_rd_en),
    .rd_pages   (inner_rd_pages),
    .rd_addr    (inner_rd_addr),
    .rd_symbol  (inner_rd_symbol),
    .rd_prior2  (inner_rd_prior2),
    .rd_prior1  (inner_rd_prior1),
    .wr_en      (inner_wr_en),
    .wr_addr    (inner_wr_addr),
    .wr_ext2    (inner_wr_ext2),
    .wr_ext1    (inner_wr_ext1),
    .busy       (inner_busy),
    .done       (inner_done)
  );

  // outer SISO
  logic        outer_rd_en;
  logic [9:0]  outer_rd_position;
  logic [7:0]  outer_rd_ext2;
  logic [7:0]  outer_rd_ext1;
  logic        outer_wr_en;
  logic [9:0]  outer_wr_position;
  logic [7:0]  outer_wr_ext2;
  logic [7:0]  outer_wr_ext1;
  logic        decision_valid;
  logic [9:0]  decision_index;
  logic        decision_bit;
  logic [10:0] weak_count;
  logic [7:0]  marginal_count;
  logic        outer_busy;
  logic        outer_done;

  tdec_outer_siso #(
    .RD_LATENCY (RD_LATENCY)
  ) u_outer_siso (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (outer_start),
    .rate           (outer_rate),
    .last_pass      (outer_last_pass),
    .rd_en          (outer_rd_en),
    .rd_position    (outer_rd_position),
    .rd_ext2        (outer_rd_ext2),
    .rd_ext1        (outer_rd_ext1),
    .wr_en          (outer_wr_en),
    .wr_position    (outer_wr_position),
    .wr_ext2        (outer_wr_ext2),
    .wr_ext1        (outer_wr_ext1),
    .decision_valid (decision_valid),
    .decision_index (decision_index),
    .decision_bit   (decision_bit),
    .weak_count     (weak_count),
    .marginal_count (marginal_count),
    .busy           (outer_busy),
    .done           (outer_done)
  );

  // memory routing
  logic [2:0]      sym_write_select_n;
  logic [9:0]      sym_write_address;
  logic [5:0]      sym_write_data;
  logic [2:0]      sym_read_select_n;
  logic [9:0]      sym_read_address;
  logic [2:0][7:0] sym_read_data;
  logic [1:0]      page_write_select_n;
  logic [1:0][9:0] page_write_address;
  logic [1:0][7:0] page_write_x2;
  logic [1:0][7:0] page_write_x1;
  logic [1:0]      page_read_select_n;
  logic [1:0][9:0] page_read_address;
  logic [1:0][7:0] page_read_x2;
  logic [1:0][7:0] page_read_x1;

  tdec_interleaver u_interleaver (
    .clk                 (clk),
    .rst_n               (reset_n),
    .inner_buffer        (inner_buffer),
    .inner_pages         (inner_pages),
    .outer_pages         (outer_pages),
    .symbol_write        (symbol_write),
    .symbol_buffer       (symbol_buffer),
    .symbol_address      (symbol_address),
    .symbol_data         (symbol_data),
    .inner_rd_en         (inner_rd_en),
    .inner_rd_pages      (inner_rd_pages),
    .inner_rd_addr       (inner_rd_addr),
    .inner_rd_symbol     (inner_rd_symbol),
    .inner_rd_prior2     (inner_rd_prior2),
    .inner_rd_prior1     (inner_rd_prior1),
    .inner_wr_en         (inner_wr_en),
    .inner_wr_addr       (inner_wr_addr),
    .inner_wr_ext2       (inner_wr_ext2),
    .inner_wr_ext1       (inner_wr_ext1),
    .outer_rd_en         (outer_rd_en),
    .outer_rd_position   (outer_rd_position),
    .outer_rd_ext2       (outer_rd_ext2),
    .outer_rd_ext1       (outer_rd_ext1),
    .outer_wr_en         (outer_wr_en),
    .outer_wr_position   (outer_wr_position),
    .outer_wr_ext2       (outer_wr_ext2),
    .outer_wr_ext1       (outer_wr_ext1),
    .sym_write_select_n  (sym_write_select_n),
    .sym_write_address   (sym_write_address),
    .sym_write_data      (sym_write_data),
    .sym_read_select_n   (sym_read_select_n),
    .sym_read_address    (sym_read_address),
    .sym_read_data       (sym_read_data),
    .page_write_select_n (page_write_select_n),
    .page_write_address  (page_write_address),
    .page_write_x2       (page_write_x2),
    .page_write_x1       (page_write_x1),
    .page_read_select_n  (page_read_select_n),
    .page_read_address   (page_read_address),
    .page_read_x2        (page_read_x2),
    .page_read_x1        (page_read_x1)
  );

  // symbol buffers
  tdec_sram u_sym0 (
    .clk            (clk),
    .write_select_n (sym_write_select_n[0]),
    .write_address  (sym_write_address),
    .write_data     ({2'b00, sym_write_data}),
    .read_select_n  (sym_read_select_n[0]),
    .read_address   (sym_read_address),
    .read_data      (sym_read_data[0])
  );

  tdec_sram u_sym1 (
    .clk            (clk),
    .write_select_n (sym_write_select_n[1]),
    .write_address  (sym_write_address),
    .write_data     ({2'b00, sym_write_data}),
    .read_select_n  (sym_read_select_n[1]),
    .read_address   (sym_read_address),
    .read_data      (sym_read_data[1])
  );

  tdec_sram u_sym2 (
    .clk            (clk),
    .write_select_n (sym_write_select_n[2]),
    .write_address  (sym_write_address),
    .write_data     ({2'b00, sym_write_data}),
    .read_select_n  (sym_read_select_n[2]),
    .read_address   (sym_read_address),
    .read_data      (sym_read_data[2])
  );

  // page set A
  tdec_sram u_ext0 (
    .clk            (clk),
    .write_select_n (page_write_select_n[0]),
    .write_address  (page_write_address[0]),
    .write_data     (page_write_x2[0]),
    .read_select_n  (page_read_select_n[0]),
    .read_address   (page_read_address[0]),
    .read_data      (page_read_x2[0])
  );

  tdec_sram u_ext1 (
    .clk            (clk),
    .write_select_n (page_write_select_n[0]),
    .write_address  (page_write_address[0]),
    .write_data     (page_write_x1[0]),
    .read_select_n  (page_read_select_n[0]),
    .read_address   (page_read_address[0]),
    .read_data      (page_read_x1[0])
  );

  // page set B
  tdec_sram u_ext2 (
    .clk            (clk),
    .write_select_n (page_write_select_n[1]),
    .write_address  (page_write_address[1]),
    .write_data     (page_write_x2[1]),
    .read_select_n  (page_read_select_n[1]),
    .read_address   (page_read_address[1]),
    .read_data      (page_read_x2[1])
  );

  tdec_sram u_ext3 (
    .clk            (clk),
    .write_select_n (page_write_select_n[1]),
    .write_address  (page_write_address[1]),
    .write_data     (page_write_x1[1]),
    .read_select_n  (page_read_select_n[1]),
    .read_address   (page_read_address[1]),
    .read_data      (page_read_x1[1])
  );

  // output bytes
  tdec_byte_packer u_byte_packer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .outer_start      (outer_start),
    .outer_last_pass  (outer_last_pass),
    .outer_done       (outer_done),
    .packet_sequence  (packet_sequence),
    .packet_rate      (packet_rate),
    .packet_training  (packet_training),
    .packet_discarded (packet_discarded),
    .packet_early     (packet_early),
    .packet_spacing   (packet_spacing),
    .packet_late      (packet_late),
    .packet_outside   (packet_outside),
    .packet_discards  (packet_discards),
    .packet_energy    (packet_energy),
    .decision_valid   (decision_valid),
    .decision_index   (decision_index),
    .decision_bit     (decision_bit),
    .weak_count       (weak_count),
    .marginal_count   (marginal_count),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_start        (out_start),
    .out_status       (out_status)
  );

endmodule
