Release 2.0.3
=============

Release 2.0.3 lays out release 2.0.2's design with the solver's stage repair of trials k1 and k2 (``solver_stages.rst``): each lane's select register ``op`` is loaded straight from the schedule table, with the ops issued two cycles after their step, and the reciprocal's Newton product is kept as two partial products (``upper_3``, ``lower_3``) whose sum joins the rounding stage's adder. The ECO repairs hold at the memories' BIST enable pins on the fast corner's own strobe hold. The ports, their function, the outline, the pins and the constraints are those of release 2.0.2.

Release run 18
--------------

A clean clone of commit 18fe146 with an empty build folder under ``/var/cache``, ``make signoff views NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``, exited 0 after 106.4 minutes (17:16:44 to 19:03:08): the flow to GDS took 12.0 minutes, the sign-off 65 minutes, the project's own checks 29 minutes and the views 1 minute. The machine ran nothing else during the flow and the sign-off; one synthesis with four threads (for the comparison below) ran beside the own checks from 18:57. Excerpt of the log::

    OPEN  size         1 of 2 items passed, 27 s
            fail cells: 69613 cells (at most 48000), buffers and ties aside; 32000 planned
    PASS  slack        39 of 39 items passed, 927 s
    PASS  mutants      2 of 2 items passed, 2476 s
    PASS  faults       23 of 23 items passed, 1396 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN charente_ce (not signed off): 28 passed; open: size; not applicable: lock, frozen, rebuilt, levels, record
    solver_stages          solver_stages: PASS: spread 1.327 ns over 10 stages (limit 1.5 ns), from 0.085 ns (reciprocal error) to 1.412 ns (sequencer)
    own checks: PASS 33 passed
    views: PASS
    abstract_check: PASS: 247 pins with 303 shapes, 2207.04 by 1477.98 um

The lock check has nothing to compare with outside the project's home, as in runs 16 and 17; ``signoff lock`` in the project passes. The size miss is the one that ``signoff/pending`` lists. Every other check of the sign-off passed, and so did every own check, with nothing listed open. The figures of the layout repeat those of trial k2 (``solver_stages.rst``) but for the synthesized count, which k2 read from the flow's synthesis report (75,132 cells with the seven memories) and the sign-off reads as 75,125 standard cells.

=====================================  ======================  ======================
figure                                 release 2.0.2 (run 17)  release 2.0.3 (run 18)
=====================================  ======================  ======================
synthesized cells                      75,351                  75,125
flip-flops                             13,340                  13,310
placed standard cells                  98,066                  95,657
setup, slow                            +0.295 ns               +0.359 ns
hold, fast and slow                    +0.124 and +0.377 ns    +0.107 and +0.355 ns
power on the workload                  38.80 mW                37.69 mW
clock network power                    10.42 mW                9.68 mW
wire length                            7.032 m                 6.842 m
endpoints under exceptions             3,970                   3,744
timed endpoints                        58,662                  58,315
latest flip-flop (own check)           2.466 ns                2.570 ns
clock slew, typical                    69.5 ps                 67.4 ps
gate enables                           564 gates, +1.126 ns    512 gates, +1.680 ns
clear path, setup slow / hold fast     +0.696 / +0.827 ns      +0.956 / +0.779 ns
IR drop, VDD and VSS                   0.060% and 0.052%       0.061% and 0.053%
solver stage spread                    2.500 ns                1.327 ns
register copies, before and after      104 and 53              101 and 51
slow view clk minimum period           7.286 ns                7.241 ns
chip trial, worst hold budget margin   0.112 ns                0.144 ns
=====================================  ======================  ======================

The flip-flop counts are those of the synthesized netlists, release 2.0.2's from a synthesis of commit 6efdb3b made for this comparison in a folder of its own (four threads; the same netlist size as run 17's 75,351 cells). By register name, release 2.0.3 has the 62 flip-flops of ``op_early`` (31 a lane) fewer, and each of the two reciprocals has 49 flip-flops of ``upper_3`` and ``lower_3`` in place of the 33 of ``refined_3``, 32 more in all: 30 fewer in all. No other register group changed.

The record of release 2.0.2 moved in three figures, which the record check failed on trial k2 and which this run renews:

- Wire length, 2.7% less. The 62 flip-flops of ``op_early`` and their wires across the lanes are gone, and 2,409 fewer standard cells were placed, of which synthesis accounts for 226. The rest lies in the cells that the flow adds after synthesis (buffers and inverters of repair, hold cells and the clock tree); these were not counted by kind for release 2.0.2, whose layout was not built again.
- Endpoints under exceptions, 226 fewer. The 62 flip-flops of ``op_early`` had an asynchronous clear each (``$_DFF_PN0_`` in the netlist), which the core reset drives and which the port ``rst_n`` reaches through the test-mode multiplexer, under its exception; ``upper_3``, ``lower_3`` and ``refined_3`` have none. The rest of the difference was not traced to its pins: no comparison of the two layouts' excepted endpoints by name was made.
- Power, 1.10 mW less: 0.74 mW in the clock network (30 fewer flip-flops and fewer clock buffers), 0.28 mW in the flip-flops and 0.08 mW in the combinational logic.

The latest flip-flop arrives 0.104 ns later than on release 2.0.2 (2.570 ns, a register of the solver's working bank), within the cap of 2.7 ns and the guard of 2.65 ns.

Sign-off at the records' commit
-------------------------------

After run 18 the clone took the commit of these records (3c28e5c, which changes only the README, the documents and the files under ``runs/``, ``runs/signoff.csv`` among them), and ``make signoff NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8`` ran in its build folder without the record option (20:12 to 21:53). Synthesis ran again, because the picture's make had left a netlist of another thread count, and gave run 18's netlist, so no layout stage ran. The record check compared with the renewed record::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN charente_ce (not signed off): 29 passed; open: size; not applicable: lock, frozen, rebuilt, levels
    solver_stages          solver_stages: PASS: spread 1.327 ns over 10 stages (limit 1.5 ns), from 0.085 ns (reciprocal error) to 1.412 ns (sequencer)
    own checks: PASS 33 passed

make exited 0. The bench check measured 51.4 s of RTL simulation in this run.

Bench time
----------

The bench check measured 71.6 s of RTL simulation for the twelve locked runs in run 18, where release run 17 measured 38.6 s and trial k2 26.8 s. The command's note reads "over 40 s makes gatesim and mutants slow"; the check passed. The bench check alone (``signoff run --only bench`` in its own output folder on the clone of run 18, eight threads, nothing else running) measured 61 s, and the same check on a clone of commit 6efdb3b (release 2.0.2) 63 s, so the time follows the machine, not the change.

Views and chip trial
--------------------

``make views`` in run 18: the views check and the abstract check pass. The slow model's clk tree runs from 0.767 to 2.356 ns and its minimum period is 7.241 ns, the fast model's 0.327 to 1.050 ns and 3.049 ns. ``make chip-trial`` in the same clone on run 18's views (eight threads, 11 s) ends with ``check_timing: PASS``, with the worst hold budget margin 0.144 ns at ``prof_noise`` (fast) and the worst setup budget margin 1.661 ns at ``rx_data[12]`` (slow). ``make unit-picture`` drew ``units.png`` from run 18's final DEF; run with the default thread count, it synthesized again first (the thread count is an input of that stage) and left the final DEF as run 18 wrote it.

Not checked: KLayout's extra rule decks and density, as in every release since 1.0.
