// Simulation model of the 256x128 single-port SRAM macro, with the kit's pin names.
module fakeram_256x128 (
  output logic [127:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [127:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [127:0] memory [256];

  // Without ce_in the output is driven to all ones, so a read that was never
  // issued shows in simulation. It then holds, to keep idle power runs quiet.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= '1;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
