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

*The routed block (run r36), 8908.8 x 1502.04 um: the port strip along the
north edge, the four slices with their SRAM rows, and the band with the
event-buffer SRAMs under the two branch points of the clock tree.*

**Status: signed off.** Release 1.4 is commit `5f00b65`, whose layout run
r36 built and signed off. There, `make signoff THREADS=8` (at `c834bce`,
which differs only in `runs/signoff.csv` and `signoff/pending`) gave
SIGNOFF PASS at `dbt_slice` and `dbt_core`, every one of our own checks
passed, and `make release` and `make handoff` followed in the same tree.
Each level has an antenna diode beside each gate on an input port's net
and beside each SRAM input, where sign-off's antenna check cannot see
behind a LEF (the plan, section Antenna protection), and the kit's antenna
deck in strict form (`make antenna-gds`) marks nothing on the top's GDS.
The figures in the table below are r36's. Releases 1.3 (commit `8b888ce`, run
r34), 1.2 (commit `5ec1c64`, run r31), 1.1 (commit `bffc7e9`, run r29) and
1.0 (commit `2e02184`, run r19) were signed off the same way. Commits after
the release change only records and documents, which the sign-off command
does not read.

The last change to `rtl/` is commit `eac00d5` (release 1.3).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, slice | 8.32 ns, setup met | WNS +0.247 ns | r36 |
| core clock, slow corner, top | 8.32 ns, setup met | WNS +0.651 ns | r36 |
| hold, slice, slow / typical / fast | met | +0.220 / +0.096 / +0.031 ns, both modes | r36 |
| hold and removal, top, slow / typical / fast | met | +0.124 / +0.078 / +0.041 ns, both modes | r36 |
| flat timing, both levels, both corners and modes | no violation | setup +0.481 ns, hold +0.031 ns; six edge-strip paths, hold at least 0.525 ns | r36 |
| budget record | no negative flat slack | none negative, worst 0.104 ns (samples, fast hold) | r36 |
| slice utilisation | 53% | 52.83% (cells 0.763 mm2 and SRAMs 0.600 mm2 over a 2.582 mm2 core) | r36 |
| plain channels between slices | at most 30 um | 20.00 um (three channels) | r36 |
| outline | slice at most 2.62 mm2, block at most 13.4 mm2 | 2207.2 x 1179.36 um (2.603 mm2), 8908.8 x 1502.04 um (13.381 mm2, 5.93:1) | r36 |
| global route overflow | none | 0 at both levels | r36 |
| router violations, antennas (sign-off's check) | none | 0 and 0 at both levels | r36 |
| antennas on the top's GDS, the kit's deck in strict form | ratio 200 (up to 220 stands) | no marker, slices and SRAMs inside | r36 |
| static IR drop | 3% (2% top, 1% slice) | top 0.171%, slice 0.066%, sum 0.187% | r36 |
| TM2.bR spacing | 5 um beside wide TopMetal2 | 0 places below 5 um (closest 5.97 um) | r36 |
| DRC, LVS | clean | 0 and match at both levels; the kit's extra rules 0 at both levels (the top's in a run of their own, `make drc-extra`) | r36 |
| slice cells | about 18,000 (36,000 planned, at most 54,000) | 25,507 synthesized, 23,770 in the final netlist without buffers, ties and diodes | r36 |
| top's own cells | about 13,000 (26,000 planned, at most 39,000) | 5,429 synthesized, 5,046 in the final netlist without buffers, ties and diodes | r36 |
| power, sustained workload | . | slice 30.4 mW, block 133.6 mW (typical corner) | r36 |
| trigger throughput | 96/LANES cycles per trigger | 23.95 cycles at LANES = 4 (95.8 of 96) | r36 |
| sustained workload at 510 crossings | no accept lost | dropped_triggers 0 | r04, r36 |
| largest trigger latency | 12.7 us (509 crossings) | 510 crossings (12.72 us) | r04 |
| read launch, empty trigger FIFO | at most 5 cycles | 3 or 4 cycles (test=latency) | r04 |
| RTL coverage | 90% lines and branches | top 98.7% / 98.8%, slice 100% / 100% | r36 |
| mutants | 85% all, 70% control | top 90% / 90%, slice 93.3% / 85%; the three reset mutants of the sample path bounded by proofs, the slice's other survivors answered by proofs | r20, r32, r36 |
| scan shift, every chain | every bit through | 21 chains of the top and 4 of the slice, on the final netlists | r36 |

