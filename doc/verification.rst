Verification
============

The self-checking testbench ``fde_tb`` (``tb/fde_tb.sv``) drives ``fde_chip``
at its 37 signal pins and checks what the pins show against the interface
chapter. It is written from the specification and not from the RTL. The
expected frames come from the bit-exact model, which writes each run's case
pair into ``tests/cases``. The bench has no parameter override, no
hierarchical reference into the design, no DPI and no file writes, so the same
bench runs on the RTL and on both netlists.

The bench is built with Verilator (``--binary --timing``) and runs once for
each entry of the bench list in ``design.json``, from the repository root, with
``+period_ns`` added last. A run passes when its last line is ``BENCH PASS``.
Every failed check prints a line that starts with ``BENCH FAIL``, and the run
then ends within 500 ns with a summary line.

Clocks, reset and timeline
--------------------------

``core_clk`` has the period given by ``+period_ns`` (8.695 ns), high for
4.347 ns and low for 4.348 ns, with its first rising edge at 1.001 ns.
``smp_clk`` has a period of 20 ns, with its first rising edge at 10 ns plus the
phase given by ``+smp_phase_ps``.

``rst_n`` falls at 0.5 ns and rises at the first falling edge of ``smp_clk``
at or after 240 ns. The stream starts 3 ``smp_clk`` cycles later, so its first
byte is sampled 70 ns after reset ends. Every op of the stream starts at a
falling edge of ``smp_clk``, and the byte that it drives is sampled at the
next rising edge.

Every time that the sample side sets is a multiple of 5 ps, and every
``core_clk`` edge lies 1 ps off that grid. Edges of the two clocks therefore
never coincide, and T_last is always defined. The bench also fails a run in
which they coincide.

The latency is counted in ``core_clk`` rising edges, not in time, so it stays
exact across a paused core clock.

Stimulus ops
------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 50

   * - Op
     - Argument
     - As the bench applies it
   * - ``0x01``
     - byte in [7:0]
     - One ``smp_clk`` cycle with ``smp_valid`` high and the byte on
       ``smp_data``. A byte after an idle cycle starts a packet.
   * - ``0x02``
     - cycles in [23:0]
     - That many ``smp_clk`` cycles with ``smp_valid`` and ``smp_data`` low.
       A count of 0 does nothing.
   * - ``0x03``
     - ns in [23:0]
     - ``rst_n`` low for that time from this falling edge. The stream goes on
       meanwhile. A length under 200 ns fails the run.
   * - ``0x04``
     - ns in [23:0]
     - ``core_clk`` stops low for that time after the first whole low phase
       that starts after this point. The stream goes on meanwhile.
   * - ``0x05``
     - level in [0]
     - ``bist_mode`` takes the level at this falling edge.
   * - ``0x00``
     - --
     - End of stream. The bench waits for every expected frame, then for
       2,000 core cycles more, and at least until 40,100 cycles after the last
       sample packet's T_last, so that a frame of a discarded last block
       would be seen.

Ops ``0x03``, ``0x04`` and ``0x05`` take no ``smp_clk`` cycle. A sample packet
is a packet whose first byte is ``0xA5``. Sample packets are counted from 0 in
stream order, and that index names the packet in the expected file.

A frame that a reset cuts is not in the expected file, and the bench ignores
its words. A case must not depend on the phase between the clocks. Its
spacings either are exact multiples of the core period (15,651 ``smp_clk``
cycles are exactly 36,000 core cycles) or keep several cycles from the
35,999-cycle threshold.

Plusargs
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 48

   * - Plusarg
     - Default
     - Effect
   * - ``+test=NAME``
     - --
     - The run and its case pair ``NAME.stim.memh`` and ``NAME.exp.memh``.
       ``bist`` and ``scan`` make their own streams and need no case pair.
   * - ``+period_ns=P``
     - 8.695
     - ``core_clk`` period. The sign-off tool adds it last.
   * - ``+smp_phase_ps=N``
     - 0
     - Phase of ``smp_clk`` against ``core_clk``, rounded to 5 ps.
   * - ``+phase_sweep=0|1``
     - 1 in ``spacing``, else 0
     - Moves each sample packet after the first to a new place within its
       core cycle.
   * - ``+cases=DIR``
     - ``tests/cases``
     - Folder of the case pairs.
   * - ``+watchdog_ns=N``
     - stream time plus 50,000 core cycles
     - Time after which a run that has not ended fails.

