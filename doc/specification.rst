Charente-CE specification
=========================

Charente-CE is the frequency-domain joint MMSE midamble channel estimator of the TD-SCDMA/GSM handset modem. For each of the 128 bins of a slot it builds a Hermitian system over up to eight cells from the cells' midamble spectra, summed over a cyclic nine-bin window, loads each diagonal with the noise figure over that cell's profile power, factors the system by LDL^H and solves it for both receive antennas. The estimates leave on a valid/ready stream to the joint detector and the tap denoiser, and the denoiser returns profile powers and a noise figure that the block smooths into its profile store.

The block is hardened as one flat level, ``charente_ce``, on IHP SG13G2 at 133.12 MHz (7.512 ns, 104 times the 1.28 Mcps chip rate). Ports, registers and transfer rules are given in the interface description (Charente-CE interface). This document gives the arithmetic, the units, the schedule, the memories, clocking and reset, test, and the floorplan. Release 1.1 adds APB access to every memory word through the macros' BIST inputs, built as an ECO on the routed layout of release 1.0 (Memory test unit, ECO of releases 1.1 and 1.2). Release 1.2 has the same function, built again as an ECO with its wires planned from the data flow.

Data flow
---------

1. The FFT engine sends the 128 bins of a slot on the ``rx_`` stream, one beat a bin with both antennas. The intake writes each beat as two words of the received-spectrum memory and accepts at most one beat every second cycle.
2. Once a slot is complete, the system builder computes, for each bin k, the window sums over the bins k-4 to k+4 (modulo 128): the Gram matrix of the midamble spectra and the matched-filter vector of each antenna. The first bin of a slot sums all nine bins; every later bin adds the entering bin k+4 and subtracts the leaving bin k-5 in full-width integer arithmetic.
3. The diagonal loader reads each cell's profile power for bin k, takes its reciprocal, multiplies it by the noise figure and adds the result to that cell's Gram diagonal.
4. Entries of cells at or above the bin's cell count are cleared. The normalizer finds one block exponent over the whole system and writes it, shifted to 16 bits, into the idle bank of the solver's working register file. The diagonal of each cleared cell is then written as the identity value.
5. The solver factors the system by LDL^H and solves it for both antennas by forward substitution, diagonal scaling and back substitution. Its schedule always covers eight cells.
6. The output stage sends the estimates of the configured cells on the ``est_`` stream, cell ``count-1`` first and cell 0 last, each cell as antenna 0 then antenna 1.
7. The profile smoother averages every power returned on the ``prof_`` stream into the profile memory, and the noise figure into the noise register.

Arithmetic
----------

All arithmetic is on two's-complement integers and is bit-exact to the reference model (``model/charente_model.py``). Two helpers are used throughout:

* ``rshr(v, n)``: round half up by n bits, ``(v + 2**(n-1)) >> n`` with an arithmetic shift (floor); ``rshr(v, 0) = v``.
* ``sat(v, w)``: saturate to w-bit two's complement, ``[-2**(w-1), 2**(w-1) - 1]``.

A complex value has a real part (I) and an imaginary part (Q). ``conj`` negates Q. A complex product is ``(ar*br - aq*bq, ar*bq + aq*br)`` and is never rounded between its partial products. ``sat`` and ``rshr`` apply to I and Q separately.

Inputs
~~~~~~

The midamble spectrum ``m[c][n]`` of cell c (0 to 7) at bin n (0 to 127) and the received spectrum ``r[a][n]`` of antenna a (0, 1) are 16-bit complex values. Profile powers ``P[c][n]`` and the noise figure ``N`` are 16-bit unsigned.

Window sums
~~~~~~~~~~~

For bin k, with n running over the nine bins ``(k-4) mod 128`` to ``(k+4) mod 128``:

* ``G[i][i] = sum(mI[i][n]**2 + mQ[i][n]**2)``, unsigned, 35 bits.
* ``G[i][j] = sum(conj(m[i][n]) * m[j][n])`` for i > j, each part signed, 36 bits. In parts: I is ``mI[i]mI[j] + mQ[i]mQ[j]``, Q is ``mI[i]mQ[j] - mQ[i]mI[j]``.
* ``B[a][i] = sum(conj(m[i][n]) * r[a][n])``, each part signed, 36 bits. I is ``mI[i]rI + mQ[i]rQ``, Q is ``mI[i]rQ - mQ[i]rI``.

G is the Hermitian matrix of the normal equations ``G h = B`` for channels h that are flat over the window, with G[i][j] the entry below the diagonal, so the solver takes it as ``a[i][j]``. The widths hold every sum of nine terms exactly, so the running update (add the entering bin, subtract the leaving bin) equals the direct nine-term sum at every bin, and no sum saturates.

Reciprocal
~~~~~~~~~~

``recip(x)`` takes a 16-bit unsigned x (an x of 0 is taken as 1) and returns a mantissa y and a shift p, with ``1/x`` close to ``y * 2**-(15+p)``:

1. p is the position of the leading one of x (0 to 15), and ``f = x << (15 - p)`` lies in ``[2**15, 2**16)``.
2. Seed: ``y0 = floor(2**22 / (129 + 2*t))`` with ``t = f[14:9]`` (a 64-entry table, 16-bit values).
3. ``e = (2**31 - f*y0) >> 14``, a 17-bit unsigned value.
4. ``y = min(rshr(y0 * e, 16), 32768)``, 16-bit unsigned.

Both copies of the reciprocal unit (loader and solver) compute exactly this.

Diagonal loading
~~~~~~~~~~~~~~~~

For cell c of bin k, with ``(y, p) = recip(P[c][k])``, ``load[c] = ((N * y) << 4) >> p``, 36 bits unsigned. The loaded diagonal is ``D[c] = G[c][c] + load[c]``, 37 bits unsigned. The noise figure N is the value of the noise register when the loader samples it (see Schedule).

Clearing and block exponent
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let K be the bin's cell count (1 to 8). For every cell c >= K, ``D[c]``, ``G[c][j]``, ``G[i][c]`` and ``B[a][c]`` are taken as 0. Over the remaining parts v (each diagonal, both parts of each off-diagonal entry and of each right-hand side, 96 values), ``w(v)`` is the smallest w >= 0 with ``-2**w <= v < 2**w``, and ``W`` the largest ``w(v)``. The block exponent is ``s = max(0, W - 14)``, and each part becomes ``sat(rshr(v, s), 16)``. The normalized diagonal of a cleared cell is then set to 16384.

The result is the normalized system: ``a[i][i]`` (16-bit, 0 to 32767), ``a[i][j]`` for i > j (16-bit complex) and ``b[a][i]`` (16-bit complex). The estimates do not depend on s, because the matrix and both right-hand sides are shifted alike, so s is not passed on.

Factorization
~~~~~~~~~~~~~

Columns j = 0 to 7 in order. Accumulators are 24 bits per part and saturate at each step. ``l`` entries are Q4.12 (16-bit complex), ``d`` entries are 16-bit in the units of ``a``.

::

    for j in 0..7:
        acc = a[j][j]
        for k in 0..j-1:
            q   = sat(rshr(lI[j][k]**2 + lQ[j][k]**2, 12), 16)
            acc = sat(acc - rshr(q * d[k], 12), 24)
        d[j] = max(sat(acc, 16), 1)
        (ym[j], p[j]) = recip(d[j])
        for i in j+1..7:
            acc = a[i][j]                                  # complex
            for k in 0..j-1:
                q   = sat(rshr(l[i][k] * conj(l[j][k]), 12), 16)
                acc = sat(acc - rshr(q * d[k], 12), 24)    # real scale on both parts
            l[i][j] = sat(rshr(sat(acc, 16) * ym[j], 3 + p[j]), 16)

The order of the k terms is part of the arithmetic, because every step saturates. The solver keeps this order.

Substitution
~~~~~~~~~~~~

For each antenna a, with ``u`` in the units of ``b`` and ``z``, ``x`` in Q4.12:

::

    for i in 0..7:                                         # forward
        acc = b[a][i]
        for k in 0..i-1:
            acc = sat(acc - rshr(l[i][k] * u[k], 12), 24)
        u[i] = sat(acc, 16)
        z[i] = sat(rshr(u[i] * ym[i], 3 + p[i]), 16)
    for i in 7..0:                                         # back
        acc = z[i]
        for k in i+1..7:
            acc = sat(acc - rshr(conj(l[k][i]) * x[k], 12), 24)
        x[i] = sat(acc, 16)

The estimate of cell i and antenna a is ``x[i]``, Q4.12, sent as ``{Q, I}`` on ``est_data``. A cleared cell gives ``x = 0`` and is not sent.

