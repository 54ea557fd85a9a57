Top grid, budgets and clock at the pins
=======================================

The top's first whole sign-off (commit 2a7392a) failed IR drop and DRC. This
record covers the rebuild that closed both, with two changes to the top's
timing that came out of the flat reports on the way. The top was rebuilt from
its grid stage on commit 43dd723 (about a minute and a half a run on four
threads), and its whole sign-off on commit 69d8965 passes.

V6 spacing
----------

Sign-off's deck found 16,155 V6.S.1-2-3 markers (45 nm) in the top. Every
marker was a pair of 32 nm cuts 34 nm apart in x, spread over the channels and
the die edges, that is, in the via stacks from the M2 rails up to the M7
straps. The partitions' M6-M7 connections already used a 78 nm cut pitch; the
stack from the rails did not. With ``-cut_pitch 0.078`` on that connection the
smallest V6 spacing in the generated grid is 46 nm, and ``drc`` on the rebuilt
top passes (3 of 3 items).

IR drop
-------

With one feed point a bump, the worst drop sat at the policy: 19.5 mV (2.78%)
on VDD and 2.86% on VSS. Sign-off takes a hardened partition as one instance
with its own run's power (62.0 mW for the policy) and draws it at the middles of
its M6 pin straps, all on one column at x = 89.64 um. The current then climbed
one M7 strap to the nearest M8 strap, up to 10 um away, and a single V6 array
carried 10.4 mA. Experiments on the recorded layout with the solver sign-off
uses (about 17 s each):

.. list-table::
   :header-rows: 1

   * - grid and feed
     - VDD drop
     - VSS drop
   * - M8 every 20.16 um, one point a bump
     - 2.78%
     - 2.86%
   * - M8 every 20.16 um, 16 um pads, rows alternating
     - 1.91%
     - 2.22%
   * - M8 every 10.08 um, one point a bump
     - 2.29%
     -
   * - M8 every 10.08 um, 16 um pads, rows alternating
     - 1.32%
     - 1.65%

M8 carries no signals, so halving its pitch costs no routing. A bump's pad
lands on its strap over its width, so one point a bump overstated the drop.
The plan now places the bump rows 20 um apart, alternating between the rails
(VDD at y = 20 to 340 um, VSS at 40 to 320 um, since the VDD straps end at
350.1 um), each a 16 um pad on its own strap, and ``flow/guayas_hes/bumps.py``
writes ten feed points along each pad into the sign-off configuration. The
rebuilt top reads 1.27% on VDD and 1.66% on VSS (11.6 mV) against 2.0%.

Budgets
-------

The first flat timing of the rebuilt top read ``tbl_index[3]`` of ``u_lane2``
at 600.6 ps against its 600 ps budget, though the path met setup. A
partition's view gives an input only the setup of its first register, so the
top's repair never saw the budget. The views that the top's layout reads now
raise every input's setup to the budget's, except the scan inputs, which reach
no register in ``func``. Flat timing now fails on a port outside its budget
and lists the scan inputs apart in ``func``; their budget is read in
``shift``.

The same run missed hold at FF by 10.4 ps on ``scan_in[24]`` into the table
controller, where the top alone met it by 13.6 ps. The flat script read the
constraints before the parasitics, so the reference register of the port
budgets was picked on unextracted arrivals. Reading the parasitics first
brought flat hold back to +10.1 ps on that layout.

Clock at the partition pins
---------------------------

Flat skew read 91.5 ps on the first rebuild and 101.5 ps on the second. Each
partition's clock pin had a leaf buffer of its own, but the slews there ran
from 30 to 71 ps, and a lane's inner insertion follows its pin's slew: lane 0
(37 ps) read 176 ps from pin to mean register arrival, lane 1 (67 ps) 191 ps.
With the top's tree aimed at 40 ps of slew in place of 70, each lane pin sees
about 17 ps and the lanes' mean arrivals lie within 12 ps of each other.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (2a7392a)
     - rebuilt top (43dd723)
   * - IR drop at the top, VDD / VSS
     - 2.78% / 2.86% (points)
     - 1.27% / 1.66% (pads)
   * - V6.S.1-2-3 markers
     - 16,155
     - 0
   * - top setup / hold, sign-off
     - +108.1 / +13.1 ps
     - +110.4 / +13.8 ps
   * - flat setup SS / hold FF
     - +73.7 / +11.9 ps
     - +60.4 / +9.4 ps
   * - flat insertion / skew
     - 369.9 / 80.4 ps (93 to 134 in other runs)
     - 385.1 / 83.2 ps
   * - port budgets
     - south lanes' scan inputs 637.9 and 604.0 ps in ``func``
     - every copy within budget in both modes
   * - top cell area
     - 1,814.9 um2
     - 1,921.0 um2
   * - whole sign-off
     - FAIL: structure, ir, drc
     - PASS, 29 checks

From the recorded run (``excerpts/guayas_hes_signoff_pass.txt``)::

    PASS  drc          3 of 3 items passed, 1274 s
    PASS  ir           2 of 2 items passed, 722 s
    PASS  slack        42 of 42 items passed, 40 s
    SIGNOFF PASS guayas_hes: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The area grew by 106 um2, mostly hold and setup repair against the budgeted
views. The flat worst setup path in ``func`` is a lane's chain out to the top's
``scan_out[10]`` (60.4 ps), a path that carries no data in ``func``; the worst
functional stage keeps 73.7 ps. The skew of 83.2 ps was read on this one
layout; the tree is not built by a script of ours, so a change that moves the
top's tree must be checked again with ``make clock-report-flat``. The DRC deck
ran on 130 of the die's 648 windows, as sign-off draws them.