The phase sweep stretches or shortens the low phase of idle ``smp_clk``
cycles by at most 100 ps each (0.5%), between one sample packet's last byte
and the next one's first byte. It places the next packet's last byte 0.3 to
8.3 ns before its T_last edge, in a fixed order of seven positions, and keeps
that edge where it would be without the sweep. The case's spacing in core
cycles is therefore unchanged, and the bench fails the run if a packet's T_last
moves. The sweep needs 200 idle cycles between sample packets.

Checks
------

Each check runs in every run. The outputs are sampled at every falling edge of
``core_clk``, so each change is tied to the rising edge before it.

.. list-table::
   :header-rows: 1
   :widths: 22 58

   * - Check
     - Rule
   * - Frame words
     - Each word of each frame equals the expected word, in order, U x 128
       words.
   * - Frame start
     - ``sym_start`` is high on the first word and low on every other word.
   * - No gaps
     - ``sym_valid`` is high on every word, and each word follows the one
       before by exactly 4 core cycles.
   * - Error mark
     - ``sym_err`` equals the expected level on every word of the frame.
   * - Between frames
     - ``sym_start``, ``sym_err`` and ``sym_data`` are low.
   * - Latency
     - T_first - T_last = 40,000 for every frame. T_last is the first
       ``core_clk`` rising edge after the ``smp_clk`` edge that sampled the
       packet's last byte. T_first is the edge after which ``sym_valid``
       rises.
   * - Output phase (B2)
     - ``sym_valid``, ``sym_start``, ``sym_err`` and ``sym_data`` change only
       at a ``core_clk`` edge at which ``sym_clk`` falls.
   * - ``sym_clk`` phases
     - High for exactly 2 core cycles, low for 2 to 5. A low phase longer
       than 2 must be followed by a frame within ``FRAME_LEAD`` + 2 cycles.
   * - ``sym_clk`` start
     - ``sym_clk`` rises within 4 core cycles after ``rst_n`` rises.
   * - Reset values
     - While ``rst_n`` is low, every output is low.
   * - Unknown outputs
     - No output is unknown after the power-on reset has acted. Verilator is
       two-state, so this check bites only in a four-state simulator (Icarus).
   * - Unexpected frame
     - No frame comes where the expected file has none. A frame launched one
       latency after a sample packet that has no expected frame is reported
       as such.
   * - Missing frame
     - Every expected frame starts by T_last + 40,001.
   * - Block status
     - With ``bist_mode`` low, each rise of ``bist_done`` comes 4 to 12 core
       cycles after the T_last of one of the last two sample packets, and
       every frame's packet had such a rise. ``bist_fail`` is high only while
       ``bist_done`` is high.
   * - Memory BIST
     - After ``bist_mode`` rises, ``bist_done`` rises within 5,304 core
       cycles and stays high. ``bist_fail`` stays low. ``sym_valid``,
       ``sym_start``, ``sym_err`` and ``sym_data`` stay low until the next
       reset.
   * - Reset access
     - The ``reset`` run must hold a 200 ns reset that is followed by a packet
       whose first byte is driven exactly 3 ``smp_clk`` cycles after reset
       ends.
   * - Case files
     - Both files exist, every stimulus word is an op, the stream ends with
       ``0x00``, every header is well formed and names an existing sample
       packet in increasing order, and the expected file ends with
       ``0xFF000000``.
   * - Watchdog
     - A run that has not ended by its watchdog time fails.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 24 20 40

   * - Figure
     - Runs
     - Meaning
   * - ``latency_cycles``
     - every run with a frame
     - Worst T_first - T_last of the run. Any other value than 40,000 also
       fails the run.
   * - ``block_cycles``
     - every run with a block
     - Longest high time of ``bist_done`` in core cycles with ``bist_mode``
       low, which is the processing time of the slowest block.
   * - ``mmse_start_ns``, ``mmse_end_ns``
     - ``workload``
     - Rise and following fall of ``bist_fail`` for the MMSE phase that
       overlaps the arrival of the next sample packet the most. The run fails
       if no MMSE phase overlaps one.
   * - ``bist_cycles``
     - ``bist``
     - Core cycles from ``bist_mode`` rising to ``bist_done`` rising.

