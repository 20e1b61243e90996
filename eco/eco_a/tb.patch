diff -ruN base/tb/itp_model.sv eco_a/tb/itp_model.sv
--- base/tb/itp_model.sv	2026-12-22 14:09:42.196287725 +0000
+++ eco_a/tb/itp_model.sv	2026-12-22 17:52:07.080301891 +0000
@@ -11,6 +11,11 @@
   localparam int BUFFER_ENTRIES = 4;
   localparam int QUEUE_ENTRIES = 8;
   localparam int SETS = 256;
+  localparam int PREFERENCE_RESET = -1;
+  localparam int PREFERENCE_MIN = -8;
+  localparam int PREFERENCE_MAX = 7;
+  localparam int PREFERENCE_SUM = 2;
+  localparam int PREFERENCE_OVF_COUNTER = 2;
 
   typedef struct packed {
     logic rst_n;
@@ -49,6 +54,7 @@
     logic [47:0] counters;
     bit ovf_found;
     int ovf_way;
+    bit ovf_replaced;
   } copy_t;
 
   typedef struct {
@@ -73,6 +79,9 @@
     bit ovf_hit;
     int ovf_way;
     int ovf_counter;
+    logic [5:0] ovf_pointer;
+    logic [21:0] ovf_offset;
+    bit overflow_preferred;
     int provider;
     logic [5:0] pointer;
     logic [21:0] offset;
@@ -154,6 +163,7 @@
     bit region_clear_all;
     bit region_set_useful;
     int useful_pointer;
+    int preference_step;
     bit main_alloc;
     int alloc_way;
     int alloc_set;
@@ -175,6 +185,11 @@
     int dropped;
     int merged;
 
+    // Overflow preference counter
+    int preference;
+    int preference_changes;
+    int replaced_skips;
+
     // Registers, walks and readiness
     bit enable;
     logic [31:0] hit_count;
@@ -235,6 +250,8 @@
       relocations = 0;
       counter_patches = 0;
       blind_victims = 0;
+      preference_changes = 0;
+      replaced_skips = 0;
       dropped = 0;
       merged = 0;
       last_allocated = 0;
@@ -251,6 +268,7 @@
         region_useful[i] = 0;
       end
       round_robin = 0;
+      preference = PREFERENCE_RESET;
       for (int i = 0; i < 512; i++) history[i] = 0;
       state = '0;
       push_q = 0;
@@ -273,6 +291,7 @@
       region_write = 0;
       region_clear_all = 0;
       region_set_useful = 0;
+      preference_step = 0;
       main_alloc = 0;
       ovf_alloc = 0;
       tag_maintenance = 0;
@@ -405,10 +424,20 @@
       work_record.copy = main_written(work_record.copy, set, way, word);
     endfunction
 
+    // Every spill marks every record replaced, whatever its set and way
     function void patch_ovf(int set, int way, ovf_copy_t word);
-      for (int i = 2; i < 7; i++) if (stage[i].valid) stage[i].copy = ovf_written(stage[i].copy, set, way, word);
-      for (int i = 0; i < 24; i++) entry[i].copy = ovf_written(entry[i].copy, set, way, word);
+      for (int i = 2; i < 7; i++) begin
+        if (stage[i].valid) begin
+          stage[i].copy = ovf_written(stage[i].copy, set, way, word);
+          stage[i].copy.ovf_replaced = 1;
+        end
+      end
+      for (int i = 0; i < 24; i++) begin
+        entry[i].copy = ovf_written(entry[i].copy, set, way, word);
+        entry[i].copy.ovf_replaced = 1;
+      end
       work_record.copy = ovf_written(work_record.copy, set, way, word);
+      work_record.copy.ovf_replaced = 1;
     endfunction
 
     // A lookup in L1 reads the old row at the edge of the write, so its raw rows take the write
@@ -511,6 +540,15 @@
 
       lookup.copy.ovf_found = lookup.ovf_hit;
       lookup.copy.ovf_way = lookup.ovf_way;
+      lookup.copy.ovf_replaced = 0;
+      lookup.overflow_preferred = 0;
+      lookup.ovf_pointer = '0;
+      lookup.ovf_offset = '0;
+      if (lookup.ovf_hit) begin
+        ovf_copy_t word = ovf_table[lookup.ovf_way][lookup.ovf_set];
+        lookup.ovf_pointer = word.region;
+        lookup.ovf_offset = word.offset;
+      end
 
       if (lookup.main_hit) begin
         slot_copy_t slot = target_table[lookup.hit_way][lookup.main_set][lookup.pick];
@@ -532,6 +570,14 @@
     // L5: region read, target, confidence and metadata
     function prediction_t predict(lookup_t lookup, output bit hit);
       prediction_t result = '0;
+
+      // Present the candidate in place of a weak main pick
+      if (lookup.overflow_preferred) begin
+        lookup.provider = PROVIDER_OVF;
+        lookup.pointer = lookup.ovf_pointer;
+        lookup.offset = lookup.ovf_offset;
+      end
+
       hit = lookup.provider != PROVIDER_NONE && region_valid[lookup.pointer] && enable;
       result.valid = 1;
       result.hit = hit;
@@ -601,6 +647,7 @@
       region_write = 0;
       region_clear_all = 0;
       region_set_useful = 0;
+      preference_step = 0;
       main_alloc = 0;
       ovf_alloc = 0;
       tag_maintenance = 0;
@@ -630,6 +677,18 @@
       main_right = work_record.provider == PROVIDER_MAIN && main_current && entry_way == work_record.hit_way && counters_valid &&
                    match == work_record.pick;
 
+      // Overflow preference, from a current pick and the candidate that the lookup saw
+      if (work_record.main_hit && counters_valid && entry_way == work_record.hit_way && ovf_current) begin
+        bit pick_right = match >= 0 && match == work_record.pick;
+        if (work_record.copy.ovf_replaced) begin
+          if (pick_right != ovf_correct) replaced_skips++;
+        end else if (!pick_right && ovf_correct) begin
+          preference_step = 1;
+        end else if (pick_right && !ovf_correct) begin
+          preference_step = -1;
+        end
+      end
+
       // Counters, trained only from a copy that is valid
       trained = work_record.copy.counters;
       mask = '0;
@@ -909,6 +968,12 @@
         end
       end
 
+      // L4 choice with the preference counter as it stands at the start of the cycle
+      if (stage[4].valid) begin
+        stage[4].overflow_preferred = stage[4].main_hit && preference >= 0 && stage[4].pick_sum < PREFERENCE_SUM &&
+                                      stage[4].ovf_hit && stage[4].ovf_counter >= PREFERENCE_OVF_COUNTER;
+      end
+
       // L5 region read
       if (walk_first) begin
         for (int i = 1; i < 7; i++) stage[i].flushed = 1;
@@ -969,6 +1034,15 @@
         for (int k = 0; k < 3; k++) counter_table[k][walk_index] = '0;
       end
 
+      // Preference counter at the edge of the counter writes
+      if (update_step == 2 && train && preference_step != 0) begin
+        int level = preference + preference_step;
+        if (level > PREFERENCE_MAX) level = PREFERENCE_MAX;
+        if (level < PREFERENCE_MIN) level = PREFERENCE_MIN;
+        if (level != preference) preference_changes++;
+        preference = level;
+      end
+
       // Region table writes
       if (update_step == 2 && train) begin
         if (region_set_useful) region_useful[useful_pointer] = 1;
@@ -994,6 +1068,7 @@
 
       // Walk start clears records, buffer and region table
       if (walk_first) begin
+        preference = PREFERENCE_RESET;
         for (int i = 0; i < 24; i++) entry[i].record_valid = 0;
         buffer.delete();
         for (int i = 0; i < 64; i++) begin
diff -ruN base/tb/itp_tb.sv eco_a/tb/itp_tb.sv
--- base/tb/itp_tb.sv	2026-12-22 14:09:42.196640277 +0000
+++ eco_a/tb/itp_tb.sv	2026-12-22 17:52:07.081306385 +0000
@@ -9,7 +9,7 @@
 
   localparam int SITES = 320;
   localparam int REGIONS = 40;
-  localparam longint WATCHDOG_CYCLES = 60000;
+  localparam longint WATCHDOG_CYCLES = 100000;
   localparam logic [4:0] SQUASH_INDEX = 5'd31;
 
   // Clocks
@@ -807,6 +807,8 @@
              cycle, test_name, next_id, repairs_made, squashed, model.allocation_writes, model.spills, model.dropped);
     $display("[%0d] %0d squashes freed %0d checkpoints, %0d copies moved to a new way, %0d counter copies patched, %0d victims without valid counters",
              cycle, model.squashes, model.squash_frees, model.relocations, model.counter_patches, model.blind_victims);
