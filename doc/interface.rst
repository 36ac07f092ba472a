LDM demapper interface
======================

This document gives everything that is seen at the ports of ``ldm_demapper``: the ports, the field order of every word, the handshakes, the register ring and the outcome wherever two requests meet on one resource. The function behind it is in the LDM demapper specification.

Ports
-----

All streams are AXI4-Stream. A beat moves on a rising edge of ``core_clk`` at which ``tvalid`` and ``tready`` are both high.

========================= ===== ===== ========== ===== =====================================
port                      dir   width clock      edge  budget (ns, outside, both directions)
========================= ===== ===== ========== ===== =====================================
``core_clk``              in    1                north
``core_rst_n``            in    1     async      north
``ring_clk``              in    1                north
``ring_rst_n``            in    1     async      north
``s_cell_tvalid``         in    1     core_clk   west  0.400
``s_cell_tlast``          in    1     core_clk   west  0.400
``s_cell_tdata``          in    112   core_clk   west  0.400
``s_cell_tready``         out   1     core_clk   west  0.400
``s_prior_core_tvalid``   in    1     core_clk   south 0.500
``s_prior_core_tdata``    in    64    core_clk   south 0.500
``s_prior_core_tready``   out   1     core_clk   south 0.500
``s_prior_enh_tvalid``    in    1     core_clk   south 0.500
``s_prior_enh_tdata``     in    88    core_clk   south 0.500
``s_prior_enh_tready``    out   1     core_clk   south 0.500
``m_llr_core_tvalid``     out   1     core_clk   east  0.450
``m_llr_core_tdata``      out   80    core_clk   east  0.450
``m_llr_core_tready``     in    1     core_clk   east  0.450
``m_llr_enh_tvalid``      out   1     core_clk   east  0.450
``m_llr_enh_tdata``       out   112   core_clk   east  0.450
``m_llr_enh_tready``      in    1     core_clk   east  0.450
``ring_in_valid``         in    1     ring_clk   north 5.0
``ring_in_data``          in    16    ring_clk   north 5.0
``ring_out_valid``        out   1     ring_clk   north 5.0
``ring_out_data``         out   16    ring_clk   north 5.0
``scan_en``               in    1     both       north 0.5 func, 5.0 shift
``scan_in``               in    16    both       north 0.5 func, 5.0 shift
``scan_out``              out   16    both       north 0.5 func, 5.0 shift
========================= ===== ===== ========== ===== =====================================

Every port is driven from, or captured by, a flip-flop in the port strip along its edge, and no combinational path runs from one port to another. Budgets count from the mean clock arrival at the registers. Two kinds of input pass one gate before their registers. Each ``m_llr_*_tready`` takes part in the load enable of its stream's output registers, because the head of the queue must move on at the edge of the transfer. ``ring_in_valid`` and ``ring_in_data`` pass the node's reset gate and read multiplexer, because the node forwards with one cycle of latency. The insertion report lists the registers behind that gate with the port registers. ``scan_in`` is unread and ``scan_out`` is tied low until scan is stitched in the layout. ``scan_en`` must be low in functional operation.

Field order
-----------

Bit 0 is the least significant bit. Values are two's complement unless stated.

Cell word (``s_cell_tdata``, 112 bits):

======= ========= ======================================
bits    field     meaning
======= ========= ======================================
11:0    y1i       stream 1 received, I
23:12   y1q       stream 1 received, Q
35:24   y2i       stream 2 received, I
47:36   y2q       stream 2 received, Q
59:48   r11       channel diagonal, stream 1 (real)
71:60   r22       channel diagonal, stream 2 (real)
83:72   r12r      channel off-diagonal, real part
95:84   r12i      channel off-diagonal, imaginary part
111:96  index     cell index (unsigned)
======= ========= ======================================

Core prior word (``s_prior_core_tdata``, 64 bits): entry ``j`` (0 to 7) is a 6-bit prior at bits ``6j+5:6j``, and the cell index is at bits 63:48. Entry ``2a + i`` is core bit ``i`` of axis ``a``.

Enhanced prior word (``s_prior_enh_tdata``, 88 bits): entry ``j`` (0 to 11) at bits ``6j+5:6j``, the cell index at bits 87:72. Entry ``3a + i`` is enhanced bit ``i`` of axis ``a``.

Core LLR word (``m_llr_core_tdata``, 80 bits): entry ``j`` (0 to 7) is an 8-bit LLR at bits ``8j+7:8j``, the cell index at bits 79:64.

Enhanced LLR word (``m_llr_enh_tdata``, 112 bits): entry ``j`` (0 to 11) at bits ``8j+7:8j``, the cell index at bits 111:96.

The axes are 0 (stream 1 I), 1 (stream 1 Q), 2 (stream 2 I) and 3 (stream 2 Q). Entries of bits that the modulation does not use are ignored in priors and zero in LLRs. A positive value favours bit value 0.

Streams
-------

Cell input
~~~~~~~~~~

``s_cell_tready`` is high when a bank is free or filling and the block is out of reset. Cell ``k`` of a tile is written at position ``k`` of the filling bank. The tile closes on a beat with ``s_cell_tlast`` high or on its 256th beat, whichever comes first, and the next beat starts a new tile in the other bank. Because ``s_cell_tready`` is registered, the beat at the edge after a tile-closing beat is accepted even when both banks are then busy. It is held and written when the searched bank is released, and ``s_cell_tready`` stays low until then. A tile of one cell is valid.

Prior inputs
~~~~~~~~~~~~