The sign-off tool forms ``bench_max_latency_cycles``,
``bench_min_latency_cycles`` and ``bench_max_block_cycles`` over the runs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 24

   * - Run
     - Stimulus and what it shows
     - Findings and contract items
   * - ``workload``
     - U = 3, CP = 255, three blocks exactly 36,000 cycles apart, residual
       Doppler on all users. Sustained throughput, the power window and the
       ``wk1`` arbitration under load.
     - O1, O4, O5, B4
   * - ``ucp``
     - U and CP change before every block (1 and 16, 2 and 40, 3 and 8,
       2 and 0). Each field switches at its own point, and every U change
       clears the channel estimates.
     - L4
   * - ``cp_edges``
     - CP of 0, 255 and 0 with U = 2 on a three-tap channel.
     - L4
   * - ``spacing``
     - Four blocks exactly 36,000 cycles apart, each at another
       ``smp_clk`` phase. Every block is processed without ``sym_err``.
     - O3, O4, contract item 3
   * - ``framing``
     - A short packet at legal spacing, an unknown tag, a configuration packet
       of five bytes, and a FIFO overflow forced by a 2 us pause of
       ``core_clk``. The marked blocks give all-zero frames with ``sym_err``,
       and the good block after them matches the model.
     - L1, L3, contract item 2
   * - ``backtoback``
     - Three packets one idle cycle apart, then a short packet. The second
       block is discarded with no frame, the third carries ``sym_err`` with
       valid data, the last is marked.
     - L2, contract item 4
   * - ``reset``
     - A 200 ns reset in the middle of a packet while the block before it is
       processed. Both are lost. A configuration packet that sets U = 2 comes
       3 ``smp_clk`` cycles after reset ends, the first byte that can be
       accepted, and the block after it matches the model.
     - L1, reset rules of the interface chapter
   * - ``pivots``
     - Noise variance 0 with U = 1, then U = 2 with one user faded in bin 37.
     - L5
   * - ``doppler``
     - U = 3 with residual Doppler of 2.0e-4, -1.5e-4 and 1.0e-4 and raised
       loop gains. The slicing pass and its phase loops match the model bit
       for bit.
     - O2, contract item 1
   * - ``discard``
     - A block 12,000 ``smp_clk`` cycles after the first is discarded. The
       next one is processed with ``sym_err`` and valid data.
     - L2, contract item 4
   * - ``bist``
     - Made by the bench: ``bist_mode`` high after reset, and a sample packet
       sent during BIST, which must give no frame.
     - memory BIST rules of the interface chapter
   * - ``scan``
     - Made by the bench: ``scan_mode`` high and ``scan_en`` low from time 0,
       the power-on reset and one 200 ns reset. With the synchronizers
       bypassed, every output must be low while ``rst_n`` is low, and
       ``sym_clk`` must start within 4 cycles after each reset.
     - reset bypass of the interface chapter, Scan

The latency, output-phase and ``sym_clk`` checks of every run cover O4 and
B2. B1, B3 and B5 are budgets of the schedule, the synthesis and the layout,
and the bench covers them only through ``block_cycles``.

Results on the RTL
------------------

