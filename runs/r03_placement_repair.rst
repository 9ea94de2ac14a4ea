Run 3: pipelined units and setup repair at placement
====================================================

Commit 80d72d4. The readout lane keeps its own offset counter so the weight index is registered a
cycle ahead, the 36 x 16 and taper multiplies have an internal stage, the configuration read-back is
decoded in two stages, and detailed placement runs ``repair_timing -setup`` after ``repair_design``.
Synthesis gave 62,410 cells.

.. list-table::
   :header-rows: 1

   * - revision
     - before (run 2)
     - after
   * - A
     - -2.880 ns, TNS -72.5 ns
     - +0.238 ns, TNS 0
   * - B
     - not run
     - -4.352 ns, TNS -127.3 ns

Revision B failed in one bank update unit::

   u_stitch.u_bank0.forward/Q  ->  u_stitch.u_bank0.write_data[24]/D   -4.352
     remap9815/Y (sg13g2_a21oi_1)    2.030
     _086339_/Y (sg13g2_a22oi_1)     2.589

The repair also left 368 drivers over their capacitance limit less the margin, among them the SRAM
output ``u_stitch.u_bank0.u_mem.u_macro/A_DOUT[32]``.

A trace bank's data pins span its 784 um edge, and bank 0's update flops were spread over about
500 um. The forwarding select drove 36 muxes across that width through weak cells, and the SRAM
outputs drove long wires to their capture flops. Both fixes went into run 4.
