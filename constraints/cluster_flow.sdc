# The functional mode with scan_en left live, for layout only: repair then
# buffers the enable's net and fixes hold on the shift paths. Sign-off's two
# modes hold scan_en by case analysis.
source constraints/cluster_func.sdc
unset_case_analysis [get_ports scan_en]

# The enable only changes between shift and capture, which both run at the
# shift clock, so its own delay is left to the tree; the cores' scan_en pins
# already take their share of the cycle inside.
set_input_delay {*}$clk_outside -max 0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# CORE PORT BUDGETS
# The flow also times every core port at its budget. The stages that write
# their SDC drop these settings, so the stages that repair timing source
# the file again.
source constraints/cluster_budgets.tcl
