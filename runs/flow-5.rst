RTL with squash and record tracking, to global route
====================================================

Run ``flow-5`` took the RTL of 7e0f09f (the squash, counter patching and entry
tracking in records, design review R10 to R15) through synthesis,
placement and the clock tree in ``build/flow``, with the flow files of
dd3584d::

   make place NUM_CORES=4
   make grt NUM_CORES=6

Synthesis and floorplan
-----------------------

=============================  ===============  ===============
Figure                         ``flow-4``       ``flow-5``
                               trial RTL        7e0f09f
=============================  ===============  ===============
Cells after synthesis          67,119           76,662
Flip-flops                     13,683           14,469
Standard-cell area (um2)       9,094            10,203
Cells with scan twins (um2)    10,326           11,493
Die (um)                       276.48 x 172.80  282.96 x 176.85
Keep-out, y (um)               77.4 to 95.4     79.4 to 97.4
Placed utilization             48%              48%
=============================  ===============  ===============

The RTL grew by 9,543 cells, most of them in the 16 checkpoint records,
which gained their tags, the entry state and the patch of counter copies. The outline grows with the area, as ``flow/floorplan_size.tcl``
derives it at 48%.

Clock tree
----------

The chains were stitched in 179 clock groups. The macros needed two delay
buffers on their branch, which took the offset at FF from 72.0 to 42.9 ps.
Before its repair the tree missed setup on 1,926 endpoints, most of them in
the checkpoint records; the repair left 2 (the 32-bit mispredict count)::

   timing: setup slow worst  -124.2 ps, total   -73249.7 ps, 1926 failing endpoints, worst at u_checkpoints.g_entry[5].g_live.state_q[198]$_DFFE_PP_/D
   timing: setup slow worst    -0.7 ps, total       -1.4 ps, 2 failing endpoints, worst at u_registers.mispredict_count_q[30]$_SDFFE_PP0P_/D
   timing: hold  fast worst     9.9 ps, total        0.0 ps, 0 failing endpoints, worst at u_update.u_queue.g_entry[1].entry_q[16]$_DFF_P_/D

Global route
------------

With global-route parasitics, 3,410 endpoints failed setup, led by the
history restore::

   [INFO RSZ-0094] Found 3410 endpoints with setup violations.
          0* |  ... | -333.481 |  -104314.8 |  -387899.3 |   3410 | u_history.history_state\[18\]$_SDFF_PP0_/D
        920* |  ... |  -71.971 |   -93568.4 |   -17190.9 |   3410 | u_update.work_record_q\[114\]$_DFF_P_/D

The repair brought the worst slack to -72 ps within 100 iterations and then
stalled for 800 more, so the run was stopped before the route was saved.
For comparison, ``flow-4`` started global route at -87.4 ps on 144
endpoints and ended at +1.1 ps.

Cause
-----

The paths were read on the tree's database with placement parasitics at
SS:

* The record patch: ``u_lookup.l1_valid`` decides whether the maintenance
  buffer writes in a cycle, and that choice drives the patch bus, which
  fans out to about 400 bits in each of the 16 checkpoints and reaches
  ``state_q`` through the tag, set and row compares of the entry tracking.
  1,014 ps from the clock pin to D, slack 0.0 with placement wires.
* The record read for the update unit: ``u_update.u_queue.head_index_q``
  is decoded (about 350 ps, mapped as an inverter, a half adder and an OR3)
  and the select is then buffered four deep (about 370 ps) to the AND-OR
  read tree.
* The 32-bit hit and mispredict counts increment through a ripple of
  ``HAxp5`` half adders from the platform's adder map, 1.1 ns at SS.

Fix
---

The checkpoints take the patch bus from a register and apply each write one
edge later, with the update unit's read patched by the write still waiting.
The read tree's select comes from a one-hot register of the queue head's
checkpoint. Synthesis leaves adders to ABC (``ADDER_MAP_FILE`` empty in
``flow/config.mk``). The history restore is left to the repair, which took
it from -333 ps to better than -72 ps here.
