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
   * - first placement (first_placement.rst)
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
     - 9156453 and the work tree's layout flow
     - hes_policy
     - sign-off
     - +53.3
     - 0
     - +7.5 (FF)
     - 0 over the tracks, 6 gcell edges over the reserve
     - 0
     - 3,383
