Run flow-16: slew repair on the last global route (global route only)
=====================================================================

This run answers the slew tail that ``flow-15``'s global route left (see
``flow-15.rst``): the resizer repairs slew on the first global route, and
the incremental routes after its 797 buffers, the hook's macro trims and
its hold delays took nets that no repair had touched onto longer routes,
ten pins over 300 ps at SS. It starts, as ``flow-15`` did, from
``flow-14``'s clock tree (its build folder up to ``4_cts.odb``, copied
with its content stamps), and runs global route only. It was not taken
through detailed route or sign-off.

First try: the repair at the end of the hook
--------------------------------------------

One to three rounds of ``repair_design`` with the 32% slew margin on the
hook's last route, placed at the end of ``flow/grt_post.tcl``, stopped
after 38 minutes of global route with::

    grt: 604 delay buffers on short hold paths
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 121 EST-0104

as the resizer's timing repair had in two earlier trials of the hook after
its own edits to the netlist. That change was not kept.

The repair in a session of its own
----------------------------------

A scratch session on ``flow-15``'s saved ``5_1_grt.odb`` (3 threads) ran
the same repair after ``load_design``: one round put 25 buffers on 15
nets in 66 seconds, brought the worst pin from 320.0 to 217.6 ps at SS and
from 270.1 to 198.5 ps at FF, and left the worst setup and hold slack as
they were (+19.89 and +12.00 ps). A second and third round changed
nothing, and every new net had its global-route guides.

So the step became ``flow/grt_slew.tcl``, run by the make after the ORFS
global route on the hook's saved database (kept as
``5_1_1_grt_hook.odb``), writing the ``5_1_grt.odb`` that detailed route
reads. It is on with ``GRT_SLEW_REPAIR=1`` and off by default (5622208),
since the signed-off run ``flow-15`` was made without it. This run was
made on a branch where the step always ran; its stage inputs are those of
5622208 with ``GRT_SLEW_REPAIR=1``, which the content stamp of its build
folder matches. ``make grt NUM_CORES=12`` took 41 minutes for the ORFS
global route and 5 minutes for the step.

The ORFS global route and its hook printed the same lines as ``flow-15``'s
(the same inputs and thread count), and the step (``5_1_2_grt_slew.log``)::

    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 15 nets.
    grt_slew: round 0, 25 buffers added and 0 cells resized
    grt_slew: round 1, 0 buffers added and 0 cells resized
    grt_slew: after 2 rounds
    tree: macro offset fast  38.3 ps ahead of the mean launching flop (-10.6 to  83.9)
    timing: setup slow worst    19.9 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  slow worst    20.4 ps, total        0.0 ps, 0 failing endpoints
    timing: setup fast worst   262.1 ps, total        0.0 ps, 0 failing endpoints
    timing: hold  fast worst    12.0 ps, total        0.0 ps, 0 failing endpoints

``make grt-slew`` (2 threads) on its ``5_1_grt.odb``:

=====================  ===========  ===========  ===========
Global-route slew      ``flow-14``  ``flow-15``  ``flow-16``
=====================  ===========  ===========  ===========
pins over 218 ps, SS   2,131        89           0
pins over 218 ps, FF   209          32           0
pins over 256 ps, SS   13           25           0
pins over 300 ps, SS   0            10           0
worst, SS              267.7 ps     320.0 ps     217.6 ps
worst, FF              252.1 ps     270.1 ps     198.5 ps
=====================  ===========  ===========  ===========

Result
------

At global route the step removes the tail that the incremental routes
leave, at a cost of 25 buffers, with no change to timing or to the macro
branch (still 38.3 ps ahead at FF against the 42 ps that the hook aims
at). What detailed route makes of it is not known: the run stopped here,
since ``flow-15`` signed off without the step and a detailed route needs
about 4 hours and 44 GB, most of the machine. Its build folder is kept in
the build cache (``itp-build17``); with ``build`` linked to it,
``make route GRT_SLEW_REPAIR=1 NUM_CORES=12`` at 5622208 or later would
take it up at detailed route.
