Model
=====

The model in ``model/`` is the executable form of the numerics chapter and of
the block rules of the interface chapter. ``model/fde_model.py`` computes, from
a case's stimulus, the frames that ``fde_chip`` must send, bit for bit. The
other scripts build on it. All of them use Python 3 and numpy, and all use
fixed seeds, so every run gives the same files.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``fde_model.py``
     - Bit-exact receiver (transforms, solver, slicer, update), framer and
       spacing rule, stream timing
   * - ``reference.py``
     - The same receiver in floating point, and the quality run
   * - ``channel.py``
     - Channel simulator and stream writer
   * - ``gen_cases.py``
     - Writes the bench cases in ``tests/cases``
   * - ``unit_vectors.py``
     - Writes unit-level vectors to ``build/model/vectors``
   * - ``schedule.py``
     - Cycle count per phase at two and three lanes
   * - ``check_model.py``
     - The model's own checks

.. list-table:: Commands, from the repository root
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/gen_cases.py``
     - Regenerates every case in ``tests/cases``
   * - ``python3 model/fde_model.py tests/cases/NAME.stim.memh``
     - Prints each block's fate and each frame
   * - ``python3 model/unit_vectors.py``
     - Writes the unit vectors
   * - ``python3 model/reference.py``
     - Prints the quality table
   * - ``python3 model/schedule.py``
     - Prints the schedule table, exit status 1 if over the hard limit
   * - ``python3 model/check_model.py``
     - Runs the checks below, exit status 1 on any failure

Functions for unit benches
--------------------------

Complex values are ``(I, Q)`` pairs of Python integers, or pairs of numpy
integer arrays where noted.

.. list-table::
   :header-rows: 1

   * - Function
     - Arguments and result
   * - ``sine_table()``
     - The 512 ``(c, s)`` entries of the sine table
   * - ``lane_mac(acc, a, b, conj_a, clear)``
     - New 40-bit accumulator pair
   * - ``lane_butterfly(a, b, w, shift)``
     - ``(x0, x1)``; also takes arrays
   * - ``fft_pass(data_i, data_q, pass_index, inverse, shift)``
     - One memory pass in place on ``(elements, 512)`` arrays; returns the
       output peak
   * - ``transform(data_i, data_q, inverse)``
     - ``(out_i, out_q, exponent, peak, shifts)``
   * - ``solve_bin(h, y, noise_var, exp_rx, trace)``
     - ``h[u][m]`` (Q3.12), ``y[m]``; returns the U output values. A dict
       given as ``trace`` receives R, z, the pivots and the solver numbers of
       x
   * - ``norm``, ``msub``, ``mul``, ``recip``
     - Solver number operations; a solver number is ``(mI, mQ, e)``
   * - ``slicer_step(sample, state, peak_time, kp, ki, symbol)``
     - ``(bits, write_back, eps, phase_index)`` for one symbol;
       ``loop_update(state, eps, kp, ki)`` gives the next loop state
   * - ``slice_user(t_i, t_q, start, peak_time, kp, ki, freeze, training)``
     - The pass of one user: ``(bits, wb_i, wb_q, end_state)``
   * - ``training_block(state)``
     - 512 training symbols and the next LFSR state
   * - ``update_bin(h, y, d, exp_rx, exp_dec, update_shift)``
     - New ``h[u][m]`` of one bin; ``update_bins`` does a block

Unit vectors
------------

``unit_vectors.py`` writes these files, one 32-bit hex word a line. A complex
word is ``{Q[15:0], I[15:0]}``, as in memory.

