Release 1.1
===========

Release 1.1 closes the tiles' 40-bit accumulator loops under the router
timer's default model, which times the inputs of a gate that carry one
signal as switching together. In release 1.0 that model read the loops
-39.7 ps short in the flat design, under some tile copy names only
(run record Release 1.0, accumulator loops with joint input switching).
The function is unchanged.

What changed
------------

* ``rtl/ske_hypothesis.sv``, the accumulators. The RTL is frozen at
  ca18053, and this change has its reason from that report: in
  ``acc + 40'(tone)`` the sign bit of the term reached every adder of the
  sum's high bits on one input and again through the carry that it drives,
  and the model charged those adders. Each sum is now split at its term's
  width (20 bits for ``acc_a``, 21 for ``acc_b``). The low bits add the
  term's bits, sign bit included, as unsigned numbers. The high bits then
  move by the low sum's carry less the sign, that is by +1, 0 or -1, so
  they are chosen among the high bits plus one, minus one and as they
  stand, all three built from the register alone. The sign bit and the
  carry only select, and no high bit sees the sign twice. Synthesis builds
  the hold case as an enable of the high bits' registers
  (``acc_a[39]$_SDFFE_PP0P_``).
* ``tools/flat_timer.tcl``: the flat checks run with the timer's default
  again (``set_joint_inputs 1``).
* ``flow/corvus_ske/floorplan.tcl``: the top's pins are placed after the
  grid, clear of the M5 supply straps that reach the south and north
  edges (see "Top route" below).
* ``flow/corvus_ske/pdn.tcl``: a pair of M5 straps just inside each end of
  the rows of every channel and margin of the top (see "Top drop" below).
* ``make joint-switching-placed`` and the ``estimate`` view of the probe,
  which time the placed tile with estimated parasitics in its own session
  and under all eight copy names, and ``make tile-equiv-1.0``.

No constraint, floorplan size, tile grid or other layout setting changed,
and the testbench is the locked one.

Attempt at placement
--------------------

One attempt, judged on the placed tile at the slow corner in mode func
with ideal clocks and parasitics estimated from the placement
(``make joint-switching-placed``). Worst slack of the ``acc_a`` and
``acc_b`` endpoints, in ps:

.. list-table::
   :header-rows: 1

   * - session
     - 1.0 RTL, model on
     - 1.0 RTL, model off
     - 1.1 RTL, model on
     - 1.1 RTL, model off
   * - tile's own database
     - +17.0
     - +28.7
     - +21.6
     - +23.2
   * - copy ``u_tile_0``
     - -31.7
     - +28.7
     - +21.6
     - +23.2
   * - copy ``u_tile_1``, ``u_tile_2``, ``u_tile_7``
     - -34.2
     - +28.7
     - +21.6
     - +23.2
   * - copy ``u_tile_3``
     - -15.7
     - +28.7
     - +21.6
     - +23.2
   * - copy ``u_tile_4``
     - +12.7
     - +28.7
     - +21.6
     - +23.2
   * - copy ``u_tile_5``
     - -4.1
     - +28.7
     - +21.6
     - +23.2
   * - copy ``u_tile_6``
     - -16.1
     - +28.7
     - +21.6
     - +23.2

The placed tile reproduces the name dependence of release 1.0: -34.2 ps
under three names and +12.7 ps under ``u_tile_4``, with 76.6 ps charged in
seven cells at ``gen_hyp[4]`` ``acc_a[39]`` under the failing names. With
the 1.1 RTL every session reads the same worst path, ``gen_hyp[0]``
``acc_b[8]`` to ``acc_b[18]``, in the low sum, and the model costs it
1.6 ps. At ``acc_a[39]`` the model charges 12.3 to 15.8 ps in two or three
cells, and the endpoint has +82.7 ps or more. The placed tile's worst slack
over all paths was +13.9 ps (1.0: +13.9 ps) and its cell area at the
floorplan 3,341.6 um2 (1.0: 3,304.0 um2). The layout went on to routing
from this attempt.

The loop's worst path at sign-off's layouts
-------------------------------------------

