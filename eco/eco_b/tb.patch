diff -ruN eco_a/tb/itp_model.sv eco_b/tb/itp_model.sv
--- eco_a/tb/itp_model.sv	2026-12-22 23:30:48.073444041 +0000
+++ eco_b/tb/itp_model.sv	2026-12-22 23:30:48.075984336 +0000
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
--- eco_a/tb/itp_tb.sv	2026-12-22 23:30:48.073671296 +0000
+++ eco_b/tb/itp_tb.sv	2026-12-22 23:30:48.076065427 +0000
@@ -809,6 +809,7 @@
              cycle, model.squashes, model.squash_frees, model.relocations, model.counter_patches, model.blind_victims);
     $display("[%0d] overflow preference counter changed %0d times, %0d updates with a replaced candidate left it alone",
              cycle, model.preference_changes, model.replaced_skips);
+    $display("[%0d] %0d spills cleared the useful bits of a full entry", cycle, model.useful_clears);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -2794,6 +2795,308 @@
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
+  // Set the useful bit of slot j through a right pick under the current history
+  task automatic right_pick(logic [46:0] pc, logic [46:0] target, int j);
+    visit(pc, target);
+    if (!last_prediction.hit || last_prediction.predicted_target != target || last_prediction.meta[11:10] != 2'(j)) begin
+      fail($sformatf("useful: slot %0d was not picked right, hit %0d provider %0d slot %0d sum %0d target %h instead of %h",
+                     j, last_prediction.hit, last_prediction.meta[7:6], last_prediction.meta[11:10], last_prediction.meta[18:13], last_prediction.predicted_target, target));
+    end
+  endtask
+
+  // Set the useful bit of slot j through a right pick under its own history
+  task automatic make_useful(logic [46:0] pc, logic [46:0] target [6], int pattern [6], int j);
+    push_pattern(pattern[j], 260);
+    right_pick(pc, target[j], j);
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
+  // Targets and histories of one entry
+  task automatic entry_targets(int first_region, output logic [46:0] target [6], output int pattern [6]);
+    for (int j = 0; j < 6; j++) begin
+      target[j] = random_target(region_pool[first_region + j]);
+      pattern[j] = 16'($urandom);
+    end
+  endtask
+
+  // A PC whose alias lands in an empty main set too
+  function automatic logic [46:0] pc_with_alias();
+    logic [7:0] set;
+    do set = empty_set(8'h00); while (!set_empty(set ^ 8'h3B));
+    return pc_in_sets(set, empty_ovf_set());
+  endfunction
+
+  // Present a lookup before the held update, or offset cycles after sending it
+  task automatic second_lookup(logic [46:0] pc, logic [46:0] actual, int offset, output int id);
+    if (offset < 0) begin
+      held_lookup(pc, actual);
+      id = next_id - 1;
+      return;
+    end
+    direct_update = 0;
+    for (int c = 0; c <= offset; c++) begin
+      if (c == offset) id = present_lookup(pc, actual);
+      tick();
+    end
+    if (direct_update >= 0 || direct_lookup) fail("in flight: the first update or the second lookup was refused");
+  endtask
+
+  // Two lookups of P in flight: the first makes slot 0 useful, and the second's new target must pass over it
+  task automatic useful_victim_in_flight(int offset);
+    logic [46:0] pc = pc_in_sets(empty_set(8'h00), empty_ovf_set());
+    logic [46:0] target [6];
+    int pattern [6];
+    int first;
+    int second;
+    int slot;
+    entry_targets(12, target, pattern);
+    fill_slots(pc, target, pattern);
+
+    push_pattern(pattern[0], 260);
+    held_lookup(pc, target[0]);
+    first = next_id - 1;
+    wait_prediction(first);
+    if (!prediction_of[first].hit || prediction_of[first].target != target[0] || prediction_of[first].meta[11:10] != 0) fail("useful in flight: the first lookup did not pick slot 0 right");
+
+    // Second lookup under a history whose rows leave every sum equal
+    push_pattern(pattern[4], 260);
+    second_lookup(pc, target[4], offset, second);
+    wait_prediction(second);
+    drain();
+
+    visit(pc, target[4]);
+    if (!last_prediction.hit || last_prediction.predicted_target != target[4] || last_prediction.meta[7:6] != PROVIDER_MAIN || last_prediction.meta[11:10] == 0) begin
+      fail($sformatf("useful in flight, offset %0d: the second target is predicted %0d from provider %0d slot %0d, expected a main slot other than useful slot 0",
+                     offset, last_prediction.hit, last_prediction.meta[7:6], last_prediction.meta[11:10]));
+    end
+    slot = int'(last_prediction.meta[11:10]);
+    make_useful(pc, target, pattern, 0);
+    $display("[%0d] useful in flight: the second target passed over slot 0 into slot %0d, offset %0d", cycle, slot, offset);
+  endtask
+
+  // Four useful slots and two misses of P in flight: the first spills and clears, and the second sees the clear
+  task automatic all_useful_in_flight(bit same_target, int offset);
+    logic [46:0] pc = pc_with_alias();
+    logic [46:0] target [6];
+    int pattern [6];
+    logic [46:0] second_target;
+    string kind = same_target ? "the same" : "another";
+    int first;
+    int second;
+    int spills = model.spills;
+    entry_targets(18, target, pattern);
+    second_target = same_target ? target[4] : target[5];
+    fill_slots(pc, target, pattern);
+    for (int j = 0; j < 4; j++) make_useful(pc, target, pattern, j);
+
+    push_pattern(pattern[4], 260);
+    held_lookup(pc, target[4]);
+    first = next_id - 1;
+    wait_prediction(first);
+    second_lookup(pc, second_target, offset, second);
+    wait_prediction(second);
+    drain();
+    if (model.spills != spills + 1) fail($sformatf("all useful in flight: %0d spills instead of one", model.spills - spills));
+
+    // The first target is the overflow candidate, and the second took a main slot
+    visit(alias_of(pc), target[4]);
+    if (!last_prediction.hit || last_prediction.meta[7:6] != PROVIDER_OVF || last_prediction.predicted_target != target[4]) fail("all useful in flight: the first target is not the overflow candidate");
+    push_pattern(pattern[4], 260);
+    visit(pc, second_target);
+    if (!last_prediction.hit || last_prediction.meta[7:6] != PROVIDER_MAIN || last_prediction.predicted_target != second_target) begin
+      fail($sformatf("all useful in flight, %s target, offset %0d: the second is predicted %0d from provider %0d, expected a main slot after the clear",
+                     kind, offset, last_prediction.hit, last_prediction.meta[7:6]));
+    end
+    $display("[%0d] all useful in flight: the first spilled, the second saw the clear and took slot %0d, %s target, offset %0d",
+             cycle, last_prediction.meta[11:10], kind, offset);
+  endtask
+
+  // Four useful slots and a miss whose target is the current candidate: the spill is skipped and the useful bits stay
+  task automatic skipped_spill(bit in_flight);
+    string kind = in_flight ? "next target in flight" : "next target after";
+    logic [46:0] pc = pc_with_alias();
+    logic [46:0] target [6];
+    int pattern [6];
+    int spills;
+    int clears;
+    int first;
+    entry_targets(24, target, pattern);
+    fill_slots(pc, target, pattern);
+    for (int j = 0; j < 4; j++) make_useful(pc, target, pattern, j);
+    push_pattern(pattern[4], 260);
+    visit(pc, target[4]);
+    for (int j = 0; j < 4; j++) make_useful(pc, target, pattern, j);
+
+    // The miss that skips its spill, and a second new target behind it
+    spills = model.spills;
+    clears = model.useful_clears;
+    push_pattern(pattern[4], 260);
+    held_lookup(pc, target[4]);
+    first = next_id - 1;
+    wait_prediction(first);
+    if (!prediction_of[first].meta[31] || prediction_of[first].meta[7:6] != PROVIDER_MAIN || prediction_of[first].target == target[4]) fail("skipped spill: the candidate's target was not a main misprediction");
+    if (!in_flight) drain();
+    push_pattern(pattern[5], 260);
+    held_lookup(pc, target[5]);
+    while (!inflight[inflight.size() - 1].predicted) tick();
+    drain();
+    if (model.spills != spills + 1 || model.useful_clears != clears + 1) fail("skipped spill: the second target did not spill from a full useful entry");
+
+    // The second target spilled instead of taking a slot, and its spill cleared the useful bits
+    visit(pc, target[5]);
+    if (last_prediction.meta[7:6] == PROVIDER_MAIN && last_prediction.predicted_target == target[5]) begin
+      fail($sformatf("skipped spill, %s: the next target took main slot %0d, so the skipped spill cleared the useful bits", kind, last_prediction.meta[11:10]));
+    end
+    visit(pc, target[5]);
+    if (!last_prediction.hit || last_prediction.meta[7:6] != PROVIDER_MAIN || last_prediction.predicted_target != target[5]) begin
+      fail($sformatf("skipped spill, %s: the next target is predicted %0d from provider %0d after its spill, expected a main slot", kind, last_prediction.hit, last_prediction.meta[7:6]));
+    end
+    $display("[%0d] skipped spill, %s: the useful bits stayed set and the next target spilled", cycle, kind);
+  endtask
+
+  // Train one slot past the spill threshold under the current history
+  task automatic saturate_slot(logic [46:0] pc, logic [46:0] target, int slot);
+    int visits = 0;
+    do begin
+      visit(pc, target);
+      visits++;
+      if (visits > 24) fail($sformatf("slot %0d of %h did not saturate", slot, pc));
+    end while (!(last_prediction.hit && last_prediction.predicted_target == target && last_prediction.meta[18:13] == 45));
+  endtask
+
+  // Push histories until a squashed lookup of P picks slot 0, with every sum at 0 when clean is set
+  task automatic history_for_slot0(logic [46:0] pc, bit clean, output int pattern);
+    prediction_t shown;
+    tag_copy_t word;
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      int id = next_id;
+      pattern = 16'($urandom);
+      push_pattern(pattern, 260);
+      held_lookup(pc, '0);
+      wait_prediction(id);
+      shown = prediction_of[id];
+      direct_repair_checkpoint = SQUASH_INDEX;
+      direct_repair = 1;
+      tick();
+      ticks(2);
+      word = model.tag_table[shown.meta[9:8]][main_set_hash(pc)];
+
+      // A pick of slot 0 at sum 0 without its signature term leaves every other slot at 0 too
+      if (shown.meta[31] && shown.meta[11:10] == 0 && (!clean || (shown.meta[18:13] == 0 && word.signature[0] != shown.meta[30:21]))) return;
+    end
+    fail("weak spill: no history made slot 0 the pick");
+  endtask
+
+  // Useful weak slot 0 beside three slots past the threshold: the target spills and slot 0 stays useful
+  task automatic useful_weak_spill();
+    logic [46:0] pc = pc_with_alias();
+    logic [46:0] target [6];
+    int pattern [6];
+    logic [46:0] late_target [4];
+    int pick_pattern;
+    int clean_pattern;
+    int spills;
+    int clears;
+    entry_targets(30, target, pattern);
+    foreach (late_target[j]) late_target[j] = random_target(region_pool[36]);
+
+    // Leave slot 0 at a sum of 3 and train slots 1 to 3 under the first history
+    push_pattern(pattern[0], 260);
+    visit(pc, target[0]);
+    for (int s = 1; s < 4; s++) saturate_slot(pc, target[s], s);
+
+    // Make slot 0 useful, spill to clear all four, then make slot 0 alone useful again
+    history_for_slot0(pc, 0, pick_pattern);
+    right_pick(pc, target[0], 0);
+    spills = model.spills;
+    clears = model.useful_clears;
+    push_pattern(pattern[2], 260);
+    visit(pc, target[4]);
+    if (model.spills != spills + 1 || model.useful_clears != clears + 1) fail("weak spill: the entry with four useful slots did not spill and clear");
+    push_pattern(pick_pattern, 260);
+    right_pick(pc, target[0], 0);
+
+    // The weakest slot is useful, so the new target spills past slots 1 to 3 and clears nothing
+    spills = model.spills;
+    clears = model.useful_clears;
+    push_pattern(pattern[0], 260);
+    visit(pc, target[5]);
+    if (model.spills != spills + 1 || model.useful_clears != clears) fail("weak spill: the target did not spill, or the spill cleared useful bits");
+
+    // Check that slot 0 alone is useful: under rows that hold no counters, three new targets take slots 1, 2 and 3 in turn
+    for (int j = 1; j < 4; j++) begin
+      history_for_slot0(pc, 1, clean_pattern);
+      visit(pc, late_target[j]);
+      visit(pc, late_target[j]);
+      if (!last_prediction.hit || last_prediction.meta[7:6] != PROVIDER_MAIN || last_prediction.predicted_target != late_target[j] || last_prediction.meta[11:10] != 2'(j)) begin
+        fail($sformatf("weak spill: late target %0d is predicted %0d from provider %0d slot %0d, expected slot %0d with only the slots below it useful",
+                       j, last_prediction.hit, last_prediction.meta[7:6], last_prediction.meta[11:10], j));
+      end
+    end
+    push_pattern(pick_pattern, 260);
+    right_pick(pc, target[0], 0);
+    $display("[%0d] weak spill: the target spilled past useful slot 0, which kept its bit and its target", cycle);
+  endtask
+
   task automatic test_directed();
     logic [46:0] pc;
     logic [46:0] target [5];
@@ -2809,6 +3112,21 @@
     // Overflow preference counter
     test_preference();
 
+    // Victim rule of B0, while the selector rows are still untrained after the core reset
+    useful_victim();
+    all_useful_spill();
+
+    // Victim rule of B0 with two predictions of one entry in flight
+    for (int offset = -1; offset < 4; offset++) useful_victim_in_flight(offset);
+    for (int offset = -1; offset < 4; offset++) all_useful_in_flight(offset[0], offset);
+
+    // Skipped spill of a full useful entry
+    skipped_spill(0);
+    skipped_spill(1);
+
+    // Spill past a useful weak slot
+    useful_weak_spill();
+
     // R2: a replaced slot leaves the other three in place, in way 1
     pc = random_pc();
     occupy_ways(pc, 1);
