// Match stream source with back-to-back, fixed-interval and random offers.
`timescale 1ns / 1ps
module krh_tb_match_source (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data,
  output logic [31:0] id
);

  localparam int BACK_TO_BACK = 0;
  localparam int INTERVAL = 1;
  localparam int RANDOM = 2;

  typedef struct {
    logic [63:0] word;
    logic [31:0] id;
  } entry_t;

  // SETTINGS
  int mode = BACK_TO_BACK;
  int interval = 28;                // cycles between offers in INTERVAL mode
  int valid_percent = 100;          // chance of a new offer per cycle in RANDOM mode
  bit paused = 0;                   // no new offer while set

  // STATE
  entry_t queue [$];
  int accepted = 0;
  longint cycle = 0;
  longint offer_cycle = 0;
  longint accept_cycle = 0;
  logic fire = 1'b0;

  real period_ns = 0.9375;
  real drive_ns = 0.0;
  real sample_ns = 0.0;
  event drive_point;
  event sample_point;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = 0.2 * period_ns;
    sample_ns = 0.7 * period_ns;
    valid = 1'b0;
    data = '0;
    id = '0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    #(drive_ns);
    ->drive_point;
    #(sample_ns - drive_ns);
    ->sample_point;
  end

  function automatic void push(input logic [63:0] word, input logic [31:0] tag);
    entry_t entry;
    entry.word = word;
    entry.id = tag;
    queue.push_back(entry);
  endfunction

  function automatic int waiting();
    return queue.size();
  endfunction

  // Only used while the core domain is in reset, where an offer may be dropped.
  function automatic void abort();
    queue.delete();
    valid = 1'b0;
    fire = 1'b0;
  endfunction

  // ENGINE
  initial begin
    forever begin
      @(drive_point);
      if (fire) begin
        void'(queue.pop_front());
        accepted++;
        accept_cycle = cycle;
        valid = 1'b0;
      end
      if (!valid && !paused && queue.size() > 0) begin
        bit offer;
        case (mode)
          INTERVAL: offer = (cycle - offer_cycle >= longint'(interval));
          RANDOM:   offer = ($urandom_range(99, 0) < valid_percent);
          default:  offer = 1;
        endcase
        if (offer) begin
          valid = 1'b1;
          data = queue[0].word;
          id = queue[0].id;
          offer_cycle = cycle;
        end
      end

      @(sample_point);
      fire = valid && ready;
    end
  end

endmodule
