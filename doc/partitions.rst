Partition interfaces
====================

The block is built as three levels: ``hes_lane`` (hardened once, placed four
times as ``u_lane0`` to ``u_lane3``), ``hes_policy`` (``u_policy``) and the top
``guayas_hes``. Every partition port is driven by a register inside the
partition and every partition input is captured by a register at once (the
policy looks the class weight up on its way into the request register), so each
bus between partitions is one register-to-register stage. The widths below are
for ``LIST_DEPTH`` = 16.

Pipeline
--------

Edge 0 is the rising edge of ``clk`` at which the top's intake station takes a
descriptor. The numbers are the edges at which each register captures, with no
bank conflict.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register
   * - 0
     - top
     - intake station (``descI_data`` and valid)
   * - 1
     - lane
     - descriptor input, field store write
   * - 2
     - lane
     - request output (``req_valid``, ``req_policy``, ``req_class``)
   * - 3
     - policy
     - request queue head or bypass register, with age; header arbitration
       follows in the same cycle
   * - 4
     - policy
     - header bank address (grant)
   * - 5
     - policy
     - header SRAM read
   * - 6
     - policy
     - raw code word with its syndrome and overall parity
   * - 7
     - policy
     - corrected header into the list queue or its bypass; list arbitration
       follows
   * - 8
     - policy
     - list pair address (grant); credit return register
   * - 9
     - policy
     - list SRAM pair read
   * - 10
     - policy
     - response register of the lane, through a one-hot select of the four
       pairs' read data
   * - 11
     - lane
     - response input; template SRAM address
   * - 12
     - lane
     - template read, slot map
   * - 13, 14
     - lane
     - crossbar, two stages
   * - 15
     - lane
     - beat 0
   * - 16
     - lane
     - beat 1; top output station takes beat 0
   * - 17
     - top
     - output station presents beat 1

Credits
-------

The intake station of lane I holds that lane's credits (``CREDITS`` = 6). It
spends one on each descriptor it takes and gets one back for each pulse of the
lane's ``desc_credit``. The policy pulses ``reqI_credit`` when the lane's
request wins its list pair (edge 8); the lane registers it (edge 9) and drives
``desc_credit`` from that register, and the intake station counts it at edge
10. A credit therefore comes back 10 cycles after its descriptor was taken, and
the intake station's ready register, computed at that edge, allows the next
transfer at edge 11. The loop is 11 cycles; at one descriptor every two cycles
it needs ceil(11 / 2) = 6 credits. Each station added on the request, credit
or descriptor path adds a cycle to the loop, and the credits are recomputed.

Queue depths follow: each request queue and each list queue in the policy
holds ``QUEUE_DEPTH`` = ``CREDITS`` = 6 entries, since a lane never has more
requests in the policy than credits. The lane's field store holds the fields
of every descriptor from edge 1 until its beat 0 (edge 15): at most 6 before
their list grant and at most 4 after it (responses to a lane are at least two
cycles apart, and the store entry leaves 7 cycles after the grant), so
``STORE_DEPTH`` = 10.

Resets
------

The top synchronizes ``rst_n`` and registers the result twice before the
partitions' ``rst_n`` ports, and every partition registers it once more. Lanes
2 and 3 take their copy from their south station, which registers the same
synchronizer output as the other partitions' copy. The lanes and the policy
therefore leave reset four ``clk`` edges after ``rst_n`` rises, together with
the intake stations' ready.

