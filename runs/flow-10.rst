Run flow-10: repair after route on flow-9's routed design
=========================================================

This run took run ``flow-9``'s routed database (``5_route.odb``, in the
same clean clone and build folder) through repair after route, then the
final report, GDS, the whole sign-off run and the own checks. The stages up
to detailed route were not run again: their inputs were unchanged. Two ways
of repair were run:

* ``ECO=route``: the repair stage with buffers (``flow/eco.tcl`` at
  bdeb51b), then a detailed route of the whole block from the guides (at
  813e162; the route's make step was split from the repair's at that
  commit with ``eco.tcl`` unchanged, so the repair's database was kept: the
  repair step's content stamp was written again by hand from the new input
  list, and the database's date set after it). The new route undid the
  repair (below), and this way was stopped before its final report.
* ``ECO=vt``, now the default: threshold-voltage swaps on the routed
  database, which move no wire. Its final form (950f398) made the final
  report, GDS, sign-off run and own checks with ``make signoff
  NUM_CORES=12``, and ``make views NUM_CORES=2``.

Repair on the extracted wires
-----------------------------

``eco.tcl`` read the extraction of ``flow-9``'s routed design into both
corners. Before repair (``5_4_eco.log``)::

    tree: clk     slow 14796 flops, insertion  373.1 to  590.2 ps, mean  442.8, skew 217.1 ps
    tree: macros fast 22 pins at  215.2 to  262.0 ps, spread  46.7; 765 launching flops at  254.9 to  339.7 ps, mean  269.1
    tree: macro offset fast  38.7 ps ahead of the mean launching flop ( 24.4 to 109.2)
    timing: setup slow worst   -58.8 ps, total    -1127.9 ps, 73 failing endpoints, worst at u_update.work_record_q[203]$_DFF_P_/D
    timing: hold  fast worst    -2.0 ps, total       -3.4 ps, 3 failing endpoints, worst at u_update.work_snapshot_q[47]$_DFF_P_/D

Then, in order:

* Macro branch: 102 BUFx2 trims on the early leaves took the spread from
  46.7 to 5.4 ps at FF, and two delay buffers taken out of the root's chain
  left the macros 44.7 ps ahead of their launching flip-flops.
* Clock slew (new in bdeb51b): 348 BUFx4 for 721 flip-flop clock pins over
  50 ps of slew at SS, grouped within 12 um.
* ``repair_design``: 43 buffers on 39 slew violations. ``repair_timing``:
  setup met on the resizer's estimate (+0.1 ps) with 36 resized cells,
  and 587 hold buffers for 392 endpoints.
* 1,110 new or changed cells, legalized with the others locked, and 1,743
  nets to route again.

Detailed route of the repaired design
-------------------------------------

Four ways were tried (the first in ``flow-9``):

=====================================  ==================================================
Way                                    Result
=====================================  ==================================================
Guides of every net kept, with the     ``flow-9``: 1.7 million markers and 46 GB at 30%
kept wires                             of the first pass; stopped
Guides cleared on the 86,159 nets      no violation at 20% of the first pass, but 39.2 GB
that keep their wires (bdeb51b)        there after 6 minutes (24.7 GB at 20% of
                                       ``flow-9``'s route from guides alone); stopped
                                       before the machine's 47 GB
Trials of the same on 8 and 12         16.3 to 17.2 GB at 10% of the first pass with
threads: as it stood, with             the allocator as it stands, with jemalloc, and
``MALLOC_ARENA_MAX=2``, with           with the kept wires marked FIXED; 14.6 GB before
jemalloc, with the kept wires marked   10% with two arenas, at half the speed. So the
FIXED                                  memory is the router's own data
Every signal wire removed, every net   no violation after 7 passes, in 1 h 57 min on 12
routed from its guides (813e162)       threads with 43.9 GB of peak memory
=====================================  ==================================================

The router's first pass sweeps the whole block whatever the number of
unrouted nets. By reasoning (the router's code was not read), it holds
more memory the further it goes because the old wires stand in every
region that it works on.

The route from guides (``5_5_eco_route.log``, ``DRT-0199``):

=====  ===========  =======
Pass   Violations   Minutes
=====  ===========  =======
0      33,309       29.0
1      4,851        36.7
2      3,098        25.7
3      91           13.9
4      8            6.6
5      8            0.4
6      0            4.6
=====  ===========  =======

But the new route undid what the repair had done on the old wires. Read
again on the extraction of the new route (``5_6_eco_vt.log`` at 35249c1,
before any swap)::

    tree: clk     slow 14796 flops, insertion  372.1 to  600.9 ps, mean  461.4, skew 228.7 ps
    tree: macros fast 22 pins at  242.7 to  295.3 ps, spread  52.5; 765 launching flops at  255.1 to  329.3 ps, mean  278.1
    tree: macro offset fast  -3.9 ps ahead of the mean launching flop (-26.8 to  47.4)
    timing: setup slow worst   -14.3 ps, total     -118.0 ps, 24 failing endpoints, worst at u_history.history_state[10]$_SDFF_PP0_/D
    timing: hold  slow worst   -36.1 ps, total    -1176.4 ps, 83 failing endpoints, worst at u_main_table.u_tag_way0.g_narrow.u_sram/wd_in[35]
    timing: hold  fast worst   -41.5 ps, total    -4224.8 ps, 418 failing endpoints, worst at u_way_score1.l4_counters[42]$_DFF_P_/D

The trims had been sized to the old field nets' delays, and the macros now
spread over 52.5 ps and follow their launching flip-flops; the hold
buffers had been sized to old wires too. Repair and balance on one set of
wires, then a new route of every net, cannot hold. This way is kept in
the flow as ``ECO=route``, and is not the default. The threshold-voltage
step on this database then stopped with an assertion in its hold loop
(fixed in 06a394c), and no final report, GDS or sign-off run was made of
it.

Threshold-voltage swaps
-----------------------

The LVT and SLVT views of each cell in the platform's LEF differ only in
the implant layers of their obstructions: size and pin shapes are the same
(compared for all 212 cells). So a swap changes no wire. ``eco_vt.tcl``
reads the extraction into both corners, then:

* setup: on each path under 5 ps of margin at either corner, the three LVT
  logic cells of longest stage delay go to SLVT, round by round (registers
  and clock gates keep their threshold voltage);
* hold: SLVT cells on failing hold paths go back to LVT where their output
  keeps 30 ps of setup slack;
* a check that no instance moved, changed its cell other than in threshold
  voltage or changed a connection, that the swapped views match in size and
  pins, and that no net's wire changed. ``make eco-vt-test`` resizes one
  hold buffer and sees the check stop the step.

Three earlier forms failed, each on a fault of the tools' use that the
final form avoids:

* The resizer's own swap (``repair_timing -sequence vt_swap``) crashed in
  the global router's callback (``addDirtyNet``) on the routed database.
* With an incremental global route opened first (35249c1, 06a394c), the
  same swaps ran, but the wires of 229 nets were gone from the written
  database: ``5_6_eco_vt.odb``
  held 86,595 wires against 86,824, the final extraction differed from the
  step's own on 17,983 nets, and hold read -5.8 ps at FF. The sign-off run
  of that database was stopped. The step now swaps by ``replace_cell`` and
  checks every wire.
* The hold loop read a pin's slack while it walked the paths that
  ``find_timing_paths`` gave; the new search freed them, and the step
  stopped with an assertion in ``Path::prevArc``. It now reads every path's
  pins first.

The final form, on ``flow-9``'s routed design (``5_6_eco_vt.log``)::

    eco_vt: setup round 0, 108 paths under 5 ps, 66 cells swapped to SLVT
    eco_vt: setup round 1, 33 paths under 5 ps, 11 cells swapped to SLVT
    eco_vt: setup round 2, 2 paths under 5 ps, 3 cells swapped to SLVT
    eco_vt: setup round 3, 1 paths under 5 ps, 3 cells swapped to SLVT
    eco_vt: setup round 4, 1 paths under 5 ps, 3 cells swapped to SLVT
    eco_vt: setup round 5, 0 paths under 5 ps, 0 cells swapped to SLVT
    eco_vt: 2 cells swapped to LVT for hold
    eco_vt: 86 cells swapped to SLVT and 2 to LVT; 14697 SLVT cells of 273206
    timing: setup slow worst     5.5 ps, total        0.0 ps, 0 failing endpoints, worst at u_update.work_record_q[115]$_DFF_P_/D
    timing: hold  slow worst     1.1 ps, total        0.0 ps, 0 failing endpoints, worst at u_region_table.g_entry[58].region_q[9]$_DFF_P_/SI
    timing: hold  fast worst    -1.0 ps, total       -1.3 ps, 2 failing endpoints, worst at u_update.work_snapshot_q[21]$_DFF_P_/SI

(273,206 instances count fillers and taps.) The final report, on its own
extraction of the swapped design, gave the same figures (``6_report.log``).
The worst hold miss at FF (to ``u_update.work_snapshot_q[21]``) lies on a
path of LVT hold buffers alone, which no swap between LVT and SLVT can
slow. The clock tree and the macro branch are
``flow-9``'s: ``clk`` skew 217.1 ps at SS, macros 46.7 ps apart at FF and
38.7 ps ahead of their launching flip-flops.

Correlation of global route with extraction
-------------------------------------------

The worst setup path of ``flow-9`` (to ``u_update.work_record_q[203]``) met
by 4.6 ps on global-route parasitics and missed by 58.8 ps extracted. Its
data took 1,106.8 ps extracted against 1,039.4 ps estimated (+67.4 ps), and
its clock 24.6 ps less at launch and 20.7 ps less at capture. The data
delay grew on weak drivers of heavy nets: an AND4x1 on 14.8 fF (11.9
estimated) took 91.0 ps against 79.4, and the wire from a BUFx10 with 23
loads to one BUFx2 took 65.9 ps against 48.6.

Over all 80,477 nets that both files hold (``estimate_parasitics
-global_routing -spef_file`` on ``flow-9``'s global route against its
``6_final.spef``), the extracted
capacitance was 1.03 to 1.05 times the estimate at the median for nets
over 5 fF, and 0.60 times for nets under 2 fF; the extracted resistance
was 0.74 times the estimate at the median. So the estimate is close in
total, and the loss comes from the routes' own shape (detours and the
order of the loads on a net), which the global route does not show.

Clock slew
----------

The 108 flip-flops over the clock slew limit in ``flow-9`` sat on leaf nets
of 3 to 19 loads whose boxes were 33 to 78 um, under the split's 80 um.
Their driver's edge was 35 to 45 ps at SS, and the far loads' up to
112 ps: the router ran these nets over M2 and M3 for 20 um and more (on
``clknet_3_2_0_u_lookup.l2_clk``, about 54 um of M3 and 6 um of M2 for a
51.5 um box, by a rough sum of the wire's segments). The block sets M4 as the lowest clock layer, but the global
route's clock guides hold 35,730 boxes on M2 and 22,249 on M3 against
15,103 on M4 (``5_1_grt.odb``), so the router is free to use them.

Sign-off
--------

``make signoff NUM_CORES=12`` at 950f398 ran ``signoff run
signoff/itp.toml --record -j 8`` on the final database: SIGNOFF OPEN, 24
checks passed, and slack, clocks and electrical open, each under its row
in ``signoff/pending``. ``runs/signoff.csv`` holds its figures and
``flow-10-signoff.txt`` its summary.

======================  ==============================================================
Check                   Result in flow-10
======================  ==============================================================
slack                   open, hold only: -10.6 ps at SS and -1.2 ps at TT on
                        ``scan_in[0]`` to a scan input, -1.4 ps at FF on 3
                        endpoints (``scan_in[1]`` first), in both modes. Setup
                        passes at every corner (+5.5 ps at SS; -58.8 ps in
                        ``flow-9``)
clocks                  open, as in ``flow-9`` (the same tree): clock slew 107.0 ps
                        against 60 ps on 108 flip-flops; skew at the ``clk`` port
                        registers 84.0 ps at SS and 61.2 ps at TT against 58.8 ps
                        on 2 of 1,039
electrical              open: slew over the limit on 121 pins at SS (125 in
                        ``flow-9``) and one at TT and FF
routing, drc, lvs, ir   pass: no open, short or rule violation; the deck's rules;
                        every wire of the database in the GDS; 1.99% drop on VDD
the others              pass: size, placement, structure, design, bench, crossings,
                        coverage, equiv, grid, parasitics, corners, power
                        (135.6 mW), macros, gatesim, exceptions, constrained, sdc,
                        mutants, rtl, goals
======================  ==============================================================

The flow's own final report reads the ``scan_in[0]`` path at +1.1 ps at SS
where sign-off reads -10.6 ps. Sign-off's report
(``timing/func/SS/hold.rpt``) launches the input at the clock arrival of
``u_select.l5_record[282]`` (412.0 ps), its reference pin, and captures at
482.5 ps; the flow's figure was not broken down, so the difference is not
traced.

Own checks and views
--------------------

All ran inside ``make signoff``, which ended with exit 1 because ``make
tree-check`` failed (the sign-off run, OPEN, exits 0):

=============================  ============================================
Check                          Result
=============================  ============================================
``make flow-check``            PASS on the placed design
``make flow-test``             7 damaged copies of the placed design each
                               fail on the expected item, as they must
``make routed-check``          PASS: no signal wire above M7, none on M1 to
                               M4 in the keep-out, in the database and in
                               the GDS
``make routed-check-test``     fails on both damaged copies, as it must
``make tree-check``            FAIL: macro spread 46.7 ps at FF (20 at
                               most); offset 38.7 ps (30 to 70); port
                               registers 50.2 ps at FF and 91.4 ps at SS
                               (``clk``), 3.8 ps (``reg_clk``)
``make tree-check-test``       fails on a 0.1 ps limit, as it must
``make fourstate``             PASS
``make vt-mix``                PASS: 5,190 of 86,954 cells SLVT (6.0%)
``make vt-mix-test``           fails on a 1% limit, as it must
``make scan-sim``              PASS: 8 chains of the routed netlist shift
                               a random pattern
``make scan-sim-test``         fails with chain 3's scan input opened, as it
                               must
``make eco-vt-test``           the swap step stops on the resized hold
                               buffer (``hold20416``), as it must
=============================  ============================================

``make views NUM_CORES=2`` wrote the hand-off views of this design, each
corner in a session of its own: the largest clock-to-output arc of the
Liberty model is 687.1 ps in the slow view and 408.8 ps in the fast one.
``route.png`` (``flow-9``) shows this layout: the swaps change no wire and
no cell outline.
