# dbt_core: deconvolution bunch-crossing tagger core

`dbt_core` is the digital core of a 128-strip silicon-strip readout chip in
IHP SG13G2. It keeps 512 bunch crossings of raw samples per strip, and on
each level-1 accept it deconvolves the triggered crossing and its neighbours,
flags peak-mode hits and pile-up, codes clusters across the whole strip
array and sends them as one framed event over a 32-bit valid/ready link. The
core clock is 120.24 MHz (8.32 ns), and registers are reached over AHB-Lite
on an asynchronous 40 MHz clock. The block is one hardened partition,
`dbt_slice` (32 strips, four 512x64 SRAMs), placed four times in a row, and a
band along the south edge with the shared logic and two 512x32 two-port
SRAMs.

![routed top](runs/images/dbt_core_routed.png)

*The routed block (runs r08 and r09), 8908.8 x 1479.36 um: the four slices
with their SRAM rows along the north, and the band with the event-buffer
SRAMs under the two branch points of the clock tree.*

**Status: not signed off.** Both levels are routed to GDS, and `signoff run`
has been made at both levels with every check in both modes (run r10). The
slice passes everything but setup (-0.137 ns at 4 endpoints) and three nets
over their capacitance limit, with DRC clean and LVS matching. The top misses setup in the band's cluster merge (-0.472 ns),
hold of the sample ports, a port buffer on each sample port, and IR drop
(3.02% against its 2%), and its DRC run did not finish. Every miss stands
in `signoff/pending` with its figure.

RTL freeze is declared at commit `8227fbb`, the last change to `rtl/`, which
every run of this landing used. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, slice | 8.32 ns, setup met | WNS -0.137 ns (4 endpoints, TNS -0.391) | r08, r10, open |
| core clock, slow corner, top | 8.32 ns, setup met | WNS -0.472 ns (4 endpoints, TNS -1.425) | r09, r10, open |
| hold, slice, slow / typical / fast | met | +0.156 / +0.076 / +0.018 ns | r08 |
| hold, top, slow / fast | met | -0.146 / -0.119 ns, all at the sample ports | r10, open |
| flat timing, both levels, both corners and modes | no violation | setup -0.472 ns (func, slow), hold -0.040 ns (fast, samples); six edge-strip paths pass, hold at least 0.595 ns | r10, open |
| budget record | no negative flat slack | 3 negative with version 1 (samples and reset, fast hold) | r10, open |
| slice utilisation | 53% | 55.5% (cells 0.833 mm2 and SRAMs 0.600 mm2 over a 2.582 mm2 core) | r08, open |
| plain channels between slices | at most 30 um | 20.00 um (three channels) | r10 |
| aspect ratio | about 6:1 | 8908.8 x 1479.36 um, 6.02:1 | r09 |
| top global route | no overflow | 0 (52,881 before the band change) | r09 |
| router violations, antennas | none | 0 and 0 at both levels | r08, r09 |
| static IR drop | 3% (2% top, 1% slice) | top 3.02% VSS, 2.30% VDD; slice 0.099%; sum 3.10% | r10, open |
| TM2.bR spacing | 5 um beside wide TopMetal2 | 0 places below 5 um | r10 |
| DRC, LVS | clean | slice 0 violations, LVS matches; top DRC not finished | r10, open |
| slice cells | about 18,000 (ceiling 36,000) | 25,511 synthesized, 34,078 routed | r01, r08 |
| top's own cells | about 13,000 (ceiling 26,000) | 5,277 synthesized | r01 |
| trigger throughput | 96/LANES cycles per trigger | 23.95 cycles at LANES = 4 (95.8 of 96) | r04 |
| sustained workload at 510 crossings | no accept lost | dropped_triggers 0 | r04 |
| largest trigger latency | 12.7 us (509 crossings) | 510 crossings (12.72 us) | r04 |
| read launch, empty trigger FIFO | at most 5 cycles | 3 or 4 cycles (test=latency) | r04 |
| RTL coverage | 90% lines and branches | top 98.7% / 98.8%, slice 100% / 100% | r04, r10 |
| mutants | 85% all, 70% control | top 90% / 90%, slice 93.3% / 85% | r04, r10 |
| scan shift, every chain | every bit through | 21 chains of the top and 4 of the slice on the final netlists | r10 |

