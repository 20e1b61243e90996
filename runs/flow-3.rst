Clock tree and global route
===========================

Run ``flow-3`` took the placed design of ``flow-2`` through the clock tree
and global route. It ran in ``build/flow-cts`` on a copy of
``3_place.odb``, so that ``build/flow`` stays the design that CI builds::

   make cts NUM_CORES=8
   make grt NUM_CORES=7

Both stages load the slow and fast corners (the SS and FF Liberty, with the
macros' typical view in both). Figures marked SS and FF below come from the
project's own measurement, ``flow/report_tree.tcl``, which the clock tree
stage prints before and after its repair and the global route stage prints
at the end. A clock arrival there is the mean of the early and late arrival
at a pin, so the 5% derates cancel. The macro views are typical only, so
every figure on a macro path is an estimate.

Macro clock branch
------------------

An earlier exploratory run with the stock tree put the 16 macros on one
macro tree, and timing repair then inserted 7,785 hold buffers at the slow
corner alone without repairing every hold violation. The macros need 50 ps
of hold on about 1,860 inputs, so this run gives them their own branch
instead:

#. ``flow/cts_pre.tcl`` disconnects the 22 macro clock pins (16 macros,
   two pins on each register file) before the tree is built.
#. ``flow/cts_post.tcl`` hangs them on a branch from the ``clk`` port: a
   root buffer beside the port, a repeater halfway to each macro field, a
   field buffer at the middle of the field's pins, and one ``BUFx4`` leaf 3 um
   outside each pin.
#. Delay buffers are added in front of the root until the macros lead the
   765 flip-flops that launch into them by about 50 ps at FF. One buffer
   was needed::

      cts: macro offset at fast 57.9 ps with 0 delay buffers
      cts: macro offset at fast 42.9 ps with 1 delay buffers

#. ``constraints/itp.func.sdc`` is sourced again with ``clock_tree_built``
   set, so that the port budgets count from the built tree, and
   ``repair_timing`` runs on both corners with a 10 ps hold margin.

Tree
----

The tree was built from ``BUFx12`` cells in 44 s, with clock wires estimated
as M5. The figures below have placement parasitics. Hold repair leaves the
clock alone, so they held after the repair too.

=============================  ==============  ==============
Figure                         SS              FF
=============================  ==============  ==============
``clk`` insertion, flops       351.5 to 450.2  212.9 to 268.5
``clk`` mean insertion         408.9           245.5
``clk`` skew, flops            98.7            55.7
``reg_clk`` insertion          61.4 to 63.1    36.1 to 37.2
``reg_clk`` skew               1.7             1.2
Macro clock arrival            316.6 to 334.2  184.3 to 198.9
Macro spread                   17.6            14.5
Launching flops, mean          390.8           232.1
Macro offset, mean             68.1            42.9
Macro offset, range            32.4 to 98.4    23.7 to 66.9
=============================  ==============  ==============

All figures are in ps. The offset range runs from the earliest to the
latest launching flip-flop against the mean macro arrival. The offset and
the spread meet the plan's 50 ps and 20 ps at FF, while at SS the offset
grows to 68 ps and is paid by the L1 paths into the macros. The tool's own
report at FF, which counts the macros and uses the early and late
arrivals, reads::

   Clock clk
    173.64         network latency u_main_table.u_target_way3.g_wide.u_sram/clk
            286.50 network latency u_checkpoints.g_entry[13].g_live.snapshot_q[50]$_DFF_P_/CLK
            112.86 skew
   Clock reg_clk
     33.51         network latency u_reg_port.access_addr[2]$_DFFE_PP_/CLK
             39.90 network latency u_reg_port.u_acknowledge_sync.meta_q$_DFF_P_/CLK
              6.39 skew

Repair
------

The tree left 24 setup and 4,523 hold violations (FF). Setup was repaired
with 7 buffers. Hold repair inserted 13,387 buffers in 927 s and stopped
short::

   [INFO RSZ-0046] Found 9221 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13387 hold buffers.

The branch did its job on the macros: no hold buffer chain ends on a macro
pin. Tracing each chain to the pin it ends on gives 12,223 buffers (91%) on
scan inputs (``SI``), 230 on flip-flop ``D`` pins and the rest on logic
gates. The scan chains are stitched by location after global placement,
so neighbouring flip-flops in a chain often sit under different clock
gates, and the tree leaves 56 ps of skew at FF (99 ps at SS) between the
gated and free branches. A ``QN`` to ``SI`` connection has no logic to
absorb that skew. The worst endpoint at both corners is such a connection,
``u_checkpoints.g_entry[13].g_live.snapshot_q[47]$_DFF_P_/SI``, which the
repair could not raise above -20 ps. The last 1,500 or so buffers no longer
lowered the total hold slack.

