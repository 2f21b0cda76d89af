r16: whole run from a clean checkout with shared tie cells, stopped in the slice's ECO
====================================================================================

``make signoff`` was started on a clean clone of commit ``b06b33b`` with an
empty build folder (8 threads). Besides the fixes for flat hold, which are
all in the top's tree stage and the slice's views, that commit shared the
slice's tie cells after global placement, for the slice's utilisation
(53.11% against 53% in r12). The run was stopped in the slice's ECO stage,
1 h 31 min after it began, and nothing past the slice's routing was made.

Tie cells
---------

::

  sg13g2_tielo: 568 tie cells, 96 after sharing
  sg13g2_tiehi: 260 tie cells, 88 after sharing

The routed slice had 1,365,179 um2 of cells and SRAMs (52.88% of the core),
against 1,371,145 um2 (53.11%) for the r12 slice after its ECO.

What stopped it
---------------

With the ties gone, global placement moved the cells and the tree builder
made a different tree. On extracted wires the first judge of the ECO found
58 hold misses, against 5 in r12::

  round 0: build/dbt_slice/5_route.odb has 82 violations (setup 0 hold 58 slew 17 capacitance 7 fanout 2)
  fast: worst setup 0.894 ns, worst hold -0.214 ns

The worst is a scan hop from ``u_delay.oldest[255]`` to
``u_capture.sample[253]``, captured behind ``clkbuf_leaf_24_u_capture.capture_clk``,
which took 0.393 ns at the fast corner. That leaf holds eight flops within
65 um, so its delay comes from its input slew: ``clkbuf_3_7_0`` at x = 1732 um
drives four leaves 350 to 390 um east of it in the crowded pin corridor.

The ECO's repair put in 125 hold cells, many of them in the pin corridor,
and detailed routing then stayed at 137 violations (117 shorts, 20 spacing
violations on Metal2 to Metal5) from its 7th to its 13th iteration, at 1 to
3 minutes each. It would have run to its 64th iteration and left shorts for
the DRC, so the run was stopped.

Outcome
-------

Tie sharing is taken out again (commit ``7bab593``), and the slice stays as
built in r12 (utilisation 53.11%, still open). A second try would share the
ties without moving the placement, or would repair this tree's long branch
before routing; neither was run. The fixes for flat hold went on in r17 on
the r12 slice.
