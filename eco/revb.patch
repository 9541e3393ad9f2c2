--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -22,6 +22,7 @@
 
   // status and events
   input  logic [9:0]  l2_queue_roads,
+  input  logic        level2_priority,
   input  logic [3:0]  hit_binned,
   input  logic        tag_error,
   input  logic        seed_pushed,
@@ -44,7 +45,7 @@
   localparam logic [9:0] ADDR_TAG_ERRORS = 10'h011;
   localparam logic [9:0] ADDR_L2_QUEUE_ROADS = 10'h012;
 
-  localparam logic [31:0] VERSION = 32'h5246_0100;
+  localparam logic [31:0] VERSION = 32'h5246_0110;
   localparam logic [4:0] LANES_FIELD = 5'(LANES);
 
   logic        write;
@@ -56,6 +57,7 @@
   logic        road_pulse;
   logic        event_pulse;
   logic        status_tag_error;
+  logic        status_level2_priority;
 
   assign write = access_valid & access_write;
   assign any_strobe = |access_wstrb;
@@ -125,6 +127,18 @@
     end
   end
 
+  // The arbiter's override flag is taken as it stands, without the pulse
+  // register of the counters, so that revision B adds one flop only.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_level2_priority <= 1'b0;
+    end else if (level2_priority) begin
+      status_level2_priority <= 1'b1;
+    end else if (write && access_addr == ADDR_STATUS && access_wstrb[0] && access_wdata[1]) begin
+      status_level2_priority <= 1'b0;
+    end
+  end
+
   // counters, a clearing write wins over an increment
   //
   // Each counter is built of bytes, and a flag register per upper byte marks
@@ -207,7 +221,7 @@
       ADDR_CONFIG: access_rdata = {27'd0, LANES_FIELD};
       ADDR_THRESHOLDS: access_rdata = {4'd0, level3_threshold, 4'd0, level2_threshold, 4'd0, level1_threshold, 4'd0, seed_threshold};
       ADDR_BIN_ENABLE: access_rdata = {16'd0, bin_enable};
-      ADDR_STATUS: access_rdata = {31'd0, status_tag_error};
+      ADDR_STATUS: access_rdata = {30'd0, status_level2_priority, status_tag_error};
       ADDR_EVENTS: access_rdata = count_value[COUNT_EVENTS];
       ADDR_ROADS: access_rdata = count_value[COUNT_ROADS];
       ADDR_HITS: access_rdata = count_value[COUNT_HITS];
--- a/rtl/map_read_arbiter.sv
+++ b/rtl/map_read_arbiter.sv
@@ -6,7 +6,8 @@
   input  logic level3_request,
   input  logic level2_queue_over,
   output logic level2_grant,
-  output logic level3_grant
+  output logic level3_grant,
+  output logic level2_priority
 );
 
   logic level2_rule;
@@ -14,17 +15,14 @@
   logic level2_wins;
   logic level3_wins;
 
-  // Level 3 always wins. The level-2 queue's flag of more than 384 roads
-  // already reaches the grant logic, through an enable register that the
-  // base holds low from reset on. A change of the priority rule after layout
-  // loads that register with 1 and leaves the grant logic, on the engines'
-  // late paths, as it is; since the enable is a register and not a constant,
-  // layout times and repairs those paths in the base too.
+  // Level 2 wins while its queue holds more than 384 roads: the enable
+  // register, which the base holds low, is loaded with 1 from the first
+  // cycle after reset on.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       level2_rule <= 1'b0;
     end else begin
-      level2_rule <= level2_rule;
+      level2_rule <= 1'b1;
     end
   end
 
@@ -32,6 +30,7 @@
     level2_first = level2_rule && level2_queue_over;
     level2_wins = level2_request && (level2_first || !level3_request);
     level3_wins = level3_request && !(level2_first && level2_request);
+    level2_priority = level2_first && level2_request && level3_request;
   end
 
   // The grants leave through kept buffers too, so that they stay nets of
--- a/rtl/road_finder.sv
+++ b/rtl/road_finder.sv
@@ -70,6 +70,7 @@
   logic [3:0]       level3_threshold;
   logic [15:0]      bin_enable;
   logic [9:0]       l2_queue_roads;
+  logic             level2_priority;
   logic [3:0]       hit_binned;
   logic             tag_error;
   logic             seed_pushed;
@@ -197,6 +198,7 @@
     .level3_threshold (level3_threshold),
     .bin_enable       (bin_enable),
     .l2_queue_roads   (l2_queue_roads),
+    .level2_priority  (level2_priority),
     .hit_binned       (hit_binned),
     .tag_error        (tag_error),
     .seed_pushed      (seed_pushed),
@@ -282,6 +284,7 @@
     .level3_threshold (level3_threshold),
     .bin_enable       (bin_enable),
     .l2_queue_roads   (l2_queue_roads),
+    .level2_priority  (level2_priority),
     .seed_pushed      (seed_pushed),
     .fetch_granted    (fetch_granted),
     .road_written     (road_written),
--- a/rtl/road_search.sv
+++ b/rtl/road_search.sv
@@ -56,6 +56,7 @@
   input  logic [15:0]       bin_enable,
 
   output logic [9:0]        l2_queue_roads,
+  output logic              level2_priority,
   output logic              seed_pushed,
   output logic              fetch_granted,
   output logic              road_written,
@@ -242,9 +243,16 @@
     .level3_request     (level3_request),
     .level2_queue_over  (queue_roads_over[1]),
     .level2_grant       (level2_grant),
-    .level3_grant       (level3_grant)
+    .level3_grant       (level3_grant),
+    .level2_priority    (level2_priority)
   );
 
+  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n) !(level2_grant && level3_grant))
+    else $error("road_search: both levels granted the map read ports");
+  a_override: assert property (@(posedge clk) disable iff (!rst_n)
+    level2_priority |-> level2_grant && level3_request && queue_roads[1] > 10'd384)
+    else $error("road_search: level 2 took the map read ports at 384 roads or fewer");
+
   // Word address {buffer, level-1 tile}: the level-1 tile is the level-0 tile
   // of the plane with c1 appended to y and x.
   /* verilator lint_off UNUSEDSIGNAL */
