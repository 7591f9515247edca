Interface
=========

This is the behaviour of ``fde_chip`` at its 37 signal pads, written to be
verified from. The pads carry the same names as the ports of ``fde_core``.
Times are in cycles of ``core_clk`` (8.695 ns) unless a unit is given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - west
     - --
     - Core clock, 115 MHz in ``func`` and ``bist``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - west
     - async
     - Chip reset, active low
   * - ``smp_clk``
     - in
     - west
     - --
     - Sample port forwarded clock, 50 MHz, asynchronous to ``core_clk``
   * - ``smp_valid``
     - in
     - west
     - ``smp_clk``
     - A byte is present on ``smp_data``
   * - ``smp_data[7:0]``
     - in
     - west
     - ``smp_clk``
     - Sample stream byte
   * - ``sym_clk``
     - out
     - east
     - --
     - Symbol port forwarded clock, ``core_clk`` divided by 4 (28.75 MHz)
   * - ``sym_valid``
     - out
     - east
     - ``sym_clk``
     - A frame word is present on ``sym_data``
   * - ``sym_start``
     - out
     - east
     - ``sym_clk``
     - First word of a frame
   * - ``sym_err``
     - out
     - east
     - ``sym_clk``
     - Error mark, high for the whole frame
   * - ``sym_data[7:0]``
     - out
     - east
     - ``sym_clk``
     - Frame word: four QPSK decisions of one user
   * - ``scan_mode``
     - in
     - north
     - static
     - Scan test mode (shift and capture)
   * - ``scan_en``
     - in
     - north
     - ``core_clk``
     - Scan shift enable
   * - ``scan_in[3:0]``
     - in
     - north
     - ``core_clk``
     - Scan chain inputs
   * - ``bist_mode``
     - in
     - north
     - static
     - Memory BIST mode; its rising edge starts the test
   * - ``scan_out[3:0]``
     - out
     - south
     - ``core_clk``
     - Scan chain outputs
   * - ``bist_done``
     - out
     - south
     - ``core_clk``
     - BIST finished (``bist_mode`` high); block busy (``bist_mode`` low)
   * - ``bist_fail``
     - out
     - south
     - ``core_clk``
     - BIST found a fault (``bist_mode`` high); MMSE phase (``bist_mode`` low)

Reset
-----

``rst_n`` asserts asynchronously in both clock domains and deasserts through a
two-flop synchronizer in each. It must stay low for at least 200 ns, which is
23 cycles of ``core_clk`` and 10 cycles of ``smp_clk``, with both clocks
running. The chip has one reset, so no domain is ever reset alone.

While reset is active:

- the sample port accepts no byte, and the FIFO is empty;
- ``sym_clk`` is held low, and ``sym_valid``, ``sym_start``, ``sym_err`` and
  ``sym_data`` are low;
- ``bist_done``, ``bist_fail`` and ``scan_out`` are low.

After reset every configuration field holds its reset value, both release
timers are idle, and no block is in flight. The six channel memories are
cleared to zero in the first 512 cycles after reset. The first byte that can be
accepted is one whose ``smp_clk`` edge comes at least 4 ``smp_clk`` cycles
after ``rst_n`` rises (3 in a zero-delay simulation). A packet whose first bytes were lost to reset has no
start-of-packet byte, so its remaining bytes are dropped without a mark.
``sym_clk`` first rises within 5 cycles after ``rst_n`` rises (at the fourth
rising edge of ``core_clk`` in a zero-delay simulation).

Leaving scan or BIST needs ``rst_n``.

Sample port
-----------

``smp_data`` and ``smp_valid`` are sampled at the rising edge of ``smp_clk``,
with 2 ns of hold and 11 ns of setup at the pins (input delay 2 ns min, 9 ns
max). The stream is a sequence of packets. A packet is a tag byte followed by a
payload of fixed length. ``smp_valid`` is low for at least one cycle after
every packet, and high for every byte of a packet.

.. list-table:: Tags
   :header-rows: 1

   * - Tag
     - Packet
     - Payload bytes
   * - ``0xA5``
     - Sample packet: one block
     - 16 x (CP + 512)
   * - ``0x3C``
     - Configuration packet
     - 3: field number, value low byte, value high byte

