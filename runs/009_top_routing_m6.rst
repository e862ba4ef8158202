Top routed over the tiles on M6, ECO and sign-off of both levels
================================================================

The top's detailed route had stopped at 14,000 violations in the spine
(:doc:`008_top_backend`): every horizontal wire that crosses the die had to
pass through the 12 um spine, because the tile's abstract blocked M1 to M6
over the whole tile and M7 runs north to south. About 980 nets cross the die
centre, against about 650 usable tracks in the spine. The spine width is
capped by the specification, so the capacity had to come from over the
tiles.

Inside a tile only 5% of the wire lay on M6 (4,449 of 83,094 um). The tile
now routes signals and clock on M2 to M5 and keeps M6 for its supply straps,
which are its supply pins, and its abstract leaves M6 open between the
straps. Every stage ran on 6 or 8 threads; the tile took 46 s from
synthesis to its abstract, the top 80 s from synthesis to its final views.

Tile on four signal layers
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - M2 to M6 (run 006)
     - M2 to M5
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
   * - flow's final stage: setup (slow), hold (fast), ps
     - +14.1, +7.7
     - +12.0, +7.9
   * - wire on M2, M3, M4, M5, M6 (um)
     - 19,346, 27,679, 17,443, 14,176, 4,449
     - 19,852, 28,416, 20,559, 13,664, 0
   * - total wire (um)
     - 83,094
     - 82,493

The abstract step writes the LEF with every used layer blocked, then turns
the M6 blockage into a band from the top of the last strap (65.841 um) to
the pin edge, and stops if any signal wire or via lies on M6. Run on the
routed tile of run 006, which had signal wires there, it stopped with
"abstract: 3964 signal wires or vias on M6".

Top detailed route
------------------

Each trial was judged at the detailed route, which takes under 30 s here.

.. list-table::
   :header-rows: 1

   * - tile abstract
     - router violations
     - where
   * - M1 to M6 blocked (run 008)
     - 14,000
     - spine, round the east quarter
   * - M6 open up to the pin edge
     - 4,920
     - all at the tiles' pin edges: 1,966 end-of-line keep-outs, 757
       end-of-line and 543 metal spacings on M6, 442 V6 cut spacings,
       1,104 shorts on M5
   * - M6 blocked between the last strap and the pin edge
     - 4,481
     - all at the pin edges: 1,586 shorts on M6 and 1,104 on M5 with the
       tile's blockage
   * - blockages of M5 and M6 clipped to the outline
     - 0
     - none; 0 wiring faults

With M6 open above them, the router reached the M5 pins, 0.048 um apart,
from M6 and crowded the V5 and V6 cuts. Once the band blocked that, it still
could not reach a pin on M5 from the spine: the abstract's blockages reached
0.017 um past the outline, so every wire onto a pin touched the tile's
blockage (1,104 shorts, one for each tile pin). Clipped to the outline, the
pins are reached on M5 from the spine and the route is clean. The spine
itself has had no more than a handful of violations since M6 opened.

Extraction and the ECO
----------------------

The top's routed report read -8.5 ps of hold and +71.7 ps of setup. Those
were placement estimates: ``extract_parasitics`` hands its result to the
timer only with ``-for_timing``. Extracted, the same route reads +2.8 ps of
hold and +24.5 ps of setup (global route: +3.0 and +7.5). The route, ECO and
final stages now time the extracted wires, and the final stage writes the
top's parasitics for each corner.

The new ECO stage repairs the routed database on its own extraction to a
hold margin of 8 ps: 148 endpoints, all scan links into the score words, got
928 hold buffers (82 um2), and the touched nets were routed again with 0
violations left. After it the flow reads setup +27.1 ps and hold +8.9 ps.

Flat checks
-----------

The flat timing of both levels' final netlists and parasitics first failed
setup by 39.7 ps on the tiles' 40-bit accumulator loops. The same path timed
from the tile's database with the same parasitics passed by 32 ps: in the
flat session the timer counted the inputs of each full adder that carry one
signal as switching together, 16.8 ps more per adder. Sign-off reads the
tables alone, so the flat checks now time such inputs one by one (a tool
setting in tools/), and then pass:

.. code-block:: text

   PASS flat timing func slow setup: worst slack +15.2 ps, u_tile_3/gen_hyp[4].u_hypothesis.qf_even_late[1]$_DFF_P_/QN to u_tile_3/gen_hyp[4].u_hypothesis.q_lag_diff[13]$_DFF_P_/D
   PASS flat timing func fast hold: worst slack +8.2 ps, u_tile_1/u_magnitude.staged_a[21]$_DFF_P_/QN to u_tile_1/u_magnitude.staged_a[15]$_DFF_P_/SI
   PASS flat timing shift slow setup: worst slack +137.8 ps, u_ring_bridge.request_address[4]$_DFFE_PP_/QN to u_ring_bridge.answer_data[31]$_DFFE_PP_/D
   PASS flat timing shift fast hold: worst slack +8.2 ps, u_tile_1/u_magnitude.staged_a[21]$_DFF_P_/QN to u_tile_1/u_magnitude.staged_a[15]$_DFF_P_/SI
   PASS clock tree typical: insertion 256.1 to 285.1 ps, skew 15.6 ps in u_tile_0, 29.0 ps overall, 29937 flops (limits 650, 60 and 120 ps)
   clock tree slow, not judged: insertion 345.7 to 379.7 ps, skew 19.0 ps in u_tile_0, 33.9 ps overall, 29937 flops

The 39.7 ps that the timer read with joint switching is a weakness of the
accumulator loops that sign-off does not model; it is listed in the README.

Sign-off
--------

The tile's whole run on the new layout (8.5 minutes)::

    PASS  slack        30 of 30 items passed, 73 s
    PASS  drc          3 of 3 items passed, 415 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ske_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's whole run (20 minutes, 6 cores) failed only on pending rows that
