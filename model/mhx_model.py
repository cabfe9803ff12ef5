#!/usr/bin/env python3
LINE_BITS = 40
INDEX_BITS = 12
VERSION_BITS = 21
DISTANCE_BITS = 8
HOST_BITS = 3
TAG_BITS = 7
EPOCH_BITS = 2

VERSION_MASK = (1 << VERSION_BITS) - 1
DISTANCE_MAX = (1 << DISTANCE_BITS) - 1
WORD_MASK = (1 << 64) - 1
GOLDEN_RATIO = 0x9E3779B97F4A7C15

# failure codes, the lowest applicable one is reported
PASS = 0
FAIL_DATA = 1
FAIL_STALE = 2
FAIL_WRITER = 3
FAIL_ADDRESS = 4
FAIL_POISON = 5
FAIL_UNKNOWN_TAG = 6
FAIL_KIND = 7
FAIL_FIELD = 8
FAIL_TIMEOUT = 9

ACCEPT = "accept"
RETRY = "retry"
SKIP = "skip"


def serial_diff(a, b):
    return (a - b) & VERSION_MASK


def rotl(x, n):
    return ((x << n) | (x >> (64 - n))) & WORD_MASK


# line data

def pack_word0(writer, version, line):
    return (writer & 0x7) << 61 | (version & VERSION_MASK) << 40 | (line & ((1 << LINE_BITS) - 1))


def unpack_word0(word0):
    return {
        "writer": word0 >> 61 & 0x7,
        "version": word0 >> 40 & VERSION_MASK,
        "line": word0 & ((1 << LINE_BITS) - 1),
    }


def mix_constant(i):
    return i * GOLDEN_RATIO & WORD_MASK


def mix(word0, key, i):
    x = word0 ^ key ^ mix_constant(i)
    return x ^ rotl(x, 13) ^ rotl(x, 37) ^ (rotl(x, 5) & rotl(x, 29))


def line_words(word0, key):
    return [word0] + [mix(word0, key, i) for i in range(1, 8)]


def beats(word0, key):
    words = line_words(word0, key)
    beat0 = sum(w << (64 * k) for k, w in enumerate(words[0:4]))
    beat1 = sum(w << (64 * k) for k, w in enumerate(words[4:8]))
    return beat0, beat1


def beat_words(beat):
    return [beat >> (64 * k) & WORD_MASK for k in range(4)]


# golden image

def golden_place(index):
    """Bank, SRAM word and half of a line index."""
    bank = (index & 0xF) ^ (index >> 4 & 0xF) ^ (index >> 8 & 0xF)
    return bank, index >> 5 & 0x7F, index >> 4 & 1


def pack_entry(writer, distance, version):
    return (writer & 0x7) << 29 | (distance & 0xFF) << 21 | (version & VERSION_MASK)


def unpack_entry(value):
    return value >> 29 & 0x7, value >> 21 & 0xFF, value & VERSION_MASK


class Golden:
    def __init__(self):
        self.entries = {}

    def get(self, index):
        return self.entries.get(index, (0, 0, 0))

    def issue_write(self, index, host):
        writer, distance, version = self.get(index)
        version = (version + 1) & VERSION_MASK
        distance = min(distance + 1, DISTANCE_MAX)
        self.entries[index] = (host, distance, version)
        return version

    def issue_read(self, index):
        """Snapshot lo, the oldest version that may still be visible. Zero means unchecked."""
        writer, distance, version = self.get(index)
        return serial_diff(version, distance)

    def done_write(self, index, written):
        writer, distance, version = self.get(index)
        distance = min(distance, serial_diff(version, written))
        self.entries[index] = (writer, distance, version)

    def done_read(self, index):
        """hi and the golden writer at the read's completion."""
        writer, distance, version = self.get(index)
        return version, writer


# read check

def check_read(returned, key, line, lo, hi, golden_writer, poison=False):
    """Verdict of one read response: (code, unchecked). returned is (beat0, beat1)."""
    if lo == 0:
        return PASS, True
    words = beat_words(returned[0]) + beat_words(returned[1])
    fields = unpack_word0(words[0])
    v = fields["version"]
    codes = []
    if words[1:] != line_words(words[0], key)[1:]:
        codes.append(FAIL_DATA)
    if serial_diff(v, lo) > serial_diff(hi, lo):
        codes.append(FAIL_STALE)
    if v == hi and fields["writer"] != golden_writer:
        codes.append(FAIL_WRITER)
    if fields["line"] != line:
        codes.append(FAIL_ADDRESS)
    if poison:
        codes.append(FAIL_POISON)
    return (min(codes) if codes else PASS), False


