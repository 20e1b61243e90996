Frozen RTL without AO221 and with M6 free for the clock
=======================================================

Run ``flow-8`` took the frozen RTL (62e6889) from an empty build folder
with the two fixes that ``flow-7`` called for, committed before the stages
that read them, in a second work tree of bb89b5f at 14 threads::

   make synth floorplan place cts grt route final gds NUM_CORES=14

* d33c870 leaves ``AO221*`` out of synthesis and repair. In ``flow-7``
  ``AO221x1``, 2.4% of the cells, lay under 22.8% of the router's M2
  markers.
* bb89b5f holds back 5% of M6 in global route in place of 25%, since M6 is
  the only horizontal layer over the macro columns and global route had
  detoured clock nets round the west field.

Synthesis and placement
-----------------------

Without ``AO221`` the design is 78,587 cells (76,831 in ``flow-6`` and
``flow-7``) and 11,783 um2 with scan flip-flops, so the floorplan gives the
same die of 285.12 by 178.20 um at 48%, with the keep-out at 51.0 to 69.0
by 80.1 to 98.1 um. Placement is as in ``flow-7`` (density 0.50, one site of
padding).

Clock tree and global route
---------------------------

=============================  ============  ============  ============  ============
Figure                         tree, SS      tree, FF      global        global
                                                           route, SS     route, FF
=============================  ============  ============  ============  ============
Setup slack (ps)               -1.3          +262.5        -4.6          +260.2
Hold slack (ps)                +10.0         +9.9          +10.2         +9.5
``clk`` skew, flops            129.3         96.2          134.8         112.5
Macro spread                   17.7          7.8           31.7          15.8
Macro offset, mean             73.1          51.3          85.4          60.9
Hold buffers                   2,391         2,391         3,158         3,158
=============================  ============  ============  ============  ============

After the tree setup missed by 1.3 ps at SS on one endpoint, and after
global route by 4.6 ps on the same one (``u_update.stage_tag_changed_q``).
The leaves needed no trim buffer this time, only smaller leaves. Global
route had no overflow, at 30.7% usage (M2 48.7%, M3 45.0%, M4 38.5%, M6
32.4%), and 1,228,777 um of wire (1,356,317 in ``flow-7``). The tree stage
took 6 minutes and global route 14 (9 and 33 in ``flow-7``, whose repair
had the detours to mend). Against ``flow-7`` at global route, the clock
skew fell from 160.5 to 112.5 ps at FF, the macro spread from 87.6 to 15.8
ps, within the plan's 20 ps, and the macros lead their flip-flops by 60.9
ps, inside the 30 to 70 ps of the tree check.

Detailed route
--------------

The router's first pass, in 25 minutes at 14 threads with a peak of 36 GB,
left 27,271 violations (33,143 in ``flow-7``)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    408      0    279      0     71      0      8      0
   EOL                  0   1360      0    202      0    152      0     21      0     12      0      2
   Metal Spacing       84    613      0   1407      0    710      0    153      0     71      0      4
   Recheck             26   4137      0   2504      0    843      0    203      0     66      0      5
   Short                0   2095     92    453     22    590     29    170     16    156      9      1
   eolKeepOut           0   8490      0    742      0    933      0     81      0     42      0      9

M2 end-of-line keep-outs fell from 11,841 to 8,490, but the count is still
far from a clean route. The same tally by cell now puts ``OA211x2`` (8.5%
of the cells) under 21.9% of the 16,419 M2 markers, 0.49 a cell, and
``OA22x2`` (2.9%) under 6.6%; the scan flip-flops stay in proportion
(20.9% of the markers, 17.3% of the cells). The worst 20 um tile holds 663
markers (973 in ``flow-7``).

Fill, extraction and GDS
------------------------

=============================  ==============  ==============
Figure (extracted)             SS              FF
=============================  ==============  ==============
Setup slack (ps)               -48.5           +269.3
Hold slack (ps)                -3.0            -7.1
``clk`` skew, flops            137.8           109.0
Macro spread                   26.4            15.6
Macro offset, mean             68.9            49.8
=============================  ==============  ==============

Setup misses on 5 endpoints at SS by 113.3 ps in all, worst the update
stage's ``stage_tag_changed_q``, which global route had left 4.6 ps short;
hold misses on one endpoint at SS and six at FF (14.7 ps in all). The
macros now meet the plan at FF: 15.6 ps apart and 49.8 ps ahead of their
launching flip-flops.

