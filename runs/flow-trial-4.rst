CI flow target
==============

Run ``flow-trial-4`` brought up ``make ci-flow`` at 4 threads::

   make ci-flow FLOW_WORK=build/flow-trial-4 NUM_CORES=4

The target first stopped after global placement and checked
``3_3_place_gp.odb``. It failed there twice before it was moved to the
legalized database.

First failure
-------------

The placement check found four problems::

   Warning: There is 1 unconstrained endpoint.
     u_core_reset_sync.meta_q$_DFF_P_/D
     FAIL  no other check_setup warning (1 found)
     FAIL  every supply pin on a net (10176 open)
   [ERROR PSM-0069] Check connectivity failed on VDD.
     FAIL  check_power_grid VDD PSM-0069

Timing-driven global placement adds port buffers and resizes cells, and the
scan stitch adds the lockup latch, but supplies were tied only after
detailed placement. The open pins were on ``BUF*`` cells, resized
flip-flops and the ``DLLx1`` latch. ``flow/scan_stitch.tcl`` now ends with
``global_connect``.

The endpoint warning was a fault of the check. OpenSTA writes "endpoint"
for a single one, and the parser recognized only the plural, so the
bounded reset synchronizer was counted as an unknown warning. The pattern
in ``flow/check_place.tcl`` now takes both forms.

Second failure
--------------

With every supply pin on a net, the grid check still failed, and the
floorplan check found cells over the keep-out::

   [WARNING PSM-0039] Unconnected instance output380/VDD at location (2.911um, 146.702um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
     FAIL  no instance in the keep-out (11 found: ['_086581_', '_086784_', '_115932_'])

Both are properties of a global placement, whose cells are not yet on their
rows and may overlap a blockage's edge. Neither check can be judged before
legalization, so ``ci-flow`` now runs ``flow-check`` on ``3_place.odb``
and the early sign-off on the same database.

=====================================  ==========  ==========  ===========
Item                                   First       Second      3_place.odb
=====================================  ==========  ==========  ===========
Open supply pins                       10,176      0           0
check_power_grid VDD and VSS           fail        fail        pass
Unknown check_setup warnings           1           0           0
Cells in the keep-out                  not run     11          0
=====================================  ==========  ==========  ===========

Run time
--------

The stage times of the last run, at 4 threads beside two other 4-thread
runs, were:

=====================================  ==========
Stage                                  Minutes
=====================================  ==========
Synthesis                              6.1
Floorplan, macros, taps, grid          2.2
Placement without pins, pins           1.5
Timing-driven global placement         7.5
Repair                                 2.9
Detailed placement                     3.4
Placement and floorplan checks         3.0
Early sign-off                         2.2
Total                                  28.8
=====================================  ==========

The target ends in a failure of the early sign-off, the same two items as
in ``flow-2.rst``, because the sign-off configuration names no modes. The
flow's own checks passed::

   check_place: PASS
   check_floorplan: PASS
   SIGNOFF FAIL itp (not signed off): 3 passed; failed: sdc, constrained

Global placement and synthesis dominate. Global placement used about 1.5
cores on average and synthesis one, so more threads shorten neither by much.
The run was not repeated at 15 threads.