Profile smoothing
~~~~~~~~~~~~~~~~~

A returned power R for cell c and bin n updates the store as ``P = P + ((R - P) >>> S)``, where S is the smoothing shift (0 to 7) and ``>>>`` is the arithmetic shift of the 17-bit signed difference. A returned noise figure updates the noise register in the same way. A return, power or noise, takes the shift in force at the edge at which it is accepted, so one accepted at the edge at which a slot start samples a new shift takes the old one. After every core reset all 256 words of both profile memories hold 4096 in both halves, and the noise register holds 64.

Units
-----

========================  =====  ==============================================================
module                    clock  contents
========================  =====  ==============================================================
``charente_ce``           both   units, received-spectrum and profile memories, reset synchronizers, scan ports
``apb_regs``              both   APB3 slave, request/acknowledge bridge, core-side register file
``slot_ctrl``             clk    slot sequence, frame timer, configuration sampled at slot start
``rx_intake``             clk    ``rx_`` stream, slot framing, received-spectrum writes
``midamble_store``        clk    four midamble memories, builder reads, APB load port
``system_builder``        clk    window sums, complex multiplier, received-spectrum reads
``diag_loader``           clk    profile reads (port A), reciprocal, noise product
``block_normalizer``      clk    clearing, block exponent, shift, round, saturate, bank writes
``ldl_solver``            clk    working register file (two banks), sequencer, lanes, pivot reciprocal
``mac_lane``              clk    complex multiply, rounding, real scale, saturating accumulate
``recip_unit``            clk    table seed and one Newton step (two copies)
``estimate_out``          clk    output buffer and ``est_`` stream
``profile_smoother``      clk    ``prof_`` stream, port-B read-modify-write, bypass, init sweep, noise register
``memory_test``           clk    release 1.1: MEMTEST, BIST address, data and strobe registers, test read multiplexer
``sram_sp_256x32``        clk    single-port macro, tie-offs, BIST ports (release 1.1), read capture flip-flops
``sram_tp_256x32``        clk    two-port macro, tie-offs, BIST ports (release 1.1), read capture flip-flops
``clock_gate``            any    ``sg13g2_slgcp_1``
``sync_cell``             any    two-stage synchronizer
``reset_sync``            any    two-stage reset synchronizer
========================  =====  ==============================================================

LANES is a parameter of ``charente_ce`` and is set to 2. It sets the frame length T (170 cycles) and the number of prefix frames F (3).

The plan allowed 2 or 3 lanes, to be chosen by the cell count nearest the requirements' figure of about 32,000 standard cells as placed once the schedule meets the slot. At two lanes the block synthesizes to 75,125 cells (69,613 without buffers and ties) and places to 95,657 standard cells (release 2.0.3, run 18), most of them in the window sums, register files and multipliers, so it misses that figure, against which the size check allows 48,000. The solver alone grows from about 40,500 cells at two lanes to about 59,100 at three (trial synthesis of the solver at the slow corner). The three-lane schedule also needs 153 cycles a bin, not 120, so the slot control and builder timing written for 120 would have to change. Two lanes is therefore the value, and a three-lane build is not supported.

Schedule
--------

Frames
~~~~~~

``slot_ctrl`` runs a frame timer. A frame lasts exactly T cycles, and every unit of the bin pipeline works at fixed offsets from the frame's first cycle (offset 0, the cycle in which ``frame_start`` is high). A slot is processed as F prefix frames followed by 128 bin frames:

* prefix frames: the builder clears the window sums and adds the nine bins 124 to 127 and 0 to 4, ending with bin 4 at the same offsets at which it ends a bin frame.
* bin frame k (0 to 127): the loader and normalizer turn the sums of bin k into the solver's system, the solver starts bin k at offset ``NORM_DONE``, and the builder updates the sums to bin k+1 (except in frame 127).

The solver's lane schedule is a fixed table for lane and reciprocal depths of 4, written into the RTL by ``model/solver_schedule.py``.

The solver takes exactly T cycles for a bin, so its bin k runs from offset ``NORM_DONE`` of frame k to offset ``NORM_DONE`` of frame k+1. Frames follow each other without a gap while the slot runs. A frame starts only when the output buffer has room for the estimates of the bin it starts (see Output buffer), so backpressure on ``est_`` stretches the gap between frames and changes no offset inside a frame.

A slot that is complete in the received-spectrum memory waits until the slot control is idle, which is once the last bin frame of the previous slot has ended. It is dropped, without error, at the first idle cycle at which the enable is clear. Otherwise it starts at the first idle cycle at which the enable is set, the profile sweep has ended and the output buffer has room. The cell count and smoothing shift are sampled at the edge that ends that cycle, the start cycle, and the first prefix frame's offset 0 is the next cycle (cycle ``SLOT_START - 1`` is the start cycle of a slot that starts at once). The count travels with each bin as a tag to the output stage.

Offsets
~~~~~~~

The offsets below are fixed by the RTL, and the reference model reads them from the table of schedule values (``model/schedule.py``). A memory read is counted in the cycle in which its request is on the macro's inputs. Each is counted in clk cycles from the cycle in which the accepted ``rx_last`` beat is sampled (cycle 0) when the pipeline is idle and ``est_ready`` is high.

=============================  ===========================================================
constant                       meaning
=============================  ===========================================================
``T``                          frame length
``F``                          prefix frames
``SLOT_START``                 first prefix frame's offset 0
``RX_READ_LAST``               offset, in a frame, of the builder's last received-spectrum read (the read of the entering bin, antenna 1)
``PROF_READ``                  offset, in bin frame k, of the loader's port-A read of the word of cells 0 and 1 of bin k (the other words follow at +0 and +1, see Diagonal loader)
``NOISE_SAMPLE``               offset, in bin frame k, at the end of which the loader samples the noise register, so a noise figure accepted two or more edges before that end is used for bin k
``NORM_DONE``                  offset, in bin frame k, at which the solver starts bin k
``EST_LAST``                   cycles from the solver's start of a bin to the cycle in which its last estimate (cell 0, antenna 1) is on the port with ``est_valid`` high
=============================  ===========================================================

The last received-spectrum read of bin k is in frame k-1 for k >= 1 and in the last prefix frame for k = 0, at offset ``RX_READ_LAST`` in both cases. The bin latency is therefore the same for every bin and every cell count: ``T - RX_READ_LAST + NORM_DONE + EST_LAST`` cycles, which must not exceed 256.

The values at two lanes are given in the table of schedule values below, with the run that measured them.

.. include:: schedule_values.rst

Throughput
~~~~~~~~~~

A slot of 128 bins at two lanes takes 256 cycles of intake (one beat every second cycle), F prefix frames, 128 bin frames and the pipeline tail: about 256 + 3*170 + 128*170 + 230 = 22,756 cycles, within the 23,961 cycles of the 180 us slot schedule.

System builder
~~~~~~~~~~~~~~

The builder has one complex multiplier (four 16 by 16 multipliers) and the window-sum registers (8 of 35 bits, 28 complex and 16 complex of 36 bits a part). In a bin frame it first leaves the sums of bin k unchanged until the normalizer has read them, then subtracts the 52 products of the leaving bin and adds the 52 products of the entering bin, the right-hand-side products last, so that the last received-spectrum read is as late in the frame as the frame allows. Reads come from the four midamble memories in parallel (two cells each) and from the received-spectrum memory. A read is requested three cycles before its data is used: the owner of the memory port registers the request onto the macro's inputs, the macro samples it, and the wrapper captures the word.

Diagonal loader
~~~~~~~~~~~~~~~

The loader reads the four profile words of bin k on port A of the two profile memories (cells 0 and 1 and cells 4 and 5 at ``PROF_READ``, cells 2 and 3 and cells 6 and 7 one cycle later), takes eight reciprocals through one pipelined ``recip_unit``, multiplies each by the noise figure sampled at ``NOISE_SAMPLE`` and hands the eight loads to the normalizer before it needs them.

Normalizer
~~~~~~~~~~

The normalizer clears the entries of cells at or above the bin's count, adds the loads, finds the block exponent over the 96 parts, and writes the 52 entries (8 diagonals, 28 off-diagonals, 16 right-hand sides) into the solver's input bank at four entries a cycle, at offsets 22 to 34 of bin frame k. The solver copies that bank at ``NORM_DONE``, so it never reads a bank that is being written.

Solver
~~~~~~

