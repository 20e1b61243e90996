// Overflow table macros and L2 capture

module itp_overflow_table
  import itp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic l1_valid,
  input  logic [SET_WIDTH-1:0] l1_ovf_set,
  input  logic l2_valid,
  output logic [63:0] l3_ovf_word [2],
  input  logic [1:0] ovf_write,
  input  logic [1:0][SET_WIDTH-1:0] ovf_write_set,
  input  logic [1:0][63:0] ovf_write_data,
  input  logic walk_active,
  input  logic [SET_WIDTH-1:0] walk_index
);

  logic [1:0] enable;
  logic [1:0] write_enable;
  logic [SET_WIDTH-1:0] address [2];
  logic [63:0] data [2];
  logic [63:0] read_data [2];
  logic [1:0] capture_clk;

  // Mux the write ports ahead of the L1 read
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      write_enable[way] = walk_active | ovf_write[way];
      enable[way] = write_enable[way] | l1_valid;
      address[way] = write_enable[way] ? (walk_active ? walk_index : ovf_write_set[way]) : l1_ovf_set;
      data[way] = walk_active ? 64'd0 : ovf_write_data[way];
    end
  end

  // Overflow macros
  itp_sram_1rw #(.WIDTH(64)) u_way0 (
    .clk(clk),
    .chip_enable(enable[0]),
    .write_enable(write_enable[0]),
    .address(address[0]),
    .write_data(data[0]),
    .read_data(read_data[0])
  );

  itp_sram_1rw #(.WIDTH(64)) u_way1 (
    .clk(clk),
    .chip_enable(enable[1]),
    .write_enable(write_enable[1]),
    .address(address[1]),
    .write_data(data[1]),
    .read_data(read_data[1])
  );

  // Capture the read data beside each macro
  for (genvar way = 0; way < 2; way++) begin : g_capture
    itp_clock_gate u_gate (
      .clk(clk),
      .enable(l2_valid),
      .scan_en(scan_en),
      .gated_clk(capture_clk[way])
    );

    logic [63:0] word_q;

    always_ff @(posedge capture_clk[way]) begin
      word_q <= read_data[way];
    end

    assign l3_ovf_word[way] = word_q;
  end

  // Check that an update never takes a macro from a lookup in L1
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(l1_valid && (walk_active || |ovf_write)));
    end
  end

endmodule
