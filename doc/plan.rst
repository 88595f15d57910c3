Chukar-BSD specification
========================

Chukar-BSD detects four spatial layers from sixteen DFT beams on one 100 MHz FR2 carrier at 120 kHz
subcarrier spacing. A symbol has 792 subcarriers (66 PRBs), handled in 11 groups of six PRBs (72
subcarriers). For every group the block keeps a 16 x 4 beamspace channel estimate, tracks it between DMRS
estimates from hard decisions on four tracked subcarriers, and rebuilds the group's 4 x 8 MMSE filter
over eight selected beams every symbol. The chip carries eight instances, one per carrier.

The block is closed flat on ASAP7 as one level, ``chukar``, at 800 MHz (1.25 ns) at the end-of-life
grade. What is seen at the ports and registers is specified in the interface document
(``doc/interface.rst``). This document gives the arithmetic, the schedule, the floorplan and the clocking
that the RTL, the reference model and the flow follow.

Data flow
---------

Beams enter on the west edge and symbols leave on the east edge. The tracking loop runs beside the
stream and writes new filters back into it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit (module)
     - Job
     - Storage
   * - ``ingress``
     - Frames symbols, subcarriers and groups by beat count. Writes the 16 beams of a subcarrier into one
       bank while the other bank is read, one selected beam a cycle, for the lanes. Holds the group
       state (active bank, pending, held, seeded). Routes DMRS beats to the tracker.
     - 2 x 16 x 24-bit banks, index register, sample copy
   * - ``detect_lane`` x4
     - Lane *l* forms layer *l* as the sum of eight complex products of selected beam and weight, then
       rounds and saturates to 12-bit I/Q.
     - 8 x 32-bit weight registers
   * - ``egress``
     - Packs the four layers into the 96-bit stream at a fixed latency. Forces zeros for a broken
       subcarrier or an unseeded group.
     - Output register at the east edge
   * - ``tracker``
     - On the tracked subcarriers 9, 27, 45 and 63 of each group, slices the four layers, forms the error
       of all 16 beams and corrects the channel with power-of-two gains. Accumulates each layer's phase
       correlation and keeps a snapshot of the channel before the first correction. Writes DMRS
       estimates into the channel memory.
     - Row buffers, snapshot (32 x 32 bits), four phase accumulators
   * - ``update_engine`` with ``UPDATE_LANES`` x ``update_lane``
     - Rebuilds the Gram matrix, factors it by LDL with four pivot divisions, forms the inverse and the
       filter, turns each filter row by minus its residual phase, writes the weights and the inverse,
       and writes the channel back turned by plus the residual phase.
     - Entry, Gram, L, D and inverse register files
   * - ``beam_monitor``
     - Averages the magnitude of each beam on tracked subcarriers and swaps in a neighbour beam that
       passes the weakest selected beam by the set margin. After a DMRS block it reseeds the averages
       from the channel and selects the eight strongest beams.
     - Averages and index sets in the magnitude memory
   * - ``cordic``
     - Pipelined CORDIC with 16 iterations, two a stage: vectoring, rotation and division. The update
       engine has priority over the beam monitor.
     - 10 pipeline stages
   * - ``apb_regs``
     - APB slave on ``pclk``. Configuration and status are held in the ``clk`` domain and reached
       through a request and acknowledge handshake.
     - Staged and effective configuration, status

Wrappers hold every technology cell: ``sram_64x256``, ``sram_256x32``, ``clock_gate``, ``sync_cell`` and
``reset_sync``. The sizing parameter is ``UPDATE_LANES`` (1 to 3). Its value is set in the runs record
from the first synthesis (see `Size`_).

Number formats
--------------

In the formulas below, rnd(v, s) is (v + 2^(s-1)) >> s for s > 0 with an arithmetic shift (round half
up), v for s = 0, and v << -s for s < 0. sat\ :sub:`w` clamps to a signed w-bit range, and msb(v) is
floor(log2 v) for v >= 1. Every complex word carries I in its low half.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Scale
   * - Beam sample y
     - 12-bit signed I/Q
     - sample units
   * - Channel H[b][l]
     - 16-bit signed I/Q
     - 16 x sample units per unit symbol
   * - DMRS estimate
     - 12-bit signed I/Q
     - sample units per unit symbol, stored as h << 4
   * - Decision s
     - (+/-1, +/-1)
     - QPSK, unit symbol per axis
   * - Detected layer x
     - 12-bit signed I/Q
     - 512 per unit symbol
   * - Weight W[l][t]
     - 16-bit signed I/Q
     - x = rnd(sum W y, 12)
   * - L, M
     - 18-bit signed, 14 fraction bits
     -
   * - D, Gram g
     - 18-bit, normalized by 2^nG
     -
   * - Angles
     - 16 bits
     - 2^16 is one turn

