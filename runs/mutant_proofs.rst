Mutant proofs
=============

The sign-off mutants check of release 1.2 left six mutants alive in the
partitions: lane 20, 99 and 94, and policy 2, 23 and 104. Row A7 of the design
review argues that each one is equivalent at the block's ports. We decided
each of them with the equivalence checker, against the level without the
mutant, and did the same for the survivors that the check draws on the current
main.

How the proofs run
------------------

``make mutant-proofs`` rebuilds each mutant as an edit of the RTL source. A
list under ``tests/cases/mutants/`` gives the sign-off number, the place, the
change and the lines that replace the original one, and ``tests/mutants.py``
makes the mutated copy of the level's sources. ``release_1_2.toml`` holds the
survivors of release 1.2 and ``main.toml``, the default, those of the current
main. A mutant that lives in one instance of a module (field store entry 7,
list queue 3) is selected in the copy by the generate index or by a parameter
that only that instance sets.

The golden of each proof is the mutated RTL, and the candidate is the
unmutated RTL synthesized by the project's synthesis script, because the
checker takes only a netlist of library cells as its candidate. The same job
with the unmutated RTL as golden runs first (``hes_lane_base``,
``hes_policy_base``) and must be equivalent, or no answer below would mean
anything.

Both designs start from reset. rst_n is held low for two ``clk`` cycles,
since each partition registers rst_n once before its reset tree, and from
then on every input is free but ``scan_en``, which is held low as in the
level's own equivalence target. Every output bit and every pin of the SRAM
macros is compared in every cycle. The candidate has to agree whatever value an
x of the golden takes, and each proof has 900 s on four threads. The checker
lists which registers the two reset cycles set. At release 1.2 they set all of
them (2,748 bits in the lane, 4,432 in the policy), so a mutant that changes
only unreachable state is proved equivalent. Exit 0 is taken as equivalent,
exit 1 as different with the checker's counterexample, and exit 2 as
undecided.

Four mutants that the bench kills are in each list as controls and must come
out different. Two of them use the same means of selecting an instance as the
survivors (field store entry 3 and list queue 3).

Surviving mutants
-----------------

The proofs ran on the RTL of release 1.2 (commit 96b8b0f) and on that of the
current main (490d617, unchanged at 5a3dbd8), which clocks the SRAM macros,
the lane's table staging register and the policy's queue slots through clock
gates. The mutated lines are the same in both, and the main numbers the six
as lane 21, 100 and 95 and policy 2, 23 and 105. Times are the checker's wall
time on a machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - first difference found
     - release 1.2
     - 490d617
   * - lane 20
     - field store entry 7 loads whenever the write pointer rests on it
     - ``rw_data[124]``, frame 35
     - different, 45.2 s
     - different, 13.5 s
   * - lane 99
     - the same in entry 6
     - ``rw_data[13]``, frame 36
     - different, 24.2 s
     - different, 16.1 s
   * - lane 94
     - ``tbl_rdata`` takes its word in every cycle, not only in SEND
     - ``tbl_rdata[0]``, frame 12
     - different, 11.1 s
     - different, 6.5 s
   * - policy 2
     - op 7 on the table bus starts a request, as CLEAR does
     - ``tbl_done``, frame 12
     - different, 23.6 s
     - different, 13.2 s
   * - policy 23
     - the check bits load from any operation with piece 0 except STAGE
     - header bank 0 ``wd_in[62]``, frame 10
     - different, 29.1 s
     - different, 12.1 s
   * - policy 104
     - the age of list queue 3's head wraps from 127 to 0
     -
     - equivalent, 346.2 s
     - undecided, 736.3 s

Policy 104 is proved on release 1.2. From reset, whatever the inputs, the wrap
never shows at an output or a macro pin, so this survivor is equivalent there,
as row A7 argues. On the main the checker stops without an answer, because its
search for a relation between the registers used up its share of the 900 s
budget. With a budget of 3600 s it gave up after 1122 s, having found neither
a proof nor a difference, and with registers that no reset sets chosen after
the reset it again ran out of budget. So it stays undecided on the main.

The other five differ at their block's ports. By the arguments of row A7,
each difference needs an input that the top never drives or an output that it
never reads at that time. In policy 2 the witness puts op 7 on ``tbl_op`` with
``tbl_valid`` after reset, an operation that the AHB port refuses at the top.
In policy 23 the check bits are no longer loaded by the STAGE of piece 0 but
by the other operations with piece 0, so the witness writes header bank 0 with
check bits of other data. Lane 94's ``tbl_rdata`` changes while ``tbl_rvalid``
is low, and the table controller takes it only with ``tbl_rvalid``. In lanes
20 and 99 a field store entry loads without a write, and its fields reach the
rewrite. These five are therefore proved different at the level where they
live. That they stay hidden inside the chip rests on the arguments of row A7
alone.

New survivors on the main
-------------------------

