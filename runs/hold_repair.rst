Hold repair at its causes
=========================

On the layout of commit 7527174 the lane took 2,356 hold buffers, a third of
its 7,157 cells. ``make hold-report-LEVEL`` (``flow/hold_report.tcl``) now
groups the hold buffers of a routed level by the endpoints that they serve:
partition or top inputs, SRAM inputs, scan shift paths and internal paths. It
reads the routed DEF and SPEF at FF and SS and fails where the database and the
hold repair's logs disagree. It was seen to fail on a placed DEF (no buffer
named ``hold*``, where the logs report 2,356), a missing file, the layout
tool's database (newer schema) and a log without a hold repair.

Before, at FF
-------------

.. list-table::
   :header-rows: 1

   * - level
     - inputs
     - SRAM
     - scan
     - internal
     - total (area, um2)
     - worst hold slack, ps
   * - ``hes_lane``
     - 1,280
     - 310
     - 761
     - 5
     - 2,356 (207.9)
     - 10.0
   * - ``hes_policy``
     - 252
     - 780
     - 446
     - 11
     - 1,489 (120.4)
     - 9.6
   * - ``guayas_hes``
     - 644 (and 311 on lane outputs to the stations)
     -
     - 339
     - 2
     - 1,296 (111.6)
     - 14.0

In the lane, ``resp_list`` alone took 767 and the scan hops 748.

Causes
------

The counts were taken on copies of the old databases, with the clock tree and
global routing stages rerun and every other input kept (counts at global
route):

.. list-table::
   :header-rows: 1

   * - change
     - ``hes_lane``
     - ``hes_policy``
     - ``guayas_hes``
   * - none (as built)
     - 2,356
     - 1,489
     - 1,296
   * - HB delay cells allowed
     - 1,661
     - 1,350
     - 1,013
   * - inputs may change from +20 ps
     - 1,081
     - 1,225
     - not run
   * - hold margin 10 ps instead of 15
     - 1,914
     - 1,293
     - 1,235
   * - scan chains ordered by clock gate
     - 1,651
     - 1,101
     - 1,001
   * - the first, second and fourth together
     - 331
     - 715
     - 798 (without the second)

- Input budget. An input could change 20 ps before the receiving partition's
  mean clock arrival, a budget that left out the launching register. Each
  input bit then needed 20 ps of budget, about 15 ps of skew and derate, 8 ps
  of uncertainty, its hold time and the 15 ps margin, three to four buffers.
  Flat timing found the earliest real input at +34.6 ps.
- Scan order. A QN-to-SI hop already has about 45 ps of clock to output at FF.
  Of the 739 lane hops short of the margin, all joined flops on different
  clock leaves and 726 crossed a clock gate.
- Delay cells. The platform's blanket bar on fractional drives (``*xp*``) kept
  HB1xp67 to HB4xp67 from hold repair. At FF HB4xp67 gives 38.4 ps in 0.102
  um2, against 18.9 ps for a BUFx4 of the same area.
- The margin binds little once the others are fixed.
- SRAM inputs take the SRAMs' 50 ps of hold. With the new SRAM corner derates
  the two-corner flow session applied the slow corner's hold factor (1.86) at
  FF as well, 93 ps of hold against the 58 ps that sign-off asks there.

Fixes
-----

- Outputs hold their value for 30 ps after their partition's mean clock
  arrival and inputs may change from 5 ps after it, 25 ps of skew at FF
  between them ("Guayas-HES port budgets"). Flat timing judges both.
- ``flow/scan/scan_stitch.tcl`` keeps the flops of one clock gate together.
- The don't-use list bars the fractional logic cells one initial letter at a
  time and frees the HB cells. A first form with a set of letters in brackets
  was not read by the layout tool and freed every fractional cell; the build
  of that form is not the one below.
- In the two-corner flow session the SRAM hold check takes the FF factor.
- The margin stays at 15 ps.

After, at FF (layout of commit b36e26d)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - inputs
     - SRAM
     - scan
     - internal
     - total (area, um2)
     - worst hold slack, ps
   * - ``hes_lane``
     - 612
     - 145
     - 14
     - 120
     - 891 (60.3)
     - 15.6
   * - ``hes_policy``
     - 125
     - 623
     - 82
     - 0
     - 1,106 (69.5)
     - 12.6
   * - ``guayas_hes``
     - 393 (and 295 on lane outputs to the stations)
     -
     - 34
     - 0
     - 722 (50.0)
     - 15.7

The lane's hold buffers fell from a third of its cells to a tenth of its
routed cells (891 of 9,569), and their area by 71%. Its 120 internal ones are
new: they serve short register-to-register paths that the HB cells now repair
one to one, where BUFx2 chains had served them through the inputs before. The
policy keeps most of its buffers at the SRAM inputs, behind the 58 ps of SRAM
hold at FF that the corner derates ask for. The policy's repair logged 1,116,
of which setup repair later removed 10.

Not checked
-----------

The trial counts stop at global route, on copies of the old layouts. The
after figures are the routed layouts'. The SRAM hold (50 ps in the typical
view) rests on a typical-only model, so the SRAM group is an estimate.
