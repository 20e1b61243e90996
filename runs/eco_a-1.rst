Run eco_a-1: ECO A's patch on the routed A0, edit and first route
=================================================================

ECO A's patch (``eco/eco_a/patch.v``) was applied to a copy of ``flow-19``'s
final database with its extraction, on 4 threads::

   make eco-netlist eco-edit ECO_LEVEL=eco_a ECO_START=<copy of 6_final.odb> \
      ECO_SPEF=<its SPEF> ECO_START_SDC=<its SDC> ECO_WORK=<own folder> ECO_CORES=4

The edit step now binds the patch's ``out`` kind: A0's output buffers of
``predict_meta[31]`` and ``predict_meta[6]`` share one input net, because
synthesis merged the two bits, so the buffer of bit 31 is moved to a net
that the patch drives::

   eco: output predict_meta[31] given to the patch at output321/A, taken from net322

Edit
----

The edit took 8 min 35 s and 3.4 GB. It added 402 cells (321 of the patch,
27 of them scan flip-flops, and 81 hold delay cells), moved none and
touched 677 nets. The chains went from 1,856 and 1,857 flip-flops to 1,859
and 1,860. 66 of the delay cells sit on scan inputs: the stitch takes the
shortest chain first, and put 16 of the 27 new flip-flops between
flip-flops of another clock group.

Setup at SS of the changed endpoints, on placement estimates:

=========================  ==================  ==================
endpoint                   before              after
=========================  ==================  ==================
``u_select.l5_pointer``    +97 to +155 ps      -242 to -320 ps
``u_select.l5_offset``     +97 to +173 ps      -237 to -278 ps
``u_select.l5_confidence`` +280, +282 ps       -271, -235 ps
``u_result.predict_meta``  +692 ps             +649, +654 ps
``l5_overflow_pick`` (new) none                -248.9 ps
=========================  ==================  ==================

The overflow pick is formed from the D nets of ``l5_pick_sum``,
``l5_record[292]`` and ``l5_ovf_counter``, which arrive late in the L4 to L5
cycle, and then drives 30 select muxes. The patch must take the pick from
L4 register outputs or register it a stage later (review finding E2), and
the stitch must keep each new flip-flop beside its own group, so that the
change fits in 400 cells.

Route
-----

The held-net route of the 1,317 nets that the edit released reached 19 GB
before a fifth of the router's first pass on 4 threads, and 18.5 GB on 2,
and was stopped: memory follows the number of nets routed, not the
threads. The route step can now split the nets into vertical strips
(``ECO_ROUTE_REGIONS``). The first of four strips routed its 329 nets in
26 minutes with 13.2 GB and left 5 markers against held nets (one M2
short, four spacing); its area check, a second session beside the
routing one, was stopped at 20.7 GB together with it. No strip was
written, the next strips did not run, and the threshold-voltage and final
steps were not run. The 22.8 GB of ``eco-trial-1`` is probably the same
two sessions held at once; that was not tried.
