Charente-CE speed grade analysis
================================

Release 2.1 closes the function of release 2.0.1 at a clk period of 6.975 ns (143.37 MHz, 112 times the chip rate rounded down to the picosecond) as well as at 7.512 ns, on one layout that both grades sign off. Before any change, release 2.0.1's routed layout was timed at 6.975 ns with the sign-off command's parasitics. This document gives that timing, the failing endpoints by class, the slow view's minimum period and the area base, and plans a fix for each class. The figures come from release 2.0.1's routed layout as built from the working tree, whose databases are those of trial h3 and release run 16 (run record Release 2.0.1). The fixes are a plan, not results.

Timing sessions
---------------

``make speed-grade-analysis`` times the final DEF in sessions of the router's timer, one for each corner and period, and writes its tables to ``build/speed_grade`` (``SPEED_GRADE_WORK``). The functional constraints set the clk period themselves and source their parts from their own folder, so the target copies the whole folder and changes only the line ``set ::clk_period``. The values that the constraints derive from the period follow it as they would in a second configuration: the crossing bound, the scan port delays at 40% of the period and the data checks of the BIST_EN pins. The port budgets, the derates of 5% and the setup uncertainty of 0.25 ns stay as they are.

Each session reads the sign-off command's SPEF of its corner, then the constraints, with propagated clocks, on-chip variation and recovery checks, as sign-off times them. It reads the flow's cell Liberty, which is the one sign-off reads, and the kit's memory Liberty. The kit's own copy of the cell Liberty gives pin capacitance ranges, and the timer takes their upper end for setup. With it, the worst setup path of this layout reads 0.13 ns less than sign-off's. Note that the project's other timing checks (solver stages, gate enables, insertion delay, reset clear path) read the kit's copy, so their setup figures can be pessimistic by about as much. The solver stage check, for example, gives the operand registers +0.102 ns where sign-off and this analysis give +0.235 ns.

At 7.512 ns the sessions agree with the sign-off run of the same layout. Worst setup is +0.2354 ns at the slow corner against sign-off's ``setup_slack_ns`` of +0.2365 ns (1.1 ps apart), and worst hold is +0.1265 ns at the fast corner, equal to sign-off's ``hold_slack_ns``.

==============  ==========  ===============  ===============  ===========  ==============  ==============  ==========
corner          clk period  setup worst      setup total      setup fails  hold worst      hold total      hold fails
==============  ==========  ===============  ===============  ===========  ==============  ==============  ==========
slow            7.512 ns    +0.235 ns        0                0            +0.344 ns       0               0
slow            6.975 ns    -0.302 ns        -2.644 ns        32           +0.344 ns       0               0
fast            7.512 ns    +2.577 ns        0                0            +0.127 ns       0               0
fast            6.975 ns    +2.040 ns        0                0            +0.127 ns       0               0
==============  ==========  ===============  ===============  ===========  ==============  ==============  ==========

At 6.975 ns every path of one period loses the whole 0.537 ns, so the 32 failing endpoints are those that kept less than that at 7.512 ns. Hold does not change.

Classes
-------

Every endpoint with less than 3 ns of setup slack at the slow corner is put in the first class whose rule it meets, in the order below. A class without failing endpoints shows its worst slack.

==============================  ==============================================================================
class                           rule
==============================  ==============================================================================
port paths                      the path starts at an input port or ends at an output port
memory read capture             the path starts at a macro's output
macro inputs                    the path ends on a macro pin
clock gate enables              the path ends on the GATE pin of a ``sg13g2_slgcp_1``
solver stages                   the endpoint's register matches a stage of the solver stage check, by name
profile-to-diagonal chain       the path starts in ``u_prof0``, ``u_prof1``, ``u_loader`` or ``u_smoother`` and
                                ends in ``u_loader`` or in the normalizer's diagonal sum (``loaded_*``)
other                           the rest, named by unit
TEST clear path                 the reset clear path check, run with the copied constraints
==============================  ==============================================================================

