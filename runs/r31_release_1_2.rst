r31: release 1.2, the three RTL mends laid out and signed off
=============================================================

Release 1.2 carries three mends of the top's RTL: a write slot after every
capture command (``window_ctrl``), so that a strobe sampled at phase 2 no
longer shifts a buffer row out of the delay line unwritten, and with it the
row order that the overwrite check against row K-3 relies on; and the AHB
side's held request fields without reset (``ahb_slave``), so that an
``hresetn`` cannot change them while the core side copies them. The slice's
RTL did not change.

The run went in one working tree on a new machine, whose build folder
started empty, in three calls at 8 threads:

================================  ===========  =====================================================
call                              commit       what it built
================================  ===========  =====================================================
``make gds-slice views-slice``    ``5b9b3db``  the slice from synthesis to its routed views
``make gds-core power-sources``   ``49795b8``  the top from synthesis to its GDS
``make signoff``                  ``5ec1c64``  nothing new, since every stage was up to date
================================  ===========  =====================================================

The slice's inputs are the same at all three commits, and ``5ec1c64``
changes only documents after ``49795b8``, so ``make signoff`` found every
layout stage's stamp unchanged and went straight to the sign-off runs. The
last change to ``rtl/`` is ``49795b8``. ``make release`` and ``make
handoff`` followed in the same tree. Nothing was done by hand in between.
Both levels signed off::

  SIGNOFF PASS dbt_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dbt_core: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS scan-sim dbt_slice: 4 chains, 7963 chain flops of the level, 9995 cycles
  PASS scan-sim dbt_core: 21 chains, 1380 chain flops of the level, 1680 cycles
  PASS reset-sim: 1088 clk_core cycles
  PASS flat-timing worst setup 0.363 ns, worst hold 0.014 ns, worst edge path 0.536 ns
  PASS budget-record 11 groups, versions 1, 2, worst flat slack 0.124 ns, written to build/checks/budget_record.rst
  PASS util-channels slice utilisation 52.58% (at most 53), channels 20.00, 20.00, 20.00 um (at most 30)
  PASS tm2-spacing 0 places below 5 um, closest wide pair 5.97 um (wide over 5 um, parallel over 50 um), 25 wide shapes
  PASS ir-sum top at the slice pins plus slice: VDD 0.187%, VSS 0.184% (at most 3%)
  PASS signoff

``make release`` then applied the release bars at both levels on the same
databases, in folders of their own, and ``make handoff`` collected the
views::

  PASS  record       22 of 22 items passed, 0 s        (dbt_slice)
  SIGNOFF PASS dbt_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       24 of 24 items passed, 0 s        (dbt_core)
  SIGNOFF PASS dbt_core: 31 passed; not applicable: frozen, rebuilt, faults
  note: the kit's extra rules were not run: this is a release of over 10,000 cells

The final databases and GDS files of both levels (first 12 hex digits)::

  f99c80959e06  dbt_core/6_final.odb
  563104556e6b  dbt_core/6_final.gds
  101691f972d9  dbt_core/6_final.gds with its dates cleared
  340b94cbda32  dbt_slice/6_final.odb
  2a865f12ad37  dbt_slice/6_final.gds
  4c4249fbd18a  dbt_slice/6_final.gds with its dates cleared

The slice
---------

On this machine the slice came out byte for byte as in r29, from
synthesis to its views (first 12 hex digits of the sha256)::

  5b943303a3f1  dbt_slice/1_synth.v
  1969a959bd5e  dbt_slice/3_place.odb
  32e7c96938bf  dbt_slice/4_cts.odb
  e9dac80e1e5b  dbt_slice/5_route.odb
  340b94cbda32  dbt_slice/6_final.odb
  7b856692d8a8  dbt_slice/routed/dbt_slice.lef
  4dd371852344  dbt_slice/routed/dbt_slice_slow.lib
  f2a3332430f3  dbt_slice/routed/dbt_slice_fast.lib

It went into its ECO clean, and its sign-off gave r29's figures again. The
sign-off's bench and mutants run the top's RTL around the slice, so they
did change (below).

The top
-------

The top was laid out again from synthesis. It went into its ECO with 45
violations, and two rounds cleared them in 9 min 46 s::

  round 0: build/dbt_core/5_route.odb has 45 violations (setup 6 hold 10 slew 21 capacitance 8 fanout 1), router 0, antennas 0
  round 1: build/dbt_core/eco/round1.odb has 1 violations (setup 0 hold 0 slew 0 capacitance 1 fanout 1), router 0, antennas 0
  round 2: build/dbt_core/eco/round2.odb has 0 violations (setup 0 hold 0 slew 0 capacitance 0 fanout 1), router 0, antennas 0
  kept build/dbt_core/eco/round2.odb with 0 violations (router 0, antennas 0)

