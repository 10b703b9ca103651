Charente-CE integration notes
=============================

Charente-CE is delivered as a hard macro, ``charente_ce``, with its GDS, LEF, Liberty at the slow and fast corners, the netlist, its SPEF and its SDC. This note gives what the modem integration needs beyond the interface description (Charente-CE interface). Measured figures name the run that gave them, and the README's table says which are open.

Clocks
------

========  ===========  ====================================================================
clock     period       notes
========  ===========  ====================================================================
``clk``   7.512 ns     104 times the 1.28 Mcps chip rate, shared with the FFT engine and the joint detector
``pclk``  20 ns        APB, asynchronous to clk
both      50 ns        scan shift
========  ===========  ====================================================================

The ``rx_``, ``est_`` and ``prof_`` streams cross to their neighbours without retiming, so the neighbours and this block must see clk at the same time. The block's core clock insertion delay, from the ``clk`` pin to every flip-flop and macro clock pin, is held to at most 2.7 ns at the slow corner. The memories' clock pins are fed by an early branch of their own, and the register tree starts with 0.445 ns of delay cells at its root (run 8), which set the memories' lead over the registers. On run 8 (``runs/closure.rst``), measured by ``scripts/insertion_delay.tcl`` on the sign-off command's parasitics of each corner with the 5% late derate:

=======  ===============  ==============  =====================  =========================
corner   flip-flops       memories        stream-port registers  margin to 2.7 ns
=======  ===============  ==============  =====================  =========================
slow     2.314–2.642 ns   0.839–1.010 ns  mean 2.292 ns          0.058 ns
typical  1.504–1.743 ns   0.541–0.656 ns  mean 1.481 ns          0.957 ns
fast     1.036–1.220 ns   0.378–0.460 ns  mean 1.018 ns          1.480 ns
=======  ===============  ==============  =====================  =========================

The figure to balance the neighbours against is the mean arrival at the stream-port registers of the corner, which the port budgets count from. Every one of the 205 registers at the stream ports lies within 0.101 ns of it at the slow corner and within 0.061 ns at the others (sign-off's port skew). The cap is met with 58 ps to spare at the slow corner, and the latest pin is a capture register of a profile memory, not a port register. The modem integration may rely on the stream-port means of the table to within the port skew, and on the cap at the slow corner. A later layout that needs more room takes it from the root delay cells, at the cost of the memories' hold margin. The port budgets are counted from the mean clock arrival at the block's registers:

==============  ==========  ==========  ==========  ==========
ports           input max   input min   output max  output min
==============  ==========  ==========  ==========  ==========
``rx_*``        3.0 ns      -0.15 ns    3.0 ns      0
``prof_*``      3.8 ns      -0.15 ns    3.8 ns      0
``est_*``       3.4 ns      -0.15 ns    3.4 ns      0
APB (pclk)      10 ns       -0.15 ns    10 ns       0
==============  ==========  ==========  ==========  ==========

From release 2.0.1 every stream and APB input, ``est_ready`` included, may change up to 0.15 ns before the mean register arrival of its clock at every corner, and the block holds its data against that (releases 1.0 to 2.0: 0). The chip's port registers may therefore be clocked up to 0.15 ns before the block's reference, less their own clock-to-output and wire, without a hold miss at the block's inputs. The chip-level trials of releases 1.2 and 2.0 found the trial top's registers up to 0.064 ns (clk) and 0.110 ns (pclk) early at the fast corner.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low. The core reset is taken in synchronously, so ``rst_n`` must be held low for at least three clk cycles with clk running, and it takes effect at the second clk edge after it falls. After every core reset the block writes its profile store for 256 cycles (``prof_ready`` low) and discards received-spectrum beats up to and including the first ``rx_last``, so the FFT engine's first slot after a reset, or the rest of a slot that a reset cut, is not processed. CTRL is cleared by a core reset, and software sets the enable again. The midamble memories keep their contents through either reset.

Start-up sequence
-----------------

1. Release ``presetn`` and ``rst_n``.
2. Wait for STATUS.PROFILE_READY.
3. Write the midamble spectra of the cells in use (one word per cell and bin, 0x1000 upward) while ENABLE is clear.
4. Write CTRL with the cell count, the smoothing shift and ENABLE.

A midamble update later needs ENABLE cleared and STATUS.BUSY low first, and accesses that break this rule end with ``pslverr``. A memory test at start-up (release 1.1) goes between steps 2 and 3, because it leaves the midamble memories undefined.

Timing of the streams
---------------------

=========================  =======================================================================
figure                     value
=========================  =======================================================================
intake rate                one beat every second cycle
bin interval               170 cycles (two lanes)
bin latency                201 cycles from a bin's last received-spectrum read to its last estimate, for every cell count
profile latency            4 cycles from a return's acceptance to the loader's read that uses it
slot                       22,558 cycles from the first beat to the last estimate at eight cells, with ``est_ready`` high
=========================  =======================================================================

The bin latency and the slot figure come from the testbench runs ``test=latency1``, ``test=latency4``, ``test=latency8`` and ``test=workload``. The offsets behind them are in the specification's Schedule section.

Power and physical
------------------

The block's supply pins are its vertical TopMetal1 stripes, 29 of each net, one of each net every 75.6 um, named VDD and VSS. The chip's horizontal TopMetal2 stripes are expected over them at a pitch of 151.2 um per net, and the block's IR-drop figure is computed with feed points at those crossings. The block's static drop is held within 3% of the supply on each net. In a hierarchy the drop of the chip's grid adds to the block's, so the chip must budget its own share. TopMetal2 is free over the block. Signals route on Metal1 to Metal5.

The sign-off command's power analysis of run 8 takes the activity of the testbench run ``test=workload`` over its whole length (0 to 725,077 ns, back-to-back slots at eight cells from 218,941 ns on, after the profile sweep and the midamble load) at the typical corner (1.20 V, 25 C). Activity comes from a simulation without cell delays, so glitch power is left out.

=====================  ========
part                   power
=====================  ========
total                  60.20 mW
internal               43.18 mW
switching              17.00 mW
leakage                0.02 mW
clock network          15.13 mW
registers              33.57 mW
combinational logic    11.46 mW
memories               0.04 mW
=====================  ========

Internal, switching and leakage power add up to the total, and so do the clock network, registers, combinational logic and memories.

Pins are placed by interface: ``rx_`` on the west edge below the received-spectrum memory, ``est_`` on the east edge above the profile memories and ``prof_`` below them, and APB, clocks, resets and test on the north edge.

Test
----

Eight scan chains: ``scan_in[6:0]`` and ``scan_out[6:0]`` on clk, ``scan_in[7]`` and ``scan_out[7]`` on pclk. Shift with ``test_mode`` and ``scan_en`` high at 20 MHz on both clocks. In test mode the synchronized resets follow their pins.

The seven memories are on no scan chain. Release 1.0 ties their BIST inputs inactive inside the block, so the chip can test only the four midamble memories, by a march test through the midamble window, and reaches the received-spectrum and profile memories only through the data path, which applies no march pattern to every bit. Release 1.1 drives the BIST inputs from the APB registers MEMTEST and MEMTEST_DATA, so the chip's processor can run a march test on every port of all seven memories (interface description, Memory test).

Memory test (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

The test is a March C- on each of the nine ports, with two data backgrounds D, 0x00000000 and 0x55555555, and their complements. With w0 writing D and w1 its complement, and r0 and r1 expecting them, March C- on one port is::

    up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up or down (r0)

over the 256 words at 0x400 + 4 * w (w = 0 to 255), up from w = 0 and down from w = 255. The APB accesses are:

1. Clear CTRL.ENABLE, and wait until STATUS.BUSY is 0 and STATUS.PROFILE_READY is 1.
2. Write MEMTEST = 0x001 (TEST 1, PORT 0). A ``pslverr`` means that a slot or the profile sweep was still running, and step 1 is repeated.
3. Run March C- on the selected port with the first background, then with the second. Any read that returns another word, and any ``pslverr``, fails the port.
4. For PORT p = 1 to 8, write MEMTEST = 0x001 + 256 * p, and repeat step 3.
5. Write MEMTEST = 0x000 to end the test.

======================================================  ========  ========================================
accesses                                                count     pclk cycles each, with setup
======================================================  ========  ========================================
MEMTEST_DATA, March C- on one port, one background      2,560     11
MEMTEST_DATA, nine ports, two backgrounds               46,080    11
MEMTEST writes that set or clear TEST                   2         12, or 13 at some phases of the clocks
MEMTEST writes that select a port                       8         10
======================================================  ========  ========================================

A MEMTEST_DATA access has ``pready`` high in the tenth pclk cycle of its access phase, counting the first access cycle as one. The request toggle leaves at the end of the first access cycle and takes nine clk cycles to come back as an acknowledge: three edges through the core's synchronizer and the edge that starts the request, four in the memory test unit (strobe, macro sample, capture, answer) and one to toggle the acknowledge. That is 60 to 68 ns, which always falls between the third and fourth pclk edges after the toggle, so the count is the same at every phase of the two clocks. The acknowledge then takes two pclk synchronizer stages, the comparison flip-flop and the confirmation before ``pready``. A MEMTEST write that changes TEST takes four clk cycles more, because TEST changes six edges after the unit takes the write, and a write that only selects a port takes two fewer. An access that needs the core and falls in the first few pclk cycles after either reset ends can take up to three pclk cycles more, because it waits until the bridge has left its reset. Its request leaves at the end of its first access cycle but not before the sixth rising pclk edge after ``presetn``, or ``rst_n``, rises. A MEMTEST_DATA read whose first access cycle is the first pclk cycle after an APB reset ends therefore takes 14 pclk cycles, and one set up in that cycle takes 13. The test takes 46,090 accesses and about 507,000 pclk cycles, 10.14 ms at 50 MHz, plus whatever time the processor spends between accesses.

Each port's BIST path covers every bit of every word of that port: the array as that port reaches it, its decoder, write and read circuits, the BIST input flip-flops, the port's capture flip-flops and the read multiplexer. The two ports of a profile memory reach one array, which is thus tested from each port. Every access runs at the clk period, but consecutive accesses are about 29 clk cycles apart, so faults that show only in back-to-back accesses at clk rate are not targeted, and the test has no retention pause. The macro's functional input selection (its functional address, data and strobe pins) is not covered by the memory test. It is covered only by the functional tests and, for the midamble memories, by the midamble window.

While TEST is 1, ``rx_ready`` and ``prof_ready`` are low, so the FFT engine and the tap denoiser wait on their streams for the whole test, and ``est_valid`` is low. After the test the chip restores the block:

1. Clear TEST (step 5 above).
2. Wait for STATUS.PROFILE_READY. The sweep rewrites the profile store with its initial powers (256 clk cycles), as after a core reset, and the noise register keeps its value.
3. Write the midamble spectra of the cells in use again, because the test left the midamble memories undefined. For eight cells these are 1,024 writes, about 0.2 ms at 50 MHz.
4. Write CTRL with ENABLE set.

The received-spectrum contents are undefined after a test, and the intake discards beats up to and including the first ``rx_last`` after the clear, so the slot in which the clear falls is not processed. A core reset during a test also ends it, with the same restore.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/flow/views``, after building the layout through GDS where its sources have changed.

====================================  ==========================================================================
file                                  contents
====================================  ==========================================================================
``charente_ce.gds``                   the final layout, memories and standard cells merged
``charente_ce.lef``                   abstract: outline, every port as a pin on its own layer, VDD and VSS on the
                                      TopMetal1 stripes, Metal1 to TopMetal1 obstructed over the whole die
``charente_ce_slow_1p08V_125C.lib``   timing model at the slow corner
``charente_ce_fast_1p32V_m40C.lib``   timing model at the fast corner
``charente_ce.v``                     netlist of the final layout without fill cells
``charente_ce.pg.v``                  the same netlist with its supply connections
``charente_ce_<corner>.spef``         parasitics of the routed layout at the slow, typical and fast corners
``charente_ce.sdc``                   functional-mode constraints of the routed block
====================================  ==========================================================================

Each timing model is written in a session of its own, with only that corner's cell and memory Liberty loaded, because a session with both corners loaded writes the slow minimum periods into the fast model. The constraints are those of the functional mode (``test_mode`` and ``scan_en`` held at 0) with propagated clocks and the corner's own parasitics. The input drivers that the constraints name are left out, so that every arc starts at the block's pin. A model holds setup and hold arcs from every input to its clock, clock-to-output arcs to every output, the clock tree delays of clk and pclk, and a minimum period for each clock. Path exceptions that end on inner pins (the crossing bounds and the synchronizers' hold exceptions) are not carried into the models.

The parasitics are extracted with the technology LEF's cut resistances and with capacitance scaled by 1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast, as sign-off reads the layout. The SDC is the functional mode as the timer reads it on the routed block. Its port budgets name a reference register near the mean clock arrival, so it serves flat timing of the block with its netlist and SPEF, while a chip uses the timing models.

The views of run 8 (``runs/closure.rst``) give the figures below, at zero input slew and the least load of each table. The model's minimum period is the timer's least period without credit for the clock path that launch and capture share, so it stands about 0.12 ns above the flat figure. Run 4, with 0.105 ns of setup slack, gave 7.534 ns at the slow corner and so failed a chip's check against 7.512 ns. Run 5 kept 0.268 ns and gave 7.314 ns, and run 8 keeps 0.352 ns and gives 7.246 ns. On the slow parasitics of these views the insertion delay measured by ``scripts/insertion_delay.tcl`` is 0.842 to 1.005 ns at the memories and 2.319 to 2.648 ns at the flip-flops, with the 5% late derate. The clock-to-output of ``est_valid`` is 0.9 ns longer than on run 5 (3.192 ns), because part of the output stage lies south of the profile pair and its nets to the ``est_`` pins run round the pair (specification, Placement of the units); the stream's output budget of 3.4 ns after the mean clock arrival still holds, with 0.653 ns to spare at the slow corner in sign-off's timing.

===================================  ===========  ===========
figure (ns)                          slow         fast
===================================  ===========  ===========
clk tree, earliest to latest pin     0.703–2.411  0.325–1.120
pclk tree, earliest to latest pin    0.747–0.778  0.354–0.371
``est_valid`` clock-to-output        4.134        1.782
``rx_valid`` setup                   -0.153       -0.195
``rx_valid`` hold                    1.556        0.756
clk minimum period                   7.246        2.965
===================================  ===========  ===========

``flow/views_check.py`` holds the views against the final DEF: the abstract has the DEF's die and every port on its layer, each model has every port, setup and hold arcs on the stream inputs and clock-to-output arcs on the stream outputs, every fast figure of the clock tree, minimum period and clock-to-output is under nine tenths of the slow one, and both netlists hold the seven memories and no fill. The slow model's session also times the worst setup path on the written SPEF and again on a fresh extraction as the ECO makes it, and fails if the two differ by more than 1 ps. ``make test-views-check`` spoils one view at a time and expects the check to fail on each.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

``make views`` also writes the same files for release 1.1's layout into ``build/eco1/views``, by the same scripts, and ``flow/views_check.py`` holds them against that layout's final DEF. Their abstract must equal release 1.0's apart from antenna figures, because the chip floorplan holds the 1.0 abstract; make fails otherwise. In run 12 (``runs/eco1.rst``) the two abstracts are equal but for the antenna figures of 13 pins: ``paddr[2]``, ``paddr[10]``, ``paddr[12]``, ``pwdata[1]``, ``pwdata[4]``, ``pwdata[10]``, ``pwdata[11]``, ``pwdata[12]``, ``pwdata[18]``, ``pwdata[31]``, ``scan_en``, ``est_ant`` and ``prdata[30]``, whose nets inside the block now reach other gates or were routed again. A chip that checks antennas across the block's edge reads the 1.1 values.

The 1.1 models use the 1.1 constraints, which add the bounds on the BIST enable pins; those end on inner pins and, like the other such exceptions, are not carried into the models. Figures of run 12's views, at zero input slew and the least load of each table, beside release 1.0's:

===================================  =====================  =====================
figure (ns)                          slow, 1.0 / 1.1        fast, 1.0 / 1.1
===================================  =====================  =====================
clk tree, earliest to latest pin     0.703–2.411 /          0.325–1.120 /
                                     0.706–2.434            0.327–1.145
pclk tree, earliest to latest pin    0.747–0.778 /          0.354–0.371 /
                                     0.754–0.788            0.358–0.376
``est_valid`` clock-to-output        4.134 / 4.148          1.782 / 1.799
``rx_valid`` setup                   -0.153 / 0.752         -0.195 / 0.100
``rx_valid`` hold                    1.556 / 1.354          0.756 / 0.678
clk minimum period                   7.246 / 7.306          2.965 / 2.978
===================================  =====================  =====================

The setup of ``rx_valid`` rose by 0.9 ns at the slow corner, because the intake's acceptance logic, which ``rx_valid`` enters, is among the cones that the patch changed (``rx_ready`` held low during a test, and the discard after it) and was placed and routed anew. The block's own constraints still hold: the sign-off of the ECO level times every input against its budget, and its slack check passed. The clk minimum period of the slow model, 7.306 ns, stays under 7.512 ns.

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 replaces release 1.1 and has the same pins and function. ``make views`` writes its views into ``build/eco1/views`` as for release 1.1, each timing model in a session of its own. In run 14 (``runs/eco2.rst``) its abstract equals release 1.0's apart from the antenna figures of 14 pins: ``est_ant``, ``est_cell[2]``, ``est_data[1]``, ``est_data[31]``, ``paddr[2]``, ``paddr[12]``, ``prdata[4]``, ``prdata[30]``, ``pwdata[1]``, ``pwdata[10]``, ``pwdata[12]``, ``pwdata[23]``, ``pwdata[25]`` and ``pwdata[31]``. A chip that checks antennas across the block's edge reads the 1.2 values. Figures of run 14's views, read as for release 1.1 (the first entry of each table, rising edge):

===================================  =====================  =====================
figure (ns)                          slow, 1.1 / 1.2        fast, 1.1 / 1.2
===================================  =====================  =====================
clk tree, earliest to latest pin     0.706–2.434 /          0.327–1.145 /
                                     0.705–2.414            0.327–1.093
pclk tree, earliest to latest pin    0.754–0.788 /          0.358–0.376 /
                                     0.756–0.768            0.358–0.364
``est_valid`` clock-to-output        4.148 / 4.277          1.799 / 1.858
``rx_valid`` setup                   0.752 / 0.010          0.100 / -0.142
``rx_valid`` hold                    1.354 / 1.200          0.678 / 0.617
clk minimum period                   7.306 / 7.284          2.978 / 2.981
===================================  =====================  =====================

The setup of ``rx_valid`` is back near release 1.0's (-0.153 ns slow), since release 1.2 places the intake's changed logic beside the registers that it serves. ``est_valid``'s clock-to-output rose by 0.13 ns at the slow corner, inside the output budget, which the ECO level's sign-off times. The clk minimum period of the slow model, 7.284 ns, stays under 7.512 ns.

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

Release 2.0 replaces release 1.2 with the same pins and function and a new layout inside the same outline. ``make views`` writes its views into ``build/flow/views`` as for release 1.0, each timing model in a session of its own, and ``scripts/abstract_check.py`` then holds the LEF to release 1.2's outline, pin names, order, shapes, layers and directions; on trial g6's views it passes with 247 pins of 303 shapes on a die of 2,207.04 by 1,477.98 um. The antenna figures of the pins come from the new layout and were not compared with release 1.2's, so a chip that checks antennas across the block's edge must read the 2.0 values. Figures of trial g6's views, read as for release 1.2 (the first entry of each table, rising edge):

===================================  =====================  =====================
figure (ns)                          slow, 1.2 / 2.0        fast, 1.2 / 2.0
===================================  =====================  =====================
clk tree, earliest to latest pin     0.705–2.414 /          0.327–1.093 /
                                     0.769–2.252            0.328–0.955
pclk tree, earliest to latest pin    0.756–0.768 /          0.358–0.364 /
                                     0.896–1.002            0.417–0.485
``est_valid`` clock-to-output        4.277 / 3.035          1.858 / 1.221
``rx_valid`` setup                   0.010 / 0.313          -0.142 / 0.139
``rx_valid`` hold                    1.200 / 1.257          0.617 / 0.501
clk minimum period                   7.284 / 7.107          2.981 / 2.879
===================================  =====================  =====================

The clk tree ends 0.16 ns earlier at the slow corner, since the gated tree of release 2.0 is built afresh and the latest flip-flop arrives at 2.458 ns on the sign-off's parasitics against 2.655 ns. The pclk tree starts 0.14 ns later at the slow corner, a difference that was not traced to its cause. ``est_valid`` leaves 1.2 ns earlier, with the output stage now wholly beside the ``est_`` pins north of the profile pair. A chip balanced to release 1.2's clk latency sees the block's registers up to 0.16 ns earlier than before, and must balance again to the 2.0 figures (Clocks).

Release 2.0's workload power is 38.63 mW at the typical corner (trial g6, clock network 10.10 mW, flip-flops 17.30 mW, combinational logic 10.56 mW, memories 0.66 mW), against 61.56 mW for release 1.2; ``doc/power.rst`` gives it by unit and register group. The static drop is 0.126% on VDD and 0.069% on VSS with the same feed points.

Views of release 2.0.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 keeps release 2.0's pins, function and outline, and its layout is built anew with the minimum input delays of -0.15 ns and the copies of the reset multiplexer beside the memory test flip-flops. Release run 16 (``runs/release_2_0_1.rst``) writes its views in the same ``make signoff views`` that signs it off, and ``scripts/abstract_check.py`` passes on its LEF with 247 pins of 303 shapes. Figures of run 16's views, read as for release 2.0:

===================================  =====================  =====================
figure (ns)                          slow, 2.0 / 2.0.1      fast, 2.0 / 2.0.1
===================================  =====================  =====================
clk tree, earliest to latest pin     0.769–2.252 /          0.328–0.955 /
                                     0.777–2.259            0.330–0.979
pclk tree, earliest to latest pin    0.896–1.002 /          0.417–0.485 /
                                     0.838–0.924            0.383–0.423
``est_valid`` clock-to-output        3.035 / 3.009          1.221 / 1.226
``rx_valid`` setup                   0.313 / 0.332          0.139 / 0.130
``rx_valid`` hold                    1.257 / 1.299          0.501 / 0.527
clk minimum period                   7.107 / 7.307          2.879 / 2.957
===================================  =====================  =====================

The clk tree is within 0.03 ns of release 2.0's, and the pclk tree starts 0.06 ns earlier at the slow corner. The clk minimum period of the slow model rose by 0.2 ns with the lower setup slack of the new layout (+0.237 ns against +0.442 ns), and stays under 7.512 ns. The models' hold arcs on the stream and APB inputs now include the minimum input delay of -0.15 ns, which the layout meets at every corner. Workload power is 38.65 mW at the typical corner and the static drop 0.126% on VDD and 0.074% on VSS.

Views of release 2.0.2
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.2 keeps release 2.0.1's pins, outline and constraints, and its layout is built anew from a new synthesis (trial j1, whose views release run 17 repeats exactly but for the GDS header's dates, ``runs/release_2_0_2.rst``). Its estimates with two or more cells are those of the normal equations and differ from every earlier release's. On j1's views the clk tree runs from 0.770 to 2.279 ns at the slow corner and from 0.330 to 0.998 ns at the fast one, and the pclk tree from 0.892 to 0.976 ns and from 0.408 to 0.463 ns. The clk minimum period of the slow model is 7.286 ns (3.074 ns fast). The reference arrivals are 2.197 ns (slow) and 0.966 ns (fast) for clk at ``u_builder.g_entry[47].g_complex.sum_q[23]``, and 1.012 ns and 0.454 ns for pclk at ``u_apb.hold_addr_q[7]``, up to 0.045 ns later than release 2.0.1's (pclk, slow). ``make chip-trial`` on j1's views ends with ``check_timing: PASS``, with the worst hold budget margin 0.112 ns at ``rx_data[57]`` (fast) and the worst setup budget margin 1.860 ns at ``rx_data[7]`` (slow). Workload power is 38.80 mW at the typical corner and the static drop 0.060% on VDD and 0.052% on VSS.

