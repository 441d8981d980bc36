source $::env(FUNC_SDC)

# the layout times scan shift at the functional clock as well, so the scan enable is released here
# and gets its buffer tree, and the shift paths get their hold repair
unset_case_analysis [get_ports scan_en]

# the ring chain shifts on its own clock, whose registers take scan_en as a static input in the layout
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
