diff -ruN -x __pycache__ -x .pytest_cache -x '*.pyc' eco_a/model/itp.py eco_b/model/itp.py
--- eco_a/model/itp.py	2026-12-22 17:03:20.932581389 +0000
+++ eco_b/model/itp.py	2026-12-22 17:03:20.935674790 +0000
@@ -845,18 +845,28 @@
             if own_counters:
                 sums = [sum(record.counters[table][slot] for table in range(SELECTOR_TABLES)) for slot in range(SLOTS)]
             if main_current:
+                # Never take a useful slot, and spill when every valid slot is useful
                 slot_valid = get(tag_word, SLOT_VALID)
+                useful = get(tag_word, USEFUL)
                 invalid = [slot for slot in range(SLOTS) if not slot_valid >> slot & 1]
-                victim = invalid[0] if invalid else min(range(SLOTS), key=lambda slot: (sums[slot], slot))
-                if not invalid and sums[victim] >= SPILL_THRESHOLD:
+                spare = [slot for slot in range(SLOTS) if not useful >> slot & 1]
+                if invalid:
+                    victim = invalid[0]
+                    plan = "slot"
+                elif not spare:
                     plan = "spill"
                 else:
-                    plan = "slot"
+                    victim = min(spare, key=lambda slot: (sums[slot], slot))
+                    plan = "spill" if sums[victim] >= SPILL_THRESHOLD else "slot"
             else:
                 plan = "way"
             if plan == "spill" and ovf_correct:
                 plan = None
 
+            # Clear the useful bits of a full useful entry with the spill, ahead of the overflow counter change
+            if plan == "spill" and get(tag_word, SLOT_VALID) == 0xF and get(tag_word, USEFUL) == 0xF:
+                maintenance.insert(0, MaintenanceEntry("tag", main_set, way, put(tag_word, USEFUL, 0)))
+
         # Allocate a region entry when the target's region is missing
         if plan is not None and pointer is None:
             pointer = self._choose_region(job)
diff -ruN -x __pycache__ -x .pytest_cache -x '*.pyc' eco_a/tests/test_model_eco_b.py eco_b/tests/test_model_eco_b.py
--- eco_a/tests/test_model_eco_b.py	1970-01-01 00:00:00.000000000 +0000
+++ eco_b/tests/test_model_eco_b.py	2026-12-22 17:03:20.935943464 +0000
@@ -0,0 +1,93 @@
+# ECO B reference model tests
+
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parent))
+
+import itp
+from itp import get, put
+from test_model_eco_a import Bench, install_main
+
+PC = 0x2468
+TARGETS = [0x31_0000_0100 * (slot + 1) for slot in range(4)]
+NEW_TARGET = 0x31_0000_0F00
+
+
+def full_entry(useful, counter=5):
+    bench = Bench()
+    bench.start()
+    install_main(bench.model, PC, TARGETS, counter=counter)
+    set_index = itp.main_set_hash(PC)
+    bench.model.main_tag[0][set_index] = put(bench.model.main_tag[0][set_index], itp.USEFUL, useful)
+    return bench, set_index
+
+
+def slot_targets(bench, set_index):
+    word = bench.model.main_target[0][set_index]
+    targets = []
+    for slot in range(itp.SLOTS):
+        bits = get(word, itp.slot_place(slot))
+        region = bench.model.regions[get(bits, itp.SLOT_POINTER)].region
+        targets.append(region << itp.OFFSET_BITS | get(bits, itp.SLOT_OFFSET))
+    return targets
+
+
+def overflow_offsets(bench):
+    set_index = itp.ovf_set_hash(PC)
+    return [get(bench.model.overflow[way][set_index], itp.OVF_OFFSET) for way in range(itp.OVF_WAYS)
+            if get(bench.model.overflow[way][set_index], itp.VALID)]
+
+
+def test_useful_slot_is_never_the_victim():
+    print("checking that the weakest slot is kept when its useful bit is set")
+    bench, set_index = full_entry(useful=0b0001)
+    meta = bench.predict(PC)["predict_meta"]
+    bench.update(PC, NEW_TARGET, meta)
+    bench.idle(10)
+    targets = slot_targets(bench, set_index)
+    print(f"  slots after the update: {[hex(target) for target in targets]}")
+    assert targets[0] == TARGETS[0] and targets[1] == NEW_TARGET
+
+
+def test_all_useful_spills_and_clears():
+    print("checking that an entry with four useful slots spills and clears its useful bits")
+    bench, set_index = full_entry(useful=0b1111)
+    meta = bench.predict(PC)["predict_meta"]
+    bench.update(PC, NEW_TARGET, meta)
+    bench.idle(12)
+    tag_word = bench.model.main_tag[0][set_index]
+    print(f"  useful {get(tag_word, itp.USEFUL):04b}, overflow offsets {[hex(offset) for offset in overflow_offsets(bench)]}")
+    assert slot_targets(bench, set_index) == TARGETS
+    assert get(tag_word, itp.USEFUL) == 0
+    assert overflow_offsets(bench) == [NEW_TARGET & itp.mask(22)]
+
+
+def test_weakest_spare_slot_at_threshold_spills():
+    print("checking that the spill threshold applies to the weakest slot whose useful bit is clear")
+    bench, set_index = full_entry(useful=0b0011, counter=6)
+    meta = bench.predict(PC)["predict_meta"]
+    bench.update(PC, NEW_TARGET, meta)
+    bench.idle(12)
+    assert slot_targets(bench, set_index) == TARGETS
+    assert get(bench.model.main_tag[0][set_index], itp.USEFUL) == 0b0011
+    assert overflow_offsets(bench) == [NEW_TARGET & itp.mask(22)]
+
+
+def test_clear_patches_second_record():
+    print("checking that the useful-bit clear patches a second record of the entry in flight")
+    bench, set_index = full_entry(useful=0b1111)
+    bench.lookup(PC)
+    bench.lookup(PC)
+    bench.idle(6)
+    metas = [outputs["predict_meta"] for outputs in bench.outputs if outputs["predict_valid"]]
+    bench.update(PC, NEW_TARGET, metas[0])
+    bench.idle(12)
+    record = bench.model.checkpoints[1].record
+    assert get(record.tag_word, itp.USEFUL) == 0 and record.way_useful[0] == 0
+    other_target = NEW_TARGET + 0x40
+    bench.update(PC, other_target, metas[1])
+    bench.idle(12)
+    targets = slot_targets(bench, set_index)
+    print(f"  slots after the second update: {[hex(target) for target in targets]}")
+    assert targets[0] == other_target