Trial at chip level
-------------------

The hand-off views of releases 1.1 and 1.2 have been read at chip level by a trial top, ``chip_trial`` in ``integration/``, which ``make chip-trial`` synthesizes, lays out and times outside the block's own flow. ``CHIP_TRIAL_VIEWS`` names the views folder (``build/eco1/views`` by default) and ``CHIP_TRIAL`` the build folder (``build/chip_trial``). The top holds the block as a hard macro, read from its LEF and its slow and fast models, and one register on every bit of the stream and APB pins. Every input of the block is driven by a register, and every output is captured by one. ``clk``, ``pclk``, ``rst_n`` and ``presetn`` come straight from top ports, and so do ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``, so that every pin of the block is wired and routed. ``scan_en`` and ``test_mode`` are held at 0, and the resets and scan pins are not timed.

The die is 2,447.04 by 1,718.22 um, with the block 120 um in from every edge, fixed on the Metal2 and Metal3 track grid, and a 20 um halo round it. Signals route on Metal2 to Metal5. The grid has Metal1 rails, TopMetal1 stripes over the rows in line with the block's own, and TopMetal2 stripes across the whole die. The TopMetal2 stripes lie where the block's IR-drop figure places them, one of each net every 151.2 um, with VDD 13.6 um above the block's south edge and VSS 75.6 um higher. Each crossing of a TopMetal2 stripe with a TopMetal1 pin of the block has a via, 290 for each net. No IR-drop analysis was run on this grid.

