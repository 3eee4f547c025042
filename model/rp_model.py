#!/usr/bin/env python3
"""Reference model of rp_tile: bucket of a key and the output stream of a batch."""

import random
import sys
from bisect import bisect_right
from collections import namedtuple

LEVELS = 8
SPLITTERS = (1 << LEVELS) - 1
BUCKETS = 1 << LEVELS
ROWS_PER_BEAT = 4
ROWS_PER_FILL = 16
BANKS = 16
BANKS_PER_GROUP = 4

KEY_MASK = (1 << 64) - 1
ROW_KEEP = 0xFFFF
BUCKET_MASK = 0xFF
END_FLAG = 1 << 8
RESET_FLAG = 1 << 9

Beat = namedtuple("Beat", "tdata tkeep tlast tuser")

RESET_MARKER = Beat(0, 0, 1, RESET_FLAG)
EMPTY_END_BEAT = Beat(0, 0, 1, END_FLAG)


# Splitter tree

def heap_index(level, node):
    return (1 << level) - 1 + node


def inorder_rank(level, node):
    return ((2 * node + 1) << (LEVELS - 1 - level)) - 1


class SplitterTree:
    def __init__(self, heap):
        if len(heap) != SPLITTERS:
            raise ValueError("a tree holds %d splitters, got %d" % (SPLITTERS, len(heap)))
        if any(value < 0 or value > KEY_MASK for value in heap):
            raise ValueError("splitters are 64-bit unsigned values")
        self.heap = list(heap)

    @classmethod
    def from_sorted(cls, values):
        values = list(values)
        if len(values) != SPLITTERS:
            raise ValueError("a tree holds %d splitters, got %d" % (SPLITTERS, len(values)))
        if any(values[i] > values[i + 1] for i in range(SPLITTERS - 1)):
            raise ValueError("splitters must be in ascending order")
        heap = [0] * SPLITTERS
        for level in range(LEVELS):
            for node in range(1 << level):
                heap[heap_index(level, node)] = values[inorder_rank(level, node)]
        return cls(heap)

    @classmethod
    def example(cls):
        # Splitter i is (i + 1) << 56, so the bucket is the top byte of the key.
        return cls.from_sorted([(i + 1) << 56 for i in range(SPLITTERS)])

    def bucket(self, key):
        node = 0
        for level in range(LEVELS):
            splitter = self.heap[heap_index(level, node)]
            node = 2 * node + (0 if key < splitter else 1)
        return node


def slot_location(bucket, slot):
    """Bank and word that hold slot `slot` of bucket `bucket`."""
    group = bucket & 3
    bank = group * BANKS_PER_GROUP + (slot & 3)
    word = ((bucket >> 2) << 2) | (slot >> 2)
    return bank, word


# Rows and input beats

def make_row(key, pointer):
    return ((pointer & KEY_MASK) << 64) | (key & KEY_MASK)


def row_key(row):
    return row & KEY_MASK


def row_pointer(row):
    return row >> 64


def input_beat(rows, tlast):
    if len(rows) > ROWS_PER_BEAT:
        raise ValueError("a beat carries at most %d rows" % ROWS_PER_BEAT)
    tdata = 0
    tkeep = 0
    for slot, row in enumerate(rows):
        tdata |= row << (128 * slot)
        tkeep |= ROW_KEEP << (16 * slot)
    return Beat(tdata, tkeep, int(bool(tlast)), 0)


def input_rows(tdata, tkeep):
    # Only tkeep bit 16i is read for row i.
    return [(tdata >> (128 * slot)) & ((1 << 128) - 1)
            for slot in range(ROWS_PER_BEAT) if (tkeep >> (16 * slot)) & 1]


# Expected output of a batch

def fill_beats(bucket, rows):
    beats = []
    for start in range(0, len(rows), ROWS_PER_BEAT):
        part = rows[start:start + ROWS_PER_BEAT]
        tdata = 0
        tkeep = 0
        for slot, row in enumerate(part):
            tdata |= row << (128 * slot)
            tkeep |= ROW_KEEP << (16 * slot)
        last = start + ROWS_PER_BEAT >= len(rows)
        beats.append(Beat(tdata, tkeep, int(last), bucket))
    return beats


