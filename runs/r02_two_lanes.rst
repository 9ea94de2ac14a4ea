Run 2: two lanes, platform views and the first early sign-off
=============================================================

Commit 48f3821, revision A. With ``LANES`` = 2 synthesis gave 61,045 cells, 8,424 registers and
1.022 mm² of cells with scan flops, so the die came to 2,457.0 x 1,228.5 um at 48.95%. Placement
ended at -2.880 ns (TNS -72.5 ns), worst in the configuration read-back (-2.88 ns, 167 endpoints).

The first early sign-off on the kit's technology LEF could not read the placed DEF::

   ERROR placement    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The sign-off checks read the flow platform's views, whose via rule names differ, so the layout now
uses the same views (commit 48f3821). The next early run read the DEF and failed only on budgets::

   FAIL  sdc          20 of 23 items passed
         fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
         fail input_delay/shift: ddc_data[0], ... no [[timing.port]] gives input_ns
         fail output_delay/shift: res_data[0], ... no [[timing.port]] gives output_ns
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed

The locked limits budget each port only in its own mode. The configurations now state the SDC's
delays for the other mode (commit 1e83c3a), without touching any locked budget.
