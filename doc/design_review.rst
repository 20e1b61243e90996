Design review
=============

The plan was reviewed once before any design work, against the requirements
and the locked limits, by reviewers who had no part in it. Findings R10 to R15
were found later, by working cases through the plan's checkpoints and
records. Each finding below came with a failing case. The plan and this
specification carry every fix.
The last column names the test or run that covers the finding, and the README
says which of those have run and with what result.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At FF a scan flip-flop launches write data into a macro pin whose clock
       arrives 50 ps after the flop's. The pin needs 50 ps of hold, so hold
       misses by about 77 ps on each of about 1,860 macro inputs, some 13,000
       to 17,000 delay cells.
     - high
     - The macro clock pins hang on a branch that arrives about 50 ps before
       the launching flip-flops, within 20 ps of each other. The L1 budget
       into the macros pays the 50 ps (:doc:`specification`, Timing budget).
     - Clock-tree run record (macro and flop arrivals at FF, hold buffers
       added) and sign-off hold at FF.
   * - R2
     - A misprediction replaces slot 3 of set 17, way 2. The macros have no
       write mask, so the write needs the other three slots and the rest of
       the tag word, which neither the metadata nor the record held.
     - high
     - The record keeps the hit way's tag and target words, the counters and
       the overflow candidate, and the update compares the actual target with
       all four slots before it picks a victim.
     - Bench run ``test=directed``: a slot replacement keeps the other three
       slots and a later lookup returns them.
   * - R3
     - A useful-bit change takes ``lookup_ready`` low for a cycle in which
       nothing is allocated.
     - high
     - Useful-bit and overflow-counter writes wait in a 4-entry merged
       maintenance buffer and use cycles with no lookup in L1; the oldest is
       dropped when it is full.
     - Bench runs ``test=workload`` (``lookup_rate_pct``),
       ``test=directed`` (a full buffer drops its oldest entry) and
       ``test=maintenance_two_words`` (one update's tag and overflow words
       meet a full buffer).
   * - R4
     - Two instances of one branch look up set 17, way 2 before either
       retires. The second writes back a tag word copied before the first set
       a useful bit, and takes that slot as its victim.
     - medium
     - Every write by the update unit patches the copies in live records, in
       L3 to L5 and in the update unit's working copy, and an update takes
       pending maintenance data for the word it rewrites.
     - Bench run ``test=directed`` (two predictions of one entry in flight).
   * - R5
     - Branches resolve 15 cycles after lookup and retire 40 cycles after, so
       with checkpoints held to the update the lookup rate is limited by
       retire, not by resolution.
     - high, plan kept
     - The requirements give no resolve signal. The predictor learns an
       outcome only at the update, and the record must live until then. A
       prediction counts as unresolved until its update is taken or it is
       squashed, and the core must end every lookup in one update or a squash.
     - Bench run ``test=workload`` and ``test=checkpoints``, and an update that
       names a checkpoint other than the oldest (``test=repair``).
   * - R6
     - ``rst_n`` falls in cycle ``t``. Through a two-flop synchronizer the
       ready outputs stay high for three cycles and transfers are accepted
       and lost during reset. ``reg_ack`` does the same on ``reg_clk``.
     - medium
     - ``lookup_ready`` and ``update_ready`` are their flip-flops ANDed with
       the inverted OR of the core reset synchronizer's two stages, and
       ``reg_ack`` likewise with the register port's synchronizer, so each is
       low from the first edge that samples its reset low. The block accepts
       exactly what these outputs show, and the register port takes no new
       request while its stages are set. No reset pin reaches an output, and
       each is timed as asynchronous to its synchronizer's first stage.
     - Bench runs ``test=core_reset`` and ``test=reg_reset`` (no transfer
       after the first edge that samples the reset low, and an access in the
       first cycle after the reset), ``test=core_reset_pulse`` (a one-edge
       ``rst_n`` pulse under traffic) and ``test=reg_reset_pulse`` (a
       one-edge ``reg_rst_n`` pulse under traffic, and a request raised in
       the first ``reg_clk`` cycle after it).
   * - R7
     - With a 2 um core margin the keep-out moved 2 um east of the sensor and
       the outline came out 1.59 to 1.
     - medium
     - The 1.6 to 1 rectangle is the die, and the keep-out is centred 60 um
       from the die's west edge at the die's mid-height.
     - The CI floorplan check, which measures both from the die.
   * - R8
     - With ``CHECKPOINTS`` at 16, lookups stop at 16 unresolved, below the 20
       of the throughput requirement.
     - medium, plan kept
     - The requirements plan 20 and accept 16 to 24 after trial synthesis, so
       the bound follows the count. The README states the bound that the
       chosen count sets.
     - Bench run ``test=workload`` at the chosen count.
   * - R9
     - The locked cell figure of 94,000 with sign-off's ratio of 1.5 passes up
       to 141,000 synthesized cells, three times the estimate.
     - medium, limits kept
     - The locked figure is a ceiling at twice the estimate. The planned size
       is held by the project's own count against 47,000, recorded for each
       synthesis in ``runs/``.
     - Cell count of each synthesis in ``runs/``.
   * - R10
     - A trap or a mispredicted conditional branch leaves 16 wrong-path
       lookups in the checkpoints, none younger than a live checkpoint that a
       repair could name. No update comes for them, so they stay live and
       ``lookup_ready`` stays low for good.
     - high
     - A repair with index 31, a squash, frees every checkpoint that no
       accepted update has claimed and restores the history from the oldest
       one that it frees. The core presents it with no update outstanding
       (:doc:`interface`, Squash).
     - Bench run ``test=repair``: ``lookup_ready`` returns two cycles after a
       squash of full checkpoints, and claimed checkpoints are kept and train.
   * - R11
     - A repair in cycle ``r`` meets a lookup accepted in ``r`` that is still in
       L0. If that lookup had no checkpoint yet, it would escape the repair and
       hold a wrong-path checkpoint.
     - medium, plan kept
     - None needed. Every accepted lookup takes its checkpoint at the edge that
       ends its acceptance cycle, so the repair frees it with the rest, and a
       lookup accepted in ``r + 1`` sees the restored history. The interface
       states that fetch presents no old-path lookup after ``r``.
     - Bench run ``test=repair``: the lookup of the repair's cycle is freed and
       its index reused, and the lookup of the next cycle hits and trains.
   * - R12
     - P is trained to hit and looked up again. A flush clears the tables
       while P's record is live, then P's update arrives as a mispredict and
       rewrites a word from its old copy, so an entry that the flush removed
       comes back.
     - medium, plan kept
     - None needed. The walk waits for the update unit to be idle, its first
       edge marks every record not valid, in the pipeline too, and empties the
       maintenance buffer, so such updates only free and count.
     - Bench run ``test=flush``: under traffic, with P's update queued before
       the flush and with a maintenance entry waiting.
   * - R13
     - Two lookups of one branch read counters of 3 and both pick right. Each
       update trains from its own copy, so both write 4 and one training is
       lost.
     - medium
     - Every counter write patches the counter copies of the same row and
       entry way in records, in L3 to L5 and in the L2 capture, so the second
       update writes 5. Each record derives its rows from its snapshot and
       ``main_set``. Counters found after the lookup are marked not valid and
       are not trained.
     - Bench run ``test=directed``: two hits of one entry in flight.
   * - R14
     - A's useful bit waits in the maintenance buffer under a lookup every
       cycle. B allocates the same set and way, and the buffered word then
       lands over B's new entry.
     - medium, plan kept
     - None needed. An allocation write removes any buffered entry for its
       word, and every write patches the update unit's working copy.
     - Bench run ``test=directed``: after idle cycles A misses and B hits with
       its own target.
   * - R15
     - Two lookups of P miss before either retires. Each update sees no entry
       in its record and allocates a way, so the set holds P's tag twice.
     - medium
     - Each record keeps its main and overflow tags and an entry state that
       follows allocation and spill writes, and a way is allocated only when
       there is no current entry. A spill is skipped when the candidate is
       current and correct.
     - Bench run ``test=directed``: two misses of P in flight leave one way
       with P's tag.

