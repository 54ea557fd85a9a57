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

All figures below come from the release 1.6 record layouts (0661e68), in
which every level is closed at the 909 ps core period of the 1.1 GHz grade.
Their lane and policy are the release 1.5 layouts, byte for byte, and the top
is laid out anew with the same floorplan, outline and pin map.
``make bus-report`` reads the flat design (each level's routed netlist and
extracted parasitics) in ``func``, once at each grade's period, and writes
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
Lane 1's bus crosses lane 0 on M6, as planned, with 2,960 um of M6, and is
the slowest copy. Its credit has the lowest setup slack of any functional
stage across a partition boundary. Lane 3's intake station stands in the south
middle column at lane 3's west edge, so the stage from the station to lane 3
passes over no partition. Lane 3's descriptors cross lane 2 on M6 before the
station, between the ``desc3_*`` pins and the station's registers, and that
part is timed against the top's input delay rather than as a bus stage. The
tightest stage of every copy is the credit back to the intake station.

=======  =====  =========  ================================================  =======  =========  =========  ====  ==========  ==========
copy     width  station    top wire (um)                                     over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =========  ================================================  =======  =========  =========  ====  ==========  ==========
u_lane0  66     u_intake0  M2 137, M3 395, M4 385, M5 159, M6 38, M7 5       none     544.8      453.8      38.6  363.7       309.1
u_lane1  66     u_intake1  M2 834, M3 315, M4 1622, M5 236, M6 2960, M7 301  u_lane0  400.2      309.2      86.8  190.2       135.6
u_lane2  66     u_intake2  M2 245, M3 258, M4 400, M5 67, M6 35, M7 31       none     534.7      443.7      47.8  324.0       269.4
u_lane3  66     u_intake3  M2 318, M3 192, M4 504, M5 20, M6 118, M7 10      none     526.2      435.2      60.9  342.4       287.8
=======  =====  =========  ================================================  =======  =========  =========  ====  ==========  ==========

Bus reports of the release 1.6 record layouts (0661e68), ``make bus-report``,
at both grades.

Request
-------

Lane to policy: ``req_valid``, ``req_policy[9:0]``, ``req_class[1:0]``, and
``req_credit`` back from the policy. Straight across the policy channel, on
M5 and M3.

=======  =====  =======  ======================================  ====  =========  =========  ====  ==========  ==========
copy     width  station  top wire (um)                           over  setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =======  ======================================  ====  =========  =========  ====  ==========  ==========
u_lane0  14     none     M2 3, M3 47, M4 13, M5 102, M6 1, M7 8  none  495.0      404.0      79.8  128.5       110.3
u_lane1  14     none     M2 2, M3 77, M4 24, M5 71, M6 0, M7 10  none  504.6      413.6      85.7  134.7       116.5
u_lane2  14     none     M2 5, M3 66, M4 14, M5 91               none  483.8      392.8      88.8  139.1       120.9
u_lane3  14     none     M2 5, M3 77, M4 10, M5 80               none  483.0      392.0      72.1  144.7       126.5
=======  =====  =======  ======================================  ====  =========  =========  ====  ==========  ==========

Bus reports of the release 1.6 record layouts (0661e68), ``make bus-report``,
at both grades.

List response
-------------

Policy to lane: ``resp_valid``, ``resp_status[1:0]``, ``resp_length[4:0]``,
``resp_change[14:0]``, ``resp_template[7:0]`` and ``resp_list[255:0]``, 287
bits for ``LIST_DEPTH`` = 16. The bus runs straight across the channel on M5,
with 2,299 to 3,196 um of M5 in each copy. The copy to lane 3 also carries 772,
635 and 1,225 um of wire on M2, M3 and M4 and 919 um on M6, where the other
copies carry at most 129 um on any of these layers. The copy to lane 1 has the
tightest stage of any bus at both grades, and the copy to lane 3 comes next
(see Share of the top). In the release 1.3 layout both south copies passed over
their own lane, and now neither does.

=======  =====  =======  ================================================  ====  =========  =========  ====  ==========  ==========
copy     width  station  top wire (um)                                     over  setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =======  ================================================  ====  =========  =========  ====  ==========  ==========
u_lane0  287    none     M2 22, M3 65, M4 80, M5 3131, M6 7, M7 68         none  452.2      361.2      91.2  143.0       124.8
u_lane1  287    none     M2 22, M3 113, M4 129, M5 3083, M6 37, M7 67      none  488.7      397.7      90.8  124.5       106.3
u_lane2  287    none     M2 1, M3 41, M4 108, M5 3196, M6 13, M7 27        none  453.8      362.8      74.0  132.5       114.3
u_lane3  287    none     M2 772, M3 635, M4 1225, M5 2299, M6 919, M7 376  none  463.3      372.3      72.7  125.3       107.1
=======  =====  =======  ================================================  ====  =========  =========  ====  ==========  ==========

Bus reports of the release 1.6 record layouts (0661e68), ``make bus-report``,
at both grades.

Rewrite
-------

Lane to output station: ``rw_valid``, ``rw_last`` and ``rw_data[255:0]``.
Lane 0 sends its rewrites over lane 1 on M6 to the east column, as planned,
with 15,195 um of M6. Lane 2's output station stands in the south middle
column at lane 2's east edge, so this stage passes over no partition. Its
rewrites cross lane 3 on M6 after the station, on their way to the ``rw2_*``
pins, under the top's output delay. Lanes 1 and 3 reach the east column
straight. Lane 0's copy has the lowest setup slack of the four.

=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
copy     width  station    top wire (um)                                          over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
u_lane0  258    u_output0  M2 2804, M3 3541, M4 5931, M5 3862, M6 15195, M7 1318  u_lane1  427.6      336.6      65.6  247.0       192.4
u_lane1  258    u_output1  M2 2304, M3 1692, M4 3051, M5 726, M6 120, M7 81       none     572.7      481.7      48.5  381.0       326.4
u_lane2  258    u_output2  M2 1447, M3 2882, M4 2303, M5 2416, M6 160, M7 512     none     564.6      473.6      48.8  379.9       325.3
u_lane3  258    u_output3  M2 2743, M3 973, M4 2545, M5 146, M6 22                none     572.8      481.8      49.9  382.8       328.2
=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========

Bus reports of the release 1.6 record layouts (0661e68), ``make bus-report``,
at both grades.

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
u_lane0   77     u_table_controller  M2 1310, M3 752, M4 1467, M5 653, M6 2098, M7 426  none     501.8      410.8      90.4  316.3       261.7
u_lane1   77     u_table_controller  M2 653, M3 572, M4 1103, M5 524, M6 1347, M7 318   u_lane1  515.4      424.4      88.6  311.5       256.9
u_lane2   77     u_south_station2    M2 471, M3 495, M4 555, M5 300, M6 636, M7 193     u_lane2  552.6      461.6      79.1  363.5       308.9
u_lane3   77     u_south_station3    M2 632, M3 365, M4 560, M5 152, M6 631, M7 75      u_lane3  549.0      458.0      88.2  342.8       288.2
u_policy  81     u_table_controller  M2 576, M3 703, M4 854, M5 635, M6 1280, M7 560    none     485.4      394.4      87.4  318.4       263.8
========  =====  ==================  =================================================  =======  =========  =========  ====  ==========  ==========

Bus reports of the release 1.6 record layouts (0661e68), ``make bus-report``,
at both grades.

Table read
----------

Each partition to the table controller: ``tbl_rvalid``, ``tbl_rdata[31:0]``,
``tbl_done``, and ``tbl_uncorrectable`` from the policy. Separate wires from
every partition. The copies from lanes 0 and 1 and from the policy take the
route of the write bus. The copies from lanes 2 and 3 end at their south
station, which passes ``tbl_rvalid``, ``tbl_rdata`` and ``tbl_done`` on to the
controller one cycle later, all together (design review C1). The station and
the controller take a read word through a clock gate whose enable is the
``tbl_rvalid`` that arrives with it, so each stage also ends at that gate's
enable pin. On the layout of
release 1.1, without the station, lane 2's copy ran around the policy band to
the controller and the top's part of its stage was 438.9 ps, against a share
of 515.4 ps at 1.1 GHz. From lane 2 to its station it is now 214.6 ps, of
which 76.8 ps is the setup of the station's clock gate enable. As on
the write bus, the stage from a south station to the controller is left to
flat timing and sign-off.

========  =====  ==================  ==============================================  =======  =========  =========  ====  ==========  ==========
copy      width  station             top wire (um)                                   over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
========  =====  ==================  ==============================================  =======  =========  =========  ====  ==========  ==========
u_lane0   34     u_table_controller  M2 624, M3 128, M4 342, M5 133, M6 776, M7 191  u_lane0  517.4      426.4      54.4  304.8       250.2
u_lane1   34     u_table_controller  M2 149, M3 62, M4 118, M5 62, M6 213, M7 140    u_lane1  601.1      510.1      50.1  386.2       331.6
u_lane2   34     u_south_station2    M2 158, M3 210, M4 249, M5 258, M6 178, M7 211  u_lane2  564.8      473.8      47.3  355.4       300.8
u_lane3   34     u_south_station3    M2 352, M3 125, M4 332, M5 99, M6 78, M7 6      none     585.2      494.2      48.0  374.7       320.1
u_policy  35     u_table_controller  M2 30, M3 172, M4 111, M5 371, M6 19, M7 68     none     565.0      474.0      48.6  371.0       316.4
========  =====  ==================  ==============================================  =======  =========  =========  ====  ==========  ==========

Bus reports of the release 1.6 record layouts (0661e68), ``make bus-report``,
at both grades.

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` of each partition come straight from
the north-edge pins (4 chains a lane, 6 in the policy), so the stage runs from
a port to a partition register or from a partition register to a port. Such a
stage has no share of the top, since the top's port constraints bound it. In
``func`` the chains are idle, but these paths are still timed. The worst runs
from a register of lane 3's crossbar to ``scan_out[13]``, with 131.1 ps at
1.0 GHz and 58.3 ps at 1.1 GHz, and it is the worst setup path of the flat
design across a partition boundary ("Guayas-HES port budgets", Evidence in
every placed context). The scan inputs have no budget in ``func``, since
``scan_en`` is held low there, and they are held to the partitions' budget in
``shift`` (same section). In ``shift`` the period is 10 ns at both grades, and
the same path keeps 7,331.1 ps at the slow corner.

========  =====  ==============================================  ==========================  =========  =========  =====
copy      width  top wire (um)                                   over                        setup 1.0  setup 1.1  hold
========  =====  ==============================================  ==========================  =========  =========  =====
u_lane0   9      M2 302, M3 246, M4 131, M5 317, M6 63, M7 232   u_lane0                     216.6      143.8      101.9
u_lane1   9      M2 24, M3 158, M4 80, M5 87, M6 202, M7 527     u_lane1                     283.5      210.7      54.7
u_lane2   9      M2 152, M3 708, M4 295, M5 654, M6 475, M7 674  u_lane0                     145.9      73.1       156.4
u_lane3   9      M2 78, M3 261, M4 171, M5 528, M6 469, M7 1218  u_lane1, u_policy           131.1      58.3       128.3
u_policy  13     M2 33, M3 388, M4 188, M5 680, M6 593, M7 1979  u_lane0, u_lane2, u_policy  142.2      69.4       136.3
========  =====  ==============================================  ==========================  =========  =========  =====

Bus reports of the release 1.6 record layouts (0661e68), ``make bus-report``,
at both grades.

Reset
-----

``rst_n`` of the policy and of lanes 0 and 1 comes from one register of the
top, ``partition_rst_n``, which the synchronized core reset drives. Lanes 2
and 3 take a copy that their south station registers from the same
synchronizer output, so they leave reset in the same cycle as the others. The
first top routed at 909 ps fed lane 3 from ``partition_rst_n`` too and missed
its input budget by 5.6 ps on that net. No reset wire passes over a partition.

========  =====  ====================  =====================================  ====  =========  =========  =====  ==========  ==========
copy      width  from                  top wire (um)                          over  setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
========  =====  ====================  =====================================  ====  =========  =========  =====  ==========  ==========
u_lane0   1      ``partition_rst_n``   M2 34, M3 18, M4 8, M5 1, M6 8         none  565.5      474.5      116.4  394.7       340.1
u_lane1   1      ``partition_rst_n``   M2 6, M3 16, M4 15, M5 7, M6 28, M7 6  none  554.9      463.9      126.8  376.6       322.0
u_lane2   1      ``u_south_station2``  M2 3, M3 16, M4 6, M5 7, M6 20, M7 6   none  572.9      481.9      114.9  393.7       339.1
u_lane3   1      ``u_south_station3``  M2 10, M3 8, M4 1, M5 3, M6 35, M7 4   none  568.9      477.9      117.6  387.8       333.2
u_policy  1      ``partition_rst_n``   M2 6, M3 16, M4 15, M5 7, M6 28, M7 6  none  561.4      470.4      114.8  360.6       306.0
========  =====  ====================  =====================================  ====  =========  =========  =====  ==========  ==========

Bus reports of the release 1.6 record layouts (0661e68), ``make bus-report``,
at both grades.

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
repeaters and wire take 370.8 ps to ``u_intake1.credits[2]``, whose setup time
is 25.0 ps and whose clock arrives 16.1 ps after lane 1's mean, which gives
that time back. The top's part is therefore 379.8 ps (the report sums unrounded
figures). It leaves 190.2 ps of the 570 ps share at 1.0 GHz and 135.6 ps of the
515.4 ps share at 1.1 GHz, which the stage keeps even if lane 1 uses its whole
output budget. The parts do not depend on the period, only the shares do.

The target fails after both grades if a stage is over its share or a port or
path can't be read. On the release 1.6 record layouts every stage is within
its share at both grades. The worst stage of each bus, in ps:

===========  =====================================  =====  ==============  ==============
bus          stage                                  part   margin 1.0 GHz  margin 1.1 GHz
===========  =====================================  =====  ==============  ==============
descriptor   ``u_lane1`` to ``u_intake1`` (credit)  379.8  190.2           135.6
request      ``u_lane0`` to ``u_policy``            71.5   128.5           110.3
response     ``u_policy`` to ``u_lane1``            75.5   124.5           106.3
rewrite      ``u_lane0`` to ``u_output0``           323.0  247.0           192.4
table write  table controller to ``u_lane1``        288.5  311.5           256.9
table read   ``u_lane0`` to table controller        265.2  304.8           250.2
reset        ``partition_rst_n`` to ``u_policy``    239.4  360.6           306.0
===========  =====================================  =====  ==============  ==============

Bus reports of the release 1.6 record layouts (0661e68), ``make bus-report``,
at both grades.

The tightest stage at both grades is the policy's list response to lane 1, with
124.5 ps at 1.0 GHz and 106.3 ps at 1.1 GHz. It only crosses the policy
channel, but its share is the 20% of a stage between two partitions. That share
falls by only 18.2 ps at 1.1 GHz, while the share of a stage into a top
register falls by 54.6 ps. The response to lane 3 comes close behind at both
grades (125.3 and 107.1 ps), then lane 0's request (128.5 and 110.3 ps).
Lane 1's credit back to ``u_intake1`` is the tightest stage into a top register
(190.2 and 135.6 ps). Every table read stage is worst at the enable of the
clock gate that takes the read word, whose setup (66.8 to 76.8 ps) is larger
than a flop's. On the release 1.5 record layouts (528a881) the tightest stage
was the response to lane 3, with 130.4 and 112.2 ps, and on the release 1.3
layout (commit 5a3dbd8) the response to lane 2, with 130.9 and 112.7 ps. On the
layout of release 1.2 (commit 9c59f8e) the tightest were lane 1's request at
1.0 GHz (144.4 ps) and lane 0's rewrites at 1.1 GHz (105.2 ps). On the layout
of release 1.1 the tightest was lane 3's table read, with 48.7 ps at 1.1 GHz,
and the south stations took the table copies of lanes 2 and 3 off the list. The
report was seen to fail on that layout: timed at 800 ps, where the share of an
output stage falls to 450 ps, it failed on lane 3's table read by 16.7 ps while
that path still had 52.8 ps of flat slack.

Open points
-----------

The figures rest on the platform's typical-only SRAM views with a 10% derate,
so they are estimates. The clock skew over both levels, which every stage above
sees, reads 89.0 ps against 100 ps on the same layouts, with 448.9 ps of
insertion against 590 ps at the latest sink, a register of the table controller
that takes lane 0's read word (``make clock-report-flat``, slow corner,
``func``, derated). The earliest sink is a register of lane 3's field store, at
349.8 ps. The SRAM clock pins no longer set the skew, as lane 0's template SRAM
did on the release 1.3 layout (93.1 ps). The worst clock-tree slew over both
levels reads 65.1 ps against 80 ps, at a buffer of the policy's own tree, and
the top's tree reads at most 54.3 ps (``make clock-report-guayas_hes``). The
stages between the table controller and the south stations have no figure of
their own here, and flat timing holds them only as part of the top's paths.
