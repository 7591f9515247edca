Architecture
============

``fde_chip`` is the pad ring around ``fde_core``. ``fde_core`` holds all logic
and the 12 memories, and is implemented flat with the pads as one sign-off
level. Its sizing parameter ``LANES`` (2 or 3) sets the number of MAC lanes.
The arithmetic of every unit is given in the numerics chapter, and the bit-exact
model in ``model/`` is its executable form.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Function
   * - ``fde_chip``
     - top
     - 57 pads, ``u_core``
   * - ``fde_core``
     - ``u_core``
     - Units below, reset synchronizers, test clock mux, status outputs
   * - ``fde_smp_rx``
     - ``u_smp_rx``
     - Asynchronous FIFO from ``smp_clk`` to ``core_clk``
   * - ``fde_framer``
     - ``u_framer``
     - Tags, configuration, CP strip, receive-bank writes, block events
   * - ``fde_seq``
     - ``u_seq``
     - Phases, bank ping-pong, spacing rule, release timers, memory arbiter
   * - ``fde_xform``
     - ``u_xform``
     - 512-point FFT and IFFT on a memory pair, block floating point
   * - ``fde_lane``
     - ``u_lane[i]``
     - One pipelined complex MAC or radix-2 butterfly per cycle
   * - ``fde_solver``
     - ``u_solver``
     - MMSE solve per bin: covariance and matched filter on the lanes, LDL and
       substitution on its own multiplier
   * - ``fde_recip``
     - ``u_solver.u_recip``
     - Pivot reciprocal, mantissa and exponent
   * - ``fde_decide``
     - ``u_decide``
     - Slicing pass with phase loops, training sequences, channel update
   * - ``fde_sym_tx``
     - ``u_sym_tx``
     - Frame reads, word packing, ``sym_clk`` divider, output registers
   * - ``fde_mbist``
     - ``u_mbist``
     - March C- controller for the 12 memories
   * - ``fde_sram_slice``
     - ``u_sram_rx0`` ... ``u_sram_wk1``
     - One macro, its input and capture registers, BIST compare, test bypass
   * - ``fde_clock_gate``
     - --
     - ``sg13g2_slgcp_1`` with its test enable on ``scan_mode``
   * - ``fde_sync``
     - --
     - Two-flop synchronizer
   * - ``fde_reset_sync``
     - --
     - Reset synchronizer, bypassed in ``scan_mode``
   * - ``fde_clock_mux``
     - --
     - Test clock mux of the ``smp_clk`` domain
   * - ``fde_pkg``
     - --
     - Shared types and constants

The macro ``RM_IHPSG13_1P_512x64_c2_bm_bist`` is instantiated only inside
``fde_sram_slice``, and the kit's clock gate only inside ``fde_clock_gate``.
Each slice instance name is the plan's memory name (``u_sram_rx0`` and so on),
and the macro inside it is ``u_macro``.

Memory map
----------

Memories are numbered 0 to 11 in ``fde_pkg``: ``MEM_RX0`` to ``MEM_RX3`` (0 to
3), ``MEM_CH0`` to ``MEM_CH5`` (4 to 9), ``MEM_WK0`` (10), ``MEM_WK1`` (11).
A complex value is 32 bits, ``{Q[15:0], I[15:0]}``. A 64-bit word holds two
complex values: element 0 in bits [31:0], element 1 in bits [63:32]. A write
mask bit covers one element: ``wmask[0]`` bits [31:0], ``wmask[1]`` bits
[63:32].

.. list-table::
   :header-rows: 1

   * - Memory
     - Element 0
     - Element 1
     - Address
   * - ``rx0``, ``rx1``
     - bank 0: hydrophone 0, 2
     - bank 0: hydrophone 1, 3
     - time index, then bin in transform order
   * - ``rx2``, ``rx3``
     - bank 1: hydrophone 0, 2
     - bank 1: hydrophone 1, 3
     - as above
   * - ``ch0``, ``ch1``
     - user 0: hydrophone 0, 2
     - user 0: hydrophone 1, 3
     - bin in transform order
   * - ``ch2``, ``ch3``
     - user 1: hydrophone 0, 2
     - user 1: hydrophone 1, 3
     - as above
   * - ``ch4``, ``ch5``
     - user 2: hydrophone 0, 2
     - user 2: hydrophone 1, 3
     - as above
   * - ``wk0``
     - user 0
     - user 1
     - bin in transform order, or time index
   * - ``wk1``
     - user 2
     - decision buffers
     - as above; element 1 by its own map

