r35: the kit's antenna deck in strict form on release 1.3's layout
==================================================================

Release 1.3 passed sign-off's antenna check at both levels (r34), which is
``check_antennas`` on each level's database. That check knows the slice
and the SRAMs only through their LEFs. The kit's KLayout antenna deck sees
the whole GDS, but it counts a diode or a driver from the net's final
connection, so it passes a gate whose only diode or driver joins over a
higher metal. Its strict form counts each one only from the layer that
joins it.

The run
-------

Both levels were built again at ``ef20d4b`` from an empty build folder
(``make gds-core``, then ``make gds-slice`` and ``make gds-core`` for the
merged GDS, at 8 threads). The slice's ``6_final.odb`` (``340b94cb...``)
and the top's (``cf7030ff...``) are r34's byte for byte, and so is the
content of both GDS files (``4c4249fb...`` and ``79330862...`` with the
dates cleared). The strict deck then ran on the top's GDS at four threads
(``make antenna-gds`` from the next commit, pointed at this build): 16 min
30 s in KLayout, 2.9 GB at most.

Result
------

``FAIL antenna-gds dbt_core 22 gates of 11 cells with markers, worst metal
ratio 1926 (limit 200, up to 220 stands), 2 gates standing``. Each cell
has two gates, its n and p transistors. The ratio is the metal summed over
every layer, and the layer is the one that adds the most.

===========================  ============================  ======  ==========
cell                         input net (slice port)        ratio   layer
===========================  ============================  ======  ==========
u_slice2/hold13240           cfg_wdata[0]                  1926    Metal3
u_slice3/hold13339           cluster_credit                583     Metal4
u_slice3/hold13305           scan_in[2]                    549     Metal4
u_slice3/hold13271           seq_write                     541     Metal4
u_slice2/hold13267           cfg_wdata[6]                  528     Metal4
u_slice0/hold13236           cfg_wdata[13]                 525     Metal4
u_slice3/hold13259           seq_read                      501     Metal4
u_slice1/hold13316           seq_read_window[1]            465     Metal2
u_slice0/input12754          scan_in[0]                    374     Metal4
u_slice3/input12754          scan_in[0]                    365     Metal4
sram_pin_11612932 (slice)    net9670, inside the slice     201     Metal3
===========================  ============================  ======  ==========

The first ten are the first gates behind slice inputs: the hold delay cells
and input buffers that the slice's flow puts at its ports. Their metal is
the top's wire to the slice pin (Metal2 or Metal4) with the slice's own
wire to the gate. The top's diode beside each slice input did not help,
because the router joined it to these nets only over a higher metal. Each
of these nets reaches the same cell in all four slices, and only the copies
listed break the rule, since the top's wire differs from slice to slice.
The last is a net inside the slice, to the buffer at an SRAM pin, at 201;
it is reported once for every copy of the slice, and is within the 220 that
the sign-off notes let stand in this form of the deck.

The kit's own deck was not run on this GDS. On the check's self-test case
it passes the inverter whose diode joins only over Metal3, which the strict
form marks.

What followed
-------------

An ``sg13g2_antennanp`` beside each gate on an input port's net, at both
levels, and beside each SRAM input pin, placed after the route stage's
repairs and in each ECO round (``flow/scripts/guard_diodes.tcl``). Run r36
built both levels with them.
