Runs
====

Each row is one run of the flow. A run that decided something has a record beside this table. WNS and TNS are setup
at SS in the functional mode, hold is the worst hold slack of the stage's own timing, all in ps. Cells are placed
standard cells, taps included. Area is the standard-cell area in um2, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - synth-1
     - f95f09b
     - synthesis, TAPS 4
     - -60 (estimate)
     -
     -
     -
     -
     - 99,076 (synthesized)
     - 13,770
     - `TAPS decision <taps_decision.rst>`_
   * - place-1
     - f95f09b
     - detailed placement, TAPS 4
     - -62.7
     - -609.3
     - not timed
     -
     -
     - 115,472
     - 16,195
     - `TAPS decision <taps_decision.rst>`_
   * - place-2
     - f95f09b, TAPS 3
     - detailed placement, TAPS 3
     - -42.7
     - -478.9
     - not timed
     -
     -
     - 110,259
     - 15,435
     - `TAPS decision <taps_decision.rst>`_
   * - route-trial-1
     - 4dfcc47
     - detailed route, failed (stand-in netlist)
     - +27.9 (global route)
     - 0
     - +15.1 (FF)
     - 0
     - DRT-0073
     - about 40,000
     -
     - `Routing trials <routing_trials.rst>`_
   * - route-trial-2
     - 78746e5
     - detailed route (netlist without the FFT engine)
     - +49.8
     - 0
     - -4.0 (FF)
     - 0
     - 0
     - about 48,000
     -
     - `Routing trials <routing_trials.rst>`_
   * - place-3
     - 38f66e6
     - detailed placement, TAPS 3
     - -50.3
     - -426.9
     - not timed
     -
     -
     - 110,003
     - 15,416
     - `First placement <first_placement.rst>`_
   * - place-4
     - 5a50c29
     - detailed placement, TAPS 3, three-stage MAC trees
     - -10.0
     - -15.4
     - not timed
     -
     -
     - 113,154
     - 16,432
     - `Routed design <route_1.rst>`_
   * - route-1
     - 5a50c29
     - detailed route, ECO, GDS
     - +29.9
     - 0
     - +14.7 (FF)
     - 0
     - 0
     - 120,881
     -
     - `Routed design <route_1.rst>`_
   * - route-2
     - d34dd9e
     - detailed route, ECO, GDS
     - +28.8
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 123,633
     -
     - `Second routed design <route_2.rst>`_
   * - signoff-1
     - 5a50c29
     - sign-off, stopped in DRC and routing
     - met (func)
     - 0
     - -144.6 (shift)
     -
     - not judged
     -
     -
     - `First sign-off run <signoff_1.rst>`_
   * - signoff-2
     - d34dd9e
     - sign-off of the failed and layout checks, stopped in routing
     - met
     - 0
     - met
     -
     - 0 beyond stock
     -
     -
     - `Second sign-off run <signoff_2.rst>`_
   * - route-3
     - 487b8d1
     - detailed route, ECO, GDS
     - +23.8
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 123,830
     -
     - `Third routed design <route_3.rst>`_
   * - signoff-3
     - f9dcb4d (layout of route-3)
     - whole run of make signoff, with --record
     - +37.8
     - 0
     - +3.6
     -
     - 0 beyond stock
     -
     -
     - `Third sign-off run <signoff_3.rst>`_
   * - route-4
     - 2867f99
     - detailed route, ECO, GDS
     - +38.4
     - 0
     - +15.2 (FF)
     - 0
     - 0
     - 124,211
     -
     - `Fourth routed design <route_4.rst>`_
   * - signoff-4
     - 2867f99
     - partial sign-off of route-4, routing unfinished
     - met
     - 0
     - met
     -
     - 0 beyond stock
     -
     -
     - `Fourth sign-off run <signoff_4.rst>`_
   * - route-5
     - bbdb64a
     - detailed route, hold at FF, ECO, GDS (trial 10 of ten)
     - +2.5
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 114,236
     - 17,009
     - `Fifth routed design <route_5.rst>`_
   * - signoff-5a
     - f5ae9b9 (route-5 trial 8)
     - partial sign-off: clocks, slack, ir, electrical
     - +4.4
     - 0
     - +14.1
     -
     - not judged
     -
     -
     - `Fifth routed design <route_5.rst>`_
   * - signoff-5
     - 809f893 (release 1.0), layout of route-5
     - whole run of make signoff from a clean checkout, with --record
     - +4.9
     - 0
     - +14.1
     -
     - 0 beyond stock
     - 114,236
     - 17,009
     - `Fifth sign-off run <signoff_5.rst>`_
   * - route-6
     - 6711b29
     - detailed route, hold at FF, ECO, hold at FF, GDS
     - +18.9
     - 0
     - +14.6 (FF)
     - 0
     - 0
     - 111,556
     - 16,770
     - `Sixth routed design <route_6.rst>`_
   * - signoff-6
     - 6711b29 (release 1.1), layout of route-6
     - whole run of make signoff from a clean checkout, with --record
     - +26.8
     - 0
     - +14.5
     -
     - 0 beyond stock
     - 111,556
     - 16,770
     - `Sixth sign-off run <signoff_6.rst>`_
   * - signoff-6 release
     - 6711b29 (release 1.1), build of signoff-6
     - signoff run --release on the same build, after the recorded run
     - +26.8
     - 0
     - +14.5
     -
     - 0 beyond stock
     - 111,556
     - 16,770
     - `Sixth sign-off run <signoff_6.rst>`_
   * - route-7
     - 1b4253b (RTL of 3b69771)
     - detailed route, hold at FF, ECO, hold at FF
     - +30.3
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 107,288
     - 16,422
     - `Seventh routed design <route_7.rst>`_
   * - signoff-7
     - fd8784b (release 1.2), layout of route-7
     - whole run of make signoff from a clean checkout, with --record
     - +35.9
     - 0
     - +11.5
     -
     - 0 beyond stock
     - 107,288
     - 16,422
     - `Seventh sign-off run <signoff_7.rst>`_
   * - signoff-7 release
     - fd8784b (release 1.2), build of signoff-7
     - signoff run --release on the same build, after the recorded run
     - +35.9
     - 0
     - +11.5
     -
     - 0 beyond stock
     - 107,288
     - 16,422
     - `Seventh sign-off run <signoff_7.rst>`_
   * - route-8
     - ffea866 (release 1.3)
     - detailed route, hold at FF, ECO, hold at FF
     - +34.3
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 107,609
     - 16,524
     - `Eighth routed design <route_8.rst>`_
   * - signoff-8
     - ffea866 (release 1.3), layout of route-8
     - whole run of make signoff from a clean checkout, with --record
     - +41.8
     - 0
     - +11.1
     -
     - 0 beyond stock
     - 107,609
     - 16,524
     - `Eighth sign-off run <signoff_8.rst>`_
   * - signoff-8 release
     - ffea866 (release 1.3), a rebuild with the same final DEF
     - make signoff with --release
     - +41.8
     - 0
     - +11.1
     -
     - 0 beyond stock
     - 107,609
     - 16,524
     - `Eighth sign-off run <signoff_8.rst>`_
   * - eco-1
     - 974d251, on route-8's layout
     - revision B: metal-only ECO, 68 nets routed again
     - +33.1
     - 0
     - +11.7 (FF)
     -
     - 0
     - 107,609
     - 16,524
     - `Revision B's ECO trials <eco_1.rst>`_
   * - eco-2
     - a7d9345, on route-8's layout
     - revision B: metal-only ECO, 64 nets routed again
     - +33.2
     - 0
     - +11.7 (FF)
     -
     - 0
     - 107,609
     - 16,524
     - `Revision B's ECO trials <eco_1.rst>`_
   * - signoff-9 A
     - 66b078c, layout of route-8 (same final DEF)
     - whole run of make signoff from a clean checkout, with --record, revision A
     - +41.8
     - 0
     - +11.1
     -
     - 0 beyond stock
     - 107,609
     - 16,524
     - `Ninth sign-off run <signoff_9.rst>`_
   * - signoff-9 B
     - 66b078c, layout of eco-2 (same final DEF)
     - the same run, revision B
     - +40.8
     - 0
     - +11.0
     -
     - 0 beyond stock
     - 107,609
     - 16,524
     - `Ninth sign-off run <signoff_9.rst>`_
   * - signoff-9 B release
     - 66b078c, build of signoff-9
     - signoff run --release on the same build, revision B
     - +40.8
     - 0
     - +11.0
     -
     - 0 beyond stock
     - 107,609
     - 16,524
     - `Ninth sign-off run <signoff_9.rst>`_
   * - signoff-9 A release
     - 66b078c, build of signoff-9
     - signoff run --release on the same build, revision A
     - +41.8
     - 0
     - +11.1
     -
     - 0 beyond stock
     - 107,609
     - 16,524
     - `Ninth sign-off run <signoff_9.rst>`_
