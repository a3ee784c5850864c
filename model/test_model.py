"""Hand-worked checks of the reference model against the search rules."""

import pathlib
import re
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from vse_model import (INF, NULL, RECORDS, RESULT_EMPTY, RESULT_LAST, RESULT_TRUNCATED, SLOTS, TABLE_BIGRAM,
                       TABLE_MODEL, TABLE_TRANS, TABLE_TREE, TABLE_WORDS, Config, FrameReport, Record,
                       Restart, Search, Slot, Tables, Trace, WordEnd, add)


def node_entry(triphone=0, word=0, end=0, children=0, sibling=0, lookahead=0, after_next=0, second=0):
    return (triphone | (word << 9) | (end << 17) | (children << 18) | (sibling << 19) | (lookahead << 29)
            | (after_next << 37) | (second << 47))


def pairs_entry(pairs):
    value = 0
    for i, (word, score) in enumerate(pairs):
        value |= (word | (score << 8)) << (16 * i)
    return value


def small_tables():
    """Root with children 1 and 3. Node 1 (triphone 1) has child 2, which ends word 5. Node 3
    (triphone 3) ends word 6. Class 0 costs self 2 and next 6, class 1 self 9 and next 1."""
    tables = Tables()
    tree = tables.images[TABLE_TREE]
    tree[0] = node_entry(children=1, second=3)
    tree[1] = node_entry(triphone=1, children=1, sibling=3, lookahead=20)
    tree[2] = node_entry(triphone=2, word=5, end=1, lookahead=50)
    tree[3] = node_entry(triphone=3, word=6, end=1, lookahead=30)
    model = tables.images[TABLE_MODEL]
    model[1] = 10 | (11 << 10) | (12 << 20)
    model[2] = 20 | (21 << 10) | (22 << 20)
    model[3] = 30 | (31 << 10) | (32 << 20) | (1 << 30)
    tables.images[TABLE_TRANS][:] = [2, 9, 4, 6, 6, 1, 4, 3]
    return tables


def scores_with(values, rest=200):
    scores = [rest] * 1024
    for senone, score in values.items():
        scores[senone] = score
    return scores


def ready(tables, stream=(), base=0, pending=None):
    """An open utterance with the given current stream, B(t-1) and slot 0 restart."""
    search = Search(tables)
    search.open_utterance()
    search.stream = list(stream)
    search.best_prev = base
    search.slots[0].pending = pending
    return search


def written(search, slot, node):
    return next(record for record in search.stream if record.slot == slot and record.node == node)


class Update(unittest.TestCase):
    def run_node1(self, score0, pending_cost, score1=7):
        # Stored costs (130, 120, 150) over B = 100 renormalize to (30, 20, 50).
        record = Record(0, 1, 7, (130, 120, 150), 0, 1)
        search = ready(small_tables(), [record], base=100, pending=Restart(pending_cost, 9))
        report = search.frame(scores_with({10: score0, 11: score1, 12: 9}), False, False, Config(beam=400))
        return search, report

    def test_recursions(self):
        # a0 = min(32, 25), a1 = min(22, 36), a2 = min(52, 26)
        search, report = self.run_node1(5, 125)
        self.assertEqual(written(search, 0, 1).costs, (30, 29, 35))
        self.assertEqual(report.best, 29)

    def test_record_pointer_when_state_0_not_least(self):
        search, _ = self.run_node1(5, 125)
        self.assertEqual(written(search, 0, 1).ptr, 7)

    def test_entry_pointer_on_equal_costs(self):
        # n0 = n1 = 29, and the lower state counts as least
        search, _ = self.run_node1(4, 125)
        self.assertEqual(written(search, 0, 1).costs, (29, 29, 35))
        self.assertEqual(written(search, 0, 1).ptr, 9)

    def test_record_pointer_when_entry_not_cheaper(self):
        # x = 32 equals c0 + self, so the entry does not take state 0's path, although
        # state 0 holds the least cost
        search, _ = self.run_node1(0, 132, score1=20)
        self.assertEqual(written(search, 0, 1).costs, (32, 42, 35))
        self.assertEqual(written(search, 0, 1).ptr, 7)

    def test_best_without_costs(self):
        search = ready(small_tables())
        report = search.frame(scores_with({}), False, False, Config())
        self.assertEqual((report.items, report.best, search.best_prev), (0, 0, 0))

    def test_entry_alone(self):
        search = ready(small_tables(), pending=Restart(0, NULL))
        report = search.frame(scores_with({10: 3, 30: 8}), False, False, Config(beam=400))
        self.assertEqual(written(search, 0, 1).costs, (3, INF, INF))
        self.assertEqual(written(search, 0, 3).costs, (8, INF, INF))
        self.assertEqual(report.best, 3)


