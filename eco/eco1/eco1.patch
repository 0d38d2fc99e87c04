diff --git a/design.json b/design.json
index 89a3db7..d5e802d 100644
--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=workload +seed=1",
       "+test=latency +seed=2",
       "+test=bist +seed=3",
-      "+test=bist_traffic +seed=4",
+      "+test=bist_traffic +seed=4 +test_mode_first",
       "+test=reset_core +seed=5",
       "+test=reset_reg +seed=6",
       "+test=reset_both +seed=7",
diff --git a/model/sky130_sram_2kbyte_1rw1r_32x512_8.sv b/model/sky130_sram_2kbyte_1rw1r_32x512_8.sv
index 46d669b..b70d448 100644
--- a/model/sky130_sram_2kbyte_1rw1r_32x512_8.sv
+++ b/model/sky130_sram_2kbyte_1rw1r_32x512_8.sv
@@ -73,4 +73,46 @@ module sky130_sram_2kbyte_1rw1r_32x512_8 (
     end
   end
 
+  // Chip selects in test mode
+  // Both must be high at every rise of their clock while the testbench holds test_mode. Each miss is counted
+  // for the testbench's verdict, and the end of the run reports the macro as an error. The first few misses are
+  // printed, and the first one that is low and not unknown as well, since a netlist starts unknown.
+  localparam int SELECT_REPORT_LIMIT = 4;
+
+  int unsigned csb0_violations = 0;
+  int unsigned csb0_low = 0;
+  int unsigned csb1_violations = 0;
+  int unsigned csb1_low = 0;
+
+  always @(posedge clk0) begin
+    if (bench_test_mode && csb0 !== 1'b1) begin
+      if (csb0_violations < SELECT_REPORT_LIMIT || (csb0 === 1'b0 && csb0_low == 0)) begin
+        $display("SRAM SELECT FAIL: %s csb0 is %b at a clk0 rise in test mode (%0t)", instance_path, csb0,
+                 $realtime);
+      end
+      csb0_violations++;
+      csb0_low += (csb0 === 1'b0);
+      select_violations++;
+    end
+  end
+
+  always @(posedge clk1) begin
+    if (bench_test_mode && csb1 !== 1'b1) begin
+      if (csb1_violations < SELECT_REPORT_LIMIT || (csb1 === 1'b0 && csb1_low == 0)) begin
+        $display("SRAM SELECT FAIL: %s csb1 is %b at a clk1 rise in test mode (%0t)", instance_path, csb1,
+                 $realtime);
+      end
+      csb1_violations++;
+      csb1_low += (csb1 === 1'b0);
+      select_violations++;
+    end
+  end
+
+  final begin
+    if (csb0_violations != 0 || csb1_violations != 0) begin
+      $error("%s: in test mode, csb0 not high at %0d clk0 rises (%0d low), csb1 at %0d clk1 rises (%0d low)",
+             instance_path, csb0_violations, csb0_low, csb1_violations, csb1_low);
+    end
+  end
+
 endmodule
diff --git a/model/sram_fault_pkg.sv b/model/sram_fault_pkg.sv
index 5fbc40a..eca855a 100644
--- a/model/sram_fault_pkg.sv
+++ b/model/sram_fault_pkg.sv
@@ -1,4 +1,4 @@
-// Stuck-bit fault for the SRAM simulation model, set by a testbench at run time.
+// Stuck-bit fault and test mode flag for the SRAM simulation model, set by a testbench at run time.
 
 `timescale 1ns/1ps
 package sram_fault_pkg;
@@ -11,6 +11,12 @@ package sram_fault_pkg;
   int unsigned fault_bit = 0;
   logic        fault_value = 1'b0;
 
+  // Test mode as the testbench drives it on the top's pin
+  logic        bench_test_mode = 1'b0;
+
+  // Clock rises at which a macro saw a chip select low or unknown in test mode, over all macros
+  int unsigned select_violations = 0;
+
   // Path without the escapes that a flattened netlist puts around its instance names
   function automatic string plain_path(input string path);
     string plain;
diff --git a/rtl/top/eoc_sram.sv b/rtl/top/eoc_sram.sv
index cdf10b9..4da2c89 100644
--- a/rtl/top/eoc_sram.sv
+++ b/rtl/top/eoc_sram.sv
@@ -2,11 +2,14 @@
 // Read data leaves the macro after the falling edge and is gone soon after the next rising edge, so
 // it is caught one edge after each read. A word-0 read lands in capture_word0 and a word-1 read in
 // capture_word1, and the pair then holds until the next read of the same word. While BIST owns the
-// pins every read lands in capture_word1, which is the register that the BIST compares.
+// pins every read lands in capture_word1, which is the register that the BIST compares. In test mode both chip
+// selects are held high and neither capture register loads, so scan never writes the macro and dout1 never
+// reaches a scan flop.
 module eoc_sram (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        select,
   input  logic        bist_csb0,
   input  logic [8:0]  bist_addr0,
@@ -38,11 +41,11 @@ module eoc_sram (
   logic        clk_word0;
   logic        clk_word1;
 
-  // BIST mux
-  assign csb0  = select ? bist_csb0 : write_csb;
+  // BIST mux, macro idle in test mode
+  assign csb0  = test_mode || (select ? bist_csb0 : write_csb);
   assign addr0 = select ? bist_addr0 : write_address;
   assign din0  = select ? bist_din0 : write_data;
-  assign csb1  = select ? bist_csb1 : read_csb;
+  assign csb1  = test_mode || (select ? bist_csb1 : read_csb);
   assign addr1 = select ? bist_addr1 : read_address;
 
   // Macro
@@ -73,8 +76,8 @@ module eoc_sram (
     end
   end
 
-  assign load_word0 = read_sampled && !word1_sampled && !select_sampled;
-  assign load_word1 = read_sampled && (word1_sampled || select_sampled);
+  assign load_word0 = read_sampled && !word1_sampled && !select_sampled && !test_mode;
+  assign load_word1 = read_sampled && (word1_sampled || select_sampled) && !test_mode;
 
   // The capture registers are clock-gated rather than enabled so that dout1 meets their D pins with no
   // mux in the way. That half-cycle path is the tightest one at the SRAM.
diff --git a/rtl/top/eoc_top.sv b/rtl/top/eoc_top.sv
index e4147b8..cf3f196 100644
--- a/rtl/top/eoc_top.sv
+++ b/rtl/top/eoc_top.sv
@@ -172,6 +172,7 @@ module eoc_top (
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .select        (bist_select),
     .bist_csb0     (bist_csb0),
     .bist_addr0    (bist_addr0),
@@ -261,6 +262,7 @@ module eoc_top (
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .select        (bist_select),
     .bist_csb0     (bist_csb0),
     .bist_addr0    (bist_addr0),
@@ -350,6 +352,7 @@ module eoc_top (
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .select        (bist_select),
     .bist_csb0     (bist_csb0),
     .bist_addr0    (bist_addr0),
@@ -439,6 +442,7 @@ module eoc_top (
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .select        (bist_select),
     .bist_csb0     (bist_csb0),
     .bist_addr0    (bist_addr0),
diff --git a/tb/eoc_tb.sv b/tb/eoc_tb.sv
index 77f04df..b52a67e 100644
--- a/tb/eoc_tb.sv
+++ b/tb/eoc_tb.sv
@@ -1100,6 +1100,49 @@ module eoc_tb;
     set_intake(1'b0);
   endtask
 
+  // Scan test in mid-traffic, ahead of the BIST and traffic run
+  // Test mode rises at a random point of saturated traffic and is held with scan_en toggling at random, which on
+  // a netlist shifts and captures real chains. Nothing is judged from then until both resets are asserted,
+  // because the block's state is arbitrary in between.
+  task automatic run_test_mode_first();
+    int hold;
+    set_intake(1'b1);
+    saturate_columns('1);
+    wait_cycles(100 + random_below(500));
+
+    at_core_phase(0.1 + 0.1 * real'(random_below(8)));
+    judge = 1'b0;
+    apply_test_mode(1'b1);
+    hold = 20 + random_below(300);
+    $display("test mode from cycle %0d for %0d cycles", cycle, hold);
+    for (int n = 0; n < hold; n++) begin
+      at_core_phase(0.1 + 0.1 * real'(random_below(8)));
+      scan_en = 1'(next_random());
+      scan_in = 16'(next_random());
+    end
+    at_core_phase(0.3);
+    scan_en = 1'b0;
+    scan_in = '0;
+    at_core_phase(0.1 + 0.1 * real'(random_below(8)));
+    apply_test_mode(1'b0);
+
+    // Both resets at their minimum length
+    at_core_phase(0.3);
+    fork
+      pulse_core_reset(CORE_RESET_CYCLES);
+      pulse_port_reset(PORT_RESET_CYCLES);
+      begin
+        #(clk_period / 10.0);
+        judge = 1'b1;
+      end
+    join
+
+    // Access in the first reg_clk cycle after the release, and every register back at its reset value
+    check_register(ADDRESS_ID, ID_VALUE, '1, ACCESS_TIMEOUT);
+    check_reset_values();
+    enable_after_reset();
+  endtask
+
   // BIST in mid-traffic
   task automatic run_bist_traffic();
     logic [31:0] status;
@@ -1123,6 +1166,9 @@ module eoc_tb;
 
     run_bist_to_end(cycles);
     $display("bist in mid-traffic: %0d cycles", cycles);
+    if (cycles > longint'(BIST_LIMIT)) begin
+      fail($sformatf("BIST after traffic took %0d cycles", cycles));
+    end
 
     // Clean traffic afterwards
     set_intake(1'b1);
@@ -1157,15 +1203,21 @@ module eoc_tb;
   endtask
 
   // Test mode
+  // The SRAM model checks its chip selects against the package's copy of test_mode, so both change together.
+  task automatic apply_test_mode(input logic value);
+    test_mode = value;
+    bench_test_mode = value;
+  endtask
+
   task automatic enter_test_mode();
     at_core_phase(0.3);
-    test_mode = 1'b1;
+    apply_test_mode(1'b1);
     wait_cycles(4);
   endtask
 
   task automatic leave_test_mode();
     at_core_phase(0.3);
-    test_mode = 1'b0;
+    apply_test_mode(1'b0);
     wait_cycles(4);
   endtask
 
@@ -1302,7 +1354,8 @@ module eoc_tb;
 
     // Test mode, reset in mid-traffic with the clock stopped
     // The bypassed synchronizers release the core with no clock edge, so every flag must come out of the reset
-    // itself and not from edges while it is held.
+    // itself and not from edges while it is held. The SRAMs are idle in test mode, so traffic resumes only after
+    // test mode has ended.
     enter_test_mode();
     clock_stopped = 1'b1;
     @(negedge clk);
@@ -1317,17 +1370,10 @@ module eoc_tb;
     clock_stopped = 1'b0;
     wait_cycles(100);
     check_reset_values();
-    enable_after_reset();
-    wait_cycles(200);
-    stop_traffic();
-    drain();
-    set_intake(1'b0);
-    wait_idle();
     check_reset_bypass(1'b1, 1'b0);
     leave_test_mode();
 
-    set_intake(1'b1);
-    saturate_columns('1);
+    enable_after_reset();
     wait_cycles(200);
     stop_traffic();
     drain();
@@ -1765,7 +1811,12 @@ module eoc_tb;
       "workload":     run_workload();
       "latency":      run_latency();
       "bist":         run_bist();
-      "bist_traffic": run_bist_traffic();
+      "bist_traffic": begin
+        if ($test$plusargs("test_mode_first")) begin
+          run_test_mode_first();
+        end
+        run_bist_traffic();
+      end
       "reset_core":   run_reset_core();
       "reset_reg":    run_reset_reg();
       "reset_both":   run_reset_both();
@@ -1785,6 +1836,9 @@ module eoc_tb;
     if (link_errors != 0) begin
       fail($sformatf("%0d link receiver errors", link_errors));
     end
+    if (select_violations != 0) begin
+      fail($sformatf("%0d SRAM clock rises saw a chip select low or unknown in test mode", select_violations));
+    end
     $display("%s: %0d packets accepted, %0d delivered, %0d cycles", test_name, accepted_total, delivered_total, cycle);
     if (failures == 0) begin
       $display("BENCH PASS");
diff --git a/tests/scan/colgroup_scan_tb.sv b/tests/scan/colgroup_scan_tb.sv
index 1795efc..b498c8a 100644
--- a/tests/scan/colgroup_scan_tb.sv
+++ b/tests/scan/colgroup_scan_tb.sv
@@ -5,6 +5,7 @@ module colgroup_scan_tb;
   localparam int CHAINS = 4;
 
   logic              clk;
+  logic              scan_en;
   logic [CHAINS-1:0] scan_in;
   logic [CHAINS-1:0] scan_out;
 
@@ -24,7 +25,7 @@ module colgroup_scan_tb;
     .cfg_write  (1'b0),
     .cfg_byte   (2'd0),
     .cfg_data   (8'd0),
-    .scan_en    (1'b1),
+    .scan_en    (scan_en),
     .test_mode  (1'b1),
     .scan_in    (scan_in),
     .scan_out   (scan_out)
@@ -33,9 +34,11 @@ module colgroup_scan_tb;
   scan_flush #(
     .CHAINS (CHAINS)
   ) u_flush (
-    .clk      (clk),
-    .scan_in  (scan_in),
-    .scan_out (scan_out)
+    .clk            (clk),
+    .scan_en        (scan_en),
+    .scan_in        (scan_in),
+    .scan_out       (scan_out),
+    .other_failures (0)
   );
 
 endmodule
diff --git a/tests/scan/scan_flush.sv b/tests/scan/scan_flush.sv
index 2abec21..8f0762a 100644
--- a/tests/scan/scan_flush.sv
+++ b/tests/scan/scan_flush.sv
@@ -1,12 +1,15 @@
 `timescale 1ns/1ps
-// Shift test of a set of scan chains, shared by the chain testbenches of both levels
+// Shift and capture test of a set of scan chains, shared by the chain testbenches of both levels
 module scan_flush #(
-  parameter int  CHAINS    = 4,
-  parameter real PERIOD_NS = 50.0
+  parameter int  CHAINS         = 4,
+  parameter real PERIOD_NS      = 50.0,
+  parameter int  CAPTURE_CYCLES = 0
 ) (
   output logic              clk,
+  output logic              scan_en,
   output logic [CHAINS-1:0] scan_in,
-  input  logic [CHAINS-1:0] scan_out
+  input  logic [CHAINS-1:0] scan_out,
+  input  int                other_failures
 );
 
   localparam int REPORT_LIMIT = 5;
@@ -30,8 +33,8 @@ module scan_flush #(
     return state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
   endfunction
 
-  function automatic logic [15:0] seed(input int chain);
-    return 16'hACE1 ^ 16'(chain * 16'h1F35 + 1);
+  function automatic logic [15:0] seed(input int chain, input int pass);
+    return 16'hACE1 ^ 16'(chain * 16'h1F35 + 1) ^ 16'(pass * 16'h5A93);
   endfunction
 
   // Chain list, one flop a line as "chain position name" in shift order, with # comments
@@ -69,7 +72,42 @@ module scan_flush #(
     reported[chain]++;
   endtask
 
+  // A different stream on every chain
+  // The expected stream starts once the first driven bit can have reached scan_out. Before that the chain still
+  // unloads what it held: zeros after the flush, and after a capture whatever the flops took, which must be known
+  // because every input of the capture is. A crossed chain or a stuck, inverted or dropped bit shows here.
+  task automatic shift_stream(input string phase, input int pass, input bit leading_zeros);
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      drive_lfsr[chain] = seed(chain, pass);
+      expect_lfsr[chain] = seed(chain, pass);
+    end
+    for (int edges = 0; edges <= 2 * longest; edges++) begin
+      if (edges > 0) begin
+        for (int chain = 0; chain < CHAINS; chain++) begin
+          if (edges < lengths[chain]) begin
+            if (leading_zeros && scan_out[chain] !== 1'b0) begin
+              mismatch(phase, chain, edges, scan_out[chain], 1'b0);
+            end else if (!leading_zeros && $isunknown(scan_out[chain])) begin
+              mismatch({phase, " unload"}, chain, edges, scan_out[chain], 1'b0);
+            end
+          end else begin
+            if (scan_out[chain] !== expect_lfsr[chain][0]) begin
+              mismatch(phase, chain, edges, scan_out[chain], expect_lfsr[chain][0]);
+            end
+            expect_lfsr[chain] = advance(expect_lfsr[chain]);
+          end
+        end
+      end
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        scan_in[chain] = drive_lfsr[chain][0];
+        drive_lfsr[chain] = advance(drive_lfsr[chain]);
+      end
+      @(negedge clk);
+    end
+  endtask
+
   initial begin
+    scan_en = 1'b1;
     scan_in = '0;
     failures = 0;
     for (int chain = 0; chain < CHAINS; chain++) begin
@@ -124,33 +162,18 @@ module scan_flush #(
       @(negedge clk);
     end
 
-    // A different stream on every chain
-    // The expected stream starts once the first driven bit can have reached scan_out, and zeros are still
-    // leaving the chain before that. A crossed chain or a stuck, inverted or dropped bit shows here.
-    for (int chain = 0; chain < CHAINS; chain++) begin
-      drive_lfsr[chain] = seed(chain);
-      expect_lfsr[chain] = seed(chain);
-    end
-    for (int edges = 0; edges <= 2 * longest; edges++) begin
-      if (edges > 0) begin
-        for (int chain = 0; chain < CHAINS; chain++) begin
-          if (edges < lengths[chain]) begin
-            if (scan_out[chain] !== 1'b0) begin
-              mismatch("stream", chain, edges, scan_out[chain], 1'b0);
-            end
-          end else begin
-            if (scan_out[chain] !== expect_lfsr[chain][0]) begin
-              mismatch("stream", chain, edges, scan_out[chain], expect_lfsr[chain][0]);
-            end
-            expect_lfsr[chain] = advance(expect_lfsr[chain]);
-          end
-        end
-      end
-      for (int chain = 0; chain < CHAINS; chain++) begin
-        scan_in[chain] = drive_lfsr[chain][0];
-        drive_lfsr[chain] = advance(drive_lfsr[chain]);
-      end
-      @(negedge clk);
+    shift_stream("stream", 0, 1'b1);
+
+    // Capture, then a new stream
+    // The chains are loaded with ones first, so every SRAM wrapper's read sample and word bit are set, which is
+    // the state in which a capture register would take the macro's read data.
+    if (CAPTURE_CYCLES > 0) begin
+      scan_in = '1;
+      repeat (longest) @(negedge clk);
+      scan_en = 1'b0;
+      repeat (CAPTURE_CYCLES) @(negedge clk);
+      scan_en = 1'b1;
+      shift_stream("capture", 1, 1'b0);
     end
 
     // Verdict
@@ -158,10 +181,14 @@ module scan_flush #(
       $display("chain %0d: %0d flops listed, marker arrived after %0d shifts, %0d mismatches", chain,
                lengths[chain], arrival[chain], reported[chain]);
     end
-    if (failures > 0) begin
-      $fatal(1, "SCAN FAIL: %0d mismatches on %0d chains", failures, CHAINS);
+    if (other_failures > 0) begin
+      $display("the testbench's own checks failed %0d times", other_failures);
+    end
+    if (failures > 0 || other_failures > 0) begin
+      $fatal(1, "SCAN FAIL: %0d mismatches on %0d chains, %0d other failures", failures, CHAINS, other_failures);
     end
-    $display("SCAN PASS: %0d chains of %0d to %0d flops", CHAINS, shortest, longest);
+    $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d capture cycles", CHAINS, shortest, longest,
+             CAPTURE_CYCLES);
     $finish;
   end
 
diff --git a/tests/scan/top_scan_tb.sv b/tests/scan/top_scan_tb.sv
index e241636..31d5d2f 100644
--- a/tests/scan/top_scan_tb.sv
+++ b/tests/scan/top_scan_tb.sv
@@ -1,14 +1,21 @@
 `timescale 1ns/1ps
-// Scan shift through the sixteen chains of the routed eoc_top, partitions included
+// Scan shift and capture through the sixteen chains of the routed eoc_top, partitions included
 module top_scan_tb;
 
   localparam int CHAINS = 16;
+  localparam int CAPTURE_CYCLES = 4;
 
   logic              clk;
+  logic              scan_en;
   logic [CHAINS-1:0] scan_in;
   logic [CHAINS-1:0] scan_out;
 
-  // Shift mode, resets released, the register port's side on clk
+  // The SRAM models check that both chip selects stay high while test_mode is 1
+  initial begin
+    sram_fault_pkg::bench_test_mode = 1'b1;
+  end
+
+  // Test mode throughout, resets released, the register port's side on clk
   eoc_top dut (
     .clk         (clk),
     .rst_n       (1'b1),
@@ -24,18 +31,21 @@ module top_scan_tb;
     .reg_wdata   (32'd0),
     .reg_rdata   (),
     .reg_ack     (),
-    .scan_en     (1'b1),
+    .scan_en     (scan_en),
     .test_mode   (1'b1),
     .scan_in     (scan_in),
     .scan_out    (scan_out)
   );
 
   scan_flush #(
-    .CHAINS (CHAINS)
+    .CHAINS         (CHAINS),
+    .CAPTURE_CYCLES (CAPTURE_CYCLES)
   ) u_flush (
-    .clk      (clk),
-    .scan_in  (scan_in),
-    .scan_out (scan_out)
+    .clk            (clk),
+    .scan_en        (scan_en),
+    .scan_in        (scan_in),
+    .scan_out       (scan_out),
+    .other_failures (sram_fault_pkg::select_violations)
   );
 
 endmodule
