Design review
=============

The plan was reviewed against the requirements before design work by reviewers with no part in it,
who worked concrete cases through it and reported only faults they could show. A second reading of
the plan added cases D1 to D4. Each finding below is fixed in the plan or the specification, and
each names the bench run (``+test=NAME``) or flow run that covers it. The bench runs are listed in
design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A strong carrier in one segment is still in the filter history under the three older taps when
       the next segment, tuned to its adjacent channel, starts. The adjacent channel reads about
       -8 dBc. After reset the history is unknown.
     - blocks sign-off
     - The mixed frame and the three frames after a segment marker are warm-up frames. They leave
       flagged and are never stitched. Reset clears the history.
     - ``segments`` (carrier then adjacent channel, channel power against the model)
   * - R2
     - A one-bit sweep parity leaves about half of the unknown bank words after reset looking
       current, and a point skipped in one sweep carries its sum into the next.
     - blocks sign-off
     - No parity. The init pass after reset clears every bank, and the last readout pass writes each
       point back to zero.
     - ``random_mix`` (partial sweep, then a full one); gate-level runs from random and all-ones
       starts
   * - R3
     - The sweep's last frame stays in the FFT and in the in-place reorder memory when the clock
       gates close at the last sample, so the readout misses it.
     - blocks sign-off
     - Flush tokens after the last frame, clock gates open while work is pending, readout after the
       stitch's last write.
     - ``segments`` and ``workload`` (top segment of the sweep in the trace)
   * - R4
     - A flush after every segment blocks the FFT for about 512 cycles while the next segment's
       samples arrive, and about 247 samples are lost.
     - blocks exit criterion 3
     - No flush between segments. The next segment's samples push the last frame out, and each frame
       carries its segment and parameter set.
     - ``workload`` and ``segments`` (back-to-back segments with configuration words between them)
   * - R5
     - With the FFT advanced only by tokens, bin 0 waits for later samples, up to 134 cycles after a
       gate gap.
     - blocks exit criterion 3
     - Every pipeline and multiplier register runs every cycle with a valid bit. Only delay lines and
       counters advance on tokens.
     - ``spacing3``, ``spacing4_gap``, ``random_mix`` (latency of every frame)
   * - R6
     - Coefficient writes between segments arrive while the filter's clock gate is closed.
     - blocks the bench
     - Each gate is open while its unit has work, coefficient writes included.
     - ``segments`` (coefficient load between segments, frames against the model)
   * - R7
     - A trigger during a two-pass readout would need 1.5 east words a cycle, and the new sweep
       would write banks that pass 2 has not read.
     - blocks the overrun test
     - A trigger in drain or readout is refused, sets ``swp_overrun``, and west words are discarded
       until the next sweep marker.
     - ``overrun`` (triggers in the first and last cycle of a pass and one cycle after it)
   * - R8
     - Functional ports have live paths under ``scan_clk`` in shift mode, and ``scan_out`` under
       ``clk`` in functional mode. Without a port delay there, the timing check is not clean.
     - blocks sign-off
     - Every port has a delay in every mode, and ``scan_out`` is gated by ``scan_mode``.
     - early sign-off of both configurations in CI
   * - R9
     - Utilization counted with the macros gives 52.7% in revision B, where the requirements say
       about 55%. The two readings differ by about 40% in die area.
     - redesign later
     - Utilization is standard-cell area over the core less the macros.
     - the floorplan check in CI, placement of both revisions
   * - R10
     - At one sample every three cycles, bins reach the stitch three cycles apart, and a write and a
       read meet on one single-port bank.
     - redesign later
     - A one-bin holding register releases bins to the stitch only in even cycles.
     - ``spacing3``, ``random_mix``
   * - D1
     - A segment marker in mid-frame, normal in gated sweeps, either loses the open frame's last bins
       or mixes two tunings in a stitched frame.
     - blocks sign-off
     - The frame counter runs across markers. The mixed frame is a warm-up frame, with three more
       after it. The sweep marker pads an open frame.
     - ``segments`` (a gate-limited segment of 1,180 samples)
   * - D2
     - A configuration write after a segment or sweep changes the gain of frames still in flight.
     - blocks sign-off
     - The segment marker copies its table entry into one of two parameter sets, and each frame
       carries its set.
     - ``segments`` (table rewritten after the sweep marker and between segments)
   * - D3
     - Noise-floor writes between sweeps meet drain and readout on the single-port trace banks.
     - blocks sign-off
     - Noise-floor writes are accepted only in idle. Elsewhere they are dropped and set
       ``swp_overrun``.
     - ``overrun`` (noise-floor write in a sweep); ``multipass``
   * - D4
     - After 255 FFT flush tokens the FFT is one token out of step with the filter in the next
       sweep, and each sweep slips by one more.
     - blocks exit criterion 3
     - Exactly 512 flush tokens pass through the filter, the FFT and the reorder memory, so every
       counter ends at zero.
     - ``two_sweeps`` (latency and bins of the second sweep)

