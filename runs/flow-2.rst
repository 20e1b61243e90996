Placement at CHECKPOINTS 16
===========================

Run ``flow-2`` is the placed design that the clock tree will start from. It
was made in ``build/flow`` at 4 threads after the register port fix, then
reported and pictured from the same database::

   make flow-check FLOW_WORK=build/flow NUM_CORES=4
   make place-report place-image FLOW_WORK=build/flow NUM_CORES=4

.. image:: place.png

The picture shows the placement density over the macros. The west field
holds way 0, table 0, the overflow column split by the keep-out, and way 1.
The east field holds way 2, tables 1 and 2, and way 3. The logic fills the
spine and the channels at the macros' pin edges, while the corners of the
die beyond the macro columns stay nearly empty.

Outline
-------

=======================  ==========================================
Item                     Value
=======================  ==========================================
Synthesized cells        67,119 (9,328 um2 of standard cells)
Die                      276.480 by 172.800 um (1.6 to 1)
Core                     2.160 to 274.320 by 2.160 to 170.640 um
Core area                45,854 um2
Placed design area       22,073 um2, 48% of the core
Placed instances         73,852, with taps, end caps and 16 macros
Keep-out                 51.0 to 69.0 by 77.4 to 95.4 um
=======================  ==========================================

Timing
------

Timing is at the slow corner in functional mode, with scan flip-flops and
clock gates in place, placement parasitics, ideal clocks and the 5% derates
of the constraints. The macros have a typical view only, so the figures on
their paths are estimates::

   worst slack max 41.9
   tns max 0.0
   failing setup endpoints 0
   worst slack min 11.5
   tns min 0.0

The ten worst setup paths stay inside three units:

=================  =====  ============  ======  ========================================
Start and end      Paths  Slack (ps)    Levels  Endpoints
=================  =====  ============  ======  ========================================
``u_history``      4      41.9 to 58.8  21      ``history_state`` bits 2, 10, 18 and 26
``u_update``       5      70.8 to 74.0  12, 13  ``work_snapshot_q``
``u_registers``    1      73.3          52      ``hit_count_q[30]``
=================  =====  ============  ======  ========================================

The worst path is the checkpoint restore into the history state. It starts
at ``u_history.repair_index_q[0]``, passes two buffers with fanouts of 19
and 26, and ends in a chain of ``AO33``, ``OR4`` and ``OA211`` cells. The
reset bound leaves 289.1 ps on ``rst_n`` to ``lookup_ready`` and 456.6 ps
on ``rst_n`` to ``update_ready``. The register-port reset reaches ``reg_ack``
with 868.5 ps to spare.

Congestion
----------

A global route on M2 to M7 with the platform's 25% layer adjustment
finished without overflow after four extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              930001        267069           28.72%             0 /  0 /  0
   M3             1239269        415483           33.53%             0 /  0 /  0
   M4              956547        215475           22.53%             0 /  0 /  0
   M5             1048217        105892           10.10%             0 /  0 /  0
   M6              775688        168204           21.68%             0 /  0 /  0
   M7              782814          5183            0.66%             0 /  0 /  0
   Total          5732536       1177306           20.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 826301 um

Checks
------

``flow/check_place.tcl`` and ``scripts/check_floorplan.py`` passed on this
database. The early sign-off failed, for a reason that lies in the sign-off
configuration and not in the design::

   FAIL  constrained  11 of 12 items passed
     fail held: 1 resets or [[inserted]] enables keep one value in every mode
     (free them, or add the other [[mode]]): scan_en
   FAIL  sdc          12 of 13 items passed
     fail unmatched: 1 tighter limits bind nothing: [[timing.port]] shift matches no mode

The configuration names no ``[[mode]]``, so only the functional file is
read, in which ``scan_en`` is held at 0. A scratch configuration that adds
``func`` and ``shift`` modes with their constraint files passed every
early check on the same database::

   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   SIGNOFF PARTIAL itp (not signed off): 5 passed

Not run
-------

Clock tree synthesis, routing, DRC and timing at the fast corner were not
run. Hold is with ideal clocks only.
