Release 1.8
===========

Release 1.8 changes the function of every tile to valid-mode sums: both
accumulators of a hypothesis take the tone terms of beats 2 onwards of a
window, and beats 0 and 1 only fill the sample history (Specification,
Filtered Q, scaled I and the tone terms, in the patched copy). The change
is made in metal and vias only, on the release 1.6 layout that release 1.7
signs off, with one new register on a spare flop. The frozen RTL, scripts,
constraints and bench are unchanged, and the change is
``eco/valid_mode.patch``, which make applies to a copy in
``build/eco/source``.

Release 1.7 from a clean checkout
---------------------------------

Before the change we signed off release 1.7 once as a whole (RV-19): a
clean clone of 72d4a36 beside the lock, an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--release``, which built every stage of both levels
and ran both grades with every own check, in 90 minutes at 8 threads. Both
DEFs equal the release 1.6 checksums::

    SIGNOFF PASS ske_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corvus_ske: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ske_tile-678: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corvus_ske-678: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS ir_sum: worst rail 1.627% of the supply at 1.25 times the workload power over 2 levels, limit 3%
    PASS ir_sum: worst rail 1.503% of the supply at 1.25 times the workload power over 2 levels, limit 3%
    PASS scan_shift: 9 chains of corvus_ske, 23935 flops (2969 2970 2978 2970 2969 2978 2970 2978 153), each shifted through and compared

The record check of each run compared its figures with the rows of
releases 1.6 and 1.7 in ``runs/signoff.csv`` and passed.

The change in the RTL
---------------------

The front keeps one flag, ``past_second``, set when a beat other than a
window's first passes stage 5 and cleared by a first beat. Stage 5's valid
bit goes to the hypotheses only for a beat that finds the flag set, so the
terms of beats 0 and 1 enter ``tone_a`` and ``tone_b`` as zero, as an empty
stage always has. The restart of the sums, the slot, the window end and
the search are unchanged, and no accumulator loop's fan-in is touched: the
patch reaches only the D pins of the five ``tone_valid`` registers, two
stages before the loops.

The patch
---------

``make eco-handoff`` synthesized the patched tile apart and ran the patch
program on the released tile with its slacks at 625 ps (25,519 nets, 5,154
endpoints, ``flow/eco/timing.tcl``)::

    PASS eco patch: 6 changed endpoints, 3 patch gates, 0 rewired old gates, 7 spares, 36 operations; self-check passed
    metal eco: 13 cells rewired, 7 nets added, 16 nets touched
    metal eco: router violations 0
    metal eco: cells added 0, removed 0, moved or changed 0
    PASS lef pins: ske_tile has the released size and 140 pins with 1244 shapes, all alike

The changed endpoints are the D pins of ``tone_valid`` in the five
hypotheses and of the new register. All seven spares are in cluster c12:

.. list-table::
   :header-rows: 1

   * - spare
     - use
     - longest connection
   * - ``spare_c12_flop_2`` (SDFHx1)
     - ``past_second``, clock ``clknet_leaf_27_clk``
     - 13.8 um to its clock leaf, 11.1 um to the next scan flop
   * - ``spare_c12_or2_0``, ``spare_c12_nand2_1``, ``spare_c12_and2_0``,
       ``spare_c12_nor2_1``
     - next state of ``past_second`` with its reset
     - 14.5 um
   * - ``spare_c12_nand2_2``, ``spare_c12_nor2_2``
     - the new valid bit to the five ``tone_valid`` D pins
     - 19.1 um

The synthesis gives the register's next state, with its synchronous reset,
as one OA211. The program built it from an OR2, a NAND2 that takes the
registered reset (``net65``), an AND2x2 and a NOR2, so the reset enters
through the NAND2 and not through an AND2x2 of its own. The
flop's output is QN, and the gates take the inversion. The register is
stitched into chain 4 of the tile ahead of ``u_front.lag_diff_2[0]``, which
shares its leaf, and takes its scan input from ``tone_valid`` of hypothesis
4. The hold buffer that fed that link (``hold2946``) now drives nothing. The
chain has 319 flops (318 before), and the tile 2,548.

The leaf (DR-25)
----------------

The new register joined ``clknet_leaf_27_clk`` of ``u_front.lag_diff_2[0]``,
an ungated leaf of 17 registers whose captured and launched paths kept
+120.1 and +35.5 ps in the release at 625 ps. No nearer leaf was refused.
``make eco-leaf-timing`` times the leaf before and after, with sign-off's
parasitics of each layout in the router's timer, and the new register into
the gated ``tone_valid`` registers:

.. list-table::
   :header-rows: 1

   * - path, worst slack
     - 625 ps, release
     - 625 ps, 1.8
     - 678 ps, release
     - 678 ps, 1.8
   * - launched by the leaf, setup at SS
     - +35.5
     - +32.7
     - +88.5
     - +85.7
   * - captured on the leaf, setup at SS
     - +119.3
     - +121.7
     - +145.8
     - +148.2
   * - launched by the leaf, hold at FF
     - +12.2
     - +13.2
     - +12.2
     - +13.2
   * - captured on the leaf, hold at FF
     - +15.2
     - +14.1
     - +15.2
     - +14.1
   * - new register to ``tone_valid``, setup at SS
     -
     - +412.3
     -
     - +465.3
   * - new register to ``tone_valid``, hold at FF
     -
     - +32.1
     -
     - +32.1

The hold path to ``tone_valid`` of hypothesis 1 leaves the ungated leaf at
84.8 ps and reaches the register's gated clock at 108.0 ps, and the QN and
NOR2 delays (60.6 ps) keep it 32.1 ps clear, so no hold buffer was needed.

Attempts
--------

* The first run of the stage, before the leaf rule, took the same leaf by
  distance alone, with no timing read.
* The first sign-off of the changed tile at 625 ps ran the frozen bench on
  the patched RTL: 0 of 12 bench runs passed (``expected 0x000017ac, seen
  0x000017af``), and power and IR failed for want of the workload.
* With the patched bench, every run still failed the same way: sign-off
  runs each bench from the project's root, and the bench read the frozen
  ``tests/cases``. The patched bench now reads its cases from the copy.
* The merged top's first configuration had a ``[frozen]`` section from the
  released top DEF, which is the top's layout byte for byte. Sign-off
  stopped it (``frozen.start is the final layout itself``), so the top's
  configuration has none.

Record run
----------

A clean clone of d31b64e beside the lock, an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record`` at 8 threads: the release was built
again from 0c0b4ff and held to its checksums, the change applied at both
levels, and both grades signed off with every own check, in 50
minutes::

    PASS eco patch: 6 changed endpoints, 3 patch gates, 0 rewired old gates, 7 spares, 36 operations; self-check passed
    SIGNOFF PASS ske_tile-1.8: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corvus_ske-1.8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ske_tile-1.8-678: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corvus_ske-1.8-678: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS flat timing func slow setup: worst slack +14.4 ps (625 ps), +67.4 ps (678 ps)
    PASS clock tree typical: insertion 255.0 to 298.2 ps, skew 15.4 ps in u_tile_6, 43.2 ps overall, 23794 flops
    PASS ir_sum: worst rail 1.628% (625 ps), 1.504% (678 ps) at 1.25 times the workload power, limit 3%
    PASS scan_shift: 8 chains of ske_tile, 2548 flops (318 318 319 318 319 319 318 319), each shifted through and compared
    PASS spares ske_tile: 513 free spares of 520 (at least 416), worst distance to a cluster with a free spare 8.29 um
    PASS gds layers: only allowed layers changed, every cell in place
    PASS filter_taps: 0 mismatches in 35880 Qf and 1472 sums of A and B from sample 4

