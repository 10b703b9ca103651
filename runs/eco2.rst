ECO 2: the memory test access with its wires planned from the data flow
========================================================================

Release 1.2 has the function of release 1.1 at the same level, ``charente_ce_eco1``, with the same limits and goal, built again as an ECO on release 1.0's final database (specification, Memory test unit and ECO). Release 1.1 ended open on the goal ``cells_added``: its ECO added 2,362 cells against at most 1,990.

The cause in release 1.1
------------------------

``make eco-nets`` counts the cells that the ECO added and the routed wire of the nets that it touched, by the group of nets that each buffer tree serves (``scripts/eco_nets.tcl``). A tree is a driver and every net behind its buffers, inverters and delay cells, and its group is decided by what it drives. Wire counts only the nets of a tree that have a pin of an added cell or of a BIST input, released wire of such a net included. On run 12's final database (release 1.1), against release 1.0's instance names:

==============================  =====  =====  ==============  =========
group                           trees  nets   repair buffers  wire (mm)
==============================  =====  =====  ==============  =========
BIST address                    8      99     91              44.4
BIST data                       32     372    340             172.8
BIST direction                  2      29     27              11.4
BIST strobes                    9      26     17              11.1
BIST_EN                         1      17     14              6.1
BIST mask ties                  288    288    0               4.5
read multiplexer inputs         288    506    86              176.8
read multiplexer                331    492    158             81.1
read path to the APB response   32     48     0               4.6
scan enable                     1      2,504  12              4.7
other patch nets                706    1,594  457             291.9
released paths                  178    1,835  153             83.1
total                                         1,355           892.5
==============================  =====  =====  ==============  =========

The other cells were 72 registers, 923 patch cells, 9 clock leaf buffers and 3 port buffers. The write side (address, data, direction, strobes and enable) took 489 buffers, the read multiplexer and its inputs 244, and the other patch logic 457, the largest group. Its largest trees were the APB side's load enable of the bridge's hold registers (89 loads, 37 buffers, 15 mm), a tie cell holding the reset pins of the 42 shared BIST flip-flops (5 mm, 7 buffers), and the 32 paths from ``pwdata`` to the hold registers, whose load multiplexers the patch made anew (about 1.5 mm each). Every new cell had started at the mean of all its pins, refined over 30 rounds with the other new cells, so the patch gathered into one cluster between ``u_mid2`` and ``u_prof0`` (``runs/eco1.png``), and each of these nets ran from its own place to that cluster and back.

The shared address, data and direction flip-flops drove one net each to nine ports on seven memories, 5.4 mm of wire a net for the data, and needed 10.6 buffers a net. The read multiplexer took 288 capture flip-flop outputs to that cluster.

Trials
------

Trials e9 to e13 were made from release 1.0's final database of run 12 (the build folder's release 1.0 stages were copied from run 12's and not rebuilt), with the flow and patch of the work tree at the time. Their figures are the repair stage's, on parasitics scaled as sign-off scales them, and the cell counts are those of ``scripts/eco_nets.tcl``.

Trial e9 merged the read word along the memories (specification, Memory test unit), kept the shared BIST flip-flops, took the scan enables of the new registers from the released scan enable tree, and placed every new cell at the median of the drivers of the nets that it reads and the loads of the nets that it drives. Its patch held 72 registers and 1,000 cells. With an even number of points that median took the upper of the middle two, so cells with two anchors went to a corner of their box, and the route of the changed nets left 1,925 tracks over the adjusted capacity on 1,610 gcell edges (1,020 on 921 in release 1.1). The repair's first round inserted 1,357 buffers for the limits, took two register-tree delay cells out and left 127 routing violations, after which it put 3,445 cells back. e9 was stopped in the repair's second round. e10 added the buffering of the patch's nets before the route to e9 (798 buffers) and was stopped in its route, to take the fixes of e11.

Trial e11 took the BIST direction, address and data straight from the bridge's request flip-flops (30 registers and 911 cells in the patch), used the mean of the middle two points for an even median, and buffered every net with a pin of a new cell or of a BIST input before the route (803 buffers). The route's clock wire rule stopped it: after three rounds ``clknet_leaf_3__000412_`` was still 496.6 um against 446.9 um, 11% longer. With the rule changed to name such a net and go on (``flow/clock_wires.tcl``), e11 ran to the end of the repair in twelve rounds:

::

      setup slack, slow                   -0.415    0.249 ns
      hold slack, fast                      0.049    0.053 ns
      hold slack, slow                      0.144    0.266 ns
    clock:   flip-flops 13217 from 2.306 to 2.770 ns, mean 2.426 ns        (routed)
    eco: 1 register tree delay cells taken out: clk_register_delay31457
    clock:   flip-flops 13217 from 2.204 to 2.665 ns, mean 2.325 ns        (after the patch)

It added 2,106 cells: 30 registers, 911 patch cells, 4 clock leaf buffers, 3 port buffers, 803 buffers before the route and 355 repair buffers. The latest registers were the new ones on ``eco1_clock_leaf1``, a ``sg13g2_buf_4`` beside its parent's driver whose own wire reached its eight registers with 0.255 pF (0.41 ns of slew, 0.40 ns of delay). Of the buffers placed before the route, 56 sat on released nets that had only gained a load beside their driver, the capture flip-flops of ``u_prof1`` among them, which the estimate from placement took over their limits.

Trial e12 weighted a driven net of more than twelve loads once for every eight loads, so that a register whose output fans out widely goes to its loads (the port selects), made each new clock leaf buffer a ``sg13g2_buf_16``, and buffered before the route only the nets that a new cell drives or that reach a BIST input, with ``sg13g2_buf_4`` or stronger (627 buffers). The route took 27 minutes and left 1,348 tracks over the adjusted capacity on 1,136 edges. No released clock net came out more than 10% longer, but the parent of ``u_prof1``'s capture leaves, ``clknet_7_52__f_clk``, which runs round the profile pair's west end, grew by 62.5 um to 1,604 um, and its capacitance rose from 0.266 pF to 0.379 pF among the new wires there. The leaf behind it, ``clkbuf_leaf_394_clk``, then arrived 0.19 ns later, and the capture flip-flops of ``u_prof1`` were the latest registers at 2.851 ns before the repair took two register-tree delay cells out (2.705 ns after). The repair ran 23 rounds:

::

      setup slack, slow                   -3.437    0.255 ns
      hold slack, fast                     -0.035    0.117 ns
      hold slack, slow                      0.305    0.302 ns

It added 1,995 cells, 5 over the goal: 30 registers, 911 patch cells, 4 clock leaf buffers, 3 port buffers, 627 buffers before the route and 420 repair buffers.

=============================  ==========  ===============  ======
group                          before the  repair, e12      wire
                               route, e12                   (mm)
=============================  ==========  ===============  ======
BIST address                   73          15               40.7
BIST data                      233         64               176.7
BIST direction                 22          2                11.7
BIST strobes                   9           3                5.8
BIST_EN                        8           3                6.8
read multiplexer inputs        0           98               162.7
read multiplexer               82          3                113.6
other patch nets               200         112              214.2
released paths                 0           120              62.3
=============================  ==========  ===============  ======

The read word's path still crossed the profile pair's west end twice, into ``u_prof1``, whose pins face north, and back to ``u_prof0`` on the south face, 64 wires through the channel that ``clknet_7_52__f_clk`` and the BIST nets of ``u_prof1`` use.

Trial e13 joined ``u_prof1``'s word to the row's at ``u_prof0`` (30 registers and 910 cells), so that it crosses the west end once. Its patch took 604 buffers before the route, and the route of the changed nets left 1,233 tracks over on 1,028 edges. The clock wire rule, then at more than 10% and 20 um, routed four gated solver leaves again over three rounds, and two came out longer than they went in: ``clknet_leaf_3__000412_`` ended at 711.9 um against 446.9 um and ``clknet_leaf_5__000396_`` at 582.4 um against 508.4 um. ``clknet_7_52__f_clk`` grew by 69.9 um (4.5%), under the rule, and its capacitance rose to 0.406 pF, so the capture flip-flops of ``u_prof1`` were the latest registers at 2.882 ns before the repair and at 2.743 ns after it had taken two register-tree delay cells out, over the cap of 2.7 ns. The repair ran 21 rounds, and 171 of its buffers went on released paths, most of them in lane 1 of the solver, whose gated leaves the route had lengthened:

