import os
import sys

import numpy as np

import channel
import fde_model

N = fde_model.N


def pack(value):
    return ((int(value[1]) & 0xFFFF) << 16) | (int(value[0]) & 0xFFFF)


def write(folder, name, words):
    channel.write_memh(os.path.join(folder, name), words)


def random_complex(rng, amplitude):
    return (int(rng.integers(-amplitude, amplitude + 1)), int(rng.integers(-amplitude, amplitude + 1)))


def tables(folder):
    write(folder, "sine_table.memh", [pack(entry) for entry in fde_model.SINE])
    write(folder, "recip_seed.memh", fde_model.SEED)


def lane_ops(folder, rng, count=2000):
    """record: control, a, b, w, acc I (2 words), acc Q (2 words), x0, x1"""
    words = []
    acc = (0, 0)
    for i in range(count):
        butterfly = rng.integers(0, 2) == 1
        conj_a = rng.integers(0, 2) == 1
        clear = (i == 0) or rng.integers(0, 4) == 0
        shift = int(rng.integers(0, 4))
        amplitude = int(rng.choice([100, 8000, 32767]))
        a = random_complex(rng, amplitude)
        b = random_complex(rng, amplitude)
        w = random_complex(rng, 32767)
        if butterfly:
            x0, x1 = fde_model.lane_butterfly(a, b, w, shift)
        else:
            acc = fde_model.lane_mac(acc, a, b, conj_a, clear)
            x0, x1 = (0, 0), (0, 0)
        control = (int(butterfly) << 4) | (int(conj_a) << 3) | (int(clear) << 2) | shift
        acc_words = []
        for component in acc:
            value = component & ((1 << 40) - 1)
            acc_words += [value >> 32, value & 0xFFFFFFFF]
        words += [control, pack(a), pack(b), pack(w)] + acc_words + [pack(x0), pack(x1)]
    write(folder, "lane_ops.memh", words)


def transforms(folder, rng):
    """record: {inverse, elements}, then for each pass its shift, then input and output of
    every element (512 words each), then {exponent, peak}"""
    words = []
    plans = [(False, 4, 30000), (False, 4, 300), (True, 3, 20000), (False, 1, 5793), (True, 2, 2000)]
    for inverse, elements, amplitude in plans:
        data_i = rng.integers(-amplitude, amplitude + 1, size=(elements, N))
        data_q = rng.integers(-amplitude, amplitude + 1, size=(elements, N))
        out_i, out_q, exponent, peak, shifts = fde_model.transform(data_i, data_q, inverse)
        words.append((int(inverse) << 4) | elements)
        words += shifts
        for e in range(elements):
            words += [pack((data_i[e, n], data_q[e, n])) for n in range(N)]
        for e in range(elements):
            words += [pack((out_i[e, n], out_q[e, n])) for n in range(N)]
        words.append((exponent << 16) | peak)
    write(folder, "transforms.memh", words)


def solver_bins(folder, rng, count=1500):
    """record of 20 words: {users, exp_rx, noise_var}, H[u][h] (12), Y[h] (4), x[u] (3)"""
    words = []
    for i in range(count):
        users = int(rng.integers(1, 4))
        scale = 2.0 ** rng.uniform(4, 14.5)
        h = [[(0, 0)] * 4 for _ in range(3)]
        for u in range(users):
            for m in range(4):
                h[u][m] = tuple(int(np.clip(round(v), -32768, 32767)) for v in rng.normal(size=2) * scale / 2)
        if i % 7 == 0 and users > 1:
            h[int(rng.integers(0, users))] = [(0, 0)] * 4
        if i % 11 == 0 and users > 1:
            h[1] = list(h[0])
        y = [random_complex(rng, int(rng.choice([50, 3000, 32767]))) for _ in range(4)]
        noise_var = int(rng.choice([0, 1, 40, 5000, 65535]))
        exp_rx = int(rng.integers(2, 15))
        x = fde_model.solve_bin(h[:users], y, noise_var, exp_rx)
        x += [(0, 0)] * (3 - users)
        words.append((users << 24) | (exp_rx << 16) | noise_var)
        words += [pack(h[u][m]) for u in range(3) for m in range(4)]
        words += [pack(value) for value in y]
        words += [pack(value) for value in x]
    write(folder, "solver_bins.memh", words)


