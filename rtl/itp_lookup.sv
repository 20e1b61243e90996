// Lookup front end

module itp_lookup
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic lookup_valid,
  input  logic [PC_WIDTH-1:0] lookup_pc,
  input  logic lookup_ready,
  input  logic [CHECKPOINT_WIDTH-1:0] alloc_index,
  input  snapshot_t history_state,
  output logic lookup_accept,
  output logic l1_valid,
  output logic [CHECKPOINT_WIDTH-1:0] l1_index,
  output snapshot_t l1_snapshot,
  output logic [SET_WIDTH-1:0] l1_main_set,
  output logic [SET_WIDTH-1:0] l1_index0,
  output logic [SET_WIDTH-1:0] l1_index1,
  output logic [SET_WIDTH-1:0] l1_index2,
  output logic [SET_WIDTH-1:0] l1_ovf_set,
  output logic l2_valid,
  output logic l3_valid,
  output logic [CHECKPOINT_WIDTH-1:0] l3_index,
  output logic [SET_WIDTH-1:0] l3_main_set,
  output logic [MAIN_TAG_WIDTH-1:0] l3_main_tag,
  output logic [SET_WIDTH-1:0] l3_ovf_set,
  output logic [OVF_TAG_WIDTH-1:0] l3_ovf_tag,
  output logic [SIGNATURE_WIDTH-1:0] l3_signature,
  output logic [2:0][SET_WIDTH-1:0] l3_rows
);

  // Lookup metadata carried from L1 to L3
  typedef struct packed {
    logic [CHECKPOINT_WIDTH-1:0] index;
    logic [SET_WIDTH-1:0] main_set;
    logic [MAIN_TAG_WIDTH-1:0] main_tag;
    logic [SET_WIDTH-1:0] ovf_set;
    logic [OVF_TAG_WIDTH-1:0] ovf_tag;
    logic [SIGNATURE_WIDTH-1:0] signature;
    logic [2:0][SET_WIDTH-1:0] rows;
  } lookup_info_t;

  logic l0_clk;
  logic l2_clk;
  logic l3_clk;
  logic [PC_WIDTH-1:0] pc_q;
  logic [CHECKPOINT_WIDTH-1:0] index_q;
  logic l1_valid_q;
  logic l2_valid_q;
  logic l3_valid_q;
  lookup_info_t l1_info;
  lookup_info_t l2_info_q;
  lookup_info_t l3_info_q;

  assign lookup_accept = lookup_valid & lookup_ready;

  // Capture at the north edge
  itp_clock_gate u_l0_gate (
    .clk(clk),
    .enable(lookup_valid),
    .scan_en(scan_en),
    .gated_clk(l0_clk)
  );

  always_ff @(posedge l0_clk) begin
    pc_q <= lookup_pc;
    index_q <= alloc_index;
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      l1_valid_q <= 1'b0;
      l2_valid_q <= 1'b0;
      l3_valid_q <= 1'b0;
    end else begin
      l1_valid_q <= lookup_accept;
      l2_valid_q <= l1_valid_q;
      l3_valid_q <= l2_valid_q;
    end
  end

  // Hash in L1 straight to the macro addresses
  assign l1_valid = l1_valid_q;
  assign l1_index = index_q;
  assign l1_snapshot = history_state;
  assign l1_main_set = main_set_hash(pc_q);
  assign l1_ovf_set = ovf_set_hash(pc_q);
  assign l1_index0 = index0_hash(l1_main_set, history_state);
  assign l1_index1 = index1_hash(l1_main_set, history_state);
  assign l1_index2 = index2_hash(l1_main_set, history_state);

  assign l1_info.index = index_q;
  assign l1_info.main_set = l1_main_set;
  assign l1_info.main_tag = main_tag_hash(pc_q);
  assign l1_info.ovf_set = l1_ovf_set;
  assign l1_info.ovf_tag = ovf_tag_hash(pc_q);
  assign l1_info.signature = signature_hash(history_state);
  assign l1_info.rows = {l1_index2, l1_index1, l1_index0};

  // Carry the metadata through L2 to L3
  itp_clock_gate u_l2_gate (
    .clk(clk),
    .enable(l1_valid_q),
    .scan_en(scan_en),
    .gated_clk(l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_info_q <= l1_info;
  end

  itp_clock_gate u_l3_gate (
    .clk(clk),
    .enable(l2_valid_q),
    .scan_en(scan_en),
    .gated_clk(l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_info_q <= l2_info_q;
  end

  assign l2_valid = l2_valid_q;
  assign l3_valid = l3_valid_q;
  assign l3_index = l3_info_q.index;
  assign l3_main_set = l3_info_q.main_set;
  assign l3_main_tag = l3_info_q.main_tag;
  assign l3_ovf_set = l3_info_q.ovf_set;
  assign l3_ovf_tag = l3_info_q.ovf_tag;
  assign l3_signature = l3_info_q.signature;
  assign l3_rows = l3_info_q.rows;

endmodule
