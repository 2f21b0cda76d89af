Deconvolution bunch-crossing tagger core
========================================

``dbt_core`` is the whole digital core of a 128-strip silicon-strip readout
chip. It keeps the last 512 bunch crossings of raw samples of every strip, and
on each level-1 accept it deconvolves the triggered crossing and its two
neighbours, finds peak-mode hits and pile-up, codes clusters and sends them as
one event over a 32-bit valid/ready link. The core clock ``clk_core`` runs at
120.24 MHz, three cycles per 40.08 MHz crossing, and registers are reached over
AHB-Lite on the periphery's asynchronous 40 MHz ``hclk``. The ports, registers
and word formats are in the interface document (*Interface of the tagger
core*), which this specification does not repeat.

The core is one hardened partition, ``dbt_slice``, placed four times in a row
(``u_slice0`` at the west with strips 0 to 31, up to ``u_slice3`` with strips
96 to 127), and a band along the south edge with the shared logic.

Data flow
---------

Slice
~~~~~

=====================  ==========================================================================
unit                   function
=====================  ==========================================================================
``sample_capture``     registers the 256 sample bits once per crossing
``write_delay``        two rows that hold each captured row for two more crossings before the write
``latency_buffer``     four ``sram_sp_512x64``; SRAM l holds local strips 8l to 8l+7, all share one address
``window_store``       WINDOWS windows of five rows, filled from the read data registers at the SRAM pins
``deconv_lane``        LANES lanes, each forms one pedestal-subtracted d value per cycle
``peak_detect``        above-threshold, hit and pile-up flags of every strip
``cluster_finder``     codes runs of hit strips, with the neighbours' edge flags
``cluster_fifo``       cluster words of up to three triggers, sent to the top under word credits
``slice_regs``         pedestals, thresholds and a copy of the weights
=====================  ==========================================================================

Top
~~~

=====================  ==========================================================================
unit                   function
=====================  ==========================================================================
``command_capture``    registers the fast commands at the south edge
``crossing_counter``   phase counter, row pointer (captures since the core reset), crossing number
``trigger_fifo``       eight accepts with their window row and flags
``window_ctrl``        launches window reads, starts the lanes, holds the cluster credits
``cluster_merge``      takes the four cluster streams in strip order and joins runs across slice edges
``event_builder``      writes header, cluster words and trailer into the event buffer
``event_buffer``       two ``sram_tp_512x32`` used as one 1024-word FIFO
``link_tx``            frames the buffer onto the link through a two-entry skid buffer
``ahb_slave``          AHB-Lite slave on ``hclk``
``cfg_bridge``         carries register accesses between ``hclk`` and ``clk_core``
``reset_sync``         reset synchronizers, slice reset distribution and the test-mode bypass
``status_counters``    ACCEPTS, DROPPED and LOST
=====================  ==========================================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sram_sp_512x64`` (RM_IHPSG13_1P_512x64_c2_bm_bist), ``sram_tp_512x32``
(RM_IHPSG13_2P_512x32_c2_bm_bist), ``clock_gate`` (sg13g2_slgcp_1) and
``sync_2ff``. The SRAMs' BIST inputs are tied inactive, their bit masks high,
and A_DLY and B_DLY high as the datasheets ask.

Sizing parameters
~~~~~~~~~~~~~~~~~

=============  =======  ========  ===========================================================
parameter      value    range     meaning
=============  =======  ========  ===========================================================
``LANES``      4        3, 4, 6   deconvolution lanes per slice, N = 96 / LANES cycles per trigger
``WINDOWS``    3        3         windows in the window store
=============  =======  ========  ===========================================================

LANES = 5 is not used, because 96/5 is not a whole number of cycles. The INFO
register reports both values, so software and the testbench can read them.

Command pipeline
----------------

