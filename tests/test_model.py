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
    assert not outputs["lookup_ready"] and not outputs["update_ready"]
    valid = [outputs["predict_valid"]] + [bench.step(rst_n=0)["predict_valid"] for _ in range(5)]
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
