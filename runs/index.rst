..
   -----------------------------------------------------------------------------
   index.rst    table of flow runs and their records
   -----------------------------------------------------------------------------

==========
Flow runs
==========

Each row below is one run of the flow on the full design at ``LANES = 4``.
Slack is at SS with 5% OCV and 30 ps setup uncertainty. Placement runs use
ideal clocks. A dash marks a figure that the stage does not produce.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 10 10 10 12 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,716
     - ``r01_size_and_lanes.rst``
   * - 2
     - placement
     - INF
     - -
     - -
     - -
     - -
     - 6,738
     - ``r02_first_placement.rst``
   * - 3
     - placement
     - +41.8
     - 0
     - -
     - -
     - -
     - 6,738
     - ``r02_first_placement.rst``
   * - 4
     - placement
     - +119.5
     - 0
     - -
     - -
     - -
     - 6,880
     - ``r03_placement_closed.rst``
   * - 5
     - global route
     - +5.3
     - 0
     - +9.8 (FF)
     - 0
     - -
     - -
     - ``r04_clock_tree_global_route.rst``
   * - 6
     - detailed route
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``r05_detailed_route.rst``
   * - 7
     - make signoff
     - +5.7
     - 0
     - +3.9 (FF)
     - 0
     - 18,974
     - 8,163
     - ``r07_full_signoff.rst``
   * - 8
     - make signoff, SIGNOFF PASS
     - +5.7
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 8,163
     - ``r07_full_signoff.rst``
   * - 9
     - make signoff, SIGNOFF FAIL (net names)
     - +29.0
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 8,503
     - ``r09_closure_margin.rst``
   * - 10
     - make signoff, SIGNOFF PASS
     - +27.1
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 8,503
     - ``r09_closure_margin.rst``
   * - 11
     - make signoff from an empty build, release 1.0, SIGNOFF PASS
     - +27.1
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 8,503
     - ``r11_release.rst``
   * - 12
     - make signoff, release 1.1 flow, SIGNOFF FAIL (clock slew, rebuilt)
     - +39.5
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 7,413
     - ``r12_clock_scan.rst``
   * - 13
     - make signoff, ICGx4 at small gates, SIGNOFF FAIL (port skew, rebuilt)
     - +41.3
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 7,443
     - ``r12_clock_scan.rst``
   * - 14
     - make signoff, gate cloning, SIGNOFF FAIL (electrical, rebuilt)
     - +34.7
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 7,299
     - ``r14_release11.rst``
   * - 15
     - make signoff, scan enable and ECO fixes, views committed, SIGNOFF PASS
     - +38.3
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 7,299
     - ``r14_release11.rst``
   * - 16
     - release 1.1: make signoff from an empty build, SIGNOFF PASS; --release SIGNOFF PASS
     - +38.3
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 7,299
     - ``r14_release11.rst``
   * - 17
     - ECO on release 1.1's database (development): routed after two pins without access, equiv failed on xfer_select[4]
     - +37.1
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 7,313
     - ``r17_release12.rst``
   * - 18
     - ECO with both faults fixed (development), 143 cells added, 296 nets rerouted
     - +34.2
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - -
     - ``r17_release12.rst``
   * - 19
     - release 1.2: make signoff (release 1.1 SIGNOFF PASS, ECO SIGNOFF PASS); --release SIGNOFF PASS
     - +41.4
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 7,312
     - ``r17_release12.rst``
   * - 20
     - run 18's route with the setup round of two buffers (development)
     - +41.4
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - -
     - ``r17_release12.rst``
   * - 21
     - 1.1 GHz gap: release 1.2's flow at 909 ps, global route (development)
     - -4.6
     - -4.6
     - +38.9 (SS)
     - 0
     - -
     - 7,324
     - ``r21_release20.rst``
   * - 22
     - 909 ps with sized scan flops and port buffers at the pins: make signoff (both grades FAIL on ``rebuilt`` only)
     - +28.3
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 7,331
     - ``r21_release20.rst``
   * - 23
     - run 22 without the output region, 4 threads, global route (development, stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r21_release20.rst``
   * - 24
     - intake registers grouped in the west band, 4 threads, global route (development)
     - +27.1
     - 0
     - +35.6 (SS)
     - 0
     - -
     - 7,322
     - ``r21_release20.rst``
   * - 25
     - run 24 with clock gates sized to 45 ps of slew, global route (development)
     - +25.0
     - 0
     - +38.6 (SS)
     - 0
     - -
     - 7,379
     - ``r21_release20.rst``
   * - 26
     - first release build at ``db432b4``, stopped after global route for the reset change (development)
     - +25.0
     - 0
     - +38.6 (SS)
     - 0
     - -
     - -
     - ``r21_release20.rst``
   * - 27
     - release build at ``71b4372``: make views, then make signoff (``konini_bpd`` FAIL on ``electrical``, one net at 325.7 ps of slew; ``konini_bpd_1g1`` stopped)
     - +96.0 (1.0 GHz)
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - -
     - ``r21_release20.rst``
   * - 28
     - release 2.0: make views, make signoff (``konini_bpd`` and ``konini_bpd_1g1`` SIGNOFF PASS), --release of both
     - +30.5 (909 ps), +117.2 (1.0 GHz)
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 7,317
     - ``r21_release20.rst``
   * - 29
     - release 2.1: make views, make signoff (``konini_bpd`` and ``konini_bpd_1g1`` SIGNOFF PASS), --release of ``konini_bpd``
     - +43.5 (909 ps), +102.0 (1.0 GHz)
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 7,389
     - ``r29_release21.rst``
   * - 32
     - release 2.2: make views, make signoff (``konini_bpd`` and ``konini_bpd_1g1`` SIGNOFF PASS), --release of both
     - +32.6 (909 ps), +115.5 (1.0 GHz)
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 7,345
     - ``r32_release22.rst``
