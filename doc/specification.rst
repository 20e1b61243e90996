ITP specification
=================

The indirect-branch target predictor (ITP) gives fetch a target for each
indirect branch that fetch has found, and learns from the outcomes that retire
sends back. There is one ITP in each core. It is one flat block, ``itp``, in
ASAP7, clocked at 850 MHz. Fetch sits to the north, the branch unit and retire
to the south.

This document gives the function, the pipeline, the memories, the clocks and
the floorplan. The ports, the registers and the rules for requests that meet
on one resource are in :doc:`interface`. The internal module boundaries are in
:doc:`microarchitecture`. The reference model ``model/itp.py`` follows this
document cycle by cycle where the ports make timing visible.

The region-compressed targets, the partial tags, the useful bits and the
folded histories follow "A 64-Kbytes ITTAGE indirect branch predictor"
(target locality and the region table, and the update of the useful bit). The
target buffer's organisation by sets and ways follows "Research and design of
the branch processing unit of the Longtium R microprocessor", section 3.3.

Overview
--------

A lookup carries a 47-bit fetch PC. The PC selects one set of the main table.
Each of the four ways of the set holds a partial tag and four target slots. A
slot that belongs to a way whose tag matches is scored by three 4-bit counters
from the selector tables, which are indexed by the PC hashed with 16, 64 and
256 bits of global history, plus a bonus when the slot's history signature
equals the lookup's. The best slot gives the target. When the main table
misses, a small overflow table, tagged by PC, can supply a target instead.

Targets are stored as a 6-bit pointer into a 64-entry region table, which holds
the upper 25 bits of the target, and a 22-bit offset. The predicted target is
``{region_table[pointer].region, offset}``.

Every accepted lookup takes a checkpoint. The checkpoint keeps the history
state that the lookup's hashes used, so that the branch unit can restore it on
a repair, and the prediction record, so that the update from retire can rewrite
table words and train counters without reading them again.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - PC and target
     - 47 bits; target = 25-bit region and 22-bit offset
   * - main table
     - 4 ways x 256 sets; each way a 64-bit tag word and a 128-bit target word
   * - selector tables
     - 3 tables x 256 rows x 64 bits (16 counters of 4 bits)
   * - overflow table
     - 2 ways x 256 sets of 64-bit words
   * - region table
     - 64 entries of valid, 25-bit region and useful bit (flip-flops)
   * - global history
     - 512-bit circular buffer, 9-bit pointer, 16 path bits
   * - checkpoints
     - ``CHECKPOINTS`` (parameter, 16 to 24), 16 after the first synthesis
   * - update queue
     - 8 entries
   * - maintenance buffer
     - 4 entries
   * - latency
     - 6 cycles from lookup to prediction

Table words
-----------

Bits not listed are written as 0 and ignored on read.

Main tag word (64 bits, one ``fakeram_256x64`` for each way):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``valid``
   * - 12:1
     - ``tag``
   * - 16:13
     - ``slot_valid[3:0]``
   * - 20:17
     - ``useful[3:0]``
   * - 30:21, 40:31, 50:41, 60:51
     - ``signature`` of slots 0, 1, 2 and 3 (10 bits each)

Main target word (128 bits, one ``fakeram_256x128`` for each way). Slot ``s``
occupies bits ``32s+31:32s``, with the region pointer in its bits 5:0 and the
offset in its bits 27:6.

Selector row (64 bits). The counter of way ``w`` and slot ``s`` is at bits
``16w+4s+3:16w+4s``. Counters are unsigned, 0 to 15.

Overflow word (64 bits, one ``fakeram_256x64`` for each way):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``valid``
   * - 16:1
     - ``tag``
   * - 22:17
     - ``region`` pointer
   * - 44:23
     - ``offset``
   * - 46:45
     - ``counter`` (0 to 3)

Global history
--------------

The history unit keeps a 512-bit circular buffer ``h``, a 9-bit pointer ``p``
that names the next bit to write, 16 path bits, and four folded histories. A
push with outcome ``b`` and path bits ``q`` (``history_push_taken`` and
``history_push_path``) does the following, all in one cycle:

* ``h[p] = b`` and ``p = p + 1`` (modulo 512)
* ``path = {path[13:0], q}``
* each fold of length ``L`` and width ``W`` becomes
  ``rotate_left(fold, 1) ^ b ^ (h[p - L] << (L mod W))``, where ``h[p - L]`` is
  read before the push (the bit that leaves the window)

.. list-table::
   :header-rows: 1

   * - fold
     - length ``L``
     - width ``W``
   * - ``fold16``
     - 16
     - 8
   * - ``fold64``
     - 64
     - 8
   * - ``fold256``
     - 256
     - 8
   * - ``fold_signature``
     - 32
     - 10

Each fold therefore equals the XOR, over ages ``i`` from 0 (the newest bit)
to ``L - 1``, of the history bit of age ``i`` placed at bit ``i mod W``. The
reference model checks the incremental form against this closed form.

Reset clears the buffer, the pointer, the path and the folds.

A snapshot is the pointer, the path and the four folds, 59 bits. A restore
loads a snapshot. The buffer itself is not restored. Pushes that were made
after the snapshot only wrote buffer positions at or after the snapshot's
pointer, and a restored fold only reads positions up to 256 behind it, so the
restored state is exact as long as fewer than 256 pushes are made between a
lookup and a repair to its checkpoint. The core must keep that bound.

Lookup hashes
-------------

