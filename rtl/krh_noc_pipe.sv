// Two register stages of the NoC credit link on its way across the block.
module krh_noc_pipe (
  input  logic         clk,
  input  logic [289:0] noc_in,
  output logic [289:0] noc_out
);

  logic [289:0] noc_north;

  // The link budget counts exactly these two stages, which never stop and
  // never reset.
  always_ff @(posedge clk) begin
    noc_north <= noc_in;
    noc_out <= noc_north;
  end

endmodule
