Charente-CE solver timing
=========================

The solver's column chain has no room for further pipeline stages, so its timing rests on two choices made in the RTL. Registers that drive loads across the whole solver are held once per MAC lane, and the work between registers is split into stages of similar depth. Two scripts of the project's own measure both on the layout, with the router's timer at the slow corner (1.08 V, 125 C, 5% OCV) in the functional mode.

Register copies
---------------

The step counter (``step``), the select register (``op``) and the pivot broadcast (``b_operand``, ``shift``) are held once per lane under ``u_solver.g_lane[n]``, and synthesis keeps every copy. ``scripts/register_copies.tcl`` reads the placed database with ideal clocks and wires estimated from placement. It finds every bit of these registers in each lane by name and counts the loads of each copy through buffers and inverters. The fanout before copying is the sum of the loads of one bit over its copies, and the fanout after is that of its largest copy. It also lists every register that starts one of the 200 worst setup paths and drives more than 32 loads without a copy.

The check fails when one of the four registers is not copied in every lane, and when the database, a library or the constraints cannot be read. It reads the placed database and not a DEF of it, because the DEF does not carry the layers that the floorplan closes to signal wires. Without them the wire estimate read 0.65 ns more slack on the worst placed path (run 8, ``runs/closure.rst``). The loads include the scan input of the next flip-flop on the chain.

Placed layout of release 2.0.3 (run 18, ``runs/release_2_0_3.rst``):

==============  ===========  ===============  ==============  ===========
register        bits copied  largest before   largest after   worst slack
==============  ===========  ===============  ==============  ===========
``step``        8            46               29              2.505 ns
``op``          31           52               26              0.243 ns
``b_operand``   32           101              51              0.316 ns
``shift``       4            4                2               6.252 ns
==============  ===========  ===============  ==============  ===========

The worst copy is ``u_solver.g_lane[1].op[13]`` at 0.243 ns. Of the registers over 32 loads without a copy, only the builder's ``a_q[2]`` (46 loads, 0.563 ns) starts one of the 200 worst placed paths, whose worst slack is 0.096 ns, so placed timing calls for no further copy.

Stage slacks
------------

=========================  =================================================================
stage                      registers
=========================  =================================================================
sequencer                  ``step`` and ``op`` of each lane, ``control_step``, ``output_select``, the column counter ``recip_column``
operand registers          ``a_operand``, ``b_operand``, ``scale``, ``shift`` and the op fields of each lane
lane products              the four partial products and stage 1 of each MAC lane
lane sums and rounding     stage 2 of each MAC lane (``value_*_2``, ``scale_2``)
lane scaling               stage 3 of each MAC lane (``delta_*_3``)
lane accumulators          ``acc_real``, ``acc_imag``, ``pivot_data`` and the result flags
reciprocal seed            stage 1 of the solver's reciprocal (``normal_1``, ``seed_1``)
reciprocal error           stage 2 (``error_2``, ``seed_2``)
reciprocal product         stage 3 (``upper_3``, ``lower_3``, ``addend_3``)
reciprocal rounding        ``out_mantissa``, ``out_shift`` and the valid pipeline
reciprocal store           the reciprocal mantissa and shift of each column and their clock gates
working register file      ``working_value`` of every entry and its clock gate
=========================  =================================================================

Each lane's ``op`` is loaded straight from the schedule table, with the ops issued two cycles after their step, so the table's decoding and its reach to the operand selects share one cycle. The reciprocal's Newton product is kept as two partial products, of the upper and the lower bits of the error, and the rounding stage's adder takes their sum with the rounding addend (``rtl/ldl_solver.sv``, ``rtl/recip_unit.sv``).

``scripts/solver_stages.tcl`` reads the routed DEF with the sign-off command's slow parasitics and propagated clocks. It takes the worst setup slack over the data pins of each stage (D of a flip-flop, GATE of a clock gate) and the spread between the largest and the smallest of these. The reciprocal store and the working register file are register files that hold results from one column to the next, so their write paths are listed with the stages but not counted in the spread, which judges the stages that an operation passes through. The column counter, the count of the column in progress, belongs to the sequencer. The input bank, the bin tags and the output registers start or end their paths in other units, so they are listed with their slacks but kept out of the spread too. The copies of clock gates beside the profile pair (``flow/gate_clones.tcl``) are listed with the registers in no stage. The check passes when the spread is at most 1.5 ns. It fails when a stage matches no register, when the SPEF is missing, or when it leaves a driven net of the layout without parasitics, as a SPEF of another layout does.

Release 2.0.3, final DEF and sign-off's slow SPEF (run 18):

