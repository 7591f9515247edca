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

The bench list holds twelve runs, the most that the sign-off tool's design
check allows. A thirteenth run of the same bench, ``spacing_edge``, is an
extra bench of the sign-off configuration (``[[extra_bench]]``). The
sign-off coverage and mutant checks run it; the bench and gate-level checks
do not, and at a release neither coverage nor mutants counts it.
``tests/spacing_edge/run.sh`` builds the bench on the RTL as the bench check
does and runs it in CI.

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

The bench finds each sample packet's block length from the stimulus. It
follows the configuration packets of exactly four bytes for field 4 and
resets CP to 0 at every reset op, so it knows the CP in force at each tag. A
block is 1 + 16 x (CP + 512) bytes long. Bytes after that length, before the
packet's idle cycle, belong to no block and do not move its T_last.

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
       cycles after the T_last of one of the last two sample packets started,
       and every frame's packet had such a rise. ``bist_fail`` is high only
       while ``bist_done`` is high. ``block_cycles`` counts only busy times
       that end within the run.
   * - Scan access
     - In the ``scan`` run, the packet driven while ``rst_n`` is low raises
       no ``bist_done``, and the packet whose tag is sampled at the second
       ``core_clk`` edge after ``rst_n`` rises raises ``bist_done`` 4 to 12
       core cycles after its last byte.
   * - Zero fill
     - A short sample packet that is processed right after a discarded
       complete sample packet is written into the discarded packet's
       receive bank. Its missing samples read as zero (interface chapter,
       Block rules), and the framer writes the zeros into the bank
       (architecture chapter, Phases). Each of the bank's two single-port
       memories takes one write a cycle, so all 512 words of each are
       written after the discarded packet's event at T_last + 3.
       The receive transform takes 5,200 cycles (model chapter, Schedule).
       The MMSE phase of the short block therefore rises at least 5,715
       cycles after the T_last of the discarded packet. No reset or BIST
       may come after the discarded packet starts. Every such block of a
       run must show its MMSE phase, and the ``backtoback`` run must hold
       one.
   * - Memory BIST
     - After ``bist_mode`` rises, ``bist_done`` rises within 5,304 core
       cycles and stays high. It rises no sooner than 5,120 cycles, the
       operations of March C-. In the first 4 cycles the pins are free, and
       ``bist_done`` is not judged there. ``bist_fail``
       stays low. ``sym_valid``, ``sym_start``, ``sym_err`` and ``sym_data``
       stay low until the next reset.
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
       2 and 0). The first U is written as 0, which is taken as 1. Each field
       switches at its own point, and every U change clears the channel
       estimates.
     - L4
   * - ``cp_edges``
     - CP of 0, 255 and 0 with U = 2 on a three-tap channel.
     - L4
   * - ``spacing``
     - Four blocks exactly 36,000 cycles apart, each at another
       ``smp_clk`` phase. Every block is processed without ``sym_err``.
     - O3, O4, contract item 3
   * - ``spacing_edge``
     - Beside the bench list. Four blocks at U = 2. ``core_clk`` stops for
       8 ns and 17 ns in idle cycles, so that the second block's last byte
       comes 35,999 core cycles after the first's and the third's 35,998
       after the second's. The second block is processed without
       ``sym_err``, the third is discarded with no frame, and the fourth
       carries ``sym_err`` with valid data. A discard threshold one cycle
       higher or lower changes the frames.
     - O3, L2, contract item 3
   * - ``framing``
     - A short packet at legal spacing, an unknown tag, a configuration packet
       of five bytes, and a FIFO overflow forced by a 2 us pause of
       ``core_clk``. The marked blocks give all-zero frames with ``sym_err``,
       and the good block after them matches the model. That block has five
       bytes after its complete length, which are the only mark on the block
       after it.
     - L1, L3, contract item 2
   * - ``backtoback``
     - Three packets one idle cycle apart, then a short packet. The second
       block is discarded with no frame, the third carries ``sym_err`` with
       valid data, the fourth is marked. Then a complete packet ends 35,667
       cycles after the fourth block's event and is discarded, and a short
       packet of 24 words one idle cycle after it is processed in the same
       bank while the zero fill that the discard restarts still runs. Its
       frame is all zero with ``sym_err``, and its MMSE phase waits for the
       fill.
     - L2, contract item 4, zero fill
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
       loop gains. While block 1 is in its FFT, U, the noise variance, the
       loop gains, the update shift and the training count change and a short
       packet is discarded. Block 1 keeps the values of its own event, U is 3
       again before the next block, so no clear follows, and the last two
       blocks are decided without training. The slicing pass and its phase
       loops match the model bit for bit.
     - O2, L4, contract item 1
   * - ``discard``
     - A block 12,000 ``smp_clk`` cycles after the first is discarded. The
       next one is processed with ``sym_err`` and valid data. A configuration
       packet three bytes too long, whose last four bytes would set U = 1, is
       dropped and is the only mark on the last block.
     - L2, contract item 4
   * - ``bist``
     - Made by the bench: ``bist_mode`` high after reset, and a sample packet
       sent during BIST, which must give no frame. After the first test,
       ``bist_mode`` falls for 8 cycles and rises again seven times. Each of
       the next six tests is cut by ``bist_mode`` falling 1 to 6 cycles
       before its ``bist_done`` would rise, so that one cut lands in the last
       cycle of the test's end sequence. The seventh test runs to its end.
       Every test must run in full.
     - memory BIST rules of the interface chapter; restart of the
       architecture chapter, Test
   * - ``scan``
     - Made by the bench: ``scan_mode`` high and ``scan_en`` low from time 0,
       the power-on reset and two resets of 200 ns or more. With the
       synchronizers bypassed, every output must be low while ``rst_n`` is
       low, and ``sym_clk`` must start within 4 cycles after each reset. A
       short sample packet is driven on ``core_clk`` while ``rst_n`` is low
       and another one from the second ``core_clk`` edge after it rises.
       Only the second is accepted.
     - reset bypass of the interface chapter, Scan

