Run eco_a-8: ECO A on flow-26's A0, repair with clustered loads moved
=====================================================================

ECO A's level on the final database of run ``flow-26`` at 47c051d, on 4
threads (``ECO_CORES`` default)::

   make levels

One change to the level's flow since ``eco_a-7`` (47c051d): the repair
after the level's route (``flow/eco_drv.tcl``, folder ``eco_a_drv``) runs
with ``ITP_DRV_CLUSTER=1``. A load of the nearer half of a net's loads
that lies nearer the buffer's aim (halfway from the driver to the centre
of the farther half) than the driver moves behind the buffer too, so
that the driver's wire ends within the aim's distance. In run
``eco_b-6`` the nearer half of five of ECO B's nets, in one cluster with
the farther half 100 to 120 um from the driver, stayed on the driver and
kept its whole wire (record of ``eco_b-6``).

The engine change reran A0's own repair stage (``make eco-drv``, with
the setting off), which gave a database byte-identical to ``flow-26``'s
(MD5 e1ce9131fee6682b8f786c0a6008f023 before and after), so A0's final
database and GDS stood and A0's sign-off stands.

Edit, route and threshold-voltage step have the inputs of ``eco_a-7``
and gave its figures again: 355 patch cells (25 flip-flops), 5 scan
buffers and 16 hold delay cells, 714 touched nets, 338 of them with
wires; route round 0 (961 nets, 6 violations left, 7 markers against held
wires, 34 min 13 s, 21.8 GB; its check released 6 held nets, one of them
the clock net ``clk_split_26_out``) and round 1 (967 nets, no violation,
31 min 25 s, 22.0 GB); held-wire check passed (94,730 held wires, none
changed or missing); 51 swaps to SLVT for setup and one for slew, slew
shortfall 42.9 ps, hold -1.3 ps at FF on ``u_history.push_path_q[0]``.

The repair (``eco_a_drv``) found the net ``_036994_`` over the slew aim
(``place15706/A`` at 324.8 ps at SS) and the one hold endpoint. With the
new rule it moved 6 of the net's 8 loads behind a BUFx4 (``eco_a-7``: 4),
the two loads at 63.9 and 62.4 um from the driver now among them, and
put one delay cell before ``u_history.push_path_q[0]/D`` (estimate -1.3
to +9.4 ps). On placement parasitics the driver's net reads 76.0 ps at
its worst pin and the buffer's net 108.8 ps. Its 5 nets were routed in
one round in 6 min 47 s at 7.9 GB with no marker against held wires; its
held-wire check passed (95,694 held wires) and its swap step made no
swap. The level's final held-wire check read 971 nets routed again and
94,728 held wires unchanged.

Final report of the GDS::

   timing: setup slow worst     6.0 ps, total        0.0 ps, 0 failing endpoints, worst at u_select.l5_pointer[3]$_DFF_P_/D
   timing: hold  fast worst     0.9 ps, total        0.0 ps, 0 failing endpoints, worst at u_history.push_taken_q$_DFF_P_/D

The level took about 2 h 5 min (09:12 to 11:17), after A0's repair stage
(about 16 min).

Its sign-off run (``make level-signoff-eco_a NUM_CORES=12
SIGNOFF_JOBS=10``, from the repository's own folder with the lock
compared, beside the ``eco_b`` level's build): ``SIGNOFF PASS
itp_eco_a``, 29 passed; not applicable: antenna, rebuilt, levels,
faults, record (summary in ``runs/eco_a-8-signoff.txt``, row of
``runs/signoff.csv``). Setup +5.987 ps at SS and hold +1.806 ps at FF,
378 cells changed against A0, power 140.965 mW; ``electrical`` passed
all 13 items (slew 0.2845 ns at most, at SS, on ``output365/A``, not a
repaired net; capacitance 18.90 fF at most, at FF); IR drop 0.940% on
VDD and 1.228% on VSS; coverage 843 of 843 lines and 332 of 332
branches; mutants 30 of 30, control 18 of 20 (the two survivors listed
in the README).

Own checks (``make level-checks-eco_a NUM_CORES=12``, beside the
``eco_b`` level's build): ``make routed-check`` (outline, keep-out and
layers in the database and the GDS), threshold-voltage mix (4,332 of
95,542 cells SLVT, 4.5%), scan shift (8 chains of 1,859 and 1,860
flip-flops), four-state start-up and the held-wire check pass; ``make
tree-check`` fails on the macro spread, 27.3 ps at FF against 20 ps, as
A0's does (pending row ``macro_spread``).