=========================  =========  ===========  ==========================================
stage                      endpoints  worst slack  worst endpoint
=========================  =========  ===========  ==========================================
sequencer                  94         1.412 ns     ``control_step[1]``
operand registers          194        0.254 ns     ``g_lane[1].b_operand[15]``
lane products              322        0.117 ns     ``g_lane[0].u_lane.product_rr[29]``
lane sums and rounding     178        0.348 ns     ``g_lane[0].u_lane.value_real_2[6]``
lane scaling               110        0.146 ns     ``g_lane[0].u_lane.delta_real_3[18]``
lane accumulators          240        0.121 ns     ``g_lane[0].u_lane.pivot_data[0]``
reciprocal seed            33         0.099 ns     ``u_recip.seed_1[3]``
reciprocal error           38         0.085 ns     ``u_recip.error_2[15]``
reciprocal product         69         0.220 ns     ``u_recip.upper_3[24]``
reciprocal rounding        24         1.201 ns     ``u_recip.out_mantissa[14]``
reciprocal store           168        2.533 ns     ``g_ym[4].u_gate`` (storage)
working register file      1647       0.625 ns     ``g_entry[47].working_value[8]`` (storage)
=========================  =========  ===========  ==========================================

The spread over the ten stages is 1.327 ns, from the reciprocal's error stage at 0.085 ns to the sequencer at 1.412 ns, so the check passes with 0.173 ns to spare. Over all twelve groups, with the two register files, it is 2.447 ns, up to the reciprocal store's gate at 2.533 ns, which is not judged: the store is written with the rounded reciprocal and no logic between, and its slack says nothing about the balance of the chain that the schedule counts. The sequencer's and the rounding stage's slacks set the top of the spread, and the lowest stages (0.085 to 0.146 ns) lie close to the block's worst setup slack. These slacks read the kit's cell Liberty, about 0.13 ns more pessimistic on setup than the sign-off's, whose worst setup slack on this layout is +0.359 ns (``doc/speed_grade_analysis.rst``). The router's timer reads the same parasitics more pessimistically than the sign-off command as well (by 0.24 ns at the accumulators on run 8, ``runs/closure.rst``).

Memory test enable (release 1.1)
--------------------------------

TEST drives the BIST enable pins of all nine memory ports, and the macros' Liberty gives these pins no check. Each pin therefore has a data check against the rising edge at the clock pin of its own port (``A_CLK`` or ``B_CLK``), with the largest setup and hold found in the tables of the strobe pins at the corner of the loaded Liberty: 0.974 and 0.939 ns at the slow corner, 0.689 and 0.677 ns at the typical one, and 0.505 and 0.493 ns at the fast one. The timer takes a data check as a zero-cycle check, so the constraints move one clock period from the setup margin to the hold margin. A change must then settle the strobe setup ahead of the macro's next edge, and must not arrive before the macro's own arrival of the launching edge plus the strobe hold.

The check takes the place of a maximum delay of one period and a minimum delay of 1.0 ns, both counted from the launching edge. At the slow corner the minimum delay was met only because the register tree arrives about 1.3 ns after the memory branch, whereas the data check follows each macro's arrival. A path delay exception at the same pin would replace the data check, so neither bound is kept. The data check is the stricter of the two for setup at every corner. For hold it is stricter at the slow and typical corners. At the fast corner it asks for 0.92 to 1.00 ns after the edge, where the minimum delay asked for 1.0 ns at every pin, and 0.951 ns at ``u_mid2`` (latest clock arrival 0.408 ns, uncertainty 0.05 ns, hold 0.493 ns).

Worst slacks over the nine pins, timed by the sign-off command on the layout of run 12 in the functional mode:

=======  ====================  ====================  ======================  ======================
corner   maximum delay         data check setup      minimum delay           data check hold
=======  ====================  ====================  ======================  ======================
slow     +1.792 ns (``u_rx``)  +1.319 ns (``u_rx``)  +2.665 ns (``u_mid2``)  +1.759 ns (``u_mid2``)
typical  +3.976 ns (``u_rx``)  +3.520 ns (``u_rx``)  +1.287 ns (``u_mid2``)  +0.970 ns (``u_mid2``)
fast     +5.217 ns (``u_rx``)  +4.799 ns (``u_rx``)  +0.517 ns (``u_mid2``)  +0.566 ns (``u_mid2``)
=======  ====================  ====================  ======================  ======================

The shift mode gives the same hold slacks and at least 43.8 ns of setup. The router's timer reads the same slacks within 2 ps on sign-off's parasitics.

A session that loads both corners, as the flow's repair does, takes the slow corner's margins at every corner, and so asks the fast corner for a strobe hold of 0.939 ns where its own is 0.493 ns. Repair then pads TEST, whose net also carries the core reset's clear path below, with delay cells ahead of the far memories: 1.48 ns of them on trial k1 (``runs/solver_stages.rst``). The ECO (``flow/eco.tcl``) therefore sets the fast corner's own strobe hold, read from the table in ``constraints/memory_test.sdc``, at the BIST enable pins while it repairs hold, and sets the loaded value again afterwards.

