# ITP reference model

import copy
from collections import deque, namedtuple
from dataclasses import dataclass, field

# Sizes
PC_BITS = 47
OFFSET_BITS = 22
HISTORY_BITS = 512
SETS = 256
MAIN_WAYS = 4
SLOTS = 4
SELECTOR_TABLES = 3
OVF_WAYS = 2
REGIONS = 64
QUEUE_DEPTH = 8
BUFFER_DEPTH = 4
LATENCY = 6

# Policy values
COUNTER_MAX = 15
OVF_COUNTER_MAX = 3
NEW_COUNTER = 2
SIGNATURE_BONUS = 8
SPILL_THRESHOLD = 16

PROVIDER_NONE = 0
PROVIDER_MAIN = 1
PROVIDER_OVF = 2

# A repair naming this index frees every checkpoint that no accepted update has claimed
SQUASH = 31

# Register addresses
CONTROL = 0x000
STATUS = 0x004
HIT_COUNT = 0x008
MISPREDICT_COUNT = 0x00C
CONFIG = 0x010

# Folds as (length, width)
FOLDS = {
    "fold16": (16, 8),
    "fold64": (64, 8),
    "fold256": (256, 8),
    "fold_signature": (32, 10),
}

# Word fields as (low bit, width)
VALID = (0, 1)
MAIN_TAG = (1, 12)
SLOT_VALID = (13, 4)
USEFUL = (17, 4)
OVF_TAG = (1, 16)
OVF_POINTER = (17, 6)
OVF_OFFSET = (23, 22)
OVF_COUNTER = (45, 2)
SLOT_POINTER = (0, 6)
SLOT_OFFSET = (6, 22)


def mask(width):
    return (1 << width) - 1


def bits(value, high, low):
    return (value >> low) & mask(high - low + 1)


def get(word, place):
    low, width = place
    return (word >> low) & mask(width)


def put(word, place, value):
    low, width = place
    return (word & ~(mask(width) << low)) | ((value & mask(width)) << low)


def signature_place(slot):
    return (21 + 10 * slot, 10)


def slot_place(slot):
    return (32 * slot, 32)


def counter_place(way, slot):
    return (16 * way + 4 * slot, 4)


def slot_word(pointer, offset):
    return put(put(0, SLOT_POINTER, pointer), SLOT_OFFSET, offset)


# PC hashes
def main_set_hash(pc):
    return bits(pc, 9, 2) ^ bits(pc, 17, 10) ^ bits(pc, 25, 18)


def main_tag_hash(pc):
    return bits(pc, 13, 2) ^ bits(pc, 25, 14) ^ bits(pc, 37, 26) ^ bits(pc, 46, 38)


def ovf_set_hash(pc):
    return bits(pc, 9, 2) ^ bits(pc, 33, 26) ^ bits(pc, 41, 34)


def ovf_tag_hash(pc):
    return bits(pc, 17, 2) ^ bits(pc, 33, 18) ^ bits(pc, 46, 34)


def rotate_left(value, width):
    return ((value << 1) | (value >> (width - 1))) & mask(width)


# Overflow way chosen when both ways hit
def candidate_way(counter0, counter1):
    return int(counter1 > counter0)


# A word written to a main tag, main target or overflow macro
Write = namedtuple("Write", "kind set_index way word allocation")


@dataclass(frozen=True)
class Snapshot:
    pointer: int = 0
    path: int = 0
    fold16: int = 0
    fold64: int = 0
    fold256: int = 0
    fold_signature: int = 0

    def signature(self):
        return self.fold_signature ^ bits(self.path, 9, 0)

    def indices(self, main_set):
        return (
            main_set ^ self.fold16,
            main_set ^ self.fold64 ^ bits(self.path, 7, 0),
            main_set ^ self.fold256 ^ bits(self.path, 15, 8),
        )


