--- a/rtl/rse_tile.sv
+++ b/rtl/rse_tile.sv
@@ -158,7 +158,17 @@
     end
   end
 
-  assign tap_word = 128'(tap_fields);
+  // SYMMETRIC SATURATION (RELEASE 1.2)
+  // A field of the tap word register that reads 16'h8000 (-32768) leaves the
+  // tile as 16'h8001 (-32767), so that every tap negates within 16 bits. The
+  // logic stands after the register, on the path to the tap_word port.
+  logic [2*LANES-1:0] field_most_negative;
+
+  for (genvar f = 0; f < 2*LANES; f++) begin : g_field
+    assign field_most_negative[f] = tap_fields[16*f+15] & ~(|tap_fields[16*f+1 +: 14]);
+    assign tap_word[16*f] = tap_fields[16*f] | field_most_negative[f];
+    assign tap_word[16*f+1 +: 15] = tap_fields[16*f+1 +: 15];
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/model/rse_model_pkg.sv
+++ b/model/rse_model_pkg.sv
@@ -160,11 +160,12 @@
     end
 
     // saturate
+    // The range is symmetric, so that every tap negates within 16 bits.
     if (whole > 32767) begin
       whole = 32767;
     end
-    if (whole < -32768) begin
-      whole = -32768;
+    if (whole < -32767) begin
+      whole = -32767;
     end
     return whole[15:0];
   endfunction
