Run flow-12: single swaps and M8 and M9 straps on flow-11's routed design
=========================================================================

Run ``flow-11`` ended SIGNOFF FAIL on IR drop (2.0036% on VDD), with hold
(-2.2 ps at FF on 3 endpoints), two port registers (69.0 ps from the mean
at SS), pin slew (8 pins at SS) and the macro offset (28.0 ps at FF, own
check) open. This run repairs its routed design after route, without a new
route: it takes ``flow-11``'s build folder (a copy, with every stage up to
``5_route.odb`` and their content stamps) and runs the new
threshold-voltage step, the new grid step, the final report and GDS
(``make gds NUM_CORES=4``, files of 21db2ed), then ``make signoff
SIGNOFF_JOBS=8 NUM_CORES=4`` from the repository's own checkout at 21db2ed
with its build link on that folder (the content stamps of every stage
matched, so make ran no stage again).

Diagnosis
---------

* Slew: the 8 pins over 0.32 ns at SS lay on three nets, two of them
  driven by an LVT scan flip-flop's QN with 3 and 4 loads
  (``u_checkpoints.g_entry[9].g_live.state_q[1]``,
  ``u_lookup.l3_rows[9]``) and one by an OA211x2 with 8 loads. The
  threshold-voltage step swapped only logic cells on setup paths, and
  kept registers at their threshold voltage.
* Port registers: ``u_main_table.g_capture[0].target_q[80]`` ends scan
  chain 0 and drives ``scan_out[0]``. Its clock passes the tree's
  ``clk_split_701``, ``_703`` and ``_704``, ``clkbuf_leaf_1_clk``, the
  capture clock gate and two gated-branch buffers (``diag1``, a scratch
  script on ``flow-11``'s final database, 563.6 ps at SS against a mean of
  458.9 ps).
* Hold: the worst capture clock path (to
  ``u_checkpoints.g_entry[0].g_live.state_q[70]``) runs through two
  ``clk_split`` buffers and a leaf of 59.8 ps at FF, 149 ps later than
  its launching flip-flop's clock; the data path already holds five hold
  buffers.
* IR drop: the worst VDD node is the register file's own pin (14.0 mV),
  and standard cells 20 um from the nearest feed point on M9 read 12.2 mV,
  so most of the drop is in the grid between the feed points and the
  cells, not at the macro. ``flow-8`` to ``flow-9`` showed M8 and M9 to
  dominate: going from 1.6 um straps at 21.6 um to 2 um at 10.8 um (with
  M5 and M7 changes) took the drop from 4.54% to 1.99%. M8 and M9 take
  straps of 2 um at most (LEF ``MAXWIDTH``), so the grid gets more straps,
  not wider ones.

Fixes
-----

* ``flow/eco_vt.tcl`` (21db2ed): after its setup and hold rounds, single
  swaps, each timed and kept only if no count or shortfall of setup and
  hold misses (SS, FF), slew misses (SS) or port-register distance grows:
  the drivers of pins over the slew limit to SLVT; for each port register
  more than 50.8 ps from the mean (sign-off's count: 1,039 on ``clk``,
  in ``flow/port_paths.tcl``), the cells of its clock path to SLVT, leaf
  first; for each hold miss under 1 ps, the capture clock path's own cells
  and then the capturing register to SLVT.
* ``flow/eco_grid.tcl`` (new stage ``make eco-grid``, 21db2ed): one more
  VDD and one more VSS strap, 1.3 um wide with 1.0 um spacing, in each
  free 5.6 um channel of M8 and M9, with via arrays of the grid's cut size
  and pitch to each other and to the M7 straps. No signal runs on M8 or
  M9, so no wire moved.

Results
-------

The step's log (``5_6_eco_vt.log``)::

    eco_vt: setup round 0, 21 paths under 5 ps, 30 cells swapped to SLVT
    eco_vt: state before the single swaps (setup and hold at SS, then FF; slew; ports): 0 0.0 0 0.0 0 0.0 7 8.55 8 164.15 2 35.61
    eco_vt: port register u_main_table.g_capture[0].target_q[80]$_DFF_P_/CLK at slow 47.0 ps from the mean, was 69.0
    eco_vt: kept clkbuf_0_clk in SL, state 0 0.0 0 0.0 0 0.0 2 1.20 0 0.0 0 0.0
    eco_vt: 14 of 82 single swaps kept; state after them: 0 0.0 0 0.0 0 0.0 0 0.0 0 0.0 0 0.0
    eco_vt: 44 cells swapped to SLVT and 0 to LVT

    eco_grid: VDD: 15 straps on M8 and 25 on M9 added (16 and 26 before), 1945 via arrays
    eco_grid: VSS: 15 straps on M8 and 25 on M9 added (16 and 26 before), 1930 via arrays

Final report (``6_report.log``): setup +3.8 ps at SS, hold +1.3 ps at FF,
macro offset 26.9 ps at FF.

Whole sign-off run (``make signoff``, ``signoff run signoff/itp.toml
--record -j 8``; lock compared)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row itp:electrical: remove the row
    OPEN  slack        35 of 36 items passed
            fail hold/func/SS: -4.4e-05 ns (at least 0), history_push_taken to u_history.push_taken_q$_DFF_P_/D; 1 of 31625 endpoints miss
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row itp:ir: remove the row
    FAIL  clocks       13 of 14 items passed
            fail pending/*: nothing fails under the pending row itp:clocks: remove the row
    SIGNOFF FAIL itp (not signed off): 24 passed; failed: ir, clocks, electrical; open: slack

So IR drop (VDD 0.939%, VSS 1.2249%), clocks (port registers within
50.1 ps at SS, clock pin slew 38.9 ps at TT) and electrical (worst slew
0.3198 ns at SS) now pass, and their pending rows stood with nothing under
them. Setup is +3.8 ps at SS. One hold miss is left, by 0.04 ps at SS, on
an input port path.

The new miss
------------

The hold step kept ``clkbuf_0_clk``, the root buffer of the flip-flops'
tree, in SLVT: the miss that it aimed at was launched by a macro, so no
cell of its capture path was shared with the launch path. The whole tree
moved 6.9 ps earlier at SS (mean 458.9 to 452.0 ps), and the port budgets
follow the mean: the SDC's ``at_mean_arrival`` names the register nearest
the mean as the input delays' reference pin. Sign-off sources the SDC on
the final design and picked a register under ``clkbuf_0_clk``; the step
judged with ``5_route.sdc``, whose reference pin the tree step had chosen,
and which this swap did not move. ``u_history.push_taken_q`` hangs on the
``clk_regs`` branch, which did not move, so its input's hold fell from
8.5 ps in ``flow-11``'s sign-off run to -0.04 ps, while the flow's own
report read 9.6 ps (compare the two runs'
``timing/func/SS/hold.rpt``: the input's reference at 0.4284 ns in
``flow-11``, 0.4201 ns here; the capture clock at 0.488 ns in both).

Fixed in dc85133: the step reads ``constraints/itp.func.sdc`` afresh on
its own extraction, as sign-off does, and swaps no clock cell that clocks
more than 300 registers. See ``flow-13``.

Own checks
----------

``make signoff`` ran the own checks after the sign-off run. tree-check
failed on the macro offset (26.9 ps at FF against 30 to 70 ps). The
machine was shut down while the list was at ``scan-sim``; its log and
build folder were lost with it, so the results of the checks before
``scan-sim`` other than tree-check were not read, and ``scan-sim``,
``scan-sim-test`` and ``eco-vt-test`` did not finish. ``runs/signoff.csv``
was written by this run's sign-off run (``--record``).
