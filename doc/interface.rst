Bulldog-ACP interface
=====================

Bulldog-ACP takes complex samples from the down-converter on the west edge, filters them with a
256-branch polyphase filter bank, transforms them 256 bins at a time, stitches the bin powers of many
tuned segments into a 1,024-point trace, and after each sweep reads the trace out with noise-floor
correction, channel powers and emission-mask results on the east edge. This document gives what is
seen at the ports and in the configuration registers, to the bit and to the cycle where the design
fixes it. A count of cycles to an output ends at the edge at which the receiver first samples that
output. Internal structure is in the design plan.

Every input is sampled on the rising edge of ``clk`` and every output changes just after it. A word
"at edge *t*" is one whose pins are sampled at rising edge *t*.

Releases 2.0 and 2.1 run ``clk`` at 160 MHz, where releases up to 1.5 run it at 140 MHz. Every count
of cycles in this document holds for both grades unchanged. The 160 MHz grade's frame latency *L* and
the length of a readout pass may differ from the 140 MHz grade's, within their bounds of 40 and 1,100
cycles.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 10 16 5 6 63

   * - edge
     - port
     - dir
     - width
     - function
   * - west
     - ``ddc_valid``
     - in
     - 1
     - a west word is present
   * - west
     - ``ddc_type``
     - in
     - 2
     - word type (table below)
   * - west
     - ``ddc_data``
     - in
     - 32
     - word data
   * - east
     - ``res_valid``
     - out
     - 1
     - a result word is present, at most one a cycle
   * - east
     - ``res_type``
     - out
     - 3
     - result type (table below), zero while ``res_valid`` is low
   * - east
     - ``res_data``
     - out
     - 48
     - result word, zero while ``res_valid`` is low
   * - south
     - ``swp_trigger``
     - in
     - 1
     - a rising edge starts a sweep
   * - south
     - ``swp_gate``
     - in
     - 1
     - samples are taken only while high
   * - south
     - ``swp_overrun``
     - out
     - 1
     - sticky error flag
   * - north
     - ``clk``
     - in
     - 1
     - core clock, 140 MHz, or 160 MHz in releases 2.0 and 2.1
   * - north
     - ``scan_clk``
     - in
     - 1
     - scan shift clock, 25 MHz, used only when ``scan_mode`` is high
   * - north
     - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous assertion
   * - north
     - ``scan_mode``
     - in
     - 1
     - static test mode select, low in functional use
   * - north
     - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional use
   * - north
     - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - north
     - ``scan_out``
     - out
     - 8
     - scan chain outputs, low while ``scan_mode`` is low

West words
----------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - ``ddc_type``
     - word
     - ``ddc_data``
   * - 0
     - sample
     - I in [31:16], Q in [15:0], two's complement
   * - 1
     - configuration
     - space in [31:28], address in [27:16], value in [15:0]
   * - 2
     - segment marker
     - segment index in [3:0], other bits ignored
   * - 3
     - sweep marker
     - ignored; ends the sweep in progress

West words arrive at most every second cycle, so samples arrive at up to 70 MS/s at 140 MHz and
80 MS/s at 160 MHz. A word whose edge follows the previous word's edge by one cycle is dropped and
sets ``swp_overrun``. The spacing is counted from the previous word that was presented, whether or
not that one was accepted, and this rule is applied before every other rule below (a sweep marker
dropped for spacing ends no discard).

Sweeps and segments
-------------------

The block is in one of five states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - meaning
   * - init
     - after reset; every memory is being initialized and no input is accepted
   * - idle
     - waiting for a trigger; configuration is accepted
   * - sweep
     - segments and samples are accepted
   * - drain
     - after the sweep marker; the last frames are pushed through and stitched
   * - readout
     - the trace is read out in one or more passes

A rising edge of ``swp_trigger`` in idle starts a sweep. In a sweep, a segment marker selects the
segment table entry that the following samples belong to. Samples are taken when ``swp_gate`` is high
at the sample's edge, and only after the sweep's first segment marker. Other samples are dropped
without an error. The sweep marker ends the sweep. The block then drains, reads out, and returns to
idle. A west word or trigger sampled at the edge after which the status word appears on the east
pins is taken in idle.

A rising edge of ``swp_trigger`` is an edge at which it is high after being low at the edge before.
It acts before a west word at the same edge, so in idle that word already belongs to the new sweep.
Segment and sweep markers in idle, drain or readout are ignored without an error. A sweep with no
segment marker takes no sample but still drains and reads out.

