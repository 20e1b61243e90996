Frozen RTL to GDS
=================

Run ``flow-7`` took the frozen RTL (62e6889) from an empty build folder
through synthesis, placement, the clock tree, global and detailed route,
fill and GDS, with the flow files of f721164 and the route setting of
0ba28e1, each committed before its stage ran::

   make synth floorplan NUM_CORES=8
   make place NUM_CORES=7
   make cts grt NUM_CORES=8
   make route NUM_CORES=14
   make final gds NUM_CORES=8

Its aim was the detailed route that ``flow-4`` could not finish.

Placement spread for pin access
-------------------------------

``flow-4``'s first detailed-route pass left 39,386 violations, most of them
M2 end-of-line keep-outs and shorts, in the logic spine, whose 20 um tiles
held 1,500 to 1,700 cells at the route stage against a median of 487. The
placer had packed the logic to ``PLACE_DENSITY`` 0.62 between the macro
fields and left the channels beside them nearly empty (the picture of
``flow-6``). Three changes went into this run together:

* ``PLACE_DENSITY`` 0.50, so that the logic spreads into the free area
  beside the macro fields;
* one site of padding on each side of every cell in global and detailed
  placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
  ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), to give M2 room at the pins;
* global-route layer adjustments of 0.45 on M2 and 0.35 on M3 (0.25 above,
  as before) in ``flow/grt_pre.tcl``, so that global route leaves more of
  M2 and M3 to pin access.

A second placement, with a density of 0.44 and two sites of global padding,
ran beside it from the same floorplan. Both were judged at placement, with
placement parasitics and ideal clocks:

=============================  ==========  ==========
Figure (placement)             0.50, 1     0.44, 2
=============================  ==========  ==========
Cells in a 20 um tile, max     1,165       1,077
Cells in a 20 um tile, median  719         705
Setup at SS (ps)               +38.0       -25.9
Hold at SS (ps)                +11.9       +11.5
=============================  ==========  ==========

The wider spread gained little density and lost 64 ps on the update queue's
head select, so the run went on with 0.50 and one site. The placed design
is 22,950 um2 at 47% of the core and passes ``make flow-check`` (8 chains
of 1,856 and 1,857 flip-flops in 180 clock groups, keep-out and layers).
``runs/place.png`` shows it: the logic now fills the channels of the macro
fields.

Clock tree and macro branch
---------------------------

The macro branch now trims its leaves after building them
(``flow/cts_post.tcl``): in each of up to ten rounds, every leaf that
arrives more than 4 ps before the latest macro gets a smaller buffer, or a
buffer in series once it is the smallest, until the macros lie within 8 ps
at FF by the placement estimate::

   cts: macro spread at fast 14.3 ps in balancing round 0
   cts: macro spread at fast 8.4 ps in balancing round 2
   cts: macro spread at fast 10.0 ps in balancing round 9
   cts: 28 trim buffers on the macro leaves
   cts: macro offset at fast 41.1 ps with 2 delay buffers

The rounds settle near 10 ps rather than 8, since each trim also moves its
neighbours on the shared field net. After the tree's repair (2,242 hold
buffers) setup was +4.2 ps at SS and hold +9.4 ps at FF, with the macros
9.3 ps apart and 40.0 ps ahead of their launching flip-flops at FF.

Global route
------------

Global route had no overflow, at 35.3% usage (M2 50.4%, M3 49.6%, M4
44.9%). With its parasitics and after its repair (3,633 hold buffers in
all):

=============================  ==============  ==============
Figure (global route)          SS              FF
=============================  ==============  ==============
Setup slack (ps)               -30.7           +231.5
Hold slack (ps)                +12.4           -0.2
``clk`` insertion, flops       387.8 to 595.5  232.3 to 392.8
``clk`` skew, flops            207.8           160.5
Macro spread                   98.6            87.6
Macro offset, mean             36.2            26.0
=============================  ==============  ==============

18 endpoints missed setup, by up to 30.7 ps (``u_select.l5_record``), and
one missed hold at FF by 0.2 ps. The macro spread, 9.3 ps after the tree,
grew to 87.6 ps.

Why the tree spreads at global route
------------------------------------

