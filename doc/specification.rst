CORVUS-SKE specification
========================

CORVUS-SKE measures the Q-to-I sampling skew of one polarization of an 800G
coherent DSP while the live skew corrector keeps running. A capture buffer
replays a stored window of samples to the engine at two samples per lane per
cycle. Each hypothesis delays Q by its own fraction of a sample, recombines it
with I and measures the symbol-rate clock tone. The hypothesis with the
strongest tone is the best alignment. The engine runs a coarse pass, then a
fine pass around the coarse winner, interpolates the final estimate from three
fine scores and sends a 16-bit skew word to the corrector.

The block is built in ASAP7 at 1.475 GHz (678 ps) as eight identical
hardened tiles (``ske_tile``, instances ``u_tile_0`` to ``u_tile_7``) and a
top (``corvus_ske``). The same layouts are also signed off at 1.6 GHz
(625 ps) as a faster grade. Every storage element is a flip-flop. Ports, registers and
protocols are given in the interface description.

Sizes and number formats
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
   * - ``HYPS_PER_TILE`` (H)
     - 5 (accepted 2 to 5)
   * - hypotheses per pass (N)
     - 8 H, so 40
   * - samples
     - signed 8-bit integers, two per lane per beat, bits 7:0 the earlier
   * - delay and skew word
     - signed 16-bit, 2 integer and 14 fractional bits (Q2.14), in samples
   * - interpolator taps
     - signed 8-bit, 7 fractional bits (Q1.7)
   * - filtered Q and scaled I
     - signed 10-bit, 1 fractional bit, saturating
   * - accumulators A and B
     - signed 40-bit
   * - score
     - unsigned 32-bit
   * - gain correction
     - unsigned 16-bit, 15 fractional bits (Q1.15)

Hypothesis datapath
-------------------

A window is the sequence of accepted beats from the one marked first to the
one marked last. Its samples are numbered n = 0, 1, ..., L-1 in arrival order,
bits 7:0 of a beat before bits 15:8, so L is twice the number of beats.
Samples before the first one of the window are taken as zero, so nothing of a
previous window leaks into the next. Gaps in ``smp_valid`` do not count.

Delay realization
^^^^^^^^^^^^^^^^^

A hypothesis with delay d (Q2.14 integer code D) is realized on a grid of
1/256 sample:

* phase code ``P = sat(floor((D + 32) / 64))``, saturated to -512..511
* integer part ``k = floor(P / 256)``, one of -2, -1, 0, 1
* phase ``phi = P mod 256`` (the low 8 bits of P)
* taps ``c0..c3 = TAPS[phi]`` and gain correction ``G = CORR[phi]`` from the
  coefficient table
* integer I delay ``m = 1 - k``, one of 0 to 3

The filter delays Q by 1 + phi/256 samples at a quarter of the sample rate and
I is delayed by m whole samples, so the realized delay of Q against I is
k + phi/256.

Filtered Q, scaled I and the tone terms
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For every sample n of the window::

    y[n]  = c0*Q[n] + c1*Q[n-1] + c2*Q[n-2] + c3*Q[n-3]       (7 fractional bits)
    Qf[n] = sat10((y[n] + 32) >> 6)                          (1 fractional bit)
    If[n] = 2 * I[n-m]                                       (1 fractional bit)
    S[n]  = If[n]^2 + Qf[n]^2
    P[n]  = If[n]*If[n-1] + Qf[n]*Qf[n-1]
    A     = sum over n of (-1)^n * S[n]
    B     = sum over n of (-1)^n * P[n]

``>>`` is an arithmetic shift, so the rounding is half up. ``sat10`` clamps to
-512..511. Qf[-1] and If[-1] are zero by the rule on samples before the
window. The alternating sign is the symbol-rate tone at two samples per
symbol, so no rotation multiplier is needed. S[n] and P[n] are at most 2^19 in
magnitude, so a window of 8,192 beats keeps A and B within 2^33.

I squared and the I lag-one product depend only on m. They are formed once
per tile and delayed by 0 to 3 samples for each hypothesis.

Pipeline
^^^^^^^^

Every hypothesis holds the registers below, one stage each, after the
per-hypothesis copy of the Q history in the tile's front. Beat b carries
samples 2b and 2b+1.

