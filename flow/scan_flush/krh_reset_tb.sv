// Resets the gate-level netlist for the minimum lengths and checks that no control output is unknown afterwards.
`timescale 1ps/10fs
module krh_reset_tb;

  parameter int CORE_RESET_CYCLES = 8;
  parameter int CHECK_CYCLES = 240;
  localparam real CLK_HALF_PS = 468.75;
  localparam int HANDSHAKE_LIMIT = 32;

  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         match_in_valid;
  wire          match_in_ready;
  logic [63:0]  match_in_data;
  wire          match_out_valid;
  logic         match_out_ready;
  wire  [63:0]  match_out_data;
  wire          m_axi_arvalid;
  logic         m_axi_arready;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  wire          m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  logic [289:0] noc_in;
  wire  [289:0] noc_out;
  logic         scan_en;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;

  krh dut (.*);

  // CLOCKS
  // ctl_clk runs at half the core rate with aligned rising edges.
  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(CLK_HALF_PS);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(CLK_HALF_PS);
      clk = 1'b0;
    end
  end

  // OUTPUT MONITOR
  // Each output is sampled at the falling edge of clk. A data output counts
  // only while its valid is high.
  localparam int SIGNALS = 14;
  string names [SIGNALS] = '{"match_in_ready", "match_out_valid", "m_axi_arvalid", "m_axi_rready",
                             "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
                             "s_axil_arready", "s_axil_rvalid", "s_axil_rresp",
                             "match_out_data", "m_axi_araddr", "s_axil_rdata"};
  string domains [SIGNALS] = '{"clk", "clk", "clk", "clk", "ctl_clk", "ctl_clk", "ctl_clk", "ctl_clk",
                               "ctl_clk", "ctl_clk", "ctl_clk", "clk", "clk", "ctl_clk"};
  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];
  int checked_cycles;
  logic checking;

  function automatic logic is_unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      logic [SIGNALS-1:0] unknown;
      unknown[0] = is_unknown(match_in_ready);
      unknown[1] = is_unknown(match_out_valid);
      unknown[2] = is_unknown(m_axi_arvalid);
      unknown[3] = is_unknown(m_axi_rready);
      unknown[4] = is_unknown(s_axil_awready);
      unknown[5] = is_unknown(s_axil_wready);
      unknown[6] = is_unknown(s_axil_bvalid);
      unknown[7] = s_axil_bvalid !== 1'b0 && is_unknown(s_axil_bresp);
      unknown[8] = is_unknown(s_axil_arready);
      unknown[9] = is_unknown(s_axil_rvalid);
      unknown[10] = s_axil_rvalid !== 1'b0 && is_unknown(s_axil_rresp);
      unknown[11] = match_out_valid !== 1'b0 && is_unknown(match_out_data);
      unknown[12] = m_axi_arvalid !== 1'b0 && (is_unknown(m_axi_araddr) || is_unknown(m_axi_arlen));
      unknown[13] = s_axil_rvalid !== 1'b0 && is_unknown(s_axil_rdata);
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = checked_cycles;
          end
          unknown_cycles[index]++;
        end
      end
      checked_cycles++;
    end
  end

  // AXI4-LITE AND MATCH TRANSFERS
  // A handshake that does not complete is counted as a failure, since an
  // unknown ready can hang it.
  int stalled;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge ctl_clk);
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < HANDSHAKE_LIMIT);
    @(negedge ctl_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    while (s_axil_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(posedge ctl_clk);
      waited++;
    end
    if (waited == HANDSHAKE_LIMIT) begin
      stalled++;
      $display("write to 0x%03h: no response", address);
    end else begin
      $display("write to 0x%03h: response %b", address, s_axil_bresp);
    end
  endtask

  task automatic axil_read(input logic [11:0] address);
    int waited;
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge ctl_clk);
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(posedge ctl_clk);
      waited++;
    end
    if (waited == HANDSHAKE_LIMIT) begin
      stalled++;
      $display("read of 0x%03h: no response", address);
    end else begin
      $display("read of 0x%03h: 0x%08h, response %b", address, s_axil_rdata, s_axil_rresp);
    end
  endtask

  task automatic offer_match(input logic [63:0] data);
    int waited;
    @(negedge clk);
    match_in_valid = 1'b1;
    match_in_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (match_in_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge clk);
    match_in_valid = 1'b0;
    if (waited == HANDSHAKE_LIMIT) begin
      stalled++;
      $display("match 0x%016h: never accepted", data);
    end else begin
      $display("match 0x%016h: accepted after %0d cycles", data, waited);
    end
  endtask

  // RESET, TRAFFIC AND REPORT
  initial begin
    int failures;
    {match_in_valid, match_in_data, match_out_ready} = '0;
    {m_axi_arready, m_axi_rvalid, m_axi_rdata, m_axi_rresp, m_axi_rlast} = '0;
    {s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wdata, s_axil_wstrb} = '0;
    {s_axil_arvalid, s_axil_araddr} = '0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    noc_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    checked_cycles = 0;
    stalled = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    // Both resets from time zero. CORE_RESET_CYCLES rising edges of clk
    // cover half as many of ctl_clk.
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    checking = 1'b1;

    repeat (16) @(posedge clk);
    axil_read(12'h004);
    axil_write(12'h000, 32'd0);
    offer_match(64'h0000_0000_0102_0304);
    axil_read(12'h004);
    while (checked_cycles < CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    $display("");
    $display("%-16s %-8s %8s %12s  result", "output", "domain", "unknown", "first cycle");
    failures = stalled;
    for (int index = 0; index < SIGNALS; index++) begin
      string first;
      string result;
      first = "-";
      result = "PASS";
      if (unknown_cycles[index] != 0) begin
        first = $sformatf("%0d", first_unknown[index]);
        result = "FAIL";
        failures++;
      end
      $display("%-16s %-8s %8d %12s  %s", names[index], domains[index], unknown_cycles[index], first, result);
    end
    $display("");
    $display("resets held for %0d clk and %0d ctl_clk rising edges, %0d clk cycles checked after release",
             CORE_RESET_CYCLES, CORE_RESET_CYCLES / 2, checked_cycles);
    $display("handshakes that did not complete: %0d", stalled);
    if (failures != 0) begin
      $display("RESET SIM FAIL");
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
