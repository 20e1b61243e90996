// Selector table macros and L2 capture

module itp_selector_tables
  import itp_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic l1_valid,
  input  logic [SET_WIDTH-1:0] l1_index0,
  input  logic [SET_WIDTH-1:0] l1_index1,
  input  logic [SET_WIDTH-1:0] l1_index2,
  input  logic l2_valid,
  output logic [63:0] l3_counter_row [3],
  input  logic [2:0] counter_write,
  input  logic [2:0][SET_WIDTH-1:0] counter_write_index,
  input  logic [2:0][63:0] counter_write_mask,
  input  logic [2:0][63:0] counter_write_data,
  input  logic walk_active,
  input  logic [SET_WIDTH-1:0] walk_index
);

  logic [2:0][SET_WIDTH-1:0] read_index;
  logic [2:0][1:0] read_enable;
  logic [2:0][1:0] write_enable;
  logic [2:0][6:0] write_row;
  logic [2:0][63:0] write_data;
  logic [2:0][63:0] write_mask;
  logic [63:0] read_data [3][2];
  logic [2:0] l2_bank_q;
  logic [2:0] capture_clk;

  assign read_index[0] = l1_index0;
  assign read_index[1] = l1_index1;
  assign read_index[2] = l1_index2;

  // Split each table into banks by index bit 7
  // The walk writes a zero row with every mask bit set, so it clears the whole row in either bank.
  for (genvar table_index = 0; table_index < 3; table_index++) begin : g_table
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign read_enable[table_index][bank] = l1_valid & (read_index[table_index][7] == 1'(bank));
      assign write_enable[table_index][bank] = walk_active ? (walk_index[7] == 1'(bank))
                                                           : counter_write[table_index] & (counter_write_index[table_index][7] == 1'(bank));
    end

    assign write_row[table_index] = walk_active ? walk_index[6:0] : counter_write_index[table_index][6:0];
    assign write_data[table_index] = walk_active ? 64'd0 : counter_write_data[table_index];
    assign write_mask[table_index] = walk_active ? {64{1'b1}} : counter_write_mask[table_index];
  end

  // Register file macros
  itp_sram_1r1w u_table0_bank0 (
    .clk(clk),
    .read_enable(read_enable[0][0]),
    .read_address(read_index[0][6:0]),
    .read_data(read_data[0][0]),
    .write_enable(write_enable[0][0]),
    .write_address(write_row[0]),
    .write_data(write_data[0]),
    .write_mask(write_mask[0])
  );

  itp_sram_1r1w u_table0_bank1 (
    .clk(clk),
    .read_enable(read_enable[0][1]),
    .read_address(read_index[0][6:0]),
    .read_data(read_data[0][1]),
    .write_enable(write_enable[0][1]),
    .write_address(write_row[0]),
    .write_data(write_data[0]),
    .write_mask(write_mask[0])
  );

  itp_sram_1r1w u_table1_bank0 (
    .clk(clk),
    .read_enable(read_enable[1][0]),
    .read_address(read_index[1][6:0]),
    .read_data(read_data[1][0]),
    .write_enable(write_enable[1][0]),
    .write_address(write_row[1]),
    .write_data(write_data[1]),
    .write_mask(write_mask[1])
  );

  itp_sram_1r1w u_table1_bank1 (
    .clk(clk),
    .read_enable(read_enable[1][1]),
    .read_address(read_index[1][6:0]),
    .read_data(read_data[1][1]),
    .write_enable(write_enable[1][1]),
    .write_address(write_row[1]),
    .write_data(write_data[1]),
    .write_mask(write_mask[1])
  );

  itp_sram_1r1w u_table2_bank0 (
    .clk(clk),
    .read_enable(read_enable[2][0]),
    .read_address(read_index[2][6:0]),
    .read_data(read_data[2][0]),
    .write_enable(write_enable[2][0]),
    .write_address(write_row[2]),
    .write_data(write_data[2]),
    .write_mask(write_mask[2])
  );

  itp_sram_1r1w u_table2_bank1 (
    .clk(clk),
    .read_enable(read_enable[2][1]),
    .read_address(read_index[2][6:0]),
    .read_data(read_data[2][1]),
    .write_enable(write_enable[2][1]),
    .write_address(write_row[2]),
    .write_data(write_data[2]),
    .write_mask(write_mask[2])
  );

  // Remember which bank each table read
  always_ff @(posedge clk) begin
    l2_bank_q <= {read_index[2][7], read_index[1][7], read_index[0][7]};
  end

  // Capture the read bank's row
  for (genvar table_index = 0; table_index < 3; table_index++) begin : g_capture
    itp_clock_gate u_gate (
      .clk(clk),
      .enable(l2_valid),
      .scan_en(scan_en),
      .gated_clk(capture_clk[table_index])
    );

    logic [63:0] row_q;

    always_ff @(posedge capture_clk[table_index]) begin
      row_q <= l2_bank_q[table_index] ? read_data[table_index][1] : read_data[table_index][0];
    end

    assign l3_counter_row[table_index] = row_q;
  end

endmodule
