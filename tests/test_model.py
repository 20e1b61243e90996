# ITP reference model tests

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import itp
from itp import get, put


class Bench:
    def __init__(self, checkpoints=20):
        self.model = itp.Itp(checkpoints)
        self.cycle = 0
        self.outputs = []

    def step(self, **inputs):
        outputs = self.model.step(inputs)
        outputs["cycle"] = self.cycle
        self.outputs.append(outputs)
        self.cycle += 1
        return outputs

    def start(self):
        for _ in range(3):
            self.step(rst_n=0)
        while not self.model.step({})["lookup_ready"]:
            pass
        self.cycle = 0
        self.outputs = []

    def lookup(self, pc, **inputs):
        outputs = self.step(lookup_valid=1, lookup_pc=pc, **inputs)
        assert outputs["lookup_ready"], f"lookup of {pc:#x} refused in cycle {outputs['cycle']}"
        return outputs

    def update(self, pc, target, meta, mispredict=0, **inputs):
        outputs = self.step(update_valid=1, update_pc=pc, update_target=target,
                            update_meta=meta, update_mispredict=mispredict, **inputs)
        assert outputs["update_ready"], f"update refused in cycle {outputs['cycle']}"
        return outputs

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def predictions(self):
        return [outputs for outputs in self.outputs if outputs["predict_valid"]]


def region_pointer(model, target):
    region = target >> itp.OFFSET_BITS
    for number, entry in enumerate(model.regions):
        if entry.valid and entry.region == region:
            return number
    number = next(number for number, entry in enumerate(model.regions) if not entry.valid)
    model.regions[number] = itp.RegionEntry(1, region, 0)
    return number


def install_main(model, pc, targets, way=0, counter=5):
    """Write a main entry whose slots hold the given targets, with zero signatures and equal counters."""
    set_index = itp.main_set_hash(pc)
    tag_word = put(put(0, itp.VALID, 1), itp.MAIN_TAG, itp.main_tag_hash(pc))
    target_word = 0
    for slot, target in enumerate(targets):
        tag_word = put(tag_word, itp.SLOT_VALID, get(tag_word, itp.SLOT_VALID) | 1 << slot)
        pointer = region_pointer(model, target)
        target_word = put(target_word, itp.slot_place(slot), itp.slot_word(pointer, target & itp.mask(22)))
        for table, row in enumerate(model.history.snapshot().indices(set_index)):
            model.selector[table][row] = put(model.selector[table][row], itp.counter_place(way, slot), counter)
    model.main_tag[way][set_index] = tag_word
    model.main_target[way][set_index] = target_word


def install_overflow(model, pc, target, way=0, counter=1):
    word = put(0, itp.VALID, 1)
    word = put(word, itp.OVF_TAG, itp.ovf_tag_hash(pc))
    word = put(word, itp.OVF_POINTER, region_pointer(model, target))
    word = put(word, itp.OVF_OFFSET, target & itp.mask(22))
    word = put(word, itp.OVF_COUNTER, counter)
    model.overflow[way][itp.ovf_set_hash(pc)] = word


def closed_form(newest_first, length, width):
    fold = 0
    for age in range(length):
        bit = newest_first[age] if age < len(newest_first) else 0
        fold ^= bit << (age % width)
    return fold


def test_folds_match_closed_form():
    print("checking the incremental folds against the closed form, with restores")
    generator = random.Random(7)
    history = itp.History()
    pushed = []
    saved = None
    for number in range(1500):
        if number % 300 == 150:
            saved = (history.snapshot(), list(pushed))
        if number % 300 == 299:
            snapshot, pushed = saved
            history.restore(snapshot)
        taken = generator.randint(0, 1)
        history.push(taken, generator.randint(0, 3))
        pushed.append(taken)
        newest_first = pushed[::-1]
        for name, (length, width) in itp.FOLDS.items():
            assert history.folds[name] == closed_form(newest_first, length, width), f"{name} after push {number}"
    print("  1500 pushes and 5 restores agree for fold16, fold64, fold256 and fold_signature")


def test_hashes_on_typed_pcs():
    print("checking the PC hashes on hand-worked PCs")
    cases = [
        # pc, main_set, main_tag, ovf_set, ovf_tag
        (0x4, 0x01, 0x001, 0x01, 0x0001),
        (0xC00, 0x03, 0x300, 0x00, 0x0300),
        (1 << 46, 0x00, 0x100, 0x00, 0x1000),
        ((1 << 47) - 1, 0xFF, 0xE00, 0xFF, 0x1FFF),
    ]
    for pc, main_set, main_tag, ovf_set, ovf_tag in cases:
        print(f"  pc {pc:#014x}")
        assert itp.main_set_hash(pc) == main_set
        assert itp.main_tag_hash(pc) == main_tag
        assert itp.ovf_set_hash(pc) == ovf_set
        assert itp.ovf_tag_hash(pc) == ovf_tag

    print("checking the signature and the selector indices on a typed snapshot")
    snapshot = itp.Snapshot(pointer=3, path=0xABCD, fold16=0x0F, fold64=0xF0, fold256=0x55, fold_signature=0x3FF)
    assert snapshot.signature() == 0x032
    assert snapshot.indices(0x12) == (0x1D, 0x2F, 0xEC)


def test_latency_is_six_cycles():
    print("checking that each prediction comes exactly 6 cycles after its lookup, in order")
    bench = Bench()
    bench.start()
    install_main(bench.model, 0x4, [0x1234_5678_9AB0])
    accepted = []
    for cycle in range(16):
        if cycle in (0, 1, 2, 5, 9):
            accepted.append(bench.lookup(0x4 if cycle == 1 else 0x100 * cycle)["cycle"])
        else:
            bench.step()
    valid_cycles = [outputs["cycle"] for outputs in bench.predictions()]
    print(f"  lookups in {accepted}, predictions in {valid_cycles}")
    assert valid_cycles == [cycle + 6 for cycle in accepted]
    indices = [outputs["predict_meta"] & 0x1F for outputs in bench.predictions()]
    assert indices == [0, 1, 2, 3, 4]
    hit = bench.predictions()[1]
    assert hit["predict_hit"] and hit["predict_target"] == 0x1234_5678_9AB0
    assert hit["predict_confidence"] == 2
    for outputs in bench.outputs:
        if not outputs["predict_valid"]:
            assert outputs["predict_hit"] == outputs["predict_target"] == outputs["predict_meta"] == 0


