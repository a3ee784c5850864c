"""Frame-level reference model of the VSE search, following the search rules document."""

from dataclasses import dataclass, field

INF = 0xFFF
NULL = 511
RECORDS = 511
LIST_LIMIT = 1024
HIGH_WATER = 960
SLOTS = 24
WALK_LIMIT = 512
FRAME_MAX = 0xFFF

TABLE_MODEL = 0
TABLE_TREE = 1
TABLE_BIGRAM = 2
TABLE_WORDS = 3
TABLE_TRANS = 4

TABLE_SIZES = {TABLE_MODEL: 512, TABLE_TREE: 1024, TABLE_BIGRAM: 512, TABLE_WORDS: 256, TABLE_TRANS: 8}
TABLE_BEATS = {TABLE_MODEL: 1, TABLE_TREE: 2, TABLE_BIGRAM: 2, TABLE_WORDS: 1, TABLE_TRANS: 1}

RESULT_LAST = 1 << 20
RESULT_TRUNCATED = 1 << 21
RESULT_EMPTY = 1 << 22


def add(*terms):
    total = 0
    for term in terms:
        if term >= INF:
            return INF
        total += term
    return min(total, INF)


def sub(cost, base):
    if cost >= INF:
        return INF
    assert cost >= base
    return cost - base


# Table images and field decoding

class Tables:
    def __init__(self):
        self.images = {table: [0] * size for table, size in TABLE_SIZES.items()}

    @classmethod
    def from_stream(cls, beats, tables=None):
        tables = tables or cls()
        tables.load(beats)
        return tables

    def load(self, beats):
        """Apply ml_ beats, each a (tlast, tdata) pair, with the packet rules of the interface."""
        header = True
        table = index = 0
        low = None
        for last, data in beats:
            if header:
                table = (data >> 28) & 0xF
                index = data & 0xFFFF
                low = None
                header = bool(last)
                continue
            if table in TABLE_SIZES:
                if TABLE_BEATS[table] == 1:
                    self._write(table, index, data)
                    index += 1
                elif low is None:
                    low = data
                else:
                    self._write(table, index, low | (data << 32))
                    index += 1
                    low = None
            if last:
                header = True

    def _write(self, table, index, value):
        if index < TABLE_SIZES[table]:
            if table == TABLE_TRANS:
                value &= 0xFF
            self.images[table][index] = value

    # model table
    def senones(self, triphone):
        entry = self.images[TABLE_MODEL][triphone]
        return entry & 0x3FF, (entry >> 10) & 0x3FF, (entry >> 20) & 0x3FF

    def transition_class(self, triphone):
        return (self.images[TABLE_MODEL][triphone] >> 30) & 0x3

    def self_cost(self, klass):
        return self.images[TABLE_TRANS][klass]

    def next_cost(self, klass):
        return self.images[TABLE_TRANS][4 + klass]

    # lexical tree
    def node(self, n):
        entry = self.images[TABLE_TREE][n]
        return Node(
            triphone=entry & 0x1FF,
            word=(entry >> 9) & 0xFF,
            word_end=(entry >> 17) & 1,
            has_children=(entry >> 18) & 1,
            sibling=(entry >> 19) & 0x3FF,
            lookahead=(entry >> 29) & 0xFF,
            sibling_after_next=(entry >> 37) & 0x3FF,
            second_child=(entry >> 47) & 0x3FF,
        )

    def children(self, n):
        found = []
        if self.node(n).has_children:
            child = n + 1
            while child and child < 1024 and len(found) < 1024:
                found.append(child)
                child = self.node(child).sibling
        return found

    # word index and bigram buckets
    def word_entry(self, word):
        entry = self.images[TABLE_WORDS][word]
        return WordEntry(base=entry & 0x1FF, mask=(entry >> 9) & 0x7F,
                         backoff=(entry >> 16) & 0xFF, unigram=(entry >> 24) & 0xFF)

    def bucket_pairs(self, bucket):
        entry = self.images[TABLE_BIGRAM][bucket % 512]
        return [((entry >> (16 * i)) & 0xFF, (entry >> (16 * i + 8)) & 0xFF) for i in range(4)]


@dataclass(frozen=True)
class Node:
    triphone: int
    word: int
    word_end: int
    has_children: int
    sibling: int
    lookahead: int
    sibling_after_next: int
    second_child: int


