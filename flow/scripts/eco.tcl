# Repairs on a routed database against extracted wires, at either level: one
# round. flow/scripts/eco.sh runs the rounds, each in three sessions:
#   extract   (no OUT_DB, no COUNT)  writes the SPEF of IN_DB
#   judge     (COUNT)                counts violations into COUNT, router's report to DRC
#   repair    (OUT_DB)               repairs and routes again, writes OUT_DB
source $::env(SETTINGS)
source flow/scripts/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)

# Extraction

# extract_parasitics rewrites the wires, and a database written after it
# loses the router's patches. The wires are therefore extracted in a
# session of their own, which writes only the SPEF.
if {![info exists ::env(OUT_DB)] && ![info exists ::env(COUNT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
  exit
}

read_libraries {slow fast typ} $::env(MACROS) [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

# Wires at each corner

# Sign-off takes the extracted capacitance times 1.12 at the slow corner
# and 0.88 at the fast one. The SRAM data pins allow 0.6 ns of slew at
# the slow corner but only 0.48 ns at the typical one, so that corner is
# loaded too. The slow corner gets 5% more on top, as a margin for the
# capacitance and slew limits: in run r12 a pin that this stage read just
# under its limit came out 0.4 fF over it at sign-off.
set file [open $::env(SPEF)]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.176 fast 0.88 typ 1} {
  set spef [file rootname $::env(SPEF)]_$corner.spef
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $file
  read_spef -corner $corner $spef
}
unset nominal

# The SDC picks its port reference register from the clock arrivals it
# sees, so it is read only after the extracted wires. Read ahead of them,
# it took a register 0.08 ns off the mean and hid a setup miss.
read_constraints $::env(SDC)

# Pins that break a limit, from report_check_types
proc violators {option} {
  utl::redirectStringBegin
  report_check_types $option -violators
  set text [utl::redirectStringEnd]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Endpoints that miss setup or hold at any corner, by the margins given
proc misses {delay margin} {
  set names {}
  foreach corner {slow fast typ} {
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $names]
}

proc report_corners {} {
  foreach corner {slow fast typ} {
    set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -scenes $corner -path_delay max] {get_property $path slack}]]
    set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -scenes $corner -path_delay min] {get_property $path slack}]]
    puts [format "%s: worst setup %.3f ns, worst hold %.3f ns" $corner $setup $hold]
  }
}

# Worst slack through a pin over every corner
proc worst_through {pin delay} {
  set worst 1e9
  foreach corner {slow fast typ} {
    foreach path [find_timing_paths -through $pin -scenes $corner -path_delay $delay] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Signal nets named in a router's DRC report
proc drc_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Judge: what sign-off's slack and electrical checks will count, in both
# modes (shift hold is judged here with the functional paths, since the
# scan enable and test mode are free).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
report_corners
set counts [list setup [llength [misses max 0]] hold [llength [misses min 0]] \
  slew [llength [violators -max_slew]] capacitance [llength [violators -max_capacitance]] \
  fanout [llength [violators -max_fanout]]]
puts "violations: $counts"
if {[info exists ::env(COUNT)]} {
  # Router and antenna rules

  # Round 0's wires come from the route stage, so the router's rules are
  # checked on the database itself and not taken from a log. A round with
  # any violation here is never kept.
  drt::check_drc -output_file $::env(DRC)
  set file [open $::env(DRC)]
  set router [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set antennas [check_antennas -report_file [file rootname $::env(DRC)]_antennas.rpt]
  puts "router violations $router, antenna violations $antennas"

  # Fanout is left out of the total, because these repairs don't change it.
  set total [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts fanout]}]
  set file [open $::env(COUNT) w]
  puts $file "$total $router $antennas $counts"
  close $file
  report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  exit
}

# Repairs

set setup_margin 0.02
set hold_margin 0.03

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal5 0.0

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

remove_fillers
global_route -start_incremental

# repair_design is left out here. It counts the antenna diodes as fanout,
# which sign-off doesn't, and in a trial on the first routed run it split
# the reset tree with buffers that landed 150 um away.

# Hold cells on setup misses

# A hold delay cell from the route stage may cost setup once the wires are
# extracted. Each such cell is swapped for the longest shorter cell that
# keeps setup and hold at every corner.
set shorter {
  sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  sg13g2_dlygate4sd1_1 {sg13g2_buf_1}
}
set delay_cells {}
foreach corner {slow fast typ} {
  foreach path [find_timing_paths -scenes $corner -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      # A port pin gives every cell on its net, so only instance pins count.
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 1 && [dict exists $shorter [get_property $cell ref_name]] && [get_full_name $cell] ni $delay_cells} {
        lappend delay_cells [get_full_name $cell]
      }
    }
  }
}
foreach name $delay_cells {
  set output [get_pins $name/X]
  set original [get_property [get_cells $name] ref_name]
  set chosen ""
  foreach candidate [dict get $shorter $original] {
    replace_cell [get_cells $name] $candidate
    set setup [worst_through $output max]
    set hold [worst_through $output min]
    puts [format "%s as %s: setup %.3f ns, hold %.3f ns" $name $candidate $setup $hold]
    if {$setup >= $setup_margin && $hold >= $hold_margin} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [get_cells $name] $original
    puts "$name: no shorter cell keeps setup and hold, left as $original"
  }
}

