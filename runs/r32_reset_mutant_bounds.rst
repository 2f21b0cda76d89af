r32: the reset mutants of the sample path, bounded by proofs
=============================================================

The slice's sample path is the sample register and the two rows of the write
delay line (``newer`` and ``oldest``). A core reset clears all three, so the
write after the reset and the writes after the first two captures put zeros
into rows 509, 510 and 511. Each of three mutants leaves one of these
registers without its reset: mutant 3 of the slice (``oldest``), and mutants
19 (``u_slice1.u_delay.newer``) and 24 (``u_slice3.u_capture.sample``) of the
top. The register then keeps its value through the reset, and one of these
writes carries that value instead of zeros.

Why they survive again
----------------------

In r24 the three epochs of ``test=counter`` killed all three mutants. A strobe
sampled at phase 2 skipped the write of crossing c (509, 510 or 511), and a
filled window then read the reset's zeros as crossing K-1. Now
``window_ctrl`` loads a write command at the edge after every capture
command, so every crossing is written to its own row. Rows 509 to 511 hold
the reset's zeros only until crossings 509 to 511 are written there, and
before that only unfilled windows read them (*Interface of the tagger core*,
section Fast commands and samples). An unfilled event has no cluster words
(the same document, section Events on the link). The reference model now
expects the crossing written there, and ``test=counter`` no longer reads the
zeros, so the bench no longer kills the three mutants and they are survivors
of the mutants checks again.

What the proofs show
--------------------

We extended the harness of r24 rather than writing a second one. It now has
a parameter for the register without reset, and the two new proofs run it
with the copies ``newer_without_reset`` and ``sample_without_reset`` in place
of the slice's own. As before, the top's ``reset_sync``,
``crossing_counter`` and ``window_ctrl`` drive both slices in functional
mode, and we compare what they give the SRAM write port.

================  ======================  ====================  ==============  ================
task              register without reset  rows that may differ  before capture  row that differs
================  ======================  ====================  ==============  ================
``delay_oldest``  ``oldest``              509                   first           509
``reset_newer``   ``newer``               509 and 510           second          510
``reset_sample``  ``sample``              509, 510 and 511      third           511
================  ======================  ====================  ==============  ================

Commands and rows must be equal at all times, and the data must be equal at
every other write. The lemmas state that the slice writes zeros until the
last of these captures, and that exactly one write comes after the reset and
one after each capture before it, to rows 509, 510 and 511 in turn. They also
follow the old value through the copy. Each capture moves it one stage
towards the write port, while the two other registers match the slice's. So
only the write after one capture (``newer``, row 510) or two captures
(``sample``, row 511) carries other data, and after that every write matches.
Each mutant therefore changes the data of exactly one write per core reset,
and the proofs are a little sharper than the claim. As in r24, the script
checks that no SRAM or window store row lies in the cone of the checks.

``delay_oldest`` keeps its task lines and its claim. The harness now counts
the captures where it had a flag, and the lemma on the write before the first
capture also states that it is the first write since the reset.

Three controls were added, each with only the comparison and ``expect
fail``. ``reset_newer_any_row`` and ``reset_sample_any_row`` drop the
exception, so they show that the miter sees each mutant.
``reset_sample_two_rows`` is the claim for ``newer`` (rows 509 and 510) on the
copy of ``sample``, and it fails at row 511. With ``delay_newer`` it shows
that the claims tell the three registers apart. The search starts from zeros,
so every failure comes after a second reset, once the register has captured
something other than zeros. All three controls found their failure at step
33 of 60.

``mutate.py`` now also writes ``sample_without_reset``. The ten copies it
wrote before are the same byte for byte (``diff -r`` against a run of the
previous script).

Commands, from the checkout, in a scratch build folder (``S``), one after
another, at three tasks at once::

  python3 formal/mutants/mutate.py S/gates
  MUTANT_DIR=S/gates nice sby -f -j 3 --prefix S/delay formal/mutants/delay_mutant.sby
  MUTANT_DIR=S/gates nice sby -f -j 3 --prefix S/slice formal/mutants/slice_mutants.sby
  MUTANT_DIR=S/gates nice sby -f -j 3 --prefix S/store formal/mutants/store_mutant.sby

