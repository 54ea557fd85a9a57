Guayas-HES integration notes
============================

Guayas-HES is delivered as one hard block, ``guayas_hes``, 171.72 x 342.90 um
in ASAP7, placed once for each ingress pipeline. Descriptors from the parser
enter on the west edge and rewrites to the deparser leave on the east edge. The
AHB-Lite table port, both clocks, both resets and the scan ports are on the
north edge, and the south edge has no pins. The block routes signals up to M7
and its power mesh on M8 and M9, so chip signals must go around it. The same
GDS serves two speed grades, with the core clock at 1.0 GHz or 1.1 GHz (see
Speed grades). The behaviour at every port is specified in "Guayas-HES
interface", and the reasons behind it in "Guayas-HES plan".

Outline and pins
----------------

The figures in this section are read from the committed LEF view of the top
(``handoff/lef/guayas_hes.lef``), as committed with the release 1.3 layouts
(commit 5a3dbd8). It is the same file, byte for byte, as the view of release
1.1 (commit 2e1003a).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 171.72 x 342.90 um (58,883 um2), origin at the south-west corner
   * - rows
     - ASAP7 7.5-track rows of 0.27 um, horizontal
   * - signal layers
     - M1 to M7, pins on M6 (west and east) and M7 (north)
   * - supply layers
     - M8 and M9 mesh, pins on M9

.. list-table:: Signal pins by edge and layer
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span along the edge (um)
     - ports
   * - west
     - M6
     - 264
     - y = 81.2 to 262.8
     - ``descI_valid``, ``descI_ready``, ``descI_data[63:0]``, lanes 0 to 3
   * - east
     - M6
     - 1,032
     - y = 1.0 to 341.8
     - ``rwI_valid``, ``rwI_last``, ``rwI_data[255:0]``, lanes 0 to 3
   * - north
     - M7
     - 139
     - x = 12.2 to 132.1
     - ``ahb_*`` (x = 12.2 to 66.1), ``hresetn``, ``rst_n``, ``hclk``,
       ``clk`` (x = 59.7 to 76.1), ``scan_en``, ``scan_in[25:0]``,
       ``scan_out[25:0]`` (x = 78.2 to 132.1)
   * - south
     -
     - 0
     -
     -

Lanes 0 and 1 are the north pair and lanes 2 and 3 the south pair, so the
descriptor and rewrite pins of a lane lie beside that lane. The exact pin
positions are in the LEF view.

The outline and the signal pin map of release 1.1 stay fixed for both grades,
so that a chip laid out for release 1.1 takes either part. The layout does not
choose the top's signal pins. ``flow/guayas_hes/pin_map.py`` reads every signal
pin's layer and shape from the release 1.1 view and writes them into
``flow/guayas_hes/pin_map.tcl``, and the top's pin script makes exactly those
shapes the pins, fixed, before the pin placer runs. Two checks hold the map.
``make pin-map-check``, which CI runs, fails when the committed map differs
from what the generator writes. ``make check-pin-map`` compares a built LEF
view of the top with the release 1.1 view, its SIZE and the shapes of every
signal pin, and lists each pin that moved, is new or is missing. CI runs the
same comparison on the committed view (``make check-pin-map-committed``). On
the release 1.5 record layouts (528a881) the view that ``make
views-guayas_hes`` writes has none of the 1,435 signal pins moved, new or
missing, and the committed view is still the file of release 1.1. The
partitions' own pins are placed by the flow from their netlists and moved in
release 1.5, but each lane pin still faces its policy pin across the channel.

``VDD`` and ``VSS`` are pins on the nine M9 straps of each rail, and on no
other layer, as ``make check-lef`` requires. The straps are 1.6 um wide and
repeat every 20.16 um.

.. list-table:: Supply pins
   :header-rows: 1

   * - pin
     - layer
     - shapes
     - west edges (um)
     - span in y (um)
   * - ``VSS``
     - M9
     - 9
     - x = 3.2 + 20.16 k, k = 0 to 8
     - 3.2 to 337.44
   * - ``VDD``
     - M9
     - 9
     - x = 5.8 + 20.16 k, k = 0 to 8
     - 5.8 to 340.04

