Integration notes
=================

You place one ITP in each core, between fetch to the north and the branch
unit and retire to the south. The block is one flat level and is handed
over as a hard macro with its LEF, Liberty views for the slow and fast
corners, the routed netlist, SPEF and GDS. ``make handoff`` writes them for each
stepping into ``build/handoff/a0`` and ``build/handoff/b0``: the routed
database, GDS, netlist, abstract LEF, a Liberty model and SPEF for each
corner (each model written in a session of its own, from an SDC without
driving cells), the SDC of each mode, the pin order (``itp_pins.csv``:
each pin's edge, order, layer and position), and the level's sign-off
report and records, with a manifest of checksums. Each stepping's views
come from the final database of its level in the build that runs the
hand-off; the README's status table names the run that made each level's
database and its sign-off state. The kit has one set of RC
rules, so the two corners' SPEF files are the same extraction. The port list and the transfer rules are in :doc:`interface`.

The macros' Liberty views are typical only, so every slack on a path into
or out of a macro is an estimate.

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge and ``reg_clk`` on the west
edge. The two are asynchronous. In scan shift both carry the tester's 10 ns
clock, which the block's shift constraints time as one clock, so you must
drive them from one source in that mode.

``rst_n`` and ``reg_rst_n`` may assert and deassert at any time. Each is
synchronized inside the block, so you need no synchronizer of your own. Each
pin reaches only the first stage of its synchronizer, and no reset pin reaches
an output through logic, so the block's timing views have no path from a
reset pin to an output. Both are timed as asynchronous resets, without a hold
check. The maximum delay is one core period (1,176 ps) for both. The ready outputs and
``reg_ack`` are low from the first edge of their own clock that samples their
reset low, as :doc:`interface`, Resets, gives.

Duties of the core
------------------

* Present a lookup only for an indirect branch, and end every accepted lookup
  in exactly one update, or squash it by a repair of an older checkpoint or
  by a squash (repair index 31) under the rules of :doc:`interface`, Squash.
* Return ``predict_meta`` unchanged as ``update_meta``, and send updates in
  program order, each from the cycle in which its prediction is presented.
* Make fewer than 256 history pushes between a lookup and a repair to its
  checkpoint.
* Hold ``scan_en`` low in functional mode.

Timing at the boundary
----------------------

The block was closed with the budgets of :doc:`specification` (Timing
budget): inputs arrive at most 420 ps (lookup), 470 ps (history) and 530 ps
(update) after the mean clock arrival at the block's registers, outputs must
be captured no sooner than 590 ps after it, and the register port has 2.0 ns
on each side (``reg_rst_n`` apart, see Clocks and resets). Every input was
timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with a 10 fF
load. Hold budgets are 0 ps on both sides.

Power
-----

The grid has M1 and M2 rails and straps on M5 to M9. The parent's grid feeds
the block through the M9 straps, which carry only power; signals stay on M1
to M7. The static drop limit of 2% of the supply on each rail holds from
the parent's bumps to the block's cells, and the drops of the two levels
add. It is split on each rail into 1.25% for the block, from its M9 feed
points to its cells, and 0.75% for the parent's grid, from its bumps to the
block's M9 feed points. The block's drop is judged with the parent's grid
landing on every M9 strap of each supply at four points 43.2 um apart,
starting 21.6 um above the core's south edge (``scripts/power_sources.py``
lists them). Your grid must feed the straps at
least that densely.

Keep-out
--------

The square of 18 by 18 um centred 60 um from the west edge at mid-height is
reserved for the core's process monitor and thermal sensor. The block has no
cell, macro or wire on M1 to M4 there. You may route over it on M5 and above.

Steppings
---------

Two steppings are delivered. A0 is the level ``itp`` and B0 the level
``eco_b``; the README's status table gives the run that made each and
whether it is signed off. B0 adds ECO A (the overflow preference counter) and ECO B
(useful slots never replaced), described in :doc:`specification`,
Steppings. Both have the same ports, pin order, clocks, resets, timing
budgets, outline, keep-out and power feed, so one parent floorplan serves
both. What you see at the ports differs only in the targets that some
lookups return and in the way some updates train the tables, as
:doc:`interface`, Steppings, gives. B0 is made by netlist changes on A0's
routed database, with macros, clock tree, pins and the rest of the
placement unchanged.

``make handoff-b0`` writes B0's views from that level's final database and
its sign-off report, whether it passes or fails; where the status table
shows a level not signed off, its timing views describe a block that has
not met sign-off and serve the parent's floorplan and integration checks,
not its timing sign-off.
The intermediate level ``eco_a`` (ECO A alone) is not a stepping and is not
handed off.
