module blenheim_dpc_scan_tb;

  localparam LANES = 2;
  localparam CHAINS = 16;

  // both clocks at the shift period, in phase
  reg clk = 1'b0;

  always begin
    #2.5;
    clk = ~clk;
  end

  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  wire s_raw_tready;
  wire m_rgb_tvalid;
  wire [36*LANES-1:0] m_rgb_tdata;
  wire [5:0] m_rgb_tuser;
  wire m_rgb_tlast;
  wire switch_ready;
  wire [7:0] ring_out_data;
  wire ring_out_ctrl;

  blenheim_dpc dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_raw_tvalid(1'b0),
    .s_raw_tready(s_raw_tready),
    .s_raw_tdata({12*LANES{1'b0}}),
    .s_raw_tuser(6'd0),
    .s_raw_tlast(1'b0),
    .m_rgb_tvalid(m_rgb_tvalid),
    .m_rgb_tready(1'b1),
    .m_rgb_tdata(m_rgb_tdata),
    .m_rgb_tuser(m_rgb_tuser),
    .m_rgb_tlast(m_rgb_tlast),
    .switch_valid(1'b0),
    .switch_ready(switch_ready),
    .switch_context(2'd0),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .ring_node_id(4'h5),
    .ring_in_data(8'd0),
    .ring_in_ctrl(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_ctrl(ring_out_ctrl),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one maximal-length sequence, each chain reading it at its own offset
  reg [31:0] sequence = 32'h1;
  integer cycles = 1024;
  integer cycle;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $display("SCAN no +cycles given, shifting %0d cycles", cycles);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $display("SCAN %0d in %b out %b", cycle, scan_in, scan_out);
      sequence = {sequence[30:0], sequence[31] ^ sequence[21] ^ sequence[1] ^ sequence[0]};
      scan_in = sequence[CHAINS-1:0] ^ sequence[31:CHAINS];
    end
    $finish;
  end

endmodule
