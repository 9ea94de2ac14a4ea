Releases 1.5 and 2.1: parameter sets, revision B's strip and new layouts (runs 67 to 71)
========================================================================================

Two faults of releases 1.4 and 2.0 were mended together, with one new layout of each revision of
each grade:

- A segment marker loaded its parameter set at once. After a segment of exactly two full frames,
  the next marker overwrote the set that the last stitched frame of the segment before was still
  reading in the stitch, which the interface specification does not allow.
- Revision B's strip for the north neighbour was rounded to the nearest row, 23 rows or 6.93% of
  revision A's height, where the requirements ask for 7%.

Slack figures of the flow are its own at its final stage; those of sign-off are the sign-off
command's at the worst mode and corner. Clock figures come from ``make clock-skew`` on the routed
layout, functional mode, slow corner.

The parameter sets
------------------

The bench case ``two_frame_segment`` (segments of five, two and five full frames at full rate, the
third marker two cycles after the second segment's last sample) fails on the RTL of release 1.4 and
of release 2.0 alike, at trace points 241 to 255 and 753 to 767 alone (``make fix-bench-frozen``)::

    release 1.4: two_frame_segment on build/metal/src/rtl
      point  241: got   68589, expected  269554
      ...
      point  767: got  186936, expected  124202
    release 1.4's RTL failed two_frame_segment at trace points 241 to 255 and 753 to 767 alone, as it must

Bins 241 to 255 of the first segment's last stitched frame lose the first segment's START and are
added to the third segment's points, with the first segment's gain, which the hold stage had already
latched. The last bin of that frame leaves the reorder memory with token 254 of the second frame
after it and is read by the stitch's lookup stage 35 cycles after the third marker at the latest (34
in the other phase of the holding register); a scratch testbench confirmed both figures and the
failing bins for gaps of 2 to 35 cycles. The mend copies the entry at the marker and writes it into
its set 128 cycles later. The segment's own first stitched frame reads its set 2,593 cycles after
its marker at the earliest. The reference model, which had refused any set reused within 768
tokens of its last stitched frame, now refuses only a segment of fewer than two full frames after a
stitched frame, and expects the case's rule. On both mended copies the whole bench passes (16 of 16
items, 12 runs), with frame latency 31, throughput 512 and readout 1,035 (140 MHz) and 1,034
(160 MHz) cycles. Synthesis counts 55 more registers: 63,916 cells and 9,158 registers at 7.142 ns
(63,877 and 9,103 before), 64,368 and 9,569 at 6.25 ns (63,829 and 9,514 before).

What is not covered: the case runs one gap (2 cycles) at full rate; other gaps, sample spacings
and mid-frame markers were run only in the scratch testbench, which is not kept.

The strip
---------

The floorplan now cuts the fewest whole rows that reach 7% of A's height, 24 rows (90.72 um,
7.23%), and the floorplan check takes A's height from A's layout and fails any other cut; with the
old 23-row outline it fails (``make test-north-strip``)::

    FAIL north strip: 86.94 um, 23 rows of 3.78 um, 6.93 % of revision A's 1254.96 um (from the reference layout)
        the strip is under 7 % of revision A's height, which takes 24 rows (90.72 um) and a die 1164.24 um high, not 1168.02 um

Revision B is 2,509.92 x 1,164.24 um. Its north pins keep their x, order, pitch and layer and lie
3.78 um lower than release 1.4's; ``make release-pins`` compares B with release 1.4's table and
accepts that shift alone.

First layouts (run 67)
----------------------

Both grades were laid out with one flow, release 2.0's, from the mended sources: release 1.5 at
7.142 ns and release 2.1 at 6.25 ns, in the work tree with the files of commit c761925. Before it, a
trial of the same make rules on release 1.4's unmended sources at 140 MHz routed both revisions
(flow WNS +0.324 and +0.605 ns, B still with 23 rows), and a sign-off of its revision A, stopped once
it had passed every check up to ``electrical``, showed that the configuration reads the copy; that
trial has no row. All four
routed with 0 router and 0 antenna violations, but the clock check failed in all four.

.. list-table:: Run 67, flow's final stage and routed clock
   :header-rows: 1
   :widths: 16 14 14 16 16 24

   * - layout
     - WNS (ns)
     - fast hold (ns)
     - flops' spread (ns)
     - latest arrival (ns)
     - cause
   * - 1.5 A
     - +0.459
     - +0.068
     - **1.211**
     - **3.125**
     - filter SRAM branches on the filter gate's output
   * - 1.5 B
     - +0.538
     - +0.067
     - 0.178
     - **2.834**
     -
   * - 2.1 A
     - **-0.112**
     - +0.063
     - 0.220
     - **3.187**
     - root mux branch across the pair twice, evened out late
   * - 2.1 B
     - +0.108
     - +0.065
     - **0.364**
     - **3.094**
     -

