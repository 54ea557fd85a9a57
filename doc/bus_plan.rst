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

All figures below come from the top rebuilt at commit 43dd723. ``make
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
The stations' registers sit in the outer half of the west and east channels and
the table port's in the upper two thirds of the north channel, leaving the
rest of each channel to their gates and to the repair buffers.

Descriptor
----------

Intake station to lane: ``desc_valid``, ``desc_data[63:0]``, and the credit
``desc_credit`` back. Lanes 1 and 3 take theirs over lanes 0 and 2 on M6, as
planned.

=======  =====  =========  ================================================  =======  =====  =====
copy     width  station    top wire (um)                                     over     setup  hold
=======  =====  =========  ================================================  =======  =====  =====
u_lane0  66     u_intake0  M2 170, M3 345, M4 242, M5 168, M6 130, M7 32     u_lane0  514.2  49.5
u_lane1  66     u_intake1  M2 915, M3 449, M4 1112, M5 205, M6 4138, M7 329  u_lane0  426.0  101.0
u_lane2  66     u_intake2  M2 232, M3 188, M4 246, M5 61, M6 93, M7 2        u_lane2  536.6  66.4
u_lane3  66     u_intake3  M2 1108, M3 597, M4 877, M5 280, M6 4157, M7 519  u_lane2  418.5  97.3
=======  =====  =========  ================================================  =======  =====  =====

Request
-------

Lane to policy: ``req_valid``, ``req_policy[9:0]``, ``req_class[1:0]``, and
``req_credit`` back from the policy. Straight across the policy channel, mostly
on M5.

=======  =====  =======  ========================================  ====  =====  =====
copy     width  station  top wire (um)                             over  setup  hold
=======  =====  =======  ========================================  ====  =====  =====
u_lane0  14     none     M2 6, M3 60, M4 4, M5 97, M6 0, M7 1      none  499.7  84.2
u_lane1  14     none     M2 11, M3 25, M4 18, M5 122, M6 1, M7 11  none  460.0  101.2
u_lane2  14     none     M3 10, M4 0, M5 126, M6 0, M7 23          none  471.4  94.6
u_lane3  14     none     M2 1, M3 49, M4 3, M5 110                 none  472.3  98.4
=======  =====  =======  ========================================  ====  =====  =====

List response
-------------

Policy to lane: ``resp_valid``, ``resp_status[1:0]``, ``resp_length[4:0]``,
``resp_change[14:0]``, ``resp_template[7:0]`` and ``resp_list[255:0]``, 287
bits for ``LIST_DEPTH`` = 16. About 11 um of M5 a bit. Timing repair put
buffers on part of the bits, most of them in the copy to lane 0, and placed
them in the channel rows at either end of the pin span. That is where this
copy's wire on M2 to M4 comes from.

=======  =====  =======  ==============================================  ====  =====  =====
copy     width  station  top wire (um)                                   over  setup  hold
=======  =====  =======  ==============================================  ====  =====  =====
u_lane0  287    none     M2 784, M3 744, M4 632, M5 2481, M6 87, M7 101  none  418.6  112.0
u_lane1  287    none     M2 57, M3 108, M4 22, M5 3145, M6 8, M7 15      none  430.5  99.0
u_lane2  287    none     M2 9, M3 53, M4 10, M5 3199, M6 1, M7 9         none  515.1  95.6
u_lane3  287    none     M2 159, M3 221, M4 89, M5 2985, M6 1, M7 60     none  436.0  91.1
=======  =====  =======  ==============================================  ====  =====  =====

Rewrite
-------

Lane to output station: ``rw_valid``, ``rw_last`` and ``rw_data[255:0]``.
Lanes 0 and 2 send theirs over lanes 1 and 3 on M6, as planned, about
16,000 um of M6 each.

=======  =====  =========  =====================================================  =======  =====  ====
copy     width  station    top wire (um)                                          over     setup  hold
=======  =====  =========  =====================================================  =======  =====  ====
u_lane0  258    u_output0  M2 3311, M3 6215, M4 3789, M5 5819, M6 16615, M7 2978  u_lane1  436.7  41.1
u_lane1  258    u_output1  M2 688, M3 990, M4 852, M5 505, M6 194, M7 270         u_lane1  635.7  33.5
u_lane2  258    u_output2  M2 4323, M3 3993, M4 3295, M5 4057, M6 15773, M7 2644  u_lane3  476.4  48.5
u_lane3  258    u_output3  M2 503, M3 1209, M4 945, M5 986, M6 220, M7 313        none     621.9  36.0
=======  =====  =========  =====================================================  =======  =====  ====

Table write
-----------

Table controller to each partition: ``tbl_valid``, ``tbl_op[2:0]``,
``tbl_index``, ``tbl_piece`` and ``tbl_data[63:0]`` (77 bits to a lane, 81 to
the policy with ``tbl_table`` and the wider index and piece). The plan left
its stations open. None is added. The longest copies, to lanes 2 and 3, run
from the north channel over lanes 0 and 1 on M6 and M7 and over the policy on
M7, and keep 324.3 and 333.2 ps of setup slack. The bus takes no part in the
21-cycle latency.

