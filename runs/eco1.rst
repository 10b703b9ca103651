ECO 1: memory test access on the layout of release 1.0
======================================================

Release 1.1 puts the memory test unit and the BIST connections into the routed final database of release 1.0 (run 9), with every released cell in its place (specification, Release 1.1 ECO). The patched RTL synthesizes to 75,931 cells, 426 more than release 1.0. Comparing the two synthesized netlists on 131,072 random vectors finds 825 endpoints whose logic differs: 675 BIST pins of the nine memory ports, the changed registers of the APB bridge, the intake and the smoother, and the bus bits around them. Their cones bring 72 new registers and 923 cells that the released layout did not hold, and take 1,015 released cells out: 405 tie cells of BIST inputs, 609 cells of the old cones and one register-tree delay cell. The 288 tie cells of the bit-mask pins are inverted in place.

Trials e1 to e3 were made in build folders of their own from the databases of run 9, and e4 to e8 from release 1.0 databases built anew, identical to those of run 11, each from synthesis of the patch onwards. The figures are the repair stage's, on parasitics scaled as sign-off scales them, with the cut resistances of the technology LEF.

Trial e1
--------

The first complete ECO (flow of commit 11fe142 with the fixes of the next commit in the work tree) repaired hold with release 1.0's margin of 0.1 ns and hung each group of new registers on a leaf buffer at the group's centre::

    extracted patched design, before and after repair
      setup slack, slow                   -26.108    0.240 ns
      hold slack, fast                      0.096    0.125 ns
    clock:   flip-flops 13259 from 2.303 to 2.702 ns, mean 2.419 ns
    repair: 1,146 buffers in 687 nets, 1,721 hold buffers

The setup figure before repair is that of the unbuffered BIST nets, which reach seven memories from one register each. 1,689 of the hold buffers went on released scan paths that read just under the margin after rerouting, none of them a path that the patch changed. The partial sign-off (``--only frozen,equiv,rtl,structure,crossings,goals,placement``) passed structure, placement and crossings and failed two checks: ``frozen``, which does not count refilled fill as a change and so rejected ``FILLER_*`` under ``except``, and ``equiv``, on ``u_apb.ctrl_smooth[2]``, a bit whose changed decode the 32,768 vectors of the time had not reached though they reached the two other bits of the field.

Fixes for e2: hold repaired with a margin of 0.05 ns; the leaf buffer beside the driver of its parent net, with its registers beside it; a released signal that new logic reads is taken from the nearest net of its buffer tree; fill left out of ``except``.

Trial e2
--------

::

      setup slack, slow                   -25.963    0.260 ns
      hold slack, fast                      0.108    0.117 ns
    clock:   flip-flops 13259 from 2.301 to 2.767 ns, mean 2.421 ns
    repair: 14 hold buffers

The late registers were ``u_prof1``'s capture registers on ``clknet_leaf_394_clk``, which no edit touched. Its parent net ``clknet_7_52__f_clk`` runs round the profile pair's west end, where the patch's wires to ``u_prof1``'s BIST pins crowd the channel, and the detailed route of the changed nets moved it from 1,541 um to 1,627 um, 0.145 ns later than in release 1.0. The partial sign-off (``--only timing,layout,decks,frozen,equiv,goals``) passed placement, antenna, grid, macros, slack (39 items), corners, frozen, clocks, exceptions, constrained, sdc, routing and LVS, and failed:

- ``parasitics``: 233 nets unrouted or open, which the repair's own routing rounds had left (the router's last round left six violations);
- ``electrical``: 13 APB inputs reached new logic from their port nets, ahead of the port buffers;
- ``power`` and ``ir``: the new registers had been created with unescaped brackets, so the parasitics named them otherwise than the netlist;
- ``equiv``: ``u_apb.ctrl_smooth[2]``, as in e1.

Fixes for e3: every bit of a changed register or macro bus taken from the patched netlist, and 131,072 vectors; port nets feed their port buffers alone; the changed nets routed again after repair until the detailed route is clean; register names escaped as the released ones; and, as release 1.0's own ECO does, the last delay cell at the root of the register tree taken out where routing has pushed a register past 2.65 ns.

Trial e3
--------

::

      setup slack, slow                   -27.023    0.249 ns
      hold slack, fast                      0.041    0.082 ns
      hold slack, slow                      0.290    0.280 ns
    eco: 1 register tree delay cells taken out: clk_register_delay31457
    eco: routed the repaired nets: overflow 0.0 edges 0 violations 0
    clock:   flip-flops 13259 from 2.201 to 2.619 ns, mean 2.318 ns
    clock:   memory clock pins 9 from 0.830 to 0.998 ns, lead on the mean 1.321 to 1.488 ns