The hashes use the PC ``pc`` of the lookup and the history state in the
lookup's L1 cycle. The same hashes are computed again by the update, from
``update_pc`` and from the checkpoint's snapshot.

.. code-block:: text

   main_set  = pc[9:2]  ^ pc[17:10] ^ pc[25:18]
   main_tag  = pc[13:2] ^ pc[25:14] ^ pc[37:26] ^ {3'b000, pc[46:38]}
   ovf_set   = pc[9:2]  ^ pc[33:26] ^ pc[41:34]
   ovf_tag   = pc[17:2] ^ pc[33:18] ^ {3'b000, pc[46:34]}
   signature = fold_signature ^ path[9:0]
   index0    = main_set ^ fold16
   index1    = main_set ^ fold64 ^ path[7:0]
   index2    = main_set ^ fold256 ^ path[15:8]

Selector table ``k`` is read at row ``index_k``. Bit 7 of the index picks the
bank (macro) and bits 6:0 the row within it.

Prediction
----------

For each way ``w`` of the set:

* ``way_hit[w]`` = ``valid`` and ``tag == main_tag`` and at least one
  ``slot_valid`` bit set.
* For each slot ``s``, ``sum[w][s]`` is the sum of the three counters of way
  ``w`` and slot ``s`` (0 to 45), and
  ``score[w][s] = sum[w][s] + (signature[s] == signature ? 8 : 0)``.

The hit way is the lowest ``w`` with ``way_hit[w]``. Its pick is the valid slot
with the highest score, the lower slot winning a tie.

For each overflow way ``v``, ``ovf_hit[v]`` = ``valid`` and
``tag == ovf_tag``. When both hit, the way with the higher counter is the
overflow candidate, way 0 winning a tie.

The provider is the main table when a way hits, else the overflow table when it
has a candidate, else none. The choice between the two is kept in its own small
block of logic (``itp_select``), because a later stepping may change it.

The prediction is made from the words and counters as the macros returned
them. Writes that land after the read patch only the record's entry state and
copies (see Table writes and patching), never a prediction in flight.

The target is the region of the provider's pointer joined with its offset. The
prediction is a hit when the provider is not none, the region entry that the
pointer names is valid, and the predictor is enabled (register ``CONTROL``).
The region entry and ``enable`` are read in the lookup's L5 cycle. The
metadata reports the provider, the way and the slot as found even when the hit
is withheld for an invalid region entry or a disabled predictor.
The confidence of a hit is:

.. list-table::
   :header-rows: 1

   * - provider
     - confidence
   * - main
     - 3 if the pick's score is 32 or more, 2 if 16 or more, 1 if 6 or more,
       else 0
   * - overflow
     - the candidate's counter

A prediction that is not a hit has target 0 and confidence 0. The metadata is
described in :doc:`interface`.

Pipeline
--------

A lookup accepted in cycle ``t`` (``lookup_valid`` and ``lookup_ready`` both
high) is answered in cycle ``t + 6``, with ``predict_valid`` high for exactly
that cycle. The limit is 7 cycles, and one is kept in reserve.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - L0
     - ``t``
     - ``lookup_pc`` and the checkpoint index captured at the north edge
   * - L1
     - ``t+1``
     - hashes from the PC and the current history; snapshot written to the
       checkpoint; addresses and enables at every macro
   * - L2
     - ``t+2``
     - macros read; 1,280 bits captured in flip-flops beside the macros
   * - L3
     - ``t+3``
     - tag matches, signature matches, counter sums, overflow matches; the
       record's table copies formed
   * - L4
     - ``t+4``
     - scores, best slot, provider, confidence
   * - L5
     - ``t+5``
     - region table read, target built, metadata formed, record written to
       the checkpoint
   * - L6
     - ``t+6``
     - output registers drive ``predict_*``

A lookup therefore occupies L1 in cycle ``t + 1``. A cycle in which no lookup
occupies L1 (no lookup was accepted in the cycle before) is free for writes to
the single-port macros.

Checkpoints
-----------

Checkpoints form a circular queue of ``CHECKPOINTS`` entries with a head (the
oldest live entry) and a count. An accepted lookup takes the entry after the
youngest at the edge that ends its acceptance cycle, so the count includes
lookups in L0 and L1. After reset the first lookup takes entry 0. Its index
goes out in ``predict_meta``. The snapshot is written at the end of L1 and the
record at the end of L5.

An entry is live from its allocation until it is freed:

* An update whose metadata names live entry ``k`` frees every live entry from
  the head through ``k``. Updates arrive in program order, so ``k`` is normally
  the head. An update that names a free entry frees nothing.
* A repair that names live entry ``c`` restores the history from ``c`` and frees
  every entry younger than ``c``. Entry ``c`` itself stays live. A repair that
  names a free entry (24 to 30, or an entry that is not live) is ignored:
  nothing is restored or freed, and a push in the same cycle is applied to the
  current state.
* A squash, a repair with index 31, frees every live entry that is not
  claimed. A squash that frees every entry leaves the next lookup the oldest
  index that it freed.

An entry is claimed from the edge that ends the cycle in which an update naming
it is accepted at the port while it is live, until it is freed. Retire sends
updates in program order, so the claimed entries are always the oldest ones.

A repair or a squash presented in cycle ``r`` acts at the edge that ends cycle
``r + 1``, and lookups accepted in cycle ``r`` or earlier are subject to it. A
squash restores the history from the snapshot of the oldest entry that it
frees. When it frees nothing, or when that entry belongs to the lookup accepted
in cycle ``r`` (whose snapshot is being written in cycle ``r + 1`` and equals the
current state), the history is left as it is. A push in the same cycle is
applied on top, as for a repair.

When a repair or squash, an update and a lookup act at one edge, the repair is
applied first, then the update's free (judged against the entries left by the
repair), then the lookup's allocation.

The prediction record
---------------------

The record of a checkpoint holds what the update needs. Its predicted fields
never change after L5. Its entry state follows the writes that land after the
lookup, and its table copies are kept equal to the words and counters as last
written to the tables (see below).

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - kind
   * - ``record_valid``
     - 1
     - cleared by a flush
   * - ``main_set``, ``ovf_set``
     - 8, 8
     - hashes, kept for patching
   * - ``main_tag``, ``ovf_tag``
     - 12, 16
     - hashes, kept for patching
   * - ``index0``, ``index1``, ``index2``
     - 8, 8, 8
     - selector rows, derived from the snapshot and ``main_set`` (not stored)
   * - ``main_hit``, ``hit_way``
     - 1, 2
     - predicted
   * - ``provider``, ``pick``
     - 2, 2
     - predicted
   * - ``predicted_hit``
     - 1
     - predicted
   * - ``ovf_hit``
     - 1
     - predicted
   * - ``entry_hit``, ``entry_way``
     - 1, 2
     - state: the way that holds the lookup's main tag
   * - ``counters_valid``
     - 1
     - state: ``counters`` belong to that entry
   * - ``ovf_found``, ``ovf_way``
     - 1, 1
     - state: the overflow candidate
   * - ``counters``
     - 48
     - copy: the 12 counters of the entry's way in the lookup's rows (table
       ``k``, slot ``s`` at bits ``16k+4s+3:16k+4s``)
   * - ``tag_word``
     - 61
     - copy of the entry's tag word
   * - ``target_word``
     - 112
     - copy of the entry's four slots
   * - ``way_valid``, ``way_useful``
     - 4, 4
     - copy: each way's ``valid`` bit, and whether any of its ``useful`` bits is
       set
   * - ``ovf_word``
     - 47
     - copy of the overflow candidate's word
   * - ``ovf_valid``, ``ovf_counter``
     - 2, 4
     - copy: each overflow way's ``valid`` bit and counter

At L5 the entry state is loaded from the lookup's own result: ``entry_hit`` and
``entry_way`` from the main hit and hit way, ``counters_valid`` with
``entry_hit``, and ``ovf_found`` and ``ovf_way`` from the overflow candidate,
each as changed by the writes that landed since the read. The copies are those
of the entry's way and of the candidate. With the 59-bit snapshot an entry
holds 401 bits, and a claim bit beside its live bit.

Table writes and patching
-------------------------

The update unit writes the single-port macros in two ways:

* An allocation write puts a new entry or slot in the main table, or spills a
  target into the overflow table. It takes one lookup cycle. The update unit
  decides it two cycles ahead and holds ``lookup_ready`` low for one cycle, so
  that no lookup occupies L1 in the cycle of the write.
* A maintenance write changes useful bits (a main tag word) or an overflow
  counter (an overflow word). It takes no lookup cycle. It waits in the
  maintenance buffer and is written in a cycle in which no lookup occupies L1.

Selector counters are written through the write port of the 1R1W macros and
take no lookup cycle. A read and a write of the same row at one edge read the
old row.

Every write patches all copies of what it writes at the edge of the write: the
records of live checkpoints, the record being carried through L3 to L5, and the
update unit's working copy. A copy that is loaded at the edge of a write is
loaded already patched. The words and counters captured in L2 miss the writes
of the edge of the read and of the edge after it, so L3 applies both. (The
single-port macros are never written at the edge of a read.)

A main tag word written to set ``s`` and way ``w`` patches every copy whose
``main_set`` is ``s``:

* ``way_valid`` and ``way_useful`` of way ``w`` are rewritten.
* A maintenance write reloads ``tag_word`` when ``entry_way`` is ``w`` with
  ``entry_hit`` set. It never changes a tag, so the entry state stays.
* An allocation write of a valid word whose tag equals the record's
  ``main_tag`` makes way ``w`` the entry: ``entry_hit`` is set, ``entry_way``
  becomes ``w``, and ``tag_word`` and ``target_word`` are loaded with the words
  written. ``counters_valid`` stays set only when the entry was already at way
  ``w`` with valid counters (a slot replacement in its own entry), and is
  cleared otherwise.
* An allocation write of any other word to the entry's way loses the entry:
  ``entry_hit`` and ``counters_valid`` are cleared.

An overflow word written to set ``s`` and way ``v`` patches every copy whose
``ovf_set`` is ``s``:

* ``ovf_valid`` and ``ovf_counter`` of way ``v`` are rewritten.
* A maintenance write reloads ``ovf_word`` when ``ovf_way`` is ``v`` with
  ``ovf_found`` set.
* A spill of a valid word whose tag equals the record's ``ovf_tag`` makes way
  ``v`` the candidate (``ovf_found`` set, ``ovf_way`` = ``v``, ``ovf_word``
  loaded), unless the candidate is found in the other way with a higher
  counter, way 0 winning a tie as at a lookup. That counter is taken after a
  maintenance write of the same edge.
* A spill of any other word to the candidate's way loses the candidate
  (``ovf_found`` cleared).

A counter write to table ``k``, row ``i`` and way ``w`` changes the counters
of the slots in its mask. In every copy whose ``index_k`` is ``i`` and whose
``entry_way`` is ``w``, the same slots of table ``k`` take the written values.

Maintenance buffer
------------------

The buffer holds up to 4 whole words, each with its macro, set and way, in age
order. Its rules, in order of priority at each edge:

#. In a cycle in which no lookup occupies L1, the oldest entry whose macro is
   not being written by an allocation in that cycle is written and leaves the
   buffer. At most one entry is written in a cycle.
#. An allocation write that the update unit decides removes any entry for the
   same word, because the allocated word already includes it.
#. A new entry for a word that is already in the buffer replaces that entry's
   data in place, keeping its age. Otherwise it is appended. When the buffer is
   full, its oldest entry is dropped first, and that write is lost. When one
   update adds two words, replacements are made first, then appends, the tag
   word before the overflow word. Each append into a full buffer drops the
   oldest entry, even one that this update has just replaced.

An update that rewrites a word takes the buffer's pending data for it, where
there is some, in place of its record's copy. Records are patched only when a
write is made, so a record never shows a dropped entry.

Update
------

The update queue takes an update at each edge of a cycle with ``update_valid``
and ``update_ready`` high. The update unit handles one update at a time:

.. list-table::
   :header-rows: 1

   * - step
     - cycle
     - work
   * - U0
     - ``u``
     - the queue's head is taken; its record is read; checkpoints freed and
       the counts of ``HIT_COUNT`` and ``MISPREDICT_COUNT`` advanced at the end
       of the cycle
   * - U1
     - ``u+1``
     - hashes, region search, slot match, training values, victim and spill
       decisions, new words
   * - U2
     - ``u+2``
     - counter writes, region table writes, maintenance entries, and the
       allocation decision; ``lookup_ready`` is low in ``u+3`` when allocating
   * - U3, U4
     - ``u+3``, ``u+4``
     - only when allocating: the write is at the macros in ``u+4``

U0 happens in a cycle in which the queue held an entry at its start, the
update unit is idle, and no walk is running or waiting. The next update can be
taken in the cycle after the last step.

Training is skipped when the record is not valid, when the checkpoint was
free, or when the predictor is disabled. The update then only frees and counts.
``enable`` is read as it stands in the update's U0 cycle.

Otherwise the update works as follows. ``target`` is ``update_target``,
``R`` is the region ``target[46:22]`` and ``O`` the offset ``target[21:0]``.

#. Region search: ``P`` is the lowest valid region entry whose region equals
   ``R``, if any.
#. Main state: the main entry is current when ``entry_hit`` is set and the
   ``tag_word`` copy is valid with ``tag == main_tag`` (the second always holds
   with the first). Its counters are current when the entry is current and
   ``counters_valid`` is set. The matching slot ``m`` is the lowest valid slot
   of a current entry whose pointer is ``P`` and whose offset is ``O`` (none if
   ``P`` does not exist).
#. Overflow state: the overflow candidate is current when ``ovf_found`` is set
   and the ``ovf_word`` copy is valid with ``tag == ovf_tag``. It is correct
   when its pointer is ``P`` and its offset ``O``.
#. Main pick right: ``provider`` is main, the counters are current,
   ``entry_way`` equals ``hit_way``, and ``m`` equals ``pick``.
#. Counters, each saturating:

   * slot ``m``, where it exists and the counters are current: each of its
     three counters up by 1
   * the pick, where ``provider`` is main, the counters are current,
     ``entry_way`` equals ``hit_way`` and ``m`` is not the pick: each of its
     counters down by 1
   * a slot written by this update: each of its counters set to 2

   Without current counters an update therefore changes only the counters of
   a slot that it writes.

#. Useful bits: on a main pick that is right while the overflow candidate is
   not current and correct, ``useful[pick]`` is set, and so is the useful bit
   of region entry ``P``.
#. Overflow counter: a current candidate goes up by 1 when correct, else down
   by 1, saturating at 0 and 3.
#. Allocation, only when ``update_mispredict`` is set and no slot matches:

   * With a current main entry, the victim is its lowest invalid slot, else
     the valid slot with the lowest counter sum, the lower slot winning a tie.
     Without valid counters every sum is taken as 0, so the victim is slot 0.
     When the victim is valid and its sum is 16 or more (the spill threshold),
     the target spills to the overflow table. Otherwise the victim slot is
     written: pointer, offset, ``slot_valid`` set, signature from the
     snapshot, ``useful`` cleared.
   * With no current main entry, a way is allocated: the lowest way whose
     ``way_valid`` is clear, else the lowest way with ``way_useful`` clear, else
     way ``main_tag[1:0]``. Its tag word becomes ``valid``, ``main_tag``,
     ``slot_valid = 0001``, ``signature[0]`` from the snapshot, and all else 0.
     Its target word holds the target in slot 0 and zeros elsewhere. Because
     the entry state follows allocations, a second miss of the same branch in
     flight finds this way and trains or replaces a slot in it, so a set never
     holds two ways with one tag.
   * A spill is skipped when the overflow candidate is current and correct, so
     a second spill of one target in flight is skipped too.
     Otherwise it writes overflow way: the lowest way whose ``ovf_valid`` is
     clear, else the way with the lower counter, way 0 winning a tie. The new
     word is ``valid``, ``ovf_tag``, pointer, offset and counter 1.

   Counter sums and overflow counters are taken as the update found them in
   U1, before its own counter changes. ``way_valid``, ``way_useful``,
   ``ovf_valid`` and ``ovf_counter`` are the record's copies. Pending buffer
   data replaces only the word that the update rewrites.

#. Region allocation: when an allocation needs ``R`` and ``P`` does not exist,
   entry ``P`` is allocated: the lowest invalid entry, else the lowest entry
   whose useful bit is clear. When every entry is valid and useful, every
   useful bit is cleared and the entry named by a 6-bit round-robin pointer is
   taken, and the pointer advances. The new entry is valid with region ``R``
   and useful clear.

A changed main tag word or overflow word that is not part of an allocation
becomes a maintenance entry. When an update allocates a way or a slot, the tag
word and the target word of that way are written together in one allocation
cycle. The decisions on the victim slot and the spill are kept in their own
small block of logic (``itp_update``), because a later stepping may change
them.

Start-up walk and flush
-----------------------

After the core reset ends, the core domain walks the 256 sets, one a cycle:
each main tag word and each overflow word of set ``i`` is written as 0, and row
``i`` of each selector table as 0. The target words are not written, because
``slot_valid`` covers them. The region table, the checkpoints, the queue and
the maintenance buffer are cleared by the reset itself. Both ready outputs are
low until the walk ends.

A flush, written through ``CONTROL``, does the same walk. Ready outputs are low
from the cycle after the register write. The walk starts in the first cycle
that is at least two cycles after the write and in which the update unit is
idle. At that edge every record is marked not valid, including those of
lookups still in the pipeline, the maintenance buffer is emptied, and the
region table and its round-robin pointer are cleared. Checkpoints and queued updates stay. Queued updates are taken
after the walk and only free and count.

Steppings
---------

The ITP is delivered in two steppings. A0 is the design that the sections
above describe. B0 adds two changes, ECO A and ECO B, which came from trace
studies of customer workloads after the netlist was frozen. The level
``eco_a`` holds ECO A alone. It is built and signed off on the way from A0 to
B0 and is not delivered.

.. list-table::
   :header-rows: 1

   * - level
     - stepping
     - changes
   * - ``itp``
     - A0
     - none
   * - ``eco_a``
     - none (intermediate level)
     - ECO A
   * - ``eco_b``
     - B0
     - ECO A and ECO B

Everything above holds for every level, except where this section says
otherwise.

Overflow preference counter (ECO A)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO A adds one 4-bit two's-complement saturating counter for the whole block,
the overflow preference counter, with a range of -8 to +7. It counts up when
the overflow candidate was right and the main pick wrong, and down for the
reverse. While it is 0 or more, a trained overflow hit is preferred to a weak
main pick. No register reads it.

.. list-table::
   :header-rows: 1

   * - event
     - counter
   * - core reset (``rst_n``)
     - -1 (``4'b1111``) while the core domain is in reset
   * - flush through ``CONTROL``
     - -1 at the edge that ends the first walk cycle, the edge at which every
       record is marked not valid
   * - register-port reset (``reg_rst_n``) alone
     - unchanged
   * - repair or squash
     - unchanged
   * - ``enable`` clear
     - unchanged, because no update trains

The value -1 has the sign bit set, so after a reset or a flush the block
selects exactly as A0 does until an update counts the counter up to 0.

Select
^^^^^^

In L4 the overflow candidate is used in place of the main pick when all of
these hold:

* a main way hits;
* the counter's sign bit is clear (0 to +7);
* the pick's counter sum is below 2 (the sum of its three selector counters,
  without the signature term);
* the overflow table hits and the candidate's counter is 2 or more.

The prediction is then made exactly as for an overflow provider. The target is
the candidate's pointer and offset, the hit is judged on the region entry that
the candidate's pointer names, and the confidence is the candidate's counter
(2 or 3). In every other case the choice is A0's. As in A0, the prediction
uses the words and counters as the macros returned them.

The counter is read in the lookup's L4 cycle (``t + 4`` for a lookup accepted
in cycle ``t``), as it stands at the start of that cycle.

