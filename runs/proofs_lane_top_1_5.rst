Proofs of the lane and the top against release 1.4
===================================================

Release 1.5 holds registers and buses where release 1.4 let them follow their
inputs, skips template reads that a held copy serves, and gates the registers
behind new clock gates. Register pairing against release 1.4 fails on these
changes by design, so each is covered by a proof from reset at the ports of
the partition that holds it, as review finding L2 asks, and each new gate by a
check that it opens wherever release 1.4 loads a value that it uses later
(L6). This record gives how the proofs are built, what each one assumes and
where that assumption is proved, and their answers.

``make proofs-lane-top`` runs every group. ``tests/formal/lane_top_proofs.toml``
lists the runs, each a SymbiYosys task with the answer it must give, and the
runner fails on any other answer, a time-out included. The reference is the
RTL of release 1.4 (64ee1e6), taken from git at run time with its package and
modules renamed, so that the two releases elaborate side by side. Clock gates
become enables of the registers behind them (``formalff -declockgate``), and a
run stops if a gate is left over.

The proofs
----------

.. list-table::
   :header-rows: 1

   * - target and run
     - claim
     - inputs
   * - ``proof-lane-release``, ``lane_release``
     - the lane's outputs equal release 1.4's lane's wherever the interface
       defines them: ``desc_credit``, ``req_valid``, ``rw_*``, ``tbl_rvalid``,
       ``tbl_done`` and ``scan_out`` at every edge, ``req_policy`` and
       ``req_class`` at a request, ``tbl_rdata`` at ``tbl_rvalid``
     - separate for the two lanes: valids, credits and reset shared, data equal
       at a valid on the defined bits, release 1.4's free elsewhere; release
       1.5's descriptor held between valids and its uSIDs held unless read;
       responses two cycles apart
   * - ``proof-top-release``, ``top_release``
     - the top's own logic (stations, table controller, resets) equals release
       1.4's at the top's ports and at every partition port that it drives
     - the partitions and the AHB port are stand-ins; outputs defined at every
       edge shared, read words separate and equal at ``tbl_rvalid``
   * - ``proof-top-release``, ``top_ahb``
     - the AHB port's response, request and command equal release 1.4's, and
       its read data in every cycle that ends an OKAY read
     - shared; the bus's ``hready`` is the port's ``hreadyout`` during its data
       phase
   * - ``proof-holds-lane-top``, ``lane_holds``
     - the lane's ``req_policy`` and ``req_class`` hold between requests
     - free
   * - ``proof-holds-lane-top``, ``top_holds``
     - each intake station's descriptor and each south station's table fields
       hold between their lane's valids, and the controller's table fields
       between the valids of any of its targets
     - the partitions and the AHB port cut out, their outputs free
   * - ``proof-holds-lane-top``, ``lane_policy``
     - the policy's responses to a lane are two cycles apart, and each uSID
       holds unless the response is valid, carries a list and the uSID is
       below the length
     - free
   * - ``proof-gates-lane-top``, ``lane_gates`` and ``top_gates``
     - each new gate of the lane, the south stations, the table controller and
       the AHB port is open at every edge where release 1.4 loads a value that
       it uses later, and its test enable is ``scan_en``
     - free, resets and ``scan_en`` included

A held bus may change near a reset of the partition that it feeds. The top's
buses and the policy's uSIDs hold except in a cycle whose ``rst_n`` is low or
follows one of the three before with ``rst_n`` low, and the lane's proof
allows one cycle more. The lane's request holds except in a cycle that follows
one of the two before with ``rst_n`` low, as the policy's proof takes it.

The lane's proof takes of its inputs only what another proof shows of their
driver. The descriptor's hold comes from ``top_holds``, and the responses'
spacing and the uSIDs' hold from ``lane_policy``. It takes nothing of the
table bus between valids, because lanes 0 and 1 see the controller's fields
change when it addresses another target. The policy's proof against release
1.4 (``make proof-policy-release``) takes the request's hold from ``lane_holds``
and the table bus as free between valids.

Each copy of the lane has its own template macro, exact at one watched
address that the solver picks, so the proof covers every address. Any other
address reads as a fixed function of the address that both copies share:
two copies that read one address in one cycle get the same word, and a copy
reads the same word each time. A free read word shared between the copies
would not do, because the held copy serves a lookup with a word read some
cycles before, where release 1.4 reads the macro again. The two macros hold
the same words from the end of the reset window, since before it either lane
may write its power-up state. Read data follow the project's simulation model
of the macro at its own clock pin.

