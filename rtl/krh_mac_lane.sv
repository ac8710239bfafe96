// One MAC lane: weight operand, 8x8 product, exact 24-bit accumulator and capture.
module krh_mac_lane (
  input  logic               clk_operand,
  input  logic               clk_product,
  input  logic               clk_accumulate,
  input  logic               clk_capture,

  input  logic signed [7:0]  weight,
  input  logic signed [7:0]  operand,
  input  logic               preload,
  input  logic signed [23:0] bias,
  output logic signed [23:0] capture
);

  logic signed [7:0]  weight_reg;
  logic signed [15:0] product;
  logic signed [23:0] accumulator;
  logic signed [23:0] sum;

  always_ff @(posedge clk_operand) begin
    weight_reg <= weight;
  end

  always_ff @(posedge clk_product) begin
    product <= weight_reg * operand;
  end

  // Accumulate loop: the adder and the preload mux, nothing else.
  assign sum = accumulator + 24'(product);

  always_ff @(posedge clk_accumulate) begin
    accumulator <= preload ? bias : sum;
  end

  always_ff @(posedge clk_capture) begin
    capture <= sum;
  end

endmodule
