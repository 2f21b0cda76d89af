r21: the same flow again, with different scan chains
====================================================

``make signoff`` ran on a fresh clone of commit ``55dd15b``, whose flow
stages are those of r19, to be the one-call run of a release. Its slice
did not follow r19. The synthesized netlist was the same file, but the
scan chain file differed in 13 flops, and the placed slice differed in
those chains' ``SCD`` nets and in a few repair buffers near them::

  r19  round 0: build/dbt_slice/5_route.odb has 32 violations (setup 4 hold 6 slew 15 capacitance 7 fanout 3)
  r21  round 0: build/dbt_slice/5_route.odb has 79 violations (setup 0 hold 56 slew 18 capacitance 5 fanout 2)
  r21  fast: worst setup 0.886 ns, worst hold -0.169 ns

Round 0 of r21's ECO was still in detailed routing after its antenna
repair (96 violations) when we stopped the run, 35 minutes into the ECO.

The cause is in ``flow/scripts/scan_stitch.tcl``. It kept the scan flops in
a Tcl array keyed by their database handles, which hold the objects'
addresses, and built the chain segments in the sorted order of those keys.
Flops with the same place in the serpentine order kept that order, so the
chains changed with the addresses of each run. The flops are now taken by
name (commit ``76d5ce0``). Two global placements of r21's slice floorplan
with the fix, at 4 threads, wrote the same scan chain file and a
``3_global.odb`` with the same checksum.

A full run at the fixed commit (r22, a fresh clone with an empty build
folder, 8 threads) then wrote the same scan chain file as those two
placements, so the order no longer depends on the run or on the thread
count. Its chains differ from r19's in 13 flops and from r21's too, and
its slice's ECO started much like r21's::

  r22  round 0: build/dbt_slice/5_route.odb has 83 violations (setup 0 hold 58 slew 20 capacitance 5 fanout 3)

so r19's six hold misses at the start of the ECO came with its chain order,
and the usual case is closer to sixty. r22's round 0 had run for an hour
and was in the detailed routing after its antenna repair (96 violations)
when this record was written. The run has not finished.

Not checked: whether the stages after global placement repeat exactly.
