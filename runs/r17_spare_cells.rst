Release 1.3: spare-cell groups in both layouts (runs 27 to 33)
==============================================================

Release 1.3 adds spare-cell groups to release 1.2's routed layouts of both revisions, so that later
changes can be made in metal alone. Every figure below comes from a clean clone with an empty HOME
and the locked limits beside it, unless a run says otherwise. Its layouts were built at commit
2bbbb1d, B's record run started at d5b12a7, and A's record run and the other runs at 79025f6, which
changed only the hand-off view check.

The mutant score again (run 27)
-------------------------------

The sign-off command is now at version 1.6d, and its tool rows were tried again. A mutants-only run of
``bulldog_a`` in the working tree, with 8 threads on a quiet machine, gave the same result as
before: 25 of 30 over all modules, with mutants 24 and 28 set aside and 16, 17, 18, 22 and 27
surviving (``runs/r13_mutant_repeats.rst``). The four rows in ``signoff/pending`` stay, and release
1.3's two configurations get rows for the same cause, since they run release 1.2's patched copy and
draw the same 30 mutants.

The stage
---------

``make spare-layout-a`` and ``spare-layout-b`` rebuilt releases 1.1 and 1.2 bit for bit (their DEFs
equal those of the working tree) and ran the spare stage on each with 8 threads. ``scripts/spare_sites``
chose the places on the routed DEF, and ``flow/spare_cells.tcl`` placed the groups with every release
cell locked, took the fill out of each group's window only, routed only the tie nets and put the
fill back. The stage took 20 s and the choice of places about 90 s for each revision.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - revision A
     - revision B
   * - the east end starts at (half of the east units' 5,325 named cells lie east of it)
     - x = 1,905.4 um
     - x = 1,925.0 um
   * - groups, at the east end and elsewhere
     - 55, 21 and 34
     - 56, 20 and 36
   * - cells added (16 spares and 6 tie cells a group), area
     - 1,210, 16,266 um²
     - 1,232, 16,562 um²
   * - largest distance from a cell to the centre of a whole group (bar 200 um)
     - 196.0 um (``output13211``, group 18)
     - 195.9 um (``_065978_``, group 23)
   * - cells measured (fill and spares left out)
     - 73,784
     - 75,274
   * - fill cells taken out and put back
     - 12,598 and 8,160
     - 10,590 and 6,049
   * - nets routed: tie nets and neighbours the router moved
     - 494: 330 and 164
     - 487: 336 and 151
   * - router violations, release cells moved, removed
     - 0, 0, 0
     - 0, 0, 0
   * - utilization (``make utilization``), before and with spares
     - 48.85 %, 49.59 % (+0.73)
     - 54.14 %, 54.96 % (+0.83)

The plan estimated about 45 groups. The die is 2,510 um wide rather than the 2,135 um that estimate
took, and a logic band about 300 um tall lets a group reach its whole height over only about 120 to
160 um of its length. Groups are also kept where no Metal1 wire crosses their sites. In the stage's
development on revision A, dropping that rule saved one group (54), but the router then moved 631
neighbours rather than 164 and setup lost 23 ps. In B every group found a legal place where the rule
needed one.

The stage also lists, for each group, the nearest clock leaf of each gated clock and of the ungated
tree, and the nearest reset leaf, that have a free load under the fanout limit of 8. In A, 250 of the
readout gate's 252 leaves and 1,375 of the 1,430 reset leaves have one (B: 210 of 223, 1,387 of
1,429). The first rows of A's list (``build/spare/a/leaves.txt``)::

   group       x_um      y_um  tree                   net                                      loads  distance
   1         1895.3     841.0  reset                  clknet_leaf_912__001808_                     7       9.5
   1         1895.3     841.0  u_cg_fft.u_cell        clknet_leaf_502__000803_                     2     667.1
   1         1895.3     841.0  u_cg_pfb.u_cell        clknet_leaf_145__000804_                     4     667.7
   1         1895.3     841.0  u_cg_readout.u_cell    clknet_leaf_82__000802_                      6      11.9
   1         1895.3     841.0  ungated                clknet_leaf_335__000801_                     7      13.4

The pictures ``runs/bulldog_a_spare.png`` and ``runs/bulldog_b_spare.png`` show the macros and a mark
on each group.

Sign-off (runs 28 to 30)
------------------------

