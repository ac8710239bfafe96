// Frame counter, match take, stop and drain, and the cycle schedule of the core.
module krh_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  output logic       clk_run,        // head-level gated clock of the control flops
  output logic       clk_layer1,     // correlation and layer 1, frames 0 and 1 of a match
  output logic       clk_rq1,        // layer 1 requantizer, frame 1
  output logic       clk_layer23,    // layers 2 and 3 and their requantizer, frames 2 to 4
  output logic       clk_output,     // output stage, frame 4

  input  logic       enable,
  input  logic       head_valid,
  input  logic       head_ready,
  input  logic       front_quiet,
  input  logic       weight_busy,
  input  logic       cmd_pulse,
  input  logic       params_valid,
  input  logic       room,
  input  logic       inflight,

  output logic       take_next,
  output logic       head_take,
  output logic       a_rd_en,
  output logic       b_rd_en,
  output logic [4:0] frame_slot,
  output logic       frame_run,
  output logic       copy_request,
  output logic       stopped,

  output logic       w_rd_en,
  output logic [5:0] w_rd_addr,
  output logic       w_layer1,
  output logic       w_layer2,
  output logic       w_layer3,

  output logic       rq1_load,
  output logic [3:0] rq1_index,
  output logic       rq2_load,
  output logic       rq2_layer3,
  output logic [3:0] rq2_index,

  output logic       out_logit_load,
  output logic       out_write,

  output logic       rq1_gate,
  output logic       rq2_gate,
  output logic       out_meta_gate,
  output logic       out_dy_gate,
  output logic       out_log_var_gate,
  output logic       out_logit_gate
);

  // SCHEDULE, CYCLES AFTER THE TAKE
  localparam int LAST_SLOT     = 27;
  localparam int B_READ_FIRST  = 0;
  localparam int B_READ_LAST   = 24;
  localparam int WORD_SLOT     = 7;    // slot of weight word 0
  localparam int L1_FIRST      = 7;
  localparam int L1_LAST       = 31;
  localparam int L2_FIRST      = 63;
  localparam int L2_LAST       = 78;
  localparam int L3_FIRST      = 107;
  localparam int L3_LAST       = 114;
  localparam int RQ1_FIRST     = 35;
  localparam int RQ1_LAST      = 50;
  localparam int RQ2_L2_FIRST  = 82;
  localparam int RQ2_L2_LAST   = 97;
  localparam int RQ2_L3_FIRST  = 126;
  localparam int RQ2_L3_LAST   = 129;
  localparam int OUT_META      = 130;
  localparam int OUT_WRITE     = 134;
  localparam int FRAMES        = 5;
  localparam int SETTLE        = 5;    // cycles until a stage's pipeline is idle after its last event

  // A match taken k frames ago is at cycle 28 k + slot of its schedule.
  function automatic logic due(input logic [4:0] slot, input logic [FRAMES-1:0] frames,
                               input int first, input int last);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < FRAMES; k++) begin
      if (frames[k] && (int'(slot) + 28 * k >= first) && (int'(slot) + 28 * k <= last)) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // Frames of a match in which a stage's flops can change, when they change
  // between schedule cycles first and last. The edges of frame k load
  // cycles 28 k + 1 to 28 k + 28.
  function automatic logic [FRAMES-1:0] frames_of(input int first, input int last);
    logic [FRAMES-1:0] mask;
    for (int k = 0; k < FRAMES; k++) begin
      mask[k] = (first <= 28 * k + 28) && (last >= 28 * k + 1);
    end
    return mask;
  endfunction

  // MODE
  typedef enum logic [1:0] {
    MODE_STOP      = 2'd0,
    MODE_COPY_LOW  = 2'd1,
    MODE_COPY_HIGH = 2'd2,
    MODE_RUN       = 2'd3
  } mode_t;

  mode_t mode;
  mode_t mode_next;
  logic  enable_seen;
  logic  leave;
  logic  quiet;

  assign quiet = (!enable || !head_valid) && !inflight && !head_take && front_quiet && !weight_busy;
  assign leave = enable && head_valid && !weight_busy && !cmd_pulse;

  // params_valid may still be high in the copy_request cycle, so the copy
  // is done only after it has been seen low and then high.
  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_STOP:      if (leave) mode_next = MODE_COPY_LOW;
      MODE_COPY_LOW:  if (!params_valid && !copy_request) mode_next = MODE_COPY_HIGH;
      MODE_COPY_HIGH: if (params_valid) mode_next = MODE_RUN;
      default:        if (quiet) mode_next = MODE_STOP;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_STOP;
      stopped <= 1'b1;
      copy_request <= 1'b0;
      enable_seen <= 1'b0;
    end else begin
      mode <= mode_next;
      stopped <= (mode_next == MODE_STOP) && quiet;
      copy_request <= (mode == MODE_STOP) && leave;
      enable_seen <= enable;
    end
  end

  // HEAD-LEVEL GATE
  logic       run_gate;
  logic       boundary;
  logic       run_next;
  logic [4:0] slot_next;
  logic [FRAMES-1:0] frames;
  logic [FRAMES-1:0] frames_next;

  assign boundary = !frame_run || (frame_slot == 5'(LAST_SLOT));
  assign take_next = boundary && run_gate && (mode == MODE_RUN) && enable && enable_seen
                     && head_ready && room;
  assign run_next = boundary ? (take_next || (|frames[FRAMES-2:0])) : 1'b1;
  assign slot_next = boundary ? 5'd0 : frame_slot + 5'd1;
  assign frames_next = boundary ? {frames[FRAMES-2:0], take_next} : frames;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_gate <= 1'b1;
    end else begin
      run_gate <= run_next || (head_ready && (mode_next == MODE_RUN));
    end
  end

  krh_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (run_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_run)
  );

  // FRAME COUNTER
  always_ff @(posedge clk_run) begin
    if (rst) begin
      frame_slot <= 5'd0;
      frame_run <= 1'b0;
      frames <= '0;
      head_take <= 1'b0;
      a_rd_en <= 1'b0;
    end else begin
      frame_slot <= slot_next;
      frame_run <= run_next;
      frames <= frames_next;
      head_take <= take_next;
      a_rd_en <= take_next;
    end
  end

  // STAGE GATES
  // A stage's gate is open for whole frames in which some match is at a
  // position that the stage serves. The enable is loaded at the boundary, so
  // the stage also takes the boundary edge that ends the frame. Loads at the
  // take itself (cycle 0) stay on clk_run.
  localparam logic [FRAMES-1:0] LAYER1_FRAMES  = frames_of(B_READ_FIRST + 1, L1_LAST + SETTLE);
  localparam logic [FRAMES-1:0] RQ1_FRAMES     = frames_of(RQ1_FIRST, RQ1_LAST + SETTLE);
  localparam logic [FRAMES-1:0] LAYER23_FRAMES = frames_of(L2_FIRST, RQ2_L3_LAST + SETTLE);
  localparam logic [FRAMES-1:0] OUTPUT_FRAMES  = frames_of(OUT_META, OUT_WRITE + SETTLE);

  logic layer1_stage;
  logic rq1_stage;
  logic layer23_stage;
  logic output_stage;

  always_ff @(posedge clk_run) begin
    if (rst) begin
      layer1_stage <= 1'b1;
      rq1_stage <= 1'b1;
      layer23_stage <= 1'b1;
      output_stage <= 1'b1;
    end else begin
      layer1_stage <= |(frames_next & LAYER1_FRAMES);
      rq1_stage <= |(frames_next & RQ1_FRAMES);
      layer23_stage <= |(frames_next & LAYER23_FRAMES);
      output_stage <= |(frames_next & OUTPUT_FRAMES);
    end
  end

  krh_clock_gate u_layer1_gate (
    .clk       (clk),
    .enable    (layer1_stage),
    .scan_en   (scan_en),
    .gated_clk (clk_layer1)
  );

  krh_clock_gate u_rq1_gate (
    .clk       (clk),
    .enable    (rq1_stage),
    .scan_en   (scan_en),
    .gated_clk (clk_rq1)
  );

  krh_clock_gate u_layer23_gate (
    .clk       (clk),
    .enable    (layer23_stage),
    .scan_en   (scan_en),
    .gated_clk (clk_layer23)
  );

  krh_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_stage),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  // WEIGHT WORD OF EACH SLOT
  logic [5:0] word_next;
  logic       layer1_next;
  logic       layer2_next;
  logic       layer3_next;

  assign word_next = (slot_next >= 5'(WORD_SLOT)) ? 6'(slot_next) - 6'(WORD_SLOT)
                                                  : 6'(slot_next) + 6'(28 - WORD_SLOT);
  assign layer1_next = due(slot_next, frames_next, L1_FIRST, L1_LAST);
  assign layer2_next = due(slot_next, frames_next, L2_FIRST, L2_LAST);
  assign layer3_next = due(slot_next, frames_next, L3_FIRST, L3_LAST);

  // REQUANTIZER DRAINS
  logic       rq2_layer2_next;
  logic       rq2_layer3_next;
  logic [3:0] rq2_index_next;

  assign rq2_layer2_next = due(slot_next, frames_next, RQ2_L2_FIRST, RQ2_L2_LAST);
  assign rq2_layer3_next = due(slot_next, frames_next, RQ2_L3_FIRST, RQ2_L3_LAST);
  assign rq2_index_next = rq2_layer3_next ? 4'(slot_next - 5'(RQ2_L3_FIRST % 28))
                        : (slot_next >= 5'(RQ2_L2_FIRST % 28)) ? 4'(slot_next - 5'(RQ2_L2_FIRST % 28))
                        : 4'(slot_next + 5'(28 - RQ2_L2_FIRST % 28));

  // EVENTS
  logic rq1_next;
  logic rq2_next;
  logic meta_next;
  logic dy_next;
  logic log_var_next;
  logic logit_next;

  assign rq1_next = due(slot_next, frames_next, RQ1_FIRST, RQ1_LAST);
  assign rq2_next = rq2_layer2_next || rq2_layer3_next;
  assign meta_next = due(slot_next, frames_next, OUT_META, OUT_META);
  assign dy_next = due(slot_next, frames_next, OUT_META + 1, OUT_META + 1);
  assign log_var_next = due(slot_next, frames_next, OUT_META + 2, OUT_META + 2);
  assign logit_next = due(slot_next, frames_next, OUT_META + 3, OUT_META + 3);

  // Indices and the weight address hold between their events, so that the
  // capture and bank multiplexers downstream stay still.
  logic read_next;

  assign read_next = layer1_next || layer2_next || layer3_next;

  always_ff @(posedge clk_run) begin
    if (rst) begin
      b_rd_en <= 1'b0;
      w_rd_en <= 1'b0;
      w_rd_addr <= 6'd0;
    end else begin
      b_rd_en <= due(slot_next, frames_next, B_READ_FIRST, B_READ_LAST);
      w_rd_en <= read_next;
      if (read_next) begin
        w_rd_addr <= word_next;
      end
    end
  end

  always_ff @(posedge clk_layer1) begin
    if (rst) begin
      w_layer1 <= 1'b0;
    end else begin
      w_layer1 <= layer1_next;
    end
  end

  // Gate twins of the events, reset open.
  always_ff @(posedge clk_rq1) begin
    if (rst) begin
      rq1_load <= 1'b0;
      rq1_index <= 4'd0;
      rq1_gate <= 1'b1;
    end else begin
      rq1_load <= rq1_next;
      rq1_gate <= rq1_next;
      if (rq1_next) begin
        rq1_index <= 4'(slot_next - 5'(RQ1_FIRST % 28));
      end
    end
  end

  always_ff @(posedge clk_layer23) begin
    if (rst) begin
      w_layer2 <= 1'b0;
      w_layer3 <= 1'b0;
      rq2_load <= 1'b0;
      rq2_layer3 <= 1'b0;
      rq2_index <= 4'd0;
      rq2_gate <= 1'b1;
    end else begin
      w_layer2 <= layer2_next;
      w_layer3 <= layer3_next;
      rq2_load <= rq2_next;
      rq2_gate <= rq2_next;
      if (rq2_next) begin
        rq2_layer3 <= rq2_layer3_next;
        rq2_index <= rq2_index_next;
      end
    end
  end

  always_ff @(posedge clk_output) begin
    if (rst) begin
      out_logit_load <= 1'b0;
      out_write <= 1'b0;
      out_meta_gate <= 1'b1;
      out_dy_gate <= 1'b1;
      out_log_var_gate <= 1'b1;
      out_logit_gate <= 1'b1;
    end else begin
      out_logit_load <= logit_next;
      out_write <= due(slot_next, frames_next, OUT_WRITE, OUT_WRITE);
      out_meta_gate <= meta_next;
      out_dy_gate <= dy_next;
      out_log_var_gate <= log_var_next;
      out_logit_gate <= logit_next;
    end
  end

endmodule
