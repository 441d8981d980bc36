module blenheim_dpc(clk, rst_n, scan_en, enable_in, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input [13:0] enable_in;
  input [3:0] data_in;
  output [3:0] data_out;
  wire clock_root;
  wire memory_trunk;
  wire register_clock;
  wire scan_leaf;
  wire memory_clock_0;
  wire memory_clock_1;
  wire memory_clock_2;
  wire memory_clock_3;
  wire memory_clock_4;
  wire memory_clock_5;
  wire memory_clock_6;
  wire memory_clock_7;
  wire memory_clock_8;
  wire memory_clock_9;
  wire memory_clock_10;
  wire memory_clock_11;
  wire memory_clock_12;
  wire memory_clock_13;
  wire memory_gated_12;
  wire buffers_read_enable_0;
  wire buffers_read_enable_1;
  wire buffers_read_enable_2;
  wire buffers_read_enable_3;
  wire buffers_write_enable_0;
  wire buffers_write_enable_1;
  wire buffers_write_enable_2;
  wire buffers_write_enable_3;
  wire context_enable_0;
  wire context_enable_1;
  wire context_enable_2;
  wire context_enable_3;
  wire statistics_enable;
  wire tracker_enable;

  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clock_root));
  BUFx16f_ASAP7_75t_L memory_clock_trunk_0 (.A(clock_root), .Y(memory_trunk));
  BUFx3_ASAP7_75t_SL input_scan_en (.A(scan_en), .Y(scan_leaf));

  ICGx2_ASAP7_75t_L \buffers.bank_gate.gate  (.CLK(clock_root), .ENA(rst_n), .SE(scan_leaf),
    .GCLK(register_clock));
  SDFHx1_ASAP7_75t_L \buffers.read_address[0]$_DFF_P_  (.CLK(register_clock), .D(data_in[0]), .SE(scan_leaf), .SI(1'b0), .QN(data_out[0]));
  SDFHx1_ASAP7_75t_L \buffers.read_address[1]$_DFF_P_  (.CLK(register_clock), .D(data_in[1]), .SE(scan_leaf), .SI(1'b0), .QN(data_out[1]));
  SDFHx1_ASAP7_75t_L \buffers.read_address[2]$_DFF_P_  (.CLK(register_clock), .D(data_in[2]), .SE(scan_leaf), .SI(1'b0), .QN(data_out[2]));
  SDFHx1_ASAP7_75t_L \buffers.read_address[3]$_DFF_P_  (.CLK(register_clock), .D(data_in[3]), .SE(scan_leaf), .SI(1'b0), .QN(data_out[3]));

  BUFx2_ASAP7_75t_L enable_buffer_0 (.A(enable_in[0]), .Y(buffers_read_enable_0));
  ICGx4_ASAP7_75t_L memory_clock_gate_0 (.CLK(memory_trunk), .ENA(buffers_read_enable_0), .SE(scan_leaf), .GCLK(memory_clock_0));
  BUFx2_ASAP7_75t_L enable_buffer_1 (.A(enable_in[1]), .Y(buffers_write_enable_0));
  ICGx4_ASAP7_75t_L memory_clock_gate_1 (.CLK(memory_trunk), .ENA(buffers_write_enable_0), .SE(scan_leaf), .GCLK(memory_clock_1));
  fakeregfile_128x64 \buffers.buffers[0].memory.memory  (.ren_in(buffers_read_enable_0), .rclk(memory_clock_0), .wen_in(buffers_write_enable_0), .wclk(memory_clock_1));

  BUFx2_ASAP7_75t_L enable_buffer_2 (.A(enable_in[2]), .Y(buffers_read_enable_1));
  ICGx4_ASAP7_75t_L memory_clock_gate_2 (.CLK(memory_trunk), .ENA(buffers_read_enable_1), .SE(scan_leaf), .GCLK(memory_clock_2));
  BUFx2_ASAP7_75t_L enable_buffer_3 (.A(enable_in[3]), .Y(buffers_write_enable_1));
  ICGx4_ASAP7_75t_L memory_clock_gate_3 (.CLK(memory_trunk), .ENA(buffers_write_enable_1), .SE(scan_leaf), .GCLK(memory_clock_3));
  fakeregfile_128x64 \buffers.buffers[1].memory.memory  (.ren_in(buffers_read_enable_1), .rclk(memory_clock_2), .wen_in(buffers_write_enable_1), .wclk(memory_clock_3));

  BUFx2_ASAP7_75t_L enable_buffer_4 (.A(enable_in[4]), .Y(buffers_read_enable_2));
  ICGx4_ASAP7_75t_L memory_clock_gate_4 (.CLK(memory_trunk), .ENA(buffers_read_enable_2), .SE(scan_leaf), .GCLK(memory_clock_4));
  BUFx2_ASAP7_75t_L enable_buffer_5 (.A(enable_in[5]), .Y(buffers_write_enable_2));
  ICGx4_ASAP7_75t_L memory_clock_gate_5 (.CLK(memory_trunk), .ENA(buffers_write_enable_2), .SE(scan_leaf), .GCLK(memory_clock_5));
  fakeregfile_128x64 \buffers.buffers[2].memory.memory  (.ren_in(buffers_read_enable_2), .rclk(memory_clock_4), .wen_in(buffers_write_enable_2), .wclk(memory_clock_5));

  BUFx2_ASAP7_75t_L enable_buffer_6 (.A(enable_in[6]), .Y(buffers_read_enable_3));
  ICGx4_ASAP7_75t_L memory_clock_gate_6 (.CLK(memory_trunk), .ENA(buffers_read_enable_3), .SE(scan_leaf), .GCLK(memory_clock_6));
  BUFx2_ASAP7_75t_L enable_buffer_7 (.A(enable_in[7]), .Y(buffers_write_enable_3));
  ICGx4_ASAP7_75t_L memory_clock_gate_7 (.CLK(memory_trunk), .ENA(buffers_write_enable_3), .SE(scan_leaf), .GCLK(memory_clock_7));
  fakeregfile_128x64 \buffers.buffers[3].memory.memory  (.ren_in(buffers_read_enable_3), .rclk(memory_clock_6), .wen_in(buffers_write_enable_3), .wclk(memory_clock_7));

  BUFx2_ASAP7_75t_L enable_buffer_8 (.A(enable_in[8]), .Y(context_enable_0));
  ICGx4_ASAP7_75t_L memory_clock_gate_8 (.CLK(memory_trunk), .ENA(context_enable_0), .SE(scan_leaf), .GCLK(memory_clock_8));
  fakeram_256x128 \switch_control.memories[0].memory.memory  (.ce_in(context_enable_0), .clk(memory_clock_8));

  BUFx2_ASAP7_75t_L enable_buffer_9 (.A(enable_in[9]), .Y(context_enable_1));
  ICGx4_ASAP7_75t_L memory_clock_gate_9 (.CLK(memory_trunk), .ENA(context_enable_1), .SE(scan_leaf), .GCLK(memory_clock_9));
  fakeram_256x128 \switch_control.memories[1].memory.memory  (.ce_in(context_enable_1), .clk(memory_clock_9));

  BUFx2_ASAP7_75t_L enable_buffer_10 (.A(enable_in[10]), .Y(context_enable_2));
  ICGx4_ASAP7_75t_L memory_clock_gate_10 (.CLK(memory_trunk), .ENA(context_enable_2), .SE(scan_leaf), .GCLK(memory_clock_10));
  fakeram_256x128 \switch_control.memories[2].memory.memory  (.ce_in(context_enable_2), .clk(memory_clock_10));

  BUFx2_ASAP7_75t_L enable_buffer_11 (.A(enable_in[11]), .Y(context_enable_3));
  ICGx4_ASAP7_75t_L memory_clock_gate_11 (.CLK(memory_trunk), .ENA(context_enable_3), .SE(scan_leaf), .GCLK(memory_clock_11));
  fakeram_256x128 \switch_control.memories[3].memory.memory  (.ce_in(context_enable_3), .clk(memory_clock_11));

  BUFx2_ASAP7_75t_L enable_buffer_12 (.A(enable_in[12]), .Y(tracker_enable));
  ICGx4_ASAP7_75t_L memory_clock_gate_12 (.CLK(memory_trunk), .ENA(tracker_enable), .SE(scan_leaf), .GCLK(memory_gated_12));
  BUFx4_ASAP7_75t_L memory_clock_buffer_12 (.A(memory_gated_12), .Y(memory_clock_12));
  fakeram7_256x32 \tracker.memory.memory  (.ce_in(tracker_enable), .clk(memory_clock_12));

  BUFx2_ASAP7_75t_L enable_buffer_13 (.A(enable_in[13]), .Y(statistics_enable));
  ICGx4_ASAP7_75t_L memory_clock_gate_13 (.CLK(memory_trunk), .ENA(statistics_enable), .SE(scan_leaf), .GCLK(memory_clock_13));
  fakeram_256x64 \zone_statistics.memory.memory  (.ce_in(statistics_enable), .clk(memory_clock_13));
endmodule
