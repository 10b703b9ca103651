Charente-CE solver timing
=========================

The solver's column chain has no room for further pipeline stages, so its timing rests on two choices made in the RTL. Registers that drive loads across the whole solver are held once per MAC lane, and the work between registers is split into stages of similar depth. Two scripts of the project's own measure both on the layout, with the router's timer at the slow corner (1.08 V, 125 C, 5% OCV) in the functional mode.

Register copies
---------------

The step counter (``step``), the select registers (``op_early``, ``op``) and the pivot broadcast (``b_operand``, ``shift``) are held once per lane under ``u_solver.g_lane[n]``, and synthesis keeps every copy. ``scripts/register_copies.tcl`` reads the placed database with ideal clocks and wires estimated from placement. It finds every bit of these registers in each lane by name and counts the loads of each copy through buffers and inverters. The fanout before copying is the sum of the loads of one bit over its copies, and the fanout after is that of its largest copy. It also lists every register that starts one of the 200 worst setup paths and drives more than 32 loads without a copy.

The check fails when one of the five registers is not copied in every lane, and when the database, a library or the constraints cannot be read. It reads the placed database and not a DEF of it, because the DEF does not carry the layers that the floorplan closes to signal wires. Without them the wire estimate read 0.65 ns more slack on the worst placed path.

Placed layout of run 8 (``runs/closure.rst``):

==============  ===========  ===============  ==============  ===========
register        bits copied  largest before   largest after   worst slack
==============  ===========  ===============  ==============  ===========
``step``        8            117              61              1.434 ns
``op_early``    31           4                2               5.317 ns
``op``          31           65               33              0.400 ns
``b_operand``   32           115              62              0.560 ns
``shift``       4            4                2               5.705 ns
==============  ===========  ===============  ==============  ===========

The loads include the scan input of the next flip-flop on the chain. The 200 worst placed paths (worst slack +0.143 ns) start at three other registers with more than 32 loads: the normalizer's ``solv_start`` (1,676 loads, which starts the copy into the solver's working bank), and two bits of the builder's ``a_i`` (46 and 43 loads). They keep 0.678 ns or more, so placed timing called for no further copy. On runs 3 to 5 the copies had at most 123 loads before and 66 after, and no other register over 32 loads started one of the 200 worst paths (worst slack -0.548 ns).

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

``scripts/solver_stages.tcl`` reads the routed DEF with the sign-off command's slow parasitics and propagated clocks. It takes the worst setup slack over the data pins of each stage (D of a flip-flop, GATE of a clock gate) and the spread between the largest and the smallest of these. The reciprocal store and the working register file are register files that hold results from one column to the next, so their write paths are listed with the stages but not counted in the spread, which judges the stages that an operation passes through. The input bank, the bin tags and the output registers start or end their paths in other units, so they are listed with their slacks but kept out of the spread too. The check passes when the spread is at most 1.5 ns. It fails when a stage matches no register, when the SPEF is missing, or when it leaves a driven net of the layout without parasitics, as a SPEF of another layout does.

Run 8, final DEF and sign-off's slow SPEF (``runs/closure.rst``):

=========================  =========  ===========
stage                      endpoints  worst slack
=========================  =========  ===========
sequencer                  156        0.959 ns
operand registers          194        0.396 ns
lane products              322        0.432 ns
lane sums and rounding     178        0.550 ns
lane scaling               110        0.523 ns
lane accumulators          240        0.113 ns
reciprocal seed            33         0.360 ns
reciprocal error           38         0.592 ns
reciprocal product         53         0.681 ns
reciprocal rounding        24         1.376 ns
reciprocal store           168        4.040 ns (storage)
working register file      1604       0.413 ns (storage)
=========================  =========  ===========

The spread over the ten stages is 1.263 ns on run 8, from lane 1's accumulators to the reciprocal's rounding stage, so the check passes. It was 1.408 ns on run 5, and it failed on run 4 (1.523 ns, accumulators at -0.105 ns) and on run 3 (1.807 ns), whose ECOs kept less setup margin. The report also gives the spread over all twelve groups with the two register files counted, which is not judged: 3.927 ns on run 8, up to the reciprocal store's 4.040 ns, a write of the rounded reciprocal into one column's register with no logic between. Until the column counter joined the sequencer, where it belongs as the count of the column in progress, it was counted with the store, and the spread over all groups read 2.306 ns on run 5 (its worst path at 2.316 ns). The store's write paths are short by nature, and their slack says nothing about the balance of the chain that the schedule counts, so the judged spread leaves the register files out. The working register file's worst write path (0.413 ns) lies within the range of the ten stages and would not move the spread. The copies of clock gates beside the profile pair (``flow/gate_clones.tcl``) are listed with the registers in no stage. Note that the router's timer reads the same parasitics more pessimistically than the sign-off command, by 0.24 ns at the accumulators on run 8 (0.113 against 0.352 ns).

