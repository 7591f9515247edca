import math
import sys

import numpy as np

import channel
import fde_model

N = fde_model.N
A = fde_model.AMPLITUDE
TURN = 65536.0


class FloatReceiver:
    """the receiver of the numerics chapter in floating point, with no rounding,
    no saturation, no block exponents and exact phasors"""

    def __init__(self):
        self.h = np.zeros((3, fde_model.HYDROPHONES, N), dtype=complex)
        self.loops = [(0.0, 0.0)] * 3
        self.lfsr = list(fde_model.LFSR_SEEDS)
        self.good_since_clear = 0
        self.last_users = None

    def clear(self):
        self.__init__()

    def process(self, samples, cfg):
        """samples (4, 512) complex; returns (decision bits, derotated samples / A) per user"""
        users = cfg["users"]
        if self.last_users is not None and users != self.last_users:
            self.clear()
        self.last_users = users
        training = self.good_since_clear < cfg["train_blocks"]
        self.good_since_clear += 1
        sigma2 = max(1, cfg["noise_var"]) / float(A * A)

        y = np.fft.fft(samples, axis=1)
        h = self.h[:users]
        x = np.zeros((users, N), dtype=complex)
        for k in range(N):
            matrix = h[:, :, k].T
            covariance = matrix.conj().T @ matrix + sigma2 * np.eye(users)
            x[:, k] = np.linalg.solve(covariance, matrix.conj().T @ y[:, k])
        time = np.fft.ifft(x, axis=1)
        peak = max(np.abs(time.real).max(), np.abs(time.imag).max())
        scale = 2.0 ** (14 - (math.floor(math.log2(peak)) + 1 if peak >= 1 else 0))

        bits = np.zeros((users, N), dtype=np.int64)
        rotated = np.zeros((users, N), dtype=complex)
        written = np.zeros((users, N), dtype=complex)
        for u in range(users):
            sequence = None
            if training:
                seq_i, seq_q, self.lfsr[u] = fde_model.training_block(self.lfsr[u])
                sequence = seq_i + 1j * seq_q
            start = self.loops[u]
            latest = start
            after = []
            for n in range(N):
                used = start if n < 2 else after[n - 2]
                phasor = np.exp(2j * np.pi * used[0] / TURN)
                q = time[u, n] * np.conj(phasor)
                decision = (-1.0 if q.real < 0 else 1.0) + 1j * (-1.0 if q.imag < 0 else 1.0)
                symbol = decision if sequence is None else sequence[n]
                err = q.imag * symbol.real - q.real * symbol.imag
                eps = err * scale
                theta, nu = latest
                latest = ((theta + nu / 256.0 + eps / 2.0 ** cfg["kp_shift"]) % TURN,
                          nu + eps * 256.0 / 2.0 ** cfg["ki_shift"])
                after.append(latest)
                bits[u, n] = (1 if q.real < 0 else 0) | (2 if q.imag < 0 else 0)
                rotated[u, n] = q / A
                written[u, n] = A * symbol * phasor
            self.loops[u] = latest
        if training:
            for u in range(users, 3):
                _, _, self.lfsr[u] = fde_model.training_block(self.lfsr[u])

        d = np.fft.fft(written, axis=1)
        step = 2.0 ** (-cfg["update_shift"] - fde_model.D_NORM)
        for m in range(fde_model.HYDROPHONES):
            error = y[m] - np.sum(h[:, m] * d, axis=0)
            for u in range(users):
                self.h[u, m] += step * error * np.conj(d[u])
        return bits, rotated


def fixed_rotated(receiver):
    """derotated samples of the last fixed-point block, in units of A"""
    log = receiver.block_log[-1]
    scale = 2.0 ** (log["exp_time"] + fde_model.X_EXP - 9) / A
    return log["bits"], log["rotated"] * scale


def symbol_bits(symbols):
    return (symbols.real < 0).astype(np.int64) | (2 * (symbols.imag < 0)).astype(np.int64)


