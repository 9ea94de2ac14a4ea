Release 2.0: clock tree, routing and sign-off at 160 MHz (runs 49 to 66)
========================================================================

Release 2.0's RTL is frozen at commit 945588b, the last of its three patches; every run here builds
that RTL unchanged. Both revisions were taken through the clock tree, routing and the ECO stages to
GDS, checked by the project's scripts and signed off with the locked limits of ``bulldog_a_160`` and
``bulldog_b_160``. Slack figures of the flow are its own, with its extraction; those of sign-off are
the sign-off command's at the worst mode and corner.

Releases 1.1 to 1.4 unchanged (run 49)
--------------------------------------

A clean clone at commit 4d4d1dc, with an empty HOME, rebuilt every layout of releases 1.1 to 1.4
(``make route`` for both revisions, then the ECO, spare and metal layouts of both) in 1,728 s with
eight threads. All eight final DEFs were equal byte for byte to those of the release runs (39 and
40 and their predecessors): ``flow``, ``eco``, ``spare`` and ``metal`` of A and B. The grade's changes
to the shared scripts (the SDC by speed grade, ``die_size`` in the floorplan, the guarded blocks in
detailed placement and the clock tree) therefore change nothing in the earlier releases. Later
commits touch only the grade's settings, the project's checks and the branch script that only the
grade sources, except commit 21e6b0c, which moved the spare stages' tie logic into one file; on the
same clone the spare and metal layouts of both revisions were rebuilt from it and again came out
equal byte for byte, and so did release 2.0's placed layout with its spares.

First pass (run 50)
-------------------

The first routed layouts (commit 4d4d1dc) passed routing with no violation and the flow's own timing
at +0.297 ns (A) and +0.251 ns (B), but the clock check showed three faults:

- A's flops spread 0.340 ns, over the plan's 0.30 ns. ``make gate-sinks`` put the late registers on
  the readout gate, 76 of them north of the middle pair arriving up to 2.337 ns against 2.082 ns for
  the rest, the fault that release 1.x mended in revision B alone. With the grade's registers A now
  has it too, so the grade splits that gate in both revisions (``split_gates``). A's spread became
  0.184 ns.
- B's latest arrival was 2.650 ns against 2.5 ns, with 1,296 flops over 2.5 ns, and three of B's twelve
  branches fell outside 0.2 to 0.3 ns. The first branch rule had hung up to three macro branches on
  one net of the tree, nine inputs on the filter gate's root net in A, which sign-off's fanout limit of
  8 also failed. A branch now joins only a net with fewer than eight inputs. B's latest arrival
  became 2.379 ns in the next build, with nothing else changed in B's tree.
- A first sign-off of revision A (run 51, not recorded) passed slack at 6.25 ns but failed
  ``electrical`` on that fanout of 9, and ``power`` and ``ir`` on a workload named after release
  1.1's bench runs. The configurations now take the run named after the workload, as the patched
  ones do.

Macro clock branch
------------------

``flow/macro_clock.tcl`` runs in the tree stage. Each SRAM clock pin gets a net of its own, driven by
a buffer (or an inverter from a net of the opposite edge) at the pin, fed from a net higher up the
gate's tree. Rounds of timing with placement parasitics move a branch that comes too late one net up,
and one that comes too early to more delay (a weaker cell, then a second buffer), until the macro
leads the mean arrival at its capture flops by 0.22 to 0.28 ns. Branch cells placed half way to the
feeding net's driver met that window at the tree, but came out 0.07 to 0.10 ns further ahead once
routed (run 52, scratch build), so the cells stay at the pin. The leads after routing:

.. list-table:: Each SRAM's clock arrival and lead after routing, functional mode, slow corner (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - macro clock pin
     - A arrival
     - A lead
     - B arrival
     - B lead
   * - ``u_fft.u_delay0`` A, B
     - 1.775
     - 0.207
     - 1.992
     - 0.226
   * - ``u_fft.u_delay1`` A, B
     - 1.787
     - 0.208
     - 1.932
     - 0.287
   * - ``u_pfb.u_coef``
     - 1.794
     - 0.205
     - 1.952
     - 0.246
   * - ``u_pfb.u_hist_i``
     - 1.756
     - 0.242
     - 1.957
     - 0.253
   * - ``u_pfb.u_hist_q``
     - 1.693
     - **0.312**
     - 1.963
     - 0.245
   * - ``u_reorder.u_mem``
     - 1.763
     - 0.248
     - 1.996
     - 0.207
   * - ``u_stitch.u_bank0``
     - 1.749
     - 0.268
     - 1.918
     - **0.309**
   * - ``u_stitch.u_bank1``
     - 1.807
     - 0.236
     - 1.985
     - 0.220
   * - ``u_stitch.u_bank2``
     - 1.779
     - 0.254
     - 2.006
     - 0.226
   * - ``u_stitch.u_bank3``
     - 1.782
     - 0.288
     - 2.062
     - 0.232

