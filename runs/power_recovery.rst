Power recovery
==============

Release 1.3 lowers the block's power on the same function, floorplan and
grades, mainly by gating the clock of each SRAM macro. Before any change we
split the power of release 1.2 by group at full, half and no load, so that
each later change can name the group that it lowers and by how much.

How the power is measured
-------------------------

Every figure is the sign-off power check run alone on one level, grade and
case: the final netlist with its extracted parasitics at the typical corner,
with the activity of that case simulated on the same netlist::

    signoff run signoff/CONFIG.toml --only power -D load=LOAD -j 2 --out build/signoff/power.CONFIG.LOAD

The configurations take the case from the variable ``load``, which is the
workload unless ``-D load=NAME`` names another case of ``tests/cases``, with
the workload run's other settings (``+period_ns=0.909`` at 1.1 GHz). The full
load is the bench's workload, the half load is the case ``half_load`` (the
workload's tables and descriptors at half its descriptor rate over the same
2400 cycles of traffic) and idle is the case ``idle`` (clocks running after
reset for as long as the workload, no descriptor and no table command).
``make power-report`` makes the eighteen runs, four at a time, and
``flow/power_report.py`` splits each run's per-instance powers into the groups
that the head of its report defines. Leakage is a group of its own. At the
top the partitions are left out, and the block's figure for a load is four
lanes, the policy and the top's own cells, each at that load.

Before
------

We measured release 1.2 (commit ef92a71) on its own routed layouts and
sign-off runs, from the clean-clone build of the release record, in a
worktree of that commit with the two cases, the configuration change and the
report generator copied in. No layout was rebuilt. The runs were made on
2026-12-26 with the runs of ``make power-runs`` and then ``make
power-report-only``. The first took 285 s alone on two cores, and the other
seventeen 263 to 344 s each with four side by side, 24 minutes together. Every
run of a new case ended in BENCH PASS on the final netlist. With the default
load every level gave exactly its recorded
figure and the same per-instance table: 6.943, 61.94 and 93.875 mW at
1.0 GHz, 7.566, 67.77 and 102.52 mW at 1.1 GHz.

Power in mW at 1.0 GHz:

==========  =========  ======  ======  =====  =========  =====  =======  ======
level       load       locked  macros  clock  registers  comb.  leakage   total
==========  =========  ======  ======  =====  =========  =====  =======  ======
hes_lane    workload    2.000   2.722  0.591      1.260  0.238    0.133   6.943
hes_lane    half_load   2.000   2.706  0.538      1.055  0.124    0.133   6.556
hes_lane    idle        2.000   2.690  0.485      0.868  0.000    0.133   6.176
hes_policy  workload   20.800  32.959  1.979      3.478  1.148    1.577  61.940
hes_policy  half_load  20.800  32.624  1.926      3.223  0.591    1.577  60.741
hes_policy  idle       20.800  32.280  1.870      3.029  0.000    1.579  59.560
guayas_hes  workload    0.000   0.000  1.218      2.026  0.892    0.026   4.163
guayas_hes  half_load   0.000   0.000  1.209      1.941  0.508    0.026   3.685
guayas_hes  idle        0.000   0.000  1.187      1.842  0.000    0.029   3.058
block       workload   28.800  43.845  5.561     10.542  2.992    2.134  93.875
block       half_load  28.800  43.447  5.286      9.386  1.598    2.134  90.651
block       idle       28.800  43.040  4.996      8.344  0.001    2.139  87.320
==========  =========  ======  ======  =====  =========  =====  =======  ======

Power in mW at 1.1 GHz:

==========  =========  ======  ======  =====  =========  =====  =======  =======
level       load       locked  macros  clock  registers  comb.  leakage    total
==========  =========  ======  ======  =====  =========  =====  =======  =======
hes_lane    workload    2.200   2.989  0.642      1.357  0.245    0.133    7.566
hes_lane    half_load   2.200   2.972  0.587      1.146  0.128    0.133    7.167
hes_lane    idle        2.200   2.956  0.533      0.954  0.000    0.133    6.776
hes_policy  workload   22.880  36.173  2.167      3.789  1.183    1.577   67.770
hes_policy  half_load  22.880  35.828  2.112      3.527  0.610    1.577   66.534
hes_policy  idle       22.880  35.473  2.056      3.329  0.000    1.579   65.317
guayas_hes  workload    0.000   0.000  1.330      2.209  0.919    0.026    4.485
guayas_hes  half_load   0.000   0.000  1.321      2.122  0.524    0.026    3.992
guayas_hes  idle        0.000   0.000  1.298      2.021  0.000    0.029    3.348
block       workload   31.680  48.128  6.066     11.426  3.084    2.134  102.518
block       half_load  31.680  47.718  5.783     10.233  1.646    2.134   99.194
block       idle       31.680  47.297  5.485      9.169  0.001    2.139   95.770
==========  =========  ======  ======  =====  =========  =====  =======  =======

