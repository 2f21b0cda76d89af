Interface of the tagger core
============================

The core ``dbt_core`` takes 128 raw 8-bit samples per bunch crossing from the
front end, keeps 512 crossings of them in a latency buffer and, on each
level-1 accept, sends one event of cluster words over a 32-bit valid/ready link
to the serializer. Registers are reached over AHB-Lite on the periphery's
40 MHz clock. This document gives every port and register of ``dbt_core`` and
of its partition ``dbt_slice``, the word formats, and the outcome wherever two
requests can meet on one address or resource. Cycle numbers count rising edges
of ``clk_core`` unless a clock is named.

Ports of dbt_core
-----------------

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge of its clock. The one exception is a reset,
which sets the outputs of its own domain to the values in the reset column at
once, without a clock edge. An input marked "ignored" is not sampled while its
domain's reset is low and at the first two edges after the reset rises (see
Resets). ``clk_core`` ports belong to ``rst_core_n`` and ``hclk`` ports to
``hresetn``.

=====================  =====  =====  ==========  =======  ==============================================
port                   dir    width  clock       reset    function
=====================  =====  =====  ==========  =======  ==============================================
``clk_core``           in     1      .           .        core clock, 120.24 MHz (8.32 ns)
``rst_core_n``         in     1      async       .        core reset, active low
``fe_sample``          in     1024   clk_core    ignored  raw samples, strip j on bits 8j+7 to 8j
``fc_accept``          in     1      clk_core    ignored  level-1 accept, one cycle per accept
``fc_strobe``          in     1      clk_core    ignored  crossing strobe, marks phase 0 of a crossing
``fc_counter_reset``   in     1      clk_core    ignored  clears the crossing number
``link_data``          out    32     clk_core    0        event word
``link_valid``         out    1      clk_core    0        ``link_data`` holds a word
``link_ready``         in     1      clk_core    ignored  the serializer takes the word
``hclk``               in     1      .           .        AHB clock, 40 MHz (25 ns), no phase relation to ``clk_core``
``hresetn``            in     1      async       .        AHB reset, active low
``ahb_hsel``           in     1      hclk        ignored  slave select
``ahb_haddr``          in     16     hclk        ignored  byte address
``ahb_htrans``         in     2      hclk        ignored  transfer type (bit 0 is not read, see below)
``ahb_hwrite``         in     1      hclk        ignored  write
``ahb_hsize``          in     3      hclk        ignored  transfer size, only 3'b010 (word) is accepted
``ahb_hwdata``         in     32     hclk        ignored  write data, sampled at the end of the first data-phase cycle
``ahb_hready``         in     1      hclk        ignored  bus ready (HREADY of the whole bus)
``ahb_hrdata``         out    32     hclk        0        read data of the last OKAY read, held until the next one
``ahb_hreadyout``      out    1      hclk        1        slave ready
``ahb_hresp``          out    1      hclk        0        ERROR response
``scan_en``            in     1      static      .        scan shift enable, 0 in functional mode
``test_mode``          in     1      static      .        test mode (clock gates open, reset bypass), 0 in functional mode
``scan_in``            in     21     shift       .        scan chain inputs
``scan_out``           out    21     shift       .        scan chain outputs
=====================  =====  =====  ==========  =======  ==============================================

Bit 0 of ``ahb_htrans`` separates IDLE from BUSY and NONSEQ from SEQ. A slave
treats IDLE and BUSY alike and NONSEQ and SEQ alike, so the port is kept for
the standard bus but the bit is not read. The slave has no HBURST, HPROT or
HMASTLOCK inputs, and the beats of a burst are taken as single transfers.

Scan chains 0 to 15 belong to the slices (chain c of slice i is chain 4i+c),
chains 16 to 19 to the top's ``clk_core`` registers and chain 20 to the
``hclk`` registers. The chains are stitched by the flow after synthesis. In
the RTL ``scan_out`` is tied to 0 and ``scan_en`` is not connected to any
flop. With ``test_mode`` at 1 every clock gate is open, so the core does not
work as described here and ``test_mode`` must stay 0 outside test.

Ports of dbt_slice
------------------

