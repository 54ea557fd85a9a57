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

All figures below come from the layout of commit 9c59f8e, in which every level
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
Lane 1's bus crosses lane 0 on M6, as planned, with about 2,540 um of M6, and
is the slowest copy. Lane 3's intake station stands in the south middle column
at lane 3's west edge, so the stage from the station to lane 3 passes over no
partition. Lane 3's descriptors cross lane 2 on M6 before the station, between
the ``desc3_*`` pins and the station's registers, and that part is timed
against the top's input delay rather than as a bus stage. The tightest stage of
every copy is the credit back to the intake station.

=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========
copy     width  station    top wire (um)                                      over     setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========
u_lane0  66     u_intake0  M2 156, M3 434, M4 371, M5 189, M6 91, M7 4        u_lane0  536.8      445.8      65.2   304.9       250.3
u_lane1  66     u_intake1  M2 1093, M3 531, M4 1790, M5 264, M6 2542, M7 184  u_lane0  404.3      313.3      117.1  181.1       126.5
u_lane2  66     u_intake2  M2 297, M3 293, M4 357, M5 94, M6 22, M7 19        none     548.0      457.0      62.7   320.0       265.4
u_lane3  66     u_intake3  M2 308, M3 202, M4 525, M5 36, M6 57               none     533.4      442.4      65.1   303.1       248.5
=======  =====  =========  =================================================  =======  =========  =========  =====  ==========  ==========

Request
-------

Lane to policy: ``req_valid``, ``req_policy[9:0]``, ``req_class[1:0]``, and
``req_credit`` back from the policy. Straight across the policy channel, on
M5 and M3.

=======  =====  =======  ==========================  ====  =========  =========  ====  ==========  ==========
copy     width  station  top wire (um)               over  setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =======  ==========================  ====  =========  =========  ====  ==========  ==========
u_lane0  14     none     M2 7, M3 55, M4 10, M5 103  none  519.1      428.1      91.9  148.2       130.0
u_lane1  14     none     M2 3, M3 62, M4 14, M5 95   none  517.2      426.2      91.4  144.4       126.2
u_lane2  14     none     M2 7, M3 87, M4 9, M5 71    none  489.6      398.6      93.6  148.2       130.0
u_lane3  14     none     M2 8, M3 84, M4 7, M5 74    none  463.8      372.8      80.8  145.0       126.8
=======  =====  =======  ==========================  ====  =========  =========  ====  ==========  ==========

List response
-------------

Policy to lane: ``resp_valid``, ``resp_status[1:0]``, ``resp_length[4:0]``,
``resp_change[14:0]``, ``resp_template[7:0]`` and ``resp_list[255:0]``, 287
bits for ``LIST_DEPTH`` = 16. About 11 um of M5 a bit, straight across the
channel. The copy to lane 1 uses only M5 and M7, and no copy has more than
290 um of wire on M2 to M4.

=======  =====  =======  ============================================  ====  =========  =========  =====  ==========  ==========
copy     width  station  top wire (um)                                 over  setup 1.0  setup 1.1  hold   margin 1.0  margin 1.1
=======  =====  =======  ============================================  ====  =========  =========  =====  ==========  ==========
u_lane0  287    none     M2 25, M3 6, M4 15, M5 3151, M6 13, M7 109    none  493.2      402.2      101.0  154.7       136.5
u_lane1  287    none     M5 3232, M6 0, M7 33                          none  506.4      415.4      83.8   203.9       185.7
u_lane2  287    none     M2 109, M3 70, M4 111, M5 3177, M6 23, M7 17  none  518.8      427.8      74.0   153.7       135.5
u_lane3  287    none     M2 36, M3 16, M4 11, M5 3249, M6 6            none  521.2      430.2      68.6   173.0       154.8
=======  =====  =======  ============================================  ====  =========  =========  =====  ==========  ==========

Rewrite
-------

Lane to output station: ``rw_valid``, ``rw_last`` and ``rw_data[255:0]``.
Lane 0 sends its rewrites over lane 1 on M6 to the east column, as planned,
with about 13,050 um of M6. Lane 2's output station stands in the south middle
column at lane 2's east edge, so this stage passes over no partition. Its
rewrites cross lane 3 on M6 after the station, on their way to the ``rw2_*``
pins, under the top's output delay. Lanes 1 and 3 reach the east column
straight. Lane 0's copy has the lowest setup slack of any functional stage
across a partition boundary.