Each corner is timed in a session of its own that reads that corner's models alone, on parasitics extracted from the routed top with the capacitance scaled as the block's sign-off scales it (1.12 at the slow corner, 0.88 at the fast one). The top's constraints, ``integration/chip_trial.sdc``, give the block's clocks, uncertainty and 5% derates. The derates are kept off the models' arcs, which were written under the block's own constraints with the same derates. Every stream and APB pin is read in two ways:

- Slack, through the models' setup and hold checks at the inputs and their clock-to-output arcs at the outputs, as a chip reads them.
- Budget margin, the top's own share of each path against the port budgets of the block's constraints (received spectrum, estimates, profile return and APB). At an input the data must reach the pin no later than the reference plus the maximum input delay and no earlier than the reference plus the minimum. At an output the top's register may need the data no earlier than the next reference edge less the maximum output delay, and may need it held no later than the reference less the minimum output delay. Clock uncertainty is left out of this reading, because the block's own timing has already taken it from the budgets.

The reference is the clock arrival at the register that the delivered constraints name for the budgets, midway between early and late, timed on the delivered netlist and parasitics of the corner and counted from the block's clock pin (``integration/reference.tcl``). For release 1.1:

========  ===============================================  ========  ========
clock     reference register                               slow      fast
========  ===============================================  ========  ========
``clk``   ``u_builder.g_entry[44].g_complex.sum_q[31]``    2.210 ns  0.959 ns
``pclk``  ``u_apb.hold_addr_q[9]``                         0.816 ns  0.382 ns
========  ===============================================  ========  ========

