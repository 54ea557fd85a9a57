Guayas-HES plan
===============

Guayas-HES is the micro-SID headend of one ingress pipeline of the gateway
ASIC. Four lanes each take a header descriptor from the parser every two
cycles, look up the policy that it names in a shared policy partition, pack the
policy's list of micro-SIDs (uSIDs) into at most three 128-bit carriers and
send the deparser the outer IPv6 header and a reduced SRH as two beats. A
lookup is two dependent SRAM reads, a header word protected by SEC-DED and then
the list that the header points to. Lanes that want the same bank in the same
cycle are ranked by an age-weighted arbiter. Software fills the tables through
an AHB-Lite port on the fabric clock. The block is built in ASAP7 as three
levels: the lane ``hes_lane`` (hardened once, placed four times), the policy
partition ``hes_policy`` and the top ``guayas_hes``. It holds about 122,000
cells and 16 SRAM macros, and the chip carries two copies. One layout of each
level serves two speed grades, 1.0 GHz and 1.1 GHz (see Speed grades).

Bit layouts, the register map and the ordering rules that verification works
from are in "Guayas-HES interface". Partition ports, pipeline registers and the
table bus are in "Partition interfaces". Neither is repeated here.

Function
--------

From descriptor to rewrite
~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor carries the policy number (10 bits), an arbitration class (2 bits)
and the fields that go into the outer header (inner next header, payload
length, flow label, hop limit). The lane sends the policy number and class to
the policy partition, which reads the policy's header word, decodes it, reads
the list that it points to and returns the list together with the header fields
in one response. The lane then reads its own template entry, packs the list
into carriers and builds the two beats. Beat 0 holds the destination address,
the SRH fixed part and the copied fields, and beat 1 holds the rest of the
segment list.

Every descriptor gives exactly one rewrite, also when the tables are wrong. An
empty header, an uncorrectable header word, an illegal length or a list that
needs a fourth carrier gives a rewrite with a status code, no carriers and the
usual two beats. The deparser does not have to resynchronize, and the rate and
order of a lane do not depend on what the tables hold. The codes and their
counters are in Guayas-HES interface, section Status codes.

Header word
~~~~~~~~~~~

Each of the 1,024 header entries is a 64-bit (64,57) SEC-DED code word, an
extended Hamming code. The data bits are numbered with the integers from 3 to
63 that are not powers of two. There are 57 of them, which is why the data
field is 57 bits wide. Check bits c0 to c5 each cover the data bits whose
number has that bit set, and c6 makes the parity of the whole word even. On a
read we recompute c0 to c5 and XOR them with the stored ones. A zero syndrome
with even parity is a clean word. Odd parity means one flipped bit, and the
syndrome gives its number (zero or a power of two points at a check bit, which
leaves the data alone). A nonzero syndrome with even parity is a double error.
The layout and the decoding table are in Guayas-HES interface, section Header
table.

The six syndrome trees of about 32 inputs and the 64-input parity are computed
from the SRAM output in the cycle of the read, and registered with the raw
code word at edge 6. The next cycle only decodes the six-bit syndrome and
inverts the bit it names, ahead of the corrected header at edge 7. The whole
decode in one cycle missed by 123 ps after placement.

A double error cannot be written back as good data. The table port writes only
whole entries, with check bits computed from the staged data, and does not
read, merge and rewrite a word. A header WRITE can XOR a mask into the check
bits as stored, which is how the testbench makes single and double errors.

Lists and templates
~~~~~~~~~~~~~~~~~~~

A list is ``LIST_DEPTH`` uSIDs of 16 bits, 256 bits at the planned depth of
16. The 1,024 lists are spread over four bank pairs by list address[1:0], with
uSIDs 0 to 7 in the even bank and 8 to 15 in the odd bank. One list is then one
read of a pair. The header table is spread over four banks by policy[1:0]. The
architects accept a depth of 12 to 16 once trial synthesis is in. It moves the
list banks' width, the response bus and the crossbar, but not the rate.

Each lane has its own template table of 256 entries, each with three 32-bit
locator blocks, the SRH flags and the SRH tag. The template is private to the
lane, and the third read of a lookup does not wait for a shared bank.

A lookup holds the lane's template SRAM in its cycle, but reads it only where
the rewrite can use the template. An invalid or uncorrectable header or a bad
length gives a rewrite without carriers, and the response shows it as it
arrives, so such a lookup leaves the macro disabled. Overflow is found a cycle
later in the slot map, so it still reads. The crossbar's template registers
load only after a read and so hold the last template read. A lookup of the
same template index as that read takes the word from them and reads nothing.
Every template write that the lane commits drops this held copy. In the
workload run on commit ac3a8ab the lanes read 736 to 831 templates for their
1,200 lookups each, where release 1.4 read 1,200.

Carrier packing
~~~~~~~~~~~~~~~

A carrier is a 32-bit locator block followed by six 16-bit uSID slots. The lane
places the uSIDs in order and opens a new carrier when the current one holds
six or when the header's block change map says that the next uSID starts the
next locator block. Unused slots are zero, which ends the container. Three
carriers are 24 slots of 16 bits (two halves of a block and six uSIDs each),
and the packer is a crossbar from 16 uSID inputs to 24 slots, where each slot
takes a uSID, half of a locator block or zero. The slot map works out the
selects from the length and the change map (edge 12), and the crossbar is two
register stages (edges 13 and 14).

Two examples. A list of 14 uSIDs with no block change fills carrier 0 with u0
to u5 and carrier 1 with u6 to u11, and carrier 2 gets u12 and u13 and four
zero slots, all three with locator block 0. A list of 16 with a block change at
u3 gives u0 to u2 in carrier 0 (block 0), u3 to u8 in carrier 1 (block 1), u9
to u14 in carrier 2 (block 1), and u15 would need a fourth carrier. That
rewrite gets status 4 (overflow). Software never installs such a list, but the
hardware must still answer it.

The first carrier becomes the outer destination address. As in H.Encaps.Red
(RFC 8986, SRv6 Network Programming, Section 5.2), the first segment is not
repeated in the SRH, and n carriers give an SRH with n - 1 segments. They are
in reverse order, as RFC 8754 (IPv6 Segment Routing Header), Section 2 lays out
the segment list, with the last carrier as segment list [0]. A rewrite with one
carrier has no SRH and keeps the descriptor's next header. The values of the
fixed part and the layout of beat 1 are in Guayas-HES interface, section
Rewrite.

Arbitration
-----------

Each of the four header banks and each of the four list pairs has its own
arbiter with five requesters: lanes 0 to 3 and the table port as requester 4.
The rank follows the dynamically weighted priority of "Priority scheduling and
buffer management for ATM traffic shaping", Section 4. There a queue's priority
index is its fixed priority number less a weight times the time that its oldest
cell has waited, and the lowest index is served. A cell of a low class that has
waited long enough thus passes fresh cells of a high class. We use the same
idea in integer form, with the sign turned so that the highest rank wins::

    rank = class_weight[class] + (age >> age_shift)

``class_weight`` is 3 bits for each of the four classes and for the table port.
``age`` counts the cycles that a request has waited at that arbiter, starting
at 0, and stops at 127. ``age_shift`` (0 to 3) plays the part of the paper's
weight on waiting time as a power of two. Forming a rank then costs one small
add and no multiplier, and the decision fits one cycle. Ties go to the lowest
requester number. The settings are written with the CONFIG command, and the
reset values are weights 0, 2, 4 and 6 for classes 0 to 3, 1 for the table
port, and a shift of 2. With those, a class 0 request ties with a fresh class 3
request once its age reaches 24 (age >> 2 = 6) and beats it from age 28.

The age saturates, and that alone would break the scheme. At a shift of 3 the
age term can only reach 127 >> 3 = 15. If a high class started 15 or more ahead
(with free weights, such as 15 and 0), two lanes of that class taking turns on
one bank would always have a fresh request there, each being masked only in the
cycle after its own grant. A low-class request would then not win, and the
table port, always last in a tie, would not get its write in. A table command
would not end (second review, S2). Two rules close this. The weights are 3
bits, and no class starts more than 7 ahead. And a request whose age has
reached 127 wins over every request with a lower age, whatever the ranks. From
then on only other saturated requests can beat it, and there are at most four
of them. Each wins at most once, since a requester's next request starts again
at age 0. Every request is therefore granted within 127 cycles plus four grants
at its arbiter, whatever the settings, and every lookup and table command ends.

Queues, credits and the mask
----------------------------

A lane sends at most one request every other cycle, and each bank serves one
request a cycle. A conflict therefore costs time but loses nothing, because
waiting is elastic and keeps order. In the policy each lane has a request queue
in front of the header arbiters and a list queue of corrected headers in front
of the list arbiters. Only the head of a queue competes. An empty queue is
bypassed and costs no cycle when there is no conflict.

