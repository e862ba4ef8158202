Power, SLVT cells and hold buffers
==================================

We split the workload power of both levels by class and by unit, listed the
registers that are clocked at every edge while their data seldom changes,
followed the SLVT cells that release 1.2 added to the tile, and grouped the
hold buffers of the top's full build, all on the RTL of release 1.3. The layouts are: the
tile built with ``make tile-final tile-abstract`` (DEF md5
958e0fd9d6d69fb3fb82c100aeb12936, release 1.2) and the top with ``make
top-final`` (the full build in ``build/corvus_ske/final``, not the 1.3 ECO),
both from f9574a4, the tile at 8 threads and the top at its own 6. The tables in ``release_1_3`` were written by
``make power-breakdown``, ``make slvt-report`` and ``make hold-buffers`` at
commit c42708d, which each table names in its first line. The
scripts are described in ``checks/README.rst``.

Power by class and unit
-----------------------

Sign-off's power check gives 19.860 mW for the tile and 5.701 mW for the
top's own cells, so 164.583 mW for the block with eight tiles. The timer
pass that splits the register power agrees with ``instances.tsv`` within
0.001% at both levels.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - ske_tile
     - corvus_ske
   * - clock tree and clock gates
     - 2.331
     - 1.745
   * - register clock pins
     - 4.653
     - 2.770
   * - register data
     - 3.630
     - 0.215
   * - logic
     - 8.954
     - 0.242
   * - hold buffers
     - 0.182
     - 0.054
   * - repair buffers
     - 0.059
     - 0.635
   * - leakage (LVT, RVT, SLVT)
     - 0.016, 0.001, 0.035
     - 0.014, 0.001, 0.024

In the tile, each hypothesis takes 2.7 to 2.9 mW (FIR 1.28 to 1.47 mW,
accumulators 1.41 to 1.43 mW), the front 2.67 mW, the coefficient registers
0.44 mW and the magnitude and report units 0.10 mW each. At the top the
spine takes 1.62 mW, the search 1.41 mW and the tree 1.75 mW. Clock pins
and the tree make 79% of the top's own power. The 0.64 mW of repair buffers
there are 2,769 rebuffer cells and the slew and length buffers of the long
nets, and more than the top's logic and register data together.

Static registers
----------------

629 of the tile's 3,316 functional flops (1.16 mW, 5.8% of the tile) and
1,510 of the top's 3,565 (2.55 mW, 44.7% of the top's own power) see every
clock edge while their QN toggles on fewer than 1% of the edges. The
largest groups are the hypotheses' ``taps`` (160 flops, 0.30 mW per tile),
the upper bits of ``acc_a`` and ``acc_b`` (186 flops, 0.34 mW) and, at the
top, ``u_search.partial_product`` (140 flops, 0.26 mW), the search and
divider operands and the three spine copies of ``coef_data`` (35 flops,
0.065 mW each). The taps and the coefficient words are written once a pass
and would keep their values behind a clock gate of their own.

SLVT cells of the tile
----------------------

The release 1.1 tile was built again from b83329f with ``make tile-final``
in a worktree of its own and has 3,657 SLVT cells, as recorded. The tile's
SDC is the same in both releases. Between them, the setup margin of the
repair went from 0 to 5 ps and the spare clusters were added (no spare is
SLVT). A logic cell counts in equal shares among the units it feeds, so the
unit counts have fractions.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1
     - 1.2
     - added
   * - hypothesis FIR, all five
     - 1,854.1
     - 2,559.3
     - +705.2
   * - hypothesis accumulators, all five
     - 1,023.2
     - 1,478.4
     - +455.2
   * - magnitude, front, clock gates
     - 599.9
     - 636.0
     - +36.1
   * - report, coefficient registers, other
     - 179.7
     - 135.3
     - -44.4
   * - total
     - 3,657
     - 4,809
     - +1,152

By the worst path through each cell, the added cells sit mostly on the
filter products (``u_front.q_window`` to ``prod_even`` and ``prod_odd``,
+586, and ``taps`` to ``prod_odd``, +73), on ``qf_even_late`` to
``q_lag_diff`` (+111), on the squares (+123) and on the ``acc_b`` loop
(+96). By type they are mostly INVx1 (+222), FAx1 (+162), AO32x1 (+138) and
AO21x1 (+128).

