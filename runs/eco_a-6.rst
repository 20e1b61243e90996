Run eco_a-6: ECO A on the signed-off A0 of flow-26
==================================================

ECO A's level on the final database of run ``flow-26`` at faedcda (the
first attempt, at fa95be9, stopped in the edit; see ``flow-26.rst``), on
4 threads (``ECO_CORES`` default)::

   make level-eco_a NUM_CORES=12

Edit: 355 patch cells (25 flip-flops), 5 scan buffers and 16 hold delay
cells, placed at most 12.0 um from their aim; 714 touched nets, 338 of
them with wires. The scan chains went from 1,856 and 1,857 flip-flops to
1,859 and 1,860.

Route, three rounds of at most 14 passes:

=====  ============  ==========  ===============  ============  =========
round  nets routed   violations  markers against  time          peak
                     left        held wires
=====  ============  ==========  ===============  ============  =========
0      996           7           8                38 min 51 s   22.5 GB
1      1,003         1           1                35 min 41 s   22.7 GB
2      1,004         0           0                30 min 26 s   22.3 GB
=====  ============  ==========  ===============  ============  =========

The held-wire check passed. The threshold-voltage step read setup
-40.7 ps at SS (43 endpoints, ``u_select.l5_pointer[3]``) and hold
-15.8 ps at FF (61 endpoints) before its swaps, made 53 swaps to SLVT, and
left a slew shortfall of 42.3 ps that no swap could reach. The final
report of the GDS read::

   timing: setup slow worst     9.1 ps, total        0.0 ps, 0 failing endpoints, worst at u_update.stage_useful_set_q$_DFF_P_/D
   timing: hold  fast worst   -15.8 ps, total     -569.3 ps, 61 failing endpoints, worst at u_update.stage_entry_q[32]$_DFF_P_/D

The 61 hold misses are A0 paths into ``u_update.stage_entry_q`` (32) and
``u_update.stage_ovf_word_q`` (28) and ``u_history.push_path_q[0]``. A
probe of ``stage_entry_q[32]`` on both databases with their extractions
(outside the tree) found the data path unchanged and the capture clock
29.2 ps later at FF: the stage from ``clkbuf_2_1_0_u_update.stage_clk``
(20 loads, 52.3 fF in A0) to ``clkbuf_4_5_0_u_update.stage_clk`` took
105.1 ps against 79.4 ps. Its net, ``clknet_2_1_0_u_update.stage_clk``,
was not among the edit's touched nets. The first route session freed it
with 281 other nets (37 of them clock nets) because its wire came within
the keep-out's two-pitch margin of a placed cell's shape, and routed it
again, slower (this record first said that a round's check had released
it beside a marker; the route lists read in the record of ``eco_a-7``
show it in round 0's list, which the check's released nets do not
contain). A route that keeps such clock nets held, and a hold step after
the route, came after this run.

Its sign-off run (``make level-signoff-eco_a NUM_CORES=12
SIGNOFF_JOBS=10``): ``SIGNOFF FAIL itp_eco_a``, 27 passed, failed
``slack`` and ``electrical`` (summary in ``runs/eco_a-6-signoff.txt``, row
of ``runs/signoff.csv``)::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst place15706/A 0.3246 ns (at most 0.32), place15704/A 0.3245 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.015785 ns (at least 0), u_update.u_maintenance_buffer.data_q[0][32]$_DFFE_PP_/QN to u_update.stage_entry_q[32]$_DFF_P_/D; 60 of 31674 endpoints miss, by 0.5688 ns in all

Every other check passed, DRC, routing, LVS and IR drop among them. The
level's flow has no slew repair with buffers after its route (A0's
``make eco-drv`` is not part of it), so the three slew pins stand too.
There was no time left in the session for another build (about 1 h
50 min each). ECO B was not built on it.