The macros' own Liberty power hardly moves with load (43.8 mW of the block at
full load and 43.0 mW idle at 1.0 GHz), because the SRAM model charges its
clock pin on every edge whatever ``ce_in`` is. At idle the registers lose a
fifth, the clock network a tenth, and only the combinational logic goes to
zero.
No level meets the idle target, which asks that the idle figure less the
locked macro power be at most half of the workload figure less the same:

==========  ==============  ==============
level       share, 1.0 GHz  share, 1.1 GHz
==========  ==============  ==============
hes_lane              0.84            0.85
hes_policy            0.94            0.95
guayas_hes            0.73            0.75
==========  ==============  ==============

Each run covers the whole bench run from power-up, as the sign-off workload
does. About 2,400 of its 11,490 cycles carry descriptors, and most of the rest
is the table set-up over the AHB port, which the half load shares. So the
three loads differ by less than their descriptor rates alone would make them.

Every clock gate output of release 1.2 (16 in the lane, 14 in the policy and
24 at the top, spare gates aside) took its activity from the simulation, and
no pin in any of the eighteen runs was left to the timer. The report's check
of this was seen to fail on a bad input: ``make power-report-check`` reads
small runs in ``tests/cases/power_report``, one of which has the output of a
macro's clock gate in its list of pins without simulated activity, and the
report fails with::

    FAIL gated net template_clock (gate u_template.u_gate.u_cell) in power.hes_lane.idle: its activity is not from the simulation

These figures are estimates. The SRAM macros have a typical-only Liberty
placeholder, and the activity comes from a simulation without cell delays,
so glitch power is left out.

Changes
-------

Each change was measured with the same power-only runs on its own layouts at
1.0 GHz, the lane and the policy on their own configurations.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - hes_lane, full / idle (mW)
     - hes_policy, full / idle (mW)
   * - release 1.2
     -
     - 6.943 / 6.176
     - 61.940 / 59.560
   * - 1 (54e9da3, a4a9d45)
     - a clock gate for each SRAM, beside its pin
     - 4.540 / not run
     - 32.393 / not run
   * - 2 (490d617)
     - gates on the policy's 48 queue slots and the lane's staging register
     - 4.302 / 3.282
     - 30.410 / 25.121
   * - 3 (tried, taken back)
     - power recovery after global routing, on paths with more than 30 ps of
       setup slack at 909 ps
     - 4.304 / 3.281
     - 30.409 / not run

Step 1 lowers the macros' own Liberty power. The SRAM gates took 2.40 mW from
each lane and 29.55 mW from the policy on the workload, more than the 1.35 mW
a macro that the plan estimated for half the cycles: over the whole run from
power-up most cycles are table set-up, in which a bank is written now and then
and otherwise idles, so a gated macro's clock runs in about a tenth of the
cycles (the gate table of the power report gives each gate's share). Step 2
lowers the registers. On the first gated layouts the queue slots took about 1.6
of the policy's 3.4 mW of registers, and the staging register about 0.15 of
each lane's 1.2 mW, each clocked in every cycle. Step 3 resized 377 of the lane's
cells (91 down, 202 to another Vt) and moved no figure by more than 0.002 mW,
since nearly every cell is RVT and leakage at the typical corner is 0.14 mW in
a lane. It took 6.6 ps of the policy's setup slack at 1.1 GHz (+27.3 to
+20.7 ps), so it was taken back, and its hook was not committed.

What stays clocked in every cycle is the clock network itself and the
registers that load from a bus every cycle: in the lane the response capture
(256 flops, 0.31 mW at idle) and the descriptor and table data registers
(0.16 mW), and at the top the four output stations' rewrite data (1,024 flops,
about 1.3 mW). A gate on the bus's valid would leave an old word where the
register now follows the bus. No cycle reads it, but the equivalence check
against release 1.2 rejects the change: tried on the lane's response capture
and table data word, it answered not equivalent at 350 register inputs, in
the checker's replace and reset modes alike. At the top the rewrite port would
show the old word between rewrites. An enable that compares the bus with the
register keeps the register equal, but its 256-bit comparator needs about
30 um2, and the lane has about 20 um2 left under its starting utilization.

