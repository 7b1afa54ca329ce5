# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every flop takes its scan input. The clock gates are held open
# by their test enable.
set_case_analysis 1 [get_ports scan_en]

# OCV, DRIVERS, LOADS, FUNCTIONAL PORTS
# The functional ports keep their budgets, so that the registers at the
# edge keep a timed path in this mode too.
source constraints/core_common.tcl

# SCAN PORTS
# The tester takes 40% of the shift period on each side at the cluster's
# edges, and the cluster's wires to a core up to 1 ns more.
set_input_delay {*}$clk_outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min -20 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