The intake station holds the lane's credits and raises ``descI_ready`` only
when it has one free. A credit spent at edge 0 comes back when the request wins
its list pair at edge 8, reaches the intake station at edge 10, and allows the
next transfer at edge 11 (Partition interfaces, section Credits). At one
descriptor every two cycles that loop of 11 cycles needs ceil(11 / 2) = 6
credits. The first plan had four, which lets a lane take four descriptors per
11 cycles, 4 x 4 / 11 x 1,000 = 1,455 headers per 1,000 cycles for the block
against the 2,000 required (S3). A lane cannot have more requests in the policy
than credits, and each queue holds six entries. The lane's field store keeps
the descriptor fields from edge 1 until beat 0 (edge 15): at most six before
the list grant and at most four in the seven cycles after it, ten in all. A
station added on the descriptor, request or credit path lengthens the loop by
one cycle, and the credits, queue depths and store depth must then be worked
out again.

A lane granted by any arbiter of a stage does not compete at any arbiter of
that stage in the next cycle. This is what keeps a lane's output legal. After
the list grant the path to the lane's output has a fixed length, and the output
has no ready. With the mask, list grants to one lane are at least two cycles
apart. Its responses then arrive at least two cycles apart, and each fills the
two beat cycles of its rewrite. Without it, a request that lost one cycle at a
header bank would be granted in the cycle just before the lane's next request,
and their beats would meet at the output (design review R2). Order follows from
the queues. Every request passes both stages through an in-order queue in which
only the head competes, and the fixed-length path after the list grant keeps
that order to the port. A header that carries an error status goes through the
list queue in its turn like any other and cannot overtake an older lookup.

Pipeline and latency
--------------------

The register at each edge is listed in Partition interfaces, section Pipeline.
Edge 0 is the transfer at the descriptor port, beat 0 is presented after edge
16 and beat 1 after edge 17. Without a conflict, the second beat leaves 17
cycles after its descriptor, against the bound of 21. We give three of the four
spare cycles to the bus plan for stations and keep the fourth, because the
deparser takes beat 1 at edge 18 and the bound must hold however the last edge
is counted. Every lane has the same number of cycles, and a station that one
lane's bus needs is added to all four. The counts are in core cycles and hold
at both speed grades. The south stations on the table bus of lanes 2 and 3 lie
outside this pipeline (see Table updates).

The cycles that are full by themselves:

.. list-table::
   :header-rows: 1

   * - from edge
     - to edge
     - work
   * - 3
     - 4
     - rank compare of five requesters and the grant
   * - 5
     - 6
     - header SRAM read (data about 0.24 ns after the edge) and capture
   * - 6
     - 7
     - ECC decode and correction
   * - 7
     - 8
     - list arbitration
   * - 9
     - 10
     - list pair read, pair select and the response register
   * - 10
     - 11
     - response bus across the channel
   * - 12
     - 14
     - crossbar, 16 inputs to 24 slots, in two stages

``descI_ready`` is a register and does not depend on ``descI_valid``. The
intake station raises it only in a cycle in which the descriptor that it takes
moves on to the lane at the next edge. A source that holds valid high therefore
waits before acceptance and not after it, and the count from acceptance is not
stretched (design review R5).

A station on the descriptor, request or credit path costs a cycle of latency
and a credit. One on the response path costs a cycle of latency and one entry
of the field store. One on the rewrite path costs a cycle of latency only.

Table updates
-------------

Every table write is a whole entry in one SRAM cycle. The table controller
sends the entry over the table bus as 64-bit STAGE pieces into a staging
register in the partition that owns the table (64 bits with the check-bit mask
for a header, 256 for a list, 128 in a lane for a template) and then one WRITE.
The policy commits a header or list after winning the bank as requester 4, and
a list writes both banks of its pair on the same edge. A lane writes its
template in a cycle without a lookup, which comes at least every other cycle.
A lookup keeps its cycle even where it leaves the macro unread, so a template
command waits exactly as long as in release 1.4. Nothing reads, merges and writes back. A lookup
that meets a write to the same entry therefore sees the whole old entry or the
whole new one, and the pieces on the narrow table bus are seen by the staging
register alone.

