Run eco_b-1: timing of ECO B's patch on ECO A's placement
========================================================

ECO B's patch (``eco/eco_b/patch.v`` at fd7580e, 337 cells, no flip-flop)
was placed on the edit of ECO A's patch (run ``eco_a-2``, before its route),
on 4 threads, to time it before its script depends on it (review finding
E2)::

   make eco-netlist eco-edit ECO_LEVEL=eco_b ECO_START=<ECO A's eco_edit.odb> \
      ECO_SPEF=<flow-19's 6_final.spef> ECO_START_SDC=<its SDC> ECO_WORK=<own folder> ECO_CORES=4

The edit took 5 min 21 s and 3.29 GB, added the 337 cells and no hold delay
cell, and touched 497 nets. Setup at SS of the changed endpoints:

==============================================  =========  ===========  ===========
endpoint                                        before     placement    start SPEF,
                                                           estimates    no new wire
==============================================  =========  ===========  ===========
``u_update.stage_ovf_changed_q``                +17.7 ps   -671.8 ps    -228.1 ps
``u_update.stage_tag_changed_q``                +19.4 ps   -644.7 ps    not read
``u_update.stage_region_alloc_q``               +57.6 ps   -650.4 ps    not read
``u_update.stage_spill_alloc_q``                +66.7 ps   -585.8 ps    not read
``u_update.stage_slot_alloc_q``                 +135.4 ps  -576.6 ps    -242.3 ps
``stage_written_slot_q`` (``_137812_/_137813_``) +188.8 ps  -568.4 ps    not read
``u_maintenance_buffer.data_q[*][20:17]``       +104 to    -86.2 to     +57.7 ps
                                                +182 ps    -5.4 ps      (``[1][19]``)
==============================================  =========  ===========  ===========

The "before" column is the start's extraction. The estimates put every net
on placement parasitics and read 70 to 90 ps worse than extraction on A0's
own paths, and the SPEF column leaves the new nets without wire, so the
truth lies between the two. Either way the patch misses by more than 200 ps.

The worst path runs from A0's logic to the D net of
``u_update.stage_entry_q[20:17]``, the entry's useful bits, which arrive
about 1,330 ps after the clock edge at SS because the maintenance buffer
patches the tag word. From there the patch takes 12 gate levels: the spare
sums (63 for a useful slot), the three 6-bit compares of the victim
tournament, the mux of the lowest sum and its test against 16, and the
corrections of the stage flip-flops' D nets::

   1328.4 ^ _088665_/Y (INVx1_ASAP7_75t_L)           useful bit, D of stage_entry_q
   1357.4 v eco_b_cell_160/Y (INVx1_ASAP7_75t_L)
   ...
   1813.7 ^ u_update.stage_ovf_changed_q$_DFF_P_/D    required 1585.6, slack -228.1

The compares depend only on the sums, which come from registers early in
the cycle.

Restructured patch
------------------

The patch was rewritten at 03f7d48 (321 cells). The six pairwise compares of
the sums and each slot's test against 16 are made from the registers, and
the useful bits pick the victim through three gates. A slot wins when it is
not useful and every other slot is useful or loses to it, and the entry
spills when every slot is valid and useful or at the threshold. Each late A0
D net passes one hand-mapped gate on its fastest pin, and each critical A0
net drives one patch input only (the first patch put four loads on
``work_record_q[285]``, which slowed A0's own path to every stage endpoint by
21.5 ps). The spliced netlist passes sign-off's ``rtl`` (7 of 7) and
``equiv`` (6 of 6), and the same edit added no hold delay cell.

==============================================  =========  ===========  ===========
endpoint                                        before     start SPEF,  placement
                                                           no new wire  estimates
==============================================  =========  ===========  ===========
``u_update.stage_ovf_changed_q``                +17.7 ps   -2.1 ps      -241.4 ps
``u_update.stage_tag_changed_q``                +19.4 ps   +7.6 ps      -272.5 ps
``u_update.stage_region_alloc_q``               +57.6 ps   +34.2 ps     -175.7 ps
``u_update.stage_spill_alloc_q``                +66.7 ps   +83.7 ps     -209.6 ps
``u_update.stage_slot_alloc_q``                 +135.4 ps  +83.8 ps     -73.3 ps
``stage_written_slot_q`` (``_137812_/_137813_``) +188.8 ps  +55.3 ps     -124.0 ps
``u_maintenance_buffer.data_q[*][20:17]``       +104 ps    +76.3 ps     -48.1 ps
==============================================  =========  ===========  ===========

On estimates A0's own D nets already arrive late (``stage_tag_changed_q``
reads -66.3 ps there before the patch), so that column says little before
the route. The SPEF column shows what is left. ``stage_ovf_changed_q``'s D
net arrives at 1,558.1 ps against 1,576.4 ps required, and the fastest LVT
AND2 takes 20.3 ps, so one gate after it does not fit on LVT cells. An SLVT
cell there, which the level's threshold-voltage step can choose after the
route, gives +1.3 ps. If that is not enough once wires are added, the RTL
patch must register the correction in U1 in two new flip-flops and apply it
where U2 reads the flags (``new_tag = u2_q && (stage_tag_changed_q ||
stage_useful_clear_q)``, and the same for the overflow word), at the cost of
two scan flip-flops and a changed testbench patch. That was not done.

ECO B's level was not built in this session: its start, ECO A's final
database, was not ready in time.
