Run eco_a-3: ECO A with its training terms at U2, on flow-19's route
=====================================================================

ECO A's level built again on A0's routed database (run ``flow-19``), at
3539990, on 8 threads, and its level's sign-off run and own checks::

   make level-eco_a ECO_CORES=8
   make level-signoff-eco_a SIGNOFF_JOBS=4     # beside ECO B's level
   make level-checks-eco_a

What changed since ``eco_a-2``
------------------------------

* The patch forms the counter's training terms at U2 (3539990). The
  candidate's fields are compared from ``stage_ovf_word_q``'s QN nets with
  the spill word on the write bus (the update's overflow tag, target offset
  and region pointer), one hand-mapped XOR2 per bit. The RTL patch forms
  the same terms at U2 (``preference_current``, ``preference_right``), and
  ``stage_ovf_current_q`` and ``stage_ovf_right_q`` are gone: 337 patch
  cells and 25 flip-flops. The patched RTL passes sign-off's ``lock``,
  ``design``, ``bench``, ``coverage`` (99.762% of lines, 99.697% of
  branches) and ``mutants`` (30 of 30, control 18 of 20, the two survivors
  of A0); the spliced netlist passes ``rtl`` and ``equiv``.
* The stitch takes each new flip-flop's scan enable from the nearest scan
  flip-flop, counts a neighbour of the clock group only within 40 um, and
  puts a BUFx4f beside the source of any scan wire longer than that.

A first edit with the group count unchanged ended with the last new
flip-flop, ``u_result.predict_meta[31]``, in a chain far from it (its scan
input 0.48 ns at SS on placement estimates). Taking the hardest flip-flop
first instead gave 11, 0 and 14 flip-flops with 2, 1 and 0 group
neighbours and 68 hold delay cells (405 cells in all, over the goal), so
the order stayed best first and the buffer was added. Both trial edits
were stopped before their route.

Edit
----

375 cells added: 337 of the patch, 4 scan buffers and 34 hold delay cells;
718 nets touched, 343 of them with wires. 17 of the 25 new flip-flops sit
between two of their group and 8 beside none; the chains end at 1,859 and
1,860. On placement estimates A0's U1 endpoints read the same with and
without the patch (``stage_ovf_changed_q`` +28.8 ps, ``stage_tag_changed_q``
-8.6 ps in both; every net estimated).

Route and threshold voltage
---------------------------

=====  ======  ==========  =========  ===========  =============
round  nets    passes      router     route time,  check markers
                           count      peak         (touched-held)
=====  ======  ==========  =========  ===========  =============
0      1,011   14          15         28.8 min,    14
                                      25.18 GB
1      1,022   14          1          22.5 min,    0
                                      23.97 GB
=====  ======  ==========  =========  ===========  =============

The level took 77 min 19 s (edit, two route rounds with their area checks
of about 5 min and 17 GB, the threshold-voltage step and the final
report). The Vt step swapped 35 cells to SLVT for setup and one driver for
slew (5,418 SLVT cells of 95,605, 5.7%).

Sign-off run
------------

``SIGNOFF FAIL itp_eco_a``, 27 passed, failed ``slack`` and
``electrical`` (row ``itp_eco_a`` of ``runs/signoff.csv`` at the commit of
this record):

* setup +5.799 ps at SS; hold -0.076 ps at FF in both modes on one
  endpoint, ``u_checkpoints.g_entry[12].g_live.predicted_q[38]`` from
  ``u_select.l5_record[326]`` through A0's two hold buffers and the
  record bit's inverter, which no patch cell touches;
* slew 0.3338 ns at SS (0.3209 ns at TT) on one pin,
  ``u_result.predict_meta[31]``'s scan input, driven by a scan buffer
  180 um away (against 149 pins up to 0.70 ns in ``eco_a-2``);
* ``frozen``, ``equiv``, ``rtl``, ``lvs``, ``drc``, ``routing``, ``ir``,
  ``gatesim``, ``bench``, ``coverage``, ``mutants`` and the goal
  ``eco_cells_changed`` 375 <= 400 pass.

Own checks (``make level-checks-eco_a``): floorplan and GDS keep-out, tree
(macros 33.1 ps ahead at FF, 5,068 hold buffers), Vt mix, scan shift of the
8 chains, four-state start-up and the held-wire check (94,754 held wires,
none changed or missing) pass; the chains are 1,859 to 1,860.

Next
----

The next build (``eco_a-4``) makes the scan buffer a BUFx6f and adds one
BUFx2 on ``predicted_q[38]``'s D pin of entry 12 in the patch, since only
a route can add delay on the routed database.
