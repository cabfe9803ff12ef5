import random
import unittest

import mhx_model as m


KEY = 0x0123456789ABCDEF

# known answers: (writer, version, line, key) -> (word index, value)
MIX_VECTORS = [
    ((0, 0, 0, 0), 1, 0x9EA6D3E157617ACF),
    ((0, 0, 0, 0), 4, 0x7A9B4FC55D85AB7C),
    ((5, 1, 0x12345, KEY), 1, 0xA639A6B3C232C920),
    ((5, 1, 0x12345, KEY), 7, 0x5098E919C356F8DD),
    ((7, m.VERSION_MASK, (1 << 40) - 1, KEY), 3, 0x8EB4F3A08C1C14C5),
]


def rotl_by_bits(x, n):
    bits = [(x >> i) & 1 for i in range(64)]
    rotated = [bits[(i - n) % 64] for i in range(64)]
    return sum(b << i for i, b in enumerate(rotated))


class MixTest(unittest.TestCase):
    def test_known_answers(self):
        for (writer, version, line, key), index, value in MIX_VECTORS:
            words = m.line_words(m.pack_word0(writer, version, line), key)
            self.assertEqual(words[index], value)

    def test_mix_against_bitwise_rotation(self):
        word0 = m.pack_word0(3, 0x1ABCDE, 0xFEDCBA9876)
        for i in range(1, 8):
            x = word0 ^ KEY ^ (i * 0x9E3779B97F4A7C15 % (1 << 64))
            expected = x ^ rotl_by_bits(x, 13) ^ rotl_by_bits(x, 37) ^ (rotl_by_bits(x, 5) & rotl_by_bits(x, 29))
            self.assertEqual(m.mix(word0, KEY, i), expected)

    def test_beat_layout(self):
        word0 = m.pack_word0(2, 77, 0x55AA)
        beat0, beat1 = m.beats(word0, KEY)
        words = m.line_words(word0, KEY)
        self.assertEqual(m.beat_words(beat0), words[0:4])
        self.assertEqual(m.beat_words(beat1), words[4:8])
        self.assertEqual(beat0 & m.WORD_MASK, word0)
        self.assertEqual(m.unpack_word0(word0), {"writer": 2, "version": 77, "line": 0x55AA})


class GoldenTest(unittest.TestCase):
    def test_placement_is_one_to_one(self):
        places = {m.golden_place(i) for i in range(4096)}
        self.assertEqual(len(places), 4096)

    def test_strides_spread_and_272_collapses(self):
        for stride in (1, 16, 64, 256):
            banks = {m.golden_place(k * stride % 4096)[0] for k in range(16)}
            self.assertEqual(len(banks), 16, stride)
        self.assertEqual(len({m.golden_place(k * 272 % 4096)[0] for k in range(16)}), 1)

    def test_entry_packing(self):
        self.assertEqual(m.pack_entry(7, 255, m.VERSION_MASK), 0xFFFFFFFF)
        self.assertEqual(m.unpack_entry(m.pack_entry(5, 3, 1000)), (5, 3, 1000))

    def test_first_write_unchecked_then_checked(self):
        g = m.Golden()
        w = g.issue_write(9, host=1)
        self.assertEqual(g.issue_read(9), 0)
        g.done_write(9, w)
        self.assertEqual(g.issue_read(9), 1)

    def test_out_of_order_completions_keep_the_newest(self):
        # two writes applied in order, the newer completion returns first
        g = m.Golden()
        for _ in range(4):
            g.done_write(3, g.issue_write(3, host=0))
        w5 = g.issue_write(3, host=0)
        w6 = g.issue_write(3, host=0)
        g.done_write(3, w6)
        lo = g.issue_read(3)
        self.assertEqual(lo, 6)
        g.done_write(3, w5)
        self.assertEqual(g.issue_read(3), 6)
        hi, writer = g.done_read(3)
        stale = m.beats(m.pack_word0(0, 5, 0x40), KEY)
        self.assertEqual(m.check_read(stale, KEY, 0x40, lo, hi, writer), (m.FAIL_STALE, False))

    def test_distance_saturates(self):
        g = m.Golden()
        for _ in range(300):
            g.issue_write(1, host=2)
        self.assertEqual(g.get(1)[1], 255)
        self.assertEqual(g.issue_read(1), 300 - 255)

    def test_version_wraps(self):
        g = m.Golden()
        g.entries[4] = (0, 0, m.VERSION_MASK)
        self.assertEqual(g.issue_write(4, host=3), 0)
        self.assertEqual(g.issue_read(4), m.VERSION_MASK)


