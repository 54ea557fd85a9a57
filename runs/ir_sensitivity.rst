Drop against the partitions' view model
=======================================

The sign-off's drop analysis of the top takes each hardened partition as one
instance that draws its own run's power. It ties every supply pin shape of the
partition's LEF view to one node of that instance, through links of about a
milliohm, and the shapes themselves join the top's grid as metal. So the view
decides where a partition's current leaves the top's grid, while the layout of
the top stays as it is. In the layout the top's grid reaches a lane's M5 straps
through the V5 vias where the top's M6 straps cross them, 10.8 um apart along
each strap, and the policy's M6 straps through the V6 vias where the top's M7
straps cross them, 9.44 um apart ("Guayas-HES plan", Power grid). Release 1.2's
views carry a short box every 10 um along each strap. With the straps alone the
top read 4.6% on release 1.2's layouts, and 1.6% with release 1.1's end slivers
(run record "Closure at the 1.1 GHz grade").

We measured how much the top's figure and the drop down to each partition's
cells depend on that model, on the layouts of release 1.3.

Variants and runs
-----------------

``flow/common/abstract.tcl`` takes two settings for this, which the flow never
sets: ``SUPPLY_TAP_PITCH`` (um) and ``SUPPLY_TAP_POINTS``, a file of points that
take one box each in place of the pitch. ``make ir-study`` writes the views of
each variant into ``build/ir_study/VARIANT``, beside the flow's results, and
runs the top's ir check alone on them at both grades::

    signoff run build/ir_study/VARIANT/guayas_hes.toml --only ir -j 4 --out build/signoff/ir.VARIANT
    signoff run build/ir_study/VARIANT/guayas_hes_g1100.toml --only ir -j 4 --out build/signoff/ir.VARIANT_g1100

Each configuration is the committed one with the partitions' ``lef``, ``gds``
and ``report`` paths moved into the study. The variants are ``straps`` (no
boxes), ``tap5``, ``tap10`` (the committed default, whose views are the flow's
byte for byte), ``tap20`` and ``crossings``. For ``crossings``,
``flow/ir_study.py`` reads the top's routed DEF, takes every crossing of a
VDD or VSS strap one layer above a partition's strap of the same net that holds
a via between the two, and maps it into the partition's coordinates with the
instance's placement. It found 81 crossings with a via a rail on each lane and
204 on the policy, and no V5 or V6 via of the rails off a crossing. The policy's
VSS straps also meet an M7 strap in 12 slivers of 28 nm at its west edge, which
hold no via and are left out. The north lanes (N) and the south lanes (FS) meet
the M6 straps at different heights of their own straps (VDD first at 2.384 um
and at 5.176 um, then every 10.8 um), and one view serves all four, so the
lane's view carries both sets, 162 boxes a rail.

The layouts are those of the clean clone's record sign-off of release 1.3: the
partitions' final DEF and LEF files and the top's final DEF are the same bytes
in both trees. The top's runs take each partition's power from that sign-off's
partition runs, which ``make ir-study`` copies into
``build/ir_study/partitions`` with their GDS. These runs took them from the
clone's build folder (``IR_STUDY_PARTITION_BUILD``), before the same files were
copied into this tree's build. The voltage files of ``ir.tap10`` are byte for
byte those of the record sign-off of the top.

Results
-------

The top's worst static drop, in % of 0.7 V, against its 2.0% share:

.. list-table::
   :header-rows: 1

   * - variant
     - grade
     - VDD
     - VSS
     - where (VDD, VSS)
   * - straps
     - 1.0 GHz
     - 2.263
     - 2.204
     - the policy's pins, both rails (fails the 2.0% share)
   * - tap5
     - 1.0 GHz
     - 0.398
     - 0.261
     - clkbuf_12_6__f_clk (151.6, 335.1), clkbuf_leaf_11_clk (67.6, 94.0)
   * - tap10
     - 1.0 GHz
     - 0.396
     - 0.269
     - clkbuf_12_6__f_clk, clkbuf_leaf_11_clk
   * - tap20
     - 1.0 GHz
     - 0.416
     - 0.301
     - clkbuf_12_6__f_clk, clkbuf_leaf_23_clk (78.5, 4.9)
   * - crossings
     - 1.0 GHz
     - 0.389
     - 0.261
     - clkbuf_12_6__f_clk, clkbuf_leaf_11_clk
   * - straps
     - 1.1 GHz
     - 2.450
     - 2.386
     - the policy's pins, both rails (fails the 2.0% share)
   * - tap5
     - 1.1 GHz
     - 0.435
     - 0.285
     - clkbuf_12_6__f_clk, clkbuf_leaf_11_clk
   * - tap10
     - 1.1 GHz
     - 0.432
     - 0.294
     - clkbuf_12_6__f_clk, clkbuf_leaf_11_clk
   * - tap20
     - 1.1 GHz
     - 0.454
     - 0.327
     - clkbuf_12_6__f_clk, clkbuf_leaf_23_clk
   * - crossings
     - 1.1 GHz
     - 0.425
     - 0.285
     - clkbuf_12_6__f_clk, clkbuf_leaf_11_clk

With any boxes the top's worst point is one of its own cells, in the east
column near the north edge or in a channel beside a lane, and the model moves
it by less than 0.05%. With the straps alone each strap is one pin shape, so
the analysis draws a partition's current at the middle of every strap, and the
policy's current (30.4 mW at 1.0 GHz, against 61.9 mW in release 1.2) runs
along up to 80 um of each 0.288 um M6 strap to get there.

The model shows at the partitions' pins. The top's drop there, at 1.0 GHz on
VDD, from the one node of each instance in the run's voltage file:

.. list-table::
   :header-rows: 1

   * - variant
     - boxes on a lane strap
     - boxes on a policy strap
     - worst lane (u_lane0)
     - policy
   * - straps
     - 0
     - 0
     - 0.983
     - 2.263
   * - tap20
     - 5
     - 8
     - 0.312
     - 0.251
   * - tap10
     - 9
     - 16
     - 0.196
     - 0.168
   * - tap5
     - 18
     - 32
     - 0.168
     - 0.133
   * - crossings
     - 18 (9 of them at the copy's own vias)
     - 17
     - 0.138
     - 0.091

Which model matches the vias
----------------------------

The crossings variant does, since its boxes stand where the top's vias land, and
the current leaves the top's grid there as it does in the layout. A box off a
via draws its part along the partition's strap from the nearest via, and the
analysis, which ties all boxes of a partition together, lets the grid choose
how much each box takes. So the pitch models overstate the drop at the pins,
and come closer as the boxes grow denser and some box lies near every via. Of
the three pitches 5 um is the closest (0.03% and 0.04% above the crossings at
the lane's and the policy's pins), 10 um adds 0.06% and 0.08%, and 20 um 0.17%
and 0.16%. Note that the boxes do not spread a partition's current as its cells
draw it, as the plan states: where the current goes between the boxes is set by
the top's grid.

The crossings model leaves one part of the path to no run. The partitions' own
runs feed every strap over its whole length, so the drop along a strap from a
via to the cells below it is in neither figure. We measured it with the
partitions' own ir check fed at their crossings alone (``power.sources`` at the
points of ``build/ir_study/crossings/points``, runs ``ir.feed_hes_lane_N``,
``ir.feed_hes_lane_FS`` and ``ir.feed_hes_policy_N`` with ``_g1100`` at
1.1 GHz). The lane's 0.12 um M5 straps add most: its own worst drop goes from
0.193% to 0.332% at 1.0 GHz with the north copies' vias (0.295% with the south
ones'). The policy's goes from 0.331% to 0.354%.

Bumps to the worst cell of each partition
-----------------------------------------

The sum of the top's drop at the pins of the partition's worst copy and the
partition's own worst drop, in %, against the plan's 3% a rail. For the release
model (10 um) the partition's own figure is its sign-off run's. For the model
that matches the vias the top's figure is the crossings run's, and each copy's
own figure is the run fed at its crossings, with the worse copy shown.

