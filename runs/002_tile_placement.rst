Tile floorplan and placement
============================

We took the tile at H = 4 (the RTL's default, ``rtl/`` at commit 8d58085)
from its synthesized netlist through floorplan, scan insertion and placement
with ``make tile-place``, then wrote its abstract with ``make tile-abstract``
and ran the static drop of its grid with ``make tile-ir``. Each stage saves
its database under ``build/ske_tile/`` and runs again only when the content
of its inputs or settings changes.

Floorplan
---------

The cell area with every flop counted as its scan twin is 2,806.7 um2. At 68%
the square side would be 64.2 um. We round the side to a multiple of 2.16 um,
which is a whole number of rows (0.27 um), sites (0.054 um) and M1 to M5
tracks, so that the tiles of one row of the top stand on the same M5 tracks.
The nearest such side is 64.80 um, which gives 66.8% at the start and 68.5%
after placement and repair. The die and the core are the same square: 240
rows of 1,200 sites, with 480 end caps and 242 taps at a 25 um distance.

Every signal pin is on M5 on the north edge, which is the spine edge. The
clock pin is centred. Inputs lie west of it and outputs east of it, each bus
in bit order, in the order in which the stream runs along the spine and the
scores return.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - x (um)
   * - ``scan_in``, ``tile_id``, ``rst_n``
     - 12
     - 4.0 to 5.1
   * - ``coef_valid``, ``coef_index``
     - 7
     - 6.8 to 7.4
   * - ``coef_data``
     - 35
     - 7.6 to 10.9
   * - ``stream_valid``, ``stream_first``, ``stream_last``
     - 3
     - 20.3 to 20.5
   * - ``stream_i``
     - 16
     - 24.5 to 25.9
   * - ``stream_q``
     - 16
     - 27.6 to 29.0
   * - ``clk``
     - 1
     - 32.41
   * - ``scan_en``, ``score_valid``, ``score_index``
     - 8
     - 37.2 to 37.8
   * - ``score_data``
     - 32
     - 51.1 to 54.1
   * - ``scan_out``
     - 8
     - 58.8 to 59.4

A group of pins can't straddle an M5 strap, so each group gets its own stretch
of the edge in proportion to its size. One group of all 89 inputs did not fit
(PPL-0093).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - every row
     - rails
   * - M5
     - vertical
     - 0.216, pairs 0.072 apart
     - 5.4
     - straps
   * - M6
     - horizontal
     - 0.288, pairs 0.096 apart
     - 5.4
     - straps and the tile's supply pins
   * - M7 (top)
     - vertical
     - 0.544
     - 10.8
     - the top's straps over the tile, in the shared grid settings

The drop analysis feeds each net only at the 72 points where the top's M7
straps of that net cross the tile's M6 straps. With every input toggling at
0.2 a cycle, the tile draws 43.7 mW at the slow corner, about 10.4 W/mm2,
which is far above the 1.5 to 2.5 W/mm2 that a dense multiplier tile is
expected to draw. Drop scales with power, so we read it per W/mm2.

.. list-table::
   :header-rows: 1

   * - net
     - drop at 10.4 W/mm2
     - per W/mm2
     - at 2.5 W/mm2
   * - VDD
     - 2.04% (12.9 mV of 0.63 V)
     - 0.20%
     - 0.49%
   * - VSS
     - 2.12%
     - 0.20%
     - 0.51%

The tile's share is 0.6%. With 0.12 um M5 straps the drop was a fifth
higher, so we widened them. The other choices gained less for more tracks:

.. list-table::
   :header-rows: 1

   * - grid (at about 47 mW, an earlier netlist)
     - VDD drop
   * - M5 0.12 um, M6 0.288 um, M7 pitch 10.8 um
     - 2.41%
   * - M5 0.216 um (chosen)
     - 2.02%
   * - M5 0.216 um and M6 0.576 um
     - 1.72%
   * - M5 0.12 um and M7 pitch 5.4 um
     - 2.20%

Scan
----

After the floorplan the 2,822 flops (all DFFHQN, LVT) were swapped for SDFH
of the same drive, with SE on ``scan_en``. After global placement the flops
were split into eight horizontal bands of equal count, and each chain runs
west to east through 5 um columns of its band, from ``scan_in[k]`` to
``scan_out[k]``. Chains hold 352 or 353 flops. The port buffer that drove
each ``scan_out`` from the RTL's tie now takes the chain's last QN, and the
tie cell is gone. A trace of the placed database found every chain whole and
no open SE or SI pin. The tile has no synchronizer, so no chain end needed
moving.

Placement
---------

Global placement was timing-driven at a target density of 0.76, with the 5%
derate and the uncertainty of the SDC. Buffers went on the ports, and repair
buffered ``scan_en`` (no net with more than 65 data loads is left).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner, func
     - +4.4 ps
   * - setup TNS
     - 0
   * - hold WNS, fast corner, ideal clocks
     - +1.7 ps
   * - cells (with taps), SLVT share
     - 19,819, 9.6%
   * - cell area, utilization
     - 2,877 um2, 68.5%
   * - density overflow
     - 0.099
   * - slew, capacitance and fan-out violations
     - none

.. list-table::
   :header-rows: 1

   * - stage
     - run time (6 threads)
   * - synthesis
     - 2.4 s
   * - floorplan, scan swap, grid, pins
     - 1.1 s
   * - placement, stitch, repair
     - 6.6 s
   * - abstract (two sessions)
     - 4.2 s
   * - drop analysis
     - 1.5 s

The WNS moves between +4 and +28 ps from one netlist to the next (the RTL
and the SDC changed during these runs), always on one of the paths below. It
meets the target of -34 ps, but the margin left for the clock tree and
routing is small.

Worst paths
-----------

Each is a register-to-register path in one cycle, at the slow corner.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cells
     - arrival (ps)
     - slack (ps)
   * - ``u_front.q_window[129]``
     - ``gen_hyp[3].u_hypothesis.prod_even[2][14]``
     - 19
     - 630
     - +4.4
   * - ``gen_hyp[0].u_hypothesis.qf_even_late[1]``
     - ``gen_hyp[0].u_hypothesis.q_lag_diff[17]``
     - 18
     - 619
     - +10.5
   * - ``gen_hyp[3].u_hypothesis.acc_a[10]``
     - ``gen_hyp[3].u_hypothesis.acc_a[31]``
     - 17
     - 616
     - +13.5
   * - ``gen_hyp[2].u_hypothesis.acc_b[11]``
     - ``gen_hyp[2].u_hypothesis.acc_b[39]``
     - 17
     - 614
     - +19.5
   * - ``u_magnitude.remainder[4]``
     - ``u_magnitude.root_3p1[29]``
     - 18
     - 602
     - +20.1

The product stage is the worst. ``q_window`` is read by all four hypotheses,
so its first 160 ps go to fan-out (an inverter for 9 loads, an AND gate for 8,
an inverter for 7). Five full adders of compression follow, then a carry
chain and an XOR, all in one cycle: the stage registers the resolved product.
Registering the product in carry-save form and resolving it in the next stage,
or copying ``q_window`` for each hypothesis, would each take 100 ps or more
off. The accumulator loops carry a six-adder ripple in their middle and met
by 13 to 24 ps over these runs.

Not checked
-----------

* No clock tree yet: hold and skew are under ideal clocks, and the input
  registers' hold paths from the ports (-min 0) are the worst at +1.7 ps.
* The abstract is written from the placed tile, so its timing views have
  ideal clocks.
* The drop is at an assumed input activity and the slow corner, not at the
  workload's power at the typical corner, which sign-off uses.
* ``signoff run --early`` on the placed DEF passed lock, placement (taps),
  sdc, constrained and exceptions in both modes (SIGNOFF PARTIAL).
