LDM demapper design review
==========================

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it by reading and reasoning. A second review of the plan later added the cases R1 to R5. Every finding that held is listed below with its severity, the fix now in the specification, or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``).

Ordinary operation
------------------

==== ========================================================== ======== ============================================================== ==========================================
case failing case                                               severity fix                                                            covered by
==== ========================================================== ======== ============================================================== ==========================================
O1   With an unbounded radius a budget of 100 is spent in the    serious  For pruning only, each minimum is clipped where its LLR is      model study in runs (full-scale share
     first leaf bursts, so stream 2 bits never get a counter             sure to saturate (specification, Radius). Still open: the       per bit, with and without the clip);
     hypothesis and leave at full scale.                                 model study shows that the clip alone leaves the stream 2 I     bench runs on the model's vectors
                                                                         bits at full scale in 99.7 to 99.9% of cells (100% without
                                                                         it). Each leaf burst issues at least six leaves before its
                                                                         first stop can take effect, so the search rarely returns
                                                                         above level 2. A change of the search order or budget is an
                                                                         architecture change and needs its own review.
O2   A leaf burst learns of its stop five leaves late, so model           Every issued leaf counts against the budget and updates the    bench runs at budget-limited cells;
     and RTL can end the budget on different nodes.                      registers. Leaf n issues only if no leaf six or more places     ``test=workload`` at the budget
                                                                         before it was flagged (specification, Search order).
O3   Banks held until the last LLR leaves fall behind the rated moderate A tile's banks are released when its last cell is read into a   ``test=workload`` with sources at exactly
     input.                                                              lane context.                                                   the rated rate
==== ========================================================== ======== ============================================================== ==========================================

Limits, errors and mode changes
-------------------------------

==== ========================================================== ======== ============================================================== ==========================================
case failing case                                               severity fix                                                            covered by
==== ========================================================== ======== ============================================================== ==========================================
L1   A ring reset alone puts toggle handshakes out of step, and  serious  Four-phase level handshake. The committed set holds still       ``test=ring_reset`` (a ring reset in each
     the core later copies the ring's reset values.                      while request or acknowledge is high, and the core keeps a      ring cycle of a commit)
                                                                         copy only if the request is still high 48 core cycles later.
L2   After a core reset the reload crosses with no handshake    serious  The core signals "not configured" on a level and the ring      ``test=core_reset``
     and mixes configurations.                                           raises the request again with its committed set.
L3   Priors that run ahead of their cells are filed into the     serious  Prior beat k is accepted only after cell k of its tile. After   ``test=partial``, ``test=core_reset``
     wrong tile.                                                         a core reset, beats are discarded until the index of the
                                                                         first accepted cell.
L4   An asynchronous reset assertion lets a beat be accepted     serious  Both resets are synchronized on assertion and release. The      ``test=resets``
     during reset.                                                       port handshake registers take the reset one stage earlier.
L5   With a budget of 3 no leaf is reached, and a saturated      serious  Budget clamped to 4 .. 50 x LANES. ML bits and found flags     ``test=budget`` (budgets 0, 3, 4, 100
     minimum reads as missing.                                           cleared at cell start, and each minimum has a found flag.       and the saturated case)
==== ========================================================== ======== ============================================================== ==========================================

Budgets
-------

==== ========================================================== ======== ============================================================== ==========================================
case failing case                                               severity fix                                                            covered by
==== ========================================================== ======== ============================================================== ==========================================
B1   The locked cell figure is twice the planned size.          moderate None. The locked figure is a ceiling for synthesis results.    synthesis and placed-cell counts at each
                                                                         The first synthesis gave 135,557 cells with ``LANES = 2``,     flow run (size check in sign-off)
                                                                         so the planned size is corrected to about 155,000 placed
                                                                         cells (specification, Derived sizes), still under the
                                                                         ceiling of 1.5 times 96,000 logic cells.
B2   The prior macros did not fit under the lane band.           serious  Six 256x64 macros in two columns at the west edge and the      floorplan check in CI and the placed
                                                                         256x128 pair in the south-east corner.                         layout picture
B3   The first outline estimate was 9 to 17% small.             moderate Outline derived from the flip-flop count and fixed from the    outline computed from measured synthesis
                                                                         measured synthesis area at RTL freeze.                         area
B4   The skew budget missed the port-register window.           moderate Port registers within 40 ps of the mean at SS and FF, and      insertion report at both corners (after
                                                                         ungated leaves built to the gated depth.                       the clock tree)
B5   An LVT tree with a gate level leaves no margin at 350 ps.  moderate SLVT clock buffers and gates, and each slot's gate drives its  insertion check at SS (after the clock
                                                                         own leaf cluster.                                              tree)
==== ========================================================== ======== ============================================================== ==========================================

Second review
-------------

==== ========================================================== ======== ============================================================== ==========================================
case failing case                                               severity fix                                                            covered by
==== ========================================================== ======== ============================================================== ==========================================
R1   Port registers reset from the first synchronizer stage can serious  Three-stage reset synchronizer. Port registers take the        ``test=resets`` (no beat moves while the
     read it while it is metastable, so a beat can be accepted           second stage, all other logic the third, and nothing but the    logic is in reset); the crossing check
     that the logic behind the port discards.                            second stage reads the first.                                   on the final netlist
R2   The LLR formula gave the same sign for ML bit 0 and 1.      serious  LLR = s x (minimum - ML metric) - prior, with s = +1 when the  ``test=sign`` (sign check on the
                                                                         ML bit is 0, then rounded and saturated.                       model's vectors)
R3   A configuration change could alter LLRs of cells still      serious  The drain before a configuration load also waits for the LLR   ``test=config_change`` (commit while the LLR
     waiting in the LLR unit.                                            unit to be empty.                                              outputs are stalled)
R4   A second commit while one is pending had no defined         serious  A pending flag, staging writes ignored while pending, and a    ``test=config_change`` (second commit while
     outcome.                                                            busy bit in the status register.                               pending)
R5   Two tile release rules disagreed, and the table's rule     moderate The banks are released when the tile's last cell is read into  ``test=workload`` at one cell every 50
     misses 50 cycles per cell.                                          a lane context.                                                cycles
==== ========================================================== ======== ============================================================== ==========================================

Later findings
--------------

==== ========================================================== ======== ============================================================== ==========================================
case failing case                                               severity fix                                                            covered by
==== ========================================================== ======== ============================================================== ==========================================
F1   With both resets overlapping, the ring node can see the     serious  The core keeps a copy only if the synchronized request stays   ``test=resets`` (both resets in either
     core not configured in the ring cycles before its own               high for 48 core cycles, which covers the ring reset's path    order, swept over the overlap)
     reset takes effect, raise the request with its old                  through its synchronizer (specification, Configuration).
     committed set, and have it kept by the core.
F2   Each search lane has about 52,000 cells, 8,350 flip-flops  moderate None in the design. The planned size is corrected to about     synthesis and placed-cell counts in the
     against the plan's 15,000 gates and 4,000 flip-flops.               155,000 placed cells (specification, Derived sizes).           run table
==== ========================================================== ======== ============================================================== ==========================================
