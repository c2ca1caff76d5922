Symmetric layer saturation in the testbench's reference, and a directed run of layer samples at the limits

--- a/tb/ulc_tb_pkg.sv
+++ b/tb/ulc_tb_pkg.sv
@@ -130,16 +130,18 @@
     return int'($signed(raw));
   endfunction
 
-  // Gain, round half up and saturate, one component
-  function automatic int apply_gain(longint total, int unsigned gain, int unsigned shift);
+  // Gain and round half up, one component, before saturation
+  function automatic longint gain_round(longint total, int unsigned gain, int unsigned shift);
     longint product;
-    longint rounded;
     product = longint'(gain) * total;
     if (shift == 0)
-      rounded = product;
-    else
-      rounded = (product + (longint'(1) << (shift - 1))) >>> shift;
-    return int'(saturate(rounded, -32768, 32767));
+      return product;
+    return (product + (longint'(1) << (shift - 1))) >>> shift;
+  endfunction
+
+  // Symmetric range, so a rounded result of -32768 or less leaves as -32767
+  function automatic int apply_gain(longint total, int unsigned gain, int unsigned shift);
+    return int'(saturate(gain_round(total, gain, shift), -32767, 32767));
   endfunction
 
   function automatic logic [31:0] layer_word(longint total_re, longint total_im, logic [31:0] gain_register);
--- a/tb/ulc_tb.sv
+++ b/tb/ulc_tb.sv
@@ -2567,6 +2567,259 @@
   endtask
 
   // ==========================================================================
+  // Saturation at the layer output
+  // ==========================================================================
+
+  // G, S and H per layer. V = P = -1 makes every partial weight 2047, so a
+  // layer has one weight on all 32 antennas and its sums of I and of Q set
+  // its results. S = 32 is the largest shift at which 32 MACs still reach
+  // the limits, and only with a complex weight.
+  localparam int     SATURATION_GAIN [8]  = '{1, 65535, 65535, 65535, 16384, 1, 32768, 32767};
+  localparam int     SATURATION_SHIFT [8] = '{0, 0, 32, 63, 14, 1, 19, 15};
+  localparam int     SATURATION_H_RE [8]  = '{1, 1, -2048, -2048, 1, 1, 1, 1};
+  localparam int     SATURATION_H_IM [8]  = '{0, 0, -2048, -2048, 0, 0, 0, 0};
+  localparam longint SUM_REACH            = 64'sd2097152;
+  localparam longint SUM_LOW              = -64'sd1048576;
+  localparam longint SUM_HIGH             = 64'sd1048544;
+
+  typedef struct {
+    int     layer;
+    longint target_re;
+    longint target_im;
+  } saturation_case_t;
+
+  saturation_case_t saturation_cases [$];
+  longint           saturation_weight_re [8];
+  longint           saturation_weight_im [8];
+  int               saturation_hits [8][2][4];
+  int               saturation_sent = 0;
+
+  function automatic string saturation_class(int kind);
+    case (kind)
+      0: return "exactly -32768";
+      1: return "below -32768";
+      2: return "exactly 32767";
+      default: return "above 32767";
+    endcase
+  endfunction
+
+  function automatic void saturation_case(int layer, longint target_re, longint target_im);
+    saturation_case_t item;
+    item.layer     = layer;
+    item.target_re = target_re;
+    item.target_im = target_im;
+    saturation_cases.push_back(item);
+  endfunction
+
+  // Sums x of one layer's weight with gain_round(weight * x) = target, as low to high
+  function automatic bit sum_interval(int layer, longint weight, longint target, output longint low,
+                                      output longint high);
+    longint bound [2];
+    longint middle;
+    longint magnitude;
+    magnitude = weight < 0 ? -weight : weight;
+    for (int k = 0; k < 2; k++) begin
+      low  = -SUM_REACH;
+      high = SUM_REACH + 1;
+      while (low < high) begin
+        middle = (low + high) >>> 1;
+        if (gain_round(magnitude * middle, SATURATION_GAIN[layer], SATURATION_SHIFT[layer]) >= target + k)
+          high = middle;
+        else
+          low = middle + 1;
+      end
+      bound[k] = low;
+    end
+    low  = weight < 0 ? 1 - bound[1] : bound[0];
+    high = weight < 0 ? -bound[0] : bound[1] - 1;
+    return low <= high;
+  endfunction
+
+  // One subcarrier with the sum of I and the sum of Q over its 32 antennas
+  task automatic send_sums(longint sum_i, longint sum_q);
+    beat_t       item;
+    longint      base_i;
+    longint      base_q;
+    int          value_i;
+    int          value_q;
+    int          antenna;
+    logic [31:0] gain;
+    longint      total;
+    longint      rounded;
+    if (sum_i < SUM_LOW || sum_i > SUM_HIGH || sum_q < SUM_LOW || sum_q > SUM_HIGH) begin
+      fail("BENCH_SATURATION", $sformatf("sums %0d %0d do not fit 32 samples", sum_i, sum_q));
+      return;
+    end
+    base_i = sum_i >>> 5;
+    base_q = sum_q >>> 5;
+    for (int b = 0; b < 8; b++) begin
+      item.data = '0;
+      for (int j = 0; j < 4; j++) begin
+        antenna = 4 * b + j;
+        value_i = int'(base_i) + int'(longint'(antenna) < sum_i - 32 * base_i);
+        value_q = int'(base_q) + int'(longint'(antenna) < sum_q - 32 * base_q);
+        item.data[32 * j +: 32] = {value_q[15:0], value_i[15:0]};
+      end
+      item.sos = b == 0 && saturation_sent % SC_PER_PRB == 0;
+      item.gap = 0;
+      while (beat_queue.size() >= 24)
+        @(posedge clk);
+      beat_queue.push_back(item);
+    end
+    saturation_sent++;
+
+    // Results before saturation: exactly -32768, below, exactly 32767, above
+    for (int l = 0; l < 8; l++)
+      for (int part = 0; part < 2; part++) begin
+        gain  = reg_model[REG_GAIN0 + l];
+        total = part == 0 ? saturation_weight_re[l] * sum_i - saturation_weight_im[l] * sum_q
+                          : saturation_weight_im[l] * sum_i + saturation_weight_re[l] * sum_q;
+        rounded = gain_round(total, int'(gain[15:0]), int'(gain[21:16]));
+        if (rounded == -32768)
+          saturation_hits[l][part][0]++;
+        else if (rounded < -32768)
+          saturation_hits[l][part][1]++;
+        else if (rounded == 32767)
+          saturation_hits[l][part][2]++;
+        else if (rounded > 32767)
+          saturation_hits[l][part][3]++;
+      end
+  endtask
+
+  // Each case at both ends of the sums that give it. With equal real and
+  // imaginary weights the sums found are x - y and x + y, which must share
+  // their parity.
+  task automatic send_saturation_case(saturation_case_t item);
+    longint re_low;
+    longint re_high;
+    longint im_low;
+    longint im_high;
+    longint first;
+    longint second;
+    bit     found;
+    for (int side = 0; side < 2; side++) begin
+      found  = sum_interval(item.layer, saturation_weight_re[item.layer], item.target_re, re_low, re_high);
+      found  = sum_interval(item.layer, saturation_weight_re[item.layer], item.target_im, im_low, im_high) && found;
+      first  = side == 0 ? re_low : re_high;
+      second = side == 0 ? im_low : im_high;
+      if (saturation_weight_im[item.layer] != 0 && ((first ^ second) & 1)) begin
+        if (second < im_high)
+          second++;
+        else if (second > im_low)
+          second--;
+        else
+          found = 1'b0;
+      end
+      if (!found) begin
+        fail("BENCH_SATURATION", $sformatf("layer %0d: no sums give %0d %0d", item.layer, item.target_re,
+             item.target_im));
+        return;
+      end
+      if (saturation_weight_im[item.layer] == 0)
+        send_sums(first, second);
+      else
+        send_sums((first + second) >>> 1, (second - first) >>> 1);
+    end
+  endtask
+
+  task automatic send_full_scale();
+    send_sums(SUM_LOW, SUM_LOW);
+    send_sums(SUM_LOW, SUM_HIGH);
+    send_sums(SUM_HIGH, SUM_LOW);
+    send_sums(SUM_HIGH, SUM_HIGH);
+  endtask
+
+  // Layer samples driven to -32768 and 32767 and past them, with G and S at their ends
+  task automatic run_saturation();
+    int          partial;
+    logic [11:0] h_re;
+    logic [11:0] h_im;
+    int          needed;
+    string       missing;
+
+    // Gains, one 1-PRB group, factors in both slots
+    partial = round12(longint'(-2048) * -2048);
+    for (int l = 0; l < 8; l++) begin
+      saturation_weight_re[l] = round12(longint'(SATURATION_H_RE[l]) * partial);
+      saturation_weight_im[l] = round12(longint'(SATURATION_H_IM[l]) * partial);
+      reg_post(1'b1, REG_GAIN0 + 8'(l), {10'h0, 6'(SATURATION_SHIFT[l]), 16'(SATURATION_GAIN[l])});
+    end
+    reg_post(1'b1, REG_NPRB, 32'd1);
+    reg_wait_all();
+    for (int slot = 0; slot < 2; slot++)
+      for (int l = 0; l < 8; l++) begin
+        h_re = 12'(SATURATION_H_RE[l]);
+        h_im = 12'(SATURATION_H_IM[l]);
+        write_factor(l >> 1, slot, l & 1, {8{h_im, h_re}});
+        if (l % 2 == 1)
+          write_factor(l >> 1, slot, 2, {8{24'h000800}});
+      end
+    factors_drain();
+    set_ctrl(1'b1, 1'b0);
+
+    // Cases of (I, Q) per layer
+    for (int l = 0; l < 8; l++) begin
+      if (l == 1 || l == 2 || l == 3)
+        continue;
+      saturation_case(l, -32768, 32767);
+      saturation_case(l, 32767, -32768);
+      saturation_case(l, -32769, 32768);
+      saturation_case(l, 32768, -32769);
+      saturation_case(l, -32767, 32766);
+    end
+    saturation_case(1, -65535, 65535);
+    saturation_case(1, 65535, -65535);
+    saturation_case(1, 0, -65535);
+    saturation_case(2, -32768, 0);
+    saturation_case(2, 0, -32768);
+    saturation_case(2, -32769, 5);
+    saturation_case(2, 5, -32769);
+    saturation_case(2, 32767, -5);
+    saturation_case(2, -5, 32767);
+    saturation_case(2, 32768, 0);
+    saturation_case(2, 0, 32768);
+    foreach (saturation_cases[k])
+      send_saturation_case(saturation_cases[k]);
+    send_full_scale();
+    outputs_drain();
+
+    // G = 0 on two layers, then the largest sums and layer 2's cases again
+    reg_write(REG_GAIN0 + 1, 32'h0000_0000);
+    reg_write(REG_GAIN0 + 3, 32'h0020_0000);
+    send_full_scale();
+    foreach (saturation_cases[k])
+      if (saturation_cases[k].layer == 2)
+        send_saturation_case(saturation_cases[k]);
+    outputs_drain();
+
+    // The bench's weights are the ones the cases were made for
+    for (int l = 0; l < 8; l++)
+      for (int a = 0; a < 32; a++)
+        if (current_re[l][a] != saturation_weight_re[l] || current_im[l][a] != saturation_weight_im[l])
+          fail("BENCH_SATURATION", $sformatf("layer %0d antenna %0d weight %0d %0d, cases made for %0d %0d", l, a,
+               current_re[l][a], current_im[l][a], saturation_weight_re[l], saturation_weight_im[l]));
+
+    // Every class reached on I and Q: all four, or below and above where G = 65535 and S = 0
+    for (int l = 0; l < 8; l++)
+      for (int part = 0; part < 2; part++) begin
+        if (l == 3)
+          continue;
+        missing = "";
+        for (int kind = 0; kind < 4; kind++) begin
+          needed = l != 1 || kind % 2 == 1;
+          if (needed && saturation_hits[l][part][kind] == 0)
+            missing = {missing, missing == "" ? "" : ", ", saturation_class(kind)};
+        end
+        if (missing != "")
+          fail("BENCH_SATURATION", $sformatf("layer %0d %s never rounded to %s", l, part == 0 ? "I" : "Q",
+               missing));
+      end
+    note($sformatf("saturation: %0d subcarriers, layer 0 I rounded to -32768 %0d times and below it %0d times",
+         saturation_sent, saturation_hits[0][0][0], saturation_hits[0][0][1]));
+    check_status("SATURATION");
+  endtask
+
+  // ==========================================================================
   // Sequence and watchdog
   // ==========================================================================
 
@@ -2615,6 +2868,7 @@
       "reset_dl":       run_reset_dl();
       "reset_all":      run_reset_all();
       "vectors":        run_vectors();
+      "saturation":     run_saturation();
       default:          fail("BENCH_TEST", $sformatf("no run named %s", test_name));
     endcase
     if (checked_subcarriers == 0)
