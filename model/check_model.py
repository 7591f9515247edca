import filecmp
import math
import os
import sys
import tempfile

import numpy as np

import channel
import fde_model
import gen_cases
import reference
import schedule

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
failures = []


def expect(condition, message):
    print("%s  %s" % ("pass" if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def transform_against_numpy():
    rng = np.random.default_rng(7)
    for inverse in (False, True):
        data_i = rng.integers(-3000, 3001, size=(4, 512))
        data_q = rng.integers(-3000, 3001, size=(4, 512))
        out_i, out_q, exponent, _, _ = fde_model.transform(data_i, data_q, inverse)
        result = np.zeros((4, 512), dtype=complex)
        if inverse:
            spectrum = np.zeros((4, 512), dtype=complex)
            spectrum[:, fde_model.BRV9] = data_i + 1j * data_q
            wanted = np.fft.ifft(spectrum, axis=1) * 512
            result = (out_i + 1j * out_q) * 2.0 ** exponent
        else:
            wanted = np.fft.fft(data_i + 1j * data_q, axis=1)
            result[:, fde_model.BRV9] = (out_i + 1j * out_q) * 2.0 ** exponent
        snr = 10 * math.log10(np.sum(np.abs(wanted) ** 2) / np.sum(np.abs(result - wanted) ** 2))
        expect(snr > 55, "%s transform against numpy: %.1f dB" % ("inverse" if inverse else "forward", snr))


def transform_never_saturates():
    fde_model.saturations[0] = 0
    worst = 0
    rng = np.random.default_rng(8)
    inputs = [np.full((4, 512), 32767), np.full((4, 512), -32768),
              np.tile(np.array([32767, -32768]), (4, 256))]
    for _ in range(20):
        inputs.append(rng.choice([-32768, 32767], size=(4, 512)))
    pairs = [(data, quadrature) for data in inputs for quadrature in (data, -data - 1, np.zeros_like(data))]

    # tones grow coherently in every stage, the worst case for the shift thresholds
    for k in (0, 1, 37, 128, 200, 255, 256, 511):
        for level in (32767, 8000, 4095):
            tone = level * np.sqrt(2.0) * np.exp(2j * np.pi * (k * np.arange(512) / 512.0 + 0.125))
            tone_i = np.clip(np.round(tone.real), -32768, 32767).astype(np.int64)
            tone_q = np.clip(np.round(tone.imag), -32768, 32767).astype(np.int64)
            pairs.append((np.tile(tone_i, (4, 1)), np.tile(tone_q, (4, 1))))
            pairs.append((np.tile(tone_i, (4, 1)), np.tile(-tone_q, (4, 1))))
    for data, quadrature in pairs:
        for inverse in (False, True):
            _, _, _, peak, _ = fde_model.transform(data, quadrature, inverse)
            worst = max(worst, peak)
    expect(fde_model.saturations[0] == 0,
           "transforms of full-scale inputs: %d saturated outputs, output peak %d" % (fde_model.saturations[0], worst))


def reciprocal_accuracy():
    worst = 0.0
    for mantissa in range(16384, 32768):
        value = fde_model.recip((mantissa, 0, -14))
        exact = 2.0 ** 29 / mantissa
        worst = max(worst, abs(min(exact, 32767) - value[0]))
    expect(worst <= 4, "reciprocal mantissa error: %.2f LSB" % worst)


def solver_against_float():
    rng = np.random.default_rng(9)
    errors = []
    for _ in range(600):
        users = int(rng.integers(1, 4))
        scale = 2.0 ** rng.uniform(8, 13)
        h_float = (rng.normal(size=(users, 4)) + 1j * rng.normal(size=(users, 4))) * scale
        h_i = np.round(h_float.real).astype(int)
        h_q = np.round(h_float.imag).astype(int)
        y = rng.integers(-3000, 3001, size=(4, 2))
        noise_var = int(rng.integers(0, 500))
        exp_rx = int(rng.integers(2, 10))
        h = [[(int(h_i[u, m]), int(h_q[u, m])) for m in range(4)] for u in range(users)]
        got = fde_model.solve_bin(h, [(int(a), int(b)) for a, b in y], noise_var, exp_rx)
        matrix = ((h_i + 1j * h_q) / 4096.0).T
        covariance = matrix.conj().T @ matrix + max(1, noise_var) * 2.0 ** -24 * np.eye(users)
        wanted = np.linalg.solve(covariance, matrix.conj().T @ ((y[:, 0] + 1j * y[:, 1]) * 2.0 ** exp_rx)) / 32
        if np.abs(wanted).max() > 30000 or np.abs(wanted).max() < 200:
            continue
        result = np.array([a + 1j * b for a, b in got])
        errors.append(np.abs(result - wanted).max() / np.abs(wanted).max())
    expect(np.median(errors) < 1e-3 and max(errors) < 2e-2,
           "solver against float: median %.1e, worst %.1e over %d bins" % (np.median(errors), max(errors), len(errors)))


def training_sequences():
    state = fde_model.LFSR_SEEDS[0]
    offsets = {}
    for step in range(32767):
        offsets.setdefault(state, step)
        state, _ = fde_model.lfsr_step(state)
    found = [offsets.get(seed) for seed in fde_model.LFSR_SEEDS]
    spread = None not in found and min(abs(a - b) for a in found for b in found if a != b) > 4 * 1024
    expect(state == fde_model.LFSR_SEEDS[0] and len(offsets) == 32767 and spread,
           "lfsr period 32,767, seeds at steps %s" % found)


def fixed_against_float():
    figures = reference.run_channel(2, 20.0, [1.0e-4, -1.0e-4], seed=5, blocks=16, train=10, measured=4)
    expect(figures["disagree"] == 0 and figures["mse_between_db"] < -30
           and abs(figures["mse_fixed_db"] - figures["mse_float_db"]) < 1.0,
           "fixed against float, U=2, 20 dB: %d differing decisions, MSE %.1f and %.1f dB, %.1f dB apart" % (
               figures["disagree"], figures["mse_fixed_db"], figures["mse_float_db"], figures["mse_between_db"]))


def faded_bin():
    figures = reference.run_channel(2, 45.0, None, seed=6, blocks=30, train=12, measured=10, fade_bin=(0, 37),
                                    noise_var=0)
    expect(figures["disagree"] == 0 and abs(figures["mse_fixed_db"] - figures["mse_float_db"]) < 1.0,
           "fixed against float, U=2, noise_var 0, user 0 faded in bin 37: %d differing, MSE %.1f and %.1f dB" % (
               figures["disagree"], figures["mse_fixed_db"], figures["mse_float_db"]))


def doppler_run(rotate_write_back, blocks=16):
    """U=1, H=1 on every hydrophone and bin, carrier turning half a turn a block; returns the estimate's figures"""
    rng = np.random.default_rng(11)
    receiver = fde_model.Receiver()
    receiver.h_i[0] = 1 << fde_model.H_FRAC
    cfg = dict(fde_model.RESET_FIELDS)
    cfg.update(users=1, noise_var=1, update_shift=3, cp_len=0, train_blocks=0)
    start = np.mean(np.hypot(receiver.h_i[0], receiver.h_q[0]))

    # bad input: each decision written back with the phasor tab(0), as if the loop did not turn
    original_step = fde_model.slicer_step

    def unrotated_step(sample, state, peak_time, kp, ki, symbol=None):
        bits, _, eps, index = original_step(sample, state, peak_time, kp, ki, symbol)
        a_i, a_q = symbol if symbol is not None else (-1 if bits & 1 else 1, -1 if bits & 2 else 1)
        c, s = fde_model.SINE[0]
        write_back = (fde_model.rnd(a_i * c - a_q * s, 3), fde_model.rnd(a_i * s + a_q * c, 3))
        return bits, write_back, eps, index

    if not rotate_write_back:
        fde_model.slicer_step = unrotated_step
    ratios = []
    errors = None
    try:
        for b in range(blocks):
            sent = rng.integers(0, 2, size=(2, fde_model.N))
            symbols = (1 - 2 * sent[0]) + 1j * (1 - 2 * sent[1])
            carrier = np.exp(1j * np.pi * (b + np.arange(fde_model.N) / fde_model.N))
            received = fde_model.AMPLITUDE * symbols * carrier
            samples_i = np.tile(np.round(received.real).astype(np.int64), (fde_model.HYDROPHONES, 1))
            samples_q = np.tile(np.round(received.imag).astype(np.int64), (fde_model.HYDROPHONES, 1))
            receiver.process(samples_i, samples_q, cfg, False)
            ratios.append(np.mean(np.hypot(receiver.h_i[0], receiver.h_q[0])) / start)
            errors = int(np.sum(receiver.block_log[-1]["bits"][0] != (sent[0] | (sent[1] << 1))))
    finally:
        fde_model.slicer_step = original_step
    return {"lowest": min(ratios), "last": ratios[-1], "errors": errors, "blocks": blocks}


def estimate_holds(figures):
    return figures["lowest"] > 0.8 and figures["errors"] == 0


def doppler_estimate_holds():
    rotated = doppler_run(True)
    expect(estimate_holds(rotated),
           "doppler 0.5 turn a block, U=1, update shift 3: estimate at least %.3f of its start over %d blocks "
           "(%.3f at the end), %d decision errors in the last block" % (
               rotated["lowest"], rotated["blocks"], rotated["last"], rotated["errors"]))
    unrotated = doppler_run(False)
    expect(not estimate_holds(unrotated),
           "same run with the write-back phasor 1 breaks the bound: estimate %.3f of its start after %d blocks, "
           "%d decision errors in the last block" % (unrotated["last"], unrotated["blocks"], unrotated["errors"]))


# Training convergence at update shift 2, with the quality run's settings (CP 16, four
# taps, reset loop gains). Each case runs TRAINING_RUN_BLOCKS training blocks; the final
# estimate error is the mean over the last FINAL_BLOCKS of them, and the estimate has
# settled after the first block from which its error stays within SETTLE_DB of that
# final value. A second run trains for the settle count and then decides DATA_BLOCKS
# blocks, which must carry no decision error.
TRAINING_RUN_BLOCKS = 40
FINAL_BLOCKS = 5
SETTLE_DB = 1.0
DATA_BLOCKS = 10
TRAINING_CP = 16
TRAINING_SHIFT = 2

# users, SNR per hydrophone in dB, channel seed; 303, 305 and 306 are the quality run's
# cases U = 2 at 25 dB and U = 3 at 25 and 30 dB
TRAINING_CASES = [(1, 25.0, 310), (1, 30.0, 311), (2, 25.0, 303), (2, 30.0, 312), (3, 25.0, 305), (3, 30.0, 306)]

# the host's train_blocks for each user count (the specification, Training)
HOST_TRAIN_BLOCKS = {1: 24, 2: 28, 3: 32}

# the bad input: the reset value of train_blocks at three users
SHORT_TRAIN_BLOCKS = 4


def training_run(users, snr_db, seed, train_blocks, blocks):
    """per block: the estimate error in dB against the true channel, and the decision errors"""
    source = channel.Users(users, seed=seed, snr_db=snr_db)
    cfg = dict(fde_model.RESET_FIELDS)
    cfg.update(users=users, noise_var=max(1, source.noise_var()), update_shift=TRAINING_SHIFT,
               train_blocks=train_blocks, cp_len=TRAINING_CP)
    receiver = fde_model.Receiver()

    # the estimate is held in units of 2^-H_FRAC against samples of amplitude AMPLITUDE,
    # with its bins in the transform's bit-reversed order
    scale = source.level * 2.0 ** fde_model.H_FRAC / fde_model.AMPLITUDE
    response = np.fft.fft(source.channels, n=fde_model.N, axis=2)[:, :, fde_model.BRV9] * scale
    reference_energy = np.sum(np.abs(response) ** 2)

    errors_db = []
    decision_errors = []
    for b in range(blocks):
        symbols = source.symbols(b < train_blocks)
        samples = source.block(symbols, TRAINING_CP)[TRAINING_CP:]
        receiver.process(samples[:, :, 0].T.copy(), samples[:, :, 1].T.copy(), cfg, False)
        estimate = receiver.h_i[:users] + 1j * receiver.h_q[:users]
        errors_db.append(10 * math.log10(np.sum(np.abs(estimate - response) ** 2) / reference_energy))
        sent = reference.symbol_bits(symbols)
        decision_errors.append(int(np.sum(receiver.block_log[-1]["bits"] != sent)))
    return errors_db, decision_errors


def settle_count(errors_db):
    final_db = sum(errors_db[-FINAL_BLOCKS:]) / FINAL_BLOCKS
    for count in range(1, len(errors_db) + 1):
        if all(error <= final_db + SETTLE_DB for error in errors_db[count - 1:]):
            return count, final_db
    return None, final_db


def data_errors(users, snr_db, seed, train_blocks):
    _, decision_errors = training_run(users, snr_db, seed, train_blocks, train_blocks + DATA_BLOCKS)
    return sum(decision_errors[train_blocks:])


def training_convergence():
    settled = {}
    for users, snr_db, seed in TRAINING_CASES:
        errors_db, decision_errors = training_run(users, snr_db, seed, TRAINING_RUN_BLOCKS, TRAINING_RUN_BLOCKS)
        count, final_db = settle_count(errors_db)

        # the first block from which the training run's own decisions carry no error
        clean_from = next((b + 1 for b in range(TRAINING_RUN_BLOCKS) if not any(decision_errors[b:])), None)
        if count is None:
            expect(False, "U=%d, %.0f dB: the estimate error does not stay within %.0f dB of its final %.1f dB" % (
                users, snr_db, SETTLE_DB, final_db))
            continue
        settled[users] = max(settled.get(users, 0), count)
        missed = data_errors(users, snr_db, seed, count)
        expect(missed == 0,
               "U=%d, %.0f dB, update shift %d: estimate error %.1f dB at its end, within %.0f dB of it after %d "
               "training blocks (%.1f dB), decisions clean from block %s; trained %d blocks, %d decision errors "
               "in the %d data blocks after" % (
                   users, snr_db, TRAINING_SHIFT, final_db, SETTLE_DB, count, errors_db[count - 1], clean_from,
                   count, missed, DATA_BLOCKS))

    for users in sorted(settled):
        expect(HOST_TRAIN_BLOCKS[users] >= settled[users],
               "host train_blocks for U=%d: %d, settle count at most %d" % (
                   users, HOST_TRAIN_BLOCKS[users], settled[users]))

    # bad input: too few training blocks must break the error-free condition
    for users, snr_db, seed in TRAINING_CASES:
        if users == 3:
            missed = data_errors(users, snr_db, seed, SHORT_TRAIN_BLOCKS)
            expect(missed > 0,
                   "U=3, %.0f dB trained %d blocks fails the condition: %d decision errors in the %d data blocks after" % (
                       snr_db, SHORT_TRAIN_BLOCKS, missed, DATA_BLOCKS))


def cases_current():
    folder = tempfile.mkdtemp()
    saved = sys.stdout
    sys.stdout = open(os.devnull, "w")
    try:
        gen_cases.main(["gen_cases.py", folder])
    finally:
        sys.stdout.close()
        sys.stdout = saved
    stale = []
    for name in gen_cases.CASES:
        for suffix in (".stim.memh", ".exp.memh"):
            committed = os.path.join(ROOT, "tests", "cases", name + suffix)
            if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(folder, name + suffix), False):
                stale.append(name + suffix)
    expect(not stale, "tests/cases match the generator%s" % (": stale " + " ".join(stale) if stale else ""))


def schedule_inside_limit():
    totals = [sum(cycles for _, cycles in schedule.phases(lanes)) for lanes in (2, 3)]
    expect(max(totals) <= schedule.HARD_LIMIT, "schedule totals %s against %d" % (totals, schedule.HARD_LIMIT))


def main():
    transform_against_numpy()
    transform_never_saturates()
    reciprocal_accuracy()
    solver_against_float()
    training_sequences()
    fixed_against_float()
    faded_bin()
    doppler_estimate_holds()
    training_convergence()
    cases_current()
    schedule_inside_limit()
    print("%d checks failed" % len(failures) if failures else "all model checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