Run 28, the first record run of ``bulldog_a_spare``, ended SIGNOFF FAIL with 29 checks passed and the
mutant score failing (25 of 30), since release 1.3's configurations had no pending row yet. With the
rows added, run 30 (``bulldog_b_spare``, 3 threads) gave SIGNOFF OPEN, 29 passed, open: mutants. A's
second record run, started beside it, was stopped by the kernel for lack of memory after 24 minutes,
with the extra DRC rules of runs 32 and 33 running too. It was started again while B's ran its last
checks, and that run 29 (6 threads) gave SIGNOFF OPEN, 29 passed, open: mutants. Both wrote their
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - A, release 1.2 (run 23)
     - A, release 1.3 (run 29)
     - B, release 1.2 (run 24)
     - B, release 1.3 (run 30)
   * - verdict
     - OPEN, 29 passed
     - OPEN, 29 passed
     - OPEN, 29 passed
     - OPEN, 29 passed
   * - setup, worst mode, slow
     - +0.371 ns
     - +0.371 ns
     - +0.208 ns
     - +0.209 ns
   * - hold, fast
     - +0.104 ns
     - +0.104 ns
     - +0.096 ns
     - +0.096 ns
   * - static IR drop, worst rail
     - 0.11 % (1.36 mV)
     - 0.11% (1.36 mV)
     - 0.14 % (1.66 mV)
     - 0.14 % (1.66 mV)
   * - DRC (main rules), LVS, antennas
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - cells added, removed, moved (goals 1,250, 0, 0)
     - 
     - 1,210, 0, 0
     -
     - 1,232, 0, 0
   * - nets rerouted (goal 600)
     -
     - 494
     -
     - 487
   * - frozen (pins, pin order, outline, placement, clock tree, ports)
     -
     - unchanged, 110 spare flops excepted
     -
     - 7 of 7, the clock tree with 112 spare flops excepted
   * - power, sustained workload
     - 93.6 mW
     - 93.6 mW
     - 91.8 mW
     - 91.8 mW
   * - mutants, all modules
     - 25 of 30, open
     - 25 of 30, open
     - 25 of 30, open
     - 25 of 30, open

Sign-off's ``equiv`` proved both layouts equal to release 1.2's patched synthesis, with the spare
flops left out as registers that only the layout has. ``frozen`` counted each spare flop as a new
sink of the clock tree, as the design review's finding S1 expected, and passed through the
``except`` entry ``spare_*_flop_*`` with its reason.

Project checks, proofs and views (run 31)
-----------------------------------------

On the same clean clone, ``make spare-project-checks`` passed: reset from unknown, the pin
comparison of B against A, and on each revision the floorplan and scan targets with the spare rules
(110 spare flops in A and 112 in B, none on a chain, each with its shift enable and scan input tied
low), scan shift through all eight chains, utilization, clock budgets and TopMetal2. The clock
figures equal release 1.2's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - functional clock, slow corner
     - revision A
     - revision B
   * - spread at the flops (plan 0.30 ns)
     - 0.185 ns
     - 0.165 ns
   * - latest arrival (plan 2.5 ns)
     - 2.392 ns
     - 2.379 ns

``make spare-proof-a spare-proof-b`` proved every register of release 1.2 equal (9,105 paired), with
exactly the spare flops unpaired (110 and 112), and ``make test-spare-proof`` failed a netlist with one
release gate changed, as it must. ``make spare-handoff`` wrote and checked the views of both revisions
at all three corners, with model arcs within 6.5 ps of the timer. It first failed: the view check
could not read the load count of a spare cell's open output, so ``flow/check_views.tcl`` now counts
such a driver as unloaded, and the second run passed. Both LEFs equal release 1.2's, line for line.

The kit's extra DRC rules (runs 32 and 33)
------------------------------------------

The extra rules ran on each release 1.3 GDS through the sign-off command, with ``--only drc -j 3`` on
a copy of the configuration that sets ``decks.extra_rules = true``, in the background. Revision B
(run 33) passed after 89 minutes::

   PASS  drc          3 of 3 items passed, 5330 s
         note: black boxes, not checked inside: the four SRAM masters (the kit's)
         note: density was not checked

Revision A (run 32) passed after 111 minutes, beside record runs::

   PASS  drc          3 of 3 items passed, 6689 s
         note: black boxes, not checked inside: the four SRAM masters (the kit's)
         note: density was not checked

No marker of the main or the extra rules was raised on either revision.

Weaknesses and what was not run
-------------------------------

- The spare outputs are open, and the router later ran other wires over some of their access
  points. Some tie nets also reach Metal5, so a metal-only change that must keep Metal5 cannot take
  the spares on them (17 of 880 spare gates in A). Release 1.4's stage works round both by trying
  other spares (``runs/r18_metal_only_change.rst``).
- The SRAMs are black boxes in DRC and LVS, and density was not checked.
- ``make signoff`` over releases 1.1 to 1.3 as one command was not run; its steps ran one by one.
