Guayas-HES interface
====================

Guayas-HES takes header descriptors from the parser on four lanes, looks each
one up in a shared policy table and sends the micro-SID rewrite to the deparser
as two beats. Software fills the tables through an AHB-Lite port on the fabric
clock. This page gives everything that can be seen at the ports and registers,
in enough detail to verify the block from it. The plan (Guayas-HES plan) gives
the reasons behind the rules.

All multi-bit fields are little-endian: bit 0 is the least significant bit of
the field, and a field written as ``[a:b]`` occupies those bit positions of
its word.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz or 1.1 GHz by speed grade
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric-domain reset, active low
   * - ``descI_valid``
     - in
     - 1
     - clk
     - descriptor valid, lane I (I = 0 to 3)
   * - ``descI_ready``
     - out
     - 1
     - clk
     - the lane takes the descriptor at this edge
   * - ``descI_data``
     - in
     - 64
     - clk
     - descriptor
   * - ``rwI_valid``
     - out
     - 1
     - clk
     - rewrite beat valid, lane I
   * - ``rwI_last``
     - out
     - 1
     - clk
     - second beat of a rewrite
   * - ``rwI_data``
     - out
     - 256
     - clk
     - rewrite beat
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - previous transfer has ended on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - this slave's transfer may end
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; low in functional use
   * - ``scan_in``
     - in
     - 26
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 26
     -
     - scan chain outputs

Scan chains: ``scan_in[4I+3:4I]`` and ``scan_out[4I+3:4I]`` are the chains of
lane I, bits [21:16] the policy's, bits [24:22] the top's ``clk`` chains and bit
25 its ``hclk`` chain. Chains hold at most 1,000 flops. While shifting,
``scan_en`` is high, both resets are high and both clocks run at 100 MHz.

Descriptor
----------

A transfer takes place at a rising edge of ``clk`` where ``descI_valid`` and
``descI_ready`` are both high. ``descI_ready`` does not depend on
``descI_valid``: the block raises it only when the descriptor can move on at
the next edge with a credit free, so a source that holds valid high waits
before acceptance, never after it. After a transfer, ``descI_ready`` stays low
for at least one cycle, so a lane takes at most one descriptor every two
cycles. A source may drop valid or change the data while ready is low.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - [9:0]
     - policy
     - policy number, 0 to 1023
   * - [11:10]
     - class
     - arbitration class, 0 to 3
   * - [19:12]
     - next header
     - next header of the inner packet
   * - [35:20]
     - payload length
     - length of the inner packet in bytes
   * - [55:36]
     - flow label
     - copied to the outer header
   * - [63:56]
     - hop limit
     - copied to the outer header

Rewrites leave each lane in the order in which its descriptors were taken.
Lanes are independent: the order between lanes is free.

Rewrite
-------

Every descriptor gives exactly one rewrite, two beats on consecutive cycles:
beat 0 with ``rwI_valid`` high and ``rwI_last`` low, then beat 1 with both
high. There is no ready: the deparser takes a beat every cycle. Two rewrites of
one lane may follow each other with no idle cycle between them.

Beat 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [255:128]
     - destination address (carrier 0)
   * - [127:64]
     - SRH fixed part, see below
   * - [63:56]
     - hop limit
   * - [55:36]
     - flow label
   * - [35:20]
     - outer payload length
   * - [19:12]
     - outer next header
   * - [11:10]
     - carrier count, 0 to 3
   * - [9:7]
     - status
   * - [6:0]
     - sequence number

SRH fixed part, in wire order from bit 63 down (RFC 8754, Section 2):

.. list-table::
   :header-rows: 1

   * - bits of the part
     - field
     - value with n carriers, n of 2 or 3
   * - [63:56]
     - next header
     - next header of the descriptor
   * - [55:48]
     - header extension length
     - 2 (n - 1)
   * - [47:40]
     - routing type
     - 4
   * - [39:32]
     - segments left
     - n - 1
   * - [31:24]
     - last entry
     - n - 2
   * - [23:16]
     - flags
     - template flags
   * - [15:0]
     - tag
     - template tag

Beat 1 holds the reduced segment list (RFC 8986, Section 5.2, H.Encaps.Red):
the first carrier is only the destination address, and the others follow in
reverse order.

.. list-table::
   :header-rows: 1

   * - carriers
     - beat 1 [255:128]
     - beat 1 [127:0]
   * - 1
     - 0
     - 0
   * - 2
     - carrier 1
     - 0
   * - 3
     - carrier 2
     - carrier 1

