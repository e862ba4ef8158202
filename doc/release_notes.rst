Release notes
=============

CORVUS-SKE has been released as eight ``ske_tile`` tiles under the top
``corvus_ske`` since release 1.0. These notes hold its releases, newest
first: what each one changed, the clean-checkout runs that signed it off,
and its figures against the release before it, each with its run record.
The rules of the RTL freeze, which every release has kept to, follow the
releases.

Release 1.10
------------

Release 1.10 mends the phase of the resets in the top. The ring bridge took
the outputs of the reset synchronizers, which fall with the pins between
edges of ``clk``, into the write enable of the 89 setting flops that the
ring reset leaves as they are and into the select of its answer registers,
and three clock gates in front of registers without a reset opened on the
core reset's output. A reset pin falling late in the cycle of a ring
access could leave a setting part old and part new, or answer a read with
status 0 and mixed data. The bridge's core half and those gates now take
copies of the resets that change only at edges of ``clk``, and the bridge
settles each answer for two cycles before it raises the acknowledge
(``eco/reset_phase.patch``, applied after release 1.8's patch). Ports,
registers, latency, search cycles and the ring's response time are
unchanged.

Both tops are laid out again with the change, with their released pin
places, around release 1.8's tile, byte for byte: the 2:1 block
(``build/corvus_ske_block``, run ``corvus_ske-1.10``) in place of release
1.8's 2:1 top, and the strip. ``make signoff`` signs off the tile and both
tops at both grades. Two own checks come with the change: the reset phase
check on the RTL and the reset paths check on every top netlist, each of
which fails on the frozen design.

In a clean clone of 0e07564 beside the lock, ``make signoff
SIGNOFF_FLAGS=--record`` built release 1.6 from 0c0b4ff, release 1.8's
tile and both tops of release 1.10, and signed off all three at both grades
with every own check in 112 minutes: the tile 28 passed, the block
29 and the strip 29 at each grade. In the same clone moved to 60a7231, the release run (``make signoff
SIGNOFF_FLAGS=--release``) passed all six runs again, record check
included (tile 29, block 30 and strip 30 passed at each grade), with every
own check, in 111 minutes.

Against release 1.8's 2:1 top and release 1.9's strip, from the record
runs:

.. list-table::
   :header-rows: 1

   * - figure
     - 2:1, release 1.8
     - 2:1 block, release 1.10
     - strip, release 1.9
     - strip, release 1.10
   * - setup at SS, top, 625 and 678 ps
     - +31.9, +84.9 ps
     - +25.6, +78.6 ps
     - +27.5, +80.5 ps
     - +26.1, +79.1 ps
   * - hold, top
     - +9.5 ps
     - +9.6 ps
     - +8.4 ps
     - +4.4 ps
   * - flat setup at 625 ps, flat hold
     - +14.4, +8.3 ps
     - +14.4, +8.3 ps
     - +14.4, +8.1 ps
     - +14.4, +8.0 ps
   * - energy per search at 625 ps
     - 399,379 pJ
     - 399,353 pJ
     - 402,422 pJ
     - 402,509 pJ
   * - summed drop at 1.25 times peak, 625 ps
     - 1.628%
     - 1.628%
     - 1.475%
     - 1.521%
   * - clock insertion at TT, skew across
     - 255 to 298 ps, 43.2 ps
     - 266 to 322 ps, 55.6 ps
     - 303 to 362 ps, 58.5 ps
     - 313 to 356 ps, 43.1 ps
   * - SLVT share
     - 17.0%
     - 17.6%
     - 16.9%
     - 17.1%
   * - top cell area
     - 2,913.3 um2
     - 2,981.6 um2
     - 3,043.8 um2
     - 3,067.2 um2
   * - free spares at the top
     - 600 at 19.12 um
     - 600 at 19.07 um
     - 730 at 19.04 um
     - 730 at 19.07 um

Run record Release 1.10 gives the fault, the mend, the checks before and
after, the layouts and what is not covered.

Also in this release:

* The specification states the model's accuracy bound with its conditions
  (roll-off 0.5, 15 dB SNR over the sampled band per sample, windows scaled
  to a peak of 127, 370 windows for each N) and lists roll-off 0.35 beside
  0.25 and the quarter-sample phase as open (run record Reference model
  skew sweep). The interface states eleven behaviours at the ports and
  registers that it left open, among them the response time of 8 ring
  cycles, which the reset phase check measures.
* Release 1.8's 2:1 top, the released top with the changed tile merged
  in, is no longer built or signed off. Its targets stay in ``flow/eco``
  and run at 7c32b38, where ``make signoff`` still calls them.

Release 1.9
-----------

Release 1.9 is the strip derivative, ``corvus_ske_strip``: release 1.8's
function and tile, byte for byte, in a new top laid out as one row of eight
tiles, 660.96 x 99.12 um, for a chip that has room only for a strip about
100 um tall. Ports, clocks, modes, constraint files of both grades, budgets
and targets are the 2:1 top's. The 2:1 top stays release 1.8 and is signed
off again with it, and its layouts keep their checksums. The RTL gains
``ROW_HALVES`` (macro ``SKE_ROW_HALVES``, default 0), which feeds tiles 0
to 3 from the spine's west quarter and 4 to 7 from the east one; with the
default the 2:1 top synthesizes to the same netlist file. ``make signoff``
signs off release 1.8 (tile and 2:1 top) and the strip at both grades in
one command, the grades side by side.

In a clean clone of 11c4b66 beside the lock, ``make signoff
SIGNOFF_FLAGS=--record`` built release 1.6 from 0c0b4ff, the release 1.8
change and the strip, and signed off all three at both grades with every
own check in 68 minutes. In the same clone moved to
ee383dc, ``make signoff SIGNOFF_FLAGS=--release`` passed them all
again, record check included (tile 29, 2:1 top 30 and strip 30 passed at each grade) in 64 minutes.

The strip against the 2:1 top of release 1.8, from the record run:

.. list-table::
   :header-rows: 1

   * - figure
     - 2:1 at 625 ps
     - strip at 625 ps
     - 2:1 at 678 ps
     - strip at 678 ps
   * - setup at SS, tile and top
     - +17.5, +31.9 ps
     - +17.5, +27.5 ps
     - +70.5, +84.9 ps
     - +70.5, +80.5 ps
   * - hold, tile and top
     - +8.0, +9.5 ps
     - +8.0, +8.4 ps
     - +8.0, +9.5 ps
     - +8.0, +8.4 ps
   * - flat setup and hold
     - +14.4, +8.3 ps
     - +14.4, +8.1 ps
     - +67.4, +8.3 ps
     - +67.4, +8.1 ps
   * - block power, energy per search
     - 142.95 mW, 399,379 pJ
     - 144.04 mW, 402,422 pJ
     - 132.04 mW, 400,178 pJ
     - 133.05 mW, 403,226 pJ
   * - summed static drop at 1.25 times peak
     - 1.628%
     - 1.475%
     - 1.504%
     - 1.362%
   * - clock insertion at TT, skew across
     - 255 to 298 ps, 43.2 ps
     - 303 to 362 ps, 58.5 ps
     - same tree
     - same tree
   * - die
     - 336.48 x 168.24 um
     - 660.96 x 99.12 um
     - same
     - same
   * - free spares at the top
     - 600 at 19.12 um
     - 730 at 19.04 um
     - same
     - same

Run record Release 1.9 gives the floorplan, its distances, the placement
trials, the clock tree, the bumps and what is not covered.

Also in this release:

* The patched bench gives ``valid_mode`` a run of its own, and two runs
  were shortened (502 us of simulation in place of 715 us). ``make
  eco-frozen-front`` shows that the frozen front fails the new run
  (RV-24).
* The 1.8 hand-off's top timing views are written again with the changed
  tile's views and compared with the released ones (RV-25).
* The bump generator takes the grid's origin (DR-28), and the floorplan
  check has a level for the strip (DR-29, DR-32).

Release 1.8
-----------

Release 1.8 changes the function of every tile to valid-mode sums: both
accumulators of a hypothesis sum the tone terms of beats 2 onwards of a
window, so a window of one or two beats scores 0 and the filter transient
of the first two beats no longer enters the scores. Ports, registers, slot
timing, sample latency and search cycles are unchanged. The change is made
in metal and vias only on the release 1.6 layout: one new register on a
spare ``SDFHx1`` and six spare gates in cluster c12 of each tile, with
``eco/valid_mode.patch`` carrying the RTL, model, bench, cases,
specification and interface, applied by make to a copy of the frozen
sources. The top's cells and wires are the release's, and its GDS is
merged again with the changed tile. ``make signoff`` now signs off the
changed design at both grades, and ``make signoff-base`` keeps release
1.7's own runs.

In a clean clone of d31b64e beside the lock, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt release 1.6 from 0c0b4ff (both DEFs equal
its checksums), applied the change at both levels and signed off the
changed design at both grades in 50 minutes: tile and top SIGNOFF PASS at
625 ps and at 678 ps (28 and 29 passed each), with every own check passing.
In the same clone moved to 85bcad2, ``make signoff
SIGNOFF_FLAGS=--release`` passed both levels at both grades again (tile 29,
top 30, record check included) with every own check, in 53 minutes. The top's configuration has no ``[frozen]`` section, because
its DEF is the released one byte for byte and sign-off refuses a start
equal to the layout it judges.

Against release 1.7, at each grade:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.7 at 625 ps
     - 1.8 at 625 ps
     - 1.7 at 678 ps
     - 1.8 at 678 ps
   * - setup at SS, tile and top
     - +17.5, +31.9 ps
     - +17.5, +31.9 ps
     - +70.5, +84.9 ps
     - +70.5, +84.9 ps
   * - hold, tile and top
     - +8.0, +9.5 ps
     - +8.0, +9.5 ps
     - +8.0, +9.5 ps
     - +8.0, +9.5 ps
   * - tile power at TT on the workload
     - 17.441 mW
     - 17.440 mW
     - 16.109 mW
     - 16.108 mW
   * - energy per search
     - 399,405 pJ
     - 399,379 pJ
     - 400,204 pJ
     - 400,178 pJ
   * - summed static drop at 1.25 times peak
     - 1.627%
     - 1.628%
     - 1.503%
     - 1.504%
   * - free spares, tile
     - 520
     - 513
     - 520
     - 513
   * - skew sweep at N = 40, worst
     - 0.0269 sample
     - 0.0175 sample
     - 0.0269 sample
     - 0.0175 sample

Run record Release 1.8 gives the rest, with the spares used and the new
register's leaf.

Also in this release:

* The patch program gives a new register only an ungated clock leaf whose
  paths keep 20 ps in the release's timing, which the tile's patch now
  reads at 625 ps (DR-25).
* The spare check counts free spares only (DR-27): 513 of 520 in the tile.
* ``make grade-views`` compares the top's views too (RV-20), a test holds
  each 678 ps constraints file to its 625 ps file (RV-21), and the Vt stop
  trial fires on hold as well as setup (RV-23).
* Release 1.7 was signed off once from a clean checkout at 72d4a36, both
  grades in one release run (RV-19, run record Release 1.8).
* The filter taps check takes the first summed sample, and the layouts of
  the change are held to digests of the record run in CI.

Release 1.7
-----------

Release 1.7 signs off the release 1.6 layouts at the specification's
1.475 GHz (678 ps) as well as at 1.6 GHz. No RTL, netlist, layout or mask
changed, and CI holds both DEFs to release 1.6's checksums. The 678 ps
grade has a second constraints file per level and mode where the period
enters, and sign-off grade files with its goals (``-D grade=678 -D
tag=-678``). ``make signoff`` signs off both grades, and ``make handoff``
gives the SDC files of both. The Vt recovery stage's stop is seen to fire
in a scripted trial, and the joint switching probe reads the high gates'
enables.

In a clean clone of 848f288 beside the lock, with a build of the release
1.6 stage inputs in which no stage was redone, ``make signoff-grade
GRADE=678 SIGNOFF_FLAGS=--record`` ended both levels in SIGNOFF PASS (tile
27 passed, top 29 passed) with every own check passing. In the same clone
moved to e64c027, ``make signoff-grade GRADE=678 SIGNOFF_FLAGS=--release``
passed both levels again (tile 28, top 30, record check included). The
625 ps grade stands on release 1.6's runs.

Against release 1.4, the earlier 1.475 GHz part, at the same clock:

.. list-table::
   :header-rows: 1

   * - figure at 678 ps
     - release 1.4
     - release 1.7
   * - tile start
     - 72.0%
     - 66.4%
   * - tile power at TT on the workload
     - 18.502 mW
     - 16.109 mW
   * - block power, energy per search
     - 151.061 mW, 458,020 pJ
     - 132.052 mW, 400,204 pJ
   * - setup at SS, tile and top
     - +24.2 and +32.2 ps
     - +70.5 and +84.9 ps
   * - hold, tile and top
     - +3.7 and +6.3 ps
     - +8.0 and +9.5 ps
   * - flat setup and hold with joint switching
     - +17.4 and +9.4 ps
     - +67.4 and +8.3 ps
   * - summed IR drop at 1.25 times the workload power
     - 1.700%
     - 1.503%
   * - SLVT share
     - 14.2%
     - 17.0%

Release 1.6
-----------

Release 1.6 recovers the tile's area at the 1.6 GHz grade, with the
function, ports, outline, locked bench, workload and constraints of release
1.5. The filter's four products of a sample are one radix-4 Booth
carry-save tree whose pair is registered, the squares of Qf and I are formed
in the stage of their difference, and the magnitude unit is smaller and
sends its scores one cycle earlier. No stage was added, and the results are
the same at every cycle of a window. The tile starts at 66.4% of its core
(74.7% in release 1.5) in the same 69.12 um side, which the floorplan now
sets. A Vt recovery stage after routing takes the tile's SLVT cells from
35.7% to 17.1%, and the tile's repair margin comes from the comparison of
the router's timing with sign-off's. The ECO stage's base is this release.

A clean checkout of commit 0c0b4ff beside the lock, built by ``make
signoff SIGNOFF_FLAGS=--record``, ends both levels in SIGNOFF PASS (tile 27
passed, top 29 passed, lock and goals included) with every own check
passing, in 35 minutes. In the same checkout moved on to ff09df9, which
adds that record, the power tables and the documents and moves the ECO
stage's base to 0c0b4ff, ``make signoff SIGNOFF_FLAGS=--release`` built no
stage and passed both levels again (tile 28 passed, top 30 passed, the
record check included), with every own check passing, in 31 minutes.

Against release 1.5 (figures of those runs, run record Release 1.6):

.. list-table::
   :header-rows: 1

   * - target of release 1.6
     - release 1.5
     - release 1.6
     - met
   * - tile starting utilization at most 68%
     - 74.7%
     - 66.4%
     - yes
   * - tile final utilization at most 71.0%
     - 78.5%
     - 70.8%
     - yes
   * - core clock period at most 625 ps
     - 625 ps
     - 625 ps
     - yes
   * - tile power at TT on the workload at most 21.07 mW
     - 20.538 mW
     - 17.441 mW
     - yes
   * - energy per search at most 480,920 pJ
     - 468,540 pJ (167.64 mW)
     - 399,405 pJ (142.96 mW)
     - yes
   * - setup at SS at least +15 ps
     - tile +18.5 ps, top +22.9 ps
     - tile +17.5 ps, top +31.9 ps
     - yes
   * - hold at least 0
     - tile +9.5 ps, top +10.9 ps
     - tile +8.0 ps, top +9.5 ps
     - yes
   * - flat setup and hold with joint switching
     - +10.8 ps, +10.1 ps
     - +14.4 ps, +8.3 ps
     - yes
   * - SLVT share at most 28%, and the project's 18.7%
     - 15.5%
     - 17.0%
     - yes
   * - drop per level and summed (tile 0.6%, top 1.8%, 3%)
     - 0.58%, 1.02%, 2.00%
     - 0.43%, 0.87%, 1.63%
     - yes
   * - spares and distance (416 at 9.6 um, 370 at 19.8 um)
     - tile 520, 8.31 um; top 600, 19.06 um
     - tile 520, 8.29 um; top 600, 19.12 um
     - yes
   * - search at most 4,608 cycles, sample latency at most 5
     - 4,472, 4
     - 4,470, 4
     - yes
   * - cells within the ceilings
     - 24,511 and 12,564 synthesized
     - 22,264 and 12,397 synthesized
     - yes

Not among the targets: the SLVT share rose from 15.5% to 17.0%, because the
restructured stages are fuller and the accumulator loops keep their cells.
The top's own cell area rose from 2,849.4 to 2,913.3 um2, with 2,994 hold
buffers against 2,681, most on the scan paths into the tiles.

Release 1.5
-----------

Release 1.5 is the 1.6 GHz speed grade of release 1.4: the same RTL,
ports, outline and locked bench, built from synthesis and signed off with a
core clock of 625 ps. The ports of the core clock keep release 1.4's delays
outside the block in ps (305.1 ps on the samples, 271.2 ps on the rest).
Timed at 625 ps, release 1.4's layouts failed 567 endpoints in the tile and
30 at the top, every tile class on logic depth with under 7 ps of wire
(``make period-table``, ``runs/timing``). Synthesis at 625 ps and the
repairs closed them all with no RTL change, for 3.9% more cell area in the
tile, which now starts at 71% to keep its 69.12 um side. The tile's clock
buffers keep 10 sites free on either side, since two of them side by side
gave the tile's worst drop. The top holds its ring within 30 um of the
ring pins, and the ECO repairs the ring inputs' hold without release 1.4's
guard band. The ECO stage's base is this release.

A clean checkout of commit fdfa550 beside the lock, built by ``make
signoff SIGNOFF_FLAGS=--record``, ends both levels in SIGNOFF PASS (tile 27
passed, top 29 passed, lock and goals included) with every own check
passing, in 36 minutes. In the same checkout moved on to b0b0cd0, which
adds that record, the power tables and the documents and moves the ECO
stage's base to fdfa550, ``make signoff SIGNOFF_FLAGS=--release`` built no
stage and passed both levels again (tile 28 passed, top 30 passed, the
record check included), with every own check passing, in 35 minutes.

Against release 1.4 (figures of those runs, run record Release 1.5):

.. list-table::
   :header-rows: 1

   * - target of release 1.5
     - release 1.4
     - release 1.5
     - met
   * - core clock period at most 625 ps
     - 678 ps
     - 625 ps
     - yes
   * - tile power at TT on the workload at most 21.07 mW
     - 18.502 mW
     - 20.538 mW
     - yes
   * - energy per search at most 480,920 pJ
     - 458,020 pJ (151.06 mW)
     - 468,540 pJ (167.64 mW)
     - yes
   * - setup at SS at least +15 ps
     - tile +24.2 ps, top +32.2 ps
     - tile +18.5 ps, top +22.9 ps
     - yes
   * - hold at every corner at least 0
     - tile +3.7 ps, top +6.3 ps
     - tile +9.5 ps, top +10.9 ps
     - yes
   * - flat setup and hold with joint switching
     - +17.4 ps, +9.4 ps
     - +10.8 ps, +10.1 ps
     - yes
   * - SLVT share at most 28%, and the project's 18.7%
     - 14.2%
     - 15.5%
     - yes
   * - drop per level and summed
     - 0.44%, 0.92%, 1.70%
     - 0.58%, 1.02%, 2.00%
     - yes
   * - insertion and skew
     - 263 to 295 ps, 11.5 and 31.9 ps
     - 254 to 292 ps, 14.9 and 38.2 ps
     - yes
   * - spares and distance
     - tile 520, 8.31 um; top 600, 19.09 um
     - tile 520, 8.31 um; top 600, 19.06 um
     - yes
   * - outline goals
     - tile 4,777.6 um2, top 56,609 um2
     - the same
     - yes
   * - cells within the ceilings
     - 23,164 and 12,142 synthesized
     - 24,511 and 12,564 synthesized
     - yes

Not among the targets: the tile's cell area grew from 3,597.4 to
3,728.0 um2 and the top's own fell from 2,851.8 to 2,849.4 um2. The top
has 2,681 hold buffers against 2,833 in release 1.4.

Release 1.4
-----------

Release 1.4 is a full re-spin of the 1.3 function from synthesis, with the
power of the peak workload brought down. The function, the ports, the
outline and the locked bench are those of 1.3. A power breakdown at TT on
the workload window (``make power-breakdown``, ``runs/power``) showed
register clock pins and the clock tree as a third of the tile's power and
four fifths of the top's own, and about 2,100 flops that saw every edge
while their data did not change. Each such group now has a clock gate of
its own (specification, Scan and clock gating), the tile's placement,
tree and repair price the registers' clock power, and the accumulators'
high bits are clocked only when the low bits can wrap. The top's repairs
aim at the release's 15 ps of setup, and the top's ECO repair keeps a
guard band on the ring inputs' hold. Spare clusters were added at both
levels and at the top's change sites (specification, Spare cells), and the
ECO stage's base is this release.

A clean checkout of commit 48d2896, built by ``make signoff
SIGNOFF_FLAGS=--record``, ends both levels in SIGNOFF PASS (tile 26
passed, top 28 passed, the release's goals included) with every own check
passing, in 33 minutes. In the same checkout moved on to 1c188f7, which adds that record and
moves the ECO stage's base to 48d2896, ``make signoff
SIGNOFF_FLAGS=--release`` built no stage and passed both levels again
(tile 27 passed, top 29 passed, the record check included), with every own
check passing, in 34 minutes.

Against release 1.3 (figures of those runs, run record Release 1.4):

.. list-table::
   :header-rows: 1

   * - target of release 1.4
     - release 1.3
     - release 1.4
     - met
   * - power at TT on the workload, 5% below 1.3
     - tile 19.860 mW, top 164.628 mW
     - tile 18.502 mW (-6.8%), top 151.06 mW (-8.2%)
     - yes
   * - SLVT share not above 1.3's
     - 18.7%
     - 14.2%
     - yes
   * - setup at SS at least +15 ps
     - tile +22.8 ps, top +13.4 ps
     - tile +24.2 ps, top +32.2 ps
     - yes
   * - hold at every corner at least 0
     - tile +8.6 ps, top +9.4 ps
     - tile +3.7 ps, top +6.3 ps
     - yes
   * - flat setup and hold with joint switching
     - +11.8 ps, +7.3 ps
     - +17.4 ps, +9.4 ps
     - yes
   * - summed drop not above 1.3's
     - 1.850%
     - 1.700%
     - yes
   * - insertion and skew
     - 255 to 304 ps, 16.8 and 48.7 ps
     - 263 to 295 ps, 11.5 and 31.9 ps
     - yes
   * - spares and distance, at least 1.3's
     - tile 416, 9.6 um; top 370, 19.8 um
     - tile 520, 8.31 um; top 600, 19.09 um
     - yes
   * - outline goals
     - tile 4,777.6 um2, top 56,609 um2
     - the same
     - yes
   * - cells within the ceilings
     - 22,956 and 12,223 synthesized
     - 23,164 and 12,142 synthesized
     - yes

Not among the targets: the tile's cell area grew from 3,533.8 to
3,597.4 um2 (the gates and 104 more spares) and the top's fell from
2,868.0 to 2,851.8 um2. The top has 2,833 hold buffers against 2,877 in
1.2's layout. The tile's hold fell to +3.7 ps, which flat timing reads as
+9.4 ps with the top around it.

Release 1.3
-----------

Release 1.3 carries two functional changes into the masks of release 1.2 by
metal alone. The first is the sticky STATUS.STALLED bit (STATUS[4]), which
is set at an edge of ``clk`` where ``skw_valid`` is high and ``skw_ready``
low and is cleared only by the core reset. The second is ID version 2
(0x534B2802 at N = 40). The interface and the specification describe both,
and the model and the bench follow with a new run (``test=stall``) and a
check of STALLED at every STATUS read. Nothing else in ``rtl/`` changed.

The tile ships as released in 1.2, layout and views. The top is ``make
top-release``, the ECO stage on the 1.2 top (commit 2141a80). It maps the
change onto 12 spares (one scan flop, three AO22, three NOR2, three
inverters, a NAND2 and an AOI21) and moves one pin of an old AO32. It adds,
removes, resizes and moves no cell, keeps the fill, and reroutes 58 nets.
The STALLED register is the spare flop ``spare_m4_flop_0`` on the clock leaf
of its nearest register, stitched by metal into scan chain 2 ahead of
``u_spine.centre_coef_index[4]``. The chain grows from 3,737 to 3,738 flops
and the release loses no scan coverage, as the project's own scan-shift
check shifts through all 30,087 flops. CI builds the top again and checks
its DEF against ``flow/eco/release_1_3.md5``. ``make handoff`` gives the
patched top's netlist, DEF, GDS, SPEF and Liberty. Its LEF abstract is the
one of release 1.2, byte for byte, so the chip sees the same pins.

The 1.3 masks are the 1.2 base layers with new metal and via layers. A
comparison of the two top GDS files, cell by cell (``checks/gds_layers.py``),
finds changed shapes on V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7,
all in the top cell, and every cell in place. Every layer below M1 and the
layers V7 to M9 are unchanged. So is M1 once merged, because the new V1
vias land on existing pin shapes, and the tile cells are identical. A full
build of the 1.3 RTL from synthesis (``make top-final``) is a different
layout and is not the release.

The stage needed four changes to reach this (run record Release 1.3):

* Changed endpoints were missed. On 4,096 random vectors the ID read (an
  8-bit address equal to 0) showed in none, and only STALLED was patched.
  The bits of a bus now share a density of ones in each block of vectors,
  and the top's patch runs on 16,384 vectors.
* The ID bits were first copied as two cones of 18 gates. A decode of up
  to four old nets, chosen on the simulation and proved by sign-off's
  equivalence checks, made them two and three gates. Because the top's
  spares are 40 um apart, the two decodes took spares of neighbouring
  clusters.
* Mapping now reads the release's slacks. A decode takes no net that
  arrives within 130 ps of the endpoint's required time, critical
  connections weigh up to five times as much, and a swap pass exchanges
  spares of one kind where that shortens the weighted wires. The tries went
  from -39.9 ps to -15.8 ps to +13.4 ps of setup.
* A new register is stitched into the chain of its clock leaf, and the
  sign-off configuration keeps the clock tree but for the new flop's clock
  pin.

A clean checkout of commit ab1bf7d, built by ``make signoff
SIGNOFF_FLAGS=--record``, ends both levels in SIGNOFF PASS (tile 27
passed, top 30 passed, ``[frozen]`` included), and the project's own checks
all passed. In the same checkout moved on to 5899d4f, which adds that
record, ``make signoff SIGNOFF_FLAGS=--release`` passed both levels again
(tile 28 passed, top 31 passed, the record check included), and the own
checks passed once more. After the bench gained its checks for mutant
survivors, ``make signoff`` from a clean clone of 6f2b93e ended both levels
in SIGNOFF PASS with the same layout figures and all own checks passing
(run record Release 1.3, Repeat from clean checkouts). The 1.3 top was
clean in its record and release DRC draws and in two more seeds. CI from a
clean checkout with an empty HOME at commit 2c99329 rebuilt release 1.2
from its commit and the released 1.3 top DEF byte for byte, and found only
metal and via layers changed in the 1.3 top's GDS.

Against release 1.2 (figures of those runs):

.. list-table::
   :header-rows: 1

   * - target of release 1.3
     - release 1.2
     - release 1.3
     - met
   * - both levels SIGNOFF PASS in whole runs, ``[frozen]`` at the top
     - pass, no ``[frozen]``
     - pass; frozen keeps clock tree, base layers, placement, ports, pins,
       pin order and outline
     - yes
   * - cells added, removed, moved, resized; fill
     -
     - 0, 0, 0, 0; fill unchanged
     - yes
   * - top setup at SS, at least +10 ps
     - +16.8 ps
     - +13.4 ps
     - yes
   * - hold at every corner, not negative
     - tile +8.6 ps, top +9.4 ps
     - tile +8.6 ps, top +9.4 ps
     - yes
   * - flat timing with joint switching, func
     - setup +11.8 ps, hold +7.3 ps
     - setup +11.8 ps, hold +7.3 ps
     - yes
   * - drop per rail, within 1% of 1.2
     - tile 0.469% / 0.487%, top 0.787% / 0.992%
     - the same
     - yes
   * - SLVT share, within 1% of 1.2
     - 18.7%
     - 18.7%
     - yes
   * - power at TT, within 1% of 1.2
     - tile 19.860 mW, top 164.624 mW
     - tile 19.860 mW, top 164.628 mW (+0.002%)
     - yes
   * - new register on a scan chain
     - (no new register)
     - chain 2, 3,738 flops
     - yes
   * - spares used and free, distance to a cluster
     - top 370 free, 19.8 um
     - top 12 used, 358 free, 19.8 um; tile 416 free, 9.6 um
     - yes

Spares of the top after the ECO (``make spares`` on the released DEF):

.. list-table::
   :header-rows: 1

   * - cell
     - used
     - free
   * - SDFHx1
     - 1
     - 36
   * - AO22x1
     - 3
     - 34
   * - NOR2x1
     - 3
     - 34
   * - INVx2
     - 3
     - 71
   * - NAND2x1
     - 1
     - 36
   * - AOI21x1
     - 1
     - 36
   * - AND2x2, OAI21x1, XNOR2x1
     - 0
     - 37 each

A trial in the tile, not released, took a changed compare of the score
slot (``tests/eco_trial_tile.patch``) through ``make tile-metal-eco``. It
became one pin of an AND4 moved onto an existing net, with no spare. ``make
tile-metal-eco-abstract`` and ``make tile-metal-eco-top-merge`` then wrote
the ECO'd tile's views, with the released pins, and merged the released top
with the ECO'd tile's GDS. The tile passed sign-off's frozen, equivalence,
routing and slack checks, and the merged top its drc, lvs and slack checks,
on the second try (run record Tile ECO trial).

Targets and results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the release 1.3 runs of both levels, ``make signoff``
from a clean checkout of commit ab1bf7d, with extracted parasitics at SS,
TT and FF: the tile as released in 1.2 and the top as its metal-only ECO.
Own checks ran on the same layouts in the same ``make signoff`` (run record
Release 1.3).

+----------------------------+------------------+--------------------------------+--------------------------------+
| target                     | limit            | tile                           | top                            |
+============================+==================+================================+================================+
| setup slack, func and      | >= 0             | +22.8 ps                       | +13.4 ps; flat across both     |
| shift, SS                  |                  |                                | levels +11.8 ps with the       |
|                            |                  |                                | timer's joint switching on     |
|                            |                  |                                | (own check)                    |
+----------------------------+------------------+--------------------------------+--------------------------------+
| hold slack, every corner   | >= 0             | +8.6 ps                        | +9.4 ps; flat +7.3 ps (own     |
|                            |                  |                                | check)                         |
+----------------------------+------------------+--------------------------------+--------------------------------+
| static IR drop per rail at | tile 0.6%, top   | 0.47% VDD, 0.49% VSS           | 0.79% VDD, 0.99% VSS           |
| the workload's power       | 1.8%             |                                |                                |
+----------------------------+------------------+--------------------------------+--------------------------------+
| IR drop at 1.25 times peak | 3%               | 1.85% on the worst rail (own   |                                |
| power, both levels added   |                  | check)                         |                                |
+----------------------------+------------------+--------------------------------+--------------------------------+
| clock insertion from the   | 650 ps           | 151 ps on average inside the   | 255 to 304 ps (TT), flat (own  |
| pin to any flop            |                  | tile (SS, sign-off)            | check)                         |
+----------------------------+------------------+--------------------------------+--------------------------------+
| clock skew                 | 60 ps in a tile, | 16.8 ps in a tile (TT, own     | 48.7 ps across the hierarchy   |
|                            | 120 ps across    | check)                         | (TT, own check)                |
|                            | the hierarchy    |                                |                                |
+----------------------------+------------------+--------------------------------+--------------------------------+
| SLVT share                 | 28% of cells     | 19.5% (4,809 of 24,682 cells)  | 18.7% overall (own check)      |
+----------------------------+------------------+--------------------------------+--------------------------------+
| sample port to every       | 5 cycles         | 4 cycles (own check on the     |                                |
| tile's first register      |                  | netlists)                      |                                |
+----------------------------+------------------+--------------------------------+--------------------------------+
| search time, coarse window | 4,608 cycles     | 4,472 cycles (bench workload   |                                |
| start to skew word         |                  | run)                           |                                |
+----------------------------+------------------+--------------------------------+--------------------------------+
| skew accuracy, -0.9 to     | 1/32 sample      | worst 0.027 sample at N = 40   |                                |
| +0.9 sample, 15 dB SNR     |                  | (run record Reference model    |                                |
|                            |                  | skew sweep)                    |                                |
+----------------------------+------------------+--------------------------------+--------------------------------+
| DRC, LVS, router           | clean            | clean                          | clean                          |
+----------------------------+------------------+--------------------------------+--------------------------------+
| power at TT on the         |                  | 19.86 mW                       | 164.63 mW with the eight tiles |
| workload window            |                  |                                |                                |
+----------------------------+------------------+--------------------------------+--------------------------------+
| cells                      | 80,000 tile,     | 22,956 synthesized, and 416    | 12,223 of its own in the 1.3   |
|                            | 40,000 top       | spares                         | synthesis; the layout keeps    |
|                            | (twice the plan) |                                | 1.2's cells and 370 spares, 12 |
|                            |                  |                                | of them used                   |
+----------------------------+------------------+--------------------------------+--------------------------------+
| die                        | square tile, 2:1 | 69.12 x 69.12 um               | 336.48 x 168.24 um             |
|                            | top              |                                |                                |
+----------------------------+------------------+--------------------------------+--------------------------------+

Release 1.2
-----------

Release 1.2 adds spare cells to both levels and a metal-only ECO stage, so
that a functional fix after tape-out needs new metal and via masks only.
The tile holds 416 spares in 16 clusters of 26 cells on a four by four
grid, and the top 370 in 37 clusters of 10 on the centre lines of its
margins, channels and spine. They are inverters, NAND2, NOR2, AND2, AOI21,
OAI21, XNOR2 (and in the tile OR2, XOR2 and a buffer), AO22, the design's
scan flop and, in the tile, the hypotheses' clock gate. All are LVT at the
smallest allowed drive, with inputs tied low and outputs open, off the clock
tree and the scan chains (specification, Spare cells). Every logic cell lies
within 9.6 um of a cluster in the tile (limit 15 um) and 19.8 um at the top
(limit 25 um), as ``make spares`` measures on the final DEF.

``make top-metal-eco`` (or ``make tile-metal-eco``) takes changed RTL into
the released layout. It rebuilds the release from commit 2141a80 and checks
its DEFs against the release runs' checksums, synthesizes the new RTL, maps
the new logic onto the nearest free spares (``flow/eco/patch.py``), and lets
the router rewire and reroute only the touched nets, refusing any change to
cells or fill. ``make top-metal-eco-signoff`` judges it with sign-off's
frozen, equivalence, routing, antenna and slack checks (integration notes,
Spare cells and metal-only changes). The stage was proved once in a scratch
copy on a trial change at the top, one more sticky status bit and its read
path (``tests/eco_trial_top.patch`` until 1.3). It took four spares and one
pin of an old gate, moved no cell, rerouted 11 nets, and passed sign-off's
frozen, equivalence, routing and slack checks (setup +13.4 ps, hold +9.4 ps,
run record Release 1.2). That trial patch is retired in release 1.3, whose
STALLED bit takes STATUS[4], and it stays in the history at commit c367646.

The function is unchanged. The locked bench passes, the equivalence check
proves both final netlists equal to their RTL, and ``make tile-equiv-1.0``
passes. Two layout settings moved with the spares. The tile's repair works
to 5 ps of setup margin, which the clusters' obstacles had eaten. The top's
ECO stage reads the SDC again once the route is extracted, so that its port
budgets take sign-off's reference register. Before that fix a ring input
missed hold at TT by 2.8 ps (run record Release 1.2).

A clean checkout of commit 2141a80, built by ``make signoff
SIGNOFF_FLAGS=--record``, ends both levels in SIGNOFF PASS (tile 27
passed, top 29 passed), and the project's own checks all passed. In the same
checkout moved on to c367646, which adds the ECO stage, documents and that
record, ``make signoff SIGNOFF_FLAGS=--release`` built no stage and passed
both levels again (tile 28 passed, top 30 passed). The 1.2 layouts had
their record and release DRC draws and a second seed each, all clean.

Against release 1.1 (figures of those runs):

.. list-table::
   :header-rows: 1

   * - target of release 1.2
     - release 1.1
     - release 1.2
     - met
   * - spares, at least 400 in the tile and 240 at the top
     - none
     - 416 and 370
     - yes
   * - distance to a cluster, at most 15 um (tile) and 25 um (top)
     - no clusters
     - 9.6 um and 19.8 um
     - yes
   * - sign-off setup at SS, at least +15 ps
     - tile +20.2 ps, top +37.7 ps
     - tile +22.8 ps, top +16.8 ps
     - yes
   * - sign-off hold at every corner, not negative
     - tile +7.7 ps, top +8.6 ps
     - tile +8.6 ps, top +9.4 ps
     - yes
   * - flat timing with joint switching, func
     - setup +13.7 ps, hold +7.3 ps
     - setup +11.8 ps, hold +7.3 ps
     - yes
   * - drop per rail within each level's limit (0.6%, 1.8%)
     - tile 0.416% / 0.383%, top 0.760% / 1.001%
     - tile 0.469% / 0.487%, top 0.787% / 0.992%
     - yes
   * - summed drop at 1.25 times the power, at most 3%
     - 1.771%
     - 1.850%
     - yes
   * - SLVT share, at most 28%
     - 14.6%
     - 18.7%
     - yes
   * - outline goals, die areas as in 1.1
     - tile 4,777.6 um2, top 56,609 um2
     - the same
     - yes
   * - power at TT, at most 2% above 1.1
     - tile 19.65 mW, top 162.88 mW
     - tile 19.86 mW, top 164.62 mW (+1.1% each)
     - yes
   * - bench as locked, equivalence, cells within the ceiling
     - pass
     - pass (22,956 and 12,347 synthesized cells)
     - yes

Not among the targets, the cell area grew 1.7% in the tile (3,473.3 to
3,533.8 um2, 57 um2 of it spares) and 6.8% at the top (2,685.1 to
2,868.0 um2, 49 um2 of spares and about 850 more hold buffers), and the
wire length 3.4% and 8.7%. The top's setup margin fell by 21 ps, because
the hold buffers that the corrected budgets call for sit on the sample
port's inputs too.

Drop maps
~~~~~~~~~

The maps show the static drop per rail at the workload's power, drawn by
``make ir-maps`` from each level's release 1.2 sign-off run and committed
with the record of those runs (commit c367646). Release 1.3 has the same
per-rail figures. Red is the level's share of the limit, 4.2 mV (0.6%) in
the tile and 12.6 mV (1.8%) at the top, where the tiles are grey.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
   * - tile, worst 3.28 and 3.41 mV
     - .. image:: images/ir_ske_tile_VDD.png
     - .. image:: images/ir_ske_tile_VSS.png
   * - top, worst 5.51 and 6.95 mV
     - .. image:: images/ir_corvus_ske_VDD.png
     - .. image:: images/ir_corvus_ske_VSS.png

Release 1.1
-----------

Release 1.1 closes the tiles' 40-bit accumulator loops under a timer that
times the inputs of a gate that carry one signal as switching together.
Release 1.0 read them up to 39.7 ps short that way, depending on the tile
copy's instance name. Each sum is now split at its term's width, and the
high bits are chosen among plus one, minus one and as they stand, so the
sign bit reaches no high bit twice. The loops then read +18.3 ps with that
model and +18.9 ps without, alike under every copy name, and the flat
checks run with the timer's default again (run record Release 1.1). The
function is unchanged, because the final tile netlist is proved equal both
to the 1.1 RTL and to the RTL of release 1.0.

Two layout fixes came with it, both at the top. The pins are placed clear
of the M5 supply straps, after three ring pins fell under one. A pair of M5
straps now stands just inside each end of the rows of every channel, where
rows had ended before the nearest strap (worst VSS drop 1.45% in 1.0,
1.00% in 1.1).

A clean checkout of commit b83329f, built by ``make signoff
SIGNOFF_FLAGS=--record``, ends both levels in SIGNOFF PASS (tile 27 passed,
top 29 passed, the lock and the outline goals included, the record check
writing ``runs/signoff.csv``), and the project's own checks all passed. In the
same checkout at 52f3ea2, which adds that record, ``make signoff
SIGNOFF_FLAGS=--release`` built no stage and passed both levels again
(tile 28 passed, top 30 passed, the record check included). On the 1.1
layouts four DRC draws of the tile and three of the top were clean (run
record Release 1.1).

Against release 1.0:

.. list-table::
   :header-rows: 1

   * - target of release 1.1
     - release 1.0
     - release 1.1
     - met
   * - flat setup, SS, func, timer's joint switching on
     - -39.7 ps (accumulator loop, 3 of 8 copies)
     - +13.7 ps (a ``q_lag_diff`` product); loops +18.3 ps
     - yes
   * - tile's own session, same model
     - +22.6 ps on the loops
     - +18.3 ps on the loops, +13.7 ps over all paths
     - yes
   * - sign-off setup at SS, at least +15 ps
     - tile +20.6 ps, top +22.8 ps
     - tile +20.2 ps, top +37.7 ps
     - yes
   * - sign-off hold, as in 1.0
     - tile +7.9 ps, top +8.3 ps
     - tile +7.7 ps, top +8.6 ps
     - yes, tile 0.2 ps lower
   * - power at TT, within 2%
     - tile 20.09 mW, top 166.45 mW
     - tile 19.65 mW (-2.2%), top 162.88 mW (-2.1%)
     - lower by more than 2%
   * - cell area, within 2%
     - tile 3,444.6 um2, top 2,686.2 um2
     - tile 3,473.3 um2 (+0.8%), top 2,685.1 um2 (-0.04%)
     - yes
   * - SLVT share, within 2%
     - 17.3%
     - 14.6%
     - lower by more than 2%
   * - drop per rail, within 2%
     - tile 0.445% / 0.475%, top 1.224% / 1.446%
     - tile 0.416% / 0.383%, top 0.760% / 1.001%
     - lower by more than 2%
   * - outline goals
     - tile 4,777.6 um2 (4,860), top 56,609 um2 (57,410)
     - the same
     - yes
   * - bench as locked, equivalence with the RTL
     - pass
     - pass; the tile also equals the 1.0 RTL
     - yes

Power, the SLVT share and the drop moved by more than 2%, all downwards,
so they lie outside a band of 2% read both ways. The tile's combinational
power fell from 9.52 to 9.06 mW, now that the sign's twenty bits no longer
enter an adder every beat. The tile has 3,657 SLVT cells against 4,300, and
the new straps feed the channels' row ends. Which nets and paths gave up
the toggles and the SLVT cells was not traced. No figure is worse than in
1.0, save the tile's hold by 0.24 ps and the top's wire length (see run
record Release 1.1).

Release 1.0
-----------

Release 1.0 was signed off at both levels from a clean checkout of commit
8976dba (``make signoff SIGNOFF_FLAGS=--release``, tile 28 passed, top 30
passed, run record Release 1.0). On the 1.0 layouts four DRC draws of the
tile and six of the top were clean (run record Release 1.0). Its weak point,
the accumulator loops under joint input switching, is removed in release
1.1.

RTL freeze
----------

The RTL is frozen at commit ca18053. Later changes need a reason from a
report, a review or a failing test. Release 1.1 changed the accumulators of
``rtl/ske_hypothesis.sv`` (commit 5486635), for the reason given in run
record Release 1.1, with the function proved unchanged. Release 1.3 made the
two functional changes of its section, the sticky STATUS.STALLED bit and ID
version 2, in ``rtl/ske_regs.sv`` and the one port connection in
``rtl/corvus_ske.sv``. Release 1.4 added clock gates for the register
groups that the power breakdown found clocked at every edge with no change
of data (commits 0e8940a and 438c6a1, run record Release 1.4). They change
no function: the locked bench passes unchanged, each final netlist is proved
equal to the 1.4 RTL, and the own accumulator check compares the gated
accumulators with plain sums.

Release 1.8 leaves ``rtl/`` at release 1.6's RTL and makes its change of
function, valid-mode sums, in ``eco/valid_mode.patch``, which make applies
to a copy. The reason is the specification's new rule for the sums, and
the locked bench stays the frozen design's.
