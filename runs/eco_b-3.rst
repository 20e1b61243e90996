Run eco_b-3: ECO B (B0) on ECO A's final database of eco_a-4
=============================================================

ECO B's level on the final database of run ``eco_a-4``, at b992efb, on 8
threads, beside ECO A's sign-off run, then its own sign-off run::

   make level-eco_b ECO_CORES=8
   make level-signoff-eco_b SIGNOFF_JOBS=8

Level: 321 patch cells, no hold delay cell, 481 nets touched (144 with
wires); three route rounds of 621 to 637 nets (17, 0 and 0 violations in
the router's count; 19, 0 and 0 markers between new and held wires in the
area checks); 171 Vt swaps (5,597 SLVT cells of 95,939, 5.8%). The level
took 51 min 8 s.

Sign-off run: ``SIGNOFF FAIL itp_eco_b``, 25 passed (row ``itp_eco_b`` of
``runs/signoff.csv``), failed ``grid``, ``ir``, ``slack`` and
``electrical``:

* ``slack``: setup -101.67 ps at SS on 11 endpoints (-376.9 ps in all),
  worst ``u_update.work_record_q[286]`` to ``stage_tag_changed_q``; hold
  -0.715 ps at FF on ``u_way_score2.l4_counters[17]``, an A0 path that no
  patch cell touches;
* ``electrical``: 6 pins over the 0.32 ns slew limit at SS, up to
  0.3451 ns at a patch input, and ECO A's scan input at 0.322 ns at TT;
* ``grid``: 368,884 supply pins on no net of their kind (fillers and
  every patch cell), and so ``ir`` stops with an error, since the current
  of the 321 patch cells cannot be counted. ECO A's level passes both on
  the same engine. The edit ties new cells with ``global_connect`` alone
  (``flow/eco_patch.tcl``), which applies the rules stored in the start
  database; A0's database carries the rules of ``flow/pdn.tcl``, and ECO
  A's final database, ECO B's start, seems not to. That reading was not
  tested in this session; the fix is to add the two
  ``add_global_connection`` rules before the edit's ``global_connect``.

``frozen``, ``equiv``, ``rtl``, ``lvs``, ``drc``, ``routing``, ``bench``,
``coverage``, ``mutants``, ``gatesim`` and the goal pass; see
``runs/eco_b-2.rst`` for the path that sets the setup miss and the form
that would remove it.
