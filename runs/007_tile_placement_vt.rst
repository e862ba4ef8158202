Tile placement with a lower leakage price
=========================================

The five-hypothesis tile missed the placement target by 6 ps
(:doc:`003_tile_placement_h5`, -40.0 ps on the product stage). Three RTL
variants of the product stage were placed in scratch folders and none did
better:

.. list-table::
   :header-rows: 1

   * - variant
     - placed WNS (ps)
     - what bound it
   * - committed RTL
     - -40.0
     - 8x8 product and carry-propagate in one stage
   * - products kept in carry-save form, resolved in the next stage
     - -46.1
     - six levels of full adders plus partial products, about 600 ps
   * - the same with one more pipeline stage
     - -51.3
     - more flops grew the tile to 71.28 um, and the front paths lost 35 ps
   * - a separate Q window copy for even and odd products
     - -48.4
     - fan-out fell to about 40 ps, the multiply and add alone take 500 ps

The kit's full adder takes 100 to 115 ps from any input to its sum, so the
product stage is arithmetic, not fan-out. The synthesis run, however, held
the SLVT share at 8% with a leakage price of 0.15, far under the 28% limit.
We lowered the price to 0.08 and placed again at commit d068f33 (RTL
unchanged).

.. list-table::
   :header-rows: 1

   * - figure
     - leakage price 0.15
     - leakage price 0.08
     - leakage price 0.05
   * - setup WNS, slow corner, func (ps)
     - -40.0
     - -3.8
     - -46.8
   * - setup TNS (ps)
     - -2,422
     - -14.2
     - -5,520
   * - hold WNS, fast corner (ps)
     - +1.6
     - +1.8
     - +1.7
   * - SLVT share of the placed tile
     - 8.1%
     - 9.4%
     - not read
   * - area after placement (um2)
     - 3,428
     - 3,420
     - 3,373

The worst paths at 0.08 are spread over the front's lag product
(``u_front.i_even_late`` to ``u_front.lag_diff_0``, -3.8 ps), the tap
registers behind ``tile_id`` (-1.6 ps) and one product register (-1.3 ps).

The result is not monotonic in the price: 0.05 placed worse than 0.15. The
synthesis estimate and the placed timing disagree by tens of picoseconds, and
which paths get SLVT cells decides the outcome. We keep 0.08, which meets the
placement target of -34 ps with 30 ps to spare, and judge it again after the
clock tree.