A session of its own (``global_route`` on ``4_cts.odb`` with the same
layer adjustments, then ``estimate_parasitics -global_routing``) read the
latest flip-flops at FF before any repair. They hang on the free clock's
leaves west of the spine, 650 ps into the tree against 234 ps for the
earliest. On one of those paths the net ``clknet_4_9__leaf_clk_regs``,
which joins a driver and ten leaf buffers within 68 by 41 um (19.3 fF of
wire by the placement estimate), is routed over 536.9 um, 381.3 um of it on
M5, and carries 83.2 fF of wire. The leaf at its far end is reached 412 ps
after its driver, which left a hold miss of 260.3 ps before repair. The
guides of that net climb in steps from y = 123 to 149 um and round the
north end of the west field's overflow column, whose obstructions cover
M1 to M4, rather than cross it on M6. The macro branch's nets into the
west field take the same kind of detour.

Two trials, each a global route of ``4_cts.odb`` in a session of its own,
changed the clock's routing layers from M4 to M7:

* M5 to M7: the net above came down to 161.9 um, but the flip-flop skew at
  FF was 217.9 ps, the macro spread 130.7 ps and the setup slack -837.1 ps,
  so this was set aside;
* M6 to M7: global route dropped the non-default rule of clock nets for
  congestion (GRT-0273) and was stopped unfinished to free the cores for
  detailed route.

Global route's congestion reports (``congestion-5.rpt``, 316 lines) show
where it ripped nets up: horizontal overflow by one track in 0.57 um cells
at x 78 to 92 um, just east of the west field, on nets to the field's
macros (``u_tag_way0.read_data``, ``u_table0_bank0.write_address``) beside
the clock nets. Over the macro columns M1 to M4 are blocked, so every net
to a column behind another crosses it on M6, the only horizontal layer
left, of which the floorplan's adjustment held back 25%. A third trial
held back 5% of M6 and left the other layers as in this run: the net
above came down to 151.6 um, the flip-flops spread over 95.7 ps at FF
(about 420 ps with 0.25) and the macros over 53.3 ps, with setup at
-90.0 ps and hold at -25.1 ps before any repair. bb89b5f takes that
setting for the next run. The macro spread still breaks the plan's 20 ps
(design review R1).

Detailed route
--------------

Detailed route ran its first pass only (``DETAILED_ROUTE_END_ITERATION``
0, 0ba28e1), in 25 minutes at 14 threads with a peak of 38 GB. An earlier
copy of the same stage at 7 threads, stopped in its second pass, gave the
same count. The pass left 33,143 violations (39,386 in ``flow-4``)::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    397      0    332      0    105      0     48      0
   EOL                  0      0   1937      0    206      0    196      0     23      0     11      0      2
   Metal Spacing      125      0    714      0   1503      0    888      0    221      0     68      0      6
   Recheck             19      0   3914      0   2481      0   1074      0    466      0    148      0     23
   Short                0      1   2266     90    522     25    739     53    198     28    269     16     31
   eolKeepOut           0      0  11841      0    773      0   1242      0     96      0     36      0      9

The router's report (``5_route_drc.rpt``) binned by 20 um tiles holds
29,146 markers, 2,681 of them against a supply net. The median tile has
251 and the worst 973 (x 80 to 100 um on the north edge, where the
north pins enter). The spine between the fields holds 250 to 680 a tile,
the macro fields 70 to 200. The violations are no longer gathered where
the cells are densest: they are spread over the whole logic area, and the
same three kinds lead as in ``flow-4`` (M2 end-of-line keep-outs, rechecks
and shorts). So the spread and padding cut the count by 16% but did not
change its nature.

A tally of the M2 markers by the cell whose row and span hold each one (an
OpenROAD Python session on ``5_route.odb`` and the report) points at a few
masters:

==========================  ==============  ==============  ==============
Master                      M2 markers      Cells           Markers a cell
==========================  ==============  ==============  ==============
``SDFHx1`` (scan flops)     3,189 (18.2%)   14,849 (17.4%)  0.21
``OA211x2`` (LVT)           2,974 (17.0%)   7,285 (8.6%)    0.41
``AO221x1`` (LVT)           2,036 (11.6%)   966 (1.1%)      2.11
``AO221x1`` (SLVT)          1,963 (11.2%)   1,110 (1.3%)    1.77
``AO21x1`` (LVT)            1,144 (6.5%)    5,775 (6.8%)    0.20
no cell under the marker    2,170 (12.4%)
all M2 markers              17,516
==========================  ==============  ==============  ==============

Of the 8,685 M2 end-of-line keep-outs alone, ``AO221x1`` holds 34.5%.
Its pins are not reached cleanly, ten times as often as the average cell,
so d33c870 leaves ``AO221*`` out of synthesis and repair for the next run.

