// Single-port SRAM macro

module itp_sram_1rw #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // Pick the macro by word width
  if (WIDTH == 128) begin : g_wide
    fakeram_256x128 u_sram (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else begin : g_narrow
    fakeram_256x64 u_sram (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end

endmodule
