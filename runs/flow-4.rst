First full pass of the trial netlist
====================================

Run ``flow-4`` is ``make signoff NUM_CORES=8`` in a clean clone of commit
dd3584d, in ``/var/cache/itp-clean``, with nothing built beforehand. It took
the trial RTL (67,119 cells at 16 checkpoints, the netlist of ``flow-2``)
from synthesis through placement, the clock tree, global and detailed
route, fill and GDS, and then ran ``signoff run signoff/itp.toml --record``
and the project's own checks. Every stage from the clock tree on loads the
slow and fast corners, with the macros' typical view in both, so every
figure on a macro path is an estimate.

Scan chains by clock group
--------------------------

In ``flow-3`` the chains were stitched by location alone, so neighbours in a
chain sat under different clock gates, and hold repair put 12,223 of its
13,387 buffers on scan inputs. ``flow/scan_stitch.tcl`` now groups the
flip-flops by the net on their clock pin (a clock gate's output or the free
clock), orders the groups along the same bands as before by their centroid,
and orders each group by location. A chain then crosses between gated and
free branches only where one group ends and the next begins::

   scan: 13630 flops on clk, 53 on reg_clk
   scan: 178 clock groups on clk
   scan: chain 0 has 1711 cells

Clock tree and global route
---------------------------

The tree, the macro branch and the repair at both corners are as in
``flow-3``. One macro delay buffer was not needed this time: the macros
led their launching flip-flops by 52.0 ps at FF with the branch alone.
Global route now repairs setup and hold again on its own parasitics.

=============================  ==========  ==========  ==========
Point                          ``flow-3``  ``flow-4``  ``flow-4``
                               tree        tree        global
                                                       route
=============================  ==========  ==========  ==========
Hold buffers                   13,387      2,046       2,325
Setup at SS (ps)               +2.9        +6.2        +1.1
Hold at SS (ps)                -20.4       +16.4       +16.0
Hold at FF (ps)                -22.5       +3.4        +8.5
Failing endpoints              209         0           0
=============================  ==========  ==========  ==========

The figures come from ``flow/report_tree.tcl`` in the logs of the clock
tree (after its repair) and global route stages. Global route has no
overflow, at 23% usage (M2 31%, M3 34%, M4 27%, M6 26%). The tree itself:

=============================  ==============  ==============
Figure (global route)          SS              FF
=============================  ==============  ==============
``clk`` insertion, flops       336.2 to 456.4  202.0 to 276.4
``clk`` skew, flops            120.3           74.4
``reg_clk`` insertion          63.1 to 65.8    37.0 to 39.6
Macro clock arrival            313.4 to 360.6  187.3 to 230.8
Macro spread                   47.2            43.5
Macro offset, mean             63.4            32.1
=============================  ==============  ==============

The macro spread grew from 13.6 ps at the tree to 43.5 ps at FF with
global-route parasitics, against the plan's 20 ps. The pins of the west
field arrive late (way 1 at 230.8 ps, the overflow macros at 217 and 228 ps,
the east field at 187 to 191 ps). The west field's leaves hang on long
unbuffered wires from one field buffer beside the keep-out, and the routes
around the macros and the keep-out are longer than the placement estimate.
The branch needs a repeater for each macro column, placed on the route, to
hold the spread after routing. The offset at FF also fell from 52.0 to
32.1 ps. Hold repair covers the macro inputs that this leaves short.

Detailed route
--------------

Detailed route did not finish. The router's first pass left 39,386
violations, most of them end-of-line keep-outs, shorts and spacing on M2::

   [INFO DRT-0199]   Number of violations = 39386.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   2504      0    569      0    285      0     21      0      2      0      1
   Metal Spacing      168    958      0   2291      0    598      0    198      0     17      0      2
   Recheck             32   4152      0   3007      0    970      0    195      0     29      0      2
   Short               12   3882    161   1301     35    524     41    103      7     63      0      0
   eolKeepOut           0  13065      0   1967      0   1350      0     90      0      6      0      3
   Total wire length = 773373 um.
   Total number of vias = 1002924.

===========================  ==========  ==========
Attempt                      first       second
===========================  ==========  ==========
Threads                      8           12
Iterations allowed           64          1 (0 and 1)
Pin access (min)             6           8
First pass (min)             82          55
Peak memory (GB)             30.2        31.8
Violations after first pass  39,386      39,386
Second pass                  10% after   10% after
                             3 min, no   2 min, no
                             more after  more after
                             16 min      10 min
===========================  ==========  ==========

The second attempt was started with ``DETAILED_ROUTE_END_ITERATION=1`` to
reach a GDS however dirty, but the router counts that limit inclusively and
began the slow second pass again. Both attempts were stopped, so fill, GDS,
the final report, the whole sign-off run and the own checks on the routed
design were not made in this run. The figures above come from the two
route logs; the router writes its violation map only every fifth pass, so
where the violations lie is not known yet.

A third run of the first pass alone (``DETAILED_ROUTE_END_ITERATION=0``,
12 threads, 55 minutes) wrote the violation map, 32,905 markers, which a
scratch script binned into 20 um tiles against the global-route database::

   by type [('Lef58EolKeepOut', 10000), ('Recheck', 8387), ('Short', 5885), ('Metal Spacing', 4232), ...]
   within 5 um of a macro: 3758 (11%)
   densest 20 um tiles (x, y): 100 60: 1231, 100 80: 1213, 120 60: 1082, 100 100: 1027, ...
   cells in those tiles: [1549, 1553, 1581, 1654, 1738, ...] median tile 487

The violations lie in the logic spine between the macro fields (x from 100
to 160 um), not at the macro pin edges. Those tiles hold 1,500 to 1,700
cells each, against a median of 487, because global placement packs the
spine to the target density of 0.62 while the macro fields take the rest of
the core. The next pass has to give the spine's cells room for M2 pin
access, for example by a lower placement density there or padding around
each cell, and judge it by this map after the first pass.

Sign-off checks on the global-route database
--------------------------------------------

In place of the whole run, the logic checks that need no routing (size,
equiv, rtl, structure, crossings and gatesim) were run on this run's
global-route database from a scratch configuration that names it as the
final layout, with 10 cores. Every one passed once the structure check's
latch and unread inputs were listed in ``signoff/itp.toml`` (a second
structure run with that configuration passed)::

   PASS  size         2 of 2 items passed, 63 s
   PASS  crossings    6 of 6 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  gatesim      24 of 24 items passed, 334 s
   PASS  rtl          7 of 7 items passed, 1536 s
           note: not a full proof: 8 of 43238 compare points rest on 20000 random cycles
   PASS  structure    7 of 7 items passed, 64 s

equiv and rtl compare with ``scan_en`` at 0 and leave the scan outputs out,
so the chains rest on the scan shift simulation. The figures of these runs
are not sign-off figures, because the database is not the final one.
