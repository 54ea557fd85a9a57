First placement of every level
==============================

We placed the first synthesized netlists (commit 2ee30a6 RTL) on the designed
floorplans and read the worst paths at SS after global placement, with ideal
clocks and before any repair.

In the policy nearly every miss is the ECC stage: the raw header code word
(edge 6) runs through the syndrome tree, the syndrome decode with a fan-out of
16 and the correction into the corrected header registers (edge 7). The worst
path is -123 ps. The same decoder on the table read path is -97 ps. The fix
is to compute the syndrome in the cycle of the SRAM read and register it with
the raw word, so that the next cycle only decodes six bits.

At the top one reset register drove every station across the die, and the
far output station missed by 81 ps; the table controller's capture of the
lanes' read words missed by 71 ps. The second miss was the reset reaching the
read-word registers, not the data. The fix (commit after 6841cb0) gives each
station region its own reset register and takes the reset off the read words,
which are only read with their valid; the top then placed with +4.2 ps.

The lane met timing with 91 ps to spare. Its starting utilization is 25.5%
against the 48% target, because the synthesized lane is far smaller than
planned while the policy band sets the die width (design review, row A1).

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - hes_lane
     - +91.5
     - 0
     - 0
   * - hes_policy
     - -123.1
     - -2,007
     - 70
   * - guayas_hes
     - -81.4
     - -501
     - 12

Clock trees, routing and hold were not run.
