Integration notes
=================

These notes are for the chip team that places Bulldog-ACP between the down-converter, the IQ capture
controller, the timebase and the trace processor. Port behaviour is in the interface specification,
and the block's structure in the plan.

Neighbours and pins
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - edge
     - neighbour
     - pins and budget
   * - west
     - down-converter (abutting)
     - ``ddc_*``, inputs arrive 2.9 ns after the mean clock arrival at the block's registers
   * - east
     - trace processor, one channel away
     - ``res_*``, outputs must be valid 3.2 ns before the next edge
   * - south
     - timebase, across a channel
     - ``swp_trigger``, ``swp_gate`` in and ``swp_overrun`` out, 3.6 ns each way
   * - north
     - IQ capture controller
     - clocks, reset and scan

West, east and south pins lie below 90% of revision A's height, so revision B keeps their
coordinates and layers. North pins keep their order and spacing on revision B's lower edge. Every
port is buffered inside the block, and the budgets assume an ``sg13g2_buf_4`` driving each input.

Clocks and reset
----------------

``clk`` is shared with the down-converter and must reach the block's pin with the latency that the
chip's tree gives the down-converter's registers, because the west budget counts from the mean clock
arrival. ``scan_clk`` is used only in scan shift mode. ``rst_n`` must be low for at least 4 cycles
of ``clk``. The block ignores west words and triggers until edge *R* + 264 after the release, where
*R* is the first edge at which ``rst_n`` is sampled high.

Sweeps
------

The timebase must leave a retrace gap between a sweep marker and the next trigger, since a trigger
during drain or readout is refused. The readout starts 1,089 + 2·*P* cycles after the sweep marker's
edge, where *P* is the number of pad tokens that close an open frame (0 when the sweep ends on a
frame boundary). Each readout pass takes at most 1,100 cycles, and *N* = max(1, ceil(channels / 2))
passes run. A trigger is safe 1,089 + 2·*P* + 1,150·*N* + 100 cycles after the sweep marker.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - channels
     - passes
     - retrace gap after an aligned sweep (cycles)
   * - 0 to 2
     - 1
     - 2,339
   * - 3 or 4
     - 2
     - 3,489
   * - 5 or 6
     - 3
     - 4,639
   * - 7 to 12
     - 4 to 6
     - 5,789 to 8,089

Noise floors, taper, channel, RRC and mask tables are written only in idle, between the end of a
readout and the next trigger.

Power and routing
-----------------

The block's supply pins are its TopMetal1 straps. TopMetal2 is left to the chip. Signals use Metal1
to Metal5. The block's share of the static IR-drop limit is stated with the power grid in the plan.

Hand-off
--------

Each revision is delivered as GDS, LEF, Liberty for the slow, typical and fast corners, the netlist,
SPEF and SDC, built by ``make handoff``.
