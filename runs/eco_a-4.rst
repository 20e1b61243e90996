Run eco_a-4: ECO A built again with its two last fixes
=======================================================

ECO A's level on A0's routed database (run ``flow-19``), at b992efb, on 8
threads, then its level's sign-off run (6 jobs, beside ECO B's level) and
own checks::

   make level-eco_a ECO_CORES=8
   make level-signoff-eco_a SIGNOFF_JOBS=6
   make level-checks-eco_a

Against ``eco_a-3``: the scan buffers are BUFx6f, and the patch adds one
BUFx2 on the D pin of ``u_checkpoints.g_entry[12].g_live.predicted_q[38]``
(346 patch cells; the patch's synthesis also mapped the rest with 8 more
cells than at 3539990). The spliced netlist passes ``rtl`` and ``equiv``.

Level: 388 cells added (346 of the patch, 4 scan buffers, 38 hold delay
cells); 17 of the 25 new flip-flops between two of their group, chains
1,859 to 1,860. Two route rounds: 1,034 nets, 14 passes, 14 violations in
the router's count, 20.0 min at 22.74 GB, 17 markers between new and held
wires; then 1,047 nets, 0 violations, 15.8 min at 22.84 GB, 0 markers. The
area checks took about 4.6 min at 17.35 GB each. 44 Vt swaps (43 for
setup, one for slew; 5,426 SLVT cells of 95,618, 5.7%). The level took
62 min 23 s.

Sign-off run: ``SIGNOFF FAIL itp_eco_a``, 28 passed, failed only
``electrical``: one pin over the 0.32 ns slew limit,
``u_result.predict_meta[31]``'s scan input, 0.3299 ns at SS and 0.3216 ns
at TT, on the 180 um scan wire from its scan buffer. ``slack`` passes:
setup +5.801 ps at SS, hold +0.928 ps at FF. ``frozen``, ``equiv``,
``rtl``, ``lvs``, ``drc``, ``routing``, ``ir``, ``gatesim``, ``bench``,
``coverage``, ``mutants`` and the goal ``eco_cells_changed`` 388 <= 400
pass (row ``itp_eco_a`` of ``runs/signoff.csv``).

Own checks (``make level-checks-eco_a``) all pass: floorplan and GDS
keep-out, tree (macros 33.8 ps ahead at FF, 5,068 hold buffers), Vt mix,
scan shift of the 8 chains, four-state start-up, chains 1,859 to 1,860,
and the held-wire check (94,742 held wires, none changed or missing).

The scan wire's length, not its driver, sets that slew: the stitch put
the last new flip-flop in a chain 180 um from it, because the chains must
end within one flip-flop of each other. A cut nearer to it, or a second
buffer half way, needs one more build of the level, which was not made in
this session.
