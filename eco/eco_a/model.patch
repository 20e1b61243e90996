diff -ruN -x __pycache__ -x .pytest_cache -x '*.pyc' base/model/itp.py eco_a/model/itp.py
--- base/model/itp.py	2026-12-22 17:03:20.929542130 +0000
+++ eco_a/model/itp.py	2026-12-22 17:03:20.932581389 +0000
@@ -25,6 +25,13 @@
 SIGNATURE_BONUS = 8
 SPILL_THRESHOLD = 16
 
+# Overflow preference counter, signed
+PREFERENCE_RESET = -1
+PREFERENCE_MIN = -8
+PREFERENCE_MAX = 7
+PREFERENCE_SUM_LIMIT = 2
+PREFERENCE_OVF_COUNTER = 2
+
 PROVIDER_NONE = 0
 PROVIDER_MAIN = 1
 PROVIDER_OVF = 2
@@ -189,6 +196,7 @@
     counters_valid: int = 0
     ovf_found: int = 0
     ovf_way: int = 0
+    ovf_replaced: int = 0
     counters: list = field(default_factory=lambda: [[0] * SLOTS for _ in range(SELECTOR_TABLES)])
     tag_word: int = 0
     target_word: int = 0
@@ -199,6 +207,9 @@
     ovf_counter: list = field(default_factory=lambda: [0] * OVF_WAYS)
 
     def patch(self, write):
+        # Any spill marks the overflow candidate replaced, whatever its set
+        if write.kind == "overflow" and write.allocation:
+            self.ovf_replaced = 1
         if write.kind == "tag" and write.set_index == self.main_set:
             self._patch_tag(write)
         elif write.kind == "target" and write.set_index == self.main_set:
@@ -269,6 +280,8 @@
     pick_sum: int = 0
     ovf_way: int = 0
     ovf_count: int = 0
+    meta_provider: int = PROVIDER_NONE
+    overflow_pick: tuple = None
     record: Record = None
 
 
@@ -304,6 +317,7 @@
     snapshot: Snapshot
     stage: int = 0
     counter_writes: list = field(default_factory=list)
+    preference_step: int = 0
     region_writes: list = field(default_factory=list)
     maintenance: list = field(default_factory=list)
     allocation: list = field(default_factory=list)
@@ -341,6 +355,7 @@
         self.buffer = []
         self.regions = [RegionEntry() for _ in range(REGIONS)]
         self.region_round_robin = 0
+        self.preference = PREFERENCE_RESET
         self.enable = 1
         self.hit_count = 0
         self.mispredict_count = 0
@@ -443,6 +458,11 @@
         if job is not None and job.stage == 1 and job.train:
             self._plan_update(job)
 
+        # Decide the overflow preference in L4 with the counter as it stands at the start of the cycle
+        l4 = self.pipeline[4]
+        if l4 is not None:
+            self._prefer_overflow(l4)
+
         # Walk a set, or write the allocation and the oldest buffer entry that can go
         writes = []
         if walking:
@@ -579,6 +599,7 @@
         if walk_start:
             self.walk_pending = 0
             self.walk_active = 1
+            self.preference = PREFERENCE_RESET
             for record in copies:
                 record.record_valid = 0
             self.buffer = []
@@ -665,6 +686,11 @@
         if ovf_hit:
             lookup.ovf_way = ovf_way
             lookup.ovf_count = get(ovf_words[ovf_way], OVF_COUNTER)
+        lookup.meta_provider = provider
+
+        # Keep what the L4 overflow preference needs
+        if hit_way is not None and ovf_hit and sums[pick] < PREFERENCE_SUM_LIMIT and lookup.ovf_count >= PREFERENCE_OVF_COUNTER:
+            lookup.overflow_pick = (get(ovf_words[ovf_way], OVF_POINTER), get(ovf_words[ovf_way], OVF_OFFSET), lookup.ovf_count)
 
         lookup.snapshot = snapshot
         lookup.signature = signature
