SLVT share of release 1.3
=========================

Release 1.3 changed no Vt setting, yet its routed levels hold far more SLVT cells than
those of release 1.2. The lane went from 0.89% to 6.39% of its cells and the top from
6.50% to 14.57%, and only the policy fell, from 7.73% to 6.61%. Typical leakage rose with
it, in the lane from 0.133 to 0.141 mW and in the top's own cells from 0.026 to
0.057 mW. Every level stays far inside the specification's 28%. Synthesis gives each
level 0.1% to 1.0% SLVT, and the rest comes from the timing repair of the layout. This
record names the stage and the paths for each level, and gives the share, slack and
leakage without those swaps. The design is unchanged.

Before and after
----------------

Routed standard cells (tap, fill and decap cells aside) from the floorplan check of the
release 1.2 run (ef92a71) and of the release 1.3 record run (5a3dbd8), and leakage of
every cell and macro in mW at the typical corner on the workload, from the power report
of the same layouts (run record "Power recovery"):

.. list-table::
   :header-rows: 1

   * - level
     - cells, 1.2
     - cells, 1.3
     - SLVT, 1.2
     - SLVT, 1.3
     - share, 1.2
     - share, 1.3
     - leakage, 1.2
     - leakage, 1.3
   * - ``hes_lane``
     - 9,988
     - 10,107
     - 89
     - 646
     - 0.89%
     - 6.39%
     - 0.133
     - 0.141
   * - ``hes_policy``
     - 22,351
     - 23,632
     - 1,728
     - 1,563
     - 7.73%
     - 6.61%
     - 1.577
     - 1.579
   * - ``guayas_hes``
     - 18,026
     - 18,601
     - 1,171
     - 2,711
     - 6.50%
     - 14.57%
     - 0.026
     - 0.057

How we looked
-------------

The databases are those of the release 1.3 record run (commit 5a3dbd8), whose layouts
the release run of f640f7a rebuilt unchanged. ``make vt-stages`` reads every saved stage
database of each level, from synthesis to the final one, and counts the standard cells
by the suffix of their master, with tap, fill, decap and antenna cells left out as in the
floorplan check. Its routed counts equal that check's lines in the record run, for
example ``646 SLVT of 10107 standard cells is 6.39%`` in the lane. Instance names
survive from stage to stage, so the script also tells which stage made each routed SLVT
cell SLVT. Release 1.2 has no database left, so its side comes from the console log of
its release run (ef92a71): the floorplan check's routed counts and the repair lines of
each stage. The repair lines of both releases are in ``tools/logs/slvt_share.txt``, and
the reports of our own runs, made with the scripts as of commit 2db9ca5, in
``excerpts/slvt_share.txt``. The scripts stop on a missing database, on a master of no
known flavour and on a list that does not match the database, as the excerpt shows.

SLVT cells at each stage of release 1.3, with the routed count of release 1.2:

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - placed (3_5)
     - clock tree (4_1)
     - global route (5_1)
     - routed
     - routed, 1.2
   * - ``hes_lane``
     - 22 (0.31%)
     - 347 (4.08%)
     - 804 (8.34%)
     - 646 (6.39%)
     - 646 (6.39%)
     - 89 (0.89%)
   * - ``hes_policy``
     - 184 (1.04%)
     - 1,530 (7.13%)
     - 1,409 (6.19%)
     - 1,563 (6.61%)
     - 1,563 (6.61%)
     - 1,728 (7.73%)
   * - ``guayas_hes``
     - 11 (0.15%)
     - 839 (4.94%)
     - 1,032 (5.86%)
     - 2,711 (14.57%)
     - 2,711 (14.57%)
     - 1,171 (6.50%)

Global placement buffers every port with an SLVT cell, and its timing-driven repair keeps
part of them. Release 1.2 did the same, with the same 746, 1,334 and 1,432 port buffers
in its log. Of the routed SLVT cells, 440 of the lane's 646 were made SLVT in the clock
tree stage, and 1,698 of the top's 2,711 in the global route stage. These two stages
make the rise.