Neither timer follows the clear arc of a flip-flop unless told to, so the path from the core reset through the clear of TEST is timed by neither form of the check. ``scripts/clear_path.tcl``, which ``make clear-path`` and ``make signoff`` run at the slow and the fast corner, times it. It reads the final DEF with the sign-off command's parasitics of one corner (``CORNER=slow`` or ``fast``) and the functional constraints, in a session of the router's timer with clear arcs followed. The start is the last flip-flop of the core reset synchronizer (``u_core_reset``). The check finds every flip-flop that drives a macro BIST pin and whose clear pin that flip-flop reaches, which must include TEST, and every BIST pin behind those flip-flops: TEST and the nine strobe flip-flops, and the 18 BIST_EN and BIST_MEN pins. For each pin it takes the worst setup and hold path through a clear pin. It fails on a negative slack, on a pin without such a path, on a worst path that passes no clear arc, and on an input that cannot be read or parasitics that leave a driven net without values.

The synchronizer's test-mode multiplexer drives the whole reset tree, which also feeds every clock gate enable, and placement puts it near the tree's centre, about 1,000 um from the synchronizer's flip-flop, where repair buffers its wires without seeing the clear path (15 of the 18 pins missed setup on trial h1, ``runs/release_2_0_1.rst``). The flow therefore takes these clears off the reset tree after the repair of the built tree (``flow/reset_clear.tcl``): two copies of the multiplexer, fed by the synchronizer's last flip-flop and by the multiplexer's own select and test reset, stand beside TEST and the nine BIST strobe flip-flops and drive their clears, five on each, within the cell library's fanout of eight. The copies and their nets are kept from later repair.

Worst slacks over the 18 pins on release 2.0.3's routed layout (run 18), from ``make signoff`` with the sign-off command's parasitics:

=======  =========================================  ===========================================
corner   setup                                      hold
=======  =========================================  ===========================================
slow     +0.956 ns (``u_prof1``, ``A_BIST_EN``)     +1.937 ns (``u_prof0``, ``A_BIST_MEN``)
fast     +4.539 ns (``u_prof1``, ``A_BIST_EN``)     +0.779 ns (``u_prof0``, ``A_BIST_MEN``)
=======  =========================================  ===========================================

``scripts/test_clear_path.sh`` (``make test-clear-path``) runs the check on the layout under test and then on five inputs spoiled from that run, each of which must fail with its own message. The setup or the hold uncertainty is raised by the clean slack, where it is positive, plus 0.1 ns, and the slack must then come out 0.1 ns under the lower of the clean slack and zero. The worst setup pin is put under a false path. The constraints turn the clear arcs off, which leaves no path. The SPEF is missing. All five fail as required at both corners.

Repair margins
--------------

The layout is repaired on the router's own parasitics, and sign-off extracts the layout afresh. The margins below cover the difference between the two and the needs of the hand-off views. The figures behind them are in ``runs/signoff_1.rst``, ``runs/final.rst`` and ``runs/extraction.rst``.

==========================  ===========  ==========================================================================
margin                      value        reason
==========================  ===========  ==========================================================================
setup, placement to route   0.3 ns       run 1 met setup by 0.19 ns on the flow's nominal extraction and missed it
                                         by 0.38 ns at sign-off, before the ECO read sign-off's parasitics
slew and capacitance        15%          of each library limit; run 1 broke slew by 7% and load by 2% at sign-off
ECO slew limit              0.75 ns      beyond the library's tables the two timers part by up to 0.8 ns on one gate
                                         (run 2)
ECO parasitics              cuts from    sign-off extracts with the technology LEF's cut resistances and times the
                            the LEF,     slow corner on 1.12 times the capacitance, the fast one on 0.88 times
                            C x 1.12
                            and x 0.88
ECO setup                   0.2 ns       the Liberty view's minimum period takes no credit for the clock path that
                                         launch and capture share, 0.12 to 0.15 ns on the worst paths (run 4)
hold, every stage           0.1 ns       the memories' hold requirement of 1.02 to 1.38 ns at the slow corner leaves
                                         little after the memory branch's lead
insertion guard             2.65 ns      50 ps under the cap of 2.7 ns, since the ECO's repair raised the latest
                                         register by 34 ps on run 4
BIST enable hold, ECO       fast         the fast corner's own strobe hold (0.493 ns) while the ECO repairs hold;
                            corner's     with both corners loaded repair put 1.48 ns of delay on TEST (trial k1)
                            own
==========================  ===========  ==========================================================================

With these margins run 5 met setup at sign-off by 0.268 ns and hold by 0.110 ns, with a slow view minimum period of 7.314 ns, and run 8 met them by 0.352 ns and 0.095 ns, with 7.246 ns.

Checks
------

=============================  ==========================================================  ==============================================
script                         passes on                                                   seen failing on
=============================  ==========================================================  ==============================================
``register_copies.tcl``        every bit of the four registers found in every lane         the lane-1 ``step`` and ``op`` merged into
                                                                                           lane 0, a missing database
``solver_stages.tcl``          every stage found, the SPEF matching, a spread of at        a missing SPEF, a SPEF without 100 nets, the
                               most 1.5 ns                                                 reciprocal renamed, a 2 ns bound on the
                                                                                           reciprocal's rounding stage
=============================  ==========================================================  ==============================================

``scripts/test_register_copies.sh`` and ``scripts/test_solver_stages.sh`` build these bad inputs from the layout under test and require each run to fail for its own reason.