The table bus of lanes 2 and 3 passes a station of the top in each direction
(``u_south_station2`` and ``u_south_station3``, in the south register regions
near each lane's table pins). A station registers every field of one direction
together, so the lane sees the controller's sequence one cycle later and the
controller sees the lane's answer one cycle later. The controller waits for
``tbl_done`` after every operation but STAGE in any case, so a command to lane
2 or 3 takes two core cycles more than the same command to lane 0 or 1, and
its result and its order against lookups are the same. The station also
registers the lane's copy of the partition reset from the core reset
synchronizer's output, like ``partition_rst_n``, so the lane leaves reset in
the same cycle as before. The first top routed at 909 ps missed the lane's
input budget on the write bus to lane 3 by 9.4 ps and on its reset by 5.6 ps,
and on the 1.0 layout the read bus from lane 2 fitted the top's share of its
stage at 1.1 GHz only because lane 2's output left early (design review C1).

A lookup reads its header at edge 5 and its list at edge 9, or later if it
waits. A lookup that read the old header just before a header write may still
be on its way to the old list. If software reused that list address at once,
the lookup would read new uSIDs under its old header. The policy therefore ends
a header WRITE or CLEAR (its ``tbl_done``, and busy falling at the AHB port)
only after every lookup that read its header before the write has done its list
read.

A policy is changed by writing its new list at an unused address and then its
header. For example, policy 0x2C5 (header bank 1) points at list 0x1A6 (pair
2). Software writes the new uSIDs to list 0x059 (pair 1, unused), then writes
header 0x2C5 with list address 0x059 and the new length and change map. Every
lookup sees either the old policy or the new one, whole. Once that header write
has ended, list 0x1A6 is free. Tables are cleared headers first. Clearing a
list first could leave a valid header pointing at an all-zero list, which would
give a rewrite with zero uSIDs and status 0.

Clock domains and the table port handshake
------------------------------------------

``clk`` (1.0 or 1.1 GHz by grade) runs the lanes, the policy partition, the
stations and the core side of the table port. ``hclk`` (400 MHz, asynchronous
to ``clk``) runs only the AHB-Lite slave and its registers in the table port's
column. One command at a time crosses between them in a four-phase handshake:

1. Software writes DATA0 to DATA7 and then CMD. The fabric side latches the
   command, sets STATUS.busy and raises its request.
2. The core sees the request through a two-flop synchronizer. The table
   controller copies the command and the staging words once and raises its busy
   level.
3. The controller runs the command over the table bus, gathers any read words
   in a held register and raises the acknowledge.
4. The fabric sees the acknowledge through its synchronizer, copies the held
   data into RDATA, records the result and drops the request.
5. The core sees the request low and drops the acknowledge and busy together.
6. The fabric sees both low, and STATUS.busy falls.

Only the request, the acknowledge, the core's busy level and the core's
in-reset level pass through synchronizers. The command fields and staging words
stay still from step 1 to step 5 (DATA and CMD writes get ERROR while busy),
and the held read data stays still while the acknowledge is high. Both cross as
qualified data. In the constraints every path between the domains is bounded at
one core period (1.0 ns or 0.909 ns), a maximum delay without clock latency and
with no hold check. Data launched with or before its qualifying level has then
settled before that level has passed the second flop of its synchronizer, which
takes at least one more edge of the receiving clock. The arbitration settings
are written with CONFIG through the same path, and no signal crosses as a
static level.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Each is
asserted asynchronously and released synchronously by a two-flop reset
synchronizer, and the flops behind it reset synchronously. A reset clears the
handshake control on its own side only. The staging registers, the command
fields and the held read data have no reset, and a reset on one side never
touches data that the other side may be sampling (design review R6). While a
domain is in reset, no port behind it takes a transfer. SRAM contents survive
every reset.

Core reset alone
~~~~~~~~~~~~~~~~

Pipelines, queues, credits, counters and settings return to their reset state,
descriptors in flight are lost and the sequence numbers restart at 0.
``descI_ready`` goes low as soon as ``rst_n`` falls. Each intake station gates
its ready with a reset synchronizer of its own, placed in the station's
register region, so the ready ports do not depend on a reset net that crosses
the die. The station's other registers still take the core synchronizer's
output, one edge later, and ready rises only on the edge after those registers
leave reset. The two synchronizers of a station release at most one edge apart,
so the station's own one is always out of reset by then, and a descriptor is
taken only in a cycle in which the lane also sees it. The
output station finishes a beat pair that has started and starts none after
that, so the deparser does not get half a rewrite (R8). The synchronizer output
falls at any time in a cycle, and registers in different places can take it one
edge apart. Each output station therefore takes it in one register, which all
its other registers follow. Its lane acts on the reset two edges after the
partition copy does, so the lane still sends beat 1 of a pair that the station
started, whichever of the two registers took the reset first. On the fabric
side the
synchronized core reset sets the sticky STATUS.flag, ends a running command
with result 1 (aborted by reset) and drops the request. CMD writes and RDATA
reads then get ERROR until software clears the flag, and a short core reset
cannot pass unseen (R7).

The minimum length has a core part and a fabric part. The synchronized reset
reaches the partitions through two registered stages. Every core flop has been
cleared by the third ``clk`` edge, and the output station has finished its pair
by then. The fabric part is longer. The core's in-reset level needs up to three
``hclk`` edges to pass the fabric's synchronizer (the first edge may miss it),
and the fourth edge registers the abort and drops the request. The core's own
request synchronizer is held in reset and samples again only two ``clk`` edges
after ``rst_n`` rises. A request dropped within those four ``hclk`` cycles is
therefore not taken as a new command. The need is the longer of 3 ``clk`` and 4
``hclk`` cycles, 10 ns at 400 MHz. The specification asks for the longer of 32
``clk`` and 4 ``hclk`` cycles. The 32-cycle floor leaves room for reset stages
that layout may add to the tree.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The AHB slave and its registers other than DATA, CMD and RDATA return to their
reset state. The core keeps working, and a command that it has already taken
runs to its end. After ``hresetn`` the fabric takes no command and no staging
write until it has seen the core's busy and acknowledge both low. Its
synchronizers of those two levels are reset with it, and it believes a low only
once both of their flops have been loaded after the release.

The rule exists because of the second review's case S1. A long CLEAR is running
in the core when ``hresetn`` pulses. Without a busy level, the fabric would see
the acknowledge low after its reset and take a header WRITE. The CLEAR then
ends, and its acknowledge completes the WRITE, which never ran. With the rule,
the fabric sees busy high, answers CMD and DATA writes with ERROR, and waits
until the CLEAR has finished its handshake.

The minimum length covers the fabric's own clearing and the request-to-busy
path. The fabric flops are cleared at the first ``hclk`` edge after its
synchronizer asserts, which 2 ``hclk`` cycles cover. A request raised just
before ``hresetn`` lasts at least one ``hclk`` cycle, longer than two ``clk``
cycles, and the core may still take it. The core then needs up to 3 ``clk``
edges to see it and one more to register busy, and busy needs up to 3 ``hclk``
edges to pass the fabric's synchronizer. The reset covers that whole path, 4
``clk`` and 3 ``hclk`` cycles or 11.5 ns, without counting on the release and
refill of the fabric's own synchronizers. The specification asks for the longer
of 8 ``hclk`` and 8 ``clk`` cycles (20 ns). That covers the path at any ratio
of the two clocks, since 4 ``clk`` plus 3 ``hclk`` is at most seven of the
longer period.

Both resets
~~~~~~~~~~~

Each reset must meet its own minimum length, and the order in which they are
asserted and released is free. If the fabric leaves reset while the core is
still in it, the fabric sees the core reset and sets STATUS.flag. If the core
leaves reset well before the fabric, the flag stays clear. In either case
software reads STATUS and clears the flag before its first command. Both clocks
must run during a reset, because the flops reset on clock edges. After power-up
the tables are unknown until they are written or cleared.

Floorplan
---------

Sizes
~~~~~

The first estimates counted 0.12 um2 a cell with scan. The first synthesis
(slow corner, registers kept, before scan and layout) gave far fewer cells, and
the outlines follow the synthesized areas, not the estimates. Nothing is padded
to reach an estimate. The specification counts cells as placed. Cells below
are standard cells without taps, fill and decap, from the floorplan check of
the placed and routed layout of commit 9c59f8e (``make check-floorplan-LEVEL``
and ``make check-routed-LEVEL``). The synthesized count is the netlist's cells
with scan as the placed check finds them. The placed and routed counts include
the spare cells and their tie cells (see Spare cells).

.. list-table::
   :header-rows: 1

   * - level
     - cells, estimate
     - cells, synthesized
     - cells, placed
     - cells, routed
     - outline (um)
     - utilization at the floorplan, target and placed
   * - ``hes_lane`` (each of four)
     - 23,000
     - 7,235
     - 8,559
     - 9,988
     - 47.95 x 93.96
     - 48%, 49.6% (50.3% with the spares)
   * - ``hes_policy``
     - 19,000
     - 16,689
     - 20,542
     - 22,351
     - 160.27 x 131.76
     - 52%, 52.5% (53.3% with the spares)
   * - ``guayas_hes``, own logic
     - 11,000
     - 7,469
     - 16,535
     - 18,026
     - 171.72 x 342.90 (die)
     - plain channels of 12 um at most, 11.34 um
   * - block
     - 122,000
     - 53,098
     - 71,313
     - 80,329
     -
     -

``LIST_DEPTH`` moves the size most, and 16, the top of the accepted range of 12
to 16, comes nearest the planned 122,000 cells, so it stays at 16. The block
holds 58% of the estimate as placed. The locked cell ceilings are twice the
estimates. The top's placed and routed counts hold the repair buffers of the
buses between partitions, about half its cells.

Utilization is standard-cell area over the core less the SRAMs and their
halos, counted from the synthesized cells with scan as placed, before the flow
adds buffers. The spare cells are left out of it and reported on top, so a
partition keeps its 48% or 52% whatever its spares add (design review C3). If
retiming for a faster grade adds cells, the partition's outline grows inside
the die, for example the lane into the east column in steps of the site grid,
and the top's outline and pin map stay as they are.

Die and channels
~~~~~~~~~~~~~~~~

The die is a 2:1 rectangle with the long edges west and east. Descriptors enter
on the west edge, rewrites leave on the east edge, and AHB, clocks, resets and
scan come in on the north edge. The policy partition is a band across the
middle, with two lanes above it and two below. The south lanes are the same
block mirrored about the x axis (MX). Their policy pins face north, and lane
data flows west to east in all four.

::

                north: ahb_*, clk, hclk, rst_n, hresetn, scan_*
    +---------------------------------------------------------------+
    | in  +-------------+       +-------------+  output             |
    | 0,1 |   u_lane0   | table |   u_lane1   |  stations 0, 1      |
    |     |    (NW)     | port  |    (NE)     |                     |
    |     +-------------+       +-------------+                     |
    |   channel: request, response, credit of lanes 0 and 1         |
    |  +---------------------------------------------------------+  |
    |  | u_policy  list row: 8 x 256x128 in four facing pairs    |  |
    |  |           header row: 4 x 256x64, arbiters, ECC         |  |
    |  +---------------------------------------------------------+  |
    |   channel: request, response, credit of lanes 2 and 3         |
    | in  +-------------+ in 3, +-------------+  output             |
    | 2   |   u_lane2   | out 2 |   u_lane3   |  station 3          |
    |     |  (SW, MX)   |       |  (SE, MX)   |                     |
    |     +-------------+       +-------------+                     |
    +---------------------------------------------------------------+

The policy band sets the die. Its 21,120 um2 can take any width w, and the 2:1
die must then hold, from the south, a lane row (94.0 um), a channel (11.3 um),
the band (21,120 / w), a channel and a lane row, and be twice as tall as w plus
a narrow strip on each side. The smallest die that does both has a band 160.3
um wide, which is the policy's outline, and is 171.7 x 342.9 um (58,882 um2),
within the 60,000 um2 that the specification's limits allow. Height is shared
out from the south:

.. list-table::
   :header-rows: 1

   * - from the south
     - height (um)
     - holds
   * - south lane row
     - 93.96
     - ``u_lane2``, ``u_lane3`` and the columns beside them
   * - channel
     - 11.34
     - request, response and credit buses of lanes 2 and 3
   * - policy band
     - 131.76
     - ``u_policy``, with strips of 5.7 um on either side
   * - channel
     - 11.34
     - request, response and credit buses of lanes 0 and 1
   * - north lane row
     - 93.96
     - ``u_lane0``, ``u_lane1`` and the columns beside them
   * - margin
     - 0.54
     - two rows that keep the M7 straps off the north pins

The lanes are narrower than the band, so each lane row leaves 75.8 um beside
its two lanes. That room holds the top's own logic in three columns:

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
     - north row
     - south row
   * - west
     - 12.10
     - intake stations 0 and 1
     - intake station 2 and lane 2's south station
   * - middle
     - 24.19
     - table port: AHB slave, staging registers, table controller and both
       reset synchronizers
     - intake station 3, output station 2 and lane 3's south station, beside
       the pins of the lanes that they serve
   * - east
     - 39.53
     - output stations 0 and 1
     - output station 3

Across a lane row that is 12.10 + 47.95 + 24.19 + 47.95 + 39.53 = 171.72 um.
The die is 342.9 um tall, 0.2% short of twice its width, because the lane
height must also put the lanes' M4 pins on the top's M4 tracks in both the
upright and the mirrored copies (a lane height of 0.024 um more than a
multiple of the 0.048 um track pitch, and a whole number of 0.27 um rows).

The table port's 1,440 registers and their logic (about 800 um2 placed) fill
about a third of the north middle column (2,273 um2), under the AHB pins. A
first placement with the core side of the port in the south middle column put
its table bus 170 ps past its budget to lanes 0 and 1 and the policy, so the
whole port stays in the north. The south middle column then takes the two
stations whose lane pins face it: lane 3's descriptors come over lane 2 on M6
to their intake station there, and lane 2's rewrites leave their output
station there over lane 3. The east column takes what the band leaves.

Each south lane also has a station for its table bus and reset, close to the
lane's table pins at its west end. Lane 2's station stands in the west column
beside intake station 2 and lane 3's in the south middle column. Without them
the table bus and the reset came to the south lanes in one stage from the
north middle column, past the policy band, and at 909 ps that stage did not fit
the lane's input budget (see Table updates).

Each column has a register region ("Layout flow"), named after what it holds:
the outer half of the west and east columns, two thirds of the north middle
column and the central half of the south one. The south stations belong to the
regions ``intake_south`` (lane 2) and ``stations_south`` (lane 3). The rest of
each column takes the gates of its logic and the repeaters and hold buffers of
the buses that pass it. The policy channels and the strips beside the band hold
no region, so they are plain channels and keep to 12 um. The floorplan check
reports the contents and utilization of every region and column.

Lane
~~~~

The lane outline comes from its synthesized size. The template macro (16.72 x
84 um) sits flush with the north and west core edges, and with its 1.08 um halo
it takes 1,514 um2. The 1,410 um2 of cells with scan then need 2,938 um2 more
at 48%, so the core is about 4,450 um2. Its height is the macro's 84 um, the
halo, 7.9 um below the halo for the 66 descriptor pins on the west edge, and
two rows of margin at each edge, 93.96 um in all (the nearest height that
keeps the pins on the top's tracks). The width is then 47.95 um, a multiple
of the 0.432 um that keeps the lanes' M5 pins on the top's tracks, and the
core of 47.95 x 92.88 um less the macro gives 2,939 um2. The 1,410 um2 of the
synthesized netlist fill it to 48.0%, and 49.6% once the scan flops are in and
the first repair at placement has sized the cells (the floorplan check's
figure).

The macro's pins face east, where the slot map and crossbar are. The
descriptor input, field store and request logic lie under it at the west end,
and the response input, crossbar and beat registers east of it. Data crosses
the lane once. The south edge carries the 14 request pins at its west end, the
122 pins of the table bus, clock, reset and scan next to them, and the 287
response pins from 18 um east, 423 pins at a pitch of at least 0.096 um in
48 um.

Policy
~~~~~~

The policy outline comes from its two macro rows, since its SRAMs take 14,045
of its 21,120 um2. The list row holds the eight 256x128 banks (84 um tall) in
four pairs. The two banks of a pair face each other across a pin channel, one
of them mirrored about the y axis (MY), and the pairs stand back to back. The
header row (42 um tall) holds the four 256x64 banks as two facing pairs at its
ends, under the outer list pairs, and between them one logic region (about 78
x 46 um) with the arbiters, the ECC, the queues and the response registers.

.. list-table::
   :header-rows: 1

   * - dimension
     - sum (um)
   * - height
     - 84 (list row) + 42 (header row) + 2 (between the rows) + 2 + 2 (long
       edges) = 132
   * - width
     - 8 x 16.72 (banks) + 4 x 4.8 (pin channels) + 3 x 1 (between pairs) +
       2 x 2 (ends) = 160
   * - room for cells
     - 1,613 (pin channels) + 3,911 (header row beside its banks) less 1,142 of
       1 um halos = 4,382

The 19,000 cells (2,280 um2) fill that room to 52%. The first plan stacked the
rows to 126 um in a 127 um outline and had no room for hold buffers (R11). A
256x128 macro has 138 inputs and a 256x64 macro 74. At five hold buffers an
input we need about 7,000 buffers, 510 um2 at the size of a BUFx2. A pair's pin
channel offers 2.8 x 84 = 235 um2 between the halos for its 1,380 buffers (100
um2), 43%, and the header banks' buffers go in the header row. After hold
repair the policy will be at about 64%, which is why its outline is not made
any smaller.

The response registers sit in the header row. The lane pair on the list-row
side of the band therefore receives its responses over the list row on M5 and
M6, above the macros.

Every list read bit reaches the response registers of all four lanes, so at
least 1,024 nets cross the middle of the policy, and about 1,330 cross its
east end where lanes 1 and 3 have their pins. Over the SRAMs only M6 runs
horizontally. A first layout with header banks in the middle of their row
split the logic in two and overflowed by 45,264 tracks at global route. With
the header banks at the ends, M6 straps at 10.8 um, a reserve of 10% on M5 and
M6 (straight wires over the SRAMs reach no pins) and the east strip kept free
of cells, the policy routes with no router violation (Guayas-HES runs, policy
re-floorplan).

Every macro stays upright (R0, MX, MY or R180). A turn of 90 degrees would
cross the fin direction.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - west
     - east
     - north
     - south
   * - ``guayas_hes``
     - ``desc0_*`` to ``desc3_*``, each beside its lane row (M6)
     - ``rw0_*`` to ``rw3_*``, each beside its lane row (M6)
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*`` (M7)
     - none
   * - ``hes_lane``, as placed north
     - ``desc_*`` (M4)
     - ``rw_*`` (M4)
     - none
     - ``req_*`` (west end), then ``tbl_*``, ``clk``, ``rst_n``,
       ``scan_*``, then ``resp_*`` (east part), all on M5
   * - ``hes_policy``
     - none
     - none
     - lanes 0 and 1, each under its lane's pins, then ``tbl_*``, ``clk``,
       ``rst_n``, ``scan_*`` in the middle (M5)
     - lanes 2 and 3, each over its lane's pins (M5)

Pins on west and east edges use a horizontal layer and those on north and south
edges a vertical one. The lane's ``clk`` and table pins sit between its request
and response pins, 3 to 18 um from its west end, where the top reaches them
from the policy channel.

Layers
~~~~~~

The lanes route signals and supplies on M1 to M5 and the policy on M1 to M6.
The top routes its long buses on M6 and M7, over the lanes on both and over the
policy on M7 alone, and uses the lower layers only for its own cells in the
channels. M8 and M9 carry power only. Lane 1 receives its descriptors over lane
0 on M6 and lane 0 sends its rewrites over lane 1 on M6, and lanes 2 and 3 do
the same. The table bus and the clock trunk run down the middle column and
over the policy on M7.

Buses
~~~~~

Every partition port is registered inside its partition, and each bus between
partitions is one register-to-register stage. Beyond the intake and output
stations of the pipeline, the only stations are the south stations on the
table bus and reset of lanes 2 and 3. The measured slack of every stage, and
its margin to the top's share of the period, are in "Guayas-HES bus plan" for
both grades.

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route and layers
     - stations
   * - descriptor
     - 65 a lane, and the credit back
     - lanes 0 and 2 straight from the west column, lanes 1 and 3 over lanes 0
       and 2 on M6
     - intake station
   * - request
     - 13 a lane, and the credit back
     - straight across the policy channel
     - none
   * - response
     - 287 a lane
     - straight across the policy channel, and over the list row inside the
       policy for one lane pair
     - none
   * - rewrite
     - 258 a lane
     - lanes 1 and 3 straight to the east column, lanes 0 and 2 over lanes 1
       and 3 on M6
     - output station
   * - table write
     - 77 to a lane and 81 to the policy, with one valid for each partition
     - from the table port in the north middle column, down that column, M7
       over the policy, then along the policy channels
     - south station of lanes 2 and 3, none for the others
   * - table read
     - 35 from the policy, 34 from each lane
     - as the write bus
     - as the write bus
   * - reset
     - 1 to each partition
     - from ``partition_rst_n`` in the north middle column, for lanes 2 and 3
       from their south station
     - south station of lanes 2 and 3

Clocks
------

Both clocks enter on the north edge. ``hclk`` serves only the table port's column.
For ``clk`` the top drives one tree of LVT buffers from the clock port: a root
buffer, two levels of branch buffers and a leaf buffer of its own at each
partition's clock pin, with the top's own leaf trees for the stations and the
table controller on the same branches. The layout tool's tree builder places
and sizes these buffers. Each partition pin is a sink that carries the
partition's own insertion delay from its timing view, so that the builder
balances the partitions' registers against the top's, and the tree aims at
55 ps of slew, inside the 80 ps limit, since a partition's inner insertion
follows the slew at its pin.

Insertion delay must stay within 590 ps at every flop and SRAM clock pin and
skew within 100 ps over both levels, both read at SS with extracted parasitics
and the 5% late derate. The first plan split 590 ps as 250 + 300 + 40 ps before
the derate, and a south lane's deepest sink read about 619 ps once derated
(R10). The budget now is:

.. list-table::
   :header-rows: 1

   * - part
     - before derate (ps)
     - derated (ps)
   * - top trunk, clock port to partition clock pin
     - 230
     -
   * - partition tree, pin to the deepest flop or SRAM clock pin
     - 280
     -
   * - spread between partitions (the top's leaf trees lie inside it)
     - 25
     -
   * - insertion
     - 535
     - 562, against 590
   * - skew over both levels
     - 50
     - 98, against 100

The skew figure allows for the derate acting in opposite directions on the
unshared parts of two sinks' paths, about 480 ps each. That is 5% late on one
and 5% early on the other, 48 ps. With a margin of 2 ps, the clock script
reports derated figures on every routed level and flat.

The trunk's share is the one that the layout does not set directly. The tree
builder balances each partition pin, as a sink that carries the view's 280 ps,
against the top's own registers, so the pins are reached at about the top's
mean insertion less the partition's own tree. A partition whose tree comes out
fast therefore lengthens the trunk. On the 1.0 layout (commit b36e26d) the
lanes' pins were reached at 254 to 270 ps derated, over the 241.5 ps that the
share allows, and since then the top's clock report fails any partition pin
later than that. We keep the split, since it leaves each partition its 280 ps,
and a layout that misses the share is caught there rather than in the flat
sum.

Closed at 909 ps with the strongest root buffer, a BUFx16f, the lane's tree had
a mean of 202 ps at SS, and the trunk stretched to 251 to 260 ps at the lanes'
pins. The lane's tree therefore starts from a BUFx4f (``CTS_ROOT_BUF`` in
``flow/hes_lane/config.mk``), so that it takes its own share of the insertion.
The lane's registers have a mean of 240.3 ps and the latest 247.1 ps, within
the lane's 294 ps (``make clock-report-hes_lane``), and the policy's latest is
258.2 ps.

The depth of the top's own tree moves the trunk as well. With BUFx4 leaves and
a slew aim of 40 ps, the top's registers came out at a mean of 451 to 497 ps
from one layout to the next, and the trunk reached the lanes' pins at 221 to
266 ps derated, so the share held on some layouts and not on others. The top's
tree is therefore built from BUFx6f, BUFx8, BUFx12f and BUFx16f, with no BUFx4,
and aims at 55 ps. On the layout of commit 9c59f8e the top's registers have a
mean of 452.8 ps, and the trunk reaches the lanes' pins at 218.0 to 227.8 ps
and the policy's at 213.3 ps (``make clock-report-guayas_hes``). Over both
levels the insertion is 470.5 ps, the skew 76.5 ps and the worst clock-tree
slew 64.5 ps (``make clock-report-flat``). These limits are in ps and do not
change with the grade.

The parser and deparser balance their registers to the same 590 ps, so the
clock tree cannot lend time to the long buses. Hold across a partition boundary
has to close inside the skew, and boundary buses get their hold buffers on the
receiving side.

Clock gating
~~~~~~~~~~~~

The kit's SRAM model draws 1.345 pJ on every edge of its clock pin, whether or
not ``ce_in`` is high, so a macro with a free-running clock costs 2.69 mW at
1.0 GHz while it idles. At full rate each header bank, list pair and template
SRAM is accessed in about half the cycles, and in none when the block is idle.
Each SRAM wrapper (``hes_sram_256x128``, ``hes_sram_256x64``) therefore clocks
its macro through a clock gate of its own. The gate's enable is the net that
drives the macro's ``ce_in``, and ``scan_en`` is its test enable, as at every
other gate. The function does not change, since a macro ignores an edge while
``ce_in`` is low and the read word of a disabled cycle was never used.

The RTL instantiates the gate at its weakest size. At that size it gave some
330 ps of slew into the macro's 25 fF pin at SS, against the 80 ps limit, and a
gate shared by the two banks of a pair would exceed the largest gate's load
limit, so every macro has its own gate, and no gate of the weakest size
drives a pin. The two partitions differ in how the tree reaches the pin.

The lane takes its SRAM's clock off before the tree is built, as it did with
the SRAM clock pin in release 1.2. Afterwards it places the gate just outside
the halo in front of the macro's clock pin, at ICGx8DC
(``SRAM_CLOCK_GATE``), and feeds it from the net that feeds the nearest leaf
buffer of the register tree, so that it stands in for a leaf buffer. The gate
is slower than a leaf buffer, which put the template SRAM's pin after every
register and stretched the top's trunk, so the lane's gate is fed one buffer
higher (``SRAM_CLOCK_TAP_LEVEL``).

The policy's SRAMs stay on the tree from the start, as in release 1.2, so the
tree builder takes each gate as the root of a branch of its own and drives the
macro's pin through a BUFx12f of its own. The gates keep their weakest size
and drive that buffer alone. The pins then read 261.1 to 269.6 ps at SS, inside
the policy's 294 ps, with at most 72.2 ps of slew anywhere on the tree.

Most wide registers were already behind gates. Two more groups load only on a
request or a command and were clocked every cycle: the slots of the policy's
request and list queues (a gate for each of the 48 slots, 1,344 flops) and the
lane's 128-bit table staging register. Each gate's enable is its register's own
load condition with the reset, and the registers keep that condition, so each
one holds exactly what it held before in every cycle, with ``scan_en`` high
too.

Release 1.5 reads and loads only what a response uses. A lane's list grant
enables the even bank of its pair only for an ok header with a length of 1 to
``LIST_DEPTH``, and the odd bank only for a length above 8, from the status and
length held at the list queue's head. The response register loads its list in
sixteen groups of one uSID, each behind a gate that opens only where that
uSID's bank was read, so the uSIDs at or past the length and those of an error
response keep old values. The list grant fields, the table port's settings and
operation registers and the three lookup counters have a gate each as well. The
grant fields' gate opens whenever the lane competes for its pair, which covers
every grant and keeps the arbiter off the enable path.

The rest of the policy's registers that loaded in every cycle are gated the
same way. Every enable is made of flops, or of a port that a register drives,
so no arbiter output reaches an enable:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``g_request[*].u_request_gate``
     - ``request_policy``, ``request_class``, ``request_weight`` (15 a lane)
     - the lane's ``req0_valid`` to ``req3_valid``, ``|| !reset_n``
   * - ``g_corrected[*].u_decoded_gate``
     - the corrected header's class, weight, address, length, change map and
       template (43 a lane)
     - ``arrived || !reset_n``, the lane's owner flag from any bank
   * - ``u_bank.u_address_gate``
     - ``address``, ``grant_class`` (10 a bank)
     - ``wanted || !rst_n``
   * - ``u_pair.u_address_gate``
     - ``address`` (8 a pair)
     - ``wanted || !rst_n``
   * - ``u_queue.u_head_gate``
     - ``write_select``, ``read_select``, ``filled``, ``front_class``,
       ``front_target``, ``age``, ``key`` (38 a queue, eight queues)
     - ``in_valid || waiting || !rst_n``
   * - ``u_table.u_bus_gate``
     - table bus capture: ``bus_op``, ``bus_table``, ``bus_index``,
       ``bus_piece``, ``bus_data`` (80)
     - ``tbl_valid || !rst_n``
   * - ``u_table.u_rdata_gate``
     - ``tbl_rdata`` (32)
     - ``state == UNLOAD || !rst_n``
   * - ``u_table.u_operation_gate``
     - now also the table requester's ``age`` and ``key`` (16)
     - ``command || state == REQUEST || !rst_n``, as before

A bank or pair is wanted when one of its five requesters asks for it, taken
from the same request and target bits that go into the arbiter. Each bank
grants exactly one of the requesters that want it, so the address register
loads at every grant and holds in between, where release 1.4 let it fall to 0.
The macro's address pins then switch only with a new row. The SRAM enables and
the arbitration are those of release 1.4.

These registers now hold an old value where release 1.4 followed their input:
the request fields, the corrected header's fields, the bank and pair addresses,
``grant_class`` with the read and owner class behind it, the queue heads'
``front_class``, ``front_target``, ``age`` and ``key``, the table bus capture,
``tbl_rdata`` and the table requester's ``age`` and ``key``. Each is read only
behind a valid, an owner flag, ``waiting``, a grant or REQUEST, which register
pairing cannot show, so the policy's proof against release 1.4 at its ports
covers them. The queues' pointers and fill level change only when the gate is
open, so they match release 1.4 in every cycle.

The corrected header's valid, status and single-error flags stay on the free
clock, because the lookup counters count them as they are and they must return
to 0 between headers. So do the queues' ``waiting`` flags, the banks' owner
flags and the table's in-flight counts. The owner flags and in-flight counts
change in most cycles at full load, so a gate would stay open.

Registers that load every cycle from a bus stayed ungated in release 1.3:
the lane's response capture and descriptor registers, its table bus capture
and the top's stations. Gated with the bus's valid, they would hold an old word
where they now follow the bus. No cycle reads that word, but the equivalence
check with release 1.2 cannot show it, and at the top the rewrite ports would
show it. The power figures of each step are in the run record "Power
recovery".

Release 1.5 gates the lane's bus registers and the other groups of eight or
more flops that had a load condition. Each enable is the group's own load
condition with the reset, and each gate has ``scan_en`` as its test enable:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_descriptor_gate``
     - ``descriptor`` (64)
     - ``desc_valid || !reset_n``
   * - ``u_request_gate``
     - ``req_policy``, ``req_class`` (12)
     - ``descriptor_valid || !reset_n``
   * - ``u_slot_map.u_response_gate``
     - response capture: ``lookup_template``, status, length, change map
       and list (286)
     - ``resp_valid || !rst_n``
   * - ``u_slot_map.u_result_gate``
     - ``result_status``, ``result_carriers`` and the carriers' blocks (8)
     - ``map_valid || !rst_n``
   * - ``u_crossbar.u_template_gate``
     - template word: ``blocks``, ``srh_flags``, ``srh_tag`` (120)
     - ``template_valid || !rst_n``
   * - ``u_table.u_command_gate``
     - table bus capture: ``command_op``, ``command_index``,
       ``command_piece``, ``command_data`` (76)
     - ``tbl_valid || !rst_n``
   * - ``u_table.u_sequence_gate``
     - ``access_write``, ``clearing``, ``snapshot``, ``address``, ``word``,
       ``tbl_rdata`` (45)
     - ``command_valid || state != IDLE || !rst_n``
   * - ``u_table.u_held_gate``
     - ``held_template`` (8)
     - ``lookup_read || !rst_n``
   * - ``u_counters.u_counter_gate``
     - the lane's three counters (48)
     - ``result_valid || !rst_n``
   * - ``u_field_store.u_write_gate``, ``u_read_gate``
     - ``write_select``, ``read_select`` (10 each)
     - ``write || !rst_n``, ``pop || !rst_n``

The template SRAM's own gate keeps its enable, which is now
``lookup_read || granted``. ``lookup_read`` is registered at the response edge
from ``resp_valid``, a status of 0, a length of 1 to ``LIST_DEPTH`` and no
match with the held copy, and ``granted`` is a table command's cycle without a
lookup, as before.

These registers and ports now hold an old value where release 1.4 followed a
bus or the macro: ``descriptor``, the ports ``req_policy`` and ``req_class``
(the last request's, between valids), the response capture (the last
response's), the table bus capture (the last operation's), ``held_template``
and the crossbar's template word (the last template read, also through
lookups that read none). No cycle that uses them sees a difference, which the
lane's proof against release 1.4 must show, since register pairing cannot.

Release 1.5 gates the top's own registers of this kind. Each gate's enable is
the valid of the bus as it arrives from a register of the stage before, or a
load condition made of registered signals, so no logic is added on a long wire.
A gated register now holds its last word between valids, where it followed the
bus before, and no cycle reads it there.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
     - enable
     - clock
   * - south station, lanes 2 and 3
     - ``lane_tbl_op``, ``lane_tbl_index``, ``lane_tbl_piece``, ``lane_tbl_data``
     - 76 each
     - ``tbl_valid`` or the station's reset
     - ``clk``
   * - south station, lanes 2 and 3
     - ``tbl_rdata``
     - 32 each
     - ``lane_tbl_rvalid``
     - ``clk``
   * - table controller
     - ``policy_rdata``
     - 32
     - ``policy_tbl_rvalid``
     - ``clk``
   * - table controller
     - read word of each lane (``g_lane_read[i].rdata``)
     - 32 each
     - ``lane_tbl_rvalid[i]``
     - ``clk``
   * - AHB port
     - ``waiting_address``, ``waiting_write``, ``waiting_size``
     - 12
     - fabric reset with no transfer waiting, the old load condition
     - ``hclk``
   * - AHB port
     - ``ahb_hrdata``
     - 32
     - fabric reset, or a read taken or waiting
     - ``hclk``

The south stations' write fields also load in reset, so after a core reset
they hold the controller's cleared bus as before. ``ahb_hrdata`` loads at
every read, ERROR reads included, so in the data phase of every OKAY read it
shows what release 1.4 showed, and between reads it holds. The intake
stations' descriptor registers have had a gate since the first RTL. The output
stations' rewrite data stays ungated. At full load a beat arrives in every
cycle, so the gate would never close, and its enable would be the lane's
``rw_valid`` at the end of the rewrite bus, whose copy from lane 0 is the
tightest functional stage across a partition boundary.

Timing at the corners
~~~~~~~~~~~~~~~~~~~~~

Sign-off times every level at SS (0.63 V, 100 C), TT and FF, but the SRAM
macros come with a typical view only (0.7 V, 25 C). We scale their delays and
their setup and hold values to each corner by the ratios that the kit's own
cells show between that corner and TT. ``flow/corner_ratios.py`` reads these
ratios from the NLDM tables of the scan flop SDFHx1 (RVT and LVT), which makes
up nearly every register, the plain flop DFFHQNx1 (RVT), the data buffers
BUFx2 and BUFx4 (RVT) and the clock buffers BUFx4 and BUFx6f (LVT). At TT the
routed lane and policy show 14 to 319 ps (nearly all below 160 ps) at an SRAM's
inputs, 29 to 44 ps at its clock pin and 1.6 to 46 fF on its read nets, so the
table points are input slews of 10 to 160 ps, clock slews of 20 to 80 ps and
loads of 2.88 to 46.08 fF. A setup or hold value is the difference of two delays, so only points
whose TT value is at least 10 ps count. ``python3 flow/corner_ratios.py``
prints the ratios and writes them per cell, with the points used, to
``doc/corner_ratios.inc``.

.. list-table::
   :header-rows: 1

   * - arcs
     - ratio to TT at SS
     - ratio to TT at FF
   * - flop clock to output
     - 1.403 to 1.574
     - 0.681 to 0.749
   * - buffer
     - 1.227 to 1.576
     - 0.681 to 0.823
   * - flop setup
     - 0.969 to 2.016
     - 0.521 to 1.103
   * - flop hold
     - 1.155 to 1.609
     - 0.686 to 0.985

Late delays take the largest delay ratio and early delays the smallest. Both
then carry the 5% OCV and 10% for the missing view, so the late derate at SS
is 1.576 x 1.05 x 1.10 = 1.82 and the early one at FF is 0.681 x 0.95 x 0.90 =
0.58. A larger setup or hold value is the pessimistic side of its check, so
setup (checked on late paths) and hold (on early paths) both take the largest
ratio, with the same margins. The flops' hold shrinks at FF, to 0.985 of TT at
most, so the SRAMs keep their TT hold there and get the margins alone. The
ratios alone would give an early derate of 1.04 at SS and a late one of 0.96
at FF. The sign-off's sdc check wants at least 10% each way, as a plain factor,
on an instance that has a typical view only, and it refused such values (1.08
and 0.94 in a first run on the lane), so those two stay at 0.90 and 1.10. It
accepts the derates on the check arcs.

.. list-table::
   :header-rows: 1

   * - corner
     - delay, early
     - delay, late
     - hold check (early)
     - setup check (late)
   * - SS
     - 0.90
     - 1.82
     - 1.86
     - 2.33
   * - TT
     - 0.85
     - 1.16
     - 1.16
     - 1.16
   * - FF
     - 0.58
     - 1.10
     - 1.16
     - 1.28

The SRAM's 218 ps from clock to read data thus becomes 196 to 397 ps at SS and
126 to 240 ps at FF, and its setup and hold of 50 ps become 117 ps and 93 ps at
SS. ``constraints/sram_corners.sdc`` holds these figures for every reader.
Sign-off and the flow's one-corner sessions (partition views, routed reports,
clock report, flat timing) take the row of their corner. The layout flow times
slow and fast in one session and synthesis names no corner, so they take the
worst of their rows on each side, which is the late and check figures of SS and
the early delay of FF.

