Bulldog-ACP design plan
=======================

Bulldog-ACP is the ACLR and spectrum-emission-mask engine of a signal analyzer's digital IF ASIC,
built in IHP SG13G2. It takes complex samples from the down-converter on the west edge, filters and
transforms them 256 bins at a time, stitches bin powers from many tuned segments into a 1,024-point
trace, and after each sweep reads the trace out with noise correction, channel powers and mask results
on the east edge. One clock of 140 MHz runs everything at twice the highest sample rate, so every
single-port memory gets one read and one write in each sample period.

The block is flat. It is implemented twice from the same scan-inserted netlist, as revision A and
revision B, which differ only in outline and macro placement. What is seen at the ports and
registers is specified in the interface specification. This document covers how the design meets it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - unit
     - module
     - work per token (one sample period, 2 or more cycles)
   * - packet decoder
     - ``pkt_decoder``
     - registers the west pins, checks word spacing, finds trigger edges
   * - segment sequencer
     - ``seg_sequencer``
     - sweep state, acceptance rules, tokens, warm-up and flush tagging, init pass, clock enables
   * - configuration
     - ``config_regs``
     - segment table, two parameter sets, taper, channel, RRC and mask tables, read-back
   * - polyphase filter
     - ``pfb``
     - one branch: 3 past samples and 4 taps read, 8 real products, history written
   * - FFT
     - ``fft``
     - radix-2² single-path delay feedback, 8 butterfly stages, 3 twiddle multipliers
   * - power detector
     - ``power_detector``
     - re² + im², 32 bits
   * - bin reorder
     - ``bin_reorder``
     - one write and one read in place, natural and bit-reversed addressing by frame
   * - stitch accumulator
     - ``stitch``, 4 x ``bank_update``
     - one bin: gain and taper, then add or max into its trace point
   * - readout engine
     - ``readout``, ``LANES`` x ``integration_lane``
     - one point a cycle: noise floor, channel integration, mask peaks
   * - east arbiter
     - ``result_mux``
     - at most one word a cycle

The FFT emits bins in bit-reversed order. The bin reorder memory turns them into natural order for
the stitch. The east bin-power stream is taken ahead of the reorder memory, in emission order, and
every word carries its bin index. A natural-order stream at one bin every two cycles cannot release
bin 1 until 127 sample periods after bin 0, which would add at least 254 cycles to a frame latency
that the specification bounds at 40.

Segments and sweeps
-------------------

Tokens are counted modulo 256 from reset, and a frame is 256 consecutive tokens. The count runs on
across segment markers, so a marker in mid-frame, normal in gated sweeps, neither loses the open
frame's bins nor restarts the FFT. The mixed frame and the three frames after the marker are warm-up
frames, because the filter's three older taps still hold the previous segment's samples. A segment
must therefore be at least four frames long. Each marker copies its table entry into one of two
parameter sets, and each frame carries its set, so configuration sent after a segment changes no
frame in flight. A set is reused only two markers later. A segment's last stitched frame leaves the
reorder memory with the tokens of the second frame after it, so when the next segment holds at least
two full frames, the stitch reads that frame's set for the last time 35 cycles after the following
marker at the latest. Each marker therefore copies its entry at once but writes the copy into its set
128 cycles later, long before the segment's own first stitched frame reads the set (2,593 cycles
after the marker at the earliest). A marker during that wait replaces the waiting copy, since the
segment that it ends has no full frame and so no stitched frame.

The sweep marker pads an open frame with zero tokens and is followed by exactly 512 flush tokens,
one every two cycles. The first 256 push the last frame out of the FFT and the next 256 out of the
reorder memory, and every token counter ends at zero, so the next sweep starts in step. The readout
starts a fixed wait after the last flush token.

Arithmetic
----------

Word widths follow the data. Samples are 16 bits. The filter's products are 32 bits and its sum is
rounded back to 16. The FFT halves in every butterfly, so it stays at 16 bits and a full-scale tone
comes out at full scale in its bin. Powers are 32 bits unsigned, the scaled bins and trace
accumulators 36 bits, and channel sums 44 bits. Every narrowing saturates. The exact rules are in the
interface specification's Processing section.

Timing structure
----------------

SRAM read data arrives 5.15 to 5.40 ns after the clock at the slow corner (the kit's Liberty for the
four memory shapes). With 0.21 ns of setup uncertainty and a 5% derate on the macro's delay, about
7.142 - 0.21 - 1.05 x 5.4 - 0.1 = 1.16 ns remain for the wire and the capturing flop's setup. Every
macro output is therefore registered by a flop next to its pins, with no logic in between, and the
floorplan turns each macro's pin edge towards its logic.

The stitch read-modify-write runs in two phases. A one-bin holding register releases bins only in
even cycles, whatever the input spacing. A bin's point address is known before its power, so the
bank read is issued two cycles ahead in an even cycle and the write goes in the following odd cycle.
Reads and writes never meet on a bank port. A bin that lands on the point updated two cycles earlier
takes the value from the write-data register instead of the stale read. The add-or-max, the
forwarding mux and the write-back sit in ``bank_update``, next to each bank. The stitch control
broadcasts the scaled bin, point address and mode to all four units through a register at each end,
so the only long wire (about 1.6 mm) gets a full cycle, and the path from registered read data to the
bank input is local at every bank.

Multipliers are registered at input and output, with one pipeline stage inside where the slow corner
needs it (the 32 x 16 and 36 x 16 products of the stitch and readout). The FFT's twiddle multipliers
sit against their delay-line macros.

Frame latency
-------------

