Frozen RTL to global route
==========================

Run ``flow-6`` took the frozen RTL (62e6889, the timing fixes that
``flow-5`` called for) with the flow files of f424b2d through synthesis,
placement, the clock tree and global route in ``build/flow``, at three
threads beside other runs::

   make place NUM_CORES=3
   make grt NUM_CORES=3

Synthesis and placement
-----------------------

Synthesis now leaves adders to ABC. The design is 76,831 cells (14,849
flip-flops) and 10,419 um2 of standard cells, so the floorplan gives a die
of 285.12 by 178.20 um at 48%. The chains were stitched in 179 clock groups
into 8 chains of 1,856 and 1,857 flip-flops. The placed design passes
``make flow-check`` and ``signoff run --early`` (lock, placement, sdc,
constrained and exceptions), ``make vt-mix`` (5,941 of 74,742 cells SLVT,
7.9%) and ``make scan-sim``, whose broken-chain case fails as it must.

Clock tree
----------

The two paths of ``flow-5`` are gone: the tree met setup before its repair,
where ``flow-5`` had missed it on 1,926 endpoints::

   timing: setup slow worst     2.1 ps, total        0.0 ps, 0 failing endpoints, worst at u_main_table.u_tag_way3.g_narrow.u_sram/addr_in[3]

The repair added 1,942 hold buffers and left setup and hold met at both
corners (setup +2.1 ps at SS, hold +8.5 ps at FF).

Global route
------------

Global route had no overflow, at 24.7% usage (M2 33%, M3 35%, M4 31%). With
its parasitics, 23 endpoints missed setup by up to 65.5 ps (the overflow
macros' write data) and 2,216 missed hold by up to 133.8 ps (the region
table's entries). The repair closed both, with 708 more hold buffers, in
61 minutes at three threads:

=============================  ==============  ==============
Figure (global route)          SS              FF
=============================  ==============  ==============
Setup slack (ps)               +5.0            +285.5
Hold slack (ps)                +9.8            +8.9
``clk`` insertion, flops       365.7 to 661.9  221.6 to 416.5
``clk`` skew, flops            296.2           194.9
``reg_clk`` skew               4.8             4.6
Macro spread                   21.9            21.3
Macro offset, mean             73.1            45.3
Hold buffers                   3,859           3,859
=============================  ==============  ==============

The skew of ``clk`` grew from 84 ps at FF after the tree to 195 ps with
global-route parasitics, and the region table's hold misses appeared at
the same time. Its 64 entries each have a clock gate and a small subtree,
and the latest flip-flops now arrive about 150 ps after the tree's
estimate. That was not traced further in this run; it is the first thing
to read before detailed route. The macro spread, 21.3 ps at FF, is just
over the plan's 20 ps.

Not run
-------

Detailed route, GDS and sign-off were not started on this design.