nothing fell under any more, and on the recorded figures, which moved::

    FAIL  slack        42 of 44 items passed, 116 s
            fail pending/setup/func/SS: nothing fails under the pending row corvus_ske:slack:setup/func/SS: remove the row
    FAIL  lvs          7 of 8 items passed, 214 s
            fail pending/*: nothing fails under the pending row corvus_ske:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 233 s
            fail pending/*: nothing fails under the pending row corvus_ske:routing: remove the row
    FAIL  ir           2 of 3 items passed, 383 s
            fail pending/drop/VSS: nothing fails under the pending row corvus_ske:ir:drop/VSS: remove the row
    FAIL  drc          3 of 4 items passed, 1166 s
            fail pending/*: nothing fails under the pending row corvus_ske:drc: remove the row
    PASS  mutants      2 of 2 items passed, 1204 s
    FAIL  record       16 of 18 items passed, 0 s
            fail setup_slack_ns: 0.022585, recorded as -0.008516 (within 0.0136)
            fail wire_length_um: 2.0213e+05, recorded as 2.3362e+05 (within 4.67e+03)
    SIGNOFF FAIL corvus_ske (not signed off): 24 passed; failed: routing, ir, drc, lvs, slack, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, SS (ps)
     - +20.6
     - +22.6
   * - hold slack, FF (ps)
     - +7.9
     - +8.3
   * - static drop, VDD and VSS (limits 0.6% and 1.8%)
     - 0.44%, 0.48%
     - 1.23%, 1.49%
   * - power at TT on the workload window (mW)
     - 20.1
     - 166.5, the tiles included
   * - wire length (um)
     - 82,493
     - 202,130
   * - DRC markers judged, windows of the deck
     - 0, 36 of 49
     - 0, 116 of 578

The summed drop at 1.25 times the workload power is
1.25 x (0.475 + 1.491) = 2.46% of the supply (own check, limit 3%). The top's
drop fell from 1.91% with the route finished round the east spine quarter.

The pending list was then emptied (commit 47dd72d) and the top's whole run
repeated with ``--record`` on the same layout (22 minutes)::

    PASS  slack        42 of 42 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 215 s
    PASS  routing      6 of 6 items passed, 227 s
    PASS  ir           2 of 2 items passed, 333 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  mutants      2 of 2 items passed, 1302 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS corvus_ske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are now signed off on the same tile layout. Not checked: the
DRC deck ran on a sample of windows at each level (tile 36 of 49, top 116
of 578); ASAP7 has no LVS deck, so LVS traced metal to the cells' pins and
extracted no devices, and the top's LVS traced the tiles to their pins only.

Both recorded runs whole
------------------------

The tile's run with ``--record`` at commit 24b2209 (9 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  crossings    4 of 4 items passed, 63 s
    PASS  bench        14 of 14 items passed, 63 s
    PASS  equiv        5 of 5 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  electrical   13 of 13 items passed, 76 s
    PASS  slack        30 of 30 items passed, 78 s
    PASS  corners      11 of 11 items passed, 80 s
    PASS  routing      6 of 6 items passed, 101 s
    PASS  lvs          7 of 7 items passed, 112 s
    PASS  exceptions   3 of 3 items passed, 171 s
    PASS  constrained  19 of 19 items passed, 171 s
    PASS  clocks       10 of 10 items passed, 171 s
    PASS  sdc          20 of 20 items passed, 171 s
    PASS  rtl          6 of 6 items passed, 287 s
    PASS  gatesim      22 of 22 items passed, 468 s
    PASS  mutants      2 of 2 items passed, 484 s
    PASS  drc          3 of 3 items passed, 485 s
    PASS  power        3 of 3 items passed, 499 s
    PASS  ir           2 of 2 items passed, 535 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ske_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's run with ``--record`` at commit 47dd72d (22 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 39 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  crossings    7 of 7 items passed, 109 s
    PASS  rtl          6 of 6 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 157 s
    PASS  electrical   13 of 13 items passed, 158 s
    PASS  slack        42 of 42 items passed, 158 s
    PASS  corners      11 of 11 items passed, 164 s
    PASS  bench        15 of 15 items passed, 183 s
    PASS  macros       7 of 7 items passed, 191 s
    PASS  lvs          7 of 7 items passed, 215 s
    PASS  power        4 of 4 items passed, 220 s
    PASS  routing      6 of 6 items passed, 227 s
    PASS  constrained  19 of 19 items passed, 297 s
    PASS  clocks       16 of 16 items passed, 298 s
    PASS  exceptions   3 of 3 items passed, 298 s
    PASS  sdc          21 of 21 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 311 s
    PASS  ir           2 of 2 items passed, 333 s
    PASS  gatesim      22 of 22 items passed, 453 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  mutants      2 of 2 items passed, 1302 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS corvus_ske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

More DRC windows
----------------

The deck runs on a random sample of windows, and ``--seed`` draws others.
``--only drc`` with seeds 2 and 3 at the top and seed 2 in the tile
(commit aed817b) passed too: the top clean on three draws of 116 of its 578
windows, the tile on two draws of 36 of its 49. Windows may repeat between
draws, so the area covered is not known exactly.

CI
--

``.ci/run`` from a clean clone of commit aed817b with an empty HOME passed
18 of 18 steps in 11 minutes on 8 cores. Its rebuilt final DEF of each
level equals the signed-off one byte for byte. From commit 8f8361c, with the
top's M9 supply pins and the hand-off views, it passed 19 of 19 steps in 9.4
minutes, again with both final DEFs equal to those signed off, and from
commit e983931, with the layout scripts' tool commands moved behind hooks,
19 of 19 in 8.7 minutes with the same DEFs.

Supply pins and views for the chip
----------------------------------

The top's LEF for the chip first had its supply only as edge shapes on M1,
M2, M6 and M8, while the bumps feed the M9 straps. The top's grid now makes
the M9 straps its supply pins, and the top gets its own LEF and a Liberty
view a corner (commit a53f0b0). The pins moved the route a little (flow
setup +27.0 ps, hold +8.9 ps, 0 router violations), so the top's whole run
was repeated on it, without ``--record``, and its record check compared the
figures with those recorded before (20.6 minutes)::

    PASS  slack        42 of 42 items passed, 100 s
    PASS  lvs          7 of 7 items passed, 199 s
    PASS  routing      6 of 6 items passed, 210 s
    PASS  ir           2 of 2 items passed, 395 s
    PASS  drc          3 of 3 items passed, 1152 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS corvus_ske: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +22.8 ps, hold +8.3 ps, drop 1.22% on VDD and 1.45% on VSS, so the
summed drop at 1.25 times power is 1.25 x (0.475 + 1.446) = 2.40%. Flat
timing (+15.2 ps setup, +8.2 ps hold), the flat clock check (256 to 285 ps,
15.6 and 29.0 ps of skew), equivalence, scan shift, SLVT share (17.3%) and
latency (4 stages) pass on it.

