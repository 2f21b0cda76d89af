r03: dbt_core placed with four slice abstracts
==============================================

The top was synthesized with ``dbt_slice`` as a black box and placed with
the abstract of the placed slice (LEF, and Liberty for the slow and fast
corners, each written in its own session) in all four places, in R0, with
20 um channels. The two-port SRAMs sit at the centre of the band against its
north side. Commands: ``make place-core images``.

The first placement missed setup by about 1.5 ns on the cluster merge, whose
path ran across the band and back in one cycle. With timing-driven global
placement at both levels, and each slice's reset distribution register
fenced under the slice's ``rst_n`` pin, the run met setup::

  worst slack max 0.121
  worst slack min -0.270
  tns max 0.000

  Startpoint: u_cluster_merge.slice[0]$_DFFE_PN0P_
  Endpoint: u_cluster_merge.pending_first[6]$_DFFE_PN0P_
              0.121   slack (MET)

=========================  ==========  ==========
figure                     first run   this run
=========================  ==========  ==========
setup WNS, slow (ns)       about -1.5  +0.121
setup TNS, slow (ns)       .           0
=========================  ==========  ==========

The slice timing in the top rests on the placed slice's abstract with ideal
clocks, so every top figure here is an estimate. Hold misses at the event
buffer SRAM inputs (-0.270 ns slow, -0.132 ns fast) wait for the clock tree.
``signoff run signoff/dbt_core.toml --early build/dbt_core/1_synth.v`` gave
SIGNOFF PARTIAL.

Not checked: the H-tree, routing, flat timing across the hierarchy, IR drop
and the TopMetal2 spacing rule (the TopMetal2 straps are 10 um wide with
50 um gaps by construction only).
