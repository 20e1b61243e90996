// fakeram_256x128 model

// Writes replace the whole word, where the kit's model ORs them into it. A
// read returns the word as it was before a write in the same cycle. With
// ce_in low, rd_out holds its last value rather than going unknown.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // Start from random contents, as a powered-up array does
  integer word;
  initial begin
    for (word = 0; word < 256; word = word + 1)
      mem[word] = {$urandom, $urandom, $urandom, $urandom};
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
