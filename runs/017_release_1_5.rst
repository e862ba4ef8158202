Release 1.5
===========

Release 1.5 is the 1.6 GHz speed grade of release 1.4: the same RTL, ports,
outline and locked bench, built from synthesis and signed off at a core
clock of 625 ps. The core ports keep release 1.4's delays outside the block
in ps (Interface, Timing at the ports). Sign-off figures below come from
whole runs, ``make signoff`` from a clean clone that stands beside the lock,
unless another run is named.

What changed
------------

* Constraints, design files and the own RTL checks at 625 ps. The top's
  core port delays are written in ps (305.1 and 271.2), the tile's spine
  budgets stay half the period.
* Sign-off configurations carry the release's goals: period at most
  0.625 ns at both levels, tile power at most 21.07 mW, energy per search at
  the top at most 480,920 pJ, setup at least +15 ps and hold at least 0.
* Tile floorplan starts at 71% (73.2% of the area), so that the side stays
  69.12 um.
* Tile tree stage keeps 10 sites free beside each clock buffer.
* Top placement holds the ring within 30 um of its pins, and the ECO
  repairs the ring inputs' hold without the 20 ps guard band (run record
  Ring clock spread).
* Every top stage target builds the tile's abstract first.
* No RTL change. No pipeline stage was added, so the sample latency
  (4 cycles) and the search's cycle counts (4,472 on the workload) are
  those of release 1.4.

Measure first
-------------

