Run flow-18: branch balancing and free pin layers (closure attempt)
===================================================================

This run takes ``flow-17``'s placement (its build folder up to
``3_place.odb``, copied with its content stamps) through the tree, global
route and detailed route with the two fixes that ``flow-17`` points to.
The scripts are those of d4ffac7 with ``CTS_BALANCE=1 GRT_PIN_LAYERS=1``;
the run itself was made from a work tree whose files equal them::

   make cts NUM_CORES=4
   make grt NUM_CORES=8
   make route NUM_CORES=12

* The tree hook delays each clock gate, then each leaf buffer, whose
  flip-flops arrive well before the 90th percentile of all arrivals at SS,
  with chains of ``BUFx2`` ahead of its clock input
  (``flow/cts_balance.tcl``).
* Global route keeps 60% of M2 and 50% of M3 back, against 45% and 35%.

Tree
----

==============================  ==============  ==============
at SS, placement estimates      ``flow-17``     ``flow-18``
==============================  ==============  ==============
flip-flop arrivals              313.1-573.8 ps  471.6-573.3 ps
skew                            260.7 ps        101.6 ps
balance buffers                 0               4,406
hold buffers after the repair   4,438           2,536
macro offset at FF              53.1 ps         41.7 ps
==============================  ==============  ==============

The gate rounds added 244 buffers and moved little, because most groups
spread widely inside; the leaf rounds added 4,162. A second form of the
step, which delays each branch by its lag behind the latest branch of its
parent and so shares one chain among all the flip-flops below it, needed
698 buffers for a spread of 427.7 to 566.9 ps. It was not kept: the
port-register step that follows moved registers onto copies of a chain's
``BUFx2`` at the group's centre, which made them later in each round (18,
27, 21 and 39 late leaves), and the clock spread over 343.9 ps with 78
groups moved. That form needs the port-register step to skip the chain
buffers.

Global route
------------

====================================  ==============  ==============
at global route                       ``flow-17``     ``flow-18``
====================================  ==============  ==============
setup at SS                           +19.9 ps        +17.3 ps
hold at FF                            +12.0 ps        +12.0 ps
skew at SS                            287.8 ps        178.0 ps
hold buffers                          5,846           4,417
macro offset at FF                    +39.9 ps        +13.4 ps
M2 demand                             353,841         263,754
M3 demand                             501,157         451,338
M5 and M7 demand                      243,471         346,003
overflow                              0               0
time                                  18 min          34 min
====================================  ==============  ==============

The skew grew from 101.6 to 178.0 ps between the tree and global route:
the latest flip-flops went from 573 to 665 ps once the leaf wires were
routed. The macro branch lost its lead: the hook's balancing of the macro
leaves at global route (37.1 ps apart at FF) slowed the early macros, and
its step that then speeds the branch root only had four delay buffers to
upsize, so the offset stopped at 13.4 ps against the plan's 40 to 60 ps
and the tree check's 30 ps. The hook needs to take a delay buffer out when
upsizing is not enough.

Detailed route
--------------

The first pass took 19 min 34 s on 12 threads against ``flow-15``'s 42.9
minutes, and left 30,835 violations against 32,063, with 37.1 GB at its end
and a peak of 39.1 GB, the same as ``flow-15``. Freeing M2 and M3 halved
the pass's time but not its violations or its memory. The route then
ended with no violation after 7 passes, in 1 h 21 min 25 s against
``flow-15``'s 3 h 59 min, with a peak of 44.0 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:26:26, elapsed time = 01:21:25, memory = 36186.70 (MB), peak = 43974.77 (MB)

====  =============  ==========  ==========
pass  violations     time        peak (GB)
====  =============  ==========  ==========
0     30,835         19:34       39.1
1     3,525          26:26       44.0
2     2,188          18:21       44.0
3     58             9:54        44.0
4     17             2:19        44.0
5     11             0:51        44.0
6     0              3:56        44.0
====  =============  ==========  ==========

The time target of 90 minutes is met; the memory target of 32 GB is not,
since memory did not follow the violations. The routed database
(``5_route.odb``) was not taken through the threshold-voltage step, the
final report, extraction or sign-off in this session, so its slack after
route is not known, and its macro lead already fails the tree check.
