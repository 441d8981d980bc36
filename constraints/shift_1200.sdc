# times in ps, capacitances in fF

# clocks: both shift at 200 MHz, and no chain holds flops of both
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: the chains are selected
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory macros have a typical view only, so they carry twice the derate of the cells
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells
set_timing_derate -late -cell_check 1.10 $memory_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# core ports and the core chains, 2 ns of the shift period
set core_inputs [get_ports {rst_n s_raw_tvalid s_raw_tdata[*] s_raw_tuser[*] s_raw_tlast m_rgb_tready switch_valid switch_context[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {s_raw_tready m_rgb_tvalid m_rgb_tdata[*] m_rgb_tuser[*] m_rgb_tlast switch_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring ports and the ring chain, 2 ns of the shift period
# ring_node_id is a static strap, timed as a ring input because only ring registers read it
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_ctrl ring_node_id[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_ctrl scan_out[15]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# ring to core: the request enters sync_2ff, and its command, address and data are held while it is high
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring to core: the same crossing has no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# core to ring: the acknowledge and the core reset enter sync_2ff, and the read data is held while acknowledge is high
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# core to ring: the same crossing has no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
