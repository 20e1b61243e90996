Run eco_b-7: ECO B (B0) on eco_a-8, repair with clustered loads moved
=====================================================================

ECO B's level on the final database of run ``eco_a-8`` (ECO A on A0 of
``flow-26``), at 47c051d, on 4 threads (``ECO_CORES`` default), in the
same ``make levels`` command as ``eco_a-8``.

The level's flow is the one of ``eco_a-8``: clock nets held through the
keep-out's margin, and the repair after the route (``eco_b_drv``) with
the rule for clustered loads (``ITP_DRV_CLUSTER=1``): a load of the
nearer half that lies nearer the buffer's aim than the driver moves
behind the buffer too. ``eco_b-6`` failed sign-off on the slew of the
nearer loads that its repair left on the drivers of five of ECO B's nets.

Edit (as in ``eco_b-6``): ECO B's 378 patch cells (no flip-flops), 11
cells removed, placed at most 10.4 um from their aim; no hold delay cell;
550 touched nets, 156 of them with wires.

Route, rounds of at most 14 passes:

=====  ============  ==========  ===============  ============  =========
round  nets routed   violations  markers against  time          peak
                     left        held wires
=====  ============  ==========  ===============  ============  =========
0      709           4           4                33 min 9 s    19.7 GB
1      713           0           0                24 min 33 s   19.5 GB
=====  ============  ==========  ===============  ============  =========

Round 0's check released 4 held nets, one of them the clock net
``clk_leaf_clone_710_out`` (as in ``eco_b-6``). Round 0 ran beside
``eco_a-8``'s sign-off run and round 1 beside its own checks.

The threshold-voltage step read setup -26.1 ps at SS (35 endpoints,
``u_update.stage_ovf_changed_q``) and hold +0.4 ps at FF, made 48 swaps
to SLVT for setup and 5 for slew, and left a slew shortfall of 622.0 ps.

The repair (``eco_b_drv``) found no endpoint missing hold and the same
five nets over the slew aim as in ``eco_b-6``, all of them ECO B's own
nets driven by patch cells (INVx1 or the FAx1 carry output):
``eco_b_net_339``, ``_337``, ``_250``, ``_264`` and ``_228``. With the
new rule every load of each net moved behind its BUFx4 (4, 3, 4, 4 and 3
loads; in ``eco_b-6`` the nearer half stayed on the driver), the buffers
placed at most 4.7 um from their aim. On placement parasitics the
drivers' nets read 101.2 to 168.1 ps at their worst pins (210.0 to
288.7 ps in ``eco_b-6``) and the buffers' nets 37.6 to 76.7 ps.

The repair's nets were routed in two rounds (12 nets, 1 violation, 1
marker against a held wire, 8 min 0 s, 9.8 GB; 13 nets, none, 6 min
31 s, 7.0 GB), the held-wire checks passed, and its swap step made no
swap and read a slew shortfall of 0.0 ps (265.0 ps in ``eco_b-6``).

Final report of the GDS::

   timing: setup slow worst     6.4 ps, total        0.0 ps, 0 failing endpoints, worst at _137625_/D
   timing: hold  fast worst     1.3 ps, total        0.0 ps, 0 failing endpoints, worst at u_history.push_taken_q$_DFF_P_/D

Macro spread 28.1 ps at FF, branch 42.5 ps ahead at FF. The level's final
held-wire check read 720 nets routed again, 11 removed and 95,367 held
wires unchanged. The level took about 1 h 57 min (11:20 to 13:17).

Its sign-off run (``make level-signoff-eco_b NUM_CORES=12
SIGNOFF_JOBS=10``, from the repository's own folder with the lock
compared): ``SIGNOFF PASS itp_eco_b``, 29 passed; not applicable:
antenna, rebuilt, levels, faults, record (summary in
``runs/eco_b-7-signoff.txt``, row of ``runs/signoff.csv``). Setup
+6.434 ps at SS and hold +1.874 ps at FF, 383 cells changed against the
level before, power 140.885 mW; ``electrical`` passed all 13 items: slew
0.2961 ns at most at SS (``eco_b_cell_53/A1``), 0.2781 ns at TT and
0.2851 ns at FF, capacitance 18.93 fF at most, at FF; IR drop 0.940% on
VDD and 1.228% on VSS; ``clk`` skew 205.1 ps at SS; DRC, LVS, routing,
equivalence, RTL, gate simulation, coverage (853 of 853 lines, 346 of
346 branches) and mutants (30 of 30, control 18 of 20, the two survivors
listed in the README) pass.

Own checks (``make level-checks-eco_b NUM_CORES=12``, beside the
sign-off run): ``make routed-check``, threshold-voltage mix (4,382 of
95,914 cells SLVT, 4.6%), scan shift (8 chains of 1,859 and 1,860
flip-flops), four-state start-up and the held-wire check pass; ``make
tree-check`` fails on the macro spread, 28.1 ps at FF against 20 ps, as
A0's does (pending row ``macro_spread``).

``make handoff-b0`` then wrote B0's hand-off in ``build/handoff/b0``
(14 files, not committed): each corner's timing model in a session of
its own (``predict_hit``'s first clock-to-output entry 612.5 ps in the
slow model, 359.4 ps in the fast one), the SPEF of SS and FF from the
sign-off run, the database, GDS, LEF, netlist, SDC, pin order and the
sign-off report with its ``runs/signoff.csv`` rows.
