Tile ECO trial
==============

We took a one-bit change of the tile through the metal-only ECO stage for the
first time, and then into the top: new tile views, the released top merged
with the ECO'd tile's GDS, and sign-off of both levels. The trial is not
released. It ran in a scratch copy of the project, taken from c8513ca with
``tests/eco_trial_tile.patch`` applied and the stage's files of each commit
below copied in as they were made, on a copy of the release rebuilt from
2141a80 (both DEFs matched ``flow/eco/release.md5``), at 4 threads.

The trial change
----------------

``tests/eco_trial_tile.patch`` opens the tile's report slot when the wait
count reaches 3 in place of 1. Each tile then sends its scores two cycles
sooner: tile 0's first score leaves at cycle 102 after the last beat, still
after the last magnitude is written at 101, and every search pass is two
cycles shorter. The load value of the count is left as it is, since it adds
``tile_id * H`` to SCORE_DELAY and a new constant there would change the
whole adder. In the netlist the change is one literal of the compare
``wait_count == 1``: wait_count[1] is read in true polarity in place of
its complement.

The bench on the changed RTL gives the same verdicts as on the unchanged
RTL of c8513ca in the workload, skews, stream, disable, reset_core and ring
tests. Both fail the same checks of STATUS[4] and the ID version, which
RTL 1.3 changed ahead of its bench.

First try: the stage as released
--------------------------------

``make tile-metal-eco NUM_CORES=4`` stopped at the patch:

.. code-block:: text

   changed endpoints: 3
   FAIL eco patch: self-check finds 18 endpoints that differ from the new netlist: u_report.score_index[2]$_SDFF_PP0_/D (value), ...

Two causes. First, the patch program finds changed endpoints by random
simulation, and the compare of an 8-bit count with a constant shows in
about one vector of 4,096: the first seed saw 3 of the 44 endpoints that
changed (waiting, sent_hyp[1], sent_hyp[2]), and the self-check's seed
found 18 more that the patch had left wrong. With 16,384 or 65,536 vectors
all 44 are found (score_valid, score_index, score_data, sending, sent_hyp
and waiting). Second, the program then copies the new cone of every
changed endpoint onto spares, and one changed net that 44 endpoints read
needs a copy for each:

.. code-block:: text

   changed endpoints: 44
   FAIL eco patch: spares exhausted: nothing left to build function 0xe of 2 inputs for OA332x1_ASAP7_75t_R _25468_/Y

Fix
---

* ``flow/eco/patch.py`` (commits 39a4e03 and 4dc45c9): before any copy,
  the program looks for one pin of an old gate in the common fan-in of the
  changed endpoints that, moved onto an existing net (or its complement
  through a spare inverter), gives every endpoint that the gate reaches its
  new value, changed or not. The pin's required value is found by holding
  it at 0 and at 1. The new net may read only inputs that the new endpoints
  read. Among the nets that fit, one that reads what the pin read before
  comes first, then the nearest. A move that fails the self-check is
  refused like any rewire, and the cones are copied.
* ``flow/eco/eco.mk`` (commit 483b632): the tile's patch runs on 65,536
  vectors. At 4,096 the moved pin is seen in one vector, too few to tell
  which net it must take.

Second try
----------

.. code-block:: text

   PASS eco patch: 44 changed endpoints, 0 patch gates, 1 rewired old gates, 0 spares, 1 operations; self-check passed
   connect _25326_ B _25001_
   _25326_ (AND4x1_ASAP7_75t_SL) pin B: _03280_ -> _25001_, output _03538_ now carries the new function with pin B on _25001_
   LONGEST NEW CONNECTION 1.1 um (_25001_ from _44631_ to _25326_/B)
   metal eco: 1 cells rewired, 0 nets added, 2 nets touched
   metal eco: router violations 0
   metal eco: wiring faults 0
   metal eco: cells added 0, removed 0, moved or changed 0

The AND4 of the compare moves its pin B from wait_count[1]'s output
(``_03280_``) to the inverter beside it (``_44631_``, whose output
``_25001_`` is wait_count[1] in true polarity). No spare is used; two nets
are rerouted. The stage took 37 s.

Tile sign-off (``build/signoff/tile_trial_1``):

