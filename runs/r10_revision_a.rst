Revision A: sign-off of record (run 11)
=======================================

Commit a215750, built from a clean clone with an empty HOME beside the locked limits, by ``make
signoff SIGNOFF_CORES=12``: both revisions to GDS, ``signoff run signoff/bulldog_a.toml --record``
(30 minutes), then revision B, then the project's checks on both routed layouts. The lock was
compared and passed. In that run the project's utilization check of revision B read B's stitched
layout, which since B is stitched before it is placed holds no placed cell, and failed. Commit
bc43a48 points the check at B's global placement and changes no layout; the project's checks were
run again on the same routed layouts at that commit (run 11b).

Verdict
-------

::

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF OPEN bulldog_a (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Revision A is not signed off. Its only open item is the mutant score (runs/r09_mutant_proofs.rst).
In this run the mutants caught 24 of 30: mutant 28 (``u_sequencer.token_valid`` never reset), which
runs 8 and 10 set aside as changing only a RAM's idle pins, stayed a survivor because its analysis
did not end in time on a machine that also ran the extra DRC rules. The best score of the same draw
is 25 of 30 (run 10).

Figures of record
-----------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - check
   * - setup slack, worst corner and mode (func, slow)
     - +0.371 ns
     - slack
   * - hold slack, worst corner and mode (fast)
     - +0.104 ns
     - slack
   * - static IR drop, worst rail
     - 0.11% (1.36 mV, VSS)
     - ir
   * - DRC, the kit's main rules (590)
     - 0 markers
     - drc
   * - LVS
     - clean, 74,379 nets and 113 ports compared
     - lvs
   * - router violations
     - 0
     - routing
   * - die area
     - 3,149,849 um² (2,509.92 x 1,254.96 um), goal at most 3,150,000
     - goals
   * - utilization, the plan's definition
     - 48.86%
     - ``make utilization``
   * - clock latency, skew figure, port skew, clock-pin slew
     - 2.38 ns, 0.185 ns, 0.100 ns, 109 ps
     - clocks
   * - power, sustained workload
     - 93.6 mW
     - power
   * - mutants, all modules and control
     - 24 of 30 (best 25), 16 of 20
     - mutants

What was not run
----------------

- The SRAMs are black boxes in DRC and LVS: their insides are the kit's and are not checked.
- The kit's extra DRC rules and the density check are not part of the configuration, as for a
  release of a block over 10,000 cells. The extra rules were run once, separately, on this GDS, and
  passed (run 15, below). Density was not checked.
- The sign-off ``rtl`` check rests on random cycles for 609 of 29,977 compare points in the twiddle
  multipliers; the equivalence proof of the flow covers the whole netlist.

Extra DRC rules (run 15)
------------------------

The kit's extra rules ran on the final GDS of run 11 through the sign-off command itself, with
``signoff run --only drc -j 4`` on a copy of the configuration that sets ``decks.extra_rules = true``
and its own output folder. The command cuts the extra deck into six parts that run side by side.
The run took 140 minutes and passed::

   PASS  drc          3 of 3 items passed, 8399 s
         deck ran 862 KLayout rules
         note: black boxes, not checked inside: the four SRAM masters (the kit's)
         note: density was not checked

The main and extra rules together left no marker on revision A. No marker was raised on the kit's
SRAMs, since they are black boxes in this check too. Density was not checked.

Hand-off views
--------------

``make handoff`` built GDS, LEF, netlist, functional SDC, and Liberty and SPEF for the slow, typical
and fast corners, each corner in a session of its own, and checked them (``make check-views``).
