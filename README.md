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

![Routed ITP](runs/layout.png)

*Routed A0 of run `flow-26` without its wires (`make layout-image`): the
macros (blue) stand in a west and an east field beside the logic, whose
cell density the shading gives, the keep-out (red) splits the overflow
column of the west field, and the pins lie on the north, south and west
edges by layer. The routed picture with its wires, of `flow-15`, is
[runs/route.png](runs/route.png).*

## Status

| level | stepping | state | run, commit |
|---|---|---|---|
| `itp` | A0 | **signed off**: SIGNOFF PASS, 28 passed, the lock compared; own checks: `make tree-check` fails on the macro spread (27.4 ps at FF against 20 ps, listed in `signoff/pending`), the rest pass | `flow-26`, fa95be9 ([runs/flow-26.rst](runs/flow-26.rst)) |
| `eco_a` | none (ECO A alone) | **signed off**: SIGNOFF PASS, 29 passed, the lock compared; setup +5.987 ps, hold +1.806 ps; own checks: `make tree-check` fails on the macro spread (27.3 ps at FF, as A0), the rest pass | `eco_a-8`, 47c051d ([runs/eco_a-8.rst](runs/eco_a-8.rst)) |
| `eco_b` | B0 | **signed off**: SIGNOFF PASS, 29 passed, the lock compared; setup +6.434 ps, hold +1.874 ps; own checks: `make tree-check` fails on the macro spread (28.1 ps at FF, as A0), the rest pass | `eco_b-7`, 47c051d ([runs/eco_b-7.rst](runs/eco_b-7.rst)) |

A0 was laid out again for two RTL repairs (6e07c62): the maintenance
buffer could give an overflow entry the data of a tag word, and the ready
outputs and `reg_ack` followed the raw reset pins. The first layout of the
repaired RTL (`flow-21`) failed only on clock pin slew; a leaf buffer now
moves to its flip-flops (7e09c15), which mended that from `flow-22` on.
`flow-22` to `flow-24` then left the macro branch behind its flip-flops
after global route, because the route's repairs sent the east trunk wire
round a macro column ([runs/flow-24.rst](runs/flow-24.rst)); since
d218601 the trunk repeaters stand below the macro columns, and `flow-25`
kept the branch 40.7 ps ahead after route, with setup and hold met, but
failed sign-off on the slew of 14 pins and one driver's capacitance
([runs/flow-25.rst](runs/flow-25.rst)). `flow-26` is `flow-25`'s routed
A0 with the new repair after route (`make eco-drv`, fa95be9): five
buffers on the five nets, their 10 nets routed with every other wire
held, and sign-off passes (summary in
[runs/flow-26-signoff.txt](runs/flow-26-signoff.txt), figures in
[runs/signoff.csv](runs/signoff.csv)). `flow-25` and so `flow-26` started
from the placement of `flow-24`, made by the same committed inputs.

ECO A is signed off on that A0 (`eco_a-8`, summary in
[runs/eco_a-8-signoff.txt](runs/eco_a-8-signoff.txt); `eco_a-7` before
it passed too). Its first build there (`eco_a-6`) missed hold at FF on 61
A0 paths, because the route freed 37 clock nets whose wires came near
the patch's cells and one of them, routed again, delayed its loads'
clock; since 3d59908 such clock nets stay held, and a repair after each
level's route buffers slew and delays endpoints that miss hold. Since
47c051d that repair also moves a nearer load behind its buffer when the
load lies nearer the buffer's aim than the driver. B0 (ECO B on
`eco_a-8`, run `eco_b-7`) is signed off (summary in
[runs/eco_b-7-signoff.txt](runs/eco_b-7-signoff.txt)). Its build before
that rule (`eco_b-6`, on `eco_a-7`) failed sign-off on the slew of 7 pins
of five of ECO B's own nets, whose loads sit in one cluster 100 to 120 um
from a weak patch driver: the repair's buffer halfway to the farther
loads left the driver the wire to the nearer ones.

### Release 1.0

Release 1.0 is the commit tagged `v1.0` (68ffaac): A0 of `flow-19`,
signed off, with ECO A and B0 built and not signed off. Its RTL has the
two faults repaired at 6e07c62, so its databases are superseded by the
levels above. No release has been made of the repaired design.