Fill, extraction and GDS
------------------------

``make gds`` wrote ``6_final.gds`` after fill and extraction. The final
report, on the extracted parasitics read into each corner:

=============================  ==============  ==============
Figure (extracted)             SS              FF
=============================  ==============  ==============
Setup slack (ps)               -46.3           +216.6
Hold slack (ps)                -1.5            -8.3
``clk`` insertion, flops       364.2 to 574.9  218.7 to 380.4
``clk`` skew, flops            210.8           161.8
Macro spread                   110.8           96.3
Macro offset, mean             25.3            18.0
=============================  ==============  ==============

Setup fails on 42 endpoints at SS (the history state and lookup index
again), and hold at FF on 65, most of them the overflow macros' write data,
which the macro spread leaves without the planned lead.

Sign-off
--------

``make signoff-run SIGNOFF_JOBS=10`` ran ``signoff run signoff/itp.toml
--record`` whole on this GDS in 28 minutes, with the configuration of
0ba28e1, and wrote ``runs/signoff.csv``. The verdict is SIGNOFF FAIL, with
20 checks passed and crossings, routing, ir, drc, lvs, slack, clocks and
electrical failed. ``runs/flow-7-signoff.txt`` holds its summary lines.

======================  ==============================================================
Check                   Result and cause
======================  ==============================================================
crossings               FAIL: chain 7 now ends on ``u_reg_port.access_addr[7]``, which
                        the static entry for ``scan_out`` did not name. 9c813e0
                        named it, and ``--only crossings`` then passed (6 of 6);
                        ``flow-8`` ends the chain elsewhere (see its record)
routing, drc, lvs       FAIL: the router's violations. The deck ran on 105 of 522
                        windows and found M4 bends and spacing, V4 and V5 spacing
                        and more; LVS finds 1,652 shorts, VDD to VSS among them
slack                   FAIL: func setup -46.3 ps at SS (44 endpoints) and hold
                        -8.3 ps at FF (63); shift hold -356.8 ps at SS on 102
                        endpoints and output hold -249.5 ps on 34 ``reg_rdata``
                        ports. In shift mode ``clk`` and ``reg_clk`` are one clock,
                        so the paths between the two trees (``request_q`` into the
                        core's synchroniser, the ``reg_rdata`` flip-flops against
                        the mean arrival) are timed, and the flow repairs hold in
                        functional mode only
clocks                  FAIL: clock slew of 241.5 ps on 97 flip-flops of the region
                        table against 60 ps, which fits the detoured clock nets
electrical              FAIL: slew over the limit on 310 pins at SS (0.477 ns
                        against 0.32) and one capacitance miss (24.5 fF against
                        23.04)
ir                      FAIL: 4.55% on VDD and 3.68% on VSS against 2%, worst at
                        the east field's selector-table register files
                        (233.7, 70.5 um)
the others              PASS: lock, size, placement, structure, bench, design,
                        coverage, equiv, grid, parasitics, corners, power (135.4 mW),
                        gatesim (24 of 24), macros, constrained, sdc, mutants, rtl,
                        goals; N/A for frozen, antenna, rebuilt, levels, faults and
                        record (written, not compared)
======================  ==============================================================

Own checks on the routed design
-------------------------------

=============================  ============================================
Check                          Result
=============================  ============================================
``make flow-check``             PASS on the placed design (before 45285c0)
``test_check_floorplan.py``    7 damaged copies of the placed design, each
                               failing as it must (the ``flow-test`` case
                               list, run directly)
``make routed-check``          PASS after two fixes to the check (45285c0):
                               no signal wire above M7, none on M1 to M4 in
                               the keep-out, in the database and in the GDS
``make routed-check-test``     fails on both damaged copies, as it must
``make tree-check``            FAIL: macro spread 96.3 ps at FF (20 at
                               most), offset 18.0 ps (30 to 70 wanted);
                               port registers skew 45.5 ps (``clk``) and
                               1.6 ps (``reg_clk``) at FF after the fix of
                               the port list
``make tree-check-test``       fails on a 0.1 ps limit, as it must
``make vt-mix``                PASS: 6,855 of 84,988 cells SLVT (8.1%)
``make vt-mix-test``           fails on a 1% limit, as it must
``make fourstate``             PASS (with its pytest cases)
``make scan-sim``              PASS: 8 chains of the routed netlist shift
                               a random pattern
``make scan-sim-test``         fails with chain 3's scan input opened, as it
                               must
=============================  ============================================
