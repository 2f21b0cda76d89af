r01: first synthesis and sizing
===============================

Both levels were synthesized at full size with OpenROAD-flow-scripts (Yosys
with the slang frontend, IHP SG13G2 slow corner), the slice alone and the top
with ``dbt_slice`` as a black box.

==================================  =======  ==============================================  =============
level                               cells    of them                                         std-cell area
==================================  =======  ==============================================  =============
``dbt_slice``                       25,511   7,963 flops, 82 clock gates, 1,735 ABC buffers  550,000 um2
``dbt_core`` own logic              5,277    1,376 flops, 20 clock gates, 720 buffers        104,000 um2
whole block (4 slices and the top)  107,321  .                                               .
==================================  =======  ==============================================  =============

The requirements estimate the slice at about 18,000 cells and the top at
13,000 (85,000 in all). The slice is larger because its flops are larger in
number than the estimate assumed: the three-window store alone is 3,840 flops
and the delay line, capture and read registers another 1,024. The top is
smaller than estimated, since its FIFOs are small and the event buffer is in
SRAM. Both stay under the locked ceilings (36,000 and 26,000).

The slice was also built at the other lane counts. Flat Yosys counts with
the slow library (SRAMs and 82 clock gates included), and the same RTL
through the ORFS speed script, which adds its buffering:

=====  ======================  ==========  ============
LANES  Yosys synth, abc        flip-flops  ORFS script
=====  ======================  ==========  ============
3      18,710                  7,801       20,144
4      19,561                  7,963       21,181
6      23,424                  8,633       26,026
=====  ======================  ==========  ============

The requirements' 18,000 cells plus the review's window store and delay line
(about 2,000) make about 20,000, and LANES = 4 comes nearest (19,561). The
store has a third window (second review, case 15), which adds about 1,300
cells at every lane count and leaves the choice unchanged. At LANES = 4 every
lane also stays on its own SRAM and its own eight strips. The split at
LANES = 4 is: lanes 4 x 2,258, window store 3,863, cluster FIFO 2,486,
registers 1,092, cluster finder 863, peak detection 791.

The flow's own synthesis (25,511 cells) counts 1,735 ABC buffers and maps
for delay, so it is higher than the flat count.

The strip pitch was then set at 69.6 um, where the architecture had assumed
58 um, so that a slice at 53% utilisation keeps the block near 6:1
(specification, section Floorplan).