# Room for new buffers

# With every other cell locked, the legaliser takes a new buffer to the
# nearest free site however far, and the pin corridor over the north SRAMs
# is almost full. On the routed slice of run r22, a second buffer for
# input11510/X (as round 1 of run r23 added) landed 180 um away beside an
# SRAM, with the SRAM's corner between it and its pin, and r23's router left
# that net (cap_eco_net_1_012940) shorted to a Metal5 VSS strap over the
# SRAM. Each buffer therefore goes by hand into the nearest gap whose box
# with the pin is clear of every macro, and is held there through
# legalisation.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_boxes {}
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst isPlaced]} {
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Regions count as taken, so that a buffer outside their groups never lands
# in one (the top's reset and merge fences).
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  set taken [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
  foreach fence $fences {
    lassign $fence left bottom right top
    if {$bottom < [$box yMax] && [$box yMin] < $top} {
      lappend taken [list $left $right]
    }
  }
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$right <= $x || $left >= [$box xMax]} continue
    if {$left > $x} {
      lappend gaps [list $x $left [$box yMin] [$row getOrient] [$box xMin]]
    }
    set x $right
  }
  if {$x < [$box xMax]} {
    lappend gaps [list $x [$box xMax] [$box yMin] [$row getOrient] [$box xMin]]
  }
}
unset spans

# The gap nearest a point for a cell of the given width, as {x y orientation},
# which is then taken out of the list
proc free_spot {x y width} {
  global gaps macro_boxes site row_height
  # A pin on a macro's edge counts from just outside that edge.
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
    set sides [list [expr {$x - $left}] [list [expr {$left - 1}] $y] [expr {$right - $x}] [list [expr {$right + 1}] $y] \
      [expr {$y - $bottom}] [list $x [expr {$bottom - 1}]] [expr {$top - $y}] [list $x [expr {$top + 1}]]]
    lassign [lindex [lsort -integer -stride 2 -index 0 $sides] 1] x y
  }
  set best -1
  set index 0
  foreach gap $gaps {
    lassign $gap left right row_y orientation row_x
    # A fence edge need not fall on a site, so both ends go to the site grid.
    set left [expr {$row_x + ($left - $row_x + $site - 1) / $site * $site}]
    set right [expr {$row_x + ($right - $row_x) / $site * $site}]
    if {$right - $left >= $width} {
      set spot [expr {min(max($x - $width / 2, $left), $right - $width)}]
      set spot [expr {$left + ($spot - $left) / $site * $site}]
      set distance [expr {abs($spot + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set clear 1
        foreach box $macro_boxes {
          lassign $box macro_left macro_bottom macro_right macro_top
          if {min($x, $spot) < $macro_right && $macro_left < max($x, $spot + $width)
              && min($y, $row_y) < $macro_top && $macro_bottom < max($y, $row_y + $row_height)} {
            set clear 0
          }
        }
        if {$clear} {
          set best $index
          set best_distance $distance
          set best_spot $spot
        }
      }
    }
    incr index
  }
  if {$best < 0} {
    return {}
  }
  lassign [lindex $gaps $best] left right row_y orientation row_x
  set rest {}
  if {$best_spot > $left} {
    lappend rest [list $left $best_spot $row_y $orientation $row_x]
  }
  if {$right > $best_spot + $width} {
    lappend rest [list [expr {$best_spot + $width}] $right $row_y $orientation $row_x]
  }
  set gaps [lreplace $gaps $best $best {*}$rest]
  return [list $best_spot $row_y $orientation]
}

# Moves a new buffer into the nearest clear gap, where legalisation holds it
# unless repair resizes it
set by_hand [dict create]
proc place_by_hand {instance pin_box} {
  global by_hand
  set inst [sta::sta_to_db_inst $instance]
  set spot [free_spot [$pin_box xCenter] [$pin_box yCenter] [[$inst getMaster] getWidth]]
  if {$spot eq ""} {
    puts "[$inst getName]: no free gap clear of the macros, left to the legaliser"
    return
  }
  lassign $spot x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  dict set by_hand [$inst getName] [[$inst getMaster] getName]
  puts [format "%s at %.2f %.2f, %.1f um from its pin" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {(abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])) / 1000.0}]]
}