Other fields of beat 0 by carrier count:

.. list-table::
   :header-rows: 1

   * - carriers
     - outer next header
     - outer payload length
     - SRH fixed part
   * - 1
     - next header of the descriptor
     - payload length
     - 0
   * - 2 or 3
     - 43
     - payload length + 8 + 16 (n - 1), modulo 65536
     - as above

Hop limit and flow label are copied from the descriptor. The sequence number
counts the lane's rewrites modulo 128, error rewrites included, and starts at
0 after a core reset, so a deparser can see a lost rewrite or a reset.

A rewrite with a status other than 0 has carrier count 0 and every other field
of both beats zero, except status and sequence number.

Status codes
------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
     - counter
   * - 0
     - ok
     - rewrite built
     - lane rewrites
   * - 1
     - invalid
     - header valid bit is 0 (an empty entry)
     - policy invalid
   * - 2
     - uncorrectable
     - header code word has a double error
     - policy uncorrectable
   * - 3
     - bad length
     - list length is 0 or above the list depth
     - lane bad length
   * - 4
     - overflow
     - the list needs more than three carriers
     - lane overflow

Where several apply, the first that applies in the order 2, 1, 3, 4 is given
(uncorrectable first). A corrected single error gives status 0 and counts in
the policy's corrected counter. Every rewrite counts in the lane's rewrites
counter. Table-port READs count in no counter. Counters are 16 bits, saturate,
and are cleared by a core reset. A rewrite counts in all of its lane's counters
at one edge, and its lookup in all of the policy's at one edge. A SNAPSHOT
copies all the counters that it returns at one edge, so they always belong
together (for example, rewrites less bad length less overflow stays constant
while a lane sends only overflows).

Tables
------

The list depth (``LIST_DEPTH``) is 16.

Header table
~~~~~~~~~~~~

1,024 entries, one per policy. Each is a 64-bit (64,57) SEC-DED code word:
bits [56:0] are data and bits [63:57] are check bits c0 to c6.

.. list-table::
   :header-rows: 1

   * - data bits
     - field
   * - [0]
     - valid
   * - [10:1]
     - list address, 0 to 1023
   * - [15:11]
     - list length, 1 to LIST_DEPTH
   * - [30:16]
     - block change map: bit 16 + (i - 1) set means that uSID i starts a new
       locator block, i = 1 to 15
   * - [38:31]
     - template index, 0 to 255
   * - [56:39]
     - reserved, written as 0 and ignored

Check bits. Number the data bits d0 to d56. Data bit d_k has the column
number h(k), the (k+1)-th integer in 3, 5, 6, 7, 9, 10, ... 63, that is the
integers from 1 to 63 that are not powers of two, in increasing order. For
j = 0 to 5, c_j is the XOR of every d_k whose h(k) has bit j set. c6 is the
XOR of d0 to d56 and c0 to c5, so the whole word has even parity.

Decoding. The syndrome s (6 bits) is the XOR of the stored c0 to c5 with those
recomputed from the stored data. p is the XOR of all 64 stored bits.

.. list-table::
   :header-rows: 1

   * - s
     - p
     - outcome
   * - 0
     - 0
     - clean
   * - any
     - 1
     - single error, corrected: if s = h(k), d_k is inverted; a check-bit
       error leaves the data as stored
   * - not 0
     - 0
     - double error: uncorrectable

List table
~~~~~~~~~~

1,024 entries of LIST_DEPTH uSIDs of 16 bits. uSID i of an entry is bits
[16 i + 15 : 16 i] of the entry. Only the first ``list length`` uSIDs of the
entry are used by a lookup.

Template table
~~~~~~~~~~~~~~

Each lane has its own table of 256 entries of 128 bits. A lookup on lane I
uses lane I's table.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - locator block 0
   * - [63:32]
     - locator block 1
   * - [95:64]
     - locator block 2
   * - [103:96]
     - SRH flags
   * - [119:104]
     - SRH tag
   * - [127:120]
     - reserved, ignored

Lookup and packing
------------------

A descriptor for policy P reads header entry P. If it is valid, clean or
corrected, and its length is legal, the lane reads list entry A (the list
address) and template entry T (the template index) of its own lane, and packs
the first L uSIDs u0 to u(L-1), in order, into carriers.