class ExpectedBatch:
    """Per-bucket beat lists of one batch, rows in arrival order."""

    def __init__(self, tree, rows):
        self.rows = list(rows)
        self.row_buckets = [tree.bucket(row_key(row)) for row in self.rows]
        self.bucket_rows = [[] for _ in range(BUCKETS)]
        for row, bucket in zip(self.rows, self.row_buckets):
            self.bucket_rows[bucket].append(row)

        self.fills = []
        self.beats = []
        self.beat_first_row = []
        for bucket, members in enumerate(self.bucket_rows):
            fills = [fill_beats(bucket, members[start:start + ROWS_PER_FILL])
                     for start in range(0, len(members), ROWS_PER_FILL)]
            self.fills.append(fills)
            self.beats.append([beat for fill in fills for beat in fill])
            self.beat_first_row.append(list(range(0, len(members), ROWS_PER_BEAT)))

        self.partial = [bucket for bucket in range(BUCKETS)
                        if len(self.bucket_rows[bucket]) % ROWS_PER_FILL]
        self.beat_count = sum(len(beats) for beats in self.beats)
        self._positions = None

    def bucket_beats(self, bucket):
        return list(self.beats[bucket])

    def is_partial_end(self, bucket, index):
        return bucket in self.partial and index == len(self.beats[bucket]) - 1

    def positions(self, row):
        if self._positions is None:
            self._positions = {}
            for bucket, members in enumerate(self.bucket_rows):
                for position, member in enumerate(members):
                    self._positions.setdefault(member, []).append((bucket, position))
        return self._positions.get(row, [])


