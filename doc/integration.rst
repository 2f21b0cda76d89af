Integration notes
=================

``dbt_core`` sits between the analog front-end array, which abuts its north
edge, and the chip's periphery, which abuts its south edge. This note gives
what the chip needs to place, connect, power and time it. The ports and
registers themselves are in the interface document, and the figures below
name the run that gave them.

Outline and pins
----------------

The block is 8908.8 um wide and 1502.04 um high, 13.38 mm2 (specification,
section Floorplan). It has no pin on its west or east edge.

=========  ===================================================================================
edge       pins
=========  ===================================================================================
north      ``fe_sample[1023:0]``, eight per strip at a strip pitch of 69.6 um, strip 0 at the
           west end, alternately on Metal2 and Metal4. Each drives one ``sg13g2_buf_1`` input
           in the port strip.
south      west to east, 0.96 um apart around the centre: the AHB-Lite ports with ``hclk`` and
           ``hresetn``, then ``clk_core`` at x = 4454.4 um, then ``rst_core_n``, ``fc_*``,
           ``link_*``, ``scan_en``, ``test_mode``, ``scan_in*`` and ``scan_out*``, alternately on
           Metal2 and Metal4
=========  ===================================================================================

Signals use Metal1 to Metal5 only. TopMetal1 and TopMetal2 carry the
block's supply, so the chip must not route signals over the block on them.
A TopMetal2 line of the chip that runs beside one of the block's TopMetal2
straps for more than 50 um must keep 5 um from it where either is wider
than 5 um (the kit's TM2.bR), and the block's straps end at its west and
east edges.

Slice abstract
--------------

``dbt_slice`` is 2207.2 x 1179.36 um and is placed four times in R0, at
x = 10 + 2227.2 i um (i = 0 to 3) and y = 300 um, with 20 um channels between
the slices and half a channel at each end. Its LEF has obstructions on
Metal1 to Metal5 and its supply pins on TopMetal1. Its Liberty views (slow,
typical, fast, each written in an OpenROAD session of its own) hold its
routed clock tree with the clock pin undriven, so they give the latency from
the slice's clock pin to its registers: 2.465 ns at the slow corner and
1.026 ns at the fast one to the registers' mean (run r19).

Power
-----

The top's TopMetal1 straps (6 um wide, 139.2 um apart, alternating VDD and
VSS) run north from the south edge through the band, and their copies run
on over the slices' TopMetal1 pins to the north edge. Two more pairs run up
each channel. TopMetal2 straps 10 um wide with 50 um gaps cross the whole
block. The supply is meant to be fed at the south end of every band strap,
67 points for each net at y = 1 um, which sign-off uses as the IR sources
(``make power-sources`` writes them into the top's sign-off
configuration). Of the 3% static drop, 2% is the top's and 1% the slices',
so the chip's grid must deliver the supply at those points within its own
share.

Clocks and resets
-----------------

``clk_core`` (8.32 ns) enters at the south centre and reaches the four slice
clock pins through the H-tree in 2.236 to 2.238 ns at the slow corner and
1.177 to 1.179 ns at the fast one. The slices' registers follow the pin by a
mean of 2.465 ns (slow) and 1.026 ns (fast), which each slice timing view
gives in a comment on its first line, and the top's tree stage aims the
top's own ``clk_core`` registers at that mean. After the tree they are
clocked at a mean of 4.384 ns (slow) and 2.322 ns (fast), and the band's
SRAM clock pins at 4.474 to 4.476 ns (slow). These are the tree stage's
figures on placement wires (run r19). ``hclk`` (25 ns, no phase relation)
clocks only the AHB slave and its half of the bridge. Flat timing refers the
block's ports to a slice register, so each link output carries one long
delay cell, and each slice's ``rst_n`` two, for the derate between the two levels' clock paths.
The chip's clock only has to reach the two pins. Both resets assert
asynchronously and are released through the block's own synchronisers. Their
minimum low times are in the interface document.

Timing at the ports
-------------------

Budgets count from the mean clock arrival at the block's registers, as the
specification states them. The hand-off SDC writes them as plain delays
against the register that the final layout gives for that mean.

=============================  ==========================================
ports                          budget
=============================  ==========================================
``fe_sample``                  input delay 2.9 ns on ``clk_core``
``fc_*``, ``link_ready``       input delay 4.2 ns on ``clk_core``
``link_data``, ``link_valid``  output delay 3.7 ns on ``clk_core``
``ahb_*``                      input and output delay 10 ns on ``hclk``
every port in scan shift       10 ns in and out at 40 ns
``rst_core_n``, ``hresetn``    asynchronous
=============================  ==========================================

