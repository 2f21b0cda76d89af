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
changes only after a rising edge of its clock.

=====================  =====  =====  ==========  ==============================================
port                   dir    width  clock       function
=====================  =====  =====  ==========  ==============================================
``clk_core``           in     1      .           core clock, 120.24 MHz (8.32 ns)
``rst_core_n``         in     1      async       core reset, active low
``fe_sample``          in     1024   clk_core    raw samples, strip j on bits 8j+7 to 8j
``fc_accept``          in     1      clk_core    level-1 accept, one cycle per accept
``fc_strobe``          in     1      clk_core    crossing strobe, marks phase 0 of a crossing
``fc_counter_reset``   in     1      clk_core    clears the crossing number
``link_data``          out    32     clk_core    event word
``link_valid``         out    1      clk_core    ``link_data`` holds a word
``link_ready``         in     1      clk_core    the serializer takes the word
``hclk``               in     1      .           AHB clock, 40 MHz (25 ns)
``hresetn``            in     1      async       AHB reset, active low
``ahb_hsel``           in     1      hclk        slave select
``ahb_haddr``          in     16     hclk        byte address
``ahb_htrans``         in     2      hclk        transfer type (bit 0 is not read, see below)
``ahb_hwrite``         in     1      hclk        write
``ahb_hsize``          in     3      hclk        transfer size
``ahb_hwdata``         in     32     hclk        write data
``ahb_hready``         in     1      hclk        bus ready
``ahb_hrdata``         out    32     hclk        read data
``ahb_hreadyout``      out    1      hclk        slave ready
``ahb_hresp``          out    1      hclk        ERROR response
``scan_en``            in     1      .           scan shift enable
``test_mode``          in     1      .           test mode: clock gates open, reset bypass
``scan_in``            in     21     .           scan chain inputs
``scan_out``           out    21     .           scan chain outputs
=====================  =====  =====  ==========  ==============================================

Bit 0 of ``ahb_htrans`` separates IDLE from BUSY and NONSEQ from SEQ. A slave
treats IDLE and BUSY alike and NONSEQ and SEQ alike, so the port is kept for
the standard bus but the bit is not read.

Scan chains 0 to 15 belong to the slices (chain c of slice i is chain 4i+c),
chains 16 to 19 to the top's ``clk_core`` registers and chain 20 to the
``hclk`` registers.

Ports of dbt_slice
------------------

Every data and control input is registered inside the slice next to its pin,
and every output comes from a register next to its pin. ``clk_core``,
``rst_n``, ``scan_en``, ``test_mode`` and the scan data ports are not
registered.

=====================  =====  =====  ===================================================
port                   dir    width  function
=====================  =====  =====  ===================================================
``clk_core``           in     1      core clock
``rst_n``              in     1      slice reset, active low, from the top's distribution register
``fe_sample``          in     256    raw samples of the slice's 32 strips (north edge)
``seq_capture``        in     1      capture ``fe_sample`` and shift the write delay line
``seq_write``          in     1      write the oldest delay-line row at ``seq_row``
``seq_read``           in     1      read row ``seq_row`` into the window store
``seq_row``            in     9      latency buffer row of a write or read
``seq_read_window``    in     2      window of the store that a read fills
``seq_read_slot``      in     3      row of that window (0 is the oldest, 4 the newest)
``seq_start``          in     1      start the lanes on a window
``seq_start_window``   in     2      window that the lanes process
``cfg_sel``            in     1      configuration access to this slice
``cfg_write``          in     1      write (else read)
``cfg_addr``           in     7      register of the slice
``cfg_wdata``          in     18     write data
``cfg_rdata``          out    12     read data
``cluster_valid``      out    1      ``cluster_data`` holds a word
``cluster_data``       out    17     cluster word, with end-of-trigger flags
``cluster_credit``     in     1      one word of room returned by the top
``edge_west_in``       in     2      west neighbor's strip 31: {above, hit}
``edge_east_in``       in     2      east neighbor's strip 0: {above, hit}
``edge_west_out``      out    2      own strip 0: {above, hit}
``edge_east_out``      out    2      own strip 31: {above, hit}
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      test mode
``scan_in``            in     4      scan chain inputs
``scan_out``           out    4      scan chain outputs
=====================  =====  =====  ===================================================

