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

The ``rx_``, ``est_`` and ``prof_`` streams cross to their neighbours without retiming, so the neighbours and this block must see clk at the same time. The block's core clock insertion delay, from the ``clk`` pin to every flip-flop and macro clock pin, is held to at most 2.7 ns at the slow corner. The memories' clock pins are fed by an early branch of their own, which sets the memories' lead over the registers. On release 2.0.3 (run 18, ``runs/release_2_0_3.rst``), measured by ``scripts/insertion_delay.tcl`` on the sign-off command's parasitics of each corner with the 5% late derate, and the stream-port means by the sign-off command:

=======  ===============  ==============  =====================  =========================
corner   flip-flops       memories        stream-port registers  margin to 2.7 ns
=======  ===============  ==============  =====================  =========================
slow     2.221–2.570 ns   0.870–1.161 ns  mean 2.210 ns          0.130 ns
typical  1.405–1.668 ns   0.544–0.725 ns  mean 1.410 ns          1.032 ns
fast     0.949–1.146 ns   0.367–0.480 ns  mean 0.957 ns          1.554 ns
=======  ===============  ==============  =====================  =========================

The figure to balance the neighbours against is the mean arrival at the stream-port registers of the corner, which the port budgets count from. Every one of the 205 registers at the stream ports lies within 0.113 ns of it at the slow corner, 0.082 ns at the typical and 0.059 ns at the fast (sign-off's port skew). The cap is met with 130 ps to spare at the slow corner, and the latest pin is a register of the solver's working bank, not a port register. The modem integration may rely on the stream-port means of the table to within the port skew, and on the cap at the slow corner. The pclk port registers arrive at a mean of 0.985 ns (slow), 0.629 ns (typical) and 0.430 ns (fast). The port budgets are counted from the mean clock arrival at the block's registers:

==============  ==========  ==========  ==========  ==========
ports           input max   input min   output max  output min
==============  ==========  ==========  ==========  ==========
``rx_*``        3.0 ns      -0.15 ns    3.0 ns      0
``prof_*``      3.8 ns      -0.15 ns    3.8 ns      0
``est_*``       3.4 ns      -0.15 ns    3.4 ns      0
APB (pclk)      10 ns       -0.15 ns    10 ns       0
==============  ==========  ==========  ==========  ==========

Every stream and APB input, ``est_ready`` included, may change up to 0.15 ns before the mean register arrival of its clock at every corner, and the block holds its data against that (releases 1.0 to 2.0: 0). The chip's port registers may therefore be clocked up to 0.15 ns before the block's reference, less their own clock-to-output and wire, without a hold miss at the block's inputs. The chip-level trial on release 2.0.3's views found the trial top's registers up to 0.056 ns (clk) and 0.098 ns (pclk) early at the fast corner (Trial at chip level).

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

The bin latency and the slot figure come from the testbench runs ``test=latency1``, ``test=latency4``, ``test=latency8`` and ``test=workload``, as the sign-off's bench check reads them on release 2.0.3 (run 18). The offsets behind them are in the specification's Schedule section.

Power and physical
------------------

The block's supply pins are its vertical TopMetal1 stripes, 29 of each net, one of each net every 75.6 um, named VDD and VSS. The chip's horizontal TopMetal2 stripes are expected over them at a pitch of 151.2 um per net, and the block's IR-drop figure is computed with feed points at those crossings. The block's static drop is held within 3% of the supply on each net. In a hierarchy the drop of the chip's grid adds to the block's, so the chip must budget its own share. TopMetal2 is free over the block. Signals route on Metal1 to Metal5.

The sign-off command's power analysis of release 2.0.3 (run 18) takes the activity of the testbench run ``test=workload`` over its whole length (0 to 725,077 ns, back-to-back slots at eight cells from 218,941 ns on, after the profile sweep and the midamble load) at the typical corner (1.20 V, 25 C). Activity comes from a simulation without cell delays, so glitch power is left out.

=====================  ========
part                   power
=====================  ========
total                  37.69 mW
internal               24.59 mW
switching              13.08 mW
leakage                0.02 mW
clock network          9.68 mW
registers              16.91 mW
combinational logic    10.45 mW
memories               0.66 mW
=====================  ========

Internal, switching and leakage power add up to the total, and so do the clock network, registers, combinational logic and memories. ``doc/power.rst`` gives release 2.0's power by unit and register group. The static drop on release 2.0.3 is 0.061% of the supply on VDD and 0.053% on VSS, with feed points at the crossings of the chip's stripes.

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

The views of release 2.0.3 (run 18, ``runs/release_2_0_3.rst``) give the figures below, at zero input slew and the least load of each table (the first entry of each table, rising edge), beside those of release 2.0.2 (run 17) where its record gives them (-- where it does not):

===================================  =====================  =====================
figure (ns)                          slow, 2.0.2 / 2.0.3    fast, 2.0.2 / 2.0.3
===================================  =====================  =====================
clk tree, earliest to latest pin     0.770–2.279 /          0.330–0.998 /
                                     0.767–2.356            0.327–1.050
pclk tree, earliest to latest pin    0.892–0.976 /          0.408–0.463 /
                                     0.781–0.876            0.357–0.408
``est_valid`` clock-to-output        -- / 3.170             -- / 1.334
``rx_valid`` setup                   -- / 0.572             -- / 0.145
``rx_valid`` hold                    -- / 0.964             -- / 0.477
clk minimum period                   7.286 / 7.241          3.074 / 3.049
===================================  =====================  =====================

The model's minimum period is the timer's least period without credit for the clock path that launch and capture share, so it stands above the flat figure: 7.241 ns against the 7.153 ns that the sign-off's setup slack of +0.359 ns gives, and under 7.512 ns. The latest clk pin is 0.077 ns later than on release 2.0.2 at the slow corner, and the pclk tree ends about 0.1 ns earlier. A chip balanced to release 2.0.2's figures balances again to these. On the slow parasitics of these views the insertion delay is that of the table under Clocks.

``flow/views_check.py`` holds the views against the final DEF: the abstract has the DEF's die and every port on its layer, each model has every port, setup and hold arcs on the stream inputs and clock-to-output arcs on the stream outputs, every fast figure of the clock tree, minimum period and clock-to-output is under nine tenths of the slow one, and both netlists hold the seven memories and no fill. The slow model's session also times the worst setup path on the written SPEF and again on a fresh extraction as the ECO makes it, and fails if the two differ by more than 1 ps. ``make test-views-check`` spoils one view at a time and expects the check to fail on each.

The abstract of every release from 2.0 on is held to release 1.2's outline, pin names, order, shapes, layers and directions by ``scripts/abstract_check.py``, which passes on release 2.0.3's LEF with 247 pins of 303 shapes on a die of 2,207.04 by 1,477.98 um. The antenna figures of the pins come from each new layout and were not compared with release 1.2's, so a chip that checks antennas across the block's edge reads release 2.0.3's values.

Trial at chip level
-------------------

The hand-off views are read at chip level by a trial top, ``chip_trial`` in ``integration/``, which ``make chip-trial`` synthesizes, lays out and times outside the block's own flow. ``CHIP_TRIAL_VIEWS`` names the views folder (``build/flow/views`` by default) and ``CHIP_TRIAL`` the build folder (``build/chip_trial``). The top holds the block as a hard macro, read from its LEF and its slow and fast models, and one register on every bit of the stream and APB pins. Every input of the block is driven by a register, and every output is captured by one. ``clk``, ``pclk``, ``rst_n`` and ``presetn`` come straight from top ports, and so do ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``, so that every pin of the block is wired and routed. ``scan_en`` and ``test_mode`` are held at 0, and the resets and scan pins are not timed.

The die is 2,447.04 by 1,718.22 um, with the block 120 um in from every edge, fixed on the Metal2 and Metal3 track grid, and a 20 um halo round it. Signals route on Metal2 to Metal5. The grid has Metal1 rails, TopMetal1 stripes over the rows in line with the block's own, and TopMetal2 stripes across the whole die. The TopMetal2 stripes lie where the block's IR-drop figure places them, one of each net every 151.2 um, with VDD 13.6 um above the block's south edge and VSS 75.6 um higher. Each crossing of a TopMetal2 stripe with a TopMetal1 pin of the block has a via, 290 for each net. No IR-drop analysis was run on this grid.

Each corner is timed in a session of its own that reads that corner's models alone, on parasitics extracted from the routed top with the capacitance scaled as the block's sign-off scales it (1.12 at the slow corner, 0.88 at the fast one). The top's constraints, ``integration/chip_trial.sdc``, give the block's clocks, uncertainty and 5% derates. The derates are kept off the models' arcs, which were written under the block's own constraints with the same derates. Every stream and APB pin is read in two ways:

- Slack, through the models' setup and hold checks at the inputs and their clock-to-output arcs at the outputs, as a chip reads them.
- Budget margin, the top's own share of each path against the port budgets of the block's constraints (received spectrum, estimates, profile return and APB). At an input the data must reach the pin no later than the reference plus the maximum input delay and no earlier than the reference plus the minimum. At an output the top's register may need the data no earlier than the next reference edge less the maximum output delay, and may need it held no later than the reference less the minimum output delay. Clock uncertainty is left out of this reading, because the block's own timing has already taken it from the budgets.

The reference is the clock arrival at the register that the delivered constraints name for the budgets, midway between early and late, timed on the delivered netlist and parasitics of the corner and counted from the block's clock pin (``integration/reference.tcl``). For release 2.0.3 (run 18):

========  ==================================================  ========  ========
clock     reference register                                  slow      fast
========  ==================================================  ========  ========
``clk``   ``u_output.gen_entry[27].word_q[32]``               2.205 ns  0.981 ns
``pclk``  ``u_apb_reset/stage1_q``                            0.987 ns  0.430 ns
========  ==================================================  ========  ========

``integration/check_timing.py`` fails on a negative slack or margin, on a pin of the LEF's stream and APB groups without a timed path (``paddr[1:0]`` excepted), on a missing corner, reference or end line, and on any line that it cannot read. ``make test-chip-trial-check`` spoils the trial's reports in eight ways (a negative slack, a late block clock, a cut report, an unknown line, a missing pin, a pin without a path, a missing corner and a missing reference) and passed, with the check failing on each.

Results on release 2.0.3's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make chip-trial`` on run 18's views took 11 s with eight threads, reached all 245 signal pins with no routing violation and ended with ``check_timing: PASS``. The port check reads the minimum input delay of -0.15 ns from the constraints, so an input's hold budget margin is the time by which the top's data changes after the reference less 0.15 ns. The top's 141 clk port registers came out 0.084 ns after the clk reference at the slow corner and 0.056 ns before it at the fast one, and its 82 pclk port registers 0.116 ns and 0.098 ns before the pclk reference. Worst figures in ns by group:

=====================  ==========  =========  ==========  =========
slack                  slow setup  slow hold  fast setup  fast hold
=====================  ==========  =========  ==========  =========
``rx_`` inputs         3.643       1.292      5.912       0.443
``rx_`` outputs        4.743       1.877      6.141       0.841
``est_`` inputs        3.405       1.437      5.762       0.455
``est_`` outputs       5.111       0.955      6.375       0.432
``prof_`` inputs       4.245       1.344      6.192       0.446
``prof_`` outputs      5.748       1.022      6.578       0.455
APB inputs             14.604      1.118      17.709      0.336
APB outputs            16.482      1.583      18.470      0.701
=====================  ==========  =========  ==========  =========

=====================  ==========  =========  ==========  =========
budget margin          slow setup  slow hold  fast setup  fast hold
=====================  ==========  =========  ==========  =========
``rx_`` inputs         1.661       0.391      2.602       0.158
``rx_`` outputs        1.972       0.598      2.488       0.344
``est_`` inputs        2.821       0.420      3.253       0.171
``est_`` outputs       2.352       0.474      2.892       0.287
``prof_`` inputs       2.806       0.385      3.529       0.144
``prof_`` outputs      2.916       0.459      3.337       0.290
APB inputs             9.270       0.291      9.786       0.152
APB outputs            8.768       0.700      9.459       0.346
=====================  ==========  =========  ==========  =========

The least input hold budget margin is 0.144 ns (``prof_noise``, fast corner), and the least setup budget margin 1.661 ns (``rx_data[12]``, slow). The router put 21 diodes and one jumper at the top's nets, and its final antenna check found no violation.

Clock latency and the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models describe the clock tree only by its earliest and latest pins (clk 0.767 to 2.356 ns at the slow corner on release 2.0.3, from the memories to the latest register), and the tree builder takes the block's insertion delay from them. The trial top's output delay cells come from its first build, on release 1.1's views (run 12). There the mean arrival at the top's clk registers came out 0.11 to 0.15 ns after the reference at the slow corner and within 0.03 ns of it at the fast one. The tree reaches those registers through a chain of about 17 buffers that the block's clock pin does not pass, so their own early and late clocks differ by about 0.25 ns at the slow corner. With minimum budgets of 0, the block may change an output as early as the reference's clock, while the top's register holds its data against its own late clock. In a first build without delay cells (``CHIP_TRIAL_OUTPUT_DELAY=0``) the hold budgets of ``rx_ready`` and 19 ``est_`` pins missed at the slow corner, by up to 0.182 ns at ``rx_ready``, although the models' hold slack on the same pins was 0.652 ns or more. The top therefore has a delay cell (``sg13g2_dlygate4sd3_1``) ahead of each of its 80 output registers:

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

On release 1.1's views (run 12), the LEF gave antenna figures for every other pin, and the router's check counted them. Seventeen inputs (ten ``prof_data``, four ``prof_bin`` and two ``prof_cell`` pins, and ``scan_in[0]``) bring a cumulative ratio above the rule's 200 on Metal4 or Metal5 from inside the block, up to 468 at ``prof_bin[3]``, so the chip must join a driver to them below those layers. Seven outputs (``est_ant``, ``est_bin[2]``, ``est_cell[1]``, ``est_data[4]`` and ``prdata[2]`` to ``prdata[4]``) give their driver's diffusion on Metal5 alone, and the router's check asked for a diode on each of their nets in the top. The router put one on each of the seven, 21 more at top input ports and jumpers on about a hundred nets, and its final check found no violation. These counts were not taken again on the views of later releases; on release 2.0.3's the router of the trial put 21 diodes and one jumper, and its final check found no violation.

The LEF has 29 TopMetal1 stripes of each net, VSS from 20.18 um and VDD from 57.98 um, 75.6 um apart for each net. Power and physical above gave one of each net every 151.2 um, the pitch of the chip's TopMetal2 stripes, until the trial showed the difference. The abstract is 2,207.04 by 1,477.98 um, the die of the final layout, and 0.96 um narrower than the outline of 2,208.00 um in the run records and limits.

The trial leaves out IR drop, the GDS merge, DRC and LVS of the top, the kit's antenna deck, flat timing of the block's netlist and parasitics inside the top (only the reference registers were read from them), the typical corner, shift mode with the scan ports, and the resets.
