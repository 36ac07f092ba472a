LDM demapper specification
==========================

The block ``ldm_demapper`` is the joint MIMO layered-division-multiplexing demapper of the terrestrial demodulator. It takes rotated received vectors and triangular channel matrices from the MIMO preprocessing block, takes prior LLRs for both layers from the decoders, runs a soft-input soft-output sphere search for each cell and sends extrinsic LLRs for both layers to the bit deinterleavers. It is hardened once as an ASAP7 macro, one flat level, clocked at 995.328 MHz (``core_clk``, period 1.004694 ns) with a 100 MHz register ring (``ring_clk``, asynchronous).

Ports, field order, handshakes and registers are given in the interface specification (``doc/interface.rst``). This document gives the function bit for bit, the pipeline, memories, clocks, resets, floorplan and the derived budgets. The Python model in ``model/`` follows it node by node, and the RTL must match the model bit for bit.

Function
--------

Signal model
~~~~~~~~~~~~

Each cell carries two cross-polarized streams. After QR preprocessing the received vector is ``y = R x + n`` with

.. code-block:: text

   y1 = r11 * x1 + r12 * x2        (complex, r11 real)
   y2 = r22 * x2                    (complex, r22 real)

so the four real components of ``x`` form a four-level tree. Each component is one axis of a symbol in which a core layer (QPSK or 16QAM) is superposed on an enhanced layer (16QAM or 64QAM) scaled by the injection gain.

All cell inputs (``y1i``, ``y1q``, ``y2i``, ``y2q``, ``r11``, ``r22``, ``r12r``, ``r12i``) are 12-bit two's complement integers.

Axes, levels and bits
~~~~~~~~~~~~~~~~~~~~~

The axes are numbered by stream: axis 0 is stream 1 I, axis 1 stream 1 Q, axis 2 stream 2 I and axis 3 stream 2 Q. The tree is searched in the order of the table below.

===== ====== ============ ======== ===========
level axis   table        diagonal target
===== ====== ============ ======== ===========
0     2      I            ``r22``  ``t0 = y2i``
1     3      Q            ``r22``  ``t1 = y2q``
2     0      I            ``r11``  ``t2``, after interference cancellation
3     1      Q            ``r11``  ``t3``, after interference cancellation
===== ====== ============ ======== ===========

A hypothesis has 20 bits, five per axis. Bit ``b = 5a + p`` belongs to axis ``a``. Positions ``p`` 0 and 1 are core label bits 0 and 1, and positions 2 to 4 are enhanced label bits 0 to 2. The modulation decides which bits are used:

========== ====================== =====================
layer      modulation             used label bits
========== ====================== =====================
core       QPSK (``core16 = 0``)  bit 0
core       16QAM (``core16 = 1``) bits 0 and 1
enhanced   16QAM (``enh64 = 0``)  bits 0 and 1
enhanced   64QAM (``enh64 = 1``)  bits 0, 1 and 2
========== ====================== =====================

Unused bits take no part in the search and their LLRs are zero.

Priors and LLRs are numbered per layer. Core bit ``i`` of axis ``a`` is core entry ``2a + i`` and enhanced bit ``i`` of axis ``a`` is enhanced entry ``3a + i``, for both prior words and LLR words. Prior entries of unused bits are ignored.

Sign convention
~~~~~~~~~~~~~~~

A positive LLR or prior favours bit value 0. Metrics are negative log-likelihoods, so a smaller metric is more likely.

Level tables and superposition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring holds four per-axis tables: core I and core Q with four entries, enhanced I and enhanced Q with eight. Each entry has a 12-bit two's complement level value (1.0 is 512) and a 4-bit label. ``Nc`` is 2 (QPSK) or 4 (16QAM) and ``Ne`` is 4 (16QAM) or 8 (64QAM). Entries 0 to ``Nc - 1`` of the core tables and 0 to ``Ne - 1`` of the enhanced tables are used, in any order. Labels are masked to the used bits. The injection gain ``g`` is 12-bit unsigned (1.0 is 512).

