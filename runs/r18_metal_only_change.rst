Release 1.4: the metal-only change (runs 34 to 42)
==================================================

Release 1.4 adds the mask-failed flag to bit 21 of the status word, made in metal alone on release
1.3's spare cells. The first form set the flag from the mask comparator, as the plan first asked; it
met every rule of the stage but missed setup in both revisions (runs 34 to 38). Release 1.4 as built
sets the flag from the mask word in the output register and gives the status word the same bit,
cycle for cycle (runs 39 and 40).

First form: the flag from the comparator (runs 34 to 38)
--------------------------------------------------------

Source side
~~~~~~~~~~~

The patches ``eco/status_flag_rtl.patch``, ``_model.patch`` and ``_bench.patch`` apply on top of
release 1.2's to a copy in ``build/metal/src`` (``make metal-src``). The RTL patch adds one register
to the readout engine. It is cleared with the peaks when a readout begins, and set as a failing mask
word is loaded, from the mask-result valid, the word's select and the comparator output, as the plan
requires. The status word carries it in bit 21.

``make metal-model-check`` ran 28 unit tests, all passing. ``make metal-bench-patched`` passed the
copy's twelve bench runs (1.5 s of simulation). The new case ``mask_flag`` has five sweeps: one failing
region of four, no region enabled, a region whose peak equals its limit, eight passing regions, and a
sweep whose last enabled region is the only failing one. ``make metal-bench-frozen`` ran it on release
1.3's RTL, which failed at exactly the three status words whose flag is set, on bit 21 alone::

   BENCH FAIL at edge 5550: readout word 1031 at edge 5551: got 5000000040001 (status count=1 overrun=0 passes=2 mask failed=0), expected 5000000240001 (status count=1 overrun=0 passes=2 mask failed=1)
   BENCH FAIL at edge 14503: readout word 3084 at edge 14504: got 5000000020003 (status count=3 overrun=0 passes=1 mask failed=0), expected 5000000220003 (status count=3 overrun=0 passes=1 mask failed=1)
   BENCH FAIL at edge 23414: readout word 5146 at edge 23415: got 5000000020005 (status count=5 overrun=0 passes=1 mask failed=0), expected 5000000220005 (status count=5 overrun=0 passes=1 mask failed=1)

The check of those misses was seen to fail on two bad inputs in a scratch copy. A flag set from the
registered output word missed only the fifth sweep (1 miss, 3 expected), and release 1.1's RTL added a
miss on the fail bit of the region at its limit (4 misses). ``make metal-synth`` gave 63,774 cells and
9,103 registers, one more than release 1.3's netlist.

The sign-off command's design and bench checks passed on both metal configurations (``--only
lock,design,bench``, in CI from this commit on).

Layout stage (run 34)
~~~~~~~~~~~~~~~~~~~~~

