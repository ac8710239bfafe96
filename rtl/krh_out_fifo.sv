// Output FIFO of result words in flops, written at a fixed point of the schedule.
module krh_out_fifo #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        clk_stage,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_soon,      // write in the next cycle
  input  logic        write,
  input  logic [63:0] write_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        pop
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [POINTER:0]   count_next;
  logic [DEPTH-1:0]   entry_gate;
  logic [63:0]        entry [DEPTH];
  logic               valid_q;

  // The port closes in the first cycle of the synchronized reset, one edge
  // before the flops clear.
  assign out_valid = valid_q && !rst;
  assign pop = out_valid && out_ready;
  assign count_next = count + (POINTER + 1)'(write) - (POINTER + 1)'(pop);

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      valid_q <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      valid_q <= count_next != '0;
    end
  end

  // ENTRIES
  always_ff @(posedge clk_stage) begin
    if (rst) begin
      entry_gate <= '1;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_gate[e] <= write_soon && (write_pointer == POINTER'(e));
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic clk_entry;

    krh_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_gate[e]),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    logic [63:0] word;

    always_ff @(posedge clk_entry) begin
      word <= write_data;
    end

    assign entry[e] = word;
  end

  assign out_data = entry[read_pointer];

endmodule
