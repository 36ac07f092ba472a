Routing run route-6
===================

Run route-6 is ``make route`` on the database of grt-6 (``runs/layout-6.rst``), with the route stage of 9d098a5 at 14 threads. The routed database was then extracted and timed by a one-off script in the build folder, written after the first part of ``flow/eco.tcl``: OpenRCX with the platform's rules (M8 and M9 given the extraction rules' resistance), the SPEF read for SS and FF, propagated clocks, OCV derates and uncertainties of ``constraints/func.sdc``. The ECO, final, GDS and sign-off stages were not run.

Detailed route
--------------

The router ended with no violation after 14 passes, so the four M4 markers between stacked SRAMs of route-1 are gone with the 2.16 um gap. Its own lines (``build/flow/logs/route.log``)::

    pass  0   62,950 violations   29.9 min   peak 47,267 MB
    pass  1   11,200              30.6 min   peak 47,781 MB
    pass  2    8,794              23.8 min
    pass  3      234              10.9 min
    pass  4        5               1.0 min
    passes 5 to 12   2 to 1         under 1 min each
    pass 13        0
    detailed route 97.6 min, 19 h 22 min of CPU, peak 47,781 MB

=================================== =================== ===================
figure                              route-1 (8 threads) route-6 (14 threads)
=================================== =================== ===================
stage wall time                     about 3.5 hours     111.3 min
first pass                          56 min              29.9 min
router's peak memory                47,775 MB           47,781 MB
violations after the last pass      4                   0
vias                                1.77 million        1.84 million
=================================== =================== ===================

The peak is the router's own figure and GNU time's (47,780 MB); the machine's 47 GB held it with 2 GB in swap. The router's memory again followed the design and not the thread count.

Timing on the extraction
------------------------

====================================== =============================== ===============================
figure (extracted, SS and FF)          signoff-2 (after the ECO swaps) route-6 (before any ECO)
====================================== =============================== ===============================
setup WNS at SS                        -57.9 ps                        +5.7 ps
setup endpoints under 0                891                             0
hold, worst at SS                      +2.1 ps                         +23.7 ps
hold, worst at FF                      +2.1 ps                         -6.4 ps
hold endpoints under 0                 0                               4
pins over the slew limit               232 at SS                       98 lines in ``report_check_types``
====================================== =============================== ===============================

The four hold misses at FF are three scan inputs in the functional mode (``tiles.bank_memories[1].vector_memory.write_data_q[59]/SI`` -6.4 ps, ``lanes[1].lane.slot[2].cell_data[83]/SI`` -0.3 ps, ``levels.raw[3]/SI`` -0.1 ps), whose chain neighbours are clocked earlier, and the address pin 7 of the vector SRAM of bank 0 (-3.3 ps against its 50 ps hold). The worst slew is 371.5 ps against 320 ps, on B pins of logic cells; the nets behind them were not read.

Threshold swaps
---------------

The first script of the ECO stage (``flow/eco.tcl``, threshold swaps only, 4 threads, in a folder of its own) was then run on a copy of the routed database. Its summary (``reports/eco_summary.txt``)::

    before   setup WNS     5.7 ps TNS       0.0 ps endpoints     0  hold ss   23.7 ps  hold ff   -6.4 ps  slew ss   83  slew ff   52
    hold     setup WNS     5.7 ps TNS       0.0 ps endpoints     0  hold ss   23.7 ps  hold ff    2.1 ps  slew ss   83  slew ff   52
    slew     setup WNS     5.7 ps TNS       0.0 ps endpoints     0  hold ss   23.7 ps  hold ff    2.1 ps  slew ss   53  slew ff   51
    swaps: setup 0, hold 12, slew drivers 3

Twelve swaps to a slower threshold meet hold at FF, and three driver swaps take the pins over the slew limit at SS from 83 to 53. The slew pins left need the sizing and buffering of the stage's second script.

Not run
-------

The ECO stage's sizing, buffering and detailed route, the final stage, the GDS, the command's sign-off and the own checks were not run on this layout. The figures above are the flow's own extraction and timing, not the command's.
