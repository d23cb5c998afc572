// Reset synchronizer, active-low pin to active-high reset.
module pvf_reset_sync (
  input  logic clk,
  input  logic rst_n,      // asynchronous reset pin
  input  logic test_mode,  // takes the reset straight from the pin
  output logic rst,
  output logic sync_rst_n  // synchronizer output, without the bypass
);

  logic meta_n;
  logic sync_n;

  // Both edges of the pin go through the two flops, which have no reset of their own.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  // The bypass is a kit cell, because synthesis may build a multiplexer with a consensus term on the pin, which
  // case analysis on test_mode can't cut.
  OAI22xp5_ASAP7_75t_R u_bypass (
    .A1 (!test_mode),
    .A2 (rst_n),
    .B1 (test_mode),
    .B2 (sync_n),
    .Y  (rst)
  );

  assign sync_rst_n = sync_n;

endmodule
