Release 1.3: OPTIONS.FULL_RANGE (address 0x06) restores the [-32768, 32767]
range of the layer samples (rtl/ulc.sv, rtl/ulc_gain.sv, rtl/ulc_reg_file.sv).
Applied after the release 1.1 patches.

--- a/rtl/ulc.sv
+++ b/rtl/ulc.sv
@@ -79,6 +79,7 @@
   logic [7:0]              nprb;
   logic [8*GAIN_BITS-1:0]  gain;
   logic [8*SHIFT_BITS-1:0] shift;
+  logic                    full_range;
 
   // Sample input and sequencer
   logic [3:0]              smp_we;
@@ -216,7 +217,8 @@
     .slot          (ctrl_slot),
     .nprb          (nprb),
     .gain          (gain),
-    .shift         (shift)
+    .shift         (shift),
+    .full_range    (full_range)
   );
 
   // ==========================================================================
@@ -410,6 +412,7 @@
     .rst_n      (core_rst_n),
     .gain       (gain),
     .shift      (shift),
+    .full_range (full_range),
     .psum_layer (psum_layer[0]),
     .sum_valid  (sum_valid),
     .sum_layer  (sum_layer),
--- a/rtl/ulc_gain.sv
+++ b/rtl/ulc_gain.sv
@@ -11,6 +11,7 @@
   // Gain table
   input  logic [8*GAIN_BITS-1:0]  gain,
   input  logic [8*SHIFT_BITS-1:0] shift,
+  input  logic                full_range,
 
   // Layer of the partial sums now entering the four-way adder
   input  logic [2:0]          psum_layer,
@@ -32,9 +33,8 @@
   localparam int          WIDTH     = 58;
   localparam logic [SHIFT_BITS-1:0] SHIFT_MAX = SHIFT_BITS'(57);
 
-  // Symmetric range: -32768 has no 16-bit negation, so it leaves as -32767
-  localparam logic [OUT_BITS-1:0] OUT_MAX   = {1'b0, {(OUT_BITS-1){1'b1}}};
-  localparam logic [OUT_BITS-1:0] OUT_MIN   = ~OUT_MAX + 1'b1;
+  // -32768, the lowest value of the two's-complement range
+  localparam logic [OUT_BITS-1:0] OUT_LOWEST = {1'b1, {(OUT_BITS-1){1'b0}}};
 
   logic [SHIFT_BITS-1:0] shift_selected;
   logic [SHIFT_BITS-1:0] shift_limited;
@@ -119,21 +119,27 @@
   // Shift, saturate and layer register (edge 11)
   // ==========================================================================
 
+  // Saturation to [-32768, 32767].  While FULL_RANGE is 0 the range is
+  // symmetric: -32768, which has no 16-bit negation, takes bit 0 and leaves
+  // as -32767.  Written as the spare cells build it: bit 0 of the
+  // two's-complement result, set when that result is -32768 and FULL_RANGE
+  // is 0.
   function automatic logic [OUT_BITS-1:0] shift_saturate(
     input logic [WIDTH-1:0]      total,
-    input logic [SHIFT_BITS-1:0] amount
+    input logic [SHIFT_BITS-1:0] amount,
+    input logic                  full
   );
-    logic [WIDTH-1:0] shifted;
-    logic             fits;
-    logic             below;
-    shifted = WIDTH'($signed(total) >>> amount);
-    fits    = &shifted[WIDTH-1:OUT_BITS-1] | ~|shifted[WIDTH-1:OUT_BITS-1];
-    below   = $signed(shifted) < $signed(WIDTH'($signed(OUT_MIN)));
-    return below ? OUT_MIN : fits ? shifted[OUT_BITS-1:0] : OUT_MAX;
+    logic [WIDTH-1:0]    shifted;
+    logic                fits;
+    logic [OUT_BITS-1:0] saturated;
+    shifted   = WIDTH'($signed(total) >>> amount);
+    fits      = &shifted[WIDTH-1:OUT_BITS-1] | ~|shifted[WIDTH-1:OUT_BITS-1];
+    saturated = fits ? shifted[OUT_BITS-1:0] : {shifted[WIDTH-1], {(OUT_BITS-1){~shifted[WIDTH-1]}}};
+    return {saturated[OUT_BITS-1:1], saturated[0] | (saturated == OUT_LOWEST && !full)};
   endfunction
 
-  assign out_i = shift_saturate(total_i, shift_add);
-  assign out_q = shift_saturate(total_q, shift_add);
+  assign out_i = shift_saturate(total_i, shift_add, full_range);
+  assign out_q = shift_saturate(total_q, shift_add, full_range);
 
   // Outputs read 0 whenever lay_valid is low
   assign keep = valid_add & rst_n;
@@ -151,4 +157,10 @@
     lay_data  <= keep ? {out_q, out_i} : '0;
   end
 
+  // FULL_RANGE acts at the layer register's edge: a component leaves as
+  // -32768 only if FULL_RANGE was 1 at the edge that registered it.
+  assert property (@(posedge clk) keep && !full_range |=> lay_data[OUT_BITS-1:0] != OUT_LOWEST
+                                                        && lay_data[2*OUT_BITS-1:OUT_BITS] != OUT_LOWEST)
+    else $error("a layer sample left as -32768 while FULL_RANGE was 0");
+
 endmodule
--- a/rtl/ulc_reg_file.sv
+++ b/rtl/ulc_reg_file.sv
@@ -28,7 +28,8 @@
   output logic         slot,
   output logic [7:0]   nprb,
   output logic [8*GAIN_BITS-1:0]  gain,
-  output logic [8*SHIFT_BITS-1:0] shift
+  output logic [8*SHIFT_BITS-1:0] shift,
+  output logic         full_range
 );
 
   // ==========================================================================
@@ -41,6 +42,7 @@
   localparam logic [7:0]            ADDR_STATUS      = 8'h03;
   localparam logic [7:0]            ADDR_SOS_EARLY   = 8'h04;
   localparam logic [7:0]            ADDR_SOS_MISSING = 8'h05;
+  localparam logic [7:0]            ADDR_OPTIONS     = 8'h06;
   localparam logic [4:0]            ADDR_GAIN_BASE   = 5'b00001;
 
   localparam logic [31:0]           ID_VALUE         = 32'h554C_0000 + 32'(LANES);
@@ -104,6 +106,21 @@
     end
   end
 
+  // OPTIONS.FULL_RANGE.  Built from a spare flip-flop without a reset pin, so
+  // rst_n clears it through the D input; the other OPTIONS bits are not
+  // stored.
+  logic options_write;
+
+  assign options_write = write && access_addr == ADDR_OPTIONS;
+
+  always_ff @(posedge clk) begin
+    full_range <= (options_write || !rst_n) ? access_wdata[0] && rst_n : full_range;
+  end
+
+  // The write's edge is the one at which the gain unit takes the new value.
+  assert property (@(posedge clk) options_write && rst_n |=> full_range == $past(access_wdata[0]))
+    else $error("OPTIONS.FULL_RANGE did not take the write data at the edge after the write");
+
   // ==========================================================================
   // Framing counters
   // ==========================================================================
@@ -143,6 +160,7 @@
         ADDR_STATUS:      access_rdata[2:0] = {prefetch_slot, framed, active_slot};
         ADDR_SOS_EARLY:   access_rdata[15:0] = early_count;
         ADDR_SOS_MISSING: access_rdata[15:0] = missing_count;
+        ADDR_OPTIONS:     access_rdata[0]    = full_range;
         default:          access_rdata = '0;
       endcase
     end
