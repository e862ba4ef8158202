Verification
============

The reference model (``model/ske_model.py``) is bit-exact to the
specification and gives every score of both passes, both grids, the fit and
the skew word. The testbench (``tb/``) is written from the specification and
the interface description, drives the top as the capture buffer, the
corrector and the ring master, and checks the RTL against the model's vectors
in ``tests/cases``. The tile is tested where it stands, inside the top.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - peak workload, two searches back to back, ``skw_ready`` high; prints
       the search time and the power window
   * - ``skews``
     - Q late by 0.25 sample with its literal word, skews one sample apart,
       both ends of the range, every score of both passes over the ring
   * - ``ring``
     - every register, refused writes and unknown addresses, forwarding and
       its latency, cut frames, the order in which SCORE words change
   * - ``reset_core``
     - core reset alone, in mid-window, between passes, while a word waits,
       during a coefficient load, in every cycle of a ring transfer, and an
       access in the first cycle after it
   * - ``reset_ring``
     - ring reset alone and with the core reset, in every cycle of a write
       (old or new value, never a mix), and an access in the first cycle
       after it
   * - ``stream``
     - short, truncated and restarted windows, gaps, missing markers, beats
       while ``smp_ready`` is low, ``skw_ready`` held low
   * - ``disable``
     - a disabled neighbour of the fine winner, hypotheses above 31, a pair
       enabled alone, every hypothesis disabled

Four runs repeat with other seeds, which move the ring clock's phase. The
port monitor checks in every run that ``smp_ready`` falls right after the
closing beat, that the skew word holds until its handshake and that both
outputs drop at the first clock edge of a core reset. An assertion in the RTL
checks the four-cycle latency from the sample port to the tiles.

Results
-------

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
