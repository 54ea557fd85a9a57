Guayas-HES integration notes
============================

Guayas-HES is delivered as one hard block, ``guayas_hes``, 171.72 x 342.90 um
in ASAP7, placed once for each ingress pipeline. Descriptors from the parser
enter on the west edge and rewrites to the deparser leave on the east edge. The
AHB-Lite table port, both clocks, both resets and the scan ports are on the
north edge, and the south edge has no pins. The block routes signals up to M7
and its power mesh on M8 and M9, so chip signals must go around it. The
behaviour at every port is specified in "Guayas-HES interface", and the reasons
behind it in "Guayas-HES plan".

Ports and timing budgets
------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - delay outside the block (max)
   * - ``descI_valid``, ``descI_data[63:0]``
     - in
     - ``clk``
     - 400 ps
   * - ``descI_ready``
     - out
     - ``clk``
     - 450 ps
   * - ``rwI_valid``, ``rwI_last``, ``rwI_data[255:0]``
     - out
     - ``clk``
     - 450 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - ``hclk``
     - 1.25 ns
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - ``hclk``
     - 1.25 ns
   * - ``scan_in[25:0]``, ``scan_out[25:0]``
     - in, out
     - both, in the ``shift`` mode
     -
   * - ``scan_en``
     - in
     - none, static in functional use
     -
   * - ``rst_n``, ``hresetn``
     - in
     - asynchronous
     -

I is the lane, 0 to 3. Each budget is the time that the chip may use outside
the block, counted from the mean arrival of the block's clock at its port
registers, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. The minimum
outside delay is 0 on every port, and hold is also checked at FF. Inputs are
taken as driven by a BUFx4_ASAP7_75t_R and outputs as loaded with 10 fF.

Clocks
------

``clk`` runs at 1.0 GHz and ``hclk`` at 400 MHz. The two need no phase
relation, since every crossing inside the block is synchronized. The block
allows 30 ps of setup uncertainty and 8 ps of hold uncertainty on each, and the
chip's jitter must fit inside that. In the ``shift`` mode both clocks run at
100 MHz.

Insertion delay from the block's clock pin to every flop and SRAM clock pin
inside is at most 590 ps, derated at SS. The parser's registers that drive our
descriptor inputs and the deparser's registers that take our outputs must be
balanced to the same 590 ps. The budgets above count from our registers, and
with a minimum outside delay of 0, a parser clocked well before us would break
hold and a deparser clocked well before us would eat into its 450 ps. On the
layout of commit b36e26d the flat clock report reads 492.4 ps of insertion at
most and 90.8 ps of skew over both levels.

Both clocks must run whenever either reset is low, because the flops reset on
clock edges and the minimum lengths below count edges of both clocks.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - core (``clk``): lanes, policy, stations, core side of the table port
     - the longer of 32 ``clk`` and 4 ``hclk`` cycles
   * - ``hresetn``
     - fabric (``hclk``): AHB slave and its registers
     - the longer of 8 ``hclk`` and 8 ``clk`` cycles

Both are active low, may be asserted at any time, and are released
synchronously inside the block. Either may be pulsed alone, in the middle of
traffic or of a table command, and the other domain keeps working. The order in
which the two are asserted and released is free. Table contents survive both.

After ``rst_n`` rises the core leaves reset within four ``clk`` cycles, and
``descI_ready`` rises in the cycle after that. Descriptors in flight when the
reset came are lost, and the next rewrite of each lane carries sequence number
0. A core reset also sets STATUS.flag in the fabric domain, and software must
clear it before the next command.

The fabric domain leaves reset two ``hclk`` edges after ``hresetn`` rises. A
transfer that the master starts in those two cycles is held with wait states
until then and completes with the response that it would get at that point,
so no transfer is answered OKAY and lost. The master keeps HTRANS idle while
``hresetn`` is low, as AHB-Lite requires. After the reset, STATUS.busy reads 1
until any command that the core had already taken has finished. Software polls
STATUS before writing DATA or CMD, which get ERROR until then.

At power-up both resets are asserted. Depending on the order of release,
STATUS.flag may come up set, and software clears it before its first command.
The tables are unknown until they are written or cleared.

Parser side
-----------

The descriptor port of each lane is a valid/ready port on ``clk``. A transfer
takes place at an edge where ``descI_valid`` and ``descI_ready`` are both high.
``descI_ready`` comes from a register and does not depend on ``descI_valid``,
so the parser may wait for ready before raising valid, or hold valid high and
wait. After a transfer, ready is low for at least one cycle, and a lane takes
at most one descriptor every two cycles. While ready is low the parser may drop
valid or change the data. A lane may hold ready low for longer when its lookups
wait for a shared table bank, and during a core reset. The descriptor format is
in Guayas-HES interface, section Descriptor.

Deparser side
-------------

Each lane sends every rewrite as two beats on consecutive cycles, beat 0 with
``rwI_last`` low and beat 1 with it high, and two rewrites may follow with no
idle cycle between them. There is no ready. The deparser must take a beat in
every cycle in which ``rwI_valid`` is high, on all four lanes at once. A lane
sends its rewrites in the order its descriptors were taken, and the order
between lanes is free.

The sequence number (beat 0, bits [6:0]) counts each lane's rewrites modulo
128, error rewrites included. A gap shows a lost rewrite, and a restart at 0
out of turn shows a core reset. A rewrite whose status (beat 0, bits [9:7]) is
not 0 carries no usable header. It has no carriers, and its other fields are
zero. A core reset never cuts a rewrite between its beats. The beat layouts and
status codes are in Guayas-HES interface, sections Rewrite and Status codes.

