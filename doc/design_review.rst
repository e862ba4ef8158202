Design review
=============

The plan was reviewed twice before design work, from the requirements and
the plan alone, by working concrete cases through it. Every finding below was
shown with a failing case. The plan and the specification carry the fixes,
and each row names the test or run that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Cubic Lagrange taps lose 2.1% of gain at a quarter of the sample rate
       at 1/16 sample of delay, against 0.48% of score for the same
       misalignment, so estimates were pulled onto whole samples.
     - high
     - Tap sets designed for the requested phase delay at a quarter of the
       sample rate after 8-bit rounding, and each score corrected by the
       gain of its loaded taps.
     - Model skew sweep (Reference model skew sweep run record). Bench
       ``skews`` run against the model.
   * - DR-02
     - With Q' in whole units, adjacent fine hypotheses loaded nearly the
       same taps and rounding noise swamped the score curvature.
     - high
     - Q' rounded to 10 bits with one fractional bit and saturated, I scaled
       to match, fine step set from the model's residual error.
     - Model skew sweep. Bench ``skews`` run comparing every score of both
       passes with the model.
   * - DR-03
     - Four taps alone measured the skew modulo one sample.
     - medium-high
     - A 2-bit integer I delay per hypothesis in ``coef_data[33:32]``.
     - Bench ``skews`` run at -0.8 and +0.2 sample.
   * - DR-04
     - Grid defaults written for 32 hypotheses left the grid short at other
       sizes.
     - medium
     - Coarse and fine defaults derived from N.
     - Model sweep at N = 24, 32 and 40. Bench ``skews`` run at +0.9 and -0.9
       sample.
   * - DR-05
     - A core reset between the core's acknowledge and the ring's sample of
       it turned a read into OK with data 0, and the first access after a
       core reset was refused.
     - high
     - The core half of the bridge is reset only by the synchronized ring
       reset, completes every request, and answers with status 1 while the
       registers are in reset.
     - Bench ``reset_core`` run: core reset in each cycle of a ring
       transfer, and an access in the first cycle after the core reset ends.
       Passes.
   * - DR-06
     - Clock-gate enables without the reset left gated registers unknown
       after power-up and uncleared by a core reset between passes.
     - medium-high
     - Every clock gate is also enabled while its domain's reset is asserted.
     - Own reset-from-X check (no control output unknown, passes). Bench
       ``reset_core`` run with a core reset between passes (passes).
   * - DR-07
     - A ring reset dropped request, address and data together, so the core
       could write data 0 to address 0.
     - medium
     - Address and data held without reset until the acknowledge. The ring
       half leaves reset waiting for the acknowledge to fall.
     - Bench ``reset_ring`` run: ring reset in each cycle of a write, final
       register value old or new. Passes.
   * - DR-08
     - 560 ps of logic per stage ignored the derate, and one compression tree
       for four products takes about 750 ps at SS.
     - high
     - 515 ps per stage, two compression stages for the FIR and the squares.
       Release 1.6 reduces the four products of a sample in one stage after
       all, as one radix-4 Booth tree of sixteen rows and six levels, and
       keeps the add, rounding and saturation in the next stage. The
       squares of Qf and I are formed in the stage of their difference
       (DP-01).
     - Placed timing at SS: tile -3.8 ps (Tile placement with a lower
       leakage price), top +5.9 ps (Top placement). Sign-off setup slack at
       SS: tile +20.6 ps, top +22.8 ps; flat timing of both levels +15.2 ps
       (Top routed over the tiles on M6 run record).
   * - DR-09
     - The tile's IR run fed every M6 strap, but current enters M6 only at
       the top's M7 crossings, so part of the drop was counted nowhere.
     - medium
     - The tile's IR sources sit at the M7 crossings, from one shared pitch
       setting. Split 0.6% tile and 1.8% top at the workload's power.
     - Tile IR run in sign-off, fed at the crossings: 0.48% against 0.6%.
       Top IR run fed at the bumps: 1.45% against 1.8%. Own summing script
       at 1.25 times power: 2.40% against 3% (Top routed over the tiles on
       M6 run record).
   * - DR-10
     - 200 ps of tile insertion was too little for a gated 40,000-cell tile.
     - medium
     - Top 330 ps, tile 300 ps.
     - Own clock-tree check on the flat routed design at TT: 256 to 285 ps
       of insertion, 15.6 ps of skew inside a tile, 29.0 ps across the
       hierarchy (Top routed over the tiles on M6 run record).
   * - DR-11
     - Turnarounds gate the datapath for about 11% of a search, so power
       averaged over the workload run understates window power.
     - medium
     - The power window covers window beats and their drain, bounded by
       figures that the workload run prints.
     - Bench ``workload`` run (``power_from_ns``, ``power_to_ns``) and the
       sign-off power window, used by the tile's power and IR checks.
   * - DR-12
     - The tile's flop count was taken as 1,800, about 2,400 by the stage
       list.
     - low
     - Tile edge and die size from the first synthesis with scan flops.
     - First synthesis run record: 3,310 flops and 22,600 cells a tile at
       five hypotheses.
   * - DR-13
     - A registered ``scan_en`` at the tile pins would shift chain data into
       the tile's own scan enable.
     - low
     - ``clk``, ``scan_en`` and ``tile_id`` are not registered at the tile
       pins.
     - Own scan shift check through every chain of the tile and the top
       (passes on the final netlists).
   * - DR-14
     - A disabled neighbour of the fine winner scores 0 and bends the fit.
     - low
     - A winner beside a disabled hypothesis gives offset 0 and the fit flag.
     - Bench ``disabled`` run against the model.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The sign of the skew word was undefined. A late Q gave -0.25, which a
       corrector could read as +0.25 and double the error.
     - high
     - The skew word is the delay to apply to Q, positive meaning later
       (Specification, Skew word sign).
     - Bench ``skews`` run with Q late by 0.25 sample and a literal expected
       word.
   * - R2-2
     - The ring had no flow control, so a response could collide with a
       forwarded frame.
     - medium
     - One request on the whole ring at a time, with a timeout for a lost
       response. Frames that arrive while the node holds a request are
       dropped (Interface, Register ring).
     - Bench ``ring`` run (one request at a time, a frame behind a held
       request dropped).
   * - R2-3
     - A request that a ring reset meets could be lost, yet the plan said it
       was performed.
     - medium
     - Performed completely or not at all, the core write is a single-cycle
       action, software reads back.
     - Bench ``reset_ring`` run with a ring reset in each cycle of a write,
       accepting either outcome.
   * - R2-4
     - No tile port carried the hypothesis enable, so a disabled hypothesis
       ran and scored.
     - medium
     - An enable bit in ``coef_data[34]``, stored beside the taps, closing
       the clock gate and forcing the score to 0.
     - Bench ``disabled`` run.

