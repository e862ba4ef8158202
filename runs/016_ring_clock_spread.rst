Ring clock spread
=================

The ring inputs (``ring_in_valid``, ``ring_in_data[*]``) have a minimum
input delay of 0 from the ring_clk register nearest the clock's mean
arrival (``at_mean_arrival ring_clk``). In release 1.4's first whole run
sign-off took a register 20 ps earlier than the flow's, four ring inputs
missed hold by up to 4.3 ps at FF, and the top's ECO stage then repaired
ring_clk's hold with 28 ps of uncertainty in place of the SDC's 8 ps, a
20 ps guard band (run record Release 1.4). This record measures where the
spread came from, removes it, and repairs without the guard band. All runs
are of the top at the 625 ps core clock of release 1.5, the tile unchanged
(56a83b6), at 6 threads.

How it was measured
-------------------

* The flow's side: ``make clock-arrival`` (35fecc0) times the final DEF
  with each corner's SPEF, one corner a session, and measures each
  register's arrival as the port budget helper does (midway between early
  and late, propagated), with the register that ``at_mean_arrival`` takes
  in that session. The flow's own sessions (ECO, final) load both corners,
  and the helper then takes the register nearest the mean at both at once.
* Sign-off's side: ``signoff run signoff/corvus_ske.toml --only
  slack,clocks`` (and ``electrical,placement`` after the change); the
  ``sink`` and ``reference`` rows of its ``timing/func/CORNER/sta.tsv`` give
  the same figures from its own extraction, one corner a session.

Before: the build of 56a83b6
----------------------------

155 ring_clk registers, times in ps:

.. list-table::
   :header-rows: 1

   * - side, corner
     - mean
     - earliest to latest
     - spread
     - reference register (to the mean)
   * - flow, SS
     - 85.65
     - 74.41 to 99.50
     - 25.09
     - ``u_ring_node.request_address[4]`` (-6.48)
   * - flow, FF
     - 51.87
     - 41.86 to 65.65
     - 23.80
     - ``u_ring_bridge.request_address[7]`` (-6.23)
   * - flow, both corners (ECO, final)
     -
     -
     -
     - ``u_ring_bridge.request_address[7]``
   * - sign-off, SS
     - 84.85
     - 73.89 to 98.82
     - 24.93
     - ``u_ring_bridge.request_address[7]`` (-6.27)
   * - sign-off, FF
     - 51.52
     - 41.62 to 65.22
     - 23.60
     - ``u_ring_bridge.request_address[7]`` (-5.95)

Sign-off's arrival at each register was 0.52 to 0.99 ps below the flow's at
SS and 0.06 to 0.63 ps below at FF, so the two extractions agree to 1 ps
register by register. The spread is not an extraction effect: the registers
stand in two groups. 91 registers arrive at 74.4 to 79.2 ps (SS) and 64
at 96.2 to 99.5 ps, 17 ps apart, and the mean falls in the gap. The late
group is the request word of the bridge (32 bits of ``request_data``, two
of ``request_address``, ``request_write``), 22 bits of the node's
``request_data``, ``response_status`` and five bits of ``response_data``,
placed 45 to 78 um north of the ring pins (the early group stands within
39 um of them) in the upper part of the ring region (the whole south half of the central channel), towards the core
that reads the request word. Three of the tree's seven leaves stood at the
spine channel above them, at the end of 80 to 90 um of wire from the root
by the pins. The tree builder's bound of 60 ps (``CTS_MAX_SKEW``, one bound
for both clocks) passed that: its own estimate of the ring tree was 36.1 ps.

The register nearest the mean is therefore one at the edge of either group:
here the early group's nearest lies 6.0 to 6.5 ps from the mean and the
late group's 10.3 to 10.8 ps, and at SS two early registers lie within
0.04 ps of each other's distance. In this build both sides take the same
register and sign-off reads the ring inputs' hold at +30.7 ps at FF (the
guard band's 20 ps included). A shift of the mean by about 2 ps towards
the late group, or a change in a group's size, hands the reference to the
other group, which moves the ring inputs' budgets by about 17 ps; that is what release 1.4's first run saw
(42.8 ps against 63.3 ps).

The tree alone
--------------

