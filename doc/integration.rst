Integration notes
=================

CORVUS-SKE is delivered as one hardened top, ``corvus_ske``, that contains
eight copies of the hardened tile ``ske_tile``. The chip places the top as a
macro of 336.48 x 168.24 um with its pins on the edges given in the
specification, and feeds it from the bump array over its whole outline.

Speed grades
------------

Release 1.10's 2:1 block, like releases 1.7 and 1.8 before it, is one set
of masks signed off at two core clocks (release 1.10's record run):

.. list-table::
   :header-rows: 1

   * - grade
     - core clock
     - power at TT on the workload
     - energy per search
     - setup at SS, tile and top
     - constraints
   * - 1.475 GHz
     - 678 ps
     - 132.0 mW
     - 400,159 pJ
     - +70.5 and +78.6 ps
     - ``constraints/*.678.sdc``, and the tile's shift file
   * - 1.6 GHz
     - 625 ps
     - 142.9 mW
     - 399,353 pJ
     - +17.5 and +25.6 ps
     - ``constraints/*.sdc`` without a grade

Both grades share the GDS, DEF, LEF, netlists, SPEF, the tile's and the
top's Liberty views, the grid scripts and the spare lists of the hand-off
(``make grade-views`` finds the tile's and the top's views byte for byte
equal at both periods).
They differ in the SDC files, which ``make handoff`` gives for both, and in
the drop maps, which are given for each grade. The delays that the chip may
spend outside the block are the same in ps in both grades.

Release 1.4, the earlier 1.475 GHz part, is no longer offered, because its
tile starts at 72.0% against the specification's 68%. Release 1.7 replaces
it at 678 ps with less power (132.1 against 151.1 mW) and the same ports.
Earlier builds stay reachable with ``git checkout`` of their commits in
the release notes.

The strip
---------

Release 1.9 adds a second outline of the same block for a chip that has
room only for a strip about 100 um tall, such as beside an equalizer. The
strip, ``corvus_ske_strip``, is the module ``corvus_ske`` with release
1.8's function and tile, laid out as one row of eight tiles:

.. list-table::
   :header-rows: 1

   * - figure
     - 2:1 block (release 1.10)
     - strip (release 1.10)
   * - outline
     - 336.48 x 168.24 um (56,610 um2)
     - 660.96 x 99.12 um (65,514 um2)
   * - bumps at 50 um, each rail
     - 11 VDD, 10 VSS, centred on the die
     - 13 and 13, in two rows half a pitch north of the centre
   * - clock insertion to every flop at TT, skew across
     - 266.2 to 321.8 ps, 55.6 ps
     - 313.0 to 356.1 ps, 43.1 ps
   * - setup at SS at 625 ps, top
     - +25.6 ps
     - +26.1 ps
   * - block power and energy per search at 625 ps
     - 142.95 mW, 399,353 pJ
     - 144.07 mW, 402,509 pJ

Both have the same ports, protocols, registers, latency (4 cycles), search
time (4,470 cycles), constraint files and port budgets, and the same tile
in every place. Choose the 2:1 top where the chip has a square site, since
it is 14% smaller and has the shorter clock tree. Choose the strip where
the site is a strip. Its sample port sits at the west end and its skew word
at the east end, 661 um apart, so the chip's sample source and skew
consumer should lie at opposite ends.

Pin map of the strip (pins on M4 at the west and east edges, M5 on the
south edge, nothing on the north edge):

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_i``, ``smp_q``, ``smp_ready``
     - west
     - y = 15.8 to 19.5 um
   * - ``skw_valid``, ``skw_data``, ``skw_ready``
     - east
     - y = 5.6 to 12.5 um
   * - ``clk``
     - south
     - x = 1.98 um
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - x = 82.9 to 91.0 um
   * - ``rst_n``
     - south
     - x = 330.5 um
   * - ``ring_*``, ``scan_in[8]``, ``scan_out[8]``
     - south
     - x = 435.1 to 445.0 um

The bump grid's origin is the die's centre moved 25 um north (``flow/
corvus_ske_strip/settings.mk``, ``STRIP_BUMP_ORIGIN``), so the bumps stand
in two rows at y = 24.56 and 74.56 um and at x = 30.48 um and every 50 um
to 630.48 um, VDD and VSS alternating. The chip's bump array must match
that grid, or the strip's drop figures do not hold. The M9 straps under
the bumps are the supply pins, as in the 2:1.

The clock enters at the south-west corner, like the 2:1's, and the block's
own tree reaches the tiles' pins 270 to 310 ps later at SS (208 to 236 ps
at TT), the top's registers 453 to 491 ps later at SS, and every flop 313
to 356 ps later at TT (release 1.10's record run and ``make strip-tree``).
The chip's clock spine should deliver ``clk`` to that corner with the
latency it balances against its other sinks. The port budgets count from
the block's own mean clock arrival, as in the 2:1.

Release 1.10
------------

Both outlines carry the mend of the resets' phase (Specification, Resets)
and are laid out again with it around release 1.8's tile. At the chip's
boundary nothing changes: every signal pin stands where release 1.8's 2:1
top and release 1.9's strip have it (``flow/corvus_ske_block/pins.tcl``
and ``flow/corvus_ske_strip/pins.tcl``, held by ``make block-pin-places``
and ``make strip-pin-places``), and the bumps, grids, constraints and port
budgets are the same. The top's cells and wires are new, so the chip takes
the new LEF, Liberty views and GDS from ``build/handoff/release_1_10`` (the
tile and the 2:1 block) and ``build/handoff/strip``.

Software sees the ring as before. A ring read that meets a core reset at
the edge that performs it is answered either with status 0 and the
register's whole value, or with status 1 and zero data. A write is
answered with status 0 or 1 and its data as sent. A ring reset leaves each
setting either old or new. A response still takes 8
cycles of ``ring_clk`` from the request's last byte, because the bridge's
two cycles of settling end well inside a ring cycle.

Connections
-----------

* ``clk`` arrives at the south-west corner from the chip's clock spine.
  Port budgets count from the mean clock arrival at the port registers, so
  the chip times its own side against the budgets below, not against the pin.
* ``rst_n`` and ``ring_rst_n`` are asynchronous. Each must stay low for its
  minimum length (8 cycles of ``clk``, 4 cycles of ``ring_clk``).
* ``scan_en`` must be low in functional mode. It also drives the clock gates'
  test enable.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_i``, ``smp_q``
     - 305.1 ps
   * - ``smp_ready``, ``skw_valid``, ``skw_data``, ``skw_ready``
     - 271.2 ps
   * - ``ring_*`` against ``ring_clk``
     - 2.5 ns

Capture buffer
--------------

The capture buffer starts a window only while ``smp_ready`` is high, marks
its first and last beats, and replays the same stored window for the coarse
and the fine pass. Beats may have gaps. A window of 4,096 samples gives the
accuracy that the specification states, and a window longer than 8,192 beats
is cut.

Register ring
-------------

The node sits at hop count 0 of its own position. The master sends one
request at a time and waits for its response, or 256 ring cycles when a
response may have been lost in a reset. After a ring reset, software reads
back any setting whose write may have met the reset.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells in clusters. Every tile has 20 clusters of 26
cells on a grid of four columns and five rows (520 spares). The top has 55
clusters of 10 cells on the centre lines of the margins, the channels and
the spine, and 5 more at the centres of the registers where changes land:
the register block, the search controller, the ring bridge and the spine's
west and east quarter registers (600 spares, specification, Spare cells).
Each spare's inputs are tied low by its
cluster's tie cell and its outputs are open. ``make handoff`` writes each
level's list of spares (name, master and place in um) as
``ske_tile.spares.csv`` and ``corvus_ske.spares.csv``.

A functional change after tape-out is made in the RTL and taken into the
released layout by the metal-only ECO stage of the level that holds it:

#. Change the RTL in a copy of the project and run ``make top-metal-eco``
   (or ``make tile-metal-eco``). The stage rebuilds the released layout from
   the release commit (``ECO_BASE_COMMIT`` in ``flow/eco/eco.mk``) and stops
   unless its DEFs match the checksums of the release runs
   (``flow/eco/release.md5``). It then synthesizes the changed RTL. The
   release is rebuilt rather than kept as a committed database because the
   flow gives both DEFs byte for byte from a clean checkout (CI checks it
   at every landing), which keeps some 60 MB of binary layout out of the
   repository. Should another tool version give a different layout, the
   checksums stop the stage, and the database of the hand-off taken at the
   release must then be used as the start.
#. ``flow/eco/patch.py`` compares the released netlist with the new one by
   random simulation, finds the registers, clock gate enables and outputs
   whose function changed, builds the smallest new logic from nets that
   already exist, and maps each new gate onto the nearest free spare of a
   fitting function, splitting a gate into simpler ones where none is left.
   A new register takes a spare flop, whose clock joins the leaf net of the
   nearest register of its clock that is not below a clock gate and, with
   the release's timing, whose registers' paths keep 20 ps, and which is
   stitched by metal into the
   scan chain of that leaf, ahead of the nearest scan flop there
   (``--stitch``): the chain grows by one flop and one inversion. At the top
   the program reads the release's slack and arrival of every net
   (``flow/eco/timing.tcl``), keeps late nets out of new decodes and puts
   the spares of critical paths nearest to them. Where one pin of an old gate, moved onto
   a net that exists (or its complement), gives every endpoint the gate
   reaches its new value, that move is the patch, as for a changed constant
   or condition bit. ``build/LEVEL/metal_eco/patch/summary.txt``
   lists what changed and every spare used, with its distances.
#. The router cuts the used spares' ties, makes the new connections and
   routes again only the touched nets. The stage stops if any cell was
   added, removed or moved, or if the fill changed, and writes the netlist,
   DEF and GDS into ``build/LEVEL/metal_eco``.
#. ``make top-metal-eco-signoff`` judges the result: sign-off's frozen check
   from the released DEF (base layers, placement, ports, pins, pin order and
   outline kept), equivalence with the new synthesis and with the RTL,
   routing, antennas and slack. Its ``[frozen]`` section keeps the clock
   tree too, with each spare flop that the patch clocks as the listed
   exception. A whole sign-off run of the changed level follows before the
   masks are made.

Release 1.8 was made this way on the release 1.6 layout, which release
1.7 signs off. Its change of function (valid-mode sums, Specification,
Filtered Q, scaled I and the tone terms) is ``eco/valid_mode.patch``, which
make applies to a copy of the frozen sources in ``build/eco/source``: the
RTL, the model, the bench and its cases, the design files, the
specification and the interface. The frozen sources, scripts and
constraints stay as they are, so make still builds release 1.7 with the
checksums that CI holds. The tile's patch reads the released tile's slacks
at 625 ps, and its one new register took a spare ``SDFHx1`` on an ungated
leaf of the core clock whose paths keep 20 ps (run record Release 1.8). The
targets of the change, in order:

#. ``make eco-handoff`` applies the patch, synthesizes the patched tile
   apart (``build/eco/ske_tile``), runs ``make tile-metal-eco`` on the
   released tile with the release's timing, writes the changed tile's
   views, merges the released top with it, and copies the changed design's
   views to ``build/handoff/release_1_8``.
#. ``make eco-signoff-grade`` (one grade, ``GRADE=625`` or ``678``) signs
   off the changed design, tile and top, each with its own configuration (``signoff/LEVEL.eco_GRADE.toml``
   in a file written beside the layout), and runs the own checks on it. The
   tile's has a ``[frozen]`` section from the released DEF. The top's DEF is
   the released one byte for byte, and sign-off refuses a ``[frozen]``
   start equal to the layout it judges, so the top's has none. Its metal
   changes are the tile's, which ``make eco-masks`` lists. It makes no whole run
   of release 1.7: the stage rebuilds the release from its commit and stops
   unless both DEFs match their checksums. ``make signoff-base`` gives
   release 1.7's own runs.
#. ``make eco-leaf-timing`` times the new register's leaf before and after
   the change, with its paths into the hypotheses' gated registers at SS
   and FF, at both grades.

Since release 1.10, ``make signoff`` signs off release 1.8's tile with the
two tops of release 1.10, and release 1.8's merged top is no longer built
(Release 1.10 below). The targets above run at 7c32b38, where ``make
signoff`` still calls them.

The next metal-only change of the tile starts from the release 1.8 layout.
Its stage keeps this one as the way to the base: the release is built from
0c0b4ff, ``make tile-metal-eco`` takes the tile to release 1.8, and ``make
block-layout`` holds the changed tile's DEF and GDS to the digests of
release 1.10's record run. A further patch then applies after the tops'
patches on another copy, and the patch program takes ``build/ske_tile/metal_eco/ske_tile.v`` and its DEF as the old
netlist and layout, the router's stage
``build/ske_tile/metal_eco/ske_tile.odb`` as its database, and the
``[frozen]`` start is the release 1.8 tile DEF. The spare list of release
1.8 (``ske_tile.spares.csv`` in the hand-off) has 513 free spares in the
tile, the one flop and six gates of cluster c12 being used.

Release 1.3 was made this way on release 1.2 (run record Release 1.3).
Releases 1.4 to 1.6 are full builds from synthesis, and the stage's base
is release 1.6, commit 0c0b4ff (``ECO_BASE_COMMIT``), for both grades of
release 1.7, whose masks are release 1.6's. A changed layout is signed off
at both grades. A metal-only change of the release 1.5 layout starts from
the checkout of b0b0cd0, whose base is fdfa550. On the unchanged RTL the patch is empty and the
stage gives the released top's DEF byte for byte, which CI checks at every
landing (``make top-metal-eco-unchanged``). ``checks/gds_layers.py`` lists
the layers in which two GDS files differ, for the mask order. The stage was
also tried on a new sticky status bit at the top (run record Release 1.2)
and on a changed compare in the tile (run record Tile ECO trial).

A change to the tile changes all eight copies, and reaches the top in three
steps after ``make tile-metal-eco`` and its sign-off:

#. ``make tile-metal-eco-abstract`` extracts the ECO'd tile and writes its
   LEF and its slow, fast and typical Liberty views, each corner in a
   session of its own and without driving cells, the way ``make
   tile-abstract`` writes the released ones. It stops unless the LEF has
   the released abstract's size and pins, each pin with the same shapes:
   the top was laid out against them, and a moved pin cannot be reached by
   metal alone.
#. ``make tile-metal-eco-top-merge`` merges the released top's DEF with the
   kit's cells and the ECO'd tile's GDS into
   ``build/corvus_ske/tile_eco_merge/corvus_ske.gds``. The top keeps its
   released cells and wires. It also writes the top's sign-off
   configuration beside it, with the released top DEF, the merged GDS and
   the ECO'd tile's LEF, Liberty and GDS in the tile's ``[[macro]]``.
#. ``make tile-metal-eco-top-signoff`` judges the merged top by drc, lvs and
   slack, and a whole sign-off run of both levels follows before the masks
   are made.

On the released tile these steps give the released views byte for byte and
the released top GDS shape for shape.

Views
-----

``make handoff`` writes into ``build/handoff``, for both levels of release
1.4, the final database, DEF, GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF of
the three corners, SDC of both modes and the list of spare cells, with the
power grid's scripts and the drop maps listed below. The final database (``ske_tile.odb``,
``corvus_ske.odb``) is in the router's own database format, which
tools/README.rst names with its version. OpenROAD cannot read it. The DEF
beside it holds the same placement, wiring and grid and is the portable
form. Each level's
views are written one corner a session, from constraints without a driving
cell, so that the fast view carries the fast clock-to-output. The top's
Liberty views take the clock's source latency as 0, which the chip adds. In
the top's LEF every layer up to M9 is blocked, and the supply pins are the
M9 straps under the bumps (1.6 um wide, VDD and VSS alternating at 3.125 um),
as well as the grid's edge shapes on lower layers.

Power grid and drop maps
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - generated by
     - in ``build/handoff``
   * - both
     - ``flow/common/grid.tcl``: widths, pitches and offsets of the rails and
       of the M5 and M6 straps that both levels share
     - ``ske_tile/grid``, ``corvus_ske/grid``
   * - ``ske_tile``
     - ``flow/ske_tile/pdn.tcl`` (rails, M5 and M6 straps; the M6 straps are
       the tile's supply pins), sourced by ``flow/ske_tile/floorplan.tcl``
     - ``ske_tile/grid``
   * - ``corvus_ske``
     - ``flow/corvus_ske/pdn.tcl`` (rails and straps up to M9, the M5 straps
       at the rows' ends, placed from the tiles' positions, the M9 straps as
       supply pins, the joins to the tiles' M6 pins), sourced by
       ``flow/corvus_ske/floorplan.tcl``
     - ``corvus_ske/grid``
   * - ``ske_tile`` feed points
     - ``flow/ske_tile/ir_sources.py`` writes ``signoff/ske_tile.power.toml``
       (``make tile-ir-sources``): the points where the top's M7 straps
       cross the tile's M6 straps, which feed the tile's drop analysis
     - ``ske_tile/grid``
   * - ``corvus_ske`` bumps
     - ``flow/corvus_ske/bumps.py`` writes ``flow/corvus_ske/bumps.toml``
       (``make top-bumps``), the bump points that the top's drop analysis
       feeds
     - ``corvus_ske/grid``

The per-rail drop maps of both levels, at the workload's power and drawn
from the last sign-off runs' drop results, are ``doc/images/ir_ske_tile_VDD.png``,
``ir_ske_tile_VSS.png``, ``ir_corvus_ske_VDD.png`` and ``ir_corvus_ske_VSS.png``
(``make ir-maps``, which ``make signoff`` runs), and ``build/handoff/ir_maps``
holds a copy.
