#!/usr/bin/env python3
# ---------------------------------------------------------------
# cycle_model.py : cycle model of the partition schedule
# ---------------------------------------------------------------
#
# Rules mirrored from the RTL (hpe_part and its units):
#   1. Pin registers delay every input by one cycle.
#   2. A line is ready for its row block in the cycle after its 16th pair
#      is written. A granted row reaches the transform 5 cycles after the
#      grant register, exactly like a column block (3-cycle launch delay,
#      read pointer, output register).
#   3. The arbiter grants whole 32-cycle blocks. In a free slot a ready
#      row always wins; otherwise a pending column block takes the slot.
#   4. A column block reads v = 0..31 of column u in natural order, one
#      read a cycle, from cycle grant + 2. A result of bin (v, u) goes to
#      bank v[0] ^ v[4] of its window's pair.
#   5. Every transform result enters its bank's queue. A queue drains one
#      entry in each cycle in which its bank is not read.
#   6. The column pass of a window becomes pending two cycles after its
#      row 31 result has been queued and its pair's queues are empty.
#   7. column_done follows the last column result in the same way, and
#      the sideband holds the pair until sideband_done.
#   8. The sideband needs SIDEBAND_PREP cycles from column_done to field
#      ready. The top's one lane grants the lowest-numbered ready
#      partition, once a row, and is busy for COMBINE_CYCLES. The pair is
#      released when the 69-beat stream has left (grant + 3 + 69).

import argparse
import sys

FFT_LATENCY = 48
LINE_CYCLES = 72
LINES = 128
WINDOW_LINES = 32
QUEUE_DEPTH = 2
FRONT_CYCLES = 4
STREAM_CYCLES = 72


# ---------------------------------------------------------------
# One partition, cycle by cycle
# ---------------------------------------------------------------

def bank_of(v):
    return (v & 1) ^ (v >> 4)


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