Review of the ECO plan
----------------------

The part of the plan that adds ECO A and ECO B to the routed A0 (see
:doc:`specification`, Steppings) was reviewed once more after A0's sign-off,
against the requirements, the plan, this specification, the RTL and the
sign-off command's description of its ECO checks. The plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The planned ECO route had already failed on this block. In run
       ``flow-10`` a route of a repair on the routed database reached 46 GB
       at 30% of the router's first pass with the old wires kept, and 39.2 GB
       at 20% with the guides cleared. The only route that ended removed
       every signal wire, and hold then read -41.5 ps at FF on 418 endpoints,
       with the macros 3.9 ps behind their flip-flops instead of 44.7 ps
       ahead.
     - high
     - Only the touched nets are routed again, and every other signal wire is
       held as special wiring in a scratch session. A trial patch of about
       20 cells on a copy of A0 proves the method first, with its memory, time
       and slack drift recorded. Short paths get delay cells before the route.
     - Run record ``eco-trial-1`` (``tests/cases/eco_trial_counter.v`` through
       ``make eco-edit eco-route-held``), then ECO A's level in ``eco_a-2``:
       1,003 nets routed in three rounds with 94,777 held wires unchanged,
       at 28.3 GB at most; in ``eco_a-4`` 1,047 nets in two rounds with
       94,742 held wires unchanged, at 22.8 GB. ECO B's level in
       ``eco_b-3``: 637 nets in three rounds, held wires unchanged.
   * - E2
     - ECO B lands on A0's worst setup endpoint. ``u_update.stage_tag_changed_q``
       (+7.046 ps at SS in ``flow-15``) gates the tag-word write that clears
       the useful bits, and ``stage_slot_alloc_q``, ``stage_spill_alloc_q`` and
       ``stage_ovf_changed_q`` change too. One more gate level of about 18 ps
       leaves about -11 ps before the 36 to 59 ps that detailed route takes.
     - high
     - Each patched RTL is timed on A0's placement before its script is
       written. New terms are computed from registers and registered in a
       later update stage where the slack is short, and A0 leaves slack on
       the named endpoints.
     - The timing of each patch on A0's placement in ``eco_a-1``,
       ``eco_a-2`` and ``eco_b-1``, and the sign-off run of each ECO level.
       ECO A's training terms now come from registers at U2, and its
       level passes setup (+5.801 ps at SS) and hold in ``eco_a-4``. Not
       met for ECO B in ``eco_b-3`` (-101.7 ps at SS after route), whose
       correction passed three cells after A0's late slot allocation. The
       patch of b9e32ff joins each of A0's two late terms in the last gate
       before each changed flip-flop; routed on ``eco_a-5`` in the trial
       ``eco_b-5``, every endpoint that ECO B changes met setup and hold,
       and the level missed only on two A0 paths (-8.8 ps at SS, -0.2 ps
       at FF). On the present A0, ECO B's level ``eco_b-7`` (on ECO A's
       ``eco_a-8``) passes sign-off with setup +6.434 ps at SS and hold
       +1.874 ps at FF.
   * - E3
     - Synthesis is flat, so no victim or provider module survives as nets.
       Copying the whole fan-in cone of ECO B's changed registers from the
       resynthesized RTL takes about 650 cells, over the limit of 400.
     - medium
     - Each patch is built from register outputs and from the D nets of
       flip-flops whose function does not change, and only the new and
       changed cones are added. A trial count of each patch is made early.
     - The trial counts in the ECO run records, and the ``frozen`` figures
       ``cells_added`` and ``cells_moved`` of each ECO level: ECO A adds 388
       cells with its scan buffers and hold delay cells (``eco_a-4``; 379
       in ``eco_a-5``); ECO B's patch of b9e32ff has 378 cells.
   * - E4
     - Two lookups of X are in flight with overflow candidate T1 in way 1.
       The first retires with T2, which spills over T1. The second record is
       patched to candidate T2, retires with T2, and counts ECO A's counter up
       although its lookup's candidate T1 was wrong.
     - medium
     - ECO A adds one record bit, set by every spill while the record is in
       flight. A spill to the record's own set is the case above. Spills to
       other sets set it too, because a set compare in each checkpoint entry
       would take about 390 cells of the 400 that the netlist change may add.
       An update whose record has the bit set leaves the counter alone.
     - Directed case of ECO A's testbench (``test=directed``).
   * - E5
     - The ``frozen`` check compares the clock tree's sinks, so ECO A's new
       counter flip-flops on existing leaves fail it. A0's threshold-voltage
       step also swaps clock cells (seven in ``flow-15``), which a frozen tree
       forbids.
     - medium
     - Each ECO level lists exactly its new flip-flops under ``except`` with
       the reason, and its threshold-voltage step leaves clock cells alone.
     - The ``frozen`` check of each ECO level.
