// Core side of the status request crossing.
module pvf_status_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        status_req,       // apb_clk domain
  input  logic [15:0] events_sent,
  input  logic [15:0] truncated_sent,
  input  logic [23:0] dropped_sum,
  output logic        status_ack,
  output logic [15:0] events_hold,
  output logic [15:0] truncated_hold,
  output logic [23:0] dropped_hold
);

  logic request_sync;
  logic capture;

  pvf_sync u_request_sync (
    .clk (clk),
    .d   (status_req),
    .q   (request_sync)
  );

  assign capture = rst || request_sync != status_ack;

  // The acknowledge follows the request through the reset, so both toggles agree when it ends.
  always_ff @(posedge clk) begin
    if (capture)
      status_ack <= request_sync;
  end

  // Captured throughout the core reset as well, so that an acknowledge never hands the APB side a value that no
  // capture wrote. The counters are zero after the reset's first cycle, so the held value settles long before
  // the APB side copies it.
  always_ff @(posedge clk) begin
    if (capture) begin
      events_hold <= events_sent;
      truncated_hold <= truncated_sent;
      dropped_hold <= dropped_sum;
    end
  end

endmodule