class Saturation(unittest.TestCase):
    def test_add(self):
        self.assertEqual(add(4000, 200), INF)
        self.assertEqual(add(4000, 95), INF)
        self.assertEqual(add(4000, 94), 4094)
        self.assertEqual(add(INF, 0), INF)
        self.assertEqual(add(1, 2, 3), 6)

    def test_costs_and_word_end(self):
        # Node 2 ends word 5. Renormalized c2 4080 and 4090, next cost 6, score 1.
        tables = small_tables()
        for c2, ends in ((4080, True), (4088, False)):
            search = ready(tables, [Record(0, 2, 4, (INF, INF, c2), 0, 0)])
            report = search.frame(scores_with({22: 1}), False, False, Config(beam=4095))
            n2 = written(search, 0, 2).costs[2]
            self.assertEqual(n2, add(c2, 2, 1))
            self.assertEqual(bool(report.word_ends), ends)
            if ends:
                self.assertEqual(report.word_ends[0].cost, add(n2, 6))

    def test_saturated_state(self):
        search = ready(small_tables(), [Record(0, 2, 4, (INF, 4094, 10), 0, 0)])
        search.frame(scores_with({21: 5, 22: 0}), False, False, Config(beam=4095))
        self.assertEqual(written(search, 0, 2).costs, (INF, INF, 12))


class Renormalization(unittest.TestCase):
    def test_beam_and_drop(self):
        tables = small_tables()
        kept = Record(0, 3, 4, (501, INF, 500), 1, 0)
        dropped = Record(1, 3, 4, (501, INF, 600), 1, 0)
        search = ready(tables, [kept, dropped], base=100)
        search.slots[1] = Slot(in_use=True, word=9)
        report = search.frame(scores_with({31: 0, 32: 0}), False, False, Config(beam=400))
        self.assertEqual(report.kept, 1)
        self.assertEqual(report.items, 1)
        # state 0 (401 over the beam) is lost, state 2 (400) stays: n2 = 400 + self 9
        self.assertEqual(written(search, 0, 3).costs, (INF, INF, 409))

    def test_restart_relative_to_previous_best(self):
        search = ready(small_tables(), base=1000, pending=Restart(1010, 3))
        search.frame(scores_with({10: 0, 30: 0}), False, False, Config(beam=400))
        self.assertEqual(written(search, 0, 1).costs[0], 10)


class Lookahead(unittest.TestCase):
    def entered(self, beam):
        # Exit from node 1: c2 100 + next 6, child 2 has look-ahead 50.
        search = ready(small_tables(), [Record(0, 1, 4, (INF, INF, 100), 0, 1)])
        report = search.frame(scores_with({}), False, False, Config(beam=beam))
        return report.exit_entries

    def test_exit_boundary(self):
        self.assertEqual(self.entered(156), 1)
        self.assertEqual(self.entered(155), 0)

    def test_restart_boundary(self):
        # Restart x = 10: node 1 (look-ahead 20) needs 30, node 3 (30) needs 40.
        for beam, children in ((29, 0), (30, 1), (40, 2)):
            search = ready(small_tables(), pending=Restart(10, NULL))
            report = search.frame(scores_with({}), False, False, Config(beam=beam))
            self.assertEqual(report.restart_entries, children, beam)

    def test_restart_over_beam(self):
        search = ready(small_tables(), pending=Restart(41, NULL))
        report = search.frame(scores_with({}), False, False, Config(beam=40))
        self.assertEqual(report.restart_entries, 0)


