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

Where it stopped
----------------

The session ended while the threshold-voltage step ran, which ends the run
with it. ``5_route.odb`` and the fill database were written with their
content stamps, so if the build folder is kept, ``make signoff`` at eafebcc
starts again from the threshold-voltage step; the final report, GDS, whole
sign-off run and own checks of this run were not reached.

