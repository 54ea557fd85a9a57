Re-floorplan of the policy
==========================

The first global route of the policy overflowed by 45,264 tracks (First global
route of the policy). Its header row held the logic in two areas, one each side
of header banks 1 and 2, which stood back to back in the middle, so about 1,950
nets had to cross two macro rows at x = 92 um on M6 alone.

Fix
---

We moved the header banks to the ends of the header row as two facing pairs,
banks 0 and 1 under list pair 0 and banks 2 and 3 under list pair 3. Each pair
shares the pin channel of the list pair above it, and the arbiters, ECC,
queues, table logic and response registers now fill one region between the
pairs. The middle cut then has the whole header row in logic, and the worst cut
moved to the east pair, where lanes 1 and 3 have their response pins.

In the placed design 871 nets cross the west pair (x = 30 um), 1,901 the middle
(x = 80 um) and 1,330 the east pair (x = 125 um).

That alone brought the overflow to 4,111 tracks, most of it at the east pair.
About 1,330 nets cross there, on M6 over both macro rows and on the 4.68 um
strip between them, against some 1,570 tracks at the platform's 25% reserve. We
then made three more changes:

- The M6 straps went from a pitch of 5.4 to 10.8 um, the pitch of the top's M6
  straps over the lanes. They only join the policy's M5 straps to the top's M7
  straps, which come every 10.638 um. Overflow 2,458.
- Global routing keeps back 10% of M5 and M6 instead of 25%. Over the SRAMs
  these layers carry straight wires and reach no pins. M2 to M4 keep 25%.
- The strip between list pair 3 and header banks 2 and 3 is a soft placement
  blockage. Without it the overflow at the end was 87 tracks, with it 6.

We also tried to widen the strip instead. With the platform's reserve, 4.32
and 8.64 um more strip left overflows of 1,680 and 189 tracks, and the room
they add takes the utilization to 46.0% and 41.5%, outside the target of 52%
and its window of 3 points. The outline stays 160.272 x 131.76 um.

.. code-block:: text

   [INFO GRT-9010] 42 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.
   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The first message is the end of the first global route and the second the
last incremental one after timing repair. Every edge over the reserve still has
free tracks, and detailed routing finished with no violation.

Clock tree
----------

The first tree reached the registers at 277 to 290 ps, and the list banks, whose
clock pins the lane's method joins to the nearest leaf's feed net, at 338 ps.
The policy now leaves its SRAM clock pins on the clock net and lets the tree
builder balance them with the registers, and builds clusters of 16 sinks with
no BUFx4 leaves. Routed insertion at SS in ``func``, derated:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
   * - clusters of 24, BUFx4 to BUFx12f
     - 290.0
     - 57.2
   * - clusters of 24, BUFx6f to BUFx12f
     - 291.7
     - 55.8
   * - clusters of 12, BUFx6f to BUFx12f
     - 267.8
     - 54.3
   * - clusters of 8, BUFx6f to BUFx12f
     - 287.8
     - 52.3
   * - clusters of 16, BUFx4 to BUFx12f
     - 267.6
     - 54.3
   * - clusters of 16, BUFx6f to BUFx12f (kept)
     - 259.5
     - 55.6

The clock pin stays at the middle of the north edge. The farthest sink is 194
um from the middle of either long edge, and a tree from the south edge came no
shorter at the tree builder (282 ps against 262 ps at the latest register).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - re-floorplan
   * - global route overflow
     - 45,264 tracks, 234% at the worst spot
     - 6 gcell edges over the reserve by one track, none over the tracks
   * - setup WNS at SS
     - +5.5 ps placed, not routed
     - +28.2 ps routed, on extracted parasitics
   * - hold WNS
     - not routed
     - +30.2 ps at SS, +3.6 ps at FF, routed
   * - hold buffers
     - 1,222
     - 1,489
   * - detailed route violations
     - not routed
     - 0
   * - clock insertion, derated
     - 277 to 290 ps at registers, 338 ps at SRAMs, from the tree builder
     - 259.5 ps, routed
   * - clock skew, derated
     - 195 ps with the SRAMs, from the tree builder
     - 55.6 ps, routed
   * - utilization at the floorplan
     - 49.0%
     - 51.6%

Sign-off
--------

The whole sign-off (``signoff run signoff/hes_policy.toml -j 8``) passed 27
checks, among them routing, DRC, LVS, IR drop, timing in both modes at the three
corners, equivalence, the bench on RTL and netlists, coverage and mutants. It
failed on one item only, because the run record of sign-off figures has no row
for the policy yet.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 89 s
   PASS  routing      6 of 6 items passed, 751 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  drc          3 of 3 items passed, 775 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hes_policy: run once with --record, and commit it
   SIGNOFF FAIL hes_policy (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Sign-off read setup +53.3 ps at SS (``req2_class[0]`` to ``request_weight``),
hold +7.5 ps at FF (``req0_policy[3]`` to ``request_policy[3]``), a static IR
drop of 0.84% on VDD and 0.73% on VSS against the partition's 1.0%, and 62.0
mW on the workload at TT. Timing through the SRAMs rests on their typical-only
views and is an estimate.

Not run: the top and the flat timing and clock figures over both levels on the
new policy views, and the sign-off with ``--record``. The placed timing report,
taken before repair, shows -80.5 ps on two endpoints whose syndrome logic
drives long wires from header bank 2 without buffers. Repair in placement
mends them.