In ``predict_meta`` such a prediction has provider 2 (overflow table) with the
main-hit bit set, and the hit way, pick and pick sum of the main hit (see
:doc:`interface`, Steppings). The record keeps ``provider`` as A0 would have
chosen it, which is main. Every rule of the update that names a main provider
therefore treats an overflow pick over a main hit as a main prediction: the
pick is trained down when it was wrong, the matching slot is trained up, and
the pick's useful bit is set when the pick was right and the candidate was not
current and correct.

Training
^^^^^^^^

The update decides the change in U1, alongside the steps of Update. It
changes the counter only when all of these hold:

* training is not skipped (the record is valid, the checkpoint was live and
  the predictor is enabled);
* the lookup had a main hit (``main_hit``) and the pick is current: the
  counters are current and ``entry_way`` equals ``hit_way``;
* the overflow candidate is current (step 3 of Update);
* the record's ``ovf_replaced`` bit is clear.

The pick is right when it is the matching slot ``m``, and the candidate is
right when it is correct. Then:

.. list-table::
   :header-rows: 1

   * - pick
     - candidate
     - counter
   * - wrong
     - right
     - up by 1, saturating at +7
   * - right
     - wrong
     - down by 1, saturating at -8
   * - right
     - right
     - unchanged
   * - wrong
     - wrong
     - unchanged

