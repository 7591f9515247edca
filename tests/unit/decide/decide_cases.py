"""Cases of the fde_decide unit bench, and their check against the bit-exact model.

generate: writes each case's script, memory images and expected images.
check: compares the images that the bench dumped with the expected ones.
"""
import argparse
import math
import os
import sys

import numpy as np

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))
import fde_model  # noqa: E402

N = fde_model.N
MEMORIES = 12
MEM_RX0 = 0
MEM_CH0 = 4
MEM_WK0 = 10
MEM_WK1 = 11
MASK64 = (1 << 64) - 1

OP_END = 0x0
OP_LOAD = 0x1
OP_SLICE = 0x2
OP_UPDATE = 0x3
OP_CLEAR = 0x4
OP_DUMP = 0x5


def element(word, index):
    value = (word >> (32 * index)) & 0xFFFFFFFF
    i = value & 0xFFFF
    q = value >> 16
    return (i - 65536 if i >= 32768 else i, q - 65536 if q >= 32768 else q)


def packed(value):
    return ((int(value[1]) & 0xFFFF) << 16) | (int(value[0]) & 0xFFFF)


def with_element(word, index, value):
    shift = 32 * index
    return (word & ~(0xFFFFFFFF << shift) & MASK64) | (packed(value) << shift)