::

      setup slack, slow                   -4.503    0.226 ns
      hold slack, fast                     -0.076    0.108 ns
      hold slack, slow                      0.298    0.294 ns

e13 added 1,976 cells, under the goal: 30 registers, 910 patch cells, 4 clock leaf buffers, 3 port buffers, 604 buffers before the route and 425 repair buffers. Routed again first on Metal4 and Metal5 alone, in a session on e13's routed database, ``clknet_7_52__f_clk`` took 799 um, ``clknet_leaf_3__000412_`` 531 um, ``clknet_leaf_5__000396_`` 573 um and ``clknet_leaf_2__000448_`` 541 um, in 13 seconds and with no violation left. The rule now routes again every released clock net that comes out more than 20 um longer, on the upper layers alone (``flow/clock_wires.tcl``).

Trial e14 is e13 with that rule. After the route of the changed nets it routed ``clknet_7_52__f_clk`` (1,586.5 um against 1,541.5 um) and two gated solver leaves again on the upper layers, and after three rounds two leaves stayed 25 to 38 um over their released lengths. The repair ran eleven rounds, took no register-tree delay cell out, and its own route left ``clknet_leaf_5__000396_`` at 998.2 um, which the rule brought back to 551.8 um:

::

      setup slack, slow                   -4.506    0.316 ns
      hold slack, fast                     -0.074    0.116 ns
      hold slack, slow                      0.299    0.282 ns
    clock:   flip-flops 13217 from 2.308 to 2.618 ns, mean 2.426 ns        (routed)
    clock:   flip-flops 13217 from 2.309 to 2.621 ns, mean 2.427 ns        (after the patch)
    clock:   memory clock pins 9 from 0.832 to 1.005 ns, lead on the mean 1.422 to 1.595 ns

e14 adds 1,975 cells, under the goal of 1,990: 30 registers, 910 patch cells, 4 clock leaf buffers, 3 port buffers, 604 buffers before the route and 424 repair buffers. ``make eco-clock-wires`` finds two released clock nets more than 20 um longer than in release 1.0, ``clknet_leaf_5__000396_`` (508.4 um to 551.8 um) and ``clknet_leaf_3__000412_`` (446.9 um to 486.5 um), both gated leaves of the solver. A sign-off of e14 with ``--only frozen,goals,clocks,electrical,slack`` passed frozen (974 changes allowed, none outside them), electrical (19 of 19) and slack (39 of 39, setup +0.386 ns, hold +0.097 ns) and read ``cells_added`` at 1,975, but failed clocks: 184.28 ps of clock pin slew at the typical corner, against 150 ps, at ``u_memory_test.bist_men_q[7]`` and three more of the new registers. Their leaf buffer stood beside its parent's driver, and its own wire reached registers a few hundred micrometres away. A release run started from commit 1884570, which held e14's flow, was stopped at that.

Trial e15 put each new leaf buffer at the centre of its registers, on the parent's own net. The parents' wires then had to reach it, up to 314 um further (``clknet_7_18__f_clk``, 201.1 um to 515.1 um), and the clock wire rule spent its three rounds routing them again, so that four gated solver leaves stayed 23 to 99 um longer. The latest register came out at 2.733 ns after the route, the repair took ``clk_register_delay31457`` out, and setup ended at +0.047 ns. It added 1,858 cells, with 307 repair buffers. Trial e16 feeds each leaf buffer at the centre from a ``sg13g2_buf_8`` beside the parent's driver, so that the parent's released wire keeps a stub and the feed buffer's own wire, with one load, takes the distance, and the clock wire rule leaves out the parents that drive a new buffer. e16 added 1,926 cells (30 registers, 910 patch cells, 8 clock buffers, 3 port buffers, 604 buffers before the route and 371 repair buffers), and its new clock leaves stayed short. But ``clknet_7_52__f_clk`` came out under 20 um longer, so the rule left it among the changed nets, and the capture flip-flops of ``u_prof1`` arrived at 2.838 ns after the route; the repair took ``clk_register_delay31457`` and ``clk_register_delay31456`` out (2.685 ns after it), with setup at +0.215 ns and hold at +0.067 ns fast. A release run started from the commit of e16's flow (b1ee603) was stopped. Trial e17 routes ``clknet_7_52__f_clk`` again first on Metal4 and Metal5 after the first route in any case, as the rule had done in e14, and a release run was started from its flow (commit 11e6e2d) beside it. The net took 788 um (1,541.5 um in release 1.0), but the latest registers after the route were now the new ones, at 2.838 ns: the greedy grouping had put eight registers from all over the die on ``eco1_clock_leaf1``, whose ``sg13g2_buf_4`` at their centre drove 0.233 pF with 0.379 ns of slew. The repair took two register-tree delay cells out again, and the release run was stopped. Trial e18 groups the new registers by up to eight within 150 um of one another: 13 groups of one to eight, each with its leaf buffer and feed buffer. The release run (run 13) was started from its commit (cb99d7f) beside it.