def test_one_bubble_per_allocation():
    print("checking that lookup_ready falls for exactly one cycle for each allocation")
    bench = Bench()
    bench.start()
    branches = {0: 0x1000, 1: 0x2000, 2: 0x3000}
    metas = {}
    for cycle in range(24):
        inputs = {}
        if cycle in (9, 10, 11):
            source = cycle - 9
            inputs = dict(update_valid=1, update_pc=branches[source], update_target=0x7700_0000 + 0x40 * source,
                          update_meta=metas[source], update_mispredict=1)
        outputs = bench.step(lookup_valid=1, lookup_pc=branches.get(cycle, 0x9_0000 + 4 * cycle), **inputs)
        if outputs["predict_valid"] and outputs["cycle"] - 6 in branches:
            metas[outputs["cycle"] - 6] = outputs["predict_meta"]
    low = [outputs["cycle"] for outputs in bench.outputs if not outputs["lookup_ready"]]
    # Updates start in 10, 15 and 20, and each allocating update blocks its U3 cycle
    print(f"  lookup_ready low in cycles {low}")
    assert low == [13, 18, 23]

    print("checking that each branch now has a way holding its new target in slot 0")
    bench.idle(3)
    for source, pc in branches.items():
        set_index = itp.main_set_hash(pc)
        ways = [way for way in range(itp.MAIN_WAYS)
                if get(bench.model.main_tag[way][set_index], itp.MAIN_TAG) == itp.main_tag_hash(pc)]
        assert len(ways) == 1
        slot = get(bench.model.main_target[ways[0]][set_index], itp.slot_place(0))
        region = bench.model.regions[get(slot, itp.SLOT_POINTER)].region
        assert region << 22 | get(slot, itp.SLOT_OFFSET) == 0x7700_0000 + 0x40 * source


def test_ready_low_while_checkpoints_live():
    for checkpoints in (16, 20):
        print(f"checking that lookup_ready is low with {checkpoints} checkpoints live and returns after a free")
        bench = Bench(checkpoints)
        bench.start()
        for _ in range(checkpoints):
            bench.lookup(0x40)
        first_meta = None
        for _ in range(6):
            outputs = bench.step(lookup_valid=1, lookup_pc=0x40)
            assert not outputs["lookup_ready"]
            if outputs["predict_valid"] and first_meta is None:
                first_meta = outputs["predict_meta"]
        assert bench.model.live_count() == checkpoints
        outputs = bench.update(0x40, 0x80, first_meta)
        assert not outputs["lookup_ready"]
        assert not bench.step()["lookup_ready"]
        print("  update taken, one checkpoint freed")
        assert bench.step()["lookup_ready"]


def test_repair_frees_younger_and_restores():
    print("checking a repair: younger checkpoints freed, history restored, push applied on top")
    bench = Bench()
    bench.start()
    pushes = [(1, 2), (0, 1), (1, 3), (1, 1), (0, 2), (1, 0)]
    for cycle, (taken, path) in enumerate(pushes):
        push = dict(history_push_valid=1, history_push_taken=taken, history_push_path=path)
        if cycle < 4:
            bench.lookup(0x100 * (cycle + 1), **push)
        else:
            bench.step(**push)
    bench.idle(4)
    assert bench.model.live_count() == 4

    # Lookup 1 saw only the first push
    expected = itp.History()
    expected.push(*pushes[0])
    expected.push(0, 3)
    bench.step(history_repair_valid=1, history_repair_checkpoint=1,
               history_push_valid=1, history_push_taken=0, history_push_path=3)
    outputs = bench.lookup(0x500)
    print(f"  live checkpoints after the repair: {bench.model.live_count()}")
    assert bench.model.live_count() == 3
    assert bench.model.history.snapshot() == expected.snapshot()
    bench.idle(7)
    assert bench.model.checkpoints[2].snapshot == expected.snapshot()
    assert bench.predictions()[-1]["predict_meta"] & 0x1F == 2
    assert len(bench.predictions()) == 5


def test_repair_of_free_checkpoint_is_ignored():
    print("checking that a repair naming a free checkpoint restores and frees nothing")
    bench = Bench()
    bench.start()
    bench.lookup(0x100, history_push_valid=1, history_push_taken=1, history_push_path=1)
    bench.lookup(0x200)
    bench.idle(2)
    expected = itp.History()
    expected.push(1, 1)
    expected.push(1, 2)
    bench.step(history_repair_valid=1, history_repair_checkpoint=7,
               history_push_valid=1, history_push_taken=1, history_push_path=2)
    bench.idle(2)
    assert bench.model.live_count() == 2
    assert bench.model.history.snapshot() == expected.snapshot()
    print("  two checkpoints still live, the push applied to the current history")


def test_update_naming_younger_checkpoint():
    print("checking an update that names checkpoint 2 while 0 is the oldest")
    bench = Bench()
    bench.start()
    target = 0x55_0000_1230
    install_main(bench.model, 0x300, [target])
    for pc in (0x100, 0x200, 0x300, 0x400, 0x500):
        bench.lookup(pc)
    bench.idle(6)
    meta = bench.predictions()[2]["predict_meta"]
    assert meta & 0x1F == 2
    bench.update(0x300, target, meta)
    bench.idle(5)
    print(f"  live checkpoints {bench.model.live_count()}, head {bench.model.head}")
    assert bench.model.live_count() == 2 and bench.model.head == 3
    set_index = itp.main_set_hash(0x300)
    for table in range(itp.SELECTOR_TABLES):
        assert get(bench.model.selector[table][set_index], itp.counter_place(0, 0)) == 6
    assert get(bench.model.main_tag[0][set_index], itp.USEFUL) == 1


def train_in_flight(bench, branches, fillers):
    """Look up the branches, then keep a filler lookup in every cycle while their updates are taken."""
    metas = {}
    for cycle in range(len(branches) + fillers):
        inputs = {}
        source = cycle - 7
        if 0 <= source < len(branches):
            pc, target = branches[source]
            inputs = dict(update_valid=1, update_pc=pc, update_target=target, update_meta=metas[source])
        pc = branches[cycle][0] if cycle < len(branches) else 0x40_0000 + 4 * cycle
        outputs = bench.lookup(pc, **inputs)
        if outputs["predict_valid"]:
            metas[outputs["cycle"] - 6] = outputs["predict_meta"]


def test_buffer_drops_oldest_when_full():
    print("checking that a fifth maintenance entry under full lookup traffic drops the oldest")
    bench = Bench()
    bench.start()
    branches = [(0x4 * (number + 1), 0x10_0000_0000 + 0x100 * number) for number in range(5)]
    for pc, target in branches:
        install_main(bench.model, pc, [target])
    train_in_flight(bench, branches, fillers=18)
    entries = [(entry.kind, entry.set_index) for entry in bench.model.buffer]
    print(f"  buffer holds {entries}")
    assert entries == [("tag", 2), ("tag", 3), ("tag", 4), ("tag", 5)]

    bench.idle(8)
    assert bench.model.buffer == []
    useful = [get(bench.model.main_tag[0][number + 1], itp.USEFUL) for number in range(5)]
    print(f"  useful bits after the buffer drains: {useful}")
    assert useful == [0, 1, 1, 1, 1]


