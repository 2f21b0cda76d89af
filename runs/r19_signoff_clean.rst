r19: make signoff from an empty build, with the slice's tie cells shared
========================================================================

Both levels were built from a fresh clone with an empty build folder, at 8
threads, with the tie sharing of r18 now at the end of the slice's
detailed placement (commit ``9b50945``). Every own check passes with them,
so this is the first run in which the slice meets its 53%.

Commands, in a clone with nothing in ``build/``::

  make signoff SIGNOFF_FLAGS="--record --release"     # at 9b50945, stopped
  git pull                                            # to 2e02184
  make signoff
  make release
  make handoff

The first call stopped twice. signoff refuses ``--record`` and ``--release``
in one run ("CI and releases compare figures with the record; write it in a
run of your own"), so the slice's sign-off ended at once, and the slice's
ECO stopped on a script error::

  round 0: build/dbt_slice/5_route.odb has 32 violations (setup 4 hold 6 slew 15 capacitance 7 fanout 3)
  [ERROR STA-2201] get_property -object_type must be specified with object name argument.

The four setup misses were recovery paths from ``rst_n`` into the window
store (worst -0.088 ns at slow). The ECO's step that shortens hold delay
cells on setup paths takes the cell of every pin on such a path, and for the
``rst_n`` port pin it got all three cells on the port's net. It now takes
only pins that belong to one cell (commit ``2e02184``, which also adds
``make release``). The second call ran in the same folder. Make found every
stage up to the routed slice up to date, because their inputs are the same
in both commits, and rebuilt from the slice's ECO on.

Slice
-----

::

  sg13g2_tielo: 568 tie cells, 98 after sharing
  sg13g2_tiehi: 260 tie cells, 87 after sharing
  tie sharing removed 4666.6 um2
  round 0: build/dbt_slice/5_route.odb has 32 violations (setup 4 hold 6 slew 15 capacitance 7 fanout 3)
  round 1: build/dbt_slice/eco/round1.odb has 1 violations (setup 0 hold 0 slew 1 capacitance 0 fanout 3)
  round 2: build/dbt_slice/eco/round2.odb has 0 violations (setup 0 hold 0 slew 0 capacitance 0 fanout 3)

The tree stage printed the figures of the r18 trial line for line (design
area 1,360,150 um2). Round 0 of the ECO added 7 buffers for capacitance and
slew, 15 at SRAM pins, and 62 hold cells (repair_timing, at its 30 ps
margin), and sizing took the ``rst_n`` recovery paths to +0.176 ns. The
final slice has 1,366,794 um2 of design area.

Top
---

::

  round 0: build/dbt_core/5_route.odb has 75 violations (setup 60 hold 2 slew 8 capacitance 5 fanout 2)
  round 1: build/dbt_core/eco/round1.odb has 0 violations (setup 0 hold 0 slew 0 capacitance 0 fanout 2)

As in r17, the setup misses of round 0 were recovery paths of the top's
reset tree (worst -1.455 ns), which the round's buffering repaired.

Result
------

::

  SIGNOFF PASS dbt_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dbt_core: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS scan-sim dbt_slice: 4 chains, 7963 chain flops of the level, 9995 cycles
  PASS scan-sim dbt_core: 21 chains, 1380 chain flops of the level, 1680 cycles
  PASS reset-sim: 1088 clk_core cycles
  PASS flat-timing worst setup 0.324 ns, worst hold 0.027 ns, worst edge path 0.532 ns
  PASS budget-record 11 groups, versions 1, 2, worst flat slack 0.098 ns, written to build/checks/budget_record.rst
  PASS util-channels slice utilisation 52.94% (at most 53), channels 20.00, 20.00, 20.00 um (at most 30)
  PASS tm2-spacing 0 places below 5 um, closest wide pair 5.97 um (wide over 5 um, parallel over 50 um), 25 wide shapes
  PASS ir-sum top at the slice pins plus slice: VDD 0.186%, VSS 0.182% (at most 3%)
  PASS signoff

The mutant proofs of the target (r11's file; r20's came later) passed too.

============================================  ================  ================
figure                                        r17               r19
============================================  ================  ================
slice utilisation                             53.11%            52.94%
slice cells and SRAMs over the core, mm2      0.771 + 0.600     0.766 + 0.600
slice setup, slow                             +0.301            +0.300
slice hold, slow / typical / fast             +0.117 / +0.066   +0.123 / +0.064
                                              / +0.030          / +0.031
top setup, slow                               +0.312            +0.324
top hold, slow / typical / fast               +0.114 / +0.055   +0.104 / +0.055
                                              / +0.023          / +0.027
flat timing, worst setup / hold               +0.312 / +0.023   +0.324 / +0.027
worst edge-strip hold (fast)                  0.528             0.532
budget record, worst flat slack               0.115             0.098
IR drop, top / slice / sum                    0.189 / 0.065 /   0.194 / 0.065 /
                                              0.186%            0.186%
power, slice / block (typical, workload)      30.4 / 133.5 mW   30.4 / 133.4 mW
============================================  ================  ================

Slack figures are in ns. The worst slice hold path is a scan hop inside the
window store, the top's a write address of the odd event-buffer SRAM, and
the budget record's worst group the samples at the fast corner.

Release bars and hand-off
-------------------------

``make release`` then ran ``signoff run --release`` at both levels on the
same databases, in folders of their own, and ``make handoff`` collected the
views, all in the same clone at commit ``2e02184``::

  SIGNOFF PASS dbt_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dbt_core: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       22 of 22 items passed        (dbt_slice)
  PASS  record       24 of 24 items passed        (dbt_core)
  note: the kit's extra rules were not run: this is a release of over 10,000 cells

The record check compared each level's figures with the rows that this
run's ``--record`` had written to ``runs/signoff.csv``, which is why the
hand-off manifest names the commit "with uncommitted changes": that file
is the only one the run changed. The manifest, with a checksum for each of
its 51 files, is ``r19_handoff_manifest.txt`` beside this record (written
by ``make handoff``).

Every figure of the README's targets table that names r19 was read from
this run's reports:

===================================================  ===============================================
README figure                                        read from
===================================================  ===============================================
setup, hold and removal at both levels               the ``slack`` items of each level's report
flat timing, edge paths                              ``build/checks/flat-timing.out``
budget record                                        ``build/checks/budget_record.rst``
utilisation, channels                                ``build/checks/util-channels.out``
outline, router and antenna counts                   the ``goals``, ``routing`` and ``antenna`` checks
global route overflow                                the final congestion report of each route log
IR drop and its sum                                  the ``ir`` check and ``build/checks/ir-sum.out``
TM2.bR, DRC, LVS                                     ``build/checks/tm2-spacing.out``, ``drc``, ``lvs``
cells, power, throughput, coverage, mutants          the ``size``, ``power``, ``bench``, ``coverage``
                                                     and ``mutants`` checks
scan shift                                           ``make scan-sim`` in this run
===================================================  ===============================================

Not checked
-----------

- The stages up to the routed slice ran at commit ``9b50945``, the rest at
  ``2e02184``. Their inputs are the same, but one call of make did not
  build it all.
- A second run of the same flow (r21) stitched different scan chains, so
  this run's databases are one outcome of a flow that did not repeat
  exactly. Scan stitching was made to repeat afterwards (commit
  ``76d5ce0``).
- The kit's extra DRC rules were not run on this layout (the top's sign-off
  runs the main deck, as signoff does at a release over 10,000 cells).
