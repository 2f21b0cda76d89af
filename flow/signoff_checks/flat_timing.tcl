# Flat timing of dbt_core with its four slices, one mode and corner per session (OpenSTA)

set corner $::env(CORNER)
set stem $::env(OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Libraries and netlists

source flow/scripts/libraries.tcl
read_libraries [list $corner] [list $slice_sram $band_sram]
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(CORE_NETLIST)
link_design dbt_core

proc read_parasitics {} {
  global slices
  if {$::env(CORE_SPEF) ne ""} {
    read_spef $::env(CORE_SPEF)
  }
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}

# Constraints

# The SPEF is read again after the SDC, because the mean clock arrival in
# the SDC times the design and the timer keeps the reduced nets from then on.
read_parasitics
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

report_parasitic_annotation -report_unannotated > ${stem}_annotation.rpt

# Drivers whose net has no load need no parasitics: unread input ports and
# the unused read data of the event buffer's write ports.
set unloaded [open ${stem}_unloaded.txt w]
set annotation [open ${stem}_annotation.rpt]
foreach line [split [read $annotation] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    continue
  }
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads == 0} { puts $unloaded $name }
}
close $annotation
close $unloaded

set facts [open $stem.tsv w]
proc fact {args} {
  puts $::facts [join $args \t]
}
proc slack_of {path_ends {inside *}} {
  set worst ""
  foreach path_end $path_ends {
    if {![string match $inside [get_full_name [get_property $path_end endpoint]]]} continue
    set slack [get_property $path_end slack]
    if {$slack eq "" || ![string is double $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Whole design

foreach {check side} {setup max hold min} {
  fact worst $check [worst_slack -$side] [total_negative_slack -$side]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 4 > ${stem}_$check.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> ${stem}_$check.rpt
}

# Edge strips between neighbours, east then west

# A -through on each of the two slice pins finds nothing, because the two
# pins sit on one wire. So the paths go through the sending pins, and only
# those that end in the neighbour count.
file delete ${stem}_edges.rpt
for {set west 0} {$west < 3} {incr west} {
  set east [expr {$west + 1}]
  foreach {name from neighbour} [list \
      u_slice$west-u_slice$east [get_pins u_slice$west/edge_east_out*] u_slice$east \
      u_slice$east-u_slice$west [get_pins u_slice$east/edge_west_out*] u_slice$west] {
    set row [list edge $name]
    foreach {check side} {setup max hold min} {
      set path_ends [find_timing_paths -through $from -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
      lappend row $check [slack_of $path_ends $neighbour/*]
      report_checks -through $from -path_delay $side -format full -digits 4 >> ${stem}_edges.rpt
    }
    fact {*}$row
  }
}

# Slice port groups over the four places

set groups {
  fe_sample {fe_sample*}
  seq {seq_*}
  cfg_in {cfg_sel cfg_write cfg_addr* cfg_wdata*}
  cluster_credit {cluster_credit}
  cfg_rdata {cfg_rdata*}
  cluster_out {cluster_valid cluster_data*}
  rst_n {rst_n}
  edge_in {edge_west_in* edge_east_in*}
  edge_out {edge_west_out* edge_east_out*}
  scan_in {scan_in*}
  scan_out {scan_out*}
}
dict for {group patterns} $groups {
  set pins {}
  foreach slice $slices {
    foreach pattern $patterns {
      lappend pins {*}[get_pins $slice/$pattern]
    }
  }
  set row [list group $group [llength $pins]]
  foreach {check side} {setup max hold min} {
    lappend row $check [slack_of [find_timing_paths -through $pins -path_delay $side -group_path_count 1]]
  }
  fact {*}$row
}

fact done
close $facts
