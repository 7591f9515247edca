import numpy as np

import fde_model

N = fde_model.N
HYDROPHONES = fde_model.HYDROPHONES


class Users:
    """U users sending cyclic-prefixed QPSK blocks through multipath to 4 hydrophones.

    The transmission is one continuous stream per user, block after block, so
    the residual Doppler turns the carrier phase through each prefix as well."""

    def __init__(self, users, seed, level=1400.0, snr_db=30.0, taps=4, doppler=None, fade_bin=None):
        self.users = users
        self.rng = np.random.default_rng(seed)
        self.level = level
        self.noise_std = level * 10.0 ** (-snr_db / 20.0)
        self.doppler = list(doppler) if doppler is not None else [0.0] * users
        self.taps = taps
        self.channels = self._draw_channels(fade_bin)
        self.phase_index = 0
        self.history = np.zeros((users, 0), dtype=complex)
        self.lfsr = list(fde_model.LFSR_SEEDS)

    def _draw_channels(self, fade_bin):
        profile = np.exp(-0.5 * np.arange(self.taps))
        channels = np.zeros((self.users, HYDROPHONES, self.taps), dtype=complex)
        for u in range(self.users):
            for h in range(HYDROPHONES):
                gains = (self.rng.normal(size=self.taps) + 1j * self.rng.normal(size=self.taps)) / np.sqrt(2.0)
                channels[u, h] = gains * np.sqrt(profile / profile.sum())
        if fade_bin is not None:
            # a zero of user 0's response at one bin on every hydrophone
            user, bin_index = fade_bin
            kernel = np.exp(-2j * np.pi * bin_index * np.arange(self.taps) / N)
            for h in range(HYDROPHONES):
                response = np.dot(channels[user, h], kernel)
                channels[user, h, 0] -= response
        return channels

    def restart_training(self):
        self.lfsr = list(fde_model.LFSR_SEEDS)

    def symbols(self, training):
        """512 QPSK symbols (values +-1 +-1j) per user for the next block"""
        result = np.zeros((self.users, N), dtype=complex)
        for u in range(3):
            if training:
                sym_i, sym_q, self.lfsr[u] = fde_model.training_block(self.lfsr[u])
                if u < self.users:
                    result[u] = sym_i + 1j * sym_q
            elif u < self.users:
                bits = self.rng.integers(0, 2, size=(2, N))
                result[u] = (1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])
        return result

    def block(self, symbols, cp):
        """received samples of one block, int16 array (cp + 512, 4, 2)"""
        length = cp + N
        transmitted = np.concatenate([symbols[:, N - cp:], symbols], axis=1) if cp > 0 else symbols.copy()
        times = self.phase_index + np.arange(length)
        for u in range(self.users):
            transmitted[u] *= np.exp(2j * np.pi * self.doppler[u] * times)
        self.phase_index += length
        stream = np.concatenate([self.history, transmitted], axis=1)
        received = np.zeros((HYDROPHONES, length), dtype=complex)
        offset = stream.shape[1] - length
        for u in range(self.users):
            for h in range(HYDROPHONES):
                full = np.convolve(stream[u], self.channels[u, h])
                received[h] += full[offset:offset + length]
        self.history = stream[:, -self.taps:]
        received *= self.level
        received += self.noise_std * (self.rng.normal(size=received.shape) + 1j * self.rng.normal(size=received.shape)) / np.sqrt(2.0)
        samples = np.zeros((length, HYDROPHONES, 2), dtype=np.int64)
        samples[:, :, 0] = np.clip(np.round(received.real.T), -32768, 32767)
        samples[:, :, 1] = np.clip(np.round(received.imag.T), -32768, 32767)
        return samples

    def noise_var(self):
        return int(round(self.noise_std ** 2 / 2.0))


class Stream:
    """the sample port's byte stream as case-file words"""

    def __init__(self):
        self.words = []
        self.cycle = 0

    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, 0xFFFFFF)
            self.words.append((0x02 << 24) | step)
            self.cycle += step
            cycles -= step

    def byte(self, value):
        self.words.append((0x01 << 24) | (value & 0xFF))
        self.cycle += 1

    def packet(self, data):
        for value in data:
            self.byte(value)
        self.idle(1)

    def config(self, field, value, length=None):
        data = [fde_model.CONFIG_TAG, field, value & 0xFF, (value >> 8) & 0xFF]
        if length is not None:
            data = (data + [0] * length)[:length]
        self.packet(data)

    def sample_packet(self, samples, keep=None, extra=0, end_cycle=None):
        """one sample packet; keep cuts it short, end_cycle places its last byte on that cycle"""
        data = [fde_model.SAMPLE_TAG] + list(samples.astype("<i2").tobytes())
        if keep is not None:
            data = data[:keep]
        data += [0x5A] * extra
        if end_cycle is not None:
            gap = end_cycle - (self.cycle + len(data) - 1)
            assert gap >= 1, "packet cannot end on cycle %d" % end_cycle
            self.idle(gap)
        start = self.cycle
        self.packet(data)
        return start, start + len(data) - 1

    def bytes_until(self, data, count):
        for value in data[:count]:
            self.byte(value)

    def reset(self, nanoseconds):
        self.words.append((0x03 << 24) | nanoseconds)

    def pause(self, nanoseconds):
        self.words.append((0x04 << 24) | nanoseconds)

    def end(self):
        self.words.append(0)
        return self.words


def write_memh(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)
