Integration notes
=================

These notes are for the chip team that places Bulldog-ACP between the down-converter, the IQ capture
controller, the timebase and the trace processor. Port behaviour is in the interface specification,
and the block's structure in the plan. Figures of the layout are taken from the delivered LEF and
timing models of the current layouts, which are revision A of run 11 and revision B of run 12 in the
run records.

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

Every port is buffered inside the block, and the budgets assume an ``sg13g2_buf_4`` driving each
input and a load of 20 fF on each output.

Outlines
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - revision
     - width (um)
     - height (um)
     - note
   * - A
     - 2,509.92
     - 1,254.96
     - 332 row heights of 3.78 um, 3,149,849 um² (3.150 mm²)
   * - B
     - 2,509.92
     - 1,164.24
     - 308 row heights, 90.72 um lower than A, 2,922,149 um² (2.922 mm²)

Both outlines have their origin at the lower left corner. Revision B keeps A's west, east and south
edges, and its north edge lies 90.72 um lower.

Pins
~~~~

West and east pins are on Metal3 in the middle third of revision A's height. North and south pins
are on Metal2. Every signal pin is a rectangle 0.2 um wide that reaches 1 um into the block from its
edge. West, east and south pins have the same coordinates and layers in both revisions. The 21 north
pins keep their order and their 4.8 um pitch on each revision's north edge, from ``clk`` at
x = 1,207.10 um to ``scan_out[7]`` at x = 1,303.10 um. The full tables of both revisions are at the
end of these notes.

Strip for the IQ capture controller
-----------------------------------

Revision B gives the IQ capture controller a strip of the full width of 2,509.92 um and 90.72 um
high. Its height is A's height less B's, which is 24 rows of 3.78 um or 7.23% of A's height. The
strip lies between y = 1,164.24 and 1,254.96 um in revision A's frame.

The strip is the smallest whole number of rows that gives the controller at least 7% of A's height
(87.85 um, or 23.24 rows). In releases up to 1.4 and 2.0 it was 23 rows (86.94 um, 6.93%), so
revision B's north edge and north pins lie 3.78 um lower from releases 1.5 and 2.1 on. The north pins
keep their x coordinates, order, pitch and layer, and every other pin is unchanged.

The controller's owner should check these points in ``bulldog_acp_b.lef``:

- The outline (SIZE) is 2,509.92 x 1,164.24 um, and no pin, strap or obstruction reaches above
  y = 1,164.24 um.
- The north pins are on Metal2 at the north edge, in the order and at the x coordinates of the
  table, the same as in revision A.
- Obstructions cover Metal1 to TopMetal1 over the whole outline, so the chip may route over the
  block only on TopMetal2, which carries no shape of the block.
- The TopMetal1 supply straps run upright and end at y = 1,153.12 um (VDD) and 1,153.53 um (VSS),
  inside the outline.

Revision B's LEF of release 1.1 differs from that of release 1.0 only in the antenna figures of its
pins (``ANTENNAPARTIALMETALAREA`` and the like), because the routes inside the block changed with its
clock tree. Pin shapes, layers, coordinates, the outline, the obstructions and the straps are the same,
so the checks above stand, and only the chip's antenna check needs the new file. The functional ECO of
release 1.2 changes no pin and no port either.

Release 1.3 adds spare-cell groups inside the block and changes nothing at its edge. The LEF of each
revision is line for line that of release 1.2, the netlist's ports are the same, and the clock
arrivals at the flops are those of release 1.2 (``runs/r17_spare_cells.rst``). The netlist and SPEF
gain the spare cells, whose outputs are open, so the chip's timer sees about 900 more drivers without
a load and without parasitics in each revision, beside the unused SRAM outputs.

Release 1.4 is a change in metal alone on release 1.3's spares. At the edge only the status word
changes: its bit 21 is the mask flag, set when a mask region failed in the readout (the interface
specification, section on the readout), where releases up to 1.3 send 0. The LEF of each revision is
byte for byte release 1.3's, so pins, layers, outline and obstructions are unchanged, and the
netlist's ports are the same. The flag's flop is a spare flop on a clock leaf of the readout engine,
and the functional clock's spread at the flops is 0.188 ns in A (0.185 ns in release 1.3) and
0.165 ns in B (unchanged), so the clock arrivals below stand (``runs/r18_metal_only_change.rst``).

