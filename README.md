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

*Routed layout of run `flow-9`, the frozen RTL routed clean (see
[runs/flow-9.rst](runs/flow-9.rst)); run `flow-10` keeps its wires and
changes only threshold voltages. The macro fields stand west and east
of the logic, and the keep-out splits the overflow column of the west
field. The placement density of `flow-7`, whose placement settings the
later runs share, is in [runs/place.png](runs/place.png).*

## Status

The block is **not signed off**. Run `flow-10` took `flow-9`'s routed
design (a clean clone's `make signoff`, see
[runs/flow-9.rst](runs/flow-9.rst)) through a repair after route by
threshold-voltage swaps, which moves no wire, then the final report, GDS
and the whole `signoff run signoff/itp.toml --record` (at 950f398, see
[runs/flow-10.rst](runs/flow-10.rst)): SIGNOFF OPEN, 24 checks passed,
and slack, clocks and electrical open. Setup is met at every corner for
the first time (+5.5 ps at SS, -58.8 ps before the swaps), and routing,
DRC, LVS and IR drop pass. Its figures are in
[runs/signoff.csv](runs/signoff.csv) and its summary in
[runs/flow-10-signoff.txt](runs/flow-10-signoff.txt). Open:

* Hold misses by 10.6 ps at SS and 1.2 ps at TT on one scan input
  (`scan_in[0]`), and by 1.4 ps at FF on three endpoints, in both modes.
  These paths hold only LVT cells, so no swap between LVT and SLVT slows
  them; a hold buffer needs a new route.
* Clock slew reaches 107.0 ps against 60 ps on 108 flip-flops, on leaf nets
  that the router ran over M2 and M3, and two port registers are 84.0 ps
  from the mean against 58.8 ps (`clk` skew 217.1 ps at SS).
* 121 pins exceed the slew limit at SS.
* The macro branch spreads over 46.7 ps at FF against the plan's 20 ps.

A repair with buffers, clock buffers and a new balance of the macro branch
(`ECO=route`) met setup and hold on its estimates, but the detailed route
that it needs cannot route only the changed nets here: the router's first
pass held 39 GB at a fifth of the block with the old wires kept. Routed
again from the guides, the block lost the repair: hold 41.5 ps short at FF
on 418 endpoints and the macros 52.5 ps apart. So the default repair after
route is the swap step, and the open items need their fixes before
detailed route.

The block is one flat level, so its sign-off timing is already flat timing.

