A DMRS block cut inside the reseed chain, tested at the ports
=============================================================

The RTL is unchanged since ``function-04`` (commit 62b24a2 is the last change to ``rtl/``). This run adds a
bench test, in commit e2fd6d8, for a one-line fault that passed every bench run: the beam monitor without
its move to the hold state on a block's first beat (``rtl/beam_monitor.sv``, ``state <= S_HOLD;`` left
out of the ``dmrs_start`` branch).

What the fault does
-------------------

The first beat of a DMRS block abandons any update or reseed in flight (the plan, DMRS block). The
monitor goes to its hold state, which it leaves only at the block's end (a new reseed chain) or at its
cut (idle). With the fault it stays in the state it was in:

.. list-table::
   :header-rows: 1

   * - Monitor state at the block's first beat
     - Outcome with the fault
     - Seen at the ports
   * - Inside the reseed chain of the block before, and the new block is cut
     - The chain goes on and hands its groups to the engine, which reseeds them although the cut block
       cleared every pending and seeded bit. The groups become seeded at the next data symbol and send
       filters where the specification asks for zeros, and SEEDED shows the chain busy after the cut.
     - Yes: bench run ``cut`` below.
   * - Inside the reseed chain, and the new block is complete
     - The old chain goes on during the block. At its end the new chain starts from group 0 and reseeds
       every group again, so the outcome differs at most in when the chain ends (by reasoning).
     - Not tested: no run places a complete block inside a chain. A data symbol that starts at least
       4,224 cycles after the block, as the interface requires, sees the new chain's filters.
   * - In a data step at the block's first beat, or idle when a tracked subcarrier just ahead of the
       block reaches it after that beat
     - The step ends, or the subcarrier is taken, during the block: the monitor writes its averages and
       index set and reports the step to the engine.
     - Not tested: the reference model does not decide a DMRS block within 512 cycles of tracked
       traffic, so no bench run has one. The reseed after a complete block overwrites the averages and
       the set; after a cut block no group is seeded until the next complete block. Whether the step's
       report to the engine can show later was not worked out.

The test
--------

Bench run ``cut`` gains three segments after its earlier content. In each, a complete block is followed
after 610, 1,460 or 2,335 idle cycles, inside the reseeds of groups 1, 4 and 7, by a block cut after 40
beats. SEEDED is read 500 cycles after the cut block's first beat (zero, chain not busy), and a full data
symbol starts 4,224 cycles after the cut (zeros in every group, since no group is seeded). The run grows
from 10,527 to 49,586 cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - With the fault (a copy of ``rtl/beam_monitor.sv`` named by ``BENCH_RTL``)
     - ``cut`` FAILs, the other eleven runs pass. First errors: ``cycle 11773: apb.hex line 2: read of
       0x020 gave 0x00010000, expected 0x00000000`` (the chain busy), then ``cycle 17223: sym_data of
       the subcarrier with first beat in cycle 17199 is L0(-512,-500) ..., expected L0(0,0) ...``. Each
       of the three segments, generated alone, fails on its own, on both the SEEDED read and the
       symbol.
   * - The RTL of the repository
     - all twelve runs pass, 14.9 s in ``make test`` against the 40 s limit; ``make test`` passes

Sign-off function checks
------------------------

``signoff run signoff/chukar.toml --only lock,design,bench,coverage,mutants -v`` on commit e2fd6d8
(SIGNOFF PARTIAL, as any ``--only`` run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - pass, 16 of 16 items
   * - coverage
     - pass; 98.7% of lines (1,902 of 1,928) and 97.2% of branches (793 of 816), as in ``function-04``
   * - mutants
     - pass; 27 of 30 over all modules and 18 of 20 in control logic, in 224 s

Sign-off draws its own mutants, and this fault is not among them. The five survivors are those of
``function-04``, at the same statements.

Not run here: the gate-level runs of the new ``cut`` run, which sign-off makes on the synthesized and
final netlists of a layout; no layout ran on this commit.
