# Detailed placement, legality and supply checks, and the placed timing
# Each level names its settings: flow/slice_settings.tcl or flow/core_settings.tcl
source $::env(SETTINGS)
source flow/scripts/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_libraries {slow fast} $::env(MACROS) [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source $platform_dir/setRC.tcl
read_constraints $::env(SDC)

set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_placement
optimize_mirroring

# Legalising moves cells off their repaired places, so setup is repaired
# once more on the legal placement and the new cells legalised.
estimate_parasitics -placement
repair_setup
detailed_placement
check_placement -verbose

if {[info exists tie_share_radius]} {
  set block [ord::get_db_block]
  source flow/scripts/share_ties.tcl
  check_placement -verbose
}

# supplies of the new cells
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# timing as signed off in functional mode
check_constraints
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -format full -digits 3
report_checks -path_delay min -scenes slow -format full -digits 3
report_checks -path_delay min -scenes fast -format full -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
