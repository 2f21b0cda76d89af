Design review
=============

The architecture was reviewed before design work by reviewers who had only
the requirements and the architecture, and a second set of cases was found
later by reading the same documents. Each row gives the failing case, how
serious it was, what changed, and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 509 crossings row K-3 is rewritten in the accept's own crossing, before the first read, so at most 507 or 508 crossings worked.
     - serious
     - Two-row write delay line, oldest row read first; cycle table of the three phases in the specification. Largest latency is now 510.
     - ``test=latency``: single accepts at 508, 509 and 510 in each phase; LATENCY 511 rejected
   * - 2
     - Accept B three crossings after A waited for A's 24-cycle pop, so its read came 18 cycles after capture.
     - serious
     - Window reads launched apart from the lane start, into a free window of the store.
     - ``test=latency``: pairs 9 to 30 cycles apart at L = 510, with and without ``link_ready``; a late read loses the window at 510
   * - 3
     - Triggers that wait for the lanes lose their window above about 503 crossings.
     - serious
     - Window store and delay line; waits counted by the reference model cycle by cycle.
     - ``test=workload`` at the largest lossless latency, ``test=loss509``
   * - 4
     - ``fc_counter_reset`` at count 3564 shifted every window by 20 rows without a flag.
     - serious
     - Free-running row pointer cleared only by ``rst_core_n``; the crossing number only labels.
     - ``test=counter``
   * - 5
     - Shifting a 0 through the slice reset register cleared the chains mid-shift.
     - serious
     - Distribution register cleared by the raw reset, ``test_mode`` bypass after it, clock and reset pins of the slice never registered.
     - scan shift simulation through every chain; four-state reset simulation with the clock held (``make scan-sim``, ``make reset-sim``)
   * - 6
     - A room check for one trigger let three triggers write 51 words into 34 places.
     - serious
     - Trigger credits taken at the lane start and returned after the merge; FIFO of three triggers.
     - ``test=stall``, FIFO assertion in the slice RTL
   * - 7
     - Valid/ready with a register at both ends lost or repeated a word at each stream switch.
     - serious
     - Word credits on the cluster port.
     - formal proof of the slice-to-merge link (``make formal``), ``test=clusters`` with random stalls
   * - 8
     - Sample pins over the north SRAM row could not be routed.
     - serious
     - 25 um pin corridor north of the SRAMs, pins on Metal2 and Metal4.
     - CI floorplan check (pins outside macro obstructions), routed slice
   * - 9
     - South-centre ports and clock root sat under the two-port SRAMs.
     - serious
     - Two-port SRAMs against the band's north side with pins facing south.
     - CI floorplan check (pin sides, keep-outs)
   * - 10
     - Edge-strip hold between slices 1 and 2 at the fast corner had about 65 ps left.
     - serious
     - Hold delay cells allowed at the edge inputs, a minimum-delay budget, top branch built like the H-tree.
     - flat hold at both corners on all six edge paths, budget record
   * - 11
     - One lane per SRAM works only for LANES = 4.
     - minor
     - Work items shared by index for 3 and 6 lanes.
     - synthesis and ``test=burst`` at LANES = 3 and 6
   * - 12
     - Event-buffer read data has under 1 ns to spare and the macros are 685 um apart.
     - minor
     - Each macro's data registered at its own pins.
     - flat setup at the slow corner on the event-buffer and link paths
   * - 13
     - A 20 um channel strap alone drops about 1.5%.
     - minor
     - Straps and feed sized before the first IR run.
     - ``signoff`` ir at both levels and the sum of the two levels' drops

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - At L = 200 a trigger that waits 512 crossings behind a stalled link sees the same 9-bit pointer value and is sent as good with rows 512 crossings too late.
     - serious
     - Sticky ``overwritten`` flag per FIFO entry, set by any write to its window row before the first read.
     - ``test=stall``, long-wait part
   * - 15
     - Accepts at 0, 9, 18, 27 and 36 cycles: with two windows the third waited about 15 cycles, so 501 crossings was not lossless and 509 lost the third.
     - serious
     - Third window in the store. A burst of three at the minimum spacing, with no window held at its first accept, never waits; the fourth of a burst waits about six cycles. The specification states the rule and the model computes every wait.
     - ``test=loss509``: bursts of three (lossless) and four (fourth lost) at 509, Monte-Carlo loss figure; ``test=workload`` at 510
   * - 16
     - With accepts at 0, 9 and 18 the FIFO was empty at 18 but both windows were held, so the read came about 17 cycles after the accept.
     - serious
     - FIFO entries are kept until the lane start, with a separate read pointer, so an empty FIFO leaves a window free and the read port idle.
     - ``test=latency`` pairs; five-cycle launch at L = 510 in every phase
   * - 17
     - An accept 100 crossings after a core reset at L = 509 read rows from before the reset and was sent as good.
     - serious
     - Saturating count of captures since the core reset; ``unfilled`` when A < L + 3.
     - ``test=unfilled``

