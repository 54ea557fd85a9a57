Core reset sampling at the output stations
==========================================

The core reset synchronizer clears its output as soon as ``rst_n`` falls, so
that output falls at any time in a ``clk`` cycle. Every register that takes
it is a sampler of an asynchronous edge. The reset bound of the constraints
(one core period from ``rst_n``, hold cut) only says that each such register
sees the fall at the first or the second edge after it. Two registers may
therefore take it one edge apart, and RTL simulation, the four-state reset
check and the crossing check all see one edge for every register.

Cause
-----

Release 1.5's output station took the synchronizer output into two registers
of its own: its reset copy ``rst_n`` and ``pass``, the select of the wide data
register. Where ``pass`` took the fall one edge before the copy, the copy still
let the valid and last registers follow the lane for that edge while ``pass``
had already zeroed the data. The port then sent a complete pair made of an
all-zero beat 0 (status 0, sequence number 0) and the lane's next beat 1.
The reset skew bench shows it on the RTL of 7a2ed02 with the station's copy
held one edge (lane 0, the same at the other lanes):

.. code-block:: text

   90.250 ns rst_n falls before lane 0 offers beat 1
   91.600 ns edge 92 lane 0: offered 10 1529cf57285ba6d2, port 10 0000000000000000, station in reset
   RESET SKEW FAIL rw0: beat 0 differs from the one that the lane offered (hold u_output0.rst_n, edge 92, 91.600 ns)
   RESET SKEW FAIL rw0: beat 0 starts at edge 92, after the station took the reset at edge 91 (hold u_output0.rst_n, edge 92, 91.600 ns)
   92.600 ns edge 93 lane 0: offered 11 1529cf57b30c3f46, port 11 1529cf57b30c3f46, station in reset

Fix
---

The station now takes the synchronizer output in its copy alone, and
``pass`` is the copy or a beat 0 on the port (``rw_valid`` and not
``rw_last``). When all registers take the reset at one edge this is the value
that the old ``pass`` register held at every edge, so the port's behaviour and
its cycle counts are unchanged: the 17-cycle latency, a beat 0 that may still
start at the first edge, and its beat 1 at the next. The lane's valid and last
stay off the data register's select.

A first version also let the copies to the partitions fall one edge after
their own sampling register, so that each lane would enter reset at least an
edge after its station. That was taken back: the lane registers its copy once
more and its output register clears one edge later again, so a lane still
offers beat 1 when its station needs it even where its partition copy took
the fall an edge before the station's copy. A scratch copy of the bench that
held the station's copy for two edges, run once and not committed, cut beat 1
on this RTL at every lane and not on the first version. The reset bound allows
one edge of skew, and the committed bench holds one edge only.

Every register that takes a synchronizer output
-----------------------------------------------

Only pairs whose outcome with the fall taken one edge apart differs from
every outcome with it taken at one edge depend on sampling together.

.. list-table::
   :header-rows: 1

   * - registers
     - outcome when they take the fall one edge apart
     - checked by
   * - output station: copy and ``pass``
     - all-zero beat 0 and a stray beat 1 (mended: one register)
     - reset skew bench, holds of ``u_outputK.rst_n``
   * - output station copy and the lane's partition copy
       (``partition_rst_n``, south station copy)
     - none: the lane's output clears two edges after its copy, one edge after
       the station at the latest
     - reset skew bench, holds of each copy
   * - intake station copy and the lane's copy
     - none: ready drops with the station's own asynchronously cleared
       synchronizer, so no descriptor is taken after ``rst_n`` falls, and one
       in flight is lost either way
     - reset skew bench, holds of ``u_intakeK.rst_n``; ``make bench-stations``
   * - table controller copy, the partitions' copies and ``core_in_reset``
     - none: a command that the reset meets ends with result 1 and whether its
       write took place is free; the table bus moves its fields with one valid,
       and the fabric sees ``core_in_reset`` through a two-flop synchronizer
     - reset skew bench, holds of ``u_table_controller.rst_n`` and
       ``core_in_reset``, without table commands in the window
   * - AHB port registers on ``fabric_rst_n`` (state, request, result, flag,
       response, read data, data-phase registers, three synchronizers)
     - none: every register is in reset one ``hclk`` edge later, the core sees
       the request for one cycle or not at all with CMD loaded from the data
       phase either way, and the staging words, CMD and RDATA load on
       registers decided an edge earlier
     - reasoning only; no bench holds a fabric register

