Power recovery at the sustained rate
====================================

The block draws 90.22 mW at 1.0 GHz and 98.95 mW at 1.1 GHz at the sustained
rate, against targets of 75 and 82 mW. Before any RTL change of release 1.5 we
split that power by unit, so that each means of the plan can be sized from
what the layouts draw and not from estimates. Every figure below comes from
the release run of release 1.4 (commit 64ee1e6, a clean clone): its eighteen
power-only sign-off runs, ``power.CONFIGURATION.LOAD`` of make power-report,
at the typical corner over the traffic window. The workload takes 4,800
descriptors in 2,415 cycles. Each lane has 16 policies of its own (14 valid
with list lengths from 1 to 16 spread evenly, one invalid header and one
overflow) and 4 templates. Half load and idle keep windows of the same length.

The cut that the plan asks for is 16.95 mW at 1.1 GHz, 26.0% of the block
less its locked macro power and leakage (98.95 - 31.68 - 2.19 = 65.08 mW),
and the same share at 1.0 GHz is 15.4 mW (of 90.22 - 28.80 - 2.19 =
59.23 mW).

How the power is split
----------------------

The power report (make power-report-only) now sums each run's per-instance
power by unit as well as by group, with the groups that it already had
(locked, macros, clock, registers, comb., leakage). A cell that keeps its RTL
name (registers, clock gates and macro wrappers) takes the unit of that
name. The synthesis flattens every other cell (``_12345_``, ``rebuffer*``,
``hold*``, ``remap*``, port buffers), and such a cell takes the unit of the
named cells that its output reaches first, through other flat cells. Where
one cell reaches several units at once it is shared evenly between them.
Clock buffers are shared between the units of the clock pins behind them, one
share a register, macro or clock gate. In a partition, a port buffer takes the
unit that drives it. At the top, a cell that reaches only a partition pin or
a port stands in a bus row of its own, since it serves both ends.

Note that combinational logic so goes to the unit that registers its result.
The arbiters have no registers but ``header_granted``, so their logic counts
in the banks, pairs and queues that they grant, and the ECC decoder counts
with the header banks, where its corrected header registers (``decoded_*``)
are put. The groups of every unit add up to the level's figure of the report
to the last digit, and no cell stays unassigned:

   ================  ======  =========  =================  ============  ==============
   configuration         mW  by name %  by connectivity %  unassigned %  gates agreeing
   ================  ======  =========  =================  ============  ==============
   hes_lane           8.084       75.1               24.9          0.00  18 of 18
   hes_lane_g1100     8.872       75.1               24.9          0.00  18 of 18
   hes_policy        49.829       87.7               12.3          0.00  74 of 74
   hes_policy_g1100  54.624       87.7               12.3          0.00  74 of 74
   guayas_hes         8.054       33.1               66.9          0.00  24 of 24
   guayas_hes_g1100   8.836       33.1               66.9          0.00  24 of 24
   ================  ======  =========  =================  ============  ==============

To check the method, every named clock gate was given the unit of its sinks
as a flat clock buffer would be, and all 18, 74 and 24 gates of the three
levels came out in the unit of their own name. That checks the clock rule and
the unit names. The rule for flat logic has no such check, since no flat cell
keeps a unit in its name.

The report keeps release 1.4's table in ``runs/power_units_1_4.tsv``, written
by ``make power-units-before`` from the runs above, and prints each unit's
figure of a new run beside it at every load and grade. The report fails where
that table lacks a run or has a line that it can't read.
``make power-report-check`` shows it failing on such a table
(tests/cases/power_report/bad_units.tsv).

Power by unit at full load
--------------------------

Each level once, in mW. The block has four lanes, the policy and the top's
own cells.