Sign-off
--------

``make signoff-run SIGNOFF_JOBS=11`` ran the whole ``signoff run
signoff/itp.toml --record`` on this GDS in 24 minutes and wrote
``runs/signoff.csv``. The second work tree's parent holds no copy of the
lock, so ``lock`` was N/A there; it passes in the main checkout. The
verdict is SIGNOFF FAIL: 19 checks pass, crossings fails, and routing, ir,
drc, lvs, slack, clocks and electrical fail but stand open in
``signoff/pending`` (rows then written for ``flow-7``).
``runs/flow-8-signoff.txt`` holds its summary lines.

======================  ==============================================================
Check                   Result and cause
======================  ==============================================================
crossings               FAIL: chain 7 now ends on ``u_reg_port.reg_rdata[6]``, while
                        the entry named ``access_addr`` for ``flow-7``. With the
                        entry back on ``reg_rdata``, ``--only crossings`` passes
                        (6 of 6). The last flip-flop follows the placement, which
                        is a weakness of the stitch
routing, drc, lvs       open: the router's first-pass violations; LVS finds 1,564
                        shorts (1,652 in ``flow-7``)
slack                   open: func setup -48.5 ps at SS on 5 endpoints (44 in
                        ``flow-7``), hold -2.7 ps at SS on one and -7.1 ps at FF on
                        six (63 in ``flow-7``); shift hold -333.2 ps at SS on 102
                        endpoints and output hold -249.0 ps on 34 ``reg_rdata``
                        ports, as in ``flow-7``
clocks                  open: clock slew of 206.0 ps against 60 ps on 135
                        flip-flops (the checkpoints' gated clocks)
electrical              open: slew over the limit on 132 pins at SS (0.377 ns
                        against 0.32, 310 in ``flow-7``), and four scan ports
                        (``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``,
                        ``scan_out[7]``) meet logic with no buffer
ir                      open: 4.54% on VDD and 3.66% on VSS against 2%, at the same
                        register files as in ``flow-7``
the others              PASS: size, structure, placement, bench, design, coverage,
                        equiv, grid, parasitics, corners, power (134.6 mW), macros,
                        gatesim, exceptions, constrained, sdc, mutants, rtl, goals
======================  ==============================================================

Own checks on the routed design
-------------------------------

=============================  ============================================
Check                          Result
=============================  ============================================
``make routed-check``          PASS: no signal wire above M7, none on M1 to
                               M4 in the keep-out, in the database and in
                               the GDS
``make routed-check-test``     fails on both damaged copies, as it must
``make tree-check``            PASS: macro spread 15.6 ps at FF (20 at
                               most), offset 49.8 ps (30 to 70); port
                               registers skew 42.6 ps (``clk``) and 3.8 ps
                               (``reg_clk``) at FF
``make tree-check-test``       fails on a 0.1 ps limit, as it must
``make vt-mix``                PASS: 5,105 of 85,816 cells SLVT (5.9%)
``make vt-mix-test``           fails on a 1% limit, as it must
``make scan-sim``              PASS: 8 chains of the routed netlist shift
                               a random pattern
``make scan-sim-test``         fails with chain 3's scan input opened, as it
                               must
=============================  ============================================

``make fourstate`` reads the RTL only, which is unchanged since ``flow-7``,
where it passed. ``route.png`` now shows this run.

Later detailed-route passes
---------------------------

The router was run again on ``flow-8``'s global route (bb89b5f, 12
threads), with no limit on its passes, to see whether this placement
converges. It was stopped in its third pass to free memory for ``flow-9``.

=====  ===========  ==========  ================
Pass   Violations   Minutes     Peak memory (GB)
=====  ===========  ==========  ================
0      27,271       26          35.7
1      3,132        38          38.5
2      2,071 at     11 for 60%  38.5
       60%
=====  ===========  ==========  ================

The second pass left 873 M2 end-of-line keep-outs, 439 M3 spacing and 430
M2 recheck markers, a tenth of the first pass's. The router therefore makes
steady progress on this placement, though it was not seen to finish, and
the flow now lets it run to its own end (c592a23).
The pass figures are from the router's log (``DRT-0199``).