The clock tree's slew is limited to 80 ps on every level and at every corner,
which binds at SS. At 80 ps the scan flop's clock to output at SS is 20% above
its value at a 5 ps edge (at 5.76 fF), and it grows by about 0.27 ps for each
further ps of slew. The clock buffers' output slews are 1.3 to 1.5 times longer
at SS than at TT, so 80 ps at SS also keeps the tree within the sign-off's own
60 ps on clock pins at TT. The timer's own slew check leaves a clock-path limit
out, so the clock script judges every pin of each tree (port, buffers, gates
and the clock pins of registers, SRAMs and partitions) at each corner and mode.

On the layouts signed off before these figures, they opened five header read
paths of the policy (-36.2 ps at SS) and clock-tree slews of up to 94 ps. The
run record "SRAM corners and clock-tree slew" gives those misses and how each
was closed at its cause. Every figure that rests on the SRAMs' typical view is
an estimate.

Power grid
----------

The top's grid is an M8 and M9 mesh fed from bump rows above the block. It
reaches the lanes' M5 straps and the policy's M6 straps through M7 and M6, and
straps at each partition's top layer cross its macros. Drops along that path
add, and the 3% static IR limit is split into 2.0% in the top's grid and 1.0%
inside each partition.

The straps that the next level joins are each level's only supply pins, M5 in
the lane, M6 in the policy and M9 at the top. The final stage of every level
removes the pins that the grid makes of strap and rail ends at the outline,
which no wire above can reach, and ``make check-lef`` fails a view with a
supply pin on another layer (design review H3). A partition's LEF view also
carries a short box every 10 um along each strap pin, about the pitch of the
top's straps that join it. The boxes add no metal, and the partition's layout
keeps the straps alone as its pins. The top's view has no such boxes and is
that of release 1.1.

