ITP interface
=============

You connect the ITP to fetch on the north edge, to the branch unit and retire
on the south edge, and to the register bus and the scan controller on the west
edge. Every signal is active high except the two resets. All ports but the
register port are on ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1,176 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - core-domain reset, active low, asynchronous to ``clk``
   * - ``lookup_valid``
     - in
     - 1
     - north
     - a lookup is presented
   * - ``lookup_pc``
     - in
     - 47
     - north
     - fetch PC of the indirect branch
   * - ``lookup_ready``
     - out
     - 1
     - north
     - a lookup is accepted in this cycle if presented
   * - ``predict_valid``
     - out
     - 1
     - north
     - a prediction is presented, for one cycle
   * - ``predict_hit``
     - out
     - 1
     - north
     - the prediction has a target
   * - ``predict_target``
     - out
     - 47
     - north
     - predicted target, 0 without a hit
   * - ``predict_confidence``
     - out
     - 2
     - north
     - 0 (weak) to 3 (strong), 0 without a hit
   * - ``predict_meta``
     - out
     - 32
     - north
     - metadata that the core returns with the update
   * - ``history_push_valid``
     - in
     - 1
     - south
     - push one conditional outcome into the global history
   * - ``history_push_taken``
     - in
     - 1
     - south
     - the outcome
   * - ``history_push_path``
     - in
     - 2
     - south
     - two path bits of the branch
   * - ``history_repair_valid``
     - in
     - 1
     - south
     - restore the history from a checkpoint
   * - ``history_repair_checkpoint``
     - in
     - 5
     - south
     - the checkpoint, from ``predict_meta[4:0]``, or 31 for a squash
   * - ``update_valid``
     - in
     - 1
     - south
     - an update is presented
   * - ``update_pc``
     - in
     - 47
     - south
     - the branch's PC, as looked up
   * - ``update_target``
     - in
     - 47
     - south
     - the branch's actual target
   * - ``update_mispredict``
     - in
     - 1
     - south
     - the core took a wrong target for this branch
   * - ``update_meta``
     - in
     - 32
     - south
     - ``predict_meta`` of the branch's prediction, unchanged
   * - ``update_ready``
     - out
     - 1
     - south
     - an update is accepted in this cycle if presented
   * - ``reg_clk``
     - in
     - 1
     - west
     - register-port clock, 5,000 ps, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - west
     - register-port reset, active low, asynchronous to ``reg_clk``
   * - ``reg_req``
     - in
     - 1
     - west
     - register request (four-phase)
   * - ``reg_write``
     - in
     - 1
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - west
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - west
     - register acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - west
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable; hold at 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs

Every output is driven by a flip-flop, except ``lookup_ready``,
``update_ready`` and ``reg_ack``. Each of these is its flip-flop ANDed with
the inverse of the OR of the two stages of its reset synchronizer, so it is
low from the first edge of its clock that samples its reset low (see Resets).
No reset pin reaches an output through logic. In every cycle without
``predict_valid`` the other ``predict_*`` outputs are 0.

Lookup and prediction
---------------------

A lookup is accepted in a cycle in which ``lookup_valid`` and ``lookup_ready``
are both high. Fetch may hold ``lookup_valid`` high with a new PC in every
cycle. The prediction for a lookup accepted in cycle ``t`` is presented in
cycle ``t + 6``, and predictions come out in the order of their lookups. There
is no back-pressure on ``predict_*``.

``lookup_ready`` is high in a cycle unless one of these holds:

* ``rst_n`` was sampled low at the ``clk`` edge that began the cycle or at
  an earlier one, and the start-up walk that follows has not ended (see
  Resets), or a flush has been written and its walk has not ended;
* ``CHECKPOINTS`` checkpoints are live at the start of the cycle (see
  :doc:`specification`, Checkpoints);
* the cycle is U3 of an update that allocates (one cycle for each allocation
  write).

Fetch presents a lookup only for an indirect branch that it has found. Every
accepted lookup must end in exactly one update from retire, or be squashed by
a repair of an older checkpoint or by a squash. A prediction counts as
unresolved from its acceptance until its update is taken from the queue or it
is squashed, so the
ITP accepts one lookup a cycle while fewer than ``CHECKPOINTS`` predictions
are unresolved. With the planned ``CHECKPOINTS`` of 20 that is the 20 of the
requirements.

