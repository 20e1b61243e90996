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

  // Prediction record without the snapshot (309 bits)
  typedef struct packed {
    logic record_valid;
    logic [SET_WIDTH-1:0] main_set;
    logic [SET_WIDTH-1:0] ovf_set;
    logic main_hit;
    logic [1:0] hit_way;
    logic [1:0] provider;
    logic [1:0] pick;
    logic predicted_hit;
    logic ovf_hit;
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

  // Writes that patch copies, one channel each
  typedef struct packed {
    logic alloc_tag_valid;
    logic [SET_WIDTH-1:0] alloc_tag_set;
    logic [1:0] alloc_tag_way;
    tag_copy_t alloc_tag_word;
    logic alloc_target_valid;
    logic [SET_WIDTH-1:0] alloc_target_set;
    logic [1:0] alloc_target_way;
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
  } patch_t;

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

  // Apply one edge's writes to a record's table copies
  function automatic record_t patch_record(input record_t record, input patch_t patch);
    logic [3:0] alloc_tag_mask;
    logic [3:0] maint_tag_mask;
    logic [1:0] alloc_ovf_mask;
    logic [1:0] maint_ovf_mask;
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
    if (record.main_hit && alloc_tag_mask[record.hit_way]) begin
      patch_record.tag_word = patch.alloc_tag_word;
    end
    if (record.main_hit && maint_tag_mask[record.hit_way]) begin
      patch_record.tag_word = patch.maint_tag_word;
    end

    // Main target words
    if (patch.alloc_target_valid && record.main_hit && patch.alloc_target_set == record.main_set && patch.alloc_target_way == record.hit_way) begin
      patch_record.target_word = patch.alloc_target_word;
    end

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
    if (record.ovf_hit && alloc_ovf_mask[record.ovf_way]) begin
      patch_record.ovf_word = patch.alloc_ovf_word;
    end
    if (record.ovf_hit && maint_ovf_mask[record.ovf_way]) begin
      patch_record.ovf_word = patch.maint_ovf_word;
    end
  endfunction

endpackage
