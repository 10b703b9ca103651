Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each finding is listed with the case that fails, its severity, the fix taken into the specification, and the testbench run or flow run that covers it. Bench runs are named by their plusargs (``test=NAME``). A second reading of the plan added the cases S1 to S3, and S4 is a fault of the plan's arithmetic found in release 2.0.1. Each finding whose fix lives in the RTL also has planted faults: patches in ``tests/faults/`` that undo the fix in a copy of the RTL, listed under ``[[fault]]`` in the sign-off configuration with the bench run that must fail, and named here by file.

The plan's section on the memory test access of release 1.1 was reviewed the same way, against the requirements and the rest of the plan, and added the minor cases E1 to E3. Its section on the power recovery of release 2.0 was reviewed against the released design in operation, at resets and mode changes, and against the budgets, and added the cases P1 to P7. The sections on releases 2.0.1 and 2.1 were reviewed against the requirements and the released design, and added the cases G1 to G8, of which G2 to G4 concern release 2.0.1 and are listed here.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A core reset clears the core's acknowledge while the APB request toggle stays set, so the core performs after the reset a write that was reported as failed; an APB reset alone makes the core perform a request that nobody issued.
     - serious
     - Both sides' request and acknowledge flip-flops are reset by either reset, each side through its own synchronizer. Held address and data have no reset.
     - ``test=core_reset``, ``test=apb_reset``; fault ``r1_toggles_own_reset.patch``, which both runs catch
   * - R2
     - A core reset in mid-slot restarts the bin count at 0 while the FFT engine keeps sending, so every later slot is offset.
     - serious
     - Slots are framed by ``rx_last``. After a core reset the intake discards beats up to the first ``rx_last``. A slot whose ``rx_last`` is early, late or missing is dropped and sets FRAME_ERROR.
     - ``test=core_reset``, ``test=framing``; faults ``r2_bins_by_count.patch`` and ``r2_no_discard_after_reset.patch``, both caught by ``test=core_reset``
   * - R3
     - Stale spectra of switched-off cells set the block exponent and shift the configured cells' entries.
     - serious
     - Entries of cells at or above the count are cleared before the exponent is found, and their identity diagonal is written afterwards.
     - ``test=extremes`` (one and four cells with strong stale spectra); fault ``r3_exponent_over_all_cells.patch``
   * - R4
     - The profile store holds power-up contents until the first return, so estimates differ from start to start.
     - serious
     - A sweep writes 4096 into every profile power after every core reset, with ``prof_ready`` low, and the noise register resets to 64.
     - ``test=latency1`` (first slot after reset against the model); every run in gate simulation of the synthesized and routed netlists of runs 3 to 5 and 8 from three random starts and all ones, in sign-off's gatesim check; faults ``r4_no_sweep.patch`` and ``r4_sweep_writes_nothing.patch``, both caught by ``test=latency1``
   * - R5
     - A new cell count reaches bins of the previous slot still in flight.
     - serious
     - The count is sampled at slot start and travels with each bin as a tag.
     - ``test=backpressure``, which also holds a six-cell slot's frames between bins 126 and 127 until the next slot, of one cell, is in; faults ``r5_live_count.patch`` and ``r5_count_at_output.patch``, both caught by ``test=backpressure``
   * - R6
     - Back-to-back returns need a port-B read and write on one edge.
     - serious
     - See S1, which replaced this fix.
     - ``test=prof_collide``, ``test=latency8``, also in gate simulation of runs 3 to 5 and 8; faults ``r6_return_every_cycle.patch`` and ``r6_no_loader_bypass.patch``, both caught by ``test=prof_collide``
   * - R7
     - The plan's standard-cell estimate was about half the register and multiplier count, so the core would start near 69% utilization.
     - serious
     - The outline is derived from the synthesized area at 53%.
     - first synthesis (85,992 cells, 1.35 mm2 of standard cells at commit 0bd1e96) and the floorplan generator's 52.9%
   * - R8
     - The sign-off command's latency figure is a mean over registers and leaves out macro clock pins, so an insertion over 2.7 ns could pass.
     - serious
     - An own script measures the insertion delay to every flip-flop and macro clock pin at the slow corner.
     - ``scripts/insertion_delay.tcl``: 3.575 ns on the first routed layout, 2.662 ns on run 3 (``runs/final.rst``), 2.670 ns on run 5 (``runs/extraction.rst``), 2.99 ns on run 7 with the output buffer split by the profile pair and 2.642 ns on run 8 with its clock gates copied (``runs/closure.rst``)
   * - R9
     - The plan's window sums, register files and multipliers do not fit the requirements' about 32,000 standard cells as placed.
     - serious
     - None that meets it. The requirements give about 32,000 standard cells as placed, and the size check allows 48,000 synthesized. At two lanes the block synthesizes to 75,125 cells (69,613 without buffers and ties) and places to 95,657 (release 2.0.3, run 18), so the figure is missed and stands on the pending list (specification, Units).
     - the sign-off's size check, which fails; trial synthesis of the solver at three lanes (153 cycles a bin, about 59,100 cells)
   * - R10
     - The latency figures were defined at internal events.
     - minor
     - Both are fixed offsets from the accepted ``rx_last`` beat (Schedule, Offsets), and the bench measures from port events.
     - ``test=latency1``, ``test=latency4``, ``test=latency8``
   * - R11
     - The macro hold requirement was understated.
     - minor
     - The macro clock branch leads, and delay cells cover the rest.
     - memory clock branch about 1.3 ns ahead of the register tree; hold met at both corners in sign-off's timing of runs 3 to 5 and 8
   * - R12
     - Slot overhead and the normalizer were missing from the budgets.
     - minor
     - The frame schedule counts them.
     - ``test=workload`` (``slot_cycles``)
   * - R13
     - The clock gates' test input was tied to ``test_mode``.
     - minor
     - The test input is ``scan_en``.
     - ``make scan-flush`` on the routed netlist
   * - R14
     - Synthesis merges the per-lane register copies.
     - minor
     - Registers are kept by policy in synthesis.
     - synthesis with registers kept by policy (``tools/README.rst``); equivalence proof
   * - R15
     - An asynchronous reset on a macro-input flip-flop can cut a write.
     - minor
     - Macro-input flip-flops have no reset (see also S2).
     - structure of the wrappers' drivers
   * - R16
     - Three lanes may not reach 115 cycles a bin.
     - minor
     - Confirmed. Three lanes need 153 cycles a bin and about 18,600 more cells in the solver, so LANES stays at two (specification, Units).
     - trial synthesis of the solver at three lanes (153 cycles a bin, about 59,100 cells)
   * - S1
     - Return A accepted at edge 0 is read at 1 and written at 3, and return B accepted at 2 is read at 3, so port B needs a read and a write on one edge. Moving the write to 4 fails for a return at 3.
     - serious
     - ``prof_ready`` is high only on one phase of a free-running bit, so returns are accepted on even edges, read on odd edges and written on even edges (read plus three). A return two cycles later to the same word takes the pending value, and a loader read on the write edge takes a bypass. The profile latency is 4 cycles.
     - ``test=prof_collide``; faults ``s1_ready_after_acceptance.patch`` and ``s1_no_pending_value.patch``
   * - S2
     - An asynchronous reset clears control flip-flops just before an edge, so the unreset flip-flops that drive a macro can capture a mix of old and new values and write a wrong word.
     - serious
     - The core reset is asserted synchronously, two clk edges after ``rst_n`` falls, and the core-side bridge reset likewise, so every macro input changes only after a clock edge.
     - reset recovery and removal timing; ``test=core_reset``, which also lets ``rst_n`` fall 1 ns after a clk edge with an estimate waiting, once with ``prof_ready`` high and once low, and checks ``rx_ready``, ``prof_ready`` and the ``est_`` outputs up to the second edge; fault ``s2_core_reset_async.patch``, caught by ``test=core_reset``
   * - S3
     - A core reset clears both toggles so that they compare equal, and the APB side reports a lost write as done; a short reset pulse between two pclk edges is never seen by a plain synchronizer.
     - serious
     - The APB side sees the bridge reset through an asynchronously asserted synchronizer, so any pulse holds it for at least one pclk edge, and a waiting access that sees it ends with ``pslverr`` before a toggle comparison can report it done.
     - ``test=core_reset``, whose core resets fall at 81 points 2.5 ns apart across a CTRL read and a refused midamble write; faults ``s3_toggles_alone.patch`` and ``s3_plain_bridge_sync.patch``, both caught by ``test=core_reset``
   * - S4
     - Two cells whose midambles are cyclic shifts of one code have complex cross-correlations over the window. The plan's window sums took ``m[i] conj(m[j])`` below the diagonal, the conjugate of the normal equations' matrix, so the block solved the conjugate system and its estimates with two or more cells were off by up to 0.63 at two cells and 1.57 at eight.
     - serious
     - The window sums take ``conj(m[i]) m[j]`` below the diagonal, as the right-hand side takes ``conj(m[i]) r`` (specification, Window sums), in the builder, the model and the specification alike (release 2.0.2).
     - the model's self-test against drawn channels (``make test-model-check``); ``test=channels2`` and ``test=channels8`` of the gating bench, which judge every estimate against the drawn channel (``make test-channel-bench``)
   * - E1
     - After the ECO the nine BIST enable pins are driven by TEST instead of tie cells. The macros' Liberty gives them no setup or hold check, so the timer does not take them as endpoints and times no path to them, although each pin switches every input and the clock select of its port. The flow's check of unconstrained endpoints cannot show this, because the pins are not endpoints at all. On the ECO's final layout with the constraints of release 1.0 it reports none. The intake writes ``u_rx`` for every accepted beat whatever ENABLE is, so a beat accepted as TEST is set could meet a half-switched macro.
     - minor
     - TEST changes only at an edge with no strobe of any port on the pins in the cycle before it or in the cycle after it, except when the core reset clears it, which may follow a strobe by one cycle and is kept out of the macro's sample of that strobe by the data check's minimum delay. If ``memory_test`` takes the MEMTEST write at edge H, ``rx_ready`` and ``prof_ready`` are low from H+1, and TEST changes six edges later, at H+6, one edge after the last memory write of a beat or return accepted up to H+1 (specification, Memory test unit). ``rx_ready`` and ``prof_ready`` stay low while TEST is 1. Each BIST enable pin has a data check against the clock pin of its own port with the strobe pins' setup and hold, with its reason (from release 1.2; release 1.1 used a maximum and a minimum delay from the launching edge).
     - the wrappers' assertion on every port, which checks the cycle before and the cycle after each change of BIST_EN, the cycle after alone for a change under the core reset, exercised by ``test=memory_test`` with a beat and a return offered as TEST is set; faults ``e1_no_wait.patch`` and ``e1_settle_short.patch`` (one cycle less of wait, which leaves the smoother's last port-B write in the cycle before the change); a core reset swept across a MEMTEST_DATA write and read on every port (``make memtest-reset``); the data checks in ``constraints/memory_test.sdc``, which the sign-off's slack check of the ECO level times in both modes
   * - E2
     - With TEST at 1 the denoiser returns a power for cell 4, bin 10. ``prof_ready`` has no test term, so the return is accepted, the macro ignores the smoother's read and write on ``u_prof1`` port B, and the power is lost without notice. A noise return is applied and survives the sweep after the test.
     - minor
     - ``prof_ready`` is low while TEST is 1 and during the sweep that follows the test. The noise register keeps its value through the test.
     - ``test=memory_test``, which offers returns during a test and compares the first slot after the test with the model; fault ``e2_ready_in_test.patch``
   * - E3
     - The final database of release 1.0 is filled, so with every 1.0 cell locked the legalizer finds no site for the new flip-flops and the read path.
     - minor
     - The ECO removes the filler cells first and fills again at the end. The frozen check does not count the new fill as a change, so the ECO level's ``[frozen]`` table does not list fill. It lists under ``except``, with the reason, the removed tie cells of the BIST inputs (one name pattern for each wrapper), and by name the released cells of the changed registers' old fan-in cones and any delay cell at the root of the register tree that the repair takes out.
     - the ECO level's ``frozen`` check, with ``cells_moved`` at zero for every other cell of release 1.0
   * - P1
     - At eight cells the joint detector drops ``est_ready`` after the 10th estimate of a bin and raises it 20 cycles later. The output stage's scheduled enable has closed meanwhile, so its read pointer and tags stop, and after bin 127 of the last slot ``est_valid`` stays high with a stale word.
     - serious
     - A unit that holds data for a port with backpressure keeps its clock while it holds any: the output stage's gate is open while its bin window or ``valid_q`` is high.
     - the gating bench's ``test=output_stall``, which holds ``est_ready`` low across a bin's whole window, after the 10th estimate of a bin and of bin 127, and after the last bin of the run, compared with the model; ``make lockstep``; fault ``p1_output_window_only.patch``, caught by ``test=output_stall``
   * - P2
     - The register-file entries belong to the solver, whose enable closes after bin 127. The normalizer writes bin 0's system into the idle bank before the solver's window opens, so with the solver's enable on the entry gates bin 0 of every slot is factored from the previous slot's entries.
     - serious
     - A group gate's enable is the OR of the enables of every unit that writes the group. The input bank's gates follow the normalizer's writes and the working bank's the solver's start and results, each apart from any unit window.
     - the gating bench's ``test=idle_gap``, with the first bin of a slot after 6,000 idle cycles and after a core reset, compared with the model; ``make lockstep``; fault ``p2_input_bank_on_solver_window.patch``, caught by ``test=idle_gap``
   * - P3
     - The loader's read strobe for ``u_prof0`` has no reset and powers up at 1. With the loader's clock stopped through the reset, port A reads in every cycle and the macro pin differs from release 1.2.
     - serious
     - Every gate of the clk domain is open while the synchronized core reset is asserted.
     - ``make lockstep``, whose runs start from zeros, all ones and two random states and compare every macro input pin from the third edge of a reset on; ``make reset-xcheck``, a four-state run in which every macro strobe must be known and low from the reset to the sweep, and the enable of every clock gate on clk known and 1 while ``core_rst_n`` is low; fault ``p3_loader_gate_closed_in_reset.patch``, caught by ``make reset-xcheck`` (the loader's unit gate closed through the reset) and by ``make lockstep-reset`` (all-ones start)
   * - P4
     - The gating rules allowed a returned word to be usable within 6 cycles, where release 1.2 gives 4, which the bench measures.
     - minor
     - A return is readable by the loader 4 cycles after its acceptance, as in release 1.2. The smoother's port-B registers and ``prof_ready`` keep their release 1.2 load enables.
     - the bench's ``profile_latency`` figure (4 cycles) and ``test=prof_collide``
   * - P5
     - ``prof_ready`` gated by an enable that is open whenever its port can transfer closes after the first acceptance and never opens again.
     - minor
     - A flip-flop that drives an output port stays ungated or is gated only by its own load enable of release 1.2.
     - ``make lockstep``; every output port's flip-flop is listed as ungated or on its release 1.2 load enable in the specification (Clock gates)
   * - P6
     - The plan counted all 13,318 flip-flops as seeing every edge (35.5 mW, more than the flip-flops take). The ungated ones take about 14 mW at their clock pins, and gating them through the idle third alone gives under 5 mW.
     - minor
     - The power analysis (``doc/power.rst``) estimates each measure from run 14's instance power and the workload's duties before any RTL change: 24.7 mW in all against the 7.56 mW needed.
     - the sign-off's ``power_mw`` of the release run
   * - P7
     - New scan chains make ``scan_out`` show other flip-flops than release 1.2 in ``func`` mode.
     - minor
     - The cycle-for-cycle rule covers the functional ports and the macro pins, not ``scan_out``.
     - ``make lockstep``, which leaves ``scan_out`` out; the scan flush through every chain
   * - G2
     - A core reset during a memory test clears TEST and the BIST strobe flip-flops, and the BIST pins must settle before the macros' next edge. Neither timer follows a clear arc, so both sign-offs pass while the path is untimed. On release 2.0.1's first layout, with every gate enable on the reset, the clear of TEST sat behind 22 buffers and the test-mode mux of the reset tree, and the path missed setup by 3.078 ns at ``u_rx`` at the slow corner.
     - serious
     - An own check in ``make signoff`` times the path with clear arcs followed at the slow and fast corners (``scripts/clear_path.tcl``). The flow gives the ten cleared flip-flops two copies of the synchronizer's test-mode mux, fed by its last flip-flop directly (``flow/reset_clear.tcl``), since repair does not see the path. Release 2.0.1's layout then meets it by 0.089 ns at the slow corner.
     - ``make clear-path`` and ``make test-clear-path`` in the release run, which fail on a negative slack, a missing path or input and on spoiled constraints
   * - G3
     - Run 15's CI passed while a self-test's spoil no longer matched the RTL, and ``make signoff`` then stopped before writing the views. A later RTL change can leave a planted fault's patch or a spoil behind in the same way.
     - serious
     - Each self-test takes its spoil from the current design (spoils of the RTL stand in ``tests/spoils/``, and the gate enable check's late case is derived from the measured slack), and a spoil that does not apply fails its self-test. ``make ci`` applies every planted fault's patch and every spoil to a copy without running them.
     - ``make spoil-dry-run`` in ``make ci``, and its self-test on a patch and a spoil made not to apply
   * - G4
     - ``est_ready`` and the other stream and APB inputs had a minimum input delay of 0. The chip-level trial of release 2.0 found the top's port registers up to 0.064 ns (clk) and 0.110 ns (pclk) early at the fast corner, and seven input hold budgets missed by up to 3 ps.
     - minor
     - Every input of the ``rx_``, ``prof_`` and ``est_`` streams and of APB has a minimum input delay of -0.15 ns at every corner, and the flow's hold repair meets it.
     - the sign-off's hold check at the fast and slow corners; ``make chip-trial``, whose port check reads the new budgets from the constraints
