Chukar-BSD interface
====================

This document gives everything that can be seen at the ports and registers of ``chukar``, so that you can
integrate and verify the block from it. The arithmetic behind the data is in the specification
(``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, at least 80 ns
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, at least 80 ns
   * - ``beam_valid``
     - in
     - 1
     - clk
     - Beat valid
   * - ``beam_first``
     - in
     - 1
     - clk
     - First beat of a symbol or of a DMRS block
   * - ``beam_dmrs``
     - in
     - 1
     - clk
     - Beat belongs to a DMRS block
   * - ``beam_data``
     - in
     - 48
     - clk
     - Beam 2k in bits 23:0, beam 2k+1 in bits 47:24, each with I in the low 12 bits
   * - ``sym_valid``
     - out
     - 1
     - clk
     - One subcarrier of four layers
   * - ``sym_first``
     - out
     - 1
     - clk
     - Subcarrier 0 of a data symbol
   * - ``sym_data``
     - out
     - 96
     - clk
     - Layer l in bits 24l+23:24l, I in the low 12 bits
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Transfer error
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     -
     - Scan chain inputs (chain 11 on ``pclk``)
   * - ``scan_out``
     - out
     - 12
     -
     - Scan chain outputs

Every input port is sampled by a register of its clock domain, and every output comes from a register.

Beam stream
-----------

The beam stream is valid-only: the block never stalls it. A beat carries two beams. A data subcarrier
is eight beats carrying beams 0 to 15 in pairs, beam 2k in beat k. A data symbol is 792 subcarriers,
starting with ``beam_first`` on the first beat. Beats are counted only while ``beam_valid`` is high, so
gaps between subcarriers are allowed and cost nothing. A gap inside a subcarrier breaks it. After a reset, and after every DMRS block, beats are ignored until the next ``beam_first``.

A DMRS block is 352 consecutive beats with ``beam_dmrs`` high and ``beam_first`` on the first. Beat n
carries the channel estimates of beams 2k and 2k+1 (k = n mod 8) for layer (n / 8) mod 4 of group n / 32,
as 12-bit I/Q in sample units per unit symbol. The next data symbol must start at least 4,224 cycles after
the last beat of a block.

Symbol stream
-------------

Each data subcarrier leaves exactly 24 cycles after its first beat was on the port, with ``sym_valid``
high for one cycle. This holds for broken subcarriers too, so the latency is constant. A DMRS beat
produces no output. ``sym_data`` is zero when the subcarrier is broken or its group is not seeded. A
group is seeded at the first subcarrier of the first data symbol after its rebuild from a complete DMRS
block, and stays seeded until a core reset or an interrupted DMRS block.

Broken input
------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``beam_valid`` low between the first and the eighth beat of a subcarrier
     - The subcarrier is broken. Framing continues by beat count.
   * - ``beam_first`` on beat 1 to 7 of a data subcarrier
     - The subcarrier is broken. ``beam_first`` starts a new symbol or block with that beat.
   * - ``beam_dmrs`` without ``beam_first`` on any beat of a data subcarrier
     - The subcarrier is broken. The beat counts.
   * - Subcarrier 792 or later of a data symbol
     - Broken, and STATUS.SYMLEN is set
   * - ``beam_first`` before subcarrier 792 of a data symbol
     - STATUS.SYMLEN is set. The new symbol starts.
   * - A DMRS block interrupted before its 352nd beat
     - STATUS.DMRS_BROKEN is set, every group becomes unseeded, and no rebuild is queued. Further
       ``beam_dmrs`` beats are ignored until the next ``beam_first``. A ``beam_first`` that interrupts
       the block starts the next symbol or block with that beat.
   * - A data symbol that starts while the rebuilds after a DMRS block still run
     - STATUS.DMRS_GAP is set. A group whose rebuild has not ended by its first subcarrier keeps its
       previous filter, or outputs zeros if it was never seeded. Data rebuilds are dropped until the chain
       ends (STATUS.OVERRUN): a group whose offset 63 comes before the end keeps its filter, and is
       tracked and rebuilt in its next symbol.

Each broken subcarrier sets STATUS.BROKEN and adds one to BROKEN_COUNT.

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. Unlisted bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x43420001
     - Block identifier
   * - 0x004
     - NOISE
     - RW
     - 0x0100
     - Bits 15:0, noise term added to the Gram diagonal (shifted left by 8). Zero is read as 1 by the
       update engine.
   * - 0x008
     - TRK_OFFSET
     - RW
     - 9
     - Bits 4:0, offset of the tracker's gain shift
   * - 0x00C
     - SWAP_MARGIN
     - RW
     - 64
     - Bits 11:0, margin by which a neighbour beam must pass the weakest selected beam
   * - 0x010
     - STATUS
     - RW1C
     - 0
     - Sticky flags: bit 0 BROKEN, 1 SYMLEN, 2 DMRS_BROKEN, 3 DMRS_GAP, 4 OVERRUN
   * - 0x014
     - BROKEN_COUNT
     - RO, write clears
     - 0
     - Bits 15:0, broken subcarriers, saturating
   * - 0x018
     - SWAP_COUNT
     - RO, write clears
     - 0
     - Bits 15:0, beam swaps, saturating
   * - 0x01C
     - UPDATE_LAT_MAX
     - RO, write clears
     - 0
     - Bits 8:0, the largest number of cycles from a group's last tracked decision to the end of its
       rebuild
   * - 0x020
     - SEEDED
     - RO
     - 0
     - Bits 10:0, seeded groups. Bit 16, rebuilds after a DMRS block still running.

Any other address completes with ``apb_pslverr`` and reads zero.

NOISE, TRK_OFFSET and SWAP_MARGIN are staged. A write lands in the staged copy, which a read returns at
once. The stream takes the staged values at the next ``beam_first`` after the write has completed, so a
symbol never runs with mixed settings. The tracker, the monitor and the rebuild that follow a tracked
subcarrier use the settings of the symbol that carried it, and a reseed uses those of its DMRS block. A
write to a read-only register other than the clearing counters has no effect and completes without error.
If an event and a clearing write meet in the same cycle, the event wins: the flag or the count of one
stays set.

Access timing
-------------

The registers are held in the ``clk`` domain, so every access crosses a four-phase request and
acknowledge handshake. An access starts on ``apb_psel`` (``apb_penable`` is not needed to start it) and
takes 8 to 10 ``pclk`` cycles, setup phase included. An access that completes with ``apb_pslverr``
because of a core reset takes 2 to 10 cycles. An access that is held after ``presetn`` and then served
completes on the 13th or 14th ``pclk`` edge after the release, so it takes 12 to 13 cycles when it starts
in the first cycle after the release. Accesses never overlap, so their order on the bus is the order in
which they take effect. A write to NOISE, TRK_OFFSET or SWAP_MARGIN changes the staged copy on
the ``clk`` edge that raises the acknowledge. A ``beam_first`` in that same cycle still loads the old value.

A misaligned address, or any address above 0x020, completes with ``apb_pslverr`` and reads zero.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The ``clk`` domain returns to its reset state: configuration at its defaults, status and counters
       cleared, every group unseeded and no update pending. The memories keep their contents, but the
       output is zero until a complete DMRS block has been processed and the next data symbol starts.
       Beats are ignored while the domain is in reset, and a subcarrier in flight may or may not appear at
       the output. An access that is waiting for its acknowledge when the reset is seen completes with
       ``apb_pslverr`` and leaves every register at its reset value. An access that starts while the core
       is in reset, or in the two to three ``pclk`` cycles after the core has left reset, completes with
       ``apb_pslverr`` and has no effect.
   * - ``presetn`` alone
     - Only the APB state machine and the ``pclk`` half of the handshake are reset. The stream keeps
       running with its configuration. A write in flight either takes effect completely or not at all, and
       its response is lost. After the reset, the APB side waits until the ``clk`` side has dropped any
       acknowledge from before the reset. An access whose setup phase falls in that wait is held with
       ``apb_pready`` low and then served normally, so an access in the first ``pclk`` cycle after the
       release is served.
   * - Both together
     - Both domains return to their reset state. An access that starts while ``presetn`` is low, or in the
       wait after it, is held with ``apb_pready`` low. It then completes with ``apb_pslverr`` if the core
       is in reset or in the two to three ``pclk`` cycles after, and is otherwise served. When both resets
       are released together, an access in the first ``pclk`` cycle after the release is served.

Each reset must be held for at least 80 ns with both clocks running. It is synchronized by two plain flops
of its own clock, so the domain enters reset two to three of its clock edges after the reset falls and
leaves it two to three edges after the reset rises. The ``clk`` domain accepts beats from the third ``clk``
edge after ``rst_n`` rises, so start the first subcarrier four cycles or more after the release. The
handshake never deadlocks and never splits a write, whatever the phase at which either reset asserts. A
reset shorter than 80 ns is outside the specification: a write can then take effect although it was
answered with ``apb_pslverr``.
