Guayas-HES port budgets
=======================

Each hardened partition (``hes_lane``, placed four times, and ``hes_policy``)
is closed on its own against one port budget, and the top is closed against
the same budget through the partitions' timing views. Since every partition
port is registered inside the partition, a bus between two partitions, or
between a partition and a station of the top, is one stage of one ``clk``
period, and the budget splits that stage in three. One layout of each level
serves both speed grades, so the budget is written as shares of the period and
holds at 1.0 GHz and at 1.1 GHz alike.

Budget
------

Times count from the mean clock arrival at the registers of the partition
that owns the port, so that the partition's own tree is part of the budget.

====================  ==============================  ========  ========
port                  constraint in the partition     1.0 GHz   1.1 GHz
====================  ==============================  ========  ========
input, latest         arrives by 60% of the period    600 ps    545.4 ps
input, earliest       changes no earlier than 5 ps    5 ps      5 ps
output, latest        leaves by 40% of the period     400 ps    363.6 ps
output, earliest      holds for 30 ps                 30 ps     30 ps
====================  ==============================  ========  ========

The 60% and 40% follow from the split of one stage. The launching partition
gets 40% from its register to its pin, the top gets 20% for its wire and
repeaters and the skew between the two partitions, and the receiving partition
gets 40%, which leaves it about 350 ps at 1.0 GHz and 314 ps at 1.1 GHz after
the 30 ps of setup uncertainty and the flop's setup time. The top's 20% is
200 ps and 181.8 ps. A station of the top, which is itself the register at one
end, gets the whole 60% on its side, less the setup uncertainty where it
captures ("Guayas-HES bus plan", Share of the top).

Stages between two partitions only cross the 11.34 um policy channel, and on
the release 1.5 record layouts the top's part of such a stage is at most
69.6 ps ("Guayas-HES bus plan", Share of the top).
The long routes all end at a register of the top, a station or the table
controller. They are the descriptor and rewrite buses carried over the
neighbouring lane on M6, with about 130 um of wire a bit on lane 0's rewrites,
and the table bus. The lane's own paths do not change with its place or
orientation, so one budget serves all four copies.

