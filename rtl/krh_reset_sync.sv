// Two-flop synchronizer that turns an active-low reset pin into an active-high reset.
module krh_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_meta;

  // Both edges pass through the two flops. Neither flop has an asynchronous
  // reset, so the clock must run while rst_n is low.
  always_ff @(posedge clk) begin
    rst_meta <= ~rst_n;
    rst <= rst_meta;
  end

endmodule