The reference model (``model/chukar_model.py``) implements every formula of this document bit for
bit, and the testbench compares every output bit with it.

Schedule of a subcarrier
------------------------

A subcarrier is eight consecutive beats, two beams a beat. Cycle 0 is the cycle its first beat is on the
port. The fixed schedule below gives a constant detection latency of 24 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0 to 7
     - Beats on the port, held in the input register one cycle later
   * - 1 to 8
     - Beats written into the receiving bank
   * - 2
     - Bank switch decided at a group's first subcarrier. Index set and weight fetch start, unless the
       lanes already hold this group's active bank (the same group at the previous decision, no switch).
   * - 2 to 9
     - Lane *l* reads tap *t* of its weight memory in cycle 2 + t and loads it in cycle 4 + t, each
       slot just after its last use by the previous subcarrier
   * - 9 to 16
     - Ingress broadcasts selected beam *t* in cycle 9 + t, in ascending index order. Tap 0 is selected
       in cycle 8, while the last pair is still being written, so that pair is taken from the input
       register.
   * - 10 to 17
     - The lanes receive tap *t* after one register stage across the die
   * - 11 to 21
     - Three-stage complex multiply (partial products of the upper and lower weight bytes, products,
       complex term) and the accumulator
   * - 22
     - Rounded and saturated lane results, egress control
   * - 23
     - Egress register (zero forcing, packing)
   * - 24
     - ``sym_valid`` at the east port register

Beats are counted only while ``beam_valid`` is high. A subcarrier is broken when ``beam_valid`` drops
inside it, when ``beam_first`` appears inside it or ``beam_dmrs`` on any of its beats, or when it is
subcarrier 792 or later.
A broken subcarrier still leaves at cycle 24 with zero data, so the latency stays constant. The tracker
and the beam monitor skip it, and a sticky status bit and a counter record it. Framing continues by beat
count after a gap and restarts at the next ``beam_first``.

Detection
---------

Lane *l* forms

x\ :sub:`l` = sat\ :sub:`12`\ (rnd(sum\ :sub:`t=0..7` W[l][t] y\ :sub:`t`, 12))

with the complex product (W\ :sub:`I` y\ :sub:`I` - W\ :sub:`Q` y\ :sub:`Q`, W\ :sub:`I` y\ :sub:`Q` +
W\ :sub:`Q` y\ :sub:`I`), an exact sum and one rounding. y\ :sub:`t` is the beam of the t-th entry of the
group's active index set.

Tracking
--------

The tracker acts on every tracked subcarrier (offsets 9, 27, 45 and 63 in the group) that is not broken
and belongs to a seeded group that is not held (see `Bank switching`_). It reads the group's four channel
rows and its inverse row, waits for the four detected layers, and then does the following.

1. Slice each layer: s\ :sub:`l` = (+1 if x\ :sub:`I` >= 0 else -1, +1 if x\ :sub:`Q` >= 0 else -1).
2. Form the error of every beam b = 0..15: e\ :sub:`b` = 16 y\ :sub:`b` - sum\ :sub:`l` H[b][l] s\ :sub:`l`.
   Because s is +/-1 per axis, this takes only additions.
3. Correct the channel: H[b][l] = sat\ :sub:`16`\ (H[b][l] + rnd(e\ :sub:`b` conj(s\ :sub:`l`), g\ :sub:`l`)).
4. Set each gain from the stored inverse: g\ :sub:`l` = clamp(E - msb(P\ :sub:`ll`) - TRK_OFFSET, 1, 15),
   with msb(P) read as 0 for P <= 1. A layer whose error variance is larger gets a larger gain.
5. Accumulate the phase correlation c\ :sub:`l` += x\ :sub:`l` conj(s\ :sub:`l`).
6. Write the four rows back.

At the group's first processed tracked subcarrier of a symbol, before its correction, the tracker clears
the phase accumulators and keeps the channel entries of the eight active beams as a snapshot. After the
correction of offset 63 it signals the update engine.