Results
-------

Times are wall-clock from an empty folder, so they include time in the queue.
sby reports a control that finds its failure as ``DONE (FAIL, rc=0)``.

=========================  ======  =====  ===========================================  =============================================
task                       result  time   sby summary                                  what it found
=========================  ======  =====  ===========================================  =============================================
``delay_oldest``           PASS    0:32   engine_0 (abc pdr) returned PASS             Property proved, 22.8 s in the engine
``reset_newer``            PASS    1:09   engine_0 (abc pdr) returned PASS             Property proved, 60.9 s in the engine
``reset_sample``           PASS    2:10   engine_0 (abc pdr) returned PASS             Property proved, 115.9 s in the engine
``delay_any_row``          FAIL    0:09   failed assertion at delay_miter.sv, step 31  the write to row 509 after a second reset
``delay_newer``            FAIL    0:10   failed assertion at delay_miter.sv, step 33  the write to row 510 after a second reset
``delay_free_commands``    FAIL    0:09   failed assertion at delay_miter.sv, step 23  a write to row 0 before any capture
``reset_newer_any_row``    FAIL    0:14   failed assertion at delay_miter.sv, step 33  the write to row 510 after a second reset
``reset_sample_any_row``   FAIL    0:46   failed assertion at delay_miter.sv, step 33  the write to row 511 after a second reset
``reset_sample_two_rows``  FAIL    0:40   failed assertion at delay_miter.sv, step 33  the write to row 511 after a second reset
=========================  ======  =====  ===========================================  =============================================

Each failure is the comparison of the write data (line 212 of the harness),
and the rows and resets were read from the traces. The whole file took 2 min 11 s.

The other two files of the ``mutant-proofs`` target ran after it with the
new copy in place and gave the results of r11 and r20. The slice's file took
3 min 35 s and the store's 8 min 25 s.

==========================  ======  =====  ==================================================
task                        result  time   sby summary
==========================  ======  =====  ==================================================
``lane1_pedestal``          PASS    1:09   successful proof by k-induction
``lane2_pedestal``          PASS    0:55   successful proof by k-induction
``lane3_active``            PASS    1:39   successful proof by k-induction
``active_split``            PASS    3:32   successful proof by k-induction
``lane1_start_pedestal``    FAIL    0:56   failed assertion at slice_miter.sv, step 2 (base case)
``lane3_start_pedestal``    FAIL    1:41   failed assertion at slice_miter.sv, step 2 (base case)
``lane0_last_early``        FAIL    3:35   failed assertion at slice_miter.sv, step 8
``store_window1_row1``      PASS    0:43   successful proof by k-induction
``lanes_lane0``             PASS    0:34   successful proof by k-induction
``lanes_lane1``             PASS    0:44   successful proof by k-induction
``lanes_lane2``             PASS    1:15   successful proof by k-induction
``lanes_lane3``             PASS    1:05   successful proof by k-induction
``store_free_commands``     FAIL    0:47   failed assertion at store_miter.sv, step 13
``store_start_late``        FAIL    8:24   failed assertion at store_miter.sv, step 77
``lanes_live_rows_free``    FAIL    2:59   failed assertion at slice_miter.sv, step 35
==========================  ======  =====  ==================================================

``make mutant-proofs`` then ran the three files again in the main tree at
commit ``09d86f5``, beside other work, and ended with status 0 in 13 min 44 s,
every task as in the tables above.

Not done
--------

- The step from "only these rows differ, and only before these captures" to
  "only unfilled windows, whose events carry no cluster words, read them" is
  argued from the interface document, not proved. The harness leaves out the
  read side, the trigger path and the merge.
- The slice words of an unfilled event are still read and dropped by the
  merge one at a time (r24), so the stale row can change when the later link
  words arrive. That is not checked, because the specification does not give
  that timing.
- The three mutants stay survivors of the sign-off tool's mutants checks
  (run r31), which do not read these proofs.
- Test mode and scan shift are not covered.