A rising edge of ``swp_trigger`` outside idle is refused and sets ``swp_overrun``. If the block is in
drain or readout at that time, it also discards every west word, configuration included, until and
including the next sweep marker, and a further trigger during the discard is refused in the same way,
in any state. The discard ends at that sweep marker even if the block is still draining or reading
out, and that sweep marker is not counted as a sweep.

Frames
~~~~~~

Every taken sample is a token. The filter also takes pad tokens and flush tokens, which the block
makes itself in drain, one every two cycles. A token counts as a complex sample of value zero when it
is not a sample. Tokens are counted modulo 256 from reset without restarting at markers, and each run
of 256 tokens from count 0 to 255 is a frame. The count is the token's branch.

- A segment marker that arrives while a frame is open (branch count not 0) leaves that frame mixed.
  The mixed frame, if any, and the next three frames after the marker are warm-up frames.
- A frame's segment index is the one in force when its last token is taken.
- The sweep marker closes an open frame with pad tokens. That padded frame is a warm-up frame. The
  block then makes exactly 512 flush tokens, so that every counter is again at 0 when the next sweep
  starts. The two frames of flush tokens are flush frames. The first pad or flush token is taken
  1 cycle after the sweep marker's edge and the others follow every two cycles. The readout starts
  66 cycles after the last flush token.
- A segment with fewer than four full frames, counting only frames whose first token is taken
  after its marker, sets ``swp_overrun`` at the next marker or at the sweep marker. Such a segment
  has no stitched frame. If it also holds fewer than two full frames, the bins of the last stitched
  frames of the segment before it may take any of their parameters from the segment after it.

Warm-up frames leave on the east port with the warm-up flag and are never stitched. Flush frames
never leave and are never stitched. Every other frame is stitched.

The segment marker also copies the selected table entry into one of two parameter sets, alternating
between them, and each frame carries its set to the stitch. A later write to the table therefore
changes no frame that was taken before the next marker that selects the entry. The rule for a
segment of two or three full frames holds from releases 1.5 and 2.1. In earlier releases the marker
after such a segment can change up to the last 15 bins of the previous segment's last stitched frame.

Processing
----------

All arithmetic is in two's complement unless it says unsigned. ``>>`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat16`` clips to -32768 and 32767. ``satu(x, n)`` clips an
unsigned value to 2\ :sup:`n` - 1.

Filter
~~~~~~

For branch *b* of frame *F*, with x(*F*, *b*) the token of that branch in that frame and h\ :sub:`k`\ [*b*]
the coefficient of tap *k*, the filter gives, for I and Q separately,

   y(*F*, *b*) = sat16((h\ :sub:`0`\ [*b*]·x(*F*, *b*) + h\ :sub:`1`\ [*b*]·x(*F*-1, *b*) + h\ :sub:`2`\ [*b*]·x(*F*-2, *b*) + h\ :sub:`3`\ [*b*]·x(*F*-3, *b*) + 2\ :sup:`14`) >> 15)

Coefficients are signed Q1.15. Pad and flush tokens enter the history as zeros. After reset the
history is zero, h\ :sub:`0` is 32767 and the other taps are zero for every branch.

FFT
~~~

The transform is a radix-2² decimation-in-frequency FFT with scaling in every butterfly. Its input
is the filter output of one frame, a[*n*] = y(*F*, *n*) for *n* = 0 to 255. It runs in four groups,
*g* = 0 to 3, on blocks of *M* = 256 / 4\ :sup:`g` consecutive elements (the whole frame for *g* = 0,
then each quarter of the previous block). With *Q* = *M* / 4, on each block:

1. First butterfly, for *n* from 0 to 2\ *Q* - 1:
   u[*n*] = bf_sum(a[*n*], a[*n* + 2\ *Q*]) and u[*n* + 2\ *Q*] = bf_diff(a[*n*], a[*n* + 2\ *Q*]).
2. Rotation by -j of u[*n*] for *n* from 3\ *Q* to 4\ *Q* - 1: (re, im) becomes (im, sat16(-re)).
3. Second butterfly, for each half *h* in {0, 2\ *Q*} and *n* from 0 to *Q* - 1:
   v[*h* + *n*] = bf_sum(u[*h* + *n*], u[*h* + *n* + *Q*]) and
   v[*h* + *n* + *Q*] = bf_diff(u[*h* + *n*], u[*h* + *n* + *Q*]).