The latency, output-phase and ``sym_clk`` checks of every run cover O4 and
B2. B1, B3 and B5 are budgets of the schedule, the synthesis and the layout,
and the bench covers them only through ``block_cycles``.

Results on the RTL
------------------

Sign-off tool, bench check (``signoff run signoff/fde_chip.toml --only
lock,design,bench,coverage``), on the RTL with ``LANES`` = 2. Times are the
processor time of each run as Verilator reports it.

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
     - 32,622
     - 144,824
     - 1.26
   * - ``ucp``
     - 4
     - 33,134
     - 171,855
     - 1.48
   * - ``cp_edges``
     - 3
     - 32,622
     - 135,153
     - 1.18
   * - ``spacing``
     - 4
     - 32,622
     - 170,907
     - 1.47
   * - ``framing``
     - 5
     - 32,622
     - 207,484
     - 2.09
   * - ``backtoback``
     - 4
     - 32,622
     - 172,828
     - 1.48
   * - ``reset``
     - 3
     - 32,622
     - 167,452
     - 1.46
   * - ``pivots``
     - 4
     - 33,134
     - 171,245
     - 1.56
   * - ``doppler``
     - 4
     - 32,622
     - 172,093
     - 2.05
   * - ``discard``
     - 3
     - 32,622
     - 145,713
     - 1.26
   * - ``bist``
     - 0
     - --
     - 59,017
     - 0.51
   * - ``scan``
     - 0
     - --
     - 3,918
     - 0.04

Every run passed, and every frame had a latency of exactly 40,000 cycles.
The runs take 15.8 s together. ``bist_cycles`` is 5,129. The blocks with a
clear of the channel estimates take 512 cycles more (33,134). The workload's
power window is 299,957 ns to 380,603 ns. Sample bytes arrive in 6,714 of
its 9,275 cycles, since at the minimum spacing no packet is long enough to
cover the whole MMSE phase. In the ``scan`` run ``bist_done`` rose 7 cycles
after the last byte of the packet sent after reset. The same check measured
99.2% of lines and 98.5% of branches covered.