1.0 GHz:

   ======================  ======  ======  =====  =========  =====  =======  =====  =======
   unit                    locked  macros  clock  registers  comb.  leakage  total  share %
   ======================  ======  ======  =====  =========  =====  =======  =====  =======
   header                   0.000   0.000  0.037      0.100  0.020    0.000  0.157      1.9
   field store              0.000   0.000  0.073      0.187  0.077    0.002  0.340      4.2
   table                    0.000   0.000  0.082      0.154  0.000    0.001  0.238      2.9
   slot map                 0.000   0.000  0.265      0.793  0.200    0.002  1.260     15.6
   crossbar                 0.000   0.000  0.218      0.676  0.199    0.003  1.096     13.6
   output                   0.000   0.000  0.151      0.446  0.480    0.001  1.080     13.4
   counters                 0.000   0.000  0.037      0.058  0.011    0.000  0.107      1.3
   template SRAM            2.000   1.375  0.010      0.000  0.015    0.129  3.529     43.7
   descriptor and request   0.000   0.000  0.060      0.128  0.090    0.001  0.278      3.4
   level                    2.000   1.375  0.934      2.541  1.093    0.140  8.084    100.0
   ======================  ======  ======  =====  =========  =====  =======  =====  =======

   =====================  ======  ======  =====  =========  =====  =======  ======  =======
   unit                   locked  macros  clock  registers  comb.  leakage   total  share %
   =====================  ======  ======  =====  =========  =====  =======  ======  =======
   header queues           0.000   0.000  0.223      0.280  0.146    0.003   0.652      1.3
   list queues             0.000   0.000  0.274      0.398  0.310    0.005   0.987      2.0
   arbiters                0.000   0.000  0.003      0.013  0.011    0.000   0.028      0.1
   header banks with ECC   4.800   5.464  0.446      0.911  0.601    0.519  12.740     25.6
   list pairs             16.000  12.153  0.180      0.099  0.312    1.033  29.777     59.8
   response registers      0.000   0.000  0.568      1.526  2.474    0.010   4.579      9.2
   table unit              0.000   0.000  0.270      0.273  0.140    0.006   0.689      1.4
   counters                0.000   0.000  0.039      0.058  0.001    0.000   0.099      0.2
   request capture         0.000   0.000  0.102      0.121  0.055    0.001   0.279      0.6
   level                  20.800  17.617  2.105      3.679  4.051    1.577  49.829    100.0
   =====================  ======  ======  =====  =========  =====  =======  ======  =======

   =======================  ======  ======  =====  =========  =====  =======  =====  =======
   unit                     locked  macros  clock  registers  comb.  leakage  total  share %
   =======================  ======  ======  =====  =========  =====  =======  =====  =======
   intake stations           0.000   0.000  0.123      0.310  0.241    0.002  0.677      8.4
   output stations           0.000   0.000  0.746      1.783  1.257    0.003  3.790     47.1
   south stations            0.000   0.000  0.194      0.272  0.005    0.002  0.474      5.9
   table controller          0.000   0.000  0.201      0.231  0.013    0.004  0.449      5.6
   AHB port                  0.000   0.000  0.062      0.032  0.000    0.005  0.099      1.2
   resets and settings       0.000   0.000  0.005      0.006  0.016    0.001  0.028      0.3
   buses into the lanes      0.000   0.000  0.000      0.000  0.220    0.009  0.229      2.8
   buses into the policy     0.000   0.000  0.000      0.000  0.032    0.003  0.035      0.4
   buses to the ports        0.000   0.000  0.000      0.000  2.213    0.022  2.234     27.7
   clock to the partitions   0.000   0.000  0.040      0.000  0.000    0.000  0.040      0.5
   level                     0.000   0.000  1.370      2.634  3.997    0.053  8.054    100.0
   =======================  ======  ======  =====  =========  =====  =======  =====  =======

