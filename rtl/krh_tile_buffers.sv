// Image-B and image-A tile buffers, each tile split over two 256x128 SRAMs.
module krh_tile_buffers (
  input  logic         clk,

  input  logic [2:0]   write_enable,
  input  logic [7:0]   write_word,
  input  logic [255:0] write_data,

  input  logic         b_rd_en,
  input  logic         b_rd_slot,
  input  logic [7:0]   b_rd_addr,
  output logic [255:0] b_rd_data,
  input  logic         a_rd_en,
  input  logic [7:0]   a_rd_addr,
  output logic [255:0] a_rd_data
);

  // PORT SELECT
  logic [2:0]      select;
  logic [2:0][7:0] address;
  logic [2:0][255:0] rdata;

  assign select[0] = write_enable[0] | (b_rd_en & ~b_rd_slot);
  assign select[1] = write_enable[1] | (b_rd_en & b_rd_slot);
  assign select[2] = write_enable[2] | a_rd_en;
  assign address[0] = write_enable[0] ? write_word : b_rd_addr;
  assign address[1] = write_enable[1] ? write_word : b_rd_addr;
  assign address[2] = write_enable[2] ? write_word : a_rd_addr;

  // SRAM PAIRS
  for (genvar t = 0; t < 3; t++) begin : g_tile
    krh_sram_256x128 u_low (
      .clk   (clk),
      .ce    (select[t]),
      .we    (write_enable[t]),
      .addr  (address[t]),
      .wdata (write_data[127:0]),
      .rdata (rdata[t][127:0])
    );

    krh_sram_256x128 u_high (
      .clk   (clk),
      .ce    (select[t]),
      .we    (write_enable[t]),
      .addr  (address[t]),
      .wdata (write_data[255:128]),
      .rdata (rdata[t][255:128])
    );
  end

  // READ DATA
  logic b_read_slot;

  always_ff @(posedge clk) begin
    if (b_rd_en) begin
      b_read_slot <= b_rd_slot;
    end
  end

  assign b_rd_data = b_read_slot ? rdata[1] : rdata[0];
  assign a_rd_data = rdata[2];

endmodule
