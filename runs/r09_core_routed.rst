r09: dbt_core routed to GDS with the band SRAMs under the branch points
=======================================================================

Run r05 stopped in global routing. Almost all of its overflow lay in tiles
of no capacity over the slices, whose abstract blocks Metal1 to Metal5, and
the band's own overflow sat under the two two-port SRAMs at the band centre.
The SRAMs left a strip of about 80 um below them for the whole band logic,
the placer packed it there, and the router spilled onto the slices. Two
smaller faults were found as well. The tied outer edge inputs of slices 0
and 3 were pins on the die's west and east edges, and the four slices filled
the die's width exactly.

Floorplan. Each band SRAM now sits in R0 against the band's north side
(y 71.82 um), centred under a branch point of the H-tree (x 2237.2 and
6691.6 um), more than 700 um from the slices' south pin columns. The band's
middle holds no macro, so the ports, the clock root and the command,
trigger, window, merge, event and link logic have the full 300 um there.
The die gained a 10 um column at each end and is 8908.8 um wide (128 strip
pitches), with slice i at x = 10 + 2227.2 i. The tie cells of the end
slices' edge inputs are placed in the band's top row at the corners, and
their wires run up the columns to the pins. The band's TopMetal1 straps
and feed points moved east by 10 um with the slices. The global placement
density stays at 0.62. After legalising, the densest 50 um bin of the band
was 78% full, at the centre (x 4450 to 4500 um), and global routing had no
overflow, so the band was not spread further.

The event buffer's word mux is now a register-to-register path of about
2.2 mm from each macro's read registers to the link. At placement it had
4.50 ns of slack (``pin_even[17]`` to ``link_data[17]``), the SRAM read into
the registers at its pins +0.58 ns and the write side +2.51 ns, with ideal
clocks.

SRAM clocks. Each SRAM takes its clock from its branch point through a root
buffer right above the branch buffer, a chain of trunk stages out towards
the root and back, and a tap buffer under its clock pins. The chain is aimed
at the earliest of the registers that read the SRAM or drive its inputs, at
the corner that wants the fewest stages, and is rounded down. The first
route aimed only at the read registers. It gave 17 stages, and sign-off
then found the write data 0.19 ns short of the macro's hold of about 1 ns
(``word[5]`` into ``B_DIN[5]``). Aimed at the writers as well, the chains
came out at 15 stages and that miss went away.

Route stage. Global routing after the tree had no overflow, as on the
placed database::

  Metal2          213539         18319            8.58%             0 /  0 /  0
  Metal3          381953         79003           20.68%             0 /  0 /  0
  Metal4          519780         17199            3.31%             0 /  0 /  0
  Metal5          591211        105368           17.82%             0 /  0 /  0
  Total          1706483        219889           12.89%             0 /  0 /  0

Detailed routing ended with no violation in either route, and check_antennas
found none after 363 diodes at the slice edges and 94 from repair. In the
first route sign-off read 0.72 ns of setup miss (84 endpoints) on nets
across the band that the global-route estimate had at +0.15 ns, with slews
up to 1.9 ns on weak gates. The second route repairs at global route with
margins of 50% on slew and capacitance, 0.8 ns on setup and 0.1 ns on hold,
which took the miss to 0.47 ns on 4 endpoints. A third route kept the
clock nets on Metal4 and Metal5. It spread the slice clock pins further
(0.169 ns against 0.114 ns at the slow corner) and made hold worse, so it
was dropped. The databases in ``build/dbt_core`` are those of the second
route. The final report now reads the extracted parasitics per corner,
because without that they reached no corner.

Commands (4 threads, the routed slice's views of its 6_final database
copied into a development folder)::

  make place-core cts-core route-core SLICE_VIEW_DIR=build/core-dev/views THREADS=4
  make gds-core SLICE_VIEW_DIR=build/core-dev/views CORE_SLICE_GDS=build/core-dev/views/dbt_slice.gds THREADS=4
  signoff run signoff/dbt_core.toml --out build/signoff-core -j 4 --only lock,design,...,record

The sign-off run named every check but drc in its ``--only`` list.

=================================  =============  ===================  ===================
figure                             r05            r09, first route     r09, second route
=================================  =============  ===================  ===================
overflow, placed database          17,071         0                    0
overflow, route stage              52,881         0                    0
setup after the tree (estimate)    -0.101         +0.067               +0.067
setup after global route repair    .              +0.149               +0.322
hold after it, slow / fast         .              +0.138 / +0.050      +0.209 / +0.052
router violations                  .              0                    0
check_antennas                     .              0                    0
sign-off setup WNS / TNS           .              -0.719 / -9.607      -0.472 / -1.425
sign-off hold, slow / fast         .              -0.188 / -0.164      -0.095 / -0.162
=================================  =============  ===================  ===================

