#!/usr/bin/env python3
"""Cycle-level throughput estimate of the rp_tile bucket arbitration."""

import argparse
import os
import random
import sys
from collections import deque, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rp_model  # noqa: E402

BUCKETS = rp_model.BUCKETS
BANKS = rp_model.BANKS
ROWS_PER_BEAT = rp_model.ROWS_PER_BEAT
ROWS_PER_FILL = rp_model.ROWS_PER_FILL

# Stages from the input register (cycle 1) to slot assignment update (cycle 12).
PIPELINE_STAGES = 12
# A read granted in cycle c reaches its beat register at the end of c + 2.
READ_LATENCY = 2
# A beat leaving the window at the end of c wakes waiting rows for selection in c + 2.
WAKE_DELAY = 2
NO_PROGRESS_LIMIT = 5000
HOT_BUCKET = 7

Fill = namedtuple("Fill", "bucket number count")


class Row:
    __slots__ = ("value", "bucket", "index", "lane", "bank", "written", "read")

    def __init__(self, value, bucket, lane):
        self.value = value
        self.bucket = bucket
        self.lane = lane
        self.index = None
        self.bank = None
        self.written = None
        self.read = None


class WindowBeat:
    __slots__ = ("bucket", "rows", "waiting", "landed", "last", "end")

    def __init__(self, bucket, rows, last):
        self.bucket = bucket
        self.rows = rows
        self.waiting = list(rows)
        self.landed = -1
        self.last = last
        self.end = False

    def port_beat(self):
        if not self.rows:
            return rp_model.EMPTY_END_BEAT
        beat = rp_model.fill_beats(self.bucket, [row.value for row in self.rows])[0]
        return beat._replace(tlast=int(self.last), tuser=self.bucket | (rp_model.END_FLAG if self.end else 0))


class ModelFault(Exception):
    pass


