`timescale 1ns/1ps
// Four-state check that the control outputs of pvf_top are known from reset on.
module pvf_xprop_tb;

  // TIMING
  localparam real CORE_HALF_NS = 0.625;
  localparam real APB_HALF_NS = 5.0;
  localparam real CLOCK_START_NS = 2.0;
  localparam real APB_PHASE_NS = 2.183;      // asynchronous to core_clk
  localparam real RESET_START_NS = 5.0;      // every input is X before this
  localparam real RESET_NS = 40.0;           // minimum low time of both resets
  localparam real DRIVE_NS = 0.2;            // inputs change this long after a rising edge
  localparam real APB_DRIVE_NS = 2.0;
  localparam int ARM_EDGES = 4;              // outputs are known from the 4th rising edge after a reset falls
  localparam int IDLE_CYCLES = 300;
  localparam int LIST_DELAY = 1536;          // start edge to the header of the list
  localparam int TAIL_CYCLES = 100;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_EVENTS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5056_4631;

  // DUT PORTS
  // No initial values, so every input starts unknown.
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
  initial begin
    #(CLOCK_START_NS) core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    #(CLOCK_START_NS) apb_clk = 1'b0;
    #(APB_PHASE_NS) apb_clk = 1'b1;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  // OUTPUT CHECK
  int core_edges_in_reset = 0;
  int apb_edges_in_reset = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int unknown_samples = 0;
  int failures = 0;
  longint core_cycle = 0;            // rising core_clk edges since the resets were released
  bit released = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) $display("xprop: ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check_known(string name, logic value, string edge_name);
    if ($isunknown(value)) begin
      unknown_samples++;
      fail($sformatf("%s is %b at %s", name, value, edge_name));
    end
  endfunction

  function automatic void check_outputs(string edge_name);
    if (core_armed) begin
      check_known("trk_ready", trk_ready, edge_name);
      check_known("vtx_valid", vtx_valid, edge_name);
      check_known("vtx_last", vtx_last, edge_name);
    end
    if (apb_armed) begin
      check_known("apb_pready", apb_pready, edge_name);
      check_known("apb_pslverr", apb_pslverr, edge_name);
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && core_edges_in_reset < ARM_EDGES) begin
      core_edges_in_reset++;
      if (core_edges_in_reset == ARM_EDGES) core_armed = 1'b1;
    end
    if (released) core_cycle++;
    check_outputs("a rising core_clk edge");
  end

  always @(negedge core_clk) check_outputs("a falling core_clk edge");

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0 && apb_edges_in_reset < ARM_EDGES) begin
      apb_edges_in_reset++;
      if (apb_edges_in_reset == ARM_EDGES) apb_armed = 1'b1;
    end
    check_outputs("a rising apb_clk edge");
  end

  always @(negedge apb_clk) check_outputs("a falling apb_clk edge");

  // MID-CYCLE SAMPLES
  // The outputs are read at the falling edge, because a gate-level flop may change them within the time step of
  // the rising edge.
  logic        core_ready_sample;
  logic        apb_ready_sample;
  logic        apb_error_sample;
  logic [31:0] apb_data_sample;

  always @(negedge core_clk) core_ready_sample = trk_ready;

  always @(negedge apb_clk) begin
    apb_ready_sample = apb_pready;
    apb_error_sample = apb_pslverr;
    apb_data_sample = apb_prdata;
  end

  // LIST MONITOR
  int list_words = 0;
  int lists_seen = 0;
  logic [63:0] header = '0;

  always @(negedge core_clk) begin
    if (core_armed && vtx_valid === 1'b1) begin
      if (list_words == 0) header = vtx_data;
      list_words++;
      if (vtx_last === 1'b1) begin
        $display("xprop: list of %0d words at core cycle %0d, header %h", list_words, core_cycle, header);
        lists_seen++;
        list_words = 0;
      end
    end
  end

  // TRACK SOURCE
  // trk_data and trk_last are don't-care while trk_valid is low, so they are driven unknown then.
  function automatic logic [63:0] track_word(int z0, int time_ps, int pt);
    return {16'(z0), 16'(time_ps), 16'(pt), 4'd6, 4'd3, 8'd0};
  endfunction

  task automatic source_idle();
    trk_valid = 1'b0;
    trk_data = 'x;
    trk_last = 1'bx;
  endtask

  task automatic send_event(input logic [63:0] tracks[$], output longint start_cycle);
    start_cycle = -1;
    foreach (tracks[i]) begin
      trk_valid = 1'b1;
      trk_data = tracks[i];
      trk_last = i == tracks.size() - 1;
      do @(posedge core_clk);
      while (core_ready_sample !== 1'b1);
      if (start_cycle < 0) start_cycle = core_cycle;
      #(DRIVE_NS);
    end
    source_idle();
  endtask

  // APB MASTER
  // apb_paddr, apb_pwrite and apb_pwdata are don't-care outside a transfer and apb_pwdata in a read.
  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    data = 'x;
    forever begin
      @(posedge apb_clk);
      if (apb_ready_sample === 1'b1) begin
        data = apb_data_sample;
        if (apb_error_sample !== 1'b0)
          fail($sformatf("read of %h ended with apb_pslverr %b", address, apb_error_sample));
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("read of %h did not complete", address));
        break;
      end
    end
    #(APB_DRIVE_NS);
    apb_idle();
    $display("xprop: read of %h returned %h after %0d wait states", address, data, waits);
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] tracks[$];
    logic [31:0] data;
    longint start_cycle;

    #(RESET_START_NS);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    source_idle();
    apb_idle();

    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    released = 1'b1;
    if (!core_armed || !apb_armed) fail("a reset was shorter than four clock edges");

    // idle input
    repeat (IDLE_CYCLES) @(posedge core_clk);
    #(DRIVE_NS);

    // one short event, two linked tracks and one apart
    tracks = {track_word(1000, 0, 1024), track_word(1010, 5, 768), track_word(-2000, 20, 512)};
    send_event(tracks, start_cycle);
    $display("xprop: event started at core cycle %0d", start_cycle);

    apb_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID read returned %h", data));
    apb_read(ADDR_EVENTS, data);

    while (lists_seen == 0 && core_cycle < start_cycle + LIST_DELAY + TAIL_CYCLES) @(posedge core_clk);
    if (lists_seen == 0) fail("no vertex list was sent");
    repeat (TAIL_CYCLES) @(posedge core_clk);

    if (failures == 0) begin
      $display("xprop: PASS, control outputs known on every edge for %0d core cycles after reset", core_cycle);
      $finish;
    end
    $display("xprop: FAIL, %0d unknown output samples, %0d errors", unknown_samples, failures);
    $fatal(1, "xprop: control outputs of pvf_top not known after reset");
  end

endmodule
