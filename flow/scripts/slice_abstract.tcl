# Abstract of the placed slice: LEF, and Liberty for one corner per session
source flow/slice_settings.tcl
source flow/scripts/libraries.tcl
set_thread_count $::env(THREADS)

# With more than one corner loaded, every view would get the slow
# corner's clock-to-output, so each session loads exactly one.
set corner $::env(CORNER)
read_db $::env(IN_DB)
read_libraries [list $corner] [list $slice_sram]
source $platform_dir/setRC.tcl
set ::abstract_views 1

# With a driver, write_timing_model counts its delay into the arcs: the
# clock driver's into every arc, which the SDC leaves out for the views,
# and a data driver's into that input's hold arc, which came out 0.11 ns
# short at rst_n at the fast corner (0.543 against 0.653 ns). The views
# read the SDC without its set_driving_cell lines.
set file [open constraints/dbt_slice.func.sdc]
set sdc [read $file]
close $file
if {![regsub -all -line {^set_driving_cell .*$} $sdc {} sdc]} {
  error "no set_driving_cell line in constraints/dbt_slice.func.sdc"
}
set file [open $::env(OUT_LIB).sdc w]
puts $file $sdc
close $file
read_constraints $::env(OUT_LIB).sdc

set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
write_timing_model -library_name dbt_slice_$corner -cell_name dbt_slice $::env(OUT_LIB)

# The Liberty gives only the earliest and the latest clock path, and the
# SRAMs' early clocks set the earliest. The mean latency of the registers,
# which the top's tree aims at, goes into the view as a comment.
set latency [mean_clock_arrival clk_core]
set file [open $::env(OUT_LIB)]
set liberty [read $file]
close $file
set file [open $::env(OUT_LIB) w]
puts $file [format "/* clk_core registers: mean clock latency %.4f ns from the clk_core pin */" $latency]
puts -nonewline $file $liberty
close $file

# TopMetal1 holds only the supply straps, which are pins, so its
# obstruction goes. Over it the top's grid would drop no vias onto them.
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  set file [open $::env(OUT_LEF)]
  set lef [read $file]
  close $file
  set start [string first "\n  OBS" $lef]
  set obstructions [string range $lef $start end]
  if {$start < 0 || ![regsub {\n *LAYER TopMetal1 ;\n *RECT [^;]*;} $obstructions "" obstructions]} {
    error "no TopMetal1 obstruction in $::env(OUT_LEF)"
  }
  set lef "[string range $lef 0 [expr {$start - 1}]]$obstructions"
  set file [open $::env(OUT_LEF) w]
  puts -nonewline $file $lef
  close $file
}
