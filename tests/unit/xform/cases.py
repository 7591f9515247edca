import argparse
import json
import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fde_model  # noqa: E402

MEMORIES = 12
WORDS = 512
MEM_RX = [0, 1, 2, 3]
MEM_WK0 = 10
MEM_WK1 = 11

# name, inverse, pair, bank, elements, lanes, stimulus; a name ending in
# _reset has a reset in mid-transform before the transform that is checked,
# and one ending in _chain a second transform in the other direction that
# starts in the cycle after the first one's done
CASES = [
    ("forward_rx0_full", 0, 0, 0, 4, 2, "full"),
    ("forward_rx1_small", 0, 0, 1, 4, 2, "small"),
    ("forward_rx0_tiny", 0, 0, 0, 4, 2, "tiny"),
    ("forward_rx1_extreme", 0, 0, 1, 4, 2, "extreme"),
    ("forward_wk_1", 0, 1, 0, 1, 2, "full"),
    ("forward_wk_2", 0, 1, 0, 2, 2, "mixed"),
    ("forward_wk_3", 0, 1, 0, 3, 2, "decisions"),
    ("inverse_wk_1", 1, 1, 0, 1, 2, "spectrum"),
    ("inverse_wk_2", 1, 1, 0, 2, 2, "spectrum"),
    ("inverse_wk_3", 1, 1, 0, 3, 2, "spectrum"),
    ("inverse_rx0_4", 1, 0, 0, 4, 2, "full"),
    ("inverse_rx1_impulse", 1, 0, 1, 4, 2, "impulse"),
    ("forward_rx0_lanes3", 0, 0, 0, 4, 3, "full"),
    ("inverse_wk_3_lanes3", 1, 1, 0, 3, 3, "spectrum"),
    ("forward_rx0_reset", 0, 0, 0, 4, 2, "full"),
    ("inverse_wk_2_reset", 1, 1, 0, 2, 2, "spectrum"),
    ("forward_wk_3_chain", 0, 1, 0, 3, 2, "decisions"),
    ("inverse_rx1_chain", 1, 0, 1, 4, 3, "spectrum"),
]


def transform(streams, inverse):
    """the model's transform on lists of (I, Q) streams"""
    data_i = [[value[0] for value in stream] for stream in streams]
    data_q = [[value[1] for value in stream] for stream in streams]
    out_i, out_q, exponent, peak, _ = fde_model.transform(data_i, data_q, inverse)
    result = [[(int(i), int(q)) for i, q in zip(row_i, row_q)] for row_i, row_q in zip(out_i, out_q)]
    return result, exponent, peak


def pack(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return (i - 65536 if i >= 32768 else i, q - 65536 if q >= 32768 else q)


def stream_locations(pair, bank, elements):
    if pair:
        memories = [MEM_WK0, MEM_WK1]
    else:
        memories = [MEM_RX[2 * bank], MEM_RX[2 * bank + 1]]
    slots = [(memories[0], 0), (memories[0], 1), (memories[1], 0), (memories[1], 1)]
    return slots[:elements]


def make_stream(kind, rng, index):
    if kind == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(WORDS)]
    if kind == "small":
        return [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(WORDS)]
    if kind == "tiny":
        return [(rng.randint(-6, 6), rng.randint(-6, 6)) for _ in range(WORDS)]
    if kind == "extreme":
        corner = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)][index]
        return [corner if (n % 3) else (-32768, -32768) for n in range(WORDS)]
    if kind == "mixed":
        scale = [32767, 40][index]
        return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(WORDS)]
    if kind == "decisions":
        return [(rng.choice([-4096, 4096]), rng.choice([-4096, 4096])) for _ in range(WORDS)]
    if kind == "spectrum":
        # a forward transform output, as the inverse sees it after the solver
        time = [(rng.choice([-4096, 4096]), rng.choice([-4096, 4096])) for _ in range(WORDS)]
        spectrum, _, _ = transform([time], False)
        return spectrum[0]
    if kind == "impulse":
        stream = [(0, 0)] * WORDS
        stream[index * 37] = (32767, -32768)
        return stream
    raise ValueError(kind)