The provider does not matter here: the rule is the same whichever target was
presented. The counter changes at the edge that ends U2 (cycle ``u + 2``),
which is the edge of the update's selector counter writes. A lookup whose L4
cycle is ``u + 2`` or earlier sees the old value, and one whose L4 cycle is
``u + 3`` or later sees the new one.

Replaced candidate
^^^^^^^^^^^^^^^^^^

A record's overflow copy follows spills of later updates to its overflow set
(see Table writes and patching), so by the time of its own update the
candidate can be a word that the lookup never saw. For example, two lookups of
one branch find candidate ``T1`` in way 1. The first retires with target
``T2``, which spills over ``T1``. The second record now holds ``T2`` as its
candidate, and an update with target ``T2`` would find it correct.

ECO A therefore adds the record bit ``ovf_replaced`` to the entry state. It is
clear when the record is formed in L3 and is set by every spill (an allocation
write of an overflow word), whatever its set and way. This includes spills
that land while the lookup is in L2 to L5. Maintenance writes, which only
change a counter, leave the bit alone. The bit is never cleared while the
checkpoint holds the record. An update whose record has the bit set leaves the
counter alone, and every other part of its training is as in A0. With the bit
a checkpoint entry holds 402 bits.

The bit does not compare the spill's set with the record's ``ovf_set``. That
compare would be needed in every checkpoint entry and in the select stage,
about 390 cells, which does not fit in the 400 cells of the netlist change.
Updates whose lookups overlap a spill to another set therefore leave the
counter alone too.