``level_table`` builds one superposed table for I and one for Q with ``N = Nc * Ne`` entries. Entry ``j = c * Ne + e`` has

.. code-block:: text

   value = sat12(core[c].value + ((g * enh[e].value) >>> 9))
   label = {enh[e].label[2:0], core[c].label[1:0]}     (5 bits, p = 0..4)

where ``>>>`` is an arithmetic shift that rounds toward minus infinity and ``sat12`` clamps to -2048..2047. The table is then sorted by value in ascending order, ties kept in index order. The rank of entry ``j`` is the number of entries with a smaller value plus the number of entries before ``j`` with the same value. The sorted values are ``sv[0..N-1]`` and their labels ``sl[0..N-1]``. The midpoints are

.. code-block:: text

   mid[k] = (sv[k] + sv[k+1]) >>> 1        for k = 0 .. N-2

The sort does not rely on the layers keeping apart, so any injection gain gives a valid table.

Per-cell constants
~~~~~~~~~~~~~~~~~~

``tile_dispatcher`` computes one reciprocal for each diagonal entry:

.. code-block:: text

   recip(d) = 0                              if d <= 0
            = min(65535, floor(2^20 / d))    otherwise

``rc22 = recip(r22)`` serves levels 0 and 1, ``rc11 = recip(r11)`` levels 2 and 3.

Targets and centres
~~~~~~~~~~~~~~~~~~~

Targets are 14-bit signed values. ``t0`` and ``t1`` are ``y2i`` and ``y2q`` sign-extended. Once levels 0 and 1 hold level values ``u0`` and ``u1``, the targets of levels 2 and 3 are

.. code-block:: text

   t2 = sat14(y1i - ((r12r * u0 - r12i * u1) >>> 9))
   t3 = sat14(y1q - ((r12i * u0 + r12r * u1) >>> 9))

where the products are exact and ``sat14`` clamps to -8192..8191. The centre of a level is

.. code-block:: text

   c = sat13((t * rc) >>> 11)              (rc22 for levels 0 and 1, rc11 for 2 and 3)

with ``sat13`` clamping to -4096..4095.

Node metric
~~~~~~~~~~~

A node at level ``l`` with table index ``k`` has the level value ``v = sv[k]`` and label ``sl[k]``. With the level's diagonal ``d`` and target ``t``:

.. code-block:: text

   e   = sat14(t - ((d * v) >>> 9))
   q   = (e * e) >> 8                       (eight LSBs dropped)
   pen = sum over used bits p of the label: |P| if the bit disagrees with the sign of its prior P
   pd  = min(65535, parent + q)             (distance alone)
   m   = min(65535, parent + q + pen)       (node metric)

A bit disagrees with its prior when the bit is 1 and ``P > 0``, or the bit is 0 and ``P < 0``. A prior of zero never adds a penalty. The root's metric is zero.

Sorted enumeration
~~~~~~~~~~~~~~~~~~

Each level enumerates its children in order of distance from its centre ``c``. The first child is

.. code-block:: text

   k0 = number of k in 0..N-2 with c > mid[k]

after which ``lo = k0 - 1`` and ``hi = k0 + 1``. Each following child is chosen as below, and the chosen pointer moves one step outward (``lo`` down, ``hi`` up).

* If ``lo >= 0`` and ``hi <= N-1``, the child is ``lo`` when ``c - sv[lo] < sv[hi] - c``, else ``hi``.
* If only one pointer is in range, the child is that one.
* If neither is in range, the level has no more children.

Radius
~~~~~~

The search keeps, for each cell, the ML metric ``M``, the ML bits ``mlbits[20]``, a flag ``mlfound``, and for each bit a counter minimum ``min[b]`` and a found flag ``found[b]``. The radius is the largest stored metric that a leaf below a node could still lower. For pruning only, every minimum is clipped where its LLR is sure to saturate:

.. code-block:: text

   clip   = min(65535, M + (128 << scale) + 32)
   eff[b] = found[b] ? min(min[b], clip) : clip