The working register file holds two banks of the normalized system, 1,536 bits each (8 diagonals of 16 bits, 28 off-diagonals and 16 right-hand sides of 32 bits). The normalizer fills the input bank, writing entry e through its write port e mod 4, and the solver copies the input bank into the working bank when it starts a bin. The solver then keeps d, l, u, z and x in place of the entries they replace, so the lanes read one bank without a bank multiplexer. The reciprocal's mantissa and shift of each pivot are kept in registers of their own. LANES ``mac_lane`` copies perform the multiply-accumulate steps, and one ``recip_unit`` gives each pivot's reciprocal. The sequencer's step and select registers and the pivot broadcast are copied once per lane in the RTL, because each drives hundreds of loads; synthesis keeps the copies. Operand selection from the register file is registered before the multipliers. The order of the k terms of every accumulation is that of the Arithmetic section.

Output buffer
~~~~~~~~~~~~~

The output buffer holds 32 estimates with their tags. A frame starts only when at least 16 entries are free, counting those reserved by bins whose estimates are still to come. With ``est_ready`` high the buffer never holds more than one bin.

Profile memories and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port A of each profile memory belongs to the loader and port B to the smoother. ``prof_ready`` is high in every second cycle, on one phase of a free-running bit, except during a core reset, the sweep after it and a memory test with its sweep, so returns are accepted on edges of one parity. A return accepted at edge E is read on port B at edge E+1 and written, with the bit mask selecting its half, at edge E+4. Port B therefore reads only on edges of one parity and writes only on the other, whatever the gaps between returns.

A return accepted at edge E+2 to the same cell and bin as the return accepted at E reads the word before E's write, so the smoother takes E's new value in place of the read data. A port-A read at edge E+4 of the word being written takes the new value from a bypass. The profile latency, the smallest lead from a return's acceptance to the loader's read of that word at which the bin uses the new power, is therefore 4 cycles, within the specification's 6. A noise figure accepted at edge E is in the noise register from edge E+1.

Memories
--------

================  ===================================  ==========================================  ==========================
instance          macro                                contents                                    address and word
================  ===================================  ==========================================  ==========================
``u_mid0..3``     RM_IHPSG13_1P_256x32_c2_bm_bist      midamble spectra, cells 2m and 2m+1          {cell bit, bin}, {Q, I}
``u_rx``          RM_IHPSG13_1P_256x32_c2_bm_bist      received spectrum of one slot               {bin, antenna}, {Q, I}
``u_prof0``       RM_IHPSG13_2P_256x32_c2_bm_bist      profile powers, cells 0 to 3                 {cell bit 1, bin}, {odd cell, even cell}
``u_prof1``       RM_IHPSG13_2P_256x32_c2_bm_bist      profile powers, cells 4 to 7                 {cell bit 1, bin}, {odd cell, even cell}
================  ===================================  ==========================================  ==========================

Every wrapper ties ``A_DLY``/``B_DLY`` to 1. In release 1.0 it ties the BIST inputs inactive, and in release 1.1 it brings them out as ports driven by ``memory_test`` (see Memory test unit). Every wrapper captures the read data in flip-flops at the macro's pins (``rdata`` is valid in the second cycle after the cycle in which the request is on the macro's inputs). Every macro input is driven directly by a flip-flop without an asynchronous reset, with no logic between them. Release 1.1 makes one exception: TEST and the BIST strobes take the synchronously asserted core reset (see Memory test unit). The read access is 5.1 to 5.4 ns at the slow corner, so no logic may follow the macro output ahead of the capture flip-flops.

The received-spectrum memory is free for the next slot once the builder has done its last read of the current slot (the read of bin 3 in frame 126). The midamble memories are written and read from APB only while the core is idle with the enable clear, and from release 1.1 with TEST clear.

Clocking and reset
------------------

=========  =======  ===========================  =============================
clock      port     period                       domain
=========  =======  ===========================  =============================
``clk``    clk      7.512 ns (func), 50 ns       everything but the APB side
``pclk``   pclk     20 ns (func), 50 ns          APB side of ``apb_regs``
=========  =======  ===========================  =============================

The two clocks are asynchronous. The only crossings are the request/acknowledge bridge of ``apb_regs`` and single-bit status synchronizers.

Resets
~~~~~~

=================  =======  ===================================================  ============================================
reset              clock    source                                               assertion and release
=================  =======  ===================================================  ============================================
``core_rst_n``     clk      ``rst_n``                                            both through two flip-flops (synchronous)
``cbridge_rst_n``  clk      ``rst_n`` and ``pbridge_rst_n``                      both through two flip-flops (synchronous)
``prst_n``         pclk     ``presetn``                                          asynchronous assertion, two-stage release
``pbridge_rst_n``  pclk     ``presetn`` and ``rst_n``                            asynchronous assertion, two-stage release
=================  =======  ===================================================  ============================================

The core reset is asserted synchronously, at the second rising edge of clk after ``rst_n`` falls, and released at the second after it rises. This keeps every macro input flip-flop out of an asynchronous event: the control logic that feeds those flip-flops changes only after a clock edge, so a write already on a macro's inputs completes with consistent address and data, and the next edge puts the macro idle. ``rst_n`` must therefore be held low for at least three clk cycles with clk running. The pclk domain has no macro, so its resets assert asynchronously. In ``test_mode`` every synchronized reset is taken from its pin.

The clk side takes the APB reset through the pclk-side bridge reset, which stays low for at least one pclk period after a pulse of any length on either pin, so even a ``presetn`` pulse shorter than two clk cycles clears the core's toggles. Each side of the bridge is reset by the combination of both resets, so a reset of either domain clears the request and acknowledge flip-flops of both sides and no request survives to be performed later. The held address, data and direction have no reset.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``clock_gate`` (``sg13g2_slgcp_1``) whose test input is ``scan_en``, so in shift mode every flip-flop sees every edge. A flip-flop has at most one gate in its clock path. A unit gate serves only the unit's flip-flops that have no group gate of their own, and no gated clock drives another gate. Every gate of the clk domain is also open while ``core_rst_n`` is low, so during a core reset each flip-flop sees the edges that it sees ungated, and the flip-flops without reset that drive macro inputs load their inactive values. The enables in the tables below are therefore ORed with ``!core_rst_n``. Each enable comes from a flip-flop, or from a few gates on flip-flops, because its setup is checked at the gate's own clock pin, earlier than at the flip-flops it serves.

Unit enables
^^^^^^^^^^^^

Slot control derives the enables of the builder, the loader, the normalizer and the output stage from the frame timer, each as a flip-flop of its own. An enable that is high in a cycle lets the unit's clock through at the edge that ends that cycle. Offsets are cycles of the frame timer, offset 0 being the cycle in which ``frame_start`` is high (see Offsets).

==============  =====================  =================  =========  ===========  ======================================================
unit            enable                 frames             high from  high until   work of the unit in the frame
==============  =====================  =================  =========  ===========  ======================================================
builder         ``builder_enable``     prefix frames      0          214          run triggered at 46, 32 and 18, last window-sum write 165 cycles later
builder         ``builder_enable``     bin frames 0-126   68         186          run triggered at 70, last window-sum write at 183
loader          ``loader_enable``      bin frames         0          19           ``frame_start`` sampled at 0, port-A reads at 1 and 2, last load written at 16
normalizer      ``normalizer_enable``  bin frames         0          37           ``frame_start`` sampled at 0, bank writes 22 to 34, ``solv_start`` at 35
output stage    ``output_enable``      bin frames         0          201          reservation at 0, estimates of the bin from the solver at 143 to 199
==============  =====================  =================  =========  ===========  ======================================================

In bin frames the builder's window opens two cycles before its run trigger and closes three cycles after its last write. The loader's closes three cycles after its last write, and the windows of the normalizer and the output stage two cycles after their last event. Windows that end after offset 169 run on into the next frame, and an opening restarts a window that is still running. Each unit works at fixed offsets from the start of its own frame, so a frame that waits for room in the output buffer stretches the gap between frames but moves no work out of its window. Bin frame 127 opens no builder window, because the builder has no run there. The output window of bin 127 continues into the prefix frames of a following slot. While no slot is in flight (profile sweep, midamble load, memory test and idle time) no frame starts, and every unit enable is low once the windows of the last frames have run out.

The output stage's gate is open while ``output_enable`` or ``valid_q`` is high. ``valid_q`` is high whenever the buffer holds an estimate, so estimates held back by a low ``est_ready`` leave as they would with an ungated unit, also after the last bin of a slot.

The builder's frame offset, frame flags and latched bin (19 flip-flops) stay on clk, because the run trigger is decoded from the offset while the rest of the builder is stopped.

Gates
^^^^^