Victim and spill (ECO B)
~~~~~~~~~~~~~~~~~~~~~~~~

ECO B replaces the victim rule of step 8 of Update for a current main entry.
A slot whose useful bit is set is never the victim:

* When a slot is invalid, the victim is the lowest invalid slot, as in A0.
* When all four slots are valid, the victim is the slot with the lowest
  counter sum among the slots whose useful bit is clear, the lower slot
  winning a tie. Sums are taken as in A0, so without valid counters every sum
  is 0 and the victim is the lowest slot whose useful bit is clear.
* The target spills to the overflow table when all four slots are valid and
  either all four useful bits are set or the victim's sum is 16 or more (the
  A0 rule, applied to the weakest slot whose useful bit is clear).

A spill chooses the overflow way and builds the word by A0's rules, and it is
skipped as in A0 when the overflow candidate is current and correct. The
useful bits are those of the tag word that the update uses, which is the
record's copy or the maintenance buffer's pending data for it.

When a spill is made because all four slots are valid and useful, the update
also rewrites the entry's tag word with its four useful bits cleared. This
write is a maintenance entry, added in U2 like a useful-bit set, so it can be
dropped by a full buffer under the A0 rule. It patches copies when it is
written, as every maintenance write of a tag word does: ``way_useful`` of that
way clears in every record of the set, and a record whose entry is that way
reloads ``tag_word`` with the useful bits clear. A second prediction of the
same entry in flight therefore sees the clear before its own update. A spill
that is skipped writes nothing, so the useful bits stay set.

