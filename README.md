# Galleon-ITP

Galleon-ITP is the indirect-branch target predictor (ITP) of the Galleon
server core: one flat block per core, in ASAP7 at 850 MHz, with 16 SRAM
macros. Fetch looks up a 47-bit PC every cycle and gets a hit, a 47-bit
target, a 2-bit confidence and 32 bits of metadata six cycles later. Retire
sends the outcome back through an 8-entry update queue, and the branch unit
pushes and repairs a 512-bit global history with one-cycle checkpoints. The
function, pipeline, memories, clocks and floorplan are in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed ITP](runs/route.png)

*Routed layout of run `flow-11` (see [runs/flow-11.rst](runs/flow-11.rst)).
The macro fields stand west and east of the logic, and the keep-out splits
the overflow column of the west field. The placement density of `flow-7`,
whose placement settings the later runs share, is in
[runs/place.png](runs/place.png).*

## Status

The block is **not signed off**. Run `flow-11` (see
[runs/flow-11.rst](runs/flow-11.rst)) took `flow-9`'s placed design through
a new clock tree, global and detailed route, the threshold-voltage step,
the final report, GDS and the whole `signoff run signoff/itp.toml --record`
at 355de17: SIGNOFF FAIL, 23 checks passed, IR drop failed and slack,
clocks and electrical open. Its figures are in
[runs/signoff.csv](runs/signoff.csv) and its summary in
[runs/flow-11-signoff.txt](runs/flow-11-signoff.txt). Against `flow-10`,
the clock pin slew (107.0 ps on 108 pins) and the scan inputs' hold
(-10.6 ps) are now met, setup is met at every corner (+6.7 ps at SS), pin
slew is over on 8 pins (121), and routing, DRC and LVS still pass. Open:

* IR drop: 2.0036% on VDD against 2%, at the east field's register files
  (1.99% in `flow-10`), with power up from 135.6 to 137.9 mW. It has a
  pending row since the run; the whole run was not repeated with it.
* Hold misses by 2.2 ps at FF on 3 endpoints, in both modes; the paths hold
  only LVT cells, so no swap slows them.
* Two registers on port paths are 69.0 ps from the mean at SS against
  58.8 ps. The worse, `u_main_table.g_capture[0].target_q[80]`, ends scan
  chain 0 and drives `scan_out[0]`; the tree's port-register step counts
  the functional ports only, and those lie within 36.3 ps.
* 8 pins exceed the slew limit at SS (0.346 ns against 0.32 ns).
* The macros are 28.0 ps ahead of their launching flip-flops at FF, under
  the 30 to 70 ps that `make tree-check` wants; their spread (18.0 ps) meets
  the plan's 20 ps.

The fixes were made before detailed route, since no repair with buffers
can follow it on this block (run `flow-10`): copies of leaf clock buffers
for flip-flops that spread, port registers moved toward the mean arrival,
repair margins, and the macro branch balanced again and short hold paths
delayed after global route.

The block is one flat level, so its sign-off timing is already flat timing.

