r17: make signoff with the flat-hold fixes, on the r12 slice
============================================================

``make signoff`` ran on a fresh clone of commit ``7bab593`` at 8 threads.
Its build folder was empty except for the slice's stages, which were copied
from the r12 build. Their inputs are those of r12 (the slice's SDC and
placement scripts went back to them after r16), so make found every slice
stage up to date and only wrote the slice's views again. The top was built
from synthesis to GDS. This is therefore not the run from a clean checkout
that the closure asks for: the slice's stages were not rebuilt here (they
were, by make at 8 threads, in r12).

Commands, in ``/var/cache/dbt-run17/main``::

  make signoff
  signoff run signoff/dbt_slice.toml --release --out build/signoff/release-dbt_slice -j 4
  signoff run signoff/dbt_core.toml --release --out build/signoff/release-dbt_core -j 2

Fixes
-----

Slice views. The views session used to read the slice's SDC with its
``sg13g2_buf_2`` on every data input, and write_timing_model counts a
driver's delay into that input's arcs. At ``rst_n``, whose net is large,
the hold arc at the fast corner was 0.543 ns with the driver and 0.653 ns
without it, so the top's repair padded 0.11 ns too little. The views
session now drops the SDC's ``set_driving_cell`` lines. Each view also
carries the mean clock latency of the slice's registers in a comment
(2.466 ns slow, 1.027 ns fast, 1.535 ns typical).

Top tree. The top's registers were aimed at the middle of the view's
earliest and latest clock paths (2.045 ns slow), which the SRAMs' early
clocks pull down. They are now aimed at the registers' mean, which gave 23
trunk stages for the flops and 15 for the clock gates, two more each::

  slow slice view: register mean latency 2.466 ns
  slow: trunk stage 0.148 ns, top flops aimed at 4.691 ns, 23.3 stages short, gated flops 15.1 stages short
  fast: trunk stage 0.079 ns, top flops aimed at 2.189 ns, 20.2 stages short, gated flops 11.3 stages short
  clktop_flops: 23 stages
  clktop_gated: 15 stages

Link outputs. Flat timing refers the block's ports to a slice register,
whose clock path shares only the root with the link registers. Hold at
``link_data`` therefore carries the derate on both unshared paths, about
0.4 ns at slow, which the top's own timing (referred to a top register) does
not see. A flat query on the r15 layout gave::

  slow: min to link_data -0.141   hold from link_ready 1.090   from fc 1.100
  fast: min to link_data -0.034   hold from link_ready 0.308   from fc 0.360

so the inputs had room for later top registers, and the outputs needed
delay. Each of the 33 link outputs now has a ``sg13g2_dlygate4sd3_1`` ahead
of its port buffer (setup at the outputs had 3 ns to spare).

Slice resets. Even with the driver gone, the view carries no derate on the
slice's own tree, about 0.06 ns at the fast corner behind ``rst_n``'s deep
reset tree, and repair_timing stops at its margin. Two
``sg13g2_dlygate4sd3_1`` now stand before each slice's ``rst_n``.

Top ECO::

  round 0: build/dbt_core/5_route.odb has 146 violations (setup 126 hold 2 slew 9 capacitance 9 fanout 0)
  round 1: build/dbt_core/eco/round1.odb has 0 violations (setup 0 hold 0 slew 0 capacitance 0 fanout 0)

The 126 setup misses of round 0 were recovery paths of the top's reset
tree (worst -0.685 ns, from ``u_reset_sync.u_core_sync`` through nine
placement buffers over the band); the round's buffering repaired them.

Result
------

::

  SIGNOFF PASS dbt_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dbt_core: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS scan-sim dbt_slice: 4 chains, 7963 chain flops of the level, 9995 cycles
  PASS scan-sim dbt_core: 21 chains, 1380 chain flops of the level, 1680 cycles
  PASS reset-sim: 1088 clk_core cycles
  PASS flat-timing worst setup 0.312 ns, worst hold 0.023 ns, worst edge path 0.528 ns
  PASS budget-record 11 groups, versions 1, 2, worst flat slack 0.115 ns, written to build/checks/budget_record.rst
  FAIL util-channels slice utilisation 53.11% (at most 53), channels 20.00, 20.00, 20.00 um (at most 30), over: utilisation
  PASS tm2-spacing 0 places below 5 um, closest wide pair 5.97 um (wide over 5 um, parallel over 50 um), 25 wide shapes
  PASS ir-sum top at the slice pins plus slice: VDD 0.186%, VSS 0.183% (at most 3%)
  FAIL signoff

The proofs of the three slice mutants passed, and their control task
failed as it must. The runs with the release bars::

  SIGNOFF PASS dbt_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dbt_core: 31 passed; not applicable: frozen, rebuilt, faults

In these the record check compared the figures with those that the runs of
``make signoff`` had just written, and passed.

==================================  ====================  ====================
figure                              r15                   r17
==================================  ====================  ====================
top setup WNS, slow                 +0.135                +0.312
top hold, slow / typical / fast     +0.031 / . / +0.030   +0.114 / +0.055 / +0.023
flat setup WNS                      +0.087                +0.312
flat hold, slow / fast              -0.141 / -0.119       +0.114 / +0.023
flat hold at link_data, slow/fast   -0.141 / -0.034       +0.739 / +0.331
flat hold at rst_n, fast            -0.119                +0.169
worst edge-strip path (hold)        0.539                 0.528
top IR drop, sum with the slice     0.176%, 0.185%        0.189%, 0.186%
top power, workload                 133.2 mW              133.5 mW
top placed cells                    11,118                11,129
slice                               r12 (SIGNOFF PASS)    r12 (SIGNOFF PASS)
==================================  ====================  ====================

The link figures come from a flat query on the final layout
with the flow's own extraction, made while sign-off ran. The rest are
sign-off's and the own checks'. The slice's figures are those of r14
(setup +0.301 ns, hold +0.030 ns at fast, 30.4 mW).

Hand-off
--------

``make handoff`` then collected the views in ``build/handoff`` (286 MB, 52
files with a checksum each in ``MANIFEST``)::

  # dbt_core hand-off views from commit 7bab5936fa935a76e563776d8ce1850ca2f272da with uncommitted changes
  # sign-off runs: dbt_slice PASS; dbt_core PASS;

The uncommitted change is ``runs/signoff.csv``, which the two runs with
``--record`` had just written.

What is left
------------

The slice's utilisation (53.11%) is the one miss. The run is not one from
a clean checkout, since the slice's stages were reused, and the release
waits for both.
