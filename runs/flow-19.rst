Run flow-19: clean-checkout rebuild of A0 with branch balancing and free pin layers
====================================================================================

This run rebuilds A0 from a clean checkout with an empty build folder, on a
new machine (15 cores, 47 GB), with the settings of ``flow-18`` now the
default (``CTS_BALANCE=1 GRT_PIN_LAYERS=1``) and a global-route hook that
gives the macro branch back its lead::

   make place NUM_CORES=8                          # at af920f8
   make signoff NUM_CORES=12 SIGNOFF_JOBS=8        # at af920f8, then da9d64e

The first ``make signoff`` stopped in global route (below). The hook was
fixed in da9d64e and the same command was started again; synthesis,
floorplan, placement and the tree were taken up by their content stamps,
and every later stage ran at da9d64e. The commits after da9d64e change no
stage input, so the stamps of this build equal those of a clean checkout
of the release commit.

Stage times
-----------

=========================  ===========  =============
stage                      wall time    peak memory
=========================  ===========  =============
synthesis                  2 min 38 s   0.5 GB
floorplan                  1 min 9 s    0.7 GB
placement                  6 min 12 s   1.1 GB
clock tree and shift hold  about 11 min 2.5 GB
global route               33 min 5 s   4.1 GB
detailed route             1 h 26 min   45.0 GB
threshold-voltage step     24 min       not recorded
straps, final report, GDS  7 min 21 s   5.3 GB
sign-off run and checks    25 min       not recorded
=========================  ===========  =============

The stages took 3 h 21 min in all, and the second ``make signoff`` 2 h 57 min
from global route to its end. The global route that stopped took another
27 minutes before the fix.

Global route
------------

The first global route stopped after 26 min 51 s. The hook's step that
takes a delay buffer out of the macro branch's root chain, once its four
``BUFx4`` were all ``BUFx12``, left the resizer's parasitics inconsistent::

   grt: clk_macro_delay_3 taken out of the macro branch's root chain
   [ERROR EST-0104] inconsistent parasitics state

The step now moves the branch's own buffers to SLVT instead: first the
nine that every macro shares (delay chain, root, trunks and fields), then
each macro's leaf, then the leaves to ``BUFx4``, and last the trims. On the
tree's database, with placement estimates, the four steps gained 14, 4, 8
and 2.5 ps at FF. In this run the branch went from 13.4 ps ahead at FF to
44.2 ps, inside the hook's 42 to 65 ps. The cost is at SS, where SLVT gains
more than at FF: the branch went to 102.4 ps ahead at SS (55.8 before the
trims), and 11 write-data pins of the macros missed setup by up to
20.9 ps on the global route's estimate.

=================================  ==============  ==============
at global route                    ``flow-18``     ``flow-19``
=================================  ==============  ==============
setup at SS                        +17.3 ps        -20.9 ps (11)
hold at FF                         +12.0 ps        +12.0 ps
skew at SS                         178.0 ps        178.0 ps
hold buffers                       4,417           5,068
macro offset at FF                 +13.4 ps        +44.2 ps
macro offset at SS                 not recorded    +102.4 ps
overflow                           0               0
=================================  ==============  ==============

The hook's hold step added 1,335 delay buffers against ``flow-18``'s 0 to
70, most of them on the read paths from the macros (``rd_out``) to the
capture flip-flops, which the earlier macro clock made short.

Clock layers (third tree attempt)
---------------------------------

The global route's guides put 63% of the clock nets' guide length on M1 to
M3 (27.4% on M2 and 22.2% on M3), whose resistance is about twice that of
M4 and M5. A trial of global route from this run's tree with
``set_routing_layers -clock M4-M7`` in the pre-route hook (a worktree of its
own, not committed) gave exactly the same tree figures at global route
(skew 178.0 ps at SS, insertion 485.7 to 663.7 ps), so the setting did not
reach the clock nets' routes. It was stopped there.

Detailed route
--------------

The route ended with no violation after 7 passes, in 1 h 25 min 30 s on 12
threads against ``flow-18``'s 1 h 21 min 25 s, with the same peak::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:49:59, elapsed time = 01:25:30, memory = 38105.05 (MB), peak = 43977.43 (MB)

====  ===========  ==========  ==========
pass  violations   time        peak (GB)
====  ===========  ==========  ==========
0     30,914       20:39       40.0
1     3,566        27:27       44.0
2     2,115        17:49       44.0
3     61           9:04        44.0
4     11           4:09        44.0
5     11           0:43        44.0
6     0            5:32        44.0
====  ===========  ==========  ==========

The first pass's violations by rule and layer (the router's table):