def reference_stream(expected):
    """One legal output order: each full fill when its 16th row arrives, then the partial fills."""
    stream = []
    counts = [0] * BUCKETS
    for bucket in expected.row_buckets:
        counts[bucket] += 1
        if counts[bucket] % ROWS_PER_FILL == 0:
            stream.extend(expected.fills[bucket][counts[bucket] // ROWS_PER_FILL - 1])
    for bucket in expected.partial:
        stream.extend(expected.fills[bucket][-1])
    return mark_end(stream, expected)


def shuffled_stream(expected, rng):
    """A random legal order: fills of different buckets interleaved, one partial fill last."""
    queues = {bucket: list(fills) for bucket, fills in enumerate(expected.fills) if fills}
    last_fill = None
    if expected.partial:
        last_bucket = rng.choice(expected.partial)
        last_fill = queues[last_bucket].pop()
        if not queues[last_bucket]:
            del queues[last_bucket]
    stream = []
    while queues:
        bucket = rng.choice(sorted(queues))
        stream.extend(queues[bucket].pop(0))
        if not queues[bucket]:
            del queues[bucket]
    if last_fill:
        stream.extend(last_fill)
    return mark_end(stream, expected)


def mark_end(stream, expected):
    if expected.partial:
        last = stream[-1]
        return stream[:-1] + [last._replace(tuser=last.tuser | END_FLAG)]
    return stream + [EMPTY_END_BEAT]


# Checker

def _row_fault(expected, bucket, position, row):
    found = expected.positions(row)
    own = [place for owner, place in found if owner == bucket]
    if own and max(own) > position:
        return "bucket %d row %d out of order (got its row %d)" % (bucket, position, min(p for p in own if p > position))
    if own:
        return "bucket %d row %d: got its row %d again" % (bucket, position, max(own))
    if found:
        return "bucket %d row %d: got a row of bucket %d" % (bucket, position, found[0][0])
    return "bucket %d row %d: got 0x%032x, which is not in the batch" % (bucket, position, row)


def _compare(expected, bucket, index, beat):
    want = expected.beats[bucket][index]
    first = expected.beat_first_row[bucket][index]
    for slot in range(ROWS_PER_BEAT):
        want_keep = (want.tkeep >> (16 * slot)) & ROW_KEEP
        got_keep = (beat.tkeep >> (16 * slot)) & ROW_KEEP
        if got_keep not in (0, ROW_KEEP):
            return "row slot %d has tkeep 0x%04x, expected all or none" % (slot, got_keep)
        if want_keep and not got_keep:
            return "bucket %d row %d missing from row slot %d" % (bucket, first + slot, slot)
        if got_keep and not want_keep:
            return "bucket %d: unexpected row in row slot %d after its last row" % (bucket, slot)
        if want_keep:
            got_row = (beat.tdata >> (128 * slot)) & ((1 << 128) - 1)
            want_row = (want.tdata >> (128 * slot)) & ((1 << 128) - 1)
            if got_row != want_row:
                return _row_fault(expected, bucket, first + slot, got_row)
    if beat.tlast != want.tlast:
        return "bucket %d beat %d has tlast %d, expected %d" % (bucket, index, beat.tlast, want.tlast)
    return None


def _beats(count):
    return "%d beat%s" % (count, "" if count == 1 else "s")


def _show(beat):
    return "tkeep 0x%016x tlast %d tuser 0x%03x" % (beat.tkeep, beat.tlast, beat.tuser)


def check_batch(expected, observed, start=0):
    """Check one batch from observed[start]; return (first mismatch or None, index after its end beat)."""
    cursor = [0] * BUCKETS
    left = expected.beat_count
    open_bucket = None
    for index in range(start, len(observed)):
        beat = observed[index]
        where = "beat %d" % index
        if beat.tuser >> 10:
            return "%s: tuser 0x%x has bits above bit 9" % (where, beat.tuser), index
        if beat.tuser & RESET_FLAG:
            return "%s: reset marker inside a batch" % where, index
        end = bool(beat.tuser & END_FLAG)
        bucket = beat.tuser & BUCKET_MASK

        if open_bucket is not None and bucket != open_bucket:
            return ("%s: fill of bucket %d not contiguous, broken by a beat of bucket %d"
                    % (where, open_bucket, bucket)), index

        if open_bucket is None and end and beat.tkeep == 0:
            if beat != EMPTY_END_BEAT:
                return "%s: malformed empty end beat (%s)" % (where, _show(beat)), index
            if left:
                return ("%s: empty end beat with %s of the batch still to leave (first in bucket %d)"
                        % (where, _beats(left), next(b for b in range(BUCKETS) if cursor[b] < len(expected.beats[b])))), index
            return None, index + 1

        if cursor[bucket] >= len(expected.beats[bucket]):
            return "%s: bucket %d has no beats left (%s)" % (where, bucket, _show(beat)), index
        fault = _compare(expected, bucket, cursor[bucket], beat)
        if fault:
            return "%s: %s" % (where, fault), index

        partial_end = expected.is_partial_end(bucket, cursor[bucket])
        cursor[bucket] += 1
        left -= 1
        open_bucket = None if beat.tlast else bucket

        if end:
            if not partial_end:
                return "%s: tuser[8] on a beat that is not the last beat of a partial fill" % where, index
            if left:
                return "%s: end of batch flagged with %s still to leave" % (where, _beats(left)), index
            return None, index + 1
        if left == 0 and expected.partial:
            return "%s: last beat of the batch lacks tuser[8]" % where, index

    if left:
        return ("stream ended after %d beats with %s of the batch still to leave"
                % (len(observed), _beats(left))), len(observed)
    return "stream ended after %d beats, before the end beat of the batch" % len(observed), len(observed)


def check_stream(batches, observed, reset_first=True):
    """Check a stream of batches (ExpectedBatch list); return the first mismatch or None."""
    index = 0
    if reset_first:
        if not observed:
            return "stream is empty, reset marker expected"
        if observed[0] != RESET_MARKER:
            return "beat 0: reset marker expected, got %s" % _show(observed[0])
        index = 1
    for number, expected in enumerate(batches):
        fault, index = check_batch(expected, observed, index)
        if fault:
            return "batch %d, %s" % (number, fault)
    if index < len(observed):
        return "beat %d: beat after the end beat of the last batch" % index
    return None


# Self-test

class SelfTest:
    def __init__(self):
        self.checks = 0
        self.failures = []

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures.append(message)

    def expect_fault(self, name, batches, stream, keyword):
        fault = check_stream(batches, stream)
        self.checks += 1
        if fault is None:
            self.failures.append("bad stream '%s' passed the checker" % name)
        elif keyword not in fault:
            self.failures.append("bad stream '%s' failed for another reason: %s" % (name, fault))
        else:
            print("  %-22s %s" % (name, fault))


def inorder(heap, index=0):
    if index >= len(heap):
        return []
    return inorder(heap, 2 * index + 1) + [heap[index]] + inorder(heap, 2 * index + 2)


def test_tree(test, rng):
    test.expect(inorder_rank(0, 0) == 127, "root rank")
    test.expect(inorder_rank(1, 0) == 63 and inorder_rank(1, 1) == 191, "level 1 ranks")
    test.expect(inorder_rank(7, 127) == 254 and heap_index(7, 127) == 254, "last leaf")
    test.expect(heap_index(5, 0) == 31 and heap_index(6, 0) == 63 and heap_index(7, 0) == 127, "macro level bases")

    example = SplitterTree.example()
    test.expect(inorder(example.heap) == [(i + 1) << 56 for i in range(SPLITTERS)], "in-order placement")
    for key in [0, 1, (1 << 56) - 1, 1 << 56, (1 << 56) + 1, (255 << 56) - 1, 255 << 56, KEY_MASK]:
        test.expect(example.bucket(key) == key >> 56, "example tree, key 0x%016x" % key)
    for _ in range(2000):
        key = rng.getrandbits(64)
        test.expect(example.bucket(key) == key >> 56, "example tree, key 0x%016x" % key)

    for trial in range(20):
        values = sorted(rng.getrandbits(64) >> rng.randrange(0, 60) for _ in range(SPLITTERS))
        if trial % 4 == 0:
            values = sorted(rng.choice(values[:40]) for _ in range(SPLITTERS))
        tree = SplitterTree.from_sorted(values)
        keys = [rng.getrandbits(64) >> rng.randrange(0, 64) for _ in range(300)]
        keys += [value + delta for value in values[::7] for delta in (-1, 0, 1) if 0 <= value + delta <= KEY_MASK]
        for key in keys:
            test.expect(tree.bucket(key) == bisect_right(values, key), "sorted tree %d, key 0x%x" % (trial, key))

    flat = SplitterTree([1 << 63] * SPLITTERS)
    test.expect(flat.bucket((1 << 63) - 1) == 0 and flat.bucket(1 << 63) == 255, "equal key goes right")

    locations = {slot_location(bucket, slot) for bucket in range(BUCKETS) for slot in range(ROWS_PER_FILL)}
    test.expect(len(locations) == BUCKETS * ROWS_PER_FILL, "slot locations are distinct")
    test.expect(all(0 <= bank < BANKS and 0 <= word < 256 for bank, word in locations), "slot locations in range")
    test.expect(slot_location(0x07, 15) == (15, 0x07), "slot 15 of bucket 0x07")

    rows = [make_row(rng.getrandbits(64), rng.getrandbits(64)) for _ in range(3)]
    beat = input_beat(rows, True)
    test.expect(input_rows(beat.tdata, beat.tkeep) == rows and beat.tkeep == (1 << 48) - 1, "input beat packing")


def skewed_rows(rng, count):
    rows = []
    for pointer in range(count):
        if rng.random() < 0.5:
            bucket = rng.choice([3, 77, 200])
        else:
            bucket = rng.randrange(BUCKETS)
        rows.append(make_row((bucket << 56) | rng.getrandbits(56), pointer))
    return rows


def first_fill_start(stream, bucket, skip=0):
    starts = [i for i, beat in enumerate(stream)
              if beat.tuser & BUCKET_MASK == bucket and beat.tkeep
              and (i == 0 or stream[i - 1].tlast or stream[i - 1].tuser & BUCKET_MASK != bucket)]
    return starts[skip]


def test_streams(test, rng):
    tree = SplitterTree.example()
    batch = ExpectedBatch(tree, skewed_rows(rng, 1500))
    reference = [RESET_MARKER] + reference_stream(batch)
    test.expect(check_stream([batch], reference) is None, "reference stream: %s" % check_stream([batch], reference))
    for _ in range(20):
        stream = [RESET_MARKER] + shuffled_stream(batch, rng)
        fault = check_stream([batch], stream)
        test.expect(fault is None, "shuffled stream: %s" % fault)

    test.expect(len(batch.fills[3]) >= 2, "test batch has a bucket with several fills")
    rows_out = sum(bin(beat.tkeep).count("1") // 16 for beat in reference)
    test.expect(rows_out == 1500, "every row leaves once")

    whole = [make_row((5 << 56) + i, i) for i in range(32)] + [make_row((9 << 56) + i, 100 + i) for i in range(16)]
    no_partial = ExpectedBatch(tree, whole)
    stream = [RESET_MARKER] + reference_stream(no_partial)
    test.expect(stream[-1] == EMPTY_END_BEAT and check_stream([no_partial], stream) is None, "batch without partial fills")

    empty = ExpectedBatch(tree, [])
    test.expect(check_stream([empty], [RESET_MARKER, EMPTY_END_BEAT]) is None, "empty batch")

    second = ExpectedBatch(tree, skewed_rows(rng, 200))
    stream = [RESET_MARKER] + reference_stream(batch) + shuffled_stream(second, rng)
    test.expect(check_stream([batch, second], stream) is None, "two batches")

    # Every bad stream below must fail, for the reason given.
    print("bad streams, first mismatch of each:")
    base = list(reference)
    hot = first_fill_start(base, 3)

    stream = list(base)
    beat = stream[hot]
    low = beat.tdata & ((1 << 128) - 1)
    high = (beat.tdata >> 128) & ((1 << 128) - 1)
    swapped = (beat.tdata >> 256 << 256) | (low << 128) | high
    stream[hot] = beat._replace(tdata=swapped)
    test.expect_fault("rows swapped", [batch], stream, "out of order")

    stream = list(base)
    other = first_fill_start(base, 77)
    stream[hot + 1], stream[other] = stream[other], stream[hot + 1]
    test.expect_fault("fill broken", [batch], stream, "not contiguous")

    stream = list(base)
    second_fill = first_fill_start(base, 3, 1)
    del stream[second_fill:second_fill + 4]
    test.expect_fault("fill dropped", [batch], stream, "out of order")

    stream = base[:hot + 4] + base[hot:hot + 4] + base[hot + 4:]
    test.expect_fault("fill sent twice", [batch], stream, "again")

    stream = list(base)
    stream[hot] = stream[hot]._replace(tuser=77)
    test.expect_fault("wrong bucket", [batch], stream, "got a row of bucket")

    stream = list(base)
    stream[hot + 2] = stream[hot + 2]._replace(tdata=stream[hot + 2].tdata ^ (1 << 100))
    test.expect_fault("row corrupted", [batch], stream, "not in the batch")

    stream = list(base)
    stream[hot + 3] = stream[hot + 3]._replace(tlast=0)
    test.expect_fault("tlast missing", [batch], stream, "tlast")

    stream = list(base)
    stream[-1] = stream[-1]._replace(tkeep=(1 << 64) - 1)
    if batch.partial and len(batch.bucket_rows[batch.partial[-1]]) % ROWS_PER_BEAT == 0:
        stream[-1] = stream[-1]._replace(tkeep=ROW_KEEP)
    test.expect_fault("tkeep wrong", [batch], stream, "row slot")

    partial_bucket = batch.partial[0]
    partial_start = max(i for i, beat in enumerate(base) if beat.tuser & BUCKET_MASK == partial_bucket
                        and (base[i - 1].tlast or base[i - 1].tuser & BUCKET_MASK != partial_bucket))
    partial_length = len(batch.fills[partial_bucket][-1])
    stream = base[:partial_start] + base[partial_start + partial_length:]
    test.expect_fault("partial fill dropped", [batch], stream, "still to leave")

    end_length = len(batch.fills[batch.partial[-1]][-1])
    stream = base[:hot] + base[-end_length:] + base[hot:-end_length]
    test.expect_fault("end beat early", [batch], stream, "still to leave")

    stream = list(base)
    stream[-1] = stream[-1]._replace(tuser=stream[-1].tuser & ~END_FLAG)
    test.expect_fault("end flag missing", [batch], stream, "lacks tuser[8]")

    stream = base[:-end_length] + [EMPTY_END_BEAT]
    test.expect_fault("empty end, rows left", [batch], stream, "empty end beat")

    stream = list(base)
    stream[hot + 3] = stream[hot + 3]._replace(tuser=stream[hot + 3].tuser | END_FLAG)
    test.expect_fault("end flag on full fill", [batch], stream, "not the last beat of a partial")

    test.expect_fault("stream cut short", [batch], base[:-1], "stream ended")
    test.expect_fault("beat after the end", [batch], base + base[hot:hot + 4], "after the end beat")
    test.expect_fault("reset marker missing", [batch], base[1:], "reset marker")
    test.expect_fault("empty end, no partial", [no_partial],
                      [RESET_MARKER] + reference_stream(no_partial)[:-1], "stream ended")


def selftest():
    test = SelfTest()
    rng = random.Random(7)
    test_tree(test, rng)
    test_streams(test, rng)
    for failure in test.failures[:20]:
        print("FAIL: %s" % failure)
    if test.failures:
        print("rp_model selftest: FAIL (%d of %d checks)" % (len(test.failures), test.checks))
        return 1
    print("rp_model selftest: PASS (%d checks)" % test.checks)
    return 0


def main(argv):
    if len(argv) == 2 and argv[1] == "selftest":
        return selftest()
    print("usage: %s selftest" % argv[0], file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