From the frame's last sample at the west pins to bin 0 at the east pins, the budget is 40 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - stage
     - budget
     - built
   * - input register and decoded word
     - 2
     - 2
   * - sequencer, word to token
     - 1
     - 1
   * - filter: memory read, products, adder tree, rounding
     - 9
     - 7
   * - FFT: delay-line reads, butterflies, three twiddle multipliers
     - 20
     - 18
   * - power detector
     - 2
     - 2
   * - output register
     - 1
     - 1
   * - total
     - 35
     - 31

The testbench measures 31 cycles on every frame of every run (``bench_frame_latency``). The filter
shares four multipliers between I and Q, and each twiddle multiplier shares two, over the two cycles
of a sample period, which saved about 11,000 cells for one cycle each.

Only the delay lines and the counters advance on tokens. Every pipeline and multiplier register runs
every cycle with a valid bit, so bin 0, which needs no later token, leaves at the same count at any
input rate and after any gate gap.

Clocks, resets and modes
------------------------

``clk`` feeds one tree. ``scan_clk`` reaches the same tree through ``clock_mux`` at the root,
selected by ``scan_mode``. In functional mode, case analysis sets ``scan_mode`` and ``scan_en`` to 0.
In shift mode ``scan_mode`` is 1 and ``scan_en`` is timed as an input against ``scan_clk``. No path
is timed between the two clocks, since they are never active together.

Clock gates (``clock_gate``, around ``sg13g2_slgcp_1``, test enable from ``scan_en``) gate the filter,
the FFT and the readout engine. The sequencer keeps each gate open while its unit has work: tokens or
coefficient writes in flight with a tail that empties its pipeline, the init pass, and the readout
pass.

``rst_n`` is released through ``reset_sync`` (two flops). In shift mode the synchronized reset is
bypassed by ``scan_mode``. Assertion clears every register at once, so the minimum reset length only
has to cover the release. We state 4 cycles of ``clk`` so that a glitch shorter than a cycle is never
taken as a reset by the environment. After release the synchronizer takes two cycles and the init
pass 256 more, which clears the filter history, FFT delay lines, reorder memory and trace banks and
loads the default coefficients. Words are accepted from edge *R* + 264, which leaves margin after the
init pass for the decoder and sequencer registers.

Retrace gap
-----------

The next sweep's trigger must wait for drain and readout. The drain is at most 255 pad tokens and
512 flush tokens, one every two cycles from 1 cycle after the sweep marker, so the last token comes
at most 1,533 cycles after the marker. The readout starts 66 cycles after the last flush token, at
most 1,599 cycles after the sweep marker. Each readout pass takes at most 1,100 cycles, and
*N* = max(1, ceil(channels / LANES)) passes run. The integration notes give the gap for each channel
count.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - instance
     - macro
     - use
   * - ``u_pfb/u_hist_i``, ``u_pfb/u_hist_q``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - three past samples of each branch, one 16-bit slot written per token by bit mask
   * - ``u_pfb/u_coef``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - four 16-bit taps of each branch
   * - ``u_fft/u_delay0``, ``u_fft/u_delay1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - delay lines of FFT stages 1 (128 words) and 2 (64 words)
   * - ``u_reorder/u_mem``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - bin powers of one frame, in place
   * - ``u_stitch/u_bank0`` to ``u_bank3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - trace points interleaved by the two low address bits; accumulator [35:0], noise floor
       [51:36]

SRAM wrappers tie off the BIST pins and tie ``A_DLY`` and ``B_DLY`` to 1. The delay lines of FFT
stages 3 to 8 (63 words) are registers.

Size
----

The plan estimated about 36,000 cells at four lanes. The first synthesis counted 68,998 cells
(run 1 of the run records): the FFT took 20,800 cells against 10,000, mostly the register delay
lines of stages 3 to 8 and the twiddle multipliers, the configuration tables 10,300 against 3,000,
and the readout 19,500 against 12,000. Each integration lane costs about 3,650 cells. We set
``LANES`` = 2, the legal value nearest 33,000 cells, which gave 61,045 cells in run 2. Twelve channels
then take six readout passes. After the timing fixes of runs 3 and 4 the netlist holds 63,814 cells
and 9,102 registers, within the sign-off ceiling of 66,000 planned cells.

Floorplan
---------

Utilization is standard-cell area, with scan flops, before the clock tree and repair, over the core
area less the macros. The floorplan script reads the synthesized netlist's cell area, adds the scan
flops' extra area, and sizes a core twice as wide as the die is tall so that this ratio is 49%:

   core area = cell area / 0.49 + macro area = 1.084 / 0.49 + 0.850 = 3.06 mm²

which gives a die of 2,509.9 x 1,255.0 um in revision A (run 4). Revision B gives the north neighbour
the fewest whole rows that make at least 7% of revision A's height, 24 rows or 90.72 um (7.23%), for
a die of 2,509.9 x 1,164.2 um and 54.4% utilization. The requirements expected about 55% from a
smaller cell area.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - row
     - orientation
     - macros, west to east
   * - south edge
     - MX, pins north
     - filter history I and Q, filter coefficients
   * - north edge
     - R0, pins south
     - FFT delay lines 0 and 1, bin reorder
   * - middle, upper
     - MX, pins north
     - trace banks 0 and 1
   * - middle, lower
     - R0, pins south
     - trace banks 2 and 3, back to back with banks 0 and 1

Macros are found by master and instance name and placed from the outline, with 20 um halos, 20 um
between macros in a row, a 20 um channel between each edge row and the core edge for the north and
south pins, and 10 um between the backs of the middle pair, which ends 200 um short of the east core
edge. In revision B the north row moves down with the edge and the middle pair is centred again
between the rows. Every flop that captures an SRAM output is moved to its macro's pin edge after
global placement, because the read path has only about 1.1 ns left for the wire.