Every data and control input is registered inside the slice next to its pin,
and every output comes from a register next to its pin. ``clk_core``,
``rst_n``, ``scan_en``, ``test_mode`` and the scan data ports are not
registered. Every port is on ``clk_core``. While ``rst_n`` is low the pin
registers hold 0, so the inputs are ignored, and the outputs show the values
in the reset column.

=====================  =====  =====  ==========  =====  ===================================================
port                   dir    width  clock       reset  function
=====================  =====  =====  ==========  =====  ===================================================
``clk_core``           in     1      .           .      core clock
``rst_n``              in     1      async       .      slice reset, active low, from the top's distribution register
``fe_sample``          in     256    clk_core    .      raw samples of the slice's 32 strips (north edge), local strip j on bits 8j+7 to 8j
``seq_capture``        in     1      clk_core    .      capture ``fe_sample`` and shift the write delay line
``seq_write``          in     1      clk_core    .      write the oldest delay-line row at ``seq_row``
``seq_read``           in     1      clk_core    .      read row ``seq_row`` into the window store
``seq_row``            in     9      clk_core    .      latency buffer row of a write or read
``seq_read_window``    in     2      clk_core    .      window of the store that a read fills, 0 to WINDOWS-1
``seq_read_slot``      in     3      clk_core    .      row of that window (0 is the oldest, 4 the newest)
``seq_start``          in     1      clk_core    .      start the lanes on a window
``seq_start_window``   in     2      clk_core    .      window that the lanes process
``cfg_sel``            in     1      clk_core    .      configuration access to this slice, one cycle per access
``cfg_write``          in     1      clk_core    .      write (else read), valid with ``cfg_sel``
``cfg_addr``           in     7      clk_core    .      register of the slice (table below)
``cfg_wdata``          in     18     clk_core    .      write data
``cfg_rdata``          out    12     clk_core    0      read data of the last read, held until the next read
``cluster_valid``      out    1      clk_core    0      ``cluster_data`` holds a word, one cycle per word
``cluster_data``       out    17     clk_core    0      slice cluster word, held after the word
``cluster_credit``     in     1      clk_core    .      one word of room returned by the top, one cycle per word
``edge_west_in``       in     2      clk_core    .      west neighbour's strip 31: {above, hit}
``edge_east_in``       in     2      clk_core    .      east neighbour's strip 0: {above, hit}
``edge_west_out``      out    2      clk_core    0      own strip 0: {above, hit}
``edge_east_out``      out    2      clk_core    0      own strip 31: {above, hit}
``scan_en``            in     1      static      .      scan shift enable
``test_mode``          in     1      static      .      test mode
``scan_in``            in     4      shift       .      scan chain inputs
``scan_out``           out    4      shift       .      scan chain outputs (tied to 0 in the RTL)
=====================  =====  =====  ==========  =====  ===================================================

The slice's parameters are LANES (4, also 3 or 6) and WINDOWS (3), and a
trigger takes N = 96 / LANES cycles. The cluster word is given in the
specification (*Deconvolution bunch-crossing tagger core*, section Cluster
path). A trigger's words leave in strip order and the last one carries the
end flag, so a trigger without clusters gives one word marked empty.

The table gives what each input does, counted from the edge p at which the
slice's pin register samples it.

=================================================  ==========================================================================
input sampled at edge p                            action
=================================================  ==========================================================================
``seq_capture``                                    ``fe_sample`` is loaded at p+1, and the delay line shifts at p+1
``seq_write``, ``seq_row``                         the SRAMs write the oldest delay-line row at row ``seq_row`` at p+1
``seq_read``, ``seq_row``, window and slot         the SRAMs read at p+1, the data is registered at p+2 and written into the window row at p+3
``seq_start``, ``seq_start_window``                the lanes start at p+1 and take the weights at p+3 and each strip's pedestal and threshold at one edge from p+1 to p+N-2 (a register written at that edge or later gives the old value), ``edge_*_out`` are loaded at p+N+6, the first cluster word is on ``cluster_valid`` at p+N+10 at the earliest
``cfg_sel`` with ``cfg_write`` at 1                the register is written at p+1
``cfg_sel`` with ``cfg_write`` at 0                ``cfg_rdata`` is loaded at p+1
``cluster_credit``                                 the slice holds one more credit from p+1
``edge_west_in``, ``edge_east_in``                 ``edge_west_in`` sampled at p, and ``edge_east_in`` sampled at p+k where word k (from 0) of the trigger ends at strip 31, are used for the trigger whose own edge flags were loaded one edge before p, so a neighbour holds its flags for 16 edges
=================================================  ==========================================================================

