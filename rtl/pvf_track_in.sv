// Track port capture, admission and dealing of events to the lanes.
module pvf_track_in #(
  parameter int NUM_LANES = 3
) (
  input  logic                 clk,
  input  logic                 port_rst,     // clears trk_ready one cycle ahead of rst
  input  logic                 rst,
  input  logic                 trk_valid,
  input  logic [63:0]          trk_data,
  input  logic                 trk_last,
  output logic                 trk_ready,
  output logic [NUM_LANES-1:0] in_valid,
  output logic                 in_first,
  output logic                 in_last,
  output logic [63:0]          in_data,
  output logic [15:0]          in_event,
  output logic [11:0]          in_stamp,
  output logic [11:0]          cycle_count   // free-running, in_stamp's time base
);

  localparam int START_GAP = 1440 / NUM_LANES;
  localparam int GAP_WIDTH = $clog2(START_GAP);
  localparam int READY_HOLD = 12;             // cycles of low trk_ready after the logic reset

  // Loaded on the edge after a start edge S, so that trk_ready is high in the cycle ending at S + START_GAP.
  localparam logic [GAP_WIDTH-1:0] GAP_LOAD = GAP_WIDTH'(START_GAP - 3);

  // PIN CAPTURE
  logic        capture_valid;
  logic        capture_last;
  logic [63:0] capture_data;
  logic        ready_seen;    // trk_ready on the capture edge

  always_ff @(posedge clk) begin
    capture_valid <= trk_valid;
    capture_last <= trk_last;
    capture_data <= trk_data;
  end

  always_ff @(posedge clk) begin
    if (port_rst)
      ready_seen <= 1'b0;
    else
      ready_seen <= trk_ready;
  end

  // EVENT TRACKING
  logic transfer;
  logic first;
  logic event_open;

  assign transfer = capture_valid && ready_seen;
  assign first = transfer && !event_open;

  always_ff @(posedge clk) begin
    if (rst)
      event_open <= 1'b0;
    else if (transfer)
      event_open <= !capture_last;
  end

  // ADMISSION
  logic [GAP_WIDTH-1:0] gap_count;
  logic                 admit;

  always_ff @(posedge clk) begin
    if (rst)
      gap_count <= GAP_WIDTH'(READY_HOLD);
    else if (first)
      gap_count <= GAP_LOAD;
    else if (gap_count != '0)
      gap_count <= gap_count - 1'b1;
  end

  // A one-track event has just closed trk_ready, and gap_count has not yet been loaded for it.
  assign admit = gap_count == '0 && !first;

  // The pins reach this flop through one gate level, so trk_ready falls on the edge that takes the last track.
  always_ff @(posedge clk) begin
    if (port_rst)
      trk_ready <= 1'b0;
    else if (trk_ready)
      trk_ready <= !(trk_valid && trk_last);
    else
      trk_ready <= admit;
  end

  // LANE DEALING
  logic [NUM_LANES-1:0] lane_next;
  logic [NUM_LANES-1:0] lane_current;
  logic [15:0]          event_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_next <= NUM_LANES'(1);
      lane_current <= '0;
      event_next <= '0;
    end else if (first) begin
      lane_next <= {lane_next[NUM_LANES-2:0], lane_next[NUM_LANES-1]};
      lane_current <= lane_next;
      event_next <= event_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 1'b1;
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
      in_first <= 1'b0;
    end else begin
      in_valid <= !transfer ? '0 : first ? lane_next : lane_current;
      in_first <= first;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= capture_last;
    in_data <= capture_data;
    in_event <= event_next;
    in_stamp <= cycle_count;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst && first)
      assert (gap_count == '0);
  end

endmodule