Release findings
----------------

These were found on the signed-off design, while preparing releases 1.0
and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - REL-1
     - ``make signoff`` from a clean checkout laid out the tile a second
       time inside its ``$(MAKE) tile-signoff`` call, after the top had
       merged the first one. The platform appends the other Vts' libraries
       to its exported lists, so a called make appended them again (25 slow
       libraries for 15) and every stamp that holds a list changed. The
       signed-off tile need not have been the one in the top.
     - medium
     - The platform's lists are dropped when they come from the
       environment and built once at every level (``flow/common/platform.mk``).
     - ``tests/test_platform_lists.py``, which fails on the platform file
       before the fix. Release 1.0 runs: each stage built once from a clean
       checkout, none on a second ``make signoff`` (run record Release 1.0).
   * - REL-2
     - A timer that times the inputs of a gate that carry one signal as
       switching together read the tiles' accumulator loops -39.7 ps in the
       flat design, against +36.8 ps with the inputs timed one by one and
       +20.6 ps at sign-off. The reading follows the tile copy's instance
       name (+32.0 ps to -39.7 ps on one netlist). Under the failing names
       it charges the adders of the sum's upper bits, which take the sign
       bit of the tone term and a carry that the sign bit drives.
     - medium
     - Release 1.1: each sum is split at its term's width, and the high
       bits are chosen among plus one, minus one and as they stand by the
       low sum's carry and the term's sign, so no high bit sees the sign
       twice (``rtl/ske_hypothesis.sv``, function unchanged). The flat
       check runs with the timer's default again.
     - ``make joint-switching-placed`` and ``make joint-switching``: the
       loops read +18.3 ps with the model and +18.9 ps without, alike under
       every copy name. Flat timing with the model on passes (+13.7 ps).
       ``make tile-equiv-1.0`` proves the final tile equal to the 1.0 RTL.
       Run record Release 1.1; 1.0 figures in run record Release 1.0.
   * - REL-3
     - With the 1.1 tile views the pin placer put three of the top's ring
       pins in the middle of the south edge under a VSS strap of the M5
       grid, which runs to the die edge. The detailed route kept 10
       violations, three of them shorts of those pins to VSS. In 1.0 the
       pins had fallen between two straps by chance.
     - medium
     - The top's pins are placed after the grid, with every stretch of the
       south and north edges under an M5 supply strap closed to pins
       (``flow/corvus_ske/floorplan.tcl``).
     - The 1.1 top route: 0 router violations and sign-off's routing and
       drc checks (run record Release 1.1).
   * - REL-4
     - Release 1.1 has no spare cells. A functional fix after tape-out, such
       as one more sticky status bit and its read path, then needs a new
       placement and every mask, and nothing in the project could take
       changed RTL into the released layout.
     - high
     - Release 1.2: spare clusters on a fixed pattern in both levels (416
       cells in the tile, 370 at the top, specification, Spare cells) and
       the metal-only ECO stage (``make tile-metal-eco``, ``make
       top-metal-eco``), which rebuilds the release from its commit, maps
       the new logic onto spares and reroutes only the touched nets.
     - ``make spares`` (worst distance 9.6 and 19.8 um) and ``make
       top-metal-eco-unchanged`` in CI. The trial ``tests/eco_trial_top.patch``
       in a scratch copy: sign-off's frozen, equiv, rtl, routing and slack
       pass, no cell added or moved, 11 nets rerouted (run record Release
       1.2). Since release 1.3, CI runs ``make top-release`` (the released
       top rebuilt by the stage and held to its DEF checksum) and ``make
       release-layers`` in place of ``top-metal-eco-unchanged``, and the
       tile's stage has had one trial in a scratch copy (run record Tile
       ECO trial).
   * - REL-5
     - The top's ECO stage read the SDC before the route was extracted, so
       the port budgets' reference register (nearest to the clock's mean
       arrival) was not sign-off's. With the spares in, a ring input missed
       hold at TT by 2.8 ps in sign-off, and the flow read +20.9 ps on it
       at the slow corner.
     - medium
     - The stage reads the SDC again after the first extraction
       (``flow/corvus_ske/eco.tcl``).
     - Release 1.2 runs: hold +9.4 ps at the top, all corners passing (run
       record Release 1.2).
   * - REL-6
     - A register that a metal-only ECO adds sits on a spare flop outside
       every scan chain, so a release made that way would lose the faults
       behind it and the own scan check would no longer see all flops
       chained.
     - medium
     - The patch program stitches each new register by metal into the scan
       chain of its clock leaf, ahead of the nearest scan flop there
       (``--stitch`` in ``flow/eco/eco.mk``), with unit tests that fail when
       the follower's scan input is not moved.
     - Release 1.3: STALLED on chain 2 (3,738 flops); the own scan-shift
       check shifts all 30,087 flops of the released top and sign-off's
       shift mode passes (run record Release 1.3).
   * - REL-7
     - The ECO stage found changed endpoints by random simulation, which
       missed the ID read of release 1.3 (an 8-bit address equal to 0), and
       mapped spares by distance alone, which cost 39.9 ps of setup on the
       first try.
     - medium
     - Bus bits share a density of ones, the top's patch runs on 16,384
       vectors, decodes avoid nets that arrive late, and spares are chosen
       with the release's slacks. Sign-off's equivalence checks stay the
       proof of a patch.
     - Release 1.3 runs: equiv and rtl pass, setup +13.4 ps (run record
       Release 1.3).
   * - REL-8
     - Release 1.2 added 1,152 SLVT cells to the tile (3,657 to 4,809) when
       the repair's setup margin went from 0 to 5 ps. They went to the
       hypotheses' FIRs (+705) and accumulators (+455), mostly on the
       paths from the Q window to the products (+586), into the lag
       product (+111) and the squares (+123). At the end of that flow no
       SLVT cell sat on less than 18.4 ps of setup slack, so the margin
       bought cells that the routed paths did not need.
     - low
     - No own change to the margin, which the spares' obstacles still need.
       Release 1.4's placement and repair price the registers' clock power,
       and the SLVT share is held to 18.7% in ``make signoff`` and CI.
     - ``make slvt-report`` (runs/power, release 1.3 tables) and the own
       SLVT check of the release 1.4 runs (run record Release 1.4).
   * - REL-9
     - The top's sample inputs carry hold buffers (77 of the full build's
       2,103). Their minimum input delay of 0 counts from the mean clock
       arrival, and the 5% derate on the two clock paths gets no common
       path credit from a port, so the direct path misses hold at FF by
       about 14 ps and two buffers a bit close it. Most of the top's hold
       buffers (1,620) sit on scan inputs of the gated register words.
     - low
     - None in the constraints, whose port budgets are the interface's.
       The buffers are timed and costed like any other cell (0.05 mW at
       the top).
     - ``make hold-buffers`` (runs/power, release 1.3 tables) and sign-off's
       hold at every corner in the release 1.4 runs.
   * - REL-10
     - The top's spare clusters stood on a fixed pattern 40 um apart along
       the spine, and the 1.3 change drew on two neighbouring clusters
       around the register read path, which cost 3.4 ps of setup. Cells
       in the channels stood up to 20.3 um from a cluster once the 1.4
       logic was placed, and in the tile's corners 10.0 um.
     - medium
     - Five clusters at the centres of the registers where changes land
       (register block, search controller, ring bridge, spine ends), a
       denser spine line and two clusters in each half of every channel at
       the top, and five rows of clusters in the tile (specification,
       Spare cells).
     - ``make spares`` in CI and in ``make signoff``, held to 9.6 um and
       19.8 um (run record Release 1.4).

