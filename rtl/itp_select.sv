// ITP select stage

module itp_select
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // L3 lookup
  input  logic l3_valid,
  input  logic [CHECKPOINT_WIDTH-1:0] l3_index,
  input  logic [SET_WIDTH-1:0] l3_main_set,
  input  logic [MAIN_TAG_WIDTH-1:0] l3_main_tag,
  input  logic [2:0][SET_WIDTH-1:0] l3_rows,
  input  logic [SET_WIDTH-1:0] l3_ovf_set,
  input  logic [OVF_TAG_WIDTH-1:0] l3_ovf_tag,
  input  logic [SIGNATURE_WIDTH-1:0] l3_signature,

  // L3 overflow words
  input  logic [63:0] l3_ovf_word [2],

  // L4 from the way scores
  input  logic [3:0] l4_way_hit,
  input  logic [3:0][3:0] l4_slot_valid,
  input  logic [3:0][3:0] l4_signature_match,
  input  logic [3:0][3:0][SUM_WIDTH-1:0] l4_sum,
  input  logic [3:0] l4_entry_hit,
  input  logic [3:0] l4_counters_valid,
  input  logic [3:0][2:0][3:0][3:0] l4_counters,
  input  slot_copy_t [3:0][3:0] l4_slot,
  input  tag_copy_t [3:0] l4_tag_copy,
  input  slot_copy_t [3:0][3:0] l4_target_copy,

  // Table writes
  input  patch_t patch,
  output patch_t patch_q,

  // L5
  output logic l5_valid,
  output logic [CHECKPOINT_WIDTH-1:0] l5_index,
  output logic [SIGNATURE_WIDTH-1:0] l5_signature,
  output logic [POINTER_WIDTH-1:0] l5_pointer,
  output logic [OFFSET_WIDTH-1:0] l5_offset,
  output logic [1:0] l5_confidence,
  output logic [SUM_WIDTH-1:0] l5_pick_sum,
  output logic [1:0] l5_ovf_counter,
  output logic l5_ovf_way,
  output record_t l5_record
);

  // Keep the previous edge's writes
  patch_t patch_data_q;
  logic patch_valid_q;
  logic patch_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      patch_valid_q <= 1'b0;
    end else begin
      patch_valid_q <= patch_active(patch);
    end
  end

  itp_clock_gate u_patch_gate (
    .clk(clk),
    .enable(patch_active(patch)),
    .scan_en(scan_en),
    .gated_clk(patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    patch_data_q <= patch;
  end

  // Keep the last counter write for two edges
  // A counter write at the edge of a lookup's L1 read is missed by the read,
  // which returns the old row, so L3 applies the counter writes of both edges
  // before. Counter writes are at least three edges apart, so one register
  // holds them.
  logic [1:0] counter_age_q;
  logic counter_clk;
  logic [1:0] counter_way_q;
  logic [3:0] counter_slots_q;
  logic [2:0][SET_WIDTH-1:0] counter_rows_q;
  logic [2:0][3:0][3:0] counter_values_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_age_q <= 2'd0;
    end else if (patch.counter_valid) begin
      counter_age_q <= 2'd1;
    end else if (counter_age_q == 2'd1) begin
      counter_age_q <= 2'd2;
    end else begin
      counter_age_q <= 2'd0;
    end
  end

  itp_clock_gate u_counter_gate (
    .clk(clk),
    .enable(patch.counter_valid),
    .scan_en(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    counter_way_q <= patch.counter_way;
    counter_slots_q <= patch.counter_slots;
    counter_rows_q <= patch.counter_rows;
    counter_values_q <= patch.counter_values;
  end

  // Drop the kept writes in a cycle after an edge without any
  always_comb begin
    patch_q = patch_data_q;
    patch_q.alloc_tag_valid = patch_valid_q && patch_data_q.alloc_tag_valid;
    patch_q.alloc_ovf_valid = patch_valid_q && patch_data_q.alloc_ovf_valid;
    patch_q.maint_tag_valid = patch_valid_q && patch_data_q.maint_tag_valid;
    patch_q.maint_ovf_valid = patch_valid_q && patch_data_q.maint_ovf_valid;
    patch_q.counter_valid = counter_age_q != 2'd0;
    patch_q.counter_way = counter_way_q;
    patch_q.counter_slots = counter_slots_q;
    patch_q.counter_rows = counter_rows_q;
    patch_q.counter_values = counter_values_q;
  end

  // Match the overflow ways
  ovf_word_t [1:0] ovf_word;
  logic [1:0] ovf_match;

  for (genvar way = 0; way < 2; way++) begin : g_ovf
    assign ovf_word[way] = l3_ovf_word[way];
    assign ovf_match[way] = ovf_word[way].valid && ovf_word[way].tag == l3_ovf_tag;
  end

  // Pick the overflow candidate, way 0 on a tie
  logic ovf_take_way1;

  assign ovf_take_way1 = ovf_match[1] && !(ovf_match[0] && ovf_word[0].counter >= ovf_word[1].counter);

  // Patch the candidate with the previous edge's writes, then this edge's
  record_t ovf_record;
  record_t ovf_record_next;

  always_comb begin
    ovf_record = '0;
    ovf_record.ovf_set = l3_ovf_set;
    ovf_record.ovf_tag = l3_ovf_tag;
    ovf_record.ovf_found = |ovf_match;
    ovf_record.ovf_way = ovf_take_way1;
    ovf_record.ovf_word = ovf_copy(ovf_word[ovf_take_way1]);
    ovf_record.ovf_valid = {ovf_word[1].valid, ovf_word[0].valid};
    ovf_record.ovf_counter = {ovf_word[1].counter, ovf_word[0].counter};
    ovf_record_next = patch_record(patch_record(ovf_record, patch_q), patch);
  end

  // Register into L4
  logic l4_valid;
  logic l4_clk;
  logic [CHECKPOINT_WIDTH-1:0] l4_index;
  logic [SET_WIDTH-1:0] l4_main_set;
  logic [MAIN_TAG_WIDTH-1:0] l4_main_tag;
  logic [2:0][SET_WIDTH-1:0] l4_rows;
  logic [SET_WIDTH-1:0] l4_ovf_set;
  logic [OVF_TAG_WIDTH-1:0] l4_ovf_tag;
  logic [SIGNATURE_WIDTH-1:0] l4_signature;
  logic l4_ovf_hit;
  logic l4_ovf_way;
  logic [POINTER_WIDTH-1:0] l4_ovf_pointer;
  logic [OFFSET_WIDTH-1:0] l4_ovf_offset;
  logic [1:0] l4_ovf_counter;
  logic l4_ovf_found;
  logic l4_ovf_found_way;
  ovf_copy_t l4_ovf_copy;
  logic [1:0] l4_ovf_valid;
  logic [1:0][1:0] l4_ovf_counters;

  always_ff @(posedge clk) begin
    if (reset) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
    end
  end

  itp_clock_gate u_l4_gate (
    .clk(clk),
    .enable(l3_valid),
    .scan_en(scan_en),
    .gated_clk(l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_index <= l3_index;
    l4_main_set <= l3_main_set;
    l4_main_tag <= l3_main_tag;
    l4_rows <= l3_rows;
    l4_ovf_set <= l3_ovf_set;
    l4_ovf_tag <= l3_ovf_tag;
    l4_signature <= l3_signature;
    l4_ovf_hit <= |ovf_match;
    l4_ovf_way <= ovf_take_way1;
    l4_ovf_pointer <= ovf_word[ovf_take_way1].region;
    l4_ovf_offset <= ovf_word[ovf_take_way1].offset;
    l4_ovf_counter <= ovf_word[ovf_take_way1].counter;
    l4_ovf_found <= ovf_record_next.ovf_found;
    l4_ovf_found_way <= ovf_record_next.ovf_way;
    l4_ovf_copy <= ovf_record_next.ovf_word;
    l4_ovf_valid <= ovf_record_next.ovf_valid;
    l4_ovf_counters <= ovf_record_next.ovf_counter;
  end

  // Find the lowest hit way
  logic main_hit;
  logic [1:0] hit_way;

  assign main_hit = |l4_way_hit;

  always_comb begin
    if (l4_way_hit[0]) begin
      hit_way = 2'd0;
    end else if (l4_way_hit[1]) begin
      hit_way = 2'd1;
    end else if (l4_way_hit[2]) begin
      hit_way = 2'd2;
    end else if (l4_way_hit[3]) begin
      hit_way = 2'd3;
    end else begin
      hit_way = 2'd0;
    end
  end

  // Pick the best valid slot in every way, the lower slot on a tie
  // Pick in all four ways before the hit way is known, so that the wide
  // hit-way select stays off the scoring path.
  logic [3:0][1:0] way_pick;
  logic [3:0][SUM_WIDTH-1:0] way_pick_sum;
  logic [3:0][1:0] way_confidence;
  slot_copy_t [3:0] way_pick_slot;

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [3:0] slot_valid;
    logic [3:0][SUM_WIDTH-1:0] sum;
    logic [3:0][SUM_WIDTH-1:0] score;
    slot_copy_t [3:0] slot;
    logic low_pick;
    logic high_pick;
    logic [SUM_WIDTH-1:0] low_score;
    logic [SUM_WIDTH-1:0] high_score;
    logic high_wins;
    logic [SUM_WIDTH-1:0] pick_score;

    assign slot_valid = l4_slot_valid[way];
    assign sum = l4_sum[way];
    assign slot = l4_slot[way];

    for (genvar index = 0; index < 4; index++) begin : g_slot
      assign score[index] = sum[index] + (l4_signature_match[way][index] ? SUM_WIDTH'(SIGNATURE_BONUS) : '0);
    end

    assign low_pick = slot_valid[1] && !(slot_valid[0] && score[0] >= score[1]);
    assign high_pick = slot_valid[3] && !(slot_valid[2] && score[2] >= score[3]);
    assign low_score = low_pick ? score[1] : score[0];
    assign high_score = high_pick ? score[3] : score[2];

    assign high_wins = |slot_valid[3:2] && !(|slot_valid[1:0] && low_score >= high_score);
    assign way_pick[way] = high_wins ? {1'b1, high_pick} : {1'b0, low_pick};
    assign pick_score = high_wins ? high_score : low_score;
    assign way_pick_sum[way] = sum[way_pick[way]];
    assign way_pick_slot[way] = slot[way_pick[way]];

    // Grade the pick
    always_comb begin
      if (pick_score >= SUM_WIDTH'(32)) begin
        way_confidence[way] = 2'd3;
      end else if (pick_score >= SUM_WIDTH'(16)) begin
        way_confidence[way] = 2'd2;
      end else if (pick_score >= SUM_WIDTH'(6)) begin
        way_confidence[way] = 2'd1;
      end else begin
        way_confidence[way] = 2'd0;
      end
    end
  end

  // Select the hit way's pick
  logic [1:0] pick;
  logic [SUM_WIDTH-1:0] pick_sum;
  logic [1:0] main_confidence;
  slot_copy_t pick_slot;

  assign pick = way_pick[hit_way];
  assign pick_sum = way_pick_sum[hit_way];
  assign main_confidence = way_confidence[hit_way];
  assign pick_slot = way_pick_slot[hit_way];

  // Choose the provider
  // Keep this choice in its own block, because ECO A adds an overflow
  // condition to it.
  logic [1:0] provider;

  always_comb begin
    if (main_hit) begin
      provider = PROVIDER_MAIN;
    end else if (l4_ovf_hit) begin
      provider = PROVIDER_OVF;
    end else begin
      provider = PROVIDER_NONE;
    end
  end

  // Set the confidence
  logic [1:0] confidence;

  always_comb begin
    case (provider)
      PROVIDER_MAIN: confidence = main_confidence;
      PROVIDER_OVF: confidence = l4_ovf_counter;
      default: confidence = 2'd0;
    endcase
  end

  // Take the provider's target
  logic [POINTER_WIDTH-1:0] pointer;
  logic [OFFSET_WIDTH-1:0] offset;

  assign pointer = provider == PROVIDER_OVF ? l4_ovf_pointer : pick_slot.region;
  assign offset = provider == PROVIDER_OVF ? l4_ovf_offset : pick_slot.offset;

  // Collect each way's valid and useful state
  logic [3:0] way_valid;
  logic [3:0] way_useful;

  for (genvar way = 0; way < 4; way++) begin : g_state
    assign way_valid[way] = l4_tag_copy[way].valid;
    assign way_useful[way] = |l4_tag_copy[way].useful;
  end

  // Find the entry as patched since the read
  // Normally this is the hit way. It differs when a write in L2 or L3 replaced
  // the hit way or allocated this lookup's tag.
  logic entry_hit;
  logic [1:0] entry_way;

  assign entry_hit = |l4_entry_hit;

  always_comb begin
    if (l4_entry_hit[0]) begin
      entry_way = 2'd0;
    end else if (l4_entry_hit[1]) begin
      entry_way = 2'd1;
    end else if (l4_entry_hit[2]) begin
      entry_way = 2'd2;
    end else if (l4_entry_hit[3]) begin
      entry_way = 2'd3;
    end else begin
      entry_way = 2'd0;
    end
  end

  // Assemble the record and patch it
  record_t record;
  record_t record_next;

  always_comb begin
    record = '0;
    record.rows = l4_rows;
    record.main_set = l4_main_set;
    record.ovf_set = l4_ovf_set;
    record.main_tag = l4_main_tag;
    record.ovf_tag = l4_ovf_tag;
    record.main_hit = main_hit;
    record.hit_way = hit_way;
    record.provider = provider;
    record.pick = pick & {2{main_hit}};
    record.ovf_hit = l4_ovf_hit;
    record.entry_hit = entry_hit;
    record.entry_way = entry_way;
    record.counters_valid = l4_counters_valid[entry_way];
    record.ovf_found = l4_ovf_found;
    record.ovf_way = l4_ovf_found_way;
    record.counters = l4_counters[entry_way];
    record.tag_word = l4_tag_copy[entry_way];
    record.target_word = l4_target_copy[entry_way];
    record.way_valid = way_valid;
    record.way_useful = way_useful;
    record.ovf_word = l4_ovf_copy;
    record.ovf_valid = l4_ovf_valid;
    record.ovf_counter = l4_ovf_counters;
    record_next = patch_record(record, patch);
  end

  // Register into L5
  logic l5_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      l5_valid <= 1'b0;
    end else begin
      l5_valid <= l4_valid;
    end
  end

  itp_clock_gate u_l5_gate (
    .clk(clk),
    .enable(l4_valid),
    .scan_en(scan_en),
    .gated_clk(l5_clk)
  );

  always_ff @(posedge l5_clk) begin
    l5_index <= l4_index;
    l5_signature <= l4_signature;
    l5_pointer <= pointer;
    l5_offset <= offset;
    l5_confidence <= confidence;
    l5_pick_sum <= main_hit ? pick_sum : '0;
    l5_ovf_counter <= l4_ovf_hit ? l4_ovf_counter : '0;
    l5_ovf_way <= l4_ovf_way;
    l5_record <= record_next;
  end

endmodule
