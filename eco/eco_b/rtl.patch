diff -ruN eco_a/rtl/itp_update.sv eco_b/rtl/itp_update.sv
--- eco_a/rtl/itp_update.sv	2026-12-23 08:31:33.363191617 +0000
+++ eco_b/rtl/itp_update.sv	2026-12-23 08:31:53.866045033 +0000
@@ -269,6 +269,8 @@
   logic [3:0][SUM_WIDTH-1:0] slot_sum;
   logic [1:0] victim;
   logic victim_spill;
+  logic [1:0] useful_victim;
+  logic useful_spill;
   logic allocate;
   logic slot_alloc;
   logic way_alloc;
@@ -284,10 +286,13 @@
   end
 
   itp_victim u_victim (
-    .slot_valid (entry.slot_valid),
-    .slot_sum   (slot_sum),
-    .victim     (victim),
-    .spill      (victim_spill)
+    .slot_valid    (entry.slot_valid),
+    .slot_useful   (entry.useful),
+    .slot_sum      (slot_sum),
+    .victim        (victim),
+    .spill         (victim_spill),
+    .useful_victim (useful_victim),
+    .useful_spill  (useful_spill)
   );
 
   assign allocate = train && work_mispredict_q && !(|slot_match);
@@ -335,6 +340,19 @@
     ovf_word_new.counter = ovf_counter_new;
   end
 
+  // U1: the useful-bit rule on top of the choice by sum
+  // The choice by sum stays as it is and these terms correct it, so that the
+  // slot match and the overflow compare, which arrive last at the stage
+  // flip-flops, pass one more gate only. A slot allocation whose victim
+  // would be useful becomes a spill, or nothing when the candidate is right.
+  logic slot_alloc_kept;
+  logic spill_alloc_kept;
+  logic useful_clear;
+
+  assign slot_alloc_kept = slot_alloc && !useful_spill;
+  assign spill_alloc_kept = spill_alloc || (slot_alloc && useful_spill && !ovf_right);
+  assign useful_clear = spill_alloc_kept && &entry_useful;
+
   // U1 to U2 stage, held through U4
   logic stage_clk;
   tag_copy_t stage_entry_q;
@@ -366,18 +384,18 @@
     stage_ovf_word_q <= ovf_word_new;
     stage_match_first_q <= counters_current ? match_first : 4'b0000;
     stage_counter_down_q <= (provider_main && pick_current) ? pick_slot & ~match_first : 4'b0000;
-    stage_slot_alloc_q <= slot_alloc;
+    stage_slot_alloc_q <= slot_alloc_kept;
     stage_way_alloc_q <= way_alloc;
-    stage_spill_alloc_q <= spill_alloc;
-    stage_tag_changed_q <= useful_set && !entry_useful[work_record_q.pick];
+    stage_spill_alloc_q <= spill_alloc_kept;
+    stage_tag_changed_q <= (useful_set && !entry_useful[work_record_q.pick]) || useful_clear;
     // A spill over the candidate itself replaces its counter change
     stage_ovf_changed_q <= ovf_current && ovf_counter_new != candidate.counter
-      && !(spill_alloc && spill_way == work_record_q.ovf_way);
+      && !(spill_alloc_kept && spill_way == work_record_q.ovf_way);
     stage_useful_set_q <= useful_set;
     stage_alloc_way_q <= main_current ? work_record_q.entry_way : new_way;
-    stage_written_slot_q <= main_current ? victim : 2'd0;
+    stage_written_slot_q <= slot_alloc ? useful_victim : (main_current ? victim : 2'd0);
     stage_spill_way_q <= spill_way;
-    stage_region_alloc_q <= (slot_alloc || way_alloc || spill_alloc) && !work_region_hit_q;
+    stage_region_alloc_q <= (slot_alloc_kept || way_alloc || spill_alloc_kept) && !work_region_hit_q;
     stage_region_round_robin_q <= !free_found && !spare_found;
     stage_region_pointer_q <= target_pointer;
   end
@@ -421,6 +439,18 @@
 
   assign spill_word = {2'd1, target_offset, stage_region_pointer_q, ovf_tag, 1'b1};
 
+  // U2: a spill from an entry whose four slots are useful clears their useful bits
+  // The clear goes to the maintenance buffer alone. The allocation words
+  // and the patch bus keep tag_word_new, which a clear never uses.
+  tag_copy_t maintenance_tag_word;
+
+  always_comb begin
+    maintenance_tag_word = tag_word_new;
+    if (stage_spill_alloc_q && &stage_entry_q.useful) begin
+      maintenance_tag_word.useful = 4'b0000;
+    end
+  end
+
   // U2: counter training values
   logic [3:0] counter_reset;
   logic [3:0] counter_slot_write;
@@ -539,7 +569,7 @@
     .remove_ovf_way  (stage_spill_way_q),
     .new_tag         (u2_q && stage_tag_changed_q),
     .new_tag_way     (work_record_q.entry_way),
-    .new_tag_word    (tag_word_new),
+    .new_tag_word    (maintenance_tag_word),
     .new_ovf         (u2_q && stage_ovf_changed_q),
     .new_ovf_way     (work_record_q.ovf_way),
     .new_ovf_word    (stage_ovf_word_q),
diff -ruN eco_a/rtl/itp_victim.sv eco_b/rtl/itp_victim.sv
--- eco_a/rtl/itp_victim.sv	2026-12-23 08:31:17.412305951 +0000
+++ eco_b/rtl/itp_victim.sv	2026-12-23 08:31:47.559532029 +0000
@@ -4,9 +4,12 @@
   import itp_pkg::*;
 (
   input  logic [3:0] slot_valid,
+  input  logic [3:0] slot_useful,
   input  logic [3:0][SUM_WIDTH-1:0] slot_sum,
   output logic [1:0] victim,
-  output logic spill
+  output logic spill,
+  output logic [1:0] useful_victim,
+  output logic useful_spill
 );
 
   logic [1:0] lower_pair;
@@ -32,4 +35,23 @@
   // Spill when even the weakest valid slot is trained
   assign spill = &slot_valid && slot_sum[lowest_sum] >= SUM_WIDTH'(SPILL_THRESHOLD);
 
+  // Choose again with the useful slots left out
+  // A useful slot takes the largest sum, above any three counters, so it is
+  // the lowest only when every slot is useful, and then the entry spills.
+  logic [3:0][SUM_WIDTH-1:0] spare_sum;
+  logic [1:0] spare_lower_pair;
+  logic [1:0] spare_upper_pair;
+  logic [1:0] spare_lowest_sum;
+
+  for (genvar slot = 0; slot < 4; slot++) begin : g_spare
+    assign spare_sum[slot] = slot_useful[slot] ? '1 : slot_sum[slot];
+  end
+
+  assign spare_lower_pair = (spare_sum[1] < spare_sum[0]) ? 2'd1 : 2'd0;
+  assign spare_upper_pair = (spare_sum[3] < spare_sum[2]) ? 2'd3 : 2'd2;
+  assign spare_lowest_sum = (spare_sum[spare_upper_pair] < spare_sum[spare_lower_pair]) ? spare_upper_pair : spare_lower_pair;
+
+  assign useful_victim = &slot_valid ? spare_lowest_sum : victim;
+  assign useful_spill = &slot_valid && spare_sum[spare_lowest_sum] >= SUM_WIDTH'(SPILL_THRESHOLD);
+
 endmodule
