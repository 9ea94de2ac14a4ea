Runs
====

One row a run that decided something. Slack is setup at the slow corner (1.08 V, 125 C) with 5%
derate and 0.21 ns uncertainty, from the flow's own timing with placement parasitics, unless the
stage says otherwise. Hold, overflow and DRC are blank until the stage that measures them is reached.

.. list-table::
   :header-rows: 1
   :widths: 6 12 8 14 9 9 7 8 6 12 9

   * - run
     - commit
     - rev
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells, area (mm²)
     - record
   * - 1
     - 9bbe71f
     - A
     - detailed placement
     - -2.230
     - -359.5
     -
     -
     -
     - 68,998, 1.115
     - r01
   * - 1
     - 9bbe71f
     - B
     - detailed placement
     - -2.181
     - -439.2
     -
     -
     -
     - 68,998, 1.115
     - r01
   * - 2
     - 48f3821
     - A
     - detailed placement
     - -2.880
     - -72.5
     -
     -
     -
     - 61,045, 1.022
     - r02
   * - 3
     - 80d72d4
     - A
     - detailed placement
     - +0.238
     - 0
     -
     -
     -
     - 62,410, 1.03
     - r03
   * - 3
     - 80d72d4
     - B
     - detailed placement
     - -4.352
     - -127.3
     -
     -
     -
     - 62,410, 1.03
     - r03
   * - 4
     - 794f45c
     - A
     - detailed placement
     - +0.754
     - 0
     -
     -
     -
     - 63,814, 1.084
     - r04
   * - 4
     - 794f45c
     - B
     - detailed placement
     - +0.721
     - 0
     -
     -
     -
     - 63,814, 1.084
     - r04
   * - 6
     - d76a34b
     - A
     - whole sign-off
     - +0.282
     - 0
     - +0.103
     - 0 (1,827 adj.)
     - 0
     - 63,804, 1.165
     - r06
   * - 7
     - d76a34b
     - B
     - whole sign-off
     - +0.238
     - 0
     - +0.064
     - 0 (5,377 adj.)
     - 0
     - 63,804, 1.174
     - r06, r07
   * - 8
     - d76a34b
     - A
     - whole sign-off, recorded
     - +0.282
     - 0
     - +0.103
     - 0 (1,827 adj.)
     - 0
     - 63,804, 1.165
     - r07
   * - 9
     - a215750
     - B
     - partial sign-off
     - +0.243
     - 0
     - +0.097
     - 0 (1,272 adj.)
     -
     - 63,804, 1.171
     - r08
   * - 11
     - a215750
     - A
     - whole sign-off, recorded
     - +0.371
     - 0
     - +0.104
     - 0 (1,827 adj.)
     - 0
     - 63,804, 1.165
     - r10
   * - 12
     - a215750
     - B
     - whole sign-off, recorded
     - +0.243
     - 0
     - +0.097
     - 0 (1,272 adj.)
     - 0
     - 63,804, 1.171
     - r11

   * - 18
     - e5efecd
     - B
     - routed, timing and clocks of sign-off
     - +0.208
     - 0
     - +0.096
     - 0 (1,649 adj.)
     - 0
     - 63,804, 1.172
     - r14
   * - 19
     - d0fdd0a
     - A
     - whole sign-off, recorded
     - +0.371
     - 0
     - +0.104
     - 0 (1,827 adj.)
     - 0
     - 63,804, 1.165
     - r15
   * - 20
     - 18dbba7
     - B
     - whole sign-off, recorded
     - +0.208
     - 0
     - +0.096
     - 0 (1,649 adj.)
     - 0
     - 63,804, 1.172
     - r15
   * - 23
     - 76fe4df
     - A ECO
     - whole sign-off, recorded
     - +0.371
     - 0
     - +0.104
     -
     - 0
     - 63,840, 1.165
     - r16
   * - 24
     - 76fe4df
     - B ECO
     - whole sign-off, recorded
     - +0.208
     - 0
     - +0.096
     -
     - 0
     - 63,840, 1.172
     - r16
   * - 29
     - 79025f6
     - A spare
     - whole sign-off, recorded
     - +0.371
     - 0
     - +0.104
     -
     - 0
     - 63,840, 1.181
     - r17
   * - 30
     - d5b12a7
     - B spare
     - whole sign-off, recorded
     - +0.209
     - 0
     - +0.096
     -
     - 0
     - 63,840, 1.189
     - r17
   * - 34
     - a6f91d8
     - A metal
     - metal-only change, routed
     - -0.332
     - -0.634
     - +0.071
     -
     -
     - 63,774
     - r18
   * - 34
     - a6f91d8
     - B metal
     - metal-only change, routed
     - -0.635
     - -1.230
     - +0.040
     -
     -
     - 63,774
     - r18
   * - 38
     - scratch
     - A metal
     - first form, stronger copy of the comparator
     - +0.101
     - 0
     - +0.071
     -
     -
     - 63,774
     - r18
   * - 38
     - scratch
     - B metal
     - first form, branch on the comparator net
     - -0.161
     - -0.270
     - +0.044
     -
     -
     - 63,774
     - r18
   * - 39
     - a312e49
     - A metal
     - metal-only change, routed
     - +0.266
     - 0
     - +0.071
     -
     -
     - 63,877
     - r18
   * - 39
     - a312e49
     - B metal
     - metal-only change, routed
     - +0.093
     - 0
     - +0.043
     -
     -
     - 63,877
     - r18
   * - 40
     - 5717a04
     - A metal
     - whole sign-off, recorded
     - +0.371
     - 0
     - +0.104
     -
     - 0
     - 63,867, 1.181
     - r18
   * - 40
     - 5717a04
     - B metal
     - whole sign-off, recorded
     - +0.209
     - 0
     - +0.096
     -
     - 0
     - 63,867, 1.189
     - r18
   * - 43
     - 412ced0
     - A 2.0
     - detailed placement, release 1.4's RTL
     - +0.040
     - 0
     -
     -
     -
     - 64,427, 1.091
     - r19
   * - 43
     - 412ced0
     - B 2.0
     - detailed placement, release 1.4's RTL
     - +0.039
     - 0
     -
     -
     -
     - 64,427, 1.091
     - r19
   * - 44
     - 83c1a21
     - A 2.0
     - detailed placement, bank loop
     - +0.157
     - 0
     -
     -
     -
     - 63,632
     - r19
   * - 44
     - 83c1a21
     - B 2.0
     - detailed placement, bank loop
     - +0.159
     - 0
     -
     -
     -
     - 63,632
     - r19
   * - 45
     - 6fe7f2a
     - A 2.0
     - detailed placement, readout
     - +0.153
     - 0
     -
     -
     -
     - 65,003
     - r19
   * - 45
     - 6fe7f2a
     - B 2.0
     - detailed placement, readout
     - +0.157
     - 0
     -
     -
     -
     - 65,003
     - r19
   * - 46
     - 945588b
     - A 2.0
     - detailed placement, enables
     - +0.157
     - 0
     -
     -
     -
     - 64,629
     - r19
   * - 46
     - 945588b
     - B 2.0
     - detailed placement, enables
     - +0.159
     - 0
     -
     -
     -
     - 64,629
     - r19
   * - 47
     - 4d4d1dc
     - A 2.0
     - spare groups placed
     - +0.157
     - 0
     -
     - (1,242)
     -
     - 63,829, 1.107
     - r19
   * - 47
     - 4d4d1dc
     - B 2.0
     - spare groups placed
     - +0.160
     - 0
     -
     - (1,869)
     -
     - 63,829, 1.107
     - r19
   * - 48
     - 945588b
     - A 2.0
     - detailed placement, synthesis at 92%
     - +0.156
     - 0
     -
     -
     -
     - 65,150, 1.121
     - r19
   * - 49
     - 4d4d1dc
     - A, B 1.x
     - all eight layouts of releases 1.1 to 1.4 rebuilt
     -
     -
     -
     -
     -
     -
     - r20
   * - 50
     - 4d4d1dc
     - A 2.0
     - GDS, first pass
     - +0.297
     - 0
     - +0.071
     -
     - 0
     - 63,829
     - r20
   * - 50
     - 4d4d1dc
     - B 2.0
     - GDS, first pass
     - +0.251
     - 0
     - +0.082
     -
     - 0
     - 63,829
     - r20
   * - 53
     - 9ea5301
     - A 2.0
     - GDS
     - +0.306
     - 0
     - +0.057
     - (2,618)
     - 0
     - 63,829, 1.218
     - r20
   * - 53
     - 9ea5301
     - B 2.0
     - GDS
     - +0.199
     - 0
     - +0.078
     - (1,494)
     - 0
     - 63,829, 1.205
     - r20
   * - 55
     - 2666939
     - A 2.0
     - whole sign-off, recorded
     - +0.299
     - 0
     - +0.104
     -
     - 0
     - 63,819, 1.218
     - r20
   * - 55
     - 2666939
     - B 2.0
     - whole sign-off, recorded
     - +0.291
     - 0
     - +0.111
     -
     - 0
     - 63,819, 1.205
     - r20
   * - 60
     - 5a1ac7d
     - A 2.0
     - GDS
     - +0.306
     - 0
     - +0.057
     - (2,618)
     - 0
     - 63,829, 1.219
     - r20
   * - 60
     - 5a1ac7d
     - B 2.0
     - GDS
     - +0.199
     - 0
     - +0.077
     - (1,494)
     - 0
     - 63,829, 1.205
     - r20
   * - 61
     - 4c8dde3
     - A 2.0
     - whole sign-off, recorded
     - +0.299
     - 0
     - +0.104
     -
     - 0
     - 63,819, 1.219
     - r20
   * - 61
     - 4c8dde3
     - B 2.0
     - whole sign-off, recorded
     - +0.289
     - 0
     - +0.111
     -
     - 0
     - 63,819, 1.205
     - r20
   * - 64
     - cbfabae
     - A 2.0
     - whole sign-off, recorded
     - +0.299
     - 0
     - +0.104
     -
     - 0
     - 63,819, 1.219
     - r20
   * - 64
     - cbfabae
     - B 2.0
     - whole sign-off, recorded
     - +0.289
     - 0
     - +0.111
     -
     - 0
     - 63,819, 1.205
     - r20
   * - 67
     - c761925
     - A 1.5
     - GDS
     - +0.459
     - 0
     - +0.068
     -
     - 0
     - 63,916
     - r21
   * - 67
     - c761925
     - B 1.5
     - GDS
     - +0.538
     - 0
     - +0.067
     -
     - 0
     - 63,916
     - r21
   * - 67
     - c761925
     - A 2.1
     - GDS
     - -0.112
     - -0.391
     - +0.063
     -
     - 0
     - 64,368
     - r21
   * - 67
     - c761925
     - B 2.1
     - GDS
     - +0.108
     - 0
     - +0.065
     -
     - 0
     - 64,368
     - r21
   * - 68
     - work tree
     - A 1.5
     - GDS
     - +0.403
     - 0
     - +0.081
     -
     - 0
     - 63,916
     - r21
   * - 68
     - work tree
     - B 1.5
     - GDS
     - +0.426
     - 0
     - +0.076
     -
     - 0
     - 63,916
     - r21
   * - 68
     - work tree
     - A 2.1
     - GDS
     - +0.261
     - 0
     - +0.073
     -
     - 0
     - 64,368
     - r21
   * - 68
     - work tree
     - B 2.1
     - GDS
     - +0.119
     - 0
     - +0.055
     -
     - 0
     - 64,368
     - r21
   * - 69
     - work tree
     - A 1.5
     - GDS
     - +0.543
     - 0
     - +0.089
     -
     - 0
     - 63,916
     - r21
   * - 69
     - work tree
     - B 1.5
     - GDS
     - +0.467
     - 0
     - +0.086
     -
     - 0
     - 63,916
     - r21
   * - 70
     - 372165c
     - A 1.5
     - GDS
     - +0.441
     - 0
     - +0.076
     - (2,902)
     - 0
     - 63,916, 1.186
     - r21
   * - 70
     - 372165c
     - B 1.5
     - GDS
     - +0.535
     - 0
     - +0.055
     - (1,064)
     - 0
     - 63,916, 1.185
     - r21
   * - 70
     - 372165c
     - A 2.1
     - GDS
     - +0.094
     - 0
     - +0.083
     - (1,408)
     - 0
     - 64,368, 1.221
     - r21
   * - 70
     - 372165c
     - B 2.1
     - GDS
     - +0.155
     - 0
     - +0.062
     - (2,369)
     - 0
     - 64,368, 1.228
     - r21
   * - 71
     - 372165c
     - A 1.5
     - whole sign-off, recorded
     - +0.475
     - 0
     - +0.095
     -
     - 0
     - 63,906, 1.186
     - r21
   * - 71
     - 372165c
     - B 1.5
     - whole sign-off, recorded
     - +0.591
     - 0
     - +0.099
     -
     - 0
     - 63,906, 1.185
     - r21
   * - 71
     - 372165c
     - A 2.1
     - whole sign-off, recorded
     - +0.129
     - 0
     - +0.102
     -
     - 0
     - 64,358, 1.221
     - r21
   * - 71
     - 372165c
     - B 2.1
     - whole sign-off, recorded
     - +0.275
     - 0
     - +0.100
     -
     - 0
     - 64,358, 1.228
     - r21

