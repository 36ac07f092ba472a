Bench, coverage and mutants on the first full RTL
=================================================

The testbench was run by ``signoff run signoff/ldm_demapper.toml --only lock,design,bench,mutants,coverage`` on the RTL of the commit that adds this record (four cores). All ten runs pass, and the workload run prints ``FIGURE cycles_per_cell 49.90``.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 816 s
   figures: bench_cycles_per_cell=49.9

Mutants: 29 of 30 drawn over all modules were caught (bar 26) and 15 of 20 in control logic (bar 14). Mutant 93, an I/Q mix-up of the top entry of the superposed level table, survived because every case with 32-entry tables used equal I and Q tables. The 16QAM/64QAM case now writes its own Q tables, and a second run caught it. After the lane's timing changes a third run (commit def2972, six cores, 565 s for the mutants) met the same bars. Its survivors, and one more from the CI run of a clean checkout (28 of 30 and 15 of 20, 461 s), stay listed as misses:

===== ================================================================= ==================================================================
draw  survivor                                                          reading
===== ================================================================= ==================================================================
13    ``handshake.configured`` stuck at 1 as the condition in the        Leaves ``settle`` uncleared only on a copy that follows an
      idle state of ``config_sync``                                     aborted one while the core is unconfigured, which shortens the
                                                                        next 48-cycle window. The outcome then depends on the core's
                                                                        copy time, which no port shows, so no port test can see it.
27    bit 3 of the burst's upper pointer stuck at 0 in lane 1's issue    ``issue_index`` is read only through ``burst_start``, which is
      index mux                                                         never high while ``burst_issue`` is, so this mux arm feeds
                                                                        nothing. Its catch in the third run was most likely a time-out
                                                                        under load (not confirmed).
91    ``levels.rotating`` stuck at 0 for entry 23 of the Q table         ``level_valid`` is low in every rotation step (the last entry is
                                                                        inserted at step 66 and rotation starts at step 67), so the
                                                                        mutated branch is never taken.
98    ``read_done`` of a 256x64 wrapper also set by writes               A bank's memory is written only while it fills, and its first
                                                                        read follows its last write through the same registered
                                                                        pipeline, so the extra capture is replaced before use.
102   bit 0 of the stored upper pointer of lane 0, slot 4                Caught now by ``test=budget`` with the ``exhausted`` case.
103   the backtrack condition of stage 4 in lane 0 stuck at 1            Caught now by ``test=budget`` (cells with a negative ``r22``).
111   ``descend5`` stuck at 0 in the ``next_valid5`` logic of lane 1     Caught now by ``test=budget`` with the ``exhausted`` case.
===== ================================================================= ==================================================================

The ``exhausted`` case (320 cells, QPSK and 16QAM with scale 0) holds searches that end below the budget, with a weak second stream or a negative ``r22``. Each of the three caught mutants was applied by hand to a scratch copy of the RTL, and only the budget run failed on it, with seeds 1 to 6. The four remaining survivors were read in the RTL and simulated by hand in the same way, and all ten runs pass on each. A new ``signoff`` run on commit 9ad4e85 (six cores, 434 s for the mutants) confirms it: 28 of 30 caught over all modules and 18 of 20 in control logic, with only 13, 27, 91 and 98 surviving. On the RTL of commit 0144122 (synth-6), ``make mutants MUTANT_JOBS=7`` (392 s for the mutants) caught 29 of 30 over all modules and 18 of 20 in control logic. The survivors are the ``handshake.configured`` mutant (draw 15 in that run, 13 above), 91 and 98, read as above.

In the sign-off of layout run 16 (signoff-10, commit ac98c08, RTL of a014283) 28 of 30 were caught over all modules and 18 of 20 in control logic. The survivors over all modules are the ``handshake.configured`` mutant (draw 15) and the burst pointer mutant read as draw 27 above (draw 29 there), whose equivalence proof left an empty log under its 20 s CPU limit in that run, so it counts as survived. CI's mutants run on a clone of the same commit proved that mutant equivalent and drew another in its place; the reading above, that the mux arm feeds nothing, stands for both.

Weakness found on the way: the RTL's immediate assertions fire from an all-ones start before the reset has acted (``rtl/cell_ingress.sv``), because the reset flag itself starts inactive. ``make bench`` and the sign-off bench start from zeros and are not affected, and gate-level runs have no assertions.

The runs take 62 to 115 s for the bench and 9 to 14 minutes for the mutants, so the mutants dominate the CI time of the function checks.