========  =====  ==================  ====================================================  ==========================  =====  =====
copy      width  station             top wire (um)                                         over                        setup  hold
========  =====  ==================  ====================================================  ==========================  =====  =====
u_lane0   77     u_table_controller  M2 648, M3 449, M4 2654, M5 1195, M6 5187, M7 8321    u_lane0, u_lane1            380.8  133.3
u_lane1   77     u_table_controller  M2 424, M3 397, M4 1748, M5 870, M6 3095, M7 8020     u_lane0, u_lane1            400.0  124.2
u_lane2   77     u_table_controller  M2 332, M3 578, M4 4761, M5 5366, M6 10252, M7 14594  u_lane0, u_lane1, u_policy  324.3  182.2
u_lane3   77     u_table_controller  M2 321, M3 556, M4 4369, M5 5360, M6 10038, M7 14727  u_lane0, u_lane1, u_policy  333.2  184.1
u_policy  81     u_table_controller  M2 429, M3 589, M4 2311, M5 1274, M6 3974, M7 8326    u_lane0, u_lane1            441.1  120.4
========  =====  ==================  ====================================================  ==========================  =====  =====

Table read
----------

Each partition to the table controller: ``tbl_rvalid``, ``tbl_rdata[31:0]``,
``tbl_done``, and ``tbl_uncorrectable`` from the policy. Separate wires from
every partition, on the same route as the write bus. The copies from the south
lanes are the tightest functional stages of the top, with 192.7 and 128.5 ps
of setup slack, and need no station either.

========  =====  ==================  ==================================================  =================  =====  =====
copy      width  station             top wire (um)                                       over               setup  hold
========  =====  ==================  ==================================================  =================  =====  =====
u_lane0   34     u_table_controller  M2 201, M3 99, M4 228, M5 94, M6 421, M7 3403       u_lane0            496.0  76.0
u_lane1   34     u_table_controller  M2 421, M3 520, M4 169, M5 454, M6 551, M7 2685     u_lane1            483.9  74.8
u_lane2   34     u_table_controller  M2 436, M3 2298, M4 1114, M5 2672, M6 453, M7 3729  u_lane0, u_policy  192.7  158.1
u_lane3   34     u_table_controller  M2 963, M3 4327, M4 967, M5 1299, M6 1147, M7 3123  u_lane1            128.5  157.5
u_policy  35     u_table_controller  M2 233, M3 1908, M4 131, M5 1177, M6 287, M7 874    u_lane0, u_lane1   277.4  109.8
========  =====  ==================  ==================================================  =================  =====  =====

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` of each partition come straight from
the north-edge pins (4 chains a lane, 6 in the policy), so the stage runs from
a port to a partition register or from a partition register to a port. In
``func`` the chains are idle, but these paths are still timed. The worst is the
end of a chain of ``u_lane2`` to the top's ``scan_out[8]``, with 60.4 ps, which
is also the worst setup path of the flat design in ``func`` at the slow
corner. The scan inputs
have no budget in ``func``, since ``scan_en`` is held low there, and they are
held to the partitions' budget in ``shift`` ("Guayas-HES port budgets",
Evidence in every placed context). In ``shift`` the period is 10 ns, and the
worst scan stage, the same path of ``u_lane2``, keeps 7,260.4 ps at the slow
corner.

========  =====  =======  ===============================================  ==========================  =====  =====
copy      width  station  top wire (um)                                    over                        setup  hold
========  =====  =======  ===============================================  ==========================  =====  =====
u_lane0   9      none     M2 19, M3 146, M4 24, M5 152, M6 367, M7 585     u_lane0, u_lane1            331.4  80.7
u_lane1   9      none     M2 4, M3 15, M4 4, M5 58, M6 41, M7 806          u_lane1                     374.0  71.9
u_lane2   9      none     M2 149, M3 401, M4 330, M5 308, M6 418, M7 1423  u_lane0, u_lane1, u_policy  60.4   155.2
u_lane3   9      none     M2 88, M3 365, M4 247, M5 316, M6 508, M7 1420   u_lane1                     151.9  139.0
u_policy  13     none     M2 48, M3 515, M4 121, M5 327, M6 87, M7 2205    u_lane1, u_policy           182.3  134.3
========  =====  =======  ===============================================  ==========================  =====  =====

Reset
-----

``rst_n`` of every partition comes from one register of the top,
``partition_rst_n``, which the synchronized core reset drives. Lanes 2 and 3
share one net of its tree, as do lane 1 and the policy, so each pair reads the
same wire.

========  =====  ========================================  ====  =====  =====
copy      width  top wire (um)                             over  setup  hold
========  =====  ========================================  ====  =====  =====
u_lane0   1      M2 1, M3 3, M4 6, M5 93, M6 73, M7 35     none  517.6  150.1
u_lane1   1      M2 1, M3 3, M4 16, M5 94, M6 114, M7 47   none  457.8  184.8
u_lane2   1      M2 42, M3 5, M4 7, M5 139, M6 101, M7 58  none  473.9  164.1
u_lane3   1      M2 42, M3 5, M4 7, M5 139, M6 101, M7 58  none  452.5  184.1
u_policy  1      M2 1, M3 3, M4 16, M5 94, M6 114, M7 47   none  545.6  153.8
========  =====  ========================================  ====  =====  =====

Open points
-----------

The figures rest on the platform's typical-only SRAM views with a 10% derate,
so they are estimates. The clock skew over both levels, which every stage
above sees, reads 83.2 ps against 100 ps in this run, with 385.1 ps of
insertion against 590 ps (flat clock report, slow corner, ``func``). The top's
tree now aims at 40 ps of slew in place of 70, because a slow edge at a lane's
clock pin moved the insertion inside that lane. The clock reaches the lanes'
pins at 193.1 to 204.1 ps and the policy's at 130.5 ps (late, derated). This
skew has been read on the rebuilt top only.