Release 1.5 plan
----------------

The plan of the 1.6 GHz grade was reviewed against its budgets and limits
before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - The tile had about 80 um2 of cell room at its 69.12 um outline and a
       70% start. A carry-save split of the low accumulators alone would add
       about 117 um2, and the next side (71.28 um) fails the locked die
       area at both levels.
     - high
     - The outline stays as locked, each RTL change is priced first, and
       the starting utilization is recorded. Synthesis at 625 ps added
       130 um2 with no RTL change, so the tile starts at 71% (73.2% of its
       area) on its 69.12 um side.
     - Whole sign-off runs of release 1.5 with the outline goals: die
       4,777.6 um2 and 56,609 um2 (run record Release 1.5).
   * - DR-16
     - A part at 0.650 ns drawing 172 mW over 4,608 cycles would pass every
       row while spending 9% more energy per search than release 1.4.
     - high
     - The grade is released only at 625 ps or less, with a goal on
       ``period_ns``, and the top bounds the energy per search by
       ``power_mw * period_ns * bench_search_cycles``. A miss stays
       pending and release 1.4 stays the signed-off release.
     - Goals of both sign-off configurations in the whole runs.
   * - DR-17
     - The high-bit clock gates take their enable from registered low
       accumulator bits. A carry-save loop leaves those bits only after a
       carry-propagate add, so the enable would take the chain that was
       taken out of the loop, or the gates would go (about 0.4 mW a tile).
     - medium-high
     - A restructured loop must say where the enable gets its bits and keep
       the saving. The loops as written close at 625 ps (worst accumulator
       endpoint +20.9 ps placed, none under 25 ps routed), so they were not
       restructured and the enable is unchanged.
     - ``make period-table`` on the release 1.5 layouts, the clock-gate
       and accumulator checks, and sign-off's gating checks in the whole
       runs.
   * - DR-18
     - A setup target of +10 ps at both levels leaves flat timing between
       +3.2 and -4.8 ps, since flat lost 6.8 ps against the tile and
       14.8 ps against the top in release 1.4.
     - medium
     - Setup at least +15 ps at both levels in both modes.
     - Goals of the whole runs and the own flat timing check.
   * - DR-19
     - The plan listed a 626 ps bench clock as a pending item, but sign-off
       hands the bench its period and accepts it within 1%, so the row
       would list nothing failing.
     - low
     - Row dropped. The bench runs at the period that sign-off hands it.
     - Sign-off's bench check at 625 ps in the whole runs.

Release 1.4 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - REL-11
     - The record and release runs of release 1.4 ran from a clone that did
       not stand beside the lock, so sign-off's lock check read "not
       applicable" and did not compare the locked bench.
     - medium
     - The whole runs of release 1.5 run from a clone beside the lock.
     - Lock check PASS at both levels in the release 1.5 runs.
   * - REL-12
     - Both power tables of release 1.4 said that they were made "with
       uncommitted checks", and the top's table named a report figure of
       3.049 mW where the whole run gives 151.061 mW.
     - low
     - The tables are remade from committed scripts on the whole run's
       sign-off folders. The top's header gives the whole run's figure,
       the tiles' share and the top's own cells that the table matches.
     - ``runs/power/release_1_4`` (remade at 721675c) and
       ``runs/power/release_1_5``, with a unit test of the header.
   * - REL-13
     - The verification notes said that the whole run and CI listed
       different mutant survivors for the same draw.
     - low
     - The note was wrong. Every stored run of the draw lists the same six
       survivors, and only the bench run credited with a catch moves, with
       the processor time by which sign-off orders the runs.
     - Five mutant runs compared (Verification, Mutants).
   * - REL-14
     - The ring inputs' hold at FF rested on a 20 ps guard band in the
       top's ECO repair. The ring_clk registers stood in two groups 17 ps
       apart, so the register nearest the mean could be one of either.
     - medium
     - The ring node and bridge are held within 30 um of their pins, which
       brings the registers within 4 ps of each other, and the guard band
       is gone.
     - ``make clock-arrival`` and sign-off's hold at FF (run record Ring
       clock spread, and the release 1.5 runs).
   * - REL-15
     - A power-only mutant of the high-bit gate's enable (``!= '0`` stuck
       at 1 in ``wrap_b``) survived the bench and every own check.
     - low
     - The clock-gate check counts each high gate's edges against an exact
       reference from the run's own terms and low bits.
     - Clock-gate check, which fails on the mutant (40 of 80 gates off the
       reference), in CI and in ``make signoff``.

