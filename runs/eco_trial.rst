Metal-only ECO trial
====================

Release 1.1 gives each intake station a reset synchronizer of its own for its
ready output. We tried making that change by metal alone, from the spare cells,
on a routed top that lacks it. The trial is not what is released: release 1.1
is built from its own RTL.

For the first trial the base was a copy of the tree (``git archive`` of commit
cbc8e07) with ``rtl/top/guayas_hes.sv`` and ``rtl/top/hes_intake.sv`` taken
from the release 1.0 commit (cd5283c), built to GDS with the spare groups in
place (``make eco-base``, in ``build/eco/base``). Its partitions are this
tree's, with the same routed DEF, LEF and Liberty. The stage
``flow/eco/eco.tcl`` reads the base's filled database, sources the change
(``flow/eco/ready_reset.tcl``), strips the wires of every net whose pins
changed and routes them again, and writes a new flow variant, ``eco``, from
which the final report, the SPEF and the GDS are made as for the base. ``make
eco-trial`` runs the stage and the equivalence check, and ``make eco-signoff``
the sign-off of the changed top.
Since the south stations of release 1.2 the base is made by a patch instead,
and the last section records the trial on the release 1.3 layout at both
grades.

The change
----------

In the base, each station's ready gate is a NOR2 whose B input reads the QN of
``u_core_reset_sync.sync_rst_n`` through the buffers that carry it across the
die. The stage walks back from each ``descN_ready`` port through its buffers
to that gate, finds the input that reaches the core synchronizer and counts
the inversions on the way. Each station then takes the nearest free spares:
two DFFASRHQNx1 flops, with D of the first on its group's tie-high net and an
INVx1 between the first QN and the second D, clocked from the leaf net of the
station's ``ready`` register. The gate already read the complement of the
synchronizer, so the second flop's QN goes straight to the gate's B input and
no output inverter is needed. The stage checks afterwards that each gate reads
the new flop.

A first version put all eight reset pins on the core synchronizer's reset net
(a BUFx2 past the ``rst_n`` port buffer). Its sign-off failed electrical on
that net, which ran about 400 um from the north edge to both south stations:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 236 s
           fail slew/func/SS: 11 pins over; worst spare_g09_dffr_15/RESETN 0.7394 ns (at most 0.32), ...

The change now puts one spare BUFx2 beside each station to drive its two reset
pins, and chains the buffers from that net, nearest station first. The longest
hop, past the policy band from station 0 to station 2, is about 200 um.

Spares used
-----------

Locations are the lower left corners in um, from the stage's report
(``eco_changes.txt``).

.. list-table::
   :header-rows: 1

   * - station
     - first flop
     - inverter
     - second flop
     - reset buffer
   * - 0
     - ``spare_g00_dffr_16`` (2.376, 270.540)
     - ``spare_g00_inv_0`` (3.132, 271.620)
     - ``spare_g00_dffr_15`` (2.376, 272.700)
     - ``spare_g00_buf_2`` (2.700, 271.620)
   * - 1
     - ``spare_g01_dffr_16`` (2.376, 317.520)
     - ``spare_g00_inv_1`` (3.132, 271.890)
     - ``spare_g01_dffr_15`` (2.376, 319.680)
     - ``spare_g01_buf_2`` (2.700, 318.600)
   * - 2
     - ``spare_g07_dffr_15`` (2.376, 71.280)
     - ``spare_g07_inv_1`` (3.132, 70.470)
     - ``spare_g07_dffr_16`` (2.376, 69.120)
     - ``spare_g07_buf_2`` (2.700, 70.200)
   * - 3
     - ``spare_g09_dffr_15`` (71.442, 71.280)
     - ``spare_g09_inv_1`` (72.198, 70.470)
     - ``spare_g09_dffr_16`` (71.442, 69.120)
     - ``spare_g09_buf_2`` (71.766, 70.200)

Station 0 took both flops of group 0, so station 1's flops are in group 1,
the other group of the same register region, and its inverter is in group 0.

Nets rerouted
-------------

Thirty nets lost their wires and were routed again:

- the new nets ``intakeN_ready_first_qn``, ``intakeN_ready_first``,
  ``intakeN_ready_rst_qn`` and ``intakeN_ready_async_rst_n`` of each station
  (16);
