Run flow-13: the threshold-voltage step with the SDC read afresh, stopped
=========================================================================

This run repeated ``flow-12``'s repair after route with the step of
dc85133: it took a copy of ``flow-11``'s build folder (every stage up to
``5_route.odb`` with its content stamps) and ran ``make gds NUM_CORES=4``
with the files of dc85133. The machine was shut down while the grid step,
final report and GDS were running, and the build folder and logs were lost
with it. No final report, GDS or sign-off run was reached.

What was read before the stop
-----------------------------

From the threshold-voltage step's log (``5_6_eco_vt.log``), which had
finished:

* With ``constraints/itp.func.sdc`` read afresh on the extracted design,
  the worst hold at SS before any swap was 8.2 ps, at
  ``history_push_taken`` to ``u_history.push_taken_q`` (the path that
  missed by 0.04 ps in ``flow-12``'s sign-off run).
* The setup round swapped 30 cells to SLVT.
* The single swaps kept 17 of 17: the drivers of three nets over the slew
  limit, five clock cells of ``u_main_table.g_capture[0].target_q[80]``
  (69.0 ps from the mean at SS before, 47.0 ps after), and for hold the
  leaf cells ``clkbuf_leaf_45``, ``clkbuf_leaf_39``, ``clkbuf_leaf_5``
  and three ``clk_leaf_clone`` buffers. No cell clocking more than 300
  registers was swapped, so the root buffer stayed LVT.
* The macro step swapped ``clk_macro_delay_1``, ``clk_macro_delay_0`` and
  the macro branch's root to SLVT: macro offset 28.0 to 32.2 ps at FF,
  spread 18.0 ps.
* The state after the step (setup and hold miss counts and shortfalls at SS
  and FF, slew misses, port-register excess) was zero in every field; 47
  cells in all were swapped to SLVT.

These are the step's own estimates on its own extraction. They were not
confirmed by a final report or a sign-off run. The next run (``flow-14``)
starts from an empty build folder at eafebcc, which has this step and the
changes to the tree and global route.
