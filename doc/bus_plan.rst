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

All figures below come from the release 1.5 record layouts (528a881), in
which every level is closed at the 909 ps core period of the 1.1 GHz grade.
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
Lane 1's bus crosses lane 0 on M6, as planned, with about 2,900 um of M6, and
is the slowest copy. Its credit has the lowest setup slack of any functional
stage across a partition boundary. Lane 3's intake station stands in the south
middle column at lane 3's west edge, so the stage from the station to lane 3
passes over no partition. Lane 3's descriptors cross lane 2 on M6 before the
station, between the ``desc3_*`` pins and the station's registers, and that
part is timed against the top's input delay rather than as a bus stage. The
tightest stage of every copy is the credit back to the intake station.

=======  =====  =========  ================================================  =======  =========  =========  =====  ==========  ==========
copy     width  station    top wire (um)                                     over     setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
=======  =====  =========  ================================================  =======  =========  =========  =====  ==========  ==========
u_lane0  66     u_intake0  M2 179, M3 372, M4 305, M5 181, M6 55, M7 10      none     520.5      429.5      56.6   308.5       253.9
u_lane1  66     u_intake1  M2 739, M3 299, M4 1763, M5 313, M6 2896, M7 346  u_lane0  412.4      321.4      110.6  200.2       145.6
u_lane2  66     u_intake2  M2 217, M3 300, M4 433, M5 118, M6 17, M7 20      none     522.8      431.8      61.7   311.3       256.7
u_lane3  66     u_intake3  M2 330, M3 185, M4 489, M5 14, M6 43, M7 7        none     535.4      444.4      51.9   323.6       269.0
=======  =====  =========  ================================================  =======  =========  =========  =====  ==========  ==========

Bus reports of the release 1.5 record layouts (528a881), ``make bus-report``,
at both grades.

Request
-------

Lane to policy: ``req_valid``, ``req_policy[9:0]``, ``req_class[1:0]``, and
``req_credit`` back from the policy. Straight across the policy channel, on
M5 and M3.

=======  =====  =======  =====================================  ====  =========  =========  ====  ==========  ==========
copy     width  station  top wire (um)                          over  setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =======  =====================================  ====  =========  =========  ====  ==========  ==========
u_lane0  14     none     M2 4, M3 49, M4 15, M5 99, M6 0, M7 9  none  495.4      404.4      77.1  132.3       114.1
u_lane1  14     none     M2 4, M3 63, M4 21, M5 95              none  494.5      403.5      83.6  135.1       116.9
u_lane2  14     none     M2 2, M3 46, M4 15, M5 113, M6 1       none  480.2      389.2      88.7  140.4       122.2
u_lane3  14     none     M2 3, M3 86, M4 15, M5 72              none  501.9      410.9      73.5  146.1       127.9
=======  =====  =======  =====================================  ====  =========  =========  ====  ==========  ==========

Bus reports of the release 1.5 record layouts (528a881), ``make bus-report``,
at both grades.

List response
-------------

Policy to lane: ``resp_valid``, ``resp_status[1:0]``, ``resp_length[4:0]``,
``resp_change[14:0]``, ``resp_template[7:0]`` and ``resp_list[255:0]``, 287
bits for ``LIST_DEPTH`` = 16. About 9 to 11 um of M5 a bit, straight across
the channel. The copy to lane 1 uses only M5 and M7. The copy to lane 3 also
carries 1,737 um of wire on M2 to M4, against 135 um in the copy to lane 2,
and has the tightest stage of any bus at both grades (see Share of the top).
In the release 1.3 layout both south copies passed over their own lane, and
now neither does.

