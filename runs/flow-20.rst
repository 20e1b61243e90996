Run flow-20: A0 with the repaired RTL, stopped in global route
===============================================================

A0 rebuilt from an empty build folder at 6e07c62, the first commit with the
repaired maintenance buffer and the ready outputs gated by the reset
synchronizers::

   make signoff NUM_CORES=12 SIGNOFF_JOBS=8 ECO_LEVELS=

Synthesis gave 78,493 cells (78,587 before the repair). Floorplan,
placement and the clock tree ran as in ``flow-19`` and took 26 minutes;
global route was in its repair step when the run was stopped.

Cause of the stop: the constraints of 6e07c62 bounded ``reg_rst_n`` by a
maximum delay of 5,000 ps, one ``reg_clk`` period. The early sign-off run
of ECO A's spliced netlist, made beside this run, failed ``sdc``::

   FAIL  sdc          22 of 23 items passed, 59 s
           fail limits/func: set_max_delay: 5 (at most 1.176)

The locked limits allow no maximum delay over one core period. The bound
was set to 1,176 ps for both resets (373f60e), which changes a stage input
of every stage from synthesis on, so the run was stopped rather than left
to give a layout that the committed files would not rebuild. Its
synthesized netlist was kept for the ECO patches: the netlist of
``flow-21`` is the same file, byte for byte (compared by ``cmp``).