At SS after routing, no SLVT cell of release 1.2 is on a path with less
than 15 ps of setup slack (worst 18.4 ps). 369 cells are at 15 to 30 ps,
2,572 at 30 to 60 ps and 1,868 above. In release 1.1, 4 cells were at 5 to
15 ps and 977 at 15 to 30 ps (worst 13.7 ps). The 5 ps margin is met on
the estimates at repair time, and routing then leaves every SLVT cell well
above it, so a good part of the added cells may not be needed at sign-off.
We did not try to swap them back.

Hold buffers of the top
-----------------------

The full build of the top has 2,103 hold buffers:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - buffers
   * - scan paths (SI pins)
     - 1,987
   * - sample inputs to ``u_ingress``
     - 77
   * - ring ports
     - 10
   * - spine to tiles, tiles' outputs to search
     - 0
   * - other (``u_search.gain_store`` D pins and four more)
     - 29

1,620 of the scan buffers end at the SI pins of ``u_regs.g_score[*].word``
and 179 at ``u_search.gain_store``, both behind clock gates. The flow
repairs hold with ``scan_en`` free, so these are shift paths into gated
branches. We did not time them one by one.

The sample inputs are timed against ``clk`` (``doc/interface.rst``), and
their budget counts from the mean clock arrival at the port registers
(``doc/integration.rst``). In ``constraints/corvus_ske.func.sdc`` the
input delays are ``set_input_delay {*}$core -min 0``, where ``$core`` is
``at_mean_arrival clk``: the clock and, as reference pin, the clock pin of
the register nearest the mean latency, here
``u_coef_gen.phase_index[1]``. The earliest sample change is therefore the
clock's arrival at that pin, with nothing added outside the block.

At the fast corner the worst path, ``smp_i[1]`` to ``u_ingress.beat_i[1]``,
launches at 199.0 ps, the reference pin's latency with the early derate of
0.95. It is captured at 221.9 ps, the ingress flop's latency with the late
derate of 1.05, and needs 8 ps of uncertainty and 6.1 ps of hold time
besides, 236.0 ps in all. Without derate the two latencies are 209.4 and
211.3 ps, so almost all of the 22.9 ps gap is the derate on two clock paths
that share their first 85 ps. The timer gives no common path credit,
because the launch is a port. The pad, the input buffer and the wire take
about 22 ps, so the path misses by some 14 ps. Two buffers per bit
(BUFx2 and BUFx4, 31 ps) give 17.1 ps of slack. With the 77 buffers removed
in the timer's session and parasitics estimated from the placement, the
worst slack goes from 28.5 ps to -4.6 ps, and with extracted parasitics
it would be the 17.1 ps less the buffers' 31 ps. The reports of both
paths are in ``corvus_ske.hold.txt``.

Not done and unchecked
----------------------

* The hold buffers of the scan paths are grouped but not explained.
* The SLVT slack is the worst path through a cell with ``scan_en`` free,
  as the flow's repair sees it. Sign-off holds ``scan_en`` low.
* The clock pin split uses the platform's SEQ libraries. Sign-off's power
  run reads the same files, so its patched copies (the clock gates'
  ``when`` conditions) were not needed.

Release 1.5 beside release 1.4
------------------------------

The tables in ``release_1_5`` were written by ``make power-tables
power-static-registers hold-buffers POWER_WORK=build/signoff`` at commit
fdfa550, on the sign-off folders of release 1.5's record run (a clean clone
of fdfa550). They match its figures, 20.538 mW for the tile and 167.636 mW
for the block, of which 3.328 mW is the top's own cells. The tables in
``release_1_4`` were written the same way at 721675c on the folders of
release 1.4's release run (48d2896, moved to 1c188f7), and match 18.502 and
151.061 mW. The clock is 8.5% faster (678/625), so activity alone gives
1.085 times the power.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - tile 1.4
     - tile 1.5
     - ratio
     - top 1.4
     - top 1.5
     - ratio
   * - clock tree and clock gates
     - 1.982
     - 2.040
     - 1.03
     - 1.005
     - 1.118
     - 1.11
   * - register clock pins
     - 3.841
     - 4.161
     - 1.08
     - 0.850
     - 0.921
     - 1.08
   * - register data
     - 3.632
     - 3.902
     - 1.07
     - 0.205
     - 0.227
     - 1.11
   * - logic
     - 8.510
     - 9.870
     - 1.16
     - 0.280
     - 0.333
     - 1.19
   * - hold buffers
     - 0.216
     - 0.201
     - 0.93
     - 0.058
     - 0.066
     - 1.14
   * - repair buffers
     - 0.276
     - 0.311
     - 1.13
     - 0.604
     - 0.603
     - 1.00
   * - leakage (LVT, RVT, SLVT)
     - 0.045
     - 0.052
     - 1.16
     - 0.048
     - 0.061
     - 1.27
   * - total
     - 18.502
     - 20.538
     - 1.11
     - 3.049
     - 3.328
     - 1.09

