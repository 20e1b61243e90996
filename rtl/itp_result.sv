// ITP result stage

module itp_result
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // L5 from the select stage
  input  logic l5_valid,
  input  logic [CHECKPOINT_WIDTH-1:0] l5_index,
  input  logic [SIGNATURE_WIDTH-1:0] l5_signature,
  input  logic [POINTER_WIDTH-1:0] l5_pointer,
  input  logic [OFFSET_WIDTH-1:0] l5_offset,
  input  logic [1:0] l5_confidence,
  input  logic [SUM_WIDTH-1:0] l5_pick_sum,
  input  logic [1:0] l5_ovf_counter,
  input  logic l5_ovf_way,
  input  record_t l5_record,

  // Control
  input  logic enable,

  // Region table
  output logic [POINTER_WIDTH-1:0] region_read_pointer,
  input  logic [REGION_WIDTH-1:0] region_read_value,
  input  logic region_read_valid,

  // Record write at the end of L5
  output logic record_write,
  output logic [CHECKPOINT_WIDTH-1:0] record_write_index,
  output record_t record_write_data,

  // Prediction
  output logic predict_valid,
  output logic predict_hit,
  output logic [PC_WIDTH-1:0] predict_target,
  output logic [1:0] predict_confidence,
  output logic [31:0] predict_meta
);

  // Read the region and form the hit
  logic hit;

  assign region_read_pointer = l5_pointer;
  assign hit = l5_record.provider != PROVIDER_NONE && region_read_valid && enable;

  // Complete the record
  always_comb begin
    record_write_data = l5_record;
    record_write_data.record_valid = 1'b1;
    record_write_data.predicted_hit = hit;
  end

  assign record_write = l5_valid;
  assign record_write_index = l5_index;

  // Pack the metadata
  logic [31:0] meta;

  assign meta = {
    l5_record.main_hit,
    l5_signature,
    l5_ovf_counter,
    l5_pick_sum,
    l5_ovf_way,
    l5_record.pick,
    l5_record.hit_way,
    l5_record.provider,
    hit,
    l5_index
  };

  // Drive the outputs, all zero without a prediction
  always_ff @(posedge clk) begin
    if (reset || !l5_valid) begin
      predict_valid <= 1'b0;
      predict_hit <= 1'b0;
      predict_target <= '0;
      predict_confidence <= '0;
      predict_meta <= '0;
    end else begin
      predict_valid <= 1'b1;
      predict_hit <= hit;
      predict_target <= hit ? {region_read_value, l5_offset} : '0;
      predict_confidence <= hit ? l5_confidence : '0;
      predict_meta <= meta;
    end
  end

endmodule
