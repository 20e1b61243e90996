Run flow-9: clean checkout with the shift, clock, power and scan fixes
=======================================================================

This run made ``make signoff`` from a clean clone of the repository, with
an empty build folder. The clone was made at 94d71f4 and ran ``make grt``.
It was then pulled to c592a23, whose only change to the build is that
detailed route runs to its end, and ``make signoff NUM_CORES=12`` was
started. While detailed route ran, the clone was pulled twice more
(c6f37d9 and ee0e3b4), which change only ``flow/eco.tcl``, the repair stage
after route. That stage failed twice for memory (below). The clone was
then pulled to 2fea65a, which splits the stage, and after its second
failure to f31f03b, which leaves it out by default, and ``make signoff
NUM_CORES=12`` was run again each time. Each run reused the stages whose
inputs were unchanged, so synthesis to detailed route ran once, with the
scripts of 94d71f4 and the route setting of c592a23, and the final report,
GDS, sign-off run and own checks ran at f31f03b.

Synthesis gave the same netlist as ``flow-8`` (78,587 cells, byte for byte).

What changed since flow-8
-------------------------

* Shift hold missed by 333 ps and output hold by 249 ps in ``flow-8``,
  because ``reg_clk``'s own tree (60 ps) launched 0.33 ns ahead of
  ``clk``'s in shift mode. ``cts_post.tcl`` now puts a chain of BUFx4 at the
  ``reg_clk`` root until its mean register arrival is within 10 ps of
  ``clk``'s at SS, and ``cts_shift.tcl`` repairs hold with the shift
  constraints after the tree.
* Clock slew reached 206 ps on 135 flip-flops, where one level of the
  checkpoints' gated clocks drove 20 leaves over 190 um. ``cts_post.tcl``
  cuts every clock net with three loads or more whose box exceeds 80 um in
  two, with a buffer toward each half, until it fits.
* Static drop was 4.54% at the east register files. ``pdn.tcl`` now has M5
  at 2.7 um, M7 at 5.4 um, M8 and M9 2 um wide at 10.8 um, and M5 at
  1.08 um over the macros. Rebuilt on ``flow-8``'s routed design, this grid
  read 1.99% on VDD and 1.44% on VSS in ``signoff --only ir`` (2.22% on VDD
  without the macro straps).
* Four scan ports had no buffer. ``scan_stitch.tcl`` buffers each scan port
  that has none, and chain 7 now always ends on a read-data register.
* Nothing repaired timing after route. ``eco.tcl`` is the new ``eco``
  stage: slew, setup and hold repair on the extracted wires, the macro
  branch balanced again, and the changed nets routed again.
* Detailed route stopped after its first pass. It now runs to its end.

Clock tree and shift mode
-------------------------

The split added 482 buffers. The ``reg_clk`` chain took 16 buffers and left
``reg_clk`` 5.6 ps behind ``clk`` at SS. After the tree's repair (from
``4_1_cts.log``)::

    tree: clk     slow 14796 flops, insertion  380.5 to  574.7 ps, mean  445.2, skew 194.2 ps
    tree: clk     fast 14796 flops, insertion  228.6 to  344.7 ps, mean  268.2, skew 116.2 ps
    tree: reg_clk slow    53 flops, insertion  455.1 to  457.5 ps, mean  456.3, skew   2.4 ps
    tree: macros fast 22 pins at  223.4 to  231.2 ps, spread   7.9; 765 launching flops at  255.1 to  299.9 ps, mean  269.3
    tree: macro offset fast  42.6 ps ahead of the mean launching flop ( 28.4 to  73.2)
    timing: setup slow worst     1.0 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  fast worst     9.9 ps, total        0.0 ps, 0 failing endpoints