.. list-table::
   :header-rows: 1

   * - File
     - Record
   * - ``sine_table.memh``
     - 512 words ``{s(k), c(k)}``
   * - ``recip_seed.memh``
     - 64 seeds
   * - ``lane_ops.memh``
     - 12 words: ``{butterfly, conj_a, clear, shift[1:0]}``, a, b, w,
       accumulator I as two words (bits 39:32, 31:0), accumulator Q likewise,
       x0, x1. The accumulator runs on from record to record. In butterfly
       records x0 and x1 hold the result and the accumulator is unchanged; in
       MAC records x0 and x1 are zero.
   * - ``transforms.memh``
     - ``{inverse, elements[3:0]}``, the five pass shifts, the input of every
       element (512 words each), the output likewise, ``{exponent, peak}``
   * - ``solver_bins.memh``
     - 20 words: ``{users[7:0], exp_rx[7:0], noise_var[15:0]}``, H of users
       0 to 2 and hydrophones 0 to 3, Y of hydrophones 0 to 3, x of users 0
       to 2. Unused users are zero.
   * - ``slicer_passes.memh``
     - ``{freeze, training, kp, ki, peak_time}``, start theta, start nu, then
       for each of 512 symbols four words (sample, training symbol bits,
       decision bits, write-back), then end theta and end nu
   * - ``update_bins.memh``
     - 32 words: ``{users, exp_rx, exp_dec, update_shift}`` (a byte each),
       H (12), Y (4), D (3), new H (12)

The solver bins include users with zero channels, two identical users and
noise variance 0, so the pivot saturation is exercised.

Block-level model
-----------------

``run_stream`` reads the stimulus ops of the case format and returns the
frames: the sample packet's index, U, the error mark and the words. It
follows the bench's timeline: an op starts at a falling edge of ``smp_clk``
and a byte is sampled at the next rising edge. The stream's first byte is
sampled at 310,000 ps, 70 ns after reset ends, and ``core_clk``'s first
rising edge is at 1,001 ps. Ops 0x03 (reset), 0x04 (clock stop)
and 0x05 (BIST) take no stream time: the bytes go on while ``rst_n`` is low or
``core_clk`` is stopped. A clock stop lengthens the low phase that follows it.

T_last is the first ``core_clk`` rising edge after a byte's sampling edge, and
the acceptance is T_last + 3. The spacing rule compares acceptances of block
events. The model's frames carry their release time, T_last + 40,000.

The FIFO loss model is simple: the FIFO holds 8 entries, end-of-packet
entries included, and a byte that arrives while it is full, as when
``core_clk`` stops, is lost. The exact count does not change any
frame, since a sample packet with a loss gets an all-zero frame, and the cases
keep the spacing around a clock stop within a packet far from the threshold.
The clock stops of ``spacing_edge`` fall in idle cycles, where the FIFO is
empty. A reset drops
every byte sampled from its start to 3 ``smp_clk`` cycles after its end, every
further byte up to the next idle cycle, every packet in flight, and every
frame whose release comes after the reset's start.

Rules where the contract leaves a choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A processed block takes the pending mark of a dropped or discarded packet,
  marked or not, and clears it.
- A sample packet longer than ``16 x (CP + 512)`` bytes is a good block with
  its event at the last byte of the full length. The extra bytes mark the next
  processed block.
- A configuration packet with a field number above 5 is dropped and marks the
  next processed block, like one of the wrong length.
- A channel clear happens when a processed block's U differs from that of
  the processed block before it, marked blocks included. The first block
  after a reset needs no further clear.
- A marked block is not a training block and does not advance the training
  sequences.

Cases
-----

