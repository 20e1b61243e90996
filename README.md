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

*Routed layout of run `flow-7`, the frozen RTL after the router's first pass,
which still leaves 33,143 violations (see [runs/flow-7.rst](runs/flow-7.rst)).
The macro fields stand west and east of the logic, and the keep-out splits
the overflow column of the west field. Its placement density is in
[runs/place.png](runs/place.png).*

## Status

The block is **not signed off**. Run `flow-7` took the frozen RTL from an
empty build folder through the whole flow to GDS, and the whole `signoff run
signoff/itp.toml --record` on it ended SIGNOFF FAIL: 20 checks pass, and
crossings, routing, drc, lvs, slack, clocks, electrical and ir fail. Its
figures are in [runs/signoff.csv](runs/signoff.csv) and its summary in
[runs/flow-7-signoff.txt](runs/flow-7-signoff.txt). The causes, found so far:

* Detailed route stops after its first pass, which leaves 33,143 violations
  (mostly M2 end-of-line keep-outs), because `flow-4`'s second pass did not
  finish in a session. Routing, DRC and LVS (1,652 shorts) fail on them.
  Spreading the placement cut the count by 16% (39,386 in `flow-4`); the
  violations now lie over the whole logic area, not where the cells are
  densest, so their cause is still open.
* Global route detours clock nets around the west macro field (one leaf net
  of 110 um spread is routed over 537 um), so the macros spread over 96.3 ps
  at FF against the plan's 20 ps, clock slew reaches 241.5 ps on the region
  table, and setup (-46.3 ps at SS) and hold (-8.3 ps at FF) miss.
* In shift mode `clk` and `reg_clk` are one clock, and the flow repairs
  hold in functional mode only, so the paths between the two trees miss
  hold by up to 356.8 ps.
* Static drop is 4.55% on VDD against 2%, at the east field's register
  files.
* The crossing that ends the register-port chain named the wrong flip-flop
  for this layout. It is fixed, and `--only crossings` now passes.

Open items stand in [signoff/pending](signoff/pending). The block is one
flat level, so its sign-off timing is already flat timing. `make signoff`
has not been run whole on the frozen RTL: `flow-7` ran its stages and
checks one by one with the committed flow files (see the record). The
trial netlist's clean-checkout run is `flow-4`.

The RTL is frozen at 62e6889 (see RTL freeze below).

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1,176 ps), setup at SS | frozen RTL, extracted: -46.3 ps at SS on 44 endpoints (open); at global route +5.0 ps in `flow-6` | whole sign-off run on `flow-7`, 0ba28e1; `flow-6`, f424b2d |
| register-port clock | 200 MHz, asynchronous | no `reg_clk` path among the failing setup paths; `reg_clk` port skew 0.8 ps at SS | the same run |
| hold | SS and FF, 8 ps uncertainty | func: -1.5 ps at SS, -8.3 ps at FF on 63 endpoints, with 3,633 hold buffers; shift: -356.8 ps at SS on 102 endpoints and 34 `reg_rdata` outputs (open) | the same run |
| lookup rate | one a cycle while fewer than `CHECKPOINTS` are unresolved | `bench_lookup_rate_pct` 100 | the same run |
| lookup latency | at most 7 cycles | 6 cycles (`bench_lookup_latency_cycles`) | the same run |
| history push and restore | one cycle | one cycle, compared every cycle by the testbench | the same run |
| checkpoints | 16 to 24, planned 20 | 16, so at most 16 unresolved predictions | `runs/synthesis_sizing.rst`, e67da0c |
| cells | about 47,000 | 76,815 synthesized (sign-off's count; 76,831 by the flow's report), 63% over (open); 84,988 standard cells routed | the same run; `make vt-mix` on `flow-7` |
| outline | 1.6:1, 48% starting utilization | die 285.12 x 178.20 um, 48% at the floorplan, 51% routed | `flow-7`, f721164 |
| keep-out | 18 x 18 um at 60 um from the west edge, mid-height | 51.0 to 69.0 by 80.1 to 98.1 um, no cell, macro, row, supply shape or signal wire on M1 to M4, in the database and in the GDS | `make routed-check` on `flow-7`, 45285c0 |
| pins | north, south and west, none east | every pin on its side | the same check |
| SLVT share | at most 28% of cells | 6,855 of 84,988 (8.1%) routed | `make vt-mix` on `flow-7` |
| scan | 8 chains, with clock gating | 8 chains of 1,856 and 1,857 flip-flops, stitched in 180 clock groups | `flow-7`, f721164 |
| four-state start-up | no control output unknown after reset | none unknown through the walk, a lookup and a register read (Icarus) | `make fourstate`, 0ba28e1 |
| scan shift | every chain shifts at 100 MHz | the routed netlist's 8 chains shift a random pattern (Icarus); a chain with an open scan input fails | `make scan-sim scan-sim-test` on `flow-7` |
| coverage and mutants | sign-off bars | 99.8% of lines, 99.7% of branches; 30 of 30, control 18 of 20 | whole sign-off run on `flow-7`, 0ba28e1 |
| clock tree | macros about 50 ps ahead of their launching flops at FF, within 20 ps | extracted: 18.0 ps ahead, 96.3 ps spread (open; 9.3 ps after the tree, before global route's detours); `clk` skew 161.8 ps at FF, port registers 45.5 ps; clock slew 241.5 ps on 97 region-table flip-flops (open) | `make tree-check` on `flow-7`; whole sign-off run |
| detailed route, DRC, LVS | sign-off | first pass only: 33,143 violations; DRC fails on 13 rules in 105 sampled windows; LVS finds 1,652 shorts (open) | `flow-7`, 0ba28e1 |
| IR drop | 2% | 4.55% on VDD, 3.68% on VSS, at the east field's register files (open) | whole sign-off run on `flow-7` |
| power | reported | 135.4 mW at the signed-off period | the same run |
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
* Detailed route does not converge in a session. Its first pass leaves
  33,143 violations on the frozen RTL (`flow-7`), mostly M2 end-of-line
  keep-outs, spread over the whole logic area after the placement was
  spread and padded, so cell density alone does not explain them. The flow
  stops after that pass, and routing, DRC and LVS fail.
* Global route detours clock nets around the west macro field, whose
  macros block M1 to M4, instead of crossing it on M6. The tree is balanced
  on placement estimates, so the detours reach the routed design: the macro
  branch, 9.3 ps apart after the tree, spreads over 96.3 ps at FF and leads
  its flip-flops by only 18.0 ps, the region table's clock slew reaches
  241.5 ps, and setup and hold miss. Routing the clock on M5 to M7 alone
  made it worse in a trial.
* Hold in shift mode is not repaired: the flow times functional mode, in
  which `clk` and `reg_clk` are asynchronous, while in shift mode they are
  one clock.
* The power grid drops 4.55% at the east field's register files against 2%.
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