On release 1.1's layout (run 12, ``runs/eco1.rst``) both checks pass as well. The register copies are those of release 1.0, read on the patched database before its route: at most 117 loads before and 62 after, with the worst copy at 0.739 ns (``u_solver.g_lane[1].b_operand[10]``). The spread over the ten stages is 1.329 ns, from the lane accumulators at 0.032 ns to the reciprocal's rounding stage at 1.361 ns, on the router's reading of sign-off's slow parasitics; the ECO's repair and the rerouting round the changed nets took 0.08 ns from the accumulators, and the sign-off's own setup slack of the whole block is +0.245 ns.

On release 1.2's layout (run 13, ``runs/eco2.rst``) both checks pass: at most 117 loads before and 62 after, worst copy 0.739 ns, and a spread of 1.300 ns over the ten stages, from the lane accumulators at 0.033 ns to the reciprocal's rounding stage at 1.333 ns.

Release 2.0 is placed and routed anew, so both checks read a new layout (trial g6, ``runs/gating.rst``). The register copies have at most 116 loads before and 67 after (``b_operand[16]``), with the worst copy at 0.414 ns (``u_solver.g_lane[1].b_operand[7]``), and of the registers over 32 loads without a copy only the builder's ``multiply_swap`` (190 loads, 0.665 ns) starts one of the 200 worst placed paths (worst slack 0.391 ns). The spread over the ten stages is 1.113 ns, from the operand registers at 0.312 ns to the sequencer at 1.425 ns, and over all twelve groups 2.174 ns, up to the reciprocal store's gates at 2.486 ns. The stage gates of the lanes now stand in the clock paths, and the accumulator slots are the registers ``g_acc[s].acc_real`` and ``g_acc[s].acc_imag``, which the accumulator stage takes by name.

Release 2.0.2 is placed and routed anew from a new synthesis, and its stage slacks miss the bound (trial j1, ``runs/release_2_0_2.rst``):

=========================  =========  ===========
stage                      endpoints  worst slack
=========================  =========  ===========
sequencer                  156        2.529 ns
operand registers          194        0.606 ns
lane products              322        0.059 ns
lane sums and rounding     178        0.213 ns
lane scaling               110        0.029 ns
lane accumulators          240        0.165 ns
reciprocal seed            33         0.174 ns
reciprocal error           38         0.105 ns
reciprocal product         53         0.043 ns
reciprocal rounding        24         1.568 ns
reciprocal store           168        2.793 ns (storage)
working register file      1649       0.692 ns (storage)
=========================  =========  ===========

The spread over the ten stages is 2.500 ns, against the bound of 1.5 ns. The sequencer's worst endpoint is ``op_early`` behind 11 cells from ``step``, and every path into its registers has 2.5 ns or more. On release 2.0.1's layout the sequencer's worst endpoint was ``step`` at about 1.3 ns, through a chain of 14 buffers that repair had built on the normalizer's start net (the same RTL laid out again, flow parasitics). Without that chain the sequencer stage holds about 2.5 ns more logic time than the lanes and the reciprocal, which no placement or sizing of the lanes makes up, so the bound needs logic moved between stages and stands open. The register copies have at most 104 loads before and 53 after, with the worst copy at 0.206 ns (``u_solver.g_lane[0].b_operand[8]``).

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

The shift mode gives the same hold slacks and at least 43.8 ns of setup. The router's timer reads the same slacks within 2 ps on sign-off's parasitics. A session that loads several corners, as the flow's repair does, takes the slow margins at every corner. With them the fast corner keeps +0.120 ns of hold at ``u_mid2``, so a repair does not pad the TEST net.

