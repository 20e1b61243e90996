// ITP reference model

package itp_model_pkg;

  import itp_pkg::*;

  // Figures of the specification, typed here rather than taken from the RTL package
  localparam int MATCH_BONUS = 8;
  localparam int SPILL_SUM = 16;
  localparam int WRITTEN_COUNTER = 2;
  localparam int BUFFER_ENTRIES = 4;
  localparam int QUEUE_ENTRIES = 8;
  localparam int SETS = 256;

  typedef struct packed {
    logic rst_n;
    logic lookup_valid;
    logic [46:0] lookup_pc;
    logic push_valid;
    logic push_taken;
    logic [1:0] push_path;
    logic repair_valid;
    logic [4:0] repair_checkpoint;
    logic update_valid;
    logic [46:0] update_pc;
    logic [46:0] update_target;
    logic update_mispredict;
    logic [31:0] update_meta;
  } port_inputs_t;

  typedef struct packed {
    logic valid;
    logic hit;
    logic [46:0] target;
    logic [1:0] confidence;
    logic [31:0] meta;
  } prediction_t;

  // Entry state and counter copy that writes patch after the lookup
  typedef struct {
    logic [7:0] main_set;
    logic [11:0] main_tag;
    logic [7:0] ovf_set;
    logic [15:0] ovf_tag;
    logic [7:0] index [3];
    bit entry_hit;
    int entry_way;
    bit counters_valid;
    logic [47:0] counters;
    bit ovf_found;
    int ovf_way;
  } copy_t;

  typedef struct {
    bit valid;
    bit flushed;
    logic [46:0] pc;
    int checkpoint;
    snapshot_t snapshot;
    logic [7:0] main_set;
    logic [11:0] main_tag;
    logic [7:0] ovf_set;
    logic [15:0] ovf_tag;
    logic [9:0] signature;
    logic [63:0] counter_row [3];
    logic [63:0] counter_copy [3];
    copy_t copy;
    bit main_hit;
    int hit_way;
    int pick;
    int pick_sum;
    int pick_score;
    bit ovf_hit;
    int ovf_way;
    int ovf_counter;
    int provider;
    logic [5:0] pointer;
    logic [21:0] offset;
  } lookup_t;

  typedef struct {
    bit record_valid;
    bit main_hit;
    int hit_way;
    int provider;
    int pick;
    bit predicted_hit;
    bit ovf_hit;
    int ovf_way;
    copy_t copy;
    snapshot_t snapshot;
  } checkpoint_t;

  typedef struct {
    logic [46:0] pc;
    logic [46:0] target;
    bit mispredict;
    logic [31:0] meta;
  } update_t;

  // Macro numbers 0 to 3 are the main tag ways, 4 and 5 the overflow ways
  typedef struct {
    int macro;
    int set;
    logic [60:0] data;
  } maintenance_t;

  class itp_model;

    int checkpoints = 20;

    // Tables
    tag_copy_t tag_table [4][256];
    slot_copy_t target_table [4][256][4];
    ovf_copy_t ovf_table [2][256];
    logic [63:0] counter_table [3][256];
    bit region_valid [64];
    logic [24:0] region_value [64];
    bit region_useful [64];
    int round_robin;

    // History
    bit history [512];
    snapshot_t state;
    bit push_q;
    bit push_taken_q;
    logic [1:0] push_path_q;
    bit repair_q;
    int repair_index_q;

    // Checkpoints
    int head;
    int live;
    checkpoint_t entry [24];
    bit claimed [24];

    // Lookup pipeline, stage n holds the lookup in Ln during this cycle
    lookup_t stage [7];
    prediction_t out;

    // Update queue and unit
    update_t queue [$];
    int update_step;
    update_t work;
    checkpoint_t work_record;
    bit train;
    logic [7:0] work_index [3];
    logic [63:0] counter_data [3];
    logic [63:0] counter_mask [3];
    bit counter_write;
    bit region_write;
    int region_pointer;
    logic [24:0] region_new;
    bit region_clear_all;
    bit region_set_useful;
    int useful_pointer;
    bit main_alloc;
    int alloc_way;
    int alloc_set;
    tag_copy_t alloc_tag;
    slot_copy_t alloc_target [4];
    bit ovf_alloc;
    int spill_way;
    int spill_set;
    ovf_copy_t spill_word;
    bit tag_maintenance;
    int maintenance_way;
    int maintenance_set;
    tag_copy_t maintenance_tag;
    bit ovf_maintenance;
    int maintenance_ovf_way;
    int maintenance_ovf_set;
    ovf_copy_t maintenance_ovf;
    maintenance_t buffer [$];
    int dropped;
    int merged;

    // Registers, walks and readiness
    bit enable;
    logic [31:0] hit_count;
    logic [31:0] mispredict_count;
    bit reset_meta;
    bit reset_sync;
    bit reset_acted;
    bit walk_active;
    int walk_index;
    bit flush_pending;
    bit lookup_ready_q;
    bit update_ready_q;
    bit allocation_bubble;
    int last_allocated;
    longint cycle;

    // Events seen, for the bench's own directed checks
    int allocation_writes;
    int round_robin_takes;
    int spare_takes;
    int spills;
    int squashes;
    int squash_frees;
    int relocations;
    int counter_patches;
    int blind_victims;

    function new();
      for (int w = 0; w < 4; w++) begin
        for (int s = 0; s < 256; s++) begin
          tag_table[w][s] = {$urandom, $urandom};
          for (int k = 0; k < 4; k++) begin
            target_table[w][s][k] = {$urandom, $urandom};
          end
        end
      end
      for (int v = 0; v < 2; v++) begin
        for (int s = 0; s < 256; s++) begin
          ovf_table[v][s] = {$urandom, $urandom};
        end
      end
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < 256; s++) begin
          counter_table[k][s] = {$urandom, $urandom};
        end
      end
      // Start the synchronizer out of reset, so that outputs are judged only after rst_n has passed it
      reset_meta = 1;
      reset_sync = 1;
      reset_acted = 0;
      cycle = 0;
      allocation_writes = 0;
      round_robin_takes = 0;
      spare_takes = 0;
      spills = 0;
      squashes = 0;
      squash_frees = 0;
      relocations = 0;
      counter_patches = 0;
      blind_victims = 0;
      dropped = 0;
      merged = 0;
      last_allocated = 0;
      work = '{default: 0};
      work_record = '{default: 0};
      clear_core();
    endfunction

    // Clear everything that the core reset clears
    function void clear_core();
      for (int i = 0; i < 64; i++) begin
        region_valid[i] = 0;
        region_value[i] = '0;
        region_useful[i] = 0;
      end
      round_robin = 0;
      for (int i = 0; i < 512; i++) history[i] = 0;
      state = '0;
      push_q = 0;
      push_taken_q = 0;
      push_path_q = '0;
      repair_q = 0;
      repair_index_q = 0;
      head = 0;
      live = 0;
      for (int i = 0; i < 24; i++) begin
        entry[i] = '{default: 0};
        claimed[i] = 0;
      end
      for (int i = 0; i < 7; i++) stage[i] = '{default: 0};
      out = '0;
      queue.delete();
      update_step = 0;
      train = 0;
      counter_write = 0;
      region_write = 0;
      region_clear_all = 0;
      region_set_useful = 0;
      main_alloc = 0;
      ovf_alloc = 0;
      tag_maintenance = 0;
      ovf_maintenance = 0;
      buffer.delete();
      enable = 1;
      hit_count = 0;
      mispredict_count = 0;
      walk_active = 1;
      walk_index = 0;
      flush_pending = 0;
      lookup_ready_q = 0;
      update_ready_q = 0;
      allocation_bubble = 0;
    endfunction

    // Checkpoint queue
    function bit is_live(int index);
      if (index >= checkpoints) return 0;
      return ((index - head + checkpoints) % checkpoints) < live;
    endfunction

    function int age_of(int index);
      return (index - head + checkpoints) % checkpoints;
    endfunction

    function int next_checkpoint();
      return (head + live) % checkpoints;
    endfunction

    // History
    function void push_history(bit taken, logic [1:0] path);
      int pointer = state.pointer;
      bit out16 = history[(pointer - 16 + 512) % 512];
      bit out64 = history[(pointer - 64 + 512) % 512];
      bit out256 = history[(pointer - 256 + 512) % 512];
      bit out32 = history[(pointer - 32 + 512) % 512];
      history[pointer] = taken;
      state.pointer = state.pointer + 1;
      state.path = {state.path[13:0], path};
      state.fold16 = {state.fold16[6:0], state.fold16[7]} ^ 8'(taken) ^ 8'(out16);
      state.fold64 = {state.fold64[6:0], state.fold64[7]} ^ 8'(taken) ^ 8'(out64);
      state.fold256 = {state.fold256[6:0], state.fold256[7]} ^ 8'(taken) ^ 8'(out256);
      state.fold_signature = {state.fold_signature[8:0], state.fold_signature[9]} ^ 10'(taken) ^ (10'(out32) << 2);
      check_folds();
    endfunction

    function logic [9:0] closed_fold(int length, int width);
      logic [9:0] fold = '0;
      for (int age = 0; age < length; age++) begin
        fold[age % width] ^= history[(int'(state.pointer) - 1 - age + 1024) % 512];
      end
      return fold;
    endfunction

    function void check_folds();
      if (closed_fold(16, 8) != 10'(state.fold16) || closed_fold(64, 8) != 10'(state.fold64) ||
          closed_fold(256, 8) != 10'(state.fold256) || closed_fold(32, 10) != state.fold_signature) begin
        $error("model: folded history differs from its closed form at pointer %0d", state.pointer);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Words as the update sees them, pending maintenance data first
    function tag_copy_t effective_tag(int way, int set);
      foreach (buffer[i]) begin
        if (buffer[i].macro == way && buffer[i].set == set) return tag_copy_t'(buffer[i].data);
      end
      return tag_table[way][set];
    endfunction

    function ovf_copy_t effective_ovf(int way, int set);
      foreach (buffer[i]) begin
        if (buffer[i].macro == 4 + way && buffer[i].set == set) return ovf_copy_t'(buffer[i].data);
      end
      return ovf_table[way][set];
    endfunction

    // Entry state after an allocation write of a main tag word
    function copy_t main_written(copy_t copy, int set, int way, tag_copy_t word);
      if (copy.main_set != 8'(set)) return copy;
      if (word.valid && word.tag == copy.main_tag) begin
        copy.counters_valid = copy.counters_valid && copy.entry_hit && copy.entry_way == way;
        if (!(copy.entry_hit && copy.entry_way == way)) relocations++;
        copy.entry_hit = 1;
        copy.entry_way = way;
      end else if (copy.entry_hit && copy.entry_way == way) begin
        copy.entry_hit = 0;
        copy.counters_valid = 0;
      end
      return copy;
    endfunction

    // Candidate after a spill write, which always carries counter 1
    function copy_t ovf_written(copy_t copy, int set, int way, ovf_copy_t word);
      if (copy.ovf_set != 8'(set)) return copy;
      if (word.valid && word.tag == copy.ovf_tag) begin
        bit keep = 0;
        if (copy.ovf_found && copy.ovf_way != way) begin
          ovf_copy_t other = ovf_table[copy.ovf_way][set];
          keep = other.counter > word.counter || (other.counter == word.counter && copy.ovf_way == 0);
        end
        if (!keep) begin
          copy.ovf_found = 1;
          copy.ovf_way = way;
        end
      end else if (copy.ovf_found && copy.ovf_way == way) begin
        copy.ovf_found = 0;
      end
      return copy;
    endfunction

    // Counter copy after a selector write of one table
    function copy_t counters_written(copy_t copy, int table_index, logic [7:0] row, logic [63:0] data, logic [63:0] mask);
      if (copy.index[table_index] != row) return copy;
      for (int s = 0; s < 4; s++) begin
        if (mask[16*copy.entry_way + 4*s +: 4] != 0) begin
          if (copy.counters_valid && copy.counters[16*table_index + 4*s +: 4] != data[16*copy.entry_way + 4*s +: 4]) counter_patches++;
          copy.counters[16*table_index + 4*s +: 4] = data[16*copy.entry_way + 4*s +: 4];
        end
      end
      return copy;
    endfunction

    // Every copy that a write reaches: lookups in L2 to L5, records and the update's working copy
    function void patch_main(int set, int way, tag_copy_t word);
      for (int i = 2; i < 7; i++) if (stage[i].valid) stage[i].copy = main_written(stage[i].copy, set, way, word);
      for (int i = 0; i < 24; i++) entry[i].copy = main_written(entry[i].copy, set, way, word);
      work_record.copy = main_written(work_record.copy, set, way, word);
    endfunction

    function void patch_ovf(int set, int way, ovf_copy_t word);
      for (int i = 2; i < 7; i++) if (stage[i].valid) stage[i].copy = ovf_written(stage[i].copy, set, way, word);
      for (int i = 0; i < 24; i++) entry[i].copy = ovf_written(entry[i].copy, set, way, word);
      work_record.copy = ovf_written(work_record.copy, set, way, word);
    endfunction

    // A lookup in L1 reads the old row at the edge of the write, so its raw rows take the write
    function void patch_counters(int table_index, logic [7:0] row, logic [63:0] data, logic [63:0] mask);
      if (stage[1].valid && stage[1].copy.index[table_index] == row) begin
        stage[1].counter_copy[table_index] = (stage[1].counter_copy[table_index] & ~mask) | (data & mask);
      end
      for (int i = 2; i < 7; i++) if (stage[i].valid) stage[i].copy = counters_written(stage[i].copy, table_index, row, data, mask);
      for (int i = 0; i < 24; i++) entry[i].copy = counters_written(entry[i].copy, table_index, row, data, mask);
      work_record.copy = counters_written(work_record.copy, table_index, row, data, mask);
    endfunction

    // Stop on an entry state that disagrees with the tables, which would be a model fault
    function void check_entry_state(copy_t copy, logic [7:0] main_set, logic [11:0] main_tag, logic [7:0] ovf_set, logic [15:0] ovf_tag);
      bit main_ok;
      bit ovf_ok = 1;
      if (copy.main_set != main_set || copy.main_tag != main_tag || copy.ovf_set != ovf_set || copy.ovf_tag != ovf_tag) return;
      if (copy.entry_hit) begin
        tag_copy_t word = effective_tag(copy.entry_way, main_set);
        main_ok = word.valid && word.tag == main_tag;
      end else begin
        main_ok = 1;
        for (int w = 0; w < 4; w++) begin
          tag_copy_t word = effective_tag(w, main_set);
          if (word.valid && word.tag == main_tag && word.slot_valid != 0) main_ok = 0;
        end
      end
      if (copy.ovf_found) begin
        ovf_copy_t word = effective_ovf(copy.ovf_way, ovf_set);
        ovf_ok = word.valid && word.tag == ovf_tag;
      end
      if (!main_ok || !ovf_ok) begin
        $error("model: record entry state (main %0d way %0d, overflow %0d way %0d) disagrees with the tables",
               copy.entry_hit, copy.entry_way, copy.ovf_found, copy.ovf_way);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function int counter_of(logic [63:0] row, int way, int slot);
      return int'(row[16*way + 4*slot +: 4]);
    endfunction

    // L2: tables as the macros return them
    function void select(ref lookup_t lookup);
      int best;
      lookup.main_hit = 0;
      lookup.hit_way = 0;
      lookup.pick = 0;
      lookup.pick_sum = 0;
      lookup.pick_score = 0;
      lookup.copy.counters = '0;
      for (int w = 3; w >= 0; w--) begin
        tag_copy_t word = tag_table[w][lookup.main_set];
        if (word.valid && word.tag == lookup.main_tag && word.slot_valid != 0) begin
          lookup.main_hit = 1;
          lookup.hit_way = w;
        end
      end
      if (lookup.main_hit) begin
        tag_copy_t word = tag_table[lookup.hit_way][lookup.main_set];
        best = -1;
        for (int s = 0; s < 4; s++) begin
          int sum = 0;
          int score;
          for (int k = 0; k < 3; k++) begin
            sum += counter_of(lookup.counter_row[k], lookup.hit_way, s);
          end
          score = sum + ((word.signature[s] == lookup.signature) ? MATCH_BONUS : 0);
          if (word.slot_valid[s] && score > best) begin
            best = score;
            lookup.pick = s;
            lookup.pick_sum = sum;
            lookup.pick_score = score;
          end
        end
        for (int k = 0; k < 3; k++) begin
          for (int s = 0; s < 4; s++) begin
            lookup.copy.counters[16*k + 4*s +: 4] = lookup.counter_copy[k][16*lookup.hit_way + 4*s +: 4];
          end
        end
      end
      lookup.copy.entry_hit = lookup.main_hit;
      lookup.copy.entry_way = lookup.hit_way;
      lookup.copy.counters_valid = lookup.main_hit;

      lookup.ovf_hit = 0;
      lookup.ovf_way = 0;
      lookup.ovf_counter = 0;
      for (int v = 0; v < 2; v++) begin
        ovf_copy_t word = ovf_table[v][lookup.ovf_set];
        if (word.valid && word.tag == lookup.ovf_tag) begin
          if (!lookup.ovf_hit || int'(word.counter) > lookup.ovf_counter) begin
            lookup.ovf_way = v;
            lookup.ovf_counter = int'(word.counter);
          end
          lookup.ovf_hit = 1;
        end
      end

      lookup.copy.ovf_found = lookup.ovf_hit;
      lookup.copy.ovf_way = lookup.ovf_way;

      if (lookup.main_hit) begin
        slot_copy_t slot = target_table[lookup.hit_way][lookup.main_set][lookup.pick];
        lookup.provider = PROVIDER_MAIN;
        lookup.pointer = slot.region;
        lookup.offset = slot.offset;
      end else if (lookup.ovf_hit) begin
        ovf_copy_t word = ovf_table[lookup.ovf_way][lookup.ovf_set];
        lookup.provider = PROVIDER_OVF;
        lookup.pointer = word.region;
        lookup.offset = word.offset;
      end else begin
        lookup.provider = PROVIDER_NONE;
        lookup.pointer = '0;
        lookup.offset = '0;
      end
    endfunction

    // L5: region read, target, confidence and metadata
    function prediction_t predict(lookup_t lookup, output bit hit);
      prediction_t result = '0;
      hit = lookup.provider != PROVIDER_NONE && region_valid[lookup.pointer] && enable;
      result.valid = 1;
      result.hit = hit;
      if (hit) begin
        result.target = {region_value[lookup.pointer], lookup.offset};
        if (lookup.provider == PROVIDER_OVF) begin
          result.confidence = 2'(lookup.ovf_counter);
        end else if (lookup.pick_score >= 32) begin
          result.confidence = 3;
        end else if (lookup.pick_score >= 16) begin
          result.confidence = 2;
        end else if (lookup.pick_score >= 6) begin
          result.confidence = 1;
        end
      end
      result.meta[4:0] = 5'(lookup.checkpoint);
      result.meta[5] = hit;
      result.meta[7:6] = 2'(lookup.provider);
      if (lookup.main_hit) begin
        result.meta[9:8] = 2'(lookup.hit_way);
        result.meta[11:10] = 2'(lookup.pick);
        result.meta[18:13] = 6'(lookup.pick_sum);
      end
      if (lookup.ovf_hit) begin
        result.meta[12] = 1'(lookup.ovf_way);
        result.meta[20:19] = 2'(lookup.ovf_counter);
      end
      result.meta[30:21] = lookup.signature;
      result.meta[31] = lookup.main_hit;
      return result;
    endfunction

    // U1: decisions of one update, from the state at the start of the cycle
    function void decide();
      logic [46:0] pc = work.pc;
      logic [24:0] region = work.target[46:22];
      logic [21:0] offset = work.target[21:0];
      logic [7:0] main_set = main_set_hash(pc);
      logic [11:0] main_tag = main_tag_hash(pc);
      logic [7:0] ovf_set = ovf_set_hash(pc);
      logic [15:0] ovf_tag = ovf_tag_hash(pc);
      snapshot_t snapshot = work_record.snapshot;
      logic [9:0] signature = signature_hash(snapshot);
      int pointer = -1;
      tag_copy_t tag_word;
      slot_copy_t target_word [4];
      ovf_copy_t ovf_word;
      bit main_current;
      bit ovf_current;
      bit ovf_correct;
      bit main_right;
      int match = -1;
      logic [47:0] trained;
      logic [47:0] mask;
      int written_way = -1;
      int written_slot = -1;
      bit spill = 0;
      int new_pointer;
      int entry_way;
      bit counters_valid;
      int candidate_way;

      work_index[0] = index0_hash(main_set, snapshot);
      work_index[1] = index1_hash(main_set, snapshot);
      work_index[2] = index2_hash(main_set, snapshot);
      counter_write = 0;
      region_write = 0;
      region_clear_all = 0;
      region_set_useful = 0;
      main_alloc = 0;
      ovf_alloc = 0;
      tag_maintenance = 0;
      ovf_maintenance = 0;

      // Region search
      for (int i = 63; i >= 0; i--) begin
        if (region_valid[i] && region_value[i] == region) pointer = i;
      end

      // Main and overflow state from the record's entry state
      entry_way = work_record.copy.entry_way;
      counters_valid = work_record.copy.counters_valid && work_record.copy.entry_hit;
      tag_word = effective_tag(entry_way, main_set);
      for (int s = 0; s < 4; s++) target_word[s] = target_table[entry_way][main_set][s];
      main_current = work_record.copy.entry_hit;
      check_entry_state(work_record.copy, main_set, main_tag, ovf_set, ovf_tag);
      if (main_current && pointer >= 0) begin
        for (int s = 3; s >= 0; s--) begin
          if (tag_word.slot_valid[s] && int'(target_word[s].region) == pointer && target_word[s].offset == offset) match = s;
        end
      end
      candidate_way = work_record.copy.ovf_way;
      ovf_word = effective_ovf(candidate_way, ovf_set);
      ovf_current = work_record.copy.ovf_found;
      ovf_correct = ovf_current && pointer >= 0 && int'(ovf_word.region) == pointer && ovf_word.offset == offset;
      main_right = work_record.provider == PROVIDER_MAIN && main_current && entry_way == work_record.hit_way && counters_valid &&
                   match == work_record.pick;

      // Counters, trained only from a copy that is valid
      trained = work_record.copy.counters;
      mask = '0;
      if (match >= 0 && counters_valid) begin
        for (int k = 0; k < 3; k++) begin
          if (trained[16*k + 4*match +: 4] != 4'd15) trained[16*k + 4*match +: 4] += 1;
          mask[16*k + 4*match +: 4] = 4'hF;
        end
      end
      if (work_record.provider == PROVIDER_MAIN && counters_valid && match != work_record.pick) begin
        for (int k = 0; k < 3; k++) begin
          if (trained[16*k + 4*work_record.pick +: 4] != 4'd0) trained[16*k + 4*work_record.pick +: 4] -= 1;
          mask[16*k + 4*work_record.pick +: 4] = 4'hF;
        end
      end

      // Allocation choice
      if (work.mispredict && match < 0) begin
        if (main_current) begin
          int victim = -1;
          int victim_sum = 1000;
          for (int s = 3; s >= 0; s--) begin
            if (!tag_word.slot_valid[s]) victim = s;
          end
          if (victim < 0) begin
            if (!counters_valid) blind_victims++;
            for (int s = 0; s < 4; s++) begin
              int sum = 0;
              if (counters_valid) begin
                for (int k = 0; k < 3; k++) sum += int'(work_record.copy.counters[16*k + 4*s +: 4]);
              end
              if (sum < victim_sum) begin
                victim = s;
                victim_sum = sum;
              end
            end
          end
          if (tag_word.slot_valid[victim] && victim_sum >= SPILL_SUM) begin
            spill = 1;
          end else begin
            main_alloc = 1;
            written_way = entry_way;
            written_slot = victim;
          end
        end else begin
          int way = -1;
          for (int w = 3; w >= 0; w--) begin
            if (!tag_table[w][main_set].valid) way = w;
          end
          if (way < 0) begin
            for (int w = 3; w >= 0; w--) begin
              if (tag_table[w][main_set].useful == 0) way = w;
            end
          end
          if (way < 0) way = int'(main_tag[1:0]);
          main_alloc = 1;
          written_way = way;
          written_slot = 0;
        end
        if (spill && !ovf_correct) begin
          ovf_alloc = 1;
          if (!ovf_table[0][ovf_set].valid) spill_way = 0;
          else if (!ovf_table[1][ovf_set].valid) spill_way = 1;
          else if (ovf_table[1][ovf_set].counter < ovf_table[0][ovf_set].counter) spill_way = 1;
          else spill_way = 0;
          spill_set = ovf_set;
        end
      end

      // Region allocation
      new_pointer = pointer;
      if ((main_alloc || ovf_alloc) && pointer < 0) begin
        for (int i = 63; i >= 0; i--) begin
          if (!region_valid[i]) new_pointer = i;
        end
        if (new_pointer < 0) begin
          for (int i = 63; i >= 0; i--) begin
            if (!region_useful[i]) new_pointer = i;
          end
          if (new_pointer >= 0) spare_takes++;
        end
        if (new_pointer < 0) begin
          new_pointer = round_robin;
          region_clear_all = 1;
        end
        region_write = 1;
        region_pointer = new_pointer;
        region_new = region;
      end

      // New words
      if (main_alloc) begin
        alloc_way = written_way;
        alloc_set = main_set;
        if (written_way == entry_way && main_current) begin
          alloc_tag = tag_word;
          for (int s = 0; s < 4; s++) alloc_target[s] = target_word[s];
        end else begin
          alloc_tag = '0;
          alloc_tag.valid = 1;
          alloc_tag.tag = main_tag;
          for (int s = 0; s < 4; s++) alloc_target[s] = '0;
        end
        alloc_tag.slot_valid[written_slot] = 1;
        alloc_tag.useful[written_slot] = 0;
        alloc_tag.signature[written_slot] = signature;
        alloc_target[written_slot].region = 6'(new_pointer);
        alloc_target[written_slot].offset = offset;
      end
      if (ovf_alloc) begin
        spill_word = '0;
        spill_word.valid = 1;
        spill_word.tag = ovf_tag;
        spill_word.region = 6'(new_pointer);
        spill_word.offset = offset;
        spill_word.counter = 2'd1;
      end

      // Trained counters in the entry's way, then the written slot
      for (int k = 0; k < 3; k++) begin
        counter_data[k] = '0;
        counter_mask[k] = '0;
        for (int s = 0; s < 4; s++) begin
          counter_data[k][16*entry_way + 4*s +: 4] = trained[16*k + 4*s +: 4];
          counter_mask[k][16*entry_way + 4*s +: 4] = mask[16*k + 4*s +: 4];
        end
        if (written_slot >= 0) begin
          counter_data[k][16*written_way + 4*written_slot +: 4] = 4'(WRITTEN_COUNTER);
          counter_mask[k][16*written_way + 4*written_slot +: 4] = 4'hF;
        end
      end
      counter_write = 1;

      // Useful bits
      if (main_right && !ovf_correct) begin
        if (!tag_word.useful[work_record.pick]) begin
          tag_maintenance = 1;
          maintenance_way = entry_way;
          maintenance_set = main_set;
          maintenance_tag = tag_word;
          maintenance_tag.useful[work_record.pick] = 1;
        end
        region_set_useful = 1;
        useful_pointer = pointer;
      end

      // Overflow counter
      if (ovf_current) begin
        ovf_copy_t word = ovf_word;
        if (ovf_correct && word.counter != 2'd3) word.counter += 1;
        if (!ovf_correct && word.counter != 2'd0) word.counter -= 1;
        if (word != ovf_word && !(ovf_alloc && spill_way == candidate_way)) begin
          ovf_maintenance = 1;
          maintenance_ovf_way = candidate_way;
          maintenance_ovf_set = ovf_set;
          maintenance_ovf = word;
        end
      end
    endfunction

    // Maintenance buffer entry for a word, or -1
    function int buffered(int macro, int set);
      foreach (buffer[i]) begin
        if (buffer[i].macro == macro && buffer[i].set == set) return i;
      end
      return -1;
    endfunction

    // Append behind the youngest entry, dropping the oldest from a full buffer
    function void append(int macro, int set, logic [60:0] data);
      if (buffer.size() == BUFFER_ENTRIES) begin
        void'(buffer.pop_front());
        dropped++;
      end
      buffer.push_back('{macro: macro, set: set, data: data});
    endfunction

    // Words of one update: replacements first, then appends, the tag word before the overflow word
    function void add_words(bit tag_word, int tag_way, int tag_set, logic [60:0] tag_data,
                            bit ovf_word, int ovf_way, int ovf_set, logic [60:0] ovf_data);
      int tag_index = tag_word ? buffered(tag_way, tag_set) : -1;
      int ovf_index = ovf_word ? buffered(4 + ovf_way, ovf_set) : -1;
      if (tag_index >= 0) begin
        buffer[tag_index].data = tag_data;
        merged++;
      end
      if (ovf_index >= 0) begin
        buffer[ovf_index].data = ovf_data;
        merged++;
      end
      if (tag_word && tag_index < 0) append(tag_way, tag_set, tag_data);
      if (ovf_word && ovf_index < 0) append(4 + ovf_way, ovf_set, ovf_data);
    endfunction

    function void remove(int macro, int set);
      for (int i = buffer.size() - 1; i >= 0; i--) begin
        if (buffer[i].macro == macro && buffer[i].set == set) buffer.delete(i);
      end
    endfunction

    function bit in_reset();
      return !reset_sync;
    endfunction

    // An edge has sampled rst_n low and the reset has not yet cleared the ready flip-flops
    function bit reset_seen();
      return !reset_meta || in_reset();
    endfunction

    // Ready outputs in the cycle ahead of the next edge
    function bit lookup_ready();
      return lookup_ready_q && !reset_seen();
    endfunction

    function bit update_ready();
      return update_ready_q && !reset_seen();
    endfunction

    function bit core_busy();
      return in_reset() || walk_active || flush_pending;
    endfunction

    // Nothing in flight that an enable or count write could meet
    function bit quiet();
      for (int i = 1; i < 7; i++) begin
        if (stage[i].valid) return 0;
      end
      return queue.size() == 0 && update_step == 0;
    endfunction

    function logic [31:0] read_register(logic [11:0] address);
      case (address)
        12'h000: return {31'd0, enable};
        12'h004: return {17'd0, 3'(buffer.size()), 4'(queue.size()), 3'd0, 5'(live)};
        12'h008: return hit_count;
        12'h00C: return mispredict_count;
        12'h010: return 32'(checkpoints);
        default: return '0;
      endcase
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data);
      case (address)
        12'h000: enable = data[0];
        12'h008: begin
          hit_count = 0;
            end
        12'h00C: mispredict_count = 0;
        default: ;
      endcase
    endfunction

    // Flush written at the edge before this cycle
    function void flush_written(bit new_enable);
      enable = new_enable;
      flush_pending = 1;
      lookup_ready_q = 0;
      update_ready_q = 0;
    endfunction

    // One clk edge, with the inputs held in the cycle that it ends
    function void step(port_inputs_t in);
      bit accept_lookup;
      bit accept_update;
      bit u0;
      bit alloc_tag_macro [4];
      bit alloc_ovf_macro [2];
      bit walk_first;
      bit predicted_hit;
      prediction_t next_out;
      lookup_t l5;

      cycle++;

      // Transfers taken at this edge, even one that first samples rst_n low
      accept_lookup = in.lookup_valid && lookup_ready();
      accept_update = in.update_valid && update_ready();

      // Core reset
      if (in_reset()) begin
        clear_core();
        reset_acted = 1;
        reset_sync = reset_meta;
        reset_meta = in.rst_n;
        return;
      end
      reset_sync = reset_meta;
      reset_meta = in.rst_n;

      u0 = update_step == 0 && queue.size() > 0 && !walk_active && !flush_pending;
      walk_first = walk_active && walk_index == 0;

      // L1 hashes and counter reads
      if (stage[1].valid) begin
        stage[1].snapshot = state;
        stage[1].main_set = main_set_hash(stage[1].pc);
        stage[1].main_tag = main_tag_hash(stage[1].pc);
        stage[1].ovf_set = ovf_set_hash(stage[1].pc);
        stage[1].ovf_tag = ovf_tag_hash(stage[1].pc);
        stage[1].signature = signature_hash(state);
        stage[1].copy.main_set = stage[1].main_set;
        stage[1].copy.main_tag = stage[1].main_tag;
        stage[1].copy.ovf_set = stage[1].ovf_set;
        stage[1].copy.ovf_tag = stage[1].ovf_tag;
        stage[1].copy.index[0] = index0_hash(stage[1].main_set, state);
        stage[1].copy.index[1] = index1_hash(stage[1].main_set, state);
        stage[1].copy.index[2] = index2_hash(stage[1].main_set, state);
        for (int k = 0; k < 3; k++) begin
          stage[1].counter_row[k] = counter_table[k][stage[1].copy.index[k]];
          stage[1].counter_copy[k] = stage[1].counter_row[k];
        end
      end

      // L5 region read
      if (walk_first) begin
        for (int i = 1; i < 7; i++) stage[i].flushed = 1;
      end
      next_out = '0;
      predicted_hit = 0;
      l5 = stage[5];
      if (l5.valid) next_out = predict(l5, predicted_hit);

      // U1 decisions
      if (update_step == 1 && train) decide();

      // L2 data as the macros returned it, before this edge's writes
      if (stage[2].valid) select(stage[2]);

      // Single-port macro writes
      for (int w = 0; w < 4; w++) alloc_tag_macro[w] = update_step == 4 && main_alloc && alloc_way == w;
      for (int v = 0; v < 2; v++) alloc_ovf_macro[v] = update_step == 4 && ovf_alloc && spill_way == v;
      if (update_step == 4) begin
        allocation_writes++;
        if (main_alloc) begin
          tag_table[alloc_way][alloc_set] = alloc_tag;
          for (int s = 0; s < 4; s++) target_table[alloc_way][alloc_set][s] = alloc_target[s];
          patch_main(alloc_set, alloc_way, alloc_tag);
        end
        if (ovf_alloc) begin
          ovf_table[spill_way][spill_set] = spill_word;
          spills++;
        end
      end
      if (!stage[1].valid) begin
        for (int i = 0; i < buffer.size(); i++) begin
          bit busy = buffer[i].macro < 4 ? alloc_tag_macro[buffer[i].macro] : alloc_ovf_macro[buffer[i].macro - 4];
          if (!busy) begin
            if (buffer[i].macro < 4) tag_table[buffer[i].macro][buffer[i].set] = tag_copy_t'(buffer[i].data);
            else ovf_table[buffer[i].macro - 4][buffer[i].set] = ovf_copy_t'(buffer[i].data);
            buffer.delete(i);
            break;
          end
        end
      end

      // Spill patches compare with the other way's counter after this edge's maintenance write
      if (update_step == 4 && ovf_alloc) patch_ovf(spill_set, spill_way, spill_word);

      // Selector counter writes
      if (update_step == 2 && train && counter_write) begin
        for (int k = 0; k < 3; k++) begin
          counter_table[k][work_index[k]] = (counter_table[k][work_index[k]] & ~counter_mask[k]) | (counter_data[k] & counter_mask[k]);
          patch_counters(k, work_index[k], counter_data[k], counter_mask[k]);
        end
      end

      // Walk writes win over every other access
      if (walk_active) begin
        for (int w = 0; w < 4; w++) tag_table[w][walk_index] = '0;
        for (int v = 0; v < 2; v++) ovf_table[v][walk_index] = '0;
        for (int k = 0; k < 3; k++) counter_table[k][walk_index] = '0;
      end

      // Region table writes
      if (update_step == 2 && train) begin
        if (region_set_useful) region_useful[useful_pointer] = 1;
        if (region_write) begin
          if (region_clear_all) begin
            for (int i = 0; i < 64; i++) region_useful[i] = 0;
            round_robin = (round_robin + 1) % 64;
            round_robin_takes++;
          end
          region_valid[region_pointer] = 1;
          region_value[region_pointer] = region_new;
          region_useful[region_pointer] = 0;
        end
      end

      // Maintenance buffer: removals and appends
      if (update_step == 2 && train) begin
        if (main_alloc) remove(alloc_way, alloc_set);
        if (ovf_alloc) remove(4 + spill_way, spill_set);
        add_words(tag_maintenance, maintenance_way, maintenance_set, 61'(maintenance_tag),
                  ovf_maintenance, maintenance_ovf_way, maintenance_ovf_set, 61'(maintenance_ovf));
      end

      // Walk start clears records, buffer and region table
      if (walk_first) begin
        for (int i = 0; i < 24; i++) entry[i].record_valid = 0;
        buffer.delete();
        for (int i = 0; i < 64; i++) begin
          region_valid[i] = 0;
          region_useful[i] = 0;
        end
        round_robin = 0;
      end

      // Squash of every unclaimed checkpoint, restoring the oldest one freed
      // A lookup in L1 writes its snapshot only at this edge, and that snapshot is the current state.
      if (repair_q && repair_index_q == 31) begin
        int kept = 0;
        squashes++;
        for (int age = 0; age < live; age++) begin
          if (claimed[(head + age) % checkpoints]) kept = age + 1;
        end
        if (kept < live) begin
          int oldest = (head + kept) % checkpoints;
          squash_frees += live - kept;
          if (!(stage[1].valid && stage[1].checkpoint == oldest)) state = entry[oldest].snapshot;
          live = kept;
        end
      end

      // Repair, then push on top
      if (repair_q && is_live(repair_index_q)) begin
        state = entry[repair_index_q].snapshot;
        live = age_of(repair_index_q) + 1;
      end
      if (push_q) push_history(push_taken_q, push_path_q);

      // Claim of an update accepted in this cycle, too late for a squash at the same edge
      if (accept_update && is_live(int'(in.update_meta[4:0]))) claimed[in.update_meta[4:0]] = 1;

      // Update U0: free and count
      if (u0) begin
        int index;
        work = queue.pop_front();
        index = int'(work.meta[4:0]);
        work_record = entry[index < 24 ? index : 0];
        if (is_live(index)) begin
          live = live - (age_of(index) + 1);
          head = (index + 1) % checkpoints;
          train = work_record.record_valid && enable;
          if (work_record.predicted_hit) hit_count++;
        end else begin
          train = 0;
        end
        if (work.mispredict) mispredict_count++;
      end

      // Lookup allocation
      if (accept_lookup) begin
        last_allocated = next_checkpoint();
        claimed[last_allocated] = 0;
        live++;
      end

      // Snapshot at the end of L1, record at the end of L5
      if (stage[1].valid) entry[stage[1].checkpoint].snapshot = stage[1].snapshot;
      if (l5.valid) begin
        entry[l5.checkpoint].record_valid = !l5.flushed;
        entry[l5.checkpoint].main_hit = l5.main_hit;
        entry[l5.checkpoint].hit_way = l5.hit_way;
        entry[l5.checkpoint].provider = l5.provider;
        entry[l5.checkpoint].pick = l5.pick;
        entry[l5.checkpoint].predicted_hit = predicted_hit;
        entry[l5.checkpoint].ovf_hit = l5.ovf_hit;
        entry[l5.checkpoint].ovf_way = l5.ovf_way;
        entry[l5.checkpoint].copy = stage[5].copy;
      end

      // South-edge registers
      push_q = in.push_valid;
      push_taken_q = in.push_taken;
      push_path_q = in.push_path;
      repair_q = in.repair_valid;
      repair_index_q = int'(in.repair_checkpoint);

      // Walk progress
      if (walk_active) begin
        walk_index++;
        if (walk_index == SETS) begin
          walk_active = 0;
          walk_index = 0;
        end
      end

      // Update unit progress
      allocation_bubble = 0;
      case (update_step)
        0: if (u0) update_step = 1;
        1: update_step = 2;
        2: begin
          if (train && (main_alloc || ovf_alloc)) begin
            update_step = 3;
            allocation_bubble = 1;
          end else begin
            update_step = 0;
          end
        end
        3: update_step = 4;
        default: update_step = 0;
      endcase
      if (update_step == 0) begin
        main_alloc = 0;
        ovf_alloc = 0;
      end

      // Flush walk waits for an idle update unit
      if (flush_pending && update_step == 0) begin
        flush_pending = 0;
        walk_active = 1;
        walk_index = 0;
      end

      // Update queue
      if (accept_update) begin
        queue.push_back('{pc: in.update_pc, target: in.update_target, mispredict: in.update_mispredict, meta: in.update_meta});
      end

      // Pipeline
      out = next_out;
      for (int i = 6; i > 1; i--) stage[i] = stage[i-1];
      stage[1] = '{default: 0};
      if (accept_lookup) begin
        stage[1].valid = 1;
        stage[1].pc = in.lookup_pc;
        stage[1].checkpoint = last_allocated;
      end

      // Ready flip-flops
      lookup_ready_q = !walk_active && !flush_pending && !in_reset() && live < checkpoints && !allocation_bubble;
      update_ready_q = !walk_active && !flush_pending && !in_reset() && queue.size() < QUEUE_ENTRIES;
    endfunction

  endclass

endpackage
