Spare cells within reach at the top
===================================

In release 1.1 the top's twelve spare groups sat in its six register regions,
two to a region. They reached every register, but not the rest of the top's
rows: the outer part of the east columns, the channels around the policy band
and the 5.7 um columns beside it. Repair puts the repeaters of the long buses
there, and those repeaters are where the timing changes of the 1.1 GHz grade
will land. The floorplan check measured only the registers in the regions, so
it passed while a repeater beside the policy band was about 100 um from a
group.

Fix
---

The tap stage now adds groups to the top until every free row site is within
28.5 um of one (``SPARE_REACH``). It takes the site out of reach that lies
farthest from the middle of the core, and puts the group on the site within
reach of it that reaches the most sites still out of reach, preferring sites
away from the other groups. Every added group holds the base mix and its own
tie cells. On the top's floorplan this adds 14 groups, ``spare_g12`` to
``spare_g25``, and the regions' groups keep their names and places::

  spares: 14 groups added to reach every free row site within 28.5 um
  spares: 468 cells in 26 groups of 18, for 7030 cells of the netlist

The partitions take the same code path as before. Their tap stage, run again
from the release's floorplan databases, placed all 162 cells of the lane's
groups and all 368 of the policy's with the same names, masters, places and
orientations as in the release's routed DEF.

The check's spares item now measures every standard cell of every level to the
centre of its nearest group, leaving out taps, fill, decap and the spares. Cells
that global placement left over a partition (491 in the new placement) are
measured from the nearest row, where legalization puts them. The item names the
farthest cell and fails when any cell is beyond 30 um. The top's share is held
to 1.5 to 8%, since there the reach sets the number of groups.

The check failed on two bad inputs. On the release 1.1 placement of the top
(its ``3_3_place_gp.odb``, written out as DEF before the rebuild)::

  FAIL spares: 1585 standard cells beyond 30 um of a group, the farthest rebuffer3435 at
  (11.32, 170.67), off the rows, measured from (4.59, 170.67), 100.4 um from the nearest group
  guayas_hes: FAIL

On the new placement with the 14 added groups taken out of the DEF (280 cells
and their 28 tie nets)::

  FAIL spares: 1632 standard cells beyond 30 um of a group, the farthest rebuffer3782 at
  (11.52, 171.24), off the rows, measured from (4.59, 171.24), 100.5 um from the nearest group

The same item passes on the lane and the policy of release 1.1, placed and
routed (lane 19.6 um, policy 25.5 um).

Results
-------

The top was synthesized, placed and routed again with ``make place-guayas_hes``
and ``make route-guayas_hes`` at the layout's 0.909 ns period, on the
release's partition views (make was given ``-o`` for each partition's LEF and
Liberty files, so the partitions were not laid out again). Then ``make
check-floorplan-guayas_hes`` and ``make check-routed-guayas_hes`` passed::

  PASS spares: 468 spare cells and 52 tie cells in 26 groups, 72.8 um2, 6.66% of 7026 netlist
  cells (window 1.5 to 8.0%); 0 in use; farthest standard cell rebuffer3014 at (143.72, 342.23),
  29.1 um from a group (limit 30)

.. list-table::
   :header-rows: 1

   * - the top
     - release 1.1
     - after
   * - spare groups
     - 12
     - 26
   * - spare cells (with tie cells)
     - 216 (240)
     - 468 (520)
   * - share of the synthesized cells
     - 3.1%
     - 6.7%
   * - spare area
     - 33.6 um2
     - 72.8 um2
   * - farthest standard cell, placed
     - 100.4 um (101.8 um as the old item measured it, over the policy)
     - 29.1 um
   * - farthest standard cell, routed
     - 100.7 um (``rebuffer3435``, beside the policy band)
     - 28.9 um (``_12165_``, north-east corner)
   * - routed cells beyond 30 um
     - 1,687
     - 0

Farthest routed cell by part of the top, before and after:

.. list-table::
   :header-rows: 1

   * - part of the top
     - release 1.1
     - after
   * - columns beside the policy band
     - 100.7 um, 77 of 77 cells beyond 30 um
     - 27.5 um
   * - policy channels
     - 46.0 um, 1,092 of 2,215 beyond
     - 28.0 um
   * - east columns outside the regions
     - 36.5 um, 518 of 5,317 beyond
     - 28.9 um
   * - rest of the lane rows
     - 25.9 um
     - 25.9 um

Over the block the spares are now 1,404 cells (150 in each lane copy, 336 in the
policy, 468 at the top), 2.7% of the 52,420 synthesized cells. The 14 new
groups add 252 spare and 28 tie cells, 3.6% of the top's synthesized cells.

Routed timing
-------------

The top's own routed report at SS (which reads the partitions' budgeted views)
gave these figures at 0.909 ns, with the added groups and with the same tree
run with ``SPARE_REACH=1000``, which adds none:

.. list-table::
   :header-rows: 1

   * - routed top at 0.909 ns
     - 12 groups
     - 26 groups
   * - setup WNS and TNS, SS
     - -11.7 ps, -23.7 ps
     - -31.4 ps, -574.4 ps
   * - hold WNS, FF
     - +9.1 ps
     - +15.2 ps
   * - global route overflow
     - 8 tracks on 7 gcell edges
     - 3 tracks on 2 gcell edges
   * - router DRC
     - 0
     - 0

With the groups the worst paths run from ``scan_en`` to the AHB port's
registers (the scan port budget of review row C4). The last 13 buffers of the
worst one sit in the north middle column, more than 40 um from any added group.
Without the groups the worst path also starts at ``scan_en``. Each figure is
one run, so the difference is not put down to the spares, and the top has not
been closed at 0.909 ns in either.

Not run
-------

Sign-off, flat timing and the clock reports were not run on this top, and the
partitions were not laid out again. The hand-off views and ``handoff/MANIFEST``
still hold the release's top.
