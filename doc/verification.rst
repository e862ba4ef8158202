Verification
============

The reference model (``model/ske_model.py``) is bit-exact to the
specification and gives every score of both passes, both grids, the fit, the
skew word and the ID word. The testbench (``tb/``) is written from the
specification and the interface description, drives the top as the capture
buffer, the corrector and the ring master, and checks the RTL against the
model's vectors in ``tests/cases``. The tile is tested where it stands, inside the top.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - peak workload, two searches back to back, ``skw_ready`` high
       throughout and STATUS.STALLED 0 at the end; prints the search time
       and the power window
   * - ``skews``
     - Q late by 0.25 sample with its literal word, skews one sample apart,
       both ends of the range, every score of both passes over the ring,
       each word held while it is read (STALLED 1 from the first)
   * - ``ring``
     - every register (ID 0x534B2802), refused writes and unknown
       addresses, forwarding and its latency, cut frames, the order in
       which SCORE words change
   * - ``reset_core``
     - core reset alone, in mid-window, between passes, while a word waits
       (STALLED cleared), during a coefficient load, in every cycle of a
       ring transfer, and an access in the first cycle after it
   * - ``reset_ring``
     - ring reset alone and with the core reset, in every cycle of a write
       (old or new value, never a mix), while a word waits (the word and
       STALLED kept), and an access in the first cycle after it
   * - ``stream``
     - short, truncated and restarted windows, gaps, missing markers, beats
       while ``smp_ready`` is low, ``skw_ready`` held low (STALLED set,
       still set after the truncated window, cleared by the core reset)
   * - ``disable``
     - a disabled neighbour of the fine winner, hypotheses above 31, a pair
       enabled alone, every hypothesis disabled
   * - ``stall``
     - STATUS.STALLED step by step: 0 with ``skw_ready`` low and no word
       waiting, 0 after a word taken at the first edge where it waits, 1
       after words of four searches held back and each taken whole by one
       cycle of ``skw_ready``, still 1 after two searches with
       ``skw_ready`` high, 0 after a core reset with ``skw_ready`` low, 1
       again after a word held back for one edge

Four runs repeat with other seeds, which move the ring clock's phase. The
port monitor checks in every run that ``smp_ready`` falls right after the
closing beat, that the skew word holds until its handshake and that both
outputs drop at the first clock edge of a core reset. An assertion in the RTL
checks the four-cycle latency from the sample port to the tiles.

The port monitor also keeps the value that STATUS.STALLED must have: it sets
it at an edge where ``skw_valid`` is high and ``skw_ready`` low, and clears it
at every edge with ``rst_n`` low. Every STATUS read of every run compares bit
4 with that record. A read during which the record changed may give either
value, and is only counted; no read of the twelve runs does. Where a test
knows the value itself (a word waiting on a low ``skw_ready``, the end of the
workload, each step of ``stall``), it checks that too, so that a record
which is wrong in the same way as the RTL cannot hide a fault.

Results
-------

Release 1.3
^^^^^^^^^^^

Sign-off's lock, design, bench, coverage and mutant checks of the top at
commit 199837f, and the mutant check again with seeds 2 and 3:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - all twelve runs pass, 7.4 s of simulation together
   * - coverage
     - 93.0% of lines (1,494 of 1,607), 92.8% of branches (551 of 594)
   * - mutants, seed 1
     - 28 of 30 over all modules, 19 of 20 in control logic
   * - mutants, seed 2
     - 29 of 30, 18 of 20
   * - mutants, seed 3
     - 28 of 30, 18 of 20

The draws put ten mutants in ``ske_regs``:

.. list-table::
   :header-rows: 1

   * - seed
     - mutant
     - verdict
   * - 1
     - the set value of ``truncated_seen`` stuck at 0
     - caught by ``stream`` with seed 5
   * - 1
     - ``truncated_seen`` inverted
     - caught by ``stream`` with seed 5
   * - 1
     - address bit 7 stuck at 1 in the RESULT decode
     - caught by ``workload``
   * - 1
     - bit 9 of SCORE[39] inverted
     - caught by ``reset_core``
   * - 1
     - ``score_write`` inverted in the enable of SCORE[28]
     - caught by ``disable``
   * - 2
     - address bit 5 stuck at 0 in the CONTROL decode of ``write_allowed``
     - proved to change no output
   * - 2
     - the index compare of SCORE[29] stuck at 0
     - caught by ``disable``
   * - 2
     - the FINE_STEP write match stuck at 0
     - caught by ``disable``
   * - 3
     - the enable of SCORE[16] inverted
     - caught by ``disable``
   * - 3
     - the core reset stuck at 0 for ``control_enable``
     - caught by ``ring``

