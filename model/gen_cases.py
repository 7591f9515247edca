import os
import sys

import channel
import fde_model

# one block spacing at the pins, in smp_clk cycles: 15,651 cycles of 20 ns are
# exactly 36,000 cycles of 8.695 ns
EXACT_SPACING = 15651
SPACING = 15700
# the short packet after a discarded one in backtoback: its tag and 24 words of 8 bytes,
# so that it ends within the 512 cycles of the zero fill that the discarded packet restarts
FILL_SHORT_BYTES = 1 + 24 * 8
START = 400


def configure(stream, users=None, noise_var=None, loop_gains=None, update_shift=None, cp_len=None,
              train_blocks=None):
    fields = [(0, users), (1, noise_var), (2, loop_gains), (3, update_shift), (4, cp_len), (5, train_blocks)]
    for field, value in fields:
        if value is not None:
            stream.config(field, value)
            stream.idle(4)


def new_stream():
    stream = channel.Stream()
    stream.idle(START)
    return stream


def case_workload():
    users = channel.Users(3, seed=11, snr_db=28, doppler=[1.2e-4, -0.8e-4, 0.5e-4])
    stream = new_stream()
    configure(stream, users=3, noise_var=users.noise_var(), update_shift=2, cp_len=255, train_blocks=4)
    end = None
    for b in range(3):
        samples = users.block(users.symbols(True), 255)
        end = stream.sample_packet(samples, end_cycle=None if end is None else end + EXACT_SPACING)[1]
    return stream, {"frames": [(0, 0), (1, 0), (2, 0)]}


def case_ucp():
    plan = [(1, 16), (2, 40), (3, 8), (2, 0)]
    stream = new_stream()
    configure(stream, noise_var=40, update_shift=2, train_blocks=4)
    end = None
    for index, (count, cp) in enumerate(plan):
        users = channel.Users(count, seed=20 + index, snr_db=30)
        # a user count of 0 is taken as 1
        configure(stream, users=0 if index == 0 else count, cp_len=cp)
        samples = users.block(users.symbols(True), cp)
        end = stream.sample_packet(samples, end_cycle=None if end is None else end + SPACING)[1]
    return stream, {"frames": [(0, 0), (1, 0), (2, 0), (3, 0)], "users": [1, 2, 3, 2]}


def case_cp_edges():
    users = channel.Users(2, seed=31, snr_db=30, taps=3)
    stream = new_stream()
    configure(stream, users=2, noise_var=users.noise_var(), update_shift=2, train_blocks=4)
    end = None
    for cp in (0, 255, 0):
        configure(stream, cp_len=cp)
        samples = users.block(users.symbols(True), cp)
        end = stream.sample_packet(samples, end_cycle=None if end is None else end + SPACING)[1]
    return stream, {"frames": [(0, 0), (1, 0), (2, 0)]}


def case_spacing():
    users = channel.Users(2, seed=41, snr_db=30, taps=1)
    stream = new_stream()
    configure(stream, users=2, noise_var=users.noise_var(), update_shift=2, train_blocks=4)
    end = None
    for b in range(4):
        samples = users.block(users.symbols(True), 0)
        end = stream.sample_packet(samples, end_cycle=None if end is None else end + EXACT_SPACING)[1]
    return stream, {"frames": [(0, 0), (1, 0), (2, 0), (3, 0)]}


# core_clk pauses that take whole core cycles out of a 36,000-cycle pin spacing.
# With 20 ns and 8.695 ns periods, a spacing of whole smp_clk cycles seen in core
# cycles is 36,000 or at most 35,998, so only a core_clk pause can show the
# threshold's own value. Block 0's last byte is sampled 4.991 ns before its
# T_last edge. An 8 ns pause makes 35,999 (any pause of 3.7 to 12.3 ns does)
# and leaves block 1's last byte 4.296 ns before its edge; a further 17 ns
# pause makes 35,998 (13.1 to 21.7 ns do).
THRESHOLD_PAUSE_NS = 8
BELOW_PAUSE_NS = 17


def case_spacing_edge():
    users = channel.Users(2, seed=43, snr_db=30, taps=1)
    stream = new_stream()
    configure(stream, users=2, noise_var=users.noise_var(), update_shift=2, train_blocks=4)
    end = stream.sample_packet(users.block(users.symbols(True), 0))[1]

    # last bytes 35,999 core cycles apart: processed
    stream.idle(1000)
    stream.pause(THRESHOLD_PAUSE_NS)
    end = stream.sample_packet(users.block(users.symbols(True), 0), end_cycle=end + EXACT_SPACING)[1]

    # 35,998 core cycles: discarded, no frame
    stream.idle(1000)
    stream.pause(BELOW_PAUSE_NS)
    end = stream.sample_packet(users.block(users.symbols(True), 0), end_cycle=end + EXACT_SPACING)[1]

    # legal after block 1, and marked for the discard
    stream.sample_packet(users.block(users.symbols(False), 0), end_cycle=end + SPACING)
    return stream, {"frames": [(0, 0), (1, 0), (3, 1)], "spacing": [(0, 1, 35999), (1, 2, 35998)]}