``tests/spacing_edge/run.sh`` in CI on a clean clone of commit 6c0a46a
passed the ``spacing_edge`` run: 3 frames, ``block_cycles`` 32,622,
171,017 core cycles, 4.45 s of processor time. The sign-off ``faults``
check in the same CI run passed 2 of 2.

The spacing run placed its four packets' last bytes 5.0, 0.3, 4.3 and
8.3 ns before their T_last edges. In the ``backtoback`` run the MMSE phase
of the short block after the discarded packet rose 5,735 cycles after that
packet's T_last, 20 cycles above the zero fill's bound of 5,715. That is
5,281 cycles after its rise of ``bist_done``, where a block whose bank is
free shows 5,205.

Bench self-check
----------------

Each check above was seen to fail once. A behavioural stand-in of the pins,
built outside the repository, was run with one fault at a time: a wrong word,
a late frame, a missing or doubled ``sym_start``, a gap, a wrong ``sym_err``
level, a short frame, an output change at a ``sym_clk`` rise, short and long
``sym_clk`` phases, a late ``sym_clk`` start, an output high in reset, a
missing and an extra frame, a late, early or missing ``bist_done`` rise, ``bist_fail``
outside ``bist_done``, a failing, slow or unstable BIST, a reset that the
scan bypass inverts, an unknown output (Icarus), and broken case files. The capacity limits and the sweep's own check
were seen to fail in a copy of the bench with small limits and a misplaced
sweep. The scan access check failed with a window of 4 to 6 cycles (the rise
came at 7) and on the RTL mutant that inverts the ``smp_clk`` domain's reset
bypass. The block length failed in ``cp_edges`` when the bench ignored CP,
and in ``framing`` when the bytes after a complete block moved T_last. The
lower bound of the BIST time failed in the ``bist`` run on the RTL mutant that
inverts the drain flag of ``fde_mbist`` at an element change: after the cut 3
cycles before the end, the restarted test raised ``bist_done`` after 516
cycles. The zero fill check failed in the ``backtoback`` run on the four
framer mutants of the Mutants section, on a ``backtoback`` stimulus with no
short block after a discarded packet, and in a copy of the bench that never
measures the MMSE phase of such a block. ``tests/spacing_edge/run.sh`` failed on an
RTL folder without the package file, and on the ``spacing`` case pair put
in place of the ``spacing_edge`` pair: the bench passed with frames for
packets 0 to 3, none marked, and the script's frame check failed. The
model's spacing check in ``model/gen_cases.py`` failed with pauses of
12 ns and 18 ns, which put packet 2 35,997 cycles after packet 1.

Mutants
-------

The sign-off mutant check (``signoff run signoff/fde_chip.toml --only
mutants``) runs all twelve runs on each mutant.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - default seed
     - 26 of 30, one more proved equivalent
     - 16 of 20
   * - ``--seed 2``
     - 24 of 30
     - 15 of 20

Five cases answer survivors of earlier draws. The ``discard`` case's
configuration packet three bytes too long fails the mutant that misses its
length, which then applies the packet's last four bytes and leaves the block
unmarked. The ``doppler`` case's changes while block 1 is in flight fail the
mutants that latch a block's fields after its event. In the model, the
last frame differs in 376 to 384 of its 384 words when block 1 takes the new
update shift, loop gains, noise variance or training count. The ``scan`` run fails the mutant that
inverts the reset bypass of the ``smp_clk`` domain. The extra bytes of
``framing`` and the U of 0 in ``ucp`` reach the framer's tail state and the
rule that a U of 0 is taken as 1. The restarts of the ``bist`` run fail the
mutant that inverts the drain flag of ``fde_mbist`` at an element change. The
flag then toggles at every element change while the test runs. A test cut in
the last cycle of its end sequence leaves the drain count at 1, and with the
flag high that count raises ``bist_done`` 516 cycles into the restarted test.

