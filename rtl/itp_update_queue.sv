// ITP update queue

module itp_update_queue
  import itp_pkg::*;
#(
  parameter int CHECKPOINTS = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic push,
  input  logic [PC_WIDTH-1:0] push_pc,
  input  logic [PC_WIDTH-1:0] push_target,
  input  logic push_mispredict,
  input  logic [CHECKPOINT_WIDTH-1:0] push_index,
  input  logic pop,
  output logic [PC_WIDTH-1:0] head_pc,
  output logic [PC_WIDTH-1:0] head_target,
  output logic head_mispredict,
  output logic [CHECKPOINT_WIDTH-1:0] head_index_q,
  output logic [CHECKPOINTS-1:0] head_select_q,
  output logic [REGION_WIDTH-1:0] head_region_q,
  output logic [3:0] count_q,
  output logic room_next
);

  localparam int ENTRY_WIDTH = 2 * PC_WIDTH + 1 + CHECKPOINT_WIDTH;

  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [3:0] count_next;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [ENTRY_WIDTH-1:0] entry_data [QUEUE_DEPTH];

  // Entries, one clock gate each
  assign push_entry = {push_pc, push_target, push_mispredict, push_index};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    itp_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && tail_q == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry_data[entry] = entry_q;
  end

  // Head entry
  logic [2:0] next_head;

  assign {head_pc, head_target, head_mispredict} = entry_data[head_q][ENTRY_WIDTH-1:CHECKPOINT_WIDTH];
  assign next_head = head_q + 3'd1;

  // Keep the head's checkpoint index and target region in their own flip-flops, because they start the U0 paths
  // The index is also kept one-hot for the checkpoint read, which has no time for a decode. An index past the
  // last checkpoint selects nothing.
  logic [CHECKPOINT_WIDTH-1:0] next_index;

  assign next_index = entry_data[next_head][CHECKPOINT_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (push && (count_q == 4'd0 || (count_q == 4'd1 && pop))) begin
      head_index_q <= push_index;
      head_select_q <= CHECKPOINTS'(1) << push_index;
      head_region_q <= push_target[PC_WIDTH-1:OFFSET_WIDTH];
    end else if (pop) begin
      head_index_q <= next_index;
      head_select_q <= CHECKPOINTS'(1) << next_index;
      head_region_q <= entry_data[next_head][CHECKPOINT_WIDTH+1+OFFSET_WIDTH +: REGION_WIDTH];
    end
  end

  // Pointers and count
  assign count_next = count_q + 4'(push) - 4'(pop);
  assign room_next = count_next != 4'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        head_q <= next_head;
      end
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      count_q <= count_next;
    end
  end

  // Check handshake limits
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count_q == 4'(QUEUE_DEPTH)));
      assert (!(pop && count_q == 4'd0));
    end
  end

endmodule
