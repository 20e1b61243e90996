diff -ruN base/rtl/itp.sv eco_a/rtl/itp.sv
--- base/rtl/itp.sv	2026-12-23 08:31:17.409275379 +0000
+++ eco_a/rtl/itp.sv	2026-12-23 08:31:17.414475352 +0000
@@ -121,6 +121,7 @@
   logic [SUM_WIDTH-1:0] l5_pick_sum;
   logic [1:0] l5_ovf_counter;
   logic l5_ovf_way;
+  logic l5_overflow_pick;
   record_t l5_record;
 
   // Region table
@@ -168,6 +169,7 @@
   logic walk_pending;
   logic ready_block_next;
   logic core_busy;
+  logic overflow_preferred;
   logic access_valid;
   logic access_write;
   logic [11:0] access_addr;
@@ -426,6 +428,7 @@
     .l4_slot(l4_slot),
     .l4_tag_copy(l4_tag_copy),
     .l4_target_copy(l4_target_copy),
+    .overflow_preferred(overflow_preferred),
     .patch(patch),
     .patch_q(patch_q),
     .l5_valid(l5_valid),
@@ -437,6 +440,7 @@
     .l5_pick_sum(l5_pick_sum),
     .l5_ovf_counter(l5_ovf_counter),
     .l5_ovf_way(l5_ovf_way),
+    .l5_overflow_pick(l5_overflow_pick),
     .l5_record(l5_record)
   );
 
@@ -453,6 +457,7 @@
     .l5_pick_sum(l5_pick_sum),
     .l5_ovf_counter(l5_ovf_counter),
     .l5_ovf_way(l5_ovf_way),
+    .l5_overflow_pick(l5_overflow_pick),
     .l5_record(l5_record),
     .enable(enable),
     .region_read_pointer(region_read_pointer),
@@ -578,7 +583,8 @@
     .hit_increment(hit_increment),
     .mispredict_increment(mispredict_increment),
     .queue_count(queue_count),
-    .buffer_count(buffer_count)
+    .buffer_count(buffer_count),
+    .overflow_preferred(overflow_preferred)
   );
 
   // Register port
diff -ruN base/rtl/itp_checkpoints.sv eco_a/rtl/itp_checkpoints.sv
--- base/rtl/itp_checkpoints.sv	2026-12-23 08:31:17.409334549 +0000
+++ eco_a/rtl/itp_checkpoints.sv	2026-12-23 08:31:17.414747792 +0000
@@ -247,9 +247,10 @@
   end
 
   // Split the record
-  // The row indices lead record_t and are not stored, because each entry
-  // derives them from its snapshot and main_set. The fields fixed at L5 come
-  // next, and the entry state and table copies last, so each part is a slice.
+  // The row indices follow the replaced-candidate and valid bits and are not
+  // stored, because each entry derives them from its snapshot and main_set.
+  // The fields fixed at L5 come next, and the entry state and table copies
+  // last, so each part is a slice.
   localparam int ROW_BITS = $bits(record_write_data.rows);
   localparam int STATE_BITS = $bits(record_write_data.entry_hit) + $bits(record_write_data.entry_way)
                             + $bits(record_write_data.counters_valid) + $bits(record_write_data.ovf_found)
@@ -258,7 +259,7 @@
                             + $bits(record_write_data.way_valid) + $bits(record_write_data.way_useful)
                             + $bits(record_write_data.ovf_word) + $bits(record_write_data.ovf_valid)
                             + $bits(record_write_data.ovf_counter);
-  localparam int PREDICTED_BITS = $bits(record_t) - 1 - ROW_BITS - STATE_BITS;
+  localparam int PREDICTED_BITS = $bits(record_t) - 2 - ROW_BITS - STATE_BITS;
 
   // Build the entries
   snapshot_t snapshots [LEAVES];
@@ -275,6 +276,8 @@
       logic record_valid_q;
       logic [PREDICTED_BITS-1:0] predicted_q;
       logic [STATE_BITS-1:0] state_q;
+      logic ovf_replaced_q;
+      record_t record_patched;
       logic [SET_WIDTH-1:0] main_set;
       logic [2:0][SET_WIDTH-1:0] rows;
       record_t record_q;
@@ -324,8 +327,11 @@
         .gated_clk(state_clk)
       );
 
+      assign record_patched = patch_record(record_q, patch_q);
+
       always_ff @(posedge state_clk) begin
-        state_q <= STATE_BITS'(record_select ? record_written : patch_record(record_q, patch_q));
+        state_q <= STATE_BITS'(record_select ? record_written : record_patched);
+        ovf_replaced_q <= record_select ? record_written.ovf_replaced : record_patched.ovf_replaced;
       end
 
       // Derive the selector rows from the snapshot, as the lookup's hashes did
@@ -334,7 +340,7 @@
       assign rows[1] = index1_hash(main_set, snapshot_q);
       assign rows[2] = index2_hash(main_set, snapshot_q);
 