def test_buffer_merges_by_word():
    print("checking that a second entry for one word merges in place and builds on the pending data")
    bench = Bench()
    bench.start()
    spill_pc, spill_target = 0x8, 0x22_0000_0040
    main_pc, main_target = 0x10, 0x33_0000_0080
    install_overflow(bench.model, spill_pc, spill_target, counter=1)
    install_main(bench.model, main_pc, [main_target])
    branches = [(spill_pc, spill_target), (main_pc, main_target), (spill_pc, spill_target)]
    train_in_flight(bench, branches, fillers=14)
    entries = [(entry.kind, entry.set_index) for entry in bench.model.buffer]
    level = get(bench.model.buffer[0].word, itp.OVF_COUNTER)
    print(f"  buffer holds {entries}, overflow counter {level}")
    assert entries == [("overflow", 2), ("tag", 4)]
    assert level == 3

    bench.idle(8)
    assert get(bench.model.overflow[0][2], itp.OVF_COUNTER) == 3
    assert get(bench.model.main_tag[0][4], itp.USEFUL) == 1


def test_two_records_of_one_entry():
    print("checking that a write patches a second record of the same entry")
    bench = Bench()
    bench.start()
    pc, old_target, new_target = 0x44, 0x11_0000_0100, 0x11_0000_0200
    set_index = itp.main_set_hash(pc)
    install_main(bench.model, pc, [old_target])
    bench.lookup(pc)
    bench.lookup(pc)
    bench.idle(6)
    first, second = [outputs["predict_meta"] for outputs in bench.predictions()]
    bench.update(pc, old_target, first)
    bench.idle(4)
    table_word = bench.model.main_tag[0][set_index]
    assert get(table_word, itp.USEFUL) == 1
    assert bench.model.checkpoints[1].record.tag_word == table_word
    print("  the second record's tag copy equals the table word after the useful write")

    bench.update(pc, new_target, second, mispredict=1)
    bench.idle(8)
    table_word = bench.model.main_tag[0][set_index]
    print(f"  after the slot allocation: slot_valid {get(table_word, itp.SLOT_VALID):04b}, "
          f"useful {get(table_word, itp.USEFUL):04b}")
    assert get(table_word, itp.SLOT_VALID) == 0b0011
    assert get(table_word, itp.USEFUL) == 0b0001


def test_reset_and_walk_timing():
    print("checking that both ready outputs rise 258 cycles after rst_n is sampled high")
    bench = Bench()
    bench.start()
    for _ in range(5):
        bench.lookup(0x4)
    bench.idle(3)
    outputs = bench.step(rst_n=0, lookup_valid=1, lookup_pc=0x8, update_valid=1)
    assert outputs["lookup_ready"] and outputs["update_ready"]
    following = bench.step(rst_n=0, lookup_valid=1, lookup_pc=0x8, update_valid=1)
    assert not following["lookup_ready"] and not following["update_ready"]
    valid = [outputs["predict_valid"], following["predict_valid"]] + [bench.step(rst_n=0)["predict_valid"] for _ in range(4)]
    print(f"  predict_valid from the cycle rst_n falls: {valid}")
    assert valid == [1, 1, 1, 0, 0, 0]

    released = bench.step(rst_n=1)["cycle"]
    ready_cycle = None
    while ready_cycle is None:
        outputs = bench.step(lookup_valid=1, lookup_pc=0xC, update_valid=1, update_meta=0)
        if outputs["lookup_ready"]:
            assert outputs["update_ready"]
            ready_cycle = outputs["cycle"]
    print(f"  rst_n sampled high at the end of cycle {released}, ready in cycle {ready_cycle}")
    assert ready_cycle == released + 258
    assert bench.model.live_count() == 1 and len(bench.model.queue) == 1
    assert all(word == 0 for way in bench.model.main_tag for word in way)


def test_flush():
    print("checking a flush: ready timing, cleared tables, records marked not valid")
    bench = Bench()
    bench.start()
    old_target, new_target = 0x21_0000_0010, 0x21_0000_0020
    install_main(bench.model, 0x80, [old_target])
    install_main(bench.model, 0x84, [old_target])
    bench.lookup(0x80)
    bench.lookup(0x84)
    bench.idle(6)
    first, second = [outputs["predict_meta"] for outputs in bench.predictions()]
    assert all(outputs["predict_hit"] for outputs in bench.predictions())
    bench.update(0x80, new_target, first, mispredict=1)
    bench.step()
    bench.model.access(1, itp.CONTROL, 0x3)
    outputs = bench.step()
    assert outputs["access_valid"]
    written = outputs["cycle"]
    low = []
    while True:
        outputs = bench.step()
        if outputs["lookup_ready"]:
            break
        low.append(outputs["cycle"])
    # The allocating update ends with U4 in cycle 13, so the walk runs from 14 to 269
    print(f"  flush written in {written}, ready low in {low[0]} to {low[-1]}")
    assert written == 10 and low == list(range(11, 270))
    assert all(word == 0 for way in bench.model.main_tag for word in way)
    assert not bench.model.checkpoints[1].record.record_valid

    print("  an update after the flush only frees and counts")
    bench.update(0x84, old_target, second)
    bench.idle(6)
    assert bench.model.live_count() == 0
    assert bench.model.hit_count == 2 and bench.model.mispredict_count == 1
    assert bench.model.buffer == [] and all(word == 0 for table in bench.model.selector for word in table)


def test_registers():
    print("checking the register reads and the clear of a count")
    bench = Bench()
    bench.start()
    reads = {}
    for address in (itp.CONTROL, itp.CONFIG, 0x014):
        bench.model.access(0, address)
        reads[address] = bench.step()["access_rdata"]
    assert reads == {itp.CONTROL: 1, itp.CONFIG: 20, 0x014: 0}

    bench.lookup(0x4)
    bench.lookup(0x8)
    bench.idle(6)
    metas = [outputs["predict_meta"] for outputs in bench.predictions()]
    bench.update(0x4, 0x10, metas[0], mispredict=1)
    bench.update(0x8, 0x20, metas[1], mispredict=1)
    bench.model.access(0, itp.STATUS)
    status = bench.step()["access_rdata"]
    print(f"  STATUS {status:#x}")
    assert status == 1 | 1 << 8

    print("  a clear in the cycle an update is taken keeps that update's count")
    bench.idle(3)
    bench.model.access(1, itp.MISPREDICT_COUNT)
    bench.step()
    assert bench.model.job.stage == 1, "the clear must meet the second update's U0"
    bench.model.access(0, itp.MISPREDICT_COUNT)
    assert bench.step()["access_rdata"] == 1

    print("  with enable clear a hit is presented as a miss")
    install_main(bench.model, 0xC, [0x30])
    bench.model.access(1, itp.CONTROL, 0)
    bench.idle(4)
    bench.lookup(0xC)
    bench.idle(6)
    assert bench.predictions()[-1]["predict_hit"] == 0


def squash(**inputs):
    return dict(history_repair_valid=1, history_repair_checkpoint=31, **inputs)


