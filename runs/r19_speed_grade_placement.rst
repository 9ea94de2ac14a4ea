Release 2.0: the 160 MHz speed grade through placement (runs 43 to 48)
======================================================================

Release 2.0 runs ``clk`` at 6.25 ns on release 1.4's outlines and pins. These runs take its RTL
through synthesis, placement and the spare groups in both revisions. Every slack here is the flow's
own at the slow corner, with ideal clocks and placement parasitics, scan flops, clock gates, 5% OCV
and 0.21 ns uncertainty in. The bar for this step is a worst slack of at least -0.31 ns (about 5% of
the period) in both revisions, and both revisions meet it with all slack positive.

Release 1.4's RTL at 6.25 ns (run 43)
-------------------------------------

The grade's build (``make GRADE=160``, commit 412ced0) placed release 1.4's copy unchanged. Synthesis
counted 64,427 cells. The worst path in both revisions was an SRAM read, and placement repair had put
a buffer on one read net::

   u_pfb.u_hist_q.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)       0.000
   u_pfb.u_hist_q.u_macro/A_DOUT[9]                                      5.542
   rebuffer7647/X (sg13g2_buf_1)                                         5.667
   u_pfb.history_q_fetched[9]$_DFF_PP0_/D                                5.667
   slack (MET)                                                           0.040

Each read net now stays as synthesis left it, one net from the macro pin to its capture flop, held
from repair (``hold_macro_outputs``, 464 nets in each revision). The same RTL then placed at +0.156 ns
in A and +0.159 ns in B, still on the 256x48 and two-port reads, which the plan gives 0.14 ns at this
period before wire. The bank update paths placed with room at ideal clocks, but release 1.4's routed
sign-off had them at +0.209 ns (B) at 7.142 ns, so about -0.68 ns at 6.25 ns.

.. list-table:: Release 1.4's RTL placed at 6.25 ns, worst path into each class (ns)
   :header-rows: 1
   :widths: 40 15 15

   * - class
     - A
     - B
   * - bank update (stored word, value or write data to write data)
     - +0.355
     - +0.468
   * - SRAM read into a trace bank's stored word
     - +0.258
     - +0.266
   * - mask selection to the output word
     - +0.97
     - +0.96
   * - SRAM enable pins (MEN, WEN, REN)
     - +1.32
     - +1.45
   * - whole design (SRAM reads)
     - +0.156
     - +0.159

Trace-bank loop (run 44)
------------------------

``grade/bank_loop.patch`` puts the loop on the stitch's even-cycle cadence. With *r* the edge at which
a bin's bank is read, the read word loads ``stored_word`` at *r* + 1, and the value, peak and
forwarding select load there too. All of them hold until the macro write at *r* + 3, whose data the
add-or-max drives with no register between. The result register loads the same value at *r* + 3 and
is the forwarding source of the next bin on that point, read at *r* + 2 and written at *r* + 5. A
readout read is refused in the cycle after a stitch read, so that a bin's read data stays on the
macro's outputs until its write; the interface specification never lets the readout and stitching
overlap, so nothing changes at the ports. The forwarding select now sits before one adder and one
comparator. ``sdc/bank_loop.sdc`` names the start registers and the macros' data pins and the result
registers, two cycles for setup.

``make grade-proof`` proves on the stitch with free inputs, in abc pdr, that the operands and result
are held through each write's cycle, load only where the stitch's phase falls, and that the result
loads only at the write edge (24 s), and covers a plain and a forwarded write (3 s).
``make test-grade-proof`` changes the result register's enable to one edge early, and the proof
fails::

   Assert failed in bank_loop_check: u_check0.operands_held_to_write
   Assert failed in bank_loop_check: u_check0.result_loads_at_write
   bank loop proof: FAIL, sby ended with 2

The bench passed all twelve runs, among them ``spacing3``, ``spacing4_gap``, ``random_mix`` and
``workload`` with several bins a point at two and three cycles. A copy with forwarding forced off
failed seven of them.

.. list-table:: Bank paths placed at 6.25 ns (ns)
   :header-rows: 1
   :widths: 46 12 12 12 12

   * - path
     - A before
     - A after
     - B before
     - B after
   * - worst bank update path
     - +0.355
     - +1.898
     - +0.468
     - +2.059
   * - ``stored_word`` to write data or macro data
     - +0.495
     - +3.221
     - +0.503
     - +3.062
   * - one-cycle paths to the macro's pins
     - +2.288
     - +2.734
     - +2.234
     - +2.576

Readout and configuration (run 45)
----------------------------------

``grade/readout.patch`` registers each region's shifted limit a cycle ahead, so only a 36-bit compare
stands before the output word, and sets the status word's mask flag from the mask-result valid and
that compare, at the edge that loads the mask word. The trace word leaves from its own copy of the
floor-corrected difference, the channel words use each lane's registered active flag, each peak
updates from a candidate register compared a cycle ahead, configuration writes are decoded from a
registered word, and each lane's multiplier is registered at its partial products. Read-back (4
cycles) and ``swp_overrun`` (2 cycles) have fixed counts, so the decoder and the result multiplexer
took no register. The readout pass became 1,034 cycles (1,035 before), since trace words start a cycle
later; frame latency stayed 31.

.. list-table:: Readout paths placed at 6.25 ns, A / B (ns)
   :header-rows: 1
   :widths: 46 27 27

   * - path
     - before
     - after
   * - mask selection to the output word
     - +0.97 / +0.96
     - compare +0.52 / +0.64, shift +1.11 / +1.27
   * - configured channels to the output word
     - +1.31 / +1.44
     - path gone; lane flag +2.07 / +1.77
   * - noise floor to the output word
     - +0.41 / +0.88
     - path gone; copies +0.63 / +0.76
   * - peak value to peak
     - +0.90 / +0.82
     - loop +1.86 / +1.84, compare +0.40 / +0.32
   * - decoder word to ``region_field``
     - +0.88 / +0.54
     - +1.17 / +1.16

