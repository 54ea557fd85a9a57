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

All figures below come from the release 1.3 layout, in which every level is
closed at the 909 ps core period of the 1.1 GHz grade, as the record run of
commit 5a3dbd8 (``make signoff SIGNOFF_FLAGS=--record``) built it. Its step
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
Lane 1's bus crosses lane 0 on M6, as planned, with about 2,250 um of M6, and
is the slowest copy. Lane 3's intake station stands in the south middle column
at lane 3's west edge, so the stage from the station to lane 3 passes over no
partition. Lane 3's descriptors cross lane 2 on M6 before the station, between
the ``desc3_*`` pins and the station's registers, and that part is timed
against the top's input delay rather than as a bus stage. The tightest stage of
every copy is the credit back to the intake station.

=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========
copy     width  station    top wire (um)                                      over     setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========
u_lane0  66     u_intake0  M2 165, M3 422, M4 352, M5 147, M6 78, M7 12       u_lane0  545.0      454.0      44.2   304.4       249.8
u_lane1  66     u_intake1  M2 1386, M3 467, M4 1763, M5 307, M6 2253, M7 165  u_lane0  401.3      310.3      100.2  169.5       114.9
u_lane2  66     u_intake2  M2 258, M3 320, M4 412, M5 132, M6 20, M7 39       none     570.2      479.2      42.4   341.4       286.8
u_lane3  66     u_intake3  M2 327, M3 213, M4 441, M5 30, M6 40, M7 32        none     546.9      455.9      59.3   307.2       252.6
=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========

Bus reports of the release 1.3 record run, commit 5a3dbd8, at both grades.

Request
-------

Lane to policy: ``req_valid``, ``req_policy[9:0]``, ``req_class[1:0]``, and
``req_credit`` back from the policy. Straight across the policy channel, on
M5 and M3.

=======  =====  =======  =====================================  ====  =========  =========  ====  ==========  ==========
copy     width  station  top wire (um)                          over  setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =======  =====================================  ====  =========  =========  ====  ==========  ==========
u_lane0  14     none     M2 6, M3 69, M4 11, M5 89              none  443.6      352.6      82.2  162.0       143.8
u_lane1  14     none     M2 1, M3 35, M4 17, M5 122             none  494.8      403.8      85.3  132.2       114.0
u_lane2  14     none     M2 7, M3 88, M4 8, M5 70               none  494.0      403.0      77.3  156.9       138.7
u_lane3  14     none     M2 6, M3 71, M4 8, M5 76, M6 0, M7 11  none  479.7      388.7      90.1  147.4       129.2
=======  =====  =======  =====================================  ====  =========  =========  ====  ==========  ==========

Bus reports of the release 1.3 record run, commit 5a3dbd8, at both grades.

List response
-------------

Policy to lane: ``resp_valid``, ``resp_status[1:0]``, ``resp_length[4:0]``,
``resp_change[14:0]``, ``resp_template[7:0]`` and ``resp_list[255:0]``, 287
bits for ``LIST_DEPTH`` = 16. About 9 to 11 um of M5 a bit, straight across
the channel. The copy to lane 1 uses only M5 and M7. The copies to lanes 2 and
3 also pass over their own lane and carry 1,620 and 1,807 um of wire on M2 to
M4, and the copy to lane 2 has the tightest stage of any bus at both grades
(see Share of the top).

=======  =====  =======  ===============================================  =======  =========  =========  =====  ==========  ==========
copy     width  station  top wire (um)                                    over     setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
=======  =====  =======  ===============================================  =======  =========  =========  =====  ==========  ==========
u_lane0  287    none     M2 27, M3 2, M4 0, M5 3203, M6 27, M7 60         none     458.0      367.0      112.6  138.3       120.1
u_lane1  287    none     M5 3169, M6 0, M7 96                             none     473.5      382.5      107.2  198.8       180.6
u_lane2  287    none     M2 473, M3 411, M4 736, M5 2725, M6 488, M7 370  u_lane2  445.9      354.9      101.9  130.9       112.7
u_lane3  287    none     M2 539, M3 572, M4 696, M5 2670, M6 224, M7 115  u_lane3  474.8      383.8      88.9   139.0       120.8
=======  =====  =======  ===============================================  =======  =========  =========  =====  ==========  ==========

Bus reports of the release 1.3 record run, commit 5a3dbd8, at both grades.

Rewrite
-------

Lane to output station: ``rw_valid``, ``rw_last`` and ``rw_data[255:0]``.
Lane 0 sends its rewrites over lane 1 on M6 to the east column, as planned,
with about 13,350 um of M6. Lane 2's output station stands in the south middle
column at lane 2's east edge, so this stage passes over no partition. Its
rewrites cross lane 3 on M6 after the station, on their way to the ``rw2_*``
pins, under the top's output delay. Lanes 1 and 3 reach the east column
straight. Lane 0's copy has the lowest setup slack of any functional stage
across a partition boundary.

