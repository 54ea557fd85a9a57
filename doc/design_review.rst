Design review
=============

Each row is a case that broke the plan when it was worked through step by
step, with the fix now in the plan and the test or run that covers it. Rows R1
to R11 come from the first architecture, rows S1 to S3 from a second pass over
the plan, rows A1 and A2 from the first synthesis and layout, row A3 from the
fabric reset's release, rows A4 to A7 from the signed-off layout of commit
7527174, rows B1 to B5 from the reports on release 1.0, rows C1 to C4 from the
review of the 1.1 GHz grade, rows H1 to H4 from the review of release 1.1,
rows P1 to P5 from the review of the power recovery, rows I1 to I6 from
the review of release 1.2, rows J1 to J5 from the review of release 1.3, rows
K1 to K3 from the review of release 1.4, and rows L1 to L8 from the review of
the plan for power recovery at the sustained rate.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four lanes take a descriptor for policy 0x2C5 (header bank 1) at edge 0.
       The bank grants one a cycle, so lanes 2 and 3 still hold their first
       request when the second arrives at edge 5, and one is lost. Waiting for
       a grant before each request halves the rate. A corrected header that
       loses its list pair has nowhere to wait either.
     - serious
     - In-order request and list queues for each lane, in which only the head
       competes and which are bypassed when empty. Credits come back at the
       list grant.
     - test=conflicts
   * - R2
     - Lanes 0 and 1 meet at header bank 1 and lane 0 wins. Lane 1's
       descriptor A1 slips a cycle but its next one, B1, does not, and B1's
       beat 0 reaches lane 1's output in the same cycle as A1's beat 1. The
       port has no ready, and one beat is lost. A table write that wins a bank
       does the same.
     - serious
     - A lane granted by any arbiter of a stage does not compete at that stage
       in the next cycle. Responses go through the in-order list queue, error
       responses included.
     - test=conflicts, test=updates
   * - R3
     - The platform's SRAM models OR a write into the old word, give X when
       the macro is not enabled and start as X. Moving policy 0x2C5 from list
       0x1A6 to list 0x059 stores a merged word, a clear changes nothing, and
       later lookups read X.
     - serious
     - The project's own model for each macro name: a write replaces the
       word, the old word is on the output during a write, the output is X
       when not enabled and the contents are unknown at power-up. It is used
       in every simulation. Read data is captured at the edge after the read.
     - test=updates, on RTL and on netlists
   * - R4
     - Software rewrites list 0x1B6 in place while policy 0x025 points at it.
       A lookup reads the old header at edge 5 and the new list at edge 9 and
       sends carriers that match neither policy. An entry sent over the narrow
       table bus in several writes tears the same way.
     - serious
     - Whole entries are staged in the owning partition and committed in one
       SRAM cycle. A policy changes by a new list at an unused address and
       then its header, and a header write ends only after older lookups have
       read their lists. Headers are cleared before lists. Read data returns
       on its own bus.
     - test=updates
   * - R5
     - A source holds valid high and fills the two-entry intake skid. From the
       third descriptor on, each waits two cycles after acceptance, and the
       latency is 20 cycles (23 with three stations) at full rate.
     - serious
     - The intake station takes a descriptor only in a cycle in which it
       moves to the lane at the next edge.
     - test=workload (FIGURE latency_max_cycles)
   * - R6
     - ``hresetn`` falls while a list crosses to the core. The request and the
       staging registers clear together, and the core, still sampling for 2 to
       3 ns, stores zeroed uSIDs 8 to 15. A header would get fresh check bits
       over a torn word. A core reset in the middle of a read clears held data
       that the fabric may still return with OKAY.
     - serious
     - Staging registers, command fields and held read data have no reset,
       and a reset clears only the handshake control. The core copies a
       command once. After its reset the fabric waits for the acknowledge to
       be low. Reads of held data get ERROR while the core is seen in reset.
     - test=reset_core, test=reset_fabric, test=reset_both
   * - R7
     - A command gets OKAY, ``rst_n`` pulses for its minimum length, and
       200 ns later STATUS looks as after a good write. The entry and the
       settings are lost without a trace.
     - serious
     - A sticky core-reset flag in the fabric domain, cleared by writing 1 and
       reset only by ``hresetn``, a result code for each command, and ERROR
       for commands that need the core while the flag is set.
     - test=reset_core, test=ahb
   * - R8
     - Beat 0 is on ``rw0`` from edge 16 and the core reset takes effect at
       edge 17. Beat 1 never leaves, and after the reset the next beat 0 is
       taken as the rest of the cut rewrite.
     - serious
     - The output station finishes a beat pair that has started and starts
       none once the reset is seen. One register of the station takes the
       synchronized reset, and its other registers follow that register.
     - test=reset_core, make bench-reset-skew
   * - R9
     - Header 37 has two list-address bits flipped and its lookups report
       uncorrectable. A partial write of its template index reads, merges and
       rewrites the word with fresh check bits, after which lookups use list
       address XOR 0x24 without an error.
     - serious
     - Only whole-entry writes, which do not read first. A lookup that finds a
       double error reports and counts it.
     - test=ecc
   * - R10
     - The clock budget of 250 + 300 + 40 ps is 590 ps before the 5% late
       derate, so the deepest sink of a south lane reads about 619 ps. The
       derate also adds about 48 ps of skew.
     - serious
     - 230 + 280 + 25 = 535 ps before the derate (562 ps derated), with the
       top's leaf trees inside the spread and 50 ps of skew before the derate.
       The clock script reports derated figures at SS with extracted
       parasitics.
     - clock script on every routed level and flat (``make clock-report-flat``:
       492.4 ps of insertion and 90.8 ps of skew on the layout of commit
       b36e26d)
   * - R11
     - The policy's macro rows stack to 126 um in a 127 um outline, with no
       halo or row margin between them, and the pin channels have no room for
       the hold buffers, about five per SRAM input.
     - minor
     - A policy outline of about 160 x 132 um with 2 um between the rows, 1 um
       halos and 4.8 um pin channels, redone from the first synthesis.
     - first floorplan and placement of the policy
   * - S1
     - A long CLEAR runs in the core and ``hresetn`` pulses. The fabric sees
       the acknowledge low and takes a header WRITE. The CLEAR then ends, and
       its acknowledge completes the WRITE, which never ran.
     - serious
     - The core's busy level is synchronized into ``hclk``. After ``hresetn``
       no command and no staging write is taken until busy and the
       acknowledge are both seen low. The minimum length of ``hresetn`` covers
       the path from a request to busy seen in the fabric.
     - test=reset_fabric
   * - S2
     - With free class weights, say 15 and 0, the saturated age of a low-class
       request cannot reach the rank of a fresh high-class one. Two high-class
       lanes taking turns on one bank then starve the low-class lane, and the
       table port, last in every tie, never writes.
     - serious
     - Weights are 3 bits, and a request whose age has saturated at 127 wins
       over every request with a lower age. Every wait is then bounded at 127
       cycles plus four grants, whatever the settings.
     - test=arbitration
   * - S3
     - Four credits do not cover the credit loop. A descriptor accepted at
       edge 0 wins its list pair at edge 8, its credit reaches the intake at
       edge 10 and the next acceptance is at edge 11. Each lane takes 4
       descriptors per 11 cycles, about 1,455 per 1,000 cycles for the block.
     - serious
     - Six credits (ceil(11 / 2)), queues of six and a field store of ten,
       worked out again for every station added on the loop.
     - test=workload (FIGURE headers_per_kcycle at least 2000)
   * - A1
     - The first synthesis gives 7,158 cells a lane (1,454 um2 with scan)
       against the 23,000 planned. At 48% the lane would be about 48 x 96 um,
       and two lanes with three channels of at most 12 um are then narrower
       than the policy band, whose eight list banks in one row set the die
       width at about 180 um. A 2:1 die, channels of at most 12 um and a lane
       at 48% cannot all hold.
     - minor
     - The "only plain channels of 12 um" reading was wrong: room beside the
       lanes may hold the top's own logic. The lane is sized for 48% (47.95 x
       93.96 um, 48.0% at the start), and the columns that each lane row
       leaves beside its lanes hold register regions of the top (stations and
       table port). The die is 171.7 x 342.9 um (58,882 um2).
     - floorplan check of every placed level (regions, columns, channels,
       utilization) and the top's die_area_um2 goal in its whole sign-off
   * - A2
     - With the header banks in the middle of their row, the policy's logic
       lies in two areas, and everything joining them crosses the SRAMs on
       M6, the only horizontal layer there. About 1,950 nets cross one cut
       and global routing overflows by 45,264 tracks.
     - serious
     - Header banks as facing pairs at the ends of their row with one logic
       region between them, M6 straps at 10.8 um, a 10% routing reserve on M5
       and M6, and the east strip kept free of cells. The outline is
       unchanged.
     - routed policy and its whole sign-off
   * - A3
     - The fabric side synchronizes the release of ``hresetn``, so for two
       ``hclk`` edges after it rises the slave is still in reset. A master
       that writes DATA in the first cycle gets OKAY, and the write is lost.
     - serious, since a hand-off can't carry a silent lost write
     - A wait flag that reads ``hresetn`` itself, and so is out of reset at the
       first edge after the rise, holds a transfer offered in the window with
       wait states and lets the slave take it at its first edge out of reset,
       with that edge's response (a DATA or CMD write then gets ERROR, because
       busy reads 1 after a fabric reset). The flag samples ``hresetn`` only
       together with an offered transfer, which an AHB-Lite master reset by
       ``hresetn`` can't start at the edge where it rises.
     - test=reset_fabric and test=reset_both assert on every transfer in the
       window that it is done, held and then done, or answered ERROR
   * - A4
     - The SRAMs have a typical view only (0.7 V, 25 C) and were timed at SS
       with 10% on their delays alone. The kit's own flops are 1.40 to 1.57
       times slower at SS than at TT, and their setup 2.0 times longer, so the
       header read paths had about 160 ps less than reported.
     - serious
     - Delay and check arcs of every SRAM scaled per corner by the kit's
       flop and buffer ratios to TT, with 5% OCV and 10% for the missing view
       (plan, "Timing at the corners"). The header ECC paths that this opened
       (-36.2 ps) came from parity trees mapped onto FAx1, which synthesis now
       leaves out.
     - whole sign-off of hes_lane and hes_policy, and flat timing
   * - A5
     - The lane took 2,356 hold buffers, a third of its cells: 1,280 on
       partition inputs (767 of them on the response list), 761 on scan
       hops, 310 before the SRAM, 5 inside. The platform's blanket bar on
       fractional drives kept the kit's HB delay cells from hold repair.
     - minor
     - HB1xp67 to HB4xp67 freed for hold repair. Counts by endpoint group
       before and after are in the run record "Hold repair at its causes".
     - hold report of every routed level
   * - A6
     - The constraints set no clock-path slew limit, and the lane's tree
       reached 86 ps at its SRAM's clock buffer, the policy's 94 ps in one
       gated branch and the top's 139 ps on a branch round the policy.
     - minor
     - 80 ps on every clock path of every level (plan, "Timing at the
       corners"), the SRAM clock buffer a size up, slew aims of 50 and 60 ps
       in the partitions, the top's gates sized up and its tree's wires
       bounded to 100 um.
     - clock report of every routed level and flat, at each corner and mode
   * - A7
     - Mutants survived the bench: lane 2 of 30 and 3 of 20, policy 2 of 30
       and 1 of 20, so those faults would pass every run.
     - minor
     - Killed by new bench sequences: lane 8 (the rewrites counter never
       saturating) by 65,600 descriptors a lane in test=packing, and lane 90 (a
       SNAPSHOT reloading while its op stays on the bus) by 16 SNAPSHOTs during
       overflow-only lookups in the same run. Equivalent at the block's ports,
       by argument and a bench probe, not by proof: lane 20 and 99 (a field
       store entry loading without a write) need ten descriptors in a store
       that the six credits keep at six or fewer; lane 94 (tbl_rdata changing
       while tbl_rvalid is low) is stored by the table controller only with
       tbl_rvalid; policy 2 (the CLEAR case also matching op 7) needs op 7 on
       the table bus, which the table port never sends; policy 23 (check bits
       loaded from the operation cycle) loads the same word, since a header
       WRITE carries its piece 0 data; policy 104 (age wrapping from 127) needs
       a head of age 127, and with weights of at most 7 and a shift of at most
       3 a head is granted by about age 69 (65 was the most that the
       arbitration run reached), so the age-127 rule itself can't be reached.
     - sign-off mutants of every level (lane 29 of 30 and 18 of 20, policy 28
       of 30 and 19 of 20, top 30 of 30 and 20 of 20)
   * - B1
     - No level held a spare cell, so any fix after tape-out would have needed
       new base layers.
     - serious
     - Groups of spare cells (gates, AOI/OAI, XOR, buffers, inverters, flops
       with and without reset, a clock gate) with their own tie cells, placed
       and fixed at the tap stage in every level, about 2% of its synthesized
       cells and within 30 um of every cell (plan, "Spare cells").
     - floorplan check of every placed and routed level (spares item)
   * - B2
     - There was no way to make a change by metal alone, and nothing to show
       that such a change leaves the base layers as they are.
     - serious
     - A scripted metal-only ECO stage on a level's routed database, which
       connects spare cells and reroutes only the touched nets, and ends with
       the equivalence of the changed netlist, a base-layer check of every
       instance and the level's sign-off.
     - the run record "Metal-only ECO trial" (the reset change of B3, made by
       metal on a layout with the 1.0 reset path)
   * - B3
     - Each intake station gated its ready with the core reset synchronizer's
       output, so the worst flat setup path at SS ran from that synchronizer
       across the die to desc3_ready (+38.6 ps, and +3.0 ps once the placement
       moved slightly).
     - serious
     - A reset synchronizer in each station for its ready, in the station's
       register region (plan, "Core reset alone"). The station's other
       registers still follow the core synchronizer, so ready rises no earlier
       than before. The worst flat path at SS is now a scan output of lane 3.
     - test=reset_core and test=reset_both assert that every ready drops at
       once and that each descriptor taken reaches its lane; flat timing
   * - B4
     - The top's LEF had its obstruction 27 nm below the die, from the grid's
       via stacks on a rail at the south edge, and listed the M8 strap ends and
       M1/M2 rail ends as supply pins.
     - minor
     - The channel rows on the south edge are removed, and the final stage
       keeps only the M9 straps as supply pins (integration notes, Outline and
       pins).
     - ``make check-lef``, which fails on the 1.0 views
   * - B5
     - The top's trunk reached the lanes' clock pins at 254 to 270 ps derated,
       over its 230 ps share, and nothing checked the share.
     - minor
     - The split stays. The top's clock report now fails a partition pin
       reached later than 241.5 ps derated (plan, "Clocks").
     - clock report of the top
   * - C1
     - On the 1.0 layout the table read copy from lane 2 left the lane 279.6 ps
       after its mean clock and took 564 ps of top wire and setup around the
       policy band. A lane copy that uses its whole 40% budget would then miss
       the top's 515 ps share at 0.909 ns by about 49 ps, while flat timing still
       passed, so the budget did not hold in every placed context.
     - serious
     - A station for each south lane (``hes_south_station``, in the lane's south
       register region) registers the table bus in both directions and the
       lane's reset copy. The bus report holds every top segment to its share at
       both grades and fails over it (plan, "Buses"; bus plan).
     - ``make bus-report`` at both grades, which fails on the release 1.1 layout
       timed at 800 ps; flat timing at both grades; the bench's template writes
       to lanes 2 and 3 pass through the stations, and the top's mutant check
       caught a stuck bit of a station's op field (test=conflicts)
   * - C2
     - The plan gave four cycles of latency room, but the deparser takes beat 1
       at the edge after the output station presents it, so the room is three.
       Two registers in the 11-cycle credit loop with six credits would give
       1,846 descriptors per 1,000 cycles.
     - minor
     - Three cycles of room in the plan. No register was added on the
       descriptor, response or credit paths, so the loop and the credits stay.
     - test=workload at both grades: 2000 per 1,000 cycles and 17 cycles, also
       in the 1.1 GHz sign-off's power run at 0.909 ns
   * - C3
     - The lane was placed at 50.3% with its spares against the 48% target, so
       any register added by retiming would fail the floorplan check.
     - minor
     - The floorplan check holds the design's cells alone to the starting
       target and gives the spares apart; an outline may grow inside the die if
       retiming adds cells. No level was retimed, and no outline changed.
     - floorplan check of every placed level (lane 49.6%, policy 52.5%)
   * - C4
     - The top's scan port budget was 20% of the period in the constraints but
       an absolute 0.2 ns in the configuration, so a 1.1 GHz configuration
       copied from it would fail the constraint check, and the scan paths were
       the top's worst (about -36.6 ps at 0.909 ns on the release 1.1 layout).
     - minor
     - The partition and scan port budgets are shares of the period
       (input_pct, output_pct) in both grades' configurations, written once by
       ``flow/grades.py``, and the top is laid out at 909 ps, where repair
       buffers the north-to-south scan routes.
     - sign-off of the top at both grades; flat timing
   * - H1
     - The flat timing excerpts still came from the 1.0 layout, so the
       release's flat paths appeared only in prose.
     - minor
     - The excerpts are renewed from the flat timing of each grade on the
       release layout.
     - ``runs/excerpts/flat_timing.txt`` and ``flat_timing_g1100.txt``
   * - H2
     - The top's spare groups sat in its register regions alone. In the
       release 1.1 top a repeater in the column beside the policy band was
       100.7 um from the nearest group, and the timing changes of a faster
       grade land on such repeaters. The floorplan check measured only the
       registers in the regions, so it passed.
     - minor
     - The tap stage adds groups until every free row site of the top is
       within 28.5 um of one (14 groups, plan "Spare cells"), and the
       floorplan check holds every standard cell of every level to 30 um.
     - floorplan check of the placed and routed top, which fails on the
       release 1.1 placement

   * - H3
     - The partitions' LEF views listed the M1 and M2 rail ends at their
       outlines as supply pins, which only the top's grid may read.
     - minor
     - The final stage of every level makes the straps that the next level
       joins its only supply pins (M5 in the lane, M6 in the policy, M9 at the
       top), and the LEF check holds each level to its layer. The partitions'
       views mark a point every 10 um along each strap, since the top's drop
       analysis took all of a strap's current at its middle and read 4.6%.
     - ``make check-lef``, which reports 784 problems on the release 1.1 views
   * - H4
     - The port budgets and the bus plan gave their figures from the 1.0
       layout.
     - minor
     - Both documents are renewed from the release layout at both grades, with
       the share of each segment.
     - ``make bus-report`` and flat timing at both grades
   * - P1
     - The wrapper's ICGx1 beside a 256x128 macro gives about 171 ps of delay
       and 329 ps of slew into the 25 fF clock pin at SS, against the 80 ps
       clock slew limit, and a gate shared by a list pair exceeds the largest
       gate's load limit.
     - serious
     - One gate for each macro, in its wrapper, and no gate of the weakest
       size on a pin. The lane's gate is resized to ICGx8DC after the tree,
       placed just outside the halo in front of the clock pin and fed one
       buffer above a leaf buffer (fed like a leaf, the pin came after every
       register and stretched the top's trunk to 265 ps). In the policy the
       tree builder drives each macro's pin from its ICGx1 gate through a
       BUFx12f of its own. Plan, "Clock gating".
     - clock report of each partition and flat: SRAM pins within the
       partitions' 294 ps (lane 232.0 ps, policy up to 269.6 ps), flat
       insertion 479.6 ps, skew 93.1 ps, clock-tree slew 72.2 ps at SS, trunk
       210.3 to 224.6 ps; hold at FF at sign-off of every level at both
       grades
   * - P2
     - With the macros gated, the policy's idle power would have to fall below
       the locked macro power and the macros' leakage that sign-off adds in
       every load, so "idle at most half of the workload" could not be met.
     - serious
     - The idle target is taken on the figures less the locked macro power,
       which the power report gives apart. A miss fails the report unless it
       stands in signoff/pending.
     - ``make power-report`` at both grades (idle, half and full load)
   * - P3
     - The top's power figure takes each partition at its own workload run, so
       a top run with no traffic still carries about 68 mW of partition
       power.
     - serious
     - Each load is a run of every level's own configuration, and the block's
       figure for a load is four lanes, the policy and the top's own cells.
     - ``make power-report``
   * - P4
     - A register-by-register check of the new RTL against release 1.2 fails
       at every gated macro and register.
     - serious
     - The check takes library clock gates as enables and, in a copy of the
       new RTL, puts each macro's clock pin on the free clock, which models a
       macro that ignores an edge while ``ce_in`` is low. A formal proof on
       each wrapper (every input free, ``scan_en`` included) shows that the
       gate passes every edge at which ``ce_in`` is high and adds none, and a
       check bound into the bench counts the same at every wrapper through
       table writes and resets. New register gates keep their registers' own
       load conditions, so they need no relaxation beyond the first.
     - ``make equiv-release`` (both directions, every level), ``make
       proof-gates``, ``make bench-gates``, all in CI
   * - P5
     - The IR analysis takes the gated activity plus the locked macro power,
       so the drop of release 1.2 no longer holds.
     - minor
     - The drop is measured again at both grades on the gated layouts.
     - sign-off of every level at both grades (ir): lane 0.19% and 0.21%,
       policy 0.33% and 0.36%, top 0.40% and 0.43% (VDD, 1.0 and 1.1 GHz)
   * - I1
     - The metal-only ECO trial's base took release 1.0's reset files, which
       lack the south stations, so the shipped ECO stage was not shown to work
       on the shipped database.
     - minor
     - The base is this tree with a patch in ``eco/`` that undoes the intake
       stations' reset synchronizers alone. The stage now reuses a base buffer
       left without loads for the south stations, since a chain of spare
       BUFx2 cells missed the reset bound by 95.5 ps.
     - ``make eco-base``, ``make eco-trial`` and the trial's sign-off at both
       grades, SIGNOFF PASS with the frozen check (run record "Metal-only ECO
       trial")
   * - I2
     - The power and drop table of the integration notes still gave release
       1.1 figures (94.06 mW, 1.60% and 1.68%) after release 1.2 measured
       93.9 mW, 0.56% and 0.58%.
     - minor
     - Every measured figure of the integration notes, the port budgets and
       the bus plan is taken from the release 1.3 record run at both grades,
       and each table names its run.
     - the record run of release 1.3 (``make signoff
       SIGNOFF_FLAGS=--record``), repeated by the release run
   * - I3
     - The top's drop read 4.6% with the partitions' straps alone, 1.6% with
       end slivers and 0.56% with a box every 10 um, so the figure rested on
       the view model.
     - minor
     - The top's drop was measured with boxes at 5, 10 and 20 um and at the
       top's vias, which is where the current enters. With boxes it reads
       0.39 to 0.45% whatever the pitch, 10 um reads within 0.1% of the vias
       at the partitions' pins, and the straps alone read 2.26%. From the
       bumps to each partition's worst cell the drop is at most 0.54%
       against the 3%.
     - ``make ir-study``; run record "Drop against the partitions' view
       model"
   * - I4
     - The README rebuilt releases 1.0 and 1.1 "beside the locked limits",
       but the lock now holds the 1.1 GHz limits and a bench that those commits
       lack or hold differently.
     - minor
     - The README says what the lock check gives at each release commit (1.1
       lacks the three 1.1 GHz limits files, 1.0 also differs in three bench
       files) and rebuilds 1.0 and 1.1 from a clone with no lock beside it,
       where the check has nothing to compare and each release is judged by
       its own limits and bench.
     - ``signoff lock`` at cd5283c, 2e1003a and ef92a71
   * - I5
     - Two ``*-failed.odb`` files stood in the top's results after the final
       layout. They were left by a detailed placement and a global route that
       failed during the first top layouts, and nothing removed them.
     - minor
     - Every stage rule removes such a file before its stage runs and fails
       when the stage leaves one.
     - the stage rules of the layout, seen to fail on a hook that catches a
       placement error
   * - I6
     - Five surviving mutants were argued equivalent, not proved.
     - minor
     - Each survivor is decided with the equivalence checker from reset
       against the unmutated level. Of release 1.2's six only policy 104 is
       equivalent (now undecided, since the draw moved); five differ at
       their partition's ports, through inputs that the top does not drive
       that way. The new gates moved the draw and added five survivors. The
       locked testbench could take no better test, so the sixteen open ones
       stand in ``signoff/pending``.
     - ``make mutant-proofs``; run record "Mutant proofs"

   * - J1
     - Release 1.3's power figures averaged the whole workload run, of which
       about 9,100 of 11,490 cycles are table set-up over the AHB port, while
       the targets are meant at the sustained rate of 2,000 descriptors per
       1,000 cycles. "Targets met" did not hold while traffic runs.
     - serious
     - The workload prints its traffic window (``traffic_start_ns`` and
       ``traffic_end_ns``, first descriptor taken to last rewrite beat), the
       half load and idle cases print windows of the same length, and every
       configuration counts power, the per-instance table and the drop over
       it. The power report fails on a run with no window or a window shorter
       than its traffic. On the 1.3 layouts the block draws 90.22 mW at
       1.0 GHz and 98.95 mW at 1.1 GHz, which misses 75 and 82 mW, and every
       level meets the idle target.
     - ``make power-report``, ``make power-report-check``; run record "Power
       at the sustained rate"; sign-off of every level at both grades
   * - J2
     - Thirteen surviving mutants were proved different at their partition's
       ports and had no better test, since the testbench was locked.
     - minor
     - New tests at the top kill lane 20 (template CLEARs after a WRITE, a
       READ and a SNAPSHOT, read back; the bench's clears had all come right
       after power-up, with the staging register still zero) and policy 27
       in all six slots (arbitration-order probes whose classes differ in
       bit 1). The other witnesses need inputs that the top never produces:
       lane 95 is proved equivalent at the top in two parts, policy 2 only
       while ``clk`` rises twice in each ``hclk`` period, and lane 21, 100,
       90 and policy 23 are argued out of reach but not proved at the top.
       Policy 97 and 106 are proved equivalent at the policy's ports by a
       second method, and 105 stays undecided. The draw gives lane 29 of 30
       and 17 of 20, policy 28 of 30 and 17 of 20.
     - ``make mutants-LEVEL``, ``make mutant-proofs``, ``make
       mutant-proofs-top``, ``make mutant-proofs-formal``; run record "Mutant
       proofs"
   * - J3
     - The SLVT share rose in a power release without a word (lane 0.89% to
       6.39%, top 6.50% to 14.57%, policy 7.73% to 6.61%), and typical
       leakage with it.
     - minor
     - The stages that swapped the cells were found from the 1.3 layouts'
       databases and logs. In the lane the repair after the clock tree made
       440 of its 646 SLVT cells, 398 of them buffers on ``scan_en``, which
       the flow leaves free and times against the input budget although
       sign-off holds it constant in every mode. At the top the repair on the
       global routes made 1,698 of 2,711, for a miss of the policy's response
       bus into lane 2 that only the budgeted views show. Given back, the
       share would be 2.45% in the lane and 5.83% at the top at unchanged
       slack. Recorded for the next power job; the design is frozen here.
     - run record "SLVT share of release 1.3"
   * - J4
     - The flat skew of 93.1 ps, flat hold of +6.7 ps, flat setup of +11.6 ps
       at 1.1 GHz and the policy's SRAM gates (ICGx1 and a tree buffer, not
       ICGx8DC beside the pin) were not named as open.
     - minor
     - Each stands in the README's open list with its figure, for the next
       power job. The design is frozen in this release.
     - the README's open list
   * - J5
     - The rebased ECO trial ran neither flat timing nor the scan flush on its
       changed top.
     - minor
     - Both ran at both grades on the trial's top: flat setup +93.7 and
       +2.7 ps (the rebuilt base had +94.6 and +3.6 ps on the same rewrite
       output), hold +4.8 ps, every port budget within, and the flush passed
       on all 26 chains.
     - ``make eco-flat-timing``, ``make eco-scan-flush``; run record
       "Metal-only ECO trial"
   * - K1
     - The proof of policy mutant 2 showed that, with ``clk`` stalled, a
       command aborted by a short core reset lets a following refused op 7
       reach the policy. Nothing told the integrator that the design relies
       on the clock ratio.
     - minor
     - The interface (section Resets) and the integration notes (section
       Clocks) require ``clk`` to rise at least twice in every ``hclk``
       period while a table command is outstanding, and give the failing
       sequence.
     - "Guayas-HES interface"; "Guayas-HES integration notes"; ``make
       mutant-proofs-formal`` (policy 2 with and without the clock
       assumption)
   * - K2
     - Four formal harnesses repeated one reset-window counter, and the table
       read harness repeated the top's wiring of the table controller and
       the south stations, so an RTL change had to be made twice.
     - minor
     - One reset-window module serves the lane table, policy table and queue
       harnesses, whose mutant tasks answer as before. The table read
       harness still copies the top's wiring; it now ties the south
       stations' new ``scan_en`` low as the top does.
     - ``make mutant-proofs-formal``
   * - K3
     - The mutant draw changes with the RTL of release 1.5, and lane 21, 100
       and 90 and policy 23 had no proof at the top, policy 105 none at all.
     - minor
     - The sign-off's mutant check and the mutant proofs are run again on the
       release 1.5 RTL; each survivor is killed by a new case where the top
       can reach it, or listed in ``signoff/pending`` with its answer.
     - ``make mutants-LEVEL``, ``make mutant-cases``, ``make
       mutant-proofs``; run record "Mutant proofs"
   * - L1
     - An ECC test header with two check bits flipped is uncorrectable, so no
       list bank is read, yet response groups clocked by the length alone
       would load the pair's stale outputs below the length. A bad length and
       an invalid header with a nonzero length do the same.
     - serious
     - A response group is clocked only where its own bank was read: the
       response is valid, its status is 0 with a length of 1 to
       ``LIST_DEPTH``, and the group's index is below the length. The
       interface makes every uSID of an error response free.
     - ``make proof-policy-release`` (its control with groups clocked by the
       length alone fails); the locked ``ecc`` case
   * - L2
     - Partition proofs that gave both releases one input did not compose to
       the top's ports, since release 1.4's lanes see release 1.4's policy
       and the new gates make release 1.5's buses hold.
     - serious
     - Each proof gives the two releases separate inputs, equal at every
       valid on the bits that the interface defines, release 1.5's holding
       between valids and release 1.4's free otherwise. The property taken
       of each input is proved where it is driven: the policy's response
       hold, the lanes' request hold and the top's stations.
     - ``make proof-policy-release``, ``make proof-lane-release``, ``make
       proof-top-release``, ``make proof-holds-lane-top``; run records "Power
       recovery at the sustained rate" and "Proofs of the lane and the top
       against release 1.4"
   * - L3
     - The plan's estimates were summed wrongly, and the named means cannot
       reach the target.
     - serious
     - The release 1.4 power is split by unit before any RTL change, each
       step is sized again from that table (8.1 to 8.6 mW against 15.4 mW
       at 1.0 GHz) and the further means that it shows are named. The
       measured result and the shortfall stand in the run record and the
       README.
     - ``make power-report`` (units beside release 1.4's); run record "Power
       recovery at the sustained rate"
   * - L4
     - The cut was sized at 1.0 GHz, where it is a smaller share than at
       1.1 GHz.
     - minor
     - The cut is sized at 1.1 GHz (16.95 of 65.08 mW), and every figure is
       given at both grades.
     - ``make power-report`` at both grades
   * - L5
     - Overflow is found in the lane's slot map, not at the list queue's head.
     - minor
     - An overflow header reads the banks that its length needs; only an
       invalid, uncorrectable or bad-length header reads none.
     - ``make proof-policy-release``
   * - L6
     - The gate checks were tied to the edge of use, which a correct design
       fails (the lane's response capture loads at edge 11 and is used at
       edge 12), and were to go into the locked bench.
     - minor
     - Each new gate is checked open at every edge where its register loads
       a value that release 1.4 later uses, and where its macro is read or
       written, through table commands, reset and scan, by proofs and by
       assertions bound to the RTL outside the locked bench. Each check is
       seen to fail on a bad copy.
     - ``make proof-policy-gates``, ``make proof-gates-lane-top``, ``make
       bench-gates``, ``make bench-gate-checks``
   * - L7
     - Dropping a template read could let a waiting table write win the
       template SRAM a cycle early.
     - minor
     - The lane keeps its claim on the template SRAM in every cycle where
       release 1.4 took it, and drops only the macro's enable.
     - ``make proof-lane-release`` (with its hazard covers); the locked
       ``updates`` case and the case ``template_reuse``
   * - L8
     - Moving the lanes' SRAM pins later spends hold margin on the macros'
       inputs, and hold was missing from the closure list.
     - minor
     - Hold at FF at both grades is in the closure list, and hold buffers on
       the macros' inputs are counted against the clock tree step.
     - ``make hold-report-LEVEL``, ``make flat-timing``; sign-off of every
       level at both grades

The test names are those of the runs of the bench in tb/guayas_hes_tb.sv.