class ReadCheckTest(unittest.TestCase):
    def verdict(self, writer, version, line, lo, hi, golden_writer, key=KEY, poison=False):
        data = m.beats(m.pack_word0(writer, version, line), key)
        return m.check_read(data, KEY, 0x100, lo, hi, golden_writer, poison)[0]

    def test_window_edges(self):
        self.assertEqual(self.verdict(1, 10, 0x100, 10, 12, 1), m.PASS)
        self.assertEqual(self.verdict(1, 12, 0x100, 10, 12, 1), m.PASS)
        self.assertEqual(self.verdict(1, 9, 0x100, 10, 12, 1), m.FAIL_STALE)
        self.assertEqual(self.verdict(1, 13, 0x100, 10, 12, 1), m.FAIL_STALE)

    def test_window_across_wrap(self):
        top = m.VERSION_MASK
        self.assertEqual(self.verdict(1, 0, 0x100, top - 1, 2, 1), m.PASS)
        self.assertEqual(self.verdict(1, top, 0x100, top - 1, 2, 1), m.PASS)
        self.assertEqual(self.verdict(1, top - 2, 0x100, top - 1, 2, 1), m.FAIL_STALE)

    def test_writer_only_at_hi(self):
        self.assertEqual(self.verdict(2, 12, 0x100, 10, 12, 1), m.FAIL_WRITER)
        self.assertEqual(self.verdict(2, 11, 0x100, 10, 12, 1), m.PASS)

    def test_lowest_code_wins(self):
        self.assertEqual(self.verdict(2, 13, 0x104, 10, 12, 1, poison=True), m.FAIL_STALE)
        self.assertEqual(self.verdict(2, 12, 0x104, 10, 12, 1, poison=True), m.FAIL_WRITER)
        self.assertEqual(self.verdict(1, 12, 0x104, 10, 12, 1, poison=True), m.FAIL_ADDRESS)
        self.assertEqual(self.verdict(1, 12, 0x100, 10, 12, 1, poison=True), m.FAIL_POISON)
        self.assertEqual(self.verdict(1, 13, 0x100, 10, 12, 1, key=KEY ^ 1), m.FAIL_DATA)

    def test_corrupt_word(self):
        beat0, beat1 = m.beats(m.pack_word0(1, 11, 0x100), KEY)
        self.assertEqual(m.check_read((beat0, beat1 ^ 1 << 200), KEY, 0x100, 10, 12, 1)[0], m.FAIL_DATA)

    def test_unchecked_read(self):
        self.assertEqual(m.check_read(m.beats(0, 0), KEY, 0x100, 0, 12, 1, poison=True), (m.PASS, True))


class ScreenTest(unittest.TestCase):
    def setUp(self):
        self.tracker = m.Tracker()
        self.epoch = self.tracker.allocate(5, m.Tag(read=True, line=0x300, meta_field=1, meta_value=2, ld_id=3))

    def header(self, **fields):
        base = dict(drs=True, meta_field=1, meta_value=2, tag=5, epoch=self.epoch, ld_id=3, line=0x300)
        base.update(fields)
        return m.s2m_header(**base)

    def test_accept(self):
        self.assertEqual(m.screen(self.tracker, self.header()), (True, m.PASS))

    def test_protocol_failures(self):
        self.assertEqual(m.screen(self.tracker, self.header(tag=6)), (False, m.FAIL_UNKNOWN_TAG))
        self.assertEqual(m.screen(self.tracker, self.header(epoch=self.epoch + 1)), (False, m.FAIL_UNKNOWN_TAG))
        self.assertEqual(m.screen(self.tracker, self.header(drs=False)), (False, m.FAIL_KIND))
        self.assertEqual(m.screen(self.tracker, self.header(opcode=1)), (False, m.FAIL_KIND))
        self.assertEqual(m.screen(self.tracker, self.header(ld_id=4)), (True, m.FAIL_FIELD))
        self.assertEqual(m.screen(self.tracker, self.header(line=0x301)), (True, m.FAIL_FIELD))
        self.assertEqual(m.screen(self.tracker, self.header(tag=6, opcode=1)), (False, m.FAIL_UNKNOWN_TAG))

    def test_duplicate_after_release(self):
        self.tracker.release(5)
        self.assertEqual(m.screen(self.tracker, self.header()), (False, m.FAIL_UNKNOWN_TAG))

    def test_late_response_after_time_out(self):
        self.tracker.time_out(5)
        self.assertEqual(m.screen(self.tracker, self.header()), (False, m.FAIL_UNKNOWN_TAG))
        with self.assertRaises(AssertionError):
            self.tracker.allocate(5, m.Tag(read=False, line=0))

    def test_poisoned_write_completion(self):
        self.tracker.allocate(7, m.Tag(read=False, line=0x300, meta_field=1, meta_value=2, ld_id=3))
        header = self.header(drs=False, tag=7, epoch=0, poison=True)
        self.assertEqual(m.screen(self.tracker, header), (True, m.FAIL_FIELD))

    def test_header_fields(self):
        h = m.parse_s2m_header(self.header(dev_load=2, poison=True))
        self.assertEqual((h["tag"], h["epoch"], h["dev_load"], h["poison"], h["line"]), (5, self.epoch, 2, 1, 0x300))
        header = m.m2s_header(True, 1, 2, 1, 3, tag=0x55, epoch=2, host=6, ld_id=9, line=0xABCDE, version=0x1FFFFF,
                              sequence=0x7F)
        self.assertEqual(header >> 12 & 0x1FF, 2 << 7 | 0x55)
        self.assertEqual(header >> 68 & m.VERSION_MASK, 0x1FFFFF)
        self.assertEqual(header >> 89, 0x7F)


