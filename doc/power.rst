Charente-CE power
=================

Release 1.2 takes 61.56 mW on the workload run (``test=workload``) at the typical corner, by the sign-off command's instance power of its release run, run 14. Release 2.0 must bring that figure to 54.0 mW or less with the same function, so 7.56 mW has to go, and the clock gating of release 2.0 is planned from the analysis below, which was made before any RTL change of release 2.0. The designers apply the measures in the order given under Measures.

The tables are generated from run 14's instance table and routed netlist and from a simulation of the workload run (``make power-table``, see Regenerating the tables). Every figure in a table comes from run 14 or from that simulation, and every saving is an estimate.

Power by kind
-------------

.. include:: power_tables.rst
   :start-after: .. start kinds
   :end-before: .. end kinds

The flip-flops take more than half of the block's power and the clock network a quarter. Nearly all of the flip-flops' power is internal power, which at the workload's data activity is mostly the energy of the clock pin. The clock network row and the flip-flop row are the sign-off report's clock and sequential power of run 14 (15.56 mW and 33.76 mW), found here by tracing the netlist.

Flip-flops by unit
------------------

.. include:: power_tables.rst
   :start-after: .. start units
   :end-before: .. end units

Of the 13,318 flip-flops, 8,376 stand behind one of the 268 clock gates today: the builder's window sums and operand registers, the solver's two register-file banks and reciprocal store, and the output buffer entries. The other 4,942 see every edge of their clock, 4,841 on clk and 101 on pclk. The MAC lanes, the normalizer, the loader and the builder's pipeline hold most of them.

.. include:: power_tables.rst
   :start-after: .. start per-flop
   :end-before: .. end per-flop

An ungated clk flip-flop takes about 5.1 uW of internal power in run 14, whether or not its data changes, so its clock pin accounts for nearly all of it. A gated one keeps 0.75 uW on average, from changes at its data inputs. The conservative savings below take this residual off before they scale a flip-flop's internal power.

Clock network
-------------

.. include:: power_tables.rst
   :start-after: .. start clock
   :end-before: .. end clock

The clock network splits at the leaves. The leaves of the ungated flip-flops take 7.76 mW, half of the network, because each of them toggles in every cycle and drives its eight clock pins and their wire. The trunk above the leaves and the gates (5.55 mW), the root delay cells and the memory branch stay clocked whatever the flip-flops below them do. Behind the 268 gates, the trunk and leaves of 8,376 flip-flops take only 0.33 mW.

Register groups
---------------

A register group is one register of the RTL with all its bits, for each instance of a unit. The copies of a register in a generate loop (window-sum entries, lanes, loads) form one group, and its duty is the mean over the copies.

.. include:: power_tables.rst
   :start-after: .. start groups
   :end-before: .. end groups

The full list of 368 groups, with unit, duty, the rule that keeps a group ungated and the measure that takes it, is written by the generator's ``--group-list`` option.

Load duty
~~~~~~~~~

The load duty of a group is the fraction of the workload's clk cycles in which the group loads a new value, that is, in which its enable is high or the branch of the RTL that assigns it is taken. ``scripts/power_duty.py`` measures it on release 1.2's RTL, folded into ``rtl/`` and ``tb/`` as release 2.0 will have them. It builds the testbench with the simulator's line coverage and runs ``+test=workload +period_ns=7.512``. Inside a clocked ``always_ff`` block the count of a line is the number of edges on which it was executed, summed over every copy of the module. The script parses the RTL for every non-blocking assignment outside a reset branch, its register and the part of the register that it writes, and divides the count of its line by the count of its block. A block clocked by a gated clock is divided by the clk edges of the run times the copies of the block. The run has 96,523 clk edges, one more than the 96,522 cycles that run 14's bench check counted, and the bench passes.

A group that its RTL loads in every cycle (a pipeline register without an enable) has a duty of 1.000. The two reciprocal units share one module, so their groups show the mean of both, and every register of that module loads in every cycle.

Work windows
~~~~~~~~~~~~

A monitor built with the testbench samples the design between clk edges. For each unit it counts the cycles in which the unit has work, by offset in the frame (offset 0 is the cycle of ``frame_start``), from the unit's valid and strobe flip-flops: the builder's sequencer, memory requests, read pipes and product stages, the normalizer's four stages, bank writes and ``solv_start``, the loader's port-A reads, arrivals, reciprocal feed and noise product, the solver's step counters, reciprocal and estimate sequence, the lanes' issue and stage valids, and the output buffer's fill level and port register.

