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
the release 1.6 record layouts (0661e68) the top's part of such a stage is at
most 75.5 ps ("Guayas-HES bus plan", Share of the top).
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

The figures are from the release 1.6 record layouts (0661e68), as ``make
flat-timing`` reports them, in ``func``, with the latest arrivals at the slow
corner and the earliest at the fast one. The lane and the policy in these
layouts are those of release 1.5, byte for byte, and only the top is new.
An arrival does not depend on the period, so the reports of the two grades
(``build/pnr/flat_timing.txt`` and ``flat_timing_g1100.txt``) give the same
arrivals against different limits. A value is the port with the worst arrival
and its time in ps from the mean.

Latest arrivals, slow corner:

========  =======  ==============================  ==============================
copy      mean     latest input (<= 600, 545.4)    latest output (<= 400, 363.6)
========  =======  ==============================  ==============================
u_lane0   402.4    ``tbl_index[3]`` 283.7          ``tbl_rdata[7]`` 260.6
u_lane1   395.5    ``desc_data[6]`` 294.2          ``tbl_rdata[7]`` 254.0
u_lane2   391.0    ``resp_valid`` 268.5            ``tbl_rdata[7]`` 254.8
u_lane3   385.2    ``resp_list[111]`` 288.8        ``tbl_rdata[7]`` 252.7
u_policy  393.7    ``tbl_data[38]`` 281.6          ``req2_credit`` 256.7
========  =======  ==============================  ==============================

Flat timing reports of the release 1.6 record layouts (0661e68), ``make
flat-timing``.

Earliest arrivals, fast corner:

========  =======  ========================  ========================
copy      mean     earliest input (>= 5)     earliest output (>= 30)
========  =======  ========================  ========================
u_lane0   232.6    ``resp_list[92]`` 41.7    ``scan_out[3]`` 37.4
u_lane1   228.8    ``resp_list[9]`` 48.5     ``scan_out[3]`` 37.5
u_lane2   234.0    ``desc_data[18]`` 41.4    ``scan_out[3]`` 37.3
u_lane3   228.6    ``resp_list[167]`` 45.4   ``scan_out[3]`` 37.6
u_policy  236.2    ``tbl_data[37]`` 46.4     ``resp3_length[0]`` 36.9
========  =======  ========================  ========================

Flat timing reports of the release 1.6 record layouts (0661e68), ``make
flat-timing``.

Every port of all five copies is within its budget at both grades. The latest
input, ``desc_data[6]`` of ``u_lane1`` at 294.2 ps, leaves 305.8 ps of the 600
and 251.2 ps of the 545.4 (bus report). The latest output is ``tbl_rdata[7]``
of ``u_lane0`` at 260.6 ps, against 400 and 363.6 ps. On the release 1.3
layout the latest were ``resp_list[124]`` of ``u_lane2`` at 330.3 ps and
``req0_credit`` of ``u_policy`` at 308.0 ps. Lanes 2 and 3 take their table
bus and reset from a station in their own lane row, so those inputs do not
lead (on the layout of commit b36e26d, ``tbl_index[3]`` of ``u_lane3`` arrived
at 373.1 ps). At the fast corner the outputs hold for 36.9 to 37.6 ps, just
past the 30 ps that they owe, and the lanes' earliest output is a scan output.
The inputs change from 41.4 ps on, well after the 5 ps that a partition must
allow for. The means of the five copies lie between 385.2 and 402.4 ps at the
slow corner and between 228.6 and 236.2 ps at the fast one, against the 50 and
25 ps of skew between partitions that the hold budget allows for.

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
u_lane0   ``scan_in[2]`` 459.9      441.7    ``scan_in[3]`` 56.0
u_lane1   ``scan_in[3]`` 399.7      381.5    ``scan_in[0]`` 34.6
u_lane2   ``scan_in[3]`` 608.5      590.3    ``scan_in[0]`` 125.1
u_lane3   ``scan_in[3]`` 555.6      537.4    ``scan_in[2]`` 101.2
u_policy  ``scan_in[0]`` 619.6      601.4    ``scan_in[2]`` 106.2
========  ========================  =======  ========================

Flat timing reports of the release 1.6 record layouts (0661e68), ``make
flat-timing``.

The scan inputs come from the north edge, and some arrive later than a
functional input could. ``scan_in[3]`` of ``u_lane2`` arrives at 608.5 ps and
``scan_in[0]`` of ``u_policy`` at 619.6 ps, past the 600 ps of an input at
1.0 GHz, and at 1.1 GHz they arrive at 590.3 and 601.4 ps, past the 545.4 ps.
Their budget is read in ``shift``, where the chains run. There every port, the
scan inputs included, is held to 60% and 40% of the 10 ns period and to the
same hold limits, at both grades. The top's scan ports take 2,000 ps of that
period outside the block, so the scan inputs are the latest input of every
copy, at most 2,419.6 ps after the mean (``scan_in[0]`` of ``u_policy``, slow
corner). The earliest input in ``shift`` is a scan input too, ``scan_in[0]``
of ``u_lane1`` at 34.6 ps, and the earliest functional input is
``desc_data[18]`` of ``u_lane2`` at 41.4 ps (fast corner). Every port is
within its budget in ``shift`` as well.

Flat timing over both levels, in the same runs, meets setup and hold in both
modes at both corners and both grades:

======  ======  ==================  ==================  =========
mode    corner  setup 1.0 GHz (ps)  setup 1.1 GHz (ps)  hold (ps)
======  ======  ==================  ==================  =========
func    slow    127.0               36.0                40.7
func    fast    313.5               222.5               7.0
shift   slow    225.6               134.6               40.7
shift   fast    541.8               450.8               7.0
======  ======  ==================  ==================  =========

Flat timing reports of the release 1.6 record layouts (0661e68), ``make
flat-timing``.

At both grades the worst setup path in ``func`` at the slow corner runs from
the ``desc1_valid`` input to the credit counter of intake station 1, with
127.0 ps at 1.0 GHz and 36.0 ps at 1.1 GHz. It passes no partition port and
starts under the fixed 400 ps input delay, so it loses the whole 91 ps of the
shorter period. The path from output station 2 to the ``rw2_data[245]`` port
follows within a fraction of a picosecond, with 127.3 and 36.3 ps. It crosses
lane 3 on M6 under the fixed 450 ps output delay. At 1.1 GHz the next paths are
the same credit path of intake station 2 (43.2 ps) and a path inside the
policy, from the waiting flag of header queue 3 to the key register of header
queue 1 (47.4 ps). Across a partition boundary the worst setup path is a scan
path, from a register of lane 3's crossbar to ``scan_out[13]``, with 131.1 ps
at 1.0 GHz and 58.3 ps at 1.1 GHz. The chains are idle in ``func``, but their
ports are timed there like the scan inputs above, and such a path loses only
72.8 ps at 1.1 GHz, because the top's share outside the block shrinks by
18.2 ps with the period. The worst functional path across a partition boundary
is lane 1's credit to its intake station, with 400.2 and 309.2 ps (bus
report). In ``shift`` the two grades differ as well, because the reset inputs
are bounded by one core period in both modes. The worst ``shift`` path runs
from ``rst_n`` to the ready reset synchronizer of intake station 2. The worst
hold path, 7.0 ps at the fast corner, runs from the ``desc3_data[57]`` input
to the descriptor register of intake station 3. Across a partition boundary
the worst hold is 38.6 ps at the fast corner, from the credit of ``u_lane0``
to its intake station.

These figures are estimates, because the SRAMs have a typical-corner view
only, with the 10% derate that the partitions' constraints give them.
