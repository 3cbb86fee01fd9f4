Huila-DPD interface
===================

This is what is seen at the ports and registers of ``huila_dpd`` and of its
partition ``dpd_chain``. Datapath arithmetic and internal timing are in the
specification (Huila-DPD specification). All ports are synchronous to
``dpd_clk`` except the AHB-Lite ports, which are synchronous to ``hclk``, and
the two reset pins. A cycle is a ``dpd_clk`` cycle unless stated.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - budget
     - description
   * - ``din_valid``
     - in
     - 8
     - west
     - 330 ps
     - sample valid, bit ``c`` for chain ``c``
   * - ``din_i``, ``din_q``
     - in
     - 128 each
     - west
     - 330 ps
     - chain ``c`` at bits ``16c+15:16c``, Q1.15
   * - ``beam_valid``, ``beam_chain[2:0]``, ``beam_dir[9:0]``
     - in
     - 
     - west
     - 420 ps
     - beam transfer
   * - ``beam_ready``
     - out
     - 1
     - west
     - 420 ps
     - transfer accepted when ``beam_valid`` and ``beam_ready`` are 1
   * - ``beam_strobe``
     - in
     - 1
     - west
     - 420 ps
     - symbol strobe, one cycle
   * - ``dout_valid``, ``dout_i``, ``dout_q``
     - out
     - 8, 128, 128
     - east
     - 470 ps
     - predistorted samples, same layout as ``din``
   * - ``fb_valid``, ``fb_i``, ``fb_q``
     - in
     - 2, 28, 28
     - south
     - 500 ps
     - feedback stream ``s`` at bits ``14s+13:14s``, Q1.13
   * - ``tdd_tx_on``
     - in
     - 8
     - south
     - 420 ps
     - transmit slot of chain ``c``
   * - ``hsel`` ... ``hready``
     - in
     - 
     - north
     - 1.1 ns
     - AHB-Lite slave inputs (``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``)
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 
     - north
     - 1.1 ns
     - AHB-Lite slave outputs
   * - ``dpd_clk``, ``dpd_rst_n``
     - in
     - 1 each
     - south
     - 
     - sample clock, its asynchronous active-low reset
   * - ``hclk``, ``hresetn``
     - in
     - 1 each
     - north
     - 
     - bus clock, its asynchronous active-low reset
   * - ``scan_en``, ``scan_in[17:0]``
     - in
     - 
     - south
     - 
     - scan shift (``scan_out`` is 0 in the RTL)
   * - ``scan_out[17:0]``
     - out
     - 18
     - south
     - 
     - chain ``c`` uses bits ``2c+1:2c``; bit 16 the top's ``dpd_clk``
       chain, bit 17 its ``hclk`` chain

Samples
-------

Each chain takes one complex sample per cycle. ``din_valid[c]`` qualifies the
sample of chain ``c`` in that cycle; a cycle with ``din_valid[c]`` at 0 counts
as a zero sample for the memory tap. The predistorted sample leaves on
``dout_*`` 11 cycles later, on every chain alike. ``dout_i`` and ``dout_q``
are 0 in cycles where ``dout_valid`` is 0.

``tdd_tx_on[c]`` must rise at least 16 cycles before the first sample of a
slot. Samples are offered only in a slot: from 16 cycles after
``tdd_tx_on[c]`` rises, and after it falls only within ``D + 32`` cycles of
the fall or of the previous sample. A sample offered outside a slot is lost,
or is held in the top's gated input register until the chain's clock runs
again and then leaves outside the 11-cycle latency. Feedback trains the chain
only when it reaches ``fb_*`` within ``D + 23`` cycles of the later of its
slot's last sample at ``din_*`` and the first cycle in which ``tdd_tx_on[c]``
is 0, because the chain's clock stops after that.

Feedback
--------

``fb_valid[s]`` qualifies stream ``s`` in each cycle. Each stream reaches the
chain that ``FB_ROUTE`` assigns to it 6 cycles later, after the router's FIR
and complex gain. The feedback sample of an output sample must reach the
chain ``D`` clocked cycles after that output sample left the chain; ``D``
includes the router's 6 cycles and the east register, and is calibrated by
the host with a capture.

