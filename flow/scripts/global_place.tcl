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

# Shared tie cells

# The floorplan gave every constant input a tie cell of its own, 832 of
# them in the slice (run r12), a fifth of a point of its utilisation. Now
# that the loads have places, ties of one kind whose loads lie within
# 30 um of each other share one cell, up to the fanout limit of 8. A tie
# net that reaches a port keeps its own cell.
set block [ord::get_db_block]
set tie_radius 30000
set tie_fanout 8
foreach {tie_master tie_pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $tie_pin]]
    if {![llength $loads]} continue
    set box [[lindex $loads 0] getBBox]
    lappend ties [list [$box xCenter] [$box yCenter] $inst $net [llength $loads]]
  }
  set ties [lsort -integer -index 0 $ties]
  set count [llength $ties]
  set taken [lrepeat $count 0]
  set kept 0
  for {set first 0} {$first < $count} {incr first} {
    if {[lindex $taken $first]} continue
    lassign [lindex $ties $first] x y keep_inst keep_net fanout
    lset taken $first 1
    incr kept
    for {set other [expr {$first + 1}]} {$other < $count && $fanout < $tie_fanout} {incr other} {
      lassign [lindex $ties $other] other_x other_y other_inst other_net other_fanout
      if {$other_x - $x > $tie_radius} break
      if {[lindex $taken $other] || abs($other_y - $y) > $tie_radius || $fanout + $other_fanout > $tie_fanout} continue
      lset taken $other 1
      foreach iterm [lsearch -all -inline -not -exact [$other_net getITerms] [$other_inst findITerm $tie_pin]] {
        $iterm disconnect
        $iterm connect $keep_net
      }
      odb::dbInst_destroy $other_inst
      odb::dbNet_destroy $other_net
      incr fanout $other_fanout
    }

    # The kept cell goes to the middle of its loads.
    set sum_x 0
    set sum_y 0
    set loads [lsearch -all -inline -not -exact [$keep_net getITerms] [$keep_inst findITerm $tie_pin]]
    foreach iterm $loads {
      set box [$iterm getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
    }
    $keep_inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $keep_inst setPlacementStatus PLACED
  }
  puts "$tie_master: $count tie cells, $kept after sharing"
}

# Legal already, so that the floorplan check can hold this stage to the
# keep-outs; repair and the final detailed placement follow.
detailed_placement
check_placement -verbose

check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUT_DB)