=======================================  ====================================================  ==================================================================================================================  =====
gate                                     enable                                                flip-flops                                                                                                          bits
=======================================  ====================================================  ==================================================================================================================  =====
``u_builder.u_unit_gate``                ``builder_enable``                                    sequencer, memory requests, arrival pipes, product counter, operand select, products, terms, old sums, write stage  579
``u_normalizer.u_unit_gate``             ``normalizer_enable``                                 every flip-flop of the normalizer                                                                                   977
``u_loader.u_unit_gate``                 ``loader_enable``                                     frame offset, port-A strobes and address, bypass, feed, ``u_recip``, noise sample, noise product                    401
``u_loader.g_hold_gate[h].u_gate``       first (h = 0) or second (h = 1) port-A word arriving  ``hold_first``, ``hold_second``                                                                                     112
``u_loader.g_load[c].u_gate``            ``scaled_valid`` for cell c                           ``g_load[c].value``, 35 bits each                                                                                   280
``u_output.u_unit_gate``                 ``output_enable`` or ``valid_q``                      ``write_pointer_q``, ``read_next_q``, ``held_q``, ``committed_q``, ``room_q``                                       23
``u_smoother.u_phase_gate``              ``phase_q``                                           return capture, noise terms, ``update_valid_q``, ``update_pick_q``                                                  72
``u_smoother.u_noise_gate``              noise return applied                                  ``noise_q``                                                                                                         16
``u_smoother.u_update_gate``             power return captured                                 ``update_cell_q``, ``update_bin_q``, ``update_mask_q``, ``update_select_q``, ``update_high_q``, ``update_low_q``    48
``u_smoother.g_word[p].u_gate``          sweep, or port-B write to memory p                    ``word_q``, ``upper_q``, ``lower_q``, 18 bits each                                                                  36
``u_smoother.u_notice_gate``             port-B write                                          ``notice_mem_q``, ``notice_addr_q``, ``notice_word_q``, ``notice_upper_q``                                          26
``u_intake.u_beat_gate``                 ``ready_q``                                           ``beat_q``, ``beat_bin_q``                                                                                          71
``u_intake.u_port_gate``                 builder read or intake write                          ``mem_addr_q``, ``mem_wdata_q``                                                                                     40
``u_midamble.g_port[m].u_address_gate``  builder read, or APB access to memory m               ``addr_q``, 8 bits each                                                                                             32
``u_midamble.g_port[m].u_data_gate``     APB write to memory m                                 ``wdata_q``, 32 bits each                                                                                           128
``u_rx.u_capture_gate``                  ``read_q``                                            ``capture_q``                                                                                                       32
``u_midamble.u_mid0..3.u_capture_gate``   ``read_q``                                            ``capture_q``, 32 bits each                                                                                         128
``u_prof0..1.u_a_capture_gate``           ``a_read_q``                                          ``a_capture_q``, 32 bits each                                                                                       64
``u_prof0..1.u_b_capture_gate``           ``b_read_q``                                          ``b_capture_q``, 32 bits each                                                                                       64
``u_memory_test.u_unit_gate``            request, or state not idle                            every flip-flop of the memory test unit                                                                             30
``u_apb.u_slot_count_gate``              ``slot_done``                                         ``slot_count_q``                                                                                                    16
``u_builder.g_entry[e].u_gate``          write of window sum e                                 window sums                                                                                                         3,448
``u_builder.g_operand_gate[g].u_gate``   operand arrival                                       midamble and received-spectrum operands                                                                             320
``u_output.gen_entry[i].u_gate``         write of buffer entry i                               output buffer entries                                                                                               1,376
=======================================  ====================================================  ==================================================================================================================  =====

Each read-capture gate is enabled by a flip-flop at the wrapper (``read_q``, ``a_read_q``, ``b_read_q``) that registers the port's read strobe, MEN and REN or BIST_MEN and BIST_REN. Slot control holds 20 flip-flops for its enables (builder countdown, age of the latest bin frame, four enables). Bit counts are those of the synthesized netlist.

Equality with ungated clocks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No port or macro pin may differ from the ungated design in any cycle. Each gate keeps that in one of the following ways.

* Unit gates of the builder, loader and normalizer. Each window covers every edge at which the unit's control registers change in the frame, so a closed unit holds its valids, strobes and counters at the idle values that it would keep ungated. Its data registers hold stale values that are read only with a valid flag, and the flag is set only inside a later window after the data are loaded again. The loader and normalizer see only the starts of bin frames. The registers that a prefix frame's start would load are loaded again at the next bin frame's start before any use, and the frozen offsets (20 and 38) match no offset that the units decode. The normalizer's ``rf_wr_index``, ``rf_wr_data`` and ``rf_wr_bank`` stay frozen between bank writes, and the solver samples them only with ``rf_wr_en``. The loader's port-A strobes and address change only at edges inside its window.
* Output stage. Its pointers and counts change only on a reservation, a solver estimate (kept or dropped) or a pop. Reservations and solver estimates fall inside the window, and a pop needs ``valid_q``. In every cycle in which the gate is closed the ungated unit would load the values it holds.
* Gates that keep the load enable in the data path (``g_word``, ``u_port_gate``, ``u_address_gate``, ``u_data_gate``). These flip-flops drive macro inputs. The gate is open in every cycle in which the load enable is high and the flip-flops load exactly the values of the ungated design. They also hold through a core reset, which opens the gate while the load enable is low.
* Gates that replace the load enable (``g_hold_gate``, ``g_load``, ``u_phase_gate``, ``u_noise_gate``, ``u_update_gate``, ``u_notice_gate``, ``u_beat_gate``, ``u_slot_count_gate``, ``u_unit_gate`` of the memory test unit, and the window-sum, operand and output-buffer gates). The gate is open in exactly the cycles of the load enable, and during a core reset. Flip-flops with a reset are held by it then. Those without a reset load a value during the reset that is overwritten before it is read: held words before the feed, loads before the normalizer's diagonal fetch of the same bin frame, captured returns before their valid flag, the beat before its write, window sums by the first pass of the next slot, and buffer entries before the read pointer reaches them. The memory test unit holds every flip-flop in its idle state without a request, because its strobes fall in the cycle after they are set.
* Read captures. A macro output changes only at an edge at which its port reads (MEN and REN, or BIST_MEN and BIST_REN while BIST_EN is high), so a capture clocked in the cycle after each read strobe holds the same word as one clocked at every edge, for functional and memory test reads alike.

Ungated groups
^^^^^^^^^^^^^^

=======================================================  ====  ==============================================================================================
flip-flops                                               bits  reason
=======================================================  ====  ==============================================================================================
``u_output``: ``port_q``, ``valid_q``                    44    drive the ``est_`` ports and load in every cycle
``u_apb``, clk side                                      94    request, acknowledge and status flip-flops of the crossing, held request and response, control
``u_apb``, pclk side                                     85    pclk domain and crossing
``u_smoother``: port-B strobes and addresses             22    strobes load every cycle, addresses on every ``phase_q`` edge
``u_smoother``: phase, ready, sweep, write notice valid  13    load every cycle, ``prof_ready`` among them
``u_builder``: frame offset and flags                    19    count to the run trigger while the builder is stopped
``u_slot``                                               57    frame timer, sequence and the unit enables
``u_midamble``: strobes and APB read select              18    load every cycle
``u_intake``: framing, ready and strobes                 16    load every cycle, ``rx_ready`` among them
read-strobe copies in the wrappers                       9     load every cycle
=======================================================  ====  ==============================================================================================

Solver clock gates
~~~~~~~~~~~~~~~~~~