The M9 straps run north to south, 1.6 um wide, a VSS and a VDD strap 2.6 um
apart in each pair and a pair every 20.16 um. The M8 straps run east to west,
as wide, a pair every 10.08 um, so that no point of an M7 strap is more than
about 5 um from M8. The M7 straps, 0.544 um wide, stand a pair every 9.44 um,
a seventh of the way from the middle of the west column to the middle of the
middle column, so that both columns have a pair on their centre lines and the
last pair stays 4.6 um inside the east edge, clear of the rewrite pins. Where the grid joins M6 to M7, at the
partitions and in the stacks from the rails, the V6 cuts are 78 nm apart, as
the V6 spacing rule asks.

Bump rows stand 20 um apart and alternate between the rails, so that each rail
has a bump every 40 um along each of its nine straps: VDD at y = 22, 62, ...
302 um and VSS at y = 42, 82, ... 322 um (72 bumps each), centred on the
die's height. An M9 strap ends at the outermost M8 strap of its rail (VDD
from 5.8 to 340.0 um, VSS from 3.2 to 337.4 um), so eight rows a rail is the
most whose 16 um pads lie whole on the straps. A bump's pad
is 16 um across and lands on its own strap by a via array along 16 um of it.
The sign-off feeds the top's grid at ten points 1.6 um apart along each pad's
landing (``flow/guayas_hes/bumps.py`` writes them into the top's sign-off
configuration).