The clk figures are 0.082 ns and 0.059 ns below the stream-port means of release 1.0 in the table under Clocks, which this note does not give for release 1.1.

``integration/check_timing.py`` fails on a negative slack or margin, on a pin of the LEF's stream and APB groups without a timed path (``paddr[1:0]`` excepted), on a missing corner, reference or end line, and on any line that it cannot read. ``make test-chip-trial-check`` spoils the trial's reports in eight ways (a negative slack, a late block clock, a cut report, an unknown line, a missing pin, a pin without a path, a missing corner and a missing reference) and passed, with the check failing on each.

Results
~~~~~~~

``make chip-trial`` on the views of release 1.1 that run 12 wrote took 8 s with four threads and ended with ``check_timing: PASS``. The router reached all 245 signal pins of the block, on Metal2 along the north edge and on Metal3 along the east and west edges, with no routing violation. Worst figures in ns by group:

=====================  ==========  =========  ==========  =========
slack                  slow setup  slow hold  fast setup  fast hold
=====================  ==========  =========  ==========  =========
``rx_`` inputs         3.610       0.981      5.976       0.275
``rx_ready``           4.278       2.420      6.047       0.958
``est_`` outputs       3.208       0.922      5.630       0.398
``est_ready``          3.108       1.116      5.658       0.355
``prof_`` inputs       4.367       1.034      6.246       0.285
``prof_ready``         5.731       1.027      6.593       0.431
APB inputs             10.334      1.537      15.855      0.543
APB outputs            16.135      1.804      18.349      0.799
=====================  ==========  =========  ==========  =========