Timing figures are sign-off's, with extracted parasitics, 5% OCV and, at
the top, the slice's routed views. Power comes from the sustained workload's
activity at the typical corner.

## Use

Tools (installed on the build machine, none from a registry): the `signoff`
command, which is the project's sign-off, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with its slang frontend, OpenSTA, Verilator, Icarus
Verilog, SymbiYosys, KLayout with its Python module, Python 3, and the IHP
SG13G2 PDK under `$PDK_ROOT`.

The test command, which CI runs on every landing (`.ci/run`):

    make ci

It runs `signoff` (lock, design, bench, coverage and mutants) at both levels,
the formal proof of the slice-to-merge credit link, the window controller's
read order check (every window read comes after its row's write, bounded to
60 cycles from the core reset, with a copy that lacks the read hold as the
control that must fail), the slice flow through
global placement with the floorplan check and `signoff run --early` on both
levels, and the four-state reset simulation.

The whole sign-off, which takes hours and runs outside CI:

    make signoff

It builds both levels from the checkout to GDS (ECO rounds included), runs
`signoff run --record` at each level (the slice's beside the top's build,
the top's with two jobs, since its DRC deck runs its parts side by side),
then the scan-shift simulation on the final netlists, the four-state reset simulation, the equivalence proofs of the
slice's surviving mutants and our own checks (`make own-checks`): flat
timing across both levels, the budget record, the slice's utilisation and
the channel widths, TopMetal2 spacing (TM2.bR) on the top's GDS, the
sum of both levels' IR drop, and the kit's antenna deck in strict form on
the top's GDS (`make antenna-gds`, beside the top's sign-off). It fails unless each level says SIGNOFF PASS
and every own check passes. `make release` then runs `signoff run
--release` at both levels on the same databases, in `build/release`, since
signoff does not record and apply the release bars in one run. `make
handoff` collects the hand-off views
in `build/handoff` (see the integration notes).

Other targets, by stage: `synth-slice`, `place-slice`, `cts-slice`,
`route-slice`, `eco-slice`, `final-slice`, `gds-slice`, `views-slice`,
`place-core`, `cts-core`, `route-core`, `eco-core`, `final-core`,
`gds-core`, `power-sources`, `images`, and the checks `check-floorplan`,
`early`, `formal`, `mutant-proofs`, `scan-sim`, `reset-sim`,
`flat-timing`, `budget-record`, `util-channels`, `tm2-spacing`, `ir-sum`,
`antenna-gds` and `drc-extra` (the kit's extra DRC rules on the top's GDS). `make
run-record` writes the commit, each stage's wall time and the checksums of
every database, GDS and view into `build/run_record.txt`; `make signoff`
ends with it.
Each of the project's own checks has a `-selftest` target that passes only
when the check fails on a bad input. Build output goes to `build/`, and a
stage reruns when the content of its inputs changes. The top reads the
slice's settings (`flow/slice_settings.tcl`) through its own
(`flow/core_settings.tcl`), never the reverse. `SLICE_VIEW_DIR` names the
slice views that the top reads (the routed ones by default). Flow stages run
at 8 threads (`THREADS`); the figures of the runs come from that count.

The SDC sets no slew limit on clock paths, so no clock-pin slew check of our
own is needed beyond sign-off's.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dbt_slice.f` and `dbt_core.f` list each level's files |
| `tb/` | the self-checking testbench `dbt_core_tb` |
| `model/` | the Python reference model and the generator of the bench cases |
| `tests/` | bench cases generated by `model/gen_cases.py`, the scan-shift and four-state reset simulations |
| `formal/` | SymbiYosys proofs: the cluster credit link, the window read order and the mutant proofs |
| `constraints/` | SDC by level and mode, and the slice's port budgets (versions 1 and 2) |
| `flow/` | synthesis settings, our own OpenROAD stages and our own sign-off checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the budget record and layout pictures |