Band floorplan change
---------------------

The event-buffer SRAMs were moved from the band centre to the two branch
points of the clock tree, and the block gained half a channel at each end
(run r05 gave the cause). The change was reviewed by a reader who had only
the requirements and the specification, working cases through the scripts
and the placed and globally routed top.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The half channel at the west end moved every band strap 10 um east, but the feed points in the top's sign-off configuration stayed where they were. None landed on a strap of its own net, and three VDD points fell on VSS channel straps.
     - serious
     - The feed points are written into the configuration from the grid stage's own list (``make power-sources``, run by ``make signoff``).
     - ``signoff`` ir at the top on the routed database
   * - 19
     - The end columns are too narrow for a row, so the end slices' tie cells sit in the band's top row and drive about 585 um of wire up the column, unlike what the specification said.
     - minor
     - The specification now says where the ties are. The route stage adds an antenna diode to each of the four nets.
     - top detailed route and antenna check (run r09)
   * - 20
     - Each SRAM is clocked from its branch point through a long chain back towards the root, so it shares only the root with its pin registers, and the read path into them came to +0.30 ns at placement against +0.99 ns before.
     - minor
     - The specification states the figure. Taking the SRAM's clock from the net of its pin registers' clock gates would share about 2 ns of path and give back about 0.2 ns of derate. That is not done yet.
     - slow-corner read path into the pin registers with extracted wires (``signoff`` timing at the top)
   * - 21
     - The strip under each SRAM is 71.82 um (16 rows), not 80 um. About 230 horizontal tracks on Metal3 and Metal5 under each SRAM and 440 more on Metal5 over it carry the 89 port signals of each end slice.
     - minor
     - Figure corrected in the specification.
     - top global route without overflow (run r09)
   * - 22
     - The specification still gave the two macros as 685 um apart and the block as 8888.8 um wide.
     - minor
     - Corrected (4454 um, 8908.8 um).
     - none needed

Port strip, joined supply pins and merge region
-----------------------------------------------

The top gained a six-row port strip along the north edge with one buffer
for each sample port, TopMetal1 copies that join the slices' supply pins to
the band straps, and a region that keeps the cluster merge's registers at
the band's centre. The change was reviewed by a reader who had only the
requirements, the specification, the interface document and the kit's
data, and who recomputed the figures with the kit's Liberty and LEF.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - With the merge at the centre, the credit register sits 2.9 to 4.1 mm from the end slices' pins. By the specification's estimate of 4.5 ns for 3 mm of buffered wire that is 4.6 to 6.5 ns against the version 2 budget of 5.0 ns, and the 3.4 ns of slack behind version 2 came from a layout whose merge registers had drifted towards the slices.
     - medium
     - None in the floorplan. The ``seq_`` and ``cfg_`` registers also sit at the band's centre and reached the end slices' pins with at least 3.4 ns of flat slack against 6.8 ns in run r10, so the estimate of 4.5 ns is pessimistic. The credit paths of all four slices are read in flat timing of the new layout.
     - flat timing at the slow corner, ``cluster_credit`` group in the budget record
   * - 24
     - The strip's rows were fed only where a channel strap crosses the strip, every 2227.2 um, through one Metal5 strap. With one end span fed from one side, 256 buffers could drop 27 mV (2.3%).
     - medium
     - The TopMetal1 copies of the slice pins now run on to the north edge and join the strip's own pieces of strap, so the strip is fed every 139.2 um.
     - ``signoff`` ir at the top on the routed database
   * - 25
     - If the slice abstract puts TopMetal1 in its obstruction, every copy lies in it and the layout trace reports a short.
     - medium
     - None needed. The views stage already removes TopMetal1 from the abstract's obstructions, because it holds only supply pins there.
     - ``signoff`` lvs and routing at the top
   * - 26
     - The integration notes still gave the block as 1479.36 um high, the samples as unbuffered and the top's drop as 3.02%.
     - medium
     - The integration notes give the new outline, the sample port load (one ``sg13g2_buf_1`` input) and the measured drop.
     - none needed
   * - 27
     - The specification's count of free rows in the strip does not follow from the outline. The band is 79.37 rows high, so how many whole rows lie above the slices' keep-out depends on where the row grid starts, and with the kit flow's default core margin and halo there would be none.
     - low
     - The specification now states the core's north margin of one row, the 5 um keep-out and the three rows that the placed top has.
     - floorplan check and the placed top (the sample buffers sit in rows at 1489.32 and 1493.1 um)
   * - 28
     - The slices are not on a 0.42 um track grid, so the ports above their pins would be off track.
     - low
     - None needed. The top's Metal2 and Metal4 tracks have a 0.48 um pitch, and 2227.2 um is 4640 of them, so every slice pin and port is on track.
     - top detailed route without violations
   * - 29
     - If the merge region excluded other cells, the clock root at the band's centre could not be placed.
     - low
     - None needed. The region is inclusive: it keeps the merge's registers in and keeps nothing out.
     - top placement and clock tree