- the clock leaves ``clknet_leaf_34_clk``, ``clknet_leaf_37_clk`` and
  ``clknet_leaf_54_clk``, which gained the new flops' clock pins;
- ``net7257``, the reset net that the first buffer now loads;
- ``net2247`` and ``net10219``, the core synchronizer's buffered output, which
  lost the four gate inputs;
- the tie nets ``spare_g00_lo``, ``spare_g00_hi`` and those of groups 1, 7 and
  9, which lost the spares' inputs.

The router added no cell and ended with no violation. The flow's own timing of
the changed top, on its own extraction, read setup +19.9 ps at SS and hold
+20.9 ps at FF, as on the base (``6_routed_slow.rpt`` and ``6_routed_fast.rpt``
of both variants). These are the budgeted views' figures, below sign-off's.

Results
-------

.. list-table::
   :header-rows: 1

   * - result
     - command
     - outcome
   * - equivalence of the changed netlist with the release 1.1 RTL
     - ``make eco-trial`` (``make eco-equiv``)
     - EQUIVALENT
   * - base layers: every instance keeps its master, location and orientation
     - ``make eco-signoff``, the sign-off's frozen check
     - PASS, 0 changes; both planted faults caught
   * - sign-off of the changed top
     - ``make eco-signoff``
     - SIGNOFF PASS, 31 checks passed

The equivalence check is the synthesis rules' ``equiv-guayas_hes`` with the
changed netlist, against this tree's release 1.1 RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

This proves that the change kept the function, but not that it was made. The
unchanged base netlist is equivalent to the release 1.1 RTL too, because the
new synchronizer has the core synchronizer's input, clock and reset, so the two
outputs are equal in every cycle. Two wrong edits of the changed netlist were
NOT-EQUIVALENT (``desc0_ready`` differs): the station 0 gate on the first
flop's QN, and the same gate on the tie-low net. That each gate reads its
station's own synchronizer rests on the stage's own check.

The base-layer check is the sign-off's frozen check, which compares the changed
layout with the base's routed DEF and keeps ports, placement, base layers
(the same cells in the same places, fill, taps and decap too), pins and
outline. Two faults in the trial's configuration plant a bad input in a copy
of the project for it: one logic inverter moved by a site, and one given
another drive strength (``flow/eco/plant_fault.py``). Both were caught:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   frozen base_layers pass 0 changes
   faults moved_cell pass caught by frozen:base_layers: 2 changes: _08353_ (INVx1_ASAP7_75t_R gone from
          10.638 326.7 R0), _08353_ (INVx1_ASAP7_75t_R new at 10.692 326.7 R0)
   faults swapped_master pass caught by frozen:base_layers: 2 changes: _08353_ (INVx1_ASAP7_75t_R gone from
          10.638 326.7 R0), _08353_ (INVx2_ASAP7_75t_R new at 10.638 326.7 R0)

Sign-off
--------

``make eco-signoff SIGNOFF_FLAGS=--record`` first found the base tree's
partitions equal to this tree's (routed DEF, LEF and Liberty), then signed off
the changed top with ``signoff/guayas_hes.eco_trial.toml`` in
``build/signoff/guayas_hes.eco_trial``, in the working tree at 2e1003a with the
configuration as this record commits it, in 24 minutes on eight cores. The configuration includes
the top's limits, reads the changed DEF and GDS and this tree's synthesized
netlist, takes the partitions and their own sign-off runs from this tree, and
freezes ports, placement, base layers, pins and outline against the base's
DEF:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
         equiv registers pass 2756 of 2756 registers' next states proved equal to the synthesised netlist
         equiv resets pass 2756 of 2756 registers' resets and sets proved equal to the synthesised netlist
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst spare_g07_buf_2/A 0.2064 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  levels       2 of 2 items passed
   PASS  faults       2 of 2 items passed
   figures: ... cell_area_um2=2069.6 wire_length_um=2.6004e+05 power_mw=94.02 period_ns=1
            setup_slack_ns=0.064887 hold_slack_ns=0.009685 ...
   SIGNOFF PASS guayas_hes.eco_trial: 31 passed; not applicable: antenna, rebuilt, record

