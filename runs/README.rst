Runs
====

One row for each run that decided something, failed ones included. Slack
figures are the flow's own reports at the slow corner (SS) for setup and the
fast corner (FF) for hold, unless the row names the sign-off command. Area is
standard-cell area; the five macros add 11,453 um2 throughout. DRC counts are
the router's own check unless they say "sign-off".

Runs R02 to R05 were made before the machine was replaced; their builds and
logs went with it, and only the figures written down at the time remain.
R06 onwards were rebuilt from committed files on the new machine. That
machine was replaced again after R37: R38 rebuilt everything from committed
files in an empty cache, and ``build.sha256`` holds its digests.
``history.rst`` keeps the rebuilds of the older releases and the open items
that belong to no single run.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 9 8 8 8 9 9 19

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Outcome
   * - R01
     - 1bc9d95
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,252
     - 60,745 cells; LANES kept at 4 (record ``r01_first_synthesis.rst``)
   * - R02
     - 1aa1102
     - clock tree
     - +36.2
     - 0
     - +5.7
     - n/a
     - n/a
     - not kept
     - placed WNS +26.3 ps; insertion 237 to 268 ps, spread 31 ps
   * - R03
     - c06d705 (draft)
     - routed
     - not kept
     - not kept
     - not kept
     - 0
     - 102
     - not kept
     - M4 shorts at the register file's west pins; keep-out at its pin edge added
   * - R04
     - c06d705 (draft)
     - sign-off, full
     - PASS
     - PASS
     - PASS
     - 0
     - sign-off 902 + 53
     - not kept
     - exceptions failed on a false path to the gated scan outputs; own
       pin-match and four-state checks failed; all three fixed in 6cf0768
       and 73e476e
   * - R06
     - c06d705
     - placement
     - -1320.2
     - -3139
     - +15.7
     - n/a
     - n/a
     - 10,536
     - the free scan_en reached the APB chain output across clk to pclk
       (record ``r06_r07_scan_en_crossing.rst``)
   * - R07
     - 9d078b9
     - GDS, ECO
     - +17.4
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - see R08
     - placed +35.8 ps; routed slow hold +21.8 ps, fast setup +76.3 ps
   * - R08
     - 9d078b9
     - sign-off, full
     - +28.6
     - 0
     - +7.5
     - 0
     - sign-off 903 + 53
     - 11,274
     - SIGNOFF OPEN: drc and record open, 27 groups pass (record
       ``r08_full_signoff.rst``)
   * - R09
     - 60053ac
     - GDS; sign-off drc only
     - +19.5
     - 0
     - +7.8 (FF)
     - 0
     - sign-off 0
     - not read
     - M8 straps 0.544 um: drc passes in 80 of 399 windows; full run not made
   * - R10
     - 1b2ad3a
     - sign-off, full
     - +26.7
     - 0
     - +7.9
     - 4 edges (free tracks)
     - sign-off 0
     - 11,256
     - SIGNOFF OPEN, only record open; own checks pass after fixes in
       b0bd06c and 7e8814b (record ``r10_r11_signoff_record.rst``)
   * - R11
     - 799b203
     - sign-off, full, recorded
     - +26.7
     - 0
     - +7.9
     - 4 edges (free tracks)
     - sign-off 0
     - 11,256
     - figures written to ``runs/signoff.csv``; record failed only on the
       stale pending row, removed in ec9b515
   * - R12
     - 60d2261
     - GDS; sign-off ir only
     - +16.2
     - 0
     - +7.3 (FF)
     - 4 edges (free tracks)
     - 0
     - not read
     - M5 straps every 1.08 um over the register file: drop 1.21% to 0.80%
       (record ``r12_register_file_straps.rst``)
   * - R13
     - 1b23a98
     - sign-off, full (scan_en free)
     - +30.7
     - 0
     - +7.3
     - 4 edges (free tracks)
     - sign-off 0
     - 11,196
     - SIGNOFF PASS, but make had exported SCAN_EN_FREE to the command, so
       functional mode ran with scan_en free; figures not kept, fixed in
       d122a4a (record ``r13_r14_signoff_pass.rst``)
   * - R14
     - d122a4a
     - sign-off, full, recorded
     - +30.7
     - 0
     - +7.3
     - 4 edges (free tracks)
     - sign-off 0
     - 11,196
     - **SIGNOFF PASS**, 28 groups; own checks 8 of 8 pass; IR 0.80%
       (record ``r13_r14_signoff_pass.rst``)
   * - R15
     - e96b068
     - sign-off drc only, seeds 11 to 13
     - n/a
     - n/a
     - n/a
     - n/a
     - sign-off 0
     - n/a
     - drc passes on three more draws of 80 windows; survivor 5 argued
       equivalent (record ``r13_r14_signoff_pass.rst``)
   * - R16
     - 2551388
     - GDS, views; own Liberty and floorplan checks; CI
     - as R14
     - 0
     - as R14
     - 4 edges (free tracks)
     - 0
     - 11,196
     - rebuild after the script clean-up is byte-identical to R14 (DEF,
       netlist, Liberty, LEF); full sign-off not rerun
   * - R17
     - ff6c4ee
     - placement, LANES 2 and 4
     - +25.3 / +14.1
     - 0
     - n/a
     - n/a
     - n/a
     - 9,082 / 10,616
     - trial of both lane counts: 52,381 and 65,914 placed cells; LANES = 2
       (record ``r17_lane_trial.rst``)
   * - R18a
     - e705963 + strap cut
     - sign-off, full (bench before its update)
     - +40.9
     - 0
     - +9.0
     - 5 edges (free tracks)
     - sign-off 0
     - 9,693
     - two-lane layout routed clean; own pin-match failed on 60 M7 south
       pins (centre line on an M7 track), fixed in cad3272 (record
       ``r18_r20_two_lane_closure.rst``)
   * - R19
     - 5790748
     - sign-off, full, with own checks
     - +35.2
     - 0
     - +7.9
     - 5 edges (free tracks)
     - sign-off 0
     - 9,719
     - 27 groups pass; design failed on 13 bench runs (at most 12); own
       checks 9 of 9 pass
   * - R20
     - f7ed1d9
     - sign-off, full, recorded, with own checks
     - +35.2
     - 0
     - +7.9
     - 5 edges (free tracks)
     - sign-off 0
     - 9,719
     - **SIGNOFF PASS**, 28 groups, two lanes; own checks 9 of 9; survivors
       6 and 24 proved equivalent by SAT (record
       ``r18_r20_two_lane_closure.rst``)
   * - R21a
     - dae6d24
     - release run, fresh clone in the cache folder
     - +35.2
     - 0
     - +7.9
     - 5 edges (free tracks)
     - sign-off 0
     - 9,719
     - SIGNOFF PASS with the release bars, 28 groups; no locked limits beside
       the clone, so lock not compared; own checks 9 of 9; 1,403 s
   * - R21
     - dae6d24
     - release run, fresh clone
     - +35.2
     - 0
     - +7.9
     - 5 edges (free tracks)
     - sign-off 0
     - 9,719
     - **release 1.0**: SIGNOFF PASS with the release bars, 29 groups, lock
       compared; own checks 9 of 9; 1,376 s (record ``r21_release.rst``)
   * - R22
     - da92ff4
     - power grid and pictures rebuilt after a clean-up
     - as R20
     - 0
     - as R20
     - 5 edges (free tracks)
     - n/a
     - 9,719
     - shared kit reading for the pictures, one clip procedure in the power
       grid, one window-closing call in the case generator: the power-grid
       database, DEFs, LEF, Liberty, pictures and bench cases came out
       byte-identical, so R20 and R21 stand for this commit; sign-off not rerun
   * - R23
     - 9d11f29
     - census of R20's final database
     - as R20
     - 0
     - as R20
     - n/a
     - n/a
     - 9,719
     - 5,717 hold buffers: 4,557 on scan paths (4,520 on links across gate
       groups, none on the 3,620 links within a leaf), 1,160 functional
       (1,133 on input ports) (record ``r23_hold_recovery.rst``)
   * - R24
     - 02c1b50 (first form)
     - final
     - n/a
     - 0
     - n/a
     - n/a
     - 0
     - n/a
     - chains on the tree in sectors, buffers for hold: 1,552 hold buffers
       (131 on scan paths), 55,618 placed cells; two chains began 86 and
       114 um from their pins. Trial: delay cells for hold, 300 cells where
       buffers took 745
   * - R25
     - 02c1b50
     - final
     - +21.3
     - 0
     - +10.8
     - n/a
     - 0
     - n/a
     - chains start and end within 48 um of their pins; delay cells: 1,203
       hold cells (120 on scan paths), 55,303 placed cells, over 55,000
   * - R26
     - 02c1b50 + trials
     - final (one), tree (two)
     - +15.3
     - 0
     - +9.7
     - 20 edges (free tracks)
     - 0
     - n/a
     - the tree: skew limit 25 ps gave 1,398 hold cells and 55,240 placed
       cells; repair_clock_tree and useful skew stopped (see record); none
       kept
   * - R27
     - 02c1b50 + trial
     - final
     - +27.1
     - 0
     - +8.0
     - 30 edges (free tracks)
     - 0
     - n/a
     - setup margin 5 ps: 1,107 hold cells, 54,459 placed cells
   * - R28
     - 02c1b50 + trial
     - final
     - +28.6
     - 0
     - -2.9
     - 22 edges (free tracks)
     - 0
     - n/a
     - hold only where it misses, at both repairs: 358 hold cells, 53,710
       placed cells, hold missed at FF; rejected
   * - R29
     - 02c1b50 + trial
     - final
     - +7.5
     - 0
     - +7.9
     - 15 edges (free tracks)
     - 0
     - n/a
     - hold once, on global routes, where it misses: 374 hold cells (37 on
       scan paths), 53,574 placed cells
   * - R30
     - 95466de
     - final
     - +7.5
     - 0
     - +7.9
     - 15 edges (free tracks)
     - 0
     - n/a
     - R29's settings committed, the same layout as R29; sign-off stopped
       after electrical failed port_buffers (17 scan_out ports driven by
       their AND gates with no buffer)
   * - R31
     - a2a05e8
     - sign-off
     - +28.7
     - 0
     - +6.9
     - 36 edges (free tracks)
     - sign-off 0
     - 9,334
     - SIGNOFF PASS, 29 groups, recorded; 54,188 placed cells, 384 hold
       cells (38 on scan paths), 67.048 mW; own checks 8 of 9: hand-off
       Liberty views 10.9 ps from flat timing at SS (limit 10), listed
   * - R32
     - 8b8cf05
     - release run, fresh clone
     - +28.7
     - 0
     - +6.9
     - 36 edges (free tracks)
     - sign-off 0
     - 9,334
     - **release 1.1**: SIGNOFF PASS with the release bars, 30 groups, lock
       compared; rebuilt R31 byte for byte; own checks 8 of 9 (hand-off
       Liberty views 10.9 ps, listed); 1,411 s (record ``r32_release.rst``)
   * - R33
     - 0db3429 to 603b982
     - views and measurements on R31's layout
     - +28.7
     - 0
     - +6.9
     - 36 edges (free tracks)
     - sign-off 0
     - 9,334
     - clock spread at every port (``make port-spread``): not the cause;
       the router's timer counted tied inputs as switching together (10.6
       ps on ``in_child[1]``); views written with them timed one by one:
       0.5 ps from flat timing over 4,272 arcs; layout rebuilt byte for
       byte; chain wire of releases 1.0 and 1.1 measured (record
       ``r33_liberty_views.rst``)
   * - R34
     - 025b992
     - sign-off
     - +28.7
     - 0
     - +6.9
     - 36 edges (free tracks)
     - sign-off 0
     - 9,334
     - SIGNOFF PASS, 29 groups, recorded (figures as R31's); own checks
       9 of 9, hand-off Liberty views within 0.5 ps; 1,468 s
   * - R35
     - ce3bafb
     - release run, fresh clone
     - +28.7
     - 0
     - +6.9
     - 36 edges (free tracks)
     - sign-off 0
     - 9,334
     - **release 1.2**: SIGNOFF PASS with the release bars, 30 groups, lock
       compared; rebuilt R34 byte for byte; own checks 9 of 9, signed off
       as a whole; 1,569 s (record ``r35_release.rst``)
   * - R36
     - 03c0516 to c2e524b
     - ECO 1 on R34's final database
     - +20.7
     - 0
     - +4.0
     - n/a (incremental)
     - 0
     - 9,347
     - two ECO attempts: 142 and then 146 cells of the change, 9 removed,
       5 and 6 hold cells, 322 and 327 nets routed again; the second kept
       (STATUS[25] from the counts alone, after the review). Sign-off trial
       of the ECO configuration: every group but the first record; own
       checks 9 of 9 on the ECO layout (record ``r36_eco1.rst``)
   * - R37
     - eb6a57a
     - sign-off of both layouts
     - +28.7
     - 0
     - +6.9
     - n/a (incremental)
     - sign-off 0
     - 9,347
     - release 1.2: SIGNOFF PASS, 29 groups, figures as R34's; ECO 1:
       SIGNOFF PASS, 30 groups, first recorded (152 cells added, 9 removed,
       0 moved, 358 nets routed again, power 67.053 mW); own checks 9 of 9
       on the ECO layout; 2,566 s (record ``r36_eco1.rst``)
   * - R38
     - f89542d
     - release run, fresh clone, empty cache
     - +28.7
     - 0
     - +6.9
     - n/a (incremental)
     - sign-off 0
     - 9,347
     - **release 1.3**: SIGNOFF PASS with the release bars for the ECO
       layout (31 groups) and release 1.2's (30 groups), lock compared,
       record groups 18 of 18 each; own checks 9 of 9 on the ECO layout,
       signed off as a whole; a second build from an empty cache equal in
       all 25 digested files; 3,222 s; CI 10 of 10 on 38134f8 (record
       ``r38_release.rst``)
   * - R39
     - eaf056b
     - routed, 888 ps
     - -42.7 (-0.2 functional)
     - -677
     - +6.9
     - 0
     - 0
     - not kept
     - trial at 888 ps: worst paths scan_en to scan_out in the layout's
       view, child select and union to exponent near zero; 324 hold cells
       (record ``r39_r42_1125_grade.rst``)
   * - R40
     - 7162703
     - routed, 888 ps
     - +17.5
     - 0
     - +9.2
     - 0
     - 0
     - not kept
     - scan flops resizable by repair, scan_en to scan_out false in the
       layout's view; 523 hold cells, over the job's 500
   * - R41
     - 7162703
     - sign-off of R40 at 888 ps
     - +26.5
     - 0
     - +8.2
     - n/a
     - sign-off 0
     - n/a
     - SIGNOFF PASS, 29 groups; placed 55,141, power 70.99 mW at 888 ps;
       stopped before the 941 ps configuration
   * - R42
     - f5e3aef
     - routed, 888 ps
     - +19.9
     - 0
     - +6.5
     - 0
     - 0
     - 9,469
     - ingress port gates hung higher on the tree: 365 hold cells
   * - R43
     - f5e3aef
     - sign-off of R42 at both grades
     - +27.4
     - 0
     - +5.1
     - n/a
     - sign-off 0
     - 9,469
     - SIGNOFF PASS at 888 ps and at 941 ps (+80.4 ps), 29 groups each,
       recorded; power 71.01 and 67.16 mW; placed 55,340; own checks 9 of
       9 after the period fix of two of them; 3,734 s
   * - R44
     - e8a48f2
     - CI, and a release run stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - CI 12 of 13: three chains ended 55 to 67 um from scan_out (limit
       50); the scan stage now takes each chain's ends nearest its pins
       (record ``r39_r42_1125_grade.rst``)
   * - R45
     - 63bd455
     - release run, fresh clone, empty cache
     - +25.6
     - 0
     - +4.7
     - 0
     - sign-off 0
     - 9,484
     - **release 2.0**: SIGNOFF PASS with the release bars at 888 ps and
       at 941 ps (+78.6 ps), 30 groups each, record 18 of 18; own checks 9
       of 9, drop-in equal to release 1.3; power 71.24 and 67.38 mW;
       placed 54,661, 369 hold cells; a second build equal in all 12
       digested files; 3,597 s; CI 13 of 13 (record ``r45_release.rst``)
   * - R46
     - (working tree)
     - final
     - +22.6
     - 0
     - +6.9
     - 0
     - 0
     - n/a
     - spare plan's first form (58 clusters, RVT, flops on the root): 576
       hold cells; reviewed, S1 to S12 (record ``r46_r54_spare_cells.rst``)
   * - R47, R48
     - 75682a7, 4e00529
     - sign-off trial
     - +19.9
     - 0
     - +6.2
     - 0
     - sign-off 0
     - n/a
     - plan as reviewed (60 LVT clusters, spare flops on their neighbour's
       leaf): 314 hold cells; R47's netlist unreadable (tie cells named as
       their nets), R48 all groups but equiv (45 gated spare flops
       undecided)
   * - R49, R50
     - e519cab
     - sign-off trial
     - +25.2
     - 0
     - +5.8
     - 0
     - n/a
     - n/a
     - spare flops on the root before the tree (R49: 680 hold cells), then
       joined to the nearest ungated leaf after it (R50: 424, equiv passes)
   * - R51
     - e519cab
     - record run, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clocks failed at 888 ps: clock slew 64.5 ps (limit 60) at seven spare
       flops on long stubs
   * - R52, R53
     - c8ed9c9
     - final
     - +17.2
     - 0
     - +6.4
     - 0
     - 0
     - n/a
     - a clock buffer for each spare flop whose leaf lies over 30 um away,
       fed from the leaf (R52: 82 ps spread) and then from the leaf
       buffer's input (R53, released layout: 46.1 ps, 269 hold cells)
   * - R54
     - c8ed9c9
     - record run
     - +23.4
     - 0
     - +4.2
     - 0
     - sign-off 0
     - n/a
     - SIGNOFF PASS at 888 and 941 ps (+76.4 ps), 29 groups each, recorded;
       power 71.61 and 67.74 mW; placed 55,814; own checks 10 of 10;
       drop-in equal; 4,507 s
   * - R55
     - 4dafa08
     - metal-only ECO and sign-off trial
     - +23.4
     - 0
     - +4.2
     - 0
     - sign-off 0
     - n/a
     - throwaway STATUS[26] from three spares on R53: frozen, equiv, rtl,
       slack, routing, drc, lvs pass (record ``r55_metal_eco_rehearsal.rst``)
   * - R56
     - b96a1b9
     - release run, fresh clone, empty cache
     - +23.4
     - 0
     - +4.2
     - 0
     - sign-off 0
     - n/a
     - **release 2.1**: SIGNOFF PASS with the release bars at 888 and 941
       ps, 30 groups each; own checks 10 of 10; drop-in equal; build equal
       to R53's in all 12 digested files; 3,072 s (record
       ``r56_release.rst``)
   * - R57
     - 9dee394
     - metal-only ECO 2 on R53's final database
     - +23.4
     - 0
     - +4.3
     - 0
     - 0
     - n/a
     - **ECO 2**: STATUS[26] and [27] from 10 spares in 6 clusters, 27 nets
       routed again, 0 cells added, removed, moved or resized; attempt 1
       rebuilt ``limit_active[7]`` from 3 spares for nothing and was
       replaced (record ``r57_eco2.rst``); slack from the sign-off
   * - R58
     - 9a7e4a4
     - record run of the ECO layout
     - +23.4
     - 0
     - +4.3
     - 0
     - sign-off 0
     - n/a
     - SIGNOFF PASS at 888 and 941 ps (ECO configurations), 30 groups each,
       29 nets routed again, power 71.62 and 67.74 mW; own checks 10 of 10
       and drop-in equal on both layouts; 3,014 s; a first try failed on 13
       bench runs (record ``r57_eco2.rst``)
   * - R59
     - c2948b8
     - release run, fresh clone, empty cache
     - +23.4
     - 0
     - +4.3
     - 0
     - sign-off 0
     - n/a
     - **release 2.2**: SIGNOFF PASS with the release bars for release 2.2
       and release 2.1 at 888 and 941 ps (31 and 30 groups); own checks 10
       of 10 and drop-in equal on both layouts; 24 digested files equal to
       the project folder's build; 3,812 s; a first try with four
       configurations side by side ran out of memory (record
       ``r59_release.rst``)
   * - R60
     - 9e367ac
     - final (first layout of the folded RTL)
     - +14.9
     - 0
     - +6.1
     - 3
     - 0
     - 9,178 (placed)
     - ECO 2 folded into the tree; sign-off --only lock, design, bench,
       coverage, mutants and faults pass at 888 ps (three faults caught),
       lock, design, bench and faults at 941 ps; CI 14 of 14 on ae71d2a;
       the layout with release 2.1's spare plan misses +15 ps by 0.1 ps and
       its register spread is 60.9 ps (record ``r60_fold.rst``)
   * - R61-R66
     - ac6bdeb
     - final (release 3.0's spare plan)
     - +23.4
     - 0
     - +6.4
     - 0
     - 0
     - 56,965 (placed)
     - new spare plan with keep-outs: no cluster within 2 um of a routed
       cone cell; own clock check 68.6 ps skew against the 65 ps target, a
       spare flop latest by 3.4 ps; no sign-off run (record
       ``r61_r66_spare_plan.rst``)
   * - R67-R69
     - 34f4d34
     - final (release 3.0's layout)
     - +21.6
     - 0
     - +7.2
     - 0
     - 0
     - 9,579 (56,402 placed cells)
     - the banks' clock advance at 35 ps and no spare flop far from an
       ungated leaf (15 of 54 clusters without): own clock check 61.1 ps
       skew (target 65); every one-row keep-out lifted before fill; R67
       and R68 failed (record ``r67_r69_release_layout.rst``)
   * - R70
     - bcc87e1, c53a679
     - metal-only ECO on R69
     - +23.8 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 79 spares wired
     - rehearsal of a throwaway change in the register block: frozen,
       equiv, slack, routing, drc and lvs pass after two faults were found
       and fixed (unfilled keep-out rows, an endpoint changed over
       unchanged leaves) (record ``r70_rehearsal.rst``)
   * - R71
     - 4ff318c
     - sign-off record of R69
     - +24.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 9,579
     - SIGNOFF PASS at 888 and 941 ps (29 groups each), own checks 10 of
       10, drop-in equal; power 67.52 mW at 941 ps; figures in
       ``signoff.csv`` (record ``r71_signoff_record.rst``)
   * - R72
     - b63aa27
     - release run of release 3.0
     - +24.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 9,579
     - fresh clone beside the checkout, empty cache: SIGNOFF PASS at 888
       and 941 ps with the release bars (30 groups each, lock and record
       among them), own checks 10 of 10, drop-in equal; 12 files equal
       the project build byte for byte, ``build.sha256`` renewed; a first
       try from a clone under the cache found no locked limits and does
       not count (record ``r72_release.rst``)
   * - R73
     - b63aa27 (layout), df86531 (scripts)
     - sign-off power of R72's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,579
     - power 67.52 and 71.38 mW as R72, split by kind and unit: the
       macros take 56.27 mW at 941 ps, 38.0 of it the configuration's
       fixed figures; idle 4.10 mW without the macros, leakage 1.75,
       clock above the gates 1.13, ungated flops 1.21 (record
       ``r73_power_breakdown.rst``)
   * - R74
     - 9cc2624
     - clock tree, stopped in routing
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - not kept
     - the macros' clock gates as the wrappers' ICGx1: the macro pins'
       slew 357 ps at SS and their arrivals 60 to 100 ps behind target
       (record ``r74_r76_power_layout.rst``)
   * - R75
     - 528c026 (draft)
     - routed
     - +16.9; +24.8 (sign-off)
     - 0
     - +3.9; +3.7 (sign-off)
     - 0
     - 0
     - not kept
     - the gates sized up to ICGx4: power 57.18 mW at 888 ps (sign-off
       trial), own clock check 65.8 ps skew (target 65), ``g_bank[3]``
       6 ps early after routing
   * - R76
     - 528c026
     - routed
     - +16.7
     - 0
     - +3.3
     - 0
     - 0
     - 9,487
     - the route stage sizes the macro clock buffers again on global
       routes: skew 64.7 ps, 449 hold cells; release 4.0's layout
   * - R77
     - 1c1dcd3, 3d67d0d
     - metal-only ECO on release 3.0's layout (ECO stage) and on release
       4.0's (R76, ECO stage and sign-off trial)
     - +16.7 (4.0), +21.3 (3.0)
     - 0
     - +3.3 (4.0), +7.3 (3.0)
     - n/a
     - 0
     - 87 spares wired (4.0), 90 (3.0)
     - rehearsal of a change of ECO 1's size with the mapping rule: on
       release 3.0's layout 152 cells by the change finder came to 83
       spare gates (13 ``and4``) and 7 flops, all within 15 um of the
       register block's median; the first try moved the APB block's
       ``pclk`` spare flop onto ``clk`` and missed hold by 9.7 ps at FF,
       mended by the clock rule. On release 4.0's layout 80 spare gates
       (11 ``and4``, one AND3 on an AO32) and 7 flops, all but one within
       12 um, 205 nets routed again; the sign-off trial passed frozen,
       equiv, slack, routing, drc and lvs (setup +24.3, hold +3.2 ps),
       which closes review S1; spare cones 0 of 54 on both (record
       ``r77_rehearsal.rst``)
   * - R78
     - 528c026
     - record run of release 4.0's layout
     - +24.3 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 9,487
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS at 888 and
       941 ps (29 groups each), own checks 10 of 10, drop-in equal; power
       57.16 and 54.11 mW (release 3.0: 71.38 and 67.52), 55,816 placed
       cells; figures in ``signoff.csv`` (record ``r78_r79_release.rst``)
   * - R79
     - 8be8a4d
     - release run of release 4.0
     - +24.3 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 9,487
     - fresh clone beside the checkout, empty cache: SIGNOFF PASS at 888
       and 941 ps with the release bars (30 groups each, lock and record
       among them), own checks 10 of 10, drop-in equal; 12 files equal the
       project build byte for byte, ``build.sha256`` renewed (record
       ``r78_r79_release.rst``)
   * - R80
     - 95a315d
     - RTL probe of the counters in Verilator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the counters take a drop one core cycle after its check, where the
       interface specification said in its cycle: a read served in cycle
       148 returns 24 drops of the 25 checked in 123 to 147, and a write
       served in 172 loses the drop of 171 and counts that of 172;
       SLOT_LIMIT refuses 0x105. The documents were corrected and the RTL
       stays (record ``r80_counter_timing.rst``)
   * - R81
     - aa1f46b
     - RTL probe of a header dropped at the slot limit in Verilator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - a later header to the dropped node's own slot is checked as any
       header: dropped twice at a limit of 64 with ``in_ready`` high, opened
       after a write of 128; only a header to the parent's slot waits, with
       ``in_ready`` low for the 501 cycles watched until a core reset. Rule
       5 and the integration notes now name the ancestors' slots (record
       ``r81_slot_limit_drop.rst``)
