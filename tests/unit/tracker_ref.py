#!/usr/bin/env python3
# Tracker unit reference

import argparse
import math
import os
import random
import sys

GROUPS = 11
SUBCARRIERS = 792
TRACKED = {9: 0, 27: 1, 45: 2, 63: 3}
DMRS_BEATS = 352

# Tracker schedule, in cycles after track_start (cycle 10 of the subcarrier)
DECISION_STEP = 12
ACCUMULATE_STEP = 14
SNAPSHOT_STEP = 13
WRITE_STEP = 34
DONE_STEP = 38
SYMBOL_DELAY = 4

# Ingress timing: a port beat in cycle c reaches the units in cycle c + 2
INGRESS_DELAY = 2
TRACK_CYCLE = 10

EV_END = 0
EV_TRACK = 1
EV_SYMBOL = 2
EV_BEAT = 3
EV_DONE = 4
EV_ABORT = 5

BREAKS = ("none", "write", "dmrs", "decision", "done", "acc", "snapshot", "index", "final", "final_acc")


def rnd(value, shift):
    if shift == 0:
        return value
    if shift < 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def msb(value):
    return value.bit_length() - 1 if value > 1 else 0


def pack_row(row):
    word = 0
    for b, (re, im) in enumerate(row):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * b)
    return word


def unpack_row(word):
    return [(signed(word >> (32 * b), 16), signed(word >> (32 * b + 16), 16)) for b in range(16)]


def pack_pairs(values, width):
    word = 0
    for k, (re, im) in enumerate(values):
        word |= ((re & ((1 << width) - 1)) | ((im & ((1 << width) - 1)) << width)) << (2 * width * k)
    return word


class Tracker:
    """Transaction model of the tracker with its fixed schedule."""

    def __init__(self, chan, inv):
        self.chan = list(chan)
        self.inv = list(inv)
        self.acc = [(0, 0)] * 4
        self.before = [[(0, 0)] * 4 for _ in range(8)]
        self.before_index = 0
        self.before_known = False
        self.open_group = None
        self.symbol_marks = []
        self.op = None
        self.dmrs_slices = [0] * 8
        self.writes = []
        self.decisions = []
        self.dones = []
        self.counts = {"saturated": 0, "gain 1": 0, "gain 15": 0, "pivot <= 1": 0, "zero slice": 0,
                       "first": 0, "killed": 0}

    # Events due at or before a cycle, then the killing of an operation
    def settle(self, cycle):
        op = self.op
        if op is None:
            return
        start = op["start"]
        for layer in range(4):
            when = start + WRITE_STEP + layer
            if when <= cycle and not op["written"][layer]:
                op["written"][layer] = True
                row = 4 * op["group"] + layer
                self.chan[row] = op["rows"][layer]
                self.writes.append((when, row, op["rows"][layer]))
        if start + ACCUMULATE_STEP < cycle and not op["accumulated"]:
            op["accumulated"] = True
            self.acc = op["acc"]
        if start + SNAPSHOT_STEP + 15 < cycle and not op["snapped"]:
            op["snapped"] = True
            if op["first"]:
                self.before = op["before"]
                self.before_index = op["index_set"]
                self.before_known = True
        if start + DONE_STEP <= cycle:
            if op["last"]:
                self.dones.append((start + DONE_STEP, op["group"], self.acc, self.before_index,
                                   self.before, self.before_known))
            self.op = None

    def kill(self, cycle):
        op = self.op
        if op is None:
            return
        start = op["start"]
        self.counts["killed"] += 1
        if op["last"] and cycle < start + DECISION_STEP:
            self.decisions.remove(start + DECISION_STEP)
        # A kill inside the snapshot window leaves the snapshot partly loaded
        if op["first"] and start + SNAPSHOT_STEP < cycle and not op["snapped"]:
            self.before_known = False
            self.before_index = op["index_set"]
        self.op = None

    def apply_marks(self, cycle):
        while self.symbol_marks and self.symbol_marks[0] < cycle:
            self.symbol_marks.pop(0)
            self.open_group = None

    def symbol(self, cycle):
        self.symbol_marks.append(cycle + SYMBOL_DELAY)

    def dmrs_start(self, cycle):
        self.settle(cycle)
        self.kill(cycle)
        self.acc = [(0, 0)] * 4
        self.open_group = None

    def dmrs_beat(self, cycle, count, data):
        self.settle(cycle)
        pair = count & 7
        self.dmrs_slices[pair] = data
        if pair == 7:
            row = []
            for k in range(8):
                d = self.dmrs_slices[k]
                row.append((signed(d, 12) << 4, signed(d >> 12, 12) << 4))
                row.append((signed(d >> 24, 12) << 4, signed(d >> 36, 12) << 4))
            word = pack_row(row)
            self.chan[count >> 3] = word
            self.writes.append((cycle + 1, count >> 3, word))

    def track(self, cycle, group, index, cur_index, sample_row, x, offset):
        self.apply_marks(cycle)
        # A symbol mark in the cycle of an accepted track_start is lost
        if self.symbol_marks and self.symbol_marks[0] == cycle:
            self.symbol_marks.pop(0)
        first = self.open_group != group
        self.open_group = group

        rows = [unpack_row(self.chan[4 * group + layer]) for layer in range(4)]
        inverse = self.inv[group]
        exponent = (inverse >> 72) & 0xFF
        shifts = []
        for layer in range(4):
            pivot = signed(inverse >> (18 * layer), 18)
            gain = exponent - msb(pivot) - offset
            shifts.append(min(15, max(1, gain)))
            self.counts["gain 1"] += gain <= 1
            self.counts["gain 15"] += gain >= 15
            self.counts["pivot <= 1"] += pivot <= 1

        ys = [(signed(sample_row >> (24 * b), 12), signed(sample_row >> (24 * b + 12), 12)) for b in range(16)]
        xs = [(signed(x >> (24 * l), 12), signed(x >> (24 * l + 12), 12)) for l in range(4)]
        slices = [(1 if xi >= 0 else -1, 1 if xq >= 0 else -1) for xi, xq in xs]
        self.counts["zero slice"] += sum((xi == 0) + (xq == 0) for xi, xq in xs)
        self.counts["first"] += first

        # Accumulate x conj(s)
        acc = []
        for layer in range(4):
            xi, xq = xs[layer]
            si, sq = slices[layer]
            product = (xi * si + xq * sq, xq * si - xi * sq)
            if first:
                total = product
            else:
                total = (self.acc[layer][0] + product[0], self.acc[layer][1] + product[1])
            acc.append((signed(total[0], 16), signed(total[1], 16)))

        # Snapshot of the selected beams before correction
        before = []
        for tap in range(8):
            beam = (cur_index >> (4 * tap)) & 15
            before.append([rows[layer][beam] for layer in range(4)])

        # Error over all beams and correction of every entry
        corrected = [list(rows[layer]) for layer in range(4)]
        for beam in range(16):
            ei = 16 * ys[beam][0]
            eq = 16 * ys[beam][1]
            for layer in range(4):
                hi, hq = rows[layer][beam]
                si, sq = slices[layer]
                ei -= hi * si - hq * sq
                eq -= hi * sq + hq * si
            for layer in range(4):
                si, sq = slices[layer]
                di = ei * si + eq * sq
                dq = eq * si - ei * sq
                hi, hq = rows[layer][beam]
                ci = hi + rnd(di, shifts[layer])
                cq = hq + rnd(dq, shifts[layer])
                self.counts["saturated"] += (ci != sat(ci, 16)) + (cq != sat(cq, 16))
                corrected[layer][beam] = (sat(ci, 16), sat(cq, 16))

        self.op = {
            "start": cycle,
            "group": group,
            "last": index == 3,
            "first": first,
            "index_set": cur_index,
            "rows": [pack_row(corrected[layer]) for layer in range(4)],
            "acc": acc,
            "before": before,
            "written": [False] * 4,
            "accumulated": False,
            "snapped": False,
        }
        if index == 3:
            self.decisions.append(cycle + DECISION_STEP)

    def finish(self, cycle):
        self.settle(cycle)
        self.apply_marks(cycle)


class Scenario:
    """Stream of data symbols and DMRS blocks in port cycles."""

    def __init__(self, rng):
        self.rng = rng
        self.events = []
        self.now = 40
        self.channel = [[[(0, 0)] * 4 for _ in range(16)] for _ in range(GROUPS)]
        self.truth = None
        self.offset = 9

    def event(self, kind, cycle, payload=0):
        self.events.append((cycle, kind, payload))

    def dmrs_estimates(self):
        rng = self.rng
        estimates = []
        for group in range(GROUPS):
            beams = [[(0, 0)] * 4 for _ in range(16)]
            for layer in range(4):
                strong = rng.sample(range(16), 2)
                for beam in range(16):
                    amplitude = rng.gauss(0, 15)
                    for centre in strong:
                        distance = abs(beam - centre)
                        if distance == 0:
                            amplitude += rng.uniform(600, 1900)
                        elif distance == 1:
                            amplitude += rng.uniform(150, 700)
                    phase = rng.uniform(0, 2 * math.pi)
                    re = sat(int(round(amplitude * math.cos(phase))), 12)
                    im = sat(int(round(amplitude * math.sin(phase))), 12)
                    if rng.random() < 0.02:
                        re = rng.choice((-2048, 2047))
                    beams[beam][layer] = (re, im)
            estimates.append(beams)
        return estimates

    def dmrs(self, beats=DMRS_BEATS, gap=0):
        """DMRS block whose first port beat comes gap cycles after now."""
        start = self.now + gap
        estimates = self.dmrs_estimates()
        first = start + INGRESS_DELAY
        self.event(EV_SYMBOL, first, self.offset)
        for n in range(beats):
            group, layer, pair = n // 32, (n // 8) % 4, n % 8
            data = 0
            for half in range(2):
                re, im = estimates[group][2 * pair + half][layer]
                data |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * half)
            payload = data | (n << 48) | ((1 if n == 0 else 0) << 57)
            self.event(EV_BEAT, first + n, payload)
        if beats == DMRS_BEATS:
            self.event(EV_DONE, first + DMRS_BEATS - 1)
            for group in range(GROUPS):
                for beam in range(16):
                    self.channel[group][beam] = [(re << 4, im << 4) for re, im in estimates[group][beam]]
        else:
            self.event(EV_ABORT, first + beats)
        self.now = start + max(beats, 1)
        return start

    def interrupting_dmrs(self, beats_first, beats_second):
        """Two blocks, the second starting where the first breaks off."""
        self.dmrs(beats_first)
        self.dmrs(beats_second)

    def data_symbol(self, seeded, broken=0.0, gaps=0.0, stop=SUBCARRIERS, stress=0.05, offset=None,
                    skip=()):
        """Data symbol; returns the port cycle of its last subcarrier's first beat."""
        rng = self.rng
        if offset is not None:
            self.offset = offset
        self.event(EV_SYMBOL, self.now + INGRESS_DELAY, self.offset)
        last = self.now
        for s in range(stop):
            if s and rng.random() < gaps:
                self.now += rng.randint(1, 12)
            start = self.now
            last = start
            group, offset_in_group = divmod(s, 72)
            index = TRACKED.get(offset_in_group)
            if (index is not None and seeded[group] and rng.random() >= broken
                    and (group, index) not in skip):
                self.track(start + TRACK_CYCLE, group, index, stress)
            self.now += 8
        return last

    def track(self, cycle, group, index, stress):
        rng = self.rng
        cur_index = sorted(rng.sample(range(16), 8))
        index_word = 0
        for tap, beam in enumerate(cur_index):
            index_word |= beam << (4 * tap)

        symbols = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(4)]
        wild = rng.random() < stress
        ys = []
        for beam in range(16):
            if wild:
                ys.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
                continue
            re = rng.gauss(0, 6)
            im = rng.gauss(0, 6)
            for layer in range(4):
                hi, hq = self.channel[group][beam][layer]
                hi += rng.randint(-48, 48)
                hq += rng.randint(-48, 48)
                si, sq = symbols[layer]
                re += (hi * si - hq * sq) / 16
                im += (hi * sq + hq * si) / 16
            ys.append((sat(int(round(re)), 12), sat(int(round(im)), 12)))
        xs = []
        for layer in range(4):
            si, sq = symbols[layer]
            if rng.random() < 0.05:
                si = -si
            xi = sat(int(round(si * 700 + rng.gauss(0, 180))), 12)
            xq = sat(int(round(sq * 700 + rng.gauss(0, 180))), 12)
            special = rng.random()
            if special < 0.04:
                xi = 0
            elif special < 0.08:
                xq = 0
            elif special < 0.10:
                xi = -2048
            elif wild:
                xi, xq = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
            xs.append((xi, xq))
        payload = (pack_pairs(xs, 12) | (pack_pairs(ys, 12) << 96) | (index_word << 480)
                   | (index << 512) | (group << 516))
        self.event(EV_TRACK, cycle, payload)


def inverse_rows(rng):
    rows = []
    for _ in range(64):
        word = rng.getrandbits(256)
        exponent = rng.randint(18, 40)
        special = rng.random()
        if special < 0.05:
            exponent = 0
        elif special < 0.10:
            exponent = 255
        word &= ~(0xFF << 72)
        word |= exponent << 72
        for layer in range(4):
            pivot = rng.randint(1 << 8, (1 << 17) - 1)
            special = rng.random()
            if special < 0.04:
                pivot = rng.choice((0, 1, 2, 3))
            elif special < 0.07:
                pivot = -rng.randint(1, 1 << 17)
            elif special < 0.10:
                pivot = (1 << 17) - 1
            word &= ~(0x3FFFF << (18 * layer))
            word |= (pivot & 0x3FFFF) << (18 * layer)
        rows.append(word)
    return rows


def build(seed):
    rng = random.Random(seed)
    scenario = Scenario(rng)
    all_groups = [True] * GROUPS

    # Complete block, then a clean symbol and a noisy one
    scenario.dmrs()
    scenario.now += 300
    scenario.data_symbol(all_groups, offset=9)
    scenario.data_symbol([rng.random() < 0.8 for _ in range(GROUPS)], broken=0.2, gaps=0.05, offset=6)

    # A symbol cut right after offset 63 of group 4; the next starts at once
    scenario.data_symbol(all_groups, stop=4 * 72 + 64, offset=11)
    # A symbol cut after offset 9 of group 0; the next one misses offset 9 of group 0
    scenario.data_symbol(all_groups, stop=10)
    scenario.data_symbol(all_groups, stop=3 * 72, skip={(0, 0)}, offset=0)

    # Blocks starting at every phase of an operation in flight
    for delta in (0, 1, 3, 4, 12, 13, 14, 20, 28, 29, 31, 32, 33, 34, 35, 36, 40):
        last = scenario.data_symbol(all_groups, stop=rng.choice((64, 136, 208, 280)), stress=0.3,
                                    offset=rng.randint(0, 31))
        scenario.now = last + 8
        scenario.dmrs(beats=rng.choice((DMRS_BEATS, DMRS_BEATS, 40, 7, 8, 200)),
                      gap=last + TRACK_CYCLE + delta - INGRESS_DELAY - scenario.now)
        scenario.now += rng.randint(5, 60)

    # A block interrupted by a new block, then broken blocks and symbols
    scenario.interrupting_dmrs(77, DMRS_BEATS)
    scenario.now += 50
    scenario.data_symbol(all_groups, broken=0.1, stress=0.2, offset=15)
    scenario.dmrs(beats=123)
    scenario.now += 20
    scenario.data_symbol([rng.random() < 0.7 for _ in range(GROUPS)], gaps=0.1, offset=9)
    scenario.dmrs()
    scenario.now += 4300
    scenario.data_symbol(all_groups, stress=0.5, offset=3)
    scenario.data_symbol(all_groups, offset=9)
    scenario.now += 100
    scenario.event(EV_END, scenario.now)

    scenario.events.sort(key=lambda e: e[0])
    return scenario


def run(scenario, chan, inv):
    """Apply the events cycle by cycle with the tracker's same-cycle priorities."""
    tracker = Tracker(chan, inv)
    offset = 9
    offset_changes = []
    dmrs_busy = False
    tracked = ignored = 0
    position = 0
    events = scenario.events
    while position < len(events):
        cycle = events[position][0]
        now = []
        while position < len(events) and events[position][0] == cycle:
            now.append(events[position])
            position += 1
        tracker.settle(cycle)
        start = any(kind == EV_BEAT and payload >> 57 & 1 for _, kind, payload in now)
        if start:
            tracker.dmrs_start(cycle)
        for _, kind, payload in now:
            if kind == EV_SYMBOL:
                offset_changes.append((cycle, payload))
                tracker.symbol(cycle)
            elif kind == EV_BEAT:
                tracker.dmrs_beat(cycle, (payload >> 48) & 0x1FF, payload & ((1 << 48) - 1))
        for _, kind, payload in now:
            if kind != EV_TRACK:
                continue
            if start or dmrs_busy:
                ignored += 1
                continue
            x = payload & ((1 << 96) - 1)
            sample_row = (payload >> 96) & ((1 << 384) - 1)
            cur_index = (payload >> 480) & 0xFFFFFFFF
            index = (payload >> 512) & 3
            group = (payload >> 516) & 15
            # Use the offset of the subcarrier's own symbol. A symbol_start in the
            # track_start cycle loads its offset only at the following edge.
            for when, value in offset_changes:
                if when < cycle:
                    offset = value
            tracker.track(cycle, group, index, cur_index, sample_row, x, offset)
            tracked += 1
        if start:
            dmrs_busy = True
        elif any(kind in (EV_DONE, EV_ABORT) for _, kind, _ in now):
            dmrs_busy = False
        if any(kind == EV_END for _, kind, _ in now):
            tracker.finish(cycle)
    return tracker, tracked, ignored


def pack_before(before):
    word = 0
    for tap in range(8):
        for layer in range(4):
            re, im = before[tap][layer]
            word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * (4 * tap + layer))
    return word


def pack_acc(acc):
    return pack_pairs(acc, 16)


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def corrupt(items, rng, pick, change):
    if not items:
        sys.exit("nothing to corrupt")
    position = rng.choice(pick) if pick else rng.randrange(len(items))
    items[position] = change(items[position])
    return position


def main():
    parser = argparse.ArgumentParser(description="tracker unit reference")
    parser.add_argument("--out", default="/var/cache/chukar/unit_track/tracker")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="wrong", choices=BREAKS, default="none",
                        help="write one deliberately wrong expected value")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed * 7919 + 17)
    chan = [rng.getrandbits(512) for _ in range(64)]
    inv = inverse_rows(rng)
    print(f"tracker_ref: seed {args.seed}, building the stream", flush=True)
    scenario = build(args.seed)
    tracker, tracked, ignored = run(scenario, chan, inv)
    end = scenario.events[-1][0]
    print(f"tracker_ref: {end} cycles, {tracked} tracked subcarriers ({ignored} ignored), "
          f"{len(tracker.writes)} row writes, {len(tracker.decisions)} decisions, "
          f"{len(tracker.dones)} completions", flush=True)

    unknown = sum(1 for d in tracker.dones if not d[5])
    print("tracker_ref: " + ", ".join(f"{k} {v}" for k, v in tracker.counts.items())
          + f", completions without a known snapshot {unknown}", flush=True)

    writes = list(tracker.writes)
    decisions = list(tracker.decisions)
    dones = list(tracker.dones)
    final_chan = list(tracker.chan)
    final_acc = pack_acc(tracker.acc)

    # Deliberately wrong expectation, to see each check fail
    wrong = args.wrong
    flip = rng.randrange(512)
    dmrs_cycles = {e[0] + 1 for e in scenario.events if e[1] == EV_BEAT and (e[2] >> 48) & 7 == 7}
    if wrong == "write":
        picks = [i for i, w in enumerate(writes) if w[0] not in dmrs_cycles]
        corrupt(writes, rng, picks, lambda w: (w[0], w[1], w[2] ^ (1 << flip)))
    elif wrong == "dmrs":
        picks = [i for i, w in enumerate(writes) if w[0] in dmrs_cycles]
        corrupt(writes, rng, picks, lambda w: (w[0], w[1], w[2] ^ (1 << flip)))
    elif wrong == "decision":
        corrupt(decisions, rng, None, lambda c: c + 1)
    elif wrong == "done":
        corrupt(dones, rng, None, lambda d: (d[0] + 1,) + d[1:])
    elif wrong == "acc":
        corrupt(dones, rng, None, lambda d: d[:2] + ([(d[2][0][0] ^ 1, d[2][0][1])] + d[2][1:],) + d[3:])
    elif wrong == "snapshot":
        def change(d):
            before = [list(tap) for tap in d[4]]
            re, im = before[5][2]
            before[5][2] = (re, im ^ 4)
            return d[:4] + (before,) + d[5:]
        corrupt(dones, rng, None, change)
    elif wrong == "index":
        corrupt(dones, rng, None, lambda d: d[:3] + (d[3] ^ 0x100,) + d[4:])
    elif wrong == "final":
        final_chan[rng.randrange(44)] ^= 1 << flip
    elif wrong == "final_acc":
        final_acc ^= 1 << 37

    sentinel = "F" * 8
    out = args.out
    write_lines(os.path.join(out, "chan_init.hex"), [f"{w:0128x}" for w in chan])
    write_lines(os.path.join(out, "inv_init.hex"), [f"{w:064x}" for w in inv])
    write_lines(os.path.join(out, "events.hex"),
                [f"{kind:02x}{cycle:08x}{payload:0160x}" for cycle, kind, payload in scenario.events])
    write_lines(os.path.join(out, "exp_writes.hex"),
                [f"{c:08x}{a:02x}{d:0128x}" for c, a, d in writes] + [sentinel + "F" * 130])
    write_lines(os.path.join(out, "exp_decisions.hex"), [f"{c:08x}" for c in decisions] + [sentinel])
    write_lines(os.path.join(out, "exp_dones.hex"),
                [f"{c:08x}{int(k):01x}{g:01x}{pack_acc(a):032x}{i:08x}{pack_before(b):0256x}"
                 for c, g, a, i, b, k in dones] + [sentinel + "F" * 298])
    write_lines(os.path.join(out, "exp_chan.hex"), [f"{w:0128x}" for w in final_chan])
    write_lines(os.path.join(out, "exp_acc.hex"), [f"{final_acc:032x}"])
    print(f"tracker_ref: wrote {out} (break: {wrong})", flush=True)


if __name__ == "__main__":
    main()
