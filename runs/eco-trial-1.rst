Run eco-trial-1: held-net route of a trial patch on the routed A0
=================================================================

This run proves the ECO route before the ECO levels depend on it. A trial
patch (``tests/cases/eco_trial_counter.v``, a 4-bit saturating counter of
17 cells, 4 of them flip-flops, built from register outputs) was added to a
copy of ``flow-19``'s routed database (``5_route.odb``, before the
threshold-voltage step), and only the touched nets were routed again, with
every other signal wire held. The scripts are those of 84a2a27, on 4
threads::

   make eco-netlist eco-edit ECO_LEVEL=eco_trial ECO_PATCH=tests/cases/eco_trial_counter.v \
      ECO_START=<copy of 5_route.odb> ECO_PARASITICS=extract ECO_WORK=<own folder> ECO_CORES=4
   make eco-route-held <same variables> ECO_ROUTE_ROUNDS=2
   make eco-report <same variables>
   make eco-report <same variables> ECO_REPORT_DB=<copy of 5_route.odb> ECO_REPORT_SPEF=<its extraction>

The method was first tried on the platform's small example design, where
the router's own count was 0 in every form but a separate check found a
short and corner-spacing markers between new and held wires. The held
wires therefore go in as special wiring of shape type ``COREWIRE``, and
held nets whose wires pass within two pitches of a new cell's pins are
released to the route. That form left no marker there.

Edit and route
--------------

The edit added 17 patch cells, 7 hold delay cells and 25 fillers, and
touched 34 nets, in 6 min 12 s with 3.42 GB. The chains stayed within one
flip-flop of each other.

===========  ===========  ======  ===========  =================  ========
round        held nets    routed  violations   new-held markers   time
===========  ===========  ======  ===========  =================  ========
0            95,358       67      1 (M2 short  1                  10.9 min
                                  to a held
                                  net)
1            95,357       68      0            0                  8.1 min
===========  ===========  ======  ===========  =================  ========

The held-wire check compares the route text of every held net in the start
DEF with the result: 95,357 compared, none changed or missing. The check
fails, as it must, on a copy with one held wire moved by one track
(``make eco-held-check-test``, run on the small example design only). The
fresh check of the route's area also shows 184 markers between held wires
alone, which were not compared with the start's own markers there.

The routing sessions peaked at 6.98 GB (the router's own line: 7,148 MB),
and both rounds with their checks took 19 min 41 s. The largest process of
the target reached 22.8 GB by ``/usr/bin/time``; it is either the check
session (``drt::check_drc`` on 117 by 88 um) or the Tcl held-wire check,
which reads two DEFs of 150 MB, and it was not traced further. No
``DRT-1231`` was met, so that branch of the script has not run.

Drift
-----

Both sides are extracted, on the database before the threshold-voltage
step:

===========================  ====================  ====================
                             start (``5_route``)   after the route
===========================  ====================  ====================
setup at SS                  -31.2 ps (11)         -31.4 ps (11)
hold at FF                   -5.6 ps (39)          -5.6 ps (39)
hold at SS                   +10.0 ps              +10.0 ps
macro offset at FF           33.2 ps               33.1 ps
macro spread at FF           12.1 ps               12.3 ps
``clk`` skew at SS           200.6 ps              200.8 ps
===========================  ====================  ====================

The held route moves setup by 0.2 ps, hold by nothing at the reported
precision and the macro branch by 0.1 ps, against the 40 ps of hold and of
the macro branch that the whole-block route of ``flow-10`` moved. The
threshold-voltage and final steps were not run on this trial.