The compare and the lanes gained nothing at placement. Synthesis builds each stage out to the period
by its own estimate, so a stage that lost logic came back near the period, and placement repair then
decides the slack (run 48).

Memory and clock-gate enables (run 46)
--------------------------------------

``grade/datapath.patch`` drives every enable pin of the filter, FFT and reorder macros from a register
loaded a cycle ahead, with the read enable no longer behind the wrapper's inverter, and puts each
clock gate's enable register in the gate's wrapper. A log of every macro access in all twelve bench
runs matched release 1.4's cycle for cycle, but for noise-floor writes, which reach the banks one cycle
later through registers of their own. ``swp_overrun``'s decode starts from one-hot state flags. The
enable pins went from +1.32 ns to +4.49 ns (A) and from +1.45 to +4.49 ns (B). A stage inside each
twiddle multiplier and the tap sum was tried and withdrawn: it took the frame latency to 35 and the
cells to 66,365, over the ceiling, and its paths placed no better (+0.20 to +0.45 ns). The banks'
read enable still passes the wrapper's inverter, since their wrapper keeps release 1.4's behaviour.

Release 2.0 as a whole (run 47)
-------------------------------

Commit 945588b with the spare stage (commit d09850d): the three patches on release 1.4's copy,
``make GRADE=160 REV=a spare_place`` and ``REV=b``, eight threads.

- Synthesis: 63,829 cells and 9,514 registers against the ceiling of 66,000 (G5).
- The bench on both 160 MHz configurations: 16 of 16 items, frame cycles 512, readout pass 1,034,
  frame latency 31.
- Spare groups before the clock tree (G4): 54 groups and 1,188 cells in A (108 flops), 53 groups and
  1,166 cells in B (106 flops), every standard cell within 196.0 um of a whole group, no other cell
  moved, a free site on each side of every spare, and the tie nets below Metal5 (0 of 324 and 0 of 318
  on Metal5 in the route estimate).
- Utilization before repair with the spares (G3): 50.63% in A and 56.09% in B, within the grade's
  bands of 49.0 to 52.5% and 54.5 to 58.5%.
- Global-route overflow at placement (G3, ``make GRADE=160 route_estimate``): 1,242 tracks over the
  adjusted capacity on 946 gcell edges in A, 1,869 on 1,540 in B, with Metal1 and Metal2 the worst
  (B: Metal1 976, Metal2 672, Metal4 175) and no gcell edge without a track left. Release 1.4's B had
  1,649 after its tree.
- Pins: ``make GRADE=160 release-pins`` finds all 111 signal pins of each revision at release 1.4's
  places and layers, against the pin tables written from release 1.4's LEFs (sha256 2e1d421e2e4d and
  a72bb274c76e).
- ``signoff run --early`` on A's placed layout: lock, sdc, constrained and exceptions pass.

.. list-table:: Release 2.0 placed at 6.25 ns with its spares, worst path into each class (ns)
   :header-rows: 1
   :widths: 46 14 14

   * - class
     - A
     - B
   * - whole design
     - +0.157
     - +0.160
   * - bank update (two-cycle paths)
     - +1.637
     - +1.936
   * - readout output word
     - +0.548
     - +0.525
   * - readout, other
     - +0.291
     - +0.378
   * - integration lanes
     - +0.273
     - +0.482
   * - stitch (gain multipliers)
     - +0.231
     - +0.288
   * - power detector
     - +0.198
     - +0.478
   * - configuration registers
     - +0.872
     - +0.940

.. list-table:: SRAM read paths placed at 6.25 ns, ideal clocks (G2, ns)
   :header-rows: 1
   :widths: 46 14 14

   * - macro
     - A
     - B
   * - ``u_pfb.u_hist_i`` (256x48)
     - +0.158
     - +0.160
   * - ``u_pfb.u_hist_q`` (256x48)
     - +0.157
     - +0.163
   * - ``u_pfb.u_coef`` (256x64)
     - +0.267
     - +0.275
   * - ``u_fft.u_delay0`` (two-port 256x32)
     - +0.170
     - +0.167
   * - ``u_fft.u_delay1`` (two-port 256x32)
     - +0.158
     - +0.165
   * - ``u_reorder.u_mem`` (256x32)
     - +0.294
     - +0.301
   * - ``u_stitch.u_bank0`` to ``u_bank3`` (256x64)
     - +0.264 to +0.270
     - +0.269 to +0.274

The clock tree gives each macro a branch of its own, 0.2 to 0.3 ns ahead of the mean of its capture
flops (``flow/macro_clock.tcl``), which these ideal-clock figures do not yet hold.

Synthesis aimed below the period (run 48, not taken)
----------------------------------------------------

A scratch build aimed synthesis at 92% of the period on the same RTL. It counted 65,150 cells, 1,321
more, and placed A at +0.156 ns with no class better by more than the run-to-run spread (the readout
output word at +0.446 ns, the lanes at +0.294 ns). Placement repair already takes every path to the
same slack, so the grade keeps synthesis at the period and leaves the room under the ceiling.

What was not run
----------------

- No clock tree, routing or sign-off of release 2.0 belongs to these runs. The placed slacks have
  ideal clocks and placement parasitics; release 1.x lost 0.5 to 1.7 ns between placement and routed
  sign-off on the paths that the plan names.
- ``--early`` ran on revision A's placed layout here, and on both in CI.
- Mutants and coverage were not run on release 2.0's RTL.