The two prior streams are independent of each other. Prior beat ``k`` of a layer belongs to cell ``k`` of the oldest tile whose prior layer is not yet complete. ``s_prior_*_tready`` is high only after cell ``k`` of that tile has been accepted. A prior beat is accepted no earlier than the third edge after its cell's (for a held beat, after it is written), and from then on a beat that is offered waits at most one cycle. Once beat ``n - 1`` of a tile of ``n`` cells has been accepted, the layer moves on to the next tile. Priors may arrive ahead of or behind their cells in any pattern. Priors that fall behind by more than a tile stall the cell input, because both banks are then busy.

The index in a prior word is compared with the index of its cell. A mismatch sets the layer's sticky status bit, and the beat is used as sent.

After a core reset the prior ingress accepts and discards prior beats until one carries the index of the first cell accepted since the reset, and that beat becomes beat 0. Discarded beats set no status bit. If the first cell's beat carries another index, it is discarded too, and the layer keeps discarding until the next core reset. Until the first cell is accepted, ``s_prior_*_tready`` stays low.

LLR outputs
~~~~~~~~~~~

Each finished cell produces one beat on each LLR stream, with the cell index. Beats leave in the order in which the lanes' results are taken, and a finished cell is overtaken by at most one result of each other lane. The order across cells is free, and the two streams of one cell need not leave in the same cycle. Each stream has its own queue of two beats, so ``m_llr_core_tready`` and ``m_llr_enh_tready`` can be held low independently. A stalled stream stops the other only once its own queue is full, and then the lanes wait. ``tvalid`` never drops without a transfer except in a core reset, and ``tdata`` is stable while ``tvalid`` is high and ``tready`` low.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. The node forwards every valid word to ``ring_out_*`` one cycle later. Valid words pair up in the order in which they are forwarded, and the first word forwarded after a ring reset is a header. A frame is a header word and a data word:

======= ==================================================
bits    header field
======= ==================================================
15      1 read, 0 write
14:8    node address (this block: ``7'h2a``)
7:0     register address
======= ==================================================

A write addressed to this node stores the data word and forwards it unchanged. A read addressed to this node replaces the forwarded data word with the register's value. Frames for other addresses pass unchanged. Writes to read-only or unlisted addresses are ignored, and reads of unlisted addresses return zero.

======== ============================ ====== ====================================================
address  register                     access reset value
======== ============================ ====== ====================================================
0x00-03  core I table entry 0-3       rw     see below
0x04-07  core Q table entry 0-3       rw     see below
0x08-0f  enhanced I table entry 0-7   rw     see below
0x10-17  enhanced Q table entry 0-7   rw     see below
0x18     injection gain [11:0]        rw     0x0120 (0.5625)
0x19     node budget [7:0]            rw     0x0064 (100)
0x1a     LLR scale [2:0]              rw     0x0002
0x1b     modulation                   rw     0x0003
0x1c     commit (write), status (read) w/r   status 0x0000 in reset
0x1f     identification               r      0x4a44
======== ============================ ====== ====================================================

A table entry holds the label in bits 15:12 and the 12-bit level value (1.0 is 512) in bits 11:0. Modulation bit 0 selects 16QAM (1) or QPSK (0) for the core layer, and bit 1 selects 64QAM (1) or 16QAM (0) for the enhanced layer. The node budget is clamped to 4 .. ``50 * LANES`` when it is used. Register bits outside the listed fields are not stored, so they read as zero and take no part in the function. The reset tables suit 16QAM and 64QAM, so a change of modulation must come with tables for the new one.

Reset tables (value/label): the core tables hold -486/0, -162/1, 162/3, 486/2 (16QAM levels over the square root of 10, Gray labels), and the enhanced tables hold -553/0, -395/1, -237/3, -79/2, 79/6, 237/7, 395/5, 553/4 (64QAM levels over the square root of 42, Gray labels), both I and Q.

Status (read at 0x1c):

===== ============================================================
bit   meaning
===== ============================================================
0     busy: a commit is pending or the handshake is not idle
1     commit pending
2     request
3     acknowledge (synchronized)
4     core configured (synchronized)
5     core prior index mismatch, sticky (synchronized)
6     enhanced prior index mismatch, sticky (synchronized)
===== ============================================================

Commit
~~~~~~

A write of any value to 0x1c commits. If the handshake is idle (request low, synchronized acknowledge low), the staging registers are copied into the committed set and the request rises. Otherwise the commit is pending: staging writes are ignored and the copy and request follow when the handshake is idle. A staging write in the ring cycle of that copy is ignored too. A second commit while one is pending changes nothing. The core takes the new configuration at the next tile boundary (at once when no tile is being dispatched) after the lanes and the LLR unit have drained, so every tile is processed under exactly one configuration and no cell is processed under a mixture. The sticky index-mismatch bits are cleared when the core takes a configuration.

Resets
------

Both resets are asynchronous active-low inputs, each at least three cycles of its own clock long (3.02 ns for ``core_rst_n``, 30 ns for ``ring_rst_n``). They may be applied alone or together in any overlap.

==================== ===============================================================================
reset                what is seen at the ports
==================== ===============================================================================
``core_rst_n``       From the third ``core_clk`` edge after the assertion (the fourth if the first synchronizer stage misses it) every ``tready`` and ``tvalid`` output is low, and it stays low until the third edge after the release. ``s_cell_tready`` rises at the fourth edge after the release (the fifth if the first stage misses it). Cells, priors and LLRs in flight are lost. After the release the block accepts cells again, reloads its configuration by the handshake and then processes them. The ring keeps running.
``ring_rst_n``       ``ring_out_valid`` is low from the third ``ring_clk`` edge after the assertion until the third edge after the release. Ring registers return to their reset values. The core keeps processing with its configuration.
both                 as after power-up. The reset configuration is loaded by the handshake.
==================== ===============================================================================

A beat can be accepted in the first cycle after a reset ends in which ``tready`` is high.