Changes after the review
------------------------

These changes to the plan were made after the review and have not had an independent review of
their own. Each is covered by the bench runs named, which all pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - reason
     - covered by
   * - two integration lanes in place of four
     - the first synthesis counted 69,000 cells against about 33,000
     - ``multipass`` (six passes for twelve channels)
   * - the init pass also clears the noise floors, the FFT delay lines and the reorder memory
     - every memory is known after reset, so netlist runs from random starts give no unknown value
     - ``reset``; gate-level runs from random starts
   * - the filter shares four multipliers and each twiddle multiplier two, over the two cycles of
       a sample period
     - about 11,000 cells saved for one cycle of latency each
     - every case run, frame latency 31 cycles
   * - segment sequencing decided by full frames after a marker, acceptance by configuration
       space, a trigger acting before a word at its edge
     - the specification left these open
     - ``readback``, ``overrun``, ``segments``

Review of the spare-cell and metal-only plan
--------------------------------------------

The plan's section on spare cells and metal-only changes (releases 1.3 and 1.4) had a review of its
own, by one reviewer with no part in it, against the requirements, the built project and the sign-off
command's notes. Each finding is fixed in the plan and names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Release 1.3 holds the clock tree frozen against release 1.2's DEF. The spare flops' clock pins
       are tied low, but sign-off counts every instance with a clock pin as a sink of the tree, so
       each spare flop is reported as added and ``frozen`` fails in both revisions.
     - blocks sign-off
     - The spare flops are listed under the frozen table's ``except``, with the reason that their
       clock pins are tied.
     - ``frozen`` in the record runs of ``bulldog_a_spare`` and ``bulldog_b_spare`` (runs 29 and 30, passed, with 110 and 112 spare flops excepted)
   * - S2
     - Release 1.4 listing its changed layers (Metal1 to Metal4, Via1 to Via3) under ``[frozen]
       layers`` would fail at the first new Metal2 wire, since sign-off holds every listed layer
       unchanged.
     - blocks sign-off
     - ``layers`` lists the held layers: Cont, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
       TopMetal2.
     - ``frozen`` in the runs of ``bulldog_a_metal`` and ``bulldog_b_metal``, and their fault
       ``metal5_wire``, a Metal5 wire on a copy that ``frozen`` must fail: in the record runs of both
       (run 40) ``frozen`` passed, 12 of 12, and ``faults`` passed, the Metal5 wire failing ``frozen``
   * - S3
     - Every leaf of the clock tree was built to the fanout limit of 8, so the flag flop's clock pin
       on the nearest leaf of the readout gate's tree makes a ninth load and the electrical check
       fails. The reset tree and some data nets of the patch are the same, and no buffer may be added.
     - blocks sign-off
     - A net at 8 loads takes no new load. The clock and reset pins join the nearest leaf with a
       free load, and the skew to the status and mask registers is checked. A spare ``buf_4`` takes
       over one load of a full data net. The spare stage lists the nearest free clock and reset
       leaves of each group.
     - the leaf lists of the spare stage (runs 29 and 30); the leaf, its loads and the flag's arrival and
       skew on release 1.4's layouts (run 39: A 5 loads before, 2.190 ns, -0.011 ns to
       ``out_data[21]``; B 7 loads before, 2.219 ns, 0.014 ns); ``electrical`` passed, 19 of 19, on
       both (run 40), and the clock budgets of ``make metal-project-checks`` (run 39)
   * - S4
     - Release 1.2's ECO routing rerouted about 150 untouched neighbours per revision. Metal5
       carries every net across the middle pair, so a rerouted neighbour changes Metal5 or Via4.
       Lowering the top layer on the routed database stops at the old guides.
     - blocks the release
     - The changed nets are routed in a session of their own from release 1.3's DEF, every other net
       held as special wiring and Metal4 the top layer, and their wiring is spliced into the patched
       DEF.
     - ``make compare-layers`` on both revisions (runs 39 and 40, passed, Metal1 to Metal4 and Via1 to
       Via3 alone), and ``frozen`` with the held layers (run 40, passed on both)
   * - S5
     - Twenty groups outside the east end cannot keep every cell of revision A within 200 um: A has
       23 places holding cells that are over 400 um apart and over 234 um from the east end.
     - blocks the release
     - The number of groups follows from coverage, about 45 with 20 at the east end. The stage fails
       when a cell lies over 200 um from a whole group.
     - ``make spare-coverage`` on both spare layouts (runs 29 and 30: 196.0 and 195.9 um) and its
       failing case ``make test-spare-coverage`` (in CI)

