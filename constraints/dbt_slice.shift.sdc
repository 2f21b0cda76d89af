# dbt_slice in scan shift
# Port budgets, version 2; version 1 stays in dbt_slice.budget.tcl
source constraints/dbt_slice.budget_v2.tcl

# clk_core from the tester at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tester holds scan_en and test_mode high for the whole shift, so the
# chains are stitched through the scan inputs and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

# The slice's timing views are written with the clock undriven, because
# write_timing_model adds the clock driver's delay into every arc.
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk_core]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set inputs [get_ports {fe_sample* seq_* cfg_sel cfg_write cfg_addr* cfg_wdata* cluster_credit rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $shift_input_max $inputs
set_input_delay {*}$outside -min $shift_input_min $inputs

# The edge inputs keep their functional hold budget, because the clock
# paths of neighbouring slices differ in shift exactly as in operation.
set edge_inputs [get_ports {edge_west_in* edge_east_in*}]
set_input_delay {*}$outside -max $shift_input_max $edge_inputs
set_input_delay {*}$outside -min $edge_input_min $edge_inputs

set outputs [get_ports {cfg_rdata* cluster_valid cluster_data* edge_west_out* edge_east_out* scan_out*}]
set_output_delay {*}$outside -max $shift_output_max $outputs
set_output_delay {*}$outside -min $shift_output_min $outputs