def push(taken, path):
    return dict(history_push_valid=1, history_push_taken=taken, history_push_path=path)


def counters_at(model, pc, snapshot, way, slot):
    rows = snapshot.indices(itp.main_set_hash(pc))
    return [get(model.selector[table][row], itp.counter_place(way, slot)) for table, row in enumerate(rows)]


def ways_with_tag(model, pc):
    set_index = itp.main_set_hash(pc)
    return [way for way in range(itp.MAIN_WAYS)
            if get(model.main_tag[way][set_index], itp.VALID)
            and get(model.main_tag[way][set_index], itp.MAIN_TAG) == itp.main_tag_hash(pc)]


def same_set(pc, number):
    """A PC in the main set of pc with another tag."""
    other = pc + number * (1 << 10 | 1 << 18)
    assert itp.main_set_hash(other) == itp.main_set_hash(pc)
    assert itp.main_tag_hash(other) != itp.main_tag_hash(pc)
    return other


def test_squash_frees_and_restores():
    print("checking a squash after reset: checkpoint 0 freed, history restored, push on top")
    bench = Bench()
    bench.start()
    expected = itp.History()
    expected.push(1, 1)
    bench.step(**push(1, 1))
    bench.lookup(0x100)
    bench.step(**push(0, 3))
    bench.step(**push(1, 2))
    bench.idle(1)
    assert bench.model.live_count() == 1
    expected.push(0, 2)
    bench.step(**squash(**push(0, 2)))
    assert bench.model.live_count() == 1
    bench.step()
    print(f"  live checkpoints after the squash: {bench.model.live_count()}")
    assert bench.model.live_count() == 0
    assert bench.model.history.snapshot() == expected.snapshot()

    print("  the next lookup takes checkpoint 0 again")
    bench.lookup(0x200)
    bench.idle(6)
    assert [outputs["predict_meta"] & 0x1F for outputs in bench.predictions()] == [0, 0]
    assert bench.model.live_count() == 1


def test_squash_unblocks_full_checkpoints():
    print("checking that a squash of sixteen wrong-path lookups brings lookup_ready back")
    bench = Bench(16)
    bench.start()
    for number in range(16):
        bench.lookup(0x1000 + 4 * number)
    outputs = bench.step(lookup_valid=1, lookup_pc=0x2000, **squash())
    assert not outputs["lookup_ready"]
    ready = [bench.step(lookup_valid=1, lookup_pc=0x2000)["lookup_ready"] for _ in range(2)]
    print(f"  lookup_ready in the two cycles after the squash: {ready}")
    assert ready == [0, 1]
    bench.idle(8)
    indices = [outputs["predict_meta"] & 0x1F for outputs in bench.predictions()]
    print(f"  predictions for checkpoints {indices}")
    assert indices == list(range(16)) + [0]
    assert bench.model.live_count() == 1


def test_squash_of_lookup_in_l1():
    print("checking a squash whose oldest freed checkpoint is the lookup of the same cycle")
    bench = Bench()
    bench.start()
    expected = itp.History()
    for taken, path in [(1, 1), (1, 2), (0, 3)]:
        bench.step(**push(taken, path))
        expected.push(taken, path)
    bench.lookup(0x300, **squash(**push(1, 0)))
    expected.push(1, 0)
    bench.lookup(0x400)
    print(f"  live checkpoints: {bench.model.live_count()}")
    assert bench.model.live_count() == 1
    bench.idle(7)
    indices = [outputs["predict_meta"] & 0x1F for outputs in bench.predictions()]
    assert indices == [0, 0]
    print("  the history is left as it was, with the push applied")
    assert bench.model.history.snapshot() == expected.snapshot()
    assert bench.model.checkpoints[0].snapshot == expected.snapshot()


def test_squash_keeps_claimed_checkpoints():
    print("checking that checkpoints claimed by accepted updates survive a squash")
    bench = Bench()
    bench.start()
    pcs = [0x100, 0x200, 0x300, 0x400]
    target = 0x66_0000_0040
    install_main(bench.model, pcs[1], [target])
    start = itp.Snapshot()
    expected = itp.History()
    expected.push(1, 3)
    bench.lookup(pcs[0])
    bench.lookup(pcs[1], **push(1, 3))
    bench.lookup(pcs[2], **push(0, 1))
    bench.lookup(pcs[3])
    bench.idle(6)
    metas = [outputs["predict_meta"] for outputs in bench.predictions()]
    bench.update(pcs[0], 0x10, metas[0])
    bench.update(pcs[1], target, metas[1])
    bench.step(**squash())
    assert bench.model.live_count() == 3 and len(bench.model.queue) == 1
    bench.step()
    print(f"  after the squash: {bench.model.live_count()} live, {len(bench.model.queue)} queued")
    assert bench.model.live_count() == 1 and len(bench.model.queue) == 1
    assert bench.model.history.snapshot() == expected.snapshot()

    bench.idle(4)
    levels = counters_at(bench.model, pcs[1], start, 0, 0)
    print(f"  the claimed update trained its slot to {levels}, live checkpoints {bench.model.live_count()}")
    assert levels == [6, 6, 6]
    assert bench.model.live_count() == 0
    bench.lookup(0x500)
    bench.idle(6)
    assert bench.predictions()[-1]["predict_meta"] & 0x1F == 2


def test_repair_cut_off():
    print("checking that a repair squashes the lookup of its own cycle and not the next")
    bench = Bench()
    bench.start()
    pc = 0x800
    set_index = itp.main_set_hash(pc)
    pushes = [(1, 1), (0, 2), (1, 3), (1, 1)]
    repair_push = (0, 1)

    # Give slot 1 the signature of the restored history and slot 0 that of the history without the repair
    restored = itp.History()
    restored.push(*repair_push)
    kept = itp.History()
    for taken, path in pushes + [repair_push]:
        kept.push(taken, path)
    assert restored.snapshot().signature() != kept.snapshot().signature()
    targets = [0x71_0000_0100, 0x71_0000_0200]
    install_main(bench.model, pc, targets)
    word = bench.model.main_tag[0][set_index]
    word = put(word, itp.signature_place(0), kept.snapshot().signature())
    word = put(word, itp.signature_place(1), restored.snapshot().signature())
    bench.model.main_tag[0][set_index] = word
    for table, row in enumerate(restored.snapshot().indices(set_index)):
        for slot in range(2):
            bench.model.selector[table][row] = put(bench.model.selector[table][row], itp.counter_place(0, slot), 5)

    bench.lookup(0x40)
    for taken, path in pushes:
        bench.step(**push(taken, path))
    bench.idle(3)
    first = bench.predictions()[0]["predict_meta"]
    bench.lookup(0x44, history_repair_valid=1, history_repair_checkpoint=first & 0x1F, **push(*repair_push))
    assert bench.model.live_count() == 2
    bench.lookup(pc)
    print(f"  live checkpoints after the repair edge: {bench.model.live_count()}")
    assert bench.model.live_count() == 2
    bench.idle(6)
    squashed, kept_lookup = bench.predictions()[1:]
    assert squashed["predict_meta"] & 0x1F == kept_lookup["predict_meta"] & 0x1F == 1
    print(f"  prediction of the lookup after the repair: {kept_lookup['predict_target']:#x}")
    assert kept_lookup["predict_hit"] and kept_lookup["predict_target"] == targets[1]

    bench.update(0x40, 0x10, first)
    bench.update(pc, targets[1], kept_lookup["predict_meta"])
    bench.idle(6)
    levels = counters_at(bench.model, pc, restored.snapshot(), 0, 1)
    print(f"  its update trained slot 1 to {levels}")
    assert levels == [6, 6, 6]
    assert get(bench.model.main_tag[0][set_index], itp.USEFUL) == 0b0010
    assert bench.model.live_count() == 0