.. code-block:: text

   signoff run build/ske_tile/metal_eco/ske_tile.toml --only frozen,equiv,rtl,routing,slack -j 4 --out build/signoff/tile_trial_1
   PASS  frozen       6 of 6 items passed, 39 s
   PASS  equiv        5 of 5 items passed, 48 s
   PASS  routing      6 of 6 items passed, 89 s
   PASS  slack        30 of 30 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 257 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2 router_violations=0 setup_slack_ns=0.022784 hold_slack_ns=0.00859
   SIGNOFF PARTIAL ske_tile (not signed off): 5 passed

The patched path itself, wait_count[1] to score_valid, has +359.0 ps of
setup at SS. The rtl check notes that 866 of 9,987 compare points (the
hypotheses' products) rest on 20,000 random cycles.

Tile views and the top merge
----------------------------

``make tile-metal-eco-abstract`` extracts the ECO'd tile and writes its LEF
and Liberty views one corner a session, as ``tile-abstract`` does, then
compares the LEF pins with the released abstract's.
``make tile-metal-eco-top-merge`` merges the released top's DEF with the
ECO'd tile's GDS and writes the top's sign-off configuration on those views.

* On the released tile database, the same recipe gives the released SPEF,
  LEF and Liberty views byte for byte, and the merge gives the released top
  GDS shape for shape (only the GDS time stamps differ).
* On the ECO'd tile, the SPEF differs only on the two rerouted nets, the
  LEF is byte for byte the released one, and the Liberty values move by at
  most 0.01 ps (on 59 pins, rst_n and the score outputs).
* ``PASS lef pins: ske_tile has the released size and 140 pins with 1244
  shapes, all alike``.
* The merged top GDS differs from the released one only in the tile's
  cell, on its M2 and M3 shapes.

Top sign-off of the merged GDS (``build/signoff/top_merge_trial_1``), run
alone on the machine after the other top runs had ended:

.. code-block:: text

   signoff run build/corvus_ske/tile_eco_merge/corvus_ske.toml --only drc,lvs,slack -j 4 --out build/signoff/top_merge_trial_1
   PASS  slack        42 of 42 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 174 s
           note: traced to their pins, and not checked inside: ske_tile
   PASS  drc          3 of 3 items passed, 1199 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
   figures: drc_violations=0 setup_slack_ns=0.016762 hold_slack_ns=0.009356
   SIGNOFF PARTIAL corvus_ske (not signed off): 3 passed

The top's slacks equal the release's to the digits shown; no value of the
ECO'd Liberty views moved by more than 0.01 ps. The run
took 20 minutes.

Before and after
----------------

Figures of the release runs (run record Release 1.2) and of this trial's
runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - tile ECO trial
   * - tile patch
     - none
     - one pin moved, 0 spares, longest new connection 1.1 um
   * - tile cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
   * - tile nets rerouted, router violations
     - none
     - 2, 0
   * - tile setup at SS, hold at FF
     - +22.8 ps, +8.6 ps
     - +22.8 ps, +8.6 ps
   * - tile wire length
     - 85,034 um
     - 85,034 um
   * - tile LEF pins
     - 140 pins, 1,244 shapes
     - the same
   * - tile Liberty, largest change
     - none
     - 0.01 ps
   * - top setup at SS, hold at FF
     - +16.8 ps, +9.4 ps
     - +16.8 ps, +9.4 ps
   * - top drc, lvs
     - pass, pass
     - pass (0 violations in 116 of 578 windows), pass

Not checked
-----------

* The tile's own drc, lvs, antenna, ir and the other checks of a whole run
  were not run on the ECO'd tile; the top's lvs traces to the tile's pins
  and not inside it. Whether the top's 116 DRC windows held the two
  rerouted nets of any tile copy was not traced; the router's own check
  found no violation.
* The top's slack uses the ECO'd tile's Liberty views, not flat timing.
  The flat checks, the clock-tree check and the own checks of ``make
  signoff`` were not run on the merged top.
* The bench was run on the changed RTL only, not on the patched netlist.
* The move search takes one pin of one gate. A change that needs two
  moves, or one move and a new register, still goes to the cone copies,
  which for a net read by many endpoints run out of spares as the first
  try did.
* The number of vectors is a guess from this one change. A rarer condition
  (a wider compare) would need more, and the patch's endpoints are still
  found by chance; sign-off's equiv and rtl checks are the proof.
