Run eco_a-7: ECO A on flow-26's A0, clock nets held, repair after route
=======================================================================

ECO A's level on the final database of run ``flow-26`` at 3d59908, on 4
threads (``ECO_CORES`` default)::

   make level-eco_a NUM_CORES=12

Two changes to the level's flow since ``eco_a-6`` (3d59908):

* The held-net route (``flow/eco_route_held.tcl``) keeps a clock net held
  where its wire comes within the keep-out's two-pitch margin of a placed
  cell's shape, and routes it again only where the wire meets the shape
  itself. In ``eco_a-6`` the margin freed 282 nets, 37 of them clock nets,
  and one of those, ``clknet_2_1_0_u_update.stage_clk``, routed again,
  moved its loads' clock 25.7 ps later at FF (record of ``eco_a-6``).
* After the level's threshold-voltage swaps, the repair of ``make
  eco-drv`` runs on the level's route with hold added
  (``flow/eco_drv.tcl`` with ``ITP_DRV_HOLD=1``, folder ``eco_a_drv``):
  slew and capacitance as in A0's stage, and delay cells (BUFx2) before
  every endpoint that misses hold, one a round, until the extracted slack
  plus the change on placement parasitics reaches +5 ps, while the
  endpoint's setup estimate stays above 20 ps. Its nets are routed with
  every other wire held and its threshold voltages swapped as the level's
  are; its routed nets join the level's list for the held-wire check.

The engine change reran A0's own repair stage (``make eco-drv``), which
gave a database byte-identical to ``flow-26``'s (MD5
e1ce9131fee6682b8f786c0a6008f023 before and after), so A0's final
database and GDS stood and A0's sign-off stands.

Edit (the same as ``eco_a-6``, whose inputs it shares): 355 patch cells
(25 flip-flops), 5 scan buffers and 16 hold delay cells, placed at most
12.0 um from their aim; 714 touched nets, 338 of them with wires. The scan
chains went from 1,856 and 1,857 flip-flops to 1,859 and 1,860.

Route, rounds of at most 14 passes. Of the nets near the placed cells, 247
were routed again (2 clock nets whose wires meet a placed cell's shape,
``clknet_3_1_0_u_lookup.l2_clk`` and ``clknet_leaf_78_clk_regs``) and 35
clock nets within the margin were held:

=====  ============  ==========  ===============  ============  =========
round  nets routed   violations  markers against  time          peak
                     left        held wires
=====  ============  ==========  ===============  ============  =========
0      961           6           7                36 min 6 s    21.8 GB
1      967           0           0                32 min 7 s    22.0 GB
=====  ============  ==========  ===============  ============  =========

Round 0's check released 6 held nets beside its markers, one of them the
clock net ``clk_split_26_out`` (as in ``eco_a-6``). The held-wire check
passed (94,730 held wires compared, none changed or missing).

The threshold-voltage step read setup -36.9 ps at SS (45 endpoints,
``u_select.l5_pointer[3]``) and hold -1.3 ps at FF on one endpoint,
``u_history.push_path_q[0]`` (-15.8 ps on 61 endpoints in ``eco_a-6``),
made 51 swaps to SLVT for setup and one for slew, and left setup +6.0 ps
and a slew shortfall of 42.9 ps.

The repair (``eco_a_drv``) found one net over the slew aim, ``_036994_``
(``place15706/A`` at 324.8 ps at SS; the pins that failed ``eco_a-6``'s
sign-off), and the one hold endpoint. It moved 4 loads of ``_036994_``
behind a BUFx4 and put one delay cell before ``u_history.push_path_q[0]/D``
(estimate -1.3 to +9.4 ps); 5 nets were routed in 6 min 9 s at 8.3 GB,
with no violation and no marker against held wires; its held-wire check
passed, and its swap step made no swap. The level's final held-wire check
read 971 nets routed again and 94,728 held wires unchanged.

Final report of the GDS::

   timing: setup slow worst     5.9 ps, total        0.0 ps, 0 failing endpoints, worst at u_select.l5_pointer[3]$_DFF_P_/D
   timing: hold  fast worst     0.9 ps, total        0.0 ps, 0 failing endpoints, worst at u_history.push_taken_q$_DFF_P_/D

Clock figures are those of A0 (``clk`` skew 205.4 ps at SS, macro spread
27.3 ps at FF, branch 41.5 ps ahead at FF). The ``make`` command took
2 h 23 min, about 19 min of it A0's repair stage run again.

Trial before the run: the repair stage, as first written (selecting every
endpoint under the +5 ps target), on ``eco_a-6``'s routed database
(folder ``eco_a_drvtest``, not kept): 102 endpoints, 61 of them missing
hold, 163 delay cells, 267 touched nets (300 and 308 nets routed in two
rounds, 19 min 20 s and 13 min 11 s, 14.7 GB), held-wire check passed; hold at FF went from
-15.8 ps to +5.0 ps and setup stayed at +9.1 ps at SS. The selection was
then narrowed to endpoints that miss hold: 41 of the 163 cells were for
endpoints that met it.

Its sign-off run (``make level-signoff-eco_a NUM_CORES=12
SIGNOFF_JOBS=8``, from the repository's own folder with the lock
compared): ``SIGNOFF PASS itp_eco_a``, 29 passed; not applicable:
antenna, rebuilt, levels, faults, record (summary in
``runs/eco_a-7-signoff.txt``, row of ``runs/signoff.csv``). Setup
+5.949 ps and hold +1.806 ps at their worst corners, 378 cells changed
against A0, power 140.965 mW; ``electrical`` passed all 13 items (slew
0.2845 ns at most, at SS, capacitance 18.90 fF at most, at FF); IR drop
0.940% on VDD and 1.228% on VSS.

Own checks (``make level-checks-eco_a NUM_CORES=12``, beside the
sign-off run): ``make routed-check`` (outline, keep-out and layers in
the database and the GDS), threshold-voltage mix (4,332 of
95,542 cells SLVT, 4.5%), scan shift (8 chains of 1,859 and 1,860
flip-flops), four-state start-up and the held-wire check pass;
``make tree-check`` fails on the macro spread, 27.3 ps at FF against
20 ps, as A0's does (pending row ``macro_spread``).