.. list-table::
   :header-rows: 1

   * - registers
     - content
   * - ``q_window``
     - Q[2b-3] to Q[2b+1]
   * - ``tree_sum_*``, ``tree_carry_*``, ``low_carry_*``
     - y of each sample as a carry-save pair of bits 17:6 and the carry out
       of bits 5:0, with the rounding half included
   * - ``qf_even``, ``qf_odd``
     - Qf[2b] and Qf[2b+1]
   * - ``qf_even_late``, ``qf_odd_late``, ``qf_step``
     - Qf[2b] and Qf[2b+1] held, and Qf[2b-1] - Qf[2b+1]
   * - ``q_square_diff``, ``q_lag_diff``
     - Qf[2b]^2 - Qf[2b+1]^2 and Qf[2b] * (Qf[2b-1] - Qf[2b+1])
   * - ``tone_a``, ``tone_b``
     - the same with the I terms of delay m added
   * - ``acc_a``, ``acc_b``
     - A and B

The front forms the I terms for delays 0 and 1 in the stage of
``q_square_diff``, from I held one stage, and keeps the previous beat's
terms for delays 2 and 3. The filter's four products of a sample are never
formed apart: radix-4 Booth rows of all four are reduced to the pair in one
tree (release 1.6, in place of eight registered 16-bit products).

Score
^^^^^

After the window, each enabled hypothesis scores::

    a = |A| >> 2
    b = |B| >> 2
    score = floor(sqrt(a^2 + b^2))

A disabled hypothesis scores 0. The score cannot exceed 2^31.5, so it fits 32
bits for the longest window.

Coefficient table
^^^^^^^^^^^^^^^^^

The table has 256 entries, one per phase. Each entry holds four taps and a
gain correction. The taps give the phase delay 1 + phi/256 at a quarter of the
sample rate after 8-bit rounding. Every tap set also has the same
log-magnitude curvature and a flat group delay at a quarter of the sample
rate, because the tone is formed from products of the response at frequencies
on either side of it. The gain correction is round(2^15 * 2 / (1 + g^2)),
where g is the amplitude gain of the rounded taps at a quarter of the sample
rate. The filtered Q contributes to the tone in proportion to g^2 and I in
proportion to 1, so the corrected score carries no preference for any phase
through gain. The table is generated by the reference model and is part of
the top's RTL.

Search
------

Settings are taken from the registers when a search starts, so a register
write during a search takes effect at the next one. Steps are signed. Grid
delays are computed exactly and then saturated to the 16-bit range. Hypothesis g, counted from
0 to N-1, lives in tile ``g / H`` as its local hypothesis ``g mod H``.

1. Coarse grid. Hypothesis g gets the delay ``COARSE_START + g *
   COARSE_STEP``. The defaults are ``COARSE_STEP = round(2^15 / N)`` and
   ``COARSE_START = -(N/2) * COARSE_STEP``, so the grid runs from about -1 to
   just under +1 sample at every accepted size (819 and -16380 at N = 40,
   1024 and -16384 at N = 32).
2. The controller loads every hypothesis's taps, integer delay and enable,
   then raises ``smp_ready``. The capture buffer sends a window. Every tile
   accumulates the same beats.
3. After the window each tile computes its scores and returns them in its own
   slot. The controller multiplies each score by the gain correction of the
   hypothesis's phase, ``cs = min(2^32 - 1, (score * G) >> 15)``, and keeps the
   running maximum. The lowest index wins a tie.
4. Fine grid. With w the coarse winner and c its coarse delay, hypothesis g
   gets ``c + (g - N/2) * FINE_STEP``. The default FINE_STEP is 768 (3/64
   sample), set by the reference model's skew sweep. It is a multiple of 64, so
   the fine grid lands on table phases, and it spans at least two coarse steps
   on each side of the winner at every accepted size.
5. After the fine window, v is the best fine hypothesis. Its neighbours give
   ``sm = cs[v-1]``, ``s0 = cs[v]``, ``sp = cs[v+1]``::

       den     = 2 * (2*s0 - sm - sp)
       offset8 = trunc((sp - sm) * 256 / den)      (toward zero, 8 fractional bits)
       skew    = sat16(d[v] + ((offset8 * FINE_STEP) >> 8))

   The offset is 0 and the fit flag is set when v is 0 or N-1, when a
   neighbour of v is disabled, or when den is 0. Because s0 is the maximum,
   offset8 lies within -128..128.
6. The skew word is held on ``skw_data`` with ``skw_valid`` until
   ``skw_ready`` takes it. No new search starts while a word waits. Every
   edge of ``clk`` at which a word waits and ``skw_ready`` is low sets the
   sticky STATUS.STALLED bit, which tells software that the corrector held a
   word back; only the core reset clears it (release 1.3).

