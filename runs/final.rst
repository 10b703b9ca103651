Runs 2 and 3: layout of the final RTL
=====================================

Run 2 took the RTL of commit dff34d3 (copied from fc9a069) from synthesis to GDS with ``make signoff`` and the flow of commit 78cac22. Synthesis gave 75,684 cells, 13,288 of them registers, and 1,698,054 um2. The outline came out at 2,208.00 by 1,477.98 um, 3.4 um wider than for run 1.

Clock tree
----------

The tree for the 13,187 clk registers has 2,909 buffers in 9 to 11 levels, and the tool's estimate gave a latency of 1.63 to 1.75 ns with a skew of 123 ps. The memory branch has seven chains of five sg13g2_buf_16 after the root. Three cells at the root of the register tree (0.435 ns) brought the memories' lead on the mean register arrival from 0.81 to 1.28 ns, and the room under the cap stopped the third step short of the wanted 0.492 ns.

The worst paths of the built tree, before repair, were the core reset into ``u_smoother`` and the lanes' ``op`` registers (recovery, -0.228 ns), a gated register-file entry of the solver, whose clock comes 0.4 ns before that of the lanes (``u_solver.g_entry[15].working_value[30]``, -0.744 ns), and the product registers of MAC lane 1 (-0.448 ns). Sizing and buffering mended all of them, with 0.3 ns of margin, so no clock was skewed on purpose.

Late clk arrivals at the slow corner, from the clock port:

==================================  =================  =================  ==============
layout                              flip-flops (ns)    memories (ns)      lead (ns)
==================================  =================  =================  ==============
tree, estimate                      2.185 to 2.314     0.779 to 0.977     1.28 to 1.47
routed, flow's extraction           2.082 to 2.443     0.761 to 0.914     1.30 to 1.45
final, flow's SPEF                  2.105 to 2.487     0.770 to 0.923
final, sign-off's slow SPEF         2.234 to 2.688     0.805 to 1.011
==================================  =================  =================  ==============

The last two rows are ``scripts/insertion_delay.tcl`` on ``6_final.def``. On sign-off's parasitics the latest register stands 12 ps under the cap of 2.7 ns, at ``u_solver.g_entry[33].working_value[30]``. The registers of the clk ports stayed within 0.09 ns of the mean arrival. The ECO's insertion guard did not act.

Routing and ECO
---------------

Global routing left 2,957 tracks over the derated capacity on 2,248 gcell edges, with free tracks on every edge. Setup at global route started at -1.616 ns (``u_smoother.port_word_q[0][15]``, a profile-return port register) and was repaired there. Detailed routing ended with no violation after repairing 201 antenna violations with 197 jumpers and 9 diodes. The ECO stage then read the routed design on the flow's extraction and repaired it:

==================================  =========  =========
extracted routed design             routed     after ECO
==================================  =========  =========
setup slack, slow (ns)              +0.018     +0.336
total negative setup slack (ns)     0.000      0.000
hold slack, fast (ns)               +0.091     +0.128
hold slack, slow (ns)               +0.295     +0.375
pins within 15% of a limit          19         0
antenna violations                  0          0
==================================  =========  =========

The layout has 93,216 standard cells (12,799 repair buffers, 2,936 clock buffers, 9 antenna diodes) and 1,631,650 um2 of them, 2,071,620 um2 with the memories, at 64.6% of the core. Wire length is 7,232,821 um with 814,775 vias. The layout stages took 11 minutes on 8 threads: tree 1:25, global route 1:14, detailed route 4:40, ECO 2:00, the rest under a minute each.

The GDS keeps its pins on IHP's pin datatype 2, with labels on 25, which the kit's decks read, so no copy to datatype 20 was made.

Sign-off of run 2
-----------------

The whole sign-off of run 2 was stopped after 27 minutes, when the DRC decks had just started, because it had already shown a miss that the flow could mend::

    OPEN  slack        38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.21846 ns (at least 0), u_solver.g_lane[1].op[20]$_DFF_PN0_/Q
           to u_solver.g_lane[1].a_operand[26]$_DFF_P_/D; 52 of 27146 endpoints miss, by 4.988 ns in all
    OPEN  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 13 pins over; worst _105543_/A1 2.931 ns (at most 2.507)

On the worst path ``rebuffer23103`` (sg13g2_buf_2) drives one nand2_1 600 um away across the profile memories, over 2,990 um of routed wire. The same timer read that gate at 1.310 ns on the flow's extraction (0.47 pF, input slew 1.49 ns) and at 2.123 ns on sign-off's slow parasitics (0.53 pF, 1.59 ns). Slews that far outside the library's tables part the two readings far more than the 12% of capacitance, so the 0.3 ns of setup margin did not cover them.

