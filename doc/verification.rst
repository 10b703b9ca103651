Charente-CE verification
========================

The block is verified against the reference model (``model/charente_model.py``), which computes the specification's arithmetic bit for bit and takes the schedule offsets from the specification's table of schedule values. ``model/gen_cases.py`` writes the stimulus and the expected estimates of every run into ``tests/cases/``. The top-level testbench (``tb/charente_ce_tb.sv``) drives the ports only, compares every estimate with the model's, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``.

Release 1.1 adds the memory test access. Its testbench is the release testbench as the memory test patch (``eco/memory_test.patch``) changes it, with a twelfth run, ``memory_test``. The patch also holds the RTL changes, and make applies it to a copy of ``rtl/`` and ``tb/``. The testbench in ``tb/`` stays as released and tests release 1.0.

Runs
----

==================  ================================================================================
run                 what it does
==================  ================================================================================
``workload``        back-to-back slots at eight cells; prints ``slot_cycles`` and the busy window for power
``latency1``        bin and profile latency at one cell; a second slot shifts the frames by one cycle so even leads can be placed
``latency4``        bin and profile latency at four cells
``latency8``        bin and profile latency at eight cells
``core_reset``      core reset alone in mid-slot with the spectrum stream running and a midamble write in flight, then an access in the first cycle after the reset;
                    a core reset at 81 points 2.5 ns apart across a CTRL read, and across a midamble write and a midamble read refused for the enable;
                    ``rst_n`` falling 1 ns after a clk edge with an estimate waiting, the stream outputs checked up to the second edge
``apb_reset``       APB reset alone with a write in flight, including pulses shorter than a clk cycle, then an access in the first cycle after it
``backpressure``    random ``est_ready``, the cell count and smoothing shift changed between back-to-back slots; the frames of a six-cell slot held between
                    bins 126 and 127 until the next slot, of one cell, is in
``prof_collide``    returns back to back to one word, to both halves, at irregular gaps, and on the loader's read edge
``apb_errors``      midamble access while busy, enabled or sweeping, unmapped address, write to a read-only register, access during a core reset; a midamble read and a midamble write started at 28 points one clk cycle apart across the end of the profile sweep after a core reset
``framing``         ``rx_last`` early, late and missing
``extremes``        0x8000 spectra, zero powers, strong stale spectra in unused cells at one and four cells, saturation
``memory_test``     release 1.1: March C- on the nine memory ports through MEMTEST_DATA, refused accesses, the streams as TEST
                    is set and cleared, resets across test accesses, and a slot after the test against the model
==================  ================================================================================

On release 1.0, all eleven runs pass in the sign-off command's Verilator build, together in 25.4 seconds of simulation, and in gate simulation of the synthesized and routed netlists from three random starts and from all ones (release run 9, ``runs/closure.rst``). They also pass in the four-state simulator on the RTL with the kit's memory models, run by hand on the testbench of release 1.0 (seed 1, 4 to 8 seconds a run); the repository has no target for that run. The figures are 22,558 slot cycles, a bin latency of 201 cycles in every run, and a profile latency of 4 cycles.

The reset sweep in ``core_reset`` failed on the RTL of commit dff34d3 at 3 of its 81 points. A midamble write refused for the enable ended without ``pslverr`` when the core reset fell in the last pclk cycle before ``pready``, because the bridge reset cleared ``response_error_q`` after the acknowledge and the confirmation state then took the cleared flag::

    [665651000] cycle 88612: refused midamble write with a core reset 145.0 ns after its setup ended without pslverr
    [672551000] cycle 89530: refused midamble write with a core reset 160.0 ns after its setup ended without pslverr
    [676111000] cycle 90004: refused midamble write with a core reset 167.5 ns after its setup ended without pslverr

Commit 492c735 loads ``response_error_q`` in ``C_EXECUTE`` alone and gives it no reset, like ``response_data_q``, and the run has passed since. The refused midamble read that has since joined the sweep fails on the RTL of dff34d3 as well.

On release 1.0, coverage of the RTL by the eleven runs is 99.1% of lines (1,748 of 1,763) and 98.8% of branches (798 of 808). Mutants: 27 of 30 drawn over all modules and 16 of 20 in control logic are caught, against bars of 26 and 14. Of the rest, four drawn over all modules are proved equivalent by the command, one of each draw is set aside by its rule for memory pins, and seven survive. These figures come from the coverage and mutants checks of runs 8 and 9, which gave the same draw and verdicts as a run on commit fecccd0 with the mutant tests alone.