Cells are the synthesized netlist's count. Area is the standard-cell area with scan flops before
repair, which sets the outline, except from run 6 on, where it is the routed cell area that sign-off
reports. From run 6 on, slack is sign-off's, with extracted parasitics, at the worst corner
and mode, and overflow counts gcell edges over their real track count, with the tracks over the
capacity held back by the layer adjustments in brackets.

Runs without a row of their own: run 5 (mutants and directed tests, r05), run 10 (mutant survivors'
proofs and the stricter bench, r09), run 11b (the project's checks on the layouts of runs 11 and 12 at
commit bc43a48, r10 and r11), runs 13 and 14 (``signoff run --release`` on revisions A and B, both
SIGNOFF FAIL on the mutants alone, r12), runs 15 and 16 (the kit's extra DRC rules on each final GDS,
r10 and r11), run 17 (six mutants-only runs, r13), run 20b (the project's checks on all four layouts
of releases 1.1 and 1.2, r15 and r16), runs 21 and 22 (``signoff run --release`` on release 1.1, r15)
and runs 25 and 26 (``signoff run --release`` on release 1.2, r16). Run 9 stands for the series of B
layouts in r08, and run 18 for the series in r14; each row gives the last of its series, which the
next record run signed off. Run 27 (a mutants-only run with sign-off 1.6d, r17), run 28 (A's first
record run of release 1.3, SIGNOFF FAIL on the mutants before their pending row, r17), run 31 (the
project's checks, proofs and hand-off views of release 1.3, r17), runs 32 and 33 (the kit's extra DRC
rules on release 1.3's GDS, r17), run 35 (a trial of release 1.4 with the flag set from the registered
word, r18), run 36 (the layer comparison of releases 1.3 and 1.4, r18) and run 37 (part of a sign-off
of A's first metal layout, setup -0.182 ns, r18) have no row of their own either. The slack of runs
34, 38 and 39 is the stage's own, with its extraction, and their DRC was not run. Run 38 stands for
scratch builds of the first form with the stage's new rules; run 39 also holds the proofs, layer
comparison, project checks and hand-off views of release 1.4, and a mutants-only run. Run 40 is one
``make signoff`` over releases 1.1 to 1.4 with ``--record``; its rows here are release 1.4's, and the
other six configurations' verdicts are in r18. Runs 41 and 42 (the kit's extra DRC rules on release
1.4's GDS, both clean, r18) have no row of their own.

Runs 43 to 48 are release 2.0's, the 160 MHz grade at 6.25 ns, whose rows are marked 2.0. Their slack
is the flow's own at detailed placement with ideal clocks, their overflow the route estimate's tracks
over the adjusted capacity at placement, and their area the cell area before repair with scan flops.
Runs 44 to 46 each place one patch on release 1.4's copy in a folder of its own, and their cell count
is that copy's. Run 48 was not taken.

Runs 49 to 66 are release 2.0's clock tree, routing and sign-off (r20). Run 49 rebuilt releases 1.1
to 1.4 on a clean clone and found all eight final DEFs equal to those of record. Runs 50 and 53 give
the flow's own figures after its final stage, and their overflow the tracks over the adjusted capacity
at global route, all with free tracks. Run 51 (a first sign-off of A, not recorded), run 52 (scratch
builds of the macro clock branch) and run 54 (the first record runs, which failed setup on
``scan_in[0]``), runs 56 and 57 (the kit's extra DRC rules on release 2.0's GDS) and run 58 (its
hand-off views) have no row of their own either. Run 59 (three scratch builds with changes ahead of
the tree, not taken) has no row. Run 60 gives the flow's figures of the layouts with the routed
macro clock step and the added spare groups, built in the work tree at commit 5a1ac7d. Run 61 is one
``make signoff`` over releases 1.1 to 2.0 with ``--record`` on a clean clone, which stopped when the
disk filled after five of its ten sign-off runs; its rows here are release 2.0's, and the other
verdicts are in r20. Runs 62 and 63 (the kit's
extra DRC rules on run 61's release 2.0 GDS) have no row of their own. Run 64 is the same command
on a clean clone at commit cbfabae, two runs at a time, which judged all ten configurations and ran
every project check, and ended with status 2 on the spare pin access alone; its rows here are release
2.0's, and all ten verdicts are in r20. Run 65 (a scratch study of Metal2 blocks at the spare pins,
not taken) and run 66 (the release bars on release 2.0, which fail on the mutant score alone) have no
row.

Runs 67 to 71 are releases 1.5 (rows marked 1.5, 140 MHz) and 2.1 (rows marked 2.1, 160 MHz), laid
out afresh from the mended sources with revision B's 24-row strip (r21). Runs 67 to 70 give the
flow's own figures after its final stage, and run 70's overflow the tracks over the adjusted capacity
at global route, all with free tracks. Runs 68 and 69 were built in the work tree with the clock-tree
changes then under trial; run 69 rebuilt release 2.1 equal to run 68 and has rows for release 1.5
alone. Run 71 is one ``make signoff`` with ``--record`` on a clean clone at commit 372165c, which
rebuilt run 70's four layouts byte for byte, judged them and ran both grades' project checks. Run 72 (the kit's
extra DRC rules on the four layouts, r21) has no row of its own.
