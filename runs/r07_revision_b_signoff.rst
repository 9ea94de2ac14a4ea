Runs 7 and 8: whole sign-off of revision B, and both revisions recorded
=======================================================================

Commit d76a34b, revision B's layout of run 6, ``signoff run signoff/bulldog_b.toml --record``
(8 cores, 33 minutes). Every check that ran passed except the mutants, which stand open in
signoff/pending::

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.23807 hold_slack_ns=0.063591 power_mw=95.273
   SIGNOFF OPEN bulldog_b (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (run 6)
     - revision B
   * - setup slack, func, slow
     - +0.282 ns
     - +0.238 ns
   * - hold slack, fast
     - +0.103 ns
     - +0.064 ns
   * - setup slack, shift, slow
     - +1.733 ns
     - +1.650 ns
   * - clock latency (sign-off figure)
     - 2.36 ns
     - 2.09 ns
   * - clock skew (sign-off figure)
     - 0.169 ns
     - 0.381 ns
   * - clock-pin slew
     - 109 ps
     - 103 ps
   * - port register skew
     - 0.096 ns
     - 0.299 ns
   * - static IR drop
     - 0.12% (1.4 mV)
     - 0.16% (2.0 mV)
   * - power
     - 93.8 mW
     - 95.3 mW
   * - wire length
     - 4.06 m
     - 4.91 m

Revision B's tighter bands cost 21% more wire and 44 ps of setup slack, and its port registers spread
further around the mean clock arrival, still inside sign-off's bound. The lock check was not applicable
in these runs, which ran from a work tree without the locked limits beside it; CI runs it.

Run 8 repeated revision A's whole sign-off on the same layout with ``--record`` (31 minutes). Its
figures equal run 6's, and its verdict is the same as revision B's::

   OPEN  mutants      1 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bulldog_a (not signed off): 27 passed; open: mutants

The mutant draw depends on the time each analysis gets: in a CI trial on a loaded machine the same
draw caught 24 of 30, with one mutant fewer set aside.