Survivors of the default draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor of the default draw was applied by hand to a copy of the RTL
outside the repository, and the bench was run on that copy and on the RTL.
The four in the framer fail the ``backtoback`` run on the zero fill check.
The other four change no output of the RTL in any cycle, for the reasons
below. The sign-off mutant check has not been run with the zero fill check.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 25 25

   * - Mutant
     - Change
     - Test
     - Result on the mutant
     - Result on the RTL
   * - 16 (all)
     - ``fde_clock_gate.sv:8``: ``SCE`` of user 0's phase-loop gate stuck
       at 0
     - none
     - all 12 runs pass; every output equal to the RTL's in every cycle,
       also in six full blocks in ``scan_mode``
     - all 12 runs pass
   * - 24 (all)
     - ``fde_decide.sv:79``: bit 21 of ``u_sram_wk0``'s write data set
       while the slice pass drives no ``wk0`` request
     - none
     - as for 16
     - all 12 runs pass
   * - 27 (all)
     - ``fde_chan_update.sv:747``: the write address's condition cut to
       its hydrophone compare
     - none
     - all 12 runs pass; every output equal in every cycle
     - all 12 runs pass
   * - 28 (all)
     - ``fde_xform.sv:604``: memory 1's lane 1 valid in every issued slot
     - none
     - all 12 runs pass; every output equal in every cycle
     - all 12 runs pass
   * - 90 (control)
     - ``fde_framer.sv:390``: ``restart_now`` inverted
     - ``backtoback``, zero fill
     - fails: MMSE phase 5,661 cycles after the discarded packet's T_last
     - passes: 5,735
   * - 92 (control)
     - ``fde_framer.sv:366``: ``write_pending`` stuck at 0 in
       ``clear_stall``
     - ``backtoback``, zero fill
     - fails: 5,711
     - passes: 5,735
   * - 100 (control)
     - ``fde_framer.sv:367``: ``clear_stall`` inverted in ``clear_step``
     - ``backtoback``, zero fill
     - fails: 5,659
     - passes: 5,735
   * - 108 (control)
     - ``fde_framer.sv:414``: ``finish_now`` inverted as the condition of
       ``clear_active <= 1'b0``
     - ``backtoback``, zero fill
     - fails: 5,659
     - passes: 5,735

The four framer mutants act on the zero fill of a receive bank. Mutants 90,
100 and 108 let the transform of the short block start with no wait for the
fill, and mutant 92 lets the fill step through the cycles of the short
packet's own data writes, which leaves one stale word in each of them. All
four pass the other eleven runs, since a marked block's frame is all zero
and makes no update, and the fill's only trace at the pins is the start of
the MMSE phase. Mutant 90 also moves the MMSE phase of the marked blocks in
``framing`` by 2 cycles, which no check bounds.

Mutants 16 and 24 act only on data, and only in ``scan_mode`` do those data
differ. In ``scan_mode`` every memory is disabled, and each read returns its
slice's data-in register (``fde_sram_slice.sv:157``), which holds the request
data of the cycle before (``fde_sram_slice.sv:52``). No data outlives the
cycle after its write, and ``scan_out`` is tied low in the RTL
(``fde_core.sv:550``). The formatter reads a block's frame from
``u_sram_wk1`` 40,000 cycles after its T_last. The next block is then at
most in its receive transform or the start of its MMSE phase, so no value
of the phase loops or of the slice pass is on ``u_sram_wk1``'s request. The
status pins follow the block timing, which no data moves. A copy of the
bench that sends six full blocks of random bytes 36,000 cycles apart in
``scan_mode`` showed ``sym_data`` zero in every frame word and every output
equal with and without each of the two mutants.

- 16: ``fde_phase_loop.sv:120``, the clock gate of user 0's phase and
  frequency registers. Its test enable ``SCE`` holds the gate open in
  ``scan_mode``, so that scan shift and capture clock every flop of the
  group (interface chapter, Scan). With ``SCE`` stuck at 0 the registers
  load in ``scan_mode`` only with a loop update or a clear. With
  ``scan_mode`` low the gate is unchanged. Only the scan chains, which the
  layout flow inserts, observe these flops, and the shift simulation of the
  stitched netlist (scan chapter, Shift simulation) does not yet check that
  each gated flop captures.
