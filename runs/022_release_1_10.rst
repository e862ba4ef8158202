Release 1.10
============

Release 1.10 mends the phase of the resets in the top, in both outlines:
the 2:1 top, laid out again as the 2:1 block (``build/corvus_ske_block``,
signed off as ``corvus_ske-1.10``), and the strip. The tile is release
1.8's, byte for byte. Ports, clocks, modes, constraints, budgets and
targets stay.

The fault
---------

Both resets are asserted asynchronously, and each synchronizer has an
asynchronous clear, so its output falls the moment the pin falls, at any
phase of ``clk``. Registers use those outputs as a synchronous reset, which
is right for registers that the reset clears. The bridge's core half used
them combinationally for registers that no reset clears:

* ``perform = request_core & ~acknowledge & bridge_rst_n`` and ``access =
  perform & core_rst_n``. ``access`` is the write enable of the 89 setting
  flops (CONTROL, COARSE_START, COARSE_STEP, FINE_STEP, HYP_ENABLE,
  HYP_ENABLE_HIGH), which the ring reset leaves as they are. A ring reset
  that falls late in the cycle that performs a write moves their enable
  inside the writing edge's setup window, so a setting can come out part
  old and part new.
* The answer registers took ``core_rst_n ? access_status : 1`` and
  ``core_rst_n ? access_read_data : 0``, so a core reset at the edge of a
  read could answer status 0 with part of the data zeroed.
* Three clock gates opened on ``!rst_n`` in front of registers with and
  without a reset: the coefficient generator's (``acc_delay``,
  ``coef_data``, ``gain``), the divider's datapath and the search's gain
  store. Their registers without a reset took a gate enable that moved
  between edges.

The bench is zero-delay and samples the pins only at edges, so its reset
sweep over every cycle of a write passed. No timing check covers the
phase of a reset pin either.

The mend
--------

``eco/reset_phase.patch``, applied after release 1.8's patch to a copy of
its own (``make tops-source``):

* ``u_reset_hold`` in ``corvus_ske`` takes the core and bridge
  synchronizers' outputs through two more flops, with no reset. Its
  outputs change only at edges of ``clk``.
* The bridge's core half takes these copies. ``perform`` comes from
  registers only, and ``access`` is ``perform``; the register file's own
  reset keeps a write from taking effect while it is in reset.
* The answer is taken in the performing cycle and settles two cycles. At
  their end the core reset's copy holds the synchronized reset as it was
  at the performing edge, and if it was asserted the answer becomes status
  1 with zero data. The acknowledge rises only then.
* The three gates take the copy as their reset term, so they pass the
  edges from the third or fourth after ``rst_n`` falls.

The design gains six flops (``u_reset_hold`` four, ``settle`` two). The
search takes 4,470 cycles and the latency stays 4 cycles. A normal ring
response still takes 8 ring cycles at both grades, since the acknowledge
rises at most 5 periods of ``clk`` (3.39 ns at 678 ps) after the request is
issued, before the next ring edge.

Tests
-----

Before and after, from ``checks/reset_phase.sh`` (RTL, 20 cases at each
grade) and ``checks/reset_paths.py`` (netlists):

.. list-table::
   :header-rows: 1

   * - check
     - frozen design
     - release 1.10
   * - reset phase, 625 ps
     - FAIL, 40 changes between edges, 0 bad answers
     - PASS, 0 and 0, 154 responses of 8 ring cycles
   * - reset phase, 678 ps
     - FAIL, 40 changes between edges, 0 bad answers
     - PASS, 0 and 0, 154 responses of 8 ring cycles
   * - reset paths, synthesized top
     - FAIL, 952 registers
     - PASS, 1,567 flops and 41 gates reached, all cleared
   * - reset paths, final netlists
     - FAIL on the released top, 952 registers
     - PASS on the block and the strip

The frozen run's first lines::

    FAIL reset_phase: clk 625 ps, 20 of 20 cases, 40 changes between edges, 0 bad answers, response time 8 to 8 ring cycles (8 due) over 154 requests in 16 of 16 phase bins; ...
    reset_phase_tb: at 249093.75 ps bridge_rst_n changed 31.25 ps after the edge of clk
    reset_phase_tb: at 249093.75 ps access changed 31.25 ps after the edge of clk

