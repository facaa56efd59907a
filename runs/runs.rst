..
   ==========================================================================
   runs.rst : table of the implementation runs of guanaco_sb
   ==========================================================================

===============
Guanaco-SB runs
===============

Each run of the flow that decided something is listed below, newest last.
Timing is at SS 0.63 V 100 C in the func mode, from the flow's own reports
with estimated parasitics unless the stage says otherwise. Area is the
standard-cell area without macros. A record of each run stands beside this
file.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 10 10 10 10 8 16

   * - Run
     - Stage reached
     - Streams
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - synthesis
     - 16, 24, 32
     - 2 to 4 (estimate)
     -
     -
     -
     -
     - 6,630 to 6,942
   * - r02
     - global placement
     - 24
     - -167.0
     - -821.0
     - not timed
     - not routed
     -
     - 7,100 (57.2%)
   * - r03
     - global placement
     - 32
     - -1.1
     - -2.1
     - not timed
     - not routed
     -
     - 7,470 (57.3%)
   * - r04
     - GDS, whole sign-off
     - 32
     - +34.1 (shift hold -201.3)
     - 0
     - -201.3
     - 178
     - 0
     - 9,162 (59.8%)
   * - r05
     - GDS, whole sign-off
     - 32
     - +8.5
     - 0
     - +2.8
     - 211
     - 0
     - 9,229 (59.4%)
   * - r06
     - GDS, sign-off of layout checks
     - 32
     - +42.4
     - 0
     - +4.6
     - 86
     - 0
     - 9,295 (59.6%)
   * - r06a to r06o
     - global route, floorplan trials
     - 32
     - -12.9 to -1.7 (flow, first GR)
     -
     -
     - 1,347 to 27
     -
     -
   * - r07
     - GDS, whole sign-off
     - 32
     - +55.8
     - 0
     - +7.8
     - 27
     - 0
     - 9,275 (59.5%)
   * - r08
     - GDS, whole sign-off and release, clean checkout
     - 32
     - +55.8
     - 0
     - +7.8
     - 27
     - 0
     - 9,275 (59.5%)
   * - r09
     - GDS, clock tree nets held to M4 to M7, sign-off slack only
     - 32
     - +56.1
     - 0
     - +8.9
     - 53
     - 0
     - 9,271 (59.5%)
   * - r10
     - GDS, release 1.1 with the release bars, clean checkout
     - 32
     - +56.1
     - 0
     - +8.9
     - 53
     - 0
     - 9,271 (59.5%)
   * - r11
     - GDS, release 1.2 (bench at any clock relation) with the release bars, clean checkout
     - 32
     - +56.1
     - 0
     - +8.9
     - 53
     - 0
     - 9,271 (59.5%)
   * - r12
     - GDS, trial of the 1.1 GHz grade (0.909 ns) on the release 1.2 RTL, before any fix
     - 32
     - -23.7
     - n/a
     - ≥ 0
     - n/a
     - n/a
     - 9,206 (59.3%)
   * - r13
     - GDS, release 1.3, 1.0 GHz grade, with the release bars, clean checkout
     - 32
     - +47.4
     - 0
     - +6.8
     - 114
     - 0
     - 9,322 (59.7%)
   * - r13
     - GDS, release 1.3, 1.1 GHz grade (0.909 ns), with the release bars, same checkout
     - 32
     - +10.9
     - 0
     - +4.1
     - 187
     - 0
     - 9,254 (59.5%)
   * - r14
     - GDS, spare-cell base and ECO 1, 1.0 GHz grade, clean checkout (base / ECO)
     - 32
     - +54.6 / +54.6
     - 0
     - +6.9 / +6.9
     - 78
     - 0
     - 9,476 (60.2%)
   * - r14
     - GDS, spare-cell base and ECO 1, 1.1 GHz grade, same checkout (base / ECO)
     - 32
     - +1.7 / +2.4
     - 0
     - +6.6 / +7.0
     - 158
     - 0
     - 9,593 (60.6%)
   * - r15
     - GDS, release 1.4, 1.0 GHz grade, base and ECO 1, with the release bars on the ECO, clean checkout (base / ECO)
     - 32
     - +54.6 / +54.6
     - 0
     - +6.9 / +6.6
     - 78
     - 0
     - 9,476 (60.2%)
   * - r15
     - GDS, release 1.4, 1.1 GHz grade, base and ECO 1, with the release bars on the ECO, same checkout (base / ECO)
     - 32
     - +1.7 / +1.5
     - 0
     - +6.6 / +6.9
     - 158
     - 0
     - 9,593 (60.6%)
   * - r18
     - GDS, power trial t4, 1.0 GHz grade, full sign-off with --record (release 1.5 layout)
     - 32
     - +41.8
     - 0
     - +5.7
     - 82
     - 0
     - 9,464 (60.1%)
   * - r18
     - GDS, power trial t4, 1.1 GHz grade, same build (clock slew at TT 60.4 ps, failed)
     - 32
     - +15.9
     - 0
     - +5.6
     - 57
     - 0
     - 9,501 (60.3%)
   * - r19
     - GDS, power trial t5, 1.0 GHz grade, full sign-off with --record (stride loop +32.3 ps, under its floor)
     - 32
     - +28.6
     - 0
     - +5.3
     - 100
     - 0
     - 9,478 (60.2%)
   * - r19
     - GDS, power trial t5, 1.1 GHz grade, same build (release 1.5 layout)
     - 32
     - +8.6
     - 0
     - +7.2
     - 73
     - 0
     - 9,510 (60.3%)
   * - r20
     - GDS, release 1.5, 1.0 GHz grade, with the release bars, clean checkout
     - 32
     - +41.8
     - 0
     - +5.7
     - 82
     - 0
     - 9,464 (60.1%)
   * - r20
     - GDS, release 1.5, 1.1 GHz grade, with the release bars, same checkout
     - 32
     - +8.6
     - 0
     - +7.2
     - 73
     - 0
     - 9,510 (60.3%)
   * - r21 t6
     - global route, narrower M6 straps, 1.0 GHz and 1.1 GHz grades
     - 32
     -
     -
     -
     - 96, 64
     -
     -
   * - r21 t7
     - GDS, cluster moved north, 1.0 GHz grade (sign-off failed: one slew, one clock slew)
     - 32
     - +27.3
     - 0
     - +6.1
     - 72
     - 0
     -
   * - r21 t7
     - GDS, cluster moved north, 1.1 GHz grade (SIGNOFF PASS)
     - 32
     - +5.8
     - 0
     - +7.7
     - 103
     - 0
     -
   * - r21 t8
     - global route, gate size by span at the tree, 1.0 GHz grade
     - 32
     -
     -
     -
     - 100
     -
     -
   * - r21 t9
     - GDS, t7 with the timing ECO's design rule and clock gate passes, both grades, with --record
     - 32
     - +27.3, +5.2
     - 0
     - +6.1, +6.8
     - 72, 103
     - 0
     - 9,427 (60.0%), 9,403 (59.9%)
   * - r21
     - GDS, release 1.5, both grades, with the release bars, clean checkout
     - 32
     - +27.3, +5.2
     - 0
     - +6.1, +6.8
     - 72, 103
     - 0
     - 9,427 (60.0%), 9,403 (59.9%)

   * - r22
     - GDS, held nets and ICGx2 gates repaired after the first global route, both grades, no sign-off
     - 32
     - +44.1, +4.1 (flow)
     - 0 (flow)
     - +6.1, +6.1 (flow)
     - 72, 103
     - 0
     - not measured
   * - r23 w1
     - GDS, wide derivative, first floorplan, sign-off without a record
     - 32
     - +25.9
     - 0
     - +5.8
     - 66
     - 0
     - 9,346 (59.7%)
   * - r23 w2
     - global route, wide derivative with every head bit in its block
     - 32
     - not timed
     - not timed
     - not timed
     - 91
     - not run
     - not measured
   * - r23 t10
     - GDS, the three builds from a clean clone with --record; the derivative missed its host request pair
     - 32
     - +44.7, +4.9, +24.6
     - 0
     - +5.9, +6.3, +6.5
     - 72, 103, 66
     - 0
     - 9,442, 9,451, 9,347
   * - r23
     - GDS, release 1.6: the two grades of t10 and the derivative rebuilt with a 32% reorder buffer channel, with the release bars
     - 32
     - +44.7, +4.9, +44.3
     - 0
     - +5.9, +6.3, +8.4
     - 72, 103, 31
     - 0
     - 9,442 (60.1%), 9,451 (60.1%), 9,397 (59.8%)
   * - r24 t11
     - GDS, the three builds with the core reset mends, stopped in sign-off; the 1.1 GHz grade's host request pair missed at placement
     - 32
     - not signed off
     - not signed off
     - not signed off
     - 56, 110, 42
     - 0
     - not measured
   * - r24
     - GDS, release 1.7: the three builds with the core reset mends, with the release bars
     - 32
     - +55.4, +1.7, +37.0
     - 0
     - +7.7, +6.6, +7.5
     - 56, 118, 42
     - 0
     - 9,441 (60.1%), 9,501 (60.3%), 9,361 (59.7%)