Release 1.6 plan
----------------

The plan of the area recovery was reviewed against its budgets before the
work began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - The floorplan derived the tile side from its utilization setting,
       and the locked die-area goals are maxima. At 3,248.8 um2 with the
       setting left at 71 the side becomes 66.96 um, the tile starts at
       72.5%, the top shrinks to 327.84 x 163.92 um and every row passes.
       With the setting at 68, any area from 3,148 to 3,351 um2 gives
       69.12 um, so 70.1% passes a check of the setting.
     - high
     - The floorplan sets the side to 69.12 um. The floorplan check computes
       the start from the floorplan's DEF against 68%, and holds the tile to
       69.12 um and the top to 336.48 x 168.24 um.
     - Floorplan check in CI and in ``make signoff``, and its unit tests,
       which fail at 68.1%, on a 66.96 um tile and on a 327.84 um top.
   * - DR-21
     - The start is measured on the synthesized netlist, so a synthesis
       setting (no derate, a lower leakage price) can move area from
       synthesis into placement repair, as the period alone moved 130 um2
       in release 1.5.
     - high
     - Synthesis keeps the SDC's period, uncertainty and derate and the
       settings of release 1.5. Area is judged after placement repair too,
       and the final utilization must fall by as many points as the start,
       less one.
     - ``make area-table`` at synthesis and after placement repair
       (``runs/area``), and the sign-off goal on the final utilization of
       the tile (at most 71.0%) in the whole runs.
   * - DR-22
     - The plan did not say which cells count. Spares (71.4 um2) and taps
       and endcaps (22 to 30 um2) were left out of the synthesized figure,
       so a netlist at 3,248.8 um2 starts placement at about 70.0%.
     - medium
     - The start is the cell area of the netlist that enters placement,
       scan flops and spares included, taps and endcaps left out, over the
       core. The check and the README read that one figure.
     - Floorplan check and its log line, README targets row.
   * - DR-23
     - The 136 cycles in hand fail the energy goal: at 104.8 pJ a cycle the
       limit is 4,590 cycles, 59 a pass. The report's slot delay was a
       constant (104), so a magnitude unit more than about 5 cycles slower
       would send the previous pass's scores.
     - medium
     - The magnitude's budget is the smaller of (4,608 - cycles) / 2 and
       (480,920 / (P x 0.625) - cycles) / 2 a pass. The slot delay is
       derived from the unit's last-score cycle in ``ske_pkg``. The smaller
       unit holds its last score 16 H + 15 cycles after start (one cycle
       later than before) and the slot opens one cycle earlier (103), so the
       search takes 4,470 cycles.
     - Locked bench and ``bench_search_cycles``, the energy goal in the
       whole runs, and ``checks/score_slot.sh``, which fails with the slot H
       cycles early.
   * - DR-24
     - Recoding the taps at load grows the bank from 32 to 48 bits a
       hypothesis (+29 um2 of scan flops) to save about 35 um2 of
       recoders. Shared Q multiples need copies for each hypothesis
       (+91 um2), or one register drives about 80 loads through one more
       buffer level (about 49 ps).
     - medium
     - Not built. The taps stay 8 bits and the bank 32 bits a hypothesis.
       The Booth digits are decoded in the datapath.
     - None needed.

Release 1.5 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-13
     - The tile's start against the specification's 68% had no row in the
       README, and nothing listed it as a miss.
     - medium
     - A targets row gives the start of every buildable release by the one
       count: 1.4 at 72.0% (70.5% without spares), 1.5 at 74.7% (73.2%),
       both listed as misses, and 1.6.
     - README targets row and the specification's floorplan table.
   * - RV-14
     - Run record Release 1.5 quoted a synthesis message by its code.
     - low
     - The tool's lines stand in the tools' notes (Log excerpts), and the
       run records give the figures in their own words.
     - ``tools/README.rst``, run records Tile synthesis and Release 1.5.
   * - RV-15
     - The router's timer read the tile 4 ps below sign-off at SS (+14.3
       against +18.5 ps), untraced, while closure was judged on the flow's
       figures.
     - medium
     - The 20 worst endpoints were compared. The router's own extraction
       reads 11.9% more net capacitance than sign-off's on the same DEF, and
       with sign-off's parasitics the router's timer reads within 0.7 ps of
       sign-off on average. The tile's setup repair margin is 12 ps (the
       15 ps goal less the smallest difference) and the Vt recovery keeps
       15 ps in the router's timing.
     - ``make timing-compare`` (``runs/timing/ske_tile.compare.*``) and the
       tools' note on extraction.

Release 1.6 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-16
     - The hand-off named release 1.4, whose tile starts at 72.0% against
       the specification's 68%, as the 1.475 GHz part, while the release
       1.6 layouts, which meet every target, had no figures at 678 ps.
     - high
     - Release 1.7 signs off the release 1.6 layouts a second time at the
       specification's 678 ps, with a second set of constraints and its
       own goals (tile power at most 18.502 mW, energy per search at most
       458,020 pJ). Release 1.4 is no longer offered.
     - The 678 ps grade's whole sign-off runs of both levels and CI's
       check of both DEFs against the release 1.6 checksums (run record
       Release 1.7).
   * - RV-17
     - The Vt recovery stage's stop on its setup or hold floor had never
       been seen to fire (DP-06).
     - medium
     - A scripted trial runs the unchanged stage on the routed tile with
       the undo of its swaps lost.
     - ``make vt-stop-trial`` in CI: the stage stops with exit status 1
       and its own message. The hold side is not exercised.
   * - RV-18
     - The joint switching probe read the loops' D pins but not the high
       gates' enables, which the Vt stage keeps for the same reason
       (DP-07).
     - medium
     - The probe times the ENA pins as a group of their own and reports
       the worst of both groups.
     - ``make joint-switching``. Enable paths that start on the loop
       registers are not reported apart from the worst enable path.

