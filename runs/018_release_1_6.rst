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

{{COMPARE_16}}

Whole runs
----------

{{WHOLE_RUNS}}

What went unchecked
-------------------

{{UNCHECKED}}