Taking the delay cell out brought every register 0.1 ns earlier and cut the memories' lead to 1.32 ns, which the hold repair made up on the memory pins. ``make eco-check`` on the final layout found every endpoint constrained. With release 1.0's constraints alone it also reports no unconstrained endpoint, because the timer does not take a BIST enable pin as an endpoint until a constraint names it, so that check cannot show a missing bound there. The ECO adds 2,405 cells (72 registers, 923 patch cells, 9 clock leaf buffers and 1,401 repair buffers) against the goal of 1,990, which stays open.

Run 10
------

Run 10 was ``make signoff views NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` from a clean checkout of commit 9142b1c with an empty build folder. Its release 1.0 final database was identical to run 9's, and release 1.0's sign-off ended ``SIGNOFF PASS charente_ce: 29 passed; not applicable: lock, frozen, rebuilt, levels, record``. The ECO's final DEF was identical to trial e3's. The machine stopped while the ECO level's sign-off ran, and the build folder went with it, so run 10 gives no verdict for the ECO level.

Run 11
------

Run 11 was the same command from a clean checkout of commit 1ebf8af, started at 13:46 and left to run to its end as the record of that commit. Its synthesis netlist and its placed, routed and final databases and final DEF of release 1.0 are identical to those of a build of commit 176b6d5 (tag v1.0) made beside it with the same thread counts; run 9's own files were lost with the machine. Release 1.0's sign-off passed again (29 passed, in 30 minutes). The ECO's final DEF was identical to e3's once more, and the insertion delay check, now with the BIST clock pins, read 2.650 ns at the latest flip-flop and 0.838 to 1.014 ns at the 18 memory clock pins on sign-off's slow parasitics. The ECO level's sign-off failed two checks beside the goal that ``signoff/pending`` lists:

- ``electrical``, ``port_buffers``: 12 APB inputs (``paddr[3]``, ``paddr[6]`` to ``paddr[9]`` and seven more) reached new logic on their port nets. The released port buffers had driven only logic of the old cones, so the patch removed them as cells without loads before it moved the new logic's pins behind the buffers, and these ports were left with no buffer to move behind.
- ``clocks``, clock pin slew at the typical corner: 223.69 ps against 150 ps at the three registers of ``clknet_leaf_5__000396_``, a gated leaf of the solver. The route of the changed nets had moved it from 508 um to 900 um of wire, in short steps between Metal4 and Metal5 (51 vias against 28), although no pin of it changed; release 1.0's worst clock pin slew there is 64.6 ps.

Every other check passed, among them frozen, slack, parasitics, power, IR, DRC, LVS, equivalence, the RTL check and the gate simulation (24 of 24). The nets of release 1.0's clock tree cannot be held in place by marking them: a trial with every unchanged clock net under ``dont_touch`` routed the leaf to 820 um all the same.

Fixes for e4: a released port buffer stays when the old cone goes, and goes only if no new logic reads the port behind it; after each route of the ECO, a released clock net whose wire has come out more than 10% and 20 um longer loses its wire and is routed again ahead of all other nets (``flow/clock_wires.tcl``). Routed so on the ECO's routed database, the leaf came back at 530 um in 25 s, with no violation left.

Trials e4 and e5
----------------

In e4 the patch kept 36 released port buffers for the new logic and removed 978 released cells; 226 pins of new cells moved behind the buffers of their signals. The route of the changed nets left 966 tracks over the adjusted capacity on 872 gcell edges and no violation, and no released clock net came out more than 10% longer. The parent net ``clknet_7_52__f_clk`` of the profile pair's capture leaves grew from 1,541 um to 1,653 um (7%), which took the latest register to 2.861 ns, and the repair took two register-tree delay cells out (``clk_register_delay31457`` and ``clk_register_delay31456``).

e4's repair, on the scaled parasitics::

      setup slack, slow                   -27.283    0.245 ns
      hold slack, fast                      0.079    0.119 ns
      hold slack, slow                      0.310    0.315 ns
    eco: 2 register tree delay cells taken out: clk_register_delay31457 clk_register_delay31456
    eco: routed the repaired nets: overflow 0.0 edges 0 violations 0
    clock:   flip-flops 13259 from 2.153 to 2.619 ns, mean 2.273 ns
    clock:   memory clock pins 9 from 0.832 to 1.007 ns, lead on the mean 1.266 to 1.441 ns

It adds 2,454 cells (72 registers, 923 patch cells, 9 clock leaf buffers and 1,450 repair buffers) and removes 980 released ones. A sign-off of e4 with ``--only electrical,clocks,frozen,goals,slack`` passed clocks (the worst clock pin slew back under the limit), frozen and slack (setup +0.293 ns, hold +0.097 ns), and failed ``port_buffers`` once more, on ``pwdata[18]``: release 1.0 buffered that port with an inverter, which the patch removed with the old cone, and an inverter is no buffer to read behind. A first start of the release run from commit fd0368c, which held e4's flow, was stopped at that.

Trial e5 routed again first every released clock net that had grown by more than 25 um, whatever its length. ``clknet_7_52__f_clk`` then took a way of 802 um, shorter than release 1.0's, the latest register stayed at 2.635 ns and no delay cell came out. But the net now ran through the channel that the changed nets use, the repair's routing left violations round its new buffers in most rounds and put thousands of cells back, and after 43 rounds setup stood at -3.916 ns. The release keeps e4's rule, and the delay of that parent net is left to the removal of delay cells, as in e3.

Trial e6
--------

Fix for e6: an input port that new logic still reads on its own net gets a new buffer beside its pin (``eco1_port_buffer``), and the new logic reads behind it. The patch gave four: ``paddr[2]``, ``paddr[12]``, ``pwdata[18]`` and ``scan_en``, whose released port cell is an inverter too, so that the 72 new registers' scan enables had hung on the port net itself in e4.

::

      setup slack, slow                   -27.541    0.250 ns
      hold slack, fast                      0.110    0.110 ns
      hold slack, slow                      0.292    0.279 ns
    eco: 1 register tree delay cells taken out: clk_register_delay31457
    clock wires: clknet_leaf_3__000412_ 887.4 um against 448.1 um
    eco: routed the repaired nets: overflow 0.0 edges 0 violations 0
    clock:   flip-flops 13259 from 2.201 to 2.661 ns, mean 2.321 ns
    clock:   memory clock pins 9 from 0.833 to 1.004 ns, lead on the mean 1.316 to 1.488 ns

The route of the changed nets left 966 tracks over the adjusted capacity on 852 gcell edges and no violation. In the repair, the first routing round left one violation, the repair put 1,885 cells back as they were and took 45 rounds to reach +0.257 ns, where e4 took three. The route after repair had moved a solver leaf, ``clknet_leaf_3__000412_``, from 448 um to 887 um, and routing it again first brought it back. e6 adds 2,185 cells (77 named after the memory test unit's registers, of which 72 are its registers, 923 patch cells, 9 clock leaf buffers, 4 port buffers and 1,172 repair buffers) and removes 979 released cells. A sign-off with ``--only electrical,clocks,frozen,slack,parasitics`` passed frozen, slack, parasitics and clocks, and failed ``electrical`` at every corner: 73 pins over the slew limit (the BIST data pins up to 3.9 ns at the slow corner), the BIST data registers driving up to 890 fF, and the unit's port select driving 34 pins. The repair had stopped with 273 pins at or over its limits.

Trials e7 and e8
----------------

e7 is e6 without the new buffer on ``scan_en``: a port whose net keeps a released buffer, inverter or delay cell gets no new buffer, and the 72 scan enables stay on the port net beside its released inverter, as in e4. Three ports get new buffers. Its repair ran three rounds, as e4's did. The clock wire rule routed four gated solver leaves again, five times in all, after the changed nets' route and after the repair's (``clknet_leaf_2__000440_`` had gone from 492 um to 860 um); in the final layout the longest of them is 37 um over its released length (``clknet_leaf_2__000448_``, 556 um against 518 um), and of all released clock nets five are more than 20 um longer than in release 1.0, the most by 94 um (``clknet_2_1__f__000375_``, 1,032 um against 938 um, under 10%). The parent ``clknet_7_52__f_clk`` kept its length this time (1,542 um). The repair put a buffer on ``scan_en``'s net, which now feeds that buffer alone. The route of the changed nets left 1,020 tracks over the adjusted capacity on 921 gcell edges and no violation. The repair, on the scaled parasitics::

      setup slack, slow                   -26.998    0.206 ns
      hold slack, fast                      0.092    0.098 ns
      hold slack, slow                      0.307    0.301 ns
    eco: 1 register tree delay cells taken out: clk_register_delay31457
    repair: 13 hold buffers
    clock:   flip-flops 13259 from 2.201 to 2.643 ns, mean 2.321 ns
    clock:   memory clock pins 9 from 0.832 to 1.007 ns, lead on the mean 1.314 to 1.489 ns

e7 adds 2,363 cells (72 registers, 923 patch cells, 9 clock leaf buffers, 3 port buffers and 1,356 repair buffers) and removes 979 released cells. A sign-off with ``--only electrical,clocks,frozen,slack`` passed frozen and electrical (19 of 19) and slack (39 of 39), and clocks (16 of 16), with setup +0.245 ns and hold +0.096 ns; on its slow parasitics the insertion delay check read 2.679 ns at the latest flip-flop (``u_prof1.b_capture_q[20]``) and 0.840 to 1.024 ns at the 18 memory clock pins. The release takes e7's flow, commit b144640.

e8, beside e7, buffered the patch's nets for the library's limits before the route, with every released cell and net kept (690 buffers), so that the routed repair would start from a netlist without long unbuffered nets. Its route of the changed nets stopped on the clock wire rule: ``clknet_leaf_2__000448_`` stayed at 577 um against 518 um after three rounds of routing it first. e8 was not taken further in this release, and the release takes e7's flow.

Release run 12
--------------

Run 12 is ``make signoff views NUM_CORES=8 SYNTH_THREADS=8 ROUTER_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` from a clean checkout of commit b144640 (tag v1.1) with an empty build folder, started at 16:48 and ended with exit status 0 after 1 hour 26 minutes (peak memory 10.9 GB). Its release 1.0 synthesis netlist and final database are identical to those of run 11 and of the build of commit 176b6d5 beside run 11, and its ECO's final DEF is identical to trial e7's. Verdicts::

    SIGNOFF PASS charente_ce: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF OPEN charente_ce_eco1 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, record
            fail cells_added: 2362 (at most 1990) [open: ...]