and of the reset paths check on the released top::

    u_bridge_reset_sync.rst_n QN asserted at 1: 126 flops and 0 clock gates reached, 123 of them not cleared
    u_core_reset_sync.rst_n QN asserted at 1: 1574 flops and 44 clock gates reached, 34 of them not cleared, 829 flops not cleared behind 3 gates
    FAIL reset_paths: 952 registers take a reset combinationally without being cleared by it: u_regs.enable_bits[*] (32), u_ring_bridge.answer_data[*] (32), ...

In the phase cases of the tops' RTL a ring reset always lost the response
and a core reset always answered status 1, so the checks of a status 0
answer in those cases were not reached. The bench's twelve runs pass on
the tops' RTL (16 of 16 bench items at 625 ps, ``make block-function``).

Layout
------

We laid both tops out again rather than patching the released 2:1 top in
metal. A metal-only change would have needed six new flops from the
spares, new logic in the bridge and three gate enables rewired, on a top
database that the patch program had never changed with new registers. The
top's flow runs in about 4 minutes at 8 threads, and the tile stays as
released.

The block runs the 2:1 top's own scripts with release 1.8's tile views and
the tops' sources. The strip runs its own floorplan, regions and settings
as in release 1.9. The first layouts of both left the pin placer free, and
it moved pins along their edges (the 2:1's samples from y = 74.1 to 85.7
um to y = 82.0 to 87.5 um), which a chip laid out for the released views
would have to follow. ``flow/common/pin_places.py`` now writes the
released pins as ``place_pin`` commands, which each floorplan applies after
the placer: the block's from release 1.6's top DEF, whose pins release 1.8
kept, the strip's from release 1.9's strip, rebuilt at 7c32b38 to its
digests. ``make block-pin-places`` and ``strip-pin-places`` hold each final
DEF to them (95 signal pins each).

Flow and sign-off figures at 625 ps, SS, the first layouts and those with
the released pins:

.. list-table::
   :header-rows: 1

   * - stage
     - 2:1 block, free pins
     - 2:1 block
     - strip, free pins
     - strip
   * - before the ECO stage, setup and hold
     - +19.15, -5.55 ps
     - +30.29, -4.97 ps
     - +34.10, -10.47 ps
     - +20.19, +3.52 ps
   * - after the ECO stage
     - +19.14, +8.07 ps
     - +23.28, +10.84 ps
     - +25.77, +11.11 ps
     - +25.42, +8.05 ps
   * - sign-off slack alone (``--only slack``)
     - +21.6, +5.8 ps
     - +25.6, +9.6 ps
     - +32.1, +6.4 ps
     - +26.1, +4.4 ps
   * - the same at 678 ps
     - not run
     - +78.6 ps
     - not run
     - +79.1 ps

The worst setup path of the block in sign-off is the sample port's
(``smp_valid`` to ``u_ingress.beat_count``), whose budget counts from the
mean clock arrival while the ingress registers take the clock earlier. The
final stage's own report reads less than sign-off on such paths (+12.7 ps
against +36.1 ps on the strip's first layout), because it picks the
register nearest the mean arrival over both corners at once and so counts
the port's budget from a later register. Sign-off picks it for each
corner.

Sign-off
--------

In a clean clone of 0e07564 beside the lock, ``make signoff
SIGNOFF_FLAGS=--record`` built release 1.6 from 0c0b4ff (both DEFs equal
their checksums), release 1.8's tile and both tops, and signed off all
three at both grades with every own check in 112 minutes. The layouts are
byte for byte those of the trials above, and the tile's DEF and GDS equal
release 1.8's digests. In the same clone moved to 60a7231, the release run (``make signoff
SIGNOFF_FLAGS=--release``) passed all six runs again, record check
included (tile 29, block 30 and strip 30 passed at each grade), with every
own check, in 111 minutes.