In run 53 two branches missed the window by 0.012 and 0.009 ns. The filter gate's tree is three nets
deep, and on ``u_hist_q``'s net the steps gave 0.306 ns with one cell (0.327 and 0.326 with weaker
ones, which are faster into a small load) and 0.171 to 0.194 ns with two; no step lands between. The
miss stood in ``signoff/pending`` as ``clock_budgets_160`` until the routed step of run 60 (below). The flops meet their budgets: spread 0.184 ns (A) and
0.251 ns (B), latest arrival 2.114 and 2.379 ns in functional mode, and 2.222 and 2.463 ns against
5.0 ns with ``scan_clk`` in shift mode, where the leads are the same.

Layouts of record (run 53)
--------------------------

A clean clone at commit 9ea5301 built both revisions (``make GRADE=160 REV=a gds``, then B) in 691 s
with eight threads.

.. list-table:: The flow's own figures at the slow corner (setup) and both corners (hold), ns
   :header-rows: 1
   :widths: 40 15 15

   * - stage
     - A
     - B
   * - placement with the spares, WNS
     - +0.157
     - +0.160
   * - clock tree, after its repair
     - +0.277, hold +0.032
     - +0.301, hold +0.030
   * - global route, over the adjusted capacity
     - 2,618 tracks on 2,006 gcell edges, all with free tracks
     - 1,494 tracks on 1,003 gcell edges, all with free tracks
   * - detailed route, router violations
     - 0
     - 0
   * - after the routed repair
     - +0.306, hold +0.057
     - +0.261, hold +0.054
   * - final, antenna violations
     - +0.306, hold +0.057, 0
     - +0.199, hold +0.078, 0
   * - cells without fill, diodes and macros
     - 77,745 (1.218 mm²)
     - 76,369 (1.205 mm²)

B's tree ECO traded 0.06 ns of setup for hold. B's overflow at placement was 1,869 tracks (run 47),
1,494 at global route after the tree, and detailed routing left no violation.

The project's checks (``make GRADE=160 grade-project-checks``) on these layouts:

- pass: reset from an unknown state (all 332 cycles known), B's west, east and south pins against A,
  every pin of both against release 1.4's (111 of 111, outlines 2,509.92 x 1,254.96 and 1,168.02 um),
  floorplan and scan targets with the spares, scan shift through all eight chains (1,189 to 1,190
  flops each, spare flops on none), utilization 50.63% (A) and 56.09% (B) against the grade's bands,
  TopMetal2 spacing, spare coverage of B;
- fail: the two macro leads above; spare coverage of A, where 5 of 76,560 cells lie over 200 um from
  every whole group (the worst, ``output14008``, at 253.8 um), port buffers that the tree's repair adds
  after the spare stage; and the spare pin access (below). Run 60 meets the first two.

The spare groups went into the placed layout before the tree (G4): the tree stage held 108 spare
flops in A and 106 in B once the trees stood, and the final layouts hold the same 1,188 and 1,166
spare cells as the spare stage, by type, with no spare flop on a chain.

Spare pins that the router can reach
------------------------------------

``scripts/spare_pin_access`` counts a pin as reachable where a crossing of the Metal2 tracks lies on
its Metal1 shape and a Via1 there keeps its spacing to every other net's wiring, pins and
obstructions. It leaves out the route beyond that via.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - layout
     - reachable
     - unreachable
   * - release 2.0, A, run 53
     - 2,937 of 3,186
     - 249 in 52 of 54 groups
   * - release 2.0, A, run 60 (three groups added)
     - 3,095 of 3,363
     - 268 in 55 of 57 groups
   * - release 2.0, B, runs 53 and 60
     - 2,894 of 3,127
     - 233 in 53 of 53 groups
   * - release 1.3, A
     - 2,904 of 3,245
     - 341
   * - release 1.3, B
     - 2,991 of 3,304
     - 313

Most blocked pins lie under Metal2 signal and clock wires routed across them; the groups' own tie
nets block 35 (A) and 45 (B). Most of the rest have a clear via on the next track, which the router
reaches by a short Metal1 wire, as it did for release 1.4's change, but the check does not count that
way, so it fails, and ``spare_access_160`` stands in ``signoff/pending``. Keeping Metal2 off the
spares' track crossings while routing is the next measure, which run 65 tried in a scratch build.

Keeping Metal2 off the spare pins (run 65)
------------------------------------------

