module equivalence_sample (
  input         clk,
  input         rst_n,
  input  [3:0]  data_in,
  output [3:0]  data_out,
  input         ring_clk,
  input         ring_rst_n,
  input         ring_in,
  output        ring_out,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  reg [3:0] data;
  reg ring_data;

  always @(posedge clk) begin
    if (!rst_n)
      data <= 4'd0;
    else
      data <= data_in;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_data <= 1'b0;
    else
      ring_data <= ring_in;
  end

  assign data_out = data;
  assign ring_out = ring_data;
  assign scan_out = 16'd0;

endmodule
