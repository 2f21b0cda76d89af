# Global placement, then scan stitching by location
# Each level names its settings: flow/slice_settings.tcl or flow/core_settings.tcl
source $::env(SETTINGS)
source flow/scripts/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_libraries {slow fast} $::env(MACROS) [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source $platform_dir/setRC.tcl
read_constraints $::env(SDC)

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set place_density 0.62
global_placement -density $place_density -timing_driven
source flow/scripts/scan_stitch.tcl

# Legal already, so that the floorplan check can hold this stage to the
# keep-outs; repair and the final detailed placement follow.
detailed_placement
check_placement -verbose

check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUT_DB)