def case_framing():
    users = channel.Users(2, seed=51, snr_db=30, taps=1)
    stream = new_stream()
    configure(stream, users=2, noise_var=users.noise_var(), update_shift=2, train_blocks=1)
    end = stream.sample_packet(users.block(users.symbols(True), 0))[1]

    # short packet at legal spacing: marked
    short = users.block(users.symbols(False), 0)
    end = stream.sample_packet(short, keep=3000, end_cycle=end + SPACING)[1]

    # unknown tag and a configuration packet five bytes long
    stream.idle(200)
    stream.packet([0x77, 1, 2, 3, 4, 5])
    stream.idle(50)
    stream.config(1, 300, length=5)

    # overflow: core_clk stops for 2 us in the middle of the payload
    overflow = users.block(users.symbols(False), 0)
    data = [fde_model.SAMPLE_TAG] + list(overflow.astype("<i2").tobytes())
    # the pause takes 230 core cycles out of the spacing, so c comes 150 smp_clk cycles later
    gap = end + SPACING + 150 - (stream.cycle + len(data) - 1)
    stream.idle(gap)
    stream.bytes_until(data, 4000)
    stream.pause(2000)
    for value in data[4000:]:
        stream.byte(value)
    stream.idle(1)
    end = stream.cycle - 2

    # a configuration packet for field 6 marks the next block, which keeps valid data
    stream.idle(100)
    stream.config(6, 1)
    samples = users.block(users.symbols(False), 0)
    end = stream.sample_packet(samples, extra=5, end_cycle=end + SPACING)[1]

    # five bytes after that complete packet, before its idle cycle, are the only mark on the next block
    samples = users.block(users.symbols(False), 0)
    stream.sample_packet(samples, end_cycle=end + 5 + SPACING)
    return stream, {"frames": [(0, 0), (1, 1), (2, 1), (3, 1), (4, 1)], "zero": [1, 2]}


def case_backtoback():
    users = channel.Users(2, seed=61, snr_db=30, taps=1)
    stream = new_stream()
    configure(stream, users=2, noise_var=users.noise_var(), update_shift=2, train_blocks=2)

    # three packets with one idle cycle between them: the second ends 18,847 cycles after the first
    stream.sample_packet(users.block(users.symbols(True), 0))
    stream.sample_packet(users.block(users.symbols(True), 0))
    end = stream.sample_packet(users.block(users.symbols(True), 0))[1]
    end = stream.sample_packet(users.block(users.symbols(False), 0), keep=5001, end_cycle=end + SPACING)[1]

    # a full packet that ends too soon is discarded, and the framer zero-fills its bank
    # again; a short packet one idle cycle after it is accepted into that bank before
    # the fill ends, so its transform waits for the fill
    short = [fde_model.SAMPLE_TAG] + list(users.block(users.symbols(False), 0).astype("<i2").tobytes())
    stream.sample_packet(users.block(users.symbols(False), 0), end_cycle=end + SPACING - 1 - FILL_SHORT_BYTES)
    stream.packet(short[:FILL_SHORT_BYTES])
    return stream, {"frames": [(0, 0), (2, 1), (3, 1), (5, 1)], "zero": [3, 5]}


def case_reset():
    users = channel.Users(2, seed=71, snr_db=30, taps=1)
    stream = new_stream()
    settings = dict(users=2, noise_var=users.noise_var(), update_shift=2, train_blocks=4)
    configure(stream, **settings)
    end = stream.sample_packet(users.block(users.symbols(True), 0))[1]
    end = stream.sample_packet(users.block(users.symbols(True), 0), end_cycle=end + SPACING)[1]

    # block 2 is in processing while packet 3 arrives; the reset cuts both. the host
    # stops packet 3 one cycle after the reset ends, and a configuration packet comes
    # at the first byte that can be accepted, 3 smp_clk cycles after the reset
    stream.sample_packet(users.block(users.symbols(True), 0), end_cycle=end + SPACING)
    block = users.block(users.symbols(True), 0)
    data = [fde_model.SAMPLE_TAG] + list(block.astype("<i2").tobytes())
    stream.idle(2000)
    stream.bytes_until(data, 3000)
    reset_cycle = stream.cycle
    stream.reset(200)
    stream.bytes_until(data[3000:], 12)
    stream.idle(1)
    assert stream.cycle == reset_cycle + 200 // 20 + 3

    users.restart_training()
    configure(stream, **settings)
    stream.sample_packet(users.block(users.symbols(True), 0), end_cycle=stream.cycle + 9000)
    return stream, {"frames": [(0, 0), (1, 0), (4, 0)]}