The sign-off takes a hardened partition as one instance with its own run's
power, drawn at the shapes of its supply pins. With the straps alone as pins it
was drawn at the middle of each strap, which overstated the top's drop at the
policy ("Layout flow", Power grid). The boxes of the partition views spread it
along every strap, and the top's grid sets how much each box draws. Boxes at
the top's vias, where the current really enters, read within 0.1% of the
10 um boxes at the partitions' pins, and every path from the bumps to a
partition's worst cell stays under 0.6% at both grades (run record "Drop
against the partitions' view model"). The top's figure covers the top's grid
down to each partition's pins, and each partition's own run covers the drop
inside it.

For IR analysis each 256x128 macro counts 2.0 mW and each 256x64 macro 1.2 mW.
That is 2.0 mW in each lane, 20.8 mW in the policy and 28.8 mW in all. The
1.1 GHz sign-off counts 2.2 and 1.32 mW, since the macros' power follows the
clock, or 31.7 mW in all. Cell power comes from the activity of the
testbench's workload run over its traffic window (see Power). The SRAM Liberty
is typical-corner only, so every power and IR figure that includes the macros
is an estimate.

Power
-----

The block's power targets are meant at the sustained rate of 2,000
descriptors per 1,000 cycles, so power is measured over the traffic window of
the workload run and not over the whole run. The window runs from the clk edge
that takes the first descriptor on any lane to the edge at which the last
beat 1 comes out. The bench prints the two edges as
``FIGURE traffic_start_ns`` and ``FIGURE traffic_end_ns``, and every sign-off
configuration names them in ``[power] from_ns`` and ``to_ns``. The power
figure, the per-instance powers and the IR analysis of every level at both
grades therefore count that window alone. The table set-up over the AHB port
before it, about 9,100 of the run's 11,490 cycles, and the counter reads after
it are left out. Release 1.3 counted the whole run from power-up, so its
figures (51.97 mW at 1.0 GHz and 56.19 mW at 1.1 GHz) were whole-run averages
and not the power at the sustained rate.