4. Twiddle, for *g* < 3 only: v[*n*] is multiplied by W[*t*] with *t* = (*n* mod *Q*) · *c* · 4\ :sup:`g`,
   where *c* is 0, 2, 1 and 3 for the quarter *n* div *Q* equal to 0, 1, 2 and 3.

bf_sum(*a*, *b*) = sat16((*a* + *b* + 1) >> 1) and bf_diff(*a*, *b*) = sat16((*a* - *b* + 1) >> 1),
on the real and imaginary parts separately. The twiddle table holds, for *t* from 0 to 255,
Wr[*t*] = floor(16384·cos(2π\ *t*/256) + 0.5) and Wi[*t*] = floor(-16384·sin(2π\ *t*/256) + 0.5). The
product of (*xr*, *xi*) by W[*t*] is

   re = sat16((*xr*·Wr[*t*] - *xi*·Wi[*t*] + 2\ :sup:`13`) >> 14),
   im = sat16((*xr*·Wi[*t*] + *xi*·Wr[*t*] + 2\ :sup:`13`) >> 14).

The elements of the frame after group 3, in position order *p* = 0 to 255, are the bins in
bit-reversed order: position *p* holds bin *k* = bitrev8(*p*).

Power
~~~~~

Each bin's power is P = re² + im², unsigned 32 bits.

Stitch
~~~~~~

Every stitched frame is added into the trace with its parameter set: GAIN (unsigned Q4.12), START,
FIRST, LAST, SHIFT, PEAK and TAPER_EN (segment table, below). For each bin *k* with
FIRST ≤ *k* ≤ LAST and point *p* = START + ((*k* - FIRST) >> SHIFT) ≤ 1023:

- s1 = satu((P·GAIN) >> 12, 36)
- *d* = min(*k* - FIRST, LAST - *k*), and *w* = TAPER[*d*] if TAPER_EN is set and *d* < 16, else 32768
- s = satu((s1·*w*) >> 15, 36)
- acc[*p*] becomes max(acc[*p*], s) if PEAK is set, else satu(acc[*p*] + s, 36)

Bins outside FIRST to LAST, or whose point would lie beyond 1023, are not stitched. Since all values
are unsigned, the result does not depend on the order of the bins.

Readout
~~~~~~~

After the drain, the trace is read in *N* passes, where *N* = max(1, ceil(CHANNELS / LANES)) and
LANES is the number of integration lanes (2 in this design). For every point the corrected value is
v[*p*] = max(acc[*p*] - NF[*p*]·4096, 0), with NF the noise floor of the point.

- Channel *c* (0 ≤ *c* < CHANNELS) is integrated in pass *c* div LANES. Its width is *W* = 32 << CH_SHIFT
  points from CH_START. Its power is satu(Σ (v[*p*]·RRC[*i*]) >> 15, 44) over the points
  CH_START ≤ *p* < CH_START + *W* and *p* ≤ 1023, with *i* = (*p* - CH_START) >> CH_SHIFT, each product
  shifted before the sum.
- Region *r* of the mask, when enabled, has the peak max v[*p*] over REG_START ≤ *p* ≤ REG_END (0 if
  REG_START > REG_END), and fails when that peak is greater than or equal to its limit
  REG_MANT·2\ :sup:`REG_EXP`. An enabled region with REG_MANT at 0 therefore always fails.
- The last pass writes every accumulator back to 0 and keeps the noise floor.

The mask rule holds from release 1.2, because the product's test specification counts a peak that
reaches its limit as a failure. In releases 1.0 and 1.1 a region fails only when its peak is greater
than its limit, so a peak equal to the limit passes.

The mask flag in bit 21 of the status word holds from release 1.4. In releases up to 1.3 that bit
reads 0.

East words
----------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - ``res_type``
     - word
     - ``res_data``
   * - 0
     - bin power
     - [31:0] P, [39:32] bin index *k*, [43:40] segment index, [44] warm-up, [47:45] frame number
   * - 1
     - trace point
     - [35:0] v[*p*], [45:36] point *p*, [47:46] zero
   * - 2
     - channel power
     - [43:0] power, [47:44] channel *c*
   * - 3
     - mask result
     - [35:0] peak, [38:36] region *r*, [39] fail, [47:40] zero
   * - 4
     - read-back
     - [15:0] value, [27:16] address, [31:28] space, [47:32] zero
   * - 5
     - status
     - [15:0] sweep count, [16] ``swp_overrun`` as the pin stood 2 cycles earlier, [20:17] passes
       *N*, [21] mask failed, [47:22] zero