=======  =====  =======  ===============================================  ====  =========  =========  ====  ==========  ==========
copy     width  station  top wire (um)                                    over  setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =======  ===============================================  ====  =========  =========  ====  ==========  ==========
u_lane0  287    none     M2 0, M3 1, M4 26, M5 3253, M6 0, M7 11          none  493.0      402.0      92.8  166.8       148.6
u_lane1  287    none     M5 3200, M6 0, M7 65                             none  486.7      395.7      90.9  200.0       181.8
u_lane2  287    none     M2 6, M3 28, M4 101, M5 3216, M6 1, M7 20        none  475.0      384.0      73.0  140.6       122.4
u_lane3  287    none     M2 516, M3 429, M4 792, M5 2643, M6 585, M7 217  none  489.9      398.9      69.7  130.4       112.2
=======  =====  =======  ===============================================  ====  =========  =========  ====  ==========  ==========

Bus reports of the release 1.5 record layouts (528a881), ``make bus-report``,
at both grades.

Rewrite
-------

Lane to output station: ``rw_valid``, ``rw_last`` and ``rw_data[255:0]``.
Lane 0 sends its rewrites over lane 1 on M6 to the east column, as planned,
with about 15,400 um of M6. Lane 2's output station stands in the south middle
column at lane 2's east edge, so this stage passes over no partition. Its
rewrites cross lane 3 on M6 after the station, on their way to the ``rw2_*``
pins, under the top's output delay. Lanes 1 and 3 reach the east column
straight. Lane 0's copy has the lowest setup slack of the four.

=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
copy     width  station    top wire (um)                                          over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
u_lane0  258    u_output0  M2 2561, M3 3959, M4 5959, M5 4281, M6 15375, M7 1193  u_lane1  429.5      338.5      76.1  251.2       196.6
u_lane1  258    u_output1  M2 1970, M3 1628, M4 3318, M5 796, M6 127, M7 51       none     602.5      511.5      45.9  400.6       346.0
u_lane2  258    u_output2  M2 1410, M3 2529, M4 2368, M5 2038, M6 167, M7 511     none     551.1      460.1      47.9  364.5       309.9
u_lane3  258    u_output3  M2 2379, M3 898, M4 2800, M5 196, M6 52                none     612.7      521.7      47.7  413.0       358.4
=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========

Bus reports of the release 1.5 record layouts (528a881), ``make bus-report``,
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
u_lane0   77     u_table_controller  M2 1273, M3 670, M4 1835, M5 493, M6 1943, M7 290  u_lane0  502.0      411.0      94.6  308.0       253.4
u_lane1   77     u_table_controller  M2 595, M3 577, M4 1311, M5 439, M6 1453, M7 253   none     488.7      397.7      90.8  305.5       250.9
u_lane2   77     u_south_station2    M2 407, M3 417, M4 548, M5 214, M6 703, M7 224     u_lane2  549.8      458.8      76.8  357.0       302.4
u_lane3   77     u_south_station3    M2 691, M3 285, M4 739, M5 119, M6 444, M7 73      u_lane3  558.7      467.7      75.2  375.2       320.6
u_policy  81     u_table_controller  M2 601, M3 665, M4 1276, M5 648, M6 1449, M7 346   none     468.9      377.9      90.4  313.6       259.0
========  =====  ==================  =================================================  =======  =========  =========  ====  ==========  ==========

Bus reports of the release 1.5 record layouts (528a881), ``make bus-report``,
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
of 515.4 ps at 1.1 GHz. From lane 2 to its station it is now 220.6 ps, of
which 74.8 ps is the setup of the station's clock gate enable. As on
the write bus, the stage from a south station to the controller is left to
flat timing and sign-off.

========  =====  ==================  ==============================================  =======  =========  =========  ====  ==========  ==========
copy      width  station             top wire (um)                                   over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
========  =====  ==================  ==============================================  =======  =========  =========  ====  ==========  ==========
u_lane0   34     u_table_controller  M2 653, M3 122, M4 309, M5 146, M6 830, M7 271  u_lane0  500.1      409.1      51.5  287.1       232.5
u_lane1   34     u_table_controller  M2 103, M3 35, M4 81, M5 40, M6 266, M7 170     none     628.6      537.6      46.2  424.1       369.5
u_lane2   34     u_south_station2    M2 109, M3 65, M4 143, M5 152, M6 345, M7 316   none     555.4      464.4      50.6  349.4       294.8
u_lane3   34     u_south_station3    M2 249, M3 111, M4 282, M5 156, M6 319, M7 80   none     567.6      476.6      49.7  361.9       307.3
u_policy  35     u_table_controller  M2 19, M3 129, M4 69, M5 289, M6 60, M7 309     none     583.0      492.0      56.0  393.6       339.0
========  =====  ==================  ==============================================  =======  =========  =========  ====  ==========  ==========

