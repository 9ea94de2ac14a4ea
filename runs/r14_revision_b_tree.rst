Run 18: revision B's readout branch round the middle pair
=========================================================

Revision B's routed tree spread 0.442 ns at the flops against the plan's 0.30 ns (run 11b), and its
sign-off skew figure was 0.456 ns against revision A's 0.185 ns. The record of B's layout (r08) put
this down to the readout clock gate's branch, which crosses the middle SRAM pair, and the attempts
recorded there changed only the tree builder's settings. This run looked at the branch itself.

The gate's registers in both revisions
--------------------------------------

``make gate-sinks`` lists the registers behind a clock gate by unit and by side of the middle pair,
with their latest arrival at the slow corner on the parasitics that ``make clock-skew`` extracts.
On the released layouts of run 11 and run 12:

.. list-table::
   :header-rows: 1
   :widths: 30 20 10 20 20

   * - registers
     - side of the pair
     - count
     - A, arrival (ns)
     - B, arrival (ns)
   * - ``u_readout`` (controller, peaks, mask)
     - north
     - 90
     - 2.299 to 2.388
     - 2.054 to 2.334
   * -
     - south
     - 143 (A), 134 (B)
     - 2.276 to 2.351
     - 2.018 to 2.319
   * -
     - east
     - 382 (A), 391 (B)
     - 2.279 to 2.390
     - 2.024 to 2.078
   * - ``u_readout.g_lane[0]`` and ``[1]``
     - north
     - 63
     - 2.299 to 2.375
     - 2.076 to 2.206
   * -
     - south
     - 449 (A), 399 (B)
     - 2.234 to 2.334
     - 2.005 to 2.062
   * -
     - east
     - 76 (A), 126 (B)
     - 2.276 to 2.313
     - 2.017 to 2.072
   * - the gate, ``u_cg_readout.u_cell``
     - south
     -
     - at (2114, 423) um
     - at (1795, 412) um
   * - all 1,203
     -
     -
     - spread 0.156
     - spread 0.329

Both revisions split the gate's registers the same way. The 153 north of the pair are the readout
controller, the trace address registers (``trace_read_point``, ``trace_clear_point``), which drive the
banks' addresses, and the lanes' table lookups next to the configuration registers. What differs is
the branch. The tree builder estimates wires as straight lines across the pair, and it clusters
registers from both sides together. The routes go round the pair's ends, which lie 1,590 um apart.
In A the branch to ``trace_clear_point[0]`` crosses the pair once, at its leaf (860 um of wire), and
A's whole tree came out late enough (2.3 to 2.5 ns) to hide it. In B the same branch ran from the gate
north across the pair (1,839 um), back south (655 um) and north again at the leaf (2,050 um). B's tree
was bounded at 0.10 ns of skew and otherwise came out early (1.89 to 2.00 ns), so the branch stood
0.33 ns behind it.

Fix
---

B's settings now name the readout gate in ``split_gates``. Before the tree is built, ``flow/cts.tcl``
moves the gate's registers north of the pair onto a ``sg13g2_buf_16`` of their own, and the builder
then builds one tree north of the pair under that buffer and one south and east of it under the gate.
No gate is cloned, so the scan-inserted netlist stays A's, and pins and macros keep their places. With
the cause removed, the 0.10 ns bound from the first attempt is dropped, and B's tree is built to A's
bound of 0.15 ns.

We judged each idea after the tree and at global route, and routed the ones that met the budgets there:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - idea
     - outcome
   * - a placement guide keeping the readout registers south and east of the pair
     - rejected at global route: 3,275 nets had to cross the guide's edge, and the router stopped on
       congestion (GRT-0232); the bank read paths lost 0.46 ns at the tree
   * - one branch a side, skew bound 0.10 ns
     - spread 0.136 ns, but sign-off setup +0.088 ns (a bank path behind a 0.27 ns local skew),
       wire 4.01 m, 1,483 tracks over the adjusted capacity
   * - one branch a side, skew bound 0.15 ns
     - kept: figures below
   * - the same, with the routed tree's evening out bounded at 0.25 ns
     - setup +0.335 ns in the flow, but spread 0.380 ns and latest arrival 2.628 ns, over the budgets

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - revision B
     - run 12
     - run 18
     - from
   * - arrival spread at the flops
     - 0.442 ns
     - 0.165 ns
     - ``make clock-skew``
   * - latest arrival, functional mode
     - 2.334 ns
     - 2.379 ns
     - ``make clock-skew``
   * - readout gate's registers, spread
     - 0.329 ns
     - 0.124 ns
     - ``make gate-sinks``
   * - skew figure
     - 0.456 ns
     - 0.183 ns
     - sign-off clocks
   * - port-register skew
     - 0.36 ns
     - 0.108 ns
     - sign-off clocks
   * - setup slack, func, slow
     - +0.243 ns
     - +0.208 ns
     - sign-off slack
   * - hold slack, fast
     - +0.097 ns
     - +0.096 ns
     - sign-off slack
   * - routed wire
     - 3.99 m
     - 3.96 m
     - detailed route
   * - tracks over the adjusted capacity at global route
     - 1,272
     - 1,649
     - global route

The sign-off figures of run 18 come from ``signoff run --only parasitics,slack,clocks`` on the layout
that the record run 20 then signed off in full (r15).

What stays open
---------------

The spread and the latest arrival meet the plan, and the project's row for B's clock spread is
removed. Three figures came out worse than run 12, which the change was meant to keep: setup slack by
0.035 ns, hold slack by 0.001 ns, and the tracks over the adjusted capacity by 377. The setup path is
a bank update path, whose local skew the new tree sets differently, and the extra tracks lie in the
global route's estimate, since the routed wire is 0.03 m shorter and detailed routing ends with no
violation. Both stay within sign-off's bars.