So ``fe_sample`` is sampled one edge after the edge that samples
``seq_capture``. The slice leaves reset with four credits and sends a word
only while it holds one, so the top's input buffer of four words never
overflows. The top must return exactly one credit for each word it has taken
(``make formal`` proves the link with the top's own buffer).

All four slices get the same commands at the same edge, so they run in
lockstep, and the edge flags are exchanged register to register in the cycle
that the cluster finder needs them. The slice relies on the top for these
rules:

- ``seq_capture`` and ``seq_write`` never come at the same edge, nor
  ``seq_read`` and ``seq_write``;
- a ``seq_write`` comes between every two ``seq_capture``, so that no
  delay-line row is shifted out before it is written;
- the lanes start on a window at least three edges after its fifth read, at
  least N edges after the previous start, and the window is not read into
  again until N edges after the start;
- the lanes start only while at most two earlier triggers have words that
  the top has not taken (the cluster FIFO holds 48 words);
- ``seq_read_window`` and ``seq_start_window`` stay below WINDOWS (a value of
  3 selects no window).

Slice registers

===========  ======  =====  ==================================================
cfg_addr     access  reset  fields
===========  ======  =====  ==================================================
j (0-31)     RW      0      ``cfg_wdata[7:0]`` pedestal of local strip j, read on ``cfg_rdata[7:0]`` with bits 11:8 at 0
32 + j       RW      0      ``cfg_wdata[11:0]`` threshold of local strip j, read on ``cfg_rdata[11:0]``
64           W       0      ``cfg_wdata[17:0]`` = {w3, w2, w1}, six bits each, reads as 0
65-127       .       .      writes are ignored, reads give 0
===========  ======  =====  ==================================================

Fast commands and samples
-------------------------

The core counts its own crossing phase. A crossing is three ``clk_core``
cycles, and ``fc_strobe`` marks the first of them. The phase counter is
written ``phase(e)`` for the value it takes at rising edge e. It is 1 at the
edge after an edge that sampled ``fc_strobe`` high, and otherwise
``(phase(e-1) + 1) mod 3``. It holds 0 while the core is in reset, so it is 1
at the first edge that counts and runs freely until the first strobe. The
strobe may come every crossing or seldom. In steady operation it is sampled
at edges with ``phase(s) = 0`` and changes nothing.

The control pipeline runs three edges behind the counter, so every action at
the latency buffer is timed by the delayed phase ``slot(e) = phase(e-3)``.
In steady operation ``slot(e)`` equals ``phase(e)``.

===========  ==================================================================
``slot(e)``  action of the latency buffer at edge e
===========  ==================================================================
0            write slot: the oldest row of the write delay line is written
1            read slot, or a write slot when edge e-1 captured (see below)
2            read slot, and ``fe_sample`` is captured (one row per crossing)
===========  ==================================================================

The edge after every capture edge is a write slot. In steady operation that
is the edge with slot 0, and only a strobe sampled with ``phase(s) = 2``
puts it on an edge with slot 1. The row captured at the n-th capture edge
after the core reset is crossing n (counting from 0). It is written to buffer
row ``n mod 512`` at the write slot after capture n+2, before capture n+3, so
every captured crossing is written to its own row, and the latency buffer and
the two-row delay line together hold 514 crossings.

A core reset clears the sample register and both rows of the delay line. By
the rule above, the writes before capture 2 are those of crossings -3, -2 and
-1, so they put zero samples into rows 509, 510 and 511. Until crossings 509,
510 and 511 are written there, only unfilled windows read these rows.

The front end must hold each crossing's samples on ``fe_sample`` for the
whole crossing. In steady operation, when the strobe is sampled at edge s, the
edges s, s+1 and s+2 form one crossing, and the value sampled at edge s+2 is
the one captured.

A strobe that arrives out of phase realigns the counter at once, and the
crossing in progress is lengthened or shortened once. What happens depends on
the phase at the edge s that samples the strobe.

=============  ===================  ==============================================================
``phase(s)``   crossing             latency buffer
=============  ===================  ==============================================================
0              unchanged            unchanged
1              four cycles          one more read slot
2              two cycles           one read slot fewer, since s+4, after capture s+3, writes
=============  ===================  ==============================================================

Every crossing is written in all three cases. A read sequence that meets the
changed crossing takes its remaining reads at the next read slots, but never
reads a row before that row's crossing is written. At L of 3 or less a
lengthened crossing can put a read slot ahead of the write of row K-1, K or
K+1, and the read of that row then waits for the first read slot after its
write. The lanes start later by the same number of edges. The first read of
a window is never held.

An accept sampled at edge a belongs to crossing A, the number of capture
edges strictly before a. With the latency register L, the triggered crossing
is ``K = A - L``. Its window is the five crossings K-3 to K+1, read oldest
first. The event reports the crossing number at the accept (see below).

``fc_counter_reset`` sampled high at an edge sets the crossing number to 0 at
that edge. The crossing number then counts up by one at every edge with
``slot(e) = 2`` (the capture edges) and wraps from 4095 to 0. A counter reset
on a capture edge wins, so that capture is not counted and the next capture
gives 1. An accept sampled at the same edge as ``fc_counter_reset`` carries
crossing number 0. An accept carries the crossing number as it stands at its
own edge, so a capture at that same edge is already counted. The counter
reset never moves the latency buffer, whose row pointer counts captures since
the core reset and is cleared by nothing else.

Accepts should be at least three crossings (nine cycles) apart. Closer accepts
are still taken in order, but the throughput and loss figures in the
specification assume the spacing.

Events on the link
------------------

An accept finds room in the eight-entry trigger FIFO when fewer than eight
earlier accepts are waiting for their lanes to start at the edge after it is
sampled. A trigger leaves the FIFO when its lanes start, and a place freed at
that same edge does not count. Every accept that finds room gives one event:
a header, zero or more cluster words in strip order, and a trailer. Events
leave in the order of their accepts. An accept that finds no room is dropped,
takes no event number and is reported in the next event's header.

A word is transferred at a rising edge where ``link_valid`` and
``link_ready`` are both 1. Once ``link_valid`` is 1 it stays 1 and
``link_data`` stays unchanged until the word is transferred. ``link_ready``
may change in any cycle. ``link_valid`` may be 0 between two words of one
event, and while it is 0 ``link_data`` holds the last word sent. The longest
event is 66 words (64 clusters).

Header

=======  ===================  ================================================
bits     field                meaning
=======  ===================  ================================================
31:30    type                 2'b10
29:18    ``crossing``         crossing number at the accept
17:6     ``event``            event number, 0 for the first event after the core reset, wraps at 4096
5:2      ``dropped``          accepts dropped after the previous event's accept and before this one's, saturating at 15
1        ``overwritten``      a row of the window was overwritten before it was read
0        ``unfilled``         the window reaches back before the first crossing captured after the core reset (A < L + 3)
=======  ===================  ================================================

An event with ``overwritten`` or ``unfilled`` set has no cluster words.

Cluster

=======  ===================  ================================================
bits     field                meaning
=======  ===================  ================================================
31:30    type                 2'b01
29:23    ``first``            first strip of the cluster (0 to 127)
22:16    ``last``             last strip of the cluster
15:3     .                    0
2        ``pileup``           some strip of the cluster is flagged as pile-up
1        ``halo_west``        strip ``first-1`` is above threshold without being hit
0        ``halo_east``        strip ``last+1`` is above threshold without being hit
=======  ===================  ================================================

Trailer

=======  ===================  ================================================
bits     field                meaning
=======  ===================  ================================================
31:30    type                 2'b11
29:23    ``count``            number of cluster words in the event
22:0     .                    0
=======  ===================  ================================================

Type 2'b00 never appears on the link.

Hits and clusters
-----------------

For strip j and crossing c the pedestal-subtracted sample is
``s(c) = raw(c) - pedestal[j]``, a signed 9-bit value. The deconvolved value
is

``d(c) = w1 s(c) + w2 s(c-1) + w3 s(c-2)``

with the signed 6-bit weights of the WEIGHTS register, computed exactly in 16
bits. For the triggered crossing K the core forms d(K-1), d(K) and d(K+1) of
every strip. With ``t = threshold[j]`` (unsigned, 12 bits) and every
comparison signed and strict:

- the strip is *above* threshold when ``d(K) > t``;
- it is *hit* when it is above threshold and ``d(K) > d(K-1)`` and
  ``d(K) > d(K+1)``;
- a hit strip is flagged as *pile-up* when ``d(K-1) > t`` or ``d(K+1) > t``.

A cluster is a maximal run of adjacent hit strips, across slice boundaries
too. Its ``pileup`` bit is the OR of the strips' pile-up flags. ``halo_west``
is set when strip ``first-1`` exists and is above threshold (it cannot be
hit, or it would belong to the cluster), and ``halo_east`` likewise for strip
``last+1``. Strips beyond 0 and 127 never count as above threshold or hit. At
most 64 clusters fit in 128 strips.

Registers
---------

Every register is reached over AHB-Lite as a 32-bit word at a word-aligned
byte address. Bits outside a field read as 0 and are ignored on writes. Every
register lives in the ``clk_core`` domain and is set to its reset value by
``rst_core_n``. ``hresetn`` leaves the registers as they are. No read has a
side effect.

.. list-table::
   :header-rows: 1
   :widths: 12 11 7 9 32 36

   * - address
     - name
     - access
     - reset
     - fields
     - notes
   * - 0x0000
     - LATENCY
     - RW
     - 256
     - [8:0] trigger latency L in crossings, 1 to 510
     - A write with bits 8:0 at 0 or 511 gets ERROR and keeps the old value. Each accept takes the value at its own edge.
   * - 0x0004
     - WEIGHTS
     - RW
     - 0
     - [5:0] w1, [13:8] w2, [21:16] w3, each two's complement
     - A write is copied into all four slices at one edge, and a read returns the top's copy.
   * - 0x0008
     - ACCEPTS
     - RO
     - 0
     - [15:0] accepts sampled since the core reset, dropped ones included
     - Counts at the edge after the accept. Wraps from 65535 to 0.
   * - 0x000C
     - DROPPED
     - RO
     - 0
     - [15:0] accepts dropped at a full trigger FIFO
     - Counts at the edge after the accept. Wraps.
   * - 0x0010
     - LOST
     - RO
     - 0
     - [15:0] headers with ``overwritten`` or ``unfilled`` set
     - Counts when the header is written into the event buffer, which can be well before it reaches the link. Wraps.
   * - 0x0014
     - INFO
     - RO
     - 0x34
     - [3:0] LANES, [7:4] WINDOWS of the build
     - Constant (0x34 for the build with four lanes).
   * - 0x1000 + 4j
     - PEDESTAL
     - RW
     - 0
     - [7:0] pedestal of strip j, unsigned, j = 0 to 127
     - Goes to slice j div 32.
   * - 0x2000 + 4j
     - THRESHOLD
     - RW
     - 0
     - [11:0] threshold of strip j, unsigned, j = 0 to 127
     - Goes to slice j div 32.

The rest of the 64 KiB is reserved: 0x0018 to 0x0FFF, 0x1200 to 0x1FFF and
0x2200 to 0xFFFF. No register is cleared by a read, and no counter
saturates.

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are 1 at a rising edge of ``hclk``. IDLE and BUSY transfers, and transfers
with ``ahb_hsel`` low, are not taken and change nothing. The slave inserts
wait states with ``ahb_hreadyout`` low. It holds ``ahb_hreadyout`` high and
``ahb_hresp`` low when idle and while ``hresetn`` is low. The address phase
is checked when the transfer is taken, and the write data and the core's
state at the end of the first data-phase cycle, which is always a wait state.
An ERROR is then two cycles of ``ahb_hresp`` high, the first with
``ahb_hreadyout`` low and the second with it high, as AHB-Lite has it.

===================================================================  ========  ===============  ======================
access                                                               response  hclk cycles      effect
===================================================================  ========  ===============  ======================
read of LATENCY, WEIGHTS, ACCEPTS, DROPPED, LOST or INFO             OKAY      5 or 6           none
write of LATENCY (1 to 510)                                          OKAY      5 or 6           performed
read or write of PEDESTAL or THRESHOLD, write of WEIGHTS             OKAY      6 or 7           performed
``ahb_hsize`` not 3'b010, or ``ahb_haddr[1:0]`` not 0                ERROR     3                none
reserved address                                                     ERROR     3                none
write of ACCEPTS, DROPPED, LOST or INFO                              ERROR     3                none
write of LATENCY with bits 8:0 at 0 or 511                           ERROR     3                none
core in reset, or not yet seen out of reset by the AHB side          ERROR     3                none
===================================================================  ========  ===============  ======================

The cycle counts are for an access that finds the bridge idle and run from
the address phase to the edge that completes the transfer. An OKAY access
crosses two synchronizers each way, so its count varies by one with the phase
of the two clocks. An access that gets ERROR never reaches the core. A read
returns the register's value at one ``clk_core`` edge between the start of
the access and its completion. A write takes effect before the access
completes, so a read that follows it returns the new value. ``ahb_hrdata`` is
loaded only when an OKAY read completes, so during writes and ERROR responses
it still shows the last read data.

Requests that meet
------------------

Each row gives two requests that can meet on one register, buffer row or
port, what the RTL does, and the testbench run that covers it (bench runs are
named by their plusargs, ``test=NAME``). Where no run is named, the outcome is
read from the RTL and no test checks it.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - requests
     - outcome
     - test
   * - WEIGHTS write while the lanes process a trigger
     - The lanes of all four slices take the weights once per trigger, at the same edge, so every strip of that trigger uses the old weights or every strip the new ones, never a mix within a strip. Triggers whose lanes start after the write has completed on AHB use the new value.
     - ``test=regs``
   * - PEDESTAL or THRESHOLD write while the lanes process a trigger
     - The lanes read a strip's pedestal and threshold together when they reach that strip, so the strip uses the old or the new value as a whole, and which one is not specified. Triggers whose lanes start after the write has completed use the new value.
     - none (the bench cases keep such writes 200 cycles from a lane start)
   * - LATENCY write while accepts arrive
     - An accept takes the window row and the ``unfilled`` flag from the value at its own edge. Accepts sampled after the write completes use the new value, accepts sampled before it is taken the old one, and accepts in between either. Triggers already in the FIFO keep their windows.
     - none (the bench cases keep accepts 200 cycles from a LATENCY write)
   * - ``fc_accept`` and ``fc_counter_reset`` at the same edge
     - The event carries crossing number 0.
     - ``test=counter``
   * - ``fc_counter_reset`` on a capture edge
     - The crossing number is 0 at that edge, the capture is not counted and the next capture gives 1.
     - none
   * - ``fc_accept`` on a capture edge
     - The crossing number in the header counts that capture, and A does not.
     - ``test=latency``
   * - ``fc_accept`` and ``fc_strobe`` at the same edge
     - Nothing special. The strobe changes the phase from the next edge on, and the accept is numbered as at its own edge.
     - ``test=burst``
   * - ``fc_strobe`` out of phase
     - The counter is realigned at once (table in Fast commands and samples), every captured crossing is still written to its own row, and no row of a window is read before its crossing is written.
     - ``test=counter`` (in its last epoch, at L = 11, five strobes sampled with ``phase(s) = 2``, each followed by a trigger that holds crossing n-2 at one place of its window; in three earlier epochs the rows 509, 510 and 511 are written after such a strobe), ``test=latency`` (at L = 1, 2 and 3, an accept in each phase with a strobe sampled at phase 1 or 2 at one edge from a-4 to a+10, or with two or three crossings lengthened in a row, and every crossing of each window decisive against the row 512 crossings older)
   * - Accept with the trigger FIFO full
     - The accept is dropped. It counts in ACCEPTS and DROPPED, takes no event number and is added to the ``dropped`` field of the next event (at most 15).
     - ``test=stall``
   * - Write of a buffer row while a trigger waits for its window
     - Every write is compared with row K-3 of every trigger whose window read has not been launched. The writes go to consecutive rows, so row K-3 is the first row of such a window to be overwritten. A match marks the trigger ``overwritten``, and its event is a header and a trailer, counted in LOST.
     - ``test=stall``, ``test=latency``, ``test=loss509`` (also four accepts at L = 510 whose fourth waits past its slack while a strobe sampled with ``phase(s) = 2`` moves the write of its row K-3)
   * - Trigger flagged ``overwritten`` or ``unfilled`` ahead of other triggers
     - It still takes a window and a lane pass like any other, so it delays later triggers in the same way.
     - none (the bench cases give the same events either way)
   * - ``link_ready`` low, for any time and at any word
     - The word stays on ``link_data`` with ``link_valid`` at 1. The event buffer, the cluster FIFOs and the trigger credits then hold back the lanes, the window reads and the trigger FIFO, and nothing is lost inside the core. Triggers that wait longer than their slack are sent flagged ``overwritten``, and accepts that find the FIFO full are dropped.
     - ``test=stall``
   * - ``rst_core_n`` while an event is on the link
     - ``link_valid`` falls at once, so the event is cut without a trailer, and every event not yet sent is lost. The first event after the release is event 0.
     - ``test=unfilled``, ``test=resets``
   * - AHB access while the core is in reset, or before the AHB side has seen it leave reset
     - ERROR, even if the core leaves reset before the response.
     - ``test=reset_directed``, ``test=resets``, ``test=unfilled``
   * - ``rst_core_n`` while an access waits for the core
     - The AHB side raises ``ahb_hresp`` by the third ``hclk`` edge after ``rst_core_n`` falls, so the access ends with ERROR by the fifth, and a write is not performed or is lost with the rest of the core state. If the core had already acknowledged the access, the acknowledge may still reach the AHB side first, and the access then ends with OKAY (a read returns the value read before the reset).
     - ``test=reset_directed`` (a reset in each ``hclk`` cycle of a write and its read-back)
   * - ``hresetn`` while an access is in flight
     - The access ends without a response (the bus is in reset). A write whose request had reached the core side may be performed, completely if at all, so after an AHB reset a write in flight must be repeated. The held request fields keep their values through the reset, so a core side that copies them as the reset falls takes the whole request. The core keeps running, and the first transfer after the release waits until the core side has finished the old access.
     - ``test=reset_directed`` (also ``hresetn`` just before the core side copies a PEDESTAL write), ``test=resets``
   * - Two accesses back to back
     - The second waits, with ``ahb_hreadyout`` low, until the first one's acknowledge has been seen to fall, one or two more wait states. Accesses are performed in bus order.
     - ``test=ahb_protocol``
   * - Read of ACCEPTS, DROPPED or LOST while it counts
     - The read returns the count at one ``clk_core`` edge during the access. The count goes on and is not cleared.
     - none (the bench cases read the counters 80 cycles from any change)
   * - Accepts at the first two edges after the core reset
     - Ignored, and not counted in ACCEPTS.
     - ``test=resets``, ``test=reset_directed``
   * - Both resets together
     - Each does what it does alone.
     - ``test=resets``, ``test=reset_directed``

Resets
------

Both resets assert asynchronously and release through two-stage
synchronizers. The core leaves reset at the second rising edge of
``clk_core`` after ``rst_core_n`` rises, so fast commands sampled at the
first two edges are ignored and the third edge is the first that counts. The
AHB side leaves reset at the second rising edge of ``hclk`` after
``hresetn`` rises, and the first transfer can be taken at the third.

.. list-table::
   :header-rows: 1
   :widths: 12 14 60

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_core_n``
     - 5 ``hclk`` periods
     - sets every core register to its reset value and clears the trigger FIFO and the event buffer pointers; ``link_valid`` is 0, fast commands are ignored, AHB accesses to registers get ERROR; the sample register and the write delay line are cleared (see Fast commands and samples) and the latency buffer keeps its contents
   * - ``hresetn``
     - 2 ``hclk`` periods
     - clears the AHB slave and its side of the register bridge, except the held address, write flag and data of the last request, which have no reset; the core keeps running and keeps its registers

The core length covers the two-stage synchronizer that carries the core's
reset state into the ``hclk`` domain, so that an access in flight is seen and
ended before the core side samples requests again. While ``test_mode`` is 1
every asynchronous reset pin is driven straight from its reset port.

The AHB side sees the core leave reset at most four ``hclk`` edges after the
core's own release. An access taken before the release gets ERROR, one taken
after the fourth ``hclk`` edge completes normally, and one taken between the
two may get either.
