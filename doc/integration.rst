LDM demapper integration notes
==============================

``ldm_demapper`` is one flat ASAP7 hard macro with one instance on the chip, between the MIMO preprocessing block and the per-layer bit deinterleavers. It takes cells on the west edge and priors on the south edge, and sends LLRs on the east edge. Clocks, resets, the register ring and scan enter on the north edge.

These notes belong to release 1.0 (LDM demapper release notes). Unless a figure names another run, it comes from the release run: ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit ``ca1a3d5`` in an empty build folder (layout run 8 and its sign-off run signoff-5), the project's own checks that the make ran on that layout, and ``make handoff HANDOFF_STAGE=`` on its final database. The sign-off run gives SIGNOFF PASS with the release bars: setup and hold are met in both modes at every corner on the extracted layout (setup +9.8 ps at SS, hold +2.2 ps at FF), with no pin over the slew limit, a buffer on every port and no router violation. Two targets of the specification that the ``signoff`` command does not measure are missed on this layout, as the project's own checks show: the ``core_clk`` skew, 84.5 ps at SS against 80 ps (see Clock entry and insertion), and the starting utilization, 54.6% against 54%, which does not concern the integrator.

Outline and pins
----------------

The die is 237.708 x 198.450 um (47,173 um2) with its origin at the south-west corner, and the core is inset by 1.08 um on every side. The outline was fixed at RTL freeze from the synthesis of run synth-2 (LDM demapper specification, Derived sizes and margins). Signals are routed on M2 to M7, and M8 and M9 carry only the supply mesh. Top-level signals that cross the block can use M8 and M9 only in the gaps between the straps.

All ports are registered in a 10 um strip along their edge. Pins on the west and east edges are on M4, and pins on the north and south edges are on M5. The positions below are those of the LEF abstract of the release run, measured at the centre of each pin. The pin placer sets them within each edge, so they may change with the layout, and the LEF of the delivered layout is the reference.

====================================== ===== ===== ==== ==============================================================
interface                              edge  layer pins position along the edge (um from the south-west corner)
====================================== ===== ===== ==== ==============================================================
cell input (``s_cell_*``)              west  M4    115  ``tdata`` 65.8 to 108.8, ``tready`` 84.3, ``tvalid`` 85.2, ``tlast`` 87.5
core prior (``s_prior_core_*``)        south M5    66   ``tdata`` 10.0 to 17.6, ``tvalid`` 56.3, ``tready`` 59.9
enhanced prior (``s_prior_enh_*``)     south M5    90   ``tdata`` 10.4 to 227.6, ``tvalid`` 65.4, ``tready`` 65.9
core LLR (``m_llr_core_*``)            east  M4    82   ``tdata`` 10.2 to 28.6, ``tready`` 27.7, ``tvalid`` 104.1
enhanced LLR (``m_llr_enh_*``)         east  M4    114  ``tdata`` 10.0 to 28.5, ``tready`` 21.9, ``tvalid`` 132.0
``core_clk``                           north M5    1    118.86, the middle of the edge
``core_rst_n``                         north M5    1    51.0
register ring (``ring_*``)             north M5    36   104.4 to 136.8, ``ring_clk`` 150.4
scan (``scan_*``)                      north M5    33   ``scan_in`` 10.0 to 214.1, ``scan_out`` 28.6 to 227.6, ``scan_en`` 227.5
supply (``VDD``, ``VSS``)              die   M9    22   the M9 straps, see Power grid
====================================== ===== ===== ==== ==============================================================