The gates of the working register file and the reciprocal store, which the solver stage check counts with their storage groups, fall under clock gate enables here. The profile read goes through the loader's reciprocal and noise product into the sum that adds each load to its diagonal in the normalizer (specification, Diagonal loader and Normalizer). The TEST clear path is timed by ``scripts/clear_path.tcl`` with clear arcs followed, which neither the sign-off nor the other sessions follow, and its failing BIST pins, worst slack and total come from that check's report. Its path is then taken apart in a session of its own with the same arcs.

For the worst path of each class the table gives its depth, the cells between start and end with, in brackets, those that are not buffers, inverters or delay cells, and its data path from the launching clock pin. The wire share is the net delay over that data path. A wire's capacitance shows in the delay of the cell that drives it, so the share is small on every path, and the share of the buffers, inverters and delay cells tells more about fanout and distance.

Failing endpoints at 6.975 ns
-----------------------------

Slow corner, from ``make speed-grade-analysis``:

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 8 7 6 6 38

   * - class
     - endpoints
     - worst slack
     - total
     - depth
     - wire
     - buffers
     - worst path
   * - solver: operand registers
     - 8
     - -0.302 ns
     - -1.161 ns
     - 15 (9)
     - 3.0%
     - 41.6%
     - ``u_solver.g_lane[1].op[16]`` to ``b_operand[27]``
   * - solver: lane accumulators
     - 20
     - -0.170 ns
     - -1.037 ns
     - 25 (19)
     - 1.0%
     - 18.3%
     - ``u_solver.g_lane[0].u_lane.tag_3[3]`` to ``pivot_data[0]``
   * - solver: reciprocal seed
     - 3
     - -0.172 ns
     - -0.287 ns
     - 28 (21)
     - 1.2%
     - 18.8%
     - ``u_solver.g_lane[0].u_lane.kind_3[1]`` to ``u_solver.u_recip.seed_1[7]``
   * - other (``u_normalizer``)
     - 1
     - -0.159 ns
     - -0.159 ns
     - 18 (7)
     - 2.2%
     - 63.3%
     - ``u_normalizer.select_group[3]`` to ``fetch_q[3][3]``
   * - TEST clear path
     - 1 of 18 pins
     - -0.448 ns
     - -0.448 ns
     - 13 (2)
     - 8.6%
     - 68.0%
     - ``u_core_reset/stage2_q`` through the clear of TEST to ``u_rx.u_macro/A_BIST_EN``
   * - port paths
     - 0
     - +0.174 ns
     -
     - 13 (6)
     - 8.3%
     - 42.7%
     - ``est_ready`` to ``u_slot.core_busy``
   * - memory read capture
     - 0
     - +1.304 ns
     -
     - 1 (0)
     - 0.3%
     - 7.7%
     - ``u_prof1.u_macro`` to ``u_prof1.b_capture_q``
   * - macro inputs
     - 0
     - +0.653 ns
     -
     - 14 (0)
     - 6.2%
     - 83.3%
     - ``u_apb.core_wdata_q`` to ``u_midamble.u_mid0.u_macro``
   * - clock gate enables
     - 0
     - +0.391 ns
     -
     - 15 (9)
     - 5.5%
     - 43.1%
     - ``u_solver.g_lane[1].u_lane.kind_3`` to ``u_solver.g_entry[21].u_working_gate``
   * - solver: sequencer
     - 0
     - +0.726 ns
     -
     - 17 (2)
     - 2.4%
     - 79.4%
     - ``u_normalizer.solv_start`` to ``u_solver.g_lane[].step``
   * - solver: lane products
     - 0
     - +0.302 ns
     -
     - 29 (27)
     - 0.4%
     - 4.7%
     - ``a_operand`` to ``product_ir``
   * - solver: lane sums and rounding
     - 0
     - +0.291 ns
     -
     - 30 (29)
     - 0.6%
     - 2.5%
     - ``product_ii`` to ``value_real_2``
   * - solver: lane scaling
     - 0
     - +0.245 ns
     -
     - 33 (28)
     - 0.6%
     - 12.6%
     - ``scale_2`` to ``delta_real_3``
   * - solver: reciprocal error
     - 0
     - +0.350 ns
     -
     - 29 (28)
     - 0.5%
     - 4.7%
     - ``seed_1`` to ``error_2``
   * - solver: reciprocal product
     - 0
     - +0.332 ns
     -
     - 28 (26)
     - 0.4%
     - 6.0%
     - ``seed_2`` to ``refined_3``
   * - solver: reciprocal rounding
     - 0
     - +1.034 ns
     -
     - 24 (24)
     - 0.4%
     - 0.0%
     - ``addend_3`` to ``out_mantissa``
   * - solver: reciprocal store
     - 0
     - over +3 ns
     -
     -
     -
     -
     -
   * - solver: working register file
     - 0
     - +0.190 ns
     -
     - 18 (9)
     - 2.4%
     - 45.2%
     - ``u_solver.g_lane[1].u_lane.kind_3`` to ``g_entry[42].working_value``
   * - profile-to-diagonal chain
     - 0
     - +0.263 ns
     -
     - 30 (29)
     - 0.4%
     - 1.3%
     - ``u_loader.u_recip.seed_2`` to ``refined_3``

