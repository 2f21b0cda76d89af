r18: tie cells shared on the placed slice, judged after the tree (trial)
========================================================================

After r16 a third way to reach the slice's 53% was tried outside the flow,
on the r12 slice's ``3_place.odb`` and at 8 threads: ties of one kind whose
cells lie within 30 um of each other share one cell, up to 8 loads, and the
other cells of the group are removed. Nothing else moves, so the slice's
tree stage (``flow/scripts/slice_cts.tcl``, unchanged) sees the same sinks
in the same places as in r12. The script was a scratch copy of the r16
sharing step with the move to the loads' middle taken out, and it is not in
the flow.

::

  sg13g2_tielo: 568 tie cells, 98 after sharing
  sg13g2_tiehi: 260 tie cells, 87 after sharing
  removed 4666.6 um2

The tree stage then printed the same clock and slack figures as r12, line
for line (register mean 2.753 ns slow and 1.216 ns fast, SRAM clocks 1.612
to 1.623 ns, worst setup +0.063 ns and hold +0.048 ns at fast), with
1,360,150 um2 of design area against r12's 1,364,816 um2.

=============================  =========  ==========
figure after the tree          r12        r18 trial
=============================  =========  ==========
tie cells                      828        185
design area, um2               1,364,816  1,360,150
worst hold, fast               +0.048     +0.048
=============================  =========  ==========

If routing and the ECO then add what they added in r12, the slice ends at
about 1,366,480 um2, or 52.93% of its core. Routing, the ECO and sign-off
were not run on it: they take about two hours, which this session did not
have. The step belongs at the end of the slice's detailed placement, and the
slice and the top must then be built again and signed off.
