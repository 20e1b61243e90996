Run eco_b-2: ECO B's level on the first build of ECO A (eco_a-3)
==================================================================

ECO B's level was built to GDS on the final database of run ``eco_a-3``, at
3539990, on 8 threads, beside that level's sign-off run::

   make level-eco_b ECO_CORES=8

ECO B's patch (321 cells, no flip-flop) now reads the overflow candidate's
U1 test from A0's net ``_046734_`` through the patch's ``net`` port kind,
since ECO A no longer registers it in U1; the spliced netlist passes
sign-off's ``rtl`` and ``equiv`` with that binding.

The level took 67 min 6 s: the edit (321 cells, no hold delay cell, 481
nets touched, 144 of them with wires), three route rounds (621 to 637
nets, 18, 0 and 0 violations in the router's count, 18.0, 11.7 and
10.8 min at 18.7 GB at most; the area checks found 20, 1 and 0 markers
between new and held wires), the threshold-voltage step and the final
report. The Vt step swapped 238 cells to SLVT for setup, which took the
worst setup at SS from -207.3 ps to -93.0 ps.

Its sign-off run was not made, since ECO A was built again (``eco_a-4``)
and ECO B's level starts from ECO A's final database. A timing report on
this level's extraction (OpenROAD ``report_checks`` at SS, not the sign-off
command) reads::

   u_update.stage_tag_changed_q/D      -93.0 ps
   u_update.stage_region_alloc_q/D     -60.9 ps
   stage_written_slot_q (_137813_/D)   -44.3 ps
   u_update.stage_ovf_changed_q/D      -40.3 ps
   u_update.stage_spill_alloc_q/D      -31.0 ps
   u_update.stage_slot_alloc_q/D       -12.2 ps
   u_main_table.u_tag_way3 addr_in[2]  -10.2 ps (and three more macro pins to -1.1 ps)

and 9 pins over the 0.32 ns slew limit at SS (up to 0.342 ns, at a patch
input on ``work_record_q[284]``'s QN net).

The worst path runs through A0's U1 logic to the D net of
``stage_slot_alloc_q`` (1,502 ps after the edge, from an AND3x1), then the
patch's BUFx4f on that net (44 ps, six loads), the AO21 of the spill
correction (52 ps) and the AO21 of the tag correction (57 ps), to
``stage_tag_changed_q`` at 1,667 ps against 1,574 ps required::

   1502.3 ^ _103969_/Y (AND3x1_ASAP7_75t_SL)       A0's slot_alloc
   1546.7 ^ eco_b_cell_306/Y (BUFx4f_ASAP7_75t_SL)
   1598.8 ^ eco_b_cell_310/Y (AO21x2_ASAP7_75t_SL)  spill correction
   1655.4 ^ eco_b_cell_312/Y (AO21x2_ASAP7_75t_SL)  tag correction
   1666.8 ^ u_update.stage_tag_changed_q$_DFF_P_/D

So the correction chains three cells after A0's late slot allocation. A
form that passes one cell after it needs the tag correction as one
AO222 (``d_tag | all_useful & d_spill | slot_alloc & all_useful &
diverted``) and the slot allocation remade from its own inputs with a
stronger cell, so that A0's AND3x1 does not drive the seven patch loads.
That was not done in this session.