Skew word sign
^^^^^^^^^^^^^^

The skew word is the delay that the corrector applies to Q, positive meaning
later. A Q that arrives 0.25 sample later than I gives -0.25 (0xF000), and
the corrector advances Q by 0.25 sample.

Accuracy
^^^^^^^^

The reference model's skew sweep measures each skew word against the true
skew under these conditions:

* 16-QAM at two samples per symbol with root-raised-cosine shaping.
* Noise at 15 dB SNR over the sampled band, per sample, which is 18 dB
  Es/N0.
* Windows of 4,096 samples, scaled to a peak of 127.
* True skews from -0.9 to +0.9 sample in steps of 0.05, with 10 windows at
  each, so 370 windows for each N.

With roll-off 0.5 every skew word lies within 1/32 sample of the true skew at
N = 24, 32 and 40. In three conditions some windows fall outside that bound,
and these are listed as open (run record Reference model skew sweep, Roll-off
and phase at every size):

.. list-table::
   :header-rows: 1

   * - condition
     - windows beyond 1/32 sample at each N
     - cause
   * - roll-off 0.35
     - 1 of 370
     - noise. The rms error is about 0.009 sample and the worst window is
       up to 0.037 sample off.
   * - roll-off 0.25
     - 4 to 12 of 370
     - noise, for an ideal floating-point estimator too
   * - both lanes sampled a quarter of a sample away from the symbol
       instants, roll-off 0.5
     - about 230 to 240 of 370
     - a bias of about -0.034 sample, because the lag-one tone is about 6%
       weaker than the square-law tone

Throughput
^^^^^^^^^^

A window of 4,096 samples takes 2,048 cycles. The two turnarounds (drain,
magnitude, score return, coefficient generation and load, fit) are budgeted
at 512 cycles together, so a search takes at most 4,608 cycles from the coarse
window's first beat to the skew word's handshake. The bench's workload
search takes 4,470 cycles, 3.03 us at 678 ps and 2.79 us at 625 ps.

Each tile's magnitude unit squares one hypothesis while it takes the root
of the previous one, so a root of 16 cycles sets the pace and the last
score is held 16 * H + 15 cycles after the window ends in the accumulators.
The tile's score slot is derived from that figure.

Release 1.5 runs the pipeline of release 1.4 unchanged at 625 ps. No stage
was added, so the latency from the sample port to every tile's first
register stays 4 cycles and every cycle count of the search stays as it is
(Release 1.5 run record). The smaller magnitude unit that followed it
sends the scores one cycle earlier in each pass, which took the workload
search from 4,472 to 4,470 cycles.

Resets
------

The core reset ``rst_n`` and the ring reset ``ring_rst_n`` are asserted
asynchronously and released through a reset synchronizer in their own
domain. Each synchronizer has two stages, so the synchronized reset is
released at the second rising edge of the domain's clock after the reset
input rises. Registers use the synchronized reset synchronously. Every clock
gate in front of registers with a reset is enabled while its domain's reset
is asserted, so those registers see it. The gates of registers without a
reset (the spine's coefficient registers, the search's score pipeline and
running maximum) stay closed in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 8 cycles of ``clk``
     - aborts any search, clears the accumulators and the skew word, drops
       ``smp_ready`` and ``skw_valid``, returns every setting to its default.
       The core half of the ring bridge is not reset and answers every ring
       request with the error status while ``ske_regs`` is in reset.
   * - ``ring_rst_n`` alone
     - 4 cycles of ``ring_clk``
     - clears the ring node and the ring half of the bridge, then the core
       half through a synchronizer into ``clk``. The search goes on. The
       node takes a frame whose first byte is on ``ring_in`` at the second
       rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later. An
       earlier frame is ignored.
   * - both
     - both lengths
     - both of the above

The core reset reaches the tiles down the same registered spine as the
stream, so every tile leaves reset in the same cycle. Because the reset is
asserted asynchronously and the outputs leave registers, ``smp_ready`` and
``skw_valid`` are low from the first rising edge of ``clk`` after ``rst_n``
falls, and ``ring_out_valid`` is low from the first rising edge of
``ring_clk`` after ``ring_rst_n`` falls until the node leaves reset. A ring
request that is outstanding when the ring reset is asserted is performed
completely or not at all, because the core performs a request in a single
cycle. Its response is lost, so software reads back or repeats it.

