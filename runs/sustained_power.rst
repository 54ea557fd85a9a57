Power at the sustained rate
===========================

Release 1.3 reported 51.97 mW at 1.0 GHz and 56.19 mW at 1.1 GHz for the
block. Those were averages over the whole workload run from power-up, 11,490
cycles of which about 9,100 are table set-up over the AHB port and only about
2,400 carry descriptors. The targets of 75 and 82 mW are meant at the
sustained rate of 2,000 descriptors per 1,000 cycles. We measured the power
again over the traffic window alone, on the same release 1.3 layouts. No
layout was rebuilt, and the RTL, constraints and layout scripts are those of
the release.

How the window is measured
--------------------------

The workload run now prints its traffic window, from the clk edge that takes
its first descriptor to the edge of its last beat 1 (plan, Power). Every
sign-off configuration names the two figures in ``[power] from_ns`` and
``to_ns``, so the power check counts activity between them only, and the IR
analysis takes that power. The half load and idle cases print windows of the
same length, 2,415 cycles:

.. list-table::
   :header-rows: 1

   * - load
     - window, 1.0 GHz (ns)
     - window, 1.1 GHz (ns)
     - descriptors in it
     - per 1,000 cycles
   * - full (``workload``)
     - 8741.5 to 11156.5
     - 8617.245 to 10814.895
     - 4,800
     - 1,988
   * - half (``half_load``)
     - 8744.5 to 11159.5
     - 8619.975 to 10817.625
     - 2,400
     - 994
   * - idle (``idle``)
     - 8741.5 to 11156.5
     - 8617.245 to 10814.895
     - 0
     - 0

The idle case of release 1.3 ran its clocks with empty tables and no command.
It now loads the workload's tables with the same commands first, and its
window opens at the edge where the workload takes its first descriptor. The
half load's last beat comes two cycles before its window closes, and the bench
fails the run if any of its traffic falls outside.

The eighteen power runs were made with ``make power-report POWER_JOBS=4
POWER_CORES=1`` on commit de4a2aa, four at a time on one core each, on
2026-12-26 from 12:41 to 13:16 UTC (35 minutes). Each took 370 to 536 s, the
workload runs with their IR check included. Every case ended in BENCH PASS on
the final netlist, and no pin of any run was left to the timer. The report is
``flow/power_report.py`` of commit 258f23f. Excerpt:
``runs/excerpts/sustained_power.txt``.

Before and after
----------------

The block in mW at the typical corner, release 1.3 over the whole run (the
record run of 5a3dbd8, run record "Power recovery") against the same layouts
over the window. The block is four lanes, the policy and the top's own cells,
each at the same load.

At 1.0 GHz:

==================  =====  ======  =====  ======  =====  ======
group               full           half           idle
------------------  -------------  -------------  -------------
mW                  whole  window  whole  window  whole  window
==================  =====  ======  =====  ======  =====  ======
locked macro power  28.80   28.80  28.80   28.80  28.80   28.80
macros' own          4.91   23.12   2.48   11.56   0.00    0.00
clock network        4.96    7.21   4.65    5.76   4.33    4.29
registers            8.33   16.48   7.19   11.24   6.11    6.05
combinational        2.77   12.42   1.49    6.31   0.00    0.00
leakage              2.20    2.19   2.20    2.19   2.21    2.21
block               51.97   90.22  46.81   65.86  41.45   41.36
==================  =====  ======  =====  ======  =====  ======

At 1.1 GHz:

==================  =====  ======  =====  ======  =====  ======
group               full           half           idle
------------------  -------------  -------------  -------------
mW                  whole  window  whole  window  whole  window
==================  =====  ======  =====  ======  =====  ======
locked macro power  31.68   31.68  31.68   31.68  31.68   31.68
macros' own          5.06   25.41   2.56   12.70   0.00    0.00
clock network        5.40    7.92   5.08    6.32   4.75    4.71
registers            9.00   18.11   7.82   12.34   6.72    6.65
combinational        2.86   13.65   1.53    6.94   0.00    0.00
leakage              2.20    2.19   2.20    2.19   2.21    2.21
block               56.19   98.95  50.87   72.17  45.35   45.25
==================  =====  ======  =====  ======  =====  ======