Beam schedule
-------------

A transfer (``beam_chain``, ``beam_dir``) is accepted in each cycle where
``beam_valid`` and ``beam_ready`` are 1. ``beam_ready`` is 0 during reset and
1 otherwise. Every transfer accepted in the cycle of a ``beam_strobe`` pulse or
earlier takes effect at that strobe, and one accepted later waits for the next
strobe. Of several transfers for one chain before a strobe, the last one wins.
At the strobe each chain with a new direction starts a beam switch that
completes within 45 cycles of the strobe (34 for the switch, up to 5 to reach
the partition, and 6 if the chain's clock was stopped or a switch was still
running). The guard window is 64 cycles, and strobes must be at least 64
cycles apart. A transfer for a chain in the middle of a switch waits for the
next strobe.

AHB-Lite
--------

The slave accepts single transfers and bursts, each beat as a single 32-bit
access. ``hburst`` and ``hprot`` are ignored. ``hreadyout`` is 1 from the fourth
``hclk`` edge after ``hresetn`` falls until the slave leaves reset, and while
idle. An accepted NONSEQ or SEQ transfer holds ``hreadyout`` at 0 in its
data phase until the access completes in the ``dpd_clk`` domain, then answers
OKAY with ``hrdata`` for a read. IDLE and BUSY transfers get a zero-wait OKAY.

An ERROR (two cycles, the first with ``hreadyout`` 0) is answered for an access
with ``hsize`` other than word, with ``haddr[1:0]`` not 0, to window 9 to 15,
or made while the bridge is not ready after a reset of either domain. The
slave leaves reset two ``hclk`` edges after ``hresetn`` rises, and a transfer
started before then is also answered with ERROR. ``haddr[31:18]`` is not
decoded.

.. list-table::
   :header-rows: 1

   * - ``haddr[17:14]``
     - window
   * - 0 to 7
     - chain ``c``, 16 KiB; ``haddr[13:2]`` is the chain's ``reg_addr``
   * - 8
     - top registers
   * - 9 to 15
     - none (ERROR)

Top registers
-------------

Word offsets in window 8 (byte address ``0x20000 + 4 * offset``).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``FB_ROUTE``
     - RW
     - 0
     - [2:0] chain of stream 0, [3] stream 0 enable, [6:4] chain of stream 1,
       [7] stream 1 enable
   * - 0x001
     - ``TOP_STATUS``
     - RO
     - 
     - [7:0] ``clock_on`` of each chain, [15:8] ``beam_busy`` of each chain
   * - 0x010 + 4c + t
     - ``FIR_COEF``
     - RW
     - 1024 for t = 0, else 0
     - [11:0] tap ``t`` of chain ``c``, Q1.10
   * - 0x030 + c
     - ``FB_GAIN``
     - RW
     - I 1024, Q 0
     - [11:0] I, [27:16] Q of chain ``c``, Q1.10

Other offsets read 0 and ignore writes. Unused bits read 0.

Chain registers
---------------

Word offsets in a chain window (``reg_addr``).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x70
     - [0] ``ADAPT_EN``, [7:4] ``MU``
   * - 0x001
     - ``DELAY``
     - RW
     - 0
     - [7:0] ``D``; a value above 250 is stored as 250. A write clears the
       history and the adaptation pipeline
   * - 0x002
     - ``CAPTURE``
     - RW
     - 0
     - write [0] = 1 starts a capture; read [0] active, [1] done (cleared by a
       start)
   * - 0x003
     - ``STATUS``
     - RO
     - 0
     - [0] loaded, [1] busy, [25:16] current direction
   * - 0x100 + 16k + e
     - ``WTABLE``
     - RO
     - identity
     - working table of tap ``k``, entry ``e``: [13:0] I, [27:14] Q
   * - 0x400 + 2i
     - ``CAPTURE_TX``
     - RO
     - 
     - pair ``i``: [15:0] I, [31:16] Q of the history sample
   * - 0x401 + 2i
     - ``CAPTURE_FB``
     - RO
     - 
     - pair ``i``: [13:0] I, [27:14] Q of the feedback sample
   * - 0x800 + 32s + 16k + e
     - ``SET``
     - RW
     - not reset
     - set ``s``, tap ``k``, entry ``e``: [13:0] I, [27:14] Q