Run 65 tried that measure in a scratch clone at commit cbfabae, on revision B's layout of record from
the tree's repair on, with four threads. A study script, built on the check's own readers and spacing
rule, chose Metal2 blocks for the spare pins from the repaired layout. The global routing stage
created them as routing obstructions, and they were deleted again before the layout was saved. An
unchanged rerun at four threads first gave the record's global-route, routed and final DEFs byte for
byte, and the record's count, so each try below differs from the record by its blocks alone.

.. list-table:: Revision B, run 65, four threads
   :header-rows: 1
   :widths: 34 16 14 18 18

   * - try
     - reachable
     - router violations
     - wirelength, routed
     - final WNS, hold at fast
   * - record (unchanged rerun)
     - 2,894 of 3,127
     - 0
     - 3,788,880 um
     - +0.199, +0.077 ns
   * - 1: a block on one crossing of each pin
     - not reached
     - 460
     - 3,804,591 um
     - not reached
   * - 2: a pad block on each open output, two blocks on the track of each tied pin
     - 3,098 of 3,127
     - 0
     - 3,807,815 um
     - +0.247, +0.075 ns
   * - 3: as 2, blocks kept through the ECO stage and not dropped beside open outputs
     - 3,119 of 3,127
     - 0
     - 3,799,250 um
     - +0.303, +0.077 ns

Try 1 failed because the Metal2 tracks lie on two grids, of 0.42 and 0.48 um, so the two crossings of
a tied pin usually lie 0.06 to 0.18 um apart, and the block took its tie net's only way into the pin.
420 of the 460 violations were such tie nets against a block. Try 2 therefore gave a tied pin two
0.2 um blocks on its track, about 0.78 um beyond its crossings, which keep other nets from running
along the track over the pin and leave its own tie net the place for a via, and gave an open output a
block the size of a Via1's Metal2 pad on one crossing. Of its 29 misses, 8 were lost to clock leaves
that the tree's ECO stage rerouted over crossings freed when the blocks were deleted after detailed
routing, and 16 had a block on one side only, dropped where an open output stood on the same track.
Try 3 mended both. Its 8 misses are 7 pins under another tie net of the same group, which runs
across the gap between the blocks, and one under a signal net (``spare_17_inv_3`` pin A). No try
left an antenna violation, and the global route's overflow after repair stayed within about 2% of
the record's.

Try 3 on revision A, compared with the record made at eight threads, reached 3,337 of 3,363 pins with
no router violation or antenna, 0.4% less wire, final WNS +0.266 ns (record +0.306 ns) and hold at the
fast corner +0.067 ns (record +0.057 ns). 21 of its 26 misses lie in the three groups that the
top-up stage adds after routing, which got no blocks.

The measure is not in release 2.0, whose layouts stay as run 64 judged them. Taking it
needs its own failing case, blocks for the groups added after routing, a way for tie nets to keep
clear of other pins of their group, and a sign-off of the new layouts. The study's script and flow
changes are not in the repository.

Sign-off
--------

The first record runs at commit 9ea5301 (run 54) failed ``slack`` in both revisions on one path,
``scan_in[0]`` to the first flop of chain 0 in functional mode, by 0.045 ns (A) and 0.163 ns (B). The
functional SDC gives the scan pins, which carry no traffic in that mode, half of ``clk``'s period;
release 2.0 had kept release 1.x's 3.6 ns, 58% of 6.25 ns. The grade now takes 3.125 ns, and its
configurations state the same budget.

The record runs at commit 2666939 (run 55, ``signoff run --record``, seven threads each, side by side
on the clean clone) gave **SIGNOFF OPEN** in both revisions: 28 checks passed, and the mutant score is
open on its pending row. Nothing else failed.

.. list-table:: Sign-off of release 2.0, run 55
   :header-rows: 1
   :widths: 40 30 30

   * - figure (limit)
     - A (``bulldog_a_160``)
     - B (``bulldog_b_160``)
   * - setup, 6.25 ns, worst mode and corner (at least 0)
     - +0.299 ns, ``u_fft.u_delay1`` read
     - +0.291 ns, ``u_stitch.u_bank3`` read
   * - hold, fast corner (at least 0)
     - +0.104 ns
     - +0.111 ns
   * - port budgets, electrical, constraints, exceptions
     - pass
     - pass
   * - clock skew figure, port-register skew, mean latency
     - 0.199, 0.113, 2.092 ns
     - 0.265, 0.179, 2.264 ns
   * - clock-pin slew at typical (at most 150 ps)
     - 96.7 ps
     - 98.2 ps
   * - static IR drop, worst rail (3%)
     - 0.218% (2.61 mV)
     - 0.185% (2.22 mV)
   * - DRC (main rules), LVS, antennas
     - 0, clean, clean
     - 0, clean, clean
   * - die area (locked goal)
     - 3,149,849 um²
     - 2,931,637 um²
   * - cells counted by ``size`` (at most 66,000)
     - 63,819
     - 63,819
   * - equivalence, RTL against the routed netlist
     - pass
     - pass
   * - bench: frame latency, frame, readout pass
     - 31, 512, 1,034 cycles
     - 31, 512, 1,034 cycles
   * - mutants, all modules / control (26 of 30 / 14 of 20)
     - **25 of 30, open** / 15 of 20
     - **25 of 30, open** / 15 of 20
   * - power, sustained workload
     - 108.6 mW
     - 106.9 mW

