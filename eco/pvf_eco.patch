diff --git a/design.json b/design.json
index 5c4470a..f5153dc 100644
--- a/design.json
+++ b/design.json
@@ -57,7 +57,8 @@
       "tests/cases/vectors_tracks.hex",
       "tests/cases/vectors_expect.hex",
       "tests/cases/cut_hub_tracks.hex",
-      "tests/cases/cut_hub_expect.hex"
+      "tests/cases/cut_hub_expect.hex",
+      "tests/cases/vectors_expect_clear.hex"
     ],
     "seconds": 40,
     "plusargs": [
@@ -70,9 +71,9 @@
       "+test=core_reset",
       "+test=both_resets +verilator+rand+reset+2 +verilator+seed+5",
       "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+1",
-      "+test=vectors",
+      "+test=saturation +cases=build/eco/src/tests/cases",
       "+test=cut_then_short",
-      "+test=test_mode"
+      "+test=test_mode +cases=build/eco/src/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index 798bf4b..95f08d2 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -215,7 +215,8 @@ at once, and the rest of the event is taken at full rate and dropped.
 Vertex finding
 --------------
 
-The result of an event is defined here exactly, so that a model can predict every output bit.
+The result of an event is defined here exactly, from its tracks, the windows and the weight-saturation enable, so
+that a model can predict every output bit.
 
 1. The accepted tracks are put in a stable order by z bin. The bin of a track is ``z0[15:10]`` with bit 15
    inverted, which is ``(z0 + 32768) >> 10``: 64 bins of 10.24 mm from -327.68 mm. Tracks in one bin keep their
@@ -223,7 +224,9 @@ The result of an event is defined here exactly, so that a model can predict ever
 2. Tracks ``i < j`` are linked when ``j - i <= 8``, ``|z0_j - z0_i| <= ZWIN`` and ``|time_j - time_i| <= TWIN``,
    with the differences taken exactly (17 bits) and ``ZWIN`` and ``TWIN`` the unsigned 16-bit windows set over APB.
 3. A *component* is a connected set of linked tracks. Its *root* is its lowest index.
-4. Each track has a weight ``w = pt[15:4]`` (12 bits, 0.25 GeV). For each component the block sums in index order:
+4. Each track has a weight ``w``, which is ``pt[15:4]`` (12 bits, 0.25 GeV) capped at 400 (100 GeV) when the
+   event is weighted with the weight-saturation enable set (below). For each component the block sums in index
+   order:
 
    - ``sum_w``, the sum of ``w`` (20 bits, unsigned, cannot overflow),
    - ``sum_z``, the sum of ``floor(w * z0 / 64)``, saturated to the signed 22-bit range after every addition,
@@ -345,8 +348,8 @@ transfer that ends in an error sends no snapshot.
    * - 0x004
      - ``CTRL``
      - read/write
-     - 0x00000000
-     - 31:0 reserved, read as zero, writes ignored
+     - 0x00000001
+     - 0 weight-saturation enable, 31:1 reserved
    * - 0x008
      - ``ZWIN``
      - read/write
@@ -368,20 +371,46 @@ transfer that ends in an error sends no snapshot.
      - 0
      - 23:0 sum of the dropped counts of lists sent (saturating), 31:24 zero
 
-``CTRL`` bit 0 is reserved for a weight-saturation enable. Reserved bits read as zero. A read or write of an
-address not in the table, and a write to ``ID``, ``EVENTS`` or ``DROPPED``, completes with ``apb_pslverr`` high
-and changes nothing.
+Reserved bits read as zero and writes to them are ignored. A read or write of an address not in the table, and a
+write to ``ID``, ``EVENTS`` or ``DROPPED``, completes with ``apb_pslverr`` high and changes nothing.
 
 Configuration writes
 ~~~~~~~~~~~~~~~~~~~~
 
-``ZWIN`` and ``TWIN`` are held in the APB domain and copied to the core as one snapshot after every write. A
-write completes in the access cycle (no wait state) unless the core has not yet taken the previous write's
-snapshot, in which case ``apb_pready`` stays low until it has. The core uses the new windows for every event
-whose start edge comes at least 8 ``core_clk`` cycles after the write's completing edge plus 2 ``apb_clk``
+``CTRL``, ``ZWIN`` and ``TWIN`` are held in the APB domain and copied to the core as one snapshot after every
+write. A write completes in the access cycle (no wait state) unless the core has not yet taken the previous
+write's snapshot, in which case ``apb_pready`` stays low until it has. The core uses the new values for every
+event whose start edge comes at least 8 ``core_clk`` cycles after the write's completing edge plus 2 ``apb_clk``
 cycles. An event already in progress judges the links of the tracks before some index with the old windows and of
 the rest with the new ones, so software changes the windows only between events.
 
+Weight saturation
+~~~~~~~~~~~~~~~~~
+
+With ``CTRL`` bit 0 set, every track of an event is weighted ``min(pt[15:4], 400)`` in ``sum_w``, ``sum_z`` and
+``sum_t``, so a track above 100 GeV counts as one of 100 GeV. Tracks of ``pt`` 6400 to 6415 already have a weight
+of 400 and are not changed. With the bit clear the weight is ``pt[15:4]``. The quality cuts, the links and the
+header are the same either way.
+
+The enable is taken once for each event, so all tracks of an event are weighted alike. An event that starts on or
+after the edge given above for configuration writes uses the new value, and an earlier event uses the old or the
+new value for all of its tracks.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Reset
+     - Enable afterwards
+   * - ``core_rst_n`` alone
+     - ``CTRL`` keeps its value, and the first event after the reset uses it.
+   * - ``apb_rst_n`` alone
+     - ``CTRL`` returns to 1. Events that start once the reset values have been taken, as for the windows, are
+       saturated. An event already in progress uses either value.
+   * - both, overlapping
+     - ``CTRL`` returns to 1 and the first event after the resets is saturated. The resets overlap when
+       ``apb_rst_n`` falls at least 40 ns before ``core_rst_n`` rises. With less overlap the first event after
+       the resets uses either value.
+
 Status reads
 ~~~~~~~~~~~~
 
diff --git a/model/pvf_model.py b/model/pvf_model.py
index 48d3a39..257d2f9 100644
--- a/model/pvf_model.py
+++ b/model/pvf_model.py
@@ -17,6 +17,7 @@ SLOT = 1536
 ZWIN_RESET = 0x96
 TWIN_RESET = 0x64
 WEIGHT_CAP = 400
+SAT_EN_RESET = True  # CTRL bit 0 after the APB reset
 SUM_LOW = -(1 << 21)
 SUM_HIGH = (1 << 21) - 1
 DROPPED_MAX = 0xFFFF
@@ -177,7 +178,7 @@ def find_root(parent, is_root, index):
     return index
 
 
-def find_vertices(candidates, zwin=ZWIN_RESET, twin=TWIN_RESET, sat_en=False):
+def find_vertices(candidates, zwin=ZWIN_RESET, twin=TWIN_RESET, sat_en=SAT_EN_RESET):
     accepted = [track for track in candidates if track.passes_cuts()]
     ordered = sorted(accepted, key=Track.z_bin)
     parent, is_root, joins = build_edges(ordered, zwin, twin)
@@ -522,7 +523,7 @@ def admit(entries, ready_from=0):
     return events
 
 
-def run_stream(entries, zwin=ZWIN_RESET, twin=TWIN_RESET, sat_en=False, ready_from=0):
+def run_stream(entries, zwin=ZWIN_RESET, twin=TWIN_RESET, sat_en=SAT_EN_RESET, ready_from=0):
     events = admit(entries, ready_from)
     back_idle = [-NEVER] * NUM_LANES
     buffer_free = [-NEVER] * NUM_LANES
@@ -622,7 +623,7 @@ def run_workload(count, seed, splitting):
 
     for _ in range(count):
         event = workload_event(rng)
-        finding = find_vertices(event.tracks)
+        finding = find_vertices(event.tracks, sat_en=False)
         schedule = lane_schedule(finding, MAX_CANDIDATES - 1, splitting=splitting)
         for phase in phases:
             lengths[phase].append(schedule.lengths[phase])
@@ -914,6 +915,12 @@ def write_vectors(directory):
         with open(os.path.join(directory, name), "w") as handle:
             handle.write("\n".join(lines) + "\n")
     print(f"{len(events)} events, {len(tracks_lines)} track lines, {len(expect_lines)} expected lines")
+
+    # the same stream weighted as the base revision does, for the run that clears the enable
+    tracks_name, expect_name = vector_file_names()
+    clear_name = expect_name.replace(".hex", "_clear.hex")
+    expect_file(os.path.join(directory, tracks_name), os.path.join(directory, clear_name),
+                ZWIN_RESET, TWIN_RESET, False)
     for (name, _, _), event in zip(named, events):
         print(f"event {event.number} {name:26s} start {event.start:5d} accepted {event.accepted:3d} "
               f"dropped {event.dropped:3d} vertices {len(event.vertices)} {describe_take(event)}")
@@ -946,7 +953,8 @@ def expect_file(tracks_path, out_path, zwin, twin, sat_en):
             offsets = []
     events = run_stream(entries, zwin, twin, sat_en)
 
-    lines = [f"// Generated by python3 model/pvf_model.py expect from {os.path.basename(tracks_path)}"]
+    lines = [f"// Generated by python3 model/pvf_model.py{define_options()} expect {os.path.basename(tracks_path)} "
+             f"{'--sat-en' if sat_en else '--no-sat-en'}"]
     for event in events:
         lines.append(f"// event {event.number} lane {event.lane}, header at edge {event.words[0][0]}")
         lines += [f"{1 << 65 | last << 64 | word:017x}" for _, last, word in event.words]
@@ -979,18 +987,28 @@ def hand_cases():
 
     # saturation after every addition, with and without the weight cap
     tracks = [Track(32000, 0, 65535)] * 3
-    vertex = find_vertices(tracks).vertices()[0]
+    vertex = find_vertices(tracks, sat_en=False).vertices()[0]
     expect("positive saturation", (vertex.sum_z, vertex.sum_w, vertex.z()), (2097151, 12285, 10925))
     tracks = [Track(-32000, 0, 65535)] * 3
-    vertex = find_vertices(tracks).vertices()[0]
+    vertex = find_vertices(tracks, sat_en=False).vertices()[0]
     expect("negative saturation", (vertex.sum_z, vertex.z()), (-2097152, -10925))
     tracks = [Track(32000, 0, 65535)] * 3
     vertex = find_vertices(tracks, sat_en=True).vertices()[0]
     expect("weight cap", (vertex.sum_w, vertex.sum_z, vertex.z()), (1200, 600000, 32000))
     tracks = [Track(0, 32000, 65535), Track(0, 32000, 65535), Track(0, -32000, 65535)]
-    vertex = find_vertices(tracks, twin=0xFFFF).vertices()[0]
+    vertex = find_vertices(tracks, twin=0xFFFF, sat_en=False).vertices()[0]
     expect("saturation order", (vertex.sum_t, vertex.t()), (49651, 258))
 
+    # weights either side of 100 GeV, with the enable at its reset value and clear
+    tracks = [Track(-20000 + 10000 * n, 0, pt) for n, pt in enumerate((6399, 6400, 6415, 6416, 65535))]
+    vertices = find_vertices(tracks).vertices()
+    expect("cap boundary", [(vertex.root, vertex.sum_w) for vertex in vertices],
+           [(1, 400), (2, 400), (3, 400), (4, 400), (0, 399)])
+    expect("cap boundary z", vertices[3].sum_z, 125000)
+    vertices = find_vertices(tracks, sat_en=False).vertices()
+    expect("cap boundary, enable clear", [(vertex.root, vertex.sum_w) for vertex in vertices],
+           [(4, 4095), (3, 401), (1, 400), (2, 400), (0, 399)])
+
     # rounding toward zero and clipping
     vertex = find_vertices([Track(-5, -1, 384)]).vertices()[0]
     expect("negative mean", (vertex.sum_z, vertex.z(), vertex.sum_t, vertex.t()), (-2, -5, -1, -2))
@@ -1126,7 +1144,7 @@ def main():
     expect.add_argument("--out", required=True)
     expect.add_argument("--zwin", type=lambda text: int(text, 0), default=ZWIN_RESET)
     expect.add_argument("--twin", type=lambda text: int(text, 0), default=TWIN_RESET)
-    expect.add_argument("--sat-en", action="store_true")
+    expect.add_argument("--sat-en", action=argparse.BooleanOptionalAction, default=SAT_EN_RESET)
 
     check = commands.add_parser("check", help="hand-worked cases")
     check.add_argument("--corrupt", metavar="CASE", help="spoil the expected value of one case")
diff --git a/rtl/pvf_apb_regs.sv b/rtl/pvf_apb_regs.sv
index eee0d82..2a6812b 100644
--- a/rtl/pvf_apb_regs.sv
+++ b/rtl/pvf_apb_regs.sv
@@ -12,6 +12,7 @@ module pvf_apb_regs (
   output logic        pslverr,
   output logic [15:0] zwin,            // configuration snapshot, held for the core
   output logic [15:0] twin,
+  output logic        saturate_enable,
   output logic        cfg_toggle,
   input  logic        cfg_ack,         // core_clk domain
   output logic        status_req,
@@ -88,6 +89,7 @@ module pvf_apb_regs (
         read_data = BLOCK_ID;
       end
       ADDR_CTRL: begin
+        read_data[0] = saturate_enable;
         writable = 1'b1;
       end
       ADDR_ZWIN: begin
@@ -156,7 +158,10 @@ module pvf_apb_regs (
     if (!rst && reload && config_idle) begin
       zwin <= ZWIN_RESET;
       twin <= TWIN_RESET;
+      saturate_enable <= 1'b1;
     end else if (config_write && complete) begin
+      if (word_address == ADDR_CTRL)
+        saturate_enable <= pwdata[0];
       if (word_address == ADDR_ZWIN)
         zwin <= pwdata[15:0];
       if (word_address == ADDR_TWIN)
diff --git a/rtl/pvf_cfg_sync.sv b/rtl/pvf_cfg_sync.sv
index e84c74a..d2576f4 100644
--- a/rtl/pvf_cfg_sync.sv
+++ b/rtl/pvf_cfg_sync.sv
@@ -6,9 +6,11 @@ module pvf_cfg_sync (
   input  logic        cfg_toggle,   // apb_clk domain
   input  logic [15:0] zwin_apb,     // apb_clk domain, held until the acknowledge returns
   input  logic [15:0] twin_apb,
+  input  logic        saturate_enable_apb,
   output logic        cfg_ack,
   output logic [15:0] zwin,
-  output logic [15:0] twin
+  output logic [15:0] twin,
+  output logic        saturate_enable
 );
 
   // Same reset values as the APB registers
@@ -35,10 +37,12 @@ module pvf_cfg_sync (
     if (both_reset) begin
       zwin <= ZWIN_RESET;
       twin <= TWIN_RESET;
+      saturate_enable <= 1'b1;
       cfg_ack <= toggle_sync;
     end else if (load) begin
       zwin <= zwin_apb;
       twin <= twin_apb;
+      saturate_enable <= saturate_enable_apb;
       cfg_ack <= toggle_sync;
     end
   end
diff --git a/rtl/pvf_fit.sv b/rtl/pvf_fit.sv
index f75f238..8341f0b 100644
--- a/rtl/pvf_fit.sv
+++ b/rtl/pvf_fit.sv
@@ -6,6 +6,7 @@ module pvf_fit (
   input  logic        start,
   input  logic        abort,
   input  logic [8:0]  track_count,
+  input  logic        saturate_enable,
 
   // roots from the find loop, in index order
   input  logic        found_valid,
@@ -32,6 +33,7 @@ module pvf_fit (
   localparam int SLOTS = 8;
   localparam logic signed [21:0] SUM_MAX = 22'sh1fffff;
   localparam logic signed [21:0] SUM_MIN = ~SUM_MAX;
+  localparam logic [11:0] WEIGHT_MAX = 12'd400;   // 100 GeV
 
   logic active;
 
@@ -59,6 +61,16 @@ module pvf_fit (
   logic [11:0]       weight;
   logic signed [15:0] weight_z;
   logic signed [15:0] weight_t;
+  logic              saturate;
+  logic [11:0]       track_weight;
+
+  // One value for the whole event, taken when its fit starts
+  always_ff @(posedge clk) begin
+    if (start)
+      saturate <= saturate_enable;
+  end
+
+  assign track_weight = saturate && sorted_rdata[31:20] > WEIGHT_MAX ? WEIGHT_MAX : sorted_rdata[31:20];
 
   always_ff @(posedge clk) begin
     if (rst || abort)
@@ -67,7 +79,7 @@ module pvf_fit (
       weight_valid <= read_valid;
     weight_index <= read_index;
     weight_root <= read_root;
-    weight <= sorted_rdata[31:20];
+    weight <= track_weight;
     weight_z <= sorted_rdata[63:48];
     weight_t <= sorted_rdata[47:32];
   end
diff --git a/rtl/pvf_lane.sv b/rtl/pvf_lane.sv
index 9c1e391..5bc487b 100644
--- a/rtl/pvf_lane.sv
+++ b/rtl/pvf_lane.sv
@@ -13,6 +13,7 @@ module pvf_lane #(
   input  logic [11:0] in_stamp,
   input  logic [15:0] zwin,
   input  logic [15:0] twin,
+  input  logic        saturate_enable,
   input  logic        out_free,
   output logic        ho_valid,
   output logic        ho_last,
@@ -214,6 +215,7 @@ module pvf_lane #(
     .start        (fit_start),
     .abort        (front_abort),
     .track_count  (track_count),
+    .saturate_enable (saturate_enable),
     .found_valid  (found_valid),
     .found_index  (found_index),
     .found_root   (found_root),
diff --git a/rtl/pvf_top.sv b/rtl/pvf_top.sv
index b7f253e..7db8973 100644
--- a/rtl/pvf_top.sv
+++ b/rtl/pvf_top.sv
@@ -103,6 +103,7 @@ module pvf_top #(
   // LANES
   logic [15:0]                zwin;
   logic [15:0]                twin;
+  logic                       saturate_enable;
   logic [NUM_LANES-1:0]       out_free;
   logic [NUM_LANES-1:0]       ho_valid;
   logic [NUM_LANES-1:0]       ho_last;
@@ -124,6 +125,7 @@ module pvf_top #(
       .in_stamp  (in_stamp),
       .zwin      (zwin),
       .twin      (twin),
+      .saturate_enable (saturate_enable),
       .out_free  (out_free[lane]),
       .ho_valid  (ho_valid[lane]),
       .ho_last   (ho_last[lane]),
@@ -161,6 +163,7 @@ module pvf_top #(
   // APB REGISTERS
   logic [15:0] zwin_apb;
   logic [15:0] twin_apb;
+  logic        saturate_enable_apb;
   logic        cfg_toggle;
   logic        cfg_ack;
   logic        status_req;
@@ -182,6 +185,7 @@ module pvf_top #(
     .pslverr        (apb_pslverr),
     .zwin           (zwin_apb),
     .twin           (twin_apb),
+    .saturate_enable (saturate_enable_apb),
     .cfg_toggle     (cfg_toggle),
     .cfg_ack        (cfg_ack),
     .status_req     (status_req),
@@ -194,15 +198,17 @@ module pvf_top #(
 
   // CORE SIDE OF THE CROSSINGS
   pvf_cfg_sync u_cfg_sync (
-    .clk          (core_clk),
-    .rst          (core_rst),
-    .apb_in_reset (apb_in_reset),
-    .cfg_toggle   (cfg_toggle),
-    .zwin_apb     (zwin_apb),
-    .twin_apb     (twin_apb),
-    .cfg_ack      (cfg_ack),
-    .zwin         (zwin),
-    .twin         (twin)
+    .clk                 (core_clk),
+    .rst                 (core_rst),
+    .apb_in_reset        (apb_in_reset),
+    .cfg_toggle          (cfg_toggle),
+    .zwin_apb            (zwin_apb),
+    .twin_apb            (twin_apb),
+    .saturate_enable_apb (saturate_enable_apb),
+    .cfg_ack             (cfg_ack),
+    .zwin                (zwin),
+    .twin                (twin),
+    .saturate_enable     (saturate_enable)
   );
 
   pvf_status_sync u_status_sync (
diff --git a/tb/pvf_eco_tests.svh b/tb/pvf_eco_tests.svh
new file mode 100644
index 0000000..2ac44b0
--- /dev/null
+++ b/tb/pvf_eco_tests.svh
@@ -0,0 +1,212 @@
+  // WEIGHT SATURATION EVENTS
+  // One isolated track at each weight about the cap (399, 400, 400, 400, 401, 401, 2048, 4095), with large z and
+  // time so that the products show the weight too
+  function automatic void cap_levels_event(output logic [63:0] tracks[$]);
+    int pts[8] = '{6399, 6400, 6401, 6415, 6416, 6431, 32768, 65535};
+    tracks = {};
+    foreach (pts[k]) tracks.push_back(make_track(-28000 + 8000 * k, 31000 - 9000 * k, pts[k], 5, 0, k));
+    stimulus.shuffle(tracks);
+  endfunction
+
+  // Components that mix weights about the cap, and sums that saturate with and without it
+  function automatic void cap_sums_event(output logic [63:0] tracks[$]);
+    int pts[7] = '{6399, 6400, 6401, 6415, 6416, 6431, 65535};
+    tracks = {};
+
+    // weights 399 to 401 and 4095 in one component
+    foreach (pts[i]) tracks.push_back(make_track(-20000 + 10 * i, -9000 + 7 * i, pts[i], 5, 0, i));
+
+    // saturates only without the cap
+    for (int i = 0; i < 5; i++) tracks.push_back(make_track(32000 - i, -32000 + i, 65535 - i, 6, 0, i));
+
+    // saturates with the cap as well
+    for (int i = 0; i < 12; i++) tracks.push_back(make_track(-32000 + i, 32000 - 2 * i, 7000 + 1000 * i, 6, 0, i));
+
+    // zero time, and weights well below the cap
+    for (int i = 0; i < 3; i++) tracks.push_back(make_track(i, 0, 60000 + i, 5, 0, i));
+    for (int i = 0; i < 4; i++) tracks.push_back(make_track(12000 + 20 * i, 500, 1000 + 1300 * i, 5, 0, i));
+    stimulus.shuffle(tracks);
+  endfunction
+
+  // Heavy and light tracks apart from each other over every z bin. An enable that changed during the fit would weight
+  // the first heavy tracks in index order one way and the last ones the other, which matches neither list.
+  function automatic void spread_event(output logic [63:0] tracks[$]);
+    tracks = {};
+    for (int i = 0; i < 256; i++)
+      tracks.push_back(make_track(-32000 + 250 * i + stimulus.uniform(-20, 20), stimulus.uniform(-3000, 3000),
+                                  i % 4 == 1 ? stimulus.uniform(6416, 65535) : stimulus.uniform(128, 6400), 5, 0, i));
+    stimulus.shuffle(tracks);
+  endfunction
+
+  // Heavy events go to every lane, so that with the enable clear the top-8 lists see sums near the top of their width
+  function automatic void send_cap_events();
+    logic [63:0] tracks[$];
+    cap_levels_event(tracks);
+    send_event(tracks);
+    cap_sums_event(tracks);
+    send_event(tracks);
+    repeat (NUM_LANES) begin
+      stimulus.heavy_event(tracks);
+      send_event(tracks);
+    end
+    spread_event(tracks);
+    send_event(tracks);
+    send_workload(1);
+  endfunction
+
+  // With both resets the core holds the APB side's reset values by the end of its own reset, so the events after it
+  // have one choice only
+  function automatic void config_sure_now();
+    history.configs[$].sure_edge = cycle;
+  endfunction
+
+  // WEIGHT SATURATION TEST
+  task automatic test_saturation();
+    logic [63:0] tracks[$];
+    int offsets[6] = '{760, 820, 880, 940, 1000, 1060};
+    longint start;
+    power_on(0.5, 100.0);
+
+    // vectors with the enable at its reset value, then cleared, the second stream after a core reset alone
+    apb_read_check(ADDR_CTRL, 32'h1);
+    test_vectors(vector_file("expect"), 1'b0);
+    apb_write(ADDR_CTRL, 32'h0);
+    settle_config();
+    wait_until_edge(source_not_before);
+    core_reset(RESET_MIN_NS);
+    apb_read_check(ADDR_CTRL, 32'h0);
+    vector_position = 0;
+    test_vectors(vector_file("expect_clear"), 1'b0);
+    vector_mode = 1'b0;
+
+    // directed events, enable clear and then set
+    send_cap_events();
+    wait_quiet();
+    apb_write(ADDR_CTRL, 32'h1);
+    apb_read_check(ADDR_CTRL, 32'h1);
+    settle_config();
+    send_cap_events();
+    wait_quiet();
+
+    // CTRL reads: reserved bits and the ignored address bits
+    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
+    apb_read_check(ADDR_CTRL, 32'h0);
+    apb_write(ADDR_CTRL | 12'h2, 32'h8000_0001);
+    apb_read_check(ADDR_CTRL | 12'h1, 32'h1);
+    apb_write(ADDR_CTRL | 12'h3, 32'h7FFF_FFFE);
+    apb_read_check(ADDR_CTRL, 32'h0);
+    apb_write(ADDR_CTRL, 32'h1);
+    check_registers();
+
+    // changes between events: the event that starts on the settled edge uses the new value, and the list before
+    // it is sent before the next write
+    for (int k = 0; k < 4; k++) begin
+      apb_write(ADDR_CTRL, 32'(k % 2));
+      settle_config();
+      cap_levels_event(tracks);
+      send_event(tracks);
+      send_workload(1);
+      wait_current_offset(0);
+      start = current.start;
+      if (start != history.settled_edge())
+        fail($sformatf("event after the CTRL write started at edge %0d, not on the settled edge %0d", start,
+                       history.settled_edge()));
+      wait_until_edge(start + SLOT_CYCLES + 4);
+    end
+    wait_quiet();
+
+    // changes during a lane's fit, from either value
+    foreach (offsets[k]) begin
+      spread_event(tracks);
+      send_event(tracks);
+      wait_current_offset(offsets[k]);
+      apb_write(ADDR_CTRL, 32'(k % 2));
+    end
+    wait_quiet();
+    check_registers();
+
+    // enable clear, then a core reset alone: the next event runs unsaturated
+    apb_write(ADDR_CTRL, 32'h0);
+    settle_config();
+    send_workload(1);
+    wait_source_empty();
+    wait_edges(100);
+    core_reset(RESET_MIN_NS);
+    check_registers();
+    cap_levels_event(tracks);
+    send_event(tracks);
+    cap_sums_event(tracks);
+    send_event(tracks);
+    wait_quiet();
+
+    // enable clear, then an APB reset alone in traffic: the enable returns to 1
+    send_workload(3);
+    wait_edges(900);
+    apb_reset(RESET_MIN_NS);
+    wait_apb_ready_after_reset();
+    apb_read_check(ADDR_CTRL, 32'h1, 1'b1);
+    check_registers();
+    wait_source_empty();
+    settle_config();
+    cap_levels_event(tracks);
+    send_event(tracks);
+    cap_sums_event(tracks);
+    send_event(tracks);
+    wait_quiet();
+
+    // enable clear, a core reset and an APB reset 300 ns later: the core keeps 0 until the APB reset's snapshot
+    apb_write(ADDR_CTRL, 32'h0);
+    settle_config();
+    wait_until_edge(source_not_before);
+    core_reset(RESET_MIN_NS);
+    cap_levels_event(tracks);
+    send_event(tracks);
+    cap_sums_event(tracks);
+    send_event(tracks);
+    #(300.0);
+    apb_reset(RESET_MIN_NS);
+    wait_apb_ready_after_reset();
+    check_registers();
+    settle_config();
+    cap_levels_event(tracks);
+    send_event(tracks);
+    wait_quiet();
+
+    // enable clear, then overlapping resets, the APB reset first: the first event after them is saturated
+    apb_write(ADDR_CTRL, 32'h0);
+    settle_config();
+    wait_until_edge(source_not_before);
+    fork
+      apb_reset(RESET_MIN_NS + 20.0);
+      begin
+        #(20.0);
+        core_reset(RESET_MIN_NS + 20.0);
+      end
+    join
+    config_sure_now();
+    cap_levels_event(tracks);
+    send_event(tracks);
+    wait_apb_ready_after_reset();
+    check_registers();
+    wait_quiet();
+
+    // enable clear, then both resets together: the first event after them is saturated
+    apb_write(ADDR_CTRL, 32'h0);
+    settle_config();
+    send_workload(1);
+    wait_quiet();
+    fork
+      core_reset(RESET_MIN_NS);
+      apb_reset(RESET_MIN_NS);
+    join
+    config_sure_now();
+    cap_levels_event(tracks);
+    send_event(tracks);
+    cap_sums_event(tracks);
+    send_event(tracks);
+    wait_apb_ready_after_reset();
+    apb_read_check(ADDR_CTRL, 32'h1, 1'b1);
+    check_registers();
+    wait_quiet();
+    check_status();
+  endtask
diff --git a/tb/pvf_scoreboard.sv b/tb/pvf_scoreboard.sv
index 6ac05ea..d13bc08 100644
--- a/tb/pvf_scoreboard.sv
+++ b/tb/pvf_scoreboard.sv
@@ -17,6 +17,8 @@ package pvf_scoreboard_pkg;
   localparam int LINK_SPAN = 8;
   localparam int ZWIN_RESET = 'h96;
   localparam int TWIN_RESET = 'h64;
+  localparam bit SATURATE_RESET = 1'b1;
+  localparam int WEIGHT_CAP = 400;          // 100 GeV
   localparam int STATUS_WAIT_LIMIT = 12;
 
   typedef struct {
@@ -427,7 +429,8 @@ package pvf_scoreboard_pkg;
     // builds it, every other joined root under the lowest, because the find loop's timing depends on it.
     static function void find_components(input logic [63:0] accepted[$], input int zwin, input int twin,
                                          output component_t ranked[$], output int parent[], output bit is_root[],
-                                         output int root_of[], output int extra);
+                                         output int root_of[], output int extra,
+                                         input bit saturate = SATURATE_RESET);
       logic [63:0] sorted[$];
       int label[];
       component_t by_root[];
@@ -483,6 +486,7 @@ package pvf_scoreboard_pkg;
         while (!is_root[root]) root = parent[root];
         root_of[j] = root;
         weight = track_weight(sorted[j]);
+        if (saturate && weight > WEIGHT_CAP) weight = WEIGHT_CAP;
         if (!open[root]) begin
           open[root] = 1'b1;
           by_root[root] = '{root: root, sum_w: 0, sum_z: 0, sum_t: 0, count: 0};
@@ -507,7 +511,7 @@ package pvf_scoreboard_pkg;
     // Compares a received list with the event, for each window pair the core may have used. The lane's cycles
     // decide whether the event is cut and which components were offered by then.
     function void check_list(input logic [63:0] words[$], input int zwins[$], input int twins[$],
-                             output string problems[$]);
+                             input bit saturates[$], output string problems[$]);
       logic [63:0] header;
       int lane;
       int vertices;
@@ -553,8 +557,9 @@ package pvf_scoreboard_pkg;
         longint idle_edge;
         string trial[$];
         string windows;
-        windows = $sformatf("(windows %0d %0d)", zwins[option], twins[option]);
-        find_components(accepted, zwins[option], twins[option], ranked, parent, is_root, root_of, extra);
+        windows = $sformatf("(windows %0d %0d, enable %0d)", zwins[option], twins[option], saturates[option]);
+        find_components(accepted, zwins[option], twins[option], ranked, parent, is_root, root_of, extra,
+                        saturates[option]);
         gate = lanes[lane].back_idle - start;
         if (gate < -NEVER) gate = -NEVER;
         cycles = lane_cycles(parent, is_root, root_of, extra, last_candidate, int'(gate));
@@ -617,6 +622,7 @@ package pvf_scoreboard_pkg;
     longint sure_edge;               // events starting here or later use them
     int zwin;
     int twin;
+    bit saturate;
   } config_t;
 
   typedef struct {
@@ -637,7 +643,7 @@ package pvf_scoreboard_pkg;
     int longest_status_read;
 
     function new();
-      configs.push_back('{from_edge: 0, sure_edge: 0, zwin: ZWIN_RESET, twin: TWIN_RESET});
+      configs.push_back('{from_edge: 0, sure_edge: 0, zwin: ZWIN_RESET, twin: TWIN_RESET, saturate: SATURATE_RESET});
       statuses.push_back('{seen_edge: 0, events: 0, truncated: 0, dropped: 0});
       capture_events = '0;
       capture_dropped = '0;
@@ -645,31 +651,35 @@ package pvf_scoreboard_pkg;
       longest_status_read = 0;
     endfunction
 
-    function void config_change(longint from_edge, int zwin, int twin, longint sure_edge);
-      configs.push_back('{from_edge: from_edge, sure_edge: sure_edge, zwin: zwin, twin: twin});
+    function void config_change(longint from_edge, int zwin, int twin, longint sure_edge,
+                                bit saturate = SATURATE_RESET);
+      configs.push_back('{from_edge: from_edge, sure_edge: sure_edge, zwin: zwin, twin: twin, saturate: saturate});
     endfunction
 
     function longint settled_edge();
       return configs[$].sure_edge;
     endfunction
 
-    // Window pairs that an event starting at this edge may use
-    function void window_options(longint start, output int zwins[$], output int twins[$]);
+    // Window pairs and enables that an event starting at this edge may use
+    function void window_options(longint start, output int zwins[$], output int twins[$], output bit saturates[$]);
       int base;
       base = 0;
       foreach (configs[i])
         if (configs[i].sure_edge <= start) base = i;
       zwins = {configs[base].zwin};
       twins = {configs[base].twin};
+      saturates = {configs[base].saturate};
       foreach (configs[i])
         if (i != base && configs[i].sure_edge > start && configs[i].from_edge <= start + SLOT_CYCLES) begin
           bit known;
           known = 1'b0;
           foreach (zwins[k])
-            if (zwins[k] == configs[i].zwin && twins[k] == configs[i].twin) known = 1'b1;
+            if (zwins[k] == configs[i].zwin && twins[k] == configs[i].twin && saturates[k] == configs[i].saturate)
+              known = 1'b1;
           if (!known) begin
             zwins.push_back(configs[i].zwin);
             twins.push_back(configs[i].twin);
+            saturates.push_back(configs[i].saturate);
           end
         end
     endfunction
diff --git a/tb/pvf_tb.sv b/tb/pvf_tb.sv
index b051cd3..27518a3 100644
--- a/tb/pvf_tb.sv
+++ b/tb/pvf_tb.sv
@@ -183,6 +183,7 @@ module pvf_tb;
   pvf_history history = new();
   int apb_zwin = ZWIN_RESET;
   int apb_twin = TWIN_RESET;
+  bit apb_saturate = SATURATE_RESET;
 
   function automatic longint write_settle_edges();
     return longint'($ceil(2.0 * APB_PERIOD_NS / core_period)) + 8 + 1;
@@ -318,9 +319,10 @@ module pvf_tb;
       string problems[$];
       int zwins[$];
       int twins[$];
-      history.window_options(receiving.start, zwins, twins);
+      bit saturates[$];
+      history.window_options(receiving.start, zwins, twins, saturates);
       if (zwins.size() > 1) ambiguous_events++;
-      receiving.check_list(list_words, zwins, twins, problems);
+      receiving.check_list(list_words, zwins, twins, saturates, problems);
       foreach (problems[i])
         fail($sformatf("event %0d started at edge %0d: %s", receiving.number, receiving.start, problems[i]));
       if (problems.size() != 0 && errors <= ERROR_LIMIT)
@@ -446,6 +448,7 @@ module pvf_tb;
     apb_fall_edges = 0;
     apb_zwin = ZWIN_RESET;
     apb_twin = TWIN_RESET;
+    apb_saturate = SATURATE_RESET;
     history.config_change(cycle, ZWIN_RESET, TWIN_RESET, 64'h7FFF_FFFF_FFFF_FFFF);
     history.apb_reset();
   end
@@ -546,8 +549,9 @@ module pvf_tb;
       if (reply_done && request_write && !reply_error && !apb_in_reset) begin
         if (request_address[11:2] == ADDR_ZWIN[11:2]) apb_zwin = int'(request_wdata[15:0]);
         if (request_address[11:2] == ADDR_TWIN[11:2]) apb_twin = int'(request_wdata[15:0]);
-        if (request_address[11:2] == ADDR_ZWIN[11:2] || request_address[11:2] == ADDR_TWIN[11:2])
-          history.config_change(cycle, apb_zwin, apb_twin, cycle + write_settle_edges());
+        if (request_address[11:2] == ADDR_CTRL[11:2]) apb_saturate = request_wdata[0];
+        if (writable(request_address))
+          history.config_change(cycle, apb_zwin, apb_twin, cycle + write_settle_edges(), apb_saturate);
       end
       apb_request = 1'b0;
     end
@@ -591,7 +595,7 @@ module pvf_tb;
 
   task automatic check_registers();
     apb_read_check(ADDR_ID, ID_VALUE);
-    apb_read_check(ADDR_CTRL, '0);
+    apb_read_check(ADDR_CTRL, 32'(apb_saturate));
     apb_read_check(ADDR_ZWIN, 32'(apb_zwin));
     apb_read_check(ADDR_TWIN, 32'(apb_twin));
   endtask
@@ -718,6 +722,8 @@ module pvf_tb;
     send_event(tracks);
   endfunction
 
+  `include "pvf_eco_tests.svh"
+
   // TESTS
   // Reference workload at the full input rate, also the activity for power
   task automatic test_workload();
@@ -1088,7 +1094,7 @@ module pvf_tb;
 
     // reserved bits and the ignored address bits
     apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0, 0);
-    apb_read_check(ADDR_CTRL, '0);
+    apb_read_check(ADDR_CTRL, 32'h1);
     wait_edges(40);
     apb_write(ADDR_ZWIN, 32'hFFFF_1234, 1'b0, 0);
     apb_read_check(ADDR_ZWIN, 32'h0000_1234);
@@ -1449,14 +1455,18 @@ module pvf_tb;
   endtask
 
   // Bit-exact comparison with the reference model's vectors
-  task automatic test_vectors();
+  task automatic test_vectors(input string expect_file = "", input bit from_power_on = 1'b1);
     logic [81:0] track_words[0:8191];   // transfer offset in 81:66
     int file;
     int events;
     logic [63:0] tracks[$];
     int at[$];
-    string tracks_name = {"tests/cases/", vector_file("tracks")};
-    string expect_name = {"tests/cases/", vector_file("expect")};
+    string cases = "tests/cases";
+    string tracks_name;
+    string expect_name;
+    void'($value$plusargs("cases=%s", cases));
+    tracks_name = {cases, "/", vector_file("tracks")};
+    expect_name = {cases, "/", expect_file == "" ? vector_file("expect") : expect_file};
     file = $fopen(tracks_name, "r");
     if (file == 0) begin
       fail({tracks_name, " not found"});
@@ -1475,7 +1485,7 @@ module pvf_tb;
     $readmemh(expect_name, vector_expect);
     vector_mode = 1'b1;
 
-    power_on(0.5, 100.0);
+    if (from_power_on) power_on(0.5, 100.0);
     events = 0;
     tracks = {};
     for (int i = 0; i < 8192 && track_words[i][65]; i++) begin
@@ -1578,6 +1588,7 @@ module pvf_tb;
       end
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
+      "saturation": test_saturation();
       "both_resets": test_both_resets();
       "reset_sweep": test_reset_sweep();
       "vectors": test_vectors();
diff --git a/tests/cases/vectors_2lane_expect.hex b/tests/cases/vectors_2lane_expect.hex
index 352ccfb..8451490 100644
--- a/tests/cases/vectors_2lane_expect.hex
+++ b/tests/cases/vectors_2lane_expect.hex
@@ -2,7 +2,7 @@
 // Edges count from the first transfer
 // event 0 lane 0 reference workload, header at edge 1536, 8 vertices, accepted 141, dropped 115, fit ends at cycle 718
 200002000e600008d
-2ff7201950208e016
+2ff4e018901069016
 239e800d10010700b
 2e6b2ff81000bb00b
 20b32ffaa000a0006
@@ -15,7 +15,7 @@
 3f6d70010000bb001
 // event 2 lane 0 reference workload, header at edge 2976, 8 vertices, accepted 129, dropped 127, fit ends at cycle 684
 200022000fe000081
-2e7d6004b0271001c
+2e7e90051018fe01c
 2d187ff5d000a600a
 2f351fe1a00081006
 2eb59feea0007a006
@@ -25,7 +25,7 @@
 326d701cd00059005
 // event 3 lane 1 300 tracks, header at edge 3696, 8 vertices, accepted 136, dropped 164, fit ends at cycle 704
 20003600148000088
-2d58b007e01ca501a
+2d5800082015ef01a
 2dbc6fef300098008
 2e62f01270007c005
 238e200d40007c007
@@ -51,8 +51,8 @@
 30dfafed001295028
 // event 7 lane 1 corner cases, header at edge 6576, 8 vertices, accepted 36, dropped 0, fit ends at cycle 188
 20007600000000024
-2d553fff902ffd003
-22aad000002ffd003
+28300fff9004b0003
+27d000000004b0003
 24e1f0000000d7005
 200680018000c8002
 21387000000096001
@@ -71,7 +71,7 @@
 3e04a009000041001
 // event 9 lane 1 reference workload, header at edge 8016, 8 vertices, accepted 160, dropped 96, fit ends at cycle 777
 200096000c00000a0
-2f6acfe7102606020
+2f6acfe7101b46020
 22ffbfeb5000b400a
 2dd20fe4600086006
 2c769007c00076005
@@ -97,7 +97,7 @@
 3f6d70010000bb001
 // event 13 lane 1 drops around the hand-off, header at edge 10896, 8 vertices, accepted 139, dropped 128, fit ends at cycle 714
 2000d60010000008b
-220d5011001e18015
+220c9010d01293015
 2df53fece0010000c
 2c6a0004e000c6009
 23353ff83000be00a
diff --git a/tests/cases/vectors_2lane_expect_clear.hex b/tests/cases/vectors_2lane_expect_clear.hex
new file mode 100644
index 0000000..0a36a8e
--- /dev/null
+++ b/tests/cases/vectors_2lane_expect_clear.hex
@@ -0,0 +1,107 @@
+// Generated by python3 model/pvf_model.py --define PVF_NUM_LANES=2 expect vectors_2lane_tracks.hex --no-sat-en
+// event 0 lane 0, header at edge 1536
+200002000e600008d
+2ff7201950208e016
+239e800d10010700b
+2e6b2ff81000bb00b
+20b32ffaa000a0006
+2c774008e0009a009
+20737006500091007
+2e4cb010800081007
+3f315003700076007
+// event 1 lane 1, header at edge 2256
+20001440000000001
+3f6d70010000bb001
+// event 2 lane 0, header at edge 2976
+200022000fe000081
+2e7d6004b0271001c
+2d187ff5d000a600a
+2f351fe1a00081006
+2eb59feea0007a006
+2fbba01a200077005
+2265c004a00072005
+2090efe6800063005
+326d701cd00059005
+// event 3 lane 1, header at edge 3696
+20003600148000088
+2d58b007e01ca501a
+2dbc6fef300098008
+2e62f01270007c005
+238e200d40007c007
+21872ff0e0007a005
+212ab016d00075006
+200a7fe7a0006a005
+3de7201dd00069005
+// event 4 lane 0, header at edge 4416
+30004000030000000
+// event 5 lane 1, header at edge 5136
+20005600000000100
+29b1b6e2f00039001
+2cd4decfa00039001
+2ff7f444000039001
+231b0810900039001
+263e2cc1200039001
+284049acd00038001
+2b6364c6400038001
+3e868fa9300038001
+// event 6 lane 0, header at edge 5856
+20006080000000050
+20e07012e012dd028
+30dfafed001295028
+// event 7 lane 1, header at edge 6576
+20007600000000024
+2d553fff902ffd003
+22aad000002ffd003
+24e1f0000000d7005
+200680018000c8002
+21387000000096001
+21391003100096001
+2fffbfe0b0007d001
+3d8f000760007c004
+// event 8 lane 0, header at edge 7296
+20008200000000100
+2e064001500ee605e
+2e12b00250096903e
+2e102ffe2007ac033
+2e16cffe00035b018
+2e08600cb0009d004
+2e1a500e100075003
+2e1c100b400066002
+3e04a009000041001
+// event 9 lane 1, header at edge 8016
+200096000c00000a0
+2f6acfe7102606020
+22ffbfeb5000b400a
+2dd20fe4600086006
+2c769007c00076005
+2e3c4007200073006
+2e642ff6a00073006
+2fb9e001f00072006
+32811011700072005
+// event 10 lane 0, header at edge 8736
+2000a220000000100
+201f10267002ad007
+201f3fb51002a3007
+2020b05e50026b006
+2020c095400267006
+2020efee00024a006
+201dbf0b900211006
+2020ded4a001ef006
+301dde641001e5006
+// event 11 lane 1, header at edge 9456
+2000b440000000001
+3f6d70010000bb001
+// event 12 lane 0, header at edge 10176
+2000c040000000001
+3f6d70010000bb001
+// event 13 lane 1, header at edge 10896
+2000d60010000008b
+220d5011001e18015
+2df53fece0010000c
+2c6a0004e000c6009
+23353ff83000be00a
+2ed0201b9000ae009
+21e55ffdc0006f007
+2f6a5002b00069006
+310d800ab00062005
+00000000000000000
diff --git a/tests/cases/vectors_expect.hex b/tests/cases/vectors_expect.hex
index 0775ba7..91e6900 100644
--- a/tests/cases/vectors_expect.hex
+++ b/tests/cases/vectors_expect.hex
@@ -2,7 +2,7 @@
 // Edges count from the first transfer
 // event 0 lane 0 reference workload, header at edge 1536, 8 vertices, accepted 141, dropped 115, fit ends at cycle 718
 200002000e600008d
-2ff7201950208e016
+2ff4e018901069016
 239e800d10010700b
 2e6b2ff81000bb00b
 20b32ffaa000a0006
@@ -15,7 +15,7 @@
 3f6d70010000bb001
 // event 2 lane 2 reference workload, header at edge 2496, 8 vertices, accepted 129, dropped 127, fit ends at cycle 684
 20002a000fe000081
-2e7d6004b0271001c
+2e7e90051018fe01c
 2d187ff5d000a600a
 2f351fe1a00081006
 2eb59feea0007a006
@@ -25,7 +25,7 @@
 326d701cd00059005
 // event 3 lane 0 300 tracks, header at edge 2976, 8 vertices, accepted 136, dropped 164, fit ends at cycle 704
 20003200148000088
-2d58b007e01ca501a
+2d5800082015ef01a
 2dbc6fef300098008
 2e62f01270007c005
 238e200d40007c007
@@ -51,8 +51,8 @@
 30dfafed001295028
 // event 7 lane 1 corner cases, header at edge 4896, 8 vertices, accepted 36, dropped 0, fit ends at cycle 188
 20007600000000024
-2d553fff902ffd003
-22aad000002ffd003
+28300fff9004b0003
+27d000000004b0003
 24e1f0000000d7005
 200680018000c8002
 21387000000096001
@@ -71,7 +71,7 @@
 3e04a009000041001
 // event 9 lane 0 reference workload, header at edge 5856, 8 vertices, accepted 160, dropped 96, fit ends at cycle 777
 200092000c00000a0
-2f6acfe7102606020
+2f6acfe7101b46020
 22ffbfeb5000b400a
 2dd20fe4600086006
 2c769007c00076005
@@ -100,7 +100,7 @@
 3f6d70010000bb001
 // event 14 lane 2 drops around the hand-off, header at edge 8274, 8 vertices, accepted 139, dropped 128, fit ends at cycle 714
 2000ea0010000008b
-220d5011001e18015
+220c9010d01293015
 2df53fece0010000c
 2c6a0004e000c6009
 23353ff83000be00a
diff --git a/tests/cases/vectors_expect_clear.hex b/tests/cases/vectors_expect_clear.hex
new file mode 100644
index 0000000..a982069
--- /dev/null
+++ b/tests/cases/vectors_expect_clear.hex
@@ -0,0 +1,110 @@
+// Generated by python3 model/pvf_model.py expect vectors_tracks.hex --no-sat-en
+// event 0 lane 0, header at edge 1536
+200002000e600008d
+2ff7201950208e016
+239e800d10010700b
+2e6b2ff81000bb00b
+20b32ffaa000a0006
+2c774008e0009a009
+20737006500091007
+2e4cb010800081007
+3f315003700076007
+// event 1 lane 1, header at edge 2016
+20001440000000001
+3f6d70010000bb001
+// event 2 lane 2, header at edge 2496
+20002a000fe000081
+2e7d6004b0271001c
+2d187ff5d000a600a
+2f351fe1a00081006
+2eb59feea0007a006
+2fbba01a200077005
+2265c004a00072005
+2090efe6800063005
+326d701cd00059005
+// event 3 lane 0, header at edge 2976
+20003200148000088
+2d58b007e01ca501a
+2dbc6fef300098008
+2e62f01270007c005
+238e200d40007c007
+21872ff0e0007a005
+212ab016d00075006
+200a7fe7a0006a005
+3de7201dd00069005
+// event 4 lane 1, header at edge 3456
+30004400030000000
+// event 5 lane 2, header at edge 3936
+20005a00000000100
+29b1b6e2f00039001
+2cd4decfa00039001
+2ff7f444000039001
+231b0810900039001
+263e2cc1200039001
+284049acd00038001
+2b6364c6400038001
+3e868fa9300038001
+// event 6 lane 0, header at edge 4416
+20006080000000050
+20e07012e012dd028
+30dfafed001295028
+// event 7 lane 1, header at edge 4896
+20007600000000024
+2d553fff902ffd003
+22aad000002ffd003
+24e1f0000000d7005
+200680018000c8002
+21387000000096001
+21391003100096001
+2fffbfe0b0007d001
+3d8f000760007c004
+// event 8 lane 2, header at edge 5376
+20008a00000000100
+2e064001500ee605e
+2e12b00250096903e
+2e102ffe2007ac033
+2e16cffe00035b018
+2e08600cb0009d004
+2e1a500e100075003
+2e1c100b400066002
+3e04a009000041001
+// event 9 lane 0, header at edge 5856
+200092000c00000a0
+2f6acfe7102606020
+22ffbfeb5000b400a
+2dd20fe4600086006
+2c769007c00076005
+2e3c4007200073006
+2e642ff6a00073006
+2fb9e001f00072006
+32811011700072005
+// event 10 lane 1, header at edge 6336
+2000a620000000100
+201f10267002ad007
+201f3fb51002a3007
+2020b05e50026b006
+2020c095400267006
+2020efee00024a006
+201dbf0b900211006
+2020ded4a001ef006
+301dde641001e5006
+// event 11 lane 2, header at edge 6834
+2000b840000000001
+3f6d70010000bb001
+// event 12 lane 0, header at edge 7314
+2000c040000000001
+3f6d70010000bb001
+// event 13 lane 1, header at edge 7794
+2000d440000000001
+3f6d70010000bb001
+// event 14 lane 2, header at edge 8274
+2000ea0010000008b
+220d5011001e18015
+2df53fece0010000c
+2c6a0004e000c6009
+23353ff83000be00a
+2ed0201b9000ae009
+21e55ffdc0006f007
+2f6a5002b00069006
+310d800ab00062005
+00000000000000000