Error headers (invalid or uncorrectable) take their place in the list queue,
win a list grant like any other, return their credit at that grant and count
for the mask. A lane's grant reads only the banks that the list needs: the
even bank for an ok header with a length of 1 to ``LIST_DEPTH``, and the odd
bank as well for a length above 8. An error header or a bad length reads
neither, while table commands read and write both. Overflow is found later, in
the lane, so such a list is read like any other. The response register loads
only the uSIDs whose bank was read, so the uSIDs at or past the length, and
every uSID of an error response, keep the values of an earlier response.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset, active low, already synchronized by the
       top
   * - ``desc_valid``
     - in
     - 1
     - descriptor from the intake station
   * - ``desc_data``
     - in
     - 64
     - descriptor
   * - ``desc_credit``
     - out
     - 1
     - one credit returned to the intake station
   * - ``req_valid``
     - out
     - 1
     - lookup request
   * - ``req_policy``
     - out
     - 10
     - policy number; holds the last request's between valids
   * - ``req_class``
     - out
     - 2
     - class; holds the last request's between valids
   * - ``req_credit``
     - in
     - 1
     - the request won its list pair
   * - ``resp_valid``
     - in
     - 1
     - lookup response
   * - ``resp_status``
     - in
     - 2
     - 0 ok, 1 invalid, 2 uncorrectable
   * - ``resp_length``
     - in
     - 5
     - list length
   * - ``resp_change``
     - in
     - 15
     - block change map, bit i - 1 for uSID i
   * - ``resp_template``
     - in
     - 8
     - template index
   * - ``resp_list``
     - in
     - 256
     - uSIDs 0 to 15
   * - ``rw_valid``, ``rw_last``
     - out
     - 1
     - rewrite beat to the output station
   * - ``rw_data``
     - out
     - 256
     - rewrite beat
   * - ``tbl_*``
     - in, out
     -
     - table bus, below
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains of the lane

Policy ports
------------

``reqI_*``, ``respI_*`` and ``reqI_credit`` for I = 0 to 3, with the widths of
the lane ports above (``reqI_credit`` is an output of the policy), ``tbl_*``,
``clk``, ``rst_n``, ``scan_en``, ``scan_in[5:0]`` and ``scan_out[5:0]``.

Table bus
---------

The top's table controller drives one bus to the policy and one to each lane,
with the same fields; only the target's ``tbl_valid`` is high. It sends the
entry as 64-bit STAGE pieces into a staging register in the partition, then
one operation. The partition answers with ``tbl_done`` once the operation has
ended, after any read words. The buses to and from lanes 2 and 3 pass a south
station of the top (``u_south_station2``, ``u_south_station3``), which
registers all the fields of one direction together. Such a lane sees the
controller's sequence one cycle later, and the controller sees its answer one
cycle later. The station loads the fields only with the lane's ``tbl_valid``
(and in reset), so ``tbl_op``, ``tbl_index``, ``tbl_piece`` and ``tbl_data`` of
lanes 2 and 3 hold the last fields sent to that lane until its next
``tbl_valid``, where lanes 0 and 1 and the policy see every field the
controller sends. Likewise the station and the controller take a read word only
with its ``tbl_rvalid``.

Controller to partition:

.. list-table::
   :header-rows: 1

   * - field
     - policy width
     - lane width
     - meaning
   * - ``tbl_valid``
     - 1
     - 1
     - an operation this cycle
   * - ``tbl_op``
     - 3
     - 3
     - 0 STAGE, 1 WRITE, 2 READ, 3 CLEAR, 4 SNAPSHOT, 5 CONFIG (policy only)
   * - ``tbl_table``
     - 1
     -
     - 0 header, 1 list
   * - ``tbl_index``
     - 10
     - 8
     - entry
   * - ``tbl_piece``
     - 2
     - 1
     - STAGE: which 64-bit piece of the staging register
   * - ``tbl_data``
     - 64
     - 64
     - STAGE: the piece; CONFIG: the settings in [17:0]

A header WRITE takes staging piece 0 as {mask[6:0], data[56:0]}. A list WRITE
takes pieces 0 to 3 as uSIDs 0 to 15, a template WRITE pieces 0 and 1.

Partition to controller:

.. list-table::
   :header-rows: 1

   * - field
     - policy width
     - lane width
     - meaning
   * - ``tbl_rvalid``
     - 1
     - 1
     - one read word
   * - ``tbl_rdata``
     - 32
     - 32
     - read words in order from bit 0 of the entry: 2 for a header (corrected
       data with the stored check bits), 8 for a list, 4 for a template, 2
       for a snapshot
   * - ``tbl_done``
     - 1
     - 1
     - the operation has ended; a pulse of one cycle, after the last read
       word
   * - ``tbl_uncorrectable``
     - 1
     -
     - with ``tbl_done`` of a header READ: the word had a double error

The controller sends one operation at a time and waits for ``tbl_done`` after
every operation but STAGE. WRITE, READ and CLEAR in the policy go through the
bank arbiters as requester 4. In a lane, template writes and reads use a cycle
without a lookup, and one comes at least every other cycle. A lookup keeps its
cycle even where it leaves the template memory unread.

A header WRITE or CLEAR ends only after every lookup that had read its header
before the write has read its list.
