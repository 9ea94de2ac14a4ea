Release 1.0 (runs 13 and 14)
============================

Release 1.0 hands off the layouts of runs 11 and 12, built from commit a215750 in a clean clone with
an empty HOME beside the locked limits. ``make handoff`` then built and checked the views, and
``make release`` ran ``signoff run --release`` on both revisions at commit bc43a48, whose changes
touch only the project's checks, so that the layouts are the same.

Release bars
------------

::

   SIGNOFF FAIL bulldog_a (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL bulldog_b (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release an open item fails, and the mutant score is open on both revisions (25 of 30 caught on
A and 24 of 30 on B in these runs, bar 26; mutant 28 was set aside on A and not on B, as its
analysis ended in time only in the first run). Every other check passed, and the ``record`` check found each figure of
``runs/signoff.csv`` again. Release 1.0 therefore goes out from the routed layouts of record, and it
is not signed off.

Hand-off views
--------------

``make handoff`` wrote, for each revision, the GDS, the LEF, the routed netlist, the functional SDC,
and a Liberty timing model and a SPEF for the slow, typical and fast corners, each corner in a
session of its own. ``make check-views`` then passed on all of them::

   a slow: slack setup 0.438 hold 0.298 ns, model arcs compared 360, largest difference +3.9 ps at res_data[5] late fall
   a typ: slack setup 2.022 hold 0.174 ns, model arcs compared 360, largest difference +1.8 ps at res_data[5] late fall
   a fast: slack setup 2.481 hold 0.099 ns, model arcs compared 360, largest difference +1.7 ps at res_data[16] late fall
   b slow: slack setup 0.382 hold 0.347 ns, model arcs compared 360, largest difference +3.6 ps at swp_overrun late fall
   b typ: slack setup 1.780 hold 0.211 ns, model arcs compared 360, largest difference +2.9 ps at res_data[46] late fall
   b fast: slack setup 2.257 hold 0.094 ns, model arcs compared 360, largest difference +1.8 ps at swp_overrun late fall
   b lef against a: 35 west, 52 east, 3 south and 21 north pins compared, north pins shifted by 0.000 um along the edge
   pass views: revisions a and b (a 2509.92 x 1254.96 um, b 2509.92 x 1168.02 um), corners slow typ fast, model arcs within 15 ps of the timer

The slack in these lines is the check's own timer session on the delivered netlist, SDC and SPEF,
with port delays of zero against an ideal clock edge, and is not a sign-off figure.

The new user's run
------------------

The sign-off of record was itself the new user's run: a clean clone, an empty HOME, ``make signoff``
and then ``make handoff``. Every figure of the README was taken from it and compared with
``runs/signoff.csv`` and the reports of runs 11, 11b and 12. Two things differed from what the
README of the earlier release said, and both are explained in the run records:

- The project's utilization check failed on revision B in that run, because B is now stitched
  before it is placed and the check read the stitched layout. Commit bc43a48 points it at B's global
  placement; run 11b passed it at 54.14%.
- The mutants caught 24 or 25 of 30 from run to run on the same draw and RTL (A: 24 in run 11 and 25
  in run 13; B: 25 in run 12 and 24 in run 14). Mutant 28 is set aside only when its analysis ends
  in time, and in runs 11 and 14 the machine also ran the extra DRC rules.

The neighbour's acceptance of revision B's LEF is outside this repository and has not been given.
