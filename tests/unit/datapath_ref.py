# Datapath unit reference: ingress, detection lanes and egress

import argparse
import os
import random
import sys

GROUPS = 11
OFFSETS = 72
SUBCARRIERS = GROUPS * OFFSETS
BEATS = 8
DMRS_BEATS = 352
TRACKED = {9: 0, 27: 1, 45: 2, 63: 3}
LATENCY = 24
LANES = 4
TAPS = 8

# Event kinds, in the order the bench reports them within a cycle
SYM = 1
TRACK = 2
WLOAD = 3
DBEAT = 4
DSTART = 5
DDONE = 6
DABORT = 7
EV_BROKEN = 8
EV_SYMLEN = 9
EV_GAP = 10
SYMSTART = 11
GROUPSTATE = 12

KIND_NAMES = {
    SYM: "sym", TRACK: "track", WLOAD: "wload", DBEAT: "dmrs_beat", DSTART: "dmrs_start",
    DDONE: "dmrs_done", DABORT: "dmrs_abort", EV_BROKEN: "ev_broken", EV_SYMLEN: "ev_symlen",
    EV_GAP: "ev_dmrs_gap", SYMSTART: "symbol_start", GROUPSTATE: "group_state",
}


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


def pack_iq(i_part, q_part, width):
    mask = (1 << width) - 1
    return (i_part & mask) | ((q_part & mask) << width)


class Cycle:
    __slots__ = ("rst", "valid", "first", "dmrs", "data", "upd_done", "upd_group", "upd_bank", "busy")

    def __init__(self):
        self.rst = 0
        self.valid = 0
        self.first = 0
        self.dmrs = 0
        self.data = 0
        self.upd_done = 0
        self.upd_group = 0
        self.upd_bank = 0
        self.busy = 0

    def word(self):
        return ((self.rst << 58) | (self.valid << 57) | (self.first << 56) | (self.dmrs << 55)
                | (self.data << 7) | (self.upd_done << 6) | (self.upd_group << 2)
                | (self.upd_bank << 1) | self.busy)