@@ -695,6 +721,13 @@
             ovf_counter=[get(word, OVF_COUNTER) for word in ovf_words],
         )
 
+    # L4: a trained overflow hit over a weak main pick
+    # The record keeps the main provider, so the update trains the main entry as for a main prediction.
+    def _prefer_overflow(self, lookup):
+        if lookup.overflow_pick is not None and self.preference >= 0:
+            lookup.pointer, lookup.offset, lookup.confidence = lookup.overflow_pick
+            lookup.meta_provider = PROVIDER_OVF
+
     # L5: region read, target, metadata
     def _finish(self, lookup, walking):
         record = lookup.record
@@ -706,7 +739,7 @@
             record.record_valid = 0
         meta = lookup.index
         meta |= hit << 5
-        meta |= record.provider << 6
+        meta |= lookup.meta_provider << 6
         meta |= lookup.signature << 21
         if record.main_hit:
             meta |= record.hit_way << 8 | record.pick << 10 | lookup.pick_sum << 13 | 1 << 31
@@ -771,6 +804,15 @@
                         and record.counters_valid)
         pick_right = own_counters and match == record.pick
 
+        # Train the overflow preference on a current pick and the candidate that the lookup saw
+        pick_current = (record.main_hit and main_current and record.entry_way == record.hit_way
+                        and record.counters_valid)
+        if pick_current and ovf_current and not record.ovf_replaced:
+            if ovf_correct and match != record.pick:
+                job.preference_step = 1
+            elif match == record.pick and not ovf_correct:
+                job.preference_step = -1
+
         # Train the counters from the patched copies
         # Every counter of a trained slot is written, saturated or not, because the mask is per slot.
         counters = {}
@@ -869,6 +911,8 @@
 
     # U2: counter, region and buffer writes, allocation decision
     def _apply_update(self, job):
+        self.preference = min(PREFERENCE_MAX, max(PREFERENCE_MIN, self.preference + job.preference_step))
+
         for table, row, way, slot, level in job.counter_writes:
             self.selector[table][row] = put(self.selector[table][row], counter_place(way, slot), level)
 
