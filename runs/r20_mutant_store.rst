r20: the slice's mutant 11 proved under the window controller
=============================================================

Of the slice's two survivors that r11 left, mutant 11 (window 1 row 1 of
the window store loads at the falling edge) is now answered by a formal
proof that decides it: under every command sequence that the top's window
controller can send in functional mode, the slice and the mutant give the
same ``cluster_valid``, ``cluster_data`` and edge outputs. Mutant 3
(``oldest`` of the write delay without reset) stays a survivor. The design,
the bench and the tool's mutant draw are unchanged.

Commands, from the checkout with the files of this record, in a build
folder of its own (``mk2``) at three tasks at once::

  python3 formal/mutants/mutate.py mk2/gates
  MUTANT_DIR=mk2/gates nice sby -f -j 3 --prefix mk2/slice formal/mutants/slice_mutants.sby
  MUTANT_DIR=mk2/gates nice sby -f -j 3 --prefix mk2/store formal/mutants/store_mutant.sby

The last line is now part of ``make mutant-proofs``, which adds about 21
minutes to it.

Mutant 11 under the window controller
-------------------------------------

Mutant 11 clocks the gating cell of window 1 row 1 with the inverted clock,
so the row loads the same data at the falling edge in the middle of the fill
cycle instead of at the next rising edge. At the slice alone this changes the
outputs, so we prove it under the top's own commands. The harness
``formal/mutants/store_miter.sv`` drives the slice and the mutant copy from
the top's ``window_ctrl`` and ``reset_sync``, with the controller's phase,
trigger and credit inputs free and the slice in functional mode. The task
runs with ``multiclock on``, so the solver takes one step per clock phase, and
the gating cell follows the kit's model (a latch that is open while CLK is
low, and GCLK is CLK and the latch). Both slices share one set of SRAM read
data, and the 14 other rows of the store are shared free inputs, because both
slices load them from the same data on the same clock. The script checks
that the only latches left in the cone of the checks are the two gating cells
of window 1 row 1.

The store task proves that in every cycle where a lane runs, it takes the
same rows into stage A in both slices. Its lemmas describe the controller's
window accounting (the held windows follow the lanes' window in turn, and the
one being read is the newest of them) and tie the lane timer to the lanes'
counter. With them k-induction closes at a depth of 24 steps (12 cycles). A
lane that does not run still loads stage A, and there the rows do differ, for
example when the lanes idle on window 1 while it is refilled. The lanes tasks
(``formal/mutants/store_lanes.sv``) take the slice harness of r11, give one
lane of the copy free rows whenever that lane does not run, and prove the
slice's outputs equal. This holds because the peak finder reads its places
only at ``ready``, when they hold the 24 items of the pass that just ended.
Applied to the four lanes one after the other, the two results give equal
``cluster_valid``, ``cluster_data`` and edge outputs for the slice and the
mutant under every command sequence that the controller can send.

The margin is three edges. Row 1 is last used at count 22, which the lanes
take at edge s+25, and the earliest refill of the same window loads it in the
mutant at the falling edge before s+29. Lanes that start four edges late fail
(``store_start_late``). That three edges still pass follows from these
counts, but we did not run it.

======================  ======  ======  ==========================================
task                    result  time    line
======================  ======  ======  ==========================================
``store_window1_row1``  PASS    1:19    successful proof by k-induction
``lanes_lane0``         PASS    1:19    successful proof by k-induction
``lanes_lane1``         PASS    1:36    successful proof by k-induction
``lanes_lane2``         PASS    2:29    successful proof by k-induction
``lanes_lane3``         PASS    2:37    successful proof by k-induction
======================  ======  ======  ==========================================

==========================  ==============================================  ==========================================
bad input                   what is wrong                                   result
==========================  ==============================================  ==========================================
``store_free_commands``     free commands at the slices' pins               FAIL at step 13, two lanes take
                                                                            different rows (1:43)
``store_start_late``        lanes start four edges late, windows renamed    FAIL at step 77, a lane takes different
                            so that the first trigger uses window 1         rows (21:20)
``lanes_live_rows_free``    lane 1's rows in the copy free while it runs    FAIL at step 35, ``cluster_data``
                            too, outputs compared alone                     differs (5:59)
==========================  ==============================================  ==========================================

The three bad inputs are tasks of the same file with ``expect fail``. Times
are wall-clock with three tasks at once (smtbmc with yices) from an empty
folder, and the whole file took 21 min 21 s, most of it the 78-step search of
``store_start_late``. An early version of the store harness without the
counter lemmas ended undecided (``DONE (UNKNOWN, rc=4)``), its induction
trace a lane at count 19 on strip 7. The lanes task for lane 0 also ended
undecided until the wrapper compared the lane's control, pedestal and
threshold registers outright.

``mutate.py`` now also writes ``window1_row1_falling``. The seven copies it
wrote before are the same byte for byte, and the slice's mutant proofs gave
the same results again (7 min 47 s for the file through the recipe of the
``mutant-proofs`` target).

Test mode is not covered, since the store task ties ``test_mode`` to 0. In
test mode every row loads in every cycle, and the specification does not
define the link's content there. The tool's own figure does not move,
because its proof could not model the mutant.

Mutant 3 again
--------------

We found no output whose content or order the specification gives that the
mutant can change. Its ``oldest`` row only reaches the SRAM write port, and
only until the first capture after a core reset, so it changes just row 509
as written at the first write slot. Windows that read that row before
crossing 509 rewrites it are flagged unfilled, and the event builder drops
their clusters. Their other rows hold what the SRAM kept from before the
reset, in the design as well, so the number of cluster words of an unfilled
trigger is not defined for the design either. If an
out-of-phase strobe skips that rewrite, a filled window reads row 509, and
the specification (*Interface of the tagger core*, section Fast commands and
samples) gives its content only as the crossing written there 512 crossings
earlier, which after a reset is no captured crossing. The other thing that
can change is the number of slice words of an unfilled trigger, and with it
the time at which its credit returns. Under a link stall that can move a
later trigger past its slack and change its ``overwritten`` flag, LOST or the
drops at the trigger FIFO. The merge's timing is not specified, though, and
the reference model times a flagged trigger as if every slice sent one
empty word, so a bench case there would check timing rather than the
specification. Mutant 3 stays a survivor.

Not done
--------

- The step that joins the store task and the lanes tasks (the lanes' rows
  replaced one lane after the other) is argued in the proof file's header,
  not checked by a tool as one proof.
- Test mode and scan shift are not covered.
- A start three edges late was not run, so the margin of three edges rests
  on the edge counts above.
- The signoff tool's mutants figure does not move, because its own proof
  could not model the mutant ("The network is combinational").
- The first run of the existing proof file with two tasks at once stalled
  after the preparation of ``lane0_last_early`` with no solver running. It
  was stopped and run again with three tasks at once, as above.
