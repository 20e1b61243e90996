Run eco_b-5: ECO B's rebuilt patch routed on eco_a-5, a trial outside the build
===============================================================================

ECO B's patch of b9e32ff (378 cells) built as a level on the final
database of run ``eco_a-5`` (ECO A on A0 of ``flow-21``), with the steps of
``make level-eco_b`` (edit with the ``flops`` and ``taps`` hold rules,
route of the touched nets with the rest held, threshold-voltage swaps,
final report and GDS), in a work folder of its own outside ``build``. A0
of ``flow-21`` has since been replaced, so this is a trial of the patch,
not a build of B0: it had no sign-off run and no own checks. The machine
that ran it was replaced before the run was recorded, so this record is
written from the figures read off its logs during the run; the logs and
databases are lost.

The edit read setup -3.0 ps at SS on placement estimates, at
``stage_ovf_changed_q`` alone (``eco_b-4``: -195.9 ps on 188 endpoints).
The first route round took 47 minutes and left 8 of 2,010 router
violations, which the second round cleared. The final report's extracted
timing::

   setup, SS   -8.8 ps, 1 endpoint: u_main_table.u_tag_way0 addr_in[7], a path of A0
   hold, FF    -0.2 ps, 1 endpoint: u_checkpoints.g_entry[6].g_live.state_q[178], A0's path that eco_a-5 also missed

Every endpoint that ECO B changes met setup and hold. The two misses are
A0 paths that the level's held wires and swaps do not reach; they move
with A0's layout, so they are judged again on the new A0.
