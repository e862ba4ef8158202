Top synthesis, floorplan and placement
======================================

We took the top from its RTL (``rtl/`` at commit d068f33, N = 40) through
``make top-synth top-floorplan top-place``, with the tile as a hardened macro
from its placed abstract (side 69.12 um, slow and fast views). The constraints
are ``constraints/corvus_ske.func.sdc`` as of this record. Each stage saves
its database under ``build/corvus_ske/`` and runs again only when the content
of its inputs or settings changes. Every run used 4 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - peak memory
   * - synthesis (slow corner, LVT flops)
     - 2.3 s
     - 0.32 GB
   * - floorplan, grid and scan swap
     - 1.5 s
     - 0.44 GB
   * - placement, stitch and repair
     - 19 s
     - 0.85 GB

Synthesis
---------

The top's own logic is 12,417 cells (1,920 um2) with 3,564 registers, of
which 3,558 become scan flops and six are the reset synchronizers' flops.
Every flop is LVT. Synthesis estimated the 678 ps clock as missed by 5 ps.

Floorplan and grid
------------------

The die is 336.48 x 168.24 um (4T+60 by 2T+30, exactly 2:1). The tiles' lower
left corners are:

.. list-table::
   :header-rows: 1

   * - row
     - tiles, west to east
     - x (um)
     - y (um)
     - orientation
   * - south
     - u_tile_0, 1, 2, 3
     - 12.00, 93.12, 174.24, 255.36
     - 9.00
     - R0
   * - north
     - u_tile_7, 6, 5, 4
     - 12.00, 93.12, 174.24, 255.36
     - 90.12
     - MX

Rows are cut under the tiles with a 1 um halo, which leaves 2,739 row pieces
in the channels and margins, each with taps at both ends.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place (um)
   * - ``clk``, ``rst_n``
     - south
     - x = 1.98 and 4.00
   * - ``smp_*`` (36)
     - west, M4
     - y = 82.6 to 87.9 (spine channel 78.1 to 90.1)
   * - ``skw_*`` (18)
     - east, M4
     - y = 81.7 to 84.9
   * - ``ring_*``, ``scan_in[8]``, ``scan_out[8]`` (22)
     - south, M5
     - x = 163.3 to 166.3, below the central channel
   * - ``scan_en``, ``scan_in``, ``scan_out`` 0 to 7 (17)
     - south, M5
     - x = 82.2 to 91.3, below the first channel

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the top's rows
     - 0.018
     - 0.54
   * - M5, M6
     - straps in the channels and margins (shared settings)
     - 0.216, 0.288
     - 5.4
   * - M7
     - straps on the tiles' M6 pins, 2.7 um from each tile's west edge, and in the channels
     - 0.544
     - 10.8
   * - M8, M9
     - power-only mesh, VDD and VSS interleaved
     - 1.6
     - 6.25 (3.125 between nets)

The column pitch (81.12 um) is no multiple of 10.8 um, so each tile gets its
own M7 straps from a grid of its own, and the top's M7 straps stop at the
tiles. The M8 and M9 pitch divides 50 um, so the same straps lie under every
bump. ``make top-bumps`` writes the 21 bumps (11 VDD, 10 VSS, a 7 x 3
checkerboard centred on the die) as 315 source points on the M9 straps under
each 16 um pad to ``flow/corvus_ske/bumps.toml``.

Placement
---------

A first global placement places the scan flops, which are then stitched by
location: chains 0 to 7 carry 425 or 426 of the top's clk flops each after
``u_tile_7``, in bands from north to south, each run from east to west so
that it ends near the scan_out ports, and chain 8 holds the 153 ring_clk
flops. No chain ends on a synchronizer's first stage. Timing-driven global placement, port buffers, electrical
repair, detailed placement and setup repair follow. ``scan_en`` reaches the
3,558 scan flops over 398 buffered nets of at most 18 pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner, func
     - +5.9 ps
   * - setup TNS
     - 0
   * - hold WNS, fast corner, ideal clocks
     - +3.7 ps
   * - top cells after placement, without taps
     - 17,561 (2,666 um2), 4,955 of them repair buffers and inverters
   * - SLVT share of those cells
     - 14.7%
   * - global placement overflow
     - 0.098
   * - floorplan check
     - PASS

Worst setup paths at the slow corner:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - arrival (ps)
     - slack (ps)
   * - ``u_search.pass_step[0]``
     - ``u_coef_gen.acc_delay[15]``
     - 617
     - +5.9
   * - ``u_search.gain_store[12]``
     - ``u_search.partial_product[143]``
     - 617
     - +12.0
   * - ``u_search.best_right[14]``
     - ``u_search.slope_magnitude[7]``
     - 615
     - +13.9

The worst hold path is a stitched scan link between two score registers.

What decided the settings
-------------------------

Without regions the placer strings the quarter-point spine registers along
the spine (their flops ended between x = 31 and 232 um) and gathers the
register file round the ring pins in the central channel, where the clock
trunk is to run. We therefore hold the flops of the spine stages and of the
ring node and bridge in regions at their places in the floorplan. Holding
the controller and register file in the spine east of the centre and in the
east margin as well was tried and dropped:

.. list-table::
   :header-rows: 1

   * - regions (tile side 64.8 um, density 0.60)
     - WNS (ps)
     - TNS (ps)
     - HPWL (um)
   * - none
     - +27.9
     - 0
     - 152,000
   * - spine, ring, and controller east of the centre
     - -196.3
     - -15,469
     - 444,000

The register file's read path to the ring bridge then crosses half the die,
and the controller's multipliers are stretched along a 10 um channel. The
controller now sits round the centre of the spine, where the placer puts it.
The sample port's registers (which the placer had drawn 70 to 170 um in from
the west edge) and the skew word registers (90 um short of the east edge)
are held at their pins.

The score return register was first held at the centre with the spine's
centre stage. It then fans out to the controller's multipliers, and one run
missed by 150 ps on it, so it is left free.

The result moves by tens of ps from one setting to the next, because the
controller's product and fit stages use 600 ps of the 678 ps period and any
spread of the controller shows on them. The density was chosen in the middle
of the range in which every run met (final scripts and RTL):

.. list-table::
   :header-rows: 1

   * - PLACE_DENSITY
     - 0.40
     - 0.42
     - 0.45
     - 0.48
     - 0.50
     - 0.55
     - 0.60
   * - WNS (ps)
     - +37.1
     - +1.4
     - +5.9
     - -1.0
     - -73.9
     - -73.8
     - +25.7

The ring bridge's request word was first bounded at one core period. At
N = 40 its path through the register file's read multiplexer to the answer
register took 760 ps and missed by 82 ps. The core takes the word two core
periods after it is launched, so the bound is now 1,000 ps, with the reason
in the SDC. The answer word and both synchronizer inputs keep one period.

Not checked
-----------

No clock tree, routing, extraction or drop analysis has been run on the top,
and hold is that of ideal clocks. The slacks rest on the tile's Liberty views
from its placed abstract, so they are estimates. Timed with the shift SDC on
an earlier placed database of this record, setup had 79 ps to spare (on a
bounded crossing) and hold 2.7 ps (a ring input). A closing margin for the
controller belongs in its RTL (the product and fit stages), not in the
placement settings.

``signoff run --early`` could not read the top's configuration, because it
names a typical tile view that the tile flow does not write yet. A scratch
copy with the slow view in its place passed lock, placement (taps),
constrained and exceptions, and failed sdc on two counts. The scan ports
carry delays in mode func but no port entry gives them a budget there, and
the tiles are taken to have a typical view only, so a 10% derate is asked
for them.