.. include:: power_tables.rst
   :start-after: .. start windows
   :end-before: .. end windows

The normalizer works at offsets 4 to 35 and the loader at offsets 1 to 16 of each bin frame, the builder from offset 71 into offset 13 of the next frame and in every prefix frame. The solver starts a bin at offset 35 and works until offset 35 of the next frame, so it has work in every cycle of a running slot, and the lanes in all but 11. Estimates leave the output stage within 24 cycles of each bin when ``est_ready`` stays high. The workload spends 29,619 of its cycles (30.7 %) with no slot in flight, most of them before the first slot while the midamble memories are loaded, and every scheduled unit is idle then.

Gating rules
------------

The measures follow the gating rules of release 2.0. Those that this analysis applies are:

====  ====================================================================================================
rule  statement
====  ====================================================================================================
2     a group with one load enable that holds in most cycles is clocked through ``clock_gate`` on that enable
3     the builder, normalizer, solver and lanes, loader and output stage stop their clock outside a window
      that slot control derives from the schedule, and the output stage's window is ORed with "buffer not
      empty"
4     no flip-flop has more than one gate in its clock path, and a unit enable gates only flip-flops without
      a gate
7     flip-flops at input and output ports, in the clock-domain crossing and in the pclk domain stay
      ungated or are gated only by their own load enable
8     memory clock pins stay ungated, and a read-capture register is gated only by a registered copy of its
      port's read strobe
10    the operands of a multiplier whose product is not used are held
====  ====================================================================================================

Measures
--------

Each saving is estimated as (1 - d) times the clock pin (internal) power of the flip-flops concerned plus the same share of their leaves' power, less the gates that the measure adds. For a group gate d is the group's duty, for a unit enable the fraction of cycles in which the enable is open, and for a read capture the fraction of cycles with a read strobe. The conservative figure first takes 1.14 uW off each flip-flop's internal power, the most that a flip-flop of today's gated groups keeps with its clock stopped. The measures are counted in the order of application, and each counts only what the measures above it leave.

.. include:: power_tables.rst
   :start-after: .. start summary
   :end-before: .. end summary

By this estimate the unit enables alone save 15.9 mW (13.2 mW conservative), twice the 7.56 mW needed, and all five measures save 24.7 mW (20.8 mW conservative). The estimates rest on these assumptions:

* A leaf behind a new gate stops with it. The tree builder builds the leaves of a gated group or unit behind its gate, as it does for today's gated groups, whose 1,441 leaves take 0.21 mW. The trunk above the gates keeps its power, and each new gate costs 2.08 uW, the mean of run 14's 268 gates.
* A unit enable opens 2 cycles before the unit's first work in a bin frame and closes 2 cycles after its last, and the builder's stays open through the prefix frames. A unit enable takes one gate for every 32 flip-flops.
* The flip-flops' data power and the logic behind them do not change with their clock, since a gated flip-flop holds the value that the ungated one would have loaded again.
* Duties, windows and operand changes come from the RTL simulation of the workload, with the same cycle count as run 14's bench check. Run 14's power comes from the sign-off command's own simulation of the same run.

The designers apply the measures in this order. The unit enables come first because they save most and need one enable for each unit from slot control, and three points to keep: the output stage's "not empty" term, the OR of the normalizer's and the solver's enables on the register-file gates, and every gate open while the core reset is asserted. The group gates follow, largest first, and give the margin. The read-capture gates are nine gates on copies of strobes that the units already register. Data isolation needs a change inside the MAC lane, and leaf sizing is a setting of the clock tree, best tuned once the gated tree is built.

Unit enables (rule 3)
~~~~~~~~~~~~~~~~~~~~~

.. include:: power_tables.rst
   :start-after: .. start measure-b
   :end-before: .. end measure-b

The normalizer and the loader gain most, because they work 32 and 16 cycles of each 170. The solver and its lanes work through the whole running slot and gain only in the idle cycles. Their register-file entries, reciprocal store and output entries keep the gates that they have, each on the OR of the enables of the units that write it (rule 4). The frame offset counters of the builder, normalizer and loader and the lanes' step counters count outside their unit's window and are left on the free clock in this estimate, unless slot control's frame timer takes their place.

