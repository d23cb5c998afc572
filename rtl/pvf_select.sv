// Top-8 list of one lane and readback of its winners.
module pvf_select (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // offers from the fit
  input  logic        clear,
  input  logic        offer_valid,
  input  logic [7:0]  offer_root,
  input  logic [19:0] offer_sum_w,
  input  logic [8:0]  offer_count,
  output logic [3:0]  vertex_count,

  // readback
  input  logic        readback_start,
  input  logic        divide_ready,
  output logic        accum_ren,
  output logic [7:0]  accum_raddr,
  output logic        load_valid,       // accumulator read data of load_rank arrives now
  output logic [2:0]  load_rank,

  // fields of one rank for the hand-off
  input  logic [2:0]  rank_index,
  output logic [19:0] rank_sum_w,
  output logic [8:0]  rank_count
);

  localparam int RANKS = 8;

  // LIST CLOCK GATE
  logic list_clk;

  pvf_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (offer_valid || clear || rst),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  // TOP-8 LIST
  // Entries stay in rank order and fill from rank 0. An offer beats an unused entry, a lower sum_w, or an equal
  // sum_w with a higher root.
  logic        entry_valid [RANKS];
  logic [7:0]  entry_root [RANKS];
  logic [19:0] entry_sum_w [RANKS];
  logic [8:0]  entry_count [RANKS];
  logic [RANKS-1:0] beaten;

  always_comb begin
    for (int rank = 0; rank < RANKS; rank++) begin
      beaten[rank] = !entry_valid[rank]
        || offer_sum_w > entry_sum_w[rank]
        || (offer_sum_w == entry_sum_w[rank] && offer_root < entry_root[rank]);
    end
  end

  always_ff @(posedge list_clk) begin
    if (rst || clear) begin
      for (int rank = 0; rank < RANKS; rank++)
        entry_valid[rank] <= 1'b0;
    end else if (offer_valid) begin
      for (int rank = 0; rank < RANKS; rank++) begin
        if (beaten[rank]) begin
          if (rank == 0 || !beaten[rank - 1]) begin
            entry_valid[rank] <= 1'b1;
            entry_root[rank] <= offer_root;
            entry_sum_w[rank] <= offer_sum_w;
            entry_count[rank] <= offer_count;
          end else begin
            entry_valid[rank] <= entry_valid[rank - 1];
            entry_root[rank] <= entry_root[rank - 1];
            entry_sum_w[rank] <= entry_sum_w[rank - 1];
            entry_count[rank] <= entry_count[rank - 1];
          end
        end
      end
    end
  end

  always_comb begin
    vertex_count = 4'd0;
    for (int rank = 0; rank < RANKS; rank++) begin
      if (entry_valid[rank])
        vertex_count = 4'(rank + 1);
    end
  end

  // READBACK
  logic [3:0] read_rank;
  logic       reading;

  assign accum_ren = reading && read_rank < vertex_count && divide_ready && !load_valid;
  assign accum_raddr = entry_root[read_rank[2:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      load_valid <= accum_ren;
      if (readback_start) begin
        reading <= 1'b1;
        read_rank <= 4'd0;
      end else if (accum_ren) begin
        read_rank <= read_rank + 4'd1;
      end else if (read_rank >= vertex_count) begin
        reading <= 1'b0;
      end
    end
    if (accum_ren)
      load_rank <= read_rank[2:0];
  end

  // HAND-OFF FIELDS
  assign rank_sum_w = entry_sum_w[rank_index];
  assign rank_count = entry_count[rank_index];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(offer_valid && reading));
      assert (!(clear && reading));
    end
  end

endmodule
