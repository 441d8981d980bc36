module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] words [0:127];
  reg        read_accessed;

  // read data is inverted at the first edge without a read, where the kit's
  // model gives unknown data, so a design that relies on it being held fails
  always @(posedge rclk) begin
    read_accessed <= ren_in;
    if (ren_in)
      rdata_out <= words[raddr_in];
    else if (read_accessed)
      rdata_out <= ~rdata_out;
  end

  // a read of the word being written returns the old word
  always @(posedge wclk) begin
    if (wen_in)
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