In 1.5 A the macro branch step had hung the three filter SRAMs' branches on the filter gate's own
output net, the top net above them. The gate cell (``sg13g2_slgcp_1``) then drove 0.206 pF with a
slew of 1.29 ns and a delay of 1.05 ns, so its whole tree arrived up to 1.2 ns after the rest::

      4    0.206    1.290    1.048    2.169 ^ u_cg_pfb.u_cell/GCLK (sg13g2_slgcp_1)

In 2.1 A the failing path ran from ``u_fft.u_stage5.out_re[1]`` to ``u_fft.u_twiddle2.newer_first[26]``
(-0.112 ns), both under the FFT gate, with the launch clock at 3.203 ns and the capture clock at
2.890 ns. After detailed routing the flops had spread 0.487 ns with a latest arrival of 2.831 ns,
the latest on the root mux's tree for ``u_stitch.u_bank3.value``, whose branch ran from a buffer
north of the middle pair to one south of it and back north to its leaf. The routed tree's evening-out
then brought the spread to 0.220 ns by delaying the rest, which moved the FFT's launch and capture
apart and took setup from -0.043 to -0.110 ns; the last repair could not mend it.

Fixes (runs 68 to 70)
---------------------

- A macro branch joins only a net driven by a buffer or inverter of the tree, never a gate's or the
  root mux's own net.
- The root mux and every gate have registers on both sides of the middle pair. Those on the far side
  of the pair from their driver are moved onto a buffer of their own before the tree is built. In
  run 68 that buffer stood at the registers' centroid, which left its one input wire estimated
  straight across the pair: in 1.5 A the readout gate's north branch came out 0.22 ns late. From run
  70 it stands just beyond the pair's nearer end on the far side, so the crossing wire is estimated
  round the pair, as it is routed.
- From run 69 the SRAMs at 140 MHz stay sinks of the balanced tree, since their reads have over 1 ns
  to spare, and are held to releases 1.0 to 1.4's 0.35 ns spread with the flops. The 160 MHz grade
  keeps the 0.2 to 0.3 ns lead. Run 69 rebuilt release 2.1 unchanged, and both final DEFs were equal
  byte for byte to run 68's.

.. list-table:: Flow's final WNS and routed clock, runs 68 to 70 (budgets 0.30 ns spread, 2.5 ns latest)
   :header-rows: 1
   :widths: 12 10 13 13 13 39

   * - run
     - layout
     - WNS (ns)
     - spread (ns)
     - latest (ns)
     - SRAMs outside their budget
   * - 68
     - 1.5 A
     - +0.403
     - **0.388**
     - **2.529**
     - four leads of 0.164 to 0.199 ns
   * - 68
     - 1.5 B
     - +0.426
     - 0.211
     - **2.589**
     - four leads, 0.124 to 0.360 ns
   * - 68, 69
     - 2.1 A
     - +0.261
     - **0.578**
     - 2.392
     - leads of 0.197 and 0.198 ns
   * - 68, 69
     - 2.1 B
     - +0.119
     - 0.273
     - **2.929**
     - leads of 0.085 and 0.115 ns
   * - 69
     - 1.5 A
     - +0.543
     - **0.343**
     - **2.587**
     - none
   * - 69
     - 1.5 B
     - +0.467
     - 0.262
     - **2.534**
     - none
   * - 70
     - 1.5 A
     - +0.441
     - 0.153
     - 2.242
     - none
   * - 70
     - 1.5 B
     - +0.535
     - 0.162
     - **2.665**
     - none
   * - 70
     - 2.1 A
     - +0.094
     - **0.344**
     - **2.545**
     - ``u_stitch.u_bank1`` leads by 0.132 ns
   * - 70
     - 2.1 B
     - +0.155
     - 0.259
     - **3.029**
     - none

Run 70's layouts are the layouts of record. Revision A of release 1.5 meets every clock budget. The
other three miss the latest arrival, and 2.1 A also the spread and one lead. In B the miss comes
mostly from the routed tree's evening-out: in 2.1 B the flops arrived 2.201 to 2.573 ns after
detailed routing (spread 0.372 ns) and 2.770 to 3.029 ns after it (spread 0.259 ns), as the step
delays the early branches to meet the late ones. The 2.5 ns budget is the plan's share of the
reset's bound of 7.0 ns (6.0 ns at 160 MHz), which sign-off times in full with the real tree. The
misses stand in ``signoff/pending`` under ``clock_budgets_140`` and ``clock_budgets_160``.

Record sign-off (run 71)
------------------------

