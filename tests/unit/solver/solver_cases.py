import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fde_model  # noqa: E402

MEM_RX0 = 0
MEM_RX2 = 2
MEM_CH0 = 4
MEM_WK0 = 10
MEM_WK1 = 11
WORDS = 512
WK1_SPARE = 0x5A5A5A5A

# files of a case: NAME.image.memh (12 x 512 words), NAME.param.memh (bank,
# users, noise_var, exp_rx), NAME.expect.memh (wk0 then wk1)


def pack(i, q):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def random_complex(rng, shape, amplitude):
    return (rng.integers(-amplitude, amplitude + 1, size=shape),
            rng.integers(-amplitude, amplitude + 1, size=shape))


def write_case(folder, name, bank, users, noise_var, exp_rx, h, y, other_bank):
    """h: (I, Q) arrays (3, 4, 512); y and other_bank: (I, Q) arrays (4, 512)"""
    image = np.zeros((12, WORDS), dtype=np.uint64)

    # receive banks: the selected one and the other with its own data
    banks = {bank: y, 1 - bank: other_bank}
    for b, (y_i, y_q) in banks.items():
        for h_index in range(4):
            memory = (MEM_RX2 if b else MEM_RX0) + h_index // 2
            shift = 32 * (h_index % 2)
            for k in range(WORDS):
                image[memory, k] |= np.uint64(pack(y_i[h_index, k], y_q[h_index, k]) << shift)

    # channel memories of all three users, used or not
    h_i, h_q = h
    for u in range(3):
        for h_index in range(4):
            memory = MEM_CH0 + 2 * u + h_index // 2
            shift = 32 * (h_index % 2)
            for k in range(WORDS):
                image[memory, k] |= np.uint64(pack(h_i[u, h_index, k], h_q[u, h_index, k]) << shift)

    # outputs start with a pattern that the phase must overwrite
    for k in range(WORDS):
        image[MEM_WK0, k] = np.uint64(0xDEADBEEFDEADBEEF)
        image[MEM_WK1, k] = np.uint64((WK1_SPARE << 32) | 0xDEADBEEF)

    # expected x from the model
    y_i, y_q = y
    expect = np.zeros((2, WORDS), dtype=np.uint64)
    saturated_pivots = 0
    saturated_outputs = 0
    for k in range(WORDS):
        h_bin = [[(int(h_i[u, m, k]), int(h_q[u, m, k])) for m in range(4)] for u in range(users)]
        y_bin = [(int(y_i[m, k]), int(y_q[m, k])) for m in range(4)]
        trace = {}
        x = fde_model.solve_bin(h_bin, y_bin, noise_var, exp_rx, trace)
        saturated_pivots += sum(1 for d in trace["pivots"] if d[0] <= 0 or d[2] < -14)
        saturated_outputs += sum(1 for v in x for c in v if c in (32767, -32768))
        x = x + [(0, 0)] * (3 - users)
        expect[0, k] = np.uint64((pack(*x[1]) << 32) | pack(*x[0]))
        expect[1, k] = np.uint64((WK1_SPARE << 32) | pack(*x[2]))

    print("%-14s U=%d bank=%d noise_var=%d exp_rx=%d: %d saturated pivots, %d saturated output components"
          % (name, users, bank, noise_var, exp_rx, saturated_pivots, saturated_outputs))

    base = os.path.join(folder, name)
    with open(base + ".image.memh", "w") as f:
        for m in range(12):
            for k in range(WORDS):
                f.write("%016x\n" % int(image[m, k]))
    with open(base + ".param.memh", "w") as f:
        for value in (bank, users, noise_var, exp_rx):
            f.write("%08x\n" % value)
    with open(base + ".expect.memh", "w") as f:
        for row in range(2):
            for k in range(WORDS):
                f.write("%016x\n" % int(expect[row, k]))


