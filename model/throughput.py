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
GROUPS = BANKS // rp_model.BANKS_PER_GROUP
LOSS_CAUSES = ("lane_conflict", "lane_conflict_head_of_line", "reader_conflict", "reader_conflict_head_of_line",
               "slot_wait", "unattributed", "drain", "flush")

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


def simulate(tree, values, lanes=4, queue_depth=4, window=4, reader_age=2, read_bus="banks", alternate=False,
             bypass=False, fill_pick="oldest", fill_bits=1):
    """Run one batch through the arbitration; return the figures and the output beats."""
    groups = [values[i:i + lanes] for i in range(0, len(values), lanes)] or [[]]
    count_range = ROWS_PER_FILL << fill_bits

    pipeline = deque([None] * PIPELINE_STAGES)
    queues = [[] for _ in range(lanes)]
    request = [None] * lanes
    second_request = [None] * lanes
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
    probe_pointer = [0] * GROUPS
    probe_turn = 0
    next_fill = None

    flushing = False
    flush_start = None
    end_allocated = False
    first_accept = None
    tlast_accept = None
    end_cycle = None
    observed = []
    beat_times = []
    stall_cycles = 0
    slot_waits = 0
    parity_overruns = 0
    range_overruns = 0
    reader_overrides = 0
    lane_grants = 0
    read_grants = 0
    second_grants = 0
    partial_beats = 0
    last_progress = 0
    cycle = 0
    losses = [deque(maxlen=queue_depth) for _ in range(lanes)]
    blocking = []
    lost = dict.fromkeys(LOSS_CAUSES, 0.0)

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
        for age, beat in enumerate(window_beats):
            for row in beat.waiting:
                if row.bank not in reads:
                    reads[row.bank] = (beat, row, age)

        # lane requests registered last cycle
        wanted = {}
        second_wanted = {}
        for lane in range(lanes):
            if request[lane] is not None:
                wanted.setdefault(request[lane].bank, []).append(lane)
            if second_request[lane] is not None:
                second_wanted.setdefault(second_request[lane].bank, []).append(lane)

        # head beat moves to the output register and frees its slots
        occupied = len(window_beats)
        landed_by = cycle + 1 if bypass else cycle
        if window_beats and not window_beats[0].waiting and window_beats[0].landed < landed_by:
            beat = window_beats.popleft()
            if any(row.read + READ_LATENCY - 1 > cycle for row in beat.rows):
                raise ModelFault("cycle %d: bucket %d beat sent before its rows landed" % (cycle, beat.bucket))
            observed.append(beat.port_beat())
            beat_times.append(cycle + 1)
            if beat.rows:
                free_events.append((cycle + WAKE_DELAY, beat.bucket, len(beat.rows)))
            if beat.end:
                end_cycle = cycle + 1
            last_progress = cycle
            # The register is refilled in this cycle, since no row of the new beat lands before c + 3.
            occupied -= 1

        # probe of one pending bucket a cycle, bank groups missing from the window first
        if fill_pick != "oldest" and next_fill is None and pending:
            oldest = {}
            for fill in pending:
                oldest.setdefault(fill.bucket, fill)
            group = 0
            if fill_pick == "group":
                present = set(beat.bucket % GROUPS for beat in list(window_beats) + list(to_allocate) if beat.rows)
                candidates = set(bucket % GROUPS for bucket in oldest)
                group = min(candidates, key=lambda group: (group in present, (group - probe_turn) % GROUPS))
                probe_turn = (group + 1) % GROUPS
                oldest = dict((bucket, fill) for bucket, fill in oldest.items() if bucket % GROUPS == group)
            bucket = min(oldest, key=lambda bucket: (bucket - probe_pointer[group]) % BUCKETS)
            probe_pointer[group] = (bucket + 1) % BUCKETS
            if in_flight.get((bucket, oldest[bucket].number), 0) == 0:
                next_fill = oldest[bucket]

        # reader starts a fill once none of its rows is in flight
        if occupied < window and not to_allocate:
            chosen = None
            if fill_pick != "oldest":
                if next_fill is not None:
                    chosen = pending.index(next_fill)
                    next_fill = None
            else:
                taken = set()
                for position, fill in enumerate(pending):
                    if fill.bucket in taken:
                        continue
                    taken.add(fill.bucket)
                    if in_flight.get((fill.bucket, fill.number), 0) == 0:
                        chosen = position
                        break
            if chosen is not None:
                fill = pending.pop(chosen)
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
            elif flushing and not pending and not end_allocated:
                end_beat = WindowBeat(0, [], True)
                end_beat.end = True
                to_allocate.append(end_beat)
                end_allocated = True

        # reader grants: a free or aged bank, and on the beat bus the oldest such read of each row position
        reader_grants = {}
        for bank, read in reads.items():
            if not wanted.get(bank) or reader_wait[bank] >= reader_age:
                reader_grants[bank] = read
        if read_bus == "beat":
            best = {}
            for bank, (beat, row, age) in reader_grants.items():
                position = bank % ROWS_PER_BEAT
                if position not in best or age < reader_grants[best[position]][2]:
                    best[position] = bank
            reader_grants = dict((bank, reader_grants[bank]) for bank in best.values())

        # bank grants: first requests round robin, then the reader, then second requests
        granted = [None] * lanes
        lost_to = [None] * lanes
        second_winner = {}
        reads_before = read_grants
        for bank in set(reads) | set(wanted) | set(second_wanted):
            lanes_here = wanted.get(bank)
            read = reader_grants.get(bank)
            if read is not None:
                if lanes_here:
                    reader_overrides += 1
                    for lane in lanes_here:
                        lost_to[lane] = "reader"
                reader_wait[bank] = 0
                beat, row, _ = read
                beat.waiting.remove(row)
                if row.written is None or row.written >= cycle + 1 or slot_row[row.bucket][row.index % ROWS_PER_FILL] is not row:
                    raise ModelFault("cycle %d: bucket %d row %d read before it was written" % (cycle, row.bucket, row.index))
                row.read = cycle + 1
                beat.landed = max(beat.landed, cycle + READ_LATENCY)
                read_grants += 1
                continue
            contenders = lanes_here or second_wanted.get(bank)
            if not contenders:
                continue
            start = round_robin[bank]
            winner = min(contenders, key=lambda lane: (lane - start) % lanes)
            round_robin[bank] = (winner + 1) % lanes
            if lanes_here:
                granted[winner] = request[winner]
                queues[winner].remove(request[winner])
                lane_grants += 1
                for lane in lanes_here:
                    if lane != winner:
                        lost_to[lane] = "lane"
            else:
                second_winner[winner] = bank
            if bank in reads:
                reader_wait[bank] += 1
        # A second grant is taken only when the first request lost; otherwise its bank stays idle.
        for lane in second_winner:
            if granted[lane] is None:
                granted[lane] = second_request[lane]
                queues[lane].remove(second_request[lane])
                lane_grants += 1
                second_grants += 1
        if any(row is not None for row in granted) or read_grants != reads_before:
            last_progress = cycle

        # lost lane cycles inside the batch, for the breakdown
        if first_accept is not None and tlast_accept is None:
            busy = set(reader_grants) | set(row.bank for row in granted if row is not None)
            for lane in range(lanes):
                if request[lane] is None or granted[lane] is not None:
                    continue
                cause = lost_to[lane] + "_conflict"
                if any(row.bank not in busy and row.index - ROWS_PER_FILL < freed[row.bucket] for row in queues[lane]):
                    cause += "_head_of_line"
                losses[lane].append(cause)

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

        # next requests of each lane: its oldest eligible entry, and the oldest eligible entry on another bank
        for lane in range(lanes):
            eligible = [row for row in queues[lane] if row.index - ROWS_PER_FILL < freed[row.bucket]]
            request[lane] = eligible[0] if eligible else None
            second_request[lane] = None
            if alternate:
                for row in eligible[1:]:
                    if row.bank != request[lane].bank:
                        second_request[lane] = row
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
                if row.index - freed[bucket] >= count_range:
                    range_overruns += 1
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
        filled = [queue_start[lane] - leaving[lane] + written[lane] + following_lanes[lane] for lane in range(lanes)]
        next_advance = all(count <= queue_depth for count in filled)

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
            charge_stall(lost, blocking, queues, losses, freed)
        if advance:
            pipeline.pop()
            pipeline.appendleft(accepted)
        advance = next_advance
        blocking = [lane for lane in range(lanes) if filled[lane] > queue_depth]

        # end of batch: flush every partial bucket once the front is empty
        if front_empty and not flushing:
            flushing = True
            flush_start = cycle
            for bucket in range(BUCKETS):
                if assigned[bucket] % ROWS_PER_FILL:
                    pending.append(Fill(bucket, assigned[bucket] // ROWS_PER_FILL, assigned[bucket] % ROWS_PER_FILL))

        cycle += 1

    rows = len(values)
    total_cycles = end_cycle - first_accept + 1
    batch_cycles = tlast_accept - first_accept + 1
    after_tlast = sum(1 for time in beat_times if time > tlast_accept)
    lost["drain"] = flush_start - tlast_accept
    lost["flush"] = end_cycle - flush_start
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
        "range_overruns": range_overruns,
        "reader_overrides": reader_overrides,
        "second_grants": second_grants,
        "bank_accesses_per_cycle": (lane_grants + read_grants) / total_cycles,
        "lost_cycles": total_cycles - len(groups),
        "lost": lost,
        "observed": observed,
    }


def charge_stall(lost, blocking, queues, losses, freed):
    """Share one stall cycle among the lanes that lowered advance, by what fills their queues."""
    if not blocking:
        lost["unattributed"] += 1
        return
    share = 1.0 / len(blocking)
    for lane in blocking:
        queue = queues[lane]
        if not queue:
            lost["unattributed"] += share
            continue
        waiting = sum(1 for row in queue if row.index - ROWS_PER_FILL >= freed[row.bucket])
        ready = len(queue) - waiting
        lost["slot_wait"] += share * waiting / len(queue)
        if not ready:
            continue
        # Entries that could be written are charged to the lane's latest lost cycles.
        recent = list(losses[lane])[-ready:] or ["unattributed"]
        for cause in recent:
            lost[cause] += share * ready / len(queue) / len(recent)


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
    parser.add_argument("--read-bus", default="banks", choices=["banks", "beat"],
                        help="reads a cycle: one per bank, or one per row position of a 512-bit read bus")
    parser.add_argument("--alternate", action="store_true", help="each lane also requests an eligible entry on another bank")
    parser.add_argument("--bypass", action="store_true", help="a head beat goes to the output register as its last row lands")
    parser.add_argument("--fill-pick", default="oldest", choices=["oldest", "probe", "group"],
                        help="oldest ready fill, or a round-robin probe of one pending bucket a cycle, by bank group")
    parser.add_argument("--fill-bits", type=int, default=1, choices=[1, 2], help="fill number width (counts mod 32 or 64)")
    parser.add_argument("--breakdown", action="store_true", help="print lost input cycles by cause")
    options = parser.parse_args(argv[1:])
    if options.queue_depth < 2 or options.window < 1 or options.reader_age < 0 or options.rows < 0:
        parser.error("queue depth must be at least 2, window at least 1, rows and reader age not negative")
    if not 0.0 <= options.hot_share <= 1.0:
        parser.error("hot share must be between 0 and 1")

    tree = rp_model.SplitterTree.example()
    settings = dict(lanes=options.lanes, queue_depth=options.queue_depth, window=options.window,
                    reader_age=options.reader_age, read_bus=options.read_bus, alternate=options.alternate,
                    bypass=options.bypass, fill_pick=options.fill_pick, fill_bits=options.fill_bits)
    print("lanes %d queue_depth %d window_beats %d reader_age %d rows %d seed %d hot_share %g"
          % (options.lanes, options.queue_depth, options.window, options.reader_age, options.rows, options.seed,
             options.hot_share))
    print("read_bus %s alternate %d bypass %d fill_pick %s fill_bits %d"
          % (options.read_bus, options.alternate, options.bypass, options.fill_pick, options.fill_bits))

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
    print("rows_beyond_fill_number_range %d" % result["range_overruns"])
    print("reader_overrides %d" % result["reader_overrides"])
    print("second_requests_granted %d" % result["second_grants"])
    if options.breakdown:
        lost = result["lost"]
        print("lost_cycles %d" % result["lost_cycles"])
        for cause in LOSS_CAUSES:
            print("lost_cycles_%s %.0f" % (cause, lost[cause]))

    if result["range_overruns"]:
        print("fill number check: FAIL, %d rows assigned beyond the range of %d-bit fill numbers"
              % (result["range_overruns"], options.fill_bits))
        return 1
    for name, problem in (("workload", fault), ("peak", peak_fault)):
        if problem:
            print("output check (%s run): FAIL, %s" % (name, problem))
            return 1
    print("output check: PASS (both runs match the reference model)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
