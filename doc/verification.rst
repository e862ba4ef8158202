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
       both ends of the range, a falling coarse grid whose upper hypotheses
       take I delay 3 and a fit over a small denominator (case ``steps``),
       every score of both passes over the ring, each word held while it is
       read (STALLED 1 from the first)
   * - ``ring``
     - every register (ID 0x534B2802), refused writes and unknown
       addresses, forwarding and its latency, cut frames, frames that arrive
       while the node holds a write, the order in which SCORE words change
   * - ``reset_core``
     - core reset alone, in mid-window, between passes, while a word waits
       (STALLED cleared), during a coefficient load, in every cycle of a
       ring transfer, an access in the first cycle after it, and the exact
       cycle in which the core leaves reset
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

Mutant draws 4 to 7
^^^^^^^^^^^^^^^^^^^

Sign-off's mutant check of the top with seeds 4 to 7 left 19 survivors on
the bench of release 1.3. We added three checks, each judged against the
specification or the model:

* ``reset_core`` checks the cycle in which the core leaves reset. The core
  reset is released through a two-flop synchronizer, at the second rising
  edge of ``clk`` after ``rst_n`` rises, and a search then starts as it does
  after the edge that takes a word. ``smp_ready`` must therefore rise
  exactly two cycles later after a core reset than after a handshake (50
  and 48 cycles at the reset values). It is measured twice at the end of
  the run, after many resets.
* ``skews`` runs a seventh model case, ``steps``: 16 beats with Q late by
  0.6 sample, COARSE_START +0.5, COARSE_STEP -832 and FINE_STEP 704. The
  falling grid puts coarse hypotheses 30 to 39 below -1 sample, so they
  take I delay 3, both steps have bit 6 set, and the short window gives a
  fit denominator of 308, small enough that an error of one in a partial
  remainder moves the quotient.
* ``ring`` sends a write with a second frame on the very next cycle, once
  a write of other data to the same register and once a request for the
  next node. The node holds the write when the second frame arrives, so
  that frame must be dropped. No response or copy of it may appear, and
  both the write's response and the register keep the write's data.

.. list-table::
   :header-rows: 1

   * - seed
     - mutant
     - verdict
   * - 4
     - bridge: REQUEST decode of ``response_valid`` compares with RELEASE
     - survivor: every response starts one ring cycle later. The interface
       fixes the latency of a forwarded byte, not that of the node's own
       response, which crosses into ``clk`` and back.
   * - 4
     - divider: carry-in ``~negative`` stuck at 1
     - caught by ``skews`` (word of ``steps`` 0xCD9F for 0xCDA2)
   * - 4
     - tile 6 magnitude: ``root_busy`` cleared by neither reset nor start
     - survivor: after a core reset that cuts a root short, the unit
       finishes a root into score 0 within 15 cycles. Every pass writes
       all five scores before the tile sends them, and no pass starts that
       soon after a reset.
   * - 4
     - tile 3 front: ``pipe_busy`` stuck at 1
     - survivor: the hypothesis gates stay open while idle, which costs
       power only
   * - 5
     - core reset synchronizer: first stage stuck at 1
     - caught by ``reset_core`` (both seeds)
   * - 5
     - tile 0 magnitude: bit 1 of ``next_hyp`` stuck at 0
     - proved by the mutant check to change no output
   * - 5, 6
     - tile 1 hypothesis 2: low limit -512 read as -511; tile 2 hypothesis
       3: high limit compared with 507
     - survivors: no filtered Q reaches either limit. The largest tap sum
       of the 256 table entries is 181/128, so the rounded value stays
       within -362 to 362.
   * - 5
     - search: FIT_PREP match inverted for ``slope_negative``
     - survivor: the sign is loaded in the states around FIT_PREP instead,
       from the same neighbours, which no longer change after the last
       score
   * - 5
     - tile 0 magnitude: ``root_busy`` stuck at 1 in the score write
     - survivor: ``root_step`` is 14 only while ``root_busy`` is high
   * - 5
     - search: ``scale_count == 1`` compared with 0
     - survivor: the scaling runs one more cycle with a multiplier of zero,
       so the same word comes one cycle later. The specification bounds the
       search at 4,608 cycles and fixes no latency for the fit.
   * - 5
     - tile 7 hypothesis 3: gate enable stuck at 1
     - survivor: a power enable held open
   * - 5
     - bridge: ``response_data`` loaded in every ring cycle
     - survivor: the answer changes only when the core performs a request,
       and the next request can reach the core only after this response
       has left, so the same value is loaded again
   * - 6
     - bridge: the acknowledge falls while the request is still high
     - survivor: the core repeats the access every second cycle until the
       request falls. No register has a side effect on access, so a repeat
       changes nothing, and a read returns a value that the interface
       allows.
   * - 6
     - core reset synchronizer: first stage not reset
     - caught by ``reset_core`` (both seeds)
   * - 6
     - tile 7 report: bit 0 of the slot counter stuck at 0; ingress:
       ``accept`` stuck at 1 in ``accept & smp_first``
     - proved by the mutant check to change no output
   * - 7
     - tile 6 front: bit 14 of ``square_diff_3`` stuck at 1
     - caught by ``skews`` (coarse SCORE[30] of ``steps``)
   * - 7
     - search: ``denominator[0]`` inverted; coefficient generator:
       ``acc_valid`` stuck at 1 for ``phase_index``; tile 4 report: bit 5 of
       the score index stuck at 0
     - proved by the mutant check to change no output
   * - 7
     - core reset synchronizer: first stage stuck at 1
     - caught by ``reset_core`` (both seeds)
   * - 7
     - coefficient generator: bit 6 of the step stuck at 0
     - caught by ``skews`` (coarse SCORE[1] of ``steps``)
   * - 7
     - ring node: request data taken from every byte at positions 3 to 6
     - caught by ``ring`` (both seeds): the write's response carried the
       dropped frame's data
   * - 7
     - tile 7 magnitude: gate not opened by the core reset
     - survivor: the gate is open while any of the unit's busy flags is
       set, so the reset still clears them, and the next start loads the
       counters