Release 1.6 datapath review
---------------------------

The review was made on the RTL of commit 8a66e97, the Booth tree of the
filter, the squares moved into the stage of their difference and the
smaller magnitude unit, by working cases through it and running them in
own checks, the tile's synthesis and placement and the bench's workload
run. The filter, the tone sums, the score and the slot were found exact at
every case below, so the rows are risks, gaps in the checks and records
that no longer match the design. Rows from DP-06 on were made on commit
cc36b12 for the changes after 8a66e97 (the score slot reading the front's
first index register, the Vt recovery stage and the 12 ps setup repair
margin), without running the flow or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DP-01
     - The change undoes the split of DR-08. The sixteen Booth rows of a
       sample are reduced to a pair in one stage, and the squares of Q and
       I are formed in the stage of their difference. The placed tile at
       SS meets 625 ps by +14.96 ps (release 1.5: +14.11 ps), but its ten
       worst setup paths all end in these stages (``square_diff_1``
       +14.96 ps, ``tree_carry_even`` +15.21 ps, ``q_square_diff``
       +15.65 ps, ``tree_sum_even`` +16.07 ps), and the layout estimate of
       synthesis misses the clock by 29 ps where release 1.5 missed it by
       8 ps. DR-08's fix column no longer describes the RTL.
     - medium
     - Carry the tile through routing and sign-off before the change is
       released, and hold setup at +15 ps or more at SS. If it misses, the
       six-bit add of the low bits moves into the next stage (the pair's
       bits 5:0 registered) and the squares of I return to their own
       stage. DR-08 is amended to name the stages that the RTL has.
     - Tile synthesis and placement at 8a66e97 (22,263 cells and
       2,909.2 um2 against 24,511 and 3,255.8 um2, worst setup +14.96 ps).
       Routing, ``make period-table`` and sign-off were not run in this
       review.
   * - DP-02
     - The locked bench compares only the skew word, loads only table
       taps (tap sums of at most 181/128, so Qf never saturates), runs
       only H = 5 and never reaches sums of 2^33. The Booth digit -2 (tap
       bits 100) decoded as 0 in one hypothesis survived it, as did the
       saturation limit mutants of seeds 5 and 6 (Verification).
     - medium
     - Two own checks in CI. ``filter_taps`` compares every hypothesis's
       Qf and sums with the specification's formulas over all 256 values
       of every tap and both saturation limits. ``score_slot`` compares
       every slot score at H = 2 to 5 with floor(sqrt(a^2 + b^2)) of the
       current pass, with ``|A|`` and ``|B|`` of 2^33, 0 and disabled hypotheses.
     - ``checks/filter_taps.sh`` passes, and fails with 3,342 mismatches
       on the Booth mutant (hypothesis 2 only), 1,117 with the low limit
       returned as -511 and 288 with the high limit compared with 507. ``checks/score_slot.sh`` passes, and fails with
       SCORE_DELAY H cycles short and with a first root digit of 3 from top
       bits of 8. The bench's workload run passes in 4,470 cycles.
   * - DP-03
     - ``ske_pkg::magnitude_cycles`` paces the unit by ROOT_STEPS + 1 and
       holds only by a comment that SQUARE_STEPS does not exceed
       ROOT_STEPS. With SQUARE_STEPS = 17 (and a wider step counter) the
       pace is 18 cycles, the last score is held 18 H + 16 cycles after
       start, and tile 0 reads it after 17 H + 17. At H = 5 the last
       hypothesis sends a root 4 cycles before its last iteration.
     - low
     - Pace the formula by the larger of the two step counts plus one, or
       stop elaboration in ``ske_magnitude`` when SQUARE_STEPS exceeds
       ROOT_STEPS.
     - ``checks/score_slot.sh``, which fails on any slot that opens before
       the last score of its pass is held. The case does not arise at the
       current step counts.
   * - DP-04
     - DRAIN_CYCLES = 7 in the report is a literal, while the front's beat
       flags (``stage_valid[7:2]`` and ``window_end``) set the cycle in
       which the magnitude unit starts. Tile 0 reads its last score H - 1
       cycles after it is first held, so at H = 2 a second stage added to
       the hypothesis datapath, with the flags lengthened to match, makes
       hypothesis 1 send an unfinished root.
     - low
     - One drain constant in ``ske_pkg``, used by the front's flags and by
       the report, or the slot counted from ``window_end`` instead of the
       last beat.
     - ``checks/score_slot.sh`` at H = 2. The case does not arise at the
       current pipeline.
   * - DP-05
     - ``tb/pending`` holds a second row, ``tile_start_utilization`` at
       74.7% of release 1.5's netlist, while the README says that its one
       row is the lock's. At 8a66e97 the placed tile starts at 66.3%
       (3,166.4 um2 with scan flops and spares), and the floorplan check
       fails because the row is still listed.
     - medium
     - Retire the row once the routed tile starts below 68%. It was
       removed in 8a6d6de, with the tile at 66.3%.
     - ``python3 flow/check_floorplan.py --level tile`` (CI step
       ``floorplan_check``), which failed at 8a66e97 and passes since.
   * - DP-06
     - The Vt recovery stage reverts a swap only on setup. LVT inputs load
       their drivers 2.6 to 5.8% less than SLVT at FF (INVx1 A 0.713
       against 0.741 fF, FAx1 A 2.186 against 2.321 fF, 698 pins compared
       in the kit's Liberty files), so every swap speeds its driver and
       shortens hold on the driver's other loads. Hold is read once, after
       the last swap, in mode func only, and the stage stops only below
       zero. A run that takes the tile's worst hold from the 5 ps repair
       margin to +0.5 ps passes the stage, and flat timing, which reads
       hold inside a tile 4 to 6 ps worse, then fails. Nothing fails
       today: 4c86892 reports +8.0 ps hold in sign-off.
     - medium
     - Read the worst hold after each swap and revert the swap when it
       falls under the hold repair margin or under where it stood, and stop
       the stage on the same floor. Time mode shift as well, since the
       scan paths from QN to SI are the tile's shortest hold paths and
       their flops drive the swapped cells.
     - The stage's log line of worst hold and a trial with the hold floor
       set above the current hold, which must stop the stage. Sign-off's
       hold in both modes and the flat hold check. Not run in this
       review. Since 1ec922a a swap goes back when the worst hold falls
       under the hold margin or under where it stood, and the stage stops on
       the same floor. The flow's SDC leaves ``scan_en`` free, so the scan
       paths are timed in the same session. Since release 1.7, ``make
       vt-stop-trial`` (in CI) runs the stage unchanged on the routed tile
       with the undo of its swaps lost, and the stage stops with exit
       status 1 at -9.10 ps setup. The hold side of the stop has still not
       been seen to fire, because no swap moved the worst hold off 8.34 ps.
   * - DP-07
     - The cells kept as repair left them are the fan-in of the ``acc_a``
       and ``acc_b`` D pins, which stops at the clock gates' latches. The
       enables of ``u_high_a_gate`` and ``u_high_b_gate`` start on the same
       loop registers (``wrap_a`` from ``acc_a[19:17]`` and
       ``tone_a[19:17]``, ``wrap_b`` from ``acc_b[20:18]`` and
       ``tone_b[20:18]``, and ``gate_enable``) and end on ENA of a gate
       whose clock arrives ahead of the leaf flops, so their cells can go
       to LVT down to 15 ps in the tile alone. No joint switching probe
       reads these endpoints, and that timing read a loop 14.5 ps slower in
       ``u_tile_7`` than alone once its cells were swapped. Nothing fails
       today (flat setup +14.4 ps at cc36b12).
     - medium
     - Add the ENA pins of every hypothesis's high gates to the pins whose
       fan-in is kept, and report their cells apart from the D-pin cone.
       Add a high gate's ENA to the endpoints of the joint switching
       probes.
     - ``make joint-switching`` with the new endpoint, the stage's kept
       count and the flat timing check. Not run in this review. Since
       1ec922a the high gates' ENA pins are kept with the D pins (3,332 loop
       cells against 3,202). Since release 1.7 the joint switching probe
       reads the ENA pins too. They read +83.1 ps in every view with the
       model as loaded, on and off, against +14.4 ps for the worst loop
       (run record Release 1.7).
   * - DP-08
     - The setup repair margin of 12 ps does not reach the 15 ps goal by
       its own derivation. The goal less the smallest difference is
       12.3 ps, rounded down, and the difference was measured in release
       1.5 on endpoints at 14.6 to 17.8 ps in the router, none at the
       margin. A path repaired to 12.0 ps with the smallest difference
       ends at 14.7 ps in sign-off, and the recovery trial at a 12 ps
       margin read 12.0 against 14.2 ps. The comment in
       ``flow/ske_tile/config.mk`` says such a path ends at 15 ps or more.
       The +4.6 ps of release 1.6 has no comparison in ``runs/timing``.
       Sign-off read +17.5 ps at 4c86892, so nothing fails, and a miss would
       stop sign-off, not escape it.
     - low
     - Set the margin to 13 ps (15 ps less the 2.2 ps read at the margin,
       rounded up), or keep 12 ps and say that sign-off proves the goal.
       Commit ``make timing-compare`` of the 1.6 tile as
       ``runs/timing/ske_tile.compare.release_1_6.rst``.
     - Sign-off's setup goal at SS in modes func and shift, and the
       comparison table of release 1.6. Not run in this review. The margin
       stays 12 ps and the comment now says that the Vt recovery's 15 ps
       holds the goal (1ec922a). The table of the record run
       (``runs/timing/ske_tile.compare.release_1_6.rst``) reads sign-off
       2.6 to 6.2 ps above the router, and the tile's sign-off setup is
       +17.5 ps.
   * - DP-09
     - ``checks/score_slot.sh`` compares the order and index of each
       slot's scores, but not the cycle at which a slot opens, and runs
       only ``tile_id`` 0 and 7. With the report's wait count loaded
       without ``first_index`` (every tile in tile 0's slot, so the top's
       OR of the buses collides), it passes with 0 mismatches in 224
       scores. It passes also with bits 0 and 1 of ``tile_id`` swapped in
       the first index, which ids 0 and 7 cannot show. The top's bench
       can see the first only at H = 5.
     - low
     - Run ``tile_id`` 0 to 7 at each H and compare each tile's first
       score with SCORE_DELAY + tile_id * H cycles after the last beat.
     - A variant of the check with all 32 pairs of H = 2 to 5 and
       ``tile_id`` 0 to 7 passes at cc36b12 (896 scores, the first index
       right after a 2-cycle reset), and fails on the two mutants with 224
       and 128 late or early slots. The committed check is that variant
       through the tile's ports (99237da): 896 scores and 256 slots pass,
       and the two mutants fail with 224 and 128 start errors.
   * - DP-10
     - The stage swaps logic cells only, and the fill placed before
       detailed routing keeps the Vt of the cells it was placed beside, so
       SLVT fill now stands between LVT cells. The kit's DRC deck checks
       only that Vt layers do not overlap (VT.AUX.2), so this is clean
       there, but the fill comment in ``flow/ske_tile/config.mk`` no longer
       holds. The README's list of tile targets lacks ``tile-vt``, and the
       stage's results (15.3% SLVT, 12.0 ps, 3,202 cells kept) are only in
       commit messages.
     - low
     - Give the fill and decaps beside a swapped cell its flavour, which
       share footprint as well. Add ``tile-vt`` to the README, and write a run
       record of the stage with its before and after figures.
     - A count of fill by Vt beside LVT cells in the final DEF, and the
       run record. Not run in this review. The fill keeps its flavour, and
       the fill comment says so (1ec922a). ``tile-vt`` is in the README,
       and run record Release 1.6 gives the stage's figures.

