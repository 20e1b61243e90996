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

![Placed ITP](runs/place.png)

*Placement density of run `flow-6`, the frozen RTL (see [runs/](runs/README.rst)):
the macro fields west and east of the logic spine, with the keep-out
splitting the overflow column of the west field. No routed picture exists
yet.*

## Status

The block is **not signed off**, and the whole `signoff run
signoff/itp.toml` has not been made yet. `make signoff` was started from a
clean checkout on the trial netlist (67,119 cells at 16 checkpoints, run
`flow-4`). It met setup and hold at both corners after the clock tree and
after global route, but detailed route did not converge: its first pass left
39,386 violations, and the second pass was stopped. Fill, GDS, the sign-off
run and the own checks of the routed design were therefore not made. The
logic checks that need no routing were run on the global-route database
instead (see [runs/flow-4.rst](runs/flow-4.rst)). Open items stand in
[signoff/pending](signoff/pending). The block is one flat level, so its
sign-off timing is already flat timing.

The RTL is frozen at 62e6889 (see RTL freeze below). It adds the squash and
the tracking of entries and counters in prediction records (design review
R10 to R15) and the timing fixes that run `flow-5` called for. It has been
taken through global route (run `flow-6`), but not yet routed in detail.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1,176 ps), setup at SS | trial netlist: +1.1 ps at SS, TNS 0, built tree, global-route parasitics, both corners loaded; frozen RTL: +5.0 ps at SS, TNS 0, in the same conditions | `flow-4`, dd3584d; `flow-6`, f424b2d |
| register-port clock | 200 MHz, asynchronous | no `reg_clk` path among the failing ones in either run | `flow-4`, `flow-6` |
| hold | SS and FF, 8 ps uncertainty | trial netlist: +16.0 ps at SS, +8.5 ps at FF with 2,325 hold buffers (13,387 in `flow-3`); frozen RTL: +9.8 ps at SS, +8.9 ps at FF with 3,859 hold buffers | `flow-4`, dd3584d; `flow-6`, f424b2d |
| lookup rate | one a cycle while fewer than `CHECKPOINTS` are unresolved | `bench_lookup_rate_pct` 100 | `signoff run --only lock,design,bench`, d1cacec |
| lookup latency | at most 7 cycles | 6 cycles (`bench_lookup_latency_cycles`) | the same run |
| history push and restore | one cycle | one cycle, compared every cycle by the testbench | the same run |
| checkpoints | 16 to 24, planned 20 | 16, so at most 16 unresolved predictions | `runs/synthesis_sizing.rst`, e67da0c |
| cells | about 47,000 | 76,831 synthesized, 63% over (open) | `flow-6`, f424b2d |
| outline | 1.6:1, 48% starting utilization | die 285.12 x 178.20 um, 48% placed | `flow-6`, f424b2d |
| keep-out | 18 x 18 um at 60 um from the west edge, mid-height | 51.0 to 69.0 by 80.1 to 98.1 um, no cell, macro, row or M1 to M4 shape; routed wires not yet checked | `make flow-check` on `flow-6`, f424b2d |
| pins | north, south and west, none east | every pin on its side | the same check |
| SLVT share | at most 28% of cells | 5,941 of 74,742 (7.9%) placed | `make vt-mix` on `flow-6`, f424b2d |
| scan | 8 chains, with clock gating | 8 chains of 1,856 and 1,857 flip-flops, stitched in 179 clock groups | `flow-6`, f424b2d |
| four-state start-up | no control output unknown after reset | none unknown through the walk, a lookup and a register read (Icarus) | `make fourstate`, f424b2d |
| scan shift | every chain shifts at 100 MHz | 8 chains of 1,856 and 1,857 flip-flops shift a random pattern (Icarus, placed netlist); a chain with an open scan input fails | `make scan-sim scan-sim-test` on `flow-6`, f424b2d |
| coverage and mutants | sign-off bars | 99.8% of lines, 99.7% of branches; 30 of 30, control 18 of 20 | 62e6889, d1cacec |
| clock tree | macros about 50 ps ahead of their launching flops at FF, within 20 ps | trial netlist at global route: 32.1 ps ahead, 43.5 ps spread (open); frozen RTL at global route: 45.3 ps ahead, 21.3 ps spread (just over), with `clk` skew of 195 ps at FF (open) | `flow-4`, `flow-6` |
| detailed route, GDS, DRC, LVS, antennas, IR drop, power, extracted timing | sign-off | not made: detailed route of `flow-4` did not converge (39,386 violations after its first pass, open) | `flow-4`, dd3584d |

## RTL freeze

The RTL was frozen at commit 62e6889, the last commit that changes `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test,
named in the commit message. At the freeze:

| item | figure | run, commit |
|---|---|---|
| `CHECKPOINTS` | 16 (planned 20, accepted 16 to 24) | `runs/synthesis_sizing.rst`, e67da0c |
| cells after synthesis | 76,831, 63% over the 47,000 estimate | `flow-6`, f424b2d |
| standard-cell area | 10,419 um2, 11,736 um2 with scan flip-flops | `flow-6`, f424b2d |
| outline at 48% | die 285.12 x 178.20 um, core 280.80 x 173.88 um (2.16 um margin) | `flow-6`, f424b2d |
| keep-out | 51.0 to 69.0 by 80.1 to 98.1 um | `flow-6`, f424b2d |
| coverage | 99.8% of lines, 99.7% of branches | `signoff run --only ...,coverage,mutants`, 62e6889 |
| mutants | 30 of 30, control 18 of 20 (two survivors, listed below) | `signoff run --only lock,design,bench,mutants`, d1cacec |

## Known weaknesses

These were found by the runs and by reasoning:

* The checkpoint records dominate the cell count. Each live record is
  patched by every table and counter write, and since R13 and R15 it also
  holds its tags, its entry state and the compares that move them. The
  frozen RTL is 76,831 cells, 63% over the estimate at the smallest accepted
  `CHECKPOINTS`.
* Detailed route of the trial netlist did not converge in two attempts
  (`flow-4`), and the frozen RTL has not been routed. The first pass leaves
  its violations in the logic spine, whose 20 um tiles hold three times the
  median cell count, so the spine needs more room for M2 pin access.
* The macro clock branch is balanced on placement estimates. After global
  route the macros spread over 43.5 ps at FF and led their flip-flops by
  only 32.1 ps (`flow-4`), against 20 ps and about 50 ps in the plan.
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
* `make ci` took 30 minutes on the last landing, against an aim of 20.

## Use

You need the tools of this machine's image: Yosys with read_slang, OpenROAD
and ORFS (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the sign-off command `signoff`, which is the project's sign-off
tool.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through global placement with its checks and `signoff run --early`, then the model and macro tests |
| `make signoff` | everything from a clean checkout: synthesis to GDS, `signoff run signoff/itp.toml --record`, then the project's own checks below, each run even when one before it fails (several hours) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stages, each saved as a database in `build/flow` |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF, netlist, SDC, SPEF and a Liberty model for each corner |
| `make bench`, `make function` | the testbench's 12 runs, and with coverage and mutants, through `signoff` |
| `make flow-check`, `make flow-test` | the placed design against its constraints, floorplan and scan targets, and the check's bad-input cases |
| `make routed-check`, `make routed-check-test` | the routed design's outline, keep-out (no wire on M1 to M4) and layers, and a wire in the keep-out that must fail |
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
