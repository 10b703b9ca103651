Charente-CE interface
=====================

This is what the block shows at its ports and registers. All stream ports are in the clk domain and the APB ports in the pclk domain. Every output is driven by a flip-flop and every input is captured by one, and no path runs from an input to an output without a flip-flop.

Ports
-----

=================  ====  =====  ========  ===============================================================
port               dir   width  clock     description
=================  ====  =====  ========  ===============================================================
``clk``            in    1                core clock, 133.12 MHz
``rst_n``          in    1      async     core reset, active low
``pclk``           in    1                APB clock, 50 MHz, asynchronous to clk
``presetn``        in    1      async     APB reset, active low
``scan_en``        in    1                scan shift enable
``test_mode``      in    1                test mode, takes the synchronized resets from their pins
``scan_in``        in    8                scan chain inputs (chains 0 to 6 on clk, 7 on pclk)
``scan_out``       out   8                scan chain outputs
``psel``           in    1      pclk      APB select
``penable``        in    1      pclk      APB enable
``pwrite``         in    1      pclk      APB direction, 1 for a write
``paddr``          in    13     pclk      APB byte address
``pwdata``         in    32     pclk      APB write data
``prdata``         out   32     pclk      APB read data
``pready``         out   1      pclk      APB ready
``pslverr``        out   1      pclk      APB error, valid with ``pready``
``rx_valid``       in    1      clk       received spectrum beat valid
``rx_ready``       out   1      clk       received spectrum beat accepted
``rx_data``        in    64     clk       {antenna 1 Q, antenna 1 I, antenna 0 Q, antenna 0 I}, 16 bits each
``rx_last``        in    1      clk       last beat of a slot (bin 127)
``est_valid``      out   1      clk       estimate valid
``est_ready``      in    1      clk       estimate accepted
``est_data``       out   32     clk       estimate {Q, I}, Q4.12 each
``est_cell``       out   3      clk       cell of the estimate
``est_ant``        out   1      clk       antenna of the estimate
``est_bin``        out   7      clk       bin of the estimate
``prof_valid``     in    1      clk       profile return valid
``prof_ready``     out   1      clk       profile return accepted
``prof_data``      in    16     clk       returned power or noise figure, unsigned
``prof_cell``      in    3      clk       cell of the returned power
``prof_bin``       in    7      clk       bin of the returned power
``prof_noise``     in    1      clk       1: ``prof_data`` is the noise figure, cell and bin are ignored
=================  ====  =====  ========  ===============================================================

Streams
-------

A beat is transferred at a rising edge of clk at which both valid and ready are high. Valid, once high, and the payload with it, are expected to stay until the beat is transferred. The block never makes ready depend on valid in the same cycle.

Received spectrum
~~~~~~~~~~~~~~~~~

A slot is 128 beats, bin 0 first, with ``rx_last`` high on the 128th beat and low on every other. ``rx_ready`` is high at most in every second cycle, so the intake takes at most one beat every second cycle. Once a complete slot is held, ``rx_ready`` stays low until the builder has done its last read of that slot. From release 1.1 it is also low throughout a memory test (see Memory test).

=======================================================  ============================================================
case                                                     outcome
=======================================================  ============================================================
``rx_last`` on beat 128                                  the slot is taken, and processed if the enable is set when it starts, or dropped without error if the enable is clear in a cycle in which it waits with no earlier slot's frames running (see the specification's Schedule)
``rx_last`` early (on beat 1 to 127)                     the slot is dropped, ``STATUS.FRAME_ERROR`` is set, and the next beat starts a new slot at bin 0
``rx_last`` late or missing (low on beat 128)            the slot is dropped, ``STATUS.FRAME_ERROR`` is set, and beats are discarded up to and including the next ``rx_last``
first beats after a core reset                           discarded up to and including the first ``rx_last``, without error
first beats after a memory test (release 1.1)            discarded up to and including the first ``rx_last``, without error
=======================================================  ============================================================

