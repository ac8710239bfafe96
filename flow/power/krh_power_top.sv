// Power-run top that records the switching activity of the bench's design.
`timescale 1ns / 1ps
module krh_power_top;

  krh_tb u_bench ();

  // ACTIVITY DUMP
  // The simulator has no $dumpoff, so the dump runs to the end of the bench
  // and the file is cut to its window afterwards.
  string vcd_file;
  real from_ns = 0.0;

  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      void'($value$plusargs("power_from_ns=%f", from_ns));
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, u_bench.dut);
    end
  end

endmodule
