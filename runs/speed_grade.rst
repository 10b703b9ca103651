Release 2.1 trials
==================

Release 2.1 closes release 2.0.1's function at 6.975 ns on one layout that both speed grades sign off. The analysis of release 2.0.1's layout at that period (``doc/speed_grade_analysis.rst``) plans the fixes class by class, synthesis timed at the new period first.

Trial s1: synthesis and layout timed at 6.975 ns
------------------------------------------------

Trial s1 builds the whole layout from the RTL of commit c688a7d with the clk period of the flow's constraints and synthesis's ABC target at 6.975 ns, and nothing else changed. It is not yet the committed flow: the constraints were a copy of ``constraints/`` with only ``set ::clk_period`` changed, as ``make speed-grade-analysis`` makes it, and the build ran as::

    make gds BUILD=build/s1/flow SDC=build/s1/constraints/func.sdc ABC_CLOCK_PERIOD_IN_PS=6975 \
        NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8

The layout was then timed by the sign-off command's slack and electrical checks alone, on its own extraction, at 7.512 ns (``signoff run signoff/charente_ce.toml --only slack,electrical -D layout_def=...``), and by ``make speed-grade-analysis`` at both periods on those parasitics. ``make views`` wrote its views, from which the slow model's minimum period is read. The rest of the sign-off, the own checks and the power figure were not run on it.

Synthesis gave 74,032 cells and 1,253,280 um2 of standard cells, 0.4% under release 2.0.1's, and a starting utilization of 52.8%. The routed layout meets setup at 6.975 ns at every class:

=================================  ========================  =====================
figure                             release 2.0.1 (run 16)    trial s1
=================================  ========================  =====================
setup at 7.512 ns, slow            +0.237 ns                 +0.831 ns
setup at 6.975 ns, slow            -0.302 ns (32 ends)       +0.295 ns
hold, fast                         +0.127 ns                 +0.070 ns
hold, slow                         +0.344 ns                 +0.332 ns
clear path setup at 6.975 ns       -0.448 ns                 +0.465 ns
slow view clk minimum period       7.307 ns                  6.697 ns
latest flip-flop (own check)       2.463 ns                  2.541 ns
solver stages at 6.975 ns          -0.302 to +1.034 ns       +0.295 to +1.400 ns
synthesized cell area              1,257,981 um2             1,253,280 um2
electrical checks                  pass                      pass
=================================  ========================  =====================

The control at 7.512 ns agrees with the sign-off's slack check within 0.9 ps. The lowest stage is again the operand registers (``op`` to ``a_operand``), and the port paths keep +0.490 ns from ``est_ready``. The flow's hold repair added 492 buffers at the tree stage and 1,788 in the routed ECO, and fast hold came out at +0.070 ns, lower than run 16's but above zero after the 50 ps uncertainty. The TEST net got no hold delay cell at its driver on this layout, so the clear path keeps +0.465 ns at 6.975 ns without the fix that the analysis planned for it; nothing yet makes that outcome certain on another layout.

Next: the constraints and the flow take the period from the configuration (one layout at 6.975 ns, read by both levels), the level ``charente_ce_s112`` with its bench at 6.975 ns, and the whole sign-off of both levels with every own check at both periods.
