diff --git a/rtl/pvf_apb_regs.sv b/rtl/pvf_apb_regs.sv
index b6f8d89..e4621b0 100644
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
@@ -147,7 +149,10 @@ module pvf_apb_regs (
     if (rst) begin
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
index 4faa209..28b2d34 100644
--- a/rtl/pvf_cfg_sync.sv
+++ b/rtl/pvf_cfg_sync.sv
@@ -5,9 +5,11 @@ module pvf_cfg_sync (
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
 
   logic toggle_sync;
@@ -31,6 +33,7 @@ module pvf_cfg_sync (
     if (load) begin
       zwin <= zwin_apb;
       twin <= twin_apb;
+      saturate_enable <= saturate_enable_apb;
       cfg_ack <= toggle_sync;
     end
   end
diff --git a/rtl/pvf_fit.sv b/rtl/pvf_fit.sv
index 89b053c..3b408a2 100644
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
index 51ab9e7..8028847 100644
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
index 34d25e7..ffaddc1 100644
--- a/rtl/pvf_top.sv
+++ b/rtl/pvf_top.sv
@@ -81,6 +81,7 @@ module pvf_top #(
   // LANES
   logic [15:0]                zwin;
   logic [15:0]                twin;
+  logic                       saturate_enable;
   logic [NUM_LANES-1:0]       out_free;
   logic [NUM_LANES-1:0]       ho_valid;
   logic [NUM_LANES-1:0]       ho_last;
@@ -102,6 +103,7 @@ module pvf_top #(
       .in_stamp  (in_stamp),
       .zwin      (zwin),
       .twin      (twin),
+      .saturate_enable (saturate_enable),
       .out_free  (out_free[lane]),
       .ho_valid  (ho_valid[lane]),
       .ho_last   (ho_last[lane]),
@@ -139,6 +141,7 @@ module pvf_top #(
   // APB REGISTERS
   logic [15:0] zwin_apb;
   logic [15:0] twin_apb;
+  logic        saturate_enable_apb;
   logic        cfg_toggle;
   logic        cfg_ack;
   logic        status_req;
@@ -160,6 +163,7 @@ module pvf_top #(
     .pslverr        (apb_pslverr),
     .zwin           (zwin_apb),
     .twin           (twin_apb),
+    .saturate_enable (saturate_enable_apb),
     .cfg_toggle     (cfg_toggle),
     .cfg_ack        (cfg_ack),
     .status_req     (status_req),
@@ -177,9 +181,11 @@ module pvf_top #(
     .cfg_toggle (cfg_toggle),
     .zwin_apb   (zwin_apb),
     .twin_apb   (twin_apb),
+    .saturate_enable_apb (saturate_enable_apb),
     .cfg_ack    (cfg_ack),
     .zwin       (zwin),
-    .twin       (twin)
+    .twin       (twin),
+    .saturate_enable (saturate_enable)
   );
 
   pvf_status_sync u_status_sync (