=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
copy     width  station    top wire (um)                                          over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
=======  =====  =========  =====================================================  =======  =========  =========  ====  ==========  ==========
u_lane0  258    u_output0  M2 4786, M3 4754, M4 6208, M5 4929, M6 13051, M7 5126  u_lane1  310.5      219.5      89.7  159.8       105.2
u_lane1  258    u_output1  M2 1958, M3 1519, M4 3314, M5 617, M6 129, M7 22       none     560.4      469.4      45.2  377.0       322.4
u_lane2  258    u_output2  M2 1618, M3 2775, M4 2192, M5 1901, M6 151, M7 556     none     479.1      388.1      42.8  331.1       276.5
u_lane3  258    u_output3  M2 2299, M3 838, M4 2845, M5 179, M6 85                none     586.1      495.1      45.7  411.6       357.0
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
u_lane0   77     u_table_controller  M2 1895, M3 840, M4 2181, M5 713, M6 1067, M7 246  u_lane0  495.3      404.3      85.5  325.6       271.0
u_lane1   77     u_table_controller  M2 716, M3 623, M4 1467, M5 685, M6 985, M7 260    none     525.1      434.1      78.8  340.9       286.3
u_lane2   77     u_south_station2    M2 473, M3 482, M4 679, M5 314, M6 519, M7 207     u_lane2  552.1      461.1      80.5  385.6       331.0
u_lane3   77     u_south_station3    M2 739, M3 490, M4 810, M5 153, M6 400, M7 63      none     531.9      440.9      76.5  366.1       311.5
u_policy  81     u_table_controller  M2 988, M3 1015, M4 1685, M5 836, M6 1066, M7 263  none     527.1      436.1      79.0  328.1       273.5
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
of 515.4 ps at 1.1 GHz. From lane 2 to its station it is now 135.7 ps. As on
the write bus, the stage from a south station to the controller is left to
flat timing and sign-off.