==============  =====  =====  =====  =====  =====  =====  ===========
rule            M2     M3     M4     M5     M6     M7     cuts
==============  =====  =====  =====  =====  =====  =====  ===========
eolKeepOut      7,206  737    2,189  191    78     27
Recheck         3,806  2,683  1,401  583    177    39     (M1: 24)
Short           1,443  496    1,161  451    342    31     V2 to V6: 224
Metal Spacing   534    2,330  1,167  276    138    15     (M1: 101)
EOL             959    196    406    38     19     8
CutSpcTbl                                                 V3 to V6: 1,438
==============  =====  =====  =====  =====  =====  =====  ===========

M2 holds 45% of them (13,948), mostly end-of-line keep-outs at pin access,
and M3 and M4 a fifth each. The router's memory rose in the first pass from
3.9 GB to 25.2 GB within its first 2 min 21 s (the south fifth of the block)
and to 38.0 GB at its end, and did not follow the violations, as in
``flow-18``. The cause of the 44 GB peak was not found, and the 32 GB target
is not met.

Extracted, before and after the threshold-voltage step
------------------------------------------------------

Detailed route took 52.1 ps of setup at SS from the global route's estimate
(-20.9 to -31.2 ps on the same 11 macro write-data pins) and 17.6 ps of hold
at FF (+12.0 to -5.6 ps, 39 endpoints). The threshold-voltage step closed
both with 63 swaps (61 to SLVT, 2 to LVT) in about 25 minutes; its figures
on the flow's own extraction:

==============================  ====================  ====================
extracted                       after detailed route  after the swaps
==============================  ====================  ====================
setup at SS                     -31.2 ps (11)         +9.4 ps
hold at FF                      -5.6 ps (39)          +1.0 ps
hold at SS                      +10.0 ps              +10.0 ps
``clk`` skew at SS / FF         200.6 / 146.9 ps      189.8 / 142.3 ps
macro offset at FF / SS         33.2 / 86.9 ps        33.2 / 86.9 ps
macro spread at FF              12.1 ps               12.1 ps
hold buffers                    5,068                 5,068
SLVT cells                                            15,031 of 287,400
==============================  ====================  ====================

The loss from global route to extraction is 52 ps on the macro write-data
pins. The write-data paths were already the worst at global route because
the SLVT branch clocks the macros 86.9 to 102.4 ps ahead at SS against the
plan's 50 ps. Which nets lose the 52 ps was not traced in this run.

Sign-off
--------

The whole sign-off run ended SIGNOFF PASS (``runs/flow-19-signoff.txt``)::

   figures: ... setup_slack_ns=0.008543 hold_slack_ns=0.000898 ... power_mw=140.19 ...
   SIGNOFF PASS itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off run itself took 23 min 24 s (1,404 s to its last check, ``rtl``)
beside the own checks. Every own check passed and each bad-input case
failed as it must, except ``make fourstate``: its simulation passed, but
its pytest step could not run on the new machine, which had no pytest, so
the target failed and ``make signoff`` ended with exit 1. With pytest
installed, ``make fourstate`` was run again on the same build and passed
(2 tests).

==============================  ====================  ====================
figure                          ``flow-15``           ``flow-19``
==============================  ====================  ====================
setup at SS (sign-off)          +7.046 ps             +8.543 ps
hold at FF (sign-off)           +1.34 ps              +0.898 ps
``clk`` skew at SS / FF         298.3 / 186.5 ps      190.0 / 142.6 ps
hold buffers                    5,846                 5,068
macro offset at FF              32.4 ps               33.2 ps
macro spread at FF              12.4 ps               11.8 ps
detailed route                  3 h 59 min, 44.1 GB   1 h 25 min, 44.0 GB
threshold-voltage swaps         23                    63
SLVT cells                      5,093 of 91,315       5,382 of 95,230
power                           137.9 mW              140.2 mW
==============================  ====================  ====================

Skew, port-register and macro figures are from ``make tree-check`` on the
final database with its extraction. Port registers stand within 45.7 ps of
each other at SS.

Maps
----

``runs/flow-19_cells.png``, ``_pins.png``, ``_area.png`` and
``_hold_buffers.png`` give the global route's cells, pins, area and hold
buffers per 10 um tile (``scripts/tile_maps.py``; macros grey). Hold
buffers gather at the north and south pin sides (up to 179 in a tile) and
beside the east macro field. The flow writes the router's violation report
only every fifth pass, so the first pass's markers have no map; the table
above gives them by rule and layer. ``runs/layout.png`` shows the routed
block without wires (``make layout-image``).

Not met
-------

``clk`` skew (190.0 ps against 150 at SS), hold buffers (5,068 against
2,900), the macro lead (33.2 ps against the plan's 40 to 60 at FF) and the
router's peak memory (44.0 GB against 32) are listed in ``signoff/pending``.