Placement of the changes
~~~~~~~~~~~~~~~~~~~~~~~~

Each change is made to A0's routed database by a netlist patch
(``eco/eco_a/patch.v``, ``eco/eco_b/patch.v``). Because synthesis is flat,
each patch takes its inputs from register outputs and from the D nets of
flip-flops whose function does not change, and drives only the D pins of the
registers that change. A new flip-flop is clocked from the nearest leaf net
of the clock-gate group named in the patch, and is stitched into the
shortest scan chain, between two flip-flops of its own group where possible.

.. list-table::
   :header-rows: 1

   * - change
     - stage and module
     - registers changed (D pin)
     - registers added, and their clock-gate group
     - patch cells
   * - ECO A
     - L4 and L5 in ``u_select``, the prediction in ``u_result``, U2 in
       ``u_update``, each live checkpoint entry
     - ``u_select.l5_pointer``, ``l5_offset``, ``l5_confidence`` (30 bits,
       a 2:1 select on the overflow pick), ``u_result.predict_meta[7:6]``
     - 25: ``u_update.preference_q[3:0]`` and ``work_record_q[366]``
       (groups of ``u1_q`` and ``work_live_q``);
       ``u_select.l4_ovf_replaced``, ``l5_overflow_pick``,
       ``l5_record[366]`` (groups of ``l4_index`` and ``l5_index``);
       ``u_result.predict_meta[31]`` (group of ``predict_valid``); one
       ``ovf_replaced_q`` in each of the 16 checkpoint entries (the entry's
       own gate)
     - 346, one of them a hold buffer on an A0 checkpoint pin
       (run ``eco_a-4``)
   * - ECO B
     - U1 in ``u_update`` and its maintenance buffer
     - ``stage_slot_alloc_q``, ``stage_spill_alloc_q``,
       ``stage_tag_changed_q``, ``stage_ovf_changed_q``,
       ``stage_region_alloc_q``, ``stage_written_slot_q[1:0]``, and bits
       20 to 17 of each of the buffer's four entries (23 bits)
     - none
     - 378

The pick sum is formed late in L4 (its D nets arrive about 1,470 ps after
the launching edge at SS), so ECO A does not test it. Each slot's sum is tested
against 2 from the L4 sum registers, the hit way's four results are gated
with the other three conditions early in the cycle, and the record's two pick
bits then choose among them. The select and its complement drive one AO22 cell
per bit, through a buffer for each of the offset, pointer and confidence
groups, and the overflow target is taken from A0's own inverters on the L4
registers' QN outputs where the netlist has them (24 of the 28 bits). This
part of the patch is mapped by hand, so that the later pick bit passes one
gate to the select.

Note that ``predict_meta[31]`` is a new flip-flop in ECO A because synthesis
merged A0's ``main_hit`` bit with provider bit 0, which are equal in A0 and
differ once an overflow pick clears the provider bit. ECO B copies the
maintenance buffer's choice of the entry that takes the tag word (about 150
cells), since no register output or D net carries it. The counts are
those of the synthesized patches, before hold delay cells, and must stay
within 400 cells added or moved by each change.

