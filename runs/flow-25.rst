Run flow-25: A0 with the trunk repeaters below the macro columns
================================================================

A0 at d218601, on a copy of ``flow-24``'s build folder (its placement,
which d218601 does not change)::

   make signoff NUM_CORES=12 SIGNOFF_JOBS=8 ECO_LEVELS=

The clock tree step ran again with each macro field's trunk repeater at
the field's x, 10 um above the branch root, and every later stage with
it. ``flow-24``'s detailed route was stopped when this run's began, so
that the two did not share the machine's memory.

==========================  ============  ==========
stage                       time          peak
==========================  ============  ==========
clock tree                  14 min        2.5 GB
global route                48 min        4.0 GB
detailed route              1 h 29 min    43.0 GB
threshold-voltage step      28 min        not recorded
==========================  ============  ==========

The global route's first reading, before the macro branch's balancing,
now has both trunk wires within 9% of their half perimeter::

   grt: clk_macro_west_trunk drives 115.1 um of guides for 105.7 um of half perimeter
   grt: clk_macro_east_trunk drives 107.2 um of guides for 98.9 um of half perimeter
   tree: macros fast 22 pins at  253.2 to  277.7 ps, spread  24.6; 765 launching flops at  303.6 to  364.0 ps, mean  322.0
   tree: macro offset fast  57.1 ps ahead of the mean launching flop ( 38.7 to  99.2)

Five trims took the spread to 14.7 ps at FF with the branch 54.9 ps ahead
(``flow-22`` to ``flow-24``: 163 trims, 45.7 ps behind), and the global
route's hold step placed 597 delay buffers (915 in ``flow-23``). Global
route ended with setup -29.1 ps at SS on 19 endpoints, led by
``u_select.l5_record[210]`` from ``u_update.stage_alloc_way_q[0]``, a
path of LVT logic with a BUFx2 driving 31 fF (read in a probe of the
global route), and hold +10.0 ps at FF.

Detailed route ended with no violation. The extraction before the swaps
read::

   timing: setup slow worst   -37.2 ps, total     -447.8 ps, 36 failing endpoints, worst at u_select.l5_record[210]$_DFF_P_/D
   timing: hold  fast worst    -5.2 ps, total      -23.8 ps, 11 failing endpoints, worst at u_checkpoints.g_entry[8].g_live.state_q[183]$_DFFE_PP_/SI
   tree: macros fast 22 pins at  259.7 to  286.8 ps, spread  27.1; 765 launching flops at  290.4 to  360.4 ps, mean  310.6
   tree: macro offset fast  40.9 ps ahead of the mean launching flop ( 20.8 to  90.8)

Detailed route widened the macro spread from 14.7 ps to 27.1 ps at FF,
over the plan's 20 ps; which macros moved was not read. The
threshold-voltage step made 57 swaps to SLVT and one to LVT, and its
final reading was::

   timing: setup slow worst     8.0 ps, total        0.0 ps, 0 failing endpoints, worst at u_update.stage_ovf_changed_q$_DFF_P_/D
   timing: hold  fast worst     1.1 ps, total        0.0 ps, 0 failing endpoints, worst at u_checkpoints.g_entry[5].g_live.state_q[265]$_DFFE_PP_/SI
   tree: clock pin slew at most 29.4 ps at the slowest corner, 0 pins over 60 ps
   tree: clk     slow 14796 flops, insertion  488.9 to  694.0 ps, mean  522.7, skew 205.1 ps

Sign-off run: ``SIGNOFF FAIL itp``, 25 passed, failed ``electrical`` and
``clocks`` (summary in ``runs/flow-25-signoff.txt``, row of
``runs/signoff.csv``)::

   FAIL  electrical   5 of 13 items passed
           fail slew/func/SS: 14 pins over; worst u_history.history_state[44]$_SDFF_PP0_/SI 0.3875 ns (at most 0.32), _087024_/B 0.3362 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _097894_/Y 23.47 fF (at most 23.04)
   FAIL  clocks       13 of 14 items passed
           fail pending/slew/*/TT: nothing fails under the pending row itp*:clocks:slew/*/TT: remove the row

``clocks`` failed only because the clock pin slew that its pending row
listed is mended (29.4 ps at most); the row is removed. Setup is
+7.463 ps at SS and hold +1.103 ps at FF; IR drop 0.940% on VDD and
1.228% on VSS against 1.25%; routing, DRC and LVS pass. The threshold-
voltage step took the pins within 10 ps of the slew limit or over it
from 16 to 14 with two swaps; a routed wire sets the slew of the rest. The
``lock`` check read N/A, because the run's checkout had no reference
lock beside it. The slew and capacitance pins were not read further in
this session; they need a repair with buffers after route.

Own checks of ``make signoff``: ``make tree-check`` fails on the macro
spread (27.4 ps at FF against 20 ps; offset 40.7 ps, within 30 to
70 ps); flow-check, flow-test, routed-check and its test, the tree
check's test, fourstate, vt-mix (4,280 of 95,159 cells SLVT, 4.5%) and
its test, and scan-sim (8 chains of 1,856 and 1,857) and its test pass.
The layout picture ``runs/layout.png`` is this run's.