def flush_case(queued, buffered):
    """Flush with P's lookup live, its update queued or sent later, or its useful bit in the buffer."""
    bench = Bench()
    bench.start()
    pc, old_target, new_target = 0x4C0, 0x31_0000_0040, 0x31_0000_0080
    install_main(bench.model, pc, [old_target])
    misses = [0x9000, 0x9100]
    plan = misses + [pc] if queued else [pc]
    for lookup_pc in plan:
        bench.lookup(lookup_pc)
    cycle = len(plan)
    metas = {}
    updates = []
    for lookup_pc in plan:
        target = 0x44_0000_0000 + lookup_pc if lookup_pc != pc else (old_target if buffered else new_target)
        updates.append((lookup_pc, target, int(lookup_pc != pc or not buffered)))

    # Keep a lookup in every cycle, send the updates, then write the flush
    sent = []
    while True:
        inputs = dict(lookup_valid=1, lookup_pc=0xA000 + 4 * cycle)
        if len(metas) == len(plan) and len(sent) < len(updates) and (queued or buffered):
            lookup_pc, target, mispredict = updates[len(sent)]
            inputs.update(update_valid=1, update_pc=lookup_pc, update_target=target,
                          update_meta=metas[lookup_pc], update_mispredict=mispredict)
            sent.append(lookup_pc)
        outputs = bench.step(**inputs)
        if outputs["predict_valid"] and len(metas) < len(plan):
            metas[plan[len(metas)]] = outputs["predict_meta"]
        cycle += 1
        if buffered and bench.model.buffer:
            break
        if not buffered and len(metas) == len(plan) and (len(sent) == len(updates) or not queued):
            break
    if queued:
        assert len(bench.model.queue) >= 1
    if buffered:
        assert [(entry.kind, entry.set_index) for entry in bench.model.buffer] == [("tag", itp.main_set_hash(pc))]
    bench.model.access(1, itp.CONTROL, 0x3)
    assert bench.step(lookup_valid=1, lookup_pc=0xB000)["access_valid"]
    while not bench.step()["lookup_ready"]:
        pass
    queue_at_walk_end = [entry.pc for entry in bench.model.queue]

    # Send P's update after the walk
    if not (queued or buffered):
        bench.update(pc, new_target, metas[pc], mispredict=1)
    bench.idle(12)
    low = [outputs["cycle"] for outputs in bench.outputs[-12:] if not outputs["lookup_ready"]]
    bench.lookup(pc)
    bench.idle(6)
    return bench, queue_at_walk_end, low


def test_flush_with_lookups_in_flight():
    for queued, buffered in ((0, 0), (1, 0), (0, 1)):
        label = "queued before" if queued else "in the buffer at" if buffered else "sent after"
        print(f"checking a flush under traffic with P's update {label} the flush")
        bench, queue_at_walk_end, low = flush_case(queued, buffered)
        if queued:
            print(f"  updates of {[hex(pc) for pc in queue_at_walk_end]} still queued when the walk ended")
            assert queue_at_walk_end[-1] == 0x4C0
        print(f"  lookup_ready low after the walk in {low}, next lookup of P hit {bench.predictions()[-1]['predict_hit']}")
        assert low == []
        assert all(word == 0 for way in bench.model.main_tag for word in way)
        assert all(word == 0 for way in bench.model.overflow for word in way)
        assert bench.predictions()[-1]["predict_hit"] == 0
        assert bench.model.buffer == [] and len(bench.model.queue) == 0


def test_counter_writes_patch_records():
    print("checking that two lookups of one branch that read 3 leave its counters at 5")
    start = itp.Snapshot()
    pc, target = 0x5C, 0x12_0000_0300
    bench = Bench()
    bench.start()
    install_main(bench.model, pc, [target], counter=3)
    bench.lookup(pc)
    bench.lookup(pc)
    bench.idle(6)
    first, second = [outputs["predict_meta"] for outputs in bench.predictions()]
    bench.update(pc, target, first)
    bench.update(pc, target, second)
    bench.idle(8)
    levels = counters_at(bench.model, pc, start, 0, 0)
    print(f"  counters after both updates: {levels}")
    assert levels == [5, 5, 5]

    print("checking the same when the second lookup's L1 meets the first counter write")
    bench = Bench()
    bench.start()
    install_main(bench.model, pc, [target], counter=3)
    bench.lookup(pc)
    bench.idle(6)
    first = bench.predictions()[0]["predict_meta"]
    bench.update(pc, target, first)
    bench.step()
    bench.lookup(pc)
    assert bench.model.job.stage == 2, "the second lookup must be in L1 in the first update's U2"
    bench.step()
    assert counters_at(bench.model, pc, start, 0, 0) == [4, 4, 4]
    bench.idle(5)
    second = bench.predictions()[1]["predict_meta"]
    bench.update(pc, target, second)
    bench.idle(6)
    levels = counters_at(bench.model, pc, start, 0, 0)
    print(f"  counters after both updates: {levels}")
    assert levels == [5, 5, 5]


def test_two_misses_in_flight():
    for same_target in (False, True):
        label = "the same target" if same_target else "two targets"
        print(f"checking two misses of one branch in flight with {label}")
        start = itp.Snapshot()
        pc = 0x6C
        targets = [0x13_0000_0100, 0x13_0000_0100 if same_target else 0x13_0000_0200]
        bench = Bench()
        bench.start()
        bench.lookup(pc)
        bench.lookup(pc)
        bench.idle(6)
        metas = [outputs["predict_meta"] for outputs in bench.predictions()]
        assert not any(outputs["predict_hit"] for outputs in bench.predictions())
        bench.update(pc, targets[0], metas[0], mispredict=1)
        bench.update(pc, targets[1], metas[1], mispredict=1)
        bench.idle(12)
        ways = ways_with_tag(bench.model, pc)
        bubbles = [outputs["cycle"] for outputs in bench.outputs if not outputs["lookup_ready"]]
        print(f"  ways with the tag: {ways}, lookup_ready low in {bubbles}")
        assert ways == [0]
        slot_valid = get(bench.model.main_tag[0][itp.main_set_hash(pc)], itp.SLOT_VALID)
        if same_target:
            assert slot_valid == 0b0001 and len(bubbles) == 1
        else:
            assert slot_valid == 0b0011 and len(bubbles) == 2
            assert counters_at(bench.model, pc, start, 0, 1) == [2, 2, 2]
        assert counters_at(bench.model, pc, start, 0, 0) == [2, 2, 2]

        bench.lookup(pc)
        bench.idle(6)
        assert bench.predictions()[-1]["predict_hit"]