Checks
------

``make bench-reset-skew`` (in CI) runs the reset skew bench once for each of
the 13 registers that take the core synchronizer's output, holding it at its
value over the first edge after every fall of ``rst_n``, and once with none
held: 14 runs of 24 falls each,
placed just before an edge where a chosen lane offers beat 1 and before one
where it offers beat 0, on every lane. Every pair on a port must be its lane's,
with its data, and no beat 0 may start after the edge at which a register of
its station took the reset. All 14 pass on this RTL, and on 7a2ed02's every
hold of a station copy fails as above. ``make bench-reset-skew-bad`` sees a
station that also takes the synchronizer into ``pass`` fail, and a bench that
misses the window (an intake with one credit). The locked bench's reset runs,
the intake check and the four-state reset check pass unchanged.

``make equiv-release`` now compares the top with release 1.5 (d64b927). With
release 1.5 as the golden, the equivalence checker proves that each power-up
of the new top acts as one of release 1.5's (mode ``replace``, 2.5 s); a top
whose ``pass`` drops the finishing beat 1 fails it. The converse, with the new
top as the golden, gives no answer, in mode ``replace`` (152 s) nor in mode
``reset`` with both resets named (8 minutes): no relation is found for the old
``pass`` register. Against release 1.4 the register pairing of the top no
longer finds partners for the stations' registers and names the ports, so the
top's points of release 1.5 against 1.4 are no longer judged there.

Layout
------

The partitions' RTL did not change, and their rebuilt layouts are
byte-identical to release 1.5's (same GDS, netlists, SPEF and views in
``handoff/MANIFEST``). The top was laid out again from 0661e68 with the same
floorplan, outline and pin map. Its figures against release 1.5's come from
the record runs of a63d743 (sign-off of every check but coverage, mutants,
gate-level and RTL simulation, crossings and DRC, with ``--record``),
``make flat-timing``, ``make clock-report-flat`` and ``make
check-routed-guayas_hes``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - this layout
   * - top setup at SS, 1.0 and 1.1 GHz
     - +112.7 and +39.9 ps
     - +120.8 and +29.8 ps
   * - flat setup at SS, 1.0 and 1.1 GHz
     - +116.1 and +36.4 ps
     - +127.0 and +36.0 ps
   * - top hold at FF; flat hold
     - +14.9 ps; +10.8 ps
     - +15.0 ps; +7.0 ps (``desc3_data[57]``)
   * - flat clock insertion; skew
     - 454.1 ps; 86.0 ps
     - 448.9 ps; 89.0 ps
   * - top cells from synthesis; cell area
     - 7,497; 2,240.4 um2
     - 7,490; 2,263.7 um2
   * - SLVT share of the top
     - 2.95%
     - 5.04%
   * - top's static drop, 1.0 and 1.1 GHz
     - 0.56% and 0.61% VDD
     - 0.54% and 0.60% VDD
   * - block power over the window, 1.0 and 1.1 GHz
     - 78.22 and 85.77 mW
     - 78.08 and 85.62 mW

The worst setup path of the top is now ``desc1_valid`` into intake station
1's credit counter at both grades. The SLVT share rose with the new placement
and stays far under its limit of 28%.

Not checked
-----------

- The bench holds one register at a time, for one edge, at 1.0 GHz, with one
  seed, and runs no table command and no ``hresetn`` during the resets.
- No bench or proof holds a fabric register; the fabric rows above rest on
  reasoning.
- The bench reaches inside the design and runs on the RTL only.
