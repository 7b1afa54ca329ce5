# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM model has a typical view only, so its own arcs take 10%.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# spine side: queue writes, descriptors, result credit, reset
set spine_in [get_ports {rst_n qin*_valid qin*_queue* qin*_data* desc_valid desc_slot* desc_data* res_credit}]
set spine_out [get_ports {qcredit* desc_done* res_valid res_data* res_tag* res_chan stat_*}]
set_input_delay {*}$clk_outside -max 530 $spine_in
set_input_delay {*}$clk_outside -min -20 $spine_in
set_output_delay {*}$clk_outside -max 530 $spine_out
set_output_delay {*}$clk_outside -min 0 $spine_out

# cascade from the west neighbour and to the east one
set cascade_in [get_ports {cin_valid cin_data* cout_credit}]
set cascade_out [get_ports {cout_valid cout_data* cin_credit}]
set_input_delay {*}$clk_outside -max 530 $cascade_in
set_input_delay {*}$clk_outside -min -20 $cascade_in
set_output_delay {*}$clk_outside -max 530 $cascade_out
set_output_delay {*}$clk_outside -min 0 $cascade_out