class History:
    def __init__(self):
        self.buffer = [0] * HISTORY_BITS
        self.pointer = 0
        self.path = 0
        self.folds = {name: 0 for name in FOLDS}

    def snapshot(self):
        return Snapshot(self.pointer, self.path, **self.folds)

    def restore(self, snapshot):
        self.pointer = snapshot.pointer
        self.path = snapshot.path
        for name in FOLDS:
            self.folds[name] = getattr(snapshot, name)

    def push(self, taken, path_bits):
        for name, (length, width) in FOLDS.items():
            leaving = self.buffer[(self.pointer - length) % HISTORY_BITS]
            fold = rotate_left(self.folds[name], width) ^ taken
            self.folds[name] = fold ^ (leaving << (length % width))
        self.buffer[self.pointer] = taken
        self.pointer = (self.pointer + 1) % HISTORY_BITS
        self.path = ((self.path << 2) | path_bits) & 0xFFFF


@dataclass
class Record:
    record_valid: int = 0
    main_set: int = 0
    ovf_set: int = 0
    main_tag: int = 0
    ovf_tag: int = 0
    indices: tuple = (0, 0, 0)
    main_hit: int = 0
    hit_way: int = 0
    provider: int = PROVIDER_NONE
    pick: int = 0
    predicted_hit: int = 0
    ovf_hit: int = 0
    entry_hit: int = 0
    entry_way: int = 0
    counters_valid: int = 0
    ovf_found: int = 0
    ovf_way: int = 0
    counters: list = field(default_factory=lambda: [[0] * SLOTS for _ in range(SELECTOR_TABLES)])
    tag_word: int = 0
    target_word: int = 0
    way_valid: list = field(default_factory=lambda: [0] * MAIN_WAYS)
    way_useful: list = field(default_factory=lambda: [0] * MAIN_WAYS)
    ovf_word: int = 0
    ovf_valid: list = field(default_factory=lambda: [0] * OVF_WAYS)
    ovf_counter: list = field(default_factory=lambda: [0] * OVF_WAYS)

    def patch(self, write):
        if write.kind == "tag" and write.set_index == self.main_set:
            self._patch_tag(write)
        elif write.kind == "target" and write.set_index == self.main_set:
            if self.entry_hit and write.way == self.entry_way:
                self.target_word = write.word
        elif write.kind == "overflow" and write.set_index == self.ovf_set:
            self._patch_overflow(write)

    def _patch_tag(self, write):
        way, word = write.way, write.word
        self.way_valid[way] = get(word, VALID)
        self.way_useful[way] = int(get(word, USEFUL) != 0)
        same_entry = self.entry_hit and way == self.entry_way

        # Follow an allocation of this tag, or lose the entry to another tag
        # Counters stay valid only for a slot written into the entry that the lookup found.
        if write.allocation and get(word, VALID) and get(word, MAIN_TAG) == self.main_tag:
            self.counters_valid = int(self.counters_valid and same_entry)
            self.entry_hit = 1
            self.entry_way = way
            self.tag_word = word
        elif write.allocation and same_entry:
            self.entry_hit = 0
            self.counters_valid = 0
        elif same_entry:
            self.tag_word = word

    def _patch_overflow(self, write):
        way, word = write.way, write.word
        self.ovf_valid[way] = get(word, VALID)
        self.ovf_counter[way] = get(word, OVF_COUNTER)
        same_candidate = self.ovf_found and way == self.ovf_way

        # Follow a spill of this tag unless the candidate in the other way wins as at lookup
        if write.allocation and get(word, VALID) and get(word, OVF_TAG) == self.ovf_tag:
            if self.ovf_found and not same_candidate:
                levels = {way: get(word, OVF_COUNTER), self.ovf_way: get(self.ovf_word, OVF_COUNTER)}
                if candidate_way(levels[0], levels[1]) == self.ovf_way:
                    return
            self.ovf_found = 1
            self.ovf_way = way
            self.ovf_word = word
        elif write.allocation and same_candidate:
            self.ovf_found = 0
        elif same_candidate:
            self.ovf_word = word

    def patch_counter(self, table, row, way, slot, level):
        if self.indices[table] == row and way == self.entry_way:
            self.counters[table][slot] = level


@dataclass
class Checkpoint:
    snapshot: Snapshot = field(default_factory=Snapshot)
    record: Record = field(default_factory=Record)


@dataclass
class Lookup:
    pc: int
    index: int
    snapshot: Snapshot = None
    signature: int = 0
    pointer: int = 0
    offset: int = 0
    confidence: int = 0
    pick_sum: int = 0
    ovf_way: int = 0
    ovf_count: int = 0
    record: Record = None


