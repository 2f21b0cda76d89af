r06: whole sign-off runs before routing
=======================================

``signoff run signoff/dbt_slice.toml`` and ``signoff run
signoff/dbt_core.toml``, every check, on the design as it stands: the slice
placed, the top with its clock tree and no routed database, so
``files.odb`` and ``files.gds`` (``build/NAME/6_final.*``) do not exist.

The first runs, without a pending list, gave::

  SIGNOFF FAIL dbt_slice (not signed off): 6 passed; failed: gatesim, equiv, rtl,
    structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
    lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
    exceptions, record
  SIGNOFF FAIL dbt_core (not signed off): 7 passed; failed: ... the same, and levels

What passed at both levels: lock, design, bench, coverage, mutants and size
(slice 25,507 synthesized cells against the 1.5 x 36,000 allowed, the top
5,275 against 1.5 x 26,000), and at the top the goals (trigger throughput
23.95 x 4 = 95.8 against 96, dropped triggers 0). In ``gatesim`` every run
passed on both synthesized netlists from three random starts and from all
ones (12 of 13 items); only the final netlist was missing.

Every failure is a missing final database or GDS, or the record that a whole
run writes. Each now stands in ``signoff/pending`` with its reason, and the
second runs gave::

  SIGNOFF OPEN dbt_slice (not signed off): 6 passed; open: gatesim, equiv, rtl, ...
  SIGNOFF OPEN dbt_core (not signed off): 7 passed; open: gatesim, equiv, rtl, ...

Not judged here, because no routed layout exists: timing with parasitics,
clocks, IR drop, DRC and LVS. These are the next runs, after the band's
floorplan is fixed (run r05) and the slice is routed.
