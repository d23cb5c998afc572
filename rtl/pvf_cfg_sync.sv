// Core side of the configuration snapshot crossing.
module pvf_cfg_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_in_reset, // APB reset, synchronized to clk
  input  logic        cfg_toggle,   // apb_clk domain
  input  logic [15:0] zwin_apb,     // apb_clk domain, held until the acknowledge returns
  input  logic [15:0] twin_apb,
  output logic        cfg_ack,
  output logic [15:0] zwin,
  output logic [15:0] twin
);

  // Same reset values as the APB registers
  localparam logic [15:0] ZWIN_RESET = 16'h0096;
  localparam logic [15:0] TWIN_RESET = 16'h0064;

  logic toggle_sync;
  logic both_reset;
  logic load;

  pvf_sync u_toggle_sync (
    .clk (clk),
    .d   (cfg_toggle),
    .q   (toggle_sync)
  );

  // The snapshot is loaded only on a toggle, in reset or not, so a write that crosses during a core reset is kept.
  // While both domains are in reset the core takes the reset values itself and answers the toggle without a load,
  // because the APB side will send those values again when its reset ends.
  assign both_reset = rst && apb_in_reset;
  assign load = toggle_sync != cfg_ack && !both_reset;

  always_ff @(posedge clk) begin
    if (both_reset) begin
      zwin <= ZWIN_RESET;
      twin <= TWIN_RESET;
      cfg_ack <= toggle_sync;
    end else if (load) begin
      zwin <= zwin_apb;
      twin <= twin_apb;
      cfg_ack <= toggle_sync;
    end
  end

endmodule