def wide_tables(children):
    """A root with leaf children 1 to n, triphone k on node k, and senone k for its first state."""
    tables = Tables()
    tree = tables.images[TABLE_TREE]
    tree[0] = node_entry(children=1)
    for k in range(1, children + 1):
        tree[k] = node_entry(triphone=k, sibling=k + 1 if k < children else 0)
        tables.images[TABLE_MODEL][k] = k | (1000 << 10) | (1001 << 20)
    tables.images[TABLE_TRANS][:] = [2, 2, 2, 2, 6, 6, 6, 6]
    return tables


def slots_restarting(tables, count=SLOTS):
    search = ready(tables)
    for slot in range(count):
        search.slots[slot] = Slot(in_use=True, word=slot, pending=Restart(0, NULL))
    return search


class ListLimits(unittest.TestCase):
    def test_full_list_without_overflow(self):
        # 16 slots x 64 children
        search = slots_restarting(wide_tables(64), 16)
        report = search.frame(scores_with({}, rest=0), False, False, Config(beam=100))
        self.assertEqual((report.items, report.scored_dropped, report.written), (1024, 0, 1024))
        self.assertEqual(search.status.list_overflow, 0)

    def test_overflow_and_high_water(self):
        # 24 slots x 48 children: 1,152 candidates, the last 128 dropped in key order. Nodes
        # 1 to 12 score 70, within the beam of 100 but not within 50 of the running best 0.
        # Slots 0 to 19 write 960 records. From item 960 (slot 20, node 1) on, only nodes 13
        # to 48 of slot 20 and nodes 13 to 16 of slot 21 are written.
        search = slots_restarting(wide_tables(48), 24)
        scores = scores_with({k: 70 for k in range(1, 13)}, rest=0)
        report = search.frame(scores, False, False, Config(beam=100))
        self.assertEqual((report.items, report.scored_dropped), (1024, 128))
        self.assertEqual(search.status.list_overflow, 1)
        self.assertEqual(report.written, 1000)
        self.assertEqual(max(record.slot for record in search.stream), 21)
        self.assertFalse(any(record.slot >= 20 and record.node <= 12 for record in search.stream))
        self.assertTrue(any(record.slot == 19 and record.node == 1 for record in search.stream))

    def test_running_best(self):
        # Node 1 scores 90 and node 2 scores 0. With beam 50, node 1 of slot 0 comes first and
        # passes its own running best, although it lies outside the frame's best plus the beam.
        # Node 1 of every later slot is tested against the running best 0 and fails.
        search = slots_restarting(wide_tables(2))
        report = search.frame(scores_with({1: 90, 2: 0}, rest=0), False, False, Config(beam=50))
        self.assertEqual(report.written, SLOTS + 1)
        self.assertEqual(report.best, 0)
        self.assertEqual(written(search, 0, 1).costs[0], 90)
        self.assertFalse(any(record.node == 1 for record in search.stream[1:]))


def language_tables():
    tables = small_tables()
    words = tables.images[TABLE_WORDS]
    words[5] = 510 | (3 << 9) | (20 << 16) | (60 << 24)
    words[6] = 100 | (0 << 9) | (30 << 16) | (45 << 24)
    words[10] = 200 | (1 << 9) | (25 << 16) | (70 << 24)
    bigram = tables.images[TABLE_BIGRAM]
    # predecessor 5, base 510 and mask 3: word 6 (6 & 3 = 2) reads bucket 0, past the end
    bigram[0] = pairs_entry([(9, 12), (6, 255), (6, 33), (6, 7)])
    bigram[511] = pairs_entry([(5, 11), (0, 255), (0, 255), (0, 255)])
    bigram[100] = pairs_entry([(10, 255), (0, 255), (0, 255), (0, 255)])
    return tables


