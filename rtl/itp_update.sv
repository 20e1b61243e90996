// ITP update unit

module itp_update
  import itp_pkg::*;
#(
  parameter int CHECKPOINTS = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic update_valid,
  input  logic [PC_WIDTH-1:0] update_pc,
  input  logic [PC_WIDTH-1:0] update_target,
  input  logic update_mispredict,
  // Only the checkpoint index is used, the rest of the metadata is for the core's statistics.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] update_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic l1_valid,
  input  logic enable,
  input  logic walk_active,
  input  logic walk_first,
  input  logic walk_pending,
  input  logic ready_block_next,
  output logic [CHECKPOINT_WIDTH-1:0] checkpoint_read_index,
  output logic [CHECKPOINTS-1:0] checkpoint_read_select,
  output logic checkpoint_free,
  input  record_t checkpoint_read_record,
  input  snapshot_t checkpoint_read_snapshot,
  input  logic checkpoint_read_live,
  input  logic full_next,
  output logic [REGION_WIDTH-1:0] region_search_value,
  input  logic region_search_hit,
  input  logic [POINTER_WIDTH-1:0] region_search_index,
  input  logic [63:0] region_valid,
  input  logic [63:0] region_useful,
  input  logic update_ready,
  output logic lookup_ready_q,
  output logic update_ready_q,
  output logic [3:0] tag_write,
  output logic [3:0][SET_WIDTH-1:0] tag_write_set,
  output tag_word_t [3:0] tag_write_data,
  output logic [3:0] target_write,
  output logic [3:0][SET_WIDTH-1:0] target_write_set,
  output logic [3:0][127:0] target_write_data,
  output logic [1:0] ovf_write,
  output logic [1:0][SET_WIDTH-1:0] ovf_write_set,
  output ovf_word_t [1:0] ovf_write_data,
  output logic [2:0] counter_write,
  output logic [2:0][SET_WIDTH-1:0] counter_write_index,
  output logic [2:0][63:0] counter_write_mask,
  output logic [2:0][63:0] counter_write_data,
  output patch_t patch,
  output logic region_write,
  output logic [POINTER_WIDTH-1:0] region_write_pointer,
  output logic [REGION_WIDTH-1:0] region_write_value,
  output logic region_set_useful,
  output logic [POINTER_WIDTH-1:0] region_set_useful_pointer,
  output logic region_clear_useful,
  output logic update_idle,
  output logic hit_increment,
  output logic mispredict_increment,
  output logic [3:0] queue_count,
  output logic [2:0] buffer_count
);

  // Lowest set bit of a 64-bit vector as {found, index}, built as a tree
  function automatic logic [POINTER_WIDTH:0] first_set(input logic [63:0] vector);
    logic [63:0] found;
    logic [63:0][POINTER_WIDTH-1:0] index;

    found = vector;
    index = '0;
    for (int level = 0; level < POINTER_WIDTH; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        index[node] = found[2*node] ? index[2*node] : (index[2*node+1] | POINTER_WIDTH'(1 << level));
        found[node] = found[2*node] || found[2*node+1];
      end
    end
    first_set = {found[0], index[0]};
  endfunction

  function automatic logic [1:0] first_clear(input logic [3:0] vector);
    casez (vector)
      4'b???0: first_clear = 2'd0;
      4'b??01: first_clear = 2'd1;
      4'b?011: first_clear = 2'd2;
      default: first_clear = 2'd3;
    endcase
  endfunction

  logic u1_q;
  logic u2_q;
  logic u3_q;
  logic alloc_tag_q;
  logic alloc_ovf_q;
  logic take;

  // Update queue
  logic update_accept;
  logic queue_room_next;
  logic [PC_WIDTH-1:0] head_pc;
  logic [PC_WIDTH-1:0] head_target;
  logic head_mispredict;
  logic [CHECKPOINT_WIDTH-1:0] head_index;
  logic [CHECKPOINTS-1:0] head_select;
  logic [REGION_WIDTH-1:0] head_region;

  assign update_accept = update_valid && update_ready;

  itp_update_queue #(.CHECKPOINTS(CHECKPOINTS)) u_queue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (update_accept),
    .push_pc         (update_pc),
    .push_target     (update_target),
    .push_mispredict (update_mispredict),
    .push_index      (update_meta[CHECKPOINT_WIDTH-1:0]),
    .pop             (take),
    .head_pc         (head_pc),
    .head_target     (head_target),
    .head_mispredict (head_mispredict),
    .head_index_q    (head_index),
    .head_select_q   (head_select),
    .head_region_q   (head_region),
    .count_q         (queue_count),
    .room_next       (queue_room_next)
  );

  // U0: take the head, read and free its checkpoint, count
  assign update_idle = !(u1_q || u2_q || u3_q || alloc_tag_q || alloc_ovf_q);
  assign take = queue_count != 4'd0 && update_idle && !walk_active && !walk_pending;

  assign checkpoint_read_index = head_index;
  assign checkpoint_read_select = head_select;
  assign checkpoint_free = take;

  // Count a hit only from a live checkpoint, because a free one holds the record of an older prediction.
  assign hit_increment = take && checkpoint_read_live && checkpoint_read_record.predicted_hit;
  assign mispredict_increment = take && head_mispredict;

  // Load the working copy
  logic work_clk;
  record_t work_record_q;
  snapshot_t work_snapshot_q;
  logic [PC_WIDTH-1:0] work_pc_q;
  logic [PC_WIDTH-1:0] work_target_q;
  logic work_mispredict_q;
  logic work_live_q;
  logic work_enable_q;
  logic work_region_hit_q;
  logic [POINTER_WIDTH-1:0] work_region_index_q;

  itp_clock_gate u_work_clock_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  // Search the region table in U0. Regions change only at U2 and in a walk, so the result still holds in U1.
  assign region_search_value = head_region;

  // Load the record without this edge's writes, to keep the read path short. The buffer holds the maintenance write of this edge
  // for U1, and no allocation write can fall on it, because U0 follows U4 of the previous update by a cycle at least.
  always_ff @(posedge work_clk) begin
    work_record_q <= checkpoint_read_record;
    work_snapshot_q <= checkpoint_read_snapshot;
    work_pc_q <= head_pc;
    work_target_q <= head_target;
    work_mispredict_q <= head_mispredict;
    work_live_q <= checkpoint_read_live;
    work_enable_q <= enable;
    work_region_hit_q <= region_search_hit;
    work_region_index_q <= region_search_index;
  end

  // Hashes from the PC and the snapshot
  logic [SET_WIDTH-1:0] main_set;
  logic [MAIN_TAG_WIDTH-1:0] main_tag;
  logic [SET_WIDTH-1:0] ovf_set;
  logic [OVF_TAG_WIDTH-1:0] ovf_tag;
  logic [SIGNATURE_WIDTH-1:0] signature;
  logic [REGION_WIDTH-1:0] target_region;
  logic [OFFSET_WIDTH-1:0] target_offset;
  logic train;

  assign main_set = main_set_hash(work_pc_q);
  assign main_tag = main_tag_hash(work_pc_q);
  assign ovf_set = ovf_set_hash(work_pc_q);
  assign ovf_tag = ovf_tag_hash(work_pc_q);
  assign signature = signature_hash(work_snapshot_q);
  assign target_region = work_target_q[PC_WIDTH-1:OFFSET_WIDTH];
  assign target_offset = work_target_q[OFFSET_WIDTH-1:0];
  assign train = work_live_q && work_record_q.record_valid && work_enable_q;

  // U1: copies with the pending maintenance words
  // Only the table copies of the pending record are read, because its other fields equal the working copy.
  /* verilator lint_off UNUSEDSIGNAL */
  record_t pending_record;
  /* verilator lint_on UNUSEDSIGNAL */

  // U1: region for a new target
  logic free_found;
  logic [POINTER_WIDTH-1:0] free_pointer;
  logic spare_found;
  logic [POINTER_WIDTH-1:0] spare_pointer;
  logic [POINTER_WIDTH-1:0] round_robin_q;
  logic [POINTER_WIDTH-1:0] target_pointer;

  assign {free_found, free_pointer} = first_set(~region_valid);
  assign {spare_found, spare_pointer} = first_set(~region_useful);

  always_comb begin
    if (work_region_hit_q) begin
      target_pointer = work_region_index_q;
    end else if (free_found) begin
      target_pointer = free_pointer;
    end else if (spare_found) begin
      target_pointer = spare_pointer;
    end else begin
      target_pointer = round_robin_q;
    end
  end

  // U1: main entry and slot match
  // The entry state follows allocations since the lookup. Counters are
  // trained only while they belong to the entry, and the pick only while the
  // entry is still at the predicted way.
  tag_copy_t entry;
  logic main_current;
  logic counters_current;
  logic pick_current;
  logic [3:0] slot_match;
  logic [3:0] match_first;
  logic [3:0] pick_slot;
  logic provider_main;
  logic main_pick_right;

  assign entry = pending_record.tag_word;
  assign main_current = train && pending_record.entry_hit && entry.valid && entry.tag == main_tag;
  assign counters_current = main_current && work_record_q.counters_valid;
  assign pick_current = counters_current && work_record_q.entry_way == work_record_q.hit_way;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot_match
    assign slot_match[slot] = main_current && entry.slot_valid[slot] && work_region_hit_q
      && pending_record.target_word[slot].region == work_region_index_q
      && pending_record.target_word[slot].offset == target_offset;
  end

  assign match_first = slot_match & ~(slot_match - 4'd1);
  assign pick_slot = 4'b0001 << work_record_q.pick;
  assign provider_main = work_record_q.provider == PROVIDER_MAIN;
  assign main_pick_right = provider_main && pick_current && |(match_first & pick_slot);

  // U1: overflow candidate
  ovf_copy_t candidate;
  logic ovf_current;
  logic ovf_target_correct;
  logic ovf_right;

  assign candidate = pending_record.ovf_word;
  assign ovf_current = train && pending_record.ovf_found && candidate.valid && candidate.tag == ovf_tag;
  assign ovf_target_correct = work_region_hit_q && candidate.region == work_region_index_q && candidate.offset == target_offset;
  assign ovf_right = ovf_current && ovf_target_correct;

  // U1: victim and spill decisions
  logic [3:0][SUM_WIDTH-1:0] slot_sum;
  logic [1:0] victim;
  logic victim_spill;
  logic allocate;
  logic slot_alloc;
  logic way_alloc;
  logic spill_alloc;
  logic [1:0] new_way;
  logic spill_way;

  // Take every sum as 0 without valid counters
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot_sum
    assign slot_sum[slot] = work_record_q.counters_valid ? SUM_WIDTH'(work_record_q.counters[0][slot])
      + SUM_WIDTH'(work_record_q.counters[1][slot])
      + SUM_WIDTH'(work_record_q.counters[2][slot]) : '0;
  end

  itp_victim u_victim (
    .slot_valid (entry.slot_valid),
    .slot_sum   (slot_sum),
    .victim     (victim),
    .spill      (victim_spill)
  );

  assign allocate = train && work_mispredict_q && !(|slot_match);
  assign slot_alloc = allocate && main_current && !victim_spill;
  assign way_alloc = allocate && !main_current;
  assign spill_alloc = allocate && main_current && victim_spill && !ovf_right;

  always_comb begin
    if (!(&pending_record.way_valid)) begin
      new_way = first_clear(pending_record.way_valid);
    end else if (!(&pending_record.way_useful)) begin
      new_way = first_clear(pending_record.way_useful);
    end else begin
      new_way = main_tag[1:0];
    end
  end

  always_comb begin
    if (!pending_record.ovf_valid[0]) begin
      spill_way = 1'b0;
    end else if (!pending_record.ovf_valid[1]) begin
      spill_way = 1'b1;
    end else begin
      spill_way = pending_record.ovf_counter[1] < pending_record.ovf_counter[0];
    end
  end

  // U1: useful bits and the overflow counter
  logic [3:0] entry_useful;
  logic useful_set;
  logic [1:0] ovf_counter_new;
  ovf_copy_t ovf_word_new;

  assign entry_useful = entry.useful;
  assign useful_set = main_pick_right && !ovf_right;

  always_comb begin
    if (ovf_target_correct) begin
      ovf_counter_new = (candidate.counter == 2'd3) ? candidate.counter : candidate.counter + 2'd1;
    end else begin
      ovf_counter_new = (candidate.counter == 2'd0) ? candidate.counter : candidate.counter - 2'd1;
    end

    ovf_word_new = candidate;
    ovf_word_new.counter = ovf_counter_new;
  end

  // U1 to U2 stage, held through U4
  logic stage_clk;
  tag_copy_t stage_entry_q;
  ovf_copy_t stage_ovf_word_q;
  logic [3:0] stage_match_first_q;
  logic [3:0] stage_counter_down_q;
  logic stage_slot_alloc_q;
  logic stage_way_alloc_q;
  logic stage_spill_alloc_q;
  logic stage_tag_changed_q;
  logic stage_ovf_changed_q;
  logic stage_useful_set_q;
  logic [1:0] stage_alloc_way_q;
  logic [1:0] stage_written_slot_q;
  logic stage_spill_way_q;
  logic stage_region_alloc_q;
  logic stage_region_round_robin_q;
  logic [POINTER_WIDTH-1:0] stage_region_pointer_q;

  itp_clock_gate u_stage_clock_gate (
    .clk       (clk),
    .enable    (u1_q),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_entry_q <= entry;
    stage_ovf_word_q <= ovf_word_new;
    stage_match_first_q <= counters_current ? match_first : 4'b0000;
    stage_counter_down_q <= (provider_main && pick_current) ? pick_slot & ~match_first : 4'b0000;
    stage_slot_alloc_q <= slot_alloc;
    stage_way_alloc_q <= way_alloc;
    stage_spill_alloc_q <= spill_alloc;
    stage_tag_changed_q <= useful_set && !entry_useful[work_record_q.pick];
    // A spill over the candidate itself replaces its counter change
    stage_ovf_changed_q <= ovf_current && ovf_counter_new != candidate.counter
      && !(spill_alloc && spill_way == work_record_q.ovf_way);
    stage_useful_set_q <= useful_set;
    stage_alloc_way_q <= main_current ? work_record_q.entry_way : new_way;
    stage_written_slot_q <= main_current ? victim : 2'd0;
    stage_spill_way_q <= spill_way;
    stage_region_alloc_q <= (slot_alloc || way_alloc || spill_alloc) && !work_region_hit_q;
    stage_region_round_robin_q <= !free_found && !spare_found;
    stage_region_pointer_q <= target_pointer;
  end

  // U2: new words
  logic main_alloc;
  tag_copy_t tag_word_new;
  slot_copy_t [3:0] target_word_new;
  ovf_copy_t spill_word;

  assign main_alloc = stage_slot_alloc_q || stage_way_alloc_q;

  logic [3:0] written_slot;
  logic [3:0][SIGNATURE_WIDTH-1:0] signature_new;

  assign written_slot = 4'b0001 << stage_written_slot_q;

  for (genvar slot = 0; slot < 4; slot++) begin : g_new_slot
    assign signature_new[slot] = written_slot[slot] ? signature : stage_entry_q.signature[slot];
    assign target_word_new[slot] = written_slot[slot] ? {target_offset, stage_region_pointer_q}
      : stage_way_alloc_q ? '0 : work_record_q.target_word[slot];
  end

  always_comb begin
    if (stage_way_alloc_q) begin
      tag_word_new = '0;
      tag_word_new.valid = 1'b1;
      tag_word_new.tag = main_tag;
      tag_word_new.slot_valid = 4'b0001;
      tag_word_new.signature = (4 * SIGNATURE_WIDTH)'(signature);
    end else if (stage_slot_alloc_q) begin
      tag_word_new = stage_entry_q;
      tag_word_new.slot_valid = stage_entry_q.slot_valid | written_slot;
      tag_word_new.useful = stage_entry_q.useful & ~written_slot;
      tag_word_new.signature = signature_new;
    end else begin
      tag_word_new = stage_entry_q;
      tag_word_new.useful = stage_entry_q.useful | pick_slot;
    end
  end

  assign spill_word = {2'd1, target_offset, stage_region_pointer_q, ovf_tag, 1'b1};

  // U2: counter training values
  logic [3:0] counter_reset;
  logic [3:0] counter_slot_write;
  logic [2:0][3:0][3:0] counter_value;

  assign counter_reset = main_alloc ? written_slot : 4'b0000;
  assign counter_slot_write = stage_match_first_q | stage_counter_down_q | counter_reset;

  for (genvar table_index = 0; table_index < 3; table_index++) begin : g_counter_table
    for (genvar slot = 0; slot < 4; slot++) begin : g_counter_slot
      logic [3:0] counter;

      assign counter = work_record_q.counters[table_index][slot];

      always_comb begin
        if (counter_reset[slot]) begin
          counter_value[table_index][slot] = 4'(NEW_COUNTER);
        end else if (stage_match_first_q[slot]) begin
          counter_value[table_index][slot] = (counter == 4'd15) ? counter : counter + 4'd1;
        end else begin
          counter_value[table_index][slot] = (counter == 4'd0) ? counter : counter - 4'd1;
        end
      end
    end
  end

  // U2: counter writes through the write ports of the 1R1W macros
  logic [2:0][SET_WIDTH-1:0] counter_index;

  assign counter_index[0] = index0_hash(main_set, work_snapshot_q);
  assign counter_index[1] = index1_hash(main_set, work_snapshot_q);
  assign counter_index[2] = index2_hash(main_set, work_snapshot_q);

  logic [63:0] counter_mask;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int slot = 0; slot < 4; slot++) begin
        counter_mask[16*way+4*slot +: 4] = {4{stage_alloc_way_q == 2'(way) && counter_slot_write[slot]}};
      end
    end
  end

  for (genvar table_index = 0; table_index < 3; table_index++) begin : g_counter_write
    assign counter_write[table_index] = u2_q && |counter_slot_write;
    assign counter_write_index[table_index] = counter_index[table_index];
    assign counter_write_mask[table_index] = counter_mask;
    assign counter_write_data[table_index] = {4{counter_value[table_index]}};
  end

  // U2: region table writes
  assign region_write = u2_q && stage_region_alloc_q;
  assign region_write_pointer = stage_region_pointer_q;
  assign region_write_value = target_region;
  assign region_set_useful = u2_q && stage_useful_set_q;
  assign region_set_useful_pointer = stage_region_pointer_q;
  assign region_clear_useful = u2_q && stage_region_alloc_q && stage_region_round_robin_q;

  // Maintenance buffer
  logic maint_valid;
  logic maint_ovf;
  logic [SET_WIDTH-1:0] maint_set;
  logic [1:0] maint_way;
  logic [$bits(tag_copy_t)-1:0] maint_data;

  itp_maintenance_buffer u_maintenance_buffer (
    .clk             (clk),
    .reset           (reset),
    .clear           (walk_first),
    .write_allowed   (!l1_valid && !walk_active),
    .alloc_tag       (alloc_tag_q),
    .alloc_tag_way   (stage_alloc_way_q),
    .alloc_ovf       (alloc_ovf_q),
    .alloc_ovf_way   (stage_spill_way_q),
    .write_valid     (maint_valid),
    .write_ovf       (maint_ovf),
    .write_set       (maint_set),
    .write_way       (maint_way),
    .write_data      (maint_data),
    .remove_tag      (u2_q && main_alloc),
    .remove_tag_way  (stage_alloc_way_q),
    .remove_ovf      (u2_q && stage_spill_alloc_q),
    .remove_ovf_way  (stage_spill_way_q),
    .new_tag         (u2_q && stage_tag_changed_q),
    .new_tag_way     (work_record_q.entry_way),
    .new_tag_word    (tag_word_new),
    .new_ovf         (u2_q && stage_ovf_changed_q),
    .new_ovf_way     (work_record_q.ovf_way),
    .new_ovf_word    (stage_ovf_word_q),
    .record_load     (take),
    .record          (work_record_q),
    .update_main_set (main_set),
    .update_ovf_set  (ovf_set),
    .next_main_set   (take ? main_set_hash(head_pc) : main_set),
    .next_ovf_set    (take ? ovf_set_hash(head_pc) : ovf_set),
    .pending_record  (pending_record),
    .count           (buffer_count)
  );

  // U4: single-port macro writes, allocation or maintenance
  logic [3:0] alloc_tag_here;
  logic [3:0] maint_tag_here;
  logic [1:0] alloc_ovf_here;
  logic [1:0] maint_ovf_here;

  for (genvar way = 0; way < 4; way++) begin : g_main_write
    assign alloc_tag_here[way] = alloc_tag_q && stage_alloc_way_q == 2'(way);
    assign maint_tag_here[way] = maint_valid && !maint_ovf && maint_way == 2'(way);
    assign tag_write[way] = alloc_tag_here[way] || maint_tag_here[way];
    assign tag_write_set[way] = alloc_tag_here[way] ? main_set : maint_set;
    assign tag_write_data[way] = tag_store(alloc_tag_here[way] ? tag_word_new : tag_copy_t'(maint_data));
    assign target_write[way] = alloc_tag_here[way];
    assign target_write_set[way] = main_set;
    assign target_write_data[way] = target_store(target_word_new);
  end

  for (genvar way = 0; way < 2; way++) begin : g_ovf_write
    assign alloc_ovf_here[way] = alloc_ovf_q && stage_spill_way_q == 1'(way);
    assign maint_ovf_here[way] = maint_valid && maint_ovf && maint_way[0] == 1'(way);
    assign ovf_write[way] = alloc_ovf_here[way] || maint_ovf_here[way];
    assign ovf_write_set[way] = alloc_ovf_here[way] ? ovf_set : maint_set;
    assign ovf_write_data[way] = ovf_store(alloc_ovf_here[way] ? spill_word : ovf_copy_t'(maint_data[$bits(ovf_copy_t)-1:0]));
  end

  // Patch bus, valid in the cycle of each write
  always_comb begin
    patch.alloc_tag_valid = alloc_tag_q;
    patch.alloc_tag_set = main_set;
    patch.alloc_tag_way = stage_alloc_way_q;
    patch.alloc_tag_word = tag_word_new;
    patch.alloc_target_word = target_word_new;
    patch.alloc_ovf_valid = alloc_ovf_q;
    patch.alloc_ovf_set = ovf_set;
    patch.alloc_ovf_way = stage_spill_way_q;
    patch.alloc_ovf_word = spill_word;
    patch.maint_tag_valid = maint_valid && !maint_ovf;
    patch.maint_tag_set = maint_set;
    patch.maint_tag_way = maint_way;
    patch.maint_tag_word = maint_data;
    patch.maint_ovf_valid = maint_valid && maint_ovf;
    patch.maint_ovf_set = maint_set;
    patch.maint_ovf_way = maint_way[0];
    patch.maint_ovf_word = maint_data[$bits(ovf_copy_t)-1:0];
    patch.counter_valid = u2_q && |counter_slot_write;
    patch.counter_way = stage_alloc_way_q;
    patch.counter_slots = counter_slot_write;
    patch.counter_rows = counter_index;
    patch.counter_values = counter_value;
  end

  // Step flip-flops, ready flip-flops and the round-robin pointer
  // U4 has no flip-flop of its own, because it is the cycle of alloc_tag_q or alloc_ovf_q.
  always_ff @(posedge clk) begin
    if (reset) begin
      u1_q <= 1'b0;
      u2_q <= 1'b0;
      u3_q <= 1'b0;
      alloc_tag_q <= 1'b0;
      alloc_ovf_q <= 1'b0;
      lookup_ready_q <= 1'b0;
      update_ready_q <= 1'b0;
      round_robin_q <= '0;
    end else begin
      u1_q <= take;
      u2_q <= u1_q;
      u3_q <= u2_q && (main_alloc || stage_spill_alloc_q);
      alloc_tag_q <= u3_q && main_alloc;
      alloc_ovf_q <= u3_q && stage_spill_alloc_q;
      lookup_ready_q <= !ready_block_next && !full_next && !(u2_q && (main_alloc || stage_spill_alloc_q));
      update_ready_q <= !ready_block_next && queue_room_next;
      if (walk_first) begin
        round_robin_q <= '0;
      end else if (region_clear_useful) begin
        round_robin_q <= round_robin_q + POINTER_WIDTH'(1);
      end
    end
  end

  // Check the single-port write rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((|tag_write || |ovf_write) && l1_valid));
      assert (!((|tag_write || |ovf_write) && walk_active));
      assert ((alloc_tag_here & maint_tag_here) == 4'b0000);
      assert ((alloc_ovf_here & maint_ovf_here) == 2'b00);
      assert (!(alloc_tag_q && alloc_ovf_q));
      assert (!(take && (patch.alloc_tag_valid || patch.alloc_ovf_valid)));
    end
  end

endmodule