# Capacitance and slew at cells

# A driver over its capacitance limit, or whose net brings a cell input
# over its slew limit, gets a strong buffer beside it, so that the driver
# sees only a stub. SRAM pins are left to the step below.
set drivers {}
foreach name [concat [violators -max_capacitance] [violators -max_slew]] {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} continue
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $pin] == 1 && [get_full_name $pin] ni $drivers
      && [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] ne "CLOCK"} {
    lappend drivers [get_full_name $pin]
  }
}
set index 0
foreach name $drivers {
  set pin [get_pins $name]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
    -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
    -buffer_name cap_eco_$::env(ROUND)_$index -net_name cap_eco_net_$::env(ROUND)_$index]
  place_by_hand $buffer $box
  incr index
}
puts "$index drivers buffered for capacitance and slew"

# Slew at macro pins

# A net that reaches an SRAM pin around the macro is long, and the pin
# allows less slew than any cell. Each such pin gets a buffer of its own
# beside it.
set index 0
foreach name [violators -max_slew] {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property [get_cells -of_objects $pin] ref_name] ni $::env(MACROS)} continue
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
    -buffer_name slew_sram_$::env(ROUND)_$index -net_name slew_sram_net_$::env(ROUND)_$index]
  place_by_hand $buffer $box
  incr index
}
puts "$index macro pins buffered for slew"

# Setup and hold

repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning

# Sizing alone left a recovery miss on the top's reset tree (-0.075 ns in
# run r13), whose chains of small buffers from placement run over
# millimetres of the band. Where sizing leaves a setup miss, buffering may
# repair it too.
if {[llength [misses max 0]]} {
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
}
repair_timing -hold -hold_margin $hold_margin

# repair_timing leaves a few port registers whose setup slack is smaller
# than its delay cells. Each gets the largest single cell that its setup
# slack allows (about 0.3 ns for the short delay cell at the slow corner).
set index 0
foreach name [misses min 0] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set setup [get_property $pin slack_max]
  if {$setup > 0.45} {
    set cell sg13g2_dlygate4sd1_1
  } elseif {$setup > 0.3} {
    set cell sg13g2_buf_1
  } else {
    puts "no room for hold delay at $name, setup slack $setup ns"
    continue
  }
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_eco_$::env(ROUND)_$index -net_name hold_eco_net_$::env(ROUND)_$index
  incr index
}
puts "$index hold cells added by hand"

# A new cell on an input port's net or at an SRAM pin gets its diode, as at
# the route stage.
source flow/scripts/guard_diodes.tcl
puts "[guard_diodes $::env(MACROS) guard_diode_eco_$::env(ROUND)] diodes added at ports and SRAM inputs"

# Only new and resized cells move in legalisation: a neighbour that moves
# takes its nets into the router again, and in run r08 three long nets
# came back with about 0.47 pF of detour that way. Buffers placed by hand
# stay too, unless repair has resized them since.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {([dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master)
      || ([dict exists $by_hand $name] && [dict get $by_hand $name] eq $master)} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of every new, resized or moved cell are routed again.
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} continue
  puts "changed: $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}

# So are the nets that the judge found breaking the router's rules.
foreach net [drc_nets $::env(DRC)] {
  puts "router violation on [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "$rerouted nets routed again"
report_corners

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt
global_connect
check_supplies

set route_options [list -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route {*}$route_options
}

# A route on a routed block can end with a few violations on nets it could
# not rip up cleanly. Those nets lose their wires and are routed once more.
set left [detailed_route_num_drvs]
if {$left > 0} {
  set nets [drc_nets $::env(REPORT_DIR)/eco_route_drc.rpt]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_options
  puts "router violations: $left on [llength $nets] nets, then [detailed_route_num_drvs]"
}
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

report_design_area
write_db $::env(OUT_DB)