========  =====  ==================  =============================================  =======  =========  =========  ====  ==========  ==========
copy      width  station             top wire (um)                                  over     setup 1.0  setup 1.1  hold  margin 1.0  margin 1.1
========  =====  ==================  =============================================  =======  =========  =========  ====  ==========  ==========
u_lane0   34     u_table_controller  M2 255, M3 46, M4 370, M5 80, M6 1002, M7 157  u_lane0  593.6      502.6      63.8  420.3       365.7
u_lane1   34     u_table_controller  M2 43, M3 35, M4 213, M5 76, M6 275, M7 125    none     633.0      542.0      51.8  426.6       372.0
u_lane2   34     u_south_station2    M2 71, M3 62, M4 135, M5 116, M6 360, M7 423   none     594.7      503.7      53.4  434.3       379.7
u_lane3   34     u_south_station3    M2 101, M3 59, M4 336, M5 136, M6 346, M7 120  none     601.2      510.2      54.1  454.7       400.1
u_policy  35     u_table_controller  M2 7, M3 62, M4 125, M5 261, M6 95, M7 154     none     632.2      541.2      61.7  435.3       380.7
========  =====  ==================  =============================================  =======  =========  =========  ====  ==========  ==========

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` of each partition come straight from
the north-edge pins (4 chains a lane, 6 in the policy), so the stage runs from
a port to a partition register or from a partition register to a port. Such a
stage has no share of the top, since the top's port constraints bound it. In
``func`` the chains are idle, but these paths are still timed. The worst runs
from a register of ``u_lane3`` to ``scan_out[14]``, with 126.5 ps at 1.0 GHz
and 53.7 ps at 1.1 GHz. It is the worst setup path of the flat design at
1.0 GHz, while at 1.1 GHz a rewrite output of output station 2 comes first.
The scan inputs have no budget in ``func``, since ``scan_en`` is held low
there, and they are held to the partitions' budget in ``shift`` ("Guayas-HES
port budgets", Evidence in every placed context). In ``shift`` the period is
10 ns at both grades, and the same path keeps 7,326.5 ps at the slow corner.

========  =====  ==============================================  =================  =========  =========  =====
copy      width  top wire (um)                                   over               setup 1.0  setup 1.1  hold
========  =====  ==============================================  =================  =========  =========  =====
u_lane0   9      M2 92, M3 208, M4 102, M5 216, M6 373, M7 366   u_lane0            225.7      152.9      96.1
u_lane1   9      M2 7, M3 116, M4 13, M5 223, M6 430, M7 453     u_lane1            305.7      232.9      81.2
u_lane2   9      M2 129, M3 439, M4 318, M5 618, M6 292, M7 932  u_lane0, u_policy  149.3      76.5       153.5
u_lane3   9      M2 49, M3 281, M4 54, M5 223, M6 525, M7 1590   u_lane1, u_policy  126.5      53.7       161.1
u_policy  13     M2 104, M3 468, M4 81, M5 390, M6 40, M7 2021   u_policy           186.9      114.1      144.4
========  =====  ==============================================  =================  =========  =========  =====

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
u_lane0   1      ``partition_rst_n``   M2 53, M3 12, M4 2, M5 1                 none  549.4      458.4      119.7  376.6       322.0
u_lane1   1      ``partition_rst_n``   M2 10, M3 10, M4 26, M5 12, M6 0         none  590.8      499.8      99.4   415.1       360.5
u_lane2   1      ``u_south_station2``  M2 22, M3 22, M4 6, M5 7, M6 6           none  556.9      465.9      120.3  380.0       325.4
u_lane3   1      ``u_south_station3``  M2 12, M3 16, M4 10, M5 13, M6 27, M7 0  none  564.8      473.8      115.1  387.3       332.7
u_policy  1      ``partition_rst_n``   M2 10, M3 10, M4 26, M5 12, M6 0         none  638.4      547.4      81.2   392.5       337.9
========  =====  ====================  =======================================  ====  =========  =========  =====  ==========  ==========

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
repeaters and wire take 358.0 ps to ``u_intake1.credits[2]``, whose setup time
is 25.7 ps and whose clock arrives 5.3 ps after lane 1's mean. The top's part
is therefore 388.9 ps, since the report adds the terms before it rounds them.
It leaves 181.1 ps of the 570 ps share at 1.0 GHz and 126.5 ps of the
515.4 ps share at 1.1 GHz, which the stage keeps even if lane 1 uses its whole
output budget. The parts do not depend on the period, only the shares do.

The target fails after both grades if a stage is over its share or a port or
path can't be read. On the layout of commit 9c59f8e every stage is within its
share at both grades. The worst stage of each bus, in ps:

===========  =====================================  =====  ==============  ==============
bus          stage                                  part   margin 1.0 GHz  margin 1.1 GHz
===========  =====================================  =====  ==============  ==============
descriptor   ``u_lane1`` to ``u_intake1`` (credit)  388.9  181.1           126.5
request      ``u_lane1`` to ``u_policy``            55.6   144.4           126.2
response     ``u_policy`` to ``u_lane2``            46.3   153.7           135.5
rewrite      ``u_lane0`` to ``u_output0``           410.2  159.8           105.2
table write  table controller to ``u_lane0``        274.4  325.6           271.0
table read   ``u_lane0`` to table controller        149.7  420.3           365.7
reset        ``partition_rst_n`` to ``u_lane0``     223.4  376.6           322.0
===========  =====================================  =====  ==============  ==============

The tightest stage at 1.0 GHz is lane 1's request to the policy, with
144.4 ps. It only crosses the policy channel, but its share is the 20% of a
stage between two partitions. That share falls by only 18.2 ps at 1.1 GHz,
where the stage keeps 126.2 ps, while the share of a stage into a top register
falls by 54.5 ps. At 1.1 GHz lane 0's rewrites to their output station are
therefore the tightest, with 105.2 ps. On the layout of release 1.1 the
tightest was lane 3's table read, with 48.7 ps at 1.1 GHz, and the south
stations took the table copies of lanes 2 and 3 off the list. The report was
seen to fail on that layout: timed at 800 ps, where the share of an output
stage falls to 450 ps, it failed on lane 3's table read by 16.7 ps while that
path still had 52.8 ps of flat slack.

Open points
-----------

The figures rest on the platform's typical-only SRAM views with a 10% derate,
so they are estimates. The clock skew over both levels, which every stage
above sees, reads 76.5 ps against 100 ps on the same layout, with 470.5 ps of
insertion against 590 ps at the latest sink, a register of intake station 3
(flat clock report, slow corner, ``func``, derated). The worst clock-tree slew
over both levels reads 64.5 ps against 80 ps, at a buffer of the policy's own
tree, and the top's tree reads at most 52.1 ps (the top's clock report). The
stages between the table controller and the south stations have no figure of
their own here, and flat timing holds them only as part of the top's paths.