The sign-off mutants check, run again on 490d617 (``--only mutants``), no
longer draws what it drew at release 1.2. The new clock enables add
expressions to ``hes_lane_table`` and ``hes_policy_queue``, new mutants enter
the draw and shift the numbers after them, and the six survivors above are
joined by five new ones. The figures drop from lane 29 of 30 and 18 of 20 to 28 of 30 and 17 of
20, and from policy 28 of 30 and 19 of 20 to 27 of 30 and 17 of 20. The bars
(26 and 14) are still met.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer on 490d617
   * - lane 20
     - the CLEAR term of the command match inverted in the staging register's
       clock enable, so the gate opens for every command but CLEAR
     - different, 9.2 s, at the template SRAM's ``wd_in[59]`` in frame 12
   * - lane 90
     - ``start`` taken as 1 in the staging register's SNAPSHOT load
     - different, 6.4 s, at the template SRAM's ``wd_in[126]`` in frame 14
   * - policy 27
     - bit 9 (class bit 1) of the value written into a slot of header queue 2
       inverted
     - different in each of the six slots, 14.1 s to 15.3 s, first at a
       ``reqN_credit`` output in frames 20 to 38
   * - policy 97
     - rst_n inverted in the clock enable of slot 3 of header queue 2
     - undecided, 643.1 s
   * - policy 106
     - the reset term of the clock enable of slot 4 of list queue 0 taken as 0
     - undecided, 648.1 s

Policy 27's place names no slot of the generate loop, so each slot was proved
as a mutant of its own, and all six differ. The sign-off's change text for lane
20 names the whole match, but its mutated netlist inverts only the equality
with CLEAR, so the list gives that edit. Under it a CLEAR no longer zeroes the
staging register, and the witness shows the old word at the template SRAM's
write data. An edit that inverts the whole match, so that a STAGE no longer
loads the register, fails the bench's workload, updates, packing and mixed
runs in the simulator; why the bench's clear sequences miss the narrower
change was not looked into. Policy 97 and 106 leave a
slot without reset (15 and 43 registers unset), and choosing those registers
after the reset did not bring an answer either.

The controls came out different in 6.1 s to 15.4 s on both trees, and the base
proofs were equivalent in 1.3 s to 5.6 s. The checker's verdict lines and the
check's tables are in ``tools/logs/mutant_proofs.txt``, with the check failing
on a control reported equivalent and on an edit whose line the source lacks.

From 583be5a on, the gate latch in each SRAM wrapper (one in the lane, twelve
in the policy) is not set by reset, and its power-up state can show at the
macro's clock pin in the first cycles. The checker's default for such
registers was kept. With the stricter setting, which lets no power-up state
show, the lane's base proof fails on that pin.

What stayed open at release 1.3
-------------------------------

- Lane 21, 100, 95, 20 and 90 and policy 2, 23 and 27 of the main are proved
  different and need a better test. The main testbench is locked in this
  release, so no test was added. A bench of the partition itself, which drives
  its ports directly, would reach each witness.
- Policy 105, 97 and 106 of the main are undecided. Policy 105 was proved
  equivalent on release 1.2.
- ``make mutant-proofs`` fails until each of these is killed or proved, or
  stands in ``signoff/pending`` as ``LEVEL_mutant_NAME``, where NAME is the
  list's name without the level (``hes_lane_mutant_21``,
  ``hes_policy_mutant_27_slot_0`` and so on). A listed one is then reported as
  open.
- Whether release 1.2's five can show at the top's ports was not checked.
  That needs the whole chip flat, with both clocks and the table port's
  refusal of unknown operations, and no such proof was run.

Tests for the policy's survivors
--------------------------------

Policy 27 inverts bit 9 of the entry as it is written into a slot of lane 2's
request queue (``g_header_queue[2]``). That bit is class bit 1 of the copy of
the class that rides with the row to the list stage, while the header arbiter
ranks the request from a class register of its own. A slot is read only when
the lookup has waited at its header bank, so the wrong class shows only at the
list pair, and only when another lookup meets it there. The arbitration run's
order probes met at one header bank or at one list pair, never at both, and
the other runs check the order within each lane alone, which the mutant keeps.

The arbitration run now ends with probes of lookups that meet at both stages
(11e8bd4). In 24 of them a lookup of class 0, 1 or 2 loses its header bank to a
class 3 lookup of another lane, waits one cycle in its queue and meets, at its
list pair, a lookup of a third lane that was granted another bank a cycle
later. With class weights 1, 3, 5 and 7, the third lane's class has a weight
between those of the two classes that differ in bit 1 (class 1 for a lookup of
class 0 or 2, class 2 for one of class 1), so the wrong class turns the order
at the pair around. Every request moves its queue's write pointer, so six such
probes in a row on a lane put its waiting lookup in each of the six slots once.
Eight more probes send one to four lookups on every lane from two header banks
to one list pair, with random weights, shifts and classes.

The generator expects each order from ``lookup_order`` in the model, which
applies the rank rule at every bank and pair, masks a granted lane at every
arbiter of its stage in the next cycle, and starts the list arbitration four
cycles after the header grant (edges 4 and 8 in "Partition interfaces",
section Pipeline). The bench's order probe compares the lanes and take cycles
of the rewrites as they come out, as it does for one stage, so the bench
itself did not change. The run's first 806 operations and every other run are
unchanged.

Each slot's edit from ``main.toml`` fails the new arbitration run in the
simulator at the probe that puts a lane 2 lookup in that slot, and passes the
run of 2af876c. The unmutated RTL passes both.

