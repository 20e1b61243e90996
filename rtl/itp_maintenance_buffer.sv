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
  localparam int OVF_WIDTH = $bits(ovf_copy_t);

  // Entries stay in place, and bit j of ahead_q[i] records that entry j is older than entry i.
  // An overflow word keeps its way in bit 0 of way_q, with bit 1 clear.
  logic [MAINTENANCE_DEPTH-1:0] valid_q;
  logic [MAINTENANCE_DEPTH-1:0] ovf_q;
  logic [SET_WIDTH-1:0] set_q [MAINTENANCE_DEPTH];
  logic [1:0] way_q [MAINTENANCE_DEPTH];
  logic [DATA_WIDTH-1:0] data_q [MAINTENANCE_DEPTH];
  logic [MAINTENANCE_DEPTH-1:0] ahead_q [MAINTENANCE_DEPTH];

  logic [MAINTENANCE_DEPTH-1:0] written;
  logic [MAINTENANCE_DEPTH-1:0] remaining;
  logic [MAINTENANCE_DEPTH-1:0] replace_tag;
  logic [MAINTENANCE_DEPTH-1:0] replace_ovf;
  logic [MAINTENANCE_DEPTH-1:0] oldest_any;
  logic [MAINTENANCE_DEPTH-1:0] survivor;
  logic [MAINTENANCE_DEPTH-1:0] tag_slot;
  logic [MAINTENANCE_DEPTH-1:0] ovf_slot;

  // Compare the sets a cycle ahead. Keys stay in place and nothing is appended from U0 to U2, so the result holds.
  logic [MAINTENANCE_DEPTH-1:0] main_set_match_q;
  logic [MAINTENANCE_DEPTH-1:0] ovf_set_match_q;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      main_set_match_q[slot] <= !ovf_q[slot] && set_q[slot] == next_main_set;
      ovf_set_match_q[slot] <= ovf_q[slot] && set_q[slot] == next_ovf_set;
    end
  end

  // Pick the oldest entry whose macro has no allocation write
  // The allocation ways are steady from U2, so the three choices are formed early and the late flags only select one.
  always_comb begin
    logic [MAINTENANCE_DEPTH-1:0] tag_free;
    logic [MAINTENANCE_DEPTH-1:0] ovf_free;
    logic [MAINTENANCE_DEPTH-1:0] oldest_tag_free;
    logic [MAINTENANCE_DEPTH-1:0] oldest_ovf_free;

    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      tag_free[slot] = valid_q[slot] && !(!ovf_q[slot] && way_q[slot] == alloc_tag_way);
      ovf_free[slot] = valid_q[slot] && !(ovf_q[slot] && way_q[slot][0] == alloc_ovf_way);
    end

    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      oldest_any[slot] = valid_q[slot] && (valid_q & ahead_q[slot]) == '0;
      oldest_tag_free[slot] = tag_free[slot] && (tag_free & ahead_q[slot]) == '0;
      oldest_ovf_free[slot] = ovf_free[slot] && (ovf_free & ahead_q[slot]) == '0;
    end

    if (!write_allowed) begin
      written = '0;
    end else if (alloc_tag) begin
      written = oldest_tag_free;
    end else if (alloc_ovf) begin
      written = oldest_ovf_free;
    end else begin
      written = oldest_any;
    end
  end

  // Drive the write port
  always_comb begin
    write_valid = |written;
    write_ovf = |(written & ovf_q);
    write_set = '0;
    write_way = '0;
    write_data = '0;
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      write_set |= written[slot] ? set_q[slot] : '0;
      write_way |= written[slot] ? way_q[slot] : '0;
      write_data |= written[slot] ? data_q[slot] : '0;
    end
  end

  // Place the tag word, then the overflow word, in a vacant slot, else over the oldest remaining entry
  function automatic logic [2*MAINTENANCE_DEPTH-1:0] place(input logic [MAINTENANCE_DEPTH-1:0] present,
                                                           input logic [MAINTENANCE_DEPTH*MAINTENANCE_DEPTH-1:0] ahead,
                                                           input logic append_tag,
                                                           input logic append_ovf);
    logic [MAINTENANCE_DEPTH-1:0] vacant;
    logic [MAINTENANCE_DEPTH-1:0] oldest;
    logic [MAINTENANCE_DEPTH-1:0] second_oldest;
    logic [MAINTENANCE_DEPTH-1:0] vacant_after_tag;
    logic [MAINTENANCE_DEPTH-1:0] tag_place;
    logic [MAINTENANCE_DEPTH-1:0] ovf_place;

    vacant = ~present;
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      logic [1:0] rank;

      rank = '0;
      for (int other = 0; other < MAINTENANCE_DEPTH; other++) begin
        rank = rank + 2'(present[other] && ahead[MAINTENANCE_DEPTH*slot + other]);
      end
      oldest[slot] = present[slot] && rank == 2'd0;
      second_oldest[slot] = present[slot] && rank == 2'd1;
    end

    tag_place = '0;
    if (append_tag) begin
      tag_place = (vacant != '0) ? vacant & ~(vacant - 1'b1) : oldest;
    end

    vacant_after_tag = vacant & ~tag_place;
    ovf_place = '0;
    if (append_ovf) begin
      if (vacant_after_tag != '0) begin
        ovf_place = vacant_after_tag & ~(vacant_after_tag - 1'b1);
      end else if (append_tag && vacant == '0) begin
        ovf_place = second_oldest;
      end else begin
        ovf_place = oldest;
      end
    end

    place = {ovf_place, tag_place};
  endfunction

  // Place new words for both outcomes of this cycle's write and select late.
  // Words are added only in U2 and allocation writes fall only in U4, so the write of an adding cycle is the oldest entry.
  always_comb begin
    logic [MAINTENANCE_DEPTH-1:0] removed;
    logic [MAINTENANCE_DEPTH-1:0] tag_word_match;
    logic [MAINTENANCE_DEPTH-1:0] ovf_word_match;
    logic [MAINTENANCE_DEPTH-1:0] kept;
    logic [MAINTENANCE_DEPTH-1:0] kept_after_write;
    logic [MAINTENANCE_DEPTH*MAINTENANCE_DEPTH-1:0] ahead;
    logic [2*MAINTENANCE_DEPTH-1:0] place_without_write;
    logic [2*MAINTENANCE_DEPTH-1:0] place_with_write;

    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      removed[slot] = (remove_tag && main_set_match_q[slot] && way_q[slot] == remove_tag_way)
        || (remove_ovf && ovf_set_match_q[slot] && way_q[slot][0] == remove_ovf_way);
      tag_word_match[slot] = new_tag && main_set_match_q[slot] && way_q[slot] == new_tag_way;
      ovf_word_match[slot] = new_ovf && ovf_set_match_q[slot] && way_q[slot][0] == new_ovf_way;
      ahead[MAINTENANCE_DEPTH*slot +: MAINTENANCE_DEPTH] = ahead_q[slot];
    end

    kept = valid_q & ~removed;
    kept_after_write = kept & ~oldest_any;
    place_without_write = place(kept, ahead, new_tag && (kept & tag_word_match) == '0,
      new_ovf && (kept & ovf_word_match) == '0);
    place_with_write = place(kept_after_write, ahead, new_tag && (kept_after_write & tag_word_match) == '0,
      new_ovf && (kept_after_write & ovf_word_match) == '0);
    {ovf_slot, tag_slot} = write_allowed ? place_with_write : place_without_write;

    remaining = kept & ~written;
    replace_tag = remaining & tag_word_match;
    replace_ovf = remaining & ovf_word_match;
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
        ovf_q[slot] <= 1'b0;
        set_q[slot] <= update_main_set;
        way_q[slot] <= new_tag_way;
      end else if (ovf_slot[slot]) begin
        ovf_q[slot] <= 1'b1;
        set_q[slot] <= update_ovf_set;
        way_q[slot] <= {1'b0, new_ovf_way};
      end

      // Place before replacing, because an append into a full buffer can drop the entry that this update has just replaced
      if (tag_slot[slot]) begin
        data_q[slot] <= new_tag_word;
      end else if (ovf_slot[slot]) begin
        data_q[slot] <= DATA_WIDTH'(new_ovf_word);
      end else if (replace_tag[slot]) begin
        data_q[slot] <= new_tag_word;
      end else if (replace_ovf[slot]) begin
        data_q[slot] <= DATA_WIDTH'(new_ovf_word);
      end

      if (tag_slot[slot]) begin
        ahead_q[slot] <= survivor;
      end else if (ovf_slot[slot]) begin
        ahead_q[slot] <= survivor | tag_slot;
      end else begin
        ahead_q[slot] <= ahead_q[slot] & ~(tag_slot | ovf_slot);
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
  logic held_ovf_q;
  logic [SET_WIDTH-1:0] held_set_q;
  logic [1:0] held_way_q;
  logic [DATA_WIDTH-1:0] held_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid_q <= 1'b0;
    end else if (record_load) begin
      held_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      held_ovf_q <= write_ovf;
      held_set_q <= write_set;
      held_way_q <= write_way;
      held_data_q <= write_data;
    end
  end

  // Patch the record with the held write
  record_t loaded_record;

  always_comb begin
    patch_t held;

    held = '0;
    held.maint_tag_valid = held_valid_q && !held_ovf_q;
    held.maint_tag_set = held_set_q;
    held.maint_tag_way = held_way_q;
    held.maint_tag_word = held_data_q;
    held.maint_ovf_valid = held_valid_q && held_ovf_q;
    held.maint_ovf_set = held_set_q;
    held.maint_ovf_way = held_way_q[0];
    held.maint_ovf_word = held_data_q[OVF_WIDTH-1:0];
    loaded_record = patch_record(record, held);
  end

  // Take pending data for the two words that the update rewrites. Each word has one entry at most.
  always_comb begin
    logic [MAINTENANCE_DEPTH-1:0] tag_match;
    logic [MAINTENANCE_DEPTH-1:0] ovf_match;
    logic [DATA_WIDTH-1:0] tag_word;
    logic [DATA_WIDTH-1:0] ovf_word;

    tag_word = '0;
    ovf_word = '0;
    for (int slot = 0; slot < MAINTENANCE_DEPTH; slot++) begin
      tag_match[slot] = valid_q[slot] && main_set_match_q[slot] && way_q[slot] == record.entry_way;
      ovf_match[slot] = valid_q[slot] && ovf_set_match_q[slot] && way_q[slot][0] == record.ovf_way;
      tag_word |= tag_match[slot] ? data_q[slot] : '0;
      ovf_word |= ovf_match[slot] ? data_q[slot] : '0;
    end

    pending_record = loaded_record;
    if (tag_match != '0) begin
      pending_record.tag_word = tag_word;
    end
    if (ovf_match != '0) begin
      pending_record.ovf_word = ovf_word[OVF_WIDTH-1:0];
    end
  end

  // Check one entry per word, and no added word in a cycle with an allocation write
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((new_tag || new_ovf || remove_tag || remove_ovf) && (alloc_tag || alloc_ovf)));
      for (int first = 0; first < MAINTENANCE_DEPTH; first++) begin
        for (int second = first + 1; second < MAINTENANCE_DEPTH; second++) begin
          assert (!(valid_q[first] && valid_q[second] && ovf_q[first] == ovf_q[second]
            && set_q[first] == set_q[second] && way_q[first] == way_q[second]));
        end
      end
    end
  end

endmodule
