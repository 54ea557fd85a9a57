Closure at the 1.1 GHz grade
============================

The block now ships at 1.0 and 1.1 GHz from one layout of each level, closed
at a core period of 909 ps. The constraints read the period from
``CORE_PERIOD`` (``constraints/core_period.sdc``), the layout flow sets 909, and
each grade's sign-off configuration passes its own period to the same files.

Before
------

We first timed the routed layouts of release 1.1 (2e1003a), closed at 1 ns, at
909 ps: ``signoff run signoff/LEVEL_g1100.toml --only slack`` on each level and
``make flat-timing`` with the period at 909 ps. Slack in ps, setup at SS, hold
at FF.

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - worst path
     - hold
   * - ``hes_lane``
     - -10.4
     - ``u_slot_map.response_length[4]`` to ``u_slot_map.map_has_carrier2``
     - +15.0
   * - ``hes_policy``
     - +19.3
     - ``g_header_queue[3].u_queue.waiting`` to
       ``g_header_bank[0].u_bank.address[7]``
     - +14.0
   * - ``guayas_hes``
     - -54.9
     - ``rst_n`` to ``u_intake3.u_ready_reset_sync`` (the one-period bound
       on the reset input); then ``scan_in[13]`` to ``u_lane3`` at -26.2 and
       ``desc3_valid`` to ``u_intake3.credits[2]`` at -1.4
     - +15.0
   * - flat, func
     - -39.7 (TNS -244.7)
     - ``rst_n`` to the ready reset synchronizers of the south stations
     - +12.7

The lane's one path was 10 ps short, the policy met 909 ps as it stood, and
the top's misses were all long wires from the north pins to the south
register regions and lanes, timed against budgets that shrink with the
period.

What failed, why, and the fix
-----------------------------

**Paths closed at 1 ns.** The layouts were closed against the 1 ns period,
so repair stopped once they met it. Synthesis and every layout stage now run
at 909 ps, and the flow's repair took the lane's slot map and the top's long
port paths (the reset input, scan ports and descriptors into the south
stations) with sizing, buffering and faster cells. No level was retimed. The
first partitions routed at 909 ps read +39.1 ps (lane) and +12.6 ps (policy)
in the flow's own report.

**The table bus to the south lanes.** The first top routed at 909 ps missed
the partition input budget by 9.4 ps (TNS -100.4 ps) on the table write bus
from the controller to lane 3, eight repeaters long over the policy band,
and by 5.6 ps on the partition reset to lane 3. Review row C1 had found the
read copy from lane 2 in the same position. The controller's registers are
clocked about 50 ps after the lanes' mean, and no repeater can stand over the
band, so this is a stage that the layout cannot close within its share. Each
south lane now has a station (``hes_south_station``) in its register region,
which registers the write fields, the read return and the lane's reset copy.
The reset copy is registered from the synchronizer output like the other
partitions' copy, so no lane leaves reset later than before. A table command
to lane 2 or 3 takes two more core cycles; the bench's 11 runs pass, and the
top's mutant check caught 30 of 30 and 20 of 20. The top then read +24.2 ps.

**The trunk's share.** The lane closed at 909 ps came out with a shallower
tree (mean 202 ps against 223 ps in release 1.1). The top's tree builder
balances the lanes' registers with its own, so the trunk to the lanes' clock
pins grew to 251 to 260 ps derated, over its 241.5 ps. Root buffers tried on
the lane alone gave these means at SS:

.. list-table::
   :header-rows: 1

   * - lane root buffer
     - mean, ps
     - latest, ps
     - lane setup, ps
   * - BUFx16f (before)
     - 202
     - 206
     - +39.1
   * - BUFx8
     - 212
     - 218
     - +45.4
   * - BUFx5
     - 220
     - 227
     - +20.8
   * - BUFx6f
     - 222
     - 229
     - +43.8
   * - BUFx4f (taken)
     - 240
     - 247
     - +35.1
   * - BUFx4
     - 274
     - 281
     - +42.1

With BUFx4f the lanes' pins came to 220.6 to 225.4 ps. The top's own tree then
moved from one layout to the next, however: once the pins were fixed (below)
its registers sat at a mean of 497 ps instead of 451 ps and the trunk at 249.5
to 266.2 ps. Trials of the top's tree alone:

.. list-table::
   :header-rows: 1

   * - top tree
     - top registers, mean
     - trunk to lanes, derated
     - worst tree slew at SS
   * - BUFx4 to BUFx12f, 40 ps aim, 100 um wires (before)
     - 496.5
     - 249.5 to 266.2
     - 78.9
   * - BUFx6f to BUFx16f, 40 ps aim
     - 463.8
     - 226.2 to 242.9
     - 63.1
   * - the same with 70 um wires
     - 507.7
     - 270.9 to 293.4
     - 59.2
   * - the same with 130 um wires
     - 485.3
     - 251.0 to 262.3
     - 136.1
   * - BUFx6f to BUFx16f, 55 ps aim (taken)
     - 450.8
     - 206.0 to 229.7
     - 54.2

