r05: dbt_core clock tree and global routing (failed on overflow)
================================================================

The top's clock tree was built as planned: an H-tree in the band from a root
at x 4454.4 um, each stage one ``sg13g2_buf_16`` driving 278.4 um of wire,
8 stages to each branch point (x 2227.2 and 6681.6 um) and 4 more to each
slice clock pin column, with a last buffer under each slice pin. Buffers
whose wire runs east are mirrored, which took the spread between the slice
pins from 34 ps to 1-3 ps. The top's own flops, clock gates and SRAMs hang on
two taps at the root, each followed by a chain of the same buffer and wire
stages. ``hclk`` has its own small tree. Commands: ``make cts-core``, then
``make route-core`` (4 threads).

Clock arrival with the placed slice's views (slow / fast, ns):

========================  =========================  =========================
arrival                   slow                       fast
========================  =========================  =========================
each slice clock pin      4.599-4.600                2.380
band flops (skew)         5.442-6.311 (0.869)        2.832-3.489 (0.657)
band SRAM clock pins      4.620                      2.456
``hclk`` flops (skew)     1.206-1.328 (0.122)        0.536-0.625 (0.090)
========================  =========================  =========================

The placed slice's Liberty gives a clock tree path of 0 to 6.3 ns, because
its own tree is not built, so the top's balance against it means nothing
yet. With views written from a slice after its tree (1.64 to 2.34 ns at the
slow corner) the band's branch came out 4.03 ns against 2.23 ns at the slice
pins.

After repair, on placement wire estimates: setup -0.101 ns (TNS -0.451) at
the slow corner on ``link_ready`` into the link's data register, hold +0.202
slow and +0.050 fast, with 136 port and 563 hold buffers.

Global routing failed::

  [ERROR GRT-0116] Global routing finished with congestion.

=========================================  ==============
case                                       total overflow
=========================================  ==============
placed database, 5 iterations              17,071
after the tree, 5 iterations               23,220
route stage, after 52 iterations           52,881 (Metal3 38,111, Metal2 7,209, Metal5 4,061, Metal4 3,500)
lower layer adjustments                    16,709
placement at density 0.45, routability     28,944
=========================================  ==============

Diagnosis. The hot spot lies over and under the two band SRAMs (x 3750 to
5150 um). The SRAMs block Metal1 to Metal3 over 1.4 mm of a 300 um band and
leave only 8.4 um between them and the slices, so the broadcast ``seq_`` and
``cfg_`` buses, the event buffer, the trigger FIFO, AHB data and scan all
squeeze through a band strip of about 80 um below them, and spill onto
slices 1 and 2, whose area has no routing capacity for the top. Two more
faults were found: the end slices' outer edge inputs, tied low at the top,
sit on the die edge behind the slice and cannot be reached, and the 1024
sample ports lie on the slices' own pins with no rows near them, so they get
no port buffers and their hold at the top rests on the slice's budget.

Next fix, for the floorplan of the band: a taller band or the SRAMs moved
off the centre line with routing channels beside them, the ties of the end
slices' edge inputs moved inside the slice or replaced by a slice-side
constant, and hold for the samples taken inside the slice as for the edge
strips. Detailed routing, fill and GDS of the top were not reached.