=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
copy     width  station    top wire (um)                                          over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
u_lane0  258    u_output0  M2 4220, M3 4031, M4 6421, M5 5117, M6 13348, M7 5006  u_lane1  401.0      310.0      62.8  228.6       174.0
u_lane1  258    u_output1  M2 2005, M3 1408, M4 3294, M5 536, M6 107, M7 33       none     612.3      521.3      38.1  375.4       320.8
u_lane2  258    u_output2  M2 1591, M3 2685, M4 2439, M5 2194, M6 177, M7 464     none     570.7      479.7      43.7  338.8       284.2
u_lane3  258    u_output3  M2 2216, M3 893, M4 2948, M5 190, M6 109, M7 1         none     625.0      534.0      39.6  388.5       333.9
=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========

Bus reports of the release 1.3 record run, commit 5a3dbd8, at both grades.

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
u_lane0   77     u_table_controller  M2 1249, M3 839, M4 1915, M5 742, M6 1550, M7 235  none     505.0      414.0      104.4  344.5       289.9
u_lane1   77     u_table_controller  M2 550, M3 691, M4 1502, M5 763, M6 1124, M7 198   none     526.3      435.3      85.6   367.1       312.5
u_lane2   77     u_south_station2    M2 491, M3 473, M4 683, M5 333, M6 507, M7 182     u_lane2  524.7      433.7      99.8   351.7       297.1
u_lane3   77     u_south_station3    M2 517, M3 409, M4 1106, M5 334, M6 479, M7 114    none     531.8      440.8      87.1   371.6       317.0
u_policy  81     u_table_controller  M2 680, M3 950, M4 1599, M5 952, M6 1331, M7 248   none     532.8      441.8      88.3   345.4       290.8
========  =====  ==================  =================================================  =======  =========  =========  =====  ==========  ==========

Bus reports of the release 1.3 record run, commit 5a3dbd8, at both grades.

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
of 515.4 ps at 1.1 GHz. From lane 2 to its station it is now 141.5 ps. As on
the write bus, the stage from a south station to the controller is left to
flat timing and sign-off.

========  =====  ==================  ============================================  =======  =========  =========  ====  ==========  ==========
copy      width  station             top wire (um)                                 over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
========  =====  ==================  ============================================  =======  =========  =========  ====  ==========  ==========
u_lane0   34     u_table_controller  M2 240, M3 65, M4 451, M5 68, M6 929, M7 167  u_lane0  561.4      470.4      50.1  371.7       317.1
u_lane1   34     u_table_controller  M2 36, M3 50, M4 276, M5 114, M6 225, M7 88   none     664.5      573.5      42.5  432.9       378.3
u_lane2   34     u_south_station2    M2 29, M3 82, M4 158, M5 131, M6 365, M7 407  none     628.5      537.5      36.7  428.5       373.9
u_lane3   34     u_south_station3    M2 51, M3 79, M4 302, M5 123, M6 430, M7 213  none     596.7      505.7      45.3  410.4       355.8
u_policy  35     u_table_controller  M2 10, M3 60, M4 87, M5 213, M6 110, M7 248   none     618.8      527.8      46.9  444.4       389.8
========  =====  ==================  ============================================  =======  =========  =========  ====  ==========  ==========