Scan and clock gating
---------------------

Every flip-flop but the reset synchronizers' is scanned. Chains 0 to 7 run on
``clk`` through all eight tiles in snake order and end in the top's own
segment. Chain 8 holds the ``ring_clk`` flip-flops. ``scan_en`` shifts every
chain and drives the test enable of every clock gate. No chain ends on a
synchronizer's first stage.

Each hypothesis datapath has its own clock gate, open while a window or its
drain is active and the hypothesis is enabled, while its coefficients load, or
while the core reset is asserted. Each tile's magnitude unit has its own gate,
open while it computes or while the core reset is asserted.

Since release 1.4 every group of registers that holds through a window has a
gate of its own, because those registers were clocked at every edge while
their data did not change (run record Release 1.4). All gates are the kit's
integrated clock gate behind ``ske_clock_gate``, with ``scan_en`` on the test
enable.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open while
   * - tile, ``u_bank_gate`` in each hypothesis
     - taps, I delay and enable bit
     - its coefficient word is written, and in reset
   * - tile, ``u_high_a_gate`` and ``u_high_b_gate`` in each hypothesis
     - high bits of each accumulator (39 to 20 and 39 to 21)
     - the hypothesis gate is open and the low bits can wrap (a term of
       2^17 or more in size, or low bits in their top eighth for a positive
       term or their bottom eighth for a negative one), at a restart, and in
       reset
   * - tile, ``u_coef_gate`` in the front
     - coefficient word and index input registers, the tile's first index
     - a coefficient word arrives, and in reset (the tile's first index is
       taken from ``tile_id`` in reset, so the pin must be stable by then)
   * - tile, ``u_clock_gate`` in the score slot
     - slot counters and score outputs
     - from the window's last beat until the outputs are cleared after the
       slot, and in reset
   * - top, ``u_centre_coef_gate``, ``u_west_coef_gate``, ``u_east_coef_gate``
     - the spine's coefficient registers
     - a coefficient word is in the stage before
   * - top, ``u_clock_gate`` in the coefficient generator
     - the whole generator
     - a pass is generated, until its last word's valid has fallen, and in
       reset
   * - top, ``u_score_gate``, ``u_track_gate`` in the search
     - gain correction pipeline, running maximum
     - a score is in the pipeline, a pass starts or a corrected score arrives
   * - top, ``u_pass_gate``, ``u_result_gate`` in the search
     - pass settings and fit, results
     - outside the states WINDOW, SCORES and FIT_SUM; in SCORES, FIT_SUM and
       reset
   * - top, ``u_clock_gate`` in the divider
     - the whole divider
     - from the start until done has fallen, and in reset

Floorplan
---------

The tile is square at 69.12 um, 32 steps of 2.16 um, each a whole number of
rows (0.27 um), sites (0.054 um) and M1 to M5 tracks. The side is set in
the floorplan, not derived from the cell area. Its starting utilization
counts every cell of the netlist that enters placement, scan flops and
spare cells included, taps and endcaps left out, over the core (4,777.6
um2), and must be 68% or less, so the cells may take at most 3,248.8 um2.
Every tile pin lies on the tile's north edge, the edge that faces the
spine, with ``clk`` at its centre, inputs west of it and outputs east.

.. list-table::
   :header-rows: 1

   * - release
     - cells at the start
     - start
     - final (every cell but fill)
   * - 1.4 (678 ps)
     - 3,438.9 um2
     - 72.0%
     - 75.8%
   * - 1.5 (625 ps)
     - 3,569.0 um2
     - 74.7%
     - 78.5%
   * - 1.6 (625 ps)
     - 3,171.9 um2
     - 66.4%
     - 70.8%

Releases 1.4 and 1.5 started above 68%, because the clock gates of 1.4
and synthesis at 625 ps in 1.5 grew the cells in the same outline.
Release 1.6 recovers the area with a smaller filter, tone and magnitude
datapath of the same function (run record Release 1.6).

The top holds the tiles in two rows of four with 12 um channels between the
columns, a 12 um spine channel between the rows, 12 um margins on the west and
east and 9 um margins on the south and north. With the tile side T:

* width = 4 T + 3 x 12 + 2 x 12 = 4 T + 60 = 336.48 um
* height = 2 T + 12 + 2 x 9 = 2 T + 30 = 168.24 um