Estimates
~~~~~~~~~

For each bin the block sends two estimates (antenna 0, then antenna 1) for each configured cell, from cell ``count-1`` down to cell 0. Bins leave in order. ``est_valid`` may stay low between estimates. With ``est_ready`` held high the last estimate of every bin leaves at a fixed cycle for every cell count (see the specification's Schedule). With ``est_ready`` low, up to 32 estimates are buffered, and the frame timer holds off the next bin until there is room, so no estimate is lost and the estimate values do not change. The bin latency is counted with ``est_ready`` high.

Profile return
~~~~~~~~~~~~~~

``prof_ready`` is high in every second cycle, on one phase of a free-running bit, except during a core reset, the profile sweep after it (256 cycles) and a memory test with the sweep that follows it (see Memory test). A returned power updates the store as the specification's Profile smoothing section gives, and a returned noise figure updates the noise register.

=======================================================  ============================================================
case                                                     outcome
=======================================================  ============================================================
two returns to one cell and bin, two cycles apart        both are applied in order; the second smooths the first's result
a return and the loader's read of that word on one edge  the loader reads the new value (bypass), so the profile latency is 4 cycles
a return accepted less than 4 cycles before the read     the loader reads the old value
returns to the two cells of one word                     each updates its own half; neither disturbs the other
a noise return                                           in the noise register from the next edge; the loader samples it once a bin frame
=======================================================  ============================================================

APB
---

APB3 with wait states. Each access takes a setup cycle and at least one access cycle, and ends in the cycle in which ``pready`` is high. ``pslverr`` is valid with ``pready``. Addresses are byte addresses of 32-bit words, and ``paddr[1:0]`` is ignored.

Register map
~~~~~~~~~~~~

===========  ==============  ======  ===========  =======================================================
address      name            access  reset        fields
===========  ==============  ======  ===========  =======================================================
0x000        CTRL            RW      0            [0] ENABLE, [10:8] COUNT_M1 (cell count minus 1), [18:16] SMOOTH_SHIFT
0x004        STATUS          RO/W1C  see below    [0] CORE_RESET, [1] BUSY, [2] PROFILE_READY, [8] FRAME_ERROR (write 1 to clear)
0x008        NOISE           RO      64           [15:0] noise register
0x00C        SLOT_COUNT      RO      0            [15:0] slots processed since the core reset, each counted when its last estimate is transferred, wrapping. A dropped slot is not counted.
0x010        MEMTEST         RW      0            release 1.1: [0] TEST (memory test access on), [11:8] PORT (memory port, 0 to 8)
0x400        MEMTEST_DATA    RW      none         release 1.1: word w of the port that PORT selects at 0x400 + 4 * w (w = 0 to 255, up to 0x7FC), 32 bits
0x1000       MIDAMBLE        RW      none         one word per cell and bin, at 0x1000 + 4 * (128 * cell + bin), {Q[31:16], I[15:0]}
===========  ==============  ======  ===========  =======================================================

CTRL, the write-one-to-clear of STATUS, NOISE, SLOT_COUNT, MEMTEST, MEMTEST_DATA and the midamble window live on the core side and are reached through the clock-domain bridge, so they need the core. A read of STATUS is answered on the APB side from synchronized bits and never needs the core. Unmapped addresses below 0x1000 end with ``pslverr``, and a write to a read-only register ends with ``pslverr``. Reserved bits read as 0 and are ignored on write. In release 1.0, MEMTEST and MEMTEST_DATA are unmapped, so their addresses end with ``pslverr``.

CTRL and MEMTEST are cleared by the core reset alone, and an APB reset leaves both as they are. MEMTEST_DATA and the midamble window are memory contents and have no reset. A read of MEMTEST returns both fields.

CTRL fields take effect at the next slot start, when the slot control samples them. Until the first slot start after a core reset the smoothing shift is 0. STATUS.CORE_RESET is 1 while the core is in reset, STATUS.BUSY while a slot is in progress, from its start to the transfer of its last estimate, or the profile sweep runs, STATUS.PROFILE_READY once the sweep after the last core reset, or from release 1.1 after the last memory test, has ended, and STATUS.FRAME_ERROR once a slot has been dropped for a framing error since the last core reset or write-one-to-clear. A complete slot that has not started does not set BUSY, and an APB reset leaves FRAME_ERROR as it is. The STATUS bits come through two-stage synchronizers and lag the core by up to three pclk cycles.

Accesses that meet
~~~~~~~~~~~~~~~~~~

=====================================================================  ============================================================
case                                                                   outcome
=====================================================================  ============================================================
an access that needs the core while the core is in reset               ends with ``pslverr`` in its second access cycle, as a STATUS read does, and changes nothing
a midamble read or write while BUSY or ENABLE is set                   ends with ``pslverr``, and changes nothing
a CTRL write while a slot runs                                         accepted; applies from the next slot start
a core reset while an access waits for the core                        the access ends with ``pslverr``; a write may or may not have been performed, and no request is performed after the reset
an APB reset while an access waits for the core                        the access is abandoned, and the core performs no request after the reset
1.1: a MEMTEST write that sets TEST while ENABLE is set                ends with ``pslverr``, and changes neither field
1.1: a MEMTEST write that sets TEST while BUSY is set                  ends with ``pslverr``, and changes neither field
1.1: a MEMTEST write that sets TEST while the profile sweep runs       ends with ``pslverr``, and changes neither field
1.1: a MEMTEST write with PORT above 8                                 ends with ``pslverr``, and changes neither field, whatever the value of TEST written, so a test in progress stays on
1.1: a MEMTEST write that clears TEST, with PORT 0 to 8                accepted whatever the state of the block; the test ends as Memory test gives
1.1: a CTRL write that sets ENABLE while TEST is 1                     ends with ``pslverr``, and changes no field of CTRL
1.1: a CTRL write with ENABLE clear while TEST is 1                    accepted
1.1: a midamble read or write while TEST is 1                          ends with ``pslverr``, and changes nothing
1.1: a MEMTEST_DATA read or write while TEST is 0                      ends with ``pslverr``, and changes nothing
1.1: a core reset while a MEMTEST_DATA access waits for the core       the access ends with ``pslverr``; a write may or may not have been performed, and no request is performed after the reset. The reset clears MEMTEST and so ends the test (see Resets)
1.1: an APB reset while a MEMTEST_DATA access waits for the core       the access is abandoned, and the core performs no request after the reset; a write may or may not have been performed. MEMTEST keeps its value, so the test stays on
1.1: an APB reset while a MEMTEST write waits for the core             the access is abandoned, and the core performs no request after the reset. TEST and PORT may or may not have taken the written value, so software reads MEMTEST before it goes on
=====================================================================  ============================================================

Rows marked 1.1 hold from release 1.1. A write sets TEST when its bit 0 is 1 while TEST is 0, and clears TEST when its bit 0 is 0 while TEST is 1. ENABLE, BUSY and the profile sweep are judged on the core side when the write reaches it, not from the STATUS bits, which lag the core.

Memory test (release 1.1)
-------------------------

Release 1.1 reaches every word of every memory port from APB through the macros' own BIST inputs, so that the chip's processor can run a march test on all seven memories. Release 1.0 ties these inputs inactive.

While MEMTEST.TEST is 1, the BIST enable of all nine memory ports is high, and the macros ignore their functional inputs. MEMTEST.PORT selects the port that MEMTEST_DATA reaches. Word w of MEMTEST_DATA (at 0x400 + 4 * w) is address w of that port, with the address and word layout of the specification's Memories section. A write writes all 32 bits of the word (bit mask all ones), and a read returns the word. Only the selected port is accessed.

======  ==========================
PORT    memory port
======  ==========================
0       ``u_mid0``
1       ``u_mid1``
2       ``u_mid2``
3       ``u_mid3``
4       ``u_rx``
5       ``u_prof0`` port A
6       ``u_prof0`` port B
7       ``u_prof1`` port A
8       ``u_prof1`` port B
======  ==========================

A MEMTEST write with PORT above 8 ends with ``pslverr`` and changes neither field. Every other MEMTEST write that leaves TEST as it is changes PORT alone and is accepted, so a test moves from port to port without leaving test access.

Starting a test
    A MEMTEST write that sets TEST is accepted only while CTRL.ENABLE is clear, no slot is in progress (BUSY clear) and the profile sweep has ended, and ends with ``pslverr`` otherwise. If the core takes an accepted write at clk edge H, ``rx_ready`` and ``prof_ready`` are low from edge H+1, and TEST rises at edge H+6, once every beat and return accepted up to H+1 has been written to its memory. A beat of a slot being filled and a return accepted before the ready fell are therefore in the memories when the test starts, and can be read back (a beat of bin b as words 2b and 2b+1 of PORT 4, antenna 0 first). The other words of PORT 4 are undefined. The write ends after TEST is in force, so the next access already finds the ports in test.

During a test
    ``rx_ready`` and ``prof_ready`` are low, so no beat and no return is accepted, and a beat or return offered stays waiting on its stream until the test has ended. ``est_valid`` is low, because no slot runs. A CTRL write that sets ENABLE and every midamble window access end with ``pslverr``. The noise register, SLOT_COUNT and STATUS keep their values.

Ending a test
    A MEMTEST write that clears TEST (with PORT 0 to 8) is always accepted. If the core takes the write at clk edge H, TEST falls at H+6, and the write ends after that. The clear gives the ports back and starts the same profile sweep that follows a core reset: the smoother writes 4096 into every profile power (256 cycles), ``prof_ready`` stays low and STATUS.BUSY is set until the sweep has ended, and STATUS.PROFILE_READY falls and rises again at its end. The noise register keeps its value. ``rx_ready`` may rise again from edge H+7, and the intake discards beats up to and including the next ``rx_last``, without error. The contents of the midamble and received-spectrum memories are undefined after a test, so the midamble spectra must be written again before ENABLE is set. No slot starts before the sweep has ended.

A core reset clears MEMTEST and so ends a test. An APB reset alone leaves MEMTEST as it is. Every rule of this description for an access that waits for the core applies to MEMTEST and MEMTEST_DATA unchanged.

Resets
------

A reset of one domain alone does the following.

Core reset (``rst_n`` low)
    Takes effect at the second rising edge of clk after ``rst_n`` falls and ends at the second after it rises; ``rst_n`` must be low for at least three clk cycles. All processing stops. ``rx_ready``, ``prof_ready`` and ``est_valid`` are low from that edge until the reset ends, and estimates in flight are lost. CTRL is cleared, so the enable must be set again. After the reset the intake discards beats up to and including the first ``rx_last``, and the smoother writes 4096 into every profile power (256 cycles, ``prof_ready`` low) and sets the noise register to 64. The midamble memories keep their contents. From release 1.1 the core reset also clears MEMTEST, so a test in progress ends at the reset, and the midamble and received-spectrum contents are then those the test left, which are undefined. On the APB side, a waiting access ends with ``pslverr`` and later accesses that need the core end with ``pslverr`` while the core is in reset. An access that starts within two pclk cycles after the reset ends may go either way: it ends with ``pslverr`` and has no effect, or it completes normally with its effect. It never reports one outcome and does the other.

APB reset (``presetn`` low)
    Asserts asynchronously and ends at the second rising edge of pclk after ``presetn`` rises. ``pready`` is low throughout. The bridge's request and acknowledge flip-flops of both sides are cleared, so no request is performed after the reset. The core keeps processing with its CTRL unchanged, and from release 1.1 with MEMTEST unchanged.

The first access after either reset ends is handled normally, subject to the rules above.