With fixed levels ``F`` (the levels whose bits a node has decided), the relevant bits are the used bits of the levels outside ``F`` and the used bits of the levels in ``F`` that differ from ``mlbits``. Then

.. code-block:: text

   R(F) = 65535                                   if not mlfound
        = max(M, max of eff[b] over relevant b)   otherwise

A child at level ``l`` is tested against two radii, both computed from the registers as they stand when the child issues (the snapshot):

* the stop radius ``Rstop``, with levels ``0 .. l-1`` fixed (the parent's bits), and
* the skip radius ``Rskip``, with levels ``0 .. l`` fixed (the child's bits too).

Metric update
~~~~~~~~~~~~~

Every issued leaf updates the registers with its metric ``m`` and bits ``h``, in issue order:

* If ``mlfound`` is clear, ``M = m``, ``mlbits = h`` and ``mlfound`` is set.
* If ``m < M``, the old ML is a counter-hypothesis for every used bit in which ``h`` differs from the old ``mlbits``. For each such bit, if ``found[b]`` is clear or ``M < min[b]``, then ``min[b] = M`` and ``found[b]`` is set. Then ``M = m`` and ``mlbits = h``.
* Otherwise, for each used bit in which ``h`` differs from ``mlbits``, if ``found[b]`` is clear or ``m < min[b]``, then ``min[b] = m`` and ``found[b]`` is set.

A cell starts with ``mlfound``, ``mlbits`` and every ``found[b]`` clear, so a saturated minimum (65535) is told apart from one that was never found.

Search order
~~~~~~~~~~~~

The search of one cell is the following procedure. It fixes exactly which nodes are visited, so it holds for every lane, slot and backpressure pattern. ``B`` is the node budget, ``count`` the number of issued nodes, and every issue increments ``count``. A level is exhausted when it has no more children or a stop was seen on it.

.. code-block:: text

   start level 0 with centre c(t0), parent metric 0
   level = 0
   loop:
     if count == B: end of cell
     if level is exhausted:
       level = highest-numbered level above it (closer to the root) that is not exhausted
       if there is none: end of cell
       continue
     if level < 3:
       issue the next child k of this level, snapshot = registers now
       if pd > Rstop:            mark level exhausted       (stop)
       else if m > Rskip:        nothing                    (skip, next sibling)
       else:                                                (descend)
         start level+1 with parent metric m, its target and centre
         level = level + 1
     else:
       run a leaf burst, then mark level 3 exhausted

A level that is started again after a backtrack restarts its enumeration at its new centre and is no longer exhausted. Note that the first child breaks a tie at a midpoint toward the lower entry, while later children break equal distances toward the higher one. Level 3 is a leaf burst: the parent's leaf children issue on consecutive cycles and the registers are updated five cycles after each issue, so a leaf sees the updates of the leaves issued at least six places before it. For leaf ``n`` of a burst (``n = 0, 1, ...``):

* leaf ``n`` is issued only if the level has another child, ``count < B``, and no leaf ``j <= n - 6`` of this burst was flagged;
* its snapshot is the register state before the burst with the updates of leaves ``0 .. n-6`` applied;
* it is flagged when ``pd > Rstop`` for that snapshot;
* it updates the registers in issue order, whether flagged or not.

So a burst stops either when its level runs out of children, when the budget is spent, or six leaves after the first flagged leaf (the flagged leaf and up to five more are issued). The skip radius plays no part for leaves.

The budget ``B`` is the ring's node budget clamped to 4 .. ``50 * LANES`` (100 with two lanes). With no ML found every radius is 65535, and ``pd`` and ``m`` saturate at 65535, so the first four nodes of every cell run straight to a leaf and every cell has an ML hypothesis.

LLR calculation
~~~~~~~~~~~~~~~

For every used bit ``b`` with prior ``P``:

.. code-block:: text

   if not found[b]:   LLR = mlbits[b] ? -128 : +127
   else:
     s   = mlbits[b] ? -1 : +1
     raw = s * (min[b] - M) - P
     LLR = sat8((raw + half) >>> scale)      half = scale > 0 ? 1 << (scale - 1) : 0

``sat8`` clamps to -128..127, so the shift rounds half up. A bit with no counter-hypothesis takes full scale with the sign of the ML bit. Unused bits give zero.

Modulation, scale and budget are taken from the configuration in force when the cell's search started, and the configuration never changes while a cell is in a lane or in the LLR unit (see Configuration).

Throughput
~~~~~~~~~~

Each lane issues one node per cycle. At the budget a lane completes a cell every ``50 * LANES`` cycles, and ``LANES`` lanes complete one every 50 cycles. Every lost issue cycle is lost throughput, so the dispatcher prefetches the next context of each lane and a slot turns over without a gap. The sustained rate (one cell every 50 cycles with sources at exactly that rate) is measured by the testbench's workload run, which prints ``FIGURE cycles_per_cell``.

Tiles and memories
------------------

A tile holds up to 256 cells. ``s_cell_tlast`` closes a tile early, and the 256th cell closes it in any case. Cells fill one bank while the lanes search the other. Each bank has four single-port SRAMs, one each for received vectors, channel matrices, core priors and enhanced priors, all written at the cell's position in the tile.

================== ===== =================== ================================
SRAM               count macro               word
================== ===== =================== ================================
received vectors   2     fakeram_256x64      ``{index, y2q, y2i, y1q, y1i}``
channel matrices   2     fakeram_256x64      ``{16'h0, r12i, r12r, r22, r11}``
core priors        2     fakeram_256x64      ``{index, core priors}``
enhanced priors    2     fakeram_256x128     ``{40'h0, index, enhanced priors}``
================== ===== =================== ================================

Every macro input comes from a flip-flop and every output goes straight into one, because the Liberty view has 218 ps clock-to-output and a typical corner only. Figures that rest on that view are estimates.

Prior beat ``k`` of each layer belongs to cell ``k`` of its tile and is accepted only after cell ``k`` has been accepted. Every cell takes one beat on each prior stream. A tile is complete when it is closed and both prior layers hold as many beats as it has cells. Complete tiles are searched in the order in which they were filled. The dispatcher reads the cells of the searching tile in order, one read of all four macros per cell. A tile's four banks are released as soon as its last cell has been read into a lane context, because the context carries the priors and index on to the LLR unit. The next tile's cells can be dispatched immediately, so lanes do not drain between tiles.

A bank state is ``free``, ``filling``, ``closed`` (waiting for priors), ``ready`` or ``searching``. Cells fill the banks alternately. How the cell input stalls when both banks are busy is given in the LDM demapper interface, Cell input.

Search lanes
------------

Each lane holds six cells, one in each slot, and issues one node per cycle from a ready slot. A slot is ready again exactly six cycles after its own last issue in every case, once the results of that issue are back, (child, sibling, backtrack, end of a leaf burst, end of a cell and start of the next), so six slots keep a lane issuing every cycle. A leaf burst holds the issue port until it stops. Ready slots are otherwise served in round-robin order. The order of service never changes a cell's result.

===== =====================================================================
stage work
===== =====================================================================
0     pick a ready slot from registered readiness, its prepared child index, level value and label, snapshot of the slot's registers
1     product of the diagonal entry and the level value, prior penalty, radius masks
2     residual against the target, first half of the radius maxima
3     square (first half), second half of the radius maxima
4     square (second half), drop eight LSBs, add parent metric and penalty, saturate
5     stop and skip tests, or the 21-register update for a leaf
===== =====================================================================

The interference terms of levels 2 and 3 and the centre and first child of the next level are computed from the child's symbol alongside stages 1 to 4, so a surviving child's children can issue in its slot's next turn. Stage 5 also looks up the level value and label of the slot's next child and keeps them in the slot, and each slot's readiness is registered a cycle ahead, so stage 0 is a pick from flip-flops and a six-way select. The operands of a slot are selected one stage ahead of the arithmetic that uses them. Stage 5 updates the 21 metric registers of the slot in one cycle, so each leaf compares against the registers as the previous leaf left them. A node's snapshot is the slot's registers as stage 5 left them in the cycle before its issue. A leaf flagged at stage 5 stops the burst in the next cycle.

When a cell ends, its 21 metrics, found flags, ML bits, priors and index are copied to the LLR unit and the slot starts its next cell at once, clearing ``mlfound``, ``mlbits`` and the found flags. When the LLR unit cannot take the result, the slot waits.

Each slot's context, search state and metric registers are clock-gated by slot activity.

LLR unit
--------

``llr_unit`` takes finished cells from the lanes, serving them in turn when more than one offers, computes the LLRs of both layers and places them in two output queues, one per stream. A result is taken only when both queues have room, so each stream can be stalled alone until its queue fills. A finished cell is overtaken by at most one result of each other lane, and LLR beats carry the cell index, so the order across cells is free.

Configuration
-------------

The ring node holds staging registers for the four level tables, the injection gain, the node budget, the LLR scale and the modulation of both layers. A write to the commit register copies the staging registers into a committed set inside the ring domain and raises a request, when no handshake is in progress. Otherwise the commit is held pending, staging writes are ignored while it is pending, and the copy and request follow as soon as the handshake is idle. The status register shows the pending commit and the handshake.

Request (ring domain) and acknowledge (core domain) form a four-phase level handshake through ``sync_cell`` synchronizers:

1. The ring raises ``request``. The committed set never changes while ``request`` or the synchronized acknowledge is high.
2. The core sees the request. If it is configured, it waits for the next tile boundary, stops dispatching and waits until no cell is in a lane or in the LLR unit. When no tile is being dispatched the boundary is immediate. If it is not configured, it goes ahead at once.
3. The core copies the committed set, and keeps the copy only if the synchronized request stays high through the 48 core cycles that follow. Otherwise it discards the copy and waits for the next request.
4. The core rebuilds the superposed tables, takes the new configuration into use, clears the sticky index-mismatch bits, marks itself configured and raises ``acknowledge``.
5. The ring sees the acknowledge and drops ``request``. The core sees the request low and drops ``acknowledge``.

The 48-cycle window covers a ring reset that begins before the copy. Its first stage may miss one ``ring_clk`` edge, the node clears the request at the third stage, so within 50 ns, and the core's synchronizer adds up to three core cycles. A copy kept across a ring reset therefore holds the set from before it, and after any overlap of both resets the core's 48-cycle wait places its first copy after the request has cleared, so the reset configuration is loaded.

The core signals that it is not configured on a level, which the ring synchronizes. Whenever the handshake is idle and the core is not configured, the ring raises the request again with its committed set. So after a core reset the core reloads the same configuration by the same handshake, and after power-up it loads the reset values. The core side ignores the request for 48 ``core_clk`` cycles after a core reset, so that it never samples a request register that the ring's reset has not yet cleared.

Clocks, resets and modes
------------------------

========== ============= =========================================
clock      frequency     use
========== ============= =========================================
core_clk   995.328 MHz   everything but the ring node
ring_clk   100 MHz       ``ring_node`` and the ring side of ``config_sync``
========== ============= =========================================

The clocks are asynchronous. The committed configuration is a qualified crossing (held steady while the request is high) and the status bits are single-bit levels through synchronizers.

Resets
~~~~~~

Both resets are active low and are synchronized on assertion as well as release by a three-stage ``reset_sync``, because no flip-flop has an asynchronous reset. Nothing but the second stage reads the first. The ``tready`` and ``tvalid`` registers (and ``ring_out_valid``) take their reset from the second stage and all other logic from the third, so no port accepts or offers a transfer in any cycle in which the logic behind it is in reset.

============ =================================================================================
reset        effect
============ =================================================================================
core alone   clears tiles, lanes, the LLR unit and its queues, the configured flag, the acknowledge and the sticky status bits. SRAM contents are kept but no longer referenced. The core dispatches nothing until its configuration is loaded again, which the ring does by the normal handshake. After a core reset the prior ingress discards prior beats until one carries the index of the first cell accepted since the reset, and that beat is prior beat 0.
ring alone   returns the staging registers, the committed set, the request and the pending flag to their reset values and loses any ring frame in flight. The core keeps running on its copy. No request is raised until the synchronized acknowledge is low.
both         the block starts as after power-up and loads the reset configuration.
============ =================================================================================

Minimum length. A reset input is sampled by the first stage on every edge of its own clock and may go metastable on one edge, so it must stay low over at least two rising edges. All logic of a domain clears in one edge of the third stage, and the other domain needs no pulse (it sees the not-configured level, or a dropped request line, which stays). The minimum is therefore three cycles of the reset's own clock: 3.02 ns for ``core_rst_n`` and 30 ns for ``ring_rst_n``. The resets may overlap in any way, and any overlap loads the reset configuration (see the 48-cycle window under Configuration).

Modes, scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ============= =========== ==========
mode   case          core_clk    ring_clk
====== ============= =========== ==========
func   scan_en = 0   1.004694 ns 10 ns
shift  scan_en = 1   10 ns       10 ns
====== ============= =========== ==========

Every flip-flop has a synchronous reset or none, since the kit's scan flops have no asynchronous reset. In shift mode the scan multiplexer bypasses the reset logic. Clock gates are ``clock_gate`` wrappers on the kit's ICG cell with ``scan_en`` on the test pin, and synthesis adds gates on the same cell for other enabled registers. Scan flops are swapped in after synthesis and stitched by location after global placement: 15 chains on ``core_clk`` and one on ``ring_clk``, none ending on a synchronizer's first stage.

Derived sizes and margins
-------------------------

Stage budget. The period is 1004.7 ps. At SS with 30 ps setup uncertainty, 5% OCV on clock and data, about 60 ps clock-to-output and 25 ps setup, a stage has about 800 ps of logic. A 12 by 12 multiplier or a 14-bit square fits one stage only with delay-oriented mapping and LVT or SLVT cells, so the square is split over stages 3 and 4.

Port budgets. Input ports have 1004.7 - 400 - 30 - 50 (derate and setup) = about 525 ps inside the block for the cell input and 425 ps for the priors. LLR outputs have about 500 ps. Each port is one flip-flop and a buffer from its pin.

Cell count and lane count. The first synthesis of the full RTL with ``LANES = 2`` gave 135,557 cells (run synth-1 in the run table). After the lane's timing changes the synthesis of run synth-2 gives 136,702 cells, of which 22,835 are flip-flops, 172 are clock gates and 25,194 are buffers and inverters, with 17,898 um2 of standard cells. Each search lane is about 52,000 cells and 8,350 flip-flops: six slots of 21 metric registers, a 264-bit context and about 270 bits of search state each, the result register, and the update, radius and multiplier logic. The plan's 48,000 placed cells assumed about 4,000 flip-flops and 15,000 gates a lane. Placement with setup repair (run repair-2) holds 135,223 standard cells without taps, and hold buffers will add some thousands, so the placed count will be about 140,000, and ``LANES = 3`` would add another 52,000 cells. ``LANES = 2``, the low end of the accepted range, is therefore the setting nearest the plan, and the planned size of the block is corrected to about 140,000 placed standard cells. The locked synthesis ceiling (1.5 times 96,000 logic cells) still holds. The layout of the RTL after the freeze (layout run 7, 140,526 synthesized cells) holds 154,603 placed standard cells after its ECO stage: 138,551 after placement and its setup repair, 13,377 more from the clock trees and their hold repair, 2,612 from the repairs on global-route parasitics and 63 from the ECO. The planned size is therefore corrected again, to about 155,000 placed standard cells.

Area and outline. The starting utilization of 54% is the synthesized cell area before the scan swap plus the macros' 7,022 um2, over the core area. With the 17,898 um2 of run synth-2 the area is 46,149 um2, which whole rows of 0.27 um and whole sites of 0.054 um at 1.2:1 round up to a core of 235.548 x 196.290 um (46,236 um2, starting utilization 53.9%) inside a die of 237.708 x 198.450 um (47,173 um2) with a 1.08 um margin. This outline is fixed in the floorplan script from that measured synthesis area; a later synthesis changes the measured starting utilization, which the size check reads, and not the outline.

Insertion and skew. ``core_clk`` enters at the middle of the north edge. Insertion is at most 350 ps at SS and skew at most 80 ps over every sink, the eight SRAM clock pins included, and every port register is within 40 ps of the mean arrival at SS and FF.

Clock tree structure. A BUFx16f beside the ``core_clk`` pin drives the tree. Every clock gate is copied once for each leaf cluster of at most 20 of its registers within a 40 um half perimeter, and the copies share the gate's clock, enable and test pins, so the gated clock is the same in every mode. Ungated registers, the port strips among them, get one leaf buffer for each such cluster, and each SRAM clock pin gets a buffer of its own beside the macro, because its 25 fF would slow any shared leaf. The tree builder stops at these leaf drivers, so every register sits one leaf driver below a tree of equal depth. Gates and leaf buffers are SLVT.

IR drop. Static drop must stay within 3% of the supply on each rail, with 1.5 mW for each 256x64 macro and 2.5 mW for each 256x128 macro.

RTL freeze
----------

The RTL was frozen at commit ``def2972``. The changes after it are listed below, each with its reason, and layout run 16 (SIGNOFF PASS, signoff-10) is built from the RTL with all of them. The full sign-off runs signoff-1 and signoff-2 called for no RTL change: their crossing misses came from the sign-off configuration, and the routing, port-buffer, slew, setup and hold misses from the floorplan, the flow and its synthesis script. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the outline stays as fixed under Area and outline.

After the freeze, the core side of the configuration handshake ignores the request for 48 ``core_clk`` cycles after a core reset (``wake_count`` and ``awake`` in ``config_sync``). The reason is the four-state run of ``scripts/xprop_check.py`` with both resets at their minimum length from power-up. The core left reset about 6 ns after power-up and sampled the ring's request register, which has no defined value until the ring's third reset stage clears it at about 35 ns. The handshake state, ``configured`` and ``acknowledge`` then stayed unknown to the end of the run, and every status read over the ring returned unknown bits (``00000000000xxx0x`` on the netlist of signoff-2), while the control outputs stayed known. The run with both resets held for 100 ns read 0x0010. At power-up the ring's reset clears the request within 50 ns and the request synchronizer adds up to three cycles, and the core now looks at the request no earlier than about 54 ns, so it sees a defined value. In silicon the 48-cycle window already discarded a copy taken before the ring's reset, so the function is unchanged, and a core reset alone reloads its configuration 48 cycles later. After the change the RTL and its synthesized netlist read 0x0010 in both runs. The resets run of the testbench now powers up with both resets at their minimum length, and it passes from zeros, from all ones and from random starts.

Synthesis of the changed RTL with the flow of synth-3 gives 138,556 cells and 24,986 um2 against 139,252 cells and 25,028 um2, with seven more flip-flops (22,842). Timed alone at SS as in synth-3, the worst path has 166.1 ps of slack against 187.2 ps, the worst from a ``stage5_select`` register 330.3 ps against 331.7 ps, and 1,409 endpoints are under 260 ps against 1,725. Most of the difference is not the added logic but a different ABC mapping of the whole design, which moves with any edit. Three forms of the change that differ only in how the RTL is written gave between 1,409 and 4,890 endpoints under 260 ps, and the form kept here is the one with 1,409. The assertion flags below change no logic, and alone they gave 137,994 or 138,669 cells, depending on their form.

The immediate assertions are checked only after their unit has seen its reset. Each unit with assertions holds a flag (``reset_seen``) that an initial statement clears and the unit's synchronized reset sets. The reason is a Verilator run of the testbench from all ones (``+verilator+rand+reset+1``), in which the assertion in ``cell_ingress`` fired at 1 ns, because the reset synchronizer starts out of reset. A random start (``+verilator+rand+reset+2``, seed 2) did the same. With the flag both runs pass, and a violation forced in ``cell_ingress`` 200 ns after reset still stops the run. Synthesis reads the RTL without its assertions, so the flag drives nothing and is removed with no change of logic.

The slot select is replicated by commit ``52ba268``, for the reason given by run synth-4 in the run table. Mapping the metric update on its own addressed one half of the setup miss of signoff-2. The other half lies on paths from the slot select of stage 5, which drove every operand bit of a slot's metric registers through one buffer tree of about 380 loads. The select is now registered once for the ML metric, once for each of the 20 minima, and once for the ML bits, the ML found flag and the slot control, so no select register drives more than 25 loads. The copies are equal by construction and carry a keep attribute, because synthesis would otherwise merge them. The change adds 252 flip-flops and 24.5 um2 of cells, and the outline stays as fixed.

The ML metric and the minima of each slot have a clock gate of their own (``metric_gate``), for the reason given by run synth-5 in the run table. Synthesis had gated them behind the slot gate on their register enable, which passes the stop and skip compares of stage 5, and the placement stage moves such a gate onto the root clock and copies it to every cluster of the slot's registers, so its enable missed setup after placement (place-4). Whether a leaf ends its cell needs no compare, so the new gate opens exactly on the leaf updates, decoded from flip-flops, and its registers are written with no enable. Every register holds the same value in every cycle as before. The context and search state registers behind the slot gate and the result register keep enables that pass the compares, because the end of a cell at an inner node is decided by them.

The stop and skip tests of stage 5 and the end-of-cell decision that follows from them are a module of their own (``search_lane_tests``), and the context registers of each slot have a clock gate of their own (``context_gate``), for the reason given by run synth-6 in the run table. After synth-5 the worst endpoints of place-5 were the enables of the context gates, 170.9 ps short: the skip compare had become a ripple chain of 290 ps inside the whole design, and the enable that synthesis gave the context behind the slot gate was ANDed with the slot gate's enable by the placement stage on its way to the gate copies. The new module is mapped on its own, as the metric update is, and holds the same expressions; an assertion checks its decision against the next node that stage 5 selects. The context is written on a load alone, which always comes with the slot gate open, so its own gate opens on the load and its registers are written with no enable. Every register holds the same value in every cycle as before.

The result valid register of each search lane is copied for the output unit's lane select (``valid_copy`` in ``search_lane``, ``result_group`` in ``llr_unit``), for the reason given by layout run 9 in the run table. Its worst setup paths after the tree (cts-9, +26.8 ps), at global route (grt-9, +10.4 ps, the worst endpoint but two) and on the ECO stage's extraction (eco-9, +2.0 ps at ``llr_output.rounded[88]``) start at a lane's ``result_valid``, which selects that lane's operands for every bit of the output unit's subtractors: about 500 loads through a tree of five buffers, 250 ps from the register's clock to the first multiplexer gate at SS. The register is now copied 21 times in each lane, once for the operands of each of the 20 hypothesis bits (about 40 loads each) and once for the index, found and ML bits, so that no register drives the whole multiplexer. Each copy is a register of its own with a keep attribute, because synthesis merged the bits of a single copy vector into one register; an assertion in the search lane checks that every copy equals the valid register, and the lane arbitration and the handshake still use the valid register itself. The change adds 40 flip-flops, and synthesis gives 136,568 cells and 24,915 um2 against 136,155 cells and 24,829 um2 (macros included); the outline stays as fixed.

The output unit serves the lanes in turn (``served`` in ``llr_unit`` and ``group_served`` in each ``result_group``), for the reason given by the bench run ``test=order``. With a fixed priority for lane 0 and both LLR streams ready in one cycle in 150, lane 0 finished its next cell before the queues had room again, so a finished result of lane 1 waited to the end of the stream and a cell left after 183 cells accepted after it. Each select now starts from the lane after the one served last. The last lane served is held once for the lane select and once in every operand group, each copy with a keep attribute, so that every select still comes from registers and no register drives the whole multiplexer. An assertion checks that every copy and group select equal the lane select's. The change adds 44 flip-flops, and synthesis gives 136,865 cells against 136,560 in layout run 12; the outline stays as fixed.
