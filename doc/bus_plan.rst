Guayas-HES bus plan
===================

Every bus between two partitions, or between a partition and a station of the
top, is one register-to-register stage on ``clk``: each partition port is
driven by a register inside the partition and captured by a register at once
("Partition interfaces", first section). The top adds no station on the
lane-to-policy buses, the table bus or scan, so the plan's 21-cycle latency
bound keeps the three cycles it left for stations. The two stations that the
pipeline already counts are the intake station (edge 0, west channel) and the
output station (edge 16, east channel).

How the figures were made
-------------------------

All figures below come from the final run recorded in "First routed top", on
commit 9156453 with the layout scripts of this change. The lane is the one
routed from commit 0d1bf23, and the policy a copy of its route in progress
(its routed netlist, parasitics and views taken together). ``make
bus-report`` reads the flat design (each level's routed netlist and extracted
parasitics) in ``func`` and writes, for each bus and each copy:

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

Channels and layers
-------------------

The lanes block M1 to M5 and the policy M1 to M6, so the top crosses a lane on
M6 and M7 and the policy on M7 alone. The lane-to-policy buses use the policy
channels (11.34 um), where each lane pin lies straight across from its policy
pin. No standard-cell row stands under the request and response pin spans, so
those wires run straight on M5 and nothing needs to reach down through them.
The stations' registers sit in the outer half of the west and east channels and
the table port's in the upper two thirds of the north channel, leaving the
rest of each channel to their gates and to the repair buffers.

Descriptor
----------

Intake station to lane: ``desc_valid``, ``desc_data[63:0]``, and the credit
``desc_credit`` back. Lanes 1 and 3 take theirs over lanes 0 and 2 on M6, as
planned.

=======  =====  =========  ================================================  =======  =====  ====
copy     width  station    top wire (um)                                     over     setup  hold
=======  =====  =========  ================================================  =======  =====  ====
u_lane0  66     u_intake0  M2 199, M3 386, M4 236, M5 139, M6 19, M7 8       none     541.2  51.9
u_lane1  66     u_intake1  M2 812, M3 375, M4 1085, M5 143, M6 4278, M7 295  u_lane0  399.6  87.0
u_lane2  66     u_intake2  M2 207, M3 180, M4 276, M5 41, M6 17              none     539.2  57.8
u_lane3  66     u_intake3  M2 803, M3 428, M4 847, M5 199, M6 4494, M7 409   u_lane2  431.8  94.3
=======  =====  =========  ================================================  =======  =====  ====

Request
-------

Lane to policy: ``req_valid``, ``req_policy[9:0]``, ``req_class[1:0]``, and
``req_credit`` back from the policy. Straight across the policy channel on M5.

=======  =====  =======  ===============================  ====  =====  ====
copy     width  station  top wire (um)                    over  setup  hold
=======  =====  =======  ===============================  ====  =====  ====
u_lane0  14     none     M3 10, M4 1, M5 149              none  502.1  85.5
u_lane1  14     none     M2 1, M3 4, M4 9, M5 143, M7 11  none  490.1  98.2
u_lane2  14     none     M3 10, M5 126, M7 23             none  477.9  97.7
u_lane3  14     none     M3 10, M5 139, M7 9              none  484.6  98.4
=======  =====  =======  ===============================  ====  =====  ====

List response
-------------

Policy to lane: ``resp_valid``, ``resp_status[1:0]``, ``resp_length[4:0]``,
``resp_change[14:0]``, ``resp_template[7:0]`` and ``resp_list[255:0]``, 287
bits for ``LIST_DEPTH`` = 16. About 11 um of M5 a bit, with no buffer.

=======  =====  =======  ==================================  ====  =====  =====
copy     width  station  top wire (um)                       over  setup  hold
=======  =====  =======  ==================================  ====  =====  =====
u_lane0  287    none     M3 41, M4 1, M5 3076, M6 4, M7 148  none  459.2  112.0
u_lane1  287    none     M3 73, M4 4, M5 3159, M6 2, M7 33   none  467.1  99.1
u_lane2  287    none     M3 44, M4 2, M5 3198, M6 1, M7 20   none  512.6  92.3
u_lane3  287    none     M3 62, M4 8, M5 3154, M6 1, M7 45   none  455.9  90.8
=======  =====  =======  ==================================  ====  =====  =====

Rewrite
-------

Lane to output station: ``rw_valid``, ``rw_last`` and ``rw_data[255:0]``.
Lanes 0 and 2 send theirs over lanes 1 and 3 on M6, as planned, which is most
of the top's M6 wire.

=======  =====  =========  =====================================================  =======  =====  ====
copy     width  station    top wire (um)                                          over     setup  hold
=======  =====  =========  =====================================================  =======  =====  ====
u_lane0  258    u_output0  M2 1349, M3 3317, M4 2198, M5 4237, M6 20053, M7 3270  u_lane1  461.8  43.3
u_lane1  258    u_output1  M2 687, M3 1191, M4 921, M5 714, M6 119, M7 175        none     623.4  39.8
u_lane2  258    u_output2  M2 1677, M3 2426, M4 2051, M5 2833, M6 19695, M7 2383  u_lane3  503.5  47.0
u_lane3  258    u_output3  M2 566, M3 1293, M4 991, M5 1116, M6 190, M7 327       none     619.3  38.7
=======  =====  =========  =====================================================  =======  =====  ====

Table write
-----------