Bus reports of the release 1.3 record run, commit 5a3dbd8, at both grades.

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` of each partition come straight from
the north-edge pins (4 chains a lane, 6 in the policy), so the stage runs from
a port to a partition register or from a partition register to a port. Such a
stage has no share of the top, since the top's port constraints bound it. In
``func`` the chains are idle, but these paths are still timed. The worst runs
from ``scan_in[13]`` to a register of ``u_lane3``, with 124.5 ps at 1.0 GHz
and 51.7 ps at 1.1 GHz. The worst setup path of the flat design lies inside
the policy at both grades ("Guayas-HES port budgets", Evidence in every placed
context).
The scan inputs have no budget in ``func``, since ``scan_en`` is held low
there, and they are held to the partitions' budget in ``shift`` ("Guayas-HES
port budgets", Evidence in every placed context). In ``shift`` the period is
10 ns at both grades, and the same path keeps 7,324.5 ps at the slow corner.

========  =====  ==============================================  =================  =========  =========  =====
copy      width  top wire (um)                                   over               setup 1.0  setup 1.1  hold
========  =====  ==============================================  =================  =========  =========  =====
u_lane0   9      M2 24, M3 197, M4 136, M5 201, M6 400, M7 389   u_lane0            230.8      158.0      79.9
u_lane1   9      M2 20, M3 208, M4 31, M5 204, M6 418, M7 368    u_lane1            261.8      189.0      82.7
u_lane2   9      M2 79, M3 531, M4 291, M5 747, M6 575, M7 731   u_lane0, u_policy  172.8      100.0      164.9
u_lane3   9      M2 63, M3 550, M4 188, M5 473, M6 721, M7 1042  u_lane1, u_policy  124.5      51.7       150.6
u_policy  13     M2 122, M3 468, M4 98, M5 509, M6 118, M7 1910  u_policy           127.3      54.5       137.7
========  =====  ==============================================  =================  =========  =========  =====

Bus reports of the release 1.3 record run, commit 5a3dbd8, at both grades.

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
u_lane0   1      ``partition_rst_n``   M2 55, M3 19, M4 25, M5 1               none  576.3      485.3      119.5  390.4       335.8
u_lane1   1      ``partition_rst_n``   M2 20, M3 18, M4 9, M5 0                none  625.1      534.1      90.6   427.3       372.7
u_lane2   1      ``u_south_station2``  M2 16, M3 19, M4 4, M5 11, M6 11, M7 6  none  546.0      455.0      126.3  356.7       302.1
u_lane3   1      ``u_south_station3``  M2 13, M3 21, M4 20, M5 9, M6 6         none  582.9      491.9      106.0  390.1       335.5
u_policy  1      ``partition_rst_n``   M2 20, M3 20, M4 9, M5 0                none  627.7      536.7      94.4   392.2       337.6
========  =====  ====================  ======================================  ====  =========  =========  =====  ==========  ==========

Bus reports of the release 1.3 record run, commit 5a3dbd8, at both grades.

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
repeaters and wire take 374.4 ps to ``u_intake1.credits[2]``, whose setup time
is 25.2 ps and whose clock arrives 0.9 ps after lane 1's mean. The top's part
is therefore 400.5 ps. It leaves 169.5 ps of the 570 ps share at 1.0 GHz and
114.9 ps of the 515.4 ps share at 1.1 GHz, which the stage keeps even if lane 1
uses its whole output budget. The parts do not depend on the period, only the
shares do.

The target fails after both grades if a stage is over its share or a port or
path can't be read. In the release 1.3 record run every stage is within its
share at both grades. The worst stage of each bus, in ps:

===========  =====================================  =====  ==============  ==============
bus          stage                                  part   margin 1.0 GHz  margin 1.1 GHz
===========  =====================================  =====  ==============  ==============
descriptor   ``u_lane1`` to ``u_intake1`` (credit)  400.5  169.5           114.9
request      ``u_lane1`` to ``u_policy``            67.8   132.2           114.0
response     ``u_policy`` to ``u_lane2``            69.1   130.9           112.7
rewrite      ``u_lane0`` to ``u_output0``           341.4  228.6           174.0
table write  table controller to ``u_lane0``        255.5  344.5           289.9
table read   ``u_lane0`` to table controller        198.3  371.7           317.1
reset        ``u_south_station2`` to ``u_lane2``    243.3  356.7           302.1
===========  =====================================  =====  ==============  ==============

Bus reports of the release 1.3 record run, commit 5a3dbd8, at both grades.

The tightest stage at both grades is the policy's list response to lane 2,
with 130.9 ps at 1.0 GHz and 112.7 ps at 1.1 GHz. It only crosses the policy
channel, but its share is the 20% of a stage between two partitions. That
share falls by only 18.2 ps at 1.1 GHz, while the share of a stage into a top
register falls by 54.6 ps, so at 1.1 GHz lane 1's request (114.0 ps) and its
credit back to ``u_intake1`` (114.9 ps) come close behind. On the layout of
release 1.2 (commit 9c59f8e) the tightest were lane 1's request at 1.0 GHz
(144.4 ps) and lane 0's rewrites at 1.1 GHz (105.2 ps). On the layout of
release 1.1 the tightest was lane 3's table read, with 48.7 ps at 1.1 GHz, and
the south stations took the table copies of lanes 2 and 3 off the list. The
report was seen to fail on that layout: timed at 800 ps, where the share of an
output stage falls to 450 ps, it failed on lane 3's table read by 16.7 ps while
that path still had 52.8 ps of flat slack.

Open points
-----------

The figures rest on the platform's typical-only SRAM views with a 10% derate,
so they are estimates. The clock skew over both levels, which every stage
above sees, reads 93.1 ps against 100 ps in the same run, with 479.6 ps of
insertion against 590 ps at the latest sink, a register of intake station 2
(flat clock report, slow corner, ``func``, derated). The earliest sink is now
the clock pin of lane 0's template SRAM, behind its clock gate, at 371.5 ps,
and it sets the skew. On the layout of release 1.2 the skew read 76.5 ps. The
worst clock-tree slew over both levels reads 72.2 ps against 80 ps, at a
buffer of the policy's own tree, and the top's tree reads at most 63.4 ps (the
top's clock report). The stages between the table controller and the south
stations have no figure of their own here, and flat timing holds them only as
part of the top's paths.