1.1 GHz:

   ======================  ======  ======  =====  =========  =====  =======  =====  =======
   unit                    locked  macros  clock  registers  comb.  leakage  total  share %
   ======================  ======  ======  =====  =========  =====  =======  =====  =======
   header                   0.000   0.000  0.040      0.110  0.022    0.000  0.172      1.9
   field store              0.000   0.000  0.080      0.205  0.085    0.002  0.373      4.2
   table                    0.000   0.000  0.091      0.169  0.000    0.001  0.261      2.9
   slot map                 0.000   0.000  0.291      0.871  0.220    0.002  1.385     15.6
   crossbar                 0.000   0.000  0.239      0.743  0.219    0.003  1.204     13.6
   output                   0.000   0.000  0.166      0.491  0.528    0.001  1.186     13.4
   counters                 0.000   0.000  0.041      0.064  0.012    0.000  0.118      1.3
   template SRAM            2.200   1.511  0.011      0.000  0.016    0.129  3.867     43.6
   descriptor and request   0.000   0.000  0.066      0.141  0.098    0.001  0.306      3.4
   level                    2.200   1.511  1.026      2.793  1.201    0.140  8.872    100.0
   ======================  ======  ======  =====  =========  =====  =======  =====  =======

   =====================  ======  ======  =====  =========  =====  =======  ======  =======
   unit                   locked  macros  clock  registers  comb.  leakage   total  share %
   =====================  ======  ======  =====  =========  =====  =======  ======  =======
   header queues           0.000   0.000  0.245      0.308  0.160    0.003   0.716      1.3
   list queues             0.000   0.000  0.301      0.437  0.341    0.005   1.084      2.0
   arbiters                0.000   0.000  0.003      0.014  0.012    0.000   0.030      0.1
   header banks with ECC   5.280   6.004  0.490      1.001  0.660    0.519  13.954     25.5
   list pairs             17.600  13.355  0.198      0.109  0.343    1.033  32.638     59.8
   response registers      0.000   0.000  0.624      1.676  2.719    0.010   5.030      9.2
   table unit              0.000   0.000  0.297      0.300  0.154    0.006   0.757      1.4
   counters                0.000   0.000  0.043      0.064  0.002    0.000   0.108      0.2
   request capture         0.000   0.000  0.113      0.133  0.061    0.001   0.307      0.6
   level                  22.880  19.359  2.313      4.043  4.452    1.577  54.624    100.0
   =====================  ======  ======  =====  =========  =====  =======  ======  =======

   =======================  ======  ======  =====  =========  =====  =======  =====  =======
   unit                     locked  macros  clock  registers  comb.  leakage  total  share %
   =======================  ======  ======  =====  =========  =====  =======  =====  =======
   intake stations           0.000   0.000  0.135      0.341  0.265    0.002  0.743      8.4
   output stations           0.000   0.000  0.819      1.960  1.382    0.003  4.164     47.1
   south stations            0.000   0.000  0.213      0.299  0.006    0.002  0.520      5.9
   table controller          0.000   0.000  0.221      0.253  0.015    0.004  0.493      5.6
   AHB port                  0.000   0.000  0.062      0.032  0.000    0.005  0.099      1.1
   resets and settings       0.000   0.000  0.006      0.006  0.017    0.001  0.030      0.3
   buses into the lanes      0.000   0.000  0.000      0.000  0.242    0.009  0.251      2.8
   buses into the policy     0.000   0.000  0.000      0.000  0.035    0.003  0.038      0.4
   buses to the ports        0.000   0.000  0.000      0.000  2.431    0.022  2.453     27.8
   clock to the partitions   0.000   0.000  0.043      0.000  0.000    0.000  0.043      0.5
   level                     0.000   0.000  1.499      2.891  4.392    0.053  8.836    100.0
   =======================  ======  ======  =====  =========  =====  =======  =====  =======

The ten largest items of the block at 1.0 GHz, with the four lanes summed:

.. list-table::
   :header-rows: 1

   * - unit
     - total mW
     - of it locked
     - without locked
   * - policy list pairs
     - 29.78
     - 16.00
     - 13.78 (macros 12.15)
   * - lanes' template SRAM (4)
     - 14.12
     - 8.00
     - 6.12 (macros 5.50)
   * - policy header banks with ECC
     - 12.74
     - 4.80
     - 7.94 (macros 5.46)
   * - lanes' slot map (4)
     - 5.04
     - 0
     - 5.04 (registers 3.17)
   * - policy response registers
     - 4.58
     - 0
     - 4.58 (comb. 2.47)
   * - lanes' crossbar (4)
     - 4.38
     - 0
     - 4.38 (registers 2.70)
   * - lanes' output (4)
     - 4.32
     - 0
     - 4.32 (comb. 1.92)
   * - top output stations
     - 3.79
     - 0
     - 3.79 (registers 1.78)
   * - top buses to the ports
     - 2.23
     - 0
     - 2.23 (comb.)
   * - lanes' field store (4)
     - 1.36
     - 0
     - 1.36

Half and idle load
------------------