Release 1.7 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-19
     - Release 1.7 had never been signed off by one ``make signoff
       SIGNOFF_FLAGS=--release`` from a clean checkout. Its 625 ps grade
       stood on release 1.6's runs, and its 678 ps record run used a copied
       build.
     - medium
     - One release run of both grades from a clean clone of the release
       1.7 commit beside the lock, building every stage, before the ECO.
     - ``make signoff SIGNOFF_FLAGS=--release`` at 72d4a36 in a clean clone
       beside the lock, every stage built (90 minutes): tile and top
       SIGNOFF PASS at both grades (28 and 30 passed each, record check
       included), every own check passed, and both DEFs equal release
       1.6's checksums (run record Release 1.8).
   * - RV-20
     - The top's own timing views were written with the 625 ps
       constraints only and never compared with views written at 678 ps.
     - low
     - ``make grade-views`` writes the top's three views with the 678 ps
       constraints too, one corner a session, and compares all six views
       byte for byte.
     - ``make grade-views``: all six views are equal, so both grades share
       one set. The comparison fails on an altered, missing or empty view
       (``tests/test_grade_views.py``).
   * - RV-21
     - Each 678 ps constraints file is a full copy of its 625 ps file, so a
       fix to one grade could miss the other.
     - medium
     - A test holds each pair equal line for line but for the values
       derived from the period, each checked against its grade's period.
     - ``tests/test_grade_constraints.py``, with eight one-line edits that
       fail in every run. It found that the 625 ps shift file's note on the
       request word still gave the 678 ps figures (1,356 ps and over
       300 ps). The note now gives 1,250 ps and 250 ps (comment only).
   * - RV-22
     - The README had grown to 319 lines with two full target tables.
     - low
     - The README gives the design, the picture, one targets table with a
       column per grade, the open points in a few lines, and how to build
       and test. The rest is in the documents.
     - README.rst.
   * - RV-23
     - The Vt recovery stage's hold floor had never fired (RV-17 covered
       setup only).
     - low
     - ``make vt-stop-trial`` adds a second fault that turns the worst hold
       path's launching register to SLVT with the stage's first swap, and
       each fault must stop the unchanged stage on its own side.
     - ``make vt-stop-trial`` in CI: hold falls from 8.34 to 3.30 ps under
       its 5.00 ps floor and the stage stops with exit status 1. The setup
       case still stops at -9.10 ps.

