Run flow-26: A0 of flow-25 with the slew and capacitance repair after route
===========================================================================

A0 at fa95be9, on ``flow-25``'s build folder: every stage up to the M8 and
M9 straps is ``flow-25``'s (their inputs are unchanged), and the new stage
``make eco-drv`` (``flow/eco_drv.tcl``) ran on its ``5_7_eco_grid.odb``,
then the final report, the GDS and the whole sign-off::

   make eco-drv NUM_CORES=12
   make signoff NUM_CORES=12 SIGNOFF_JOBS=8

The repair's sessions ran on 4 threads (``ECO_CORES``).

Repair
------

The extraction of the start, in a session of its own, listed 31 pins over
the repair's aim of 300 ps at SS (none at FF) on four nets, and
``_097894_/Y`` over its capacitance limit at both corners::

   eco_drv: slew u_history.history_state[44]$_SDFF_PP0_/SI           387.5 ps at slow (aim 300), net _002177_
   eco_drv: slew _087024_/B                                          336.2 ps at slow (aim 300), net _002177_
   eco_drv: capacitance, worst driver _097894_/Y 23.47 fF at slow (limit 23.04), net checkpoint_read_record\[269\]
   eco_drv: capacitance, worst driver _097894_/Y 23.58 fF at fast (limit 23.04), net checkpoint_read_record\[269\]
   eco_drv: 5 nets to repair

``_002177_`` is the QN net of the scan flip-flop
``u_history.history_state[14]`` (SDFHx1), which drove a scan input 45 um
away; ``net17182`` (16 loads), ``net17869`` (16 loads) and ``net18535``
(5 loads) are driven by BUFx2 cells from placement's repair, and
``checkpoint_read_record[269]`` by an AOI21x1 reaching one flip-flop 56 um
away. Each net's farther half of loads, and any load under 30 ps of hold
slack, moved behind one BUFx4 halfway to the farther half: 3, 7, 8, 3
and 1 loads. The buffers landed within 8.6 um of their aim; 5 of
183,017 filler cells gave way.

Two trials of the stage, with uncommitted versions of the script on the
same start, came first and were not signed off. The first placed each
buffer at the centre of its far loads, which for the single far load of
``checkpoint_read_record[269]`` leaves the driver all of the wire; the
buffer now stands halfway. The second left the load ``hold25405/A``
(1.2 um from the flip-flop, 26.0 ps of hold slack) on ``_002177_``; the
flip-flop, freed of the far wire, sped up by about 34 ps at FF, and the
extraction after the route read hold -7.8 ps at FF at
``u_checkpoints.g_entry[7].g_live.snapshot_q[14]``. Loads under 30 ps of
hold slack now move behind the buffer too.

Route of the 10 touched nets with 95,311 nets held: 0 violations after
6 min 14 s at 6.4 GB; the round's check found 0 markers between touched
and held nets (4 on a touched net alone, ``net17869``'s own M3 spacing
and end-of-line marks at one spot, and 225 on held nets alone); the
held-wire check compared 95,311 wires, 0 changed. The threshold-voltage
step then read, and made no swap::

   timing: setup slow worst     7.5 ps, total        0.0 ps, 0 failing endpoints, worst at u_update.stage_region_alloc_q$_DFF_P_/D
   timing: hold  fast worst    -1.7 ps, total       -1.8 ps, 2 failing endpoints, worst at u_history.push_path_q[0]$_DFF_P_/D
   eco_level_vt: 0 drivers swapped to SLVT for slew, slew shortfall now 0.0 ps

The same figures as on the start (setup 7.5 ps, hold -1.8 ps at
``u_history.push_path_q[0]`` in the flow's own extraction, which sign-off
read at +1.103 ps in ``flow-25``). The final report read hold -0.6 ps at
FF on that endpoint and setup +7.5 ps at SS.

Sign-off
--------

``SIGNOFF PASS itp``: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record (summary in ``runs/flow-26-signoff.txt``,
row of ``runs/signoff.csv``). The lock was compared (the run was made in
the project's own checkout). Figures:

======================  ==============================================
setup                   +7.463 ps at SS (``u_update.stage_region_alloc_q``)
hold                    +1.090 ps at FF, both modes
                        (``u_checkpoints.g_entry[9].g_live.state_q[127]``)
slew                    0.2884 ns at most at SS (``output365/A``), 0 pins
                        over 0.32 ns at any corner
capacitance             18.90 fF at most (``_097929_/Y``, limit 23.04 fF)
IR drop                 0.940% on VDD, 1.228% on VSS (limit 1.25%)
power                   140.891 mW at TT
routing, DRC, LVS       pass; 0 of 95,493 signal nets open
======================  ==============================================

Own checks of ``make signoff``: ``make tree-check`` fails on the macro
spread, as in ``flow-25`` (27.4 ps at FF against 20 ps; offset 40.7 ps
ahead of the mean launching flop, within 30 to 70 ps): the repair touched
no clock net. flow-check, flow-test, routed-check and its test, the tree
check's test, fourstate, vt-mix (4,280 of 95,164 cells SLVT, 4.5%) and its
test, scan-sim and its test pass.

ECO A's level then stopped in its edit: 16 hold delay cells were made, and
``check_placement`` found one of them, ``eco_a_hold_1213``, not on a site
(DPL-0033). The resizer renames a buffer whose name is taken by appending
a number, and the edit found its cells by the name it gave: ``eco_a_hold_1``
had become ``eco_a_hold_12``, so the twelfth cell's name found that one,
and the twelfth, made as ``eco_a_hold_1213``, was never legalized. faedcda
finds each new buffer as the one cell that drives its load pin.

The repair stage ran once more at faedcda, whose change to the ECO engine
is among its inputs, as part of ``make level-eco_a NUM_CORES=12``: its
``5_8_eco_drv.odb`` was byte for byte the one of fa95be9, so the final
report, the GDS and the signed-off database stand for faedcda as well.

Macro spread
------------

The macros' clock paths were read at FF on the global route
(``5_1_grt.odb``, after the balancing) and on the final database with its
extraction, with a probe script outside the tree. The spread grew from
14.7 ps to 27.4 ps in detailed route, and the growth is in the field nets:
the stage from a field's driver (``clk_macro_west``, ``clk_macro_east``)
through its net to each macro's own buffer took up to 9.3 ps more
(``u_main_table.u_tag_way1``: 71.7 to 81.0 ps), and 5.3 to 7.3 ps more
for ``target_way1``, ``target_way2``, ``tag_way2`` and both overflow
macros, against -1.0 to +3.4 ps for the rest; the west field's driver
came 4.2 ps later and the east one's 2.4 ps earlier; the macros' last
nets lost 1 to 2 ps. Latest after route: ``target_way1`` at 287.2 ps;
earliest: ``target_way3`` at 259.8 ps. The extra delay of those branches
on the routed field nets (10 and 12 loads, 349 um and 280 um of guides)
was not traced to layers or detours.
