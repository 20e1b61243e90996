Run flow-21: A0 with the repaired RTL, routed and signed off but for clock slew
================================================================================

A0 at 373f60e, on the build folder of ``flow-20``::

   make signoff NUM_CORES=12 SIGNOFF_JOBS=8 ECO_LEVELS=

Synthesis ran again and wrote the same netlist as ``flow-20`` (78,493
cells, compared by ``cmp``). Placement did not run again: its stage inputs
(``PLACE_INPUTS`` in the Makefile) name the floorplan database and the
flow's scripts but not the constraints, and the floorplan database was the
same, so ``flow-20``'s placement, made with ``reg_rst_n`` bounded at
5,000 ps, was kept. Every stage from the clock tree on read the committed
constraints. A clean build from this commit places again with the 1,176 ps
bound, so its layout need not match this one.

==========================  ============  ==========
stage                       time          peak
==========================  ============  ==========
synthesis and floorplan     4 min         not recorded
clock tree and shift hold   11 min        not recorded
global route                40 min        not recorded
detailed route              1 h 13 min    44.2 GB
threshold-voltage step      23 min        not recorded
straps, final report, GDS   7 min         not recorded
sign-off run and checks     29 min        not recorded
==========================  ============  ==========

Global route left setup at -38.2 ps at SS on nine macro write-data pins
(``u_tag_way3`` ``wd_in[29]`` worst), with the macro branch 109.8 ps
ahead of its launching flip-flops at SS and 48.4 ps at FF. Detailed route
ended with no violation; the extraction then read setup -48.6 ps at SS on
52 endpoints and hold -3.7 ps at FF on 6. The threshold-voltage step made
72 swaps to SLVT (62 in its setup rounds, 10 single swaps for hold)::

   timing: setup slow worst     5.4 ps, total        0.0 ps, 0 failing endpoints
   timing: hold  fast worst     1.1 ps, total        0.0 ps, 0 failing endpoints

Sign-off run: ``SIGNOFF FAIL itp``, 27 passed, failed ``clocks`` alone
(summary in ``runs/flow-21-signoff.txt``, row of ``runs/signoff.csv``)::

   FAIL  clocks       11 of 13 items passed, 786 s
           fail slew/func/TT: 78.055 ps (at most 60), u_selector_tables.g_capture[1].row_q[43]$_DFF_P_/CLK; 13 of 14850 pins over

The 13 pins are every sink of one gated leaf net,
``clknet_3_4_0_u_selector_tables.g_capture[1].u_gate.gated_clk``: 13
flip-flops within 3 by 6 um at x = 222 to 225 um, driven by a BUFx12 at
x = 199.7 um, 23 um west of them. The tree report showed it from global
route on (19 pins over 60 ps at SS, 89.5 ps at most), and ``flow-19`` had
no clock pin over 60 ps. No step after the tree moves or sizes a leaf
buffer, so the fix is a new tree: a leaf buffer placed at its sinks, or a
tree check that fails on a clock pin over 60 ps at TT before route. It
was not made in this session.

==========================  ==================  ==================
figure                      flow-19             flow-21
==========================  ==================  ==================
setup, SS                   +8.543 ps           +4.445 ps
hold, FF                    +0.898 ps           +0.985 ps
clock pin slew, TT          45.2 ps             78.1 ps (13 over)
``clk`` skew, SS            190.0 ps            207.7 ps
macro branch lead, FF       33.2 ps             41.7 ps
hold buffers                5,068               5,641
IR drop, VDD / VSS          0.940% / 1.228%     0.941% / 1.228%
power, TT workload          140.2 mW            141.0 mW
cells (sign-off's count)    71,092              70,911
==========================  ==================  ==================

The IR drop meets the block's 1.25% per rail. Every own check of ``make
signoff`` passed, and each bad-input case failed as it must.