Every check of the ECO level passed, among them frozen (ports, pins, pin order, outline, placement: no change outside ``except``), equivalence of the final layout with the patched netlist, the RTL check, gate simulation (24 of 24), electrical (19 of 19), clocks, slack (39 of 39), DRC (590 rules), LVS (399,669 instances), power and IR. The record check wrote both levels' figures to ``runs/signoff.csv``; release 1.0's are unchanged. The project's own checks passed on both levels:

=======================  ==========================================  ==========================================
own check                release 1.0 (run 12)                        release 1.1 (run 12)
=======================  ==========================================  ==========================================
insertion delay, slow    2.314 to 2.642 ns, memories 0.839 to 1.010  2.221 to 2.679 ns, 18 memory clock pins
                                                                     0.840 to 1.024 ns
insertion delay, typ     at most 1.743 ns                            at most 1.784 ns
insertion delay, fast    at most 1.220 ns                            at most 1.258 ns
utilization              64.36%                                      65.04%
floorplan                129 passed                                  129 passed
IR feed points           equal to the configuration's                equal to the configuration's
scan flush               8 chains, 13,288 flip-flops                 8 chains, 13,360 flip-flops
four-state reset check   pass                                        pass (patched RTL)
register copies          at most 117 loads before, 62 after          at most 117 before, 62 after; worst copy
                                                                     0.739 ns
