// Window correlator: the A descriptor against 25 B positions, one 21-bit sum per cycle.
module krh_correlator (
  input  logic               clk,
  input  logic               clk_run,
  input  logic               clk_stage,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               take_next,
  input  logic               a_rd_en,
  input  logic               b_rd_en,
  input  logic               head_b_slot,
  input  logic [3:0]         head_lx,
  input  logic [3:0]         head_ly,
  input  logic [3:0]         head_alx,
  input  logic [3:0]         head_aly,

  output logic [1:0]         b_busy,
  output logic               b_rd_slot,
  output logic [7:0]         b_rd_addr,
  input  logic [255:0]       b_rd_data,
  output logic [7:0]         a_rd_addr,
  input  logic [255:0]       a_rd_data,

  output logic               corr_load,      // corr loads in this cycle
  output logic signed [20:0] corr
);

  localparam int CHANNELS = 32;
  localparam int GROUPS = 4;            // eight channels per gate
  localparam int GROUP_CHANNELS = CHANNELS / GROUPS;

  // WINDOW ADDRESSES
  logic [2:0] column;

  always_ff @(posedge clk_run) begin
    if (rst) begin
      a_rd_addr <= 8'd0;
      b_rd_addr <= 8'd0;
      b_rd_slot <= 1'b0;
      column <= 3'd0;
    end else if (take_next) begin
      a_rd_addr <= {head_aly, head_alx};
      b_rd_addr <= {head_ly, head_lx};
      b_rd_slot <= head_b_slot;
      column <= 3'd0;
    end else if (b_rd_en) begin
      if (column == 3'd4) begin
        b_rd_addr <= b_rd_addr + 8'd12;
        column <= 3'd0;
      end else begin
        b_rd_addr <= b_rd_addr + 8'd1;
        column <= column + 3'd1;
      end
    end
  end

  assign b_busy[0] = b_rd_en && !b_rd_slot;
  assign b_busy[1] = b_rd_en && b_rd_slot;

  // GATE ENABLES
  logic [GROUPS-1:0] descriptor_gate;
  logic [GROUPS-1:0] window_gate;
  logic [GROUPS-1:0] product_gate;
  logic [GROUPS-1:0] partial_gate;
  logic              sum_gate;
  logic              window_load;
  logic              product_load;
  logic              partial_load;

  always_ff @(posedge clk_stage) begin
    if (rst) begin
      descriptor_gate <= '1;
      window_gate <= '1;
      product_gate <= '1;
      partial_gate <= '1;
      sum_gate <= 1'b1;
      window_load <= 1'b0;
      product_load <= 1'b0;
      partial_load <= 1'b0;
      corr_load <= 1'b0;
    end else begin
      descriptor_gate <= {GROUPS{a_rd_en}};
      window_gate <= {GROUPS{b_rd_en}};
      product_gate <= {GROUPS{window_load}};
      partial_gate <= {GROUPS{product_load}};
      sum_gate <= partial_load;
      window_load <= b_rd_en;
      product_load <= window_load;
      partial_load <= product_load;
      corr_load <= partial_load;
    end
  end

  // CHANNEL GROUPS
  logic signed [18:0] partial [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic clk_descriptor;
    logic clk_window;
    logic clk_product;
    logic clk_partial;

    krh_clock_gate u_descriptor_gate (
      .clk       (clk),
      .enable    (descriptor_gate[g]),
      .scan_en   (scan_en),
      .gated_clk (clk_descriptor)
    );

    krh_clock_gate u_window_gate (
      .clk       (clk),
      .enable    (window_gate[g]),
      .scan_en   (scan_en),
      .gated_clk (clk_window)
    );

    krh_clock_gate u_product_gate (
      .clk       (clk),
      .enable    (product_gate[g]),
      .scan_en   (scan_en),
      .gated_clk (clk_product)
    );

    krh_clock_gate u_partial_gate (
      .clk       (clk),
      .enable    (partial_gate[g]),
      .scan_en   (scan_en),
      .gated_clk (clk_partial)
    );

    // Operand registers take the SRAM read data directly.
    logic signed [7:0]  descriptor [GROUP_CHANNELS];
    logic signed [7:0]  window [GROUP_CHANNELS];
    logic signed [15:0] product [GROUP_CHANNELS];

    for (genvar c = 0; c < GROUP_CHANNELS; c++) begin : g_channel
      localparam int BIT = 8 * (GROUP_CHANNELS * g + c);

      always_ff @(posedge clk_descriptor) begin
        descriptor[c] <= a_rd_data[BIT +: 8];
      end

      always_ff @(posedge clk_window) begin
        window[c] <= b_rd_data[BIT +: 8];
      end

      always_ff @(posedge clk_product) begin
        product[c] <= descriptor[c] * window[c];
      end
    end

    // Adder tree, first stage
    logic signed [16:0] pair [4];
    logic signed [17:0] quad [2];

    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign pair[p] = 17'(product[2 * p]) + 17'(product[2 * p + 1]);
    end

    assign quad[0] = 18'(pair[0]) + 18'(pair[1]);
    assign quad[1] = 18'(pair[2]) + 18'(pair[3]);

    logic signed [18:0] group_sum;

    always_ff @(posedge clk_partial) begin
      group_sum <= 19'(quad[0]) + 19'(quad[1]);
    end

    assign partial[g] = group_sum;
  end

  // Adder tree, second stage
  logic clk_sum;

  krh_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_sum)
  );

  logic signed [19:0] half [2];

  assign half[0] = 20'(partial[0]) + 20'(partial[1]);
  assign half[1] = 20'(partial[2]) + 20'(partial[3]);

  always_ff @(posedge clk_sum) begin
    corr <= 21'(half[0]) + 21'(half[1]);
  end

endmodule
