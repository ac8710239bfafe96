// Requantizer: scale multiply, shift with round-half-to-even, saturation to INT8.
module krh_requant #(
  parameter int WIDTH = 24,
  parameter int TAG_WIDTH = 4
) (
  input  logic                    clk,
  input  logic                    clk_run,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    in_load,         // the input register loads in this cycle
  input  logic signed [WIDTH-1:0] in_value,
  input  logic [15:0]             scale,
  input  logic [5:0]              shift,
  input  logic                    relu,
  input  logic [TAG_WIDTH-1:0]    in_tag,

  output logic                    out_soon,        // out_valid in the next cycle
  output logic                    out_valid,
  output logic signed [7:0]       out_value,
  output logic [TAG_WIDTH-1:0]    out_tag
);

  localparam int PRODUCT = WIDTH + 16;

  // STAGE VALIDS AND GATE ENABLES
  logic in_valid;
  logic multiply_valid;
  logic sum_valid;
  logic multiply_gate;
  logic sum_gate;
  logic round_gate;

  always_ff @(posedge clk_run) begin
    if (rst) begin
      in_valid <= 1'b0;
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
      multiply_gate <= 1'b1;
      sum_gate <= 1'b1;
      round_gate <= 1'b1;
    end else begin
      in_valid <= in_load;
      multiply_valid <= in_valid;
      sum_valid <= multiply_valid;
      out_valid <= sum_valid;
      multiply_gate <= in_load;
      sum_gate <= in_valid;
      round_gate <= multiply_valid;
    end
  end

  assign out_soon = sum_valid;

  logic clk_multiply;
  logic clk_sum;
  logic clk_round;

  krh_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (multiply_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_multiply)
  );

  krh_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_sum)
  );

  krh_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (round_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_round)
  );

  // MULTIPLY, TWO HALVES OF THE SCALE
  logic signed [WIDTH+8:0]  low_product;
  logic signed [WIDTH+8:0]  high_product;
  logic [5:0]               multiply_shift;
  logic                     multiply_relu;
  logic [TAG_WIDTH-1:0]     multiply_tag;

  always_ff @(posedge clk_multiply) begin
    low_product <= in_value * $signed({1'b0, scale[7:0]});
    high_product <= in_value * $signed({1'b0, scale[15:8]});
    multiply_shift <= shift;
    multiply_relu <= relu;
    multiply_tag <= in_tag;
  end

  // SUM OF THE HALVES
  logic signed [PRODUCT-1:0] product;
  logic [5:0]                sum_shift;
  logic                      sum_relu;
  logic [TAG_WIDTH-1:0]      sum_tag;

  always_ff @(posedge clk_sum) begin
    product <= PRODUCT'(low_product) + (PRODUCT'(high_product) <<< 8);
    sum_shift <= multiply_shift;
    sum_relu <= multiply_relu;
    sum_tag <= multiply_tag;
  end

  // SHIFT, ROUND, SATURATE
  // The product is below 2^(PRODUCT-1) in magnitude, so every shift of at
  // least PRODUCT bits rounds to zero and the shifter can stay this narrow.
  logic                      beyond;
  logic signed [PRODUCT-1:0] floor_value;
  logic [PRODUCT-1:0]        below;
  logic                      half_bit;
  logic                      sticky;
  logic                      round_up;
  logic signed [7:0]         saturated;

  assign beyond = sum_shift >= 6'(PRODUCT);
  assign floor_value = product >>> sum_shift;
  assign below = product & ((PRODUCT'(1) << sum_shift) - PRODUCT'(1));
  assign half_bit = (sum_shift != 6'd0) && below[sum_shift - 6'd1];
  assign sticky = (sum_shift > 6'd1) && ((below & ((PRODUCT'(1) << (sum_shift - 6'd1)) - PRODUCT'(1))) != '0);
  assign round_up = half_bit && (sticky || floor_value[0]);

  always_comb begin
    if (beyond) begin
      saturated = 8'sd0;
    end else if (floor_value > PRODUCT'(127)) begin
      saturated = 8'sd127;
    end else if (floor_value < -PRODUCT'(128)) begin
      saturated = -8'sd128;
    end else if (floor_value == PRODUCT'(127)) begin
      saturated = 8'sd127;
    end else begin
      saturated = 8'(floor_value) + 8'(round_up);
    end
  end

  always_ff @(posedge clk_round) begin
    out_value <= (sum_relu && saturated[7]) ? 8'sd0 : saturated;
    out_tag <= sum_tag;
  end

endmodule