Answers
-------

The runs took main's RTL (last changed at fbfd00e, with the lane's and the
top's release 1.5 changes merged), through ``make proofs-lane-top`` on this
branch's merge of main (c6abae5): every group gave its expected answers, 23
of 23 runs. Release 1.4 against itself and the plain PDR ran before the merge.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - answer
     - time (s)
   * - ``lane_release``, k-induction with lemmas
     - main
     - proved
     - 192
   * - ``lane_release``, PDR without lemmas (``prove_plain``)
     - 64ee1e6 against itself
     - proved
     - 1,193
   * - ``lane_release``, PDR without lemmas (``prove_plain``)
     - lane15 branch head, the same lane
     - no answer after 90 minutes, stopped
     -
   * - ``lane_release_cover``
     - main
     - all three covers reached, steps 13 and 14
     - 8
   * - ``top_release``
     - main
     - proved
     - 618
   * - ``top_ahb``
     - main
     - proved
     - 14
   * - ``lane_holds``, ``top_holds``
     - main
     - proved
     - 1 and 4
   * - ``lane_policy``
     - main
     - proved
     - 74
   * - ``lane_gates``, ``top_gates``
     - main
     - proved
     - 1 and 1

The lane's proof closes by induction over six cycles once lemmas state what
the two lanes share: the registers that both load alike, the response fields
where their valid defined them, the uSID slots and template words where the
outcome carries a list, and release 1.5's held template, equal to the macro's
word of its index from the read until a write. The solver proves the lemmas
with the outputs. Without them PDR closed on release 1.4 against itself in 20
minutes but gave no answer on release 1.5.

Each proof fails on a bad RTL (``tests/formal/lane_bad.toml``):

.. list-table::
   :header-rows: 1

   * - run
     - bad RTL
     - fails at
   * - ``lane_release``
     - uSIDs past the length not masked
     - ``rw_data``, in 11 s
   * - ``lane_release``
     - an added held template copy that no write clears
     - ``rw_data`` after a WRITE of the template between two lookups, in 90 s
   * - ``lane_release``
     - release 1.5's copy kept across a committed write
     - ``rw_data``, in 251 s
   * - ``lane_release``
     - release 1.5's copy matched at the edge where a write commits
     - ``rw_data``, in 69 s
   * - ``top_release``
     - a south station that drops STAGE pieces
     - lane 2's ``tbl_data``, step 13
   * - ``top_ahb``
     - read data not loaded for a read that waited out the fabric reset
     - ``ahb_hrdata``, step 5
   * - ``lane_holds``
     - descriptor and request loading in every cycle (release 1.4 fails too)
     - ``req_policy``
   * - ``top_holds``
     - an intake station loading an offered descriptor; the controller's
       fields loading in every cycle (release 1.4 fails at the south stations)
     - the held bus
   * - ``lane_policy``
     - response groups clocked by the length alone (L1)
     - a uSID of an error response
   * - ``lane_gates``, ``top_gates``
     - response capture only for status OK; table sequence only at a command;
       south station without STAGE; AHB read data only for a read on the bus
     - the gate's check

Register pairing (``make equiv-release``) on the same RTL finds the lane
different from release 1.4 at 559 points in each direction and the top at 552
and 420, all of them points that differ by design, which the pairing's list
of such points names. The lane's are its held captures, the template enable
and the held template, which ``lane_release`` covers. The top's are the AHB
port's waiting transfer and read data, the south stations' table fields and
read words (and so lane 2's table inputs) and the table controller's read
words, which ``top_release`` and ``top_ahb`` cover.

The same binds run in the bench with ``make bench-gate-checks``: on main's
RTL all six cases pass with 51 checks and none missed, and ``make
bench-gate-checks-bad`` sees the south station without STAGE in 2 checks.

What is open or unchecked
-------------------------

The crossbar's template gate and the held template index have no load
condition in release 1.4, since they load only after a template read where
release 1.4 loaded the same word at every lookup. The lane's proof covers
them, and the gate checks do not. The top's proof ties ``hclk`` to ``clk``
once the AHB port is a stand-in, whose outputs are then free in every cycle.
The AHB port's proof takes the registers without a reset as equal in both
copies until its reset window ends. None of the proofs covers a 64-bit sum,
so the k-induction runs on Yices.

The controller's table fields are proved to hold between the valids of any
target, but no proof takes that now, since the lane's and the policy's proofs
take the table bus as free between valids.
