Runs 4 and 5: the ECO on sign-off's parasitics
===============================================

Run 3 met setup by +0.343 ns on the flow's extraction and missed it by 0.168 ns at sign-off, on 27 endpoints. A margin of 0.3 ns had not covered the difference, so the two extractions were compared on run 3's final database before any further repair.

Cause
-----

The router's timer read the failing path from ``u_solver.g_lane[1].u_lane.tag_3[0]`` to ``acc_imag[1][4]`` on four sets of parasitics of the same layout, in one session each, at the slow corner:

=====================================================  ==============  ===========  =========
parasitics                                             load of         arrival at   worst
                                                       load_slew40912  _119494_/Y   slack
                                                       (pF)            (ns)         (ns)
=====================================================  ==============  ===========  =========
flow's extraction (cuts at 2 ohms, nominal rules)      --              --           +0.065
cuts at the technology LEF's 20 to 22 ohms             0.372           7.327        -0.086
cuts restored and rules scaled by 1.12                 0.415           7.686        -0.430
sign-off's slow SPEF, read by the router's timer       0.417           7.675        -0.394
=====================================================  ==============  ===========  =========

Two differences account for it. The platform's RC script sets every cut layer to 2 ohms, while the kit's technology LEF, which sign-off extracts with, gives 22 ohms for contacts, 20 for Via1 to Via4, 4 for TopVia1 and 2.2 for TopVia2. Sign-off also writes its slow SPEF with a capacitance unit of 1.12 pF and its fast SPEF with 0.88 pF, so the slow corner is timed on 12% more capacitance than was extracted. With both taken into the flow's extraction, the router's timer reads the sign-off SPEF's loads to within 1%. The same timer reads that SPEF 0.23 ns more pessimistically than sign-off does on this path (-0.394 against -0.168 ns).

Fix
---

The ECO stage (``flow/eco.tcl``) now restores the cut resistances from the technology LEF, writes copies of the rules with every capacitance scaled by 1.12 and by 0.88 (``flow/scale_rules.py``), repairs setup and limits on the first and checks hold at the fast corner on the second, repairing again there if needed. Its setup margin fell from 0.3 to 0.05 ns.

Run 4
-----

Run 4 is run 3's flow with that ECO (flow 516c4df, RTL dff34d3). Synthesis, placement, the tree and routing came out bit for bit as in run 3 (the same hashes of ``3_place.odb``, ``4_cts.odb`` and ``5_route.odb``), so the ECO alone differs:

==================================  =========  =========
extracted routed design,            routed     after ECO
scaled rules
==================================  =========  =========
setup slack, slow (ns)              -0.718     +0.081
total negative setup slack (ns)     -333.5     0.000
hold slack, fast (ns)               +0.061     +0.119
hold slack, slow (ns)               +0.290     +0.332
pins at or over a limit             6,935      0
==================================  =========  =========

Two rounds of repair took 104 seconds. Run 4 has 94,631 standard cells, 1,648,326 um2 of them, 65% of the core with the memories. The latest register's clock arrival rose from 2.639 to 2.673 ns in the ECO.

The sign-off checks of timing then passed (``signoff run --only slack,electrical,clocks``)::

    PASS  electrical   19 of 19 items passed, 422 s
    FAIL  slack        39 of 40 items passed, 423 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    PASS  clocks       16 of 16 items passed, 742 s
    figures: period_ns=7.512 setup_slack_ns=0.1053 hold_slack_ns=0.11051

The only failure was the stale pending row for setup.

The whole sign-off of run 4 (``make signoff`` at commit ee58b34, 35 minutes with ``-j 8``) ended with ``SIGNOFF PASS charente_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. KLayout's extra rule decks were left out, as in a release run of a block of over 10,000 cells (``[decks] extra_rules = false``), and its main deck found no violation. The figures went to ``runs/signoff.csv``::

    PASS  lvs          11 of 11 items passed, 1799 s
    PASS  drc          3 of 3 items passed, 1971 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           2 of 2 items passed, 2042 s
    figures: ... setup_slack_ns=0.1053 hold_slack_ns=0.11051 ... cell_area_um2=1.6483e+06 power_mw=60.526

