Guayas-HES bus plan
===================

Every bus between two partitions, or between a partition and a station of the
top, is one register-to-register stage on ``clk``: each partition port is
driven by a register inside the partition and captured by a register at once
("Partition interfaces", first section). The top adds no station on the
lane-to-policy buses, the table bus or scan, so the plan's 21-cycle latency
bound keeps the three cycles it left for stations. The two stations that the
pipeline already counts are the intake station (edge 0) and the output station
(edge 16). Intake stations 0, 1 and 2 stand in the west column of their lane
row and output stations 0, 1 and 3 in the east column. Intake station 3 and
output station 2 stand in the south middle column, between lanes 2 and 3,
beside the lane pins that they serve ("Guayas-HES plan", Die and channels).

How the figures were made
-------------------------

All figures below come from the layout of commit b36e26d, in which every
level was rebuilt for the new floorplan, port hold budget and clock tree.
``make bus-report`` reads the flat design (each level's routed netlist and
extracted parasitics) in ``func`` and writes, for each bus and each copy:

* the width, counted as the partition's ports in the bus;
* the stations, the top's own registers at either end of the bus;
* the top's routed wire on each layer, in um, summed over the bus's nets
  and the buffers on them;
* the partitions that those wires pass over, leaving out a partition where a
  wire ends on its pin (so a bus reaching a pin from above its own partition
  also names it);
* the worst setup slack of a path through the bus at the slow corner and the
  worst hold slack at the fast corner, in ps, with the 5% derates and the
  partitions' own clock trees.

A top net that serves more than one copy counts in each of them, and a layer
shown with 0 um carries less than 0.5 um of wire. The partitions are timed
with their routed netlists here, not with the budget views that the top's
layout reads ("Guayas-HES port budgets", Budget).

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
Lane 1's bus crosses lane 0 on M6, as planned, with about 2,100 um of M6, and
is the slowest copy at 432.6 ps. Lane 3's intake station stands in the south
middle column at lane 3's west edge, so the stage from the station to lane 3
passes over no partition. Lane 3's descriptors cross lane 2 on M6 before the
station, between the ``desc3_*`` pins and the station's registers, and that
part is timed against the top's input delay rather than as a bus stage.

=======  =====  =========  =================================================  =======  =====  =====
copy     width  station    top wire (um)                                      over     setup  hold
=======  =====  =========  =================================================  =======  =====  =====
u_lane0  66     u_intake0  M2 196, M3 368, M4 333, M5 175, M6 136, M7 14      u_lane0  541.6  54.1
u_lane1  66     u_intake1  M2 1394, M3 433, M4 1967, M5 242, M6 2137, M7 203  u_lane0  432.6  103.5
u_lane2  66     u_intake2  M2 299, M3 126, M4 298, M5 4, M6 18, M7 3          u_lane2  548.9  52.9
u_lane3  66     u_intake3  M2 419, M3 150, M4 500, M5 4, M6 75                none     504.8  58.6
=======  =====  =========  =================================================  =======  =====  =====

Request
-------

Lane to policy: ``req_valid``, ``req_policy[9:0]``, ``req_class[1:0]``, and
``req_credit`` back from the policy. Straight across the policy channel, mostly
on M5.

=======  =====  =======  ======================================  ====  =====  ====
copy     width  station  top wire (um)                           over  setup  hold
=======  =====  =======  ======================================  ====  =====  ====
u_lane0  14     none     M2 4, M3 63, M4 11, M5 94               none  467.5  95.3
u_lane1  14     none     M2 2, M3 33, M4 14, M5 115, M6 1, M7 9  none  467.1  90.0
u_lane2  14     none     M2 7, M3 44, M4 6, M5 102, M6 0, M7 11  none  501.0  73.1
u_lane3  14     none     M2 5, M3 25, M4 6, M5 111, M6 0, M7 23  none  496.9  69.1
=======  =====  =======  ======================================  ====  =====  ====

