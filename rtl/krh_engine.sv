// Network engine: MAC lanes for the three layers, capture registers and two requantizers.
module krh_engine #(
  parameter int LANES = 32
) (
  input  logic              clk,
  input  logic              clk_layer1,
  input  logic              clk_rq1,
  input  logic              clk_layer23,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [5:0]        w_rd_addr,
  input  logic              w_layer1,
  input  logic              w_layer2,
  input  logic              w_layer3,
  input  logic [255:0]      w_rd_data,

  input  logic signed [7:0] x0,
  input  logic [16*24-1:0]  bias1,
  input  logic [16*24-1:0]  bias2,
  input  logic [4*24-1:0]   bias3,
  input  logic [3*16-1:0]   rq_scale,        // layers 1 to 3
  input  logic [3*6-1:0]    rq_shift,

  input  logic              rq1_load,
  input  logic              rq1_gate,
  input  logic [3:0]        rq1_index,
  input  logic              rq2_load,
  input  logic              rq2_gate,
  input  logic              rq2_layer3,
  input  logic [3:0]        rq2_index,

  output logic signed [7:0] y
);

  // Group 0 runs layer 1. Group 1 runs layer 2 and then layer 3 on its
  // first eight lanes. The frame schedule is written for 32 lanes.
  localparam int SUBGROUPS = LANES / 8;

  // READ STAGE FLAGS
  logic [SUBGROUPS-1:0] read;
  logic [SUBGROUPS-1:0] read_first;
  logic [SUBGROUPS-1:0] read_last;
  logic                 layer2_first;
  logic                 layer2_last;
  logic                 layer3_first;
  logic                 layer3_last;

  assign layer2_first = w_layer2 && (w_rd_addr == 6'd0);
  assign layer2_last = w_layer2 && (w_rd_addr == 6'd15);
  assign layer3_first = w_layer3 && (w_rd_addr == 6'd16);
  assign layer3_last = w_layer3 && (w_rd_addr == 6'd23);

  for (genvar s = 0; s < 2; s++) begin : g_read_layer1
    assign read[s] = w_layer1;
    assign read_first[s] = w_layer1 && (w_rd_addr == 6'd0);
    assign read_last[s] = w_layer1 && (w_rd_addr == 6'd24);
  end

  assign read[2] = w_layer2 || w_layer3;
  assign read_first[2] = layer2_first || layer3_first;
  assign read_last[2] = layer2_last || layer3_last;
  assign read[3] = w_layer2;
  assign read_first[3] = layer2_first;
  assign read_last[3] = layer2_last;

  // LANE CONTROL PER GROUP OF EIGHT
  // Group 0 is clocked in the frames of layer 1, group 1 in those of
  // layers 2 and 3.
  logic [SUBGROUPS-1:0] preload;
  logic [SUBGROUPS-1:0] operand_gate;
  logic [SUBGROUPS-1:0] product_gate;
  logic [SUBGROUPS-1:0] accumulate_gate;
  logic [SUBGROUPS-1:0] capture_gate;

  for (genvar s = 0; s < SUBGROUPS; s++) begin : g_control
    logic clk_control;
    logic load_flag;
    logic load_first;
    logic load_last;
    logic operand_valid;
    logic operand_last;
    logic preload_flag;
    logic operand_enable;
    logic product_enable;
    logic accumulate_enable;
    logic capture_enable;

    if (s < 2) begin : g_layer1
      assign clk_control = clk_layer1;
    end else begin : g_layer23
      assign clk_control = clk_layer23;
    end

    always_ff @(posedge clk_control) begin
      if (rst) begin
        load_flag <= 1'b0;
        load_first <= 1'b0;
        load_last <= 1'b0;
        operand_valid <= 1'b0;
        operand_last <= 1'b0;
        preload_flag <= 1'b0;
        operand_enable <= 1'b1;
        product_enable <= 1'b1;
        accumulate_enable <= 1'b1;
        capture_enable <= 1'b1;
      end else begin
        load_flag <= read[s];
        load_first <= read_first[s];
        load_last <= read_last[s];
        operand_valid <= load_flag;
        operand_last <= load_last;
        preload_flag <= load_flag && load_first;
        operand_enable <= read[s];
        product_enable <= load_flag;
        accumulate_enable <= (operand_valid && !operand_last) || (load_flag && load_first);
        capture_enable <= operand_valid && operand_last;
      end
    end

    assign preload[s] = preload_flag;
    assign operand_gate[s] = operand_enable;
    assign product_gate[s] = product_enable;
    assign accumulate_gate[s] = accumulate_enable;
    assign capture_gate[s] = capture_enable;
  end

  // The operand index holds outside group 1 reads, so that the bank
  // multiplexers stay still.
  logic [3:0] load_index;
  logic       load_layer3;
  logic       operand_layer3;

  always_ff @(posedge clk_layer23) begin
    if (rst) begin
      load_index <= 4'd0;
      load_layer3 <= 1'b0;
      operand_layer3 <= 1'b0;
    end else begin
      if (read[2]) begin
        load_index <= w_rd_addr[3:0];
      end
      load_layer3 <= w_layer3;
      operand_layer3 <= load_layer3;
    end
  end

  logic [SUBGROUPS-1:0] clk_operand;
  logic [SUBGROUPS-1:0] clk_product;
  logic [SUBGROUPS-1:0] clk_accumulate;
  logic [SUBGROUPS-1:0] clk_capture;

  for (genvar s = 0; s < SUBGROUPS; s++) begin : g_gate
    krh_clock_gate u_operand_gate (
      .clk       (clk),
      .enable    (operand_gate[s]),
      .scan_en   (scan_en),
      .gated_clk (clk_operand[s])
    );

    krh_clock_gate u_product_gate (
      .clk       (clk),
      .enable    (product_gate[s]),
      .scan_en   (scan_en),
      .gated_clk (clk_product[s])
    );

    krh_clock_gate u_accumulate_gate (
      .clk       (clk),
      .enable    (accumulate_gate[s]),
      .scan_en   (scan_en),
      .gated_clk (clk_accumulate[s])
    );

    krh_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_gate[s]),
      .scan_en   (scan_en),
      .gated_clk (clk_capture[s])
    );
  end

  // ACTIVATION BANKS
  logic signed [7:0] x1_bank [16];
  logic signed [7:0] x2_bank [16];

  // INPUT OPERANDS
  logic signed [7:0] layer1_operand [2];
  logic signed [7:0] low_operand;     // lanes 0 to 3 of group 1
  logic signed [7:0] middle_operand;  // lanes 4 to 7
  logic signed [7:0] high_operand;    // lanes 8 to 15

  for (genvar s = 0; s < 2; s++) begin : g_layer1_operand
    logic signed [7:0] operand;

    always_ff @(posedge clk_operand[s]) begin
      operand <= x0;
    end

    assign layer1_operand[s] = operand;
  end

  always_ff @(posedge clk_operand[2]) begin
    low_operand <= load_layer3 ? x2_bank[{1'b0, load_index[2:0]}] : x1_bank[load_index];
    middle_operand <= load_layer3 ? x2_bank[{1'b1, load_index[2:0]}] : x1_bank[load_index];
  end

  always_ff @(posedge clk_operand[3]) begin
    high_operand <= x1_bank[load_index];
  end

  // LANES
  logic signed [23:0] capture [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int S = l / 8;
    localparam int J = l % 16;

    logic signed [7:0]  operand;
    logic signed [23:0] bias;

    if (l < 16) begin : g_layer1
      assign operand = layer1_operand[S];
      assign bias = bias1[24 * J +: 24];
    end else if (J < 4) begin : g_low
      assign operand = low_operand;
      assign bias = operand_layer3 ? bias3[24 * J +: 24] : bias2[24 * J +: 24];
    end else if (J < 8) begin : g_middle
      assign operand = middle_operand;
      assign bias = operand_layer3 ? 24'sd0 : bias2[24 * J +: 24];
    end else begin : g_high
      assign operand = high_operand;
      assign bias = bias2[24 * J +: 24];
    end

    krh_mac_lane u_lane (
      .clk_operand    (clk_operand[S]),
      .clk_product    (clk_product[S]),
      .clk_accumulate (clk_accumulate[S]),
      .clk_capture    (clk_capture[S]),
      .weight         (w_rd_data[8 * l +: 8]),
      .operand        (operand),
      .preload        (preload[S]),
      .bias           (bias),
      .capture        (capture[l])
    );
  end

  // LAYER 1 REQUANTIZER
  logic clk_rq1_input;
  logic signed [23:0] rq1_value;
  logic [15:0]        rq1_scale;
  logic [3:0]         rq1_tag;

  krh_clock_gate u_rq1_input_gate (
    .clk       (clk),
    .enable    (rq1_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_rq1_input)
  );

  // The scale is held next to the requantizer, so that the multiply
  // does not start from the weight store.
  always_ff @(posedge clk_rq1_input) begin
    rq1_value <= capture[5'(rq1_index)];
    rq1_scale <= rq_scale[0 +: 16];
    rq1_tag <= rq1_index;
  end

  logic              x1_soon;
  logic              x1_valid;
  logic signed [7:0] x1;
  logic [3:0]        x1_index;

  krh_requant #(
    .WIDTH     (24),
    .TAG_WIDTH (4)
  ) u_rq1 (
    .clk       (clk),
    .clk_stage (clk_rq1),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_load   (rq1_load),
    .in_value  (rq1_value),
    .scale     (rq1_scale),
    .shift     (rq_shift[0 +: 6]),
    .relu      (1'b1),
    .in_tag    (rq1_tag),
    .out_soon  (x1_soon),
    .out_valid (x1_valid),
    .out_value (x1),
    .out_tag   (x1_index)
  );

  // LAYER 2 AND 3 REQUANTIZER
  // Layer 3 sums are split over lane j and lane 4 + j, added here.
  logic clk_rq2_input;
  logic signed [23:0] rq2_value;
  logic               rq2_value_layer3;
  logic [3:0]         rq2_value_index;
  logic [15:0]        rq2_scale;
  logic signed [23:0] layer3_sum;

  assign layer3_sum = capture[16 + 32'(rq2_index[1:0])] + capture[20 + 32'(rq2_index[1:0])];

  krh_clock_gate u_rq2_input_gate (
    .clk       (clk),
    .enable    (rq2_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_rq2_input)
  );

  always_ff @(posedge clk_rq2_input) begin
    rq2_value <= rq2_layer3 ? layer3_sum : capture[16 + 32'(rq2_index)];
    rq2_value_layer3 <= rq2_layer3;
    rq2_value_index <= rq2_index;
    rq2_scale <= rq2_layer3 ? rq_scale[32 +: 16] : rq_scale[16 +: 16];
  end

  logic              x2_soon;
  logic              x2_valid;
  logic signed [7:0] x2;
  logic [4:0]        x2_tag;

  krh_requant #(
    .WIDTH     (24),
    .TAG_WIDTH (5)
  ) u_rq2 (
    .clk       (clk),
    .clk_stage (clk_layer23),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_load   (rq2_load),
    .in_value  (rq2_value),
    .scale     (rq2_scale),
    .shift     (rq2_value_layer3 ? rq_shift[12 +: 6] : rq_shift[6 +: 6]),
    .relu      (!rq2_value_layer3),
    .in_tag    ({rq2_value_layer3, rq2_value_index}),
    .out_soon  (x2_soon),
    .out_valid (x2_valid),
    .out_value (x2),
    .out_tag   (x2_tag)
  );

  assign y = x2;

  // BANK WRITES
  logic x1_gate;
  logic x2_gate;
  logic clk_x1;
  logic clk_x2;

  always_ff @(posedge clk_rq1) begin
    if (rst) begin
      x1_gate <= 1'b1;
    end else begin
      x1_gate <= x1_soon;
    end
  end

  always_ff @(posedge clk_layer23) begin
    if (rst) begin
      x2_gate <= 1'b1;
    end else begin
      x2_gate <= x2_soon;
    end
  end

  krh_clock_gate u_x1_gate (
    .clk       (clk),
    .enable    (x1_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_x1)
  );

  krh_clock_gate u_x2_gate (
    .clk       (clk),
    .enable    (x2_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_x2)
  );

  for (genvar e = 0; e < 16; e++) begin : g_bank
    always_ff @(posedge clk_x1) begin
      if (x1_valid && (x1_index == 4'(e))) begin
        x1_bank[e] <= x1;
      end
    end

    always_ff @(posedge clk_x2) begin
      if (x2_valid && !x2_tag[4] && (x2_tag[3:0] == 4'(e))) begin
        x2_bank[e] <= x2;
      end
    end
  end

endmodule
