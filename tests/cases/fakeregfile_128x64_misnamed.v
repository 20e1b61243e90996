// fakeregfile_128x64 model with a misnamed mask pin

// One read and one write port, each on its own clock. A write_mask bit of 1
// writes that bit. Read data is registered on rclk and holds while ren_in is
// low. A read of the word being written in the same cycle returns the old
// word when both ports share a clock.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] write_mask
);

  reg [63:0] mem [0:127];

  // Start from random contents, as a powered-up array does
  integer word;
  initial begin
    for (word = 0; word < 128; word = word + 1)
      mem[word] = {$urandom, $urandom};
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~write_mask) | (wdata_in & write_mask);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