The solver stops the clock of every register group that holds its value in most cycles. A group with a load enable of its own is gated by that enable. The lane and reciprocal pipelines are gated stage by stage, each stage on the valid op of the stage before it. The sequencer, which changes in every cycle of a bin, is gated by the solver window. Every enable is ORed with the asserted core reset (the solver's ``rst_n``, which is ``core_rst_n``), so that every gate is open while the reset is asserted, and every gate has ``scan_en`` on its test input. No register has more than one gate in its clock path. ``mac_lane`` takes the ungated ``clk`` and gates its own stages, and ``recip_unit``, which has no gate inside, takes the gated clock of ``u_recip_gate``.

Solver window
^^^^^^^^^^^^^

The solver's unit enable is derived inside the solver from ``solv_start``::

    unit_enable = solv_start || window_open || !rst_n

``window_open`` is a flip-flop on the ungated clock. It is set by ``solv_start`` and cleared at the edge at which ``control_step`` returns from T-1 (169) to 0, because it registers the decode ``control_step != 0 && control_step != T-1`` one cycle ahead. The window is therefore open for exactly T cycles, from the cycle of ``solv_start``, whose edge loads the step counters, through step 169, whose edge returns them to 0.

=======  =================================================  =================================================================
unit     opens                                              closes
=======  =================================================  =================================================================
solver   offset ``NORM_DONE`` (35) of bin frame k, in the   after offset ``NORM_DONE`` + T - 1 (204) counted from offset 0 of
         cycle of ``solv_start``, 0 cycles before the       bin frame k, which is offset 34 of frame k+1 when that frame
         first load                                         follows at once, 0 cycles after the last load
=======  =================================================  =================================================================

The lanes drain inside the window. The last op of the schedule is at step 155 in lane 0 and 154 in lane 1, its finished sum is in ``acc_valid`` at step 162, and the last estimate (cell 0, antenna 1) is in ``sol_valid`` at step 164. After that only the step counters change. In a slot the windows of bin frames 0 to 127 join into one, from offset 35 of bin frame 0 to T cycles after the start of bin 127. The solver is stopped from then until bin 0 of the next slot starts, which covers the prefix frames, the profile sweep, midamble loads and every wait for a slot. It is also stopped in the gaps that backpressure adds between bin frames, from T cycles after one ``solv_start`` to the next.

Gates
^^^^^

Instances are under ``u_solver``, and lane gates are repeated for each lane n. The reset term is left out of the enables below.

======================================  ================================================  =================================================================  ===========
gate                                    enable                                            registers                                                          flip-flops
======================================  ================================================  =================================================================  ===========
``u_control_gate``                      ``unit_enable``                                   ``control_step``, ``output_select``, ``sol_valid``,                18
                                                                                          ``start_delayed``, ``recip_column``
``g_lane[n].u_step_gate``               ``unit_enable``                                   ``step``, ``op``, ``issue``                                        40 a lane
``u_tag_gate``                          ``solv_start``                                    ``bin_held``, ``count_held``                                       11
``u_output_gate``                       ``output_select[4]``                              ``sol_data``, ``sol_cell``, ``sol_ant``, ``sol_bin``,              47
                                                                                          ``sol_count``
``u_recip_gate``                        ``pivot_request``, ``recip_pending`` or           every register of ``u_recip``                                      167
                                        ``recip_valid``
``g_lane[n].u_operand_gate``            ``op_valid`` (``op[30]``)                         ``a_operand``, ``b_operand``, ``scale``, ``shift``, ``kind``,      96 a lane
                                                                                          ``flags``, ``tag``
``g_lane[n].u_lane.u_products_gate``    ``issue``                                         stage 1: ``product_rr``, ``product_ii``, ``product_ri``,           160 a lane
                                                                                          ``product_ir``, ``scale_1``, ``shift_1`` and the op fields
                                                                                          ``kind_1``, ``first_1``, ``last_1``, ``slot_1``, ``tag_1``
``g_lane[n].u_lane.u_sums_gate``        ``valid_1``                                       stage 2: ``value_real_2``, ``value_imag_2``, ``scale_2`` and the   88 a lane
                                                                                          op fields of stage 2
``g_lane[n].u_lane.u_scaling_gate``     ``valid_2``                                       stage 3: ``delta_real_3``, ``delta_imag_3`` and the op fields of    54 a lane
                                                                                          stage 3
``g_lane[n].u_lane.g_acc[s].u_gate``    ``accumulate && slot_3 == s``                     ``g_acc[s].acc_real``, ``g_acc[s].acc_imag``                       48 a slot
``g_lane[n].u_lane.u_result_gate``      ``finished``                                      ``acc_tag``, ``final_slot``, ``pivot_data``                        24 a lane
``g_entry[e].u_input_gate``             ``input_write``, unchanged                        ``input_value`` of entry e, written by the normalizer              1,536 in all
``g_entry[e].u_working_gate``           ``working_write``, unchanged                      ``working_value`` of entry e                                       1,536 in all
``g_ym[c].u_gate``                      ``recip_valid && recip_column == c``, unchanged   ``stored_mantissa``, ``stored_shift`` of column c                  20 a column
======================================  ================================================  =================================================================  ===========

In ``mac_lane``, ``accumulate`` is ``valid_3 && kind_3 != SCALING`` and ``finished`` is ``accumulate && last_3``, the next value of ``acc_valid``. In the solver, ``pivot_request`` is ``start_delayed`` or, in any lane, ``acc_valid`` with a diagonal tag (``acc_tag[6:5]`` = 1), and ``recip_pending`` holds it for the three cycles after. The 20 new gates serve 1,359 flip-flops, and the three register files keep their 112 gates with the reset term added. The input bank's enable comes from the normalizer alone and is independent of the solver window, because the normalizer writes bin 0 of a slot before the window opens.

Every enable is the output of a flip-flop or a few gates from flip-flops. ``solv_start`` comes from the normalizer's flip-flop, ``window_open``, ``op_valid``, ``issue``, ``valid_1``, ``valid_2`` and ``output_select[4]`` are flip-flops, and the accumulator, result and reciprocal enables are ANDs and ORs of stage flags. The only decode of a step counter, ``window_open``, is registered a cycle ahead. No gate adds logic to a data path, and the accumulator slots and the estimate registers lose the feedback multiplexer that held them.

Twelve flip-flops stay on the ungated clock: ``window_open`` and ``recip_pending``, which make enables, and ``valid_1``, ``valid_2``, ``valid_3`` and ``acc_valid`` of each lane, which must load their 0 after every op and are too few for a gate of their own.

Why the gated registers match
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Unit gates. Outside the window every register behind ``u_control_gate`` and ``u_step_gate`` holds its reset value, and that is also the value it would load there: with ``solv_start`` low and the step counters at 0, ``op`` loads 0, ``issue`` and ``sol_valid`` copy 0, ``output_select`` loads 0 and ``start_delayed`` copies ``solv_start``. ``recip_column`` changes only with ``solv_start`` and ``recip_valid``, and every reciprocal of a bin returns inside its window. Each of these registers has an asynchronous reset, so they hold these values from the reset on.

Bin tags and estimate registers. The enable is the group's own load enable, so the registers hold the same values in every cycle. This matters for the estimate registers in particular, because ``est_data`` shows them while the output port register is empty.

Lane stages. A stage loads only in the cycle in which the stage before it holds a valid op, so every valid op finds in each stage the values it would find ungated, and between ops a stage keeps its last op instead of loading the bubble. Nothing reads a stage without a valid op in it. Results leave only with ``scale_valid`` or ``acc_valid``, a finished pivot only with ``acc_valid``, and an op reads a lane's own stage 2 (``scale_next``) or stage 3 (``scale_data``) only when that stage holds the scaling that the op names, 3 or 4 steps earlier in the schedule. An op reads its lane's accumulator only 5 steps after the op that finished that sum, so ``acc_tag``, ``final_slot`` and ``pivot_data`` need to load only with ``finished``. The operand registers load in the cycle in which ``op_valid`` is high, from the working bank, the reciprocal store and the lane's own results, which are exact then. ``shift`` and ``scale`` may hold the values of an earlier bin for an op that does not use them, as they may ungated.

Accumulator slots. The enable is the slot's own load condition, so the slots hold the same sums. While the reset is asserted the open gate loads the accumulators instead of holding them. No one reads those values, because every sum starts from its first term's ``init``, which the schedule sets for each slot before any other term of the bin, and the accumulators hold arbitrary values after power-up in the same way.

Reciprocal. The reciprocal's pipeline carries a pivot from ``in_valid`` (``pivot_valid``) to ``out_valid`` four cycles later, and its data stages and output registers are read only with ``out_valid``, by the store's gates and by an op with the pivot flag, which the schedule issues in the cycle of ``recip_valid``. The gate is open in the cycle of every pivot and in the four cycles after it, the last one for ``valid_pipe`` to shift its 1 out. ``pivot_request`` includes every cycle of ``pivot_valid``: a lane's term of ``pivot_valid`` needs ``acc_valid`` and a diagonal tag, and the tag is ``acc_tag`` in that cycle, because no scaling op writes a diagonal. While the gate is closed, ``valid_pipe`` holds zeros, which is what it would load.

Register files. The input bank, the working bank and the reciprocal store keep their enables, so they match in every cycle outside a reset. While the reset is asserted their gates are open, and they load the normalizer's write data, the solver's result data and the reset output of the reciprocal. No one reads them before they are written again: the normalizer writes all 52 input entries of bin 0 before the first ``solv_start`` after the reset, which copies all of them into the working bank, and the reciprocal of each column is stored before any op of the bin scales by it.

Test
----

Every flip-flop is a scan flip-flop, swapped in after the floorplan and stitched by location after a first global placement into eight chains: chains 0 to 6 on clk, chain 7 on pclk. No chain crosses a domain, and no chain ends on the first stage of a synchronizer. In the shift mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 20 MHz. The scan ports exist in the RTL, with ``scan_out`` tied low until stitching. The flip-flops that release 1.1 adds are scan flip-flops too, and the ECO puts each on the nearest clk chain (see ECO of releases 1.1 and 1.2).

Memory test unit (releases 1.1 and 1.2)
---------------------------------------

``memory_test`` gives APB access to every word of the nine memory ports through the macros' own BIST inputs, so that a march test reaches all seven memories and no functional path gains a multiplexer. What software sees is given in the interface description (Memory test). Release 1.0 has no such unit, and its wrappers tie the BIST inputs inactive.

Register access
~~~~~~~~~~~~~~~

The core side of ``apb_regs`` decodes MEMTEST (index 4) and MEMTEST_DATA (indices 0x100 to 0x1FF, so paddr 0x400 to 0x7FC) and hands either to ``memory_test`` as a request held for as long as the bridge stays in its execute state. ``memory_test`` answers with ``done``, ``error`` and the read data, which the bridge loads into its response as it loads any register's, and acknowledges on the next edge. ``memory_test`` takes the request in its idle state and does one of four things:

==========================================  ===========================================================================
request                                     action
==========================================  ===========================================================================
refused (see the interface)                 answers with ``error`` at the next edge, and changes nothing
MEMTEST read, or write leaving TEST as is   answers at the next edge; a write loads PORT
MEMTEST write that changes TEST             raises ``hold`` at once, and six edges later loads TEST and PORT and answers
MEMTEST_DATA read or write                  puts the access on the selected port's BIST inputs for one cycle; the bridge takes the answer two edges after the macro samples it
==========================================  ===========================================================================

TEST is allowed to rise under the same condition as a midamble access (no slot open, profile sweep ended, ENABLE clear), judged at the edge at which ``memory_test`` takes the request. While TEST is 1, the bridge refuses a CTRL write with bit 0 set and every midamble access. No slot can be open during a test, because none starts without ENABLE.

BIST connections
~~~~~~~~~~~~~~~~

Both wrappers bring the BIST inputs out as ports. ``memory_test`` drives TEST and the strobes from its own flip-flops, and passes the direction, address and data through from the bridge's request flip-flops, with nothing between a flip-flop and the pins but buffers and, for BIST_REN, one inverter.

================================================================  ===============================================================
macro pins                                                        driven by
================================================================  ===============================================================
``A_BIST_EN``, ``B_BIST_EN``                                      TEST, on all nine ports
``A_BIST_MEN``, ``B_BIST_MEN``                                    one strobe flip-flop per port, high only for the selected port
``A_BIST_WEN``, ``A_BIST_REN``, ``B_BIST_WEN``, ``B_BIST_REN``    the bridge's request direction and its inverse, on every port
``A_BIST_ADDR``, ``B_BIST_ADDR``                                  the bridge's request address bits 7 to 0 (the word index), on
                                                                  every port
``A_BIST_DIN``, ``B_BIST_DIN``                                    the bridge's request data, on every port
``A_BIST_BM``, ``B_BIST_BM``                                      tied high, so a test write writes all 32 bits
``A_BIST_CLK``, ``B_BIST_CLK``                                    the clock net of the port's own functional clock pin
================================================================  ===============================================================

The bridge loads its request address, data and direction at the edge at which the core starts the request and holds them until the acknowledge, so they are on the BIST pins a cycle before the strobe and stay there through the access. The macros read them only while BIST_MEN is active, so they may follow every other request as well. Release 1.1 copied them into flip-flops of its own, shared by every port, at the edge at which ``memory_test`` took the request. Release 1.2 drops those 42 flip-flops and their load enables, because each of their nets had to reach seven memories from one place anyway, and the bridge's flip-flops are as stable over the access.

Each BIST clock pin is on the same net as its port's functional clock pin. The test therefore runs on clk with the functional insertion delay, the macro's clock select cannot glitch when BIST_EN switches it, and the Liberty arcs from the functional clock pin cover the read data in a test as in function. No new clock, clock tree or clock exception is needed.

A test read is taken from the capture flip-flops that every port already has at its pins, one cycle after the read. The read access (5.1 to 5.4 ns at the slow corner) leaves no room for a multiplexer ahead of those flip-flops. The strobe is on the macro's inputs in the cycle after ``memory_test`` takes the request, the macro samples it at the next edge, the capture flip-flops take the word at the edge after, and the read word passes to the bridge's response register at the edge after that. The bridge therefore moves from its execute state to its acknowledge state in four edges for a test read or write, against five for a midamble read.

The read word is merged along the memories rather than selected in one place. Each wrapper gates its capture flip-flops with its port's select (``select_q`` of ``memory_test``, one bit per port, set for a test read only) and ORs them into a 32-bit word that it takes from the wrapper before it and hands to the next, in floorplan order: ``u_rx`` (north-west corner), ``u_mid0`` to ``u_mid3`` (south edge, west to east) and ``u_prof0`` (east, pins facing south), and from ``u_prof0`` to the bridge. ``u_prof1``, whose pins face north, starts a second word, which joins the first at ``u_prof0`` and so passes the pair's west end once. Each wrapper keeps its merged word as a net (a ``keep`` attribute), so that synthesis builds one stage beside each memory and not one tree of all 288 bits. The path has no register, so the access keeps the cycle counts above. Release 1.1 gathered the 288 bits to one nine-way AND-OR, which the ECO placed between ``u_mid2`` and ``u_prof0``.

Changing TEST
~~~~~~~~~~~~~

The BIST_EN pins have no setup or hold check in the macros' Liberty, yet each switches every input and the clock select of its port. TEST therefore changes only at an edge with no strobe of any port, functional or BIST, on the pins in the cycle before it nor in the cycle after it. The wrappers hold both cycles as a bench assertion, one per port, which ``test=memory_test`` exercises.

A MEMTEST write that changes TEST raises ``hold`` at the edge H at which ``memory_test`` takes it. ``hold`` takes ``rx_ready`` and ``prof_ready`` low from edge H+1, so the last beat and the last return can be accepted at H+1. The last strobes they cause are the intake's second word write, sampled by ``u_rx`` at H+4, and the smoother's port-B write of the return, sampled at H+5. TEST changes at H+6, so no strobe is on the pins in the cycle before the change nor in the cycle after it. The same wait comes before TEST falls, although no functional strobe can occur during a test. ``hold`` follows TEST after the change, so the stream ports stay held through the test and are given back at the edge at which TEST falls.

At the edge at which TEST falls, the smoother clears its sweep-done flag and the intake returns to discarding up to the next ``rx_last``. The sweep starts at the next edge, and its first write is on the pins two cycles after the change. A test starts only after a finished sweep, whose address has wrapped to 0, so the restart needs no address reset. The noise register is left as it is.

A core reset clears TEST and the BIST strobe flip-flops, which therefore take the core reset although they drive macro pins. The core reset is asserted on a clk edge (see Resets), so it clears them just after an edge as a clocked change would. A core reset during a test can come in the cycle after a BIST strobe, which the macro samples at the same edge, and the minimum delay below keeps the fall of TEST out of that sample. No functional strobe is on the pins during a test.

Each BIST_EN pin has a data check in the constraints (``constraints/memory_test.sdc``) against the rising edge at the clock pin of its own port, with the largest setup and hold of the macro's strobe pins at the corner of the loaded Liberty (timing notes, Memory test enable). A change of TEST must settle that setup ahead of the macro's next edge, which samples no strobe, so the switch is complete a whole cycle before the first edge that can sample a strobe through the new selection. It must also come after the macro's own arrival of the launching edge plus the strobe hold, because that edge can sample a strobe through the old selection (the last BIST access before a core reset). The check follows each macro's clock arrival at every corner. Release 1.1 bounded the same paths by a maximum delay of one period and a minimum delay of 1.0 ns from the launching edge, whose minimum was met at the slow corner only by the register tree's lead of about 1.3 ns over the memory clock branch. The timers follow no clear arc by default, so the path from the core reset through the clear of TEST is timed by neither form. From release 2.0.1 an own check times it with clear arcs followed at the slow and fast corners (timing notes, Memory test enable), against the same data checks.

Every other new path is an ordinary clk path timed at 7.512 ns in ``func``, with no multicycle path. The bridge's address, data and direction flip-flops reach seven macros spread over the die, so their nets are the longest of the unit, and they have the whole cycle less the macro's setup. The read word's path crosses the die once, from ``u_rx`` to the bridge, through one stage of gates at each memory.

Floorplan
---------

The outline is a rectangle of 3:2, width to height, sized for 53% utilization of standard cells and macros over the core. The macros cover 439,976 um2 (five single-port macros of 416.64 by 118.78 um and two two-port macros of 702.83 by 136.97 um). The core size follows from the first synthesis; the derivation and the figure are given in the flow's floorplan report and in the run records.

================  ====================================================  ===============================
macro             place                                                 pins face
================  ====================================================  ===============================
``u_mid0..3``     one row along the south core edge, west to east       north
``u_rx``          north-west corner                                     south
``u_prof1``       over ``u_prof0``, against the east core edge,         north
                  centred on its height
``u_prof0``       under ``u_prof1``                                     south
================  ====================================================  ===============================

The west edge carries the ``rx_`` pins below ``u_rx``. The east edge carries the ``est_`` pins above the profile pair and the ``prof_`` pins below it. The north edge between ``u_rx`` and the east corner carries APB, clock, reset and test pins. The intake sits under ``u_rx``, the builder above the midamble row toward the west, the solver in the centre, the loader and smoother beside the profile pair, and the output stage at the east edge.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

``make unit-picture`` draws the final layout with every standard cell coloured by its unit and prints each unit's cells, area, extent and centroid. Cells that synthesis named only by number take the unit of the registers they feed. This section describes release 1.0's layout (run 8, whose picture is ``runs/units.png`` at commit 176b6d5), which releases 1.1 and 1.2 keep, and Layout of release 2.0 below describes the new one. In run 8 the builder fills the south-west between the midamble row and the core's middle, with the normalizer north of it and the intake against the west edge under ``u_rx``. The solver's reciprocal lies east of ``u_rx``. The working register file takes the centre, west of the profile pair, with lane 0 north-west of it and lane 1 north-east of it, above the pair. The loader, smoother, APB slave and slot control lie south of the pair, above ``u_mid3``. The output stage lies along the east edge in two parts, one north of the pair beside the ``est_`` pins and one south of it.

=================  ======  =========  ===============  ============
unit               cells   area um2   centroid um      region
=================  ======  =========  ===============  ============
lane 0             12,850  159,041    815, 1,172       north centre
lane 1             12,900  159,531    1,702, 1,180     north east
register file      7,466   239,025    1,244, 975       centre
builder            13,374  367,997    679, 461         south west
normalizer         7,031   123,201    569, 629         middle west
loader             5,962   97,602     1,638, 250       south east
output stage       3,013   108,581    2,074, 619       east edge, both sides of the pair
=================  ======  =========  ===============  ============

The profile pair stands against the east edge and blocks Metal1 to Metal4, so a net with pins north and south of it is routed round its west end. ``make macro-crossings`` counts such nets on the final DEF: a net crosses a macro when the macro cuts the box of its pins in two. On run 8 no net crosses a midamble memory or ``u_rx``, and 87 signal nets cross the pair, 81 of them round it and 6 over it on Metal5, with 4 more that detour near it. The longest is a select line of the output stage (``read_next_q[4]`` through a buf_16), 2,607 um of route for a half-perimeter of 1,306 um. The crossings come from the two units split by the pair: the output stage (1,298 cells north, 1,715 south), whose own nets make 27 of them, and the wrapper of ``u_prof1``, whose read data goes to capture flip-flops south of the pair (21 nets), although its pins face north. The lanes and the register file are not split: lane 0 lies wholly west of the pair, and lane 1 has 656 of its 12,900 cells south of it.

Every clock gate with registers on both sides of the pair gets a copy on the far side before the tree is built (``flow/gate_clones.tcl``), so that no gated clock crosses the pair. Run 7, the first layout after the APB fix, had no such copies: each output buffer entry had 23 registers south of the pair and 20 north of it, its gated clock was routed 4.3 mm round the pair, and the latest register stood at 2.99 ns against the cap of 2.7 ns. On run 8 the copies serve 850 registers behind 68 gates.

The next layout would keep the output stage north of the pair. The router closes a placement region to every cell outside it, so a region that held only the output stage's registers and gates (the select logic carries synthesis numbers, not the unit's name) pushed the other units out of the north-east corner, drew 2,615 nets across the region's edge and overflowed global routing (trials t2 and t3 in the run records). The fix is to synthesize the output stage with its hierarchy kept, so that its select logic can join its region, and to size the region for the whole unit. Moving the pair 60 um west of the east edge would open a channel of vertical tracks between its two sides as well, at the cost of the east edge's rows beside it. The capture flip-flops of ``u_prof1`` would get a guide at its north face, because the read leaves about 1.2 ns after the 5.4 ns access while the captured word has a whole cycle to reach the loader or the smoother.