Memory test run (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=memory_test`` runs the memory test that the integration notes give the chip (Memory test) on all nine ports, and checks the rules of the interface description's Memory test section and its rows for accesses that meet. The run has ten steps.

====  ======================================================================================================
step  what it does
====  ======================================================================================================
1     a core reset, and a MEMTEST write that sets TEST refused during the profile sweep after it
2     PORT written alone with TEST clear, reserved bits, PORT above 8 refused, MEMTEST_DATA refused while TEST
      is 0; the midamble spectra loaded through the window
3     TEST refused with ENABLE set, and again while slot 0 runs with ENABLE already cleared
4     TEST set while beats and returns stream; the last beats, the returns and midamble words read back
      through the BIST inputs
5     March C- on ports 0 to 8 with the backgrounds 0x00000000 and 0x55555555 (w1 writes the complement), every
      read compared; then each memory written with its own signature in word 200 and every port read back, so
      that a strobe reaching a second memory shows
6     while TEST is 1, midamble accesses, a CTRL write that sets ENABLE and MEMTEST writes with PORT above 8
      refused, a CTRL write with ENABLE clear accepted, and the word under a refused midamble write unchanged
7     APB resets at 30 points 5 ns apart across a write and a read through the BIST inputs, each followed by a
      read in the first cycle after the reset that must return the word as it then stands
8     TEST cleared straight after a write through the BIST inputs; the sweep and the discard of the cut slot
      checked, the midamble spectra loaded again, and slot 1 (six cells) compared with the model estimate by
      estimate, with a bin latency of 201 cycles and NOISE equal to the model (0x898)
9     APB reset sweeps across MEMTEST writes that set TEST and that clear it
10    TEST set again with beats streaming, a core reset across a write through the BIST inputs, and accesses in
      the first cycle after the reset (a MEMTEST write that sets TEST ends with ``pslverr``, MEMTEST reads 0,
      MEMTEST_DATA is refused)
====  ======================================================================================================

A march read that differs fails the run with a message that names the port, the word, the march element, the word read and the word expected. Monitors run alongside the steps. While TEST is 1, ``rx_ready``, ``prof_ready`` and ``est_valid`` must be low. A beat and a return must be accepted during the write that sets TEST, and the read-back of step 4 shows that they reached their memories. After the clear, ``prof_ready`` must stay low for the 256 cycles of the sweep, STATUS.BUSY must be set and STATUS.PROFILE_READY low, and the rest of the cut slot must be discarded without a frame error.

Each memory wrapper holds the assertion of the design review's E1, one for each port (``bist_enable_quiet`` in ``sram_sp_256x32``, ``a_bist_enable_quiet`` and ``b_bist_enable_quiet`` in ``sram_tp_256x32``). It fails when BIST_EN changes and that port's MEN or BIST_MEN is active in the cycle before the change or in the cycle after it, and for a change while the wrapper's core reset is asserted, in the cycle after it only. The assertion is part of the RTL, so it acts in every run of the patched copy. In release 1.1 it looked at the cycle after the change only.

The patch changes one released run. ``apb_errors`` reads 0x010 as an unmapped address and expects ``pslverr``, but from release 1.1 that address is MEMTEST, so the patched run reads 0x018, which is still unmapped. With the released testbench unchanged, the patched RTL passes the other ten released runs, and ``apb_errors`` fails only at that read. The watchdog allows 2,000,000 clk cycles for ``memory_test`` and 400,000, as released, for every other run.

``model/gen_cases.py`` writes the cases of the new run, ``tests/cases/memory_test_{cfg,rx,exp0,ret0,alt0}.hex``, each marked as generated. For this it gains ``run_memory_test`` and a ``sweep_before`` flag for a slot whose profile store starts from a sweep while the noise register keeps its value, as after a test. Running the generator again gives every released case byte for byte.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

In the sign-off command's run tb-bench (design and bench checks on the patched copy), all twelve runs pass, with 22,558 slot cycles, a bin latency of 201 cycles in every run and a profile latency of 4 cycles, as on release 1.0. In ``memory_test``, 13 beats and 13 returns are accepted from the start of the streams up to the write that sets TEST, the last of each 168.8 ns before the write ends, and the march makes 46,080 accesses in 10,139.6 us with no error. The runs take 52.3 seconds, over the sign-off command's 40 seconds (see Known gaps).

In the run tb-mut (design, bench, coverage and mutants checks on the patched copy), all twelve runs pass again. Coverage of the patched RTL is 99.2% of lines (1,834 of 1,849) and 98.8% of branches (839 of 849), and ``memory_test`` is covered in full. Mutants: 27 of 30 drawn over all modules and 16 of 20 in control logic are caught, against the same bars of 26 and 14. Four drawn over all modules are proved equivalent, one of each draw is set aside by its rule for memory pins, and seven survive, the same seven as on release 1.0 (see Known gaps). Two mutants fall in the new module. Mutant 10 inverts the write condition of the BIST data register (``memory_test`` line 171), and mutant 95 inverts the refusal condition (line 82). ``memory_test`` catches both.

The sign-off's faults check of the ECO level (run eco1-faults, ``--only lock,design,bench,faults``) planted the three faults below in copies of the project, and each failed ``test=memory_test`` (3 of 3 items passed). Gate simulation of the ECO's netlists belongs to the whole sign-off of the ECO level (``runs/eco1.rst``). The twelve runs were not run in the four-state simulator.

Planted faults of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four faults of the memory test (``tests/faults/m1_bist_data_stuck.patch``, ``e1_*`` and ``e2_*``) applied in releases 1.1 and 1.2 to the patched copy in ``build/eco1/source/rtl``, and from release 2.0 to ``rtl/``, where the memory test now stands, as faults of the main level. The messages of the first three below come from plain Verilator runs of ``test=memory_test`` on release 1.1's patch with each fault applied, the E faults also with assertions off (``+verilator+noassert``), and that of the fourth from the sign-off's faults check on release 1.2's patch. The sign-off's faults check of the ECO level lists the four with ``test=memory_test`` and caught each on release 1.2's patch (4 of 4, 366 s, in a run with ``--only faults``).

============================  ==========================================  ==================================================================
fault                         change                                      caught by
============================  ==========================================  ==================================================================
``m1_bist_data_stuck``        bit 17 of the BIST write data of            the march: ``port 8 word 0 (march 00000000, up r1): read fffdffff,
                              ``u_prof1`` port B held at 0 while port     expected ffffffff``
                              B's BIST strobe is on
``e1_no_wait``                E1's fix undone: TEST changes at the        the assertion ``dut.u_rx.bist_enable_quiet`` at 391.83 us; with
                              edge after the core takes the write,        assertions off, the read-back of step 4: ``port 4 word 23 (beat 12
                              without the wait                            before the test, antenna 1): read 00b00001, expected 044fb9ec``
``e2_ready_in_test``          E2's fix undone: ``prof_ready`` without     the assertion ``dut.u_prof1.b_bist_enable_quiet`` at 391.875 us;
                              its test term                               with assertions off, the stream monitor (``TEST is 1: rx_ready 0
                                                                          prof_ready 1``) and NOISE read as 0x898 where its value before
                                                                          the test, 0x5dc, is expected
``e1_settle_short``           release 1.2: TEST changes one edge early    the assertion ``dut.u_prof1.b_bist_enable_quiet`` at 11,062.626 us,
                              (five edges after the core takes the        at the fall of TEST after the march (in the sign-off's faults
                              write), so the smoother's last port-B       check; not run with assertions off)
                              write can sit in the cycle before the
                              change
============================  ==========================================  ==================================================================

Findings of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

* The testbench takes the cycle-level rules of the memory test from the interface description (Memory test, Accesses that meet): ``rx_ready`` and ``prof_ready`` low from the edge after the core takes a MEMTEST write that changes TEST (H+1), TEST changing at H+6, ``est_valid`` low during a test, SLOT_COUNT and STATUS kept through a test, BUSY set during the sweep after a clear, a clear always accepted, and the outcome of an APB reset that cuts a MEMTEST write.
* Neither the interface description nor the specification says which smoothing shift applies to returns accepted after the sweep that follows a test. The RTL keeps the shift sampled at the last slot start. The case uses shift 0, so the run does not decide the question.
* TEST and the BIST strobe flip-flops take the core reset although they drive macro pins. This is an exception to the rule of the design review's R15, and the specification states it (Memories, Memory test unit).
* The patch re-aligns the connection lists of the instances that it changes in ``charente_ce.sv``. Apart from the new connections, the change is in white space only.

Release 2.0
~~~~~~~~~~~

Release 2.0 must equal release 1.2 at every functional port and macro pin in every cycle in ``func``, through resets of either domain. The equivalence tool was not tried on the two RTLs, so a bench of its own shows the equality, by simulation and not by proof. ``scripts/reference_rtl.py`` writes a copy of release 1.2's RTL (commit 4fa4763) with every module renamed ``r12_`` into ``tests/fixtures/release_1_2/`` (``make reference-rtl-check`` fails when the copy differs from its source). ``tb/lockstep_check.sv`` binds that copy into the locked testbench beside the design, drives it from the same inputs, and compares every functional output and every input pin of the seven macros half a nanosecond after every clk and pclk edge, from the third edge of a reset on. ``make lockstep`` runs each of the twelve locked runs from a zero start, an all-ones start and two random starts, 48 runs that take about five minutes on three jobs, and every one passes on the RTL of commit 268a797. The locked runs include core and APB resets in the middle of traffic (``core_reset``, ``apb_reset``), so resets of either domain are covered. ``make test-lockstep`` shows the comparison failing on a copy of the design with one midamble address bit inverted.

The lockstep leaves out scan mode and ``scan_out`` (finding P7), inputs that no locked run applies, and the design's internal registers, which may differ wherever no port or macro pin shows it.

The gating testbench (``tb/charente_ce_gating_tb.sv``, listed as an extra bench of the sign-off) adds the cases of findings P1 and P2, with every estimate compared with the model:

==================  ============================================================================================
run                 what it does
==================  ============================================================================================
``output_stall``    eight cells, two slots back to back, ``est_ready`` low across the whole output window of
                    bin 9, after the 10th estimate of bin 40 for 20 cycles, after the 10th estimate of slot 0's
                    bin 127 with slot 1 waiting, and before the last bin of the run, then quiet after the last
                    estimate with ``est_valid`` low
``idle_gap``        slot 0, 6,000 idle cycles, slot 1 with another count and shift, a core reset while idle and
                    slot 2 after it, the first bin of each slot compared like any other
==================  ============================================================================================

The four-state reset check (``tb/charente_ce_reset_xcheck_tb.sv``, ``make reset-xcheck``) starts every flip-flop unknown and holds both resets (finding P3). From the third clk edge of the reset it requires every macro strobe to be known and inactive up to the profile sweep, and the enable of every clock gate on clk to be known and 1 for as long as ``core_rst_n`` is low. A checker module is bound into every ``clock_gate`` instance, so no list of gates is kept. It reads the enable 1 ns after each rising and each falling edge of clk, once with the gate's latch closed and once with it open. A gate whose clock differs from clk at any of these points is left out and counted, and the run fails when no gate is checked.

``make test-reset-xcheck`` shows the check failing on a profile read strobe of the loader that keeps its unknown start through the reset, on the normalizer's unit gate without its reset term, and on a missing RTL file. The spoils (``tests/spoils/reset_xcheck_*.toml``) are taken from the current RTL text, and a spoil that no longer matches it fails the self-test.

Planted faults of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============================================  ===========================================================  ===============================
fault                                          change                                                       caught by
=============================================  ===========================================================  ===============================
``p1_output_window_only.patch``                the output stage's gate on its bin window alone              ``output_stall`` of the gating
                                                                                                            bench
``p2_input_bank_on_solver_window.patch``       the input bank's gates on the solver's window                ``idle_gap`` of the gating bench
``p3_loader_gate_closed_in_reset.patch``       the loader's unit gate closed during the core reset          ``make reset-xcheck``, and
                                                                                                            ``make lockstep-reset``, the
                                                                                                            lockstep's runs from all ones
=============================================  ===========================================================  ===============================

The strobes alone do not show the P3 fault, because the simulator passes an edge through a clock gate whose latch is still unknown, so the loader's strobe loads its inactive value there. The four-state reset check catches it by the gate's enable, and the lockstep from an all-ones start catches it by the strobe, which then starts at 1 and stays there behind the closed gate. The sign-off's faults check therefore lists the patch twice, once for each command. The faults of releases 1.0 to 1.2 apply to ``rtl/`` as it stands; two were rebased where the fold of the memory test moved their context (``r6_return_every_cycle`` and ``s1_ready_after_acceptance``), and none needed a change for the gating. The sign-off's faults check caught all 22 on the RTL of commit 2c9ba86 (22 of 22, 896 s, in a run with ``--only design,bench,coverage,mutants,faults``).

Results of the four-state reset check
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures below come from ``make reset-xcheck`` on the RTL of commit e3318d1, and from the same target in a copy of the project with ``p3_loader_gate_closed_in_reset.patch`` applied (``patch -p1``). The 261 checked gates are as many as the synthesized netlist holds. The run time is the wall time of the make target, the simulator's build included.

=====================  ===============  ============  ========  ==========================================================
RTL                    gates checked    cycles of     run time  outcome
                                        the reset
=====================  ===============  ============  ========  ==========================================================
commit e3318d1         261, none left   15            0.4 s     ``xcheck: PASS``
                       out
with the P3 patch      261, none left   15            0.4 s     ``xcheck: u_loader.u_unit_gate enable = 0 during the core
                       out                                      reset, first at 19.780 ns, not 1 in 30 of 30 samples``
=====================  ===============  ============  ========  ==========================================================

In both runs the macro strobes are checked in 17 clk cycles up to the sweep and the control outputs in 660. The sign-off's faults check, run on a copy of the configuration that held only the two entries of the P3 patch, passed both (280 s, nearly all of it in the lockstep), and the whole faults check of trial h3's sign-off passed 23 of 23 (``runs/release_2_0_1.rst``). ``make test-reset-xcheck`` took 1.3 s for its four runs.

Results of release 2.0
^^^^^^^^^^^^^^^^^^^^^^

In the sign-off's function checks on the RTL of commit 268a797 (``--only design,bench,coverage,mutants``), the twelve locked runs and the two gating runs pass, with 22,558 slot cycles, a bin latency of 201 cycles in every run and a profile latency of 4 cycles, as in release 1.2, and 31.9 s of RTL simulation for the locked runs on a shared machine. Coverage by the locked bench alone is 99.1% of lines and 98.4% of branches.

The gating testbench has a third run, ``short_slots``, for a survivor of the first draw: seven slots whose ``rx_last`` comes on beat 64, 96, 112, 120, 124, 126 or 127, each a bin that differs from 127 in one bit, must each be dropped with STATUS.FRAME_ERROR, BUSY clear and no estimate, and a whole slot straight after the last of them must start at bin 0 and give the model's estimates (cases ``tests/cases/short_slots_*``, written by ``model/gen_cases.py``). It catches mutant 13 (``bin_q[4]`` stuck at 1 in the ``rx_last`` check of ``rx_intake`` line 82, which took a slot of 112 beats as whole), which no locked run reaches.

Mutants, in the run with the gating bench (``--only design,bench,coverage,mutants`` on the RTL of commit 268a797, with the new run): 28 of 30 drawn over all modules and 17 of 20 in control logic are caught, against bars of 26 and 14, and 27 and 17 by the locked bench alone, which is what binds at a release. Three drawn over all modules are proved equivalent and one in control logic is set aside by its rule for memory pins. Before commit 268a797 the prover could not model the lanes' accumulator arrays, no survivor was tried, and the locked bench caught 25 and 16. Five survive. Each was run as a mutant through 36 runs of the lockstep (the twelve locked runs from three starts) and through the gating bench, and every run passed, so none changes a port or macro pin in those runs. Line numbers refer to the RTL of commit 268a797.

* 5, ``request_sync`` stuck at 1 in ``core_start`` (``apb_regs`` line 325). The request path and the bridge's resets are those of release 1.2, so the answer of release 1.0 holds: the early start moves ``pready`` of every second access that needs the core by at most one pclk cycle, which the interface leaves open.
* 8, the clock of output-buffer entry 1's gate inverted (``estimate_out`` line 72). The answer of release 1.0 holds. The entry loads at the falling edge inside the cycle in which its write enable is high, and ``incoming`` comes from the solver's ``sol_`` flip-flops, which now sit behind ``u_output_gate`` and still change only at rising edges. The gate is also open through the core reset, when the entry loads at falling edges as well, but no entry is read before it has been written after the reset.
* 90, lane 1's ``valid_1`` stuck at 1 in the enable of the stage-2 gate (``mac_lane`` line 144). Stage 2 then loads at every edge, as the ungated stage of release 1.2 did. ``valid_2`` is on the free clock (lines 118 to 130), stage 3 loads only behind ``valid_2`` (its gate at line 151), and the solver selects the stage's combinational ``scale_next`` (``ldl_solver`` lines 988 to 1006) only in a step whose schedule places a scaling op in stage 2, when ``valid_2`` is high. Nothing reads stage 2 in a cycle without a valid op, so the mutant is equivalent.
* 96, ``write_valid`` stuck at 1 in the write enable of window-sum entry 22 (``system_builder`` line 577). ``write_index`` follows ``product`` through the pipeline and holds 0 from reset and 52, which selects no entry, between passes. The builder's window closes three cycles after its last window-sum write (specification, Unit enables), one cycle after which ``write_index`` has already taken the index of the idle ``product``, so it holds 52 while the unit is stopped, and the answer of release 1.0 holds: ``write_index`` is 22 only in cycles in which ``write_valid`` is high.
* 109, the builder's ``rx_last_request`` without reset (``system_builder`` line 326). The flip-flop loads 0 at every edge of the builder's clock unless a read request is made in that cycle (line 336), and the builder's gate is open through the core reset, in which no request is made, so it is 0 from the first edge of every reset, as with the reset. The core reset spans at least two clk edges.

The locked runs took 28.0 s of RTL simulation together in that run, with the machine shared.

Release 2.0.2
~~~~~~~~~~~~~

The window sums take the Gram products as ``conj(m[i]) m[j]`` (specification, Window sums), so the block solves the normal equations ``G h = B``. The model's self-test builds received spectra from channels that it draws, forms the normal equations from them, and compares the solver's estimates with the drawn channels, not with a solve of the same matrix: random spectra over nine bins at one to four cells must come within 0.01 (worst 0.0029), and whole slots of two and eight cells whose midambles are cyclic shifts of one code within 0.02 (worst 0.0048 and 0.0053). Larger counts are left to the shifted midambles, because nine random bins leave systems of five or more cells too ill-conditioned for the solver's 16-bit factors (0.14 at eight cells). ``make model-check`` runs the self-test and writes every case file again, and fails where a committed case differs. ``make test-model-check`` shows it failing on the model with the former products, whose slot of two cells is off by 0.55, on one expected estimate changed and on a missing model file.

The gating testbench has two runs of shifted midambles, which check every estimate bit for bit against the model and also against the drawn channel of its cell and antenna:

==================  ============================================================================================
run                 what it does
==================  ============================================================================================
``channels2``       one slot of two cells whose midambles are one code (magnitude 2,000 to 3,500, random phase)
                    shifted by 16 chips a cell, flat channels below 0.95 in magnitude, noise of +-20 on the
                    received spectra, a noise return of 1 and profile returns of 65535 (loading about 16), every
                    estimate within 0.02 of its channel
``channels8``       the same with eight cells
==================  ============================================================================================

On the design the worst distance from the drawn channels is 0.0046 at two cells and 0.0055 at eight. With the former products (``tests/spoils/channels_gram_conjugate.toml``) it is 0.63 and 1.57, and 383 of 512 and 2,035 of 2,048 estimates lie beyond 0.02, while the model of the former products agrees with that RTL bit for bit. ``make test-channel-bench`` shows both runs failing on that spoil, on a channel word moved by 1/16 with the model comparison passing, and on a missing channel file.

The copy of release 1.2's RTL that the lockstep runs carries the same correction: ``scripts/reference_rtl.py`` replaces release 1.2's line that selects the swap of the cross products, and fails unless it matches exactly once. The lockstep therefore compares the design with release 1.2 as corrected. Release 1.2 as released differs from the design at ``est_data`` in every slot of two or more cells, and agrees with it everywhere else.

A core reset may end a test in the cycle after a BIST strobe. The memory test reset testbench (``tb/charente_ce_memtest_reset_tb.sv``, ``make memtest-reset``) sweeps it across one MEMTEST_DATA write and one read on each of the nine ports, with the wrappers' assertions on. For each offset from three cycles before to sixteen after the strobe's sample, ``rst_n`` falls so that the reset takes effect at that offset and stays low four clk cycles. After each reset the access must have ended, STATUS must reach PROFILE_READY, MEMTEST must read 0 and be writable, and the word must read back as expected. A sweep in which no reset lands on a strobe's sample fails. On the design the 360 resets pass, 18 of them at a strobe's sample, with no assertion. ``make test-memtest-reset`` shows the sweep failing on the wrappers with the former terms (10 firings on the single-port wrappers, 8 on both ports of the two-port ones, each one edge after the reset at the sample) and on a missing file. The fault ``e1_settle_short`` still fails ``test=memory_test`` at the assertion ``u_prof1.b_bist_enable_quiet`` at 11,062.626 us, in a Verilator run with assertions on.

In release run 17 (``runs/release_2_0_2.rst``) the twelve locked runs and the five gating runs pass, coverage is 99.1% of lines and 98.4% of branches, and 27 of 30 mutants drawn over all modules and 17 of 20 in control logic are caught by the locked bench (28 and 17 with the gating bench). The five survivors are those of release 2.0 above, two of them in ``system_builder`` one line or three higher (``write_valid`` at line 574, ``rx_last_request`` at line 325), and their answers hold. The faults check catches all 23 planted faults.

Release 2.0.3
~~~~~~~~~~~~~

Release 2.0.3 changes the solver's sequencer (one select register a lane, loaded from the schedule table, with the ops issued two cycles after their step) and the reciprocal's Newton product (two partial products whose sum joins the rounding stage). ``make lockstep`` passes its 48 runs on it, every functional port and macro pin equal in every cycle to release 1.2 with the Gram correction.

In release run 18 (``runs/release_2_0_3.rst``) the twelve locked runs and the five gating runs pass, with the worst estimates 0.0046 (two cells) and 0.0055 (eight cells) from the drawn channels, and coverage is 99.1% of lines (1,893 of 1,910) and 98.4% of branches (836 of 850). The mutants check catches 27 of 30 drawn over all modules (26 by the locked bench, 86.7%) and 17 of 20 in control logic, against bars of 85% and 70%; three more drawn over all modules were proved equivalent, and one in control logic was set aside by its rule for memory pins. Compared by name with release 2.0.2's five survivors, survivors 5, 8, 90, 96 and 109 are the same mutants at the same lines, and their answers above hold. One survivor is new:

* 11, bit 4 of the sum ``{upper_3, 8'd0} + lower_3 + addend_3`` stuck at 1 in the loader's reciprocal (``recip_unit`` line 168). The rounding stage adds 32,768 to that sum and keeps bits 16 and up. Setting bit 4 of a sum changes no other bit of it, and adding 32,768, whose bits 0 to 14 are zero, carries nothing out of bits 0 to 14, so bits 15 and up of the result are the same with and without the mutant, and so is ``refined``. The mutant is equivalent by this argument. The sign-off's prover did not prove it, and no other prover was run on it.

The faults check catches all 23 planted faults. The locked runs took 71.6 s of RTL simulation together in run 18, with the sign-off's other checks on the same cores; the bench check alone on the same machine took 61 s, and 63 s on release 2.0.2's RTL, so the machine and not the change sets this figure above the command's 40 s.

Own checks
----------

========================  =======================================================================  ===========================================
check                     what it does                                                             seen failing on
========================  =======================================================================  ===========================================
``make scan-flush``       shifts a pattern through all eight chains of the routed netlist and      two scan inputs swapped between chains 2 and 5
                          checks each after exactly its stitched length
``make xcheck``           four-state simulation of the RTL through both resets; every control      an ``est_valid`` flip-flop without reset
                          output must be 0 or 1
``insertion_delay``       clk insertion to every flip-flop and macro clock pin at the slow,        a layout over the cap, an unknown corner
                          typical and fast corners
``check_floorplan``       outline, utilization, keep-outs, pin sides, macro places and             ``rx_valid`` moved to the north edge
                          orientation, chains, routing layers
``solver-table-check``    the solver's schedule table against its generator                        one table entry changed
``register_copies``       the lanes' register copies and their loads on the placed layout          lane 1's step and select registers merged
                          (``doc/timing.rst``)                                                     into lane 0, a missing database
``solver_stages``         spread of the solver stages' worst setup slacks on the routed layout     a missing or foreign SPEF, a stage renamed,
                          (``doc/timing.rst``)                                                     a 2 ns bound on the reciprocal's rounding
``unit_picture``,         the unit of every standard cell of the final DEF, and the nets that      a missing DEF, a DEF of another design, a DEF
``macro_crossings``       cross or detour round a macro (``make test-unit-picture``)                without lane 1
``views_check``           the hand-off views against the final DEF (``doc/integration.rst``)       a port or arc removed, the slow model copied
                                                                                                   as the fast one, a memory missing
``eco_patch_check``       the ECO's patched database against the patched RTL's synthesized         run 13's patched database (78 points); the
                          netlist on 131,072 random vectors, before the route                      inputs of a new nand2b exchanged; a new
                          (``make test-eco-patch-check``)                                          register's data moved to another's output
``lockstep``              the design against release 1.2's RTL with the Gram correction, at every   one midamble address bit inverted
                          functional output and macro input pin, 48 runs (``make test-lockstep``)
``model_check``           the model's self-test against drawn channels, and the committed cases    the former Gram products, a changed
                          against the generator (``make test-model-check``)                        expected estimate, a missing model file
``channel runs``          the gating bench's shifted midambles against the drawn channels          the former Gram products, a moved channel,
                          (``make test-channel-bench``)                                            a missing channel file
``memtest_reset``         a core reset swept across a memory test access on every port, with the   the assertions' former terms, a missing
                          wrappers' assertions on (``make test-memtest-reset``)                    file
``reset_xcheck``          every macro strobe known and inactive and every clock gate on clk        a strobe held through the reset, the
                          open through the core reset, four states (``make test-reset-xcheck``)    normalizer's gate without its reset term
``gate_enables``          setup of every clock gate enable at the gate's clock pin on the routed   constraints whose uncertainty exceeds the
                          layout (``make test-gate-enables``)                                      measured worst slack by 0.1 ns, a false path
``clear_path``            the core reset through the clears of TEST and the BIST strobes to the    uncertainty raised past the measured setup
                          BIST pins, clear arcs followed, slow and fast (``make                    or hold slack, a false path, clear arcs
                          test-clear-path``)                                                       off, a missing SPEF
``spoil-dry-run``         every planted fault's patch and every self-test's spoil applies to a     a patch and a spoil made not to apply, no
                          copy of the current design, in ``make ci``                               patch, no spoil
                          (``make test-spoil-dry-run``)
``abstract_check``        the LEF of ``make views`` against release 1.2's outline, pins, order,    seven spoiled abstracts
                          layers and directions (``make test-abstract-check``)
``power_table``,          the power tables' generators (``doc/power.rst``)                          an unreadable row, a leaf left out, an
``power_compare``                                                                                  unbalanced row, a missing table or group
========================  =======================================================================  ===========================================

On the patched RTL of release 1.1, ``make xcheck`` passes with its testbench unchanged: 652 clk and 245 pclk edges, and no unknown control output. The ECO's patch check compares vectors, not functions: it found run 13's faulty patch, but passed trial e20's layout, in which one register that the patch leaves as it was had changed on inputs that the vectors did not reach; the sign-off's equivalence check found it (``runs/eco2.rst``). That check, not this one, proves a layout.

Known gaps
----------

Release 1.0
~~~~~~~~~~~

Seven mutants of runs 8 and 9 survive on the RTL of release 1.0. Six are equivalent, because no input sequence from reset changes any output in any cycle. The seventh changes only a timing that the interface leaves open. Line numbers refer to the RTL of release 1.0.

* 5, ``request_sync`` stuck at 1 in the comparison of ``core_start`` (``apb_regs`` line 307). A request whose toggle takes ``request_q`` back to 0 then starts when ``request_sync`` is 0 and ``request_seen_q`` still 1, one clk edge earlier than in the RTL, and every other request starts as before. This moves ``pready`` of every second access that needs the core by at most one pclk cycle, and the interface gives no cycle count for such an access. Under a bridge reset, ``request_q`` is cleared by the same fall of ``pbridge_rst_n`` that ``u_cbridge_reset`` samples, so the cleared toggle leaves ``u_request_sync`` at the edge at which ``cbridge_rst_n`` asserts, and the early start is cleared before it acts. This survivor is argued, not equivalent.
* 8, the clock of output-buffer entry 1's gate inverted (``estimate_out`` line 69). The entry then loads at the falling edge inside the cycle in which ``entry_write[1]`` is high, not at the rising edge that ends it. ``incoming`` comes from the ``sol_`` flip-flops (``ldl_solver`` lines 1026 to 1044), which change only at rising edges, so the entry takes the same word. No reader sees the half cycle. ``next_entry`` is used only while ``held_q`` is above 1 (line 88), and because ``write_pointer_q`` always equals ``read_next_q - 1 + held_q`` modulo 32 (lines 110 to 126), the entry being written is ``next_entry`` only while ``held_q`` is 1.
* 33, ``select_valid`` stuck at 1 in the builder (``system_builder`` line 449). Between passes ``product`` holds 52 (line 422), which selects no entry, so the only extra writes go to entry 0 while ``product`` keeps its reset value 0, from a core reset to the first pass of the next slot. That pass is fresh (``read_fresh``, line 306), so it writes entry 0 from the product alone, and no bin frame reads the sums before it.
* 94, ``fetch_valid`` stuck at 1 in the logic of ``loaded_valid`` (``block_normalizer`` line 214). ``exponent_bits`` (line 232) then also takes the magnitude at offset 19 of a bin frame, and from offset 33 until offset 6 of the next bin frame, whose first group reloads it. At offset 19 the term is group 1 again, from sums and loads unchanged since its first read (the loads are written at offsets 9 to 16, and the builder writes entries 4 to 7 at offsets 84 to 87 and 136 to 139), so the exponent does not change. The terms from offset 33 on reach ``shift_floor`` and ``round_enable`` (lines 254 to 266) from offset 35, after the last bank write at offset 34.
* 95, ``write_valid`` stuck at 1 in the write enable of window-sum entry 22 (``system_builder`` line 565). ``write_index`` follows ``product`` through ``select_index``, ``multiply_index`` and ``add_index`` (lines 458, 488, 543 and 559), and ``product`` is 22 only while ``product_active`` is high, since it holds 0 from reset and 52 after each pass. ``write_index`` is therefore 22 only in cycles in which ``write_valid`` is high.
* 96, the condition of ``update_select_q`` inverted (``profile_smoother`` line 223). ``capture_select_q`` loads only at edges that follow a cycle with ``phase_q`` high (line 155), so it holds one value through each phase-low cycle and the phase-high cycle after it. ``update_select_q`` is read only through ``new_power``, which is stored only at the end of a phase-low cycle with ``update_valid_q`` high (lines 265 and 301). In that cycle the RTL holds the ``capture_select_q`` loaded at the edge before, and the mutant holds the same value, loaded one edge earlier.
* 108, lane 0's ``valid_1`` without reset (``mac_lane`` line 112). ``valid_1`` is read only by ``valid_2`` (line 189), which the same reset holds at 0. The mutant's ``valid_1`` still loads ``issue`` at every edge, and ``issue`` is 0 throughout the reset (``ldl_solver`` line 932). The core reset is asserted and released on clk edges and spans at least two of them, so ``valid_1`` is 0 again before ``valid_2`` leaves reset.

The sweep-end accesses in ``apb_errors`` check the response flag that commit 492c735 changed, which no mutant of the release 1.0 draw reaches. On a copy of ``apb_regs`` in which ``response_error_q`` loads in every state but ``C_EXECUTE``, as a mutant drawn before that commit did, the run fails with 25 errors: refused reads reported good with the previous response, and refused writes reported good.

The interface gives no cycle count for an access that needs the core, so the testbench cannot judge when ``pready`` rises for one, and mutant 5 survives on this.

Not reached or not tested: the 24-bit accumulator saturation and the reciprocal's clamp at 32768, which no input reaches (the largest sum is about 2^22 and the largest mantissa 32766); the test-mode reset path in the bench; the exact cycle of the noise sample boundary; SLOT_COUNT wrapping; the exact bound on the STATUS lag; a ``presetn`` reset alone against a performed request, which the ports cannot tell apart. The scan flush has no delays, covers shift only, and takes the SRAMs as stubs. The four-state check runs at RTL in functional mode only. A three-lane build is not supported, and its run fails.

Release 1.1
~~~~~~~~~~~

The seven survivors of the run tb-mut are those of release 1.0 under new numbers, because the new module's mutants join the draw. Line numbers below refer to the patched RTL.

====  ====  =========================================================================  ==================
1.1   1.0   mutant                                                                     answer
====  ====  =========================================================================  ==================
5     5     ``request_sync`` stuck at 1 in ``core_start`` (``apb_regs`` line 323)      below
8     8     clock of output-buffer entry 1's gate inverted (``estimate_out`` line 69)  as for release 1.0
34    33    ``select_valid`` stuck at 1 (``system_builder`` line 449)                  as for release 1.0
94    94    ``fetch_valid`` stuck at 1 (``block_normalizer`` line 214)                 as for release 1.0
96    95    ``write_valid`` stuck at 1 for entry 22 (``system_builder`` line 565)      as for release 1.0
97    96    condition of ``update_select_q`` inverted (``profile_smoother`` line 230)  below
109   108   lane 0's ``valid_1`` without reset (``mac_lane`` line 112)                 as for release 1.0
====  ====  =========================================================================  ==================

Mutants 8, 34, 94, 96 and 109 lie in files that the patch leaves alone, and every line that their answers cite keeps its number, so the answers of release 1.0 hold as written.

* 5, ``request_sync`` stuck at 1 in the comparison of ``core_start`` (``apb_regs`` line 323, line 307 in release 1.0). The patch changes neither the comparison nor the bridge's resets, so the answer of release 1.0 holds. The early start moves ``pready`` by at most one pclk cycle. For a MEMTEST write that changes TEST it moves only the edge at which the core takes the write, and the hold of the stream ports and the change of TEST six edges later count from that edge.
* 97, the condition of ``update_select_q`` inverted (``profile_smoother`` line 230, line 223 in release 1.0). The answer of release 1.0 holds with every line 7 later. ``capture_select_q`` loads only at edges that follow a cycle with ``phase_q`` high (lines 162 to 168), and ``new_power`` is stored only at the end of a phase-low cycle with ``update_valid_q`` high (lines 272 and 308). The patch's hold term on ``ready_q`` and the restart of the sweep change neither ``phase_q``, ``capture_select_q`` nor ``update_select_q``.

Release 1.2
~~~~~~~~~~~

Release 1.2 changes the read path and drops the shared BIST flip-flops, so the draw changes. In the CI run of commit c520f54 (``make ci``, bench, coverage and mutants of both levels), coverage of the patched RTL is 99.18% of lines and 98.82% of branches, and 28 of 30 mutants drawn over all modules and 16 of 20 in control logic are caught. Six survive, all of them survivors of release 1.1 at the same lines: 6 (release 1.1's 5, ``request_sync`` stuck at 1 in ``core_start``, ``apb_regs`` line 323), 9 (release 1.1's 8, the clock of output-buffer entry 1's gate inverted), 94, 96, 97 and 109, so the answers above hold. Release 1.1's mutant 34 (``select_valid`` stuck at 1 in ``system_builder``) is not in this draw. Mutants 10 and 95 of release 1.1 were in ``memory_test``, and mutant 10's register is gone.

The twelve runs took 52 to 65 s together in the runs above, which shared the machine with other work, and the bench check passed there with the note "over 40 s makes gatesim and mutants slow". In release run 12, alone on its cores, the sign-off command measured 27.0 s of simulation for the twelve runs (15.1 s for release 1.0's eleven) and made no such note, so the bar of 40 s is met there, with a margin that depends on the load.

====================================  ========  ========
runs                                  tb-bench  tb-mut
====================================  ========  ========
eleven released runs                  23.2 s
``memory_test``                       29.1 s
all twelve (``rtl_simulation_s``)     52.3 s    62.7 s
====================================  ========  ========

The run tb-mut ran on a loaded machine. ``memory_test`` simulates about 11 ms and takes 22 to 35 seconds of wall time from run to run. The march alone is 46,080 accesses of 220 ns (11 pclk cycles) each, back to back, 10,139.6 us of simulated time. The clock-domain bridge sets that time, not the testbench. A march with one background would still leave the runs at about 41 seconds, so the march is kept whole, as the integration notes give the test (Memory test).

Every item that release 1.0 leaves not reached or not tested stays so in release 1.1.

Release 2.0
~~~~~~~~~~~

The equality with release 1.2 is shown by simulation over the locked runs and the gating runs and was not proved; the equivalence tool was not tried on the two RTLs. The lockstep compares ports and macro pins only, leaves out scan mode and ``scan_out``, and sees only the inputs that the locked runs apply. The four-state reset check passes the P3 fault, which only the lockstep from an all-ones start catches, and it requires only the macro strobes to be known, as in release 1.2, where each port's direction, address and data pins (114 bits) stay unknown until the port's first access. The gating testbench's runs count for the mutants check but not at a release, where the locked bench alone catches 27 of 30 and 17 of 20. The short-slot run checks each dropped slot's STATUS after the slot, not the cycle in which FRAME_ERROR rises. The lockstep, the gating bench and the power activity run in Verilator and were not tried in the four-state simulator.

Release 2.0.2
~~~~~~~~~~~~~

The estimates are checked against drawn channels only for midambles shifted by 16 chips a cell at two and eight cells, and for random spectra at one to four cells in the model's self-test. The lockstep compares the design with a copy of release 1.2 that carries the Gram correction, not with release 1.2 as released. The memory test reset sweep lets ``rst_n`` fall at a falling clk edge only, and starts three cycles before the strobe's sample, since an earlier reset takes effect before the memory test unit takes the request. It runs in Verilator and was not tried in the four-state simulator.
