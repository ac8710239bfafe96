// AXI4-Lite master for the register slave, one write and one read at a time.
`timescale 1ns / 1ps
module krh_tb_axil_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 400;     // control cycles
  localparam int ABORTED = -1;
  localparam int TIMED_OUT = -2;

  typedef enum int {IDLE, ADDRESS, RESPONSE} channel_state_t;

  // SETTINGS
  int response_percent = 100;       // chance of BREADY or RREADY in a cycle

  // REQUESTS
  logic [11:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  bit write_hold = 0;               // keep offering through a control reset
  int write_issued = 0;
  int write_finished = 0;
  int write_result = 0;
  longint write_taken_cycle = 0;

  logic [11:0] read_addr = '0;
  bit read_hold = 0;
  int read_issued = 0;
  int read_finished = 0;
  int read_result = 0;
  logic [31:0] read_value = '0;
  longint read_taken_cycle = 0;

  // STATE
  channel_state_t write_state = IDLE;
  channel_state_t read_state = IDLE;
  int write_wait = 0;
  int read_wait = 0;
  logic aw_fire = 1'b0;
  logic w_fire = 1'b0;
  logic b_fire = 1'b0;
  logic ar_fire = 1'b0;
  logic r_fire = 1'b0;
  logic b_pending = 1'b0;
  logic [1:0] b_pending_resp = '0;
  logic r_pending = 1'b0;
  logic [31:0] r_pending_data = '0;
  logic [1:0] r_pending_resp = '0;
  logic [2:0] reset_history = '0;   // port reset at the last samples, newest in bit 0
  longint cycle = 0;
  int failures = 0;

  real period_ns = 0.9375;
  real drive_ns = 0.0;
  real sample_ns = 0.0;
  event drive_point;
  event sample_point;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = 0.2 * period_ns;
    sample_ns = 1.7 * period_ns;
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b1;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    #(drive_ns);
    ->drive_point;
    #(sample_ns - drive_ns);
    reset_history = {reset_history[1:0], !rst_n};
    ->sample_point;
  end

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL: AXI4-Lite master at %0t ns: %s", $realtime, message);
  endfunction

  // A response within two cycles of a control reset may belong to an access
  // that the reset cut off, so it is dropped rather than flagged.
  function automatic bit reset_recent();
    return reset_history != 3'b000;
  endfunction

  // TASKS
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                       input bit hold, output int result);
    int ticket;
    wait (write_issued == write_finished);
    write_addr = addr;
    write_data = data;
    write_strobe = strobe;
    write_hold = hold;
    write_issued++;
    ticket = write_issued;
    wait (write_finished == ticket);
    result = write_result;
  endtask

  task automatic read(input logic [11:0] addr, input bit hold, output logic [31:0] value, output int result);
    int ticket;
    wait (read_issued == read_finished);
    read_addr = addr;
    read_hold = hold;
    read_issued++;
    ticket = read_issued;
    wait (read_finished == ticket);
    value = read_value;
    result = read_result;
  endtask

  function automatic bit busy();
    return write_state != IDLE || read_state != IDLE || write_issued != write_finished || read_issued != read_finished;
  endfunction

  // WRITE CHANNELS
  initial begin
    forever begin
      @(drive_point);
      if (write_state == ADDRESS && aw_fire) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        write_state = RESPONSE;
        write_wait = 0;
      end
      if (write_state == IDLE && write_issued != write_finished && (rst_n || write_hold)) begin
        awvalid = 1'b1;
        wvalid = 1'b1;
        awaddr = write_addr;
        wdata = write_data;
        wstrb = write_strobe;
        write_state = ADDRESS;
        write_wait = 0;
      end
      if (write_state == IDLE) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      bready = (write_state != RESPONSE) || ($urandom_range(99, 0) < response_percent);

      @(sample_point);
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      b_fire = bvalid && bready;

      if (awvalid && wvalid && aw_fire != w_fire) fail("AWREADY and WREADY differ while both valids are high");
      if (b_pending && !reset_recent() && !(bvalid && bresp == b_pending_resp))
        fail("write response withdrawn or changed before it was taken");
      b_pending = bvalid && !bready;
      b_pending_resp = bresp;

      if (write_state == ADDRESS && aw_fire) write_taken_cycle = cycle;

      if (b_fire) begin
        if (write_state == RESPONSE) begin
          write_result = int'(bresp);
          write_state = IDLE;
          write_finished++;
          continue;
        end else if (!reset_recent()) begin
          fail($sformatf("write response with no write outstanding (BRESP %0d)", bresp));
        end
      end

      if (!rst_n && write_state != IDLE && !(write_hold && write_state == ADDRESS)) begin
        write_result = ABORTED;
        write_state = IDLE;
        write_finished++;
        continue;
      end

      if (write_state != IDLE) begin
        write_wait++;
        if (write_wait > TIMEOUT) begin
          fail($sformatf("write of %h to %h got no %s within %0d cycles", write_data, write_addr,
                         write_state == ADDRESS ? "address handshake" : "response", TIMEOUT));
          write_result = TIMED_OUT;
          write_state = IDLE;
          write_finished++;
        end
      end
    end
  end

  // READ CHANNELS
  initial begin
    forever begin
      @(drive_point);
      if (read_state == ADDRESS && ar_fire) begin
        arvalid = 1'b0;
        read_state = RESPONSE;
        read_wait = 0;
      end
      if (read_state == IDLE && read_issued != read_finished && (rst_n || read_hold)) begin
        arvalid = 1'b1;
        araddr = read_addr;
        read_state = ADDRESS;
        read_wait = 0;
      end
      if (read_state == IDLE) arvalid = 1'b0;
      rready = (read_state != RESPONSE) || ($urandom_range(99, 0) < response_percent);

      @(sample_point);
      ar_fire = arvalid && arready;
      r_fire = rvalid && rready;

      if (r_pending && !reset_recent() && !(rvalid && rdata == r_pending_data && rresp == r_pending_resp))
        fail("read response withdrawn or changed before it was taken");
      r_pending = rvalid && !rready;
      r_pending_data = rdata;
      r_pending_resp = rresp;

      if (read_state == ADDRESS && ar_fire) read_taken_cycle = cycle;

      if (r_fire) begin
        if (read_state == RESPONSE) begin
          read_value = rdata;
          read_result = int'(rresp);
          read_state = IDLE;
          read_finished++;
          continue;
        end else if (!reset_recent()) begin
          fail($sformatf("read response with no read outstanding (RRESP %0d, data %h)", rresp, rdata));
        end
      end

      if (!rst_n && read_state != IDLE && !(read_hold && read_state == ADDRESS)) begin
        read_result = ABORTED;
        read_state = IDLE;
        read_finished++;
        continue;
      end

      if (read_state != IDLE) begin
        read_wait++;
        if (read_wait > TIMEOUT) begin
          fail($sformatf("read of %h got no %s within %0d cycles", read_addr,
                         read_state == ADDRESS ? "address handshake" : "response", TIMEOUT));
          read_result = TIMED_OUT;
          read_state = IDLE;
          read_finished++;
        end
      end
    end
  end

endmodule
