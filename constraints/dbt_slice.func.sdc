# dbt_slice in functional mode
# Port budgets, version 2; version 1 stays in dbt_slice.budget.tcl
source constraints/dbt_slice.budget_v2.tcl

# clk_core
create_clock -name clk_core -period 8.32 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift and test mode are off in functional operation, so the scan
# enables of the flops and the clock gates' test enables are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

set samples [get_ports fe_sample*]
set_input_delay {*}$outside -max $sample_input_max $samples
set_input_delay {*}$outside -min $sample_input_min $samples

set commands [get_ports {seq_* cfg_sel cfg_write cfg_addr* cfg_wdata* cluster_credit}]
set_input_delay {*}$outside -max $command_input_max $commands
set_input_delay {*}$outside -min $command_input_min $commands

set results [get_ports {cfg_rdata* cluster_valid cluster_data*}]
set_output_delay {*}$outside -max $result_output_max $results
set_output_delay {*}$outside -min $result_output_min $results

set_input_delay {*}$outside -max $reset_input_max [get_ports rst_n]
set_input_delay {*}$outside -min $reset_input_min [get_ports rst_n]

set edge_inputs [get_ports {edge_west_in* edge_east_in*}]
set_input_delay {*}$outside -max $edge_input_max $edge_inputs
set_input_delay {*}$outside -min $edge_input_min $edge_inputs

set edge_outputs [get_ports {edge_west_out* edge_east_out*}]
set_output_delay {*}$outside -max $edge_output_max $edge_outputs
set_output_delay {*}$outside -min $edge_output_min $edge_outputs

set_input_delay {*}$outside -max $scan_input_max [get_ports scan_in*]
set_input_delay {*}$outside -min $scan_input_min [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $scan_output_min [get_ports scan_out*]
