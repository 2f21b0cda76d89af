r07: dbt_slice clock tree and global routing (in progress)
==========================================================

The slice's clock tree and routing stages (``flow/scripts/slice_cts.tcl`` and
``slice_route.tcl``) were run on a copy of the placed database in a
development folder, at 4 threads. They are not yet wired into the Makefile,
and no routed database, GDS or final abstract came out of them.

Clock tree, from the tree stage's report (latency range and skew over the
slice's sinks, ns)::

     1.96         network latency u_buffer.u_sram1.u_macro/A_CLK
             2.74 network latency u_delay.newer[123]$_DFF_PN0_/CLK
     1.96    2.74 latency
             0.78 skew

The SRAM clock pins arrive about 0.8 ns before the latest flops at the slow
corner, which is the early SRAM clock that the specification allows for the
read path. Two further reports in the same log give 0.90 to 1.46 ns and 0.92
to 1.40 ns for the same pair of sinks.

Global routing after the tree had no overflow::

  Metal2          174769         76221           43.61%             0 /  0 /  0
  Metal3          568968        183729           32.29%             0 /  0 /  0
  Metal4          424244         64034           15.09%             0 /  0 /  0
  Metal5          477786         17265            3.61%             0 /  0 /  0
  Total          1645767        341249           20.73%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3306513 um

Setup at global route was -0.150 ns on the reset into the window store
(recovery) and was repaired to +0.072 ns by resizing two cells. Hold repair
then found 313 endpoints, worst -0.158 ns at the west edge-strip input
register (``edge_west_in_q[1]``), whose budget allows -0.25 ns of minimum
input delay, and the run was stopped there.

=============================  ==========================
figure                         value
=============================  ==========================
global route overflow          0
setup WNS at global route      -0.150 ns, +0.072 after repair
hold before repair             -0.158 ns (313 endpoints)
detailed routing, DRC          not reached
=============================  ==========================

Not done: hold repair to the end, detailed routing, antennas, fill, the
final database, GDS and the slice's final abstract, and with them the east
and west edge-register latencies that the version 2 budgets need.
