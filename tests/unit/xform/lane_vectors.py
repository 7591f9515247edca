import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fde_model  # noqa: E402

OPERATIONS = 4000
ACC_BITS = 40
LATENCY = 4


def component(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice([-32768, 32767, 0, -1, 1, -32767])
    return rng.randint(-32768, 32767)


def twiddle(rng):
    # a half-unit twiddle puts the product's rounding exactly on its tie
    if rng.random() < 0.2:
        return rng.choice([(16384, 0), (-16384, 0), (0, 16384), (0, -16384)])
    return (component(rng), component(rng))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def generate(root):
    rng = random.Random(7)
    directory = os.path.join(root, "lane")
    os.makedirs(directory, exist_ok=True)
    operations = []
    for tag in range(OPERATIONS):
        valid = rng.random() < 0.8
        operations.append({
            "valid": int(valid),
            "mode": rng.randint(0, 1),
            "a": (component(rng), component(rng)),
            "b": (component(rng), component(rng)),
            "w": twiddle(rng),
            "conj": rng.randint(0, 1),
            "clear": int(rng.random() < 0.3),
            "shift": rng.randint(0, 3),
            "tag": tag & 0xFFFF,
        })
    with open(os.path.join(directory, "input.memh"), "w") as handle:
        for op in operations:
            word = op["valid"]
            word = (word << 1) | op["mode"]
            word = (word << 32) | pack_complex(op["a"])
            word = (word << 32) | pack_complex(op["b"])
            word = (word << 32) | pack_complex(op["w"])
            word = (word << 1) | op["conj"]
            word = (word << 1) | op["clear"]
            word = (word << 2) | op["shift"]
            word = (word << 16) | op["tag"]
            handle.write("%030x\n" % word)
    expected = []
    acc = (0, 0)
    for op in operations:
        if not op["valid"]:
            continue
        if op["mode"] == 0:
            acc = fde_model.lane_mac(acc, op["a"], op["b"], bool(op["conj"]), bool(op["clear"]))
            acc = (signed(acc[0], ACC_BITS), signed(acc[1], ACC_BITS))
            expected.append((op["tag"], 0, acc, None))
        else:
            x0, x1 = fde_model.lane_butterfly(op["a"], op["b"], op["w"], op["shift"])
            expected.append((op["tag"], 1, acc, (x0, x1)))
    with open(os.path.join(directory, "expected.txt"), "w") as handle:
        for tag, mode, acc_value, butterfly in expected:
            fields = [tag, mode, acc_value[0], acc_value[1]]
            if butterfly:
                fields += [butterfly[0][0], butterfly[0][1], butterfly[1][0], butterfly[1][1]]
            handle.write(" ".join(str(v) for v in fields) + "\n")


def check(root, output):
    with open(os.path.join(root, "lane", "expected.txt")) as handle:
        expected = [[int(v) for v in line.split()] for line in handle]
    measured = []
    with open(os.path.join(output, "output.txt")) as handle:
        for line in handle:
            word = int(line, 16)
            x1 = word & 0xFFFFFFFF
            x0 = (word >> 32) & 0xFFFFFFFF
            acc_im = signed(word >> 64, 40)
            acc_re = signed(word >> 104, 40)
            tag = (word >> 144) & 0xFFFF
            measured.append((tag, acc_re, acc_im,
                             signed(x0, 16), signed(x0 >> 16, 16), signed(x1, 16), signed(x1 >> 16, 16)))
    failures = []
    with open(os.path.join(output, "summary.txt")) as handle:
        latency_errors = int(handle.read().split()[1])
    if latency_errors:
        failures.append("%d results not %d cycles after their operation" % (latency_errors, LATENCY))
    if len(measured) != len(expected):
        failures.append("%d results, expected %d" % (len(measured), len(expected)))
    for want, got in zip(expected, measured):
        tag, mode = want[0], want[1]
        good = got[0] == tag and got[1] == want[2] and got[2] == want[3]
        if mode == 1:
            good = good and list(got[3:]) == want[4:]
        if not good and len(failures) < 8:
            failures.append("tag %d mode %d: got %s, expected %s" % (tag, mode, got, want))
        if not good:
            failures.append("")
    failures = [f for f in failures if f] + (["%d results differ" % failures.count("")] if "" in failures else [])
    macs = sum(1 for e in expected if e[1] == 0)
    status = "FAIL" if failures else "PASS"
    print("%-24s %s  %d operations (%d MAC, %d butterfly)" % ("lane", status, len(expected), macs, len(expected) - macs))
    for failure in failures:
        print("    " + failure)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("--root", required=True)
    parser.add_argument("--output")
    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(arguments.root)
    else:
        sys.exit(0 if check(arguments.root, arguments.output) else 1)


if __name__ == "__main__":
    main()
