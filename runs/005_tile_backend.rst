Tile clock tree, routing and sign-off
=====================================

We took the placed five-hypothesis tile (synthesis at a leakage price of
0.08, :doc:`007_tile_placement_vt`, the tile's RTL as of commit 6f4f618) through the
clock tree, routing and the final views with ``make tile-cts tile-route
tile-final tile-abstract tile-equiv``, and ran the whole sign-off on it. The
tile is routed with no violation and its abstract is written from the
routed database. Five clock gate enables miss setup by up to 54.6 ps, all on
the path from the ``tile_id`` pins.

Clock tree
----------

The tree is built of LVT buffers (BUFx12 at the root, BUFx12 and BUFx8
below) with clock wires priced on M5 and a skew bound of 60 ps. The tree
builder balances the five hypothesis gates and the magnitude gate against
the free branch. After the tree the SDC is read again, so that the port
budgets count from the mean clock arrival, and setup and hold are repaired
with a hold margin of 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - latency to the flops, min to max
     - 139 to 182 ps
     - 80 to 106 ps
   * - skew with derates, no CRPR
     - 42 ps
     - 27 ps
   * - sign-off's latency and skew (typical)
     - 151 ps, 16 ps
     -
   * - clock slew at the flops (typical)
     - 25 ps
     -

The insertion is half of the 300 ps planned inside the tile. The tree has
141 buffers on four levels, and the repair added 440 hold buffers.

Closing on the gates
--------------------

Each gate drives 398 flops (610 for the magnitude unit), so the tree puts a
buffer and a leaf level below it, and the gate's clock pin is reached 120 ps
before its flops. The enable of a hypothesis gate decodes the coefficient
write strobe from ``tile_id`` and the registered coefficient index, so it
starts at the port budget (half a period after the mean arrival) and has no
room for the 120 ps. On the placement of :doc:`003_tile_placement_h5` we
tried copies of each gate, one for each group of nearby flops, to take the
gate's clock pin closer to its flops:

.. list-table::
   :header-rows: 1

   * - gate copies, same placement
     - gate ahead of its flops
     - WNS after the tree
   * - none (kept)
     - 139 ps
     - -80.9 ps
   * - one per 64 flops
     - 92 ps
     - -93.4 ps
   * - one per 16 flops
     - 86 ps
     - -94.9 ps

The copies spread the enable over up to 35 pins, which cost more than the
earlier clock gave. With ``set_opt_config -close_reachable 1`` the repair
closes every other end, which left five failing ends out of 6,613 instead of
707. In a trial on a scratch copy of the RTL, a register on the front's
``first_index`` (``tile_id`` times the hypothesis count, which is static)
took these paths off the port, and the routed tile met +9.2 ps setup and
+8.1 ps hold. That change to ``rtl/ske_tile_front.sv`` is left to the RTL.

Routing
-------

Signals route on M2 to M6 and clock trunks on M4 to M6, with 25% of every
layer held back at global routing. M6 also carries the supply straps, which
are the tile's pins. Decaps and fillers of every Vt went in before detailed
routing. The kit has no antenna rules, and check_antennas found nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - other
   * - placement
     - -3.8
     - -14
     - +1.8
     - ideal clocks
   * - clock tree, repaired
     - -67.7
     - -308
     - +7.5
     -
   * - global route
     - -66.9
     - -305
     - +6.1
     - overflow 0, busiest gcell 77%
   * - global route, repaired
     - -67.0
     - -305
     - +8.1
     -
   * - detailed route, extracted
     - -55.5
     - -247
     - +5.6
     - 0 router violations, 0 wiring faults
   * - final, each corner's SPEF
     - -57.1 (slow)
     - -255
     - +6.9 (fast)
     - 84,946 um of wire
   * - sign-off
     - -54.6 (SS)
     - -238
     - +6.3
     -

The detailed route took 2 s on 6 threads and ended clean at its sixth
iteration. The cell area is 3,511 um2 (74% of the 69.12 um square, 3,534 um2
with taps), and the tile has 22,657 logic cells.

Final views
-----------

The final stage writes the netlist without taps, decaps and fillers, the
DEF, the database and one SPEF a corner. ASAP7 has one set of extraction
rules, so the three SPEF files are the same. The GDS is merged by KLayout
from the DEF and the kit's three cell libraries, with every LEF given by its
full path, and the DEF's pin shapes (datatype 251) are copied onto the
drawn metal, so that a wire of the top that ends on a pin joins it. The
abstract has a LEF and slow, fast and typical Liberty views, each written in
a session with one corner, from the SDC without driving cells and with the
extracted parasitics. The slow view gives the top 128 to 172 ps of
insertion at the earliest and 155 to 199 ps at the latest, by input slew.

The equivalence checker proved the final netlist equal to the RTL in 26 s,
with ``scan_en`` held at 0 and the scan outputs taken off both sides. A
netlist with one AND2 turned into an OR2 failed it.

The drop sources are the 91 crossings for each net of the top's M7 straps
with the tile's M6 straps, written to ``signoff/ske_tile.power.toml`` by
``flow/ske_tile/ir_sources.py``.

.. list-table::
   :header-rows: 1

   * - stage (6 threads)
     - run time
     - peak memory
   * - clock tree and repair
     - 37 s
     - 1.0 GB
   * - global and detailed routing
     - 9 s
     - 1.1 GB
   * - final views, GDS and picture
     - 14 s
     - 0.7 GB
   * - abstract (three sessions)
     - 6 s
     - 0.4 GB
   * - equivalence
     - 16 s
     - 0.4 GB
   * - whole sign-off
     - 8 min
     - about 8 GB

Sign-off
--------

``signoff run signoff/ske_tile.toml --record`` took 8 minutes::

    OPEN  slack        29 of 30 items passed, 96 s
          fail setup/func/SS: -0.054616 ns (at least 0), tile_id[0] to gen_hyp[2].u_hypothesis.u_clock_gate.u_icg/ENA; 5 of 6613 endpoints miss, by 0.2377 ns in all
    OPEN  gatesim
          fail synth/test=workload: fails from ones: %Error: corvus_ske.sv:506: Assertion failed in corvus_ske_tb.dut.no_beat_without_take: 'assert' failed.
          fail final/test=workload: fails from ones: %Error: corvus_ske.sv:506: Assertion failed in corvus_ske_tb.dut.no_beat_without_take: 'assert' failed.
    OPEN  mutants      1 of 2 items passed, 431 s
          fail all: 53.333 % (at least 85), 16 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 432 s
    PASS  rtl          6 of 6 items passed, 443 s
    PASS  power        3 of 3 items passed, 451 s
    SIGNOFF OPEN ske_tile (not signed off): 23 passed; open: mutants, gatesim, slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The power on the workload is 20.2 mW at the typical corner, and the static
drop is 0.46% (3.2 mV), under the tile's share of 0.6%. The first run failed
design as well, because ``designs/ske_tile.json`` names
``flow/ske_tile/config.mk``, which now holds the tile's settings by stage.
The three open checks stand in ``signoff/pending``.

Not checked
-----------

* The gate-level runs from the all-ones start stop on an assertion of the
  top, not of the tile. The random starts pass.
* The mutants are judged by the top's one workload run.
* The rtl check rests on random cycles for 872 of 9,969 compare points, the
  product registers, which its proof leaves open.
* The M5 VSS straps stand 12 nm beyond the die at the north and south edges,
  where they cover the rails' ends. The routing and DRC checks pass, but the
  top should see it if it abuts tiles.