Lane: the repair after the tree, on scan_en
-------------------------------------------

The lane's hook after the tree (``flow/common/post_cts.tcl``) reads the constraints
again and repairs setup and hold. The flow's constraints leave ``scan_en`` free, so that
the repair sees the shift paths for hold. That also times ``scan_en`` as a functional
input at 909 ps with the partition's 60% input budget, to every scan flop and every
clock gate's test enable, and a clock gate sits near the root of the tree. The repair
started from 66 endpoints within its 10 ps margin, every one of them an ``SE`` pin, worst
-30.6 ps. ``make vt-repair-start-hes_lane`` runs the stage again on a copy and stops it
there::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_slot_map.u_map_gate.u_cell (rising clock gating-check end-point clocked by clk)
                   262.7  262.7   clock network delay (propagated)
                   545.4  808.1 ^ input external delay
                          947.5   data arrival time
                   119.5 1028.5   clock network delay (propagated)
                   -81.6  916.9   library setup time
                          -30.6   slack (VIOLATED)

So ``scan_en`` reaches the port 808 ps after the edge, and the gate wants it 109 ps
later. The repair inserted 687 buffers and changed the Vt of 1,180 cells. Of the 440
cells that it left SLVT, 398 are buffers and inverters that it inserted into the
``scan_en`` tree, and the worst path through each of them runs from ``scan_en`` to a scan
flop's or a clock gate's ``SE``. The other 42 lie mostly on the lane's ports (the
``rw_data``, ``tbl_rdata`` and ``req_*`` outputs and the ``desc_*`` inputs), and a few
on its reset and its table state.

Sign-off never times these ``scan_en`` paths. Functional mode holds ``scan_en`` at 0 and
shift mode at 1, so both modes take it as a constant. In release 1.2 the same repair
started from a single endpoint, also a scan enable, at +0.7 ps, and the routed lane held
89 SLVT cells. Its repair on the global routes then resized 1,176 cells, 494 of them to
another Vt, where that of 1.3 resized 198 with one Vt change and its hold repair turned
160 SLVT cells into RVT. The log does not say which way the 1.2 changes went. The 1.3 tree puts the lane's registers at 248.1 to 253.4 ps against 236.6
to 241.6 ps, and the clock gates 133.4 ps ahead of the last register against 126.7 ps,
which narrows the window of ``scan_en`` to the gates. Without a 1.2 database we cannot
split the difference of 31 ps between that and the scan tree as placed.

Top: the repair on the global routes
------------------------------------

