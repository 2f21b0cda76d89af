# dbt_slice global and detailed routing, with antenna repair
source flow/slice_settings.tcl
source flow/scripts/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_libraries {slow fast} $::env(MACROS)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Global route

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Metal3 and Metal5 keep their full capacity. The north SRAMs block
# Metal1 to Metal4, so every net that leaves the pin corridor above them
# runs sideways on these two layers to a gap, and at the settings' 0.5 and
# 0.15 global routing overflowed there in over 2,000 gcells.
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal5 0.0

pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the routed estimate, with the moved nets routed again. The
# long nets from the pin corridor round the SRAMs to their data pins have
# a buffer beside the pin from the tree stage. Splitting every wire over
# 400 um here took 1,128 buffers, and the incremental global route after
# them stopped on congestion (GRT-0232) after 95 minutes.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair_design.rpt

# Setup gets a wide margin by sizing alone. Hold gets 0.1 ns, because the
# sample capture registers' clock in the pin corridor came out up to
# 0.17 ns later after detailed routing than on the global routes (r22),
# and every hold miss left here costs an ECO round.
estimate_parasitics -global_routing
repair_setup
repair_timing -setup -setup_margin 0.3 -skip_buffering
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Diodes beside the gates on input ports and beside the SRAM inputs, once
# the repairs have settled which gates those are
source flow/scripts/guard_diodes.tcl
global_route -start_incremental
puts "[guard_diodes $::env(MACROS) guard_diode] diodes at ports and SRAM inputs"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_diodes.rpt
check_placement -verbose

# Antennas before detailed routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_supplies

# Detailed route

set route_options [list -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# Each repair round runs the router again on what moved.
for {set round 1} {$round <= 4 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt

if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area

write_db $::env(OUT_DB)
