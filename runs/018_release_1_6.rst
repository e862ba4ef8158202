Release 1.6
===========

Release 1.6 recovers the tile's area at the 1.6 GHz grade, so that the tile
starts at the specification's 68% or less in its locked 69.12 um outline.
Function, ports, outline, bench, workload, constraints and the release 1.5
goals are kept. The tile starts at 66.4% of its core, against 74.7% in
release 1.5. Sign-off figures below come from whole runs, ``make signoff``
from a clean clone that stands beside the lock, unless another run is
named.

What changed
------------

* The filter's four products of a sample are one radix-4 Booth carry-save
  tree, whose pair (bits 17:6) and the carry of bits 5:0 are registered in
  place of eight 16-bit products a hypothesis.
* The squares of Qf and I are formed in the stage of their difference, from
  samples held one stage. ``q_lag_diff`` is 20 bits, the width of its
  product.
* The magnitude unit forms its operands at load, squares a and then b with
  one 32 x 5 multiplier, takes a non-restoring radix-4 root and keeps the
  last score in the root register. The report's slot delay is derived from
  the unit's last-score cycle.
* The score slot reads the tile's first index from the front's register.
* The floorplan sets the tile side to 69.12 um. The floorplan check counts
  the start from the floorplan's DEF and holds it to 68%.
* A Vt recovery stage between routing and the final views
  (``flow/ske_tile/vt.tcl``), and a setup repair margin of 12 ps from the
  comparison of the router's timing with sign-off's.
* No pipeline stage was added or removed, so the sample latency stays
  4 cycles. The search takes 4,470 cycles on the workload (4,472 before),
  because the slot opens one cycle earlier in each pass.

Measure first
-------------

``make area-table`` splits the tile's cell area by unit and cell class, at
synthesis (flops counted as their scan twins) and after placement repair,
with the registers of each group counted (``runs/area``). Release 1.5 at
synthesis, largest lines first:

.. list-table::
   :header-rows: 1

   * - line of the table
     - release 1.5
     - release 1.6
   * - magnitude unit
     - 538.3 um2 (608 flops)
     - 425.9 um2
   * - five hypotheses' FIR (product registers 640 flops, 233.2 um2)
     - 1,262.1 um2
     - 1,057.4 um2 (250 flops)
   * - five hypotheses' tone terms and accumulators (squares 190 flops)
     - 1,203.2 um2
     - 1,135.4 um2
   * - front (I squares 45 flops)
     - 322.9 um2
     - 307.9 um2
   * - coefficient registers, report, clock gates, other
     - 170.9 um2
     - 174.0 um2
   * - tile at synthesis
     - 3,497.5 um2
     - 3,100.4 um2
   * - tile after placement repair
     - 3,633.7 um2
     - 3,275.1 um2
   * - start with spares, over 4,777.6 um2
     - 74.7%
     - 66.4%

Registers were 35% of the tile (1,210 um2 with scan), so the changes went
first to registers that hold intermediate results: the products, the
squares, the magnitude unit's staging and product registers.

Attempts
--------

Each change was priced at synthesis and placed before it was kept. The
figures of a single synthesis move by up to 5 um2 a unit from run to run.

.. list-table::
   :header-rows: 1

   * - change
     - synthesis (um2)
     - after repair (um2)
     - placed setup
     - kept
   * - Booth carry-save tree (b933623)
     - -86.3
     - -62.0
     - +16.7 ps
     - yes
   * - plain AND-array tree, 33 rows and 8 levels
     - -7
     - +68
     - +15.7 ps
     - no
   * - first Booth tree, 7 levels
     - n/a
     - n/a
     - -68 ps
     - fixed: the last digits' carries are counted apart and join a free
       place, which gives 6 levels
   * - squares in the stage of their difference (a90c109)
     - -192.4
     - -176.1
     - +16.2 ps
     - yes
   * - the same written as squarers
     - tile 3,289.7 against 3,218.8
     - not placed
     - n/a
     - no
   * - the same as (x + y)(x - y)
     - tile 3,383.2 against 3,218.8
     - not placed
     - n/a
     - no
   * - ``q_lag_diff`` at 20 bits
     - -19.6 (mostly spread)
     - -19.2
     - +13.6 ps
     - yes
   * - magnitude: operands at load
     - -27.4
     - -26.9
     - +14.6 ps
     - yes
   * - magnitude: one 32 x 5 multiplier, a then b
     - -22.6
     - -21.3
     - +11.2 ps
     - yes
   * - magnitude: non-restoring root, two chained additions
     - -53.4
     - -53.1
     - +13.7 ps
     - replaced
   * - magnitude: last score in the root register
     - -16.3
     - -17.4
     - +14.7 ps
     - yes
   * - magnitude: second root addition for both signs of the first
     - +40.7
     - +40.8
     - +20.5 ps
     - yes, sign-off read +14.2 ps without it