Group gates (rule 2)
~~~~~~~~~~~~~~~~~~~~

.. include:: power_tables.rst
   :start-after: .. start measure-a
   :end-before: .. end measure-a

Most of the largest group gates lie outside the scheduled units: the midamble store's write data and address, the intake's beat register, the APB bridge's data registers and the smoother's port-B and update registers. Inside the scheduled units a group gate counts only beyond the unit enable. The lanes' accumulators gain most there, because they load in 19.5 % of the cycles against a window of 64.9 %, while the loader's 280 load registers, which the loader's window already stops in 92 % of the cycles, gain 0.12 mW more.

Read captures (rule 8)
~~~~~~~~~~~~~~~~~~~~~~

.. include:: power_tables.rst
   :start-after: .. start measure-e
   :end-before: .. end measure-e

Every read-capture register loads in every cycle today, although its port reads in at most 1.6 % of them. A registered copy of each port's read strobe, functional or test, gates it as rule 8 allows, and no test read occurs in the workload.

Data isolation (rule 10)
~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: power_tables.rst
   :start-after: .. start measure-c
   :end-before: .. end measure-c

Only the lanes' real-scale multipliers (the product of ``value_*_2`` and ``scale_2``) change their operands mostly for nothing. Their product is used for factor steps alone, in 17 % of the cycles, while forward, back and scaling steps pass new values through the same registers, so two thirds of the operand changes are unused. Holding the multiplier's inputs outside factor steps saves about 1.0 mW. The isolation must sit at the multiplier's inputs, because the other kinds read ``value_*_2`` too. The builder's and the loader's operands change almost only when their product is used, and the complex product of the lanes is used in 90 % of its operand changes. The solver's reciprocal changes its operands about as often unused as used, but its logic takes 0.09 mW.

Clock leaf sizing
~~~~~~~~~~~~~~~~~

.. include:: power_tables.rst
   :start-after: .. start measure-d
   :end-before: .. end measure-d

Most ungated leaves are ``sg13g2_buf_4`` cells driving eight clock pins on about 34 fF, a load that ``sg13g2_buf_2`` drives within 0.08 ns at the typical corner with 55 % of the internal energy. Without any gating this would save 1.9 mW. Behind the gates of the other measures the leaves toggle far less, and the saving left is 0.6 mW. A smaller leaf is slower and changes the insertion delay, which must stay under 2.65 ns at the slow corner, so the tree builder must size the leaves itself and the sign-off checks the slew at every corner.

Flip-flops kept ungated
~~~~~~~~~~~~~~~~~~~~~~~

.. include:: power_tables.rst
   :start-after: .. start kept
   :end-before: .. end kept

Rule 7 keeps 342 flip-flops off the unit enables. Gated on their own load enable where measure (a) takes them, they still take 0.66 mW of clock power. Only the output stage's port register and valid flip-flop lie in a scheduled unit, so rule 7 costs 0.22 mW against a unit enable. Rule 8 keeps the memory clock pins and the memory branch of the tree (1.18 mW) running, and the read captures lose nothing by their strobe gates, whose duty lies far below any unit window.

Further measures
~~~~~~~~~~~~~~~~

The five measures reach the goal with a wide margin by these estimates. Should the layout of release 2.0 fall short, the following measures come next, none of them estimated here:

* replace the units' own frame and step counters with slot control's frame timer, so that they stop with their units (0.29 mW left on the free clock),
* gate the lanes' stage registers with their stage valids, which are high in about half of the cycles against a window of 65 %,
* let the tree builder merge the trunk above the gated leaves, whose 5.55 mW stays as it is in every estimate above.

Release 2.0
-----------

Release 2.0 applies the five measures by the gating rules: the unit enables of the builder, loader, normalizer, output stage and solver, group gates on the load enables of the loader, smoother, intake, midamble store, memory test unit, slot counter and the solver's registers, the read captures on a registered copy of their port's read strobe, the lanes' stage registers gated on the valid op of the stage before, so that the multipliers' operands hold between ops, and the clock leaves sized for their load (specification, Clock gates, Solver clock gates and Layout of release 2.0). It adds 61 gates to the 200 of release 1.2's RTL and gives every one of them the reset term, so the synthesized netlist holds 261. The layout copies gates across the memories and for flip-flops spread widely, so the routed layout holds 562, against 268 in run 14.

