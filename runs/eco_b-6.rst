Run eco_b-6: ECO B (B0) on eco_a-7
==================================

ECO B's level on the final database of run ``eco_a-7`` (ECO A on A0 of
``flow-26``), at 3d59908, on 4 threads (``ECO_CORES`` default)::

   make level-eco_b NUM_CORES=12

The level's flow is the one of ``eco_a-7``: clock nets held through the
keep-out's margin, and the repair after the route (``eco_b_drv``).

Edit: ECO B's 378 patch cells (no flip-flops), 59 of them held in place
by the rules ``flops taps``, 11 cells removed, placed at most 10.4 um from
their aim; no hold delay cell; 550 touched nets, 156 of them with wires.
The scan chains are unchanged (1,859 and 1,860 flip-flops).

Route, rounds of at most 14 passes. Of the nets near the placed cells, 159
were routed again (one clock net, ``clk_leaf_clone_1702_out``, whose wire
meets a placed cell's shape) and 15 clock nets within the margin were
held:

=====  ============  ==========  ===============  ============  =========
round  nets routed   violations  markers against  time          peak
                     left        held wires
=====  ============  ==========  ===============  ============  =========
0      709           4           4                29 min 28 s   19.7 GB
1      713           0           0                20 min 15 s   19.6 GB
=====  ============  ==========  ===============  ============  =========

Round 0's check released 4 held nets, one of them the clock net
``clk_leaf_clone_710_out``. The held-wire check passed (95,369 held wires
compared, none changed or missing).

The threshold-voltage step read setup -26.0 ps at SS (33 endpoints,
``u_update.stage_ovf_changed_q``) and hold +0.4 ps at FF, made 46 swaps to
SLVT for setup and 5 for slew, and left setup +6.4 ps and a slew shortfall
of 619.0 ps.

The repair (``eco_b_drv``) found no endpoint missing hold and five nets
over the slew aim, all of them ECO B's own nets driven by patch cells:
``eco_b_net_339``, ``_337``, ``_250``, ``_264`` and ``_228`` (worst pin
``eco_b_cell_137/B`` at 372.5 ps at SS). It moved the farther half of each
net's loads (2 of 3 or 4) behind a BUFx4 halfway to them; on placement
parasitics the nets' worst pins read 210.0 to 288.7 ps. Its nets were
routed in two rounds (12 nets, 1 violation, 7 min 4 s; 13 nets, none,
6 min 16 s), the held-wire checks passed, and its swap step made 6 swaps
for setup and left a slew shortfall of 265.0 ps: the repair did not bring
these nets under the limit.

Cause, read from the repair's log: each of these nets has all its loads
in one cluster far from its driver (``eco_b_net_339``: four loads 119.9
to 121.5 um away). A buffer halfway to the farther half leaves the driver
the whole distance to the nearer half of the same cluster, and the step
makes one pass without reading the routed result again. A buffer at the
driver that takes every load of such a net, or a second pass on the
extracted route, is not made.

Final report of the GDS::

   timing: setup slow worst     6.4 ps, total        0.0 ps, 0 failing endpoints, worst at u_select.l5_pointer[3]$_DFF_P_/D
   timing: hold  fast worst     1.3 ps, total        0.0 ps, 0 failing endpoints, worst at u_history.push_taken_q$_DFF_P_/D

Macro spread 28.1 ps at FF, branch 42.6 ps ahead at FF. The level's final
held-wire check read 721 nets routed again, 11 removed and 95,366 held
wires unchanged. The level took about 1 h 48 min (06:05 to 07:53).

Its sign-off run (``make level-signoff-eco_b NUM_CORES=12
SIGNOFF_JOBS=10``, lock compared): ``SIGNOFF FAIL itp_eco_b (not signed
off)``, 28 passed, failed ``electrical`` alone (summary in
``runs/eco_b-6-signoff.txt``, row of ``runs/signoff.csv``)::

   fail slew/func/SS: 7 pins over; worst eco_b_cell_127/B 0.3615 ns (at most 0.32), eco_b_cell_124/B 0.3615 ns (at most 0.32)

The worst pins are the loads that the repair left on the driver of
``eco_b_net_339``. Setup +6.412 ps at SS and hold +1.874 ps at FF
(``slack`` passes), slew 0.2781 ns at TT and 0.2851 ns at FF,
capacitance 18.93 fF at most, IR drop 0.940% and 1.228%, power
140.887 mW, 383 cells changed against the level before; DRC, LVS,
routing, equivalence, RTL, gate simulation, coverage (853 lines, 346
branches, all covered) and mutants (30 of 30, control 18 of 20) pass.

Own checks (``make level-checks-eco_b NUM_CORES=12``): ``make
routed-check``, threshold-voltage mix (4,386 of 95,914 cells SLVT, 4.6%),
scan shift (8 chains of 1,859 and 1,860 flip-flops), four-state start-up
and the held-wire check pass; ``make tree-check`` fails on the macro
spread, 28.1 ps at FF against 20 ps, as A0's does. ``make handoff-b0`` is
not made, since B0 is not signed off.