::

    678 ps: SIGNOFF PASS ske_tile-1.8-678: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    678 ps: SIGNOFF PASS corvus_ske-1.10-678: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    678 ps: SIGNOFF PASS corvus_ske_strip-678: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    625 ps: SIGNOFF PASS ske_tile-1.8: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    625 ps: SIGNOFF PASS corvus_ske-1.10: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    625 ps: SIGNOFF PASS corvus_ske_strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - block, 678 ps
     - block, 625 ps
     - strip, 678 ps
     - strip, 625 ps
   * - setup at SS, tile and top
     - +70.5, +78.6 ps
     - +17.5, +25.6 ps
     - +70.5, +79.1 ps
     - +17.5, +26.1 ps
   * - hold, tile and top
     - +8.0, +9.6 ps
     - same
     - +8.0, +4.4 ps
     - same
   * - flat setup and hold
     - +67.4, +8.3 ps
     - +14.4, +8.3 ps
     - +67.4, +8.0 ps
     - +14.4, +8.0 ps
   * - block power, energy per search
     - 132.04 mW, 400,159 pJ
     - 142.95 mW, 399,353 pJ
     - 133.08 mW, 403,315 pJ
     - 144.07 mW, 402,509 pJ
   * - top drop VDD and VSS; summed at 1.25 times peak
     - 0.65, 0.80%; 1.504%
     - 0.70, 0.87%; 1.628%
     - 0.58, 0.72%; 1.405%
     - 0.62, 0.78%; 1.521%
   * - clock insertion at TT, skew in a tile and across
     - 266 to 322 ps; 15.4, 55.6 ps
     - same tree
     - 313 to 356 ps; 15.4, 43.1 ps
     - same tree
   * - SLVT share, latency, search
     - 17.6%, 4, 4,470
     - same
     - 17.1%, 4, 4,470
     - same
   * - top cell area, free spares
     - 2,981.6 um2, 600 at 19.07 um
     - same
     - 3,067.2 um2, 730 at 19.07 um
     - same
   * - mutants, all and control draws
     - 29 of 30, 16 of 20
     - same
     - 28 of 30, 16 of 20
     - same

The block's power and summed drop equal release 1.8's 2:1 top's to the
second decimal, since the eight tiles draw 139.5 of its 142.95 mW at 625
ps. Every own check passed, among
them equivalence of both final netlists with the tops' RTL (the strip's
with ``SKE_ROW_HALVES=1``), scan shift through all nine chains (23,949
flops), the floorplan checks, the strip's sample registers within 14.5 ps
of the mean arrival at SS, the reset paths check and the pin places of
both tops.

Two mutants of the all draw survived:

* Mutant 15, the divider gate's reset term held asserted, in both tops.
  The divider's datapath holds its value while the gate passes idle edges,
  so the bench cannot see it. The clock gates check fails on it (the
  divider gate passes 300 idle edges, bounds 0), which
  ``tests/test_clock_gates_check.py`` holds.
* Mutant 23, the reset of ``tone_valid`` and ``acc_restart`` in one
  hypothesis of tile 6 removed, in the strip only. The two flags copy
  stage 5's flags, which are reset, at every edge of the same gate, and
  that gate is open in reset, so both are zero from the second reset edge
  on and the mutant has no effect. Sign-off proved it equivalent in the
  block's runs, and no test can catch it.

Mutant 90 of the control draw survives as in earlier releases.

What was not done
-----------------

* Release 1.8's 2:1 top, the released top with the changed tile merged
  in, is no longer built or signed off by ``make signoff`` or CI. Its
  targets stay in ``flow/eco`` and run at 7c32b38, where ``make signoff``
  still calls them.
* The reset phase check is zero-delay. It shows that the bridge's inputs
  change only at edges, not that their paths meet setup in the layout,
  which sign-off's timing checks do. Its ring clock keeps a fixed phase
  within each case, and at these phases the status 0 outcomes of its reset
  cases were never reached.
* The reset paths check follows logic only. A path through a latch or
  another register is not judged, and paths that meet again are counted
  apart, which can only make it fail.
* The 2:1 block's masks below metal are new. A metal-only change of the
  released top was not tried.
* The bench's runs took 68 s at most in the record run, on a machine that
  ran other jobs beside it, above sign-off's advice of 40 s.
