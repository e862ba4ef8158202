Release 1.2
===========

Release 1.2 adds spare cells to both levels and a scripted metal-only ECO
stage that takes a functional change into the released layout on those
spares. The function is unchanged: the bench is the locked one, and each
level's final netlist is proved equal to its RTL.

What changed
------------

* ``flow/common/spares.tcl`` places the spare clusters, with each
  floorplan giving the mix and the centres (specification, Spare cells):
  16 clusters of 26 cells in the tile and 37 of 10 at the top, fixed,
  untouchable, inputs tied low by one ``TIELOx1`` a cluster.
* The chains and the own scan check leave ``spare_*`` flops out.
* ``checks/spares.py`` (``make spares``) measures the spares from the
  final DEF and writes the spare lists of the hand-off.
* The tile's repair works to a setup margin of 5 ps in place of 0.
* The top's ECO stage reads the SDC again once the route is extracted.
* ``flow/eco``: the metal-only ECO stage (``make tile-metal-eco``,
  ``make top-metal-eco``, ``make *-metal-eco-signoff``).

No outline, grid, constraint or RTL changed.

Tile setup with the spares
--------------------------

The first tile with its spares read +15.4 ps of setup at SS in sign-off
(``--only slack``), against +20.2 ps in 1.1. The worst paths were the
``q_lag_diff`` and ``prod_even`` products, as in 1.1, and no path passed
through a cluster: the 16 obstacles of 3.6 um2 each moved the placement
enough to lose 5 ps, with the repair stopping at zero slack. With a setup
margin of 5 ps for the repair, sign-off read +22.8 ps, at 9 um2 more cell
area and 0.13 mW more power than the first try.

Top hold at the ring inputs
---------------------------

The first top with its spares failed hold at TT by 2.8 ps on
``ring_in_data[7]`` to ``u_ring_node.in_data[7]``, which the flow's own
report gave +20.9 ps at the slow corner. The port budgets count from the
register nearest to the clock's mean arrival, and the SDC finds that
register with ``-reference_pin`` only once the tree is propagated and the
route extracted. The top's ECO stage read the SDC before both, so its
reference was ``u_ring_bridge.response_data[11]`` on one leaf of the ring
clock, which arrived 5.5 ps after the capturing flop at the slow corner,
while sign-off took ``u_ring_node.in_data[4]`` on another leaf, which
arrives before it. The hold repair then saw no miss. In 1.1 the choice had
happened to do no harm. A first try that only raised the ring clock's hold
uncertainty in the ECO stage by 10 ps mended TT and missed FF by 2.7 ps on
``ring_in_data[5]`` once the tile's views changed, so it was dropped.

Fix (``flow/corvus_ske/eco.tcl``): the ECO stage reads the SDC again after
the first extraction. With the tile's final views the worst hold is then
+9.4 ps at FF, inside the register ring bridge. The repair now sees the
true budgets at every input and placed 1,310 hold buffers, where it had
placed 1,071 on the first top with spares, with the SDC read once. The top has 2,877 hold
buffers against 2,030 in 1.1, and some of them sit on the sample port's
inputs, where setup is tightest: the top's setup fell from +37.7 to
+16.8 ps (``smp_first`` to ``u_ingress.truncated``, with two hold buffers
on it).

Release runs
------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
2141a80 (36 minutes, both levels built once from scratch), then
``make signoff SIGNOFF_FLAGS=--release`` in the same checkout moved on to
c367646, which adds the metal-only ECO stage, documents and the record.
No stage was built again (no "changed inputs" line).

.. code-block:: text

   signoff run signoff/ske_tile.toml --record
   figures: synth_cells=22956 die_area_um2=4777.6 cell_area_um2=3533.8 wire_length_um=85034 power_mw=19.86 setup_slack_ns=0.022784 hold_slack_ns=0.00859
   SIGNOFF PASS ske_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   signoff run signoff/corvus_ske.toml -j 6 --record
   figures: synth_cells=12347 die_area_um2=56609 cell_area_um2=2868 wire_length_um=2.2694e+05 power_mw=164.62 setup_slack_ns=0.016762 hold_slack_ns=0.009356
   SIGNOFF PASS corvus_ske: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs, in the same checkout at c367646, built no stage:

.. code-block:: text

   signoff run signoff/ske_tile.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 56 s
   PASS  drc          3 of 3 items passed, 306 s
   PASS  ir           2 of 2 items passed, 337 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ske_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/corvus_ske.toml -j 6 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 92 s
   PASS  ir           2 of 2 items passed, 297 s
   PASS  drc          3 of 3 items passed, 1052 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS corvus_ske: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal the record runs' to the digits shown above. The drop
was 0.469% on VDD and 0.487% on VSS in the tile (limit 0.6%), and 0.787%
and 0.992% at the top (limit 1.8%). One more DRC draw of each level on
these layouts (``--only drc --seed 2``) was clean.