Each unit's total in mW at the three loads:

   ======================  ========  =========  =====
   unit                    workload  half_load   idle
   ======================  ========  =========  =====
   header                     0.157      0.089  0.020
   field store                0.340      0.199  0.057
   table                      0.238      0.239  0.237
   slot map                   1.260      0.889  0.546
   crossbar                   1.096      0.556  0.011
   output                     1.080      0.572  0.011
   counters                   0.107      0.101  0.095
   template SRAM              3.529      2.829  2.130
   descriptor and request     0.278      0.214  0.158
   ======================  ========  =========  =====

   =====================  ========  =========  ======
   unit                   workload  half_load    idle
   =====================  ========  =========  ======
   header queues             0.652      0.514   0.382
   list queues               0.987      0.685   0.387
   arbiters                  0.028      0.018   0.008
   header banks with ECC    12.740      9.361   5.984
   list pairs               29.777     23.475  17.176
   response registers        4.579      2.462   0.350
   table unit                0.689      0.608   0.527
   counters                  0.099      0.098   0.098
   request capture           0.279      0.228   0.183
   =====================  ========  =========  ======

   =======================  ========  =========  =====
   unit                     workload  half_load   idle
   =======================  ========  =========  =====
   intake stations             0.677      0.412  0.084
   output stations             3.790      2.887  2.012
   south stations              0.474      0.471  0.468
   table controller            0.449      0.445  0.436
   AHB port                    0.099      0.099  0.099
   resets and settings         0.028      0.020  0.012
   buses into the lanes        0.229      0.119  0.013
   buses into the policy       0.035      0.019  0.003
   buses to the ports          2.234      1.145  0.029
   clock to the partitions     0.040      0.040  0.040
   =======================  ========  =========  =====

At 1.1 GHz every unit's locked and dynamic power is 1.10 times the figure
above within 0.014 mW, and leakage is unchanged (runs/power_units_1_4.tsv has
both grades).

Macro accesses
--------------

Every macro is read in 0.497 of the cycles at full load, 1,200 reads over the
window, and in 0.248 at half load. The duty of ``ce_in`` and the rising edges
of the gated macro clock per clk edge agree at every load and grade, and both
are 0 at idle, where each macro draws its locked power alone. So every list
pair reads both of its banks for every descriptor, and every lane reads its
template for every descriptor, whatever the outcome. At 1.0 GHz one read costs
3.06 pJ in a list bank (12.153 mW over 9,600 reads in 2,415 ns), 2.75 pJ in a
header bank and 2.77 pJ in a template SRAM.

   ==================  ============  =============  ===========  ============  =============  ===========  ========
   macro               1.0 workload  1.0 half_load  1.0 idle     1.1 workload  1.1 half_load  1.1 idle     accesses
   ==================  ============  =============  ===========  ============  =============  ===========  ========
   u_template.u_macro  0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   ==================  ============  =============  ===========  ============  =============  ===========  ========

   ======================================  ============  =============  ===========  ============  =============  ===========  ========
   macro                                   1.0 workload  1.0 half_load  1.0 idle     1.1 workload  1.1 half_load  1.1 idle     accesses
   ======================================  ============  =============  ===========  ============  =============  ===========  ========
   g_header_bank[0].u_bank.u_sram.u_macro  0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_header_bank[1].u_bank.u_sram.u_macro  0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_header_bank[2].u_bank.u_sram.u_macro  0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_header_bank[3].u_bank.u_sram.u_macro  0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_list_pair[0].u_pair.u_even.u_macro    0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_list_pair[0].u_pair.u_odd.u_macro     0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_list_pair[1].u_pair.u_even.u_macro    0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_list_pair[1].u_pair.u_odd.u_macro     0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_list_pair[2].u_pair.u_even.u_macro    0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_list_pair[2].u_pair.u_odd.u_macro     0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_list_pair[3].u_pair.u_even.u_macro    0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   g_list_pair[3].u_pair.u_odd.u_macro     0.497 0.497   0.248 0.248    0.000 0.000  0.497 0.497   0.248 0.248    0.000 0.000      1200
   ======================================  ============  =============  ===========  ============  =============  ===========  ========

The steps of the plan, sized again
----------------------------------

All savings are at 1.0 GHz and full load. Those at 1.1 GHz are 1.10 times
larger, since the accesses and toggles per cycle are the same.

