Run 9: revision B's layout against revision A's
================================================

Revision B is 7% smaller than revision A, from the same scan-inserted netlist, yet its layout of
run 7 routed 21% more wire, held back about three times A's tracks at global routing, and had a
clock skew figure more than twice A's and a thinner hold margin. This run compared the two layouts
stage by stage, found two causes, and fixed them in B's stage order, in the clock-tree settings and
in the extraction that the flow times with. The netlist, the scan chains and the west, east and
south pins did not change.

Comparison
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure (run 7 layouts)
     - revision A
     - revision B
   * - wire after global placement (HPWL)
     - 2.69 m
     - 2.65 m
   * - wire after detailed placement (HPWL)
     - 3.14 m
     - 3.62 m
   * - Manhattan length of the scan links between chained flops
     - 0.20 m (mean 21.7 um)
     - 0.99 m (mean 108.8 um)
   * - gcell edges over the adjusted capacity, after repair
     - 1,827 tracks
     - 5,377 tracks
   * - worst setup slack at global route, before repair
     - -0.160 ns
     - -2.679 ns
   * - routed wire
     - 4.06 m
     - 4.91 m

B's placement was no longer than A's until the scan chains were stitched. Revision B takes A's
chains flop by flop, so that both revisions share one scan netlist, and the flow stitched them after
B's global placement, which had never seen them. Flops that are neighbours in A's chains lay on
average 109 um apart in B, against 22 um in A. The 9,094 scan links then crossed the core, took
a million microns of wire, and crowded the channels between the SRAM rows, which is where B's
congestion map and its worst setup paths lay.

The clock tree showed the second cause. The tree builder had used the full 0.15 ns skew bound in B
(0.11 ns in A), and once routed, one branch of the readout clock gate, whose registers sit on both
sides of the middle SRAM pair, came out up to 0.3 ns later than the rest of the tree. The flow did
not see how late: the platform's RC script writes the estimator's via resistances into the
technology, a thousandth of the technology LEF's 20 ohm a cut, and the flow's extraction read them
from there, while sign-off extracts with the LEF's values. On that branch's longest net, 2 mm of
wire, sign-off's extraction gave 1,605 ohm and the flow's 969 ohm. So the flow's repairs balanced and
padded against a clock that arrived earlier than sign-off's, and B's hold margin at the fast corner
was the thinnest of the block.

Fixes
-----

1. Revision B is stitched in A's chain order before its global placement, so that the placer sees
   the scan wires. Revision A is still stitched by location after its first placement.
2. Every extraction of the flow, of the project's clock check and of the hand-off views puts the
   technology LEF's cut resistances back for the extraction, so that the flow's repairs see the
   clock and data wires that sign-off sees.
3. B's tree is built to a skew bound of 0.10 ns.
4. A new stage after detailed routing evens out the routed clock tree on extracted wires, and the
   timing repair that follows runs in a session of its own. On revision A its first round took the
   tree builder's own skew figure from 194 to 183 ps. On revision B no round improved the tree, and
   the stage left it as it was.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - A, run 11
     - B, run 7
     - B, run 12
   * - wire after detailed placement (HPWL)
     - 3.14 m
     - 3.62 m
     - 3.10 m
   * - scan links
     - 0.20 m
     - 0.99 m
     - 0.22 m
   * - tracks over the adjusted capacity at global route
     - 1,827
     - 5,377
     - 1,272
   * - routed wire
     - 4.06 m
     - 4.91 m
     - 3.99 m
   * - setup slack, func, slow (sign-off)
     - +0.371 ns
     - +0.238 ns
     - +0.243 ns
   * - hold slack, fast (sign-off)
     - +0.104 ns
     - +0.064 ns
     - +0.097 ns
   * - clock skew figure (sign-off)
     - 0.185 ns
     - 0.381 ns
     - 0.456 ns
   * - port register skew (sign-off, shift mode)
     - 0.100 ns
     - 0.299 ns
     - 0.362 ns
   * - arrival spread at the flops (``make clock-skew``)
     - 0.184 ns
     - not measured with sign-off's vias
     - 0.442 ns

Runs 11 and 12 are the sign-off of record (runs/r10_revision_a.rst, runs/r11_revision_b.rst). The
steps between were each judged with ``signoff run --only parasitics,slack,clocks`` on B's routed
layout:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - B's layout
     - setup (ns)
     - hold, fast (ns)
     - skew figure (ns)
   * - run 7
     - +0.238
     - +0.064
     - 0.381
   * - chains stitched before placement
     - +0.303
     - +0.097
     - 0.445
   * - and skew bound 0.10 ns, tree evened out with the estimator's vias
     - +0.263
     - +0.003
     - 0.568
   * - and the LEF's cut resistances in every extraction (run 12)
     - +0.243
     - +0.097
     - 0.456

The third row shows the cost of the flow's wrong vias: evened out on them, the tree looked in step
to the flow, and sign-off saw the readout branch 0.3 ns late, which took the hold margin at the fast
corner to 3 ps. Buffering the tree's long wires every 150 to 600 um (``-distance_between_buffers``)
brought the spread down to 0.14 ns but took the latest arrival to 2.5 to 4.9 ns, over the plan's
2.5 ns, and cost setup slack; it was not kept.

What stays open
---------------

The wire, congestion and hold margin of revision B are now at revision A's level. Its clock tree is
not: the readout clock gate's branch still crosses the middle SRAM pair twice, its spread at the
flops is 0.44 ns against the plan's 0.30 ns, and the sign-off skew figure is 0.456 ns against A's
0.185 ns. Sign-off's clock checks pass (port register skew 0.36 ns against a bound of 1.2 ns in
shift mode and 0.5 ns in functional mode). The miss stands in ``signoff/pending`` as the project's
own item. Moving the gate's tree clear of the pair, by placing the readout registers at the banks on
one side of it or by a branch of its own for them, is the next step.
