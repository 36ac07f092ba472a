LDM demapper release 1.0
========================

Release 1.0 hands ``ldm_demapper`` to chip integration: the RTL, constraints, flow scripts, sign-off configuration and documents of the release commit, and the layout and hand-off views that ``make signoff`` and ``make handoff`` build from them. The views are build outputs and are not committed; the section Rebuilding the views says how to make them.

Commit and run
--------------

Release 1.0 is the commit that adds these notes, tagged ``release-1.0``. It changes no build input of commit ``ca1a3d5``: only documents and run records differ.

The release run is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``ca1a3d5`` with ``build`` linked to an empty folder, on a machine of 15 cores and 47 GB of memory with no swap file before it started. It ran from 11:53:47 UTC on 26 December 2026 to 17:07:54 UTC without a stop, 5 h 14 min against the 6.5 hours allowed: the flow stages from synthesis to GDS took 4 h 11 min at 14 threads, the ``signoff`` command 54 min, and the project's own checks 10 min. Beside the ``signoff`` command, ``make handoff HANDOFF_STAGE=`` wrote and checked the hand-off views from the final database in 7 min 8 s. The run records are layout run 8 and signoff-5 (run record Layout run 8). The flow repeats exactly at its thread counts: every stage summary equals layout run 7's, and so does the final DEF.

Verdict
-------

``signoff`` gives SIGNOFF PASS with the release bars on the release run's layout: all 28 checks passed, none is open, and ``signoff/pending`` is empty. Its lock check gave N/A, because the locked files that it compares with cannot be reached from the fresh clone's folder; at the same commit in the project's working folder ``signoff run --only lock`` passed. The project's own checks that the make runs after it pass for scan flush, four-state reset and port insertion, and fail for the clock tree (skew) and the size (starting utilization), so ``make signoff`` ends with an error and the block does not meet every target of the LDM demapper specification.

============================================ ============================== =============================
target (specification)                       release run                    judged by
============================================ ============================== =============================
setup at SS, 995.328 MHz, OCV 5%             +9.8 ps func, +73.4 ps shift   ``signoff`` (slack)
hold at SS and FF                            +2.2 ps at FF, +23.8 ps at SS  ``signoff`` (slack)
slew, capacitance, port buffers              no item over its limit          ``signoff`` (electrical)
routing, DRC, LVS                            no marker in its sample, see   ``signoff``
                                             Open in 1.0
static IR drop, at most 3% per rail          1.25% (8.75 mV)                ``signoff`` (ir)
power from the sustained workload            63.88 mW at TT (estimate)      ``signoff`` (power)
sustained throughput, at most 50 cycles      49.86 cycles per cell          ``signoff`` (bench)
``core_clk`` insertion, at most 350 ps at SS 315.4 ps                       clock tree check
``core_clk`` skew, at most 80 ps at SS       84.5 ps, not met               clock tree check
port registers within 40 ps of the mean      26.8 ps                        port insertion check
starting utilization 54% within 0.5 points   54.6%, not met                 size check
SLVT share, at most 35%                      12.2%                          size check
placed cells, about 155,000 within 10%       154,603                        size check
full scan, 15 + 1 chains                     16 chains flushed              scan flush check
control outputs known after reset            all known, status 0x0010       four-state reset check
============================================ ============================== =============================

The power and every path to or from an SRAM are estimates, because the SRAM models have one typical view and no layout (LDM demapper integration notes, Estimates from the SRAM models).

Contents
--------

============================ =====================================================================================
part                         where
============================ =====================================================================================
RTL, ``LANES = 2``           ``rtl/``, one module per file; the RTL of the freeze and the four later changes that the specification lists under RTL freeze
constraints                  ``constraints/func.sdc`` and ``constraints/shift.sdc``, one per mode, every exception with its reason
flow                         ``flow/``: synthesis, floorplan, global placement with scan stitching, placement, setup repair, clock trees, global and detailed routing, the post-route ECO stage, final database, extraction and GDS
sign-off configuration       ``signoff/ldm_demapper.toml``, the locked limits and the empty list of open items ``signoff/pending``
own checks                   ``scripts/``: scan flush, four-state reset, clock tree, port insertion, size, floorplan and hand-off checks, with their bad inputs in ``tests/cases/``
testbench and model          ``tb/``, ``model/`` and the vector cases in ``tests/cases/``
documents                    specification, interface, integration notes, design review and these notes in ``doc/``; run records in ``runs/``
hand-off views (built)       ``build/handoff/``: GDS, LEF abstract, Liberty at SS and FF, netlists with and without physical cells, SPEF at SS and FF, SDC per mode and the clock insertion report (LDM demapper integration notes, Hand-off views)
============================ =====================================================================================

