// Front end: match queue, tile gather, AXI4 read master and tile buffers.
module krh_front
  import krh_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         match_in_valid,
  output logic         match_in_ready,
  input  logic [63:0]  match_in_data,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  set_t         set0,
  input  set_t         set1,
  input  logic         enable,
  input  logic [1:0]   commit_pulse,
  input  logic         err_clear_pulse,

  input  logic [4:0]   frame_slot,
  input  logic         frame_run,
  output logic         head_valid,
  output logic         head_ready,
  output logic [63:0]  head_match,
  output logic         head_b_slot,
  output logic [3:0]   head_lx,
  output logic [3:0]   head_ly,
  output logic [3:0]   head_alx,
  output logic [3:0]   head_aly,
  output logic         head_error,
  output logic         head_edge,
  input  logic         head_take,
  input  logic [1:0]   b_busy,

  input  logic         b_rd_en,
  input  logic         b_rd_slot,
  input  logic [7:0]   b_rd_addr,
  output logic [255:0] b_rd_data,
  input  logic         a_rd_en,
  input  logic [7:0]   a_rd_addr,
  output logic [255:0] a_rd_data,

  output logic         front_quiet,
  output logic [7:0]   queue_count,
  output logic         queue_empty,
  output logic [1:0]   set_queued,
  output logic         err_valid,
  output logic [39:0]  err_addr,
  output logic [1:0]   err_resp,
  output logic [31:0]  tile_count
);

  // MATCH QUEUE
  logic       head_ready_next;
  logic       head_fresh;
  match_t     head_q;
  logic [6:0] head_kx;
  logic [6:0] head_ky;
  logic       next_valid;
  logic       next_fresh;
  logic       next_set;
  logic [6:0] next_kx;
  logic [6:0] next_ky;

  krh_match_queue u_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .match_in_valid  (match_in_valid),
    .match_in_ready  (match_in_ready),
    .match_in_data   (match_in_data),
    .frame_slot      (frame_slot),
    .frame_run       (frame_run),
    .head_take       (head_take),
    .head_ready_next (head_ready_next),
    .head_valid      (head_valid),
    .head_fresh      (head_fresh),
    .head_match      (head_q),
    .head_kx         (head_kx),
    .head_ky         (head_ky),
    .head_lx         (head_lx),
    .head_ly         (head_ly),
    .next_valid      (next_valid),
    .next_fresh      (next_fresh),
    .next_set        (next_set),
    .next_kx         (next_kx),
    .next_ky         (next_ky),
    .queue_count     (queue_count),
    .queue_empty     (queue_empty),
    .set_queued      (set_queued)
  );

  assign head_match = head_q;
  assign head_alx = head_q.ax[3:0];
  assign head_aly = head_q.ay[3:0];

  // TILE GATHER
  logic        req_valid;
  logic        req_ready;
  logic [34:0] req_address;
  logic [3:0]  req_length;
  logic [1:0]  req_slot;
  logic [7:0]  req_word;
  logic        beat_write;
  logic [1:0]  beat_slot;
  logic [7:0]  beat_word;
  logic [255:0] beat_data;
  logic        beat_error;
  logic [2:0]  slot_pending;
  logic        reader_idle;
  logic        zero_write;
  logic [1:0]  zero_slot;
  logic [7:0]  zero_word;
  logic        load_busy;
  logic        load_busy_next;

  krh_tile_gather u_gather (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .set0            (set0),
    .set1            (set1),
    .enable          (enable),
    .commit_pulse    (commit_pulse),
    .head_valid      (head_valid),
    .head_fresh      (head_fresh),
    .head_ax         (head_q.ax),
    .head_ay         (head_q.ay),
    .head_bx         (head_q.bx),
    .head_by         (head_q.by),
    .head_set        (head_q.set),
    .head_kx         (head_kx),
    .head_ky         (head_ky),
    .next_valid      (next_valid),
    .next_fresh      (next_fresh),
    .next_set        (next_set),
    .next_kx         (next_kx),
    .next_ky         (next_ky),
    .head_take       (head_take),
    .b_busy          (b_busy),
    .head_ready      (head_ready),
    .head_ready_next (head_ready_next),
    .head_b_slot     (head_b_slot),
    .head_error      (head_error),
    .head_edge       (head_edge),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_address     (req_address),
    .req_length      (req_length),
    .req_slot        (req_slot),
    .req_word        (req_word),
    .beat_write      (beat_write),
    .beat_slot       (beat_slot),
    .beat_error      (beat_error),
    .slot_pending    (slot_pending),
    .zero_write      (zero_write),
    .zero_slot       (zero_slot),
    .zero_word       (zero_word),
    .load_busy       (load_busy),
    .load_busy_next  (load_busy_next),
    .tile_count      (tile_count)
  );

  // AXI4 READ MASTER
  krh_axi_reader u_reader (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_address     (req_address),
    .req_length      (req_length),
    .req_slot        (req_slot),
    .req_word        (req_word),
    .load_busy_next  (load_busy_next),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .beat_write      (beat_write),
    .beat_slot       (beat_slot),
    .beat_word       (beat_word),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .slot_pending    (slot_pending),
    .reader_idle     (reader_idle),
    .err_clear_pulse (err_clear_pulse),
    .err_valid       (err_valid),
    .err_addr        (err_addr),
    .err_resp        (err_resp)
  );

  assign front_quiet = ~load_busy & reader_idle;

  // TILE BUFFER WRITES
  // Returning beats have the write port first. A zero fill waits for a cycle
  // without a beat. The reader's data register already holds zeros for an
  // error beat and for every cycle without a beat, so it drives the SRAM
  // data pins without a gate.
  logic [2:0]   write_enable;
  logic [7:0]   write_word;
  logic [255:0] write_data;

  assign write_enable = beat_write ? 3'(3'b001 << beat_slot) : zero_write ? 3'(3'b001 << zero_slot) : 3'b000;
  assign write_word = beat_write ? beat_word : zero_word;
  assign write_data = beat_data;

  krh_tile_buffers u_buffers (
    .clk          (clk),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_data   (write_data),
    .b_rd_en      (b_rd_en),
    .b_rd_slot    (b_rd_slot),
    .b_rd_addr    (b_rd_addr),
    .b_rd_data    (b_rd_data),
    .a_rd_en      (a_rd_en),
    .a_rd_addr    (a_rd_addr),
    .a_rd_data    (a_rd_data)
  );

endmodule
