==================  ==========  ======================================================
constant            LANES = 2   set by
==================  ==========  ======================================================
``T``               170         the solver's schedule
``F``               3           the builder's prefix passes (three a frame)
``SLOT_START``      4           slot control
``RX_READ_LAST``    169         the builder; the read of bin k+4, antenna 1, is on the macro's inputs in this cycle
``PROF_READ``       1           the loader; cells 0, 1, 4 and 5 at this offset, cells 2, 3, 6 and 7 one cycle later
``NOISE_SAMPLE``    1           the loader
``NORM_DONE``       35          the normalizer; bank writes at offsets 22 to 34
``EST_LAST``        165         the solver (164) and the output register (1)
==================  ==========  ======================================================

A read is counted in the cycle in which the request is on the macro's inputs, so the macro samples it at the end of that cycle. With these values the bin latency is 170 - 169 + 35 + 165 = 201 cycles for every bin and cell count, and the profile latency is 4 cycles. The figures were measured on the integrated RTL in the top-level testbench at two lanes.
