Run flow-15: global route with a wider slew margin
==================================================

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
machine). Its result will show how the slew tail fares after route.
The router's log (``5_2_route.tmp.log``) at 00:09, when this record was
last written::

    Pass   Violations   Minutes   flow-14
    0      32,063       42.9      31,563 in 56.4
    1      4,575        81.6      4,599 in 86.1
    2      3,365 at 60% running   2,955 in 53.8

with 44.1 GB of peak memory (42.6 GB in ``flow-14``). Its later passes and
result are not in this record. Its build folder is kept in the cache
folder ``itp-build16``; with ``build`` linked to it, ``make signoff
NUM_CORES=12 SIGNOFF_JOBS=8`` at 1ded0d3 or later (whose stage inputs
through route equal 3e22518's) takes up from the threshold-voltage step
if the route was written, and from detailed route if not.