class LanguageScore(unittest.TestCase):
    def setUp(self):
        self.search = ready(language_tables())
        entry = self.search.tables.word_entry(5)
        self.slot = Slot(in_use=True, word=5, base=entry.base, mask=entry.mask, backoff=entry.backoff)

    def test_start_mark_takes_unigram(self):
        self.assertEqual(self.search.language_score(Slot(start_mark=True), 6), 45)

    def test_hit_lowest_pair_and_wrap(self):
        # bucket (510 + 2) mod 512 = 0: pair 1 is empty, pair 2 is the first hit
        self.assertEqual(self.search.language_score(self.slot, 6), 33)

    def test_hit_on_own_bucket(self):
        # word 5: 5 & 3 = 1, bucket 511
        self.assertEqual(self.search.language_score(self.slot, 5), 11)

    def test_miss_backs_off(self):
        # word 10: 10 & 3 = 2, bucket 0 has no pair for 10: back-off 20 + unigram 70
        self.assertEqual(self.search.language_score(self.slot, 10), 90)

    def test_empty_pair_is_a_miss(self):
        # predecessor 6 has the single bucket 100, whose only pair for word 10 is empty
        entry = self.search.tables.word_entry(6)
        slot = Slot(in_use=True, word=6, base=entry.base, mask=entry.mask, backoff=entry.backoff)
        self.assertEqual(self.search.language_score(slot, 10), 30 + 70)

    def test_cost(self):
        self.search.slots[1] = self.slot
        end = WordEnd(item=0, slot=1, node=3, word=6, cost=100, ptr=4)
        self.search.merge(end, Config(lm_scale=3, word_penalty=5))
        # 100 + (33 * 3 >> 2) + 5
        self.assertEqual(end.total, 129)


class SlotMerge(unittest.TestCase):
    def setUp(self):
        self.search = ready(language_tables())
        slots = self.search.slots
        slots[1] = Slot(in_use=True, word=7)
        slots[3] = Slot(in_use=True, word=9)
        self.config = Config(lm_scale=0)

    def end(self, word, cost, ptr, slot=0):
        end = WordEnd(item=0, slot=slot, node=3, word=word, cost=cost, ptr=ptr)
        self.search.merge(end, self.config)
        return end

    def test_match_and_allocation_order(self):
        self.assertEqual(self.end(10, 50, 1).target, 2)
        self.assertEqual(self.end(7, 40, 2).target, 1)
        self.assertEqual(self.end(5, 45, 3).target, 4)
        self.assertEqual(self.end(10, 60, 4).target, 2)
        slot = self.search.slots[2]
        self.assertEqual((slot.word, slot.base, slot.mask, slot.backoff), (10, 200, 1, 25))
        self.assertEqual(self.search.slots[4].word, 5)

    def test_back_to_back_new_words(self):
        one = self.end(10, 50, 1)
        two = self.end(11, 50, 2)
        self.assertEqual((one.action, two.action, one.target, two.target), ("new", "new", 2, 4))

    def test_equal_cost_keeps_earlier(self):
        self.end(10, 50, 1)
        self.end(10, 50, 2)
        self.assertEqual(self.search.slots[2].next, Restart(50, 1))
        self.end(10, 49, 3)
        self.assertEqual(self.search.slots[2].next, Restart(49, 3))

    def test_free_slot_never_matches(self):
        self.search.slots[5] = Slot(in_use=False, word=10)
        self.assertEqual(self.end(10, 50, 1).target, 2)

    def test_start_mark_never_matches(self):
        self.search.slots[0].word = 10
        self.assertEqual(self.end(10, 50, 1).target, 2)

    def test_no_free_slot(self):
        for index in range(SLOTS):
            if not self.search.slots[index].in_use:
                self.search.slots[index] = Slot(in_use=True, word=100 + index)
        end = self.end(20, 50, 1)
        self.assertEqual((end.action, end.target), ("dropped", -1))
        self.assertEqual(self.search.status.slots_dropped, 1)
        self.assertEqual(self.end(7, 50, 1).action, "match")


