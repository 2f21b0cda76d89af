r36: release 1.4, antenna diodes at port gates and SRAM inputs
==============================================================

Release 1.3's top broke the kit's antenna rule at the first gates behind
ten slice inputs, which sign-off's check could not see (run r35). Both
levels were laid out again with the protection that the plan describes
(section Antenna protection), and ``make antenna-gds`` joined ``make
signoff``.

The change
----------

``flow/scripts/guard_diodes.tcl`` places an ``sg13g2_antennanp`` beside
each gate on an input port's net and beside each SRAM input pin (pins of
one net within 10 um share one), at each level after the route stage's
repairs, and again in each ECO round where a net has fewer diodes than it
needs. The RTL and the constraints did not change.

=======================================  ==========  ===========
diodes                                   r34         r36
=======================================  ==========  ===========
slice, at port gates and SRAM inputs     .           1,164
slice, from ``repair_antennas``          184         167
top, at port gates and SRAM inputs       .           1,391
top, at the slice edges                  1,387       1,387
top, all                                 1,542       2,890
=======================================  ==========  ===========

In the slice, 318 diodes are at port gates (the input delay cells and
buffers) and 846 at SRAM inputs. Legalised on the slice's clock-tree
database in a trial session, 496 of the 1,164 ended more than 10 um from
their gate or pin, up to 72 um, beside the crowded SRAM edges. A first
form of the step counted a pin as guarded only with a diode within 10 um,
and in that run's first ECO round it added 765 more; the run was stopped
there, and the step now counts diodes per net.

The run
-------

``make signoff THREADS=8`` at ``c834bce``. The slice's stages up to the
clock tree came from r35's build folder, whose inputs have the same
content, so make started at the slice's route stage::

  round 0: build/dbt_slice/5_route.odb has 3 violations (setup 0 hold 0 slew 0 capacitance 3 fanout 2), router 0, antennas 0
  round 1: build/dbt_slice/eco/round1.odb has 0 violations (setup 0 hold 0 slew 0 capacitance 0 fanout 2), router 0, antennas 0
  round 0: build/dbt_core/5_route.odb has 20 violations (setup 0 hold 0 slew 12 capacitance 8 fanout 2), router 0, antennas 0
  round 1: build/dbt_core/eco/round1.odb has 0 violations (setup 0 hold 0 slew 0 capacitance 0 fanout 2), router 0, antennas 0
  PASS antenna-gds dbt_core 0 gates of 0 cells with markers, worst metal ratio 0 (limit 200, up to 220 stands), 0 gates standing, 0 other markers
  SIGNOFF PASS dbt_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dbt_core: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS scan-sim dbt_slice: 4 chains, 7963 chain flops of the level, 9995 cycles
  PASS scan-sim dbt_core: 21 chains, 1381 chain flops of the level, 1685 cycles
  PASS reset-sim: 1088 clk_core cycles
  PASS flat-timing worst setup 0.481 ns, worst hold 0.031 ns, worst edge path 0.525 ns
  PASS budget-record 11 groups, versions 1, 2, worst flat slack 0.104 ns, written to build/checks/budget_record.rst
  PASS util-channels slice utilisation 52.83% (at most 53), channels 20.00, 20.00, 20.00 um (at most 30)
  PASS tm2-spacing 0 places below 5 um, closest wide pair 5.97 um (wide over 5 um, parallel over 50 um), 25 wide shapes
  PASS ir-sum top at the slice pins plus slice: VDD 0.187%, VSS 0.184% (at most 3%)
  PASS signoff

The strict antenna deck ran on the top's GDS beside the slice's sign-off,
in 17 min 30 s at four threads and 3.0 GB at most. It reported no marker
in any category, inside the slices and the SRAMs included. At the top,
sign-off's own antenna check says of itself: ``note: not checked, for want
of ANTENNAGATEAREA in the LEF: the inputs of dbt_slice``. That check
passes, so ``signoff/pending`` holds a row for it, with a reason that
starts with 'tool:', and ``make antenna-gds`` stands in.