The four classes of ordinary paths that fail add up to the 32 endpoints and -2.644 ns of the slow session. On each of their worst paths the capture register's clock arrives earlier than the launch register's: by 0.297 ns for the operand registers (2.027 against 2.324 ns), 0.105 ns for the accumulators, 0.210 ns for the reciprocal seed and 0.267 ns for the normalizer. The latest flip-flop of the layout stands at 2.463 ns, under the guard of 2.65 ns and the cap of 2.7 ns.

The operand registers fail where the sequencer's select bits (``op``, held once per lane) are decoded and buffered out to the read multiplexers of the working register file, 1,024 bits for each operand. The buffer tree of the decode takes 2.18 ns of the 6.33 ns data path. The accumulators and the reciprocal seed fail on logic: the accumulate and pivot decode of stage 3, the saturating sum, and for the seed the pivot select from lane 0 into the reciprocal's table, with 19 and 21 logic cells. The normalizer's path runs from ``select_group`` through eleven buffers, 3.99 ns of 6.30 ns, to the fetch multiplexers that read the window sums.

The TEST clear path fails at ``u_rx`` alone: -0.448 ns by the check, -0.362 ns on the flow's cell Liberty, against +0.089 ns at 7.512 ns. After the copy of the reset multiplexer of release 2.0.1 the clear of TEST is reached at 3.44 ns. TEST's net then carries a hold delay cell of 0.879 ns at its driver (``hold41853``, 0.309 ns at the fast corner), and 2.19 ns of inverters, buffers and wire to ``u_rx`` in the north-west corner. The pin must settle the strobe setup of 0.974 ns and 0.25 ns of uncertainty before the macro's next edge, which reaches ``u_rx`` 0.797 ns after the clock's own edge. With that cell every BIST_EN pin keeps at least 2.43 ns of hold at the slow corner and 0.83 ns at the fast one (``u_mid2``). The flow's repair loads several corners, so it takes the slow strobe hold of 0.939 ns at the fast corner too, 0.446 ns above the fast corner's own. Without the cell that would leave about 0.07 ns at ``u_mid2``, under the repair's hold margin of 0.1 ns, which is the likely reason for the cell. This has not been tried.

Of the classes that pass, the port paths keep the least, +0.174 ns from ``est_ready``, whose budget of 3.4 ns the faster clock does not shrink, and the working register file +0.190 ns. The ten solver stages range from -0.302 ns (operand registers) to +1.034 ns (reciprocal rounding), a spread of 1.336 ns on this reading against the limit of 1.5 ns.

Slow view minimum period
------------------------

A chip times the block by its slow Liberty view, whose clk minimum period must be at most 6.975 ns. The view of this layout (``make views``, ``charente_ce_slow_1p08V_125C.lib``) gives 7.307 ns, 0.332 ns over. The figure is read from the ``timing`` group of ``timing_type : minimum_period`` under ``pin("clk")``, the larger of its rise and fall constraint (both 7.307 ns). The view takes no credit for the clock path that launch and capture share, and stands 0.032 ns above the flat figure of sign-off (7.512 ns less 0.237 ns). Earlier layouts put that gap at up to 0.13 ns (design review, G1), so the layout needs a flat worst setup slack of about +0.13 ns at 6.975 ns, 0.43 ns more than it has on its worst path, with the flow's setup repair margin kept.

