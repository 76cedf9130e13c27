--- a/model/agg_model_pkg.sv
+++ b/model/agg_model_pkg.sv
@@ -128,13 +128,18 @@
         position[best]++;
         remaining--;
 
-        // the partition output drops duplicates
+        // the partition output drops duplicates, and both of its counts stop
+        // at 0xffff
         if (record[225]) begin
-          partition_drops[best % 4]++;
+          if (partition_drops[best % 4] != '1) begin
+            partition_drops[best % 4]++;
+          end
           dropped_senders.push_back(best);
           continue;
         end
-        partition_records[best % 4]++;
+        if (partition_records[best % 4] != '1) begin
+          partition_records[best % 4]++;
+        end
 
         if (holding && record[63:0] == aggregate[63:0]) begin
           aggregate = fold(aggregate, record);
--- a/tb/agg_combiner_tb.sv
+++ b/tb/agg_combiner_tb.sv
@@ -873,6 +873,29 @@
     end
   endtask
 
+  // a sorted run that holds exactly drops duplicates among its records, at
+  // random places
+  task automatic send_mixed_run(int sender, int drops, int kept, logic [63:0] key_span);
+    logic [63:0] keys[$];
+    int length;
+    int drops_left;
+    length = drops + kept;
+    for (int i = 0; i < length; i++) begin
+      keys.push_back(random64() % key_span);
+    end
+    keys.sort();
+    drops_left = drops;
+    for (int i = 0; i < length; i++) begin
+      record_t record;
+      record = kept_record(keys[i], i == length - 1);
+      if (random_range(1, length - i) <= drops_left) begin
+        record[225] = 1'b1;
+        drops_left--;
+      end
+      send_record(sender, record);
+    end
+  endtask
+
   function automatic bit partner_idle();
     if (presenting || probes.size() > 0) begin
       return 1'b0;
@@ -2349,22 +2372,40 @@
     wait_idle(60000);
     check_partition_status();
 
-    // partition 0 drops 65,540 records in one merge, so its drop count wraps
-    // to 4, while sender 1 waits behind it with records that are kept
-    step = ", drop count wrap";
+    // partition 0 drops 65,540 records and keeps 65,536 in one merge, so that
+    // both halves of its status word stop at 0xffff, while sender 1 waits
+    // behind it with records that are kept
+    step = ", status saturation";
     ready_mode = READY_RANDOM;
-    duplicate_percent = 100;
     mask = 64'h2;
     for (int leaf = 0; leaf < leaves; leaf++) begin
       mask[4 * leaf] = 1'b1;
-      send_run(4 * leaf, leaf < 4 ? 4097 : 4096, 64'h0, 64'h0);
+      send_mixed_run(4 * leaf, 65540 / leaves + int'(leaf < 65540 % leaves),
+                     65536 / leaves + int'(leaf < 65536 % leaves), 64'h400);
     end
     duplicate_percent = 0;
     send_run(1, 10, 64'h0, 64'h0);
     start_merge(mask);
-    wait_merges_done(200000);
+    wait_merges_done(400000);
     wait_not_busy();
+    wait_snapshot();
+    expect_read(PART_STATUS_ADDRESS, 32'hffff_ffff, "PART0_STATUS at the end of the saturating merge");
     check_partition_status();
+
+    // the next start clears both halves, first with partition 0 idle and then
+    // with a few of its records kept and dropped
+    step = ", status clear";
+    send_run(1, 3, 64'h0, 64'h0);
+    start_merge(64'h2);
+    wait_idle();
+    check_partition_status();
+    expect_read(PART_STATUS_ADDRESS, 32'h0, "PART0_STATUS after the next start");
+    send_mixed_run(0, 2, 3, 64'h100);
+    send_mixed_run(4, 1, 4, 64'h100);
+    start_merge(64'h11);
+    wait_idle();
+    check_partition_status();
+    expect_read(PART_STATUS_ADDRESS, 32'h0003_0007, "PART0_STATUS of a small merge after saturation");
     step = "";
   endtask
 
@@ -2380,6 +2421,10 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    // the saturating merge of duplicates alone takes about 262,000 cycles
+    if (test_name == "duplicates") begin
+      watchdog_cycles = 700000;
+    end
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
     trace = $test$plusargs("trace");
     random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