Fast commands and samples
-------------------------

The core counts its own crossing phase. A crossing is three ``clk_core``
cycles, and ``fc_strobe`` marks the first of them. The phase counter is
written ``phase(e)`` for the value it takes at rising edge e. It is 1 at the
edge after an edge that sampled ``fc_strobe`` high, and otherwise
``(phase(e-1) + 1) mod 3``. The strobe may come every crossing or seldom. A
strobe that arrives out of phase realigns the counter, and the crossing in
progress is shortened or lengthened once.

The control pipeline runs three edges behind the counter, so every action at
the latency buffer is timed by the delayed phase ``slot(e) = phase(e-3)``.
In steady operation ``slot(e)`` equals ``phase(e)``.

===========  =============================================================
``slot(e)``  action of the latency buffer at edge e
===========  =============================================================
0            write slot: the oldest row of the write delay line is written
1            read slot
2            read slot, and ``fe_sample`` is captured (one row per crossing)
===========  =============================================================

The row captured at the n-th capture edge after the core reset is crossing n
(counting from 0). It is written to buffer row ``n mod 512`` at the first
write slot after capture n+2, so the latency buffer and the two-row delay line
together hold 514 crossings.

The front end must hold each crossing's samples on ``fe_sample`` for the
whole crossing. When the strobe is sampled at edge s, the edges s, s+1 and s+2
form one crossing, and the value sampled at edge s+2 is the one captured.

An accept sampled at edge a belongs to crossing A, the number of capture
edges strictly before a. With the latency register L, the triggered crossing
is ``K = A - L``. Its window is the five crossings K-3 to K+1, read oldest
first. The event reports the crossing number at the accept (see below).

``fc_counter_reset`` sampled high at an edge sets the crossing number to 0 at
that edge. The crossing number then counts up by one at every edge with
``slot(e) = 2`` (the capture edges) and wraps from 4095 to 0. An accept
sampled at the same edge as ``fc_counter_reset`` carries crossing number 0.
An accept carries the crossing number as it stands at its own edge, so a
capture at that same edge is already counted. The counter reset never moves
the latency buffer, whose row pointer counts captures since the core reset and
is cleared by nothing else.

Accepts should be at least three crossings (nine cycles) apart. Closer accepts
are still taken in order, but the throughput and loss figures below assume the
spacing.

Events on the link
------------------

Every accept that finds room in the eight-entry trigger FIFO gives one event:
a header, zero or more cluster words in strip order, and a trailer. Events
leave in the order of their accepts. A word is transferred at a rising edge
where ``link_valid`` and ``link_ready`` are both 1. Once ``link_valid`` is 1
it stays 1 and ``link_data`` stays unchanged until the word is transferred.
``link_ready`` may change in any cycle.

