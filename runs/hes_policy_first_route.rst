First global route of the policy
================================

We took ``hes_policy`` through the clock tree and repair to global routing
with the same flow settings as the lane. The RTL was that of the work tree
after commit 6841cb0, with uncommitted edits in ``rtl/policy``. After placement the policy met setup with 5.5 ps to spare,
its standard cells filled 47% of the free core, and the tree and hold repair
went through (1,222 hold buffers). Global routing then failed, and we did not
start detailed routing.

.. code-block:: text

   [INFO GRT-9011] Tightest area (93.5, 11.4) (95.8, 13.7) um: 234% of what detailed
   routing can fill; 33.4% of the die is above 100%.
   [WARNING GRT-1285] 1969 nets must cross the edge of the area from (0.0, 0.0) to
   (92.3, 131.8) um, but at these settings the router counts 1350 tracks across it

   Layer  Resource  Demand  Usage (%)  Overflow
   M5     510689    289319  56.65%     4075
   M6     330960    249411  75.36%     28785

The overflow is on M6, the only horizontal layer that crosses the SRAMs. The
header row holds its logic in two areas, one between header banks 0 and 1 and
one between banks 2 and 3, and banks 1 and 2 stand back to back between them.
Everything that joins the two areas must cross either the 4.7 um strip between
the two rows or the SRAMs on M6, and the worst spot lies over header bank 2.
We counted the nets of the placed policy with pins on both sides of x = 92.3
um: 1,951, of which 607 are driven straight by the list SRAMs' read data, most
of the rest by unnamed logic, and 44 by ports.

The flow's settings will not close this. The platform's global route
adjustment of 0.25 keeps a quarter of each layer back for the detailed router,
and even all of it would not cover a spot at 234%. Moving header banks 1 and 2
to the ends of the row is no way out, since a bank's pins lie on one long edge
and the outer bank of each end pair would face the back of the inner one. The
fix is in the floorplan and the response path together, for example response
multiplexers placed along the list row, so that each lane's response bus
crosses the die once, and a wider strip between the two rows. That changes the
plan's floorplan of the policy and needs its review first.

The tree builder reported 277 to 290 ps of latency, against the plan's 280 ps
for a partition. The clock pin on the north edge is about 200 um of wire from
the far corners of the header row. On the lane the tree builder's figure
(188.5 ps) came within 1 ps of the routed, derated insertion, so the policy's
tree is likely over its budget as well.

Not run: detailed routing, the clock report, the GDS and sign-off of the
policy.