-      assign record_q = {record_valid_q, rows, predicted_q, state_q};
+      assign record_q = {ovf_replaced_q, record_valid_q, rows, predicted_q, state_q};
       assign snapshots[entry] = snapshot_q;
       assign records[entry] = record_q;
     end else begin : g_pad
diff -ruN base/rtl/itp_pkg.sv eco_a/rtl/itp_pkg.sv
--- base/rtl/itp_pkg.sv	2026-12-23 08:31:17.409563778 +0000
+++ eco_a/rtl/itp_pkg.sv	2026-12-23 08:31:17.414953056 +0000
@@ -19,6 +19,11 @@
   localparam int MAINTENANCE_DEPTH = 4;
   localparam int QUEUE_DEPTH = 8;
   localparam int WALK_SETS = 256;
+  localparam int OVERFLOW_PICK_SUM = 2;
+  localparam int OVERFLOW_PICK_COUNTER = 2;
+  localparam logic signed [3:0] PREFERENCE_RESET = -4'sd1;
+  localparam logic signed [3:0] PREFERENCE_MIN = -4'sd8;
+  localparam logic signed [3:0] PREFERENCE_MAX = 4'sd7;
 
   // Main tag word, as stored (64 bits)
   typedef struct packed {
@@ -87,10 +92,13 @@
   // Checkpoint index that a repair uses for a squash
   localparam logic [CHECKPOINT_WIDTH-1:0] SQUASH_INDEX = '1;
 
-  // Prediction record without the snapshot (366 bits)
+  // Prediction record without the snapshot (367 bits)
   // The rows lead, then the fields fixed at L5, then the entry state and the
-  // table copies that every write patches.
+  // table copies that every write patches. The replaced-candidate bit is
+  // ahead of them all, so that every other field keeps the bit positions
+  // that it has in A0's netlist.
   typedef struct packed {
+    logic ovf_replaced;
     logic record_valid;
     logic [2:0][SET_WIDTH-1:0] rows;
     logic [SET_WIDTH-1:0] main_set;
@@ -319,6 +327,11 @@
     end else if (candidate_overwritten && !candidate_found) begin
       patch_record.ovf_found = 1'b0;
     end
+
+    // Mark the candidate replaced on every spill
+    // Any spill counts, whatever its set, because a set compare in every
+    // checkpoint entry does not fit the ECO.
+    patch_record.ovf_replaced = record.ovf_replaced || patch.alloc_ovf_valid;
   endfunction
 
   // Apply one edge's writes of one way to that way's L3 copies
diff -ruN base/rtl/itp_result.sv eco_a/rtl/itp_result.sv
--- base/rtl/itp_result.sv	2026-12-23 08:31:17.409743435 +0000
+++ eco_a/rtl/itp_result.sv	2026-12-23 08:31:17.415118756 +0000
@@ -16,6 +16,7 @@
   input  logic [SUM_WIDTH-1:0] l5_pick_sum,
   input  logic [1:0] l5_ovf_counter,
   input  logic l5_ovf_way,
+  input  logic l5_overflow_pick,
   input  record_t l5_record,
 
   // Control
@@ -56,8 +57,13 @@
   assign record_write_index = l5_index;
 
   // Pack the metadata
+  // An overflow pick over a main hit reports the overflow table, while the
+  // record keeps the main provider.
+  logic [1:0] meta_provider;
   logic [31:0] meta;
 
+  assign meta_provider = l5_overflow_pick ? PROVIDER_OVF : l5_record.provider;
+
   assign meta = {
     l5_record.main_hit,
     l5_signature,
@@ -66,7 +72,7 @@
     l5_ovf_way,
     l5_record.pick,
     l5_record.hit_way,
-    l5_record.provider,
+    meta_provider,
     hit,
     l5_index
   };
diff -ruN base/rtl/itp_select.sv eco_a/rtl/itp_select.sv
--- base/rtl/itp_select.sv	2026-12-23 08:31:17.409773541 +0000
+++ eco_a/rtl/itp_select.sv	2026-12-23 08:31:17.415263537 +0000
@@ -32,6 +32,9 @@
   input  tag_copy_t [3:0] l4_tag_copy,
   input  slot_copy_t [3:0][3:0] l4_target_copy,
 
+  // Overflow preference from the update unit
+  input  logic overflow_preferred,
+
   // Table writes
   input  patch_t patch,
   output patch_t patch_q,
@@ -46,6 +49,7 @@
   output logic [SUM_WIDTH-1:0] l5_pick_sum,
   output logic [1:0] l5_ovf_counter,
   output logic l5_ovf_way,
+  output logic l5_overflow_pick,
   output record_t l5_record
 );
 
@@ -175,6 +179,7 @@
   ovf_copy_t l4_ovf_copy;
   logic [1:0] l4_ovf_valid;
   logic [1:0][1:0] l4_ovf_counters;
+  logic l4_ovf_replaced;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -209,6 +214,7 @@
     l4_ovf_copy <= ovf_record_next.ovf_word;
     l4_ovf_valid <= ovf_record_next.ovf_valid;
     l4_ovf_counters <= ovf_record_next.ovf_counter;
+    l4_ovf_replaced <= ovf_record_next.ovf_replaced;
   end
 
   // Find the lowest hit way
@@ -328,6 +334,14 @@
   assign pointer = provider == PROVIDER_OVF ? l4_ovf_pointer : pick_slot.region;
   assign offset = provider == PROVIDER_OVF ? l4_ovf_offset : pick_slot.offset;
 
+  // Prefer a trained overflow hit over a weak main pick
+  // Only the target, the confidence and the reported provider change. The
+  // record keeps the main provider, so the update trains the main entry.
+  logic overflow_pick;
+
+  assign overflow_pick = main_hit && overflow_preferred && pick_sum < SUM_WIDTH'(OVERFLOW_PICK_SUM)
+    && l4_ovf_hit && l4_ovf_counter >= 2'(OVERFLOW_PICK_COUNTER);
+
   // Collect each way's valid and useful state
   logic [3:0] way_valid;
   logic [3:0] way_useful;
@@ -388,6 +402,7 @@
     record.ovf_word = l4_ovf_copy;
     record.ovf_valid = l4_ovf_valid;
     record.ovf_counter = l4_ovf_counters;
+    record.ovf_replaced = l4_ovf_replaced;
     record_next = patch_record(record, patch);
   end
 
@@ -412,9 +427,10 @@
   always_ff @(posedge l5_clk) begin
     l5_index <= l4_index;
     l5_signature <= l4_signature;
-    l5_pointer <= pointer;
-    l5_offset <= offset;
-    l5_confidence <= confidence;
+    l5_pointer <= overflow_pick ? l4_ovf_pointer : pointer;
+    l5_offset <= overflow_pick ? l4_ovf_offset : offset;
+    l5_confidence <= overflow_pick ? l4_ovf_counter : confidence;
+    l5_overflow_pick <= overflow_pick;
     l5_pick_sum <= main_hit ? pick_sum : '0;
     l5_ovf_counter <= l4_ovf_hit ? l4_ovf_counter : '0;
     l5_ovf_way <= l4_ovf_way;
diff -ruN base/rtl/itp_update.sv eco_a/rtl/itp_update.sv
--- base/rtl/itp_update.sv	2026-12-23 08:31:17.409932558 +0000
+++ eco_a/rtl/itp_update.sv	2026-12-23 08:31:33.363191617 +0000
@@ -60,7 +60,8 @@
   output logic hit_increment,
   output logic mispredict_increment,
   output logic [3:0] queue_count,
-  output logic [2:0] buffer_count
+  output logic [2:0] buffer_count,
+  output logic overflow_preferred
 );
 
   // Lowest set bit of a 64-bit vector as {found, index}, built as a tree
