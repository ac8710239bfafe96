// Shifts a pattern file through every scan chain of the gate-level netlist and prints scan_out each cycle.
`timescale 1ns/1ps
module krh_scan_flush_tb;

  parameter int CHAINS = 24;
  localparam int MAX_CYCLES = 4096;

  logic              clk;
  logic              ctl_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             pattern_file;
  int                cycles;

  // Functional inputs idle, resets inactive
  krh dut (
    .clk             (clk),
    .ctl_clk         (ctl_clk),
    .rst_n           (1'b1),
    .ctl_rst_n       (1'b1),
    .match_in_valid  (1'b0),
    .match_in_ready  (),
    .match_in_data   (64'd0),
    .match_out_valid (),
    .match_out_ready (1'b0),
    .match_out_data  (),
    .m_axi_arvalid   (),
    .m_axi_arready   (1'b0),
    .m_axi_araddr    (),
    .m_axi_arlen     (),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (),
    .m_axi_rdata     (256'd0),
    .m_axi_rresp     (2'd0),
    .m_axi_rlast     (1'b0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (),
    .s_axil_awaddr   (12'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_bvalid   (),
    .s_axil_bready   (1'b0),
    .s_axil_bresp    (),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (),
    .s_axil_araddr   (12'd0),
    .s_axil_rvalid   (),
    .s_axil_rready   (1'b0),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .noc_in          (290'd0),
    .noc_out         (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SHIFT
  // Both clock ports carry the 100 MHz test clock. The input changes while
  // the clock is low and the output is sampled just before the rising edge,
  // so a bit sent in cycle n shows in cycle n plus the chain length.
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MAX_CYCLES) begin
      $display("FLUSH ERROR: give +patterns=FILE and +cycles=N with N at most %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, stimulus, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $display("OUT %0d %b", cycle, scan_out);
      #1;
      clk = 1'b1;
      ctl_clk = 1'b1;
      #5;
      clk = 1'b0;
      ctl_clk = 1'b0;
    end

    $display("FLUSH DONE %0d", cycles);
    $finish;
  end

endmodule
