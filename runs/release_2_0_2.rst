Release 2.0.2
=============

Release 2.0.2 changes two things in the RTL of release 2.0.1. The builder's swap of the cross products now applies to every product, so the window sums hold ``conj(m[i]) m[j]`` below the diagonal and the solver solves the normal equations of the joint estimate (``multiply_swap <= !select_subtract``, where it was swapped for the right-hand side alone). The memory wrappers' BIST_EN assertions skip the cycle before a change that the core reset makes. Neither change touches a register that a constraint or the floorplan names, so the layout was built again from synthesis with the flow of release 2.0.1 (trial j1).

Trial j1
--------

``make gds`` and then ``make signoff`` with eight threads for synthesis, the router and the sign-off, on the RTL of commit f829d6a (the flow's inputs are those of that commit; the documents were still being written). The flow took 5.6 minutes to GDS, and ``make signoff`` 45.9 minutes.

::

    OPEN  size         1 of 2 items passed, 15 s
            fail cells: 70190 cells (at most 48000), buffers and ties aside; 32000 planned
    PASS  slack        39 of 39 items passed, 610 s
    PASS  faults       23 of 23 items passed, 759 s
    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 3970, recorded as 3958 (within 0.02)
            fail wire_length_um: 7.0319e+06, recorded as 6.8088e+06 (within 1.36e+05)
    SIGNOFF FAIL charente_ce (not signed off): 29 passed; failed: record; open: size; not applicable: frozen, rebuilt, levels

The record check compares with release 2.0.1's figures, which a new layout moves: 3.3% more wire and 12 more endpoints under exceptions, where the builder's registers changed. The release run renews the record. Every other check of the sign-off passed.

=====================================  ======================  ======================
figure                                 release 2.0.1 (h3)      release 2.0.2 (j1)
=====================================  ======================  ======================
synthesized cells                      74,412                  75,351
placed standard cells                  --                      98,066
setup, slow                            +0.237 ns               +0.295 ns
hold, fast and slow                    +0.127 and +0.343 ns    +0.124 and +0.377 ns
power on the workload                  38.65 mW                38.80 mW
latest flip-flop (own check)           2.463 ns                2.466 ns
clock slew, typical                    65.5 ps                 69.5 ps
gate enables                           +0.821 ns               +1.126 ns
clear path, setup slow                 +0.089 ns               +0.696 ns
IR drop, VDD and VSS                   0.126% and 0.074%       0.060% and 0.052%
solver stage spread                    1.242 ns                2.500 ns
slow view clk minimum period           7.307 ns                7.286 ns
chip trial, worst hold budget margin   0.152 ns                0.112 ns
=====================================  ======================  ======================

Synthesis gives 939 cells more than for release 2.0.1. Its worst path before any repair is now the builder's ``term_i`` (-1.173 ns at ideal clocks), where it was the loader's reciprocal (-1.121 ns).

Every own check passed but the solver's stage slacks::

    solver_stages: FAIL: spread 2.500 ns over 10 stages (limit 1.5 ns), from 0.029 ns (lane scaling) to 2.529 ns (sequencer)

Solver stage spread
-------------------

The sequencer's registers (``step``, ``op_early``, ``op`` and the column and output counters) have 2.529 ns or more on j1. To find out why release 2.0.1 passed, its layout was built again from commit b36398d in a folder of its own (``make gds`` with eight threads, 5.1 minutes), and both layouts were timed by ``scripts/solver_stages.tcl`` on the flow's own parasitics:

=========================  ==================  ==================
stage                      release 2.0.1       release 2.0.2
=========================  ==================  ==================
sequencer                  1.287 ns            2.709 ns
operand registers          0.483 ns            0.921 ns
lane products              0.581 ns            0.105 ns
lane sums and rounding     0.667 ns            0.252 ns
lane scaling               0.557 ns            0.073 ns
lane accumulators          0.403 ns            0.388 ns
reciprocal seed            0.430 ns            0.340 ns
reciprocal error           0.651 ns            0.188 ns
reciprocal product         0.608 ns            0.051 ns
reciprocal rounding        1.418 ns            1.582 ns
=========================  ==================  ==================

On release 2.0.1 the sequencer's worst path ran from the normalizer's ``solv_start`` to ``g_lane[1].step[2]`` through 14 buffers that repair had strung on the start net (5.1 ns of the 7.7 ns arrival). On j1 that net is buffered without the chain, and the sequencer's worst path is its own decode, 11 cells from ``step[4]`` to ``op_early[22]``. The stage's own logic thus leaves about 2.5 ns, while the best arithmetic stage of any layout so far reached 0.7 ns, so no placement or repair closes the bound; it needs logic moved between the sequencer and the lanes. No layout trial was made for it. The miss stands in ``signoff/pending`` as ``own:solver_stages``, which ``make signoff`` reports as open.

The lowest stages on j1 (lane scaling 0.029 ns, reciprocal product 0.043 ns on the sign-off's parasitics) read the kit's cell Liberty, about 0.13 ns more pessimistic than the sign-off's, whose worst setup slack is +0.295 ns.

Views and chip trial
--------------------

``make views chip-trial`` on j1: the views check and the abstract check pass (247 pins, 303 shapes, 2207.04 by 1477.98 um), the slow view's clk minimum period is 7.286 ns, and the chip trial passes, with its worst hold budget margin 0.112 ns at ``rx_data[57]`` (fast) and worst setup budget margin 1.860 ns at ``rx_data[7]`` (slow).

Not checked on j1: KLayout's extra rule decks and density, as in every release since 1.0.

Release run 17
--------------

A clean clone of commit 6efdb3b with an empty build folder under ``/var/cache``, ``make signoff views NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``, exited 0 after 58.3 minutes::

    PASS  faults       23 of 23 items passed, 743 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN charente_ce (not signed off): 28 passed; open: size; not applicable: lock, frozen, rebuilt, levels, record
    open: solver_stages (spread 2.500 ns over the ten solver stages (at most 1.5 ns) ...)
    own checks: PASS 32 passed, 1 open

The lock check has nothing to compare with outside the project's home, as in run 16; ``signoff lock`` in the project passes. The synthesis netlist, the placed and final databases, the final DEF and every view but the GDS are byte for byte those of j1, and the GDS differs in the dates of its library and structure records alone. Every figure above is therefore run 17's as well. ``make chip-trial`` in the same clone on run 17's views ends with ``check_timing: PASS`` and the same margins as on j1. The record renews ``runs/signoff.csv``. The bench check measured 38.6 s of RTL simulation for the locked runs (j1: 31.4 s), under the command's 40 s with little to spare.

