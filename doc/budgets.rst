Guayas-HES port budgets
=======================

Each hardened partition (``hes_lane``, placed four times, and ``hes_policy``)
is closed on its own against one port budget, and the top is closed against
the same budget through the partitions' timing views. Since every partition
port is registered inside the partition, a bus between two partitions, or
between a partition and a station of the top, is one stage of one ``clk``
period, and the budget splits that stage in three.

Budget
------

Times count from the mean clock arrival at the registers of the partition
that owns the port, so that the partition's own tree is part of the budget.

====================  ==============================  =====================
port                  constraint in the partition     at 1 GHz
====================  ==============================  =====================
input, latest         arrives by 60% of the period    600 ps after the mean
input, earliest       changes no earlier than 5 ps    5 ps after the mean
output, latest        leaves by 40% of the period     400 ps after the mean
output, earliest      holds for 30 ps                 30 ps after the mean
====================  ==============================  =====================

The 60% and 40% follow from the split of one stage: 40% for the launching
partition from its register to its pin, 20% for the top's wire and repeaters
and the skew between the two partitions, and 40% for the receiving partition,
which leaves it about 350 ps after the 30 ps of setup uncertainty and the flop's
setup time. A station of the top, which is itself the register at one end,
gets the whole 60% on its side.

The 20% of the top covers the longest hop of any placed copy: a lane pin across
the 11.34 um policy channel, or a descriptor or rewrite bus carried over the
neighbouring lane on M6 to its station, about 115 um of wire a bit on the
layout of commit b36e26d. The lane's own paths do
not change with its place or orientation, so one budget serves all four copies.

