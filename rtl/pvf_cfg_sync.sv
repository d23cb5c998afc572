// Core side of the configuration snapshot crossing.
module pvf_cfg_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_toggle,   // apb_clk domain
  input  logic [15:0] zwin_apb,     // apb_clk domain, held until the acknowledge returns
  input  logic [15:0] twin_apb,
  output logic        cfg_ack,
  output logic [15:0] zwin,
  output logic [15:0] twin
);

  logic toggle_sync;
  logic toggle_seen;
  logic load;

  pvf_sync u_toggle_sync (
    .clk (clk),
    .d   (cfg_toggle),
    .q   (toggle_sync)
  );

  // The edge detector runs through the reset, so a write that lands as the reset ends still reloads.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign load = rst || toggle_sync != toggle_seen;

  always_ff @(posedge clk) begin
    if (load) begin
      zwin <= zwin_apb;
      twin <= twin_apb;
      cfg_ack <= toggle_sync;
    end
  end

endmodule