class Partition:
    def __init__(self, column, fft_latency, depth):
        self.column = column
        self.depth = depth
        self.fft_latency = fft_latency
        # line buffer
        self.write_pair = 0
        self.write_half = 1
        self.line_count = 31
        self.window_pair = 1
        self.ready = [False, False]
        self.half_tag = [None, None]
        self.grant_half = 0
        self.ready_since = [0, 0]
        # arbiter
        self.slot_left = 0
        self.column_pending = False
        self.column_u = 0
        self.column_pair = 0
        self.row_grant = False
        self.column_start = None
        # bank control
        self.reads = {}
        self.results = {}
        self.queue = [0, 0, 0, 0]
        self.queue_max = [0, 0, 0, 0]
        self.rows_last = [False, False]
        self.column_last = [False, False]
        self.rows_done = None
        self.column_done = None
        self.held = [False, False]
        # records
        self.row_wait_max = 0
        self.column_first_grant = {}
        self.column_pass = []
        self.column_done_at = []
        self.row_write_first = []
        self.sideband_done_at = {0: [], 1: []}

    def step(self, t, pin_pairs, sideband_done):
        # inputs as seen after the pin register
        pair_in = pin_pairs.get(t - 1)

        # slot arbiter (combinational on this cycle's registers)
        row_ready = self.ready[self.grant_half]
        slot_free = self.slot_left == 0
        grant_row = slot_free and row_ready
        grant_column = slot_free and not row_ready and self.column_pending
        if grant_row:
            self.row_wait_max = max(self.row_wait_max, t - self.ready_since[self.grant_half])

        # a granted block's reads and results
        if self.row_grant:
            tag = self.half_tag[self.grant_half ^ 1]
            for n in range(32):
                self.results[t + 5 + self.fft_latency + n] = (False, tag[0], tag[1], n)
        if self.column_start is not None:
            u, pair = self.column_start
            for v in range(32):
                self.reads[t + 1 + v] = 2 * pair + bank_of(v)
            for n in range(32):
                self.results[t + 5 + self.fft_latency + n] = (True, pair, u, n)
            if u == 0:
                self.column_first_grant[pair] = t

        # queue push and drain
        read_bank = self.reads.pop(t, None)
        result = self.results.pop(t, None)
        push_bank = None
        result_end = None
        if result is not None:
            column, pair, index, position = result
            v = bitrev5(position) if column else index
            push_bank = 2 * pair + bank_of(v)
            if position == 31 and index == 31:
                result_end = (column, pair)
            if not column:
                if self.held[pair]:
                    raise RuntimeError(f"part {self.column}: pair deadline missed at cycle {t}")
                if index == 0 and position == 0:
                    self.row_write_first.append((t, pair))
        next_queue = []
        for bank in range(4):
            count = self.queue[bank]
            if count > 0 and bank != read_bank:
                count -= 1
            if bank == push_bank:
                count += 1
            if count > self.depth:
                raise RuntimeError(f"part {self.column}: queue {bank} overflow at cycle {t}")
            self.queue_max[bank] = max(self.queue_max[bank], count)
            next_queue.append(count)
        pair_empty = [self.queue[0] == 0 and self.queue[1] == 0,
                      self.queue[2] == 0 and self.queue[3] == 0]

        # pass events
        rows_done = None
        column_done = None
        if sideband_done:
            pair = self.held.index(True)
            self.held = [False, False]
            self.sideband_done_at[pair].append(t)
        for pair in (0, 1):
            if result_end and result_end[1] == pair:
                if result_end[0]:
                    self.column_last[pair] = True
                else:
                    self.rows_last[pair] = True
            elif pair_empty[pair]:
                if self.rows_last[pair]:
                    self.rows_last[pair] = False
                    rows_done = pair
                if self.column_last[pair]:
                    self.column_last[pair] = False
                    column_done = pair
                    self.held[pair] = True
        self.queue = next_queue

        # column pass state (uses last cycle's rows_done register)
        if self.rows_done is not None:
            if self.column_pending:
                raise RuntimeError(f"part {self.column}: column pass overrun at cycle {t}")
            self.column_pending = True
            self.column_u = 0
            self.column_pair = self.rows_done
        elif grant_column:
            self.column_pending = self.column_u != 31
            self.column_u += 1
        self.column_start = (self.column_u - 1, self.column_pair) if grant_column else None
        if grant_column and self.column_u == 32:
            self.column_u = 0

        # column_done register output seen by the sideband next cycle
        self.column_done = column_done
        if column_done is not None:
            self.column_done_at.append((t + 1, column_done))
            self.column_pass.append(t + 1 - self.column_first_grant[column_done])
        self.rows_done = rows_done

        # slot counter and grants
        if grant_row or grant_column:
            self.slot_left = 31
        elif not slot_free:
            self.slot_left -= 1
        if grant_row:
            self.ready[self.grant_half] = False
            self.grant_half ^= 1
        self.row_grant = grant_row

        # line buffer write side
        if pair_in is not None:
            sol, sow = pair_in
            if sow:
                self.window_pair ^= 1
            half = (self.write_half ^ 1) if sol else self.write_half
            index = 0 if sol else self.write_pair
            line = 0 if sow else (self.line_count + 1 if sol else self.line_count)
            if index == 15:
                if self.ready[half]:
                    raise RuntimeError(f"part {self.column}: line buffer overrun at cycle {t}")
                self.ready[half] = True
                self.ready_since[half] = t + 1
                self.half_tag[half] = (self.window_pair, line)
            self.write_half = half
            self.write_pair = index + 1
            self.line_count = line

        return self.column_done


# ---------------------------------------------------------------
# Stimulus and the top's field grants
# ---------------------------------------------------------------

def pin_schedule(column, frames, line_cycles):
    pins = {}
    for line in range(frames * LINES):
        start = line * line_cycles + 16 * column
        for pair in range(16):
            pins[start + pair] = (pair == 0, pair == 0 and line % WINDOW_LINES == 0)
    return pins


def run(frames, line_cycles, fft_latency, sideband_prep, combine_cycles, depth):
    parts = [Partition(c, fft_latency, depth) for c in range(4)]
    pins = [pin_schedule(c, frames, line_cycles) for c in range(4)]
    ready_at = [[] for _ in range(4)]
    done_at = {}
    lane_free = 0
    granted = [0, 0, 0, 0]
    waits = [0, 0, 0, 0]
    end = frames * LINES * line_cycles + 4000
    for t in range(end):
        for c, part in enumerate(parts):
            # sideband_done is a pulse at its scheduled cycle
            done = done_at.pop((c, t), False)
            column_done = part.step(t, pins[c], done)
            if column_done is not None:
                ready_at[c].append(t + 1 + sideband_prep)
        # one grant a row for each partition, the lowest-numbered first
        row = min(granted)
        ready = [c for c in range(4) if granted[c] == row and len(ready_at[c]) > row and ready_at[c][row] <= t]
        if ready and t >= lane_free:
            c = ready[0]
            done_at[(c, t + 1 + 3 + 69)] = True
            waits[c] = max(waits[c], t - ready_at[c][row])
            lane_free = t + combine_cycles
            granted[c] += 1
    return parts, waits


# ---------------------------------------------------------------
# Queue bound over every phase and slot pattern
# ---------------------------------------------------------------

def queue_bound(slots=8):
    # During a column pass the transform is never idle, so column blocks
    # sit on a 32-cycle grid with some slots taken by rows. Results of a
    # block follow its reads by a fixed delay, and only that delay modulo
    # 32 and the pattern of column slots decide the queue contents.
    worst = 0
    for phase in range(32):
        for pattern in range(1 << slots):
            columns = [k for k in range(slots) if pattern >> k & 1]
            reads = {32 * k + v: bank_of(v) for k in columns for v in range(32)}
            writes = {32 * (k + 1) + phase + p: bank_of(bitrev5(p)) for k in columns for p in range(32)}
            queue = [0, 0]
            for t in range(32 * (slots + 3)):
                for bank in (0, 1):
                    count = queue[bank]
                    if count > 0 and reads.get(t) != bank:
                        count -= 1
                    if writes.get(t) == bank:
                        count += 1
                    queue[bank] = count
                    worst = max(worst, count)
    return worst


def deadline_margins(part):
    margins = []
    for t_write, pair in part.row_write_first:
        earlier = [d for d in part.sideband_done_at[pair] if d < t_write]
        if earlier:
            margins.append(t_write - earlier[-1])
    return margins


def main(argv=None):
    parser = argparse.ArgumentParser(description="cycle model of the partition schedule")
    parser.add_argument("--frames", type=int, default=6)
    parser.add_argument("--line-cycles", type=int, default=LINE_CYCLES)
    parser.add_argument("--fft-latency", type=int, default=FFT_LATENCY)
    parser.add_argument("--sideband", type=int, default=300,
                        help="sideband cycles from column_done to the end of its field stream")
    parser.add_argument("--combine", type=int, default=STREAM_CYCLES)
    parser.add_argument("--depth", type=int, default=QUEUE_DEPTH, help="write queue depth of the RTL")
    args = parser.parse_args(argv)

    prep = args.sideband - 3 - 69 - 1
    try:
        parts, waits = run(args.frames, args.line_cycles, args.fft_latency, prep, args.combine, args.depth)
    except RuntimeError as error:
        print(error)
        print("CYCLE MODEL FAIL")
        return 1

    print(f"line period {args.line_cycles} cycles, {args.frames} frames back to back, "
          f"transform latency {args.fft_latency}, sideband {args.sideband} cycles")

    failed = False
    queue_max = [max(p.queue_max[b] for p in parts) for b in range(4)]
    print(f"queue occupancy max per bank : {queue_max}  (depth {args.depth})")
    failed |= max(queue_max) > args.depth

    bound = queue_bound()
    print(f"queue occupancy bound, every phase and slot pattern : {bound}")
    failed |= bound > args.depth

    durations = [d for p in parts for d in p.column_pass]
    print(f"column pass, first grant to column_done : {max(durations)} cycles beside rows, "
          f"{min(durations)} alone")
    print(f"row block wait after ready, max : {max(p.row_wait_max for p in parts)} cycles")
    print(f"field grant wait after ready, max per partition : {waits} cycles")

    for p in parts:
        margins = deadline_margins(p)
        if not margins:
            print(f"partition {p.column}: no pair reuse seen")
            failed = True
            continue
        print(f"partition {p.column} (offset {16 * p.column:2d}): pair deadline margin min {min(margins)} cycles, "
              f"sideband budget {args.sideband + min(margins) - 1} cycles")
        failed |= min(margins) <= 0

    # frame's last pixel: pair 63 of line 127 at the camera, FRONT_CYCLES before the pins
    latencies = []
    for frame in range(args.frames):
        last_pixel = (frame * LINES + LINES - 1) * args.line_cycles + 63 - FRONT_CYCLES
        window = 4 * frame + 3
        ends = [p.column_done_at[window][0] for p in parts if len(p.column_done_at) > window]
        if len(ends) == 4:
            latencies.append(max(ends) - last_pixel)
    print(f"last pixel to column_done of the frame's last window : max {max(latencies)} cycles")

    print("CYCLE MODEL FAIL" if failed else "CYCLE MODEL PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
