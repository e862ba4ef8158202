Tile sign-off
=============

The first whole sign-off run of the tile (:doc:`005_tile_backend`) ended
OPEN with three pending items: five clock-gate enables missed setup by up to
54.6 ps, a top assertion fired from the all-ones start in the gate-level
runs, and the mutant run caught 16 of 30.

Causes and fixes, all in commit 0a641a8:

* The enables were timed from the ``tile_id`` pins, which carry half a
  period of spine budget, through the multiply by five in the coefficient
  decode. The pin is static, so the tile's first index is now registered.
* The assertion ``no_beat_without_take`` at the top was disabled only by the
  synchronized reset, which starts at 1 in a run from all ones because its
  asynchronous clear sees no edge. It now also waits for the reset pin.
* The tile was benched on the workload run alone. It now takes every run of
  the top's bench.

The flow was rerun from synthesis (70 s from synthesis to the abstract) and
the sign-off run repeated at commit 0a641a8 with ``--record``::

    PASS  slack        30 of 30 items passed, 61 s
    PASS  gatesim      22 of 22 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 380 s
    PASS  ir           2 of 2 items passed, 423 s
    SIGNOFF PASS ske_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fix
   * - setup slack, SS, func (ps)
     - -54.6
     - +14.1
   * - hold slack, FF (ps)
     - +6.3
     - +7.7
   * - mutants caught, all and control
     - 53.3%, 95%
     - 96.7%, 100%
   * - coverage, lines and branches
     - 97.8%, 96.9%
     - 97.8%, 96.9%
   * - power at TT on the workload window (mW)
     - 20.2
     - 19.9
   * - static drop, VDD and VSS (limit 0.6%)
     - 0.46%
     - 0.50%, 0.54%
   * - clock latency and skew at TT (ps)
     - 151, 16
     - 151, 13
   * - cell area, utilization
     - 3,511 um2, 74.0%
     - 3,442 um2, 72.5%

The drop rose with the new placement and is within 0.06 points of the
tile's share, so it is the first figure to watch. The DRC deck ran on 36 of
the die's 49 windows. ASAP7 has no LVS deck, so the lvs check traced metal
and vias to the cells' pins and extracted no devices.

The tile's slot assertion was then dropped (commit ca18053), because the top's
gate-level runs from random starts fired it before the reset reached the
tiles. The tile's run was repeated on that commit with the flow rebuilt from
synthesis::

    SIGNOFF PASS ske_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
