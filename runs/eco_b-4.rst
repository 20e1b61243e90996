Run eco_b-4: ECO B's edit on eco_a-5, not routed
================================================

ECO B's edit step alone on the final database of run ``eco_a-5``, at
e493b18, on 4 threads, to judge the patch of a96d009 before a route::

   make eco-edit ECO_LEVEL=eco_b ECO_CORES=4

The patch gave 362 cells and no hold delay cell; 524 nets were touched,
146 of them with wires (817 cells added with fill). The edit's timing,
with placement estimates on the touched nets::

   timing: after  setup slow worst  -195.9 ps,   188 failing endpoints, worst at u_update.stage_ovf_changed_q$_DFF_P_/D

==============================  ==========  ===========
endpoint, setup at SS           before      after edit
==============================  ==========  ===========
``stage_ovf_changed_q``         +8.0 ps     -195.9 ps
``_137625_`` (written slot 1)   +176.0 ps   -169.2 ps
``_137624_`` (written slot 0)   +172.5 ps   -168.1 ps
``stage_spill_alloc_q``         +26.6 ps    -139.0 ps
``stage_slot_alloc_q``          +52.2 ps    -137.1 ps
``stage_region_alloc_q``        +33.8 ps    -128.1 ps
==============================  ==========  ===========

Passing the slot allocation through one gate after its buffer did not
remove the miss: every changed U1 register loses 162 to 341 ps against
A0, the written slot's flip-flops too, which had 172 ps to spare. So the
loss does not come from the patch's depth alone. ECO A's edit read -19.1 ps on the same estimates and
ended at +6.5 ps after its route, so the estimates are pessimistic, but
not by 200 ps. The level was not routed and has no sign-off run. A
next attempt starts from the paths in the edit's log
(``eco_1_edit.log`` of level ``eco_b``), which were not read in this
session.
