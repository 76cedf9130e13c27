--- a/rtl/partition/agg_part_root.sv
+++ b/rtl/partition/agg_part_root.sv
@@ -9,6 +9,7 @@
   input  logic [3:0]       node_busy,
   input  logic [15:0]      refill_ready,
   input  logic             out_credit,
+  input  logic             drop_credit,
   output logic             pop,
   output logic [15:0]      pop_leaf,
   output logic [3:0]       winner_leaf,
@@ -59,7 +60,7 @@
     if (reset) begin
       credit_count <= 4'(agg_pkg::OUT_BUFFER_DEPTH);
     end else begin
-      credit_count <= credit_count + 4'(out_credit) - 4'(pop);
+      credit_count <= credit_count + 4'(out_credit) + 4'(drop_credit) - 4'(pop);
     end
   end
 
@@ -141,7 +142,8 @@
   end
 
   credit_underflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) pop && !out_credit |-> credit_count != 4'd0);
-  credit_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed) out_credit && !pop |-> credit_count < 4'(agg_pkg::OUT_BUFFER_DEPTH));
+  credit_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
+    out_credit || drop_credit |-> credit_count + 4'(out_credit) + 4'(drop_credit) - 4'(pop) <= 4'(agg_pkg::OUT_BUFFER_DEPTH));
 `endif
 
 endmodule
--- a/rtl/partition/agg_partition.sv
+++ b/rtl/partition/agg_partition.sv
@@ -140,6 +140,8 @@
   logic [1:0]  refill_read;
   logic [6:0]  refill_address;
 
+  logic        stage_drop;
+
   agg_part_root u_root (
     .clk               (core_clk),
     .reset             (reset),
@@ -151,6 +153,7 @@
     .node_busy         (node_busy),
     .refill_ready      (refill_ready),
     .out_credit        (out_credit_q),
+    .drop_credit       (stage_drop),
     .pop               (pop),
     .pop_leaf          (pop_leaf),
     .winner_leaf       (winner_leaf),
@@ -303,12 +306,17 @@
     .stage_record (stage_record)
   );
 
+  // duplicates are dropped here, and their credit goes back to the root
+  assign stage_drop = stage_valid && stage_record[agg_pkg::DUP_BIT];
+
   // output registers
   logic             crd_valid_q;
   logic [3:0]       crd_sender_q;
   logic             out_valid_q;
   agg_pkg::record_t out_data_q;
   logic [15:0]      stat_count_q;
+  logic [15:0]      stat_drop_q;
+  logic             stat_final_q;
   logic             stat_done_q;
   logic [2:0]       empty_start;
   logic             out_clk;
@@ -330,6 +338,8 @@
       crd_sender_q <= '0;
       out_valid_q <= 1'b0;
       stat_count_q <= '0;
+      stat_drop_q <= '0;
+      stat_final_q <= 1'b0;
       stat_done_q <= 1'b0;
       empty_start <= '0;
     end else begin
@@ -337,14 +347,17 @@
       if (pop) begin
         crd_sender_q <= winner_leaf;
       end
-      out_valid_q <= stage_valid;
+      out_valid_q <= stage_valid && !stage_drop;
       if (cfg_start_q) begin
         stat_count_q <= '0;
+        stat_drop_q <= '0;
       end else begin
-        stat_count_q <= stat_count_q + 16'(stage_valid);
+        stat_count_q <= stat_count_q + 16'(stage_valid && !stage_drop);
+        stat_drop_q <= stat_drop_q + 16'(stage_drop);
       end
       empty_start <= {empty_start[1:0], cfg_start_q && !(|cfg_active_q)};
-      stat_done_q <= (out_valid_q && out_data_q[agg_pkg::LAST_BIT]) || empty_start[2];
+      stat_final_q <= stage_valid && stage_record[agg_pkg::LAST_BIT];
+      stat_done_q <= stat_final_q || empty_start[2];
     end
   end
 
@@ -352,7 +365,7 @@
   assign crd_sender = crd_sender_q;
   assign out_valid = out_valid_q;
   assign out_data = out_data_q;
-  assign stat_word = {16'd0, stat_count_q};
+  assign stat_word = {stat_drop_q, stat_count_q};
   assign stat_done = stat_done_q;
 
   // chains are stitched after placement
@@ -370,7 +383,7 @@
     end
   end
 
-  pop_to_output : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) $past(pop, 4) |-> out_valid_q);
+  pop_to_output : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed) $past(pop, 4) |-> out_valid_q || $past(stage_drop));
   bank0_refill_collision : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
     !(refill_read[0] && write_enable[0] && refill_address == write_address));
   bank1_refill_collision : assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || !checks_armed)