``make metal-layout-a`` and ``metal-layout-b`` ran the stage on release 1.3's layouts, which are bit
for bit those of the record runs 29 and 30, with three threads. ``scripts/metal_patch`` found one
changed register (``out_data[21]``) and one new one (the flag), and mapped the five cells of the
patched netlist's new logic onto four spare gates and a spare flop. Both revisions take the same
logical patch on their own spares.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure (stage's own extraction)
     - revision A
     - revision B
   * - spares used
     - ``spare_13_a21oi_1``, ``spare_11_inv_1``, ``spare_18_a21oi_1``, ``spare_18_inv_1``, flag on
       ``spare_18_flop_1``
     - ``spare_12_a21oi_1``, ``spare_12_inv_2``, ``spare_14_a21oi_1``, ``spare_14_inv_1``, flag on
       ``spare_14_flop_2``
   * - pin moved
     - ``out_data[21]/D`` to the new inverter
     - the same
   * - nets rerouted, router violations, antenna violations
     - 17, 0, 0
     - 17, 0, 0
   * - cells added, removed, moved or resized
     - 0
     - 0
   * - flag's clock leaf, loads before the flag, spread before and after
     - ``clknet_leaf_231__000802_``, 4, 0.001 ns
     - ``clknet_leaf_123__000802_``, 6, 0.002 ns
   * - flag's reset leaf and its loads before
     - ``clknet_leaf_1339__001808_``, 6
     - ``clknet_leaf_1395__001808_``, 7
   * - flag's clock arrival, slow and fast
     - 2.214 ns, 0.921 ns
     - 2.219 ns, 0.892 ns
   * - flag's skew to ``out_data[21]``, to the 61 mask registers (slow)
     - 0.015 ns, -0.050 to 0.039 ns
     - 0.006 ns, -0.023 to 0.058 ns
   * - setup into the flag, slow
     - **-0.302 ns**
     - **-0.635 ns**
   * - setup into ``out_data[21]``, slow
     - +0.633 ns
     - +0.559 ns
   * - worst setup, slow (release 1.3: +0.270, +0.091 ns)
     - **-0.332 ns**
     - **-0.635 ns**
   * - hold, fast
     - +0.071 ns
     - +0.040 ns

B's clock leaf carries Metal5 wiring, so the stage kept it and joined the flag by a branch from its
Metal4 segment. ``make metal-proof`` passed on both (exactly ``out_data[21]`` and the flag differ from
release 1.3), and ``make test-metal-proof`` failed the changed gate, as it must. A sign-off run limited
to ``frozen``, ``routing`` and ``antenna`` on a scratch configuration passed on both, with the base
layers and the held layers unchanged.

The failing path runs through the mask comparator, the design's longest path, to release 1.2's
``eco_2`` (``sg13g2_nand3_1``), which drives ``out_data[39]``. The flag's set term taps that gate's
output. The nearest spare ``a21oi`` lies 153 um away in A and 168 um in B, and the weak gate then takes
0.643 ns to drive the wire, against 0.3 ns of slack before::

   0.223    8.277 ^ eco_3/Y (sg13g2_nand2b_2)
   0.643    8.920 v eco_2/Y (sg13g2_nand3_1)
   0.344    9.265 ^ spare_18_a21oi_1/Y (sg13g2_a21oi_1)
   0.001    9.265 ^ spare_18_flop_1/D (sg13g2_sdfrbpq_1)
            -0.302   slack (VIOLATED)

An earlier A layout, with an ``a21oi`` 84 um from ``eco_2``, met the flag's setup (+0.035 ns) but took
``out_data[39]`` from +0.271 to -0.014 ns. Run 38 below found a stronger copy of the value in A, but
none in B.

Sign-off of revision A in part (run 37)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the clean clone at commit b743b56, ``make metal-layout-a`` with three threads gave the same stage
report as run 34 (worst setup -0.332 ns, the same spares, leaves and arrivals). The flag's clock leaf
arrived 2.199 to 2.200 ns before the change and 2.213 to 2.214 ns after it. ``signoff run
signoff/bulldog_a_metal.toml --only frozen,equiv,electrical,slack,goals,faults -j 7`` then gave::

   PASS  equiv        6 of 6 items passed, 94 s
   PASS  frozen       12 of 12 items passed, 166 s
   PASS  electrical   19 of 19 items passed, 219 s
   FAIL  slack        38 of 39 items passed, 220 s
         fail setup/func/slow_1p08V_125C: -0.18153 ns (at least 0), u_readout.mask_exponent[3]$_DFF_PP0_/Q to u_readout.out_data[39]$_DFF_PP0_/D; 2 of 19211 endpoints miss, by 0.3308 ns in all
   PASS  faults       1 of 1 items passed, 359 s

With sign-off's extraction the two endpoints are ``out_data[39]`` (-0.182 ns) and the flag (-0.149 ns),
both behind ``eco_2``, which now drives 50.8 fF in 0.61 ns. Hold is +0.104 ns. ``equiv`` proved the
layout equal to the patched synthesis with the flag on a spare flop, ``frozen`` held the base layers
and the seven held layers, ``electrical`` passed with the clock and reset leaves at 5 and 7 loads, and
the fault ``metal5_wire``, one Metal5 segment added to a copy of the layout, made ``frozen`` fail, as it
must. ``goals`` could not be judged in a run without the bench's figures.

Layer comparison (run 36)
~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-layers`` compared each revision's release 1.3 GDS with the GDS of run 34. Both passed,
with changes on Metal1 to Metal4 and Via1 to Via3 alone, all within the readout engine's corner.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mask
     - A shapes 1.3
     - A shapes 1.4
     - A XOR um²
     - B shapes 1.3
     - B shapes 1.4
     - B XOR um²
   * - Metal1
     - 6,036,452
     - 6,036,459
     - 2.586
     - 5,799,112
     - 5,799,121
     - 12.197
   * - Via1
     - 1,905,360
     - 1,905,371
     - 1.277
     - 1,897,790
     - 1,897,797
     - 1.097
   * - Metal2
     - 4,605,905
     - 4,605,964
     - 63.605
     - 4,611,496
     - 4,611,515
     - 52.616
   * - Via2
     - 1,062,820
     - 1,062,851
     - 4.801
     - 1,056,515
     - 1,056,530
     - 4.024
   * - Metal3
     - 2,151,199
     - 2,151,393
     - 179.123
     - 2,159,958
     - 2,160,094
     - 231.463
   * - Via3
     - 553,102
     - 553,171
     - 3.450
     - 545,862
     - 545,920
     - 2.671
   * - Metal4
     - 189,198
     - 189,315
     - 121.705
     - 194,364
     - 194,458
     - 161.906

Every other mask (Activ, GatPoly, Cont, Via4, Metal5, TopVia1, TopMetal1 and the rest) is the same.

A flag set from the registered word (run 35)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a scratch copy, the flag was set from the registered mask word (``out_valid``, type 3 and
``out_data[39]``), and the status bit took the flag or that word, which the output register still holds
when the status word is loaded. The bench case with a failing last region then passes. It mapped onto
eight spare gates and a flop, and closed both revisions: setup into the flag +3.2 ns, worst setup
+0.262 ns (A) and +0.065 ns (B) against release 1.3's +0.270 and +0.091 ns, hold +0.071 and +0.040 ns,
no router violation, and ``metal-proof`` passing. This form departs from the plan's rule that the flag
is set from the comparator output and not from the registered word, so it was not taken then. Run 39
takes it, after run 38.

Revised stage on the first form (run 38)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scratch builds with seven threads tried the stage's rules of commit 905f7ee on the first form's patch.

- A new load may join any net that carries the value through buffers or pairs of inverters, and takes
  the strongest driver within reach. In A, ``eco_2`` drives ``rebuffer20988`` (``sg13g2_inv_2``),
  which drives ``rebuffer20989`` (``sg13g2_inv_4``), whose net ``net18597`` feeds ``eco_0``. With the
  flag's gate on ``net18597`` instead of ``eco_2``'s output, ``eco_2`` kept its delay (0.159 ns), the
  inverters took 0.108 and 0.126 ns and the flag's ``a21oi`` 0.201 ns, and the stage's worst setup was
  +0.101 ns. The same A layout with the rule below then left router violations after four attempts,
  and that build stopped.
- In B, ``eco_2`` drives ``eco_0`` alone, over about 220 um of wire (40 fF), with no other copy of its
  value. Routed again whole in the change's own session, the net came to 59 fF, ``eco_2`` took 0.754 ns
  (0.559 ns before), and ``out_data[39]`` went from +0.092 to -0.129 ns, the flag to -0.183 ns. With the
  net's wiring kept and a branch added (the rule now in the stage), the net still came to 57 fF:
  ``out_data[39]`` -0.108 ns and the flag -0.161 ns.

In B the flag's ``a21oi`` takes 0.317 ns behind the comparator's slow edge, against ``eco_0``'s 0.242 ns,
so even a branch of no length would leave the flag below ``out_data[39]``'s +0.092 ns by that gate and
by its own load. No cell may be resized or added, so the first form cannot meet setup in B on metal
alone.

Release 1.4 as built: the flag from the output register (run 39)
----------------------------------------------------------------

Source side
~~~~~~~~~~~

``eco/status_flag_rtl.patch`` now sets the flag from the mask word in the output register
(``out_valid``, type 3 and its fail bit ``out_data[39]``), clears it when a readout begins, and gives
the status word's bit 21 the flag or that word's fail bit (commit bb2a751). The status word is loaded
in the cycle after the last mask word, while the output register still holds that word, so bit 21 is
the same as with the first form in every status word; the model and bench patches are unchanged. At
commit bb2a751: ``make metal-model-check`` ran 28 unit tests, all passing; ``make metal-bench-patched``
passed 16 of 16 bench items (sign-off's ``design`` and ``bench`` checks on the copy, 1.5 s of
simulation); ``make metal-bench-frozen`` failed release 1.3's RTL at the same three status words, on
bit 21 alone, as listed above. ``make metal-synth`` gave 63,877 cells and 9,103 registers.

A mutants-only run on ``bulldog_a_metal`` (``--only mutants -j 4``, 350 s) gave 25 of 30 (bar 26): the
same five survivors as releases 1.1 to 1.3 (16, 17, 18, 22 and 27, none changing a port), three
proved equivalent, and mutants 24 and 28 set aside by rule. The same cause holds, and
``signoff/pending`` carries rows for both metal configurations with that evidence (commit ea9fb6e).

Layout stage
~~~~~~~~~~~~

``make metal-layout-a`` and ``metal-layout-b`` ran on the clean clone at commit a312e49 with eight
threads, on release 1.3's layouts as built there. The layouts are bit for bit those of the scratch
build with seven threads. The patch, from the patched synthesis, is eight gates and the flag's flop.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure (stage's own extraction)
     - revision A
     - revision B
   * - spares used, gates
     - ``spare_11_nand2_2``, ``spare_11_inv_3``, ``spare_11_nand2_3``, ``spare_11_nor2_1``,
       ``spare_13_a21oi_1``, ``spare_13_nor2_2``, ``spare_11_inv_1``, ``spare_11_o21ai_1``
     - ``spare_14_nand2_1``, ``spare_14_inv_1``, ``spare_14_nand2_3``, ``spare_12_nor2_2``,
       ``spare_12_a21oi_1``, ``spare_12_nor2_1``, ``spare_12_inv_2``, ``spare_12_o21ai_1``
   * - the flag's flop
     - ``spare_13_flop_1``
     - ``spare_12_flop_1``
   * - nets cut and joined
     - ``out_data[21]/D`` cut from ``_049138_`` and joined to ``spare_11_o21ai_1``; new loads on
       ``out_type[0..2]``, ``out_valid``, ``out_data[39]``, ``peak_clear`` (``net7203``), ``_001564_``
       and ``_049138_``
     - the same, with ``spare_12_o21ai_1`` and ``peak_clear`` as ``net8539``
   * - nets changed, of them keeping their wiring with a branch
     - 27, 9
     - 28, 9
   * - router violations, antenna violations in the layout
     - 0, 0 (third attempt)
     - 0, 0 (third attempt)
   * - cells added, removed, moved or resized
     - 0
     - 0
   * - flag's clock leaf, loads before, arrivals before and after (slow)
     - ``clknet_leaf_160__000802_``, 5, 2.178-2.179 and 2.188-2.190 ns
     - ``clknet_leaf_145__000802_``, 7, 2.194-2.195 and 2.219-2.220 ns
   * - flag's reset leaf and its loads before
     - ``clknet_leaf_1333__001808_``, 6
     - ``clknet_leaf_1387__001808_``, 7
   * - flag's clock arrival, slow and fast
     - 2.190 ns, 0.909 ns
     - 2.219 ns, 0.889 ns
   * - flag's skew to ``out_data[21]``, to the 61 mask registers (slow)
     - -0.011 ns, -0.077 to 0.012 ns
     - 0.014 ns, -0.031 to 0.066 ns
   * - setup into the flag, into ``out_data[21]`` (slow)
     - +2.064 ns, +0.871 ns
     - +3.773 ns, +0.430 ns
   * - worst setup, slow (release 1.3: +0.270, +0.091 ns)
     - +0.266 ns
     - +0.093 ns
   * - hold, fast
     - +0.071 ns
     - +0.043 ns

