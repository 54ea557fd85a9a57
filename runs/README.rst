Runs
====

One row a run that decided something. Slack is at SS in ps, from the stage
reached; area is standard-cell area in um2 as the run reports it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - first placement ("First placement of every level")
     - 68b949b
     - hes_lane
     - global placement
     - +91.5
     - 0
     - not timed
     - not routed
     - not routed
     - 1,454 (+2.1% from placement)
   * - first placement
     - 68b949b
     - hes_policy
     - global placement
     - -123.1
     - -2,007
     - not timed
     - not routed
     - not routed
     - +4.8% from placement
   * - first placement
     - 68b949b
     - guayas_hes
     - global placement
     - -81.4
     - -501
     - not timed
     - not routed
     - not routed
     - 798 added (+81%)
   * - re-floorplan of the policy
     - 0f5d2a0
     - hes_policy
     - sign-off
     - +53.3
     - 0
     - +7.5 (FF)
     - 0 over the tracks, 6 gcell edges over the reserve
     - 0
     - 3,383
   * - first route of the lane ("First routed lane")
     - ca9556b
     - hes_lane
     - sign-off
     - +100.7
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 1,786
   * - first route of the top ("First routed top")
     - 9270700
     - guayas_hes
     - detailed route, flat timing
     - +117.6 (top alone), +73.7 (flat)
     - 0
     - +13.2 (top), +11.9 (flat FF)
     - 0
     - 0
     - 1,815
   * - recorded sign-off of the lane (excerpts/hes_lane_signoff_pass.txt)
     - 2a7392a
     - hes_lane
     - SIGNOFF PASS
     - +100.7
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 1,786
   * - recorded sign-off of the policy (excerpts/hes_policy_signoff_pass.txt)
     - 2a7392a
     - hes_policy
     - SIGNOFF PASS
     - +53.3
     - 0
     - +7.5 (FF)
     - 0 over the tracks
     - 0
     - 3,383
   * - recorded sign-off of the top (excerpts/guayas_hes_signoff.txt)
     - 2a7392a
     - guayas_hes
     - SIGNOFF FAIL: structure (since allowed), ir, drc
     - +108.1
     - 0
     - +13.1 (FF)
     - 0
     - 16,155 V6 spacing markers in the grid
     - 1,815
   * - rebuilt top, recorded sign-off ("Top grid, budgets and clock at the pins",
       excerpts/guayas_hes_signoff_pass.txt)
     - 69d8965 (layout of 43dd723)
     - guayas_hes
     - SIGNOFF PASS
     - +110.4 (top), +60.4 (flat)
     - 0
     - +13.8 (FF), +9.4 (flat FF)
     - 0
     - 0
     - 1,921
   * - first try at the specification's utilization ("Floorplan at the
       specification's utilization"), lane 48.8 x 94.5 um
     - a trial of the outline before 9f8d01d, not committed
     - guayas_hes
     - global route
     - not timed
     - not timed
     - not timed
     - stopped: 1,296 lane pins off the M4 tracks
     - not routed
     - not routed
   * - hold repair trials on copies of the old layouts ("Hold repair at its
       causes")
     - 7527174
     - every level
     - global route
     - not judged
     - not judged
     - hold buffers: lane 2,356 to 331 with all fixes
     - not judged
     - not judged
     - not judged
   * - recorded sign-off of the lane at 48% (excerpts/hes_lane_signoff_closure.txt)
     - b36e26d
     - hes_lane
     - SIGNOFF PASS
     - +90.2
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 1,640
   * - recorded sign-off of the policy (excerpts/hes_policy_signoff_closure.txt)
     - b36e26d
     - hes_policy
     - SIGNOFF PASS
     - +65.5
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 3,354
   * - first sign-off of the top on the new outline
     - b36e26d
     - guayas_hes
     - SIGNOFF FAIL: ir (a VDD feed point off the M9 strap); the other 28
       checks passed
     - +103.3 (top), +38.6 (flat)
     - 0
     - +15.2 (FF), +12.6 (flat FF)
     - 0
     - 0
     - 2,030
   * - recorded sign-off of the top on the new outline
       (excerpts/guayas_hes_signoff_closure.txt)
     - a278abc (layout of b36e26d)
     - guayas_hes
     - SIGNOFF PASS, die 58,883 um2 within the 60,000 um2 goal
     - +103.3 (top), +38.6 (flat)
     - 0
     - +15.2 (FF), +12.6 (flat FF)
     - 0
     - 0
     - 2,030
   * - release run of the lane, clean clone ("Hand-off views and release
       1.0", excerpts/release_1_0.txt)
     - cd5283c
     - hes_lane
     - SIGNOFF PASS with the release bars
     - +90.2
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 1,640
   * - release run of the policy, clean clone
     - cd5283c
     - hes_policy
     - SIGNOFF PASS with the release bars
     - +65.5
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 3,354
   * - release run of the top, clean clone
     - cd5283c
     - guayas_hes
     - SIGNOFF PASS with the release bars, die 58,883 um2 within the goal
     - +103.3 (top), +38.6 (flat)
     - 0
     - +15.2 (FF), +12.6 (flat FF)
     - 0
     - 0
     - 2,030
   * - recorded sign-off of the lane with spares (release 1.1)
     - 2e1003a (layout of a239315)
     - hes_lane
     - SIGNOFF PASS, lock compared
     - +80.6
     - 0
     - +15.0 (FF)
     - 0
     - 0
     - 1,660
   * - recorded sign-off of the policy with spares
     - 2e1003a (layout of a239315)
     - hes_policy
     - SIGNOFF PASS, lock compared
     - +62.3
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 3,454
   * - recorded sign-off of the top with spares and station reset
       synchronizers
     - 2e1003a (layout of a239315)
     - guayas_hes
     - SIGNOFF PASS, lock compared, die 58,883 um2 within the goal
     - +36.1 (top), +44.7 (flat)
     - 0
     - +15.0 (FF), +12.7 (flat FF)
     - 0
     - 0
     - 2,136
   * - release run of the lane, clean clone beside the locked limits
       ("Release 1.1", excerpts/release_1_1.txt)
     - 2e1003a
     - hes_lane
     - SIGNOFF PASS with the release bars
     - +80.6
     - 0
     - +15.0 (FF)
     - 0
     - 0
     - 1,660
   * - release run of the policy, clean clone
     - 2e1003a
     - hes_policy
     - SIGNOFF PASS with the release bars
     - +62.3
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 3,454
   * - release run of the top, clean clone
     - 2e1003a
     - guayas_hes
     - SIGNOFF PASS with the release bars, die 58,883 um2 within the goal
     - +36.1 (top), +44.7 (flat)
     - 0
     - +15.0 (FF), +12.7 (flat FF)
     - 0
     - 0
     - 2,136
   * - metal-only ECO trial, the station reset change on a top with the 1.0
       reset path ("Metal-only ECO trial")
     - 2e1003a (base tree of cbc8e07)
     - guayas_hes.eco_trial
     - SIGNOFF PASS, frozen base layers with 0 changes, both planted faults
       caught
     - +64.9
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 2,070
   * - spare groups within reach at the top ("Spare cells within reach at the
       top")
     - 8e93af0
     - guayas_hes
     - routed at 0.909 ns, floorplan check passed, not signed off
     - -31.4 (top's own report)
     - -574
     - +15.2 (FF)
     - 3 tracks on 2 gcell edges
     - 0
     - 2,136
   * - release 1.1 layouts timed at 909 ps ("Closure at the 1.1 GHz grade",
       before)
     - 6ddab56 on the layouts of 2e1003a
     - hes_lane
     - sign-off slack check only
     - -10.4
     - not read
     - +15.0 (FF)
     - not rerun
     - not rerun
     - 1,660
   * - the same
     - 6ddab56 on the layouts of 2e1003a
     - hes_policy
     - sign-off slack check only
     - +19.3
     - 0
     - +14.0 (FF)
     - not rerun
     - not rerun
     - 3,454
   * - the same, and flat timing
     - 6ddab56 on the layouts of 2e1003a
     - guayas_hes
     - sign-off slack check only; flat timing
     - -54.9 (top), -39.7 (flat)
     - -244.7 (flat)
     - +15.0 (FF), +12.7 (flat FF)
     - not rerun
     - not rerun
     - 2,136
   * - first top at 909 ps, read stations only
     - 6140727
     - guayas_hes
     - routed, top's own report against the budgeted views
     - -9.4
     - -100.4
     - +14.0 (FF)
     - not kept
     - not kept
     - not kept
   * - top with the south stations, lane root BUFx16f
     - 5be66a9
     - guayas_hes
     - routed; flat timing +46.5 at 909 ps; trunk 251 to 260 ps derated
     - +24.2 (top's own report)
     - 0
     - +14.7 (FF)
     - not kept
     - not kept
     - not kept
   * - top with the pin map made in the database, first tree settings
     - f19d7a7
     - guayas_hes
     - routed; trunk 249.5 to 266.2 ps derated, over its share
     - +2.5 (top's own report)
     - 0
     - not kept
     - not kept
     - not kept
     - not kept
   * - recorded sign-off of the lane at 1.0 GHz ("Closure at the 1.1 GHz
       grade")
     - 9c59f8e (layout of b6bc1f9)
     - hes_lane
     - SIGNOFF PASS, lock compared
     - +109.0
     - 0
     - +15.9 (FF)
     - not read
     - 0
     - 1,673
   * - recorded sign-off of the lane at 1.1 GHz
     - 9c59f8e (layout of b6bc1f9)
     - hes_lane_g1100
     - SIGNOFF PASS, lock compared
     - +72.6
     - 0
     - +15.9 (FF)
     - not read
     - 0
     - 1,673
   * - recorded sign-off of the policy at 1.0 GHz
     - 9c59f8e (layout of b6bc1f9)
     - hes_policy
     - SIGNOFF PASS, lock compared
     - +76.4
     - 0
     - +15.4 (FF)
     - not read
     - 0
     - 3,440
   * - recorded sign-off of the policy at 1.1 GHz
     - 9c59f8e (layout of b6bc1f9)
     - hes_policy_g1100
     - SIGNOFF PASS, lock compared
     - +40.0
     - 0
     - +15.4 (FF)
     - not read
     - 0
     - 3,440
   * - recorded sign-off of the top at 1.0 GHz, and flat timing
     - 9c59f8e
     - guayas_hes
     - SIGNOFF PASS, lock compared, die 58,883 um2 within the goal
     - +145.7 (top), +126.5 (flat)
     - 0
     - +12.7 (FF), +12.0 (flat FF)
     - not read
     - 0
     - 2,320
   * - recorded sign-off of the top at 1.1 GHz, and flat timing
     - 9c59f8e
     - guayas_hes_g1100
     - SIGNOFF PASS, lock compared, die 58,883 um2 within the goal
     - +54.7 (top), +36.3 (flat)
     - 0
     - +12.7 (FF), +12.0 (flat FF)
     - not read
     - 0
     - 2,320
   * - release run of every level at both grades, clean clone beside the
       locked limits ("Closure at the 1.1 GHz grade", excerpts/release_1_2.txt)
     - ef92a71 (clone made at 9c59f8e)
     - all six configurations
     - SIGNOFF PASS with the release bars, every figure equal to the record
     - as recorded above
     - 0
     - as recorded above
     - not read
     - 0
     - as recorded above
   * - first gated layouts, each SRAM gate fed like a leaf buffer ("Power
       recovery", Clock tree with the gates)
     - 54e9da3
     - guayas_hes, flat
     - routed; top's clock report failed the trunk (248.2 to 265.3 ps against
       241.5)
     - +3.6 (flow, 909 ps)
     - 0
     - +22.9 (flow)
     - 0
     - 0
     - not read
   * - the lane's SRAM gate fed one buffer higher
     - a4a9d45
     - guayas_hes, flat
     - routed; trunk 211.6 to 219.4 ps, flat insertion 471.1 ps, skew 94.3 ps
     - not read
     - 0
     - not read
     - 0
     - 0
     - not read
   * - power recovery after global routing, taken back ("Power recovery",
       Changes)
     - 490d617 with the trial hook
     - hes_policy_g1100
     - slack, clocks and electrical checks; power within 0.002 mW of the layout
       without it
     - +20.7 (against +27.3)
     - 0
     - +18.7 (FF)
     - not read
     - not run
     - not read
   * - recorded sign-off of every level at both grades, worktree with an empty
       build folder ("Power recovery")
     - 5a3dbd8
     - all six configurations
     - SIGNOFF PASS, lock compared; power report failed on the four idle
       misses, which its commit did not list yet
     - lane +128.6/+81.9, policy +73.6/+21.3, top +115.3/+40.9, flat
       +102.6/+11.6
     - 0
     - +13.7 to +15.9 (FF), flat +6.7
     - not read
     - 0
     - lane 1,684, policy 3,525, top 2,398
   * - flat timing and scan flush of the ECO trial on the 1.3 top
       ("Metal-only ECO trial", Flat timing and scan flush of the trial's top)
     - 3b6dad8
     - guayas_hes.eco_trial, flat
     - every session passed at both grades, port budgets within; scan flush
       passed, 26 chains
     - +93.7/+2.7 (flat; base +94.6/+3.6)
     - 0
     - +4.8 (flat FF)
     - not read
     - not read
     - not read
   * - power over the traffic window on the release 1.3 layouts, eighteen
       power runs and the record of every level ("Power at the sustained
       rate")
     - de4a2aa
     - all six configurations
     - power and IR checks of the routed layouts, no layout rebuilt; block
       90.22 and 98.95 mW against 75 and 82 mW, in ``signoff/pending``;
       worst drop 0.99% in the policy at 1.1 GHz
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
   * - lane with the SLVT cells of its clock tree stage given back, the
       398 on the ``scan_en`` tree or all 440 ("SLVT share of release 1.3")
     - layout of 5a3dbd8, scripts of 2db9ca5
     - hes_lane, hes_lane_g1100
     - sign-off slack and power checks only; SLVT 2.45% or 2.04% (6.39% as
       routed)
     - +128.6/+81.9 (398), +89.2/+52.8 (440)
     - 0
     - +13.7 (FF)
     - not rerun
     - not rerun
     - not read
   * - top with the SLVT cells of its global route stage given back, the
       1,626 with 60 ps or more or all 1,698
     - layout of 5a3dbd8, scripts of 2db9ca5
     - guayas_hes, guayas_hes_g1100
     - sign-off slack and power checks only; SLVT 5.83% or 5.45% (14.57% as
       routed); all 1,698 fail the slack check at 1.1 GHz
     - +115.3/+40.9 (1,626), +85.5/-5.5 (1,698)
     - 0 (1,626), -5.5 at 1.1 GHz (1,698)
     - +14.3 (FF)
     - not rerun
     - not rerun
     - not read
   * - sign-off of the four partitions over the traffic window on the 1.3
       layouts, then the top's power and drop recorded with them ("Power at
       the sustained rate")
     - cd09789, record 64ee1e6
     - hes_lane, hes_policy at both grades; guayas_hes power and ir
     - SIGNOFF PASS at all four partitions; block 90.22 and 98.95 mW; top
       drop 0.560% and 0.615% VDD
     - lane +128.6/+81.9, policy +73.6/+21.3
     - 0
     - +13.7 to +15.9 (FF)
     - not read
     - 0
     - as in 1.3
   * - release run of release 1.4 at both grades, clean clone beside the
       locked limits (excerpts/release_1_4.txt)
     - 64ee1e6
     - all six configurations
     - SIGNOFF PASS with the release bars, every record check equal; power
       report PASS with the block's misses listed; routed DEFs identical to
       1.3's
     - as in 1.3
     - 0
     - as in 1.3
     - not read
     - 0
     - as in 1.3
   * - power by unit of release 1.4's window runs ("Power recovery at the
       sustained rate"): block 90.22 and 98.95 mW split by unit, macro
       accesses, the plan's steps sized again
     - 64ee1e6
     - all six configurations
     - power-only sign-off runs of the release run, read again
     - as in 1.4
     - as in 1.4
     - as in 1.4
     - as in 1.4
     - as in 1.4
     - as in 1.4
   * - attempts of release 1.5, power-only runs of the workload at both
       grades ("Power recovery at the sustained rate"): block 79.79, 78.98
       and 78.22 mW at 1.0 GHz
     - 25c0073, a6935b1, 528a881
     - all three levels
     - routed
     - met in the flow (the policy's second attempt missed only on the
       flow's own ``scan_en`` paths, since cut)
     - 0
     - met
     - 0
     - not read
     - as in the record runs
   * - record runs of release 1.5: whole sign-off of each partition at both
       grades with ``--record`` (SIGNOFF PASS each), the top's figures by a
       run of every check but coverage, mutants, gate-level simulation, RTL
       simulation, crossings and DRC
     - 0d322f6 (partitions), e368dd3 (top)
     - all six configurations
     - signed off (partitions); figures recorded (top)
     - lane +106.7/+70.3 ps, policy +99.6/+55.5 ps, top +112.7/+39.9 ps
     - 0
     - +15.1, +15.4 and +14.9 ps
     - 0
     - 0
     - as in 1.4
   * - proofs against release 1.4 ("Proofs of the lane and the top against
       release 1.4", "Power recovery at the sustained rate")
     - a6935b1 and later
     - lane, policy, top's own logic
     - RTL
     -
     -
     -
     -
     -
     -
   * - release run of release 1.5 at both grades, clean clone beside the
       locked limits (excerpts/release_1_5.txt)
     - d64b927
     - all six configurations
     - SIGNOFF PASS with the release bars, every record check equal; power
       report PASS with the block's misses listed; routed DEFs identical to
       the record layouts
     - as in the record runs
     - 0
     - as in the record runs
     - 0
     - 0
     - as in the record runs
   * - reset skew bench, one core reset register held an edge late at a time
       ("Core reset sampling at the output stations")
     - 7a2ed02 (fails), 68affcb and later (passes)
     - top
     - RTL
     -
     -
     -
     -
     -
     -
   * - record runs of release 1.6: the new top at both grades, every check but
       coverage, mutants, gate-level simulation, RTL simulation, crossings and
       DRC, beside whole sign-offs of the partitions at both grades
     - a63d743
     - top at both grades
     - figures recorded; partitions signed off, byte-identical to 1.5's
     - top +120.8/+29.8 ps
     - 0
     - +15.0 ps
     - 0
     - 0
     - 2,263.7 (+1.0%)
   * - release run of release 1.6 at both grades, clean clone beside the
       locked limits (excerpts/release_1_6.txt)
     - a63d743
     - all six configurations
     - SIGNOFF PASS with the release bars, every record check equal; power
       report PASS with the block's misses listed; routed DEFs identical to
       the record layouts
     - as in the record runs
     - 0
     - as in the record runs
     - 0
     - 0
     - as in the record runs