Other offsets read 0 and ignore writes. With one tap, tap 1 addresses of
``WTABLE`` read 0, and tap 1 entries of ``SET`` are stored and read back but
not used.

Register bus of the partition
-----------------------------

``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` come from the top,
``reg_ack`` and ``reg_rdata`` go back, as a four-phase handshake:

1. The top raises ``reg_req`` with the other request signals, holds them
   stable, and keeps ``reg_req`` at 1 until ``reg_ack`` is 1.
2. The partition raises ``reg_ack`` at least 2 cycles after ``reg_req`` rose,
   with ``reg_rdata`` valid for a read, and holds both until ``reg_req`` is 0.
3. The top lowers ``reg_req``; the partition lowers ``reg_ack`` and sets
   ``reg_rdata`` to 0. A new request starts only after ``reg_ack`` is 0.

An access is made in the first cycle in which the partition clock runs,
``reg_req`` has been registered at 1 and ``reg_ack`` is 0. ``reg_ack`` then
rises 2 cycles after ``reg_req`` for a register (3 if the partition clock was
stopped), one cycle later for a read of the set store or the capture memory,
and two cycles later for a set store write (read, merge, write back). A write
takes effect at the end of the cycle before ``reg_ack`` rises. Set store
accesses wait from the cycle in which a beam switch starts until it ends, and
capture memory reads while a capture is active. Writes to read-only offsets
are acknowledged and ignored, and ``reg_rdata`` is 0 for a write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host access to the set store from the start cycle of a beam switch
       to its end
     - the access waits until the switch ends; one that had started is made
       again, so it acts after the switch
   * - host write to a set bracketing the current direction
     - the loaded flag clears, and the next switch makes no write-back
   * - capture start while a capture is active
     - ignored
   * - host read of capture memory while a capture is active
     - waits until the capture ends
   * - host read of ``WTABLE`` while adaptation writes
     - returns the entry before or after the write; the order is free
   * - write to ``DELAY`` or ``CTRL`` during adaptation
     - ``DELAY`` clears the history freshness and the pipeline; ``CTRL`` acts on
       feedback that arrives from the next cycle
   * - beam transfer for a chain in the middle of a switch
     - waits for the next strobe
   * - two transfers for one chain before one strobe
     - the later direction wins
   * - AHB access while the other domain is in reset, or before the bridge
       has seen both domains out of reset
     - ERROR, no effect
   * - ``hresetn`` during a chain access
     - the access completes at the chain; its answer is dropped
   * - ``dpd_rst_n`` during an AHB access
     - the access ends with ERROR, or with OKAY if it was answered before the
       ``hclk`` half saw the reset (up to 4 ``hclk`` cycles after the fall);
       whether a write took effect is not defined
   * - host write to ``FB_ROUTE``, ``FIR_COEF`` or ``FB_GAIN`` while a stream
       carries feedback
     - takes effect at one edge inside the access; samples then inside the
       router may be filtered and routed with old and new values mixed
   * - both streams assigned to one chain
     - stream 0 feeds it, stream 1 is ignored

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``dpd_rst_n`` alone
     - every chain and the top's ``dpd_clk`` logic return to reset: identity
       working tables, loaded flag 0, direction 0, registers at reset values;
       set store and capture memories keep their contents. AHB accesses get
       ERROR until the bridge is ready again.
   * - ``hresetn`` alone
     - the AHB slave and the ``hclk`` half of the bridge are reset; the
       ``dpd_clk`` domain keeps running. AHB accesses get ERROR until the
       bridge is ready again.
   * - both
     - both of the above

The minimum low time of ``dpd_rst_n`` is 12 ``dpd_clk`` cycles and 4 ``hclk``
cycles, whichever is longer; that of ``hresetn`` is 4 ``hclk`` cycles.

Samples and beam transfers are accepted from the first cycle in which
``beam_ready`` is 1 after the reset, and anything offered earlier is ignored.
AHB accesses are answered OKAY once the bridge is ready, and ERROR before.
The bridge is ready within 10 ``hclk`` cycles of the later reset release, or
of the end at the chain of an access that ``hresetn`` met.
