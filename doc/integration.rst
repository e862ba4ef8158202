Integration notes
=================

CORVUS-SKE is delivered as one hardened top, ``corvus_ske``, that contains
eight copies of the hardened tile ``ske_tile``. The chip places the top as a
macro of 336.48 x 168.24 um with its pins on the edges given in the
specification, and feeds it from the bump array over its whole outline.

Connections
-----------

* ``clk`` arrives at the south-west corner from the chip's clock spine.
  Port budgets count from the mean clock arrival at the port registers, so
  the chip times its own side against the budgets below, not against the pin.
* ``rst_n`` and ``ring_rst_n`` are asynchronous. Each must stay low for its
  minimum length (8 cycles of ``clk``, 4 cycles of ``ring_clk``).
* ``scan_en`` must be low in functional mode. It also drives the clock gates'
  test enable.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_i``, ``smp_q``
     - 305 ps (45% of the period)
   * - ``smp_ready``, ``skw_valid``, ``skw_data``, ``skw_ready``
     - 270 ps (40%)
   * - ``ring_*`` against ``ring_clk``
     - 2.5 ns

Capture buffer
--------------

The capture buffer starts a window only while ``smp_ready`` is high, marks
its first and last beats, and replays the same stored window for the coarse
and the fine pass. Beats may have gaps. A window of 4,096 samples gives the
accuracy that the specification states, and a window longer than 8,192 beats
is cut.

Register ring
-------------

The node sits at hop count 0 of its own position. The master sends one
request at a time and waits for its response, or 256 ring cycles when a
response may have been lost in a reset. After a ring reset, software reads
back any setting whose write may have met the reset.

Views
-----

``make handoff`` writes the GDS, LEF, Liberty (slow, typical and fast),
netlist, SPEF and SDC of both levels into ``build/handoff``. Each level's
views are written one corner a session, from constraints without a driving
cell, so that the fast view carries the fast clock-to-output. The top's
Liberty views take the clock's source latency as 0, which the chip adds. In
the top's LEF every layer up to M9 is blocked, and the supply pins are the
M9 straps under the bumps (1.6 um wide, VDD and VSS alternating at 3.125 um),
as well as the grid's edge shapes on lower layers.