From r04 on, WNS, TNS and hold are sign-off's, with extracted parasitics, the
worst over both modes and all corners.

Records: ``r01_sizing.rst``, ``r02_first_placement.rst``,
``r03_ready_queue.rst``, ``r04_first_full_pass.rst``, ``r05_clock_tree.rst``,
``r06_grid_and_channels.rst``, ``r07_closure.rst``, ``r08_release.rst``,
``r09_clock_layers.rst``, ``r10_release.rst``, ``r11_release.rst``,
``r12_grade_1100_trial.rst``, ``r13_release.rst``,
``r14_spare_base.rst``, ``r14_eco_route.rst`` (the routing of ECO 1's changed nets alone, both
grades, judged by sign-off's electrical, slack, frozen and crossings groups
only, so it has no row above), ``r15_release.rst``, ``r16_correlation.rst``
(the r15 layouts timed again, no new layout), ``r17_power.rst`` (five power
trials judged by sign-off's power, slack and clocks groups; t4 and t5 are
rows r18 and r19), ``r20_release.rst``, ``r21_release.rst`` (overflow trials t6 to t9, and
the release run; where a row gives two figures, the first is the 1.0 GHz
grade's), ``r22_held_nets.rst`` (the flow's own figures, no sign-off),
``r23_release.rst`` (the wide derivative's trials w1 and w2, run t10 and the
release run; where a row gives three figures, they are the 1.0 GHz grade's,
the 1.1 GHz grade's and the derivative's), ``r24_release.rst`` (run t11 and
the release run of 1.7, three figures as in r23). For r12, sign-off ran its
timing group only (44 endpoints missed, 0.6422 ns in all); its hold at FF
met in the project's own check.
