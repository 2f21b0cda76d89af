r10: whole sign-off runs on the routed levels, flat timing and own checks
=========================================================================

Both levels routed (runs r08 and r09) were judged by ``signoff run`` with
every check and both modes, and by our own checks. The slice's databases,
GDS and routed views are those of r08 (``build/slice-dev/route_b``, copied
into ``build/dbt_slice``). The top is r09's second route, with its GDS
streamed again with that slice GDS, and the top's configuration names the
routed slice views.

Commands::

  signoff run signoff/dbt_slice.toml --out build/signoff/dbt_slice -j 4
  signoff run signoff/dbt_core.toml --out build/signoff/dbt_core -j 3
  signoff run signoff/dbt_core.toml --only <every check but drc and mutants> --out build/signoff/dbt_core-nodrc -j 2
  make flat-timing budget-record util-channels tm2-spacing ir-sum
  make scan-sim SCAN_SLICE_DB=build/dbt_slice/6_final.odb SCAN_CORE_DB=build/dbt_core/6_final.odb

The slice's whole run took 42 minutes at 4 threads. The top's whole run
was stopped in DRC (below), so every other check of the top comes from the
second command, with the same configuration and databases.

Verdicts, with the pending list of the landing before (every check that
failed only because its old row covered nothing has passed all its own
items)::

  SIGNOFF FAIL dbt_slice (not signed off): 6 passed; failed: gatesim, equiv, rtl,
    structure, ..., exceptions; open: slack, electrical, record
  SIGNOFF FAIL dbt_core (not signed off): 6 passed; failed: gatesim, equiv, rtl,
    ...; open: ir, lvs, parasitics, slack, electrical, levels, record; not run: mutants, drc

The pending list was then rewritten to hold only what still fails, and the
checks that had failed only on old rows were run again with it (``--only``,
18 checks at the slice and 20 at the top). Every one passed or stood open on
its row::

  SIGNOFF PARTIAL dbt_slice (not signed off): 14 passed; open: slack, electrical, record
  SIGNOFF PARTIAL dbt_core (not signed off): 13 passed; open: ir, lvs, parasitics,
    slack, electrical, levels, record

Slice
-----

Every check passed but slack, electrical and record: DRC with the kit's
deck has 0 violations, LVS matches, IR drop is 0.099% (VDD) and 0.084%
(VSS) against its 1%, the gate-level runs pass on the final netlist, and
mutants are 93.3% (control 85%) with 100% of lines and branches covered.

=================================  ==================================================================
item                               figure
=================================  ==================================================================
setup, func, slow                  -0.137 ns, ``cfg_wdata[7]`` to ``cfg_wdata_q[7]``, 4 endpoints
hold, slow / typical / fast        +0.156 / +0.076 / +0.018 ns (shift mode alike)
slew, slow                         10 pins, worst ``load_slew9672/A`` 3.176 ns (at most 2.507)
capacitance, every corner          3 pins, worst ``u_delay.oldest[180]`` Q 478.4 fF (at most 300)
utilisation                        55.5% (the figure's own definition: cells and SRAMs over the core)
power, workload                    38.5 mW
=================================  ==================================================================

Top
---

=================================  ==================================================================
item                               figure
=================================  ==================================================================
setup, func, slow                  -0.472 ns, ``u_cluster_merge.slice[0]`` to ``token_valid``, 4 endpoints
hold, slow / typical / fast        -0.146 / -0.135 / -0.119 ns, all from sample ports into slice pins
removal, shift, fast               -0.004 ns, ``rst_core_n`` into ``u_reset_sync.u_core_sync``
electrical                         1024 sample ports without a buffer, 2 slew and 5 capacitance pins
parasitics                         the 1024 sample nets have no wire
IR drop, VSS / VDD                 3.02% / 2.30% (at most 2%), in the middle of slices 0 and 3
power, workload                    165.1 mW, of which the slices 153.9 mW
lvs, levels                        open until the slice signs off
=================================  ==================================================================

The IR drop is new. In run r09 the slices had no whole run, so their power
counted as nothing and the drop read 0.072%. With the slices' 38.5 mW each,
the TopMetal2 straps over the slices (10 um wide with 50 um gaps), which are
fed only at the south edge, drop 36 mV at the far end of slice 0. Design
review finding 13 had warned of it. Wider straps over the slices are the
next fix for the top's grid.

DRC of the top was stopped. The deck's parts took up to 14 GB each with
three running at once, beside the slice's run and the other work on a 47 GB
machine, so every part was stopped before it finished, and the top has no
DRC figure. The slice's own GDS passes the same deck.

Flat timing
-----------

Both final netlists linked flat, the top's SPEF and each slice's SPEF read
under its instance path, both modes, slow and fast corners, 5% OCV
(``make flat-timing``, four sessions of about three minutes):

======================  ==============  ==============
mode and corner         setup WNS       hold WNS
======================  ==============  ==============
func, slow              -0.472          +0.062
func, fast              +2.554          -0.040
shift, slow             +7.481          +0.062
shift, fast             +7.992          -0.040
======================  ==============  ==============

The six edge-strip paths pass at every corner and mode, with at least
5.009 ns of setup (slice 2 to slice 1, slow) and 0.595 ns of hold (slice 1
to slice 2, fast). The setup miss is the top's own, and the hold misses are
the samples (-0.040 ns) and the reset (-0.033 ns) at the fast corner. Flat
timing reads 0.08 to 0.1 ns better hold on the samples than the top's own
run, which times the slice from its Liberty view. The 1024 sample nets have
no top-level parasitics, as above.

The budget record (``runs/budget_record.rst``) lists the flat slack of each
slice port group against both budget versions. Version 2 follows from it
(specification, Port budgets of the slice).

Own checks
----------

=======================  ======  ==============================================================
check                    result  figure
=======================  ======  ==============================================================
flat-timing              FAIL    as above
budget-record            FAIL    3 negative flat slacks with version 1 (samples, reset)
util-channels            FAIL    slice 55.52% against 53%; channels 20.00 um against 30
tm2-spacing              PASS    0 places below 5 um, 25 wide TopMetal2 shapes, closest pair 50 um
ir-sum                   FAIL    VSS 3.10%, VDD 2.40% against 3%
scan-sim                 PASS    4 slice chains (7,963 flops) and 21 top chains on the final netlists
=======================  ======  ==============================================================

A second whole run of the slice with ``--record`` (46 minutes) wrote its 20
main figures to ``runs/signoff.csv`` and gave the same items::

  SIGNOFF FAIL dbt_slice (not signed off): 26 passed; failed: record; open: slack, electrical

where record failed only on its own pending row, which was then removed.
With it the slice stands OPEN on slack and electrical alone.

Not run: the stricter antenna deck on the top's GDS, a whole run with
``--record``, and any run with the version 2 budgets.
