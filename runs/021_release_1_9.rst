Release 1.9
===========

Release 1.9 is the strip derivative, ``corvus_ske_strip``: the module
``corvus_ske`` with release 1.8's function and release 1.8's tile, byte for
byte, laid out again as one row of eight tiles for a DSP that places the
engine in a strip about 100 um tall along its equalizer. Only the top is
new. Its ports, clocks, modes, constraint files of both grades and every
target of the specification stay, except the outline. The 2:1 top stays
buildable and signed off as release 1.8.

The floorplan
-------------

The tiles stand from ``u_tile_0`` at the west end to ``u_tile_7`` at the
east end, all mirrored (MX, FS in DEF) so that every pin edge faces the
spine band along the south side. With the tile's edge T = 69.12 um, 12 um
channels and west and east margins, a 21 um band and a 9 um north margin,
the die is 8T + 108 by T + 30, 660.96 x 99.12 um (65,514 um2 against the
ceiling of 66,380 um2). ``flow/corvus_ske_strip`` holds the floorplan, the
placement regions and the settings. Every other stage is the 2:1 top's
script, run in ``build/corvus_ske_strip`` with release 1.8's patched
sources and tile views.

The spine's quarters are regrouped by row half with ``ROW_HALVES`` (DR-29):
tiles 0 to 3 on the west quarter and 4 to 7 on the east. The parameter's
default comes from the macro ``SKE_ROW_HALVES`` and is 0, and the 2:1 top's
synthesized netlist is the same file as before with it (md5
``600223af``). The strip's synthesis sets ``ROW_HALVES=1``, and its design
files and equivalence check set the macro.

Distances of the interfaces, Manhattan, between the centres of each
register group (``flow/corvus_ske_strip/distances.py``). The plan's figures
come from the floorplan before the first run, the final ones from the
placed DEF of the record run:

.. list-table::
   :header-rows: 1

   * - interface
     - plan
     - final placement
   * - ingress to spine centre
     - about 318 um
     - 293.2 um
   * - spine centre to west and east quarter
     - 165 um
     - 163.6 and 155.5 um
   * - quarter register to the farthest input pin of its tiles
     - about 160 um
     - 155.0 and 156.1 um (worst register)
   * - controller to ingress, to the skew word registers
     - left to the placer
     - 361.0 and 296.9 um
   * - controller to spine centre
     - left to the placer
     - 70.7 um
   * - register file to the ring pins
     - under the register file
     - 54.8 um
   * - clock pin to the farthest tile clock pin
     - about 630 um
     - 633.4 um

The controller (``u_search`` with the divider, ``u_coef_gen``) settles east
of the centre, at (364, 36) um, and the register file at (394, 13) um. The
ring pins were moved under the register file after the first placement
(``STRIP_RING_PIN_X`` = 440 um), and the core reset pin to the middle of
the south edge, since its synchronizer feeds the whole spine and the first
placement put it 330 um from a pin at the corner.

Pins: ``smp_*`` on the west edge at y 15.8 to 19.5 um, ``skw_*`` on the
east edge at y 5.6 to 12.5 um, ``clk`` at x = 1.98 um on the south edge,
``rst_n`` at x = 330.5 um, the scan ports at x = 82.9 to 91.0 um under the
first channel (chain 8 with the ring), and ``ring_*`` at x = 435.1 to 436.9
um.

Placement trials
----------------

Each trial ran the flow from the changed stage. Setup is the flow's own at
625 ps, SS, ideal clock at placement.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1 (5c9d159)
     - ring pins and ring region at the die's centre, quarters at W/4 and
       3W/4, release 1.7's tile views
     - the detailed placer failed (DPL-0036) on the 79 cells of the spine
       centre's region, which the ring's region overlapped
   * - 2
     - ring at 380 um
     - placed +34.8 ps (divider +34.8, search +37.3, coefficient generator
       +41.1; spine, ingress, ports and tile pins above +60 ps); the core
       reset's recovery path crossed 330 um from the corner
   * - 3
     - release 1.8's tile views, ring at 440 um, core reset at the middle
     - routed +21.8 ps, after the ECO +16.3 ps setup and +9.9 ps hold; the
       floorplan check failed: the west quarter lay 183.2 um from tile 0's
       pins, because the tiles' input pins lie in the west part of each
       edge
   * - 4 (13544ec)
     - quarters at the middle of their tiles' input pins (151.0 and 475.5
       um), 32 um wide over the band
     - placed -22.9 ps (search), after the ECO +15.7 ps; quarter registers up
       to 168.7 and 166.3 um from their tiles' pins
   * - 5 (1b60e8d)
     - quarter regions 16 um wide in the band's north part
     - placed +33.9 ps, after the ECO +14.9 ps and +8.5 ps hold; sign-off
       (``--only slack``) +15.005 ps at 625 ps and +68.0 ps at 678 ps
   * - 6 (356e74e)
     - setup margin of the tree's and the ECO's repairs 25 ps in place of 15
     - sign-off +27.5 ps at 625 ps and +80.5 ps at 678 ps, hold +8.4 ps

The ingress-to-centre stage, twice the 2:1's, closed with buffering alone
(spine and ingress classes above +40 ps at both stages), so the spine has
no extra register and the latency stays at 4 cycles. The placed slack of
the search unit moves by 50 ps between trials 4 and 5, since it is left to
the placer, and repair brings every class back to the margin.

In trial 5, sign-off's worst setup path was the sample port,
``smp_valid`` to ``u_ingress.window_closed``: the input budget counts from
the register nearest the mean clock arrival (462 ps at SS), the ingress
register captures 62 ps earlier, and two hold buffers of 73 ps sat in the
path, put in by the tree stage's hold repair. The repairs stop at their
margin, so every repaired class landed within a picosecond of 15 ps. With
a 25 ps margin the port path comes out at +30.6 ps in the flow and the
worst setup in sign-off is +27.5 ps.

Setup by class of the record run's layout at placement and after routing,
mode func, SS (``make strip-period-table STRIP_PERIOD_BELOW=40``, tables in
``runs/timing/corvus_ske_strip.release_1_9_at_*.rst``):

.. list-table::
   :header-rows: 1

   * - class at 625 ps
     - placed, worst
     - routed, worst
   * - port paths
     - above +40
     - +30.6 ps (``smp_first`` to the ingress)
   * - search
     - +38.0 ps
     - +32.1 ps
   * - coefficient generator
     - +33.9 ps
     - above +40
   * - spine, ingress, divider, ring bridge, tile pins, the rest
     - above +40
     - above +40

At 678 ps no endpoint lies below +40 ps (placed +86.9, routed +83.6 ps).

The clock tree
--------------

The tree builder grows the tree from the pin at the south-west corner, as
in the 2:1 (DR-31). ``make strip-tree`` reads it after the tree stage, with
placement estimates, and after routing, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - corner, stage
     - tile clock pins
     - top registers
   * - TT, after the tree
     - 230.5 to 281.0 ps
     - 366.1 to 405.4 ps
   * - TT, routed
     - 197.8 to 245.7 ps
     - 331.6 to 366.4 ps
   * - SS, after the tree
     - 300.9 to 358.5 ps
     - 495.5 to 537.0 ps
   * - SS, routed
     - 262.0 to 316.9 ps
     - 452.1 to 489.8 ps

The flat clock tree check on the final netlists and parasitics::

    PASS clock tree typical: insertion 303.0 to 361.6 ps, skew 15.4 ps in u_tile_0, 58.5 ps overall, 23794 flops (limits 650, 60 and 120 ps)
    clock tree slow, not judged: insertion 405.0 to 473.7 ps, skew 20.0 ps in u_tile_0, 68.7 ps overall, 23794 flops
    PASS sample arrival: every sample port register within 65 ps of the mean arrival at every corner (17.5, 10.3 and 6.4 ps at SS, TT and FF)

The tile clock pins stay under the plan's 365 ps at SS, and insertion to
every flop under 650 ps at TT and SS. Sign-off's port skew of the core clock
is 15.9 ps at SS.

Bumps and drop
--------------

``flow/corvus_ske/bumps.py --origin 0 25`` (``STRIP_BUMP_ORIGIN``) puts the
50 um checkerboard's origin half a pitch north of the die's centre (DR-28).
Two full rows lie over the strip, 13 bumps a rail:

.. code-block:: text

    y = 74.56 um   VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD
    y = 24.56 um   VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS
                   x = 30.48 um and every 50 um to 630.48 um

A grid centred on the die would have had one row of 13 (7 VDD, 6 VSS). The
M8 and M9 mesh keeps the 2:1's pitch and offsets, which the half-pitch
shift leaves under the same straps. The 2:1's bumps file comes out
unchanged with the default origin. The drop maps of the record run are
``doc/images/ir_corvus_ske_strip_VDD.png`` and ``_VSS.png`` (and ``_678``):
the worst VSS point lies over tile 7 near the east end, the worst VDD
point on a clock buffer in the band east of the centre.

Each tile's M7 straps keep the released offset from the tile's own west
edge (DR-32): the floorplan check finds every tile's straps centred at 2.700
(VDD) and 3.916 um (VSS) plus multiples of 10.8 um, as the grid settings
put them. The tile's drop analysis feeds each strap 0.272 um east of that
centre, on the strap's east edge. This is so in the 2:1 too, and the tile's
drop run is kept unchanged.

Record run
----------