def run_channel(users, snr_db, doppler, seed, blocks=30, train=12, measured=10, cp=16, update_shift=2,
                kp=4, ki=9, fade_bin=None, noise_var=None):
    """one channel case through both receivers; returns the quality figures of the last blocks"""
    source = channel.Users(users, seed=seed, snr_db=snr_db, doppler=doppler, fade_bin=fade_bin)
    if noise_var is None:
        noise_var = source.noise_var()
    cfg = dict(fde_model.RESET_FIELDS)
    cfg.update(users=users, noise_var=max(1, noise_var), update_shift=update_shift,
               train_blocks=train, kp_shift=kp, ki_shift=ki)
    fixed = fde_model.Receiver()
    floating = FloatReceiver()
    totals = {"symbols": 0, "ser_fixed": 0, "ser_float": 0, "mse_fixed": 0.0, "mse_float": 0.0,
              "mse_between": 0.0, "disagree": 0}
    for b in range(blocks):
        symbols = source.symbols(b < train)
        samples = source.block(symbols, cp)[cp:]
        fixed.process(samples[:, :, 0].T.copy(), samples[:, :, 1].T.copy(), cfg, False)
        float_bits, float_rotated = floating.process(samples[:, :, 0].T + 1j * samples[:, :, 1].T, cfg)
        fixed_bits, fixed_values = fixed_rotated(fixed)
        if b < blocks - measured:
            continue
        sent = symbol_bits(symbols)
        totals["symbols"] += sent.size
        totals["ser_fixed"] += int(np.sum(fixed_bits != sent))
        totals["ser_float"] += int(np.sum(float_bits != sent))
        totals["disagree"] += int(np.sum(fixed_bits != float_bits))
        totals["mse_fixed"] += float(np.sum(np.abs(fixed_values - symbols) ** 2))
        totals["mse_float"] += float(np.sum(np.abs(float_rotated - symbols) ** 2))
        totals["mse_between"] += float(np.sum(np.abs(fixed_values - float_rotated) ** 2))
    count = totals["symbols"]
    energy = 2.0
    return {
        "ser_fixed": totals["ser_fixed"] / count,
        "ser_float": totals["ser_float"] / count,
        "disagree": totals["disagree"] / count,
        "mse_fixed_db": 10 * math.log10(max(totals["mse_fixed"] / count / energy, 1e-12)),
        "mse_float_db": 10 * math.log10(max(totals["mse_float"] / count / energy, 1e-12)),
        "mse_between_db": 10 * math.log10(max(totals["mse_between"] / count / energy, 1e-12)),
    }


CHANNEL_CASES = [
    ("U=1, 6 dB", 1, 6.0, None),
    ("U=1, 20 dB", 1, 20.0, None),
    ("U=2, 10 dB", 2, 10.0, None),
    ("U=2, 25 dB", 2, 25.0, None),
    ("U=3, 14 dB", 3, 14.0, None),
    ("U=3, 25 dB", 3, 25.0, None),
    ("U=3, 30 dB", 3, 30.0, None),
    ("U=3, 25 dB, Doppler", 3, 25.0, [1.0e-4, -1.5e-4, 0.5e-4]),
    ("U=2, 45 dB, fade, nv 0", 2, 45.0, None),
]


def main(argv):
    print("quality run: 30 blocks a case, 12 training, CP 16, update shift 2, figures over the last 10 blocks")
    print("%-22s %9s %9s %9s %10s %10s %10s" % ("case", "SER fix", "SER flt", "differ", "MSE fix", "MSE flt",
                                              "fix-flt"))
    for index, (name, users, snr_db, doppler) in enumerate(CHANNEL_CASES):
        faded = "fade" in name
        figures = run_channel(users, snr_db, doppler, seed=300 + index, fade_bin=(0, 37) if faded else None,
                              noise_var=0 if faded else None)
        print("%-22s %9.2e %9.2e %9.2e %7.1f dB %7.1f dB %7.1f dB" % (
            name, figures["ser_fixed"], figures["ser_float"], figures["disagree"], figures["mse_fixed_db"],
            figures["mse_float_db"], figures["mse_between_db"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