e18 routed ``clknet_7_52__f_clk`` at 788 um and left two gated solver leaves 36 to 84 um longer after the route's three rounds. After the route the latest registers were the new state and port registers on ``eco1_clock_leaf12``, eight within 150 um fed from ``clknet_9_8__f_clk``, at 2.722 ns: the feed buffer adds 0.142 ns and the leaf's ``sg13g2_buf_4`` 0.274 ns with 0.108 pF. The repair took one register-tree delay cell out, ``clk_register_delay31457``, which brought the latest register to 2.619 ns, and ran to:

::

      setup slack, slow                   -4.711    0.167 ns
      hold slack, fast                     -0.114    0.112 ns
      hold slack, slow                      0.301    0.298 ns
    clock:   flip-flops 13217 from 2.308 to 2.722 ns, mean 2.425 ns        (routed)
    eco: 1 register tree delay cells taken out: clk_register_delay31457
    clock:   flip-flops 13217 from 2.206 to 2.619 ns, mean 2.323 ns        (after the patch)

e18 adds 1,965 cells: 30 registers, 910 patch cells, 26 clock buffers (13 leaf and 13 feed buffers), 3 port buffers, 605 buffers before the route and 391 repair buffers. The committed frozen table was written again from e18's lists, with the delay cell under ``except`` (commit of the release), and run 13's checkout was moved on to that commit before its ECO stage began. The delay cell is the cause left open on the insertion target: a leaf buffer of the strongest size at the group's centre, or none where the group's centre lies beside the parent's driver, would take about 0.12 ns off those registers, and was not tried.

Buffers and wire by group, release 1.1 (run 12) against e14:

=============================  ================  ==========================  =============
group                          repair, 1.1       before route + repair, e14  wire (mm),
                                                                             1.1 / e14
=============================  ================  ==========================  =============
BIST address                   91                73 + 4                      44.4 / 41.0
BIST data                      340               236 + 64                    172.8 / 176.2
BIST direction                 27                22 + 0                      11.4 / 10.6
BIST strobes                   17                9 + 1                       11.1 / 5.5
BIST_EN                        14                8 + 5                       6.1 / 6.4
read multiplexer inputs        86                0 + 92                      176.8 / 157.3
read multiplexer               158               71 + 7                      81.1 / 92.9
read path to the APB response  0                 0 + 0                       4.6 / 0.5
scan enable                    12                0 + 1                       4.7 / 3.7
other patch nets               457               185 + 91                    291.9 / 214.7
released paths                 153               0 + 159                     83.1 / 74.6
total                          1,355             604 + 424                   892.5 / 787.8
=============================  ================  ==========================  =============

The write side still takes 422 buffers, because its nets reach seven memories from the bridge, which sits between ``u_mid3`` and ``u_prof0``, and each data net also keeps its released loads; dropping the 42 shared flip-flops saved their cells and enables, not wire. The read word's wires from the capture flip-flops are released nets that gained a load, and the repair buffers them where their new route needs it. The other patch logic went from 457 to 276 buffers once it stood beside the registers and memories that it serves.

Run 13
------