class FirstComer(m.ConflictTable):
    """The rule before claims: a released entry is freed and the first lookup after it wins."""

    def _claim(self, entry, host):
        pass


def look(table, line, group):
    """Shared writes of up to two hosts, of different ports, in one P1 cycle."""
    lines = [None, None]
    hosts = [0, 4]
    for h in group:
        lines[m.host_port(h)] = line
        hosts[m.host_port(h)] = h
    results = table.decide(lines, hosts=tuple(hosts))
    return {h: results[m.host_port(h)] for h in group}


def pairs(hosts, rng):
    """Groups of lookups for one stretch of cycles, with hosts of the two ports paired at random."""
    order = list(hosts)
    rng.shuffle(order)
    groups = []
    while order:
        h = order.pop()
        mate = next((g for g in order if m.host_port(g) != m.host_port(h)), None)
        if mate is not None and rng.random() < 0.5:
            order.remove(mate)
            groups.append((h, mate))
        else:
            groups.append((h,))
    return groups


def contend(table, hosts, releases, rng, line=0x80):
    """Hosts write one line again and again, and each waiting host retries at least once while the line is live.

    Returns the releases that each accepted write waited from its first retry. The release of the host's own
    write does not count, since a write that retries behind its own host's write claims nothing.
    """
    waited = []
    waiting = {}
    owner = hosts[0]
    entry = look(table, line, (owner,))[owner][1]
    for _ in range(releases):
        # a host with no write to the line starts one now and then, the owner included
        joining = [h for h in hosts if h not in waiting and rng.random() < 0.5]
        retrying = list(waiting) + joining + rng.sample(hosts, 2)
        for group in pairs(retrying, rng):
            for h, result in look(table, line, group).items():
                assert result[0] == m.RETRY, (h, result)
                waiting.setdefault(h, 0)
        table.release(entry)
        for h in waiting:
            if h != owner:
                waiting[h] += 1
        taken = None
        while taken is None:
            for group in pairs(rng.sample(hosts, rng.randint(1, len(hosts))), rng):
                for h, result in look(table, line, group).items():
                    if result[0] == m.ACCEPT:
                        assert taken is None
                        taken, entry = h, result[1]
                    else:
                        waiting.setdefault(h, 0)
                if taken is not None:
                    break
        waited.append(waiting.pop(taken, 0))
        owner = taken
    return waited