Stronger buffers and a looser aim, well inside the 80 ps limit, give the top's
tree fewer levels, and the trunk now keeps 11.8 ps of its share.

**The pin map.** With the pins free inside their regions, the pin placer put
1,036 of the 1,435 signal pins elsewhere than in release 1.1, which
``make check-pin-map`` reported. ``flow/guayas_hes/pin_map.py`` now writes the
release 1.1 shape of every signal pin, and the top's pin script makes those
shapes the pins before the pin placer runs. A first version used place_pin,
which put the north pins' shapes 1 nm beyond the die (``make check-lef``
failed on them). The top's LEF is now byte for byte that of release 1.1.

**Spare cells and supply pins.** The top's 14 added spare groups (review row
H2, run record "Spare cells within reach at the top") and the partitions' strap
supply pins (row H3) came in before the final layouts and cost no timing.

**The top's first sign-off.** The top of 129a6b9 failed two checks at both
grades. The constraint check found the hclk scan chain's ports at 20% of the
core period, where the configuration's share is of the port's own clock:

::

    fail input_delay/func: scan_in[25]: [0, 0.2] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)

They now take 20% of hclk's period. The drop check read 4.6% (5.0% at
1.1 GHz) at the middle of the policy, against 1.6% in release 1.1 on the same
grid, with the same vias:

::

    fail drop/VDD: 4.6093 % (at most 2), 32.3 mV at u_policy (85.848, 166.824)

The analysis takes a partition's current at its supply pin shapes. With the
straps alone as pins (row H3) it went in at the middle of each strap, while
release 1.1's views had a sliver at each end of every strap, which took most
of it to the policy's edges. A drop check alone on the same layout gave 1.6%
with such slivers added to the view and 0.44% with a short box every 10 um
along each strap. The partitions' views now carry those boxes, which add no
metal, so the current is spread along the straps as the cells draw it; the
layouts' own pins are unchanged and the top's LEF is that of release 1.1.
Both changes laid out the top once more, which is the released top (9c59f8e).

After
-----

The same measurements on the final layouts (lane and policy of b6bc1f9, top of
9c59f8e): the working tree's sign-off runs with ``--record`` for the levels, and
``make flat-timing``, ``make bus-report`` and ``make clock-report-flat``.

.. list-table::
   :header-rows: 1

   * - level
     - setup at 1.0 GHz
     - setup at 1.1 GHz
     - hold
   * - ``hes_lane``
     - +109.0
     - +72.6
     - +15.9
   * - ``hes_policy``
     - +76.4
     - +40.0
     - +15.4
   * - ``guayas_hes``
     - +145.7
     - +54.7
     - +12.7
   * - flat, func
     - +126.5
     - +36.3
     - +12.0

Flat timing passes at both grades in both modes and corners, with every port
of every copy within its budget. The bus report holds every top segment within
its share at both grades. Over both levels the clock's insertion is 470.5 ps
and its skew 76.5 ps, the trunk reaches the partitions' pins at 213.3 to
227.8 ps derated, and the worst clock-tree slew is 64.5 ps at SS. SLVT holds
0.89% of the lane's cells, 7.73% of the policy's and 6.50% of the top's,
routed.

What was not done
-----------------

The top's trunk is set by the tree builder, and it moved by about 45 ps
between layouts of one netlist during this closure, so the top's clock report
has to hold the share after every change of the top. The top's static drop is
an estimate that depends on where the analysis puts the partitions' current,
as above. The spare groups, the station reset synchronizers and the ECO stage are unchanged,
but the metal-only ECO trial was not run again on these layouts. Nothing was
retimed, so no partition outline changed.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone beside the locked
limits, with ``build/`` linked to an empty folder. The clone was made at
9c59f8e and brought to ef92a71, which adds only records and documents, while
the policy's 1.1 GHz sign-off ran. It passed all 39 steps in 104 minutes
(``excerpts/release_1_2.txt``):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - checks
   * - ``hes_lane``, ``hes_lane_g1100``
     - SIGNOFF PASS with the release bars
     - 29 each
   * - ``hes_policy``, ``hes_policy_g1100``
     - SIGNOFF PASS with the release bars
     - 29 each
   * - ``guayas_hes``, ``guayas_hes_g1100``
     - SIGNOFF PASS with the release bars
     - 31 each

Every figure of the six reports equals the working tree's, the routed DEFs of
the three levels are identical, and so are the flat timing, bus and clock
reports. ``make handoff`` matched all 16 files of the manifest, and ``make
check-lef`` and ``make check-pin-map`` passed. The working tree's sign-offs of
the top ran beside the clone's sign-offs of the partitions, so for about
40 minutes two whole sign-offs shared the machine.
