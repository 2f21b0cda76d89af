# Tie cells of one kind that lie close together share one cell
# Cells are taken west to east. Each kept tie takes the loads of the ties
# after it that lie within the radius in x and y, while its fanout allows,
# and their cells and nets are removed. No cell moves.
set dbu [$block getDbUnitsPerMicron]
set tie_radius [expr {round($tie_share_radius * $dbu)}]
set removed_area 0.0

foreach {tie_master tie_pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set output [$inst findITerm $tie_pin]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {![llength $loads]} continue
    set box [$inst getBBox]
    lappend ties [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $net [llength $loads]]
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
    for {set other [expr {$first + 1}]} {$other < $count && $fanout < $tie_share_fanout} {incr other} {
      lassign [lindex $ties $other] other_x other_y other_inst other_net other_fanout
      if {$other_x - $x > $tie_radius} break
      if {[lindex $taken $other] || abs($other_y - $y) > $tie_radius || $fanout + $other_fanout > $tie_share_fanout} continue
      lset taken $other 1
      foreach iterm [lsearch -all -inline -not -exact [$other_net getITerms] [$other_inst findITerm $tie_pin]] {
        $iterm disconnect
        $iterm connect $keep_net
      }
      set master [$other_inst getMaster]
      set removed_area [expr {$removed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      odb::dbInst_destroy $other_inst
      odb::dbNet_destroy $other_net
      incr fanout $other_fanout
    }
  }
  puts "$tie_master: $count tie cells, $kept after sharing"
}
puts [format "tie sharing removed %.1f um2" $removed_area]