The frame number counts frames from reset, flush frames included, modulo 8.

Bin powers
~~~~~~~~~~

Each frame other than a flush frame gives 256 bin-power words in position order, bin bitrev8(*p*) at
position *p*, when OUTPUTS bit 0 is set. The word at position *p* leaves the east pins a fixed number
of cycles *L* after the token 255 + *p* counted from the frame's first token, so the first word (bin 0)
leaves *L* cycles after the frame's last token. *L* is the same for every frame and at any input
spacing or gate gap, at most 40 (the value of each release is in the plan). At full rate a frame
takes 512 cycles.

Readout words
~~~~~~~~~~~~~

Each pass gives, in this order, at most one word a cycle: the trace points 0 to 1023 (pass 0 only,
when OUTPUTS bit 1 is set), the channel powers of the pass's channels in channel order, and in pass 0
the mask result of every enabled region in region order. After the last pass one status word follows.
Its bit 21 is 1 when a mask result of this readout has its fail bit set, and 0 otherwise, so it reads
0 when no region is enabled. It is cleared when the readout begins, and a status word that follows
the last mask result in the next cycle includes that result.
A pass, from its first to its last word, takes at most 1,100 cycles. The sweep count counts sweep
markers that ended a sweep, from reset, modulo 65,536.

Read-back words
~~~~~~~~~~~~~~~

A read-back request (space 8) gives one read-back word with the register's value at the time of the
request. The word leaves the east pins 5 cycles after the request's edge, or 6 if a bin-power word
leaves in that cycle. Registers read back only their field bits, the other bits as 0. CHANNELS reads
back as written, and the limit of 12 applies only where it is used. Bit 3 of a STATUS read-back
includes every event up to and including the request's edge, so it can be set while ``swp_overrun``
sampled at that edge is still low.

Configuration
-------------

A configuration word writes *value* to *address* in *space*. Each register takes effect for the
words after it in the west stream, with the exceptions in the table of conflicts. Registers below
hold their reset value after every reset. Spaces not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 18 40

   * - space
     - address
     - reset
     - accepted in
     - field
   * - 0
     - 0x000 CHANNELS
     - 0
     - idle
     - [3:0] number of channels, 0 to 12 (larger values count as 12)
   * - 0
     - 0x001 REGIONS
     - 0
     - idle
     - [7:0] enable of mask regions 0 to 7
   * - 0
     - 0x002 OUTPUTS
     - 3
     - idle
     - [0] bin-power words on, [1] trace-point words on
   * - 0
     - 0x003 CLEAR
     - 0
     - every state
     - any write clears ``swp_overrun``; reads 0
   * - 0
     - 0x004 STATUS
     - 0
     - read only
     - [2:0] state (0 init, 1 idle, 2 sweep, 3 drain, 4 readout), [3] ``swp_overrun``, [15:8] sweep count [7:0]
   * - 1
     - 16·*s* + 0, GAIN of segment *s*
     - 0x1000
     - every state
     - [15:0] gain, unsigned Q4.12
   * - 1
     - 16·*s* + 1, START
     - 0
     - every state
     - [9:0] first trace point
   * - 1
     - 16·*s* + 2, BINS
     - 0xFF00
     - every state
     - [7:0] FIRST bin, [15:8] LAST bin
   * - 1
     - 16·*s* + 3, FLAGS
     - 0
     - every state
     - [1:0] SHIFT, [2] PEAK (peak hold, else sum), [3] TAPER_EN
   * - 2
     - *d*, 0 to 15, TAPER
     - 0x8000
     - idle
     - [15:0] taper weight, unsigned Q1.15
   * - 3
     - 16·*c* + 0, CH_START of channel *c*, 0 to 11
     - 0
     - idle
     - [9:0] first point
   * - 3
     - 16·*c* + 1, CH_SHIFT
     - 0
     - idle
     - [1:0] width 32 << CH_SHIFT points
   * - 4
     - *i*, 0 to 31, RRC
     - 0x8000
     - idle
     - [15:0] channel weight, unsigned Q1.15
   * - 5
     - 16·*r* + 0, REG_START of region *r*, 0 to 7
     - 0
     - idle
     - [9:0] first point
   * - 5
     - 16·*r* + 1, REG_END
     - 0
     - idle
     - [9:0] last point
   * - 5
     - 16·*r* + 2, REG_MANT
     - 0
     - idle
     - [15:0] limit mantissa
   * - 5
     - 16·*r* + 3, REG_EXP
     - 0
     - idle
     - [4:0] limit exponent
   * - 6
     - 256·*k* + *b*, coefficient of tap *k*, branch *b*
     - see Filter
     - every state
     - [15:0] signed Q1.15
   * - 7
     - *p*, 0 to 1023, NF
     - 0
     - idle
     - [15:0] noise floor of point *p*, in units of 4,096
   * - 8
     - any, read-back request
     - none
     - idle, sweep
     - [15:12] space, [11:0] address of the register to read

