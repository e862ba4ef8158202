Tile placement at five hypotheses
=================================

The size was then set to five hypotheses a tile in the RTL's package
(``rtl/ske_pkg.sv``), which the tile's file list now reads first. We ran the
same flow with no change of setting on ``rtl/`` at commit ab30bc8.

.. list-table::
   :header-rows: 1

   * - figure
     - H = 4 (:doc:`002_tile_placement`)
     - H = 5
   * - cells after synthesis, flops
     - 19,196, 2,822
     - 22,635, 3,310
   * - side, starting utilization
     - 64.80 um, 66.8%
     - 69.12 um, 69.6%
   * - setup WNS, slow corner, func
     - +4.4 ps
     - -40.0 ps
   * - setup TNS, failing endpoints
     - 0, 0
     - -2,422 ps, 230
   * - hold WNS, fast corner, ideal clocks
     - +1.7 ps
     - +1.6 ps
   * - cells, SLVT share
     - 19,819, 9.6%
     - 23,641, 8.4%
   * - utilization after placement
     - 68.5%
     - 72%
   * - drop VDD, VSS at the assumed activity
     - 2.04%, 2.12% (43.7 mW)
     - 1.95%, 1.78% (52.0 mW, 10.9 W/mm2)
   * - run time, synthesis to abstract
     - 15 s
     - 18 s

The chains hold 413 or 414 flops each. Repair put inverter pairs into some
of the QN nets that the chains share with the logic, and a trace through them
found all eight chains whole.

Cause
-----

The target of -34 ps is missed by 6 ps. Every one of the 20 worst endpoints
is a product register of ``ske_hypothesis``, fed from ``u_front.q_window``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cells
     - arrival (ps)
     - slack (ps)
   * - ``u_front.q_window[25]``
     - ``gen_hyp[0].u_hypothesis.prod_odd[1][13]``
     - 17
     - 669
     - -40.0
   * - ``u_front.q_window[130]``
     - ``gen_hyp[3].u_hypothesis.prod_odd[3][13]``
     - 17
     - 670
     - -35.4
   * - ``gen_hyp[1].u_hypothesis.qf_even_late[1]``
     - ``gen_hyp[1].u_hypothesis.q_lag_diff[16]``
     - 17
     - 649
     - -20.9
   * - ``gen_hyp[1].u_hypothesis.acc_b[10]``
     - ``gen_hyp[1].u_hypothesis.acc_b[39]``
     - 17
     - 639
     - -12.1
   * - ``gen_hyp[0].u_hypothesis.acc_a[0]``
     - ``gen_hyp[0].u_hypothesis.acc_a[39]``
     - 19
     - 639
     - -10.2
   * - ``u_magnitude.radicand[56]``
     - ``u_magnitude.root_3p1[33]``
     - 22
     - 637
     - -3.0

On the worst path ``q_window[25]`` reaches, after two inverters, a partial
product gate (AO33x2) that drives 16 loads (10.9 fF, 77 ps). Three full
adders and three majority gates of compression follow, then a carry chain,
and the resolved product is registered: 178 ps of fan-out and 490 ps of
arithmetic in one cycle. The q_window bits are read by all five hypotheses,
which lie further apart in the larger tile.

A side of 71.28 um (65.5%) gave -41.2 ps, and synthesis at high effort gave
-47.5 ps, so neither the floorplan nor synthesis effort is the cause. The fix
belongs in the RTL of the product stage: register the products in carry-save
form and resolve them in the next stage, and give each hypothesis its own
copy of ``q_window`` (the front registers it once for the tile). Either should
take more than 40 ps off.

Not checked
-----------

The same items as in :doc:`002_tile_placement`. The abstract and the picture
are of this run.
