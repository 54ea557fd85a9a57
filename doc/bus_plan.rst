Guayas-HES bus plan
===================

Every bus between two partitions, or between a partition and a station of the
top, is one register-to-register stage on ``clk``: each partition port is
driven by a register inside the partition and captured by a register at once
("Partition interfaces", first section). Three kinds of station stand on these
buses. The intake station (edge 0) and the output station (edge 16) are part
of the pipeline. The south stations ``u_south_station2`` and
``u_south_station3`` register the table bus in both directions and the
partition reset for lanes 2 and 3. The top adds no station on the
lane-to-policy buses or on scan.

The south stations lie outside the descriptor-to-rewrite pipeline, which stays
at 17 cycles, so the 21-cycle bound keeps its three cycles of room. A table
command to lane 2 or 3 takes two core cycles more, one each way. Intake
stations 0, 1 and 2 stand in the west column of their lane row and output
stations 0, 1 and 3 in the east column. Intake station 3, output station 2 and
lane 3's south station stand in the south middle column, between lanes 2 and
3, and lane 2's south station in the south-west column beside intake station
2. Each is near the lane pins that it serves ("Guayas-HES plan", Die and
channels).

How the figures were made
-------------------------

All figures below come from the layout of commit 129a6b9, in which every level
is closed at the 909 ps core period of the 1.1 GHz grade. ``make bus-report``
reads the flat design (each level's routed netlist and extracted parasitics) in
``func``, once at each grade's period, and writes
``build/pnr/bus_report.txt`` (1,000 ps) and ``build/pnr/bus_report_g1100.txt``
(909 ps). For each bus and each copy it gives:

* the width, counted as the partition's ports in the bus;
* the stations, the top's own registers at either end of the bus;
* the top's routed wire on each layer, in um, summed over the bus's nets
  and the buffers on them;
* the partitions that those wires pass over, leaving out a partition where a
  wire ends on its pin (so a bus reaching a pin from above its own partition
  also names it);
* the worst setup slack of a path through the bus at the slow corner and the
  worst hold slack at the fast one, in ps, with the 5% derates and the
  partitions' own clock trees;
* the top's part of each stage and its margin to the top's share (see Share
  of the top).

Widths, wires and hold do not depend on the period, and the tables give them
once. Setup and the share margin are given at both grades, and the margin is
that of the copy's tightest stage. A top net that serves more than one copy
counts in each of them, and a layer shown with 0 um carries less than 0.5 um of
wire. The partitions are timed with their routed netlists here, not with the
budget views that the top's layout reads ("Guayas-HES port budgets", Budget).

Channels and layers
-------------------

The lanes block M1 to M5 and the policy M1 to M6, so the top crosses a lane on
M6 and M7 and the policy on M7 alone. The lane-to-policy buses use the policy
channels (11.34 um), where each lane pin lies straight across from its policy
pin. No standard-cell row stands under the request and response pin spans, so
those wires run straight on M5 and nothing needs to reach down through them.
The stations' registers sit in the outer half of the west and east columns and
in the central half of the south middle column, and the table port's in two
thirds of the north middle column. The rest of each column holds their gates
and the repair buffers of the buses that pass it.

Descriptor
----------

Intake station to lane: ``desc_valid``, ``desc_data[63:0]``, and the credit
``desc_credit`` back. Lanes 0 and 2 take theirs straight from the west column.
Lane 1's bus crosses lane 0 on M6, as planned, with about 2,170 um of M6, and
is the slowest copy. Lane 3's intake station stands in the south middle column
at lane 3's west edge, so the stage from the station to lane 3 passes over no
partition. Lane 3's descriptors cross lane 2 on M6 before the station, between
the ``desc3_*`` pins and the station's registers, and that part is timed
against the top's input delay rather than as a bus stage. The tightest stage of
every copy is the credit back to the intake station.

=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========
copy     width  station    top wire (um)                                      over     setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========
u_lane0  66     u_intake0  M2 201, M3 416, M4 332, M5 172, M6 80, M7 14       u_lane0  553.4      462.4      53.9   322.4       267.8
u_lane1  66     u_intake1  M2 1495, M3 476, M4 1739, M5 288, M6 2173, M7 217  u_lane0  431.3      340.3      103.9  201.8       147.2
u_lane2  66     u_intake2  M2 262, M3 307, M4 395, M5 127, M6 25, M7 19       none     589.8      498.8      56.3   360.5       305.9
u_lane3  66     u_intake3  M2 335, M3 212, M4 472, M5 40, M6 47, M7 12        none     502.9      411.9      67.1   270.5       215.9
=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========

Request
-------

Lane to policy: ``req_valid``, ``req_policy[9:0]``, ``req_class[1:0]``, and
``req_credit`` back from the policy. Straight across the policy channel, on
M5 and M3.

=======  =====  =======  ================================  ====  =========  =========  ====  ==========  ==========
copy     width  station  top wire (um)                     over  setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =======  ================================  ====  =========  =========  ====  ==========  ==========
u_lane0  14     none     M2 6, M3 75, M4 11, M5 83         none  504.2      413.2      85.7  106.4       88.2
u_lane1  14     none     M2 3, M3 40, M4 14, M5 118, M6 0  none  515.2      424.2      91.2  140.0       121.8
u_lane2  14     none     M2 7, M3 79, M4 11, M5 79         none  495.9      404.9      88.6  143.2       125.0
u_lane3  14     none     M2 5, M3 73, M4 10, M5 85         none  483.8      392.8      72.8  142.7       124.5
=======  =====  =======  ================================  ====  =========  =========  ====  ==========  ==========

List response
-------------

Policy to lane: ``resp_valid``, ``resp_status[1:0]``, ``resp_length[4:0]``,
``resp_change[14:0]``, ``resp_template[7:0]`` and ``resp_list[255:0]``, 287
bits for ``LIST_DEPTH`` = 16. About 11 um of M5 a bit, straight across the
channel. The copy to lane 1 uses only M5 and M7, and no copy has more than
280 um of wire on M2 to M4.

=======  =====  =======  ===========================================  ====  =========  =========  =====  ==========  ==========
copy     width  station  top wire (um)                                over  setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
=======  =====  =======  ===========================================  ====  =========  =========  =====  ==========  ==========
u_lane0  287    none     M2 13, M3 9, M4 27, M5 3181, M6 13, M7 76    none  486.7      395.7      101.6  150.7       132.5
u_lane1  287    none     M5 3232, M6 0, M7 33                         none  505.9      414.9      84.0   203.0       184.8
u_lane2  287    none     M2 122, M3 60, M4 95, M5 3177, M6 27, M7 26  none  526.1      435.1      68.3   162.2       144.0
u_lane3  287    none     M2 27, M3 21, M4 27, M5 3243                 none  525.8      434.8      60.2   170.0       151.8
=======  =====  =======  ===========================================  ====  =========  =========  =====  ==========  ==========

Rewrite
-------

Lane to output station: ``rw_valid``, ``rw_last`` and ``rw_data[255:0]``.
Lane 0 sends its rewrites over lane 1 on M6 to the east column, as planned,
with about 12,920 um of M6. Lane 2's output station stands in the south middle
column at lane 2's east edge, so this stage passes over no partition. Its
rewrites cross lane 3 on M6 after the station, on their way to the ``rw2_*``
pins, under the top's output delay. Lanes 1 and 3 reach the east column
straight. Lane 0's copy has the lowest setup slack of any functional stage
across a partition boundary.

=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
copy     width  station    top wire (um)                                          over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
u_lane0  258    u_output0  M2 4959, M3 4801, M4 6205, M5 5007, M6 12921, M7 5214  u_lane1  350.2      259.2      81.7  151.5       96.9
u_lane1  258    u_output1  M2 1989, M3 1556, M4 3286, M5 534, M6 123, M7 1        none     542.1      451.1      41.4  374.6       320.0
u_lane2  258    u_output2  M2 1554, M3 2611, M4 2113, M5 2006, M6 185, M7 659     none     504.7      413.7      42.6  357.3       302.7
u_lane3  258    u_output3  M2 2307, M3 836, M4 2834, M5 133, M6 91, M7 1          none     581.8      490.8      50.7  407.6       353.0
=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========

Table write
-----------

Table controller to each partition: ``tbl_valid``, ``tbl_op[2:0]``,
``tbl_index``, ``tbl_piece`` and ``tbl_data[63:0]`` (77 bits to a lane, 81 to
the policy with ``tbl_table`` and the wider index and piece). The bus leaves
the table port in the north middle column and runs down that column. The copies
to lanes 0 and 1 and to the policy turn into the north policy channel. The
copies to lanes 2 and 3 go on south past the policy band to their south
station, which registers every field and drives the lane from its own lane row.
The first top routed at 909 ps had no station on this bus and missed the input
budget of lane 3 by 9.4 ps, through eight repeaters over the policy band. The
table below gives the stage from the station to the lane. The stage from the
controller to a south station has no partition port, so the bus report does not
read it, and flat timing and the top's sign-off hold it with the rest of the
top's own paths. The bus takes no part in the 21-cycle latency.

========  =====  ==================  =================================================  =======  =========  =========  =====  ==========  ==========
copy      width  station             top wire (um)                                      over     setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
========  =====  ==================  =================================================  =======  =========  =========  =====  ==========  ==========
u_lane0   77     u_table_controller  M2 1227, M3 758, M4 1885, M5 804, M6 2027, M7 314  u_lane0  505.4      414.4      102.1  343.1       288.5
u_lane1   77     u_table_controller  M2 561, M3 591, M4 1323, M5 653, M6 1263, M7 302   none     523.9      432.9      86.7   362.4       307.8
u_lane2   77     u_south_station2    M2 503, M3 512, M4 686, M5 274, M6 481, M7 162     u_lane2  548.0      457.0      83.4   369.0       314.4
u_lane3   77     u_south_station3    M2 661, M3 393, M4 819, M5 243, M6 536, M7 61      u_lane3  538.9      447.9      74.7   360.8       306.2
u_policy  81     u_table_controller  M2 699, M3 875, M4 1806, M5 929, M6 1725, M7 344   none     528.2      437.2      78.9   340.7       286.1
========  =====  ==================  =================================================  =======  =========  =========  =====  ==========  ==========

Table read
----------

Each partition to the table controller: ``tbl_rvalid``, ``tbl_rdata[31:0]``,
``tbl_done``, and ``tbl_uncorrectable`` from the policy. Separate wires from
every partition. The copies from lanes 0 and 1 and from the policy take the
route of the write bus. The copies from lanes 2 and 3 end at their south
station, which passes ``tbl_rvalid``, ``tbl_rdata`` and ``tbl_done`` on to the
controller one cycle later, all together (design review C1). On the layout of
release 1.1, without the station, lane 2's copy ran around the policy band to
the controller and the top's part of its stage was 438.9 ps, against a share
of 515.4 ps at 1.1 GHz. From lane 2 to its station it is now 137.2 ps. As on
the write bus, the stage from a south station to the controller is left to
flat timing and sign-off.

========  =====  ==================  ==============================================  =======  =========  =========  ====  ==========  ==========
copy      width  station             top wire (um)                                   over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
========  =====  ==================  ==============================================  =======  =========  =========  ====  ==========  ==========
u_lane0   34     u_table_controller  M2 178, M3 58, M4 557, M5 76, M6 892, M7 161    u_lane0  589.2      498.2      69.9  427.3       372.7
u_lane1   34     u_table_controller  M2 53, M3 68, M4 265, M5 110, M6 223, M7 114    none     637.9      546.9      48.6  430.9       376.3
u_lane2   34     u_south_station2    M2 70, M3 79, M4 177, M5 99, M6 312, M7 432     none     603.4      512.4      46.1  432.8       378.2
u_lane3   34     u_south_station3    M2 114, M3 113, M4 350, M5 114, M6 306, M7 135  none     605.5      514.5      59.0  461.7       407.1
u_policy  35     u_table_controller  M2 4, M3 58, M4 129, M5 267, M6 119, M7 165     none     636.3      545.3      58.4  430.8       376.2
========  =====  ==================  ==============================================  =======  =========  =========  ====  ==========  ==========

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` of each partition come straight from
the north-edge pins (4 chains a lane, 6 in the policy), so the stage runs from
a port to a partition register or from a partition register to a port. Such a
stage has no share of the top, since the top's port constraints bound it. In
``func`` the chains are idle, but these paths are still timed. The worst runs
from a register of ``u_lane2`` to ``scan_out[10]``, with 105.4 ps at 1.0 GHz
and 32.6 ps at 1.1 GHz, and it is the worst setup path of the flat design at
both grades. The scan inputs have no budget in ``func``, since ``scan_en`` is
held low there, and they are held to the partitions' budget in ``shift``
("Guayas-HES port budgets", Evidence in every placed context). In ``shift`` the
period is 10 ns at both grades, and the same path keeps 7,305.4 ps at the slow
corner.

========  =====  ==============================================  =================  =========  =========  =====
copy      width  top wire (um)                                   over               setup 1.0  setup 1.1  hold
========  =====  ==============================================  =================  =========  =========  =====
u_lane0   9      M2 52, M3 148, M4 140, M5 240, M6 373, M7 409   u_lane0            233.0      160.2      87.1
u_lane1   9      M2 10, M3 171, M4 27, M5 217, M6 409, M7 410    u_lane1            281.5      208.7      86.6
u_lane2   9      M2 135, M3 426, M4 278, M5 668, M6 367, M7 899  u_lane0, u_policy  105.4      32.6       156.8
u_lane3   9      M2 55, M3 363, M4 50, M5 160, M6 260, M7 1499   u_lane1, u_policy  141.6      68.8       150.3
u_policy  13     M2 104, M3 445, M4 71, M5 339, M6 45, M7 2094   u_lane1, u_policy  180.3      107.5      146.5
========  =====  ==============================================  =================  =========  =========  =====

Reset
-----

``rst_n`` of the policy and of lanes 0 and 1 comes from one register of the
top, ``partition_rst_n``, which the synchronized core reset drives. Lanes 2
and 3 take a copy that their south station registers from the same
synchronizer output, so they leave reset in the same cycle as the others. The
first top routed at 909 ps fed lane 3 from ``partition_rst_n`` too and missed
its input budget by 5.6 ps on that net. No reset wire passes over a partition.

========  =====  ====================  ======================================  ====  =========  =========  =====  ==========  ==========
copy      width  from                  top wire (um)                           over  setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
========  =====  ====================  ======================================  ====  =========  =========  =====  ==========  ==========
u_lane0   1      ``partition_rst_n``   M2 8, M3 13, M4 42, M5 3                none  563.2      472.2      111.8  395.8       341.2
u_lane1   1      ``partition_rst_n``   M2 4, M3 14, M4 12, M5 10, M6 20, M7 2  none  571.0      480.0      111.1  394.1       339.5
u_lane2   1      ``u_south_station2``  M2 19, M3 18, M4 2, M5 2, M6 15, M7 10  none  536.5      445.5      131.6  359.7       305.1
u_lane3   1      ``u_south_station3``  M2 8, M3 9, M4 5, M5 4, M6 32, M7 4     none  563.5      472.5      115.2  385.6       331.0
u_policy  1      ``partition_rst_n``   M2 4, M3 14, M4 12, M5 10, M6 20, M7 2  none  620.9      529.9      92.0   373.8       319.2
========  =====  ====================  ======================================  ====  =========  =========  =====  ==========  ==========

Share of the top
----------------

The port budgets split every stage through a partition port at the
partitions' mean clock arrivals ("Guayas-HES port budgets", Budget). A
launching partition drives its output by 40% of the period and a receiving
partition takes its input at 60%, so the top keeps what lies between.
``make bus-report`` holds the top's part of every stage to that share, at both
grades.

=====================================  ====================================  =======  =======
stage                                  share                                 1.0 GHz  1.1 GHz
=====================================  ====================================  =======  =======
partition output to a top register     60% less the 30 ps setup uncertainty  570      515.4
top register to a partition input      60%                                   600      545.4
partition output to a partition input  20%                                   200      181.8
=====================================  ====================================  =======  =======

The uncertainty comes off the share only where a top register checks setup,
since a partition's 60% already allows for it on its own inputs.

The top's part is read on the worst path through each port, for a rising and
for a falling edge. It is the delay of the top's wires and cells, plus the
setup time of a top register that captures, plus the clock difference. A
partition counts at its mean clock arrival, a launching top register at its
late clock arrival, and a capturing top register at its early clock arrival
with the reconvergence credit, as in the setup check. A port's time is the
arrival at the driver of its net, as in flat timing's port budgets, so the
wire that leaves a partition belongs to the top and the wire that enters one
belongs to the partition. Paths from or to a top port, such as the scan
chains, have no share here, because the top's port constraints bound them.
Neither do the stages between the table controller and the south stations,
which have a top register at both ends.

For example, lane 1 returns its credit over lane 0 to its intake station
``u_intake1`` in the west column. From the driver of ``desc_credit`` the top's
repeaters and wire take 329.5 ps to ``u_intake1.credits[2]``, whose setup time
is 36.6 ps and whose clock arrives 2.1 ps after lane 1's mean. The top's part
is therefore 368.2 ps. It leaves 201.8 ps of the 570 ps share at 1.0 GHz and
147.2 ps of the 515.4 ps share at 1.1 GHz, which the stage keeps even if lane 1
uses its whole output budget. The parts do not depend on the period, only the
shares do.

The target fails after both grades if a stage is over its share or a port or
path can't be read. On the layout of commit 129a6b9 every stage is within its
share at both grades. The worst stage of each bus, in ps:

===========  =====================================  =====  ==============  ==============
bus          stage                                  part   margin 1.0 GHz  margin 1.1 GHz
===========  =====================================  =====  ==============  ==============
descriptor   ``u_lane1`` to ``u_intake1`` (credit)  368.2  201.8           147.2
request      ``u_lane0`` to ``u_policy``            93.6   106.4           88.2
response     ``u_policy`` to ``u_lane0``            49.3   150.7           132.5
rewrite      ``u_lane0`` to ``u_output0``           418.5  151.5           96.9
table write  table controller to ``u_policy``       259.3  340.7           286.1
table read   ``u_lane0`` to table controller        142.7  427.3           372.7
reset        ``u_south_station2`` to ``u_lane2``    240.3  359.7           305.1
===========  =====================================  =====  ==============  ==============

The tightest stage at both grades is lane 0's request to the policy, with
106.4 ps at 1.0 GHz and 88.2 ps at 1.1 GHz. It only crosses the policy channel,
but its share is the 20% of a stage between two partitions. At 1.1 GHz lane
0's rewrites to its output station come next, with 96.9 ps. On the layout of
release 1.1 the tightest was lane 3's table read, with 48.7 ps at 1.1 GHz, and
the south stations took the table copies of lanes 2 and 3 off the list. The
report was seen to fail on that layout: timed at 800 ps, where the share of an
output stage falls to 450 ps, it failed on lane 3's table read by 16.7 ps
while that path still had 52.8 ps of flat slack.

Open points
-----------

The figures rest on the platform's typical-only SRAM views with a 10% derate,
so they are estimates. The clock skew over both levels, which every stage
above sees, reads 81.1 ps against 100 ps on the same layout, with 466.9 ps of
insertion against 590 ps at the latest sink, a register of the table
controller (flat clock report, slow corner, ``func``, derated). The worst
clock-tree slew over both levels reads 64.5 ps against 80 ps, at a buffer of
the policy's own tree, and the top's tree reads at most 54.2 ps (the top's
clock report). The stages between the table controller and the south stations
have no figure of their own here, and flat timing holds them only as part of
the top's paths.
