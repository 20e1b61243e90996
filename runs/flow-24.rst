Runs flow-23 and flow-24: A0 with the hold buffers at their pins, and the late east field
==========================================================================================

``flow-23`` ran A0 at 40200fd from ``flow-22``'s tree, global route on::

   make signoff NUM_CORES=12 SIGNOFF_JOBS=8 ECO_LEVELS=

It reached its sign-off run, but the machine was replaced before the run
was recorded, and its build folder and logs are lost. What survives is
the row that the sign-off run wrote into ``runs/signoff.csv`` in the
working tree, which was not committed: setup +6.162 ps at SS and hold
-6.313 ps at FF, so it failed ``slack``. Its global route, read from the
log during the run: setup +5.3 ps at SS, hold +12.0 ps at FF, 915 delay
buffers on short hold paths, and the macro branch 5.3 ps behind its
launching flip-flops at FF after the trims, against the 30 to 70 ps ahead
that ``make tree-check`` wants.

``flow-24`` is the same command at b9e32ff, whose stage inputs for A0
equal 40200fd's, from an empty build folder on a new machine. Every
stage line up to detailed route equalled ``flow-22``'s and ``flow-23``'s
(the same placement, tree and global route), so the run repeats at 12
threads. It was stopped during detailed route, when ``flow-25`` needed
the memory; it had no sign-off run.

Cause of the late macro branch
------------------------------

Global route prints the macro branch before its balancing (the tree step
gave a spread of 7.9 ps at FF and an offset of 39.8 ps)::

   tree: macros fast 22 pins at  263.2 to  351.6 ps, spread  88.5; 765 launching flops at  303.6 to  366.6 ps, mean  323.6
   grt: 163 trim buffers on the macro leaves
   grt: macro offset at fast -45.7 ps

The 163 trims went first to all eleven west pins (7 to 10 each) and none
to the east in the first round: the east field was about 85 ps behind the
west. A probe on ``flow-24``'s global route read each macro's clock path
with the guides of its nets. The east trunk repeater's wire, from
(189.5, 59.7) um to the east field buffer at (240.1, 112.9) um, had
230.8 um of guides for 103.8 um of half perimeter, taking it south round
the foot of the macro column at x = 202 to 220 um, with many layer
changes along its edge; the west trunk's wire had 112.9 um. A second
probe ran the first global route alone on the tree's database: there the
east wire had 115.7 um, the spread was 20.6 ps and the offset 48.0 ps.
So the wire was routed again during the stage's repairs. Why the router
took it up again was not read; M6 is the only layer that crosses the
column, and the repairs add wires there.

The repeater stood halfway from the root to the field, so its wire had to
cross the column. A third probe moved both trunk repeaters to their
field's x at y = 15 um, below the columns' feet (23 um): both wires
routed within 9% of their half perimeter, the spread was 27.0 ps and the
offset 53.5 ps. That placement (10 um above the root, at y = 15.7 um), and a trim aim that stops 53.5 ps before
the mean launching flop, went into d218601, which ``flow-25`` runs.