class ConflictTableTest(unittest.TestCase):
    def test_same_cycle_tie_alternates(self):
        ct = m.ConflictTable(depth=4)
        first = ct.decide([0x10, 0x10])
        self.assertEqual([r[0] for r in first], [m.ACCEPT, m.RETRY])
        ct.release(first[0][1])
        second = ct.decide([0x10, 0x10])
        self.assertEqual([r[0] for r in second], [m.RETRY, m.ACCEPT])

    def test_hit_retries_until_release(self):
        ct = m.ConflictTable(depth=4)
        entry = ct.decide([0x10, None])[0][1]
        self.assertEqual(ct.decide([None, 0x10])[1][0], m.RETRY)
        ct.release(entry)
        self.assertEqual(ct.decide([None, 0x10])[1][0], m.ACCEPT)

    def test_different_lines_and_full(self):
        ct = m.ConflictTable(depth=2)
        results = ct.decide([0x10, 0x20])
        self.assertEqual([r[0] for r in results], [m.ACCEPT, m.ACCEPT])
        self.assertNotEqual(results[0][1], results[1][1])
        self.assertEqual(ct.decide([0x30, None])[0], (m.RETRY, None, True))

    def test_last_free_entry_goes_to_tie_port(self):
        ct = m.ConflictTable(depth=2)
        ct.decide([0x10, None])
        self.assertEqual(ct.decide([0x20, 0x30]), [(m.ACCEPT, 1, False), (m.RETRY, None, True)])
        self.assertEqual(ct.tie_port, 1)

    def test_last_free_entry_only_among_ports_that_need_one(self):
        ct = m.ConflictTable(depth=2)
        ct.decide([0x10, None])
        self.assertEqual(ct.decide([0x10, 0x20], hosts=(1, 4)), [(m.RETRY, None, False), (m.ACCEPT, 1, False)])
        self.assertEqual(ct.tie_port, 0)

    def test_tie_passes_only_when_it_decided_an_entry(self):
        ct = m.ConflictTable(depth=2)
        ct.decide([0x10, None])
        ct.decide([0x10, 0x10], hosts=(1, 4))
        self.assertEqual(ct.tie_port, 0)
        ct.decide([None, 0x20])
        self.assertEqual(ct.decide([0x30, 0x30]), [(m.RETRY, None, True), (m.RETRY, None, False)])
        self.assertEqual(ct.tie_port, 0)
        ct = m.ConflictTable(depth=4)
        ct.decide([0x10, 0x20])
        self.assertEqual(ct.tie_port, 0)

    def test_failed_entry_skips_and_dead_table(self):
        ct = m.ConflictTable(depth=2)
        a = ct.decide([0x10, None])[0][1]
        ct.fail(a)
        self.assertEqual(ct.decide([0x10, None])[0][0], m.SKIP)
        b = ct.decide([0x20, None])[0][1]
        ct.fail(b)
        self.assertTrue(ct.dead)
        self.assertEqual(ct.decide([0x30, 0x40]), [(m.SKIP, None, False), (m.SKIP, None, False)])


