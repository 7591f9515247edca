import math
import sys

import numpy as np

N = 512
HYDROPHONES = 4
AMPLITUDE = 4096
H_FRAC = 12
X_EXP = 5
D_NORM = 34
FIRST_SHIFT = 2
ZERO_EXP = -512
MIN_SPACING = 35999
LATENCY_CYCLES = 40000
ACCEPT_CYCLES = 3
SMP_PERIOD_PS = 20000
CORE_PERIOD_PS = 8695
FIFO_DEPTH = 8
LFSR_SEEDS = (0x0001, 0x7354, 0x6F0E)
SAMPLE_TAG = 0xA5
CONFIG_TAG = 0x3C
RESET_FIELDS = {"users": 3, "noise_var": 1, "kp_shift": 4, "ki_shift": 9,
                "update_shift": 3, "cp_len": 0, "train_blocks": 4}


# integer operators

def rnd(x, s):
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    if s < 0:
        return x << (-s)
    return x


def clamp(x, low, high):
    return np.minimum(np.maximum(x, low), high) if isinstance(x, np.ndarray) else min(max(x, low), high)


def sat(x, bits):
    return clamp(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sat16(x):
    return sat(x, 16)


def bitlen(p):
    return int(p).bit_length()


def sig(x):
    x = int(x)
    return (x if x >= 0 else ~x).bit_length() + 1


def brv(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def sine_table():
    table = []
    for k in range(N):
        angle = 2.0 * math.pi * k / N
        c = clamp(math.floor(32768.0 * math.cos(angle) + 0.5), -32767, 32767)
        s = clamp(math.floor(32768.0 * math.sin(angle) + 0.5), -32767, 32767)
        table.append((c, s))
    return table


SINE = sine_table()
SINE_C = np.array([c for c, _ in SINE], dtype=np.int64)
SINE_S = np.array([s for _, s in SINE], dtype=np.int64)
BRV9 = np.array([brv(i, 9) for i in range(N)], dtype=np.int64)
BRV8 = np.array([brv(i, 8) for i in range(256)], dtype=np.int64)


# mac lane

def lane_mac(acc, a, b, conj_a=False, clear=False):
    """one lane MAC step on (I, Q) integer pairs; returns the new accumulator"""
    a_i, a_q = a
    b_i, b_q = b
    if conj_a:
        a_q = -a_q
    p_i = a_i * b_i - a_q * b_q
    p_q = a_i * b_q + a_q * b_i
    if clear:
        acc = (0, 0)
    return (acc[0] + p_i, acc[1] + p_q)


# butterfly outputs that saturated, for the model's own checks
saturations = [0]


def lane_butterfly(a, b, w, shift):
    """one lane butterfly on (I, Q) pairs or arrays; returns (x0, x1)"""
    a_i, a_q = a
    b_i, b_q = b
    w_i, w_q = w
    t_i = rnd(w_i * b_i - w_q * b_q, 15)
    t_q = rnd(w_i * b_q + w_q * b_i, 15)
    outputs = [rnd(a_i + t_i, shift), rnd(a_q + t_q, shift), rnd(a_i - t_i, shift), rnd(a_q - t_q, shift)]
    saturated = [sat16(value) for value in outputs]
    saturations[0] += sum(int(np.sum(value != clamped)) for value, clamped in zip(outputs, saturated))
    return (saturated[0], saturated[1]), (saturated[2], saturated[3])


# transforms

def peak_of(data_i, data_q):
    if data_i.size == 0:
        return 0
    return int(max(np.max(np.abs(data_i)), np.max(np.abs(data_q))))


def pass_shift(peak):
    return clamp(bitlen(peak) - 12, 0, 3)


def fft_stage(data_i, data_q, stage, inverse, shift):
    """one radix-2 stage in place on arrays of shape (elements, 512)"""
    index = np.arange(N)
    if inverse:
        half = 1 << stage
        top = index[(index // half) % 2 == 0]
        twiddle = (top % half) << (8 - stage)
        w_i = SINE_C[twiddle]
        w_q = SINE_S[twiddle]
    else:
        half = 256 >> stage
        top = index[(index // half) % 2 == 0]
        twiddle = BRV8[top // (2 * half)]
        w_i = SINE_C[twiddle]
        w_q = -SINE_S[twiddle]
    bottom = top + half
    a = (data_i[:, top], data_q[:, top])
    b = (data_i[:, bottom], data_q[:, bottom])
    x0, x1 = lane_butterfly(a, b, (w_i, w_q), shift)
    data_i[:, top] = x0[0]
    data_q[:, top] = x0[1]
    data_i[:, bottom] = x1[0]
    data_q[:, bottom] = x1[1]


def fft_pass(data_i, data_q, pass_index, inverse, shift):
    """one memory pass (pass 0 single stage, passes 1 to 4 double); returns the output peak"""
    if pass_index == 0:
        fft_stage(data_i, data_q, 0, inverse, shift)
    else:
        first = 2 * pass_index - 1
        fft_stage(data_i, data_q, first, inverse, (shift + 1) // 2)
        fft_stage(data_i, data_q, first + 1, inverse, shift // 2)
    return peak_of(data_i, data_q)


def transform(data_i, data_q, inverse):
    """full transform of (elements, 512) integer arrays; returns (I, Q, exponent, peak, shifts)"""
    data_i = np.array(data_i, dtype=np.int64).reshape(-1, N).copy()
    data_q = np.array(data_q, dtype=np.int64).reshape(-1, N).copy()
    shifts = [FIRST_SHIFT]
    peak = fft_pass(data_i, data_q, 0, inverse, FIRST_SHIFT)
    for pass_index in range(1, 5):
        shift = pass_shift(peak)
        shifts.append(shift)
        peak = fft_pass(data_i, data_q, pass_index, inverse, shift)
    return data_i, data_q, sum(shifts), peak, shifts


# solver numbers: (mantissa I, mantissa Q, exponent)

ZERO = (0, 0, ZERO_EXP)


def is_zero(v):
    return v[0] == 0 and v[1] == 0


def shift_exact(x, k):
    return x << k if k >= 0 else x >> (-k)


def norm(s_i, s_q, lsb):
    s_i = int(s_i)
    s_q = int(s_q)
    if s_i == 0 and s_q == 0:
        return ZERO
    k = max(sig(s_i), sig(s_q)) - 16
    result = (shift_exact(s_i, -k), shift_exact(s_q, -k), lsb + k)
    assert -512 < result[2] < 512, "solver exponent out of range"
    return result


def _product(b, c, conj_b, conj_c):
    b_q = -b[1] if conj_b else b[1]
    c_q = -c[1] if conj_c else c[1]
    return b[0] * c[0] - b_q * c_q, b[0] * c_q + b_q * c[0], b[2] + c[2]


def msub(a, b, c, conj_b=False, conj_c=False, pivot=False):
    """a - b * c in solver numbers"""
    if is_zero(b) or is_zero(c):
        return a
    p_i, p_q, p_exp = _product(b, c, conj_b, conj_c)
    if is_zero(a):
        return norm(-p_i, 0 if pivot else -p_q, p_exp)
    lsb = max(a[2] - 24, p_exp - 7)
    s_i = shift_exact(a[0], a[2] - lsb) - shift_exact(p_i, p_exp - lsb)
    s_q = shift_exact(a[1], a[2] - lsb) - shift_exact(p_q, p_exp - lsb)
    if pivot:
        s_q = 0
    return norm(s_i, s_q, lsb)


def mul(b, c, conj_b=False, conj_c=False):
    if is_zero(b) or is_zero(c):
        return ZERO
    p_i, p_q, p_exp = _product(b, c, conj_b, conj_c)
    return norm(p_i, p_q, p_exp)


def seed_table():
    seeds = []
    for i in range(64):
        mid = 256 * i + 16512
        seeds.append(((1 << 30) + mid) // (2 * mid))
    return seeds


SEED = seed_table()


def recip(d):
    mantissa = d[0]
    if mantissa <= 0 or d[2] < -14:
        return (32767, 0, -15)
    y0 = SEED[(mantissa >> 8) - 64]
    p = mantissa * y0
    t = ((1 << 30) - p) >> 14
    y = clamp((y0 * t) >> 15, 16384, 32767)
    return (y, 0, -d[2] - 29)


def solve_bin(h, y, noise_var, exp_rx, trace=None):
    """MMSE solve of one bin.

    h[u][k] and y[k] are (I, Q) integer pairs (channel Q3.12, received mantissa),
    returns the U solver outputs as 16-bit (I, Q) pairs."""
    users = len(h)
    noise = noise_var if noise_var != 0 else 1

    # lane products
    r = {}
    for i in range(users):
        for j in range(i + 1):
            acc = (0, 0)
            for k in range(HYDROPHONES):
                acc = lane_mac(acc, h[i][k], h[j][k], conj_a=True)
            if i == j:
                acc = (acc[0] + noise, 0)
            r[i, j] = norm(acc[0], acc[1], 0)
    z = []
    for i in range(users):
        acc = (0, 0)
        for k in range(HYDROPHONES):
            acc = lane_mac(acc, h[i][k], y[k], conj_a=True)
        z.append(norm(acc[0], acc[1], 0))

    # factor
    d0 = r[0, 0]
    r0 = recip(d0)
    pivots = [d0]
    if users >= 2:
        l10 = mul(r[1, 0], r0)
        d1 = msub(r[1, 1], r[1, 0], l10, conj_b=True, pivot=True)
        pivots.append(d1)
    if users == 3:
        l20 = mul(r[2, 0], r0)
        c21 = msub(r[2, 1], l20, r[1, 0], conj_c=True)
        r1 = recip(d1)
        l21 = mul(c21, r1)
        d2 = msub(msub(r[2, 2], r[2, 0], l20, conj_b=True, pivot=True), c21, l21, conj_b=True, pivot=True)
        pivots.append(d2)
        r2 = recip(d2)
    elif users == 2:
        r1 = recip(d1)

    # forward substitution, scaling, back substitution
    if users == 1:
        x = [mul(z[0], r0)]
    elif users == 2:
        v1 = msub(z[1], l10, z[0])
        w0 = mul(z[0], r0)
        w1 = mul(v1, r1)
        x1 = w1
        x0 = msub(w0, l10, x1, conj_b=True)
        x = [x0, x1]
    else:
        v1 = msub(z[1], l10, z[0])
        v2 = msub(msub(z[2], l20, z[0]), l21, v1)
        w0 = mul(z[0], r0)
        w1 = mul(v1, r1)
        w2 = mul(v2, r2)
        x2 = w2
        x1 = msub(w1, l21, x2, conj_b=True)
        x0 = msub(msub(w0, l20, x2, conj_b=True), l10, x1, conj_b=True)
        x = [x0, x1, x2]
    if trace is not None:
        trace.update(r=r, z=z, pivots=pivots, x=x)

    # output at the fixed exponent
    out = []
    for value in x:
        if is_zero(value):
            out.append((0, 0))
            continue
        k = value[2] + 7 + exp_rx
        if k >= 0:
            out.append((sat16(value[0] << k), sat16(value[1] << k)))
        else:
            out.append((sat16(rnd(value[0], -k)), sat16(rnd(value[1], -k))))
    return out


def solve_block(h_i, h_q, y_i, y_q, users, noise_var, exp_rx):
    """h arrays (users, 4, 512), y arrays (4, 512); returns x arrays (users, 512)"""
    x_i = np.zeros((users, N), dtype=np.int64)
    x_q = np.zeros((users, N), dtype=np.int64)
    for k in range(N):
        h = [[(int(h_i[u, m, k]), int(h_q[u, m, k])) for m in range(HYDROPHONES)] for u in range(users)]
        y = [(int(y_i[m, k]), int(y_q[m, k])) for m in range(HYDROPHONES)]
        for u, value in enumerate(solve_bin(h, y, noise_var, exp_rx)):
            x_i[u, k] = value[0]
            x_q[u, k] = value[1]
    return x_i, x_q


# training sequences

def lfsr_step(state):
    bit = (state >> 14) & 1
    feedback = bit ^ ((state >> 13) & 1)
    return ((state << 1) & 0x7FFF) | feedback, bit


def training_block(state):
    """512 training symbols from an LFSR state; returns (symbols I, symbols Q, new state)"""
    sym_i = np.zeros(N, dtype=np.int64)
    sym_q = np.zeros(N, dtype=np.int64)
    for n in range(N):
        state, bit_i = lfsr_step(state)
        state, bit_q = lfsr_step(state)
        sym_i[n] = -1 if bit_i else 1
        sym_q[n] = -1 if bit_q else 1
    return sym_i, sym_q, state


# slicing pass

def slicer_step(sample, state, peak_time, kp, ki, symbol=None):
    """one symbol of one user.

    sample (I, Q), state (theta, nu) used for the phasor, symbol the training
    symbol or None; returns (decision bits, write-back (I, Q), eps, phase index)"""
    theta = state[0]
    index = ((theta + 64) >> 7) % N
    c, s = SINE[index]
    q_i = rnd(sample[0] * c + sample[1] * s, 15)
    q_q = rnd(sample[1] * c - sample[0] * s, 15)
    d_i = -1 if q_i < 0 else 1
    d_q = -1 if q_q < 0 else 1
    a_i, a_q = (d_i, d_q) if symbol is None else symbol
    err = q_q * a_i - q_i * a_q
    eps = sat16(rnd(err << 14, bitlen(peak_time)))
    write_back = (rnd(a_i * c - a_q * s, 3), rnd(a_i * s + a_q * c, 3))
    bits = (1 if q_i < 0 else 0) | (2 if q_q < 0 else 0)
    return bits, write_back, eps, index


def loop_update(state, eps, kp, ki):
    theta, nu = state
    new_nu = sat(nu + rnd(eps << 8, ki), 24)
    new_theta = (theta + rnd(nu, 8) + rnd(eps, kp)) % 65536
    return (new_theta, new_nu)


def slice_user(t_i, t_q, start, peak_time, kp, ki, freeze, training=None, rotated=None):
    """slicing pass of one user; returns (bits, write-back I, Q, end state)

    rotated, where given, collects the derotated samples q"""
    bits = np.zeros(N, dtype=np.int64)
    wb_i = np.zeros(N, dtype=np.int64)
    wb_q = np.zeros(N, dtype=np.int64)
    after = []
    latest = start
    for n in range(N):
        used = start if (n < 2 or freeze) else after[n - 2]
        symbol = None if training is None else (int(training[0][n]), int(training[1][n]))
        bit, write_back, eps, index = slicer_step((int(t_i[n]), int(t_q[n])), used, peak_time, kp, ki, symbol)
        if rotated is not None:
            c, s = SINE[index]
            rotated.append(complex(rnd(int(t_i[n]) * c + int(t_q[n]) * s, 15), rnd(int(t_q[n]) * c - int(t_i[n]) * s, 15)))
        bits[n] = bit
        wb_i[n], wb_q[n] = write_back
        if not freeze:
            latest = loop_update(latest, eps, kp, ki)
        after.append(latest)
    return bits, wb_i, wb_q, latest


# channel update

def update_bins(h_i, h_q, y_i, y_q, d_i, d_q, exp_rx, exp_dec, update_shift):
    """LMS update of every bin; h (users, 4, bins), y (4, bins), d (users, bins); returns new h"""
    users = h_i.shape[0]
    delta = exp_rx + 12 - exp_dec
    assert delta >= 0
    gain_shift = 21 + update_shift - exp_dec - exp_rx
    new_i = h_i.copy()
    new_q = h_q.copy()
    for m in range(HYDROPHONES):
        acc_i = np.zeros(y_i.shape[-1], dtype=np.int64)
        acc_q = np.zeros(y_i.shape[-1], dtype=np.int64)
        for u in range(users):
            acc_i += h_i[u, m] * d_i[u] - h_q[u, m] * d_q[u]
            acc_q += h_i[u, m] * d_q[u] + h_q[u, m] * d_i[u]
        e_i = sat16(rnd((y_i[m] << delta) - acc_i, delta + 1))
        e_q = sat16(rnd((y_q[m] << delta) - acc_q, delta + 1))
        for u in range(users):
            p_i = d_i[u] * e_i + d_q[u] * e_q
            p_q = d_i[u] * e_q - d_q[u] * e_i
            new_i[u, m] = sat16(h_i[u, m] + rnd(p_i, gain_shift))
            new_q[u, m] = sat16(h_q[u, m] + rnd(p_q, gain_shift))
    return new_i, new_q


def update_bin(h, y, d, exp_rx, exp_dec, update_shift):
    """one bin: h[u][m], y[m], d[u] as (I, Q) pairs; returns new h[u][m]"""
    users = len(h)
    h_i = np.array([[[h[u][m][0]] for m in range(HYDROPHONES)] for u in range(users)], dtype=np.int64)
    h_q = np.array([[[h[u][m][1]] for m in range(HYDROPHONES)] for u in range(users)], dtype=np.int64)
    y_i = np.array([[y[m][0]] for m in range(HYDROPHONES)], dtype=np.int64)
    y_q = np.array([[y[m][1]] for m in range(HYDROPHONES)], dtype=np.int64)
    d_i = np.array([[d[u][0]] for u in range(users)], dtype=np.int64)
    d_q = np.array([[d[u][1]] for u in range(users)], dtype=np.int64)
    new_i, new_q = update_bins(h_i, h_q, y_i, y_q, d_i, d_q, exp_rx, exp_dec, update_shift)
    return [[(int(new_i[u, m, 0]), int(new_q[u, m, 0])) for m in range(HYDROPHONES)] for u in range(users)]


# receiver state across blocks

class Receiver:
    def __init__(self):
        self.reset()

    def reset(self):
        self.h_i = np.zeros((3, HYDROPHONES, N), dtype=np.int64)
        self.h_q = np.zeros((3, HYDROPHONES, N), dtype=np.int64)
        self.loops = [(0, 0)] * 3
        self.lfsr = list(LFSR_SEEDS)
        self.good_since_clear = 0
        self.last_users = None
        self.block_log = []

    def clear(self):
        self.h_i[:] = 0
        self.h_q[:] = 0
        self.loops = [(0, 0)] * 3
        self.lfsr = list(LFSR_SEEDS)
        self.good_since_clear = 0

    def process(self, samples_i, samples_q, cfg, marked):
        """one processed block; samples (4, 512) time samples; returns frame words (U x 128)"""
        users = cfg["users"]
        if self.last_users is not None and users != self.last_users:
            self.clear()
        self.last_users = users
        if marked:
            return [0] * (users * 128)
        training = self.good_since_clear < cfg["train_blocks"]
        self.good_since_clear += 1

        y_i, y_q, exp_rx, _, _ = transform(samples_i, samples_q, inverse=False)
        x_i, x_q = solve_block(self.h_i[:users], self.h_q[:users], y_i, y_q, users, cfg["noise_var"], exp_rx)
        t_i, t_q, exp_time, peak_time, _ = transform(x_i, x_q, inverse=True)

        bits = []
        rotated = [[] for _ in range(users)]
        wb_i = np.zeros((users, N), dtype=np.int64)
        wb_q = np.zeros((users, N), dtype=np.int64)
        for u in range(users):
            sequence = None
            if training:
                seq_i, seq_q, self.lfsr[u] = training_block(self.lfsr[u])
                sequence = (seq_i, seq_q)
            user_bits, wb_i[u], wb_q[u], self.loops[u] = slice_user(
                t_i[u], t_q[u], self.loops[u], peak_time, cfg["kp_shift"], cfg["ki_shift"], False, sequence,
                rotated[u])
            bits.append(user_bits)
        if training:
            for u in range(users, 3):
                _, _, self.lfsr[u] = training_block(self.lfsr[u])

        d_i, d_q, exp_dec, _, _ = transform(wb_i, wb_q, inverse=False)
        self.h_i[:users], self.h_q[:users] = update_bins(
            self.h_i[:users], self.h_q[:users], y_i, y_q, d_i, d_q, exp_rx, exp_dec, cfg["update_shift"])
        self.block_log.append({"exp_rx": exp_rx, "exp_time": exp_time, "peak_time": peak_time,
                               "exp_dec": exp_dec, "training": training, "rotated": np.array(rotated),
                               "bits": np.array(bits)})

        words = []
        for u in range(users):
            for m in range(128):
                word = 0
                for i in range(4):
                    word |= int(bits[u][4 * m + i]) << (2 * i)
                words.append(word)
        return words


# stream timing and framer

def read_memh(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                words.append(int(line, 16))
    return words


class CoreClock:
    """core_clk rising edges; a pause adds its length after the next low phase"""

    def __init__(self, start_ps):
        self.base_ps = start_ps
        self.base_edge = 0
        self.pauses = []

    def add_pause(self, at_ps, length_ps):
        edge = self.first_edge_after(at_ps)
        edge_time = self.edge_time(edge)
        if edge_time - CORE_PERIOD_PS // 2 < at_ps:
            edge += 1
        self.pauses.append((edge, length_ps))

    def edge_time(self, edge):
        time = self.base_ps + edge * CORE_PERIOD_PS
        for pause_edge, length in self.pauses:
            if edge >= pause_edge:
                time += length
        return time

    def first_edge_after(self, time_ps):
        edge = max(0, (time_ps - self.base_ps) // CORE_PERIOD_PS - 1)
        while self.edge_time(edge) <= time_ps:
            edge += 1
        while edge > 0 and self.edge_time(edge - 1) > time_ps:
            edge -= 1
        return edge


# the bench samples the stream's first byte at 310,000 ps: reset ends at 240 ns and the
# stream starts 3 smp_clk cycles later; core_clk's first rising edge is at 1,001 ps
STREAM_START_PS = 310000
CORE_START_PS = 1001


def run_stream(words, smp_start_ps=STREAM_START_PS, core_start_ps=CORE_START_PS, verbose=False, events=None):
    """the chip at block level; returns frames as dicts (packet, users, err, words, t_first);
    events, when a list, gets (packet, event cycle, processed) for every sample packet judged"""
    smp_edge = lambda cycle: smp_start_ps + cycle * SMP_PERIOD_PS
    clock = CoreClock(core_start_ps)

    # timeline pass: cycles, resets, pauses
    items = []
    cycle = 0
    resets = []
    for word in words:
        op = word >> 24
        arg = word & 0xFFFFFF
        if op == 0x01:
            items.append(("byte", cycle, word & 0xFF))
            cycle += 1
        elif op == 0x02:
            if arg > 0:
                items.append(("idle", cycle, arg))
            cycle += arg
        elif op == 0x03:
            at = smp_edge(cycle) - SMP_PERIOD_PS // 2
            resets.append((at, at + arg * 1000))
            items.append(("reset", cycle, at))
        elif op == 0x04:
            at = smp_edge(cycle) - SMP_PERIOD_PS // 2
            clock.add_pause(at, arg * 1000)
            items.append(("pause", cycle, (at, arg * 1000)))
        elif op == 0x05:
            items.append(("bist", cycle, arg & 1))
        elif op == 0x00:
            break
        else:
            raise ValueError("unknown op %02x" % op)

    def in_reset(time_ps):
        return any(start <= time_ps < end + 3 * SMP_PERIOD_PS for start, end in resets)

    # bytes lost to a paused core clock: the fifo holds FIFO_DEPTH entries while reads stop
    lost_cycles = set()
    for kind, at_cycle, value in items:
        if kind != "pause":
            continue
        start, length = value
        stop = start + length
        held = 0
        for other in items:
            if other[0] == "byte" and start <= smp_edge(other[1]) < stop:
                held += 1
                if held > FIFO_DEPTH - 1:
                    lost_cycles.add(other[1])

    # packets
    packets = []
    current = None
    previous_idle = True
    bist_level = False
    for kind, at_cycle, value in items:
        if kind == "bist" and value:
            bist_level = True
        elif kind == "reset":
            bist_level = False
        if kind == "byte":
            if previous_idle or current is None:
                current = {"bytes": [], "cycles": [], "lost": 0, "reset_cut": False, "bist": False,
                           "first": at_cycle, "stream_tag": value}
                packets.append(current)
            previous_idle = False
            time = smp_edge(at_cycle)
            if bist_level:
                current["bist"] = True
            if in_reset(time):
                current["reset_cut"] = True
                continue
            if at_cycle in lost_cycles:
                current["lost"] += 1
                continue
            current["bytes"].append(value)
            current["cycles"].append(at_cycle)
        elif kind == "idle":
            previous_idle = True

    # the packet index counts every packet whose first driven byte is the sample tag
    sample_index = 0
    for packet in packets:
        if packet["stream_tag"] == SAMPLE_TAG:
            packet["index"] = sample_index
            sample_index += 1

    # framer and spacing in time order
    cfg = dict(RESET_FIELDS)
    receiver = Receiver()
    frames = []
    mark_next = False
    last_event = None
    reset_times = sorted(start for start, _ in resets)
    reset_cursor = 0

    def accept_cycle(smp_cycle):
        return clock.first_edge_after(smp_edge(smp_cycle)) + ACCEPT_CYCLES

    for packet in packets:
        start_time = smp_edge(packet["first"])
        while reset_cursor < len(reset_times) and reset_times[reset_cursor] <= start_time:
            reset_at = reset_times[reset_cursor]
            frames = [f for f in frames if f["t_first_ps"] < reset_at]
            for f in frames:
                assert f["t_end_ps"] <= reset_at, "reset cuts a frame"
            cfg = dict(RESET_FIELDS)
            receiver.reset()
            mark_next = False
            last_event = None
            reset_cursor += 1
        data = packet["bytes"]
        if packet["reset_cut"] or packet["bist"] or not data:
            continue
        tag = data[0]
        if tag == SAMPLE_TAG:
            cp = cfg["cp_len"]
            expected = 1 + 16 * (cp + N)
            complete = len(data) >= expected and packet["lost"] == 0
            if packet["lost"] > 0:
                assert packet["cycles"][-1] == packet["first"] + len(data) + packet["lost"] - 1, \
                    "overflow at a packet's end is not modelled"
            last = min(len(data), expected) - 1
            event = accept_cycle(packet["cycles"][last])
            marked = not complete
            payload = bytearray(16 * (cp + N))
            if not marked:
                payload[:] = bytes(data[1:expected])
            samples = np.frombuffer(bytes(payload), dtype="<i2").astype(np.int64).reshape(cp + N, HYDROPHONES, 2)
            samples = samples[cp:]
            block_cfg = dict(cfg)
            block_cfg["users"] = max(1, cfg["users"])
            block_cfg["noise_var"] = max(1, cfg["noise_var"])
            processed = last_event is None or event - last_event >= MIN_SPACING
            if events is not None:
                events.append((packet["index"], event, processed))
            if not processed:
                if verbose:
                    print("packet %d discarded at %d (spacing %d)" % (packet["index"], event, event - last_event))
                mark_next = True
            else:
                err = marked or mark_next
                mark_next = False
                last_event = event
                block_words = receiver.process(samples[:, :, 0].T.copy(), samples[:, :, 1].T.copy(), block_cfg, marked)
                if marked:
                    block_words = [0] * len(block_words)
                t_first_edge = event - ACCEPT_CYCLES + LATENCY_CYCLES
                frames.append({"packet": packet["index"], "users": block_cfg["users"], "err": int(err),
                               "words": block_words, "event": event,
                               "t_first_ps": clock.edge_time(t_first_edge),
                               "t_end_ps": clock.edge_time(t_first_edge + 4 * len(block_words))})
                if verbose:
                    print("packet %d processed at %d users %d err %d marked %d" %
                          (packet["index"], event, block_cfg["users"], err, marked))
            if len(data) > expected:
                mark_next = True
        elif tag == CONFIG_TAG:
            if len(data) == 4 and packet["lost"] == 0 and data[1] <= 5:
                value = data[2] | (data[3] << 8)
                field = data[1]
                if field == 0:
                    cfg["users"] = value & 3
                elif field == 1:
                    cfg["noise_var"] = value
                elif field == 2:
                    cfg["kp_shift"] = value & 15
                    cfg["ki_shift"] = (value >> 8) & 15
                elif field == 3:
                    cfg["update_shift"] = value & 15
                elif field == 4:
                    cfg["cp_len"] = value & 255
                else:
                    cfg["train_blocks"] = value & 255
            else:
                mark_next = True
        else:
            mark_next = True
        if packet["lost"] > 0 and tag != SAMPLE_TAG:
            mark_next = True
    while reset_cursor < len(reset_times):
        reset_at = reset_times[reset_cursor]
        frames = [f for f in frames if f["t_first_ps"] < reset_at]
        reset_cursor += 1
    return frames


def expected_words(frames):
    words = []
    for frame in frames:
        words.append((0xF1 << 24) | ((frame["packet"] & 0xFFF) << 12) | ((frame["err"] & 15) << 4) | (frame["users"] & 15))
        words.extend(frame["words"])
    words.append(0xFF000000)
    return words


def main(argv):
    if len(argv) != 2:
        print("usage: fde_model.py CASE.stim.memh")
        return 2
    frames = run_stream(read_memh(argv[1]), verbose=True)
    for frame in frames:
        print("frame packet %d users %d err %d" % (frame["packet"], frame["users"], frame["err"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