class Stream:
    """Builds the per-cycle stimulus; the reference never reads what the builder noted."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.updates = []
        self.busy_ranges = []
        self.starts = {}
        self.symbol_number = 0

    def now(self):
        return len(self.cycles)

    def idle(self, count):
        for _ in range(count):
            self.cycles.append(Cycle())

    def reset(self, count):
        for _ in range(count):
            cycle = Cycle()
            cycle.rst = 1
            self.cycles.append(cycle)

    def beat(self, data, first=0, dmrs=0):
        cycle = Cycle()
        cycle.valid = 1
        cycle.first = first
        cycle.dmrs = dmrs
        cycle.data = data
        self.cycles.append(cycle)

    def random_beam(self):
        choice = self.rng.random()
        if choice < 0.05:
            return pack_iq(-2048, -2048, 12)
        if choice < 0.10:
            return pack_iq(2047, -2048, 12)
        return pack_iq(self.rng.randrange(-2048, 2048), self.rng.randrange(-2048, 2048), 12)

    def random_beat(self):
        return self.random_beam() | (self.random_beam() << 24)

    def subcarrier(self, first=0, gap_at=None, dmrs_at=None, stop_at=None):
        """Eight beats; gap_at inserts one idle cycle before that beat, stop_at ends it early."""
        for k in range(BEATS):
            if stop_at is not None and k == stop_at:
                return
            if gap_at is not None and k == gap_at:
                self.idle(1)
            self.beat(self.random_beat(), first=first if k == 0 else 0, dmrs=1 if dmrs_at == k else 0)

    def symbol(self, count, broken_rate=0.0, gap_rate=0.1, first_hook=None):
        """count subcarriers of one data symbol; records the start cycle of every subcarrier."""
        self.symbol_number += 1
        for s in range(count):
            if s and self.rng.random() < gap_rate:
                self.idle(self.rng.randrange(1, 4))
            self.starts[(self.symbol_number, s)] = self.now()
            if first_hook is not None:
                first_hook(s, self.now())
            gap_at = None
            dmrs_at = None
            if s and self.rng.random() < broken_rate:
                if self.rng.random() < 0.5:
                    gap_at = self.rng.randrange(1, BEATS)
                else:
                    dmrs_at = self.rng.randrange(0, BEATS)
            self.subcarrier(first=1 if s == 0 else 0, gap_at=gap_at, dmrs_at=dmrs_at)

    def dmrs_block(self, stop_at=None, gap_at=None, drop_at=None):
        for n in range(DMRS_BEATS):
            if stop_at is not None and n == stop_at:
                return
            if gap_at is not None and n == gap_at:
                self.idle(1)
            dmrs = 0 if drop_at is not None and n == drop_at else 1
            self.beat(self.random_beat(), first=1 if n == 0 else 0, dmrs=dmrs)

    def update(self, cycle, group, bank):
        self.updates.append((cycle, group, bank))

    def busy(self, begin, end):
        self.busy_ranges.append((begin, end))

    def finish(self):
        """Place the updates and busy ranges noted along the way."""
        for cycle, group, bank in self.updates:
            self.cycles[cycle].upd_done = 1
            self.cycles[cycle].upd_group = group
            self.cycles[cycle].upd_bank = bank
        for begin, end in self.busy_ranges:
            for cycle in range(begin, min(end, len(self.cycles))):
                self.cycles[cycle].busy = 1
        return self.cycles


def build_stream(rng):
    stream = Stream(rng)
    stream.reset(4)
    stream.idle(6)

    # Seed group 0 ahead of the first symbol
    stream.update(stream.now() - 2, 0, 1)

    # Symbol 1, full: updates at, before and after the group boundaries
    boundary = {}

    def note_boundary(s, cycle):
        if s % OFFSETS == 0:
            boundary[s // OFFSETS] = cycle

    stream.symbol(SUBCARRIERS, broken_rate=0.01, first_hook=note_boundary)
    stream.update(boundary[1] + 1, 1, 1)
    stream.update(boundary[2] + 2, 2, 1)
    stream.update(boundary[3] - 40, 3, 0)
    stream.update(boundary[0] + 100, 0, 1)
    stream.update(boundary[0] + 300, 0, 0)
    for group in range(4, GROUPS):
        if group != 6:
            stream.update(boundary[group] + rng.choice([-500, -9, 30, 700]), group, 1)
    stream.update(boundary[6] + 700, 6, 1)
    stream.update(boundary[10] + 1000, 3, 1)

    # Symbol 2, full, with broken subcarriers and four extra subcarriers
    stream.idle(3)
    boundary = {}
    stream.symbol(SUBCARRIERS + 4, broken_rate=0.04, first_hook=note_boundary)
    stream.update(boundary[5] + 50, 5, 0)
    stream.update(boundary[9] + 1, 9, 0)

    # Update of the bank that group 6 switches to, in the cycle of the switch
    stream.update(boundary[6] + 2, 6, 1)

    # Symbol 3, ended early inside subcarrier 100
    stream.idle(2)
    stream.symbol(100)
    stream.subcarrier(stop_at=3)

    # Symbols 4 and 5, each cut after one beat of a group's first subcarrier
    stream.subcarrier(first=1, stop_at=1)
    stream.symbol(OFFSETS)
    stream.subcarrier(stop_at=1)
    stream.subcarrier(first=1, stop_at=1)
    stream.subcarrier(first=1, stop_at=2)
    stream.symbol(OFFSETS * 7 + 10, broken_rate=0.05)
    stream.idle(5)

    # Stray beats outside any symbol or block
    stream.dmrs_block()
    stream.beat(stream.random_beat(), dmrs=1)
    stream.beat(stream.random_beat())
    stream.idle(1)
    stream.beat(stream.random_beat())

    # Complete block, then a data symbol before the chain reports busy
    stream.update(stream.now() + 3, 4, 0)
    stream.dmrs_block()
    done = stream.now() + 1
    stream.symbol(40)
    stream.busy(done + 8, done + 400)

    # Block interrupted by the next block, which completes
    stream.dmrs_block(stop_at=200)
    stream.dmrs_block()
    done = stream.now() + 1
    stream.busy(done + 4, done + 700)
    stream.idle(100)
    stream.symbol(80)
    stream.idle(700)
    stream.symbol(OFFSETS * 2 + 5)

    # Block broken by a gap: every group becomes unseeded
    stream.dmrs_block(gap_at=120)
    stream.idle(20)
    boundary = {}
    stream.symbol(OFFSETS * 6 + 20, first_hook=note_boundary)
    stream.update(boundary[0] + 200, 0, 1)
    stream.update(boundary[2] - 100, 2, 0)

    # Block broken by a beat without beam_dmrs, then stray DMRS beats
    stream.dmrs_block(drop_at=30)
    for _ in range(5):
        stream.beat(stream.random_beat(), dmrs=1)
    stream.idle(3)

    # Block broken by a data symbol while group 0 is seeded, one of the two updates switching it
    stream.update(stream.now(), 0, 0)
    stream.update(stream.now() + 1, 0, 1)
    stream.idle(2)
    stream.symbol(3)
    stream.dmrs_block(stop_at=77)
    stream.symbol(OFFSETS + 30)

    # Core reset in the middle of a symbol
    stream.subcarrier(stop_at=5)
    stream.reset(3)
    stream.idle(4)
    stream.update(stream.now() + 1, 1, 0)
    stream.update(stream.now() + 2, 0, 1)
    stream.idle(2)
    stream.symbol(OFFSETS * 3)
    stream.idle(2)
    stream.symbol(OFFSETS * 3, gap_rate=0.0)

    # Back-to-back symbol starts
    for _ in range(3):
        stream.subcarrier(first=1, stop_at=1)
    stream.symbol(20)

    # One-subcarrier symbols: group 0 switches on updates in the cycle before its decision
    for n in range(8):
        if n in (3, 4):
            stream.update(stream.now() + 1, 0, n % 2)
        stream.subcarrier(first=1)

    # A one-beat block clears the pending switch in the cycle before the decision
    stream.update(stream.now() - 2, 0, 0)
    stream.update(stream.now() - 1, 0, 1)
    stream.dmrs_block(stop_at=1)
    for _ in range(3):
        stream.subcarrier(first=1)
    stream.idle(LATENCY + 10)
    return stream.finish()


def make_memories(rng):
    mag = []
    for _ in range(64):
        row = 0
        for beam in range(16):
            row |= rng.randrange(4096) << (12 * beam)
        for bank in range(2):
            beams = sorted(rng.sample(range(16), TAPS))
            for tap, beam in enumerate(beams):
                row |= beam << (192 + 32 * bank + 4 * tap)
        mag.append(row)
    weights = []
    for _ in range(LANES):
        words = [0] * 256
        for base in range(0, 256, TAPS):
            scale = rng.choice([300, 1500, 3000, 32768])
            for tap in range(TAPS):
                low = max(-32768, -scale)
                high = min(32767, scale)
                words[base + tap] = pack_iq(rng.randint(low, high), rng.randint(low, high), 16)
        weights.append(words)
    return mag, weights


class Event:
    __slots__ = ("cycle", "kind", "payload", "origin")

    def __init__(self, cycle, kind, payload, origin):
        self.cycle = cycle
        self.kind = kind
        self.payload = payload
        self.origin = origin


class Subcarrier:
    def __init__(self, start, index, first):
        self.start = start
        self.index = index
        self.group = min(index, SUBCARRIERS) // OFFSETS
        self.offset = index % OFFSETS
        self.over = index >= SUBCARRIERS
        self.first = first
        self.broken = self.over
        self.beats = []
        self.seeded = False
        self.switched = False


def reference(cycles, mag, weights, log):
    count = len(cycles)
    rst = [cycle.rst for cycle in cycles] + [0, 0]

    def lost(cycle):
        return rst[cycle] or rst[cycle + 1]

    events = []
    subcarriers = []
    pulses = {DSTART: set(), DDONE: set(), DABORT: set()}
    data_starts = []

    # Frame the port stream beat by beat
    mode = "idle"
    current = None
    symlen_flagged = False
    dmrs_index = 0
    for c in range(count):
        cycle = cycles[c]
        if lost(c):
            mode = "idle"
            current = None
            symlen_flagged = False
            continue
        is_open = mode == "data" and current is not None and len(current.beats) < BEATS
        if is_open and (not cycle.valid or cycle.first or cycle.dmrs):
            current.broken = True
        if cycle.valid and cycle.first:
            events.append(Event(c + 2, SYMSTART, 0, c))
            if mode == "data" and not symlen_flagged:
                complete = current is not None and current.index == SUBCARRIERS - 1 and len(current.beats) == BEATS
                if not complete:
                    events.append(Event(c + 2, EV_SYMLEN, 0, c))
            if mode == "dmrs":
                pulses[DABORT].add(c + 2)
            if cycle.dmrs:
                mode = "dmrs"
                pulses[DSTART].add(c + 2)
                events.append(Event(c + 2, DBEAT, (0 << 48) | cycle.data, c))
                dmrs_index = 1
            else:
                mode = "data"
                symlen_flagged = False
                data_starts.append(c)
                current = Subcarrier(c, 0, True)
                current.beats.append(cycle.data)
                subcarriers.append(current)
        elif mode == "data":
            if cycle.valid:
                if len(current.beats) == BEATS:
                    current = Subcarrier(c, current.index + 1, False)
                    if cycle.dmrs:
                        current.broken = True
                    if current.over and not symlen_flagged:
                        symlen_flagged = True
                        events.append(Event(c + 2, EV_SYMLEN, 0, c))
                    subcarriers.append(current)
                current.beats.append(cycle.data)
        elif mode == "dmrs":
            if cycle.valid and cycle.dmrs:
                events.append(Event(c + 2, DBEAT, (dmrs_index << 48) | cycle.data, c))
                if dmrs_index == DMRS_BEATS - 1:
                    pulses[DDONE].add(c + 2)
                    mode = "idle"
                dmrs_index += 1
            else:
                pulses[DABORT].add(c + 2)
                mode = "idle"
    for kind, cycles_set in pulses.items():
        for pulse in cycles_set:
            events.append(Event(pulse, kind, 0, pulse - 2))
    log(f"framed {len(subcarriers)} subcarriers, {sum(s.broken for s in subcarriers)} broken, "
        f"{len(pulses[DDONE])} complete and {len(pulses[DABORT])} broken DMRS blocks")

    # A completed block counts as busy until the chain reports busy
    wait = [0] * (count + 3)
    for t in range(count + 2):
        if rst[t]:
            wait[t + 1] = 0
        elif t + 1 in pulses[DDONE]:
            wait[t + 1] = 1
        elif (t < count and cycles[t].busy) or t in pulses[DSTART]:
            wait[t + 1] = 0
        else:
            wait[t + 1] = wait[t]
    for c in data_starts:
        if cycles[c + 1].busy or wait[c + 1]:
            events.append(Event(c + 2, EV_GAP, 0, c))

    # Group state: a broken block's clear, the switch in cycle 2, the update, then a block start
    by_decision = {}
    for sub in subcarriers:
        if not any(rst[sub.start:sub.start + 3]):
            by_decision[sub.start + 2] = sub
    active = [0] * GROUPS
    pending = [0] * GROUPS
    seeded = [0] * GROUPS
    loads = []
    held = None
    previous = (0, 0)
    for t in range(count):
        if rst[t]:
            active = [0] * GROUPS
            pending = [0] * GROUPS
            seeded = [0] * GROUPS
            held = None
        else:
            if t in pulses[DABORT]:
                seeded = [0] * GROUPS
            sub = by_decision.get(t)
            switched = None
            if sub is not None:
                group = sub.group
                if sub.offset == 0 and not sub.over:
                    if pending[group]:
                        active[group] ^= 1
                        pending[group] = 0
                        switched = group
                    # The lanes keep what they hold when it is already this group's active bank
                    if held != (active[group], group):
                        held = (active[group], group)
                        loads.append((t, active[group], group))
                        events.append(Event(t, WLOAD, (active[group] << 4) | group, sub.start))
                sub.seeded = not sub.over and (seeded[group] or switched is not None)
            cycle = cycles[t]
            if cycle.upd_done and cycle.upd_bank != active[cycle.upd_group]:
                pending[cycle.upd_group] = 1
            if t in pulses[DSTART]:
                pending = [0] * GROUPS
            if switched is not None:
                seeded[switched] = 1
        state = (sum(b << g for g, b in enumerate(active)), sum(b << g for g, b in enumerate(seeded)))
        if state != previous:
            events.append(Event(t + 1, GROUPSTATE, (state[1] << 11) | state[0], t + 1))
            previous = state

    # Detection: the lanes hold the taps loaded at the group's first subcarrier
    produced = 0
    for sub in subcarriers:
        zero = sub.broken or not sub.seeded
        data = 0
        index_set = 0
        if not zero:
            load = None
            for entry in loads:
                if entry[0] <= sub.start + 2:
                    load = entry
            cycle, bank, group = load
            if group != sub.group:
                raise RuntimeError(f"subcarrier at {sub.start} sees the taps of group {group}")
            beams = []
            for beat in sub.beats:
                beams.append(beat & 0xFFFFFF)
                beams.append(beat >> 24)
            index_set = (mag[group] >> (192 + 32 * bank)) & 0xFFFFFFFF
            for lane in range(LANES):
                total_i = 0
                total_q = 0
                for tap in range(TAPS):
                    beam = beams[(index_set >> (4 * tap)) & 0xF]
                    y_i = signed(beam, 12)
                    y_q = signed(beam >> 12, 12)
                    word = weights[lane][(bank << 7) | (group << 3) | tap]
                    w_i = signed(word, 16)
                    w_q = signed(word >> 16, 16)
                    total_i += w_i * y_i - w_q * y_q
                    total_q += w_i * y_q + w_q * y_i
                x_i = sat(rnd(total_i, 12), 12)
                x_q = sat(rnd(total_q, 12), 12)
                data |= pack_iq(x_i, x_q, 12) << (24 * lane)
            produced += 1
        events.append(Event(sub.start + LATENCY, SYM, (int(sub.first) << 96) | data, sub.start))
        if sub.broken:
            events.append(Event(sub.start + 22, EV_BROKEN, 0, sub.start))
        if sub.offset in TRACKED and not sub.broken and sub.seeded:
            row = 0
            for k, beat in enumerate(sub.beats):
                row |= beat << (48 * k)
            payload = (index_set << 390) | (sub.group << 386) | (TRACKED[sub.offset] << 384) | row
            events.append(Event(sub.start + 10, TRACK, payload, sub.start))
    log(f"detected {produced} subcarriers with data")

    # A core reset drops everything still in flight
    kept = []
    for event in events:
        if event.cycle >= count:
            raise RuntimeError(f"event {KIND_NAMES[event.kind]} at {event.cycle} is past the stimulus")
        if not any(rst[event.origin:event.cycle]):
            kept.append(event)
    kept.sort(key=lambda e: (e.cycle, e.kind))
    return kept


def write_files(out, cycles, mag, weights, events, log):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "stim.hex"), "w") as handle:
        for cycle in cycles:
            handle.write(f"{cycle.word():015x}\n")
        handle.write("f" * 15 + "\n")
    with open(os.path.join(out, "mag.hex"), "w") as handle:
        for row in mag:
            handle.write(f"{row:064x}\n")
    for lane in range(LANES):
        with open(os.path.join(out, f"weight{lane}.hex"), "w") as handle:
            for word in weights[lane]:
                handle.write(f"{word:08x}\n")
    with open(os.path.join(out, "expect.hex"), "w") as handle:
        for event in events:
            handle.write(f"{(event.cycle << 440) | (event.kind << 432) | event.payload:0118x}\n")
        handle.write("f" * 118 + "\n")
    summary = {}
    for event in events:
        summary[KIND_NAMES[event.kind]] = summary.get(KIND_NAMES[event.kind], 0) + 1
    log(f"wrote {len(cycles)} cycles and {len(events)} events to {out}")
    log("events: " + ", ".join(f"{name} {number}" for name, number in sorted(summary.items())))


def main():
    parser = argparse.ArgumentParser(description="Datapath unit stimulus and expected events")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    def log(text):
        print(f"datapath_ref: {text}", flush=True)

    rng = random.Random(args.seed)
    log(f"building the stream, seed {args.seed}")
    cycles = build_stream(rng)
    mag, weights = make_memories(rng)
    log("running the reference")
    events = reference(cycles, mag, weights, log)
    write_files(args.out, cycles, mag, weights, events, log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
