Runs
====

Each run that decided something has a record beside this table. Slack is the
worst over the clocks at the slow corner (setup) or the fast corner (hold),
in ps. Area is standard-cell area without taps, fill and the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `trial synthesis <trial_synthesis.rst>`_
     - 60bee47
     - synthesis
     -
     -
     -
     -
     -
     - 5,768
   * - `trial placement <trial_placement.rst>`_
     - 60bee47
     - detailed placement
     - +132 (ideal clocks)
     - 0
     - -8.3 (not repaired)
     - 0 (side run)
     - not run
     - 6,505
   * - `first full pass <first_full_pass.rst>`_
     - 8955dcb
     - GDS
     - +33.8
     - 0
     - -9.5 (FF)
     - 0
     - 0 (router)
     - 7,348
   * - `second full pass <second_full_pass.rst>`_
     - 97668e9
     - GDS, ECO, full sign-off
     - +3.7
     - 0
     - +5.0 (FF, func); -4.2 (FF, shift)
     - 0
     - 0 (sign-off)
     - 7,312
   * - `third full pass <third_full_pass.rst>`_
     - ee49f3a and 031c950
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +10.4
     - 0
     - +5.1 (FF, func); +4.6 (FF, shift)
     - 0
     - 0 (sign-off)
     - 7,339
   * - `fourth full pass <fourth_full_pass.rst>`_
     - d690707
     - GDS, ECO, views, full sign-off, SIGNOFF PASS
     - +3.1
     - 0
     - +5.3 (FF, func); +5.3 (FF, shift)
     - 0
     - 0 (sign-off)
     - 7,643
   * - `floorplan trials A, B and C <fifth_full_pass.rst>`_
     - 53b81ae
     - global route
     - -97.8, -43.1, -66.0 (n_update_valid to evict.idle)
     - -582.6, -886.2, -768.9
     - not judged (both corners in one session)
     - 0
     - not run
     - 7,629, 7,601, 7,634
   * - `fifth full pass <fifth_full_pass.rst>`_ (release 1.1)
     - 9fa35c8, release commit 1ca6cd6
     - GDS, ECO, views, full sign-off, SIGNOFF PASS; ``make signoff`` from a
       clean clone of 1ca6cd6, SIGNOFF PASS
     - +3.1
     - 0
     - +5.2 (FF, func); +5.2 (FF, shift)
     - 0
     - 0 (sign-off)
     - 7,629
   * - `ECO 1, cone copy <eco1.rst>`_
     - 150cadb
     - threshold-voltage ECO on the routed patch
     - -927.5 before, -435.3 after 979 swaps
     - not read
     - +5.0 (FF, func)
     - 0
     - 0 (router)
     - not read
   * - `ECO 1, first route <eco1.rst>`_
     - 3c4b745
     - GDS, views, full sign-off, OPEN on slew at FF
     - +3.0
     - 0
     - +5.2 (FF, func); +5.2 (FF, shift)
     - 0
     - 0 (sign-off)
     - 7,628
   * - `ECO 1 <eco1.rst>`_ (release 1.2)
     - 24f6623, release commit dee129a
     - GDS, views, full sign-off, SIGNOFF PASS; ``--release`` SIGNOFF PASS;
       ``make signoff`` from a clean clone of 24f6623 failed ``rebuilt`` on the
       manifest's SPEF byte count only; from a clean clone of dee129a, 18 of 18,
       SIGNOFF PASS at both levels
     - +2.4
     - 0
     - +5.0 (FF, func); +5.0 (FF, shift)
     - 0
     - 0 (sign-off)
     - 7,628
   * - `release 1.3, first full pass <release_1_3.rst>`_
     - 63cfe64
     - GDS, ECO, views, full sign-off, FAIL on the spare tie nets' names
     - +3.0
     - 0
     - +5.1 (FF, func); +5.1 (FF, shift)
     - 0
     - 0 (sign-off)
     - 7,656
   * - `release 1.3, second full pass <release_1_3.rst>`_
     - 584bf3c
     - GDS, ECO, leakage recovery, views, full sign-off, SIGNOFF PASS;
       ``--release`` SIGNOFF PASS
     - +3.0
     - 0
     - +5.0 (FF, func); +5.0 (FF, shift)
     - 0
     - 0 (sign-off)
     - 7,656
   * - `release 1.4, first full pass <release_1_4.rst>`_
     - 07b964d
     - global routing, stopped at 52.76% utilization after the tree
     - -50.0 (global route)
     - -1,141
     - -59.9 (FF, global route)
     - 0
     - not run
     - 7,783
   * - `release 1.4, second full pass <release_1_4.rst>`_
     - 5c7525c
     - GDS, ECO, leakage recovery, views, full sign-off, FAIL on slew (45 pins)
     - +3.0
     - 0
     - +6.1 (FF, func); +6.1 (FF, shift)
     - 0
     - 0 (sign-off)
     - 7,720
   * - `release 1.4, third full pass <release_1_4.rst>`_
     - 909693c
     - from the second pass's tree: GDS, ECO, leakage recovery, views, full
       sign-off, SIGNOFF PASS
     - +3.0
     - 0
     - +5.0 (FF, func); +5.0 (FF, shift)
     - 0
     - 0 (sign-off)
     - 7,720