No draw landed on the logic of release 1.3: the ``stalled`` register, its
condition and reset, bit 4 of the STATUS read and the ID constant. Scratch
copies of the RTL with one such fault each stand in for them, and every one
fails the bench:

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
   * - STALLED never set
     - ``skews``, ``reset_ring`` (both seeds), ``stream`` (both),
       ``disable``, ``stall``
   * - set by a low ``skw_ready`` alone
     - ``reset_core`` (both), ``stall``
   * - set by ``skw_valid`` alone
     - ``workload``, ``ring`` (both), ``stall``
   * - not sticky: it follows the last edge alone
     - ``stream`` (both), ``disable``, ``stall``
   * - not cleared by the core reset
     - ``reset_core`` (both), ``reset_ring`` (both), ``stream`` (both),
       ``stall``
   * - STATUS bit 4 read as 0
     - ``skews``, ``reset_ring`` (both), ``stream`` (both), ``disable``,
       ``stall``
   * - ID version 1
     - ``ring`` (both), ``reset_core`` (both), ``reset_ring`` (both),
       ``stall``

The bench of release 1.2 fails on the RTL of release 1.3 in ten of its
eleven runs, on the ID and on STATUS bit 4; only ``workload`` passes.

The tile's function run at the same commit, with the same twelve runs, gives
97.9% of lines and 97.1% of branches, 29 of 30 mutants over all modules and
20 of 20 in control logic. Its one survivor is the hypothesis gate's
inverted ``!rst_n`` of release 1.1, below.

The survivors of the three draws all lie outside the change, and none of
them has been analysed beyond what is said here:

* seed 1: ``wait_count[5]`` and ``u_spine.centre_coef_valid`` as under
  release 1.1 below, and ``acc_restart`` of tile 6's hypothesis 0 left
  out of the core reset. The accumulators are cleared by the core reset
  anyway, so we expect no port to change, but nothing has proved it.
* seed 2: the clock-gate enable of tile 4's hypothesis 0 stuck at 1 and
  the gate enable of tile 2's hypothesis 0 stuck at 1, both power enables;
  ``take`` inverted as the condition of ``window_open`` in tile 5's front.
* seed 3: bit 10 of ``lag_diff_3`` inverted in tile 6's front; a constant
  bit inverted in ``root_step != 14`` of tile 0's magnitude unit, in the
  FIT_DIVIDE match of the search's ``scale_count`` and in
  ``flight_count == 1`` of the search's ``arm``.

Release 1.1
^^^^^^^^^^^

Sign-off's bench, coverage and mutant checks on the tile's whole run of
release 1.1 (clean checkout of commit b83329f; at e6039e2 the figures were
97.8% and 96.9%):

* every run passes in the bench check and on the synthesized and final
  netlists from three random starts and from all ones
* 97.9% of lines and 97.1% of branches are covered
* 29 of 30 mutants over all modules and 20 of 20 in control logic are caught

Two mutants of the top's run survive and cannot change any port:

* ``wait_count[5]`` inverted in tile 0's report counter. The counter only
  ever starts from 103, and the mutated count still reaches 1 after exactly
  102 steps, so the slot opens in the same cycle.
* ``u_spine.centre_coef_valid`` not cleared by the core reset. It can hold a
  stray 1 for one cycle during the reset, and the next register, which is
  cleared on every reset edge, never passes it to a tile.

Both were found by reasoning and by comparing the port traces of all eleven
runs. Sign-off's own proof did not settle them in its time, so they stay
listed as survivors.

The one survivor of the tile's whole runs inverts ``!rst_n`` in a
hypothesis gate's enable. The gate then stays shut through the core reset
and open at all other times. No run of the bench sees a port change, since
the accumulators are cleared again at the start of each window and the
pipeline registers are refilled by its beats. The bench is locked for release 1.0, so the own check
``clock_gates`` covers it instead. It counts the edges of all 48 hypothesis
and magnitude gates through a core reset, 300 idle cycles and a window with
one hypothesis a tile disabled, and fails on this mutant (8 of 48 gates
open in reset, 40 open while idle). The two other gates of the design, the
register word gate and the search's gain gate, are not checked.

Own checks
----------

``checks/README.rst`` lists the project's own checks: reset from X, clock
gates, SLVT share, sample latency, scan shift through every chain, summed IR
drop, flat timing and clock insertion and skew. Each is seen to fail on a bad input in
``tests/``.

Equivalence
-----------

``make tile-equiv`` and ``make top-equiv`` prove each level's final netlist
equal to its RTL in functional mode (``scan_en`` held at 0, scan outputs
left out), both in CI. At the top the tiles are compared at their pins, and
an x of the RTL may take any value (``tools/README.rst``). Each failed with
exit 1 on a copy of its netlist with one AND2 turned into an OR2.