def case_pivots():
    stream = new_stream()
    configure(stream, users=1, noise_var=0, update_shift=2, train_blocks=4)
    single = channel.Users(1, seed=81, snr_db=45, taps=2)
    end = stream.sample_packet(single.block(single.symbols(True), 0))[1]
    end = stream.sample_packet(single.block(single.symbols(True), 0), end_cycle=end + SPACING)[1]
    configure(stream, users=2, cp_len=4)
    pair = channel.Users(2, seed=82, snr_db=45, taps=3, fade_bin=(0, 37))
    end = stream.sample_packet(pair.block(pair.symbols(True), 4), end_cycle=end + SPACING)[1]
    stream.sample_packet(pair.block(pair.symbols(True), 4), end_cycle=end + SPACING)
    return stream, {"frames": [(0, 0), (1, 0), (2, 0), (3, 0)], "users": [1, 1, 2, 2]}


def case_doppler():
    users = channel.Users(3, seed=91, snr_db=30, taps=2, doppler=[2.0e-4, -1.5e-4, 1.0e-4])
    stream = new_stream()
    configure(stream, users=3, noise_var=users.noise_var(), update_shift=2, cp_len=8, train_blocks=4,
              loop_gains=(8 << 8) | 3)
    end = None
    for b in range(2):
        samples = users.block(users.symbols(True), 8)
        end = stream.sample_packet(samples, end_cycle=None if end is None else end + SPACING)[1]

    # while block 1 is in its FFT, every field that a block latches at its event
    # changes and a short packet is discarded. U is back to 3 before block 2,
    # so no clear follows.
    stream.idle(100)
    configure(stream, users=2, noise_var=3000, loop_gains=(9 << 8) | 4, update_shift=3, train_blocks=1)
    stream.sample_packet(users.block(users.symbols(True), 8), keep=17)
    configure(stream, users=3)
    for b in range(2):
        samples = users.block(users.symbols(False), 8)
        end = stream.sample_packet(samples, end_cycle=end + SPACING)[1]
    return stream, {"frames": [(0, 0), (1, 0), (3, 1), (4, 0)]}


def case_discard():
    users = channel.Users(2, seed=101, snr_db=30, taps=1)
    stream = new_stream()
    configure(stream, users=2, noise_var=users.noise_var(), update_shift=2, train_blocks=4)
    end = stream.sample_packet(users.block(users.symbols(True), 0))[1]
    late = stream.sample_packet(users.block(users.symbols(True), 0), end_cycle=end + 12000)[1]
    end = stream.sample_packet(users.block(users.symbols(True), 0), end_cycle=late + 8300)[1]

    # a configuration packet three bytes too long, whose last four bytes would
    # set U = 1, is dropped and is the only mark on the next block
    stream.idle(100)
    stream.packet([fde_model.CONFIG_TAG, 3, 2, 0, 0, 0, 1, 0])
    stream.sample_packet(users.block(users.symbols(True), 0), end_cycle=end + SPACING)
    return stream, {"frames": [(0, 0), (2, 1), (3, 1)], "users": [2, 2, 2]}


CASES = {
    "workload": case_workload,
    "ucp": case_ucp,
    "cp_edges": case_cp_edges,
    "spacing": case_spacing,
    "spacing_edge": case_spacing_edge,
    "framing": case_framing,
    "backtoback": case_backtoback,
    "reset": case_reset,
    "pivots": case_pivots,
    "doppler": case_doppler,
    "discard": case_discard,
}


def check(name, frames, intent, events):
    got = [(frame["packet"], frame["err"]) for frame in frames]
    assert got == intent["frames"], "%s: frames %s, intended %s" % (name, got, intent["frames"])
    if "users" in intent:
        assert [frame["users"] for frame in frames] == intent["users"], name
    for frame in frames:
        if frame["packet"] in intent.get("zero", []):
            assert not any(frame["words"]), "%s: frame %d is not zero" % (name, frame["packet"])
    # spacings in core cycles between the events of two sample packets
    event_of = {packet: event for packet, event, _ in events}
    for first, second, cycles in intent.get("spacing", []):
        assert first in event_of and second in event_of, "%s: packets %d and %d have no event" % (name, first, second)
        seen = event_of[second] - event_of[first]
        assert seen == cycles, "%s: packet %d comes %d cycles after packet %d, intended %d" % (
            name, second, seen, first, cycles)


def main(argv):
    folder = argv[1] if len(argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    names = argv[2:] if len(argv) > 2 else list(CASES)
    for name in names:
        stream, intent = CASES[name]()
        words = stream.end()
        events = []
        frames = fde_model.run_stream(words, events=events)
        check(name, frames, intent, events)
        channel.write_memh(os.path.join(folder, name + ".stim.memh"), words)
        channel.write_memh(os.path.join(folder, name + ".exp.memh"), fde_model.expected_words(frames))
        print("%-10s %8d smp cycles  frames %s" % (
            name, stream.cycle, " ".join("%d:%s" % (f["packet"], "E" if f["err"] else "ok") for f in frames)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
