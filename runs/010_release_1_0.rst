Release 1.0
===========

Release 1.0 is the design of the RTL freeze (ca18053) with the layouts that
were signed off at fa44fae (tile) and a53f0b0 (top). The release runs were
made at commit 8976dba from a clean checkout, by ``make signoff`` with
``SIGNOFF_FLAGS=--release``, and the record by a second ``make signoff``
with ``SIGNOFF_FLAGS=--record`` in the same checkout. No RTL, constraint or
layout setting changed for the release. Both final DEFs were rebuilt byte for
byte at the thread counts that the flow pins (8 for the tile, 6 for the top):

.. code-block:: text

   4898f6ec878e25b517bf4637fa8367ab  build/ske_tile/final/ske_tile.def
   3ea59d3bf2d0b804ab95fcb4a77a9a0e  build/corvus_ske/final/corvus_ske.def

The sign-off command refuses ``--release`` and ``--record`` in one run
("CI and releases compare figures with the record; write it in a run of
your own"), so the release and the record are two runs of each level.

Outline goals
-------------

The limits now hold the outline at the RTL freeze as a goal on the die area.
Both release runs pass them:

.. code-block:: text

   ske_tile    goals  die_area_um2: 4777.6 (at most 4860)
   corvus_ske  goals  bench_search_cycles: 4472 (at most 4608)
   corvus_ske  goals  die_area_um2: 56609 (at most 57410)

One build for each level
------------------------

A ``make signoff`` from a clean checkout used to lay out the tile a second
time inside its own ``$(MAKE) tile-signoff`` call. The platform's
configuration appends the other Vts' libraries to its lists with ``+=``, and
the lists are exported, so a make called from another one starts from the
caller's lists and appends the same files again. We counted the words of
``SLOW_LIB_FILES``: 15 at the top, 25 in a called make and 35 one level
further down. Every stage stamp holds the list, so the tile's synthesis
stamp changed and the whole tile was built again after the top had merged
the first one.

``flow/common/platform.mk`` now drops those lists when they come from the
environment, before it includes the platform, so they are built once at
every level. ``tests/test_platform_lists.py`` compares the lists of a make
and a make called from it, and fails on the platform file before the fix.

Evidence from the release checkout (commit 8976dba). The first
``make signoff`` built each stage once, in this order, and then ran both
sign-off runs and the own checks in 2,096 s:

.. code-block:: text

   changed inputs: build/ske_tile/synth/inputs.sha
   changed inputs: build/ske_tile/floorplan/inputs.sha
   changed inputs: build/ske_tile/place/inputs.sha
   changed inputs: build/ske_tile/cts/inputs.sha
   changed inputs: build/ske_tile/route/inputs.sha
   changed inputs: build/ske_tile/final/inputs.sha
   changed inputs: build/ske_tile/abstract/inputs.sha
   changed inputs: build/corvus_ske/synth/inputs.sha
   changed inputs: build/corvus_ske/floorplan/inputs.sha
   changed inputs: build/corvus_ske/place/inputs.sha
   changed inputs: build/corvus_ske/cts/inputs.sha
   changed inputs: build/corvus_ske/route/inputs.sha
   changed inputs: build/corvus_ske/route/detail.sha
   changed inputs: build/corvus_ske/eco/inputs.sha
   changed inputs: build/corvus_ske/final/inputs.sha
   changed inputs: build/corvus_ske/abstract/inputs.sha

The second ``make signoff`` in the same checkout printed no "changed
inputs" line and built no stage. It ran the sign-off runs and own checks
again, since they are checks and not stages.

Hand-off
--------

``make handoff`` now also copies each level's final database and the
tile's final DEF (the top's was there already), the scripts and settings
that generate both grids, the tile's feed points and the top's bumps, and
the four drop maps. The integration notes say which schema the database is
in, that DEF is the portable form, and which script makes each grid.

Accumulator loops with joint input switching
--------------------------------------------

The router's timer can time the inputs of a gate that carry one signal as
switching together, which is its default. Sign-off reads the cell tables one
input at a time. We measured the accumulator loops of the final tile with
the model on and off, on one netlist and one set of parasitics
(``make joint-switching``, logs in ``build/checks/joint``):

