First whole sign-off run (layout of run 1)
==========================================

``make signoff`` was started on the GDS of run 1 (RTL 65e2d2e) and stopped after 33 minutes, while KLayout's extra DRC decks and the LVS extraction were still running, so that the layout of the latest RTL could be built and signed off in the time left. Every other check had reported by then. DRC, LVS, mutants and record did not run.

What failed
-----------

Setup at the slow corner, on sign-off's own extraction, where the flow's extraction of the same layout had read +0.189 ns::

    OPEN  slack        38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.37704 ns (at least 0), u_solver.g_lane[1].op[12]$_DFF_PN0_/Q
           to u_solver.g_lane[1].b_operand[26]$_DFF_P_/D; 2 of 27146 endpoints miss, by 0.4702 ns in all

The path is the operand selection of MAC lane 1, the same as on the first routed layout. Its last gates are small cells with heavy loads (sg13g2_nand4_1 into 87 fF with a slew of 1.6 ns, sg13g2_nor4_1 with 0.93 ns), which sign-off reads with 12% more capacitance at the slow corner than the flow's extraction.

Slew and load limits, for the same reason::

    OPEN  electrical   15 of 19 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew33083/A 2.672 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer16186/Y 304.6 fF (at most 300)

IR drop could not be judged, because the feed points had been written for the outline of an older layout::

    OPEN  ir           0 of 2 items passed
      error drop/VDD: power.sources: ['TopMetal1', 59.08, 1525.6] lies on no wire of VDD

Every other check that reported passed on its items: structure, placement, antenna, grid, crossings, equiv, parasitics, corners, macros, power, clocks, routing, gatesim and rtl failed only on pending rows under which nothing failed any more.

Fix
---

The repairs now keep margins for sign-off's slow corner: 0.3 ns of setup slack (``SETUP_SLACK_MARGIN``, and the ECO's setup margin) and 15% of every slew and capacitance limit (``SLEW_MARGIN``, ``CAP_MARGIN``, and the ECO's limit margin). The feed points were written again for the new outline.

==========================================  ===========  ==============
figure                                      run 1        run 2
==========================================  ===========  ==============
setup slack, flow's extraction (ns)         +0.187       +0.336
setup slack, sign-off's extraction (ns)     -0.377       see final.rst
slew and load limits broken at sign-off     3 pins       see final.rst
==========================================  ===========  ==============
