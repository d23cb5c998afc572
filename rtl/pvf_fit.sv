// Cluster fit of one lane: weights, products and the eight open components.
module pvf_fit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  input  logic [8:0]  track_count,

  // roots from the find loop, in index order
  input  logic        found_valid,
  input  logic [7:0]  found_index,
  input  logic [7:0]  found_root,

  // sorted store read
  output logic        sorted_ren,
  output logic [7:0]  sorted_raddr,
  input  logic [63:20] sorted_rdata,   // z0, time and the weight bits of pt

  // accumulator write and offer to the top-8 list
  output logic        accum_we,
  output logic [7:0]  accum_addr,
  output logic [63:0] accum_wdata,
  output logic        offer_valid,
  output logic [7:0]  offer_root,
  output logic [19:0] offer_sum_w,
  output logic [8:0]  offer_count,

  output logic        done
);

  localparam int SLOTS = 8;
  localparam logic signed [21:0] SUM_MAX = 22'sh1fffff;
  localparam logic signed [21:0] SUM_MIN = ~SUM_MAX;

  logic active;

  // TRACK READ
  logic       read_valid;
  logic [7:0] read_index;
  logic [7:0] read_root;

  assign sorted_ren = found_valid;
  assign sorted_raddr = found_index;

  always_ff @(posedge clk) begin
    if (rst || abort)
      read_valid <= 1'b0;
    else
      read_valid <= found_valid;
    read_index <= found_index;
    read_root <= found_root;
  end

  // WEIGHT
  logic              weight_valid;
  logic [7:0]        weight_index;
  logic [7:0]        weight_root;
  logic [11:0]       weight;
  logic signed [15:0] weight_z;
  logic signed [15:0] weight_t;

  always_ff @(posedge clk) begin
    if (rst || abort)
      weight_valid <= 1'b0;
    else
      weight_valid <= read_valid;
    weight_index <= read_index;
    weight_root <= read_root;
    weight <= sorted_rdata[31:20];
    weight_z <= sorted_rdata[63:48];
    weight_t <= sorted_rdata[47:32];
  end

  // PRODUCTS, FIRST STAGE
  // Split at weight bit 6, so that the upper half plus the lower half shifted right by six is floor(w * x / 64).
  logic               partial_valid;
  logic [7:0]         partial_index;
  logic [7:0]         partial_root;
  logic [11:0]        partial_weight;
  logic signed [21:0] z_upper;
  logic signed [21:0] z_lower;
  logic signed [21:0] t_upper;
  logic signed [21:0] t_lower;

  always_ff @(posedge clk) begin
    if (rst || abort)
      partial_valid <= 1'b0;
    else
      partial_valid <= weight_valid;
    partial_index <= weight_index;
    partial_root <= weight_root;
    partial_weight <= weight;
    z_upper <= signed'({1'b0, weight[11:6]}) * 22'(weight_z);
    z_lower <= signed'({1'b0, weight[5:0]}) * 22'(weight_z);
    t_upper <= signed'({1'b0, weight[11:6]}) * 22'(weight_t);
    t_lower <= signed'({1'b0, weight[5:0]}) * 22'(weight_t);
  end

  // OPEN COMPONENTS
  logic               slot_open [SLOTS];
  logic [7:0]         slot_root [SLOTS];
  logic [19:0]        slot_sum_w [SLOTS];
  logic signed [21:0] slot_sum_z [SLOTS];
  logic signed [21:0] slot_sum_t [SLOTS];
  logic [8:0]         slot_count [SLOTS];
  logic [7:0]         slot_last [SLOTS];

  // PRODUCTS, SECOND STAGE, AND SLOT MATCH
  // The match is taken a cycle early to keep it out of the accumulate loop. A slot that the track ahead opens in
  // that cycle is caught by same_root.
  logic               sum_valid;
  logic [7:0]         sum_index;
  logic [7:0]         sum_root;
  logic [11:0]        sum_weight;
  logic signed [21:0] product_z;
  logic signed [21:0] product_t;
  logic [SLOTS-1:0]   match;
  logic               same_root;
  logic [SLOTS-1:0]   previous_slot;

  always_ff @(posedge clk) begin
    if (rst || abort)
      sum_valid <= 1'b0;
    else
      sum_valid <= partial_valid;
    sum_index <= partial_index;
    sum_root <= partial_root;
    sum_weight <= partial_weight;
    product_z <= z_upper + (z_lower >>> 6);
    product_t <= t_upper + (t_lower >>> 6);
    for (int slot = 0; slot < SLOTS; slot++)
      match[slot] <= slot_open[slot] && slot_root[slot] == partial_root;
    same_root <= sum_valid && sum_root == partial_root;
  end

  // ACCUMULATE
  logic [SLOTS-1:0]   hit;
  logic               joined;
  logic [19:0]        selected_w;
  logic signed [21:0] selected_z;
  logic signed [21:0] selected_t;
  logic [8:0]         selected_count;
  logic [19:0]        added_w;
  logic signed [22:0] added_z;
  logic signed [22:0] added_t;
  logic signed [21:0] new_z;
  logic signed [21:0] new_t;
  logic [7:0]         complete_index;
  logic [SLOTS-1:0]   closing;
  logic [SLOTS-1:0]   free;
  logic [SLOTS-1:0]   allocate;
  logic               flushing;
  logic [SLOTS-1:0]   flush_pick;

  assign hit = sum_valid ? (match | (same_root ? previous_slot : '0)) : '0;
  assign joined = |hit;

  always_comb begin
    selected_w = '0;
    selected_z = '0;
    selected_t = '0;
    selected_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      selected_w = selected_w | ({20{hit[slot]}} & slot_sum_w[slot]);
      selected_z = selected_z | ({22{hit[slot]}} & slot_sum_z[slot]);
      selected_t = selected_t | ({22{hit[slot]}} & slot_sum_t[slot]);
      selected_count = selected_count | ({9{hit[slot]}} & slot_count[slot]);
    end
  end

  assign added_w = selected_w + {8'd0, sum_weight};
  assign added_z = 23'(selected_z) + 23'(product_z);
  assign added_t = 23'(selected_t) + 23'(product_t);
  assign new_z = added_z > 23'(SUM_MAX) ? SUM_MAX : added_z < 23'(SUM_MIN) ? SUM_MIN : added_z[21:0];
  assign new_t = added_t > 23'(SUM_MAX) ? SUM_MAX : added_t < 23'(SUM_MIN) ? SUM_MIN : added_t[21:0];

  // COMPLETION
  assign complete_index = sum_index - 8'd8;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      closing[slot] = sum_valid && slot_open[slot] && slot_last[slot] == complete_index && !hit[slot];
      free[slot] = !slot_open[slot] || closing[slot];
    end
    allocate = '0;
    if (sum_valid && !joined) begin
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (free[slot])
          allocate = SLOTS'(1) << slot;
      end
    end
    flush_pick = '0;
    if (flushing) begin
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (slot_open[slot])
          flush_pick = SLOTS'(1) << slot;
      end
    end
  end

  // SLOT CLOCK GATE
  logic slot_clk;

  pvf_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (active || start || rst),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst || start || abort) begin
        slot_open[slot] <= 1'b0;
      end else if (hit[slot]) begin
        slot_sum_w[slot] <= added_w;
        slot_sum_z[slot] <= new_z;
        slot_sum_t[slot] <= new_t;
        slot_count[slot] <= selected_count + 9'd1;
        slot_last[slot] <= sum_index;
      end else if (allocate[slot]) begin
        slot_open[slot] <= 1'b1;
        slot_root[slot] <= sum_root;
        slot_sum_w[slot] <= {8'd0, sum_weight};
        slot_sum_z[slot] <= product_z;
        slot_sum_t[slot] <= product_t;
        slot_count[slot] <= 9'd1;
        slot_last[slot] <= sum_index;
      end else if (closing[slot] || flush_pick[slot]) begin
        slot_open[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid)
      previous_slot <= joined ? hit : allocate;
  end

  // COMPLETE COMPONENTS
  // Written and offered in the same cycle, so that a cut at the deadline keeps the list and the accumulator in step.
  logic [SLOTS-1:0] leaving;
  logic             complete_valid;
  logic [7:0]       complete_root;
  logic [19:0]      complete_w;
  logic [21:0]      complete_z;
  logic [21:0]      complete_t;
  logic [8:0]       complete_count;

  assign leaving = closing | flush_pick;

  always_ff @(posedge clk) begin
    if (rst || abort)
      complete_valid <= 1'b0;
    else
      complete_valid <= |leaving;
    complete_root <= '0;
    complete_w <= '0;
    complete_z <= '0;
    complete_t <= '0;
    complete_count <= '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (leaving[slot]) begin
        complete_root <= slot_root[slot];
        complete_w <= slot_sum_w[slot];
        complete_z <= slot_sum_z[slot];
        complete_t <= slot_sum_t[slot];
        complete_count <= slot_count[slot];
      end
    end
  end

  assign accum_we = complete_valid && !abort;
  assign accum_addr = complete_root;
  assign accum_wdata = {complete_w, complete_z, complete_t};
  assign offer_valid = complete_valid && !abort;
  assign offer_root = complete_root;
  assign offer_sum_w = complete_w;
  assign offer_count = complete_count;

  // SEQUENCE
  logic last_track;
  logic any_open;

  assign last_track = sum_valid && {1'b0, sum_index} == track_count - 9'd1;

  always_comb begin
    any_open = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++)
      any_open = any_open || slot_open[slot];
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      active <= 1'b0;
      flushing <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        flushing <= track_count == 9'd0;
      end else if (last_track) begin
        flushing <= 1'b1;
      end else if (flushing && !any_open && !complete_valid) begin
        active <= 1'b0;
        flushing <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // CHECKS
  // A component opens at its root, its lowest index, so it can never reopen after it was written out.
  always_ff @(posedge clk) begin
    if (!rst && active) begin
      if (|allocate)
        assert (sum_root == sum_index);
      if (sum_valid && !joined)
        assert (|free);
      assert ((hit & (hit - 1'b1)) == '0);
      assert ((closing & (closing - 1'b1)) == '0);
      assert (!(flushing && sum_valid));
    end
  end

endmodule