stage slacks             spread 1.263 ns                             spread 1.329 ns (accumulators 0.032 ns)
=======================  ==========================================  ==========================================

The frozen figures of the ECO, from the sign-off's ``frozen`` check: 2,362 cells added, 979 removed, 288 resized (the tie cells of the bit-mask pins, inverted in place), 0 moved, and 7,203 nets rerouted. The picture's table counts the added cells by name: 72 memory test registers, 923 patch cells, 9 clock leaf buffers, 3 port buffers and 1,356 repair buffers (2,363; one more than the frozen check).

Before and after, from the sign-off of each level in run 12 unless given:

===================================  ==================  ==================
figure                               release 1.0         release 1.1
===================================  ==================  ==================
setup slack, slow, func              +0.352 ns           +0.245 ns
hold slack, fast, func               +0.095 ns           +0.096 ns
hold slack, typical, func            +0.211 ns           +0.184 ns
hold slack, slow, func               +0.329 ns           +0.303 ns
setup slack, slow, shift             +24.897 ns          +20.798 ns
BIST enable pins, max / min delay    tied                +1.792 ns slow / +0.517 ns fast
insertion delay, slow (own check)    2.642 ns            2.679 ns
IR drop VDD / VSS                    0.071% / 0.082%     0.076% / 0.082%
power, workload, typical             60.20 mW            61.05 mW
clock power                          15.13 mW            15.42 mW
placed cells                         93,301              94,685
wire length                          6.885 m             7.403 m
===================================  ==================  ==================

The hand-off views of release 1.1 passed ``flow/views_check.py``. Their LEF equals release 1.0's apart from the antenna figures of 13 pins: ``paddr[2]``, ``paddr[12]`` and ``pwdata[18]``, which drive new port buffers; ``scan_en``, whose net the repair buffered at the port; ``paddr[10]``, ``pwdata[1]``, ``pwdata[4]``, ``pwdata[10]``, ``pwdata[11]``, ``pwdata[12]`` and ``pwdata[31]``, whose nets now feed other gates or were routed again; and the outputs ``est_ant`` and ``prdata[30]``, whose nets were routed again round the changed nets. The antenna figures describe the metal and gate area that each pin reaches inside the block, so a chip that checks antennas across the block's edge reads the new values.

Not compared: run 9's own files, which were lost with the machine before run 11; the GDS, whose records carry dates.
