Runs 7 and 8: the layout of the APB fix, and the release bars
=============================================================

A reset sweep added to ``test=core_reset`` failed on the RTL of commit dff34d3: a midamble write refused for the enable was reported good when the core reset fell in the last pclk cycle before ``pready``. Commit 492c735 takes the reset off the core's response flag (``runs/README.rst``, RTL freeze). Synthesis of the new RTL gave 75,505 cells, against 75,684 before, so every later stage was run again.

Run 7
-----

Run 7 took the new netlist through the unchanged flow (commit fecccd0). Placement met setup before repair (+0.143 ns), and the ECO closed setup and hold on the scaled parasitics, but the clock tree came out 0.3 ns over the insertion cap::

    clock: clk arrivals, tree repaired, late at the slow corner
    clock:   flip-flops 13187 from 2.098 to 2.289 ns, mean 2.178 ns
    clock: clk arrivals, routed, late at the slow corner
    clock:   flip-flops 13187 from 2.125 to 3.268 ns, mean 2.272 ns
    clock: clk arrivals, after the ECO, late at the slow corner
    clock:   flip-flops 13187 from 1.836 to 2.991 ns, mean 1.985 ns

Every late register belonged to the output buffer. Each of its 32 entries had 23 registers south of the profile pair and 20 north of it, with the entry's clock gate on the south side, so each gated clock had a subtree on both sides. The pair stands against the east edge and blocks Metal1 to Metal4, so the northern branch was routed round the pair's west end: 4.3 mm of wire on one gated clock, 0.563 pF on its buf_16, 0.39 ns of wire delay and 0.83 ns of slew at the far buffer. On run 5 the same entries lay wholly north of the pair.

Trials t2 to t4
---------------

The first fix tried held the output stage's registers and clock gates in a placement region north of the pair. The router closes such a region to every other cell, whatever its type.

=====  ================================================  ==============================================================
trial  region                                            result
=====  ================================================  ==============================================================
t2     150 um west of the pair's west end to the east    placed WNS -3.045 ns before repair, from ``est_ready`` to
       edge, north of the pair                           ``port_q`` through select logic outside the region; stopped
t3     150 um east of the pair's west end to the east    placed WNS -2.753 ns; global routing overflowed: 2,615 nets
       edge, north of the pair                           must cross the region's edge past ``u_prof1`` (GRT-0232)
t4     the whole core but the corner south of the pair   refused by global placement: the cells outside the region
                                                         need 305% of the rows left to them (GPL-0301)
=====  ================================================  ==============================================================

Synthesis names the output stage's select logic by number, so it cannot join the region, and a region that excludes everything else cannot hold the unit's neighbours either. These trials were dropped.

Run 8
-----

Run 8 keeps run 7's placement and copies each clock gate whose registers lie both north and south of the pair onto the far side before the tree is built (``flow/gate_clones.tcl``, flow commit ee77a49). The copy takes the gate's clock, enable and test inputs and the registers on its side::

    clock: 68 clock gates copied beside the profile pair, taking 850 registers
    clock: clk arrivals, routed, late at the slow corner
    clock:   flip-flops 13187 from 2.294 to 2.614 ns, mean 2.409 ns
    clock: clk arrivals, after the ECO, late at the slow corner
    clock:   flip-flops 13187 from 2.295 to 2.622 ns, mean 2.410 ns

======================================  =========  =========  =========
extracted routed design, scaled rules   run 7      run 8      run 8
                                        after ECO  routed     after ECO
======================================  =========  =========  =========
setup slack, slow (ns)                  +0.265     -0.129     +0.266
total negative setup slack (ns)         0.000      -0.145     0.000
hold slack, fast (ns)                   +0.108     +0.084     +0.108
hold slack, slow (ns)                   +0.267     +0.224     +0.330
latest flip-flop clock (ns)             2.991      2.614      2.622
======================================  =========  =========  =========

The router ended with no violation. The sign-off equivalence checks prove the copies as enables of the registers they clock.

Sign-off of run 8
-----------------

