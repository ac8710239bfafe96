// Self-checking top-level testbench of the refinement head.
`timescale 1ns / 1ps
module krh_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] ERR_ADDR_LO = 12'h00C;
  localparam logic [11:0] ERR_ADDR_HI = 12'h010;
  localparam logic [11:0] ERR_INFO = 12'h014;
  localparam logic [11:0] MATCH_COUNT = 12'h018;
  localparam logic [11:0] TILE_COUNT = 12'h01C;
  localparam logic [11:0] SET_BASE = 12'h040;
  localparam logic [11:0] WINDOW = 12'h800;

  localparam int STOPPED = 0;
  localparam int CORE_RESET = 1;
  localparam int SET0_USED = 2;
  localparam int SET1_USED = 3;
  localparam int ERROR = 4;
  localparam int QUEUE_EMPTY = 5;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  // Minimum reset lengths of the interface note, used by every reset test.
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTL_RESET_CYCLES = 4;

  localparam int SLOTS = 4;
  localparam int SLOT_SIZE = 1024;
  localparam int FRAME = 28;
  localparam int MAX_FAILURES = 20;

  // DUT PORTS
  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;
  logic match_in_valid;
  logic match_in_ready;
  logic [63:0] match_in_data;
  logic [31:0] match_in_id;
  logic match_out_valid;
  logic match_out_ready;
  logic [63:0] match_out_data;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic [289:0] noc_in;
  logic [289:0] noc_out;

  krh dut (
    .clk             (clk),
    .ctl_clk         (ctl_clk),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .match_in_valid  (match_in_valid),
    .match_in_ready  (match_in_ready),
    .match_in_data   (match_in_data),
    .match_out_valid (match_out_valid),
    .match_out_ready (match_out_ready),
    .match_out_data  (match_out_data),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .noc_in          (noc_in),
    .noc_out         (noc_out),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  krh_tb_match_source u_source (
    .clk   (clk),
    .valid (match_in_valid),
    .ready (match_in_ready),
    .data  (match_in_data),
    .id    (match_in_id)
  );

  krh_tb_match_checker u_checker (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (match_in_valid),
    .in_ready  (match_in_ready),
    .in_id     (match_in_id),
    .out_valid (match_out_valid),
    .out_ready (match_out_ready),
    .out_data  (match_out_data)
  );

  krh_tb_axi_slave u_slave (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  krh_tb_axil_master u_lite (
    .clk     (ctl_clk),
    .rst_n   (ctl_rst_n),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .awaddr  (s_axil_awaddr),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .bresp   (s_axil_bresp),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .araddr  (s_axil_araddr),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp)
  );

  // RUN SETTINGS
  string test = "full_rate";
  int seed = 1;
  real period_ns = 0.9375;
  real drive_ns = 0.0;
  real sample_ns = 0.0;
  real ctl_sample_ns = 0.0;
  longint watchdog_cycles = 400000;

  // CLOCKS
  // ctl_clk toggles on every rising edge of clk, so its rising edges stay aligned.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  event core_drive;
  event core_sample;
  event ctl_drive;
  event ctl_sample;
  longint cycle = 0;
  longint ctl_cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    #(drive_ns);
    ->core_drive;
    #(sample_ns - drive_ns);
    ->core_sample;
  end

  always @(posedge ctl_clk) begin
    ctl_cycle = ctl_cycle + 1;
    #(drive_ns);
    ->ctl_drive;
    #(ctl_sample_ns - drive_ns);
    ->ctl_sample;
  end

  // FAILURES
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL: %s (test %s, %0t ns, cycle %0d)", message, test, $realtime, cycle);
  endfunction

  function automatic int total_failures();
    return failures + u_checker.failures + u_slave.failures + u_lite.failures;
  endfunction

  task automatic finish_run();
    int total;
    repeat (4) @(core_drive);
    total = total_failures();
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in test %s", total, test);
    $finish;
  endtask

  task automatic abandon(input string message);
    fail(message);
    finish_run();
  endtask

  always @(core_sample) begin
    if (total_failures() >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", total_failures());
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog expired after %0d cycles in test %s", cycle, test);
      $finish;
    end
  end

  // CORE DOMAIN PORT CHECKS
  // Bit i of a history is the port reset at the sample i cycles back. The logic
  // sees a reset two cycles after the port, and ports stay closed one cycle more.
  logic [4:0] core_history = 5'b11111;
  logic [4:0] ctl_history = 5'b11111;
  bit monitors_on = 0;
  bit idle_watch = 0;
  bit ready_statistics = 0;
  int ready_cycles = 0;
  int ready_low_cycles = 0;
  logic [289:0] noc_previous [2];
  int noc_samples = 0;
  bit noc_random = 0;
  bit fill_watch = 0;
  int fill_low_cycles = 0;
  longint fill_low_last = 0;
  bit enable_off = 0;
  longint enable_off_cycle = 0;
  bit arvalid_previous = 0;
  bit ar_taken_previous = 0;

  always @(core_sample) begin
    core_history = {core_history[3:0], !rst_n};
    if (monitors_on) begin
      if (core_history[2] || core_history[3]) begin
        if (match_in_ready) fail($sformatf("match_in_ready high while the core port is closed by reset (reset history %b)", core_history));
        if (match_out_valid) fail($sformatf("match_out_valid high while the core port is closed by reset (reset history %b)", core_history));
        if (m_axi_arvalid) fail($sformatf("m_axi_arvalid high while the core port is closed by reset (reset history %b)", core_history));
      end
      if (core_history[2] && !m_axi_rready) fail("m_axi_rready low while the core domain is in reset");
      if (core_history[4:2] == 3'b100 && !match_in_ready)
        fail("match_in_ready low in the first open cycle after a core reset");
    end

    if (idle_watch) begin
      if (match_out_valid) fail("result offered while idle");
      if (m_axi_arvalid) fail("read burst requested while idle");
      if (!match_in_ready) fail("match_in_ready low while idle");
    end

    if (ready_statistics) begin
      ready_cycles++;
      if (!match_in_ready && u_source.accepted - u_checker.received < 120) ready_low_cycles++;
    end

    if (fill_watch && !match_in_ready && u_source.accepted < 120) begin
      if (fill_low_cycles > 0 && cycle - fill_low_last < 4)
        fail($sformatf("match_in_ready low %0d cycles after its last low cycle while stopped", cycle - fill_low_last));
      fill_low_cycles++;
      fill_low_last = cycle;
    end

    if (enable_off && cycle > enable_off_cycle && m_axi_arvalid && (!arvalid_previous || ar_taken_previous))
      fail($sformatf("burst to %h requested %0d cycles after ENABLE fell", m_axi_araddr, cycle - enable_off_cycle + 1));
    arvalid_previous = m_axi_arvalid;
    ar_taken_previous = m_axi_arvalid && m_axi_arready;

    if (noc_samples >= 2 && noc_out !== noc_previous[1])
      fail($sformatf("noc_out %h differs from noc_in two cycles before, %h", noc_out, noc_previous[1]));
    noc_previous[1] = noc_previous[0];
    noc_previous[0] = noc_in;
    noc_samples++;
  end

  // BURST TRACE
  bit verbose = 0;
  int traced_outstanding = 0;

  always @(core_sample) begin
    if (verbose && u_slave.outstanding() != traced_outstanding) begin
      traced_outstanding = u_slave.outstanding();
      $display("cycle %0d: %0d bursts outstanding, %0d accepted, %0d results",
               cycle, traced_outstanding, u_source.accepted, u_checker.received);
    end
  end

  always @(core_drive) begin
    if (noc_random) begin
      for (int i = 0; i < 9; i++) noc_in[32*i +: 32] = $urandom();
      noc_in[289:288] = 2'($urandom());
    end
  end

  // CONTROL DOMAIN PORT CHECKS
  always @(ctl_sample) begin
    ctl_history = {ctl_history[3:0], !ctl_rst_n};
    // A CTRL write is taken at the coming edge, and the core sees the new
    // ENABLE in the clk cycle after it. Only a burst decided before that edge
    // may still appear in that cycle.
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready && s_axil_awaddr == CTRL && s_axil_wstrb[0]) begin
      if (s_axil_wdata[0]) begin
        enable_off = 0;
      end else if (!enable_off) begin
        enable_off = 1;
        enable_off_cycle = cycle + 1;
      end
    end
    if (monitors_on && (ctl_history[2] || ctl_history[3])) begin
      if (s_axil_awready) fail($sformatf("s_axil_awready high while the control port is closed by reset (reset history %b)", ctl_history));
      if (s_axil_wready) fail($sformatf("s_axil_wready high while the control port is closed by reset (reset history %b)", ctl_history));
      if (s_axil_arready) fail($sformatf("s_axil_arready high while the control port is closed by reset (reset history %b)", ctl_history));
      if (s_axil_bvalid) fail($sformatf("s_axil_bvalid high while the control port is closed by reset (reset history %b)", ctl_history));
      if (s_axil_rvalid) fail($sformatf("s_axil_rvalid high while the control port is closed by reset (reset history %b)", ctl_history));
    end
  end

  // CASES
  string case_name [SLOTS];
  logic [39:0] case_counts [SLOTS][5];
  logic [43:0] case_regs [SLOTS][64];
  logic [255:0] case_weights [SLOTS][64];
  logic [63:0] case_matches [SLOTS][SLOT_SIZE];
  logic [63:0] case_expected [SLOTS][SLOT_SIZE];
  int case_register_count [SLOTS];
  int case_line_count [SLOTS];
  int case_match_count [SLOTS];

  logic [39:0] file_counts [5];
  logic [43:0] file_regs [64];
  logic [255:0] file_weights [64];
  logic [63:0] file_words [SLOT_SIZE];

  function automatic string case_path(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input int slot, input string name);
    string path;
    case_name[slot] = name;
    case_register_count[slot] = 0;
    case_line_count[slot] = 0;
    case_match_count[slot] = 0;
    foreach (file_counts[i]) file_counts[i] = '1;
    foreach (file_regs[i]) file_regs[i] = '1;
    foreach (file_weights[i]) file_weights[i] = '1;

    path = case_path(name, "counts.hex");
    if (!readable(path)) abandon($sformatf("cannot read %s", path));
    $readmemh(path, file_counts);
    foreach (file_counts[i]) begin
      if (file_counts[i] === '1) abandon($sformatf("%s holds fewer than 5 counts", path));
      case_counts[slot][i] = file_counts[i];
    end
    case_register_count[slot] = int'(file_counts[0]);
    case_line_count[slot] = int'(file_counts[1]);
    case_match_count[slot] = int'(file_counts[2]);
    if (case_register_count[slot] > 64 || case_line_count[slot] > 65536 || case_line_count[slot] < 1
        || case_match_count[slot] > SLOT_SIZE || case_match_count[slot] < 1)
      abandon($sformatf("%s gives counts out of range", path));

    path = case_path(name, "regs.hex");
    if (!readable(path)) abandon($sformatf("cannot read %s", path));
    $readmemh(path, file_regs);
    for (int i = 0; i < case_register_count[slot]; i++) begin
      if (file_regs[i] === '1) abandon($sformatf("%s holds fewer than %0d writes", path, case_register_count[slot]));
      case_regs[slot][i] = file_regs[i];
    end

    path = case_path(name, "weights.hex");
    if (!readable(path)) abandon($sformatf("cannot read %s", path));
    $readmemh(path, file_weights);
    if (file_weights[63] === '1) abandon($sformatf("%s holds fewer than 64 words", path));
    foreach (file_weights[i]) case_weights[slot][i] = file_weights[i];

    path = case_path(name, "matches.hex");
    if (!readable(path)) abandon($sformatf("cannot read %s", path));
    foreach (file_words[i]) file_words[i] = '1;
    $readmemh(path, file_words);
    if (file_words[case_match_count[slot] - 1] === '1) abandon($sformatf("%s holds too few matches", path));
    foreach (file_words[i]) case_matches[slot][i] = file_words[i];

    path = case_path(name, "expected.hex");
    if (!readable(path)) abandon($sformatf("cannot read %s", path));
    foreach (file_words[i]) file_words[i] = '1;
    $readmemh(path, file_words);
    if (file_words[case_match_count[slot] - 1] === '1) abandon($sformatf("%s holds too few results", path));
    for (int i = 0; i < SLOT_SIZE; i++) begin
      case_expected[slot][i] = file_words[i];
      u_checker.expected[slot * SLOT_SIZE + i] = file_words[i];
    end

    path = case_path(name, "memory.hex");
    if (!readable(path)) abandon($sformatf("cannot read %s", path));
    $display("loaded case %s into slot %0d: %0d register writes, %0d memory lines, %0d matches",
             name, slot, case_register_count[slot], case_line_count[slot], case_match_count[slot]);
  endtask

  task automatic use_memory(input int slot);
    u_slave.load(case_path(case_name[slot], "memory.hex"), case_line_count[slot], case_counts[slot][3], case_counts[slot][4]);
  endtask

  function automatic bit weights_equal(input int first, input int second);
    for (int w = 0; w < 64; w++) begin
      if (word_used(w) && case_weights[first][w] !== case_weights[second][w]) return 0;
    end
    return 1;
  endfunction

  // Words 25 to 31 and 38 to 63 hold nothing that the head uses.
  function automatic bit word_used(input int w);
    return w <= 24 || (w >= 32 && w <= 37);
  endfunction

  // REGISTER ACCESS
  logic [31:0] set_shadow [2][8];
  logic [255:0] weight_shadow [64];
  bit weight_known [64];

  function automatic void clear_set_shadow();
    for (int s = 0; s < 2; s++) for (int r = 0; r < 8; r++) set_shadow[s][r] = '0;
  endfunction

  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, output int resp);
    u_lite.write(addr, data, strobe, 0, resp);
    if (resp == OKAY && addr >= SET_BASE && addr < SET_BASE + 12'h040) begin
      int set;
      int index;
      set = int'(addr) / 32 - int'(SET_BASE) / 32;
      index = int'(addr[4:2]);
      for (int b = 0; b < 4; b++) if (strobe[b]) set_shadow[set][index][8*b +: 8] = data[8*b +: 8];
    end
    if (resp == OKAY && addr >= WINDOW) begin
      int word;
      int lane;
      word = int'(addr[10:5]);
      lane = int'(addr[4:2]);
      for (int b = 0; b < 4; b++) if (strobe[b]) weight_shadow[word][32*lane + 8*b +: 8] = data[8*b +: 8];
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    lite_write(addr, data, 4'hF, resp);
    if (resp != OKAY) fail($sformatf("write of %h to register %h answered %0d, not OKAY", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    int resp;
    u_lite.read(addr, 0, value, resp);
    if (resp != OKAY) fail($sformatf("read of register %h answered %0d, not OKAY", addr, resp));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
  endtask

  task automatic wait_stopped(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 4000; poll++) begin
      read_status(status);
      if (status[STOPPED]) return;
    end
    abandon($sformatf("STATUS.STOPPED never read 1 (%s)", what));
  endtask

  function automatic logic [11:0] window_addr(input int word, input int lane);
    return WINDOW + 12'(32 * word + 4 * lane);
  endfunction

  task automatic window_write(input int word, input int lane, input logic [31:0] data, output int resp);
    lite_write(window_addr(word, lane), data, 4'hF, resp);
  endtask

  task automatic window_read(input int word, input int lane, output logic [31:0] data, output int resp);
    u_lite.read(window_addr(word, lane), 0, data, resp);
  endtask

  task automatic load_weights(input int slot);
    int resp;
    for (int w = 0; w < 64; w++) begin
      if (!word_used(w)) continue;
      for (int lane = 0; lane < 8; lane++) begin
        window_write(w, lane, case_weights[slot][w][32*lane +: 32], resp);
        if (resp != OKAY) fail($sformatf("weight write to word %0d lane %0d answered %0d while stopped", w, lane, resp));
      end
      weight_known[w] = 1;
    end
  endtask

  task automatic check_weight_word(input int w, input string what);
    logic [31:0] data;
    int resp;
    if (!weight_known[w]) return;
    for (int lane = 0; lane < 8; lane++) begin
      window_read(w, lane, data, resp);
      if (resp != OKAY) fail($sformatf("%s: window read of word %0d lane %0d answered %0d while stopped", what, w, lane, resp));
      else if (data !== weight_shadow[w][32*lane +: 32])
        fail($sformatf("%s: weight word %0d lane %0d reads %h, expected %h", what, w, lane, data, weight_shadow[w][32*lane +: 32]));
    end
  endtask

  task automatic program_registers(input int slot, input int only_set);
    for (int i = 0; i < case_register_count[slot]; i++) begin
      logic [11:0] addr;
      addr = case_regs[slot][i][43:32];
      if (only_set >= 0 && (addr < SET_BASE + 12'(32 * only_set) || addr >= SET_BASE + 12'(32 * only_set + 32))) continue;
      reg_write(addr, case_regs[slot][i][31:0]);
    end
    update_maps();
  endtask

  // The slave flags any beat outside the maps last programmed.
  function automatic void update_maps();
    for (int s = 0; s < 2; s++) begin
      logic [39:0] base_a;
      logic [39:0] base_b;
      int width;
      int height;
      longint pitch;
      base_a = {set_shadow[s][1][7:0], set_shadow[s][0][31:5], 5'd0};
      base_b = {set_shadow[s][3][7:0], set_shadow[s][2][31:5], 5'd0};
      width = int'(set_shadow[s][4][9:0]) + 1;
      height = int'(set_shadow[s][4][25:16]) + 1;
      pitch = longint'({set_shadow[s][5][23:5], 5'd0});
      if (pitch == 0) width = 0;
      u_slave.set_map(2 * s, base_a, width, height, pitch);
      u_slave.set_map(2 * s + 1, base_b, width, height, pitch);
    end
    u_slave.map_check = 1;
  endfunction

  // MATCH TRAFFIC
  task automatic send(input int slot, input int first, input int count);
    for (int i = first; i < first + count && i < case_match_count[slot]; i++)
      u_source.push(case_matches[slot][i], 32'(slot * SLOT_SIZE + i));
  endtask

  task automatic wait_drained(input int limit, input string what);
    longint start;
    start = cycle;
    while (u_source.waiting() > 0 || match_in_valid || u_checker.outstanding() > 0) begin
      @(core_drive);
      if (cycle - start > longint'(limit))
        abandon($sformatf("%s: %0d matches unsent and %0d results missing after %0d cycles",
                          what, u_source.waiting(), u_checker.outstanding(), limit));
    end
  endtask

  task automatic wait_results(input int count, input int limit, input string what);
    longint start;
    start = cycle;
    while (u_checker.received < count) begin
      @(core_drive);
      if (cycle - start > longint'(limit))
        abandon($sformatf("%s: %0d of %0d results after %0d cycles", what, u_checker.received, count, limit));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(core_drive);
  endtask

  function automatic logic [63:0] match_of(input int tag);
    return case_matches[tag / SLOT_SIZE][tag % SLOT_SIZE];
  endfunction

  function automatic logic [63:0] tile_key(input logic [63:0] match);
    return {23'd0, match[63], 10'(match[9:0] / 16), 10'(match[19:10] / 16), 10'(match[29:20] / 12), 10'(match[39:30] / 12)};
  endfunction

  // Cycles per result over the longest stretch of results that share one tile
  // pair, leaving out its first four, where a tile may still be loading.
  function automatic real resident_rate(input int first_result, output int intervals);
    int best_start;
    int best_length;
    int start;
    int results;
    best_start = first_result;
    best_length = 0;
    start = first_result;
    results = u_checker.result_id.size();
    for (int i = first_result; i <= results; i++) begin
      if (i == results || tile_key(match_of(u_checker.result_id[i])) != tile_key(match_of(u_checker.result_id[start]))) begin
        if (i - start > best_length) begin
          best_length = i - start;
          best_start = start;
        end
        start = i;
      end
    end
    intervals = best_length - 5;
    if (intervals < 1) return 0.0;
    return real'(u_checker.result_cycle[best_start + best_length - 1] - u_checker.result_cycle[best_start + 4]) / real'(intervals);
  endfunction

  // RESETS
  task automatic core_reset(input int cycles);
    @(core_drive);
    rst_n = 1'b0;
    repeat (2) @(core_drive);
    u_checker.flush();
    repeat (cycles - 2) @(core_drive);
    rst_n = 1'b1;
  endtask

  // The probe read is offered while the port is closed and must be taken
  // only once the port opens, returning CTRL at its reset value.
  task automatic ctl_reset(input int cycles, input bit probe);
    @(ctl_drive);
    ctl_rst_n = 1'b0;
    clear_set_shadow();
    fork
      begin
        repeat (cycles) @(ctl_drive);
        ctl_rst_n = 1'b1;
      end
      begin
        if (probe) begin
          logic [31:0] value;
          int resp;
          repeat (2) @(ctl_drive);
          u_lite.read(CTRL, 1, value, resp);
          if (resp != OKAY || value !== 32'd0)
            fail($sformatf("read of CTRL offered through a control reset answered %0d with %h", resp, value));
        end
      end
    join
  endtask

  task automatic both_reset(input int cycles);
    @(core_drive);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    clear_set_shadow();
    repeat (2) @(core_drive);
    u_checker.flush();
    u_source.abort();
    repeat (cycles - 2) @(core_drive);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
  endtask

  task automatic check_reset_state(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[CORE_RESET]) fail($sformatf("%s: STATUS.CORE_RESET still 1", what));
    if (!status[QUEUE_EMPTY] || status[15:8] != 8'd0) fail($sformatf("%s: queue not empty, STATUS %h", what, status));
    if (status[SET0_USED] || status[SET1_USED]) fail($sformatf("%s: a set reads used, STATUS %h", what, status));
    if (status[ERROR]) fail($sformatf("%s: STATUS.ERROR set", what));
    expect_register(MATCH_COUNT, '1, '0, what);
    expect_register(TILE_COUNT, '1, '0, what);
    expect_register(ERR_INFO, '1, '0, what);
  endtask

  // BRING-UP
  task automatic start_up(input int slot, input bit enable);
    use_memory(slot);
    program_registers(slot, -1);
    wait_stopped("before the weight load");
    load_weights(slot);
    if (enable) reg_write(CTRL, 32'd1);
  endtask

  task automatic print_window(input string edge_name);
    $display("FIGURE power_window_%s_ns %0d", edge_name, longint'($realtime));
  endtask

  // FULL RATE
  task automatic test_full_rate();
    int intervals;
    real rate;
    logic [31:0] count;
    load_case(0, "resident_a");
    start_up(0, 1);
    wait_cycles(20);
    print_window("start");
    send(0, 0, case_match_count[0]);
    wait_drained(case_match_count[0] * 200 + 20000, "full rate");
    print_window("end");
    rate = resident_rate(0, intervals);
    $display("cycles per match %0.2f over %0d results with tiles resident", rate, intervals);
    if (intervals < 64) fail($sformatf("only %0d consecutive results with tiles resident, at least 64 needed", intervals));
    $display("FIGURE cycles_per_match %0.2f", rate);
    reg_read(MATCH_COUNT, count);
    if (count != 32'(case_match_count[0])) fail($sformatf("MATCH_COUNT reads %0d after %0d results", count, case_match_count[0]));
    expect_register(STATUS, 32'h0000_FF3D, 32'h0000_0021, "after the full-rate run");
  endtask

  // QUARTER RATE
  task automatic test_quarter_rate();
    int count;
    load_case(0, "resident_a");
    start_up(0, 1);
    count = case_match_count[0] < 128 ? case_match_count[0] : 128;
    u_source.mode = u_source.INTERVAL;
    u_source.interval = 4 * FRAME;
    wait_cycles(20);
    print_window("start");
    send(0, 0, count);
    wait_drained(count * 4 * FRAME + 20000, "quarter rate");
    print_window("end");
  endtask

  // IDLE
  task automatic test_idle();
    logic [31:0] status;
    load_case(0, "resident_a");
    start_up(0, 1);
    send(0, 0, 8);
    wait_drained(20000, "before idle");
    read_status(status);
    if (!status[STOPPED] || !status[QUEUE_EMPTY] || status[SET0_USED] || status[SET1_USED])
      fail($sformatf("STATUS %h at the start of the idle stretch", status));
    wait_cycles(50);
    idle_watch = 1;
    print_window("start");
    wait_cycles(10000);
    print_window("end");
    idle_watch = 0;
    read_status(status);
    if (!status[STOPPED] || !status[QUEUE_EMPTY]) fail($sformatf("STATUS %h at the end of the idle stretch", status));
    expect_register(CTRL, 32'h1, 32'h1, "after idle");
    send(0, 8, 8);
    wait_drained(20000, "after idle");

    // A match offered in each cycle around the closing of the head's clock
    // gate, which follows the last result by a few cycles. An accepted match
    // must never be lost as the gate closes.
    for (int gap = 0; gap < 40; gap++) begin
      send(0, 16 + gap, 1);
      wait_drained(4000, "closing sweep");
      wait_cycles(gap);
    end
  endtask

  // BURSTS
  task automatic test_bursts();
    int intervals;
    int next;
    int first_result;
    real full;
    real burst;
    real allowed;
    load_case(0, "resident_a");
    start_up(0, 1);
    send(0, 0, case_match_count[0]);
    wait_drained(case_match_count[0] * 200 + 20000, "bursts, full-rate pass");
    full = resident_rate(0, intervals);
    $display("full rate %0.2f cycles per match over %0d results", full, intervals);

    first_result = u_checker.received;
    ready_statistics = 1;
    next = 24;
    send(0, 0, next);
    while (next < case_match_count[0]) begin
      int length;
      length = $urandom_range(40, 16);
      send(0, next, length);
      next += length;
      wait_cycles(length * FRAME);
    end
    wait_drained(case_match_count[0] * 200 + 20000, "bursts");
    ready_statistics = 0;
    burst = resident_rate(first_result, intervals);
    $display("bursts %0.2f cycles per match over %0d results; match_in_ready low %0d of %0d cycles",
             burst, intervals, ready_low_cycles, ready_cycles);
    if (intervals < 64) fail($sformatf("only %0d consecutive burst results with tiles resident", intervals));
    allowed = (full > real'(FRAME) ? full : real'(FRAME)) * 1.05;
    if (burst > allowed) fail($sformatf("bursts give %0.2f cycles per match, above %0.2f", burst, allowed));
    if (ready_low_cycles > ready_cycles * 2 / FRAME + 4)
      fail($sformatf("match_in_ready low in %0d of %0d cycles, more than two read slots per frame", ready_low_cycles, ready_cycles));
  endtask

  // PAIR SWITCH
  task automatic test_pair_switch();
    logic [31:0] status;
    int resp;
    int mixed;
    bit tried;
    load_case(0, "mixed");
    load_case(1, "pair_p");
    load_case(2, "pair_q");
    start_up(0, 1);

    // both sets queued at once
    mixed = case_match_count[0] < 200 ? case_match_count[0] : 200;
    send(0, 0, mixed);
    tried = 0;
    while (!tried && u_checker.received < mixed - 40) begin
      read_status(status);
      if (status[SET1_USED] && status[SET0_USED] && !status[STOPPED] && status[15:8] > 8'd40) begin
        lite_write(COMMIT, 32'd2, 4'hF, resp);
        if (resp != SLVERR) fail($sformatf("COMMIT of a used set while running answered %0d, not SLVERR", resp));
        lite_write(COMMIT, 32'd1, 4'hF, resp);
        if (resp != SLVERR) fail($sformatf("COMMIT of a used set while running answered %0d, not SLVERR", resp));
        tried = 1;
      end
    end
    if (!tried) fail("no moment with both sets used and the queue deep, COMMIT refusal not tested");
    wait_drained(mixed * 800 + 40000, "mixed");
    read_status(status);
    if (status[SET0_USED] || status[SET1_USED]) fail($sformatf("a set reads used after the drain, STATUS %h", status));

    // pair p on set 0
    wait_stopped("before pair p");
    if (!weights_equal(0, 1)) load_weights(1);
    program_registers(1, 0);
    lite_write(COMMIT, 32'd1, 4'hF, resp);
    if (resp != OKAY) fail($sformatf("COMMIT of an unused set answered %0d, not OKAY", resp));
    use_memory(1);
    send(1, 0, case_match_count[1]);
    wait_drained(case_match_count[1] * 800 + 20000, "pair p");

    // pair q at the same addresses
    wait_stopped("before pair q");
    if (!weights_equal(1, 2)) load_weights(2);
    use_memory(2);
    program_registers(2, 0);
    lite_write(COMMIT, 32'd1, 4'hF, resp);
    if (resp != OKAY) fail($sformatf("COMMIT of set 0 after the rewrite answered %0d, not OKAY", resp));
    send(2, 0, case_match_count[2]);
    wait_drained(case_match_count[2] * 800 + 20000, "pair q");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    logic [31:0] status;
    int total;
    load_case(0, "resident_a");
    start_up(0, 0);
    total = case_match_count[0];

    // a full queue takes exactly 128 matches
    fill_watch = 1;
    send(0, 0, 130);
    wait_cycles(400);
    fill_watch = 0;
    if (fill_low_cycles != 2)
      fail($sformatf("match_in_ready low in %0d cycles while a stopped head filled its registers, not 2", fill_low_cycles));
    if (u_source.accepted != 128) fail($sformatf("queue took %0d matches with ENABLE 0, not 128", u_source.accepted));
    if (match_in_ready) fail("match_in_ready high with 128 matches queued");
    read_status(status);
    if (status[15:8] != 8'h80 || status[QUEUE_EMPTY]) fail($sformatf("STATUS %h with 128 matches queued", status));
    if (!status[SET0_USED] || status[SET1_USED]) fail($sformatf("set usage wrong in STATUS %h with set 0 queued", status));
    if (!status[STOPPED]) fail($sformatf("STATUS %h does not read stopped with ENABLE 0", status));

    u_checker.ready_mode = u_checker.RANDOM;
    u_checker.ready_percent = 40;
    reg_write(CTRL, 32'd1);
    send(0, 130, total - 130);
    wait_results(128, 128 * 400, "random back-pressure");
    u_checker.ready_mode = u_checker.STRETCHES;
    u_checker.low_min = 150;
    u_checker.low_max = 700;
    u_checker.high_min = 1;
    u_checker.high_max = 6;
    wait_drained(total * 600 + 40000, "long back-pressure");
    u_checker.ready_mode = u_checker.ALWAYS;
    wait_cycles(300);
    if (u_checker.received != total) fail($sformatf("%0d results for %0d matches", u_checker.received, total));
  endtask

  // STOP AND RESTART
  task automatic test_stop_restart();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] queued;
    int resp;
    int accepted;
    int okay_count;
    int refused_count;
    load_case(0, "resident_a");
    load_case(1, "resident_b");
    start_up(0, 1);
    send(0, 0, case_match_count[0]);
    wait_results(40, 40000, "before the refused window access");

    // window access while running
    read_status(status);
    if (status[STOPPED]) fail("STATUS.STOPPED reads 1 with matches queued and ENABLE 1");
    window_write(0, 0, ~case_weights[0][0][31:0], resp);
    if (resp != SLVERR) fail($sformatf("window write while running answered %0d, not SLVERR", resp));
    window_read(1, 2, data, resp);
    if (resp != SLVERR || data !== 32'd0) fail($sformatf("window read while running answered %0d with %h", resp, data));

    // stop in mid-stream
    wait_results(100, 40000, "before the stop");
    reg_write(CTRL, 32'd0);
    wait_stopped("after ENABLE fell");
    reg_read(MATCH_COUNT, count);
    wait_results(int'(count), 2000, "results before the stop");
    wait_cycles(300);
    if (u_checker.received != int'(count))
      fail($sformatf("%0d results arrived while stopped, MATCH_COUNT read %0d", u_checker.received, count));
    accepted = u_source.accepted;
    reg_read(STATUS, status);
    queued = 32'(status[15:8]);
    if (queued == 32'h80 && status[QUEUE_EMPTY]) fail("STATUS.QUEUE_EMPTY with 128 queued");
    if (int'(queued) != accepted - int'(count) && !(queued == 32'h80 && accepted - int'(count) == 128))
      fail($sformatf("QUEUE_COUNT %0d while stopped, %0d accepted and %0d finished", queued, accepted, count));
    u_checker.retarget(0, 1);

    check_weight_word(0, "after the refused write");
    load_weights(1);
    check_weight_word(0, "after the weight rewrite");
    check_weight_word(24, "after the weight rewrite");
    check_weight_word(32, "after the weight rewrite");
    check_weight_word(37, "after the weight rewrite");
    reg_write(CTRL, 32'd1);
    wait_drained(case_match_count[0] * 200 + 20000, "after the restart");

    // window accesses racing a restart
    okay_count = 0;
    refused_count = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int offset;
      int word;
      int lane;
      logic [31:0] value;
      logic [31:0] old_value;
      bit is_write;
      reg_write(CTRL, 32'd0);
      wait_stopped("before a racing access");
      is_write = (trial % 2 == 0);
      offset = (trial / 2) * 2 - 4;
      lane = trial % 8;
      word = is_write ? 40 + trial / 2 : (trial * 7) % 25;
      if (is_write && !weight_known[word]) begin
        for (int index = 0; index < 8; index++) begin
          window_write(word, index, 32'h0, resp);
          if (resp != OKAY) fail($sformatf("window write while stopped answered %0d", resp));
        end
        weight_known[word] = 1;
      end
      old_value = weight_shadow[word][32*lane +: 32];
      value = $urandom();
      fork
        begin
          if (offset < 0) wait_cycles(-offset);
          if (is_write) begin
            reg_write(CTRL, 32'd1);
            window_write(word, lane, value, resp);
          end else begin
            fork
              reg_write(CTRL, 32'd1);
              window_read(word, lane, data, resp);
            join
          end
        end
        begin
          if (offset > 0) wait_cycles(offset);
          send(1, trial, 1);
        end
      join
      if (resp == OKAY) okay_count++;
      else if (resp == SLVERR) refused_count++;
      else fail($sformatf("racing window access answered %0d", resp));
      if (!is_write && resp == OKAY && data !== old_value)
        fail($sformatf("racing window read of word %0d lane %0d gave %h, expected %h", word, lane, data, old_value));
      if (!is_write && resp == SLVERR && data !== 32'd0)
        fail($sformatf("refused racing window read gave %h, not zero", data));
      wait_drained(20000, "racing access");
      reg_write(CTRL, 32'd0);
      wait_stopped("after a racing access");
      if (is_write) begin
        window_read(word, lane, data, resp);
        if (resp != OKAY) fail($sformatf("window read while stopped answered %0d", resp));
        else if (data !== weight_shadow[word][32*lane +: 32])
          fail($sformatf("racing window write answered %0d but word %0d lane %0d reads %h, expected %h",
                         resp == OKAY ? 0 : 2, word, lane, data, weight_shadow[word][32*lane +: 32]));
      end
    end
    $display("racing window accesses: %0d accepted, %0d refused", okay_count, refused_count);
    check_weight_word(0, "after the racing accesses");

    // ENABLE falling in tile loads
    // Each rise of ENABLE invalidates the tags, so every trial starts a load.
    // The write that clears ENABLE lands at a different point of it each time.
    send(1, 16, 64);
    for (int trial = 0; trial < 24; trial++) begin
      longint start;
      u_slave.arready_percent = (trial % 3 == 0) ? 100 : 50 + 10 * (trial % 4);
      u_slave.rvalid_percent = (trial % 2 == 0) ? 100 : 70;
      reg_write(CTRL, 32'd1);
      start = cycle;
      while (!m_axi_arvalid) begin
        @(core_drive);
        if (cycle - start > 4000) abandon("no tile load after ENABLE rose");
      end
      wait_cycles(trial * 2 + trial / 12);
      reg_write(CTRL, 32'd0);
      wait_stopped("after ENABLE fell in a tile load");
    end
    u_slave.arready_percent = 100;
    u_slave.rvalid_percent = 100;
    reg_write(CTRL, 32'd1);
    wait_drained(80 * 800 + 20000, "after the stops in tile loads");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] data;
    int resp;
    int okay_count;
    int refused_count;
    bit same_weights;
    load_case(0, "resident_a");
    load_case(1, "pair_p");
    load_case(2, "pair_q");
    noc_random = 1;
    start_up(0, 1);

    // mid-burst with random back-pressure
    u_checker.ready_mode = u_checker.RANDOM;
    u_checker.ready_percent = 70;
    send(0, 0, case_match_count[0]);
    wait_results(40, 40000, "before the core reset in a burst");
    wait_cycles($urandom_range(FRAME - 1, 0));
    core_reset(CORE_RESET_CYCLES);
    wait_drained(case_match_count[0] * 300 + 20000, "after the core reset in a burst");
    u_checker.ready_mode = u_checker.ALWAYS;
    if (u_checker.flushed == 0) fail("the core reset in a burst removed no match in flight");

    // window accesses cut off by a core reset
    reg_write(CTRL, 32'd0);
    wait_stopped("before the window accesses");
    okay_count = 0;
    refused_count = 0;
    for (int offset = 0; offset < 12; offset++) begin
      int word;
      logic [31:0] value;
      word = 40 + offset % 8;
      value = $urandom();
      if (!weight_known[word]) begin
        for (int lane = 0; lane < 8; lane++) window_write(word, lane, 32'h0, resp);
        weight_known[word] = 1;
      end
      fork
        window_write(word, offset % 8, value, resp);
        begin
          wait_cycles(offset);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (resp == OKAY) okay_count++;
      else if (resp == SLVERR) refused_count++;
      else fail($sformatf("window write cut by a core reset answered %0d", resp));
      wait_stopped("after a core reset");
      check_weight_word(word, "after a window write cut by a core reset");
    end
    for (int offset = 0; offset < 12; offset++) begin
      fork
        window_read(offset, offset % 8, data, resp);
        begin
          wait_cycles(offset);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      if (resp == OKAY) begin
        okay_count++;
        if (data !== weight_shadow[offset][32*(offset % 8) +: 32])
          fail($sformatf("window read cut by a core reset gave %h, expected %h", data, weight_shadow[offset][32*(offset % 8) +: 32]));
      end else if (resp == SLVERR) refused_count++;
      else fail($sformatf("window read cut by a core reset answered %0d", resp));
      wait_stopped("after a core reset");
    end
    $display("window accesses meeting a core reset: %0d accepted, %0d refused", okay_count, refused_count);

    // accesses while the core domain is held in reset
    @(core_drive);
    rst_n = 1'b0;
    u_checker.flush();
    wait_cycles(6);
    read_status(status);
    if (!status[CORE_RESET]) fail($sformatf("STATUS.CORE_RESET reads 0 in a core reset, STATUS %h", status));
    window_write(44, 1, 32'hA5A5_0F0F, resp);
    if (resp != SLVERR) fail($sformatf("window write during a core reset answered %0d, not SLVERR", resp));
    window_read(0, 0, data, resp);
    if (resp != SLVERR) fail($sformatf("window read during a core reset answered %0d, not SLVERR", resp));
    lite_write(COMMIT, 32'd1, 4'hF, resp);
    if (resp != SLVERR) fail($sformatf("COMMIT during a core reset answered %0d, not SLVERR", resp));
    @(core_drive);
    rst_n = 1'b1;
    wait_stopped("after the long core reset");
    check_reset_state("after a core reset");
    for (int w = 0; w < 64; w++) check_weight_word(w, "after the core resets");
    expect_register(CTRL, '1, 32'd0, "after the core resets");
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 6; r++)
        expect_register(SET_BASE + 12'(32 * s + 4 * r), '1, set_shadow[s][r], "set kept through core resets");

    // a stalled result and closed gates, then new feature data at the same addresses
    same_weights = weights_equal(1, 2);
    if (!weights_equal(0, 1)) load_weights(1);
    use_memory(1);
    program_registers(1, 0);
    reg_write(CTRL, 32'd1);
    send(1, 0, case_match_count[1]);
    wait_drained(case_match_count[1] * 800 + 20000, "pair p");
    u_checker.ready_mode = u_checker.HELD;
    send(1, 0, 10);
    wait_cycles(1500);
    if (!match_out_valid) fail("no result offered while match_out_ready is held low");
    use_memory(2);
    u_checker.ready_mode = u_checker.ALWAYS;
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(3);
        if (same_weights) send(2, 0, 1);
      end
    join
    wait_drained(40000, "after the reset with a stalled result");
    if (!same_weights) begin
      wait_stopped("before the pair q weights");
      load_weights(2);
      send(2, 0, case_match_count[2]);
    end else begin
      send(2, 1, case_match_count[2] - 1);
    end
    wait_drained(case_match_count[2] * 800 + 20000, "pair q after the core reset");
  endtask

  // CONTROL RESET
  task automatic register_checks();
    int resp;
    logic [31:0] data;
    logic [31:0] masks [6];
    logic [11:0] outside [6];
    outside[0] = 12'h020;
    outside[1] = 12'h03C;
    outside[2] = 12'h058;
    outside[3] = 12'h07C;
    outside[4] = 12'h400;
    outside[5] = 12'h7FC;
    masks[0] = 32'hFFFF_FFE0;
    masks[1] = 32'h0000_00FF;
    masks[2] = 32'hFFFF_FFE0;
    masks[3] = 32'h0000_00FF;
    masks[4] = 32'h03FF_03FF;
    masks[5] = 32'h00FF_FFE0;

    expect_register(CTRL, '1, '0, "reset value");
    expect_register(STATUS, 32'h0000_FF3F, 32'h0000_0021, "reset value");
    expect_register(ERR_ADDR_LO, '1, '0, "reset value");
    expect_register(ERR_ADDR_HI, '1, '0, "reset value");
    expect_register(ERR_INFO, '1, '0, "reset value");
    expect_register(MATCH_COUNT, '1, '0, "reset value");
    expect_register(TILE_COUNT, '1, '0, "reset value");
    expect_register(COMMIT, '1, '0, "write-only register");
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 6; r++) begin
        expect_register(SET_BASE + 12'(32 * s + 4 * r), '1, '0, "reset value");
        reg_write(SET_BASE + 12'(32 * s + 4 * r), '1);
        expect_register(SET_BASE + 12'(32 * s + 4 * r), '1, masks[r], "writable bits");
      end

    // byte strobes
    reg_write(SET_BASE + 12'h010, 32'd0);
    lite_write(SET_BASE + 12'h010, '1, 4'b0100, resp);
    expect_register(SET_BASE + 12'h010, '1, 32'h00FF_0000, "byte strobe 2");
    lite_write(SET_BASE + 12'h010, '1, 4'b1001, resp);
    expect_register(SET_BASE + 12'h010, '1, 32'h03FF_00FF, "byte strobes 0 and 3");

    // write and read offered together
    reg_write(SET_BASE + 12'h020, 32'd0);
    fork
      lite_write(SET_BASE + 12'h020, 32'h1234_5660, 4'hF, resp);
      u_lite.read(SET_BASE + 12'h020, 0, data, resp);
    join
    if (data !== 32'h1234_5660) fail($sformatf("read offered with a write returned %h, not the new value", data));

    // outside the map
    foreach (outside[i]) begin
      logic [11:0] addr;
      addr = outside[i];
      lite_write(addr, '1, 4'hF, resp);
      if (resp != OKAY) fail($sformatf("write outside the map at %h answered %0d", addr, resp));
      expect_register(addr, '1, '0, "outside the map");
    end

    ctl_reset(CTL_RESET_CYCLES, 1);
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 6; r++)
        expect_register(SET_BASE + 12'(32 * s + 4 * r), '1, '0, "after a control reset");
  endtask

  task automatic test_ctl_reset();
    logic [31:0] data;
    int resp;
    load_case(0, "mixed");
    load_case(1, "resident_a");
    noc_random = 1;
    register_checks();
    start_up(1, 0);

    // control resets during window writes
    for (int offset = 0; offset < 6; offset++) begin
      int word;
      logic [31:0] old_value;
      logic [31:0] value;
      word = 44 + offset % 4;
      if (!weight_known[word]) begin
        for (int lane = 0; lane < 8; lane++) window_write(word, lane, 32'h0, resp);
        weight_known[word] = 1;
      end
      old_value = weight_shadow[word][32*offset +: 32];
      value = $urandom();
      fork
        window_write(word, offset, value, resp);
        begin
          repeat (offset) @(ctl_drive);
          ctl_reset(CTL_RESET_CYCLES, offset % 2 == 1);
        end
      join
      window_read(word, offset, data, resp);
      if (resp != OKAY) fail($sformatf("window read after a control reset answered %0d", resp));
      else if (data !== old_value && data !== value)
        fail($sformatf("word %0d lane %0d reads %h after a write cut by a control reset, neither %h nor %h",
                       word, offset, data, old_value, value));
      weight_shadow[word][32*offset +: 32] = data;
    end
    check_weight_word(0, "after control resets during window writes");
    check_weight_word(1, "after control resets during window writes");

    // tile misses, first with resident runs and then with both sets
    ctl_reset_in_traffic(1, 1, case_match_count[1]);
    wait_stopped("before the mixed case");
    load_weights(0);
    use_memory(0);
    ctl_reset_in_traffic(0, 0, 160);
  endtask

  // A control reset while bursts are outstanding and matches are queued. With
  // streak set, it comes right after two results a frame apart, so the pipeline
  // is full and its matches must finish in the drain.
  task automatic ctl_reset_in_traffic(input int slot, input bit streak, input int count);
    logic [31:0] status;
    logic [31:0] written;
    longint start;
    int total;
    int first_result;
    int finished;
    total = count < case_match_count[slot] ? count : case_match_count[slot];
    first_result = u_checker.received;
    program_registers(slot, -1);
    reg_write(COMMIT, 32'd3);
    reg_write(CTRL, 32'd1);
    send(slot, 0, total);
    wait_results(first_result + 20, 40000, "before the tile miss");
    start = cycle;
    forever begin
      int last;
      @(core_drive);
      if (cycle - start > 60000) abandon("no moment with bursts outstanding, a busy engine and 60 matches queued");
      last = u_checker.result_cycle.size() - 1;
      if (u_slave.outstanding() >= 1 && u_source.accepted - u_checker.received >= 60
          && (!streak || (u_checker.result_cycle[last] - u_checker.result_cycle[last - 1] <= longint'(FRAME + 4)
                          && u_checker.result_cycle[last] + 4 >= u_checker.cycle))) break;
    end
    u_source.paused = 1;
    finished = u_checker.received;
    $display("control reset in %s with %0d bursts outstanding, %0d matches accepted, %0d results",
             case_name[slot], u_slave.outstanding(), u_source.accepted, u_checker.received);
    ctl_reset(CTL_RESET_CYCLES, 1);
    wait_stopped("after the control reset");

    // drain and the queue left behind
    reg_read(MATCH_COUNT, written);
    wait_results(int'(written), 4000, "results drained after the control reset");
    wait_cycles(200);
    if (u_checker.received != int'(written))
      fail($sformatf("%0d results after the control reset, MATCH_COUNT %0d", u_checker.received, written));
    read_status(status);
    if (int'(status[15:8]) != (u_source.accepted - u_checker.received) % 256
        || status[QUEUE_EMPTY] != (u_source.accepted == u_checker.received))
      fail($sformatf("queue holds %0d after the control reset, %0d accepted and %0d finished",
                     status[15:8], u_source.accepted, u_checker.received));
    if (u_source.accepted == u_checker.received) fail("the control reset left no match queued");
    if (streak && u_checker.received == finished) fail("no match in flight finished after the control reset");
    $display("stopped after the control reset: %0d results finished in the drain, %0d matches queued",
             u_checker.received - finished, status[15:8]);
    expect_register(CTRL, '1, '0, "after the control reset");
    expect_register(SET_BASE, '1, '0, "after the control reset");

    // sets written again, then the queue completes
    program_registers(slot, -1);
    reg_write(CTRL, 32'd1);
    u_source.paused = 0;
    wait_drained(total * 800 + 40000, "queued matches after the control reset");
    if (u_checker.received - first_result != total)
      fail($sformatf("%0d results for %0d matches", u_checker.received - first_result, total));
  endtask

  // BOTH RESETS
  task automatic test_both_resets();
    logic [31:0] status;
    int resp;
    int total;
    load_case(0, "mixed");
    noc_random = 1;
    start_up(0, 1);
    total = case_match_count[0];
    // Each start state comes at least once, in mid-traffic twice; the rest is drawn.
    for (int round = 0; round < 6; round++) begin
      int first;
      int count;
      int scenario;
      first = $urandom_range(total - 60, 0);
      count = $urandom_range(60, 10);
      scenario = (round < 4) ? round : 1 + round % 3;
      u_slave.arready_percent = $urandom_range(100, 40);
      u_slave.rvalid_percent = $urandom_range(100, 40);
      u_checker.ready_mode = u_checker.RANDOM;
      u_checker.ready_percent = $urandom_range(100, 30);
      u_source.mode = u_source.RANDOM;
      u_source.valid_percent = $urandom_range(100, 20);
      $display("reset round %0d: scenario %0d, matches %0d to %0d", round, scenario, first, first + count - 1);
      send(0, first, count);
      case (scenario)
        0: begin
          wait_drained(count * 1000 + 20000, "before a reset from idle");
          wait_cycles(800);
        end
        1: wait_cycles($urandom_range(1500, 20));
        2: begin
          u_checker.ready_mode = u_checker.HELD;
          wait_cycles($urandom_range(3000, 500));
        end
        default: begin
          wait_drained(count * 1000 + 20000, "before a reset in a window write");
          reg_write(CTRL, 32'd0);
          wait_stopped("before a reset in a window write");
          fork
            window_write(48, 3, $urandom(), resp);
            wait_cycles($urandom_range(8, 0));
          join_any
        end
      endcase
      if (scenario != 0 && $urandom_range(1, 0) == 1) @(core_drive);
      both_reset(CORE_RESET_CYCLES);
      while (u_lite.busy()) @(core_drive);
      u_slave.arready_percent = 100;
      u_slave.rvalid_percent = 100;
      u_checker.ready_mode = u_checker.ALWAYS;
      u_source.mode = u_source.BACK_TO_BACK;
      wait_stopped("after both resets");
      check_reset_state("after both resets");
      expect_register(CTRL, '1, '0, "after both resets");
      expect_register(SET_BASE + 12'h020, '1, '0, "after both resets");
      program_registers(0, -1);
      reg_write(CTRL, 32'd1);
      first = $urandom_range(total - 16, 0);
      $display("workload after reset round %0d: matches %0d to %0d", round, first, first + 15);
      send(0, first, 16);
      wait_drained(16 * 1000 + 20000, "workload after both resets");
    end
    reg_write(CTRL, 32'd0);
    wait_stopped("after the reset rounds");
    for (int w = 0; w < 38; w++) check_weight_word(w, "after both resets");
  endtask

  // EDGES AND ERRORS
  task automatic test_edges();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] info;
    int resp;
    int errors;
    int edges;
    int total;
    load_case(0, "edges");
    total = case_match_count[0];
    u_slave.arready_percent = 60;
    u_slave.rvalid_percent = 60;
    start_up(0, 1);
    u_source.mode = u_source.RANDOM;
    u_source.valid_percent = 50;
    send(0, 0, total);
    wait_drained(total * 1500 + 40000, "edges");

    errors = 0;
    edges = 0;
    for (int i = 0; i < total; i++) begin
      errors += int'(case_expected[0][i][60]);
      edges += int'(case_expected[0][i][61]);
    end
    $display("edges case: %0d results with the edge bit, %0d with the error bit, %0d error beats",
             edges, errors, u_slave.error_beats);
    if (edges == 0) fail("the edges case has no result with the edge bit");
    if (case_counts[0][3] == case_counts[0][4] || errors == 0)
      abandon("the edges case has no error range in use, so error capture cannot be checked");

    // capture of the first error beat
    if (!u_slave.first_error_seen) abandon("no beat was answered with an error");
    read_status(status);
    if (!status[ERROR]) fail("STATUS.ERROR reads 0 after an error response");
    reg_read(ERR_ADDR_LO, low);
    reg_read(ERR_ADDR_HI, high);
    reg_read(ERR_INFO, info);
    if ({high[7:0], low} !== u_slave.first_error_addr)
      fail($sformatf("ERR_ADDR reads %h, first error beat was at %h", {high[7:0], low}, u_slave.first_error_addr));
    if (info[8] !== 1'b1 || info[1:0] !== u_slave.first_error_resp)
      fail($sformatf("ERR_INFO reads %h after a %0d response", info, u_slave.first_error_resp));

    // clear, then capture a decode error
    reg_write(ERR_INFO, 32'h100);
    expect_register(ERR_INFO, 32'h100, 32'h0, "after clearing ERR_INFO");
    read_status(status);
    if (status[ERROR]) fail("STATUS.ERROR still 1 after ERR_INFO was cleared");
    wait_stopped("before the commit");
    u_slave.error_resp = 2'b11;
    u_slave.clear_first_error();
    lite_write(COMMIT, 32'd3, 4'hF, resp);
    if (resp != OKAY) fail($sformatf("COMMIT while stopped answered %0d, not OKAY", resp));
    for (int i = 0; i < total; i++) if (case_expected[0][i][60]) send(0, i, 1);
    wait_drained(total * 1500 + 40000, "error matches again");
    if (!u_slave.first_error_seen) fail("no error beat after the COMMIT, tiles were not loaded again");
    reg_read(ERR_ADDR_LO, low);
    reg_read(ERR_ADDR_HI, high);
    reg_read(ERR_INFO, info);
    if ({high[7:0], low} !== u_slave.first_error_addr)
      fail($sformatf("ERR_ADDR reads %h, first error beat after the clear was at %h", {high[7:0], low}, u_slave.first_error_addr));
    if (info[8] !== 1'b1 || info[1:0] !== 2'b11) fail($sformatf("ERR_INFO reads %h after a decode error", info));
  endtask

  // RANDOM
  task automatic test_random();
    int total;
    load_case(0, "random");
    total = case_match_count[0];
    noc_random = 1;
    u_slave.arready_percent = 70;
    u_slave.rvalid_percent = 70;
    u_slave.exokay_percent = 20;
    u_slave.latency = 6;
    u_lite.response_percent = 60;
    start_up(0, 1);
    u_source.mode = u_source.RANDOM;
    u_source.valid_percent = 40;
    u_checker.ready_mode = u_checker.RANDOM;
    u_checker.ready_percent = 70;
    send(0, 0, total);
    wait_drained(total * 1500 + 40000, "random");
  endtask

  // TEST PROCESSES
  // Each test runs in a process of its own, because Verilator compiles one
  // process into one function. With every test called from the main process,
  // that function had 97,000 lines and took seven minutes to compile.
  localparam string TEST_NAMES [12] = '{"full_rate", "quarter_rate", "idle", "bursts", "pair_switch", "backpressure",
                                        "stop_restart", "core_reset", "ctl_reset", "both_resets", "edges", "random"};

  event test_start;
  event test_end;

`define KRH_TB_TEST(NAME) \
  initial begin \
    @(test_start); \
    if (test == `"NAME`") begin \
      test_``NAME(); \
      ->test_end; \
    end \
  end

  `KRH_TB_TEST(full_rate)
  `KRH_TB_TEST(quarter_rate)
  `KRH_TB_TEST(idle)
  `KRH_TB_TEST(bursts)
  `KRH_TB_TEST(pair_switch)
  `KRH_TB_TEST(backpressure)
  `KRH_TB_TEST(stop_restart)
  `KRH_TB_TEST(core_reset)
  `KRH_TB_TEST(ctl_reset)
  `KRH_TB_TEST(both_resets)
  `KRH_TB_TEST(edges)
  `KRH_TB_TEST(random)

`undef KRH_TB_TEST

  // MAIN
  initial begin
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    noc_in = {2'b10, {9{32'h5A3C_96E1}}};
    noc_previous[0] = '0;
    noc_previous[1] = '0;
    clear_set_shadow();
    for (int w = 0; w < 64; w++) begin
      weight_shadow[w] = '0;
      weight_known[w] = 0;
    end
    void'($value$plusargs("test=%s", test));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    drive_ns = 0.2 * period_ns;
    sample_ns = 0.7 * period_ns;
    ctl_sample_ns = 1.7 * period_ns;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.4f ns", test, seed, period_ns);

    repeat (5) @(core_drive);
    monitors_on = 1;
    repeat (11) @(core_drive);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (4) @(core_drive);

    if (test inside {TEST_NAMES}) begin
      ->test_start;
      @(test_end);
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    wait_cycles(50);
    if (u_source.waiting() != 0 || match_in_valid) fail($sformatf("%0d matches never accepted", u_source.waiting()));
    if (u_checker.outstanding() != 0) fail($sformatf("%0d matches never returned a result", u_checker.outstanding()));
    if (u_lite.busy()) fail("an AXI4-Lite access is still open at the end");
    $display("%0d results checked, %0d matches lost to core resets, %0d bursts, %0d beats, at most %0d bursts outstanding",
             u_checker.received, u_checker.flushed, u_slave.bursts_total, u_slave.beats_total, u_slave.max_outstanding);
    finish_run();
  end

endmodule
