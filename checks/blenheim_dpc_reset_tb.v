module blenheim_dpc_reset_tb;

  localparam LANES = 2;
  localparam RING_RESET_CYCLES = 8;
  localparam SETTLE_RING_CYCLES = 4;
  localparam CORE_CYCLES_AFTER = 640;

  // clocks
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always begin
    #0.455;
    clk = 1'b1;
    #0.454;
    clk = 1'b0;
  end

  // the ring clock starts at an odd offset so that its edges never meet the core's
  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // quiet inputs, every one of them driven
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  wire s_raw_tready;
  wire m_rgb_tvalid;
  wire [36*LANES-1:0] m_rgb_tdata;
  wire [5:0] m_rgb_tuser;
  wire m_rgb_tlast;
  wire switch_ready;
  wire [7:0] ring_out_data;
  wire ring_out_ctrl;
  wire [15:0] scan_out;

  blenheim_dpc dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(4'h5),
    .ring_in_data(8'd0),
    .ring_in_ctrl(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_ctrl(ring_out_ctrl),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // sampling window
  reg checking = 1'b0;
  integer core_samples = 0;
  integer ring_samples = 0;
  integer unknown_samples = 0;

  task report_unknown;
    input [8*16-1:0] name;
    begin
      if (unknown_samples < 8)
        $display("XCHECK unknown %0s at %0t ps", name, $time);
      unknown_samples = unknown_samples + 1;
    end
  endtask

  // core outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking) begin
      core_samples = core_samples + 1;
      if (^s_raw_tready === 1'bx)
        report_unknown("s_raw_tready");
      if (^switch_ready === 1'bx)
        report_unknown("switch_ready");
      if (^m_rgb_tvalid === 1'bx)
        report_unknown("m_rgb_tvalid");
      if (^m_rgb_tlast === 1'bx)
        report_unknown("m_rgb_tlast");
      if (^m_rgb_tuser === 1'bx)
        report_unknown("m_rgb_tuser");
      if (m_rgb_tvalid === 1'b1 && ^m_rgb_tdata === 1'bx)
        report_unknown("m_rgb_tdata");
    end
  end

  // ring output in the middle of each ring_clk cycle
  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples = ring_samples + 1;
      if (^ring_out_ctrl === 1'bx)
        report_unknown("ring_out_ctrl");
    end
  end

  // both resets from an unknown start, then a quiet stretch
  initial begin
    repeat (SETTLE_RING_CYCLES)
      @(negedge ring_clk);
    checking = 1'b1;
    repeat (RING_RESET_CYCLES - SETTLE_RING_CYCLES)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_CYCLES_AFTER)
      @(negedge clk);
    checking = 1'b0;
    $display("XCHECK samples core %0d ring %0d unknown %0d", core_samples, ring_samples, unknown_samples);
    $finish;
  end

endmodule