@dataclass
class QueuedUpdate:
    pc: int
    target: int
    mispredict: int
    meta: int


@dataclass
class MaintenanceEntry:
    kind: str
    set_index: int
    way: int
    word: int


@dataclass
class RegionEntry:
    valid: int = 0
    region: int = 0
    useful: int = 0


@dataclass
class UpdateJob:
    entry: QueuedUpdate
    index: int
    train: int
    record: Record
    snapshot: Snapshot
    stage: int = 0
    counter_writes: list = field(default_factory=list)
    region_writes: list = field(default_factory=list)
    maintenance: list = field(default_factory=list)
    allocation: list = field(default_factory=list)


class Itp:
    def __init__(self, checkpoints=20):
        assert 16 <= checkpoints <= 24
        self.checkpoints_count = checkpoints
        self.cycle = 0

        # Memories keep their contents through a reset
        self.main_tag = [[0] * SETS for _ in range(MAIN_WAYS)]
        self.main_target = [[0] * SETS for _ in range(MAIN_WAYS)]
        self.selector = [[0] * SETS for _ in range(SELECTOR_TABLES)]
        self.overflow = [[0] * SETS for _ in range(OVF_WAYS)]

        self.reset_meta = 0
        self.reset_sync = 0
        self.pending_access = None
        self._clear_core()

    def _clear_core(self):
        self.history = History()
        self.push_q = None
        self.repair_q = None
        self.checkpoints = [Checkpoint() for _ in range(self.checkpoints_count)]
        self.head = 0
        self.count = 0
        self.claimed = 0
        self.pipeline = {stage: None for stage in range(1, LATENCY)}
        self.output = None
        self.queue = deque()
        self.job = None
        self.buffer = []
        self.regions = [RegionEntry() for _ in range(REGIONS)]
        self.region_round_robin = 0
        self.enable = 1
        self.hit_count = 0
        self.mispredict_count = 0
        self.walk_active = 1
        self.walk_index = 0
        self.walk_pending = 0
        self.flush_cycle = 0

    # Checkpoint queue
    def _offset(self, index):
        return (index - self.head) % self.checkpoints_count

    def live(self, index):
        return index < self.checkpoints_count and self._offset(index) < self.count

    def live_count(self):
        return self.count

    # Register port, core side
    # A posted request is made in the first cycle in which the core domain is out of reset, walks and
    # pending flushes. That cycle's step() reports it in access_valid and access_rdata.
    def access(self, write, address, data=0):
        assert self.pending_access is None
        self.pending_access = (int(bool(write)), address, data & mask(32))

    def _read_register(self, address):
        if address == CONTROL:
            return self.enable
        if address == STATUS:
            return self.count | (len(self.queue) << 8) | (len(self.buffer) << 12)
        if address == HIT_COUNT:
            return self.hit_count
        if address == MISPREDICT_COUNT:
            return self.mispredict_count
        if address == CONFIG:
            return self.checkpoints_count
        return 0

    # One clk cycle
    def step(self, inputs=None):
        inputs = inputs or {}

        def value(name, default=0):
            return int(inputs.get(name, default))

        rst_n = value("rst_n", 1)
        in_reset = not self.reset_sync
        reset_seen = not self.reset_meta or in_reset
        walk_start = not in_reset and self.walk_pending and self.job is None and self.cycle >= self.flush_cycle + 2
        walking = not in_reset and (self.walk_active or walk_start)
        busy = in_reset or walking or self.walk_pending
        bubble = self.job is not None and self.job.stage == 3

        # Drive outputs from the state at the start of the cycle
        # The ready outputs fall after the first edge that samples rst_n low, and a transfer taken at that
        # edge is lost when the core domain enters reset two edges later.
        lookup_ready = int(not reset_seen and not busy and self.count < self.checkpoints_count and not bubble)
        update_ready = int(not reset_seen and not busy and len(self.queue) < QUEUE_DEPTH)
        outputs = {
            "lookup_ready": lookup_ready,
            "update_ready": update_ready,
            "predict_valid": 0,
            "predict_hit": 0,
            "predict_target": 0,
            "predict_confidence": 0,
            "predict_meta": 0,
            "access_valid": 0,
            "access_rdata": 0,
        }
        if self.output is not None:
            outputs.update(self.output)
            outputs["predict_valid"] = 1

        access = None
        if self.pending_access is not None and not busy:
            access = self.pending_access
            self.pending_access = None
            outputs["access_valid"] = 1
            outputs["access_rdata"] = 0 if access[0] else self._read_register(access[1])

        if in_reset:
            self._clear_core()
        else:
            self._edge(value, outputs, walking, walk_start, access)

        # Shift the reset synchronizer
        self.reset_sync = self.reset_meta
        self.reset_meta = rst_n
        self.cycle += 1
        return outputs

    def _edge(self, value, outputs, walking, walk_start, access):
        lookup_accept = value("lookup_valid") and outputs["lookup_ready"]
        update_accept = value("update_valid") and outputs["update_ready"]
        l1 = self.pipeline[1]
        finished = self.pipeline[LATENCY - 1]
        job = self.job

        # Read the macros for L1, the region table for L5 and the update's inputs for U1
        if l1 is not None:
            self._read_tables(l1)
        result = self._finish(finished, walking) if finished is not None else None
        if job is not None and job.stage == 1 and job.train:
            self._plan_update(job)

        # Walk a set, or write the allocation and the oldest buffer entry that can go
        writes = []
        if walking:
            self._walk_write(self.walk_index)
        else:
            if job is not None and job.stage == 4:
                writes.extend(job.allocation)
            if l1 is None:
                busy_macros = {(write.kind, write.way) for write in writes}
                for entry in self.buffer:
                    if (entry.kind, entry.way) not in busy_macros:
                        self.buffer.remove(entry)
                        writes.append(Write(entry.kind, entry.set_index, entry.way, entry.word, False))
                        break
            for write in writes:
                self._table_write(write)

        # Repair or squash first
        repair_index = self.repair_q
        restored = None
        if repair_index == SQUASH:
            if self.count > self.claimed:
                oldest = (self.head + self.claimed) % self.checkpoints_count
                # A lookup in L1 takes the current history as its snapshot, so there is nothing to restore.
                if l1 is None or l1.index != oldest:
                    restored = self.checkpoints[oldest].snapshot
                self.count = self.claimed
        elif repair_index is not None and self.live(repair_index):
            restored = self.checkpoints[repair_index].snapshot
            self.count = self._offset(repair_index) + 1
            self.claimed = min(self.claimed, self.count)

        # Claim the checkpoints that an accepted update will free
        # The claim counts from the edge that ends its acceptance cycle, so it
        # does not hold against a squash that acts at this edge.
        if update_accept:
            index = value("update_meta") & 0x1F
            if self.live(index):
                self.claimed = max(self.claimed, self._offset(index) + 1)

        # Step the update unit, then take the next update and free its checkpoints
        hit_increment = 0
        mispredict_increment = 0
        counter_writes = []
        if job is not None:
            if job.stage == 2:
                self._apply_update(job)
                counter_writes = job.counter_writes
            if job.stage == 4 or (job.stage == 2 and not job.allocation):
                self.job = None
            else:
                job.stage += 1
        elif self.queue and not walking and not self.walk_pending:
            # A checkpoint that this edge's repair squashes counts as free here.
            entry = self.queue.popleft()
            index = entry.meta & 0x1F
            alive = self.live(index)
            record = copy.deepcopy(self.checkpoints[index].record) if alive else Record()
            snapshot = self.checkpoints[index].snapshot if alive else Snapshot()
            hit_increment = int(alive and record.predicted_hit)
            mispredict_increment = entry.mispredict
            train = int(alive and record.record_valid and self.enable)
            self.job = UpdateJob(entry, index, train, record, snapshot, stage=1)
            if alive:
                freed = self._offset(index) + 1
                self.count -= freed
                self.claimed = max(0, self.claimed - freed)
                self.head = (index + 1) % self.checkpoints_count

        # Allocate a checkpoint for the accepted lookup
        new_lookup = None
        if lookup_accept:
            index = (self.head + self.count) % self.checkpoints_count
            self.count += 1
            new_lookup = Lookup(value("lookup_pc") & mask(PC_BITS), index)

        # Write the snapshot and the record, and advance the pipeline
        self.output = result
        if finished is not None:
            self.checkpoints[finished.index].record = finished.record
        if l1 is not None:
            self.checkpoints[l1.index].snapshot = l1.snapshot
        for stage in range(LATENCY - 1, 1, -1):
            self.pipeline[stage] = self.pipeline[stage - 1]
        self.pipeline[1] = new_lookup

        # Patch every copy of the words written at this edge
        copies = [checkpoint.record for checkpoint in self.checkpoints]
        copies += [lookup.record for lookup in self.pipeline.values() if lookup is not None and lookup.record is not None]
        if self.job is not None:
            copies.append(self.job.record)
        for write in writes:
            for record in copies:
                record.patch(write)
        for write in counter_writes:
            for record in copies:
                record.patch_counter(*write)

        # Step the history: restore, then push on top
        if restored is not None:
            self.history.restore(restored)
        if self.push_q is not None:
            self.history.push(*self.push_q)
        self.push_q = None
        if value("history_push_valid"):
            self.push_q = (value("history_push_taken") & 1, value("history_push_path") & 3)
        self.repair_q = value("history_repair_checkpoint") & 0x1F if value("history_repair_valid") else None

        # Queue the accepted update
        if update_accept:
            self.queue.append(QueuedUpdate(
                value("update_pc") & mask(PC_BITS),
                value("update_target") & mask(PC_BITS),
                value("update_mispredict") & 1,
                value("update_meta") & mask(32),
            ))

        # Apply the register write and the counts
        if access is not None and access[0]:
            write_data = access[2]
            if access[1] == CONTROL:
                self.enable = write_data & 1
                if write_data & 2:
                    self.walk_pending = 1
                    self.flush_cycle = self.cycle
            elif access[1] == HIT_COUNT:
                self.hit_count = 0
            elif access[1] == MISPREDICT_COUNT:
                self.mispredict_count = 0
        self.hit_count = (self.hit_count + hit_increment) & mask(32)
        self.mispredict_count = (self.mispredict_count + mispredict_increment) & mask(32)

        # Start or advance the walk
        if walk_start:
            self.walk_pending = 0
            self.walk_active = 1
            for record in copies:
                record.record_valid = 0
            self.buffer = []
            self.regions = [RegionEntry() for _ in range(REGIONS)]
            self.region_round_robin = 0
        if walking:
            self.walk_index += 1
            if self.walk_index == SETS:
                self.walk_active = 0
                self.walk_index = 0

    def _walk_write(self, set_index):
        for way in range(MAIN_WAYS):
            self.main_tag[way][set_index] = 0
        for way in range(OVF_WAYS):
            self.overflow[way][set_index] = 0
        for table in range(SELECTOR_TABLES):
            self.selector[table][set_index] = 0

    def _table_write(self, write):
        memory = {"tag": self.main_tag, "target": self.main_target, "overflow": self.overflow}[write.kind]
        memory[write.way][write.set_index] = write.word

    # L1 to L4: hashes, macro reads, select
    # The prediction uses the words as the macros return them for L1. Later writes change only the
    # record's copies, never the predicted fields.
    def _read_tables(self, lookup):
        pc = lookup.pc
        snapshot = self.history.snapshot()
        main_set = main_set_hash(pc)
        main_tag = main_tag_hash(pc)
        ovf_set = ovf_set_hash(pc)
        ovf_tag = ovf_tag_hash(pc)
        signature = snapshot.signature()
        indices = snapshot.indices(main_set)
        rows = [self.selector[table][index] for table, index in enumerate(indices)]
        tag_words = [self.main_tag[way][main_set] for way in range(MAIN_WAYS)]
        target_words = [self.main_target[way][main_set] for way in range(MAIN_WAYS)]
        ovf_words = [self.overflow[way][ovf_set] for way in range(OVF_WAYS)]

        # Find the hit way and its best slot
        hit_way = None
        for way, word in enumerate(tag_words):
            if get(word, VALID) and get(word, MAIN_TAG) == main_tag and get(word, SLOT_VALID):
                hit_way = way
                break
        way = hit_way or 0
        counters = [[get(rows[table], counter_place(way, slot)) for slot in range(SLOTS)] for table in range(SELECTOR_TABLES)]
        sums = [sum(counters[table][slot] for table in range(SELECTOR_TABLES)) for slot in range(SLOTS)]
        pick = 0
        best_score = -1
        if hit_way is not None:
            for slot in range(SLOTS):
                if not get(tag_words[way], SLOT_VALID) >> slot & 1:
                    continue
                score = sums[slot] + (SIGNATURE_BONUS if get(tag_words[way], signature_place(slot)) == signature else 0)
                if score > best_score:
                    pick, best_score = slot, score

        # Find the overflow candidate
        ovf_hits = [get(word, VALID) and get(word, OVF_TAG) == ovf_tag for word in ovf_words]
        ovf_way = 0
        if ovf_hits[0] and ovf_hits[1]:
            ovf_way = candidate_way(get(ovf_words[0], OVF_COUNTER), get(ovf_words[1], OVF_COUNTER))
        elif ovf_hits[1]:
            ovf_way = 1
        ovf_hit = int(ovf_hits[0] or ovf_hits[1])

        # Choose the provider
        if hit_way is not None:
            provider = PROVIDER_MAIN
            slot = get(target_words[way], slot_place(pick))
            lookup.pointer = get(slot, SLOT_POINTER)
            lookup.offset = get(slot, SLOT_OFFSET)
            lookup.confidence = 3 if best_score >= 32 else 2 if best_score >= 16 else 1 if best_score >= 6 else 0
            lookup.pick_sum = sums[pick]
        elif ovf_hit:
            provider = PROVIDER_OVF
            lookup.pointer = get(ovf_words[ovf_way], OVF_POINTER)
            lookup.offset = get(ovf_words[ovf_way], OVF_OFFSET)
            lookup.confidence = get(ovf_words[ovf_way], OVF_COUNTER)
        else:
            provider = PROVIDER_NONE
        if ovf_hit:
            lookup.ovf_way = ovf_way
            lookup.ovf_count = get(ovf_words[ovf_way], OVF_COUNTER)

        lookup.snapshot = snapshot
        lookup.signature = signature
        lookup.record = Record(
            record_valid=1,
            main_set=main_set,
            ovf_set=ovf_set,
            main_tag=main_tag,
            ovf_tag=ovf_tag,
            indices=indices,
            main_hit=int(hit_way is not None),
            hit_way=way,
            provider=provider,
            pick=pick,
            ovf_hit=ovf_hit,
            entry_hit=int(hit_way is not None),
            entry_way=way,
            counters_valid=int(hit_way is not None),
            ovf_found=ovf_hit,
            ovf_way=ovf_way,
            counters=counters,
            tag_word=tag_words[way],
            target_word=target_words[way],
            way_valid=[get(word, VALID) for word in tag_words],
            way_useful=[int(get(word, USEFUL) != 0) for word in tag_words],
            ovf_word=ovf_words[ovf_way],
            ovf_valid=[get(word, VALID) for word in ovf_words],
            ovf_counter=[get(word, OVF_COUNTER) for word in ovf_words],
        )

    # L5: region read, target, metadata
    def _finish(self, lookup, walking):
        record = lookup.record
        # Read the region table and enable as they stand at the start of L5
        region = self.regions[lookup.pointer]
        hit = int(record.provider != PROVIDER_NONE and region.valid and self.enable)
        record.predicted_hit = hit
        if walking:
            record.record_valid = 0
        meta = lookup.index
        meta |= hit << 5
        meta |= record.provider << 6
        meta |= lookup.signature << 21
        if record.main_hit:
            meta |= record.hit_way << 8 | record.pick << 10 | lookup.pick_sum << 13 | 1 << 31
        if record.ovf_hit:
            meta |= lookup.ovf_way << 12 | lookup.ovf_count << 19
        return {
            "predict_hit": hit,
            "predict_target": (region.region << OFFSET_BITS | lookup.offset) if hit else 0,
            "predict_confidence": lookup.confidence if hit else 0,
            "predict_meta": meta,
        }

    # U1: decide counters, useful bits, victim, spill and region
    def _pending(self, kind, set_index, way):
        for entry in self.buffer:
            if (entry.kind, entry.set_index, entry.way) == (kind, set_index, way):
                return entry.word
        return None

    def _plan_update(self, job):
        entry = job.entry
        record = job.record
        main_set = main_set_hash(entry.pc)
        main_tag = main_tag_hash(entry.pc)
        ovf_set = ovf_set_hash(entry.pc)
        ovf_tag = ovf_tag_hash(entry.pc)
        signature = job.snapshot.signature()
        indices = job.snapshot.indices(main_set)
        region = entry.target >> OFFSET_BITS
        offset = entry.target & mask(OFFSET_BITS)
        way = record.entry_way

        # Search the region table
        pointer = None
        for number, candidate in enumerate(self.regions):
            if candidate.valid and candidate.region == region:
                pointer = number
                break

        # Take pending buffer data in place of the record's copies
        tag_word = self._pending("tag", main_set, way)
        if tag_word is None:
            tag_word = record.tag_word
        ovf_word = self._pending("overflow", ovf_set, record.ovf_way)
        if ovf_word is None:
            ovf_word = record.ovf_word

        # Judge the main entry and the overflow candidate
        main_current = record.entry_hit and get(tag_word, VALID) and get(tag_word, MAIN_TAG) == main_tag
        match = None
        if main_current and pointer is not None:
            for slot in range(SLOTS):
                slot_bits = get(record.target_word, slot_place(slot))
                if (get(tag_word, SLOT_VALID) >> slot & 1 and get(slot_bits, SLOT_POINTER) == pointer
                        and get(slot_bits, SLOT_OFFSET) == offset):
                    match = slot
                    break
        ovf_current = record.ovf_found and get(ovf_word, VALID) and get(ovf_word, OVF_TAG) == ovf_tag
        ovf_correct = (ovf_current and pointer is not None and get(ovf_word, OVF_POINTER) == pointer
                       and get(ovf_word, OVF_OFFSET) == offset)
        own_counters = (record.provider == PROVIDER_MAIN and main_current and record.entry_way == record.hit_way
                        and record.counters_valid)
        pick_right = own_counters and match == record.pick

        # Train the counters from the patched copies
        # Every counter of a trained slot is written, saturated or not, because the mask is per slot.
        counters = {}
        if own_counters and match is not None:
            for table in range(SELECTOR_TABLES):
                counters[(table, way, match)] = min(COUNTER_MAX, record.counters[table][match] + 1)
        if own_counters and match != record.pick:
            for table in range(SELECTOR_TABLES):
                counters[(table, way, record.pick)] = max(0, record.counters[table][record.pick] - 1)

        # Set useful bits and move the overflow counter
        maintenance = []
        if pick_right and not ovf_correct:
            new_word = put(tag_word, USEFUL, get(tag_word, USEFUL) | 1 << record.pick)
            if new_word != tag_word:
                maintenance.append(MaintenanceEntry("tag", main_set, way, new_word))
            job.region_writes.append(("useful", pointer))
        if ovf_current:
            level = get(ovf_word, OVF_COUNTER)
            level = min(OVF_COUNTER_MAX, level + 1) if ovf_correct else max(0, level - 1)
            new_word = put(ovf_word, OVF_COUNTER, level)
            if new_word != ovf_word:
                maintenance.append(MaintenanceEntry("overflow", ovf_set, record.ovf_way, new_word))

        # Choose what to allocate
        plan = None
        if entry.mispredict and match is None:
            # Take every sum as 0 without valid counters, so the victim is the lowest invalid slot or slot 0.
            sums = [0] * SLOTS
            if own_counters:
                sums = [sum(record.counters[table][slot] for table in range(SELECTOR_TABLES)) for slot in range(SLOTS)]
            if main_current:
                slot_valid = get(tag_word, SLOT_VALID)
                invalid = [slot for slot in range(SLOTS) if not slot_valid >> slot & 1]
                victim = invalid[0] if invalid else min(range(SLOTS), key=lambda slot: (sums[slot], slot))
                if not invalid and sums[victim] >= SPILL_THRESHOLD:
                    plan = "spill"
                else:
                    plan = "slot"
            else:
                plan = "way"
            if plan == "spill" and ovf_correct:
                plan = None

        # Allocate a region entry when the target's region is missing
        if plan is not None and pointer is None:
            pointer = self._choose_region(job)
            job.region_writes.append(("allocate", pointer, region))

        # Build the allocated words
        allocation = []
        if plan == "slot":
            new_tag = put(tag_word, SLOT_VALID, get(tag_word, SLOT_VALID) | 1 << victim)
            new_tag = put(new_tag, USEFUL, get(new_tag, USEFUL) & ~(1 << victim))
            new_tag = put(new_tag, signature_place(victim), signature)
            new_target = put(record.target_word, slot_place(victim), slot_word(pointer, offset))
            allocation = [Write("tag", main_set, way, new_tag, True), Write("target", main_set, way, new_target, True)]
            for table in range(SELECTOR_TABLES):
                counters[(table, way, victim)] = NEW_COUNTER
        elif plan == "way":
            if 0 in record.way_valid:
                new_way = record.way_valid.index(0)
            elif 0 in record.way_useful:
                new_way = record.way_useful.index(0)
            else:
                new_way = main_tag & 3
            new_tag = put(put(put(put(0, VALID, 1), MAIN_TAG, main_tag), SLOT_VALID, 1), signature_place(0), signature)
            allocation = [Write("tag", main_set, new_way, new_tag, True),
                          Write("target", main_set, new_way, slot_word(pointer, offset), True)]
            for table in range(SELECTOR_TABLES):
                counters[(table, new_way, 0)] = NEW_COUNTER
        elif plan == "spill":
            if 0 in record.ovf_valid:
                new_way = record.ovf_valid.index(0)
            else:
                new_way = int(record.ovf_counter[1] < record.ovf_counter[0])
            new_word = put(put(put(put(put(0, VALID, 1), OVF_TAG, ovf_tag), OVF_POINTER, pointer), OVF_OFFSET, offset), OVF_COUNTER, 1)
            allocation = [Write("overflow", ovf_set, new_way, new_word, True)]

        # Leave out maintenance that the allocation overwrites
        allocated = {(write.kind, write.set_index, write.way) for write in allocation}
        job.maintenance = [item for item in maintenance if (item.kind, item.set_index, item.way) not in allocated]
        job.allocation = allocation
        job.counter_writes = [(table, indices[table], slot_way, slot, level) for (table, slot_way, slot), level in counters.items()]

    def _choose_region(self, job):
        for number, entry in enumerate(self.regions):
            if not entry.valid:
                return number
        for number, entry in enumerate(self.regions):
            if not entry.useful:
                return number
        job.region_writes.append(("clear_useful",))
        job.region_writes.append(("advance",))
        return self.region_round_robin

    # U2: counter, region and buffer writes, allocation decision
    def _apply_update(self, job):
        for table, row, way, slot, level in job.counter_writes:
            self.selector[table][row] = put(self.selector[table][row], counter_place(way, slot), level)

        for write in job.region_writes:
            if write[0] == "clear_useful":
                for entry in self.regions:
                    entry.useful = 0
            elif write[0] == "advance":
                self.region_round_robin = (self.region_round_robin + 1) % REGIONS
        for write in job.region_writes:
            if write[0] == "useful":
                self.regions[write[1]].useful = 1
            elif write[0] == "allocate":
                self.regions[write[1]] = RegionEntry(1, write[2], 0)

        allocated = {(write.kind, write.set_index, write.way) for write in job.allocation}
        self.buffer = [entry for entry in self.buffer if (entry.kind, entry.set_index, entry.way) not in allocated]

        # Replace words in place first, then append, tag word before overflow word
        # An append into a full buffer drops the oldest entry even when this update has just replaced it.
        appends = []
        for item in job.maintenance:
            for entry in self.buffer:
                if (entry.kind, entry.set_index, entry.way) == (item.kind, item.set_index, item.way):
                    entry.word = item.word
                    break
            else:
                appends.append(item)
        for item in sorted(appends, key=lambda item: item.kind != "tag"):
            if len(self.buffer) == BUFFER_DEPTH:
                self.buffer.pop(0)
            self.buffer.append(item)
