First routed top
================

We took ``guayas_hes`` from its placement through repair, the clock tree, global
and detailed routing, fill and the GDS merge (``make route-guayas_hes
gds-guayas_hes``), on commit 9156453 with the layout scripts of this change, and
timed it flat with the partitions (``make flat-timing``, ``make
clock-report-flat``, ``make bus-report``). The lane is the one routed from
commit 0d1bf23. The policy was re-floorplanned and routed while we worked, so
the first runs read its views from placement and the final run a copy of its
route taken together with its views. A whole run of the top, from the netlist
to GDS, takes about a minute and a half on four threads.

Placed policy view
------------------

A view written from a placement has an ideal clock. The policy's clock pin
loaded all its registers at once (1.44 pF) and carried no latency, and the
tree builder balanced the whole top around that pin: its latency ran from 800
to 1,053 ps, with 1,768 ps of slew at a register. The tool's own lines for this
and the steps below are kept with the tools ("Tools", Files).

``partition_view.py`` now gives the top a copy of each partition's view. A
routed view goes through as it is. A view without a tree gets the plan's 280 ps
inside a partition, scaled to the corner like the lane's own tree, on every arc
from the clock pin, and the lane's clock pin load, as its tree will begin with
a root buffer. Sign-off reads the partitions' own views, so a slack run on a top
built this way fails at the policy's clock pin (4.66 ns of slew at the pin,
1,440 fF on the last clock buffer), as ours on the second run below did.

Channels
--------

The next global route failed with the worst spot at 576% and 23% of the die over
capacity, at the east end of the policy channels and in the strips beside the
policy, where about 3,900 nets had to cross 2,041 tracks. The placer keeps every
cell that is not a member of a region out of it, and the station regions
covered the whole east and west channels beside the lane rows. The stations'
gates, the port buffers and the repair buffers (4,739 cells) therefore went
into the 10 um strip beside the policy, and more cells stood in the policy
channels under the lane-to-policy buses. The regions now hold only the
registers, in the outer half of each station channel (the upper two thirds of
the north channel), and the rows are cut under the spans of the request and
response pins. The worst spot fell to 103% with no overflow.

Repair after global routing
---------------------------

The flow's repair after global routing buffered every net into or over a
partition for crosstalk, which none of our limits asks for: 7,471 buffers on
6,672 nets, for 5,295 nets that it found into or over a partition. That stage now repairs timing alone (``post_global_route.tcl``). The top kept
its slack, lost 6,800 cells and 690 um2, and gave up 5 ps of hold at the fast
corner, which the next change won back.

Clock estimates
---------------

With the policy's routed pins, hold at the fast corner missed by 12.3 ps at the
descriptor inputs of the intake stations. The tree had been balanced on
placement estimates, and once routed its branches lay up to 30 ps apart: the
output stations' leaves came early and the intake stations' late. On one trunk
net the estimate gave 70.1 fF and extraction 51.5 fF, so branches with much
long wire, like those crossing a lane to the east channel, were priced too
slow. From repair on, the layout tool's estimates now follow the platform's
extraction rules (set in the top's make rules, "Tools"). Two
other tries changed little: pricing clock wires on M6 and M7 gave the same
layout, and evening out the tree on the global routes took its skew from 142
to 138 ps at a cost in hold, so we dropped it.

Results
-------

Slack is from the top's routed timing on its own extracted parasitics and the
partitions' views (setup at SS, hold at FF). Skew and insertion are over both
levels, from the flat clock report at SS in ``func`` with the 5% derates.
Area is the top's standard cells without fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold (ps)
     - cells
     - area (um2)
     - worst spot, overflow
     - DRC
     - insertion, skew (ps)
   * - placed policy, flow's repair after global routing
     - +91.3
     - +11.2
     - 22,252
     - 2,818.4
     - 103%, 0
     - 0
     - 419.3, 96.7 (policy not measured)
   * - placed policy, timing repair alone
     - +121.5
     - +6.1
     - 15,448
     - 2,126.7
     - 103%, 0
     - 0
     - 413.5, 93.4 (policy not measured)
   * - routed policy pins, stand-in policy timing, placement estimates
     - +19.1
     - -12.3
     - 17,567
     - 2,340.5
     - 103%, 0
     - 0
     - 432.1, 126.2
   * - as above, estimates from the extraction rules
     - +128.4
     - +14.3
     - 13,435
     - 1,877.3
     - 105%, 0
     - 0
     - 402.9, 134.3
   * - final: routed policy views
     - +117.6
     - +13.2
     - 12,813
     - 1,814.9
     - 107%, 0
     - 0
     - 369.9, 80.4

The fourth run still used the stand-in 280 ps for the policy while its routed
tree was about 225 ps, so the top placed the policy's clock pin 50 ps too early
and skew failed. With the policy's routed views the final run passes:

.. code-block:: text

   clk at slow in func over both levels, 17492 flop and SRAM clock pins, derated
     insertion   369.9 ps at u_table_controller.g_read_word[2].stored[13]$_DFF_P_/CLK, limit 590: PASS
     earliest    279.2 ps at u_lane2/u_output.rewrite_valid$_SDFF_PP0_/CLK
     shared path 10.3 ps of pessimism removed, up to clkbuf_1_0__f_clk/Y
     skew        80.4 ps, limit 100: PASS

The trunk delivers the clock to the lanes' pins at 168 to 171 ps and to the
policy's at 116 ps (late, derated), and the mean late arrival is 342 to 353 ps
at every level. ``hclk`` has its own tree in the north channel, 158 to 208 ps.
Flat timing passes in both modes at both corners (setup 73.7 ps at SS in
``func``, hold 11.9 ps at FF), and the port budgets hold in every copy but for
the scan inputs of the south lanes in ``func`` ("Guayas-HES port budgets").
With ``CLOCK_SKEW_LIMIT=50`` the flat clock report fails as it should.
Sign-off's ``slack``, ``electrical`` and ``clocks`` pass on the final database
with the partitions' views (setup 108.1 ps, hold 13.1 ps).

The tree is not yet robust. Across the runs with the policy's routed pins the
flat skew read 80 to 134 ps, and a run on the policy's route of a few minutes
earlier read 91.4 ps. We think the tree builder balances each partition by the
longest path of its view, while skew counts every register, and the top's own
registers spread over about 70 ps (derated) once routed. A trunk
built by script, with a tap for each partition sized from the flat report, is
the next step.

Not run
-------

Sign-off of the top beyond ``slack``, ``electrical`` and ``clocks``: DRC and LVS
of the merged GDS, IR drop, the scan flush through the top's chains, and the equivalence of
the routed top with its RTL. The level-only clock report
(``make clock-report-guayas_hes``) takes the partitions' clock pins for sinks
and reads 312.5 ps of skew at the top, so the flat report stands in for it.
