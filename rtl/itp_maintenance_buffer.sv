// ITP maintenance buffer

module itp_maintenance_buffer
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic write_allowed,
  input  logic alloc_tag,
  input  logic [1:0] alloc_tag_way,
  input  logic alloc_ovf,
  input  logic alloc_ovf_way,
  output logic write_valid,
  output logic write_ovf,
  output logic [SET_WIDTH-1:0] write_set,
  output logic [1:0] write_way,
  output logic [$bits(tag_copy_t)-1:0] write_data,
  input  logic remove_tag,
  input  logic [1:0] remove_tag_way,
  input  logic remove_ovf,
  input  logic remove_ovf_way,
  input  logic new_tag,
  input  logic [1:0] new_tag_way,
  input  tag_copy_t new_tag_word,
  input  logic new_ovf,
  input  logic new_ovf_way,
  input  ovf_copy_t new_ovf_word,
  input  logic record_load,
  input  record_t record,
  input  logic [SET_WIDTH-1:0] update_main_set,
  input  logic [SET_WIDTH-1:0] update_ovf_set,
  input  logic [SET_WIDTH-1:0] next_main_set,
  input  logic [SET_WIDTH-1:0] next_ovf_set,
  output record_t pending_record,
  output logic [2:0] count
);

  localparam int DATA_WIDTH = $bits(tag_copy_t);

  // An overflow word keeps its way in bit 0, so equal keys mean the same word
  typedef struct packed {
    logic ovf;
    logic [SET_WIDTH-1:0] set;
    logic [1:0] way;
  } word_key_t;

  typedef union packed {
    tag_copy_t tag;
    struct packed {
      logic [DATA_WIDTH-$bits(ovf_copy_t)-1:0] unused;
      ovf_copy_t word;
    } ovf;
  } word_t;

  typedef struct packed {
    word_key_t key;
    word_t data;
  } entry_t;

  // Entries stay in place, and older_q[i][j] records that entry i is older than entry j
  entry_t [MAINTENANCE_DEPTH-1:0] entry_q;
  logic [MAINTENANCE_DEPTH-1:0] valid_q;
  logic [MAINTENANCE_DEPTH-1:0][MAINTENANCE_DEPTH-1:0] older_q;

  entry_t new_tag_entry;
  entry_t new_ovf_entry;
  logic [MAINTENANCE_DEPTH-1:0] written;
  logic [MAINTENANCE_DEPTH-1:0] remaining;
  logic [MAINTENANCE_DEPTH-1:0] replace_tag;
  logic [MAINTENANCE_DEPTH-1:0] replace_ovf;
  logic append_tag;
  logic append_ovf;
  logic [MAINTENANCE_DEPTH-1:0] survivor;
  logic [MAINTENANCE_DEPTH-1:0] tag_slot;
  logic [MAINTENANCE_DEPTH-1:0] ovf_slot;

  assign new_tag_entry = '{key: '{ovf: 1'b0, set: update_main_set, way: new_tag_way}, data: new_tag_word};
  assign new_ovf_entry = '{key: '{ovf: 1'b1, set: update_ovf_set, way: {1'b0, new_ovf_way}}, data: DATA_WIDTH'(new_ovf_word)};

  // Compare the sets a cycle ahead. Keys stay in place and nothing is appended from U0 to U2, so the result holds.
  logic [MAINTENANCE_DEPTH-1:0] main_set_match_q;
  logic [MAINTENANCE_DEPTH-1:0] ovf_set_match_q;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      main_set_match_q[slot] <= !entry_q[slot].key.ovf && entry_q[slot].key.set == next_main_set;
      ovf_set_match_q[slot] <= entry_q[slot].key.ovf && entry_q[slot].key.set == next_ovf_set;
    end
  end

  // Pick the oldest entry whose macro has no allocation write
  // The allocation ways are steady from U2, so the three choices are formed early and the late flags only select one.
  function automatic logic [MAINTENANCE_DEPTH-1:0] oldest_of(input logic [MAINTENANCE_DEPTH-1:0] candidates,
                                                             input logic [MAINTENANCE_DEPTH-1:0][MAINTENANCE_DEPTH-1:0] older);
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      oldest_of[slot] = candidates[slot];
      for (int other = 0; other < MAINTENANCE_DEPTH; other++) begin
        if (other != slot && candidates[other] && older[other][slot]) begin
          oldest_of[slot] = 1'b0;
        end
      end
    end
  endfunction

  always_comb begin
    logic [MAINTENANCE_DEPTH-1:0] tag_blocked;
    logic [MAINTENANCE_DEPTH-1:0] ovf_blocked;

    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      tag_blocked[slot] = !entry_q[slot].key.ovf && entry_q[slot].key.way == alloc_tag_way;
      ovf_blocked[slot] = entry_q[slot].key.ovf && entry_q[slot].key.way[0] == alloc_ovf_way;
    end

    if (!write_allowed) begin
      written = '0;
    end else if (alloc_tag) begin
      written = oldest_of(valid_q & ~tag_blocked, older_q);
    end else if (alloc_ovf) begin
      written = oldest_of(valid_q & ~ovf_blocked, older_q);
    end else begin
      written = oldest_of(valid_q, older_q);
    end
  end

  // Drive the write port
  entry_t selected;

  always_comb begin
    selected = '0;
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      selected |= written[slot] ? entry_q[slot] : '0;
    end

    write_valid = |written;
    write_ovf = selected.key.ovf;
    write_set = selected.key.set;
    write_way = selected.key.way;
    write_data = selected.data;
  end

  // Remove written and reallocated words, then match new words in place
  always_comb begin
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      remaining[slot] = valid_q[slot] && !written[slot]
        && !(remove_tag && main_set_match_q[slot] && entry_q[slot].key.way == remove_tag_way)
        && !(remove_ovf && ovf_set_match_q[slot] && entry_q[slot].key.way[0] == remove_ovf_way);
      replace_tag[slot] = remaining[slot] && new_tag && main_set_match_q[slot] && entry_q[slot].key.way == new_tag_way;
      replace_ovf[slot] = remaining[slot] && new_ovf && ovf_set_match_q[slot] && entry_q[slot].key.way[0] == new_ovf_way;
    end

    append_tag = new_tag && !(|replace_tag);
    append_ovf = new_ovf && !(|replace_ovf);
  end

  // Rank the remaining entries, 0 for the oldest
  logic [MAINTENANCE_DEPTH-1:0][1:0] rank;

  always_comb begin
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      rank[slot] = '0;
      for (int other = 0; other < MAINTENANCE_DEPTH; other++) begin
        if (other != slot && remaining[other] && older_q[other][slot]) begin
          rank[slot] = rank[slot] + 2'd1;
        end
      end
    end
  end

  // Place the tag word, then the overflow word, in a vacant slot, else over the oldest remaining entry
  always_comb begin
    logic [MAINTENANCE_DEPTH-1:0] vacant;
    logic [MAINTENANCE_DEPTH-1:0] oldest;
    logic [MAINTENANCE_DEPTH-1:0] second_oldest;
    logic [MAINTENANCE_DEPTH-1:0] vacant_after_tag;

    vacant = ~remaining;
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      oldest[slot] = remaining[slot] && rank[slot] == 2'd0;
      second_oldest[slot] = remaining[slot] && rank[slot] == 2'd1;
    end

    tag_slot = '0;
    if (append_tag) begin
      tag_slot = (vacant != '0) ? vacant & ~(vacant - 1'b1) : oldest;
    end

    vacant_after_tag = vacant & ~tag_slot;
    ovf_slot = '0;
    if (append_ovf) begin
      if (vacant_after_tag != '0) begin
        ovf_slot = vacant_after_tag & ~(vacant_after_tag - 1'b1);
      end else if (append_tag && vacant == '0) begin
        ovf_slot = second_oldest;
      end else begin
        ovf_slot = oldest;
      end
    end

    survivor = remaining & ~tag_slot & ~ovf_slot;
  end

  // Update entries and ages
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= survivor | tag_slot | ovf_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      if (tag_slot[slot]) begin
        entry_q[slot] <= new_tag_entry;
      end else if (ovf_slot[slot]) begin
        entry_q[slot] <= new_ovf_entry;
      end else if (replace_tag[slot]) begin
        entry_q[slot].data <= new_tag_entry.data;
      end else if (replace_ovf[slot]) begin
        entry_q[slot].data <= new_ovf_entry.data;
      end

      for (int other = 0; other < MAINTENANCE_DEPTH; other++) begin
        if (tag_slot[other] || ovf_slot[other]) begin
          older_q[slot][other] <= survivor[slot] || (tag_slot[slot] && ovf_slot[other]);
        end else if (tag_slot[slot] || ovf_slot[slot]) begin
          older_q[slot][other] <= 1'b0;
        end
      end
    end
  end

  // Count entries
  always_comb begin
    count = '0;
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      count = count + 3'(valid_q[slot]);
    end
  end

  // Hold the word written at the edge that loads the record, since the record was read before that write
  logic held_valid_q;
  entry_t held_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid_q <= 1'b0;
    end else if (record_load) begin
      held_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      held_q <= selected;
    end
  end

  // Patch the record with the write held from its load edge
  record_t loaded_record;

  always_comb begin
    patch_t held;

    held = '0;
    held.maint_tag_valid = held_valid_q && !held_q.key.ovf;
    held.maint_tag_set = held_q.key.set;
    held.maint_tag_way = held_q.key.way;
    held.maint_tag_word = held_q.data.tag;
    held.maint_ovf_valid = held_valid_q && held_q.key.ovf;
    held.maint_ovf_set = held_q.key.set;
    held.maint_ovf_way = held_q.key.way[0];
    held.maint_ovf_word = held_q.data.ovf.word;
    loaded_record = patch_record(record, held);
  end

  // Take pending data for the two words that the update rewrites. Each word has one entry at most.
  always_comb begin
    logic [MAINTENANCE_DEPTH-1:0] tag_match;
    logic [MAINTENANCE_DEPTH-1:0] ovf_match;
    tag_copy_t tag_word;
    ovf_copy_t ovf_word;

    tag_word = '0;
    ovf_word = '0;
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      tag_match[slot] = valid_q[slot] && main_set_match_q[slot] && entry_q[slot].key.way == record.hit_way;
      ovf_match[slot] = valid_q[slot] && ovf_set_match_q[slot] && entry_q[slot].key.way[0] == record.ovf_way;
      tag_word |= tag_match[slot] ? entry_q[slot].data.tag : '0;
      ovf_word |= ovf_match[slot] ? entry_q[slot].data.ovf.word : '0;
    end

    pending_record = loaded_record;
    if (tag_match != '0) begin
      pending_record.tag_word = tag_word;
    end
    if (ovf_match != '0) begin
      pending_record.ovf_word = ovf_word;
    end
  end

  // Check one entry per word
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int first = 0; first < MAINTENANCE_DEPTH; first++) begin
        for (int second = first + 1; second < MAINTENANCE_DEPTH; second++) begin
          assert (!(valid_q[first] && valid_q[second] && entry_q[first].key == entry_q[second].key));
        end
      end
    end
  end

endmodule
