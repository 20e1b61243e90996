// Global history unit

module itp_history
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic history_push_valid,
  input  logic history_push_taken,
  input  logic [1:0] history_push_path,
  input  logic history_repair_valid,
  input  logic [CHECKPOINT_WIDTH-1:0] history_repair_checkpoint,
  input  snapshot_t restore_snapshot,
  input  logic restore_ok,
  input  logic [CHECKPOINT_WIDTH-1:0] squash_index,
  output snapshot_t history_state,
  output logic repair_valid_q,
  output logic squash_q,
  output logic [CHECKPOINT_WIDTH-1:0] repair_index_q
);

  localparam int HISTORY_BITS = 512;
  localparam int WORD_BITS = 16;
  localparam int WORDS = HISTORY_BITS / WORD_BITS;

  // Read one buffer bit through a balanced tree, low index bits first
  function automatic logic history_bit(input logic [HISTORY_BITS-1:0] bits, input logic [8:0] index);
    logic [HISTORY_BITS-1:0] level;
    level = bits;
    for (int stage = 0; stage < 9; stage++) begin
      for (int i = 0; i < (HISTORY_BITS >> (stage + 1)); i++) begin
        level[i] = index[stage] ? level[2*i+1] : level[2*i];
      end
    end
    history_bit = level[0];
  endfunction

  logic push_valid_q;
  logic push_taken_q;
  logic [1:0] push_path_q;
  logic [CHECKPOINT_WIDTH-1:0] repair_checkpoint_q;
  snapshot_t state_q;
  snapshot_t base;
  snapshot_t state_next;
  logic [HISTORY_BITS-1:0] buffer_bits;
  logic outgoing16;
  logic outgoing64;
  logic outgoing256;
  logic outgoing_signature;
  logic [WORDS-1:0] word_enable;
  logic [WORDS-1:0] word_clk;

  // Capture push and repair at the south edge
  // A squash is captured with the first entry that it frees in place of its
  // index, so that the restore read is selected straight from a flip-flop.
  logic squash;

  assign squash = history_repair_checkpoint == SQUASH_INDEX;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid_q <= 1'b0;
      repair_valid_q <= 1'b0;
      squash_q <= 1'b0;
    end else begin
      push_valid_q <= history_push_valid;
      repair_valid_q <= history_repair_valid;
      squash_q <= history_repair_valid && squash;
    end
  end

  always_ff @(posedge clk) begin
    push_taken_q <= history_push_taken;
    push_path_q <= history_push_path;
    repair_checkpoint_q <= squash ? squash_index : history_repair_checkpoint;
  end

  assign repair_index_q = repair_checkpoint_q;

  // Restore first, then apply the push on top
  assign base = (repair_valid_q && restore_ok) ? restore_snapshot : state_q;

  // Read the bits that leave each fold window
  assign outgoing16 = history_bit(buffer_bits, base.pointer - 9'd16);
  assign outgoing64 = history_bit(buffer_bits, base.pointer - 9'd64);
  assign outgoing256 = history_bit(buffer_bits, base.pointer - 9'd256);
  assign outgoing_signature = history_bit(buffer_bits, base.pointer - 9'd32);

  always_comb begin
    state_next = base;
    if (push_valid_q) begin
      state_next.pointer = base.pointer + 9'd1;
      state_next.path = {base.path[13:0], push_path_q};
      state_next.fold16 = {base.fold16[6:0], base.fold16[7]} ^ {7'd0, push_taken_q ^ outgoing16};
      state_next.fold64 = {base.fold64[6:0], base.fold64[7]} ^ {7'd0, push_taken_q ^ outgoing64};
      state_next.fold256 = {base.fold256[6:0], base.fold256[7]} ^ {7'd0, push_taken_q ^ outgoing256};
      // The signature fold is 32 bits long and 10 wide, so its outgoing bit lands on bit 2
      state_next.fold_signature = {base.fold_signature[8:0], base.fold_signature[9]}
                                ^ {9'd0, push_taken_q}
                                ^ {7'd0, outgoing_signature, 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= '0;
    end else begin
      state_q <= state_next;
    end
  end

  assign history_state = state_q;

  // Write the pushed bit into its gated buffer word
  // The buffer is cleared by reset, because the folds start at 0 and every outgoing bit must match them.
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign word_enable[word] = reset | (push_valid_q & (base.pointer[8:4] == word[4:0]));

    itp_clock_gate u_gate (
      .clk(clk),
      .enable(word_enable[word]),
      .scan_en(scan_en),
      .gated_clk(word_clk[word])
    );

    logic [WORD_BITS-1:0] word_q;

    always_ff @(posedge word_clk[word]) begin
      for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
        if (reset) begin
          word_q[bit_index] <= 1'b0;
        end else if (base.pointer[3:0] == bit_index[3:0]) begin
          word_q[bit_index] <= push_taken_q;
        end
      end
    end

    assign buffer_bits[word*WORD_BITS +: WORD_BITS] = word_q;
  end

endmodule