.. list-table::
   :header-rows: 1

   * - session, slow corner, func
     - model on
     - model off
   * - tile's own database
     - +22.6 ps worst (``gen_hyp[1]`` ``acc_a[5]`` to ``acc_a[31]``),
       +32.0 ps at ``gen_hyp[4]`` ``acc_a[39]``
     - +36.8 ps, ``gen_hyp[4]`` ``acc_a[6]`` to ``acc_a[39]``
   * - tile read from its Verilog netlist
     - as the database
     - as the database
   * - flat, both levels
     - -39.7 ps, ``u_tile_7`` ``acc_a[6]`` to ``acc_a[39]``
     - +36.8 ps, every copy alike

The flat figure differs from copy to copy although the copies share the
netlist and the parasitics. At ``acc_a[39]`` of ``gen_hyp[4]`` it reads
+5.7 ps in ``u_tile_0``, ``u_tile_3`` and ``u_tile_5``, -39.7 ps in
``u_tile_1``, ``u_tile_2`` and ``u_tile_7``, +32.0 ps in ``u_tile_4`` and
-22.1 ps in ``u_tile_6``. A wrapper with a single copy of the tile, no top
netlist, no top parasitics and the tile's own SDC gives +32.0 ps when the
copy is named ``u_tile_4`` and -39.7 ps when it is named ``u_tile_7``. The
sessions therefore differ by the instance name of the copy and by nothing
else that we could find. We ruled out the database against the Verilog
netlist, parasitics read with ``-path`` (without any the endpoint reads
+65.6 ps alone and +1.5 ps as ``u_tile_7``), the top's constraints and
clock tree, and the order of the instances.

In the tile's session the model charges one cell on that path, the OA331
``_29678_`` (A1 and B1 on one net), 4.6 ps. Under ``u_tile_7`` it charges
75.8 ps in seven cells: the same OA331, four full adders and one majority
cell of the sum's upper bits (8.1 to 17.8 ps each), whose inputs lie on
separate nets. Each of those six takes the sign bit of ``tone_a``
(``net88``, or its inverse ``_08772_``) on one input, and on another a carry
that the sign bit also drives, because ``acc_a + 40'(tone_a)`` extends the
20-bit sign through bits 20 to 39.

The cells with one net on two inputs come from the mapping, not from the
sign extension:

* 2,817 of the tile's 23,974 cells carry one net on two or more inputs, 161
  of them in the fan-in of the ``acc_a`` and ``acc_b`` registers, and none is
  a full adder or majority cell.
* In that fan-in, 60 AO33x2 take the synchronous clear
  (``!rst_n || acc_restart``) on A1 and B1, and the AO32, OA331, AO331 and
  AO221 cells hold generate and propagate terms of the low 20 bits with one
  literal on two inputs (``_29676_`` has ``tone_a[1]`` on A2 and A3).
* The sign bit reaches the upper adders through one buffer (``net88``, 17
  loads) and one inverter (7 loads), each adder taking it on one input.

The flat check keeps the model off, as sign-off reads the tables, and the
weakness stays listed: a timer that models joint switching may read the
loops short, and the figure depends on the instance name. Earlier notes said
the tile's own session did not apply the model and that each adder cost
16.8 ps; both were wrong and are corrected in tools/README.rst.

Release runs
------------

.. code-block:: text

   signoff run signoff/ske_tile.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 71 s
   PASS  drc          3 of 3 items passed, 311 s
   PASS  ir           2 of 2 items passed, 484 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=22500 die_area_um2=4777.6 cell_area_um2=3444.6 wire_length_um=82493 power_mw=20.093 setup_slack_ns=0.020578 hold_slack_ns=0.007906
   SIGNOFF PASS ske_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/corvus_ske.toml -j 6 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 124 s
   PASS  ir           2 of 2 items passed, 464 s
   PASS  drc          3 of 3 items passed, 1340 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=12245 die_area_um2=56609 cell_area_um2=2686.2 wire_length_um=2.0213e+05 power_mw=166.45 setup_slack_ns=0.022763 hold_slack_ns=0.008322
   SIGNOFF PASS corvus_ske: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The drop was 0.445% on VDD and 0.475% on VSS in the tile (limit 0.6%), and
