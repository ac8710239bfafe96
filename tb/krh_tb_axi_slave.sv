// AXI4 read slave holding the feature memory image of the bench.
`timescale 1ns / 1ps
module krh_tb_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam logic [39:0] MEM_BASE = 40'h01_0000_0000;
  localparam int MEM_LINES = 65536;
  localparam int MAX_OUTSTANDING = 8;

  // SETTINGS
  int arready_percent = 100;
  int rvalid_percent = 100;
  int latency = 10;                 // core cycles from address to first beat
  int exokay_percent = 0;           // good beats answered with EXOKAY
  logic [1:0] error_resp = 2'b10;
  bit map_check = 0;
  logic [39:0] map_base [4];        // set 0 A, set 0 B, set 1 A, set 1 B
  int map_width [4];
  int map_height [4];
  longint map_pitch [4];

  // MEMORY IMAGE
  logic [255:0] memory [MEM_LINES];
  int lines = 0;
  logic [39:0] error_start = '0;
  logic [39:0] error_end = '0;

  // STATE
  typedef struct {
    logic [39:0] addr;
    int beats;
    longint ready_cycle;
  } burst_t;

  burst_t bursts [$];
  int beat = 0;
  logic arready_q = 1'b0;
  logic rvalid_q = 1'b0;
  logic ar_fire = 1'b0;
  logic r_fire = 1'b0;
  logic ar_pending = 1'b0;          // address offered and not yet taken
  logic [39:0] ar_pending_addr = '0;
  logic [7:0] ar_pending_len = '0;
  longint cycle = 0;

  // STATISTICS
  int failures = 0;
  int bursts_total = 0;
  int beats_total = 0;
  int error_beats = 0;
  int max_outstanding = 0;
  bit first_error_seen = 0;
  logic [39:0] first_error_addr = '0;
  logic [1:0] first_error_resp = '0;

  real period_ns = 0.9375;
  real drive_ns = 0.0;
  real sample_ns = 0.0;
  event drive_point;
  event sample_point;

  assign arready = arready_q && rst_n;
  assign rvalid = rvalid_q && rst_n;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = 0.2 * period_ns;
    sample_ns = 0.7 * period_ns;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    for (int i = 0; i < 4; i++) begin
      map_base[i] = '0;
      map_width[i] = 0;
      map_height[i] = 0;
      map_pitch[i] = 0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    #(drive_ns);
    ->drive_point;
    #(sample_ns - drive_ns);
    ->sample_point;
  end

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL: AXI4 slave at %0t ns: %s", $realtime, message);
  endfunction

  // MEMORY LOADING
  task automatic load(input string path, input int line_count, input logic [39:0] start, input logic [39:0] finish);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      lines = 0;
      return;
    end
    $fclose(handle);
    if (line_count > MEM_LINES) begin
      fail($sformatf("%s holds %0d lines, more than %0d", path, line_count, MEM_LINES));
      line_count = MEM_LINES;
    end
    $readmemh(path, memory, 0, line_count - 1);
    lines = line_count;
    error_start = start;
    error_end = finish;
  endtask

  function automatic void set_map(input int index, input logic [39:0] base, input int width, input int height, input longint pitch);
    map_base[index] = base;
    map_width[index] = width;
    map_height[index] = height;
    map_pitch[index] = pitch;
  endfunction

  function automatic void clear_first_error();
    first_error_seen = 0;
    first_error_addr = '0;
    first_error_resp = '0;
  endfunction

  function automatic int outstanding();
    return bursts.size();
  endfunction

  // BEAT CONTENT
  function automatic bit in_error(input logic [39:0] addr);
    return (addr >= error_start) && (addr < error_end);
  endfunction

  function automatic logic [255:0] line_at(input logic [39:0] addr);
    logic [39:0] offset;
    if (addr < MEM_BASE) return '0;
    offset = addr - MEM_BASE;
    if ((offset >> 5) >= 40'(lines)) return '0;
    return memory[int'(offset >> 5)];
  endfunction

  function automatic bit inside_map(input logic [39:0] addr);
    for (int i = 0; i < 4; i++) begin
      longint offset;
      longint row;
      longint column;
      if (map_width[i] == 0 || map_pitch[i] == 0) continue;
      if (addr < map_base[i]) continue;
      offset = longint'(addr) - longint'(map_base[i]);
      row = offset / map_pitch[i];
      column = offset % map_pitch[i];
      if (row < longint'(map_height[i]) && column % 32 == 0 && column / 32 < longint'(map_width[i])) return 1;
    end
    return 0;
  endfunction

  // ADDRESS CHECKS
  function automatic void check_burst(input logic [39:0] addr, input logic [7:0] len, input int open_bursts);
    int beats;
    beats = int'(len) + 1;
    if (addr[4:0] != 5'd0) fail($sformatf("burst address %h is not a multiple of 32", addr));
    if (len > 8'd15) fail($sformatf("burst at %h has ARLEN %0d, above 15", addr, len));
    if (int'(addr[11:0]) + 32 * beats > 4096) fail($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", addr, beats));
    if (open_bursts >= MAX_OUTSTANDING) fail($sformatf("burst at %h accepted with %0d bursts outstanding", addr, open_bursts));
    if (map_check) begin
      for (int i = 0; i < beats; i++) begin
        logic [39:0] beat_addr;
        beat_addr = addr + 40'(32 * i);
        if (!inside_map(beat_addr)) fail($sformatf("beat address %h lies outside every programmed map", beat_addr));
      end
    end
  endfunction

  // ENGINE
  initial begin
    forever begin
      @(drive_point);
      // Handshakes seen before the reset are dropped with the bursts.
      if (!rst_n) begin
        bursts.delete();
        beat = 0;
        arready_q = 1'b0;
        rvalid_q = 1'b0;
        rlast = 1'b0;
        ar_fire = 1'b0;
        r_fire = 1'b0;
        ar_pending = 1'b0;
        continue;
      end

      if (ar_fire) begin
        burst_t burst;
        burst.addr = araddr;
        burst.beats = int'(arlen) + 1;
        burst.ready_cycle = cycle + longint'(latency);
        bursts.push_back(burst);
        bursts_total++;
        if (bursts.size() > max_outstanding) max_outstanding = bursts.size();
      end

      if (r_fire) begin
        beats_total++;
        beat++;
        if (beat == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat = 0;
        end
      end

      arready_q = ($urandom_range(99, 0) < arready_percent);

      if (!rvalid_q || r_fire) begin
        rvalid_q = 1'b0;
        rlast = 1'b0;
        if (bursts.size() > 0 && bursts[0].ready_cycle <= cycle
            && $urandom_range(99, 0) < rvalid_percent) begin
          logic [39:0] beat_addr;
          beat_addr = bursts[0].addr + 40'(32 * beat);
          rvalid_q = 1'b1;
          rlast = (beat == bursts[0].beats - 1);
          if (in_error(beat_addr)) begin
            rdata = '0;
            rresp = error_resp;
          end else begin
            rdata = line_at(beat_addr);
            rresp = ($urandom_range(99, 0) < exokay_percent) ? 2'b01 : 2'b00;
          end
        end
      end

      @(sample_point);
      ar_fire = rst_n && arvalid && arready;
      r_fire = rst_n && rvalid && rready;
      if (!rst_n) begin
        ar_pending = 1'b0;
        continue;
      end

      // The master must hold its address until it is taken.
      if (ar_pending && !(arvalid && araddr == ar_pending_addr && arlen == ar_pending_len))
        fail("read address withdrawn or changed before it was taken");
      ar_pending = arvalid && !ar_fire;
      ar_pending_addr = araddr;
      ar_pending_len = arlen;

      // A burst that ends at this edge no longer counts against a new one.
      if (ar_fire) check_burst(araddr, arlen, bursts.size() - int'(r_fire && beat == bursts[0].beats - 1));
      if (bursts.size() > 0 && !rready) fail($sformatf("RREADY low with %0d bursts outstanding", bursts.size()));
      if (r_fire) begin
        logic [39:0] beat_addr;
        beat_addr = bursts[0].addr + 40'(32 * beat);
        if (in_error(beat_addr)) begin
          error_beats++;
          if (!first_error_seen) begin
            first_error_seen = 1;
            first_error_addr = beat_addr;
            first_error_resp = error_resp;
          end
        end
      end
    end
  end

endmodule
