# dbt_slice global and detailed routing, with antenna repair
source flow/settings.tcl
source flow/scripts/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_libraries {slow fast} $::env(MACROS)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]

# Diodes at the inputs

# The slice's abstract carries no antenna figures, so the top's wires
# reach the input buffers unseen by its antenna check. A diode beside each
# input buffer protects the gate whatever the top routes to the pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set inst [odb::dbInst_create $block $diode antenna_input_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$bterm getNet]
    incr index
  }
}
puts "$index input diodes"
global_connect
detailed_placement
check_placement -verbose

# Global route

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The north SRAMs block Metal1 to Metal4, so every sample bit leaves the
# pin corridor above them sideways on Metal3 and Metal5. With the settings'
# 0.5 on Metal3, global routing overflowed in 2,198 places there, with 0.1
# in none.
set_global_routing_layer_adjustment Metal3 0.1
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the routed estimate, with the moved nets routed again
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_setup
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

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
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt

if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area

write_db $::env(OUT_DB)
