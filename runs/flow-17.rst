Run flow-17: A0 rebuilt to global route, and the causes of its clock spread, hold buffers and router load
=========================================================================================================

This run rebuilt A0 from a clean build folder at d5f02e3, whose stage
inputs equal those of ``flow-15``, through global route::

   make grt NUM_CORES=8

Synthesis, floorplan and placement took 10 minutes together, the tree and
its hooks 12 and global route 18 (1,068 s, 3.7 GB). Its global route gives
exactly ``flow-15``'s figures (setup +19.9 ps at SS at
``u_update.stage_ovf_changed_q``, hold +12.0 ps at FF, 5,846 hold buffers,
skew 287.8 ps at SS), so it stands for ``flow-15`` in the diagnosis below.
It was not routed. The diagnosis was read from these reports::

   make clock-groups GROUPS_DB=build/flow/results/asap7/itp/base/4_1_tree.odb GROUPS_SPEF=
   make clock-groups GROUPS_DB=build/flow/results/asap7/itp/base/4_cts.odb GROUPS_SPEF=
   openroad -python -no_splash -exit scripts/tile_maps.py --odb build/flow/results/asap7/itp/base/5_1_grt.odb --out runs/flow-17
   make eco-room ROOM_DB=build/flow/results/asap7/itp/base/5_1_grt.odb ROOM_SPEF=

The router's violation counts by layer and rule are those of ``flow-15``'s
first pass, read from its detailed-route log in the session that routed it.
That log and its marker report are not kept, so no spatial map of the
first pass exists.

Clock spread
------------

The 64 region-table groups are alike: each clock gate drives two buffer
levels and 25 flip-flops. On placement estimates at SS they arrive

=================================  ==================  ==================
Database                           earliest group      latest group
=================================  ==================  ==================
``4_1_tree.odb`` (tree builder)    432.9 ps            527.9 ps
``4_cts.odb`` (after the hooks)    434.8 ps            604.2 ps
=================================  ==================  ==================

so the spread lies above the gates. The tree builder joins the 180 gates
to the root tree about 95 ps apart, and the hook's net splits, which give a
long net's halves a buffer each, add a stage above some gates and not
others. Inside the big gated groups (the checkpoint entries, 288 flip-flops
each, three to eight buffer levels) the spread is already over 60 ps in
the builder's tree, in 24 groups with 8,195 flip-flops. The port-register
moves and leaf copies do not add a level. Before the tree repair the clock
spreads over 260.7 ps at SS (313.1 to 573.8 ps).

Hold buffers
------------

The repair after the tree inserted 4,438 hold buffers and global route
1,408 more. By the pins that they delay (``make clock-groups`` on
``4_cts.odb``): logic 1,974, scan inputs 1,200, flip-flop data inputs
1,040, logic and scan 239, flip-flop and logic 28. By the clock gate of
their capture flip-flops, the largest are the main table's target capture
(452, a group that arrives late against the macros that launch into it),
``u_way_score1`` (139), the lookup's L0 gate (120) and each update-queue
entry (about 116). Early and late branches, not any one class of
endpoint, make them, so the cause to fix is the spread above.

Router load
-----------

``flow-15``'s first detailed-route pass left 32,063 violations: on M2 8,748
end-of-line keep-out, 3,804 recheck, 2,229 shorts, 1,473 end-of-line and
622 spacing; on M3 2,946 spacing, 2,406 recheck, 1,060 end-of-line
keep-out and 676 shorts; on M4 1,657, 879 and 871; and 559 and 444 cut
spacing on V3 and V4. Its memory rose from 12 to 37 GB in that pass and
peaked at 44.1 GB in the second. The global route of this run used:

=====  ==============  ==========
Layer  Demand          Usage
=====  ==============  ==========
M2     353,841         49.2%
M3     501,157         46.6%
M4     395,757         39.1%
M5     224,908         22.2%
M6     366,739         34.3%
M7     18,563          2.5%
=====  ==============  ==========

Per 10 um tile (``flow-17_cells.png``, ``flow-17_pins.png``, ``flow-17_area.png``, ``flow-17_hold_buffers.png``): cells median 293 and at most 393, pins
median 1,080 and at most 1,240, cell area median 43.6% and at most 66.8%
of the tile. The logic fills the spine evenly, so density is not the
cause. Hold buffers are 9 a tile at the median but up to 193 in the tiles
at the north and south pin edges, where each input bit takes a chain of
delay cells. Three causes stand out: global route takes half of M2 and M3,
the layers that every pin is reached from, while M5 and M7 are nearly
free; the delay chains crowd the pin-edge tiles; and every hold buffer and
split buffer adds pins to the spine.

Room for the ECOs
-----------------

On this global route at SS:

========  =========================================  ============  ===============
ECO       endpoints                                  worst setup   free sites
                                                     slack         within 20 um
========  =========================================  ============  ===============
A select  ``l5_pointer``, ``l5_offset``,             +36.7 ps      58,826
          ``l5_confidence`` (30 flip-flops)
A update  ``u_update.stage_*``, ``work_record_q``     +19.9 ps      45,424
          (390 flip-flops)
B update  ``stage_tag_changed_q``,                   +19.9 ps      9,991
          ``stage_slot_alloc_q``,
          ``stage_spill_alloc_q``,
          ``stage_ovf_changed_q``
========  =========================================  ============  ===============

Sites are counted in a 40 by 40 um square around the mean position of the
endpoints. ``flow-15`` lost 12.9 ps of this slack at SS in detailed route
and extraction (+19.9 to +7.0 ps), so a new gate level of about 18 ps on
the update unit's endpoints does not fit without registering it (review
finding E2).

Patched RTL on the same floorplan
---------------------------------

Each level's patched RTL (``make eco-src``) was synthesized and placed with
A0's settings (``make place FLOW_WORK=... RTL_FILES=...``), at 79,053 cells
for ``eco_a`` and 78,869 for ``eco_b`` against A0's 78,587. The cell counts
are those of a new synthesis, not of the netlist change. On placement
estimates with ideal clocks, before the tree and its repair:

============  ===============  ===============  ===============
endpoints     A0               ``eco_a``        ``eco_b``
============  ===============  ===============  ===============
A select      +185.3 ps        +111.7 ps        +37.5 ps
A update      +95.5 ps         +81.7 ps         +114.2 ps
B update      -115.4 ps        -121.9 ps        +30.1 ps
============  ===============  ===============  ===============

Each synthesis places the whole block anew, and A0's own ECO B endpoints
move by over 100 ps between placements, so these figures do not separate
the patch's delay from the placement's. They show no endpoint that the
patch puts out of reach of the repair. The delay that counts is that of
the netlist change on A0's routed database, which has not been made yet.
