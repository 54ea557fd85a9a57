First routed lane
=================

We took ``hes_lane`` from its placement through the clock tree, repair, routing,
fill and GDS (``make route-hes_lane gds-hes_lane``) and ran the whole sign-off
on it. The lane RTL is that of commit 0d1bf23. The flow from the netlist to GDS
takes about a minute and a half on four threads, and the sign-off run about
four minutes on eight.

The first whole run, on the layout with a hold margin of 8 ps, was made on an
export of commit 6841cb0 with the two lists of open items joined in
``signoff/pending``, since sign-off refused a checkout that held both
``tb/pending`` and ``signoff/pending``. The runs on the final layout are from
the checkout.

SRAM clock pin
--------------

The first tree joined the template SRAM's clock pin to the leaf net whose
buffer stood nearest to it, 16 um away. The pin loads 25 fF, about as much as
the leaf's 24 flops, and the leaf became the slowest branch of the tree:

.. code-block:: text

      80.4  210.7 ^ clkbuf_leaf_7_clk/Y (BUFx4_ASAP7_75t_L)
      16.0  226.8 ^ u_template.u_macro/clk (fakeram_256x128)

At global route the flops' late arrivals lay between 176 and 199 ps, so the
SRAM stood 28 ps behind the last of them. ``post_cts.tcl`` now gives the pin a
buffer of its own of the leaf's size, fed by the net that feeds the leaf. On
the routed lane the SRAM is the latest sink at 189.5 ps, 11 ps after the mean.

Hold margin
-----------

With ``HOLD_SLACK_MARGIN`` at 8 ps, the flow's own routed report read 1.9 ps
of hold at the fast corner and sign-off read 2.1 ps. The worst end is
``scan_in[3]`` into the first flop of a chain, whose budget lets the input
change 20 ps before the mean clock arrival. Extraction and the reference
register, which is picked again on the routed tree, took about 6 ps of the
flow's margin. We raised the margin to 15 ps, which leaves room for flat
timing at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - margin 8 ps
     - margin 15 ps
   * - setup WNS at SS, sign-off (ps)
     - +101.1
     - +100.7
   * - hold at FF, sign-off (ps)
     - +2.1
     - +9.6
   * - hold buffers
     - 1,774
     - 2,356
   * - standard-cell area, sign-off (um2)
     - 1,728.8
     - 1,786.3
   * - global route overflow
     - 0
     - 0
   * - router violations, DRC
     - 0, 0
     - 0, 0

Clock report
------------

``make clock-report-hes_lane`` on the final layout:

.. code-block:: text

   clk at slow in func, 2733 flop and SRAM clock pins, derated
     insertion   189.5 ps at u_template.u_macro/clk, limit 294: PASS
     earliest    136.6 ps at u_output.rewrite_valid$_SDFF_PP0_/CLK
     mean late   178.2 ps
     shared path 7.6 ps of pessimism removed, up to clkbuf_0_clk/Y
     skew        45.3 ps, limit 100: PASS

Run with ``CLOCK_INSERTION_LIMIT=100``, the same report reads
``insertion 189.5 ps at u_template.u_macro/clk, limit 100: FAIL`` and make
stops with an error. The
slew part was run once, on the first layout and a scratch copy of the
constraints with ``set_max_transition -clock_path 40``: it read 3,126 pins of the tree, the
worst at 86.0 ps at the SRAM's clock buffer at the slow corner, and failed.
The project's constraints set no clock-path limit.

Sign-off
--------

Placement, grid, routing, DRC, LVS, slack, clocks, electrical, SDC and
constraint checks pass (``runs/excerpts/hes_lane_full.txt``). Sign-off's own
clock figures are 160 ps of mean latency at SS, 23 ps of skew, 13 ps of port
skew and 35 ps of clock-pin slew at TT.

These fail, none of them in the layout:

* bench, gatesim, coverage, mutants, power and ir stop before they start,
  because the lane's bench is the top's and needs a model of
  ``fakeram_256x64``, which ``signoff/hes_lane.toml`` does not list. With that
  entry added in a scratch copy, power read 6.95 mW and IR drop 0.17% (limit
  1.0%), the bench passed 12 of 14 runs (``reset_core`` and ``reset_fabric``
  fail as in ``tb/pending``), and every gate-level run stopped at 1 ns on the
  ``no_overflow`` assertion of ``hes_policy_queue``, on the synthesized netlist
  as well as the final one.
* record, since ``runs/signoff.csv`` has no row for the lane yet.

Not checked: flat timing with the top, and the scan flush on the routed
netlist.
