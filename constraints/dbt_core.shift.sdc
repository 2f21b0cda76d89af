# dbt_core in scan shift

# both clocks from the tester at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tester holds scan_en and test_mode high for the whole shift, so the
# chains are stitched through the scan inputs, every clock gate is open
# and every reset pin is driven from its reset port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ahb_outside [at_mean_arrival hclk]

# AHB-Lite and chain 20 on hclk, everything else on clk_core
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn scan_in[20]}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[20]}]
set core_inputs [get_ports {rst_core_n fe_sample* fc_* link_ready scan_en test_mode}]
set core_outputs [get_ports {link_data* link_valid}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# The functional paths of the AHB bridge between hclk and clk_core stay
# bounded by one core period in shift, with no hold check, as in operation.
set_max_delay 8.32 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 8.32 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