After
-----

The figures of release 1.3 come from the power report of the record run
(``make signoff SIGNOFF_FLAGS=--record`` on commit 5a3dbd8, whose power
report step took 1482 s), on the layouts that the release signs off. Every run
of a case ended in BENCH PASS on the final netlist, and no pin of any run was
left to the timer. Excerpt: ``runs/excerpts/power_report.txt``.

Power in mW at 1.0 GHz:

==========  =========  ======  ======  =====  =========  =====  =======  ======
level       load       locked  macros  clock  registers  comb.  leakage   total
==========  =========  ======  ======  =====  =========  =====  =======  ======
hes_lane    workload    2.000   0.290  0.534      1.103  0.235    0.141   4.302
hes_lane    half_load   2.000   0.146  0.480      0.901  0.123    0.141   3.790
hes_lane    idle        2.000   0.000  0.426      0.715  0.000    0.141   3.282
hes_policy  workload   20.800   3.750  1.502      1.895  0.885    1.579  30.410
hes_policy  half_load  20.800   1.898  1.419      1.646  0.458    1.579  27.800
hes_policy  idle       20.800   0.000  1.333      1.406  0.000    1.581  25.121
guayas_hes  workload    0.000   0.000  1.321      2.028  0.947    0.057   4.353
guayas_hes  half_load   0.000   0.000  1.313      1.943  0.537    0.058   3.850
guayas_hes  idle        0.000   0.000  1.290      1.844  0.000    0.064   3.198
block       workload   28.800   4.911  4.959      8.333  2.771    2.199
block       half_load  28.800   2.480  4.651      7.192  1.489    2.199
block       idle       28.800   0.000  4.325      6.111  0.000    2.209
==========  =========  ======  ======  =====  =========  =====  =======  ======

Power in mW at 1.1 GHz:

==========  =========  ======  ======  =====  =========  =====  =======  ======
level       load       locked  macros  clock  registers  comb.  leakage   total
==========  =========  ======  ======  =====  =========  =====  =======  ======
hes_lane    workload    2.200   0.299  0.579      1.185  0.242    0.141   4.646
hes_lane    half_load   2.200   0.150  0.523      0.976  0.127    0.141   4.118
hes_lane    idle        2.200   0.000  0.468      0.787  0.000    0.141   3.595
hes_policy  workload   22.880   3.865  1.639      2.048  0.912    1.579  32.923
hes_policy  half_load  22.880   1.956  1.553      1.791  0.472    1.579  30.232
hes_policy  idle       22.880   0.000  1.466      1.546  0.000    1.581  27.473
guayas_hes  workload    0.000   0.000  1.444      2.211  0.976    0.057   4.688
guayas_hes  half_load   0.000   0.000  1.435      2.123  0.553    0.058   4.169
guayas_hes  idle        0.000   0.000  1.412      2.023  0.000    0.064   3.499
block       workload   31.680   5.062  5.399      8.998  2.856    2.199
block       half_load  31.680   2.556  5.082      7.820  1.534    2.200
block       idle       31.680   0.000  4.749      6.715  0.001    2.209
==========  =========  ======  ======  =====  =========  =====  =======  ======

The block's power on the workload falls from 93.875 to 51.973 mW at 1.0 GHz
and from 102.518 to 56.193 mW at 1.1 GHz, within the plan's 75 and 82 mW. By
group at 1.0 GHz and full load, the macros' own Liberty power falls from 43.845
to 4.911 mW, the registers from 10.542 to 8.333 mW and the clock network from
5.561 to 4.959 mW, while the top's own cells rise from 4.163 to 4.353 mW with
the tree of the new layout. Idle, the macros now draw no Liberty power but
their leakage (in the leakage group), and the block falls from 87.320 to
41.446 mW. The locked macro power, 28.8 and 31.68 mW, is the same in every
load.

Each gated macro's clock now runs in 10.5% of the cycles on the workload, 5.3%
at half load and none idle, and each queue slot's in 2.1%, 1.3% and 0.4% (the
report's gate table). All 116 clock gates that drive a net (18 in the lane, 74
in the policy, 24 at the top) took their activity from the simulation.

Idle target
-----------

========================  ==============  ==============
level                     share, 1.0 GHz  share, 1.1 GHz
========================  ==============  ==============
hes_lane                            0.56            0.57
hes_policy                          0.45            0.46
guayas_hes, own cells               0.73            0.75
========================  ==============  ==============

