// Simulation model of the fakeram7_256x32 single-port SRAM macro, written from its LEF pin list (clk, ce_in, we_in,
// addr_in[7:0], wd_in[31:0], rd_out[31:0]) and its Liberty (a single-port RAM of 256 words with every input
// sampled at the rising clock edge and rd_out launched from it).
module fakeram7_256x32 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] mem [0:255];

  // WRITE
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // READ
  // Read data is defined only in the cycle after a read, so every other cycle drives X.
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {32{1'bx}};
  end

endmodule