On the placed database of 56a83b6 (estimated wires), a second
``clock_tree_synthesis -clk_nets ring_clk`` after the whole tree, with
``-max_skew 5``, left 17.2 ps (17.0 ps at SS and 18.9 ps at FF by the
helper's measure): the builder keeps 18 ps back for what legalizing and
routing may add (CTS-0911). With ``-no_timing`` it left 24.1 ps. With the
registers 70 um apart in two groups the tree does not reach a few ps, so
the placement was changed instead.

The change
----------

* 6ced100: the ring region (``flow/corvus_ske/regions.tcl``) ends 30 um
  above the south edge in place of the spine channel. The ring's 194 cells
  keep the same 12 um column; the bridge's crossing words keep their bounds
  of 1,000 and 625 ps (``-ignore_clock_latency``), which a longer wire to
  the core does not approach. The tree builder's estimate of the ring tree
  fell to 3.9 ps with the same single call and bound.
* 9e7d9fc: the ECO stage repairs ring_clk's hold at the SDC's 8 ps, with
  ``ECO_HOLD_MARGIN`` (8 ps) on top as for every other endpoint.

After: the build of 9e7d9fc
---------------------------

.. list-table::
   :header-rows: 1

   * - side, corner
     - mean
     - earliest to latest
     - spread
     - reference register (to the mean)
   * - flow, SS
     - 75.27
     - 73.60 to 77.05
     - 3.45
     - ``u_ring_bridge.response_data[19]`` (+0.01)
   * - flow, FF
     - 44.63
     - 42.58 to 46.43
     - 3.86
     - ``u_ring_node.request_address[1]`` (0.00)
   * - flow, both corners (ECO, final)
     -
     -
     -
     - ``u_ring_node.ring_out_data[1]``
   * - sign-off, SS
     - 74.32
     - 72.68 to 76.12
     - 3.43
     - ``u_ring_node.ring_out_data[1]`` (-0.01)
   * - sign-off, FF
     - 44.19
     - 42.18 to 46.00
     - 3.81
     - ``u_ring_bridge.request_data[19]`` (0.00)

Sign-off's arrival at each register was 0.59 to 1.33 ps below the flow's at
SS and 0.16 to 0.66 ps below at FF. The sides take other registers at FF,
but in the flow's extraction sign-off's reference arrives 0.04 ps from the
flow's mean, so the ring inputs' budgets agree to well under 1 ps. Whatever
register either side takes, the budgets can differ by no more than the
spread, 3.9 ps, and the ECO's hold margin of 8 ps covers it.

Sign-off ``--only slack,clocks`` before, and ``--only
slack,clocks,electrical,placement`` after (both runs of the after build
gave the same figures), mode func:

.. list-table::
   :header-rows: 1

   * - figure
     - 56a83b6
     - 9e7d9fc
   * - setup, SS
     - +23.5 ps (``u_search.state[2]`` to ``coarse_result[2]``)
     - +21.2 ps (``smp_first`` to ``u_ingress.beat_count[2]``)
   * - hold, FF / TT / SS
     - +8.2 / +15.5 / +28.2 ps
     - +8.6 / +15.6 / +26.5 ps
   * - hold of the ring inputs, FF
     - +30.7 ps (``ring_in_data[5]``)
     - +8.8 ps (``ring_in_data[1]``)
   * - ring_clk port registers from the mean, SS
     - 13.8 ps
     - 1.8 ps
   * - flow final: setup SS, hold FF
     - +18.4, +8.6 ps
     - +23.2, +9.4 ps
   * - design area (flow, tiles included)
     - 41,273 um2
     - 41,271 um2

Every item of slack, clocks, electrical and placement passed. The guard
band had cost 10 um2 of hold buffers (41,281 um2 with the new placement
and the guard band still in).

The region change places the whole top again, so the core's tree and
placement moved too. Sign-off's worst setup endpoint is now the sample
port path ``smp_first`` to ``u_ingress.beat_count[2]`` at +21.2 ps, 2.3 ps
below the worst of the build before (whose sample ports read +30.3 ps);
the ECO read that path at +15.4 ps, at its setup margin of 15 ps, and
left it, and the flow's final report reads +24.7 ps on it. The release's
goal of +15 ps holds. The core clock's registers are not in groups: their
arrivals spread over 38.6 ps at SS in one group (``make clock-arrival
ARRIVAL_CLOCK=clk``), and each side's reference lies within 0.01 ps of its
mean.

Not run here: drc, lvs, routing, antenna, power, ir and the other checks of
a whole sign-off, the flat checks and the equivalence check of the new
netlist. The tile was not built again.