=====================  ==========  =========  ==========  =========
budget margin          slow setup  slow hold  fast setup  fast hold
=====================  ==========  =========  ==========  =========
``rx_`` inputs         1.501       0.316      2.495       0.083
``rx_ready``           2.195       0.372      2.625       0.195
``est_`` outputs       2.310       0.364      2.885       0.187
``est_ready``          2.758       0.341      3.176       0.099
``prof_`` inputs       2.647       0.303      3.401       0.085
``prof_ready``         2.969       0.402      3.422       0.198
APB inputs             8.632       0.220      9.581       0.027
APB outputs            8.857       0.642      9.480       0.325
=====================  ==========  =========  ==========  =========

Every budget holds at both corners. The least margin is 0.027 ns, the hold of ``pwdata[8]`` at the fast corner.

Results on release 1.2's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make chip-trial`` on the views of run 14 (``CHIP_TRIAL_VIEWS`` naming that run's ``build/eco1/views``) reached all 245 signal pins with no routing violation and ended with ``check_timing: FAIL: 1 misses``: the input hold budget of ``rx_data[58]`` misses by 0.001 ns at the fast corner, while its hold slack through the models is 0.215 ns or more on every ``rx_`` input. The references are ``u_solver.g_entry[36].input_value[3]`` for clk (2.310 ns slow, 1.034 ns fast) and ``u_apb.prdata[6]`` for pclk (0.815 ns, 0.381 ns). The top's 141 clk port registers came out 0.058 ns before the reference at the fast corner (0.013 ns after it at the slow one), which is the lead that the finding below describes for release 1.0's views; the miss is the trial top's, whose input registers are not delayed, and the block's own sign-off times every input against its budget. The failing check stays as it is. Worst figures in ns by group:

=====================  ==========  =========  ==========  =========
slack                  slow setup  slow hold  fast setup  fast hold
=====================  ==========  =========  ==========  =========
``rx_`` inputs         4.393       0.820      6.227       0.215
``rx_ready``           4.634       2.133      6.145       0.882
``est_`` outputs       3.099       1.067      5.584       0.449
``est_ready``          3.380       0.961      5.783       0.298
``prof_`` inputs       4.308       0.892      6.226       0.245
``prof_ready``         5.639       1.114      6.553       0.467
APB inputs             11.382      1.649      16.540      0.554
APB outputs            16.222      1.763      18.373      0.784
=====================  ==========  =========  ==========  =========

=====================  ==========  =========  ==========  =========
budget margin          slow setup  slow hold  fast setup  fast hold
=====================  ==========  =========  ==========  =========
``rx_`` inputs         1.670       0.180      2.590       -0.001
``rx_ready``           2.053       0.505      2.542       0.277
``est_`` outputs       2.186       0.491      2.805       0.266
``est_ready``          2.891       0.203      3.260       0.013
``prof_`` inputs       2.731       0.183      3.462       0.016
``prof_ready``         2.852       0.515      3.353       0.265
APB inputs             8.573       0.226      9.564       0.030
APB outputs            8.857       0.644      9.479       0.326
=====================  ==========  =========  ==========  =========

Results on release 2.0's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make chip-trial`` on trial g6's views reached all 245 signal pins with no routing violation and ended with ``check_timing: FAIL: 7 misses``, all of them input hold budgets at the fast corner by 3 ps at most: ``prof_valid``, ``prof_data[11]`` and ``pwdata[5]``, ``pwdata[6]``, ``pwdata[7]``, ``pwdata[10]`` and ``pwdata[11]``. The hold slack through the models is 0.177 ns or more on every input. The references are ``u_solver.g_lane[1].u_lane.product_ii[22]`` for clk (2.183 ns slow, 0.919 ns fast) and ``u_apb.hold_wdata_q[22]`` for pclk (1.034 ns, 0.497 ns). The top's 82 pclk port registers came out 0.110 ns before the pclk reference at the fast corner and its 141 clk port registers 0.064 ns before the clk reference, the lead described below, and the block's own sign-off times every input against its budget. As for release 1.2, the miss is the trial top's and the failing check stays as it is. Worst figures in ns by group:

=====================  ==========  =========  ==========  =========
slack                  slow setup  slow hold  fast setup  fast hold
=====================  ==========  =========  ==========  =========
``rx_`` inputs         3.515       0.695      5.871       0.213
``rx_`` outputs        3.888       2.691      5.900       1.081
``est_`` inputs        3.812       1.127      5.926       0.378
``est_`` outputs       5.092       1.218      6.402       0.485
``prof_`` inputs       4.449       0.857      6.287       0.248
``prof_`` outputs      5.422       1.331      6.490       0.539
APB inputs             14.795      0.758      17.824      0.177
APB outputs            16.660      1.535      18.513      0.710
=====================  ==========  =========  ==========  =========

=====================  ==========  =========  ==========  =========
budget margin          slow setup  slow hold  fast setup  fast hold
=====================  ==========  =========  ==========  =========
``rx_`` inputs         1.789       0.119      2.613       0.001
``rx_`` outputs        1.832       0.757      2.469       0.373
``est_`` inputs        2.913       0.198      3.238       0.036
``est_`` outputs       2.190       0.580      2.880       0.289
``prof_`` inputs       2.735       0.133      3.442       -0.003
``prof_`` outputs      2.796       0.590      3.334       0.299
APB inputs             8.602       0.228      9.610       -0.003
APB outputs            8.852       0.622      9.456       0.356
=====================  ==========  =========  ==========  =========

