Run eco_a-2: ECO A built on the routed A0
=========================================

ECO A's reworked patch (``eco/eco_a/patch.v``, 338 cells) was applied to
``flow-19``'s final database in the project's build folder, at aa236c8, on 8
threads::

   make level-eco_a ECO_CORES=8                     # edit, then the route stopped by hand
   make eco-route-held ECO_LEVEL=eco_a ECO_CORES=8 DETAILED_ROUTE_END_ITERATION=14 ECO_ROUTE_ROUNDS=3
   make eco-vt-level eco-final ECO_LEVEL=eco_a ECO_CORES=8
   make level-signoff-eco_a SIGNOFF_JOBS=8
   make level-checks-eco_a

The second and third lines are the steps of ``make level-eco_a``, which now
passes the same two route settings itself (``make/levels.mk``, committed in
3ae66a2). The sign-off run and the own checks ran at 03f7d48, whose
sources, patches and configuration equal aa236c8's apart from ECO B's
patch.

Patch
-----

The overflow select of ``eco_a-1`` took the pick sum's late D nets and
missed by up to 320 ps. The select now tests each slot's sum against 2 from
the L4 sum registers and lets the record's two pick bits choose, through
cells mapped by hand: one AO22 per bit, driven by both select polarities
through a buffer per group. Where A0's netlist has an inverter on an L4
register's QN (24 of 28 overflow-target bits), the patch reads its output
instead of adding one. The spliced netlist passed sign-off's ``rtl`` (7 of
7) and ``equiv`` (6 of 6).

Edit
----

The edit took 6 min 52 s and 3.27 GB. It added 379 cells (338 of the patch,
27 of them flip-flops, and 41 hold delay cells, 25 of them on scan inputs)
and touched 732 nets, 353 of them with wires. The stitch now takes any chain
within one flip-flop of the shortest and prefers a cut between flip-flops of
the new one's clock group: 20 of the 27 new flip-flops have both neighbours
in their group (10 in ``eco_a-1``), and the chains end at 1,858 to 1,860.

Setup at SS of the changed endpoints, after the edit on placement estimates
(every net estimated; A0's own ``stage_tag_changed_q`` reads about 85 ps
worse this way than on its extraction):

=========================  ===============  ================  ================
endpoint                   A0, extracted    ``eco_a-1``       ``eco_a-2``
=========================  ===============  ================  ================
``u_select.l5_pointer``    +96.8 to +154.9  -320.1 to -242    -6.1 to +44.2
``u_select.l5_offset``     +96.7 to +173.0  -278 to -237      +7.7 to +37.0
``u_select.l5_confidence`` +280.0, +282.0   -271, -235        +56.6, +28.0
=========================  ===============  ================  ================

Route
-----

Each round routes the touched nets and the held nets whose wires cross a new
cell's signal pins, in a session of its own, writes its design and ends. A
second session then checks the routed area in 12 tiles. Supply pins no longer
free held wires, which took the nets crossing new cells from 640 to 255.

=====  ======  ==========  =========  ===========  =============  ============
round  nets    passes      router     route time,  check markers  check time,
                           count      peak         (touched-held) peak
=====  ======  ==========  =========  ===========  =============  ============
0      987     14          9          26.3 min,    14             5.8 min,
                                      26.95 GB                    17.5 GB
1      1,001   8           0          21.8 min,    2              5.3 min,
                                      25.45 GB                    17.5 GB
2      1,003   8           0          21.2 min,    1 (kept, last  5.5 min,
                                      25.33 GB     round)         17.4 GB
=====  ======  ==========  =========  ===========  =============  ============

The route took 1 h 27 min in all, and its largest process 28.3 GB. A first
try with the flow's 64 passes was stopped at pass 13, when the count had
stayed at 9 since pass 8: those violations sit against held wires, which only
the next round can free. The held-wire check compared 94,777 held wires with
the start: none changed or missing. The area check also counts about 1,090
markers on held nets alone and 42 on touched nets alone, which were not
compared with the check's markers on A0 itself.

Threshold voltage and final
---------------------------

