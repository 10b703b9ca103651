Release 2.0.1
=============

Release 2.0.1 keeps release 2.0's RTL and adds three things to its build: minimum input delays of -0.15 ns on every stream and APB input, the four-state reset check's test of the clock gate enables, and a check of the core reset's path through the clears of TEST and the BIST strobes. The first two need no change of the layout scripts. The third found a miss that the layout had to mend. Each trial below is ``make -k signoff views NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8`` on the working tree, with the build folder kept between trials, so each started from the first stage whose inputs changed.

Trial h1: minimum input delays
------------------------------

With the new minimum input delays, synthesis and the whole layout were built again. The sign-off passed (31 checks, setup +0.333 ns, hold +0.120 ns, 38.49 mW), the views were written, and the chip trial on them passed with the worst input hold budget margin at 0.176 ns (``pwdata[10]``, fast corner). The layout is not run 15's: the routed ECO added hold buffers to other paths as well, and setup came out 0.11 ns lower.

The new clear path check, run on h1's layout after its sign-off, failed at the slow corner::

    worst setup slack -3.078 ns at u_rx.u_macro/A_BIST_EN, through u_memory_test.test_q$_DFFE_PN0P_/RESET_B
    clear_path: FAIL: worst setup slack -3.078 ns at u_rx.u_macro/A_BIST_EN

The synchronizer's test-mode multiplexer drives the whole reset tree, every flip-flop's clear and, from release 2.0, the enables of 261 clock gates. Placement put it near the tree's centre, about 1,000 um from the synchronizer's flip-flop, repair buffered that wire in 13 stages, and the clear pin of TEST sat 9 buffers deep in the tree, at 6.653 ns. Repair cannot see the path, since the timers follow no clear arc. Release 1.1, before the gating, met the same path by 0.052 ns.

Trial h2: one copy of the multiplexer
-------------------------------------

``flow/reset_clear.tcl``, sourced in the tree stage after the repair, adds a copy of the test-mode multiplexer fed by the synchronizer's last flip-flop, the multiplexer's select and its test reset, places it among TEST and the nine BIST strobe flip-flops and moves their ten clears onto it, with the copy and its net kept from later repair. Placed first ahead of the repair, the copy's input had been rebuffered into the tree again (-0.255 ns at the tree stage), so it runs after it. At the tree stage the path then met by 0.710 ns. The sign-off failed its fanout check on the copy's ten loads (at most 8), and the trial was stopped there::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst core_reset_clear_mux/X 10 (at most 8)

Trial h3: two copies
--------------------

The clears are split from west to east into groups of at most eight, one copy each (five and five). The flow's ECO ended at setup +0.205 ns and hold +0.128 ns (fast), with the latest flip-flop at 2.439 ns. The sign-off ended::

    SIGNOFF FAIL charente_ce (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
    fail excepted_endpoints: 3958, recorded as 3954 (within 0.02)
    fail setup_slack_ns: 0.23651, recorded as 0.44229 (within 0.15)

The record check compares with run 15's figures, which a new layout moves; the release run renews the record. Every own check passed, the clear path at +0.089 ns setup (slow) and +0.794 ns hold (fast), and the faults check at 23 of 23 with the P3 patch caught by the four-state reset check as well. The four extra excepted endpoints are the two copies' select and test reset inputs, which the constraints time like the multiplexer's own.

======================  ============  ============  ============
figure                  run 15        h1            h3
======================  ============  ============  ============
setup, sign-off         +0.442 ns     +0.333 ns     +0.237 ns
hold fast, sign-off     +0.111 ns     +0.120 ns     +0.127 ns
power, workload         38.63 mW      38.49 mW      38.65 mW
clear path setup, slow  not checked   -3.078 ns     +0.089 ns
clear path hold, fast   not checked   +1.949 ns     +0.794 ns
gate enables, slow      +1.309 ns     +0.816 ns     +0.821 ns
solver stage spread     1.113 ns      1.275 ns      1.242 ns
clk minimum period,     7.107 ns      7.223 ns      7.307 ns
slow view
======================  ============  ============  ============

The worst setup path of h3 runs from lane 1's sequencer (``op[16]``) through the operand selects to ``b_operand[27]``, the operand register stage, which the solver stage check also puts lowest (+0.102 ns). The clear path's margin of 0.089 ns is the TEST net's own: repair placed a hold delay cell of 0.885 ns at TEST's driver, for the memories beside the memory test unit, and the far memory ``u_rx`` pays it too.

Release run 16
--------------

Run 16 is ``make signoff views NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` from a clean clone of commit 13f433b (tag v2.0.1) with an empty build folder. It took 47.6 minutes and ended with exit status 0, with the views written in the same run. Its synthesis netlist, placed and routed databases and final DEF and database are identical to trial h3's, and so are its LEF, Liberty views and netlist. They are not run 15's: the netlist gains the two multiplexer copies and the layout was built again from synthesis, so that LVS compares 399,879 instances against run 15's 400,186. The sign-off ended::

    SIGNOFF PASS charente_ce: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

with the faults check at 23 of 23 and the record written to ``runs/signoff.csv``. The lock comparison is not applicable outside the project's folder; ``signoff lock`` in it passes. Every own check and self-test passed:

======================  ======================================================================
check                   result
======================  ======================================================================
insertion delay         slow 2.207 to 2.463 ns at flip-flops, 0.888 to 1.158 ns at macros
floorplan               129 passed
scan flush              8 of 8 chains, 13,351 scan flip-flops
four-state checks       both pass, 261 gate enables checked through the reset
register copies         at most 116 loads before and 67 after
gate enables            562 gates, worst +0.821 ns
clear path              setup +0.089 ns slow, +4.196 ns fast; hold +2.061 ns slow, +0.794 ns fast
lockstep, gating bench  48 and 3 runs pass
solver stages           spread 1.242 ns over the ten stages
self-tests              all pass (gate enables 3 of 3, clear path 6 of 6 at each corner)
======================  ======================================================================

``scripts/abstract_check.py`` passed on run 16's LEF (247 pins with 303 shapes, 2,207.04 by 1,477.98 um), and ``make chip-trial`` in the same clone, on run 16's views, ended with ``check_timing: PASS`` (``doc/integration.rst``, Results on release 2.0.1's views).
