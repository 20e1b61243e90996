// ITP top level

module itp
  import itp_pkg::*;
#(
  parameter int CHECKPOINTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic lookup_valid,
  input  logic [PC_WIDTH-1:0] lookup_pc,
  output logic lookup_ready,
  output logic predict_valid,
  output logic predict_hit,
  output logic [PC_WIDTH-1:0] predict_target,
  output logic [1:0] predict_confidence,
  output logic [31:0] predict_meta,
  input  logic history_push_valid,
  input  logic history_push_taken,
  input  logic [1:0] history_push_path,
  input  logic history_repair_valid,
  input  logic [CHECKPOINT_WIDTH-1:0] history_repair_checkpoint,
  input  logic update_valid,
  input  logic [PC_WIDTH-1:0] update_pc,
  input  logic [PC_WIDTH-1:0] update_target,
  input  logic update_mispredict,
  input  logic [31:0] update_meta,
  output logic update_ready,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic scan_en,
  // The chains are stitched after placement, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // Resets
  logic reset;
  logic reset_seen;
  logic reg_reset;
  logic reg_reset_seen;

  // Lookup pipeline
  logic lookup_accept;
  logic lookup_ready_q;
  logic l1_valid;
  logic [CHECKPOINT_WIDTH-1:0] l1_index;
  snapshot_t l1_snapshot;
  logic [SET_WIDTH-1:0] l1_main_set;
  logic [SET_WIDTH-1:0] l1_index0;
  logic [SET_WIDTH-1:0] l1_index1;
  logic [SET_WIDTH-1:0] l1_index2;
  logic [SET_WIDTH-1:0] l1_ovf_set;
  logic l2_valid;
  logic l3_valid;
  logic [CHECKPOINT_WIDTH-1:0] l3_index;
  logic [SET_WIDTH-1:0] l3_main_set;
  logic [MAIN_TAG_WIDTH-1:0] l3_main_tag;
  logic [SET_WIDTH-1:0] l3_ovf_set;
  logic [OVF_TAG_WIDTH-1:0] l3_ovf_tag;
  logic [SIGNATURE_WIDTH-1:0] l3_signature;
  logic [2:0][SET_WIDTH-1:0] l3_rows;

  // History
  snapshot_t history_state;
  logic repair_valid_q;
  logic squash_q;
  logic [CHECKPOINT_WIDTH-1:0] repair_index_q;
  logic [CHECKPOINT_WIDTH-1:0] squash_index;
  snapshot_t restore_snapshot;
  logic restore_ok;

  // Table read data
  logic [63:0] l3_tag_word [4];
  logic [127:0] l3_target_word [4];
  logic [63:0] l3_counter_row [3];
  logic [63:0] l3_ovf_word [2];

  // Table writes
  logic [3:0] tag_write;
  logic [3:0][SET_WIDTH-1:0] tag_write_set;
  tag_word_t [3:0] tag_write_data;
  logic [3:0] target_write;
  logic [3:0][SET_WIDTH-1:0] target_write_set;
  logic [3:0][127:0] target_write_data;
  logic [1:0] ovf_write;
  logic [1:0][SET_WIDTH-1:0] ovf_write_set;
  ovf_word_t [1:0] ovf_write_data;
  logic [2:0] counter_write;
  logic [2:0][SET_WIDTH-1:0] counter_write_index;
  logic [2:0][63:0] counter_write_mask;
  logic [2:0][63:0] counter_write_data;
  patch_t patch;
  patch_t patch_q;

  // L4 way scores
  logic [3:0] l4_way_hit;
  logic [3:0][3:0] l4_slot_valid;
  logic [3:0][3:0] l4_signature_match;
  logic [3:0][3:0][SUM_WIDTH-1:0] l4_sum;
  logic [3:0] l4_entry_hit;
  logic [3:0] l4_counters_valid;
  logic [3:0][2:0][3:0][3:0] l4_counters;
  slot_copy_t [3:0][3:0] l4_slot;
  tag_copy_t [3:0] l4_tag_copy;
  slot_copy_t [3:0][3:0] l4_target_copy;

  // L5 selection
  logic l5_valid;
  logic [CHECKPOINT_WIDTH-1:0] l5_index;
  logic [SIGNATURE_WIDTH-1:0] l5_signature;
  logic [POINTER_WIDTH-1:0] l5_pointer;
  logic [OFFSET_WIDTH-1:0] l5_offset;
  logic [1:0] l5_confidence;
  logic [SUM_WIDTH-1:0] l5_pick_sum;
  logic [1:0] l5_ovf_counter;
  logic l5_ovf_way;
  record_t l5_record;

  // Region table
  logic [POINTER_WIDTH-1:0] region_read_pointer;
  logic [REGION_WIDTH-1:0] region_read_value;
  logic region_read_valid;
  logic [REGION_WIDTH-1:0] region_search_value;
  logic region_search_hit;
  logic [POINTER_WIDTH-1:0] region_search_index;
  logic [63:0] region_valid;
  logic [63:0] region_useful;
  logic region_write;
  logic [POINTER_WIDTH-1:0] region_write_pointer;
  logic [REGION_WIDTH-1:0] region_write_value;
  logic region_set_useful;
  logic [POINTER_WIDTH-1:0] region_set_useful_pointer;
  logic region_clear_useful;

  // Checkpoints
  logic record_write;
  logic [CHECKPOINT_WIDTH-1:0] record_write_index;
  record_t record_write_data;
  logic [CHECKPOINT_WIDTH-1:0] alloc_index;
  logic [CHECKPOINT_WIDTH-1:0] live_count;
  logic full_next;
  logic checkpoint_free;
  logic [CHECKPOINT_WIDTH-1:0] checkpoint_read_index;
  logic [CHECKPOINTS-1:0] checkpoint_read_select;
  record_t checkpoint_read_record;
  snapshot_t checkpoint_read_snapshot;
  logic checkpoint_read_live;

  // Update and registers
  logic update_accept;
  logic update_ready_q;
  logic update_idle;
  logic hit_increment;
  logic mispredict_increment;
  logic [3:0] queue_count;
  logic [2:0] buffer_count;
  logic enable;
  logic walk_active;
  logic [SET_WIDTH-1:0] walk_index;
  logic walk_first;
  logic walk_pending;
  logic ready_block_next;
  logic core_busy;
  logic access_valid;
  logic access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic reg_ack_q;

  // Reset synchronizers
  itp_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .reset_seen(reset_seen)
  );

  itp_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .reset(reg_reset),
    .reset_seen(reg_reset_seen)
  );

  // Ready outputs
  // Gate them with both synchronizer stages, so that they drop at the first edge that samples the reset low and the block accepts exactly what they show.
  assign lookup_ready = lookup_ready_q & ~reset_seen;
  assign update_ready = update_ready_q & ~reset_seen;
  assign reg_ack = reg_ack_q & ~reg_reset_seen;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Claim checkpoints for accepted updates
  assign update_accept = update_valid & update_ready;

  // Lookup front end
  itp_lookup u_lookup (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_pc(lookup_pc),
    .lookup_ready(lookup_ready),
    .alloc_index(alloc_index),
    .history_state(history_state),
    .lookup_accept(lookup_accept),
    .l1_valid(l1_valid),
    .l1_index(l1_index),
    .l1_snapshot(l1_snapshot),
    .l1_main_set(l1_main_set),
    .l1_index0(l1_index0),
    .l1_index1(l1_index1),
    .l1_index2(l1_index2),
    .l1_ovf_set(l1_ovf_set),
    .l2_valid(l2_valid),
    .l3_valid(l3_valid),
    .l3_index(l3_index),
    .l3_main_set(l3_main_set),
    .l3_main_tag(l3_main_tag),
    .l3_ovf_set(l3_ovf_set),
    .l3_ovf_tag(l3_ovf_tag),
    .l3_signature(l3_signature),
    .l3_rows(l3_rows)
  );

  // History
  itp_history u_history (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .history_push_valid(history_push_valid),
    .history_push_taken(history_push_taken),
    .history_push_path(history_push_path),
    .history_repair_valid(history_repair_valid),
    .history_repair_checkpoint(history_repair_checkpoint),
    .restore_snapshot(restore_snapshot),
    .restore_ok(restore_ok),
    .squash_index(squash_index),
    .history_state(history_state),
    .repair_valid_q(repair_valid_q),
    .squash_q(squash_q),
    .repair_index_q(repair_index_q)
  );

  // Tables
  itp_main_table u_main_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .l1_valid(l1_valid),
    .l1_main_set(l1_main_set),
    .l2_valid(l2_valid),
    .l3_tag_word(l3_tag_word),
    .l3_target_word(l3_target_word),
    .tag_write(tag_write),
    .tag_write_set(tag_write_set),
    .tag_write_data(tag_write_data),
    .target_write(target_write),
    .target_write_set(target_write_set),
    .target_write_data(target_write_data),
    .walk_active(walk_active),
    .walk_index(walk_index)
  );

  itp_selector_tables u_selector_tables (
    .clk(clk),
    .scan_en(scan_en),
    .l1_valid(l1_valid),
    .l1_index0(l1_index0),
    .l1_index1(l1_index1),
    .l1_index2(l1_index2),
    .l2_valid(l2_valid),
    .l3_counter_row(l3_counter_row),
    .counter_write(counter_write),
    .counter_write_index(counter_write_index),
    .counter_write_mask(counter_write_mask),
    .counter_write_data(counter_write_data),
    .walk_active(walk_active),
    .walk_index(walk_index)
  );

  itp_overflow_table u_overflow_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .l1_valid(l1_valid),
    .l1_ovf_set(l1_ovf_set),
    .l2_valid(l2_valid),
    .l3_ovf_word(l3_ovf_word),
    .ovf_write(ovf_write),
    .ovf_write_set(ovf_write_set),
    .ovf_write_data(ovf_write_data),
    .walk_active(walk_active),
    .walk_index(walk_index)
  );

  // Way scores, one for each way
  itp_way_score #(.WAY(0)) u_way_score0 (
    .clk(clk),
    .scan_en(scan_en),
    .l3_valid(l3_valid),
    .l3_main_set(l3_main_set),
    .l3_main_tag(l3_main_tag),
    .l3_signature(l3_signature),
    .l3_rows(l3_rows),
    .l3_tag_word(l3_tag_word[0]),
    .l3_target_word(l3_target_word[0]),
    .l3_counter_row(l3_counter_row),
    .patch(patch),
    .patch_q(patch_q),
    .l4_way_hit(l4_way_hit[0]),
    .l4_slot_valid(l4_slot_valid[0]),
    .l4_signature_match(l4_signature_match[0]),
    .l4_sum(l4_sum[0]),
    .l4_entry_hit(l4_entry_hit[0]),
    .l4_counters_valid(l4_counters_valid[0]),
    .l4_counters(l4_counters[0]),
    .l4_slot(l4_slot[0]),
    .l4_tag_copy(l4_tag_copy[0]),
    .l4_target_copy(l4_target_copy[0])
  );

  itp_way_score #(.WAY(1)) u_way_score1 (
    .clk(clk),
    .scan_en(scan_en),
    .l3_valid(l3_valid),
    .l3_main_set(l3_main_set),
    .l3_main_tag(l3_main_tag),
    .l3_signature(l3_signature),
    .l3_rows(l3_rows),
    .l3_tag_word(l3_tag_word[1]),
    .l3_target_word(l3_target_word[1]),
    .l3_counter_row(l3_counter_row),
    .patch(patch),
    .patch_q(patch_q),
    .l4_way_hit(l4_way_hit[1]),
    .l4_slot_valid(l4_slot_valid[1]),
    .l4_signature_match(l4_signature_match[1]),
    .l4_sum(l4_sum[1]),
    .l4_entry_hit(l4_entry_hit[1]),
    .l4_counters_valid(l4_counters_valid[1]),
    .l4_counters(l4_counters[1]),
    .l4_slot(l4_slot[1]),
    .l4_tag_copy(l4_tag_copy[1]),
    .l4_target_copy(l4_target_copy[1])
  );

  itp_way_score #(.WAY(2)) u_way_score2 (
    .clk(clk),
    .scan_en(scan_en),
    .l3_valid(l3_valid),
    .l3_main_set(l3_main_set),
    .l3_main_tag(l3_main_tag),
    .l3_signature(l3_signature),
    .l3_rows(l3_rows),
    .l3_tag_word(l3_tag_word[2]),
    .l3_target_word(l3_target_word[2]),
    .l3_counter_row(l3_counter_row),
    .patch(patch),
    .patch_q(patch_q),
    .l4_way_hit(l4_way_hit[2]),
    .l4_slot_valid(l4_slot_valid[2]),
    .l4_signature_match(l4_signature_match[2]),
    .l4_sum(l4_sum[2]),
    .l4_entry_hit(l4_entry_hit[2]),
    .l4_counters_valid(l4_counters_valid[2]),
    .l4_counters(l4_counters[2]),
    .l4_slot(l4_slot[2]),
    .l4_tag_copy(l4_tag_copy[2]),
    .l4_target_copy(l4_target_copy[2])
  );

  itp_way_score #(.WAY(3)) u_way_score3 (
    .clk(clk),
    .scan_en(scan_en),
    .l3_valid(l3_valid),
    .l3_main_set(l3_main_set),
    .l3_main_tag(l3_main_tag),
    .l3_signature(l3_signature),
    .l3_rows(l3_rows),
    .l3_tag_word(l3_tag_word[3]),
    .l3_target_word(l3_target_word[3]),
    .l3_counter_row(l3_counter_row),
    .patch(patch),
    .patch_q(patch_q),
    .l4_way_hit(l4_way_hit[3]),
    .l4_slot_valid(l4_slot_valid[3]),
    .l4_signature_match(l4_signature_match[3]),
    .l4_sum(l4_sum[3]),
    .l4_entry_hit(l4_entry_hit[3]),
    .l4_counters_valid(l4_counters_valid[3]),
    .l4_counters(l4_counters[3]),
    .l4_slot(l4_slot[3]),
    .l4_tag_copy(l4_tag_copy[3]),
    .l4_target_copy(l4_target_copy[3])
  );

  // Selection
  itp_select u_select (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .l3_valid(l3_valid),
    .l3_index(l3_index),
    .l3_main_set(l3_main_set),
    .l3_main_tag(l3_main_tag),
    .l3_rows(l3_rows),
    .l3_ovf_set(l3_ovf_set),
    .l3_ovf_tag(l3_ovf_tag),
    .l3_signature(l3_signature),
    .l3_ovf_word(l3_ovf_word),
    .l4_way_hit(l4_way_hit),
    .l4_slot_valid(l4_slot_valid),
    .l4_signature_match(l4_signature_match),
    .l4_sum(l4_sum),
    .l4_entry_hit(l4_entry_hit),
    .l4_counters_valid(l4_counters_valid),
    .l4_counters(l4_counters),
    .l4_slot(l4_slot),
    .l4_tag_copy(l4_tag_copy),
    .l4_target_copy(l4_target_copy),
    .patch(patch),
    .patch_q(patch_q),
    .l5_valid(l5_valid),
    .l5_index(l5_index),
    .l5_signature(l5_signature),
    .l5_pointer(l5_pointer),
    .l5_offset(l5_offset),
    .l5_confidence(l5_confidence),
    .l5_pick_sum(l5_pick_sum),
    .l5_ovf_counter(l5_ovf_counter),
    .l5_ovf_way(l5_ovf_way),
    .l5_record(l5_record)
  );

  // Result and output registers
  itp_result u_result (
    .clk(clk),
    .reset(reset),
    .l5_valid(l5_valid),
    .l5_index(l5_index),
    .l5_signature(l5_signature),
    .l5_pointer(l5_pointer),
    .l5_offset(l5_offset),
    .l5_confidence(l5_confidence),
    .l5_pick_sum(l5_pick_sum),
    .l5_ovf_counter(l5_ovf_counter),
    .l5_ovf_way(l5_ovf_way),
    .l5_record(l5_record),
    .enable(enable),
    .region_read_pointer(region_read_pointer),
    .region_read_value(region_read_value),
    .region_read_valid(region_read_valid),
    .record_write(record_write),
    .record_write_index(record_write_index),
    .record_write_data(record_write_data),
    .predict_valid(predict_valid),
    .predict_hit(predict_hit),
    .predict_target(predict_target),
    .predict_confidence(predict_confidence),
    .predict_meta(predict_meta)
  );

  // Checkpoints
  itp_checkpoints #(.CHECKPOINTS(CHECKPOINTS)) u_checkpoints (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_accept(lookup_accept),
    .l1_valid(l1_valid),
    .l1_index(l1_index),
    .l1_snapshot(l1_snapshot),
    .repair_valid_q(repair_valid_q),
    .squash_q(squash_q),
    .repair_index_q(repair_index_q),
    .claim_valid(update_accept),
    .claim_index(update_meta[CHECKPOINT_WIDTH-1:0]),
    .record_write(record_write),
    .record_write_index(record_write_index),
    .record_write_data(record_write_data),
    .patch(patch),
    .walk_active(walk_active),
    .walk_first(walk_first),
    .checkpoint_free(checkpoint_free),
    .checkpoint_read_index(checkpoint_read_index),
    .checkpoint_read_select(checkpoint_read_select),
    .alloc_index(alloc_index),
    .live_count(live_count),
    .full_next(full_next),
    .restore_snapshot(restore_snapshot),
    .restore_ok(restore_ok),
    .squash_index(squash_index),
    .checkpoint_read_record(checkpoint_read_record),
    .checkpoint_read_snapshot(checkpoint_read_snapshot),
    .checkpoint_read_live(checkpoint_read_live)
  );

  // Region table
  itp_region_table u_region_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .region_read_pointer(region_read_pointer),
    .region_read_value(region_read_value),
    .region_read_valid(region_read_valid),
    .region_search_value(region_search_value),
    .region_search_hit(region_search_hit),
    .region_search_index(region_search_index),
    .region_valid(region_valid),
    .region_useful(region_useful),
    .region_write(region_write),
    .region_write_pointer(region_write_pointer),
    .region_write_value(region_write_value),
    .region_set_useful(region_set_useful),
    .region_set_useful_pointer(region_set_useful_pointer),
    .region_clear_useful(region_clear_useful),
    .walk_first(walk_first)
  );

  // Update unit
  itp_update #(.CHECKPOINTS(CHECKPOINTS)) u_update (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_pc(update_pc),
    .update_target(update_target),
    .update_mispredict(update_mispredict),
    .update_meta(update_meta),
    .l1_valid(l1_valid),
    .enable(enable),
    .walk_active(walk_active),
    .walk_first(walk_first),
    .walk_pending(walk_pending),
    .ready_block_next(ready_block_next),
    .checkpoint_read_index(checkpoint_read_index),
    .checkpoint_read_select(checkpoint_read_select),
    .checkpoint_free(checkpoint_free),
    .checkpoint_read_record(checkpoint_read_record),
    .checkpoint_read_snapshot(checkpoint_read_snapshot),
    .checkpoint_read_live(checkpoint_read_live),
    .full_next(full_next),
    .region_search_value(region_search_value),
    .region_search_hit(region_search_hit),
    .region_search_index(region_search_index),
    .region_valid(region_valid),
    .region_useful(region_useful),
    .update_ready(update_ready),
    .lookup_ready_q(lookup_ready_q),
    .update_ready_q(update_ready_q),
    .tag_write(tag_write),
    .tag_write_set(tag_write_set),
    .tag_write_data(tag_write_data),
    .target_write(target_write),
    .target_write_set(target_write_set),
    .target_write_data(target_write_data),
    .ovf_write(ovf_write),
    .ovf_write_set(ovf_write_set),
    .ovf_write_data(ovf_write_data),
    .counter_write(counter_write),
    .counter_write_index(counter_write_index),
    .counter_write_mask(counter_write_mask),
    .counter_write_data(counter_write_data),
    .patch(patch),
    .region_write(region_write),
    .region_write_pointer(region_write_pointer),
    .region_write_value(region_write_value),
    .region_set_useful(region_set_useful),
    .region_set_useful_pointer(region_set_useful_pointer),
    .region_clear_useful(region_clear_useful),
    .update_idle(update_idle),
    .hit_increment(hit_increment),
    .mispredict_increment(mispredict_increment),
    .queue_count(queue_count),
    .buffer_count(buffer_count)
  );

  // Register port
  itp_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .reg_reset_seen(reg_reset_seen),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack_q(reg_ack_q),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .reset(reset),
    .core_busy(core_busy),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  itp_registers #(.CHECKPOINTS(CHECKPOINTS)) u_registers (
    .clk(clk),
    .reset(reset),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .update_idle(update_idle),
    .hit_increment(hit_increment),
    .mispredict_increment(mispredict_increment),
    .live_count(live_count),
    .queue_count(queue_count),
    .buffer_count(buffer_count),
    .enable(enable),
    .walk_active(walk_active),
    .walk_index(walk_index),
    .walk_first(walk_first),
    .walk_pending(walk_pending),
    .ready_block_next(ready_block_next),
    .core_busy(core_busy)
  );

endmodule
