// Match queue in a 128x64 SRAM with the head and look-ahead registers.
module krh_match_queue
  import krh_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        match_in_valid,
  output logic        match_in_ready,
  input  logic [63:0] match_in_data,

  input  logic [4:0]  frame_slot,
  input  logic        frame_run,
  input  logic        head_take,
  input  logic        head_ready_next,

  output logic        head_valid,
  output logic        head_fresh,
  output match_t      head_match,
  output logic [6:0]  head_kx,
  output logic [6:0]  head_ky,
  output logic [3:0]  head_lx,
  output logic [3:0]  head_ly,
  output logic        next_valid,
  output logic        next_fresh,
  output logic        next_set,
  output logic [6:0]  next_kx,
  output logic [6:0]  next_ky,

  output logic [7:0]  queue_count,
  output logic        queue_empty,
  output logic [1:0]  set_queued
);

  // Read slots fall on frame_slot 1 and 15. Ready is decided two cycles
  // ahead, so the slot is recognised at frame_slot 27 and 13.
  localparam logic [4:0] FIRST_SLOT_LEAD = 5'd27;
  localparam logic [4:0] SECOND_SLOT_LEAD = 5'd13;

  // Exact division by 12 for 0 to 1023.
  function automatic logic [6:0] tile_of(input logic [9:0] position);
    return 7'(({10'd0, position} * 20'd683) >> 13);
  endfunction

  function automatic logic [3:0] offset_in_tile(input logic [9:0] position, input logic [6:0] tile);
    logic [9:0] origin;
    origin = {tile, 3'b000} + {1'b0, tile, 2'b00};
    return 4'(position - origin);
  endfunction

  // CLOCK GATES
  logic in_clk;
  logic in_gate_enable;
  logic queue_clk;
  logic queue_gate_enable;

  krh_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (in_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  krh_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  // INPUT CAPTURE
  logic        ready_q;
  logic        transfer;
  logic        capture_valid;
  match_t      capture_match;

  assign match_in_ready = ready_q & ~rst;
  assign transfer = match_in_valid & match_in_ready;

  // The capture gate is open whenever ready is high or a captured match is
  // still to be written, so an accepted match is never dropped.
  always_ff @(posedge in_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= transfer;
    end
  end

  always_ff @(posedge in_clk) begin
    if (transfer) begin
      capture_match <= match_in_data;
    end
  end

  // QUEUE STATE
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  count;
  logic [7:0]  set0_count;
  logic [7:0]  set1_count;
  logic        read_data_valid;
  logic        head_valid_q;
  logic        next_valid_q;
  logic        head_stale;
  logic        next_stale;
  logic        head_fresh_q;
  logic        next_fresh_q;
  match_t      head_q;
  match_t      next_q;
  logic [63:0] ram_rdata;

  // READ SLOTS
  logic       slot_next;
  logic       slot_now;
  logic       slot_lead;
  logic [1:0] held;
  logic       room;
  logic       stored;
  logic       idle_read;
  logic       read_go;

  assign held = 2'(head_valid_q) + 2'(next_valid_q) + 2'(read_data_valid);
  assign room = held < 2'd2;
  assign stored = count > {6'd0, held};
  assign idle_read = ~slot_next & ~slot_now & ~read_data_valid & room & stored;
  assign slot_lead = frame_run ? (frame_slot == FIRST_SLOT_LEAD) | (frame_slot == SECOND_SLOT_LEAD) : idle_read;
  assign read_go = slot_now & room & stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_next <= 1'b0;
      slot_now <= 1'b0;
    end else begin
      slot_next <= slot_lead;
      slot_now <= slot_next;
    end
  end

  // READY
  logic [8:0] level;
  logic       ready_d;

  assign level = {1'b0, count} + 9'(capture_valid);
  assign ready_d = ~rst & ~slot_lead & ((level < 9'd127) | ((level == 9'd127) & ~transfer));

  always_ff @(posedge clk) begin
    ready_q <= ready_d;
  end

  // QUEUE SRAM
  krh_sram_128x64 u_queue_ram (
    .clk   (clk),
    .ce    (capture_valid | read_go),
    .we    (capture_valid),
    .addr  (capture_valid ? write_pointer : read_pointer),
    .wdata (capture_match),
    .rdata (ram_rdata)
  );

  // HEAD AND LOOK-AHEAD REGISTERS
  logic head_from_next;
  logic head_from_ram;
  logic next_from_ram;

  assign head_from_next = head_take & next_valid_q;
  assign head_from_ram = read_data_valid & (~head_valid_q | (head_take & ~next_valid_q));
  assign next_from_ram = read_data_valid & ~head_from_ram;

  logic write_set0;
  logic write_set1;
  logic take_set0;
  logic take_set1;

  assign write_set0 = capture_valid & ~capture_match.set;
  assign write_set1 = capture_valid & capture_match.set;
  assign take_set0 = head_take & ~head_q.set;
  assign take_set1 = head_take & head_q.set;

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      set0_count <= '0;
      set1_count <= '0;
      read_data_valid <= 1'b0;
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      head_stale <= 1'b0;
      next_stale <= 1'b0;
      head_fresh_q <= 1'b0;
      next_fresh_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(capture_valid);
      read_pointer <= read_pointer + 7'(read_go);
      count <= count + 8'(capture_valid) - 8'(head_take);
      set0_count <= set0_count + 8'(write_set0) - 8'(take_set0);
      set1_count <= set1_count + 8'(write_set1) - 8'(take_set1);
      read_data_valid <= read_go;
      head_valid_q <= head_from_next | head_from_ram | (head_valid_q & ~head_take);
      next_valid_q <= next_from_ram | (next_valid_q & ~head_take);
      head_stale <= head_from_next | head_from_ram;
      next_stale <= next_from_ram;
      head_fresh_q <= head_valid_q & ~head_take;
      next_fresh_q <= next_valid_q & ~head_take;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (head_from_next) begin
      head_q <= next_q;
    end else if (head_from_ram) begin
      head_q <= ram_rdata;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (next_from_ram) begin
      next_q <= ram_rdata;
    end
  end

  // TILE DECODE
  always_ff @(posedge queue_clk) begin
    if (head_stale) begin
      head_kx <= tile_of(head_q.bx);
      head_ky <= tile_of(head_q.by);
      head_lx <= offset_in_tile(head_q.bx, tile_of(head_q.bx));
      head_ly <= offset_in_tile(head_q.by, tile_of(head_q.by));
    end
  end

  always_ff @(posedge queue_clk) begin
    if (next_stale) begin
      next_kx <= tile_of(next_q.bx);
      next_ky <= tile_of(next_q.by);
    end
  end

  // GATE ENABLES
  always_ff @(posedge clk) begin
    if (rst) begin
      in_gate_enable <= 1'b1;
      queue_gate_enable <= 1'b1;
    end else begin
      in_gate_enable <= ready_d | transfer;
      queue_gate_enable <= transfer | slot_next | read_go | read_data_valid | head_take | head_ready_next;
    end
  end

  // OUTPUTS
  assign head_valid = head_valid_q;
  assign head_fresh = head_fresh_q;
  assign head_match = head_q;
  assign next_valid = next_valid_q;
  assign next_fresh = next_fresh_q;
  assign next_set = next_q.set;
  assign queue_count = count;
  assign queue_empty = count == 8'd0;
  assign set_queued[0] = (set0_count != 8'd0) | write_set0;
  assign set_queued[1] = (set1_count != 8'd0) | write_set1;

endmodule