class FrameEnd(unittest.TestCase):
    def test_restart_filter(self):
        search = ready(small_tables())
        search.frame_number = 12
        search.slots[1] = Slot(in_use=True, word=7, next=Restart(500, 44))
        search.slots[2] = Slot(in_use=True, word=8, next=Restart(501, 45))
        search.slots[3] = Slot(in_use=True, word=9, pending=Restart(300, 46))
        search.slots[4] = Slot(in_use=True, word=10, pending=Restart(300, 47))
        report = FrameReport(frame=0)
        search.frame_end([Record(4, 1, 47, (1, 1, 1), 0, 1)], 100, 400, report)
        slots = search.slots
        self.assertEqual(report.restart_slots, [1])
        self.assertEqual(slots[1].pending, Restart(500, 0))
        self.assertEqual(search.trace[0], Trace(word=7, frame=12, pred=44, cost=400))
        self.assertIsNone(slots[2].pending)
        self.assertFalse(slots[2].in_use)
        self.assertFalse(slots[3].in_use)
        self.assertTrue(slots[4].in_use)
        self.assertIsNone(slots[4].pending)
        self.assertTrue(all(slot.next is None for slot in slots))
        self.assertEqual(search.frame_number, 13)
        self.assertEqual(search.best_prev, 100)


class MarkPass(unittest.TestCase):
    def test_reclaim_follows_chains_one_frame_late(self):
        search = ready(small_tables())
        search.trace[0] = Trace(1, 0, NULL, 0)
        search.trace[1] = Trace(2, 3, 0, 0)
        search.trace[2] = Trace(3, 4, NULL, 0)
        search.trace[3] = Trace(4, 5, NULL, 0)
        search.roots = {1, 3}

        # roots of the frame before keep 1, its predecessor 0, and 3; record 2 is free again
        search.frame_end([Record(1, 1, 3, (1, 1, 1), 0, 1)], 0, 400, FrameReport(frame=0))
        self.assertEqual([record is not None for record in search.trace[:4]], [True, True, False, True])
        self.assertEqual(search.roots, {3})

        # a restart takes the lowest free record
        search.slots[1] = Slot(in_use=True, word=8, next=Restart(10, 3))
        search.frame_end([Record(1, 1, 3, (1, 1, 1), 0, 1)], 0, 400, FrameReport(frame=0))
        self.assertEqual(search.slots[1].pending.ptr, 0)
        self.assertEqual(search.trace[0].pred, 3)

        # nothing points anywhere now, and the records of the last frame's roots survive once more
        search.frame_end([], 0, 400, FrameReport(frame=0))
        self.assertEqual([record is not None for record in search.trace[:4]], [True, False, False, True])
        search.frame_end([], 0, 400, FrameReport(frame=0))
        self.assertTrue(all(record is None for record in search.trace))

    def test_no_free_record(self):
        search = ready(small_tables())
        for index in range(RECORDS):
            search.trace[index] = Trace(1, 0, NULL, 0)
        search.roots = set(range(RECORDS))
        search.slots[1] = Slot(in_use=True, word=8, next=Restart(10, 3))
        search.slots[2] = Slot(in_use=True, word=9, next=Restart(10, 4))
        search.frame_end([], 0, 400, FrameReport(frame=0))
        self.assertEqual(search.status.restarts_dropped, 2)
        self.assertIsNone(search.slots[1].pending)
        self.assertFalse(search.slots[1].in_use)