# link headers

def m2s_header(write, opcode, snp_type, meta_field, meta_value, tag, epoch, host, ld_id, line, version, sequence):
    fields = [
        (0, 1, int(write)), (1, 4, opcode), (5, 3, snp_type), (8, 2, meta_field), (10, 2, meta_value),
        (12, 9, epoch << 7 | tag), (21, 3, host), (24, 4, ld_id), (28, 40, line), (68, 21, version),
        (89, 7, sequence),
    ]
    return sum((value & ((1 << width) - 1)) << low for low, width, value in fields)


def s2m_header(drs, opcode=0, meta_field=0, meta_value=0, tag=0, epoch=0, poison=False, ld_id=0, dev_load=0, line=0):
    fields = [
        (0, 1, int(drs)), (1, 3, opcode), (4, 2, meta_field), (6, 2, meta_value), (8, 9, epoch << 7 | tag),
        (17, 1, int(poison)), (18, 4, ld_id), (22, 2, dev_load), (24, 40, line),
    ]
    return sum((value & ((1 << width) - 1)) << low for low, width, value in fields)


def parse_s2m_header(header):
    return {
        "drs": header & 1,
        "opcode": header >> 1 & 0x7,
        "meta_field": header >> 4 & 0x3,
        "meta_value": header >> 6 & 0x3,
        "tag": header >> 8 & 0x7F,
        "epoch": header >> 15 & 0x3,
        "poison": header >> 17 & 1,
        "ld_id": header >> 18 & 0xF,
        "dev_load": header >> 22 & 0x3,
        "line": header >> 24 & ((1 << LINE_BITS) - 1),
    }


# response screen

class Tag:
    def __init__(self, read, line, meta_field=0, meta_value=0, ld_id=0):
        self.read = read
        self.line = line
        self.meta_field = meta_field
        self.meta_value = meta_value
        self.ld_id = ld_id


class Tracker:
    """Outstanding tags of one port with their epochs."""

    def __init__(self):
        self.epoch = [0] * (1 << TAG_BITS)
        self.outstanding = {}
        self.quarantined = set()

    def allocate(self, tag, record):
        assert tag not in self.outstanding and tag not in self.quarantined
        self.outstanding[tag] = record
        return self.epoch[tag]

    def release(self, tag):
        del self.outstanding[tag]
        self.epoch[tag] = (self.epoch[tag] + 1) & 0x3

    def time_out(self, tag):
        self.release(tag)
        self.quarantined.add(tag)

    @property
    def spent(self):
        """Every tag quarantined: only a core reset gives one back."""
        return len(self.quarantined) == 1 << TAG_BITS


def screen(tracker, header):
    """(accepted, code). A response with code 6 or 7 is dropped and its tag stays as it was."""
    h = parse_s2m_header(header)
    record = tracker.outstanding.get(h["tag"])
    if record is None or tracker.epoch[h["tag"]] != h["epoch"]:
        return False, FAIL_UNKNOWN_TAG
    if h["opcode"] != 0 or bool(h["drs"]) != record.read:
        return False, FAIL_KIND
    mismatch = (h["meta_field"] != record.meta_field or h["meta_value"] != record.meta_value
                or h["ld_id"] != record.ld_id or h["line"] != record.line)
    if mismatch or (h["poison"] and not record.read):
        return True, FAIL_FIELD
    return True, PASS


# conflict table

HOSTS = 1 << HOST_BITS


def host_port(host):
    return host >> 2