.. list-table:: Each SRAM's read path at sign-off, slow corner, worst bit (G2, ns)
   :header-rows: 1
   :widths: 40 20 20

   * - macro
     - A
     - B
   * - ``u_pfb.u_hist_i`` (256x48)
     - +0.327
     - +0.373
   * - ``u_pfb.u_hist_q`` (256x48)
     - +0.397
     - +0.349
   * - ``u_pfb.u_coef`` (256x64)
     - +0.406
     - +0.475
   * - ``u_fft.u_delay0`` (two-port 256x32)
     - +0.309
     - +0.330
   * - ``u_fft.u_delay1`` (two-port 256x32)
     - +0.299
     - +0.383
   * - ``u_reorder.u_mem`` (256x32)
     - +0.468
     - +0.352
   * - ``u_stitch.u_bank0`` (256x64)
     - +0.433
     - +0.430
   * - ``u_stitch.u_bank1`` (256x64)
     - +0.344
     - +0.300
   * - ``u_stitch.u_bank2`` (256x64)
     - +0.409
     - +0.437
   * - ``u_stitch.u_bank3`` (256x64)
     - +0.465
     - +0.291

The SRAM reads are the worst paths of both revisions, as the plan expects: without the branches the
plan left them 0.14 to 0.28 ns before wire. The bank loop's two-cycle paths and the readout paths that
release 1.4 had near the period are not among the worst; the bench's runs with several bins a point
at two and three cycles pass, and ``make grade-proof`` and ``make test-grade-proof`` ran in CI on this
RTL (G1). Here is an excerpt of the record runs' last lines::

   OPEN  mutants      1 of 2 items passed, 1576 s
   SIGNOFF OPEN bulldog_a_160 (not signed off): 28 passed; open: mutants rebuilt, levels, faults, record
   SIGNOFF OPEN bulldog_b_160 (not signed off): 28 passed; open: mutants rebuilt, levels, faults, record


The kit's extra DRC rules (runs 56 and 57)
------------------------------------------

The configurations leave the kit's extra rules out, as for release 1.x, so a copy of each with
``extra_rules = true`` ran ``signoff run --only drc -j 7`` on the record GDS of run 53, side by side on
the clean clone. Both passed, revision A (run 56) after 7,085 s and B (run 57) after 5,610 s::

   PASS  drc          3 of 3 items passed, 7085 s
   PASS  drc          3 of 3 items passed, 5610 s

The SRAMs are black boxes in these decks, and density was not checked.

Hand-off views (runs 58 and 60)
-------------------------------

``make GRADE=160 grade-handoff`` on the layouts of record wrote the GDS, LEF, netlist, SDC, and the
timing model and SPEF of each corner for both revisions. Its check first failed on the SDC that the
timer wrote: the bank loop's multicycle paths name their start points as a list of queries, which
the hand-off check refused as a call inside brackets. The check now reads such a list query by query
(commit 115ad38, its failing case unchanged), and then passed at all three corners in both
revisions, with every model arc within 15 ps of the timer. Each LEF's 111 signal pins lie at release
1.4's places and layers. The SPEFs leave 972 unloaded drivers without parasitics, the 112 unused SRAM
outputs of release 1.4 and the open outputs of the spare cells.

On run 60's layouts the same target passed again at all three corners in both revisions, with every
model arc within 3.5 ps of the timer and slow-corner slack of +0.298 ns (A) and +0.296 ns (B) in the
check's own timing. Each LEF's 111 signal pins again lie at release 1.4's places and layers. A's SPEF
leaves 1,036 unloaded drivers without parasitics, 64 more than before, the open outputs of the three
added groups.

Mutants
-------

