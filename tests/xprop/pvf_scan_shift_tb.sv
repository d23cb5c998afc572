`timescale 1ns/1ps
// Scan shift check of the stitched netlist, one pattern through each of the eight chains.
module pvf_scan_shift_tb;

  // TIMING
  localparam real HALF_NS = 5.0;             // 100 MHz on both clocks
  localparam real APB_PHASE_NS = 2.5;
  localparam real DRIVE_NS = 1.0;            // scan_in changes this long after a rising edge
  localparam int CHAINS = 8;
  localparam int APB_CHAIN = 7;
  localparam int EXTRA_BITS = 256;           // compared bits after each chain has filled
  localparam int REPORT_LIMIT = 10;

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic [63:0] vtx_data;
  logic [31:0] apb_prdata;
  logic        trk_ready;
  logic        vtx_valid;
  logic        vtx_last;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Shift mode: test_mode and scan_en high, resets released, functional inputs quiet
  pvf_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .trk_valid   (1'b0),
    .trk_data    (64'd0),
    .trk_last    (1'b0),
    .trk_ready   (trk_ready),
    .vtx_valid   (vtx_valid),
    .vtx_data    (vtx_data),
    .vtx_last    (vtx_last),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN LENGTHS
  // Flops and inversions of each chain, read from the placed database: +length<i>=N +inversions<i>=N
  int lengths[CHAINS];
  bit invert[CHAINS];
  int cycles;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) $display("scan-shift: ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // PATTERNS
  // One 32-bit LFSR per chain, each from its own seed, so that crossed chains are told apart.
  bit patterns[CHAINS][$];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      lfsr = 32'h1357_9bdf ^ (32'(chain + 1) * 32'h9e37_79b9);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        patterns[chain].push_back(lfsr[0]);
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endfunction

  // CLOCKS
  initial forever #(HALF_NS) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(HALF_NS) apb_clk = ~apb_clk;
  end

  // SHIFT AND COMPARE
  // Bit k enters in cycle k and leaves scan_out in cycle k + length, inverted once for each inversion.
  int core_cycle = 0;
  int apb_cycle = 0;
  int compared[CHAINS];
  bit running = 1'b0;

  task automatic drive(int chain, int cycle);
    if (cycle < cycles) scan_in[chain] = patterns[chain][cycle];
  endtask

  task automatic compare(int chain, int cycle);
    bit expected;
    if (cycle < lengths[chain] || cycle >= cycles) return;
    expected = patterns[chain][cycle - lengths[chain]] ^ invert[chain];
    compared[chain]++;
    if (scan_out[chain] !== expected)
      fail($sformatf("scan_out[%0d] is %b in cycle %0d, expected %b", chain, scan_out[chain], cycle, expected));
  endtask

  always @(posedge core_clk) if (running) begin
    core_cycle++;
    #(DRIVE_NS);
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain != APB_CHAIN) drive(chain, core_cycle);
  end

  always @(negedge core_clk) if (running)
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain != APB_CHAIN) compare(chain, core_cycle);

  always @(posedge apb_clk) if (running) begin
    apb_cycle++;
    #(DRIVE_NS);
    drive(APB_CHAIN, apb_cycle);
  end

  always @(negedge apb_clk) if (running) compare(APB_CHAIN, apb_cycle);

  // SEQUENCE
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inversions;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions) || lengths[chain] < 1) begin
        $display("scan-shift: FAIL, no length or inversion count for chain %0d", chain);
        $fatal(1, "scan-shift: chain lengths missing");
      end
      invert[chain] = inversions % 2;
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    cycles = longest + EXTRA_BITS;
    make_patterns();

    // cycle 0 starts at the first rising edge of each clock
    for (int chain = 0; chain < CHAINS; chain++) drive(chain, 0);
    running = 1'b1;
    wait (core_cycle >= cycles && apb_cycle >= cycles);
    @(posedge core_clk);
    @(posedge apb_clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %0d, %0d flops, %s, %0d bits compared", chain, lengths[chain],
               invert[chain] ? "inverting" : "not inverting", compared[chain]);
      if (compared[chain] < EXTRA_BITS) fail($sformatf("chain %0d compared only %0d bits", chain, compared[chain]));
    end
    if (failures == 0) begin
      $display("scan-shift: PASS, every chain returned its pattern after its length");
      $finish;
    end
    $display("scan-shift: FAIL, %0d errors", failures);
    $fatal(1, "scan-shift: chains do not shift their patterns");
  end

endmodule