def main(folder):
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(20261222)
    names = []

    def case(name, bank, users, noise_var, exp_rx, h, y):
        other = random_complex(rng, (4, WORDS), 30000)
        write_case(folder, name, bank, users, noise_var, exp_rx, h, y, other)
        names.append(name)

    # typical levels: channel near 1.0 in Q3.12, spectrum near full scale
    for users in (3, 2, 1):
        h = random_complex(rng, (3, 4, WORDS), 6000)
        y = random_complex(rng, (4, WORDS), 20000)
        case("users%d" % users, 0, users, 200, 9, h, y)

    # received spectra made from known decision spectra: x must come out near D / 2^X_EXP
    for users in (3, 2):
        h = random_complex(rng, (3, 4, WORDS), 3000)
        d_i = rng.normal(0, 92682, size=(3, WORDS))
        d_q = rng.normal(0, 92682, size=(3, WORDS))
        exp_rx = 5
        y_i = np.zeros((4, WORDS))
        y_q = np.zeros((4, WORDS))
        for u in range(users):
            y_i += (h[0][u] * d_i[u] - h[1][u] * d_q[u]) / 4096.0
            y_q += (h[0][u] * d_q[u] + h[1][u] * d_i[u]) / 4096.0
        noise = 2 ** exp_rx * 4
        y_i = np.clip(np.round((y_i + rng.normal(0, noise, size=y_i.shape)) / 2 ** exp_rx), -32768, 32767).astype(np.int64)
        y_q = np.clip(np.round((y_q + rng.normal(0, noise, size=y_q.shape)) / 2 ** exp_rx), -32768, 32767).astype(np.int64)
        case("decisions_u%d" % users, 0, users, 16, exp_rx, h, (y_i, y_q))

    # other bank, noise variance 1, large exponent
    h = random_complex(rng, (3, 4, WORDS), 6000)
    y = random_complex(rng, (4, WORDS), 20000)
    case("bank1_noise1", 1, 3, 1, 14, h, y)

    # first block after a clear: every estimate zero
    h = (np.zeros((3, 4, WORDS), dtype=np.int64), np.zeros((3, 4, WORDS), dtype=np.int64))
    y = random_complex(rng, (4, WORDS), 20000)
    case("zero_channel", 0, 3, 1, 9, h, y)

    # user 1 faded on all hydrophones in every other bin
    h = random_complex(rng, (3, 4, WORDS), 6000)
    h[0][1, :, 0::2] = 0
    h[1][1, :, 0::2] = 0
    y = random_complex(rng, (4, WORDS), 20000)
    case("faded_user", 0, 3, 1, 6, h, y)

    # users 0 and 1 nearly equal: tiny second pivot, saturated outputs
    h = random_complex(rng, (3, 4, WORDS), 6000)
    delta = random_complex(rng, (4, WORDS), 2)
    h[0][1] = h[0][0] + delta[0]
    h[1][1] = h[1][0] + delta[1]
    y = random_complex(rng, (4, WORDS), 32000)
    case("near_singular", 1, 3, 1, 2, h, y)

    # full-scale operands, including -32768
    h = random_complex(rng, (3, 4, WORDS), 32768)
    h[0][:, :, 0::7] = -32768
    h[1][:, :, 0::5] = -32768
    h = (np.clip(h[0], -32768, 32767), np.clip(h[1], -32768, 32767))
    y = random_complex(rng, (4, WORDS), 32768)
    y = (np.clip(y[0], -32768, 32767), np.clip(y[1], -32768, 32767))
    case("full_scale", 0, 3, 65535, 0, h, y)

    # wide spread of levels per bin
    scale = 2 ** rng.integers(0, 15, size=(1, 1, WORDS))
    h = random_complex(rng, (3, 4, WORDS), 32767)
    h = (h[0] // scale, h[1] // scale)
    y = random_complex(rng, (4, WORDS), 32767)
    y = (y[0] // scale[0], y[1] // scale[0])
    case("level_spread", 1, 2, 3, 11, h, y)

    with open(os.path.join(folder, "cases.txt"), "w") as f:
        for name in names:
            f.write(name + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
