Runs
====

Every run that decided something is listed here, failed ones too. Each was
made from the commit shown, with flow files that were still being changed
(marked ``+``). Those changes were committed in f32bba9, and ``flow-2`` was
made from exactly its flow files, as ``flow-3`` was from those of b151354.
Slack is at the slow corner in functional mode with placement parasitics
and ideal clocks, except in ``flow-3``, which has the built clock tree and
global-route parasitics and gives the worse hold slack of SS and FF. Area
is the standard-cell area at synthesis for a synthesis run and the design
area, macros included, for a placed one. ``flow-4`` to ``flow-6`` give the
worse of SS and FF at global route, after the tree and its repair, and
``flow-7`` and ``flow-8`` the worse of SS and FF on the extracted parasitics of
their final reports. The DRC counts of ``flow-4``, ``flow-7`` and ``flow-8`` are the router's
violation count after its first pass, and that of ``flow-9`` after its last.
``flow-7`` is the first run to reach a GDS and a whole sign-off run, and
``flow-9`` the first to route clean. ``flow-10`` repaired ``flow-9``'s
routed design: its ``ECO=route`` row gives the extracted figures of the
new route before any swap, and its last row those of the final report
after the threshold-voltage swaps. Its commit is the one that its final
report, GDS and sign-off ran at (see its record). ``flow-11`` gives the
figures of its final report after the swaps, as do ``flow-12`` and
``flow-14``. ``flow-14``'s stages after detailed route ran at 3b70453,
whose stage inputs equal eafebcc's. ``flow-15`` starts from ``flow-14``'s
tree and gives the figures of its final report after the swaps; its stages
after detailed route ran at ae4aa72, whose stage inputs equal 3e22518's.
``flow-16`` starts from the same tree and gives its global route's
figures. ``flow-17`` and ``flow-18`` give their global route's figures,
and ``flow-18``'s DRC count is the router's after its first pass; it
routed clean after 7 passes. ``flow-19`` gives sign-off's own slack and
its final area, and its DRC count after the last pass. ``eco-trial-1``
gives its extracted figures after the held-net route, before any swap.
``eco_a-2`` gives sign-off's own slack after the level's final step, and
the router's count after its last round. ``eco_b-1`` gives the worst
changed endpoint with the start's SPEF and no wire on the patch's nets.
``eco_a-3`` and ``eco_a-4`` give sign-off's own slack; ``eco_b-2`` and
``eco_b-3`` give the extracted figures of their Vt step after the swaps,
and their DRC count is the router's after the last round. ``flow-22`` gives
its extracted figures after route, before the swaps. ``flow-23`` gives
sign-off's own slack, read from the row it wrote, and its area is the
cell area of that row. ``flow-24`` gives its global route's figures (the
same as ``flow-22``'s and ``flow-23``'s). ``eco_b-5`` gives the extracted
figures of its final report, and its DRC count is the router's after
the last round. ``flow-25`` gives sign-off's own slack and cell area,
and its DRC count after the last pass. ``flow-26`` gives sign-off's own
slack and cell area, and the router's count after the held-net route of
its repair (``flow-25``'s detailed route before it). ``eco_a-6`` gives
the extracted figures of its final report, and its DRC count is the
router's after the last round. ``eco_a-7``, ``eco_b-6``, ``eco_a-8`` and
``eco_b-7`` give sign-off's own slack and cell area, and the router's count after
the last round of the level's repair.

==============  ===============  ==========  =========  ========  ==========  ======  =============  ==========
Run             Stage reached    WNS (ps)    TNS (ps)   Hold      Overflow    DRC     Area (um2)     Commit
                                                        (ps)
==============  ===============  ==========  =========  ========  ==========  ======  =============  ==========
flow-trial-1    synthesis        not timed   not timed  not       not run     not     9,244          e67da0c+
                                                        timed                 run
flow-trial-2    synthesis        not timed   not timed  not       not run     not     10,230         e67da0c+
                                                        timed                 run
flow-trial-3    synthesis        not timed   not timed  not       not run     not     11,391         e67da0c+
                                                        timed                 run
flow-1          placement        -1,052.3    -30,853.2  +12.3     not run     not     21,998         8cfe2c3+
                                                                              run
flow-trial-4    placement, CI    not timed   not timed  not       not run     not     as flow-2      4c6bd78+
                                                        timed                 run
flow-2          placement        +41.9       0          +11.5     0           not     22,073         4c6bd78+
                                                                              run
flow-3          global route     -77.0       -749.1     -25.4     0           not     23,702         b151354
                                                                              run
flow-4          detailed route,  +1.1        0          +8.5      0           39,386  22,907         dd3584d
                stopped
flow-5          global route,    -72.0       -93,568    not       not         not     not            7e0f09f
                stopped                                 reached   reached     run     reached
flow-6          global route     +5.0        0          +8.9      0           not     24,518         f424b2d
                                                                              run
flow-7          GDS, whole       -46.3       -674.6     -8.3      0           33,143  24,771         0ba28e1
                sign-off run
flow-8          GDS, whole       -48.5       -113.3     -7.1      0           27,271  24,692         bb89b5f
                sign-off run
flow-9          GDS, whole       -58.8       -1,127.9   -10.6     0           0       24,865         f31f03b
                sign-off run,
                clean checkout
flow-10,        repair and new   -14.3       -118.0     -41.5     0           0       not            813e162
ECO=route       route, stopped                                                        reached
flow-10         GDS, whole       +5.5        0          -1.0      0           0       24,865         950f398
                sign-off run,
                swaps after
                route
flow-11         GDS, whole       +6.7        0          -2.2      0           0       25,470         355de17
                sign-off run
flow-12         repair after     +3.8        0          +1.3      0           0       not            21db2ed
                route on                                                              recorded
                flow-11, GDS,
                whole sign-off
                run
flow-13         repair after     not         not        not       0           0       not            dc85133
                route on         reached     reached    reached                       reached
                flow-11,
                stopped
flow-14         GDS, whole       +11.3       0          +1.4      0           0       25,462         eafebcc
                sign-off run,
                clean checkout
flow-15         GDS, whole       +7.0        0          +1.3      0           0       25,530         3e22518
                sign-off run,
                SIGNOFF PASS
flow-16         global route     +19.9       0          +12.0     0           not     not            5622208
                with the slew                                                 run     recorded
                step, stopped
flow-17         global route,    +19.9       0          +12.0     0           not     not            d5f02e3
                rebuilt, not                                                  run     recorded
                routed
flow-18         detailed         +17.3       0          +12.0     0           30,835  not            d4ffac7
                route, clean                                                          recorded
                in 1 h 21 min
flow-19         sign-off, PASS,  +8.543      0          +0.898    0           0       14,062         da9d64e
                clean checkout,
                two make runs
eco-trial-1     held-net route   -31.4       -190.4     -5.6      not run     0       not            84a2a27
                of 24 cells on                                                        recorded
                flow-19's route
eco_a-1         edit of ECO A,   -320.1      not        +9.0      not run     not     not            21f3308+
                route stopped                recorded                         run     recorded
eco_a-2         ECO A to GDS,    -80.3       -174.2     -0.8      not run     0       not            aa236c8
                sign-off FAIL                                                         recorded
eco_b-1         edit of ECO B    -2.1        not        not       not run     not     not            03f7d48
                on ECO A's                   recorded   recorded              run     recorded
                placement
eco_a-3         ECO A to GDS,    +5.8        0          -0.076    not run     0       not            3539990
                sign-off FAIL                                                         recorded
eco_b-2         ECO B to GDS     -93.0       -347.5     -0.7      not run     0       not            3539990
                on eco_a-3, not                                                       recorded
                signed off
eco_a-4         ECO A to GDS,    +5.801      0          +0.928    not run     0       not            b992efb
                sign-off FAIL                                                         recorded
                on one slew pin
eco_b-3         ECO B to GDS     -101.7      -376.9     -0.7      not run     0       not            b992efb
                on eco_a-4
flow-20         global route,    not         not        not       not         not     not            6e07c62
                stopped: reset   recorded    recorded   recorded  recorded    run     recorded
                bound over the
                limit
flow-21         sign-off FAIL,   +4.445      0          +0.985    0           0       14,178         373f60e
                clocks alone
                (clock pin
                slew at TT)
eco_a-5         ECO A to GDS,    +6.532      0          -0.25     not run     0       14,224         373f60e
                sign-off FAIL                                                                        +e493b18
                on one A0 hold
                path
eco_b-4         edit of ECO B    -195.9      not        not       not run     not     not            e493b18
                on eco_a-5,                  recorded   recorded              run     recorded
                not routed
flow-22         detailed route,  -495.5      -1,883.5   -5.2      not         0       not            7e09c15
                stopped in the                                    recorded            recorded
                Vt step
flow-23         sign-off FAIL    +6.162      not        -6.313    not         not     14,201         40200fd
                on hold, build               recorded             recorded    recorded
                folder lost
flow-24         detailed route,  +5.3        0          +12.0     not         not     not            b9e32ff
                stopped                                           recorded    run     recorded
eco_b-5         ECO B to GDS     -8.8        not        -0.2      not run     0       not            b9e32ff
                on eco_a-5,                  recorded                                 recorded
                trial
flow-25         sign-off FAIL,   +7.463      0          +1.103    not         0       14,132         d218601
                electrical                                        recorded
                (slew, one
                capacitance)
flow-26         sign-off, PASS   +7.463      0          +1.090    not         0       14,132         fa95be9
                (flow-25 with                                     recorded
                the repair
                after route)
eco_a-6         ECO A to GDS     +9.1        0          -15.8     not run     0       not            faedcda
                on flow-26,                                                           recorded
                not signed off
eco_a-7         sign-off, PASS   +5.949      0          +1.806    not run     0       14,178         3d59908
                (ECO A on
                flow-26)
eco_b-6         sign-off FAIL,   +6.412      0          +1.874    not run     0       14,219         3d59908
                electrical
                (slew; ECO B
                on eco_a-7)
eco_a-8         sign-off, PASS   +5.987      0          +1.806    not run     0       14,178         47c051d
                (ECO A on
                flow-26)
eco_b-7         sign-off, PASS   +6.434      0          +1.874    not run     0       14,219         47c051d
                (ECO B on
                eco_a-8)
==============  ===============  ==========  =========  ========  ==========  ======  =============  ==========

Records
-------

``synthesis_sizing.rst``
   Runs ``flow-trial-1`` to ``flow-trial-3``, which set ``CHECKPOINTS`` to 16.

``flow-1.rst``
   The first placement of the full RTL, whose ``reg_rdata`` outputs were
   launched from ``clk``.

``flow-trial-4.rst``
   The CI target, whose first run found open supply pins after global
   placement and a fault in the placement check's parser.

``flow-2.rst``
   The placed design at 48% that the clock tree will start from, with its
   picture, timing, congestion and early sign-off.

``flow-3.rst``
   The clock tree with the early macro branch, its repair at both corners,
   and the global route, which had no overflow but left setup and scan
   hold failures.

``flow-4.rst``
   ``make signoff`` from a clean checkout: scan chains stitched by clock
   group, the tree and global route clean, and a detailed route that did
   not converge, so no GDS and no whole sign-off run.

``flow-5.rst``
   The RTL with the squash and record tracking, whose global route stalled
   at -72 ps, and the paths that called for the last RTL changes.

``flow-6.rst``
   The frozen RTL through global route.

``flow-7.rst``
   The frozen RTL from an empty build folder to GDS, with the placement
   spread for pin access, the macro leaves trimmed, the clock detours that
   global route makes, the first detailed-route pass, the whole sign-off run
   (``runs/signoff.csv``, summary in ``flow-7-signoff.txt``) and the own
   checks on the routed design.

``flow-8.rst``
   The frozen RTL without ``AO221`` and with M6 left to the clock in global
   route: the macro branch within the plan, 18% fewer route violations, its
   whole sign-off run (summary in ``flow-8-signoff.txt``) and own checks,
   and later passes of its detailed route.

``flow-9.rst``
   ``make signoff`` from a clean checkout with the shift, clock, power and
   scan fixes: detailed route to no violation, routing, DRC, LVS and IR
   passing, the repair stage after route and why it was left out, the whole
   sign-off run (summary in ``flow-9-signoff.txt``) and own checks.
   ``route.png`` was its routed layout, which ``flow-10`` kept, until ``flow-11``.

``flow-10.rst``
   Repair after route on ``flow-9``'s routed design: a repair with buffers
   and a new route of the whole block, which undid the repair, and the
   threshold-voltage swaps that moved no wire and met setup; the router's
   memory with kept wires, the correlation of global route with extraction,
   the cause of the clock slew, the whole sign-off run (``runs/signoff.csv``
   holds its figures, summary in ``flow-10-signoff.txt``), own checks and
   views.

``flow-11.rst``
   The fixes before route on ``flow-9``'s placement: copies of leaf clock
   buffers for flip-flops that spread, port registers moved toward the
   mean arrival, repair margins, the macro branch balanced again and hold
   delays at global route; four trials and why they stopped, the tree,
   global and detailed route, the threshold-voltage step, the whole
   sign-off run (``runs/signoff.csv``, summary in ``flow-11-signoff.txt``)
   and own checks. ``route.png`` was its routed layout until ``flow-14``.

``flow-12.rst``
   Single threshold-voltage swaps after route and M8 and M9 straps on
   ``flow-11``'s routed design: IR drop, port registers and slew met, and
   a hold miss of 0.04 ps that a swap of the root clock buffer made through
   the port budgets' reference register; its whole sign-off run
   (``runs/signoff.csv`` at that commit).

``flow-13.rst``
   The threshold-voltage step reading the SDC afresh, on ``flow-11``'s
   routed design, stopped by a machine shutdown after the step; the
   step's own figures.

``flow-14.rst``
   ``make signoff`` from a clean checkout at eafebcc on a replaced machine:
   the same netlist and placement, the tree with the 1,039 port registers,
   global route without overflow, and a detailed route to no violation that
   took 4 h 25 min; resumed in the next session from the saved route: the
   threshold-voltage step, final report and GDS, two whole sign-off runs
   (setup and hold met, the macro branch within the plan, six pins over the
   slew limit at FF; summary in ``flow-14-signoff.txt``) and own checks.
   ``route.png`` was its routed layout until ``flow-15``.

``flow-15.rst``
   Global route of ``flow-14``'s tree with the wider slew margin, and why
   its slew tail grew; detailed route to no violation in 3 h 59 min,
   resumed in the next session from the saved route: the threshold-voltage
   step, final report, GDS and the first whole sign-off run to end
   **SIGNOFF PASS** (``runs/signoff.csv``, summary in
   ``flow-15-signoff.txt``), and own checks. ``route.png`` is its routed
   layout.

``flow-16.rst``
   Slew repaired once more on the last global route of ``flow-14``'s tree:
   the repair at the end of the hook stopped on EST-0104, and in a session
   of its own (``GRT_SLEW_REPAIR=1``) it took the slew tail away at global
   route with 25 buffers. Not routed.

``flow-17.rst``
   A0 rebuilt to global route with ``flow-15``'s figures, and the diagnosis
   of its clock spread (above the clock gates and in the hooks' net
   splits), hold buffers by class and group, router load by layer and
   rule, tile maps (``flow-17_*.png``), and the room that the ECOs find.

``flow-18.rst``
   Closure attempt: the tree's early branches delayed and M2 and M3 kept
   freer at global route. Skew and hold buffers fell, detailed route
   ended clean in 1 h 21 min against 3 h 59 min at the same peak memory,
   and the macro branch lost its lead.

``flow-19.rst``
   A0 rebuilt from a clean checkout with the branch balancing and freer
   pin layers as defaults, and the macro branch's lead won back by SLVT
   buffers: SIGNOFF PASS, detailed route clean in 1 h 25 min, 3 h 21 min
   of stages. Skew, hold buffers, the macro lead and the router's memory
   stay over their targets.

``eco-trial-1.rst``
   The ECO route proven on the routed A0: a 24-cell trial patch routed
   with 95,357 held wires unchanged in 19 min 41 s, and setup, hold and
   the macro branch moved by 0.2 ps at most.

``eco_a-1.rst``
   ECO A's patch on the routed A0: the edit binds the output port, but the
   overflow pick misses setup by up to 320 ps on placement estimates, the
   change takes 402 cells, and the held-net route of 1,317 nets ran out of
   memory in one session.

``eco_a-2.rst``
   ECO A built to GDS on the routed A0 with the select mapped by hand: 379
   cells, the touched nets routed in three rounds with every held wire
   unchanged, and a sign-off run that fails on four of A0's own setup
   endpoints, whose late nets the patch's training terms load, and on slew
   at the new flip-flops' scan pins.

``eco_b-1.rst``
   ECO B's patch timed on ECO A's placement: the first patch missed by more
   than 200 ps through its victim tournament, and the restructured one
   (321 cells) reads -2.1 ps before route.

``eco_a-3.rst``
   ECO A with its training terms at U2: A0's U1 endpoints untouched, setup
   +5.8 ps at SS, and a sign-off run that fails only on hold by 0.076 ps
   at one A0 checkpoint pin and on one scan input's slew.

``eco_b-2.rst``
   ECO B's level on eco_a-3: setup -93.0 ps at SS, since its correction
   chains three cells after A0's late slot allocation.

``eco_a-4.rst``
   ECO A built again with a BUFx6f scan buffer and one hold buffer: slack
   passes, and sign-off fails only on one scan input's slew, 0.3299 ns at
   SS, on a 180 um scan wire.

``eco_b-3.rst``
   ECO B's level on eco_a-4: setup -101.7 ps at SS, slew, and the supply
   pins of its fillers and patch cells on no net.

``flow-20.rst``
   A0 with the repaired RTL, stopped in global route because the
   constraints bounded ``reg_rst_n`` over the locked maximum delay.

``flow-21.rst``
   A0 with the repaired RTL to GDS: sign-off fails only on the slew of 13
   clock pins at TT (78.1 ps against 60 ps) on one gated leaf net whose
   buffer sits 23 um from its flip-flops.

``eco_a-5.rst``
   ECO A on A0 of flow-21: 379 cells, scan slew met, sign-off fails on one
   A0 hold path at FF by 0.25 ps; one step finished by hand after the
   route check released VSS.

``eco_b-4.rst``
   ECO B's edit on eco_a-5: setup -195.9 ps at SS on placement estimates,
   so the level was not routed.

``flow-22.rst``
   A0 with leaf buffers moved to their flip-flops: clock pin slew mended,
   but hold buffers at the macros' corners and the macro branch late after
   global route; stopped after route.

``flow-24.rst``
   Runs ``flow-23`` (sign-off figures of a lost build folder: hold
   -6.313 ps at FF) and ``flow-24`` (its repeat), and the probes that found
   the east trunk wire's detour after the global-route repairs.

``eco_b-5.rst``
   ECO B's rebuilt patch routed on ``eco_a-5`` as a trial: every endpoint
   that ECO B changes met, two A0 paths missed.

``flow-25.rst``
   A0 with the trunk repeaters below the macro columns: the branch ahead
   of its flip-flops after route, setup and hold met, sign-off failing on
   the slew of 14 pins and one driver's capacitance (summary in
   ``flow-25-signoff.txt``).

