Run eco_a-5: ECO A on A0 of flow-21
===================================

ECO A's level on the final database of run ``flow-21``, at 373f60e with
the engine and patches of 1af92d5 and a96d009, on 10 threads beside A0's
sign-off run::

   make level-eco_a ECO_CORES=10

Edit: 355 patch cells (25 flip-flops), 6 scan buffers and 18 hold delay
cells, 379 new cells in all, placed at most 12.9 um from their aim; 717
touched nets, 338 of them with wires. The scan wires longer than 40 um
took a BUFx6f beside their source and one more every 90 um: two wires of
82 and 85 um took one, two of 96 and 178 um took two. The edit's timing on
placement estimates read setup -19.1 ps at SS (36 endpoints, ECO A's L5
pointer) and hold -51.6 ps at FF.

Route: two rounds. Round 0 routed 717 nets and its check found 26 markers
between touched and held nets; round 1 routed 739 nets, 21 of them
released held nets, and left none (its detailed route took 16 min 33 s,
24.1 GB at most). The
held-wire check then stopped the level::

   Error: eco_held_check.tcl, 32 eco_held_check: listed net VSS is in neither DEF

Round 0's check had released VSS, named by a marker beside a touched net,
into round 1's list. The router never routes a supply net, so its straps
were as before; the net was only listed. VSS was taken out of
``touched_nets_routed.txt`` by hand (the original is kept outside the
repository), and the rest of the level was run by its make targets::

   make eco-held-check ECO_LEVEL=eco_a ECO_HELD_DEF=build/flow/results/asap7/itp/eco_a/eco_route.def
   make eco-vt-level ECO_LEVEL=eco_a ECO_CORES=12
   make eco-final ECO_LEVEL=eco_a ECO_CORES=12

The held-wire check passed (95,236 held wires compared, none changed or
missing). The route check no longer releases a supply net (e493b18); that
fix changes an engine file, so a later ``make level-eco_a`` builds the
level again, and it has not been run. Vt step: 80 swaps to SLVT for setup
and 2 for slew, 4,334 SLVT cells of 96,121 (4.5%)::

   timing: setup slow worst     6.5 ps, total        0.0 ps, 0 failing endpoints
   timing: hold  fast worst    -0.2 ps, total       -0.2 ps, 1 failing endpoints, worst at u_checkpoints.g_entry[6].g_live.state_q[178]$_DFFE_PP_/D

The hold miss is on A0's thinnest hold path, from
``u_select.l5_record[178]`` (+0.985 ps in ``flow-21``); whether the edit
touched a net of that path was not checked.

Sign-off run (``signoff run signoff/itp_eco_a.toml --record -j 10``, by
hand, since ``make level-signoff-eco_a`` would rebuild the level after the
engine fix): ``SIGNOFF FAIL itp_eco_a``, 27 passed, failed ``slack``, open
``clocks`` (summary in ``runs/eco_a-5-signoff.txt``)::

   FAIL  slack        34 of 36 items passed, 335 s
           fail hold/func/FF: -0.00025 ns (at least 0), u_select.l5_record[178]$_DFF_P_/QN to u_checkpoints.g_entry[6].g_live.state_q[178]$_DFFE_PP_/D; 1 of 31674 endpoints miss, by 0.00025 ns in all

``clocks`` is open on A0's 13 clock pins at 78.1 ps at TT, which the
level keeps. Setup is +6.532 ps at SS; ``electrical`` passes (the scan
input of ``eco_a-4`` no longer over the limit), as do ``grid``, ``ir``
(0.941% on VDD, 1.228% on VSS), ``frozen``, ``equiv``, ``rtl``, ``drc``,
``lvs``, ``routing`` and the goal of 400 cells (379). The level's own
checks (``routed-check``, ``tree-check``, ``vt-mix``, ``scan-sim``, the
four-state simulation of its RTL and the held-wire check) all pass.