Beam monitor
------------

On every processed tracked subcarrier the monitor takes the magnitude of all 16 beams through the
CORDIC and updates the group's averages: avg\ :sub:`b` += (min(|y\ :sub:`b`|, 4095) - avg\ :sub:`b`) >> 2
(floor shift). It takes a tracked subcarrier only when it is idle: not while the reseed chain after a
DMRS block runs (until the engine ends group 10's reseed), and not while it still works on an earlier
step. A refused subcarrier leaves the averages and the index sets as they are; the tracker still
corrects the channel.

After offset 63 it writes the inactive bank's index set. It starts from the active set A. The candidates
are the beams outside A that neighbour a member of A (index plus or minus one within 0 to 15, so beams 0
and 15 are not neighbours). If the strongest candidate u (ties to the lower index) exceeds the weakest
member w of A (ties to the lower index) by more than SWAP_MARGIN, the new set is A without w and with u,
sorted. Otherwise the new set equals A. The set is written in every case, so the bank that the rebuild
fills never holds a stale set, and the rebuild waits for this write.

After a complete DMRS block the monitor reseeds every group in order. It reads the four channel rows, sets
avg\ :sub:`b` = min(4095, (sum\ :sub:`l` |H[b][l]|) >> 4), selects the eight strongest beams (ties to
the lower index) as the inactive bank's set, and hands the group to the update engine.

Update engine
-------------

A data rebuild of group *g* starts when both the tracker and the monitor have finished the group's offset
63. The engine latches the target bank tb (the inactive bank) and its index set S.

The monitor alone decides whether offset 63 falls inside the reseed chain: it reports the step it takes,
and the engine takes the tracker's end of offset 63 only for that group. A tracker end without it, because
the monitor refused the step inside the chain or because a rebuild still runs, drops the rebuild and sets
STATUS.OVERRUN. The group is then not held, and the tracker, the monitor and the engine take it again at
its next symbol. A rebuild that the engine takes always starts, as soon as the monitor's step ends, so a
group is held only by a rebuild that starts.

Phase
   The detected phase of layer *l* is phi\ :sub:`l` = angle(c\ :sub:`l`), detected symbol against decision.
   The phase that the tracker's corrections have already put into the channel is theta\ :sub:`l` =
   angle(sum\ :sub:`k` conj(H\ :sub:`before`\ [k][l]) H[k][l]) over the snapshot's beams. The residual is
   r\ :sub:`l` = phi\ :sub:`l` - theta\ :sub:`l`. The sum is scaled down by the smallest arithmetic shift
   (no rounding) that brings both parts into 18 bits before the vectoring.
Gram matrix
   A\ :sub:`ij` = sum\ :sub:`k` conj(Hs[k][i]) Hs[k][j] over the eight selected beams, plus NOISE << 8 on
   the diagonal. nG is the smallest shift that brings the largest diagonal entry below 2^17, and
   g = A >> nG. By the Cauchy-Schwarz inequality the off-diagonal entries then fit too. Only the entries
   with i <= j are formed and shifted, and g\ :sub:`ji` is the conjugate of g\ :sub:`ij`.
LDL
   For j = 0..3 and k < j: V\ :sub:`jk` = sat\ :sub:`18`\ (rnd(L\ :sub:`jk` D\ :sub:`k`, 14)),
   D\ :sub:`j` = clamp(g\ :sub:`jj` - rnd(sum Re(V\ :sub:`jk` conj(L\ :sub:`jk`)), 14), 1, 2^17 - 1).
   The pivot D\ :sub:`j` is normalized to d = D << (16 - p) with p = msb(D), and the CORDIC division gives
   q ~ 2^32 / d. For i > j: N\ :sub:`ij` = sat\ :sub:`20`\ (g\ :sub:`ij` - rnd(sum V\ :sub:`ik`
   conj(L\ :sub:`jk`), 14)) and L\ :sub:`ij` = sat\ :sub:`18`\ (rnd(N\ :sub:`ij` q\ :sub:`j`, 2 + p\ :sub:`j`)).
Inverse
   M = L^-1 with M\ :sub:`ij` = sat\ :sub:`18`\ (-(L\ :sub:`ij` + rnd(sum\ :sub:`j<k<i` L\ :sub:`ik`
   M\ :sub:`kj`, 14))). With pmin the smallest pivot exponent, r\ :sub:`k` = rnd(q\ :sub:`k`, p\ :sub:`k` -
   pmin), U\ :sub:`ki` = sat\ :sub:`18`\ (rnd(M\ :sub:`ki` r\ :sub:`k`, 16)) and P\ :sub:`ij` =
   sat\ :sub:`18`\ (rnd(sum\ :sub:`k>=max(i,j)` conj(U\ :sub:`ki`) M\ :sub:`kj`, 14)). P is formed for
   i <= j with the imaginary part of P\ :sub:`ii` dropped, and P\ :sub:`ji` is the conjugate of
   P\ :sub:`ij`. The exponent E = pmin + nG goes with P.
Filter
   W[l][k] = sat\ :sub:`16`\ (rnd(sum\ :sub:`m` P[l][m] conj(Hs[k][m]), E - 11)).
Rotation
   Filter row *l* is turned by -r\ :sub:`l` and every channel entry of layer *l* by +r\ :sub:`l`, both in
   the CORDIC. The turned values are saturated to 16 bits. Turning the filter row by minus the detected
   phase and the channel column by plus it keeps the stored channel and the filter consistent, and taking
   only the residual avoids correcting twice the phase that the tracker has already absorbed.
Write
   The weights go to bank tb, the inverse to the inverse row, the channel rows back to the channel
   memory. The group becomes pending.

A reseed rebuild after a DMRS block runs the Gram, LDL, inverse and filter steps only, with no rotation and
no channel write-back.

Update budget with two lanes, from the last tracked decision:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles (plan)
   * - Tracker correction of offset 63 and monitor index write
     - 40
   * - Read four channel rows, phase vectoring, absorbed-phase sums
     - 30
   * - Gram matrix, 80 complex MACs
     - 46
   * - LDL, four pivots with one CORDIC division each
     - 88
   * - Inverse from L and D
     - 30
   * - Filter (128 complex MACs), rotation and weight writes overlapped
     - 82
   * - Channel write-back, inverse row, pending flag
     - 20
   * - Total, against 384
     - 336

In the RTL the tracker signals the end of its write-back 26 cycles after slicing offset 63, and a data
rebuild with two lanes ends at most 347 cycles after that decision in the update engine's unit bench, with
grants withheld at random. The bench
prints the largest figure of every run as ``FIGURE update_latency_cycles``. With one lane the same schedule
takes about 463 cycles, so one lane is not used. A reseed takes about 140 cycles a group in the monitor.
In the top-level bench runs of `function-04` without data inside the chain, group *g*'s reseed ends
143 + 280 (*g* + 1) cycles after the block's last beat and the whole chain 3,223 cycles after it. Data
inside the chain can only delay it, since the tracker comes first at the channel memory.

CORDIC
------

The CORDIC follows the iteration of "CORDIC算法在FPGA中的高效实现:从原理到ZipCPU开源项目实战" (section
2.2) with the gain applied at the output. The arctangent table is ATAN[i] = round(atan(2^-i) 2^16 / 2pi)
for i = 0..15, and the gain constant is 19898 (K x 2^15). Internal x and y are 24 bits wide with three
guard bits. All three updates of an iteration use the old values.

.. list-table::
   :header-rows: 1

   * - Mode
     - Start
     - Iteration i (d = +1 if the test holds)
     - Result
   * - Vectoring
     - x, y << 3. If x < 0, negate both and start z at 0x8000.
     - y >= 0: x += y >> i, y -= x >> i, z += ATAN[i]
     - magnitude rnd(x 19898, 18), angle z. A zero input gives zero.
   * - Rotation
     - x, y << 3, z = angle. If 0x4000 <= z < 0xC000, negate x and y and subtract 0x8000.
     - z >= 0: x -= y >> i, y += x >> i, z -= ATAN[i]
     - sat\ :sub:`18`\ (rnd(x 19898, 18)), likewise y. The input turns counter-clockwise.
   * - Division
     - y = 2^16, q = 0, x = d in [2^16, 2^17), without guard bits
     - y >= 0: y -= d >> i, q += 2^16 >> i
     - q, about 2^32 / d

With d = -1 the signs of the updates flip. An issue in cycle t gives its result in cycle t + 10.

DMRS blocks
-----------

A DMRS block is 352 consecutive beats flagged by ``beam_dmrs``, with ``beam_first`` on the first beat.
Beat n carries beams 2k and 2k+1 of group n / 32, layer (n / 8) mod 4, pair k = n mod 8. Each estimate
is stored as h << 4.

The first beat clears every pending bit and the phase accumulators, and abandons any update or reseed in
flight. A block is complete when all 352 beats come on consecutive cycles. Only then is the reseed chain
queued: for each group in order the monitor reseeds it and the engine rebuilds it. A group becomes seeded
at the bank switch that installs its first rebuild after the block. The next data symbol must start at
least 4,224 cycles (11 x 384) after the block's last beat, which leaves margin over the length of the
chain given under `Update engine`_.

A block that is interrupted (``beam_valid`` or ``beam_dmrs`` drops, or ``beam_first`` returns) is flagged,
clears every seeded bit and queues nothing. DMRS beats are then ignored until the next ``beam_first``.
Groups therefore send zeros instead of filters built from a partly written channel.

Bank switching
--------------

Each group has an active bank bit, which selects both its weights and its index set, a pending bit, a
held bit and a seeded bit. Reset clears all four. The engine writes the inactive bank and then sets
pending. In cycle 2 of the group's first subcarrier of a data symbol, a pending group switches banks and
becomes seeded.

A group is held from the start of its data rebuild until the switch that installs the rebuild. The first
beat of a DMRS block releases every group. The tracker and the beam monitor skip the tracked subcarriers
of a held group, so its filter, index set and channel always come from one rebuild.

In full-length symbols a group's next subcarrier comes at least 5,700 cycles after its last tracked
decision, long after the rebuild has ended. A short symbol can bring it before the end. A data rebuild
ends 318 to 384 cycles after the decision, and the pending bit is seen one cycle later. The outcome
depends on when cycle 2 of the group's next first subcarrier comes, counted from the decision:

.. list-table::
   :header-rows: 1

   * - Cycle 2 after the decision
     - Outcome
   * - Under 319 cycles
     - The group keeps its filter for that symbol and its tracked subcarriers are skipped. It switches
       at its first subcarrier after the rebuild has ended.
   * - 319 to 384 cycles
     - Either outcome, depending on how long the engine's memory requests waited. The model leaves the
       group's outputs unchecked until the next DMRS block.
   * - 385 cycles or more
     - The group switches.

With back-to-back symbols of n subcarriers, group 0 keeps its filter for one symbol when n is 105 or
less and switches every symbol when n is 114 or more. Outside the middle row the switch point depends
only on the stream, and the model predicts every output bit.

Memories and arbitration
------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents and address
     - Clients, in priority order
   * - ``u_chan_ram0``, ``u_chan_ram1``
     - fakeram7_64x256
     - H, row = group x 4 + layer. ram0 holds beams 0 to 7, ram1 beams 8 to 15. Both are accessed together
       as one 512-bit row.
     - tracker (corrections, DMRS), update engine, beam monitor
   * - ``u_inv_ram``
     - fakeram7_64x256
     - Inverse row of each group: P\ :sub:`ll` (18 bits each) in bits 71:0, E in 79:72, the six upper
       off-diagonal entries as 14-bit I/Q (P >> 4) from bit 80.
     - tracker, update engine
   * - ``u_mag_ram``
     - fakeram7_64x256
     - One row a group: 16 averages of 12 bits in 191:0, bank 0 index set in 223:192, bank 1 in 255:224
       (tap t at 4t).
     - ingress, beam monitor, update engine
   * - ``u_weight_ram[0..3]``
     - fakeram7_256x32
     - Filter row of layer *l*. Address = bank, group (4 bits), tap (3 bits).
     - lane *l*, update engine

Every macro is single-ported and has no write mask, so a partial update is a read followed by a full-row
write. Read data is registered beside the macro, so a read issued in cycle t returns in cycle t + 2.
Grants are fixed-priority and combinational, and a client holds its request until granted. Stalls fall on
the update engine and the beam monitor, never on the stream.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - Core
     - ``clk``
     - 1.25 ns
     - 10 ns
   * - APB, asynchronous to ``clk``
     - ``pclk``
     - 10 ns
     - 10 ns

In ``shift`` mode ``scan_en`` is 1 and 12 chains are stitched by location, eleven on ``clk`` and one on
``pclk``, never mixing clocks. ASAP7 scan flops have no asynchronous reset, so every register but the
synchronizers uses a synchronous reset from its domain's ``reset_sync``. That synchronizer is two plain
flops of the destination clock, so both the assertion and the release of a reset reach the synchronous
reset pins on timed edges. An asynchronous assertion would reach some registers of a multi-bit transfer
and not others. Clock gates take ``scan_en`` on their test enable and open while their domain is in
reset, so gated registers receive their reset.

Each reset must last at least 80 ns. That covers the two synchronizer stages, the reset tree and two
edges through every clock gate in the slower (``pclk``) domain.

Floorplan
---------

The outline is fixed since RTL freeze. The frozen scan netlist holds 29,230 um\ :sup:`2` of cells and
macros, and 52% utilization of a core 1.6 times as wide as high, on whole sites (0.054 um) and pairs of
rows (0.27 um), gives a core of 299.808 x 187.380 um. Four rows of margin in y, and 1.6 times that in x, make a die of
303.264 x 189.540 um (57,481 um\ :sup:`2`). These numbers stand in the flow's settings and are not recomputed
from later netlists.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
   * - Die
     - 0, 0
     - 303.264, 189.540
   * - Core
     - 1.728, 1.080
     - 301.536, 188.460

The four 64x256 macros sit on the north edge, west to east the magnitude memory, the channel pair and the
inverse memory. Each is mirrored so that its pins face east, and each pin edge faces a channel of its own,
28 um wide, up to the back of the next macro. The channel east of the inverse memory opens into the update
engine's area. The row is 245 um long and centered on the core, so the tracker and the row datapath lie
below the channel pair and the update engine below the inverse memory.

A channel is sized from its macro's 521 signal pins, which lie on M4 at the 48 nm pitch along the edge.
Every escape turns onto a vertical layer (M3, M5 or M7). After the global-route adjustments and the via
stacks of the grid these give about 45 tracks per micron of channel width, so the escapes alone need
about 12 um and at most half of the tracks need 23 um. The 256 read registers and the hold buffers of the
macro inputs take about 170 um\ :sup:`2`, or 5 um of the 46.8 um channel height at 70% density. A
soft placement blockage 4 um wide lines each pin edge and is kept free for those hold buffers.

The four weight macros sit on the south edge in the east half. Each faces west into the bay of its own
lane, and each lies under a VDD and VSS pair of M9 straps (see `Power grid`_), one pair in two, so that
every bay between them has a pair of its own. The bays are 20 to 25 um wide.

::

    N  [MAG>] ch [CH0>] ch [CH1>] ch [INV>] ch     (> pins east, ch 28 um)
       monitor      tracker, row datapath    update engine
    W  ingress === beam broadcast ===> lanes 0-3 ===> egress  E
       apb/cdc       cordic      [<W0] [<W1] [<W2] [<W3]
    S  apb, pclk, presetn, clk, rst_n, scan pins

The beam pins are on the west edge and the symbol pins on the east edge, both on M4 and below the macro
row. The APB, clock, reset and scan pins are on the south edge on M5, with the clock at its middle.
Signals stay on M1 to M7.

Power grid
----------

The grid uses M1 and M2 rails, horizontal M8 straps and vertical M9 straps, with via stacks from the
M9 straps down to the rails and to the macros' M4 pins. The M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the row edges
     - 0.018
     - 0.54 each net
   * - M8
     - horizontal straps midway between two rails
     - 0.08
     - 11.34 each net
   * - M9
     - VDD and VSS pairs, 1.2 um apart
     - 0.8
     - 7.2 a pair, and a strap beside each rail end (below)

The 3% drop target (21 mV at 0.7 V) is shared with the top level, and the block takes 1% of it (7 mV).
The pitch of the M9 pairs sets both the drop and the routing cost of the grid. Every pair carries two
columns of two-cut stacks, one to each rail of its net, and every stack crosses M3 to M7. At 75 mW (TT,
each SRAM at 2 mW) the cells draw about 84 mA, or 0.9 uA per micron of rail. A rail fed at both ends
by stacks L apart drops I L\ :sup:`2` R / 8, with R about 27 ohm/um for the M1 and M2 rails in
parallel.

.. list-table::
   :header-rows: 1

   * - Pair pitch (um)
     - Stacks
     - Rail drop (mV)
     - Stack drop (mV)
   * - 7.2
     - 29,000
     - 0.2
     - 0.2
   * - 14.4
     - 12,000
     - 0.6
     - 0.5
   * - 28.8
     - 6,000
     - 2.5
     - 1.0
   * - 43.2
     - 4,000
     - 5.7
     - 1.5

The average drop alone would allow a pitch of about 35 um, but the worst drop is local. A cell that draws
a current I midway between stacks L apart drops I L R / 4, and the bays between the north memories hold
the magnitude memory's read registers and large clock-tree buffers, so the pitch is 7.2 um. One pair
every 14.4 um is placed first, and the macro placement follows it, so that every macro lies under a whole
pair and every channel or bay between macros holds a pair (with channels of 28 um and bays of 20 um,
14.4 um is the widest pitch that serves both). A second pair stands midway between every two. The pairs
are centered on the core, so that the rail ends beyond the outer stacks are under 7 um.

A rail stops at each core side and at each memory's halo, and beyond the last stack of its net it is fed
from one side only. A rail end of length L drawing I per micron drops I L\ :sup:`2` R / 2, four times the
drop midway between two stacks 2L apart, and a strap standing in a halo feeds no rail. So wherever a
net's nearest strap lies more than 1.5 um from a rail end, the grid adds one M9 strap of that net as near
to the end as the 1.2 um gap to the other straps allows (``PDN_END_REACH``); the floorplan's memories
take 14 such straps.

The M8 straps are narrow enough to let the stacks of both nets pass beside them, since a strap over a
rail would cut that rail off from the M9 pair above it. Each strap lies exactly midway, 75 nm from the
stack pads on either side. Each macro's M4 supply pins are reached by stacks from the pair over it, and
the flow stops at the floorplan if a macro has no stack on either net.

The last sign-off that measured the drop, on the routed database of ``full-08``, whose grid is this one,
gave a worst drop of 5.49 mV (0.78%) on VDD and 4.80 mV (0.69%) on VSS, at clock-tree buffers near the
weight memories: within the block's share (estimates, with each SRAM at 2 mW). The layout of the current
RTL has not yet been through sign-off.

Clock tree
----------

The core clock enters at the middle of the south edge. A BUFx24 at the pin drives the tree's root, which
lies at the middle of the registers about 90 um further north. The tree above the leaves is built of
SLVT BUFx16f and BUFx24 buffers about 70 um apart and routed on M6 and M7, for lower resistance over
life. The SLVT buffers cost under 2% of the instances against the 25% SLVT limit.

Every clock gate drives at most 32 registers. A gate of the RTL with more registers is copied once for
every group of about 32 registers near each other, and each copy sits at the middle of its group. The
copies share the original's clock, enable and test enable. Every clock gate is an ICGx4 in SLVT, which
has the clock pin load of the ICGx2 and twice its drive. In ``full-04`` the latest sinks hung under an
ICGx2 whose output rose in 80 ps into its two-level tree. Without the split, the
snapshot gate of the update engine (1,184 registers) and the tracker's row gates (about 550 each) got
deep trees of their own, and the tree builder delayed every other branch to match them.

The tree builder balances the gated branches only coarsely, so every clock gate whose registers arrive
more than 20 ps before the median of the ungated registers gets a chain of BUFx2 buffers in front of its
clock pin. The eight SRAM clock pins are taken off the clock net while the tree is built, because the tree
builder would give them a tree of their own. Each then gets a BUFx6f of its own, fed from the tree level
whose arrival puts the SRAM at the early edge of the register arrivals, but never before the earliest
register. One level takes 20 to 25 ps, and in ``full-04`` such a move put every SRAM 6 to 20 ps ahead of
the registers, which widened the window over all sinks to 87 ps. An SRAM clock pin is 25 fF, about
fifty register clock pins, and a late SRAM clock turns the 50 ps hold of each SRAM input into a chain of
hold buffers.

The insertion delay of 350 ps at SS is split by level as follows. Every figure is late and derated (1.11
on cells, 1.05 on nets). The latest path of the tree built on the placed database (``cts-01``, placement
parasitics) is given beside it. Its trunk is 23 ps over budget, which leaves 13 ps of the margin for the
routed wire, so the routed figure is the one that decides.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget (ps)
     - ``cts-01`` latest register (ps)
   * - Pin to the tree's root, through the pin buffer
     - 50
     - 51
   * - Trunk on M6 and M7, balancing buffers included
     - 190
     - 213
   * - Clock gate
     - 25
     - 20
   * - Leaf buffers and wire
     - 50
     - 54
   * - Margin for routed wire and detours
     - 35
     -
   * - Total
     - 350
     - 337

The targets are 80 ps of skew and 350 ps of insertion delay over every sink, SRAM clock pins included,
and at least 90% of the wire above the leaves on M6 and M7. The port budgets are applied after the tree,
counted from the mean clock arrival at the registers.

Timing budget
-------------

At SS (0.63 V, 100 C) late cell delays are derated by 1.11 (5% OCV and 6% aging) and nets by 1.05, with
0.95 early. Hold is also checked at FF with 1.08 late on clock cells. The SRAMs have only a typical view, so
they take 10% variation instead of 5%: 1.16 late at SS and 0.90 early. After 35 ps of uncertainty, a stage
has about 1,040 ps of underated delay, so the RTL is written for about 850 ps of logic at synthesis. Every
complex multiply takes two stages, the CORDIC takes two iterations a stage, and every SRAM read is
registered next to the macro. Figures that rest on the typical-only SRAM views are estimates.

The SDC sets 70 ps of maximum transition on data and 45 ps on clock paths, at SS. OpenSTA applies the
clock-path limit to no pin once the clocks are propagated, so neither the flow's repairs nor sign-off
hold the clock nets to it. The ECO on the routed database aims every clock net pin at 40 ps instead
(tree buffers and inverters, clock gates, memory and register clock pins), and ``make
report-physical`` checks every such pin against 45 ps at SS. The ECO splits a net with slow pins among
copies of its driver, leaves the three nets below each clock port alone (a copy loads the net above it),
and upsizes the driver of a single slow load: a memory's clock buffer to BUFx16f, and a clock gate that
drives the root buffer of its gated tree to ICGx8DC. A second ECO pass times the first pass's routed
wires, splits again, and moves the driver of a top net with a load pin over 60 ps toward its loads, to
the point where the worse of the net it drives and the net that feeds it is fastest. Port budgets are 560 ps of input delay on the beam stream,
625 ps of output delay on the symbol stream and 4 ns each way on APB.

Size
----

The first synthesis counts the cells and sets ``UPDATE_LANES`` to the value nearest 49,000 instances
among those whose update schedule meets 384 cycles. With one lane the schedule misses 384 cycles, and two
lanes came nearest (``synth-01`` in the runs record), so ``UPDATE_LANES`` is 2.

The estimate of 49,000 instances assumed about 46,000 cells for the units. The frozen RTL synthesizes to
160,783 instances (flat, with buffers and ties), so the planned size is corrected to about 150,000
instances. Sign-off's ceiling is 1.5 times the locked 200,000 cells, twice the planned size, and the fixed
outline and the utilization limit of 70% bound any growth more tightly. The breakdown below comes from a
synthesis that keeps the hierarchy, which gives 176,885 instances, 10% more than the flat netlist,
because no logic is shared or removed across module boundaries.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Share
   * - Update engine with two update lanes (each lane 20,221)
     - 83,955
     - 47%
   * - Detection lanes, four (each 7,974)
     - 31,896
     - 18%
   * - Tracker
     - 24,080
     - 14%
   * - CORDIC
     - 15,687
     - 9%
   * - Beam monitor
     - 8,257
     - 5%
   * - Ingress
     - 5,863
     - 3%
   * - Top level, wrappers, clock gates and synchronizers
     - 5,290
     - 3%
   * - APB registers
     - 1,186
     - 1%
   * - Egress
     - 671
     - under 1%
   * - Total
     - 176,885
     -

The update lanes dominate: each holds four 20 x 18 multipliers split into half-products, a 42-bit
accumulator and the shift, round and saturate stage. No logic is added or removed to move the count.

Verification
------------

The reference model writes the stimulus and the expected outputs of every bench run into
``tests/cases``. The testbench drives them, checks every output bit and the 24-cycle latency of every
subcarrier, and prints the figures that the sign-off goals read. The model's own tests check the
arithmetic against floating point and the tracking loop's convergence after a phase step.

RTL freeze
----------

The RTL is frozen at commit 82d7971, the last change to ``rtl/``. The first full pass ran on it from
synthesis to GDS and through the whole sign-off run (``full-03`` in the runs record). A later change to
the RTL needs a reason from a report, a review or a failing test, named in its commit message and in the
runs record. The open items that may give such a reason are listed in ``signoff/pending``.