- Carrier 0 opens with locator block 0.
- Before uSID i (i of 1 or more), a new carrier opens if the current carrier
  already holds six uSIDs or if bit i of the block change map is set.
- A block change moves to the next locator block: carrier k uses locator block
  b, where b is the number of block changes among u1 to the first uSID of
  carrier k. A carrier opened only because six uSIDs were placed keeps the
  block of the carrier before it.
- If the list needs a fourth carrier, the status is 4 (overflow).
- Bits of the block change map at or beyond the list length are ignored.

A carrier is 128 bits: the 32-bit locator block in [127:96] and uSID slots 0 to
5 in [95:80], [79:64], [63:48], [47:32], [31:16] and [15:0], filled in order.
Unused slots are 0.

Example. Length 8, change map with bit for uSID 3 set, locator blocks
0x20010DB8, 0x20010DB9, 0x20010DBA. Carrier 0 is 0x20010DB8 followed by u0, u1,
u2 and three zero slots; carrier 1 is 0x20010DB9 followed by u3 to u7 and one
zero slot. Two carriers: outer next header 43, header extension length 2,
segments left 1, last entry 0, and beat 1 holds carrier 1 in [255:128].

Latency and rate
----------------

With no bank conflict and no table command, beat 1 of a rewrite leaves 17
cycles after its descriptor was taken: if the transfer is at edge 0, beat 0 is
presented after edge 16 and beat 1 after edge 17. The specification's bound is
21. These counts are ``clk`` cycles and are the same at both speed grades. Each
lane takes one descriptor every two cycles when its valid is held high, so the
four lanes take 2,000 descriptors per 1,000 cycles.

Conflicts. Header entries lie in four banks by policy[1:0], and list entries in
four bank pairs by list address[1:0]. Each bank and each pair serves one
lookup a cycle. When lanes want the same bank or pair in the same cycle, the
one with the highest rank goes first and the others wait, in order, so the
rewrites of a lane still leave in order and two cycles apart at least. A lane
that waits may hold its ready low for longer, because each lane has six
credits, one for each lookup between intake and its list grant.

Rank. Every request waiting at a bank has an age, the number of cycles it has
waited at that bank (0 in its first cycle there), counted to 127 and then
held. A request that waits behind others of its own lane starts its age when
it reaches the head of its queue. Its rank is the class weight of its class
plus its age shifted right by the age shift. A request whose age is 127 wins
over any request whose age is lower; among requests aged 127 the rank decides.
Ties go to the lowest requester number: lanes 0 to 3, then the table port as
requester 4. The table port is never masked. A lane that was granted a bank in one cycle does not
compete at any bank of that stage in the next cycle.

This bounds every wait: no request waits more than 127 cycles plus four grants
at one bank, whatever the weights. Class weights and the age shift are set by
the CONFIG command. While a CONFIG runs, each lane moves to the new settings
once at each bank and pair, at an edge of its own between the CMD write and the
end of the command.

Registers
---------

The AHB-Lite slave has zero wait states, except for a transfer that starts
just after a fabric reset (see Resets). It accepts 32-bit transfers only
(``ahb_hsize`` = 2) to the addresses below. Any other size, an unmapped
address, and the cases marked ERROR below, get the two-cycle ERROR response
and change nothing. IDLE and BUSY transfers get OKAY and change nothing. A
transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00 to 0x1C
     - DATA0 to DATA7
     - read, write
     - staging words of the next command; writes get ERROR while STATUS.busy
       is 1
   * - 0x20
     - CMD
     - read, write
     - a write starts a command; reads give the last command written
   * - 0x24
     - STATUS
     - read, write
     - busy, result and reset flag; a write of 1 to bit 3 clears the flag
   * - 0x40 to 0x5C
     - RDATA0 to RDATA7
     - read
     - data of the last READ or SNAPSHOT that ended normally; reads get ERROR
       while STATUS.flag is 1, writes are ignored

CMD:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - [2:0]
     - op
     - 1 WRITE, 2 READ, 3 CLEAR, 4 SNAPSHOT, 5 CONFIG
   * - [5:3]
     - table
     - 0 header, 1 list, 2 template
   * - [7:6]
     - lane
     - lane of a template table
   * - [17:8]
     - index
     - entry, 0 to 1023 (0 to 255 for a template)
   * - [30:24]
     - mask
     - check-bit mask of a header WRITE, XORed into c0 to c6 as stored