One ``make signoff SIGNOFF_SIDE_BY_SIDE=2 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` on a clean clone
at commit 372165c, with an empty HOME and the locked limits beside it, took 3,956 s (layouts and the
bank loop's proof 20 minutes, four sign-off runs two at a time, then both grades' project checks).
All four final DEFs were equal byte for byte to run 70's. The clone grew to 21 GB. The command ended
with status 2, on the project's spare pin access and clock budgets, and every sign-off gave::

    SIGNOFF OPEN bulldog_a_160 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN bulldog_b_160 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN bulldog_a (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN bulldog_b (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Run 71, sign-off figures
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - 1.5 A
     - 1.5 B
     - 2.1 A
     - 2.1 B
   * - setup, worst mode and corner
     - +0.475 ns
     - +0.591 ns
     - +0.129 ns
     - +0.275 ns
   * - hold, worst corner
     - +0.095 ns
     - +0.099 ns
     - +0.102 ns
     - +0.100 ns
   * - IR drop, worst rail
     - 0.159%
     - 0.173%
     - 0.126%
     - 0.108%
   * - mean clock arrival at the port registers, slow
     - 2.133 ns
     - 2.583 ns
     - 2.252 ns
     - 2.864 ns
   * - cells at synthesis (sign-off's count)
     - 63,906
     - 63,906
     - 64,358
     - 64,358
   * - routed cell area, wire
     - 1.186 mm², 3.98 m
     - 1.185 mm², 3.90 m
     - 1.221 mm², 3.98 m
     - 1.228 mm², 3.95 m
   * - power, sustained workload
     - 93.1 mW
     - 92.4 mW
     - 109.2 mW
     - 108.3 mW
   * - mutants, all / control
     - 25 of 30 / 16 of 20
     - 25 of 30 / 16 of 20
     - 25 of 30 / 15 of 20
     - 25 of 30 / 15 of 20

The worst setup paths are ``u_readout.region_select[6]`` to ``u_readout.mask_limit_high`` in 2.1 A,
an FFT twiddle multiplier in 2.1 B, and configuration writes in release 1.5. The surviving mutants are
those of releases 1.4 and 2.0 (16, 17, 18, 22 and 27 in release 1.5; 16, 17, 18, 21 and 26 in 2.1,
the same lines). The project's checks passed the reset from an unknown state, B's pins against A's,
both revisions' pins against release 1.4's table (B's 21 north pins 3.78 um lower), the floorplan,
strip and scan targets, the scan shift, utilization, spare coverage and TopMetal2, and failed::

    FAIL spare pin access: 210 of 3245 spare pins unreachable, in 53 of 55 groups      (1.5 A)
    FAIL spare pin access: 268 of 3304 spare pins unreachable, in 55 of 56 groups      (1.5 B)
    FAIL clock skew: latest arrival 2.665 ns over the budget of 2.500 ns               (1.5 B)
    FAIL spare pin access: 271 of 3481 spare pins unreachable, in 58 of 59 groups      (2.1 A)
    FAIL clock skew: u_stitch.u_bank1.u_mem.u_macro/A_CLK leads its capture flops by 0.132 ns, outside 0.20 to 0.30 ns
    FAIL clock skew: arrival spread at the flops 0.344 ns over the budget of 0.300 ns
    FAIL clock skew: latest arrival 2.545 ns over the budget of 2.500 ns               (2.1 A)
    FAIL spare pin access: 228 of 3127 spare pins unreachable, in 53 of 53 groups      (2.1 B)
    FAIL clock skew: latest arrival 3.029 ns over the budget of 2.500 ns               (2.1 B)

Hand-off views of run 70's layouts (``make grade-handoff`` at both grades) passed within 3.9 ps of
the timer at three corners, with both LEFs' pins against release 1.4's table; the pin tables
``doc/pins_a.rst`` and ``doc/pins_b.rst`` were written from release 1.5's LEFs, and release 2.1's give
the same tables. A CI trial (``.ci/run`` on a clean clone at commit 372165c, empty HOME) passed in
19 minutes while other runs used the machine.

What was not run: the kit's extra DRC rules, the release bars and density on these layouts; the
SRAMs are black boxes in DRC and LVS; the spare pin blocks of run 65 are not in these layouts.

The kit's extra DRC rules (run 72)
----------------------------------

Copies of the four configurations with ``extra_rules = true`` ran ``signoff run --only drc -j 2`` on
run 70's GDS, equal to run 71's, in the work tree at commit 3e3fba3, all four at once::

    bulldog_a_160  PASS drc 3 of 3 items passed, 10026 s
    bulldog_b_160  PASS drc 3 of 3 items passed, 7721 s
    bulldog_b      PASS drc 3 of 3 items passed, 7876 s
    bulldog_a      not finished after 2 h 50 min when this record was written; no verdict

The SRAMs are black boxes in these runs too, and density was not checked.