List response
-------------

Policy to lane: ``resp_valid``, ``resp_status[1:0]``, ``resp_length[4:0]``,
``resp_change[14:0]``, ``resp_template[7:0]`` and ``resp_list[255:0]``, 287
bits for ``LIST_DEPTH`` = 16. About 11 um of M5 a bit, straight across the
channel. The copy to lane 1 uses only M5 and M7, and no copy has more than
235 um of wire on M2 to M4.

=======  =====  =======  =========================================  ====  =====  ====
copy     width  station  top wire (um)                              over  setup  hold
=======  =====  =======  =========================================  ====  =====  ====
u_lane0  287    none     M2 15, M3 10, M4 15, M5 3210, M6 0, M7 44  none  479.3  86.4
u_lane1  287    none     M5 3221, M6 0, M7 44                       none  490.0  76.1
u_lane2  287    none     M2 92, M3 65, M4 63, M5 3198               none  480.2  76.8
u_lane3  287    none     M2 69, M3 77, M4 89, M5 3186               none  505.6  78.7
=======  =====  =======  =========================================  ====  =====  ====

Rewrite
-------

Lane to output station: ``rw_valid``, ``rw_last`` and ``rw_data[255:0]``.
Lane 0 sends its rewrites over lane 1 on M6 to the east column, as planned,
with about 15,100 um of M6. Lane 2's output station stands in the south middle
column at lane 2's east edge, so this stage passes over no partition. Its
rewrites cross lane 3 on M6 after the station, on their way to the ``rw2_*``
pins, under the top's output delay. Lanes 1 and 3 reach the east column
straight.

=======  =====  =========  =====================================================  =======  =====  ====
copy     width  station    top wire (um)                                          over     setup  hold
=======  =====  =========  =====================================================  =======  =====  ====
u_lane0  258    u_output0  M2 2707, M3 2042, M4 6082, M5 2368, M6 15094, M7 1205  u_lane1  452.8  81.7
u_lane1  258    u_output1  M2 1828, M3 1160, M4 3323, M5 401, M6 281, M7 26       none     629.4  41.8
u_lane2  258    u_output2  M2 1505, M3 2544, M4 2352, M5 2356, M6 208, M7 866     none     533.5  42.1
u_lane3  258    u_output3  M2 2097, M3 746, M4 2908, M5 230, M6 234, M7 0         none     609.1  43.6
=======  =====  =========  =====================================================  =======  =====  ====

Table write
-----------

Table controller to each partition: ``tbl_valid``, ``tbl_op[2:0]``,
``tbl_index``, ``tbl_piece`` and ``tbl_data[63:0]`` (77 bits to a lane, 81 to
the policy with ``tbl_table`` and the wider index and piece). The plan left
its stations open. None is added. The bus leaves the table port in the north
middle column and runs down that column. The copies to lanes 0 and 1 and to the
policy turn into the north policy channel and pass over no partition. The
copies to lanes 2 and 3 go on over the policy on M7 and along the south
channel, and keep 383.3 and 379.0 ps of setup slack. The bus takes no part in
the 21-cycle latency.

========  =====  ==================  ====================================================  ========  =====  =====
copy      width  station             top wire (um)                                         over      setup  hold
========  =====  ==================  ====================================================  ========  =====  =====
u_lane0   77     u_table_controller  M2 1193, M3 617, M4 1453, M5 544, M6 2031, M7 558     none      474.5  87.4
u_lane1   77     u_table_controller  M2 653, M3 663, M4 1629, M5 496, M6 1735, M7 335      none      470.3  79.9
u_lane2   77     u_table_controller  M2 1208, M3 1842, M4 3047, M5 3230, M6 5336, M7 7642  u_policy  383.3  152.0
u_lane3   77     u_table_controller  M2 983, M3 1755, M4 3001, M5 3248, M6 5475, M7 7758   u_policy  379.0  129.3
u_policy  81     u_table_controller  M2 779, M3 737, M4 1541, M5 608, M6 1616, M7 324      none      500.8  75.7
========  =====  ==================  ====================================================  ========  =====  =====

