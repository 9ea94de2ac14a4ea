Run 4: macro output registers at their pins
===========================================

Commit 794f45c. Global placement now moves every flop that captures an SRAM output to the macro's pin
edge, in line with its pin (464 flops), before scan stitching and legalization. ``bank_update``
computes the forwarded and the stored result in parallel and picks one last, with the select copied
for each nine bits. Detailed placement repairs setup once more after legalization, since revision A
reached +0.441 ns in repair and lost it to -1.136 ns when legalization stretched a bank's write-port
control wires (``u_stitch.u_bank0.add_valid -> write_data[17]``).

.. list-table::
   :header-rows: 1

   * - revision
     - die (um)
     - utilization
     - before (run 3)
     - after
   * - A
     - 2,509.92 x 1,254.96
     - 48.86%
     - +0.238 ns
     - +0.754 ns, TNS 0
   * - B
     - 2,509.92 x 1,168.02
     - 54.14%
     - -4.352 ns
     - +0.721 ns, TNS 0

Synthesis gave 63,814 cells and 9,102 registers, 1.084 mm² with scan flops. Revision B's
utilization is 54.1% where the requirements say about 55%, because the strip takes 7% of a core
whose cells are 55% larger than the plan's estimate.

Not checked in this run: clock tree, routing, hold, IR drop, DRC and LVS.
