// Main table macros and L2 capture

module itp_main_table
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic l1_valid,
  input  logic [SET_WIDTH-1:0] l1_main_set,
  input  logic l2_valid,
  output logic [63:0] l3_tag_word [4],
  output logic [127:0] l3_target_word [4],
  input  logic [3:0] tag_write,
  input  logic [3:0][SET_WIDTH-1:0] tag_write_set,
  input  logic [3:0][63:0] tag_write_data,
  input  logic [3:0] target_write,
  input  logic [3:0][SET_WIDTH-1:0] target_write_set,
  input  logic [3:0][127:0] target_write_data,
  input  logic walk_active,
  input  logic [SET_WIDTH-1:0] walk_index
);

  logic [3:0] tag_enable;
  logic [3:0] tag_write_enable;
  logic [SET_WIDTH-1:0] tag_address [4];
  logic [63:0] tag_data [4];
  logic [63:0] tag_read [4];
  logic [3:0] target_enable;
  logic [SET_WIDTH-1:0] target_address [4];
  logic [127:0] target_read [4];
  logic [3:0] tag_capture_clk;
  logic [3:0] target_capture_clk;

  // Mux the write ports ahead of the L1 read
  // The walk clears tag words only, because slot_valid covers the target words.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_write_enable[way] = walk_active | tag_write[way];
      tag_enable[way] = tag_write_enable[way] | l1_valid;
      tag_address[way] = tag_write_enable[way] ? (walk_active ? walk_index : tag_write_set[way]) : l1_main_set;
      tag_data[way] = walk_active ? 64'd0 : tag_write_data[way];

      target_enable[way] = target_write[way] | l1_valid;
      target_address[way] = target_write[way] ? target_write_set[way] : l1_main_set;
    end
  end

  // Tag and signature macros
  itp_sram_1rw #(.WIDTH(64)) u_tag_way0 (
    .clk(clk),
    .chip_enable(tag_enable[0]),
    .write_enable(tag_write_enable[0]),
    .address(tag_address[0]),
    .write_data(tag_data[0]),
    .read_data(tag_read[0])
  );

  itp_sram_1rw #(.WIDTH(64)) u_tag_way1 (
    .clk(clk),
    .chip_enable(tag_enable[1]),
    .write_enable(tag_write_enable[1]),
    .address(tag_address[1]),
    .write_data(tag_data[1]),
    .read_data(tag_read[1])
  );

  itp_sram_1rw #(.WIDTH(64)) u_tag_way2 (
    .clk(clk),
    .chip_enable(tag_enable[2]),
    .write_enable(tag_write_enable[2]),
    .address(tag_address[2]),
    .write_data(tag_data[2]),
    .read_data(tag_read[2])
  );

  itp_sram_1rw #(.WIDTH(64)) u_tag_way3 (
    .clk(clk),
    .chip_enable(tag_enable[3]),
    .write_enable(tag_write_enable[3]),
    .address(tag_address[3]),
    .write_data(tag_data[3]),
    .read_data(tag_read[3])
  );

  // Target macros
  itp_sram_1rw #(.WIDTH(128)) u_target_way0 (
    .clk(clk),
    .chip_enable(target_enable[0]),
    .write_enable(target_write[0]),
    .address(target_address[0]),
    .write_data(target_write_data[0]),
    .read_data(target_read[0])
  );

  itp_sram_1rw #(.WIDTH(128)) u_target_way1 (
    .clk(clk),
    .chip_enable(target_enable[1]),
    .write_enable(target_write[1]),
    .address(target_address[1]),
    .write_data(target_write_data[1]),
    .read_data(target_read[1])
  );

  itp_sram_1rw #(.WIDTH(128)) u_target_way2 (
    .clk(clk),
    .chip_enable(target_enable[2]),
    .write_enable(target_write[2]),
    .address(target_address[2]),
    .write_data(target_write_data[2]),
    .read_data(target_read[2])
  );

  itp_sram_1rw #(.WIDTH(128)) u_target_way3 (
    .clk(clk),
    .chip_enable(target_enable[3]),
    .write_enable(target_write[3]),
    .address(target_address[3]),
    .write_data(target_write_data[3]),
    .read_data(target_read[3])
  );

  // Capture the read data beside each macro
  for (genvar way = 0; way < 4; way++) begin : g_capture
    itp_clock_gate u_tag_gate (
      .clk(clk),
      .enable(l2_valid),
      .scan_en(scan_en),
      .gated_clk(tag_capture_clk[way])
    );

    logic [63:0] tag_q;
    logic [127:0] target_q;

    always_ff @(posedge tag_capture_clk[way]) begin
      tag_q <= tag_read[way];
    end

    assign l3_tag_word[way] = tag_q;

    itp_clock_gate u_target_gate (
      .clk(clk),
      .enable(l2_valid),
      .scan_en(scan_en),
      .gated_clk(target_capture_clk[way])
    );

    always_ff @(posedge target_capture_clk[way]) begin
      target_q <= target_read[way];
    end

    assign l3_target_word[way] = target_q;
  end

  // Check that an update never takes a macro from a lookup in L1
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(l1_valid && (walk_active || |tag_write || |target_write)));
    end
  end

endmodule