The Vt step swapped 97 cells to SLVT (5,479 SLVT cells of 95,609, 5.7%) in
3 min 40 s, and the final report and GDS took 7 min 50 s. The tree is A0's:
``clk`` skew 190.0 ps at SS and 141.2 ps at FF, the macro branch 33.8 ps
ahead at FF with the macros 11.8 ps apart, 5,068 hold buffers.

Timing after route, extracted
-----------------------------

Setup at SS misses on four of A0's own endpoints, and hold at FF on one::

   timing: setup slow worst   -80.3 ps, total     -174.2 ps, 4 failing endpoints, worst at u_update.stage_ovf_changed_q$_DFF_P_/D
   timing: hold  fast worst    -0.8 ps, total       -0.8 ps, 1 failing endpoints, worst at u_checkpoints.g_entry[1].g_live.state_q[59]$_DFFE_PP_/D

=================================  ========  ========
endpoint                           A0        ECO A
=================================  ========  ========
``u_update.stage_ovf_changed_q``   +17.7 ps  -80.3 ps
``u_update.stage_tag_changed_q``   +19.4 ps  -48.5 ps
``u_update.stage_region_alloc_q``  +57.6 ps  -34.6 ps
``u_update.stage_spill_alloc_q``   +66.7 ps  -10.8 ps
=================================  ========  ========

ECO A changes none of these registers. Its training terms compare the
overflow candidate in U1, and read it from the D nets of
``u_update.stage_ovf_word_q`` and the write bus, which A0's own compare for
these endpoints reads too. On the worst path the candidate bit
``u_update.pending_record[37]`` now drives two patch cells besides A0's
loads, 29.6 fF with a slew of 320 ps from an OAI21x1, so A0's path loses
about 98 ps::

   1094.2 ^ _088234_/Y (OAI21x1_ASAP7_75t_SL)   4 loads, 29.6 fF, slew 320.2 ps, 110.0 ps
   ...
   1668.4 ^ u_update.stage_ovf_changed_q$_DFF_P_/D   required 1588.2, slack -80.3

The select endpoints, which the patch does change, pass. The fix is to form
the training terms in U2 from the registered candidate
(``stage_ovf_word_q``'s outputs) and the update's own registers, so that no
late A0 net is loaded, with the same change in the RTL patch. ECO B's patch
reads ECO A's ``stage_ovf_right_q`` and must follow that change.

Sign-off and own checks
-----------------------

The level's sign-off run ended **SIGNOFF FAIL**: 27 checks passed, and
``slack`` and ``electrical`` failed (summary in ``eco_a-2-signoff.txt``).
``frozen`` passed with the 27 new flip-flops as its only clock-tree
changes, the goal ``eco_cells_changed`` read 379 against 400, and
``equiv``, ``rtl``, ``lvs``, ``drc``, ``routing``, ``ir``, ``gatesim`` and the
ECO A bench, coverage and mutants passed. Besides the timing above,
``electrical`` finds 149 pins over the 0.32 ns slew limit at SS, worst
0.70 ns at ``u_result.predict_meta[31]``'s scan enable: each new flip-flop
takes the scan enable and scan input of its chain neighbours, which the
stitch may choose far from it, and no buffer is added on the way.

Of the own checks (``make level-checks-eco_a``), the tree check, the Vt mix
(5.7% SLVT), the scan shift through all 8 chains, the four-state start-up
on ECO A's RTL and the held-wire check passed. The routed check failed on
the chain lengths, 1,858 to 1,860, against its one-flip-flop spread: the
stitch allows two, and must instead give each chain its share of the new
flip-flops before it chooses cuts.

After the run
-------------

The stitch now gives each chain its share of the new flip-flops first, so
that the final lengths differ by one at most, and chooses cuts within that.
An edit on a copy of the same start, on 8 threads, gave chains of 1,859 and
1,860 flip-flops, 21 of the 27 new flip-flops with both neighbours in their
group, 1 with one and 5 with none, and 28 hold delay cells (366 cells in
all). That edit was not routed, and the level was not built again with it.
