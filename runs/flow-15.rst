Run flow-15: global route with a wider slew margin, SIGNOFF PASS
================================================================

This run starts from ``flow-14``'s clock tree (its build folder up to
``4_cts.odb``, copied with its content stamps) at 3e22518, which repairs
slew at global route with a 32% margin instead of 20% (``flow/grt_pre.tcl``)
and makes the threshold-voltage step judge slew at SS and FF. The stamps
of synthesis to the tree matched, so ``make grt NUM_CORES=12`` and then
``make route NUM_CORES=12`` ran global route and detailed route only.

The cause that it answers is in ``flow-14.rst``: six loads of one net
over the 0.32 ns slew limit at FF after route, where global route had
estimated 245 to 247 ps. The comment in ``grt_pre.tcl`` gives 240 ps for
that net at global route; that is a load that stayed under the limit, and
the six loads over it read 245 to 247 ps.

Global route
------------

The resizer's slew repair at global route (``5_1_grt.log``)::

    flow-14: [INFO RSZ-0034] Found 168 slew violations.
             [INFO RSZ-0038] Inserted 342 buffers in 167 nets.
    flow-15: [INFO RSZ-0034] Found 402 slew violations.
             [INFO RSZ-0038] Inserted 797 buffers in 382 nets.

After the hook (macro balance and hold delays)::

    grt: 61 trim buffers on the macro leaves
    grt: macro offset at fast 35.6 ps
    grt: clk_macro_delay_0 made a BUFx12
    grt: clk_macro_delay_1 made a BUFx12
    grt: macro offset at fast 38.3 ps
    grt: 604 delay buffers on short hold paths
    tree: clk     slow 1039 port registers at  447.8 to  536.0 ps,  54.4 ps from the mean at most
    tree: macros fast 22 pins at  244.7 to  253.8 ps, spread   9.1; 765 launching flops at  237.3 to  331.8 ps, mean  286.2
    tree: macro offset fast  38.3 ps ahead of the mean launching flop (-10.6 to  83.9)
    tree: 5846 hold buffers in the design
    timing: setup slow worst    19.9 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  slow worst    20.4 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  fast worst    12.0 ps, total        0.0 ps, 0 failing endpoints

Global route had no overflow (M2 49.2%, M3 46.6% of their resources).

Against ``flow-14``'s global route (setup +20.2 ps, hold +12.0 ps at FF,
macro offset 48.2 ps, 35 trims), timing is the same, but two things are
worse:

* The macro offset ends at 38.3 ps against the 42 to 65 ps that the hook
  aims at. The branch arrived 30.9 ps apart at FF before balancing (61
  trims, against 35), the trims took the offset to 35.6 ps, and the hook
  had only the two BUFx4 of the branch's delay chain to make faster. In
  ``flow-14`` detailed route took 9.3 ps of the offset; the same here
  would leave about 29 ps, under the 30 ps that ``make tree-check`` wants,
  and the threshold-voltage step's branch swaps then have to make it up
  (28.0 to 32.2 ps by the step's own estimate in ``flow-13``).
* The slew tail. ``flow/report_slew.tcl`` (``make grt-slew``, added after
  this run and run on each build's ``5_1_grt.odb`` through the ORFS
  ``run`` target, 2 threads) counted:

  =====================  ===========  ===========
  Global-route slew      ``flow-14``  ``flow-15``
  =====================  ===========  ===========
  pins over 218 ps, SS   2,131        89
  pins over 218 ps, FF   209          32
  pins over 256 ps, SS   13           25
  pins over 300 ps, SS   0            10
  worst, SS              267.7 ps     320.0 ps
  worst, FF              252.1 ps     270.1 ps
  =====================  ===========  ===========

  The worst pins of ``flow-15`` lie on nets that the repair did not
  touch, with the same pins and placement as in ``flow-14``, but longer
  global routes: the guides of ``net17880`` (17 pins) add up to 207 um
  against 124 um, ``net16324`` 207 against 93, ``net14115`` 245 against
  178. By reasoning, the incremental global route after the 797 new
  buffers routes the nets that legalization touched around the congestion
  that the others already hold; this was not traced in the router. On
  ``flow-14``, pins over 200 ps at global route ended at 0.99 (SS) and
  1.07 (FF) times that after route (median), so the ten pins over 300 ps
  at SS are likely to end over the 0.32 ns limit after route, unless the
  threshold-voltage step's swaps of their drivers reach them.

Its worst pins on ``flow-15``::

    slew: SS 38102 pins over 150 ps; over 200: 2899, over 218: 89, over 256: 25, over 300: 10, over 320: 1
    slew: SS  320.0 ps at u_checkpoints.g_entry[15].g_live.snapshot_q[0]$_DFF_P_/SI, net _011933_ with 4 loads
    slew: SS  302.6 ps at _123455_/A2, net net16324 with 5 loads
    slew: FF 2332 pins over 150 ps; over 200: 43, over 218: 32, over 256: 8, over 300: 0, over 320: 0
    slew: FF  270.1 ps at _126105_/A1, net net14115 with 8 loads

and on ``flow-14``::

    slew: SS 41456 pins over 150 ps; over 200: 5741, over 218: 2131, over 256: 13, over 300: 0, over 320: 0
    slew: FF 3644 pins over 150 ps; over 200: 407, over 218: 209, over 256: 0, over 300: 0, over 320: 0
    slew: FF  247.4 ps at _101377_/A2, net net14147 with 30 loads

So the wider margin alone is not the fix. The next change, to be judged
at global route: after the hook's last incremental route, find the pins
whose estimated slew is over the margin at either corner, and repair them
there (a full global route of the final netlist, or a repair of those
nets), before detailed route.

Detailed route
--------------

Detailed route started at 21:29 on 12 threads, since only a route started
then could end within the session (``flow-14``'s took 4 h 25 min on this
machine). It ended at 01:30 with no violation after 8 passes, in 3 h 59
min of routing (4 h 2 min for the stage), with 44.1 GB of peak memory
(42.6 GB in ``flow-14``). The router's log (``5_2_route.log``)::

    Pass   Violations   Minutes   flow-14
    0      32,063       42.9      31,563 in 56.4
    1      4,575        81.6      4,599 in 86.1
    2      2,925        57.5      2,955 in 53.8
    3      62           26.8
    4      6            14.2
    5      5
    6      5
    7      0            12.4

Filler cells and ``5_route.odb`` were written at 01:31. That session's
records end at pass 1, since the work was landed at 00:09 while the router
ran.

Threshold-voltage step, final report and GDS
--------------------------------------------

The next session linked ``build`` to the kept build folder (``itp-build16``
in the build cache) in a checkout at ae4aa72, whose stage inputs through
detailed route equal 3e22518's; the content stamps of synthesis to
detailed route were computed into copies first and all matched. Then
``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` started at the
threshold-voltage step (02:17 to 03:02). Its log (``5_6_eco_vt.log``)::

    eco_vt: before the swaps
    tree: macro offset fast  30.0 ps ahead of the mean launching flop (-17.4 to  81.5)
    timing: setup slow worst   -28.2 ps, total      -59.3 ps, 4 failing endpoints
    timing: hold  fast worst    -1.5 ps, total       -1.5 ps, 1 failing endpoints
    eco_vt: setup round 0, 9 paths under 5 ps, 13 cells swapped to SLVT
    eco_vt: setup round 1, 1 paths under 5 ps, 3 cells swapped to SLVT
    eco_vt: state before the single swaps (setup and hold at SS, then FF; slew; ports): 0 0.0 0 0.0 0 0.0 5 5.250217 0 0.0 2 1.2602359936040841
    eco_vt: kept clk_macro_delay_1 in SL, macro offset at FF 31.5 ps
    eco_vt: kept clk_macro_delay_0 in SL, macro offset at FF 32.2 ps
    eco_vt: 7 of 7 single swaps kept; state after them: 0 0.0 0 0.0 0 0.0 0 0.0 0 0.0 0 0.0
    eco_vt: 23 cells swapped to SLVT and 0 to LVT; 14501 SLVT cells of 280418

The step read no pin within 10 ps of the slew limit at SS or FF (the fifth
pair of the state), so the slew tail of the global route did not reach the
limit after route. Detailed route took setup from +19.9 ps at global route
to -28.2 ps at SS (48.1 ps, against 35.2 ps in ``flow-14``) and the macro
branch from 38.3 to 30.0 ps ahead at FF. The step's 16 setup swaps, two
port-register clock swaps, three hold swaps of leaf clock buffers and the
two swaps of the branch's delay chain (30.0 to 32.2 ps) met every count.

The M8 and M9 straps (``5_7_eco_grid.log``): 15 on M8 and 25 on M9 for each
of VDD and VSS, as in ``flow-14``. The final report (``6_report.log``, 12.7
minutes), on the extracted parasitics read into each corner::

    tree: clk     slow 1039 port registers at  424.8 to  508.7 ps,  46.3 ps from the mean at most
    tree: macros fast 22 pins at  236.6 to  249.0 ps, spread  12.4; 765 launching flops at  226.4 to  325.3 ps, mean  273.8
    tree: macro offset fast  32.4 ps ahead of the mean launching flop (-15.1 to  83.8)
    tree: 5846 hold buffers in the design
    timing: setup slow worst     7.0 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  slow worst    16.3 ps, total        0.0 ps, 0 failing endpoints
    timing: setup fast worst   277.6 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  fast worst     1.3 ps, total        0.0 ps, 0 failing endpoints

The GDS was streamed at 03:16.

Whole sign-off run
------------------

Before the sign-off run started, the two slew rows of ``flow-14`` were
taken out of ``signoff/pending``, since the threshold-voltage step had
found no pin near the limit and a row with nothing under it fails; only
the project's own row ``cells_estimate`` stayed. The make's whole run
(``signoff run signoff/itp.toml --record -j 8 --out build/signoff/itp``,
03:16 to 04:07, 50 minutes) ended **SIGNOFF PASS**: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record are not applicable.
Its figures are in ``runs/signoff.csv`` and its excerpt in
``flow-15-signoff.txt``. From its report:

=========================  ===============================================
Item                       flow-15 (sign-off's own extraction)
=========================  ===============================================
setup, SS                  +7.046 ps (``u_update.stage_tag_changed_q``)
hold, FF                   +1.34 ps (both modes), +8.98 ps at SS, +4.67
                           ps at TT in mode shift
slew, SS / TT / FF         302.3 ps (``place16829/A``) / 257.0 ps /
                           257.7 ps (``_126105_/A1``), limit 320 ps
port registers of ``clk``  46.3 ps from the mean at SS (58.8 ps allowed)
clock pin slew, TT         39.68 ps (60 ps allowed)
IR drop                    0.939% on VDD, 1.2247% on VSS (2% allowed)
power                      137.9 mW at TT on the workload run
coverage                   99.758% of lines, 99.684% of branches
mutants                    30 of 30, control 18 of 20
=========================  ===============================================

The global route's worst pins fared better than ``flow-14``'s ratios
foretold: ``_126105_/A1``, the worst at FF, read 270.1 ps at global route
and 257.7 ps after route, and no pin at SS is over 302.3 ps where global
route had ten over 300 ps. So the 32% margin met the limit in this run,
with 17.7 ps to spare at SS; the tail at global route remains the
weakness that run ``flow-16`` addresses.

Own checks
----------

The make ran the project's checks after the sign-off run (04:07 to
05:56); ``make signoff`` ended with exit 0:

========================  =====================================================
Check                     Result
========================  =====================================================
flow-check, flow-test     pass; the bad placements fail as they must
routed-check              pass: outline, keep-out (no cell, row, supply shape or
                          signal wire on M1 to M4), pins, the 16 macros, 8
                          chains (one of 1,857 flip-flops, seven of 1,856),
                          no signal above M7; the GDS has no shape in the
                          keep-out
routed-check-test         the wire and the M3 shape in the keep-out fail
tree-check                pass: macros 32.4 ps ahead of their launching
                          flip-flops at FF (30 to 70 wanted), 12.4 ps apart
                          (20 at most); 17.2 ps apart and 41.1 ps ahead at SS
tree-check-test           fails on a 0.1 ps spread, as it must
fourstate                 pass
vt-mix, vt-mix-test       5,093 of 91,315 standard cells SLVT (5.6%, limit
                          28%); fails at a 1% limit, as it must
scan-sim, scan-sim-test   pass, 8 chains shifting a random pattern at 100 MHz;
                          the broken chain (chain 3) fails
eco-vt-test               the step stops on the resized buffer, as it must
                          (``eco_vt: hold20434 moved, changed cell or changed
                          a connection``); 05:02 to 05:56
========================  =====================================================

Clock tree figures at the end (``make tree-check``): ``clk`` insertion 307.6
to 605.9 ps at SS (skew 298.3 ps) and 186.5 to 373.1 ps at FF (186.5 ps);
``reg_clk`` skew 4.1 ps at SS; the 1,039 port registers of ``clk`` within
46.3 ps of the mean at SS (sign-off); clock pin slew at most 44.1 ps at SS;
5,846 hold buffers.

``make views NUM_CORES=12`` (05:56 to 06:00) then wrote the hand-off views
of this design into the build folder's ``views``, each corner's Liberty
model in a session of its own: GDS, abstract LEF, netlist, SDC, SPEF, and
``itp_slow.lib`` and ``itp_fast.lib``, whose largest clock-to-output table
entries are 973.9 ps and 552.2 ps, so the fast view holds the fast
delays. The views are not committed.

Result
------

* **SIGNOFF PASS**, the first for this block, with the pending list
  holding only the project's own ``cells_estimate`` row.
* Slack is met at every corner and mode, with thin margins: setup
  +7.046 ps at SS, hold +1.34 ps at FF.
* Slew is met with 17.7 ps to spare at SS. The 32% margin at global route
  (3e22518) answered ``flow-14``'s miss, although the global route's own
  tail (ten pins over 300 ps at SS) was worse than ``flow-14``'s.
* The macro branch ends 32.4 ps ahead at FF, inside the tree check's 30 to
  70 ps but short of the plan's 50 ps, because global route left it late
  (38.3 ps) and the re-centring had only two delay buffers to make faster.

The slew tail of the last global route is answered in run ``flow-16`` by
one more repair after the hook, kept off by default since it has not been
through detailed route.
