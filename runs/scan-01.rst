Scan shift on the placed netlist
================================

Run ``scan-01`` ran ``scripts/scan_shift.sh`` on the netlist of the ``place-02`` database (written by
OpenROAD's ``write_verilog``) with the chain list that the flow wrote at placement. The cells are built
from the kit's typical Liberty at run time, with own models of the clock gate cells, and the SRAMs use
the project's models.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Netlist
     - 184,120 instances, 20,701 scan flops in 12 chains
   * - Chains 0 to 10 on ``clk``
     - 1,875 flops each, every one inverting, all pass
   * - Chain 11 on ``pclk``
     - 76 flops, an even number of inversions, passes
   * - Flops outside the chains
     - 10, all synchronizer stages
   * - Run time
     - 3 min 49 s with 4 threads, of which 3 min 45 s is the Verilator build

``tests/scan/run_bad.sh`` then made three damaged inputs, each of which failed as it must: a netlist
whose chain 3 has one scan input tied to 0 (982 of 1,891 bits wrong), a chain list with two flops of chain
5 swapped (three structural errors, although the chain still shifts), and a chain list that gives chain 11
a length of 77. The netlist after the clock tree and hold repair has not been simulated yet.
