# Scan shift simulation

The sign-off tool does not trace scan chains, so we shift every chain of the
placed netlists ourselves. OpenROAD writes the netlist from the placed
database. Yosys turns the kit's typical Liberty into cell models, and the scan
clock gate `sg13g2_slgcp_1`, which Yosys leaves out, has our own model in
`clock_gate_model.sv`. The SRAMs use the kit's functional models. Verilator
runs the netlist at zero delay in shift mode, with `scan_en` and `test_mode`
high, both clocks on one 40 ns tester clock and the functional inputs low.

Each chain gets a stream of its own: a 0011 block eight bits longer than the
chain, a walking one, a walking zero and two blocks of pseudo-random bits. A
chain passes when every bit leaves its scan output exactly the chain's length
of cycles after it entered. Because the streams differ, two chains that trade
their tails fail even when their lengths stay equal. The script also checks
that every flop of the netlist is on the chain list.

The 0011 block passes zeros and ones through every flop, and at the top that
includes the reset synchronizers and the four slice reset registers (their
chain positions are printed). With `test_mode` high no scan flop may drive a
reset, so a chain that shifts intact shows that none does at the top's own
flops. At the top each slice is a stand-in (`core_shift.sv`) with one flop per
chain. Chains 0 to 15 therefore check only the top's wiring of the slice scan
ports, and the stand-ins fail the run if a slice's `rst_n` is low, or its
`scan_en` or `test_mode` is not high, at any edge while the chains shift.

| command | what it runs |
|---|---|
| `make scan-sim` | both levels on `build/*/3_place.odb` (`SCAN_SLICE_DB`, `SCAN_CORE_DB` select other databases) |
| `make scan-sim-selftest` | the same check on three bad inputs, each of which must fail |

The bad inputs are made at run time in `build/checks/scan/selftest`. Two
flops halfway along slice chains 1 and 2 trade their scan inputs, the top's
`hclk` chain is cut at the second stage of the `hresetn` synchronizer, and the
top is shifted with `test_mode` held low so that the slice resets follow the
distribution registers.

Shift timing is not simulated here, since hold on the shift paths is judged by
static timing in the shift mode. Capture cycles are not simulated, and the
slices' own chains are checked only in the slice alone, not inside the top.