``runs/signoff.csv`` took the run's figures, and ``make release`` (33 min
55 s) and ``make handoff`` ran at ``5f00b65``, the commit that holds them
and the pending row, in the same tree::

  PASS  record       22 of 22 items passed, 0 s        (dbt_slice)
  SIGNOFF PASS dbt_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       24 of 24 items passed, 0 s        (dbt_core)
  SIGNOFF PASS dbt_core: 31 passed; not applicable: frozen, rebuilt, faults

The hand-off manifest names ``5f00b65`` with a clean tree and both levels'
sign-off at PASS (``r36_handoff_manifest.txt``).

========================================  ==================  ==================
figure                                    r34 (release 1.3)   r36 (release 1.4)
========================================  ==================  ==================
slice setup, slow                         +0.222 ns           +0.247 ns
slice hold, slow / typical / fast         +0.148 / +0.062 /   +0.220 / +0.096 /
                                          +0.014 ns           +0.031 ns
top setup, slow                           +0.244 ns           +0.651 ns
top hold, slow / typical / fast           +0.073 / +0.049 /   +0.124 / +0.078 /
                                          +0.034 ns           +0.041 ns
flat timing, setup / hold                 +0.244 / +0.014 ns  +0.481 / +0.031 ns
worst edge path (hold)                    0.528 ns            0.525 ns
budget record, worst flat slack           0.096 ns            0.104 ns
slice utilisation                         52.58%              52.83%
IR, top / slice / sum                     0.174 / 0.066 /     0.171 / 0.066 /
                                          0.187%              0.187%
power, slice / block (typical)            30.4 / 133.6 mW     30.4 / 133.6 mW
strict antenna deck, top's GDS            11 cells, 1926      no marker
mutants, top (all / control)              90% / 90%           90% / 90%
mutants, slice (all / control)            93.3% / 85%         93.3% / 85%
========================================  ==================  ==================

The r34 column's strict antenna figure is r35's, on a rebuild of r34's
layout. The top's survivors are r34's (19, 24, 29, 92 and 106). The top
excepts 256 endpoints where r34 excepted 252.

The final databases and GDS files of both levels (first 12 hex digits)::

  393e8747341b  dbt_core/6_final.odb
  202a119775cc  dbt_core/6_final.gds
  d89762b1fbf6  dbt_core/6_final.gds with its dates cleared
  57c0e4461885  dbt_slice/6_final.odb
  e7844915f1fb  dbt_slice/6_final.gds
  efc153d63787  dbt_slice/6_final.gds with its dates cleared

Stage times
-----------

========================================  ==========
stage (r36, 8 threads)                    wall time
========================================  ==========
slice routing                             34 min 23 s
slice ECO (two rounds judged)             19 min 53 s
slice final, GDS, views                   2 min 16 s
top, synthesis to placement               1 min 37 s
top clock tree                            43 s
top routing                               9 min 0 s
top ECO (two rounds judged)               3 min 28 s
top final, GDS                            21 s
strict antenna deck (beside sign-off)     17 min 48 s
slice sign-off                            38 min 21 s
top sign-off                              33 min 49 s
scan-shift and reset simulations          1 min 11 s
mutant proofs                             18 min 34 s
own checks                                4 min 11 s
========================================  ==========

Notes
-----

- After the hand-off, ``make drc-extra DRC_EXTRA_THREADS=4`` ran the kit's
  extra DRC rules on the top's GDS, alone but for the CI check of
  ``e3b419d``: ``PASS  drc          3 of 3 items passed, 3535 s``.

- The slice's ECO took 20 minutes for one round of three buffers, since
  the reroute left one antenna violation and its repair cost a second
  detailed route.
- The run record names ``c834bce`` "with uncommitted changes": the sign-off
  runs rewrote ``runs/signoff.csv`` with ``--record`` while they ran.
- ``r36_run_record.txt`` beside this record holds the checksums of every
  database, GDS, netlist and view.
