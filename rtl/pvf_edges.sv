// Edge builder of one lane: link tests against the eight previous tracks and union of their roots.
module pvf_edges (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  input  logic [8:0]  track_count,
  input  logic [15:0] zwin,
  input  logic [15:0] twin,

  // sorted store read
  output logic        sorted_ren,
  output logic [7:0]  sorted_raddr,
  input  logic [63:32] sorted_rdata,   // z0 and time of the track word

  // union requests
  output logic        link_valid,
  output logic [7:0]  link_child,
  output logic [7:0]  link_parent,
  output logic        root_valid,
  output logic [7:0]  root_index,

  output logic        done
);

  localparam int WINDOW = 8;

  logic running;
  logic last_taken;

  // WINDOW CLOCK GATE
  logic window_clk;

  pvf_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (running || start || rst),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // READ ISSUE
  // Three buffer entries cover the read in flight when the union stage stalls, and keep the full read rate when it
  // does not.
  logic [8:0]  read_index;
  logic        read_pending;
  logic [2:0]  buffer_valid;
  logic [15:0] buffer_z [3];
  logic [15:0] buffer_t [3];
  logic        buffer_room;

  assign buffer_room = read_pending ? !buffer_valid[1] : !buffer_valid[2];
  assign sorted_ren = running && read_index < track_count && buffer_room;
  assign sorted_raddr = read_index[7:0];

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running <= 1'b0;
      read_pending <= 1'b0;
    end else if (start) begin
      running <= track_count != 9'd0;
      read_index <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (last_taken)
        running <= 1'b0;
      if (sorted_ren)
        read_index <= read_index + 9'd1;
      read_pending <= sorted_ren;
    end
  end

  // READ BUFFER
  logic       compare_advance;
  logic [2:0] next_valid;
  logic [15:0] next_z [3];
  logic [15:0] next_t [3];
  logic       placed;

  always_comb begin
    next_valid = buffer_valid;
    next_z = buffer_z;
    next_t = buffer_t;
    if (compare_advance) begin
      next_valid = {1'b0, buffer_valid[2:1]};
      next_z[0] = buffer_z[1];
      next_z[1] = buffer_z[2];
      next_t[0] = buffer_t[1];
      next_t[1] = buffer_t[2];
    end
    placed = !read_pending;
    for (int slot = 0; slot < 3; slot++) begin
      if (!placed && !next_valid[slot]) begin
        next_valid[slot] = 1'b1;
        next_z[slot] = sorted_rdata[63:48];
        next_t[slot] = sorted_rdata[47:32];
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort || start)
      buffer_valid <= 3'b000;
    else
      buffer_valid <= next_valid;
    buffer_z <= next_z;
    buffer_t <= next_t;
  end

  // LINK TESTS
  // Bounds of the new track in 18 bits keep every difference exact.
  logic               window_valid [WINDOW];
  logic signed [15:0] window_z [WINDOW];
  logic signed [15:0] window_t [WINDOW];
  logic signed [17:0] z_low;
  logic signed [17:0] z_high;
  logic signed [17:0] t_low;
  logic signed [17:0] t_high;
  logic [WINDOW-1:0]  linked;

  assign z_low = 18'(signed'(buffer_z[0])) - signed'({2'b00, zwin});
  assign z_high = 18'(signed'(buffer_z[0])) + signed'({2'b00, zwin});
  assign t_low = 18'(signed'(buffer_t[0])) - signed'({2'b00, twin});
  assign t_high = 18'(signed'(buffer_t[0])) + signed'({2'b00, twin});

  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      linked[position] = window_valid[position]
        && 18'(window_z[position]) >= z_low
        && 18'(window_z[position]) <= z_high
        && 18'(window_t[position]) >= t_low
        && 18'(window_t[position]) <= t_high;
    end
  end

  // UNION STAGE REGISTERS
  logic              union_valid;
  logic [WINDOW-1:0] union_linked;
  logic [7:0]        union_index;
  logic [7:0]        compare_index;
  logic              union_complete;

  assign compare_advance = buffer_valid[0] && (!union_valid || union_complete);

  always_ff @(posedge clk) begin
    if (rst || abort || start) begin
      union_valid <= 1'b0;
      compare_index <= 8'd0;
    end else if (compare_advance) begin
      union_valid <= 1'b1;
      compare_index <= compare_index + 8'd1;
    end else if (union_complete) begin
      union_valid <= 1'b0;
    end
    if (compare_advance) begin
      union_linked <= linked;
      union_index <= compare_index;
    end
  end

  // COORDINATE WINDOW
  // Position 0 is the track in the union stage, so the positions line up with the label window.
  always_ff @(posedge window_clk) begin
    if (rst || start) begin
      for (int position = 0; position < WINDOW; position++)
        window_valid[position] <= 1'b0;
    end else if (compare_advance) begin
      window_valid[0] <= 1'b1;
      window_z[0] <= buffer_z[0];
      window_t[0] <= buffer_t[0];
      for (int position = 1; position < WINDOW; position++) begin
        window_valid[position] <= window_valid[position - 1];
        window_z[position] <= window_z[position - 1];
        window_t[position] <= window_t[position - 1];
      end
    end
  end

  // ROOT COMPARISONS
  logic [7:0]        label [WINDOW];
  logic              label_equal [WINDOW][WINDOW];
  logic              label_less [WINDOW][WINDOW];
  logic [WINDOW-1:0] is_min;
  logic [WINDOW-1:0] is_max;
  logic [WINDOW-1:0] on_max;
  logic [7:0]        min_label;
  logic [7:0]        max_label;
  logic              mixed;
  logic              any_link;

  always_comb begin
    for (int a = 0; a < WINDOW; a++) begin
      for (int b = 0; b < WINDOW; b++) begin
        label_equal[a][b] = label[a] == label[b];
        label_less[a][b] = label[a] < label[b];
      end
    end
  end

  // Equal labels go to the lower position, so each vector has one bit at most.
  always_comb begin
    for (int a = 0; a < WINDOW; a++) begin
      is_min[a] = union_linked[a];
      is_max[a] = union_linked[a];
      for (int b = 0; b < WINDOW; b++) begin
        if (b != a) begin
          is_min[a] = is_min[a] && (!union_linked[b] || label_less[a][b] || (label_equal[a][b] && a < b));
          is_max[a] = is_max[a] && (!union_linked[b] || label_less[b][a] || (label_equal[a][b] && a < b));
        end
      end
    end
  end

  always_comb begin
    min_label = 8'd0;
    max_label = 8'd0;
    mixed = 1'b0;
    for (int a = 0; a < WINDOW; a++) begin
      min_label = min_label | ({8{is_min[a]}} & label[a]);
      max_label = max_label | ({8{is_max[a]}} & label[a]);
      on_max[a] = 1'b0;
      for (int b = 0; b < WINDOW; b++) begin
        on_max[a] = on_max[a] || (is_max[b] && label_equal[a][b]);
        if (b > a)
          mixed = mixed || (union_linked[a] && union_linked[b] && !label_equal[a][b]);
      end
    end
  end

  assign any_link = |union_linked;

  // UNION
  // A track linked to several roots merges the highest into the lowest, one write a cycle, and holds the stage
  // until one root is left.
  logic [7:0] new_label;

  assign union_complete = union_valid && !mixed;
  assign new_label = any_link ? min_label : union_index;

  assign link_valid = union_valid && any_link;
  assign link_child = mixed ? max_label : union_index;
  assign link_parent = min_label;
  assign root_valid = union_valid && !any_link;
  assign root_index = union_index;

  // LABEL WINDOW
  always_ff @(posedge window_clk) begin
    if (union_complete) begin
      label[0] <= new_label;
      for (int position = 1; position < WINDOW; position++)
        label[position] <= label[position - 1];
    end else if (union_valid) begin
      for (int position = 0; position < WINDOW; position++) begin
        if (on_max[position])
          label[position] <= min_label;
      end
    end
  end

  // DONE
  assign last_taken = union_complete && {1'b0, union_index} == track_count - 9'd1;

  always_ff @(posedge clk) begin
    if (rst || abort)
      done <= 1'b0;
    else
      done <= last_taken || (start && track_count == 9'd0);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && union_valid && mixed)
      assert (min_label < max_label);
  end

endmodule