Both clock leaves stay within the fanout limit of 8 (6 and 8 loads after). Each revision needed three
attempts: the router left violations at pins of spares in group 10 (A) and at ``spare_12_inv_1`` and
``spare_14_inv_2``/``_3`` (B), whose access the later routes of release 1.3 cover, and the stage made
the edit again without them. In A that moved the gates on ``out_type`` and ``out_valid`` about 420 um
south of those registers, to group 11, which costs wire but no slack. In A the routing session's own
antenna check flagged the branch of ``out_data[39]``, which it sees without the rest of the net; the
spliced layout's check found no antenna violation in either revision, so no layer choice was needed.

At commit 5717a04, ``make metal-proof-a`` and ``-b`` passed (exactly ``out_data[21]`` and the flag's flop differ from
release 1.3, 9,215 and 9,217 registers paired), and ``make test-metal-proof`` failed its changed gate,
as it must. ``make compare-layers`` passed on both revisions:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mask
     - A shapes 1.3
     - A shapes 1.4
     - A XOR um²
     - B shapes 1.3
     - B shapes 1.4
     - B XOR um²
   * - Metal1
     - 6,036,452
     - 6,036,470
     - 2.568
     - 5,799,112
     - 5,799,112
     - 0.853
   * - Via1
     - 1,905,360
     - 1,905,378
     - 1.535
     - 1,897,790
     - 1,897,805
     - 1.210
   * - Metal2
     - 4,605,905
     - 4,606,001
     - 140.351
     - 4,611,496
     - 4,611,560
     - 55.995
   * - Via2
     - 1,062,820
     - 1,062,868
     - 4.687
     - 1,056,515
     - 1,056,554
     - 4.467
   * - Metal3
     - 2,151,199
     - 2,151,518
     - 271.595
     - 2,159,958
     - 2,160,238
     - 267.401
   * - Via3
     - 553,102
     - 553,236
     - 5.075
     - 545,862
     - 545,967
     - 3.935
   * - Metal4
     - 189,198
     - 189,431
     - 252.733
     - 194,364
     - 194,543
     - 137.588