``flow-26.rst``
   ``flow-25``'s A0 with the slew and capacitance repair after route
   (``make eco-drv``): 5 buffers, 10 nets routed with the rest held, and
   SIGNOFF PASS (summary in ``flow-26-signoff.txt``).

``eco_a-6.rst``
   ECO A on ``flow-26``'s A0: built to GDS, setup met, hold -15.8 ps at FF
   on 61 A0 paths behind a clock net that the route freed by the
   keep-out's margin and routed again; not signed off.

``eco_a-7.rst``
   ECO A on ``flow-26``'s A0 with clock nets held through the keep-out's
   margin and the repair after the level's route (one slew buffer, one
   delay cell): setup +5.9 ps at SS and hold +0.9 ps at FF in the final
   report (summary of its sign-off run in ``eco_a-7-signoff.txt``).

``eco_b-6.rst``
   ECO B (B0) on ``eco_a-7``: built to GDS, setup and hold met, sign-off
   failing on the slew of 7 pins of ECO B's own nets, which the repair
   after route buffered but left over the limit (summary in
   ``eco_b-6-signoff.txt``).

``eco_a-8.rst``
   ECO A on ``flow-26``'s A0 with the repair's rule for clustered loads
   (a nearer load nearer the buffer's aim than the driver moves behind
   it): 6 loads behind the slew buffer instead of 4, SIGNOFF PASS (summary
   in ``eco_a-8-signoff.txt``).

``eco_b-7.rst``
   ECO B (B0) on ``eco_a-8`` with the same rule: every load of the five
   nets that failed ``eco_b-6`` behind its buffer, SIGNOFF PASS (summary
   in ``eco_b-7-signoff.txt``).
