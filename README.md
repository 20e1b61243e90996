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

*Placement density of run `flow-2` (see [runs/](runs/README.rst)): the macro
fields west and east of the logic spine, with the keep-out splitting the
overflow column of the west field.*

## Status

The RTL, the testbench, the reference model, the constraints and the flow
through placement are complete at full size, with `CHECKPOINTS` set to 16 by
the first synthesis. The placed design meets setup at the slow corner with
ideal clocks. A first clock tree with the early macro branch and a global
route (run `flow-3`) have been made: global route has no overflow, but setup
and hold are not yet met there. The block is **not signed off**: detailed
routing, GDS and a whole `signoff run signoff/itp.toml` have not been made
yet, so only `--only lock,design,bench,mutants` and `--early` have been run. Open items
stand in [signoff/pending](signoff/pending). The block is one flat level, so
its sign-off timing is flat timing.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1,176 ps), setup at SS | worst setup slack +41.9 ps, TNS 0, placed, ideal clocks | `flow-2`, f32bba9 |
| register-port clock | 200 MHz, asynchronous | met in the same run (`reg_rst_n` to `reg_ack` +868.5 ps) | `flow-2`, f32bba9 |
| hold | SS and FF, 8 ps uncertainty | +11.5 ps at SS with ideal clocks; FF not run | `flow-2`, f32bba9 |
| lookup rate | one a cycle while fewer than `CHECKPOINTS` are unresolved | `bench_lookup_rate_pct` 100 | `make ci` in a clean clone, d65222d |
| lookup latency | at most 7 cycles | 6 cycles (`bench_lookup_latency_cycles`) | `make ci` in a clean clone, d65222d |
| history push and restore | one cycle | one cycle, compared every cycle by the testbench | `make ci` in a clean clone, d65222d |
| checkpoints | 16 to 24, planned 20 | 16, so at most 16 unresolved predictions | `runs/synthesis_sizing.rst`, e67da0c |
| cells | about 47,000 | 67,119 synthesized, 43% over (open) | `flow-2`, f32bba9 |
| outline | 1.6:1, 48% starting utilization | die 276.48 x 172.80 um, 48.1% | `flow-2`, f32bba9 |
| keep-out | 18 x 18 um at 60 um from the west edge, mid-height | 51.0 to 69.0 by 77.4 to 95.4 um, no cell, macro, row or M1 to M4 shape | `flow-2`, f32bba9 |
| pins | north, south and west, none east | every pin on its side | `flow-2`, f32bba9 |
| SLVT share | at most 28% of cells | 6,367 of 65,393 (9.7%) | `flow-2`, 4e9b3d4 (`make vt-mix`) |
| scan | 8 chains | 8 chains of 1,710 to 1,711 flip-flops, stitched by location | `flow-2`, f32bba9 |
| four-state start-up | no control output unknown after reset | none unknown through the walk, a lookup and a register read (Icarus) | `make fourstate`, 547a8bb |
| scan shift | every chain shifts at 100 MHz | 8 chains of 1,710 and 1,711 flip-flops shift a random pattern (Icarus, placed netlist); a chain with an open scan input fails | `make scan-sim scan-sim-test` on `flow-2`, e3139a6 |
| mutants | sign-off bars | 30 of 30, control 19 of 20 | `signoff run --only lock,design,bench,mutants`, e52257d |
| clock tree, first pass | macros about 50 ps ahead of their launching flops at FF, within 20 ps | 34.9 ps ahead, 19.9 ps spread at global route; setup -77.0 ps at SS and hold -25.4 ps at FF, mostly scan paths (open) | `flow-3`, b151354 |
| detailed routing, IR drop, DRC, LVS, extracted timing, power | sign-off | not run | |

Known weaknesses, found by the runs and by reasoning:

* Each checkpoint costs about 1,880 cells, twice the plan's 900, because
  every live record is patched by every table write. This is why the block
  is over its cell estimate even at 16 checkpoints.
* The update unit takes one update every three cycles (five when it
  allocates), so a lookup stream sustains at most one lookup in three once the
  checkpoints are full. The testbench's workload, which offers a lookup every
  cycle, had about 30% of its offered lookups accepted.
* One control mutant survives (region round-robin flag in `itp_update`).
  By reasoning it cannot change an output: an invalid region entry is never
  useful, so whenever a free entry exists an entry with a clear useful bit
  exists too. Sign-off's proof left it undecided.
* The testbench accepts any count that some clock edge of a register write
  would give, because the interface does not fix that edge, so a count
  register cleared in the same cycle as an update is checked loosely.
* The macro Liberty views are typical only, so every slack on a macro path
  is an estimate.
* Scan chains are stitched by location, so neighbouring flip-flops sit under
  different clock gates with 56 to 99 ps of skew between them. Hold repair
  after the tree put 12,223 of its 13,387 buffers on scan inputs (`flow-3`).
* The checkpoint restore into the history state is the worst setup path at
  placement and at global route.
* `make ci` took 35.6 minutes in a clean clone at d65222d, with other runs
  sharing the machine, against an aim of 20. Synthesis and global placement
  each use about 1.5 cores, and CI checks the legalized placement because
  the globally placed one is not yet on its rows.

## Use

You need the tools of this machine's image: Yosys with read_slang, OpenROAD
and ORFS (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the sign-off command `signoff`, which is the project's sign-off
tool.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, beside the flow through global placement with its checks and `signoff run --early`, then the model and macro tests |
| `make bench` | the testbench's 12 runs through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved as a database in `build/flow` |
| `make flow-check` | the placed design against its constraints, floorplan and scan targets |
| `make cts`, `make grt` | the clock tree and global route, on a copy of the placed design in `build/flow-cts` |
| `make function` | the bench and the mutants through `signoff` |
| `make vt-mix` | the SLVT share of the placed design |
| `make fourstate` | the RTL in Icarus from unknown flip-flops, and its bad-input test |
| `make scan-sim`, `make scan-sim-test` | a pattern through every scan chain of the placed netlist, and a broken chain that must fail (about 7 minutes each, outside CI) |

`build/` holds every result and can be a link to a cache folder. Each stage
reruns when the content of its inputs changes.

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
