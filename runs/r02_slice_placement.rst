r02: dbt_slice placed on the designed floorplan
===============================================

The slice was taken from the synthesized netlist through our own stages:
floorplan (outline, SRAM rows, pin corridor, pins by side), scan insertion
(every flop replaced by its scan twin before the grid, four chains of
1,991/1,991/1,991/1,990 flops stitched by location after global placement),
power grid, timing-driven global placement, repair of slew, capacitance and
fanout, and detailed placement. Commands: ``make place-slice images``
(``THREADS=8``).

Results at the slow corner with ideal clocks, 5% derates and 0.25 ns setup
uncertainty::

  worst slack max 0.425
  worst slack min -0.564
  tns max 0.000
  Design area 1299810 um^2 50% utilization.

The worst setup path is the slice reset into the window store (recovery),
which fans out to about 8,000 reset pins through a buffer tree::

  Startpoint: rst_n (input port clocked by clk_core)
  Endpoint: u_store.gen_window[2].gen_row[1].row_q[142]$_DFF_PN0_
     2.500    2.500 ^ input external delay
     0.493    3.226 ^ fanout4953/X (sg13g2_buf_2)
     ...
     0.002    7.325 ^ u_store.gen_window[2].gen_row[1].row_q[142]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    -0.320    7.750   library recovery time
              0.425   slack (MET)

The worst data path is ``u_regs.read_data[3]`` to the ``cfg_rdata[3]`` port
(+0.645 ns against the 6.8 ns output budget).

Hold is not repaired at this stage: the delay line into the SRAM data pins
misses by 0.564 ns at the slow corner and 0.236 ns at the fast one, because
the SRAM's hold requirement is taken against an ideal clock. It is repaired
after the clock tree, where the SRAM clock pins are placed early on purpose.

``make check-floorplan`` passed 39 of 39 checks (utilisation, SRAM
orientation and keep-outs, pin sides and corridor, signal pins outside macro
obstructions, routing layers, scan chains). ``make check-floorplan-selftest``
turns one SRAM to MX and the check fails as it must::

  FAIL dbt_slice macro keep-outs: 2835 cells within 5.0 um of a macro, first place8788 near u_buffer.u_sram0.u_macro
  FAIL dbt_slice SRAM orientations: 2 north, 2 south, wrong: u_buffer.u_sram0.u_macro MX
  16 passed, 2 failed

``signoff run signoff/dbt_slice.toml --early build/dbt_slice/3_place.odb``
gave SIGNOFF PARTIAL with lock, sdc (20 items), constrained (19) and
exceptions (3) passing; 48,626 endpoints were timed.

Not checked in this run: clock tree, routing, parasitics, hold after the
tree, IR drop. Utilisation leaves 2.7 points to the 53% target for the tree
and hold buffers, which is tight.
