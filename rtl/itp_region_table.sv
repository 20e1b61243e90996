// ITP region table

module itp_region_table
  import itp_pkg::*;
#(
  localparam int ENTRIES = 1 << POINTER_WIDTH
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // L5 read
  input  logic [POINTER_WIDTH-1:0] region_read_pointer,
  output logic [REGION_WIDTH-1:0] region_read_value,
  output logic region_read_valid,

  // Search and state for the update unit
  input  logic [REGION_WIDTH-1:0] region_search_value,
  output logic region_search_hit,
  output logic [POINTER_WIDTH-1:0] region_search_index,
  output logic [ENTRIES-1:0] region_valid,
  output logic [ENTRIES-1:0] region_useful,

  // Writes from the update unit
  input  logic region_write,
  input  logic [POINTER_WIDTH-1:0] region_write_pointer,
  input  logic [REGION_WIDTH-1:0] region_write_value,
  input  logic region_set_useful,
  input  logic [POINTER_WIDTH-1:0] region_set_useful_pointer,
  input  logic region_clear_useful,

  // Flush
  input  logic walk_first
);

  logic [REGION_WIDTH-1:0] region_words [ENTRIES];
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] useful_q;

  // Store the region words
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic write_select;
    logic entry_clk;
    logic [REGION_WIDTH-1:0] region_q;

    assign write_select = region_write && region_write_pointer == POINTER_WIDTH'(entry);

    itp_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_select),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      region_q <= region_write_value;
    end

    assign region_words[entry] = region_q;
  end

  // Update valid and useful bits
  always_ff @(posedge clk) begin
    if (reset || walk_first) begin
      valid_q <= '0;
      useful_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (region_write && region_write_pointer == POINTER_WIDTH'(entry)) begin
          valid_q[entry] <= 1'b1;
          useful_q[entry] <= 1'b0;
        end else if (region_set_useful && region_set_useful_pointer == POINTER_WIDTH'(entry)) begin
          useful_q[entry] <= 1'b1;
        end else if (region_clear_useful) begin
          useful_q[entry] <= 1'b0;
        end
      end
    end
  end

  assign region_valid = valid_q;
  assign region_useful = useful_q;

  // Read at L5 through a tree with one mux level per pointer bit
  // The tree is stored as a heap: node n has children 2n+1 and 2n+2, and
  // entry e is leaf ENTRIES-1+e.
  localparam int NODES = 2 * ENTRIES - 1;

  logic [NODES-1:0][REGION_WIDTH:0] read_tree;

  for (genvar node = 0; node < NODES; node++) begin : g_read
    if (node >= ENTRIES - 1) begin : g_leaf
      assign read_tree[node] = {valid_q[node-ENTRIES+1], region_words[node-ENTRIES+1]};
    end else begin : g_mux
      localparam int BIT = POINTER_WIDTH - $clog2(node + 2);
      assign read_tree[node] = region_read_pointer[BIT] ? read_tree[2*node+2] : read_tree[2*node+1];
    end
  end

  assign {region_read_valid, region_read_value} = read_tree[0];

  // Compare every entry with the searched region
  logic [ENTRIES-1:0] search_match;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_search
    assign search_match[entry] = valid_q[entry] && region_words[entry] == region_search_value;
  end

  // Encode the lowest match through the same tree shape
  logic [NODES-1:0] found_tree;
  logic [NODES-1:0][POINTER_WIDTH-1:0] index_tree;

  for (genvar node = 0; node < NODES; node++) begin : g_encode
    if (node >= ENTRIES - 1) begin : g_leaf
      assign found_tree[node] = search_match[node-ENTRIES+1];
      assign index_tree[node] = '0;
    end else begin : g_pick
      localparam int BIT = POINTER_WIDTH - $clog2(node + 2);
      assign found_tree[node] = found_tree[2*node+1] || found_tree[2*node+2];
      assign index_tree[node] = found_tree[2*node+1] ? index_tree[2*node+1] : index_tree[2*node+2] | POINTER_WIDTH'(1 << BIT);
    end
  end

  assign region_search_hit = found_tree[0];
  assign region_search_index = index_tree[0];

endmodule