.. list-table::
   :header-rows: 1

   * - mutant
     - first failing line of the arbitration run
   * - policy 27, slot 0
     - ``BENCH FAIL order probe: lanes and take cycles 0@0 2@0 3@1, expected
       0@0 3@1 2@0`` at cycle 26031
   * - slot 1
     - ``... 3@0 0@1 2@0, expected 3@0 2@0 0@1`` at cycle 26057
   * - slot 2
     - ``... 3@0 2@0 1@1, expected 3@0 1@1 2@0`` at cycle 25927
   * - slot 3
     - ``... 0@0 2@0 3@1, expected 0@0 3@1 2@0`` at cycle 25953
   * - slot 4
     - ``... 1@0 0@1 2@0, expected 1@0 2@0 0@1`` at cycle 25979
   * - slot 5
     - ``... 3@0 2@0 0@1, expected 3@0 0@1 2@0`` at cycle 26005

The sign-off mutants check of the policy (``--only mutants``) draws the same 30
and 20 mutants on both trees. On a clean copy of 2af876c mutant 27 survives,
and on 11e8bd4 the arbitration run catches it with the same line as slot 0, at
cycle 26039 of the sign-off's bench. The six slot mutants now claim "different"
in ``main.toml``, like the controls, and their rows left ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - 2af876c
     - 11e8bd4
   * - mutants caught, all
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - mutants caught, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - policy line and branch coverage
     - 99.76% (413 of 414), 97.06% (132 of 136)
     - the same
   * - top line and branch coverage
     - 99.5% and 98.3% (release 1.3)
     - 99.52% (1028 of 1033), 98.26% (396 of 403)
   * - arbitration run, simulated time
     - 24 us
     - 27 us
   * - the eleven sign-off runs, one after another
     - 4.2 to 5.7 s
     - 4.2 to 5.9 s

The run times come from one bench binary, alternating the two trees' cases
three times on a machine shared with other jobs, so they spread more than they
differ. The sign-off's own sum of the runs was 3.7 s on 2af876c and 5.4 s on
11e8bd4 under a heavier load, against its 40 s. The top's coverage on 2af876c
is the release figure and was not run again.

Policy 23 and 2 can't be reached from the top, and stay with the proofs there.

Policy 23 loads the header check bits from every operation with piece 0
except STAGE. The policy's table bus is driven by the table controller alone,
which sends a header entry as one STAGE of piece 0 and, in the next cycle, the
WRITE. The WRITE also carries piece 0, because the piece counter returns to 0
after the last piece, and the same 64-bit word, because the word comes from
the command copy, which loads once a command. Under the mutant the WRITE
itself loads the check bits from that word, an edge before the commit can
come, so the bank is written with the same word. A list WRITE ends in the same
way. Nothing can come between the STAGE and the WRITE: the controller runs
one command from its copy to its acknowledge, and the AHB port answers DATA
and CMD writes with ERROR while busy. A READ, SNAPSHOT or CONFIG does load
other check bits under the mutant, but between commands they reach only the
write data pins of the idle header macros, and the next header WRITE loads
them again before its commit (CLEAR zeroes them in both designs). A core reset
reaches the controller an edge before the policy and lasts at least 32
cycles, so a STAGE that the policy's reset clears is never followed by its
WRITE. After the reset the controller needs five edges to synchronize the
request and send a STAGE, and the policy leaves its reset one edge after the
controller.

Policy 2 lets op 7 start a request as CLEAR does. At the top the bus op is
STAGE or the controller's copy of CMD[2:0], taken when the AHB port raises
its request, and the port raises it only for a CMD write with an op from 1 to
5, a known table and a template index below 256. A CMD write of op 7 ends at
once with result 3 and raises no request. The word stays in CMD, but the next
command that raises a request replaces it in the same transfer, and CMD
writes get ERROR until that command has ended.

Tests for the lane's survivors
------------------------------