The draw comes from each expression's own text, and release 2.0 changed none of the lines that it
took, so its 30 mutants over all modules are release 1.4's, with the same five survivors: the filter
history RAM's enable stuck at 1 (16), ``u_fft.u_port1.slot``, ``u_fft.u_line3.line`` and
``u_fft.u_twiddle2.factor_second`` never reset (17, 18, 26), and chain 2's scan-out gate input
stuck at 1 (21). ``runs/r09_mutant_proofs.rst`` analysed each: none changes a port in any run of the
bench, the proofs of the three resets stay undecided after 600 s, and the other two proofs cut out
the RAM or the tie cell and so watch a pin that the design never shows. Two mutants were set aside by
rule and three proved equivalent, for 25 of 30 against a bar of 26. The control draw passed. The rows
``bulldog_a_160:mutants:all`` and ``bulldog_b_160:mutants:all`` give that cause with a reason that
starts with ``tool:``, as for releases 1.1 to 1.4.

Two tries ahead of the tree (run 59)
------------------------------------

Two changes ahead of the clock tree were tried first, in scratch builds of revision A (and of B for
both together), each from the placed layout of run 53:

- the ports buffered at detailed placement rather than in the tree's repair, so that the spare stage
  sees the port buffers;
- a finer search in the tree stage, with chains of up to three buffers and every step tried on the
  net reached and its neighbours, aiming at 0.205 to 0.265 ns.

Each of them gave a worse routed tree. The routed skew that the tree ECO reports before it starts
rose from 402 ps (run 53, A) to 636 ps with the port buffers, 701 ps with the finer search, and 550
ps (A) and 648 ps (B) with both, and the ECO then changed several hundred clock cells instead of 68.
After it:

.. list-table:: Routed clock figures of the tries, functional mode, slow corner (budgets 0.30 ns spread, 2.5 ns latest)
   :header-rows: 1
   :widths: 34 22 22 22

   * - build
     - flops' spread
     - latest arrival
     - SRAM leads
   * - run 53, A
     - 0.184 ns
     - 2.114 ns
     - 0.205 to 0.312 ns
   * - port buffers at placement, A
     - **0.306 ns**
     - **2.594 ns**
     - 0.098 to 0.501 ns
   * - finer tree-stage search, A
     - **0.336 ns**
     - **2.554 ns**
     - 0.214 to 0.314 ns
   * - both, A
     - 0.299 ns
     - **2.629 ns**
     - 0.133 to 0.327 ns
   * - both, B
     - **0.376 ns**
     - **2.904 ns**
     - 0.225 to 0.333 ns

The finer search alone leaves the tree as run 53 built it and changes only the macro branches, yet
before the tree ECO its flops spread 0.526 ns. The late registers, such as ``u_pfb.out_tag``, hang
below ``clknet_3_4_0__000804_`` of the filter gate's tree, whose routed load grew from 0.130 pF to
0.275 pF, so that the next buffer's delay grew from 0.179 to 0.353 ns. The router found other ways
through the congested middle once a few cells had moved, and the routed tree of a placement is only
known after routing. So neither change was taken, and both fixes below work on the routed layout,
which they leave as it is elsewhere.

Leads set on the routed tree (run 60)
-------------------------------------

The routed tree stage (``flow/tree_eco.tcl``) now ends with ``settle_routed_macro_clocks``
(``flow/macro_clock.tcl``). It times each macro's lead on extracted wires and moves a branch outside
0.215 to 0.285 ns along a list of chains of one to three buffers, ordered from the least delay to the
most, replacing the chain at the pin and routing the change incrementally. A branch that falls
between two neighbouring chains settles on the one nearer 0.25 ns. The layout up to that point is run
53's: the tree, the tree ECO and the flow's timing before the step are the same, figure for figure.

The flow's extraction scales the capacitance by 1.12 at the slow corner, as sign-off's corners do,
while the project's clock check extracts unscaled, so the check reads each lead 0.009 to 0.016 ns
lower than the stage. Revision A moved four branches in three rounds, B four in two. No round left a
router violation, and the flow's slack after the tree stage is run 53's (A +0.306 ns, B +0.199 ns).