Every case has at most four processed blocks. Blocks are 15,700 ``smp_clk``
cycles apart (36,112 core cycles) unless the table says otherwise. 15,651
``smp_clk`` cycles are exactly 36,000 core cycles, and 15,650 are
35,997.7. A spacing of whole ``smp_clk`` cycles therefore comes to the core
as 36,000 cycles or more, or as 35,998 or less, and only a stop of ``core_clk``
gives 35,999, the discard threshold. The first frame after a channel clear
is all zero, because the channel estimates are zero.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Frames (packet: mark)
   * - ``workload``
     - U = 3, CP 255, three training blocks exactly 36,000 cycles apart,
       residual Doppler; each next packet arrives during the MMSE phase
     - 0, 1, 2: no mark
   * - ``ucp``
     - U and CP (1/16, 2/40, 3/8, 2/0) change before every block, so each
       block starts with a clear and every frame is all zero; the first
       block is configured with U = 0, which is taken as 1
     - 0 to 3: no mark
   * - ``cp_edges``
     - U = 2, CP 0, 255, 0
     - 0, 1, 2: no mark
   * - ``spacing``
     - U = 2, four blocks whose last bytes are exactly 36,000 cycles apart;
       the bench moves their phase
     - 0 to 3: no mark
   * - ``spacing_edge``
     - U = 2, four blocks; the last bytes of packets 1 and 2 are exactly
       15,651 ``smp_clk`` cycles after the one before, and ``core_clk``
       stops for 8 ns and 17 ns between them, so that packet 1 comes
       35,999 core cycles after packet 0 and packet 2 35,998 after packet 1;
       packet 3 is 15,700 ``smp_clk`` cycles after packet 2
     - 0, 1: no mark; 2: discarded; 3: mark, valid data
   * - ``framing``
     - good block; short packet (3,000 bytes); unknown tag; configuration
       packet of 5 bytes; block with ``core_clk`` stopped for 2 us mid-payload;
       configuration packet for field 6; good block followed by 5 bytes
       before its idle cycle; good block
     - 0: no mark; 1, 2: zero frame with mark; 3, 4: mark, valid data
   * - ``backtoback``
     - three packets at CP 0 with one idle cycle between them (the second is
       discarded), then a packet truncated to 5,001 bytes; then a complete
       packet that ends 35,667 cycles after that one's event (discarded),
       and one idle cycle after it a packet truncated to 193 bytes (24 words)
     - 0: no mark; 2: mark, valid data; 3, 5: zero frame with mark
   * - ``reset``
     - blocks 0 and 1; block 2 in processing while packet 3 arrives;
       ``rst_n`` low 200 ns after 3,000 bytes of packet 3, whose bytes go on
       to one cycle after the reset; the configuration again, its first byte
       on the first cycle that can be accepted (3 ``smp_clk`` cycles after
       the reset); block 4
     - 0, 1, 4: no mark
   * - ``pivots``
     - noise variance 0, U = 1 for two blocks, then U = 2 with user 0 faded on
       every hydrophone at bin 37
     - 0 to 3: no mark
   * - ``doppler``
     - U = 3, CP 8, residual Doppler of 2.0e-4, -1.5e-4 and 1.0e-4 turns per
       symbol, KP 3, KI 8; while block 1 is in its FFT every field latched at
       an event changes and a short packet is discarded, and U returns to 3
       before block 3
     - 0, 1, 4: no mark; 3: mark, valid data
   * - ``discard``
     - good block A, block B 27,602 cycles later (discarded), block C; then
       a configuration packet three bytes too long, which is the only mark
       on block D
     - 0: no mark; 2, 3: mark, valid data

Quality
-------

``reference.py`` runs each channel case through the bit-exact model and the
floating-point reference: 30 blocks of which the first 12 are training,
CP 16, four taps, update shift 2, reset loop gains. The figures are over the
last 10 blocks (5,120 symbols a user). SER is the symbol error rate against the
transmitted symbols. MSE is the mean squared error of the derotated samples
against the transmitted symbols, relative to the symbol power. The last column
is the MSE between the two receivers.