West and east pins (Metal3) lie in the middle third of revision A's height, south pins (Metal2) at
the east end of the south edge, and north pins (Metal2) at the centre of the north edge with a pitch
of 4.8 um. Every west, east and south pin lies below 90% of revision A's height, so revision B keeps
their coordinates.

Power grid
----------

Metal1 follow-pin rails feed the cells. TopMetal1 straps 10 um wide at a 150 um pitch run across the
core and are the block's supply pins. Metal5 straps 2 um wide at a 20 um pitch cross every macro to
reach its Metal4 supply pins (VDD!, VDDARRAY!, VSS!). Nothing is drawn on TopMetal2. TopMetal1
straps stand 10 um apart, over the 5 um that wide TopMetal lines running side by side need.

The static drop of 3% per rail is shared between the block and the chip grid that feeds its straps,
since the two drops add. We give the block 1.5% and leave 1.5% to the chip. The sign-off limit is
the specification's 3%, which a configuration cannot narrow, so the block's share is read from the
figure. Sign-off measured
0.12% (1.4 mV) in revision A at 93.8 mW on the sustained workload, with the supplies ideal at the
17 VDD and 16 VSS strap pins (run 6), so the 150 um strap pitch needs no change.

Scan
----

Every flop is swapped for ``sg13g2_sdfrbpq_1`` after the floorplan and stitched by location after
global placement into eight chains of 1,137 or 1,138 flops (run 4), from ``scan_in`` to the gated
``scan_out`` pins. No chain ends on the reset synchronizer's first stage. Revision B reuses revision
A's chain order, so both revisions have one scan netlist. Since that order is fixed before B is
placed, B is stitched ahead of its global placement, so that the placer sees the scan wires.

Clock tree
----------