The own checks of the record's ``make signoff``:

.. code-block:: text

   PASS spares ske_tile: 416 spares (at least 400), worst distance 9.63 um (at most 15.0 um)
   PASS spares corvus_ske: 370 spares (at least 240), worst distance 19.82 um (at most 25.0 um)
   PASS flat timing func slow setup: worst slack +11.8 ps, smp_first to u_ingress.truncated$_SDFF_PP0_/D
   PASS flat timing func fast hold: worst slack +7.3 ps, u_tile_0/gen_hyp[0].u_hypothesis.square_odd[1]$_DFF_P_/QN to u_tile_0/gen_hyp[0].u_hypothesis.q_square_diff[1]$_DFF_P_/D
   PASS flat timing shift slow setup: worst slack +97.5 ps, u_ring_bridge.request_address[4]$_DFFE_PP_/QN to u_ring_bridge.answer_data[13]$_DFFE_PP_/D
   PASS flat timing shift fast hold: worst slack +8.7 ps, u_tile_0/gen_hyp[1].u_hypothesis.q_lag_diff[9]$_DFF_P_/QN to u_tile_0/gen_hyp[1].u_hypothesis.q_lag_diff[8]$_DFF_P_/SI
   PASS clock tree typical: insertion 255.0 to 303.6 ps, skew 16.8 ps in u_tile_6, 48.7 ps overall, 29937 flops (limits 650, 60 and 120 ps)
   PASS vt_share: 18.7% SLVT (40500 of 216935 cells, tile counted 8 times), limit 28%
   PASS latency: sample port to tile first register 4 stages, limit 5, all 8 tiles alike
   PASS scan_shift: 9 chains of corvus_ske, 30086 flops (3737 3746 3737 3746 3738 3745 3738 3746 153), each shifted through and compared
   PASS reset_x: core outputs unknown at 0 of 103 edges, ring outputs at 0 of 11
   PASS clock_gates: 48 of 48 gates open in reset and 0 while idle, 0 of 8 disabled and 32 of 32 enabled hypothesis gates open in a window, at most 7 edges after the release
   PASS ir_sum: worst rail 1.850% of the supply at 1.25 times the workload power over 2 levels, limit 3%

The flat checks run with the timer's joint switching on. ``make
tile-equiv``, ``make tile-equiv-1.0`` and ``make top-equiv`` proved the
final netlists, spares in, equal to the RTL (and the tile to the 1.0 RTL).
Both final DEFs came out alike in the working tree, the record checkout,
the ECO stage's own rebuild of the release and a clean clone that ran CI
(23 of 23 steps passed in 12.3 minutes with an empty HOME, commit 66da1d8;
its first run, at bedf98f, had failed the floorplan check on the spare
flops, see commit cd6fa45):

.. code-block:: text

   958e0fd9d6d69fb3fb82c100aeb12936  build/ske_tile/final/ske_tile.def
   18fd4707ac62761ffe3923acfb989fa2  build/corvus_ske/final/corvus_ske.def

Targets before and after
------------------------

Figures of the record and release runs against those of release 1.1.

.. list-table::
   :header-rows: 1

   * - target of release 1.2
     - release 1.1
     - release 1.2
     - met
   * - spares (at least 400 in the tile, 240 at the top)
     - none
     - 416, 370
     - yes
   * - worst distance to a cluster (15 um, 25 um)
     - no clusters
     - 9.63 um, 19.82 um
     - yes
   * - both levels SIGNOFF PASS
     - yes
     - yes (tile 28, top 30 passed)
     - yes
   * - sign-off setup at SS (at least +15 ps)
     - tile +20.2 ps, top +37.7 ps
     - tile +22.8 ps, top +16.8 ps
     - yes
   * - sign-off hold at every corner (at least 0)
     - tile +7.7 ps, top +8.6 ps
     - tile +8.6 ps, top +9.4 ps
     - yes
   * - flat timing, joint switching on
     - setup +13.7 ps, hold +7.3 ps
     - setup +11.8 ps, hold +7.3 ps
     - yes
   * - drop per rail (0.6%, 1.8%)
     - tile 0.416% / 0.383%, top 0.760% / 1.001%
     - tile 0.469% / 0.487%, top 0.787% / 0.992%
     - yes
   * - summed drop (3%)
     - 1.771%
     - 1.850%
     - yes
   * - SLVT share (28%)
     - 14.6%
     - 18.7%
     - yes
   * - die areas as in 1.1
     - tile 4,777.6 um2, top 56,609 um2
     - the same
     - yes
   * - power at TT (at most 2% above 1.1)
     - tile 19.650 mW, top 162.875 mW
     - tile 19.860 mW, top 164.624 mW
     - yes, +1.07% each
   * - bench, equivalence, cells within the ceiling
     - pass
     - pass; synthesized cells 22,956 and 12,347
     - yes