``make period-table`` times a level's placed database (placement
parasitics, ideal clock) and its final layout (extracted, propagated clock)
at SS in mode func, and counts the failing endpoints by unit and path
class. On the layouts of release 1.4's record run with the 625 ps
constraints (``runs/timing/*.release_1_4_at_625.rst``):

.. code-block:: text

   tile placed: worst setup slack -36.89 ps, total -13665.7 ps, 615 endpoints
   tile routed: worst setup slack -35.55 ps, total  -8190.0 ps, 567 endpoints
   top placed:  worst setup slack -20.42 ps, total   -307.5 ps,  44 endpoints
   top routed:  worst setup slack -32.79 ps, total   -354.4 ps,  30 endpoints

.. list-table::
   :header-rows: 1

   * - class (routed)
     - endpoints
     - worst (ps)
     - depth
     - cell, wire (ps)
     - what limits it
   * - tile FIR products
     - 219
     - -33.3
     - 12 to 19
     - 586 to 592, 2 to 3
     - logic depth (one 8 x 8 product a stage)
   * - tile lag-one terms
     - 66
     - -35.5
     - 12 to 16
     - 601 to 612, 2 to 3
     - logic depth (10 x 11 product)
   * - tile FIR recombination
     - 71
     - -30.3
     - 15 to 19
     - 585 to 608, 2 to 3
     - logic depth (four-input sum, rounding, saturation)
   * - tile square-law terms
     - 78
     - -28.5
     - 12 to 16
     - 579 to 608, 2 to 7
     - logic depth (10 x 10 square)
   * - tile tone sums
     - 62
     - -26.6
     - 15 to 19
     - 568 to 581, 5 to 6
     - logic depth, and the I term's select (fanout 26 to 29 from
       ``i_delay``)
   * - tile magnitude
     - 71
     - -28.2
     - 15
     - 594, 4
     - logic depth
   * - tile accumulator loops
     - 18
     - -15.8
     - 14 to 15
     - 566 to 600, 1 to 6
     - a one-cycle loop that cannot be pipelined
   * - top sample port paths
     - 14
     - -32.8
     - 8
     - 249, 6
     - 305 ps outside the block, and the ingress registers clocked 61 ps
       before the mean arrival from which the port delay counts
   * - top search
     - 12
     - -31.4
     - 16
     - 564, 30
     - logic depth (fit result into the skew word)
   * - top ring bridge, coefficient generator, divider, tile pins
     - 1 each
     - -13.1 to -5.5
     - 3 to 16
     - 544 to 583, 3 to 28
     - logic depth; the tile pins' path is the tile's own clock-to-output
       and input arcs (setup -16 ps in the view)

Clock-gate enables, coefficient banks, the front's other registers, the
report, the spine, the ingress's own registers and the reset synchronizers
had no failing endpoint. In every tile class wire was under 7 ps and the
clock part under 29 ps, so neither placement distance nor the tree limits
the tile: each stage holds 560 to 610 ps of cells, which synthesis and
repair had sized for 678 ps.

Fix at the cause
----------------

The largest need is the tile's cell delay per stage, about 40 ps on the
worst classes. Synthesis maps for the period that the SDC gives, so the
first step was a build from synthesis at 625 ps, judged at placement,
before any RTL change. Its estimate missed 625 ps by 8 ps, as it missed
678 ps by 8 ps in release 1.4, and the placed tile met the period with
+14.1 ps, so no class needed a new stage:

Synthesis gave 24,511 cells, 3,316 of them registers, in 3,255.8 um2,
and its layout estimate missed 625 ps by 8 ps (the synthesis log's lines
are in the tools' notes, Log excerpts). Placement and routing then read:

.. code-block:: text

   tile: worst slack max 14.11            (placement, 69.12 um)
   tile: detailed_route: worst slack max 15.43

The cells grew from 23,164 to 24,511 and the area with scan flops from
3,367.5 to 3,497.5 um2 (+3.9%). At the 70% start that rounds to a 71.28 um
side, which fails the locked die area (4,860 um2), so the start went to
71%, the lowest that rounds to 69.12 um. The tile then starts at 73.2% and
routes with no violation at 79%.

The accumulator loops close as written: the worst accumulator endpoint of
the release 1.5 tile is +20.9 ps placed and none is under 25 ps routed
(``runs/timing/ske_tile.release_1_5.rst``). The loops were not
restructured, the high-bit gates keep their enable from the registered low
bits, and no architecture review was needed.

At the top the same rebuild closed every class. The sample port paths keep
their 305.1 ps outside the block and end at +21.2 ps in sign-off.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - cause
     - fix
     - result
   * - 1, flow at 625 ps, 70% start
     - 130 um2 more cell area from synthesis
     - start 71%
     - 71.28 um side, over the outline goal (flow only)
   * - 2, start 71%
     -
     -
     - tile sign-off (``--only``): setup +18.7 ps, hold +9.3 ps, power
       20.528 mW
   * - 3, top at 625 ps
     - the top read release 1.4's tile view, which ``make top-final``
       did not rebuild
     - tile view rebuilt, and every top stage target now builds it first
     - sign-off had failed ``min_period`` at ``u_tile_0/clk`` by 35.6 ps;
       then setup +23.5 ps, hold +8.2 ps
   * - 4, first whole run (clean clone of 56a83b6)
     - two leaf clock buffers side by side on one stretch of rail
     - 10 sites kept free beside each clock buffer
     - tile FAIL, drop 0.603% on VDD (limit 0.6%), 4.22 mV at
       ``clkbuf_leaf_5__03323_``; then 0.58%
   * - 5, ring placement
     - ring_clk registers in two groups 17 ps apart
     - ring within 30 um of its pins, guard band removed
     - ring spread 3.4 ps (SS), 3.9 ps (FF), run record Ring clock spread
   * - 6, whole run (clean clone of fdfa550), the record run
     -
     -
     - see below

The drop map of attempt 4 shows the tile at 2 to 3 mV everywhere but one
rail segment, where ``clkbuf_leaf_5__03323_`` and ``clkbuf_leaf_2_clk``
(both BUFx12) stood 0.8 um apart beside the ``tone_a`` registers of
hypothesis 2. With the spacing the worst point is 4.05 mV (0.58%).

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of fdfa550 in a
folder beside the lock took 36 minutes and ended both levels in SIGNOFF
PASS, the lock check included (tile 27 passed, top 29 passed), with every
own check passing:

.. code-block:: text

   figures: ... power_mw=20.538 period_ns=0.625 setup_slack_ns=0.018492 hold_slack_ns=0.009528 ...
   SIGNOFF PASS ske_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=167.64 period_ns=0.625 setup_slack_ns=0.022904 hold_slack_ns=0.010905 ... energy_per_search_pj=4.6854e+05
   SIGNOFF PASS corvus_ske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing func slow setup: worst slack +10.8 ps, smp_first to u_ingress.beat_count[4]$_SDFFE_PP0P_/D
   PASS flat timing func fast hold: worst slack +10.1 ps
   PASS clock tree typical: insertion 254.0 to 292.2 ps, skew 14.9 ps in u_tile_1, 38.2 ps overall
   PASS vt_share: 15.5% SLVT (36043 of 232413 cells, tile counted 8 times), limit 18.7%
   PASS ir_sum: worst rail 2.004% of the supply at 1.25 times the workload power over 2 levels, limit 3%

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - goal
   * - period
     - 678 ps
     - 625 ps
     - 625 ps
   * - tile power at TT
     - 18.502 mW
     - 20.538 mW
     - 21.07 mW
   * - block power at TT
     - 151.061 mW
     - 167.636 mW
     -
   * - energy per search
     - 458,020 pJ
     - 468,540 pJ
     - 480,920 pJ
   * - setup at SS, tile / top
     - +24.2 / +32.2 ps
     - +18.5 / +22.9 ps
     - +15 ps
   * - hold, tile / top
     - +3.7 / +6.3 ps
     - +9.5 / +10.9 ps
     - 0
   * - flat setup / hold
     - +17.4 / +9.4 ps
     - +10.8 / +10.1 ps
     - 0
   * - drop, tile / top (worst rail)
     - 0.44% / 0.92%
     - 0.58% / 1.02%
     - 0.6% / 1.8%
   * - summed drop at 1.25 times power
     - 1.70%
     - 2.00%
     - 3%
   * - SLVT, tile / top / overall
     - 14.5% / - / 14.2%
     - 15.5% / 15.2% / 15.5%
     - 28%, and 18.7% overall
   * - synthesized cells, tile / top
     - 23,164 / 12,142
     - 24,511 / 12,564
     - 80,000 / 40,000
   * - spares, tile / top
     - 520 at 8.31 um / 600 at 19.09 um
     - 520 at 8.31 um / 600 at 19.06 um
     - 416 at 9.6 um / 370 at 19.8 um

The SLVT share stays under the project's 18.7%, so that bar was not
moved. The tile's hold improved because the faster cells of synthesis at
625 ps left the repair more room, and the top's because the ring no longer
needs the guard band's buffers.

Release run
-----------

The same clone, moved on to b0b0cd0 (the record, the power tables, the
documents and the ECO stage's base at fdfa550), ran ``make signoff
SIGNOFF_FLAGS=--release`` in 35 minutes. No stage was rebuilt, and both
levels passed again with the record check (figures within 2% of
``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS ske_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS corvus_ske: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS ir_sum: worst rail 2.004% of the supply at 1.25 times the workload power over 2 levels, limit 3%

The ECO stage on the unchanged RTL gives the record run's top DEF back
(``make top-metal-eco-unchanged``: ``PASS metal eco: the RTL of fdfa550
gives the released top's DEF``).

Timing after
------------

``make period-table PERIOD_BELOW=25`` on the record run's layouts lists the
endpoints under 25 ps (``runs/timing/*.release_1_5.rst``). The router's own
timer, with one corner loaded, reads the tile 4 ps below sign-off (+14.3 ps
on an FIR recombination endpoint against sign-off's +18.5 ps), so the
table shows where the margin is, while sign-off's figure is the one judged.

.. code-block:: text

   tile placed: worst setup slack 14.11 ps, 286 endpoints under 25 ps
   tile routed: worst setup slack 14.27 ps, 216 endpoints under 25 ps
   top placed:  worst setup slack 38.80 ps, none under 25 ps
   top routed:  worst setup slack 16.84 ps, 10 endpoints under 25 ps

The tile's near-critical endpoints are spread over the FIR products,
recombination, lag and square terms of every hypothesis, as before, and the
top's over the spine (``u_ingress.beat_valid`` to the centre stream
registers), one tile-to-tile scan path and the sample ports.

Not checked
-----------

* The router's timer and sign-off's differ by about 4 ps in the tile. It
  was not traced, and the goals are judged on sign-off's figures.
* DRC runs on sign-off's sample of windows, and LVS traces metal and vias
  to the cells' pins (no ASAP7 LVS deck).
* The energy goal rests on one run of the workload; the saving of the
  high-bit gates depends on the data.
