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
                    core resets at 81 points across a CTRL read and a refused midamble write; ``rst_n`` falling 1 ns after a clk edge with an estimate
                    waiting, the stream outputs checked up to the second edge
``apb_reset``       APB reset alone with a write in flight, including pulses shorter than a clk cycle, then an access in the first cycle after it
``backpressure``    random ``est_ready``, the cell count and smoothing shift changed between back-to-back slots; the frames of a six-cell slot held between
                    bins 126 and 127 until the next slot, of one cell, is in
``prof_collide``    returns back to back to one word, to both halves, at irregular gaps, and on the loader's read edge
``apb_errors``      midamble access while busy, enabled or sweeping, unmapped address, write to a read-only register, access during a core reset
``framing``         ``rx_last`` early, late and missing
``extremes``        0x8000 spectra, zero powers, strong stale spectra in unused cells at one and four cells, saturation
==================  ================================================================================

All eleven runs pass in the sign-off command's Verilator build, together in about 23 seconds of simulation, and in the four-state simulator on the RTL and on the synthesized netlist. The figures are 22,558 slot cycles, a bin latency of 201 cycles in every run, and a profile latency of 4 cycles.

Coverage of the RTL by all runs is 99.0% of lines and 98.6% of branches. Mutants: 26 of 30 drawn over all modules and 15 of 20 in control logic are caught, against bars of 26 and 14.

Own checks
----------

========================  =======================================================================  ===========================================
check                     what it does                                                             seen failing on
========================  =======================================================================  ===========================================
``make scan-flush``       shifts a pattern through all eight chains of the routed netlist and      two scan inputs swapped between chains 2 and 5
                          checks each after exactly its stitched length
``make xcheck``           four-state simulation of the RTL through both resets; every control      an ``est_valid`` flip-flop without reset
                          output must be 0 or 1
``insertion_delay``       clk insertion to every flip-flop and macro clock pin, slow corner        a layout over the cap
``check_floorplan``       outline, utilization, keep-outs, pin sides, macro places and             ``rx_valid`` moved to the north edge
                          orientation, chains, routing layers
``solver-table-check``    the solver's schedule table against its generator                        one table entry changed
``register_copies``       the lanes' register copies and their loads on the placed layout          lane 1's step and select registers merged
                          (``doc/timing.rst``)                                                     into lane 0, a missing database
``solver_stages``         spread of the solver stages' worst setup slacks on the routed layout     a missing or foreign SPEF, a stage renamed,
                          (``doc/timing.rst``)                                                     a 2 ns bound on the reciprocal's rounding
``views_check``           the hand-off views against the final DEF (``doc/integration.rst``)       a port or arc removed, the slow model copied
                                                                                                   as the fast one, a memory missing
========================  =======================================================================  ===========================================

Known gaps
----------

Surviving mutants, each looked at:

* The request synchronizer's first stage stuck at 1 behaves alike in RTL simulation, since only metastability would tell it apart.
* A clock gate's clock inverted, and three "valid stuck at 1" enables in the builder, normalizer and MAC lane, change only when registers load, not what the outputs show.
* A refused midamble access sent to another state changes only the response's timing.
* ``pslverr`` in the APB side's confirmation state matters only for a reset landing in a one-cycle window.
* The smoother's shift select matters only for a return within about two cycles of a slot start that changes the shift.
* A lost reset on a MAC lane's valid flip-flop has no visible effect.

Not reached or not tested: the 24-bit accumulator saturation and the reciprocal's clamp at 32768, which no input reaches (the largest sum is about 2^22 and the largest mantissa 32766); the test-mode reset path in the bench; the exact cycle of the noise sample boundary; SLOT_COUNT wrapping; the exact bound on the STATUS lag; a ``presetn`` reset alone against a performed request, which the ports cannot tell apart. The scan flush has no delays, covers shift only, and takes the SRAMs as stubs. The four-state check runs at RTL in functional mode only. A three-lane build is not supported, and its run fails.