By level, full / half / idle, in mW:

==============  ==================  ==================  ==================  ==================
level           1.0 GHz, whole      1.0 GHz, window     1.1 GHz, whole      1.1 GHz, window
==============  ==================  ==================  ==================  ==================
lane, each      4.30 / 3.79 / 3.28  8.08 / 5.69 / 3.27  4.65 / 4.12 / 3.60  8.87 / 6.24 / 3.58
policy          30.41 / 27.80 /     49.83 / 37.45 /     32.92 / 30.23 /     54.62 / 41.02 /
                25.12               25.09               27.47               27.44
top's own       4.35 / 3.85 / 3.20  8.05 / 5.66 / 3.20  4.69 / 4.17 / 3.50  8.84 / 6.20 / 3.50
==============  ==================  ==================  ==================  ==================

Idle hardly moves, since the set-up that the whole run averaged in is itself
nearly idle. At full load the window nearly doubles the block. Each gated
SRAM's clock now runs in 49.7% of the cycles (10.5% over the whole run), which
is the plan's "about half", so the macros' own power grows almost fivefold.
Registers and logic switch with the descriptors and grow two- and fourfold.
The architecture's linear estimate from the whole-run figures was about 91 and
96 mW, and the measurement gives 90.22 and 98.95 mW.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - 1.0 GHz
     - 1.1 GHz
     - verdict
   * - block power on the workload, at most 75 and 82 mW
     - 90.22 mW
     - 98.95 mW
     - missed by 15.22 and 16.95 mW, in ``signoff/pending``
   * - idle share, lane
     - 0.21
     - 0.21
     - met (0.56 and 0.57 over the whole run)
   * - idle share, policy
     - 0.15
     - 0.14
     - met (0.45 and 0.46)
   * - idle share, top's own cells
     - 0.40
     - 0.40
     - met (0.73 and 0.75)

The idle share is each level's idle figure less its locked macro power over
its workload figure less the same. Over the whole run the workload figure was
mostly set-up, so the lane and the top missed. Over the window it holds the
traffic, and every level meets the target with room, so the window closes the
four idle rows of ``signoff/pending``, which are removed.

The block target is missed at both grades. At 1.0 GHz the 90.22 mW are 28.80
of locked macro power, 23.12 of the macros' own power, 16.48 of registers,
12.42 of logic, 7.21 of clock network and 2.19 of leakage. By level, they are
49.83 in the policy, 32.34 in the four lanes and 8.05 in the top's own cells.
The two rows ``guayas_hes_power_block`` and ``guayas_hes_g1100_power_block``
in ``signoff/pending`` give these groups. They are misses of this release,
measured for the first time, and no recovery was tried on them.

Drop at the window's power
--------------------------

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - 1.0 GHz, whole run
     - 1.0 GHz, window
     - 1.1 GHz, whole run
     - 1.1 GHz, window
   * - ``hes_lane``
     - 1.0%
     - 0.19%
     - 0.229% VDD, 0.237% VSS
     - 0.21%
     - 0.251% VDD, 0.261% VSS
   * - ``hes_policy``
     - 1.0%
     - 0.33%
     - 0.901% VDD, 0.901% VSS
     - 0.36%
     - 0.990% VDD, 0.989% VSS
   * - ``guayas_hes``
     - 2.0%
     - 0.40% VDD, 0.27% VSS
     - 0.560% VDD, 0.434% VSS (0.518% and 0.414% with the partitions
       at their 1.3 figures)
     - 0.43% VDD, 0.29% VSS
     - 0.615% VDD, 0.476% VSS (0.569% and 0.453%)