def simulate(tree, values, lanes=4, queue_depth=4, window=4, reader_age=2):
    """Run one batch through the arbitration; return the figures and the output beats."""
    groups = [values[i:i + lanes] for i in range(0, len(values), lanes)] or [[]]

    pipeline = deque([None] * PIPELINE_STAGES)
    queues = [[] for _ in range(lanes)]
    request = [None] * lanes
    write_register = [None] * lanes
    advance = True
    input_open = True
    next_group = 0

    assigned = [0] * BUCKETS
    freed = [0] * BUCKETS
    free_events = deque()
    bucket_rows = [[] for _ in range(BUCKETS)]
    in_flight = {}
    pending = []
    window_beats = deque()
    to_allocate = deque()
    slot_row = [[None] * ROWS_PER_FILL for _ in range(BUCKETS)]
    round_robin = [0] * BANKS
    reader_wait = [0] * BANKS

    flushing = False
    end_allocated = False
    first_accept = None
    tlast_accept = None
    end_cycle = None
    observed = []
    beat_times = []
    stall_cycles = 0
    slot_waits = 0
    parity_overruns = 0
    reader_overrides = 0
    lane_grants = 0
    read_grants = 0
    partial_beats = 0
    last_progress = 0
    cycle = 0

    while end_cycle is None:
        if cycle - last_progress > NO_PROGRESS_LIMIT:
            raise ModelFault("no progress for %d cycles at cycle %d" % (NO_PROGRESS_LIMIT, cycle))

        queue_start = [len(queue) for queue in queues]
        front_empty = tlast_accept is not None and all(stage is None for stage in pipeline) and not any(queue_start)

        # frees announced by the reader
        while free_events and free_events[0][0] <= cycle:
            _, bucket, count = free_events.popleft()
            freed[bucket] += count

        # reader requests, oldest beat first, one per bank
        reads = {}
        for beat in window_beats:
            for row in beat.waiting:
                if row.bank not in reads:
                    reads[row.bank] = (beat, row)

        # lane requests registered last cycle
        wanted = {}
        for lane in range(lanes):
            if request[lane] is not None:
                wanted.setdefault(request[lane].bank, []).append(lane)

        # head beat moves to the output register and frees its slots
        occupied = len(window_beats)
        if window_beats and not window_beats[0].waiting and window_beats[0].landed < cycle:
            beat = window_beats.popleft()
            observed.append(beat.port_beat())
            beat_times.append(cycle + 1)
            if beat.rows:
                free_events.append((cycle + WAKE_DELAY, beat.bucket, len(beat.rows)))
            if beat.end:
                end_cycle = cycle + 1
            last_progress = cycle
            # The register is refilled in this cycle, since no row of the new beat lands before c + 3.
            occupied -= 1

        # reader starts a fill once none of its rows is in flight
        if occupied < window and not to_allocate:
            taken = set()
            for position, fill in enumerate(pending):
                if fill.bucket in taken:
                    continue
                taken.add(fill.bucket)
                if in_flight.get((fill.bucket, fill.number), 0) == 0:
                    del pending[position]
                    first = fill.number * ROWS_PER_FILL
                    rows = bucket_rows[fill.bucket][first:first + fill.count]
                    beats = [WindowBeat(fill.bucket, rows[i:i + ROWS_PER_BEAT], i + ROWS_PER_BEAT >= len(rows))
                             for i in range(0, len(rows), ROWS_PER_BEAT)]
                    if fill.count < ROWS_PER_FILL:
                        partial_beats += len(beats)
                        if flushing and not pending:
                            beats[-1].end = True
                            end_allocated = True
                    to_allocate.extend(beats)
                    break
            else:
                if flushing and not pending and not end_allocated:
                    end_beat = WindowBeat(0, [], True)
                    end_beat.end = True
                    to_allocate.append(end_beat)
                    end_allocated = True

        # bank grants: lanes round robin, then the reader, reader first once aged
        granted = [None] * lanes
        reads_before = read_grants
        for bank in set(reads) | set(wanted):
            lanes_here = wanted.get(bank)
            read = reads.get(bank)
            if read is not None and (not lanes_here or reader_wait[bank] >= reader_age):
                if lanes_here:
                    reader_overrides += 1
                reader_wait[bank] = 0
                beat, row = read
                beat.waiting.remove(row)
                if row.written is None or row.written >= cycle + 1 or slot_row[row.bucket][row.index % ROWS_PER_FILL] is not row:
                    raise ModelFault("cycle %d: bucket %d row %d read before it was written" % (cycle, row.bucket, row.index))
                row.read = cycle + 1
                beat.landed = max(beat.landed, cycle + READ_LATENCY)
                read_grants += 1
            else:
                start = round_robin[bank]
                winner = min(lanes_here, key=lambda lane: (lane - start) % lanes)
                round_robin[bank] = (winner + 1) % lanes
                granted[winner] = request[winner]
                queues[winner].remove(request[winner])
                lane_grants += 1
                if read is not None:
                    reader_wait[bank] += 1
        if any(row is not None for row in granted) or read_grants != reads_before:
            last_progress = cycle

        # beat register allocated for the fill being started
        if occupied < window and to_allocate:
            window_beats.append(to_allocate.popleft())

        # bank writes from the lane write registers
        for lane in range(lanes):
            row = write_register[lane]
            if row is None:
                continue
            slot = row.index % ROWS_PER_FILL
            previous = slot_row[row.bucket][slot]
            if previous is not None and (previous.read is None or previous.read >= cycle):
                raise ModelFault("cycle %d: bucket %d slot %d overwritten before it was read" % (cycle, row.bucket, slot))
            slot_row[row.bucket][slot] = row
            row.written = cycle
            in_flight[(row.bucket, row.index // ROWS_PER_FILL)] -= 1
        write_register = granted

        # next request of each lane: its oldest eligible entry
        for lane in range(lanes):
            request[lane] = None
            for row in queues[lane]:
                if row.index - ROWS_PER_FILL < freed[row.bucket]:
                    request[lane] = row
                    break

        # slot assignment writes the lane queues
        written = [0] * lanes
        tail = pipeline[-1]
        if advance and tail is not None:
            for row in tail:
                bucket = row.bucket
                row.index = assigned[bucket]
                assigned[bucket] += 1
                row.bank = rp_model.slot_location(bucket, row.index % ROWS_PER_FILL)[0]
                if row.index - ROWS_PER_FILL >= freed[bucket]:
                    slot_waits += 1
                if row.index - freed[bucket] >= 2 * ROWS_PER_FILL:
                    parity_overruns += 1
                bucket_rows[bucket].append(row)
                number = row.index // ROWS_PER_FILL
                in_flight[(bucket, number)] = in_flight.get((bucket, number), 0) + 1
                if row.index % ROWS_PER_FILL == ROWS_PER_FILL - 1:
                    pending.append(Fill(bucket, number, ROWS_PER_FILL))
                queues[row.lane].append(row)
                written[row.lane] = 1
                if len(queues[row.lane]) > queue_depth:
                    raise ModelFault("cycle %d: lane %d queue overflow" % (cycle, row.lane))

        # registered advance: no lane queue may overflow even if nothing more is granted
        # Slot assignment holds with the search pipeline, so only the row in its update stage can still arrive.
        following = pipeline[-2] if advance else pipeline[-1]
        following_lanes = [0] * lanes
        for row in following or []:
            following_lanes[row.lane] = 1
        leaving = [0 if granted[lane] is None else 1 for lane in range(lanes)]
        next_advance = all(queue_start[lane] - leaving[lane] + written[lane] + following_lanes[lane] <= queue_depth
                           for lane in range(lanes))

        # input handshake and pipeline shift
        accepted = None
        if advance and input_open and next_group < len(groups):
            accepted = [Row(value, tree.bucket(rp_model.row_key(value)), lane)
                        for lane, value in enumerate(groups[next_group])]
            if first_accept is None:
                first_accept = cycle
            next_group += 1
            if next_group == len(groups):
                tlast_accept = cycle
                input_open = False
            last_progress = cycle
        elif input_open and first_accept is not None:
            stall_cycles += 1
        if advance:
            pipeline.pop()
            pipeline.appendleft(accepted)
        advance = next_advance

        # end of batch: flush every partial bucket once the front is empty
        if front_empty and not flushing:
            flushing = True
            for bucket in range(BUCKETS):
                if assigned[bucket] % ROWS_PER_FILL:
                    pending.append(Fill(bucket, assigned[bucket] // ROWS_PER_FILL, assigned[bucket] % ROWS_PER_FILL))

        cycle += 1

    rows = len(values)
    total_cycles = end_cycle - first_accept + 1
    batch_cycles = tlast_accept - first_accept + 1
    after_tlast = sum(1 for time in beat_times if time > tlast_accept)
    return {
        "rows": rows,
        "cycles": total_cycles,
        "sustained": rows / (lanes * total_cycles),
        "inside_batch": rows / (lanes * batch_cycles),
        "batch_cycles": batch_cycles,
        "flush_cycles": end_cycle - tlast_accept,
        "flush_partial_beats": partial_beats,
        "beats_after_tlast": after_tlast,
        "output_beats": len(observed),
        "output_busy": len(observed) / total_cycles,
        "input_stall_cycles": stall_cycles,
        "slot_waits": slot_waits,
        "parity_overruns": parity_overruns,
        "reader_overrides": reader_overrides,
        "bank_accesses_per_cycle": (lane_grants + read_grants) / total_cycles,
        "observed": observed,
    }


def workload_rows(rng, count, hot_share):
    rows = []
    for pointer in range(count):
        key = rng.getrandbits(64)
        if hot_share and rng.random() < hot_share:
            key = (HOT_BUCKET << 56) | (key >> 8)
        rows.append(rp_model.make_row(key, pointer))
    return rows


def peak_rows(count, lanes):
    # Lane i always writes group i and no bucket reaches 16 rows, so no two requests meet on a bank.
    rows = []
    for pointer in range(count):
        bucket = 4 * ((pointer // lanes) % (BUCKETS // 4)) + pointer % lanes
        rows.append(rp_model.make_row((bucket << 56) | pointer, pointer))
    return rows


def checked(tree, values, result):
    fault, end = rp_model.check_batch(rp_model.ExpectedBatch(tree, values), result["observed"])
    if fault is None and end != len(result["observed"]):
        fault = "beat %d: beat after the end beat" % end
    return fault


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", type=int, default=65536)
    parser.add_argument("--lanes", type=int, default=4, choices=[2, 3, 4])
    parser.add_argument("--queue-depth", type=int, default=4)
    parser.add_argument("--window", type=int, default=4, help="beat registers in the flush window")
    parser.add_argument("--reader-age", type=int, default=2, help="lost cycles before the reader overrides the lanes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hot-share", type=float, default=0.0, help="share of rows sent to bucket 7 instead of a random bucket")
    options = parser.parse_args(argv[1:])
    if options.queue_depth < 2 or options.window < 1 or options.reader_age < 0 or options.rows < 0:
        parser.error("queue depth must be at least 2, window at least 1, rows and reader age not negative")
    if not 0.0 <= options.hot_share <= 1.0:
        parser.error("hot share must be between 0 and 1")

    tree = rp_model.SplitterTree.example()
    settings = dict(lanes=options.lanes, queue_depth=options.queue_depth,
                    window=options.window, reader_age=options.reader_age)
    print("lanes %d queue_depth %d window_beats %d reader_age %d rows %d seed %d hot_share %g"
          % (options.lanes, options.queue_depth, options.window, options.reader_age, options.rows, options.seed,
             options.hot_share))

    try:
        values = workload_rows(random.Random(options.seed), options.rows, options.hot_share)
        result = simulate(tree, values, **settings)
        fault = checked(tree, values, result)
        peak_values = peak_rows(256 * options.lanes, options.lanes)
        peak = simulate(tree, peak_values, **settings)
        peak_fault = checked(tree, peak_values, peak)
    except ModelFault as fault_raised:
        print("model fault: %s" % fault_raised)
        return 1

    print("sustained_rows_per_lane_cycle %.4f" % result["sustained"])
    print("inside_batch_rows_per_lane_cycle %.4f" % result["inside_batch"])
    print("peak_rows_per_lane_cycle %.4f" % peak["inside_batch"])
    print("cycles_first_beat_to_end_beat %d" % result["cycles"])
    print("cycles_first_beat_to_tlast %d" % result["batch_cycles"])
    print("flush_cycles_after_tlast %d" % result["flush_cycles"])
    print("flush_partial_beats %d" % result["flush_partial_beats"])
    print("output_beats_after_tlast %d" % result["beats_after_tlast"])
    print("output_beats %d" % result["output_beats"])
    print("output_busy_fraction %.4f" % result["output_busy"])
    print("bank_accesses_per_cycle %.3f" % result["bank_accesses_per_cycle"])
    print("input_stall_cycles %d" % result["input_stall_cycles"])
    print("rows_waiting_for_slot %d" % result["slot_waits"])
    print("rows_assigned_two_fills_ahead %d" % result["parity_overruns"])
    print("reader_overrides %d" % result["reader_overrides"])

    for name, problem in (("workload", fault), ("peak", peak_fault)):
        if problem:
            print("output check (%s run): FAIL, %s" % (name, problem))
            return 1
    print("output check: PASS (both runs match the reference model)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
