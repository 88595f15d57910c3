Repair at the ports: a group's offset 63 at the end of the reseed chain
======================================================================

A test at the ports found a fault in the RTL of ``function-03``: when a group's offset 63 came in the
last cycles of the reseed chain after a DMRS block, the group's rebuild was lost and the group stopped
tracking until the next block. The mend is in commit 62b24a2, its bench test in fc30225 and f270d43.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A group whose offset 63 meets the chain's end is never rebuilt again before the next block, and
       with one lane STATUS.OVERRUN stays clear although a rebuild was dropped
     - The monitor refused the tracked subcarrier while the chain ran (it accepts only in its idle
       state), but the engine decided at the tracker's done, about 26 cycles after the decision, and
       took the rebuild once the chain had ended in between. It then waited for a monitor done that never
       came, the next group's tracker done replaced the waiting group, and the group stayed held, since
       the engine's take, not the start of a rebuild, had set its held bit.
     - The monitor reports the step of a group's last tracked subcarrier that it takes (``step_taken``,
       with the group in ``mon_group``), and the engine takes a tracker done only for that group. Any
       other tracker done drops the rebuild with an overrun. A take therefore always leads to a rebuild,
       and a group is held only by a rebuild that starts.

The outcome is stated in the plan (Beam monitor, Update engine) and the interface (Broken input).

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Content
     - On the RTL before the mend
   * - bench run ``dmrs_close``
     - five complete blocks, each followed by 1,508 to 1,540 idle cycles in steps of 8 and three symbols
       with the channel turning slowly (two full ones, and a third that ends after group 2), so that
       group 2's offset 63 starts 3,165 to 3,197 cycles after the block's last beat, just before the
       chain's end; STATUS read after each
     - FAIL at the 25-error stop, in the segment with 1,524 idle cycles: ``cycle 66328: sym_data of the
       subcarrier with first beat in cycle 66304 is L0(-518,505) ..., expected L0(-503,477) ...``, group
       2's third symbol with the reseed's filter
   * - engine unit bench, one new operation (``OP_DATA_REFUSED``)
     - a tracker done with no monitor step taken for its group, with 1, 2 and 3 lanes: no rebuild may
       start or end, and an overrun is due
     - with the old take (``trk_done && !busy && !queue_busy``) in the new module: FAIL in all six runs,
       ``no overrun event``. The old module itself has no ``step_taken`` port, so the new bench does not
       build on it.

The reference model decides a data symbol inside the chain only where the RTL's chain timing makes the
outcome sure: a group is surely reseeded from 300 + 320 (g + 1) cycles after the block's last beat, and
the monitor surely refuses a tracked subcarrier that starts before 3,200 cycles after it. In the RTL with
two lanes the reseeds end at 143 + 280 (g + 1) cycles and the chain at 3,223 cycles when no data comes,
measured with a probe of the engine in the twelve bench runs (not committed); data inside the chain only
delays it. There the tracker corrects the channel, the monitor's averages and index sets stay, and the
rebuild after offset 63 is dropped with STATUS.OVERRUN. Later in the chain, up to 4,224 cycles, a group
stays unknown until the next block, as before. With one lane the chain is longer; the top-level bench
runs two lanes only, so the one-lane case of the fault is tested only in the engine's unit bench.

The RTL before the mend was run on the new bench with ``BENCH_RTL`` naming a copy of it: eleven runs pass
and ``dmrs_close`` fails as above. On the mended RTL all twelve runs pass in 9.7 s against the 40 s
limit, with a detection latency of 24 cycles and an update latency of 318 cycles. ``make test`` (lint,
model tests, flow script tests, four-state check, bench) and the 16 unit runs pass.

Sign-off function checks
------------------------

``signoff run signoff/chukar.toml --only lock,design,bench,coverage,mutants -j 4`` on commit f270d43:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass (2 and 14 items)
   * - bench
     - pass, 16 of 16 items
   * - coverage
     - pass; 98.7% of lines (1,902 of 1,928) and 97.2% of branches (793 of 816)
   * - mutants
     - pass; 27 of 30 over all modules and 18 of 20 in control logic, in 495 s

Five mutants survive, all of them survivors of ``function-03`` at the same statements (the sixth of
``function-03``, on the weight write grant in the engine, is now caught): a constant bit of the APB
state's reset value, the value after ``if (run_data)`` in the engine's ``w_raw``, ``write_bank`` stuck
at 1 in the bank compare of ``ingress``, ``lane_valid[0]`` stuck at 1 in the engine's ``w_from_lane``,
and a lane's ``flush`` stuck at 0. None lies in the code of this repair, and no new test kills them.

Not run here: the gate-level runs, which sign-off makes on the netlists of the next layout (``full-09``).
