// Top level of the primary-vertex finder.

// The two-lane derivative sets the lane count by this define, from its design file.
`ifndef PVF_NUM_LANES
`define PVF_NUM_LANES 3
`endif

module pvf_top #(
  parameter int NUM_LANES = `PVF_NUM_LANES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        trk_valid,
  input  logic [63:0] trk_data,
  input  logic        trk_last,
  output logic        trk_ready,
  output logic        vtx_valid,
  output logic [63:0] vtx_data,
  output logic        vtx_last,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_port_rst;   // stops trk_ready and vtx_valid
  logic core_rst;        // the rest of the core, one cycle later
  logic apb_rst;
  logic apb_sync_rst_n;  // apb_rst without the test bypass, active low

  pvf_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst        (core_port_rst),
    .sync_rst_n ()
  );

  always_ff @(posedge core_clk) begin
    core_rst <= core_port_rst;
  end

  pvf_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst        (apb_rst),
    .sync_rst_n (apb_sync_rst_n)
  );

  // The core's view of the APB reset starts at the synchronizer's flop, so that no path runs from the pin into
  // core_clk, and test mode leaves it as it is.
  logic apb_in_reset_n;
  logic apb_in_reset;

  pvf_sync u_apb_in_reset_sync (
    .clk (core_clk),
    .d   (apb_sync_rst_n),
    .q   (apb_in_reset_n)
  );

  assign apb_in_reset = !apb_in_reset_n;

  // TRACK INPUT
  logic [NUM_LANES-1:0] in_valid;
  logic                 in_first;
  logic                 in_last;
  logic [63:0]          in_data;
  logic [15:0]          in_event;
  logic [11:0]          in_stamp;
  logic [11:0]          cycle_count;

  pvf_track_in #(
    .NUM_LANES (NUM_LANES)
  ) u_track_in (
    .clk         (core_clk),
    .port_rst    (core_port_rst),
    .rst         (core_rst),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data),
    .trk_last    (trk_last),
    .trk_ready   (trk_ready),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_data     (in_data),
    .in_event    (in_event),
    .in_stamp    (in_stamp),
    .cycle_count (cycle_count)
  );

  // LANES
  logic [15:0]                zwin;
  logic [15:0]                twin;
  logic [NUM_LANES-1:0]       out_free;
  logic [NUM_LANES-1:0]       ho_valid;
  logic [NUM_LANES-1:0]       ho_last;
  logic [NUM_LANES-1:0][63:0] ho_data;
  logic [NUM_LANES-1:0][11:0] ho_stamp;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    pvf_lane #(
      .LANE (2'(lane))
    ) u_lane (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .in_valid  (in_valid[lane]),
      .in_first  (in_first),
      .in_last   (in_last),
      .in_data   (in_data),
      .in_event  (in_event),
      .in_stamp  (in_stamp),
      .zwin      (zwin),
      .twin      (twin),
      .out_free  (out_free[lane]),
      .ho_valid  (ho_valid[lane]),
      .ho_last   (ho_last[lane]),
      .ho_data   (ho_data[lane]),
      .ho_stamp  (ho_stamp[lane])
    );
  end

  // VERTEX OUTPUT
  logic [15:0] events_sent;
  logic [15:0] truncated_sent;
  logic [23:0] dropped_sum;

  pvf_vtx_out #(
    .NUM_LANES (NUM_LANES)
  ) u_vtx_out (
    .clk            (core_clk),
    .port_rst       (core_port_rst),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .cycle_count    (cycle_count),
    .ho_valid       (ho_valid),
    .ho_last        (ho_last),
    .ho_data        (ho_data),
    .ho_stamp       (ho_stamp),
    .out_free       (out_free),
    .vtx_valid      (vtx_valid),
    .vtx_data       (vtx_data),
    .vtx_last       (vtx_last),
    .events_sent    (events_sent),
    .truncated_sent (truncated_sent),
    .dropped_sum    (dropped_sum)
  );

  // APB REGISTERS
  logic [15:0] zwin_apb;
  logic [15:0] twin_apb;
  logic        cfg_toggle;
  logic        cfg_ack;
  logic        status_req;
  logic        status_ack;
  logic [15:0] events_hold;
  logic [15:0] truncated_hold;
  logic [23:0] dropped_hold;

  pvf_apb_regs u_apb_regs (
    .clk            (apb_clk),
    .rst            (apb_rst),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .zwin           (zwin_apb),
    .twin           (twin_apb),
    .cfg_toggle     (cfg_toggle),
    .cfg_ack        (cfg_ack),
    .status_req     (status_req),
    .status_ack     (status_ack),
    .events_hold    (events_hold),
    .truncated_hold (truncated_hold),
    .dropped_hold   (dropped_hold),
    .core_rst       (core_rst)
  );

  // CORE SIDE OF THE CROSSINGS
  pvf_cfg_sync u_cfg_sync (
    .clk          (core_clk),
    .rst          (core_rst),
    .apb_in_reset (apb_in_reset),
    .cfg_toggle   (cfg_toggle),
    .zwin_apb     (zwin_apb),
    .twin_apb     (twin_apb),
    .cfg_ack      (cfg_ack),
    .zwin         (zwin),
    .twin         (twin)
  );

  pvf_status_sync u_status_sync (
    .clk            (core_clk),
    .rst            (core_rst),
    .apb_in_reset   (apb_in_reset),
    .status_req     (status_req),
    .events_sent    (events_sent),
    .truncated_sent (truncated_sent),
    .dropped_sum    (dropped_sum),
    .status_ack     (status_ack),
    .events_hold    (events_hold),
    .truncated_hold (truncated_hold),
    .dropped_hold   (dropped_hold)
  );

  // SCAN
  // The chains are stitched into the netlist, so the RTL leaves scan_in unread.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