The top's hook after global routing (``flow/guayas_hes/post_global_route.tcl``) repairs
setup and hold on the global routes, timed against the partitions' budgeted views. In
release 1.3 it started from 33 endpoints within its margin. The 8 that fail are all on
the policy's response bus into lane 2, and the rest are 10 more bits of that bus, 13
scan enables of the AHB port, a credit and a scan input
(``make vt-repair-start-guayas_hes``)::

    Startpoint: u_policy (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_lane2 (rising edge-triggered flip-flop clocked by clk)
                   222.2  222.2   clock network delay (propagated)
       490.8  713.0 ^ u_policy/resp2_list[124] (hes_policy)
        33.8  746.8 ^ rebuffer2905/Y (HB1xp67_ASAP7_75t_SL)
        25.5  772.3 ^ rebuffer2906/Y (BUFx3_ASAP7_75t_SL)
                   186.8 1095.8   clock network delay (propagated)
                  -340.2  740.5   library setup time
                          -34.1   slack (VIOLATED)

The top's own part of that path is two SLVT repeaters, 62 ps of its 909, so no top cell
can close it, and the repair ended where it began (-34.1 ps, 9 endpoints left). Before
detailed routing, the layout tool's repair sizes the cells of the whole level together
for slack and area, most of them on paths that met, as the tool says in the same log.
With a miss that it could not close, it resized 2,271 cells, 570 of them to another Vt,
and left 1,698 cells SLVT that had been LVT (1,555) or RVT (143). Nearly all are
repeaters. The worst setup path through each of them, timed with the flow's constraints
on the routed top:

.. list-table::
   :header-rows: 1

   * - cells
     - worst slack, ps
     - median, ps
     - path
   * - 1,003
     - +92.3
     - +124.0
     - ``u_output2.rw_data`` to ``rw2_data``
   * - 205
     - +79.7
     - +101.8
     - ``u_intake1.lane_data`` to ``u_lane1/desc_data``
   * - 114
     - +72.0
     - +89.4
     - ``u_table_controller.tbl_data`` to ``u_lane0/tbl_data``
   * - 67
     - +36.7
     - +55.9
     - ``u_policy/resp3_list`` to ``u_lane3/resp_list``
   * - 42
     - +74.8
     - +96.1
     - ``u_table_controller.tbl_data`` to ``u_policy/tbl_data``
   * - 31
     - +27.7
     - +48.3
     - ``u_policy/resp2_list`` to ``u_lane2/resp_list``
   * - 236
     - +20.5
     -
     - 38 other buses and ports

In release 1.2 the same hook started from 7 endpoints within the margin, the worst a scan
enable of the AHB port at +7.5 ps, closed them and resized 1,002 cells (257 to another
Vt). The miss on the response bus exists only in the flow's budgeted views. The flow
still reads -16.1 ps there on the routed top, while the top's sign-off, with the
partitions' own views, gives +115.3 and +40.9 ps.

The policy
----------

The policy's share fell. Its placement left 1,530 SLVT cells, its repair after the tree
brought them down to 1,409 and its repair on the global routes back up to 1,563, with no
stage that stands out. Its repairs chase ``scan_en`` too. In release 1.3 the repair after
the tree started at -71.3 ps on the test enable of a list bank's new SRAM clock gate, and
both repairs ended on ``scan_en`` to the test enable of ``u_table.u_high_gate``, at
-41.2 and -47.8 ps. In release 1.2 the repair on the global routes ended on a queue's
gate at -11.2 ps.

Without the swaps
-----------------

``make vt-revert-LEVEL`` gives each cell that the named stage made SLVT back its flavour
of the stage before, at the same size and place, since the flavours of a cell share one
footprint. A cell that the stage inserted becomes RVT. It writes each variant as a DEF.
We ran the sign-off's own slack check on each DEF at both grades, and its power check at
1.0 GHz on the workload, with the DEF in place of ``build/pnr/LEVEL/final.def`` in a
copy of the record run's build, for example::

    signoff run signoff/hes_lane_g1100.toml --only slack -j 2 --out build/signoff/vt_hes_lane_g1100_reverted
    signoff run signoff/hes_lane.toml --only power -D load=workload -j 2 --out build/signoff/vt_power.hes_lane.reverted

The slack check of the unchanged copy gave the recorded +81.9 ps of the lane and +40.9 ps
of the top at 1.1 GHz. The lane's variants are all 440 cells of its tree stage, and the
398 on the ``scan_en`` tree alone. The top's are all 1,698 cells of its global route
stage, and the 1,626 of them whose worst path had 60 ps or more in the flow's timing.
Setup at SS and hold at FF in ps, leakage of every cell and macro at the typical corner
in mW:

.. list-table::
   :header-rows: 1

   * - level and variant
     - cells given back
     - SLVT
     - share
     - setup, 1.0 / 1.1 GHz
     - hold
     - leakage
   * - ``hes_lane`` as routed
     -
     - 646
     - 6.39%
     - +128.6 / +81.9
     - +13.7
     - 0.141
   * - ``hes_lane``, the tree stage's
     - 440
     - 206
     - 2.04%
     - +89.2 / +52.8
     - +13.7
     - 0.135
   * - ``hes_lane``, the ``scan_en`` tree
     - 398
     - 248
     - 2.45%
     - +128.6 / +81.9
     - +13.7
     - 0.135
   * - ``guayas_hes`` as routed
     -
     - 2,711
     - 14.57%
     - +115.3 / +40.9
     - +14.3
     - 0.057
   * - ``guayas_hes``, the global route stage's
     - 1,698
     - 1,013
     - 5.45%
     - +85.5 / -5.5
     - +14.3
     - 0.033
   * - ``guayas_hes``, those with 60 ps or more
     - 1,626
     - 1,085
     - 5.83%
     - +115.3 / +40.9
     - +14.3
     - 0.033

With its ``scan_en`` tree given back, the lane keeps every figure of its sign-off and
its share falls to 2.45%. Giving back the 42 port cells as well costs 39 and 29 ps,
because a small slew buffer on ``desc_valid`` goes back to RVT, and the worst path then
runs from ``desc_valid`` to ``descriptor_valid``. At the top, giving back all 1,698
fails the 1.1 GHz grade by 5.5 ps on one endpoint, from ``desc2_valid`` to
``u_intake2.credits[2]``. The 72 cells with less than 60 ps are the ones that the timing
needs, and without the other 1,626 the top keeps its sign-off figures at 5.83%. The
variants change no other power group in the lane. The top's own cells drop from 4.353 to
4.317 mW, 0.024 mW of leakage and 0.012 mW of combinational power.

Leakage
-------

The sign-off's per-instance table of release 1.3 gives each flavour's leakage at the
typical corner:

.. list-table::
   :header-rows: 1

   * - level
     - SLVT
     - LVT
     - RVT
     - macros
   * - ``hes_lane``
     - 646 cells, 9.47 uW (14.7 nW each)
     - 617 cells, 1.02 uW
     - 8,844 cells, 1.31 uW
     - 128.9 uW
   * - ``guayas_hes``
     - 2,711 cells, 52.05 uW (19.2 nW each)
     - 1,529 cells, 3.18 uW
     - 14,361 cells, 1.97 uW
     - none

An SLVT cell leaks about ten times as much as an LVT cell and a hundred times as much as
an RVT cell. At these means, release 1.2's counts give 132.6 uW for the lane (0.133 mW
measured) and 30.4 uW for the top (0.026 mW measured), so the counts account for the old
figures to within about 4 uW. The lane's rise of 7.7 uW is its 557 more SLVT cells
(8.2 uW at the mean). Its two new clock gates (the template SRAM's ICGx8DC and the
staging register's ICGx1) leak 9 nW together, and its 119 more cells, nearly all RVT,
about 0.02 uW. The top's rise of 31 uW is its 1,540 more SLVT cells (29.6 uW) less its
1,365 fewer LVT cells (2.8 uW), which leaves about 4 uW, the size of the estimate's own
error on release 1.2. The top has no new clock gate. Over the block, with four lanes,
leakage rose from 2.134 to 2.199 mW, about 0.1% of the 51.97 mW on the workload.

For the next power job
----------------------

- Time ``scan_en`` in the layout flow as sign-off does, or give it an input delay that
  matches how the tester drives it, with the reason written beside it. The lane's repair
  after the tree then has no scan enable to chase, and the lane keeps about 400 fewer
  SLVT cells (2.45% instead of 6.39%) at no sign-off slack. The policy and the top read
  their constraints the same way, and their repairs meet ``scan_en`` paths too.
- Clear the top's miss on the response bus into lane 2 in the flow's budgeted views
  before its repair on the global routes, or let that repair change the failing paths
  alone (``tools/logs/slvt_share.txt`` names the tool's option). Then give back the SLVT
  cells on paths with room. On this layout the 1,626 with 60 ps or more come back at no
  sign-off slack.
- Run ``make vt-stages`` after each layout and compare it with the last release, since a
  rise like this one stays far inside the 28% that the floorplan check holds.

Not checked
-----------

The variants are not layouts that the flow would make, since no cell was sized again, so
they only bound what a repair without the swaps would give. We ran only the sign-off's
slack and power checks on them. Flat timing, the bus and clock reports and the
electrical check were not run, and a cell given back can drive a higher slew. Release
1.2's flavour at each stage is unknown, because its databases are gone. Our own timing
of the variants (``make vt-revert-LEVEL``, on the flow's extraction) served only to
choose them, since it reads up to 28 ps below the sign-off's figures. The policy was not
given back.
