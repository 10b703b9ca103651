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
e1     11fe142  11fe142  GDS        +0.240    0.00     +0.125    --                      0      --           2.702
e2     11fe142  2171881  GDS        +0.260    0.00     +0.117    --                      0      --           2.767
e3     11fe142  19ae8c7  GDS        +0.249    0.00     +0.082    1,167 on 1,007          0      --           2.619
10     11fe142  9142b1c  GDS        +0.249    0.00     +0.082    1,167 on 1,007          0      2.085        2.619
11     11fe142  1ebf8af  GDS        +0.249    0.00     +0.082    1,167 on 1,007          0      2.085        2.619
e4     11fe142  fd0368c  GDS        +0.245    0.00     +0.119    966 on 872              0      --           2.619
e5     11fe142  fd0368c  GDS        -3.916    -163     +0.117    966 on 872              0      --           2.636
e6     11fe142  fd0368c  GDS        +0.250    0.00     +0.110    966 on 852              0      --           2.661
e7     11fe142  b144640  GDS        +0.206    0.00     +0.098    1,020 on 921            0      2.085        2.643
e8     11fe142  b144640  route      --        --       --        --                      --     --           --
12     11fe142  b144640  GDS        +0.206    0.00     +0.098    1,020 on 921            0      2.085        2.643
e9     wt       wt       repair     --        --       --        1,925 on 1,610          0      --           --
e10    wt       wt       route      --        --       --        --                      --     --           --
e11    wt       wt       repair     +0.249    0.00     +0.053    1,370 on 1,127          0      --           2.665
e12    wt       wt       repair     +0.255    0.00     +0.117    1,348 on 1,136          0      --           2.705
e13    7da6619  wt       repair     +0.226    0.00     +0.108    1,233 on 1,028          0      --           2.743
e14    7da6619  0eed29d  GDS        +0.316    0.00     +0.116    1,233 on 1,028          0      --           2.621
e15    7da6619  c532998  GDS        +0.047    0.00     +0.078    --                      0      --           2.632
e16    7da6619  b1ee603  GDS        +0.215    0.00     +0.067    1,246 on 1,033          0      --           2.685
e17    7da6619  11e6e2d  repair     --        --       --        --                      0      --           2.684
e18    7da6619  cb99d7f  GDS        +0.167    0.00     +0.112    --                      0      --           2.619
13     7da6619  c520f54  GDS        +0.167    0.00     +0.112    --                      0      --           2.619
e19    7da6619  44d7b62  GDS        --        --       --        1,290 on 1,089          0      --           --
e20    7da6619  a467d06  GDS        +0.244    0.00     +0.117    910 on 768              0      --           2.635
e21    7da6619  07588df  GDS        +0.210    0.00     +0.102    927 on 774              0      --           2.631
e22    7da6619  16d13b7  GDS        +0.228    0.00     +0.110    969 on 813              0      --           2.625
14     7da6619  9a0fa6a  GDS        +0.228    0.00     +0.110    969 on 813              0      2.081        2.625
g1     2c9ba86  wt       GDS        +0.167    0.00     +0.117    --                      --     --           2.555
g2     2c9ba86  wt       GDS        +0.328    0.00     +0.113    --                      --     --           2.758
g3     2c9ba86  wt       GDS        +0.491    0.00     +0.122    --                      --     --           2.632
g4     2c9ba86  wt       GDS        +0.269    0.00     +0.120    --                      --     --           2.505
g5     2c9ba86  f931d79  GDS        +0.306    0.00     +0.108    --                      --     --           2.531
g6     268a797  f931d79  GDS        +0.442    0.00     +0.111    --                      0      2.076        2.458
15     268a797  ab37772  GDS        +0.442    0.00     +0.111    --                      0      2.076        2.458
h1     268a797  wt       GDS        --        --       --        --                      0      --           --
h2     268a797  wt       GDS        +0.257    0.00     +0.129    --                      --     --           2.427
h3     268a797  wt       GDS        +0.205    0.00     +0.128    --                      0      --           2.439
16     268a797  13f433b  GDS        +0.205    0.00     +0.128    --                      0      --           2.439
s1     268a797  wt       GDS        +0.277    0.00     +0.104    --                      --     --           2.510
j1     f829d6a  f829d6a  GDS        +0.295    0.00     +0.124    --                      0      2.103        2.466
17     f829d6a  6efdb3b  GDS        +0.295    0.00     +0.124    --                      0      2.103        2.466
k1     7d5345f  7d5345f  GDS        +0.355    0.00     +0.136    --                      0      --           --
k2     7d5345f  2281cad  GDS        +0.359    0.00     +0.107    --                      0      --           --
18     7d5345f  18fe146  GDS        +0.359    0.00     +0.107    --                      0      2.084        2.570
=====  =======  =======  =========  ========  =======  ========  ======================  =====  ===========  ===========