def test_second_spill_is_skipped():
    print("checking that a second spill of one target in flight is skipped")
    pc = 0x7C
    spill_target = 0x14_0000_0900
    bench = Bench()
    bench.start()
    install_main(bench.model, pc, [0x14_0000_0100 * (slot + 1) for slot in range(4)], counter=7)
    bench.lookup(pc)
    bench.lookup(pc)
    bench.idle(6)
    metas = [outputs["predict_meta"] for outputs in bench.predictions()]
    bench.update(pc, spill_target, metas[0], mispredict=1)
    bench.update(pc, spill_target, metas[1], mispredict=1)
    bench.idle(12)
    set_index = itp.ovf_set_hash(pc)
    words = [bench.model.overflow[way][set_index] for way in range(itp.OVF_WAYS)]
    ways = [way for way, word in enumerate(words) if get(word, itp.VALID) and get(word, itp.OVF_TAG) == itp.ovf_tag_hash(pc)]
    bubbles = [outputs["cycle"] for outputs in bench.outputs if not outputs["lookup_ready"]]
    print(f"  overflow ways with the tag: {ways}, lookup_ready low in {bubbles}")
    assert ways == [0] and len(bubbles) == 1
    assert get(words[0], itp.OVF_COUNTER) == 2


def test_buffered_write_under_allocation():
    print("checking that A's buffered useful bit does not land over B's new entry in the same way")
    bench = Bench()
    bench.start()
    pc_a = 0x4
    others = [same_set(pc_a, number) for number in (1, 2, 3)]
    pc_b = same_set(pc_a, 4)
    target_a, target_b = 0x15_0000_0100, 0x15_0000_0200
    set_index = itp.main_set_hash(pc_a)
    install_main(bench.model, pc_a, [target_a], way=0)
    for way, pc in enumerate(others, start=1):
        install_main(bench.model, pc, [0x15_0000_0300 + way], way=way)
        bench.model.main_tag[way][set_index] = put(bench.model.main_tag[way][set_index], itp.USEFUL, 1)

    # Keep a lookup in every cycle until B's allocation is decided
    metas = {}
    plan = [pc_a, pc_b]
    cycle = 0
    buffered_at_decision = None
    while bench.model.job is None or bench.model.job.entry.pc != pc_b or bench.model.job.stage < 3:
        inputs = dict(lookup_valid=1, lookup_pc=plan[cycle] if cycle < 2 else 0xC000 + 4 * cycle)
        if cycle == 8:
            inputs.update(update_valid=1, update_pc=pc_a, update_target=target_a, update_meta=metas[pc_a])
        if cycle == 9:
            inputs.update(update_valid=1, update_pc=pc_b, update_target=target_b, update_meta=metas[pc_b],
                          update_mispredict=1)
        job = bench.model.job
        if job is not None and job.entry.pc == pc_b and job.stage == 2:
            buffered_at_decision = [(entry.kind, entry.set_index, entry.way) for entry in bench.model.buffer]
        outputs = bench.step(**inputs)
        if outputs["predict_valid"] and cycle - 6 < 2:
            metas[plan[cycle - 6]] = outputs["predict_meta"]
        cycle += 1
    print(f"  buffer when B's allocation was decided: {buffered_at_decision}")
    assert buffered_at_decision == [("tag", set_index, 0)]

    bench.idle(10)
    bench.lookup(pc_a)
    bench.lookup(pc_b)
    bench.idle(6)
    result_a, result_b = bench.predictions()[-2:]
    print(f"  A hit {result_a['predict_hit']}, B hit {result_b['predict_hit']} with {result_b['predict_target']:#x}")
    assert ways_with_tag(bench.model, pc_b) == [0] and ways_with_tag(bench.model, pc_a) == []
    assert not result_a["predict_hit"]
    assert result_b["predict_hit"] and result_b["predict_target"] == target_b


def test_buffered_write_during_next_update():
    for delay in range(4):
        print(f"checking a useful-bit write landing {delay} cycles after the next update of its word is taken")
        bench = Bench()
        bench.start()
        pc, old_target, new_target = 0x8C, 0x16_0000_0100, 0x16_0000_0200
        set_index = itp.main_set_hash(pc)
        install_main(bench.model, pc, [old_target])

        # Keep a lookup in every cycle but one, so that the buffered entry lands in a chosen cycle
        # The second update is taken in cycle 12, and a write lands in the cycle after a free lookup slot.
        metas = []
        second_start = None
        landed = None
        for cycle in range(40):
            inputs = {}
            if cycle < 2:
                inputs = dict(lookup_valid=1, lookup_pc=pc)
            elif cycle != 11 + delay:
                inputs = dict(lookup_valid=1, lookup_pc=0xD000 + 4 * cycle)
            if cycle == 8:
                inputs.update(update_valid=1, update_pc=pc, update_target=old_target, update_meta=metas[0])
            if cycle == 9:
                inputs.update(update_valid=1, update_pc=pc, update_target=new_target, update_meta=metas[1],
                              update_mispredict=1)
            outputs = bench.step(**inputs)
            if outputs["predict_valid"] and len(metas) < 2:
                metas.append(outputs["predict_meta"])
            job = bench.model.job
            if second_start is None and job is not None and job.entry.mispredict:
                second_start = cycle
            word = bench.model.main_tag[0][set_index]
            if landed is None and get(word, itp.USEFUL) and get(word, itp.SLOT_VALID) == 0b0001:
                landed = cycle
        print(f"  second update taken in {second_start}, buffered write landed in {landed}")
        assert second_start == 12
        if delay < 3:
            assert landed == second_start + delay
        else:
            assert landed is None
        word = bench.model.main_tag[0][set_index]
        print(f"  slot_valid {get(word, itp.SLOT_VALID):04b}, useful {get(word, itp.USEFUL):04b}")
        assert get(word, itp.SLOT_VALID) == 0b0011 and get(word, itp.USEFUL) == 0b0001


