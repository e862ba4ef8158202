Release 1.3
===========

Release 1.3 takes two functional changes into the masks of release 1.2 by
new metal and vias only: the sticky STATUS.STALLED bit (STATUS[4]) and ID
version 2. The tile ships as released in 1.2. The top is the ECO stage's
patch of the 1.3 RTL on the 1.2 top of commit 2141a80.

What changed
------------

* ``rtl/ske_regs.sv`` and one connection in ``rtl/corvus_ske.sv``: the
  STALLED register and ID version 2. Interface, specification, model and
  bench follow, with the new bench run ``test=stall``.
* ``flow/eco/patch.py``: a density of ones shared by the bits of a bus,
  decodes covered by up to four old nets, a required-time filter and slack
  weights from the release's timing (``flow/eco/timing.tcl``), a swap pass
  over the used spares, and stitching of a new register into its leaf's
  scan chain (``--stitch``). From the tile trial: a search for one pin of an
  old gate to move before any cone is copied.
* ``flow/eco/signoff_config.py`` keeps ``clock_tree`` with the new flops'
  clock pins as the listed exception.
* ``make top-release``: the ECO, its parasitics, chip views and picture,
  and a check of its DEF against ``flow/eco/release_1_3.md5``. Sign-off,
  hand-off, the spare check, the equivalence check and the flat checks now
  read ``build/corvus_ske/metal_eco``.
* ``checks/spares.py`` counts used and free spares; ``checks/gds_layers.py``
  compares two GDS files layer by layer.

Endpoints that the simulation missed
------------------------------------

The first patch of the 1.3 RTL found two changed endpoints, the new
register and STATUS bit 4 of the read data, and left the two ID bits out.
The ID read needs the 8-bit ring address to be 0, and with every input
bit drawn at its own density that happened in none of the 4,096 vectors:

.. code-block:: text

   changed endpoints: 2
     u_regs.stalled$_SDFFE_PP0P_/D
     u_ring_bridge.answer_data[4]$_DFFE_PP_/D

The bits of one bus now share their density in each block of 256 vectors,
so that a bus is often mostly zeros or mostly ones. That found all four
endpoints, but the ID bits came out as two copies of the read mux's cone,
37 gates and 118 spares, because the constant was folded deep into AO and OA
cells and no old net carried the ID decode. A decode of up to four old nets,
chosen greedily on the simulation, gave two and three gates. On 4,096
vectors the chosen decode held on the sample and failed the self-check's
fresh vectors, so the top's patch runs on 16,384 (13 s).

Setup of the patch
------------------

Each try was judged with ``signoff run ... --only
frozen,equiv,rtl,routing,slack``, and equiv, rtl, routing and frozen
passed in all three.

.. list-table::
   :header-rows: 1

   * - try
     - setup SS
     - worst path
     - fix for the next try
   * - 1, mapping by distance
     - -39.9 ps, 3 endpoints
     - the ID decode read ``_04563_``, an OR5 output that arrives at 875 ps,
       through two spares 40 um apart
     - decode literals must arrive 130 ps before the endpoint's required
       time; connections weighted by the release's slack and arrival
   * - 2, with the filter and weights
     - -15.8 ps, 1 endpoint
     - a swap pass weighed every pin of a spare by the spare's own
       criticality and moved the critical AND of ID bit 0 to a cluster
       33 um from its flop
     - a wire weighs by the lesser criticality of its two ends
   * - 3, released
     - +13.4 ps
     - ``u_ring_bridge.request_address`` to ``answer_data`` paths as in 1.2
     -

The top's clusters hold one AO22 each and lie 40 um apart, and the OR gates
of STATUS bit 4 and ID bit 1 both wanted the AO22 beside the read
registers. The slack weights gave it to ID bit 1, and the bit-4 OR went to
the cluster north of the spine, 35 um from its gate.

Scan stitching
--------------

The STALLED register is ``spare_m4_flop_0``. Its clock pin joins
``clknet_leaf_40_clk``, the leaf of its nearest register, and it is
stitched by metal ahead of the nearest scan flop on that leaf,
``u_spine.centre_coef_index[4]``: the spare's scan input takes that flop's
old scan net (``_02977_``), its scan enable the local copy ``net2214``, and
the flop's scan input now reads the spare's output. Both shift hops stay
within one leaf. The own scan-shift check traces and shifts the new
chains:

.. code-block:: text

   release 1.2: PASS scan_shift: 9 chains of corvus_ske, 30086 flops (3737 3746 3737 3746 3738 3745 3738 3746 153)
   release 1.3: PASS scan_shift: 9 chains of corvus_ske, 30087 flops (3737 3746 3738 3746 3738 3745 3738 3746 153)

Sign-off's frozen check keeps the clock tree with ``spare_m4_flop_0`` as the
one listed exception; without it the check fails with "spare_m4_flop_0 (was
on spare_tie_m5.L, is on clkbuf_leaf_58_clk.Y)", as seen on the first
patch.

The masks
---------

``checks/gds_layers.py`` compared the 1.2 and 1.3 top GDS files cell by
cell (15 s). Only the top cell changed, and no cell was placed, moved or
removed:

.. code-block:: text

   gds layers: 51 layers in 257 cells compared, 11 layers changed, 1 placement changes
     20/0: 1.707 um2 added, 0.526 um2 removed, 307 via placements changed, in corvus_ske
     30/0: 1.570 um2 added, 0.990 um2 removed, 508 via placements changed, in corvus_ske
     40/0: 3.617 um2 added, 1.354 um2 removed, 330 via placements changed, in corvus_ske
     50/0: 3.502 um2 added, 0.862 um2 removed, 211 via placements changed, in corvus_ske
     60/0: 7.140 um2 added, 1.857 um2 removed, 189 via placements changed, in corvus_ske
     70/0: 9.233 um2 added, 3.391 um2 removed, 107 via placements changed, in corvus_ske
   PASS gds layers: only allowed layers changed, every cell in place

(the via lines 21/0 to 65/0 are left out here). The changed layers are
V1 (21/0), M2 (20/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4
(45/0), M5 (50/0), V5 (55/0), M6 (60/0), V6 (65/0) and M7 (70/0). The new
V1 vias carry M1 pads, which land on the spares' existing pin shapes: a
first, flat version of the comparison (21 minutes over the whole chip)
found M1 and every layer below it, and V7 to M9, unchanged. With only the
metal layers allowed and no via layer, the check fails on the same files
("130 placements of VIA_VIA12 in corvus_ske").

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ab1bf7d:

.. code-block:: text

   SIGNOFF PASS ske_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 51 s
   SIGNOFF PASS corvus_ske: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS flat timing func slow setup: worst slack +11.8 ps, smp_first to u_ingress.truncated$_SDFF_PP0_/D
   PASS flat timing func fast hold: worst slack +7.3 ps
   PASS vt_share: 18.7% SLVT (40500 of 216935 cells, tile counted 8 times), limit 28%
   PASS ir_sum: worst rail 1.850% of the supply at 1.25 times the workload power over 2 levels, limit 3%

The same checkout moved on to 5899d4f, which adds the record, then ran
``make signoff SIGNOFF_FLAGS=--release`` and rebuilt the top by the ECO
stage with the same DEF checksum:

.. code-block:: text

   SIGNOFF PASS ske_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS corvus_ske: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top setup at SS
     - +16.8 ps
     - +13.4 ps
   * - top hold, worst corner
     - +9.4 ps
     - +9.4 ps
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 58
   * - top wire length
     - 226,943 um
     - 227,585 um
   * - top cell area
     - 2,868.0 um2
     - 2,868.0 um2
   * - top power at TT
     - 164.624 mW
     - 164.628 mW
   * - drop, top VDD / VSS
     - 0.787% / 0.992%
     - 0.787% / 0.992%
   * - synthesized top cells (files.synth)
     - 12,347
     - 12,223
   * - spares used at the top
     - 0
     - 12 of 370

The tile's figures are those of release 1.2. The synthesized cell count is
that of the 1.3 RTL's own synthesis, which sign-off compares with the
layout; the layout keeps 1.2's cells.

Repeat from clean checkouts
---------------------------

The machine lost every build folder after the release runs. A clean clone
of 9b45c66 then passed CI with an empty HOME (23 of 23 steps in 24.8
minutes): it rebuilt release 1.2 from its commit and the 1.3 top with the
released DEF checksum. ``make signoff`` from a clean clone of 7c7af0d gave
the record's figures again, and two more DRC draws of the top's windows
were clean:

.. code-block:: text

   SIGNOFF PASS ske_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS corvus_ske: 30 passed; not applicable: lock, antenna, rebuilt, faults
   signoff run signoff/corvus_ske.toml --only drc --seed 2: PASS drc 3 of 3 (116 of 578 windows)
   signoff run signoff/corvus_ske.toml --only drc --seed 3: PASS drc 3 of 3 (116 of 578 windows)

The bench then gained three checks for mutant survivors (Verification,
Mutant draws 4 to 7), and ``make signoff`` from a clean clone of 6f2b93e
ended both levels in SIGNOFF PASS once more, with every own check passing.
The layout figures are unchanged (top setup +13.4 ps, hold +9.4 ps, power
164.628 mW, drop 0.992%; flat +11.8 ps and +7.3 ps). The top's bench check
now covers 95.0% of lines and 94.6% of branches, and its default draw
catches 28 of 30 mutants and 19 of 20 in control logic.

.. code-block:: text

   SIGNOFF PASS ske_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS corvus_ske: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS scan_shift: 9 chains of corvus_ske, 30087 flops (3737 3746 3738 3746 3738 3745 3738 3746 153), each shifted through and compared

The lock check found no lock to compare from these clones, which stand
outside the project's working folder, so it was not applicable there. In
the working checkout at 6f2b93e, ``signoff lock`` passes (0 of 2 locked
files missing or changed). The release check ran only in the release run
at 5899d4f.

Not checked
-----------

* The bench's mutant draws of seven seeds reached no mutant in the new
  logic; scratch faults of it stand in (Verification).
* The DRC of the 1.3 top ran on the windows of four draws (record, release,
  seeds 2 and 3), not on the whole die.
* The patch program's timing model is a fixed reserve and weights, and
  its changed endpoints and decodes rest on simulation; sign-off's equiv,
  rtl and slack checks of the ECO are the proof.
