// Reset synchronizer, active-low pin to active-high reset.
module pvf_reset_sync (
  input  logic clk,
  input  logic rst_n,      // asynchronous reset pin
  input  logic test_mode,  // takes the reset straight from the pin
  output logic rst
);

  logic meta_n;
  logic sync_n;

  // Both edges of the pin go through the two flops, which have no reset of their own.
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  assign rst = test_mode ? !rst_n : !sync_n;

endmodule