class Case:
    """memory images, loop and sequence state, and the bench script of one case"""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.memory = [[int(w) for w in self.rng.integers(0, 1 << 63, N, dtype=np.int64)] for _ in range(MEMORIES)]
        self.loops = [(0, 0)] * 3
        self.lfsr = list(fde_model.LFSR_SEEDS)
        self.script = []
        self.files = {}
        self.step = 0
        self.notes = []
        for m in range(MEMORIES):
            self.load(m, self.memory[m])

    def load(self, memory, words):
        self.memory[memory] = [int(w) & MASK64 for w in words]
        self.files[f"load_{self.step}_{memory}.memh"] = list(self.memory[memory])
        self.script.append((OP_LOAD << 28) | (self.step << 4) | memory)
        self.step += 1

    def dump(self):
        for m in range(MEMORIES):
            self.files[f"expect_{self.step}_{m}.memh"] = list(self.memory[m])
        self.script.append((OP_DUMP << 28) | (self.step << 4))
        self.step += 1

    def clear_loops(self):
        self.loops = [(0, 0)] * 3
        self.lfsr = list(fde_model.LFSR_SEEDS)
        self.script.append(OP_CLEAR << 28)

    # time samples of the users, as the inverse transform leaves them
    def load_time(self, users, level, doppler, phase, noise, training=False):
        """random QPSK, or in a training block the users' sequences, turned by each user's Doppler"""
        samples = np.zeros((3, N), dtype=complex)
        symbols = np.zeros((3, N), dtype=complex)
        for u in range(users):
            if training:
                seq_i, seq_q, _ = fde_model.training_block(self.lfsr[u])
                symbols[u] = seq_i + 1j * seq_q
            else:
                bits = self.rng.integers(0, 2, (2, N))
                symbols[u] = (1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])
            turn = np.exp(1j * (phase[u] + 2 * math.pi * doppler[u] * np.arange(N)))
            noisy = symbols[u] * turn + noise * (self.rng.standard_normal(N) + 1j * self.rng.standard_normal(N))
            samples[u] = level * noisy
        wk0 = list(self.memory[MEM_WK0])
        wk1 = list(self.memory[MEM_WK1])
        peak = 0
        for u in range(users):
            for n in range(N):
                value = (int(np.clip(np.round(samples[u][n].real), -32768, 32767)),
                         int(np.clip(np.round(samples[u][n].imag), -32768, 32767)))
                peak = max(peak, abs(value[0]), abs(value[1]))
                if u < 2:
                    wk0[n] = with_element(wk0[n], u, value)
                else:
                    wk1[n] = with_element(wk1[n], 0, value)
        self.load(MEM_WK0, wk0)
        self.load(MEM_WK1, wk1)
        return min(peak, 32768), symbols

    def load_random(self, memories, amplitude):
        for m in memories:
            words = []
            for _ in range(N):
                low = (int(self.rng.integers(-amplitude, amplitude + 1)), int(self.rng.integers(-amplitude, amplitude + 1)))
                high = (int(self.rng.integers(-amplitude, amplitude + 1)), int(self.rng.integers(-amplitude, amplitude + 1)))
                words.append(packed(low) | (packed(high) << 32))
            self.load(m, words)

    def slice(self, users, kp, ki, training, freeze, buf_sel, peak_time, symbols=None):
        self.script.append((OP_SLICE << 28) | (users << 24) | (int(training) << 23) | (int(freeze) << 22)
                           | (int(buf_sel) << 21) | (kp << 16) | (ki << 12))
        self.script.append(peak_time)
        wk0 = self.memory[MEM_WK0]
        wk1 = self.memory[MEM_WK1]
        sequences = [None] * 3
        if training:
            for u in range(3):
                seq_i, seq_q, self.lfsr[u] = fde_model.training_block(self.lfsr[u])
                sequences[u] = (seq_i, seq_q)
        errors = 0
        for u in range(users):
            source = [element(wk0[n], u) if u < 2 else element(wk1[n], 0) for n in range(N)]
            t_i = np.array([s[0] for s in source], dtype=np.int64)
            t_q = np.array([s[1] for s in source], dtype=np.int64)
            bits, wb_i, wb_q, self.loops[u] = fde_model.slice_user(
                t_i, t_q, self.loops[u], peak_time, kp, ki, freeze, sequences[u])
            for n in range(N):
                value = (int(wb_i[n]), int(wb_q[n]))
                if u < 2:
                    wk0[n] = with_element(wk0[n], u, value)
                else:
                    wk1[n] = with_element(wk1[n], 0, value)
            for j in range(32):
                word = 0
                for i in range(16):
                    word |= int(bits[16 * j + i]) << (2 * i)
                address = 128 * buf_sel + 32 * u + j
                wk1[address] = (wk1[address] & 0xFFFFFFFF) | (word << 32)
            if symbols is not None:
                truth = [(1 if symbols[u][n].real < 0 else 0) | (2 if symbols[u][n].imag < 0 else 0) for n in range(N)]
                errors += sum(int(bits[n]) != truth[n] for n in range(N))
        if symbols is not None:
            self.notes.append(f"slice step {self.step}: {errors} symbol errors of {users * N} in the model")

    def update(self, users, bank, mu, exp_rx, exp_dec):
        self.script.append((OP_UPDATE << 28) | (users << 24) | (bank << 23) | (mu << 16) | (exp_rx << 12) | (exp_dec << 8))
        h_i = np.zeros((users, 4, N), dtype=np.int64)
        h_q = np.zeros((users, 4, N), dtype=np.int64)
        y_i = np.zeros((4, N), dtype=np.int64)
        y_q = np.zeros((4, N), dtype=np.int64)
        d_i = np.zeros((users, N), dtype=np.int64)
        d_q = np.zeros((users, N), dtype=np.int64)
        for k in range(N):
            for h in range(4):
                y_i[h, k], y_q[h, k] = element(self.memory[MEM_RX0 + 2 * bank + h // 2][k], h % 2)
                for u in range(users):
                    h_i[u, h, k], h_q[u, h, k] = element(self.memory[MEM_CH0 + 2 * u + h // 2][k], h % 2)
            for u in range(users):
                word = self.memory[MEM_WK0][k] if u < 2 else self.memory[MEM_WK1][k]
                d_i[u, k], d_q[u, k] = element(word, u if u < 2 else 0)
        new_i, new_q = fde_model.update_bins(h_i, h_q, y_i, y_q, d_i, d_q, exp_rx, exp_dec, mu)
        for k in range(N):
            for u in range(users):
                for h in range(4):
                    m = MEM_CH0 + 2 * u + h // 2
                    self.memory[m][k] = with_element(self.memory[m][k], h % 2, (int(new_i[u, h, k]), int(new_q[u, h, k])))

    def finish(self):
        self.script.append(OP_END << 28)

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "script.memh"), "w") as handle:
            for word in self.script:
                handle.write(f"{word:08x}\n")
        for name, words in self.files.items():
            with open(os.path.join(folder, name), "w") as handle:
                for word in words:
                    handle.write(f"{word:016x}\n")
        with open(os.path.join(folder, "notes.txt"), "w") as handle:
            handle.write("\n".join(self.notes) + "\n")


def spectra(case, users, bank, exp_rx, exp_dec, amplitude_h, amplitude_d, misfit):
    """decision spectra, received bins that follow a true channel, and estimates off by up to misfit"""
    delta = exp_rx + 12 - exp_dec
    rng = case.rng
    truth = rng.integers(-amplitude_h, amplitude_h + 1, (users, 4, N, 2))
    estimate = np.clip(truth + rng.integers(-misfit, misfit + 1, truth.shape), -32768, 32767)
    decisions = rng.integers(-amplitude_d, amplitude_d + 1, (users, N, 2))
    wk0 = list(case.memory[MEM_WK0])
    wk1 = list(case.memory[MEM_WK1])
    rx = [list(case.memory[MEM_RX0 + 2 * bank]), list(case.memory[MEM_RX0 + 2 * bank + 1])]
    channel = [[0] * N for _ in range(6)]
    for k in range(N):
        for u in range(users):
            value = (int(decisions[u, k, 0]), int(decisions[u, k, 1]))
            if u < 2:
                wk0[k] = with_element(wk0[k], u, value)
            else:
                wk1[k] = with_element(wk1[k], 0, value)
            for h in range(4):
                m = 2 * u + h // 2
                channel[m][k] = with_element(channel[m][k], h % 2, (int(estimate[u, h, k, 0]), int(estimate[u, h, k, 1])))
        for h in range(4):
            acc = 0j
            for u in range(users):
                acc += complex(*truth[u, h, k]) * complex(*decisions[u, k])
            received = acc / 2 ** delta + complex(*rng.normal(0, 4, 2))
            value = (int(np.clip(round(received.real), -32768, 32767)), int(np.clip(round(received.imag), -32768, 32767)))
            rx[h // 2][k] = with_element(rx[h // 2][k], h % 2, value)
    case.load(MEM_WK0, wk0)
    case.load(MEM_WK1, wk1)
    case.load(MEM_RX0 + 2 * bank, rx[0])
    case.load(MEM_RX0 + 2 * bank + 1, rx[1])
    for m in range(6):
        case.load(MEM_CH0 + m, channel[m])


def doppler_case():
    """three users with residual Doppler over four blocks: training, two decision-directed, one marked"""
    case = Case("doppler", 11)
    case.clear_loops()
    doppler = [0.0021, -0.0016, 0.0011]
    phase = [0.3, -0.5, 1.0]
    for block in range(4):
        start = [phase[u] + 2 * math.pi * doppler[u] * 512 * block for u in range(3)]
        peak, symbols = case.load_time(3, 6000, doppler, start, 0.08, block == 0)
        case.slice(3, 4, 9, block == 0, block == 3, block % 2, peak, symbols)
        case.dump()
        if block < 3:
            spectra(case, 3, block % 2, 6, 6, 2000, 8000, 300)
            case.update(3, block % 2, 3, 6, 6)
            case.dump()
    case.finish()
    return case


def users_case(users, seed):
    """fewer users: idle slots, untouched estimates and elements"""
    case = Case(f"users{users}", seed)
    case.clear_loops()
    doppler = [-0.0012, 0.0018, 0.0]
    for block in range(2):
        start = [0.2 + 2 * math.pi * doppler[u] * 512 * block for u in range(3)]
        peak, symbols = case.load_time(users, 9000, doppler, start, 0.05, block == 0)
        case.slice(users, 5, 10, block == 0, False, 1 - block % 2, peak, symbols)
        case.dump()
        spectra(case, users, 1 - block % 2, 7, 5, 3000, 6000, 500)
        case.update(users, 1 - block % 2, 2, 7, 5)
        case.dump()
    case.finish()
    return case


def limits_case():
    """full-scale samples, extreme gains and every extreme of the update shifts"""
    case = Case("limits", 23)
    case.clear_loops()
    peak, _ = case.load_time(3, 23000, [0.004, -0.004, 0.0], [0.0, 2.0, -2.5], 0.3, True)
    case.slice(3, 0, 0, True, False, 0, peak)
    case.dump()
    peak, _ = case.load_time(3, 30000, [0.01, 0.02, -0.03], [0.0, 0.0, 0.0], 0.5)
    case.slice(3, 15, 15, False, False, 1, peak)
    case.dump()
    case.load_random([MEM_WK0, MEM_WK1], 32768)
    case.slice(3, 1, 4, False, False, 0, 32768)
    case.dump()
    case.load_random([MEM_WK0, MEM_WK1], 300)
    case.slice(3, 2, 3, False, False, 1, 3)
    case.dump()
    case.clear_loops()
    case.slice(3, 4, 9, True, False, 0, 0)
    case.dump()
    for mu, exp_rx, exp_dec, amplitude in [(0, 14, 14, 32768), (15, 2, 2, 32768), (0, 2, 14, 32768),
                                          (7, 14, 2, 32768), (0, 14, 13, 2000), (3, 5, 14, 32768)]:
        bank = mu % 2
        case.load_random([MEM_RX0, MEM_RX0 + 1, MEM_RX0 + 2, MEM_RX0 + 3], amplitude)
        case.load_random([MEM_CH0 + m for m in range(6)], amplitude)
        case.load_random([MEM_WK0, MEM_WK1], amplitude)
        case.update(3, bank, mu, exp_rx, exp_dec)
        case.dump()
    case.finish()
    return case


CASES = [doppler_case, lambda: users_case(1, 31), lambda: users_case(2, 37), limits_case]


def generate(root):
    names = []
    for make in CASES:
        case = make()
        case.write(root)
        names.append(case.name)
    with open(os.path.join(root, "list.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


def read_words(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("//")]


def check(root, name, output):
    folder = os.path.join(root, name)
    failures = 0
    compared = 0
    for file in sorted(os.listdir(folder)):
        if not file.startswith("expect_"):
            continue
        step, memory = file[len("expect_"):-len(".memh")].split("_")
        expected = read_words(os.path.join(folder, file))
        dumped_path = os.path.join(output, f"dump_{step}_{memory}.memh")
        if not os.path.exists(dumped_path):
            print(f"{name}: step {step} memory {memory}: no dump")
            failures += 1
            continue
        dumped = read_words(dumped_path)
        compared += 1
        wrong = [k for k in range(N) if dumped[k] != expected[k]]
        if wrong:
            failures += 1
            k = wrong[0]
            print(f"{name}: step {step} memory {memory}: {len(wrong)} words differ, first at {k}: "
                  f"{dumped[k]:016x} against {expected[k]:016x}")
    if compared == 0:
        print(f"{name}: nothing compared")
        failures += 1
    print(f"{name}: {compared} memory images compared, {failures} failing")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["generate", "check"])
    parser.add_argument("--root", required=True)
    parser.add_argument("--name")
    parser.add_argument("--output")
    args = parser.parse_args()
    if args.mode == "generate":
        generate(args.root)
        return 0
    return 0 if check(args.root, args.name, args.output) else 1


if __name__ == "__main__":
    sys.exit(main())
