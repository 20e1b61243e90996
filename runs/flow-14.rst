Run flow-14: clean checkout at eafebcc
======================================

This run made ``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` from a clean
clone of the repository at eafebcc, with an empty build folder. The
machine had been replaced since ``flow-13``, and every earlier build folder
was gone with the old one. It is the first run from synthesis with the
threshold-voltage step of dc85133 (the SDC read afresh, no swap on clock
cells that clock more than 300 registers, the macro branch balanced after
route) and the tree of eafebcc (the 1,039 port registers that sign-off
counts, the macro branch left 42 to 65 ps ahead at global route).

Synthesis gave the same netlist as ``flow-8`` and ``flow-9`` (78,587 cells).
Stage times from the logs' dates: synthesis 4 min, floorplan 2 min,
placement 13 min, clock tree 18 min, shift-mode repair 2 min, global route
28 min.

Clock tree and global route
---------------------------

After the tree (``4_1_cts.log``)::

    cts: 8 port register groups moved a stage nearer the root, 146 delayed
    tree: clk     slow 1039 port registers at  438.2 to  524.4 ps,  61.3 ps from the mean at most
    tree: clk     fast 1039 port registers at  260.6 to  312.7 ps,  33.6 ps from the mean at most
    tree: macro offset fast  53.1 ps ahead of the mean launching flop (  6.7 to 101.7)
    tree: 4438 hold buffers in the design
    timing: setup slow worst    20.4 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  fast worst     9.4 ps, total        0.0 ps, 0 failing endpoints

After global route and its hook (``5_1_grt.log``)::

    grt: 593 delay buffers on short hold paths
    tree: clk     slow 14796 flops, insertion  323.4 to  611.2 ps, mean  479.5, skew 287.8 ps
    tree: clk     fast 14796 flops, insertion  194.7 to  374.7 ps, mean  290.3, skew 180.0 ps
    tree: clk     slow 1039 port registers at  445.7 to  533.9 ps,  54.4 ps from the mean at most
    tree: macros fast 22 pins at  230.7 to  239.5 ps, spread   8.8; 765 launching flops at  235.8 to  330.2 ps, mean  284.7
    tree: macro offset fast  48.2 ps ahead of the mean launching flop ( -0.7 to  93.8)
    tree: 5883 hold buffers in the design
    timing: setup slow worst    20.2 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  fast worst    12.0 ps, total        0.0 ps, 0 failing endpoints

Global route had no overflow, and these figures are those of the trial of
the same files on ``flow-9``'s placement (the placement is the same). The
port registers are within sign-off's 58.8 ps of the mean at SS (5% of the
period); the threshold-voltage step aims at 50.8 ps after route, to leave
a margin for the extraction.

Detailed route
--------------

Detailed route ran on 12 threads from 13:23 (``5_2_route.log``). This
machine ran it about 1.9 times slower than the one of ``flow-9`` (same
netlist, placement and thread count)::

    Pass   Violations   Minutes   flow-9
    0      31,563       56.4      31,911 in 30.6
    1      4,599        86.1      4,580 in 41.1
    2      2,955        53.8      2,928 in 30.5
    3      52           29.2      56 in 14.0
    4      10           14.2      6 in 0.9
    5      10           6.5       6, short
    6      0            18.7      0 in 3.3

The router ran to its end with no violation, in 4 h 25 min (2 h 1 min in
``flow-9``), with 42.6 GB of peak memory. Fill followed at 17:51, and the
threshold-voltage step started at 17:52.

Threshold-voltage step, final report and GDS
---------------------------------------------

The session ended while the threshold-voltage step ran. The build folder
was kept, and the next session ran ``make signoff NUM_CORES=12
SIGNOFF_JOBS=8`` again in the same checkout, at 3b70453, whose stage inputs
equal eafebcc's (only the README, ``runs/`` and ``signoff/pending``
differ). The content stamps of every stage through detailed route matched,
so the make restarted at the threshold-voltage step (18:33 to 19:30). Its
log (``5_6_eco_vt.log``)::

    eco_vt: before the swaps
    tree: macro offset fast  38.9 ps ahead of the mean launching flop ( -7.3 to  88.8)
    timing: setup slow worst   -15.0 ps, total      -37.4 ps, 4 failing endpoints
    timing: hold  fast worst    -2.2 ps, total       -4.0 ps, 3 failing endpoints
    eco_vt: setup round 0, 13 paths under 5 ps, 15 cells swapped to SLVT
    eco_vt: state before the single swaps (setup and hold at SS, then FF; slew; ports): 0 0.0 0 0.0 0 0.0 4 7.825745 7 95.63000000000005 0 0.0
    eco_vt: macro offset at FF 38.9 ps, was 38.9; spread 12.6 ps, was 12.6
    eco_vt: 4 of 4 single swaps kept; state after them: 0 0.0 0 0.0 0 0.0 0 0.0 0 0.0 0 0.0
    eco_vt: 19 cells swapped to SLVT and 0 to LVT; 14435 SLVT cells of 279697

Detailed route took setup from +20.2 ps at global route to -15.0 ps at SS
(35.2 ps, as in ``flow-11``), and left the macro branch 38.9 ps ahead at FF
(48.2 ps at global route): the aim of 42 to 65 ps at global route (eafebcc)
left enough for what route takes, and the step's own balancing of the
branch had nothing to do. The four single swaps were leaf clock buffers and
one placement buffer, for the slew at SS and three hold misses at FF.

The M8 and M9 straps (``5_7_eco_grid.log``): 15 on M8 and 25 on M9 for each
of VDD and VSS. The final report (``6_report.log``, 13.5 minutes), on the
extracted parasitics read into each corner::

    tree: clk     slow 1039 port registers at  420.8 to  510.9 ps,  50.3 ps from the mean at most
    tree: macros fast 22 pins at  224.8 to  237.4 ps, spread  12.5; 765 launching flops at  226.4 to  322.4 ps, mean  272.6
    tree: macro offset fast  39.1 ps ahead of the mean launching flop ( -7.2 to  88.9)
    tree: 5883 hold buffers in the design
    timing: setup slow worst    11.3 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  slow worst    19.9 ps, total        0.0 ps, 0 failing endpoints
    timing: setup fast worst   278.3 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  fast worst     1.4 ps, total        0.0 ps, 0 failing endpoints

The GDS was streamed at 19:44.

Whole sign-off run
------------------

The first whole run (``make signoff-run``, 19:44 to 20:42, 58 minutes on 8
jobs) read the pending list of ``flow-12`` and ended SIGNOFF FAIL with 26
checks passed. Slack passed every item (setup +11.27 ps at SS, hold
+1.386 ps at FF, the worst of both modes), and failed only because the row
``itp:slack`` had nothing left under it. Electrical failed on slew at FF::

    FAIL  electrical   11 of 13 items passed, 855 s
            fail slew/func/FF: 6 pins over; worst _101377_/A2 0.3239 ns (at most 0.32), _101941_/A2 0.323 ns (at most 0.32)
            fail slew/shift/FF: 6 pins over; worst _101377_/A2 0.3239 ns (at most 0.32), _101941_/A2 0.323 ns (at most 0.32)

Diagnosis, from sign-off's reports and a timing session on its own
parasitics: the six pins are loads of ``net14147``, which one LVT BUFx6f
(``place14150``, a buffer of the placement's repair) drives into 30
AOI21x1 inputs spread over 55 by 10 um. The routed net has 6.4 kOhm of
resistance in 168 segments and 20 fF of wire. At the far loads the wire
sets the slew: 0.3239 ns at FF with 17 ps at the driver, 0.312 ns at SS
with 101 ps at the driver, and 0.3097 ns at TT. It is worst at FF because
the AOI21x1 input is a fifth larger there (1.15 against 0.93 fF). The
threshold-voltage step read slew at SS only, and a swap of the driver
cannot move a slew that the wire sets. Global route had estimated 245 to
247 ps at FF for the six pins (probe on ``5_1_grt.odb`` with
``estimate_parasitics -global_routing``), under the 256 ps that its 20%
slew margin allows. Over the whole block (``set_max_transition 150``
on both databases), pins over 250 ps after route had 1.12 (SS) and 1.17
(FF) times their global-route slew as a median, and up to 1.39 and 1.47.

The pending list then lost the rows ``itp:slack`` and
``tree_macro_offset`` (``make tree-check`` passed, below), and gained
``itp:electrical:slew/func/FF`` and ``itp:electrical:slew/shift/FF``. A
second whole run, ``signoff run signoff/itp.toml --record -j 8 --out
build/signoff/itp-open``, made the figures in ``runs/signoff.csv``; its
excerpt is in ``flow-14-signoff.txt``.

Own checks
----------

The make ran the project's checks after the first sign-off run:

========================  =====================================================
Check                     Result
========================  =====================================================
flow-check, flow-test     pass; the bad placements fail as they must
routed-check              pass: outline, keep-out (no cell, supply shape or
                          signal wire on M1 to M4), pins, macros, 8 chains of
                          1,856 and 1,857 flip-flops, no signal above M7; the
                          GDS has no shape in the keep-out
routed-check-test         the wire and the M3 shape in the keep-out fail
tree-check                pass: macros 39.1 ps ahead of their launching
                          flip-flops at FF (30 to 70 wanted), 12.5 ps apart
                          (20 at most); 22.7 ps apart at SS
tree-check-test           fails on a 0.1 ps spread, as it must
fourstate                 pass
vt-mix, vt-mix-test       5,058 of 90,876 standard cells SLVT (5.6%, limit
                          28%); fails at a 1% limit, as it must
scan-sim, scan-sim-test   pass; the broken chain fails
eco-vt-test               a separate ``make eco-vt-test NUM_CORES=4``, started
                          at 19:21 on the same inputs while the step itself
                          ran, saw the step stop on the resized buffer
                          (``eco_vt: hold20434 moved, changed cell or changed
                          a connection``). The make's own run of it was
                          stopped by hand at 21:34 to leave memory for the
                          detailed route of run ``flow-15``, so ``make
                          signoff`` ended with exit 1 on that item only
========================  =====================================================

Clock tree figures at the end (``make tree-check``): ``clk`` insertion 307.0
to 603.8 ps at SS (skew 296.8 ps) and 186.4 to 371.7 ps at FF (185.3 ps);
``reg_clk`` skew 4.2 ps at SS; the 1,039 port registers of ``clk`` within
50.3 ps of the mean at SS; clock pin slew at most 43.0 ps at SS; 5,883 hold
buffers.

Result
------

* Slack is met at every corner and mode: setup +11.27 ps at SS, hold
  +1.386 ps at FF (``runs/signoff.csv``). The hold miss of ``flow-12`` is
  gone with the SDC read afresh in the threshold-voltage step.
* The macro branch meets the plan after route for the first time (39.1 ps
  ahead at FF, 12.5 ps apart).
* One item stays open: slew at FF on the six loads of ``net14147``, by up
  to 3.9 ps. It needs a change before detailed route, since the router
  cannot take a repair after it on this block (``flow-10``).

The fix for the next run (3e22518, run ``flow-15``):
repair slew at global route with a 32% margin instead of 20%, and
judge slew at SS and FF in the threshold-voltage step.