The sign-off mutants check on 2af876c left five mutants alive in the lane,
numbered 20, 21, 90, 95 and 100 in its draw (the main's numbers above), each
proved different at the lane's ports. We looked at each of them from the top's
ports. Only lane 20 can show there, and the ``updates`` run now kills it.

Lane 20 and the template clears
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A template CLEAR writes the lane's staging register into all 256 entries, so
the CLEAR itself has to zero that register when it starts. Under lane 20 the
register's clock gate stays shut for a CLEAR, and the table is filled with
whatever the register held last. The bench's only template clears were the
first template commands of ``updates``, right after power-up, when the
register still held its reset value of zero. The mutant then wrote zeros, as
the design does. The wider edit that inverts the whole match also stops every
STAGE, so each WRITE stores a stale word, which is why that one failed four
runs and the narrow one failed none.

``updates`` now ends with three clears on each lane, each right after a
command that loads the staging register: a WRITE, a READ of a written entry
and a SNAPSHOT of the lane's counters. After each clear, READs of the cleared
table (entries 0 and 255 and the written ones) are compared with the model,
as every READ of the bench is. The 223 operations before them are unchanged.

On a copy of the RTL with lane 20's edit, made by ``tests/mutants.py copy``,
the run fails in the simulator at the first READ after the first clear on
lane 0. The word read back is the template written just before the clear::

    RDATA    00000000000000000000000000000000acd70cc62001222820015cc42001c998
    expected 0000000000000000000000000000000000000000000000000000000000000000
  BENCH FAIL command 00000012: RDATA differs from the model (test updates, cycle 24253, 24253.407 ns)

The sign-off mutants check on 388d11e catches lane 20 in ``test=updates``
with the same line at cycle 24121 (its ``mutants/runs/20.log``).

We also generated the run with only the second clear, and with only the third
one, from a copy of the generator that was not kept. Each fails on its own,
with the entry that the READ had loaded and with the lane's counters
(``...00000768``) in place of zero. The unmutated RTL passes all three
versions.

Survivors that the top can't reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The other four need an input sequence at the lane's ports that the top never
produces.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - mutant
     - what the witness needs at the lane's ports
     - why the top never does it
   * - lane 21, 100
     - Entry 7 (6) of the field store reloads from the descriptor register
       while the write pointer rests on it. That only matters when the entry
       still holds a descriptor in flight, that is with all ten entries in
       use.
     - The intake station has six credits. A credit comes back at the list
       grant, and the descriptor that it lets in reaches the store at edge 13
       of the older descriptor at the soonest, the same edge at which the
       older one leaves it. So the store holds at most six entries, and the
       entry under the write pointer is always free.
   * - lane 90
     - Op SNAPSHOT on the table bus in the CAPTURE cycle of a template READ,
       so that the staging register takes the counters instead of the entry.
     - The table controller sends one command at a time and holds the bus's
       op still from the READ's operation cycle until the lane's
       ``tbl_done``. The lane sees READ in its CAPTURE cycle.
   * - lane 95
     - ``tbl_rdata`` changes in cycles where ``tbl_rvalid`` is low. When
       ``tbl_rvalid`` is high it carries the same word as the design.
     - The table controller (and a south station on the way) registers
       ``tbl_rdata`` together with ``tbl_rvalid`` and stores a word only with
       its valid. Nothing else reads it.

A probe bound into the testbench for this study, which was not kept since
the sign-off bench may not reach inside the design, counted these conditions
in all four lanes over the eleven sign-off runs in the simulator. The field
store held at most 6 entries, no CAPTURE cycle had SNAPSHOT on the lane's bus,
and no template CLEAR met a staging register that was not zero until the new
clears. These four therefore need a proof at the top, flat from reset with
both partitions and the table port, and they stay in ``signoff/pending``.

Figures
~~~~~~~

The mutants and coverage figures are the sign-off's own (``signoff run
signoff/hes_lane.toml --only mutants`` and ``--only coverage``, three jobs),
on 2af876c and on 388d11e, which adds the clears. 2da04c4 changes only the
mutant list and ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - 2af876c
     - 388d11e
   * - lane mutants caught, all
     - 28 of 30
     - 29 of 30
   * - lane mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - lane survivors
     - 20, 21, 90, 95, 100
     - 21, 90, 95, 100
   * - lane coverage, lines and branches
     - 100% (330 of 330), 99.28% (138 of 139)
     - the same
   * - top coverage, lines and branches
     - 99.52% (1028 of 1033), 98.26% (396 of 403)
     - the same
   * - ``updates``, simulated time and CPU time
     - 24 us, 0.22 to 0.33 s
     - 31 us, 0.31 to 0.40 s
   * - the eleven sign-off runs, CPU time
     - 3.23 s and 3.66 s
     - 3.35 s and 3.73 s

The same check on 8dac819, whose cases are those of 388d11e, caught 30 of 30
and 20 of 20 at the top and 27 of 30 and 17 of 20 in the policy, the policy's
figures being those of 490d617 above. It was not run on the top or the policy
at 2af876c.

The run times come from one build of the lane's sign-off bench, which ran the
old and the new ``updates`` cases in turn, twice, on a machine shared with
other runs. The sign-off bench check passed on 2da04c4 for the lane, the
policy and the top, with its simulation figure at 5.6 s, 4.8 s and 3.1 s
against the 40 s limit (3.8 s for the lane on 2af876c, at a lighter load).

The lane's mutant proofs (``make mutant-proofs-hes_lane``) ran on 2da04c4. The
base proof was equivalent in 3.0 s, lane 20 came out different in 10.3 s as
its new claim says, lane 21, 100, 95 and 90 came out different and are listed
as open, and the controls 6 and 97 came out different. The policy's proofs
were not run.

Proofs at the top
-----------------

Lane 95 and policy 2 differ at the ports of their partition, but by row A7 each
witness needs an input that the top never produces: lane 95 changes ``tbl_rdata``
while ``tbl_rvalid`` is low, and policy 2 needs op 7 on the table bus, which the table
port refuses. We asked whether either can show at the top's ports, first with the
equivalence checker on the whole top and then, since it gave no answer, in parts with
SymbiYosys.

The whole top
~~~~~~~~~~~~~