Table port
----------

The AHB-Lite slave has zero wait states and takes 32-bit transfers only. Each
command follows the same steps:

1. Read STATUS and wait until busy is 0. If the flag (bit 3) is set, write 1 to
   it.
2. Write the entry into DATA0 onwards.
3. Write CMD.
4. Poll STATUS until busy is 0, then read the result (bits [2:1]), and for a
   READ or SNAPSHOT the RDATA words.

A CMD write gets ERROR while busy or the flag is set, DATA writes get ERROR
while busy, and RDATA reads get ERROR while the flag is set. Register and
command layouts are in Guayas-HES interface, section Registers.

After power-up, software clears the flag, clears the header table, then the
list table and the template table of each lane, writes CONFIG if the reset
settings do not suit, and then writes templates, lists and headers, in that
order. A core reset leaves the tables as they were but returns the CONFIG
settings and the counters to their reset values, and software writes CONFIG
again if it had changed it.

A policy is changed by writing its new list at an unused list address and then
its header. Every lookup then sees the old policy or the new one whole. The old
list address may be reused once that header write has ended (busy low). A
policy is removed by writing its header as 0, an empty entry, before its list
is reused. When tables are cleared, the header table goes first.

Example: policy 0x2C5 uses list 0x1A6 and is to get a new list of 8 uSIDs, with
a block change at uSID 3 and template 3.

.. list-table::
   :header-rows: 1

   * - step
     - writes
   * - new list
     - DATA0 to DATA3 = the 8 uSIDs, two to a word (uSID 2k in [15:0]),
       DATA4 to DATA7 = 0, then CMD = 0x00005909 (WRITE, list, entry 0x059)
   * - wait
     - STATUS until busy is 0 and the result is 0
   * - header
     - DATA0 = 0x800440B3, DATA1 = 0x00000001 (valid, list 0x059, length 8,
       change map bit for uSID 3, template 3), then CMD = 0x0002C501 (WRITE,
       header, entry 0x2C5)
   * - wait
     - STATUS until busy is 0 and the result is 0, after which list 0x1A6 is
       free

Scan
----

There are 26 chains, from ``scan_in[i]`` to ``scan_out[i]``, of at most 1,000
flops each. In the planned order, chains 0 to 15 are in the lanes (four each,
lane 0 first), 16 to 21 in the policy partition, 22 to 24 in the top's core
logic and 25 in the fabric logic. Chain 25 is clocked by ``hclk`` and all
others by ``clk``. To shift, hold ``rst_n`` and ``hresetn`` high, set
``scan_en`` high and run both clocks at 100 MHz. ``scan_en`` must be low in
functional use. The scan flops have an inverted output, so a chain with an odd
number of flops returns its data inverted. In the routed netlists the lanes'
chains hold 683 flops each, the policy's 736 or 737 (chains 16, 17, 19 and 20
hold 736, chains 18 and 21 hold 737), the top's core chains 709, 709 and 710,
and the fabric chain 610. Only the shift is timed, and there is no capture mode
at speed.

Power
-----

The block's grid is an M8 and M9 mesh fed from bump rows over the block. The
M9 straps run north to south, a VSS and a VDD strap 2.6 um apart in each pair
and a pair every 20.16 um, with the first VSS strap centred 4.0 um from the
west edge. The bump rows stand 20 um apart and alternate between the rails:
VDD bumps at y = 22, 62, ... 302 um and VSS bumps at y = 42, 82, ... 322 um on
every strap of their rail, each a 16 um pad landing on its own strap. The chip
must provide these bumps, or an equivalent feed into every M9 strap at least
every 40 um.

The block keeps its static IR drop within 3% per rail from the bumps to its
cells: 2.0% in the top's grid and 1.0% inside each partition. The drop up to
the bumps is the chip's. The top's sign-off run on the layout of commit
b36e26d read 93.4 mW at the typical corner on the testbench's workload (6.9 mW
in each lane and 62.2 mW in the policy, from their own runs) and a drop of
1.58% on VDD and 1.65% on VSS in the top's grid. Every figure that includes the SRAMs is an
estimate, since their Liberty is typical-corner only.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``, with a ``MANIFEST``
of their SHA-256 hashes and the commit they were built from.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``guayas_hes.gds``
     - the top with the four lanes and the policy partition merged in
   * - LEF
     - ``guayas_hes.lef``
     - abstract of ``guayas_hes``: outline, pins and obstructions on every
       layer up to M9
   * - Liberty
     - ``guayas_hes_slow.lib``, ``guayas_hes_fast.lib``,
       ``guayas_hes_typical.lib``
     - timing model of ``guayas_hes`` at each corner, each written with that
       corner alone and without an outside driver on the clock ports, with
       ``scan_en`` left free
   * - netlist
     - ``guayas_hes.v``, ``hes_lane.v``, ``hes_policy.v``
     - routed Verilog of the top and of each partition, with scan, clock
       trees and fill
   * - SPEF
     - ``guayas_hes.spef``, ``hes_lane.spef``, ``hes_policy.spef``
     - extracted parasitics of each level; a partition's file serves every
       copy (``read_spef -path``)
   * - SDC
     - ``guayas_hes.func.sdc``, ``guayas_hes.shift.sdc``
     - the block's constraints for each mode, written out whole, with the
       port delays referenced to a register clock pin near the mean clock
       arrival
