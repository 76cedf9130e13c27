--- a/rtl/partition/agg_partition.sv
+++ b/rtl/partition/agg_partition.sv
@@ -320,6 +320,8 @@
   logic             stat_done_q;
   logic [2:0]       empty_start;
   logic             out_clk;
+  logic             count_full;
+  logic             drop_full;
 
   agg_clock_gate u_out_gate (
     .clk       (core_clk),
@@ -328,6 +330,10 @@
     .gated_clk (out_clk)
   );
 
+  // both counts stop at the top of their range
+  assign count_full = &stat_count_q;
+  assign drop_full = &stat_drop_q;
+
   always_ff @(posedge out_clk) begin
     out_data_q <= stage_record;
   end
@@ -352,8 +358,8 @@
         stat_count_q <= '0;
         stat_drop_q <= '0;
       end else begin
-        stat_count_q <= stat_count_q + 16'(stage_valid && !stage_drop);
-        stat_drop_q <= stat_drop_q + 16'(stage_drop);
+        stat_count_q <= stat_count_q + 16'(stage_valid && !stage_drop && !count_full);
+        stat_drop_q <= stat_drop_q + 16'(stage_drop && !drop_full);
       end
       empty_start <= {empty_start[1:0], cfg_start_q && !(|cfg_active_q)};
       stat_final_q <= stage_valid && stage_record[agg_pkg::LAST_BIT];