Insertion is the latest clk arrival at a flip-flop or memory clock pin at the slow corner on the flow's SPEF (the specification's cap is 2.7 ns); on sign-off's slow parasitics it reads about 0.2 ns later (2.688 ns for run 2, 2.662 ns for run 3). Run 0 was the flow's first routed layout, with the 32-level tree. Run 1 had the shallow tree, the clock pin near the middle of the north edge and the first memory branch, from tree scripts that were committed later in a changed form (fe39f65). Trial t1 held the register tree back for a longer memory lead and was routed and repaired in a separate flow variant, without final reports or GDS. Run 2 is the layout of the final RTL (that of commit dff34d3), with the repair margins for sign-off; on sign-off's own parasitics its insertion delay is 2.688 ns. Run 3 is the routed design of run 2 with the ECO that holds every net under a slew of 0.75 ns. Runs 4 and 5 repeat run 3 bit for bit up to routing and differ in the ECO, which reads and repairs the routed design on parasitics scaled as sign-off scales them (cuts at the technology LEF's resistances, capacitance times 1.12 at the slow corner and 0.88 at the fast one). Their setup, hold and insertion figures are the ECO's, on those parasitics, and their insertion delay on the written slow parasitics is 2.700 ns (run 4) and 2.672 ns (run 5). Run 4 passed the whole sign-off. Run 5 has the larger setup margin that the block's Liberty view needs for its minimum period, and is the hand-off layout. Run 6 is ``make signoff views`` from a clean checkout of commit 6e589c5 with an empty build folder: its synthesis netlist, placed, routed and final databases and final DEF are identical to run 5's, and its whole sign-off passed.

Runs 7 and 8 and trials t2 to t4 are the layouts of the RTL of commit 492c735 (``closure.rst``). Their setup and hold figures are the ECO's on the scaled parasitics, and their insertion the ECO's latest flip-flop on the same parasitics; for the trials, which stopped before the ECO, the figures are placed timing before repair and the tree's latest flip-flop. Run 7 split every output buffer entry across the profile pair and put its registers 0.3 ns over the insertion cap. Trials t2 and t3 held the output stage in a placement region north of the pair: t2 reached -3.045 ns before repair and was stopped, t3 overflowed global routing. Trial t4 gave the region every part of the core but the corner south of the pair, and global placement refused it, because the router closes a region to all other cells. Run 8 copies the clock gates instead and is the hand-off layout. Run 9 is the release run, ``make signoff views`` from a clean checkout of commit 176b6d5 (tag v1.0) with an empty build folder, and reproduced run 8's databases. Overflow was not counted for runs 7 and 8 in the way of the earlier rows: the global router's last report reads 11,882 tracks on 7,928 gcell edges for run 8 and 12,264 on 8,603 for run 5 by the same measure.

Trials e1 to e8 and runs 10 to 12 are release 1.1: the memory test patch (``eco/memory_test.patch``, whose RTL has stayed that of commit 11fe142) put into release 1.0's final layout by the ECO flow (``eco1.rst``). Their RTL column names the patch. Their setup, hold and insertion figures are the ECO repair's, on the scaled parasitics, and their overflow is that of the global route of the changed nets, against capacity kept spare on every layer. e1 and e2 ran from the databases of run 9 in build folders of their own, with the flow of the commit given and the fixes of the next commit in the work tree, and e3 ran the flow of commit 19ae8c7. e4 to e8 ran from release 1.0 databases built anew, identical to run 11's. Run 10 was a release run, ``make signoff views`` from a clean checkout of commit 9142b1c with an empty build folder. It rebuilt release 1.0 and passed its sign-off, and built the ECO to a final DEF identical to e3's, but the machine stopped during the ECO level's sign-off, and its build folder was lost with the rest of that sign-off. Run 11 was ``make signoff views`` from a clean checkout of commit 1ebf8af, whose insertion delay check also counts the memories' BIST clock pins. Its release 1.0 databases equal those of a fresh build of commit 176b6d5 (tag v1.0), and release 1.0's sign-off passed again; the ECO level failed two checks, which trials e4 to e7 mended (``eco1.rst``). Trial e4 ran the flow of commit fd0368c; e5 and e6 ran it with one change each in the work tree (e5 routed again first every released clock net more than 25 um longer, e6 gave every port that new logic reads a new buffer), and e8 ran the flow of commit b144640 with the patch's nets buffered before the route. e5 and e6 show how the repair fares when its first routing round leaves a violation: it puts most of its buffers back and creeps on for dozens of rounds, and e6 ended with pins over their limits. e8 stopped in the route of the changed nets (``eco1.rst``). A first start of the release run from commit fd0368c was stopped when the sign-off of e4 found one more port without a buffer. Run 12 is the release run, ``make signoff views`` from a clean checkout of commit b144640 (tag v1.1) with an empty build folder.

