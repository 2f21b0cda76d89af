Design review
=============

The architecture was reviewed before design work by reviewers who had only
the requirements and the architecture, and a second set of cases was found
later by reading the same documents. Each row gives the failing case, how
serious it was, what changed, and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``).

First review
------------

==  =============================================  ========  ==================================================  ==============================================
#   failing case                                   severity  fix                                                 covered by
==  =============================================  ========  ==================================================  ==============================================
1   At 509 crossings row K-3 is rewritten in the   serious   Two-row write delay line, oldest row read first;    ``test=latency``: single accepts at 508, 509
    accept's own crossing, before the first read,            cycle table of the three phases in the              and 510 in each phase; LATENCY 511 rejected
    so at most 507 or 508 crossings worked.                  specification. Largest latency is now 510.
2   Accept B three crossings after A waited for    serious   Window reads launched apart from the lane start,    ``test=latency``: pairs 9 to 30 cycles apart at
    A's 24-cycle pop, so its read came 18 cycles             into a free window of the store.                    L = 510, with and without ``link_ready``; a
    after capture.                                                                                               late read loses the window at 510
3   Triggers that wait for the lanes lose their    serious   Window store and delay line; waits counted by the   ``test=workload`` at the largest lossless
    window above about 503 crossings.                        reference model cycle by cycle.                     latency, ``test=loss509``
4   ``fc_counter_reset`` at count 3564 shifted     serious   Free-running row pointer cleared only by            ``test=counter``
    every window by 20 rows without a flag.                  ``rst_core_n``; the crossing number only labels.
5   Shifting a 0 through the slice reset           serious   Distribution register cleared by the raw reset,     scan shift simulation through every chain;
    register cleared the chains mid-shift.                   ``test_mode`` bypass after it, clock and reset      four-state reset simulation with the clock
                                                             pins of the slice never registered.                 held (both planned with the routed design)
6   A room check for one trigger let three         serious   Trigger credits taken at the lane start and         ``test=stall``, FIFO assertion in the slice RTL
    triggers write 51 words into 34 places.                  returned after the merge; FIFO of three triggers.
7   Valid/ready with a register at both ends       serious   Word credits on the cluster port.                   formal proof of the slice-to-merge link (to be
    lost or repeated a word at each stream                                                                       written), ``test=clusters`` with random stalls
    switch.
8   Sample pins over the north SRAM row could      serious   25 um pin corridor north of the SRAMs, pins on      CI floorplan check (pins outside macro
    not be routed.                                           Metal2 and Metal4.                                  obstructions), routed slice
9   South-centre ports and clock root sat under    serious   Two-port SRAMs against the band's north side with   CI floorplan check (pin sides, keep-outs)
    the two-port SRAMs.                                      pins facing south.
10  Edge-strip hold between slices 1 and 2 at the  serious   Hold delay cells allowed at the edge inputs, a      flat hold at both corners on all six edge
    fast corner had about 65 ps left.                        minimum-delay budget, top branch built like the     paths, budget record
                                                             H-tree.
11  One lane per SRAM works only for LANES = 4.    minor     Work items shared by index for 3 and 6 lanes.       synthesis and ``test=burst`` at LANES = 3 and 6
12  Event-buffer read data has under 1 ns to       minor     Each macro's data registered at its own pins.       flat setup at the slow corner on the
    spare and the macros are 685 um apart.                                                                       event-buffer and link paths
13  A 20 um channel strap alone drops about 1.5%.  minor     Straps and feed sized before the first IR run.      ``signoff`` ir at both levels and the sum of
                                                                                                                 the two levels' drops
==  =============================================  ========  ==================================================  ==============================================

Second set of cases
-------------------

==  =============================================  ========  ==================================================  ==============================================
#   failing case                                   severity  fix                                                 covered by
==  =============================================  ========  ==================================================  ==============================================
14  At L = 200 a trigger that waits 512 crossings  serious   Sticky ``overwritten`` flag per FIFO entry, set by  ``test=stall``, long-wait part
    behind a stalled link sees the same 9-bit                any write to its window row before the first read.
    pointer value and is sent as good with rows
    512 crossings too late.
15  Accepts at 0, 9, 18, 27 and 36 cycles: with    serious   Third window in the store. A burst of three at the  ``test=loss509``: bursts of three (lossless) and
    two windows the third waited about 15 cycles,            minimum spacing never waits; the fourth of a        four (fourth lost) at 509, Monte-Carlo loss
    so 501 crossings was not lossless and 509                burst waits about six cycles. The specification     figure; ``test=workload`` at 510
    lost the third.                                          states the rule and the model computes every wait.
16  With accepts at 0, 9 and 18 the FIFO was       serious   FIFO entries are kept until the lane start, with a  ``test=latency`` pairs; five-cycle launch at
    empty at 18 but both windows were held, so the           separate read pointer, so an empty FIFO leaves a    L = 510 in every phase
    read came about 17 cycles after the accept.              window free and the read port idle.
17  An accept 100 crossings after a core reset at  serious   Saturating count of captures since the core reset;  ``test=unfilled``
    L = 509 read rows from before the reset and              ``unfilled`` when A < L + 3.
    was sent as good.
==  =============================================  ========  ==================================================  ==============================================