Timing figures are sign-off's, with extracted parasitics, 5% OCV and the
slice's routed views at the top. The top's IR figure counts the slices'
power only as far as their Liberty states it, so it is an estimate.

## Use

Tools (installed on the build machine, none from a registry): the `signoff`
command, which is the project's sign-off, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with its slang frontend, OpenSTA, Verilator, Icarus
Verilog, SymbiYosys, KLayout with its Python module, Python 3, and the IHP
SG13G2 PDK under `$PDK_ROOT`.

The test command, which CI runs on every landing (`.ci/run`):

    make ci

It runs `signoff` (lock, design, bench, coverage and mutants) at both levels,
the formal proof of the slice-to-merge credit link, the slice flow through
global placement with the floorplan check and `signoff run --early` on both
levels, and the four-state reset simulation.

The whole sign-off, which takes hours and runs outside CI:

    make signoff

It builds both levels from the checkout to GDS, runs `signoff run` at each
level, then the scan-shift simulation on the final netlists, the four-state
reset simulation and our own checks (`make own-checks`): flat timing across
both levels, the budget record, the slice's utilisation and the channel
widths, TopMetal2 spacing (TM2.bR) on the top's GDS, and the sum of both
levels' IR drop. It fails unless each level says SIGNOFF PASS and every own
check passes. `make handoff` then collects the hand-off views (both GDS
files, the slice's LEF and Liberty, the constraints and budgets, the final
netlists and parasitics, the flat timing reports and the budget record) in
`build/handoff`.

Other targets, by stage: `synth-slice`, `place-slice`, `cts-slice`,
`route-slice`, `eco-slice`, `final-slice`, `gds-slice`, `views-slice`,
`place-core`, `cts-core`, `route-core`, `final-core`, `gds-core`,
`power-sources`, `images`, and the checks `check-floorplan`, `early`,
`formal`, `scan-sim`, `reset-sim`, `flat-timing`, `budget-record`,
`util-channels`, `tm2-spacing`, `ir-sum`. Each of the project's own checks
has a `-selftest` target that passes only when the check fails on a bad
input. Build output goes to `build/`, and a stage reruns when the content of
its inputs changes. `SLICE_VIEW_DIR` names the slice views that the top
reads (the routed ones by default).

The SDC sets no slew limit on clock paths, so no clock-pin slew check of our
own is needed beyond sign-off's.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dbt_slice.f` and `dbt_core.f` list each level's files |
| `tb/` | the self-checking testbench `dbt_core_tb` |
| `model/` | the Python reference model and the generator of the bench cases |
| `tests/` | bench cases generated by `model/gen_cases.py`, the scan-shift and four-state reset simulations |
| `formal/` | SymbiYosys proof of the cluster credit link |
| `constraints/` | SDC by level and mode, and the slice's port budgets |
| `flow/` | synthesis settings, our own OpenROAD stages and our own sign-off checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the budget record and layout pictures |

## Open items

Every miss of the sign-off command stands in `signoff/pending`, and the
project's own checks that fail are there under keys without a colon. In
short:

- Slice: setup -0.137 ns from a hold delay cell on `cfg_wdata[7]`, and
  three detoured nets over their capacitance and slew limits. A second ECO
  round (run r08, addendum) fixed both on a development copy but left a
  fast hold miss of 0.011 ns and four pins just over their limits, so the
  first round's layout is the one signed off here. Utilisation is 55.5%,
  mainly from a clock tree built of `sg13g2_buf_16` only (a tree of `buf_8`
  and `buf_4` gave 52.9% before routing).
- Top: setup -0.472 ns in the cluster merge across the band, hold of the
  sample ports, and the 1024 sample ports, which lie on the slices' pins
  with no buffer and no wire. A row strip above the slices for port
  buffers is the fix in view.
- Top IR drop: 3.02% against 2% once the slices' own power counts. The
  TopMetal2 straps over the slices need to be wider.
- DRC of the top did not finish (memory), and LVS at the top waits for a
  signed-off slice.
- The slice budgets were revised once after flat timing (version 2), and
  the slice has not been rebuilt with them. Its SDC still sources version 1.
- `runs/signoff.csv` holds the slice's figures (a whole run with `--record`,
  run r10), not yet the top's.
- `flow/settings.tcl` holds the settings of both levels, so a change to the
  top's outline reruns the slice from its floorplan. The slice layout of
  run r08 was built stage by stage from its placed database for that
  reason, with the make rules' commands.
