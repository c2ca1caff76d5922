Release 1.3: the four-state reset bench also checks lay_data, and reads OPTIONS
after every reset (tb/ulc_xcheck_tb.sv).  Applied after the release 1.3 RTL patch.

--- a/tb/ulc_xcheck_tb.sv
+++ b/tb/ulc_xcheck_tb.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// ulc_xcheck_tb.sv : no unknown control output after the resets
+// ulc_xcheck_tb.sv : no unknown output or OPTIONS read after resets
 // ============================================================================
 
 `timescale 1ns/1ps
@@ -83,8 +83,8 @@
   // --------------------------------------------------------------------------
   // Monitor
   // --------------------------------------------------------------------------
-  // Every control output is read shortly after every edge of every clock,
-  // from the end of the first reset of all three domains on.
+  // Every control output and lay_data are read shortly after every edge of
+  // every clock, from the end of the first reset of all three domains on.
   logic armed = 1'b0;
   int   checks = 0;
   int   unknown = 0;
@@ -95,12 +95,12 @@
     // a datapath register that no reset reaches and that no function reads
     controls = {samp_ready, fac_ready, lay_valid, lay_sos, reg_ack, dl_out_valid, ^lay_layer};
     checks++;
-    if (!$isunknown(controls))
+    if (!$isunknown(controls) && !$isunknown(lay_data))
       return;
     unknown++;
     if (unknown <= 20)
-      $display("UNKNOWN at %0t after %s: samp_ready %b fac_ready %b lay_valid %b lay_sos %b lay_layer %b reg_ack %b dl_out_valid %b scan_out %b",
-               $realtime, where, samp_ready, fac_ready, lay_valid, lay_sos, lay_layer, reg_ack, dl_out_valid, scan_out);
+      $display("UNKNOWN at %0t after %s: samp_ready %b fac_ready %b lay_valid %b lay_sos %b lay_layer %b lay_data %h reg_ack %b dl_out_valid %b scan_out %b",
+               $realtime, where, samp_ready, fac_ready, lay_valid, lay_sos, lay_layer, lay_data, reg_ack, dl_out_valid, scan_out);
   endtask
 
   // Activity, so that a quiet run cannot pass
@@ -125,6 +125,9 @@
   // Traffic
   // --------------------------------------------------------------------------
   // A register access gives up after 40 reg_clk cycles, since a reset may cut it.
+  logic [31:0] read_data;
+  bit          acknowledged;
+
   task automatic register_access(bit write, logic [7:0] address, logic [31:0] data);
     @(negedge reg_clk);
     reg_req   = 1'b1;
@@ -133,6 +136,8 @@
     reg_wdata = data;
     for (int cycle = 0; cycle < 40 && reg_ack !== 1'b1; cycle++)
       @(negedge reg_clk);
+    acknowledged = reg_ack === 1'b1;
+    read_data    = reg_rdata;
     reg_req = 1'b0;
     for (int cycle = 0; cycle < 40 && reg_ack !== 1'b0; cycle++)
       @(negedge reg_clk);
@@ -153,11 +158,48 @@
     fac_valid  = 1'b0;
   endtask
 
+  // Every factor word is written once before traffic.  A word never written
+  // reads as unknown from the memory model and would reach lay_data, and the
+  // memories have no reset to clear it.
+  task automatic factor_fill();
+    for (int address = 0; address < 1024; address++) begin
+      @(negedge clk);
+      fac_valid = 1'b1;
+      fac_addr  = 10'(address);
+      fac_data  = {6{$urandom()}};
+      while (fac_ready !== 1'b1)
+        @(negedge clk);
+    end
+    @(negedge clk);
+    fac_valid = 1'b0;
+  endtask
+
   always @(negedge dl_clk) begin
     dl_in_valid <= $urandom_range(0, 1);
     dl_in_data  <= {4{$urandom()}};
   end
 
+  // OPTIONS read through the port: every bit known, FULL_RANGE as expected
+  // (0 after rst_n, kept by reg_rst_n and dl_rst_n) and the other bits 0
+  int options_reads = 0;
+  int options_misses = 0;
+
+  task automatic check_options(string after, logic full_range);
+    register_access(1'b0, 8'h06, 32'd0);
+    options_reads++;
+    if (!acknowledged) begin
+      options_misses++;
+      $display("OPTIONS NOT READ at %0t after %s: no reg_ack", $realtime, after);
+    end else if ($isunknown(read_data)) begin
+      options_misses++;
+      $display("OPTIONS UNKNOWN at %0t after %s: reg_rdata %h", $realtime, after, read_data);
+    end else if (read_data !== {31'd0, full_range}) begin
+      options_misses++;
+      $display("OPTIONS WRONG at %0t after %s: reg_rdata %h, expected FULL_RANGE %b and the other bits 0",
+               $realtime, after, read_data, full_range);
+    end
+  endtask
+
   task automatic pulse(ref logic reset, input real length);
     #0.37;
     reset = 1'b0;
@@ -178,13 +220,20 @@
     // Three cycles of the slowest clock pass each reset through its synchronizer
     #30;
     armed = 1'b1;
+    check_options("the power-up reset", 1'b0);
+    factor_fill();
 
-    // Enable, framing and traffic
+    // Enable, framing and traffic.  FULL_RANGE is set ahead of the resets,
+    // so that only a clear by rst_n reads 0 after them.
     register_access(1'b1, 8'h02, 32'd2);
     register_access(1'b1, 8'h01, 32'd1);
     fork
       core_traffic(400);
-      register_access(1'b0, 8'h03, 32'd0);
+      begin
+        register_access(1'b0, 8'h03, 32'd0);
+        register_access(1'b1, 8'h06, 32'hFFFF_FFFF);
+        check_options("a write of all ones", 1'b1);
+      end
     join
 
     // Each reset alone, in mid-traffic, at its minimum length
@@ -192,33 +241,41 @@
       core_traffic(200);
       begin #50; pulse(rst_n, 40.0); end
     join
+    check_options("rst_n alone", 1'b0);
+    register_access(1'b1, 8'h06, 32'd1);
     register_access(1'b1, 8'h01, 32'd1);
     fork
       register_access(1'b1, 8'h08, 32'h000E_4000);
       begin #12; pulse(reg_rst_n, 40.0); end
     join
     register_access(1'b0, 8'h00, 32'd0);
+    check_options("reg_rst_n alone", 1'b1);
     fork
       core_traffic(100);
       begin #20; pulse(dl_rst_n, 6.0); end
     join
+    check_options("dl_rst_n alone", 1'b1);
 
     // All together
     fork
       core_traffic(200);
       begin #30; rst_n = 1'b0; reg_rst_n = 1'b0; dl_rst_n = 1'b0; #40; rst_n = 1'b1; reg_rst_n = 1'b1; dl_rst_n = 1'b1; end
     join
+    check_options("all resets together", 1'b0);
     register_access(1'b1, 8'h01, 32'd1);
     core_traffic(200);
 
-    $display("activity: %0d beats accepted, %0d layer samples, %0d acknowledges, %0d downlink words",
-             accepted_beats, layer_samples, acknowledges, downlink_words);
+    $display("activity: %0d beats accepted, %0d layer samples, %0d acknowledges, %0d downlink words, %0d OPTIONS reads",
+             accepted_beats, layer_samples, acknowledges, downlink_words, options_reads);
     if (checks == 0 || accepted_beats == 0 || layer_samples == 0 || acknowledges == 0 || downlink_words == 0)
       $error("XCHECK FAIL: %0d checks, and some interface stayed quiet", checks);
-    else if (unknown != 0)
-      $error("XCHECK FAIL: %0d of %0d checks saw an unknown control output", unknown, checks);
-    else
-      $display("XCHECK PASS: %0d checks, no unknown control output", checks);
+    else if (unknown != 0 || options_misses != 0) begin
+      if (unknown != 0)
+        $error("XCHECK FAIL: %0d of %0d checks saw an unknown control output or lay_data", unknown, checks);
+      if (options_misses != 0)
+        $error("XCHECK FAIL: %0d of %0d OPTIONS reads were unknown or wrong", options_misses, options_reads);
+    end else
+      $display("XCHECK PASS: %0d checks and %0d OPTIONS reads, no unknown control output, lay_data or OPTIONS", checks, options_reads);
     $finish;
   end
 
