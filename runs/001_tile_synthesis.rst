Tile synthesis and the number of hypotheses
===========================================

The tile was synthesized at the slow corner (SS, 0.63 V, 100 C) from the eight
files of its RTL against ``constraints/ske_tile.func.sdc``, with LVT, RVT and
SLVT cells and every register kept by name and polarity. ``make tile-synth``
runs it in about 3 s on 6 threads. The RTL was that of commit 8d58085 for
``rtl/``, and the SDC that of the placement run.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - HYPS_PER_TILE
     - cells
     - flops
     - clock gates
     - area (um2)
     - SLVT cells
     - synthesis WNS (ps)
   * - 4 (the RTL's default)
     - 19,196
     - 2,822
     - 5
     - 2,601
     - 12.4%
     - -7
   * - 5
     - 22,635
     - 3,310
     - 6
     - 3,086
     - 12.4%
     - -7

The plan expected about 40,000 cells and 2,400 flops a tile. The flops are
close to that, but the logic came out at less than half. Each hypothesis adds
about 3,400 cells, so 40,000 would need H = 10 or so, outside the accepted
range of 2 to 5. The nearest size in range is H = 5, with 22,635 cells, and
the RTL now takes that size (:doc:`003_tile_placement_h5`). The
sign-off estimate in ``signoff/ske_tile.limits.toml`` (80,000 cells) is far
above either.

The synthesis WNS is the estimate of the layout that synthesis reports. Its worst paths run from the score registers of
``ske_tile_report`` to the ``score_*`` outputs, which have half the period
outside. Placement meets them (see :doc:`002_tile_placement`).

Settings that were changed
--------------------------

* With all three Vts free, 2,212 of the 2,592 flops of the first run were
  RVT. Flops must be LVT, so the RVT and SLVT flops are on the dont-use list.
* At the default leakage price of the synthesis estimate, 29.4% of the cells
  were SLVT, over the limit of 28%. A price of 0.15 brought that to 13% for 2%
  more area. A price of 0.3 gave 4.7% for 3.5% more area.

.. list-table::
   :header-rows: 1

   * - leakage price
     - cells
     - area (um2)
     - SLVT
   * - 0.04 (default)
     - 18,531
     - 2,519
     - 29.3%
   * - 0.15 (chosen)
     - 19,065
     - 2,563
     - 13.0%
   * - 0.3
     - 19,472
     - 2,595
     - 4.7%

These three were run on an earlier RTL with 2,592 flops.

Open points
-----------

* At H = 4 the synthesis warns that a read of ``scores`` in
  ``ske_tile_report.sv`` (line 64) can pass the end of the array, where
  simulation gives x and the netlist any value.
* The netlist has not been checked for equivalence yet.