Layout of release 2.0
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 places and routes the block anew from its own synthesis. The core, die, pins and macro places stay those of release 1.2, so the chip takes its abstract without change: the floorplan holds the core at 2,191.68 by 1,462.86 um, where the cell area alone would give 2,192.16 by 1,462.86 um at 53% utilization, and ``scripts/abstract_check.py`` compares the LEF that ``make views`` writes with release 1.2's outline, pins, pin order, layers and directions (``scripts/abstract_reference.txt``), antenna figures aside.

Before the first global placement, ``flow/place_guides.tcl`` sets inclusive placement regions, which hold their members and leave the room open to other cells, and ``flow/clear_guides.tcl`` removes them after the last. Each memory's read-capture flip-flops stand in a strip in front of its pin face, at half density, because the read leaves about 1.2 ns of the cycle after the 5.4 ns access while the captured word has a whole cycle to reach its loads; for ``u_prof1`` that is its north face. The output stage, found by name with the unnamed logic that serves it alone, stands north of the profile pair against the east edge beside the ``est_`` pins, in a region sized for the whole unit at 55% density. An exclusive region had closed the north-east corner to every other cell in trial t3 and overflowed global routing.

``flow/gate_clones.tcl`` moves every clock gate to the middle of the flip-flops that it serves, before the tree is built. A gate whose flip-flops lie on opposite sides of a memory, or of memories standing within two halos of one another, gets a copy that takes the smaller side, and a group whose flip-flops spread over more than 1,000 um (width plus height) is halved at its median across its longer side until each part is within that span or has fewer than 16 flip-flops. Each copy has the same clock, enable and test inputs as its gate. The register file's entries spread over about a millimetre, because every bit feeds operand selects all over the solver, and one gate in their middle built a gated tree of 0.44 ns on one stage and put flip-flops at 2.758 ns (trial g2). A span of 1,000 um took the latest flip-flop to 2.531 ns with 253 copies, against 2.632 ns and 2.505 ns for 400 and 700 um, which cost 3.2 and 1.4 mW more in clock power (trials g3 to g5).