The top sends every command of the latency buffer and the lanes to all four
slices from one register set (``seq_*``), and each slice registers it at its
pins. A command loaded into the top's register at edge T reaches the slice's
input register at T+1 and acts on the SRAMs at T+2. All four slices therefore
act in the same cycle by construction.

The counter's phase is ``phase(e)`` and the buffer's slot is
``slot(e) = phase(e-3)`` (interface document, *Fast commands and samples*).
At edge T the top loads

- a capture command when ``phase(T-1) = 2``, so the slice captures at edge
  T+2 with ``slot = 2``;
- a write command when ``phase(T-1) = 0`` or a capture command was loaded at
  T-1, with the row of crossing n, where n+2 is the last capture before it;
- a read command only at the other edges.

The write after each capture command has phase 0 in steady operation. A
strobe sampled at phase 2 skips that edge (the phase restarts at 1), and the
write then takes the phase-1 edge, so every capture shifts the delay line only
after its oldest row has been written, and the writes go to consecutive rows.

In the slice, a capture loads ``sample_capture`` and shifts the delay line by
one row. A write drives the SRAMs with the oldest delay-line row. A read's
data is registered at the SRAM pins at T+3 and written into its window row at
T+4.

Window reads
~~~~~~~~~~~~

An accept sampled at edge a enters the trigger FIFO with its window row
``(A - L - 3) mod 512`` and its flags. Its entry stays in the FIFO until the
lanes start on its window, and a separate read pointer marks the oldest entry
whose window has not been read. A read sequence is five read commands at the
next five read-slot edges, oldest row first, and a read of a row that has not
been written yet waits for its write (below). A sequence for the oldest unread
entry starts at the first edge T at which

- no other sequence is in progress at T;
- a window is free at T (below);
- for the entry of an accept sampled at a, T is at least a+1.

A window is free from the edge at which its trigger's lanes started plus N.
With the FIFO empty, at most one window is held (by the lanes), the read port
is idle, and the first read reaches the SRAMs at a+3, or at a+4 when a+3 is a
write slot. That is the five-cycle launch that the requirements fix.

The cycle table below is for an accept at edge a, with L the latency, in
steady phase. Edges are SRAM edges, as offsets from a.

=============  ===========  ===================  =====================  ===========================
``phase(a)``   first read   five reads           row K-3 overwritten    slack at L = 509, 510
=============  ===========  ===================  =====================  ===========================
0              a+4          +4 +5 +7 +8 +10      a + 1536 - 3L          4, 1 edges
1              a+3          +3 +4 +6 +7 +9       a + 1535 - 3L          4, 1 edges
2              a+3          +3 +5 +6 +8 +9       a + 1534 - 3L          3, 0 edges
=============  ===========  ===================  =====================  ===========================

Row K-3 shares its address with crossing K+509, which is written at the first
write slot after capture K+511. The slack is the number of edges by which the
first read may be held back and still come before that write. The largest
latency is therefore 510 crossings (12.72 us), and LATENCY accepts 1 to 510.
Without the two delay-line rows the largest latency would be 508.