STATUS:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - busy
     - a command is running, or the port is not yet idle after a reset
   * - [2:1]
     - result
     - of the last command: 0 done, 1 aborted by reset, 2 uncorrectable,
       3 refused; 0 after ``hresetn``, and a command that runs on across
       ``hresetn`` does not change it
   * - [3]
     - flag
     - sticky: the core domain has been in reset; cleared by writing 1 or by
       ``hresetn``; reads 1 while bit 4 is 1, and a write of 1 then does not
       clear it
   * - [4]
     - core reset
     - the core domain is in reset now

A write to CMD gets ERROR while busy or flag is 1. Otherwise it starts the
command, and busy reads 1 from the next transfer on, until the command has
ended and the port is idle again. The result is valid when busy is 0. How long
busy stays high depends on both clocks and on the traffic at the banks, and
software must poll for it. A template command to lane 2 or 3 takes two more
``clk`` cycles than the same command to lane 0 or 1, and its result and its
order against lookups are the same. A command with an op, table or index
outside the table above ends at once with result 3 (refused), and busy does not
rise.

Commands:

.. list-table::
   :header-rows: 1

   * - op
     - table
     - action
   * - WRITE
     - header
     - entry ``index`` gets data {DATA1[24:0], DATA0} with check bits
       computed and XORed with ``mask``
   * - WRITE
     - list
     - entry ``index`` gets DATA0 to DATA7; DATAk holds uSID 2k in [15:0]
       and uSID 2k+1 in [31:16]
   * - WRITE
     - template
     - entry ``index`` of lane ``lane`` gets {DATA3, DATA2, DATA1, DATA0}
   * - READ
     - any
     - the entry, in the same layout, into RDATA0 onwards; a header is
       returned as RDATA0 = data [31:0] and RDATA1 = {check bits as stored,
       data [56:32]}, with the data corrected; a double error gives result 2
       and the data as stored
   * - CLEAR
     - any
     - every entry of the table (of lane ``lane`` for a template) becomes 0;
       a cleared header entry is an empty one
   * - SNAPSHOT
     - header or list
     - policy counters: RDATA0 = {uncorrectable, corrected}, RDATA1[15:0] =
       invalid
   * - SNAPSHOT
     - template
     - counters of lane ``lane``: RDATA0 = {bad length, rewrites}, RDATA1[15:0]
       = overflow
   * - CONFIG
     -
     - DATA0: [2:0] class 0 weight, [5:3] class 1, [8:6] class 2, [11:9]
       class 3, [14:12] table port weight, [17:16] age shift
   * -
     -
     - a READ or SNAPSHOT sets the RDATA bits that it does not fill to 0;
       other commands leave RDATA as it was

After a core reset, the CONFIG settings are: class weights 0, 2, 4, 6, table
port weight 1, age shift 2.

Table updates under traffic
---------------------------

Every write puts a whole entry into its memory in one cycle, so a lookup that
meets a write to the same entry sees the whole old entry or the whole new one.
Which one it sees is free. A policy is changed safely by writing its new list
at an unused address and then its header word. The end of a header WRITE or
CLEAR (busy falling) comes only after every lookup that read the old header
has also read its list, so the old list address and template index may then
be reused. Clear headers before lists.

Partition ports
---------------

The ports between the top, the lanes and the policy are listed in "Guayas-HES
partition interfaces". A partition reads each of them only where the table
below defines it, and a bit outside that is free: its driver may hold an old
value there or carry anything. In release 1.5 the lanes' request fields hold
between valids, the policy holds the uSIDs that it did not read, and the table
bus moves whenever the controller addresses another partition.

.. list-table::
   :header-rows: 1

   * - port
     - defined
     - free
   * - ``desc_data`` (top to lane)
     - at an edge with ``desc_valid`` high
     - every other edge
   * - ``req_policy``, ``req_class`` (lane to policy)
     - at an edge with ``req_valid`` high
     - every other edge
   * - ``resp_status``, ``resp_length``, ``resp_change``,
       ``resp_template`` (policy to lane)
     - at an edge with ``resp_valid`` high
     - every other edge
   * - ``resp_list`` uSID i, bits [16i+15:16i] (policy to lane)
     - at an edge with ``resp_valid`` high, a status of 0, a length of 1 to
       ``LIST_DEPTH`` and i below ``resp_length``
     - every uSID of a response with a status other than 0 or a bad length,
       the uSIDs at or past the length, and every other edge
   * - ``tbl_op``, ``tbl_index``, ``tbl_piece``, ``tbl_data`` (top to
       partition)
     - at an edge with ``tbl_valid`` high
     - every other edge
   * - ``tbl_rdata`` (partition to top)
     - at an edge with ``tbl_rvalid`` high
     - every other edge

