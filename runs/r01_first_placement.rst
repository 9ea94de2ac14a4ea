Run 1: first synthesis and placement
====================================

The first full synthesis and placement of both revisions ran on the working tree of commit 9bbe71f,
with every unit written and ``LANES`` = 4. The control units were committed right after it unchanged.

Synthesis gave 68,998 cells and 8,755 registers, against the requirements' estimate of about 33,000.
By unit, from a build that keeps the hierarchy:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_fft``
     - 20,815
   * - ``u_readout`` (4 lanes)
     - 19,537
   * - ``u_config``
     - 10,273
   * - ``u_stitch``
     - 9,714
   * - ``u_pfb``
     - 6,683
   * - ``u_power``
     - 1,202
   * - ``u_sequencer``, ``u_result_mux``, ``u_reorder``, ``u_decoder``
     - 1,365

The register delay lines of FFT stages 3 to 8 (2,016 bits, about 6,650 cells with their hold muxes),
the twiddle multipliers and the configuration tables (2,100 flops) take most of it. Each integration
lane costs about 3,650 cells.

Placement at 49.01% (A) and 54.22% (B) ended at -2.230 ns (TNS -359.5 ns) and -2.181 ns. The worst
paths, grouped by unit::

   u_readout -> u_readout      448 endpoints  -2.230  u_readout.in_point -> g_lane[1].u_lane.weight
   u_sequencer -> u_config      39 endpoints  -1.635  u_sequencer.config_value -> u_config.readback_fields
   u_stitch -> u_stitch         39 endpoints  -0.805  u_stitch.weight -> taper_low
   u_fft -> u_fft                2 endpoints  -0.611  u_fft.u_port0.delayed -> write_data

Decisions: ``LANES`` = 2 (run 2), since two lanes come nearest the estimate; the lane's weight index,
the configuration read-back and the taper multiply were pipelined (run 3).
