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
neighbouring lane on M6 to its station, about 85 um. The lane's own paths do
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
top rebuilt at commit 43dd723, in ``func``, with the latest arrivals at the
slow corner and the earliest at the fast one. A value is the port with the
worst arrival and its time in ps from the mean.

Latest arrivals, slow corner:

========  =======  ========================  ========================
copy      mean     latest input (<= 600)     latest output (<= 400)
========  =======  ========================  ========================
u_lane0   330.5    ``tbl_data[11]`` 353.0    ``tbl_rdata[5]`` 232.0
u_lane1   331.6    ``tbl_piece`` 360.4       ``tbl_rdata[4]`` 239.3
u_lane2   331.8    ``tbl_data[21]`` 411.8    ``tbl_rdata[4]`` 237.8
u_lane3   341.3    ``tbl_index[6]`` 402.8    ``tbl_rdata[4]`` 229.6
u_policy  327.3    ``tbl_data[14]`` 352.3    ``resp3_template[3]`` 293.4
========  =======  ========================  ========================

Earliest arrivals, fast corner:

========  =======  ========================  ========================
copy      mean     earliest input (>= -20)   earliest output (>= 0)
========  =======  ========================  ========================
u_lane0   198.9    ``desc_data[1]`` 43.3     ``rw_data[41]`` 34.3
u_lane1   199.9    ``resp_length[1]`` 42.2   ``rw_data[41]`` 35.4
u_lane2   201.6    ``desc_data[32]`` 34.6    ``rw_data[174]`` 34.7
u_lane3   206.8    ``resp_list[58]`` 39.0    ``rw_data[41]`` 34.6
u_policy  199.6    ``req2_policy[6]`` 41.6   ``resp0_list[33]`` 42.5
========  =======  ========================  ========================

Every port of all five copies is within its budget. The latest input of every
copy is on the table bus, and the latest of all, 411.8 ps in ``u_lane2``, still
leaves 188 ps of the 600. The means of the five copies lie within 14.0 ps of
each other at the slow corner and 7.9 ps at the fast one, against the 50 and
25 ps of skew between partitions that the hold budget allows for.

The scan inputs are read apart in ``func``. There ``scan_en`` is held low by
case analysis, so every scan flop takes its functional data and a scan input
is never captured. The scan inputs therefore have no budget in ``func``, and
the partitions' views leave their setup as it is. Flat timing still checks
them at the flops' scan data pins, where they meet setup and hold like every
other path.

==========  ========================  ========================
copy        latest, slow corner       earliest, fast corner
==========  ========================  ========================
u_lane0     ``scan_in[0]`` 427.0      ``scan_in[1]`` 43.2
u_lane1     ``scan_in[0]`` 326.2      ``scan_in[2]`` 22.3
u_lane2     ``scan_in[3]`` 603.3      ``scan_in[1]`` 114.5
u_lane3     ``scan_in[2]`` 593.6      ``scan_in[0]`` 80.8
u_policy    ``scan_in[0]`` 553.1      ``scan_in[4]`` 66.8
==========  ========================  ========================

The south lanes' scan inputs come from the north edge over the whole die, and
``scan_in[3]`` of ``u_lane2`` arrives 3.3 ps later than a functional input
could. Their budget is read in ``shift``, where the chains run. There every
port, the scan inputs included, is held to 60% and 40% of the 10 ns period
(6,000 and 4,000 ps) and to the same hold limits. The top's scan ports take
20% of the period outside the block, so the scan inputs arrive 1,800 ps later
than in ``func`` and are the latest input of every copy, at most 2,403.3 ps
after the mean (``scan_in[3]`` of ``u_lane2``, slow corner). The earliest input
in ``shift`` is ``scan_in[2]`` of ``u_lane1`` at 22.3 ps (fast corner). Every
port is within its budget in ``shift`` as well.

Flat timing over both levels, in the same run, meets setup and hold in both
modes at both corners:

======  ======  ===========  ==========
mode    corner  setup (ps)   hold (ps)
======  ======  ===========  ==========
func    slow    60.4         36.0
func    fast    303.7        9.4
shift   slow    491.3        36.0
shift   fast    712.0        9.4
======  ======  ===========  ==========

The worst setup path in ``func`` at the slow corner leaves ``u_lane2`` from the
last flop of a chain for the top's ``scan_out[8]`` at the north edge. The worst
hold path, 9.4 ps at the fast corner, runs from ``scan_in[24]`` to a scan data
pin in the top's table controller and crosses no partition. The worst hold
across a partition boundary is 33.5 ps at the fast corner, from ``u_lane1`` to
its output station.

These are estimates: the SRAMs have a typical-corner view only, with the 10%
derate that the partitions' constraints give them.
