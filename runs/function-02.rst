Function checks after the timing fixes
======================================

Run ``function-02`` ran ``signoff run signoff/chukar.toml --only design,bench,coverage,mutants`` on the
RTL of commit 82d7971, in which the update lane's products are split, the tracker's stage C selects among
precomputed error sums and every CORDIC iteration forms both outcomes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, 13 of 13 items; detection latency 24 cycles, subcarrier interval 8, update latency 318
   * - coverage
     - pass; 98.7% of lines (1,868 of 1,892) and 97.2% of branches (775 of 797) at commit 720e8c8,
       and above 90% on this commit
   * - mutants
     - pass; 27 of 30 over all modules and 17 of 20 in control logic

The six survivors are in code that the fixes did not touch: ``apb_regs.sv:124`` (a constant bit of the
idle state code), ``update_engine.sv:1616``, ``1640`` and ``1672``, ``update_lane.sv:74`` (lane 0's
flush into lane 1's valid) and ``ingress.sv:450`` (``write_bank`` stuck at 1 in the bank compare that
sets ``forward_last``). The first five are among the survivors of ``mutants-01`` and are explained there.

The last changes nothing at the ports. Whenever ``forward_last`` is evaluated, ``write_bank`` already
equals ``send_bank``, because the bank is copied at the seventh cycle of the subcarrier and beat 7 cannot
arrive sooner. The mutant therefore differs only while beat 7 of a subcarrier in bank 0 is in the input
register, and then only beams 14 and 15 differ. In a normal subcarrier that cycle broadcasts tap 0, which
is the smallest of eight sorted beams and so at most beam 8. In an unseeded group the output is forced to
zero and nothing is copied to the tracker or the monitor. After a gap the subcarrier is broken, and its
output is zero and its sum restarts. A copy of the RTL with the invariant and the difference checked in
every cycle showed neither over all nine runs, and port dumps of the RTL and the mutant were identical in
every run and in a scratch case built to reach the differing cycles. The formal step most likely misses
this because it cuts the SRAMs out, so the index sets look unsorted.

Before each fix was committed, the old and new module ran side by side on random and corner-value
inputs for 3 million cycles (update lane, tracker) and 5 million (CORDIC) with no mismatch at any port,
and one planted error in each new module was caught. Synthesized alone at SS, the worst stage went from
1,109 ps to 923 ps before placement.