Not among the targets: cell area +1.7% in the tile (3,473.3 to 3,533.8
um2, of which 57.2 um2 are spares and their ties) and +6.8% at the top
(2,685.1 to 2,868.0 um2, of which 49.1 um2 are spares and ties, the rest
mostly hold buffers, 2,877 against 2,030). Wire length +3.4% and +8.7%.
The tile's SLVT cells rose from 3,657 to 4,809, most likely with the
repair's setup margin. The
top's synthesized cells moved from 12,308 to 12,347 with the tile's new
timing views, its RTL unchanged.

Trial of the metal-only ECO
---------------------------

The stage was proved once at the top, in a scratch copy of the project at
b4f285c with ``flow/eco/apply.tcl`` from 381f7eb and ``flow/eco/patch.py``
from a5db613 (67 unit tests), and
``tests/eco_trial_top.patch`` applied: one more sticky status bit
(``fit_seen``, set by ``fit_flag`` and cleared by reset) read at bit 4 of
STATUS. The trial is not released.

``make top-metal-eco`` rebuilt the release from 2141a80 in that copy; both
DEFs matched ``flow/eco/release.md5``. The patch:

.. code-block:: text

   PASS eco patch: 2 changed endpoints, 2 patch gates, 1 rewired old gates, 4 spares, 19 operations; self-check passed
   u_regs.fit_seen$_SDFFE_PP0P_/D (differs by new register): new register on a spare flop
   u_ring_bridge.answer_data[4]$_DFFE_PP_/D (differs by reading a new register): OR of old net _04734_ with the new register
   _13839_ (AO32x1_ASAP7_75t_L) pin A1: _04734_ -> eco_net_2
   metal eco: 5 cells rewired, 4 nets added, 11 nets touched
   metal eco: router violations 0
   metal eco: cells added 0, removed 0, moved or changed 0

The spares used were ``spare_m5_flop_0`` (the new register, clocked from
``clknet_leaf_58_clk``), ``spare_m5_aoi21_0`` (its set and reset),
``spare_m4_inv_1`` and ``spare_m4_ao22_0`` (the OR into the read path), and
one pin of the old read mux gate was moved. The longest new connection is
56.6 um, from ``u_search.fit_flag`` to the AOI21.

``signoff run`` of the copy's ECO configuration, with its own ``--out``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  slack        42 of 42 items passed, 43 s
   PASS  rtl          6 of 6 items passed, 56 s
   PASS  routing      6 of 6 items passed, 111 s
   N/A   antenna      the kit has no antenna rules
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11 setup_slack_ns=0.013429 hold_slack_ns=0.009356

.. list-table::
   :header-rows: 1

   * - try
     - patch
     - sign-off
   * - first
     - 3 gates and the flop on 8 spares, the AO32 above the read path
       copied as three AND2 and an AO22, wires up to 80 um
     - frozen, equiv, rtl, routing pass; setup -144.2 ps at SS into
       ``answer_data[4]``
   * - second
     - the old AO32's pin rewired in place of the copy, 4 spares
     - setup -30.8 ps at SS on ``skw_valid``: the AOI21 took the reset from
       the core reset flop's own output, 57 um away, and slowed that net
   * - third
     - each spare input taps the nearest buffered copy of its signal
     - all pass; setup +13.4 ps (``smp_first``, not a patched path), hold
       +9.4 ps

The second and third tries ran on the program of f582d8a; its final form
at a5db613 gives the third try's patch line for line, and sign-off of that
patch gave the figures above again. The patched netlist alone
(``patched.v``) was also proved equal to the changed RTL by the project's
own equivalence check, and the released netlist was not.

The worst setup path moved from +16.8 to +13.4 ps without passing through
the patch: the router rerouted the touched nets and moved some neighbours.
In the same copy, ``make top-metal-eco-unchanged`` fails as it must, since
the DEF differs from the release. Antennas are not judged in ASAP7, and the
stage was not tried on the tile.

Not checked
-----------

* The tile's metal-only ECO (``make tile-metal-eco``) has not run on a
  changed tile RTL. A tile change also needs the top's GDS merged again.
* A register that an ECO adds is outside the scan chains.
* The patch program finds changed endpoints by random simulation, helped by
  which registers an endpoint reads. A change that shows only under a rare
  condition and reads no new register can be missed by it and by its own
  self-check; sign-off's equiv and rtl checks of the ECO are the proof.
* The mapping knows distances, not timing. The trial's first two patches
  failed setup, and the third passed with +13.4 ps.
* The DRC deck samples windows. The 1.2 layouts had the draws of the record
  and release runs and one more of each level (seed 2), all clean.
* Which paths the tile's new SLVT cells serve was not traced.
