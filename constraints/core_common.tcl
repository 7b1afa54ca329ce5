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

# data inputs: queue writes, descriptors, cascade words, reset
# These feed logic ahead of their first register, so they keep 504 ps inside.
set data_in [get_ports {rst_n qin*_valid qin*_queue* qin*_data* desc_valid desc_slot* desc_data* cin_valid cin_data*}]
set_input_delay {*}$clk_outside -max 530 $data_in
set_input_delay {*}$clk_outside -min -20 $data_in

# credit inputs
# A credit pulse goes straight into its counter, so the spine may take
# longer to bring it, as the merge's credits to the far cores need.
set credit_in [get_ports {res_credit cout_credit}]
set_input_delay {*}$clk_outside -max 700 $credit_in
set_input_delay {*}$clk_outside -min -20 $credit_in

# outputs
# Every output leaves a register at the edge and needs about 150 ps inside.
set data_out [get_ports {qcredit* desc_done* res_valid res_data* res_tag* res_chan stat_* cout_valid cout_data* cin_credit}]
set_output_delay {*}$clk_outside -max 700 $data_out
set_output_delay {*}$clk_outside -min 0 $data_out