class Walk(unittest.TestCase):
    def closing(self, records, pending):
        search = ready(small_tables())
        for index, record in records.items():
            search.trace[index] = record
        for slot, restart in pending.items():
            search.slots[slot] = Slot(in_use=True, word=slot, pending=restart)
        return search.close()

    def test_time_order(self):
        words = self.closing({5: Trace(3, 10, 2, 0), 2: Trace(1, 4, NULL, 0)}, {1: Restart(70, 5)})
        self.assertEqual(words, [1 | (4 << 8), 3 | (10 << 8) | RESULT_LAST])

    def test_lowest_cost_then_lowest_slot(self):
        records = {5: Trace(3, 10, NULL, 0), 6: Trace(4, 10, NULL, 0), 7: Trace(8, 10, NULL, 0)}
        words = self.closing(records, {2: Restart(70, 5), 1: Restart(70, 6), 4: Restart(71, 7)})
        self.assertEqual(words, [4 | (10 << 8) | RESULT_LAST])

    def test_frame_not_decreasing(self):
        records = {5: Trace(3, 10, 2, 0), 2: Trace(1, 10, 0, 0), 0: Trace(9, 2, NULL, 0)}
        words = self.closing(records, {1: Restart(70, 5)})
        self.assertEqual(words, [3 | (10 << 8) | RESULT_LAST | RESULT_TRUNCATED])

    def test_cycle_stops(self):
        records = {5: Trace(3, 10, 2, 0), 2: Trace(1, 8, 5, 0)}
        words = self.closing(records, {1: Restart(70, 5)})
        self.assertEqual(words, [1 | (8 << 8), 3 | (10 << 8) | RESULT_LAST | RESULT_TRUNCATED])

    def test_no_hypothesis(self):
        self.assertEqual(self.closing({}, {}), [RESULT_EMPTY | RESULT_LAST])


class Utterance(unittest.TestCase):
    def test_single_word(self):
        # Word 6 at node 3 (class 1: self 9, next 1). Frames 0 to 2 walk states 0 to 2 at score 0,
        # and the word ends in frames 2 and 3. The walk starts from the restart made in frame 3.
        tables = language_tables()
        search = Search(tables)
        config = Config(beam=400)
        frames = [{30: 0}, {31: 0}, {32: 0}, {32: 0}]
        for index, values in enumerate(frames):
            report = search.frame(scores_with(values, rest=255), index == 0, index == 3, config)
        self.assertEqual(report.results, [6 | (3 << 8) | RESULT_LAST])
        self.assertEqual(report.status.frame_count, 4)
        self.assertEqual(report.status.word(), 4 << 32)

    def test_first_and_last_on_one_frame(self):
        search = Search(small_tables())
        report = search.frame(scores_with({}), True, True, Config())
        self.assertEqual(report.results, [RESULT_EMPTY | RESULT_LAST])
        self.assertEqual(report.status.frame_count, 1)

    def test_frame_outside_utterance(self):
        search = Search(small_tables())
        self.assertIsNone(search.frame(scores_with({}), False, True, Config()))
        self.assertEqual(search.status.frames_ignored, 1)


class ModelLoad(unittest.TestCase):
    def test_packets(self):
        beats = [
            (0, (1 << 28) | 1022), (0, 0x11111111), (0, 0x22222222), (0, 0x33333333), (0, 0x44444444),
            (0, 0x55555555), (1, 0x66666666),
            (0, (5 << 28) | 0), (1, 0x77777777),
            (1, (3 << 28) | 7),
            (0, (4 << 28) | 6), (0, 0x1FF), (1, 0x123),
            (0, (3 << 28) | 0xF0000 | 255), (1, 0xABCDEF01),
            (0, (1 << 28) | 5), (1, 0x99999999),
        ]
        tables = Tables.from_stream(beats)
        self.assertEqual(tables.images[TABLE_TREE][1022], 0x2222222211111111)
        self.assertEqual(tables.images[TABLE_TREE][1023], 0x4444444433333333)
        self.assertEqual(sum(tables.images[TABLE_TREE][:1022]), 0)
        self.assertEqual(tables.images[TABLE_TREE][5], 0)
        self.assertEqual(tables.images[TABLE_TRANS][6:8], [0xFF, 0x23])
        self.assertEqual(tables.images[TABLE_WORDS][255], 0xABCDEF01)
        self.assertEqual(sum(tables.images[TABLE_WORDS][:255]), 0)

    def test_config_ring(self):
        config = Config.from_ring(0x1_0153_4190)
        self.assertEqual((config.beam, config.lm_scale, config.word_penalty, config.bist_run), (400, 4, 0x53, 1))
        self.assertEqual(Config(beam=400, lm_scale=4, word_penalty=0x53, bist_run=1).ring(), 0x1534190)


