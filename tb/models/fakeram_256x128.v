module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] words [0:255];
  reg         accessed;

  // a write returns the old word, as the kit's own model does. Where that model
  // gives unknown data (no access), the word is inverted at the first idle edge,
  // so a design that relies on read data being held fails the testbench.
  always @(posedge clk) begin
    accessed <= ce_in;
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end else if (accessed) begin
      rd_out <= ~rd_out;
    end
  end

endmodule