The verdicts of the survivors rest on reasoning about the RTL and, for the
saturation limits, on the tap sums of the table, not on a proof. The three
gate faults change only power, and the own check ``clock_gates`` fails on
each of them, put into every tile of a scratch copy of the RTL. It counts
40 hypothesis gates open while idle with ``pipe_busy`` or the gate enable
stuck at 1, and 40 of 48 gates open in reset with the magnitude gate shut
in reset.

The new case also catches a survivor of seed 3, bit 10 of ``lag_diff_3``
inverted in tile 6's front, which is the I term of delay 3 as well. No
mutant of seeds 4 to 7 lies in the logic of release 1.3, so over seven
seeds the scratch faults below still stand in for it.

Sign-off's lock, design, bench, coverage and mutant checks of the top at
commit d612fbb pass with each seed below. All twelve runs pass, and
coverage is 95.0% of lines (1,527 of 1,607) and 94.6% of branches (562 of
594), against 93.0% and 92.8% before, because ``steps`` reaches eleven more
phases of the table. The bench time is the simulation time of the twelve
runs in each check, taken while other jobs shared the machine. Run back to
back six times each on that machine, the twelve runs took a median of
5.6 s, against 4.8 s for the bench before the change.

.. list-table::
   :header-rows: 1

   * - seed
     - mutants, all modules
     - mutants, control logic
     - bench
   * - 3
     - 29 of 30
     - 18 of 20
     - 10.1 s
   * - 4
     - 29 of 30
     - 18 of 20
     - 8.7 s
   * - 5
     - 29 of 30
     - 15 of 20
     - 7.7 s
   * - 6
     - 28 of 30
     - 20 of 20
     - 7.1 s
   * - 7
     - 30 of 30
     - 19 of 20
     - 10.7 s

The tile's function run at the same commit gives 97.9% of lines and 97.1%
of branches, 29 of 30 mutants over all modules and 20 of 20 in control
logic. Its one survivor is still the hypothesis gate's inverted ``!rst_n``
of release 1.1.

Release 1.6
^^^^^^^^^^^

