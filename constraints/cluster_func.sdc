# CLOCKS
create_clock -name clk -period 1066.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# fabric links to the abutting clusters
set fabric_in [get_ports {fin*_data* fin*_tag* fin*_valid fout*_credit}]
set fabric_out [get_ports {fout*_data* fout*_tag* fout*_valid fin*_credit}]
set_input_delay {*}$clk_outside -max 430 $fabric_in
set_input_delay {*}$clk_outside -min 0 $fabric_in
set_output_delay {*}$clk_outside -max 430 $fabric_out
set_output_delay {*}$clk_outside -min 0 $fabric_out

# APB
set apb_in [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max 5000 $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# scan ports
# The chains are still timed in this mode, though scan_en holds them idle,
# so their ports get a small outside budget of 100 ps and the rest of one
# cycle of their clock. The last chain runs on pclk.
set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set scan_clk_in {}
set scan_clk_out {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  lappend scan_clk_in [get_ports "scan_in\[$chain\]"]
  lappend scan_clk_out [get_ports "scan_out\[$chain\]"]
}
set scan_pclk_in [get_ports "scan_in\[$pclk_chain\]"]
set scan_pclk_out [get_ports "scan_out\[$pclk_chain\]"]
set_input_delay {*}$clk_outside -max 100 $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max 100 $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$pclk_outside -max 100 $scan_pclk_in
set_input_delay {*}$pclk_outside -min 0 $scan_pclk_in
set_output_delay {*}$pclk_outside -max 100 $scan_pclk_out
set_output_delay {*}$pclk_outside -min 0 $scan_pclk_out

# RESETS
# rst_n and presetn are asynchronous at the pins and enter two-flop
# synchronizers. The input delay gives the timer a start on each pin's own
# clock, and the bound of one clk period is what holds.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 1066.7

# CLOCK CROSSINGS
# APB transfers pass clk and pclk by a request and acknowledge handshake
# through two-flop synchronizers. Address, data and direction are held while
# the request is up and sampled two clk cycles after it, so each crossing is
# bounded to one clk period and has no hold.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1066.7
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1066.7
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
