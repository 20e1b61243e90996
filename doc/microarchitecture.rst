ITP microarchitecture
=====================

This page gives the module boundaries of the RTL and the signals between them,
so that you can find where each part of :doc:`specification` is built. The
types (``snapshot_t``, ``record_t``, ``patch_t`` and the table words) and the
hashes are in ``rtl/itp_pkg.sv``.

Every core-domain module takes ``clk`` and ``reset`` (active high,
synchronous, from ``u_core_reset_sync``). Signals named ``*_q`` come straight
from a flip-flop.

Instances
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_core_reset_sync``, ``u_reg_reset_sync``
     - ``itp_reset_sync``
     - two-flop reset synchronizers (``meta_q``, ``sync_q``)
   * - ``u_lookup``
     - ``itp_lookup``
     - L0 capture, L1 hashes and macro addresses, lookup metadata to L3
   * - ``u_history``
     - ``itp_history``
     - south-edge push and repair registers, history state
   * - ``u_main_table``
     - ``itp_main_table``
     - ``u_tag_way0`` to ``u_tag_way3`` and ``u_target_way0`` to
       ``u_target_way3`` (``itp_sram_1rw``, macro ``u_sram``), L2 capture
   * - ``u_selector_tables``
     - ``itp_selector_tables``
     - ``u_table0_bank0`` to ``u_table2_bank1`` (``itp_sram_1r1w``, macro
       ``u_regfile``), L2 capture
   * - ``u_overflow_table``
     - ``itp_overflow_table``
     - ``u_way0``, ``u_way1`` (``itp_sram_1rw``), L2 capture
   * - ``u_way_score0`` to ``u_way_score3``
     - ``itp_way_score``
     - L3 for one way: tag match, sums, signature matches, patched copies
   * - ``u_select``
     - ``itp_select``
     - L4: hit way, pick, overflow candidate, provider, confidence
   * - ``u_result``
     - ``itp_result``
     - L5 and L6: target, metadata, record write, output registers
   * - ``u_checkpoints``
     - ``itp_checkpoints``
     - checkpoint queue, snapshots, records and their patching
   * - ``u_region_table``
     - ``itp_region_table``
     - 64 region entries, L5 read port, search and write ports
   * - ``u_update``
     - ``itp_update``
     - update queue, U0 to U4, maintenance buffer, table writes, patch bus,
       both ready flip-flops
   * - ``u_reg_port``
     - ``itp_reg_port``
     - ``reg_clk`` side handshake, ``u_request_sync`` and
       ``u_acknowledge_sync``, core-side access strobe
   * - ``u_registers``
     - ``itp_registers``
     - ``CONTROL``, ``STATUS``, counts, ``CONFIG``, and the walk and flush
       sequencer

Signals between units
---------------------

Lookup (``u_lookup``):

* In: ``lookup_valid``, ``lookup_pc``, ``lookup_ready_q`` (from ``u_update``),
  ``alloc_index`` (from ``u_checkpoints``: the index that a lookup accepted in
  this cycle takes), ``history_state`` (``snapshot_t``, from ``u_history``).
* Out: ``lookup_accept`` (combinational, ``lookup_valid & lookup_ready_q``);
  in the L1 cycle ``l1_valid``, ``l1_index``, ``l1_snapshot``,
  ``l1_main_set``, ``l1_index0``, ``l1_index1``, ``l1_index2``,
  ``l1_ovf_set``; ``l2_valid`` (the L2 capture enable); in the L3 cycle
  ``l3_valid``, ``l3_index``, ``l3_main_set``, ``l3_main_tag``,
  ``l3_ovf_set``, ``l3_ovf_tag``, ``l3_signature``, ``l3_rows`` (the three
  selector rows).

History (``u_history``):

* In: the ``history_*`` ports, ``restore_snapshot`` and ``restore_ok`` (from
  ``u_checkpoints``, combinational from ``repair_index_q``), ``squash_index``
  (from ``u_checkpoints``: the first entry that a squash would free).
* Out: ``history_state``, ``repair_valid_q``, ``squash_q``,
  ``repair_index_q`` (for a squash, the captured ``squash_index``).

Tables (``u_main_table``, ``u_selector_tables``, ``u_overflow_table``):

