Run 5: mutants and directed tests
=================================

The sign-off command's mutants, run with ``--only bench,coverage,mutants`` on revision A's
configuration, first caught 21 of 30 over all modules (bar 26) and passed the control draw. Coverage
passed on lines and branches from the first run.

Directed tests then went in: a ``coefficients`` case with random coefficients on every tap and
branch, samples that drive the filter into both clips, a channel ending at point 1023 and mask
limits set just above their peaks so the exponent decides each result; read-back of every table
field in ``readback``; and a capture-mode test at the end of each ``reset`` run, which stops
``clk``, raises ``scan_mode`` and runs a write, a reset and read-backs on ``scan_clk`` alone.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all modules
     - 21 of 30
     - 25 of 30 (bar 26)
   * - control logic
     - 14 of 20
     - 16 of 20 (bar 14)

The five survivors of the first draw change no port in an RTL simulation:

- Filter history RAM enable stuck at 1. The extra reads use the prefetch address, whose word
  changes only in a write cycle, and that write moves the address on, so every extra read returns
  what the prefetch returns.
- FFT delay-line slot register without reset. Only the first token after a reset is written at the
  stale address, and that token is always zero into a memory that the init pass has zeroed.
- FFT stage 3 line registers and a twiddle factor register without reset. Their stale values reach
  only the outputs of the frame before the first, which is a flush frame and never leaves.
- The scan-out gate's mode input stuck at 1. The gate's other input is tied low in the RTL, so
  ``scan_out`` is 0 either way. The stitched netlist is covered by the scan shift simulation.

The mutant score stays open in signoff/pending. Seeds 3 to 40 of the reset run were tried against
the first four survivors, and all survived.