### Open work

The open items stand in [signoff/pending](signoff/pending), each with its
best figure and cause:

* Macro spread 27.4 ps at FF after route against 20 ps (`make
  tree-check`, `flow-25` and `flow-26`; 27.3 ps in `eco_a-8` and 28.1 ps
  in `eco_b-7`); 14.7 ps at global route. Detailed
  route added 5.3 to 9.3 ps to six macros' stages on the field nets
  ([runs/flow-26.rst](runs/flow-26.rst)); why those routes are slower was
  not traced.
* `clk` skew 205.4 ps at SS against 150 ps, after three attempts (the
  tree builder's macro clustering, delaying the tree's early branches, and
  clock nets kept on M4 to M7 at global route, which the router did not
  follow).
* 5,169 hold buffers against 2,900.
* Detailed route peaks at 43.0 GB against 32 GB; its cause is not found.
* Why the global route's repairs route the east trunk wire again has not
  been read; the repeaters' new place keeps that wire off the macro
  columns.

The fixes made before detailed route, since a new route of the whole
block undid its own repair (run `flow-10`): copies of leaf clock buffers
for flip-flops that spread, the tree's early branches delayed, port
registers moved toward the mean arrival, repair margins, and the macro
branch balanced again and short hold paths delayed after global route.
After route, threshold-voltage swaps and M8 and M9 straps, which move no
wire, then a repair of slew and capacitance that buffers a few nets and
routes those alone, every other wire held (`make eco-drv`, since
fa95be9). The block is one flat level, so its sign-off timing is already flat
timing.

The RTL was frozen at 62e6889 and changed once after, at 6e07c62 (see RTL
freeze below).