Run 13 is ``make signoff views NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` from a clean checkout of commit cb99d7f with an empty build folder, started at 23:22. Its checkout was moved on to commit c520f54 at 23:40, while release 1.0's sign-off ran and before the ECO stage began; the two commits differ in the ECO level's frozen table and the run records alone. It ended at 00:30 with exit status 2. Its release 1.0 synthesis netlist, placed, routed and final databases and final DEF are identical to run 12's, and its ECO's final DEF is identical to e18's. Verdicts::

    SIGNOFF PASS charente_ce: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF FAIL charente_ce_eco1 (not signed off): 25 passed; failed: gatesim, equiv, rtl, power, ir; not applicable: lock, rebuilt, levels, record

The goals passed (7 of 7, ``cells_added`` 1,965), and so did frozen (1,965 added, 975 removed, 288 resized, 0 moved, 6,695 nets rerouted), slack (setup +0.250 ns slow, hold +0.101 ns fast, +0.199 ns typical, +0.300 ns slow), clocks (worst clock pin slew 112.5 ps), electrical, DRC, LVS, antenna, bench, coverage (99.18% of lines, 98.82% of branches), mutants (28 of 30 and 16 of 20) and faults (4 of 4). The project's own checks passed on the ECO layout: insertion delay 2.635 ns at the latest flip-flop on sign-off's slow parasitics, scan flush through all eight chains (13,318 flip-flops), the four-state reset check, register copies, stage slacks (spread 1.300 ns) and the floorplan (129 passed).

The final layout does not implement the patched netlist. ``equiv`` finds 78 of 13,318 registers whose next state differs from the synthesized netlist: all 30 new registers of ``memory_test``, 46 of the bridge (``core_state``, CTRL, ``mapb_en``, ``read_wait_q``, the response data and error), the intake's state and the smoother's sweep flag. ``rtl`` finds the same against the RTL, with the nine BIST_MEN pins. Gate simulation of the final netlist fails in every run at the same point, an APB write of CTRL answered with ``pslverr`` at cycle 5,635 of ``test=workload``, as a write refused during a test would be, and the power and IR checks, which run that workload, stop there too. Since every new register's next-state function differs and registers are cut points of the comparison, a signal common to all their cones is wrong in the layout. Read on e18's identical database, the reset, scan enable and clock of ``test_q`` and the gates of its data cone match the patch (``build/eco1/patch/patch.tcl``) up to the buffers that the flow added. The cause was not found in this release. The trials e9 to e18 were not signed off for equivalence, so it is not known which change brought it: the patch's RTL, the placement, the scan enables from the released tree, or the buffering of the patch's nets before the route, whose buffers were renamed after ``repair_design``. Release 1.1's flow gave an equivalent layout in run 12. After run 13, the sign-off's equivalence check alone (``--only equiv``, 53 s) on a DEF of e18's patched database, before any buffering or routing, found the same 78 registers, and so did a copy of that stage with the new registers' scan enables on ``scan_en``'s net as in release 1.1. The fault is therefore in the patch itself, the cones that ``flow/eco_patch.py`` takes from the new RTL's netlist or the edits of ``flow/eco_patch.tcl`` other than the scan enables, and not in the buffering, routing or repair.

The views were not written, because ``make signoff`` failed before ``make views`` ran, so the chip-level trial of release 1.2's views was not made; it was run on release 1.1's views (``doc/integration.rst``).

The equivalence fault
---------------------

The patch's gates were found by a hash of each gate's function and the hashes of its inputs (``flow/eco_patch.py``), in which the inputs of a symmetric gate may change places. The pattern that named the symmetric gates (``nand``, ``nor``, ``and``, ``or`` followed by a digit) also took ``nand2b``, ``nor2b`` and ``nand3b``, whose first input is inverted. So ``nand2b(A_N=core_state[1], B=core_state[0])`` of the patched netlist hashed as the released layout's ``nand2b(A_N=core_state[0], B=core_state[1])``, and the patch took that released gate, a different decode of the bridge's core state, for its own. Every new register and the bridge's registers that read the decode took the wrong function. Release 1.1's layout passed the equivalence check, so its patch took no gate by such a wrong hash; its patch was not read for it. The gates with an inverted input are now hashed pin by pin, and the hold delay cells, which the pattern for latches (``dl``) had also taken as storage, pass their input on as buffers do.

A check of the patched database now runs before the route: ``flow/eco_patch_check.py`` simulates its netlist against the patched RTL's synthesized netlist on the patch's 131,072 random vectors, at every input of a register, clock gate or macro and every output port but the scan outputs (28,302 points, 12 s). On run 13's patched database it finds the same 78 registers as the sign-off's equivalence check; on the fixed patch, none, and the sign-off's ``--only equiv`` on a DEF of the fixed patched database passes (35 s). ``make test-eco-patch-check`` spoils the netlist twice (the inputs of a new ``nand2b`` exchanged, a new register's data input moved to another register's output), and the check fails on both (3 and 1 points differ).

Trials e19 and e20
------------------

Trial e19 is e18's flow with the fixed patch: 30 registers and 912 cells, two more than e18's, which had taken two released gates by the wrong hash. Its repair's first round left 29 routing violations after ten iterations, and the router put 633 of the round's 983 changed cells back as they were, which left setup at -4.633 ns on 134 endpoints (the bridge's hold registers first); the second round inserted 241 buffers for them. e19 added 2,106 cells: 30 registers, 912 patch cells, 26 clock buffers, 3 port buffers, 604 buffers before the route and 531 repair buffers, 116 over the goal. The sign-off's equiv, rtl, gatesim, power, IR and frozen checks passed on it (``--only``, in a folder of its own), so the layout implements the patched netlist, but the repair's margin under the goal (415 cells after the 1,575 of the patch, clock, port and route buffers) had been spent by one unlucky round.

The largest tree of the other patch nets was the load enable of the bridge's 44 hold registers: the patched RTL sends accesses to MEMTEST on to the core, so the enable changes, and synthesis gave each hold register a new multiplexer gate, which the patch built anew with an 89-load enable net (17 to 31 buffers in e18 and e19), while the released multiplexers and the released enable's buffer tree were removed as dead. The patch now looks, in each changed endpoint's released fan-in cone, for a released net that, driven by a net of the patched cone instead, gives two changed endpoints or more their new function on the vectors and changes no endpoint that stays as it was; it then drives that net's released loads from the patched net and keeps the logic behind it. In e20, six such nets mended 86 endpoints, all in the bridge: the APB read data register (32), the hold registers (43, whose released multiplexers and enable tree stay), CTRL (7), the read wait count, the request flag and one bit of the core state. Logic of the layout that a substituted net reaches is no longer taken by hash for other cones.

Trial e20 has that patch: 30 registers and 736 cells, 469 pins reconnected, 690 released cells removed (975 in e18). It buffered 571 nets' trees before the route, whose first pass left 910 tracks over on 768 edges (1,290 on 1,089 in e19), and its repair ran with no round put back (the first round kept setup at +0.117 ns), took one register-tree delay cell out as e18's did (``clk_register_delay31457``), and ended at setup +0.244 ns and hold +0.117 ns fast on the router's extraction. The patch check passed before the route (0 of 28,302 points differ). e20 adds 1,720 cells: 30 registers, 736 patch cells, 24 clock buffers (12 leaf and 12 feed buffers), 1 port buffer, 571 buffers before the route and 358 repair buffers, 270 under the goal. ``make eco-clock-wires`` finds two released clock nets more than 20 um longer than in release 1.0, ``clknet_2_1__f__000375_`` (938.1 um to 1,030.8 um) and ``clknet_leaf_3__000412_`` (446.9 um to 497.0 um).

Buffers and wire by group, e18 (run 13) against e20, before the route + repair:

=============================  =============  =============  ===========
group                          e18            e20            wire (mm),
                                                             e18 / e20
=============================  =============  =============  ===========
BIST address                   73 + 5         74 + 3         41.6 / 39.3
BIST data                      236 + 69       234 + 82       172.4 / 175.6
BIST direction                 21 + 0         23 + 1         10.9 / 10.7
BIST strobes                   9 + 3          9 + 2          5.9 / 5.9
BIST_EN                        8 + 5          8 + 5          6.5 / 6.4
read multiplexer inputs        0 + 92         0 + 90         158.0 / 155.5
read multiplexer               71 + 7         72 + 8         93.3 / 93.1
scan enable                    0 + 1          0 + 1          3.6 / 3.5
other patch nets               187 + 81       151 + 27       215.4 / 121.8
released paths                 0 + 128        0 + 139        74.7 / 68.8
total                          605 + 391      571 + 358      787.2 / 685.5
=============================  =============  =============  ===========

The whole sign-off of e20 (``make signoff-eco1``) failed two items. ``equiv`` found ``u_apb.frame_error_q``'s next state different from the patched netlist: one of the six nets also reached that register, which the patch leaves as it was, and the vectors had shown no difference there; the patch check before the route, on the same vectors, had passed. A net is now driven anew only where every endpoint that it reaches is a changed one, since the vectors can show that an endpoint changes but not that it stays; in its place a net nearer the changed endpoints serves the same seven, so six nets still mend 86 endpoints. ``electrical`` found ``paddr[2]`` meeting new gates with no buffer between: its released inverter stayed for the logic that the nets driven anew keep, and the patch gave a port a buffer of its own only where no released buffer, inverter or delay cell stood on its net. A port that feeds new gates now gets a buffer unless a released buffer stands there (the new scan enables, for which trial e6 had found such a buffer on ``scan_en`` too many, come from the released tree). Every other check of e20's sign-off that had ended when it was read passed, among them slack, frozen, placement, routing, antenna, macros and bench.

Trial e21 is e20 with both fixes: 30 registers, 736 cells, 469 pins reconnected, 689 released cells removed, port buffers for ``paddr[12]`` and ``paddr[2]``. The patch check passed (0 of 28,302 points differ), and so did the sign-off's equivalence check alone on a DEF of its patched database, before the route (``--only equiv``, 35 s: 13,318 registers, 80 outputs and 1,386 macro inputs proved equal).

e21's route of the changed nets left 927 tracks over on 774 edges. After it, the latest registers were the new group of eight on ``clknet_9_8__f_clk``, whose leaf buffer at the group's centre is fed by a ``sg13g2_buf_8`` on the parent's own net 321 um away, at 2.730 ns, and the repair took ``clk_register_delay31457`` out, as in e18 and e20 (2.631 ns after it); setup ended at +0.210 ns and hold at +0.102 ns fast. Rerun from its patched database, e21's route gave a byte-identical routed database. The feed buffer's delay comes on top of the parent driver's for the new leaves, while the released leaves hang on the parent's net itself. Trial e22 puts each feed buffer beside the parent's driver on the driver's own input net, where that net has room under the fanout limit, so that the feed takes the driver's place in the new leaf's path: after the route the flip-flops arrived from 2.288 to 2.625 ns, the repair took no delay cell out, and setup ended at +0.228 ns and hold at +0.110 ns fast. (That build of e22 ran by mistake in the build folder of e21, when the frozen table was written while the change stood in the work tree; it was then rebuilt from its commit.)

e22's route of the changed nets left 969 tracks over on 813 edges, and its repair kept every round. e22 adds 1,685 cells, 305 under the goal: 30 registers, 736 patch cells, 24 clock buffers (12 leaf and 12 feed buffers), 2 port buffers, 571 buffers before the route and 322 repair buffers. ``make eco-clock-wires`` finds two released clock nets more than 20 um longer than in release 1.0: ``clknet_leaf_4__000368_``, a gated leaf of the solver, from 495.9 um to 621.1 um, which the clock wire rule routed again three times and left longer, and ``clknet_2_1__f__000363_`` from 783.6 um to 805.7 um. The frozen table was written again from e22's lists.

Buffers and wire by group, e18 (run 13) against e22, before the route + repair:

=============================  =============  =============  ===========
group                          e18            e22            wire (mm),
                                                             e18 / e22
=============================  =============  =============  ===========
BIST address                   73 + 5         74 + 2         41.6 / 39.6
BIST data                      236 + 69       234 + 79       172.4 / 176.2
BIST direction                 21 + 0         23 + 1         10.9 / 10.6
BIST strobes                   9 + 3          9 + 2          5.9 / 5.6
BIST_EN                        8 + 5          8 + 4          6.5 / 6.5
read multiplexer inputs        0 + 92         0 + 90         158.0 / 156.3
read multiplexer               71 + 7         72 + 7         93.3 / 93.1
scan enable                    0 + 1          0 + 1          3.6 / 3.5
other patch nets               187 + 81       151 + 27       215.4 / 121.7
released paths                 0 + 128        0 + 109        74.7 / 57.1
total                          605 + 391      571 + 322      787.2 / 675.1
=============================  =============  =============  ===========

Against release 1.1's repair alone (1,355 buffers, run 12), e22 places 893 buffers; the other patch nets, which took 457 repair buffers in release 1.1, take 178, and the write side (address, data, direction, strobes, BIST_EN) 436 against 489.

Run 14: the release run
-----------------------

Run 14 is ``make signoff views NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` from a clean checkout of commit 9a0fa6a (tag v1.2) with an empty build folder, from 03:04:53 to 04:11:46, exit status 0. Its release 1.0 synthesis netlist, placed, routed and final databases and final DEF are identical to run 13's, and so to run 12's; its ECO's final DEF is identical to e22's. Verdicts::

    SIGNOFF PASS charente_ce: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS charente_ce_eco1: 30 passed; not applicable: lock, rebuilt, levels, record