.. list-table::
   :header-rows: 1

   * - figure
     - 1.7 at 625 ps
     - 1.8 at 625 ps
     - 1.7 at 678 ps
     - 1.8 at 678 ps
   * - setup at SS, tile and top
     - +17.5 and +31.9 ps
     - +17.5 and +31.9 ps
     - +70.5 and +84.9 ps
     - +70.5 and +84.9 ps
   * - hold, tile and top
     - +8.0 and +9.5 ps
     - +8.0 and +9.5 ps
     - +8.0 and +9.5 ps
     - +8.0 and +9.5 ps
   * - flat setup and hold
     - +14.4 and +8.3 ps
     - +14.4 and +8.3 ps
     - +67.4 and +8.3 ps
     - +67.4 and +8.3 ps
   * - tile power at TT on the workload
     - 17.441 mW
     - 17.440 mW
     - 16.109 mW
     - 16.108 mW
   * - block power, energy per search
     - 142.96 mW, 399,405 pJ
     - 142.95 mW, 399,379 pJ
     - 132.05 mW, 400,204 pJ
     - 132.04 mW, 400,178 pJ
   * - static drop, tile VDD and VSS
     - 0.42 and 0.43%
     - 0.42 and 0.43%
     - 0.38 and 0.40%
     - 0.38 and 0.40%
   * - static drop, top VDD and VSS
     - 0.71 and 0.87%
     - 0.71 and 0.87%
     - 0.66 and 0.80%
     - 0.66 and 0.80%
   * - summed drop at 1.25 times peak
     - 1.627%
     - 1.628%
     - 1.503%
     - 1.504%
   * - flops in the clock tree
     - 23,786
     - 23,794
     - 23,786
     - 23,794
   * - free spares, tile and top
     - 520 and 600
     - 513 and 600
     - 520 and 600
     - 513 and 600
   * - final utilization, SLVT share
     - 70.8%, 17.0%
     - 70.8%, 17.0%
     - 70.8%, 17.0%
     - 70.8%, 17.0%
   * - search, sample latency
     - 4,470 cycles, 4
     - 4,470 cycles, 4
     - 4,470 cycles, 4
     - 4,470 cycles, 4
   * - mutants, tile and top
     - 27/30 18/20, 30/30 16/20
     - 26/30 18/20, 30/30 16/20
     - 27/30 18/20, 30/30 16/20
     - 26/30 18/20, 30/30 16/20

The 1.7 figures are those of the release run at 72d4a36 above. The power
falls by a few microwatts, because the first two beats of each window no
longer load ``tone_a`` and ``tone_b``. The tile's placed cells and the
utilization count the spares, used or not, so they do not change.

The model's skew sweep (``model/sweep.py``, -0.9 to +0.9 sample in steps
of 0.05, 15 dB, 10 windows a skew) before and after the change:

.. list-table::
   :header-rows: 1

   * - N
     - release 1.7 model
     - release 1.8 model
   * - 40
     - worst 0.0269, rms 0.0063 sample
     - worst 0.0175, rms 0.0062 sample
   * - 32
     - worst 0.0229, rms 0.0061 sample
     - worst 0.0190, rms 0.0059 sample
   * - 24
     - worst 0.0240, rms 0.0072 sample
     - worst 0.0240, rms 0.0071 sample

Both stay within 1/32 sample with no failed fit. The bench's 16-beat case
``steps`` reads about 0.22 sample off the true skew against 0.19 before,
because the change drops two of its sixteen beats.

The spares check on the changed DEFs fails once with a minimum above the
free count (``FAIL spares ske_tile: 513 free spare cells (7 of 520 used),
fewer than 514``). ``make eco-masks`` finds only M1 to M5 and V1 to V4
changed in the tile (57 to 182 via placements and up to 1.7 um2 a layer),
the same in the merged top, and no cell placed, moved or removed.

What is not covered
-------------------

* The top's ``[frozen]`` check does not apply (above). Its DEF is the
  released one, checked by its checksum, and its masks differ only in the
  tile's metal.
* The bench runs take 57 s together against sign-off's 40 s advice, so
  gate simulation and mutants are slow. The ``valid_mode`` test shares a run
  with ``stream``, whose failures could hide its printed lines.
* Mutant 30 (the first-beat zero of the delay-2 I term) survives. In valid
  mode that select no longer reaches an output, by reasoning on the stage 6
  flags. It is not proved. A lost reset of ``past_second`` is not seen by
  any test, because the next first beat clears it.
* From the ports a tile window always has the idle cycle after it, so DR-26
  is covered by the spacing that ``smp_ready`` gives, not by a tile bench.
* The top's own timing views are the release's. The top's cells and wires
  did not change, and ``make grade-views`` holds them equal at both
  grades, but they were not written again with the changed tile's views.
* The energy rests on one workload run, as before.

Release run
-----------

We committed the record rows, the drop maps and the layouts' digests
(85bcad2), moved the same clone to that commit and ran ``make signoff
SIGNOFF_FLAGS=--release`` in 53 minutes beside a CI run. The stage gave
the same DEF again, and the drop maps came out unchanged::

    SIGNOFF PASS ske_tile-1.8: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corvus_ske-1.8: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ske_tile-1.8-678: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS corvus_ske-1.8-678: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed with the record run's figures. CI from a clean
checkout of 85bcad2 with an empty HOME passed 34 of 34 steps in 30
minutes, among them the stage's layouts held to the record run's digests,
the changed bench at 625 ps, the spares, masks, scan shift, model tests
and valid-mode filter sums.