The sign-off's own equivalence compares the changed netlist with the 1.1
synthesized netlist register by register, resets and sets included, so the
spare flops stand in for the new synchronizers' registers there. Setup at SS is
+64.9 ps (``desc3_valid`` to ``u_intake3.credits[2]``) and hold at FF +9.7 ps
(``desc1_valid`` to ``u_intake1.lane_valid``). The record check was not
applicable: the run wrote the trial's figures to ``runs/signoff.csv`` under
``guayas_hes.eco_trial``.

A first sign-off of this version failed only its levels check, since it named
the base tree's partition GDS, which no partition run had judged (they differ
from this tree's in the stream's time stamps alone). The configuration now
names this tree's partitions.

.. list-table:: The changed top against the released one
   :header-rows: 1

   * - figure
     - release 1.1 (2e1003a)
     - ECO trial
   * - setup at SS, top sign-off
     - +36.1 ps
     - +64.9 ps
   * - hold at FF, top sign-off
     - +15.0 ps
     - +9.7 ps
   * - power on the workload
     - 94.06 mW
     - 94.02 mW
   * - standard-cell area
     - 2,135.6 um2
     - 2,069.6 um2

What went unchecked
-------------------

Flat timing over both levels, the flat clock report, the scan flush and the
four-state reset check were not run on the changed top. The spare flops'
release timing against the core synchronizer is the same argument as for the
RTL change ("Guayas-HES plan", Core reset alone); the bench can't see it.

On the release 1.3 layout
-------------------------

Release 1.2 added the south stations, which changed the top's RTL around the
reset, so the two files of release 1.0 no longer made a base of this tree. The
base is now a copy of HEAD (cd0febd for this run, release 1.3 in progress) to
which ``make eco-base-tree`` applies ``eco/base_intake_reset.patch``. The
patch undoes commit d570b3c and nothing else. Each station's ready gate reads
the core synchronizer again, and the south stations, the partitions and every
script are this tree's. ``make eco-base`` built the base to GDS in four minutes, and
``make eco-partition-check`` found its partitions equal to this tree's in all
ten files (the routed DEF, the LEF and the three Liberty views of each
partition). The stage now runs this tree's scripts on the base's database
(``ECO_SCRIPTS``), so an edit of the stage needs no new base.

The sign-off configurations of both grades, ``signoff/guayas_hes.eco_trial.toml``
and ``signoff/guayas_hes_g1100.eco_trial.toml``, are written by
``flow/eco/trial_config.py`` from the top's own configurations as
``flow/grades.py`` writes them. They keep everything of those (macros, modes,
port budgets, crossings, the workload with its ``load`` variable and the bump
list) and replace the files, the hand-off views and the faults. The first
trial's configuration had been written by hand and had drifted from the top's.
It still gave the scan port budgets in ns, and it had neither the power
workload nor its ``load`` variable. ``make eco-config-check`` runs the
script's check, which failed as it should on a configuration with one budget
put back in ns.

Reset of the new flops
~~~~~~~~~~~~~~~~~~~~~~

The stage found its gates and spares by query on the new base as before, but
the chain of spare buffers from the core synchronizer's reset net missed the
bound of one core period on ``rst_n``. The chain ran through stations 0 and 1
in the north to the south stations, and its hop of 156 um down the west channel
loaded a BUFx2 with 32 fF:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 58 s
           fail recovery/func/SS: -0.095494 ns (at least 0), rst_n to spare_g09_dffr_15/RESETN; 4 of 12 endpoints miss, by 0.2683 ns in all

That was at 1.0 GHz. The flow's own timing of the same layout at 909 ps read
-180 ps.

Moving the gates leaves one cell of the base without loads, ``rebuffer12134``,
a BUFx3 in SLVT in the west channel at (3.942, 142.830), which carried the core
synchronizer's output to the gates of stations 2 and 3. The stage now looks for
such a cell, the driver of a gate's old net that the move leaves without loads,
and makes it drive the reset pins of the stations whose gates it served. One
spare BUFx2 beside station 0, on the core synchronizer's reset net, drives the
reset pins of stations 0 and 1 and the freed buffer. The far flops are then two
cells past that net instead of four. With the freed buffer fed from a second
spare buffer at station 1 the path missed the bound at 1.1 GHz by 32 ps. The
recovery path to station 3 at 1.1 GHz now reads:

.. code-block:: text

     3   11.1532    0.0907    0.0738    0.6925 ^ rebuffer7870/Y (BUFx2_ASAP7_75t_R)
     5   21.6511    0.1808    0.1080    0.8005 ^ spare_g00_buf_2/Y (BUFx2_ASAP7_75t_R)
     4   24.2060    0.1010    0.0942    0.8947 ^ rebuffer12134/Y (BUFx3_ASAP7_75t_SL)
                    0.1442    0.0370    0.9317 ^ spare_g09_dffr_16/RESETN (DFFASRHQNx1_ASAP7_75t_R)
                              0.9090    0.9090   max_delay
                              0.0333    0.9423   library recovery time
                                        0.0105   slack (MET)

Each station's inverter is now the free one nearest its first flop. Under the
old rule station 1's inverter was in group 0, 45 um from its flops.

Spares used
~~~~~~~~~~~

Locations are the lower left corners in um, from ``eco_changes.txt``.

.. list-table::
   :header-rows: 1

   * - station
     - first flop
     - inverter
     - second flop
   * - 0
     - ``spare_g00_dffr_16`` (2.376, 270.540)
     - ``spare_g00_inv_0`` (3.132, 271.620)
     - ``spare_g00_dffr_15`` (2.376, 272.700)
   * - 1
     - ``spare_g19_dffr_15`` (2.646, 227.070)
     - ``spare_g19_inv_0`` (3.078, 225.990)
     - ``spare_g19_dffr_16`` (1.350, 225.990)
   * - 2
     - ``spare_g07_dffr_15`` (2.376, 71.280)
     - ``spare_g07_inv_1`` (3.132, 70.470)
     - ``spare_g07_dffr_16`` (2.376, 69.120)
   * - 3
     - ``spare_g09_dffr_15`` (71.442, 71.280)
     - ``spare_g09_inv_1`` (72.198, 70.470)
     - ``spare_g09_dffr_16`` (71.442, 69.120)

``spare_g00_buf_2`` (2.700, 271.620) drives the reset pins of stations 0 and 1
and the reused ``rebuffer12134``, which drives those of stations 2 and 3. Station
1's flops are in group 19, 26 um below the station, which is nearer than group 1
now that station 0 has taken both flops of group 0.

The stage stripped 29 nets and routed them again: the twelve nets of the new
synchronizers, ``intake_ready_async_rst_n``, the clock leaves
``clknet_leaf_44_clk``, ``_47_``, ``_65_`` and ``_66_``, the core
synchronizer's reset net ``net7866``, the old gate nets ``net2420`` and
``net12066``, ``net2425`` (which lost the freed buffer) and the tie nets of
groups 0, 7, 9 and 19. The router's first pass left four violations, which the
second cleared, rerouting two neighbouring nets (``_07004_`` and ``net5784``)
on the way, so the sign-off counts 31 rerouted nets. It added no cell, and
the antenna check found nothing. The flow's own timing at 909 ps read setup
+11.1 ps at SS on the base and +7.6 ps on the changed top, and hold +14.1 ps at
FF on both.

Equivalence
~~~~~~~~~~~

``make eco-trial`` proved the changed netlist equal to this tree's RTL (exit
0). As in the first trial the unchanged base netlist is equal to it too, and
the two wrong edits of station 0's gate, on the first flop's QN and on the tie-low
net, were NOT-EQUIVALENT at ``desc0_ready`` (``tools/logs/eco_trial.txt``). The
sign-off's own equivalence check goes further, since it pairs registers with
their resets: all 2,980 registers' resets and sets were proved equal to this
tree's synthesized netlist, where the spare flops stand for the stations'
ready synchronizers reset from ``rst_n``.

Sign-off checks run
~~~~~~~~~~~~~~~~~~~

Each group of checks ran on its own with ``signoff run ... --only`` and four
jobs, into ``build/signoff/eco.*``.

.. list-table::
   :header-rows: 1

   * - checks
     - 1.0 GHz
     - 1.1 GHz
   * - frozen
     - PASS, 0 changes in ports, placement, base layers, pins and outline
     - PASS, the same
   * - faults
     - PASS, both faults caught by ``frozen:base_layers``
     - PASS, the same
   * - slack
     - PASS, recovery +101.5 ps, setup +110.2 ps at SS, hold +10.2 ps at FF
     - PASS, recovery +10.5 ps, setup +21.3 ps at SS, hold +10.2 ps at FF
   * - electrical
     - PASS, worst slew ``rebuffer12134/A`` 0.215 ns (at most 0.32)
     - PASS, the same
   * - clocks, sdc, routing
     - PASS
     - PASS
   * - constrained, exceptions, corners, size
     - PASS
     - PASS
   * - equiv, structure, crossings, placement, macros, grid, parasitics
     - PASS (antenna not applicable, the kit has no antenna rules)
     - not run, the same netlist and layout
   * - drc, lvs
     - PASS, DRC on 126 of the die's 630 windows, drawn by the check
     - not run, the same GDS

