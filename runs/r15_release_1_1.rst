Release 1.1 (runs 19 to 22)
===========================

Release 1.1 hands off revision A as released in 1.0 and revision B with the clock tree of run 18. All
runs were made in a clean clone with an empty HOME beside the locked limits, one whole sign-off at a
time, with 12 cores. The clone started at commit d0fdd0a, where revision A was built and signed off,
and was brought to commit 18dbba7 for revision B. Revision A's final DEF has the same checksum at both
commits and in release 1.0's build, and ``runs/signoff.csv`` took the same figures for A as in run 11.

Record runs
-----------

``signoff run --record`` on each revision, as ``make signoff`` runs it::

   run 19  SIGNOFF OPEN bulldog_a (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   run 20  SIGNOFF OPEN bulldog_b (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - A, run 19
     - B, run 20
     - B, run 12
   * - setup slack, func, slow
     - +0.371 ns
     - +0.208 ns
     - +0.243 ns
   * - hold slack, fast
     - +0.104 ns
     - +0.096 ns
     - +0.097 ns
   * - skew figure, port-register skew
     - 0.185, 0.100 ns
     - 0.183, 0.108 ns
     - 0.456, 0.36 ns
   * - clock latency (sign-off)
     - 2.379 ns
     - 2.347 ns
     -
   * - IR drop, worst rail
     - 0.11% (1.36 mV)
     - 0.14% (1.66 mV)
     - 0.12% (1.40 mV)
   * - power, sustained workload
     - 93.6 mW
     - 91.8 mW
     - 93.3 mW
   * - wire (sign-off)
     - 4.06 m
     - 3.97 m
     - 3.99 m
   * - DRC (main rules), LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - mutants, all modules / control
     - 25 of 30 / 16 of 20
     - 25 of 30 / 16 of 20
     - 25 of 30 / 16 of 20

Both mutant scores are below the bar of 26 and stand under their pending rows, whose reasons start
with ``tool:`` (r13). Every other check passed.

Project checks (run 20b)
------------------------

``make project-checks CHECK_STAGE=final`` on both layouts at commit 18dbba7::

   pass reset from unknown: build/flow/synth/bulldog_acp.v, res_valid, res_type, swp_overrun and scan_out known in all 332 cycles
   pass pin comparison: no west, east or south pin moved, north pins keep their order and spacing
   pass scan shift: build/flow/a/final.v, 8 chains of 1137 to 1138 flops
   pass utilization: 48.85 % of 2218457 um2, within 48.5 to 49.5 %
   skew: arrival spread 0.184 ns at the flops, 0.191 ns with macros, from u_reorder.u_mem.u_macro/A_CLK to u_readout.mask_exponent[3]$_DFF_PP0_/CLK
   pass top metal: build/flow/a/final.gds, no TopMetal2, wide lines at least 5.0 um apart
   pass scan shift: build/flow/b/final.v, 8 chains of 1137 to 1138 flops
   pass utilization: 54.14 % of 2001998 um2, within 54.0 to 56.5 %
   skew: arrival spread 0.165 ns at the flops, 0.204 ns with macros, from u_fft.u_line4.line[7][22]$_DFFE_PP0P_/CLK to u_stitch.u_bank1.u_mem.u_macro/A_CLK
   pass top metal: build/flow/b/final.gds, no TopMetal2, wide lines at least 5.0 um apart
   project checks passed

Revision A's utilization is 48.85%. Earlier records and the README of release 1.0 gave 48.86%, the
figure that the floorplan stage prints, and not the check's.

Release runs
------------

``signoff run --release`` on each revision, each with an output folder of its own::

   run 21  SIGNOFF FAIL bulldog_a (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   run 22  SIGNOFF FAIL bulldog_b (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release an open item fails, so the mutant score, 25 of 30 in runs 21 and 22, fails the release bars.
Every other check passed, and the ``record`` check found the figures of runs 19 and 20 again.
Release 1.1 therefore goes out from the routed layouts of record, and it is not signed off.

Hand-off views
--------------

``make handoff`` wrote and checked the views of both revisions at commit ae6e18d, on the same layouts::

   a slow: slack setup 0.438 hold 0.298 ns, model arcs compared 360, largest difference +3.9 ps at res_data[5] late fall
   b slow: slack setup 0.367 hold 0.339 ns, model arcs compared 360, largest difference +6.5 ps at res_type[0] late rise
   b fast: slack setup 2.296 hold 0.093 ns, model arcs compared 360, largest difference +3.0 ps at res_type[2] late rise
   b lef against a: 35 west, 52 east, 3 south and 21 north pins compared, north pins shifted by 0.000 um along the edge
   pass views: revisions a and b (a 2509.92 x 1254.96 um, b 2509.92 x 1168.02 um), corners slow typ fast, model arcs within 15 ps of the timer

Revision A's views are those of release 1.0. Revision B's LEF differs from release 1.0's only in the
pins' antenna figures, so its pin table in the integration notes is unchanged. The slack in these
lines is the check's own timer session at port delays of zero, not a sign-off figure.

Not run
-------

The kit's extra DRC rules were not run on release 1.1's revision B (they passed on release 1.0's
layouts in runs 15 and 16). Density was not checked, and the SRAMs are black boxes in DRC and LVS.
