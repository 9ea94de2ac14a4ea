Release 1.2: the mask rule ECO (runs 23 to 26)
===============================================

From release 1.2 an emission-mask region fails when its peak is greater than or equal to its limit
REG_MANT·2^REG_EXP, where releases 1.0 and 1.1 pass a peak equal to the limit. The layouts were
released, so the change was made as a functional ECO on release 1.1's routed databases of both
revisions. The RTL, model, bench, scripts and settings of release 1.1 stay as they are, and make still
rebuilds release 1.1's layouts bit for bit.

The patch
---------

Three patches in ``eco/`` change a copy of the sources in ``build/eco/src`` (``make eco-src``):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - patch
     - change
   * - ``mask_rule_rtl.patch``
     - ``>`` becomes ``>=`` in ``mask_fail`` of ``rtl/readout.v``, and nothing else
   * - ``mask_rule_model.patch``
     - the same operator in the reference model; the unit test's empty region now fails at its limit
       of 0, and a new unit test covers peaks at, one under and one over the limit at exponents 0,
       16 and 31
   * - ``mask_rule_bench.patch``
     - a ``+cases=`` argument for the case folder, several cases in one run, the new case
       ``mask_limits``, two changed words of the read-back case, and the copy's design description

``mask_limits`` plays two sweeps whose only power is in bin 0, so the peaks are exact (40,000,
2^31 - 1, 2^31 and 2^31 + 1). Sixteen regions put them at, one count under and one count over their
limits at exponents 0, 1, 16 and 31, beside an empty region and a region with no signal against a
limit of 0. The case is generated in the copy by the patched generator, and the copy's unit tests
fail if any case folder differs from the model.

``make eco-bench-patched`` ran the copy's bench in sign-off (16 of 16 bench items passed, 1.7 s of
simulation for all 12 runs). ``make eco-bench-frozen`` ran the same cases on the frozen RTL, which
must fail, and it failed at exactly the seven regions of ``mask_limits`` and the two words of the
read-back case whose peak equals the limit, each only on the fail bit::

   BENCH FAIL at edge 14834: readout word 1024 at edge 14835: got 3000000009c40 (mask result r=0 fail=0 peak=40000), expected 3008000009c40 (mask result r=0 fail=1 peak=40000)
   BENCH FAIL at edge 14837: readout word 1027 at edge 14838: got 3003080000000 (mask result r=3 fail=0 peak=2147483648), expected 300b080000000 (mask result r=3 fail=1 peak=2147483648)
   BENCH FAIL at edge 29557: readout word 2061 at edge 29558: got 3004000000000 (mask result r=4 fail=0 peak=0), expected 300c000000000 (mask result r=4 fail=1 peak=0)
   the frozen RTL failed the new cases on the mask results alone, as it must

Regions one count under and one count over their limits agree between the two rules. Pointed at the
patched RTL, the frozen run passed, and the target stopped with "the frozen RTL passed the new cases",
as it must.

The ECO stage
-------------

``make eco-synth`` synthesized the patched copy with the frozen settings (63,850 cells against
63,814). ``scripts/eco_patch`` then compared it with the frozen netlist by simulation: the only
register whose next state changed is ``u_readout.out_data[39]``, the fail bit of the mask word. It
took that register's new fan-in logic and reused every driver that carries the same function in both
release layouts, so that one patch serves both revisions:

- 102 new cells: 98 gates of the new comparison and 4 buffers (``sg13g2_buf_2``) for drivers at the
  fanout limit of 8. Two of the buffers sit on nets that revision B's repair left at the limit, so in B
  each takes over one functional load of its net (``_056975_`` and ``_056937_``).
- One pin moved: the D pin of ``u_readout.out_data[39]``.
- The old comparison's cells that nothing else uses are removed: 84 in A, 87 in B, as listed under
  ``except`` in the ECO configurations.

