Layout runs
===========

Each run below was made with ``make`` from synthesis onwards on the RTL of the commit given, copied out of the repository (``git archive``) so that no half-edited file went in. Setup figures are the worst slack and total negative slack at the slow corner, and hold the worst slack at the fast corner, on the router's extraction of the routed design. Overflow counts the global route's tracks over the derated capacity of its gcell edges. No edge of any run had more demand than tracks. DRC is the router's count after detailed routing; on run 3 KLayout's main deck found none as well, and its extra decks did not finish. Area is that of the standard cells and macros, without fill.

=====  =======  =======  =========  ========  =======  ========  ======================  =====  ===========  ===========
run    RTL      flow     stage      WNS (ns)  TNS      hold      overflow (tracks,       DRC    area (mm2)   insertion
                                                       (ns)      edges)                                      (ns)
=====  =======  =======  =========  ========  =======  ========  ======================  =====  ===========  ===========
0      0bd1e96  fa1f5ae  GDS        +0.03     0.00     +0.066    1,601 on 1,272          0      2.152        3.207
1      65e2d2e  cbde945  GDS        +0.187    0.00     +0.131    2,580 on 2,102          0      2.057        2.051
t1     65e2d2e  fe39f65  ECO        +0.086    0.00     +0.129    2,072 on 1,638          0      --           2.555
2      fc9a069  78cac22  GDS        +0.336    0.00     +0.128    2,957 on 2,248          0      2.072        2.487
3      fc9a069  efdc352  GDS        +0.343    0.00     +0.128    2,957 on 2,248          0      2.082        2.467
4      dff34d3  516c4df  GDS        +0.081    0.00     +0.119    2,957 on 2,248          0      2.088        2.673
5      dff34d3  361e1e8  GDS        +0.213    0.00     +0.120    2,957 on 2,248          0      2.089        2.644
6      6e589c5  6e589c5  GDS        +0.213    0.00     +0.120    2,957 on 2,248          0      2.089        2.644
7      492c735  fecccd0  GDS        +0.265    0.00     +0.108    --                      --     --           2.991
t2     492c735  fecccd0  placement  -3.045    --       --        --                      --     --           --
t3     492c735  fecccd0  GRT        -2.753    --       --        failed (GRT-0232)       --     --           2.529
t4     492c735  fecccd0  GPL        --        --       --        --                      --     --           --
8      492c735  ee77a49  GDS        +0.266    0.00     +0.108    --                      0      2.064        2.622
9      492c735  176b6d5  GDS        +0.266    0.00     +0.108    --                      0      2.064        2.622
=====  =======  =======  =========  ========  =======  ========  ======================  =====  ===========  ===========

Insertion is the latest clk arrival at a flip-flop or memory clock pin at the slow corner on the flow's SPEF (the specification's cap is 2.7 ns); on sign-off's slow parasitics it reads about 0.2 ns later (2.688 ns for run 2, 2.662 ns for run 3). Run 0 was the flow's first routed layout, with the 32-level tree. Run 1 had the shallow tree, the clock pin near the middle of the north edge and the first memory branch, from tree scripts that were committed later in a changed form (fe39f65). Trial t1 held the register tree back for a longer memory lead and was routed and repaired in a separate flow variant, without final reports or GDS. Run 2 is the layout of the final RTL (that of commit dff34d3), with the repair margins for sign-off; on sign-off's own parasitics its insertion delay is 2.688 ns. Run 3 is the routed design of run 2 with the ECO that holds every net under a slew of 0.75 ns. Runs 4 and 5 repeat run 3 bit for bit up to routing and differ in the ECO, which reads and repairs the routed design on parasitics scaled as sign-off scales them (cuts at the technology LEF's resistances, capacitance times 1.12 at the slow corner and 0.88 at the fast one). Their setup, hold and insertion figures are the ECO's, on those parasitics, and their insertion delay on the written slow parasitics is 2.700 ns (run 4) and 2.672 ns (run 5). Run 4 passed the whole sign-off. Run 5 has the larger setup margin that the block's Liberty view needs for its minimum period, and is the hand-off layout. Run 6 is ``make signoff views`` from a clean checkout of commit 6e589c5 with an empty build folder: its synthesis netlist, placed, routed and final databases and final DEF are identical to run 5's, and its whole sign-off passed.

Runs 7 and 8 and trials t2 to t4 are the layouts of the RTL of commit 492c735 (``closure.rst``). Their setup and hold figures are the ECO's on the scaled parasitics, and their insertion the ECO's latest flip-flop on the same parasitics; for the trials, which stopped before the ECO, the figures are placed timing before repair and the tree's latest flip-flop. Run 7 split every output buffer entry across the profile pair and put its registers 0.3 ns over the insertion cap. Trials t2 and t3 held the output stage in a placement region north of the pair: t2 reached -3.045 ns before repair and was stopped, t3 overflowed global routing. Trial t4 gave the region every part of the core but the corner south of the pair, and global placement refused it, because the router closes a region to all other cells. Run 8 copies the clock gates instead and is the hand-off layout. Run 9 is the release run, ``make signoff views`` from a clean checkout of commit 176b6d5 (tag v1.0) with an empty build folder, and reproduced run 8's databases. Overflow was not counted for runs 7 and 8 in the way of the earlier rows: the global router's last report reads 11,882 tracks on 7,928 gcell edges for run 8 and 12,264 on 8,603 for run 5 by the same measure.

Placed timing of run 2, at the slow corner with ideal clocks and wires estimated from placement, before any repair (the flow repairs setup only after the tree): WNS -0.548 ns, TNS -2.144 ns on 14 endpoints, all in the operand selection of the MAC lanes (``build/flow/reports/place_timing.txt``). The repair after the tree and at global route took the same paths to +0.018 ns at detailed route.

RTL freeze
----------

The RTL was frozen at commit dff34d3, the RTL of runs 2 to 6. Its routed timing, gate simulation, equivalence, crossings and structure called for no further RTL change, and coverage (99.0% of lines, 98.6% of branches) joined CI with the freeze. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

One change has been made since. A reset sweep added to ``test=core_reset`` (a core reset at 81 points across a CTRL read and a refused midamble write) failed on dff34d3: a refused midamble write was reported good when the core reset fell in the last pclk cycle before ``pready``, because the bridge reset cleared the core's response flag after the acknowledge. Commit 492c735 takes the reset off that flag, as the response data already had none, and the run passes. The RTL is frozen at 492c735, the RTL of run 7 onwards.

Records
-------

- ``clock_tree.rst``: the tree, the memory branch and the insertion cap (runs 0, 1 and t1).
- ``signoff_1.rst``: the first whole sign-off run, on run 1, stopped before DRC and LVS, which set the repair margins.
- ``final.rst``: runs 2 and 3 and the sign-off of run 3.
- ``extraction.rst``: why the flow's extraction read 0.5 ns better than sign-off's, runs 4 and 5 and their sign-off.
- ``closure.rst``: the layouts of the RTL fix (runs 7 and 8, trials t2 to t4), the sign-off of run 8, the release bars and KLayout's extra decks.

The pictures ``routed.png`` and ``units.png`` are made by ``make routed-picture`` and ``make unit-picture`` from the final DEF of the last run in the table.