``make mutant-proofs-top`` proves each mutant that ``main.toml`` marks ``top = true``
against the unmutated top. The golden is the mutated RTL of the whole top, with the
mutant in every instance of its partition's module as the sign-off places it (all four
lanes for lane 95). The candidate is the top's netlist joined with the netlists of both
partitions, about 54,000 cells and 16 SRAMs. Both resets are held low for six ticks of
``clk`` and ``hclk`` together, the fewest after which every register with a reset is set
(17,397 bits). From then on each clock may rise at any time, every input is free but
``scan_en``, which is held low, and all 1,096 output bits and 1,968 SRAM pins are compared
in every cycle. With two clocks the control rule is off, so glitches and crossings are
left to the sign-off's crossing check. Registers without a reset power up alike in both
designs, the checker's default: 549 bits that no port shows within 32 ticks (the table
controller's copy of a command and its held read words, and the table port's record of
a transfer that waits for the end of its reset) and 544 that a port may show (the table
port's staging words, CMD and RDATA). Each proof has 1,800 s. The recorded run had
three threads and took 2,449 s in all.

.. list-table:: ``make mutant-proofs-top MUTANT_THREADS=3``, RTL of 490d617 (``tools/logs/mutant_proofs_top.txt``)
   :header-rows: 1

   * - proof
     - claim
     - answer
     - first difference
     - s
   * - guayas_hes_base
     - equivalent
     - equivalent
     -
     - 9.0
   * - lane 95
     - equivalent
     - undecided
     -
     - 1183.9
   * - policy 2
     - equivalent
     - undecided
     -
     - 1176.5
   * - lane 106, control (``rw_valid`` inverted)
     - different
     - different
     - ``rw0_valid``, frame 20
     - 33.2
   * - policy 20, control (list queue 0 requests after reset)
     - different
     - different
     - list pair 0 ``ce_in``, frame 22
     - 33.1

Both survivors used up the share of the budget that the search for a relation gets. As
the points that differ the checker named the lanes' ``tbl_rdata`` registers (128 bits)
for lane 95 and bit 2 of the policy table's next state for policy 2. The two controls
show a difference a few cycles after reset. Controls on the table path need a whole
command over the AHB port, and in runs of the same job by hand, with three or four
threads, lane 97 and 109 and policy 95 came out undecided after 1,160 to 1,200 s. Policy 104, whose witness needs two
lookups that meet on a list pair, came out different at a list pair's ``addr_in`` in
frame 46 after 1,170 s, and policy 23, marked by hand, undecided after 1,175 s. Policy
23 joins these proofs when its entry gets ``top = true``.

The top in parts
~~~~~~~~~~~~~~~~

``make mutant-proofs-formal`` splits each claim into two parts, each proved by
SymbiYosys (abc pdr) on a block whose inputs are free, and runs a control of each part
that must fail (``tests/cases/mutants/formal.toml``). The clock gates are the bench's
model of the gate cell, ``scan_en`` is low, and each clock may rise at any solver step
unless a part says otherwise. Times are wall time on a machine shared with other runs.

For lane 95 the first part compares the lane's table port (``hes_lane_table``) with and
without the mutant, from two reset edges: every output agrees in every cycle, and
``tbl_rdata`` wherever ``tbl_rvalid`` is high. The second part takes the top's readers of
the lanes' read data, the table controller and both south stations wired as in
``guayas_hes``, twice, with every input shared but the lanes' read data, which agree only
where that lane's ``tbl_rvalid`` is high. Every output of the two copies agrees,
``read_data`` and ``read_uncorrectable`` from the first copied command on, since before it
they hold power-up words, which at the top are alike in both designs. Nothing else in
``guayas_hes`` reads a lane's ``tbl_rdata``, so by induction over the cycles the mutated
and the unmutated top agree at every port and SRAM pin.

For policy 2 the first part runs the top's own logic with both partitions cut out, so
that their outputs are free, and checks that after both resets the policy never sees
``tbl_valid`` with op 7. This holds while ``clk`` rises at least twice from one rising
edge of ``hclk`` to the next, as it does two or three times at 1.0 or 1.1 GHz against
400 MHz. The second part compares the policy's table port (``hes_policy_table``) with
and without the mutant, every input free but op 7 with ``tbl_valid``, and every output
agrees. The policy's ``tbl_valid`` and ``tbl_op`` reach that module unchanged, so policy 2
cannot show at the top while the clocks keep to their frequencies.

.. list-table:: ``make mutant-proofs-formal`` on the RTL of 490d617, one process, 4,560 s in all (``runs/excerpts/mutant_proofs_formal.txt``)
   :header-rows: 1

   * - mutant
     - part
     - answer
     - s
     - control of the part
     - answer
     - s
   * - lane 95
     - the lane's table port, ``tbl_rdata`` where ``tbl_rvalid`` is high
     - proved
     - 17
     - ``tbl_rdata`` in every cycle
     - fails at step 9
     - 6
   * - lane 95
     - the top's readers ignore read data while ``tbl_rvalid`` is low
     - proved
     - 751
     - read data differing in every cycle
     - fails at step 19 (``read_data``)
     - 227
   * - policy 2
     - the top never offers the policy op 7, two ``clk`` edges in each ``hclk``
       period
     - proved
     - 2
     - the same of CONFIG (op 5)
     - fails at step 46
     - 5
   * - policy 2
     - the policy's table port without op 7 on ``tbl_valid``
     - proved
     - 302
     - any op
     - fails at step 7
     - 27
   * - policy 2
     - the first part with free clocks (shown, not judged)
     - fails at step 36
     - 3
     -
     -
     -

Without the clock assumption the first part of policy 2 fails after 36 solver steps. A
short core reset aborts a command: the table port sees the reset, drops its request
and, since the core shows neither busy nor acknowledge, returns to IDLE. Software's
next CMD write carries op 7, which the port refuses but still writes into CMD. ``clk``
has not risen since the controller's synchronizer took the old request, so the
controller sees that request only now, copies CMD and sends op 7 to the policy. At the
specified frequencies the controller copies a command within two ``clk`` edges of its
synchronized request, and CMD changes no sooner than two ``hclk`` edges after the request
falls, so the copy always takes the legal command. The checker's model lets each clock
stall, so in that model policy 2 is not excluded at the top, and the handshake after an
aborted command depends on ``clk`` being the faster clock.

Undecided mutants, second method
--------------------------------

Policy 105, 97 and 106 were left undecided by the equivalence checker within 900 s on
the partition. ``make mutant-proofs-formal`` gives each a second attempt with
SymbiYosys.

Policy 97 and 106 each leave one queue slot without its reset. We compare that queue
(``hes_policy_queue`` with the data width of a header queue or a list queue) with and
without the mutant, every input free, from two reset edges. The one assumption is that
``granted`` is high only with ``head_valid``: in ``hes_policy`` each queue's ``granted`` is
its arbiter's ``win``, which needs the lane's request, and the request needs
``head_valid``. The queue's overflow assertion is left out, since the credits that keep
it are not modelled. abc pdr proved both without a bound, so the slot never shows
before it is written, and with free inputs that holds at the policy's ports too. The
control, policy 104 (the age step of list queue 3 made 0), fails at step 7. Policy 97
took 159 s and policy 106 1,077 s.

Policy 105 changes ``age_waited`` only where list queue 3's head has age 127, so the two
policies take the same steps until the unmutated one brings that age to 127. We
therefore checked on the unmutated policy, every port free and the SRAMs' read data free
in every cycle, that the head never reaches age 127 after a reset. The control claims
the same of age 20, which the head reaches at step 51 (181 s). No method decided the
bound:

.. list-table::
   :header-rows: 1

   * - method
     - answer
     - s
   * - abc pdr on the bound, ``make mutant-proofs-formal``
     - no answer, stopped by its time limit
     - 1,800
   * - abc pdr on the bound, an earlier run by hand
     - no answer, timing out again and again in its frame 15
     - 2,000
   * - smtbmc with yices on the bound, to at most 280 steps, by hand
     - no failure through step 93 (47 ``clk`` cycles), stopped
     - 947
   * - the equivalence checker on the partition as in ``make mutant-proofs``, with
       library clock gates taken as enables (a relaxation), one thread, by hand
     - undecided; policy 104 with the same job different in 24 s
     - 669

A bounded check that stops short of about 260 solver steps decides nothing here, since
the head needs 127 ``clk`` cycles of waiting to reach age 127, and each cycle takes two
steps in a model with a free clock. Policy 105 stays
undecided, and it was proved equivalent on release 1.2.

.. list-table:: answers of ``make mutant-proofs-formal``, judged as ``make mutant-proofs`` judges its own
   :header-rows: 1

   * - mutant
     - claim
     - answer
     - s
     - verdict
   * - policy 97
     - equivalent
     - equivalent
     - 159
     - as claimed
   * - policy 106
     - equivalent
     - equivalent
     - 1,077
     - as claimed
   * - policy 104, control
     - different
     - different
     - 2
     - as claimed
   * - policy 105
     - equivalent
     - undecided
     - 1,981
     - open, listed in ``signoff/pending``
   * - lane 95, at the top
     - equivalent
     - equivalent
     - 1,001
     - as claimed
   * - policy 2, at the top
     - equivalent
     - equivalent while the clocks keep to their frequencies
     - 339
     - as claimed

What stays open at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The checker does not decide lane 95 or policy 2 on the whole top within 1,800 s, and
  the parts decide them only as stated above: lane 95 with no clock assumption, policy
  2 only while ``clk`` rises at least twice in each ``hclk`` period.
- Policy 105 is undecided by both methods.
- Each of the five keeps its row in ``signoff/pending``, with the new answer, because
  the sign-off's mutants check still counts it as a survivor and ``make mutant-proofs``
  still gives its first answer.
- Policy 23 has not been proved at the top in parts.

What stays open
---------------

In release 1.4 the sign-off draws lane 29 of 30 and 17 of 20, policy 28 of 30
and 17 of 20, and top 30 of 30 and 20 of 20 (``make mutants-LEVEL`` in the CI
run of cd09789, and the release run). New tests at the top killed lane 20 and
policy 27 in all six slots. Eleven survivors stay in ``signoff/pending``, each
with its answer:

.. list-table::
   :header-rows: 1

   * - mutant
     - at the partition's ports
     - at the top's ports
   * - lane 21, 100
     - different
     - not reachable by the credit argument (at most six field store entries
       in use); no proof at the top was run
   * - lane 90
     - different
     - not reachable, since the table controller holds READ on the bus until
       ``tbl_done``; no proof at the top was run
   * - lane 95
     - different
     - equivalent, proved in two parts; the whole top undecided after 1,184 s
   * - policy 2
     - different
     - equivalent in two parts while ``clk`` rises at least twice in each
       ``hclk`` period; without that assumption op 7 reaches the policy after
       an aborted command; the whole top undecided after 1,177 s
   * - policy 23
     - different
     - not reachable, since the table controller sends each header WRITE in
       the cycle after its STAGE with the same word; the whole top undecided
       after 1,175 s, no proof in parts
   * - policy 97, 106
     - equivalent by the second method (the queue against itself)
     - follows from the partition
   * - policy 105
     - undecided by both methods
     - not run

Release 1.5
-----------

Release 1.5 adds a clock gate to most registers that load on a condition, lets the
lane skip template reads that the outcome does not use, keeps a copy of the last
template read, and loads the policy's response list one uSID at a time. The new
enables and reads bring new expressions into the draw, so we ran the sign-off's
mutants check again at each level on a6935b1, which holds all of the release's RTL
so far (``make mutants-LEVEL MUTANT_CORES=6``, one level at a time).

.. list-table:: The sign-off's draw, caught of 30 and of 20 in control logic
   :header-rows: 1

   * - level
     - release 1.4
     - a6935b1
     - survivors on a6935b1
   * - lane
     - 29 of 30, 17 of 20
     - 28 of 30, 16 of 20
     - 24, 25; control 90, 101, 102, 107
   * - policy
     - 28 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 10, 14, 24; control 97, 102
   * - top
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - none

Every level still meets the bars (26 and 14). The check set aside, by its own
rule and without proof, lane 1, 6 and 7, policy 12 and top 1, 5, 15, 30, 31 and
control 99, each of which only touches a RAM's idle pins, unused reads or scan.

Five of the survivors are old ones under new numbers: lane 25 and 101 are release
1.4's lane 21 and 100 (a field store entry that loads without a write), lane 90 is
the same SNAPSHOT load as before, and policy 14, 24 and 97 are release 1.4's policy
2, 23 and 97. Release 1.4's lane 95 is gone from the draw, because ``tbl_rdata`` now
sits in the command sequence's gated register and loads only in SEND. Policy 105 and
106 are not drawn either, but both edits still apply to the RTL, so they stay in the
list with their answers.

The new survivors and how we decided them:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - mutant
     - change
     - answer
   * - lane 24
     - the status term of ``template_needed`` stuck at 1, so a lookup of an error
       response reads its template
     - extra reads only: different at the template SRAM's ``ce_in``; the claim
       that the lane's table bus, memory writes and the crossbar's word for every
       lookup that uses its template stay equal is not yet decided
   * - lane 102
     - ``held_valid`` stuck at 0, so the held copy never serves a lookup
     - the same
   * - lane 107
     - the held copy stays valid through a committed write
     - killed by ``template_reuse`` in the simulator, outside the sign-off's runs
   * - policy 10
     - the gate of uSID 11 of lane 2's response stuck open
     - loads only bits that the interface leaves free: every field and every
       defined uSID proved equal at each response valid
   * - policy 102
     - the status term of ``carries_list`` stuck at 1 in the enable of uSID 11 of
       lane 0's response, so an error response of length 12 or more loads it
     - the same

Lane 107 in the template_reuse case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case writes and clears a lane's shared template while that lane keeps looking
it up, so a held copy that survives the write serves the old word. Cases are locked,
and the bench keeps its eleven sign-off runs, so the case can't kill the mutant in
the sign-off. ``make mutant-cases`` now runs it instead: each mutant with a ``case``
in ``main.toml`` is copied with its edit and simulated in that case, which must
first pass on the unmutated RTL. On lane 107 the run fails at the first lookup after
a write of the held template::

    BENCH FAIL lane 1: rewrite of descriptor 94 differs from the model (test template_reuse, cycle 6503, 6503.000 ns)

A list that claims the same case kills lane 24 fails the check, since lane 24 passes
the case.

Extra template reads, lane 24 and 102
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants only make ``lookup_read`` high more often. That signal drives the
macro's enable, ``template_valid`` (the crossbar's template gate) and the held copy,
and nothing else. The equivalence checker finds them different at ``ce_in``, as it
must, since it compares every macro pin. We therefore compared the lane's table port
with and without each mutant in SymbiYosys (``tests/formal/lane_template.sby``), with
one template memory shared by both copies. The memory is followed at one entry
chosen freely at power-up: a read of it returns the followed word, a read of another
entry returns a free word that is the same for both copies at one edge, and an idle
macro's output is free in each copy. The harness now follows one bit of that entry,
since every path from the memory to the crossbar treats its bits alike. The crossbar's template registers are modelled
as a word that loads the read data with ``template_valid``. From two reset edges, and
with at most one response every two cycles, which is what the policy sends a lane,
the two copies must agree in ``tbl_rvalid``, ``tbl_rdata``, ``tbl_done`` and the
memory's writes in every cycle, and in the crossbar's word two edges after every
response whose outcome uses the template (ok status, length 1 to 16). Four lemmas,
one per copy and stage, tie the held template's read data and then the crossbar's
word to the memory's word while the copy is valid, and all checks form one claim.
The control task also asks for the same macro enables, and must fail.

