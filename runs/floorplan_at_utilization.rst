Floorplan at the specification's utilization
============================================

Until commit 7527174 the lane started at 25.5% against the specification's
48%, and its routed picture showed the north-east half bare. The lane had been
given the width that the die left (76 x 96 um), but it synthesized to a third
of its estimate. This record covers the floorplan that sizes every level from
its synthesized cells and puts the room that the narrower lanes leave to the
top's own logic. It is the first of the three attempts that the target allows,
and it meets the 60,000 um2 die goal, so the other two were not needed.

Sizing
------

The policy band sets the die. For the policy's 21,120 um2 at any width w the
2:1 die has to hold two lane rows, two channels and the band, and be twice as
wide as w plus two narrow strips. The smallest die that does both has a band
160.3 um wide, which is the policy's outline, so the policy was left as it was.
The lane was sized for 48%:

.. list-table::
   :header-rows: 1

   * - level
     - before (7527174)
     - after (b36e26d)
   * - ``hes_lane`` outline, um
     - 76.03 x 96.12
     - 47.95 x 93.96
   * - ``hes_lane`` utilization at the floorplan
     - 25.5%
     - 49.5% (48.0% before scan and the first repair)
   * - ``hes_policy`` utilization at the floorplan
     - 51.6%
     - 52.2%
   * - die, um
     - 179.28 x 358.56
     - 171.72 x 342.90
   * - die area, um2
     - 64,283
     - 58,882 (goal: at most 60,000)
   * - widest plain channel, um
     - 11.88
     - 11.34

The first try took the lane at 48.8 x 94.5 um. Global routing of the top then
stopped with DRT-0073 on 1,296 lane pins: a lane's M4 pins lie on the top's M4
tracks only when the lane's height is 0.024 um more than a multiple of the
0.048 um pitch (for the mirrored copies) and its upright copies sit on a
multiple of the pitch. 93.96 um (348 rows) meets both. The width was then set
to 47.95 um, a multiple of 0.432 um, so that the lanes' M5 pins stay on the
top's tracks, and the lane's table, clock and scan pins moved between its
request and response pins, since the narrower south edge holds all 423 of them
in 48 um.

Columns beside the lanes
------------------------

Each lane row leaves 75.8 um beside its two lanes. It is split into a west
column (12.10 um), a middle column (24.19 um) and an east column (39.53 um),
each with a register region. The floorplan check now reports every region and
column (placed top of b36e26d):

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - column, um
     - cells in the column
     - column utilization
   * - ``intake_north``
     - intake stations 0 and 1
     - 12.10 x 93.96
     - 638
     - 7.7%
   * - ``table_port``
     - AHB slave, table controller, both reset synchronizers
     - 24.19 x 93.96
     - 4,340
     - 34.2%
   * - ``output_north``
     - output stations 0 and 1
     - 39.53 x 93.96
     - 3,510
     - 11.2%
   * - ``intake_south``
     - intake station 2
     - 12.10 x 93.96
     - 205
     - 3.1%
   * - ``stations_south``
     - intake station 3, output station 2
     - 24.19 x 93.96
     - 1,434
     - 9.3%
   * - ``output_south``
     - output station 3
     - 39.53 x 93.96
     - 2,671
     - 7.2%

A first placement split the table port, with its core side in the south middle
column. Its table bus to lanes 0 and 1 and to the policy then missed by up to
222 ps at placement (partition views from the placement), so the whole port
went to the north middle column, and the south one took the two stations whose
lane pins face it. The east columns are sparsely filled: the band leaves that
room, and it holds the output stations and the rewrite buses' repair buffers.

The check was seen to fail on the placed top with its REGIONS and GROUPS
sections removed ("widest plain channel 37.80 um", "regions without
registers: no region at all").

Grid, pins and clock
--------------------

The top's M7 pitch became a seventh of the span from the middle of the west
column to the middle of the middle column (9.44 um). At an eighth (8.26 um) the
last pair fell on the east edge, and its via stacks from the rails shut 21
rewrite pins off from M6 (DRT-0073 in detailed routing). Each lane row's
rewrite pins now share that row's height, as a span of 40 um above the lane's
own pins ran out of slots (PPL-0111). The bumps moved to rows centred on the
die. Nine VDD rows from y = 12 um failed the top's first whole sign-off: the
drop analysis found a feed point at y = 4.8 um on no VDD wire, since an M9
strap ends at the outermost M8 strap of its rail (VDD from 5.8 um). With
16 um pads only eight rows a rail fit on the straps, so the rails now have
eight rows each (VDD at y = 22 to 302 um, VSS at 42 to 322 um).

The top's clock tree first put a branch buffer in the 5.7 um strip west of the
policy, driving both policy channels: 139 ps of slew at SS. With the tree's
wires bounded to 100 um and the top's 24 clock gates sized from ICGx1 to ICGx3
before the tree, the worst clock-tree slew at the top is 66.8 ps. Flat, on the
layout of b36e26d: insertion 492.4 ps, skew 90.8 ps, clock-tree slew 68.5 ps
(limits 590, 100 and 80 ps).

Not done
--------

The two other attempts that the target allows (the table port in a lane row
with no north channel, a policy of another shape) were not run, since this one
meets the goal. The east columns could be narrower if the policy were, and the
die smaller than the goal asks, but that is a different policy floorplan.
