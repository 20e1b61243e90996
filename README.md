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

*Routed layout of run `flow-8`, the frozen RTL after the router's first pass,
which still leaves 27,271 violations (see [runs/flow-8.rst](runs/flow-8.rst)).
The macro fields stand west and east of the logic, and the keep-out splits
the overflow column of the west field. The placement density of `flow-7`,
whose placement settings `flow-8` shares, is in [runs/place.png](runs/place.png).*

## Status

The block is **not signed off**. Runs `flow-7` and `flow-8` took the frozen
RTL from an empty build folder through the whole flow to GDS, and ran the
whole `signoff run signoff/itp.toml --record` on each. `flow-8` is the
current design: it leaves the AO221 cells out (d33c870) and holds back less
of M6 in global route (bb89b5f). Its run ended SIGNOFF FAIL: 19 checks pass,
crossings fails, and routing, drc, lvs, slack, clocks, electrical and ir fail
and stand open in [signoff/pending](signoff/pending). Its figures are in
[runs/signoff.csv](runs/signoff.csv) and its summary in
[runs/flow-8-signoff.txt](runs/flow-8-signoff.txt). The causes found so far:

* Detailed route stops after its first pass, which leaves 27,271 violations
  in `flow-8` (33,143 in `flow-7`, 39,386 in `flow-4`), mostly M2 end-of-line
  keep-outs; `flow-4`'s second pass did not finish in a session. Routing,
  DRC and LVS (1,564 shorts) fail on them. A tally of the markers by cell
  found `AO221x1` under ten times its share, and leaving it out cut the
  count by 18%; `OA211x2` and `OA22x2` now lie under about 2.5 times theirs.
* Global route had detoured clock nets round the west macro field, since M6
  is the only horizontal layer over the macro columns. With 5% of M6 held
  back in place of 25%, the macro branch meets the plan in `flow-8` (15.6 ps
  apart and 49.8 ps ahead at FF, `make tree-check` passes), but 135
  flip-flops still see clock slew of up to 206.0 ps against 60 ps.
* Setup misses by 48.5 ps at SS on 5 endpoints, and functional hold by up to
  7.1 ps on 7; nothing repairs timing after detailed route yet.
* In shift mode `clk` and `reg_clk` are one clock, and the flow repairs hold
  in functional mode only, so the paths between the two trees miss hold by
  up to 333.2 ps.
* Static drop is 4.54% on VDD against 2%, at the east field's register
  files.
* The scan stitch takes the last register-port flip-flop of chain 7 from the
  placement, and the crossing entry for `scan_out` must name it: `flow-7`
  ended on `access_addr[7]` and `flow-8` on `reg_rdata[6]`. The entry now
  names `reg_rdata` and `--only crossings` passes on `flow-8`.

The block is one flat level, so its sign-off timing is already flat timing.
`make signoff` has not run whole on the frozen RTL: `flow-7` and `flow-8`
ran its stages, the whole sign-off run and its own checks one by one with
the committed flow files (see their records). The trial netlist's
clean-checkout run is `flow-4`.

