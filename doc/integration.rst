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

The ``rx_``, ``est_`` and ``prof_`` streams cross to their neighbours without retiming, so the neighbours and this block must see clk at the same time. The block's core clock insertion delay, from the ``clk`` pin to every flip-flop and macro clock pin, is held to at most 2.7 ns at the slow corner. On run 3 (``runs/final.rst``), on the sign-off command's slow parasitics, it is 2.234 to 2.662 ns at the flip-flops and 0.804 to 1.011 ns at the memories, whose clock pins are fed by an early branch of their own. The registers at the stream ports lie within 0.09 ns of the mean register arrival. The port budgets are counted from the mean clock arrival at the block's registers:

==============  ==========  ==========
ports           input max   output max
==============  ==========  ==========
``rx_*``        3.0 ns      3.0 ns
``prof_*``      3.8 ns      3.8 ns
``est_*``       3.4 ns      3.4 ns
APB (pclk)      10 ns       10 ns
==============  ==========  ==========

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low. The core reset is taken in synchronously, so ``rst_n`` must be held low for at least three clk cycles with clk running, and it takes effect at the second clk edge after it falls. After every core reset the block writes its profile store for 256 cycles (``prof_ready`` low) and discards received-spectrum beats up to and including the first ``rx_last``, so the FFT engine's first slot after a reset, or the rest of a slot that a reset cut, is not processed. CTRL is cleared by a core reset, and software sets the enable again. The midamble memories keep their contents through either reset.

Start-up sequence
-----------------

1. Release ``presetn`` and ``rst_n``.
2. Wait for STATUS.PROFILE_READY.
3. Write the midamble spectra of the cells in use (one word per cell and bin, 0x1000 upward) while ENABLE is clear.
4. Write CTRL with the cell count, the smoothing shift and ENABLE.

A midamble update later needs ENABLE cleared and STATUS.BUSY low first, and accesses that break this rule end with ``pslverr``.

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

The block's supply pins are its vertical TopMetal1 stripes, one of each net every 151.2 um, named VDD and VSS. The chip's horizontal TopMetal2 stripes are expected over them at a pitch of 151.2 um per net, and the block's IR-drop figure is computed with feed points at those crossings. The block's static drop is held within 3% of the supply on each net. In a hierarchy the drop of the chip's grid adds to the block's, so the chip must budget its own share. TopMetal2 is free over the block. Signals route on Metal1 to Metal5.

Pins are placed by interface: ``rx_`` on the west edge below the received-spectrum memory, ``est_`` on the east edge above the profile memories and ``prof_`` below them, and APB, clocks, resets and test on the north edge.

Test
----

Eight scan chains: ``scan_in[6:0]`` and ``scan_out[6:0]`` on clk, ``scan_in[7]`` and ``scan_out[7]`` on pclk. Shift with ``test_mode`` and ``scan_en`` high at 20 MHz on both clocks. In test mode the synchronized resets follow their pins.