diff -ruN -x __pycache__ -x .pytest_cache -x '*.pyc' base/tests/test_model_eco_a.py eco_a/tests/test_model_eco_a.py
--- base/tests/test_model_eco_a.py	1970-01-01 00:00:00.000000000 +0000
+++ eco_a/tests/test_model_eco_a.py	2026-12-22 17:03:20.932802534 +0000
@@ -0,0 +1,218 @@
+# ECO A reference model tests
+
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
+
+import itp
+from itp import get, put
+
+
+class Bench:
+    def __init__(self):
+        self.model = itp.Itp(16)
+        self.cycle = 0
+        self.outputs = []
+
+    def step(self, **inputs):
+        outputs = self.model.step(inputs)
+        outputs["cycle"] = self.cycle
+        self.outputs.append(outputs)
+        self.cycle += 1
+        return outputs
+
+    def start(self):
+        for _ in range(3):
+            self.step(rst_n=0)
+        while not self.model.step({})["lookup_ready"]:
+            pass
+        self.cycle = 0
+        self.outputs = []
+
+    def lookup(self, pc):
+        outputs = self.step(lookup_valid=1, lookup_pc=pc)
+        assert outputs["lookup_ready"]
+        return outputs
+
+    def update(self, pc, target, meta, mispredict=1):
+        outputs = self.step(update_valid=1, update_pc=pc, update_target=target, update_meta=meta,
+                            update_mispredict=mispredict)
+        assert outputs["update_ready"]
+        return outputs
+
+    def idle(self, cycles):
+        for _ in range(cycles):
+            self.step()
+
+    def predict(self, pc):
+        self.lookup(pc)
+        self.idle(6)
+        return self.outputs[-1]
+
+
+def region_pointer(model, target):
+    region = target >> itp.OFFSET_BITS
+    for number, entry in enumerate(model.regions):
+        if entry.valid and entry.region == region:
+            return number
+    number = next(number for number, entry in enumerate(model.regions) if not entry.valid)
+    model.regions[number] = itp.RegionEntry(1, region, 0)
+    return number
+
+
+def install_main(model, pc, targets, counter=0):
+    set_index = itp.main_set_hash(pc)
+    tag_word = put(put(0, itp.VALID, 1), itp.MAIN_TAG, itp.main_tag_hash(pc))
+    target_word = 0
+    for slot, target in enumerate(targets):
+        tag_word = put(tag_word, itp.SLOT_VALID, get(tag_word, itp.SLOT_VALID) | 1 << slot)
+        pointer = region_pointer(model, target)
+        target_word = put(target_word, itp.slot_place(slot), itp.slot_word(pointer, target & itp.mask(22)))
+        for table, row in enumerate(model.history.snapshot().indices(set_index)):
+            model.selector[table][row] = put(model.selector[table][row], itp.counter_place(0, slot), counter)
+    model.main_tag[0][set_index] = tag_word
+    model.main_target[0][set_index] = target_word
+
+
+def install_overflow(model, pc, target, way=0, counter=2):
+    word = put(0, itp.VALID, 1)
+    word = put(word, itp.OVF_TAG, itp.ovf_tag_hash(pc))
+    word = put(word, itp.OVF_POINTER, region_pointer(model, target))
+    word = put(word, itp.OVF_OFFSET, target & itp.mask(22))
+    word = put(word, itp.OVF_COUNTER, counter)
+    model.overflow[way][itp.ovf_set_hash(pc)] = word
+
+
+PC = 0x1234
+MAIN_TARGET = 0x21_0000_0100
+OVF_TARGET = 0x22_0000_0200
+
+
+def weak_branch(main_counter=0, ovf_counter=2):
+    bench = Bench()
+    bench.start()
+    install_main(bench.model, PC, [MAIN_TARGET], counter=main_counter)
+    install_overflow(bench.model, PC, OVF_TARGET, counter=ovf_counter)
+    return bench
+
+
+def test_reset_value_selects_as_a0():
+    print("checking that the counter starts at -1 and the main pick is presented")
+    bench = weak_branch()
+    assert bench.model.preference == -1
+    result = bench.predict(PC)
+    assert result["predict_target"] == MAIN_TARGET
+    assert (result["predict_meta"] >> 6) & 3 == itp.PROVIDER_MAIN
+
+
+def test_overflow_pick_over_weak_main():
+    print("checking the overflow target, its confidence and the metadata when the counter is 0")
+    bench = weak_branch(ovf_counter=3)
+    bench.model.preference = 0
+    result = bench.predict(PC)
+    meta = result["predict_meta"]
+    print(f"  target {result['predict_target']:#x}, confidence {result['predict_confidence']}, meta {meta:#010x}")
+    assert result["predict_hit"] and result["predict_target"] == OVF_TARGET
+    assert result["predict_confidence"] == 3
+    assert (meta >> 6) & 3 == itp.PROVIDER_OVF and meta >> 31 == 1
+    assert (meta >> 19) & 3 == 3 and (meta >> 13) & 0x3F == 0
+    assert bench.model.checkpoints[0].record.provider == itp.PROVIDER_MAIN
+
+
+def test_each_condition_alone_keeps_main():
+    cases = [("counter -1", dict(), -1), ("pick sum 3", dict(main_counter=1), 0), ("overflow counter 1", dict(ovf_counter=1), 0)]
+    for name, settings, level in cases:
+        print(f"checking that the main pick is kept with {name}")
+        bench = weak_branch(**settings)
+        bench.model.preference = level
+        result = bench.predict(PC)
+        assert result["predict_target"] == MAIN_TARGET
+        assert (result["predict_meta"] >> 6) & 3 == itp.PROVIDER_MAIN
+
+
+def test_training_up_and_down_with_timing():
+    print("checking a count up at the edge that ends U2, seen by L4 from the next cycle")
+    bench = weak_branch()
+    first = bench.predict(PC)["predict_meta"]
+    # Leave the mispredict flag clear, so that no slot is allocated for the overflow target
+    bench.update(PC, OVF_TARGET, first, mispredict=0)
+    levels = []
+    for _ in range(5):
+        levels.append(bench.model.preference)
+        bench.step()
+    print(f"  counter at the start of U0 to U4: {levels}")
+    assert levels == [-1, -1, -1, 0, 0]
+
+    print("checking a count down when the main pick is right and the candidate wrong")
+    bench.idle(8)
+    meta = bench.predict(PC)["predict_meta"]
+    assert (meta >> 6) & 3 == itp.PROVIDER_OVF
+    bench.update(PC, MAIN_TARGET, meta, mispredict=1)
+    bench.idle(8)
+    assert bench.model.preference == -1
+
+
+def test_saturation():
+    for level, target, expected in ((7, OVF_TARGET, 7), (-8, MAIN_TARGET, -8)):
+        print(f"checking that the counter holds at {expected}")
+        bench = weak_branch()
+        bench.model.preference = level
+        meta = bench.predict(PC)["predict_meta"]
+        bench.update(PC, target, meta, mispredict=0)
+        bench.idle(8)
+        assert bench.model.preference == expected
+
+
+def test_flush_and_resets():
+    print("checking that a flush sets the counter to -1 at the first walk edge")
+    bench = weak_branch()
+    bench.model.preference = 5
+    bench.model.access(1, itp.CONTROL, 3)
+    while not bench.model.walk_active or bench.model.walk_index == 0:
+        assert bench.model.preference == 5
+        bench.step()
+    assert bench.model.preference == -1
+
+    print("checking that a core reset sets it to -1")
+    bench = weak_branch()
+    bench.model.preference = 5
+    bench.step(rst_n=0)
+    bench.step(rst_n=0)
+    bench.step(rst_n=0)
+    assert bench.model.preference == -1
+
+
+def test_replaced_candidate_leaves_counter():
+    print("checking that a record whose candidate a spill replaced leaves the counter alone")
+    bench = Bench()
+    bench.start()
+    pc = 0x5678
+    first_target = 0x23_0000_0100
+    second_target = 0x23_0000_0900
+    install_main(bench.model, pc, [0x23_0000_0010 * (slot + 1) for slot in range(4)], counter=6)
+    install_overflow(bench.model, pc, first_target, way=0, counter=1)
+    other = put(put(0, itp.VALID, 1), itp.OVF_COUNTER, 3)
+    bench.model.overflow[1][itp.ovf_set_hash(pc)] = put(other, itp.OVF_TAG, itp.ovf_tag_hash(pc) ^ 1)
+    bench.lookup(pc)
+    bench.lookup(pc)
+    bench.idle(6)
+    metas = [outputs["predict_meta"] for outputs in bench.outputs if outputs["predict_valid"]]
+    bench.update(pc, second_target, metas[0])
+    bench.idle(6)
+    record = bench.model.checkpoints[1].record
+    assert get(bench.model.overflow[0][itp.ovf_set_hash(pc)], itp.OVF_OFFSET) == second_target & itp.mask(22)
+    assert record.ovf_replaced and record.ovf_found
+    bench.update(pc, second_target, metas[1])
+    bench.idle(8)
+    print(f"  counter after the second update: {bench.model.preference}")
+    assert bench.model.preference == -1
+
+
+def test_any_spill_marks_record():
+    print("checking that a spill to any set marks the record and a maintenance write does not")
+    record = itp.Record(record_valid=1, ovf_set=5, ovf_found=1)
+    record.patch(itp.Write("overflow", 9, 1, 0, False))
+    assert not record.ovf_replaced
+    record.patch(itp.Write("overflow", 9, 1, 0, True))
+    assert record.ovf_replaced and record.ovf_found