Times are in ns, in functional mode and at the slow corner where no corner
is named.

Clock arrival at the slice clock pins and at the top's registers (ns). The
tree stage uses placement estimates, the routed figures the flow's own
extraction scaled as sign-off scales it.

=============================  =====================  =====================  =====================  =====================
arrival                        tree stage, slow       tree stage, fast       routed, slow           routed, fast
=============================  =====================  =====================  =====================  =====================
slice clock pins 0 to 3        2.236 to 2.238         1.181 to 1.182         1.972, 2.025,          0.874, 0.896,
                                                                             2.087, 2.062           0.916, 0.904
top registers, mean            3.990                  2.124                  3.469                  1.550
band registers (skew)          4.023 to 4.340         2.115 to 2.388         3.487 to 3.740         1.557 to 1.672
                               (0.317)                (0.273)                (0.253)                (0.115)
SRAM clock pins, west / east   3.894 / 3.897          2.060 / 2.062          3.532 / 3.746          1.559 / 1.640
their read registers           4.33 and later         2.35 and later         3.696 to 3.708 /       1.641 to 1.650 /
                                                                             3.738 to 3.740         1.671 to 1.672
slice reset registers          2.198 to 2.201         1.163 to 1.165         1.931 to 2.045         0.854 to 0.896
``hclk`` registers             0.802 to 0.876         0.352 to 0.382         0.815 to 0.894         0.354 to 0.384
=============================  =====================  =====================  =====================  =====================

The west SRAM is clocked 0.16 ns (slow) and 0.08 ns (fast) before its read
registers. The east one is 0.03 ns ahead at the fast corner but 0.007 ns
behind them at the slow corner, because the routed H-tree is no longer
symmetric. Its stages take 0.116 to 0.147 ns where the placement estimate
gave 0.148 ns for every one, and the slice pins spread over 0.115 ns.

Sign-off, every check but drc, on the second route::

  SIGNOFF FAIL dbt_core (not signed off): 7 passed; failed: gatesim, equiv, rtl,
    crossings, placement, macros, grid, routing, antenna, power, ir, corners, sdc,
    constrained, exceptions; open: structure, lvs, parasitics, slack, clocks,
    electrical, levels, record

Every check in the failed list passed all its own items and failed only
because its pending row no longer covers anything. What is still open:

======================  ===========================================================================
check                   item and figure
======================  ===========================================================================
slack                   setup -0.472 ns at the slow corner (4 endpoints, TNS -1.425 ns),
                        ``u_cluster_merge.slice[0]`` to ``u_cluster_merge.token_valid``
slack                   hold -0.095 ns slow, -0.123 ns typical, -0.162 ns fast (28, 66 and 110
                        endpoints), from the sample ports into the slices' sample pins
slack                   removal -0.004 ns in shift mode at the fast corner, ``rst_core_n`` into
                        ``u_reset_sync.u_core_sync``
electrical              slew 2.692 ns on ``antenna_slice_37/A`` (limit 2.507), capacitance 706 fF
                        on ``u_event_builder.word[12]`` (limit 600) and 352 fF on
                        ``u_cfg_bridge.cfg_sel[2]`` (limit 300), all at the slow corner
electrical              1024 sample ports meet the slice pins with no buffer
parasitics              the 1024 sample nets have no wire, so no parasitics
clocks                  port skew 1.630 ns in shift mode at the slow corner (limit 1.2), the slice
                        reset registers at 1.839 ns against a mean of 3.469 ns
structure               10 constant outputs (``ahb_hrdata`` bits and others) and 13 unread inputs
                        are not listed under ``[[allow]]``
lvs                     nothing shows that the slice itself is clean
levels                  the slice has no passing whole run
record                  ``runs/signoff.csv`` has no row for ``dbt_core``
======================  ===========================================================================

The sample ports lie on the slices' own pins, so they get neither a buffer
nor a wire, and their hold rests on the slice's budget, as run r05 found.
In the flow's own routed report every hold miss at the slow corner and 78
of 80 at the fast corner start at a sample port, and the other two are
within 2 ps.

The IR check passed at 0.072% (0.86 mV), fed at the south ends of the
moved straps. The slice's power counts only as far as its Liberty states
it, so the 11.2 mW of the workload and the drop are estimates.

Not done or not checked: the deck's DRC of the top, the stricter antenna
deck for the slice-edge nets, and timing with the slice's final views.
``signoff --only drc`` was started on this GDS and stopped after 40
minutes, with four of its six deck parts still running at up to 10 GB each
and the machine's free memory down to 4 GB, so there is no DRC result.
The slice's views and GDS are copies of its routed views (the LEF and
Liberty of its 6_final database) and of its 6_final.gds, taken before the
slice's current rerun.