## Open items

`signoff/pending` holds one row, for sign-off's antenna check, whose reason
starts with 'tool:'. What is left, in short:

- Sign-off's antenna check runs `check_antennas` on each level's database,
  which knows the slice and the SRAMs only by their LEFs. At the top it
  notes of itself that the slice's inputs are not checked, for want of
  gate areas in the LEF, and it passes. `make antenna-gds` stands in: it
  runs the kit's KLayout antenna deck, with a diode or driver counted only
  from the layer that joins it, on the top's final GDS with the slices and
  the SRAMs inside, and names each marked gate from the databases. It is
  part of `make signoff` and found no marker on r36's layout. It fails on a
  ratio over 220 and lists those from 200 to 220, which the sign-off
  command's notes on closing let stand in this form of the deck.
- The routed slice started its ECO clean in r27, r29 and r31, after the
  flow changes of r25: chains stitched behind one clock gate as long as they
  can be, balanced reset trees at both levels before the clock tree, SRAM
  pins far from their drivers buffered at the tree stage, and hold
  repaired with 0.1 ns of margin at global route. In r36 the routed slice
  started its ECO with three capacitance violations, and the top with 20
  (slew and capacitance, none of them timing), and one round cleared each.
  The ECO keeps no round that breaks the router's or the antenna rules
  (`make eco-gate-selftest`). No ECO script or patch became unused with
  r36's layout.
- The read order check of the window controller (`make formal`) is
  bounded to 60 cycles from the core reset. Within that bound it covers
  every accept, strobe and LATENCY pattern, but k-induction with smtbmc and
  abc pdr did not decide, so it is not a proof for later cycles. The
  argument that no window is read before its rows are written, and none
  after they are overwritten unless flagged, is given in the plan (section
  Window reads), and the bench's held-read cases check it at L = 1 to 3.
- The top's sign-off runs the kit's main DRC deck only, as signoff does at
  a release over 10,000 cells, while the slice's sign-off runs the extra
  rules too. `make drc-extra` runs the top's configuration with them
  switched on. On release 1.3's top (r34) it ran 862 rules with no
  violation, in 44 min at four jobs, beside the CI check for part of that
  time. On release 1.2's top (r33) one part had printed a Metal3
  minimum-area marker inside slice 1, which the tool leaves out as inside
  a black box, and which is a via pad on a 0.90 um2 Metal3 wire in the
  slice's own GDS. On r34's top that rule printed no marker. The command
  should not run beside a sign-off, because at six jobs beside the slice's,
  four parts took 35 GB within six minutes and the kernel ended one of
  them.
- Three reset mutants of the sample path survive the bench (r31, r34, r36): the
  slice's mutant 3 (`write_delay`'s `oldest` without reset) and the top's
  mutants 19 (`newer` in slice 1) and 24 (`sample_capture`'s `sample` in
  slice 3). Each changes only what a core reset leaves in buffer rows 509
  to 511, and since every crossing is written, only unfilled windows read
  those rows before they are rewritten. An unfilled event has no cluster
  words, so the mutants can only move later link words, a timing that the
  specification does not give. Proofs under the top's window controller
  show that each changes the data of exactly one SRAM write per core reset
  (r32). The step from there to the link is argued in the run record, not
  proved. The inverted row clock gate in the window store (mutant 11) is
  proved to change no output under the top's window controller in
  functional mode (r20), in two proofs whose joining step is argued in the
  proof file rather than checked by a tool.
- The integration notes quote the clock latencies and view figures of run
  r19's hand-off. The views of releases 1.2, 1.3 and 1.4 were written
  from r31, r34 and r36 by the same recipe, and their figures have not
  been read into the notes.
- The hand-off SDC files set no propagated clocks. The integration notes
  tell the chip to time the block with propagated clocks, and the timing
  views are written with them, but the SDC itself does not say so.