The template registers load at edge 13 and are read once, at edge 14, by the
crossbar's second stage and the header, both behind the result valid. The next
response comes two edges later at the soonest, so it can reload them at edge 15 at
the earliest. Equal words at edge 13 of every descriptor that uses its template are
therefore all that the rewrite sees, and the lane's outputs agree.

Response lists, policy 10 and 102
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants load uSID 11 of one lane's response where release 1.5 holds it: past
the length, or in an error response. The interface defines neither, and the lane
reads the response only with its valid. ``tests/formal/policy_response.sby`` compares
``hes_policy_response`` with and without each mutant, every input free, from two
reset edges. The grant flags, credit and response valid agree in every cycle, and
at each valid so do the status, length, change map, template and every uSID below
the length of an ok response of length 1 to 16. The control compares all sixteen
uSIDs at each valid and fails.

Coverage
~~~~~~~~

The sign-off's coverage check (``make coverage-LEVEL SIGNOFF_CORES=4``) passes at every
level on a6935b1, against bars of 90%:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.4, lines and branches
     - a6935b1, lines
     - a6935b1, branches
   * - lane
     - 100%, 99.3%
     - 100% (372 of 372)
     - 96.93% (158 of 163)
   * - policy
     - 99.8%, 97.1%
     - 99.77% (443 of 444)
     - 96.77% (150 of 155)
   * - top
     - 99.5%, 98.3%
     - 99.55% (1102 of 1107)
     - 97.30% (432 of 444)