The same review noted that the status word leaves in the cycle after the last mask word, so a flag set
from the registered word alone would miss the last region. The plan then set the flag from the
mask-result valid and the comparator output, which could not meet setup in metal alone (runs 34 to
38). Release 1.4 sets the flag from the mask word in the output register, and the status bit takes
the flag or that word's fail bit, which the output register still holds when the status word is
loaded. The bench case ``mask_flag`` ends with a sweep whose last enabled region is the only one
failing: it passes on release 1.4's copy and fails on release 1.3's RTL on bit 21. A form without the
second term missed exactly that sweep in a scratch copy (``runs/r18_metal_only_change.rst``).

Review of the speed grade plan
------------------------------

The plan's section on the 160 MHz speed grade (release 2.0) had a review of its own, by one reviewer
with no part in it, against the requirements, the locked limits, the released project's RTL and
records, and the kit's Liberty files. Each finding is fixed in the plan and names the run or test
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Revision B's worst path at 7.142 ns, a bank update from the registered read data to the write
       data register, has +0.21 ns. Path delays do not shrink with the period, so at 6.25 ns it is
       about -0.68 ns (A's worst about -0.52 ns). The loop's arithmetic measures (sum beside compare,
       mode select decoded early, update units at the bank pins) are already in release 1.4's
       ``bank_update``, and the plan allowed no further register in the loop.
     - blocks the grade
     - The loop takes the stitch's even-cycle cadence. A bank sees at most one bin every two cycles,
       so the stored read word is held, the add-or-max drives the macro's data inputs at the write
       edge, and a result register loaded there is the forwarding source. The paths from the stored
       word and the result register to the macro's data inputs and the result register are two-cycle
       paths, each with a proof, and the SDC names those paths alone.
     - the placed ``bank_update`` at 6.25 ns before and after, runs 43 and 44
       (``runs/r19_speed_grade_placement.rst``); the routed sign-off, where no bank loop path is among
       the worst, runs 55 and 61;
       ``make grade-proof`` and its failing case on a changed enable, ``make test-grade-proof``; the
       bench on release 2.0 (``spacing3``, ``random_mix``, ``workload``: several bins a point at
       spacings of two and three cycles)
   * - G2
     - The plan took 0.2 ns for the capture flop's setup, where the scan flop's D setup at the slow
       corner is 0.29 to 0.32 ns. The 256x48 read (5.32 ns) then leaves 0.14 ns before wire and
       clock OCV. Clocking the capture flops up to 0.2 ns late puts them near 2.62 ns in revision B,
       over the 2.5 ns latest-arrival and 0.30 ns spread budgets.
     - blocks the grade
     - The macros' clock pins take an earlier branch, 0.2 to 0.3 ns ahead of their capture flops.
       The macros' address, data and mask setups are negative and absorb it, and ``WEN``, ``REN``
       and ``MEN`` come from registers beside the macro. The flops' budgets are unchanged, and the
       macros' arrivals are recorded beside them.
     - every macro read path placed at 6.25 ns in both revisions, run 47 (r19); each macro's read
       path at sign-off (A +0.299 to +0.468 ns, B +0.289 to +0.475 ns) and its clock arrival and
       lead after routing (A 0.208 to 0.280 ns, B 0.219 to 0.253 ns, all 24 within the window once
       the routed tree stage sets the branches again), runs 60 and 61, from ``make GRADE=160
       grade-project-checks``; run 53 had two leads outside by 0.012 and 0.009 ns
       (``runs/r20_speed_grade_signoff.rst``)
   * - G3
     - The outline is fixed and the grade adds cells. About 0.05 mm² takes A from 48.85% to about
       51.2% and B from 54.14% to about 56.8%, more with the spares, outside the utilization bands
       of release 1.4 (A 48.5 to 49.5%, B 54.0 to 56.5%). B already had 1,649 tracks over the
       adjusted capacity at 54%.
     - blocks the release
     - The plan states the drop-in exception. Utilization follows the fixed outline, about 51.5% (A)
       and 57.5% (B) with spares, and the utilization check takes release 2.0's own band with that
       reason. B's routability is the named risk.
     - ``make GRADE=160 grade-utilization`` on both revisions with the grade's band, and its failing
       case ``make test-grade-utilization``; B's global-route overflow at placement (``make GRADE=160
       route_estimate``, run 47: 1,242 tracks in A, 1,869 in B), at global route (2,618 and 1,494,
       all with free tracks) and after routing (no router violation), run 53
   * - G4
     - Spares placed before the clock tree are set ``dont_touch`` as in release 1.3. A ``dont_touch``
       flop stops the tree builder, so clock tree synthesis fails.
     - blocks the flow
     - The spare flops take ``dont_touch`` after the tree is built and before repair.
     - the spare stage ahead of the clock tree in release 2.0's flow on both revisions (``make
       GRADE=160 spare_place``, then ``cts``), with the spares' count unchanged after repair and the
       200 um coverage measured, run 47; 108 and 106 spare flops held once the trees stood, and the
       same 1,188 and 1,166 spares in the routed layouts, run 53; the tree's repair buffers the ports
       after the spare stage, and in A three groups added to the routed layout reach the five port
       buffers that lay beyond every group, run 60
   * - G5
     - The first draft of the locked limits set the cell ceiling at 134,000, twice a new estimate,
       where release 1.4's is 66,000, twice the requirements' estimate. That relaxes the bar.
     - medium
     - The locked ceiling stays 66,000. The plan's estimate is about 65,000 at synthesis, spares
       excluded, since they are added in the layout.
     - 63,829 cells at synthesis, run 47; sign-off ``size`` on ``bulldog_a_160`` and
       ``bulldog_b_160``, 63,819 counted, runs 55 and 61

The same review found sound the frame latency and readout pass held in cycles, the port budgets held
in ns, the timing of the clock-gate enables, the OCV cost of clock insertion, revision B's pin
heights, the IR drop at 160 MHz and the registered mask limit.
