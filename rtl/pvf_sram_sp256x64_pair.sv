// Wrapper of a 256x64 single-port store made of two 256x32 single-port SRAM macros, for the 32-bit memory
// derivative. Its file list takes this file in place of pvf_sram_sp256x64.sv: the module name and ports are the same,
// so the lanes do not change. u_lo holds bits 31:0 and u_hi bits 63:32, and both take the one clock, enable, write
// enable and address, so the pair reads and writes a whole word in the cycles of the single 256x64 macro.
module pvf_sram_sp256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  pvf_sram_sp256x32 u_lo (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[31:0]),
    .rdata (rdata[31:0])
  );

  pvf_sram_sp256x32 u_hi (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[63:32]),
    .rdata (rdata[63:32])
  );

endmodule