--- a/tb/rse_model_check_tb.sv
+++ b/tb/rse_model_check_tb.sv
@@ -448,11 +448,50 @@
     check(round_tap(40'd1073692672) == 16'd32766, "32766.5 rounds to 32766");
     check(round_tap(40'd1073741823) == 16'd32767, "just under 32768 saturates");
     check(round_tap(40'h7F_FFFF_FFFF) == 16'd32767, "largest accumulator");
-    check(round_tap(40'h80_0000_0000) == 16'h8000, "smallest accumulator");
-    check(round_tap(40'(-1073758208)) == 16'h8000, "-32768.5 rounds to -32768");
-    check(round_tap(40'(-1073774592)) == 16'h8000, "-32769 saturates");
-    check(round_tap(40'(-1073741824)) == 16'h8000, "-32768 exactly");
-    check(round_tap(40'(-1073790976)) == 16'h8000, "-32769.5 saturates");
+    check(round_tap(40'd1073709056) == 16'd32767, "32767 exactly");
+    check(round_tap(40'h80_0000_0000) == 16'h8001, "smallest accumulator saturates to -32767");
+    check(round_tap(40'(-1073758208)) == 16'h8001, "-32768.5 rounds to -32768 and saturates");
+    check(round_tap(40'(-1073774592)) == 16'h8001, "-32769 saturates");
+    check(round_tap(40'(-1073741824)) == 16'h8001, "-32768 exactly saturates");
+    check(round_tap(40'(-1073725440)) == 16'h8001, "-32767.5 rounds to -32768 and saturates");
+    check(round_tap(40'(-1073790976)) == 16'h8001, "-32769.5 saturates");
+    check(round_tap(40'(-1073709056)) == 16'h8001, "-32767 exactly");
+    check(round_tap(40'(-1073725439)) == 16'h8001, "just over -32767.5 rounds to -32767");
+    check(round_tap(40'(-1073692672)) == 16'h8002, "-32766.5 rounds to -32766");
+
+    // Symmetric range: rounding, then the bounds -32767 and 32767, around both
+    // bounds and zero
+    begin
+      longint acc;
+      longint whole;
+      longint expected;
+      int mismatches;
+      int most_negative;
+      int at_lower_bound;
+      mismatches = 0;
+      most_negative = 0;
+      at_lower_bound = 0;
+      for (int n = 0; n < 3 * 8192; n++) begin
+        acc = longint'(n % 8192) * 1024 - 4194304 + longint'(n / 8192 - 1) * 1073741824;
+        whole = acc >>> 15;
+        if ((acc & 32767) > 16384 || ((acc & 32767) == 16384 && (whole & 1) != 0)) begin
+          whole = whole + 1;
+        end
+        expected = whole > 32767 ? 32767 : whole < -32767 ? -32767 : whole;
+        if (round_tap(40'(acc)) !== 16'(expected)) begin
+          mismatches++;
+        end
+        if (round_tap(40'(acc)) === 16'h8000) begin
+          most_negative++;
+        end
+        if (whole <= -32768) begin
+          at_lower_bound++;
+        end
+      end
+      check(mismatches == 0, $sformatf("symmetric range: %0d accumulators round wrongly", mismatches));
+      check(most_negative == 0, $sformatf("symmetric range: %0d taps of -32768", most_negative));
+      check(at_lower_bound > 4000, "symmetric range: accumulators at and below -32768 tried");
+    end
 
     // REGISTERS AND RESET VALUES
     model = new();
--- a/tb/rse_tile_tb.sv
+++ b/tb/rse_tile_tb.sv
@@ -602,6 +602,216 @@
     end
   endtask
 
+  // SATURATION RUN
+  // Directed clusters aim every field of every lane at a chosen accumulator:
+  // -32768 exactly and from ties on both sides, below -32768, -32768 + 2^k for
+  // k from 1 to 14, -32767, 32767 and above, zero and one. Each ray has a
+  // phasor of zero quadrature and a receive gain of zero quadrature, so R_Q
+  // is zero and each field sums R_I times its own part of the transmit gain.
+  // Bulk rays of R_I 32768, one ray of R_I 16 and one of R_I 1 reach every
+  // accumulator from about -49,000 to 49,000 taps exactly. The second half
+  // of the clusters repeats the values with random lane masks.
+  localparam int SATURATE_BULK_RAYS = 24;
+  localparam int SATURATE_RAYS = SATURATE_BULK_RAYS + 2;
+  localparam int SATURATE_VALUES = 24;
+  localparam int SATURATE_CLUSTERS = 2 * SATURATE_VALUES;
+
+  longint              saturate_value [SATURATE_VALUES];
+  longint              saturate_goal [SATURATE_CLUSTERS][2*LANES];
+  int                  saturate_edge [SATURATE_CLUSTERS];
+  logic [LANES-1:0]    saturate_lanes [SATURATE_CLUSTERS];
+  int                  saturate_planned = 0;
+
+  task automatic add_saturate_cluster(int number);
+    logic [31:0]         phasor [SATURATE_RAYS];
+    logic [23:0]         rx_gain [SATURATE_RAYS];
+    logic [24*LANES-1:0] tx_gain [SATURATE_RAYS];
+    int                  gain [SATURATE_RAYS][2*LANES];
+    longint              step [3];
+    longint              bulk;
+    longint              rest;
+    longint              sum;
+    logic [35:0]         rx;
+    logic [61:0]         product;
+    int                  start;
+
+    // bulk, middle and fine rays
+    for (int i = 0; i < SATURATE_RAYS; i++) begin
+      phasor[i] = {16'h0000, i < SATURATE_BULK_RAYS ? 16'h8000 : i == SATURATE_BULK_RAYS ? 16'd16 : 16'd1};
+      rx_gain[i] = {12'h000, i < SATURATE_BULK_RAYS ? 12'h800 : 12'h7FF};
+    end
+    for (int n = 0; n < 3; n++) begin
+      rx = rx_product(phasor[SATURATE_BULK_RAYS - 1 + n], rx_gain[SATURATE_BULK_RAYS - 1 + n]);
+      step[n] = longint'($signed(rx[17:0]));
+      require(rx[35:18] == '0, "saturation ray with a quadrature receive product");
+    end
+    require(step[0] == 32768 && step[1] == 16 && step[2] == 1, "saturation ray receive products");
+
+    // gains of each field
+    for (int f = 0; f < 2 * LANES; f++) begin
+      bulk = saturate_goal[number][f] / step[0];
+      rest = saturate_goal[number][f] - bulk * step[0];
+      for (int i = 0; i < SATURATE_BULK_RAYS; i++) begin
+        gain[i][f] = int'(bulk / SATURATE_BULK_RAYS);
+        if (i < (bulk < 0 ? -bulk : bulk) % SATURATE_BULK_RAYS) begin
+          gain[i][f] += bulk < 0 ? -1 : 1;
+        end
+      end
+      gain[SATURATE_BULK_RAYS][f] = int'(rest / step[1]);
+      gain[SATURATE_BULK_RAYS + 1][f] = int'((rest - longint'(gain[SATURATE_BULK_RAYS][f]) * step[1]) / step[2]);
+      for (int i = 0; i < SATURATE_RAYS; i++) begin
+        require(gain[i][f] >= -2048 && gain[i][f] <= 2047, "saturation gain out of range");
+      end
+    end
+    for (int i = 0; i < SATURATE_RAYS; i++) begin
+      for (int k = 0; k < LANES; k++) begin
+        tx_gain[i][24*k +: 24] = {12'(gain[i][2*k+1]), 12'(gain[i][2*k])};
+      end
+    end
+
+    // the model's arithmetic must reach every goal exactly
+    for (int f = 0; f < 2 * LANES; f++) begin
+      sum = 0;
+      for (int i = 0; i < SATURATE_RAYS; i++) begin
+        product = lane_product(rx_product(phasor[i], rx_gain[i]), tx_gain[i][24*(f/2) +: 24]);
+        sum += longint'($signed(f % 2 == 0 ? product[30:0] : product[61:31]));
+      end
+      require(sum == saturate_goal[number][f],
+              $sformatf("cluster %0d field %0d sums to %0d, aimed at %0d", number, f, sum, saturate_goal[number][f]));
+    end
+
+    start = cursor;
+    for (int i = 0; i < SATURATE_RAYS; i++) begin
+      put_ray(start + i, i == 0, i == SATURATE_RAYS - 1, phasor[i], rx_gain[i], tx_gain[i]);
+    end
+    last_end = start + SATURATE_RAYS - 1;
+    cursor = last_end + 1;
+    saturate_edge[number] = last_end + LOAD_DELAY;
+    saturate_lanes[number] = lanes;
+    clusters_planned++;
+    saturate_planned++;
+  endtask
+
+  // The power-up reset, then the clusters back to back, and in the second
+  // half a new lane mask before each cluster.
+  task automatic build_saturate();
+    int reset_length;
+    int change_edge;
+
+    clear_plan();
+    reset_length = random_range(8, 12);
+    for (int e = 0; e < reset_length; e++) begin
+      plan_rst[e] = 1;
+    end
+    lanes = '1;
+    set_lanes(0, '1);
+    last_end = -EDGES;
+    last_ray = 0;
+    cursor = reset_length + random_range(0, 3);
+
+    saturate_value[0] = -32768 * 32768;
+    saturate_value[1] = -32768 * 32768 + 16384;
+    saturate_value[2] = -32768 * 32768 - 16384;
+    saturate_value[3] = -32769 * 32768;
+    saturate_value[4] = -40000 * 32768 - 12345;
+    saturate_value[5] = -32767 * 32768;
+    saturate_value[6] = 32767 * 32768;
+    saturate_value[7] = 32768 * 32768;
+    saturate_value[8] = 0;
+    saturate_value[9] = 32768;
+    for (int k = 1; k < 15; k++) begin
+      saturate_value[9 + k] = longint'(-32768 + (1 << k)) * 32768;
+    end
+
+    for (int n = 0; n < SATURATE_CLUSTERS; n++) begin
+      for (int f = 0; f < 2 * LANES; f++) begin
+        saturate_goal[n][f] = saturate_value[(n + (n < SATURATE_VALUES ? 3 : 5) * f) % SATURATE_VALUES];
+      end
+      if (n >= SATURATE_VALUES) begin
+        change_edge = last_ray + LOAD_DELAY + random_range(0, 3);
+        set_lanes(change_edge, random_lanes());
+        cursor = change_edge + 1 + random_range(0, 4);
+      end
+      add_saturate_cluster(n);
+    end
+  endtask
+
+  // Every field of the planned clusters, as the model expects it, against the
+  // symmetric bounds, and the coverage of the values that the run must reach
+  task automatic check_saturate_plan();
+    longint      whole;
+    logic [15:0] field;
+    logic [15:0] bound;
+    int          at_lowest [2*LANES];
+    int          below [2*LANES];
+    int          highest [2*LANES];
+    int          above [2*LANES];
+    int          zero [2*LANES];
+    int          one [2*LANES];
+    bit          step [2*LANES][15];
+    int          fields_at_lowest;
+    int          steps_reached;
+
+    for (int f = 0; f < 2 * LANES; f++) begin
+      at_lowest[f] = 0;
+      below[f] = 0;
+      highest[f] = 0;
+      above[f] = 0;
+      zero[f] = 0;
+      one[f] = 0;
+      for (int k = 0; k < 15; k++) begin
+        step[f][k] = 0;
+      end
+    end
+    fields_at_lowest = 0;
+    require(saturate_planned == SATURATE_CLUSTERS, "not every saturation cluster fits the schedule");
+
+    for (int n = 0; n < saturate_planned; n++) begin
+      require(expect_valid[saturate_edge[n]], $sformatf("saturation cluster %0d loads no tap word", n));
+      for (int f = 0; f < 2 * LANES; f++) begin
+        field = expect_word[saturate_edge[n]][16*f +: 16];
+        whole = rounded(40'(saturate_goal[n][f]));
+        if (!saturate_lanes[n][f/2]) begin
+          require(field == 16'h0000, $sformatf("saturation cluster %0d: disabled field %0d not zero", n, f));
+          continue;
+        end
+        bound = whole > 32767 ? 16'h7FFF : whole < -32767 ? 16'h8001 : 16'(whole);
+        if (field !== bound) begin
+          report_error($sformatf("model: cluster %0d field %0d rounds to %0d, expected %h, model %h", n, f, whole,
+                                 bound, field));
+        end
+        if (whole == -32768) begin
+          at_lowest[f]++;
+          fields_at_lowest++;
+        end
+        below[f] += whole < -32768 ? 1 : 0;
+        highest[f] += whole == 32767 ? 1 : 0;
+        above[f] += whole > 32767 ? 1 : 0;
+        zero[f] += whole == 0 ? 1 : 0;
+        one[f] += whole == 1 ? 1 : 0;
+        for (int k = 1; k < 15; k++) begin
+          if (whole == -32768 + (1 << k)) begin
+            step[f][k] = 1;
+          end
+        end
+      end
+    end
+
+    steps_reached = 0;
+    for (int f = 0; f < 2 * LANES; f++) begin
+      require(at_lowest[f] >= 3, $sformatf("field %0d: no tap rounding to -32768 from each side", f));
+      require(below[f] > 0, $sformatf("field %0d: no tap saturating from below -32768", f));
+      require(highest[f] > 0 && above[f] > 0, $sformatf("field %0d: 32767 not reached from both sides", f));
+      require(zero[f] > 0 && one[f] > 0, $sformatf("field %0d: no tap of 0 and 1", f));
+      for (int k = 1; k < 15; k++) begin
+        steps_reached += step[f][k] ? 1 : 0;
+        require(step[f][k], $sformatf("field %0d: -32768 + 2^%0d not reached", f, k));
+      end
+    end
+    $display("PLAN saturation clusters %0d fields at -32768 %0d, taps -32768 + 2^k reached %0d of %0d", saturate_planned,
+             fields_at_lowest, steps_reached, 2 * LANES * 14);
+  endtask
+
   // EXPECTED OUTPUTS
   // Each lane loads on the first ray of a cluster and adds on every other
   // ray. A ray sampled in reset is not taken, and a reset at any edge up to
@@ -822,6 +1032,8 @@
       end
       "workload": begin
       end
+      "saturate": begin
+      end
       default: begin
         report_error($sformatf("unknown test %s", test_name));
       end
@@ -830,6 +1042,8 @@
     errors = 0;
     if (test_name == "workload") begin
       build_workload();
+    end else if (test_name == "saturate") begin
+      build_saturate();
     end else begin
       build_plan();
     end
@@ -847,6 +1061,8 @@
       require(resets == 0 && clusters_cut == 0, "a reset after the power-up reset");
       require(lane_changes == 0 && disabled_fields == 0, "a disabled lane");
       require(clusters_loaded == clusters_planned, "a cluster that loads no tap word");
+    end else if (test_name == "saturate") begin
+      check_saturate_plan();
     end else begin
       require(clusters_cut > 0, "no cluster cut by reset");
       require(resets > 0 && clusters_after_reset > 1, "no cluster loaded after a reset in traffic");
--- a/tb/rse_bench_pkg.sv
+++ b/tb/rse_bench_pkg.sv
@@ -1993,7 +1993,7 @@
             continue;
           end
           // the model's rounding must give the bound or the value itself
-          expected = target > 32767 ? 32767 : target < -32768 ? -32768 : target;
+          expected = target > 32767 ? 32767 : target < -32767 ? -32767 : target;
           if (round_tap(acc) !== 16'(expected)) begin
             report_error($sformatf("model rounds %0d to %0d, expected %0d", target, $signed(round_tap(acc)), expected));
             continue;
@@ -2033,7 +2033,7 @@
           lane = (t + c) % LANES;
           quadrature = (lane + c) % 2 == 1;
           expected = targets[c * TILES + t];
-          expected = expected > 32767 ? 32767 : expected < -32768 ? -32768 : expected;
+          expected = expected > 32767 ? 32767 : expected < -32767 ? -32767 : expected;
           if (model.tap_known[pass_active_bank][{c[4:0], t[2:0]}] &&
               word[32 * lane + (quadrature ? 16 : 0) +: 16] === 16'(expected)) begin
             held++;
@@ -2200,9 +2200,87 @@
       require(model.last_pass_clean && model.last_pass_clusters == 6'(BOUND_CLUSTERS), "boundary pass clean");
       require(bound_taps_held(targets) == BOUND_CLUSTERS * TILES, "every boundary tap in the model's tap words");
       publish("pass of boundary taps");
+      test_most_negative();
       require(words_checked >= 6 * 256, "tap words checked");
     endtask
 
+    // MOST NEGATIVE TAPS
+    // Every tile aims all its lanes at one value in each cluster, in-phase in
+    // the lanes whose transmit gain is real and quadrature in the others, which
+    // swap from one cluster to the next. Clusters 0 and 1 round to -32768,
+    // clusters 2 and 3 to -32769, so each reaches both parts of every lane of
+    // every tile. Clusters 4 and 5 take -32768 + 2^k for k from 1 to 14, and
+    // 32767 and 32768.
+    function void most_negative_targets(output int targets [BOUND_CLUSTERS * TILES]);
+      for (int t = 0; t < TILES; t++) begin
+        targets[t] = -32768;
+        targets[TILES + t] = -32768;
+        targets[2 * TILES + t] = -32769;
+        targets[3 * TILES + t] = -32769;
+        targets[4 * TILES + t] = -32768 + (1 << (t + 1));
+        targets[5 * TILES + t] = t < 6 ? -32768 + (1 << (t + 9)) : 32761 + t;
+      end
+    endfunction
+
+    // Fields of the last pass whose rounding, before saturation, gives the
+    // cluster's value, and which the model holds as 16'h8001
+    function int most_negative_fields(int cluster, int value);
+      logic [127:0] word;
+      logic [31:0] scaled;
+      logic [23:0] bulk;
+      logic [23:0] trim;
+      logic [23:0] transmit;
+      logic [39:0] acc;
+      bit quadrature;
+      int fields;
+      fields = 0;
+      scaled = scale_phasor(cordic_phasor(32'(cluster % 4) << 30), 16'hFFFF);
+      for (int t = 0; t < TILES; t++) begin
+        word = model.tap_buffer[pass_active_bank][{cluster[4:0], t[2:0]}];
+        bulk = image[t < 4 ? TABLE_RX_GAIN_LO : TABLE_RX_GAIN_HI][72 + cluster][24 * (t % 4) +: 24];
+        trim = image[t < 4 ? TABLE_RX_GAIN_LO : TABLE_RX_GAIN_HI][80 + cluster][24 * (t % 4) +: 24];
+        for (int k = 0; k < LANES; k++) begin
+          transmit = image[TABLE_TX_GAIN][64 + cluster][24 * k +: 24];
+          quadrature = (k + cluster) % 2 == 1;
+          acc = bound_sum(scaled, bulk, trim, transmit, quadrature);
+          if (rounded_whole(acc) == longint'(value) && model.tap_known[pass_active_bank][{cluster[4:0], t[2:0]}] &&
+              word[32 * k + (quadrature ? 16 : 0) +: 16] === 16'h8001) begin
+            fields++;
+          end
+        end
+      end
+      return fields;
+    endfunction
+
+    // Both parts of every lane of every tile at -32768 and below it
+    task test_most_negative();
+      int targets [BOUND_CLUSTERS * TILES];
+      int found;
+      int lowest [2];
+      int below [2];
+      most_negative_targets(targets);
+      make_bound_rays(targets, found);
+      require(found == BOUND_CLUSTERS * TILES, "gains for every most negative tap");
+      queue_rays(BOUND_CLUSTERS * (BOUND_BULK_RAYS + 1), 256);
+      queue_table(TABLE_TX_GAIN, 64, 24, 256);
+      queue_table(TABLE_RX_GAIN_LO, 64, 24, 256);
+      queue_table(TABLE_RX_GAIN_HI, 64, 24, 256);
+      queue_register(REG_RAY_COUNT, BOUND_CLUSTERS * (BOUND_BULK_RAYS + 1), 0);
+      wait_cfg_idle();
+      run_pass("pass of most negative taps");
+      require(model.last_pass_clean && model.last_pass_clusters == 6'(BOUND_CLUSTERS), "most negative pass clean");
+      require(bound_taps_held(targets) == BOUND_CLUSTERS * TILES, "every most negative tap in the model's tap words");
+      for (int c = 0; c < 2; c++) begin
+        lowest[c] = most_negative_fields(c, -32768);
+        below[c] = most_negative_fields(2 + c, -32769);
+      end
+      $display("most negative taps: fields at -32768 %0d and %0d, at -32769 %0d and %0d, of %0d each", lowest[0],
+               lowest[1], below[0], below[1], TILES * LANES);
+      require(lowest[0] == TILES * LANES && lowest[1] == TILES * LANES, "every field of every tile at -32768");
+      require(below[0] == TILES * LANES && below[1] == TILES * LANES, "every field of every tile at -32769");
+      publish("pass of most negative taps");
+    endtask
+
     // Constrained random traffic against the model
     task test_random();
       int action;
