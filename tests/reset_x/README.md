# Four-state reset simulation

Icarus Verilog runs the RTL of `dbt_core` (`rtl/dbt_slice.f`, then
`rtl/dbt_core.f`) with the kit's functional SRAM models and its Verilog model
of the clock gate, so every register and every SRAM word starts at X. The
testbench asserts `rst_core_n` and `hresetn` with both clocks held low,
releases them with the clocks still held, and then runs the clocks for about
1,100 `clk_core` cycles with four AHB accesses (INFO, a LATENCY write of 20
and its read-back, an unmapped address) and one trigger.

From the moment the resets are asserted, `link_valid`, `ahb_hreadyout`,
`ahb_hresp` and every bit of `scan_out` must never be X or Z. Any change to X
or Z fails the step in which it happens. The read data of each OKAY read, and
`link_data` while `link_valid` is high, must be known too, and a failed
assertion of the RTL fails the run.

| command | what it runs |
|---|---|
| `make reset-sim` | the check on the RTL as it stands |
| `make reset-sim-selftest` | the check on a copy of `link_tx.sv` without the `link_valid` reset, which must fail while the resets are asserted |

The copy is made at run time in `build/checks/reset/selftest`. The check runs
in functional mode only. The `test_mode` reset bypass, a reset asserted alone
while the other clock domain runs, and the netlist are not simulated here.