Each level is measured at three loads. Each load is a case of the bench with a
window of the same length, 2,415 cycles, which is the workload's 1,200
descriptors a lane at one every two cycles and the 17 cycles to the last beat
(``WINDOW_CYCLES`` in ``model/make_cases.py``):

.. list-table::
   :header-rows: 1

   * - load
     - case
     - what the window holds
   * - full
     - ``workload``
     - 4,800 descriptors over all lanes, one every two cycles on each lane
   * - half
     - ``half_load``
     - the workload's tables and descriptors with three idle cycles before
       each descriptor, 2,400 in all. The window opens at the first
       descriptor taken, and the last beat comes two cycles before it closes.
   * - idle
     - ``idle``
     - the workload's tables, loaded by the same commands, and no
       descriptor. The window opens at the edge where the workload takes its
       first descriptor.

The bench fails a run whose traffic falls outside a window of set length, and
the power report (``make power-report``) fails a run that printed no window,
whose power check did not count that window, or whose window does not hold
its traffic, and a level whose three windows differ by more than a cycle.
Each load runs on each level's own configuration, and the block's figure for a
load is four lanes, the policy and the top's own cells, each at that load.

The targets stay as the power recovery set them:

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - block power on the workload
     - at most 75 mW at 1.0 GHz and 82 mW at 1.1 GHz
   * - idle power of each level
     - its idle figure less its locked macro power at most half of its
       workload figure less the same

A miss fails the power report unless ``signoff/pending`` lists it with its
figure and the groups that make it up.

Spare cells
-----------

Every level carries groups of spare cells, so that a fix after tape-out needs
new metal masks only. A group holds the cells that a small change to this RTL
would take, all of kinds that synthesis already uses, in RVT:

.. list-table::
   :header-rows: 1

   * - cells
     - in each group
   * - inverter INVx1
     - 2
   * - buffer BUFx2
     - 1
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 1 each
   * - AOI21x1, OAI21x1, OAI22x1, AO21x1, OA21x2
     - 1 each
   * - XOR2x2, XNOR2x2
     - 1 each
   * - flop without reset DFFHQNx1
     - 1
   * - flop with set and reset DFFASRHQNx1
     - 2
   * - clock gate ICGx1
     - 1
   * - tie cells TIELOx1 and TIEHIx1
     - 1 each

That base group is 18 cells besides its tie cells. Where a level needs more to reach 2% of its
synthesized cells, inverters, NAND2, NOR2, flops, buffers and AND2 are added in
turn. Each group has its own tie cells. Every input is tied low except the
flops' set and reset, which are tied high, and the outputs are left open.

The flops' clock pins are tied low as well. A spare flop is then no sink of
the tree, adds no load or skew to it and draws no clock power, and the tree
builder does not stop on a fixed flop in its way. A change that uses a flop
connects its clock pin to the nearest leaf net of the tree, which is a metal
change only. The clock reports and flat timing list these pins apart.

