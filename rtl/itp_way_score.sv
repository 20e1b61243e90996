// ITP way score

module itp_way_score
  import itp_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic clk,
  input  logic scan_en,

  // L3 lookup
  input  logic l3_valid,
  input  logic [SET_WIDTH-1:0] l3_main_set,
  input  logic [MAIN_TAG_WIDTH-1:0] l3_main_tag,
  input  logic [SIGNATURE_WIDTH-1:0] l3_signature,
  input  logic [2:0][SET_WIDTH-1:0] l3_rows,

  // L3 table words
  input  logic [63:0] l3_tag_word,
  input  logic [127:0] l3_target_word,
  input  logic [63:0] l3_counter_row [3],

  // Table writes of this edge and the edge before, with the counter write of the two edges before
  input  patch_t patch,
  input  patch_t patch_q,

  // L4
  output logic l4_way_hit,
  output logic [3:0] l4_slot_valid,
  output logic [3:0] l4_signature_match,
  output logic [3:0][SUM_WIDTH-1:0] l4_sum,
  output logic l4_entry_hit,
  output logic l4_counters_valid,
  output logic [2:0][3:0][3:0] l4_counters,
  output slot_copy_t [3:0] l4_slot,
  output tag_copy_t l4_tag_copy,
  output slot_copy_t [3:0] l4_target_copy
);

  tag_word_t tag_word;
  slot_copy_t [3:0] slot;

  assign tag_word = l3_tag_word;
  assign slot = target_copy(l3_target_word);

  // Match the tag and the signatures
  logic way_hit;
  logic [3:0] signature_match;

  assign way_hit = tag_word.valid && tag_word.tag == l3_main_tag && |tag_word.slot_valid;

  for (genvar index = 0; index < 4; index++) begin : g_signature
    assign signature_match[index] = tag_word.signature[index] == l3_signature;
  end

  // Sum the counters of each slot
  logic [2:0][3:0][3:0] counters;
  logic [3:0][SUM_WIDTH-1:0] sum;

  for (genvar index = 0; index < 4; index++) begin : g_slot
    for (genvar table_index = 0; table_index < 3; table_index++) begin : g_table
      assign counters[table_index][index] = l3_counter_row[table_index][16*WAY + 4*index +: 4];
    end

    assign sum[index] = SUM_WIDTH'(counters[0][index]) + SUM_WIDTH'(counters[1][index]) + SUM_WIDTH'(counters[2][index]);
  end

  // Form the patched copies
  // Apply the earlier writes first, because the capture flip-flops hold the
  // words as they were read before those writes. Only writes to this way are
  // taken, so that the copy keeps this way's words.
  way_copy_t read_copy;
  way_copy_t copy_next;

  always_comb begin
    read_copy.entry_hit = way_hit;
    read_copy.counters_valid = way_hit;
    read_copy.counters = counters;
    read_copy.tag_word = tag_copy(tag_word);
    read_copy.target_word = slot;
    copy_next = patch_way(patch_way(read_copy, 2'(WAY), l3_main_set, l3_main_tag, l3_rows, patch_q),
                          2'(WAY), l3_main_set, l3_main_tag, l3_rows, patch);
  end

  // Register into L4
  logic stage_clk;

  itp_clock_gate u_stage_gate (
    .clk(clk),
    .enable(l3_valid),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    l4_way_hit <= way_hit;
    l4_slot_valid <= tag_word.slot_valid;
    l4_signature_match <= signature_match;
    l4_sum <= sum;
    l4_entry_hit <= copy_next.entry_hit;
    l4_counters_valid <= copy_next.counters_valid;
    l4_counters <= copy_next.counters;
    l4_slot <= slot;
    l4_tag_copy <= copy_next.tag_word;
    l4_target_copy <= copy_next.target_word;
  end

endmodule
