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

Stages between two partitions only cross the 11.34 um policy channel, and in
the release 1.3 record run the top's part of such a stage is at most 69.1 ps
("Guayas-HES bus plan", Share of the top).
The long routes all end at a register of the top, a station or the table
controller. They are the descriptor and rewrite buses carried over the
neighbouring lane on M6, with about 150 um of wire a bit on lane 0's rewrites,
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

The figures are from the release 1.3 record run of commit 5a3dbd8 (``make
signoff SIGNOFF_FLAGS=--record``, its step ``make flat-timing``), in ``func``,
with the latest arrivals at the slow corner and the earliest at the fast one.
An arrival does not depend on the period, so the reports of the two grades
(``build/pnr/flat_timing.txt`` and ``flat_timing_g1100.txt``) give the same
arrivals against different limits. A value is the port with the worst arrival
and its time in ps from the mean.

Latest arrivals, slow corner:

========  =======  ==============================  ==============================
copy      mean     latest input (<= 600, 545.4)    latest output (<= 400, 363.6)
========  =======  ==============================  ==============================
u_lane0   417.2    ``req_credit`` 319.5            ``tbl_rdata[10]`` 257.1
u_lane1   427.5    ``resp_change[5]`` 287.0        ``tbl_rdata[26]`` 259.4
u_lane2   424.3    ``resp_list[124]`` 330.3        ``tbl_rdata[26]`` 261.5
u_lane3   429.9    ``resp_list[83]`` 289.5         ``tbl_rdata[26]`` 261.8
u_policy  428.7    ``tbl_op[2]`` 254.6             ``req0_credit`` 308.0
========  =======  ==============================  ==============================

Flat timing reports of the release 1.3 record run, commit 5a3dbd8.

Earliest arrivals, fast corner:

========  =======  ========================  ========================
copy      mean     earliest input (>= 5)     earliest output (>= 30)
========  =======  ========================  ========================
u_lane0   246.2    ``desc_data[58]`` 43.1    ``rw_data[18]`` 34.6
u_lane1   251.9    ``tbl_data[58]`` 48.7     ``rw_data[59]`` 33.1
u_lane2   248.9    ``desc_valid`` 50.5       ``rw_data[38]`` 34.1
u_lane3   256.9    ``desc_data[35]`` 44.3    ``rw_data[17]`` 32.8
u_policy  256.3    ``req0_valid`` 34.9       ``resp0_list[230]`` 39.8
========  =======  ========================  ========================

Flat timing reports of the release 1.3 record run, commit 5a3dbd8.

Every port of all five copies is within its budget at both grades. The latest
input, ``resp_list[124]`` of ``u_lane2`` at 330.3 ps, leaves 269.7 ps of the
600 and 215.1 ps of the 545.4. The latest output, ``req0_credit`` of
``u_policy`` at 308.0 ps, leaves 92.0 ps of the 400 and 55.6 ps of the 363.6.
Lanes 2 and 3 now take their table bus and reset from a station in their own
lane row, so those inputs no longer lead (on the layout of commit b36e26d,
``tbl_index[3]`` of ``u_lane3`` arrived at 373.1 ps). At the fast corner the
outputs hold for 32.8 to 39.8 ps, just past the 30 ps that they owe, and the
inputs change from 34.9 ps on, well after the 5 ps that a partition must allow
for. The means of the five copies lie within 12.7 ps of each other at the slow
corner and 10.7 ps at the fast one, against the 50 and 25 ps of skew between
partitions that the hold budget allows for.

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
u_lane0   ``scan_in[0]`` 525.1      506.9    ``scan_in[3]`` 61.7
u_lane1   ``scan_in[3]`` 432.7      414.5    ``scan_in[1]`` 54.1
u_lane2   ``scan_in[1]`` 561.1      542.9    ``scan_in[0]`` 137.9
u_lane3   ``scan_in[1]`` 647.6      629.4    ``scan_in[0]`` 117.9
u_policy  ``scan_in[5]`` 622.4      604.2    ``scan_in[0]`` 108.3
========  ========================  =======  ========================

Flat timing reports of the release 1.3 record run, commit 5a3dbd8.

The scan inputs come from the north edge, and some arrive later than a
functional input could. At 1.0 GHz ``scan_in[1]`` of ``u_lane3`` does by
47.6 ps and ``scan_in[5]`` of ``u_policy`` by 22.4 ps, and at 1.1 GHz they do
by 84.0 and 58.8 ps. Their budget is read in ``shift``, where the chains run.
There every port, the scan inputs included, is held to 60% and 40% of the 10 ns
period and to the same hold limits, at both grades. The top's scan ports take
2,000 ps of that period outside the block, so the scan inputs are the latest
input of every copy, at most 2,447.6 ps after the mean (``scan_in[1]`` of
``u_lane3``, slow corner). The earliest input in ``shift`` is ``req0_valid`` of
``u_policy`` at 34.9 ps, and the earliest scan input ``scan_in[1]`` of
``u_lane1`` at 54.1 ps (fast corner). Every port is within its budget in
``shift`` as well.

Flat timing over both levels, in the same runs, meets setup and hold in both
modes at both corners and both grades:

======  ======  ==================  ==================  =========
mode    corner  setup 1.0 GHz (ps)  setup 1.1 GHz (ps)  hold (ps)
======  ======  ==================  ==================  =========
func    slow    102.6               11.6                40.4
func    fast    326.9               235.9               6.7
shift   slow    191.2               100.2               40.4
shift   fast    513.1               422.1               6.7
======  ======  ==================  ==================  =========

Flat timing reports of the release 1.3 record run, commit 5a3dbd8.

At both grades the worst setup path in ``func`` at the slow corner lies inside
the policy, from the waiting flag of list queue 0 to the address register of
list pair 0, with 102.6 ps at 1.0 GHz and 11.6 ps at 1.1 GHz. It passes no
partition port. Across a partition boundary the worst path is a scan path, from
``scan_in[13]`` to a register of ``u_lane3``, with 124.5 ps at 1.0 GHz and
51.7 ps at 1.1 GHz. The chains are idle in ``func``, but their ports are timed
there like the scan inputs above, and such a path loses only 72.8 ps at
1.1 GHz, because the top's share outside the block shrinks by 18.2 ps with the
period. The worst functional path across a partition boundary is lane 0's
rewrite bus to its output station, with 401.0 and 310.0 ps (bus report). In
``shift`` the two grades differ as well, because the reset inputs are bounded
by one core period in both modes. The worst ``shift`` path runs from ``rst_n``
to the ready reset synchronizer of intake station 2. The worst hold path,
6.7 ps at the fast corner, runs from the ``desc2_data[63]`` input to intake
station 2. Across a partition boundary the worst hold is 36.7 ps at the fast
corner, from the table read bus of ``u_lane2`` to its south station.

These figures are estimates, because the SRAMs have a typical-corner view
only, with the 10% derate that the partitions' constraints give them.
