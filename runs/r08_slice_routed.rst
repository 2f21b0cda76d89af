r08: dbt_slice routed, repaired on extracted wires, timing sign-off
===================================================================

The slice went from its clock tree to GDS and routed views at 4 threads. The
tree is the one in ``build/dbt_slice/4_cts.odb`` (SRAM clocks taken 1.1 ns
ahead of the registers' mean at the slow corner). Routing used
``flow/scripts/slice_route.tcl``, then the new ECO stage
``flow/scripts/slice_eco.tcl``, then ``slice_finish.tcl`` and
``slice_views.tcl``. Because ``flow/settings.tcl`` changed after the slice
was placed, make would have rerun the slice from its floorplan. The stages
after the tree were therefore run by hand, with the make rules' commands,
in a development folder (``build/slice-dev/route_b``). Sign-off read them
through a copy of the slice's configuration whose ``[files]`` point there.

Routing
-------

The route stage with wires over 400 um split at global route and a hold
margin of 0.1 ns put 941 and then 187 buffers on 825 nets, and hold cells
for 905 endpoints (0.9% more area). The incremental global route after
them ran for 95 minutes and stopped::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With the wire limit removed and the hold margin back at 0.05 ns, the same
stage took 21 slew buffers and 124 hold cells, and its global route estimate
read +0.325 ns of setup and -0.032 ns of hold. Detailed routing ended with 0
violations and 85 antenna nets, which took two repair rounds::

  [INFO ANT-0002] Found 85 net violations.
  [INFO ANT-0002] Found 4 net violations.
  [INFO ANT-0002] Found 0 net violations.

ECO stage
---------

The ECO stage extracts the routed wires in a session of its own (a database
written after ``extract_parasitics`` loses the router's patches), then reads
them with the capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one, as sign-off does. It buffers the SRAM pins that break their slew
limit, repairs hold with a 0.03 ns margin, legalises, and routes again every
net whose pins changed or moved. On the routed slice it found::

  slow: worst setup 0.159 ns, worst hold -0.002 ns, 1 hold misses
  fast: worst setup 0.881 ns, worst hold -0.045 ns, 47 hold misses
  typ: worst setup 0.646 ns, worst hold -0.025 ns, 29 hold misses
  14 macro pins buffered for slew
  [INFO RSZ-0032] Inserted 11 hold buffers.
  42 hold cells added by hand
  350 nets routed again

``repair_timing -hold`` leaves the port registers (``cfg_wdata_q``,
``cfg_addr_q``, ``seq_*_q``) because its delay cells are longer than their
setup slack. These got a short delay cell or a ``sg13g2_buf_1`` each,
chosen by their setup slack. The ECO's routing had 0 violations, and one
antenna round cleared 12 nets.

A trial of the stage on the first routed run used ``repair_design`` and
kept unchanged cells locked. ``repair_design`` counted the antenna diodes as
fanout and split the reset tree, with buffers legalised up to 154 um away,
which cost 2.2 ns of recovery. Both were taken out.

Sign-off
--------

Placement, antenna, routing, parasitics, corners, slack, clocks,
electrical, sdc, constrained and exceptions were run (``--only``, 6.7
minutes)::

  FAIL  electrical   11 of 19 items passed
  FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.13672 ns (at least 0), cfg_wdata[7] to cfg_wdata_q[7]$_DFF_PN0_/D; 4 of 16312 endpoints miss, by 0.3906 ns in all
  SIGNOFF FAIL route_b (not signed off): 9 passed; failed: slack, electrical

Hold, recovery and removal are met in both modes at every corner. What
fails:

==================================  ==============================================================
item                                figure
==================================  ==============================================================
setup/func/slow                     -0.137 ns, ``cfg_wdata[7]`` to ``cfg_wdata_q[7]``, 4 endpoints
slew/func and shift, slow           10 pins, worst ``load_slew9672/A`` 3.176 ns (at most 2.507)
capacitance/func and shift, all     3 pins, worst ``u_delay.oldest[180]`` Q 478.4 fF (at most 300)
==================================  ==============================================================

Both have one cause each. The setup miss is a ``sg13g2_dlygate4sd3_1``
(0.67 ns) that the route stage put on the ``cfg_wdata[7]`` input for hold.
The ECO session read +0.159 ns of setup at the slow corner and the finish
stage -0.101 ns, so the ECO saw nothing to repair. Both read the SDC before
their parasitics, and the port reference register they chose
(``u_fifo.storage[271]``) arrives 0.08 ns after the mean, which probably
explains most of the gap. The electrical misses are the nets ``oldest_row[180]``,
``[182]`` and ``[183]``. Their loads sit in the pin corridor over the north
SRAMs within 170 um of the driver, and the ECO routed them again, probably
because a neighbour moved in legalisation. They came back with about 0.47 pF of
detour. One SRAM pin (``u_buffer.u_sram2.u_macro/A_DIN[35]``, 0.64 ns in
the flow's report) is still over its 0.6 ns.

A whole run was started on the same layout after these. When this record
was written it had passed lock, design, size, structure, equiv, crossings,
placement, grid, antenna, parasitics, corners and power, and failed slack
and electrical as above. Its drc, lvs, ir, macros, gatesim, rtl, bench,
coverage, mutants and record had not finished, so this layout has no DRC or
LVS result yet.

Figures
-------

Before is the first routed run as judged at sign-off, after is this run.

=======================  ========================  ========================
figure                   before                    after
=======================  ========================  ========================
setup WNS, slow          -0.096 (recovery)         -0.137 (4 endpoints)
setup TNS, slow          -0.603                    -0.391
hold, slow / typ / fast  -0.223 / -0.134 / -0.100  +0.156 / +0.076 / +0.018
worst slew, SRAM pin     0.992 ns                  0.64 ns (flow's report)
router violations        0                         0
antenna                  0                         0
DRC (deck)               0                         not finished
cells                    34,130                    34,078
utilisation              55.6%                     55.5%
=======================  ========================  ========================

Utilisation is standard cells (0.833 mm2) plus SRAMs (0.600 mm2) over the
2.582 mm2 core, against 53% in the specification. It hardly moved because
the growth is not in the hold cells. After the tree the standard cells came
to 828,393 um2 against about 699,000 um2 placed, and the tree alone is 2,409
``clkbuf`` and 49 ``delaybuf`` cells, every one a ``sg13g2_buf_16``
(111,500 um2, 4.3 points). The builder took ``-root_buf`` as its sink
buffer too (``CTS-0051 Sink buffer is sg13g2_buf_16``). The 759 hold cells
of the tree stage (12,400 um2) go to scan shift paths between gated store
rows (370 into ``row_q`` SCD, about 470 on scan paths in all) and to the
sample inputs (280 into ``u_capture.sample``, whose registers are clocked
up to 0.38 ns after the mean). None went to SRAM inputs or the reset tree.

A trial of the tree stage alone with ``-tree_buf sg13g2_buf_8
-sink_clustering_buffer sg13g2_buf_4`` gave:

==========================  ===============  ===============
after the tree stage        buf_16 tree      buf_4/8 tree
==========================  ===============  ===============
tree cells, area (um2)      2,458, 111,500   2,470, 52,900
hold cells                  759              534
setup / hold, slow          +0.125 / +0.062  +0.096 / -0.002
hold, fast                  -0.018           -0.019
register mean, slow / fast  2.301 / 1.080    2.620 / 1.178
utilisation                 55.3%            52.9%
==========================  ===============  ===============

That tree has not been routed.

Clock arrival at the routed slice
---------------------------------

From the finish stage (latest rising arrival, extracted wires scaled as at
sign-off, ns). Sign-off gives the register means as 2.343 (slow), 1.475
(typical) and 0.990 (fast).

===============================  ==============  ==============
sinks                            slow            fast
===============================  ==============  ==============
registers, mean                  2.343           0.990
registers, range (7,963)         2.316 to 2.893  0.970 to 1.297
edge-strip registers, west       2.468           1.042
edge-strip registers, east       2.452           1.038
edge-strip spread                0.031           0.008
SRAM clock pins                  1.318 to 1.489  0.550 to 0.630
===============================  ==============  ==============

The routed views (``dbt_slice.lef`` and ``dbt_slice_{slow,fast,typ}.lib``)
were written from this database, one corner a session, with the clock
undriven and the corner's scaled wires.

Addendum: second ECO round
--------------------------

A second ECO stage (``flow/scripts/slice_eco2.tcl``) now runs on
``6_eco.odb`` and writes ``6_eco2.odb``, which the finish stage reads. Its
rule first extracts ``6_eco.odb`` with the extraction session of
``slice_eco.tcl``. The ECO, second ECO, finish and view stages now read
the SDC after the extracted wires. With that order the second ECO session
read the same setup miss as sign-off::

  slow: worst setup -0.138 ns, worst hold 0.157 ns, 0 hold misses
  fast: worst setup 0.714 ns, worst hold 0.021 ns, 0 hold misses

The stage swaps every delay cell on a setup miss for the longest shorter
cell that keeps 0.02 ns of setup and 0.03 ns of hold at every corner. The
four port cells (``hold12605`` to ``hold12608``) became
``sg13g2_dlygate4sd2_1``::

  hold12607 as sg13g2_dlygate4sd2_1: setup 0.175 ns, hold 0.117 ns
  hold12608 as sg13g2_dlygate4sd2_1: setup 0.204 ns, hold 0.110 ns

Each register over its capacitance limit got an ``sg13g2_buf_8`` beside
it (the three ``oldest`` drivers, buffers 16 um away), and each SRAM pin
over its slew limit got an ``sg13g2_buf_4`` at the pin (``A_DIN[35]`` of
``u_sram2``). Legalisation moved 64 cells, and 106 nets were routed again.
Detailed routing ended with 0 violations, and antenna repair took two
rounds (19 nets, then 1, then 0). The stage took 54 minutes at 4 threads,
most of it in its three detailed routes.

Placement, antenna, routing, parasitics, corners, slack, clocks,
electrical, sdc, constrained and exceptions were run on the result
(``build/slice-dev/route_c``, ``--only``, 6.9 minutes)::

  FAIL  electrical   15 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer.u_sram2.u_macro/A_DIN[22] 0.6429 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst input11482/X 320.2 fF (at most 300), input11497/X 313.2 fF (at most 300)
  FAIL  slack        40 of 42 items passed
        fail hold/func/fast_1p32V_m40C: -0.011207 ns (at least 0), u_delay.oldest[223]$_DFF_PN0_/Q to u_capture.sample[222]$_DFF_PN0_/SCD; 2 of 16312 endpoints miss, by 0.01297 ns in all
  SIGNOFF FAIL route_c (not signed off): 9 passed; failed: slack, electrical

The shift mode fails the same items. The setup miss and the ``oldest``
nets are cleared, but the round's routing made three other nets long. The
input buffers ``input11482``, ``input11484`` and ``input11497`` were not
touched, and their nets went from 138 to 169 fF of extracted capacitance
to 272 to 282 fF. ``A_DIN[22]`` of ``u_sram2`` came back at 0.64 ns. The
hold miss is a scan path from the delay line into the capture registers.
The ECO session did not see it, because it read +0.021 ns of fast hold
after its edits on the old wires. Every ECO routing pass so far
has pushed a few neighbouring nets into long detours, so another round of
the same kind would probably do it again somewhere else.

=========================  ==========================  ==========================
figure                     route_b                     route_c
=========================  ==========================  ==========================
setup, slow / typ / fast   -0.137 / +0.406 / +0.718    +0.170 / +0.600 / +0.847
recovery, slow             +0.128                      +0.123
hold, slow / typ / fast    +0.156 / +0.076 / +0.018    +0.157 / +0.076 / -0.011
slew over                  10 pins, worst 3.176 ns     1 SRAM pin, 0.643 ns
capacitance over           3 drivers, worst 478 fF     3 drivers, worst 320 fF
router violations          0                           0
antenna                    0                           0
utilisation                55.5%                       55.5%
=========================  ==========================  ==========================

Clock arrival from the finish stage (ns). Only the latest register and
the SRAMs moved.

===============================  ==============  ==============
sinks                            slow            fast
===============================  ==============  ==============
registers, mean                  2.344           0.991
registers, range (7,963)         2.316 to 2.934  0.970 to 1.335
edge-strip spread                0.031           0.008
SRAM clock pins                  1.300 to 1.489  0.541 to 0.630
===============================  ==============  ==============

Not run on route_c are drc, lvs, ir, power, equiv and the remaining
checks. The ``6_eco.odb`` used here is route_b's, built while the first ECO
still read its SDC ahead of the wires, so a rebuild through make would
not give exactly this layout. route_c misses by less than route_b on
every failing item, but neither is signed off, and route_c has had no
whole run.