The slice's own port budgets (versions 1 and 2) and the worst flat slack of
the four places are in the budget record in the runs folder.

Test
----

Scan has 21 chains on ``scan_in`` and ``scan_out``: chain 4i+c is chain c
of slice i (1,990 or 1,991 flops each), chains 16 to 19 are the top's
``clk_core`` chains (328 flops each) and chain 20 the ``hclk`` chain (68).
Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 40 ns.
``test_mode`` also opens every clock gate and drives every asynchronous
reset from its port.

Hand-off views
--------------

``make handoff`` builds the views after a whole sign-off run, into
``build/handoff``: the GDS of both levels, the abstract and the Liberty views
of both levels, the final netlists and the parasitics that sign-off
extracted, the SDC of each level and mode with the budgets written out, both
versions of the slice budgets, the flat timing reports and the budget record,
and a manifest with a checksum per file and the commit that made them. Each
session's log goes to ``build/handoff/logs``, together with the SDC that each
top timing view was written from. The logs are not in the manifest.

The top's own views are these, in ``build/handoff/dbt_core``:

=====================  =================================================
file                   view
=====================  =================================================
``dbt_core.lef``       abstract for placement and routing
``dbt_core_slow.lib``  library ``dbt_core_slow``, cells at 1.08 V, 125 C
``dbt_core_typ.lib``   library ``dbt_core_typ``, cells at 1.20 V, 25 C
``dbt_core_fast.lib``  library ``dbt_core_fast``, cells at 1.32 V, -40 C
=====================  =================================================

Top abstract
~~~~~~~~~~~~

OpenROAD's ``write_abstract_lef`` writes the LEF from the final database.
Its macro ``dbt_core`` is a BLOCK of 8908.8 x 1502.04 um with its origin at
the lower left corner, like the GDS top cell of the same name. Every port is
a pin with exactly its shapes in the layout. The 1,199 signal pins lie on the
north and south edges on Metal2 and Metal4, as in the pin table above.
``VDD`` and ``VSS`` each have the 6 um ends of the TopMetal1 straps at the
north and south edges (67 on each edge) and the TopMetal2 straps that cross
the block. Metal1 to TopMetal2 are obstructed over the whole outline, so the
chip routes nothing across the block and joins the supply where the straps
meet the edges. The slice abstract leaves TopMetal1 out of its obstruction
so that the top's grid can drop vias onto it. We keep it in here, because the
chip has no layer above TopMetal2 to reach the block's grid from. The
obstruction does not carry the wide-metal spacing of TM2.bR, and the LEF
has no antenna figures, since ``write_abstract_lef`` writes none. Every
gate on an input port's net has an antenna diode placed beside it, so the
chip's wire to an input pin meets a diode at each gate that it reaches.

Timing views
~~~~~~~~~~~~

OpenSTA's ``write_timing_model`` writes each Liberty view in an OpenROAD
session of its own, with exactly one corner loaded. The session reads the
final database, the parasitics that sign-off extracted at that corner, the
slice view and the SRAM Liberty of that corner, and the functional hand-off
SDC without its ``set_driving_cell`` lines, with the clocks propagated.
With several corners loaded, the fast view would get the slow corner's
clock-to-output, and a driver on a clock pin would be counted into every
arc. The typical session also writes the LEF. On run r19 each session took
7 to 10 s on four threads.

The views hold the functional mode. Every input has setup and hold arcs
against the rising edge of ``clk_core`` or ``hclk``, except the resets,
which have setup arcs only because the SDC has no hold check on them. Every
output has a clock-to-output table over its load. ``scan_en`` and
``test_mode`` are held at 0 and have no arcs, and neither do the tied
outputs ``ahb_hrdata[31:22]`` or the unread inputs ``ahb_hwdata[31:22]``,
``ahb_hwdata[15:14]`` and ``ahb_htrans[0]``. Shift timing comes from the
netlist, the parasitics and the shift SDC. ``VDD`` and ``VSS`` appear as
plain input pins, and the views have no power data.

The arcs count from an ideal edge at the ``clk_core`` and ``hclk`` pins and
include the whole propagated tree behind them: the H-tree, the top's own
branch and, through the slice views, the slices' trees. The chip therefore
times the block with propagated clocks from its own arrival at the two pins
and sets no latency for the block. The first two lines of each view give the
mean latency of the top's own registers and that of the register that the
budgets count from. The table has those figures with the clock tree path of
the rising edge and one clock-to-output from a chip-level OpenSTA session
that reads the view alone (all in ns, run r19).

======  =============  ==================  =============  ==============  ========================
corner  ``clk_core``   ``clk_core``        ``hclk`` mean  ``hclk``        ``link_data[0]`` at
        mean           clock tree path     and reference  clock tree      20 fF
        and reference                                     path
