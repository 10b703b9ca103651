Charente-CE solver timing
=========================

The solver's column chain has no room for further pipeline stages, so its timing rests on two choices made in the RTL. Registers that drive loads across the whole solver are held once per MAC lane, and the work between registers is split into stages of similar depth. Two scripts of the project's own measure both on the layout, with the router's timer at the slow corner (1.08 V, 125 C, 5% OCV) in the functional mode.

Register copies
---------------

The step counter (``step``), the select registers (``op_early``, ``op``) and the pivot broadcast (``b_operand``, ``shift``) are held once per lane under ``u_solver.g_lane[n]``, and synthesis keeps every copy. ``scripts/register_copies.tcl`` reads the placed database with ideal clocks and wires estimated from placement. It finds every bit of these registers in each lane by name and counts the loads of each copy through buffers and inverters. The fanout before copying is the sum of the loads of one bit over its copies, and the fanout after is that of its largest copy. It also lists every register that starts one of the 200 worst setup paths and drives more than 32 loads without a copy.

The check fails when one of the five registers is not copied in every lane, and when the database, a library or the constraints cannot be read. It reads the placed database and not a DEF of it, because the DEF does not carry the layers that the floorplan closes to signal wires. Without them the wire estimate read 0.65 ns more slack on the worst placed path.

Placed layout of runs 3 to 5, which share one placed database:

==============  ===========  ===============  ==============  ===========
register        bits copied  largest before   largest after   worst slack
==============  ===========  ===============  ==============  ===========
``step``        8            123              66              1.107 ns
``op_early``    31           4                2               5.381 ns
``op``          31           58               29              0.354 ns
``b_operand``   32           123              66              -0.238 ns
``shift``       4            4                2               6.140 ns
==============  ===========  ===============  ==============  ===========

The loads include the scan input of the next flip-flop on the chain. No register outside the copies drives more than 32 loads from the start of one of the 200 worst paths (worst slack -0.548 ns), so placed timing called for no further copy. Besides the ``b_operand`` copies, those paths start at the memories, at flag, operand, scale and stage-2 registers of the MAC lanes and at stages of both reciprocal units, with 3 to 29 loads. The flow's repair after the clock tree closes them.

Stage slacks
------------

=========================  =================================================================
stage                      registers
=========================  =================================================================
sequencer                  ``step``, ``op_early`` and ``op`` of each lane, ``control_step``, ``output_select``, the column counter ``recip_column``
operand registers          ``a_operand``, ``b_operand``, ``scale``, ``shift`` and the op fields of each lane
lane products              the four partial products and stage 1 of each MAC lane
lane sums and rounding     stage 2 of each MAC lane (``value_*_2``, ``scale_2``)
lane scaling               stage 3 of each MAC lane (``delta_*_3``)
lane accumulators          ``acc_real``, ``acc_imag``, ``pivot_data`` and the result flags
reciprocal seed            stage 1 of the solver's reciprocal (``normal_1``, ``seed_1``)
reciprocal error           stage 2 (``error_2``, ``seed_2``)
reciprocal product         stage 3 (``refined_3``)
reciprocal rounding        ``out_mantissa``, ``out_shift`` and the valid pipeline
reciprocal store           the reciprocal mantissa and shift of each column and their clock gates
working register file      ``working_value`` of every entry and its clock gate
=========================  =================================================================

``scripts/solver_stages.tcl`` reads the routed DEF with the sign-off command's slow parasitics and propagated clocks. It takes the worst setup slack over the data pins of each stage (D of a flip-flop, GATE of a clock gate) and the spread between the largest and the smallest of these. The reciprocal store and the working register file are register files that hold results from one column to the next, so their write paths are listed with the stages but not counted in the spread, which judges the stages that an operation passes through. The input bank, the bin tags and the output registers start or end their paths in other units, so they are listed with their slacks but kept out of the spread too. The check passes when the spread is at most 1.5 ns. It fails when a stage matches no register, when the SPEF is missing, or when it leaves a driven net of the layout without parasitics, as a SPEF of another layout does.

Run 5, final DEF and sign-off's slow SPEF (``runs/extraction.rst``):

=========================  =========  ===========
stage                      endpoints  worst slack
=========================  =========  ===========
sequencer                  156        0.863 ns
operand registers          194        0.138 ns
lane products              322        0.034 ns
lane sums and rounding     178        0.401 ns
lane scaling               110        0.190 ns
lane accumulators          240        0.010 ns
reciprocal seed            33         0.308 ns
reciprocal error           38         0.505 ns
reciprocal product         53         0.374 ns
reciprocal rounding        24         1.419 ns
reciprocal store           168        4.400 ns (storage)
working register file      1588       0.186 ns (storage)
=========================  =========  ===========

The spread over the ten stages is 1.408 ns, from lane 1's accumulators to the reciprocal's rounding stage, so the check passes on run 5. It failed on run 4 (1.523 ns, accumulators at -0.105 ns) and on run 3 (1.807 ns), whose ECOs kept less setup margin. The report also gives the spread over all twelve groups with the two register files counted, which is not judged. It is 4.390 ns on run 5, up to the reciprocal store's 4.400 ns, a write of the rounded reciprocal into one column's register with no logic between. Until the column counter joined the sequencer, where it belongs as the count of the column in progress, it was counted with the store, and the spread over all groups read 2.306 ns (its worst path at 2.316 ns). The store's write paths are short by nature, and their slack says nothing about the balance of the chain that the schedule counts, so the judged spread leaves the register files out. The working register file's worst write path (0.186 ns) lies within the range of the ten stages and would not move the spread. Note that the router's timer reads the same parasitics more pessimistically than the sign-off command, by 0.26 ns at the accumulators on run 5 (0.010 against 0.268 ns).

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

With these margins run 5 met setup at sign-off by 0.268 ns and hold by 0.110 ns, and its slow view's minimum period is 7.314 ns.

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