The branches lost are the hold arms of registers whose new clock gate opens only
under the register's own load condition, so the arm can't be taken in a clocked
cycle: the lane's counters (``result_valid``), the field store's pointers (``write``,
``pop``), the slot map (``map_valid``), the table's staging register after CAPTURE,
and the policy's queue slots and table settings (``config_load``). The age hold at
127 in the queues and the table unit stays unreached, as before. The top leaves five
lines uncovered, as release 1.4 did (1028 of 1033), among them the default arms of
the policy table's, the AHB port's and the table controller's state machines.

Proofs rerun on a6935b1
~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-proofs-hes_lane`` and ``make mutant-proofs-hes_policy`` ran with
``MUTANT_THREADS=1``, then ``tests/mutants.py check`` on both results: 16 as
claimed, 12 open, none failed. Both base proofs were equivalent (2.2 s and 5.7 s).

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
     - first difference
     - s
   * - lane 25, 101
     - different
     - ``rw_data[120]``, frame 35; ``rw_data[13]``, frame 36
     - 17.3, 16.5
   * - lane 90
     - different
     - template SRAM ``wd_in[127]``, frame 14
     - 9.2
   * - lane 24, 102
     - different
     - template SRAM ``ce_in``, frames 8 and 12
     - 9.8, 8.9
   * - lane 107 (claims different)
     - different
     - template SRAM ``ce_in``, frame 27
     - 20.6
   * - policy 14, 24
     - different
     - ``tbl_done``, header bank 0 ``wd_in[62]``
     - 20.4, 21.8
   * - policy 10, 102
     - different
     - response list bits (free at the interface)
     - 18.2, 18.8
   * - policy 97, 105, 106
     - undecided
     -
     - 662.8, 744.4, 672.6

