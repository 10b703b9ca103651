Solver stage balance
====================

Release 2.0.2's layout missed the bound on the solver's stage slacks (2.500 ns against 1.5 ns): the sequencer's table path kept about 2.5 ns, because the table was registered twice (``op_early``, then ``op``) and the second register only copied the first. Each lane now has one select register, loaded from the table with the ops issued two cycles after their step, so the table's decoding and its reach to the operand selects share one cycle. The solver reciprocal's rounding stage, next highest at 1.568 ns, takes the last addition of the Newton product, whose two partial products (upper and lower bits of the error) are registered apart. Both changes keep every port and macro pin equal in every cycle: ``make lockstep`` passes its 48 runs on commit 7d5345f.

Trials were built with ``make gds`` and ``make signoff``, eight threads each, in a folder of their own on the working tree of the commit named.

Trial k1 (commit 7d5345f)
-------------------------

On the flow's parasitics the spread was 1.437 ns, from lane products at 0.144 ns to the sequencer at 1.580 ns (table path 1.629 ns, where release 2.0.2's read 2.731 ns on the same reading), and reciprocal rounding 1.105 ns (1.582 ns). The sign-off passed the stage check (spread 1.322 ns, table path 1.439 ns on sign-off's parasitics) but the own clear path check failed::

    clear_path: FAIL: worst setup slack -0.136 ns at u_rx.u_macro/A_BIST_EN

The ECO's hold repair had put two delay cells (0.636 and 0.840 ns at the slow corner) on TEST ahead of the far memory ``u_rx``. With both corners loaded the constraints give the BIST enable pins the slow corner's strobe hold of 0.939 ns at the fast corner too, 0.446 ns over its own, and no timer of the flow follows the clear arc that the check times.

Trial k2 (commit 2281cad)
-------------------------

The ECO repairs hold at the BIST enable pins on the fast corner's own margin, read from the constraints' table, and restores the loaded value afterwards; it reports the clear path with clear arcs followed. Only the ECO stage ran again. The sign-off ended::

    OPEN  size         fail cells: 69613 cells (at most 48000), buffers and ties aside; 32000 planned
    FAIL  record       fail excepted_endpoints: 3744, recorded as 3970 (within 0.02)
                       fail power_mw: 37.694, recorded as 38.799 (within 0.776)
                       fail wire_length_um: 6.8416e+06, recorded as 7.0319e+06 (within 1.41e+05)
    SIGNOFF FAIL charente_ce (not signed off): 28 passed; failed: record; open: size
    solver_stages: PASS: spread 1.327 ns over 10 stages (limit 1.5 ns), from 0.085 ns (reciprocal error) to 1.412 ns (sequencer)

The record check compares with release 2.0.2's figures, which a new layout moves (62 flip-flops fewer, 2.7% less wire, 226 fewer endpoints under exceptions, 1.1 mW less power); a release run renews it. Every other own check passed.

=============================  ======================  ======================
figure                         release 2.0.2 (j1)      trial k2
=============================  ======================  ======================
solver stage spread            2.500 ns                1.327 ns
sequencer, table path          2.529 ns (op_early)     1.412 ns (1.439 ns table path on k1)
reciprocal rounding            1.568 ns                1.201 ns
lowest stage                   0.029 ns                0.085 ns (reciprocal error)
setup, slow                    +0.295 ns               +0.359 ns
hold, fast and slow            +0.124 and +0.377 ns    +0.107 and +0.355 ns
power on the workload          38.80 mW                37.69 mW
latest flip-flop (own check)   2.466 ns                2.570 ns
clock slew, typical            69.5 ps                 67.4 ps
clear path setup, slow         +0.696 ns               +0.956 ns
synthesized / placed cells     75,351 / 98,066         75,132 / 95,657
coverage, mutants              99.1% / 98.4%, 27/17    99.1% / 98.4%, 27/17
bench, RTL simulation          31.4 s                  26.8 s
=============================  ======================  ======================

The sequencer's worst endpoint on k2 is ``control_step[1]`` behind buffers of the normalizer's start net (1.412 ns); its own table path is about 1.44 ns, so the bound holds without that chain, with about 0.15 ns to spare. Not done: a release run from a clean checkout, the views and the chip trial on this layout, and a check that the five mutant survivors are those of release 2.0.2. Release run 18 of commit 18fe146 made them (``release_2_0_3.rst``).