def slicer_passes(folder, rng):
    """record: {freeze, training, kp, ki, peak_time}, start theta, start nu, then per symbol
    {sample, training symbol bits} and {bits, write-back}, then end theta, end nu"""
    words = []
    plans = [(False, False, 4, 9, 3000, 0.002), (False, True, 3, 8, 6000, -0.004),
             (True, False, 4, 9, 2000, 0.01), (False, False, 0, 0, 100, 0.0005)]
    for freeze, training, kp, ki, level, turn in plans:
        symbols = (1 - 2 * rng.integers(0, 2, size=N)) + 1j * (1 - 2 * rng.integers(0, 2, size=N))
        samples = level * symbols * np.exp(2j * np.pi * turn * np.arange(N))
        samples += rng.normal(size=N) * level * 0.1
        s_i = np.clip(np.round(samples.real), -32768, 32767).astype(np.int64)
        s_q = np.clip(np.round(samples.imag), -32768, 32767).astype(np.int64)
        peak = int(max(np.abs(s_i).max(), np.abs(s_q).max()))
        start = (int(rng.integers(0, 65536)), int(rng.integers(-3000, 3000)))
        sequence = None
        if training:
            seq_i, seq_q, _ = fde_model.training_block(fde_model.LFSR_SEEDS[1])
            sequence = (seq_i, seq_q)
        bits, wb_i, wb_q, end = fde_model.slice_user(s_i, s_q, start, peak, kp, ki, freeze, sequence)
        words.append((int(freeze) << 25) | (int(training) << 24) | (kp << 20) | (ki << 16) | peak)
        words += [start[0], start[1] & 0xFFFFFF]
        for n in range(N):
            symbol_bits = 0
            if training:
                symbol_bits = (1 if sequence[0][n] < 0 else 0) | (2 if sequence[1][n] < 0 else 0)
            words += [pack((s_i[n], s_q[n])), symbol_bits]
            words += [int(bits[n]), pack((wb_i[n], wb_q[n]))]
        words += [end[0], end[1] & 0xFFFFFF]
    write(folder, "slicer_passes.memh", words)


def update_bins(folder, rng, count=1500):
    """record of 32 words: {users, exp_rx, exp_dec, update_shift}, H (12), Y (4), D (3), new H (12)"""
    words = []
    for i in range(count):
        users = int(rng.integers(1, 4))
        exp_rx = int(rng.integers(2, 15))
        exp_dec = int(rng.integers(2, min(14, exp_rx + 12) + 1))
        update_shift = int(rng.integers(0, 16))
        h = [[random_complex(rng, int(rng.choice([0, 500, 32767]))) for _ in range(4)] for _ in range(3)]
        y = [random_complex(rng, 32767) for _ in range(4)]
        d = [random_complex(rng, 32767) for _ in range(3)]
        new_h = fde_model.update_bin(h[:users], y, d[:users], exp_rx, exp_dec, update_shift)
        new_h += [[(0, 0)] * 4] * (3 - users)
        for u in range(users, 3):
            h[u] = [(0, 0)] * 4
            d[u] = (0, 0)
        words.append((users << 24) | (exp_rx << 16) | (exp_dec << 8) | update_shift)
        words += [pack(h[u][m]) for u in range(3) for m in range(4)]
        words += [pack(value) for value in y]
        words += [pack(value) for value in d]
        words += [pack(new_h[u][m]) for u in range(3) for m in range(4)]
    write(folder, "update_bins.memh", words)


def main(argv):
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    folder = argv[1] if len(argv) > 1 else os.path.join(root, "build", "model", "vectors")
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(2026)
    tables(folder)
    lane_ops(folder, rng)
    transforms(folder, rng)
    solver_bins(folder, rng)
    slicer_passes(folder, rng)
    update_bins(folder, rng)
    print("unit vectors written to %s" % os.path.abspath(folder))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