``predict_meta``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - checkpoint index
   * - 5
     - ``predicted_hit`` (equal to ``predict_hit``)
   * - 7:6
     - provider: 0 none, 1 main table, 2 overflow table
   * - 9:8
     - hit way of the main table
   * - 11:10
     - picked slot
   * - 12
     - overflow candidate's way
   * - 18:13
     - counter sum of the picked slot
   * - 20:19
     - overflow candidate's counter
   * - 30:21
     - lookup signature
   * - 31
     - a main way hit

Fields 5 to 31 are for the core's statistics. The update uses only bits 4:0.
A field without meaning in a prediction (the hit way of a main miss, say) is
0. The provider, way and slot are reported as found even when ``predict_hit``
is withheld for an invalid region entry or a disabled predictor.

History
-------

A push presented in cycle ``p`` is visible to a lookup accepted in cycle
``p + 1`` or later, and not to one accepted in cycle ``p``. A repair presented
in cycle ``r`` restores the history that a lookup accepted in ``r + 1`` sees,
and squashes every lookup accepted in cycle ``r`` or earlier whose checkpoint
is younger than the repaired one, so the history loop takes one cycle for a
push and one for a restore. A push in the same cycle as a repair is applied on
top of the restored state. The history unit has no ready: pushes and repairs
are taken in every cycle, even during a walk, and are ignored while the core
domain is in reset.

The branch unit repairs with the index from ``predict_meta[4:0]`` of the
mispredicted branch, and then pushes that branch's own outcome. Between a
lookup and a repair to its checkpoint at most 255 pushes may be made. After a
repair presented in cycle ``r``, fetch must present no lookup of the old path.

Squash
------

A mispredicted conditional branch or a trap can leave wrong-path lookups with
no older live checkpoint to repair. You free them with a squash, a repair whose
``history_repair_checkpoint`` is 31. A squash presented in cycle ``r`` acts at the
same edge as a repair, the one that ends cycle ``r + 1``. It frees every live
checkpoint that is not claimed, including those of lookups accepted in cycle
``r`` or earlier.

A checkpoint is claimed from the edge that ends the cycle in which an update
that names it is accepted while it is live, so an update accepted in cycle
``r + 1`` does not protect its checkpoint from a squash presented in cycle
``r``. Retire sends updates in program order, so the
claimed checkpoints are the oldest ones, and they stay live until their
updates free them.

The squash restores the history from the snapshot of the oldest checkpoint
that it frees. When it frees nothing, or when that checkpoint belongs to the
lookup accepted in cycle ``r``, the history is left as it is, because that
lookup's snapshot is the current state. A push in the same cycle is applied on
top, as for a repair.

The core must keep these rules for a squash presented in cycle ``r``:

* It presents no update in cycle ``r``, and no retired branch has an update
  that is still waiting to be presented.
* Every lookup older than the squashed ones has had its update accepted.
  Where an older lookup is still unresolved, the core repairs the youngest
  such lookup's checkpoint instead, because a squash would free it and its
  later update would name a free or reused checkpoint.
* It sends no update for a squashed lookup.
* Fetch presents no lookup of the old path after cycle ``r``.

Update
------

An update is accepted in a cycle in which ``update_valid`` and
``update_ready`` are both high. ``update_ready`` is high when the 8-entry
queue has room at the start of the cycle, unless a reset, a walk or a
written flush holds ``lookup_ready`` low (the first case under Lookup and
prediction). A queued update is taken by the update unit as described in
:doc:`specification`, Update. Retire sends updates in program order, each
from the cycle in which its prediction is presented.

Registers
---------

Registers are 32 bits at word addresses. An address that names no register,
including one that is not a multiple of 4, reads 0 and ignores writes. Bits
that no field names read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - read/write
     - 0x00000001
     - bit 0 ``enable``; bit 1 ``flush``: writing 1 starts a flush, and it
       reads 0
   * - 0x004
     - ``STATUS``
     - read only
     - 0
     - bits 4:0 live checkpoints, bits 11:8 queued updates, bits 14:12
       maintenance buffer entries
   * - 0x008
     - ``HIT_COUNT``
     - read, write clears
     - 0
     - updates taken whose checkpoint was live and whose prediction was a
       hit, wrapping at 2^32
   * - 0x00C
     - ``MISPREDICT_COUNT``
     - read, write clears
     - 0
     - updates taken with ``update_mispredict``, wrapping at 2^32
   * - 0x010
     - ``CONFIG``
     - read only
     - ``CHECKPOINTS``
     - bits 7:0 ``CHECKPOINTS``

With ``enable`` clear, predictions are presented as misses and updates only
free checkpoints and count. Lookups, pushes and repairs are handled as usual.
A write of a count register clears it, whatever the data; an update taken in
the same cycle is counted after the clear.

