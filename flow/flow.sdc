source $::env(FUNC_SDC)

# the layout times scan shift at the functional clock as well, so the scan enable is released here
# and gets its buffer tree, and the shift paths get their hold repair
unset_case_analysis [get_ports scan_en]

# the ring chain shifts on its own clock, whose registers take scan_en as a static input in the layout
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]

# Scan enable is held at 0 in func and at 1 in shift, so sign-off times none of its paths. The layout gives it
# three core cycles (2,272 ps after the 455 ps budget), less than the 3 ns that a 5 ns shift clock leaves after
# its 2 ns budget, so that timing repair is not spent on a static input and a change of scan_en between shift
# and capture still settles within one shift cycle.
set_multicycle_path -setup 3 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 2 -from [get_ports scan_en] -to [get_clocks clk]