After the tree is built, ``flow/cts.tcl`` gives every tree buffer that drives flip-flop clock pins alone the smallest buffer whose flip-flops still see a slew of at most 0.10 ns at the slow corner on placement wires and arrive within the spread of the tree as built, because the tree builder sizes the leaves for its own balance and about one leaf in eight comes out larger than its load needs. The memory branch takes ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``: its chains see every edge and drive a few memory clock pins, and the smaller buffer saves about 0.4 mW for about 0.1 ns of the memories' lead. Every gate enable is timed at the gate's own clock pin, which the tree reaches earlier than the flip-flops behind it, and ``make gate-enables`` reports the worst of them on the routed layout.

The unit placement of release 2.0 is that of ``runs/units.png``. The output stage lies wholly north of the pair (2,882 cells, none south of it), and the loader, smoother, slot control and memory test unit south-east, as planned. The lanes have changed sides: lane 0 lies north of the pair and lane 1 north-west, with the register file in the centre. ``make macro-crossings`` counts 102 nets that cross the pair, 98 of them round its west end and 3 over it on Metal5, against 87 in run 8. Nearly all are ``u_prof1``'s captured words on their way from its north face to the loader, the smoother and the APB slave south of the pair, which the guide accepts, since the captured word has a whole cycle; the longest is 2,090 um for a half-perimeter of 698 um.

Release 2.0.1 keeps this layout's scripts with one addition. After the repair of the built tree, ``flow/reset_clear.tcl`` gives TEST and the nine BIST strobe flip-flops copies of the core reset synchronizer's test-mode multiplexer, eight clears at most on each, placed among them and fed by the synchronizer's last flip-flop directly. The multiplexer drives the whole reset tree, which from release 2.0 also feeds every clock gate enable, and on the first layout of release 2.0.1 it stood about 1,000 um from the synchronizer, with the clears of these flip-flops behind 22 buffers in all, where the core reset's path through them to the BIST pins missed its data check by 3 ns. Repair does not see that path, since the timers follow no clear arc, so the copies and their nets are kept from later repair. The block's other flip-flops keep the reset tree as repaired.

