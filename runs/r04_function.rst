r04: function sign-off of the RTL
=================================

``signoff run signoff/dbt_core.toml --only lock,design,bench`` with the
twelve bench runs (ten cases from the reference model, two directed runs of
the bench's own)::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed, 31 s
  figures: bench_accepts=250 bench_events=250 bench_lost=0 bench_cycles=43968
           bench_dropped_triggers=0 bench_lanes=4 bench_trigger_cycles=23.95

The slice's own configuration, which tests it where it stands in the top
(``dut.u_slice0`` to ``u_slice3``), gave the same figures.

The first bench run failed in ``reset_directed``: when ``rst_core_n`` fell
while a LATENCY read's acknowledge was already crossing to ``hclk``, the read
ended OKAY with data 0, which is neither the register's value nor its reset
value. The core's read-data register was cleared by the reset under the
crossing acknowledge. It now has no reset, so such a read returns the value
read, and the interface document says so. All twelve runs then passed.

The throughput figure first read 24.77 cycles per trigger (99 of 96 with 4
lanes), because the window of the measurement included the first interval,
in which the second header waits for the first event's trailer (42 cycles).
Measured from the second header on, the rate is 23.95 cycles.

Coverage and mutants (``--only coverage,mutants``), first on the top and then
on the final RTL (commit 1e3f7a7) at both levels, where the slice's mutants
are drawn from the slice's own modules:

================  ===============  ==============  ================
figure            first run (top)  top, final RTL  slice, final RTL
================  ===============  ==============  ================
lines covered     98.7%            98.7%           100%
branches covered  98.5%            98.8%           100%
mutants, all      25 of 30         27 of 30 (90%)  28 of 30 (93.3%)
mutants, control  16 of 20         18 of 20 (90%)  14 of 20 (70%)
bench run time    16.2 s           15.0 s          13.4 s
================  ===============  ==============  ================

The survivors led to three better tests: the ``stall`` case now fills the
event buffer with events whose clusters join across slice edges and drains it
slowly, so the merge is held back while it holds open clusters; ``regs``
writes and reads back every pedestal and threshold and proves each in an
event; ``reset_directed`` checks the reset bypass in test mode with the clock
held. Five survivors are left:

- ``write_delay`` and ``sample_capture`` without reset: their reset values
  reach only rows read by ``unfilled`` windows, which carry no clusters.
- ``deconv_lane`` ``b_last`` without reset: it loads a register that the
  slice reset holds at 0, so it is 0 before the slice leaves reset.
- ``cluster_merge`` ``flush`` stuck at 1: it only adds an empty token, which
  delays the merge by a cycle at an event boundary, and the specification
  does not fix the merge's timing.
- ``cluster_merge`` ``consume`` stuck at 1: the next slice's first word is
  always in its buffer before the merge needs it, so no input reaches it.

The formal proof of the slice-to-merge link (``make formal``, k-induction on
SymbiYosys) passes: no word is lost, repeated or reordered, the four-word
buffer never overflows, and every word is delivered within 63 cycles while
the merge reads. The same proof with five credits in the slice fails with a
counterexample at step 7.

The slice's control mutants stood exactly at the bar (14 of 20). Three of
its six control survivors made a lane reload its weights on every item
instead of once per trigger. They are now caught by ``test=regs``, which
writes WEIGHTS two cycles after the lane start of nine triggers, with window
data shaped so that a strip hits only if it mixes the old and the new
weights. The specification allows either value for a whole strip, never a
mix. With that case the slice stands at 17 of 20 control mutants (85%, same
30 + 20 mutants drawn) and the top at 18 of 20, unchanged.

The five left, from reading the RTL and from hand-built copies of each
mutant that pass all 12 runs (which supports the reading but is not a
proof):

- ``write_delay`` ``oldest`` without reset: the reset value reaches only
  row 509, which only ``unfilled`` windows read, and their words are dropped.
- An inverted clock on one window row's clock gate: the row loads the same
  data half a cycle early, and the lanes never read a row in the cycle in
  which it is filled.
- Two ``run_count != LAST_COUNT`` stuck-at-1 mutants in the lane's pedestal
  load: the extra load comes after the last item has taken its pedestal,
  and the next start reloads it before its first item.
- Lane 3's ``run_active`` without reset: a reset during a trigger leaves a
  pass on an empty select, which the next real pass overwrites before it is
  read.

Not run yet: gate-level simulation, equivalence and the checks after layout.