The policy meets the target. The lane and the top miss it after the three
attempts above, and stand in ``signoff/pending`` with these figures. The
lane's idle power less its locked 2.0 mW is 1.282 mW: 0.426 mW of clock
network, 0.715 mW of registers, of which the response capture is 0.31 mW, and
0.141 mW of leakage. The top's own 3.198 mW idle is 1.290 mW of clock network
and 1.844 mW of registers, most of them the output stations' rewrite data.
Both are clocked in every cycle, for the reasons given under Changes. The
record run's power report failed on these four misses, because its commit
predates their rows in ``signoff/pending`` (commit 7a24c87); the release run
reads them.

Clock tree with the gates
-------------------------

In the lane the SRAM gate stands in for a leaf buffer of the register tree,
so the macro's pin keeps its place in the partition's insertion. In the policy,
whose SRAMs stay on the tree from the start, the tree builder hangs each macro
on its ICGx1 gate through a BUFx12f of its own (plan, "Clock gating"). The
lane's gate, at ICGx8DC, is slower than a leaf buffer. On the first gated lane, fed like a leaf buffer, the template
SRAM's pin came at 261.0 ps at SS, 15 ps after the lane's latest register. The
lane's view then gave the top a later partition, the top's tree grew a level,
and the trunk reached the partitions' pins at 248.2 to 265.3 ps derated,
over its 241.5 ps share, with 512.6 ps of insertion over both levels. Fed one
buffer higher, the lane's pin came at 217.9 ps and the trunk at 211.6 to
219.4 ps. On the release layout:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.3
   * - lane's SRAM pin, late and early, derated
     - 294 ps
     - 232.0 and 200.8 ps (registers up to 265.4 ps)
   * - policy's SRAM pins, late
     - 294 ps
     - 261.1 to 269.6 ps (registers up to 275.9 ps)
   * - trunk to the partitions' pins
     - 241.5 ps
     - 210.3 to 224.6 ps
   * - insertion over both levels
     - 590 ps
     - 479.6 ps
   * - skew over both levels
     - 100 ps
     - 93.1 ps (the lanes' SRAM pins are the earliest sinks)
   * - clock-tree slew at SS
     - 80 ps
     - 72.2 ps

Hold at FF on the macros' inputs is closed by the flow's repair, and sign-off
reads +13.7 ps (lane), +15.9 ps (policy) and +14.3 ps (top) at both grades.
Setup at SS is +128.6/+81.9 ps in the lane, +73.6/+21.3 ps in the policy and
+115.3/+40.9 ps at the top at 1.0/1.1 GHz, and flat +102.6/+11.6 ps. The
policy's worst flat path at 1.1 GHz runs from a list queue's waiting flag to a
list pair's address (+11.6 ps).

Equivalence with release 1.2
----------------------------

Release 1.3 clocks each SRAM macro through a clock gate of its own (commit
f982bbb). The gate
(``hes_clock_gate``, the kit's ICGx1) is enabled by the wrapper's ``enable``,
which is the same net as the macro's ``ce_in``, and opened by ``scan_en``. The
lane has one such macro (``u_template``, with a combinational enable) and the
policy twelve (four header banks and eight list banks, with registered
enables). The top has none of its own. Commit 490d617 added gates on the
policy's queue slots and the lane's staging register, each enabled with its
register's own load condition. We checked each level's RTL against the RTL of
release 1.2 (ef92a71) with the equivalence checker.

Relaxation
~~~~~~~~~~

A check that compares the macros at their pins answers "not equivalent" at
every macro's clock pin, because that pin now comes from a gate output instead
of ``clk``. The check therefore runs under two relaxations:

1. Library clock gates are taken as the enables of the registers they clock.
   This is the checker's own option (``tools/README.rst`` names it). It is
   what lets the queue slots and the staging register pair with release 1.2's:
   each keeps its load condition, so with its gate taken as an enable it
   holds what it held before in every cycle.
2. Each macro is modelled as ignoring an edge while ``ce_in`` is low. The
   checker's option does not reach a macro's clock pin, so we apply this one
   in the RTL that is checked: a copy of the current RTL in which each
   wrapper's macro clock pin is tied to ``clk`` instead of the gate's output.
   Since the gate's enable is ``ce_in``, the copy behaves exactly as the
   design if the gate passes every ``clk`` edge at which ``ce_in`` is high and
   adds no edge of its own. An edge that it passes with ``ce_in`` low (under
   ``scan_en``) is one that the model lets the macro ignore. The proof and the
   bench check below cover this condition.

Each level is checked in both directions. The golden is one release's RTL as
the word-level reference that synthesis writes, and the candidate is the other
release's RTL in generic gates. The macros (and the partitions at the top) are
black boxes compared at their pins, and ``scan_en`` is left free. Each run
has a budget of 1800 s on four threads. A run that ends without an answer or
is refused fails the target and is listed as open here. None did.

.. list-table::
   :header-rows: 1

   * - level
     - SRAM macros
     - release 1.2 as golden
     - HEAD as golden
     - ``make equiv-release-LEVEL``
   * - ``hes_lane``
     - 1
     - equivalent, 0.9 s
     - equivalent, 0.8 s
     - 3 s
   * - ``hes_policy``
     - 12
     - equivalent, 2.1 s
     - equivalent, 2.1 s
     - 6 s
   * - ``guayas_hes``
     - none of its own
     - equivalent, 0.8 s
     - equivalent, 0.7 s
     - 3 s

The table gives the run on commit 961c800. With the copy left as written (``RELEASE_MACRO_CLOCK=gated``), both directions
fail at ``u_template.u_macro.clk`` in the lane and at the twelve macro clock
pins in the policy. A copy in which the lane's template SRAM is written on
``!sram_write`` fails at ``u_template.u_macro.we_in``. The excerpts are in
``tools/logs/equiv_release.txt``.

Gate proof
~~~~~~~~~~

``make proof-gates`` runs ``tests/formal/sram_gate.sby`` on each wrapper with
the bench's model of the ICGx1 cell (a latch transparent while ``CLK`` is low)
and a stand-in macro that brings its clock and ``ce_in`` pins out. The clock,
``enable``, ``test_enable`` and every other input are free at each solver
step, so every reset, table write and scan shift sequence is included. Three
assertions are proved unbounded by ABC's PDR engine, in under a second for
each wrapper:

- the macro's ``ce_in`` is the wrapper's ``enable``,
- at every rising edge of ``clk`` with ``enable`` high just before it, the
  macro's clock rises at that edge,
- the macro's clock rises only at a rising edge of ``clk``.

The cover tasks reach an enabled edge, an edge opened by ``test_enable``
alone and a shut edge. The proof assumes that the macro samples ``ce_in`` as
it stands just before its clock rises. With the 256x64 wrapper's gate enable
tied low, the second assertion fails at the first step::

  proof-gates prove_256x128: DONE (PASS, rc=0)
  proof-gates prove_256x64: DONE (FAIL, rc=2)
  summary:   failed assertion sram_gate_formal._witness_.check_assert_sram_gate_formal_sv_46_24 at sram_gate_formal.sv:46.7-46.31 step 1

Bench check
~~~~~~~~~~~

``make bench-gates`` runs the locked bench with ``tests/sram_gate_check.sv``
bound into both wrappers. At every rising edge of ``clk`` with ``enable`` high
the check requires a rising edge of the macro's clock at the same time, and
each of the sixteen wrappers reports its count at the end.

.. list-table::
   :header-rows: 1

   * - run
     - enabled edges checked, all sixteen gates
     - missed
   * - ``workload``
     - 19,408
     - 0
   * - ``updates`` (table writes)
     - 36,143
     - 0
   * - ``reset_core``
     - 85,699
     - 0
   * - ``reset_fabric``
     - 112,944
     - 0
   * - ``reset_both``
     - 3,808
     - 0

Every gate checked at least 229 edges in each run. With the 256x64 gate's
enable tied low, the check fails at 123.5 ns in ``updates``, long before the
bench's own failure at 3463 ns, and each header bank reports 256 or 257 missed
edges.

Open
~~~~

- The bench holds ``scan_en`` low, so scan shift is covered by the proof
  alone. The scan flush simulation of the netlists does not check the gates.
- The proof is on the cell's behavioural model, without delays. Whether the
  gate's enable meets the latch's setup and the gated clock is free of
  glitches after layout is left to the sign-off timing and clock checks.
- The bench's macro model makes its read word unknown after an edge with
  ``ce_in`` low. With the gate that edge no longer reaches the macro, so the
  word holds instead. The check compares the macros at their pins and does not
  look at this difference.
- The gated netlists of layout against the current RTL are proved by the
  sign-off's own equivalence check at every level; ``make equiv-LEVEL`` was
  not run on them for this record.

Open
----

- The idle target of the lane and of the top, as above.
- The skew over both levels is 93.1 ps, 6.9 ps inside its limit.
- Every figure rests on the typical-only SRAM Liberty and on activity without
  cell delays, so all are estimates; each load covers the whole run from
  power-up, of which about four fifths is table set-up over the AHB port.
