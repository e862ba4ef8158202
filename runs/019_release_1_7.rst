Release 1.7
===========

Release 1.7 signs off the release 1.6 layouts a second time, at the
specification's core clock of 678 ps (1.475 GHz). No RTL, netlist, layout
or mask changed. Both levels' DEFs equal the release 1.6 record run's
checksums (``flow/eco/release.md5``), and CI holds them to those. The
625 ps grade keeps its constraints and build byte for byte, so no stage was
redone.

Constraints and configuration
-----------------------------

* A second constraints file per level and mode where the period enters it:
  ``constraints/ske_tile.func.678.sdc``, ``constraints/corvus_ske.func.678.sdc``
  and ``constraints/corvus_ske.shift.678.sdc``. They differ from the 625 ps
  files only in the period and the comments. The tile's spine and scan
  budgets stay half the period (339 ps), the reset and synchronizer bounds
  one period (678 ps). The top's port delays stay 305.1 ps for the samples
  and 271.2 ps for the skew word and ``smp_ready``, the specification's 45%
  and 40% of 678 ps. The tile's shift constraints have no functional period
  and serve both grades.
* Sign-off takes the grade from ``-D grade=678 -D tag=-678``. Each level's
  configuration includes ``signoff/LEVEL.grade_GRADE.toml``, which holds the
  design file, the modes and the goals. The 678 ps runs are named
  ``ske_tile-678`` and ``corvus_ske-678``, the 625 ps runs keep their names.
* The design files of the 678 ps grade are written by make
  (``flow/common/grade_design.py``) with the core clock at 0.678 ns, so the
  benches, the workload and its power window run at 678 ps.
* ``make signoff`` runs both grades in turn (``signoff-grade``), each with
  the own checks that read its runs or its constraints: flat timing and the
  clock tree with the grade's constraints, the SLVT share, the sample
  latency, the floorplan check, the summed IR drop and the drop maps. The
  RTL checks and the scan shift run once.
* ``make grade-views`` writes the tile's timing views again with the 678 ps
  constraints. All three corners came out byte for byte equal to the build's
  views, so the top and the hand-off use one set of tile views for both
  grades. An altered view made the target fail. The top's own views were
  not compared this way.
* ``tests/test_grade_design.py`` holds the written design files to the
  checked-in ones with only the core clock and the constraints changed, and
  fails on a generator that leaves the clock's target at the old period.

Goals of the 678 ps grade
-------------------------

