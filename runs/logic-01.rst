Sign-off's logic checks on the netlist after global routing
===========================================================

Run ``logic-01`` runs ``signoff run signoff/chukar.toml --only logic,gatesim -j 3`` with the database of
``full-02`` after global routing (RTL of commit 82d7971, flow of commit 3c23156) standing in for the final
database, so that the netlist checks run while detailed routing is still going. The netlist is the routed
one less its wires: scan, clock tree, hold buffers and every repair are in it. It is no sign-off: the
layout, timing and project checks did not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
     - Note
   * - size
     - open, 1 of 2 items
     - 137 s
     - 148,780 cells without buffers and ties against 147,000 (the pending row ``chukar:size:cells``)
   * - structure
     - failed, 4 of 6 items
     - 177 s
     - 17 unread inputs (``apb_penable``, ``apb_pwdata[31:16]``) and 10 constant read-data bits, none listed
   * - crossings
     - failed, 2 of 3 items
     - 408 s
     - 51 crossings of the APB bridge with no scheme
   * - equiv
     - pass, 6 of 6 items
     - 440 s
     - compared with ``scan_en`` at 0; the scan outputs are not compared
   * - gatesim
     - pass, 18 of 18 items
     - 1,337 s
     - all nine bench runs on the synthesized and on this netlist, each from three random starts and from
       all ones
   * - rtl
     - pass, 7 of 7 items
     - 2,562 s
     - 91 of 64,587 compare points (``u_tracker.b_error_i[16]``, ``b_error_q[16..17]`` and 88 more) rest
       on 20,000 random cycles instead of a proof
   * - frozen
     - not applicable
     -
     - nothing is frozen

The unread inputs and constant outputs follow from the register map: no register is wider than 17 bits,
the bridge latches an access on ``psel`` alone, and the block identifier is zero in the constant bits.
They are now listed under ``[[allow]]``. The bridge's request and acknowledge are two-flop
synchronizers, the held access and the served response are qualified by them, and the core reset reaches
the APB half through its own synchronizer; these are listed under ``[[crossing]]``. With both lists,
``--only structure,crossings -j 2`` on the same database passed 7 of 7 items each (99 s and 178 s).