class ClaimTest(unittest.TestCase):
    def hammer(self, ct, releases=20):
        """Host 0 writes one line back to back and comes first after every release, host 5 waits."""
        entry = look(ct, 0x40, (0,))[0][1]
        for release in range(1, releases + 1):
            self.assertEqual(look(ct, 0x40, (5,))[5][0], m.RETRY)
            ct.release(entry)
            own = look(ct, 0x40, (0,))[0]
            if look(ct, 0x40, (5,))[5][0] == m.ACCEPT:
                self.assertEqual(own[0], m.RETRY)
                return release
            entry = own[1]
        return None

    def test_first_comer_starves_and_claim_hands_over(self):
        self.assertIsNone(self.hammer(FirstComer(depth=4)))
        self.assertEqual(self.hammer(m.ConflictTable(depth=4)), 1)

    def test_nearest_after_owner_takes_the_claim(self):
        ct = m.ConflictTable(depth=4)
        entry = look(ct, 0x40, (2,))[2][1]
        for h, claimant in ((7, 7), (5, 5), (1, 5), (3, 3), (6, 3), (2, 3)):
            self.assertEqual(look(ct, 0x40, (h,))[h][0], m.RETRY)
            self.assertEqual(ct.claim[entry], claimant)
        ct.release(entry)
        self.assertTrue(ct.held[entry])
        self.assertEqual(look(ct, 0x40, (5, 2)), {5: (m.RETRY, None, False), 2: (m.RETRY, None, False)})
        self.assertEqual(look(ct, 0x40, (3,))[3], (m.ACCEPT, entry, False))
        self.assertEqual((ct.owner[entry], ct.claim[entry], ct.held[entry]), (3, 3, False))

    def test_same_cycle_claims_keep_the_nearer(self):
        ct = m.ConflictTable(depth=4)
        entry = look(ct, 0x40, (2,))[2][1]
        look(ct, 0x40, (3, 5))
        self.assertEqual(ct.claim[entry], 3)
        ct = m.ConflictTable(depth=4)
        entry = look(ct, 0x40, (2,))[2][1]
        look(ct, 0x40, (1, 4))
        self.assertEqual(ct.claim[entry], 4)

    def test_owner_does_not_claim_and_unclaimed_entry_is_freed(self):
        ct = m.ConflictTable(depth=4)
        entry = look(ct, 0x40, (6,))[6][1]
        self.assertEqual(look(ct, 0x40, (6,))[6][0], m.RETRY)
        ct.release(entry)
        self.assertIsNone(ct.find(0x40))

    def test_time_out_drops_the_claim(self):
        ct = m.ConflictTable(depth=4)
        entry = look(ct, 0x40, (0,))[0][1]
        look(ct, 0x40, (4,))
        ct.fail(entry)
        self.assertEqual(ct.claim[entry], ct.owner[entry])
        self.assertEqual(look(ct, 0x40, (4,))[4][0], m.SKIP)

    def test_stopped_claimant_gives_the_line_up(self):
        ct = m.ConflictTable(depth=4)
        entry = look(ct, 0x40, (0,))[0][1]
        look(ct, 0x40, (4,))
        ct.release(entry)
        self.assertEqual(look(ct, 0x40, (5,))[5][0], m.RETRY)
        ct.stop(4)
        self.assertIsNone(ct.find(0x40))
        self.assertEqual(look(ct, 0x40, (5,))[5][0], m.ACCEPT)

    def test_seven_releases_at_worst(self):
        ct = m.ConflictTable(depth=4)
        entry = look(ct, 0x40, (1,))[1][1]
        owners = []
        while not owners or owners[-1] != 0:
            for h in (0, 2, 3, 4, 5, 6, 7, 1):
                if h != ct.owner[entry]:
                    look(ct, 0x40, (h,))
            ct.release(entry)
            owners.append(ct.claim[entry])
            entry = look(ct, 0x40, (owners[-1],))[owners[-1]][1]
        self.assertEqual(owners, [2, 3, 4, 5, 6, 7, 0])

    def test_own_line_waits_one_release_more(self):
        ct = m.ConflictTable(depth=4)
        entry = look(ct, 0x40, (1,))[1][1]
        owners = []
        while not owners or owners[-1] != 1:
            for h in range(m.HOSTS):
                look(ct, 0x40, (h,))
            ct.release(entry)
            owners.append(ct.claim[entry])
            entry = look(ct, 0x40, (owners[-1],))[owners[-1]][1]
        self.assertEqual(owners, [2, 3, 4, 5, 6, 7, 0, 1])

    def test_wait_bound_under_random_contention(self):
        rng = random.Random(21)
        everyone = list(range(m.HOSTS))
        self.assertLessEqual(max(contend(m.ConflictTable(depth=4), everyone, 3000, rng)), 7)
        self.assertEqual(max(contend(m.ConflictTable(depth=4), [1, 6], 500, rng)), 1)
        self.assertEqual(max(contend(m.ConflictTable(depth=4), [2, 3], 500, rng)), 1)
        self.assertGreater(max(contend(FirstComer(depth=4), everyone, 3000, rng)), 7)


class InitializationTest(unittest.TestCase):
    def test_spent_port(self):
        tracker = m.Tracker()
        for tag in range(1 << m.TAG_BITS):
            tracker.allocate(tag, m.Tag(read=False, line=tag))
            self.assertFalse(tracker.spent)
            tracker.time_out(tag)
        self.assertTrue(tracker.spent)

    def test_drop_frees_only_the_stranded_writes_of_the_port(self):
        ct = m.ConflictTable(depth=4)
        stranded = look(ct, 0x10, (5,))[5][1]
        self.assertEqual(stranded, 3)
        timed_out = look(ct, 0x20, (6,))[6][1]
        ct.fail(timed_out)
        other_port = look(ct, 0x30, (0,))[0][1]
        handed = look(ct, 0x40, (4,))[4][1]
        look(ct, 0x40, (1,))
        ct.release(handed)
        ct.drop(1)
        self.assertIsNone(ct.find(0x10))
        self.assertEqual([ct.find(line) for line in (0x20, 0x30, 0x40)], [timed_out, other_port, handed])
        ct.stop(1)
        self.assertIsNone(ct.find(0x40))


if __name__ == "__main__":
    unittest.main()