The RTL is frozen at 62e6889 (see RTL freeze below).

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1,176 ps), setup at SS | extracted: +6.7 ps at SS, met at every corner, after 30 threshold-voltage swaps on the routed design (-18.1 ps before them); +17.8 ps at global route | whole sign-off run on `flow-11`, 355de17 |
| register-port clock | 200 MHz, asynchronous | no `reg_clk` path among the failing paths; `reg_clk` port skew 2.5 ps at SS, its tree aligned with `clk`'s (477.6 against 458.9 ps mean at SS) | the same run; `make tree-check` |
| hold | SS and FF, 8 ps uncertainty | func and shift: -2.2 ps at FF on 3 endpoints (open), met at SS and TT, with 5,932 hold buffers | the same run |
| lookup rate | one a cycle while fewer than `CHECKPOINTS` are unresolved | `bench_lookup_rate_pct` 100 | the same run |
| lookup latency | at most 7 cycles | 6 cycles (`bench_lookup_latency_cycles`) | the same run |
| history push and restore | one cycle | one cycle, compared every cycle by the testbench | the same run |
| checkpoints | 16 to 24, planned 20 | 16, so at most 16 unresolved predictions | `runs/synthesis_sizing.rst`, e67da0c |
| cells | about 47,000 | 78,587 synthesized without AO221 (71,092 by sign-off's count, buffers and ties aside), 67% over (open); 76,831 with it | `flow-9`, f31f03b (the same netlist as `flow-8`); `flow-6` |
| outline | 1.6:1, 48% starting utilization | die 285.12 x 178.20 um, 48% at the floorplan, 51% routed | `flow-9` |
| keep-out | 18 x 18 um at 60 um from the west edge, mid-height | 51.0 to 69.0 by 80.1 to 98.1 um, no cell, macro, row, supply shape or signal wire on M1 to M4, in the database and in the GDS | `make routed-check` on `flow-9` |
| pins | north, south and west, none east | every pin on its side | the same check |
| SLVT share | at most 28% of cells | 5,095 of 90,978 (5.6%) after the swaps | `make vt-mix` on `flow-11` |
| scan | 8 chains, with clock gating | 8 chains of 1,856 and 1,857 flip-flops, stitched in 180 clock groups, every scan port buffered, chain 7 ending on `reg_rdata[6]` | `flow-9` |
| four-state start-up | no control output unknown after reset | none unknown through the walk, a lookup and a register read (Icarus) | `make fourstate` on `flow-11` |
| scan shift | every chain shifts at 100 MHz | the routed netlist's 8 chains shift a random pattern (Icarus); a chain with an open scan input fails | `make scan-sim scan-sim-test` on `flow-11` |
| coverage and mutants | sign-off bars | 99.8% of lines, 99.7% of branches; 30 of 30, control 18 of 20 | whole sign-off run on `flow-11`, 355de17 |
| clock tree | macros about 50 ps ahead of their launching flops at FF, within 20 ps | extracted: 28.0 ps ahead (open, `make tree-check` wants 30 to 70), 18.0 ps spread; `clk` skew 186.1 ps at FF, 297.5 ps at SS; registers on port paths within 39.6 ps at FF and 50.4 ps at TT, 69.0 ps at SS on two (open: a scan chain end); clock pin slew 38.9 ps at TT, none over 60 ps | `make tree-check` on `flow-11`; whole sign-off run |
| detailed route, DRC, LVS | sign-off | no router violation after 7 passes (1 h 57 min, 42.1 GB); routing, DRC (258 rules) and LVS (no short, no open) pass after the swaps | whole sign-off run on `flow-11` |
| IR drop | 2% | 2.0036% on VDD (failed), 1.45% on VSS, at the east field's register files (1.99% on VDD in `flow-10`) | whole sign-off run on `flow-11` |
| power | reported | 137.9 mW at the signed-off period (135.6 mW in `flow-10`) | the same run |
| antennas | sign-off | N/A: the kit has no antenna rules | the same run |

## RTL freeze

The RTL was frozen at commit 62e6889, the last commit that changes `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test,
named in the commit message. At the freeze:

| item | figure | run, commit |
|---|---|---|
| `CHECKPOINTS` | 16 (planned 20, accepted 16 to 24) | `runs/synthesis_sizing.rst`, e67da0c |
| cells after synthesis | 76,831, 63% over the 47,000 estimate | `flow-6`, f424b2d |
| standard-cell area | 10,419 um2, 11,736 um2 with scan flip-flops | `flow-6`, f424b2d |
| cells and area with `AO221` left out | 78,587 cells, 11,783 um2 with scan flip-flops, the same die at 48% | `flow-8`, bb89b5f |
| outline at 48% | die 285.12 x 178.20 um, core 280.80 x 173.88 um (2.16 um margin) | `flow-6`, f424b2d |
| keep-out | 18 x 18 um at 60 um from the west edge, mid-height | 51.0 to 69.0 by 80.1 to 98.1 um, no cell, macro, row, supply shape or signal wire on M1 to M4, in the database and in the GDS | `make routed-check` on `flow-9` |
| coverage | 99.8% of lines, 99.7% of branches | `signoff run --only ...,coverage,mutants`, 62e6889 |
| mutants | 30 of 30, control 18 of 20 (two survivors, listed below) | `signoff run --only lock,design,bench,mutants`, d1cacec |

## Known weaknesses

These were found by the runs and by reasoning:

* The checkpoint records dominate the cell count. Each live record is
  patched by every table and counter write, and since R13 and R15 it also
  holds its tags, its entry state and the compares that move them. The
  frozen RTL is 76,831 cells, 63% over the estimate at the smallest accepted
  `CHECKPOINTS`, and 78,587 (67% over) without AO221.
* The only repair after detailed route is a threshold-voltage swap, which
  cannot add a buffer. A repair with buffers needs a new detailed route,
  and the router's first pass covers the whole block whatever it has to
  route: with the old wires kept it held 39 GB at a fifth of the block,
  and routed again from the guides (2 hours) it undid the repair it was
  to carry (`flow-10`). So hold buffers, slew buffers and clock fixes must
  be in place before detailed route, with margin for what route adds.
* Setup lost 58.8 ps from global route to extraction in `flow-9` and
  35.9 ps in `flow-11`. The global route's capacitance was within 5% of
  the extraction on nets over 5 fF, so the loss comes from the shape of the
  detailed routes (detours and the order of loads), which the estimate does
  not show. Repair at global route now works to a 20 ps setup margin, and
  the threshold-voltage step takes the rest (30 swaps in `flow-11`).
* The swaps moved 30 cells to SLVT in `flow-11` (86 in `flow-10`); the
  SLVT share stays far under its 28% limit, but each swap adds leakage.
* The router needs most of the machine: detailed route peaked at 43.0 GB of
  47 and took 2 hours in `flow-9` (42.1 GB and 1 h 57 min in `flow-11`), so
  no other large job can run beside it.
* The macro branch is balanced on placement estimates at the tree and
  again on the global route's parasitics, since global route moves its
  field nets (57.8 ps apart at global route in `flow-9`). In `flow-11` it
  was 9.1 ps apart and 35.0 ps ahead at global route, and 18.0 ps apart
  and 28.0 ps ahead after detailed route: the re-centring aims at 35 to
  65 ps, which leaves too little for what route takes.
* Global route takes every clock net that reaches a flip-flop over the
  signal layers (M2 and M3 included), whatever the block's lowest clock
  layer. The tree therefore keeps leaf nets within 20 um by copies of
  their buffers (1,714 copies in `flow-11`), which met the clock slew
  (38.9 ps at TT) and cost about 2.3 mW. With the split of nets over 80 um
  and the moved port registers, `clk` skew is 297.5 ps at SS (217.1 ps in
  `flow-10`); hold repair pays for it with 5,932 hold buffers.
* The tree's port-register step counts the registers of the functional
  ports only. Sign-off also counts the scan chain ends that drive
  `scan_out`, and the end of chain 0 lies 69.0 ps after the mean at SS.
* Sign-off read hold on `scan_in[0]` 11.7 ps worse at SS than the flow's
  own final report in `flow-10` (-10.6 against +1.1 ps); the cause is not
  traced. Since `flow-11` the scan inputs' paths are held to 50 ps at
  global route, and they pass.
* After the hook after global route edits the database (macro trims), the
  resizer's repair stopped on an inconsistent parasitics state (EST-0104)
  in two trials; the hook therefore delays short hold paths itself and
  does not call the resizer. The cause in the tool was not traced.
* The router's first pass found 2,830 M3 spacing markers in `flow-9`
  against 1,407 in `flow-8`. By reasoning the cause is the M5 straps at
  2.7 um, which brought the drop under 2% but double the M2 to M5 via
  stacks with their M3 pads; this was not measured alone. The VDD drop is
  at its limit: 1.99% in `flow-10`, 2.0036% (failed) in `flow-11` with the
  extra clock and hold buffers.
* The history restore is the first path that global route breaks (-333 ps
  before repair in `flow-5`); the repair has so far recovered it.
* The update unit takes one update every three cycles (five when it
  allocates), so a lookup stream sustains at most one lookup in three once the
  checkpoints are full. The testbench's workload, which offers a lookup every
  cycle, had about 30% of its offered lookups accepted.
* Two control mutants survive. One is the region round-robin flag in
  `itp_update`: by reasoning an invalid region entry is never useful, so it
  cannot change an output. The other is the claim term of the squash's
  restore in `itp_checkpoints`: it acts only when an update is accepted in
  the squash's own cycle, which the interface's squash contract forbids.
* Untested by a directed case: a squash during a walk, an update already
  under way when a flush is written (covered only by random flush traffic),
  the claim rule for an update accepted one cycle after a squash, and any
  `CHECKPOINTS` other than 16.
* The overflow table can hold one tag in both ways after a spill of a new
  target while the candidate is current but wrong. Lookups then take the
  higher counter, as specified.
* Since the patch bus is registered, a checkpoint whose snapshot is written
  in the same cycle as a counter write keeps stale counter copies until its
  record is written at L5. Only an update that names a checkpoint between
  its lookup's L0 and L5, which the interface forbids, could read them.
* The testbench accepts any count that some clock edge of a register write
  would give, because the interface does not fix that edge, so a count
  register cleared in the same cycle as an update is checked loosely.
* The macro Liberty views are typical only, so every slack on a macro path
  is an estimate.
* `make ci` took 33 minutes (1,960 s) on the last landing, against an aim of 20.

## Use

You need the tools of this machine's image: Yosys with read_slang, OpenROAD
and ORFS (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the sign-off command `signoff`, which is the project's sign-off
tool.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through global placement with its checks and `signoff run --early`, then the model and macro tests |
| `make signoff` | everything from a clean checkout: synthesis to GDS, `signoff run signoff/itp.toml --record`, then the project's own checks below, each run even when one before it fails (several hours) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages, each saved as a database in `build/flow`; `eco` repairs setup and hold on the extracted routed design by threshold-voltage swaps, which move no wire (`ECO=vt`, the default). `ECO=route` first runs a repair with buffers and routes the whole block again (`make eco-route`), which undid its own repair in `flow-10`; `ECO=none` leaves the routed design as it is |
| `make eco-vt-test` | the swap step with one cell resized, which its check must refuse |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF, netlist, SDC, SPEF and a Liberty model for each corner |
| `make bench`, `make function` | the testbench's 12 runs, and with coverage and mutants, through `signoff` |
| `make flow-check`, `make flow-test` | the placed design against its constraints, floorplan and scan targets, and the check's bad-input cases |
| `make routed-check`, `make routed-check-test` | the routed design's outline, keep-out (no wire on M1 to M4 in the database, no M1 to M4 shape in the GDS) and layers, and damaged copies (a wire in the database, a rectangle in the GDS) that must fail |
| `make tree-check`, `make tree-check-test` | insertion delay, skew, port-register skew and the macro branch on extracted parasitics, and a limit that must fail |
| `make vt-mix`, `make vt-mix-test` | the SLVT share, and a limit that must fail |
| `make fourstate` | the RTL in Icarus from unknown flip-flops, and its bad-input test |
| `make scan-sim`, `make scan-sim-test` | a pattern through every scan chain of a netlist, and a broken chain that must fail (about 7 minutes each) |
| `make route-image`, `make place-image` | the pictures in `runs/` |

`build/` holds every result and can be a link to a cache folder. Each stage
reruns when the content of its inputs changes. Set `PLACED_DB` to run the
scan, Vt and four-state checks on another database.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rtl/itp.sv` |
| `tb/` | self-checking testbench and its behavioural model |
| `model/` | the reference model in Python |
| `macros/` | simulation models of the SRAM macros |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | flow scripts by stage |
| `scripts/`, `tests/` | the project's own checks and their tests |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |
