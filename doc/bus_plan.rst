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

All figures below come from the layout of commit b6bc1f9, in which every level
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
Lane 1's bus crosses lane 0 on M6, as planned, with about 2,760 um of M6, and
is the slowest copy. Lane 3's intake station stands in the south middle column
at lane 3's west edge, so the stage from the station to lane 3 passes over no
partition. Lane 3's descriptors cross lane 2 on M6 before the station, between
the ``desc3_*`` pins and the station's registers, and that part is timed
against the top's input delay rather than as a bus stage. The tightest stage of
every copy is the credit back to the intake station.

=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========
copy     width  station    top wire (um)                                      over     setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========
u_lane0  66     u_intake0  M2 148, M3 417, M4 354, M5 121, M6 99, M7 12       u_lane0  513.7      422.7      55.5   284.1       229.5
u_lane1  66     u_intake1  M2 1105, M3 429, M4 1513, M5 217, M6 2757, M7 233  u_lane0  386.1      295.1      101.2  157.8       103.2
u_lane2  66     u_intake2  M2 271, M3 270, M4 407, M5 72, M6 18               none     585.3      494.3      63.8   358.9       304.3
u_lane3  66     u_intake3  M2 322, M3 239, M4 467, M5 48, M6 84               none     556.3      465.3      61.8   337.9       283.3
=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========

Request
-------

Lane to policy: ``req_valid``, ``req_policy[9:0]``, ``req_class[1:0]``, and
``req_credit`` back from the policy. Straight across the policy channel, mostly
on M5.

=======  =====  =======  ==========================  ====  =========  =========  ====  ==========  ==========
copy     width  station  top wire (um)               over  setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =======  ==========================  ====  =========  =========  ====  ==========  ==========
u_lane0  14     none     M2 3, M3 47, M4 15, M5 110  none  517.6      426.6      88.4  139.5       121.3
u_lane1  14     none     M2 3, M3 58, M4 14, M5 99   none  499.1      408.1      94.7  139.4       121.2
u_lane2  14     none     M2 7, M3 85, M4 9, M5 73    none  496.9      405.9      87.1  144.0       125.8
u_lane3  14     none     M2 9, M3 85, M4 6, M5 73    none  494.4      403.4      77.6  146.2       128.0
=======  =====  =======  ==========================  ====  =========  =========  ====  ==========  ==========

List response
-------------

Policy to lane: ``resp_valid``, ``resp_status[1:0]``, ``resp_length[4:0]``,
``resp_change[14:0]``, ``resp_template[7:0]`` and ``resp_list[255:0]``, 287
bits for ``LIST_DEPTH`` = 16. About 11 um of M5 a bit, straight across the
channel. The copy to lane 1 uses only M5 and M7, and no copy has more than
310 um of wire on M2 to M4.

=======  =====  =======  ===========================================  ====  =========  =========  ====  ==========  ==========
copy     width  station  top wire (um)                                over  setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =======  ===========================================  ====  =========  =========  ====  ==========  ==========
u_lane0  287    none     M2 26, M3 7, M4 0, M5 3176, M6 27, M7 82     none  493.0      402.0      89.0  163.9       145.7
u_lane1  287    none     M5 3232, M6 0, M7 33                         none  511.8      420.8      81.4  209.5       191.3
u_lane2  287    none     M2 114, M3 66, M4 129, M5 3176, M6 0, M7 23  none  523.8      432.8      60.6  163.2       145.0
u_lane3  287    none     M2 26, M3 10, M4 28, M5 3255                 none  512.8      421.8      65.2  163.9       145.7
=======  =====  =======  ===========================================  ====  =========  =========  ====  ==========  ==========

Rewrite
-------

Lane to output station: ``rw_valid``, ``rw_last`` and ``rw_data[255:0]``.
Lane 0 sends its rewrites over lane 1 on M6 to the east column, as planned,
with about 12,770 um of M6. Lane 2's output station stands in the south middle
column at lane 2's east edge, so this stage passes over no partition. Its
rewrites cross lane 3 on M6 after the station, on their way to the ``rw2_*``
pins, under the top's output delay. Lanes 1 and 3 reach the east column
straight. Lane 0's copy has the lowest setup slack of any functional stage
across a partition boundary.

=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
copy     width  station    top wire (um)                                          over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
u_lane0  258    u_output0  M2 5078, M3 4740, M4 6167, M5 5027, M6 12767, M7 5125  u_lane1  366.0      275.0      78.2  197.9       143.3
u_lane1  258    u_output1  M2 2000, M3 1566, M4 3242, M5 626, M6 139, M7 68       none     536.0      445.0      47.1  374.7       320.1
u_lane2  258    u_output2  M2 1374, M3 2493, M4 2310, M5 2052, M6 143, M7 563     none     480.0      389.0      40.4  334.0       279.4
u_lane3  258    u_output3  M2 2615, M3 862, M4 2560, M5 157, M6 38                none     600.2      509.2      46.9  413.7       359.1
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

========  =====  ==================  =================================================  =======  =========  =========  ====  ==========  ==========
copy      width  station             top wire (um)                                      over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
========  =====  ==================  =================================================  =======  =========  =========  ====  ==========  ==========
u_lane0   77     u_table_controller  M2 1175, M3 786, M4 2435, M5 787, M6 1441, M7 229  u_lane0  510.4      419.4      88.2  350.0       295.4
u_lane1   77     u_table_controller  M2 559, M3 621, M4 1605, M5 726, M6 1144, M7 284   none     509.7      418.7      81.5  342.5       287.9
u_lane2   77     u_south_station2    M2 429, M3 454, M4 635, M5 306, M6 602, M7 201     u_lane2  521.4      430.4      74.0  375.9       321.3
u_lane3   77     u_south_station3    M2 683, M3 350, M4 794, M5 219, M6 546, M7 79      none     498.6      407.6      81.7  354.3       299.7
u_policy  81     u_table_controller  M2 690, M3 905, M4 1902, M5 917, M6 1188, M7 265   none     552.6      461.6      88.1  328.9       274.3
========  =====  ==================  =================================================  =======  =========  =========  ====  ==========  ==========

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
of 515.4 ps at 1.1 GHz. From lane 2 to its station it is now 105.4 ps. As on
the write bus, the stage from a south station to the controller is left to
flat timing and sign-off.

========  =====  ==================  =============================================  =======  =========  =========  ====  ==========  ==========
copy      width  station             top wire (um)                                  over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
========  =====  ==================  =============================================  =======  =========  =========  ====  ==========  ==========
u_lane0   34     u_table_controller  M2 200, M3 58, M4 429, M5 86, M6 981, M7 180   u_lane0  590.5      499.5      67.4  412.5       357.9
u_lane1   34     u_table_controller  M2 72, M3 55, M4 299, M5 99, M6 200, M7 127    none     625.5      534.5      50.3  427.8       373.2
u_lane2   34     u_south_station2    M2 42, M3 50, M4 90, M5 94, M6 404, M7 524     none     593.6      502.6      55.3  464.6       410.0
u_lane3   34     u_south_station3    M2 104, M3 75, M4 278, M5 117, M6 334, M7 153  none     629.8      538.8      52.6  442.5       387.9
u_policy  35     u_table_controller  M2 22, M3 75, M4 114, M5 233, M6 137, M7 218   none     640.2      549.2      51.1  436.7       382.1
========  =====  ==================  =============================================  =======  =========  =========  ====  ==========  ==========

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` of each partition come straight from
the north-edge pins (4 chains a lane, 6 in the policy), so the stage runs from
a port to a partition register or from a partition register to a port. Such a
stage has no share of the top, since the top's port constraints bound it. In
``func`` the chains are idle, but these paths are still timed. The worst is
``scan_in[13]`` to a scan data pin of ``u_lane3``, with 154.8 ps at 1.0 GHz and
82.0 ps at 1.1 GHz. The scan inputs have no budget in ``func``, since
``scan_en`` is held low there, and they are held to the partitions' budget in
``shift`` ("Guayas-HES port budgets", Evidence in every placed context). In
``shift`` the period is 10 ns at both grades, and the same path keeps
7,354.8 ps at the slow corner.

========  =====  ==============================================  =================  =========  =========  =====
copy      width  top wire (um)                                   over               setup 1.0  setup 1.1  hold
========  =====  ==============================================  =================  =========  =========  =====
u_lane0   9      M2 180, M3 219, M4 185, M5 229, M6 147, M7 348  u_lane0            221.8      149.0      104.0
u_lane1   9      M2 6, M3 128, M4 16, M5 138, M6 386, M7 517     u_lane1            265.2      192.4      81.1
u_lane2   9      M2 64, M3 438, M4 280, M5 713, M6 583, M7 849   u_lane0, u_policy  167.8      95.0       137.1
u_lane3   9      M2 37, M3 255, M4 44, M5 243, M6 538, M7 1618   u_lane1, u_policy  154.8      82.0       142.7
u_policy  13     M2 57, M3 375, M4 88, M5 462, M6 57, M7 2038    u_policy           176.3      103.5      144.6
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
u_lane0   1      ``partition_rst_n``   M2 23, M3 11, M4 38, M5 2               none  572.2      481.2      111.6  404.2       349.6
u_lane1   1      ``partition_rst_n``   M2 9, M3 20, M4 40, M5 5, M6 6, M7 1    none  580.6      489.6      116.7  403.6       349.0
u_lane2   1      ``u_south_station2``  M2 17, M3 16, M4 13, M5 4, M6 3, M7 4   none  580.8      489.8      106.7  400.2       345.6
u_lane3   1      ``u_south_station3``  M2 12, M3 12, M4 13, M5 8, M6 15, M7 5  none  566.9      475.9      117.3  387.0       332.4
u_policy  1      ``partition_rst_n``   M2 9, M3 20, M4 40, M5 5, M6 6, M7 1    none  620.6      529.6      103.8  373.3       318.7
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
repeaters and wire take 373.8 ps to ``u_intake1.credits[2]``, whose setup time
is 26.2 ps and whose clock arrives 12.3 ps after lane 1's mean. The top's part
is therefore 412.2 ps. It leaves 157.8 ps of the 570 ps share at 1.0 GHz and
103.2 ps of the 515.4 ps share at 1.1 GHz, which the stage keeps even if lane 1
uses its whole output budget. The parts do not depend on the period, only the
shares do.

The target fails after both grades if a stage is over its share or a port or
path can't be read. On the layout of commit b6bc1f9 every stage is within its
share at both grades. The worst stage of each bus, in ps:

===========  =====================================  =====  ==============  ==============
bus          stage                                  part   margin 1.0 GHz  margin 1.1 GHz
===========  =====================================  =====  ==============  ==============
descriptor   ``u_lane1`` to ``u_intake1`` (credit)  412.2  157.8           103.2
request      ``u_lane1`` to ``u_policy``            60.6   139.4           121.2
response     ``u_policy`` to ``u_lane2``            36.8   163.2           145.0
rewrite      ``u_lane0`` to ``u_output0``           372.1  197.9           143.3
table write  table controller to ``u_policy``       271.1  328.9           274.3
table read   ``u_lane0`` to table controller        157.5  412.5           357.9
reset        ``partition_rst_n`` to ``u_policy``    226.7  373.3           318.7
===========  =====================================  =====  ==============  ==============

The tightest stage at both grades is lane 1's credit over lane 0. On the
layout of release 1.1 it was lane 3's table read, with 48.7 ps at 1.1 GHz, and
the south stations took the table copies of lanes 2 and 3 off the list. The
report was seen to fail on that layout: timed at 800 ps, where the share of an
output stage falls to 450 ps, it failed on lane 3's table read by 16.7 ps
while that path still had 52.8 ps of flat slack.

Open points
-----------

The figures rest on the platform's typical-only SRAM views with a 10% derate,
so they are estimates. The clock skew over both levels, which every stage
above sees, reads 74.4 ps against 100 ps on the same layout, with 463.7 ps of
insertion against 590 ps at the latest sink, a register of lane 2's field
store (flat clock report, slow corner, ``func``, derated). The worst
clock-tree slew over both levels reads 79.7 ps against 80 ps, at a leaf buffer
of the top's tree, so a later change of the top's tree has 0.3 ps of room
there. The stages between the table controller and the south stations have no
figure of their own here, and flat timing holds them only as part of the top's
paths.