so the outline is exactly 2:1 for any T. The south row holds ``u_tile_0`` to
``u_tile_3`` from west to east, and the north row ``u_tile_4`` to ``u_tile_7``
from east to west, mirrored about the x axis, so the scan chains run through
the tiles in snake order and every pin edge faces the spine.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``smp_*``
     - west, at the spine
   * - ``skw_*``
     - east, at the spine
   * - ``ring_*``, ``scan_*``, ``rst_n``
     - south
   * - ``clk``
     - south, at the south-west corner

The strip (``corvus_ske_strip``, release 1.9) holds the same module in one
row: ``u_tile_0`` to ``u_tile_7`` from west to east, all mirrored about the x
axis with the pin edge south, a 21 um spine band along the south side, 12 um
channels and west and east margins, and a 9 um north margin:

* width = 8 T + 7 x 12 + 2 x 12 = 8 T + 108 = 660.96 um
* height = T + 21 + 9 = T + 30 = 99.12 um

The die must stay under 66,380 um2, the formula at the tile goal's edge.
The parameter ``ROW_HALVES`` of ``corvus_ske`` (macro ``SKE_ROW_HALVES``,
default 0) then feeds tiles 0 to 3 from the spine's west quarter and 4 to 7
from the east one, so that chains 0 to 7 run through the tiles in row
order. The pins keep their edges, with ``smp_*`` and ``skw_*`` at the band,
and the ring pins stand on the south edge under the register file.

The tile uses M1 to M6 and the top M1 to M7; M8 and M9 carry power only.
Inside a tile, signals and the clock route on M2 to M5, and M6 holds only the
supply straps, which are the tile's supply pins. The tile's abstract leaves
M6 open between those straps, except for the band between the last strap and
the pin edge, so that the top's horizontal wires cross the die on M6 over the
tiles as well as in the spine. The 12 um spine alone has about 650 usable
horizontal tracks, against about 980 nets that cross the die's centre.

Spare cells
^^^^^^^^^^^

Both levels carry spare cells, so that a functional fix after tape-out can
be made in metal and vias only (``make tile-metal-eco``, ``make
top-metal-eco``, see the integration notes). The mix of a cluster follows
the changes that a block like this most often needs: a sticky status bit and
its read path in the register file, a changed constant (ID, reset value), an
extra term on an enable or a select in the search controller, and a one-bit
fix in a tile's control or score path.

.. list-table::
   :header-rows: 1

   * - cell
     - tile cluster
     - top cluster
     - use
   * - ``INVx2``
     - 4
     - 2
     - polarity of a new term; two in a row make a buffer
   * - ``BUFx2``
     - 1
     - 0
     - a rerouted net that runs far
   * - ``NAND2x1``, ``NOR2x1``
     - 3, 3
     - 1, 1
     - any function, with the inverters
   * - ``AND2x2``, ``OR2x2``
     - 2, 1
     - 1, 0
     - an extra term on an enable; the reset form of a flop (D and ``rst_n``)
   * - ``AOI21x1``, ``OAI21x1``
     - 2, 2
     - 1, 1
     - set and hold of a sticky bit in one cell
   * - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - 0, 1
     - a changed constant in a compare, a one-bit fix in a sum
   * - ``AO22x1``
     - 2
     - 1
     - a two-input select, such as a new term of a read mux
   * - ``SDFHx1``
     - 3
     - 1
     - the design's scan flop: a new status bit or state bit
   * - ``ICGx1``
     - 1
     - 0
     - the hypotheses' clock gate
   * - total
     - 26
     - 10
     -

Every spare is the smallest drive that the flow allows (the kit's ``xp``
sizes are not used), as the design's own flops and clock gates are, and LVT,
the Vt of those flops and gates: a fix often lands on a control path that
must still meet 625 ps at SS, and the idle spares of one tile leak well under
1 uW at TT. Flops of the design reset synchronously, so the reset form of a
spare flop is an ``AND2x2`` in front of its D input.

