// Requantizer: scale multiply, shift with round-half-to-even, saturation to INT8.
module krh_requant #(
  parameter int WIDTH = 24,
  parameter int TAG_WIDTH = 4
) (
  input  logic                    clk,
  input  logic                    clk_stage,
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

  always_ff @(posedge clk_stage) begin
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

  // MULTIPLY INTO CARRY-SAVE FORM
  // One row per scale bit, reduced by 3:2 compressors to a sum and a carry
  // row. The carry-propagate add waits for the next stage, because the
  // multiply and the add do not fit one core period together.
  localparam int ROWS = 16;
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int i = 0; i < level; i++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  logic [PRODUCT-1:0] tree [LEVELS+1][ROWS];

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    assign tree[0][i] = scale[i] ? PRODUCT'(in_value) << i : '0;
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int ABOVE = rows_at(level - 1);
    localparam int GROUPS = ABOVE / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      logic [PRODUCT-1:0] a;
      logic [PRODUCT-1:0] b;
      logic [PRODUCT-1:0] c;

      assign a = tree[level-1][3*g];
      assign b = tree[level-1][3*g+1];
      assign c = tree[level-1][3*g+2];
      assign tree[level][2*g] = a ^ b ^ c;
      assign tree[level][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar i = 3 * GROUPS; i < ABOVE; i++) begin : g_pass
      assign tree[level][i - GROUPS] = tree[level-1][i];
    end

    for (genvar i = ABOVE - GROUPS; i < ROWS; i++) begin : g_unused
      assign tree[level][i] = '0;
    end
  end

  logic [PRODUCT-1:0]   partial_sum;
  logic [PRODUCT-1:0]   partial_carry;
  logic [5:0]           multiply_shift;
  logic                 multiply_relu;
  logic [TAG_WIDTH-1:0] multiply_tag;

  always_ff @(posedge clk_multiply) begin
    partial_sum <= tree[LEVELS][0];
    partial_carry <= tree[LEVELS][1];
    multiply_shift <= shift;
    multiply_relu <= relu;
    multiply_tag <= in_tag;
  end

  // CARRY-PROPAGATE ADD
  logic signed [PRODUCT-1:0] product;
  logic [5:0]                sum_shift;
  logic                      sum_relu;
  logic [TAG_WIDTH-1:0]      sum_tag;

  always_ff @(posedge clk_sum) begin
    product <= partial_sum + partial_carry;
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