Round 0 read a worst setup slack of -0.199 ns at the slow corner, again in
the cluster merge's cone (``u_cluster_merge.slice[1]`` to
``g_buffer[2].read_pointer``, where r29 had -0.669 ns), and a worst hold
slack of -0.164 ns at the typical corner. The repair resized two gates and
inserted 17 hold buffers.

========================================  ==================  ==================
figure                                    r29 (release 1.1)   r31 (release 1.2)
========================================  ==================  ==================
violations at the top's ECO start         35                  45
top setup, slow                           +0.315 ns           +0.363 ns
top hold, slow / typical / fast           +0.084 / +0.055 /   +0.067 / +0.044 /
                                          +0.052 ns           +0.037 ns
flat timing, setup / hold                 +0.315 / +0.014 ns  +0.363 / +0.014 ns
worst edge path (hold)                    0.513 ns            0.536 ns
budget record, worst flat slack           0.099 ns            0.124 ns
top IR, VDD / VSS                         0.174% (worst)      0.153% / 0.174%
block power, typical                      133.5 mW            133.3 mW
top's synthesized cells                   5,275               5,238
top's cells in the final netlist          4,913               4,898
mutants, top (all / control)              96.7% / 90%         90% / 90%
mutants, slice (all / control)            96.7% / 85%         93.3% / 85%
========================================  ==================  ==================

The cell count of the final netlist leaves out buffers, delay cells, tie
cells and physical cells, and the same count gives r29's 23,770 for the
slice's final database, which r31 shares. Both levels' worst hold, 0.014 ns
in flat timing, is the slice's own path from ``u_delay.oldest`` into the
window store at the fast corner, unchanged from r29.

The bench and the mutants
-------------------------

The bench has a test for each mend, each seen to fail on the RTL before it:

=========================  ==========================================================  ============================================
run                        case                                                        before the mend
=========================  ==========================================================  ============================================
``test=counter``           five strobes at phase 2, each with a trigger holding        wrong clusters or none at each place
                           crossing n-2 at one place of its window (L = 11)
``test=loss509``           four accepts at L = 510, a strobe at phase 2 after the      fourth event sent with ``overwritten`` at 0
                           fourth
``test=reset_directed``    ``hresetn`` 2 ns before the copy of a PEDESTAL write        ``request_fields_held`` fails at the copy
=========================  ==========================================================  ============================================

Three reset mutants of the sample path survive the bench now: the slice's
mutant 3 (``u_delay.oldest`` never reset) and the top's mutants 19
(``u_slice1.u_delay.newer``) and 24 (``u_slice3.u_capture.sample``). Before
the mend, ``test=counter`` killed them by reading the reset's zeros through
a row that a strobe at phase 2 had left unwritten. Every crossing is
written now, so only unfilled windows read those zeros, and an unfilled
event carries no cluster words. The mutants can then only move link words
after an unfilled event, whose timing the specification does not give, so
no bench case can kill them. Run r32 bounds each of them by a proof.

Stage times
-----------

========================================  ==========
stage (r31, 8 threads)                    wall time
========================================  ==========
slice, synthesis to clock tree            4 min 45 s
slice routing                             21 min 45 s
slice ECO, final, GDS, views              2 min 36 s
top, synthesis to placement               1 min 4 s
top clock tree                            31 s
top routing                               5 min 11 s
top ECO (three rounds judged)             9 min 46 s
top final, GDS                            24 s
slice sign-off                            29 min 16 s
top sign-off                              24 min 8 s
scan-shift and reset simulations          50 s
mutant proofs                             13 min 22 s
own checks                                3 min 21 s
make release                              30 min 56 s
make handoff                              1 min 32 s
make signoff in all                       1 h 9 min
========================================  ==========

This machine is faster than r29's: the slice's routing took 21 min 45 s
for the same database that took 34 min 18 s there.

Notes
-----

- The top's DRC ran the kit's main deck only, as at a release over 10,000
  cells, and the slice's ran the main and the extra rules.
  The extra rules on the top's GDS ran afterwards in a run of their own
  (r33), with no violation.
- The run wrote its figures into the tree's ``runs/signoff.csv``
  (``--record``). Only the top's rows changed, so the run record and the
  hand-off manifest name the commit "with uncommitted changes".
- ``r31_run_record.txt`` and ``r31_handoff_manifest.txt`` beside this
  record hold the checksums of every database, GDS, netlist and view.
