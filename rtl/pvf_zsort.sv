// Quality cuts, z histogram and counting sort of one lane.
module pvf_zsort (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ingest
  input  logic        start,            // first track of an event
  input  logic        candidate,        // in_data is a candidate of the event
  input  logic [63:0] in_data,
  output logic        accept,
  output logic [8:0]  track_count,

  // sort
  input  logic        sort_start,
  input  logic        abort,
  output logic        sort_done,

  // raw store
  output logic        raw_ce,
  output logic        raw_we,
  output logic [7:0]  raw_addr,
  output logic [63:0] raw_wdata,
  input  logic [63:0] raw_rdata,

  // sorted store write
  output logic        sorted_we,
  output logic [7:0]  sorted_waddr,
  output logic [63:0] sorted_wdata
);

  localparam int BINS = 64;

  // QUALITY CUTS
  logic [15:0] pt;
  logic [3:0]  stubs;
  logic [3:0]  chi2_class;

  assign pt = in_data[31:16];
  assign stubs = in_data[15:12];
  assign chi2_class = in_data[11:8];
  assign accept = candidate && stubs >= 4'd4 && chi2_class <= 4'd11 && pt >= 16'd128;

  // INGEST
  logic [8:0] count_base;

  assign count_base = start ? 9'd0 : track_count;
  assign raw_wdata = in_data;

  always_ff @(posedge clk) begin
    if (rst)
      track_count <= 9'd0;
    else if (start || accept)
      track_count <= count_base + {8'd0, accept};
  end

  // Bin of a track is z0[15:10] with the sign bit inverted.
  logic       count_valid;
  logic [5:0] count_bin;

  always_ff @(posedge clk) begin
    if (rst)
      count_valid <= 1'b0;
    else
      count_valid <= accept;
    count_bin <= {!in_data[63], in_data[62:58]};
  end

  // SORT CONTROL
  logic       prefix_active;
  logic [3:0] prefix_step;
  logic       scatter_active;
  logic [8:0] scatter_read_index;
  logic       scatter_pending;
  logic [8:0] scatter_write_count;
  logic       scatter_valid;
  logic       scatter_read;

  assign scatter_read = scatter_active && scatter_read_index < track_count;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      prefix_active <= 1'b0;
      scatter_active <= 1'b0;
      scatter_pending <= 1'b0;
      sort_done <= 1'b0;
    end else begin
      sort_done <= 1'b0;
      scatter_pending <= scatter_read;
      if (sort_start) begin
        prefix_active <= 1'b1;
        prefix_step <= 4'd0;
      end else if (prefix_active) begin
        prefix_step <= prefix_step + 4'd1;
        if (prefix_step == 4'd15) begin
          prefix_active <= 1'b0;
          scatter_active <= 1'b1;
          scatter_read_index <= 9'd0;
          scatter_write_count <= 9'd0;
        end
      end else if (scatter_active) begin
        if (scatter_read)
          scatter_read_index <= scatter_read_index + 9'd1;
        if (scatter_valid)
          scatter_write_count <= scatter_write_count + 9'd1;
        if (scatter_write_count == track_count) begin
          scatter_active <= 1'b0;
          sort_done <= 1'b1;
        end
      end
    end
  end

  // RAW STORE PORT
  assign raw_ce = accept || scatter_read;
  assign raw_we = accept;
  assign raw_addr = accept ? count_base[7:0] : scatter_read_index[7:0];

  // SCATTER
  logic [63:0] scatter_word;
  logic [5:0]  scatter_bin;

  always_ff @(posedge clk) begin
    if (rst || abort)
      scatter_valid <= 1'b0;
    else
      scatter_valid <= scatter_pending;
    scatter_word <= raw_rdata;
  end

  assign scatter_bin = {!scatter_word[63], scatter_word[62:58]};

  // HISTOGRAM CLOCK GATE
  logic hist_clk;

  pvf_clock_gate u_hist_gate (
    .clk       (clk),
    .enable    (start || count_valid || prefix_active || scatter_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (hist_clk)
  );

  // HISTOGRAM
  // The prefix sum shifts the bank by four bins a cycle and leaves the first index of each bin in its place.
  logic [8:0] bin_count [BINS];
  logic [5:0] update_bin;
  logic [8:0] update_count;
  logic [8:0] update_value;
  logic [8:0] prefix_sum;
  logic [8:0] prefix_start [4];

  assign update_bin = count_valid ? count_bin : scatter_bin;
  assign update_count = bin_count[update_bin];
  assign update_value = update_count + 9'd1;

  assign prefix_start[0] = prefix_sum;
  assign prefix_start[1] = prefix_start[0] + bin_count[0];
  assign prefix_start[2] = prefix_start[1] + bin_count[1];
  assign prefix_start[3] = prefix_start[2] + bin_count[2];

  always_ff @(posedge hist_clk) begin
    if (rst || start) begin
      for (int bin = 0; bin < BINS; bin++)
        bin_count[bin] <= 9'd0;
    end else if (prefix_active) begin
      for (int bin = 0; bin < BINS - 4; bin++)
        bin_count[bin] <= bin_count[bin + 4];
      for (int offset = 0; offset < 4; offset++)
        bin_count[BINS - 4 + offset] <= prefix_start[offset];
    end else if (count_valid || scatter_valid) begin
      bin_count[update_bin] <= update_value;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_start)
      prefix_sum <= 9'd0;
    else if (prefix_active)
      prefix_sum <= prefix_start[3] + bin_count[3];
  end

  // SORTED STORE WRITE
  // Ingest and scatter never overlap, so the scatter address shares the lookup of the increment.
  assign sorted_we = scatter_valid;
  assign sorted_waddr = update_count[7:0];
  assign sorted_wdata = scatter_word;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(count_valid && scatter_valid));
      assert (!(accept && scatter_read));
      if (accept)
        assert (count_base < 9'd256);
    end
  end

endmodule
