# Scan-stitched netlist of a placed level, with an optional broken chain for the self-test
read_db $::env(IN_DB)
set block [ord::get_db_block]

# flop names by chain and position, from the chain list
proc chain_flop {chain position} {
  set file [open $::env(CHAIN_FILE)]
  set current -1
  set index 0
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> current]} {
      set index 0
    } elseif {$current == $chain} {
      incr index
      if {$index == $position} {
        close $file
        return [string trim $line]
      }
    }
  }
  close $file
  error "chain $chain has no flop at position $position"
}

proc scan_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return [$inst findITerm SCD]
}

# swap CHAIN_A CHAIN_B POSITION: the two flops take each other's scan input.
# cut CHAIN POSITION: the flop's scan input is left open.
set mutation [expr {[info exists ::env(MUTATION)] ? $::env(MUTATION) : ""}]
switch [lindex $mutation 0] {
  "" {}
  swap {
    lassign $mutation - chain_a chain_b position
    set first [scan_input [chain_flop $chain_a $position]]
    set second [scan_input [chain_flop $chain_b $position]]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "swapped scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"
  }
  cut {
    lassign $mutation - chain position
    set input [scan_input [chain_flop $chain $position]]
    $input disconnect
    puts "cut scan input of [[$input getInst] getName]"
  }
  default {
    error "unknown mutation $mutation"
  }
}

write_verilog $::env(OUT_NETLIST)
