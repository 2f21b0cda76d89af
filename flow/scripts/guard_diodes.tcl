# Antenna diodes for wire that this level's checker can't see

# check_antennas knows a macro only by its LEF, so it sees none of the
# next level's wire on a port. An SRAM's own wire behind an input pin
# already takes up to 41% of the limit (ANTENNAMAXAREACAR in its LEF).
# Each gate on an input port's net, and each net into an SRAM input pin,
# therefore gets an sg13g2_antennanp placed beside the gate or pin, so that
# the router can join the two on the lowest metal and the diode protects
# the gate from that layer up.
#
# A net is guarded when it has a diode for each of its gates on a port, or
# for each group of its SRAM pins within 10 um. The step can therefore run
# again after an ECO: a buffer that takes over a gate's place leaves the
# count as it was, and a new net into an SRAM pin gets its diode. The
# places farthest from the net's diodes get the new ones. Returns the
# number of diodes added, which the caller legalises.
#   macros  the SRAM masters
#   prefix  the new instances' names, which it numbers
proc guard_diodes {macros prefix} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]

  # Places to guard on each net, as {x y}
  set wanted [dict create]
  set needed [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
      dict lappend wanted $net [[$iterm getInst] getLocation]
      dict incr needed $net
    }
  }
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set sram_pins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      dict lappend sram_pins $net [list [$pin xCenter] [$pin yCenter]]
    }
  }
  dict for {net pins} $sram_pins {
    set chosen {}
    foreach pin $pins {
      lassign $pin x y
      set near 0
      foreach other $chosen {
        lassign $other ox oy
        if {abs($ox - $x) + abs($oy - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend chosen $pin
      }
    }
    if {![dict exists $needed $net]} {
      dict set needed $net [llength $chosen]
      dict set wanted $net $chosen
    }
  }

  set added 0
  dict for {net places} $wanted {
    set spots {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $diode} {
        lappend spots [[$iterm getInst] getLocation]
      }
    }
    set missing [expr {[dict get $needed $net] - [llength $spots]}]
    if {$missing <= 0} continue

    # Farthest from any diode of the net first
    set ranked {}
    foreach place $places {
      lassign $place x y
      set distance inf
      foreach spot $spots {
        lassign $spot dx dy
        set distance [expr {min($distance, abs($dx - $x) + abs($dy - $y))}]
      }
      lappend ranked [list $distance $x $y]
    }
    foreach place [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$missing - 1}]] {
      lassign $place distance x y
      set inst [odb::dbInst_create $block $diode ${prefix}_$added]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr added
    }
  }
  return $added
}