def generate(root):
    for number, (name, inverse, pair, bank, elements, lanes, kind) in enumerate(CASES):
        rng = random.Random(1000 + number)
        directory = os.path.join(root, name)
        os.makedirs(directory, exist_ok=True)
        memory = [[rng.getrandbits(64) for _ in range(WORDS)] for _ in range(MEMORIES)]
        streams = [make_stream(kind, rng, k) for k in range(elements)]
        for (mem, element), stream in zip(stream_locations(pair, bank, elements), streams):
            for address in range(WORDS):
                word = memory[mem][address]
                shift = 32 * element
                word = (word & ~(0xFFFFFFFF << shift)) | (pack(stream[address]) << shift)
                memory[mem][address] = word
        for mem in range(MEMORIES):
            with open(os.path.join(directory, "memory_%d.memh" % mem), "w") as handle:
                for word in memory[mem]:
                    handle.write("%016x\n" % word)
        result, exponent, peak = transform(streams, bool(inverse))
        if name.endswith("_chain"):
            result, exponent, peak = transform(result, not inverse)
        expected = [list(words) for words in memory]
        for (mem, element), stream in zip(stream_locations(pair, bank, elements), result):
            for address in range(WORDS):
                shift = 32 * element
                word = expected[mem][address]
                expected[mem][address] = (word & ~(0xFFFFFFFF << shift)) | (pack(stream[address]) << shift)
        with open(os.path.join(directory, "expected.json"), "w") as handle:
            json.dump({"exponent": exponent, "peak": peak, "memory": expected,
                       "inverse": inverse, "pair": pair, "bank": bank, "elements": elements,
                       "lanes": lanes, "input": streams}, handle)


def float_error(streams, result, exponent, inverse):
    """Signal-to-error ratio in dB of the integer transform against numpy."""
    order = [fde_model.brv(i, 9) for i in range(WORDS)]
    signal = 0.0
    error = 0.0
    for stream, output in zip(streams, result):
        x = numpy.array([complex(i, q) for i, q in stream])
        y = numpy.array([complex(i, q) for i, q in output]) * 2.0 ** exponent
        if inverse:
            natural = numpy.zeros(WORDS, dtype=complex)
            natural[order] = x
            reference = numpy.fft.ifft(natural) * WORDS
        else:
            reference = numpy.fft.fft(x)[order]
        signal += float(numpy.sum(numpy.abs(reference) ** 2))
        error += float(numpy.sum(numpy.abs(y - reference) ** 2))
    if error == 0.0:
        return math.inf
    return 10.0 * math.log10(signal / error)


def check(root, name, output):
    with open(os.path.join(root, name, "expected.json")) as handle:
        expected = json.load(handle)
    failures = []
    measured = {}
    with open(os.path.join(output, "result.txt")) as handle:
        for line in handle:
            key, value = line.split()
            measured[key] = int(value)
    if measured["errors"] != 0:
        failures.append("bench reported %d errors" % measured["errors"])
    if measured["exponent"] != expected["exponent"]:
        failures.append("exponent %d, expected %d" % (measured["exponent"], expected["exponent"]))
    if measured["peak"] != expected["peak"]:
        failures.append("peak %d, expected %d" % (measured["peak"], expected["peak"]))
    wrong = 0
    for mem in range(MEMORIES):
        with open(os.path.join(output, "memory_%d.memh" % mem)) as handle:
            words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
        for address in range(WORDS):
            if words[address] != expected["memory"][mem][address]:
                if wrong < 5:
                    failures.append("memory %d address %d: %016x, expected %016x" % (
                        mem, address, words[address], expected["memory"][mem][address]))
                wrong += 1
    if wrong:
        failures.append("%d words differ" % wrong)
    streams = [[tuple(v) for v in stream] for stream in expected["input"]]
    inverse = bool(expected["inverse"])
    result, exponent, _ = transform(streams, inverse)
    if name.endswith("_chain"):
        streams = result
        inverse = not inverse
        result, exponent, _ = transform(streams, inverse)
    quality = float_error(streams, result, exponent, inverse)
    return failures, measured, quality


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "list", "check"])
    parser.add_argument("--root", required=True)
    parser.add_argument("--name")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(arguments.root)
    elif arguments.command == "list":
        for name, inverse, pair, bank, elements, lanes, _ in CASES:
            print(name, inverse, pair, bank, elements, lanes)
    else:
        failures, measured, quality = check(arguments.root, arguments.name, arguments.output)
        passes = " ".join(str(measured["pass%d_cycles" % p]) for p in range(5))
        status = "FAIL" if failures else "PASS"
        print("%-24s %s  exponent %2d  peak %5d  cycles %5d  passes %s  vs numpy %5.1f dB" % (
            arguments.name, status, measured["exponent"], measured["peak"], measured["cycles"], passes, quality))
        for failure in failures:
            print("    " + failure)
        sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