The skew of ``clk`` rose from 125.9 ps (the same tree without the split, in
a trial on ``flow-8``'s placement) to 194.2 ps at SS, since the split gives
the far leaves of a gated clock more levels than the near ones. Repair
absorbed it.

In shift mode, with the trees aligned, hold before repair was +2.1 ps at SS
and -8.8 ps on one endpoint at FF (``4_2_shift.log``), against -333 ps in
``flow-8``. 11 hold buffers fixed it.

Global route
------------

No overflow (M2 49.3%, M3 47.4%). After its repair, setup was -0.2 ps at SS
on one endpoint and hold +8.0 ps, with 3,684 hold buffers. The macro branch
had spread to 57.8 ps at FF, against 7.9 ps at the tree: the latest were
the main table's way 2 (x = 200 um) at 275.5 ps and the earliest way 0
(x = 26 um) at 217.7 ps. The field nets run over the macro columns, where
the denser M5 and M7 straps now stand. The repair stage after route
balances the branch again on the extracted wires; on this global route the
same step put 78 trims on early leaves, which left a spread of 5.5 ps, and
took one delay buffer out of the root's chain for an offset of 42.8 ps.

Detailed route
--------------

The router ran to its end and left no violation, in 2 hours 1 minute on 12
threads with 43.0 GB of peak memory (``5_2_route.log``, ``DRT-0199``):

=====  ===========  =======
Pass   Violations   Minutes
=====  ===========  =======
0      31,911       30.6
1      4,580        41.1
2      2,928        30.5
3      56           14.0
4      6            0.9
5      6            short
6      0            3.3
=====  ===========  =======

The first passes left more than ``flow-8``'s (27,271 and 3,132), mostly M3
spacing: 2,830 M3 spacing markers after the first pass against 1,407. The
denser M5 straps bring twice as many M2 to M5 via stacks, each with pads
on M3 and M4. ``check_antennas`` found no violation.

Repair after route
------------------

The repair stage (``make eco``, ``flow/eco.tcl``) read the extracted wires
of both corners. Before repair, setup was -58.8 ps at SS on 73 endpoints,
hold -2.0 ps at FF on 3, and the macro branch spread over 46.7 ps at FF.
It then worked as planned up to the router: 102 trims and two delay
buffers fewer left the macros 5.4 ps apart and 44.7 ps ahead of their
launching flops, and repair left +1.2 ps of setup and +10.0 ps of hold on
its estimates, with 43 slew buffers and 334 hold buffers. 511 cells and 930
nets changed.

Its detailed route failed twice. In the repair's own session, with both
corners' parasitics loaded, it passed 42.8 GB at a fifth of its first pass
and was killed for memory. In a session of its own it read guides for all
nets and routed the whole block again over the kept wires: 1.7 million
markers and 46 GB at 30% of its first pass, when it was stopped. So the
flow now leaves the stage out unless ``ECO=1`` is given, and this run's
final report, GDS and sign-off read the routed database without repair.

Sign-off
--------

``make signoff``'s own run (``signoff run signoff/itp.toml --record -j 8``)
ended SIGNOFF FAIL with 20 checks passed. Routing, DRC, LVS and IR passed
every item of their own, and failed only because their rows in
``signoff/pending`` no longer matched a failure. Those rows were removed
(f52ec78), and the whole run was repeated on the same build with ``-j 6``
and ``--record``: SIGNOFF OPEN, 24 checks passed, and slack, clocks and electrical open. ``runs/signoff.csv`` holds the figures of
the repeated run, and ``flow-9-signoff.txt`` both summaries.

======================  ==============================================================
Check                   Result in flow-9
======================  ==============================================================
routing                 pass: no open, no short, no rule violation, no net above M7
drc                     pass: the deck's 258 rules, and the GDS holds every wire and
                        cell of the database
lvs                     pass: no short, none of 86,997 nets open, every port labelled
ir                      pass: 1.99% on VDD and 1.45% on VSS (4.54% and 3.66% in
                        ``flow-8``)
crossings               pass, with the static entry for ``scan_out`` unchanged
slack                   open: func setup -58.8 ps at SS on 73 endpoints; hold
                        -10.6 ps at SS on one (``scan_in[0]`` to a scan input, in
                        both modes) and -2.0 ps at FF on 4; shift-mode and output
                        hold otherwise met (-333.2 and -249.0 ps in ``flow-8``)
clocks                  open: clock slew 107.0 ps against 60 ps on 108 flip-flops;
                        skew at the ``clk`` port registers 84.0 ps at SS and
                        61.2 ps at TT against 58.8 ps on 2 of 1,039
electrical              open: slew over the limit on 125 pins at SS (0.369 ns
                        against 0.32 ns) and one at TT and FF; every port buffered
the others              pass: size (71,092 cells), placement, structure, design,
                        bench, coverage, equiv, grid, parasitics, corners, macros,
                        power (135.6 mW), exceptions, constrained, sdc, gatesim,
                        mutants, rtl, goals
======================  ==============================================================

Own checks
----------

All ran inside ``make signoff``, which ended with exit 1 because the
sign-off run and ``make tree-check`` failed:

=============================  ============================================
Check                          Result
=============================  ============================================
``make flow-check``            PASS on the placed design
``make flow-test``             7 damaged copies of the placed design each
                               fail on the expected item, as they must
``make routed-check``          PASS: no signal wire above M7, none on M1 to
                               M4 in the keep-out, in the database and in
                               the GDS
``make routed-check-test``     fails on both damaged copies, as it must
``make tree-check``            FAIL: macro spread 46.7 ps at FF (20 at
                               most); offset 38.7 ps (30 to 70); port
                               registers 50.2 ps at FF and 91.4 ps at SS
                               (``clk``), 3.8 ps (``reg_clk``)
``make tree-check-test``       fails on a 0.1 ps limit, as it must
``make fourstate``             PASS
``make vt-mix``                PASS: 5,106 of 86,954 cells SLVT (5.9%)
``make vt-mix-test``           fails on a 1% limit, as it must
``make scan-sim``              PASS: 8 chains of the routed netlist shift
                               a random pattern
``make scan-sim-test``         fails with chain 3's scan input opened, as it
                               must
=============================  ============================================

``make views`` was not run on this design. ``route.png`` shows this run.