1.224% and 1.446% at the top (limit 1.8%). The own checks that
``make signoff`` runs, from the same checkout:

.. code-block:: text

   PASS flat timing func slow setup: worst slack +15.2 ps, u_tile_6/gen_hyp[4].u_hypothesis.qf_even_late[1]$_DFF_P_/QN to u_tile_6/gen_hyp[4].u_hypothesis.q_lag_diff[13]$_DFF_P_/D
   PASS flat timing func fast hold: worst slack +8.2 ps, u_tile_1/u_magnitude.staged_a[21]$_DFF_P_/QN to u_tile_1/u_magnitude.staged_a[15]$_DFF_P_/SI
   PASS flat timing shift slow setup: worst slack +137.7 ps, u_ring_bridge.request_address[4]$_DFFE_PP_/QN to u_ring_bridge.answer_data[31]$_DFFE_PP_/D
   PASS flat timing shift fast hold: worst slack +8.2 ps, u_tile_1/u_magnitude.staged_a[21]$_DFF_P_/QN to u_tile_1/u_magnitude.staged_a[15]$_DFF_P_/SI
   PASS clock tree typical: insertion 256.3 to 285.3 ps, skew 15.6 ps in u_tile_0, 29.0 ps overall, 29937 flops (limits 650, 60 and 120 ps)
   PASS vt_share: 17.3% SLVT (36320 of 209378 cells, tile counted 8 times), limit 28%
   PASS latency: sample port to tile first register 4 stages, limit 5, all 8 tiles alike
   PASS scan_shift: 9 chains of corvus_ske, 30086 flops (3737 3746 3737 3746 3738 3745 3738 3746 153), each shifted through and compared
   PASS reset_x: core outputs unknown at 0 of 103 edges, ring outputs at 0 of 11
   PASS ir_sum: worst rail 2.402% of the supply at 1.25 times the workload power over 2 levels, limit 3%

The drop maps that the run drew equal the committed ones.

The record runs of the second ``make signoff`` ended in SIGNOFF PASS at both
levels (tile 27 passed, top 29 passed, the record check not applicable in a
run that writes it) with the same figures. They left the tile's rows of
``runs/signoff.csv`` unchanged and brought the top's up from its earlier
run, before the M9 supply pins: setup 22.585 to 22.763 ps, hold 8.274 to
8.322 ps, wire 202,131 to 202,129 um.

The own clock-gate check came after the release runs (commit e05dde3) and
is not in their ``make signoff``. Run on the same RTL it gives::

   PASS clock_gates: 48 of 48 gates open in reset and 0 while idle, 0 of 8 disabled and 32 of 32 enabled hypothesis gates open in a window, at most 7 edges after the release

It fails on the mutant that the tile's sign-off run leaves (a hypothesis
gate's ``!rst_n`` inverted): 8 of 48 gates open in reset and 40 while idle.

Extra draws of the DRC windows (``--only drc --seed N``) on the same
layouts were clean too: seeds 3 and 4 in the tile (36 of 49 windows each)
and seeds 4, 5 and 6 at the top (116 of 578 each, 13 to 14 minutes a draw
on 6 threads). With the earlier draws of seed 2 in the tile and seeds 2
and 3 at the top, that makes four clean draws of the tile and six of the
top, the default draw of the release runs included. Which windows the draws
shared was not worked out.

Not checked
-----------

* The DRC deck ran on 36 of the tile's 49 windows and on 116 of the top's
  578, as in every whole run. ASAP7 has no LVS deck, so LVS traced metal and
  vias to the cells' pins and the top traced the tiles to their pins.
* The rtl check of the tile rests 867 of its 9,987 compare points on 20,000
  random cycles; the project's own equivalence check proves the whole
  netlist.
* Joint input switching was measured only on the accumulator paths, at the
  slow corner in mode func. Why the timer's reading follows the instance
  name is not known.