Segment entries are 16 (*s* from 0 to 15). Acceptance goes by space. Spaces 2 to 5 and 7, and every
address of space 0 except CLEAR, are accepted in idle only, and a write to them in another state is
dropped and sets ``swp_overrun``, whether or not its address names a register. Spaces 1 and 6 are
accepted in every state. Space 8 is accepted in idle and sweep only, and is otherwise dropped with
``swp_overrun``. Spaces 9 to 15 are ignored in every state. An accepted write to an address that
names no register is ignored (space 6 from 1,024 up, space 7 from 1,024 up). Read-back of such an
address, and of spaces 6 to 15, gives the value 0.

``swp_overrun`` rises 3 cycles after the edge of the word or trigger that sets it, and falls the same
number of cycles after the edge of a CLEAR write. An event that sets it at the same edge as a CLEAR
write wins, and the flag stays set.

Order and conflicts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two bins of one frame on one point, two or more cycles apart
     - both are added (or compared); the later update includes the earlier one
   * - a readout read and a write-back on one bank
     - cannot meet; a point is written back two cycles after its read, on a bank that is not read in
       that cycle
   * - trigger in sweep
     - refused, ``swp_overrun`` set, the sweep goes on
   * - trigger in drain or readout
     - refused, ``swp_overrun`` set, west words discarded until the next sweep marker
   * - segment table write in a sweep
     - applies from the next marker that selects the entry
   * - coefficient write in a segment
     - applies to every sample after the write; earlier samples in the history keep their values
   * - coefficient write in drain
     - applies to the pad and flush tokens taken after the write's edge, so the padded frame's bin
       powers depend on the cycle of the write; the next sweep is not affected
   * - trigger and west word at one edge
     - the trigger acts first
   * - noise floor, taper, channel, RRC, mask or control write outside idle
     - dropped, ``swp_overrun`` set
   * - read-back request in drain or readout
     - dropped, ``swp_overrun`` set
   * - read-back word and bin-power word in one cycle
     - the bin-power word leaves first, the read-back word one cycle later
   * - two west words one cycle apart
     - the second is dropped, ``swp_overrun`` set
   * - segment marker while a frame is open
     - the frame counter runs on; the mixed frame and three more are warm-up frames
   * - segment shorter than four frames
     - ``swp_overrun`` set; its frames are all warm-up frames
   * - sweep marker while a frame is open
     - the frame is padded with zero tokens and is a warm-up frame
   * - samples before the first segment marker of a sweep, outside a sweep, or with ``swp_gate`` low
     - dropped, no error
   * - reset in mid-traffic
     - everything in flight is lost; see Reset

Reset
-----

``rst_n`` low clears every register at once, whatever the clock does, and holds ``res_valid``,
``res_data`` and ``swp_overrun`` at 0. It must stay low for at least 4 cycles of ``clk``. Let edge
*R* be the first rising edge of ``clk`` at which ``rst_n`` is sampled high. The block is then in init
for a fixed time in which it writes every memory: filter history and trace accumulators to 0, noise
floors to 0, coefficients to their reset values, FFT delay lines and the bin reorder memory to 0.
West words and triggers at edges before *R* + 264 are ignored entirely. They count for no spacing
rule and set no error. A word at edge *R* + 264 or later is accepted, and the block is in idle. A
trigger at edge *R* + 264 needs ``swp_trigger`` low at *R* + 263. Configuration registers return to their reset values,
the sweep count and frame number to 0, and the token count to 0.

In scan shift mode (``scan_mode`` high) ``rst_n`` drives the registers' resets directly, without the
synchronizer. Scan mode is a test mode only.