The block change map's bits at or past the length are ignored, as for the
table entry. Every other partition port is defined at every edge.

Resets
------

``rst_n`` resets the core domain: lanes, policy, intake and output stations and
the core side of the table port. ``hresetn`` resets the fabric domain: the AHB
slave and its registers. Each is asserted asynchronously and released
synchronously inside the block. Table contents survive both resets. Both clocks
must run while either reset is low, because the minimum lengths count edges of
both clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n``
     - 32 cycles of ``clk`` and 4 cycles of ``hclk``, the longer
     - core pipelines, queues, credits, counters and settings return to their
       reset state; descriptors in flight are lost
   * - ``hresetn``
     - 8 cycles of ``hclk`` and 8 cycles of ``clk``, the longer
     - AHB slave and registers other than DATA, CMD and RDATA return to their
       reset state

Every ``descI_ready`` goes low as soon as ``rst_n`` falls, without waiting for
a ``clk`` edge, and stays low while ``rst_n`` is low. A descriptor is taken
only at an edge where ``descI_ready`` was high, and each one taken reaches its
lane. The core domain leaves reset at most four ``clk`` cycles after ``rst_n``
rises, and ``descI_ready`` rises in the cycle after that. A descriptor offered
in that first cycle is taken.

A rewrite is never cut. When the core reset takes effect between its two
beats, beat 1 is still sent in the next cycle. The output stations see the
reset at the first or second ``clk`` edge after ``rst_n`` falls, so a beat 0
may still start at that edge (and its beat 1 follows; it is an ordinary
rewrite with its own sequence number); no beat 0 starts after it.

While the core domain is in reset, and until software clears the flag, CMD
writes get ERROR. If a command is running when the core reset is seen, it ends
with result 1 (aborted by reset); whether its write took place is free.
STATUS.flag is set by the core reset and stays set until software writes 1 to
it.

The table port's handshake between the two domains relies on ``clk`` being the
faster clock: ``clk`` must rise at least twice between any two rising edges of
``hclk`` while a table command is outstanding (from the CMD write until busy
reads 0), as it does at both grades against 400 MHz (2.5 and 2.75 times). With
``clk`` stalled or slower, this sequence goes wrong: a short core reset aborts a
command, and the port ends it with result 1 and is idle again; software then
writes CMD with op 7, which is refused but still written into CMD; ``clk`` rises
only now, the core side sees the old command's synchronized request for the
first time, copies CMD and sends op 7 to the policy. At the specified clocks the
core copies a command within two ``clk`` edges of its synchronized request, and
CMD cannot change sooner than two ``hclk`` edges after the request falls, so the
copy always takes the command that was started.

From the second ``hclk`` edge after ``hresetn`` falls until it rises,
``ahb_hreadyout`` is high, and a transfer gets OKAY, changes nothing and reads
0. A transfer taken at the first edge may be answered and take effect as
before the reset. As AHB-Lite requires, a master reset by
``hresetn`` keeps HTRANS idle while it is low, and so starts no transfer at
the edge at which it rises. The slave's own reset ends two ``hclk`` edges
after ``hresetn`` rises. A transfer whose address phase falls at the first or
second edge after the rise is held with wait states (``ahb_hreadyout`` low)
until the third edge, the slave's first out of reset, and then completes as a
transfer taken at that edge would, with the same response and effect (so a
DATA write is either written with OKAY or refused with ERROR, by the rules
below; busy reads 1 then, so it gets ERROR). No transfer in that window is
answered OKAY without its effect. ``hresetn`` alone leaves the core working: lookups and rewrites go on. A command
whose CMD write has completed runs to its end. A DATA or CMD write whose data
phase ``hresetn`` cuts may be stored, and may start its command. After ``hresetn``,
busy reads 1 and CMD and DATA writes get ERROR until the core has finished any
such command and the handshake is idle. DATA, CMD and RDATA have no reset and
keep their contents. After ``hresetn`` meets a READ or SNAPSHOT, RDATA holds the
old or the new words.

Both resets together reset both domains as each does alone. Tables keep their
contents; they are unknown only after power-up, until written or cleared.