The sign-off's power check of trial g6 reads 38.63 mW on the workload at the typical corner, against 61.56 mW for release 1.2 and the goal of 54.0 mW. The tables below come from trial g6's instance table and routed netlist by the generator of this document, with the load duties measured on release 2.0's RTL (``make power-measured``).

.. include:: power_compare.rst
   :start-after: .. start kinds
   :end-before: .. end kinds

The saving of 22.93 mW lies between the estimate of all five measures (24.72 mW) and its conservative figure (20.79 mW). The flip-flops save 16.46 mW, most of it in the units that the enables stop: the normalizer and the loader keep a quarter and a twentieth of their power, and the lanes 60%. The clock network saves 5.46 mW. The leaves of ungated flip-flops fall from 7.76 to 0.60 mW, the trunk above the gates from 5.55 to 4.27 mW and the memory branch on ``sg13g2_buf_8`` from 1.18 to 0.74 mW, while the gates and the trunk and leaves behind them grow from 0.89 to 4.30 mW, because they now toggle whenever their units work. Combinational power falls by 1.02 mW, close to the 1.39 mW estimated for the held multiplier operands.

.. include:: power_compare.rst
   :start-after: .. start units
   :end-before: .. end units

.. include:: power_compare.rst
   :start-after: .. start groups
   :end-before: .. end groups

A gated flip-flop keeps power of its own while its clock is stopped, from changes at its data and scan inputs. The builder's window sums and the register file's working bank, gated since release 1.0 and loading in about 1% of the cycles, still take 5.0 mW of internal power, the largest share of the flip-flops' 17.30 mW. Their inputs change in most cycles, so isolating those inputs would be the next measure if more power had to go.

.. include:: power_tables_2_0.rst
   :start-after: .. start clock
   :end-before: .. end clock

.. include:: power_tables_2_0.rst
   :start-after: .. start units
   :end-before: .. end units

Regenerating the tables
-----------------------

``doc/power_tables.rst`` is generated in two steps, which ``make power-table POWER_RUN=RUN POWER_SOURCE=SOURCE`` runs. The duty run builds the testbench into a folder of its own and runs the workload from the checkout, which holds ``tests/cases`` (about three minutes on four threads)::

    python3 scripts/power_duty.py --design SOURCE/design.json --source SOURCE \
        --build BUILD/duty --output BUILD/duty/duty.tsv --threads 4

Here SOURCE holds release 1.2's RTL and testbench as folded into ``rtl/`` and ``tb/`` at the start of release 2.0 (``git archive 4fa4763 rtl tb design.json``). The script adds to the design's file list any file of ``rtl/`` that the design instantiates and the list leaves out, and records it in the duty table. The generator then reads run 14's instance table, routed netlist and sign-off report with the duty table::

    python3 scripts/power_table.py \
        --instances RUN/signoff/charente_ce_eco1/power/instances.tsv \
        --netlist RUN/eco1/orfs/results/ihp-sg13g2/charente_ce/base/6_final.v \
        --report RUN/signoff/charente_ce_eco1/report.json \
        --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        --duty BUILD/duty/duty.tsv --run "run 14" \
        --output doc/power_tables.rst --group-list BUILD/duty/groups.tsv

RUN is the build folder of run 14. ``make power-measured POWER_MEASURED_RUN="run 15"`` writes release 2.0's tables into ``doc/power_tables_2_0.rst`` in the same way, from the instance table, routed netlist and sign-off report of the build folder's own sign-off and from a duty run on the checkout, and then writes the comparison of both releases into ``doc/power_compare.rst`` with ``scripts/power_compare.py``. That script names every register group of release 1.2 that it lists by its name in release 2.0, where the RTL changed it, and fails when a table section, a figure or a group is missing (``scripts/test_power_compare.sh``). The generator fails when the instance table is missing, when a row cannot be read or its total is not the sum of its parts, when the rows do not add up to the report's ``power_mw`` within 0.005 mW, when a netlist cell has no row, when a flip-flop has no clock from a port, and when a register group has no duty. ``scripts/test_power_table.sh`` takes the instance table and the other arguments of the generator, checks that it passes, and checks that it fails on a copy with an unreadable row, a copy with a leaf left out, a copy with an unbalanced row and a missing table.