Bus reports of the release 1.5 record layouts (528a881), ``make bus-report``,
at both grades.

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` of each partition come straight from
the north-edge pins (4 chains a lane, 6 in the policy), so the stage runs from
a port to a partition register or from a partition register to a port. Such a
stage has no share of the top, since the top's port constraints bound it. In
``func`` the chains are idle, but these paths are still timed. The worst runs
from a register of header queue 2 in ``u_policy`` to ``scan_out[18]``, with
116.1 ps at 1.0 GHz and 43.3 ps at 1.1 GHz. At 1.0 GHz it is also the worst
setup path of the flat design ("Guayas-HES port budgets", Evidence in every
placed context).
The scan inputs have no budget in ``func``, since ``scan_en`` is held low
there, and they are held to the partitions' budget in ``shift`` ("Guayas-HES
port budgets", Evidence in every placed context). In ``shift`` the period is
10 ns at both grades, and the same path keeps 7,316.1 ps at the slow corner.

========  =====  ==============================================  ==========================  =========  =========  =====
copy      width  top wire (um)                                   over                        setup 1.0  setup 1.1  hold
========  =====  ==============================================  ==========================  =========  =========  =====
u_lane0   9      M2 335, M3 173, M4 96, M5 273, M6 85, M7 360    none                        301.7      228.9      90.0
u_lane1   9      M2 40, M3 241, M4 66, M5 174, M6 208, M7 352    u_lane1                     328.7      255.9      59.1
u_lane2   9      M2 198, M3 503, M4 222, M5 598, M6 507, M7 947  u_lane0                     131.7      58.9       168.6
u_lane3   9      M2 98, M3 266, M4 168, M5 543, M6 365, M7 1199  u_lane1, u_policy           189.6      116.8      137.9
u_policy  13     M2 40, M3 388, M4 215, M5 663, M6 562, M7 1939  u_lane0, u_lane2, u_policy  116.1      43.3       136.3
========  =====  ==============================================  ==========================  =========  =========  =====

Bus reports of the release 1.5 record layouts (528a881), ``make bus-report``,
at both grades.

Reset
-----

``rst_n`` of the policy and of lanes 0 and 1 comes from one register of the
top, ``partition_rst_n``, which the synchronized core reset drives. Lanes 2
and 3 take a copy that their south station registers from the same
synchronizer output, so they leave reset in the same cycle as the others. The
first top routed at 909 ps fed lane 3 from ``partition_rst_n`` too and missed
its input budget by 5.6 ps on that net. No reset wire passes over a partition.

========  =====  ====================  =======================================  ====  =========  =========  =====  ==========  ==========
copy      width  from                  top wire (um)                            over  setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
========  =====  ====================  =======================================  ====  =========  =========  =====  ==========  ==========
u_lane0   1      ``partition_rst_n``   M2 31, M3 16, M4 26, M5 12, M6 28, M7 1  none  536.6      445.6      124.6  364.1       309.5
u_lane1   1      ``partition_rst_n``   M2 31, M3 16, M4 16, M5 10, M6 8, M7 1   none  588.9      497.9      107.7  409.1       354.5
u_lane2   1      ``u_south_station2``  M2 4, M3 38, M4 6, M5 0, M6 18, M7 1     none  564.9      473.9      112.8  385.0       330.4
u_lane3   1      ``u_south_station3``  M2 19, M3 23, M4 0, M5 0, M6 30, M7 1    none  537.4      446.4      121.6  356.4       301.8
u_policy  1      ``partition_rst_n``   M2 31, M3 16, M4 16, M5 11, M6 8, M7 1   none  543.9      452.9      114.6  358.3       303.7
========  =====  ====================  =======================================  ====  =========  =========  =====  ==========  ==========

Bus reports of the release 1.5 record layouts (528a881), ``make bus-report``,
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
repeaters and wire take 338.6 ps to ``u_intake1.credits[2]``, whose setup time
is 24.6 ps and whose clock arrives 6.5 ps after lane 1's mean. The top's part
is therefore 369.8 ps (the report sums unrounded figures). It leaves 200.2 ps
of the 570 ps share at 1.0 GHz and 145.6 ps of the 515.4 ps share at 1.1 GHz,
which the stage keeps even if lane 1 uses its whole output budget. The parts
do not depend on the period, only the shares do.

The target fails after both grades if a stage is over its share or a port or
path can't be read. On the release 1.5 record layouts every stage is within
its share at both grades. The worst stage of each bus, in ps:

===========  =====================================  =====  ==============  ==============
bus          stage                                  part   margin 1.0 GHz  margin 1.1 GHz
===========  =====================================  =====  ==============  ==============
descriptor   ``u_lane1`` to ``u_intake1`` (credit)  369.8  200.2           145.6
request      ``u_lane0`` to ``u_policy``            67.7   132.3           114.1
response     ``u_policy`` to ``u_lane3``            69.6   130.4           112.2
rewrite      ``u_lane0`` to ``u_output0``           318.8  251.2           196.6
table write  table controller to ``u_lane1``        294.5  305.5           250.9
table read   ``u_lane0`` to table controller        282.9  287.1           232.5
reset        ``u_south_station3`` to ``u_lane3``    243.6  356.4           301.8
===========  =====================================  =====  ==============  ==============

Bus reports of the release 1.5 record layouts (528a881), ``make bus-report``,
at both grades.

The tightest stage at both grades is the policy's list response to lane 3,
with 130.4 ps at 1.0 GHz and 112.2 ps at 1.1 GHz. It only crosses the policy
channel, but its share is the 20% of a stage between two partitions. That
share falls by only 18.2 ps at 1.1 GHz, while the share of a stage into a top
register falls by 54.6 ps. Lane 0's request comes close behind at both grades
(132.3 and 114.1 ps), and lane 1's credit back to ``u_intake1`` is next at
1.1 GHz (145.6 ps). Every table read stage is now worst at the enable of the
clock gate that takes the read word, whose setup (74 to 86 ps) is larger than
a flop's, so the parts of these stages grew by up to 85 ps over the release
1.3 layout. On that layout (commit 5a3dbd8) the tightest stage was the
response to lane 2, with 130.9 and 112.7 ps. On the layout of release 1.2
(commit 9c59f8e) the tightest were lane 1's request at 1.0 GHz (144.4 ps) and
lane 0's rewrites at 1.1 GHz (105.2 ps). On the layout of release 1.1 the
tightest was lane 3's table read, with 48.7 ps at 1.1 GHz, and the south
stations took the table copies of lanes 2 and 3 off the list. The report was
seen to fail on that layout: timed at 800 ps, where the share of an output
stage falls to 450 ps, it failed on lane 3's table read by 16.7 ps while that
path still had 52.8 ps of flat slack.

Open points
-----------

The figures rest on the platform's typical-only SRAM views with a 10% derate,
so they are estimates. The clock skew over both levels, which every stage above
sees, reads 86.0 ps against 100 ps on the same layouts, with 454.1 ps of
insertion against 590 ps at the latest sink, a register of intake station 1
(``make clock-report-flat``, slow corner, ``func``, derated). The earliest sink
is a register of the policy's response to lane 2, at 357.4 ps. The SRAM clock
pins no longer set the skew, as lane 0's template SRAM did on the release 1.3
layout (93.1 ps). The worst clock-tree slew over both levels reads 65.1 ps
against 80 ps, at a buffer of the policy's own tree, and the top's tree reads
at most 57.8 ps (``make clock-report-guayas_hes``). The stages between the
table controller and the south stations have no figure of their own here, and
flat timing holds them only as part of the top's paths.