.. list-table:: Quality run (``python3 model/reference.py``)
   :header-rows: 1

   * - Case (SNR per hydrophone)
     - SER fixed
     - SER float
     - Decisions that differ
     - MSE fixed
     - MSE float
     - Fixed against float
   * - U = 1, 6 dB
     - 7.8e-4
     - 7.8e-4
     - 0
     - -10.8 dB
     - -10.8 dB
     - -48.3 dB
   * - U = 1, 20 dB
     - 0
     - 0
     - 0
     - -30.0 dB
     - -30.1 dB
     - -47.4 dB
   * - U = 2, 10 dB
     - 0
     - 0
     - 0
     - -15.1 dB
     - -15.1 dB
     - -46.8 dB
   * - U = 2, 25 dB
     - 0
     - 0
     - 0
     - -29.9 dB
     - -30.0 dB
     - -45.8 dB
   * - U = 3, 14 dB
     - 0
     - 0
     - 0
     - -15.7 dB
     - -15.8 dB
     - -44.5 dB
   * - U = 3, 25 dB
     - 0
     - 0
     - 0
     - -23.8 dB
     - -23.8 dB
     - -41.5 dB
   * - U = 3, 30 dB
     - 0
     - 0
     - 0
     - -26.0 dB
     - -26.1 dB
     - -38.4 dB
   * - U = 3, 25 dB, Doppler
     - 0
     - 0
     - 0
     - -21.4 dB
     - -21.4 dB
     - -38.3 dB
   * - U = 2, 45 dB, bin 37 faded, noise variance 0
     - 0
     - 0
     - 0
     - -27.6 dB
     - -27.9 dB
     - -33.3 dB

The fixed-point receiver stays within 0.3 dB of the floating-point one in
every case. At high SNR both are limited by the misadjustment of the LMS
update, not by the arithmetic. The per-bin LMS converges slowly: at update
shift 2 the estimate settles after 21 to 28 training blocks, while at three
users the decisions carry no error from the 11th or 12th training block on
(Training convergence below), so the short bench cases never reach a
converged estimate at U = 3. Update shift 1 or 0 makes it unstable, because
the step of a bin grows with that bin's decision power.

Training convergence
--------------------

``check_model.py`` runs the bit-exact receiver on the channel simulator's
cases with the quality run's settings: CP 16, four taps, update shift 2, the
reset loop gains and the noise variance of the case. Each case trains for 40
blocks. The estimate error is the energy of the estimate's difference from
the true channel response, over users, hydrophones and bins, against the
energy of that response, in dB. Its final value is the mean over training
blocks 36 to 40. The estimate has settled after the first training block
from which its error stays within 1 dB of the final value. A second run
trains for the settle count, then decides 10 data blocks (5,120 symbols a
user each), which must carry no decision error. "Clean from" is the first
block from which the first run's own decisions carry no error.

.. list-table:: Training convergence at update shift 2 (``python3 model/check_model.py``)
   :header-rows: 1

   * - Case (SNR per hydrophone, seed)
     - Final error
     - Settled after
     - Clean from
     - Decision errors in 10 data blocks
   * - U = 1, 25 dB, 310
     - -34.5 dB
     - 21 blocks
     - block 7
     - 0
   * - U = 1, 30 dB, 311
     - -38.6 dB
     - 22 blocks
     - block 7
     - 0
   * - U = 2, 25 dB, 303
     - -33.3 dB
     - 25 blocks
     - block 9
     - 0
   * - U = 2, 30 dB, 312
     - -30.6 dB
     - 23 blocks
     - block 9
     - 0
   * - U = 3, 25 dB, 305
     - -28.6 dB
     - 28 blocks
     - block 12
     - 0
   * - U = 3, 30 dB, 306
     - -26.4 dB
     - 27 blocks
     - block 11
     - 0

The seeds 303, 305 and 306 are those of the quality run's cases. The
decisions become free of errors long before the estimate settles. The host's
rule for
``train_blocks`` in the specification (Training) follows from the settle
counts. The check's bad input is the reset value of ``train_blocks``, 4, at
U = 3: the 10 data blocks after it carry 10,760 decision errors at 25 dB and
11,103 at 30 dB, and the check requires that they carry some.

Schedule
--------

``schedule.py`` counts the cycles of one block at U = 3 from the structure of
the architecture chapter. A transform pass is 1,024 memory cycles and a
16-cycle drain. A bin of the MMSE phase takes the larger of the lane cycles
(36 products) and the solver multiplier's 16 products; the pivot chain of the
last bin adds its latency once. The update takes 24 products a bin.

