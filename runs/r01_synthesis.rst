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

LANES stays at 4. The lanes and their muxes are a small part of the slice,
so 3 or 6 lanes move the count by only a few percent (see the slice's RTL
build at the other lane counts), and neither brings it near 18,000; 4 keeps
every lane on its own SRAM and its own eight strips.

The strip pitch was then set at 69.6 um, where the architecture had assumed
58 um, so that a slice at 53% utilisation keeps the block near 6:1
(specification, section Floorplan).