- 24: ``fde_decide.sv:76`` to 83, the multiplexer that gives ``u_sram_wk0``
  the slice pass's request while the slice pass drives one, and the channel
  update's otherwise. The channel update only reads ``wk0``, so its request
  carries zero write data (``fde_chan_update.sv:799``). With ``scan_mode``
  low, write data reach only the data-in register, which loads with an
  enabled request alone (``u_input_gate``) and feeds only the macro's write
  port. The write request that follows reloads it in the same edge as the
  write enable, so the set bit is never written. In ``scan_mode`` the bit
  reaches the operands of the slice pass and the channel update, and from
  there only data as above.

Mutants 27 and 28 are equivalent by construction:

- 27: ``fde_chan_update.sv:747`` to 750, the choice of the lane whose bin
  addresses each channel memory's write. Products 2k and 2k + 1 share user
  and bin and run in one cycle on lanes 0 and 1 (``fde_chan_update.sv:26``),
  so both lanes always write a channel memory together: lane 0 the even
  hydrophone, lane 1 the odd one. In every cycle that writes a memory both
  lanes carry the same bin, and the request carries the write address only
  in write cycles (``fde_chan_update.sv:797``). The narrower change, only
  ``written_valid`` stuck at 1, gave the same result in the same 12 runs.
- 28: ``fde_xform.sv:604``, the valid bits of memory 1's operands. The
  mutant sets lane 1 valid in memory 1's slots while its element 1 is
  inactive, which holds the decision half of ``wk1`` in the pair transforms.
  The extra result lands only in lane halves of inactive elements, which the
  write mask and the peak leave out. Memory 0 takes lane results only in its
  own slots, where lane 1 shows memory 0's operation or, with that element
  inactive too, a value that is neither written nor counted in the peak. The
  extra valid reaches the channel update only with a zero tag, which selects
  no sum and no update. The channel update's operations reload every lane
  register that they use, with the accumulator cleared. With ``scan_mode``
  high every lane register loads in every cycle, so only the valid bits
  differ.

The ``--seed 2`` draw also leaves survivors that a test could reach: a
stuck-at on an exponent bit of the solver's ``w1``, which only a block with a
tiny channel estimate and a tiny noise variance would show, a stuck low bit
of an update error sum, and a stuck bit of the phase error's normalization
shift. They are open.

The discard threshold
~~~~~~~~~~~~~~~~~~~~~

The discard threshold is ``MIN_SPACING`` in ``rtl/fde_pkg.sv``, 35,999
cycles from one acceptance to the next. With the bench's periods of 20 ns
and 8.695 ns, a spacing of whole ``smp_clk`` cycles comes to the core as
36,000 cycles or more, or as 35,998 or less (the model chapter, Cases). No
run of the bench list has a block at 35,999 cycles, so a threshold of
36,000 or 35,998 changes no output in any of the twelve runs. The
``spacing_edge`` run stops ``core_clk`` in idle cycles to put one block at
35,999 cycles and the next at 35,998.

Both faults are planted by the sign-off ``faults`` check
(``[[fault]]`` in the sign-off configuration, patches in
``tests/cases/faults``), which runs ``tests/spacing_edge/run.sh`` on a clean
copy of the project and on a copy with each patch. The twelve runs of the
bench list were run by hand on each faulty RTL, outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Fault
     - Twelve runs of the bench list
     - ``spacing_edge`` on the fault
     - ``spacing_edge`` on the RTL
   * - ``MIN_SPACING`` 36,000
     - all 12 pass
     - fails: frame 1 for sample packet 1 is missing
     - passes: packets 0, 1 and 3 give frames, 3 with ``sym_err``
   * - ``MIN_SPACING`` 35,998
     - all 12 pass
     - fails: a frame one latency after sample packet 2, which the model
       discards
     - passes