Register transfers
------------------

A transfer is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds all four until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid
while ``reg_ack`` is high. The requester then lowers ``reg_req``, and the ITP
lowers ``reg_ack`` in the next ``reg_clk`` cycle. The requester must not raise
``reg_req`` again until ``reg_ack`` is low. The register is read or written
in the core domain, at one ``clk`` edge, once the request has crossed; a
transfer takes about three ``reg_clk`` cycles and six ``clk`` cycles. The core
domain answers no request while it is in reset or in a walk: the request
waits, with ``reg_ack`` low, until the walk ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` falls
     - When ``rst_n`` is first sampled low at the ``clk`` edge ending cycle
       ``f``, ``lookup_ready`` and ``update_ready`` are low from cycle
       ``f + 1`` until the start-up walk ends. A lookup or update accepted at
       that edge is lost with the rest of the state in flight. The core domain
       enters reset at the edge ending cycle ``f + 2``, so ``predict_valid``
       can still be high in cycles ``f + 1`` and ``f + 2``, and is low from
       then on. Every table copy, checkpoint, queued update, maintenance
       entry, region entry, count and register of the core domain is lost,
       and ``CONTROL`` returns to 0x00000001.
   * - ``rst_n`` rises
     - Sampled high at the edge ending cycle ``r``, the walk runs in cycles
       ``r + 2`` to ``r + 257``, and both ready outputs are high from cycle
       ``r + 258``. A lookup and an update presented in that cycle are
       accepted. The core domain is in reset through cycle ``r + 1``, so a
       push presented in ``r + 1`` is ignored.
   * - ``rst_n`` alone
     - The register port keeps running. A request in progress, or made during
       the reset, waits for the core domain and completes after the walk. A
       write that was made but not yet acknowledged is made again after the
       walk.
   * - ``reg_rst_n`` falls
     - ``reg_ack`` is low from the first ``reg_clk`` edge that samples
       ``reg_rst_n`` low (R0) until the port is out of reset. The
       synchronized reset clears the port at R2, the second ``reg_clk`` edge
       after R0, so after a pulse sampled low at R0 alone ``reg_ack`` is low
       through R2. A transfer in progress, or one whose request is taken at
       R0, is abandoned. A write may or may not have been made, and it can
       land no later than the second ``clk`` edge after R2. The core side
       returns to idle when it sees the request drop.
   * - ``reg_rst_n`` rises
     - A request raised in the first ``reg_clk`` cycle after the reset is
       sampled high completes normally. Raise no request while ``reg_rst_n``
       is low or before its release has been sampled high.
   * - ``reg_rst_n`` alone
     - The core domain keeps running, with its registers unchanged.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - lookup and allocation write
     - The update unit keeps L1 free for the write: ``lookup_ready`` is low in
       the cycle before it.
   * - lookup and maintenance write
     - A maintenance write waits for a cycle with no lookup in L1. Under a
       lookup in every cycle it waits for an allocation bubble on another
       macro, and may be dropped when the buffer overflows (oldest first).
   * - lookup and counter write, same row
     - The lookup reads the counters as they were before the write.
   * - lookup reading a word that an update writes later
     - The lookup's record is patched with the write, at whatever stage it is.
   * - two updates of one entry
     - Each rewrites the words as patched by the other's writes and by pending
       maintenance data, so neither undoes the other's useful bits or slots.
       The second trains the counters that its lookup read as the first left
       them, so two lookups that read 3 give 5.
   * - two misses of one branch in flight
     - The first update allocates a way. The second finds that way through
       its record and writes its target into a slot of it, unless the target
       is already there, so no set holds one tag twice. Its counters were not
       read from that way, so it changes only the counters of a slot that it
       writes. A second spill of the same target is skipped.
   * - lookup reading a way that an update then reallocates
     - The record loses the entry, and its update treats the lookup as a
       miss.
   * - push and repair, same cycle
     - The push is applied on top of the restored state.
   * - repair and lookups in flight
     - Lookups accepted in the repair's cycle or earlier with younger
       checkpoints are squashed: their predictions are still presented, and
       their checkpoint indices are reused. The core sends no update for them.
   * - repair, update and lookup at one edge
     - Repair first, then the update's free, then the lookup's allocation.
   * - repair naming a free checkpoint
     - Ignored, for 24 to 30 as for a checkpoint that is not live. A push in
       the same cycle is applied to the current state.
   * - squash and updates
     - Checkpoints named by updates accepted in cycle ``r`` or earlier stay
       live, and those updates train as usual. An update accepted in cycle
       ``r + 1`` does not claim in time: it is judged after the squash, so a
       checkpoint that the squash freed counts as free for it.
   * - squash and lookups
     - Lookups accepted in cycle ``r`` or earlier without a claim are freed.
       Their predictions are still presented, and their indices are reused. A
       lookup accepted in cycle ``r + 1`` takes the first free index after the
       claimed checkpoints and sees the restored history. A squash that
       frees every checkpoint leaves the next lookup the oldest index that it
       freed. ``lookup_ready`` rises in cycle ``r + 2`` when the checkpoints
       were full.
   * - squash and push, same cycle
     - The push is applied on top of the restored state, or of the current
       state when nothing is restored.
   * - squash with nothing to free
     - Nothing is restored or freed.
   * - update naming a checkpoint other than the oldest
     - The checkpoints from the oldest through the named one are freed, and
       the update trains from the named one's record.
   * - update naming a free checkpoint
     - Counted, frees nothing and trains nothing.
   * - region read and region allocation
     - A lookup in L5 reads the region table as it stood at the start of the
       cycle.
   * - flush and traffic
     - Lookups already accepted are presented; their records and all live
       records are marked not valid. Queued and new updates after the walk
       free and count only.
   * - register write of ``CONTROL`` and an update
     - ``enable`` is read as it stands in the update's U0 cycle.
   * - register access and a reset
     - See Resets.
   * - two register writes
     - Each is made in the order of the transfers; a transfer is never
       overlapped by another.

Steppings
---------

The ports, their timing and the registers are the same in A0, in B0 and in
the intermediate level ``eco_a``. What differs is the target that some lookups
return and the way some updates train the tables. The rules are in
:doc:`specification`, Steppings.

.. list-table::
   :header-rows: 1

   * - seen at the ports
     - A0 (``itp``)
     - ``eco_a``
     - B0 (``eco_b``)
   * - main hit whose pick has a counter sum below 2, with an overflow hit
       whose counter is 2 or more
     - main target, confidence from the pick's score, provider 1
     - overflow target while the overflow preference counter is 0 or more,
       else as A0
     - as ``eco_a``
   * - any other lookup
     - as specified above
     - as A0
     - as A0
   * - after ``rst_n`` or a flush
     - as specified above
     - as A0 until an update counts the preference counter up to 0
     - as ``eco_a``
   * - misprediction that replaces a slot of a full entry
     - victim by counter sum alone
     - as A0
     - a slot with its useful bit set is never replaced; with all four slots
       useful, the target spills and the entry's useful bits clear

When the overflow target is used over a main hit, the prediction shows:

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``predict_hit``
     - 1 when the region entry that the overflow candidate's pointer names is
       valid and the predictor is enabled
   * - ``predict_target``
     - the overflow candidate's target
   * - ``predict_confidence``
     - the overflow candidate's counter, 2 or 3
   * - ``predict_meta[7:6]``
     - 2 (overflow table)
   * - ``predict_meta[31]``
     - 1, with the main hit's way, pick and pick sum in bits 9:8, 11:10 and
       18:13
   * - ``predict_meta[12]``, ``predict_meta[20:19]``
     - the overflow candidate's way and counter

As in A0, the provider, way and slot are reported even when ``predict_hit`` is
withheld. The core returns ``predict_meta`` unchanged, and the update still
uses only bits 4:0.

These cases add to Requests that meet in ``eco_a`` and B0:

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - update changing the preference counter and a lookup in L4, same cycle
     - The counter changes at the edge that ends the update's U2 cycle. The
       lookup in L4 in that cycle sees the old value, and a lookup accepted
       in the cycle before U0 or later sees the new one.
   * - a lookup in flight (from its L2 cycle to its update) and a spill by
       another update, to any overflow set
     - The record is marked as holding a replaced candidate, and its update
       leaves the preference counter alone. Two lookups of one branch, with
       the first's update spilling over the second's candidate, are one such
       case.
   * - flush and the preference counter
     - The counter is -1 from the edge that ends the first walk cycle.
       Lookups whose L4 comes before that edge read the old value.
   * - ``rst_n`` and the preference counter
     - The counter is -1 while the core domain is in reset.
   * - ``reg_rst_n`` alone and the preference counter
     - Unchanged.
   * - repair or squash and the preference counter
     - Unchanged.
   * - two predictions of one entry in flight under ECO B (B0 only)
     - The useful-bit clear of the first's spill patches the second's record
       when it is written, so the second sees the entry without useful bits.
       Until the clear is written, the second chooses its victim by the
       useful bits that it still sees.