| target | requirement | A0 measured | B0 measured | run, commit |
|---|---|---|---|---|
| core clock | 850 MHz (1,176 ps), setup at SS | extracted: +7.463 ps at SS, met at every corner in both modes, after 57 threshold-voltage swaps to SLVT on the routed design (`flow-25`) and the slew repair's 5 buffers; -29.1 ps on 19 endpoints at global route | `eco_b-7`: +6.434 ps at SS, met at every corner in both modes | whole sign-off run on `flow-26`, fa95be9; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| register-port clock | 200 MHz, asynchronous | no `reg_clk` path fails; `reg_clk` port registers within 1.3 ps of their mean at SS | `eco_b-7`: no `reg_clk` path fails | the same run; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| hold | SS and FF, 8 ps uncertainty | +1.090 ps at FF, +22.0 ps at SS, +11.4 ps at TT, met in mode shift; 5,169 hold buffers | `eco_b-7`: +1.874 ps at FF, +23.1 ps at SS | the same run; `make tree-check` on `flow-26`; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| slew | the Liberty limit, 0.32 ns | 0.2884 ns at most at SS, 0.2643 ns at TT, 0.2686 ns at FF, after the repair's 5 buffers (`flow-25` before it: 14 pins over at SS, worst 0.3875 ns); capacitance 18.90 fF at most against 23.04 fF | `eco_b-7`: 0.2961 ns at most at SS, 0.2781 ns at TT, 0.2851 ns at FF, after the level's repair (`eco_b-6`, before the repair's rule for clustered loads: 7 pins over at SS, worst 0.3615 ns); capacitance 18.93 fF at most | the same run; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| lookup rate | one a cycle while fewer than `CHECKPOINTS` are unresolved | `bench_lookup_rate_pct` 100 | `eco_b-7`: `bench_lookup_rate_pct` 100 | the same run; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| lookup latency | at most 7 cycles | 6 cycles (`bench_lookup_latency_cycles`) | `eco_b-7`: 6 cycles | the same run; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| history push and restore | one cycle | one cycle, compared every cycle by the testbench | `eco_b-7`: one cycle, compared every cycle by the testbench | the same run; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| checkpoints | 16 to 24, planned 20 | 16, so at most 16 unresolved predictions | 16 (the same RTL parameter) | `runs/synthesis_sizing.rst`, e67da0c |
| cells | about 47,000 (first estimate); 78,587 planned after correction, derived in the specification | 78,493 synthesized (78,477 by sign-off's count) | `eco_b-7`: 78,608 by sign-off's count of the patched RTL's synthesis | `flow-26` (synthesis of `flow-25`), fa95be9; plan from flat syntheses at 16 and 20 checkpoints, `runs/synthesis_sizing.rst`; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| outline | 1.6:1, 48% starting utilization | die 285.12 x 178.20 um, 48% at the floorplan | `eco_b-7`: the same die, 285.12 x 178.20 um | `flow-26`, fa95be9; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| keep-out | 18 x 18 um at 60 um from the west edge, mid-height | 51.0 to 69.0 by 80.1 to 98.1 um, no cell, macro, row, supply shape or signal wire on M1 to M4, in the database and in the GDS | `eco_b-7`: `make routed-check` passes | `make routed-check` on `flow-26`; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| pins | north, south and west, none east | every pin on its side | `eco_b-7`: the same check passes | the same check; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| SLVT share | at most 28% of cells | 4,280 of 95,164 (4.5%) after the swaps | `eco_b-7`: 4,382 of 95,914 (4.6%) | `make vt-mix` on `flow-26`; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| scan | 8 chains, with clock gating | 8 chains of 1,856 and 1,857 flip-flops, every scan flip-flop on a chain | `eco_b-7`: 8 chains of 1,859 and 1,860 flip-flops | `make scan-sim` on `flow-26`; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| four-state start-up | no control output unknown after reset | none unknown through the walk, a lookup and a register read (Icarus) | `eco_b-7`: none unknown (`make level-checks-eco_b`) | `make fourstate` in `flow-26`'s `make signoff`; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| scan shift | every chain shifts at 100 MHz | the routed netlist's 8 chains (one of 1,857 flip-flops, seven of 1,856) shift a random pattern (Icarus); a chain with an open scan input fails | `eco_b-7`: the 8 chains shift (`make level-checks-eco_b`) | `make scan-sim scan-sim-test` in `flow-26`'s `make signoff`; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| coverage and mutants | sign-off bars | 100% of lines, 100% of branches; 30 of 30, control 18 of 20 | `eco_b-7`'s sign-off run: 100% of lines (853), 100% of branches (346); 30 of 30, control 18 of 20 | whole sign-off run on `flow-26`, fa95be9; `make ci-function` at a96d009; B0: `eco_b-7`, 47c051d |
| clock tree | macros about 50 ps ahead of their launching flops at FF, within 20 ps | extracted: 40.7 ps ahead at FF (53.7 ps at SS), **27.4 ps apart at FF** (listed in `signoff/pending`); `clk` skew 161.4 ps at FF, 205.4 ps at SS (listed); clock pin slew 29.4 ps at most against 60 ps; registers on port paths within 47.8 ps of their mean at SS | `eco_b-7`: **macro spread 28.1 ps at FF** (`make tree-check` fails, as A0), branch 42.5 ps ahead at FF; `clk` skew 205.1 ps at SS | `make tree-check` and final report on `flow-26`; whole sign-off run on `flow-26`, fa95be9; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| detailed route, DRC, LVS | sign-off | no router violation (1 h 29 min on 12 threads, 43.0 GB, `flow-25`; the repair's 10 nets in 6 min, 6.4 GB); routing, DRC and LVS pass | `eco_b-7`: no router violation; routing, DRC and LVS pass | whole sign-off run on `flow-26`, fa95be9; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| IR drop | 1.25% per rail for the block, from its M9 feed points; 0.75% for the parent's grid (2% in all) | 0.940% on VDD, 1.228% on VSS | `eco_b-7`: 0.940% on VDD, 1.228% on VSS | whole sign-off run on `flow-26`, fa95be9; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| power | reported | 140.9 mW at the period, TT, workload run | `eco_b-7`: 140.9 mW at TT, workload run | whole sign-off run on `flow-26`, fa95be9; B0: sign-off run and `make level-checks-eco_b` on `eco_b-7`, 47c051d |
| antennas | sign-off | N/A: the kit has no antenna rules | N/A: the kit has no antenna rules | the same run |

## RTL freeze

The RTL was frozen at commit 62e6889. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit message. One change
followed, 6e07c62, for two faults that the directed tests
`maintenance_two_words`, `core_reset_pulse` and `reg_reset_pulse` show on
the frozen RTL: the maintenance buffer could give an overflow entry the
data of a tag word, and the ready outputs and `reg_ack` followed the raw
reset pins. It synthesizes to 78,493 cells (`flow-21`). At the freeze:

| item | figure | run, commit |
|---|---|---|
| `CHECKPOINTS` | 16 (planned 20, accepted 16 to 24) | `runs/synthesis_sizing.rst`, e67da0c |
| cells after synthesis | 76,831, 63% over the 47,000 estimate | `flow-6`, f424b2d |
| standard-cell area | 10,419 um2, 11,736 um2 with scan flip-flops | `flow-6`, f424b2d |
| cells and area with `AO221` left out | 78,587 cells, 11,783 um2 with scan flip-flops, the same die at 48% | `flow-8`, bb89b5f |
| outline at 48% | die 285.12 x 178.20 um, core 280.80 x 173.88 um (2.16 um margin) | `flow-6`, f424b2d |
| coverage | 99.8% of lines, 99.7% of branches | `signoff run --only ...,coverage,mutants`, 62e6889 |
| mutants | 30 of 30, control 18 of 20 (two survivors, listed below) | `signoff run --only lock,design,bench,mutants`, d1cacec |

## Known weaknesses

These were found by the runs and by reasoning:

* The first flip-flop of each reset synchronizer also gates the ready
  outputs, `reg_ack` and the block's acceptance, so that they drop at the
  first edge that samples the reset low. A sample that goes metastable
  there has the rest of the cycle to settle before any flip-flop reads it.
  Sign-off's `crossings` takes the two resets on their written reason
  (scheme `other`) and does not check that structure; the directed tests
  `core_reset_pulse` and `reg_reset_pulse` cover the behaviour.
* The Python model (`model/itp.py`) does not make again a register write
  that reached the core side after `rst_n` was first sampled low, which
  the interface's row for `rst_n` alone asks for; the bench was not
  checked for a test of that case. Its test of a tag word replaced and then dropped by an overflow word also passes
  on the model before the repair, which never had the RTL's fault.

* The checkpoint records dominate the cell count. Each live record is
  patched by every table and counter write, and since R13 and R15 it also
  holds its tags, its entry state and the compares that move them. The
  frozen RTL is 76,831 cells, 63% over the estimate at the smallest accepted
  `CHECKPOINTS`, and 78,587 (67% over) without AO221.
* A repair with buffers after route (`make eco-drv`) routes only the nets
  that it touches, with every other wire held as special wiring, by the
  ECO levels' engine: 10 nets in 6 minutes at 6.4 GB on `flow-25`'s A0.
  It suits a handful of nets; the block's many hold buffers and its clock
  fixes must still be in place before detailed route, since a new route
  of the whole block from the guides (2 hours) undid the repair it was to
  carry (`flow-10`). The repair judges its buffers' own nets on placement
  parasitics only; the routed result is read by the threshold-voltage
  swaps that follow it and by sign-off.
* The repair's buffer frees its driver of the far wire, so the loads left
  on the driver get their data earlier. A load with under 30 ps of hold
  slack therefore moves behind the buffer too: in a trial on `flow-25`,
  the scan flip-flop `u_history.history_state[14]` lost 34 ps of QN delay
  at FF, and a hold path left on it went to -7.8 ps. A load with more
  slack than the guard is not checked before the route.
* The repair places one buffer halfway to the centre of the farther half
  of a net's loads. In the ECO levels a nearer load that lies nearer that
  aim than the driver moves behind the buffer too (since 47c051d), after
  `eco_b-6`, where the nearer half of five of ECO B's nets sat in one
  cluster with the farther half 100 to 120 um from a weak driver and the
  driver kept its whole wire. A0's own repair stage runs without that
  rule, as when A0 was signed off. A trial of A0's stage with the rule on
  (the edit alone, on `flow-26`'s database before its repair, not
  routed) moved 5 more loads on each of `net17182` and `net17869`, 12 and
  13 loads behind their buffers instead of 7 and 8; A0 was not laid out
  with it. The repair makes one pass and does not read its own routed
  result; sign-off does.
* Setup lost 58.8 ps from global route to extraction in `flow-9` and
  35.9 ps in `flow-11`. The global route's capacitance was within 5% of
  the extraction on nets over 5 fF, so the loss comes from the shape of the
  detailed routes (detours and the order of loads), which the estimate does
  not show. Repair at global route now works to a 20 ps setup margin, and
  the threshold-voltage step takes the rest (30 swaps in `flow-11`; 35.2 ps
  lost and 15 swaps in `flow-14`; 48.1 ps lost and 16 swaps in `flow-15`,
  which left +7.046 ps).
* The swaps moved 23 cells to SLVT in `flow-15` (19 in `flow-14`, 30 in
  `flow-11`, 86 in `flow-10`); the SLVT share stays far under its 28%
  limit, but each swap adds leakage.
* The router needs most of the machine: detailed route peaked at 43.0 GB of
  47 and took 2 hours in `flow-9` (42.1 GB and 1 h 57 min in `flow-11`,
  42.6 GB and 4 h 25 min on a slower machine in `flow-14`, 44.1 GB and
  3 h 59 min there in `flow-15`, 44.0 GB and 1 h 25 min in `flow-19` on
  the present machine), so no other large job can run beside it. With
  M2 and M3 kept freer the route is three times as fast, but its memory is
  the same, and it grows in the first pass whatever the violations.
* The macro branch is balanced on placement estimates at the tree and
  again on the global route's parasitics, since global route moves its
  field nets (57.8 ps apart at global route in `flow-9`). In `flow-11` it
  was 9.1 ps apart and 35.0 ps ahead at global route, and 18.0 ps apart
  and 28.0 ps ahead after detailed route: the re-centring aimed at 35 to
  65 ps, which left too little for what route takes (26.9 ps in
  `flow-12`). Since eafebcc it aims at 42 to 65 ps: `flow-14` left global
  route 48.2 ps ahead and ended 39.1 ps ahead and 12.5 ps apart, within
  the plan, and the threshold-voltage step's branch swaps (dc85133) had
  nothing to do. The re-centring can only make the branch's two delay
  buffers faster, so a branch that global route leaves late stays under
  42 ps: 38.3 ps in `flow-15`, which detailed route took to 30.0 ps and
  the threshold-voltage step's branch swaps to 32.4 ps, 2.4 ps inside
  `make tree-check`'s 30 ps and well short of the plan's 50. In `flow-22`
  to `flow-24` the global route's repairs sent the east trunk's wire round
  the foot of a macro column (230.8 um for 103.8 um), the east field came
  about 85 ps late, and the trims that brought the west to it left the
  branch 45.7 ps behind its flip-flops. Since d218601 each trunk repeater
  stands at its field's x below the macro columns, so that no trunk wire
  crosses a column, and the trims aim no later than 53.5 ps before the
  mean launching flop (`flow-25`: 57.1 ps ahead and 24.6 ps apart before
  the balancing, 54.9 ps ahead and 14.7 ps apart after it, with 5 trims).
  Why the router took that wire up again during the repairs was not read.
* Global route takes every clock net that reaches a flip-flop over the
  signal layers (M2 and M3 included), whatever the block's lowest clock
  layer. The tree therefore keeps leaf nets within 20 um by copies of
  their buffers (1,714 copies in `flow-11`), which met the clock slew
  (38.7 ps at TT in `flow-14`, 39.68 ps in `flow-15`) and cost about
  2.3 mW. With the split of nets over 80 um and the moved port registers,
  `clk` skew is 298.3 ps at SS in `flow-15` (296.8 ps in `flow-14`,
  217.1 ps in `flow-10`); hold repair pays for it with 5,846 hold buffers.
* The tree's port-register step counted the registers of the functional
  ports only, while sign-off also counts the scan chain ends that drive
  `scan_out`; the end of chain 0 lay 69.0 ps after the mean at SS in
  `flow-11`. The threshold-voltage step brought it to 47.0 ps in `flow-12`
  by swapping five of its clock cells. Since eafebcc the tree counts the
  same 1,039 registers as sign-off: 54.4 ps at SS at global route and
  50.3 ps after route in `flow-14` (46.3 ps in `flow-15`, after two
  swaps), against sign-off's 58.8 ps.
* The threshold-voltage step's single swaps are judged by its own timing
  of the extracted design. A swap on the clock tree moves the mean clock
  arrival, and the port budgets count from the register nearest that mean,
  which sign-off picks again when it reads the SDC: in `flow-12` a swap of
  the root buffer made a hold miss of 0.04 ps that the step, reading the
  tree's older SDC, did not see. Since dc85133 the step reads the SDC afresh
  and swaps no clock cell that clocks more than 300 registers; in `flow-14`
  hold then passed at +1.386 ps at FF and in `flow-15` at +1.34 ps, a thin
  margin over sign-off's 0.
* The threshold-voltage step's slew repair swaps only the drivers of pins
  within 10 ps of the limit or over it, and cannot reach a slew that a
  routed wire sets: in `flow-14` six pins were over at FF on such a net,
  and in `flow-25` 14 at SS; `make eco-drv` buffers such nets since
  fa95be9. Detailed route raised slews over
  250 ps by up to 1.39 (SS) and 1.47 (FF) times their global-route
  estimate there. With the 32% margin at global route (3e22518), the
  incremental routes after the repair's buffers moved other nets onto
  longer routes, ten pins over 300 ps at SS at global route in `flow-15`;
  after route they read at most 0.3023 ns, so the limit held with 17.7 ps
  to spare, by a smaller rise than `flow-14`'s ratios foretold. The
  default flow does not check the last global route's slew before detailed
  route; `GRT_SLEW_REPAIR=1` does (`flow-16`), but has not been routed.
* `make eco-vt-test` runs the whole swap step again on a damaged copy and
  takes about 55 minutes on the machine of `flow-14`. It is a target of its
  own and no longer part of `make signoff`; its failure on the damaged copy
  is kept in [runs/flow-15.rst](runs/flow-15.rst).
* Sign-off read hold on `scan_in[0]` 11.7 ps worse at SS than the flow's
  own final report in `flow-10` (-10.6 against +1.1 ps); the cause is not
  traced. Since `flow-11` the scan inputs' paths are held to 50 ps at
  global route, and they pass.
* After the hook after global route edits the database (macro trims), the
  resizer's repair stopped on an inconsistent parasitics state (EST-0104)
  in two trials, and its slew repair did so at the end of the hook in
  `flow-16`; the hook therefore delays short hold paths itself, and the
  optional slew step runs on a fresh load of the hook's saved database.
  The cause in the tool was not traced.
* The router's first pass found 2,830 M3 spacing markers in `flow-9`
  against 1,407 in `flow-8`. By reasoning the cause is the M5 straps at
  2.7 um, which brought the drop under 2% but double the M2 to M5 via
  stacks with their M3 pads; this was not measured alone. The VDD drop was
  at its limit: 1.99% in `flow-10`, 2.0036% (failed) in `flow-11` with the
  extra clock and hold buffers; one more strap in each free channel of M8
  and M9 brought it to 0.939% in `flow-12`.
* The history restore is the first path that global route breaks (-333 ps
  before repair in `flow-5`); the repair has so far recovered it.
* The update unit takes one update every three cycles (five when it
  allocates), so a lookup stream sustains at most one lookup in three once the
  checkpoints are full. The testbench's workload, which offers a lookup every
  cycle, had about 30% of its offered lookups accepted.
* Two control mutants survive. One is the region round-robin flag in
  `itp_update`: by reasoning an invalid region entry is never useful, so it
  cannot change an output. The other is the claim term of the squash's
  restore in `itp_checkpoints` (line 118 at every level). With updates in
  program order, as the interface requires, the entry that a squash
  restores from is never claimed, so even an update in the squash's own
  cycle leaves the mutant unseen. Only out-of-order updates reach it, and
  for those the RTL also departs from the specification, so no test can
  be written that passes on the RTL. Both survive at every level
  (A0, `eco_a` and `eco_b`), since both lie in A0's code.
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
* `make ci` took 33 minutes (1,989 s) on an earlier landing, against an aim
  of 20, and was not timed again. Its long pole is the flow through
  placement (about 12 minutes at 8 threads on the machine of `flow-19`)
  beside the testbench, coverage and mutants. It now also runs both ECO
  steppings' benches (about 40 s each through `signoff` at 3 threads) and
  two early sign-off runs of the spliced ECO netlists (about 1.5 minutes
  each), so it is longer than before.

## Use

You need the tools of this machine's image: Yosys with read_slang, OpenROAD
and ORFS (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the sign-off command `signoff`, which is the project's sign-off
tool.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, and each ECO stepping's bench, beside the flow through global placement with its checks and `signoff run --early` on A0's placement and on each ECO level's spliced netlist, then the model and macro tests |
| `make signoff` | everything from a clean checkout: A0 from synthesis to GDS, `signoff run signoff/itp.toml --record` beside the project's own checks below, each run even when one before it fails (3 h 21 min of stages in `flow-19`), then ECO A and ECO B on the routed A0 with each level's sign-off run and own checks (run on ECO A alone, in `eco_a-2`) |
| `make levels`, `make level-eco_a`, `make level-eco_b` | an ECO level on the database before it: the patch's cells by `make eco-netlist eco-edit`, the touched nets routed with every other wire held (a net whose wire comes within two pitches of a placed cell's shape is routed again, a clock net only where its wire meets the shape itself), in rounds of 14 router passes whose own check hands held nets next to a marker to the next round (`make eco-route-held`, `make eco-route-check`, checked by `make eco-held-check`), threshold-voltage swaps off the clock network (`make eco-vt-level`), then the repair of `make eco-drv` on the level's route with hold added (`make eco-drv-edit ECO_DRV_HOLD=1 ECO_DRV_CLUSTER=1`, folder `<level>_drv`: delay cells before each endpoint that misses hold, to an estimate of +5 ps, and a load of the nearer half that lies nearer the buffer's aim than the driver moved behind the buffer too), its nets routed and swapped the same way, final report and GDS (`make eco-final`) |
| `make eco-src`, `make eco-synth` | each level's sources with the patches of `eco/` applied in `build/src`, and their synthesis for the levels' equivalence check |
| `make bench-eco-a`, `make bench-eco-b`, `make function-eco-a`, `make function-eco-b` | each stepping's testbench, and with coverage and mutants, through `signoff` |
| `make eco-apply-netlist ECO_LEVEL=...` | a level's patch spliced into the netlist of the level before it, for an early check without layout |
| `make handoff`, `make handoff-a0`, `make handoff-b0` | each stepping's hand-off in `build/handoff`, never committed (see [doc/integration.rst](doc/integration.rst)) |
| `make layout-image` | the wireless picture of the routed design, `runs/layout.png` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages, each saved as a database in `build/flow`; `eco` repairs setup and hold on the extracted routed design by threshold-voltage swaps, which move no wire (`ECO=vt`, the default). `ECO=route` first runs a repair with buffers and routes the whole block again (`make eco-route`), which undid its own repair in `flow-10`; `ECO=none` leaves the routed design as it is |
| `make grt-slew` | the pin slew of the global route's estimate at SS and FF: counts over 200 to 320 ps and the worst pins, to judge a global route before detailed route |
| `make grt GRT_SLEW_REPAIR=1` | global route with slew repaired once more on its last route (`flow/grt_slew.tcl`), off by default; judged at global route only (`flow-16`) |
| `make eco-grid` | one more VDD and VSS strap in each free channel of M8 and M9 on the repaired routed design, with via arrays; no signal runs on M8 or M9, so no wire moves |
| `make eco-drv` | slew and capacitance repair with buffers on the routed design (`flow/eco_drv.tcl`), the stage before `final`: each net with a pin within 20 ps of the 0.32 ns slew limit or over it at SS or FF, and the net of the worst driver at each corner if it is within 2% of its capacitance limit or over, has its farther half of loads, and any load with under 30 ps of hold slack, moved behind a new BUFx4 placed halfway to the farther half (in A0's stage the nearer loads stay on the driver, `ECO_DRV_CLUSTER=0`, as when A0 was signed off); the touched nets are routed with every other wire held and threshold voltages are swapped off the clock network, with the ECO levels' engine; with nothing to repair the database passes on as it is |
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
