// ITP shared types and hashes

package itp_pkg;

  // Widths
  localparam int PC_WIDTH = 47;
  localparam int REGION_WIDTH = 25;
  localparam int OFFSET_WIDTH = 22;
  localparam int POINTER_WIDTH = 6;
  localparam int SET_WIDTH = 8;
  localparam int MAIN_TAG_WIDTH = 12;
  localparam int OVF_TAG_WIDTH = 16;
  localparam int SIGNATURE_WIDTH = 10;
  localparam int SUM_WIDTH = 6;
  localparam int CHECKPOINT_WIDTH = 5;
  localparam int SPILL_THRESHOLD = 16;
  localparam int SIGNATURE_BONUS = 8;
  localparam int NEW_COUNTER = 2;
  localparam int MAINTENANCE_DEPTH = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int WALK_SETS = 256;

  // Main tag word, as stored (64 bits)
  typedef struct packed {
    logic [2:0] unused;
    logic [3:0][SIGNATURE_WIDTH-1:0] signature;
    logic [3:0] useful;
    logic [3:0] slot_valid;
    logic [MAIN_TAG_WIDTH-1:0] tag;
    logic valid;
  } tag_word_t;

  // Main tag word as copied into a record (61 bits)
  typedef struct packed {
    logic [3:0][SIGNATURE_WIDTH-1:0] signature;
    logic [3:0] useful;
    logic [3:0] slot_valid;
    logic [MAIN_TAG_WIDTH-1:0] tag;
    logic valid;
  } tag_copy_t;

  // One target slot as stored (32 bits) and as copied (28 bits)
  typedef struct packed {
    logic [3:0] unused;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [POINTER_WIDTH-1:0] region;
  } slot_word_t;

  typedef struct packed {
    logic [OFFSET_WIDTH-1:0] offset;
    logic [POINTER_WIDTH-1:0] region;
  } slot_copy_t;

  // Overflow word, as stored (64 bits) and as copied (47 bits)
  typedef struct packed {
    logic [16:0] unused;
    logic [1:0] counter;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [POINTER_WIDTH-1:0] region;
    logic [OVF_TAG_WIDTH-1:0] tag;
    logic valid;
  } ovf_word_t;

  typedef struct packed {
    logic [1:0] counter;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [POINTER_WIDTH-1:0] region;
    logic [OVF_TAG_WIDTH-1:0] tag;
    logic valid;
  } ovf_copy_t;

  // History snapshot (59 bits)
  typedef struct packed {
    logic [8:0] pointer;
    logic [15:0] path;
    logic [7:0] fold16;
    logic [7:0] fold64;
    logic [7:0] fold256;
    logic [SIGNATURE_WIDTH-1:0] fold_signature;
  } snapshot_t;

  // Provider codes
  localparam logic [1:0] PROVIDER_NONE = 2'd0;
  localparam logic [1:0] PROVIDER_MAIN = 2'd1;
  localparam logic [1:0] PROVIDER_OVF = 2'd2;

  // Checkpoint index that a repair uses for a squash
  localparam logic [CHECKPOINT_WIDTH-1:0] SQUASH_INDEX = '1;

  // Prediction record without the snapshot (366 bits)
  // The rows lead, then the fields fixed at L5, then the entry state and the
  // table copies that every write patches.
  typedef struct packed {
    logic record_valid;
    logic [2:0][SET_WIDTH-1:0] rows;
    logic [SET_WIDTH-1:0] main_set;
    logic [SET_WIDTH-1:0] ovf_set;
    logic [MAIN_TAG_WIDTH-1:0] main_tag;
    logic [OVF_TAG_WIDTH-1:0] ovf_tag;
    logic main_hit;
    logic [1:0] hit_way;
    logic [1:0] provider;
    logic [1:0] pick;
    logic predicted_hit;
    logic ovf_hit;
    logic entry_hit;
    logic [1:0] entry_way;
    logic counters_valid;
    logic ovf_found;
    logic ovf_way;
    logic [2:0][3:0][3:0] counters;
    tag_copy_t tag_word;
    slot_copy_t [3:0] target_word;
    logic [3:0] way_valid;
    logic [3:0] way_useful;
    ovf_copy_t ovf_word;
    logic [1:0] ovf_valid;
    logic [1:0][1:0] ovf_counter;
  } record_t;

  // One way's copies between L3 and L4
  typedef struct packed {
    logic entry_hit;
    logic counters_valid;
    logic [2:0][3:0][3:0] counters;
    tag_copy_t tag_word;
    slot_copy_t [3:0] target_word;
  } way_copy_t;

  // Writes that patch copies, one channel each
  // The target word of an allocation goes with its tag word, to the same set and way.
  typedef struct packed {
    logic alloc_tag_valid;
    logic [SET_WIDTH-1:0] alloc_tag_set;
    logic [1:0] alloc_tag_way;
    tag_copy_t alloc_tag_word;
    slot_copy_t [3:0] alloc_target_word;
    logic alloc_ovf_valid;
    logic [SET_WIDTH-1:0] alloc_ovf_set;
    logic alloc_ovf_way;
    ovf_copy_t alloc_ovf_word;
    logic maint_tag_valid;
    logic [SET_WIDTH-1:0] maint_tag_set;
    logic [1:0] maint_tag_way;
    tag_copy_t maint_tag_word;
    logic maint_ovf_valid;
    logic [SET_WIDTH-1:0] maint_ovf_set;
    logic maint_ovf_way;
    ovf_copy_t maint_ovf_word;
    logic counter_valid;
    logic [1:0] counter_way;
    logic [3:0] counter_slots;
    logic [2:0][SET_WIDTH-1:0] counter_rows;
    logic [2:0][3:0][3:0] counter_values;
  } patch_t;

  function automatic logic patch_active(input patch_t patch);
    patch_active = patch.alloc_tag_valid || patch.alloc_ovf_valid || patch.maint_tag_valid || patch.maint_ovf_valid || patch.counter_valid;
  endfunction

  // Copy conversions
  function automatic tag_copy_t tag_copy(input tag_word_t word);
    tag_copy = {word.signature, word.useful, word.slot_valid, word.tag, word.valid};
  endfunction

  function automatic tag_word_t tag_store(input tag_copy_t copy);
    tag_store = {3'b000, copy};
  endfunction

  function automatic slot_copy_t [3:0] target_copy(input logic [127:0] word);
    for (int slot = 0; slot < 4; slot++) begin
      target_copy[slot] = word[32*slot +: 28];
    end
  endfunction

  function automatic logic [127:0] target_store(input slot_copy_t [3:0] copy);
    for (int slot = 0; slot < 4; slot++) begin
      target_store[32*slot +: 32] = {4'b0000, copy[slot]};
    end
  endfunction

  function automatic ovf_copy_t ovf_copy(input ovf_word_t word);
    ovf_copy = {word.counter, word.offset, word.region, word.tag, word.valid};
  endfunction

  function automatic ovf_word_t ovf_store(input ovf_copy_t copy);
    ovf_store = {17'd0, copy};
  endfunction

  // PC hashes
  function automatic logic [SET_WIDTH-1:0] main_set_hash(input logic [PC_WIDTH-1:0] pc);
    main_set_hash = pc[9:2] ^ pc[17:10] ^ pc[25:18];
  endfunction

  function automatic logic [MAIN_TAG_WIDTH-1:0] main_tag_hash(input logic [PC_WIDTH-1:0] pc);
    main_tag_hash = pc[13:2] ^ pc[25:14] ^ pc[37:26] ^ {3'b000, pc[46:38]};
  endfunction

  function automatic logic [SET_WIDTH-1:0] ovf_set_hash(input logic [PC_WIDTH-1:0] pc);
    ovf_set_hash = pc[9:2] ^ pc[33:26] ^ pc[41:34];
  endfunction

  function automatic logic [OVF_TAG_WIDTH-1:0] ovf_tag_hash(input logic [PC_WIDTH-1:0] pc);
    ovf_tag_hash = pc[17:2] ^ pc[33:18] ^ {3'b000, pc[46:34]};
  endfunction

  // History hashes
  function automatic logic [SIGNATURE_WIDTH-1:0] signature_hash(input snapshot_t snapshot);
    signature_hash = snapshot.fold_signature ^ snapshot.path[9:0];
  endfunction

  function automatic logic [SET_WIDTH-1:0] index0_hash(input logic [SET_WIDTH-1:0] main_set, input snapshot_t snapshot);
    index0_hash = main_set ^ snapshot.fold16;
  endfunction

  function automatic logic [SET_WIDTH-1:0] index1_hash(input logic [SET_WIDTH-1:0] main_set, input snapshot_t snapshot);
    index1_hash = main_set ^ snapshot.fold64 ^ snapshot.path[7:0];
  endfunction

  function automatic logic [SET_WIDTH-1:0] index2_hash(input logic [SET_WIDTH-1:0] main_set, input snapshot_t snapshot);
    index2_hash = main_set ^ snapshot.fold256 ^ snapshot.path[15:8];
  endfunction

  // Apply one edge's writes to a record's entry state and copies
  function automatic record_t patch_record(input record_t record, input patch_t patch);
    logic [3:0] alloc_tag_mask;
    logic [3:0] maint_tag_mask;
    logic [1:0] alloc_ovf_mask;
    logic [1:0] maint_ovf_mask;
    logic entry_found;
    logic entry_overwritten;
    logic candidate_found;
    logic candidate_overwritten;
    logic candidate_kept;
    logic [2:0] row_match;
    logic [3:0] counter_slots;
    logic [47:0] counter_values;
    logic [47:0] counters;
    patch_record = record;

    // Select the written ways of this record's sets
    alloc_tag_mask = (patch.alloc_tag_valid && patch.alloc_tag_set == record.main_set) ? 4'b0001 << patch.alloc_tag_way : 4'b0000;
    maint_tag_mask = (patch.maint_tag_valid && patch.maint_tag_set == record.main_set) ? 4'b0001 << patch.maint_tag_way : 4'b0000;
    alloc_ovf_mask = (patch.alloc_ovf_valid && patch.alloc_ovf_set == record.ovf_set) ? 2'b01 << patch.alloc_ovf_way : 2'b00;
    maint_ovf_mask = (patch.maint_ovf_valid && patch.maint_ovf_set == record.ovf_set) ? 2'b01 << patch.maint_ovf_way : 2'b00;

    // Main tag words
    patch_record.way_valid = (record.way_valid & ~alloc_tag_mask) | (alloc_tag_mask & {4{patch.alloc_tag_word.valid}});
    patch_record.way_useful = (record.way_useful & ~alloc_tag_mask) | (alloc_tag_mask & {4{|patch.alloc_tag_word.useful}});
    patch_record.way_valid = (patch_record.way_valid & ~maint_tag_mask) | (maint_tag_mask & {4{patch.maint_tag_word.valid}});
    patch_record.way_useful = (patch_record.way_useful & ~maint_tag_mask) | (maint_tag_mask & {4{|patch.maint_tag_word.useful}});
    if (record.entry_hit && maint_tag_mask[record.entry_way]) begin
      patch_record.tag_word = patch.maint_tag_word;
    end

    // Follow the entry through allocations
    // Counters stay valid only when the entry's own way is rewritten with its own tag.
    entry_found = |alloc_tag_mask && patch.alloc_tag_word.valid && patch.alloc_tag_word.tag == record.main_tag;
    entry_overwritten = record.entry_hit && alloc_tag_mask[record.entry_way];
    if (entry_found) begin
      patch_record.entry_hit = 1'b1;
      patch_record.entry_way = patch.alloc_tag_way;
      patch_record.counters_valid = record.counters_valid && entry_overwritten;
      patch_record.tag_word = patch.alloc_tag_word;
      patch_record.target_word = patch.alloc_target_word;
    end else if (entry_overwritten) begin
      patch_record.entry_hit = 1'b0;
      patch_record.counters_valid = 1'b0;
    end

    // Counter writes to the entry's way in this record's rows
    row_match[0] = patch.counter_rows[0] == record.rows[0];
    row_match[1] = patch.counter_rows[1] == record.rows[1];
    row_match[2] = patch.counter_rows[2] == record.rows[2];
    counter_slots = patch.counter_slots;
    counter_values = patch.counter_values;
    counters = record.counters;
    for (int table_index = 0; table_index < 3; table_index++) begin
      if (patch.counter_valid && patch.counter_way == record.entry_way && row_match[table_index]) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (counter_slots[slot]) begin
            counters[16*table_index + 4*slot +: 4] = counter_values[16*table_index + 4*slot +: 4];
          end
        end
      end
    end
    patch_record.counters = counters;

    // Overflow words
    patch_record.ovf_valid = (record.ovf_valid & ~alloc_ovf_mask) | (alloc_ovf_mask & {2{patch.alloc_ovf_word.valid}});
    patch_record.ovf_valid = (patch_record.ovf_valid & ~maint_ovf_mask) | (maint_ovf_mask & {2{patch.maint_ovf_word.valid}});
    if (alloc_ovf_mask[0]) begin
      patch_record.ovf_counter[0] = patch.alloc_ovf_word.counter;
    end
    if (alloc_ovf_mask[1]) begin
      patch_record.ovf_counter[1] = patch.alloc_ovf_word.counter;
    end
    if (maint_ovf_mask[0]) begin
      patch_record.ovf_counter[0] = patch.maint_ovf_word.counter;
    end
    if (maint_ovf_mask[1]) begin
      patch_record.ovf_counter[1] = patch.maint_ovf_word.counter;
    end
    if (record.ovf_found && maint_ovf_mask[record.ovf_way]) begin
      patch_record.ovf_word = patch.maint_ovf_word;
    end

    // Follow the overflow candidate through spills
    // A candidate in the other way stays when its counter is higher, way 0 winning a tie.
    candidate_found = |alloc_ovf_mask && patch.alloc_ovf_word.valid && patch.alloc_ovf_word.tag == record.ovf_tag;
    candidate_overwritten = record.ovf_found && alloc_ovf_mask[record.ovf_way];
    candidate_kept = record.ovf_found && !candidate_overwritten
      && (patch.alloc_ovf_way ? patch_record.ovf_word.counter >= patch.alloc_ovf_word.counter
                              : patch_record.ovf_word.counter > patch.alloc_ovf_word.counter);
    if (candidate_found && !candidate_kept) begin
      patch_record.ovf_found = 1'b1;
      patch_record.ovf_way = patch.alloc_ovf_way;
      patch_record.ovf_word = patch.alloc_ovf_word;
    end else if (candidate_overwritten && !candidate_found) begin
      patch_record.ovf_found = 1'b0;
    end
  endfunction

  // Apply one edge's writes of one way to that way's L3 copies
  function automatic way_copy_t patch_way(input way_copy_t copy, input logic [1:0] way, input logic [SET_WIDTH-1:0] main_set,
                                          input logic [MAIN_TAG_WIDTH-1:0] main_tag, input logic [2:0][SET_WIDTH-1:0] rows,
                                          input patch_t patch);
    logic found;
    logic [2:0] row_match;
    logic [3:0] counter_slots;
    logic [47:0] counter_values;
    logic [47:0] counters;
    patch_way = copy;

    // Take the way's tag and target writes
    if (patch.maint_tag_valid && patch.maint_tag_set == main_set && patch.maint_tag_way == way) begin
      patch_way.tag_word = patch.maint_tag_word;
    end
    if (patch.alloc_tag_valid && patch.alloc_tag_set == main_set && patch.alloc_tag_way == way) begin
      found = patch.alloc_tag_word.valid && patch.alloc_tag_word.tag == main_tag;
      patch_way.entry_hit = found;
      patch_way.counters_valid = copy.counters_valid && found;
      patch_way.tag_word = patch.alloc_tag_word;
      patch_way.target_word = patch.alloc_target_word;
    end

    // Take the way's counter writes in the lookup's rows
    row_match[0] = patch.counter_rows[0] == rows[0];
    row_match[1] = patch.counter_rows[1] == rows[1];
    row_match[2] = patch.counter_rows[2] == rows[2];
    counter_slots = patch.counter_slots;
    counter_values = patch.counter_values;
    counters = copy.counters;
    for (int table_index = 0; table_index < 3; table_index++) begin
      if (patch.counter_valid && patch.counter_way == way && row_match[table_index]) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (counter_slots[slot]) begin
            counters[16*table_index + 4*slot +: 4] = counter_values[16*table_index + 4*slot +: 4];
          end
        end
      end
    end
    patch_way.counters = counters;
  endfunction

endpackage