.. list-table::
   :header-rows: 1

   * - goal
     - tile
     - top
   * - period
     - 0.678 ns
     - 0.678 ns
   * - power at TT on the workload
     - at most 18.502 mW (release 1.4's tile)
     -
   * - energy per search
     -
     - at most 458,020 pJ (release 1.4)
   * - setup at SS, both modes
     - at least +15 ps
     - at least +15 ps
   * - hold, every corner
     - at least 0
     - at least 0
   * - final utilization
     - at most 71.0%, as at 625 ps
     -

The start utilization, the SLVT share, the spares, the clock tree, the
sample latency, the summed IR drop at 1.25 times the grade's peak power and
the flat timing are own checks, run again in the grade's runs.

Record run of the 678 ps grade
------------------------------

We cloned 848f288 beside the lock and copied into it a build of the
release 1.6 stage inputs, so no stage was redone and both DEFs kept the
release 1.6 checksums. ``make signoff-grade GRADE=678 SIGNOFF_FLAGS=--record``
ran the tile, the top and the own checks of the grade in 23 minutes, and
``make spares`` followed in the same clone::

    SIGNOFF PASS ske_tile-678: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corvus_ske-678: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS flat timing func slow setup: worst slack +67.4 ps, u_tile_7/gen_hyp[0].u_hypothesis.acc_a[9]$_SDFF_PP0_/QN to u_tile_7/gen_hyp[0].u_hypothesis.acc_a[39]$_SDFFE_PP0P_/D
    PASS flat timing func fast hold: worst slack +8.3 ps, u_tile_4/u_front.lag_diff_0[8]$_DFF_P_/QN to u_tile_4/gen_hyp[3].u_hypothesis.qf_odd_late[6]$_DFF_P_/SI
    PASS clock tree typical: insertion 255.0 to 298.2 ps, skew 15.4 ps in u_tile_6, 43.2 ps overall, 23786 flops (limits 650, 60 and 120 ps)
    PASS vt_share: 17.0% SLVT (36713 of 216370 cells, tile counted 8 times), limit 18.7%
    PASS latency: sample port to tile first register 4 stages, limit 5, all 8 tiles alike
    tile start: tile starts at 66.4% (3171.9 um2 of cells with scan flops and spares), within 68.0%
    PASS ir_sum: worst rail 1.503% of the supply at 1.25 times the workload power over 2 levels, limit 3%
    PASS spares corvus_ske: 600 spares (at least 370), worst distance 19.12 um (at most 19.8 um)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 at 678 ps
     - release 1.7 at 678 ps
     - release 1.6 at 625 ps
   * - tile start
     - 72.0%
     - 66.4%
     - 66.4%
   * - tile power at TT on the workload
     - 18.502 mW
     - 16.109 mW
     - 17.441 mW
   * - block power
     - 151.061 mW
     - 132.052 mW
     - 142.96 mW
   * - energy per search
     - 458,020 pJ
     - 400,204 pJ
     - 399,405 pJ
   * - setup at SS, tile and top
     - +24.2 and +32.2 ps
     - +70.5 and +84.9 ps
     - +17.5 and +31.9 ps
   * - hold, tile and top
     - +3.7 and +6.3 ps
     - +8.0 and +9.5 ps
     - +8.0 and +9.5 ps
   * - flat setup and hold
     - +17.4 and +9.4 ps
     - +67.4 and +8.3 ps
     - +14.4 and +8.3 ps
   * - static drop, tile and top, worst rail
     - in release 1.4's run record
     - 0.40% and 0.80%
     - 0.43% and 0.87%
   * - summed drop at 1.25 times the workload power
     - 1.700%
     - 1.503%
     - 1.63%
   * - search cycles
     - 4,472
     - 4,470
     - 4,470

The search takes as many cycles at 678 ps as at 625 ps, so the energy per
search is nearly the same in both grades. Dynamic power scales with the
clock, and the tile's leakage (0.061 mW) is the same. Hold, the clock tree,
the SLVT share, the spares and the start do not depend on the period and
read the same as in release 1.6.

Power by class at 678 ps is in ``runs/power/release_1_7_678``, written by
``make power-tables power-static-registers GRADE=678`` on the record run.
Against release 1.4's tile, the register clock pins fall from 3.841 to
2.862 mW and the register data from 3.632 to 2.654 mW, because the filter
holds 390 fewer product flops. The combinational power is about the same
(8.510 against 8.426 mW). The area is release 1.6's
(``runs/area/ske_tile.release_1_6.rst``).

Vt recovery stop trial
----------------------

The Vt recovery stage's guard had never been seen to fire, so we now run
the stage script unchanged on the routed tile with a fault under it
(``make vt-stop-trial``, in CI). The fault drops every swap back to SLVT,
so a swap that breaks a floor stays in, while the floors are still taken
from the routed tile. The first such swap came after 67 good ones, and the
stage stopped with exit status 1 and its own message, after both of its
result lines and without writing a database::

    tile: vt recovery: 67 SLVT cells to LVT, SLVT 35.7% to 15.8% of 24543 cells, 3332 loop cells kept
    tile: vt recovery: worst setup slack -9.10 (margin 15.00), worst hold slack 8.34 to 8.34
    Error: vt_stop.tcl, 16 vt recovery: worst slack fell to setup -9.10000228881836, hold 8.339893341064453

With the fault off the stage ran through at 15.00 ps setup and the trial
failed, as it must. The trial takes about 20 s. The hold side of the guard
is still unexercised, because no swap moved the worst hold slack off
8.34 ps.

High-gate enables in the joint switching probe
----------------------------------------------

The Vt recovery stage keeps the fan-in of the loops and of the high-bit
clock gates' ENA pins, but the joint switching probe timed only the loops'
D pins. It now times both groups (``JOINT_ENABLES``) and reports the worst
loop, the worst enable and the worst of both for each model state, at
625 ps. A pattern that matches no pin fails the probe, as was seen with a
wrong enable pattern.

.. list-table::
   :header-rows: 1

   * - view
     - loop, as loaded / on / off (ps)
     - enable, as loaded / on / off (ps)
   * - tile database, tile netlist, copy ``u_tile_4``
     - +25.3 / +25.3 / +25.3
     - +83.1 / +83.1 / +83.1
   * - copy ``u_tile_7``
     - +14.4 / +14.4 / +25.3
     - +83.1 / +83.1 / +83.1
   * - flat, both levels
     - +14.4 / +14.4 / +25.3
     - +83.1 / +83.1 / +83.1
   * - placed tile, all eight copy names
     - +20.1 / +20.1 / +20.1
     - +151.5 / +151.5 / +151.5

The loop figures match the probe before the change. The worst enable runs
from ``u_front.in_coef_index[0]`` to ENA of ``gen_hyp[2]``
``u_high_b_gate``, and the router's timer reads it alike with the model on
and off. The worst of both is therefore still the loop ``gen_hyp[0]``
``acc_a[39]`` in ``u_tile_7``.

What went unchecked
-------------------

* The 678 ps grade's release run (``make signoff-grade GRADE=678
  SIGNOFF_FLAGS=--release``, the same clone moved to e64c027) passed both
  levels with the record check (tile 28 passed, top 30 passed). The 625 ps
  grade was not run again under the new grade files. Its figures are
  release 1.6's record and release runs.
* The record run's build folder was a copy of a build of the same stage
  inputs, not a build from the clean clone. The DEF checksums show the
  layouts are the same.
* The top's own timing views were written with the 625 ps constraints and
  not compared with views written at 678 ps.
* Enable paths that start on the loop registers are not reported apart
  from the worst enable path, and the probe ran at 625 ps only.
* The own RTL checks (reset from X, clock gates, accumulators, filter taps,
  score slot) run with their own clocks and do not depend on the grade.
