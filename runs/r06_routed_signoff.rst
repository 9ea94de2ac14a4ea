Run 6: routed layouts, ECO and the first whole sign-off
=======================================================

Commit d76a34b, both revisions from one synthesized and scan-stitched netlist (63,804 cells after
synthesis, 9,102 scan flops in eight chains), through clock tree, routing, ECO, fill and GDS.

Sign-off reads setup slack up to 0.35 ns lower than the flow did, with about 10% more load on long
nets. It extracts with the kit's rules and takes the capacitance times 1.12 at the slow corner and
0.88 at the fast one (its corners check notes this), where the flow had used the platform's rules
unscaled. A run of revision A's ``slack`` and ``electrical`` on the earlier flow gave::

   FAIL  electrical   capacitance/func/slow_1p08V_125C: 3 pins over; worst max_cap18666/X 309.7 fF (at most 300)
   FAIL  slack (B)    setup/func/slow_1p08V_125C: -0.25412 ns, u_config.channels[2] to u_readout.out_data[37]

The flow now extracts the same way, and a scripted ECO stage on the routed database resizes each
driver of a net over its capacitance or slew limit and repairs the last timing misses before fill.

.. list-table::
   :header-rows: 1

   * - stage (flow's timer)
     - A setup WNS
     - A hold at fast
     - B setup WNS
     - B hold at fast
   * - global route, after repair
     - +0.273 ns
     - +0.074 ns
     - -0.223 ns
     - +0.043 ns
   * - detailed route, after the routed repair
     - +0.134 ns
     - +0.070 ns
     - -0.003 ns
     - +0.074 ns
   * - ECO (one driver resized in each revision)
     - +0.266 ns
     - +0.074 ns
     - +0.139 ns
     - +0.074 ns

Global routing left no gcell edge over its real track count (1,827 tracks in A and 5,377 in B over
the capacity held back by the layer adjustments). The router left 0 violations in both revisions, and
the final stage found 0 antenna violations.

Whole sign-off of revision A (``signoff run signoff/bulldog_a.toml``, 8 cores, 31 minutes)::

   PASS  slack        39 of 39 items passed
   PASS  electrical, clocks, sdc, constrained, exceptions, corners, parasitics
   PASS  gatesim      24 of 24 items passed
   PASS  equiv, rtl, structure, crossings, size, design, bench, coverage
   PASS  routing, antenna, grid, placement, macros, power, ir
   PASS  drc          3 of 3 items passed   (main rules; extra rules not run, density not checked)
   PASS  lvs          13 of 13 items passed (the kit's SRAMs as black boxes)
   OPEN  mutants      25 of 30 caught (bar 26), listed in signoff/pending
   ERROR record       runs/signoff.csv has no row for bulldog_a
   figures: setup_slack_ns=0.28179 hold_slack_ns=0.10276 power_mw=93.766 ir_drop_pct=0.1185
   SIGNOFF FAIL bulldog_a (not signed off): 27 passed; failed: record; open: mutants

The record check needs a run with ``--record`` and the committed runs/signoff.csv, which run 7
provides. The rtl check rests on 20,000 random cycles for 609 of 29,977 compare points in the twiddle
multipliers, where the proof did not close.