A sample packet carries CP + 512 time indices. Each index is 16 bytes: the
hydrophones in order 0 to 3, each as I then Q, each a 16-bit two's complement
value, low byte first. The first CP indices are the cyclic prefix and are
discarded. CP is the value of the configuration field in force at the packet's
tag.

.. list-table:: Configuration fields
   :header-rows: 1

   * - Field
     - Name
     - Bits used
     - Reset
     - Meaning
   * - 0
     - ``users``
     - [1:0]
     - 3
     - User count U; 0 is taken as 1
   * - 1
     - ``noise_var``
     - [15:0]
     - 1
     - Noise variance in LSB of the received spectrum; 0 is taken as 1
   * - 2
     - ``loop_gains``
     - [3:0], [11:8]
     - 4, 9
     - Phase loop: proportional shift KP in [3:0], integral shift KI in [11:8]
   * - 3
     - ``update_shift``
     - [3:0]
     - 3
     - Channel update gain 2^-MU
   * - 4
     - ``cp_len``
     - [7:0]
     - 0
     - Cyclic-prefix length CP, 0 to 255
   * - 5
     - ``train_blocks``
     - [7:0]
     - 4
     - Training block count T after each clear of the channel estimates

Bits that the table does not name are ignored. A configuration packet with a
field number above 5 is a framing error. A configuration packet takes effect
when its last byte is accepted. ``cp_len`` applies from the next sample
packet's tag. ``users``, ``noise_var``, ``loop_gains``, ``update_shift`` and
``train_blocks`` are latched at a block's event and stay with that block to
the end of its frame.

Byte acceptance and events
--------------------------

T_last of a block is the first rising edge of ``core_clk`` after the
``smp_clk`` edge that samples its last byte. The chip accepts that byte at the edge
T_last + K, with K = 3: the first synchronizer stage of the FIFO write pointer
loads at T_last, the second at T_last + 1, the FIFO output register at
T_last + 2 and the framer's input register at T_last + 3. On silicon the
synchronizer can add one cycle when the edges come close, so K is 3 or 4
there. In a zero-delay simulation it is always 3.

The FIFO holds 8 entries, end-of-packet entries included. A byte that arrives
while it is full, as when ``core_clk`` stops, is lost.

A block's event is the acceptance of its last byte. For a sample packet that
ends early (a short packet), the end is seen at the idle cycle after it, but
the event time is still the acceptance of the last byte that arrived.

Block rules
-----------

- A complete sample packet is a good block.
- A sample packet with fewer bytes than 16 x (CP + 512), or one in which the
  FIFO lost a byte, is a marked block. Its missing samples read as zero. It is
  processed, makes no channel-estimate or phase-loop update, and gets an
  all-zero frame with ``sym_err`` high.
- Blocks are counted from acceptance. A block whose event comes less than
  35,999 cycles after the event of the last processed block is discarded: it
  is not processed and has no frame. The next processed block then has
  ``sym_err`` high on its frame, and its data is valid. After reset no block
  counts as the last processed one, so the first block is never discarded.
- A packet with an unknown tag, a configuration packet of the wrong length (a
  payload other than 3 bytes), and bytes after a complete packet before the
  next idle cycle are dropped. They
  mark the next processed block as a discarded block does.
- A byte lost in the FIFO outside a sample packet marks the next processed
  block in the same way.

So at most two blocks are in flight: one being processed and one waiting for
its frame, or one being received.

Channel estimates and training
------------------------------

The six channel memories are cleared to zero after reset and whenever a
processed block has a different U from the processed block before it. The
clear takes 512 cycles and comes first in that block's processing. The phase
loops of all users restart from zero phase and frequency at every clear. After
a clear, the first T processed good blocks are training blocks: each user's
known sequence replaces its decisions in the channel update and the phase loop.
The decisions that the frame carries are always the slicer's own.

Symbol port
-----------

``sym_clk`` is ``core_clk`` divided by 4: high for 2 cycles, low for 2. The
outputs change only at the ``core_clk`` edge where ``sym_clk`` falls, and the
board captures them at the next rising edge of ``sym_clk``, 17.39 ns later.
Their output delay against ``sym_clk`` at its pin is 14 ns max, 0 ns min, with
10 pF of board load on every output.

