Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers with no part in it,
each working concrete cases through it. A second review later worked five more cases through the plan,
and the revision at RTL freeze was reviewed twice more.
Each row gives the failing case, its severity, the fix now in the specification, and the test or run
that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a DMRS block the monitor had to take 704 channel entries through the CORDIC within the
       352-cycle block and could not read the channel memory, so most groups would select beams from
       stale averages.
     - high
     - The monitor reads the channel memory. After a block it reseeds each group from its four rows just
       ahead of the group's rebuild. The chain ends about 3,300 cycles after the block.
     - Bench run ``workload`` (selection and filters after a block are compared with the model)
   * - R2
     - The filter step needs the 32 selected channel entries late in the update, but the plan kept none.
     - medium
     - The engine keeps the selected entries in a register file. Gram and LDL use the channel as read,
       and the filter rows are turned on their way out.
     - Update-engine unit test (``tests/unit/update_engine_tb.sv``), bench run ``workload``
   * - R3
     - With one update lane the schedule misses 384 cycles, and the rule "lanes nearest 49,000 instances"
       could pick it.
     - high
     - ``UPDATE_LANES`` is chosen nearest 49,000 only among values whose schedule meets 384 cycles.
     - Runs record of the first synthesis, ``FIGURE update_latency_cycles`` in every bench run
   * - R4
     - A register behind a clock gate whose enable is low in reset sees no edge and drives X after reset.
     - high
     - The ``clock_gate`` wrapper opens while its domain is in reset. The 80 ns minimum covers two gated
       edges.
     - Four-state Icarus run starting with X in every flop and SRAM
   * - R5
     - With configuration in both domains, one reset alone leaves software reading values that the
       stream does not use.
     - high
     - One copy of the configuration, in the ``clk`` domain. ``presetn`` resets only the APB side.
     - Bench runs ``reset_core``, ``reset_apb`` and ``reset_both``
   * - R6
     - A DMRS block set every group seeded before its rebuild, and a stale pending bit could switch a
       group onto a bank in the middle of being rewritten.
     - medium
     - A group becomes seeded at the switch that installs its first rebuild after the block. The block
       clears every pending bit and abandons any update in flight. The engine latches its target bank.
     - Bench runs ``dmrs_close`` and ``cut`` (a block cut inside the reseed chain of the block before,
       at three points of the chain)
   * - R7
     - A gap inside a subcarrier, or a DMRS block starting inside it, made the lanes emit a wrong vector
       with no flag.
     - medium
     - Such a subcarrier is broken. It leaves at cycle 24 with zero data and is counted.
     - Bench run ``broken``
   * - R8
     - The SRAMs have only a typical view. The 0.95 early derate is not enough for such instances, and
       their 50 ps input hold needs buffers the budget did not show.
     - medium
     - The SDC derates the SRAMs 1.16 late and 0.90 early at SS. About 3% of cell area is reserved for
       hold buffers at their inputs. Macro-path slack is marked as an estimate.
     - ``constraints/grade.tcl``, sign-off timing, own hold-buffer area script
   * - R9
     - The locked cell ceiling of 98,000 lets synthesis hold three times the estimate.
     - medium
     - Not changed. The ceiling is twice the estimate, and the cells are counted at the first synthesis.
     - Runs record of the first synthesis
   * - R10
     - Sign-off reads the clock slew bar at the typical corner, and skew and insertion delay have no
       locked goal.
     - medium
     - The SDC sets 45 ps on clock paths, held at every corner. Skew and insertion delay are measured by
       the project's own script, with the SRAM clock pins.
     - Own clock-tree script after the tree is built
   * - R11
     - The latency goals read only the workload run, so a netlist that is late after a reset or a DMRS
       block would pass.
     - medium
     - The goals bound the largest detection latency over every run to 24, its spread to zero and the
       largest update latency to 384. Every run that carries data prints the figures.
     - Every bench run, on RTL and netlists

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stored channel was turned the same way as the filter rows. After a 10 degree step the channel
       stands at -10 degrees, and the output phase error alternates and grows.
     - high
     - The phase is the detected symbol against the decision. Filter rows turn by minus the residual and
       the written-back channel by plus it.
     - Model test ``test_phase_step_small_gain_converges``, bench run ``phase``
   * - S2
     - After a beam swap, the bank that the next rebuild fills could keep an older index set, so weights
       and indices disagree. Nothing ordered the swap before the rebuild.
     - high
     - After every fourth tracked subcarrier the monitor writes the inactive set as the active set plus
       any swap, and the rebuild waits for that write and uses that set.
     - Bench runs ``swap`` and ``workload``
   * - S3
     - An asynchronous reset assertion reaches synchronous reset pins untimed, so part of an APB transfer
       could be cleared while its request is not.
     - medium
     - The reset synchronizer is two plain flops of the destination clock, so both edges of a reset are
       timed.
     - Bench run ``reset_both`` (reset in every cycle of a handshake), sign-off crossings
   * - S4
     - The tracker's corrections already move the channel towards the phase error, and the engine turned
       the filter by the full error again.
     - high
     - The engine turns by the residual: the detected phase less the phase that the corrections put into
       the channel since the snapshot.
     - Model test ``test_phase_step_half_gain_no_double_correction``, bench run ``phase``
   * - S5
     - An interrupted DMRS block had no defined outcome and could seed groups from a partly written
       channel.
     - medium
     - Rebuilds are queued only after 352 gap-free beats. An interrupted block clears every seeded bit,
       and DMRS beats are ignored until the next ``beam_first``.
     - Model test ``test_interrupted_dmrs_unseeds_every_group``, bench runs ``dmrs_close`` and ``cut``

