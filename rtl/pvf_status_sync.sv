// Core side of the status request crossing.
module pvf_status_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_in_reset,     // APB reset, synchronized to clk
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
  logic both_reset;
  logic capture;

  pvf_sync u_request_sync (
    .clk (clk),
    .d   (status_req),
    .q   (request_sync)
  );

  // The hold changes only on a request and then stays until the next one, in a core reset as well. While both
  // domains are in reset the acknowledge follows the request without a capture, so that it starts known, and no
  // copy is pending on the APB side.
  assign both_reset = rst && apb_in_reset;
  assign capture = request_sync != status_ack && !both_reset;

  always_ff @(posedge clk) begin
    if (both_reset || capture)
      status_ack <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      events_hold <= events_sent;
      truncated_hold <= truncated_sent;
      dropped_hold <= dropped_sum;
    end
  end

endmodule
