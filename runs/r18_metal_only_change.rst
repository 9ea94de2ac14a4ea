Release 1.4: the metal-only change, first layouts (runs 34 to 37)
=================================================================

Release 1.4 adds the mask-failed flag to bit 21 of the status word, made in metal alone on release
1.3's spare cells. This record covers the source side and the first layouts of both revisions. The
release is not built: setup fails in both revisions, and no whole sign-off of a metal layout has run.

Source side
-----------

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
---------------------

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
``out_data[39]`` from +0.271 to -0.014 ns. No cell may be resized or added, so no choice of spares
closes this path while the flag is set from the comparator's output.

Sign-off of revision A in part (run 37)
---------------------------------------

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
-------------------------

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
--------------------------------------------

In a scratch copy, the flag was set from the registered mask word (``out_valid``, type 3 and
``out_data[39]``), and the status bit took the flag or that word, which the output register still holds
when the status word is loaded. The bench case with a failing last region then passes. It mapped onto
eight spare gates and a flop, and closed both revisions: setup into the flag +3.2 ns, worst setup
+0.262 ns (A) and +0.065 ns (B) against release 1.3's +0.270 and +0.091 ns, hold +0.071 and +0.040 ns,
no router violation, and ``metal-proof`` passing. This form departs from the plan's rule that the flag
is set from the comparator output and not from the registered word, so it was not taken.

Not run
-------

The whole sign-off of either metal layout and any sign-off check of revision B's, the kit's extra DRC
rules on the release 1.4 GDS, the hand-off views, the project's checks and ``make signoff`` over
releases 1.1 to 1.4 as one command. Release 1.4 stays open until the flag's path closes.
