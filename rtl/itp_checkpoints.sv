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

  // Repair
  input  logic repair_valid_q,
  input  logic [CHECKPOINT_WIDTH-1:0] repair_index_q,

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

  output logic [CHECKPOINT_WIDTH-1:0] alloc_index,
  output logic [CHECKPOINT_WIDTH-1:0] live_count,
  output logic full_next,
  output snapshot_t restore_snapshot,
  output logic restore_ok,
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
  logic [INDEX_SPACE-1:0] live_space;

  assign live_space = INDEX_SPACE'(live_q);

  // Apply the repair
  logic [CHECKPOINT_WIDTH-1:0] tail_repaired;

  assign restore_ok = repair_valid_q && live_space[repair_index_q];
  assign tail_repaired = restore_ok ? next_index(repair_index_q) : tail_q;

  // Free after the repair
  logic free_ok;

  assign checkpoint_read_live = live_space[checkpoint_read_index] && !(restore_ok && younger(checkpoint_read_index, repair_index_q, tail_q));
  assign free_ok = checkpoint_free && checkpoint_read_live;

  // Count the entries left
  // Each case is formed straight from the registers and the two indices, so
  // that the count does not wait for the repair and free decisions.
  logic [CHECKPOINT_WIDTH-1:0] count_freed;

  always_comb begin
    case ({restore_ok, free_ok})
      2'b11: count_freed = distance(checkpoint_read_index, repair_index_q);
      2'b10: count_freed = distance(head_q, repair_index_q) + 1'b1;
      2'b01: count_freed = distance(next_index(checkpoint_read_index), tail_q);
      default: count_freed = count_q;
    endcase
  end

  // Allocate at the tail
  assign alloc_index = tail_repaired;
  assign live_count = count_q;
  assign full_next = lookup_accept ? count_freed == LAST : count_freed == SIZE;

  // Clear the entries that the repair and the free release
  logic [CHECKPOINTS-1:0] live_kept;

  for (genvar entry = 0; entry < CHECKPOINTS; entry++) begin : g_live
    localparam logic [CHECKPOINT_WIDTH-1:0] INDEX = CHECKPOINT_WIDTH'(entry);

    assign live_kept[entry] = live_q[entry] && !(restore_ok && younger(INDEX, repair_index_q, tail_q)) && !(free_ok && between(INDEX, head_q, checkpoint_read_index));
  end

  // Update the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      live_q <= '0;
    end else begin
      if (free_ok) begin
        head_q <= next_index(checkpoint_read_index);
      end
      if (lookup_accept) begin
        tail_q <= next_index(tail_repaired);
        count_q <= count_freed + 1'b1;
        live_q <= live_kept | (CHECKPOINTS'(1) << tail_repaired);
      end else begin
        tail_q <= tail_repaired;
        count_q <= count_freed;
        live_q <= live_kept;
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
  record_t written_patched;
  logic patch_any;

  always_comb begin
    record_written = record_write_data;
    if (walk_active || walk_first) begin
      record_written.record_valid = 1'b0;
    end
  end

  // Patch the written record once for all entries
  assign written_patched = patch_record(record_written, patch);

  // Detect any table write
  assign patch_any = patch.alloc_tag_valid || patch.alloc_target_valid || patch.alloc_ovf_valid || patch.maint_tag_valid || patch.maint_ovf_valid;

  // Split the record
  // The predicted fields follow record_valid in record_t and the table copies
  // come last, so each part is a slice. Only the copies take patches.
  localparam int COPY_BITS = $bits(record_write_data.tag_word) + $bits(record_write_data.target_word)
                           + $bits(record_write_data.way_valid) + $bits(record_write_data.way_useful)
                           + $bits(record_write_data.ovf_word) + $bits(record_write_data.ovf_valid)
                           + $bits(record_write_data.ovf_counter);
  localparam int PREDICTED_BITS = $bits(record_t) - 1 - COPY_BITS;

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
      logic copy_clk;
      logic record_valid_q;
      logic [PREDICTED_BITS-1:0] predicted_q;
      logic [COPY_BITS-1:0] copies_q;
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

      // Write the predicted fields at the end of L5
      assign record_select = record_write && record_write_index == CHECKPOINT_WIDTH'(entry);

      itp_clock_gate u_record_gate (
        .clk(clk),
        .enable(record_select),
        .scan_en(scan_en),
        .gated_clk(predicted_clk)
      );

      always_ff @(posedge predicted_clk) begin
        predicted_q <= record_written[COPY_BITS +: PREDICTED_BITS];
      end

      // Set or clear the valid bit
      always_ff @(posedge clk) begin
        if (walk_first) begin
          record_valid_q <= 1'b0;
        end else if (record_select) begin
          record_valid_q <= record_written.record_valid;
        end
      end

      // Patch the table copies at every table write
      itp_clock_gate u_copy_gate (
        .clk(clk),
        .enable(record_select || patch_any),
        .scan_en(scan_en),
        .gated_clk(copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copies_q <= COPY_BITS'(record_select ? written_patched : patch_record(record_q, patch));
      end

      assign record_q = {record_valid_q, predicted_q, copies_q};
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

  for (genvar node = 0; node < NODES; node++) begin : g_read
    if (node >= LEAVES - 1) begin : g_leaf
      assign read_tree[node] = checkpoint_read_index == CHECKPOINT_WIDTH'(node - LEAVES + 1) ? {snapshots[node-LEAVES+1], records[node-LEAVES+1]} : '0;
    end else begin : g_or
      assign read_tree[node] = read_tree[2*node+1] | read_tree[2*node+2];
    end
  end

  assign {checkpoint_read_snapshot, checkpoint_read_record} = read_tree[0];

endmodule
