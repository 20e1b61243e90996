diff -ruN eco_a/tb/itp_model.sv eco_b/tb/itp_model.sv
--- eco_a/tb/itp_model.sv	2026-12-22 17:52:07.080301891 +0000
+++ eco_b/tb/itp_model.sv	2026-12-22 17:59:16.199172536 +0000
@@ -189,6 +189,7 @@
     int preference;
     int preference_changes;
     int replaced_skips;
+    int useful_clears;
 
     // Registers, walks and readiness
     bit enable;
@@ -252,6 +253,7 @@
       blind_victims = 0;
       preference_changes = 0;
       replaced_skips = 0;
+      useful_clears = 0;
       dropped = 0;
       merged = 0;
       last_allocated = 0;
@@ -635,6 +637,7 @@
       int written_way = -1;
       int written_slot = -1;
       bit spill = 0;
+      bit useful_clear = 0;
       int new_pointer;
       int entry_way;
       bit counters_valid;
@@ -720,13 +723,18 @@
               if (counters_valid) begin
                 for (int k = 0; k < 3; k++) sum += int'(work_record.copy.counters[16*k + 4*s +: 4]);
               end
-              if (sum < victim_sum) begin
+              if (!tag_word.useful[s] && sum < victim_sum) begin
                 victim = s;
                 victim_sum = sum;
               end
             end
           end
-          if (tag_word.slot_valid[victim] && victim_sum >= SPILL_SUM) begin
+
+          // A useful slot is never the victim, and four useful slots spill
+          if (victim < 0) begin
+            spill = 1;
+            useful_clear = 1;
+          end else if (tag_word.slot_valid[victim] && victim_sum >= SPILL_SUM) begin
             spill = 1;
           end else begin
             main_alloc = 1;
@@ -835,6 +843,16 @@
         useful_pointer = pointer;
       end
 
+      // Useful bits of a full entry clear with its spill
+      if (useful_clear && ovf_alloc) begin
+        tag_maintenance = 1;
+        maintenance_way = entry_way;
+        maintenance_set = main_set;
+        maintenance_tag = tag_word;
+        maintenance_tag.useful = '0;
+        useful_clears++;
+      end
+
       // Overflow counter
       if (ovf_current) begin
         ovf_copy_t word = ovf_word;
diff -ruN eco_a/tb/itp_tb.sv eco_b/tb/itp_tb.sv
--- eco_a/tb/itp_tb.sv	2026-12-22 17:52:07.081306385 +0000
+++ eco_b/tb/itp_tb.sv	2026-12-22 18:41:09.854677038 +0000
@@ -809,6 +809,7 @@
              cycle, model.squashes, model.squash_frees, model.relocations, model.counter_patches, model.blind_victims);
     $display("[%0d] overflow preference counter changed %0d times, %0d updates with a replaced candidate left it alone",
              cycle, model.preference_changes, model.replaced_skips);
+    $display("[%0d] %0d spills cleared the useful bits of a full entry", cycle, model.useful_clears);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -2794,6 +2795,73 @@
     preference_reset();
   endtask
 
+  // Four slots of P filled under histories of their own, so that each slot's signature picks it
+  task automatic fill_slots(logic [46:0] pc, logic [46:0] target [6], int pattern [6]);
+    for (int j = 0; j < 4; j++) begin
+      push_pattern(pattern[j], 260);
+      visit(pc, target[j]);
+    end
+  endtask
+
+  // Set the useful bit of slot j through a right pick under its own history
+  task automatic make_useful(logic [46:0] pc, logic [46:0] target [6], int pattern [6], int j);
+    push_pattern(pattern[j], 260);
+    visit(pc, target[j]);
+    if (!last_prediction.hit || last_prediction.predicted_target != target[j] || last_prediction.meta[11:10] != 2'(j)) fail($sformatf("useful: slot %0d was not picked right", j));
+  endtask
+
+  // A useful slot is never the victim
+  task automatic useful_victim();
+    logic [46:0] pc = pc_in_sets(empty_set(8'h00), empty_ovf_set());
+    logic [46:0] target [6];
+    int pattern [6];
+    for (int j = 0; j < 6; j++) begin
+      target[j] = random_target(region_pool[12 + j]);
+      pattern[j] = 16'($urandom);
+    end
+    fill_slots(pc, target, pattern);
+    make_useful(pc, target, pattern, 0);
+    push_pattern(pattern[4], 260);
+    visit(pc, target[4]);
+    visit(pc, target[4]);
+    if (!last_prediction.hit || last_prediction.predicted_target != target[4] || last_prediction.meta[11:10] == 0) begin
+      fail($sformatf("useful victim: the new target is predicted %0d from slot %0d, which must not be useful slot 0", last_prediction.hit, last_prediction.meta[11:10]));
+    end
+    $display("[%0d] useful victim: the new target passed over useful slot 0 into slot %0d", cycle, last_prediction.meta[11:10]);
+    make_useful(pc, target, pattern, 0);
+  endtask
+
+  // Four useful slots: the target spills and the useful bits clear
+  task automatic all_useful_spill();
+    logic [7:0] set;
+    logic [46:0] pc;
+    logic [46:0] target [6];
+    int pattern [6];
+    int spills = model.spills;
+    do set = empty_set(8'h00); while (!set_empty(set ^ 8'h3B));
+    pc = pc_in_sets(set, empty_ovf_set());
+    for (int j = 0; j < 6; j++) begin
+      target[j] = random_target(region_pool[18 + j]);
+      pattern[j] = 16'($urandom);
+    end
+    fill_slots(pc, target, pattern);
+    for (int j = 0; j < 4; j++) make_useful(pc, target, pattern, j);
+    push_pattern(pattern[4], 260);
+    visit(pc, target[4]);
+    if (model.spills != spills + 1) fail("all useful: the fifth target did not spill");
+    visit(alias_of(pc), target[4]);
+    if (!last_prediction.hit || last_prediction.meta[7:6] != PROVIDER_OVF || last_prediction.predicted_target != target[4]) fail("all useful: the spilled target is not the overflow candidate");
+
+    // With the useful bits clear, the next new target takes slot 0 instead of spilling
+    push_pattern(pattern[5], 260);
+    visit(pc, target[5]);
+    visit(pc, target[5]);
+    if (!last_prediction.hit || last_prediction.predicted_target != target[5] || last_prediction.meta[7:6] != PROVIDER_MAIN) begin
+      fail($sformatf("all useful: after the spill the next target is predicted %0d from provider %0d, expected a main slot with the useful bits clear", last_prediction.hit, last_prediction.meta[7:6]));
+    end
+    $display("[%0d] all useful: the fifth target spilled, the useful bits cleared and the sixth took slot %0d", cycle, last_prediction.meta[11:10]);
+  endtask
+
   task automatic test_directed();
     logic [46:0] pc;
     logic [46:0] target [5];
@@ -2809,6 +2877,10 @@
     // Overflow preference counter
     test_preference();
 
+    // Victim rule of B0, while the selector rows are still untrained after the core reset
+    useful_victim();
+    all_useful_spill();
+
     // R2: a replaced slot leaves the other three in place, in way 1
     pc = random_pc();
     occupy_ways(pc, 1);