From ``make joint-switching`` on the final layouts of each release, at the
slow corner in mode func, with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * -
     - release 1.0
     - release 1.1
   * - worst accumulator path, flat design
     - ``u_tile_7`` ``gen_hyp[4]`` ``acc_a[6]`` to ``acc_a[39]``
     - ``u_tile_1`` ``gen_hyp[3]`` ``acc_b[8]`` to ``acc_b[28]``, alike in
       every copy
   * - its logic cells
     - 18: AO22, OA331, OA331, INV, AO21, INV, AO221, five FA, INV, FA,
       INV, MAJ, XNOR2, AND2
     - 10: AO32, OA332, OA222, OAI21, AO332, FA (the low sum's carry),
       AND3, INV, OA332, INV
   * - slack, model on
     - -39.7 ps
     - +18.3 ps
   * - slack, model off
     - +36.8 ps
     - +18.9 ps
   * - charged by the model at ``acc_a[39]``, worst copy
     - 75.8 ps in 7 cells (OA331, four FA, MAJ under ``u_tile_7``)
     - 16.3 ps in 3 cells (AO32 +5.7 ps, AO21 +3.4 ps, FA +7.2 ps under
       ``u_tile_1``)
   * - ``acc_a[39]`` endpoint, model on, over the eight copies
     - -39.7 to +32.0 ps
     - +66.8 to +70.4 ps
   * - tile's own session, model on / off
     - +22.6 / +36.8 ps
     - +18.3 / +18.9 ps
   * - copies ``u_tile_4`` and ``u_tile_7``, model on
     - +32.0 and -39.7 ps at ``acc_a[39]``
     - +18.3 ps worst in both

The loop no longer depends on the copy's name: the worst accumulator path
reads +18.3 ps in the tile's session, in both one-copy wrappers and in the
flat design, and the endpoint figures differ by 3.6 ps between names.
Without the model the loop lost 17.9 ps (+36.8 to +18.9 ps): the low sum
of 20 or 21 bits is now the loop's long part, and the tile's worst path
lies elsewhere (a ``q_lag_diff`` product, +13.7 ps in the flat design).

The tile has more cells with one net on two inputs, 3,195 of 24,269
(1.0: 2,817 of 23,974), 362 of them in the loops' fan-in (1.0: 161), most
of them AO32 and AO332 cells. On the paths measured above the model charged
one such cell at most 5.7 ps; the rest were not timed one by one.

Equivalence
-----------

* ``make tile-equiv``: the final tile netlist equals the 1.1 RTL (exit 0).
* ``make tile-equiv-1.0``: the same netlist equals the RTL of release 1.0,
  read from commit ca18053 (exit 0). With both, the two RTLs equal one
  netlist. The check fails with exit 1 (not equivalent) when given the
  tile RTL before 0a641a8, and stops when the commit does not exist.
* ``make top-equiv``: the top's final netlist equals its RTL, which did not
  change (exit 0).

Top route
---------

With the new tile views the top's detailed route ended with 10 violations
(before: 0), three shorts among them: ``ring_in_valid``,
``ring_in_data[5]`` and ``ring_in_data[7]`` to VSS on M5 at x = 167.9 to
168.1 um, y = 0. The pin placer had put these three pins of the ring's
group in the middle of the south edge under a VSS strap of the top's M5
grid, which runs to the die edge; in 1.0 the group had fallen between two
straps (x = 163.3 to 163.8 um) by chance. The pins are now placed after the
grid, and every stretch of the south and north edges under an M5 supply
strap, 0.1 um either side, is closed to pins (252 stretches). The route is
then clean: 0 router violations, 0 wiring faults, 0 antenna violations.

Top drop
--------

With the 1.1 tile and the pin fix, the top's sign-off drop read 1.003% on
VDD and 1.523% on VSS (limit 1.8%; 1.0: 1.224% and 1.446%), from a
``--record`` run at 5132fec whose record was not kept. VSS was 5.3% above 1.0, where release 1.1
allows 2%. The worst point was ``clkbuf_4_0__f_clk`` at (91.53, 77.76) um,
10.66 mV, a clock buffer at the east end of a row in the channel between
``u_tile_0`` and ``u_tile_1``. In 1.0 it had been ``clkbuf_leaf_43_clk`` at
(82.67, 77.76) um, 10.12 mV, at the west end of a row in the same channel.

Cause: the rows stop at the tiles' 1 um halo, so in that channel they run
from x = 82.12 to 92.12 um, and the VSS straps of the 5.4 um M5 pitch stand
at 81.59, 86.99 and 92.39 um. The outer two lie in the halo, past the rows'
ends, and cross no rail, so a cell at either end of a row is fed over 4.3
to 4.5 um of M2 rail from the middle strap. The strap pitch is no
divisor of the 81.12 um column pitch, so each channel has its own share of
this.

Fix (``flow/corvus_ske/pdn.tcl``): one more pair of M5 straps 1.2 um inside
the west end and 2.0 um inside the east end of the rows of every channel
and margin, at the column pitch, placed from the tiles' positions. The top
then read 0.760% on VDD and 1.001% on VSS (``--only ir,slack,grid`` at
4e9c568's layout, and the same in the runs below); the worst VSS point is
a clock buffer at (246.94, 91.26) um, 7.00 mV. The pin placement closes
the new straps' stretches of the edges too (290 in all), and the route
stayed clean.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
b83329f (30.9 minutes, both levels built once from scratch), then
``make signoff SIGNOFF_FLAGS=--release`` in the same checkout after it had
taken the record (commit 52f3ea2, which adds only the record and the drop
maps):

.. code-block:: text

   signoff run signoff/ske_tile.toml --record
   figures: synth_cells=22956 die_area_um2=4777.6 cell_area_um2=3473.3 wire_length_um=82235 power_mw=19.65 setup_slack_ns=0.020219 hold_slack_ns=0.007659
   SIGNOFF PASS ske_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   signoff run signoff/corvus_ske.toml -j 6 --record
   figures: synth_cells=12308 die_area_um2=56609 cell_area_um2=2685.1 wire_length_um=2.0871e+05 power_mw=162.88 setup_slack_ns=0.037675 hold_slack_ns=0.008592
   SIGNOFF PASS corvus_ske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs, in the same checkout, built no stage (no "changed
inputs" line) and took 27.7 minutes with the own checks:

.. code-block:: text

   signoff run signoff/ske_tile.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 61 s
   PASS  drc          3 of 3 items passed, 311 s
   PASS  ir           2 of 2 items passed, 388 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ske_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/corvus_ske.toml -j 6 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 102 s
   PASS  ir           2 of 2 items passed, 376 s
   PASS  drc          3 of 3 items passed, 1147 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS corvus_ske: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal the record runs' to the digits shown above.

The drop was 0.416% on VDD and 0.383% on VSS in the tile (limit 0.6%), and
0.760% and 1.001% at the top (limit 1.8%). The own checks of the same
``make signoff``:

.. code-block:: text

   PASS flat timing func slow setup: worst slack +13.7 ps, u_tile_7/gen_hyp[4].u_hypothesis.qf_even_late[1]$_DFF_P_/QN to u_tile_7/gen_hyp[4].u_hypothesis.q_lag_diff[18]$_DFF_P_/D
   PASS flat timing func fast hold: worst slack +7.3 ps, u_tile_5/gen_hyp[1].u_hypothesis.tone_valid$_SDFF_PP0_/QN to u_tile_5/u_front.square_diff_2[3]$_DFFE_PP_/SI
   PASS flat timing shift slow setup: worst slack +122.7 ps, u_ring_bridge.request_address[4]$_DFFE_PP_/QN to u_ring_bridge.answer_data[28]$_DFFE_PP_/D
   PASS flat timing shift fast hold: worst slack +7.3 ps, u_tile_5/gen_hyp[1].u_hypothesis.tone_valid$_SDFF_PP0_/QN to u_tile_5/u_front.square_diff_2[3]$_DFFE_PP_/SI
   PASS clock tree typical: insertion 243.0 to 274.2 ps, skew 14.1 ps in u_tile_0, 31.1 ps overall, 29937 flops (limits 650, 60 and 120 ps)
   PASS vt_share: 14.6% SLVT (30872 of 211780 cells, tile counted 8 times), limit 28%
   PASS latency: sample port to tile first register 4 stages, limit 5, all 8 tiles alike
   PASS scan_shift: 9 chains of corvus_ske, 30086 flops (3737 3746 3737 3746 3738 3745 3738 3746 153), each shifted through and compared
   PASS reset_x: core outputs unknown at 0 of 103 edges, ring outputs at 0 of 11
   PASS clock_gates: 48 of 48 gates open in reset and 0 while idle, 0 of 8 disabled and 32 of 32 enabled hypothesis gates open in a window, at most 7 edges after the release
   PASS ir_sum: worst rail 1.771% of the supply at 1.25 times the workload power over 2 levels, limit 3%

The flat timing now runs with the timer's joint switching on. Both final
DEFs came out byte for byte alike in the working tree, the release checkout
and a clean clone that ran CI (21 of 21 steps passed in 10.2 minutes with
an empty HOME, commit f3075b6):

.. code-block:: text

   9855d023efcea0e8b6e4f97c08088ff7  build/ske_tile/final/ske_tile.def
   8036de8fb9dce2bb2e7eaf3a877e3bc0  build/corvus_ske/final/corvus_ske.def

Targets before and after
------------------------

.. list-table::
   :header-rows: 1

   * - target of release 1.1
     - release 1.0
     - release 1.1
     - change
   * - flat setup, SS, func, joint switching on
     - -39.7 ps
     - +13.7 ps
     - met (at least 0)
   * - accumulator loops, tile's own session, joint switching on
     - +22.6 ps
     - +18.3 ps
     - agrees with the flat reading
   * - sign-off setup, SS (at least +15 ps)
     - tile +20.6 ps, top +22.8 ps
     - tile +20.2 ps, top +37.7 ps
     - -0.4 ps, +14.9 ps
   * - sign-off hold (as in 1.0)
     - tile +7.9 ps, top +8.3 ps
     - tile +7.7 ps, top +8.6 ps
     - -0.2 ps, +0.3 ps
   * - power at TT (within 2%)
     - tile 20.093 mW, top 166.45 mW
     - tile 19.650 mW, top 162.88 mW
     - -2.2%, -2.1%
   * - cell area (within 2%)
     - tile 3,444.6 um2, top 2,686.2 um2
     - tile 3,473.3 um2, top 2,685.1 um2
     - +0.8%, -0.04%
   * - SLVT share (within 2%)
     - 17.3%
     - 14.6%
     - -16% of the share
   * - drop, tile (within 2%)
     - 0.445% VDD, 0.475% VSS
     - 0.416% VDD, 0.383% VSS
     - -6.5%, -19%
   * - drop, top (within 2%)
     - 1.224% VDD, 1.446% VSS
     - 0.760% VDD, 1.001% VSS
     - -38%, -31%
   * - outline goals
     - tile 4,777.6 um2, top 56,609 um2
     - the same
     - met
   * - bench as locked; equivalence
     - pass
     - pass; tile also equal to the 1.0 RTL
     - met

Power, the SLVT share and both levels' drop lie more than 2% below 1.0.
Read as a band of 2% both ways they are outside it; no one of them is
worse. The tile's combinational power fell from 9.515 to 9.060 mW (sequential
8.237 to 8.274 mW, clock 2.341 to 2.316 mW); the tile holds 3,657 SLVT
cells against 4,300. Which nets and paths gave up the toggles and the SLVT
cells was not traced. Not among the targets, but recorded: the top's wire
grew 3.3% (202,129 to 208,710 um) and the synthesized cells 2.0% in the
tile (22,500 to 22,956) and 0.5% at the top (12,245 to 12,308).

Not checked
-----------

* The DRC deck ran on 36 of the tile's 49 windows and on 116 of the top's
  578, as in every whole run. On the 1.1 layouts, extra draws (``--only drc
  --seed N``) were clean: the tile with seeds 2, 3 and 4 and the top with
  seeds 2 and 3, so with the default draws of the record and release runs
  four draws of the tile and three of the top. Which windows the draws
  shared was not worked out. ASAP7 has no LVS deck, so LVS traced metal and
  vias to the cells' pins and the top traced the tiles to their pins.
* Joint input switching was measured on the accumulator paths, at the slow
  corner in mode func; the flat check now applies the model to every path
  of both modes at both corners. Why the 1.0 reading followed the instance
  name is not known.
* The hold of the flat check fell from +8.2 ps (model off, 1.0) to +7.3 ps
  (model on, 1.1); how much of that is the model was not separated.