class Updates(unittest.TestCase):
    def test_taken_from_the_next_frame(self):
        # Node 3 ends word 6 in frame 2, the last one. An update that raises the penalty past the
        # beam leaves no hypothesis, but only when it was written before frame 2.
        from gen_cases import Case, emit, packet, table_stream
        tables = small_tables()
        beats = []
        for table, wide in ((TABLE_MODEL, False), (TABLE_TREE, True), (TABLE_WORDS, False), (TABLE_TRANS, False)):
            beats += packet(table, 0, tables.images[table][:8], wide)
        scores = scores_with({30: 0, 31: 0, 32: 0})
        frames = [scores] * 3
        quiet, loud = Config(beam=400, lm_scale=0), Config(beam=100, lm_scale=0, word_penalty=200)
        with tempfile.TemporaryDirectory() as folder:
            _, results, _ = emit(Case("update", quiet, [frames]), beats, pathlib.Path(folder))
            _, updated, _ = emit(Case("update", quiet, [frames], {2: loud}), beats, pathlib.Path(folder))
            _, earlier, _ = emit(Case("update", quiet, [frames], {1: loud}), beats, pathlib.Path(folder))
            text = (pathlib.Path(folder) / "update" / "config.hex").read_text().split()
        self.assertEqual(results, updated)
        self.assertEqual(results, [6 | (2 << 8) | RESULT_LAST])
        self.assertEqual(earlier, [RESULT_EMPTY | RESULT_LAST])
        self.assertEqual(text[-1], f"{(1 << 48) | loud.ring():016x}")


class Sizes(unittest.TestCase):
    def test_slots_of_the_top(self):
        text = (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "vse.sv").read_text()
        found = re.search(r"parameter\s+int\s+SLOTS\s*=\s*(\d+)", text)
        self.assertIsNotNone(found, "no SLOTS parameter in rtl/vse.sv")
        self.assertEqual(SLOTS, int(found.group(1)))


class GeneratedTree(unittest.TestCase):
    def test_node_records(self):
        from gen_cases import Vocabulary
        vocab = Vocabulary()
        tables = Tables()
        tables.images[TABLE_TREE][:] = vocab.images()[TABLE_TREE]
        count = len(vocab.prefixes)
        for n in range(count):
            node = tables.node(n)
            children = tables.children(n)
            self.assertEqual(node.second_child, children[1] if len(children) > 1 else 0)
            self.assertEqual(node.sibling_after_next, tables.node(node.sibling).sibling if node.sibling else 0)
            end = n + 1
            while end < count and vocab.prefixes[end][:len(vocab.prefixes[n])] == vocab.prefixes[n]:
                end += 1
            below = [vocab.unigram[vocab.words[tables.node(k).word]] for k in range(n, end) if tables.node(k).word_end]
            self.assertEqual(node.lookahead, min(below))
            for child in children:
                self.assertTrue(n < child < end)
        self.assertLessEqual(count, 1024)
        self.assertEqual(sum(tables.node(n).word_end for n in range(1024)), 256)

    def test_saved_level_shape(self):
        # The saved-level search rests on the stream of one frame. Without the held root
        # child, one item fewer comes before the first child, and the generator must stop.
        import random
        from unittest import mock
        import gen_cases
        vocab = gen_cases.Vocabulary()
        tables = Tables.from_stream(gen_cases.table_stream(vocab.images()))
        config = Config(beam=116, lm_scale=1, word_penalty=0)
        frames = gen_cases.saved_level(vocab, tables, config, random.Random(1))
        self.assertEqual(len(frames), 3 * (len(gen_cases.SAVED_TARGET) + 2) + 3)
        with mock.patch.object(gen_cases, "LEAD", None):
            with self.assertRaisesRegex(SystemExit, "items before its first child"):
                gen_cases.saved_level(vocab, tables, config, random.Random(1))


if __name__ == "__main__":
    unittest.main()
