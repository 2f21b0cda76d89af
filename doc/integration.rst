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
``build/handoff``: the GDS of both levels, the slice's LEF and its Liberty at
the slow, typical and fast corners, the final netlists and the parasitics
that sign-off extracted, the SDC of each level and mode with the budgets
written out, both versions of the slice budgets, the flat timing reports and
the budget record, and a manifest with a checksum per file and the commit
that made them.