Area base
---------

The synthesized standard-cell area of release 2.0 and 2.0.1, whose RTL is the same, is 1,257,981 um2 in 74,412 cells (the synthesis area report of this build, equal in cells to the sign-off's ``synth_cells`` of runs 15 and 16). The limit of 3% is 1,295,721 um2, so all fixes together may add 37,739 um2. With the macros' 439,976 um2 in the held core of 2,191.68 by 1,462.86 um, the starting utilization would go from 52.96% to 54.14%, within the floorplan check's 53 +/- 1.5%.

A trial synthesis of the same RTL by the synthesis script with the copied constraints (``SYNTH_SDC``) and an output folder of its own (``SYNTH_OUT``), not placed, gave 74,032 cells and 1,253,280 um2, 4,701 um2 (0.4%) less than at 7.512 ns. Its own estimate misses the faster clock by 0.17 ns, as it missed 7.512 ns by 0.17 ns, and it cannot show whether the failing classes close once placed.

Planned fixes
-------------

The plan applies the fixes class by class in this order, each at its cause: synthesis timed at 6.975 ns, placement of the stage that binds, clock arrival within the insertion cap, register copies from placed timing, and logic restructured inside a stage only where these fail. Only the last changes the logic. The areas are estimates from the library's cell areas (a scan flip-flop 63.5 um2, a delay cell 16.3 um2) and are not measured, apart from the trial synthesis.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - class
     - first fix, then the next in order
     - area
     - reason
   * - every class
     - The layout is synthesized at 6.975 ns. The analysis is repeated on the new layout before any further fix.
     - -4,701 um2 (trial)
     - The layout was synthesized for 7.512 ns, and the four failing classes are logic or fanout of logic.
   * - solver: operand registers
     - Synthesis, then the operand gate's subtree later by up to 0.15 ns, then copies of the select bits ``op_a`` and ``op_b`` for each half of the register file in each lane.
     - +100 um2 clock, +1,800 um2 copies (28 flip-flops)
     - The capture clock is 0.30 ns early, and 2.18 ns of the path is the buffer tree of one select bit. Lane products keep +0.30 ns from ``b_operand``, which bounds the skew.
   * - solver: lane accumulators
     - Synthesis, then the result and accumulator gates' subtrees later by up to 0.1 ns; a registered slot decode in stage 3 only if these fail.
     - +100 um2 clock, +500 um2 restructure
     - 19 of 25 cells are logic, and the capture clock is 0.105 ns early.
   * - solver: reciprocal seed
     - Synthesis, then the reciprocal placed between the two lanes' accumulators, then the reciprocal gate's subtree later by up to 0.15 ns.
     - +100 um2
     - 21 of 28 cells are logic on a path from lane 0 into the reciprocal, and the capture clock is 0.21 ns early. The error stage keeps +0.35 ns from ``seed_1``.
   * - other (``u_normalizer``)
     - Synthesis, then the normalizer's fetch placed against the builder's window sums, then copies of ``select_group`` for each quarter of the window sums.
     - +760 um2 (12 flip-flops)
     - 63% of the path is buffers that carry the select over the window sums.
   * - TEST clear path
     - The hold repair takes each corner's own strobe margins, so that it does not pad TEST's net beyond sign-off's need. A copy of TEST beside ``u_rx``, with the same load and clear, only if that fails. The cycle at which TEST falls does not move.
     - -16 um2 (one delay cell), +73 um2 copy
     - The delay cell of 0.879 ns at TEST's driver is more than the path's miss, and with it every BIST_EN pin keeps at least 0.83 ns of hold at the fast corner.
   * - port paths, working register file, stages over +0.2 ns
     - None now. Each is timed again on every new layout.
     - 0
     - They pass, but a new placement can move the +0.17 to +0.30 ns that they keep.

The estimates add up to about 3,400 um2 besides the synthesis, under a tenth of the 37,739 um2 that the limit allows. ``make speed-grade-analysis`` runs in under a minute on a routed layout and its sign-off parasitics, and is repeated after each fix.
