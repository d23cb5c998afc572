// Clock gate built on the kit's integrated clock gate cell.
module pvf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (enable),
    .SE   (test_mode),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
