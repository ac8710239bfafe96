// Output stage: match records in flight, confidence, result word and output FIFO.
module krh_output
  import krh_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic              clk,
  input  logic              clk_run,
  input  logic              clk_stage,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              take_next,
  input  logic              head_take,
  input  logic [63:0]       head_match,
  input  logic              head_error,
  input  logic              head_edge,

  input  logic signed [7:0] y,
  input  logic              out_meta_gate,
  input  logic              out_dy_gate,
  input  logic              out_log_var_gate,
  input  logic              out_logit_load,
  input  logic              out_logit_gate,
  input  logic              out_write,

  output logic              match_out_valid,
  input  logic              match_out_ready,
  output logic [63:0]       match_out_data,

  output logic              room,
  output logic              inflight,
  output logic [1:0]        set_inflight,
  output logic [31:0]       match_count
);

  // A match is taken at most every 28 cycles and reaches the FIFO 134
  // cycles later, so five records cover every match in flight.
  localparam int RECORDS = 5;

  typedef struct packed {
    logic        edge_flag;
    logic        error;
    logic        set;
    logic [6:0]  tag;
    logic [15:0] score;
    logic [9:0]  by;
    logic [9:0]  bx;
  } record_t;

  match_t match;

  assign match = match_t'(head_match);

  // RECORDS OF MATCHES IN FLIGHT
  logic [2:0]         record_write;
  logic [2:0]         record_read;
  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] record_gate;
  record_t            record [RECORDS];
  logic [RECORDS-1:0] record_set;

  always_ff @(posedge clk_stage) begin
    if (rst) begin
      record_read <= 3'd0;
    end else if (out_write) begin
      record_read <= (record_read == 3'(RECORDS - 1)) ? 3'd0 : record_read + 3'd1;
    end
  end

  always_ff @(posedge clk_run) begin
    if (rst) begin
      record_write <= 3'd0;
      record_valid <= '0;
      record_gate <= '1;
    end else begin
      if (head_take) begin
        record_write <= (record_write == 3'(RECORDS - 1)) ? 3'd0 : record_write + 3'd1;
      end
      for (int r = 0; r < RECORDS; r++) begin
        if (head_take && (record_write == 3'(r))) begin
          record_valid[r] <= 1'b1;
        end else if (out_write && (record_read == 3'(r))) begin
          record_valid[r] <= 1'b0;
        end
        record_gate[r] <= take_next && (record_write == 3'(r));
      end
    end
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic clk_record;

    krh_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (record_gate[r]),
      .scan_en   (scan_en),
      .gated_clk (clk_record)
    );

    record_t entry;

    always_ff @(posedge clk_record) begin
      entry.edge_flag <= head_edge;
      entry.error <= head_error;
      entry.set <= match.set;
      entry.tag <= match.tag;
      entry.score <= match.score;
      entry.by <= match.by;
      entry.bx <= match.bx;
    end

    assign record[r] = entry;
    assign record_set[r] = entry.set;
  end

  assign inflight = |record_valid;
  assign set_inflight[0] = |(record_valid & ~record_set);
  assign set_inflight[1] = |(record_valid & record_set);

  // NETWORK OUTPUTS IN ORDER DX, DY, LOG_VAR, LOGIT
  logic clk_meta;
  logic clk_dy;
  logic clk_log_var;
  logic clk_logit;

  krh_clock_gate u_meta_gate (
    .clk       (clk),
    .enable    (out_meta_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_meta)
  );

  krh_clock_gate u_dy_gate (
    .clk       (clk),
    .enable    (out_dy_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_dy)
  );

  krh_clock_gate u_log_var_gate (
    .clk       (clk),
    .enable    (out_log_var_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_log_var)
  );

  krh_clock_gate u_logit_gate (
    .clk       (clk),
    .enable    (out_logit_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_logit)
  );

  record_t           current;
  logic signed [7:0] dx;
  logic signed [7:0] dy;
  logic signed [7:0] log_var;
  logic [7:0]        confidence;
  logic [7:0]        sigmoid;

  krh_sigmoid u_sigmoid (
    .logit (y),
    .value (sigmoid)
  );

  always_ff @(posedge clk_meta) begin
    current <= record[record_read];
    dx <= y;
  end

  always_ff @(posedge clk_dy) begin
    dy <= y;
  end

  always_ff @(posedge clk_log_var) begin
    log_var <= y;
  end

  always_ff @(posedge clk_logit) begin
    confidence <= sigmoid;
  end

  // RESULT WORD
  logic signed [15:0] x_position;
  logic signed [15:0] y_position;
  logic [15:0]        weighted;
  result_t            result;

  assign x_position = $signed({2'b00, current.bx, 4'b0000}) + 16'(dx);
  assign y_position = $signed({2'b00, current.by, 4'b0000}) + 16'(dy);
  assign weighted = 16'((24'(current.score) * 24'(confidence)) >> 8);

  always_comb begin
    result = '0;
    result.x_fine = (x_position < 0) ? 14'd0 : (x_position > 16'sd16383) ? 14'd16383 : 14'(x_position);
    result.y_fine = (y_position < 0) ? 14'd0 : (y_position > 16'sd16383) ? 14'd16383 : 14'(y_position);
    result.log_var = log_var;
    result.score = weighted;
    result.tag = current.tag;
    result.set = current.set;
    result.error = current.error;
    result.edge_flag = current.edge_flag;
  end

  // OUTPUT FIFO
  logic pop;

  krh_out_fifo #(
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk        (clk),
    .clk_stage  (clk_stage),
    .rst        (rst),
    .scan_en    (scan_en),
    .write_soon (out_logit_load),
    .write      (out_write),
    .write_data (result),
    .out_valid  (match_out_valid),
    .out_ready  (match_out_ready),
    .out_data   (match_out_data),
    .pop        (pop)
  );

  // ROOM: FREE ENTRIES AGAINST MATCHES IN FLIGHT
  // Counts results in the FIFO plus matches in flight. A take is allowed
  // only while this is below the depth, so every result finds an entry.
  logic [3:0] reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + 4'(head_take) - 4'(pop);
    end
  end

  assign room = reserved < 4'(DEPTH);

  // RESULT COUNT
  logic count_gate;
  logic clk_count;

  always_ff @(posedge clk_stage) begin
    if (rst) begin
      count_gate <= 1'b1;
    end else begin
      count_gate <= out_logit_load;
    end
  end

  krh_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_count)
  );

  // The upper half counts on a flag of a full lower half, kept one write
  // ahead, so no carry runs through all 32 bits behind out_write.
  logic low_full;

  always_ff @(posedge clk_count) begin
    if (rst) begin
      match_count <= 32'd0;
      low_full <= 1'b0;
    end else if (out_write) begin
      match_count[15:0] <= match_count[15:0] + 16'd1;
      match_count[31:16] <= match_count[31:16] + 16'(low_full);
      low_full <= match_count[15:0] == 16'hfffe;
    end
  end

endmodule
