# CLOCKS
create_clock -name clk -period 1066.7 [get_ports clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# OCV, DRIVERS, LOADS, FUNCTIONAL PORTS
source constraints/core_common.tcl

# SCAN PORTS
# The chains still toggle in this mode, so their ports take the budget of
# the functional ports beside them.
set_input_delay {*}$clk_outside -max 530 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min -20 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 530 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