The view has no other supply pin shape. The grid gives a pin to each grid shape
that ends on the die edge, which would list the ends of the M8 straps and of
the M1 and M2 rails, slivers of 18 to 40 nm that no chip wire can reach. The
flow removes those pins after routing, so the bumps on the M9 straps are the
block's only supply connection.

The obstruction covers the whole outline on M1 to M9 and on the threshold
layers, and no shape of the view lies outside the outline. The bottom row of
the channels starts one row above the south edge, so that its rail and the via
stacks on it stay inside the die. Chip wires therefore never cross the block,
and connect only at the pins. The block has no keep-out of its own beyond its
outline.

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
registers, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. The chip must
deliver each input by that time and take each output within it. The minimum
outside delay is 0 on every port, so the chip must hold each input until after
the edge at which the block takes it, and hold is checked at FF. Inputs are
taken as driven by a BUFx4_ASAP7_75t_R and outputs as loaded with 10 fF. The
budgets are the same at both grades and stand in the SDC views of each grade
(see Speed grades), with each port delay referred to a register near the mean
clock arrival. ``make flat-timing`` on the release 1.6 record layouts
(0661e68) meets them on every port at both grades. Over both levels the block
keeps +127.0 ps of setup at SS at 1.0 GHz and +36.0 ps at 1.1 GHz, both at the
``desc1_valid`` input, and +7.0 ps of hold at FF, at the ``desc3_data[57]``
input ("Guayas-HES port budgets").

Clocks
------

``clk`` runs at 1.0 GHz or 1.1 GHz, by grade, and ``hclk`` at 400 MHz. The two
need no phase relation, since every crossing inside the block is synchronized.
Their ratio does matter: while a table command is outstanding, ``clk`` must
rise at least twice in every ``hclk`` period, and the chip must not stop ``clk``
while ``hclk`` runs a command. With ``clk`` stalled, a command aborted by a
short core reset lets the next CMD write, even a refused op 7, reach the
policy, because the core copies CMD on a request that it synchronized before
the abort ("Guayas-HES interface", section Resets, gives the sequence).
The block allows 30 ps of setup uncertainty and 8 ps of hold uncertainty on
each, and the chip's jitter must fit inside that. In the ``shift`` mode both
clocks run at 100 MHz.

Inside the block every SRAM takes ``clk`` through a clock gate of its own.
The gate is enabled by the same signal as the macro's enable, so a macro sees
an edge only in the cycles in which it is read or written, and ``scan_en``
opens every gate. In both partitions the gate is an ICGx8DC beside the macro,
driving its clock pin directly. Most register groups that load only on a
valid are gated in the same way, for example the lanes' response capture and
descriptor registers, the policy's queues and response registers, and the
top's intake, south and table stations. The chip needs nothing for these
gates, and the figures below include them.

Insertion delay from the block's clock pin to every flop and SRAM clock pin
inside is at most 590 ps, derated at SS. The parser's registers that drive our
descriptor inputs and the deparser's registers that take our outputs must be
balanced to the mean insertion below, at each corner. The budgets above count
from our registers, and with a minimum outside delay of 0, a parser clocked well
before us would break hold and a deparser clocked well before us would eat into
its 450 ps. The AHB master is balanced to the ``hclk`` figures in the same way.

.. list-table:: Clock insertion from the block's pin, with the 5% derate (ps)
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - mean at the top's registers
     - latest
     - skew
   * - ``clk``
     - slow (SS)
     - 349.8
     - 437.7
     - 448.9
     - 89.0
   * - ``clk``
     - typical (TT)
     - 259.0
     - 325.9
     - 333.6
     - 67.4
   * - ``clk``
     - fast (FF)
     - 207.8
     - 263.4
     - 269.9
     - 56.3
   * - ``hclk``
     - slow (SS)
     - 150.3
     - 181.2
     - 186.9
     - 29.1
   * - ``hclk``
     - typical (TT)
     - 108.3
     - 130.6
     - 135.3
     - 22.0
   * - ``hclk``
     - fast (FF)
     - 85.7
     - 103.1
     - 107.1
     - 17.7

Flat clock report (``make clock-report-flat``) of the release 1.6 record
layouts (0661e68).

