# The functional mode with scan_en left live, for layout only: repair then
# buffers the enable's net and fixes hold on the shift paths. Sign-off's two
# modes hold scan_en by case analysis.
source constraints/core_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_outside -max 530 [get_ports scan_en]
set_input_delay {*}$clk_outside -min -20 [get_ports scan_en]
