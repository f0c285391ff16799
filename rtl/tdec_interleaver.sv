module tdec_interleaver (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      inner_buffer,
  input  logic            inner_pages,
  input  logic            outer_pages,

  input  logic            symbol_write,
  input  logic [1:0]      symbol_buffer,
  input  logic [9:0]      symbol_address,
  input  logic [5:0]      symbol_data,

  input  logic            inner_rd_en,
  input  logic            inner_rd_pages,
  input  logic [9:0]      inner_rd_addr,
  output logic [5:0]      inner_rd_symbol,
  output logic [7:0]      inner_rd_prior2,
  output logic [7:0]      inner_rd_prior1,
  input  logic            inner_wr_en,
  input  logic [9:0]      inner_wr_addr,
  input  logic [7:0]      inner_wr_ext2,
  input  logic [7:0]      inner_wr_ext1,

  input  logic            outer_rd_en,
  input  logic [9:0]      outer_rd_position,
  output logic [7:0]      outer_rd_ext2,
  output logic [7:0]      outer_rd_ext1,
  input  logic            outer_wr_en,
  input  logic [9:0]      outer_wr_position,
  input  logic [7:0]      outer_wr_ext2,
  input  logic [7:0]      outer_wr_ext1,

  output logic [2:0]      sym_write_select_n,
  output logic [9:0]      sym_write_address,
  output logic [5:0]      sym_write_data,
  output logic [2:0]      sym_read_select_n,
  output logic [9:0]      sym_read_address,
  input  logic [2:0][7:0] sym_read_data,

  output logic [1:0]      page_write_select_n,
  output logic [1:0][9:0] page_write_address,
  output logic [1:0][7:0] page_write_x2,
  output logic [1:0][7:0] page_write_x1,
  output logic [1:0]      page_read_select_n,
  output logic [1:0][9:0] page_read_address,
  input  logic [1:0][7:0] page_read_x2,
  input  logic [1:0][7:0] page_read_x1
);

  // 64 (k^2 mod 16) for k mod 16, in units of 64
  function automatic logic [3:0] square_mod16(input logic [3:0] k);
    case (k)
      4'd0, 4'd4, 4'd8, 4'd12: square_mod16 = 4'd0;
      4'd1, 4'd7, 4'd9, 4'd15: square_mod16 = 4'd1;
      4'd2, 4'd6, 4'd10, 4'd14: square_mod16 = 4'd4;
      default: square_mod16 = 4'd9;
    endcase
  endfunction

  // pi(k) = (31 k + 64 (k^2 mod 16)) mod 1024
  function automatic logic [9:0] permute(input logic [9:0] k);
    logic [9:0] linear;
    linear = {k[4:0], 5'd0} - k;
    permute = linear + {square_mod16(k[3:0]), 6'd0};
  endfunction

  logic [9:0] outer_rd_address;
  logic [9:0] outer_wr_address;

  assign outer_rd_address = permute(outer_rd_position);
  assign outer_wr_address = permute(outer_wr_position);

  // symbol buffers, written by the equalizer and read by the inner SISO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_write_select_n <= 3'b111;
      sym_read_select_n <= 3'b111;
    end else begin
      for (int b = 0; b < 3; b++) begin
        sym_write_select_n[b] <= ~(symbol_write & (symbol_buffer == b[1:0]));
        sym_read_select_n[b] <= ~(inner_rd_en & (inner_buffer == b[1:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    sym_write_address <= symbol_address;
    sym_write_data <= symbol_data;
    sym_read_address <= inner_rd_addr;
  end

  // extrinsic pages
  logic [1:0] inner_write_hit;
  logic [1:0] outer_write_hit;
  logic [1:0] inner_read_hit;
  logic [1:0] outer_read_hit;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      inner_write_hit[s] = inner_wr_en & (inner_pages == s[0]);
      outer_write_hit[s] = outer_wr_en & (outer_pages == s[0]);
      inner_read_hit[s] = inner_rd_en & inner_rd_pages & (inner_pages == s[0]);
      outer_read_hit[s] = outer_rd_en & (outer_pages == s[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_write_select_n <= 2'b11;
      page_read_select_n <= 2'b11;
    end else begin
      for (int s = 0; s < 2; s++) begin
        page_write_select_n[s] <= ~(inner_write_hit[s] | outer_write_hit[s]);
        page_read_select_n[s] <= ~(inner_read_hit[s] | outer_read_hit[s]);
      end
    end
  end

  // only one SISO holds a page set at a time
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      page_write_address[s] <= inner_write_hit[s] ? inner_wr_addr : outer_wr_address;
      page_write_x2[s] <= inner_write_hit[s] ? inner_wr_ext2 : outer_wr_ext2;
      page_write_x1[s] <= inner_write_hit[s] ? inner_wr_ext1 : outer_wr_ext1;
      page_read_address[s] <= inner_read_hit[s] ? inner_rd_addr : outer_rd_address;
    end
  end

  // read data selection, four cycles after the request
  always_ff @(posedge clk) begin
    inner_rd_symbol <= inner_buffer[1] ? sym_read_data[2][5:0] : sym_read_data[inner_buffer[0]][5:0];
    inner_rd_prior2 <= page_read_x2[inner_pages];
    inner_rd_prior1 <= page_read_x1[inner_pages];
    outer_rd_ext2 <= page_read_x2[outer_pages];
    outer_rd_ext1 <= page_read_x1[outer_pages];
  end

endmodule
