Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers with no part in it,
each working concrete cases through it. A second review later worked five more cases through the plan.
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
     - Bench run ``dmrs_close``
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
     - Model test ``test_interrupted_dmrs_unseeds_every_group``, bench run ``dmrs_close``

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
     - The design synthesizes to about 153,000 instances, three times the estimate of 49,000. The update
       engine and the tracker hold most of the difference.
     - Open. Recorded in the runs record. No logic was added or removed to move the count.
   * - W3
     - A variable part-select write into a wide register (``row[32 * tag +: 32]``) is written by Yosys
       as a select with a negative offset, which Verilator evaluates differently from the language
       standard, so a flattened netlist can fail a bench that the RTL passes.
     - Avoided in the RTL: such registers are written word by word in a generate loop.
   * - W4
     - The clock tree's insertion delay is 480 to 530 ps at SS against the specification's 350 ps. The
       clock enters at the middle of the south edge, and the tree builder's H-tree over 20,800 sinks is
       ten levels deep.
     - Open. Recorded in the runs record (``full-01``, ``full-02``). Skew stays within 80 ps.
   * - W5
     - Most hold misses after the tree are scan links, where one flop's output feeds the next flop's
       scan input with no logic between, so a few picoseconds of skew break hold at FF.
     - Open. The hold repair inserts about 28,000 buffers (7.7% of the cell area, ``full-02``), close to
       the 8% limit.