Element 1 of ``wk1`` holds two decision buffers, one for each block parity b.
Element 1 of word 128 x b + 32 x u + j holds user u's decisions for symbols
16 j to 16 j + 15, symbol 16 j + i in bits [2i+1:2i], with the bit order of the
frame word. No engine writes element 1 of ``wk1`` except the slicer's decision
copies; the transforms write ``wk1`` with ``wmask`` = 01.

Memory slice
------------

Every requester drives a ``mem_req_t`` (``fde_pkg``) for each memory it uses:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``en``
     - 1
     - Access in this cycle
   * - ``we``
     - 1
     - Write (else read)
   * - ``addr``
     - 9
     - Word address
   * - ``wdata``
     - 64
     - Write data
   * - ``wmask``
     - 2
     - Element write enables

A request presented in cycle t is loaded into the slice's input register at
the end of cycle t. The macro's clock comes from its own branch of the tree,
0.5 to 1.0 ns ahead of the registers, so the macro samples the input register
at the end of cycle t + 1. Its read data is loaded into the capture register at
the end of cycle t + 2, and ``rdata`` is valid throughout cycle t + 3 and until
the next read of that memory. ``MEM_LATENCY`` = 3 in ``fde_pkg``. A write
changes the memory at the end of cycle t + 1.

The capture register's D pin sees ``A_DOUT`` through one 2-to-1 mux, whose
select is ``scan_mode``. In ``scan_mode`` the macro is disabled (``A_MEN``
low) and the capture register loads the data-in register. The capture register
has its own clock gate, open for the cycle that loads a read. ``A_DLY`` is
tied high. The BIST inputs are registered in the slice like the functional
ones, and ``A_BIST_EN`` comes from a register that is high while BIST runs.

MAC lane
--------

``fde_lane`` takes one operation per cycle and gives its result
``LANE_LATENCY`` = 4 cycles later (``fde_pkg``). Inputs: ``valid``, ``mode``
(0 MAC, 1 butterfly), complex operands ``a``, ``b`` and ``w`` (32 bits each),
``conj_a``, ``clear``, ``shift[1:0]`` and a ``tag`` that passes through.
Outputs: ``out_valid``, ``out_tag``, the accumulator ``acc_re`` and ``acc_im``
(40 bits each) and the butterfly results ``x0`` and ``x1`` (32 bits each).

- MAC: ``acc <= (clear ? 0 : acc) + p``, where ``p`` is ``a * b``, or
  ``conj(a) * b`` where ``conj_a`` is set, exact. ``acc`` after each operation
  appears at the output.
- Butterfly: ``t = rnd15(w * b)``, ``x0 = sat16(rnd(a + t, shift))``,
  ``x1 = sat16(rnd(a - t, shift))``, with the rounding of the numerics
  chapter.

The lanes are shared. In each phase one engine drives all of them through a mux
in ``fde_core`` selected by ``fde_seq``'s phase; the others' lane inputs are
ignored.

Phases
------

``fde_seq`` runs the phases of a block in this order, each started by a
one-cycle ``start`` to its engine and ended by the engine's one-cycle ``done``:

.. list-table::
   :header-rows: 1

   * - Phase
     - Engine
     - Memories
     - Planned cycles (2 lanes)
   * - ``PH_CLEAR`` (after reset, or U changed)
     - ``fde_seq``
     - ch0 to ch5, written with zero
     - 512
   * - ``PH_FFT_RX``
     - ``fde_xform``, forward, 4 hydrophones
     - receive bank pair
     - 5,200
   * - ``PH_MMSE``
     - ``fde_solver``
     - reads bank, ch0 to ch5; writes wk0, wk1 element 0
     - 9,300
   * - ``PH_IFFT``
     - ``fde_xform``, inverse, U users
     - wk0, wk1 element 0
     - 5,200
   * - ``PH_SLICE``
     - ``fde_decide``
     - wk0, wk1
     - 1,600
   * - ``PH_FFT_DEC``
     - ``fde_xform``, forward, U users
     - wk0, wk1 element 0
     - 5,200
   * - ``PH_UPDATE`` (good blocks)
     - ``fde_decide``
     - reads bank, wk0, wk1, ch0 to ch5; writes ch0 to ch5
     - 6,200