Results on release 2.0.1's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port check now reads the minimum input delay of -0.15 ns from the constraints, so an input's hold budget margin is the time by which the top's data changes after the reference less 0.15 ns. ``make chip-trial`` on run 16's views reached all 245 signal pins with no routing violation and ended with ``check_timing: PASS``. The references are ``u_solver.g_entry[31].working_value[16]`` for clk (2.199 ns slow, 0.930 ns fast, 0.016 and 0.011 ns later than release 2.0's) and ``u_apb.hold_addr_q[4]`` for pclk (0.967 ns, 0.430 ns, 0.067 ns earlier at both corners). The top's 141 clk port registers came out 0.066 ns (slow) and 0.068 ns (fast) before the clk reference, and its 82 pclk port registers 0.047 ns and 0.081 ns before the pclk reference, inside the new budgets. Worst figures in ns by group:

=====================  ==========  =========  ==========  =========
slack                  slow setup  slow hold  fast setup  fast hold
=====================  ==========  =========  ==========  =========
``rx_`` inputs         3.410       1.156      5.826       0.397
``rx_`` outputs        3.600       2.930      5.819       1.143
``est_`` inputs        3.695       1.228      5.870       0.413
``est_`` outputs       5.105       1.293      6.385       0.519
``prof_`` inputs       4.506       1.188      6.240       0.412
``prof_`` outputs      5.377       1.370      6.483       0.542
APB inputs             14.624      1.142      17.728      0.356
APB outputs            16.635      1.590      18.528      0.711
=====================  ==========  =========  ==========  =========

=====================  ==========  =========  ==========  =========
budget margin          slow setup  slow hold  fast setup  fast hold
=====================  ==========  =========  ==========  =========
``rx_`` inputs         1.833       0.257      2.629       0.152
``rx_`` outputs        1.825       0.763      2.478       0.361
``est_`` inputs        2.906       0.337      3.242       0.183
``est_`` outputs       2.184       0.584      2.877       0.285
``prof_`` inputs       2.740       0.280      3.458       0.160
``prof_`` outputs      2.784       0.603      3.343       0.288
APB inputs             8.791       0.373      9.642       0.174
APB outputs            8.849       0.631      9.477       0.326
=====================  ==========  =========  ==========  =========

The least input hold budget margin is 0.152 ns (``rx_data[54]``, fast corner), where release 2.0's views missed by up to 3 ps under the minimum budget of 0.

Clock latency and the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models describe the clock tree only by its earliest and latest pins (clk 0.706 to 2.434 ns at the slow corner, from the memories to the latest register), and the tree builder takes the block's insertion delay from them. In the trial the mean arrival at the top's clk registers came out 0.11 to 0.15 ns after the reference at the slow corner and within 0.03 ns of it at the fast one. The tree reaches those registers through a chain of about 17 buffers that the block's clock pin does not pass, so their own early and late clocks differ by about 0.25 ns at the slow corner. With minimum budgets of 0, the block may change an output as early as the reference's clock, while the top's register holds its data against its own late clock. In a first build without delay cells (``CHIP_TRIAL_OUTPUT_DELAY=0``) the hold budgets of ``rx_ready`` and 19 ``est_`` pins missed at the slow corner, by up to 0.182 ns at ``rx_ready``, although the models' hold slack on the same pins was 0.652 ns or more. The top therefore has a delay cell (``sg13g2_dlygate4sd3_1``) ahead of each of its 80 output registers:

=========================  ===========================  ===========================  ===========================
build                      slow output hold budget      fast output hold budget      slow output setup budget
=========================  ===========================  ===========================  ===========================
without delay cells        -0.182 ns (``rx_ready``)     0.004 ns (``rx_ready``)      2.779 ns
with delay cells           0.364 ns (``est_``)          0.187 ns (``est_``)          2.195 ns (``rx_ready``)
=========================  ===========================  ===========================  ===========================

The same zero minimum budgets leave the inputs little room at the fast corner, where the top's margin is its register's clock-to-output and wire, less the spread of its own clock and any lead that its registers have on the reference. On release 1.0's views from the same run, the top's clk registers came out 0.057 ns before the reference at the fast corner, and the input hold budgets of 16 ``rx_`` pins missed there by up to 0.017 ns, with 0.183 ns or more of hold slack through the models. A chip whose port registers are balanced to the reference therefore keeps the minimum budgets at the fast corner by a few tens of picoseconds only, unless it spends some of the setup budget on delay, as the trial does at its outputs.

Other findings on the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stream and APB pin has its checks or its clock-to-output arc, except ``paddr[1:0]``, which the block ignores and which have neither an arc nor an antenna gate area. ``scan_en`` and ``test_mode`` have no arc, because the models hold them by case analysis, and ``rst_n`` and ``presetn`` have setup arcs alone. None of these pins was timed in the trial.

The LEF gives antenna figures for every other pin, and the router's check counted them. Seventeen inputs (ten ``prof_data``, four ``prof_bin`` and two ``prof_cell`` pins, and ``scan_in[0]``) bring a cumulative ratio above the rule's 200 on Metal4 or Metal5 from inside the block, up to 468 at ``prof_bin[3]``, so the chip must join a driver to them below those layers. Seven outputs (``est_ant``, ``est_bin[2]``, ``est_cell[1]``, ``est_data[4]`` and ``prdata[2]`` to ``prdata[4]``) give their driver's diffusion on Metal5 alone, and the router's check asked for a diode on each of their nets in the top. The router put one on each of the seven, 21 more at top input ports and jumpers on about a hundred nets, and its final check found no violation.

The LEF has 29 TopMetal1 stripes of each net, VSS from 20.18 um and VDD from 57.98 um, 75.6 um apart for each net. Power and physical above gave one of each net every 151.2 um, the pitch of the chip's TopMetal2 stripes, until the trial showed the difference. The abstract is 2,207.04 by 1,477.98 um, the die of the final layout, and 0.96 um narrower than the outline of 2,208.00 um in the run records and limits.

The trial leaves out IR drop, the GDS merge, DRC and LVS of the top, the kit's antenna deck, flat timing of the block's netlist and parasitics inside the top (only the reference registers were read from them), the typical corner, shift mode with the scan ports, and the resets.