.. list-table:: Cycles of one block at U = 3 (``python3 model/schedule.py``)
   :header-rows: 1

   * - Phase
     - 2 lanes
     - 3 lanes
   * - ``PH_CLEAR`` (after reset or a change of U)
     - 512
     - 512
   * - ``PH_FFT_RX``
     - 5,200
     - 5,200
   * - ``PH_MMSE``
     - 9,290
     - 8,266
   * - ``PH_IFFT``
     - 5,200
     - 5,200
   * - ``PH_SLICE``
     - 1,547
     - 1,547
   * - ``PH_FFT_DEC``
     - 5,200
     - 5,200
   * - ``PH_UPDATE``
     - 6,159
     - 4,111
   * - Phase switching
     - 24
     - 24
   * - Total with a clear
     - 33,132
     - 30,060
   * - Margin to 35,990
     - 2,858
     - 5,930
   * - Measured MMSE phase, RTL (``tests/schedule/run.sh``)
     - 9,275
     - 9,275
   * - Measured block with a clear, RTL (``tests/schedule/run.sh``)
     - 33,134
     - 31,077

At two lanes the block takes 33,132 cycles against 33,300 planned and the
34,500 at which the plan moves to radix-2 cubed. At three lanes the count
binds the MMSE phase to the solver's multiplier (16 cycles a bin), and the
transforms use two lanes, so the block takes 30,060 cycles rather than the
24,000 of the requirements.

The design does not reach the three-lane column. Its solver runs 18 cycles a
bin at every lane count and feeds two lanes, so a third lane shortens only the
channel update. Measured at the status pins of the RTL (``tests/schedule/run.sh``,
zero delay), the MMSE phase takes 9,275 cycles at two and at three lanes, and
a block with a clear 33,134 cycles at two lanes and 31,077 at three. Both
miss the model's 8,266 and 30,060 cycles at three lanes, and the
requirements' about 24,000. A block without a clear takes 32,622 cycles at
two lanes and 30,565 at three. The delivered design has two lanes.

Checks
------

``check_model.py`` checks the transforms against numpy's FFT (at least 55 dB),
that tones and full-scale patterns never saturate a butterfly, the
reciprocal's mantissa (at most 4 LSB from ``2^29 / m``), the solver against
a floating-point solve (median relative error 2e-4), the LFSR's period and
seed spacing, fixed against floating point on two channel runs, the
training convergence above, that ``tests/cases`` matches the generator, and
the schedule against the hard limit. Each check was seen to fail on a broken
input: a shift threshold one bit too low (180 saturated outputs), a wrong
reciprocal seed (9.9 LSB), one edited word of an expected file, and 4 in
place of the settle count as the training of the six convergence runs (20
to 11,103 decision errors in the 10 data blocks, all six cases failed).

The Doppler check runs the block-level ``Receiver`` for 16 blocks at U = 1,
with H = 1 on every hydrophone and bin, CP 0, update shift 3, the reset loop
gains and no noise. The samples have amplitude 4,096 per component, and the
carrier turns half a turn a block, evenly over the 512 symbols. The estimate
starts at 4,096 in every bin and the loop at zero. The check requires that
the mean magnitude of the estimate over bins and hydrophones stays above 0.8
of its start, and that the last block has no decision errors. Its bad input
is the same run with every decision written back with the phasor ``tab(0)``,
which must break the bound. Without the loop's phasor the update pulls the
estimate towards zero: 0.78 of its start after 2 blocks, while the decisions
are still correct, and 0.28 after 16 blocks, once the loop has lost lock.

.. list-table:: Doppler run (``python3 model/check_model.py``)
   :header-rows: 1

   * - Write-back
     - Estimate magnitude over 16 blocks, of its start
     - Decision errors in block 16
   * - Decision times the loop's phasor
     - 1.000 at its lowest
     - 0 of 512
   * - Decision alone (bad input)
     - 0.282 after block 16
     - 381 of 512