Release 1.8 plan
----------------

The plan takes valid-mode sums into the release 1.6 tile by metal only,
with a new register on a spare flop. It was reviewed from the requirements,
the plan and the released tile's RTL, constraints and ECO stage. The
function's cases (valid gaps, a first beat inside an open window, windows
of 1 to 3 beats, a core reset mid-window, scan, a disabled hypothesis,
every I delay at beat 2) were worked through without a fault, since beat 2
is the first beat whose terms all lie inside the window.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-25
     - The tile signs off at +17.5 ps at 625 ps, with front paths at +15.3
       ps in the router's timing. The patch gave a new flop the leaf of the
       nearest old register without reading the release's slacks, and its
       rule also allowed the coefficient gate's leaf, which is closed
       during windows, so the count would hold its reset value.
     - medium
     - The tile's patch reads the release's slacks at 625 ps. A new flop
       joins only an ungated core-clock leaf whose captured and launched
       paths keep 20 ps. Hold at FF into the gated ``tone_valid``
       registers is timed on the chosen leaf. The 625 ps grade is timed
       first.
     - ``flow/eco/patch.py`` refuses a gated leaf and a leaf under 20 ps
       (unit tests). ``make eco-leaf-timing`` and the tile's ECO sign-off
       at both grades (run record Release 1.8). The new register joined
       ``clknet_leaf_27_clk`` (17 registers, ungated, +35.5 ps launched
       and +120.1 ps captured at 625 ps in the release). After the change
       the leaf reads +32.7 and +121.7 ps at SS and +13.2 and +14.1 ps hold
       at FF, and the new register reaches the five ``tone_valid``
       registers with +32.1 ps of hold at FF. The tile signs off at
       +17.5 ps setup and +8.0 ps hold, as released.
   * - DR-26
     - A window whose first beat reaches stage 5 one cycle after the last
       beat of the window before clears the sums while that beat's term is
       in ``tone_a``, so its scores are lost. This is the released tile's
       behaviour, and the ports cannot give it, because ``smp_ready`` falls
       the cycle after a last beat.
     - low
     - The specification states that a tile window needs one cycle without
       a beat after its last beat, which the top gives.
     - The patched bench's back-to-back case starts the next window at the
       first cycle that ``smp_ready`` allows, on the patched RTL and on the
       changed netlists.
   * - DR-27
     - The spare check compared all spares, used and free, with the
       minimum, so it read 520 against 416 whatever the patch took.
     - low
     - The check counts the free spares only, and measures each logic cell
       to the nearest cluster that still has a free spare.
     - ``make eco-spares`` on the changed DEFs (513 of 520 free in the
       tile). With a minimum of 514 the same DEF fails, and a unit test
       fails where used spares leave too few free.