Every other mask (NWell, Activ, GatPoly, pSD, Cont, Via4, Metal5, TopVia1, TopMetal1 and the rest) is
the same. The changes lie within (2173, 374) to (2369, 782) um in A and (2156, 344) to (2396, 746) um
in B, the readout engine's corner.

Project checks and hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the clean clone at commit c03e3aa, ``make metal-project-checks`` passed: reset from unknown on
release 1.4's netlist, pins of B against A, and on each revision the floorplan and scan targets, scan
shift, utilization, clock budgets and top metal. The scan check names the flag's flop as a spare flop
in use, on no chain (``spare_13_flop_1`` on ``clknet_leaf_160__000802_`` in A, ``spare_12_flop_1`` on
``clknet_leaf_145__000802_`` in B). Utilization is unchanged from release 1.3 (48.85% and 54.14%, 49.59%
and 54.96% with the spares). The functional clock's spread at the flops is 0.188 ns in A (release 1.3:
0.185) and 0.165 ns in B (unchanged), and its latest arrival 2.395 ns in A (2.392) and 2.379 ns in B.

At commit 5717a04, ``make metal-handoff`` wrote both revisions' views and ``check-views`` passed, with model arcs within
6.5 ps of the timer. Each LEF is byte for byte release 1.3's, so the pins are unchanged.

