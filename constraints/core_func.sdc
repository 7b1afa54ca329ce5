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
# The chains are still timed in this mode. Their ports run to the cluster's
# west and east edges, up to 700 um away, and leave a register or reach
# one through a buffer, so the outside takes 700 ps.
set_input_delay {*}$clk_outside -max 700 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min -20 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 700 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