``make signoff SIGNOFF_RECORD=--record`` on run 8 (commit 4705bbb, 50 minutes with ``-j 8``, KLayout's extra decks left out as at a release)::

    SIGNOFF PASS charente_ce: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  faults       15 of 15 items passed, 289 s
    PASS  mutants      2 of 2 items passed, 2178 s
    PASS  lvs          11 of 11 items passed, 1827 s
    PASS  drc          3 of 3 items passed, 2028 s
    PASS  goals        5 of 5 items passed, 0 s

The record was renewed with this run, because the RTL fix and the new layout moved the wire length by 5% and the setup slack by 1.1% of the period:

==================  ==========  ==========
figure              run 5       run 8
==================  ==========  ==========
setup slack (ns)    +0.268      +0.352
hold slack (ns)     +0.110      +0.095
cell area (um2)     1,648,720   1,623,600
die area (um2)      3,263,380   3,261,961
wire length (um)    7,246,750   6,885,359
power (mW)          60.53       60.20
synthesis cells     75,677      75,498
==================  ==========  ==========

Setup is worst at lane 1's accumulator control (``tag_3[0]`` to ``acc_imag[1][17]``), hold at the fast corner on a scan input (``scan_in[0]`` to ``u_solver.u_recip.addend_3[6]``). The static IR drop is 0.071% on VDD and 0.082% on VSS, LVS compares 404,231 instances, 93,726 nets and 247 ports without a fault, and the die (3,261,961 um2) meets the outline goal of 3,264,000 um2. The project's own checks all passed::

    insertion_delay        insertion_delay: PASS            (slow 2.314 to 2.642 ns at flip-flops)
    insertion_delay_typ    insertion_delay: PASS            (1.504 to 1.743 ns)
    insertion_delay_fast   insertion_delay: PASS            (1.036 to 1.220 ns)
    utilization            utilization_pct 64.36
    check_floorplan        129 passed, 0 failed
    scan_flush             scan flush: PASS 8 of 8 chains shift, 13288 scan flip-flops
    register_copies        register_copies: PASS: 106 bits ... at most 117 loads before and 62 after
    solver_stages          solver_stages: PASS: spread 1.263 ns over 10 stages (limit 1.5 ns)

The views of run 8 pass ``flow/views_check.py``; the slow view's minimum period is 7.246 ns. The clock-to-output of ``est_valid`` in the slow view rose from 3.192 ns on run 5 to 4.134 ns, because part of the output stage lies south of the pair (specification, Placement of the units).

The release bars
----------------

``signoff run signoff/charente_ce.toml --release`` on run 8 (commit 176b6d5, 62 minutes with ``-j 6`` while another run shared the machine) compared the main figures with the renewed ``runs/signoff.csv`` and found all 21 within 2%::

    PASS  faults       15 of 15 items passed, 403 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS charente_ce: 31 passed; not applicable: frozen, rebuilt, levels

Nothing failed, so nothing went to ``signoff/pending``. The release leaves out KLayout's extra decks for a block of over 10,000 cells, as its drc check notes, and it did not check density.

Run 9: release 1.0
------------------

Run 9 is ``make signoff views NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8`` in a fresh clone of commit 176b6d5 (tag v1.0), with an empty build folder. Its synthesis netlist and its placed, routed and final databases, the final DEF, the abstract LEF, both Liberty views, the netlist and the SDC are identical to run 8's, and its GDS differs only in the dates of its library and cell records. The record check compared the main figures with ``runs/signoff.csv`` and found all 21 within 2%::

    signoff                SIGNOFF PASS charente_ce: 30 passed; not applicable: lock, frozen, rebuilt, levels
    insertion_delay        insertion_delay: PASS
    insertion_delay_typ    insertion_delay: PASS
    insertion_delay_fast   insertion_delay: PASS
    utilization            utilization_pct 64.36
    check_floorplan        129 passed, 0 failed
    scan_flush             scan flush: PASS 8 of 8 chains shift, 13288 scan flip-flops
    xcheck                 xcheck: PASS in 0 s
    register_copies        register_copies: PASS: 106 bits ... at most 117 loads before and 62 after
    solver_stages          solver_stages: PASS: spread 1.263 ns over 10 stages (limit 1.5 ns)
    views: PASS

Every test script of the own checks passed as well. The lock comparison is not applicable outside the project's own folder. The bench's eleven runs took 25.4 seconds of simulation, and the mutants and faults checks gave 27 of 30, 16 of 20 and 15 of 15. The first attempt at run 9 was started beside the release bars and lost its sign-off process to the machine's memory limit after the flow had finished; the second, alone, took 47 minutes from the built layout, and the flow took 13 minutes in the first.

KLayout's extra decks
---------------------

The extra decks ran on run 8's GDS from a copy of the configuration kept outside the repository, with ``extra_rules = true`` and a patience of 40, as ``signoff run ... --only drc -j 3``, started at 04:25 beside the other runs. Every deck finished without a marker, and the drc check passed with all 862 rules in 15,002 seconds::

    PASS  drc          3 of 3 items passed, 15002 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

=========  ============  =======
deck       finished at   markers
=========  ============  =======
extra 1    05:01         0
extra 2    05:45         0
extra 3    06:28         0
extra 5    06:52         0
wells      07:05         0
main       07:40         0
extra 4    07:48         0
extra 0    08:35         0
=========  ============  =======

Deck 0 (front-end device rules) took about 4 hours and deck 4 (latch-up) about 3 hours 12 minutes, each on one core. On run 5 deck 0 had been stopped after 200 minutes without a verdict. Density was not checked by this run either.

Not done on run 8: the whole runs leave out KLayout's extra decks, which ran apart, density was not checked, and the layout of the output stage and of ``u_prof1``'s capture registers across the pair was not changed.