======  =============  ==================  =============  ==============  ========================
slow    3.909, 3.912   1.757 to 4.622      0.674, 0.701   0.615 to 0.716  5.140
typ     2.513, 2.507   1.126 to 2.929      0.436, 0.455   0.394 to 0.465  3.262
fast    1.751, 1.749   0.785 to 1.994      0.302, 0.311   0.277 to 0.319  2.244
======  =============  ==================  =============  ==============  ========================

``write_timing_model`` ends the latest ``clk_core`` path at the slices' clock
pins and leaves out the slices' own trees (1.857 ns instead of 4.622 ns at
the slow corner). The views' ``max_clock_tree_path`` therefore gets the
latest latency that ``report_clock_latency`` gives with those trees
included. With ideal clocks OpenSTA takes that figure out of every
clock-to-output arc, which at the slow corner would put ``link_data[0]``
0.518 ns after the edge instead of 1.228 ns after the reference register, so
the views are only meant for propagated clocks.

The arcs take no account of the edge rate at the clock pins. With the SDC's
``sg13g2_buf_2`` on them, the top's registers were clocked 0.114 ns
(``clk_core``) and 0.341 ns (``hclk``) later at the slow corner, the
buffer's own delay included. The chip should drive both pins with a sharp
edge. Their load is 0.026 pF (``clk_core``) and 0.085 to 0.094 pF (``hclk``).

``write_timing_model`` sets the SDC's port delays, output loads and derates
aside, so the arcs hold the block's own delays without the port budgets,
the clock uncertainty or the 5% OCV. The budgets in the port table above
apply at the pins once the reference latency is added. For example, at the
slow corner an ``fe_sample`` bit with its 2.9 ns budget reaches the pin
3.912 + 2.9 = 6.812 ns after the ``clk_core`` edge there. Its worst setup
arc is -1.801 ns (``fe_sample[213]``), which leaves
8.32 - 0.25 - 6.812 + 1.801 = 3.059 ns. That is the block's own slack at
the port without derates. The derates cost the ports up to 0.47 ns of setup
and 0.43 ns of hold at the slow corner. A ``-cell_delay`` derate that the
chip sets on the block scales its clock-to-output arcs but not its setup and
hold values, so the chip must keep the inputs' share as margin. The table
gives the block's worst slack at each port group without and with the
derates, with the budgets, the SDC's uncertainty and 20 fF on the outputs
(ns, run r19).

=============================  ===============  =============  ===============  =============
ports                          slow setup       slow hold      fast setup       fast hold
=============================  ===============  =============  ===============  =============
``fe_sample``                  3.059, 2.768     0.391, 0.098   4.360, 4.230     0.190, 0.059
``fc_*``                       2.634, 2.201     0.874, 0.450   3.383, 3.191     0.344, 0.155
``link_ready``                 1.893, 1.422     0.979, 0.546   3.107, 2.902     0.331, 0.139
``ahb_*`` inputs               11.952, 11.767   0.495, 0.413   13.705, 13.632   0.149, 0.113
``link_data``, ``link_valid``  2.853, 2.778     1.167, 1.106   3.759, 3.728     0.446, 0.421
``ahb_*`` outputs              13.713, 13.661   0.613, 0.580   14.366, 14.347   0.207, 0.195
=============================  ===============  =============  ===============  =============

At the inputs the views give exactly the figures without derates. Each
clock-to-output arc holds only the late path, so a hold check at the chip's
receiving registers reads up to 0.074 ns more than the block's earliest
output at the link and AHB ports, and 0.55 ns more at ``scan_out`` (slow).

Checks of the views
~~~~~~~~~~~~~~~~~~~

We checked the views of run r19, written by the recipe on a copy of that
run's build folder:

- The LEF's size and every pin shape equal those of the final database and
  its DEF (1,201 ports, 1,544 shapes), and the GDS top cell has the same
  name and outline.
- Each view reads back in OpenSTA with 1,201 pins, exactly the block's
  ports, and the slow view's clock-to-output at ``link_data[0]`` is larger
  than the typical and fast ones.
- At the inputs, the views' arcs with the budgets give the block's own port
  slack without derates at the slow and fast corners, and the chip-level
  session gives the block's own ``link_data[0]`` delay.

Sign-off does not judge these views, and none of them was tried in a
chip-level layout, DRC, LVS or timing run. The typical view has no sign-off
counterpart, because sign-off times the slow and fast corners only. Arcs that
pass through a slice (the samples, the slices' scan chains and resets) rest
on the slice's Liberty views and are estimates. The flat timing reports in
``build/handoff/timing`` are the figures that sign-off and the budget record
rely on.
