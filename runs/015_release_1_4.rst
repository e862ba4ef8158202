Release 1.4
===========

Release 1.4 is a full build of the 1.3 function from synthesis, with the
power of the peak workload brought down. The bench is locked and passes
unchanged. Every figure below is sign-off's power check at TT on the
workload window (``signoff run ... --only power``), on the full build of the
commit named, unless another run is named.

What changed
------------

* RTL (the freeze's reason is the power breakdown below): clock gates behind
  ``ske_clock_gate``, scan-controllable, for every group of registers that
  holds through the workload window. In the tile, the coefficient banks,
  the coefficient input registers with the tile's first index, the score
  slot and the accumulators' high bits. At the top, the search's score
  pipeline, running maximum, pass data and results, the divider, the
  coefficient generator and the spine's three coefficient register groups.
  Specification, Scan and clock gating lists them.
* Tile flow: placement, tree and repair price the registers' clock power
  (``price_clock_power``, tools/README.rst), and the floorplan starts at
  70% so that the side stays at 69.12 um.
* Top flow: the tree's and the ECO's repairs aim at 15 ps of setup.
* Spares: five rows of clusters in the tile (520 spares), two clusters in
  each half of every channel, a denser spine line and five clusters at the
  change sites at the top (600 spares).
* Sign-off configurations carry the release's goals (power, setup, hold);
  ``make signoff`` holds the SLVT share to 18.7% and the spare distances to
  9.6 and 19.8 um.
* Own checks: the clock-gate check judges all 193 gates, and a new
  accumulator check compares one hypothesis with plain 40-bit sums.
* The ECO stage's base is this release, and CI checks that the stage on
  the unchanged RTL gives the released top DEF back. CI no longer rebuilds
  releases 1.2 and 1.3, and the tile's equivalence with the 1.0 RTL is
  retired, because the 1.4 registers behind the new gates hold where the
  1.0 registers followed their inputs, and the check ended with no answer
  (exit 2, "paired registers differ, but no port showed it").

Breakdown before
----------------

``make power-breakdown`` on the 1.3 RTL (tables in
``runs/power/release_1_3``, notes in ``runs/power/notes.rst``) gave 19.860 mW
for the tile and 5.701 mW for the top's own cells. In the tile, register
clock pins took 4.65 mW and the tree 2.33 mW. A flop with a quiet data pin
still draws 1.85 uW from its clock pin alone. 629 of the tile's flops and
1,510 of the top's saw every edge while their output changed on fewer than
1% of them (tile 1.16 mW, top 2.55 mW, which is 45% of the top's own power):

.. code-block:: text

   gen_hyp[].u_hypothesis.taps[]      160 flops   clocked-static 160   0.295 mW
   gen_hyp[].u_hypothesis.acc_b[]     200 flops   clocked-static 100   0.182 mW
   gen_hyp[].u_hypothesis.acc_a[]     200 flops   clocked-static  98   0.179 mW
   u_front.in_coef_data[]              35 flops   clocked-static  35   0.065 mW
   u_search.partial_product[]         140 flops   clocked-static 140   0.259 mW

Leakage was 0.052 mW of the tile's 19.860 mW, so the Vt mix costs no power
at TT worth a setup picosecond.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - cause from the breakdown
     - tile (mW)
     - top's own cells (mW)
     - flow setup, tile (ps)
   * - release 1.3 RTL (tile as 1.2)
     -
     - 19.860
     - 5.701
     - +18.4
   * - 1: gates for registers that hold (0e8940a)
     - static coefficient, slot and search registers
     - 19.090
     - 2.995
     - +17.7
   * - repair giving setup slack beyond 5 ps back for power, not kept
     - logic on paths with slack to spare
     - 19.05
     -
     - +14.0
   * - 2: clock power priced in placement and repair (97c1c1e)
     - clock tree and clock pins of the gated groups
     - 18.893
     -
     - +14.2
   * - 3: gates for the accumulators' high bits (438c6a1)
     - 200 static accumulator flops
     - 18.478
     -
     - +16.8
   * - spare patterns (f40380d, tile at 71.28 um)
     -
     - 18.387
     - 3.096
     - +14.2
   * - tile back at 69.12 um, top margin 15 ps (ffd9822)
     -
     - 18.502
     - 3.1 (151.06 with the tiles, record run)
     - +17.5

Attempts 1 to 3 ran on a tile of 71.28 um. The gates had taken the
synthesized area from 3,341.6 to 3,367.5 um2, which the floorplan's 68%
rounded up to 33 steps. The first whole run (``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of f40380d) stopped on it:

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 5080.8 (at most 4860)

The floorplan now starts at 70%, which gives 32 steps. On the smaller tile
the top's skew word path (``u_search.best_delay`` to ``skw_data``, through
the fit's sum and a chain of repair buffers to the east edge) ended on
+0.8 ps in the flow at a repair margin of 0, so the top's repairs aim at
15 ps, the release's target. The flow then read +22.0 ps.

The accumulator gate opens when a term of 2^17 or more, or low bits in
their top or bottom eighth, could wrap the low bits. Mutants in that
enable survived the locked bench: one functional (``!= '1`` stuck at 0,
which drops large terms that wrap from the middle of the low bits) and two
that cost power only. The own accumulator check drives large terms of both
signs and catches the first (8,173 mismatches in 15,096 edges), and the
clock-gate check catches ``!rst_n`` stuck at 1 in the high gate's enable.
The second power-only mutant (``!= '0`` stuck at 1) is caught by neither,
because it only opens the gate more often than needed (Verification).

Release runs
------------

The second whole run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of ffd9822, passed the tile (setup +24.2 ps, hold +3.7 ps, power
18.502 mW) and failed the top's slack check on the ring inputs:

.. code-block:: text

   fail hold/func/FF: -0.004317 ns (at least 0), ring_in_data[7] to u_ring_node.in_data[7]$_DFF_P_/D; 8 of 7858 endpoints miss

The ring inputs' minimum delay of 0 counts from the ring_clk register
nearest the clock's mean arrival. Sign-off took
``u_ring_node.request_address[7]`` (42.8 ps at FF), and the flow, timing the
same layout, took ``u_ring_bridge.request_data[8]`` (63.3 ps), where it read
+16.3 ps on the same path. The ring's registers spread over 20 ps, so the
nearest register to the mean can be either. The top's ECO repair now gives
ring_clk's hold checks 20 ps more uncertainty for the repair only (the SDC
is unchanged), and ``signoff run --only slack`` then passed (setup +32.2 ps,
hold +6.3 ps). The ring paths took about 10 um2 of buffers.

The third whole run, from a clean clone of 48d2896 (33 minutes), passed
both levels with every own check:

.. code-block:: text

   SIGNOFF PASS ske_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corvus_ske: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS flat timing func slow setup: worst slack +17.4 ps
   PASS flat timing func fast hold: worst slack +9.4 ps
   PASS clock tree typical: insertion 262.9 to 294.8 ps, skew 11.5 ps in u_tile_1, 31.9 ps overall, 29938 flops
   PASS scan_shift: 9 chains of corvus_ske, 30087 flops, each shifted through and compared
   PASS vt_share: 14.2% SLVT (31483 of 222320 cells, tile counted 8 times), limit 18.7%
   PASS ir_sum: worst rail 1.700% of the supply at 1.25 times the workload power over 2 levels, limit 3%
   PASS spares ske_tile: 520 spares (at least 416), worst distance 8.31 um (at most 9.6 um)
   PASS spares corvus_ske: 600 spares (at least 370), worst distance 19.09 um (at most 19.8 um)

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.3
     - tile 1.4
     - top 1.3
     - top 1.4
   * - power at TT (mW)
     - 19.860
     - 18.502
     - 164.628
     - 151.06
   * - setup at SS (ps)
     - +22.8
     - +24.2
     - +13.4
     - +32.2
   * - hold (ps)
     - +8.6
     - +3.7
     - +9.4
     - +6.3
   * - cell area (um2)
     - 3,533.8
     - 3,597.4
     - 2,868.0
     - 2,851.8
   * - wire length (um)
     - 85,034
     - 88,047
     - 227,585
     - 212,930
   * - drop VDD / VSS
     - 0.47% / 0.49%
     - 0.44% / 0.42%
     - 0.79% / 0.99%
     - 0.71% / 0.92%

In the same checkout moved on to 1c188f7, which adds that record and
moves the ECO stage's base to 48d2896, ``make signoff
SIGNOFF_FLAGS=--release`` built no stage and passed both levels again
(tile 27 passed, top 29 passed, the record check included), with every own
check passing, in 34 minutes.

Breakdown after
---------------

``make power-tables power-static-registers hold-buffers
POWER_WORK=build/signoff POWER_RUNS=runs/power/release_1_4`` on the release
run's power checks at 1c188f7 (with the breakdown script's fix for a whole
run's top figure, committed after) wrote the tables in
``runs/power/release_1_4``.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - tile 1.3
     - tile 1.4
     - top 1.3
     - top 1.4
   * - clock tree and gates
     - 2.331
     - 1.982
     - 1.745
     - 1.005
   * - register clock pins
     - 4.653
     - 3.841
     - 2.770
     - 0.850
   * - register data
     - 3.630
     - 3.632
     - 0.215
     - 0.205
   * - logic
     - 8.954
     - 8.510
     - 0.242
     - 0.280
   * - hold buffers
     - 0.182
     - 0.216
     - 0.054
     - 0.058
   * - repair buffers
     - 0.059
     - 0.276
     - 0.635
     - 0.604
   * - leakage
     - 0.052
     - 0.045
     - 0.039
     - 0.048
   * - total of the level's own cells
     - 19.860
     - 18.502
     - 5.701
     - 3.049

Registers that see every edge while their data changes on fewer than 1% of
them fell from 629 flops (1.16 mW) to 169 (0.31 mW) in the tile and from
1,510 (2.55 mW) to 470 (0.62 mW) at the top. What is left in the tile is
product and square bits that the workload's data never moves and the
pipeline's flags. The tile's repair buffers grew from 0.06 to 0.28 mW with
the clock-power pricing, which moves registers towards their gates and
stretches some data nets. The top has 2,833 hold buffers: 2,495 on scan
paths, 88 on the sample inputs and 27 on the ring ports.


What went unchecked
-------------------

* The workload's saving holds for the workload run only. The clock-gate
  check measured the accumulator gates saving 46% of their hypothesis
  gates' edges in its own window, and the large-term case never came up
  there. The accumulator check reaches it.
* The power-only mutant ``!= '0`` stuck at 1 in the accumulator gate's
  enable survives every check.
* Pricing the clock power in the top's placement was not tried, because
  the top's own cells are 2% of the block's power.
