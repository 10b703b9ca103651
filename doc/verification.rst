Charente-CE verification
========================

The block is verified against the reference model (``model/charente_model.py``), which computes the specification's arithmetic bit for bit and takes the schedule offsets from the specification's table of schedule values. ``model/gen_cases.py`` writes the stimulus and the expected estimates of every run into ``tests/cases/``. The top-level testbench (``tb/charente_ce_tb.sv``) drives the ports only, compares every estimate with the model's, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``.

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
==================  ================================================================================

All eleven runs pass in the sign-off command's Verilator build, together in 25.4 seconds of simulation, and in gate simulation of the synthesized and routed netlists from three random starts and from all ones (release run 9, ``runs/closure.rst``). They also pass in the four-state simulator on the RTL with the kit's memory models, run by hand on the testbench of release 1.0 (seed 1, 4 to 8 seconds a run); the repository has no target for that run. The figures are 22,558 slot cycles, a bin latency of 201 cycles in every run, and a profile latency of 4 cycles.

The reset sweep in ``core_reset`` failed on the RTL of commit dff34d3 at 3 of its 81 points. A midamble write refused for the enable ended without ``pslverr`` when the core reset fell in the last pclk cycle before ``pready``, because the bridge reset cleared ``response_error_q`` after the acknowledge and the confirmation state then took the cleared flag::

    [665651000] cycle 88612: refused midamble write with a core reset 145.0 ns after its setup ended without pslverr
    [672551000] cycle 89530: refused midamble write with a core reset 160.0 ns after its setup ended without pslverr
    [676111000] cycle 90004: refused midamble write with a core reset 167.5 ns after its setup ended without pslverr

Commit 492c735 loads ``response_error_q`` in ``C_EXECUTE`` alone and gives it no reset, like ``response_data_q``, and the run has passed since. The refused midamble read that has since joined the sweep fails on the RTL of dff34d3 as well.

Coverage of the RTL by all runs is 99.1% of lines (1,748 of 1,763) and 98.8% of branches (798 of 808). Mutants: 27 of 30 drawn over all modules and 16 of 20 in control logic are caught, against bars of 26 and 14. Of the rest, four drawn over all modules are proved equivalent by the command, one of each draw is set aside by its rule for memory pins, and seven survive. These figures come from the coverage and mutants checks of runs 8 and 9, which gave the same draw and verdicts as a run on commit fecccd0 with the mutant tests alone.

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
========================  =======================================================================  ===========================================

Known gaps
----------

Seven mutants of that run survive. Six are equivalent, because no input sequence from reset changes any output in any cycle. The seventh changes only a timing that the interface leaves open. Line numbers refer to the RTL of that run.

* 5, ``request_sync`` stuck at 1 in the comparison of ``core_start`` (``apb_regs`` line 307). A request whose toggle takes ``request_q`` back to 0 then starts when ``request_sync`` is 0 and ``request_seen_q`` still 1, one clk edge earlier than in the RTL, and every other request starts as before. This moves ``pready`` of every second access that needs the core by at most one pclk cycle, and the interface gives no cycle count for such an access. Under a bridge reset, ``request_q`` is cleared by the same fall of ``pbridge_rst_n`` that ``u_cbridge_reset`` samples, so the cleared toggle leaves ``u_request_sync`` at the edge at which ``cbridge_rst_n`` asserts, and the early start is cleared before it acts. This survivor is argued, not equivalent.
* 8, the clock of output-buffer entry 1's gate inverted (``estimate_out`` line 69). The entry then loads at the falling edge inside the cycle in which ``entry_write[1]`` is high, not at the rising edge that ends it. ``incoming`` comes from the ``sol_`` flip-flops (``ldl_solver`` lines 1026 to 1044), which change only at rising edges, so the entry takes the same word. No reader sees the half cycle. ``next_entry`` is used only while ``held_q`` is above 1 (line 88), and because ``write_pointer_q`` always equals ``read_next_q - 1 + held_q`` modulo 32 (lines 110 to 126), the entry being written is ``next_entry`` only while ``held_q`` is 1.
* 33, ``select_valid`` stuck at 1 in the builder (``system_builder`` line 449). Between passes ``product`` holds 52 (line 422), which selects no entry, so the only extra writes go to entry 0 while ``product`` keeps its reset value 0, from a core reset to the first pass of the next slot. That pass is fresh (``read_fresh``, line 306), so it writes entry 0 from the product alone, and no bin frame reads the sums before it.
* 94, ``fetch_valid`` stuck at 1 in the logic of ``loaded_valid`` (``block_normalizer`` line 214). ``exponent_bits`` (line 232) then also takes the magnitude at offset 19 of a bin frame, and from offset 33 until offset 6 of the next bin frame, whose first group reloads it. At offset 19 the term is group 1 again, from sums and loads unchanged since its first read (the loads are written at offsets 9 to 16, and the builder writes entries 4 to 7 at offsets 84 to 87 and 136 to 139), so the exponent does not change. The terms from offset 33 on reach ``shift_floor`` and ``round_enable`` (lines 254 to 266) from offset 35, after the last bank write at offset 34.
* 95, ``write_valid`` stuck at 1 in the write enable of window-sum entry 22 (``system_builder`` line 565). ``write_index`` follows ``product`` through ``select_index``, ``multiply_index`` and ``add_index`` (lines 458, 488, 543 and 559), and ``product`` is 22 only while ``product_active`` is high, since it holds 0 from reset and 52 after each pass. ``write_index`` is therefore 22 only in cycles in which ``write_valid`` is high.
* 96, the condition of ``update_select_q`` inverted (``profile_smoother`` line 223). ``capture_select_q`` loads only at edges that follow a cycle with ``phase_q`` high (line 155), so it holds one value through each phase-low cycle and the phase-high cycle after it. ``update_select_q`` is read only through ``new_power``, which is stored only at the end of a phase-low cycle with ``update_valid_q`` high (lines 265 and 301). In that cycle the RTL holds the ``capture_select_q`` loaded at the edge before, and the mutant holds the same value, loaded one edge earlier.
* 108, lane 0's ``valid_1`` without reset (``mac_lane`` line 112). ``valid_1`` is read only by ``valid_2`` (line 189), which the same reset holds at 0. The mutant's ``valid_1`` still loads ``issue`` at every edge, and ``issue`` is 0 throughout the reset (``ldl_solver`` line 932). The core reset is asserted and released on clk edges and spans at least two of them, so ``valid_1`` is 0 again before ``valid_2`` leaves reset.

The sweep-end accesses in ``apb_errors`` check the response flag that commit 492c735 changed, which no mutant of this draw reaches. On a copy of ``apb_regs`` in which ``response_error_q`` loads in every state but ``C_EXECUTE``, as a mutant drawn before that commit did, the run fails with 25 errors: refused reads reported good with the previous response, and refused writes reported good.

The interface gives no cycle count for an access that needs the core, so the testbench cannot judge when ``pready`` rises for one, and mutant 5 survives on this.

Not reached or not tested: the 24-bit accumulator saturation and the reciprocal's clamp at 32768, which no input reaches (the largest sum is about 2^22 and the largest mantissa 32766); the test-mode reset path in the bench; the exact cycle of the noise sample boundary; SLOT_COUNT wrapping; the exact bound on the STATUS lag; a ``presetn`` reset alone against a performed request, which the ports cannot tell apart. The scan flush has no delays, covers shift only, and takes the SRAMs as stubs. The four-state check runs at RTL in functional mode only. A three-lane build is not supported, and its run fails.
