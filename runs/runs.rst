Runs
====

One line for each run that decided something. Slacks are in ps at the slow
corner for setup and the fast corner for hold, with the 5% derate and the
clock uncertainty, under ideal clocks before the clock tree and propagated
after it. Synthesis gives only its estimate of the layout's WNS. Overflow is
the placer's density overflow until global routing gives a routing overflow.
Area is the standard-cell area; "(taps)" marks the flow's own figure, which
counts tap cells too, and at the top has the tiles' area taken off.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area (um2)
   * - :doc:`001_tile_synthesis`
     - tile, H = 4
     - synthesis
     - -7
     - n/a
     - not timed
     - n/a
     - n/a
     - 2,601
   * - :doc:`001_tile_synthesis`
     - tile, H = 5
     - synthesis
     - -7
     - n/a
     - not timed
     - n/a
     - n/a
     - 3,086
   * - :doc:`002_tile_placement`
     - tile, H = 4
     - placement
     - +13.8
     - 0
     - +1.8
     - 0.099
     - not run
     - 2,878
   * - :doc:`003_tile_placement_h5`
     - tile, H = 5
     - placement
     - -40.0
     - -2,422
     - +1.6
     - 0.100
     - not run
     - 3,428
   * - :doc:`005_tile_backend`
     - tile, H = 5
     - clock tree
     - -67.7
     - -308
     - +7.5
     - n/a
     - not run
     - 3,502
   * - :doc:`005_tile_backend`
     - tile, H = 5
     - global route
     - -66.9
     - -305
     - +6.1
     - 0
     - not run
     - 3,502
   * - :doc:`005_tile_backend`
     - tile, H = 5
     - detailed route
     - -55.5
     - -247
     - +5.6
     - 0
     - 0
     - 3,534
   * - :doc:`005_tile_backend`
     - tile, H = 5
     - sign-off
     - -54.6
     - -238
     - +6.3
     - 0
     - 0
     - 3,511
   * - :doc:`007_tile_placement_vt`
     - tile, H = 5
     - placement
     - -3.8
     - -14
     - +1.8
     - 0.100
     - not run
     - 3,420
   * - :doc:`006_tile_signoff`
     - tile, H = 5
     - sign-off
     - +14.1
     - 0
     - +7.7
     - 0
     - 0
     - 3,442
   * - :doc:`004_top_placement`
     - top
     - placement
     - +5.9
     - 0
     - +3.7
     - 0.45 density
     - not run
     - 2,666
   * - :doc:`008_top_backend`
     - top
     - clock tree
     - +22.5
     - 0
     - +6.4
     - n/a
     - not run
     - 2,651
   * - :doc:`008_top_backend`
     - top
     - global route
     - -60.6
     - -390
     - -30.2
     - 0
     - not run
     - 2,651
   * - :doc:`008_top_backend`
     - top
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 14,000
     - 2,651
   * - :doc:`008_top_backend`
     - top
     - sign-off
     - -8.5
     - -8.5
     - -4.7
     - 0
     - 1,919 DRC, 16,230 router
     - 2,651
   * - :doc:`009_top_routing_m6`
     - tile, H = 5
     - detailed route, M2 to M5
     - +12.0
     - 0
     - +7.9
     - 1 track
     - 0
     - 3,467 (taps)
   * - :doc:`009_top_routing_m6`
     - tile, H = 5
     - sign-off
     - +20.6
     - 0
     - +7.9
     - 0
     - 0
     - 3,445
   * - :doc:`009_top_routing_m6`
     - top
     - global route, M6 over the tiles
     - +7.5
     - 0
     - +3.0
     - 1 track
     - not run
     - 2,782 (taps)
   * - :doc:`009_top_routing_m6`
     - top
     - detailed route
     - +24.5
     - 0
     - +2.8
     - 0
     - 0
     - 2,782 (taps)
   * - :doc:`009_top_routing_m6`
     - top
     - ECO, hold to 8 ps
     - +27.1
     - 0
     - +8.9
     - 0
     - 0
     - 2,864 (taps)
   * - :doc:`009_top_routing_m6`
     - top
     - sign-off
     - +22.6
     - 0
     - +8.3
     - 0
     - 0
     - 2,686
   * - :doc:`009_top_routing_m6`
     - top
     - sign-off, M9 supply pins
     - +22.8
     - 0
     - +8.3
     - 0
     - 0
     - 2,686
   * - :doc:`010_release_1_0`
     - tile
     - release sign-off
     - +20.6
     - 0
     - +7.9
     - 0
     - 0
     - 3,444.6
   * - :doc:`010_release_1_0`
     - top
     - release sign-off
     - +22.8
     - 0
     - +8.3
     - 0
     - 0
     - 2,686
   * - :doc:`011_release_1_1`
     - tile
     - placement, 1.1 RTL
     - +13.9
     - 0
     - -2.4
     - 0.100
     - not run
     - 3,412 (taps)
   * - :doc:`011_release_1_1`
     - tile
     - release sign-off
     - +20.2
     - 0
     - +7.7
     - 0
     - 0
     - 3,473.3
   * - :doc:`011_release_1_1`
     - top
     - release sign-off
     - +37.7
     - 0
     - +8.6
     - 0
     - 0
     - 2,685.1
   * - :doc:`012_release_1_2`
     - tile
     - release sign-off, spares
     - +22.8
     - 0
     - +8.6
     - 0
     - 0
     - 3,533.8
   * - :doc:`012_release_1_2`
     - top
     - release sign-off, spares
     - +16.8
     - 0
     - +9.4
     - 0
     - 0
     - 2,868.0
   * - :doc:`012_release_1_2`
     - top
     - metal-only ECO trial, not released
     - +13.4
     - 0
     - +9.4
     - 0
     - 0
     - 2,868.0
   * - :doc:`013_tile_eco_trial`
     - tile
     - metal-only ECO trial, not released
     - +22.8
     - 0
     - +8.6
     - 0
     - 0
     - 3,533.8
   * - :doc:`013_tile_eco_trial`
     - top
     - released top merged with the ECO'd tile
     - +16.8
     - 0
     - +9.4
     - 0
     - 0
     - 2,868.0
   * - :doc:`014_release_1_3`
     - top
     - metal-only ECO of 1.3, first try (decode on a late net)
     - -39.9
     - n/a
     - +9.4
     - 0
     - 0
     - 2,868.0
   * - :doc:`014_release_1_3`
     - top
     - metal-only ECO of 1.3, second try (swap pass moved a critical gate)
     - -15.8
     - n/a
     - +9.4
     - 0
     - 0
     - 2,868.0
   * - :doc:`014_release_1_3`
     - top
     - release sign-off, metal-only ECO of 1.2
     - +13.4
     - 0
     - +9.4
     - 0
     - 0
     - 2,868.0
   * - :doc:`014_release_1_3`
     - top
     - whole sign-off from a clean clone of 6f2b93e, bench with the survivor checks
     - +13.4
     - 0
     - +9.4
     - 0
     - 0
     - 2,868.0
   * - :doc:`015_release_1_4`
     - tile
     - whole sign-off at f40380d, tile at 71.28 um, goals fail on the die area
     - +18.5
     - 0
     - +5.5
     - 0
     - 0
     - 3,596.8
   * - :doc:`015_release_1_4`
     - top
     - whole sign-off at ffd9822, four ring inputs miss hold at FF
     - n/a
     - 0
     - -4.3
     - 0
     - 0
     - n/a
   * - :doc:`015_release_1_4`
     - tile
     - release 1.4 record sign-off at 48d2896
     - +24.2
     - 0
     - +3.7
     - 0
     - 0
     - 3,597.4
   * - :doc:`015_release_1_4`
     - top
     - release 1.4 record sign-off at 48d2896
     - +32.2
     - 0
     - +6.3
     - 0
     - 0
     - 2,851.8
   * - :doc:`016_ring_clock_spread`
     - top
     - sign-off slack and clocks at 56a83b6 (625 ps), ring_clk registers in two groups 17 ps apart, ECO ring guard band
     - +23.5
     - 0
     - +8.2
     - n/a
     - not run
     - n/a
   * - :doc:`016_ring_clock_spread`
     - top
     - sign-off slack, clocks, electrical and placement at 9e7d9fc, ring within 30 um of its pins, no guard band
     - +21.2
     - 0
     - +8.6
     - n/a
     - not run
     - 2,871.4
   * - :doc:`017_release_1_5`
     - tile
     - release 1.4's final layout timed at 625 ps (``make period-table``)
     - -35.6
     - -8,190
     - not timed
     - n/a
     - n/a
     - 3,597.4
   * - :doc:`017_release_1_5`
     - top
     - release 1.4's final layout timed at 625 ps (``make period-table``)
     - -32.8
     - -354
     - not timed
     - n/a
     - n/a
     - 2,851.8
   * - :doc:`017_release_1_5`
     - tile
     - synthesis at 625 ps, placement at 70% start, side 71.28 um (over the outline goal)
     - +16.0 (flow)
     - 0
     - +1.7 (flow)
     - n/a
     - n/a
     - 3,661 (taps)
   * - :doc:`017_release_1_5`
     - tile
     - whole sign-off at 56a83b6, drop 0.603% on VDD (limit 0.6%) at two abutting leaf clock buffers
     - +18.7
     - 0
     - +9.3
     - 0
     - 0
     - 3,727.3
   * - :doc:`017_release_1_5`
     - tile
     - release 1.5 record sign-off at fdfa550
     - +18.5
     - 0
     - +9.5
     - 0
     - 0
     - 3,728.0
   * - :doc:`017_release_1_5`
     - top
     - release 1.5 record sign-off at fdfa550
     - +22.9
     - 0
     - +10.9
     - 0
     - 0
     - 2,849.4
   * - :doc:`017_release_1_5`
     - tile
     - release 1.5 release sign-off at b0b0cd0, no stage rebuilt
     - +18.5
     - 0
     - +9.5
     - 0
     - 0
     - 3,728.0
   * - :doc:`017_release_1_5`
     - top
     - release 1.5 release sign-off at b0b0cd0, no stage rebuilt
     - +22.9
     - 0
     - +10.9
     - 0
     - 0
     - 2,849.4
   * - :doc:`018_release_1_6`
     - tile
     - combined datapath at 8a66e97, 5 ps repair margin, sign-off timing
     - +12.2
     - 0
     - +2.9
     - 0
     - n/a
     - 3,371 (taps)
   * - :doc:`018_release_1_6`
     - tile
     - 12 ps repair margin, sign-off timing, 35.4% SLVT
     - +17.7
     - 0
     - +2.9
     - 0
     - n/a
     - 3,380 (taps)
   * - :doc:`018_release_1_6`
     - tile
     - Vt recovery to 12 ps, sign-off timing, worst path tile_id to score_index
     - +9.9
     - 0
     - +2.9
     - 0
     - n/a
     - 3,380 (taps)
   * - :doc:`018_release_1_6`
     - tile
     - first index from the front, Vt recovery to 12 ps, sign-off timing
     - +14.2
     - 0
     - +8.0
     - 0
     - n/a
     - n/a
   * - :doc:`018_release_1_6`
     - tile
     - Vt recovery to 15 ps, sign-off timing, 15.9% SLVT
     - +17.5
     - 0
     - +8.0
     - 0
     - n/a
     - n/a
   * - :doc:`018_release_1_6`
     - tile
     - release 1.6 record sign-off at 0c0b4ff
     - +17.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,360.4
   * - :doc:`018_release_1_6`
     - top
     - release 1.6 record sign-off at 0c0b4ff
     - +31.9
     - 0
     - +9.5
     - 0
     - 0
     - 2,913.3
   * - :doc:`018_release_1_6`
     - tile
     - release 1.6 release sign-off at ff09df9, no stage rebuilt
     - +17.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,360.4
   * - :doc:`018_release_1_6`
     - top
     - release 1.6 release sign-off at ff09df9, no stage rebuilt
     - +31.9
     - 0
     - +9.5
     - 0
     - 0
     - 2,913.3
   * - :doc:`019_release_1_7`
     - tile
     - 678 ps grade record sign-off at 848f288 on the release 1.6 layout
     - +70.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,360.4
   * - :doc:`019_release_1_7`
     - top
     - 678 ps grade record sign-off at 848f288 on the release 1.6 layout
     - +84.9
     - 0
     - +9.5
     - 0
     - 0
     - 2,913.3
   * - :doc:`020_release_1_8`
     - tile
     - release 1.7 release sign-off of both grades at 72d4a36, every stage built
     - +17.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,360.4
   * - :doc:`020_release_1_8`
     - top
     - release 1.7 release sign-off of both grades at 72d4a36, every stage built
     - +31.9
     - 0
     - +9.5
     - 0
     - 0
     - 2,913.3
   * - :doc:`020_release_1_8`
     - tile
     - release 1.8 record sign-off at d31b64e, valid-mode sums by metal on release 1.6 (625 ps; +70.5 at 678 ps)
     - +17.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,360.4
   * - :doc:`020_release_1_8`
     - top
     - release 1.8 record sign-off at d31b64e, the changed tile merged (625 ps; +84.9 at 678 ps)
     - +31.9
     - 0
     - +9.5
     - 0
     - 0
     - 2,913.3
   * - :doc:`020_release_1_8`
     - tile
     - release 1.8 release sign-off of both grades at 85bcad2, same clone
     - +17.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,360.4
   * - :doc:`020_release_1_8`
     - top
     - release 1.8 release sign-off of both grades at 85bcad2, same clone
     - +31.9
     - 0
     - +9.5
     - 0
     - 0
     - 2,913.3
   * - :doc:`021_release_1_9`
     - strip top
     - trial 5 at 1b60e8d, placement (flow, ideal clock, 625 ps)
     - +33.9
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`021_release_1_9`
     - strip top
     - trial 5 at 1b60e8d, sign-off slack only, repairs to 15 ps (625 ps; +68.0 at 678 ps)
     - +15.0
     - 0
     - +9.0
     - 0
     - n/a
     - n/a
   * - :doc:`021_release_1_9`
     - tile
     - release 1.8 record sign-off again at 11c4b66 with the changed bench (625 ps; +70.5 at 678 ps)
     - +17.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,360.4
   * - :doc:`021_release_1_9`
     - top
     - release 1.8 record sign-off again at 11c4b66 with the changed bench (625 ps; +84.9 at 678 ps)
     - +31.9
     - 0
     - +9.5
     - 0
     - 0
     - 2,913.3
   * - :doc:`021_release_1_9`
     - strip top
     - release 1.9 record sign-off at 11c4b66, repairs to 25 ps (625 ps; +80.5 at 678 ps)
     - +27.5
     - 0
     - +8.4
     - 0
     - 0
     - 3,043.8
   * - :doc:`021_release_1_9`
     - strip top
     - release 1.9 release sign-off of both grades at ee383dc, same clone (625 ps; +80.5 at 678 ps)
     - +27.5
     - 0
     - +8.4
     - 0
     - 0
     - 3,043.8
   * - :doc:`022_release_1_10`
     - 2:1 block
     - sign-off slack alone on the layout of 0e07564, repairs to 15 ps (625 ps; +78.6 at 678 ps)
     - +25.6
     - 0
     - +9.6
     - 0
     - n/a
     - n/a
   * - :doc:`022_release_1_10`
     - strip top
     - sign-off slack alone on the layout of 0e07564, repairs to 25 ps (625 ps; +79.1 at 678 ps)
     - +26.1
     - 0
     - +4.4
     - 0
     - n/a
     - n/a
   * - :doc:`022_release_1_10`
     - tile
     - release 1.8 record sign-off again at 0e07564 (625 ps; +70.5 at 678 ps)
     - +17.5
     - 0
     - +8.0
     - 0
     - 0
     - 3,360.4
   * - :doc:`022_release_1_10`
     - 2:1 block
     - release 1.10 record sign-off at 0e07564 (625 ps; +78.6 at 678 ps)
     - +25.6
     - 0
     - +9.6
     - 0
     - 0
     - 2,981.6
   * - :doc:`022_release_1_10`
     - strip top
     - release 1.10 record sign-off at 0e07564 (625 ps; +79.1 at 678 ps)
     - +26.1
     - 0
     - +4.4
     - 0
     - 0
     - 3,067.2
   * - :doc:`022_release_1_10`
     - 2:1 block
     - release 1.10 release sign-off of both grades at 60a7231, same clone (625 ps; +78.6 at 678 ps)
     - +25.6
     - 0
     - +9.6
     - 0
     - 0
     - 2,981.6
   * - :doc:`022_release_1_10`
     - strip top
     - release 1.10 release sign-off of both grades at 60a7231, same clone (625 ps; +79.1 at 678 ps)
     - +26.1
     - 0
     - +4.4
     - 0
     - 0
     - 3,067.2