ECO A's training terms are formed at U2, not U1. ``stage_ovf_word_q`` holds
the candidate as U1 saw it (only its counter changes), and the working
registers and the spill word on the write bus (the update's overflow tag,
target offset and region pointer) hold from U1 through U4, so one XOR per
bit on the stage register's QN net and the write bus net, which already
reaches A0's own compare beside it, gives the same terms at U2 without a
load on A0's late U1 nets. The region pointer of the spill word equals the
region index after a region hit, which the target test needs anyway. In run
``eco_a-2`` the terms were formed at U1 from the D nets of
``stage_ovf_word_q`` and the working target, and four U1 endpoints missed
setup by up to 80.3 ps at SS.

ECO B's changed registers include A0's worst setup endpoints
(``stage_tag_changed_q``, ``stage_ovf_changed_q``), and all of A0's
allocation decisions wait for two late terms of U1: ``_046465_``, which
ends the target compare, and ``_046488_``, the overflow candidate's target
test. A correction after A0's own decision adds a gate to those paths, so
the patch does not read A0's decisions. It forms every early term first
(the allocation's other inputs, the useful-bit rule, the spill and room
tests) and joins each late term in the last gate before each changed
flip-flop, so that each late term passes as many gates as it does in A0:
``_046465_`` through one buffer to an AND, AO32 or AO332 gate, and
``_046488_`` with the candidate compare ``_032133_`` through one NAND2.
The sums that it needs are formed from register outputs, and the six
pairwise compares of the slot sums and each slot's test against the spill
threshold are made from the registers first. The entry's useful bits
arrive late in U1, because the maintenance buffer patches the tag word;
they then choose the victim through three gates, and the spill needs every
slot to be useful or at the threshold. Every A0 net that the patch reads on
a late path takes one buffer or inverter, which the edit places beside the
net's driver, and each gate that drives a changed D pin sits at its
flip-flop (the ``flops`` and ``taps`` rules of the edit, chosen for ECO B
in ``make/eco.mk``). A0's nets are bound by name with the patch's ``net``
port kind; sign-off's ``equiv`` and ``rtl`` checks prove these bindings
with the rest of the patch.

Where the two changes meet
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - one update trains the counter and allocates
     - Both happen. Note that a spill never comes with a change of the
       counter. A count down needs the pick to match the target, so nothing is
       allocated, and a count up needs a correct candidate, which skips the
       spill. A count up can come with a slot allocation.
   * - a spill under ECO B and the records in flight
     - ``ovf_replaced`` is set in those records as for any spill, and their
       updates leave the counter alone.
   * - a counter change and a lookup in L4 in the same cycle
     - The lookup sees the old value.
   * - a flush
     - Updates that are already past U0 finish and may train before the walk
       starts. The counter is -1 from the edge that ends the first walk
       cycle, and updates of records that the walk marked not valid do not
       train it. Lookups in L4 before that edge read the old value.
   * - a core reset
     - The counter is -1 from the first edge of the reset. Predictions still
       presented after ``rst_n`` falls used the value of their L4 cycle.
   * - a register-port reset alone
     - The counter keeps its value.
   * - a repair or a squash
     - The counter keeps its value. Squashed lookups send no update, so they
       do not train it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 1,176 ps (850.3 MHz)
     - the core domain: everything but the register port's request side
   * - ``reg_clk``
     - 5,000 ps, asynchronous to ``clk``
     - the register port's request and acknowledge side
   * - both, mode ``shift``
     - 10,000 ps
     - scan shift, timed as one clock

Each reset input passes a two-flop synchronizer in its own domain and acts
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. The
first stage samples the pin, and the second resets the domain one edge later.
``lookup_ready``, ``update_ready`` and ``reg_ack`` are their flip-flops ANDed
with the inverse of the OR of the two stages (``reset_seen`` in the core
domain, ``reg_reset_seen`` in the register port). A lookup or an update is
taken exactly when its valid and the ready output are high at a ``clk`` edge,
and the register port takes no new request while ``reg_reset_seen`` is high.
Each output is therefore low from the first edge of its own clock that samples
its reset low, until the start-up walk ends (core) or the port is out of reset
(register port). A transfer accepted at the edge that first samples a reset
low is lost with the rest of the state in flight. No reset pin reaches an
output through logic, because each pin drives only the first stage of its
synchronizer.

The register port crosses between the domains with a four-phase handshake:
the request level is synchronized into ``clk`` and the acknowledge level back
into ``reg_clk``. The address, write data and read data are held steady while
the level that guards them is high, so they cross without synchronizers and
carry a bound of one core period.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop, in 8 chains of nearly equal length
stitched by location after placement. ``scan_en`` selects shift. The register
port's flip-flops sit at the end of one chain behind a lockup latch. The scan
ports are in the RTL, with ``scan_out`` tied low, and the flow rewires them.

Clock gates (``ICGx1``) gate the history buffer words, the checkpoint entries,
the region entries, the queue entries and the wide stage registers. Their test
enable is ``scan_en``.

Timing budget
-------------

The L1 path runs from the L0 flip-flops through the hashes to the macro pins.
The macro clock pins are clocked about 50 ps ahead of the flip-flops that
launch into them, so that their 50 ps hold requirement is met without delay
cells (see :doc:`design_review`, R1). The L1 budget is then 1,176 ps less
35 ps of uncertainty, about 55 ps of derated macro setup and the 50 ps offset,
about 1,030 ps for the hash and the wire.