1. Read only the macros that a descriptor needs: 3.76 mW. The even bank is
   needed by 15 of the 16 policies (all but the invalid header) and the odd
   bank by 8 (the 7 valid lists longer than eight uSIDs, if the 14 lengths
   are spread evenly over 1 to 16, and the overflow, taken at 16). That is
   4,500 + 2,400 = 6,900 list reads instead of 9,600, so 2,700 x 3.06 pJ /
   2,415 ns = 3.42 mW. The lanes drop the template's enable for the invalid
   header, 300 reads x 2.77 pJ / 2,415 ns = 0.34 mW. The header banks are read
   for every descriptor as today.
2. Hold the uSIDs that no one reads: 0.62 mW. The response list registers
   (1,024 flops) draw 1.130 mW, and their share of the response unit's clock
   is 0.449 mW. A group of one uSID is loaded only below the length, so
   (14 x 8.5 + 16) / (16 x 16) = 53% of today's loads remain, which saves
   0.47 x 1.579 = 0.75 mW, less about 0.13 mW for 64 new gates (the policy's
   ICGx1 gates draw 1 to 2 uW each). This is below the plan's 1.5 to 3 mW.
3. Gate the registers clocked in every cycle: 2.3 mW. At idle these flops
   draw 0.705 mW in a lane, 1.391 mW in the policy and 1.843 mW at the top,
   which is the whole registers group of each level at idle, so it is their
   clock pins. Clocked in 0.497 of the cycles they save at least half of it:
   1.42 mW in the four lanes, 0.70 mW in the policy and 0.30 mW at the top
   without the output stations (below), less about 0.1 mW of new gates.
4. Clock trees for the gates: 0.3 to 0.7 mW. The table can't split a tree by
   its structure. The clock of the units with SRAMs is 0.67 mW (header banks
   0.446, list pairs 0.180, the four templates 0.039), which bounds the part
   of the SRAM gates. The plan's 0.5 to 1.0 mW is not confirmed.
5. Held copy of the lane's last template: 1.0 mW. A quarter of 1,200 reads a
   lane is 300 x 2.77 pJ / 2,415 ns = 0.34 mW a lane, 1.38 mW for four. The
   held copy adds 128 flops a lane, about 0.1 mW each if they draw as the
   slot map's gated map_list (256 flops, 0.280 mW).
