// Parent array, root flags and the find loop of one lane.
module pvf_unionfind (
  input  logic        clk,
  input  logic        rst,

  // union requests from the edge builder
  input  logic        link_valid,       // parent[link_child] = link_parent
  input  logic [7:0]  link_child,
  input  logic [7:0]  link_parent,
  input  logic        root_valid,       // root_index enters as a root
  input  logic [7:0]  root_index,

  // find requests from the fit
  input  logic        find_start,
  input  logic        find_abort,
  input  logic [8:0]  track_count,
  output logic        found_valid,
  output logic [7:0]  found_index,
  output logic [7:0]  found_root,

  // parent array
  output logic        parent_ren,
  output logic [5:0]  parent_raddr,
  input  logic [63:0] parent_rdata,
  output logic        parent_wen,
  output logic [5:0]  parent_waddr,
  output logic [63:0] parent_wdata,
  output logic [63:0] parent_wmask
);

  // UNION REQUESTS
  // The requests are registered because the parent array is not read while edges are built.
  logic       link_pending;
  logic [7:0] link_pending_child;
  logic [7:0] link_pending_parent;
  logic       root_pending;
  logic [7:0] root_pending_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_pending <= 1'b0;
      root_pending <= 1'b0;
    end else begin
      link_pending <= link_valid;
      root_pending <= root_valid;
    end
    link_pending_child <= link_child;
    link_pending_parent <= link_parent;
    root_pending_index <= root_index;
  end

  // ROOT FLAGS
  logic [255:0] root_flag;

  always_ff @(posedge clk) begin
    if (link_pending)
      root_flag[link_pending_child] <= 1'b0;
    if (root_pending)
      root_flag[root_pending_index] <= 1'b1;
  end

  // FIND STATE
  // The next two tracks and their root flags are looked up a cycle ahead, so that a root track and the start of the
  // next walk share a cycle.
  logic [8:0] start_index;      // next track to look up
  logic       start_valid;
  logic       start_is_root;
  logic       second_valid;     // start_index + 1
  logic       second_is_root;
  logic       walking;          // a parent read is in flight
  logic [7:0] current_index;    // track of the walk
  logic [7:0] read_node;        // node whose parent is being read
  logic [7:0] prior_node;       // node whose parent is read_node
  logic       prior_valid;

  // LAUNCH CANDIDATE
  logic [7:0] second_index;
  logic [7:0] launch_index;
  logic       launch_ready;
  logic       resolve;

  assign second_index = start_index[7:0] + 8'd1;
  assign resolve = !walking && start_valid && start_is_root;
  assign launch_index = resolve ? second_index : start_index[7:0];
  assign launch_ready = resolve ? second_valid && !second_is_root : start_valid && !start_is_root;

  // FIND LOOP
  // Parent read data to the next read address in one cycle. The launch address comes from registers ahead of the
  // multiplexer, so that hold buffers for the macro land on that branch and not in the loop.
  logic [7:0] entry;
  logic       entry_is_root;
  logic       continue_walk;
  logic       launch;
  logic       finish;

  assign entry = parent_rdata[{read_node[1:0], 4'd0} +: 8];
  assign entry_is_root = root_flag[entry];
  assign continue_walk = walking && !entry_is_root;
  assign finish = walking && entry_is_root;
  assign launch = launch_ready && (!walking || entry_is_root);

  assign parent_ren = continue_walk || launch;
  assign parent_raddr = continue_walk ? entry[7:2] : launch_index[7:2];

  // LOOKAHEAD
  logic [1:0] consumed;
  logic [8:0] next_start;
  logic [8:0] next_second;
  logic [7:0] lookup_third;
  logic [7:0] lookup_fourth;
  logic       third_is_root;
  logic       fourth_is_root;

  assign consumed = 2'(resolve) + 2'(launch);
  assign next_start = start_index + 9'(consumed);
  assign next_second = next_start + 9'd1;
  assign lookup_third = find_start ? 8'd0 : 8'(start_index + 9'd2);
  assign lookup_fourth = find_start ? 8'd1 : 8'(start_index + 9'd3);
  assign third_is_root = root_flag[lookup_third];
  assign fourth_is_root = root_flag[lookup_fourth];

  always_ff @(posedge clk) begin
    if (rst || find_abort) begin
      start_valid <= 1'b0;
      second_valid <= 1'b0;
      walking <= 1'b0;
      prior_valid <= 1'b0;
    end else if (find_start) begin
      start_index <= 9'd0;
      start_valid <= track_count != 9'd0;
      second_valid <= track_count > 9'd1;
      start_is_root <= third_is_root;
      second_is_root <= fourth_is_root;
      walking <= 1'b0;
      prior_valid <= 1'b0;
    end else begin
      if (consumed != 2'd0) begin
        start_index <= next_start;
        start_valid <= next_start < track_count;
        second_valid <= next_second < track_count;
      end
      case (consumed)
        2'd1: begin
          start_is_root <= second_is_root;
          second_is_root <= third_is_root;
        end
        2'd2: begin
          start_is_root <= third_is_root;
          second_is_root <= fourth_is_root;
        end
        default: begin
        end
      endcase
      walking <= continue_walk || launch;
      prior_valid <= continue_walk;
    end
    if (continue_walk) begin
      read_node <= entry;
      prior_node <= read_node;
    end else if (launch) begin
      read_node <= launch_index;
      current_index <= launch_index;
    end
  end

  // FOUND TRACKS
  always_ff @(posedge clk) begin
    if (rst || find_abort)
      found_valid <= 1'b0;
    else
      found_valid <= finish || resolve;
    found_index <= finish ? current_index : start_index[7:0];
    found_root <= finish ? entry : start_index[7:0];
  end

  // PATH HALVING
  // The grandparent write is dropped when it meets this cycle's read on one word, because the register file leaves
  // that read undefined. Both candidate read addresses are compared beside the flag lookup to keep the loop short.
  logic halve;
  logic halve_conflict;
  logic entry_conflict;
  logic launch_conflict;

  assign halve = walking && prior_valid;
  assign entry_conflict = entry[7:2] == prior_node[7:2];
  assign launch_conflict = launch_ready && launch_index[7:2] == prior_node[7:2];
  assign halve_conflict = entry_is_root ? launch_conflict : entry_conflict;

  // PARENT WRITE PORT
  logic [7:0] write_value;
  logic [1:0] write_entry;

  assign parent_wen = link_pending || (halve && !halve_conflict);
  assign parent_waddr = link_pending ? link_pending_child[7:2] : prior_node[7:2];
  assign write_value = link_pending ? link_pending_parent : entry;
  assign write_entry = link_pending ? link_pending_child[1:0] : prior_node[1:0];
  assign parent_wdata = {4{8'h00, write_value}};
  assign parent_wmask = 64'hffff << {write_entry, 4'd0};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(link_pending && root_pending));
      assert (!(link_pending && (walking || start_valid)));
      assert (!(finish && resolve));
      if (finish)
        assert (entry <= current_index);
    end
  end

endmodule
