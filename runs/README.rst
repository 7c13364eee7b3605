====
Runs
====

One line per run that decided something. WNS and TNS are setup figures at the
slow corner in mode func, hold is the worst hold slack at the fast corner,
overflow is global routing's, DRC is the detailed router's marker count, and
area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`001-first-synthesis`
     - 6dc6234
     - synthesis, LANES 15 and 9
     -
     -
     -
     -
     -
     - 36,841 and 29,952 cells
   * - :doc:`002-first-placement`
     - b9c95e6
     - detailed placement
     - +0.580
     - 0
     - not run
     - 190 (estimate)
     - not run
     - 660,696
   * - :doc:`003-scan-and-clock-tree`
     - 43b4d56
     - clock tree and repair
     - +0.159
     - 0
     - +0.050
     -
     -
     -
   * - :doc:`004-first-routed-signoff`
     - 55b03cb
     - routed, GDS, full sign-off
     - -5.542
     - -328.1
     - -0.279
     - 0
     - 0 (router), 1,040 (deck, NW.b1)
     - 698,140
   * - :doc:`005-macro-gap`
     - 55b03cb
     - global routing, stopped
     - +0.145 (clock tree)
     - 0
     - +0.048 (clock tree)
     - not converged
     - not run
     -
   * - :doc:`006-routed-signoff`
     - 81c6730
     - routed, GDS, full sign-off
     - -1.266
     - -26.72
     - -0.060
     - 0
     - 0 (router), 1 (deck, M2.b)
     - 709,110
   * - :doc:`007-layer-rc`
     - 008c9f2
     - layer RC measured on run 006's extraction
     -
     -
     -
     -
     -
     -
   * - :doc:`008-m2b-marker`
     - 09c56f7
     - cause of run 006's M2.b marker, trial reroute of one net
     -
     -
     -
     -
     - 0 (deck, 20 um window)
     -
   * - :doc:`009-column-stages`
     - c86daf7
     - global routing, stopped
     - +0.011 (clock tree)
     - 0
     - +0.050 (clock tree)
     - 25
     - not run
     - 686,661 (placement)
   * - :doc:`010-release`
     - 09c56f7, 7389bc4
     - routed, ECO, GDS, views, full sign-off (release)
     - -0.979
     - see record
     - +0.0075
     - 0
     - 0 (router), 0 (deck)
     - 742,970
   * - :doc:`011-eco-rounds`
     - 88ed98d, f19e5bf, f112b61
     - routed, ECO in three rounds, GDS, views, full sign-off (SIGNOFF PASS)
     - +0.183
     - 0
     - +0.026
     - 0
     - 0 (router), 0 (deck)
     - 742,765
   * - :doc:`012-power-breakdown`
     - 530e527 to 52d2c0e
     - clock gating; routed, ECO in three rounds, GDS, views, full sign-off
       (SIGNOFF FAIL: setup, electrical, port skew, models)
     - -0.948
     - -10.81
     - +0.055
     - 0
     - 0 (router), 0 (deck)
     - 742,146
   * - :doc:`013-release-attempt`
     - 247956a, 52d2c0e
     - fresh clone; stopped in the ECO's third round
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - :doc:`015-release`
     - b7089ec to 6ff5388
     - fresh clone; routed, ECO (six starts), GDS, views, full sign-off
       (last: SIGNOFF FAIL on one capacitance pin at 300.3 of 300 fF, and
       models and a pending row out of date)
     - +0.276
     - 0
     - +0.047
     - 0
     - 0 (router), 0 (deck)
     - 738,440
   * - :doc:`016-eco-margin`
     - cd3b778, e7ef0d9
     - fresh clone; routed (same database as runs 015 and 017), ECO with the
       2% electrical margin; stopped in views on the ECO's setup miss
     - -0.568 (ECO's extraction)
     - -0.568
     - +0.052
     - 0
     - 0 (router)
     -
   * - :doc:`017-release`
     - e7ef0d9, f26a58c, d1fd55f
     - fresh clone; routed, ECO, GDS, views, full sign-off (SIGNOFF PASS,
       release 1.2)
     - +0.259
     - 0
     - +0.047
     - 0
     - 0 (router), 0 (deck)
     - 738,669
   * - :doc:`019-eco-base`
     - 4f56143, 8df57db
     - candidate of 1.3 (revision cells, spares, decaps, stall distribution);
       stopped in detailed routing, 1,000 router violations at its 12th
       iteration
     - +0.054 (clock tree)
     - 0
     - +0.050 (clock tree)
     - 18 (allowed, five rounds); 0 at density 0.65 (trial)
     - not finished
     -
   * - :doc:`020-eco-base-candidate`
     - 292d4e3, c298072
     - candidate of 1.3 at density 0.65, fresh clone; routed, ECO, GDS,
       views, full sign-off (28 passed, ``rebuilt`` failed until its models
       were committed in 09b9756)
     - +0.235
     - 0
     - +0.046
     - 0
     - 0 (router), 0 (deck)
     - 754,239
   * - :doc:`021-release`
     - 5d0d922
     - release run of 1.3, plain fresh clone beside the locked files;
       routed, ECO, GDS, views, SIGNOFF PASS (30 passed), every database
       equal to run 020's
     - +0.235
     - 0
     - +0.046
     - 0
     - 0 (router), 0 (deck)
     - 754,239
   * - :doc:`022-rtl-fixes`
     - 08bb905 to 24064be
     - ready until the last transfer, ring runs dropped after reset, full
       stall group; global route at density 0.65 stopped with 11 overflows,
       then at 0.63 routed, ECO, GDS, views, SIGNOFF PASS (30 passed)
     - +0.408
     - 0
     - +0.018
     - 11 at 0.65; 0 at 0.63
     - 0 (router), 0 (deck)
     - 754,355
