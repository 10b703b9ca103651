Clock tree and memory branch
============================

The first routed layout (run 0) missed the specification's insertion cap by half a nanosecond. Its tree was built with a distance of 100 um between buffers, which the tree builder took as 151 um, and reached 32 levels for the 13,407 clk sinks. ``scripts/insertion_delay.tcl`` on its routed DEF and SPEF read::

    clk insertion delay, late at the slow corner, to 13398 flip-flop and 9 macro clock pins
      flip-flop clock pins from 2.608 to 3.207 ns
      macro clock pins from 1.818 to 2.437 ns
    insertion_delay: FAIL: 12711 clock pins above 2.7 ns

The memories sat in the register tree, so they were clocked only 0.2 to 0.8 ns ahead of the registers, and the tree's own report gave a skew of 924 ps.

Cause and fix
-------------

Trees were built on the placed database of the same commit with the memory clock pins taken off clk. Without a distance between buffers the tree had 2,631 buffers in 10 to 11 levels, a latency of 1.89 to 2.05 ns and a skew of 154 ps. A skew bound of 0.3 ns changed nothing. The clock pin stood at the west end of the north edge (x = 453 um), 3,200 um from the far corner. Moved to a third of the way along the edge (x = 1,063 um), near the middle of the core, it lowered the register arrivals from 1.95 to 2.07 ns to 1.64 to 1.82 ns on the placement of commit 65e2d2e.

The memory clock pins now leave clk before the tree is built (``flow/cts_prepare.tcl``) and are driven after it by an early branch of their own (``flow/cts.tcl``): one chain of sg13g2_buf_16 from the clock port to each memory, all chains of one depth, the last stage beside the memory's clock pins outside its halo. The first branch (run 1) had stages of 450 um on any layer and gave a lead of only 0.76 to 0.95 ns on the mean register arrival. The branch now has stages of 700 um on Metal4 and Metal5, and delay cells at the root of the register tree hold that tree back towards a lead of 1.3 ns, as far as an estimated latest register of 2.35 ns allows.

The held-back tree of trial 1 (two sg13g2_dlygate4sd1_1, 0.445 ns) routed with one branch of the solver's register file far too late::

    flip-flop clock pins from 2.232 to 2.835 ns
      over 2.7 ns: 2.835 ns at u_solver.g_entry[44].working_value[28]$_DFF_P_/CLK
    insertion_delay: FAIL: 12 clock pins above 2.7 ns

The gated sub-tree of ``u_solver.g_entry[44]`` serves registers above and below the profile memories. Its net ``clknet_2_1__f__000365_`` was routed round the south of the die over 3,245 um (1,032 um in run 1), so its leaf buffer saw a slew of 0.300 ns and took 0.547 ns. A length bound on every clock net in global routing did not change that route. The ECO stage therefore measures the routed arrivals first and takes delay cells out of the root of the register tree, the last first, while the latest register stands above 2.65 ns. On trial 1 it took out one cell, and the hold repair after it restored the memories' hold margin.

Figures
-------

Late clk arrivals at the slow corner, from the clock port.

==================================  =================  =================  ==============
layout                              flip-flops (ns)    memories (ns)      lead (ns)
==================================  =================  =================  ==============
run 0, routed                       2.608 to 3.207     1.818 to 2.437     about 0.2
run 1, tree estimate                1.774 to 1.925     0.907 to 1.090     0.76 to 0.95
run 1, routed                       1.717 to 2.051     0.900 to 1.048     about 0.8
trial 1, tree estimate              2.215 to 2.377     0.797 to 0.993     1.30 to 1.50
trial 1, routed                     2.232 to 2.835     0.791 to 0.941     1.32 to 1.47
trial 1, after the ECO              1.955 to 2.555     0.782 to 0.931     1.12 to 1.27
==================================  =================  =================  ==============

The routed figures of runs 0 and 1 and of trial 1 come from ``scripts/insertion_delay.tcl`` on a full extraction; the others from ``flow/clock_report.tcl`` in the stage, whose lead is taken on the mean register arrival. The registers of the clk ports stayed within 0.08 ns of the mean in every layout, well inside sign-off's window.

Not checked: the cause of the long route in trial 1 was not found, so the guard in the ECO stage may have to act again.