Signals route on Metal1 to Metal5. The grid uses horizontal Metal5 and vertical TopMetal1 stripes, and its Metal5 stripes cross the macros' Metal4 supply pins. TopMetal2 is left to the chip. The block's supply pins are its TopMetal1 stripes, 75.6 um apart. Static IR drop is analysed with feed points where the chip's horizontal TopMetal2 stripes would cross them: one stripe of each net every 151.2 um, VDD 13.6 um above the die's south edge and VSS half a pitch above it. ``scripts/ir_feed_points.py`` writes these points for the layout's outline. The limit is 3% of the supply on each net, and the chip's own drop comes on top of it.

ECO of releases 1.1 and 1.2
---------------------------

Releases 1.1 and 1.2 are built as ECOs on the routed layout of release 1.0, because the chip floorplan already holds the 1.0 abstract. The outline, the pins and their order, and the macro places stay exactly as released, and release 1.0 stays buildable as it is.

The RTL and testbench of release 1.0 (``rtl/``, ``tb/``) are not changed and are held by the lock. Every RTL and testbench change of releases 1.1 and 1.2 is in one patch, ``eco/memory_test.patch``, which make applies to a copy of both folders. Make then builds the ECO in these stages, with a database after each stage that changes the layout:

1. The final database of release 1.0 is rebuilt from the frozen sources.
2. The patched copy is synthesized with the synthesis script and constraints of release 1.0 (``make eco-synth``).
3. The registers, macro pins and ports whose logic differs are found by evaluating both synthesized netlists on the same random values at every register output, port and macro output, 131,072 vectors in blocks of different densities of ones, so that decodes of a whole address or state are reached. Synthesis restructures logic across the whole block when one module changes, so the netlists cannot be compared gate by gate. The fan-in cone of each changed or new endpoint is taken from the patched netlist, reusing any logic of the released layout that computes the same function of the same registers, and makes up the patch (``flow/eco_patch.py``, ``build/eco1/reports/patch.txt``). Where a released net, driven by the patched logic of one of its fan-in nets instead, would give two changed endpoints or more their new function at once and change no other endpoint on the vectors, the patch drives that net's released loads anew and keeps the released logic behind it: a bank of registers whose load enable changes keeps its multiplexer gates and the enable's buffer tree, and only the enable is made anew (six such nets for release 1.2's RTL, mending 86 endpoints of the bridge, among them the 32 bits of its read data register and 43 of its 44 hold registers, for 176 cells fewer). Logic of the released layout is taken for a cone only where a hash of its gates and inputs is equal, and never from behind a net driven anew; in that hash, the inputs of a gate may change places only where the gate's function allows it (the inputs of nand2 or nor3, the pins of one and-term of a21oi), never at a gate with an inverted input such as nand2b. A difference that the vectors missed would leave the layout unlike the patched netlist, which the sign-off's equivalence check of the final layout against that netlist would show. Before the patched database is routed, ``flow/eco_patch_check.py`` simulates its netlist against the patched RTL's synthesized netlist on the same vectors, at every input of a register, clock gate or macro and every output port but the scan outputs, and a difference stops the flow (``build/eco1/reports/patch_check.txt``); ``make test-eco-patch-check`` shows it failing on two spoiled copies of that netlist. Random vectors prove nothing: the sign-off's equivalence check stays the proof, and this check finds a wrong patch in seconds instead of after the route.
4. In the routed database of release 1.0 the filler cells are removed, the patch's cells are inserted, each changed register's data pin and each BIST pin takes its new logic in place of the tie cell that held it, and the released logic left without loads is removed (``flow/eco_patch.tcl``). The BIST clock pins join their port's functional clock net. The bit-mask pins, tied low in release 1.0, keep their tie cells, which are replaced in place by tie-high cells of the same size under the same names. Each new cell is placed where its wires go: at the median of the drivers of the nets that it reads and of the loads of the nets that it drives, with the released pins fixed and the new cells refined over 30 rounds. A driven net of more than twelve loads counts as its loads' median, once for every eight loads, and a read net of more than twelve loads not at all, so that a shared control signal does not pull the logic that it reaches into one place, and a register whose output fans out widely goes to its loads. Release 1.1 placed each new cell at the mean of all its pins, which gathered the unit into one cluster between ``u_mid2`` and ``u_prof0``. The cells are legalized in free rows with every released cell locked. A released signal that new logic reads is taken from the nearest net of its buffer tree, and not from a port's own net: a port buffer whose released loads all leave stays for the new logic, and goes only if no new logic reads that port, and a port whose net would feed new logic and no released buffer, inverter or delay cell gets a new buffer beside its pin.
5. The released clock leaves are full to the library's fanout limit of eight, so the new flip-flops get leaf buffers of their own, one for each group of up to eight within 150 um of one another, each placed at the centre of its group and fed by a ``sg13g2_buf_8`` beside the driver of the nearest parent net of the ungated clk leaves that has room. The feed buffer hangs on that driver's own input net where the net has room, so that it takes the driver's place in the new leaf's path and the new flip-flops arrive with the parent's released leaves, and on the parent's net otherwise. The flip-flops stay beside the memories and logic that they serve, the parent's released wire hardly grows, and the feed buffer's own wire reaches the leaf buffer. Each new flip-flop takes its scan enable from the nearest net of the released scan enable tree that has ``scan_en``'s polarity and room under the fanout limit, and joins the clk scan chain of the nearest released flip-flop, right after it.
6. The nets that a new cell drives or that reach a BIST pin are buffered for the library's limits along their Steiner trees, on wires estimated from placement, before they are routed (``flow/eco_buffer.tcl``). Released cells and every other net are held, the buffers are ``sg13g2_buf_4`` or stronger, and they take the slew and capacitance margins of the repair and its slew limit of 0.75 ns. The changed nets are then routed incrementally, globally and in detail (``flow/eco_route.tcl``). The router may move other wires to make way, clock wires among them; a released clock net that comes out more than 20 um longer than before loses its wire and is routed again ahead of all other nets on Metal4 and Metal5 alone (``flow/clock_wires.tcl``), since a long detour of a clock leaf can break the clock slew limit, and a clock wire among the changed nets gains coupling as well as length. On the upper layers it leaves Metal2 and Metal3 to the changed nets. A net still that much longer after three rounds stays as routed and is named in the log. ``make eco-clock-wires`` lists every released clock net more than 20 um longer in the final layout than in release 1.0.
7. Timing is repaired on parasitics scaled as sign-off scales them, as release 1.0's ECO repairs, with every released cell locked and kept at its size, so that only buffers join released nets, and fill is inserted again (``flow/eco_repair.tcl``). Where the rerouting has taken a register's clock past 2.65 ns, 50 ps under the insertion cap, the last delay cells at the root of the register tree come out first, as in release 1.0's own ECO. The repair's own routing keeps the released clock wires as step 6 does.
8. The final reports and the GDS are written by the flow's own stages.

The ECO is signed off as its own level, ``charente_ce_eco1`` (configuration ``signoff/charente_ce_eco1.toml``), with limits equal to those of release 1.0 (``signoff/charente_ce_eco1.limits.toml``, locked). The function changes no figure of the 1.0 targets, and the ECO must hold every one of them on the changed layout. Its ``[frozen]`` table (``signoff/charente_ce_eco1.frozen.toml``, written by ``make eco-frozen`` from the patch's list of removed cells) starts from the final database of release 1.0 and keeps the ports, pins, pin order, outline and the placement of every released cell. Fill is removed and inserted again, the tie cells that held the BIST inputs go, and the released cells of the changed registers' old fan-in cones go once nothing reads them, so the table lists them under ``except``, the removed logic cell by cell. ``make eco`` fails when the committed table no longer follows the patch.

The patch's synthesized size is the number of cells that synthesis gives the patch: the new registers and the cells of the new and changed fan-in cones that the layout did not already hold, as ``flow/eco_patch.py`` counts them (``build/eco1/reports/patch.txt``). For release 1.1's RTL it was 72 registers and 923 cells, 995 in all, and the ECO's goal allows at most twice that number of added cells, 1,990 (``cells_added``), with no released cell moved (``cells_moved`` at 0). Release 1.2 keeps the goal of 1,990. Its RTL gives 30 registers and 736 cells, 766 in all, with the six released nets driven anew (912 cells with every changed endpoint's whole cone, and 910 before the fix of the hash of gates with an inverted input), and the whole patched RTL synthesizes to 76,392 cells, against 75,505 for release 1.0.

The ECO keeps the placement of release 1.0, so the output stage stays split by the profile pair in releases 1.1 and 1.2. Release 2.0, which places the block again, keeps the output stage north of the pair and guides ``u_prof1``'s capture flip-flops to its north face (Layout of release 2.0).
