Run flow-22: A0 with a new clock tree, stopped after the threshold-voltage step
==============================================================================

A0 at 7e09c15 on the build folder of ``flow-21``::

   make signoff NUM_CORES=12 SIGNOFF_JOBS=8 ECO_LEVELS=

Placement ran again (its inputs now name the functional constraints), and
every later stage with it. The clock tree step moved 9 leaf buffers to the
middle of their flip-flops (``cts: 9 leaf buffers moved``), among them the
BUFx12 of ``clknet_3_4_0_u_selector_tables.g_capture[1].u_gate.gated_clk``
that ``flow-21`` left 23 um from its 13 flip-flops.

==========================  ============  ==========
stage                       time          peak
==========================  ============  ==========
placement                   6 min         1.0 GB
clock tree                  11 min        2.5 GB
global route                53 min        4.1 GB
detailed route              1 h 24 min    44.5 GB
==========================  ============  ==========

Clock pin slew, the only sign-off failure of ``flow-21``, is mended in the
tree: at most 30.7 ps at SS at global route and 29.7 ps on the extracted
route (``flow-21``: 89.5 ps and 19 pins over 60 ps at global route).

Global route went wrong elsewhere. Before the macro branch's balancing the
22 macro clock pins spread over 88.5 ps at FF (7.9 ps at the tree); the
balancing added 163 trim buffers and left the macros 45.7 ps behind the
mean launching flip-flop at FF, and the offset repair recovered to
-14.1 ps. The hold step then put 879 delay buffers on short hold paths,
many of them on macro write-data pins. Global route ended with setup
-547.0 ps at SS on 11 endpoints, all macro write-data pins. Detailed route
ended with no violation in 1 h 24 min; the extraction read::

   timing: setup slow worst  -495.5 ps, total    -1883.5 ps, 29 failing endpoints, worst at u_main_table.u_tag_way1.g_narrow.u_sram/wd_in[50]
   timing: hold  fast worst    -5.2 ps, total      -62.0 ps, 33 failing endpoints, worst at u_main_table.u_tag_way1.g_narrow.u_sram/wd_in[18]

The worst path, read on the routed database with that extraction, ends
in two wires of 64.4 fF and 59.3 fF (slew 830 ps) through
``hold_grt_102``, a BUFx2 at (75.0, 112.3) um, while its driver sits at
(98.4, 145.3) um beside the pin at (95.1, 145.6) um. The global-route hold
step placed each delay buffer at its capturing cell's origin, which for a
macro is its south-west corner, so every macro pin's buffer sat up to
35 um from its pin. ``flow-21`` had the same fault with fewer macro hold
buffers (-38.2 ps at global route, closed after route). The step now
places the buffer at the pin (40200fd).

The run was stopped during the threshold-voltage step, because no later
step moves those buffers; it was not signed off, and its own checks were
not run. ``flow-23`` restarts from global route with the fix. The cause of
the macro branch's spread at global route was not found; it is listed in
``signoff/pending``.