The RTL is frozen at 62e6889 (see RTL freeze below).

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1,176 ps), setup at SS | extracted: +5.5 ps at SS, met at every corner, after 86 threshold-voltage swaps on the routed design (-58.8 ps before them); -0.2 ps at global route | whole sign-off run on `flow-10`, 950f398 |
| register-port clock | 200 MHz, asynchronous | no `reg_clk` path among the failing setup paths; `reg_clk` port skew 2.4 ps at SS, its tree aligned with `clk`'s (452.3 against 442.8 ps mean at SS) | the same run; `make tree-check` |
| hold | SS and FF, 8 ps uncertainty | func and shift: -10.6 ps at SS and -1.2 ps at TT on 1 endpoint (`scan_in[0]`), -1.4 ps at FF on 3, with 3,684 hold buffers (open; -333.2 ps in shift mode in `flow-8`) | the same run |
| lookup rate | one a cycle while fewer than `CHECKPOINTS` are unresolved | `bench_lookup_rate_pct` 100 | the same run |
| lookup latency | at most 7 cycles | 6 cycles (`bench_lookup_latency_cycles`) | the same run |
| history push and restore | one cycle | one cycle, compared every cycle by the testbench | the same run |
| checkpoints | 16 to 24, planned 20 | 16, so at most 16 unresolved predictions | `runs/synthesis_sizing.rst`, e67da0c |
| cells | about 47,000 | 78,587 synthesized without AO221 (71,092 by sign-off's count, buffers and ties aside), 67% over (open); 76,831 with it | `flow-9`, f31f03b (the same netlist as `flow-8`); `flow-6` |
| outline | 1.6:1, 48% starting utilization | die 285.12 x 178.20 um, 48% at the floorplan, 51% routed | `flow-9` |
| keep-out | 18 x 18 um at 60 um from the west edge, mid-height | 51.0 to 69.0 by 80.1 to 98.1 um, no cell, macro, row, supply shape or signal wire on M1 to M4, in the database and in the GDS | `make routed-check` on `flow-9` |
| pins | north, south and west, none east | every pin on its side | the same check |
| SLVT share | at most 28% of cells | 5,190 of 86,954 (6.0%) after the swaps (5.9% in `flow-9`) | `make vt-mix` on `flow-10` |
| scan | 8 chains, with clock gating | 8 chains of 1,856 and 1,857 flip-flops, stitched in 180 clock groups, every scan port buffered, chain 7 ending on `reg_rdata[6]` | `flow-9` |
| four-state start-up | no control output unknown after reset | none unknown through the walk, a lookup and a register read (Icarus) | `make fourstate` in `flow-10`'s `make signoff` |
| scan shift | every chain shifts at 100 MHz | the routed netlist's 8 chains shift a random pattern (Icarus); a chain with an open scan input fails | `make scan-sim scan-sim-test` in `flow-10`'s `make signoff` |
| coverage and mutants | sign-off bars | 99.8% of lines, 99.7% of branches; 30 of 30, control 18 of 20 | whole sign-off run on `flow-10`, 950f398 |
| clock tree | macros about 50 ps ahead of their launching flops at FF, within 20 ps | extracted: 38.7 ps ahead, 46.7 ps spread (open); `clk` skew 138.3 ps at FF, 217.1 ps at SS; port registers 50.2 ps at FF, 84.0 ps at SS on two (open); clock slew up to 107.0 ps on 108 flip-flops (open) | `make tree-check` on `flow-10` (the tree of `flow-9`); whole sign-off run |
| detailed route, DRC, LVS | sign-off | no router violation after 7 passes (2 h 1 min, `flow-9`); routing, DRC (258 rules) and LVS (no short, no open) pass after the swaps | whole sign-off run on `flow-10` |
| IR drop | 2% | 1.99% on VDD (1.45% on VSS in `flow-9`), at the east field's register files | whole sign-off run on `flow-10` |
| power | reported | 135.6 mW at the signed-off period | the same run |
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
* Setup lost 58.8 ps from global route to extraction in `flow-9`. The
  global route's capacitance was within 5% of the extraction on nets over
  5 fF, so the loss comes from the shape of the detailed routes (detours
  and the order of loads), which the estimate does not show; repair at
  global route works to zero margin (`SETUP_SLACK_MARGIN` 0).
* The swaps moved 86 cells to SLVT; the SLVT share stays far under its
  28% limit, but each swap adds leakage.
* The router needs most of the machine: detailed route peaked at 43.0 GB of
  47 and took 2 hours in `flow-9` (43.9 GB and 1 h 57 min for the new route
  in `flow-10`), so no other large job can run beside it.
* The macro branch is balanced on placement estimates, and global route
  moves its field nets: 7.9 ps apart after the tree, 57.8 ps at global
  route and 46.7 ps routed in `flow-9` and `flow-10`, against 20 ps.
* Cutting the clock nets longer than 80 um took the clock slew from 206.0 ps
  on 135 flip-flops to 107.0 ps on 108 (the worst now on `u_lookup`'s
  `l2_info_q`), but gives the far leaves more levels: `clk` skew rose to
  217.1 ps at SS, and two port registers lie 84.0 ps from the mean against
  58.8 ps. The remaining slew comes from leaf wires on M2 and M3: the
  global route's clock guides use them although the block's lowest clock
  layer is M4 (traced in `flow-10`).
* Sign-off reads hold on `scan_in[0]` 11.7 ps worse at SS than the flow's
  own final report (-10.6 against +1.1 ps); the cause is not traced.
* The router's first pass found 2,830 M3 spacing markers in `flow-9`
  against 1,407 in `flow-8`. By reasoning the cause is the M5 straps at
  2.7 um, which brought the drop under 2% but double the M2 to M5 via
  stacks with their M3 pads; this was not measured alone. The VDD drop
  (1.99%) is at its limit.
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
