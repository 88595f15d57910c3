# Chukar-BSD reference model

from types import SimpleNamespace

GROUPS = 11
GROUP_SIZE = 72
SUBCARRIERS = GROUPS * GROUP_SIZE
BEAMS = 16
LAYERS = 4
TAPS = 8
TRACKED_OFFSETS = (9, 27, 45, 63)
DMRS_BEATS = 352
DMRS_GAP_CYCLES = 4224
DETECT_LATENCY = 24

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
KC = 19898

NOISE_RESET = 0x100
TRK_OFFSET_RESET = 9
SWAP_MARGIN_RESET = 64
ID_VALUE = 0x43420001


# scalar helpers

def rnd(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return low if value < low else high if value > high else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def msb(value):
    return value.bit_length() - 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# complex helpers, (I, Q) tuples

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    # conj(a) * b
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def crnd(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


def csat(value, width):
    return (sat(value[0], width), sat(value[1], width))


def conj(value):
    return (value[0], -value[1])


# CORDIC

def _check_internal(*values):
    for value in values:
        assert -(1 << 23) <= value < (1 << 23), "CORDIC internal overflow"


def cordic_vector(x, y):
    assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
    if x == 0 and y == 0:
        return 0, 0
    x <<= 3
    y <<= 3
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        _check_internal(x, y)
    return min((1 << 18) - 1, rnd(x * KC, 18)), z & 0xFFFF


def cordic_rotate(x, y, angle):
    assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
    x <<= 3
    y <<= 3
    z = angle & 0xFFFF
    if 0x4000 <= z < 0xC000:
        x, y, z = -x, -y, (z - 0x8000) & 0xFFFF
    z = to_signed(z, 16)
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        _check_internal(x, y)
    return sat(rnd(x * KC, 18), 18), sat(rnd(y * KC, 18), 18)


def cordic_divide(d):
    assert (1 << 16) <= d < (1 << 17)
    y = 1 << 16
    q = 0
    for i in range(16):
        if y >= 0:
            y -= d >> i
            q += (1 << 16) >> i
        else:
            y += d >> i
            q -= (1 << 16) >> i
    return q


def magnitude(value):
    return cordic_vector(value[0], value[1])[0]


# detection lane

def detect(weights, taps):
    result = []
    for layer in range(LAYERS):
        acc_i = 0
        acc_q = 0
        for t in range(TAPS):
            w_i, w_q = weights[layer][t]
            y_i, y_q = taps[t]
            acc_i += w_i * y_i - w_q * y_q
            acc_q += w_i * y_q + w_q * y_i
        result.append((sat(rnd(acc_i, 12), 12), sat(rnd(acc_q, 12), 12)))
    return result


def select_taps(samples, index_set):
    return [samples[b] for b in index_set]


# tracker

def slice_symbols(detected):
    return [(1 if x_i >= 0 else -1, 1 if x_q >= 0 else -1) for x_i, x_q in detected]


def tracker_gains(pd, exponent, trk_offset):
    gains = []
    for p in pd:
        top = msb(p) if p > 1 else 0
        gains.append(clamp(exponent - top - trk_offset, 1, 15))
    return gains


def phase_increment(detected, symbols):
    return [cmul_conj(s, x) for x, s in zip(detected, symbols)]


def track(detected, samples, chan, gains):
    symbols = slice_symbols(detected)
    corrected = []
    for b in range(BEAMS):
        e_i = 16 * samples[b][0]
        e_q = 16 * samples[b][1]
        for layer in range(LAYERS):
            h_s = cmul(chan[b][layer], symbols[layer])
            e_i -= h_s[0]
            e_q -= h_s[1]
        row = []
        for layer in range(LAYERS):
            step = cmul_conj(symbols[layer], (e_i, e_q))
            h_i, h_q = chan[b][layer]
            shift = gains[layer]
            row.append((sat(h_i + rnd(step[0], shift), 16), sat(h_q + rnd(step[1], shift), 16)))
        corrected.append(row)
    return corrected, symbols, phase_increment(detected, symbols)


def accumulate_phase(acc, increment):
    total = []
    for a, b in zip(acc, increment):
        value = (a[0] + b[0], a[1] + b[1])
        assert -(1 << 15) <= value[0] < (1 << 15) and -(1 << 15) <= value[1] < (1 << 15)
        total.append(value)
    return total


# beam monitor

def monitor_update(avg, samples):
    updated = []
    for b in range(BEAMS):
        mag = min(magnitude(samples[b]), 4095)
        updated.append(avg[b] + ((mag - avg[b]) >> 2))
    return updated


def swap(avg, active, margin):
    members = sorted(active)
    candidates = sorted({u for a in members for u in (a - 1, a + 1)
                         if 0 <= u < BEAMS and u not in members})
    if not candidates:
        return members, False
    best = max(candidates, key=lambda u: (avg[u], -u))
    weakest = min(members, key=lambda a: (avg[a], a))
    if avg[best] > avg[weakest] + margin:
        return sorted([a for a in members if a != weakest] + [best]), True
    return members, False


def reseed(chan):
    avg = []
    for b in range(BEAMS):
        total = sum(magnitude(chan[b][layer]) for layer in range(LAYERS))
        avg.append(min(4095, total >> 4))
    order = sorted(range(BEAMS), key=lambda b: (-avg[b], b))
    return avg, sorted(order[:TAPS])


# update engine

def _shift_to_fit(value, width):
    shift = 0
    limit = 1 << (width - 1)
    while not (-limit <= (value[0] >> shift) < limit and -limit <= (value[1] >> shift) < limit):
        shift += 1
    return shift


def residual_phase(acc, before, before_index, chan):
    residual = []
    phi = []
    theta = []
    for layer in range(LAYERS):
        p = cordic_vector(acc[layer][0], acc[layer][1])[1]
        t_i = 0
        t_q = 0
        for k in range(TAPS):
            term = cmul_conj(before[k][layer], chan[before_index[k]][layer])
            t_i += term[0]
            t_q += term[1]
        shift = _shift_to_fit((t_i, t_q), 18)
        t = cordic_vector(t_i >> shift, t_q >> shift)[1]
        phi.append(p)
        theta.append(t)
        residual.append((p - t) & 0xFFFF)
    return residual, phi, theta


def gram(hs, noise):
    noise = max(noise, 1)
    a = [[None] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            acc_i = 0
            acc_q = 0
            for k in range(TAPS):
                term = cmul_conj(hs[k][i], hs[k][j])
                acc_i += term[0]
                acc_q += term[1]
            if i == j:
                acc_i += noise << 8
            a[i][j] = (acc_i, acc_q)
    peak = max(a[i][i][0] for i in range(LAYERS))
    n_g = 0
    while (peak >> n_g) >= (1 << 17):
        n_g += 1
    g = [[None] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            g[i][j] = (a[i][j][0] >> n_g, a[i][j][1] >> n_g)
            g[j][i] = conj(g[i][j])
    return a, g, n_g


def ldl(g):
    lower = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    d = [0] * LAYERS
    p = [0] * LAYERS
    q = [0] * LAYERS
    for j in range(LAYERS):
        v = _ldl_v(lower, d)
        diag = sum(cmul_conj(lower[j][k], v[j][k])[0] for k in range(j))
        d[j] = clamp(g[j][j][0] - rnd(diag, 14), 1, (1 << 17) - 1)
        p[j] = msb(d[j])
        q[j] = cordic_divide(d[j] << (16 - p[j]))
        for i in range(j + 1, LAYERS):
            acc_i = 0
            acc_q = 0
            for k in range(j):
                term = cmul_conj(lower[j][k], v[i][k])
                acc_i += term[0]
                acc_q += term[1]
            n = (sat(g[i][j][0] - rnd(acc_i, 14), 20), sat(g[i][j][1] - rnd(acc_q, 14), 20))
            lower[i][j] = csat(crnd((n[0] * q[j], n[1] * q[j]), 2 + p[j]), 18)
    return lower, d, p, q


def _ldl_v(lower, d):
    v = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for k in range(i):
            v[i][k] = csat(crnd((lower[i][k][0] * d[k], lower[i][k][1] * d[k]), 14), 18)
    return v


def inverse(lower, p, q, n_g):
    one = 1 << 14
    m = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        m[i][i] = (one, 0)
    for j in range(LAYERS):
        for i in range(j + 1, LAYERS):
            acc_i = 0
            acc_q = 0
            for k in range(j + 1, i):
                term = cmul(lower[i][k], m[k][j])
                acc_i += term[0]
                acc_q += term[1]
            m[i][j] = (sat(-(lower[i][j][0] + rnd(acc_i, 14)), 18),
                       sat(-(lower[i][j][1] + rnd(acc_q, 14)), 18))
    p_min = min(p)
    r = [rnd(q[k], p[k] - p_min) for k in range(LAYERS)]
    u = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for k in range(i, LAYERS):
            u[k][i] = csat(crnd((m[k][i][0] * r[k], m[k][i][1] * r[k]), 16), 18)
    pm = [[None] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            acc_i = 0
            acc_q = 0
            for k in range(j, LAYERS):
                term = cmul_conj(u[k][i], m[k][j])
                acc_i += term[0]
                acc_q += term[1]
            if i == j:
                pm[i][i] = (sat(rnd(acc_i, 14), 18), 0)
            else:
                pm[i][j] = csat(crnd((acc_i, acc_q), 14), 18)
                pm[j][i] = conj(pm[i][j])
    return m, r, u, pm, p_min + n_g


def filter_weights(pm, hs, exponent):
    weights = []
    for layer in range(LAYERS):
        row = []
        for k in range(TAPS):
            acc_i = 0
            acc_q = 0
            for m in range(LAYERS):
                term = cmul(pm[layer][m], conj(hs[k][m]))
                acc_i += term[0]
                acc_q += term[1]
            row.append((sat(rnd(acc_i, exponent - 11), 16), sat(rnd(acc_q, exponent - 11), 16)))
        weights.append(row)
    return weights


def rotate_entry(value, angle, width=16):
    x, y = cordic_rotate(value[0], value[1], angle)
    return (sat(x, width), sat(y, width))


def rebuild(chan, index_set, noise, acc=None, before=None, before_index=None):
    out = SimpleNamespace()
    out.noise = noise
    out.index_set = list(index_set)
    hs = [chan[b] for b in index_set]
    out.hs = hs
    out.a, out.g, out.n_g = gram(hs, noise)
    out.lower, out.d, out.p, out.q = ldl(out.g)
    out.v = _ldl_v(out.lower, out.d)
    out.m, out.r, out.u, out.pm, out.exponent = inverse(out.lower, out.p, out.q, out.n_g)
    out.weights = filter_weights(out.pm, hs, out.exponent)
    out.inverse_row = pack_inverse_row(out.pm, out.exponent)
    out.pd = [out.pm[layer][layer][0] for layer in range(LAYERS)]
    if acc is None:
        out.residual = None
        out.phi = None
        out.theta = None
        out.rotated = out.weights
        out.chan = None
        return out
    out.residual, out.phi, out.theta = residual_phase(acc, before, before_index, chan)
    out.rotated = [[rotate_entry(w, -out.residual[layer]) for w in out.weights[layer]]
                   for layer in range(LAYERS)]
    out.chan = [[rotate_entry(chan[b][layer], out.residual[layer])
                 for layer in range(LAYERS)] for b in range(BEAMS)]
    return out


# memory word packing

def pack_complex(value, width):
    return to_unsigned(value[0], width) | (to_unsigned(value[1], width) << width)


def unpack_complex(word, width):
    return (to_signed(word, width), to_signed(word >> width, width))


def pack_chan_row(chan, layer):
    word = 0
    for b in range(BEAMS):
        word |= pack_complex(chan[b][layer], 16) << (32 * b)
    return word


def unpack_chan_row(word):
    return [unpack_complex(word >> (32 * b), 16) for b in range(BEAMS)]


def pack_inverse_row(pm, exponent):
    word = 0
    for layer in range(LAYERS):
        word |= to_unsigned(pm[layer][layer][0], 18) << (18 * layer)
    word |= to_unsigned(exponent, 8) << 72
    pairs = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
    for n, (i, j) in enumerate(pairs):
        entry = (sat(pm[i][j][0] >> 4, 14), sat(pm[i][j][1] >> 4, 14))
        word |= pack_complex(entry, 14) << (80 + 28 * n)
    return word


def unpack_inverse_row(word):
    pd = [to_signed(word >> (18 * layer), 18) for layer in range(LAYERS)]
    return pd, (word >> 72) & 0xFF


def pack_mag_row(avg, sets):
    word = 0
    for b in range(BEAMS):
        word |= (avg[b] & 0xFFF) << (12 * b)
    for bank in range(2):
        for t in range(TAPS):
            word |= (sets[bank][t] & 0xF) << (192 + 32 * bank + 4 * t)
    return word


def unpack_mag_row(word):
    avg = [(word >> (12 * b)) & 0xFFF for b in range(BEAMS)]
    sets = [[(word >> (192 + 32 * bank + 4 * t)) & 0xF for t in range(TAPS)] for bank in range(2)]
    return avg, sets


def pack_weight(value):
    return pack_complex(value, 16)


def weight_address(bank, group, tap):
    return (bank << 7) | (group << 3) | tap


def pack_beat(pair):
    word = 0
    for n, value in enumerate(pair):
        word |= pack_complex(value, 12) << (24 * n)
    return word


def unpack_beat(word):
    return [unpack_complex(word >> (24 * n), 12) for n in range(2)]


def pack_layers(detected):
    word = 0
    for layer, value in enumerate(detected):
        word |= pack_complex(value, 12) << (24 * layer)
    return word


# block state at transaction level

class Core:
    def __init__(self):
        self.chan = [[[None] * LAYERS for _ in range(BEAMS)] for _ in range(GROUPS)]
        self.inverse = [None] * GROUPS
        self.avg = [None] * GROUPS
        self.sets = [[None, None] for _ in range(GROUPS)]
        self.weights = {}
        self.reset()

    def reset(self):
        self.active = [0] * GROUPS
        self.pending = [0] * GROUPS
        self.held = [0] * GROUPS
        self.seeded = [0] * GROUPS
        self.staged = {"noise": NOISE_RESET, "trk_offset": TRK_OFFSET_RESET,
                       "swap_margin": SWAP_MARGIN_RESET}
        self.config = dict(self.staged)
        self.acc = [(0, 0)] * LAYERS
        self.snapshot_key = None
        self.before = None
        self.before_index = None
        self.lane_group = None
        self.lane_weights = None
        self.lane_set = None
        self.symbol = 0
        self.row_buffer = {}
        self.last_rebuild = None

    # configuration staging
    def write_config(self, name, value):
        self.staged[name] = value

    def start_symbol(self, dmrs=False):
        self.symbol += 1
        self.config = dict(self.staged)
        if dmrs:
            self.pending = [0] * GROUPS
            self.held = [0] * GROUPS
            self.acc = [(0, 0)] * LAYERS
            self.snapshot_key = None
            self.row_buffer = {}

    # DMRS block
    def dmrs_beat(self, n, pair):
        group = n // 32
        layer = (n // 8) % 4
        k = n % 8
        self.row_buffer[(group, layer, k)] = pair
        if k == 7:
            for kk in range(8):
                first, second = self.row_buffer.pop((group, layer, kk))
                self.chan[group][2 * kk][layer] = (first[0] << 4, first[1] << 4)
                self.chan[group][2 * kk + 1][layer] = (second[0] << 4, second[1] << 4)

    def dmrs_group(self, group, h12):
        for layer in range(LAYERS):
            for b in range(BEAMS):
                self.chan[group][b][layer] = (h12[b][layer][0] << 4, h12[b][layer][1] << 4)

    def dmrs_broken(self):
        self.seeded = [0] * GROUPS

    def reseed_group(self, group):
        avg, index_set = reseed(self.chan[group])
        bank = 1 - self.active[group]
        result = rebuild(self.chan[group], index_set, self.config["noise"])
        return (group, bank, avg, index_set, result)

    def commit_reseed(self, entry):
        group, bank, avg, index_set, result = entry
        self.avg[group] = avg
        self.sets[group][bank] = index_set
        self.weights[(bank, group)] = result.rotated
        self.inverse[group] = (result.pd, result.exponent)
        self.pending[group] = 1
        self.last_rebuild = result

    # data symbol
    # A held group whose rebuild has not ended keeps its bank (ready False).
    def group_start(self, group, ready=True):
        if self.pending[group] and ready:
            self.active[group] ^= 1
            self.pending[group] = 0
            self.held[group] = 0
            self.seeded[group] = 1
        self.lane_group = group
        if self.seeded[group]:
            bank = self.active[group]
            self.lane_weights = self.weights[(bank, group)]
            self.lane_set = list(self.sets[group][bank])
        else:
            self.lane_weights = None
            self.lane_set = None

    def detect_subcarrier(self, group, samples):
        if not self.seeded[group]:
            return None
        assert self.lane_group == group
        return detect(self.lane_weights, select_taps(samples, self.lane_set))

    # monitor False: the monitor refuses the step inside the reseed chain, so only the tracker acts,
    # and the rebuild after offset 63 is dropped
    def track_subcarrier(self, group, offset, detected, samples, monitor=True):
        info = {"swap": False, "rebuild": False}
        key = (self.symbol, group)
        if self.snapshot_key != key:
            self.snapshot_key = key
            self.acc = [(0, 0)] * LAYERS
            self.before_index = list(self.lane_set)
            self.before = [list(self.chan[group][b]) for b in self.before_index]
        pd, exponent = self.inverse[group]
        gains = tracker_gains(pd, exponent, self.config["trk_offset"])
        self.chan[group], symbols, increment = track(detected, samples, self.chan[group], gains)
        self.acc = accumulate_phase(self.acc, increment)
        info["gains"] = gains
        if not monitor:
            return info
        self.avg[group] = monitor_update(self.avg[group], samples)
        if offset != TRACKED_OFFSETS[-1]:
            return info
        bank = 1 - self.active[group]
        index_set, swapped = swap(self.avg[group], self.sets[group][self.active[group]],
                                  self.config["swap_margin"])
        self.sets[group][bank] = index_set
        info["swap"] = swapped
        result = rebuild(self.chan[group], self.sets[group][bank], self.config["noise"],
                         self.acc, self.before, self.before_index)
        self.weights[(bank, group)] = result.rotated
        self.inverse[group] = (result.pd, result.exponent)
        self.chan[group] = result.chan
        self.pending[group] = 1
        self.held[group] = 1
        self.last_rebuild = result
        info["rebuild"] = True
        return info

    def data_subcarrier(self, s, samples, broken=False):
        group, offset = divmod(s, GROUP_SIZE)
        if group >= GROUPS:
            return None, None
        if offset == 0:
            self.group_start(group)
        if broken or not self.seeded[group]:
            return None, None
        detected = self.detect_subcarrier(group, samples)
        info = None
        if offset in TRACKED_OFFSETS and not self.held[group]:
            info = self.track_subcarrier(group, offset, detected, samples)
        return detected, info


# register traces for APB reads

FOREVER = 1 << 40


class Trace:
    def __init__(self, value, width):
        self.full = (1 << width) - 1
        self.entries = [(-FOREVER, -FOREVER, value, self.full, "reset")]

    def current(self):
        return self.entries[-1][2], self.entries[-1][3]

    def change(self, low, high, value, known=None, kind="core"):
        if known is None:
            known = self.full
        if kind != "reset":
            for entry in self.entries:
                if entry[1] >= low and entry[4] not in (kind, "reset"):
                    known = 0
        self.entries.append((low, high, value & self.full, known & self.full, kind))

    def read(self, low, high):
        candidates = []
        later = FOREVER
        for entry in reversed(self.entries):
            if entry[0] <= high and later > low:
                candidates.append(entry)
            later = min(later, entry[1])
        value = candidates[0][2]
        mask = self.full
        for entry in candidates:
            mask &= entry[3] & ~(entry[2] ^ value)
        return value & mask, mask


# stream-level model

REGISTERS = {0x000: "ID", 0x004: "NOISE", 0x008: "TRK_OFFSET", 0x00C: "SWAP_MARGIN",
             0x010: "STATUS", 0x014: "BROKEN_COUNT", 0x018: "SWAP_COUNT",
             0x01C: "UPDATE_LAT_MAX", 0x020: "SEEDED"}
CONFIG_FIELDS = {"NOISE": ("noise", 0xFFFF), "TRK_OFFSET": ("trk_offset", 0x1F),
                 "SWAP_MARGIN": ("swap_margin", 0xFFF)}
STATUS_BITS = {"broken": 0, "symlen": 1, "dmrs_broken": 2, "dmrs_gap": 3, "overrun": 4}

# APB timing seen from the clk domain, in clk cycles after the access's start cycle
APB_LAND = 40
APB_WINDOW = 80
APB_DECIDE = 24
# reset synchronizer and its crossing into pclk, in clk cycles
RESET_SEEN_SET = 18
RESET_SEEN_CLEAR_MIN = 10
RESET_SEEN_CLEAR_MAX = 28
RESET_QUIET = 8
IGNORE_BEFORE = 2
IGNORE_AFTER = 28
# engine and monitor work after a group's last tracked subcarrier
SETTLE = 512
UPDATE_WINDOW = 400
# a data rebuild's pending bit is seen from these cycles after its offset 63, fastest and slowest
REBUILD_SEEN_MIN = 341
REBUILD_SEEN_MAX = 407
EVENT_WINDOW = 40
RESEED_MIN_PER_GROUP = 64
CHAIN_MIN = GROUPS * RESEED_MIN_PER_GROUP
# Bounds that make a data symbol inside the reseed chain decidable, counted from the block's last beat.
# In the RTL with two lanes, group g's reseed ends 143 + 280 (g + 1) cycles after it and the chain
# 3,223 cycles after it when no data comes; a data symbol only delays the chain, since the tracker
# comes first at the channel memory. Group g is therefore surely reseeded from RESEED_SURE_BASE +
# RESEED_SURE_PER_GROUP (g + 1) on, and the monitor surely refuses a tracked subcarrier that starts
# before CHAIN_END_SURE.
RESEED_SURE_BASE = 300
RESEED_SURE_PER_GROUP = 320
CHAIN_END_SURE = 3200

OP_READ = 0
OP_WRITE = 1
OP_PRESET = 2
OP_NO_ERROR_CHECK = 4
OP_ERROR = 8


class StimulusError(Exception):
    pass


class Stream:
    def __init__(self, stim, apb):
        self.stim = stim
        self.apb = sorted(apb, key=lambda op: op["cycle"])
        self.core = Core()
        self.expect = []
        self.ignore = [0] * len(stim)
        self.known = [True] * GROUPS
        self.traces = {
            "NOISE": Trace(NOISE_RESET, 32), "TRK_OFFSET": Trace(TRK_OFFSET_RESET, 32),
            "SWAP_MARGIN": Trace(SWAP_MARGIN_RESET, 32), "STATUS": Trace(0, 32),
            "BROKEN_COUNT": Trace(0, 32), "SWAP_COUNT": Trace(0, 32),
            "UPDATE_LAT_MAX": Trace(0, 32), "SEEDED": Trace(0, 32)}
        self.resets = []
        self.symbol_starts = [c for c, (ign, rst_n, valid, first, dmrs, data) in enumerate(stim)
                              if rst_n and valid and first]
        self.mode = "idle"
        self.chain = None
        self.last_tracked = -FOREVER
        self.rebuild_start = [-FOREVER] * GROUPS
        self.quiet_until = -1
        self.in_reset = False
        self.stats = {"subcarriers": 0, "broken": 0, "swaps": 0, "rebuilds": 0, "reseeds": 0}

    # register helpers
    def _status(self, bit, cycle):
        value, known = self.traces["STATUS"].current()
        self.traces["STATUS"].change(cycle, cycle + EVENT_WINDOW, value | (1 << bit), known | (1 << bit))

    def _status_unknown(self, bit, cycle):
        value, known = self.traces["STATUS"].current()
        self.traces["STATUS"].change(cycle, cycle + UPDATE_WINDOW, value, known & ~(1 << bit))

    def _count(self, name, cycle, high):
        value, known = self.traces[name].current()
        if known != self.traces[name].full:
            self.traces[name].change(cycle, high, value, 0)
        else:
            self.traces[name].change(cycle, high, min(value + 1, 0xFFFF))

    def _unknown(self, name, cycle, high):
        value, known = self.traces[name].current()
        self.traces[name].change(cycle, high, value, 0)

    def _seeded_word(self, busy):
        word = sum(bit << g for g, bit in enumerate(self.core.seeded))
        return word | (busy << 16)

    def _seeded_trace(self, low, high, busy=None):
        value, known = self.traces["SEEDED"].current()
        if busy is None:
            busy = (value >> 16) & 1
            busy_known = (known >> 16) & 1
        else:
            busy_known = 1
        word = self._seeded_word(busy)
        mask = 0xFFFFFFFF
        for g in range(GROUPS):
            if not self.known[g]:
                mask &= ~(1 << g)
        if not busy_known:
            mask &= ~(1 << 16)
        self.traces["SEEDED"].change(low, high, word, mask)

    # main loop
    def run(self):
        writes = [op for op in self.apb if op["op"] == "write"]
        write_index = 0
        for cycle, (ign, rst_n, valid, first, dmrs, data) in enumerate(self.stim):
            while write_index < len(writes) and writes[write_index]["cycle"] + APB_LAND <= cycle:
                self._apb_write(writes[write_index])
                write_index += 1
            if self.chain is not None and cycle >= self.chain["high"]:
                self._commit_chain(cycle)
            if not rst_n:
                if not self.in_reset:
                    self._reset(cycle)
                continue
            if self.in_reset:
                self.in_reset = False
                self.resets[-1]["release"] = cycle
                self.quiet_until = cycle + RESET_QUIET
                self._after_reset(cycle)
            if cycle < self.quiet_until:
                if valid and cycle >= self.resets[-1]["release"]:
                    raise StimulusError("valid beat at %d right after a core reset" % cycle)
                continue
            self._cycle(cycle, valid, first, dmrs, data)
        if self.mode == "data" and self.beat > 0:
            raise StimulusError("stimulus ends inside a subcarrier")
        self._apb_reads()
        self.expect.sort(key=lambda line: line[0])
        return self

    def _reset(self, cycle):
        self.in_reset = True
        self.resets.append({"assert": cycle, "release": FOREVER})
        self.expect = [line for line in self.expect if line[0] + DETECT_LATENCY < cycle - IGNORE_BEFORE]
        self.mode = "idle"
        self.chain = None

    def _after_reset(self, release):
        start = self.resets[-1]["assert"]
        for c in range(max(0, start - IGNORE_BEFORE), min(len(self.stim), release + IGNORE_AFTER + 1)):
            self.ignore[c] = 1
        self.core.reset()
        self.known = [True] * GROUPS
        low = start + 2
        high = release + 4
        for name, trace in self.traces.items():
            reset_value = trace.entries[0][2]
            trace.change(low, high, reset_value, kind="reset")

    def _cycle(self, cycle, valid, first, dmrs, data):
        if self.mode == "data" and self.beat > 0 and (not valid or first) and not self.sc_broken:
            self.sc_broken = True
            self.sc_cause = cycle
        if self.mode == "dmrs" and (not valid or first or not dmrs):
            self._dmrs_break(cycle)
        if not valid:
            return
        if first:
            if self.mode == "data":
                if self.beat > 0:
                    self._finish_subcarrier(cycle)
                if self.s < SUBCARRIERS and not self.symlen:
                    self._status(STATUS_BITS["symlen"], cycle)
            self._begin_symbol(cycle, dmrs)
        if self.mode == "data":
            self._data_beat(cycle, dmrs, data)
        elif self.mode == "dmrs":
            self._dmrs_beat(cycle, data)
        elif self.mode == "ignore":
            return
        else:
            raise StimulusError("valid beat at %d outside any symbol" % cycle)

    def _begin_symbol(self, cycle, dmrs):
        if dmrs:
            if cycle < self.last_tracked + SETTLE:
                raise StimulusError("DMRS block at %d too close to tracked traffic" % cycle)
            self.core.start_symbol(dmrs=True)
            if self.chain is not None:
                self.chain = None
                self._seeded_trace(cycle, cycle + EVENT_WINDOW, busy=0)
            self.mode = "dmrs"
            self.n = 0
        else:
            self.core.start_symbol(dmrs=False)
            if self.chain is not None:
                if cycle < self.chain["low"]:
                    self._status(STATUS_BITS["dmrs_gap"], cycle)
                else:
                    self._status_unknown(STATUS_BITS["dmrs_gap"], cycle)
            self.mode = "data"
            self.s = 0
            self.beat = 0
            self.symlen = False

    # DMRS block
    def _dmrs_beat(self, cycle, data):
        self.core.dmrs_beat(self.n, unpack_beat(data))
        self.n += 1
        if self.n == DMRS_BEATS:
            self._dmrs_complete(cycle)

    def _dmrs_break(self, cycle):
        self._status(STATUS_BITS["dmrs_broken"], cycle)
        self.core.dmrs_broken()
        self.known = [True] * GROUPS
        self._seeded_trace(cycle, cycle + EVENT_WINDOW)
        self.mode = "ignore"

    def _dmrs_complete(self, cycle):
        self.mode = "after_dmrs"
        entries = {g: self.core.reseed_group(g) for g in range(GROUPS)}
        self.chain = {"end": cycle, "low": cycle + CHAIN_MIN, "high": cycle + DMRS_GAP_CYCLES,
                      "entries": entries, "sure": set()}
        self._seeded_trace(cycle, cycle + EVENT_WINDOW, busy=1)
        self.stats["reseeds"] += 1

    def _commit_chain(self, cycle):
        for g in sorted(self.chain["entries"]):
            self.core.commit_reseed(self.chain["entries"][g])
            self.known[g] = True
        self.chain = None
        value, known = self.traces["SEEDED"].current()
        self.traces["SEEDED"].change(cycle - DMRS_GAP_CYCLES + CHAIN_MIN, cycle, value & ~(1 << 16),
                                     known | (1 << 16))

    # data symbol
    def _data_beat(self, cycle, dmrs, data):
        if self.beat == 0:
            if dmrs:
                raise StimulusError("beam_dmrs on the first beat of a data subcarrier at %d" % cycle)
            self.sc_start = cycle
            self.sc_broken = False
            self.sc_cause = cycle
            self.sc_samples = []
            group, offset = divmod(self.s, GROUP_SIZE)
            if self.s >= SUBCARRIERS:
                self.sc_broken = True
                if not self.symlen:
                    self._status(STATUS_BITS["symlen"], cycle)
                    self.symlen = True
            elif offset == 0:
                self._group_start(group, cycle)
        else:
            if dmrs and not self.sc_broken:
                self.sc_broken = True
                self.sc_cause = cycle
            if cycle != self.sc_last + 1 and not self.sc_broken:
                self.sc_broken = True
                self.sc_cause = cycle
        self.sc_last = cycle
        self.sc_samples.extend(unpack_beat(data))
        self.beat += 1
        if self.beat == TAPS:
            self._finish_subcarrier(cycle)

    def _group_start(self, group, cycle):
        # A reseed that may or may not have ended by cycle 2 leaves the group unknown until the next block.
        if self.chain is not None and group in self.chain["entries"]:
            when = cycle + 2
            if when >= self.chain["end"] + RESEED_SURE_BASE + RESEED_SURE_PER_GROUP * (group + 1):
                self.core.commit_reseed(self.chain["entries"].pop(group))
                self.known[group] = True
                self.chain["sure"].add(group)
            elif when >= self.chain["end"] + RESEED_MIN_PER_GROUP * (group + 1):
                self.core.commit_reseed(self.chain["entries"].pop(group))
                self.known[group] = False
        # A rebuild that may or may not have ended by cycle 2 does the same.
        ready = True
        if self.core.held[group] and self.core.pending[group]:
            seen = cycle + 2 - self.rebuild_start[group]
            if seen < REBUILD_SEEN_MIN:
                ready = False
            elif seen < REBUILD_SEEN_MAX:
                self.known[group] = False
        self.core.group_start(group, ready)
        self._seeded_trace(cycle, cycle + 8)

    def _finish_subcarrier(self, cycle):
        s = self.s
        group, offset = divmod(s, GROUP_SIZE)
        broken = self.sc_broken
        self.stats["subcarriers"] += 1
        if broken:
            self.stats["broken"] += 1
            self._status(STATUS_BITS["broken"], self.sc_cause)
            self._count("BROKEN_COUNT", self.sc_cause, max(self.sc_cause, self.sc_start + DETECT_LATENCY) + 16)
        samples = self.sc_samples + [(0, 0)] * (BEAMS - len(self.sc_samples))
        check = True
        detected = None
        if group < GROUPS and not broken:
            if not self.known[group]:
                check = False
            elif self.core.seeded[group]:
                detected = self.core.detect_subcarrier(group, samples)
                if offset in TRACKED_OFFSETS and not self.core.held[group]:
                    self._track(group, offset, detected, samples)
            # A group of unknown state may still be tracked and rebuilt, with its counter events.
            if not self.known[group] and offset in TRACKED_OFFSETS:
                self.last_tracked = self.sc_start
                if offset == TRACKED_OFFSETS[-1]:
                    self._unknown("SWAP_COUNT", self.sc_start, self.sc_start + UPDATE_WINDOW)
                    self._status_unknown(STATUS_BITS["overrun"], self.sc_start)
                    self._unknown("UPDATE_LAT_MAX", self.sc_start, self.sc_start + UPDATE_WINDOW)
        flags = (1 if check else 0) | (2 if s == 0 else 0)
        word = pack_layers(detected) if detected is not None else 0
        self.expect.append((self.sc_start, flags, word))
        self.s += 1
        self.beat = 0

    def _track(self, group, offset, detected, samples):
        start = self.sc_start
        if self.chain is not None:
            # Inside the chain the monitor refuses the step, the tracker still corrects the channel, and
            # the engine drops the rebuild after offset 63 with STATUS.OVERRUN. Near the chain's end
            # either may happen, and the group is unknown until the next block.
            if (not self.known[group] or group not in self.chain["sure"]
                    or start >= self.chain["end"] + CHAIN_END_SURE):
                self.known[group] = False
                return
            self.last_tracked = start
            self.core.track_subcarrier(group, offset, detected, samples, monitor=False)
            if offset == TRACKED_OFFSETS[-1]:
                value, known = self.traces["STATUS"].current()
                bit = 1 << STATUS_BITS["overrun"]
                self.traces["STATUS"].change(start + 22, start + UPDATE_WINDOW, value | bit, known | bit)
            return
        self.last_tracked = start
        info = self.core.track_subcarrier(group, offset, detected, samples)
        if offset == TRACKED_OFFSETS[-1]:
            if info["swap"]:
                self.stats["swaps"] += 1
                self._count("SWAP_COUNT", start + 22, start + UPDATE_WINDOW)
            if info["rebuild"]:
                self.rebuild_start[group] = start
                self.stats["rebuilds"] += 1
                self._unknown("UPDATE_LAT_MAX", start + 22, start + UPDATE_WINDOW)

    # APB
    def _reset_state(self, low, high):
        # 0 outside reset, 1 certainly seen in reset, None uncertain
        for reset in self.resets:
            assert_seen = reset["assert"] + RESET_SEEN_SET
            release = reset["release"]
            if high < reset["assert"] or low >= release + RESET_SEEN_CLEAR_MAX:
                continue
            if low >= assert_seen and high < release + RESET_SEEN_CLEAR_MIN:
                return 1
            return None
        return 0

    def _apb_write(self, op):
        cycle = op["cycle"]
        name = REGISTERS.get(op["addr"])
        state = self._reset_state(cycle, cycle + APB_DECIDE)
        if state is None:
            raise StimulusError("APB write at %d on a core reset edge" % cycle)
        if state == 1 or name is None:
            return
        low = cycle
        high = cycle + APB_WINDOW
        data = op["data"]
        if name in CONFIG_FIELDS:
            field, mask = CONFIG_FIELDS[name]
            for start in self.symbol_starts:
                if low <= start <= high:
                    raise StimulusError("configuration write at %d lands near a symbol start" % cycle)
            self.core.write_config(field, data & mask)
            self.traces[name].change(low, high, data & mask, kind="apb")
        elif name == "STATUS":
            value, known = self.traces[name].current()
            self.traces[name].change(low, high, value & ~data, known | (data & 0x1F), kind="apb")
        elif name in ("BROKEN_COUNT", "SWAP_COUNT", "UPDATE_LAT_MAX"):
            self.traces[name].change(low, high, 0, kind="apb")

    def _apb_reads(self):
        self.apb_lines = []
        for op in self.apb:
            cycle = op["cycle"]
            if op["op"] == "preset":
                self.apb_lines.append((cycle, OP_PRESET, 0, 0, 0))
                continue
            code = OP_READ if op["op"] == "read" else OP_WRITE
            state = self._reset_state(cycle, cycle + APB_DECIDE)
            name = REGISTERS.get(op["addr"])
            if state is None:
                self.apb_lines.append((cycle, code | OP_NO_ERROR_CHECK, op["addr"], op.get("data", 0), 0))
                continue
            if state == 1 or name is None:
                data = 0 if code == OP_READ else op["data"]
                mask = 0xFFFFFFFF if code == OP_READ else 0
                self.apb_lines.append((cycle, code | OP_ERROR, op["addr"], data, mask))
                continue
            if code == OP_WRITE:
                self.apb_lines.append((cycle, code, op["addr"], op["data"], 0))
                continue
            if name == "ID":
                value, mask = ID_VALUE, 0xFFFFFFFF
            else:
                value, mask = self.traces[name].read(cycle, cycle + APB_WINDOW)
            self.apb_lines.append((cycle, code, op["addr"], value, mask))


def run_stream(stim, apb):
    return Stream(stim, apb).run()