The swapped-master fault's build first failed on the new base, whose first
logic inverter is an INVx3 with no partner in ``plant_fault.py``, and a build
that fails is no catch. The script now takes the first inverter or buffer that
has one (``_08806_``, INVx1 to INVx2):

.. code-block:: text

   faults moved_cell pass caught by frozen:base_layers: 2 changes: _08805_ (INVx3_ASAP7_75t_R gone from
          62.262 316.98 MY), _08805_ (INVx3_ASAP7_75t_R new at 62.316 316.98 MY)
   faults swapped_master pass caught by frozen:base_layers: 2 changes: _08806_ (INVx1_ASAP7_75t_R gone from
          61.506 325.62 MY), _08806_ (INVx2_ASAP7_75t_R new at 61.506 325.62 MY)

The DRC deck ran in 29 minutes on the windows that the check draws, which need
not hold the changed wires. A whole run draws its own.

At 1.1 GHz the recovery margin of the far stations, 10.5 ps, is the trial's
thinnest figure. The spare groups hold no buffer stronger than a BUFx2, and the
chain of spare buffers alone missed the bound by 95 ps even at 1.0 GHz, so the
margin at 1.1 GHz rests on the freed buffer.

Whole sign-off
~~~~~~~~~~~~~~

The whole sign-off of the trial at each grade ran after the release run of
1.3, one at a time, with ``--record`` on the partitions' sign-off runs of the
1.3 layouts (``make eco-signoff SIGNOFF_FLAGS=--record`` and ``make
eco-signoff-g1100 SIGNOFF_FLAGS=--record``, 27 minutes each):

.. code-block:: text

   SIGNOFF PASS guayas_hes.eco_trial: 31 passed; not applicable: antenna, rebuilt, record
   figures: ... power_mw=51.988 period_ns=1 setup_slack_ns=0.10152 hold_slack_ns=0.010159 ...
   SIGNOFF PASS guayas_hes_g1100.eco_trial: 31 passed; not applicable: antenna, rebuilt, record
   figures: ... power_mw=56.214 period_ns=0.909 setup_slack_ns=0.010519 hold_slack_ns=0.010159 ...

The frozen check (ports, placement, base layers, pins, outline) and both faults
passed at each grade. The 1.1 GHz slack figure is the recovery path to the far
stations, +10.5 ps. The runs renewed the trial's rows in ``runs/signoff.csv``.
The flat clock report and the four-state reset check were not run on the
changed top (flat timing and the scan flush follow below), and rebuilt has
nothing to judge, since the trial has no views of its own.

Flat timing and scan flush of the trial's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the changed top flat over both levels and flushed its scan chains,
with the release's own sessions and testbench. The top is the netlist and SPEF
that the stage's final report writes into the base tree's ``eco`` variant, and
the partitions are this tree's routed ones, which are the release 1.3 layouts
that the trial's sign-off took too. Both targets write only to
``build/eco/checks`` and leave the release's ``build/pnr`` as it is:

.. code-block:: text

   make eco-flat-timing PNR_CORES=2
   make eco-flat-timing PNR_CORES=2 ECO_TRIAL_TOP=build/eco/base/build/pnr/guayas_hes/results/asap7/guayas_hes/base \
     ECO_CHECKS=build/eco/checks/base
   make eco-scan-flush

``make eco-flat-timing`` is ``make flat-timing`` with the top read from
``ECO_TRIAL_TOP``: ``func`` and ``shift`` at SS and FF, at 1,000 ps and at
909 ps, eight sessions in all. The second command times the unchanged base top
in the same way, so that the change can be told apart from the base. ``make
-n`` showed no layout stage of any level before each run. The runs were made
at commit 3b6dad8 on 2026-12-26 on two cores: 44 s for each top's eight
sessions and 3 s for the flush. Every session passed at both grades, with every
partition copy inside its port budgets in both modes
(``runs/excerpts/eco_trial_flat.txt``).

