// Keypoint refinement head: match queue, tile gather, correlator, network and registers.
module krh
  import krh_pkg::*;
#(
  parameter int LANES = 32,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   clk,
  input  logic                   ctl_clk,
  input  logic                   rst_n,
  input  logic                   ctl_rst_n,

  input  logic                   match_in_valid,
  output logic                   match_in_ready,
  input  logic [63:0]            match_in_data,
  output logic                   match_out_valid,
  input  logic                   match_out_ready,
  output logic [63:0]            match_out_data,

  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [39:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [255:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,

  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,

  input  logic [289:0]           noc_in,
  output logic [289:0]           noc_out,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst;
  logic ctl_rst;

  krh_reset_sync u_core_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst     (core_rst)
  );

  krh_reset_sync u_ctl_reset (
    .clk     (ctl_clk),
    .rst_n   (ctl_rst_n),
    .rst     (ctl_rst)
  );

  // NOC PASS-THROUGH
  krh_noc_pipe u_noc (
    .clk     (clk),
    .noc_in  (noc_in),
    .noc_out (noc_out)
  );

  // SCAN PORTS, STITCHED AFTER PLACEMENT
  assign scan_out = '0;

  // CONTROL REGISTERS
  set_t           set0;
  set_t           set1;
  logic           enable;
  logic           cmd_strobe;
  command_t       cmd_kind;
  logic [8:0]     cmd_addr;
  logic [31:0]    cmd_wdata;
  logic [3:0]     cmd_wstrb;
  logic           cmd_done;
  logic           cmd_err;
  logic [31:0]    cmd_rdata;

  logic           stopped;
  logic [1:0]     set_queued;
  logic [1:0]     set_inflight;
  logic           err_valid;
  logic [39:0]    err_addr;
  logic [1:0]     err_resp;
  logic [7:0]     queue_count;
  logic           queue_empty;
  logic [31:0]    match_count;
  logic [31:0]    tile_count;

  krh_regs u_regs (
    .clk            (ctl_clk),
    .rst            (ctl_rst),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .set0           (set0),
    .set1           (set1),
    .enable         (enable),
    .cmd_strobe     (cmd_strobe),
    .cmd_kind       (cmd_kind),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_wstrb      (cmd_wstrb),
    .cmd_done       (cmd_done),
    .cmd_err        (cmd_err),
    .cmd_rdata      (cmd_rdata),
    .core_rst       (core_rst),
    .stopped        (stopped),
    .set_used       (set_queued | set_inflight),
    .err_valid      (err_valid),
    .err_addr       (err_addr),
    .err_resp       (err_resp),
    .queue_count    (queue_count),
    .queue_empty    (queue_empty),
    .match_count    (match_count),
    .tile_count     (tile_count)
  );

  // WEIGHT STORE AND CORE COMMANDS
  logic           w_rd_en;
  logic [5:0]     w_rd_addr;
  logic [255:0]   w_rd_data;
  logic [16*24-1:0] bias1;
  logic [16*24-1:0] bias2;
  logic [4*24-1:0]  bias3;
  logic [4*16-1:0]  rq_scale;
  logic [4*6-1:0]   rq_shift;
  logic           params_valid;
  logic           copy_request;
  logic           weight_busy;
  logic           cmd_pulse;
  logic [1:0]     commit_pulse;
  logic           err_clear_pulse;

  krh_weight_store u_weights (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .cmd_strobe      (cmd_strobe),
    .cmd_kind        (cmd_kind),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_wstrb       (cmd_wstrb),
    .cmd_done        (cmd_done),
    .cmd_err         (cmd_err),
    .cmd_rdata       (cmd_rdata),
    .cmd_pulse       (cmd_pulse),
    .stopped         (stopped),
    .set_used        (set_queued | set_inflight),
    .commit_pulse    (commit_pulse),
    .err_clear_pulse (err_clear_pulse),
    .w_rd_en         (w_rd_en),
    .w_rd_addr       (w_rd_addr),
    .w_rd_data       (w_rd_data),
    .copy_request    (copy_request),
    .weight_busy     (weight_busy),
    .params_valid    (params_valid),
    .bias1           (bias1),
    .bias2           (bias2),
    .bias3           (bias3),
    .rq_scale        (rq_scale),
    .rq_shift        (rq_shift)
  );

  // FRONT END: QUEUE, TILE GATHER, AXI4 READS, TILE BUFFERS
  logic           head_valid;
  logic           head_ready;
  logic [63:0]    head_match;
  logic           head_b_slot;
  logic [3:0]     head_lx;
  logic [3:0]     head_ly;
  logic [3:0]     head_alx;
  logic [3:0]     head_aly;
  logic           head_error;
  logic           head_edge;
  logic           head_take;
  logic [1:0]     b_busy;
  logic           b_rd_en;
  logic           b_rd_slot;
  logic [7:0]     b_rd_addr;
  logic [255:0]   b_rd_data;
  logic           a_rd_en;
  logic [7:0]     a_rd_addr;
  logic [255:0]   a_rd_data;
  logic [4:0]     frame_slot;
  logic           frame_run;
  logic           front_quiet;

  krh_front u_front (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .match_in_valid  (match_in_valid),
    .match_in_ready  (match_in_ready),
    .match_in_data   (match_in_data),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .set0            (set0),
    .set1            (set1),
    .enable          (enable),
    .commit_pulse    (commit_pulse),
    .err_clear_pulse (err_clear_pulse),
    .frame_slot      (frame_slot),
    .frame_run       (frame_run),
    .head_valid      (head_valid),
    .head_ready      (head_ready),
    .head_match      (head_match),
    .head_b_slot     (head_b_slot),
    .head_lx         (head_lx),
    .head_ly         (head_ly),
    .head_alx        (head_alx),
    .head_aly        (head_aly),
    .head_error      (head_error),
    .head_edge       (head_edge),
    .head_take       (head_take),
    .b_busy          (b_busy),
    .b_rd_en         (b_rd_en),
    .b_rd_slot       (b_rd_slot),
    .b_rd_addr       (b_rd_addr),
    .b_rd_data       (b_rd_data),
    .a_rd_en         (a_rd_en),
    .a_rd_addr       (a_rd_addr),
    .a_rd_data       (a_rd_data),
    .front_quiet     (front_quiet),
    .queue_count     (queue_count),
    .queue_empty     (queue_empty),
    .set_queued      (set_queued),
    .err_valid       (err_valid),
    .err_addr        (err_addr),
    .err_resp        (err_resp),
    .tile_count      (tile_count)
  );

  // CORE: SEQUENCER, CORRELATOR, NETWORK ENGINE, OUTPUT
  krh_core #(
    .LANES (LANES)
  ) u_core (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .enable          (enable),
    .head_valid      (head_valid),
    .head_ready      (head_ready),
    .head_match      (head_match),
    .head_b_slot     (head_b_slot),
    .head_lx         (head_lx),
    .head_ly         (head_ly),
    .head_alx        (head_alx),
    .head_aly        (head_aly),
    .head_error      (head_error),
    .head_edge       (head_edge),
    .head_take       (head_take),
    .b_busy          (b_busy),
    .b_rd_en         (b_rd_en),
    .b_rd_slot       (b_rd_slot),
    .b_rd_addr       (b_rd_addr),
    .b_rd_data       (b_rd_data),
    .a_rd_en         (a_rd_en),
    .a_rd_addr       (a_rd_addr),
    .a_rd_data       (a_rd_data),
    .frame_slot      (frame_slot),
    .frame_run       (frame_run),
    .front_quiet     (front_quiet),
    .w_rd_en         (w_rd_en),
    .w_rd_addr       (w_rd_addr),
    .w_rd_data       (w_rd_data),
    .params_valid    (params_valid),
    .copy_request    (copy_request),
    .weight_busy     (weight_busy),
    .cmd_pulse       (cmd_pulse),
    .bias1           (bias1),
    .bias2           (bias2),
    .bias3           (bias3),
    .rq_scale        (rq_scale),
    .rq_shift        (rq_shift),
    .match_out_valid (match_out_valid),
    .match_out_ready (match_out_ready),
    .match_out_data  (match_out_data),
    .stopped         (stopped),
    .set_inflight    (set_inflight),
    .match_count     (match_count)
  );

endmodule