.. list-table::
   :header-rows: 1

   * - partition
     - rail
     - grade
     - 10 um, top + own
     - sum
     - crossings, top + own fed at vias
     - sum
   * - hes_lane
     - VDD
     - 1.0 GHz
     - 0.196 + 0.193
     - 0.389
     - 0.138 + 0.332
     - 0.469
   * - hes_lane
     - VSS
     - 1.0 GHz
     - 0.170 + 0.168
     - 0.338
     - 0.086 + 0.305
     - 0.391
   * - hes_policy
     - VDD
     - 1.0 GHz
     - 0.168 + 0.331
     - 0.499
     - 0.091 + 0.354
     - 0.445
   * - hes_policy
     - VSS
     - 1.0 GHz
     - 0.156 + 0.320
     - 0.477
     - 0.090 + 0.352
     - 0.442
   * - hes_lane
     - VDD
     - 1.1 GHz
     - 0.212 + 0.212
     - 0.424
     - 0.148 + 0.363
     - 0.512
   * - hes_lane
     - VSS
     - 1.1 GHz
     - 0.184 + 0.185
     - 0.368
     - 0.093 + 0.334
     - 0.427
   * - hes_policy
     - VDD
     - 1.1 GHz
     - 0.182 + 0.363
     - 0.544
     - 0.098 + 0.388
     - 0.486
   * - hes_policy
     - VSS
     - 1.1 GHz
     - 0.169 + 0.351
     - 0.520
     - 0.098 + 0.384
     - 0.482

Every path is within 3% by a wide margin, and each part within its share (2.0%
and 1.0%). The release model understates the lane's path by up to 0.09% and
overstates the policy's by up to 0.06%. Taking the top's worst drop anywhere in
place of its drop at the pins, every sum stays below 0.82%. The partitions' own
worst cells are ``_10756_`` (21.1, 8.9) and ``hold2790`` (20.3, 8.6) in the
lane, ``clkbuf_0_clk`` (61.6, 68.9) and ``clkbuf_3_1__f_clk`` (101.8, 75.6) in
the policy, fed over the straps. ``build/ir_study/report.txt``, written by
``make ir-study-report``, holds every figure, the worst copy of each rail and
the sums with the top's worst drop.

Checks
------

``make ir-study-default-check`` compares the views written with the committed
defaults with the flow's::

    ir-study-default-check: PASS, the default views are the flow's, byte for byte

``make ir-study-check`` gives the crossing mapper the top's DEF with the south
lane ``u_lane2`` placed N, and the policy's view the lane's points. The lanes'
straps run from 0.531 um to 93.429 um of 93.96 um, so the supply shapes alone
can't tell N from FS. The mapper also checks that every pin the top routes to
meets a wire of its net at the mapped place::

    FAIL u_lane2 (hes_lane, N): 0 of 747 routed pins meet a wire of their net
    Error: abstract.tcl, 137 162 tap points of VDD lie on no VDD strap
    ir-study-check: PASS, both bad inputs fail

The first two top runs took the partitions' reports then in this tree's build,
which had been run on an earlier GDS of the partitions. The top's analysis drew the
partitions at no power, without a note, and showed 0.002 mV at the policy's
pins. ``make ir-study-report`` now fails such a run (``u_lane0 draws no power in
this run``), and the copy into the study fails a report that names another GDS
than the one it is copied with (``build/signoff/hes_lane/report.json was not
run on build/pnr/hes_lane/final.gds``).

Not checked
-----------

The top's drop at a partition's pins is the one node that the analysis gives
each instance, so it is the same for every strap of that copy. The lane's view
in the crossings variant holds both copies' crossings, so each copy has 81
boxes a rail away from its own vias, 2.8 um (VDD) or 3.6 um (VSS) from the
nearest one, so its figure at the pins may be a little low.
``make ir-study`` was not run from end to end in one call; its runs were made
by its own run targets. The straps variant is kept as a reference and fails
the top's share at both grades, so its two runs end in a sign-off FAIL.
