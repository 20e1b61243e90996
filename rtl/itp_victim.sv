// ITP victim slot and spill choice

module itp_victim
  import itp_pkg::*;
(
  input  logic [3:0] slot_valid,
  input  logic [3:0][SUM_WIDTH-1:0] slot_sum,
  output logic [1:0] victim,
  output logic spill
);

  logic [1:0] lower_pair;
  logic [1:0] upper_pair;
  logic [1:0] lowest_sum;

  // Find the lowest sum, the lower slot winning every tie
  assign lower_pair = (slot_sum[1] < slot_sum[0]) ? 2'd1 : 2'd0;
  assign upper_pair = (slot_sum[3] < slot_sum[2]) ? 2'd3 : 2'd2;
  assign lowest_sum = (slot_sum[upper_pair] < slot_sum[lower_pair]) ? upper_pair : lower_pair;

  // Prefer the lowest invalid slot
  always_comb begin
    casez (slot_valid)
      4'b???0: victim = 2'd0;
      4'b??01: victim = 2'd1;
      4'b?011: victim = 2'd2;
      4'b0111: victim = 2'd3;
      default: victim = lowest_sum;
    endcase
  end

  // Spill when even the weakest valid slot is trained
  assign spill = &slot_valid && slot_sum[lowest_sum] >= SUM_WIDTH'(SPILL_THRESHOLD);

endmodule
