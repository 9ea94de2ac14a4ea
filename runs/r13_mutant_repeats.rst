Run 17: what decides the mutant score
=====================================

Runs 7 to 14 caught 24 or 25 of the 30 mutants drawn over all modules, and a whole sign-off of commit
801e73d on another machine caught 26, with mutant 27 proved equivalent and mutant 28 set aside. With
26 the pending rows ``bulldog_a:mutants:all`` and ``bulldog_b:mutants:all`` have nothing left to
cover and fail, so the same commit gave SIGNOFF OPEN here and SIGNOFF FAIL there. We repeated the
mutant check with ``signoff run --only mutants``, each run with an output folder of its own, and read
its logs. The draw, the design and the control draw were not changed.

Repeated runs
-------------

All runs are of revision A's configuration. Both revisions share the RTL and the bench, and so the
same draw.

.. list-table::
   :header-rows: 1
   :widths: 8 34 6 10 14 28

   * - run
     - what else ran (load average)
     - ``-j``
     - caught
     - mutant 28
     - mutant 28's first analysis
   * - 17a
     - nothing (4.4 at the end, its own jobs)
     - 12
     - 24 of 30
     - survived
     - cut off at its limit
   * - 17b
     - nothing (4.5)
     - 12
     - 25 of 30
     - set aside
     - proved in 14.9 s
   * - 17c
     - run 17d, started with it
     - 6
     - 24 of 30
     - survived
     - cut off at its limit
   * - 17d
     - run 17c, started with it
     - 6
     - 25 of 30
     - set aside
     - proved in 16.1 s
   * - 17e
     - a layout run of 8 threads (2.6 to 8.3)
     - 8
     - 25 of 30
     - set aside
     - proved in 17.6 s
   * - 17f
     - a layout run and a timing run (8.3 to 10.5)
     - 8
     - 24 of 30
     - survived
     - cut off at its limit

Mutant 27 survived in every run, and 16, 17, 18 and 22 with it. Mutants 1, 3 and 32 were proved
equivalent and 24 set aside every time. Runs 17a and 17b gave different scores on the same idle
machine at the same thread count, and so did 17c and 17d, which ran side by side.

What the logs show
------------------

The models are the same in every run. The proof model of mutant 27 and the first analysis model of
mutant 28, copied as the command wrote them in runs 17c and 17d, have the same checksums, and the
shared reference differs only in the comment that carries its date.

Each analysis runs under a fixed limit of processor time, 23 s for the analysis that sets a mutant
aside and 20 s for the equivalence proof. Mutant 28's first analysis proved its property in 14.9 to
17.6 s of the prover's own time, plus about 4 s of reading and reduction, in the runs where it was set
aside. Where it survived, the first analysis was stopped at the limit, and a second, larger model was
then stopped at its limit in frame 3. The same first analysis, run by hand three times in a row on the
saved model without a limit and with nothing else running, took 14.0, 19.3 and 19.6 s of processor
time. The speed of this virtual machine varies by about 40 % from one minute to the next, and the
margin under the limit is 3 to 9 s, so the outcome follows the machine's speed, not the thread count
or the load that a project can set.

Mutant 27's equivalence proof, run by hand on the saved model, was still undecided after 200 s of
processor time in each of two runs, against its limit of 20 s. The machine that scored 26 decided it,
so it was faster by more than the limit allows this one.

Outcome
-------

No condition that the project can set gives one score. A pinned thread count and an idle machine
gave 24 in one run and 25 in the next, and no run here reached 26. The pending rows stay, with
reasons that start with ``tool:`` and give these runs: where the score reaches 26 the rows fail and the
verdict is SIGNOFF FAIL, and below 26 it is SIGNOFF OPEN. The Makefile's sign-off and release runs and
CI keep their thread counts, and the README says that the mutant verdict depends on the machine's
speed. The record and release runs of this release are in r14 and r15.