+    $display("[%0d] overflow preference counter changed %0d times, %0d updates with a replaced candidate left it alone",
+             cycle, model.preference_changes, model.replaced_skips);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -2345,6 +2347,453 @@
     $display("[%0d] misses filling an entry: fifth target written over slot 0 without a spill", cycle);
   endtask
 
+  // Overflow preference counter as the bench expects it, from the events it makes
+  int preference_level = -1;
+  logic [46:0] weak_pc;
+  logic [46:0] weak_alias;
+  logic [46:0] weak_target [5];
+  logic [46:0] candidate_target;
+  int strong_pattern;
+  int weak_pattern;
+  int history_now = -1;
+
+  function automatic void count_preference(int step);
+    preference_level += step;
+    if (preference_level > 7) preference_level = 7;
+    if (preference_level < -8) preference_level = -8;
+  endfunction
+
+  // Push 260 outcomes of a pattern unless they are the last ones pushed
+  task automatic use_history(int pattern);
+    if (history_now == pattern) return;
+    push_pattern(pattern, 260);
+    history_now = pattern;
+  endtask
+
+  // Push a pattern with the outcome of one age inverted, which moves only the folds longer than that age
+  task automatic flipped_history(int pattern, int age);
+    for (int i = 0; i < 260; i++) begin
+      direct_taken = ((pattern >> (i % 16)) & 1) ^ (259 - i == age);
+      direct_path = 2'(pattern >> (i % 8));
+      direct_push = 1;
+      tick();
+    end
+    ticks(2);
+    history_now = -1;
+  endtask
+
+  // One lookup and its update with the given target, taken by the core without a redirect
+  task automatic resolve(logic [46:0] pc, logic [46:0] actual);
+    int id = next_id;
+    held_lookup(pc, actual);
+    wait_prediction(id);
+    inflight[find_flight(id)].mispredict = 0;
+    inflight[find_flight(id)].due = cycle;
+    send_updates = 1;
+    delay_min = 0;
+    delay_max = 0;
+    while (inflight.size() > 0 || !model.quiet()) tick();
+  endtask
+
+  // The candidate replaces a main pick whose sum is below 2 while the counter is 0 or more
+  task automatic check_choice(prediction_t shown, string what);
+    bit weak_pick = shown.meta[31] && shown.meta[18:13] < 2 && shown.meta[20:19] >= 2;
+    bit overflow = weak_pick && preference_level >= 0;
+    if (!shown.meta[31]) fail($sformatf("preference, %s: the branch missed in the main table", what));
+    if (overflow && (shown.meta[7:6] != PROVIDER_OVF || !shown.hit || shown.target != candidate_target || shown.confidence != shown.meta[20:19])) begin
+      fail($sformatf("preference, %s: counter %0d, pick sum %0d, candidate counter %0d, expected the overflow target %h with confidence %0d, got provider %0d, hit %0d, target %h, confidence %0d",
+                     what, preference_level, shown.meta[18:13], shown.meta[20:19], candidate_target, shown.meta[20:19], shown.meta[7:6], shown.hit, shown.target, shown.confidence));
+    end
+    if (!overflow && (shown.meta[7:6] != PROVIDER_MAIN || !shown.hit || shown.target != weak_target[shown.meta[11:10]])) begin
+      fail($sformatf("preference, %s: counter %0d, pick sum %0d, candidate counter %0d, expected the main pick %h from slot %0d, got provider %0d, hit %0d, target %h",
+                     what, preference_level, shown.meta[18:13], shown.meta[20:19], weak_target[shown.meta[11:10]], shown.meta[11:10], shown.meta[7:6], shown.hit, shown.target));
+    end
+  endtask
+
+  // Lookup of the branch, squashed after its prediction so that nothing trains
+  task automatic probe(output prediction_t shown);
+    int id = next_id;
+    if (inflight.size() > 0 || !model.quiet()) fail("preference: probe with lookups or updates in flight");
+    held_lookup(weak_pc, '0);
+    wait_prediction(id);
+    shown = prediction_of[id];
+    direct_repair_checkpoint = SQUASH_INDEX;
+    direct_repair = 1;
+    tick();
+    ticks(2);
+  endtask
+
+  task automatic probe_check(string what);
+    prediction_t shown;
+    probe(shown);
+    check_choice(shown, what);
+  endtask
+
+  // Count up (candidate right, pick wrong) or down (pick right, candidate wrong)
+  task automatic preference_event(bit up);
+    int id = next_id;
+    prediction_t shown;
+    held_lookup(weak_pc, '0);
+    wait_prediction(id);
+    shown = prediction_of[id];
+    check_choice(shown, $sformatf("lookup of a count %s", up ? "up" : "down"));
+    inflight[find_flight(id)].actual = up ? candidate_target : weak_target[shown.meta[11:10]];
+    inflight[find_flight(id)].mispredict = 0;
+    inflight[find_flight(id)].due = cycle;
+    send_updates = 1;
+    delay_min = 0;
+    delay_max = 0;
+    while (inflight.size() > 0 || !model.quiet()) tick();
+    count_preference(up ? 1 : -1);
+  endtask
+
+  // Raise the candidate's counter to 3 through the alias, which misses in the main table
+  task automatic raise_candidate();
+    for (int i = 0; i < 4; i++) begin
+      resolve(weak_alias, candidate_target);
+      if (last_prediction.meta[31] || last_prediction.meta[7:6] != PROVIDER_OVF || last_prediction.predicted_target != candidate_target) begin
+        fail($sformatf("preference: the alias predicted %h from provider %0d instead of the candidate %h", last_prediction.predicted_target, last_prediction.meta[7:6], candidate_target));
+      end
+      if (last_prediction.meta[20:19] >= 2) return;
+    end
+  endtask
+
+  task automatic lower_candidate();
+    resolve(weak_alias, random_target(region_pool[39]));
+  endtask
+
+  // Ups under the weak history, downs under the strong one, where the pick is saturated
+  task automatic set_preference(int level);
+    if (preference_level < level) begin
+      use_history(weak_pattern);
+      while (preference_level < level) preference_event(1);
+    end
+    if (preference_level > level) begin
+      use_history(strong_pattern);
+      while (preference_level > level) preference_event(0);
+      raise_candidate();
+    end
+  endtask
+
+  // A counter of exactly 0 presents the candidate, and one count down brings the main pick back
+  task automatic check_zero(string what);
+    if (preference_level != 0) fail("preference: the bench did not set the counter to 0");
+    use_history(weak_pattern);
+    probe_check(what);
+    set_preference(-1);
+    use_history(weak_pattern);
+    probe_check({what, ", then one count down"});
+    $display("[%0d] preference: counter 0 kept %s", cycle, what);
+  endtask
+
+  // A counter of exactly -1 presents the main pick, and one count up brings the candidate
+  task automatic check_minus_one(string what);
+    if (preference_level != -1) fail("preference: the bench did not set the counter to -1");
+    use_history(weak_pattern);
+    probe_check(what);
+    set_preference(0);
+    use_history(weak_pattern);
+    probe_check({what, ", then one count up"});
+    $display("[%0d] preference: counter -1 %s", cycle, what);
+  endtask
+
+  // Branch W: four saturated slots under the strong history, its fifth target spilled as the candidate,
+  // and a weak history whose selector rows W has never trained
+  task automatic build_weak_branch();
+    logic [7:0] set;
+    logic [7:0] ovf_set = empty_ovf_set();
+    prediction_t shown;
+    do set = empty_set(8'h00); while (!set_empty(set ^ 8'h3B));
+    weak_pc = pc_in_sets(set, ovf_set);
+    weak_alias = alias_of(weak_pc);
+    for (int t = 0; t < 5; t++) weak_target[t] = random_target(region_pool[33 + t]);
+    candidate_target = weak_target[4];
+    strong_pattern = 16'($urandom);
+    use_history(strong_pattern);
+    spill_fifth(weak_pc, weak_target);
+    raise_candidate();
+    for (int attempt = 0; attempt < 8; attempt++) begin
+      weak_pattern = 16'($urandom);
+      use_history(weak_pattern);
+      probe(shown);
+      if (shown.meta[31] && shown.meta[18:13] == 0) break;
+    end
+    if (!shown.meta[31] || shown.meta[18:13] != 0) fail("preference: no history gave the branch a pick sum of 0");
+    check_choice(shown, "weak history found");
+    $display("[%0d] preference: branch %h with a weak pick and candidate %h", cycle, weak_pc, candidate_target);
+  endtask
+
+  // Both ends of the counter
+  task automatic preference_ends();
+    use_history(weak_pattern);
+    repeat (9) preference_event(1);
+    probe_check("nine counts up from -1");
+    set_preference(0);
+    use_history(weak_pattern);
+    probe_check("seven counts down from +7");
+    set_preference(-1);
+    use_history(weak_pattern);
+    probe_check("eight counts down from +7");
+    $display("[%0d] preference: counter held at +7", cycle);
+
+    use_history(strong_pattern);
+    repeat (10) preference_event(0);
+    raise_candidate();
+    set_preference(0);
+    use_history(weak_pattern);
+    probe_check("ten counts down and eight up from -1");
+    $display("[%0d] preference: counter held at -8", cycle);
+  endtask
+
+  // Each select condition false with the other two true, and the boundaries of each
+  task automatic preference_conditions();
+    prediction_t shown;
+    prediction_t sum_two = '0;
+    prediction_t sum_one = '0;
+    int pattern;
+    set_preference(-1);
+    use_history(weak_pattern);
+    probe(shown);
+    if (shown.meta[18:13] >= 2 || shown.meta[20:19] < 2) fail("preference: the sign case lost its weak pick or candidate");
+    check_choice(shown, "counter -1 alone");
+
+    // Pick sums of 1 and 2 from rows that one count down trained by 1, under histories that keep one or two of them
+    set_preference(4);
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      pattern = 16'($urandom);
+      use_history(pattern);
+      probe(shown);
+      if (shown.meta[18:13] != 0) continue;
+      preference_event(0);
+      raise_candidate();
+      flipped_history(pattern, 100);
+      probe(sum_two);
+      flipped_history(pattern, 40);
+      probe(sum_one);
+      if (sum_two.meta[18:13] == 2 && sum_one.meta[18:13] == 1 && sum_two.meta[11:10] == shown.meta[11:10] && sum_one.meta[11:10] == shown.meta[11:10]) break;
+    end
+    if (sum_two.meta[18:13] != 2 || sum_one.meta[18:13] != 1) fail("preference: no history gave pick sums of 2 and 1");
+    check_choice(sum_two, "pick sum 2 alone");
+    check_choice(sum_one, "pick sum 1");
+
+    // Candidate counters of 2 and 1
+    use_history(weak_pattern);
+    lower_candidate();
+    probe(shown);
+    if (shown.meta[20:19] != 2) fail($sformatf("preference: candidate counter %0d instead of 2", shown.meta[20:19]));
+    check_choice(shown, "candidate counter 2");
+    lower_candidate();
+    probe(shown);
+    if (shown.meta[20:19] != 1) fail($sformatf("preference: candidate counter %0d instead of 1", shown.meta[20:19]));
+    check_choice(shown, "candidate counter 1 alone");
+    raise_candidate();
+    $display("[%0d] preference: each select condition false alone, sums 1 and 2, candidate counters 1 and 2", cycle);
+  endtask
+
+  // A count up whose U2 meets lookups in L4: those accepted before the update see the old value
+  task automatic preference_timing();
+    int event_id;
+    int first;
+    set_preference(-1);
+    use_history(weak_pattern);
+    event_id = next_id;
+    held_lookup(weak_pc, '0);
+    wait_prediction(event_id);
+    check_choice(prediction_of[event_id], "lookup of the timed count up");
+    inflight[0].actual = candidate_target;
+    inflight[0].mispredict = 0;
+    first = next_id;
+    for (int c = -3; c <= 3; c++) begin
+      if (c == 0) direct_update = 0;
+      void'(present_lookup(weak_pc, '0));
+      tick();
+      if (direct_lookup) fail("preference: a timed lookup was refused");
+      if (c == 0 && direct_update >= 0) fail("preference: the timed update was refused");
+    end
+    for (int c = -3; c <= 3; c++) begin
+      wait_prediction(first + c + 3);
+      if (c == 0) count_preference(1);
+      check_choice(prediction_of[first + c + 3], $sformatf("lookup accepted %0d cycles after the update", c));
+    end
+    while (!model.quiet()) tick();
+    direct_repair_checkpoint = SQUASH_INDEX;
+    direct_repair = 1;
+    tick();
+    ticks(2);
+    $display("[%0d] preference: lookups from the update's cycle on saw the count up", cycle);
+  endtask
+
+  // Unrelated lookups with their updates held
+  task automatic held_others(int count);
+    for (int j = 0; j < count; j++) held_lookup(pc_in_set(empty_set(8'h00)), random_target(region_pool[38]));
+    while (!inflight[inflight.size() - 1].predicted) tick();
+  endtask
+
+  // Register-port reset, repair and squash leave the counter alone
+  task automatic preference_kept();
+    set_preference(0);
+    register_access(0, 12'h004, '0, 1);
+    check_zero("after reg_rst_n alone");
+
+    set_preference(0);
+    held_others(3);
+    direct_repair_checkpoint = inflight[0].checkpoint;
+    direct_repair = 1;
+    tick();
+    drain();
+    check_zero("after a repair");
+
+    set_preference(0);
+    held_others(3);
+    direct_repair_checkpoint = SQUASH_INDEX;
+    direct_repair = 1;
+    tick();
+    ticks(2);
+    check_zero("after a squash");
+  endtask
+
+  // Replaced candidate (review E4), and a spill beside the candidate that leaves it in place
+  task automatic preference_replaced();
+    prediction_t shown;
+    logic [46:0] spilled = random_target(region_pool[36]);
+    logic [46:0] beside = random_target(region_pool[37]);
+    int first;
+
+    // Candidate in way 0 at counter 0, way 1 free
+    set_preference(-1);
+    repeat (3) lower_candidate();
+    use_history(strong_pattern);
+    first = next_id;
+    held_lookup(weak_pc, spilled);
+    held_lookup(weak_pc, spilled);
+    wait_prediction(first + 1);
+    for (int j = 0; j < 2; j++) begin
+      if (prediction_of[first + j].meta[12] != 0 || prediction_of[first + j].meta[20:19] != 0) fail("preference: the replaced-candidate lookups did not see way 0 at counter 0");
+    end
+
+    // The first spills into way 1, which makes the new word the second record's candidate
+    drain();
+    candidate_target = spilled;
+    use_history(weak_pattern);
+    probe(shown);
+    if (shown.meta[12] != 1 || shown.meta[20:19] != 2) fail($sformatf("preference: the spilled candidate is way %0d at counter %0d instead of way 1 at 2", shown.meta[12], shown.meta[20:19]));
+    check_minus_one("after the update of a replaced candidate");
+    $display("[%0d] preference: the update of a replaced candidate left the counter alone", cycle);
+
+    // A spill into way 0 beside a stronger candidate in way 1 marks the second record too, so its count up is not made
+    set_preference(-1);
+    raise_candidate();
+    use_history(strong_pattern);
+    held_lookup(weak_pc, beside);
+    held_lookup(weak_pc, candidate_target);
+    while (!inflight[inflight.size() - 1].predicted) tick();
+    drain();
+    use_history(weak_pattern);
+    probe(shown);
+    if (shown.meta[12] != 1) fail("preference: the candidate left way 1 after a spill beside it");
+    check_minus_one("after a spill beside the candidate");
+    $display("[%0d] preference: a spill beside the candidate left the second update's count up out", cycle);
+  endtask
+
+  // Lookups of W in every cycle while a flush is written: those in L4 before the walk's first edge see the old value
+  task automatic preference_flush();
+    int first;
+    int done;
+    int guard = 0;
+    int seen_old = 0;
+    int seen_new = 0;
+    set_preference(3);
+    use_history(weak_pattern);
+    first = next_id;
+    for (int c = 0; c < 4; c++) begin
+      void'(present_lookup(weak_pc, '0));
+      tick();
+    end
+    done = registers_done;
+    register_ops.push_back('{write: 1, address: 12'h000, data: 32'h3, abandon_after: 0});
+    flush_seen = 0;
+    while (registers_done == done || model.core_busy()) begin
+      direct_pc = weak_pc;
+      direct_actual = '0;
+      direct_lookup = !flush_seen && !model.core_busy();
+      send_updates = 0;
+      tick();
+      guard++;
+      if (guard > 600) fail("preference: the flush was not acknowledged");
+    end
+    direct_lookup = 0;
+    for (int id = first; id < next_id; id++) begin
+      wait_prediction(id);
+      if (prediction_of[id].meta[7:6] == PROVIDER_OVF) begin
+        if (seen_new > 0) fail("preference: a lookup after the flush's first walk edge presented the candidate");
+        seen_old++;
+      end else if (prediction_of[id].meta[7:6] == PROVIDER_MAIN) begin
+        seen_new++;
+      end
+    end
+    if (seen_old == 0 || seen_new == 0) fail($sformatf("preference: %0d lookups in flight at the flush saw the old counter and %0d the new one", seen_old, seen_new));
+    direct_repair_checkpoint = SQUASH_INDEX;
+    direct_repair = 1;
+    tick();
+    ticks(2);
+    $display("[%0d] preference: %0d lookups at the flush saw the old counter, %0d the value -1", cycle, seen_old, seen_new);
+    preference_level = -1;
+    history_now = -1;
+    build_weak_branch();
+    check_minus_one("after a flush");
+  endtask
+
+  // Core reset in the middle of lookups of W, with a lookup in the first cycle after the walk
+  task automatic preference_reset();
+    longint high;
+    int first;
+    int presented = 0;
+    set_preference(2);
+    use_history(weak_pattern);
+    first = next_id;
+    for (int c = 0; c < 6; c++) begin
+      void'(present_lookup(weak_pc, '0));
+      tick();
+    end
+    core_reset_request = 1;
+    tick();
+    ticks(5);
+    for (int id = first; id < next_id; id++) begin
+      if (!prediction_of.exists(id)) continue;
+      presented++;
+      if (prediction_of[id].meta[7:6] != PROVIDER_OVF) fail("preference: a prediction after rst_n fell did not use the counter of its L4 cycle");
+    end
+    $display("[%0d] preference: rst_n asserted with %0d lookups of W in flight, %0d presented with the overflow target", cycle, next_id - first, presented);
+    if (presented == 0) fail("preference: no lookup of W was presented around the reset");
+    inflight.delete();
+    prediction_order.delete();
+    accept_cycles.delete();
+    direct_update = -1;
+    core_release_request = 1;
+    tick();
+    high = cycle;
+    while (cycle < high + 257) tick();
+    void'(present_lookup(pc_in_set(empty_set(8'h00)), random_target(region_pool[38])));
+    tick();
+    if (direct_lookup) fail("preference: the lookup in the first cycle after the walk was refused");
+    drain();
+    preference_level = -1;
+    history_now = -1;
+    build_weak_branch();
+    check_minus_one("after rst_n");
+  endtask
+
+  task automatic test_preference();
+    build_weak_branch();
+    preference_ends();
+    preference_conditions();
+    preference_timing();
+    preference_kept();
+    preference_replaced();
+    preference_flush();
+    preference_reset();
+  endtask
+
   task automatic test_directed();
     logic [46:0] pc;
     logic [46:0] target [5];
@@ -2357,6 +2806,9 @@
     logic [7:0] wide_set;
     logic [7:0] other_set;
 
+    // Overflow preference counter
+    test_preference();
+
     // R2: a replaced slot leaves the other three in place, in way 1
     pc = random_pc();
     occupy_ways(pc, 1);