Every data, control, scan and reset port meets a buffer first, so the drivers and loads of the top see the same cells at every pin (the port buffer item of the sign-off run's electrical check passes). Two kinds of input pass one gate after that buffer before their registers, as the LDM demapper interface explains under Ports.

Clock entry and insertion
-------------------------

``core_clk`` enters on M5 at the middle of the north edge, where a BUFx16f beside the pin drives the tree. ``ring_clk`` enters 26.5 um east of it and has a separate small tree in the north strip. Insertion counts from the pin. Port budgets count from the mean clock arrival at the registers of the block, and the port registers of the neighbours must be balanced to that mean at each corner. The insertion report lists each port register at SS and FF.

======================================================== ===================== ===================== ================
figure                                                   SS                    FF                    source
======================================================== ===================== ===================== ================
``core_clk`` insertion, latest sink (limit 350 ps at SS)  315.4 ps              217.5 ps              clock tree check
``core_clk`` skew, all sinks (limit 80 ps at SS)          84.5 ps (not met)     64.5 ps               clock tree check
``core_clk`` skew without three early sinks               72.1 ps               56.4 ps               clock tree check
``core_clk`` mean arrival at the registers                265.6 ps              176.6 ps              port insertion
``ring_clk`` mean arrival at the registers                109.5 ps              70.9 ps               port insertion
worst port register from the mean (limit 40 ps)           26.8 ps                                     port insertion
``core_clk`` port registers, mean and window              264.2 ps, 49.9 ps     181.4 ps, 40.8 ps     insertion report
``ring_clk`` port registers, mean and window              96.1 ps, 5.8 ps       65.0 ps, 5.0 ps       insertion report
======================================================== ===================== ===================== ================

The clock tree and port insertion checks (``make check-clock-tree``, ``make check-port-insertion``) ran on the routed layout of the release run with its extraction read for each corner, and count from the block's clock pin with the SDC's driver in front of it. The clock tree check takes the late arrival at every register and SRAM clock pin, and the port insertion check takes arrivals midway between the early and late arrival. The insertion report of the hand-off views (Insertion report below) counts from an ideal edge at the clock pin, as the Liberty models do, and takes the mean over the port registers alone, so its figures are a few picoseconds lower.

The skew misses the specification's 80 ps at SS. Three write data registers of the bank 1 enhanced-layer SRAM (``tiles.bank_memories[1].enh_memory.write_data_q[6]``, ``[18]`` and ``[33]``) are clocked at 230.8 ps, 12.5 ps before any other sink, because the copy of their SRAM's request gate that drives them has a light load and its clock input lies early on the tree. None of them is a port register, so the port budgets and the port register window are not affected. The latest sinks are the core LLR output registers on the east edge.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized on assertion and release by a three-stage synchronizer on the clock of its domain, because no flip-flop has an asynchronous reset. Both clocks must therefore run while a reset is applied. Outside a reset either clock may stop, and the configuration handshake resumes when it runs again.

================ ===================================== =====================================================================
reset            minimum length                        seen at the ports
================ ===================================== =====================================================================
``core_rst_n``   3 ``core_clk`` cycles (3.02 ns)        all ``tready`` and ``tvalid`` outputs low from the third ``core_clk`` edge after assertion (the fourth if the first stage misses it) to the third edge after release
``ring_rst_n``   3 ``ring_clk`` cycles (30 ns)          ``ring_out_valid`` low over the same edges of ``ring_clk``
================ ===================================== =====================================================================

No order is required. The resets may be applied alone or overlap in any way, and any overlap loads the reset configuration. At power-up both are asserted with both clocks running and can be released in either order, after which the block loads its reset configuration by itself.

A core reset alone loses the cells, priors and LLRs in flight. The core then reloads the ring's committed configuration through the normal handshake, with no action from software, and dispatches nothing until the reload is done. The prior inputs discard beats until one carries the index of the first cell accepted after the reset, and the decoders need not stop sending. A ring reset alone returns the ring registers to their reset values and leaves the core running on its copy.

After a core reset the core side of the handshake ignores the ring's request for 48 ``core_clk`` cycles, so that a power-up with both resets at their minimum length ends with the configuration known (LDM demapper specification, RTL freeze). The four-state reset check (``make check-xprop``) passes on the final netlist of the release run: with every flip-flop unknown at the start and both resets at their minimum length, every control output is known after reset and the status register reads 0x0010 over the ring.

Configuration ring
------------------

The block is one node of the register ring of the chip, at node address ``0x2a``. It takes 16-bit words on ``ring_in_valid`` and ``ring_in_data`` from the previous node and forwards every valid word on ``ring_out_valid`` and ``ring_out_data`` one ``ring_clk`` cycle later. A frame is a header word and a data word. Frames for other nodes pass unchanged. A write addressed to this node stores the data word and forwards it unchanged, and a read replaces the data word with the register's value. The frame format and the register map are in the LDM demapper interface, Register ring. Ring ports have 5 ns outside the block in each direction, counted from the mean ``ring_clk`` arrival.

The node pairs valid words in the order in which it forwards them, and the first word after a ring reset is a header. A ring reset of this node while frames are in flight therefore puts it out of step with the other nodes. The ring must be reset as a whole, or only while it is idle.

After reset the block runs with its reset configuration (16QAM core layer, 64QAM enhanced layer, node budget 100). To change it, software writes the staging registers, writes the commit register, and reads the status register until busy (bit 0) is clear and configured (bit 4) is set. Staging writes are ignored while a commit is pending, and a new set must wait until busy clears. The core takes the committed set at the next tile boundary, after the lanes and the LLR unit have drained, and no tile is processed under two configurations. The cell input keeps filling its free bank meanwhile.

Scan
----

The block has full scan with 16 chains. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by location after global placement. Their order changes with each layout and is given by the delivered netlist.

========================== ============ ================== ============
chains                     clock        flip-flops         output
========================== ============ ================== ============
0, 1, 3, 5, 7, 9, 11, 13   ``core_clk`` 1,484 each         not inverted
2, 4, 6, 8, 10, 12, 14     ``core_clk`` 1,485 each         inverted
15                         ``ring_clk`` 827                inverted
========================== ============ ================== ============

The lengths and inversions are those of the release run's final netlist, as the scan flush check traced them.

Shift mode is ``scan_en`` high with both clocks at 100 MHz or less, timed by the SDC of the shift mode with 5 ns outside the block on the scan and data ports. ``scan_en`` drives the test pin of the clock gates, which opens all of them in shift. The scan multiplexer bypasses the reset logic, and shifting needs no reset. In functional operation ``scan_en`` must be low, and the scan ports have 0.5 ns outside the block. In the release run all chains were shifted through in gate-level simulation of the final netlist (3,010 cycles at 10 ns, the project's scan flush check), and shift mode meets setup (+73.4 ps at SS) and hold at all corners in the sign-off run. The sign-off equivalence check compares the design with ``scan_en`` low only.

Power grid
----------

The supply mesh is made of pairs of VDD and VSS straps, 1.6 um wide with 0.4 um between the two straps of a pair, at a pitch of 21.6 um. Vias join M8 and M9 where straps of one net cross. Below them, M7 straps at the same pitch feed M6 and M5 straps at 5.4 um, which meet the M1 and M2 rails and the M4 rails of the SRAMs.

===== ============================ =================== =================== ============
layer straps                       VDD centres (um)    VSS centres (um)    per net
===== ============================ =================== =================== ============
M9    vertical, full die height    x = 8.48 + 21.6 k   x = 6.48 + 21.6 k   11 (k = 0 to 10)
M8    horizontal, full die width   y = 8.48 + 21.6 k   y = 6.48 + 21.6 k   9 (k = 0 to 8)
===== ============================ =================== =================== ============

The M9 straps are the supply pins of the block, and the top must connect its grid to each of them. Static IR drop in the sign-off run signoff-5 is 1.25% on VDD (8.75 mV of 0.70 V), at a clock leaf buffer at (30.2, 55.4) um, and 1.14% on VSS (8.01 mV), at a clock leaf buffer at (229.1, 52.4) um, against the limit of 3% on each rail for the block alone. The analysis holds each M9 strap at the ideal supply along its whole length and draws the power of the workload given below. The drop of the top up to the straps adds to these figures.

Power
-----

Power was computed by the sign-off run signoff-5 at TT in functional mode, with the activity of the sustained workload run of the testbench (one cell every 49.86 cycles over 91.8 us, 5,862 nJ). Glitch power is left out, because the activity comes from a simulation without cell delays.

=================================== ============
part                                power (mW)
=================================== ============
standard cells, clock network       8.83
standard cells, sequential          8.64
standard cells, combinational       9.94
SRAM macros (estimate)              36.48
total (estimate)                    63.88
=================================== ============

The SRAM figure is the sum of two placeholders. The typical SRAM view of the kit gives 22.48 mW (2.81 mW for each macro, whatever its size), and the sign-off run adds the 14.0 mW of the specification (1.5 mW for each 256x64 macro and 2.5 mW for each 256x128 macro). Each macro is therefore counted twice, and the total is an upper estimate.

Estimates from the SRAM models
------------------------------

The SRAM models of the kit have one typical Liberty view and no layout. These figures rest on them and are estimates:

* Timing of all paths to or from an SRAM, at SS and FF alike. Both SDCs derate the SRAMs by 10% instead of 5%.
* The SRAM power above, and the IR drop that draws it.
* DRC and LVS inside the macros, which sign-off takes as black boxes with their LEF pins.
* The SRAM clock pins in the insertion figures, which end at the macro pin.

Full-scale LLRs on stream 2
---------------------------

Finding O1 of the LDM demapper design review stays open. With the node budget of 100, the radius clip still leaves the stream 2 I bits at full scale in 99.7 to 99.9% of cells, and the stream 2 Q bits in 60.5 to 85.8%, against at most 43.8% for any stream 1 bit. These shares come from the model study of 6,000 cells at Es/N0 between 12 and 18 dB with zero priors and the reset configuration (run record Full-scale LLRs with and without the radius clip). The RTL matches the model bit for bit and sends the same values.

A bit for which no counter-hypothesis was found within the budget leaves at full scale with the sign of the ML decision: +127 for ML bit 0 and -128 for ML bit 1, with no prior subtracted. The decoder therefore receives the stream 2 I bits in nearly all cells, and the stream 2 Q bits in most, as hard decisions at the highest confidence. No port flag tells such a value from an LLR that saturated, and the decoder cannot discount it.

=========== ========================================= ==========================================
stream      core LLR entries                          enhanced LLR entries
=========== ========================================= ==========================================
stream 2 I  4 and 5 (``m_llr_core_tdata[47:32]``)     6 to 8 (``m_llr_enh_tdata[71:48]``)
stream 2 Q  6 and 7 (``m_llr_core_tdata[63:48]``)     9 to 11 (``m_llr_enh_tdata[95:72]``)
=========== ========================================= ==========================================

The study did not cover non-zero priors, other scales, budgets or modulations, and the error rate of the decoder with these LLRs has not been simulated. A change of the search order or budget is an architecture change that needs its own review.

Hand-off views
--------------

``make handoff`` writes the views for the top level into ``build/handoff`` from the final database of the flow (``final.odb``), its GDS and its extracted parasitics, and then runs ``make check-handoff`` on them. It first brings ``make gds`` up to date. Given ``HANDOFF_STAGE=`` (empty), it runs no flow stage and takes the database that ``FLOW_OUT`` already holds, which serves for a database copied from another build. The views are written in four OpenROAD sessions of four threads, two at a time, each holding up to 4.6 GB, and the whole target took 7 min 8 s (beside the sign-off command) on the layout of the release run.

The figures in this section come from ``make handoff HANDOFF_STAGE=`` on the final database of the release run, after its ``make signoff``.

===================================================== =========================================================================
file                                                  content
===================================================== =========================================================================
``ldm_demapper.gds``                                  the GDS that sign-off judges, copied from the flow
``ldm_demapper.lef``                                  abstract with the pins, M1 to M7 obstructed and the supplies on M8 and M9
``ldm_demapper_ss.lib``, ``ldm_demapper_ff.lib``      timing models at SS and FF
``ldm_demapper.v``                                    final netlist without tap, fill and decap cells
``ldm_demapper_physical.v``                           final netlist with them
``ldm_demapper_ss.spef``, ``ldm_demapper_ff.spef``    extracted parasitics, copied from the flow
``ldm_demapper_func.sdc``, ``ldm_demapper_shift.sdc`` constraints of each mode as the block was closed
``ldm_demapper_insertion.txt``                        clock arrival at every port register at SS and FF
===================================================== =========================================================================

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its own (``flow/handoff.tcl``) that loads only the libraries and the SPEF of its corner, because with both corners loaded the fast model takes the slow clock-to-output and hides hold at the top. Clocks are propagated. The session reads the functional SDC without its ``set_driving_cell`` and ``set_load`` lines. The tool counts an input's driving cell into every arc from that input, and it starts each output table from an arrival that already drives the SDC's load, so the top would count that load twice. The supply pins are written as ``pg_pin`` groups. The kit's extraction rules hold one corner, so the FF parasitics equal the SS ones and the two models differ only by their cell libraries.

Setup, hold and clock-to-output are counted from the model's clock pin with an ideal edge there. The models carry no OCV derate, since ``write_timing_model`` sets the derates aside, and an output has one clock-to-output table that serves the early and the late analysis alike. The top must therefore keep the margins below, which ``make check-handoff`` measured against the block's own timing.

==================================================== ======= =======
model against the block's own timing                 SS (ps) FF (ps)
==================================================== ======= =======
setup, hold and late clock-to-output, block with OCV 28.5    17.2
early clock-to-output, block without OCV             25.5    13.9
early clock-to-output, block with OCV                49.0    28.1
==================================================== ======= =======

Each figure is the largest amount by which a model is optimistic for the top. The early clock-to-output margins bear on hold at the registers that take the block's outputs.

Abstract, netlists and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, which obstructs every occupied layer up to M9 and gives ``VDD`` and ``VSS`` only their M9 straps and short M8 stubs at the edge. ``flow/handoff_views.tcl`` replaces its obstructions with the whole outline on M1 to M7 and gives each supply all its M8 and M9 straps as pin shapes, so the top can route on M8 and M9 between the straps. The pins stand on the edges that the interface specification gives (LDM demapper interface, Ports).

Each SDC is the mode's own constraint file with the clocks propagated and every exception and its comment kept. The budgets count from the mean clock arrival at the registers, which ``at_mean_arrival`` from the ``signoff`` command's SDC procedures finds when the file is read. The view names the register that it chose with both corners and the extracted parasitics loaded, so the view reads without those procedures.

Insertion report
~~~~~~~~~~~~~~~~

The report gives the ``core_clk`` or ``ring_clk`` arrival at every port register at SS and FF, one corner a session with its own SPEF. A port register takes or drives its port through buffers and inverters alone. For the ports that meet a gate first (``m_llr_*_tready``, ``ring_in_valid`` and ``ring_in_data``), the registers behind that gate are listed and marked. An arrival is midway between the early and late arrival of the rising edge with the OCV derates, counted from an ideal edge at the block's clock pin as in the models, so the top's clock driver comes on top of it. The window is the largest arrival less the smallest.

======== ====== ========= ========= ===========
clock    corner registers mean (ps) window (ps)
======== ====== ========= ========= ===========
core_clk SS     500       264.2     49.9
core_clk FF     500       181.4     40.8
ring_clk SS     37        96.1      5.8
ring_clk FF     37        65.0      5.0
======== ====== ========= ========= ===========

The report's own port registers give the mean, so it differs from the mean over all registers that the port insertion check (``make check-port-insertion``) takes, and that check also counts the SDC's driver at the clock pins.

Checks
~~~~~~

``make check-handoff`` (``scripts/check_handoff.py``) fails when a view is missing or empty, when the GDS or a SPEF differs from the flow's, when OpenROAD cannot read the flow's technology LEF (written from the kit's by ``flow/tech_lef.py``, with router rules only), the abstract and a model together, or when the pins of the abstract or of a model differ from the netlist's ports in name or direction. It also fails on a pin off its edge, a signal pin above M7, supplies on other layers than M8 and M9, or obstructions other than the outline on M1 to M7. A model must come from its own corner's libraries alone and carry their voltage and temperature. Its setup and hold at each input must agree with the block's own figures within 0.5 ps, and its clock-to-output at each output within 5 ps. An SDC view must keep every comment and exception of its source and must not need ``at_mean_arrival``, and the insertion report must give a mean and a window for each clock and corner.

The block's own figures come from the session that wrote the model, on the same parasitics, with the uncertainty and the derates taken off. Setup is the period less the input's arrival and its setup slack, hold is the input's arrival less its hold slack, and clock-to-output is the output's arrival with the SDC's 5 fF load. Setup and hold then differ by rounding alone. An output table extends the block's arrival along the load axis with the driver's own Liberty table at a lumped load, while the block drives the extracted net of the port, and in the release run the two parted by up to 0.80 ps at SS and 0.76 ps at FF (3.7 ps at FF on the layout of signoff-2). The reset inputs are not compared, because ``set_max_delay`` bounds them and no check arc of a model can carry that bound.

``make check-handoff-rejects`` runs the check on bad views made from the good ones and passes only when each is rejected for its own fault.

========================================= ================================================================
case                                      fault
========================================= ================================================================
``tests/cases/handoff_pins_swapped.sed``  ``s_cell_tvalid`` and ``m_llr_core_tvalid`` on each other's edge
``tests/cases/handoff_supply_m8.sed``     ``VDD`` without its M8 straps
``tests/cases/handoff_port_removed.sed``  the SS model without ``s_cell_tlast``
``tests/cases/handoff_setup_changed.sed`` a setup of 500 ps at ``s_cell_tvalid`` in the FF model
(no file)                                 the SS model given as the FF model
========================================= ================================================================

The abstract carries no antenna data, and no TT model is written. The check does not read the GDS, the netlists or the SPEF beyond their presence, their copies and the netlist's ports, and it does not judge the insertion figures, which the port insertion check holds to the specification's window.