Figures of the ECO level from the sign-off's report, beside release 1.0's from the same run:

====================================  ===================  ===================
figure                                release 1.0          release 1.2
====================================  ===================  ===================
setup, slow corner                    +0.352 ns            +0.267 ns
hold, fast / typical / slow           +0.095 / +0.211 /    +0.103 / +0.198 /
                                      +0.329 ns            +0.303 ns
clock pin slew, worst                 64.6 ps              122.0 ps
power, workload, typical corner       60.20 mW             61.56 mW
IR drop, VDD / VSS                    0.071% / 0.082%      0.071% / 0.082%
cells added, removed, moved, resized  --                   1,685, 689, 0, 288
nets rerouted                         --                   5,882
coverage, lines / branches            99.15% / 98.76%      99.18% / 98.82%
mutants, all / control                27 of 30, 16 of 20   28 of 30, 16 of 20
bench, RTL simulation                 11.6 s               21.5 s
====================================  ===================  ===================

The goals passed (7 of 7, ``cells_added`` 1,685 against 1,990), and so did equiv (13,318 registers, 80 outputs and 1,386 macro inputs), rtl, gatesim, frozen, faults (4 of 4), DRC (590 KLayout rules), LVS and antenna. The project's own checks passed on both levels: on the ECO level, insertion delay at every corner, utilization 64.90%, the floorplan (129 passed), IR feed points, scan flush through all eight chains (13,318 flip-flops), the four-state reset check, register copies (at most 117 loads before and 62 after), stage slacks (spread 1.271 ns over the ten stages), and the patch check (0 of 28,302 points differ) with its test; each check's own test passed too.