Sign-off tool, bench check, on the RTL with ``LANES`` = 2. Times are the
processor time of each run as Verilator reports it. The ``scan`` run is not
yet in the bench list of ``design.json``, and its row comes from the same
check with that entry added.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 16 12

   * - Run
     - Frames
     - ``block_cycles``
     - Core cycles
     - Time (s)
   * - ``workload``
     - 3
     - 32,621
     - 144,824
     - 1.05
   * - ``ucp``
     - 4
     - 33,133
     - 171,855
     - 1.23
   * - ``cp_edges``
     - 3
     - 32,621
     - 135,153
     - 0.97
   * - ``spacing``
     - 4
     - 32,621
     - 170,907
     - 1.32
   * - ``framing``
     - 4
     - 32,621
     - 171,360
     - 1.22
   * - ``backtoback``
     - 3
     - 32,621
     - 136,715
     - 0.98
   * - ``reset``
     - 3
     - 32,621
     - 167,452
     - 1.29
   * - ``pivots``
     - 4
     - 33,133
     - 171,245
     - 1.24
   * - ``doppler``
     - 4
     - 32,621
     - 172,093
     - 1.26
   * - ``discard``
     - 2
     - 32,621
     - 109,600
     - 0.79
   * - ``bist``
     - 0
     - --
     - 59,017
     - 0.41
   * - ``scan``
     - 0
     - --
     - 2,000
     - 0.02

Every run passed, and every frame had a latency of exactly 40,000 cycles.
The runs take 11.8 s together. ``bist_cycles`` is 5,129. The blocks with a
clear of the channel estimates take 512 cycles more (33,133). The workload's
power window is 299,957 ns to 380,603 ns. Sample bytes arrive in 6,714 of
its 9,275 cycles, since at the minimum spacing no packet is long enough to
cover the whole MMSE phase.

The spacing run placed its four packets' last bytes 5.0, 0.3, 4.3 and
8.3 ns before their T_last edges.

Bench self-check
----------------

Each check above was seen to fail once. A behavioural stand-in of the pins,
built outside the repository, was run with one fault at a time: a wrong word,
a late frame, a missing or doubled ``sym_start``, a gap, a wrong ``sym_err``
level, a short frame, an output change at a ``sym_clk`` rise, short and long
``sym_clk`` phases, a late ``sym_clk`` start, an output high in reset, a
missing and an extra frame, a late or missing ``bist_done`` rise, ``bist_fail``
outside ``bist_done``, a failing, slow or unstable BIST, a reset that the
scan bypass inverts, an unknown output (Icarus), and broken case files. The capacity limits and the sweep's own check
were seen to fail in a copy of the bench with small limits and a misplaced
sweep.

Mutants
-------

The sign-off mutant check, run on the eleven runs and the ``scan`` run,
caught 23 of 30 mutants over all modules (the bar is 26) and 15 of 20 in
control logic (the bar is 14). The survivors fall in four groups:

- Configuration timing. The latch of ``update_shift`` in ``fde_seq`` and the
  length check of a configuration packet in ``fde_framer`` survive because no
  case changes ``update_shift`` or the loop gains while a block is in flight,
  and because the too-long configuration packet in ``framing`` is not the only
  mark on the next block and sets a field whose effect does not reach the
  decisions.
- Logic that no pin shows. The clear of a short packet's receive bank in
  ``fde_framer`` (four survivors) leaves no trace at the pins, because a
  marked block's frame is all zero and it makes no update.
- Scan paths. The reset bypass of the ``smp_clk`` domain and a clock gate's
  test enable act only in ``scan_mode``, where no sample is sent and no shift
  is done.
- Single bits of memory requests and issue flags in ``fde_chan_update``,
  ``fde_decide`` and ``fde_xform``, and the drain step of ``fde_mbist``, which
  the runs do not distinguish.

The ``scan`` run fails when the reset bypass of the ``core_clk`` domain is
inverted.

What the bench does not check
-----------------------------

- Unknown outputs are seen only in a four-state simulator. Verilator resolves
  every bit.
- K is 3 in a zero-delay simulation, so the latency of 40,001 that the
  synchronizer can give on silicon is not exercised.
- ``sym_clk`` is not checked while ``bist_mode`` is high or after it, until
  the next reset, because the interface chapter does not fix it there.
- The rise of ``bist_done`` is checked in a window of 4 to 12 cycles after
  T_last, since the interface chapter leaves one register stage open.
- ``block_cycles`` against the 35,990-cycle budget is a goal of the sign-off
  tool and does not fail a run.
- Scan shift is not exercised. Only the ``scan`` run raises ``scan_mode``,
  always with ``scan_en`` low, and ``scan_out`` is checked only for reset
  values and unknowns.
- A reset in each cycle of a byte's transfer between the clocks is not yet a
  run.