.. list-table:: Each SRAM's branch and lead after routing, run 60, functional mode, slow corner (ns); cells as sizes of buffers, 0 for 4, 1 for 2, 2 for 1
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - macro clock pin
     - A cells
     - A stage
     - A check
     - B cells
     - B stage
     - B check
   * - ``u_fft.u_delay0`` A
     - 1 2 (was 0 1)
     - 0.237
     - 0.230
     - 0
     - 0.234
     - 0.225
   * - ``u_fft.u_delay0`` B
     - 0 1
     - 0.217
     - 0.209
     - 0
     - 0.233
     - 0.225
   * - ``u_fft.u_delay1`` A, B
     - 0 1
     - 0.218
     - 0.208
     - 1 2 2 (was 0 1)
     - 0.243
     - 0.227
   * - ``u_pfb.u_coef``
     - 1 2 (was 0 1)
     - 0.222
     - 0.215
     - 0
     - 0.259
     - 0.246
   * - ``u_pfb.u_hist_i``
     - 0 1
     - 0.255
     - 0.242
     - 0
     - 0.268
     - 0.253
   * - ``u_pfb.u_hist_q``
     - 2 2 (was 0)
     - 0.252
     - 0.243
     - 0
     - 0.257
     - 0.245
   * - ``u_reorder.u_mem``
     - 0
     - 0.258
     - 0.248
     - 1 2 (was 0 1)
     - 0.232
     - 0.227
   * - ``u_stitch.u_bank0``
     - 0
     - 0.281
     - 0.268
     - 1 2 2 (was 0 2)
     - 0.238
     - 0.226
   * - ``u_stitch.u_bank1``
     - 0
     - 0.246
     - 0.236
     - 0 1
     - 0.229
     - 0.219
   * - ``u_stitch.u_bank2``
     - 0
     - 0.267
     - 0.254
     - 0 1
     - 0.235
     - 0.226
   * - ``u_stitch.u_bank3``
     - 0 2 (was 0 1)
     - 0.293
     - 0.280
     - 0 1
     - 0.240
     - 0.232

A's ``u_stitch.u_bank3`` shows that the order of the list is only roughly that of delay: its chains
gave 0.303 ns (two cells of sizes 4 and 2), 0.293 ns (4 and 1) and 0.180 ns (2, 1 and 1), and it
settled on 0.293 ns, outside the stage's window but 0.280 ns in the check. Every lead lies within
the plan's 0.2 to 0.3 ns in the check, A 0.208 to 0.280 ns and B 0.219 to 0.253 ns, and the flops are
as in run 53: spread 0.184 and 0.251 ns, latest arrival 2.114 and 2.379 ns.

Spare groups after routing (run 60)
-----------------------------------

A stage between the ECO and the final stage, ``spare_top_up`` (``grade/layout.mk``), looks for cells
that no whole group reaches within 200 um. ``scripts/spare_sites --top-up`` keeps the layout's groups,
covers only those cells, with the placed stage's 4 um margin for the new groups, and numbers the new
groups after the highest one. Release 1.3's routed-layout stage (``flow/spare_cells.tcl``) places them
in free sites with every other cell locked, routes only their tie nets below Metal5, and holds the
cells and nets. Where no cell is left over, the eco stage's layout passes through unchanged.
``make GRADE=160 test-spare-top-up`` shows the top-up failing on a layout with no free window.

In revision A the five port buffers lay over 200 um, and up to 253.8 um, from every group. Three groups (55 to 57,
66 cells, 887 um²) now reach them, and the largest distance to a whole group is 197.1 um. The router
moved 13 neighbouring nets besides the 18 tie nets, with no violation, and the slack stayed +0.306 ns.
B's cells all lay within 200 um (largest 199.4 um), so B passed through. Utilization with the spares is
50.67% (A) and 56.09% (B).

Sign-off of every release as one command (run 61)
-------------------------------------------------

