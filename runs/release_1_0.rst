Hand-off views and release 1.0
==============================

Release 1.0 is commit cd5283c. It adds the hand-off to the layout that was
signed off at b36e26d: the views of every level committed under ``handoff/``
and compared by each sign-off run, a manifest of the large files that
``make handoff`` checks, and supply pins on the top's M9 straps. The design and
its layout are otherwise unchanged.

Views and manifest
------------------

The LEF, the Liberty at each corner and the SDC of each mode of every level
are written by ``make views-LEVEL`` and committed by ``make handoff-update``.
The layout tool's first line of each view names the tool and its build, so
``flow/handoff_view.py`` replaces it with one that names the generator. Each
level's sign-off configuration lists the three kinds under ``[[rebuilt]]``.

The views of the lane, the policy and the top built in the clean clone of
a28c272 (the last session's ``make signoff``) were byte for byte equal to those
built in the working tree, as were the SPEF of every level. The GDS was not:
the stream writer stamps the time into the library and every structure, and
the two merged top GDS differed from byte 18. ``flow/handoff_gds.py`` writes
each GDS again without the stamps, and the clean clone's merged GDS then gave
the manifest's hash.

The manifest check was seen to fail on four bad inputs, each in a copy of the
built folder:

.. list-table::
   :header-rows: 1

   * - bad input
     - report
   * - a line appended to ``netlist/hes_lane.v``
     - ``size netlist/hes_lane.v: 1206778 bytes, manifest 1206773``
   * - one byte changed in ``gds/hes_lane.gds``
     - ``hash gds/hes_lane.gds: e328fee0caf14eea, manifest 4710457691683117``
   * - ``spef/hes_lane_fast.spef`` removed
     - ``missing spef/hes_lane_fast.spef``
   * - ``gds/extra.gds`` added
     - ``not listed gds/extra.gds``

Supply pins of the top
----------------------

The first LEF of the top gave ``VDD`` and ``VSS`` only as the ends of the M8
straps and of the M1 and M2 rails at the die's edges, with M9 under the
obstruction, so a chip would have had no pin to land its bumps on. The
partitions' grids name their strap layer as pins, so the top's grid was given
``-pins M9`` first. That moved the placement (84,277 components became 84,186)
and cut the flat ``func`` setup at SS:

.. list-table::
   :header-rows: 1

   * - supply pins
     - flat setup, func, SS
     - worst path
   * - none on M9 (b36e26d)
     - +38.6 ps
     - ``u_core_reset_sync.sync_rst_n`` to ``desc3_ready``
   * - made by the grid (``-pins M9``)
     - +3.0 ps
     - ``u_core_reset_sync.sync_rst_n`` to ``desc2_ready``
   * - made after routing (b96cffc)
     - +38.6 ps
     - ``u_core_reset_sync.sync_rst_n`` to ``desc3_ready``

The grid's pins were taken out again, and ``flow/guayas_hes/supply_pins.tcl``
now makes a pin of each of the nine M9 straps of each rail in the final
report's hook, after routing. The routed netlist and the components and nets
of the DEF are then identical to those of b36e26d. Why pins at the grid stage
moved the placement was not looked into.

Clock insertion at each corner
------------------------------

``make clock-report-flat`` now reports ``clk`` and ``hclk`` at the slow,
typical and fast corners, for the integration notes
(``excerpts/clock_insertion.txt``):

.. code-block:: text

   clk at slow in func over both levels, 17492 flop and SRAM clock pins, derated
     insertion   492.4 ps at u_table_controller.data[34]$_DFF_P_/CLK, limit 590: PASS
     skew        90.8 ps, limit 100: PASS
   clk at fast in func over both levels, 17492 flop and SRAM clock pins, derated
     insertion   291.5 ps at u_table_controller.data[34]$_DFF_P_/CLK, limit 590: PASS
   hclk at slow in func over both levels, 612 flop and SRAM clock pins, derated
     insertion   178.5 ps at u_ahb_port.g_data_word[1].stored[16]$_DFF_P_/CLK, limit 590: PASS

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of cd5283c,
with ``build/`` linked to an empty folder, and passed all 34 steps in 59
minutes 51 seconds (``excerpts/release_1_0.txt``). Every level gave SIGNOFF
PASS with the release bars, partitions first, and its record check put every
main figure within 2% of ``runs/signoff.csv``. The routed DEFs, netlists and
SPEF equal those of the working tree, flat timing and the flat clock report
read the same figures, and ``make handoff`` matched all 16 files of the
manifest.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - setup, SS (ps)
     - hold, FF (ps)
     - power (mW)
     - run time
   * - ``hes_lane``
     - cd5283c
     - SIGNOFF PASS, 28 checks passed
     - +90.2
     - +13.5
     - 6.90
     - 12 min 51 s
   * - ``hes_policy``
     - cd5283c
     - SIGNOFF PASS, 28 checks passed
     - +65.5
     - +13.1
     - 62.18
     - 14 min 1 s
   * - ``guayas_hes``
     - cd5283c
     - SIGNOFF PASS, 30 checks passed, die 58,883 um2
     - +103.3
     - +15.2
     - 93.44
     - 24 min 41 s

The clone has no lock folder beside it, so its lock check had nothing to
compare and was not applicable. The lock was compared by the release runs in
the working tree, which also passed: ``hes_lane`` at 232a3b5 (the lane's
inputs are the same at cd5283c) with 29 checks, and ``guayas_hes`` at cd5283c
with 31. The policy was not run with the release bars in the working tree.

Not checked
-----------

Two copies of the block were not assembled, so the arrangement that the
integration notes suggest has had no DRC, LVS or timing run. The SRAM cells in
the GDS are empty, and the LEF views carry no antenna figures.
