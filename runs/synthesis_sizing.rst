Synthesis sizing of CHECKPOINTS
===============================

The checkpoint count is set by trial synthesis of the full RTL. The count
whose cell total lies nearest the 47,000-cell estimate is taken, and when
every total lies above it, the smallest count wins.

Runs
----

Each trial was synthesized at the slow corner with the flow's own settings,
side by side at 4 threads, with the parameter overridden at the top::

   make synth FLOW_WORK=build/flow-trial-1 CHECKPOINTS=16 NUM_CORES=4
   make synth FLOW_WORK=build/flow-trial-2 CHECKPOINTS=20 NUM_CORES=4
   make synth FLOW_WORK=build/flow-trial-3 CHECKPOINTS=24 NUM_CORES=4

The figures come from ``reports/asap7/itp/base/synth_stat.txt`` of each
run. The cell counts include the 16 macros. Buffers are the ``BUF`` and
``HB`` cells, and the area is the standard-cell area before the scan swap.

=============  ===========  ======  =============  ===========  ===========  ==============
Run            CHECKPOINTS  Cells   Without        Flip-flops   Clock gates  Cell area
                                    buffers, ties                            (um2)
=============  ===========  ======  =============  ===========  ===========  ==============
flow-trial-1   16           66,142  59,675         13,651       177          9,244
flow-trial-2   20           72,568  65,052         15,123       189          10,230
flow-trial-3   24           81,194  72,674         16,595       201          11,391
=============  ===========  ======  =============  ===========  ===========  ==============

Yosys reports, for the three runs in order::

       66142 2.05E+04 cells
       72568 2.15E+04 cells
       81194 2.27E+04 cells

Result
------

Every total is above 47,000, so ``CHECKPOINTS`` is 16, and ``flow/config.mk``
sets it for the flow. Each checkpoint costs about 1,880 cells and 368
flip-flops, about twice the 900 cells of the first estimate. Even at 16 the
design is 41% above the estimate. The run at 16 has 177 clock gates and
11,295 SLVT cells (17% of the standard cells).

The RTL default is still 20. The testbench and any netlist check that
elaborates the RTL must therefore be given ``CHECKPOINTS`` = 16 as well.

Planned size of the frozen RTL
------------------------------

The planned size in the specification (Floorplan, Size) is derived from two
more syntheses of the frozen RTL at 62e6889, made with the flow's settings::

   make synth FLOW_WORK=/var/cache/synth-c20/flow CHECKPOINTS=20 NUM_CORES=2
   make synth FLOW_WORK=/var/cache/synth-hier/flow SYNTH_HIERARCHICAL=1 NUM_CORES=2

=======================  ===========  ======  ===========  ===========
Run                      CHECKPOINTS  Cells   Flip-flops   Clock gates
=======================  ===========  ======  ===========  ===========
flat (``make synth``)    16           78,587  14,849       179
flat                     20           88,864  16,457       191
hierarchy kept           16           93,032
=======================  ===========  ======  ===========  ===========

Each checkpoint therefore costs (88,864 - 78,587) / 4 = 2,569 cells, 402
flip-flops and 3 clock gates, and the rest of the block is 37,479 cells. In
the synthesis with the hierarchy kept, ``itp_checkpoints`` holds 47,817
cells and the other units 45,215. Yosys reports, for the three runs in
order::

       78587  2.2E+04 cells
       88864 2.33E+04 cells
       93032 2.29E+04 cells
