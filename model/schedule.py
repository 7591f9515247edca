import sys

MEM_LATENCY = 3
LANE_LATENCY = 4
BINS = 512
PLANNED = 33300
HARD_LIMIT = 35990
RADIX_CUBED_TRIGGER = 34500

# transform: a pass reads and writes every word of each memory of the pair once,
# then drains a memory read, two lane trips and the writes (16 cycles in fde_xform)
PASSES = 5
PASS_WORDS = 1024
PASS_DRAIN = 16

# solver: per bin, lane products and the solver's own multiplier
LANE_PRODUCTS_MMSE = 36
SOLVER_PRODUCTS = 16

# the pivot chain of one bin at U = 3: recip 6, product 4, msub 6 cycles
RECIP_CYCLES = 6
PRODUCT_CYCLES = 4
MSUB_CYCLES = 6
PIVOT_CHAIN = (RECIP_CYCLES + PRODUCT_CYCLES + MSUB_CYCLES + RECIP_CYCLES + PRODUCT_CYCLES + 2 * MSUB_CYCLES
               + RECIP_CYCLES)
SUBSTITUTION_CHAIN = PRODUCT_CYCLES + MSUB_CYCLES + 2 * MSUB_CYCLES
MMSE_DRAIN = MEM_LATENCY + LANE_LATENCY + PIVOT_CHAIN + SUBSTITUTION_CHAIN + 1

# slicing pass: three slots per time index, then the loop pipeline drains
SLOTS = 3 * BINS
SLICE_DRAIN = MEM_LATENCY + 8

# channel update: two lane trips per bin, pipelined over bins
LANE_PRODUCTS_UPDATE = 24
UPDATE_DRAIN = MEM_LATENCY + 2 * LANE_LATENCY + 4

# start and done handshakes between phases
PHASES = 6
SWITCH_CYCLES = 4
CLEAR_CYCLES = 512


def ceil_div(a, b):
    return -(-a // b)


def phases(lanes):
    transform = PASSES * (PASS_WORDS + PASS_DRAIN)
    bin_interval = max(ceil_div(LANE_PRODUCTS_MMSE, lanes), SOLVER_PRODUCTS)
    mmse = BINS * bin_interval + MMSE_DRAIN
    update = BINS * ceil_div(LANE_PRODUCTS_UPDATE, lanes) + UPDATE_DRAIN
    return [
        ("PH_CLEAR (after reset or a change of U)", CLEAR_CYCLES),
        ("PH_FFT_RX", transform),
        ("PH_MMSE", mmse),
        ("PH_IFFT", transform),
        ("PH_SLICE", SLOTS + SLICE_DRAIN),
        ("PH_FFT_DEC", transform),
        ("PH_UPDATE", update),
        ("phase switching", PHASES * SWITCH_CYCLES),
    ]


def main(argv):
    rows = {lanes: phases(lanes) for lanes in (2, 3)}
    print("%-40s %9s %9s" % ("phase (U = 3)", "2 lanes", "3 lanes"))
    for index, (name, _) in enumerate(rows[2]):
        print("%-40s %9d %9d" % (name, rows[2][index][1], rows[3][index][1]))
    totals = {lanes: sum(cycles for _, cycles in rows[lanes]) for lanes in rows}
    print("%-40s %9d %9d" % ("total with clear", totals[2], totals[3]))
    print("%-40s %9d %9d" % ("total without clear", totals[2] - CLEAR_CYCLES, totals[3] - CLEAR_CYCLES))
    print("%-40s %9d %9d" % ("margin to the hard limit 35,990", HARD_LIMIT - totals[2], HARD_LIMIT - totals[3]))
    print("plan: %d cycles planned at 2 lanes; radix-2 cubed needed above %d" % (PLANNED, RADIX_CUBED_TRIGGER))
    failed = totals[2] > HARD_LIMIT or totals[3] > HARD_LIMIT
    print("FAIL: over the hard limit" if failed else "pass: both lane counts inside the hard limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