The port budgets count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget outside the block
     - left inside
   * - ``lookup_valid``, ``lookup_pc``
     - north
     - 420 ps input
     - 721 ps to the L0 flip-flops
   * - ``predict_*``, ``lookup_ready``
     - north
     - 590 ps output
     - 551 ps from the output flip-flops
   * - ``history_*``
     - south
     - 470 ps input
     - 671 ps
   * - ``update_*``
     - south
     - 530 ps input, 590 ps output
     - 611 ps, 551 ps
   * - ``reg_*`` other than ``reg_rst_n``
     - west
     - 2.0 ns of ``reg_clk``
     - 2,965 ps
   * - ``rst_n``, ``reg_rst_n``
     - south, west
     - none, asynchronous
     - 1,176 ps for both, to the first synchronizer stage, without a hold
       check

Every port is a single flip-flop away from the pins: inputs are captured and
outputs are driven by flip-flops beside the pins. ``lookup_ready``,
``update_ready`` and ``reg_ack`` pass one AND gate after their flip-flop,
whose other input is the inverted OR of their reset synchronizer's two stages,
so their output budgets are met from flip-flops through that gate.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is high, sized so that the
synthesized cells and the macros fill 48% of the core. The macros are in two
fields on either side of a logic spine. The west field holds, from west to
east, way 0 (tag macro above the target macro), selector table 0, the
overflow column and way 1. The overflow column is centred on the keep-out
for the process monitor and thermal sensor, an 18 by 18 um square centred
60 um from the die's west edge at mid-height, with one overflow macro north
of it and one south, so that the overflow logic draws from both. The east
field holds way 2, selector tables 1 and 2, and way 3. Every macro's pins face
the spine (``MY`` in the west field, ``R0`` in the east), and each macro has a
2 um halo. The spine holds the hashes and the result stage near the north
pins, the select stage and the region table in the middle, and the history
unit, the checkpoints and the update unit near the south pins. The register
port and the scan ports are in a strip along the west edge.

The keep-out holds no cell, no macro and no wire on M1 to M4. Signals route
on M1 to M7. M8 and M9 carry only power. The power grid has M1 and M2 rails
and straps on M5 to M9, fed from the parent's grid at the M9 straps. Of the
2% static drop allowed on each rail from the parent's bumps, the block's grid
is held to 1.25% from its M9 feed points and the parent's grid to 0.75%. The
drop is computed with each 256x64 macro taken at 3 mW, each 256x128 at 5 mW
and each 1R1W macro at 4 mW.

The outline is derived from the synthesis of the frozen RTL at 16
checkpoints, which gave 76,831 cells and 10,419 um2 of standard cells. With
every flip-flop swapped for its scan twin the cells take 11,736 um2, and the
16 macros take 11,517 um2 (6 x 702, 4 x 1,404 and 6 x 281 um2). At 48% the
core must hold 48,442 um2. With a 2.16 um margin between die and core and the
die height rounded up to whole steps of five rows (1.35 um), the die is 285.12
by 178.20 um and the core 280.80 by 173.88 um (48,825 um2). The keep-out then
spans 51.0 to 69.0 um in x and 80.1 to 98.1 um in y. The first synthesis, of
the trial RTL, gave 67,119 cells and a die of 276.48 by 172.80 um. The run
records in ``runs/`` give the figures of each placement.

Size
~~~~

The planned size is 78,587 cells at 16 checkpoints, the count of the frozen
RTL's flat synthesis with ``AO221`` left out (runs ``flow-8`` and ``flow-14``,
the same netlist), against the first estimate of about 47,000. The
checkpoints take about half of it. A flat synthesis at 20 checkpoints gives
88,864 cells, so each checkpoint costs 2,569 cells:

.. list-table::
   :header-rows: 1

   * - part of one checkpoint
     - cells
   * - record and snapshot flip-flops (288 patched state bits, 59 snapshot
       bits, 51 fixed prediction bits and 4 more)
     - 402
   * - clock gates (state, snapshot, prediction)
     - 3
   * - patching of the state bits by table and counter writes, and the
       entry's share of the read and restore multiplexers
     - 2,164
   * - total
     - 2,569

The patching logic is most of the 2,164 gates. Each of the 288 state bits
takes the allocation, maintenance and counter writes that match its entry's
set and way, and a read multiplexer costs about one gate for each bit and
entry, so about 450 of them are the read share and the rest the patching.
That split is an estimate from the structure. The other figures are counts.

The rest of the block is 78,587 - 16 x 2,569 = 37,479 cells, the 16 macros
included. A synthesis that keeps the module boundaries gives each unit's
share of it. Its units hold 45,215 cells in all, because flat synthesis
optimizes across the boundaries, so the counts below give proportions:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, hierarchy kept
   * - four way-score units
     - 9,412
   * - region table
     - 8,444
   * - select
     - 7,342
   * - update unit
     - 5,055
   * - maintenance buffer
     - 3,751
   * - top level (lookup, result, registers, register port, glue)
     - 3,345
   * - history unit
     - 2,912
   * - update queue
     - 2,908
   * - main table (capture and write logic)
     - 2,030
   * - macros
     - 16

The first estimate counted about 900 cells for a checkpoint, a record without
its patching. The record is patched by every later write so that the update
can rewrite table words without reading them again, so the size follows from
the function, and the die was sized from the synthesized count.

Each macro column is the height of its tallest stack: a way (a 42 um tag
macro above an 84 um target macro, with 2 um halos) is about 134 um tall, which
leaves about 19 um above and below it for the north and south pin channels.
