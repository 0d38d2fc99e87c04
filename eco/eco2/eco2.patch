diff -u a/rtl/top/eoc_regport.sv b/rtl/top/eoc_regport.sv
--- a/rtl/top/eoc_regport.sv
+++ b/rtl/top/eoc_regport.sv
@@ -2,7 +2,8 @@
 // An accepted request raises a level that the core synchronizes and turns into one acc_valid pulse, while the
 // address and data stay frozen on the reg_clk side. The core answers with a done level and keeps the read data
 // stable until the request falls, and the done level is synchronized back to raise reg_ack.
-// A core reset also clears the acknowledge path, so an access that the reset wiped is not acknowledged.
+// Either reset clears the whole reg_clk side, so an access that a reset wiped is neither acknowledged nor performed
+// twice, and a request still high after the release is started once.
 module eoc_regport (
   input  logic        reg_clk,
   input  logic        reg_rst_n,
@@ -24,12 +25,13 @@
   input  logic [31:0] acc_rdata
 );
 
-  // port clock and resets
-  // The acknowledge path is reset by either reset. Its synchronizer takes the AND of both raw resets, so a core
-  // reset clears it asynchronously and releases it on the port clock.
+  // port clock and reset
+  // Every register of the reg_clk side that has a reset is reset by either reset. The synchronizer takes the AND
+  // of both raw resets, so a core reset clears the request level and the handshake flags together, asynchronously,
+  // and releases them on the port clock. No request level can then outlive a core reset, whatever the hold
+  // registers took at its assertion.
   logic port_clk;
   logic port_rst_n;
-  logic ack_rst_n;
 
   eoc_clock_mux u_clock_mux (
     .clk0    (reg_clk),
@@ -40,16 +42,9 @@
 
   eoc_reset_sync u_port_reset (
     .clk       (port_clk),
-    .rst_n     (reg_rst_n),
-    .test_mode (test_mode),
-    .rst_n_out (port_rst_n)
-  );
-
-  eoc_reset_sync u_ack_reset (
-    .clk       (port_clk),
     .rst_n     (reg_rst_n && rst_n),
     .test_mode (test_mode),
-    .rst_n_out (ack_rst_n)
+    .rst_n_out (port_rst_n)
   );
 
   // request input
@@ -64,8 +59,8 @@
   // The sampled request is cleared by a core reset too. Otherwise a request that the master dropped just after an
   // acknowledge, which the core reset then took away, would still look raised at the next port clock edge and the
   // wiped access would be started again.
-  always_ff @(posedge port_clk or negedge ack_rst_n) begin
-    if (!ack_rst_n) begin
+  always_ff @(posedge port_clk or negedge port_rst_n) begin
+    if (!port_rst_n) begin
       req_in <= 1'b0;
     end else begin
       req_in <= reg_req;
@@ -74,7 +69,9 @@
 
   // held request
   // These flops have no reset on purpose. The core may still sample them for two clk cycles after a port reset
-  // drops req_level, and a reset would change them under that sample.
+  // alone drops req_level, and a reset would change them under that sample. A reset asserted at the edge where
+  // start loads them may leave them mixed, which matters to nothing, since the same reset clears req_level and
+  // the next start loads them again.
   logic        we_hold;
   logic [7:0]  addr_hold;
   logic [31:0] wdata_hold;
@@ -177,13 +174,13 @@
   // acknowledge
   eoc_sync u_done_sync (
     .clk   (port_clk),
-    .rst_n (ack_rst_n),
+    .rst_n (port_rst_n),
     .d     (done_level),
     .q     (done_seen)
   );
 
-  always_ff @(posedge port_clk or negedge ack_rst_n) begin
-    if (!ack_rst_n) begin
+  always_ff @(posedge port_clk or negedge port_rst_n) begin
+    if (!port_rst_n) begin
       reg_ack   <= 1'b0;
       reg_rdata <= 32'd0;
     end else if (done_seen && req_level && !abandoned) begin
diff -u a/tb/eoc_tb.sv b/tb/eoc_tb.sv
--- a/tb/eoc_tb.sv
+++ b/tb/eoc_tb.sv
@@ -1301,8 +1301,67 @@
     end
   endtask
 
+  // BIST start held across rst_n
+  // Edges are counted from the first reg_clk edge that samples reg_req high (edge 0), and rst_n falls shortly
+  // after edge n. The start is still requested at the release, so it must be performed once after it, and a
+  // second performance would show as a refused start. A reset that meets reg_ack high, before the master has
+  // sampled it, hits an access that the core has already performed, and is the last point of a sweep.
+  task automatic core_reset_during_bist_start(input int edge_count, output bit last_point);
+    logic [31:0] status;
+    logic [31:0] expected_status;
+    realtime edge_time;
+    realtime reset_time;
+    bit reset_met_request;
+    bit reset_met_ack;
+    string point;
+    reset_met_request = 1'b0;
+    reset_met_ack = 1'b0;
+    expected_status = (32'd1 << STATUS_IDLE) | (32'd1 << STATUS_BIST_BUSY);
+
+    write_register(ADDRESS_CONTROL, CONTROL_RESET);
+    wait_idle();
+    write_register(ADDRESS_STATUS, (32'd1 << STATUS_START_REFUSED) | (32'd1 << STATUS_ENABLE_REFUSED));
+
+    fork
+      write_register(ADDRESS_BIST, 32'd1, ACCESS_TIMEOUT);
+      begin
+        @(posedge reg_req);
+        repeat (edge_count + 1) @(posedge reg_clk);
+        edge_time = $realtime;
+        @(posedge clk);
+        at_core_phase(0.1);
+        reset_time = $realtime;
+        if (reg_req) begin
+          reset_met_request = 1'b1;
+          reset_met_ack = reg_ack;
+          pulse_core_reset(CORE_RESET_CYCLES);
+        end
+      end
+    join
+
+    read_register(ADDRESS_STATUS, status);
+    if (!reset_met_request) begin
+      fail($sformatf("BIST start held across rst_n was acknowledged before reg_clk edge %0d", edge_count));
+    end else if (status !== expected_status) begin
+      point = $sformatf("reg_clk edge %0d + %0.2f ns", edge_count, reset_time - edge_time);
+      if (reset_met_ack) begin
+        point = {point, " (reg_ack high)"};
+      end
+      fail($sformatf("BIST start held across rst_n at %s gives STATUS 0x%08h, not 0x%08h", point, status,
+                     expected_status));
+    end
+
+    last_point = reset_met_ack || !reset_met_request;
+
+    // A core reset stops BIST
+    at_core_phase(0.3);
+    pulse_core_reset(CORE_RESET_CYCLES);
+    check_register(ADDRESS_STATUS, STATUS_RESET, '1, ACCESS_TIMEOUT);
+  endtask
+
   task automatic run_reset_core();
     int span;
+    bit last_point;
 
     // Alone in mid-traffic
     set_intake(1'b1);
@@ -1347,6 +1406,15 @@
       core_reset_during_write(ADDRESS_MASK + 8'd2, next_random() | 32'd1, delay);
     end
 
+    // BIST start held across rst_n, in each reg_clk cycle up to reg_ack
+    last_point = 1'b0;
+    for (int edge_count = 1; edge_count <= ACCESS_MAX_CYCLES + 1 && !last_point; edge_count++) begin
+      core_reset_during_bist_start(edge_count, last_point);
+    end
+    if (!last_point) begin
+      fail("BIST start held across rst_n never met reg_ack high");
+    end
+
     // Traffic after it all
     set_intake(1'b1);
     saturate_columns('1);