Header (bits 31:30 = 2'b10)

=======  ===================  ================================================
bits     field                meaning
=======  ===================  ================================================
29:18    ``crossing``         crossing number at the accept
17:6     ``event``            event number, 0 for the first event after the core reset, wraps at 4096
5:2      ``dropped``          accepts dropped at a full trigger FIFO since the previous event, saturating at 15
1        ``overwritten``      a row of the window was overwritten before it was read
0        ``unfilled``         the window reaches back before the first crossing captured after the core reset
=======  ===================  ================================================

An event with ``overwritten`` or ``unfilled`` set has no cluster words.

Cluster (bits 31:30 = 2'b01)

=======  ===================  ================================================
bits     field                meaning
=======  ===================  ================================================
29:23    ``first``            first strip of the cluster (0 to 127)
22:16    ``last``             last strip of the cluster
15:3     .                    0
2        ``pileup``           some strip of the cluster is flagged as pile-up
1        ``halo_west``        strip ``first-1`` is above threshold without being hit
0        ``halo_east``        strip ``last+1`` is above threshold without being hit
=======  ===================  ================================================

Trailer (bits 31:30 = 2'b11)

=======  ===================  ================================================
bits     field                meaning
=======  ===================  ================================================
29:23    ``count``            number of cluster words in the event
22:0     .                    0
=======  ===================  ================================================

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
register lives in the ``clk_core`` domain and is cleared by ``rst_core_n``.

===========  =========  ======  =====  ============================================================================
address      name       access  reset  fields
===========  =========  ======  =====  ============================================================================
0x0000       LATENCY    RW      256    [8:0] trigger latency L in crossings, 1 to 510
0x0004       WEIGHTS    RW      0      [5:0] w1, [13:8] w2, [21:16] w3, signed
0x0008       ACCEPTS    RO      0      [15:0] accepts sampled since the core reset, dropped ones included, wrapping
0x000C       DROPPED    RO      0      [15:0] accepts dropped at a full trigger FIFO, wrapping
0x0010       LOST       RO      0      [15:0] event headers written with ``overwritten`` or ``unfilled``, wrapping
0x0014       INFO       RO      fixed  [3:0] LANES, [7:4] WINDOWS of the build
0x1000 + 4j  PEDESTAL   RW      0      [7:0] pedestal of strip j, j = 0 to 127
0x2000 + 4j  THRESHOLD  RW      0      [11:0] threshold of strip j, j = 0 to 127
===========  =========  ======  =====  ============================================================================

An access gets the two-cycle ERROR response, and changes nothing, when

- ``ahb_hsize`` is not 3'b010 (word), or ``ahb_haddr[1:0]`` is not 0;
- the address is not in the table;
- it writes a read-only register;
- it writes LATENCY with bits 8:0 outside 1 to 510 (higher bits are ignored);
- the core is in reset, or has not been seen out of reset by the AHB side (see
  Resets).

Every other access completes with OKAY after wait states. A read returns the
register's value at some cycle between the start of the access and its
completion. A write takes effect before the access completes, so a read that
follows it returns the new value.

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are 1 at a rising edge of ``hclk``. The slave inserts wait states with
``ahb_hreadyout`` low. It holds ``ahb_hreadyout`` high and ``ahb_hresp`` low
when idle and while ``hresetn`` is low.

Requests that meet
------------------

- A PEDESTAL, THRESHOLD or WEIGHTS write while the lanes process a trigger:
  each strip of that trigger uses the old or the new value, and which one is
  not specified. Triggers whose lanes start after the write has completed on
  AHB use the new value.
- A LATENCY write takes effect for accepts sampled after the write completes.
  An accept sampled during the write may use the old or the new value.
- ``fc_accept`` and ``fc_counter_reset`` at the same edge: the event carries
  crossing number 0.
- An out-of-phase ``fc_strobe``: the phase counter is realigned at once, and
  the rows captured around it follow ``slot(e)`` as defined above. A crossing
  may be captured twice or not at all.
- An accept that finds the trigger FIFO full is dropped. It counts in DROPPED
  and in the ``dropped`` field of the next event.
- An AHB access while the core is in reset, or before the AHB side has seen
  the core leave reset, gets ERROR, even if the core leaves reset before the
  response.
- A trigger flagged ``overwritten`` or ``unfilled`` still takes a window and a
  lane pass like any other, so it delays later triggers in the same way.
- ``hresetn`` asserted while an access is in flight: the access ends without
  a response (the bus is in reset). A write that the core side had already
  taken may be performed, so after an AHB reset a write in flight must be
  repeated. The core keeps running.
- ``rst_core_n`` asserted while an access is in flight: the access ends with
  ERROR, and the write is not performed or is lost with the rest of the core
  state. If the core had already acknowledged the access, the acknowledge may
  still reach the AHB side first, and the access then ends with OKAY (a read
  returns the value read before the reset).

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
     - clears every core register, the trigger FIFO and the event buffer pointers; ``link_valid`` is 0, fast commands are ignored, AHB accesses to registers get ERROR; the latency buffer contents are kept but are never read as valid
   * - ``hresetn``
     - 2 ``hclk`` periods
     - clears the AHB slave and its side of the register bridge; the core keeps running and keeps its registers

The core length covers the two-stage synchronizer that carries the core's
reset state into the ``hclk`` domain, so that an access in flight is seen and
ended before the core side samples requests again. While ``test_mode`` is 1
every asynchronous reset pin is driven straight from its reset port.

The AHB side sees the core leave reset at most four ``hclk`` edges after the
core's own release. An access that starts earlier gets ERROR, one that starts
later completes normally.