Insertion delay on the sign-off's slow parasitics (``scripts/insertion_delay.tcl``): flip-flops 2.308 to 2.655 ns and memory clock pins 0.841 to 1.024 ns, with no register-tree delay cell taken out; typical 0.542 to 1.726 ns, fast 0.379 to 1.195 ns. The latest pin is a released register of the solver, ``u_solver.g_ym[0].stored_mantissa[2]``, at 2.655 ns against 2.639 ns in release 1.0, 5 ps over the aim of 2.65 ns and 45 ps under the cap of 2.7 ns. Traced stage by stage on both layouts, its clock path gained 1.5 ps to the first trunk buffer, 3.8 ps more on the trunk net ``clknet_1_0_0_clk``, 5.7 ps on the gated net ``clknet_0__000461_`` and 2.7 ps on its leaf, whose lengths did not change: the load of the new feed buffers and the coupling of the new wires beside the trunk, which were not separated further. Release 1.1 (run 12) read 2.679 ns, and run 13 2.635 ns with one delay cell out.

Two released clock nets are more than 20 um longer than in release 1.0 (``make eco-clock-wires``): ``clknet_leaf_4__000368_`` from 495.9 um to 621.1 um and ``clknet_2_1__f__000363_`` from 783.6 um to 805.7 um.

``make views`` wrote both levels' views and passed their checks; the ECO's LEF equals release 1.0's apart from the antenna figures of 14 pins (``doc/integration.rst``). The chip-level trial on these views is recorded in the integration notes: one input hold budget misses there by 1 ps at the fast corner.
