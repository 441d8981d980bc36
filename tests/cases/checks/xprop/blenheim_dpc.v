module blenheim_dpc (
  input         clk,
  input         rst_n,
  input         s_raw_tvalid,
  output        s_raw_tready,
  input  [23:0] s_raw_tdata,
  input  [5:0]  s_raw_tuser,
  input         s_raw_tlast,
  output        m_rgb_tvalid,
  input         m_rgb_tready,
  output [71:0] m_rgb_tdata,
  output [5:0]  m_rgb_tuser,
  output        m_rgb_tlast,
  input         switch_valid,
  output        switch_ready,
  input  [1:0]  switch_context,
  input         ring_clk,
  input         ring_rst_n,
  input  [3:0]  ring_node_id,
  input  [7:0]  ring_in_data,
  input         ring_in_ctrl,
  output [7:0]  ring_out_data,
  output        ring_out_ctrl,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  reg reset_n;
  reg valid;
  wire gated_clk;

  always @(posedge clk)
    reset_n <= rst_n;

  // the gate opens on input data alone, so the reset never reaches the valid register
  ICGx1_ASAP7_75t_L gate (
    .CLK (clk),
    .ENA (s_raw_tvalid),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

  always @(posedge gated_clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else
      valid <= 1'b1;
  end

  assign m_rgb_tvalid = valid;
  assign s_raw_tready = reset_n;
  assign m_rgb_tdata = 72'd0;
  assign m_rgb_tuser = 6'd0;
  assign m_rgb_tlast = 1'b0;
  assign switch_ready = reset_n;
  assign ring_out_data = 8'd0;
  assign ring_out_ctrl = 1'b0;
  assign scan_out = 16'd0;

endmodule