The project's own checks passed, except the solver's stage spread: 1.523 ns from the lane accumulators (-0.105 ns on the router's timer) to the reciprocal's rounding stage (1.418 ns), against 1.5 ns. The insertion delay read 2.700 ns at the latest register on the written slow parasitics, on the cap.

Two findings on run 4 called for run 5. The hand-off Liberty view of the slow corner gives clk a minimum period of 7.534 ns, though the same session meets 7.512 ns with 0.096 ns of slack: the model takes no credit for the clock path that launch and capture share, 0.12 to 0.15 ns on the worst paths. A chip that checks the view's minimum period would flag the block. The ECO's setup margin was therefore raised to 0.2 ns, and its insertion guard lowered to 2.65 ns, since the ECO had added 34 ps to the latest register.

Run 5
-----

Run 5 is run 4 with the ECO's setup margin at 0.2 ns and its insertion guard at 2.65 ns (flow 361e1e8). The flow was run from the floorplan on, and again gave run 3's routed database. The guard did not act, since the routed design's latest register stood at 2.639 ns.

==================================  =========  =========  =========
extracted routed design,            routed     run 4      run 5
scaled rules                                   after ECO  after ECO
==================================  =========  =========  =========
setup slack, slow (ns)              -0.718     +0.081     +0.213
hold slack, fast (ns)               +0.061     +0.119     +0.120
hold slack, slow (ns)               +0.290     +0.332     +0.333
latest register clock (ns)          2.639      2.673      2.644
standard cells                      --         94,631     94,626
==================================  =========  =========  =========

The whole sign-off of run 5 (``make signoff``, 40 minutes with ``-j 8``) passed::

    PASS  slack        39 of 39 items passed, 511 s
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          11 of 11 items passed
            top/charente_ce compared 399053 instances, 95064 nets and 247 ports
    PASS  ir           2 of 2 items passed, 2461 s
    figures: ... setup_slack_ns=0.26762 hold_slack_ns=0.11041 ... cell_area_um2=1.6487e+06 power_mw=60.533
    SIGNOFF PASS charente_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and so did the project's own checks::

    insertion_delay        insertion_delay: PASS
    utilization            utilization_pct 65.12
    check_floorplan        129 passed, 0 failed
    scan_flush             scan flush: PASS 8 of 8 chains shift, 13288 scan flip-flops, 3832 edges a clock
    register_copies        register_copies: PASS: 106 bits of step, op_early, op, b_operand, shift copied in 2 lanes,
                           at most 123 loads before and 66 after
    solver_stages          solver_stages: PASS: spread 1.408 ns over 10 stages (limit 1.5 ns), from 0.010 ns
                           (lane accumulators) to 1.419 ns (reciprocal rounding)

Sign-off's slack tables of run 5:

==========================  =========  =========  =========
slack (ns)                  slow       typical    fast
==========================  =========  =========  =========
setup, func                 +0.268     +1.677     +2.412
hold, func                  +0.338     +0.195     +0.110
hold, shift                 +0.338     +0.195     +0.110
==========================  =========  =========  =========

The worst setup path is again the accumulator control of MAC lane 1 (``tag_3[0]`` to ``acc_real[1][15]``), and the worst hold path the received-spectrum input ``rx_data[42]`` at the fast corner. The insertion delay on sign-off's slow parasitics is 0.805 to 2.670 ns, the clk port registers lie within 0.097 ns of the mean arrival, and the static drop is 0.073% on VDD and 0.123% on VSS. The slow Liberty view's minimum period for clk is 7.314 ns.

Run 6: from a clean checkout
----------------------------

``make signoff views`` in a fresh clone of commit 6e589c5, with an empty build folder and no earlier stage to reuse, rebuilt the block from synthesis (75,684 cells) to GDS in 14 minutes with 8 threads, while another sign-off run shared the machine. Its ``3_place.odb`` and ``5_route.odb`` have the hashes of runs 3 to 5, its ECO report is run 5's line for line, and its final DEF is byte for byte run 5's. The GDS differs only in the date of its header. The whole sign-off gave ``SIGNOFF PASS charente_ce: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``, with the lock comparison not applicable in a clone outside the project's folder, and the same figures as run 5. Every own check passed with run 5's figures, and the views check passed on views equal in size to run 5's.

From ``report.json`` of run 5's whole sign-off::

    "verdict": "PASS", "release": false, "not_run": []
    "lines_percent": 99.04, "branches_percent": 98.63, "mutants_percent": 86.67, "control_mutants_percent": 75.0
    "synth_cells": 75677, "logic_cells": 70457, "registers": 13288, "placed_cells": 94626
    "cell_area_um2": 1648723.5, "macro_area_um2": 439975.7, "utilisation_pct": 65.12
    "wire_length_um": 7246748.2, "vias": 832309, "router_violations": 0, "power_mw": 60.53
    slack  setup/func/slow_1p08V_125C     pass  0.26762 ns (at least 0)
    slack  recovery/func/slow_1p08V_125C  pass  2.0623 ns (at least 0)
    ir     drop/VDD                       pass  0.072917 % (at most 3), 0.875 mV at clk_memory_5_0
    ir     drop/VSS                       pass  0.12283 % (at most 3), 1.47 mV at clkbuf_leaf_499_clk
    drc    deck                           pass  ran 590 KLayout rules

KLayout's extra rule decks on run 5
-----------------------------------

The whole runs leave KLayout's extra rule decks out (``[decks] extra_rules = false``), as a release run of a block of over 10,000 cells does. They were run once on run 5's GDS by the sign-off command's own drc check, from a copy of the configuration with ``extra_rules = true`` and ``patience = 6`` kept outside the repository (``signoff run --only drc -j 6``, from 23:30). Each extra deck runs on one core:

=============  ==============================  ===========  ==========
deck           rules                           time (min)   markers
=============  ==============================  ===========  ==========
main           front and back end              66           0
wells          well checks                     41           0
extra 1        latch-up (one LU rule)          24           0
extra 2        latch-up (one LU rule)          44           0
extra 3        latch-up (one LU rule)          40           0
extra 4        latch-up (LU)                   186          0
extra 5        slots (Slt), metal fill         24           0
extra 0        front-end device rules          over 200     not finished
=============  ==============================  ===========  ==========

Extra deck 0 (wells, implants, gates, contacts, devices and seal ring rules) had not finished after 200 minutes on one core and was stopped at 03:00 so that the work could land, so the run gave no verdict. Every deck that finished found no marker.
