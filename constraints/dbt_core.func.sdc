# dbt_core in functional mode

# clk_core and hclk
create_clock -name clk_core -period 8.32 [get_ports clk_core]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift and test mode are off in functional operation, so the scan
# enables, the clock gates' test enables and the reset bypass are held.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ahb_outside [at_mean_arrival hclk]

# front-end samples
set_input_delay {*}$core_outside -max 2.9 [get_ports fe_sample*]
set_input_delay {*}$core_outside -min 0.0 [get_ports fe_sample*]

# fast commands
set_input_delay {*}$core_outside -max 4.2 [get_ports fc_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports fc_*]

# output link
set_input_delay {*}$core_outside -max 4.2 [get_ports link_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports link_ready]
set_output_delay {*}$core_outside -max 3.7 [get_ports {link_data* link_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {link_data* link_valid}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# scan data, held still in operation: chains 0 to 19 on clk_core, 20 on hclk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max 10.0 [get_ports {scan_in[20]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$ahb_outside -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[20]}]

# The resets assert asynchronously and are released through reset_sync,
# so each reset pin they reach gets a bound of one core period instead of
# a clocked check, and no hold check.
set_max_delay 8.32 -ignore_clock_latency -from [get_ports {rst_core_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n hresetn}]

# The AHB bridge hands requests and acknowledges between hclk and clk_core
# through sync_2ff, with the address and data held still meanwhile. Every
# path between the two clocks is bounded by one core period, which keeps
# the held words ahead of their synchronised strobe, and has no hold check.
set_max_delay 8.32 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 8.32 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