The magnitude unit's budget was the smaller of (4,608 - 4,472) / 2 and
(480,920 / (167.64 x 0.625) - 4,472) / 2, 59 cycles a pass. The unit holds
its last score 16 H + 15 cycles after start, one cycle later than before,
and the slot derived from it (7 + 16 H + 15 + 1) opens at 103 cycles, one
earlier than the old constant of 104.

Timing and the Vt mix
---------------------

With both datapath changes the tile started at 66.3%, but at the 5 ps
repair margin of release 1.5 it read +12.2 ps at SS in sign-off, below the
+15 ps goal. A repair margin of 12 ps gave +17.7 ps, and the tile then held
35.4% SLVT cells, over the project's 18.7% and the specification's 28%.
Synthesis alone mapped 33% SLVT, 42% in the filter, because the Booth tree
and the squares now fill their stages.

.. list-table::
   :header-rows: 1

   * - trial
     - start
     - router setup
     - tile SLVT
     - result
   * - leakage price 0.12 in synthesis
     - 64.4%
     - -5.2 ps placed
     - 34.0% placed
     - no
   * - leakage price 0.2
     - 65.8%
     - +7.0 ps placed
     - 19.6% synthesized, 29.6% placed
     - no, repair swaps back
   * - price 0.2, repair keeps each cell's Vt
     - 65.8%
     - -11.2 ps routed
     - 15.4%
     - no, misses setup
   * - skew bound 25 ps in the tree
     - 66.3%
     - +14.8 ps routed
     - 35.9%
     - no
   * - five tree levels, three rows registered
     - 67.9%
     - +19.5 ps routed
     - 29.9%
     - no, 80 um2 more
   * - the same, Vt kept in repair, price 0.2
     - 68.3%
     - +10.4 ps routed
     - 12.9%
     - no, 74% final
   * - Vt recovery after routing
     - 66.3%
     - +12.0 ps routed
     - 35.4% to 15.3%
     - yes

The recovery (``make tile-vt``) swaps each SLVT cell to LVT on the routed
database, most slack first, and takes the swap back if a path through the
cell falls under its margin or the worst setup or hold slack falls under
its floor. The flavours share footprint and pins, so nothing is rerouted.
Three fixes followed from sign-off and the flat check:

* At a 12 ps margin the worst sign-off path became ``tile_id`` to
  ``score_index`` at +9.9 ps, a spine input's half-period budget against
  225 ps of logic. The report now reads the tile's first index from the
  front's register (e4003fb).
* Sign-off then read +14.2 ps where the router read 12.0, because the
  recovery brings many paths to its margin at once. The margin is 15 ps
  (4c86892), and sign-off read +17.5 ps.
* Flat timing with joint input switching read an accumulator loop of
  ``u_tile_7`` at +0.6 ps (the tile alone +15.1 ps). The loops' fan-in and
  the high gates' enables keep their cells (cc36b12, 1ec922a), and flat
  timing read +14.4 ps.

Router against sign-off
-----------------------

``make timing-compare`` times the tile's 20 worst endpoints at SS with the
router's own extraction and again with sign-off's parasitics, beside
sign-off's slack of each. In release 1.5 sign-off read 5.2 ps above the
router on average (2.7 to 8.9 ps), and with sign-off's parasitics the
router's timer read within 0.7 ps of sign-off on average. On the same DEF
and rules, the router's extraction gives 14.839 pF of net capacitance and
sign-off's 13.260 pF (+11.9%), and sign-off sets the via resistances,
which adds about 2% of resistance. Derates, pessimism removal, libraries
and clocks agree: the launch and capture clocks move by about 1 ps between
the two parasitic sets. The repair margin is the 15 ps goal less the
smallest difference, and the Vt recovery keeps 15 ps in the router's own
timing.

On the release 1.6 tile of the record run
(``runs/timing/ske_tile.compare.release_1_6.rst``) sign-off reads 4.1 ps
above the router on average (2.6 to 6.2 ps), and 0.3 ps above the router's
timer with sign-off's parasitics. The data paths carry the difference
(3.6 to 6.2 ps), the clocks about 1 ps each way:

.. code-block:: text

   timing compare: worst setup slack 15.00 ps with ske_tile.slow.spef
   timing compare: worst setup slack 17.32 ps with SS.spef
   timing compare: sign-off +4.1 ps on average against the router (+2.6 to +6.2) over 20 endpoints

Two rows of the table change their startpoint between the two parasitic
sets, so their split into clock and data does not apply.

Whole runs
----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 0c0b4ff
beside the lock passed both levels in 35 minutes, with the lock check and
every own check passing:

.. code-block:: text

   SIGNOFF PASS ske_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corvus_ske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   tile start: tile starts at 66.4% (3171.9 um2 of cells with scan flops and spares), within 68.0%
   PASS vt_share: 17.0% SLVT (36713 of 216370 cells, tile counted 8 times), limit 18.7%
   PASS flat timing func slow setup: worst slack +14.4 ps
   PASS ir_sum: worst rail 1.627% of the supply at 1.25 times the workload power over 2 levels, limit 3%

The same clone moved on to ff09df9 (the record, power tables, documents
and the ECO stage's base) ran ``make signoff SIGNOFF_FLAGS=--release`` in
31 minutes. No stage was rebuilt, and both levels passed with the record
check, every own check passing and the generated pictures unchanged:

.. code-block:: text

   SIGNOFF PASS ske_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS corvus_ske: 30 passed; not applicable: frozen, antenna, rebuilt, faults

An earlier record run at cc36b12 was stopped after its first checks, once
the review of the Vt stage (DP-06, DP-07) called for the hold floor and the
high gates' enables, which change the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - tile start / final utilization
     - 74.7% / 78.5%
     - 66.4% / 70.8%
   * - tile cells at synthesis, cell area in sign-off
     - 24,511, 3,728.0 um2
     - 22,264, 3,360.4 um2
   * - tile power at TT on the workload
     - 20.538 mW
     - 17.441 mW
   * - top power, energy per search
     - 167.64 mW, 468,540 pJ
     - 142.96 mW, 399,405 pJ
   * - setup at SS, tile and top
     - +18.5 ps, +22.9 ps
     - +17.5 ps, +31.9 ps
   * - hold, tile and top
     - +9.5 ps, +10.9 ps
     - +8.0 ps, +9.5 ps
   * - flat setup and hold
     - +10.8 ps, +10.1 ps
     - +14.4 ps, +8.3 ps
   * - SLVT overall (tile, top)
     - 15.5% (15.5%, 15.2%)
     - 17.0% (17.1%, 15.4%)
   * - IR drop, tile and top worst rail, summed at 1.25 times
     - 0.58%, 1.02%, 2.00%
     - 0.43%, 0.87%, 1.63%
   * - clock insertion, skew in a tile and overall (TT)
     - 254 to 292 ps, 14.9 ps, 38.2 ps
     - 255 to 298 ps, 15.4 ps, 43.2 ps
   * - spares and farthest cell, tile and top
     - 520 at 8.31 um, 600 at 19.06 um
     - 520 at 8.29 um, 600 at 19.12 um
   * - top cell area, hold buffers
     - 2,849.4 um2, 2,681
     - 2,913.3 um2, 2,994
   * - search on the workload
     - 4,472 cycles
     - 4,470 cycles

The power fell with the registers: register clock pins 4.16 to 3.10 mW and
register data 3.90 to 2.87 mW in the tile (``runs/power/release_1_6``).
Leakage rose from 0.052 to 0.061 mW with the SLVT share, and repair buffers
from 0.31 to 0.51 mW with the 12 ps margin. The top's own cells rose from
3.33 to 3.44 mW, because its hold repair added 313 buffers, most on the scan
paths, against the new tiles' faster clock-to-output views.

What went unchecked
-------------------

* The start and the final utilization are computed by the project's own
  floorplan check and sign-off's utilisation figure. Sign-off has no start
  figure.
* The Vt stage keeps the accumulator loops' cells, but the joint switching
  probe still reads only the D pins of the loops, not the high gates'
  enables (DP-07). A trial that forces the stage to stop on hold was not
  built (DP-06).
* The magnitude unit's step counts and the drain of 7 cycles hold the slot
  right only while SQUARE_STEPS does not exceed ROOT_STEPS and the front's
  pipeline keeps its depth (DP-03, DP-04). The slot check covers both at
  the current values.
* Energy and power rest on one run of the workload, as before.
* DRC runs on sampled windows, and ASAP7 has no LVS deck.
