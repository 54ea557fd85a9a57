Guayas-HES port budgets
=======================

Each hardened partition (``hes_lane``, placed four times, and ``hes_policy``)
is closed on its own against one port budget, and the top is closed against
the partitions' timing views. Since every partition port is registered inside
the partition, a bus between two partitions, or between a partition and a
station of the top, is one stage of one ``clk`` period, and the budget splits
that stage in three.

Budget
------

Times count from the mean clock arrival at the registers of the partition
that owns the port, so that the partition's own tree is part of the budget.

====================  ==============================  =====================
port                  constraint in the partition     at 1 GHz
====================  ==============================  =====================
input, latest         arrives by 60% of the period    600 ps after the mean
input, earliest       changes no earlier than -20 ps  20 ps before the mean
output, latest        leaves by 40% of the period     400 ps after the mean
output, earliest      holds to the edge               0 ps
====================  ==============================  =====================

The 60% and 40% follow from the split of one stage: 40% for the launching
partition from its register to its pin, 20% for the top's wire and repeaters
and the skew between the two partitions, and 40% for the receiving partition,
which leaves it about 350 ps after the 30 ps of setup uncertainty and the flop's
setup time. A station of the top, which is itself the register at one end,
gets the whole 60% on its side.

The 20% of the top covers the longest hop of any placed copy: a lane pin across
the 11.34 um policy channel, or a descriptor or rewrite bus carried over the
neighbouring lane on M6 to its station, about 85 um. The lane's own paths do
not change with its place or orientation, so one budget serves all four copies.

For hold, the plan gives 50 ps of skew between partitions at the slow corner,
which is about 25 ps at the fast one, and the launching side keeps 8 ps of hold
margin. An input may therefore change 20 ps before the receiving partition's
mean clock arrival, and each partition repairs the hold of its own inputs.
The shares scale with the period in ``shift``, and the hold figures stay.

Evidence in every placed context
--------------------------------

``make flat-timing`` times the flat design, with every level's routed netlist
and extracted parasitics, and reads the arrival at each port of each copy
against the mean clock arrival of that copy's registers. The copies cover
every placed context: ``u_lane0`` (north-west, R0), ``u_lane1`` (north-east,
R0), ``u_lane2`` (south-west, mirrored about the x axis), ``u_lane3``
(south-east, mirrored) and ``u_policy``. The figures are from the final run in
"First routed top", in ``func``, with the latest arrivals at the slow corner
and the earliest at the fast one. A value is the port with the worst arrival
and its time in ps from the mean.

Latest arrivals, slow corner:

========  =======  ========================  ========================
copy      mean     latest input (<= 600)     latest output (<= 400)
========  =======  ========================  ========================
u_lane0   317.8    ``tbl_data[54]`` 442.2    ``tbl_rdata[4]`` 232.5
u_lane1   319.3    ``rst_n`` 467.1           ``tbl_rdata[4]`` 242.2
u_lane2   315.5    ``scan_in[3]`` 637.9      ``tbl_rdata[4]`` 246.3
u_lane3   319.1    ``scan_in[1]`` 604.0      ``tbl_rdata[4]`` 245.7
u_policy  317.4    ``rst_n`` 545.4           ``resp3_template[3]`` 292.8
========  =======  ========================  ========================

Earliest arrivals, fast corner:

========  =======  ========================  ========================
copy      mean     earliest input (>= -20)   earliest output (>= 0)
========  =======  ========================  ========================
u_lane0   190.8    ``scan_in[1]`` 33.2       ``rw_data[92]`` 36.1
u_lane1   191.7    ``scan_in[0]`` 25.5       ``rw_data[41]`` 36.4
u_lane2   196.3    ``desc_valid`` 39.2       ``rw_data[62]`` 35.2
u_lane3   198.5    ``resp_list[58]`` 39.2    ``rw_data[41]`` 34.8
u_policy  191.1    ``req0_class[1]`` 42.8    ``resp1_length[1]`` 43.0
========  =======  ========================  ========================

Every output leaves within its 40% and holds to the edge, and every input
holds, in all five copies. Every functional input arrives within its 60%. The
exception is the scan inputs of the mirrored south lanes, which come from the
north edge over the whole die and arrive 37.9 ps (``u_lane2``) and 4.0 ps
(``u_lane3``) late in ``func``. Their stages still meet setup with 118 and
141 ps to spare, because a scan input reaches only the first flop of a chain
inside the lane, far sooner than the 40% that the budget leaves it. In
``shift``, where the scan paths count, the period is 10 ns.

Flat timing over both levels, in the same run, meets setup and hold in both
modes at both corners:

======  ======  ===========  ==========
mode    corner  setup (ps)   hold (ps)
======  ======  ===========  ==========
func    slow    73.7         36.0
func    fast    316.2        11.9
shift   slow    589.5        36.0
shift   fast    752.6        11.9
======  ======  ===========  ==========

These are estimates: the SRAMs have a typical-corner view only, with the 10%
derate that the partitions' constraints give them, and the policy was a copy
of a route still in progress.