Timing
------

=============================  =======  =======  =======  ========  =======
Point                          Setup    Hold     Hold     Failing   Hold
                               SS       SS       FF       hold, FF  buffers
=============================  =======  =======  =======  ========  =======
Placed (``flow-2``), ideal     +41.9    +11.5    -0.2     2         0
Tree and branch, no repair     -60.0    -77.7    -53.3    4,523     0
After repair                   +2.9     -20.4    -22.5    209       13,387
Global route                   -77.0    -22.3    -25.4    295       13,387
=============================  =======  =======  =======  ========  =======

Slack is in ps. The worst setup path after repair is the L1 path into
``u_main_table.u_tag_way3.g_narrow.u_sram/addr_in[6]``, which pays the
macro offset. Setup at FF stays above +286 ps.

Global route
------------

Global route ran on M2 to M7 without a second repair, so that its figures
show what the clock tree stage left. It finished without overflow at 22%
usage, as the exploratory run had::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              929436        274960           29.58%             0 /  0 /  0
   M3             1239269        418226           33.75%             0 /  0 /  0
   M4              956547        247833           25.91%             0 /  0 /  0
   M5             1048217        150197           14.33%             0 /  0 /  0
   M6              775688        182424           23.52%             0 /  0 /  0
   M7              782814          6066            0.77%             0 /  0 /  0
   Total          5731971       1279706           22.33%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 900806 um

With global-route parasitics the tree grew by about 10 ps, and the figures
moved as follows:

=============================  ==============  ==============
Figure                         SS              FF
=============================  ==============  ==============
``clk`` insertion, flops       368.1 to 468.0  222.0 to 288.4
``clk`` skew, flops            99.9            66.4
``reg_clk`` insertion          63.3 to 67.1    37.4 to 40.4
``reg_clk`` skew               3.8             3.1
Macro spread                   20.2            19.9
Macro offset, mean             59.1            34.9
=============================  ==============  ==============

The offset at FF fell from 42.9 to 34.9 ps, and the spread reached the
20 ps limit. Setup at SS failed on 52 endpoints, by 749 ps in total::

   timing: setup slow worst   -77.0 ps, total     -749.1 ps, 52 failing endpoints, worst at u_history.history_state[18]$_SDFF_PP0_/D
   timing: hold  slow worst   -22.3 ps, total     -383.4 ps, 55 failing endpoints, worst at u_checkpoints.g_entry[13].g_live.snapshot_q[47]$_DFF_P_/SI
   timing: hold  fast worst   -25.4 ps, total    -2432.4 ps, 295 failing endpoints, worst at u_select.patch_q[210]$_DFF_P_/SI

The worst setup path is the checkpoint restore into the history state, the
same path that was worst in ``flow-2``. It was not analysed further in this
run. The design area after the tree and its repair is 23,702 um2 (52% of
the core), against 22,073 um2 placed.

Attempts that failed
--------------------

Three earlier attempts of this run stopped before the one above:

* The branch was first built with the resizer's ``insert_buffer``, which
  stopped with ``[ERROR EST-0104] inconsistent parasitics state`` on the
  reconnected macro pins. The branch is now built by direct edits of the
  database.
* The next branch ran about 190 um of unbuffered wire from the root to each
  field buffer, which cost 78 ps at FF. The macros then led the flops by
  only 21.2 ps, and the script stopped on its own limit of 50 +/- 20 ps. A
  repeater halfway along each trunk fixed it.
* With one leaf for each macro, the two-pin register files arrived 10 ps
  after the RAMs, and the spread at FF was 22.8 ps. That run was stopped
  during hold repair, and each clock pin now has its own leaf (14.5 ps).

Not run
-------

Detailed routing was not started, because the design was not clean at
global route. Parasitic extraction, the shift mode and the sign-off command
were not run on this database, so every slack here rests on placement or
global-route estimates. The script measures the macro spread but does not
stop on it. The next pass has to cut the scan hold buffers, either by
stitching the chains within each clock gate's group or by balancing the
gated branches, and has to win back setup at global route, where the macro
offset at FF has also fallen below 50 ps.