The clusters stand on a fixed pattern from each floorplan, not where the
placer leaves room. In the tile, 20 clusters sit at the centres of a grid of
four columns and five rows. A cluster is about 6 um wide and two rows tall,
so the rows are the closer spacing, and every point of the core lies within
about 8.5 um of a cluster's outline. At the top, the rows lie only in the
margins, the channels and the spine, so the clusters sit on their centre
lines: on the south and north margins at every channel and over the middle
of every tile column, on the spine also half way between each pair of
those, and on the west margin, the three channels and the east margin at a
third and two thirds of the way between the horizontal lines (55
clusters). Five more clusters are placed after the first global placement,
at the centre of the registers of the register block, the search
controller, the ring bridge and the spine's west and east quarters, where
functional changes land. The limits are 15 um in the tile and 25 um at the
top, measured from each logic cell's centre to the nearest cluster's
outline in the final DEF (``make spares``). Release 1.4 also holds them to
release 1.3's figures, 9.6 um and 19.8 um. The tile holds 520 spares and
the top 600. The top needs the higher share because its rows are spread in
thin strips over the whole die, and the smallest useful mix takes ten
cells.

Each cluster has one ``TIELOx1`` (``spare_tie_*``, net ``spare_low_*``) that
ties every input of its spares low, the clock, scan enable and scan input of
the flops and the clock and enables of the clock gate included. Outputs are
left open. The spares are named ``spare_<cluster>_<kind>_<n>``, placed fixed
and marked untouchable, so the placer, the repair steps, the clock tree,
scan stitching and fill leave them alone, and every tile copy carries the
tile's spares. The spare flops are off the clock tree and off the scan
chains: on the tree they would add load and draw clock power in every cycle,
and on a chain they would shift a constant. A fix that uses one connects its
clock to the nearest leaf net of the tree and stitches it by metal into that
leaf's scan chain, ahead of the nearest scan flop there, so the chain grows
by one flop. Release 1.3 used one for STALLED, which release 1.4 builds
from synthesis as a register of the register block.

Power grid
----------

The static drop limit is 3% of the supply per rail at 1.25 times the peak
workload's power. Drop scales with current, so at the workload's own power
the two levels share 3% / 1.25 = 2.4%. The tile gets 0.6% and the top 1.8%,
because the top spreads the current from bumps that stand 70.7 um apart on
each rail, while a tile draws from M7 crossings 10.8 um apart.

.. list-table::
   :header-rows: 1

   * - layers
     - level
     - width (um)
     - pitch (um)
   * - M1, M2 rails
     - both
     - 0.018
     - every row
   * - M5 vertical straps
     - both
     - 0.216
     - 5.4
   * - M5 vertical straps at the rows' ends in each channel and margin
     - top
     - 0.216
     - 81.12, one pair 1.2 um inside the west end and one 2.0 um inside
       the east end of the rows
   * - M6 horizontal straps, the tile's supply pins
     - both
     - 0.288
     - 5.4
   * - M7 vertical straps
     - top
     - 0.544
     - 10.8
   * - M8, M9 mesh under the bumps
     - top
     - 1.6
     - 6.25

The rows of the top stop 1 um short of each tile, and the 5.4 um pitch is
no divisor of the column pitch, so the straps at the rows' ends feed rails
that the regular straps miss (run record Release 1.1, top drop). The M7
pitch is one setting that both levels read. The tile's own drop run
is fed only where the top's M7 straps cross its M6 pins, so the drop along M6
between crossings is counted in the tile. The bumps stand at 50 um pitch,
alternating VDD and VSS in a checkerboard centred on the outline, and each
feeds the M9 straps under its 16 um pad. On the strip the checkerboard's
origin lies half a pitch north of the die's centre, so that two full rows
(y = 24.56 and 74.56 um) of 13 bumps lie over the 99.12 um height, 13 bumps
a rail. Each tile's M7 straps keep the same offset from the tile's own west
edge on both tops.

Clocking
--------

The clock enters at the south-west corner. Insertion from the pin to any
flop is at most 650 ps, planned as 330 ps at the top, from the pin to the
tile clock pins 420 um away, and 300 ps inside a gated tile. Skew is at most
60 ps inside a tile and 120 ps across the hierarchy. The top's own registers
hang on the same tree, balanced to the tiles' internal insertion. Port
budgets count from the mean clock arrival at the port registers. Clock
buffers and flops are LVT, and SLVT cells are at most 28% of the cells at
each level and overall. Inside the tile, each clock buffer keeps 10 sites
free on either side, because two leaf buffers on one stretch of rail gave
the tile's worst drop at 625 ps.

The core clock's period is 678 ps, and 625 ps in the faster grade of the
same layouts. The ports of the core clock have the same delays outside the
block in both grades (305.1 ps on the samples, 271.2 ps on the other core
ports), since the capture buffer's channel and the corrector's wiring do
not get faster with the period (Interface, Timing at the ports).
