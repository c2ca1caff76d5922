Release 1.1: layer samples saturate to [-32767, 32767] (rtl/ulc_gain.sv)

--- a/rtl/ulc_gain.sv
+++ b/rtl/ulc_gain.sv
@@ -32,6 +32,10 @@
   localparam int          WIDTH     = 58;
   localparam logic [SHIFT_BITS-1:0] SHIFT_MAX = SHIFT_BITS'(57);
 
+  // Symmetric range: -32768 has no 16-bit negation, so it leaves as -32767
+  localparam logic [OUT_BITS-1:0] OUT_MAX   = {1'b0, {(OUT_BITS-1){1'b1}}};
+  localparam logic [OUT_BITS-1:0] OUT_MIN   = ~OUT_MAX + 1'b1;
+
   logic [SHIFT_BITS-1:0] shift_selected;
   logic [SHIFT_BITS-1:0] shift_limited;
   logic [WIDTH-1:0] round_constant;
@@ -121,9 +125,11 @@
   );
     logic [WIDTH-1:0] shifted;
     logic             fits;
+    logic             below;
     shifted = WIDTH'($signed(total) >>> amount);
     fits    = &shifted[WIDTH-1:OUT_BITS-1] | ~|shifted[WIDTH-1:OUT_BITS-1];
-    return fits ? shifted[OUT_BITS-1:0] : {shifted[WIDTH-1], {(OUT_BITS-1){~shifted[WIDTH-1]}}};
+    below   = $signed(shifted) < $signed(WIDTH'($signed(OUT_MIN)));
+    return below ? OUT_MIN : fits ? shifted[OUT_BITS-1:0] : OUT_MAX;
   endfunction
 
   assign out_i = shift_saturate(total_i, shift_add);
