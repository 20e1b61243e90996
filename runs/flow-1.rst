First placement of the full RTL
===============================

Run ``flow-1`` carried the full RTL at ``CHECKPOINTS`` = 16 through
floorplan and placement in ``build/flow``, at 4 threads::

   make flow-check FLOW_WORK=build/flow NUM_CORES=4

The floorplan came out as planned. The die is 276.480 by 172.800 um, the
placed utilization is 48%, and the placement and floorplan checks passed.
Timing at the slow corner did not::

   worst slack max -1052.3
   tns max -30853.2
   failing setup endpoints 35

Cause
-----

Thirty-two of the failing endpoints were ``reg_rdata`` outputs. Their
launching flip-flops were clocked by ``clk``, so the paths fell under the
one-period bound on the ``clk`` to ``reg_clk`` crossing and the port's
2.0 ns output budget was then taken from that bound::

   Startpoint: u_reg_port.reg_rdata[5]$_SDFFCE_PN0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: reg_rdata[5] (output port clocked by reg_clk)
                        1176.0 1176.0   max_delay
                        -2000.0 -824.0   output external delay
                               -1052.3   slack (VIOLATED)

No placement can meet a required time of -824 ps. The other three were the
32-bit hit counter in ``u_registers``, whose increment was mapped as a
ripple of 59 half-adder and inverter levels (-24.9 ps), and one history
path into the same counter (-3.2 ps).

This is the fault that the constraints of the first flow had on
``reg_rst_n``, where the reset bound of 1,176 ps also had to cover the 2.0 ns
budget at ``reg_ack``. That was corrected before this run by timing
``reg_rst_n`` as a ``reg_clk`` input with the register port's 2.0 ns, and
its path to ``reg_ack`` met with 857.4 ps to spare.

Fix
---

The register port now retimes the read data into a ``reg_clk`` register as
the acknowledge rises, so ``reg_rdata`` is timed inside ``reg_clk`` with
its budget. The counter was left alone, because it was inside the 59 ps that
the flow may carry into clock tree synthesis, and it passed in ``flow-2``.

=============================  ===========  ===========
Figure                         flow-1       flow-2
=============================  ===========  ===========
Worst setup slack (ps)         -1,052.3     +41.9
Total negative slack (ps)      -30,853.2    0
Failing setup endpoints        35           0
``reg_rst_n`` to ``reg_ack``   +857.4 ps    +868.5 ps
=============================  ===========  ===========

Global routing was not run on this database.
