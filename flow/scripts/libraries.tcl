# Kit and macro views shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef

set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set corner_suffix(typ) typ_1p20V_25C
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C
set sram_suffix(typ) typ_1p20V_25C

set slice_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set band_sram RM_IHPSG13_2P_512x32_c2_bm_bist

# Liberty of the cells and the given macros at each corner. A hardened
# slice brings its own views, one file per corner, in block_libs.
proc read_libraries {corners macros {block_libs {}}} {
  global platform_dir sram_dir corner_suffix sram_suffix
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
    foreach macro $macros {
      read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_suffix($corner).lib
    }
    if {[dict exists $block_libs $corner]} {
      read_liberty -corner $corner [dict get $block_libs $corner]
    }
  }
}

# Read an SDC and stop on any warning, so that a name that matches
# nothing fails the stage instead of dropping a constraint.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp {WARNING|Warning} $text]} {
    error "$sdc gave warnings"
  }
}

# Every endpoint must be constrained and every register clocked. Only the
# asynchronous inputs in the settings may go without an input delay,
# because a set_max_delay bounds them instead.
proc check_constraints {} {
  global asynchronous_inputs
  if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks]} {
    error "check_setup found unconstrained or unclocked logic"
  }
  set allowed [dict get $asynchronous_inputs [[ord::get_db_block] getName]]
  utl::redirectStringBegin
  check_setup -verbose -no_input_delay
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $allowed} {
      error "input $port has no input delay"
    }
  }
}

# Every cell's supply pins on a net, after global_connect
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$unconnected < 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are unconnected"
  }
}

# repair_timing can string long chains of rebuffer cells on a side path and
# then fail on it. The chains go, and a second pass adds no buffers.
proc repair_setup {} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] == 1 && ![llength [$net getBTerms]] && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  puts "[llength $chained] chained rebuffer cells"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
  }
}