A clean clone at commit 4c8dde3, with an empty HOME and the locked limits beside it, ran ``make signoff
SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` as one command from 13:11. It built
release 2.0's two layouts and releases 1.1 to 1.4 with their proofs, failing cases and layer
comparison (all passed, in about 70 minutes), and began the sign-off runs one after the other at
14:04. At 16:35 the machine's disk filled: the clone's build had grown to 32 GB beside other builds.
``bulldog_b_spare`` failed at once on writing its layout database, ``bulldog_a_eco``'s bench could not
elaborate, the last three runs wrote nothing, and the project's checks at the end stopped on their
first log. The command ended with status 2 after 12,355 s. Five configurations had ended before:

.. list-table:: Run 61's sign-off verdicts before the disk filled
   :header-rows: 1
   :widths: 30 20 50

   * - configuration
     - ended
     - verdict
   * - ``bulldog_a_160``
     - 14:28
     - SIGNOFF OPEN, 28 passed, open: mutants
   * - ``bulldog_b_160``
     - 14:53
     - SIGNOFF OPEN, 28 passed, open: mutants
   * - ``bulldog_a_metal``
     - 15:30
     - SIGNOFF OPEN, 30 passed, open: mutants
   * - ``bulldog_b_metal``
     - 16:07
     - SIGNOFF OPEN, 30 passed, open: mutants
   * - ``bulldog_a_spare``
     - 16:35
     - SIGNOFF OPEN, 29 passed, open: mutants
   * - ``bulldog_b_spare``, ``bulldog_a_eco``, ``bulldog_b_eco``, ``bulldog_a``, ``bulldog_b``
     - 16:36
     - not judged: no space left on the disk

So run 61 does not stand as the one-command run of every release; run 64 (below) made it again, side
by side and with room on the disk. The records of the five runs that
ended are valid, and ``runs/signoff.csv`` takes release 2.0's rows from them (release 1.4's figures
came out unchanged).

Release 2.0's layouts came out equal, DEF for DEF, to those of run 60, and all eight final DEFs of
releases 1.1 to 1.4 equal to those of record (release 1.4's, from run 40). Both release 2.0 revisions
gave **SIGNOFF OPEN**: 28 checks passed, and the mutant score is open on its pending row, with the same
five survivors (16, 17, 18, 21 and 26) as run 55. Nothing else failed.

.. list-table:: Sign-off of release 2.0, run 61
   :header-rows: 1
   :widths: 40 30 30

   * - figure (limit)
     - A (``bulldog_a_160``)
     - B (``bulldog_b_160``)
   * - setup, 6.25 ns, worst mode and corner (at least 0)
     - +0.299 ns, ``u_fft.u_delay1`` read
     - +0.289 ns, ``u_stitch.u_bank3`` read
   * - hold, fast corner (at least 0)
     - +0.104 ns
     - +0.111 ns
   * - port budgets, electrical, constraints, exceptions
     - pass
     - pass
   * - clock skew figure, port-register skew, mean latency
     - 0.199, 0.113, 2.092 ns
     - 0.265, 0.180, 2.264 ns
   * - clock-pin slew at typical (at most 150 ps)
     - 96.7 ps
     - 98.2 ps
   * - static IR drop, worst rail (3%)
     - 0.218% (2.61 mV)
     - 0.185% (2.22 mV)
   * - DRC (main rules), LVS, antennas
     - 0, clean, clean
     - 0, clean, clean
   * - cells counted by ``size`` (at most 66,000)
     - 63,819
     - 63,819
   * - equivalence, RTL against the routed netlist
     - pass
     - pass
   * - bench: frame latency, frame, readout pass
     - 31, 512, 1,034 cycles
     - 31, 512, 1,034 cycles
   * - mutants, all modules / control (26 of 30 / 14 of 20)
     - **25 of 30, open** / 15 of 20
     - **25 of 30, open** / 15 of 20
   * - power, sustained workload
     - 108.6 mW
     - 106.9 mW

.. list-table:: Each SRAM's read path at sign-off, run 61, functional mode, slow corner, worst bit (G2, ns)
   :header-rows: 1
   :widths: 40 20 20

   * - macro
     - A
     - B
   * - ``u_pfb.u_hist_i`` (256x48)
     - +0.327
     - +0.373
   * - ``u_pfb.u_hist_q`` (256x48)
     - +0.320
     - +0.349
   * - ``u_pfb.u_coef`` (256x64)
     - +0.404
     - +0.475
   * - ``u_fft.u_delay0`` (two-port 256x32)
     - +0.324
     - +0.330
   * - ``u_fft.u_delay1`` (two-port 256x32)
     - +0.299
     - +0.316
   * - ``u_reorder.u_mem`` (256x32)
     - +0.468
     - +0.360
   * - ``u_stitch.u_bank0`` (256x64)
     - +0.433
     - +0.342
   * - ``u_stitch.u_bank1`` (256x64)
     - +0.344
     - +0.300
   * - ``u_stitch.u_bank2`` (256x64)
     - +0.409
     - +0.437
   * - ``u_stitch.u_bank3`` (256x64)
     - +0.443
     - +0.289

A read gains or loses what its macro's lead changed against run 55: ``u_hist_q`` of A lost 0.077 ns
with 0.069 ns less lead, ``u_bank0`` of B lost 0.088 ns with 0.083 ns less. The worst paths of A are
all SRAM reads; B's next after the reads are ``scan_in[0]`` and the readout's mask limit, and no
bank loop path is among the worst of either.

Here is an excerpt of the release 2.0 runs' last lines::

   SIGNOFF OPEN bulldog_a_160 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN bulldog_b_160 (not signed off): 28 passed; open: mutants

The kit's extra DRC rules on run 61's GDS (runs 62 and 63)
-----------------------------------------------------------

Copies of the two configurations with ``extra_rules = true`` ran ``signoff run --only drc -j 3`` on
run 61's release 2.0 GDS in the clean clone, beside the sign-off runs, from 13:27. Both passed,
revision A (run 62) after 7,043 s and B (run 63) after 5,780 s::

   PASS  drc          3 of 3 items passed, 7043 s
   PASS  drc          3 of 3 items passed, 5780 s

The SRAMs are black boxes in these decks, and density was not checked.

Sign-off of every release as one command (run 64)
-------------------------------------------------

A clean clone at commit cbfabae, with an empty HOME and the locked limits beside it, ran ``make signoff
SIGNOFF_SIDE_BY_SIDE=2 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` as one command from 17:27, with 79 GB
free on the disk. The commits since run 61's change records and documents alone. The command built
release 2.0's two layouts and releases 1.1 to 1.4 with their proofs, failing cases and layer
comparisons in 40 minutes, all passing, then ran the ten sign-off runs two at a time with seven threads
each from 18:07 to 20:17, and the project's checks of every layout to 20:26. It ended with status 2
after 10,776 s (just under three hours), because the spare pin access check of release 2.0 failed in both
revisions, with the counts of its pending row ``spare_access_160``. Every other step passed. The clone's
build grew to 41 GB, and 44 GB were still free at the end.