The hold figures are absolute and the same at both grades, because they follow
from the skew and from the cells' delays at the fast corner, not from the
period. Each output keeps its old value for 30 ps after its partition's mean
clock arrival. Its register's clock to output at FF (about 24 ps after the
early derate) and its output buffer give most of that, and the partition
repairs an output that falls short. The plan gives 50 ps of skew between
partitions at the slow corner, which is about 25 ps at the fast one, so an
input may change from 5 ps after the receiving partition's mean clock arrival,
and each partition repairs the hold of its own inputs from there. A first
budget let an input change 20 ps before the mean, which left out the launching
register and cost the lane 1,280 hold buffers on its inputs (run record "Hold
repair at its causes"). In ``shift`` the shares apply to the 10 ns period
(6,000 and 4,000 ps at both grades), and the hold figures stay.

The sign-off configurations of both grades give the budget as shares of the
mode's period (``input_pct`` and ``output_pct``). They write the hold figures
as shares too, 0.56% and 3.0% in ``func``, which come to 5.6 and 30 ps at
1.0 GHz and to 5.1 and 27.3 ps at 1.1 GHz, while the constraints keep 5 and
30 ps.

The top's scan ports (``scan_*``) pass straight through to the partitions'
chains, whose budget takes 60% of the period at each end. The top therefore
gives them 20% of the period outside the block in both modes, 200 ps at
1.0 GHz and 181.8 ps at 1.1 GHz in ``func``, as a share in the constraints and
in both grades' configurations. An absolute 0.2 ns would have failed the
faster grade's constraint check by 18.2 ps (design review C4).

Chain 25 is the exception. It shifts on ``hclk`` through the top's fabric
registers and reaches no partition, and the configurations take a port's share
of the period of its own clock. ``scan_in[25]`` and ``scan_out[25]`` therefore
get 20% of the ``hclk`` period, 500 ps in ``func`` at both grades. With 20% of
the core period on these two ports, the top's sign-off failed its constraint
check at both grades.

The top's layout is closed against this budget as it is built, at the 909 ps
of the faster grade. A partition's own timing view gives each input only the
setup of the first register behind it, often a few tens of ps, so a top timed
against it could deliver an input late in the cycle and still pass. The layout
therefore reads copies of the views in which the setup of every input is
raised until the input is due 545.4 ps, 60% of 909 ps, after the mean clock
arrival of the partition's registers. The scan inputs keep their own setup,
for the reason given with the scan inputs below. Sign-off of the top and the
top's hand-off views use the partitions' own views, and flat timing checks the
budget again on the routed design at both grades.

Evidence in every placed context
--------------------------------

``make flat-timing`` times the flat design, with every level's routed netlist
and extracted parasitics, in both modes at both corners and at both grades,
and reads the arrival at each port of each copy against the mean clock arrival
of that copy's registers. A port outside its budget fails the run. The top's
own port constraints also count from the mean clock arrival, so the parasitics
are read before the constraints and the mean is taken on extracted arrivals.
The copies cover every placed context: ``u_lane0`` (north-west, R0),
``u_lane1`` (north-east, R0), ``u_lane2`` (south-west, mirrored about the x
axis), ``u_lane3`` (south-east, mirrored) and ``u_policy``.

The figures are from the release 1.5 record layouts (528a881), as ``make
flat-timing`` reports them, in ``func``,
with the latest arrivals at the slow corner and the earliest at the fast one.
An arrival does not depend on the period, so the reports of the two grades
(``build/pnr/flat_timing.txt`` and ``flat_timing_g1100.txt``) give the same
arrivals against different limits. A value is the port with the worst arrival
and its time in ps from the mean.

Latest arrivals, slow corner:

========  =======  ==============================  ==============================
copy      mean     latest input (<= 600, 545.4)    latest output (<= 400, 363.6)
========  =======  ==============================  ==============================
u_lane0   404.6    ``tbl_data[23]`` 292.0          ``tbl_rdata[7]`` 261.4
u_lane1   399.2    ``tbl_data[21]`` 294.5          ``tbl_rdata[7]`` 255.6
u_lane2   400.7    ``resp_list[137]`` 258.7        ``tbl_rdata[7]`` 254.1
u_lane3   394.4    ``resp_list[148]`` 280.5        ``tbl_rdata[7]`` 257.2
u_policy  399.2    ``tbl_data[46]`` 286.4          ``req2_credit`` 257.7
========  =======  ==============================  ==============================

Flat timing reports of the release 1.5 record layouts (528a881), ``make
flat-timing``.

Earliest arrivals, fast corner:

========  =======  ========================  ========================
copy      mean     earliest input (>= 5)     earliest output (>= 30)
========  =======  ========================  ========================
u_lane0   235.6    ``desc_valid`` 39.0       ``scan_out[3]`` 37.1
u_lane1   233.1    ``resp_list[9]`` 48.6     ``scan_out[3]`` 37.3
u_lane2   239.3    ``desc_valid`` 35.1       ``scan_out[3]`` 37.0
u_lane3   233.4    ``tbl_data[6]`` 41.9      ``scan_out[3]`` 37.4
u_policy  241.0    ``req3_valid`` 42.2       ``resp3_list[167]`` 37.5
========  =======  ========================  ========================

Flat timing reports of the release 1.5 record layouts (528a881), ``make
flat-timing``.

Every port of all five copies is within its budget at both grades. The latest
input, ``tbl_data[21]`` of ``u_lane1`` at 294.5 ps, leaves 305.5 ps of the 600
and 250.9 ps of the 545.4. The latest output, ``tbl_rdata[7]`` of ``u_lane0``
at 261.4 ps, leaves 138.6 ps of the 400 and 102.2 ps of the 363.6. On the
release 1.3 layout the latest were ``resp_list[124]`` of ``u_lane2`` at
330.3 ps and ``req0_credit`` of ``u_policy`` at 308.0 ps. Lanes 2 and 3 take
their table bus and reset from a station in their own lane row, so those
inputs do not lead (on the layout of commit b36e26d, ``tbl_index[3]`` of
``u_lane3`` arrived at 373.1 ps). At the fast corner the outputs hold for 37.0
to 37.5 ps, just past the 30 ps that they owe, and the lanes' earliest output
is now a scan output. The inputs change from 35.1 ps on, well after the 5 ps
that a partition must allow for. The means of the five copies lie within
10.2 ps of each other at the slow corner and 7.9 ps at the fast one, against
the 50 and 25 ps of skew between partitions that the hold budget allows for.

The scan inputs are read apart in ``func``. There ``scan_en`` is held low by
case analysis, so every scan flop takes its functional data and a scan input
is never captured. The scan inputs therefore have no budget in ``func``, and
the partitions' views leave their setup as it is. Flat timing still checks
them at the flops' scan data pins, where they meet setup and hold like every
other path. Their latest arrival is 18.2 ps earlier at 1.1 GHz, since the
top's share outside the block shrinks with the period.

========  ========================  =======  ========================
copy      latest, slow corner       1.1 GHz  earliest, fast corner
========  ========================  =======  ========================
u_lane0   ``scan_in[1]`` 450.0      431.8    ``scan_in[2]`` 56.6
u_lane1   ``scan_in[0]`` 396.1      377.9    ``scan_in[1]`` 38.1
u_lane2   ``scan_in[2]`` 649.7      631.5    ``scan_in[1]`` 135.9
u_lane3   ``scan_in[1]`` 543.3      525.1    ``scan_in[0]`` 113.4
u_policy  ``scan_in[5]`` 619.6      601.4    ``scan_in[2]`` 107.3
========  ========================  =======  ========================

Flat timing reports of the release 1.5 record layouts (528a881), ``make
flat-timing``.

The scan inputs come from the north edge, and some arrive later than a
functional input could. At 1.0 GHz ``scan_in[2]`` of ``u_lane2`` does by
49.7 ps and ``scan_in[5]`` of ``u_policy`` by 19.6 ps, and at 1.1 GHz they do
by 86.1 and 56.0 ps. Their budget is read in ``shift``, where the chains run.
There every port, the scan inputs included, is held to 60% and 40% of the 10 ns
period and to the same hold limits, at both grades. The top's scan ports take
2,000 ps of that period outside the block, so the scan inputs are the latest
input of every copy, at most 2,449.7 ps after the mean (``scan_in[2]`` of
``u_lane2``, slow corner). The earliest input in ``shift`` is ``desc_valid`` of
``u_lane2`` at 35.1 ps, and the earliest scan input ``scan_in[1]`` of
``u_lane1`` at 38.1 ps (fast corner). Every port is within its budget in
``shift`` as well.

Flat timing over both levels, in the same runs, meets setup and hold in both
modes at both corners and both grades:

======  ======  ==================  ==================  =========
mode    corner  setup 1.0 GHz (ps)  setup 1.1 GHz (ps)  hold (ps)
======  ======  ==================  ==================  =========
func    slow    116.1               36.4                39.8
func    fast    319.3               228.3               10.8
shift   slow    180.8               89.8                39.8
shift   fast    544.0               453.0               10.8
======  ======  ==================  ==================  =========

Flat timing reports of the release 1.5 record layouts (528a881), ``make
flat-timing``.

At 1.0 GHz the worst setup path in ``func`` at the slow corner is a scan path
across a partition boundary, from a register of header queue 2 in
``u_policy`` to ``scan_out[18]``, with 116.1 ps (43.3 ps at 1.1 GHz). The
chains are idle in ``func``, but their ports are timed there like the scan
inputs above, and such a path loses only 72.8 ps at 1.1 GHz, because the top's
share outside the block shrinks by 18.2 ps with the period. At 1.1 GHz the
worst path runs from output station 2 to the ``rw2_data[243]`` port, with
36.4 ps (127.4 ps at 1.0 GHz). It passes no partition port, but it crosses
lane 3 on M6 under the fixed 450 ps output delay, so it loses the whole 91 ps
of the shorter period. The path inside the policy that led on the release 1.3
layout, from the waiting flag of list queue 0 to the address register of list
pair 0 (102.6 and 11.6 ps), is no longer among the worst. The worst functional
path across a partition boundary is lane 1's credit to its intake station,
with 412.4 and 321.4 ps (bus report). In ``shift`` the two grades differ as
well, because the reset inputs are bounded by one core period in both modes.
The worst ``shift`` path runs from ``rst_n`` to the ready reset synchronizer
of intake station 2. The worst hold path, 10.8 ps at the fast corner, runs
from the ``desc1_valid`` input to the ready register of intake station 1.
Across a partition boundary the worst hold is 45.9 ps at the fast corner, from
the rewrite bus of ``u_lane1`` to its output station.

These figures are estimates, because the SRAMs have a typical-corner view
only, with the 10% derate that the partitions' constraints give them.
