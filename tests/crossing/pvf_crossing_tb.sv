`timescale 1ns/1ps
// Four-state check of the configuration and status crossings between apb_clk and core_clk.
module pvf_crossing_tb;

  // TIMING
  localparam real APB_HALF_NS = 5.0;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 7.3;        // first rising apb_clk edge, 0.425 ns after a 1.25 ns core_clk edge
  localparam real APB_DRIVE_NS = 2.0;
  localparam real TRACK_DRIVE = 0.16;        // of a core_clk period after the rising edge
  localparam real SETTLE_NS = 0.001;         // checks of a time step run this long after it
  localparam real RESET_NS = 40.0;
  localparam real RESTART_NS = 100.0;
  localparam real SNAPSHOT_NS = 100.0;
  localparam int ARM_EDGES = 4;
  localparam int APB_USABLE_EDGES = 3;
  localparam int CORE_SETTLE_EDGES = 12;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int SOURCE_WAIT_LIMIT = 2000;
  localparam int LIST_WAIT_LIMIT = 2500;
  localparam int TAKE_WAIT_LIMIT = 400;
  localparam int LINE_LIMIT = 10;            // violations printed for each scenario

  // CASE 1
  localparam real CASE1_CORE_FALL_NS = 495.0;   // from the start of the scenario
  localparam real CASE1_APB_DELAY_NS = 13.0;
  localparam real CASE1_APB_RESET_NS = 2000.0;

  // CASE 2
  localparam int CASE2_EVENTS = 5;
  localparam real CASE2_RESET_DELAY_NS = 20.3;

  // RESET SWEEPS
  localparam int SWEEP_SLOTS = 8;            // apb_clk cycles by which the APB reset moves against the transfers
  localparam real FALL_START_NS = 25.0;
  localparam real FALL_APB_RESET_NS = 60.0;
  localparam real RISE_APB_FALL_NS = 5.0;
  localparam real RISE_APB_END_NS = 65.0;    // midway between two rising apb_clk edges
  localparam real RISE_CORE_RESET_NS = 50.0;
  localparam real RISE_FIRST_NS = -45.0;     // the APB reset ends up to this long before the core reset
  localparam real RISE_LAST_NS = 5.0;        // and up to this long after it
  localparam real OVERLAP_CORE_RESET_NS = 80.0;
  localparam real OVERLAP_FIRST_NS = 40.0;   // apb_rst_n falls at least this long before core_rst_n rises
  localparam real OVERLAP_TAIL_NS = 100.0;   // the APB reset outlasts the core reset by this much

  // ADDRESS MAP
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_ZWIN = 12'h008;
  localparam logic [11:0] ADDR_TWIN = 12'h00C;
  localparam logic [11:0] ADDR_EVENTS = 12'h020;
  localparam logic [15:0] ZWIN_RESET = 16'h0096;
  localparam logic [15:0] TWIN_RESET = 16'h0064;

  // OPTIONS
  function automatic real plusarg_ns(string name, real default_ns);
    int value_ps;
    if ($value$plusargs({name, "=%d"}, value_ps)) return value_ps / 1000.0;
    return default_ns;
  endfunction

  real core_period = plusarg_ns("core_period_ps", 1.25);
  real sweep_step = plusarg_ns("sweep_step_ps", 0.01);

  // DUT PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        trk_valid;
  logic [63:0] trk_data;
  logic        trk_last;
  logic        trk_ready;
  logic        vtx_valid;
  logic [63:0] vtx_data;
  logic        vtx_last;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pvf_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data),
    .trk_last    (trk_last),
    .trk_ready   (trk_ready),
    .vtx_valid   (vtx_valid),
    .vtx_data    (vtx_data),
    .vtx_last    (vtx_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Each core_clk edge is placed from time zero, so that a half period that is not a whole picosecond (555.5 ps at
  // 1.111 ns) does not drift.
  longint core_half_periods = 0;

  initial begin
    core_clk = 1'b0;
    forever begin
      core_half_periods++;
      #(core_half_periods * core_period / 2.0 - $realtime) core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE_NS) apb_clk = 1'b1;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // REPORTS
  typedef enum int {TOGGLE, HOLD, LOAD, BOUND, UNKNOWN, VALUE, STALL, RULES} rule_t;
  string rule_names[RULES] = '{"toggle", "hold", "load", "bound", "unknown", "value", "stall"};
  int rule_failures[RULES];
  int failures = 0;
  string family = "power-up";                // what the per-scenario counts and limits refer to
  string scenario = "power-up";              // the family, or one point of a sweep
  int family_failures = 0;
  int family_lines = 0;
  bit unknown_reported[string];

  function automatic void violation(rule_t rule, realtime at, string message);
    failures++;
    family_failures++;
    rule_failures[rule]++;
    if (family_lines < LINE_LIMIT)
      $display("crossing: %s: %0.3f ns: %s", scenario, at, message);
    family_lines++;
  endfunction

  // Comparisons are exact, so a value with unknown bits matches none.
  function automatic bit one_of32(logic [31:0] value, logic [31:0] allowed[$]);
    foreach (allowed[i]) if (value === allowed[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string join_parts(string parts[$]);
    string text;
    text = "";
    foreach (parts[i]) begin
      if (parts[i] == "") continue;
      text = text == "" ? parts[i] : {text, ", ", parts[i]};
    end
    return text;
  endfunction

  function automatic string count_text(int count, string noun);
    return count == 1 ? $sformatf("1 %s", noun) : $sformatf("%0d %ss", count, noun);
  endfunction

  // Bits that differ between the value before a change and after it may each be taken old, new or metastable.
  function automatic string mixture16(string name, logic [15:0] old_value, logic [15:0] new_value);
    if (old_value === new_value) return "";
    return $sformatf("%s 0x%h to 0x%h, anything from 0x%h to 0x%h (%s)", name, old_value, new_value,
                     old_value & new_value, old_value | new_value,
                     count_text($countones(old_value ^ new_value), "bit"));
  endfunction

  function automatic string mixture24(string name, logic [23:0] old_value, logic [23:0] new_value);
    if (old_value === new_value) return "";
    return $sformatf("%s 0x%h to 0x%h, anything from 0x%h to 0x%h (%s)", name, old_value, new_value,
                     old_value & new_value, old_value | new_value,
                     count_text($countones(old_value ^ new_value), "bit"));
  endfunction

  function automatic string mixture1(string name, logic old_value, logic new_value);
    if (old_value === new_value) return "";
    return $sformatf("%s %b to %b, either", name, old_value, new_value);
  endfunction

  // RESET STATE AT THE PORTS
  int core_low_edges = 0;
  int core_high_edges = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit rules_armed = 1'b0;                    // both resets have reached the logic
  bit known_armed = 1'b0;                    // both resets have ended and the first snapshot has crossed

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end
    if (core_low_edges >= ARM_EDGES && apb_low_edges >= ARM_EDGES) rules_armed = 1'b1;
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b1) begin
      apb_high_edges++;
      apb_low_edges = 0;
    end else begin
      apb_low_edges++;
      apb_high_edges = 0;
    end
    if (core_low_edges >= ARM_EDGES && apb_low_edges >= ARM_EDGES) rules_armed = 1'b1;
  end

  // A register that returns to its reset value inside its own reset takes nothing across the clocks.
  function automatic bit core_resetting();
    return core_rst_n !== 1'b1 || core_high_edges <= ARM_EDGES + 1;
  endfunction

  function automatic bit apb_resetting();
    return apb_rst_n !== 1'b1 || apb_high_edges <= ARM_EDGES;
  endfunction

  // CONFIGURATION CROSSING
`ifdef PVF_SATURATION
  localparam int CFG_BITS = 33;
  localparam logic [CFG_BITS-1:0] CFG_RESET = {1'b1, ZWIN_RESET, TWIN_RESET};
  wire [CFG_BITS-1:0] cfg_sent = {dut.u_apb_regs.saturate_enable, dut.u_apb_regs.zwin, dut.u_apb_regs.twin};
  wire [CFG_BITS-1:0] cfg_taken = {dut.u_cfg_sync.saturate_enable, dut.u_cfg_sync.zwin, dut.u_cfg_sync.twin};
`else
  localparam int CFG_BITS = 32;
  localparam logic [CFG_BITS-1:0] CFG_RESET = {ZWIN_RESET, TWIN_RESET};
  wire [CFG_BITS-1:0] cfg_sent = {dut.u_apb_regs.zwin, dut.u_apb_regs.twin};
  wire [CFG_BITS-1:0] cfg_taken = {dut.u_cfg_sync.zwin, dut.u_cfg_sync.twin};
`endif
  wire cfg_toggle = dut.u_apb_regs.cfg_toggle;
  wire cfg_ack = dut.u_cfg_sync.cfg_ack;
  wire cfg_load = dut.u_cfg_sync.load;

  function automatic logic [CFG_BITS-1:0] windows(logic [15:0] zwin, logic [15:0] twin, logic saturate = 1'b1);
`ifdef PVF_SATURATION
    return {saturate, zwin, twin};
`else
    return {zwin, twin};
`endif
  endfunction

  function automatic string cfg_text(logic [CFG_BITS-1:0] value);
`ifdef PVF_SATURATION
    return $sformatf("zwin 0x%h, twin 0x%h, saturate_enable %b", value[31:16], value[15:0], value[32]);
`else
    return $sformatf("zwin 0x%h, twin 0x%h", value[31:16], value[15:0]);
`endif
  endfunction

  function automatic string cfg_mixture(logic [CFG_BITS-1:0] old_value, logic [CFG_BITS-1:0] new_value);
    string parts[$];
    parts.push_back(mixture16("zwin", old_value[31:16], new_value[31:16]));
    parts.push_back(mixture16("twin", old_value[15:0], new_value[15:0]));
`ifdef PVF_SATURATION
    parts.push_back(mixture1("saturate_enable", old_value[32], new_value[32]));
`endif
    return join_parts(parts);
  endfunction

  realtime cfg_sent_at = -1.0;               // last change of the APB side's snapshot
  realtime cfg_toggle_at = -1.0;
  realtime cfg_load_at = -1.0;               // last core_clk edge with the load strobe
  realtime cfg_spoiled_at = -1.0;
  logic [CFG_BITS-1:0] cfg_sent_now;
  logic [CFG_BITS-1:0] cfg_sent_before;      // the snapshot before its last change
  bit cfg_sent_used = 1'b0;                  // changed or taken since the resets acted
  bit cfg_open = 1'b0;                       // a toggle that the core has not yet acknowledged
  logic cfg_open_value;
  realtime cfg_open_at = -1.0;

  always @(cfg_sent) begin
    if ($realtime != cfg_sent_at) cfg_sent_before = cfg_sent_now;
    cfg_sent_now = cfg_sent;
    cfg_sent_at = $realtime;
  end

  always @(cfg_toggle) cfg_toggle_at = $realtime;

  always @(cfg_sent or cfg_toggle) begin : cfg_sender_step
    realtime step;
    step = $realtime;
    #(SETTLE_NS);
    if (rules_armed && cfg_sent_at == step) begin
      cfg_sent_used = 1'b1;
      if (cfg_toggle_at != step)
        violation(TOGGLE, step, $sformatf("APB side changed the configuration snapshot without cfg_toggle: %s",
                                          cfg_mixture(cfg_sent_before, cfg_sent_now)));
      if (cfg_open)
        violation(HOLD, step, $sformatf({"APB side changed the configuration snapshot before cfg_ack answered ",
                                         "the toggle of %0.3f ns: %s"},
                                        cfg_open_at, cfg_mixture(cfg_sent_before, cfg_sent_now)));
    end
    if (cfg_toggle_at == step) begin
      cfg_open = cfg_ack !== cfg_toggle;
      cfg_open_value = cfg_toggle;
      cfg_open_at = step;
    end
  end

  always @(cfg_ack) begin
    #(SETTLE_NS);
    if (cfg_open && cfg_ack === cfg_open_value) cfg_open = 1'b0;
  end

  // STATUS CROSSING
  localparam int STATUS_BITS = 56;
  wire [STATUS_BITS-1:0] status_sent = {dut.u_status_sync.events_hold, dut.u_status_sync.truncated_hold,
                                        dut.u_status_sync.dropped_hold};
  wire [STATUS_BITS-1:0] status_taken = {dut.u_apb_regs.events_copy, dut.u_apb_regs.truncated_copy,
                                         dut.u_apb_regs.dropped_copy};
  wire status_ack = dut.u_status_sync.status_ack;
  wire status_req = dut.u_apb_regs.status_req;
  // The copy registers take their reset value, and no data, while the APB logic is in reset.
  wire status_load = dut.u_apb_regs.status_pending && dut.u_apb_regs.status_idle && !dut.u_apb_regs.rst;

  function automatic string status_text(logic [STATUS_BITS-1:0] value);
    return $sformatf("events 0x%h, truncated 0x%h, dropped 0x%h", value[55:40], value[39:24], value[23:0]);
  endfunction

  function automatic string status_mixture(logic [STATUS_BITS-1:0] old_value, logic [STATUS_BITS-1:0] new_value);
    string parts[$];
    parts.push_back(mixture16("events", old_value[55:40], new_value[55:40]));
    parts.push_back(mixture16("truncated", old_value[39:24], new_value[39:24]));
    parts.push_back(mixture24("dropped", old_value[23:0], new_value[23:0]));
    return join_parts(parts);
  endfunction

  realtime status_sent_at = -1.0;
  realtime status_ack_at = -1.0;
  realtime status_load_at = -1.0;            // last apb_clk edge with the copy strobe
  realtime status_spoiled_at = -1.0;
  logic [STATUS_BITS-1:0] status_sent_now;
  logic [STATUS_BITS-1:0] status_sent_before;
  bit status_sent_used = 1'b0;
  bit status_unread = 1'b0;                  // an acknowledge since the last request that the APB side has not copied

  always @(status_sent) begin
    if ($realtime != status_sent_at) status_sent_before = status_sent_now;
    status_sent_now = status_sent;
    status_sent_at = $realtime;
  end

  always @(status_ack) status_ack_at = $realtime;

  always @(status_sent or status_ack) begin : status_sender_step
    realtime step;
    step = $realtime;
    #(SETTLE_NS);
    if (rules_armed && status_sent_at == step) begin
      status_sent_used = 1'b1;
      if (status_ack_at != step)
        violation(TOGGLE, step, $sformatf("core changed the status hold without status_ack: %s",
                                          status_mixture(status_sent_before, status_sent_now)));
      if (status_unread)
        violation(HOLD, step, $sformatf({"core changed the status hold before the APB side copied it or ",
                                         "requested again: %s"},
                                        status_mixture(status_sent_before, status_sent_now)));
    end
    if (status_ack_at == step) status_unread = 1'b1;
  end

  always @(status_req) begin
    #(SETTLE_NS);
    status_unread = 1'b0;
  end

  // LOADS WITHOUT A TOGGLE
  // Consecutive loads with nothing to answer are reported as one run.
  localparam int CFG = 0;
  localparam int STATUS = 1;
  string load_text[2] = '{"core loaded the configuration snapshot with no new cfg_toggle to answer",
                          "APB side copied the status hold with no new status_ack to answer"};
  int run_loads[2] = '{0, 0};
  realtime run_first[2];
  realtime run_last[2];

  function automatic void unanswered_load(int crossing, realtime at);
    if (run_loads[crossing] == 0) run_first[crossing] = at;
    run_loads[crossing]++;
    run_last[crossing] = at;
  endfunction

  function automatic void end_run(int crossing);
    if (run_loads[crossing] == 0) return;
    if (run_loads[crossing] == 1)
      violation(LOAD, run_first[crossing], load_text[crossing]);
    else
      violation(LOAD, run_first[crossing], $sformatf("%s, on %0d edges up to %0.3f ns", load_text[crossing],
                                                     run_loads[crossing], run_last[crossing]));
    run_loads[crossing] = 0;
  endfunction

  // MIXED VALUES
  // A load inside the bound is given X on every bit that was changing, as silicon may take each of them either way.
  logic [CFG_BITS-1:0] cfg_mixed;
  logic [STATUS_BITS-1:0] status_mixed;

  task automatic spoil_configuration(logic [CFG_BITS-1:0] old_value, logic [CFG_BITS-1:0] new_value);
    cfg_mixed = cfg_taken;
    for (int i = 0; i < CFG_BITS; i++)
      if (old_value[i] !== new_value[i]) cfg_mixed[i] = 1'bx;
    cfg_spoiled_at = $realtime;
`ifdef PVF_SATURATION
    force dut.u_cfg_sync.saturate_enable = cfg_mixed[32];
    release dut.u_cfg_sync.saturate_enable;
`endif
    force dut.u_cfg_sync.zwin = cfg_mixed[31:16];
    release dut.u_cfg_sync.zwin;
    force dut.u_cfg_sync.twin = cfg_mixed[15:0];
    release dut.u_cfg_sync.twin;
  endtask

  task automatic spoil_status(logic [STATUS_BITS-1:0] old_value, logic [STATUS_BITS-1:0] new_value);
    status_mixed = status_taken;
    for (int i = 0; i < STATUS_BITS; i++)
      if (old_value[i] !== new_value[i]) status_mixed[i] = 1'bx;
    status_spoiled_at = $realtime;
    force dut.u_apb_regs.events_copy = status_mixed[55:40];
    release dut.u_apb_regs.events_copy;
    force dut.u_apb_regs.truncated_copy = status_mixed[39:24];
    release dut.u_apb_regs.truncated_copy;
    force dut.u_apb_regs.dropped_copy = status_mixed[23:0];
    release dut.u_apb_regs.dropped_copy;
  endtask

  // RECEIVER LOADS
  int cfg_loads = 0;
  int status_loads = 0;
  realtime cfg_closest = 1.0e9;              // shortest time from a change of the sender's data to a load
  realtime status_closest = 1.0e9;

  always @(posedge core_clk) begin : cfg_load_check
    realtime edge_at;
    logic load;
    logic ack_before;
    bit open_before;
    logic open_value;
    logic [CFG_BITS-1:0] value;
    logic [CFG_BITS-1:0] old_value;
    realtime changed_at;
    edge_at = $realtime;
    load = cfg_load;
    ack_before = cfg_ack;
    open_before = cfg_open;
    open_value = cfg_open_value;
    value = cfg_sent;
    old_value = cfg_sent_before;
    changed_at = cfg_sent_at;
    if (load === 1'b1) cfg_load_at = edge_at;
    #(SETTLE_NS);
    if (load === 1'b1 && rules_armed) begin
      cfg_sent_used = 1'b1;
      cfg_loads++;
      if (edge_at - changed_at < cfg_closest) cfg_closest = edge_at - changed_at;
      if (open_before && cfg_ack !== ack_before && cfg_ack === open_value) end_run(CFG);
      else unanswered_load(CFG, edge_at);
      if (cfg_taken !== value)
        violation(VALUE, edge_at, $sformatf("core took %s while the APB side held %s", cfg_text(cfg_taken),
                                            cfg_text(value)));
      if (edge_at - changed_at < core_period) begin
        violation(BOUND, edge_at, $sformatf({"core took the configuration snapshot %0.3f ns after the APB side ",
                                             "changed it at %0.3f ns, inside the %0.3f ns bound: %s"},
                                            edge_at - changed_at, changed_at, core_period,
                                            cfg_mixture(old_value, value)));
        spoil_configuration(old_value, value);
      end
    end else begin
      end_run(CFG);
    end
  end

  always @(posedge apb_clk) begin : status_load_check
    realtime edge_at;
    logic load;
    bit unread;
    logic [STATUS_BITS-1:0] value;
    logic [STATUS_BITS-1:0] old_value;
    realtime changed_at;
    edge_at = $realtime;
    load = status_load;
    unread = status_unread;
    value = status_sent;
    old_value = status_sent_before;
    changed_at = status_sent_at;
    if (load === 1'b1) status_load_at = edge_at;
    #(SETTLE_NS);
    if (load === 1'b1) status_unread = 1'b0;
    if (load === 1'b1 && rules_armed) begin
      status_sent_used = 1'b1;
      status_loads++;
      if (edge_at - changed_at < status_closest) status_closest = edge_at - changed_at;
      if (unread) end_run(STATUS);
      else unanswered_load(STATUS, edge_at);
      if (status_taken !== value)
        violation(VALUE, edge_at, $sformatf("APB side copied %s while the core held %s", status_text(status_taken),
                                            status_text(value)));
      if (edge_at - changed_at < core_period) begin
        violation(BOUND, edge_at, $sformatf({"APB side copied the status hold %0.3f ns after the core changed it ",
                                             "at %0.3f ns, inside the %0.3f ns bound: %s"},
                                            edge_at - changed_at, changed_at, core_period,
                                            status_mixture(old_value, value)));
        spoil_status(old_value, value);
      end
    end else begin
      end_run(STATUS);
    end
  end

  // RECEIVERS CHANGE ONLY ON A LOAD
  always @(cfg_taken) begin : cfg_receiver_step
    realtime step;
    step = $realtime;
    #(SETTLE_NS);
    if (rules_armed && step != cfg_load_at && step != cfg_spoiled_at &&
        !(core_resetting() && cfg_taken === CFG_RESET))
      violation(LOAD, step, $sformatf("core configuration changed without a load, to %s", cfg_text(cfg_taken)));
  end

  always @(status_taken) begin : status_receiver_step
    realtime step;
    step = $realtime;
    #(SETTLE_NS);
    if (rules_armed && step != status_load_at && step != status_spoiled_at &&
        !(apb_resetting() && status_taken === '0))
      violation(LOAD, step, $sformatf("APB status copy changed without a load, to %s", status_text(status_taken)));
  end

  // KNOWN VALUES
  // A sender's data must be known once it has changed or been taken after the resets acted. Before that the status
  // hold, which has no reset, may be unknown, as nothing takes it.
  function automatic void check_known(string name, bit unknown, string value);
    if (!known_armed || !unknown || unknown_reported.exists(name)) return;
    unknown_reported[name] = 1'b1;
    violation(UNKNOWN, $realtime, $sformatf("unknown bits in %s: %s", name, value));
  endfunction

  function automatic void check_crossings_known();
    check_known("the APB snapshot", cfg_sent_used && $isunknown(cfg_sent), cfg_text(cfg_sent));
    check_known("cfg_toggle", $isunknown(cfg_toggle), $sformatf("%b", cfg_toggle));
    check_known("the core windows", $isunknown(cfg_taken), cfg_text(cfg_taken));
    check_known("u_cfg_sync.load", $isunknown(cfg_load), $sformatf("%b", cfg_load));
    check_known("cfg_ack", $isunknown(cfg_ack), $sformatf("%b", cfg_ack));
    check_known("the status hold", status_sent_used && $isunknown(status_sent), status_text(status_sent));
    check_known("status_ack", $isunknown(status_ack), $sformatf("%b", status_ack));
    check_known("the APB status copy", $isunknown(status_taken), status_text(status_taken));
    check_known("the status copy strobe", $isunknown(status_load), $sformatf("%b", status_load));
    check_known("status_req", $isunknown(status_req), $sformatf("%b", status_req));
  endfunction

  always @(posedge core_clk) check_crossings_known();
  always @(posedge apb_clk) check_crossings_known();

  // HANDSHAKES THAT THE RESETS MEET
  // Counted as each reset reaches or leaves its logic, 3 core_clk or 2 apb_clk edges after the pin changes. A
  // handshake is in flight from its toggle until the APB side has seen the answer, 2 apb_clk cycles after the
  // core's acknowledge.
  typedef enum int {CORE_BEGINS, CORE_ENDS, APB_BEGINS, APB_ENDS, MOMENTS} moment_t;
  int meets_snapshot[MOMENTS];
  int meets_status[MOMENTS];
  realtime cfg_ack_at = -1.0;

  always @(cfg_ack) cfg_ack_at = $realtime;

  function automatic void count_meeting(moment_t moment);
    if (!rules_armed) return;
    if (cfg_open || $realtime - cfg_ack_at < 2.0 * APB_PERIOD_NS) meets_snapshot[moment]++;
    if (status_req !== status_ack || dut.u_apb_regs.status_pending === 1'b1) meets_status[moment]++;
  endfunction

  always @(core_rst_n) begin
    moment_t moment;
    moment = core_rst_n === 1'b1 ? CORE_ENDS : CORE_BEGINS;
    repeat (3) @(posedge core_clk);
    count_meeting(moment);
  end

  always @(apb_rst_n) begin
    moment_t moment;
    moment = apb_rst_n === 1'b1 ? APB_ENDS : APB_BEGINS;
    repeat (2) @(posedge apb_clk);
    count_meeting(moment);
  end

  // WINDOWS THE CORE MAY HOLD
  logic [CFG_BITS-1:0] cfg_allowed[$];
  bit cfg_allowed_on = 1'b0;
  logic [CFG_BITS-1:0] cfg_last_wrong;

  function automatic string allowed_text(logic [CFG_BITS-1:0] values[$]);
    string parts[$];
    foreach (values[i]) parts.push_back($sformatf("(%s)", cfg_text(values[i])));
    return join_parts(parts);
  endfunction

  function automatic void allow_windows(logic [CFG_BITS-1:0] values[$]);
    cfg_allowed = values;
    cfg_allowed_on = 1'b1;
    cfg_last_wrong = '0;
  endfunction

  always @(posedge core_clk) begin
    bit found;
    found = 1'b0;
    foreach (cfg_allowed[i]) if (cfg_taken === cfg_allowed[i]) found = 1'b1;
    if (cfg_allowed_on && !found && cfg_taken !== cfg_last_wrong) begin
      cfg_last_wrong = cfg_taken;
      violation(VALUE, $realtime, $sformatf("core windows are %s, none of %s", cfg_text(cfg_taken),
                                            allowed_text(cfg_allowed)));
    end
  end

  // MID-CYCLE SAMPLES
  logic core_ready_sample;
  logic apb_ready_sample;
  logic apb_error_sample;
  logic [31:0] apb_data_sample;

  always @(negedge core_clk) core_ready_sample = trk_ready;

  always @(negedge apb_clk) begin
    apb_ready_sample = apb_pready;
    apb_error_sample = apb_pslverr;
    apb_data_sample = apb_prdata;
  end

  // LIST MONITOR
  int lists_seen = 0;

  always @(negedge core_clk) begin
    if (vtx_valid === 1'b1 && vtx_last === 1'b1) lists_seen++;
  end

  task automatic wait_lists(int count);
    int edges;
    edges = 0;
    while (lists_seen < count && edges < LIST_WAIT_LIMIT) begin
      @(posedge core_clk);
      edges++;
    end
    if (lists_seen < count)
      violation(STALL, $realtime, $sformatf("%0d vertex lists sent, %0d expected", lists_seen, count));
  endtask

  // TRACK SOURCE
  bit source_busy = 1'b0;

  function automatic logic [63:0] track_word(int z0, int time_ps, int pt);
    return {16'(z0), 16'(time_ps), 16'(pt), 4'd6, 4'd3, 8'd0};
  endfunction

  task automatic source_idle();
    trk_valid = 1'b0;
    trk_data = '0;
    trk_last = 1'b0;
  endtask

  task automatic send_event(logic [63:0] tracks[$]);
    int edges;
    source_busy = 1'b1;
    foreach (tracks[i]) begin
      trk_valid = 1'b1;
      trk_data = tracks[i];
      trk_last = i == tracks.size() - 1;
      edges = 0;
      do begin
        @(posedge core_clk);
        edges++;
      end while (core_ready_sample !== 1'b1 && edges < SOURCE_WAIT_LIMIT);
      if (core_ready_sample !== 1'b1) begin
        violation(STALL, $realtime, "trk_ready stayed low");
        break;
      end
      #(core_period * TRACK_DRIVE);
    end
    source_idle();
    source_busy = 1'b0;
  endtask

  // APB MASTER
  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic wait_apb_usable();
    while (apb_rst_n !== 1'b1 || apb_high_edges < APB_USABLE_EDGES) begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
    end
  endtask

  // A transfer that meets an APB reset is abandoned, and done stays low.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data,
                              output bit done);
    int waits;
    done = 1'b0;
    read_data = 'x;
    wait_apb_usable();
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : '0;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_ready_sample === 1'b1) begin
        done = 1'b1;
        read_data = apb_data_sample;
        if (apb_error_sample !== 1'b0)
          violation(VALUE, $realtime, $sformatf("transfer to 0x%h ended with apb_pslverr %b", address,
                                                apb_error_sample));
        break;
      end
      if (apb_rst_n !== 1'b1) break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        violation(STALL, $realtime, $sformatf("transfer to 0x%h did not complete", address));
        break;
      end
    end
    #(APB_DRIVE_NS);
    apb_idle();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    apb_transfer(1'b1, address, data, unused, done);
    if (!done) violation(STALL, $realtime, $sformatf("write of 0x%h to 0x%h was abandoned", data, address));
  endtask

  task automatic apb_read_expect(logic [11:0] address, logic [31:0] allowed[$], output logic [31:0] data);
    bit done;
    string expected[$];
    apb_transfer(1'b0, address, '0, data, done);
    if (!done) begin
      violation(STALL, $realtime, $sformatf("read of 0x%h was abandoned", address));
      return;
    end
    if (one_of32(data, allowed)) return;
    foreach (allowed[i]) expected.push_back($sformatf("0x%h", allowed[i]));
    violation(VALUE, $realtime, $sformatf("read of 0x%h returned 0x%h, expected %s", address, data,
                                          join_parts(expected)));
  endtask

  task automatic check_registers(logic [CFG_BITS-1:0] expected);
    logic [31:0] data;
    apb_read_expect(ADDR_ZWIN, '{32'(expected[31:16])}, data);
    apb_read_expect(ADDR_TWIN, '{32'(expected[15:0])}, data);
`ifdef PVF_SATURATION
    apb_read_expect(ADDR_CTRL, '{32'(expected[32])}, data);
`endif
  endtask

  // The core has taken a snapshot when its windows show it.
  task automatic wait_windows(logic [CFG_BITS-1:0] expected);
    int edges;
    edges = 0;
    while (cfg_taken !== expected && edges < TAKE_WAIT_LIMIT) begin
      @(posedge core_clk);
      edges++;
    end
    if (cfg_taken !== expected)
      violation(VALUE, $realtime, $sformatf("core windows are %s, expected %s", cfg_text(cfg_taken),
                                            cfg_text(expected)));
  endtask

  task automatic wait_core_settled();
    while (core_rst_n !== 1'b1 || core_high_edges < CORE_SETTLE_EDGES) @(posedge core_clk);
  endtask

  // SCENARIOS
  realtime origin = 0.0;

  // Every scenario starts on an apb_clk edge, so that its times meet both clocks as a run from time zero does.
  task automatic begin_family(string name);
    end_run(CFG);
    end_run(STATUS);
    family = name;
    scenario = name;
    family_failures = 0;
    family_lines = 0;
    foreach (meets_snapshot[i]) begin
      meets_snapshot[i] = 0;
      meets_status[i] = 0;
    end
    unknown_reported.delete();
    if ($realtime > 0.0) begin
      @(posedge apb_clk);
      origin = $realtime - APB_PHASE_NS;
    end
  endtask

  task automatic end_family(string summary);
    end_run(CFG);
    end_run(STATUS);
    if (family_lines > LINE_LIMIT)
      $display("crossing: %s: %0d more violations not shown", family, family_lines - LINE_LIMIT);
    $display("crossing: %s: %s, %s", family, summary, count_text(family_failures, "violation"));
    $display("crossing: %s", $sformatf({"%s: snapshot and status handshakes in flight as the core reset began ",
                                        "%0d and %0d times, as it ended %0d and %0d, as the APB reset began %0d and ",
                                        "%0d, as it ended %0d and %0d"}, family,
                                       meets_snapshot[CORE_BEGINS], meets_status[CORE_BEGINS],
                                       meets_snapshot[CORE_ENDS], meets_status[CORE_ENDS],
                                       meets_snapshot[APB_BEGINS], meets_status[APB_BEGINS],
                                       meets_snapshot[APB_ENDS], meets_status[APB_ENDS]));
  endtask

  task automatic wait_until(real offset_ns);
    if (origin + offset_ns > $realtime) #(origin + offset_ns - $realtime);
    else violation(STALL, $realtime, $sformatf("scenario ran late for its step at %0.3f ns", origin + offset_ns));
  endtask

  task automatic restart();
    apb_idle();
    source_idle();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESTART_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(SNAPSHOT_NS);
    if (rules_armed) known_armed = 1'b1;
  endtask

  task automatic run_case1();
    logic [CFG_BITS-1:0] old_windows;
    logic [CFG_BITS-1:0] held_windows;
    begin_family("case 1");
    restart();
    apb_write(ADDR_ZWIN, 32'h012C);
    apb_write(ADDR_TWIN, 32'h00FA);
    apb_write(ADDR_ZWIN, 32'h012C);
    old_windows = windows(16'h012C, 16'h00FA);
    wait_windows(old_windows);

    wait_until(CASE1_CORE_FALL_NS);
    allow_windows('{old_windows, CFG_RESET});
    fork
      begin
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(CASE1_APB_DELAY_NS);
        apb_rst_n = 1'b0;
        #(CASE1_APB_RESET_NS);
        held_windows = cfg_taken;
        apb_rst_n = 1'b1;
      end
    join

    wait_apb_usable();
    wait_windows(CFG_RESET);
    repeat (CORE_SETTLE_EDGES) @(posedge core_clk);
    cfg_allowed_on = 1'b0;
    check_registers(CFG_RESET);
    end_family($sformatf("core windows %s through the APB reset and %s after it", cfg_text(held_windows),
                         cfg_text(cfg_taken)));
  endtask

  task automatic run_case2();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] after_reset;
    realtime acknowledged_at;
    int lists_before;
    begin_family("case 2");
    restart();
    lists_before = lists_seen;
    for (int i = 0; i < CASE2_EVENTS; i++) send_event('{track_word(100 * i, 0, 1024)});
    wait_lists(lists_before + CASE2_EVENTS);
    repeat (CORE_SETTLE_EDGES) @(posedge core_clk);

    acknowledged_at = status_ack_at;
    fork
      begin
        apb_read_expect(ADDR_EVENTS, '{32'(CASE2_EVENTS), 32'h0}, first);
        apb_read_expect(ADDR_EVENTS, '{32'(CASE2_EVENTS), 32'h0}, second);
      end
      begin
        wait (status_ack_at != acknowledged_at);
        #(status_ack_at + CASE2_RESET_DELAY_NS - $realtime);
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
    join

    wait_core_settled();
    apb_read_expect(ADDR_EVENTS, '{32'h0}, after_reset);
    end_family($sformatf("EVENTS read 0x%h, 0x%h across the core reset and 0x%h after it", first, second,
                         after_reset));
  endtask

  // The status that the next offset's resets meet: one event of an accepted and a dropped track, so that EVENTS
  // and DROPPED are both 1 once its list is sent.
  int lists_wanted = 0;

  task automatic start_status_event();
    lists_wanted = lists_seen + 1;
    fork
      send_event('{track_word(100, 0, 1024), track_word(200, 0, 64)});
    join_none
  endtask

  // One offset of the falling resets: a window write and a status read, then the core reset and the APB reset
  // offset_ns after it. The APB reset moves by whole apb_clk cycles against the transfers from one offset to the
  // next, and the core reset by the offset, so the resets meet each phase of both handshakes.
  task automatic fall_point(int index, real offset_ns);
    logic [15:0] zwin_old;
    logic [15:0] twin_old;
    logic [15:0] zwin_new;
    logic [CFG_BITS-1:0] old_windows;
    logic [31:0] status;
    logic [31:0] data;
    bit done;
    realtime apb_fall;
    scenario = $sformatf("fall sweep, APB reset %0.3f ns after the core reset", offset_ns);
    zwin_old = 16'h0100 + 16'(index);
    twin_old = 16'h0200 + 16'(index);
    zwin_new = 16'h0400 + 16'(index);
    old_windows = windows(zwin_old, twin_old, 1'b0);

    apb_write(ADDR_ZWIN, 32'(zwin_old));
    apb_write(ADDR_TWIN, 32'(twin_old));
`ifdef PVF_SATURATION
    apb_write(ADDR_CTRL, 32'h0);
`endif
    wait_windows(old_windows);
    while (source_busy) @(posedge core_clk);
    wait_lists(lists_wanted);

    allow_windows('{old_windows, windows(zwin_new, twin_old, 1'b0), CFG_RESET});
    apb_fall = FALL_START_NS + APB_PERIOD_NS * (index % SWEEP_SLOTS);
    @(posedge apb_clk);
    fork
      begin
        apb_transfer(1'b1, ADDR_ZWIN, 32'(zwin_new), data, done);
        apb_transfer(1'b0, ADDR_EVENTS, '0, status, done);
        if (done && !one_of32(status, '{32'h1, 32'h0}))
          violation(VALUE, $realtime, $sformatf("EVENTS read across the resets returned 0x%h, expected %s", status,
                                                "0x00000001 or 0x00000000"));
      end
      begin
        #(apb_fall - offset_ns);
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(apb_fall);
        apb_rst_n = 1'b0;
        #(FALL_APB_RESET_NS);
        apb_rst_n = 1'b1;
      end
    join

    start_status_event();
    wait_apb_usable();
    wait_core_settled();
    wait_windows(CFG_RESET);
    repeat (CORE_SETTLE_EDGES) @(posedge core_clk);
    cfg_allowed_on = 1'b0;
    check_registers(CFG_RESET);
    apb_read_expect(ADDR_EVENTS, '{32'h0}, data);
  endtask

  // One offset of the rising resets: the APB reset ends offset_ns after the core reset, and a status read and a
  // window write follow as soon as the APB side takes transfers. The APB reset ends midway between two rising
  // apb_clk edges and the core reset moves, so the core leaves its reset on each core_clk edge of an apb_clk cycle.
  // Where the APB reset ends first, its new snapshot and the transfers cross while the core is still in reset.
  task automatic rise_point(int index, real offset_ns);
    logic [15:0] zwin_old;
    logic [15:0] twin_old;
    logic [15:0] zwin_new;
    logic [CFG_BITS-1:0] old_windows;
    logic [CFG_BITS-1:0] new_windows;
    logic [31:0] data;
    scenario = $sformatf("rise sweep, APB reset ends %0.3f ns after the core reset", offset_ns);
    zwin_old = 16'h0800 + 16'(index);
    twin_old = 16'h0900 + 16'(index);
    zwin_new = 16'h0A00 + 16'(index);
    old_windows = windows(zwin_old, twin_old, 1'b0);
    new_windows = windows(zwin_new, TWIN_RESET);

    apb_write(ADDR_ZWIN, 32'(zwin_old));
    apb_write(ADDR_TWIN, 32'(twin_old));
`ifdef PVF_SATURATION
    apb_write(ADDR_CTRL, 32'h0);
`endif
    wait_windows(old_windows);

    allow_windows('{old_windows, CFG_RESET, new_windows});
    @(posedge apb_clk);
    fork
      begin
        #(RISE_APB_FALL_NS);
        apb_rst_n = 1'b0;
        #(RISE_APB_END_NS - RISE_APB_FALL_NS);
        apb_rst_n = 1'b1;
      end
      begin
        #(RISE_APB_END_NS - offset_ns - RISE_CORE_RESET_NS);
        core_rst_n = 1'b0;
        #(RISE_CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(RISE_APB_FALL_NS + APB_DRIVE_NS);
        wait_apb_usable();
        apb_read_expect(ADDR_EVENTS, '{32'h0}, data);
        apb_write(ADDR_ZWIN, 32'(zwin_new));
      end
    join

    wait_core_settled();
    wait_windows(new_windows);
    repeat (CORE_SETTLE_EDGES) @(posedge core_clk);
    cfg_allowed_on = 1'b0;
    check_registers(new_windows);
  endtask

  // One overlap of the two resets by the interface's rule: apb_rst_n falls offset_ns before core_rst_n rises and
  // stays low until well after trk_ready rises, so the APB side sends nothing new in between. The core must then
  // hold the reset windows when trk_ready first rises, so that the first event after the resets uses them.
  task automatic overlap_point(int index, real offset_ns);
    logic [CFG_BITS-1:0] old_windows;
    scenario = $sformatf("overlap sweep, APB reset %0.3f ns before the core reset's end", offset_ns);
    old_windows = windows(16'h0C00 + 16'(index), 16'h0D00 + 16'(index), 1'b0);

    apb_write(ADDR_ZWIN, 32'(old_windows[31:16]));
    apb_write(ADDR_TWIN, 32'(old_windows[15:0]));
`ifdef PVF_SATURATION
    apb_write(ADDR_CTRL, 32'h0);
`endif
    wait_windows(old_windows);

    allow_windows('{old_windows, CFG_RESET});
    @(posedge apb_clk);
    fork
      begin
        core_rst_n = 1'b0;
        #(OVERLAP_CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(OVERLAP_CORE_RESET_NS - offset_ns);
        apb_rst_n = 1'b0;
        #(offset_ns + OVERLAP_TAIL_NS);
        apb_rst_n = 1'b1;
      end
      begin
        #(OVERLAP_CORE_RESET_NS);
        @(posedge trk_ready);
        if (cfg_taken !== CFG_RESET)
          violation(VALUE, $realtime, $sformatf("core windows are %s as trk_ready rises after overlapping resets, not %s",
                                                cfg_text(cfg_taken), cfg_text(CFG_RESET)));
      end
    join

    wait_core_settled();
    wait_windows(CFG_RESET);
    repeat (CORE_SETTLE_EDGES) @(posedge core_clk);
    cfg_allowed_on = 1'b0;
    check_registers(CFG_RESET);
  endtask

  task automatic run_overlap_sweep(int points);
    begin_family("overlap sweep");
    restart();
    for (int i = 0; i < points; i++) overlap_point(i, OVERLAP_FIRST_NS + i * sweep_step);
    scenario = family;
    end_family($sformatf("%0d falls of the APB reset from %0.3f to %0.3f ns before the core reset's end", points,
                         OVERLAP_FIRST_NS, OVERLAP_FIRST_NS + (points - 1) * sweep_step));
  endtask

  task automatic run_fall_sweep(int points);
    begin_family("fall sweep");
    restart();
    start_status_event();
    for (int i = 0; i < points; i++) fall_point(i, i * sweep_step);
    scenario = family;
    end_family($sformatf("%0d offsets of the APB reset from 0 to %0.3f ns after the core reset", points,
                         (points - 1) * sweep_step));
  endtask

  task automatic run_rise_sweep(int points);
    begin_family("rise sweep");
    restart();
    for (int i = 0; i < points; i++) rise_point(i, RISE_FIRST_NS + i * sweep_step);
    scenario = family;
    end_family($sformatf("%0d offsets of the APB reset's end from %0.3f to %0.3f ns after the core reset's end",
                         points, RISE_FIRST_NS, RISE_FIRST_NS + (points - 1) * sweep_step));
  endtask

  function automatic string loads_text(string name, int count, realtime closest);
    if (count == 0) return $sformatf("no %s", name);
    return $sformatf("%0d %s, the closest %0.3f ns after its data changed", count, name, closest);
  endfunction

  // WATCHDOG
  realtime watchdog_ns;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    violation(STALL, $realtime, "watchdog expired");
    $display("crossing: FAIL, the run did not finish within %0.0f ns", watchdog_ns);
    $fatal(1, "crossing: watchdog");
  end

  // SEQUENCE
  initial begin
    string only;
    int points;
    int rise_points;
    string counts[$];
    if (!$value$plusargs("scenario=%s", only)) only = "all";
    points = $rtoi(APB_PERIOD_NS / sweep_step + 0.5);
    rise_points = $rtoi((RISE_LAST_NS - RISE_FIRST_NS) / sweep_step + 0.5);
    watchdog_ns = 20000.0 + points * 5000.0 + rise_points * 1000.0;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    source_idle();
    apb_idle();
    $display("crossing: core_clk %0.3f ns, apb_clk %0.3f ns, bound %0.3f ns, sweep step %0.3f ns",
             core_period, APB_PERIOD_NS, core_period, sweep_step);

    if (only inside {"all", "case1"}) run_case1();
    if (only inside {"all", "case2"}) run_case2();
    if (only inside {"all", "fall"}) run_fall_sweep(points);
    if (only inside {"all", "rise"}) run_rise_sweep(rise_points);
    if (only inside {"all", "overlap"}) run_overlap_sweep(points);
    if (!(only inside {"all", "case1", "case2", "fall", "rise", "overlap"}))
      violation(STALL, $realtime, $sformatf("no scenario named %s", only));

    $display("crossing: %s, %s", loads_text("snapshot loads", cfg_loads, cfg_closest),
             loads_text("status copies", status_loads, status_closest));
    foreach (rule_failures[i]) counts.push_back($sformatf("%s %0d", rule_names[i], rule_failures[i]));
    if (failures == 0) begin
      $display("crossing: PASS, both crossings kept their rules in %0.1f us of simulated time", $realtime / 1000.0);
      $finish;
    end
    $display("crossing: FAIL, %s (%s)", count_text(failures, "violation"), join_parts(counts));
    $fatal(1, "crossing: a data crossing can be taken with mixed bits");
  end

endmodule