Note that neither timer follows the clear arc of a flip-flop unless told to, so the path from the core reset through the clear of TEST is timed by neither form. With clear arcs followed, in a session of the router's timer, that path meets the setup check by 0.052 ns at ``u_rx`` at the slow corner and the hold check by 1.145 ns at ``u_mid2`` at the fast corner.

From release 2.0.1 the path is timed by a check of the project's own, ``scripts/clear_path.tcl``, which ``make clear-path`` and ``make signoff`` run at the slow and the fast corner. It reads the final DEF with the sign-off command's parasitics of one corner (``CORNER=slow`` or ``fast``) and the functional constraints, in a session of the router's timer with clear arcs followed. The start is the last flip-flop of the core reset synchronizer (``u_core_reset``). The check finds every flip-flop that drives a macro BIST pin and whose clear pin that flip-flop reaches, which must include TEST, and every BIST pin behind those flip-flops. On release 2.0.1's layout these are TEST and the nine strobe flip-flops, and the 18 BIST_EN and BIST_MEN pins. For each pin it takes the worst setup and hold path through a clear pin. It fails on a negative slack, on a pin without such a path, on a worst path that passes no clear arc, and on an input that cannot be read or parasitics that leave a driven net without values.

On the first layout built for release 2.0.1 (trial h1, ``runs/release_2_0_1.rst``) the path missed setup by 3.078 ns at ``u_rx``'s BIST_EN at the slow corner, and 15 of the 18 pins missed. The test-mode multiplexer of the synchronizer drives the whole reset tree, which from release 2.0 also feeds 261 clock gate enables. Placement put it near the tree's centre, about 1,000 um from the synchronizer's flip-flop, and repair, which does not see the path, had put 13 buffers on that wire and 9 more between the multiplexer and the clear of TEST. The flow therefore takes these clears off the reset tree after the repair of the built tree (``flow/reset_clear.tcl``): two copies of the synchronizer's test-mode multiplexer, fed by the synchronizer's last flip-flop and by the multiplexer's own select and test reset, stand beside TEST and the nine BIST strobe flip-flops and drive their clears, five on each, within the cell library's fanout of eight. The copies and their nets are kept from later repair. With the first copy driving all ten clears, the sign-off's fanout check failed (trial h2).

Worst slacks over the 18 pins on release 2.0.1's routed layout (trial h3), from ``make signoff`` with the sign-off command's parasitics:

=======  ===================================  =======================================
corner   setup                                hold
=======  ===================================  =======================================
slow     +0.089 ns (``u_rx``, ``A_BIST_EN``)  +2.061 ns (``u_prof0``, ``B_BIST_MEN``)
fast     +4.196 ns (``u_rx``, ``A_BIST_EN``)  +0.794 ns (``u_prof0``, ``B_BIST_MEN``)
=======  ===================================  =======================================

At the slow corner the clear now reaches TEST at 3.476 ns, 1.1 ns after the clock reaches the flip-flop, and TEST changes at 3.868 ns. The rest of the path is the functional net of TEST, which repair gave a hold delay cell of 0.885 ns at its driver, for the memories near the memory test unit, and six buffers and inverters across the die to ``u_rx``, 3.12 ns in all. The other BIST_EN pins keep 0.54 to 1.18 ns and the BIST_MEN pins 2.38 ns or more. The hold delay on the shared net is the cause that release 2.1 must remove to meet 6.975 ns.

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
==========================  ===========  ==========================================================================

With these margins run 5 met setup at sign-off by 0.268 ns and hold by 0.110 ns, with a slow view minimum period of 7.314 ns, and run 8 met them by 0.352 ns and 0.095 ns, with 7.246 ns.

Checks
------

=============================  ==========================================================  ==============================================
script                         passes on                                                   seen failing on
=============================  ==========================================================  ==============================================
``register_copies.tcl``        every bit of the five registers found in every lane         the lane-1 ``step``, ``op_early`` and ``op``
                                                                                           merged into lane 0, a missing database
``solver_stages.tcl``          every stage found, the SPEF matching, a spread of at        a missing SPEF, a SPEF without 100 nets, the
                               most 1.5 ns                                                 reciprocal renamed, a 2 ns bound on the
                                                                                           reciprocal's rounding stage
=============================  ==========================================================  ==============================================

``scripts/test_register_copies.sh`` and ``scripts/test_solver_stages.sh`` build these bad inputs from the layout under test and require each run to fail for its own reason.
