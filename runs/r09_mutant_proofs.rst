Run 10: mutant survivors, their proofs and a stricter bench
============================================================

The mutants of the whole sign-off runs 7 and 8 caught 25 of 30 over all modules against a bar of 26,
and 16 of 20 in control logic against a bar of 14. This run looked at why the five survivors of the
all-modules draw were not replaced, and made three attempts to raise the score. The draw (seed) and
the design stayed as they are.

Why the survivors were not replaced
-----------------------------------

The sign-off command replaces a mutant that a proof shows to change no output, and sets aside one
that changes only a RAM's idle pins or unused reads. Its logs of run 8 show, for each survivor, a
set-aside analysis with a limit of 23 s of processor time and then an equivalence proof with a limit
of 20 s. Every proof log of a survivor is empty: the prover was stopped at its limit before it wrote
a result. So the proofs did run out of time.

The configuration's ``patience`` key multiplies the time-outs of the tools that the sign-off command
runs. A mutants-only run with ``patience = 30`` gave the same limits in the commands that it logged
(20 s and 23 s of processor time), the same survivors and the same score of 25 of 30 (in 286 s). The
limits on these proofs are fixed, and ``patience`` does not reach them, so the configurations do not
set it.

To find the time that the proofs need, each survivor's proof was repeated by hand on the command's
own proof model with a limit of 600 s, five at a time:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - proof with 600 s
   * - 16
     - filter history RAM ``u_pfb.u_hist_i``: enable stuck at 1
     - not equivalent in the first cycle. The RAM is cut out of the proof model, so its enable pin
       is itself a watched point. The set-aside analysis found an output change 280 cycles in, with
       the RAM's read data free.
   * - 17
     - ``u_fft.u_port1.slot`` never reset
     - undecided after 600 s
   * - 18
     - ``u_fft.u_line3.line`` never reset
     - undecided after 600 s
   * - 22
     - scan-out gate of chain 2: mode input stuck at 1
     - not equivalent in the first cycle. The AND cell is cut out of the proof model, so the pin is
       a watched point, and the tie cell on its other input is not seen.
   * - 27
     - ``u_fft.u_twiddle2.factor_second`` never reset
     - undecided after 600 s
   * - 91, 104
     - control draw
     - undecided after 600 s
   * - 96
     - control draw
     - undecided; the prover gave up after 250 s
   * - 100
     - control draw
     - not equivalent, 279 cycles in, after 23 s

No survivor was shown equivalent with 30 times the time, so a longer limit would have replaced none
of them, and the score would have stayed where it is.

Three attempts
--------------

1. Directed tests (run 5): random coefficients on every tap, both clip limits, a channel that ends at
   point 1023, mask limits just above their peaks, read-back of every table field, a capture-mode
   test after each reset run, and seeds 3 to 40 of the reset run against the survivors. The score
   went from 21 to 25 of 30, and these five survived every seed.
2. Proof time (this run): as above. The proofs are bounded by fixed limits, and given 600 s none
   decides equivalence.
3. Every output in every cycle (this run): the interface specification holds ``res_type`` and
   ``res_data`` at zero while ``res_valid`` is low. The bench checked ``res_data`` but not
   ``res_type``. It now checks ``res_type`` at every edge where ``res_valid`` is low, while reset is
   asserted, and in capture mode. All twelve runs pass. The mutants, run again with
   ``--only bench,coverage,mutants``, caught 25 of 30 and 16 of 20, with the same survivors.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - mutant
     - cause
   * - 16
     - With the history RAM's enable stuck at 1, the RAM reads in every idle cycle at the prefetch
       address. That address moves only in a write cycle, so each extra read returns the word that
       the prefetch already holds, and no port changes.
   * - 17
     - The delay line's slot register keeps its value through a reset. Only the first token after
       the reset is written at the stale address, and its effects reach only the warm-up frames,
       which never leave the block.
   * - 18, 27
     - Stage 3's delay-line registers and a twiddle factor register keep their values through a
       reset. The stale values reach only the outputs of the frame before the first, a flush frame
       that never leaves the block.
   * - 22
     - The scan-out gate's other input is tied low in the RTL, so ``scan_out`` is 0 either way. After
       stitching, the chain's last flop takes that input, and the scan shift check of the stitched
       netlist covers the gate.

The score stays at 25 of 30 in ``signoff/pending``, with this record as its cause. The control draw
passes at 16 of 20.