Closed and open
---------------

Closed in 1.0:

* the function: bit-exact model, full-size RTL with ``LANES = 2`` and all eight SRAMs, the self-checking testbench bit-exact in all ten runs, coverage and mutant bars met (``signoff`` bench, coverage and mutants);
* timing in both modes at every corner on the extracted layout, electrical limits, routing, LVS, IR drop and power, with every exception written down (signoff-5); DRC only in the windows that the command read, see below;
* scan, reset from power-up and the port register window (own checks on the release layout);
* the hand-off views and their check, and the integration notes from the release run.

Open in 1.0, with their figures from the release run:

* The release GDS breaks the kit's metal rules where ``signoff`` did not look: its drc reads a sample of 10 um windows of a die this large, and its deck does not measure every gap at a short edge. The ``core_clk`` pin is an M5 box 48 nm wide, an even multiple of the 24 nm minimum width, which rule M5.W.3 forbids, at (118.860, 198.450) um; the flow of the release commit draws it so. By the same flow, router and supply via stacks, the release layout has gaps of about 21 nm beside the 28 and 34 nm sides of the stacks' M3 pads, where the kit's M1-M3 rules ask for 25 to 31 nm, gaps of 18 to 20 nm at the M1 pads of the router's vias that stick out of cell pins, and wire ends on adjacent tracks of M4 to M6 closer than the manual's 40 and 44 nm; these were found in the flow's small example design or in the layout of a later commit, and were not measured on the release GDS. Later commits draw the pin 24 nm wide, keep the router 31 nm off the M3 pads, measure these rules over the whole die (``make check-metal-rules``) and, from 5cd9339, give the router rules for the M1 pads and the M4 to M7 wire ends; the release layout has not been rebuilt with them.
* ``core_clk`` skew 84.5 ps at SS against 80 ps. Three write data registers of one SRAM wrapper are clocked 12.5 ps before any other sink; without them the skew is 72.1 ps. They are not port registers, so the integrator's budgets do not change.
* Starting utilization 54.6% against 54% within 0.5 points, in the outline fixed at RTL freeze; it has no effect on the views.
* Detailed routing needs about 48 GB (47.8 GB in the release run), against the 40 GB aimed at; the route stage adds a swap file where the machine has less than 56 GB of memory and swap.
* Finding O1 of the LDM demapper design review: the stream 2 I bits leave at full scale in 99.7 to 99.9% of cells with the node budget of 100 (integration notes, Full-scale LLRs on stream 2).
* Three mutants survive in ``signoff`` (mutants passes its bars); each is read as invisible at the ports in the run record of the bench mutants.
* The Liberty models carry no OCV derate (up to 28.5 ps optimistic at SS) and one clock-to-output table for early and late analysis; the FF SPEF equals the SS one, because the kit's extraction rules have one corner.
* Power counts each SRAM twice (typical view and specification figure), so 63.88 mW is an upper estimate.

Rebuilding the views
--------------------

Every view is rebuilt from a clean checkout of the release commit on a machine with the tools that the README lists, 15 cores and 48 GB of memory:

1. Link ``build`` to an empty folder with about 20 GB free (the build folder of the release run held 8.2 GB after its hand-off views), for example ``ln -s /var/cache/ldm_build build``.
2. ``make signoff SIGNOFF_ARGS=--release`` runs the flow from synthesis to GDS into ``build/flow``, the ``signoff`` command with the release bars, and the own checks. The route and ECO stages first run ``flow/swap.sh``, which adds a swap file under ``/var/cache`` where memory and swap together hold less than 56 GB; this needs root. The flow repeats exactly at its thread counts of 14, so the layout equals the release run's.
3. ``make handoff HANDOFF_STAGE=`` writes the hand-off views from ``build/flow/final.odb`` into ``build/handoff`` and checks them (``make check-handoff``); ``make check-handoff-rejects`` shows the check rejecting its bad views.
4. ``make layout-picture`` draws the layout picture of the README from the GDS.

``make handoff`` without ``HANDOFF_STAGE=`` brings ``make gds`` up to date first, which on an empty build folder runs the whole flow without the sign-off run.