A phase engine gets with its ``start`` everything it needs: the bank index, U,
the noise variance, the gains, the training flag and the block exponents that
earlier phases reported. ``fde_xform`` gets the memory pair, the direction,
the element count (4 hydrophones or U users) and reports the transform's
exponent and output peak with its ``done``.

Each engine drives one ``mem_req_t`` per memory (12) and sees every slice's
``rdata``. ``fde_seq`` grants each memory to the engine of the current phase,
then to the formatter. The framer writes the filling bank, which no engine
uses. An assertion in ``fde_seq`` checks that no memory grants two requests in
one cycle.

The framer also writes zeros into the filling bank, so that a short block's
missing samples read as zero. The zero fill starts at each block event on
the bank that fills next: the other bank after an accepted block, the same
bank again after a discarded one. It writes one address of both memories a
cycle from address 511 down, pauses in each cycle in which the framer writes
a data word into the same bank, and ends where it meets the data, which grow
from address 0. From a block's event on, the fill of its bank stops at the
data extent of that event. ``fde_seq`` starts no transform on a bank while
the framer still requests it.

Block record and release timers
-------------------------------

At a block event the framer hands ``fde_seq`` a record: bank, U, noise
variance, loop gains, update shift, training block count, framing-error mark,
the dropped-packet mark and the age of the event (cycles from the last byte's
acceptance to the event pulse). ``fde_seq`` applies the spacing rule, starts
processing, and loads a free release timer with 40,000 - K - age - 1 and the
block's U, error mark, zero flag and decision buffer. It answers the framer
with ``accepted`` in the cycle after the event, and the framer fills the other
bank only after an accepted block.

A timer that reaches ``FRAME_LEAD`` = 32 asks ``fde_sym_tx`` for the frame,
and the formatter launches the first word exactly ``FRAME_LEAD`` cycles
after the request. The formatter re-phases ``sym_clk`` within that lead.

Clocks and resets
-----------------

``core_clk`` clocks all of ``fde_core`` except the ``smp_clk`` input side of
``fde_smp_rx``. That side is the FIFO's storage, its write pointer and the
write pointer's Gray register. Bytes are written into the FIFO at the
``smp_clk`` edge that samples them, with no register in between. The Gray
write pointer is synchronized into ``core_clk`` by ``fde_sync``, and the Gray
read pointer into ``smp_clk`` likewise. The FIFO has 8 entries of 11 bits: the
byte, a start-of-packet bit, an overflow bit and an end-of-packet bit. The
write side pushes an end-of-packet entry in the first idle cycle after a
packet.

In ``scan_mode``, ``fde_clock_mux`` puts the ``smp_clk`` domain on ``core_clk``.
``fde_reset_sync`` gives each domain its reset: asynchronous assertion, two
flops to deassert, and ``rst_n`` directly in ``scan_mode``. All flops use the
asynchronous reset of their domain.

Clock gates sit on every register group with an idle enable: the lanes, the
capture registers, the solver, the phase loops, the framer's assembly
registers and the transform's buffers. Their test enable is ``scan_mode``.

Test
----

``fde_mbist`` drives the 12 slices' BIST inputs in parallel. Each slice
compares its own read data against the expected pattern and keeps a sticky
fail flag. ``bist_fail`` is the OR of the 12 flags.

The test is March C- with one operation a cycle: 10 operations a word, 5,120
cycles in all. Its data background is ``01`` repeated over the word, so that
neighbouring bit lines always hold opposite values, and its complement. A read
is compared in the slice ``MEM_LATENCY`` cycles after its request, and its
fail flag is set at the end of that cycle. ``bist_done`` therefore rises 6
cycles after the last read's request, and in simulation 5,129 cycles after
``bist_mode`` rises at its pad. A second rising edge of ``bist_mode`` without
``rst_n`` restarts the test, but the fail flags keep their earlier state.

The RTL has the scan ports. ``scan_out`` is tied low, and ``scan_in`` and
``scan_en`` are read only after scan insertion.