6. Repeaters and Vt: 0.1 to 0.2 mW. The buses into the lanes and the policy
   draw 0.26 mW at the top, and the standard cells of the whole block leak
   about 0.14 mW (leakage without the macros'), so a smaller share remains
   for sizing and SLVT give-back than the plan's 0.4 to 0.9 mW.

Together the steps give 8.1 to 8.6 mW at 1.0 GHz (8.9 to 9.5 mW at 1.1 GHz),
which leaves 6.8 to 7.3 mW of the 15.4 mW cut (7.5 to 8.1 mW of 16.95 mW).

Further means
-------------

The table shows three more places where registers or logic switch without
need:

* The top's output stations load ``rw_data`` (4 x 256 flops) in every cycle
  with no clock gate, 1.757 mW, where the lane's own output register has one.
  They draw 1.243 mW at idle, so a gate on the beat saves at least 0.63 mW.
* The policy's response unit draws 2.47 mW of combinational power in the
  multiplexer from the pairs' read data. Holding the odd bank's output where
  it is not read (step 1) cuts its toggles, by up to 0.7 mW if they follow the
  list reads (2,700 of 9,600). This is an estimate, not measured.
* Past the length, the held uSIDs of step 2 also stop the toggles on the top's
  buses into the lanes (0.23 mW) and in the lanes' response capture, up to
  0.2 mW.

These add 0.8 to 1.5 mW, so a gap of 5.3 to 6.5 mW at 1.0 GHz remains. No
other means was found in the table: what remains is the macro reads that each
descriptor needs (header banks 5.46 mW, even list banks about 5.7 mW and the
templates after steps 1 and 5, about 3.8 mW), the clock pins of flops that are gated
already, and the top's port buffers (2.23 mW), which drive the sign-off's port
load and follow the output data.

Changes and measured savings
----------------------------

Release 1.5 took the steps in three attempts, each measured on rebuilt
layouts by the power-only sign-off runs of the workload over its traffic
window at both grades (``make power-run-CONFIGURATION.workload``, then the
power report on those runs). Each attempt's figure is the block's: four
lanes, the policy and the top's own cells.

.. list-table:: Block power at full load over the traffic window, mW
   :header-rows: 1

   * - layouts
     - what changed
     - 1.0 GHz
     - 1.1 GHz
   * - release 1.4 (64ee1e6, release run)
     -
     - 90.22
     - 98.95
   * - first attempt (25c0073), layout scripts of 1.4
     - lane: template read only where the outcome uses it, held copy of the
       last template, response capture, descriptor and request registers,
       table bus capture, result, counters and field store pointers gated;
       policy: list banks read by length and status, response list in
       sixteen one-uSID groups, grant fields, settings, operation registers
       and counters gated; top: south and table stations and the AHB port's
       held words gated
     - 79.79
     - 87.49
   * - second attempt (a6935b1), layout scripts of 1.4
     - policy: request capture, corrected header registers, queue heads,
       table bus capture and read word gated; bank and pair addresses held
       between grants
     - 78.98
     - 86.61
   * - third attempt (528a881)
     - layout: every clock gate placed at its registers before the tree,
       each SRAM gate an ICGx8DC beside its macro in both partitions, the
       top's tree split north and south of the policy band, ``scan_en``
       timed in the flow as sign-off times it
     - 78.22
     - see below

By level and unit, at 1.0 GHz:

.. list-table:: Savings by level and unit, mW at 1.0 GHz (1.1 GHz in parentheses)
   :header-rows: 1

   * - level, unit
     - group lowered
     - first attempt
     - second attempt
     - third attempt
   * - lane, template SRAM
     - macros (fewer reads: 736 to 831 of 1,200 a lane)
     - -0.423 (-0.466)
     -
     -
   * - lane, slot map
     - registers and clock (response capture gated)
     - -0.389
     -
     -
   * - lane, table, counters, crossbar, descriptor and request
     - registers and clock
     - -0.272
     -
     -
   * - lane, whole level (each of four)
     -
     - -1.064 (-1.168)
     - 0
     - -0.008
   * - policy, list pairs
     - macros (6,547 of 9,600 bank reads)
     - -3.947
     - +0.116
     -
   * - policy, response registers
     - registers, clock and logic
     - -1.387
     - -0.065
     -
   * - policy, table unit and counters
     - registers and clock
     - -0.203
     - -0.305
     -
   * - policy, queues and header banks
     - registers and clock
     - -0.003
     - -0.554
     -
   * - policy, whole level
     -
     - -5.562 (-6.112)
     - -0.800 (-0.880)
     - -0.221
   * - top, south stations and table controller
     - registers and clock
     - -0.735
     -
     -
   * - top, buses and output stations
     - logic (layout)
     - +0.064
     -
     -
   * - top, whole level
     -
     - -0.618 (-0.675)
     - 0
     - -0.514

The list pairs' macros drew 0.23 mW more in the second attempt, with the same
reads. Their address pins now hold between grants instead of falling to zero;
the Liberty power of the macro's inputs was not traced further. At the top
the output stations drew 0.33 mW more in the first attempt, with the same
registers, on a new layout; their rewrite data loads in every cycle at full
load, so a gate on the beat would stay open and was not added.

Layout of the third attempt
---------------------------

The third attempt changed only the layout scripts (commit 528a881), and its
layouts are the release's. Each clock gate is moved to the middle of its
registers before the tree, every SRAM gate of both partitions is an ICGx8DC
beside its macro and left on the clock net for the tree builder to balance,
and the top's ``clk`` reaches its sinks through a fixed trunk split north and
south of the policy band. ``scan_en`` is cut in each level's flow
constraints, since sign-off holds it constant in each mode, so no repair
spends SLVT cells on it any more.

.. list-table:: Clock, hold and Vt of the layouts (1.4: release run of 64ee1e6; 1.5: record layouts of 528a881)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - from
   * - insertion and skew over both levels, SS, derated
     - 479.6 ps, 93.1 ps
     - 454.1 ps, 86.0 ps
     - ``make clock-report-flat``
   * - flat setup at 1.0 and 1.1 GHz, flat hold at FF
     - +102.6 and +11.6 ps, +6.7 ps
     - +116.1 and +36.4 ps, +10.8 ps
     - ``make flat-timing``
   * - hold buffers, lane, policy and top (on SRAM inputs)
     - 992 (132), 1,612 (757), 1,309
     - 661 (162), 1,165 (638), 751
     - ``make hold-report-LEVEL``
   * - SLVT share, lane, policy and top
     - 6.39%, 6.61%, 14.57%
     - 0.06%, 2.70%, 2.95%
     - ``make vt-stages``

Moving the lanes' SRAM pins later took 30 more hold buffers on the lane's
macro inputs (162 against 132), which count against the clock step (review
L8); the policy needs 119 fewer there. The clock network's power hardly moved:
the lane's tree came out one level deeper, and the ICGx8DC gates draw more
than the ICGx1 gates and their buffers did. The third attempt's saving comes
from the top's smaller tree and repairs (0.51 mW) and the policy (0.22 mW).
By ``make vt-stages``, the SLVT cells that remain were made by the placer and
by the repair after the tree: 422 of the top's 481 after the tree, 209 and
177 of the policy's 631 after the tree and in placement.

Not taken into the release: a script that gives back SLVT cells and sizes
down repeaters after global routing where every path keeps 60 ps of slack,
and a repair on the top's global routes that keeps to the failing paths. On
release 1.4's RTL they saved about 0.64 mW of the top's logic, but left flat
setup at 1.1 GHz between +0.2 and +26.2 ps and a flat skew of 94.8 ps, and
they came after the partitions' record runs of this release. A trial of the
failing-paths repair and the trunk change on the release's RTL gave +23.8 ps
of flat setup at 1.1 GHz and 88.0 ps of skew, against +36.4 ps and 86.0 ps
without them. The step's repeater sizing and SLVT give-back stay open.

Proofs of the change
--------------------

Register pairing against release 1.4 (``make equiv-release``, clock gates
taken as enables, as in release 1.3) fails by design wherever a register or a
partition port now holds an old value, or a macro is left unread. It passes
only where every point that the checker reports is listed as different by
design in ``tools/equiv_release_by_design.txt``, so a point outside the list
fails it. Each such change is proved instead from reset at the partition's
ports, with separate inputs for the two releases: equal at every valid on the
bits that the interface defines, release 1.5's holding between valids and
release 1.4's free otherwise. Release 1.4's RTL is taken from git at run time.
Each proof was seen to fail on a bad copy of the RTL.

.. list-table:: Proofs on the release 1.5 RTL (a6935b1 and later; no RTL change since)
   :header-rows: 1

   * - target
     - claim
     - answer
     - bad copy that must fail
   * - ``make proof-policy-release``
     - the response's fields equal release 1.4's at every response valid,
       and its uSIDs below the length for an outcome that carries a list;
       both copies see the same read word where both read the same macro
       at the same address
     - proved, 287 s
     - odd bank read only past nine uSIDs
   * - the same, hold part
     - the response bus holds between valids, a uSID changes only where its
       bank was read, a lane's responses come two cycles apart
     - proved, 110 s
     - response groups clocked by the length alone (review L1)
   * - ``make proof-lane-release``
     - the lane's outputs equal release 1.4's lane's, with the held template
       copy; each template macro exact at an address of the solver's choice
     - proved by k-induction over six cycles with lemmas, 192 s; the three
       held-template hazards reached
     - a copy not cleared by a WRITE, two bad forms of the held copy
   * - ``make proof-top-release``
     - the top's own logic equals release 1.4's at its ports and at the
       partition ports it drives; the AHB port on its own
     - proved, 618 s and 14 s
     - a south station that drops STAGE pieces; read data not loaded for a
       read that waited out the fabric reset
   * - ``make proof-holds-lane-top``
     - the lane's request bus and the top's intake and south station buses
       hold between valids, as the other proofs assume
     - proved
     - release 1.4 fails them
   * - ``make proof-policy-gates``, ``make proof-gates-lane-top``
     - every new gate is open at each edge where its register loads a value
       that release 1.4 uses later, and where its macro is read or written,
       through table commands, reset and scan
     - proved (107 policy gates, the lane's and the top's)
     - an odd bank enable and a grant gate shut in reset
   * - ``make bench-gates``, ``make bench-gate-checks``
     - the same checks bound into the RTL in the bench runs, outside the
       locked bench
     - every check met a required edge, none missed
     - a bad odd-bank enable; a south station that drops STAGE pieces

The lane's gate checks cannot cover the crossbar's template gate and the held
template index, since release 1.4 has no load condition for them; the lane's
proof covers them. Register pairing at the policy names nothing after its
first difference by design, so a bad ``tbl_done`` passed its judge; the
policy's ports rest on its proof.

Registers clocked in every cycle
--------------------------------

The flops whose clock passes no gate, by RTL register, at 1.0 GHz and full
load, with their own power (registers group and leakage). An enable register
holds its value through a multiplexer, and a load register takes its input in
every cycle.

hes_lane: 582 flops in 42 registers, 0.852 mW

==========================  =====  =====  ======
register                    flops     mW  kind
==========================  =====  =====  ======
u_slot_map.response_list      256  0.398  load
descriptor                     64  0.099  load
u_table.command_data           64  0.077  load
u_table.tbl_rdata              32  0.039  enable
u_slot_map.response_change     15  0.023  load
u_counters.rewrites            16  0.020  enable
u_counters.bad_lengths         16  0.019  enable
u_counters.overflows           16  0.019  enable
req_policy                     10  0.014  load
u_field_store.read_select      10  0.014  enable
u_field_store.write_select     10  0.013  enable
u_slot_map.lookup_template      8  0.012  load
==========================  =====  =====  ======

hes_policy: 1134 flops in 81 registers, 1.920 mW

===========================================  =====  =====  ======
register                                     flops     mW  kind
===========================================  =====  =====  ======
decoded_change                                  60  0.114  load
g_list_queue[*].u_response.granted_change       60  0.106  enable
decoded_address                                 40  0.092  load
decoded_template                                32  0.082  load
g_list_pair[*].u_pair.address                   32  0.079  load
u_table.bus_data                                64  0.078  load
g_header_bank[*].u_bank.address                 32  0.076  load
request_policy                                  40  0.071  load
g_list_queue[*].u_response.granted_template     32  0.055  enable
g_list_queue[*].u_queue.key                     36  0.051  load
g_header_queue[*].u_queue.key                   36  0.047  load
decoded_length                                  20  0.044  load
===========================================  =====  =====  ======

guayas_hes: 1558 flops in 107 registers, 2.378 mW

===============================  =====  =====  ====
register                         flops     mW  kind
===============================  =====  =====  ====
u_output0.rw_data                  256  0.444  load
u_output3.rw_data                  256  0.442  load
u_output1.rw_data                  256  0.440  load
u_output2.rw_data                  256  0.432  load
u_table_controller.lane_rdata      128  0.155  load
u_south_station3.lane_tbl_data      64  0.078  load
u_south_station2.lane_tbl_data      64  0.077  load
u_south_station3.tbl_rdata          32  0.039  load
u_table_controller.policy_rdata     32  0.039  load
u_south_station2.tbl_rdata          32  0.039  load
u_ahb_port.ahb_hrdata               32  0.016  load
u_south_station3.lane_tbl_index      8  0.010  load
===============================  =====  =====  ====

What was not checked
--------------------

* The attribution's rule for flat logic was checked only through the clock
  gates. The workload's list lengths were taken as spread evenly over 1 to
  16 for the estimates; the measured list bank reads (6,547 of 9,600) stand
  in their place.
* The third attempt's saving at 1.1 GHz is the difference of the release
  run and the second attempt's runs, not a run of its own.
* The list pairs' macros drew 0.23 mW more in the second attempt with the
  same reads; the cause was not traced.
* Step 6 is done only for ``scan_en``. Sizing repeaters down, giving back
  SLVT cells by slack and keeping the top's repair to the failing paths were
  tried on release 1.4's RTL but not taken.
* The flow's cut of ``scan_en`` has a written reason but no proof or bench
  assertion.
* Power and drop are estimates: the SRAMs have a typical-corner Liberty only,
  and the activity comes from a simulation without cell delays.