Table read
----------

Each partition to the table controller: ``tbl_rvalid``, ``tbl_rdata[31:0]``,
``tbl_done``, and ``tbl_uncorrectable`` from the policy. Separate wires from
every partition. The copies from lanes 0, 1 and 3 and from the policy take the
route of the write bus. The copy from lane 2 does not cross the policy. It
runs around the policy band, with 3,468 of its 8,669 um on M3, and reaches the
table port over lane 0. With 126.4 ps of setup slack it is the tightest
functional stage of the top and the worst path across any partition boundary
in ``func`` at the slow corner, but it still needs no station.

========  =====  ==================  =================================================  ========  =====  =====
copy      width  station             top wire (um)                                      over      setup  hold
========  =====  ==================  =================================================  ========  =====  =====
u_lane0   34     u_table_controller  M2 567, M3 101, M4 607, M5 128, M6 653, M7 204     u_lane0   566.4  50.0
u_lane1   34     u_table_controller  M2 39, M3 37, M4 132, M5 79, M6 267, M7 222        none      644.0  50.3
u_lane2   34     u_table_controller  M2 662, M3 3468, M4 856, M5 1711, M6 1487, M7 485  u_lane0   126.4  138.1
u_lane3   34     u_table_controller  M2 367, M3 433, M4 244, M5 421, M6 35, M7 4690     u_policy  460.0  108.2
u_policy  35     u_table_controller  M2 42, M3 76, M4 67, M5 256, M6 61, M7 380         none      622.5  60.0
========  =====  ==================  =================================================  ========  =====  =====

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` of each partition come straight from
the north-edge pins (4 chains a lane, 6 in the policy), so the stage runs from
a port to a partition register or from a partition register to a port. In
``func`` the chains are idle, but these paths are still timed. The worst is
``scan_in[21]`` to a scan data pin of ``u_policy``, with 128.5 ps, and
``scan_in[11]`` into ``u_lane2`` follows with 130.8 ps. The scan inputs have
no budget in ``func``, since ``scan_en`` is held low there, and they are
held to the partitions' budget in ``shift`` ("Guayas-HES port budgets",
Evidence in every placed context). In ``shift`` the period is 10 ns, and the
worst scan stage, the same path of ``u_policy``, keeps 7,328.5 ps at the slow
corner.

========  =====  =======  ===============================================  ==========================  =====  =====
copy      width  station  top wire (um)                                    over                        setup  hold
========  =====  =======  ===============================================  ==========================  =====  =====
u_lane0   9      none     M2 185, M3 231, M4 108, M5 295, M6 288, M7 258   u_lane0                     187.9  103.7
u_lane1   9      none     M2 6, M3 180, M4 50, M5 125, M6 285, M7 465      u_lane1                     300.1  54.9
u_lane2   9      none     M2 331, M3 872, M4 308, M5 709, M6 271, M7 425   u_lane0                     130.8  169.9
u_lane3   9      none     M2 82, M3 692, M4 277, M5 372, M6 313, M7 926    u_lane1, u_policy           157.5  145.9
u_policy  13     none     M2 100, M3 726, M4 148, M5 478, M6 403, M7 1768  u_lane0, u_lane2, u_policy  128.5  116.8
========  =====  =======  ===============================================  ==========================  =====  =====

Reset
-----

``rst_n`` of every partition comes from one register of the top,
``partition_rst_n``, which the synchronized core reset drives. No reset wire
passes over a partition.

========  =====  =========================================  ====  =====  =====
copy      width  top wire (um)                              over  setup  hold
========  =====  =========================================  ====  =====  =====
u_lane0   1      M2 8, M3 24, M4 12, M5 102, M6 167, M7 49  none  462.8  173.0
u_lane1   1      M2 8, M3 24, M4 14, M5 102, M6 195, M7 51  none  447.0  180.8
u_lane2   1      M2 7, M3 12, M4 9, M5 16, M6 65, M7 20     none  616.0  96.4
u_lane3   1      M2 25, M3 12, M4 22, M5 3, M6 40, M7 1     none  543.8  125.3
u_policy  1      M2 8, M3 24, M4 11, M5 95, M6 127, M7 47   none  474.2  175.9
========  =====  =========================================  ====  =====  =====

Share of the top
----------------

The port budgets split every stage through a partition port at the
partitions' mean clock arrivals ("Guayas-HES port budgets", Budget). A
launching partition drives its output by 40% of the period and a receiving
partition takes its input at 60%, so the top keeps what lies between.
``make bus-report`` holds the top's part of every stage to that share, at both
grades.

=====================================  =====================================  =======  =======
stage                                  share                                  1.0 GHz  1.1 GHz
=====================================  =====================================  =======  =======
partition output to a top register     60% less the 30 ps setup uncertainty   570      515.4
top register to a partition input      60%                                    600      545.4
partition output to a partition input  20%                                    200      181.8
=====================================  =====================================  =======  =======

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

For example, on the table read bus from lane 2 at 1.1 GHz, ``tbl_rdata[16]``
leaves 263.9 ps after lane 2's mean clock arrival of 409.2 ps. The top's
repeaters and wire take 409.7 ps to ``u_table_controller.lane_rdata[80]``,
whose setup time is 33.4 ps and whose clock arrives 4.2 ps after lane 2's
mean. The top's part is therefore 438.9 ps against 515.4 ps, and the stage
would keep 76.5 ps even if lane 2 used the whole 363.6 ps of its output
budget. The parts do not depend on the period, only the shares do.

The target writes ``build/pnr/bus_report.txt`` for 1.0 GHz and
``build/pnr/bus_report_g1100.txt`` for 1.1 GHz. It fails after both grades if
a stage is over its share or a port or path can't be read. On the layout of
release 1.1 every stage is within its share at both grades. The worst stage of
each bus, in ps:

============  ===================================  =====  ==============  ==============
bus           stage                                part   margin 1.0 GHz  margin 1.1 GHz
============  ===================================  =====  ==============  ==============
descriptor    ``u_lane1`` to ``u_intake1``         378.6  191.4           136.8
request       ``u_lane3`` to ``u_policy``          45.5   154.5           136.3
response      ``u_policy`` to ``u_lane2``          120.9  79.1            60.9
rewrite       ``u_lane0`` to ``u_output0``         336.9  233.1           178.5
table write   table controller to ``u_lane2``      380.3  219.7           165.1
table read    ``u_lane3`` to table controller      466.7  103.3           48.7
reset         ``partition_rst_n`` to ``u_lane0``   334.3  265.7           211.1
============  ===================================  =====  ==============  ==============

The worst descriptor stage is the credit that lane 1 returns to its intake
station. The table read bus from lane 3 is the tightest stage, ahead of the
copy from lane 2. Timed at 800 ps, where its share falls to 450 ps, the report
fails on lane 3's copy by 16.7 ps while that path still has 52.8 ps of flat
slack.

Open points
-----------

The figures rest on the platform's typical-only SRAM views with a 10% derate,
so they are estimates. The clock skew over both levels, which every stage
above sees, reads 90.8 ps against 100 ps on the same layout, with 492.4 ps of
insertion against 590 ps at the latest sink, a register of the table
controller (flat clock report, slow corner, ``func``, derated). The top's tree
aims at 40 ps of slew in place of 70, because a slow edge at a lane's clock pin
moved the insertion inside that lane. The worst clock-tree slew over both
levels reads 68.5 ps against 80 ps, at a leaf buffer of the policy. The clock
reaches the lanes' pins at 254.2 to 269.5 ps and the policy's at 188.4 ps
(late, derated). Skew, insertion and slew were read at the slow corner in
``func`` only.
