// Refinement core: sequencer, correlator, network engine and output stage.
module krh_core #(
  parameter int LANES = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              enable,

  input  logic              head_valid,
  input  logic              head_ready,
  input  logic [63:0]       head_match,
  input  logic              head_b_slot,
  input  logic [3:0]        head_lx,
  input  logic [3:0]        head_ly,
  input  logic [3:0]        head_alx,
  input  logic [3:0]        head_aly,
  input  logic              head_error,
  input  logic              head_edge,
  output logic              head_take,
  output logic [1:0]        b_busy,
  output logic              b_rd_en,
  output logic              b_rd_slot,
  output logic [7:0]        b_rd_addr,
  input  logic [255:0]      b_rd_data,
  output logic              a_rd_en,
  output logic [7:0]        a_rd_addr,
  input  logic [255:0]      a_rd_data,
  output logic [4:0]        frame_slot,
  output logic              frame_run,
  input  logic              front_quiet,

  output logic              w_rd_en,
  output logic [5:0]        w_rd_addr,
  input  logic [255:0]      w_rd_data,
  input  logic              params_valid,
  output logic              copy_request,
  input  logic              weight_busy,
  input  logic              cmd_pulse,
  input  logic [16*24-1:0]  bias1,
  input  logic [16*24-1:0]  bias2,
  input  logic [4*24-1:0]   bias3,
  input  logic [4*16-1:0]   rq_scale,
  input  logic [4*6-1:0]    rq_shift,

  output logic              match_out_valid,
  input  logic              match_out_ready,
  output logic [63:0]       match_out_data,

  output logic              stopped,
  output logic [1:0]        set_inflight,
  output logic [31:0]       match_count
);

  // SEQUENCER
  logic       clk_run;
  logic       clk_layer1;
  logic       clk_rq1;
  logic       clk_layer23;
  logic       clk_output;
  logic       room;
  logic       inflight;
  logic       take_next;
  logic       w_layer1;
  logic       w_layer2;
  logic       w_layer3;
  logic       rq1_load;
  logic [3:0] rq1_index;
  logic       rq2_load;
  logic       rq2_layer3;
  logic [3:0] rq2_index;
  logic       out_logit_load;
  logic       out_write;
  logic       rq1_gate;
  logic       rq2_gate;
  logic       out_meta_gate;
  logic       out_dy_gate;
  logic       out_log_var_gate;
  logic       out_logit_gate;

  krh_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .clk_run          (clk_run),
    .clk_layer1       (clk_layer1),
    .clk_rq1          (clk_rq1),
    .clk_layer23      (clk_layer23),
    .clk_output       (clk_output),
    .enable           (enable),
    .head_valid       (head_valid),
    .head_ready       (head_ready),
    .front_quiet      (front_quiet),
    .weight_busy      (weight_busy),
    .cmd_pulse        (cmd_pulse),
    .params_valid     (params_valid),
    .room             (room),
    .inflight         (inflight),
    .take_next        (take_next),
    .head_take        (head_take),
    .a_rd_en          (a_rd_en),
    .b_rd_en          (b_rd_en),
    .frame_slot       (frame_slot),
    .frame_run        (frame_run),
    .copy_request     (copy_request),
    .stopped          (stopped),
    .w_rd_en          (w_rd_en),
    .w_rd_addr        (w_rd_addr),
    .w_layer1         (w_layer1),
    .w_layer2         (w_layer2),
    .w_layer3         (w_layer3),
    .rq1_load         (rq1_load),
    .rq1_index        (rq1_index),
    .rq2_load         (rq2_load),
    .rq2_layer3       (rq2_layer3),
    .rq2_index        (rq2_index),
    .out_logit_load   (out_logit_load),
    .out_write        (out_write),
    .rq1_gate         (rq1_gate),
    .rq2_gate         (rq2_gate),
    .out_meta_gate    (out_meta_gate),
    .out_dy_gate      (out_dy_gate),
    .out_log_var_gate (out_log_var_gate),
    .out_logit_gate   (out_logit_gate)
  );

  // CORRELATOR
  logic               corr_load;
  logic signed [20:0] corr;

  krh_correlator u_correlator (
    .clk         (clk),
    .clk_run     (clk_run),
    .clk_stage   (clk_layer1),
    .rst         (rst),
    .scan_en     (scan_en),
    .take_next   (take_next),
    .a_rd_en     (a_rd_en),
    .b_rd_en     (b_rd_en),
    .head_b_slot (head_b_slot),
    .head_lx     (head_lx),
    .head_ly     (head_ly),
    .head_alx    (head_alx),
    .head_aly    (head_aly),
    .b_busy      (b_busy),
    .b_rd_slot   (b_rd_slot),
    .b_rd_addr   (b_rd_addr),
    .b_rd_data   (b_rd_data),
    .a_rd_addr   (a_rd_addr),
    .a_rd_data   (a_rd_data),
    .corr_load   (corr_load),
    .corr        (corr)
  );

  // CORRELATION REQUANTIZER
  logic signed [7:0] x0;

  krh_requant #(
    .WIDTH     (21),
    .TAG_WIDTH (1)
  ) u_rq0 (
    .clk       (clk),
    .clk_stage (clk_layer1),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_load   (corr_load),
    .in_value  (corr),
    .scale     (rq_scale[0 +: 16]),
    .shift     (rq_shift[0 +: 6]),
    .relu      (1'b0),
    .in_tag    (1'b0),
    .out_soon  (),
    .out_valid (),
    .out_value (x0),
    .out_tag   ()
  );

  // NETWORK ENGINE
  logic signed [7:0] y;

  krh_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk         (clk),
    .clk_layer1  (clk_layer1),
    .clk_rq1     (clk_rq1),
    .clk_layer23 (clk_layer23),
    .rst         (rst),
    .scan_en     (scan_en),
    .w_rd_addr   (w_rd_addr),
    .w_layer1    (w_layer1),
    .w_layer2    (w_layer2),
    .w_layer3    (w_layer3),
    .w_rd_data   (w_rd_data),
    .x0          (x0),
    .bias1       (bias1),
    .bias2       (bias2),
    .bias3       (bias3),
    .rq_scale    (rq_scale[16 +: 48]),
    .rq_shift    (rq_shift[6 +: 18]),
    .rq1_load    (rq1_load),
    .rq1_gate    (rq1_gate),
    .rq1_index   (rq1_index),
    .rq2_load    (rq2_load),
    .rq2_gate    (rq2_gate),
    .rq2_layer3  (rq2_layer3),
    .rq2_index   (rq2_index),
    .y           (y)
  );

  // OUTPUT
  krh_output u_output (
    .clk              (clk),
    .clk_run          (clk_run),
    .clk_stage        (clk_output),
    .rst              (rst),
    .scan_en          (scan_en),
    .take_next        (take_next),
    .head_take        (head_take),
    .head_match       (head_match),
    .head_error       (head_error),
    .head_edge        (head_edge),
    .y                (y),
    .out_meta_gate    (out_meta_gate),
    .out_dy_gate      (out_dy_gate),
    .out_log_var_gate (out_log_var_gate),
    .out_logit_load   (out_logit_load),
    .out_logit_gate   (out_logit_gate),
    .out_write        (out_write),
    .match_out_valid  (match_out_valid),
    .match_out_ready  (match_out_ready),
    .match_out_data   (match_out_data),
    .room             (room),
    .inflight         (inflight),
    .set_inflight     (set_inflight),
    .match_count      (match_count)
  );

endmodule