@@ -478,6 +479,39 @@
   assign region_set_useful_pointer = stage_region_pointer_q;
   assign region_clear_useful = u2_q && stage_region_alloc_q && stage_region_round_robin_q;
 
+  // U2: overflow preference counter
+  // The overflow terms are formed again at U2, from the stage copy of the
+  // candidate (its fields other than the counter) and the working registers,
+  // which all hold from U1 through U4, so the new logic loads none of the U1
+  // compare nets. After a region hit, stage_region_pointer_q holds
+  // work_region_index_q. A pick that is wrong while current shows in
+  // stage_counter_down_q, and a right pick with the candidate not right in
+  // stage_useful_set_q.
+  logic preference_current;
+  logic preference_right;
+  logic preference_up;
+  logic preference_down;
+  logic signed [3:0] preference_q;
+
+  assign preference_current = train && work_record_q.ovf_found && stage_ovf_word_q.valid
+    && stage_ovf_word_q.tag == ovf_tag;
+  assign preference_right = preference_current && work_region_hit_q
+    && stage_ovf_word_q.region == stage_region_pointer_q && stage_ovf_word_q.offset == target_offset;
+  assign preference_up = u2_q && |stage_counter_down_q && preference_right && !work_record_q.ovf_replaced;
+  assign preference_down = u2_q && stage_useful_set_q && preference_current && !work_record_q.ovf_replaced;
+
+  always_ff @(posedge clk) begin
+    if (reset || walk_first) begin
+      preference_q <= PREFERENCE_RESET;
+    end else if (preference_up && preference_q != PREFERENCE_MAX) begin
+      preference_q <= preference_q + 4'sd1;
+    end else if (preference_down && preference_q != PREFERENCE_MIN) begin
+      preference_q <= preference_q - 4'sd1;
+    end
+  end
+
+  assign overflow_preferred = !preference_q[3];
+
   // Maintenance buffer
   logic maint_valid;
   logic maint_ovf;