One tree runs from the root mux's output to the three clock gates, 9,102 flops and the clock pins
of the ten SRAMs, in clusters of at most 8 sinks (the kit's fanout limit holds on clock nets too).
We build it to these budgets at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - budget
     - reason
   * - arrival spread at the flops
     - 0.30 ns
     - sign-off holds port registers within 2% of the period (0.14 ns) of the mean, and the
       tree builder is bounded at 0.15 ns
   * - arrival spread with the SRAMs
     - 0.35 ns
     - SRAM clock pins may sit up to 3% of the period from the mean
   * - insertion delay, functional mode
     - 2.5 ns
     - the west and east budgets count from the mean arrival, so insertion costs no port budget,
       but the reset's 7 ns bound includes it
   * - insertion delay, scan shift mode
     - 5.0 ns
     - no reset bound applies while shifting, and the scan clock's period is 40 ns
   * - clock-pin slew
     - 150 ps at typical
     - sign-off's limit; the tree is built to 150 ps at the slow corner

``make clock-skew`` holds each routed layout to these budgets, latest arrival against insertion,
with parasitics extracted as sign-off extracts them.

The tree builder estimates wires as straight lines, also across the middle pair, whose macros block
Metal1 to Metal4, while the routes must go round the pair's ends. Every clock gate and the root mux
drive registers on both sides of the pair: the readout gate 1,203 registers, 153 to 236 of them north
of the pair (the readout controller, the trace address registers and the lanes' table lookups), the
FFT gate about 1,450 of its 3,200 north of it, and the root mux about 1,450 south of it. Where the
builder's clusters mixed the two sides, the routed branches crossed the pair and back and their
registers came out up to 0.33 ns after the rest of the tree. Before the tree is built, the registers
of each of these drivers on the far side of the pair therefore move onto a buffer of their own
(``split_gates`` in the settings), placed just beyond the pair's nearer end on that side. The one
wire that crosses is then estimated round the pair, as it is routed, and the tree below the buffer
keeps to the far side. Gates and macros stay on their driver's net, so no gated tree starts later.

``scan_en`` and the synchronized reset get trees of their own, built like a clock's, in place of the
buffer chains that placement repair leaves on them.

RTL freeze
----------

The RTL is frozen at commit 549f474: nothing under ``rtl/`` has changed since. From the frozen
netlist (63,814 cells, 1.084 mm² of cells with scan flops) the utilization definition gives a die of
2,509.92 x 1,254.96 um (3.150 mm²) in revision A and 2,509.92 x 1,164.24 um (2.922 mm²) in
revision B. Every later RTL change needs a reason from a report, a review or a failing test.

Functional ECO
--------------

A functional change after a release is made on the released routed databases. The released RTL,
scripts and settings stay as they are, so that make still rebuilds the release. The change stands as
patches in ``eco/`` (RTL, model, bench and cases), which make applies to a copy, and the copy is
synthesized with the frozen settings. A patch script compares that netlist with the frozen one by
simulation, finds the registers whose next state changed, and takes their new fan-in logic, reusing
every driver that carries the same function in both released layouts, so that both revisions get the
same cells. The ECO stage adds them, removes the cells that only the old logic used, places the new
cells in free sites with every released cell locked, and routes only the touched nets. Scan chains,
clock tree, pins and placement stay as released, which each ECO configuration's ``[frozen]`` table
holds, and two proofs cover the result: sign-off's ``equiv`` against the patched synthesis, and
``make eco-proof`` against the released netlist for every other register. Release 1.2's mask rule is
the first such change (r16). These stages, and those of the next section, build and run at commit
5157429; releases 1.5 and 2.1 are laid out afresh instead (section Releases 1.5 and 2.1).

Spare cells and metal-only changes
----------------------------------

Release 1.3 adds spare-cell groups to release 1.2's routed databases, so that a later change can be
made in metal alone. A group holds three ``sg13g2_nand2_1``, three ``sg13g2_nor2_1``, three
``sg13g2_inv_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
``sg13g2_xor2_1`` and ``sg13g2_buf_4``, and two ``sg13g2_sdfrbpq_1``, with five ``sg13g2_tielo``
for the 35 inputs held low and one ``sg13g2_tiehi`` for the flops' ``RESET_B``: 22 cells. Clock pins
are tied low, so the tree keeps its loads, and outputs are open. Spares are named
``spare_G_TYPE_N``, set ``dont_touch`` and kept off the scan chains, and the project's scan, floorplan
and utilization checks know them by that prefix.

The number of groups follows from coverage. No standard cell may lie more than 200 um (Manhattan)
from a whole group, which ``make spare-coverage`` measures on each layout and the stage enforces.
About twenty groups go to the east end, where the readout engine, stitch control, configuration
registers and output arbiter lie and late changes are likeliest, and the rest cover the logic bands
and the west end, outside macro halos and the channels between macros. A group goes where no Metal1
wire crosses its sites, so that the router moves few neighbours. On the released layouts the rule
takes 55 groups in A (21 at the east end) and 56 in B (20), rather than the 45 first estimated, since
the die is 2,510 um wide, not 2,135, and a logic band about 300 um tall lets one group cover only 120
to 160 um of its length (``runs/r17_spare_cells.rst``). The stage places the groups with every
released cell locked, takes fill out only under each group and puts it back after, and routes only
the tie nets. Since the leaves of the clock and reset trees were built to the fanout limit of 8, the
stage also lists, for each group, the nearest leaf of each gated clock and the nearest reset leaf
that still have a free load.

Release 1.4 is the first change made on those spares, in Metal1 to Metal4 and Via1 to Via3 alone. No
cell is added, removed, resized or moved, and the fill stays, so every base layer is unchanged. The
patch comes from the patched synthesis and is mapped onto the nearest spares of each revision. A net
at 8 loads takes no new load, and a spare ``buf_4`` takes over one load of a full data net. The router
moves the neighbours of the nets it routes, and Metal5 carries every net across the middle pair, so
the changed nets are routed in a session of their own from release 1.3's DEF, with every other net
held as special wiring and Metal4 as the top layer, and their wiring is spliced into the patched
DEF. A layer comparison of the two releases' GDS lists the masks that changed and fails on any outside
Metal1 to Metal4 and Via1 to Via3.

A release net that only gains loads keeps its wiring, and the router draws a branch from its nearest
segment to the new pins, so that the release paths through it keep their wire. A new load may join any
net that carries the driver's value through buffers or pairs of inverters, and takes the strongest
driver within reach. The stage places the patch's cells on spares by the weighted wire to their
neighbours, moving a cell together with the new cells joined to it.

The flag is set from the mask word in the output register, not from the comparator, and the status
bit takes the flag or that word's fail bit. The status word is loaded in the cycle after the last mask
word, while the output register still holds it, so the status word carries the same bit as with a
flag set from the comparator, cycle for cycle, and the bench case whose last enabled region is the only
one failing covers it. The plan first set the flag from the mask-result valid and the comparator
output. That form cannot meet setup in metal alone: the comparator ends the readout engine's longest
path, with 0.27 ns (A) and 0.09 ns (B) of slack at ``out_data[39]``, its last gate is a
``sg13g2_nand3_1`` that already drives about 220 um of wire in B, every new load on it slows
``out_data[39]``, and the flag's gate behind it is slower than the gate it stands beside. No spare can
be resized, and no choice of spares met timing in B (``runs/r18_metal_only_change.rst``).

Hand-off views
--------------

Each revision is handed to chip integration as GDS, LEF, netlist and SDC, with a timing model and a
SPEF for the slow, typical and fast corners (``make handoff``). Each timing model is written in a
session with only its own corner's libraries, because with several corners loaded the fast model
takes the slow corner's clock-to-output delays. The models are written from the functional SDC
without its driving cells, so that no arc carries the slow library's input buffer.

``make check-views`` holds the delivered views to the routed layouts:

- Each LEF has the outline of its routed DEF, a pin for every port of the netlist on its planned
  edge and layer, supply pins on TopMetal1 alone, and no shape on TopMetal2. Revision B's west, east
  and south pins equal revision A's, and its north pins keep A's order, spacing and depth below the
  edge.
- Each SDC holds only SDC commands and object queries with literal arguments, sources no file, and
  gives the west, east and south ports plain numbers. Read with the netlist and SPEF, it gives no
  warning, every net with a load is annotated, and setup and hold slack are finite at each corner.
- Each timing model has every port as a pin with its direction, and each setup, hold and
  clock-to-output arc of the west, east and south ports lies within 15 ps of the block's own timing.

The block's own timing comes from a session on the delivered netlist and SPEF with the same corner's
libraries and the delivered SDC. Each west, east and south port gets a delay of 0 against an ideal
edge of ``clk``, and the clock uncertainty is set to 0. The setup requirement of an input is then the
period less its worst setup slack, its hold requirement is its worst hold slack negated, and the late
and early clock-to-output delays of an output are the period less its setup slack and its hold
slack. These are the quantities that the model's arcs give at an ideal edge on its ``clk`` pin. Each
is taken for rising and falling data separately, 360 figures for each revision and corner.

Tolerance
~~~~~~~~~

The model and the timer see the same paths, so the tolerance only has to cover the ways in which a
table differs from a timed path.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - part
     - bound
     - reason
   * - input and clock slew
     - 0
     - The views' SDC has no driving cell, so ``clk`` and every input switch with zero slew at the
       pins. Zero is the first index of every table, so the check reads the tables there without
       interpolation.
   * - output load
     - 3.3 ps
     - The timer adds an output pin's own capacitance (1.1 to 3.0 fF, the model's internal wire to
       the pin) to the 20 fF that the SDC sets, and the check reads the tables at the same 21 to
       23 fF. That lies between the first two load indices, the pin's own capacitance and 23.4 fF.
       At the slow corner the delay's slope falls by at most 0.6 ns/pF (A) and 1.2 ns/pF (B) from
       the first load interval to the second. A chord over the first interval, 22 fF wide, then lies
       at most 0.6 x 22 / 8 = 1.6 ps (A) and 3.3 ps (B) from the curve. Typical and fast are smaller.
   * - derates
     - 0
     - The constraint arcs were written with the SDC's 5% derates in them, and no derate reaches a
       timing check. The clock-to-output arcs were written at nominal delay, and the chip's timer
       derates them as cell delays. The check multiplies them by the SDC's late (1.05) and early
       (0.95) derates, which is exact, since every cell and net of the block's path carries the
       same factor.
   * - model reduction
     - 6.3 ps
     - With each output's load set on the model's second index, so that no interpolation enters,
       the late clock-to-output arcs are 0.5 to 6.3 ps later and the early ones up to 2.9 ps earlier
       than the timer at the slow corner, and within 1.8 ps at typical and fast. This is the
       model's own approximation of the paths behind each output, and it is pessimistic in both
       directions. The constraint arcs agree within 0.01 ps.
   * - rounding
     - 0.01 ps
     - The model gives times to five decimals of a nanosecond.

The parts add to 9.6 ps. We hold the arcs to 15 ps, which leaves half as much again for the
layouts to come and stays far below the faults the check must find. A derate carried twice, or
carried by neither kind of arc, moves an arc by 5%, at least 52 ps (the earliest clock-to-output
is 1.04 ns at the fast corner). A model written with another corner's delays moves arcs by 0.5 ns or
more. Reading the tables without the pin's own capacitance would put the clock-to-output arcs 11 to
15 ps early at the slow corner, so the check adds it as the timer does.

On the layouts of record (revision A of run 11, revision B of run 12) the largest difference over
all arcs is 3.9 ps at the slow corner, 2.9 ps at typical and 1.8 ps at fast. The 112 nets of unused
SRAM outputs have no load and no parasitics and are not counted as unannotated.

Speed grade 160 MHz (release 2.0)
---------------------------------

Release 2.0 is a faster speed grade of the same block, for an 80 MS/s down-converter. ``clk`` runs at
160 MHz (6.25 ns) at the slow corner. Every other target is release 1.4's: uncertainty, OCV, hold at
the fast corner, the port budgets in ns, the scan clock and both modes, IR drop, layers, DRC and LVS.
The function is release 1.4's at the ports and in every cycle count that the interface specification
fixes. Release 2.0 drops in for release 1.4 on the chip. Both revisions keep release 1.4's outline
and every pin on all four edges, so neither the chip floorplan nor revision B's strip changes. Macros
may move. Both revisions are again built from one scan-inserted netlist, and they are signed off as
``bulldog_a_160`` and ``bulldog_b_160`` with the locked limits of those names.

Paths at 6.25 ns
~~~~~~~~~~~~~~~~

Path delays do not shrink with the period, so every path of release 1.4 loses 0.892 ns. The table
gives release 1.4's routed setup slack at the slow corner on its worst paths and the same paths at
6.25 ns. Placement of release 1.4's RTL at 6.25 ns with ideal clocks shows +0.04 ns, on the SRAM
reads, so placement alone understates these paths by the clock tree and extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 6 12 12 30

   * - path
     - rev
     - 7.142 ns
     - 6.25 ns
     - measure
   * - ``u_bank1`` stored word to write data
     - B
     - +0.209
     - -0.683
     - two-cycle bank loop
   * - mask exponent to ``out_data``
     - B
     - +0.232
     - -0.660
     - limit shifted a cycle ahead
   * - decoder word to ``rrc_write``
     - B
     - +0.263
     - -0.629
     - word registered at the configuration registers
   * - ``u_bank0`` stored word to write data
     - B
     - +0.376
     - -0.516
     - two-cycle bank loop
   * - bank ``add_valid`` to write data
     - B
     - +0.466
     - -0.426
     - two-cycle bank loop
   * - bank write data to write data (forwarding)
     - B
     - +0.495
     - -0.397
     - two-cycle bank loop
   * - configured channels to ``out_data``
     - B
     - +0.501
     - -0.391
     - lane's registered active flag
   * - decoder word to ``read_row``
     - B
     - +0.508
     - -0.384
     - select registers load every cycle (read-back count fixed)
   * - FFT stage 5 to twiddle multiplier 2
     - B
     - +0.512
     - -0.380
     - none: a stage placed no better and passed the cell ceiling
   * - sequencer ``config_address`` to ``u_bank0`` write data
     - B
     - +0.533
     - -0.359
     - floor writes through registers of their own
   * - ``init_active`` to bank write data
     - B
     - +0.554
     - -0.338
     - none: a register placed no better
   * - ``u_bank1`` read data to stored word (SRAM read)
     - B
     - +0.727
     - -0.165
     - earlier macro clock
   * - readout ``in_nf`` to ``out_data``
     - A
     - +0.504
     - -0.388
     - trace word from its own registered difference
   * - ``peak_value`` to ``peak``
     - A
     - +0.544
     - -0.348
     - candidate register, compared a cycle ahead
   * - filter operands to ``tap_sum`` product
     - A
     - +0.649
     - -0.243
     - none, as for the twiddle multipliers
   * - sequencer state to ``swp_overrun``
     - A
     - +0.673
     - -0.219
     - one-hot state flags (overrun count fixed)

RTL changes are pipelining, the bank loop's cadence and arithmetic structure only, and each names
the placed path that called for it. A register may be added only where the interface specification
bounds a count rather than fixing it, which is the frame latency and the length of a readout pass.
Every other count there stays exact: the read-back word 5 cycles after its request, ``swp_overrun``
3 cycles after its cause, the first pad token 1 cycle after the sweep marker, the readout 66 cycles
after the last flush token, the first accepted word at *R* + 264, and a bin forwarded to a point
updated two cycles earlier. Paths inside those counts are shortened in their logic.

The changes are judged at placement, as for the first release, until placed timing at 6.25 ns, with
scan flops, clock gates, OCV and uncertainty in, is within about 5% of the period in both revisions.
Routing starts only after that. The placed ``bank_update`` at 6.25 ns comes first.

SRAM reads
~~~~~~~~~~

Every macro output is captured by a scan flop (``sg13g2_sdfrbpq_1``) at the macro's pins, with no
logic between, and each ``DOUT`` net drives that one flop. The table gives each macro type's read
path from the slow Liberty files (1.08 V, 125 C). The clock to output is taken on the rising edge,
the slower one, with a clock slew of 0.15 ns, which the tree is built to, and a light load of 5.1 fF
(the flop's D pin of 2.6 fF and a short wire). The macro's output slew is then 0.07 ns, and the
flop's D setup at that slew and a clock slew of 0.15 ns is 0.310 ns. The falling edge leaves about
0.12 ns more.

.. list-table::
   :header-rows: 1
   :widths: 28 13 11 11 13 12 12

   * - macro
     - clock to output
     - 5% derate
     - D setup
     - uncertainty
     - left at 6.25 ns
     - left at 7.142 ns
   * - 256x48 (filter history)
     - 5.322
     - 0.266
     - 0.310
     - 0.210
     - 0.142
     - 1.034
   * - 256x64 (coefficients, trace banks)
     - 5.215
     - 0.261
     - 0.310
     - 0.210
     - 0.254
     - 1.146
   * - two-port 256x32 (FFT delay lines)
     - 5.319
     - 0.266
     - 0.310
     - 0.210
     - 0.145
     - 1.037
   * - 256x32 (bin reorder)
     - 5.190
     - 0.260
     - 0.310
     - 0.210
     - 0.280
     - 1.172

All figures are in ns. What is left pays for the wire from ``DOUT`` to the flop, the spread between
the macro's clock and the flop's, and OCV on both clock paths below their common point. Release
1.4's routed revision B shows how much that is. Its worst read, from a trace bank, had +0.727 ns
against the table's 1.146 ns, so about 0.42 ns went there, and at 6.25 ns the same read would miss
by 0.165 ns. One-cycle reads therefore need time from the clock tree at this grade, and a faster
grade would need two-cycle reads.

Macro clock branch
~~~~~~~~~~~~~~~~~~

The macros' clock pins take a branch of the tree that arrives 0.2 to 0.3 ns ahead of their capture
flops. The advance adds to every read path. It brings the bank read of release 1.4's revision B to
+0.04 to +0.14 ns at 6.25 ns, and it leaves 0.34 to 0.44 ns for the wire and the clock on the
slowest macros (256x48 and two-port 256x32). The branch leaves the flops' tree as low as it can,
because at 5% OCV every 0.1 ns of insertion below the common part costs about 10 ps of setup. We do
not clock the capture flops late instead, since 0.2 ns late puts them near 2.62 ns in revision B,
over the latest-arrival and spread budgets.

The advance is taken from the paths into the macros. Their setup and hold times at the slow corner,
with a clock slew of 0.15 ns and input slews of 0.03 to 0.35 ns, are the same for the four macro
types within the ranges below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - inputs
     - setup (ns)
     - hold (ns)
   * - address (``ADDR``)
     - -0.85 to -0.42
     - +0.53 to +0.96
   * - data and bit mask (``DIN``, ``BM``)
     - -0.99 to -0.48
     - +0.58 to +1.10
   * - ``WEN``, ``MEN``
     - +0.20 to +0.61
     - +0.19 to +0.49
   * - ``REN``
     - -0.18 to +0.30
     - +0.22 to +0.52

The address, data and mask setups are negative by more than the advance. A path to them may still end
at least 0.43 ns later than a path to a flop, so these paths keep their logic. ``WEN``, ``MEN``
and, at slow input slews, ``REN`` have positive setups, so with the advance they need up to 0.91 ns
before the flops' clock edge. They are driven from registers beside the macro, through at most one
gate such as the wrapper's read-enable inverter. The advance also helps the macros' inputs meet their
hold times and takes the same time from the capture flops' hold, which the macros' clock to output
of at least 1.85 ns at the fast corner covers with over 1 ns to spare.

The tree stage sets each branch on placement estimates, and routing moves a lead by up to a few
tens of ps, so the routed tree stage times the leads again on extracted wires and changes the chain of
buffers of any branch outside the window.

The flops keep their budgets of 0.30 ns spread and 2.5 ns latest arrival. The macros' arrivals are
recorded beside them, and the 0.35 ns spread with the SRAMs in the clock tree's budgets does not
apply to the 160 MHz grade. In the released revision A the macros' clock pins arrived 2.199 to 2.276 ns
after the root and the flops 2.206 to 2.390 ns (``make clock-skew``).

Trace-bank loop
~~~~~~~~~~~~~~~

In release 1.4 ``bank_update`` registers the bank's read word (``stored_word``), computes the
add-or-max in the next cycle into the write data register, which is also the forwarding source, and
writes the macro a cycle later. The path from ``stored_word`` to the write data register is the
worst of revision B. The loop already has the sum and the compare side by side, the mode select
registered, and the forwarding select last and copied for each nine bits, and its wires span the
macro's width. Release 2.0 therefore takes the time from the stitch's cadence.

Bins leave the holding register only in even cycles, so a bank sees at most one bin every two
cycles. For a bin read from its bank at edge *r*:

- The read word is registered in the stored word at *r* + 1 and held there until *r* + 3.
- The add-or-max drives the macro's data inputs, and the macro writes the point at *r* + 3.
- A result register loads the same add-or-max value at *r* + 3 and is the forwarding source.
- The next bin on that bank is read at *r* + 2 at the earliest, before the write. If it lands on the
  same point, its add-or-max takes the result register in place of its stored word, in time for its
  own write at *r* + 5.

The paths from the stored word and from the result register, through the add-or-max, to the
macro's data inputs and to the result register therefore have two cycles. The write's address and
enables stay one-cycle paths from their registers. Reads fall at *r* + 2*k* and writes at
*r* + 3 + 2*k*, so they never meet on a bank port, as before.

The stored word is the macro's output captured in every cycle, so it holds only while the macro is
not read. A readout read is therefore refused in the cycle after a stitch read. The readout never
overlaps stitching, so the ports see no change, and the proof holds for any input.

These are multicycle paths inside one clock. ``make grade-proof`` proves on release 2.0's RTL that
at every write edge the macro's data inputs and the result register take a value computed from start
registers that did not change at the edge before. ``make test-grade-proof`` shows the proof failing
on a copy with a changed enable. The bank loop's constraints, read only with ``SPEED_GRADE=160``,
name those start registers and end pins alone, with two cycles for setup and the hold check at the
launch edge, as for a one-cycle path.

Mask comparator
~~~~~~~~~~~~~~~

In release 1.4 the comparator ends the readout engine's longest path, from the region's exponent
through the shift and the 47-bit compare into the output word. A region's limit,
REG_MANT·2\ :sup:`REG_EXP`, is known before its peak is complete, so the shifted limit is registered
a cycle ahead and the last cycle holds only a 36-bit compare, with one registered bit for a limit
above every peak. The mask flag is set from the mask-result valid and that compare at the edge that
registers the compare's result into the mask word, and the status word, loaded after the last mask
word, takes the flag alone. It therefore carries a failure of the last region, as the interface
specification requires.

Ports, reset and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets stay in ns, because the neighbours' own delays do not scale with our clock. They count
from the mean clock arrival at the registers, in functional mode. Every functional port is
registered beside its pins, so what a budget leaves inside the period, less the 0.21 ns uncertainty,
pays for the wire, a buffer and the register's setup or clock to output.

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 22

   * - edge
     - budget
     - inside at 7.142 ns
     - inside at 6.25 ns
   * - west, inputs
     - 2.9 ns
     - 4.03 ns
     - 3.14 ns
   * - east, outputs
     - 3.2 ns
     - 3.73 ns
     - 2.84 ns
   * - south, inputs and output
     - 3.6 ns
     - 3.33 ns
     - 2.44 ns

A register beside its pin needs under 1 ns of that for its setup (about 0.31 ns) or its clock to
output into 20 fF (about 0.5 ns) and a buffer. Sign-off holds the registers on port paths within
2% of the period of the mean arrival, which is 0.125 ns at 6.25 ns against 0.143 ns before.
The released revision B measured 0.108 ns. The reset's maximum delay from ``rst_n`` becomes 6.0 ns,
which still holds the tree's insertion of at most 2.5 ns.

A clock gate sits above its sinks in the tree, so its clock arrives before theirs and its enable has
less than a period. In the released revision A the filter gate's clock arrived 1.385 ns before the
register that drives its enable, uncertainty included (``make clock-skew``). At 6.25 ns that leaves
about 4.2 ns for the enable after the register's clock to output (about 0.5 ns) and the gate's setup
(0.13 to 0.18 ns). Each enable comes from a register beside its gate, so that its path is a short
wire however early the gate's clock arrives.

Frame latency and readout pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification bounds two counts rather than fixing them. Each register that the grade
adds between the west pins and bin 0 adds a cycle to the frame latency, and each in the readout
engine's path adds one to a pass. The frame latency must still be the same for every frame. The
bench measures these figures on release 2.0's copy in every run.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 12 26

   * - figure
     - release 1.4
     - release 2.0
     - bound
     - bench figure
   * - frame latency (cycles)
     - 31
     - 31
     - 40
     - ``bench_frame_latency``
   * - readout pass, sustained workload (cycles)
     - 1,035
     - 1,034
     - 1,100
     - ``bench_readout_cycles``
   * - longest readout pass, with the trace, two channels and eight regions (cycles)
     - 1,039
     - 1,038
     - 1,100
     - longest pass of the ``multipass`` run
   * - frame at full input rate (cycles)
     - 512
     - 512
     - 512
     - ``bench_frame_cycles``

Outline, utilization and size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 160 MHz grade keeps release 1.4's outline of revision A, 2,509.92 x 1,254.96 um, and revision B
has the 24-row strip of releases 1.5 and 2.1, 2,509.92 x 1,164.24 um. The settings give the floorplan
A's outline as ``die_size``. The die-area goals are unchanged, and a comparison with release 1.4's
pins must report no moved pin on any edge, but B's north pins one row lower with B's north edge.
Utilization then follows from the cells. The core outside the macros is 2.219 mm² in A and 1.993 mm²
in B, which release 1.4's 1.084 mm² of cells fill to 48.85% and 54.39%. The grade's registers and the
synthesis at the shorter period add about 0.04 to 0.05 mm² (1.8 to 2.5 points), and the spare
groups 0.73 points in A and 0.83 in B, as on release 1.3's layouts. The grade therefore lies at about
51.5% in A and 57.8% in B with its spares.

This is the drop-in exception to the 49% starting utilization. The chip keeps the outline, so the
utilization check holds the grade to its own band with the spare cells counted, 49.0 to 52.5% in A
and 54.5 to 58.5% in B, with that reason in the settings. Release 2.1 measures 51.05% and 56.75%
(run 70), release 1.5 49.79% and 55.45% in its bands of 49.0 to 51.0% and 54.5 to 56.5%. Revision B is the grade's named risk. At
54% its global route already had 1,649 tracks over the adjusted capacity, and release 2.0 puts about
6% more cells into the same area. B's overflow is recorded at placement and after routing.

The estimate was about 65,000 cells at synthesis, release 1.4's 63,877 and the grade's registers.
Synthesis of release 1.4's copy at 6.25 ns alone counts 64,427 cells, and release 2.0 counts 63,829,
since the bank loop's add-or-max is now one adder and one comparator. The locked ceiling stays
66,000, as for release 1.4. Spare cells are added in the layout and are not in that count.

The static drop grows with the power, roughly in proportion to the clock, from the 0.12% measured
at 140 MHz to about 0.14%, far inside the block's 1.5% share. The grid stays as it is.

Spare cells
~~~~~~~~~~~

Release 2.0 carries release 1.3's spare groups, with the same cells, ties and 200 um coverage rule,
but they are placed with the other cells, before clock tree synthesis and routing. Clock pins are
tied low and the spare flops stay outside the chains, as before. A ``dont_touch`` flop stops the
tree builder, so the spare flops take ``dont_touch`` only after the tree is built and before its
repair. The tree's repair then buffers the ports, and a port buffer at the die's edge can lie beyond
every group, so such cells get groups of their own in the routed layout before the final stage, as
release 1.3's groups were added. Placing the groups with the other cells was meant to keep every spare
pin reachable by the router, but signal wires on Metal2 still cross some of them; the run records
count the pins that a via on the pin reaches.

Building release 2.0
~~~~~~~~~~~~~~~~~~~~

Release 2.0 is built as a copy, as releases 1.2 to 1.4 are. Make applies release 1.2's and 1.4's
patches to the frozen RTL, model, bench and cases, then the grade's patch series (``grade/*.patch``,
in the order that ``grade/source.mk`` lists) into ``build/grade/src``, and release 2.1 adds the
corrections of the next section in ``build/release_160/src``. The copy's design description names
those sources and the 6.25 ns clock. The reference model is release 1.4's with those corrections, and
the testbench runs on the copy unchanged, with its cases and bench patches. The grade's RTL can be
read as a whole in the copy once make has built it.

``make GRADE=160 release-src`` builds the copies, and ``make GRADE=160 REV=a detail_place`` (and
``REV=b``) takes release 2.1 through synthesis to detailed placement in ``build/release_160/flow``,
with the grade's settings for each revision. The constraints stay one file a mode. With
``SPEED_GRADE=160`` they set ``clk`` to 6.25 ns and the reset bound to 6.0 ns, and add the bank
loop's two-cycle paths.

Releases 1.5 and 2.1
--------------------

Releases 1.5 (140 MHz) and 2.1 (160 MHz) carry two corrections of releases 1.4 and 2.0. The
parameter sets are written 128 cycles after their marker, as the section on segments and sweeps
gives, so a segment of two or three full frames leaves the segment before it intact. Revision B's
strip is the fewest whole rows that make at least 7% of revision A's height, 24 rows, so B's outline
is 2,509.92 x 1,164.24 um and its north edge and north pins lie one row (3.78 um) lower than in
releases 1.4 and 2.0. Every other pin and revision A's outline stay as in release 1.4.

Each release is a copy of its predecessor's sources with the correction's patches (``fix/*.patch``),
which make writes to ``build/release_140/src`` and ``build/release_160/src``. The copy of the hold
adds 55 registers (46 for the copy, one for its set and eight for the count), and the paths into and
out of it leave over 1.6 ns at 6.25 ns in synthesis.

Both releases are laid out afresh from their netlists with one flow, the one that release 2.0 first
used. The spare groups are placed with the cells before the clock tree, and the groups that the
tree's repair leaves short are added in the routed layout. At 160 MHz each SRAM's clock leads its
capture flops by 0.2 to 0.3 ns (``flow/settings_160.tcl``). At 140 MHz the SRAM reads have over 1 ns
to spare, so the SRAMs stay sinks of the balanced tree, within the 0.35 ns spread with the flops that
releases 1.0 to 1.4 kept. The outlines are release 1.4's, so utilization follows from the cells.
Release 1.5's bands, with the spare cells counted, are 49.0 to 51.0% in A and 54.5 to 56.5% in B,
around release 1.4's 49.9% and 55.3% in the new outline. Release 2.1 keeps release 2.0's bands.

The ECO, spare and metal-only stages of releases 1.2 to 1.4 build on release 1.1's routed databases
and are no longer part of the build. Their scripts, patches and make rules stay in ``eco/`` and run
at commit 5157429, with release 2.0's flow as it was then.
