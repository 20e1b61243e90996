// ITP checkpoints

module itp_checkpoints
  import itp_pkg::*;
#(
  parameter int CHECKPOINTS = 20
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // Allocation and snapshot write
  input  logic lookup_accept,
  input  logic l1_valid,
  input  logic [CHECKPOINT_WIDTH-1:0] l1_index,
  input  snapshot_t l1_snapshot,

  // Repair, squash and claims by accepted updates
  input  logic repair_valid_q,
  input  logic squash_q,
  input  logic [CHECKPOINT_WIDTH-1:0] repair_index_q,
  input  logic claim_valid,
  input  logic [CHECKPOINT_WIDTH-1:0] claim_index,

  // Record write at the end of L5
  input  logic record_write,
  input  logic [CHECKPOINT_WIDTH-1:0] record_write_index,
  input  record_t record_write_data,

  // Table writes and walks
  input  patch_t patch,
  input  logic walk_active,
  input  logic walk_first,

  // Update unit
  input  logic checkpoint_free,
  input  logic [CHECKPOINT_WIDTH-1:0] checkpoint_read_index,
  input  logic [CHECKPOINTS-1:0] checkpoint_read_select,

  output logic [CHECKPOINT_WIDTH-1:0] alloc_index,
  output logic [CHECKPOINT_WIDTH-1:0] live_count,
  output logic full_next,
  output snapshot_t restore_snapshot,
  output logic restore_ok,
  output logic [CHECKPOINT_WIDTH-1:0] squash_index,
  output record_t checkpoint_read_record,
  output snapshot_t checkpoint_read_snapshot,
  output logic checkpoint_read_live
);

  localparam int LEVELS = $clog2(CHECKPOINTS);
  localparam int LEAVES = 1 << LEVELS;
  localparam int INDEX_SPACE = 1 << CHECKPOINT_WIDTH;
  localparam logic [CHECKPOINT_WIDTH-1:0] SIZE = CHECKPOINT_WIDTH'(CHECKPOINTS);
  localparam logic [CHECKPOINT_WIDTH-1:0] LAST = CHECKPOINT_WIDTH'(CHECKPOINTS - 1);

  function automatic logic [CHECKPOINT_WIDTH-1:0] next_index(input logic [CHECKPOINT_WIDTH-1:0] index);
    next_index = index == LAST ? '0 : index + 1'b1;
  endfunction

  // Count the steps from one index forward to another. The sum may wrap
  // past 31, which leaves the difference exact.
  function automatic logic [CHECKPOINT_WIDTH-1:0] distance(input logic [CHECKPOINT_WIDTH-1:0] from, input logic [CHECKPOINT_WIDTH-1:0] to);
    distance = to >= from ? to - from : to + SIZE - from;
  endfunction

  // Test whether an entry is younger than a live entry
  function automatic logic younger(input logic [CHECKPOINT_WIDTH-1:0] index, input logic [CHECKPOINT_WIDTH-1:0] entry, input logic [CHECKPOINT_WIDTH-1:0] tail);
    younger = entry < tail ? index > entry && index < tail : index > entry || index < tail;
  endfunction

  // Test whether an entry lies between two others, both included
  function automatic logic between(input logic [CHECKPOINT_WIDTH-1:0] index, input logic [CHECKPOINT_WIDTH-1:0] first, input logic [CHECKPOINT_WIDTH-1:0] last);
    between = first <= last ? index >= first && index <= last : index >= first || index <= last;
  endfunction

  logic [CHECKPOINT_WIDTH-1:0] head_q;
  logic [CHECKPOINT_WIDTH-1:0] tail_q;
  logic [CHECKPOINT_WIDTH-1:0] count_q;
  logic [CHECKPOINTS-1:0] live_q;
  logic [CHECKPOINTS-1:0] claimed_q;
  logic [CHECKPOINT_WIDTH-1:0] claim_last_q;
  logic [INDEX_SPACE-1:0] live_space;
  logic [INDEX_SPACE-1:0] claimed_space;
  logic claim_any;

  assign live_space = INDEX_SPACE'(live_q);
  assign claimed_space = INDEX_SPACE'(claimed_q);
  assign claim_any = |claimed_q;

  // Give the squash its first entry
  // Claimed entries are the oldest, so a squash frees from the entry after
  // the youngest claim, or from the head when nothing is claimed. The history
  // unit captures this index with the squash and restores from it, so a claim
  // made at the same edge is counted too.
  logic claim_ok;

  assign claim_ok = claim_valid && live_space[claim_index];
  assign squash_index = claim_ok ? next_index(claim_index) : claim_any ? next_index(claim_last_q) : head_q;

  // Cut the queue for a repair or a squash
  // A squash with claims cuts after the youngest claim, as a repair of that
  // entry would, and a squash without claims frees every entry.
  logic repair_ok;
  logic cut_valid;
  logic cut_all;
  logic [CHECKPOINT_WIDTH-1:0] cut_index;
  logic [CHECKPOINT_WIDTH-1:0] tail_repaired;
  logic squash_restore_ok;

  assign repair_ok = repair_valid_q && !squash_q && live_space[repair_index_q];
  assign cut_index = squash_q ? claim_last_q : repair_index_q;
  assign cut_valid = repair_ok || (squash_q && claim_any);
  assign cut_all = squash_q && !claim_any;
  assign tail_repaired = cut_all ? head_q : cut_valid ? next_index(cut_index) : tail_q;

  // Restore from the oldest entry that the squash frees, unless its lookup is in L1 and has no snapshot yet
  assign squash_restore_ok = !claimed_space[repair_index_q] && !(l1_valid && l1_index == repair_index_q);
  assign restore_ok = repair_valid_q && live_space[repair_index_q] && (!squash_q || squash_restore_ok);

  // Free after the repair
  logic free_ok;

  assign checkpoint_read_live = live_space[checkpoint_read_index] && !cut_all
    && !(cut_valid && younger(checkpoint_read_index, cut_index, tail_q));
  assign free_ok = checkpoint_free && checkpoint_read_live;

  // Count the entries left
  // Each case is formed straight from the registers and the two indices, so
  // that the count does not wait for the repair and free decisions.
  logic [CHECKPOINT_WIDTH-1:0] count_freed;

  always_comb begin
    case ({cut_valid, free_ok})
      2'b11: count_freed = distance(checkpoint_read_index, cut_index);
      2'b10: count_freed = distance(head_q, cut_index) + 1'b1;
      2'b01: count_freed = distance(next_index(checkpoint_read_index), tail_q);
      default: count_freed = cut_all ? '0 : count_q;
    endcase
  end

  // Allocate at the tail
  assign alloc_index = tail_repaired;
  assign live_count = count_q;
  assign full_next = lookup_accept ? count_freed == LAST : count_freed == SIZE;

  // Clear the entries that the repair and the free release
  logic [CHECKPOINTS-1:0] live_kept;
  logic [CHECKPOINTS-1:0] live_next;
  logic [CHECKPOINTS-1:0] claim_new;

  for (genvar entry = 0; entry < CHECKPOINTS; entry++) begin : g_live
    localparam logic [CHECKPOINT_WIDTH-1:0] INDEX = CHECKPOINT_WIDTH'(entry);

    assign live_kept[entry] = live_q[entry] && !cut_all && !(cut_valid && younger(INDEX, cut_index, tail_q))
      && !(free_ok && between(INDEX, head_q, checkpoint_read_index));
    assign claim_new[entry] = claim_ok && claim_index == INDEX;
  end

  assign live_next = lookup_accept ? live_kept | (CHECKPOINTS'(1) << tail_repaired) : live_kept;

  // Update the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      live_q <= '0;
      claimed_q <= '0;
      claim_last_q <= '0;
    end else begin
      if (free_ok) begin
        head_q <= next_index(checkpoint_read_index);
      end
      if (lookup_accept) begin
        tail_q <= next_index(tail_repaired);
        count_q <= count_freed + 1'b1;
      end else begin
        tail_q <= tail_repaired;
        count_q <= count_freed;
      end
      live_q <= live_next;
      claimed_q <= (claimed_q | claim_new) & live_kept;
      if (claim_ok) begin
        claim_last_q <= claim_index;
      end
    end
  end

  // Check that an accepted lookup finds a free entry
  always_ff @(posedge clk) begin
    if (!reset && lookup_accept) begin
      assert (count_freed != SIZE);
    end
  end

  // Mark records written in a walk not valid
  record_t record_written;

  always_comb begin
    record_written = record_write_data;
    if (walk_active || walk_first) begin
      record_written.record_valid = 1'b0;
    end
  end

  // Register the table writes
  // The entries take each write one edge late, to keep the patch bus off their
  // inputs, and the read for the update unit adds the write still held. A
  // write applied twice changes nothing, so the record written at L5, which
  // holds every write up to the edge before, needs no patch of its own.
  logic patch_any;
  logic patch_active_q;
  logic patch_clk;
  patch_t patch_data_q;
  patch_t patch_q;

  assign patch_any = patch_active(patch);

  always_ff @(posedge clk) begin
    if (reset) begin
      patch_active_q <= 1'b0;
    end else begin
      patch_active_q <= patch_any;
    end
  end

  itp_clock_gate u_patch_gate (
    .clk(clk),
    .enable(patch_any),
    .scan_en(scan_en),
    .gated_clk(patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    patch_data_q <= patch;
  end

  // Drop the kept writes after an edge without any
  always_comb begin
    patch_q = patch_data_q;
    patch_q.alloc_tag_valid = patch_active_q && patch_data_q.alloc_tag_valid;
    patch_q.alloc_ovf_valid = patch_active_q && patch_data_q.alloc_ovf_valid;
    patch_q.maint_tag_valid = patch_active_q && patch_data_q.maint_tag_valid;
    patch_q.maint_ovf_valid = patch_active_q && patch_data_q.maint_ovf_valid;
    patch_q.counter_valid = patch_active_q && patch_data_q.counter_valid;
  end

  // Split the record
  // The row indices lead record_t and are not stored, because each entry
  // derives them from its snapshot and main_set. The fields fixed at L5 come
  // next, and the entry state and table copies last, so each part is a slice.
  localparam int ROW_BITS = $bits(record_write_data.rows);
  localparam int STATE_BITS = $bits(record_write_data.entry_hit) + $bits(record_write_data.entry_way)
                            + $bits(record_write_data.counters_valid) + $bits(record_write_data.ovf_found)
                            + $bits(record_write_data.ovf_way) + $bits(record_write_data.counters)
                            + $bits(record_write_data.tag_word) + $bits(record_write_data.target_word)
                            + $bits(record_write_data.way_valid) + $bits(record_write_data.way_useful)
                            + $bits(record_write_data.ovf_word) + $bits(record_write_data.ovf_valid)
                            + $bits(record_write_data.ovf_counter);
  localparam int PREDICTED_BITS = $bits(record_t) - 1 - ROW_BITS - STATE_BITS;

  // Build the entries
  snapshot_t snapshots [LEAVES];
  record_t records [LEAVES];

  for (genvar entry = 0; entry < LEAVES; entry++) begin : g_entry
    if (entry < CHECKPOINTS) begin : g_live
      logic snapshot_select;
      logic snapshot_clk;
      snapshot_t snapshot_q;
      logic record_select;
      logic predicted_clk;
      logic state_clk;
      logic record_valid_q;
      logic [PREDICTED_BITS-1:0] predicted_q;
      logic [STATE_BITS-1:0] state_q;
      logic [SET_WIDTH-1:0] main_set;
      logic [2:0][SET_WIDTH-1:0] rows;
      record_t record_q;

      // Write the snapshot at the end of L1
      assign snapshot_select = l1_valid && l1_index == CHECKPOINT_WIDTH'(entry);

      itp_clock_gate u_snapshot_gate (
        .clk(clk),
        .enable(snapshot_select),
        .scan_en(scan_en),
        .gated_clk(snapshot_clk)
      );

      always_ff @(posedge snapshot_clk) begin
        snapshot_q <= l1_snapshot;
      end

      // Write the fixed fields at the end of L5
      assign record_select = record_write && record_write_index == CHECKPOINT_WIDTH'(entry);

      itp_clock_gate u_record_gate (
        .clk(clk),
        .enable(record_select),
        .scan_en(scan_en),
        .gated_clk(predicted_clk)
      );

      always_ff @(posedge predicted_clk) begin
        predicted_q <= record_written[STATE_BITS +: PREDICTED_BITS];
      end

      // Set or clear the valid bit
      always_ff @(posedge clk) begin
        if (walk_first) begin
          record_valid_q <= 1'b0;
        end else if (record_select) begin
          record_valid_q <= record_written.record_valid;
        end
      end

      // Patch the entry state and table copies a cycle after every table write
      itp_clock_gate u_state_gate (
        .clk(clk),
        .enable(record_select || patch_active_q),
        .scan_en(scan_en),
        .gated_clk(state_clk)
      );

      always_ff @(posedge state_clk) begin
        state_q <= STATE_BITS'(record_select ? record_written : patch_record(record_q, patch_q));
      end

      // Derive the selector rows from the snapshot, as the lookup's hashes did
      assign main_set = predicted_q[PREDICTED_BITS-1 -: SET_WIDTH];
      assign rows[0] = index0_hash(main_set, snapshot_q);
      assign rows[1] = index1_hash(main_set, snapshot_q);
      assign rows[2] = index2_hash(main_set, snapshot_q);

      assign record_q = {record_valid_q, rows, predicted_q, state_q};
      assign snapshots[entry] = snapshot_q;
      assign records[entry] = record_q;
    end else begin : g_pad
      assign snapshots[entry] = '0;
      assign records[entry] = '0;
    end
  end

  // Read the restore snapshot
  // Keep one mux level per index bit, because the history loop closes
  // through this read in one cycle. Both read trees are stored as heaps:
  // node n has children 2n+1 and 2n+2, and entry e is leaf LEAVES-1+e.
  localparam int NODES = 2 * LEAVES - 1;

  logic [NODES-1:0][$bits(snapshot_t)-1:0] restore_tree;

  for (genvar node = 0; node < NODES; node++) begin : g_restore
    if (node >= LEAVES - 1) begin : g_leaf
      assign restore_tree[node] = snapshots[node-LEAVES+1];
    end else begin : g_mux
      localparam int BIT = LEVELS - $clog2(node + 2);
      assign restore_tree[node] = repair_index_q[BIT] ? restore_tree[2*node+2] : restore_tree[2*node+1];
    end
  end

  assign restore_snapshot = restore_tree[0];

  // Read for the update unit through a one-hot select and an OR tree
  localparam int ENTRY_BITS = $bits(snapshot_t) + $bits(record_t);

  logic [NODES-1:0][ENTRY_BITS-1:0] read_tree;
  record_t read_record;

  for (genvar node = 0; node < NODES; node++) begin : g_read
    if (node >= LEAVES - 1 + CHECKPOINTS) begin : g_pad
      assign read_tree[node] = '0;
    end else if (node >= LEAVES - 1) begin : g_leaf
      assign read_tree[node] = checkpoint_read_select[node-LEAVES+1] ? {snapshots[node-LEAVES+1], records[node-LEAVES+1]} : '0;
    end else begin : g_or
      assign read_tree[node] = read_tree[2*node+1] | read_tree[2*node+2];
    end
  end

  assign {checkpoint_read_snapshot, read_record} = read_tree[0];

  // Add the writes that the entries have not taken yet
  assign checkpoint_read_record = patch_record(read_record, patch_q);

endmodule
