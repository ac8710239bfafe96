// Tile tags, register set copy and the tile load sequencer.
module krh_tile_gather
  import krh_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  set_t        set0,
  input  set_t        set1,
  input  logic        enable,
  input  logic [1:0]  commit_pulse,

  input  logic        head_valid,
  input  logic        head_fresh,
  input  logic [9:0]  head_ax,
  input  logic [9:0]  head_ay,
  input  logic [9:0]  head_bx,
  input  logic [9:0]  head_by,
  input  logic        head_set,
  input  logic [6:0]  head_kx,
  input  logic [6:0]  head_ky,
  input  logic        next_valid,
  input  logic        next_fresh,
  input  logic        next_set,
  input  logic [6:0]  next_kx,
  input  logic [6:0]  next_ky,
  input  logic        head_take,
  input  logic [1:0]  b_busy,

  output logic        head_ready,
  output logic        head_ready_next,
  output logic        head_b_slot,
  output logic        head_error,
  output logic        head_edge,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [34:0] req_address,
  output logic [3:0]  req_length,
  output logic [1:0]  req_slot,
  output logic [7:0]  req_word,

  input  logic        beat_write,
  input  logic [1:0]  beat_slot,
  input  logic        beat_error,
  input  logic [2:0]  slot_pending,

  output logic        zero_write,
  output logic [1:0]  zero_slot,
  output logic [7:0]  zero_word,

  output logic        load_busy,
  output logic        load_busy_next,
  output logic [31:0] tile_count
);

  localparam logic [1:0] SLOT_A = 2'd2;

  typedef enum logic [1:0] {
    LOAD_IDLE     = 2'd0,
    LOAD_MULTIPLY = 2'd1,
    LOAD_ADDRESS  = 2'd2,
    LOAD_ROWS     = 2'd3
  } load_state_t;

  // CLOCK GATES
  logic copy_clk;
  logic copy_gate_enable;
  logic load_clk;
  logic load_gate_enable;

  krh_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  krh_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  // ENABLE EDGE
  logic enable_q;
  logic enable_rise;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  assign enable_rise = enable & ~enable_q;

  // SET COPY
  set_t copy;
  logic active_set;
  logic copy_valid;
  logic copy_go;
  logic copy_decide;
  logic head_copy_ok;
  logic next_copy_ok;

  assign head_copy_ok = copy_valid & (active_set == head_set);
  assign next_copy_ok = copy_valid & (active_set == next_set);

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      active_set <= 1'b0;
    end else if (copy_go) begin
      active_set <= head_set;
    end
  end

  always_ff @(posedge copy_clk) begin
    if (copy_go) begin
      copy <= head_set ? set1 : set0;
    end
  end

  // TAGS
  // Index 0 and 1 are the image-B slots, index 2 the image-A slot. Every
  // copy clears all tags, so a valid tag always belongs to the active set and
  // holds no set bit. A commit or an enable edge clears the copy, and the tags
  // go with the next copy, before any tile is used again.
  logic [2:0]      tag_valid;
  logic [2:0]      tag_loading;
  logic [2:0]      tag_error;
  logic [1:0][6:0] b_tag_kx;
  logic [1:0][6:0] b_tag_ky;
  logic [5:0]      a_tag_tx;
  logic [5:0]      a_tag_ty;

  logic       head_a_hit;
  logic [1:0] head_b_hit;
  logic [1:0] next_b_hit;
  logic       head_a_resident;
  logic [1:0] head_b_resident;

  assign head_a_hit = tag_valid[2] & (a_tag_tx == head_ax[9:4]) & (a_tag_ty == head_ay[9:4]);
  assign head_a_resident = head_a_hit & ~tag_loading[2];

  for (genvar s = 0; s < 2; s++) begin : g_slot_match
    assign head_b_hit[s] = tag_valid[s] & (b_tag_kx[s] == head_kx) & (b_tag_ky[s] == head_ky);
    assign next_b_hit[s] = tag_valid[s] & (b_tag_kx[s] == next_kx) & (b_tag_ky[s] == next_ky);
    assign head_b_resident[s] = head_b_hit[s] & ~tag_loading[s];
  end

  // LOAD DECISION
  load_state_t load_state;
  logic [1:0]  load_slot;
  logic        head_settled;
  logic        next_settled;
  logic        may_start;
  logic [1:0]  slot_free;
  logic [1:0]  next_candidate;
  logic        start_a;
  logic        start_head_b;
  logic        start_next_b;
  logic        start;
  logic [1:0]  start_slot;
  logic        head_b_choice;
  logic        abort;

  assign head_settled = head_fresh & head_copy_ok;
  assign next_settled = next_valid & next_fresh & next_copy_ok;
  assign may_start = (load_state == LOAD_IDLE) & load_gate_enable & enable & enable_q;
  assign slot_free = ~b_busy & ~tag_loading[1:0];
  assign next_candidate = slot_free & ~head_b_hit;

  assign start_a = may_start & head_settled & ~head_a_hit & ~tag_loading[2];
  assign start_head_b = may_start & head_settled & ~start_a & ~(|head_b_hit) & (|slot_free);
  assign start_next_b = may_start & head_settled & head_a_hit & (|head_b_hit) & next_settled & ~(|next_b_hit) & (|next_candidate);
  assign start = start_a | start_head_b | start_next_b;

  assign head_b_choice = slot_free[1] & (~slot_free[0] | next_b_hit[0]);
  assign start_slot = start_a ? SLOT_A : start_head_b ? {1'b0, head_b_choice} : {1'b0, ~next_candidate[0]};

  assign copy_decide = head_fresh & enable & ~head_copy_ok & (load_state == LOAD_IDLE) & ~copy_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_go <= 1'b0;
    end else begin
      copy_go <= copy_decide;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else if (enable_rise | commit_pulse[active_set]) begin
      copy_valid <= 1'b0;
    end else if (copy_go) begin
      copy_valid <= 1'b1;
    end
  end

  // TAG FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_loading <= '0;
      tag_error <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (start & (start_slot == 2'(s))) begin
          tag_valid[s] <= 1'b1;
          tag_loading[s] <= 1'b1;
          tag_error[s] <= 1'b0;
        end else begin
          if (copy_go) begin
            tag_valid[s] <= 1'b0;
          end
          if (tag_loading[s] & ~((load_state != LOAD_IDLE) & (load_slot == 2'(s))) & ~slot_pending[s]) begin
            tag_loading[s] <= 1'b0;
          end
          if (beat_write & beat_error & (beat_slot == 2'(s))) begin
            tag_error[s] <= 1'b1;
          end
        end
      end
    end
  end

  // TILE ORIGIN
  // The three possible loads get their origins ahead of the start
  // decision, which arrives late in the cycle and only selects one.
  typedef struct packed {
    logic signed [11:0] y0;
    logic               y_in_map;
    logic [9:0]         y_first;
    logic               x_empty;
    logic [3:0]         x_first;
    logic [3:0]         x_last;
    logic [34:0]        address;
  } origin_t;

  function automatic logic row_in_map_of(input logic signed [11:0] y, input logic [9:0] height_m1);
    return ~y[11] & (y[10:0] <= {1'b0, height_m1});
  endfunction

  function automatic origin_t origin_of(input logic signed [11:0] x0, input logic signed [11:0] y0,
                                        input logic [39:0] base, input set_t geometry);
    origin_t     origin;
    logic [11:0] x_offset;
    origin.y0 = y0;
    origin.y_in_map = row_in_map_of(y0, geometry.height_m1);
    origin.y_first = y0[11] ? 10'd0 : y0[9:0];
    origin.x_empty = x0 > signed'({2'b00, geometry.width_m1});
    origin.x_first = x0[11] ? 4'(-x0) : 4'd0;
    origin.x_last = (x0 + 12'sd15 > signed'({2'b00, geometry.width_m1})) ? 4'({2'b00, geometry.width_m1} - x0) : 4'd15;
    x_offset = x0 + 12'(origin.x_first);
    origin.address = base[39:5] + 35'(x_offset);
    return origin;
  endfunction

  function automatic logic signed [11:0] tile_origin(input logic [6:0] k);
    return signed'(12'(k) * 12'd12 - 12'd2);
  endfunction

  origin_t     origin_a;
  origin_t     origin_head_b;
  origin_t     origin_next_b;
  origin_t     start_origin;
  logic [6:0]  start_kx;
  logic [6:0]  start_ky;

  assign origin_a = origin_of(signed'({2'b00, head_ax[9:4], 4'd0}), signed'({2'b00, head_ay[9:4], 4'd0}),
                              copy.base_a, copy);
  assign origin_head_b = origin_of(tile_origin(head_kx), tile_origin(head_ky), copy.base_b, copy);
  assign origin_next_b = origin_of(tile_origin(next_kx), tile_origin(next_ky), copy.base_b, copy);
  // An AND-OR select, because Yosys shares the three adders behind a mux
  // and so puts one of them back after the decision.
  assign start_origin = ({$bits(origin_t){start_a}} & origin_a)
                      | ({$bits(origin_t){start_head_b}} & origin_head_b)
                      | ({$bits(origin_t){~start_a & ~start_head_b}} & origin_next_b);
  assign start_kx = start_head_b ? head_kx : next_kx;
  assign start_ky = start_head_b ? head_ky : next_ky;

  // LOAD SEQUENCER
  logic signed [11:0] load_y;
  logic               row_in_map;
  logic [3:0]         load_row;
  logic [4:0]         load_col;
  logic [3:0]         load_x_first;
  logic [3:0]         load_x_last;
  logic               load_x_empty;
  logic [9:0]         load_y_bits;
  logic [3:0]         load_step;
  logic [28:0]        load_product;
  logic [34:0]        row_address;
  logic [34:0]        burst_address;
  load_state_t        load_state_d;

  logic [18:0] pitch_beats;
  logic        row_end;
  logic        in_span;
  logic [4:0]  span_left;
  logic [7:0]  page_left;
  logic [4:0]  burst_beats;
  logic [34:0] next_row_address;

  assign pitch_beats = copy.pitch[23:5];
  assign row_end = load_col[4];
  assign in_span = row_in_map & ~load_x_empty & (load_col[3:0] >= load_x_first) & (load_col[3:0] <= load_x_last);
  assign span_left = {1'b0, load_x_last} - load_col + 5'd1;
  assign page_left = 8'd128 - {1'b0, burst_address[6:0]};
  assign burst_beats = ({3'b000, span_left} > page_left) ? page_left[4:0] : span_left;
  assign next_row_address = load_y[11] ? row_address : row_address + 35'(pitch_beats);
  assign abort = (load_state != LOAD_IDLE) & ~enable;

  assign req_valid = (load_state == LOAD_ROWS) & ~abort & ~row_end & in_span;
  assign req_address = burst_address;
  assign req_length = 4'(burst_beats - 5'd1);
  assign req_slot = load_slot;
  assign req_word = {load_row, load_col[3:0]};

  assign zero_write = (load_state == LOAD_ROWS) & ~abort & ~row_end & ~in_span & ~beat_write;
  assign zero_slot = load_slot;
  assign zero_word = {load_row, load_col[3:0]};

  always_comb begin
    load_state_d = load_state;
    if (abort) begin
      load_state_d = LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (start) begin
            load_state_d = LOAD_MULTIPLY;
          end
        end
        LOAD_MULTIPLY: begin
          if (load_step == 4'd9) begin
            load_state_d = LOAD_ADDRESS;
          end
        end
        LOAD_ADDRESS: begin
          load_state_d = LOAD_ROWS;
        end
        default: begin
          if (row_end & (load_row == 4'd15)) begin
            load_state_d = LOAD_IDLE;
          end
        end
      endcase
    end
  end

  // The count follows the start by one cycle, to keep the incrementer off
  // the start decision. The gate is open in that cycle.
  logic started;

  always_ff @(posedge load_clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
      started <= 1'b0;
      tile_count <= '0;
    end else begin
      load_state <= load_state_d;
      started <= start;
      tile_count <= tile_count + 32'(started);
    end
  end

  always_ff @(posedge load_clk) begin
    case (load_state)
      LOAD_IDLE: begin
        if (start) begin
          load_slot <= start_slot;
          load_y <= start_origin.y0;
          row_in_map <= start_origin.y_in_map;
          load_row <= 4'd0;
          load_col <= 5'd0;
          load_x_first <= start_origin.x_first;
          load_x_last <= start_origin.x_last;
          load_x_empty <= start_origin.x_empty;
          load_y_bits <= start_origin.y_first;
          load_step <= 4'd0;
          load_product <= '0;
          row_address <= start_origin.address;
        end
      end
      LOAD_MULTIPLY: begin
        load_y_bits <= {load_y_bits[8:0], 1'b0};
        load_step <= load_step + 4'd1;
        load_product <= {load_product[27:0], 1'b0} + (load_y_bits[9] ? 29'(pitch_beats) : 29'd0);
      end
      LOAD_ADDRESS: begin
        row_address <= row_address + 35'(load_product);
        burst_address <= row_address + 35'(load_product);
      end
      default: begin
        if (row_end) begin
          load_row <= load_row + 4'd1;
          load_col <= 5'd0;
          load_y <= load_y + 12'sd1;
          row_in_map <= row_in_map_of(load_y + 12'sd1, copy.height_m1);
          row_address <= next_row_address;
          burst_address <= next_row_address;
        end else if (req_valid & req_ready) begin
          load_col <= load_col + burst_beats;
          burst_address <= burst_address + 35'(burst_beats);
        end else if (zero_write) begin
          load_col <= load_col + 5'd1;
        end
      end
    endcase
  end

  always_ff @(posedge load_clk) begin
    if (start_a) begin
      a_tag_tx <= head_ax[9:4];
      a_tag_ty <= head_ay[9:4];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_b_tag
    always_ff @(posedge load_clk) begin
      if (start & ~start_a & (start_slot[0] == 1'(s))) begin
        b_tag_kx[s] <= start_kx;
        b_tag_ky[s] <= start_ky;
      end
    end
  end

  assign load_busy = load_state != LOAD_IDLE;
  assign load_busy_next = load_state_d != LOAD_IDLE;

  // HEAD STATUS
  logic head_edge_d;
  logic head_error_d;

  assign head_edge_d = head_copy_ok & (
    (head_ax > copy.width_m1) |
    (head_ay > copy.height_m1) |
    (head_bx < 10'd2) |
    (head_by < 10'd2) |
    ({1'b0, head_bx} + 11'd2 > {1'b0, copy.width_m1}) |
    ({1'b0, head_by} + 11'd2 > {1'b0, copy.height_m1}));
  assign head_error_d = tag_error[2] | (head_b_resident[0] ? tag_error[0] : tag_error[1]);
  assign head_ready_next = head_settled & enable & enable_q & ~head_take & head_a_resident & (|head_b_resident);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready <= 1'b0;
      head_b_slot <= 1'b0;
      head_error <= 1'b0;
      head_edge <= 1'b0;
    end else begin
      head_ready <= head_ready_next;
      head_b_slot <= ~head_b_resident[0];
      head_error <= head_ready_next & head_error_d;
      head_edge <= head_edge_d;
    end
  end

  // GATE ENABLES
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_gate_enable <= 1'b1;
      load_gate_enable <= 1'b1;
    end else begin
      copy_gate_enable <= copy_decide;
      load_gate_enable <= load_busy_next | (head_valid & enable);
    end
  end

endmodule