@dataclass(frozen=True)
class WordEntry:
    base: int
    mask: int
    backoff: int
    unigram: int


@dataclass(frozen=True)
class Config:
    beam: int = 400
    lm_scale: int = 4
    word_penalty: int = 0
    bist_run: int = 0

    @classmethod
    def from_ring(cls, value):
        return cls(beam=value & 0xFFF, lm_scale=(value >> 12) & 0xF,
                   word_penalty=(value >> 16) & 0xFF, bist_run=(value >> 24) & 1)

    def ring(self):
        return (self.beam & 0xFFF) | ((self.lm_scale & 0xF) << 12) \
            | ((self.word_penalty & 0xFF) << 16) | ((self.bist_run & 1) << 24)


# Search state

@dataclass
class Record:
    slot: int
    node: int
    ptr: int
    costs: tuple
    klass: int
    has_children: int

    @property
    def key(self):
        return (self.slot << 10) | self.node


@dataclass
class Restart:
    cost: int
    ptr: int


@dataclass
class Slot:
    in_use: bool = False
    start_mark: bool = False
    word: int = 0
    base: int = 0
    mask: int = 0
    backoff: int = 0
    pending: Restart = None
    next: Restart = None


@dataclass
class Trace:
    word: int
    frame: int
    pred: int
    cost: int


@dataclass
class Status:
    list_overflow: int = 0
    utterance_open: int = 0
    slots_dropped: int = 0
    restarts_dropped: int = 0
    frame_count: int = 0
    frames_ignored: int = 0

    def word(self):
        return ((self.list_overflow << 14) | (self.utterance_open << 15)
                | (min(self.slots_dropped, 255) << 16) | (min(self.restarts_dropped, 255) << 24)
                | (min(self.frame_count, FRAME_MAX) << 32))


@dataclass
class WordEnd:
    item: int
    slot: int
    node: int
    word: int
    cost: int
    ptr: int
    lm: int = 0
    total: int = 0
    target: int = -1
    action: str = ""
    pending: bool = False


@dataclass
class Meeting:
    slot: int
    node: int
    restart: bool
    record_ptr: int
    entry_ptr: int
    chosen: int
    record_frame: int
    entry_frame: int


@dataclass
class FrameReport:
    frame: int
    items: int = 0
    even: int = 0
    odd: int = 0
    kept: int = 0
    restart_entries: int = 0
    exit_entries: int = 0
    meetings: list = field(default_factory=list)
    scored_dropped: int = 0
    written: int = 0
    refused: int = 0
    word_ends: list = field(default_factory=list)
    best: int = 0
    slots_in_use: int = 0
    restarts: int = 0
    restart_slots: list = field(default_factory=list)
    restarts_dropped: int = 0
    records_freed: int = 0
    records_live: int = 0
    results: list = None
    status: Status = None


