=================  ==========  ======================================================
constant           LANES = 2   source
=================  ==========  ======================================================
``T``              170         frame length, fixed by the solver's schedule
``F``              3           prefix frames
=================  ==========  ======================================================

The offsets are set when the units are integrated and are copied here from the RTL with the run that measured them.