The owner's acceptance of revision B's LEF is recorded outside this repository.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. They are 10 um wide and run
upright across the core, one ``VDD`` and one ``VSS`` strap every 150 um, with 10 um between the two
straps of a pair (``VDD`` left edges at x = 80.08 + 150·*k* um, ``VSS`` at x = 100.08 + 150·*k* um).
Revision A has 17 ``VDD`` and 16 ``VSS`` straps, and so has revision B. The chip grid joins them from
TopMetal2, which the block leaves free. Inside the block, Metal5 straps over every SRAM reach the
macros' Metal4 supply pins, and Metal1 rails feed the cells. Signals use Metal1 to Metal5.

The static drop of 3% per rail is split between the block and the chip grid that feeds its straps,
since the two drops add. The plan gives the block 1.5% and leaves 1.5% to the chip. Sign-off
measured 0.11% in revision A (run 11) and 0.14% in revision B (run 20), with the supplies ideal at the
straps.

Clocks and reset
----------------

The west and east budgets count from the mean arrival of ``clk`` at the block's own registers, not
from its ``clk`` pin (the functional SDC sets its port delays that way). The chip tree must therefore
deliver ``clk`` to the block's pin earlier than to the down-converter's and the trace processor's
registers by the block's insertion delay, or the difference comes out of the budgets. The figures
below are the mean arrival at the port registers from the sign-off clocks check, and the earliest and
latest arrival that each timing model gives on ``clk`` (its clock-tree arcs, with the block's 5%
derates, at an ideal clock edge on the pin).

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 25 25

   * - corner
     - revision
     - mean arrival (ns)
     - model, earliest (ns)
     - model, latest (ns)
   * - slow
     - A
     - 2.27
     - 1.92
     - 2.13
   * - typical
     - A
     - 1.44
     - 1.25
     - 1.42
   * - fast
     - A
     - 0.96
     - 0.86
     - 1.00
   * - slow
     - B
     - 2.28
     - 1.97
     - 2.27
   * - typical
     - B
     - 1.39
     - 1.25
     - 1.47
   * - fast
     - B
     - 0.89
     - 0.84
     - 1.04

The mean arrivals come from the whole sign-off of run 11 (revision A) and run 20 (revision B of
release 1.1). The model figures come from the delivered timing models of the same layouts. B's tree
of release 1.1 arrives about 0.3 ns later than release 1.0's, since its readout branch is no longer
late and the rest of the tree is balanced to it, so the chip tree must deliver ``clk`` to B's pin that
much earlier than before. The ECO of release 1.2 and the spare cells of release 1.3 leave the tree as
it is, and release 1.4 adds one load to one leaf of each revision.

``scan_clk`` is used only in scan shift mode. ``rst_n`` must be low for at least 4 cycles of
``clk``. The block ignores west words and triggers until edge *R* + 264 after the release, where *R*
is the first edge at which ``rst_n`` is sampled high.

Release 2.0 at 160 MHz
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 runs ``clk`` at 6.25 ns and drops in for release 1.4: every pin of each revision keeps
release 1.4's place, layer and size, and the outlines are the same (``make GRADE=160 grade-handoff``
compared each LEF with release 1.4's pin table). The port budgets are the same in ns, so the
neighbours see the same input and output windows within a shorter cycle. What changes for the chip
is the clock: its period, and the block's insertion delay, which the chip tree must again deliver
ahead of the neighbours' registers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 25 25

   * - corner
     - revision
     - mean arrival (ns)
     - model, earliest (ns)
     - model, latest (ns)
   * - slow
     - A
     - 1.99
     - 1.52
     - 1.87
   * - typical
     - A
     - 1.26
     - 1.00
     - 1.26
   * - fast
     - A
     - 0.85
     - 0.70
     - 0.91
   * - slow
     - B
     - 2.19
     - 1.72
     - 2.12
   * - typical
     - B
     - 1.38
     - 1.14
     - 1.40
   * - fast
     - B
     - 0.92
     - 0.79
     - 0.97

The mean arrivals come from the record sign-off of release 2.0 (run 61), the model figures from its
hand-off views (run 60). Release 2.0's SRAMs are clocked 0.2 to 0.3 ns ahead of their registers inside the
block, which changes nothing at the ports. The reset and scan pins, their minimum lengths and the
scan clock are as in release 1.4, and the power grid is the same; the block draws about 108 mW (A)
and 107 mW (B) in the sustained workload, against 94 and 92 mW at 140 MHz.