Run 3 and the ECO
-----------------

The ECO now sets a slew limit of 0.75 ns on the design before its repair, which holds every routed net under 0.64 ns with the limit margin. Run 3 is the routed design of run 2 through that ECO. It found 5,046 pins at or over the limits and mended them with 258 repeaters on wires that had gone round, buffers and larger drivers, in two rounds of about ten minutes in all:

==================================  =========  =========
extracted routed design             routed     after ECO
==================================  =========  =========
setup slack, slow (ns)              +0.018     +0.343
hold slack, fast (ns)               +0.091     +0.128
hold slack, slow (ns)               +0.295     +0.372
pins within 15% of a limit          5,046      0
antenna violations                  0          0
==================================  =========  =========

Run 3 has 94,114 standard cells (13,697 repair buffers) and 1,642,420 um2 of them, 2,082,390 um2 with the memories, at 64.9% of the core. Wire length is 7,251,396 um with 829,012 vias. Its insertion delay on the flow's SPEF is 2.105 to 2.467 ns at the flip-flops and 0.770 to 0.924 ns at the memories.

Sign-off of run 3
-----------------

``make signoff`` ran the whole sign-off of run 3 with ``-j 8`` from 19:17. Every check but DRC had reported within 47 minutes. Only setup at the slow corner of the functional mode fails::

    OPEN  slack        38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.1684 ns (at least 0), u_solver.g_lane[1].u_lane.tag_3[0]$_DFF_PN0_/Q
           to u_solver.g_lane[1].u_lane.acc_imag[1][4]$_DFFE_PP_/D; 27 of 27146 endpoints miss, by 2.116 ns in all
    FAIL  electrical   19 of 20 items passed
    FAIL  ir           2 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  lvs          11 of 12 items passed

Electrical, IR drop, LVS and the other checks that read FAIL failed only on pending rows under which nothing failed any more (``nothing fails under the pending row ...: remove the row``). The worst static drop on VDD was 0.07%. The router's checker left no marker (``routing/violations.txt`` is empty). Worst slacks from the check's own tables:

==========================  =========  =========
slack (ns)                  slow       fast
==========================  =========  =========
setup, func                 -0.168     +2.263
hold, func                  +0.343     +0.095
hold, shift                            +0.095
==========================  =========  =========

The failing path is the operand and accumulator control of MAC lane 1. On it ``load_slew40912`` (sg13g2_buf_8) drives 0.42 pF of wire to a nand2b_2, which the same timer reads at 0.453 ns on the flow's extraction and at 0.761 ns on sign-off's; over the whole path the two differ by 0.64 ns (+0.244 against -0.395 on that endpoint). The flow's repair margin of 0.3 ns is not enough where long wires go round the profile memories. An ECO round on sign-off's own parasitics, as the closing notes of the sign-off tool describe, is the next step and was not run.

The insertion delay on sign-off's slow parasitics is 2.234 to 2.662 ns at the flip-flops and 0.804 to 1.011 ns at the memories (``scripts/insertion_delay.tcl``: PASS), so the memories lead the mean register arrival by about 1.3 ns. ``scripts/utilization.py`` reads 64.92% on the final DEF, against the 53% of the starting floorplan, and ``scripts/ir_feed_points.py`` writes the same feed points as the committed ones.

The result lines of macros, power, clocks, routing, sdc, exceptions and constrained were lost from the run's log, which another make call truncated while the run went on. Their folders show no fault, and in the stopped runs of layouts 1 and 2 they failed only on stale pending rows.

DRC did not finish. The run was stopped after 96 minutes so that it would end before the time set for it. By then KLayout's main deck and the extra decks 1 and 2 had found no violation, while the extra decks 0 and 4 had run for 72 minutes, deck 5 for 25, the well checks for 15, and deck 3 had not started. The verdict line and ``report.json`` were therefore not written, and the figures were not recorded. The project's own checks ran after it: ``insertion_delay`` passed (2.662 ns), ``utilization`` read 64.92%, and ``ir_feed_points`` matched the committed points. ``check_floorplan`` missed 12 of 127 items on the final DEF, because it traces the scan chains from flip-flop to flip-flop and the final netlist has buffers on the scan ports and on some scan paths, and ``test_check_floorplan`` stopped on that. The chains themselves were not traced through those buffers, so scan on the final layout is unchecked.