def test_spill_behind_stronger_candidate():
    print("checking that a spill of the same tag does not displace a stronger candidate in the other way")
    pc = 0x9C
    old_target, new_target = 0x17_0000_0100, 0x17_0000_0900
    bench = Bench()
    bench.start()
    install_main(bench.model, pc, [0x17_0000_0200 * (slot + 1) for slot in range(4)], counter=7)
    install_overflow(bench.model, pc, old_target, way=0, counter=3)
    bench.lookup(pc)
    bench.lookup(pc)
    bench.idle(6)
    metas = [outputs["predict_meta"] for outputs in bench.predictions()]
    bench.update(pc, new_target, metas[0], mispredict=1)
    bench.update(pc, new_target, metas[1], mispredict=1)
    bench.idle(14)
    set_index = itp.ovf_set_hash(pc)
    levels = [get(bench.model.overflow[way][set_index], itp.OVF_COUNTER) for way in range(itp.OVF_WAYS)]
    print(f"  overflow counters after both updates: {levels}")
    assert levels == [1, 1]
    offset = get(bench.model.overflow[1][set_index], itp.OVF_OFFSET)
    assert offset == new_target & itp.mask(22)


def test_refound_entry_has_no_counters():
    print("checking that an entry lost and allocated again at the same way has no valid counters")
    start = itp.Snapshot()
    pc_p = 0x4
    pc_q = same_set(pc_p, 4)
    target_p, target_q = 0x18_0000_0100, 0x18_0000_0200
    set_index = itp.main_set_hash(pc_p)
    bench = Bench()
    bench.start()
    install_main(bench.model, pc_p, [target_p], way=0, counter=5)
    for way in (1, 2, 3):
        install_main(bench.model, same_set(pc_p, way), [0x18_0000_0300 + way], way=way)
        bench.model.main_tag[way][set_index] = put(bench.model.main_tag[way][set_index], itp.USEFUL, 1)
    for pc in (pc_q, pc_p, pc_p):
        bench.lookup(pc)
    bench.idle(6)
    meta_q, meta_first, meta_second = [outputs["predict_meta"] for outputs in bench.predictions()]
    assert meta_first & 1 << 31 and meta_second & 1 << 31
    bench.update(pc_q, target_q, meta_q, mispredict=1)
    bench.update(pc_p, target_p, meta_first, mispredict=1)
    bench.update(pc_p, target_p, meta_second)
    bench.idle(16)
    word = bench.model.main_tag[0][set_index]
    levels = counters_at(bench.model, pc_p, start, 0, 0)
    print(f"  way 0 holds the tag of P again, counters {levels}, useful {get(word, itp.USEFUL):04b}")
    assert ways_with_tag(bench.model, pc_p) == [0]
    assert levels == [2, 2, 2] and get(word, itp.USEFUL) == 0


# Two maintenance words of one update
X_PC = 0x1_2340
Z_PC = X_PC ^ (1 << 26 | 1 << 38)
ALIAS_PC = X_PC ^ (1 << 2 | 1 << 34)
Y_PCS = [0x2_0040, 0x2_0080, 0x2_00C0]
X_TARGETS = [0x41_0000_0100 * (slot + 1) for slot in range(5)]
Y_TARGETS = [0x42_0000_0100 * (number + 1) for number in range(3)]
H1_PUSHES = [(1, 1), (0, 2), (1, 3), (1, 0), (0, 1), (1, 2)]


def set_counters(model, pc, snapshot, way, levels):
    for table, row in enumerate(snapshot.indices(itp.main_set_hash(pc))):
        for slot, level in enumerate(levels):
            model.selector[table][row] = put(model.selector[table][row], itp.counter_place(way, slot), level)


def two_word_bench(ovf_counter):
    """X with four slots and T4 in overflow way 0, Z and the alias of X beside it, and Y1 to Y3 elsewhere."""
    bench = Bench()
    bench.start()
    model = bench.model
    main_set = itp.main_set_hash(X_PC)
    h1 = itp.History()
    for taken, path in H1_PUSHES:
        h1.push(taken, path)
    h1_rows = h1.snapshot().indices(main_set)

    # Z shares X's main entry and the alias shares its overflow entry only
    assert (itp.main_set_hash(Z_PC), itp.main_tag_hash(Z_PC)) == (main_set, itp.main_tag_hash(X_PC))
    assert itp.ovf_set_hash(Z_PC) != itp.ovf_set_hash(X_PC)
    assert (itp.ovf_set_hash(ALIAS_PC), itp.ovf_tag_hash(ALIAS_PC)) == (itp.ovf_set_hash(X_PC), itp.ovf_tag_hash(X_PC))
    y_sets = [itp.main_set_hash(pc) for pc in Y_PCS]
    assert main_set not in h1_rows
    used = {main_set, itp.main_set_hash(ALIAS_PC), *h1_rows}
    assert len(set(y_sets)) == 3 and not used & set(y_sets)

    # Slot 1 is the pick in the empty history's rows and slot 2 under H1
    install_main(model, X_PC, X_TARGETS[:4])
    model.main_tag[0][main_set] = put(model.main_tag[0][main_set], itp.USEFUL, 0b0001)
    set_counters(model, X_PC, itp.Snapshot(), 0, [5, 7, 5, 5])
    set_counters(model, X_PC, h1.snapshot(), 0, [5, 5, 7, 5])
    install_overflow(model, X_PC, X_TARGETS[4], counter=ovf_counter)
    for pc, target in zip(Y_PCS, Y_TARGETS):
        install_main(model, pc, [target])
    return bench


def two_word_updates(bench, plan):
    """Look up the plan, the last lookup under H1, and take the updates in order with a lookup in every cycle."""
    last = len(plan) - 2 + len(H1_PUSHES)
    lookup_cycles = list(range(len(plan) - 1)) + [last]
    metas = {}
    sent = 0
    buffer_before = None
    cycle = 0
    while sent < len(plan) or bench.model.queue or bench.model.job is not None:
        lookup_pc = 0x5_0000 + 4 * cycle
        if cycle in lookup_cycles:
            lookup_pc = plan[lookup_cycles.index(cycle)][0]
        inputs = {}
        if last - len(H1_PUSHES) <= cycle < last:
            inputs.update(push(*H1_PUSHES[cycle - last + len(H1_PUSHES)]))
        if sent < len(plan) and lookup_cycles[sent] in metas:
            pc, target = plan[sent]
            inputs.update(update_valid=1, update_pc=pc, update_target=target, update_meta=metas[lookup_cycles[sent]])
            sent += 1
        job = bench.model.job
        if job is not None and job.entry.pc == plan[-1][0] and job.stage == 2:
            buffer_before = [(entry.kind, entry.set_index, entry.word) for entry in bench.model.buffer]
        outputs = bench.lookup(lookup_pc, **inputs)
        if inputs.get("update_valid"):
            assert outputs["update_ready"], f"update refused in cycle {outputs['cycle']}"
        if outputs["predict_valid"]:
            metas[outputs["cycle"] - 6] = outputs["predict_meta"]
        cycle += 1
    return buffer_before