The groups are placed at the tap stage, before any logic, on legal row sites
next to a centre, and fixed there (LOCKED, dont_touch). The placer works around
them, and repair, resizing and buffer removal leave them alone. Scan swaps only
flops that synthesis made, so the spare flops stay off the chains. In a
partition the core is divided into a grid of about 42 um, and each cell of the
grid with enough free rows gets a group at the centroid of those rows.

At the top, each of the six register regions gets two groups, one in each half
of its height. Those reach the registers but not the rest of the top's rows:
the outer part of each east column, the channels around the policy band and
the 5.7 um columns beside it. Repair puts the repeaters of the long buses
there, and the timing changes of a faster grade land on those repeaters. The
tap stage therefore adds groups until every free row site is within 28.5 um of
a group. It takes the site out of reach that lies farthest from the
middle of the core and puts its group on the site within reach of it that
reaches the most sites still out of reach, preferring sites away from the other
groups. The sites are sampled on every fourth row and 2.16 um apart, so a site
between samples is at most 1.2 um from one, inside the 1.5 um that separates
28.5 um from the check's 30 um. On the top's floorplan this adds 14 groups:

.. list-table::
   :header-rows: 1

   * - part of the top
     - added groups
     - groups
   * - east columns, beside the output regions
     - 4
     - ``spare_g12`` to ``spare_g15``
   * - columns beside the policy band
     - 6
     - ``spare_g16`` to ``spare_g19``, ``spare_g22``, ``spare_g23``
   * - policy channels
     - 4
     - ``spare_g20``, ``spare_g21``, ``spare_g24``, ``spare_g25``

The floorplan check counts the spares and their share, and measures every
standard cell of the level to the centre of its nearest group, which must be
within 30 um. Taps, fill, decap and the spares themselves are left out. Global
placement leaves some cells over a partition, where there are no rows, and such
a cell is measured from the nearest row, where legalization puts it.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells a group
     - spare cells
     - share of synthesized cells
   * - hes_lane
     - 6
     - 25
     - 150
     - 2.1%
   * - hes_policy
     - 16
     - 23
     - 368
     - 2.1%
   * - guayas_hes
     - 26
     - 18
     - 468
     - 6.3%

The shares are those of the routed check of the release 1.3 record run (commit
5a3dbd8). The policy's groups grew by a plain flop and a buffer each when
its gates raised its synthesized cells from 16,767 to 17,733. The top is far
above 2% because its 7,475 synthesized cells are spread thin over the columns
and channels, so the reach and not the share sets its number of groups. Even
twelve groups of the base mix are 2.9%, and the 14 added for the reach bring
252 spare cells and 28 tie cells, 3.4% more. The floorplan check holds each
partition's share to 1.5 to 3.5% and the top's to 1.5 to 8%, which leaves room
for about seven more groups. Over the block the spares are 1,436 cells, 2.7% of
its 54,028 synthesized cells, and the top's 26 groups take 73 um2. The starting
utilization leaves the spares out (see Sizes), so the lanes' 48% and the
policy's 52% are targets for the design's own cells.

Scan
----

Every core and fabric flop is a scan flop except those of the reset
synchronizers, which have an asynchronous reset and are kept off the chains.
There are 26 chains:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
   * - ``hes_lane``
     - 4 in each lane, 16 in all
     - ``clk``
   * - ``hes_policy``
     - 6
     - ``clk``
   * - ``guayas_hes``, core
     - 3
     - ``clk``
   * - ``guayas_hes``, fabric
     - 1
     - ``hclk``

A chain holds at most 1,000 flops, does not mix ``clk`` and ``hclk`` flops and
does not end on a synchronizer's first stage. The four lanes are one hardened
block, and their chains are identical. In the ``shift`` mode ``scan_en`` is
high and both clocks run at 100 MHz. ``scan_en`` is also the test enable of
every clock gate, which lets gated registers shift. ASAP7's scan flop has only
an inverted output, so the data inverts at each stage. A chain with an odd
number of flops returns its pattern inverted, and the scan shift simulation
must expect that.

Speed grades
------------

The block ships as a 1.0 GHz and a 1.1 GHz part from one design, with one RTL,
one floorplan and one GDS per level. Every level is closed at the faster
grade's core period of 909 ps (``CORE_PERIOD`` in ``flow/common.mk``) and must
pass sign-off at both grades. The 1.0 GHz grade keeps its sign-off
configurations (``signoff/LEVEL.toml``), and the 1.1 GHz grade has its own
(``signoff/LEVEL_g1100.toml``), each with its own locked limits.
``flow/grades.py`` writes both from one shared part,
``signoff/LEVEL.common.toml``, so they differ only in the limits that they
include, the core period that their modes pass to the constraints, the
partitions' runs that the top's configuration reads and the period of the
power workload. The constraints take the period from
``constraints/core_period.sdc``, which stops when it is not set, so that no
session times one grade at the other grade's period.

Only the core period and what follows from it differ:

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk`` period in ``func``
     - 1,000 ps
     - 909 ps
   * - partition input and output budgets, 60% and 40% of the period
     - 600 and 400 ps
     - 545.4 and 363.6 ps
   * - the top's share between two partitions, and its scan ports on
       ``clk``, 20%
     - 200 ps
     - 181.8 ps
   * - crossings between the clocks and from the reset inputs, one core
       period
     - 1.0 ns
     - 0.909 ns
   * - 21-cycle latency bound
     - 21 ns
     - 19.1 ns
   * - rate of 2,000 headers per 1,000 cycles
     - 2.0 G headers/s
     - 2.2 G headers/s
   * - SRAM power for IR analysis, 256x128 and 256x64
     - 2.0 and 1.2 mW
     - 2.2 and 1.32 mW

The rest is the same at both grades: ``hclk`` at 400 MHz, scan shift at
100 MHz, the 30 and 8 ps of uncertainty, the descriptor, rewrite and AHB port
delays, the 500 ps (20% of the ``hclk`` period) of chain 25's scan ports in
``func``, the hold figures of the port budgets, the clock insertion and skew
limits in ps, the layers, and the top's outline and signal pin map of release
1.1, so that a chip laid out for release 1.1 takes either grade. Since the port
delays outside the block stay absolute, the block's own share of a descriptor
input falls from 600 to 509 ps at 1.1 GHz, and of an output from 550 to 459 ps.

The pipeline is the same at both grades, since it is counted in cycles. The
bench run test=workload gives 17 cycles from descriptor to second beat and
2,000 headers per 1,000 cycles, and the power workload of the 1.1 GHz sign-off,
which runs the bench at 0.909 ns, prints the same figures. The measured
timing of each grade is in "Guayas-HES port budgets" and "Guayas-HES bus plan".

Targets
-------

These are the specification's targets, at the slow corner (SS, 0.63 V, 100 C,
5% OCV) with hold also at FF. They hold at both speed grades, with the
differences listed in Speed grades.

.. list-table::
   :header-rows: 1

   * - target
     - value
     - checked by
   * - core clock ``clk``
     - 1.0 GHz or 1.1 GHz by grade, setup uncertainty 30 ps, hold uncertainty
       8 ps
     - sign-off timing of each grade
   * - fabric clock ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - sign-off timing and crossings
   * - crossings
     - at most one core period, 1.0 ns or 0.909 ns
     - sign-off constraints
   * - scan shift
     - 100 MHz on both clocks
     - sign-off timing in ``shift``, scan shift simulation
   * - descriptor inputs
     - 400 ps input delay on ``clk``
     - sign-off port budgets
   * - descriptor ready and rewrite outputs
     - 450 ps output delay on ``clk``
     - sign-off port budgets
   * - AHB
     - 1.25 ns each way on ``hclk``
     - sign-off port budgets
   * - rate
     - at least 2,000 headers per 1,000 cycles with no bank conflict
     - testbench, FIGURE headers_per_kcycle
   * - latency
     - at most 21 cycles from acceptance to the second beat, with no bank
       conflict
     - testbench, FIGURE latency_max_cycles
   * - clock insertion
     - at most 590 ps at every flop and SRAM clock pin
     - clock script
   * - clock skew
     - at most 100 ps over both levels
     - clock script
   * - SLVT share
     - at most 28% of cells, LVT free
     - project's own check
   * - utilization
     - 48% in the lanes, 52% in the policy, at the floorplan, of the design's
       cells with the spare cells apart
     - project's floorplan check
   * - channels
     - at most 12 um
     - project's floorplan check
   * - static IR drop
     - at most 3% per rail, 2.0% top and 1.0% in each partition
     - sign-off IR
   * - block power on the workload, over its traffic window
     - at most 75 mW at 1.0 GHz and 82 mW at 1.1 GHz
     - power report
   * - idle power of each level, less its locked macro power
     - at most half of its workload figure less the same
     - power report
   * - cells
     - at most twice the estimate at each level
     - sign-off