* Read side: ``l1_valid`` and the L1 addresses; ``l2_valid`` loads the
  capture flip-flops; out ``l3_tag_word[0:3]`` (64 bits),
  ``l3_target_word[0:3]`` (128), ``l3_counter_row[0:2]`` (64),
  ``l3_ovf_word[0:1]`` (64).
* Write side, from ``u_update``, one port for each macro:
  ``tag_write[w]``, ``tag_write_set[w]``, ``tag_write_data[w]``;
  ``target_write[w]``, ``target_write_set[w]``, ``target_write_data[w]``;
  ``ovf_write[v]``, ``ovf_write_set[v]``, ``ovf_write_data[v]``;
  ``counter_write[k]``, ``counter_write_index[k]`` (8 bits, bit 7 the bank),
  ``counter_write_mask[k]``, ``counter_write_data[k]``.
* From ``u_registers``: ``walk_active`` and ``walk_index``. A walk write wins
  over every other access. ``u_update`` never writes a single-port macro in a
  cycle with ``l1_valid``.

Prediction (``u_way_score*``, ``u_select``, ``u_result``):

* In: the L3 signals from ``u_lookup`` and the tables, ``patch`` (``patch_t``
  from ``u_update``, valid in the cycle of the writes), ``enable`` (from
  ``u_registers``), ``region_read_value`` and ``region_read_valid`` (from
  ``u_region_table`` for ``region_read_pointer``).
* Out: ``region_read_pointer`` (L5), ``record_write``, ``record_write_index``,
  ``record_write_data`` (``record_t``, at the end of L5), the ``predict_*``
  ports.
* The L3 copies are formed from the capture flip-flops with ``patch_q``
  applied (from ``u_select``: the previous edge's word writes, and the counter
  write of either of the two edges before). Each ``u_way_score*`` applies only
  the writes to its own way (``patch_way``) and gives ``l4_entry_hit`` and
  ``l4_counters_valid``. Every record register loads through ``patch_record``
  with the current edge's ``patch``.

Checkpoints (``u_checkpoints``):

* In: ``lookup_accept``, ``l1_valid``, ``l1_index``, ``l1_snapshot``,
  ``repair_valid_q``, ``squash_q``, ``repair_index_q``, ``claim_valid`` and
  ``claim_index`` (an update accepted at the port and its
  ``update_meta[4:0]``), the record write from
  ``u_result``, ``patch``, ``walk_active`` and ``walk_first`` (the first walk
  cycle, at whose edge every ``record_valid`` clears; a record written during
  a walk is written not valid), and the free request and record read index
  from ``u_update``.
* Out: ``alloc_index``, ``live_count`` (at the start of the cycle),
  ``full_next`` (``CHECKPOINTS`` entries will be live at the start of the next
  cycle, after this edge's repair, free and allocation), ``restore_snapshot``,
  ``restore_ok``, ``squash_index``, and for ``checkpoint_read_index`` (from ``u_update``, in
  U0) the combinational ``checkpoint_read_record``,
  ``checkpoint_read_snapshot`` and ``checkpoint_read_live``. In U0
  ``u_update`` raises ``checkpoint_free`` with the same index, which frees
  the entries from the head through it when it is live.

Update (``u_update``):

* In: the ``update_*`` ports, ``lookup_accept``, ``l1_valid``, ``enable``,
  ``walk_active``, ``walk_first``, ``walk_pending`` and ``ready_block_next``
  (from ``u_registers``), the checkpoint read data and ``live_count``, the
  region table's search and state outputs.
* Out: ``lookup_ready_q``, ``update_ready_q``, the table write ports,
  ``patch``, the region table write port, ``update_idle``,
  ``hit_increment``, ``mispredict_increment``, ``queue_count``,
  ``buffer_count``.

Registers (``u_registers``) and register port (``u_reg_port``):

* ``u_reg_port`` gives ``access_valid`` (a one-cycle strobe in ``clk``),
  ``access_write``, ``access_addr`` and ``access_wdata``, and takes
  ``access_rdata`` in the same cycle. It raises no strobe while
  ``core_busy`` (reset, walk or pending flush) is high.
* ``u_registers`` gives ``enable``, ``walk_active``, ``walk_index``,
  ``walk_first``, ``walk_pending`` (a flush written and its walk not started),
  ``ready_block_next`` (1 when both ready outputs must be low in the next
  cycle for a reset, a walk or a flush) and ``core_busy``. It takes
  ``update_idle``, the counts' increments and the ``STATUS`` fields.