The report times both levels as one design, and its figures do not depend on
the grade. ``clk`` reaches 17,768 flop and SRAM clock pins and ``hclk`` 612.
The 160 spare flops inside the partitions and the top's 78 have their clock
pins tied low and are not counted. The descriptor and rewrite ports are served
by registers in the top's stations and the table port by the top's fabric
registers, so the mean is that of the top's own registers, taken over late
arrivals. At SS the means of the partition copies lie between 414.7 ps
(``u_lane3``) and 433.1 ps (``u_lane0``), all earlier than the top's 437.7 ps.
Skew is the latest late arrival less the earliest early one, with the shared
path's pessimism removed. The earliest ``clk`` pin at every corner is a
register's in lane 3's field store, and the latest at SS a register of the
table controller. The SRAM clock pins, behind their gates, arrive among the
registers and do not set the skew. The Liberty views carry the same tree inside
every arc, so a chip timed with them needs no latency of its own for the block.

Both clocks must run whenever either reset is low, because the flops reset on
clock edges and the minimum lengths below count edges of both clocks.

Speed grades
------------

The block is one layout, signed off as a 1.0 GHz part and as a 1.1 GHz part.
A chip takes a grade by the core clock that it gives the block, and times the
block with that grade's constraints:

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period in ``func``
     - constraints of the top, ``func`` and ``shift``
     - the block's own sign-off
   * - 1.0 GHz
     - 1,000 ps
     - ``handoff/sdc/guayas_hes.func.sdc``, ``guayas_hes.shift.sdc``
     - ``signoff/guayas_hes.toml``
   * - 1.1 GHz
     - 909 ps
     - ``handoff/sdc/guayas_hes_g1100.func.sdc``,
       ``guayas_hes_g1100.shift.sdc``
     - ``signoff/guayas_hes_g1100.toml``

The partitions' constraints are named the same way (``hes_lane_g1100.func.sdc``
and so on), and ``make views-LEVEL`` writes both grades' files. The two grades'
constraints differ only in the core period and in what is a share of it. The
crossings between the clocks and from the reset inputs are bounded by one core
period, in both modes, and the scan ports on ``clk`` take 20% of it outside the
block. Chain 25's ports, on ``hclk``, take 20% of the ``hclk`` period at both
grades. The port delays in Ports and timing budgets, the clock figures above,
and the LEF, Liberty, GDS, netlist and SPEF views serve both grades. The
block's own IR analysis at 1.1 GHz counts 2.2 mW for each 256x128 SRAM and
1.32 mW for each 256x64 SRAM, against 2.0 and 1.2 mW at 1.0 GHz.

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

``descI_ready`` drops as soon as ``rst_n`` falls, with no ``clk`` edge needed,
so the parser must take a low ready from that point as a refusal. Each intake
station has its own reset synchronizer for its ready, next to its port, so the
ready ports' timing does not rest on a reset net across the block. After
``rst_n`` rises the core leaves reset within four ``clk`` cycles, and
``descI_ready`` rises in the cycle after that. Descriptors in flight when the
reset came are lost, except a rewrite whose beat 0 has left, and the next
rewrite after the reset carries sequence number 0. A core reset also sets STATUS.flag in the fabric domain, and software must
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

The port decodes ``ahb_haddr[7:0]``:

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - access
   * - 0x00 to 0x1C
     - DATA0 to DATA7
     - read, write
   * - 0x20
     - CMD
     - read, write
   * - 0x24
     - STATUS
     - read, write 1 to clear the flag
   * - 0x40 to 0x5C
     - RDATA0 to RDATA7
     - read

Any other offset gets ERROR, and the chip's bus fabric places the block's
window at a base address of its own.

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
list address and template index may be reused once that header write has ended
(busy low). A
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
functional use. No level times ``scan_en``, since sign-off holds it constant
in each mode, so the tester must change it only while both clocks are
stopped. The scan flops have an inverted output, so a chain with an odd
number of flops returns its data inverted. In the routed netlists of the
release 1.6 record layouts (0661e68) the top's core chains hold 782, 783 and
783 flops and the fabric chain 610, as ``make route-guayas_hes`` stitched
them. The partitions are those of release 1.5, in which each lane's first
chain holds 685 flops and its other three 686, and the policy's six chains 737
each. On the release 1.5 netlists ``make scan-flush-routed-guayas_hes``
shifted a pattern through all 26 chains in 848 cycles. Only the shift is
timed, and there is no capture mode at speed.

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
the bumps is the chip's.