Every drop stays inside its share, but the policy's is close to its 1.0% at
1.1 GHz (0.990%, 6.93 mV at ``_18580_``, at 138.2, 129.3 um, near the
policy's north-east corner). Over the whole run its worst cell was the root
clock buffer at 0.36%. The top's drop of the eighteen runs counted each partition at the power of
its own sign-off run, which was still the whole-run figure of release 1.3
(4.302 and 30.41 mW at 1.0 GHz). Once the four partitions were signed off
whole over the window (SIGNOFF PASS at both grades, 2026-12-26 14:14 to
15:31 UTC on commit cd09789), the top's power and drop were run again with
them (``signoff run signoff/guayas_hes.toml --only bench,power,ir --record``
and the same at 1.1 GHz, the record commit 64ee1e6). The block then reads
90.22 and 98.95 mW, the sum above, and the top's drop 0.560% VDD and 0.434%
VSS at 1.0 GHz, 0.615% VDD and 0.476% VSS at 1.1 GHz, against its 2.0%.

Checks of the window
--------------------

The power report fails where a run printed no window, where its power check
did not count the window it printed, where the window does not hold its
traffic, or where a level's three windows differ by more than a cycle. It also
judges the block target like the idle target, and fails on a row of
``signoff/pending`` whose target is met. On these runs with the pending rows
of release 1.3 (a copy of that file, ``signoff/pending.release_1_3``), it
fails on the two block misses and on the four idle rows, for example::

    FAIL guayas_hes: block power 90.217 mW over 75.0 mW, and guayas_hes_power_block is not in signoff/pending.release_1_3
    FAIL hes_lane_power_idle_share stands in signoff/pending.release_1_3, but the target is met: remove the row

On the lane's runs of release 1.3 (power-only runs of the whole workload, which
print no window) it fails with::

    FAIL power.hes_lane.workload: the run printed no window (FIGURE traffic_start_ns and traffic_end_ns)

``make power-report-check`` runs it in CI on small inputs, where the bad set
fails on its gated net, on the top's idle run with no window and on the
policy's workload run whose window ends 6 ns before its last beat::

    FAIL power.hes_policy.workload: the window, 8741.500 to 11150.500 ns, is shorter than the traffic it names, 8741.500 to 11156.500 ns

The bench's own window checks were seen to fail on a ``half_load`` case cut to
a window of 2,405 cycles (the last beat came at edge 11153, after the window's
last edge 11145) and on a case whose window never opened.

Recorded figures
----------------

Each configuration was run once more with ``--record``::

    signoff run signoff/CONFIG.toml --only bench,power --record -j 1 --out build/signoff/record.CONFIG

four at a time, on 2026-12-26 from 13:19 to 13:42 UTC (675 to 794 s each).
The bench check is in the run because the workload now prints six more
figures, which sign-off records as ``bench_traffic_*`` and which a whole
sign-off's record check would otherwise list as missing from
``runs/signoff.csv``. The sign-off bench passed its eleven runs at every
level, in 5.3 s of simulation together at the top. The power figures equal
those of the power report's workload runs.

==================  ==========================  ======================
configuration       power_mw, release 1.3 (mW)  power_mw, window (mW)
==================  ==========================  ======================
hes_lane            4.30242                     8.08369
hes_lane_g1100      4.64579                     8.8715
hes_policy          30.4099                     49.829
hes_policy_g1100    32.9225                     54.6241
guayas_hes          51.9726                     55.6733
guayas_hes_g1100    56.1933                     60.3413
==================  ==========================  ======================

The top's ``power_mw`` counts its partitions at their own sign-off runs, as
the sign-off always does, and those are still the whole runs of release 1.3.
The top's recorded 55.67 and 60.34 mW are therefore its own cells over the
window plus the partitions over the whole run, and not the block's 90.22 and
98.95 mW. Once the partitions are signed off whole with the window, the top
counts them at their window power and its figure becomes the block's, so the
top's record check will fail until the top is recorded again after them.

Not run, and open
-----------------

- The block target is missed at both grades and stands in
  ``signoff/pending``. No recovery was tried.
- The top's power and drop count each partition at its own sign-off run, which
  is release 1.3's whole-run figure. The partitions' next whole sign-off will
  count the window, and the top's figures, its drop and its row in
  ``runs/signoff.csv`` must be renewed after it.
- The ECO trial's configurations take the window too, but its layout was not
  measured here. Its rows of ``runs/signoff.csv`` still hold the whole-run
  power and lack the bench's window figures, so its record check fails until
  it is recorded again.
- No whole sign-off was run, and no layout was rebuilt.
- Every figure rests on the typical-only SRAM Liberty and on activity without
  cell delays, so all are estimates.