The pictures ``runs/bulldog_a_metal.png`` and ``runs/bulldog_b_metal.png`` (``make metal-picture``)
show the spares used in blue and only the new wiring of the change: whole nets where they were routed
again, and the branch where a net kept its release wiring.

Sign-off (run 40)
-----------------

``make signoff SIGNOFF_SIDE_BY_SIDE=2 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` ran once as one command
on a clean clone at commit 5717a04 with an empty HOME and the locked limits beside it. It built
releases 1.1 to 1.4 from the committed files (every layout bit for bit that of run 39's clone), ran the
proofs, their failing cases and the layer comparison, signed off all eight configurations two at a time
with six threads each, each with ``--record``, and ran the project's checks on all eight layouts.
It ended with exit status 0 after 8,474 s (2 h 21 min) of wall time: about 28 minutes of builds and
proofs, four rounds of two sign-off runs of 25 to 31 minutes each, and 5 minutes of the project's
checks. The proofs passed, each failing case failed as it must, the layer comparison passed on both
revisions, and the project, ECO, spare and metal project checks passed. The verdicts:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - configuration
     - verdict
     - mutants, all modules
   * - ``bulldog_a_metal``, ``bulldog_b_metal``
     - SIGNOFF OPEN, 30 passed
     - 25 of 30 (open)
   * - ``bulldog_a_spare``
     - SIGNOFF OPEN, 29 passed
     - 25 of 30 (open)
   * - ``bulldog_b_spare``
     - **SIGNOFF PASS**, 30 passed
     - 26 of 30
   * - ``bulldog_a_eco``, ``bulldog_b_eco``
     - SIGNOFF OPEN, 29 passed
     - 25 of 30 (open)
   * - ``bulldog_a``, ``bulldog_b``
     - SIGNOFF OPEN, 28 passed
     - 25 of 30 (open)

In ``bulldog_b_spare`` mutant 27's proof was decided within its limit this time, so four mutants
survived (16, 17, 18 and 22) and the score reached the bar. Sign-off then noted that nothing fails under
the pending row and gave SIGNOFF PASS; r13 had expected a failing row and SIGNOFF FAIL in that case.
The same inputs gave 25 in every other configuration of this run and in runs 29 and 30, so the row
stays, and its reason now says what a score of 26 does. Every other figure of releases 1.1 to 1.3 equals
its record to the last digit, so ``runs/signoff.csv`` changed only by release 1.4's rows.

Both metal configurations gave SIGNOFF OPEN, 30 checks passed, with the mutant score (25 of 30, bar 26)
open on its pending row and ``rebuilt`` and ``levels`` not applicable. Each took about 32 minutes. From
their logs::

   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF OPEN bulldog_a_metal (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels
   SIGNOFF OPEN bulldog_b_metal (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels

``frozen`` held the base layers, pins, pin order, outline and ports against release 1.3's DEF and the
seven held layers (Cont, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2) unchanged, and the fault
``metal5_wire``, one Metal5 segment on a copy, made it fail, as it must (``faults``). ``equiv`` proved
each layout equal to the patched synthesis. ``electrical`` passed with the flag's clock and reset
leaves at 6 and 7 loads (A) and 8 and 8 (B).

Before and after, sign-off's figures (release 1.3: runs 29 and 30; release 1.4: run 40):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - figure
     - A, release 1.3
     - A, release 1.4
     - B, release 1.3
     - B, release 1.4
   * - setup, worst mode, slow corner
     - +0.371 ns
     - +0.371 ns
     - +0.209 ns
     - +0.209 ns
   * - hold, fast corner
     - +0.104 ns
     - +0.104 ns
     - +0.096 ns
     - +0.096 ns
   * - port budgets (``sdc``, ``slack``)
     - met
     - met
     - met
     - met
   * - static IR drop, worst rail
     - 0.11% (1.36 mV)
     - 0.11% (1.36 mV)
     - 0.14% (1.66 mV)
     - 0.14% (1.66 mV)
   * - DRC (the kit's main rules)
     - 0
     - 0
     - 0
     - 0
   * - LVS, antennas
     - clean, pass
     - clean, pass
     - clean, pass
     - clean, pass
   * - cells added, removed, moved (goals 0, 0, 0)
     - 1,210, 0, 0 (goals of 1.3)
     - 0, 0, 0
     - 1,232, 0, 0 (goals of 1.3)
     - 0, 0, 0
   * - nets rerouted (goal: at most 60)
     - 494 (goal of 1.3)
     - 27
     - 487 (goal of 1.3)
     - 28
   * - power, sustained workload
     - 93.6 mW
     - 93.6 mW
     - 91.8 mW
     - 91.8 mW
   * - mutants, all modules / control
     - 25 of 30 / 16 of 20
     - 25 of 30 / 16 of 20
     - 25 of 30 / 17 of 20
     - 25 of 30 / 16 of 20

The worst setup path of each revision is the one it had in release 1.3. The new paths, by the stage's
own extraction (which takes sign-off's 12% more capacitance at the slow corner): into the flag +2.064 ns
(A) and +3.773 ns (B), into ``out_data[21]`` +0.871 and +0.430 ns; hold at the fast corner +0.071 and
+0.043 ns over the whole layout. The port budgets are the same constraints as release 1.3's and pass in
``sdc`` (23 of 23) and ``slack`` (39 of 39), and the hand-off models of run 39 put each west, east and
south arc within 6.5 ps of the timer.

The kit's extra DRC rules (runs 41 and 42)
------------------------------------------

On the clean clone at commit c03e3aa, a copy of each metal configuration with ``decks.extra_rules =
true`` under ``build/extra`` ran ``signoff run ... --only drc -j 7 --out`` on release 1.4's GDS, both
side by side after run 40::

   extra_a_metal (run 41):  PASS  drc          3 of 3 items passed, 6677 s
   extra_b_metal (run 42):  PASS  drc          3 of 3 items passed, 5494 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Both layouts are clean under the kit's extra rules, as release 1.3's were (runs 32 and 33).

Open, not run and weaknesses
----------------------------

- The flag is set from the output register's mask word, not from the comparator as the plan first
  said; the plan now records the change and its reason, and the status word is the same, as the bench
  shows. No proof of that sameness over all sequences was run beyond the bench and the model.
- The mutant score stays open on its pending rows in seven configurations; release 1.3's revision B
  reached 26 of 30 once (run 40). Control mutants of revision B gave 16 of 20 for release 1.4 and 17 of
  20 for release 1.3 in the same run; the control score is above its bar of 14 in both.
- ``signoff run --release`` was not run on releases 1.3 or 1.4.
- Density is not checked, and the SRAMs are black boxes in DRC and LVS.
- The stage's spares can be unreachable under release 1.3's wiring; each revision needed three
  attempts, and in A the gates on ``out_type`` and ``out_valid`` sit about 420 um from those registers.
- The hand-off views' acceptance by chip integration is outside this repository.