class ConflictTable:
    """Shared-line entries with owner and claim. The claim equals the owner while no other host waits."""

    def __init__(self, depth=32):
        self.depth = depth
        self.entries = [None] * depth
        self.failed = [False] * depth
        self.held = [False] * depth
        self.owner = [0] * depth
        self.claim = [0] * depth
        self.tie_port = 0

    @property
    def dead(self):
        return all(self.failed)

    def find(self, line):
        for i, e in enumerate(self.entries):
            if e == line:
                return i
        return None

    def live(self, entry):
        return entry is not None and not self.failed[entry] and not self.held[entry]

    def _claim(self, entry, host):
        distance = (host - self.owner[entry]) % HOSTS
        claim_distance = (self.claim[entry] - self.owner[entry]) % HOSTS
        if distance != 0 and (claim_distance == 0 or distance < claim_distance):
            self.claim[entry] = host

    def _take(self, entry, line, host):
        self.entries[entry] = line
        self.failed[entry] = False
        self.held[entry] = False
        self.owner[entry] = host
        self.claim[entry] = host

    def decide(self, lines, hosts=(0, 4)):
        """One P1 cycle. lines[p] is port p's shared-write line or None, hosts[p] its host.

        Returns [(result, entry, full)] per port.
        """
        present = [line is not None for line in lines]
        found = [self.find(line) if line is not None else None for line in lines]
        same_line = all(present) and lines[0] == lines[1]
        free = [i for i, e in enumerate(self.entries) if e is None]
        single = len(free) == 1
        results = [None, None]
        need = []
        for p in (0, 1):
            if not present[p]:
                continue
            e = found[p]
            if self.dead or (e is not None and self.failed[e]):
                results[p] = (SKIP, None, False)
            elif e is not None and self.held[e] and self.claim[e] == hosts[p]:
                results[p] = (ACCEPT, e, False)
            elif e is not None:
                results[p] = (RETRY, None, False)
            elif same_line and p != self.tie_port:
                results[p] = (RETRY, None, False)
            else:
                need.append(p)

        # the last free entry goes to the tie port, among the ports that need one
        if len(need) == 2 and single:
            loser = 1 - self.tie_port
            results[loser] = (RETRY, None, True)
            need.remove(loser)

        accepted = False
        for p in need:
            if free:
                results[p] = (ACCEPT, free.pop(0) if p == 0 else free.pop(), False)
                accepted = True
            else:
                results[p] = (RETRY, None, True)

        # the tie passes only when it decided which port took an entry
        contest = all(present) and not self.dead and found == [None, None] and (same_line or single)
        if contest and accepted:
            self.tie_port = 1 - self.tie_port

        # claims are made against the owner before this cycle's acceptances
        for p in (0, 1):
            if present[p] and not self.dead and self.live(found[p]):
                self._claim(found[p], hosts[p])

        for p in (0, 1):
            if results[p] is not None and results[p][0] == ACCEPT:
                self._take(results[p][1], lines[p], hosts[p])
        return results

    def release(self, entry):
        """Completion of the write in flight, a cycle or more after the lookups so far: held for its claimant or freed.

        A retry in the cycle of the release claims nothing, since the claim is decided in the next cycle.
        """
        assert self.entries[entry] is not None and not self.failed[entry] and not self.held[entry]
        if self.claim[entry] != self.owner[entry]:
            self.held[entry] = True
        else:
            self.entries[entry] = None

    def fail(self, entry):
        assert self.entries[entry] is not None and not self.held[entry]
        self.failed[entry] = True
        self.claim[entry] = self.owner[entry]

    def stop(self, host):
        """The run condition of host falls: lines held for it are given up."""
        for e in range(self.depth):
            if self.held[e] and self.claim[e] == host:
                self.entries[e] = None
                self.held[e] = False

    def drop(self, port):
        """Initialization of a port whose tags are all quarantined: its stranded writes give up their entries."""
        for e in range(self.depth):
            if self.entries[e] is not None and not self.failed[e] and not self.held[e] \
                    and host_port(self.owner[e]) == port:
                self.entries[e] = None


def main():
    key = 0x0123456789ABCDEF
    cases = [(0, 0, 0, 0), (5, 1, 0x12345, key), (7, VERSION_MASK, (1 << LINE_BITS) - 1, key)]
    for writer, version, line, k in cases:
        word0 = pack_word0(writer, version, line)
        beat0, beat1 = beats(word0, k)
        print(f"word0 {word0:016x} key {k:016x}")
        print(f"  beat0 {beat0:064x}")
        print(f"  beat1 {beat1:064x}")


if __name__ == "__main__":
    main()