Trials e9 to e14 are release 1.2: the memory test access built again as an ECO on release 1.0's final database, with its wires planned from the data flow (``eco2.rst``). They ran from release 1.0 databases copied from run 12's build folder, with the patch and flow of the work tree (``wt``) between commits 2e6f541 and 0eed29d; e13 ran the patch of commit 7da6619 with the flow of the work tree, and e14 that patch with the flow of commit 0eed29d. Their figures are the ECO repair's on the scaled parasitics, and their overflow that of the route of the changed nets. e9 was stopped in the repair's second round and e10 in its route. e11 to e13 and e17 stopped after the repair, and e14 to e16 and e18 went on to GDS. Run 13 is ``make signoff views`` from a clean checkout of commit cb99d7f, moved on to c520f54 (the frozen table and records alone differ) before its ECO stage began; release 1.0 passed its sign-off again and the ECO level failed on equivalence (``eco2.rst``). Trials e19 to e22 ran in run 13's build folder for release 1.0, with the flow of the commit given: e19 with the fixed hash of gates with an inverted input (its whole cones added 2,106 cells), e20 with released nets driven anew, e21 with that rule narrowed and ports' buffers mended after e20's sign-off failed equiv and electrical, and e22 with the new clock leaves fed from the input net of their parent's driver (``eco2.rst``). e19's setup and hold figures were not kept. Run 14 is the release run, ``make signoff views`` from a clean checkout of commit 9a0fa6a (tag v1.2) with an empty build folder: it rebuilt release 1.0 identical to run 13, and the ECO identical to e22, and both levels passed their sign-off.

Trials f1 to f3 and g1 to g6 are release 2.0, a new layout of the gated RTL (``gating.rst``). f1 to f3 ran on release 1.2's RTL as folded at commit 4fa4763 and are not in the table, since their figures were lost with their build folders apart from trial f3's power and drop. g1 to g5 ran on the RTL of commit 2c9ba86 with the flow of the work tree (``wt``), g5's being the flow of commit f931d79. Their setup, hold and insertion figures are the sign-off's on its own parasitics (slack check, and the insertion delay check on its slow SPEF), and g6 passed every layout check of the sign-off. Run 15 is the release run of release 2.0, ``make signoff views`` from a clean checkout of commit ab37772 (tag v2.0) with an empty build folder; its netlist, placed and routed databases and final DEF are identical to g6's. DRC was run on g6 alone, and overflow was not counted for these trials.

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
- ``eco1.rst``: release 1.1's ECO, trials e1 to e8, the cut-off run 10, run 11 and the release run 12 with its sign-off of both levels.
- ``eco2.rst``: release 1.2's ECO, the table of its cells and wires by net group, trials e9 to e22, run 13 and its equivalence fault, and the release run 14.
- ``gating.rst``: release 2.0's layouts, trials f1 to f3 and g1 to g6, and the sign-off of trial g6.
- ``release_2_0_1.rst``: release 2.0.1's trials h1 to h3, the clear path's miss and its fix, and the release run 16.
- ``speed_grade.rst``: release 2.1's trials at 6.975 ns, from trial s1.
- ``solver_stages.rst``: trials k1 and k2, the solver's stage balance after release 2.0.2 and the BIST enable hold of the ECO.
- ``release_2_0_2.rst``: release 2.0.2's trial j1 with the corrected Gram products, the miss of the solver's stage spread and its cause, and the release run.

The pictures ``routed.png`` and ``units.png`` are made by ``make routed-picture`` and ``make unit-picture`` from the final DEF of release 1.0 (run 8), ``eco1.png`` by ``make eco-picture`` at commit b144640 from the final DEF of release 1.1 (run 12), and ``eco2.png`` by ``make eco-picture`` from the final DEF of trial e18, identical to run 13's, with the cells that the ECO added marked.

Trial j1 is release 2.0.2, laid out from a new synthesis of the RTL of commit f829d6a with the flow of release 2.0.1, and its figures are the sign-off's on its own parasitics. Run 17 is the release run of release 2.0.2, ``make signoff views`` from a clean checkout of commit 6efdb3b (tag v2.0.2) with an empty build folder; its netlist, placed and final databases, final DEF and views are identical to j1's, and its GDS differs from j1's in the dates of its header records alone. Trial h3 was built again from commit b36398d in a folder of its own to compare the solver's stage slacks on the flow's parasitics (``release_2_0_2.rst``).

Trial h1's flow figures were overwritten by the next trial in the same build folder; its sign-off gave setup +0.333 ns and hold +0.120 ns (``release_2_0_1.rst``). Trials h2 and h3 are the flow's ECO figures. Trial s1 was built and repaired at a clk period of 6.975 ns, and its flow figures are at that period.

Trials k1 and k2 give the sign-off's setup and hold on its own parasitics. Trial k2 reran only the ECO stage of k1's layout (``solver_stages.rst``).

Run 18 is the release run of release 2.0.3, ``make signoff views`` from a clean checkout of commit 18fe146 (tag v2.0.3) with an empty build folder and the thread counts pinned; its figures are the sign-off's on its own parasitics and equal trial k2's (``release_2_0_3.rst``).