The power below is the block's at the sustained rate, at the typical corner
(TT, 0.7 V, 25 C). The sign-off runs count the activity of every pin, the
outputs of the clock gates included, over the traffic window of the
testbench's workload (``test=workload``). The window runs from the first
descriptor taken to the last rewrite beat, 2,415 cycles with 4,800
descriptors, which is the full rate of 2,000 per 1,000 cycles on all four
lanes. The table set-up over the AHB port before it is left out. Release 1.3
gave 51.97 mW at 1.0 GHz and 56.19 mW at 1.1 GHz, but those were averages over
the whole run from power-up, of which about four fifths is table set-up, and
not the power while traffic runs. Each SRAM counts with the fixed power given
in Speed grades on top of its Liberty power, in the power and in the drop
alike. The drop analysis feeds that power from the bump rows above, and takes
each partition's power at the supply pins of its LEF view, spread along its
straps (see Hand-off views).

.. list-table:: Power and static IR drop at the sustained rate
   :header-rows: 1

   * - level
     - power at 1.0 GHz (mW)
     - power at 1.1 GHz (mW)
     - drop at 1.0 GHz
     - drop at 1.1 GHz
     - drop limit
   * - ``hes_lane``, each of four copies
     - 7.01
     - 7.70
     - 0.25%
     - 0.28%
     - 1.0%
   * - ``hes_policy``
     - 43.25
     - 47.39
     - 0.52%
     - 0.57%
     - 1.0%
   * - the top's own cells
     - 6.78
     - 7.44
     - 0.54% VDD, 0.38% VSS
     - 0.60% VDD, 0.42% VSS
     - 2.0% in the top's grid
   * - ``guayas_hes``, whole block
     - 78.08
     - 85.62
     -
     -
     -

All rows are at full load and come from the power report of the release run
of release 1.6 (``make power-report`` on a clean clone of a63d743). The
partitions' layouts are those of release 1.5, so their rows are unchanged. The
top's runs counted each partition at its own sign-off figure (7.012 and
43.246 mW at 1.0 GHz), in the power and in the drop alike. The block is the
sum of four lanes, the policy and the top's own cells.

.. list-table:: Power at full load, release 1.5 against release 1.6 (mW)
   :header-rows: 1

   * - level
     - 1.5, 1.0 GHz
     - 1.6, 1.0 GHz
     - 1.5, 1.1 GHz
     - 1.6, 1.1 GHz
   * - ``hes_lane``, each
     - 7.01
     - 7.01
     - 7.70
     - 7.70
   * - ``hes_policy``
     - 43.25
     - 43.25
     - 47.39
     - 47.39
   * - the top's own cells
     - 6.92
     - 6.78
     - 7.60
     - 7.44
   * - block
     - 78.22
     - 78.08
     - 85.77
     - 85.62