The controls (lane 20, 6, 97, 106 and policy 27 in six slots, 96, 104, 20) came out
different in 9 s to 20 s. ``make mutant-proofs-top MUTANT_THREADS=2`` gave the base
proof equivalent in 5.8 s, the controls lane 106 and policy 20 different in 25.6 s
each, and policy 14 undecided after 1,167 s, as release 1.4's policy 2 was.

Of ``make mutant-proofs-formal`` we ran parts, each in its own folder: policy 10 and
102 proved in 30 s and 33 s with both controls failing at the EVERY_USID check, and
queue 97 proved again in 225 s. The lane 24 control fails at the enable check in
7 s, while the lane 102 control gave no answer within about 30 minutes, so that
part is refused as it stands. Neither claim was decided: abc pdr gave no answer after
about 20 minutes on the first version of the harness, and a k-induction run of depth
14 on the bit-sliced one fails induction from an unreachable state, so the harness
needs further lemmas that tie the response pipeline to the held copy. Queue 106 and
104, the policy table parts of policy 14, the age bound of policy 105 and the top
parts of policy 14 were started but not finished within the time of this run.

The table read harness connects the south stations' new ``scan_en`` (low). With
release 1.4's lane 95 gone from the draw, no task runs it now.

What stays open at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Lane 24 and 102: the claim that only power changes is not yet proved. They stay in
  ``signoff/pending``.
- Lane 25, 101 and 90 and policy 24 have no proof at the top (review K3), and policy
  14 is decided at the top only by parts under the clock assumption.
- Policy 97, 105 and 106 are undecided by the equivalence checker, 97 and 106 proved by
  the second method on release 1.4, and 105 undecided by both.
- Lane 107 is killed only by a case outside the sign-off's runs, so the sign-off still
  counts it.