``flow/eco_function.tcl`` reads each revision's routed database of release 1.1, adds and connects the
cells, removes the dead ones, places the new cells in the free sites nearest their loads with every
release cell locked, and routes only the touched nets. Timing repair may touch only new cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage figure
     - A
     - B
   * - cells added (patch and repair)
     - 112 (102 and 10 buffers)
     - 102
   * - new cells resized by repair
     - 16
     - 0
   * - cells removed
     - 84
     - 87
   * - release cells moved
     - 0
     - 0
   * - nets routed again (stage)
     - 219
     - 221
   * - router violations
     - 0
     - 0
   * - flow timing before and after repair
     - WNS -0.330 and +0.271 ns
     - WNS +0.103 and +0.090 ns

Proofs
------

``make eco-proof-a eco-proof-b`` proved each ECO netlist against its release netlist register by
register: with the D pin of the changed register cut off the two are equal, and whole they differ at
exactly that register. ``make test-eco-proof`` changed one gate outside the patch, and the proof
failed as it must. Sign-off's ``equiv`` check proved each ECO netlist equal to the patched synthesis.

Sign-off
--------

Each ECO configuration has the locked limits of its revision, the patched copy's design description
and synthesis, the ECO's layout, and a ``[frozen]`` table against release 1.1's DEF that keeps the
pins, their order, the outline, the placement, the clock tree and the ports, with the removed cells
listed under ``except``. Its goals bound the cells added (125: the patch's 102 and room for repair
buffers), removed (105: the dead cells of either revision), moved (0) and the nets rerouted (450).
The record runs, ``signoff run --record`` at commit 76fe4df in the clean clone of release 1.1::

   run 23  SIGNOFF OPEN bulldog_a_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   run 24  SIGNOFF OPEN bulldog_b_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - A, release 1.1 (run 19)
     - A, ECO (run 23)
     - B, release 1.1 (run 20)
     - B, ECO (run 24)
   * - cells added, removed, resized, moved
     -
     - 112, 84, 0, 0
     -
     - 102, 87, 0, 0
   * - nets rerouted
     -
     - 375
     -
     - 362
   * - frozen: pins, order, outline, placement, clock tree, ports
     -
     - 7 of 7 pass
     -
     - 7 of 7 pass
   * - setup slack, func, slow
     - +0.371 ns
     - +0.371 ns
     - +0.208 ns
     - +0.208 ns
   * - hold slack, fast
     - +0.104 ns
     - +0.104 ns
     - +0.096 ns
     - +0.096 ns
   * - DRC (main rules), LVS, antennas
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop, worst rail
     - 0.11%
     - 0.11%
     - 0.14%
     - 0.14%
   * - equivalence with the patched synthesis
     -
     - 6 of 6 pass
     -
     - 6 of 6 pass
   * - mutants, all modules / control
     - 25 / 16
     - 25 / 16
     - 25 / 16
     - 25 / 17

Both ECOs keep their revision's setup and hold slack to within 1 ps: the worst paths lie outside the
new logic. The mutant score is the only open item, under the pending
rows ``bulldog_a_eco:mutants:all`` and ``bulldog_b_eco:mutants:all`` (r13).

``make eco-project-checks`` passed on both ECO layouts (run 20b): reset from unknown on the patched
synthesis, pins of B against A, scan shift through all eight chains, the clock budgets (spread 0.185 ns
in A and 0.165 ns in B) and TopMetal2. ``make eco-handoff`` wrote both ECO revisions' views and passed
``make check-views`` at all three corners. Their LEF pins equal release 1.1's, so nothing changes at
the ports.

The release runs, ``signoff run --release`` on both ECO configurations::

   run 25  SIGNOFF FAIL bulldog_a_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   run 26  SIGNOFF FAIL bulldog_b_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

At a release an open item fails, so release 1.2 fails the release bars on the mutant score alone (25 of
30 in both runs), as release 1.1 does, and it is not signed off.

What was not run
----------------

The kit's extra DRC rules and density were not run on the ECO layouts, and the SRAMs are black boxes
in DRC and LVS. The patch's search for changed registers is a simulation, and what it finds rests on
the two proofs above.