All ten final DEFs were equal byte for byte to those of record (release 2.0's of runs 60 and 61,
release 1.1 to 1.4's of run 40), and ``--record`` wrote ``runs/signoff.csv`` again without a change to
any figure. Each configuration gave **SIGNOFF OPEN**, open on its mutant row alone:

.. list-table:: Run 64's sign-off verdicts
   :header-rows: 1
   :widths: 30 14 56

   * - configuration
     - ended
     - verdict
   * - ``bulldog_a_160``
     - 18:30
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30, control 15 of 20)
   * - ``bulldog_b_160``
     - 18:29
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30, control 15 of 20)
   * - ``bulldog_a_metal``
     - 19:01
     - SIGNOFF OPEN, 30 passed, open: mutants (25 of 30, control 16 of 20)
   * - ``bulldog_b_metal``
     - 18:59
     - SIGNOFF OPEN, 30 passed, open: mutants (25 of 30, control 16 of 20)
   * - ``bulldog_a_spare``
     - 19:26
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30, control 16 of 20)
   * - ``bulldog_b_spare``
     - 19:27
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30, control 16 of 20)
   * - ``bulldog_a_eco``
     - 19:52
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30, control 16 of 20)
   * - ``bulldog_b_eco``
     - 19:51
     - SIGNOFF OPEN, 29 passed, open: mutants (25 of 30, control 16 of 20)
   * - ``bulldog_a``
     - 20:17
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30, control 17 of 20)
   * - ``bulldog_b``
     - 20:17
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30, control 17 of 20)

Release 2.0's survivors are again 16, 17, 18, 21 and 26, and those of releases 1.1 to 1.4 again 16,
17, 18, 22 and 27. Release 2.0's figures are those of run 61 in the tables above, to the last digit
of the report (setup +0.299 / +0.289 ns, hold +0.104 / +0.111 ns, IR 0.218% / 0.185%, power 108.6 /
106.9 mW). Release 1.4's are those of run 40 (setup +0.371 / +0.209 ns, hold +0.104 / +0.096 ns).
Release 1.3's revision B, which caught 26 of 30 in run 40 and so passed, caught 25 here.

The project's checks passed on all eight layouts of releases 1.1 to 1.4, and on release 2.0's except
the spare pin access: reset from unknown, pin comparisons against A and against release 1.4, floorplan,
scan and utilization targets, spare coverage, clock check with the SRAM leads, and TopMetal2 spacing
all passed, and the SRAM lead check's failing case failed as it must. The last lines::

   SIGNOFF OPEN bulldog_a_160 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN bulldog_b_160 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   FAIL spare pin access: 268 of 3363 spare pins unreachable, in 55 of 57 groups
   FAIL spare pin access: 233 of 3127 spare pins unreachable, in 53 of 53 groups
   release 2.0 project checks failed: spare-access-a spare-access-b

Release bars on release 2.0 (run 66)
------------------------------------

``make release`` with ``RELEASE_CONFIGS`` of each release 2.0 configuration and seven threads ran the
release bars on run 64's layouts in its clone at commit cbfabae, the two side by side, from 20:53 to
21:19. Both gave **SIGNOFF FAIL** with 29 checks passed and the mutant score failed alone, since a
release allows no open item. The command left out the kit's extra DRC rules for a release of over
10,000 cells (runs 62 and 63 ran them), and every other figure equals run 64's::

   SIGNOFF FAIL bulldog_a_160 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL bulldog_b_160 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

What was not run
----------------

- ``make signoff`` over all five releases as one command ended with status 2 in run 64, on the spare
  pin access alone (run 61 had stopped when the disk filled).
- The release bars (``--release``) ran on release 2.0 alone (run 66), where they fail on the mutant score.
- The SRAMs are black boxes in DRC and LVS, and density was not checked.