The RTL is frozen at 62e6889 (see RTL freeze below).

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1,176 ps), setup at SS | extracted: -48.5 ps at SS on 5 endpoints (open); -4.6 ps at global route | whole sign-off run on `flow-8`, bb89b5f |
| register-port clock | 200 MHz, asynchronous | no `reg_clk` path among the failing setup paths; `reg_clk` port skew 3.8 ps at FF | the same run; `make tree-check` |
| hold | SS and FF, 8 ps uncertainty | func: -2.7 ps at SS on 1 endpoint, -7.1 ps at FF on 6, with 3,158 hold buffers; shift: -333.2 ps at SS on 102 endpoints and 34 `reg_rdata` outputs (open) | whole sign-off run on `flow-8` |
| lookup rate | one a cycle while fewer than `CHECKPOINTS` are unresolved | `bench_lookup_rate_pct` 100 | the same run |
| lookup latency | at most 7 cycles | 6 cycles (`bench_lookup_latency_cycles`) | the same run |
| history push and restore | one cycle | one cycle, compared every cycle by the testbench | the same run |
| checkpoints | 16 to 24, planned 20 | 16, so at most 16 unresolved predictions | `runs/synthesis_sizing.rst`, e67da0c |
| cells | about 47,000 | 78,587 synthesized without AO221 (78,571 by sign-off's count), 67% over (open); 76,831 with it; 85,816 standard cells routed | `flow-8`, bb89b5f; `flow-6` |
| outline | 1.6:1, 48% starting utilization | die 285.12 x 178.20 um, 48% at the floorplan, 51% routed | `flow-8`, bb89b5f |
| keep-out | 18 x 18 um at 60 um from the west edge, mid-height | 51.0 to 69.0 by 80.1 to 98.1 um, no cell, macro, row, supply shape or signal wire on M1 to M4, in the database and in the GDS | `make routed-check` on `flow-8` |
| pins | north, south and west, none east | every pin on its side | the same check |
| SLVT share | at most 28% of cells | 5,105 of 85,816 (5.9%) routed | `make vt-mix` on `flow-8` |
| scan | 8 chains, with clock gating | 8 chains of 1,856 and 1,857 flip-flops, stitched in 180 clock groups | `flow-8`, bb89b5f |
| four-state start-up | no control output unknown after reset | none unknown through the walk, a lookup and a register read (Icarus) | `make fourstate`, 0ba28e1 (the RTL is unchanged since) |
| scan shift | every chain shifts at 100 MHz | the routed netlist's 8 chains shift a random pattern (Icarus); a chain with an open scan input fails | `make scan-sim scan-sim-test` on `flow-8` |
| coverage and mutants | sign-off bars | 99.8% of lines, 99.7% of branches; 30 of 30, control 18 of 20 | whole sign-off run on `flow-8`, bb89b5f |
| clock tree | macros about 50 ps ahead of their launching flops at FF, within 20 ps | extracted: 49.8 ps ahead, 15.6 ps spread; `clk` skew 109.0 ps at FF, port registers 42.6 ps; clock slew up to 206.0 ps on 135 flip-flops (open) | `make tree-check` on `flow-8`; whole sign-off run |
| detailed route, DRC, LVS | sign-off | first pass only: 27,271 violations; DRC fails on 12 rules in the sampled windows; LVS finds 1,564 shorts (open) | `flow-8`, bb89b5f |
| IR drop | 2% | 4.54% on VDD, 3.66% on VSS, at the east field's register files (open) | whole sign-off run on `flow-8` |
| power | reported | 134.6 mW at the signed-off period | the same run |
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
| keep-out | 51.0 to 69.0 by 80.1 to 98.1 um | `flow-6`, f424b2d |
| coverage | 99.8% of lines, 99.7% of branches | `signoff run --only ...,coverage,mutants`, 62e6889 |
| mutants | 30 of 30, control 18 of 20 (two survivors, listed below) | `signoff run --only lock,design,bench,mutants`, d1cacec |

## Known weaknesses

These were found by the runs and by reasoning:

* The checkpoint records dominate the cell count. Each live record is
  patched by every table and counter write, and since R13 and R15 it also
  holds its tags, its entry state and the compares that move them. The
  frozen RTL is 76,831 cells, 63% over the estimate at the smallest accepted
  `CHECKPOINTS`, and 78,587 (67% over) without AO221.
* Detailed route does not converge in a session. Its first pass leaves
  27,271 violations in `flow-8`, mostly M2 end-of-line keep-outs over the
  whole logic area. Some cells' pins are hard to reach: `AO221x1` is left
  out for that, and `OA211x2` and `OA22x2` still draw about 2.5 times their
  share of markers. The flow stops after the first pass, and routing, DRC
  and LVS fail.
* The clock tree is balanced on placement estimates. Global route used to
  detour clock nets round the west macro field (`flow-7`). With more of M6
  left to it the macro branch meets the plan (`flow-8`), but 135 flip-flops
  of the checkpoints' gated clocks see up to 206.0 ps of clock slew.
* Nothing repairs timing after detailed route: setup misses by 48.5 ps on
  5 endpoints and hold by up to 7.1 ps on 7 in `flow-8`.
* Hold in shift mode is not repaired: the flow times functional mode, in
  which `clk` and `reg_clk` are asynchronous, while in shift mode they are
  one clock.
* The power grid drops 4.54% at the east field's register files against 2%.
* The scan stitch picks the last flip-flop of the register-port chain from
  the placement, so the `scan_out` crossing entry must follow each layout.
* Four scan ports (`scan_in[0]`, `scan_in[1]`, `scan_out[0]`, `scan_out[7]`)
  meet logic with no buffer (`flow-8`).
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
