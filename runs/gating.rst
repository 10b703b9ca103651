Release 2.0: layouts of the gated RTL
=====================================

Release 2.0 places and routes the block anew, so each trial below is a whole flow from synthesis to GDS, judged on the sign-off's own parasitics (``signoff run --only parasitics,slack,clocks,power`` unless the text says otherwise) and the insertion delay check on the sign-off's slow SPEF. Power is the sign-off's ``power_mw`` on the workload run at the typical corner. The trials ran with eight threads, one at a time.

Trials on release 1.2's RTL
---------------------------

Trials f1 to f3 ran the flow of the work tree on release 1.2's RTL as folded into ``rtl/`` (commit 4fa4763), to set up the outline hold and the placement guides before the gated RTL existed. Their build folders and most of their figures were lost when the machine stopped. Trial f3, with the core held at release 1.2's size and the guides of the read captures and the output stage, read 60.35 mW, a static drop of 0.074% on VDD and 0.076% on VSS, and passed DRC and LVS, so the guides and the outline hold were kept.

Trials on release 2.0's RTL
---------------------------

Trials g1 to g5 ran on the RTL of commit 2c9ba86 with the flow of the work tree, g5 with the flow that commit f931d79 then took in.

=====  ================================================  ========  =========  ========  ==============  ========
trial  change                                            power mW  clock mW   setup ns  hold ns (fast)  latest
                                                                                                          flip-flop
=====  ================================================  ========  =========  ========  ==============  ========
g1     release 1.2's flow, no outline hold                  38.00       9.53    +0.167          +0.117     2.555
g2     outline held, guides, gates moved to their            --         --      +0.328          +0.113     2.758
       flip-flops, copies across memories
g3     g2 with groups over 400 um split                     42.56      13.90    +0.491          +0.122     2.632
g4     split over 700 um                                    40.75        --     +0.269          +0.120     2.505
g5     split over 1,000 um, memory branch on buf_8,         39.32      10.87    +0.306          +0.108     2.531
       leaves sized for 0.10 ns
g6     g5's flow on the RTL of commit 268a797               38.63      10.10    +0.442          +0.111     2.458
=====  ================================================  ========  =========  ========  ==============  ========

Trial g1 met the power goal on its first layout, 38.00 mW against 54.0 mW, but its die differed from release 1.2's, so the chip could not take it unchanged. g2 held the core at release 1.2's size and failed the insertion cap at 2.758 ns: the register file's input entries (``u_solver.g_entry[8].input_value``) spread over about a millimetre, because each bit feeds operand selects all over the solver, and one gate in the middle of them drove a gated tree of 0.44 ns in one stage. Splitting every group wider than a span fixed it. A span of 400 um (g3) made 776 copies and cost 3.0 mW more clock power than g5 (3.2 mW in all), and 700 um (g4) made 491 and cost 1.4 mW more in all. g5, with 253 copies at 1,000 um, the memory branch on ``sg13g2_buf_8`` and the clock leaves sized for a slew of 0.10 ns, met the insertion aim of 2.65 ns with 0.12 ns to spare and the lowest power of the three, and became the committed flow.

Trial g6
--------

The mutants check could not try any survivor for equivalence on the RTL of g5, because each lane's two accumulator slots formed a two-word array written on two gated clocks, which its prover reads as a memory that it cannot model. Commit 268a797 gives each slot a register of its own, and g6 is the flow of f931d79 on that RTL, built with ``make gds NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8`` from an empty build folder (three minutes to GDS). The new register names moved the placement: 261 gates and 301 copies, which take 5,265 flip-flops. Synthesis gave 74,412 cells, against 76,357 for release 1.2's RTL folded (commit 4fa4763) and 76,385 for run 14. The flow's ECO reported::

    setup slack, slow                    -0.011    0.405 ns
    hold slack, fast                      0.059    0.108 ns
    clock gate enables 562, worst setup slack, slow    0.573 ns
    clock:   flip-flops 13250 from 2.166 to 2.431 ns, mean 2.293 ns

The sign-off ran every layout check on g6 (``--only`` without the function checks and the record, 20 minutes with ``-j 8``), and all passed: 24 checks, with ``goals`` failing only on the bench figures that this run left out. The function checks ran on the same RTL in a run of their own (design, bench, coverage, mutants). The figures::

    power_mw=38.628  clock 10.103  sequential 17.303  combinational 10.562  macro 0.660
    setup_slack_ns=0.44229  hold_slack_ns=0.11148 (fast), 0.310 (slow)
    clock_slew_ps=63.431  port skew 0.109 ns (clk, slow)
    drop/VDD 0.12583 %  drop/VSS 0.069083 %
    lvs top/charente_ce compared 400186 instances, 93308 nets and 247 ports

The own checks on g6's final DEF and the sign-off's slow SPEF passed: insertion 2.186 to 2.458 ns at flip-flops and 0.879 to 1.159 ns at the memories, a spread of 1.113 ns over the solver's ten stages, 562 gate enables with a worst setup slack of 1.309 ns, and register copies of at most 116 loads before and 67 after. ``make unit-picture`` drew ``runs/units.png``: the output stage lies wholly north of the profile pair, and 102 nets go round the pair, nearly all of them ``u_prof1``'s captured words on their way south. The drop on VDD is higher than release 1.2's 0.071%, at a trunk buffer of the clock tree east of the register file (``clkbuf_2_1_0_clk``), and stays far under the limit of 3%.

Power by unit and group against release 1.2 is in ``doc/power.rst``. The gated flip-flops' own internal power, 5.0 mW in the builder's window sums and the working register bank, is what the layout leaves, and no further measure was needed.

Release run 15
--------------

Run 15 is ``make signoff views NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` from a clean clone of commit ab37772 (tag v2.0) with an empty build folder, 45 minutes in all, beside a CI run (``.ci/run`` on the same commit, passed in 14 minutes). Its synthesis netlist, placed and routed databases and final DEF are identical to trial g6's, so every figure of g6 above holds for it. The sign-off ended::

    SIGNOFF PASS charente_ce: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

with the faults check at 22 of 22 and the record written to ``runs/signoff.csv``. The lock comparison is not applicable outside the project's folder; ``signoff lock`` in it passes. Every own check passed (insertion delay at the three corners, 129 floorplan checks, IR feed points, scan flush of 8 chains, both four-state checks, register copies, gate enables, 48 lockstep runs, 3 gating runs, solver stages) except two self-tests of the checks, which make the target fail:

- ``test_gate_enables`` (2 passed, 1 failed): the case with spoiled constraints meant to make an enable late no longer fails the check, since the enables of release 2.0 keep 1.3 ns of slack, so that case does not show the check failing.
- ``test_reset_xcheck``: it spoils ``diag_loader.sv`` by a pattern of release 1.2's text, which the gated loader no longer holds, so it stops before its run.

Both stay as failing tests and are open. The views were not written in this run, because make stops at the failed target; trial g6's views, from the same final database, are those described in the integration notes.
