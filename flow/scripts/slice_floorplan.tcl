# dbt_slice floorplan: outline, SRAM rows, keep-outs, tracks and pins
source flow/slice_settings.tcl
source flow/scripts/libraries.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $stdcell_lef
read_lef $platform_dir/lef/$slice_sram.lef
read_libraries {slow fast} [list $slice_sram]
read_verilog $::env(NETLIST)
link_design dbt_slice
source $platform_dir/setRC.tcl
read_constraints constraints/dbt_slice.func.sdc

set block [ord::get_db_block]

# The core stops a row short of the north and south edges and a few sites
# short of the others, so that the grid's straps end clear of the pins
# and the edges, and only the TopMetal1 straps become supply pins.
set core_inset [expr {4 * $site_width}]
initialize_floorplan -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list $core_inset $row_height [expr {$slice_width - $core_inset}] [expr {$slice_height - $row_height}]] -site CoreSite

# Tracks on the cells' grid, since the platform's miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM rows
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_sram} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 instances of $slice_sram, found [llength $srams]"
}
set sram_master [[ord::get_db] findMaster $slice_sram]
set sram_width [expr {[$sram_master getWidth] / 1000.0}]
set sram_height [expr {[$sram_master getHeight] / 1000.0}]

set free_width [expr {$slice_width - 2 * $sram_width}]
set side_gap [expr {$site_width * round($free_width * $side_gap_share / $site_width)}]
set middle_gap [expr {$free_width - 2 * $side_gap}]
set west_x $side_gap
set east_x [expr {$side_gap + $sram_width + $middle_gap}]
set north_y [expr {$row_height * floor(($slice_height - $pin_corridor - $sram_height) / $row_height)}]
set south_y $row_height

# SRAM l holds strips 8l to 8l+7, so SRAMs 0 and 1 sit under the west strips.
# The north row faces its pins south and the south row north, into the channel.
set places [list \
  [list $west_x $north_y R0] [list $west_x $south_y MX] \
  [list $east_x $north_y R0] [list $east_x $south_y MX]]
foreach name $srams place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "$name at $x $y $orientation"
}

# Rows stop a keep-out short of every SRAM.
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout -row_min_width [expr {10 * $site_width}]

# Samples on the north edge at their strips' positions
proc on_track {value} {
  return [expr {0.48 * round($value / 0.48)}]
}
for {set strip 0} {$strip < 32} {incr strip} {
  set centre [expr {($strip + 0.5) * $strip_pitch - $channel_width / 2}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set x [on_track [expr {$centre + ($bit - 3.5) * $sample_pin_step}]]
    set layer [expr {$bit % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name "fe_sample\[[expr {8 * $strip + $bit}]\]" -layer $layer \
      -location [list $x [expr {$slice_height - $pin_length / 2}]] \
      -pin_size [list 0.2 $pin_length] -placed_status
  }
}

# Edge strips on the west and east edges at the height of the channel
set channel_centre [expr {($south_y + $sram_height + $north_y) / 2}]
foreach side {west east} x [list [expr {$pin_length / 2}] [expr {$slice_width - $pin_length / 2}]] {
  set names [list edge_${side}_in\[0\] edge_${side}_in\[1\] edge_${side}_out\[0\] edge_${side}_out\[1\]]
  foreach name $names offset {-1.5 -0.5 0.5 1.5} {
    set y [expr {0.42 * round(($channel_centre + $offset * $edge_pin_step) / 0.42)}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] \
      -pin_size [list $pin_length 0.2] -placed_status
  }
}

# Everything else on the south edge inside the middle gap, inputs west
# of the clock and outputs east of it.
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match fe_sample* $name] || [string match edge_* $name]} continue
  if {$name eq "clk_core"} continue
  if {[$bterm getIoType] eq "OUTPUT"} { lappend outputs $name } else { lappend inputs $name }
}
set south [concat [lsort -dictionary $inputs] clk_core [lsort -dictionary $outputs]]
set gap_centre [expr {$west_x + $sram_width + $middle_gap / 2}]
set first [expr {$gap_centre - ([llength $south] - 1) * $south_pin_step / 2}]
if {[llength $south] * $south_pin_step > $middle_gap - 2 * $macro_keepout} {
  error "[llength $south] south pins do not fit in the middle gap of $middle_gap um"
}
set index 0
foreach name $south {
  set x [on_track [expr {$first + $index * $south_pin_step}]]
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.2 $pin_length] -placed_status
  incr index
}

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# One tie cell per load, then ABC's buffers go, and repair_design puts
# back what the layout needs. A shared tie net would reach the scan
# outputs, which the stitch needs on nets of their own.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set cell [lindex [split $tie /] 0]
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$tie
}

# The tie cells land beside their loads, some inside the keep-outs, so
# the placer takes them over.
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}
remove_buffers

# cell area against the recorded figure
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set twin [regsub {^sg13g2_dfrbp(q?)_(\d)$} [$master getName] {sg13g2_sdfrbp\1_\2}]
  if {$twin ne [$master getName]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / 1e6}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cell area %.0f um2 with %d flops at scan size, recorded %.0f um2 (%.1f%%)" \
  $cell_area $flops $slice_cell_area [expr {100.0 * $cell_area / $slice_cell_area}]]
puts [format "slice %.2f x %.2f um" $slice_width $slice_height]
if {$cell_area > 1.05 * $slice_cell_area} {
  error "cell area is more than 5% above the figure that sized the slice: update slice_cell_area in flow/slice_settings.tcl"
}

# Macro legality: inside the die, on the manufacturing grid, no overlap
set die [$block getDieArea]
set boxes {}
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % 5} { error "$name is off the manufacturing grid" }
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "$name lies outside the die"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "$name overlaps another SRAM"
    }
  }
  lappend boxes $box
}

puts [format "gaps %.2f / %.2f / %.2f um, channel %.2f um high, corridor %.2f um" \
  $side_gap $middle_gap $side_gap [expr {$north_y - $south_y - $sram_height}] [expr {$slice_height - $north_y - $sram_height}]]
write_db $::env(OUT_DB)