.. list-table:: Flat timing of the three tops, ps
   :header-rows: 1

   * - figure
     - release 1.3 (5a3dbd8)
     - base
     - ECO trial
   * - setup at SS, 1.0 GHz
     - +102.6
     - +94.6
     - +93.7
   * - setup at SS, 1.1 GHz
     - +11.6
     - +3.6
     - +2.7
   * - hold at FF, both grades
     - +6.7
     - +4.2
     - +4.8
   * - ``rst_n`` to the stations' ready synchronizers, SS, 1.0 GHz
     - +191.2
     - none (+360.1 to the core synchronizer)
     - +104.3
   * - the same at 1.1 GHz
     - +100.2
     - none (+269.1)
     - +13.3
   * - port budgets of every copy
     - within
     - within
     - within
   * - scan flush of the routed netlists
     - PASS (release run of f640f7a)
     - not run
     - PASS, 26 chains, 848 cycles

The release's worst setup path lies inside the policy, from
``g_list_queue[0].u_queue.waiting`` to ``g_list_pair[0].u_pair.address[7]``,
and reads the same on the trial, since the partitions are the same. The
trial's worst is a rewrite output of the top, ``u_output2.rw_data[119]`` to
``rw2_data[119]``, at +2.7 ps at 1.1 GHz. The base top has that path at
+3.6 ps. So the thin margin comes with the base layout, which ``make eco-base``
placed and routed anew from the patched RTL, and the change takes 0.9 ps off
it. The trial's sign-off at 1.1 GHz read the same path at +58.3 ps. Its port
delays count from ``u_output3.rw_data[194]``, a register near the mean clock
arrival of the top alone, while the flat run counts them from one near the
mean over both levels, as for the release.

The worst hold path at FF is the descriptor input of station 3
(``desc3_data[4]`` to ``u_intake3.lane_data[4]``), +4.8 ps on the trial and
+4.2 ps on the base. In the release it was station 2's (+6.7 ps).

The new synchronizers are the spare flops of the four stations, reset from
``rst_n`` within one core period. Their recovery paths are the trial's worst
in ``shift`` at SS, and the flat run reads them a little above the sign-off
(+101.5 and +10.5 ps):

.. code-block:: text

   -- 1.1 GHz, shift at slow
   setup: worst 13.3 ps, total negative 0.0 ps: PASS
         13.3  rst_n -> spare_g09_dffr_16/RESETN
         13.4  rst_n -> spare_g09_dffr_15/RESETN
         18.7  rst_n -> spare_g07_dffr_16/RESETN
         18.8  rst_n -> spare_g07_dffr_15/RESETN
        121.6  rst_n -> spare_g19_dffr_16/RESETN

Stations 3 and 2 (groups 9 and 7) sit past the freed buffer in the west
channel, station 1 (group 19) and station 0 hang off the spare buffer at
station 0, and station 0's flops are not among the paths listed. In the
release the same bound into ``u_intake2.u_ready_reset_sync`` had 87 ps more,
so the spare-cell chain costs that much against the RTL's own synchronizers.
No path into the spare flops is among the ten worst hold paths of any session.

The flush runs the routed netlists with the base's chain report, as ``make
scan-flush-routed-guayas_hes`` does for the release:

.. code-block:: text

   SCAN FLUSH PASS: 26 chains of guayas_hes, 848 cycles

It ran once for both grades, since the chains shift at 100 MHz in both and the
simulation has no delays. The shift timing of each grade is in the flat
``shift`` sessions above. The spare flops are not scan flops and stay off the
chains, as the RTL's synchronizers do, and the netlist's scan flops are those
of the base's report.

Each target was seen to fail on a bad input. With ``FLAT_BUDGET_INPUT=0.3``
the 1.1 GHz ``func`` session at SS found all five copies outside 272.7 ps and
the target failed. A top folder without a netlist stopped it before any
session, because the flat script would otherwise time the release top's placed
netlist in its place. A copy of the changed netlist with the ``SI`` nets of
chains 22 and 23 swapped at position 300 failed the flush with 34 mismatches
on each. The flat clock report, the bus report and the four-state reset check
were not run on the changed top.