At the short end the newest rows can still be on their way to the SRAMs. In
steady phase the newest row K+1 is written 3L-2 edges before the fifth read,
but a strobe sampled at phase 1 adds a read slot ahead of that write and
delays the write by one edge. At L = 1 a single such strobe after the accept
(at a+3 in the table's second row) would bring the fifth read one edge before
the write of crossing K+1, so it would read crossing K-511. The sequencer
therefore marks a window recent when, at launch, its newest row lies 1 to 3
rows after the row of the last write command, which only happens at L of 3
or less. Each read of a recent window whose row is still in that range waits,
and goes out at the first read slot after the write of its row. Row K-3 is
always written before the accept, so the first read is never held and the
launch times above stand. The held reads move the window's ready time and
the lane start later by the same number of edges.

An old window whose row K-3 has just been overwritten also has its newest row
1 to 3 rows ahead, but it is flagged ``overwritten`` by then and is not held.
An old window that still has row K-3 has its newest row at least five rows
ahead, so it is not held either, and the slack figures above are unchanged.
A recent window is held for a few edges only, hundreds of crossings before
any of its rows could be overwritten.

The top decides ``overwritten`` by comparing, at every write command, the
written row with the window row of every entry whose window has not been
read. Because the writes go to consecutive rows, row K-3 is the first row of
a waiting window to be overwritten. A match sets that entry's sticky flag. The flag is read at the first
read command, so a trigger that waits any length of time is caught, and so is
a long stall on the link. ``unfilled`` is set at the accept when ``A < L + 3``,
where A counts captures since the core reset (the count saturates at 1023).

Lanes
~~~~~

The lanes of all four slices start together on one window, at the first edge
T_s at which the window's fifth read command came at least three edges
before, the previous start was at least N edges before, and a cluster credit
is free. The FIFO entry is then removed. Each lane works on its own range of
the 96 work items of a slice, one item per cycle: lane l does items ``l N`` to
``l N + N - 1``, and item i is strip ``i div 3`` at crossing ``K - 1 + i mod 3``.
For LANES = 4 every lane stays on the eight strips of its own SRAM. For 3 and
6 lanes one strip's three items can fall to two lanes, and ``peak_detect``
joins them.

Waiting triggers and losses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trigger's rows are safe once read, so a trigger is lost only when it waits
for a window longer than its slack. It waits when WINDOWS other triggers hold
windows: triggers read but not yet started, plus the one in the lanes. The
reference model applies these rules cycle by cycle to any accept sequence, so
it gives the exact wait of every trigger.

A burst of three accepts at the minimum spacing of nine cycles, with no
window held at its first accept, never waits, so it is lossless at every
latency. A fourth accept 27 cycles after the first finds three windows held
and waits about six cycles, so it is lost above about 508 crossings. A
sustained rate above one accept per N cycles fills the FIFO and then drops
accepts whatever the latency.

For random accepts at an average of 1 MHz with the minimum spacing (nine
cycles plus an exponentially distributed gap, 120.24 cycles on average), the
model gives these losses per 1,000 accepts (10^6 accepts, five seeds, no accept
dropped at a full FIFO):

=========  ===================  ===================
latency    three windows        two windows
=========  ===================  ===================
509        0.03 (0.024-0.048)   5.5 (5.4-5.8)
510        0.07 (0.052-0.083)   8.3 (8.2-8.6)
=========  ===================  ===================

With two windows, a third accept nine cycles after the second waited about
15 cycles and was lost above about 505 crossings. The third window removes
that case.

Cluster path
~~~~~~~~~~~~

Each slice puts the cluster words of a trigger into its cluster FIFO, with an
end flag on the last word (a trigger without clusters gives one word marked
empty). The cluster finder codes one cluster per cycle, so even 16 clusters
fit in the 16 cycles of a trigger at LANES = 6. The FIFO holds three
worst-case triggers (48 words). ``window_ctrl`` holds three trigger credits,
takes one at each lane start and gets it back when the merge has read the
last words of all four slices for that trigger, so the FIFO can never overflow whatever the
link does.

A slice sends a word only while it holds a word credit. The top returns one
credit for each word that the merge takes from that slice's four-word input
buffer. With a register at both ends of the port, a ready signal would reach
the slice one cycle late, and a word would be lost or repeated at each switch
between slice streams.

The slices exchange the above and hit flags of their outermost strips, from a
register next to the sending pin to a register next to the receiving pin,
with no logic between. The end slices' outer inputs are tied to 0 at the top.
A cluster that ends at strip 31 while the east neighbour's strip 0 is hit is
marked as open to the east, and the merge joins it with the first cluster of
the next slice, which is open to the west by the same rule. ``halo`` flags at
a slice edge come from the neighbour's above and hit flags.

Slice cluster word (17 bits)

=======  ======================================================================
bits     field
=======  ======================================================================
16       last word of the trigger
15       empty: the trigger has no cluster in this slice (only with bit 16, bits 14:0 are 0)
14:10    first local strip
9:5      last local strip
4        pile-up
3        open to the west (first strip 0 and the west neighbour's strip 31 hit)
2        open to the east (last strip 31 and the east neighbour's strip 0 hit)
1        halo west: strip first-1 is above threshold and not hit, at a slice edge from the neighbour's flags, so 0 on an open side
0        halo east: strip last+1 is above threshold and not hit, at a slice edge from the neighbour's flags, so 0 on an open side
=======  ======================================================================

Merge, event buffer and link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each trigger the merge reads slice 0's words up to its last word, then
slice 1's, slice 2's and slice 3's, and turns local strips into block strips
(slice i adds 32 i). A cluster that is open to the east is held back and
joined with the next one, which takes its ``last``, ``halo_east`` and an OR of
the pile-up flags. A run across a whole slice is open at both ends and is
joined twice. Once the last word of slice 3 has been read, the trigger's
credit goes back to ``window_ctrl``.

The event builder takes each trigger's header fields from a small queue that
``window_ctrl`` fills at the lane start, writes the header, the merged cluster
words (none for a trigger flagged ``overwritten`` or ``unfilled``, whose words
are read and dropped) and the trailer into the event buffer, one word per
cycle while the buffer has room. The buffer is the two two-port SRAMs used as
one 1024-word FIFO, with even addresses in one macro and odd in the other. Each
macro's read data is registered at its own pins before the word mux, because
the two macros sit 4454 um apart, under the two branch points of the clock
tree, and the read path has under 1 ns to spare at the slow corner. ``link_tx`` keeps two words in a skid buffer, so
``link_ready``, which arrives 4.2 ns into the cycle, only loads a register.

Throughput
~~~~~~~~~~

A slice takes one trigger every N = 96/LANES cycles (24 at LANES = 4) while
events are small. An event of c clusters takes c+2 link cycles, so events of
more than 22 clusters at one trigger per 24 cycles fill the event buffer and
then the cluster FIFOs, and the credits hold the lanes back. Nothing is lost
inside the core in that case, and accepts are dropped only at a full trigger
FIFO.

The testbench measures the rate over a saturated burst of small events as the
mean spacing of the event headers on the link, from the second header on,
because the first interval also holds the pipeline fill (the second header
waits for the first event's trailer).

Register bridge
---------------

The AHB side decodes the access and decides every ERROR itself. For an access
that goes to the core it holds the address, write flag and data in registers
and raises a request level. The core side sees the request through a
``sync_2ff``, performs the access, and raises an acknowledge level with the
read data held in a register. The AHB side sees the acknowledge through a
``sync_2ff``, completes the transfer, drops the request, and waits for the
acknowledge to fall before it takes the next one. The address, data and read
data are held stable for the whole handshake, so they cross without
synchronizers. None of these held registers has a reset. An ``hresetn`` can
fall while the core side copies the request fields, and a core reset while
the AHB side loads the read data, and the copy must still see the old
values.

A register access in the core takes a few core cycles. PEDESTAL and THRESHOLD
go over the slice's ``cfg_`` port, whose read data comes back a fixed four
cycles after the request. WEIGHTS is held at the top and copied into all four
slices by one write.

The core's reset state reaches the AHB side through one more ``sync_2ff``
(the core-alive flag, cleared asynchronously by ``rst_core_n``). When it reads
0, a new access gets ERROR at once, and an access waiting for its acknowledge
ends with ERROR and drops its request. Five ``hclk`` periods of ``rst_core_n``
cover the two synchronizer stages, the abort and a margin, so the core side
never samples the old request after its reset ends.

Clocks, resets and test
-----------------------

``clk_core`` enters at the south centre and reaches the four slice clock pins
through a balanced H-tree in the band, from a root at the centre to two
branch points between slices 0 and 1 and between slices 2 and 3 and on to the
four slice pins. The top's own registers hang on two taps at the root (one
for the flops, one for the clock gates), each behind a chain of stages built
from the same wire and buffers as the H-tree, so that they track the tree
across corners. The chains are balanced to the slices' register arrival, the
slice pin plus the mean latency of the slice's registers, which each slice
timing view carries as a comment (2.465 ns at slow and 1.026 ns at fast
on the slice of run r19), since the Liberty gives only the earliest and latest clock
paths and the SRAMs' early clocks set the earliest. Each band
SRAM takes its clock from the branch point above it, through a chain of the
same stages aimed at the earliest of the registers that read the SRAM or
drive its inputs, because the read path wants the SRAM clock early and the
write inputs need about 1 ns of hold at the slow corner. ``hclk`` clocks
only the AHB slave and its half of the bridge.

Inside the slice the tree is built from two buffer sizes, ``sg13g2_buf_8``
for the root and trunk and ``sg13g2_buf_4`` for leaf clusters of at most 8
sinks (the kit's fanout limit), so it takes about 48,000 um2. A tree of
``sg13g2_buf_16`` alone took 111,500 um2 (run r08), 4.3 points of the
slice's utilisation. Each SRAM clock is taken from the branch that reaches
1.1 ns before the mean arrival at the slice's registers, through a buffer
of its own beside the pin, because the SRAM read path is the slice's
longest and its write inputs need about 1 ns of hold at the slow corner.
In run r19 the registers' mean arrival was 2.753 ns at slow and the four
SRAM clocks arrived at 1.612 to 1.623 ns.

The core reset reaches each slice from a distribution register of its own,
cleared asynchronously by the raw ``rst_core_n`` and released by the core's
synchronizer, so the slices are reset with the clock stopped and leave reset
in the same cycle. Each distribution register is clocked from its slice's
leg of the H-tree, next to the slice's clock pin, because the slice's
``rst_n`` budget counts against the slice's own registers. It is therefore
clocked about 1.6 ns before the band's registers at the slow corner. Two
long delay cells sit between it and each slice's ``rst_n``, because the
slice's timing view carries no derate on the slice's own clock tree, and at
``rst_n`` the removal checks behind the slice's reset tree read about
0.06 ns later in flat timing than the view's hold arc says.

Every flop is a scan flop, and chains never mix clocks. Each slice has four
chains straight to block ports, the top has four ``clk_core`` chains and one
``hclk`` chain. In shift mode (``scan_en`` and ``test_mode`` at 1) both clocks
run at 40 ns and every clock gate is opened by its test enable. With
``test_mode`` at 1 every asynchronous reset pin is driven from its reset port
through a bypass mux placed after the last reset register, so no scan flop
drives a reset while the chains shift. No chain ends on the first stage of a
synchronizer.

The chains are stitched after the first global placement. Each chain takes
the flops of one quarter of the slice (or band) by x, and orders them from
its scan input by nearest neighbour, counting a flop behind another clock
gate as 200 um further away. A hop between two gated subtrees sees their
whole latency difference as hold in shift mode, up to about 0.5 ns in the
slice, so a chain stays behind one gate as long as it can. In the slice
this cut the hops between gated subtrees from 4,668 to 391 and the tree
stage's hold cells from 861 to 340 (run r25), for 18% more scan wire.

Both reset distributions get a balanced buffer tree before the clock
tree. Placement leaves the reset nets to the repair of long nets, which
grew chains of ``sg13g2_buf_1`` ten levels deep (4.5 ns from the slice's
``rst_n`` at slow, and a recovery miss of 1.455 ns at the routed top in
run r19). The tree stage instead clusters the reset pins by place into
groups of at most 8, one buffer each (``sg13g2_buf_1``, then ``buf_4``,
``buf_8`` and ``buf_16`` a level), up to a root beside the driver: the
slice's ``rst_n`` pin, or the bypass mux after the core's synchronizer at
the top.

Size
----

At the first synthesis the slice came to 19,561 cells at LANES = 4 (flat
Yosys count with the slow library; 18,710 at 3 lanes and 23,424 at 6) and the
top's own logic to 5,277 cells in the flow's synthesis, so the block holds
about 84,000 cells before buffering, against the requirements' estimate of
85,000. The requirements' 18,000 cells per slice plus about 2,000 for the
window store and delay line make about 20,000, which LANES = 4 comes nearest.
The slice holds 7,963 flops, of which the three-window store is 3,840 and the
capture register and delay line 768.

Floorplan
---------

The block's length is fixed by the strip pitch, so the pitch was settled at
the first synthesis of the slice. The slice's standard cells came to
657,900 um2 at their scan size (ABC buffers removed), against an estimate of
about 20,000 cells, because the window store, delay line, read registers and
configuration registers hold 7,963 flops. With the four SRAMs (150,103 um2
each) and 18% of growth for the clock tree and repairs, a slice at 53%
utilisation needs

``A_slice = (657,900 x 1.18 + 4 x 150,103) / 0.53 = 2.60 mm2``

The block is four slices and four 20 um channels wide (three between the
slices and half a channel at each end), and a slice, a 300 um band and a
22.68 um port strip high. We chose the pitch p so that the block is near 6:1:

================  ===================  ==================
item              formula              value
================  ===================  ==================
strip pitch p     .                    69.6 um
slice width       32 p - 20            2207.2 um
slice height      A_slice / width      1179.36 um (312 rows)
block width       128 p                8908.8 um
block height      slice + 300 + 22.68  1502.04 um
aspect ratio      .                    5.93
================  ===================  ==================

The 18% of growth is what the slice can take within 53%. In run r19 the
routed slice came to 52.94%, with 0.766 mm2 of cells and 0.600 mm2 of SRAMs
over a core of 2.582 mm2. Besides the sized clock tree below, this needs
the tie cells shared. Synthesis gives every constant input a tie cell of its
own, 828 in the slice, and after detailed placement ties of one kind within
30 um of each other share one cell, up to 8 loads. That leaves 185 and saves
4,667 um2 (0.18 points). No other cell moves, so the clock tree sees the
same sinks as without the sharing. Sharing them during global placement
instead moved the registers, and the new tree left hold misses whose repair
cells stalled detailed routing (run r16).

Two SRAMs side by side need 1569 um, so the slice keeps gaps of 159.4 um at
the west and east and 319.5 um in the middle. The north SRAM row (SRAMs 0 and
2) is placed in R0 with its pins facing south, 27.9 um below the north edge,
and the south row (SRAMs 1 and 3) in MX with its pins facing north, against
the south edge, so a channel of 765 um between the rows holds the datapath
and faces every SRAM pin. SRAM l holds strips 8l to 8l+7, so SRAMs 0 and 1 are
the west pair. The 27.9 um corridor above the north row carries the sample
pins, which sit above their strips on Metal2 and Metal4. Every other slice
port is on the south edge inside the middle gap, and the edge-strip pins are
on the west and east edges at the height of the channel. Each SRAM has a 5 um
keep-out.

The port strip along the north edge is six rows high. The core ends one
row below the north edge, and the slices' 5 um keep-out takes the rows
next to them, so three whole rows are left (at 1485.54, 1489.32 and
1493.10 um). They hold one ``sg13g2_buf_1`` for each sample port, right
below its port. Each port sits straight above its slice pin, so a sample
runs about 25 um from the port through its buffer to the slice. The 1,024
buffers fill under a tenth of the three rows (7,430 um2 against
101,000 um2). With
the strip the block is 13.38 mm2, within the 13.4 mm2 that the outline
allows.

The two-port SRAMs sit against the north side of the band in R0, 8.4 um
below the slices, with their pins facing south. Each is centred under a
branch point of the clock H-tree, midway between the clock pins of slices 0
and 1 and of slices 2 and 3, so it takes its clock from that branch and its
read data is registered at its own pins. The middle of the band is free of
macros. It holds the fast-command, trigger, window, merge, event and link
logic and the clock root, and the block's ports other than the samples are
on the south edge around the centre. Each slice's reset distribution
register is fenced under the slice's ``rst_n`` pin. The cluster merge's
registers are kept in an 800 x 150 um region at the band's centre, so that
each slice's clusters travel to a buffer register there and the merge's
four-way mux stays short. Left free, the buffers went towards their slices
and the mux path spanned 2.1 mm (run r10). The end slices' outer
edge inputs are tied by cells in the band's top row, and their nets run
about 585 um up the half channels at the west and east ends. Without those
half channels the pins would lie on the die's edge, out of reach.

Power grid
----------

Inside a slice, Metal1 followpins are crossed by Metal5 straps that run over
the SRAM rows (crossing their Metal4 supply pins) and the channel, and
TopMetal1 straps are the slice's supply pins. At the top, TopMetal2 straps
10 um wide with 50 um gaps run across the whole block and join the slice
pins, and TopMetal1 straps serve the band and the channels. The band's
TopMetal1 straps lie under the slices' TopMetal1 pins, and each pin gets a
TopMetal1 copy at the top that reaches 30 um down into the band strap and
up to the north edge, so the slice current runs straight north and the
port strip's rows are fed every 139.2 um. Left to pdngen, the band straps ended
at their last via, up to 21 um short of the slice pins, and the slices drew
their current sideways along the TopMetal2 straps from the channels (3.02%
of drop in run r10 against 0.18% with the straps joined, on the same
layout). The supply is fed from the periphery along the south edge, and
those feed points are the IR sources. The static drop limit of 3% is shared
as 2% for the top and 1% for the slice, because the two levels' drops add.

Antenna protection
------------------

The kit limits the metal joined to a gate, summed over the layers up to
the one being etched, to 200 times the gate's area, unless a diode or a
driver joins the same metal. Such a diode counts only from the layer whose
metal joins it, because the layers above do not exist yet while a lower
one is etched. ``check_antennas`` and ``repair_antennas`` know a macro only
by its LEF. The slice abstract carries no antenna figures, so at the top
they see neither the gates behind a slice input nor the slice's wire to
them, and inside the slice they see nothing of the top's wire. An SRAM's
own wire behind an input pin already takes up to 41% of the limit
(``ANTENNAMAXAREACAR`` in its LEF). The nets that these blind spots touch
get an ``sg13g2_antennanp`` placed beside the gate before detailed routing:

- At both levels, one beside each gate on an input port's net, and one
  beside each SRAM input pin, where pins of one net within 10 um share it.
  The step runs after the route stage's repairs. In each ECO round it runs
  again, and a net gets a new diode only if it has fewer than it needs, so
  a new net into an SRAM pin is protected and a buffer that takes a gate's
  place is not counted twice.
- At the top, also one beside each slice input that a top cell drives and
  one beside each top gate that a slice output drives.

``repair_antennas`` then repairs what its own check finds, before and
after detailed routing. Each diode adds about 1.1 fF to its net. The legaliser puts a diode on the
nearest free site, which beside a crowded SRAM edge can be several rows
away.

The kit's antenna deck counts a diode or a driver from the net's final
connection, so it passes a gate whose diode joins only over a higher
metal. ``make antenna-gds`` runs the deck in a strict form, in which a
diode or driver counts only from the layer that joins it, on the top's
final GDS with the slices and the SRAMs inside. It fails on any gate over
220 and lists those from 200 to 220, since the sign-off command's notes on
closing (section ihp-sg13g2) let a ratio of up to 220 stand in this form of
the deck.

Margins
-------

SRAM read. The 512x64 SRAM gives read data 6.31 to 6.73 ns after its clock at
the slow corner, so of the 8.32 ns period, less 0.25 ns of uncertainty and the
5% late derate, only about 1 ns is left for the wire and the setup of the
register that takes the data. That register therefore sits at the macro
pins, and the SRAM clock pins may be clocked a little early. The placed slice
(run r02) has no path from an SRAM among its worst, and the slice RTL's own
placed check gave +0.68 ns on this path. The two-port SRAM of the event
buffer is alike (6.62 ns). The placed top gave +0.99 ns for it with both
macros at the centre, and +0.30 ns with each macro under its branch point of
the clock tree, where the macro and its pin registers share only the root of
the tree.

Broadcast to the end slices. The ``seq_`` and ``cfg_`` registers sit in the
band near the centre, about 3 mm of wire from the end slices' pins. We
allowed about 4.5 ns for 3 mm of buffered wire at the slow corner (an
estimate, not a measurement), so the slice budget leaves the top 6.8 ns of
the period for this path and takes only 1.3 ns itself (pin buffer, short wire
and setup next to the pin). The placed top (run r03) met setup with these
budgets, with wires estimated from placement.

Band height. The band holds the two two-port SRAMs (219.77 um high) against
its north side, 71.82 um above the south edge, and below them 16 rows for
their own registers and the H-tree's branches. With both SRAMs at the centre (run r05) the whole band
logic was packed into that strip, and global routing overflowed over the
slices. With the SRAMs under the branch points the centre of the band is a
full 300 um high, and global routing has no overflow (run r09).

Port budgets of the slice
-------------------------

One set of budgets serves all four places, so each is sized for the worst
place (version 1, before flat timing). Times are in ns against the mean clock
arrival at the slice's registers.

===========================================  ===============  ================
port group                                   input min / max  output min / max
===========================================  ===============  ================
samples                                      0 / 3.2          .
``seq_*``, ``cfg_*`` in, ``cluster_credit``  0 / 6.8          .
``cfg_rdata``, ``cluster_*`` out             .                0 / 6.8
``rst_n``                                    0 / 2.5          .
edge strips                                  -0.25 / 4.2      0 / 4.2
scan data in functional mode                 0 / 4.2          0 / 4.2
every port in shift mode                     0 / 10           0 / 10
===========================================  ===============  ================

Every data and control port meets a register next to its pin, which needs
well under 1.3 ns of the period, so the top gets the rest for its 3 mm of wire
to the end slices. The samples get the top's 2.9 ns plus 0.3 ns for the short
feed-through. The edge strips are register to register across the 20 um
channel. For hold, slices 1 and 2 share only the root of the H-tree, and 5%
derate each way on about 1.3 ns of unshared clock path costs 0.13 ns. The
receiving slice may also be clocked later at one edge than at the other by up
to an assumed 0.12 ns, so the edge inputs get a minimum delay of -0.25 ns and
may take hold delay cells between pin and register.

The routed slice (run r08) measured 0.031 ns between its west and east edge
registers at the slow corner and 0.008 ns at the fast one, well inside the
assumed 0.12 ns, and flat timing of both routed levels (run r10) gave the
six edge paths at least 0.595 ns of hold. The budgets were revised once from
that flat timing (version 2, kept beside version 1, with the budget record
in the runs folder):

=================================================  =========  =========  =========================================
port group                                         version 1  version 2  reason
=================================================  =========  =========  =========================================
samples, input min                                 0          -0.1       flat hold -0.041 ns at the fast corner
``seq_*``, ``cfg_*`` in, ``cluster_credit``, max   6.8        5.0        at least 3.4 ns of flat setup slack
``rst_n``, input min                               0          -0.1       flat removal -0.033 ns at the fast corner
=================================================  =========  =========  =========================================

The 1.8 ns that the top gives back goes to the slice's port registers,
where a hold delay cell had cost setup in run r08. Every other group keeps
its version 1 figures. The slice's SDC sources version 2.
