#!/usr/bin/env python3
# Update engine reference and stimulus generator

import argparse
import os
import random
import sys

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
KC = 19898
GROUPS = 11
OP_DATA = 1
OP_CHAIN = 2
OP_DATA_ABANDON = 3
OP_CHAIN_ABANDON = 4
OP_DATA_OVERRUN = 5
OP_CHAIN_OVERRUN = 6
OP_DATA_ABANDON_END = 7
OP_CHAIN_ABANDON_END = 8
OP_DATA_REFUSED = 9
OP_BITS = 1280
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def rnd(value, shift):
    if shift == 0:
        return value
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def msb(value):
    return value.bit_length() - 1 if value >= 1 else 0


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def conj(a):
    return (a[0], -a[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cmap(f, a):
    return (f(a[0]), f(a[1]))


# CORDIC, one iteration per loop pass
def cordic_vector(x, y):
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
    return min((1 << 18) - 1, rnd(x * KC, 18)), z & 0xFFFF


def cordic_rotate(x, y, angle):
    x <<= 3
    y <<= 3
    z = angle & 0xFFFF
    if 0x4000 <= z < 0xC000:
        x, y, z = -x, -y, (z - 0x8000) & 0xFFFF
    z = signed(z, 16)
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return sat(rnd(x * KC, 18), 18), sat(rnd(y * KC, 18), 18)


def cordic_divide(d):
    y = 1 << 16
    q = 0
    for i in range(16):
        if y >= 0:
            y, q = y - (d >> i), q + ((1 << 16) >> i)
        else:
            y, q = y + (d >> i), q - ((1 << 16) >> i)
    return q


def rotate16(h, angle):
    x, y = cordic_rotate(h[0], h[1], angle)
    return (sat(x, 16), sat(y, 16))


def fit18_shift(value):
    shift = 0
    while not all(-(1 << 17) <= (part >> shift) < (1 << 17) for part in value):
        shift += 1
    return shift


def rebuild(rows, index_set, noise, snapshot=None):
    """Data rebuild when snapshot is given, else reseed rebuild. rows[l][b] = (I, Q)."""
    hs = [[rows[l][index_set[k]] for l in range(4)] for k in range(8)]
    out = {}

    # phase residual
    residual = None
    if snapshot is not None:
        before, before_index, phase = snapshot
        residual = []
        for l in range(4):
            phi = cordic_vector(phase[l][0], phase[l][1])[1]
            t = (0, 0)
            for k in range(8):
                t = cadd(t, cmul(conj(before[k][l]), rows[l][before_index[k]]))
            shift = fit18_shift(t)
            theta = cordic_vector(t[0] >> shift, t[1] >> shift)[1]
            residual.append((phi - theta) & 0xFFFF)
        out['residual'] = residual

    # Gram matrix
    a = {}
    for i in range(4):
        for j in range(i, 4):
            acc = (0, 0)
            for k in range(8):
                acc = cadd(acc, cmul(conj(hs[k][i]), hs[k][j]))
            a[(i, j)] = acc
    for i in range(4):
        a[(i, i)] = (a[(i, i)][0] + (max(noise, 1) << 8), a[(i, i)][1])
    top = max(a[(i, i)][0] for i in range(4))
    n_gram = 0
    while (top >> n_gram) >= (1 << 17):
        n_gram += 1
    g = {}
    for (i, j), value in a.items():
        g[(i, j)] = (value[0] >> n_gram, value[1] >> n_gram)
        if i != j:
            g[(j, i)] = conj(g[(i, j)])

    # LDL
    lower = {}
    diag = [0] * 4
    pivot_msb = [0] * 4
    quot = [0] * 4

    def v_of(i, k):
        return cmap(lambda x: sat(rnd(x * diag[k], 14), 18), lower[(i, k)])

    for j in range(4):
        acc = 0
        for k in range(j):
            v = v_of(j, k)
            acc += v[0] * lower[(j, k)][0] + v[1] * lower[(j, k)][1]
        diag[j] = min(max(g[(j, j)][0] - rnd(acc, 14), 1), (1 << 17) - 1)
        pivot_msb[j] = msb(diag[j])
        quot[j] = cordic_divide(diag[j] << (16 - pivot_msb[j]))
        for i in range(j + 1, 4):
            acc = (0, 0)
            for k in range(j):
                acc = cadd(acc, cmul(v_of(i, k), conj(lower[(j, k)])))
            n = (sat(g[(i, j)][0] - rnd(acc[0], 14), 20), sat(g[(i, j)][1] - rnd(acc[1], 14), 20))
            lower[(i, j)] = cmap(lambda x: sat(rnd(x * quot[j], 2 + pivot_msb[j]), 18), n)

    # inverse
    m = {}
    for i in range(4):
        m[(i, i)] = (1 << 14, 0)
    for d in range(1, 4):
        for j in range(0, 4 - d):
            i = j + d
            acc = (0, 0)
            for k in range(j + 1, i):
                acc = cadd(acc, cmul(lower[(i, k)], m[(k, j)]))
            m[(i, j)] = (sat(-(lower[(i, j)][0] + rnd(acc[0], 14)), 18),
                         sat(-(lower[(i, j)][1] + rnd(acc[1], 14)), 18))
    p_min = min(pivot_msb)
    r = [rnd(quot[k], pivot_msb[k] - p_min) for k in range(4)]
    u = {}
    for k in range(4):
        for i in range(k + 1):
            u[(k, i)] = cmap(lambda x: sat(rnd(x * r[k], 16), 18), m[(k, i)])
    p = {}
    for i in range(4):
        for j in range(i, 4):
            acc = (0, 0)
            for k in range(j, 4):
                acc = cadd(acc, cmul(conj(u[(k, i)]), m[(k, j)]))
            p[(i, j)] = cmap(lambda x: sat(rnd(x, 14), 18), acc)
            if i == j:
                # P_ii = conj(P_ii): the imaginary part is dropped
                p[(i, j)] = (p[(i, j)][0], 0)
    exponent = p_min + n_gram

    # filter
    weights = []
    for l in range(4):
        row = []
        for k in range(8):
            acc = (0, 0)
            for mm in range(4):
                pe = p[(l, mm)] if l <= mm else conj(p[(mm, l)])
                acc = cadd(acc, cmul(pe, conj(hs[k][mm])))
            w = cmap(lambda x: sat(rnd(x, exponent - 11), 16), acc)
            if residual is not None:
                w = rotate16(w, (-residual[l]) & 0xFFFF)
            row.append(w)
        weights.append(row)

    # inverse row
    inv = 0
    for l in range(4):
        inv |= (p[(l, l)][0] & 0x3FFFF) << (18 * l)
    inv |= (exponent & 0xFF) << 72
    for idx, (i, j) in enumerate(PAIRS):
        inv |= (sat(p[(i, j)][0] >> 4, 14) & 0x3FFF) << (80 + 28 * idx)
        inv |= (sat(p[(i, j)][1] >> 4, 14) & 0x3FFF) << (80 + 28 * idx + 14)

    new_rows = None
    if residual is not None:
        new_rows = [[rotate16(rows[l][b], residual[l]) for b in range(16)] for l in range(4)]

    out.update(weights=weights, inv=inv, rows=new_rows, exponent=exponent, n_gram=n_gram,
               diag=diag, quot=quot, p=p, lower=lower, m=m, u=u)
    return out


# memory images
def pack_row(row):
    word = 0
    for b, (i, q) in enumerate(row):
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * b)
    return word


def unpack_row(word):
    return [(signed(word >> (32 * b), 16), signed(word >> (32 * b + 16), 16)) for b in range(16)]


def pack_set(index_set):
    word = 0
    for t, b in enumerate(index_set):
        word |= b << (4 * t)
    return word


def unpack_set(word):
    return [(word >> (4 * t)) & 0xF for t in range(8)]


def pack_complex(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


class Memory:
    def __init__(self, rng):
        self.chan = [0] * 44
        self.mag = [0] * GROUPS
        self.inv = [rng.getrandbits(256) for _ in range(GROUPS)]
        self.weight = [[rng.getrandbits(32) for _ in range(256)] for _ in range(4)]

    def rows(self, group):
        return [unpack_row(self.chan[4 * group + l]) for l in range(4)]

    def index_set(self, group, bank):
        return unpack_set(self.mag[group] >> (192 + 32 * bank))

    def apply(self, group, bank, result):
        for l in range(4):
            for k in range(8):
                self.weight[l][(bank << 7) | (group << 3) | k] = pack_complex(result['weights'][l][k])
        self.inv[group] = result['inv']
        if result['rows'] is not None:
            for l in range(4):
                self.chan[4 * group + l] = pack_row(result['rows'][l])


# stimulus
def random_set(rng):
    return sorted(rng.sample(range(16), 8))


def random_channel(rng, style):
    rows = [[(0, 0)] * 16 for _ in range(4)]
    if style == 'zero':
        return rows
    for l in range(4):
        strong = rng.sample(range(16), rng.randint(2, 6))
        for b in range(16):
            if style == 'full':
                value = (rng.choice([-32768, 32767, rng.randint(-32768, 32767)]),
                         rng.choice([-32768, 32767, rng.randint(-32768, 32767)]))
            elif style == 'twin' and l == 3:
                value = rows[0][b]
            else:
                level = rng.randint(1500, 9000) if b in strong else rng.randint(0, 400)
                value = (int(rng.gauss(0, level)), int(rng.gauss(0, level)))
            rows[l][b] = (sat(value[0], 16), sat(value[1], 16))
    return rows


def random_snapshot(rng, rows, before_index, style):
    drift = rng.randint(-900, 900)
    before = []
    for k in range(8):
        entry = []
        for l in range(4):
            h = rows[l][before_index[k]]
            x, y = cordic_rotate(h[0], h[1], (-drift) & 0xFFFF)
            entry.append((sat(x + rng.randint(-60, 60), 16), sat(y + rng.randint(-60, 60), 16)))
        before.append(entry)
    if style == 'zero':
        before = [[(0, 0)] * 4 for _ in range(8)]
    phase = []
    for l in range(4):
        level = rng.choice([300, 3000, 20000])
        x, y = cordic_rotate(level, rng.randint(-level // 8, level // 8), (drift + rng.randint(-400, 400)) & 0xFFFF)
        phase.append((sat(x, 16), sat(y, 16)))
    if style == 'zero':
        phase[1] = (0, 0)
    return before, before_index, phase


def pack_op(op):
    word = 0
    if op.get('snapshot'):
        before, before_index, phase = op['snapshot']
        for k in range(8):
            for l in range(4):
                word |= pack_complex(before[k][l]) << (32 * (4 * k + l))
        for l in range(4):
            word |= pack_complex(phase[l]) << (1024 + 32 * l)
        word |= pack_set(before_index) << 1152
    word |= (op.get('noise', 0) & 0xFFFF) << 1184
    word |= (op.get('active', 0) & 0x7FF) << 1200
    word |= (op.get('group', 0) & 0xFF) << 1216
    word |= (op['code'] & 0xFF) << 1224
    word |= (op.get('delay_trk', 0) & 0xFFFF) << 1232
    word |= (op.get('delay_mon', 0) & 0xFFFF) << 1248
    word |= (op.get('param', 0) & 0xFFFF) << 1264
    return word


def make_run(seed, count):
    rng = random.Random(seed)
    memory = Memory(rng)
    styles = {}
    for group in range(GROUPS):
        style = rng.choice(['normal'] * 6 + ['twin', 'full', 'zero'])
        if group == 0:
            style = 'normal'
        styles[group] = style
        rows = random_channel(rng, style)
        for l in range(4):
            memory.chan[4 * group + l] = pack_row(rows[l])
        averages = sum(rng.randint(0, 4095) << (12 * b) for b in range(16))
        memory.mag[group] = averages | (pack_set(random_set(rng)) << 192) | (pack_set(random_set(rng)) << 224)
    init = {
        'chan': list(memory.chan), 'mag': list(memory.mag), 'inv': list(memory.inv),
        'weight': [list(w) for w in memory.weight],
    }

    kinds = [OP_CHAIN, OP_DATA, OP_DATA, OP_DATA_OVERRUN, OP_DATA_ABANDON, OP_DATA_ABANDON_END, OP_DATA,
             OP_CHAIN_ABANDON_END, OP_DATA_REFUSED, OP_DATA]
    kinds += [rng.choice([OP_DATA] * 8 + [OP_DATA_ABANDON, OP_DATA_OVERRUN, OP_CHAIN_ABANDON,
                          OP_CHAIN_OVERRUN, OP_CHAIN, OP_DATA_REFUSED]) for _ in range(max(0, count - len(kinds)))]
    kinds = kinds[:count]
    ops = []
    for code in kinds:
        active = rng.getrandbits(GROUPS)
        noise = rng.choice([0, 1, 256, 256, 1000, 65535, rng.randint(0, 65535)])
        op = {'code': code, 'active': active, 'noise': noise, 'upd': [], 'overrun': 0}
        if code == OP_DATA_REFUSED:
            # a tracker done whose last step the monitor did not take: dropped with an overrun, no write
            op.update(group=rng.randrange(GROUPS), snapshot=random_snapshot(rng, memory.rows(0), random_set(rng),
                                                                             'normal'),
                      delay_trk=rng.randint(2, 12), delay_mon=0, overrun=1)
        elif code in (OP_DATA, OP_DATA_ABANDON, OP_DATA_OVERRUN, OP_DATA_ABANDON_END):
            group = rng.randrange(GROUPS)
            bank = 1 - ((active >> group) & 1)
            rows = memory.rows(group)
            before_index = random_set(rng)
            snapshot = random_snapshot(rng, rows, before_index, styles[group] if rng.random() < 0.5 else 'normal')
            op.update(group=group, snapshot=snapshot, delay_trk=rng.randint(2, 12),
                      delay_mon=rng.choice([rng.randint(1, 12), rng.randint(30, 50), 40]))
            if code == OP_DATA_ABANDON:
                op['param'] = rng.randint(1, 30)
            else:
                result = rebuild(rows, memory.index_set(group, bank), noise, snapshot)
                memory.apply(group, bank, result)
                # an abandon in the last cycle leaves every write done and reports nothing
                if code != OP_DATA_ABANDON_END:
                    op['upd'] = [(group, bank)]
                if code == OP_DATA_OVERRUN:
                    op['param'] = rng.randint(5, 150)
                    op['overrun'] = 1
        else:
            last = GROUPS - 1
            if code in (OP_CHAIN_ABANDON, OP_CHAIN_ABANDON_END):
                last = rng.randint(0, GROUPS - 2)
                op['param'] = last
            for group in range(GROUPS):
                if code == OP_CHAIN_ABANDON and group == last:
                    break
                bank = 1 - ((active >> group) & 1)
                result = rebuild(memory.rows(group), memory.index_set(group, bank), noise)
                memory.apply(group, bank, result)
                if code == OP_CHAIN_ABANDON_END and group == last:
                    break
                op['upd'].append((group, bank))
            op['delay_mon'] = rng.randint(20, 120)
            if code == OP_CHAIN_OVERRUN:
                op['param'] = rng.randint(1, 5)
                op['overrun'] = 1
        op['expect'] = {
            'chan': list(memory.chan), 'inv': list(memory.inv), 'weight': [list(w) for w in memory.weight],
        }
        ops.append(op)
    return init, ops


def write_run(path, init, ops, corrupt):
    os.makedirs(path, exist_ok=True)

    def dump(name, words, digits):
        with open(os.path.join(path, name), 'w') as f:
            for word in words:
                f.write('%0*x\n' % (digits, word))

    dump('init_chan.hex', init['chan'], 128)
    dump('init_mag.hex', init['mag'], 64)
    dump('init_inv.hex', init['inv'], 64)
    dump('init_weight.hex', [w for layer in init['weight'] for w in layer], 8)
    dump('ops.hex', [pack_op(op) for op in ops], OP_BITS // 4)
    upd = []
    for op in ops:
        word = len(op['upd']) | (op['overrun'] << 8)
        for n, (group, bank) in enumerate(op['upd']):
            word |= (group | (bank << 4)) << (16 + 8 * n)
        upd.append(word)
    dump('exp_upd.hex', upd, 26)
    chan = [w for op in ops for w in op['expect']['chan']]
    inv = [w for op in ops for w in op['expect']['inv']]
    weight = [w for op in ops for layer in op['expect']['weight'] for w in layer]
    if corrupt:
        last = [i for i, op in enumerate(ops) if op['upd']][-1]
        group, bank = ops[last]['upd'][-1]
        weight[last * 1024 + 2 * 256 + ((bank << 7) | (group << 3) | 5)] ^= 1 << 20
    dump('exp_chan.hex', chan, 128)
    dump('exp_inv.hex', inv, 64)
    dump('exp_weight.hex', weight, 8)
    with open(os.path.join(path, 'count.txt'), 'w') as f:
        f.write('%d\n' % len(ops))


def self_check():
    # CORDIC sanity against floating point
    import math
    for angle in (0, 0x2000, 0x6000, 0xA000, 0xE000, 0x4000, 0xC000, 0x8000):
        x, y = cordic_rotate(10000, 0, angle)
        ref = 2 * math.pi * angle / 65536
        assert abs(x - 10000 * math.cos(ref)) < 3 and abs(y - 10000 * math.sin(ref)) < 3, (angle, x, y)
        mag, phase = cordic_vector(x, y)
        assert abs(mag - 10000) < 3 and min((phase - angle) & 0xFFFF, (angle - phase) & 0xFFFF) < 4, (angle, mag, phase)
    for d in (1 << 16, 100000, (1 << 17) - 1):
        assert abs(cordic_divide(d) - (1 << 32) / d) < 4, d
    # the filter of a clean channel inverts it: W H is close to 2^25 I
    rng = random.Random(5)
    rows = random_channel(rng, 'normal')
    result = rebuild(rows, list(range(8)), 1)
    for l in range(4):
        for j in range(4):
            acc = (0, 0)
            for k in range(8):
                acc = cadd(acc, cmul(result['weights'][l][k], rows[j][k]))
            target = (1 << 25) if l == j else 0
            assert abs(acc[0] - target) < (1 << 25) // 50 and abs(acc[1]) < (1 << 25) // 50, (l, j, acc)
    print('update_ref: self check passed')


def main():
    parser = argparse.ArgumentParser(description='Update engine reference')
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--ops', type=int, default=24)
    parser.add_argument('--corrupt', action='store_true')
    args = parser.parse_args()
    self_check()
    print('update_ref: generating %d operations, seed %d' % (args.ops, args.seed))
    init, ops = make_run(args.seed, args.ops)
    write_run(args.out, init, ops, args.corrupt)
    rebuilds = sum(len(op['upd']) for op in ops)
    print('update_ref: %d rebuilds expected, files in %s' % (rebuilds, args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
