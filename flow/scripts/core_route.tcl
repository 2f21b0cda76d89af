# dbt_core global and detailed routing, with antenna repair
source flow/core_settings.tcl
source flow/scripts/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
read_libraries {slow fast} $::env(MACROS) $::env(BLOCK_LIBS)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]

# Diodes at the slice edges

# The slice's abstract carries no antenna figures, so the checker can't
# see a gate behind a slice input, nor count a slice output as a diode. An
# sg13g2_antennanp goes beside each slice input that a top cell drives,
# in the band below a south pin or in the port strip above a sample pin,
# and beside each top gate that a slice output drives. Inputs fed from the
# next slice have no top-level wire.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set slice_box [[$block findInst u_slice0] getBBox]
set band_top [expr {[$slice_box yMin] - 2 * [$diode getHeight]}]
set strip_bottom [expr {[$slice_box yMax] + 2 * [$diode getHeight]}]
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbt_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set band_cells [lmap other [$net getITerms] {expr {[[[$other getInst] getMaster] isBlock] ? [continue] : $other}}]
    if {[$iterm isInputSignal] && [llength $band_cells]} {
      set pin [$iterm getBBox]
      set y [expr {[$pin yCenter] > ([$slice_box yMin] + [$slice_box yMax]) / 2 ? $strip_bottom : $band_top}]
      lappend places [list $net [$pin xCenter] $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach other $band_cells {
        if {[$other isInputSignal]} {
          lappend places [list $net {*}[[$other getInst] getLocation]]
        }
      }
    }
  }
}
set index 0
foreach place $places {
  lassign $place net x y
  set inst [odb::dbInst_create $block $diode antenna_slice_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr index
}
puts "$index diodes at the slice edges"
global_connect
detailed_placement
check_placement -verbose

# Global route

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair on the routed estimate, with the moved nets routed again. The
# estimate reads the band's long nets lighter than sign-off's extraction
# does, so slew, capacitance, setup and hold are repaired with wide
# margins here.
repair_design -slew_margin 50 -cap_margin 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.8 -repair_tns 100
repair_setup
source flow/scripts/ready_stem.tcl
foreach net $stem_nets { $net setDoNotTouch 1 }
repair_timing -hold -hold_margin 0.1
foreach net $stem_nets { $net setDoNotTouch 0 }
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
foreach corner {slow fast} {
  set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -scenes $corner -path_delay max] {get_property $path slack}]]
  set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -scenes $corner -path_delay min] {get_property $path slack}]]
  puts [format "%s after global route: worst setup %.3f ns, worst hold %.3f ns" $corner $setup $hold]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Diodes beside the gates on input ports and beside the SRAM inputs, once
# the repairs have settled which gates those are. The chip's wire to the
# block's ports is as unseen here as the top's wire is in the slice.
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

# GLOBAL_ONLY stops a trial run here, to judge it before detailed routing.
if {[info exists ::env(GLOBAL_ONLY)]} {
  write_db $::env(OUT_DB)
  exit
}

# Detailed route

set route_options [list -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# Each repair round runs the router again on what moved.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt

# Every signal net with two pins or more has wire.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted [$net getName]
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets are left unrouted, among them [lrange $unrouted 0 4]"
}
report_design_area

write_db $::env(OUT_DB)