def drain_and_look_up_alias(bench):
    bench.idle(itp.BUFFER_DEPTH + 2)
    assert bench.model.buffer == []
    bench.lookup(ALIAS_PC)
    bench.idle(6)
    outputs = bench.predictions()[-1]
    provider = outputs["predict_meta"] >> 6 & 3
    print(f"  alias of X: hit {outputs['predict_hit']}, target {outputs['predict_target']:#x}, "
          f"confidence {outputs['predict_confidence']}, provider {provider}")
    return outputs, provider


def test_two_words_tag_replaced_then_overflow_appended():
    print("checking X's tag word replaced in place in a full buffer, then dropped by its own overflow word")
    bench = two_word_bench(ovf_counter=2)
    main_set = itp.main_set_hash(X_PC)
    ovf_set = itp.ovf_set_hash(X_PC)
    y_sets = [itp.main_set_hash(pc) for pc in Y_PCS]
    plan = [(Z_PC, X_TARGETS[1])] + list(zip(Y_PCS, Y_TARGETS)) + [(X_PC, X_TARGETS[2])]
    before = two_word_updates(bench, plan)
    print(f"  buffer before X's update: {[(kind, set_index) for kind, set_index, _ in before]}")
    assert [(kind, set_index) for kind, set_index, _ in before] == [("tag", main_set)] + [("tag", set_index) for set_index in y_sets]
    assert get(before[0][2], itp.USEFUL) == 0b0011

    entries = [(entry.kind, entry.set_index) for entry in bench.model.buffer]
    print(f"  buffer after X's update: {entries}")
    assert entries == [("tag", set_index) for set_index in y_sets] + [("overflow", ovf_set)]
    assert get(bench.model.buffer[-1].word, itp.OVF_COUNTER) == 1

    outputs, provider = drain_and_look_up_alias(bench)
    word = bench.model.overflow[0][ovf_set]
    assert get(word, itp.VALID) and get(word, itp.OVF_TAG) == itp.ovf_tag_hash(X_PC)
    assert get(word, itp.OVF_COUNTER) == 1
    assert outputs["predict_hit"] and outputs["predict_target"] == X_TARGETS[4]
    assert outputs["predict_confidence"] == 1 and provider == itp.PROVIDER_OVF
    assert get(bench.model.main_tag[0][main_set], itp.USEFUL) == 0b0001


def test_two_words_overflow_replaced_then_tag_appended():
    print("checking X's overflow word replaced in place as the oldest entry, then dropped by its own tag word")
    bench = two_word_bench(ovf_counter=1)
    main_set = itp.main_set_hash(X_PC)
    ovf_set = itp.ovf_set_hash(X_PC)
    y_sets = [itp.main_set_hash(pc) for pc in Y_PCS]
    plan = [(ALIAS_PC, X_TARGETS[4])] * 2 + list(zip(Y_PCS, Y_TARGETS)) + [(X_PC, X_TARGETS[2])]
    before = two_word_updates(bench, plan)
    print(f"  buffer before X's update: {[(kind, set_index) for kind, set_index, _ in before]}")
    assert [(kind, set_index) for kind, set_index, _ in before] == [("overflow", ovf_set)] + [("tag", set_index) for set_index in y_sets]
    assert get(before[0][2], itp.OVF_COUNTER) == 3

    entries = [(entry.kind, entry.set_index) for entry in bench.model.buffer]
    print(f"  buffer after X's update: {entries}")
    assert entries == [("tag", set_index) for set_index in y_sets] + [("tag", main_set)]

    outputs, provider = drain_and_look_up_alias(bench)
    assert get(bench.model.overflow[0][ovf_set], itp.OVF_COUNTER) == 1
    assert outputs["predict_hit"] and outputs["predict_target"] == X_TARGETS[4]
    assert outputs["predict_confidence"] == 1 and provider == itp.PROVIDER_OVF
    assert get(bench.model.main_tag[0][main_set], itp.USEFUL) == 0b0101
    useful = [get(bench.model.main_tag[0][set_index], itp.USEFUL) for set_index in y_sets]
    print(f"  useful bits of Y1 to Y3: {useful}")
    assert useful == [1, 1, 1]


# One-edge rst_n pulse under traffic
def pulse_traffic(bench, cycles, pulse=None, rst_n=None):
    """Present a lookup and an update in every cycle, the update naming the newest prediction."""
    meta = 0
    for number in range(cycles):
        inputs = dict(lookup_valid=1, lookup_pc=0x6_0000 + 4 * bench.cycle, update_valid=1,
                      update_pc=0x6_0000, update_target=0x51_0000_0040, update_meta=meta)
        if number == pulse:
            inputs["rst_n"] = 0
        elif rst_n is not None:
            inputs["rst_n"] = rst_n
        outputs = bench.step(**inputs)
        if outputs["predict_valid"]:
            meta = outputs["predict_meta"]


def test_reset_pulse_under_traffic():
    for offset in (6, 7, 8):
        print(f"checking a one-edge rst_n pulse in cycle {offset} with a lookup and an update in every cycle")
        bench = Bench()
        bench.start()
        pulse_traffic(bench, offset + 1, pulse=offset)
        pulsed = bench.outputs[offset]
        assert pulsed["lookup_ready"] and pulsed["update_ready"], "nothing taken at the edge that samples the pulse"
        assert bench.model.queue and bench.model.live_count()
        pulse_traffic(bench, 258)
        print(f"  at the end of the walk: {bench.model.live_count()} live checkpoints, {len(bench.model.queue)} queued")
        assert bench.model.live_count() == 0 and not bench.model.queue
        pulse_traffic(bench, 11)

        # Nothing taken until the walk ends
        refused = [outputs["cycle"] for outputs in bench.outputs[offset + 1:]
                   if not outputs["lookup_ready"] and not outputs["update_ready"]]
        taken = [outputs["cycle"] for outputs in bench.outputs[offset + 1:]
                 if outputs["lookup_ready"] or outputs["update_ready"]]
        print(f"  both ready outputs low in cycles {refused[0]} to {refused[-1]}, taken again from {taken[0]}")
        assert refused == list(range(offset + 1, offset + 259))
        assert taken[0] == offset + 259
        late = [outputs["cycle"] for outputs in bench.outputs[offset + 3:offset + 265] if outputs["predict_valid"]]
        assert late == []

        # Lookups resume at checkpoint 0
        first = bench.outputs[offset + 265]
        assert first["predict_valid"] and first["predict_meta"] & 0x1F == 0

    print("checking that a pulse that no clk edge samples changes nothing")
    # The model sees rst_n only at edges, so such a pulse arrives as rst_n high at every edge.
    quiet = Bench()
    quiet.start()
    pulse_traffic(quiet, 40)
    glitched = Bench()
    glitched.start()
    pulse_traffic(glitched, 40, rst_n=1)
    assert glitched.outputs == quiet.outputs
    assert glitched.model.live_count() == quiet.model.live_count() and len(glitched.model.queue) == len(quiet.model.queue)
