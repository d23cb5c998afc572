// One vertex-finding lane with its four memories.
module pvf_lane #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_data,
  input  logic [15:0] in_event,
  input  logic [11:0] in_stamp,
  input  logic [15:0] zwin,
  input  logic [15:0] twin,
  input  logic        out_free,
  output logic        ho_valid,
  output logic        ho_last,
  output logic [63:0] ho_data,
  output logic [11:0] ho_stamp
);

  // CONTROL
  logic        event_start;
  logic        candidate;
  logic        accept;
  logic [8:0]  track_count;
  logic        sort_start;
  logic        sort_done;
  logic        edges_start;
  logic        edges_done;
  logic        fit_start;
  logic        fit_done;
  logic        front_abort;
  logic        list_clear;
  logic        readback_start;
  logic        divide_done;
  logic [3:0]  vertex_count;
  logic [2:0]  vertex_index;
  logic [15:0] vertex_z;
  logic [15:0] vertex_t;
  logic [19:0] vertex_sum_w;
  logic [8:0]  vertex_tracks;

  pvf_lane_ctrl #(.LANE(LANE)) u_ctrl (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_event       (in_event),
    .in_stamp       (in_stamp),
    .event_start    (event_start),
    .candidate      (candidate),
    .accept         (accept),
    .track_count    (track_count),
    .sort_start     (sort_start),
    .sort_done      (sort_done),
    .edges_start    (edges_start),
    .edges_done     (edges_done),
    .fit_start      (fit_start),
    .fit_done       (fit_done),
    .front_abort    (front_abort),
    .list_clear     (list_clear),
    .readback_start (readback_start),
    .divide_done    (divide_done),
    .vertex_count   (vertex_count),
    .vertex_index   (vertex_index),
    .vertex_z       (vertex_z),
    .vertex_t       (vertex_t),
    .vertex_sum_w   (vertex_sum_w),
    .vertex_tracks  (vertex_tracks),
    .out_free       (out_free),
    .ho_valid       (ho_valid),
    .ho_last        (ho_last),
    .ho_data        (ho_data),
    .ho_stamp       (ho_stamp)
  );

  // Z SORT
  logic        raw_ce;
  logic        raw_we;
  logic [7:0]  raw_addr;
  logic [63:0] raw_wdata;
  logic [63:0] raw_rdata;
  logic        scatter_we;
  logic [7:0]  scatter_addr;
  logic [63:0] scatter_wdata;

  pvf_zsort u_zsort (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (event_start),
    .candidate    (candidate),
    .in_data      (in_data),
    .accept       (accept),
    .track_count  (track_count),
    .sort_start   (sort_start),
    .abort        (front_abort),
    .sort_done    (sort_done),
    .raw_ce       (raw_ce),
    .raw_we       (raw_we),
    .raw_addr     (raw_addr),
    .raw_wdata    (raw_wdata),
    .raw_rdata    (raw_rdata),
    .sorted_we    (scatter_we),
    .sorted_waddr (scatter_addr),
    .sorted_wdata (scatter_wdata)
  );

  pvf_sram_sp256x64 u_raw_store (
    .clk   (clk),
    .ce    (raw_ce),
    .we    (raw_we),
    .addr  (raw_addr),
    .wdata (raw_wdata),
    .rdata (raw_rdata)
  );

  // EDGES AND UNION
  logic        edges_ren;
  logic [7:0]  edges_raddr;
  // The quality bits and the low bits of pt are not needed once the cuts are applied.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sorted_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        link_valid;
  logic [7:0]  link_child;
  logic [7:0]  link_parent;
  logic        root_valid;
  logic [7:0]  root_index;

  pvf_edges u_edges (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (edges_start),
    .abort        (front_abort),
    .track_count  (track_count),
    .zwin         (zwin),
    .twin         (twin),
    .sorted_ren   (edges_ren),
    .sorted_raddr (edges_raddr),
    .sorted_rdata (sorted_rdata[63:32]),
    .link_valid   (link_valid),
    .link_child   (link_child),
    .link_parent  (link_parent),
    .root_valid   (root_valid),
    .root_index   (root_index),
    .done         (edges_done)
  );

  logic        found_valid;
  logic [7:0]  found_index;
  logic [7:0]  found_root;
  logic        parent_ren;
  logic [5:0]  parent_raddr;
  logic [63:0] parent_rdata;
  logic        parent_wen;
  logic [5:0]  parent_waddr;
  logic [63:0] parent_wdata;
  logic [63:0] parent_wmask;

  pvf_unionfind u_unionfind (
    .clk          (clk),
    .rst          (rst),
    .link_valid   (link_valid),
    .link_child   (link_child),
    .link_parent  (link_parent),
    .root_valid   (root_valid),
    .root_index   (root_index),
    .find_start   (fit_start),
    .find_abort   (front_abort),
    .track_count  (track_count),
    .found_valid  (found_valid),
    .found_index  (found_index),
    .found_root   (found_root),
    .parent_ren   (parent_ren),
    .parent_raddr (parent_raddr),
    .parent_rdata (parent_rdata),
    .parent_wen   (parent_wen),
    .parent_waddr (parent_waddr),
    .parent_wdata (parent_wdata),
    .parent_wmask (parent_wmask)
  );

  pvf_sram_2p64x64 u_parent (
    .clk   (clk),
    .ren   (parent_ren),
    .raddr (parent_raddr),
    .rdata (parent_rdata),
    .wen   (parent_wen),
    .waddr (parent_waddr),
    .wdata (parent_wdata),
    .wmask (parent_wmask)
  );

  // FIT
  logic        fit_ren;
  logic [7:0]  fit_raddr;
  logic        fit_we;
  logic [7:0]  fit_waddr;
  logic [63:0] fit_wdata;
  logic        offer_valid;
  logic [7:0]  offer_root;
  logic [19:0] offer_sum_w;
  logic [8:0]  offer_count;

  pvf_fit u_fit (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (fit_start),
    .abort        (front_abort),
    .track_count  (track_count),
    .found_valid  (found_valid),
    .found_index  (found_index),
    .found_root   (found_root),
    .sorted_ren   (fit_ren),
    .sorted_raddr (fit_raddr),
    .sorted_rdata (sorted_rdata[63:20]),
    .accum_we     (fit_we),
    .accum_addr   (fit_waddr),
    .accum_wdata  (fit_wdata),
    .offer_valid  (offer_valid),
    .offer_root   (offer_root),
    .offer_sum_w  (offer_sum_w),
    .offer_count  (offer_count),
    .done         (fit_done)
  );

  // SORTED STORE
  // Scatter writes it, then the edge builder and the fit read it, each in its own phase.
  logic       sorted_ce;
  logic [7:0] sorted_addr;

  assign sorted_ce = scatter_we || edges_ren || fit_ren;
  assign sorted_addr = scatter_we ? scatter_addr : edges_ren ? edges_raddr : fit_raddr;

  pvf_sram_sp256x64 u_sorted_store (
    .clk   (clk),
    .ce    (sorted_ce),
    .we    (scatter_we),
    .addr  (sorted_addr),
    .wdata (scatter_wdata),
    .rdata (sorted_rdata)
  );

  // TOP 8 AND READBACK
  logic        readback_ren;
  logic [7:0]  readback_raddr;
  logic        divide_ready;
  logic        load_valid;
  logic [2:0]  load_rank;
  logic [63:0] accum_rdata;

  pvf_select u_select (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .clear          (list_clear),
    .offer_valid    (offer_valid),
    .offer_root     (offer_root),
    .offer_sum_w    (offer_sum_w),
    .offer_count    (offer_count),
    .vertex_count   (vertex_count),
    .readback_start (readback_start),
    .divide_ready   (divide_ready),
    .accum_ren      (readback_ren),
    .accum_raddr    (readback_raddr),
    .load_valid     (load_valid),
    .load_rank      (load_rank),
    .rank_index     (vertex_index),
    .rank_sum_w     (vertex_sum_w),
    .rank_count     (vertex_tracks)
  );

  pvf_divide u_divide (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (readback_start),
    .vertex_count (vertex_count),
    .load_valid   (load_valid),
    .load_rank    (load_rank),
    .load_data    (accum_rdata),
    .ready        (divide_ready),
    .done         (divide_done),
    .result_index (vertex_index),
    .result_z     (vertex_z),
    .result_t     (vertex_t)
  );

  // ACCUMULATOR
  // The fit writes it and the readback reads it. The next event's fit waits for this event's hand-off, so the two
  // never meet.
  pvf_sram_sp256x64 u_accum (
    .clk   (clk),
    .ce    (fit_we || readback_ren),
    .we    (fit_we),
    .addr  (fit_we ? fit_waddr : readback_raddr),
    .wdata (fit_wdata),
    .rdata (accum_rdata)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fit_we && readback_ren));
      assert (32'(scatter_we) + 32'(edges_ren) + 32'(fit_ren) <= 1);
    end
  end

endmodule
