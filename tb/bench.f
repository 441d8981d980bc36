--timescale 1ns/1ps
rtl/blenheim_dpc.v
rtl/clock_gate.v
rtl/config_registers.v
rtl/context_switch.v
rtl/defect_lookup.v
rtl/defect_tracker.v
rtl/line_buffers.v
rtl/pixel_lane.v
rtl/raw_input.v
rtl/rgb_output.v
rtl/ring_node.v
rtl/sram_context.v
rtl/sram_line_buffer.v
rtl/sram_statistics.v
rtl/sram_tracker.v
rtl/statistics.v
rtl/sync_2ff.v
tb/models/fakeram7_256x32.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/cells/ICGx1_ASAP7_75t_L.v
tb/blenheim_dpc_tb.sv