Registers and their clocks scale with the clock, as expected. The tile's
logic grew 16%, twice the clock's share, because synthesis at 625 ps maps
the FIR products, squares and sums with larger and faster cells (3.9% more
cell area, 1,347 more cells). The FIR units went up 13 to 17% and the
accumulators 10 to 14%. The block's energy per search, power times period
times the workload's 4,472 cycles, rose from 458,020 pJ to 468,540 pJ
(+2.3%), inside the release's 5%.

Release 1.6 beside release 1.5
------------------------------

The tables in ``release_1_6`` were written by ``make power-tables
power-static-registers hold-buffers POWER_WORK=build/signoff`` at commit
0c0b4ff, on the sign-off folders of release 1.6's record run (a clean clone
of 0c0b4ff). They match its figures, 17.441 mW for the tile and 142.964 mW
for the block, of which 3.437 mW is the top's own cells. Clock, period and
workload are those of release 1.5.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - tile 1.5
     - tile 1.6
     - ratio
     - top 1.5
     - top 1.6
     - ratio
   * - clock tree and clock gates
     - 2.040
     - 1.635
     - 0.80
     - 1.118
     - 1.244
     - 1.11
   * - register clock pins
     - 4.161
     - 3.100
     - 0.75
     - 0.921
     - 0.916
     - 0.99
   * - register data
     - 3.902
     - 2.874
     - 0.74
     - 0.227
     - 0.213
     - 0.94
   * - logic
     - 9.870
     - 9.126
     - 0.92
     - 0.333
     - 0.304
     - 0.91
   * - hold buffers
     - 0.201
     - 0.140
     - 0.70
     - 0.066
     - 0.086
     - 1.30
   * - repair buffers
     - 0.311
     - 0.505
     - 1.62
     - 0.603
     - 0.607
     - 1.01
   * - leakage (LVT, RVT, SLVT)
     - 0.052
     - 0.061
     - 1.17
     - 0.061
     - 0.065
     - 1.07
   * - total
     - 20.538
     - 17.441
     - 0.85
     - 3.328
     - 3.437
     - 1.03

The tile's registers fell from 3,316 to 2,547, and their clock pins and
data with them (-25% and -26%), as did the clock tree (-20%). The logic fell
only 8%, because the Booth tree and the squares in one stage switch more
nodes a sample than the products they replace. Repair buffers rose 62%
with the 12 ps setup margin, and leakage 17% with the SLVT share. At the
top, its hold repair added 313 buffers, most on the scan paths, against the
tiles' new views. The energy per search fell from 468,540 to 399,405 pJ
(-14.8%), with two cycles fewer in the search.

Release 1.7 at 678 ps
---------------------

The tables in ``release_1_7_678`` come from the 678 ps grade's record run
at 848f288 (``make power-tables power-static-registers GRADE=678``), on the
release 1.6 layouts. The tile draws 16.109 mW against 17.441 mW at 625 ps,
close to the ratio of the clocks (0.922 against 0.924), since its leakage
is 0.061 mW. Against release 1.4's tile at the same clock (18.502 mW), the
register clock pins fall by 0.98 mW and the register data by 0.98 mW with
the smaller filter, while the combinational power stays at about 8.5 mW.
The top's own cells draw 3.183 mW against release 1.4's 3.049 mW, most of
the rise in hold buffers (0.080 against 0.058 mW) and SLVT leakage.