Releases 1.5 and 2.1
~~~~~~~~~~~~~~~~~~~~

Releases 1.5 (140 MHz) and 2.1 (160 MHz) drop in for releases 1.4 and 2.0 with one change at the
edge: revision B's outline is 3.78 um lower, 2,509.92 x 1,164.24 um, and so are its 21 north pins,
which keep their x, order, pitch and layer. Every other pin of B, and revision A's outline and pins,
are release 1.4's (``make grade-handoff``, with ``GRADE=160`` for 2.1, compares each LEF with
release 1.4's pin table and accepts that shift alone). Inside, a segment of two or three full frames
now leaves the segment before it intact, as the interface specification gives, and no cycle count
at the ports changes. The clock arrivals differ from the earlier releases' as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 19 19

   * - release
     - corner
     - revision
     - mean arrival (ns)
     - model, earliest (ns)
     - model, latest (ns)
   * - 1.5
     - slow
     - A
     - 2.13
     - 1.81
     - 1.98
   * - 1.5
     - typical
     - A
     - 1.37
     - 1.22
     - 1.35
   * - 1.5
     - fast
     - A
     - 0.92
     - 0.88
     - 0.99
   * - 1.5
     - slow
     - B
     - 2.58
     - 2.25
     - 2.40
   * - 1.5
     - typical
     - B
     - 1.61
     - 1.48
     - 1.61
   * - 1.5
     - fast
     - B
     - 1.05
     - 1.03
     - 1.17
   * - 2.1
     - slow
     - A
     - 2.25
     - 1.74
     - 2.27
   * - 2.1
     - typical
     - A
     - 1.40
     - 1.13
     - 1.51
   * - 2.1
     - fast
     - A
     - 0.90
     - 0.76
     - 1.05
   * - 2.1
     - slow
     - B
     - 2.86
     - 2.33
     - 2.74
   * - 2.1
     - typical
     - B
     - 1.78
     - 1.51
     - 1.85
   * - 2.1
     - fast
     - B
     - 1.15
     - 1.02
     - 1.32

The mean arrivals come from the record sign-off of run 71, the model figures from the hand-off views
of the same layouts (run 70, on DEFs equal to run 71's). Release 2.1's SRAMs are clocked 0.2 to 0.3 ns ahead of their registers inside the
block, and release 1.5's are balanced with them, which changes nothing at the ports. The block draws
93.1 mW (1.5 A), 92.4 mW (1.5 B), 109.2 mW (2.1 A) and 108.3 mW (2.1 B) in the sustained workload.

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

Hand-off views
--------------

``make handoff`` builds the views of both revisions from their routed databases into
``build/flow/handoff/``, and ``make check-views`` checks them. Each timing model and SPEF is written
in a session of its own, with one corner's libraries loaded.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``bulldog_acp_REV.gds``
     - layout, with the kit's cells and SRAMs merged
   * - ``bulldog_acp_REV.lef``
     - abstract: outline, pins, supply straps and obstructions
   * - ``bulldog_acp_REV.v``
     - routed netlist
   * - ``bulldog_acp_REV.sdc``
     - functional constraints as the timer read them, with plain numbers and no sourced file
   * - ``bulldog_acp_REV_CORNER.lib``
     - timing model at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) or fast (1.32 V, -40 C) corner
   * - ``bulldog_acp_REV_CORNER.spef``
     - extracted parasitics, written in the same session as the model

The timing models describe functional mode, with ``scan_mode`` and ``scan_en`` low. Their setup and
hold arcs already hold the block's 5% derates. Their clock-to-output arcs are at nominal delay and
take the chip's own 5% derate on cell delays, as any cell does. No derate on timing checks is to be
applied to the block. ``scan_out`` has no arc, since it is held low in functional mode.
``make check-views`` holds each model arc of the west, east and south ports to the block's own timing
within 15 ps. The plan's section on the hand-off views derives that tolerance.

Some SRAM outputs are unused (``B_DOUT`` of both FFT delay lines and ``A_DOUT[63:52]`` of each
trace bank). Their 112 nets have no load and no wire, so the SPEF has no entry for them.

Pin tables
----------

The tables below are generated by ``scripts/pin_table`` from the delivered LEF of the current
layouts. After each ``make handoff`` they are written again with the command at the head of each
table file.

.. include:: pins_a.rst

.. include:: pins_b.rst