A clean clone of 11c4b66 beside the lock, an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record``: release 1.6 built again from
0c0b4ff and held to its checksums, release 1.8's change applied, the strip
built from its synthesis, and release 1.8's tile and 2:1 top and the strip
signed off at both grades, the grades side by side, with every own check,
in 68 minutes. The release 1.8 runs use the changed bench (RV-24)::

    SIGNOFF PASS ske_tile-1.8: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corvus_ske-1.8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS corvus_ske_strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ske_tile-1.8-678: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corvus_ske-1.8-678: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS corvus_ske_strip-678: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS flat timing func slow setup: worst slack +14.4 ps (625 ps), +67.4 ps (678 ps)
    PASS flat timing func fast hold: worst slack +8.1 ps, u_spine.west_coef_data[11]$_DFF_P_/QN to u_spine.west_score_index[1]$_DFF_P_/SI
    PASS ir_sum: worst rail 1.475% (625 ps), 1.362% (678 ps) at 1.25 times the workload power, limit 3%
    PASS vt_share: 16.9% SLVT (36845 of 217639 cells, tile counted 8 times), limit 18.7%
    PASS latency: sample port to tile first register 4 stages, limit 5, all 8 tiles alike
    PASS scan_shift: 9 chains of corvus_ske, 23943 flops (2969 2970 2978 2970 2977 2978 2970 2978 153), each shifted through and compared
    PASS spares corvus_ske: 730 free spares of 730 (at least 370), worst distance to a cluster with a free spare 19.04 um (at most 19.8 um)
    PASS: floorplan targets of strip
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8

The strip's DEF is the one of trial 6 byte for byte, and its DEF and GDS
digests are in ``flow/corvus_ske_strip/release_1_9.digest``. The release
1.8 figures are those of its own record run again, and its drop maps came
out unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 2:1 (1.8) at 625 ps
     - strip at 625 ps
     - 2:1 (1.8) at 678 ps
     - strip at 678 ps
   * - setup at SS, top
     - +31.9 ps
     - +27.5 ps
     - +84.9 ps
     - +80.5 ps
   * - hold, top
     - +9.5 ps
     - +8.4 ps
     - +9.5 ps
     - +8.4 ps
   * - flat setup and hold
     - +14.4 and +8.3 ps
     - +14.4 and +8.1 ps
     - +67.4 and +8.3 ps
     - +67.4 and +8.1 ps
   * - block power, energy per search
     - 142.95 mW, 399,379 pJ
     - 144.04 mW, 402,422 pJ
     - 132.04 mW, 400,178 pJ
     - 133.05 mW, 403,226 pJ
   * - static drop, top VDD and VSS
     - 0.71 and 0.87%
     - 0.68 and 0.75%
     - 0.66 and 0.80%
     - 0.63 and 0.69%
   * - summed drop at 1.25 times peak
     - 1.628%
     - 1.475%
     - 1.504%
     - 1.362%
   * - clock insertion at TT, skew across
     - 255.0 to 298.2 ps, 43.2 ps
     - 303.0 to 361.6 ps, 58.5 ps
     - same tree
     - same tree
   * - die, top cell area
     - 56,610 um2, 2,913.3 um2
     - 65,514 um2, 3,043.8 um2
     - same layout
     - same layout
   * - top cells synthesized, top wire
     - 12,397, 213,405 um
     - 12,267, 254,400 um
     - same
     - same
   * - free spares at the top, farthest cell
     - 600 at 19.12 um
     - 730 at 19.04 um
     - same layout
     - same layout
   * - SLVT share, latency, search
     - 17.0%, 4, 4,470
     - 16.9%, 4, 4,470
     - same
     - same
   * - mutants of the top
     - 30/30, 16/20
     - 30/30, 16/20
     - 30/30, 16/20
     - 30/30, 16/20

The strip spends 1.1 mW more than the 2:1 top on the workload at 625 ps
(0.8%), with 19% more wire at the top and a deeper clock tree. Its summed
drop is lower, since each rail has 13 bumps over a die less than 100 um
tall.

Release run
-----------

We committed the record rows, the strip's drop maps, picture and layout
digests (ee383dc), moved the same clone to that commit and ran ``make
signoff SIGNOFF_FLAGS=--release`` in 64 minutes. Every layout came out the
same, and every own check passed with the record run's figures::

    SIGNOFF PASS ske_tile-1.8: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corvus_ske-1.8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS corvus_ske_strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ske_tile-1.8-678: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corvus_ske-1.8-678: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS corvus_ske_strip-678: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI from a clean checkout of 09b2670 with an empty HOME passed 45 of 45
steps in 26 minutes, among them the strip's flow to its final stage with
its DEF and GDS held to the record run's digests.

Attempts
--------

* Trial 1's ring region overlapped the spine centre's, and the legalizer
  could not place the centre's registers.
* Quarters at W/4 and 3W/4 (trial 3) failed the 160 um reach, and quarters
  at their pins' middle with 32 um regions (trial 4) still did, by the
  region's width and the band's height.
* With the repairs' 15 ps margin (trial 5) the strip passed at +15.005 ps,
  too close to the goal to keep.

What is not covered
-------------------

* The spine has no extra register, so the 5-cycle case of the plan was not
  built or simulated.
* The strip's setup at 625 ps rests on a sample port path with two hold
  buffers in it, which the tree stage put there and no later repair takes
  out.
* The tile's drop analysis feeds the M7 straps on their east edges, not at
  their centres (above).
* The energy rests on one workload run, and DRC runs on sampled windows, as
  in the 2:1.