The release 1.5 figures are from the release 1.5 record layouts (528a881): the partitions' whole sign-offs
(``make signoff-run-hes_lane``, ``signoff-run-hes_policy`` and their
``_g1100`` runs with ``SIGNOFF_FLAGS=--record``, each SIGNOFF PASS) and the
top's record runs at both grades. Those two top runs left out coverage,
mutants, gate-level simulation, the RTL and crossing checks and DRC. Release
1.6 changed only the top's output stations and laid the top out again, so the
partitions are unchanged and the top's own cells fall by 0.14 mW at 1.0 GHz
and 0.16 mW at 1.1 GHz (the differences of the table's figures).

The power falls with the load, as the SRAMs' clocks stop with their accesses
and the logic stops switching. Each load is a window of the same 2,415
cycles. At half load the descriptor rate is half the workload's, with the same
tables, and at idle the tables are loaded as for the workload and no
descriptor comes. Each figure is the sum of four lanes, the policy and the
top's own cells, each run at that load.

.. list-table:: Power of the block by group and load at the sustained rate (mW)
   :header-rows: 1

   * - group
     - workload, 1.0 GHz
     - half load, 1.0 GHz
     - idle, 1.0 GHz
     - workload, 1.1 GHz
     - half load, 1.1 GHz
     - idle, 1.1 GHz
   * - SRAMs, fixed power
     - 28.80
     - 28.80
     - 28.80
     - 31.68
     - 31.68
     - 31.68
   * - SRAMs, Liberty power
     - 17.50
     - 8.75
     - 0.00
     - 19.23
     - 9.62
     - 0.00
   * - clock network and gates
     - 6.36
     - 4.52
     - 2.65
     - 6.98
     - 4.96
     - 2.90
   * - registers
     - 12.67
     - 7.26
     - 1.72
     - 13.92
     - 7.98
     - 1.89
   * - other logic
     - 10.65
     - 5.43
     - 0.00
     - 11.71
     - 5.96
     - 0.00
   * - leakage
     - 2.10
     - 2.10
     - 2.11
     - 2.10
     - 2.10
     - 2.11
   * - total
     - 78.08
     - 56.85
     - 35.27
     - 85.62
     - 62.29
     - 38.58

The table gives the block rows of the same power report, rounded to 0.01 mW. The report gives each figure to 0.001 mW, and its groups add up to
its totals within 0.001 mW. After rounding, a column can differ from its total
by 0.01 mW.

At 78.08 mW and 0.7 V the block draws about 112 mA at 1.0 GHz while traffic
runs at the full rate, and at 85.62 mW about 122 mA at 1.1 GHz. Both are still
over the block's targets of 75 and 82 mW, by 3.1 and 3.6 mW. More than a third
of it is the SRAMs' fixed power, and their Liberty is a typical view only, so
every power and drop figure is an estimate. The figures hold with ``scan_en``
low, since ``scan_en`` opens every clock gate.

Two copies on the chip
----------------------

The chip places two copies of the same block, one for each ingress pipeline.
Each copy has its pins on the west, east and north edges and none on the south
edge, and no chip wire may cross a copy. We suggest stacking the two copies
north to south, both unrotated (R0), with a channel of 17.10 um between them:

- Both copies then take descriptors from the west and send rewrites east, so
  each pipeline's parser and deparser stand beside their own copy.
- The lower copy's 139 north pins (AHB, clocks, resets and scan, on M7) are
  reached in the channel and routed out along it. In 17.10 um, M4 gives 356
  horizontal tracks and M6 267.
- The pair's pitch is then 360.00 um, a multiple of the 40 um period of each
  rail's bump rows, and both copies have their M9 straps at the same x. One
  regular bump array over the pair therefore lands on every strap of both
  copies at the plan's rows, and the chip may join the straps across the
  channel on its own M9.

Mirroring the lower copy about the x axis (MX) would let the two south edges
abut without a channel, but its bump rows would then lie 4 um off the upper
copy's 40 um grid, and its north pins would face the chip's south side. Placed
side by side, one copy's rewrite pins would face the other's descriptor pins,
and the channel between them would have to carry 1,032 rewrite and 264
descriptor wires.

Each copy needs its own clock trees to ``clk`` and ``hclk``, balanced to the
insertion in Clocks, its own resets, and its own window on the AHB fabric
(``ahb_hsel``). The copies share no signal.

Spare cells
-----------

Every level holds groups of spare cells for changes after tape-out: 150 in each
lane copy, 368 in the policy and 468 in the top's own area, 1,436 over the
block, as placed in the release 1.3 and 1.5 layouts alike (``make
check-routed-LEVEL`` on the 1.5 record layouts). Every standard cell of a level
has a group within 30 um. A group holds two-input gates, AOI and OAI cells, XOR
and XNOR, buffers, inverters, two flops with set and reset, one or two plain
flops and a clock gate, with its own tie cells
("Guayas-HES plan", Spare cells). Their inputs are tied, their outputs are open
and their flops' clock pins are tied low, so they do nothing until a change
connects them. They are fixed in the GDS and named ``spare_gNN_KIND_INDEX``. A
change is made by metal alone with the stage that the run record "Metal-only
ECO trial" describes, which also checks that every instance keeps its master,
place and orientation.

Left to the chip
----------------

The notes above leave these to the chip:

- the supply up to the bumps, and the bump array itself. If the bumps differ
  from the plan's rows, the block's drop must be analysed again with the
  chip's bumps, since the figures above assume them;
- the clock trees to ``clk`` and ``hclk``, balanced to the mean insertion
  above at each corner, with jitter inside the block's uncertainty;
- the reset sources, and ``scan_en`` held low in functional use;
- the AHB fabric, its address decode into ``ahb_hsel`` and a base address for
  each copy's window;
- the parser and deparser registers, within the budgets in Ports and timing
  budgets, and a deparser that takes a beat in every cycle;
- scan patterns and the test controller. The block gives its chains and times
  only the shift;
- the SRAM layouts and their views. The macros in the GDS are the kit's
  placeholder memories, whose cells are empty, and their Liberty is a typical
  view only. The chip must merge the real memories' GDS, and time the block
  with their Liberty at each corner in place of the derated typical view. The
  cells that drive the SRAM clock pins were sized for the placeholder's 25 fF
  pin, so that timing must also check the slew at each real memory's clock
  pin;
- antenna checks on chip nets into the block. The kit's technology LEF defines
  no antenna rules, and its cell and SRAM LEFs give no gate or diffusion areas,
  so the LEF views carry no antenna figures. The chip's router can't account
  for the block's gates, and the chip's antenna check must read the merged GDS;
- DRC, LVS, density and timing of the chip with the two copies in place. We
  have not assembled the pair or run any check on it.

Hand-off views
--------------

The views that a chip reads are committed under ``handoff/``, each with a first
line naming the generator. Every sign-off run compares them with the ones it
finds freshly built. The large files are built by ``make handoff`` into
``build/handoff``, and ``handoff/MANIFEST`` lists their sizes and SHA-256
hashes. ``make handoff`` fails if a built file is missing, not listed or
different from the manifest.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - LEF
     - ``handoff/lef/guayas_hes.lef``, ``hes_lane.lef``, ``hes_policy.lef``
     - abstract of each level: outline, pins, and obstructions over the whole
       outline on every layer that it uses. The supply pins are the straps
       that the next level joins, M5 in the lane, M6 in the policy and M9 at
       the top, and in a partition a short box every 10 um along each strap
   * - Liberty
     - ``handoff/lib/LEVEL_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing model of each level at each corner, each written in a session
       with that corner alone and without an outside driver on the clock
       ports, with ``scan_en`` left free. The top's views are timed with the
       partitions' own views
   * - SDC
     - ``handoff/sdc/LEVEL.func.sdc``, ``LEVEL.shift.sdc`` at 1.0 GHz,
       ``LEVEL_g1100.func.sdc``, ``LEVEL_g1100.shift.sdc`` at 1.1 GHz
     - each level's constraints for each mode and grade, written out whole,
       with the port delays referred to a register clock pin near the mean
       clock arrival
   * - GDS
     - ``gds/hes_lane.gds``, ``hes_policy.gds``, ``guayas_hes_top.gds``,
       ``guayas_hes.gds``
     - each partition, the top alone with the partitions as empty cells, and
       the top merged with them, all without time stamps
   * - netlist
     - ``netlist/guayas_hes.v``, ``hes_lane.v``, ``hes_policy.v``
     - routed Verilog of each level, with scan, clock trees and repair
       buffers, and without fill or taps
   * - SPEF
     - ``spef/LEVEL_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - extracted parasitics of each level. The kit's extraction rules hold a
       single process corner, so the three files of a level are one
       extraction, as at sign-off. A partition's file serves every copy
       (``read_spef -path``)

The views under ``handoff/`` are those of the release 1.6 record layouts
(0661e68), with the constraints of both grades. The partitions' views are
unchanged since release 1.5 (committed at 0d322f6), and the top's are renewed
(its Liberty and SDC files and the manifest, committed at ac55975). ``make
handoff-update`` renews them after a change to the layout. ``make handoff``
found all 16 files of the manifest built and equal in the release run of
release 1.6 (a63d743, a clean clone). The partitions' LEF views have their
straps as their only supply pins, 9 a rail on M5 in the lane and 12 a rail on M6 in the policy. Each strap
pin also has a short box every 10 um along it, 9 on a lane strap and 16 on a
policy strap. The boxes add no metal. An analysis of the top that reads these
views then takes each partition's current along its straps, as its cells draw
it, and not at the middle of each strap. The top's LEF view is that of
release 1.1, as Outline and pins says, with no such boxes. The three committed
views pass the LEF check (``make check-lef-committed``).

The SRAMs' views are the kit's and are not repeated here. A flat timing run of
the block, as in ``make flat-timing``, reads the netlists of all three levels
with each partition's SPEF once for every copy.