Release 1.8 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-24
     - The patched bench ran ``valid_mode`` in one run with ``stream``, so
       a ``stream`` failure could hide its lines, and its runs took 57 s
       against sign-off's 40 s advice.
     - low
     - ``valid_mode`` has a run of its own at seed 5, in place of the
       shared run, in both patched design files (twelve runs). The ring
       test's score-order check reads in five phases of ``ring_clk`` in
       turn, and the stall test takes a one-beat window. ``make
       eco-frozen-front`` runs the ``valid_mode`` run with the frozen front
       and passes only when it fails.
     - ``tests/test_valid_mode_patch.py``, ``make eco-frozen-front`` (549
       of 360,232 checks failed with the frozen front at both levels; the
       patched front fails the check) and release 1.8 signed off again at
       both grades with the changed bench in the record and release runs
       of run record Release 1.9. The runs take 502 us of simulation in
       place of 715 us, about 45 s on the shared machine. Coverage and the
       mutants' survivors are unchanged.
   * - RV-25
     - The top's hand-off timing views of release 1.8 were release 1.7's,
       never written with the changed tile's views.
     - low
     - ``make eco-top-views`` writes the top's LEF and three Liberty
       views again from the released database and parasitics with the
       changed tile's views, one corner a session, and compares them with
       the released ones. The hand-off carries the new views.
     - ``make eco-top-views`` (part of ``make eco-handoff``): the LEF is
       equal, and the Liberty views differ by up to 7.03 ps (0.42%) at SS,
       3.82 ps at FF and 4.97 ps at TT, in the setup and hold arcs of
       ``scan_en`` and ``scan_in``, which enter the tiles.
       ``checks/view_compare.py`` fails on a missing view or one
       without timing tables (unit tests).

Release 1.9 plan
----------------

The strip plan was reviewed against the requirements, the released top's
specification, spine and controller RTL, floorplan, bump, grid, clock and
scan scripts and the earlier run records. The outline and channels, the
spine distances, the search length, the score order, the ring bridge's
bounds and the energy headroom held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - The bump generator centred the grid on the die, so the 99.12 um
       strip got one row of 13 bumps (7 VDD, 6 VSS), about 10,900 um2 of
       die a VSS bump, and no VSS bump within 80 um of either end.
     - high
     - The grid's origin is a setting of the generator (``--origin``),
       half a pitch north of the centre for the strip: two rows at y =
       24.56 and 74.56 um, 13 bumps a rail.
     - ``flow/corvus_ske_strip/bumps.toml``: 13 VDD and 13 VSS bumps in
       two rows. The strip's drop at the workload's power and the summed
       drop at 1.25 times peak, both grades (run record Release 1.9). The
       2:1's bumps file comes out unchanged with the default origin.
   * - DR-29
     - The 2:1's west quarter feeds tiles 0, 1, 6 and 7, so no tile order
       in one row gives both neighbouring quarter tiles and scan chains
       that do not double back.
     - medium
     - ``ROW_HALVES`` (macro ``SKE_ROW_HALVES``, default 0) regroups the
       quarters by row half, and the tiles stand 0 to 7 from west to east.
     - The 2:1 top's netlist is the same file with the default. The strip's
       netlist is equivalent to the RTL with the macro and not without it.
       The floorplan check traces chains 0 to 7 through the tiles in row
       order and holds every quarter register within 160 um of its tiles'
       input pins (155.0 and 156.1 um). Scan shift through all nine chains,
       and setup by class at both grades with tile pins above +40 ps.
   * - DR-30
     - Holding the controller between the centre and the east quarter
       lost 196 ps in the 2:1, and only 20 um of that stretch lies within
       170 um of both the centre and the east edge.
     - medium
     - The controller and register file are left to the placer. The ring
       node, the bridge and the port registers are held at their pins, and
       the ring pins stand under the register file.
     - Placement trials with setup by class at both grades and the
       controller's distances (run record Release 1.9): the controller
       settles 361 um from the ingress and 297 um from the skew word
       registers, and its classes keep +32 ps after routing at 625 ps.
   * - DR-31
     - The clock estimate assumed the 2:1's hand trunk, which gave 812
       ps, and named M7 for east-west wires.
     - medium
     - The tree builder grows the tree from the pin, with no trunk, within
       about 365 ps at SS to the tile pins. The sample registers stay
       within 65 ps of the mean arrival. East-west wires use M2, M4 and M6.
     - ``make strip-tree`` after the tree stage and after routing (tile
       pins 262 to 317 ps at SS routed), the flat clock tree check (303 to
       362 ps at TT, 58.5 ps across), ``make strip-sample-arrival`` (17.5
       ps at SS) and sign-off's clock check.
   * - DR-32
     - A die-wide M7 grid at 10.8 um shifts by 5.52 um from one tile to
       the next at the 81.12 um pitch.
     - low
     - Each tile keeps the released M7 offset from its own west edge.
     - The floorplan check: every tile's straps at 2.700 and 3.916 um plus
       multiples of 10.8 um from its west edge, with the tile drop run's
       feed points on them. The tile drop run is unchanged.

Release 1.10
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-26
     - A ring write of COARSE_START with 0x0000A5A5 over 0xC004, with
       ``ring_rst_n`` falling inside the cycle that performs it: the
       bridge's ``access``, the write enable of the 89 setting flops that
       the ring reset leaves as they are, fell between edges of ``clk``,
       inside the setup window of the writing edge when the pin fell late
       in the cycle, because ``perform`` took the reset synchronizer's
       output, which falls with the pin. The answer
       registers took ``core_rst_n`` as their select in the same way, so a
       core reset at the edge of a read could give status 0 with mixed
       data. The gates of the coefficient generator, the divider and the
       gain store opened on the same net in front of registers without a
       reset. A zero-delay simulation samples the pins only at edges, so
       the bench's reset sweep passed.
     - high
     - The bridge's core half and those three gates take copies of the
       resets two flops after the synchronizers, which change only at
       edges of ``clk``. The bridge settles each answer two cycles, turns
       it to status 1 with zero read data when the core reset was asserted
       at the performing edge, and raises the acknowledge only then
       (Specification, Resets). Both tops are laid out again with the
       change.
     - ``checks/reset_phase.sh`` at 625 and 678 ps: 20 cases of a reset
       pin falling 5 to 95% into the performing cycle, with every change
       of ``access`` and of the core half's inputs at an edge of ``clk``,
       every read answered whole or with status 1 and zero data, every
       write with its data as sent, and every response 8 ring cycles; the
       frozen RTL fails with 40 changes between edges.
       ``checks/reset_paths.py`` on every top netlist: no register that a
       reset leaves uncleared takes its data or its gate's enable through
       logic from a synchronizer's output; the frozen top fails with 952
       registers. Both tops signed off at both grades (run record Release
       1.10).