The default draw of the sign-off mutant check holds no mutant of the
threshold. A mutant that moves the threshold by one cycle is caught only by
the ``spacing_edge`` run, which the mutant check runs as an extra bench and
which does not count at a release.

Benches beside the bench
------------------------

Two benches of their own simulate ``fde_chip`` with Verilator at LANES = 2
and LANES = 3. They share the pins, clocks, reset and packet drivers of
``tests/common/fde_chip_stream.svh``, with random sample data from a fixed
seed, and the rule that the symbol outputs change only where ``sym_clk``
falls.

``tests/bist_entry/run.sh`` raises ``bist_mode`` while a block is processed
or a frame goes out (the interface chapter, Memory BIST). The ``frame`` case
raises it at 16 points while the first block's 384-word frame goes out. The
``phases`` case raises it at 41 points from 2 to 35,962 cycles after the
second block's acceptance, so that every phase is entered. A run fails on
an RTL assertion, on a symbol output that is not low from the sixth rising
edge of ``core_clk`` after the pad's rise to the end of BIST, on a change of
the symbol outputs where ``sym_clk`` does not fall, on ``bist_done`` later
than 5,300 cycles, and on ``bist_fail`` high at its end. The script fails
unless all 114 runs pass and the sweep enters every phase.

.. list-table:: BIST entry, ``tests/bist_entry/run.sh`` (``runs/reports/bist_entry_before_after.txt``)
   :header-rows: 1

   * - RTL
     - Runs passed
     - Edge from which the symbol outputs are low, frame on the wire
   * - Commit d091fd2, before the formatter and the engines stopped at BIST entry
     - 58 of 114
     - 347 to 1,535; the solver's capture assertion fails at every entry in the MMSE phase
   * - Commit 800bfab and later
     - 114 of 114
     - 3 to 6

``tests/spacing_edge/run.sh`` builds the bench ``fde_tb`` on the RTL with
Verilator at LANES = 2, with the files and the ``core_clk`` period that
``design.json`` gives, and runs ``+test=spacing_edge``. It fails unless the
bench ends with ``BENCH PASS`` and exit code 0, with no ``BENCH FAIL`` and
no simulator error, and unless the frames are those of packets 0, 1 and 3,
with ``sym_err`` on packet 3's alone and a latency of 40,000 cycles each.
An RTL folder as its argument runs it on another copy of the RTL.

``tests/schedule/run.sh`` measures at the status pins a block at U = 2, a
block at U = 3 with a clear and a block at U = 3 without one, 36,000 cycles
apart. It checks each frame's length and latency, and fails when a figure
differs from its own table.

.. list-table:: Schedule at the status pins, ``tests/schedule/run.sh``, RTL of commit 800bfab
   :header-rows: 1

   * - LANES
     - MMSE phase (cycles)
     - Block without a clear (cycles)
     - Block with a clear (cycles)
   * - 2
     - 9,275
     - 32,622
     - 33,134
   * - 3
     - 9,275
     - 30,565
     - 31,077

The three-lane figures miss the model chapter's 8,266 and 30,060 cycles
(the model chapter, Schedule).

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
  values and unknowns. The block that the ``scan`` run's packet starts is
  checked only for its acceptance, since the interface chapter gives no
  function to the disabled memories' data.
- The start and length of processing are bounded and not checked exactly.
  The interface chapter fixes the rise of ``bist_done`` and the 35,990-cycle
  budget, and no more. The zero fill check adds only a lower bound on the
  MMSE phase of a short block after a discarded packet. A fill that waits
  longer than the RTL's, or a zero fill of any other bank, is not checked.
- A reset in each cycle of a byte's transfer between the clocks is not yet a
  run.
- The ``spacing_edge`` run is not in the bench list, so the gate-level check
  does not run it on the netlists, and a release's coverage and mutant
  checks leave it out.
- The synchronizer's one cycle of spread, for which the threshold is
  35,999 and not 36,000, does not arise in a zero-delay simulation. The
  ``spacing_edge`` run reaches 35,999 only through a stop of ``core_clk``.