class Search:
    def __init__(self, tables, slots=SLOTS):
        self.tables = tables
        self.slot_count = slots
        self.nodes = [tables.node(n) for n in range(1024)]
        self.kids = [tables.children(n) for n in range(1024)]
        self.status = Status()
        self.open = False
        self.reset_utterance()

    def reset_utterance(self):
        self.stream = []
        self.slots = [Slot() for _ in range(self.slot_count)]
        self.trace = [None] * RECORDS
        self.roots = set()
        self.best_prev = 0
        self.frame_number = 0

    # Opening an utterance

    def open_utterance(self):
        self.reset_utterance()
        ignored = self.status.frames_ignored
        self.status = Status(frames_ignored=ignored, utterance_open=1)
        start = self.slots[0]
        start.in_use = True
        start.start_mark = True
        start.pending = Restart(0, NULL)
        self.open = True

    # One frame

    def frame(self, scores, first, last, config):
        if first:
            self.open_utterance()
        elif not self.open:
            self.status.frames_ignored += 1
            return None

        tables = self.tables
        beam = config.beam
        report = FrameReport(frame=self.frame_number)
        kept, entries, keys = self.scored_stream(config, report)
        if len(keys) > LIST_LIMIT:
            report.scored_dropped = len(keys) - LIST_LIMIT
            keys = keys[:LIST_LIMIT]
            self.status.list_overflow = 1
        report.items = len(keys)
        report.even = sum(1 for key in keys if not key & 1)
        report.odd = report.items - report.even

        # 4. to 6. update, word ends, next stream
        next_stream = []
        word_ends = []
        running = INF
        best = INF
        for item, key in enumerate(keys):
            slot, node = key >> 10, key & 0x3FF
            record = kept.get(key)
            entry = entries.get(key)
            info = self.nodes[node]
            triphone = info.triphone
            klass = tables.transition_class(triphone)
            self_cost = tables.self_cost(klass)
            next_cost = tables.next_cost(klass)
            k0, k1, k2 = tables.senones(triphone)
            c0, c1, c2 = record.costs if record else (INF, INF, INF)
            entry_cost, entry_ptr = entry if entry else (INF, NULL)

            a0 = min(add(c0, self_cost), entry_cost)
            a1 = min(add(c1, self_cost), add(c0, next_cost))
            a2 = min(add(c2, self_cost), add(c1, next_cost))
            n0 = add(a0, scores[k0])
            n1 = add(a1, scores[k1])
            n2 = add(a2, scores[k2])

            if record is None:
                ptr = entry_ptr
            elif entry_cost < add(c0, self_cost) and n0 <= n1 and n0 <= n2:
                ptr = entry_ptr
            else:
                ptr = record.ptr
            if record is not None and entry is not None:
                report.meetings.append(Meeting(slot, node, node in self.kids[0], record.ptr, entry_ptr, ptr,
                                               self.trace_frame(record.ptr), self.trace_frame(entry_ptr)))

            least = min(n0, n1, n2)
            best = min(best, least)

            # 5. word end
            if info.word_end:
                end_cost = add(n2, next_cost)
                if end_cost < INF:
                    word_ends.append(WordEnd(item, slot, node, info.word, end_cost, ptr))

            # 6. next stream
            running = min(running, least)
            written = len(next_stream)
            passes = least < INF and least <= add(running, beam)
            if written >= HIGH_WATER:
                passes = passes and least <= add(running, beam >> 1)
            # The refusal cannot happen while step 3 keeps at most 1,024 items, but it is
            # the rule as written.
            if passes:
                if written >= LIST_LIMIT:
                    report.refused += 1
                    self.status.list_overflow = 1
                else:
                    next_stream.append(Record(slot, node, ptr, (n0, n1, n2), klass, info.has_children))

        best = 0 if best >= INF else best
        report.best = best
        report.written = len(next_stream)

        # 7. word-end merge
        for end in word_ends:
            self.merge(end, config)
        report.word_ends = word_ends

        # 8. frame end
        self.frame_end(next_stream, best, beam, report)

        report.slots_in_use = sum(1 for slot in self.slots if slot.in_use)
        report.records_live = sum(1 for record in self.trace if record is not None)
        if last:
            report.results = self.close()
            report.status = Status(**vars(self.status))
        return report

    def scored_stream(self, config, report=None):
        """Steps 1 to 3 of the coming frame, without changing the search state."""
        beam = config.beam
        base = self.best_prev
        report = report or FrameReport(frame=self.frame_number)

        # 1. read and renormalize
        kept = {}
        for record in self.stream:
            costs = []
            for cost in record.costs:
                cost = sub(cost, base)
                costs.append(INF if cost > beam else cost)
            if all(cost == INF for cost in costs):
                continue
            kept[record.key] = Record(record.slot, record.node, record.ptr, tuple(costs),
                                      record.klass, record.has_children)
        report.kept = len(kept)

        # 2. entries
        entries = {}
        for index, slot in enumerate(self.slots):
            if slot.pending is None:
                continue
            entry_cost = sub(slot.pending.cost, base)
            if entry_cost > beam:
                continue
            for child in self.kids[0]:
                if add(entry_cost, self.nodes[child].lookahead) <= beam:
                    entries[(index << 10) | child] = (entry_cost, slot.pending.ptr)
                    report.restart_entries += 1
        for record in kept.values():
            if not record.has_children:
                continue
            entry_cost = add(record.costs[2], self.tables.next_cost(record.klass))
            if entry_cost >= INF:
                continue
            for child in self.kids[record.node]:
                if add(entry_cost, self.nodes[child].lookahead) <= beam:
                    key = (record.slot << 10) | child
                    assert key not in entries
                    entries[key] = (entry_cost, record.ptr)
                    report.exit_entries += 1

        # 3. scored stream, in key order
        keys = sorted(set(kept) | set(entries))
        return kept, entries, keys

    def trace_frame(self, ptr):
        record = self.trace[ptr] if ptr != NULL else None
        return None if record is None else record.frame

    def language_score(self, slot, word):
        tables = self.tables
        unigram = tables.word_entry(word).unigram
        if slot.start_mark:
            return unigram
        bucket = (slot.base + (word & slot.mask)) % 512
        for pair_word, score in tables.bucket_pairs(bucket):
            if pair_word == word and score < 255:
                return score
        return slot.backoff + unigram

    def merge(self, end, config):
        source = self.slots[end.slot]
        end.lm = self.language_score(source, end.word)
        end.total = add(end.cost, (end.lm * config.lm_scale) >> 2, config.word_penalty)

        target = None
        for index, slot in enumerate(self.slots):
            if slot.in_use and not slot.start_mark and slot.word == end.word:
                target = index
                end.action = "match"
                break
        if target is None:
            for index, slot in enumerate(self.slots):
                if not slot.in_use:
                    target = index
                    entry = self.tables.word_entry(end.word)
                    self.slots[index] = Slot(in_use=True, word=end.word, base=entry.base,
                                             mask=entry.mask, backoff=entry.backoff)
                    end.action = "new"
                    break
        if target is None:
            end.action = "dropped"
            self.status.slots_dropped += 1
            return

        end.target = target
        slot = self.slots[target]
        end.pending = slot.pending is not None
        if slot.next is None or slot.next.cost > end.total:
            slot.next = Restart(end.total, end.ptr)

    def frame_end(self, next_stream, best, beam, report):
        # 8.1 reclaim what the mark pass did not reach
        marked = self.mark(self.roots)
        for index, record in enumerate(self.trace):
            if record is not None and index not in marked:
                self.trace[index] = None
                report.records_freed += 1

        # 8.2 restarts
        roots = {record.ptr for record in next_stream}
        for slot in self.slots:
            slot.pending = None
            if slot.next is None:
                continue
            cost = sub(slot.next.cost, best)
            if cost > beam:
                continue
            free = next((i for i, record in enumerate(self.trace) if record is None), None)
            if free is None:
                self.status.restarts_dropped += 1
                report.restarts_dropped += 1
                continue
            self.trace[free] = Trace(slot.word, self.frame_number, slot.next.ptr, cost)
            slot.pending = Restart(slot.next.cost, free)
            roots.add(free)
            report.restarts += 1

        report.restart_slots = [index for index, slot in enumerate(self.slots) if slot.pending is not None]

        # 8.3 slots
        with_records = {record.slot for record in next_stream}
        for index, slot in enumerate(self.slots):
            slot.next = None
            if slot.pending is None and index not in with_records:
                self.slots[index] = Slot()

        # 8.4 swap
        roots.discard(NULL)
        self.roots = roots
        self.stream = next_stream
        self.best_prev = best
        self.frame_number = min(self.frame_number + 1, FRAME_MAX)
        self.status.frame_count = self.frame_number

    def mark(self, roots):
        marked = set()
        for root in roots:
            ptr = root
            while ptr != NULL and ptr not in marked:
                marked.add(ptr)
                record = self.trace[ptr]
                if record is None:
                    break
                ptr = record.pred
        return marked

    # Closing an utterance

    def close(self):
        self.open = False
        self.status.utterance_open = 0
        chosen = None
        for slot in self.slots:
            if slot.pending is not None and (chosen is None or slot.pending.cost < chosen.pending.cost):
                chosen = slot
        if chosen is None:
            return [RESULT_EMPTY | RESULT_LAST]

        chain = []
        truncated = False
        ptr = chosen.pending.ptr
        while ptr != NULL:
            if len(chain) == WALK_LIMIT:
                truncated = True
                break
            record = self.trace[ptr]
            if chain and record.frame >= chain[-1].frame:
                truncated = True
                break
            chain.append(record)
            ptr = record.pred

        words = [record.word | (record.frame << 8) for record in reversed(chain)]
        words[-1] |= RESULT_LAST | (RESULT_TRUNCATED if truncated else 0)
        return words


def run(tables, frames, config, slots=SLOTS):
    """Search (scores, first, last) frames; return the per-frame reports and, per utterance,
    its result words and status."""
    search = Search(tables, slots)
    reports = []
    utterances = []
    for scores, first, last in frames:
        report = search.frame(scores, first, last, config)
        if report is None:
            continue
        reports.append(report)
        if report.results is not None:
            utterances.append((report.results, report.status))
    return reports, utterances
