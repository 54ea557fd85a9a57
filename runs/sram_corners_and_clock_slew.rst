SRAM corners and clock-tree slew
================================

Until commit 6251496 the SRAMs, which have a typical view only, were timed at
every corner with 10% on their delays alone, and no clock-path slew limit was
set. The plan's section "Timing at the corners" now scales their delay and
check arcs by the kit's own corner ratios (late delay 1.82 and setup 2.33 at
SS, early delay 0.58 at FF) and limits clock-tree slew to 80 ps on every level.
This record gives what that opened on the layouts of commit 7527174 and how
each miss was closed.

What opened
-----------

Measured on the old layouts with the new constraints (sign-off with
``--only sdc,slack,clocks,electrical`` and the clock script on each routed
level; the slacks rest on the typical SRAM view and are estimates):

.. list-table::
   :header-rows: 1

   * - level
     - check
     - with 10% each way (ps)
     - with the corner ratios (ps)
   * - ``hes_policy``
     - setup at SS, header SRAM read to ``raw_parity`` and ``raw_syndrome``
     - +120.8
     - -36.2, five endpoints, -137.4 in all
   * - ``hes_policy``
     - setup at SS, list SRAM read
     - +259.2
     - +102.2
   * - ``hes_lane``
     - setup at SS, template SRAM read
     - +558.6
     - +401.6
   * - ``hes_policy``
     - hold at FF into an SRAM
     - +16.4
     - +8.4
   * - ``hes_lane``
     - hold at FF into the SRAM
     - +19.1
     - +11.1
   * - ``hes_lane``
     - clock-tree slew at SS
     - not checked
     - 86.0 at the template SRAM's clock buffer
   * - ``hes_policy``
     - clock-tree slew
     - not checked
     - 94.1 at the leaf buffers of one gated branch, 13 pins over at SS
   * - ``guayas_hes``
     - clock-tree slew at SS
     - not checked
     - 83.2 at a table controller clock gate and its root buffer

The sign-off's sdc check refused a derate inside 10% each way on an SRAM (1.08
early at SS and 0.94 late at FF, from the ratios alone), so those two stay at
0.90 and 1.10.

Causes and fixes
----------------

- Header read paths. Synthesis had mapped the ECC parity trees behind the
  header SRAMs onto FAx1, whose sum output takes about 200 ps at SS into 5 fF.
  With FAx1 left out of synthesis they map onto XOR2 and XNOR2 cells: the worst
  header read to the syndrome registers gained 34 ps in a timing run on the
  synthesized policy without wires, for 210 more cells.
- The SRAM's clock buffer was a copy of the nearest leaf buffer, too weak for
  the 25 fF pin. It is now a BUFx6f.
- The policy's gated branch hung 26 leaves on one root. The partitions' trees
  now aim at 50 ps (lane) and 60 ps (policy) of slew; at 50 ps the policy's
  insertion reached 304.1 ps against its 294 ps share, so it takes 60.
- The top's clock gates (ICGx1) drove the roots of their branches over long
  wires. They are sized to ICGx3 before the tree. A first tree on the new
  floorplan also put a branch buffer in the strip west of the policy, driving
  both policy channels (139 ps); the tree's wires are now bounded to 100 um.

After (layouts of commit b36e26d)
---------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS (flow, extracted)
     - worst clock-tree slew, SS
     - insertion, skew (derated, SS)
   * - ``hes_lane``
     - +61.6
     - 59.7
     - 213.6, 37.8
   * - ``hes_policy``
     - +33.1
     - 68.5
     - 280.3, 44.7
   * - ``guayas_hes``, own registers
     - +28.1 (budgeted views)
     - 67.2
     - 492.4, 68.9
   * - flat, both levels
     - +38.6 (func)
     - 68.5
     - 492.4, 90.8

The sign-off figures of each level are in ``runs/signoff.csv``.

Not checked
-----------

The ratios come from flops and buffers, not from an SRAM, and every SRAM path
figure stays an estimate until the kit ships slow and fast SRAM views. The SS
hold ratio comes from DFFHQNx1, which the design does not use, since SDFHx1
has few usable hold points.
