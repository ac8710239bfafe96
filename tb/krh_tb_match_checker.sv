// Result checker: keeps the order of accepted matches and compares every result word.
`timescale 1ns / 1ps
module krh_tb_match_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_ready,
  input  logic [31:0] in_id,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data
);

  localparam int SLOT_SIZE = 1024;  // match indices per case slot
  localparam int SLOTS = 4;
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int STRETCHES = 2;
  localparam int HELD = 3;

  // SETTINGS
  int ready_mode = ALWAYS;
  int ready_percent = 100;
  int low_min = 100;
  int low_max = 400;
  int high_min = 1;
  int high_max = 8;
  int remap_from = -1;              // slot of new matches that is checked against remap_to
  int remap_to = -1;
  bit verbose = 0;

  // EXPECTED WORDS
  logic [63:0] expected [SLOTS * SLOT_SIZE];

  // STATE
  int pending [$];
  int result_id [$];
  longint result_cycle [$];
  int received = 0;
  int flushed = 0;
  int stretch_left = 0;
  logic out_pending = 1'b0;
  logic [63:0] out_pending_data = '0;
  logic [3:0] reset_history = '0;   // port reset at the last samples, newest in bit 0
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
    sample_ns = 0.7 * period_ns;
    out_ready = 1'b1;
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < SLOTS * SLOT_SIZE; i++) expected[i] = '0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    #(drive_ns);
    ->drive_point;
    #(sample_ns - drive_ns);
    reset_history = {reset_history[2:0], !rst_n};
    ->sample_point;
  end

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL: result checker at %0t ns: %s", $realtime, message);
  endfunction

  function automatic int outstanding();
    return pending.size();
  endfunction

  // A core reset loses every match in the queue or in flight.
  function automatic void flush();
    flushed += pending.size();
    pending.delete();
  endfunction

  // Matches that had not entered the engine are checked against another slot from now on.
  function automatic void retarget(input int from_slot, input int to_slot);
    remap_from = from_slot;
    remap_to = to_slot;
    foreach (pending[i]) begin
      if (pending[i] / SLOT_SIZE == from_slot) pending[i] = to_slot * SLOT_SIZE + pending[i] % SLOT_SIZE;
    end
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("x %0d y %0d log_var %0d score %0d tag %0d set %0d error %0d edge %0d top %0d",
                     word[13:0], word[27:14], $signed(word[35:28]), word[51:36], word[58:52],
                     word[59], word[60], word[61], word[63:62]);
  endfunction

  // READY PATTERN
  initial begin
    forever begin
      @(drive_point);
      case (ready_mode)
        RANDOM: out_ready = ($urandom_range(99, 0) < ready_percent);
        STRETCHES: begin
          if (stretch_left == 0) begin
            out_ready = !out_ready;
            stretch_left = out_ready ? $urandom_range(high_max, high_min) : $urandom_range(low_max, low_min);
          end
          stretch_left--;
        end
        HELD: out_ready = 1'b0;
        default: out_ready = 1'b1;
      endcase
    end
  end

  // Both transfers are handled at the sample point, so a flush at the next
  // drive point never removes a match whose result was taken at that edge.
  initial begin
    forever begin
      @(sample_point);

      // Outputs are judged only once the first reset has reached the logic.
      if (cycle < 8) continue;

      if (in_valid && in_ready) begin
        int tag;
        tag = int'(in_id);
        if (remap_from >= 0 && tag / SLOT_SIZE == remap_from) tag = remap_to * SLOT_SIZE + tag % SLOT_SIZE;
        pending.push_back(tag);
      end

      if (out_pending && reset_history == 4'b0000 && !(out_valid && out_data == out_pending_data))
        fail($sformatf("result %s withdrawn or changed before it was taken", describe(out_pending_data)));
      out_pending = out_valid && !out_ready;
      out_pending_data = out_data;

      if (out_valid && out_ready) begin
        received++;
        if (pending.size() == 0) begin
          fail($sformatf("result %s with no match outstanding", describe(out_data)));
        end else begin
          int tag;
          tag = pending.pop_front();
          result_id.push_back(tag);
          result_cycle.push_back(cycle);
          if (verbose)
            $display("result %0d at cycle %0d: slot %0d match %0d %h", received, cycle, tag / SLOT_SIZE, tag % SLOT_SIZE, out_data);
          if (out_data !== expected[tag])
            fail($sformatf("result %0d of case slot %0d, match %0d: got %h (%s), expected %h (%s)",
                           received, tag / SLOT_SIZE, tag % SLOT_SIZE, out_data, describe(out_data),
                           expected[tag], describe(expected[tag])));
        end
      end
    end
  end

endmodule
