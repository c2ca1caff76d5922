Release 1.3: OPTIONS.FULL_RANGE in the testbench's register map and reference, tested in the
registers, reset and saturation runs (tb/ulc_tb_pkg.sv, tb/ulc_tb.sv).  Applied after the
release 1.1 patches.

--- a/tb/ulc_tb_pkg.sv
+++ b/tb/ulc_tb_pkg.sv
@@ -28,6 +28,7 @@
   localparam bit [7:0] REG_STATUS      = 8'h03;
   localparam bit [7:0] REG_SOS_EARLY   = 8'h04;
   localparam bit [7:0] REG_SOS_MISSING = 8'h05;
+  localparam bit [7:0] REG_OPTIONS     = 8'h06;
   localparam bit [7:0] REG_GAIN0       = 8'h08;
 
   localparam bit [31:0] ID_BASE    = 32'h554C_0000;
@@ -139,20 +140,22 @@
     return (product + (longint'(1) << (shift - 1))) >>> shift;
   endfunction
 
-  // Symmetric range, so a rounded result of -32768 or less leaves as -32767
-  function automatic int apply_gain(longint total, int unsigned gain, int unsigned shift);
-    return int'(saturate(gain_round(total, gain, shift), -32767, 32767));
+  // Symmetric range unless OPTIONS.FULL_RANGE is 1, so a rounded result of
+  // -32768 or less leaves as -32767, or as -32768 with FULL_RANGE
+  function automatic int apply_gain(longint total, int unsigned gain, int unsigned shift, bit full_range);
+    return int'(saturate(gain_round(total, gain, shift), full_range ? -32768 : -32767, 32767));
   endfunction
 
-  function automatic logic [31:0] layer_word(longint total_re, longint total_im, logic [31:0] gain_register);
+  function automatic logic [31:0] layer_word(longint total_re, longint total_im, logic [31:0] gain_register,
+                                             bit full_range);
     int unsigned gain;
     int unsigned shift;
     int out_re;
     int out_im;
     gain   = int'(gain_register[15:0]);
     shift  = int'(gain_register[21:16]);
-    out_re = apply_gain(total_re, gain, shift);
-    out_im = apply_gain(total_im, gain, shift);
+    out_re = apply_gain(total_re, gain, shift, full_range);
+    out_im = apply_gain(total_im, gain, shift, full_range);
     return {out_im[15:0], out_re[15:0]};
   endfunction
 
--- a/tb/ulc_tb.sv
+++ b/tb/ulc_tb.sv
@@ -273,6 +273,16 @@
   gain_event_t gain_events[$];
   logic [31:0] gain_base [8];
 
+  typedef struct {
+    longint request_edge;
+    longint ack_edge;
+    bit     value;
+    bit     dropped;
+  } option_event_t;
+
+  option_event_t option_events[$];
+  bit            option_base = 1'b0;
+
   function automatic logic [31:0] register_mask(logic [7:0] address);
     if (address == REG_CTRL)
       return 32'h0000_0003;
@@ -282,6 +292,8 @@
       return 32'h0000_0007;
     if (address == REG_SOS_EARLY || address == REG_SOS_MISSING)
       return 32'h0000_FFFF;
+    if (address == REG_OPTIONS)
+      return 32'h0000_0001;
     if (address >= REG_GAIN0 && address < REG_GAIN0 + 8)
       return 32'h003F_FFFF;
     return 32'hFFFF_FFFF;
@@ -299,6 +311,8 @@
       gain_base[l]             = GAIN_RESET;
     end
     gain_events.delete();
+    option_events.delete();
+    option_base  = 1'b0;
     ctrl_enable  = 1'b0;
     ctrl_slot    = 1'b0;
     ctrl_pending   = 1'b0;
@@ -333,6 +347,27 @@
     return count;
   endfunction
 
+  // FULL_RANGE settings that a layer sample may use, by the rule of a gain write
+  function automatic int range_choices(longint out_edge, output bit choices [2]);
+    int count;
+    bit base;
+    count = 1;
+    base  = option_base;
+    foreach (option_events[i]) begin
+      if (option_events[i].dropped)
+        continue;
+      if (out_edge >= option_events[i].ack_edge + 2) begin
+        base  = option_events[i].value;
+        count = 1;
+      end else if (out_edge > option_events[i].request_edge + 1 && count == 1 && option_events[i].value != base) begin
+        choices[1] = option_events[i].value;
+        count = 2;
+      end
+    end
+    choices[0] = base;
+    return count;
+  endfunction
+
   // ==========================================================================
   // Factor store model
   // ==========================================================================
@@ -417,6 +452,8 @@
     bit     optional;
     int     fixed_count;
     logic [31:0] fixed_gain [4];
+    int     fixed_range_count;
+    bit     fixed_range [2];
   } expect_t;
 
   expect_t expect_queue[$];
@@ -651,6 +688,7 @@
       item.serial      = subcarrier_serial;
       item.optional    = 1'b0;
       item.fixed_count = 0;
+      item.fixed_range_count = 0;
       expect_queue.push_back(item);
       if (vector_mode)
         vector_check_layer(item);
@@ -715,6 +753,7 @@
     expect_t     kept [$];
     expect_t     item;
     logic [31:0] choices [4];
+    bit          ranges [2];
     model_framed       = 1'b0;
     model_beat         = 0;
     model_sc           = 0;
@@ -740,6 +779,8 @@
         item.optional    = 1'b1;
         item.fixed_count = gain_choices(item.layer, clk_edge + 1, choices);
         item.fixed_gain  = choices;
+        item.fixed_range_count = range_choices(clk_edge + 1, ranges);
+        item.fixed_range = ranges;
         kept.push_back(item);
       end
     expect_queue = kept;
@@ -778,6 +819,77 @@
   bit     factor_traffic_active_slot = 1'b0;
 
   // ==========================================================================
+  // FULL_RANGE at the layer output
+  // ==========================================================================
+
+  // Samples that FULL_RANGE changes, by the setting they used, and those of
+  // them that left between an OPTIONS write's request and its acknowledge
+  int          range_window [2] = '{0, 0};
+  int          range_window_both = 0;
+  int          lowest_seen [2] = '{0, 0};
+
+  // One layer sample whose word a run reads back
+  int          traced_serial = -1;
+  int          traced_layer = 0;
+  logic [31:0] traced_word = '0;
+
+  function automatic void range_count_sample(expect_t item, logic [31:0] data, logic [31:0] gain, int range_count);
+    logic [31:0] low;
+    logic [31:0] full;
+    int          used;
+    if (data[15:0] === 16'h8000)
+      lowest_seen[0]++;
+    if (data[31:16] === 16'h8000)
+      lowest_seen[1]++;
+    low  = layer_word(item.total_re, item.total_im, gain, 1'b0);
+    full = layer_word(item.total_re, item.total_im, gain, 1'b1);
+    if (low == full || (data !== low && data !== full))
+      return;
+    used = int'(data === full);
+    if (range_count == 2) begin
+      range_window[used]++;
+      if (low[15:0] != full[15:0] && low[31:16] != full[31:16])
+        range_window_both++;
+    end
+  endfunction
+
+  // A word that no allowed setting gives, but one setting does, or I and Q
+  // each with a different one
+  function automatic string range_fault(expect_t item, logic [31:0] data, logic [31:0] choices [4], int count);
+    logic [31:0] low;
+    logic [31:0] full;
+    for (int k = 0; k < count; k++) begin
+      low  = layer_word(item.total_re, item.total_im, choices[k], 1'b0);
+      full = layer_word(item.total_re, item.total_im, choices[k], 1'b1);
+      if (low == full)
+        continue;
+      if (data === low || data === full)
+        return "FULL_RANGE_WINDOW";
+      if (data === {low[31:16], full[15:0]} || data === {full[31:16], low[15:0]})
+        return "FULL_RANGE_IQ";
+    end
+    return "";
+  endfunction
+
+  function automatic string range_text(bit ranges [2], int count);
+    if (count == 2)
+      return "0 or 1";
+    return ranges[0] ? "1" : "0";
+  endfunction
+
+  function automatic string option_write_edges();
+    int last;
+    last = option_events.size() - 1;
+    if (last < 0)
+      return $sformatf("no OPTIONS write since reset, sampled at clk edge %0d", clk_edge);
+    if (option_events[last].ack_edge == EDGE_NEVER)
+      return $sformatf("last OPTIONS write requested at clk edge %0d and not acknowledged, sampled at %0d",
+                       option_events[last].request_edge, clk_edge);
+    return $sformatf("last OPTIONS write requested at clk edge %0d and acknowledged at %0d, sampled at %0d",
+                     option_events[last].request_edge, option_events[last].ack_edge, clk_edge);
+  endfunction
+
+  // ==========================================================================
   // Core clock domain: drivers, model and checks
   // ==========================================================================
 
@@ -856,6 +968,9 @@
     logic [31:0]  choices [4];
     logic [31:0]  expected_word;
     int           count;
+    bit           ranges [2];
+    int           range_count;
+    string        fault;
     bit           match;
     int           latency;
     int           bank;
@@ -974,21 +1089,37 @@
           end else begin
             count = gain_choices(item.layer, clk_edge, choices);
           end
+          if (item.fixed_range_count > 0) begin
+            range_count = item.fixed_range_count;
+            ranges      = item.fixed_range;
+          end else begin
+            range_count = range_choices(clk_edge, ranges);
+          end
           match = 1'b0;
           for (int k = 0; k < count; k++)
-            if (data_now === layer_word(item.total_re, item.total_im, choices[k]))
-              match = 1'b1;
-          expected_word = layer_word(item.total_re, item.total_im, choices[0]);
+            for (int r = 0; r < range_count; r++)
+              if (data_now === layer_word(item.total_re, item.total_im, choices[k], ranges[r]))
+                match = 1'b1;
+          expected_word = layer_word(item.total_re, item.total_im, choices[0], ranges[0]);
           if (layer_now !== 3'(item.layer))
             fail("LAYER_ORDER", $sformatf("subcarrier %0d: lay_layer %0d, expected %0d", item.serial, layer_now,
                  item.layer));
           if (sos_now !== item.sos)
             fail("LAY_SOS", $sformatf("subcarrier %0d layer %0d: lay_sos %b, expected %b%s", item.serial, item.layer,
                  sos_now, item.sos, tag_names(item.tags)));
-          if (!match)
+          fault = match ? "" : range_fault(item, data_now, choices, count);
+          if (fault != "")
+            fail(fault, $sformatf("subcarrier %0d layer %0d: got %h, expected %h (FULL_RANGE %s at this edge, %s)",
+                 item.serial, item.layer, data_now, expected_word, range_text(ranges, range_count),
+                 option_write_edges()));
+          else if (!match)
             fail($sformatf("LAYER_DATA%s", tag_names(item.tags)),
                  $sformatf("subcarrier %0d layer %0d: got %h, expected %h (of %0d gain choices, sum %0d %0d)",
                  item.serial, item.layer, data_now, expected_word, count, item.total_re, item.total_im));
+          else
+            range_count_sample(item, data_now, choices[0], range_count);
+          if (item.serial == traced_serial && item.layer == traced_layer)
+            traced_word = data_now;
           if (clk_edge != item.due_edge)
             fail("SCHEDULE", $sformatf("subcarrier %0d layer %0d sampled %0d edges after beat 7, expected %0d",
                  item.serial, item.layer, clk_edge - item.accept_edge, item.due_edge - item.accept_edge));
@@ -1128,6 +1259,8 @@
       count_missing = 0;
     end else if (address >= REG_GAIN0 && address < REG_GAIN0 + 8) begin
       reg_model[address] = data & 32'h003F_FFFF;
+    end else if (address == REG_OPTIONS) begin
+      reg_model[REG_OPTIONS] = data & 32'h1;
     end
   endfunction
 
@@ -1154,6 +1287,26 @@
     end
   endfunction
 
+  function automatic void open_option_event(logic [31:0] data);
+    option_event_t event_item;
+    event_item.request_edge = clk_edge;
+    event_item.ack_edge     = EDGE_NEVER;
+    event_item.value        = data[0];
+    event_item.dropped      = 1'b0;
+    option_events.push_back(event_item);
+  endfunction
+
+  function automatic void close_option_event(bit performed, longint edge_performed);
+    int last;
+    last = option_events.size() - 1;
+    if (last < 0 || option_events[last].ack_edge != EDGE_NEVER || option_events[last].dropped)
+      return;
+    if (performed)
+      option_events[last].ack_edge = edge_performed;
+    else
+      option_events[last].dropped = 1'b1;
+  endfunction
+
   function automatic bit is_gain(logic [7:0] address);
     return address >= REG_GAIN0 && address < REG_GAIN0 + 8;
   endfunction
@@ -1175,6 +1328,8 @@
       nprb_pending = 1'b0;
     if (is_gain(reg_current.address))
       close_gain_event(reg_current.address, 1'b1, clk_edge);
+    if (reg_current.address == REG_OPTIONS)
+      close_option_event(1'b1, clk_edge);
     reg_uncertain[reg_current.address] = 1'b0;
   endfunction
 
@@ -1211,7 +1366,8 @@
       return;
     expected = read_expectation(address);
     if (data !== 32'(expected))
-      fail("REG_READ", $sformatf("register %02h reads %h, expected %h", address, data, 32'(expected)));
+      fail(address == REG_OPTIONS ? "REG_OPTIONS" : "REG_READ", $sformatf("register %02h reads %h, expected %h",
+           address, data, 32'(expected)));
   endfunction
 
   // An access cut by a reset before its acknowledge was seen
@@ -1238,8 +1394,12 @@
           if (address == REG_CTRL)
             fail("BENCH_RACE", "CTRL write cut by reg_rst_n, its outcome is not tracked");
         end
+        if (address == REG_OPTIONS)
+          fail("BENCH_RACE", "OPTIONS write cut by reg_rst_n, its outcome is not tracked");
       end else if (!write_committed && is_gain(address)) begin
         close_gain_event(address, 1'b0, 0);
+      end else if (!write_committed && address == REG_OPTIONS) begin
+        close_option_event(1'b0, 0);
       end
     end else if (reg_rst_n === 1'b1 && ack_rose) begin
       // Cut by rst_n after reg_ack had risen: the read data may have been loaded
@@ -1347,6 +1507,8 @@
             nprb_pending = 1'b1;
           if (reg_current.write && is_gain(reg_current.address))
             open_gain_event(reg_current.address, reg_current.data);
+          if (reg_current.write && reg_current.address == REG_OPTIONS)
+            open_option_event(reg_current.data);
         end else begin
           reg_req <= 1'b0;
           if (junk_inputs) begin
@@ -1880,7 +2042,7 @@
       return;
     end
     expected = vector_layers[vector_layer_index];
-    word     = layer_word(item.total_re, item.total_im, reg_model[REG_GAIN0 + item.layer]);
+    word     = layer_word(item.total_re, item.total_im, reg_model[REG_GAIN0 + item.layer], reg_model[REG_OPTIONS][0]);
     bench    = {item.sos, 3'(item.layer), word};
     if (bench !== expected) begin
       vector_mismatches++;
@@ -2188,6 +2350,7 @@
     reg_check(REG_STATUS, 32'h0, "REG_RESET_VALUE");
     reg_check(REG_SOS_EARLY, 32'h0, "REG_RESET_VALUE");
     reg_check(REG_SOS_MISSING, 32'h0, "REG_RESET_VALUE");
+    reg_check(REG_OPTIONS, 32'h0, "REG_RESET_VALUE");
     for (int l = 0; l < 8; l++)
       reg_check(REG_GAIN0 + 8'(l), GAIN_RESET, "REG_RESET_VALUE");
 
@@ -2197,18 +2360,36 @@
     reg_check(REG_ID, ID_BASE + 32'(lanes), "REG_READ_ONLY");
     reg_check(REG_STATUS, 32'h0, "REG_READ_ONLY");
 
-    // Unmapped addresses read 0 and ignore writes
+    // OPTIONS holds FULL_RANGE in bit 0, and its other bits read 0
+    reg_write(REG_OPTIONS, 32'h1);
+    reg_check(REG_OPTIONS, 32'h1, "REG_OPTIONS_FIELDS");
+    reg_write(REG_OPTIONS, 32'h0);
+    reg_check(REG_OPTIONS, 32'h0, "REG_OPTIONS_FIELDS");
+    reg_write(REG_OPTIONS, 32'hFFFF_FFFF);
+    reg_check(REG_OPTIONS, 32'h1, "REG_OPTIONS_FIELDS");
+    reg_write(REG_OPTIONS, 32'hFFFF_FFFE);
+    reg_check(REG_OPTIONS, 32'h0, "REG_OPTIONS_FIELDS");
+    for (int k = 0; k < 4; k++) begin
+      data = random_word();
+      reg_write(REG_OPTIONS, data);
+      reg_check(REG_OPTIONS, data & 32'h1, "REG_OPTIONS_FIELDS");
+    end
+
+    // Unmapped addresses read 0 and ignore writes. FULL_RANGE is 1 and the
+    // data's bit 0 is 0, so a write that reached OPTIONS would show.
+    reg_write(REG_OPTIONS, 32'h1);
     for (int k = 0; k < 10; k++) begin
       case (k)
-        0: value = 32'h06;
-        1: value = 32'h07;
-        2: value = 32'h10;
-        3: value = 32'hFF;
+        0: value = 32'h07;
+        1: value = 32'h10;
+        2: value = 32'hFF;
+        3: value = 32'h86;
         default: value = 32'(random_range(16, 255));
       endcase
-      reg_write(8'(value), random_word());
+      reg_write(8'(value), random_word() & 32'hFFFF_FFFE);
       reg_check(8'(value), 32'h0, "REG_UNMAPPED");
     end
+    reg_check(REG_OPTIONS, 32'h1, "REG_UNMAPPED");
     reg_check(REG_CTRL, 32'h0, "REG_UNMAPPED");
     reg_check(REG_NPRB, 32'(NPRB_RESET), "REG_UNMAPPED");
     for (int l = 0; l < 8; l++)
@@ -2234,6 +2415,10 @@
     end
     reg_write(REG_CTRL, 32'hFFFF_FFFC);
     reg_check(REG_CTRL, 32'h0, "REG_CTRL_FIELDS");
+    reg_check(REG_OPTIONS, 32'h1, "REG_CTRL_FIELDS");
+    reg_write(REG_OPTIONS, 32'h0);
+    reg_write(REG_CTRL, 32'hFFFF_FFFC);
+    reg_check(REG_OPTIONS, 32'h0, "REG_CTRL_FIELDS");
 
     // Slow host
     // reg_req stays high after reg_ack while the address and data change. The hold
@@ -2266,10 +2451,12 @@
       end
       begin
         for (int k = 0; k < 24; k++) begin
-          case (random_below(4))
+          case (random_below(6))
             0: random_gain(random_below(8));
             1: reg_post(1'b0, REG_ID, 0);
             2: reg_post(1'b0, REG_GAIN0 + 8'(random_below(8)), 0);
+            3: reg_post(1'b1, REG_OPTIONS, random_word());
+            4: reg_post(1'b0, REG_OPTIONS, 0);
             default: reg_post(1'b0, 8'(random_range(16, 255)), 0);
           endcase
           reg_wait_all();
@@ -2365,6 +2552,7 @@
     int nprb;
     nprb = 5;
     configure(nprb, 1'b0);
+    reg_write(REG_OPTIONS, 32'h1);
     for (int round = 0; round < 9; round++) begin
       // Traffic on every port
       factor_traffic         = 1'b1;
@@ -2398,6 +2586,7 @@
       drop_stimulus();
       send_subcarrier(1'b1);
       write_factor(0, 0, 0, random_factor_word());
+      reg_post(1'b0, REG_OPTIONS, 0);
       reg_post(1'b0, REG_CTRL, 0);
       reg_post(1'b1, REG_GAIN0, 32'h0013_7F00);
       reg_post(1'b0, REG_GAIN0, 0);
@@ -2418,8 +2607,9 @@
       reg_check(REG_CTRL, 32'h0, "CORE_RESET_HANDSHAKE");
       reg_check(REG_GAIN0 + 3, GAIN_RESET, "CORE_RESET_HANDSHAKE");
 
-      // Normal operation again
+      // Normal operation again, with FULL_RANGE set for the next reset to clear
       configure(nprb, round[0]);
+      reg_write(REG_OPTIONS, 32'h1);
       send_symbol(nprb, 1'b1, 0, 20, 20);
       samples_drain();
       check_status("RESET_CORE");
@@ -2434,6 +2624,7 @@
     logic [7:0]  address;
     nprb = 5;
     configure(nprb, 1'b0);
+    reg_write(REG_OPTIONS, 32'h1);
     send_symbol(nprb, 1'b1, 10, 4, 220, 1'b0);
     for (int round = 0; round < 22; round++) begin
       // Writes in every phase, the waiting phase swept across the clk-side write;
@@ -2443,6 +2634,7 @@
       else
         reset_in_access(4, 1'b0, 1.0 + 3.0 * real'(round - 20), 1'b0, 1'b1);
       // Next access in the first cycle after the reset, then what the cut write left
+      reg_check(REG_OPTIONS, 32'h1, "REG_RESET_NEXT_ACCESS");
       reg_check(REG_ID, ID_BASE + 32'(lanes), "REG_RESET_NEXT_ACCESS");
       for (int l = 0; l < 8; l++) begin
         address = REG_GAIN0 + 8'(l);
@@ -2459,6 +2651,7 @@
     // The clk side kept its register file
     reg_check(REG_CTRL, 32'h1, "REG_RESET_FILE_KEPT");
     reg_check(REG_NPRB, 32'(nprb), "REG_RESET_FILE_KEPT");
+    reg_check(REG_OPTIONS, 32'h1, "REG_RESET_FILE_KEPT");
     outputs_drain();
     check_status("RESET_REG");
   endtask
@@ -2466,14 +2659,17 @@
   // Downlink reset alone in mid-burst
   task automatic run_reset_dl();
     configure(5, 1'b0);
+    reg_write(REG_OPTIONS, 32'h1);
     send_symbol(5, 1'b1, 10, 5, 60, 1'b0);
     for (int round = 0; round < 20; round++) begin
       dl_percent = round % 3 == 0 ? 100 : 75;
       repeat (random_range(20, 120)) @(posedge dl_clk);
       #(0.05 * real'(random_range(0, 19)));
       downlink_reset();
+      reg_post(1'b0, REG_OPTIONS, 0);
     end
     outputs_drain();
+    reg_check(REG_OPTIONS, 32'h1, "DL_RESET_FILE_KEPT");
     note($sformatf("downlink words in %0d out %0d lost in reset %0d", dl_words_in, dl_words_out, dl_words_lost));
   endtask
 
@@ -2483,6 +2679,7 @@
     nprb = 5;
     configure(nprb, 1'b0);
     for (int round = 0; round < 6; round++) begin
+      reg_write(REG_OPTIONS, 32'h1);
       factor_traffic         = 1'b1;
       factor_traffic_percent = 50;
       send_symbol(nprb, 1'b1, 10, 4, 40, 1'b0);
@@ -2493,6 +2690,7 @@
       all_resets();
       drop_stimulus();
       repeat (random_range(0, 3)) @(posedge clk);
+      reg_post(1'b0, REG_OPTIONS, 0);
       configure(nprb, round[0]);
       send_symbol(nprb, 1'b1, 0, 20, 16);
       samples_drain();
@@ -2582,6 +2780,23 @@
   localparam longint SUM_LOW              = -64'sd1048576;
   localparam longint SUM_HIGH             = 64'sd1048544;
 
+  // Subcarrier 1 of the workload run at seed 1, whose layer 4 Q rounds below
+  // -32768 and left as 0x8000 before the symmetric range: the layer's gain,
+  // its H word, its half of the V/P word and the samples
+  localparam logic [31:0]  WORKLOAD_GAIN4      = 32'h001A_7791;
+  localparam logic [191:0] WORKLOAD_H4         = 192'hF112_23F4_A0D8_DE31_CA0D_3E9D_7FF7_FF74_57FF_9554_AB95_3E8E;
+  localparam logic [95:0]  WORKLOAD_VP4        = 96'h801B_3B3E_824E_EC97_E01D_2D0D;
+  localparam logic [127:0] WORKLOAD_BEATS [8]  = '{128'h8B8F_7FFF_9387_E899_39EC_5154_362F_C089,
+                                                   128'hFB89_8001_7FFF_7728_8001_5729_7AC3_8001,
+                                                   128'hC26B_B870_2C99_E941_8000_3708_8000_0E30,
+                                                   128'hB34D_C46B_A154_B432_21EE_4954_8636_4024,
+                                                   128'h8D50_7CF7_C8AA_8000_DE7F_F66A_4325_66AC,
+                                                   128'h878E_930D_59F2_DF2F_7475_E7E2_44DB_0255,
+                                                   128'h3642_0960_37B1_97D7_275A_5D18_74BB_B93A,
+                                                   128'h8E3B_2447_E8E5_E954_CEB7_1379_6C0C_BC44};
+  localparam logic [31:0]  WORKLOAD_LAYER4_LOW  = 32'h8001_8CFC;
+  localparam logic [31:0]  WORKLOAD_LAYER4_FULL = 32'h8000_8CFC;
+
   typedef struct {
     int     layer;
     longint target_re;
@@ -2722,6 +2937,35 @@
     end
   endtask
 
+  // The workload's subcarrier, framed as the run's own
+  task automatic send_workload_subcarrier();
+    beat_t item;
+    for (int b = 0; b < 8; b++) begin
+      item.data = WORKLOAD_BEATS[b];
+      item.sos  = b == 0 && saturation_sent % SC_PER_PRB == 0;
+      item.gap  = 0;
+      while (beat_queue.size() >= 24)
+        @(posedge clk);
+      beat_queue.push_back(item);
+    end
+    saturation_sent++;
+  endtask
+
+  // One symbol of it, with the word of the first subcarrier's layer 4 checked
+  task automatic send_workload_symbol(logic [31:0] expected, string setting);
+    samples_drain();
+    traced_serial = subcarrier_serial;
+    traced_layer  = 4;
+    traced_word   = 32'hX;
+    for (int sc = 0; sc < SC_PER_PRB; sc++)
+      send_workload_subcarrier();
+    outputs_drain();
+    if (traced_word !== expected)
+      fail("FULL_RANGE_VECTOR", $sformatf("workload subcarrier 1 layer 4 with %s: lay_data %h, expected %h", setting,
+           traced_word, expected));
+    traced_serial = -1;
+  endtask
+
   task automatic send_full_scale();
     send_sums(SUM_LOW, SUM_LOW);
     send_sums(SUM_LOW, SUM_HIGH);
@@ -2736,6 +2980,7 @@
     logic [11:0] h_im;
     int          needed;
     string       missing;
+    int          mark;
 
     // Gains, one 1-PRB group, factors in both slots
     partial = round12(longint'(-2048) * -2048);
@@ -2817,6 +3062,64 @@
     note($sformatf("saturation: %0d subcarriers, layer 0 I rounded to -32768 %0d times and below it %0d times",
          saturation_sent, saturation_hits[0][0][0], saturation_hits[0][0][1]));
     check_status("SATURATION");
+    if (lowest_seen[0] != 0 || lowest_seen[1] != 0)
+      fail("FULL_RANGE_LOWEST", $sformatf("0x8000 left %0d times on I and %0d on Q with FULL_RANGE at 0",
+           lowest_seen[0], lowest_seen[1]));
+
+    // The same cases with FULL_RANGE = 1, and G and S as they were made for
+    reg_write(REG_GAIN0 + 1, {10'h0, 6'(SATURATION_SHIFT[1]), 16'(SATURATION_GAIN[1])});
+    reg_write(REG_GAIN0 + 3, {10'h0, 6'(SATURATION_SHIFT[3]), 16'(SATURATION_GAIN[3])});
+    reg_write(REG_OPTIONS, 32'h1);
+    reg_check(REG_OPTIONS, 32'h1, "REG_OPTIONS_FIELDS");
+    foreach (saturation_cases[k])
+      send_saturation_case(saturation_cases[k]);
+    send_full_scale();
+    outputs_drain();
+    if (lowest_seen[0] == 0 || lowest_seen[1] == 0)
+      fail("FULL_RANGE_LOWEST", $sformatf("0x8000 left %0d times on I and %0d on Q with FULL_RANGE at 1",
+           lowest_seen[0], lowest_seen[1]));
+    note($sformatf("full range: 0x8000 left %0d times on I and %0d on Q", lowest_seen[0], lowest_seen[1]));
+
+    // FULL_RANGE changed four times while results below -32768 flow. All
+    // layers but 2 and 3 have real weights, so their I and Q both fall there.
+    fork
+      for (int sc = 0; sc < 60; sc++)
+        send_sums(SUM_LOW, SUM_LOW);
+      begin
+        mark = checked_subcarriers;
+        while (checked_subcarriers < mark + 2)
+          @(posedge clk);
+        for (int k = 0; k < 4; k++) begin
+          repeat (random_range(10, 40)) @(posedge clk);
+          reg_write(REG_OPTIONS, 32'(k % 2));
+        end
+      end
+    join
+    outputs_drain();
+    note($sformatf("full range: %0d samples used 0 and %0d used 1 between an OPTIONS request and its %s, %0d %s",
+         range_window[0], range_window[1], "acknowledge", range_window_both, "of them with I and Q both changed"));
+    if (range_window[0] + range_window[1] < 4 || range_window_both == 0)
+      fail("BENCH_COVERAGE", "too few samples that FULL_RANGE changes left while OPTIONS was written");
+
+    // Slot change with FULL_RANGE = 1, to slot 1 with the workload's layer 4
+    while (saturation_sent % SC_PER_PRB != 0)
+      send_sums(SUM_HIGH, SUM_LOW);
+    outputs_drain();
+    repeat (EXPAND_WINDOW) @(posedge clk);
+    write_factor(2, 1, 0, WORKLOAD_H4);
+    write_factor(2, 1, 2, {{4{24'h000800}}, WORKLOAD_VP4});
+    factors_drain();
+    reg_write(REG_GAIN0 + 4, WORKLOAD_GAIN4);
+    set_ctrl(1'b1, 1'b1);
+    reg_check(REG_OPTIONS, 32'h1, "FULL_RANGE_SLOT_CHANGE");
+    send_workload_symbol(WORKLOAD_LAYER4_FULL, "FULL_RANGE 1 after a slot change");
+    if (status_active_slot !== 1'b1)
+      fail("BENCH_MODEL", "the workload's symbol did not run in slot 1");
+
+    // The same symbol with FULL_RANGE = 0
+    reg_write(REG_OPTIONS, 32'h0);
+    send_workload_symbol(WORKLOAD_LAYER4_LOW, "FULL_RANGE 0");
+    check_status("FULL_RANGE");
   endtask
 
   // ==========================================================================