Table controller to each partition: ``tbl_valid``, ``tbl_op[2:0]``,
``tbl_index``, ``tbl_piece`` and ``tbl_data[63:0]`` (77 bits to a lane, 81 to
the policy with ``tbl_table`` and the wider index and piece). The plan left
its stations open. None is added: the longest copies, to lanes 2 and 3, run
from the north channel over lanes 0 and 1 and the policy on M7 and keep 135 ps
of setup slack. The bus takes no part in the 21-cycle latency.

========  =====  ==================  =====================================================  ===================================  =====  =====
copy      width  station             top wire (um)                                          over                                 setup  hold
========  =====  ==================  =====================================================  ===================================  =====  =====
u_lane0   77     u_table_controller  M2 1456, M3 978, M4 3651, M5 1341, M6 3150, M7 7362    u_lane0, u_lane1                     313.7  133.7
u_lane1   77     u_table_controller  M2 1050, M3 871, M4 2055, M5 1087, M6 2054, M7 7170    u_lane0, u_lane1                     385.3  131.1
u_lane2   77     u_table_controller  M2 2836, M3 2811, M4 6426, M5 5119, M6 6917, M7 12590  u_lane0, u_lane1, u_lane3, u_policy  135.2  206.1
u_lane3   77     u_table_controller  M2 1605, M3 2743, M4 5240, M5 5019, M6 5537, M7 12554  u_lane0, u_lane1, u_policy           150.1  194.0
u_policy  81     u_table_controller  M2 1415, M3 1251, M4 3544, M5 1470, M6 2849, M7 7204   u_lane0, u_lane1                     369.4  133.8
========  =====  ==================  =====================================================  ===================================  =====  =====

Table read
----------

Each partition to the table controller: ``tbl_rvalid``, ``tbl_rdata[31:0]``,
``tbl_done``, and ``tbl_uncorrectable`` from the policy. Separate wires from
every partition, on the same route as the write bus.

========  =====  ==================  ==================================================  ================  =====  =====
copy      width  station             top wire (um)                                       over              setup  hold
========  =====  ==================  ==================================================  ================  =====  =====
u_lane0   34     u_table_controller  M2 205, M3 84, M4 254, M5 96, M6 348, M7 3419       u_lane0           516.5  67.0
u_lane1   34     u_table_controller  M2 182, M3 477, M4 158, M5 389, M6 620, M7 2721     u_lane1           509.9  75.5
u_lane2   34     u_table_controller  M2 117, M3 4152, M4 938, M5 1399, M6 897, M7 3162   u_lane0           287.6  146.7
u_lane3   34     u_table_controller  M2 889, M3 4422, M4 1422, M5 1177, M6 850, M7 3170  u_lane1           269.7  172.6
u_policy  35     u_table_controller  M2 117, M3 1554, M4 192, M5 1032, M6 326, M7 1461   u_lane0, u_lane1  314.6  77.6
========  =====  ==================  ==================================================  ================  =====  =====

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` of each partition come straight from
the north-edge pins (4 chains a lane, 6 in the policy), so the stage is a port
to a partition register. In ``func`` these paths are timed although the chains
are idle there, and the south lanes' inputs arrive after their budget (see the
port budgets). In ``shift`` the period is 10 ns.

========  =====  =======  ===============================================  =================  =====  =====
copy      width  station  top wire (um)                                    over               setup  hold
========  =====  =======  ===============================================  =================  =====  =====
u_lane0   9      none     M2 11, M3 282, M4 98, M5 146, M6 300, M7 449     u_lane0, u_lane1   352.1  88.2
u_lane1   9      none     M2 6, M3 17, M4 11, M5 63, M6 70, M7 805         u_lane1            356.7  78.8
u_lane2   9      none     M2 148, M3 182, M4 187, M5 303, M6 827, M7 1641  u_lane0, u_lane1   118.1  172.9
u_lane3   9      none     M2 45, M3 457, M4 90, M5 483, M6 491, M7 1173    u_lane1            141.1  158.4
u_policy  13     none     M2 33, M3 331, M4 23, M5 241, M6 107, M7 2473    u_lane1, u_policy  204.4  134.4
========  =====  =======  ===============================================  =================  =====  =====

Reset
-----

``rst_n`` of every partition comes from one register of the top,
``partition_rst_n``, which the synchronized core reset drives.

========  =====  =======================================  ====  =====  =====
copy      width  top wire (um)                            over  setup  hold
========  =====  =======================================  ====  =====  =====
u_lane0   1      M2 3, M3 58, M4 14, M5 8, M6 68, M7 90   none  345.5  210.8
u_lane1   1      M2 3, M3 66, M4 48, M5 10, M6 83, M7 92  none  271.1  244.0
u_lane2   1      M2 4, M3 58, M4 11, M5 1, M6 40, M7 143  none  333.0  209.7
u_lane3   1      M2 9, M3 59, M4 42, M5 4, M6 84, M7 144  none  255.0  246.7
u_policy  1      M2 3, M3 66, M4 48, M5 11, M6 83, M7 92  none  260.3  243.7
========  =====  =======================================  ====  =====  =====

Open points
-----------

The figures rest on the policy as routed while its floorplan was still being
reworked, and on the platform's typical-only SRAM views with a 10% derate, so
they are estimates. The scan inputs of lanes 2 and 3 miss the lanes' input
budget in ``func`` by 38 and 4 ps while their stage still meets timing. The
clock skew over both levels, which every stage above sees, passed in this run
at 80.4 ps but came out between 80 and 134 ps in the earlier runs of the
same flow ("First routed top").