Before a frame, in the idle gap, ``sym_clk`` can be held low for 1 to 3 extra
cycles, so that its falling edge lands on the release cycle. It never has a
high or low phase shorter than 2 cycles.

Every processed block gives one frame of U x 128 words. Words of user 0 come
first, then user 1, then user 2. Word m of user u holds that user's decisions
for symbols 4m to 4m+3:

.. list-table:: Frame word
   :header-rows: 1

   * - Bits
     - Content
   * - [1:0]
     - symbol 4m: bit 0 is 1 where I < 0, bit 1 is 1 where Q < 0
   * - [3:2]
     - symbol 4m + 1
   * - [5:4]
     - symbol 4m + 2
   * - [7:6]
     - symbol 4m + 3

``sym_valid`` is high for every word of the frame, and the words follow each
other with no gap, one each ``sym_clk`` period. ``sym_start`` is high with the
first word only. ``sym_err`` is high for the whole frame of a marked block, and
for the whole frame of the first processed block after a discarded or dropped
packet. Between frames ``sym_valid``, ``sym_start``, ``sym_err`` and
``sym_data`` are low.

Latency
-------

T_first is the ``core_clk`` edge that launches the first word of a frame.
T_first - T_last = 40,000 cycles for every processed block, marked or not. The
chip releases the frame at acceptance + 40,000 - K. Where the synchronizer adds
its extra cycle on silicon, the latency is 40,001.

Processing of a block takes at most 35,990 cycles from its acceptance, so it
ends before the next block can be accepted.

Status outputs
--------------

With ``bist_mode`` low, ``bist_done`` is high from the cycle after a block's
acceptance until its processing ends, and ``bist_fail`` is high while its MMSE
phase runs. Both are registered, so each edge comes one cycle after the
internal event. A discarded block raises neither output. For a short packet
``bist_done`` rises exactly 5 cycles after the first ``core_clk`` edge that
follows the ``smp_clk`` edge sampling the idle cycle after it, 7 or 8 cycles
after its last byte's T_last.

Memory BIST
-----------

``bist_mode`` is static. Its synchronized rising edge starts March C- on all
12 memories at once, through their BIST ports, at the ``core_clk`` rate. The
test takes at most 5,300 cycles. ``bist_done`` then rises and stays
high while ``bist_mode`` stays high. ``bist_fail`` is high with it if any
memory returned a wrong word, and stays low otherwise. While ``bist_mode`` is
high the sample port accepts no byte and no block is processed. A block in
flight and a frame on the wire stop. The symbol outputs are low from the sixth
rising edge of ``core_clk`` after ``bist_mode`` rises at its pad, the seventh
where the synchronizer takes its extra cycle on silicon, and stay low. They
still change only at the edge where ``sym_clk`` falls. The memory contents are
lost. Leaving BIST needs
``bist_mode`` low, then ``rst_n``; a reset that ends with ``bist_mode`` high
starts a new test.

Scan
----

``scan_mode`` is static and high for scan shift and scan capture. ``scan_en``
selects shift. In ``scan_mode`` the ``smp_clk`` domain is clocked from
``core_clk``, the reset synchronizers are bypassed so that ``rst_n`` resets
directly, every clock gate is open, and every memory is disabled with its read
capture register loading the slice's data-in register. The sample port is
then sampled at the rising edge of ``core_clk``, and the first byte that can
be accepted after reset is the one sampled at the second rising edge of
``core_clk`` after ``rst_n`` rises. Four chains run from
``scan_in[i]`` to ``scan_out[i]``, balanced to within one flop, shifted at
25 MHz. In the RTL ``scan_out`` is tied low; the chains are inserted in the
layout flow.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Any memory
     - The phase engine that owns the memory, and the formatter (``u_sram_wk1``)
     - The engine is served first. The formatter's prefetch waits and is
       served within 16 cycles.
   * - ``u_sram_wk1``
     - Slicer write-back and slicer decision copy in one cycle
     - Write-back first, the copy in the next free cycle
   * - Receive bank
     - Framer write and an engine
     - Never meet: the framer writes the bank that no engine reads
   * - Configuration field
     - Configuration packet and a block event in one cycle
     - The event latches the old value
   * - Release timers
     - Two frames due in one cycle
     - Cannot happen: releases are at least 35,999 cycles apart