Revision at RTL freeze
----------------------

The floorplan, grid and clock tree sections were revised after the first full pass (``full-03``) and
reviewed twice by reviewers with no part in them, first as proposed and then as specified. C1 to C4 come
from the first reading and D1 to D5 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The farthest registers lie 337 um from the clock pin, and an ideal tree of BUFx24 every 100 um on
       M7, a clock gate and a leaf buffer already takes about 315 ps of the 350. Each SRAM clock pin is
       25 fF and made the register leaf it shared late. The first pass measured 427 to 503 ps.
     - high
     - The specification splits the 350 ps by level. The tree is SLVT, 70 um between buffers, behind a
       buffer at the pin. Gates with more than 32 registers are split, and each SRAM has a driver of its
       own at the early edge.
     - ``cts-01`` (structures A to G), clock tree stage of ``full-04``, ``make report-physical``
   * - C2
     - The router's violations lay over the whole die, while the grid put about 29,000 two-cut stacks
       through M3 to M7 for a drop of about 0.5 mV of the 21 mV allowed.
     - high
     - The M9 pairs are 14.4 um apart, which the channels and bays set, and the stacks fall to 12,038.
       The specification derives the pitch from the drop and the tracks.
     - ``place-05``, global and detailed route of ``full-04``, sign-off's ir check
   * - C3
     - The router held 47.8 GB of a 48 GB machine for 3 h 50 min, and its memory follows the routed
       share of the die, not the threads.
     - high
     - The router runs alone, with the jemalloc allocator and any swap that the flow adds itself, and its
       peak memory and time per iteration are recorded. Fewer stacks and hold buffers cut what it holds.
     - Detailed route of ``full-04``
   * - C4
     - With 625 ps of output delay, a late egress register would miss setup at the symbol outputs, so
       the budget would depend on the insertion delay.
     - none
     - None needed. The port budgets count from the mean clock arrival at the registers, which moves
       with the tree.
     - Sign-off's port skew and slack checks
   * - D1
     - The trunk of the ``cts-01`` tree is 213 ps against 190 in the budget, which leaves 13 ps of the
       35 ps margin for the routed wire.
     - high
     - The budget states that every figure is derated at SS, and the routed database decides. A routed
       figure over 350 ps stays listed with the level that limits it.
     - ``make report-physical`` on the routed database of ``full-04``: 350.8 ps, still listed
   * - D2
     - An M9 strap of the pair over the channel memory CH0 ends 0.6 um past its pin edge, so a column of
       stacks would stand where the 521 escapes turn.
     - none
     - None needed. Rows, and with them the rails and stacks, stop 2 um from every memory (the halo),
       so no stack lands within 2 um of a pin edge. The strap itself is on M9, above the signals.
     - Floorplan stage of ``place-05``
   * - D3
     - The RTL freeze section still listed the instance count above the size ceiling, which the lock
       now sets at 300,000.
     - medium
     - The text now refers to the pending list only, and the size row has left it.
     - Sign-off's size check
   * - D4
     - The flow stopped only on a memory with no stack, yet one stack of about 23 ohm would drop 66 mV at
       2.9 mA.
     - low
     - The flow stops when a memory has fewer than ten stacks on either net. Each has 55 to 183.
     - Floorplan stage
   * - D5
     - The drop alone allows about 35 um rather than "28.8 um or more", one net's rail ends reach 6.9 um,
       and the die margin in x is 1.6 times that in y.
     - none
     - Corrected in the text.
     - None needed

Known weaknesses
----------------

These were found by unit benches and by reasoning, and are not fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - ID
     - Case
     - Status
   * - W1
     - A beam-monitor update must end before the next tracked subcarrier replaces the sample copy (144
       cycles, 80 after a cut symbol). If the update engine holds the CORDIC for more than about half of
       that window, the late subcarrier's averages are dropped with no status.
     - Open. The monitor's unit bench passes with the engine on the CORDIC half the time and fails at 60%.
       The bench runs on the whole design show no loss.
   * - W2
     - The design synthesizes to 160,783 instances, three times the estimate of 49,000. The update
       engine and the tracker hold most of the difference.
     - Accepted at RTL freeze: the planned size is corrected to about 150,000 and the lock's ceiling to
       300,000 (specification, Size). No logic was added or removed to move the count.
   * - W3
     - A variable part-select write into a wide register (``row[32 * tag +: 32]``) is written by Yosys
       as a select with a negative offset, which Verilator evaluates differently from the language
       standard, so a flattened netlist can fail a bench that the RTL passes.
     - Avoided in the RTL: such registers are written word by word in a generate loop.
   * - W4
     - The clock tree's insertion delay was 480 to 530 ps at SS against the specification's 350 ps, with
       an H-tree ten levels deep and deep trees behind the largest clock gates.
     - Restructured (C1). 336.7 ps after the clock tree stage of ``full-04`` with placement parasitics,
       350.8 ps routed, 0.8 ps over, with 87.1 ps of skew over every sink. Open.
   * - W5
     - Most hold misses after the tree are scan links, where one flop's output feeds the next flop's
       scan input with no logic between, so a few picoseconds of skew break hold at FF.
     - Reduced. With the SRAMs early and the gates split, the hold repair of ``full-04`` inserted 13,917
       buffers (3.9% of the cell area) against 27,994 (7.7%) in ``full-02``.