For hold, each output keeps its old value for 30 ps after its partition's mean
clock arrival. Its register's clock to output at FF (about 24 ps after the
early derate) and its output buffer give most of that, and the partition
repairs an output that falls short. The plan gives 50 ps of skew between
partitions at the slow corner, which is about 25 ps at the fast one, so an
input may change from 5 ps after the receiving partition's mean clock arrival,
and each partition repairs the hold of its own inputs from there. A first
budget let an input change 20 ps before the mean, which left out the launching
register: it cost the lane 1,280 hold buffers on its inputs (run record "Hold
repair at its causes").
The shares scale with the period in ``shift``, and the hold figures stay.

The top's layout is closed against this budget as it is built. A partition's
own timing view gives each input the setup of the first register behind it,
often a few tens of ps, so a top timed against it could deliver an input late
in the cycle and still pass. The layout therefore reads copies of the views in
which the setup of every input is raised until the input is due 600 ps after
the mean clock arrival of the partition's registers. The scan ports
(``scan_*``) keep their own setup, for the reason given with the scan inputs
below. Sign-off of the top and the top's hand-off views use the partitions' own
views, and flat timing checks the budget again on the routed design.

Evidence in every placed context
--------------------------------

``make flat-timing`` times the flat design, with every level's routed netlist
and extracted parasitics, in both modes at both corners, and reads the arrival
at each port of each copy against the mean clock arrival of that copy's
registers. A port outside its budget fails the run. The top's own port
constraints also count from the mean clock arrival, so the parasitics are read
before the constraints and the mean is taken on extracted arrivals. The copies
cover every placed context: ``u_lane0`` (north-west, R0), ``u_lane1``
(north-east, R0), ``u_lane2`` (south-west, mirrored about the x axis),
``u_lane3`` (south-east, mirrored) and ``u_policy``. The figures are from the
layout of commit b36e26d, in ``func``, with the latest arrivals at the slow
corner and the earliest at the fast one. A value is the port with the
worst arrival and its time in ps from the mean.

Latest arrivals, slow corner:

========  =======  ========================  ========================
copy      mean     latest input (<= 600)     latest output (<= 400)
========  =======  ========================  ========================
u_lane0   431.4    ``rst_n`` 323.4           ``tbl_rdata[2]`` 277.5
u_lane1   438.2    ``rst_n`` 338.7           ``tbl_rdata[27]`` 281.1
u_lane2   429.7    ``tbl_data[56]`` 352.7    ``tbl_rdata[5]`` 279.6
u_lane3   422.2    ``tbl_index[3]`` 373.1    ``tbl_rdata[5]`` 275.3
u_policy  423.2    ``rst_n`` 305.5           ``resp2_list[0]`` 298.2
========  =======  ========================  ========================

Earliest arrivals, fast corner:

========  =======  ========================  ========================
copy      mean     earliest input (>= 5)     earliest output (>= 30)
========  =======  ========================  ========================
u_lane0   254.5    ``resp_list[137]`` 31.4   ``rw_data[96]`` 35.5
u_lane1   258.3    ``tbl_valid`` 36.2        ``rw_data[15]`` 34.4
u_lane2   253.4    ``desc_data[16]`` 34.3    ``rw_data[56]`` 36.6
u_lane3   248.0    ``desc_data[62]`` 40.3    ``rw_data[96]`` 36.2
u_policy  253.6    ``req3_valid`` 41.4       ``resp0_list[137]`` 32.2
========  =======  ========================  ========================

Every port of all five copies is within its budget. The latest input of lanes
0 and 1 and of the policy is their ``rst_n``, and that of lanes 2 and 3 is on
the table bus. The latest of all, 373.1 ps in ``u_lane3``, still leaves 227 ps
of the 600. At the fast corner the outputs hold for 32.2 to 36.6 ps, just past
the 30 ps that they owe, and the inputs change from 31.4 ps on, well after the
5 ps that a partition must allow for. The means of the five copies lie within
16.0 ps of each other at the slow corner and 10.3 ps at the fast one, against
the 50 and 25 ps of skew between partitions that the hold budget allows for.

The scan inputs are read apart in ``func``. There ``scan_en`` is held low by
case analysis, so every scan flop takes its functional data and a scan input
is never captured. The scan inputs therefore have no budget in ``func``, and
the partitions' views leave their setup as it is. Flat timing still checks
them at the flops' scan data pins, where they meet setup and hold like every
other path.

==========  ========================  ========================
copy        latest, slow corner       earliest, fast corner
==========  ========================  ========================
u_lane0     ``scan_in[2]`` 563.0      ``scan_in[3]`` 70.0
u_lane1     ``scan_in[0]`` 427.9      ``scan_in[1]`` 31.8
u_lane2     ``scan_in[3]`` 639.2      ``scan_in[1]`` 138.4
u_lane3     ``scan_in[2]`` 584.7      ``scan_in[1]`` 118.7
u_policy    ``scan_in[5]`` 680.2      ``scan_in[0]`` 96.8
==========  ========================  ========================

The scan inputs come from the north edge, and two of them arrive later than a
functional input could, ``scan_in[5]`` of ``u_policy`` by 80.2 ps and
``scan_in[3]`` of ``u_lane2`` by 39.2 ps. Their budget is read in ``shift``,
where the chains run. There every port, the scan inputs included, is held to
60% and 40% of the 10 ns period (6,000 and 4,000 ps) and to the same hold
limits. The top's scan ports take
20% of the period outside the block, so the scan inputs arrive 1,800 ps later
than in ``func`` and are the latest input of every copy, at most 2,480.2 ps
after the mean (``scan_in[5]`` of ``u_policy``, slow corner). The earliest
input in ``shift`` is ``resp_list[137]`` of ``u_lane0`` at 31.4 ps, and the
earliest scan input ``scan_in[1]`` of ``u_lane1`` at 31.8 ps (fast corner).
Every port is within its budget in ``shift`` as well.

Flat timing over both levels, in the same run, meets setup and hold in both
modes at both corners:

======  ======  ===========  ==========
mode    corner  setup (ps)   hold (ps)
======  ======  ===========  ==========
func    slow    38.6         37.2
func    fast    245.8        12.6
shift   slow    478.4        37.2
shift   fast    701.2        12.6
======  ======  ===========  ==========

The worst setup path in ``func`` at the slow corner runs from the top's core
reset synchronizer in the north middle column to the ``desc3_ready`` output on
the west edge beside the south lane row, and crosses no partition. Across a
partition boundary the worst is 126.4 ps, from ``u_lane2`` to the table
controller on the table read bus. The worst hold path, 12.6 ps at the fast
corner, runs inside ``u_policy`` from a register of a list queue to the scan
data pin of another in the same queue. The worst hold across a partition
boundary is 41.8 ps at the fast corner, from ``u_lane1`` to its output
station.

These are estimates: the SRAMs have a typical-corner view only, with the 10%
derate that the partitions' constraints give them.