The locked bench passes unchanged on the restructured datapath. Sign-off's
function checks in the record run of release 1.6 (clean clone of 0c0b4ff):

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines and branches
     - mutants, all and control
   * - tile (``u_tile_0`` in the top's bench)
     - 12 of 12 runs
     - 99.4%, 98.1%
     - 27 of 30, 18 of 20
   * - top
     - 12 of 12 runs
     - 96.0%, 95.1%
     - 30 of 30, 16 of 20

The draw is new, since the RTL changed. We ran every survivor on a scratch
copy of the RTL through the own checks:

.. list-table::
   :header-rows: 1

   * - survivor
     - effect
     - caught by
   * - tile 28 and 29, ``!coef[2*m+1]`` stuck at 0 in the Booth ``two``
       digit, and ``coef[2*m+1] & coef[2*m]`` stuck at 1 in ``negative``
     - wrong partial products for some taps (put into every hypothesis's
       tree in the copy)
     - filter_taps (16,898 and 18,935 mismatches)
   * - tile 23 and 91, the hypothesis and bank gates' reset terms
     - gate open whenever out of reset
     - clock_gates (idle), as in release 1.4
   * - tile 109, top 93, ``wrap_b || acc_restart`` or ``!rst_n`` stuck at 1
       in the high-bit gate's enable
     - high bits clocked with the hypothesis gate
     - clock_gates (13 edges of a high b gate against a reference of 2)
   * - top 99, ``!= '0`` stuck at 1 in ``wrap_b``
     - high bits clocked more often than needed
     - clock_gates (reference of the high gates)
   * - top 102, ``!= '1`` stuck at 0 in ``wrap_b``
     - a large term that wraps from the middle of the low bits is lost
     - accumulators (8,173 mismatches in 15,096 edges)
   * - top 90, ``u_spine.centre_coef_valid`` reset stuck
     - as in release 1.3 below
     - none

The bench compares only the skew word, loads only table taps and runs only
H = 5, so two own checks carry the datapath (Design review, DP-02 and
DP-09). ``filter_taps`` compares every hypothesis's Qf and sums with the
specification's formulas over all 256 values of each tap, every Booth
digit in every position and both saturation limits. ``score_slot`` runs
tile_id 0 to 7 at every H of 2 to 5 and compares every slot's start cycle,
index and score with floor(sqrt(a^2 + b^2)) of the current pass, with sums
of 2^33 and disabled hypotheses. In the record run:

.. code-block:: text

   PASS filter_taps: 0 mismatches in 35880 Qf and 1472 sums of A and B (304 windows, 7714 samples), Booth digits 380 of 380, saturated 1301 high and 1005 low, 48 disabled sums held

The slot check was widened after the record run (99237da) and passes with
0 mismatches, 0 start errors and 0 index errors in 896 scores and 256
slots. It fails with the wait count loaded without the first index (224
start errors) and with tile_id bits 0 and 1 swapped in the first index.

Release 1.5
^^^^^^^^^^^

The RTL and the locked bench are those of release 1.4. Sign-off hands the
bench the 625 ps period, and the bench's clock, whose half period is
rounded to its 1 ps precision, runs at 626 ps, which sign-off accepts
within its 1%. Sign-off's function checks in the record run of release 1.5
(clean clone of fdfa550):

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines and branches
     - mutants, all and control
   * - tile (``u_tile_0`` in the top's bench)
     - 12 of 12 runs
     - 98.0%, 96.3%
     - 29 of 30, 18 of 20
   * - top
     - 12 of 12 runs
     - 95.7%, 94.8%
     - 28 of 30, 16 of 20

The survivors are those of release 1.4 with the same draw: three in the
tile (the hypothesis and bank gates' reset terms, and ``wrap_b ||
acc_restart`` stuck at 1) and six at the top. The own checks catch the
gate survivors (Release 1.4 below), the clock-gate check now including
``wrap_b``'s ``!= '0`` stuck at 1.

Release 1.4
^^^^^^^^^^^

The bench is locked since release 1.4 and passes unchanged on the 1.4 RTL.
Sign-off's function checks in CI at commit 1c188f7:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines and branches
     - mutants, all and control
   * - top
     - 16 of 16 items
     - 95.0% (1,538 of 1,619), 94.1% (559 of 594)
     - 28 of 30, 16 of 20
   * - tile
     - 15 of 15 items
     - 98.0% (294 of 300), 96.3% (104 of 108)
     - 29 of 30, 18 of 20

Most survivors lie in the new clock gates' enables, where a change costs
power and no port shows it. We ran each on a scratch copy of the RTL
through the own checks:

.. list-table::
   :header-rows: 1

   * - survivor
     - effect
     - caught by
   * - ``!rst_n`` inverted in the hypothesis gate's enable
     - gate open whenever out of reset
     - clock_gates (idle)
   * - ``rst_n`` inverted in the bank gate's enable
     - bank clocked whenever out of reset
     - clock_gates (idle)
   * - ``wrap_b || acc_restart`` stuck at 1, or ``!rst_n`` stuck at 1, in
       the high-bit gate's enable
     - high bits clocked with the hypothesis gate
     - clock_gates (saving of the b gates)
   * - ``tone_b[B_LOW-1:B_LOW-3] != '1`` stuck at 0 in ``wrap_b``
     - a large term that wraps from the middle of the low bits is lost
     - accumulators (8,173 mismatches in 15,096 edges)
   * - ``tone_b[B_LOW-1:B_LOW-3] != '0`` stuck at 1 in ``wrap_b``
     - high bits clocked more often than needed
     - clock_gates (reference of the high gates: 40 of 80 gates off it, the
       b gates 565 edges in the window against 313)
   * - ``wait_count[5]``, ``acc_restart`` of tile 6's hypothesis 0,
       ``u_spine.centre_coef_valid``
     - as in release 1.3 below
     - none

The clock-gate check compares each high gate's edges with a reference
that the testbench computes from the terms and low bits of its own run
(Own checks). With the ``wrap_b`` survivor put into every hypothesis of a
scratch copy of the RTL it fails with 40 of 80 gates off the reference,
and with the same fault in ``wrap_a`` it fails with the a gates at 525
window edges against 411. Faults that open a high gate too rarely change
the sums, and the accumulators check fails on each that we tried. The
clock-gate check also fails when the eighth compares of ``wrap_b`` are
stuck at 0 or its restart term is dropped, but not with ``!= '1`` stuck
at 0, because its window holds no term large enough for the term test.

The top's mutant check gives the same verdicts in every run of this draw
(seed 0). Each run below drew the same 51 mutants and left the same six
survivors (numbers 0, 20, 90, 92, 98 and 101 of ``mutants.csv``), both
``wrap_b`` mutants among them. An earlier version of this note said that
the whole run at 48d2896 listed four survivors, but its report lists these
six.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all, control
   * - whole sign-off, record run
     - 48d2896
     - 28 of 30, 16 of 20
   * - whole sign-off, release run
     - 1c188f7
     - 28 of 30, 16 of 20
   * - CI, ``signoff_top_function``
     - 1e8d618
     - 28 of 30, 16 of 20
   * - ``--only mutants -j 4``
     - 56a83b6
     - 28 of 30, 16 of 20
   * - ``--only mutants -j 4`` on two cores
     - 56a83b6
     - 28 of 30, 16 of 20

The RTL, the bench and ``design.json`` are the same at the first three
commits. At 56a83b6 the bench runs at the 0.625 ns period.

Only the run named in the ``run`` column changes, for nine caught mutants
(3, 5, 8, 9, 12, 21, 23, 27 and 103). Sign-off tries a mutant on the bench
runs in order of their processor time without a mutant, shortest first,
and credits the first run that fails. That time moves with the load of the
machine (``skews`` took 2.2 s to 4.0 s in the runs above), and ``stream``
and ``stream`` with seed 5 are within 0.2 s of each other, so either can
come first. Whether a mutant is caught does not depend on this order.
Each mutant run is also stopped at 10 s of processor time plus five times
the run's own time, which moves in the same way, but no verdict sits near
that limit. The four hung mutants (7, 10, 13 and 100) are stopped on the
workload run, which takes 0.2 s, and every survivor's last run (``ring``)
ended after 5.4 s to 7.8 s against a limit of 32 s or more. The proofs
that clear a mutant as unchanged are held to processor time too (27 s
each), so one that ends close to its limit could clear a mutant in one
run and not in another. None of the survivors was cleared in any of the
five runs.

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
``clock_gates`` (under Own checks) covers it instead. It fails on this
mutant put into every hypothesis of a scratch copy of ``rtl/``
(``checks/clock_gates.sh RTL_DIR`` at commit 57956bb), with 8 of 48 gates
open in reset, 40 open while idle and none of the 80 high-bit gates in
bounds.

Own checks
----------

``checks/README.rst`` lists the project's own checks: reset from X, clock
gates, SLVT share, sample latency, scan shift through every chain, summed IR
drop, flat timing and clock insertion and skew. Each is seen to fail on a bad input in
``tests/``.

``clock_gates`` simulates the top's RTL with the testbench's stream driver
and ring master and counts the rising edges of 193 clock gates. The run
passes through a core reset, the drain and load after it, 300 idle cycles,
the rest of the first search, a coefficient load, a window of 16 beats with
one hypothesis a tile disabled, the fine load and the wait after it. A gate
that goes to X in a judged phase fails. The 40 word gates of the register
block and the search's gain gate are not counted.

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - bounds
   * - hypothesis
     - 40
     - every reset edge, at most 7 edges in the drain, none while idle,
       none in the window when disabled and at least 16 when enabled
   * - magnitude
     - 8
     - every reset edge, at most 6 in the drain, none while idle, at least
       one in the window
   * - coefficient bank
     - 40
     - every reset edge, one in each load, none while idle or in the window
   * - coefficient input, generator and spine
     - 8, 1 and 3
     - one edge a word in each load (40, and 43 for the generator), none
       while idle or in the window, every reset edge (the spine's gates are
       not judged in reset)
   * - report
     - 8
     - every reset edge, none while idle or in a load, and in the window
       exactly over its tile's slot
   * - score and track
     - 1 and 1
     - none while idle, 42 and 40 edges in the window, the track gate one
       edge in each load
   * - pass and result
     - 1 and 1
     - the pass gate open in every search state but WINDOW, SCORES and
       FIT_SUM, the result gate only in SCORES and FIT_SUM and in reset
   * - divider
     - 1
     - every reset edge, exactly one division in the first search, none
       while idle, in a load or in the window
   * - accumulator high bits
     - 80
     - every reset edge, none while idle, none in the window when the
       hypothesis is disabled, never more than its hypothesis gate in any
       phase, and exactly the edges of the reference below

The high-bit gates must also save edges. In the window the 40 gates of
``acc_a`` and the 40 of ``acc_b`` must each pass fewer edges than the
hypothesis gates, and the ratio of their edges to twice the hypothesis
gates' edges is printed. At commit 57956bb, ``checks/clock_gates.sh``
gives this line (wrapped here)::

  PASS clock_gates: 48 of 48 gates open in reset and 0 while idle, 0 of 8
  disabled and 32 of 32 enabled hypothesis gates open in a window, at most 7
  edges after the release; bank 40 of 40, input 8 of 8, report 8 of 8,
  generator 1 of 1, spine 3 of 3, score 1 of 1, track 1 of 1, pass 1 of 1,
  result 1 of 1, divider 1 of 1, high 80 of 80 gates in bounds (spine,
  score, track and pass not judged in reset); high a 411 and high b 313 of
  672 hypothesis edges in the window, ratio 0.539 (46.1% saved)

The high-bit gates saved 46.1% of the high bits' edges in this window,
with the ``acc_a`` gates open for 61% of the hypothesis edges and the
``acc_b`` gates for 47%. Note that the enable takes a zero term as
positive. A high-bit gate therefore also opens in an empty pipeline stage
or a coefficient load whenever its low bits are in their top eighth, as
they are for a slightly negative sum, although a zero term cannot move the
high bits.

The saving depends on the data, so the check also sets an exact count. At
every edge of a hypothesis gate in a judged phase, the testbench reads the
hypothesis's reset, restart flag, terms and sums before the registers
change, and its reference opens each high gate in reset, at a restart, or
when the term can wrap the low bits by the rule of the specification. A
term from -2^(LOW-3) to 2^(LOW-3) - 1 (LOW is 20 for ``acc_a`` and 21 for
``acc_b``) wraps them only from their top eighth when it is zero or more
and from their bottom eighth when it is negative. Every high gate must pass
exactly the reference's edges in every phase. The reference also adds the
term to the whole sum, and the high bits must never move at an edge where
it holds the gate shut. At commit 9cd44c2 the line ends with::

  high 80 of 80 gates at their reference (a 411 and b 313 window edges,
  high bits moved on a 103 and b 81), 0 moves with the gate shut, 0 unknown

The window has no term outside -2^17 to 2^17 - 1 for ``acc_a`` or -2^18
to 2^18 - 1 for ``acc_b``, so the term test of the rule is left to the
accumulators check.

Equivalence
-----------

``make tile-equiv`` and ``make top-equiv`` prove each level's final netlist
equal to its RTL in functional mode (``scan_en`` held at 0, scan outputs
left out), both in CI. At the top the tiles are compared at their pins, and
an x of the RTL may take any value (``tools/README.rst``). Each failed with
exit 1 on a copy of its netlist with one AND2 turned into an OR2.

Release 1.7
-----------

The 678 ps grade runs the same bench, coverage and mutant checks with the
core clock at 0.678 ns (``build/grades/678``, written by make). In its
record run at 848f288 every bench run passed at both levels (tile 15 items,
top 16), coverage passed, and the mutants gave tile 27 of 30 and 18 of 20,
top 30 of 30 and 16 of 20, the same counts as release 1.6 at 625 ps. The
bench's workload search takes 4,470 cycles in both grades. The own RTL
checks do not depend on the grade and run once in ``make signoff``.

Release 1.8
-----------

Release 1.8 changes the function to valid-mode sums (Specification,
Filtered Q, scaled I and the tone terms). The frozen bench, model and cases
stay in ``tb/``, ``model/`` and ``tests/cases``, held by sign-off's lock.
The changed ones are part of ``eco/valid_mode.patch`` and stand in the
patched copy that make writes to ``build/eco/source``. The changed bench was
written from the specification's text of the change, apart from the RTL
change. It reads its cases from the copy, because sign-off runs every bench
from the project's root.

* The model sums the terms of samples 4 to L-1 only, and frames the port's
  stream (gaps, stray beats, a first beat inside an open window, a core
  reset, truncation at 8,192 beats). Its tests in the copy
  (``make eco-model-tests``, 40 tests) hold it to the specification's
  formulas written sample by sample for windows of 1 to 8 beats at every I
  delay, and to a window of three beats worked by hand (A = -36, B = -32,
  score 12).
* Every case's expectations are written again by ``model/gen_cases.py``,
  with four new cases: ``vm_one`` and ``vm_two`` (every score 0), and
  ``vm_three`` and ``vm_five`` on a coarse grid from -2 samples that gives
  each I delay m = 0 to 3 to ten hypotheses.
* Every search over one-beat windows in the other runs expects the skew
  word of all-zero scores.
* A new test, ``valid_mode``, has a run of its own (``+test=valid_mode
  +seed=5``), so that a failure of another test cannot hide its lines. The
  bench has twelve runs at most, so this run takes the place of the repeat
  of ``stream`` at seed 5, and ``stream`` runs at seed 1 only:

.. list-table::
   :header-rows: 1

   * - case
     - checked against the model
   * - windows of 1 and 2 beats
     - every score 0 in both passes, RESULT, COARSE_RESULT and STATUS
   * - window of 3 beats
     - every score, I delays m = 0 to 3 at beat 2
   * - gaps in ``smp_valid``
     - 1 and 3 cycles before beats 1 and 2 of ``vm_three``, 2, 1, 3 and 1
       before beats 1 to 4 of ``vm_five``
   * - first beat inside an open window
     - after 1, 2, 3 and 6 beats, scores and skew words
   * - core reset in mid-window
     - after 1, 2 and 5 beats, then a normal window
   * - windows back to back
     - each starts at the first edge that ``smp_ready`` allows, which is
       checked against the cycle it rose (DR-26)

On the patched RTL the changed bench passes at both levels (tile 15 items,
top 16, design checks 14 each), and the workload search still takes 4,470
cycles. With the frozen front (``rtl/ske_tile_front.sv`` of 72d4a36) in the
copy, all 12 runs fail, for example::

    BENCH FAIL 5557.628 ns: skew word of workload search 1: expected 0x000017af, seen 0x000017ac
    BENCH FAIL 826.320 ns: skew word of a search over two one-beat windows (every score 0): expected 0x00008404, seen 0x00000222
    read of coarse SCORE[0] of vm_one (0x40) under mask 0xffffffff: expected 0x00000000, seen 0x00001146

``make eco-frozen-front`` repeats this for the ``valid_mode`` run alone,
with the simulator (``checks/frozen_front.sh``). It reads the run from each
level's patched design file, which must give ``valid_mode`` a run of its
own, puts the frozen front into a copy of the patched sources, and passes
only when the run starts and then fails a check of the bench or an
assertion::

    PASS frozen_front: the valid_mode run (+test=valid_mode +seed=5 +period_ns=0.625) fails with rtl/ske_tile_front.sv (corvus_ske 549 of 360232 checks failed, ske_tile 549 of 360232 checks failed)
    BENCH FAIL 277.089 ns: read of coarse SCORE[0] of vm_one (0x40) under mask 0xffffffff: expected 0x00000000, seen 0x00001146

Given the patched front (``ECO_FRONT=build/eco/source/rtl/ske_tile_front.sv``)
the check fails, because the run passes. It also fails on a design file in
which ``valid_mode`` shares a run, and on a front that does not build.

``checks/filter_taps.sh build/eco/source/rtl 4`` holds every hypothesis's
sums to the formulas from sample 4, and fails on the frozen RTL with 1,472
of 1,472 sums wrong, as the frozen RTL passes with sample 0 and the patched
fails.

Mutants of the changed bench on the patched RTL, drawn by sign-off: tile 26
of 30 (one proved equivalent) and 18 of 20, top 30 of 30 and 16 of 20, each
check passed. The run list and the shorter runs below give the same counts
and survivors, and the same coverage (tile 311 of 313 lines and 107 of 109
branches, top 1,596 of 1,638 and 580 of 601), so the run of ``stream`` at
seed 5 reached nothing that the others do not. The survivors were applied one at a time to a copy of the RTL
and run through the own RTL checks:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - own checks that catch it
   * - tile 23
     - hypothesis 1's gate enable with ``!rst_n`` inverted, a reset and
       power effect
     - clock gates, filter taps
   * - tile 28, 29
     - a Booth digit of -2 read as 0, or ``negative`` stuck, in
       hypothesis 4, whose taps the bench's grids seldom give such digits
     - filter taps
   * - tile 30
     - the first-beat zero of the delay-2 I term in the front
     - none. In valid mode a first beat's terms never reach ``tone_a``,
       so this select no longer reaches an output. Shown by reasoning on
       the stage 6 flags, not proved
   * - tile 91, 109
     - the bank gate's reset term inverted, the high-b gate always open
     - clock gates
   * - top 90
     - ``centre_coef_valid`` loses its reset
     - none (release 1.6's survivor, reloaded one cycle later)
   * - top 93, 99
     - high-b gate enables, power only
     - clock gates
   * - top 102
     - ``wrap_b`` misses large terms
     - filter taps

A lost reset of ``past_second`` is not seen by any test, because the next
first beat clears the flag before it is read.

Bench time
^^^^^^^^^^

Gate simulation and mutants repeat every bench run many times, and
sign-off advises keeping the runs under 40 s together. In the record run of
release 1.8 they took 57 s. Most of it was spent waiting in ``ring``. The
SCORE order check sends each timed read from a ring_clk edge of one fixed
phase against clk, and that phase comes back only after 313 ring cycles at
625 ps (1.57 us), so its 89 reads took 140 us of the run's 163. Two runs of
the changed bench were shortened, and every check stays:

* ``ring`` reads in five phases spread over those 313 ring cycles, in
  turn. Each phase has its own lead for SCORE[0], found by halving as
  before (39 or 40 cycles at 625 ps and 44 or 45 at 678 ps, depending on
  the phase and the seed), and each hypothesis is read in one phase, one
  cycle before and at the lead where it must turn new. The limit of 400
  cycles is read only in a phase where no shorter lead read new, because a
  window that far ahead does not fit between two phases. A copy of the RTL
  whose SCORE[23] turns new one cycle late fails the run (``SCORE[23]
  still old with a lead of 63 in phase 2``), and so does one whose
  SCORE[30] turns new one cycle early.
* ``stall`` alternates the short case with ``vm_one`` in place of the
  2,048-beat ``early_0p8``. Both use the reset settings, and their words
  (0xF00A and 0x8404) differ in 7 of 16 bits. STALLED does not depend on
  the length of a window, and RTL that sets STALLED only after a word was
  held for two edges still fails the run.

.. list-table::
   :header-rows: 1

   * - run
     - simulated, before
     - simulated, after
   * - ``ring`` and ``ring`` at seed 4
     - 163 us each
     - 65 us each (69 us at 678 ps)
   * - ``stall``
     - 13 us
     - 5 us
   * - ``stream`` and ``valid_mode`` at seed 5
     - 72 us together
     - 63 us, ``valid_mode`` alone
   * - the other eight runs
     - 304 us
     - 304 us
   * - all twelve
     - 715 us
     - 502 us

Sign-off's sum of the runs' wall times follows the simulated time, but it
moves with the load of the machine, which other jobs share. At 625 ps the
median was 58 s in eight runs of both levels before and 45 s in ten runs
after (38 to 61 s), and each pair run back to back took 6 to 23 s less
after. At 678 ps the changed bench took 36 s at the tile and 39.5 s at the
top. The ring reset sweep of ``reset_ring`` still waits 256 ring cycles
for each response that a ring reset cut, 29 us of each of its two runs. A
shorter wait would narrow the time in which a late response is caught, so
it stays.

Release 1.9
-----------

The strip runs release 1.8's patched bench and model on release 1.8's RTL
with the macro ``SKE_ROW_HALVES=1``, which regroups the spine's quarters.
Its design files (``build/corvus_ske_strip/grades/*/design.json``, written
by ``flow/common/grade_design.py --define``) give the macro to the RTL and
the bench alike. The bench's checks do not depend on which quarter feeds a
tile, since every tile sees the same latency and the score return is
OR-merged, and the latency assertions of ``corvus_ske`` hold for both
groupings. Sign-off runs the bench, coverage, mutants and gate simulation
of the strip's netlists at both grades (run record Release 1.9).

Own checks of the strip, each seen to fail once:

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - fails on
   * - floorplan: outline, tiles, band, margins, channels, pin edges, clock
       corner, ring pins, each tile's M7 straps, quarter reach, scan chains
       in row order
     - ``strip-check``
     - edited copies of a synthetic strip, one fault each
       (``tests/test_floorplan_check.py``)
   * - equivalence of the final netlist with the RTL and the macro
     - ``strip-equiv``
     - the same netlist against the RTL without the macro (not equivalent
       at ``u_tile_3.coef_data[2]``)
   * - sample registers within 65 ps of the mean clock arrival
     - ``strip-sample-arrival``
     - a 5 ps bound (17.5 ps at SS)
   * - scan shift through every chain, spares, SLVT share, latency, flat
       timing, clock tree, summed drop
     - ``strip-scan-shift``, ``strip-spares``, ``strip-signoff-grade``
     - the 2:1's checks, which were seen to fail before

Release 1.10
------------

Both tops of release 1.10 are built from the tops' sources: release 1.8's
patched sources with ``eco/reset_phase.patch`` applied after it
(``make tops-source``, ``build/eco/source_1_10``). The bench, the model and
the cases are release 1.8's. Sign-off runs the bench, coverage, mutants and
gate simulation of both tops' netlists at both grades (run record Release
1.10), and the tile stays release 1.8's.

The zero-delay bench samples a reset pin only at edges of ``clk``, so it
cannot see a register whose enable or select follows the pin between edges.
Two own checks cover that, each seen to fail on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - frozen design
     - tops of release 1.10
   * - reset phase: a reset pin falls 5 to 95% into the cycle that performs
       a ring read or write, 20 cases at each grade. Every change of
       ``access`` and of the bridge core half's inputs must come at an edge
       of ``clk``, every read must be answered whole or with status 1 and
       zero data, every write with its data as sent, and every normal
       response must take 8 ring cycles
     - ``tops-rtl-checks`` (``checks/reset_phase.sh``)
     - fails at both grades, 40 changes between edges
     - passes at both grades, 154 responses of 8 ring cycles over 16
       phase bins
   * - reset paths: no register that a reset leaves uncleared takes its
       data, or its clock gate's enable, through logic from a reset
       synchronizer's output
     - ``block-reset-paths``, ``strip-reset-paths``
       (``checks/reset_paths.py``)
     - fails on the released top's netlist, 952 registers (the answer
       registers, 89 setting flops and 829 flops behind three gates)
     - passes on both tops' final netlists, 1,567 flops and 41 gates
       reached, all cleared

The unit tests of both checks fail them on edited copies: the bridge on
the raw ``rst_n`` pin, a nonzero datum in a status 1 answer, a settle
three cycles longer (9 ring cycles at 678 ps), and synthetic netlists with
a reset into an enable or a gate.

Both tops keep their released pins: ``make block-pin-places`` and ``make
strip-pin-places`` compare every signal pin of the final DEF with the
``place_pin`` commands written from the released layouts
(``flow/common/pin_places.py``, which fails on a moved pin in its unit
test).

Mutant 15 of both tops (the divider gate's reset term held asserted)
survives the bench, because the divider's datapath holds its value while
the gate passes idle edges. The clock gates check catches it (the divider
gate passes 300 idle edges), and a unit test holds that.

The tops' RTL checks (``make tops-rtl-checks``) run the earlier own RTL
checks on the tops' sources as well: reset from X, clock gates (48 of 48
gates open in reset, judged from the fourth edge), accumulators, filter
taps, score slot, the model's tests and the frozen front.
