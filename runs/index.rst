Runs
====

Each row is one flow run. Slack figures are at the slow corner with 5% derates and the
specification's uncertainty; before the clock tree the clocks are ideal. Hold is at the fast
corner (FF) and the slow one. Records of runs that
decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Date
     - Commit
     - Stage reached
     - mc_clk WNS / TNS (ps)
     - hclk WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Placed cells
     - Record
   * - 2026-12-20
     - ae311bf
     - global placement, 16 entries
     - +59 / 0
     - +377
     - not timed
     - not routed
     - not routed
     - 26,849
     - 2026-12-20-miss-entries
   * - 2026-12-20
     - ae311bf, 32 entries, resized die
     - global placement
     - -99 / -99
     - +334
     - not timed
     - not routed
     - not routed
     - 32,663
     - 2026-12-20-miss-entries
   * - 2026-12-20
     - c667f4f
     - global placement
     - +64.0 / 0
     - +379
     - not timed
     - not routed
     - not routed
     - 33,513
     - 2026-12-20-first-placement
   * - 2026-12-20
     - 5eae06a
     - global placement
     - +89.2 / 0
     - +383
     - not timed
     - not routed
     - not routed
     - 33,353
     - 2026-12-20-starved-fill
   * - 2026-12-20
     - 02307ec
     - routed, filled, GDS
     - +64.5 / 0 (sign-off +81.7)
     - +226
     - +5.0 FF, +21.3 SS (sign-off +6.5, +23.2)
     - 0 (one gcell edge over the adjusted capacity)
     - 0
     - 37,874 (6,167 um2)
     - 2026-12-20-first-route
   * - 2026-12-20
     - f73c7bf
     - routed, filled, GDS
     - +51.2 / 0 (sign-off +56.8)
     - +295
     - +4.7 FF, +19.1 SS (sign-off +2.7, +14.6)
     - 0 (five gcell edges one track over the adjusted capacity, with free tracks)
     - 0 router markers; sign-off DRC 15 V7.M7.EN.1 in the power grid
     - 37,783 (6,142 um2)
     - 2026-12-20-trunk-layers
   * - 2026-12-20
     - 2900161
     - routed, GDS, first whole sign-off (FAIL)
     - +67.5 / 0 (sign-off)
     - met
     - +3.2 FF, +19.0 SS (sign-off)
     - 0
     - 15 (V7.M7.EN.1)
     - 37,787 (6,144 um2)
     - 2026-12-20-first-signoff
   * - 2026-12-20
     - 3518131
     - routed, GDS, second whole sign-off (PASS)
     - +55.4 / 0 (sign-off)
     - +307
     - +4.0 FF, +19.9 SS (sign-off)
     - 0
     - 0
     - 37,764 (6,142 um2)
     - 2026-12-20-second-signoff
   * - 2026-12-20
     - f2965b5
     - release run, make signoff from nothing (PASS, own checks pass)
     - +71.1 / 0 (sign-off)
     - +304
     - +3.2 FF, +19.1 SS (sign-off)
     - 0
     - 0
     - 37,784 (6,146 um2)
     - 2026-12-20-release
   * - 2026-12-20
     - 045b791
     - routed, throttle change and fetch fix, port buffers kept; layout checks of the sign-off
       (PASS)
     - +65.7 / 0 (sign-off)
     - +323 (flow)
     - +6.3 FF (sign-off)
     - 0
     - 0 router markers; deck clean
     - 37,583 (6,135 um2)
     - 2026-12-20-throttle-change
   * - 2026-12-20
     - b57e047
     - routed, west pins spread at 0.53 um; views committed
     - +53.3 / 0 (flow)
     - +295 (flow)
     - +6.3 FF, +23.1 SS (flow)
     - 0
     - 0 router markers
     - 38,084 (6,159 um2)
     - 2026-12-20-handoff-views
   * - 2026-12-20
     - bd92e82
     - whole run, make signoff --record from a clean clone (PASS, own checks 12 of 12)
     - +67.7 / 0 (sign-off)
     - +295 (flow)
     - +5.9 FF, +25.4 SS (sign-off)
     - 0
     - 0
     - 38,084 (6,159 um2)
     - 2026-12-20-closure-run
   * - 2026-12-20
     - 57aed7e
     - release 1.0, make signoff --release from a clean clone (PASS, own checks 13 of 13)
     - +67.7 / 0 (sign-off)
     - +295 (flow)
     - +5.9 FF, +25.4 SS (sign-off)
     - 0
     - 0
     - 38,084 (6,159 um2)
     - 2026-12-20-release-1.0
   * - 2026-12-20
     - 517c981
     - DDR5-7200, routed, full adders allowed; model comparison failed (13.2 ps)
     - +46.8 / 0 (flow)
     - +231 (flow)
     - +4.0 FF, +3.7 SS (flow)
     - 0
     - 0 router markers
     - 38,219 (6,190 um2)
     - 2026-12-20-ddr5-7200-closure
   * - 2026-12-20
     - 9d3ec4f
     - DDR5-7200, routed, no full adders; sign-off's frozen check failed on pins
     - +38.2 / 0 (flow)
     - +233 (flow)
     - +7.5 FF, +18.5 SS (flow)
     - 0
     - 0 router markers
     - 38,388 (6,196 um2)
     - 2026-12-20-ddr5-7200-closure
   * - 2026-12-20
     - 1b6645f
     - DDR5-7200, routed, pins copied from DDR5-6400
     - +53.4 / 0 (flow)
     - +279 (flow)
     - +7.5 FF, +20.1 SS (flow)
     - 0
     - 0 router markers
     - 38,036 (6,176 um2)
     - 2026-12-20-ddr5-7200-closure
   * - 2026-12-21
     - 3b7489d
     - release 1.1, make signoff --release from a clean clone: act_tracker PASS, own checks 26 of
       26; act_tracker_7200's sign-off stopped before its end (15 checks passed)
     - +67.7 / 0 (sign-off, DDR5-6400)
     - +295 (flow)
     - +5.9 FF, +25.4 SS (sign-off, DDR5-6400)
     - 0
     - 0
     - 38,084 and 38,036
     - 2026-12-21-release-1.1
   * - 2026-12-21
     - 70d6a25
     - release 1.1, make signoff --release from a clean clone: act_tracker PASS (30 checks),
       act_tracker_7200 PASS (31 checks), own checks 26 of 26, 30 of 30 steps in 167 min
     - +67.7 / 0 (DDR5-6400), +51.4 / 0 (DDR5-7200), sign-off at SS
     - +295 (DDR5-6400), +279 (DDR5-7200), flow
     - +5.9 FF (DDR5-6400), +9.0 FF (DDR5-7200), sign-off
     - 0
     - 0
     - 38,084 and 38,036
     - 2026-12-21-release-1.1
   * - 2026-12-21
     - 390a576 (working tree)
     - ECO 1 trial on the legalized placement of both grades, ideal clocks, no repair
     - -130.3 (DDR5-6400), -208.2 (DDR5-7200), trial
     - not reported
     - -2.3 (DDR5-6400), -0.5 (DDR5-7200), trial
     - not routed
     - not routed
     - +220 and +224 patch, +120 spare each
     - 2026-12-21-eco1
   * - 2026-12-21
     - 390a576 (working tree)
     - ECO 1 on both grades' final databases: repair, incremental routes, fill
     - +51.5 / 0 (DDR5-6400), +53.0 / 0 (DDR5-7200), flow
     - +86.1 (DDR5-6400), +168.9 (DDR5-7200), flow
     - +7.1 FF (DDR5-6400), +5.3 FF (DDR5-7200), flow
     - 0
     - 0 router markers
     - 38,431 and 38,384
     - 2026-12-21-eco1
   * - 2026-12-21
     - 8253cb5 and b108373
     - ECO 1 record runs of both ECO configurations (slack, power, routing, frozen, goals) and DRC
       draws --seed 41 and 53 of each ECO'd layout
     - +67.6 / 0 (DDR5-6400), +50.2 / 0 (DDR5-7200), sign-off at SS
     - not reported by the sign-off
     - +6.9 FF (both grades), sign-off
     - 0
     - 0 (four draws passed)
     - 38,431 and 38,384
     - 2026-12-21-release-1.2
   * - 2026-12-21
     - cdf213e
     - release 1.2, make signoff --release from a clean clone: base sums 2 of 2, ECO 1 on both
       grades, act_tracker_eco1 PASS (31 checks); act_tracker_7200_eco1 fails electrical
       (port buffers) and equiv (undecided, tool)
     - +67.6 / 0 (DDR5-6400 ECO), +50.2 / 0 (DDR5-7200 ECO), sign-off at SS
     - +86.1 (DDR5-6400), +168.9 (DDR5-7200), flow
     - +6.9 FF (both ECO'd grades), sign-off
     - 0
     - 0
     - 38,431 and 38,384
     - 2026-12-21-release-1.2
   * - 2026-12-22
     - 50c850f
     - ECO 1 at DDR5-7200, port fix, routed
     - +50.2 / 0 (sign-off slack)
     - not read
     - +7.5 FF, sign-off
     - 0
     - not run
     - not read
     - 2026-12-22-eco2
   * - 2026-12-22
     - 1af1b6d
     - ECO 2 attempt 4, routed, both grades
     - -119.9 / -262.2 (6400), -230.5 / -2,113.7 (7200)
     - +86.1 (6400), +166.9 (7200), flow report
     - +7.7 and +7.5 FF
     - 0
     - not run
     - not read
     - 2026-12-22-eco2
   * - 2026-12-22
     - 2ac2f1d (did not land)
     - ECO 2 (held fill, fill pointer), routed, both grades
     - +26.0 (6400), +6.0 after 8 swaps (7200), flow report
     - not read
     - +7.1 and +5.1 FF, flow report
     - 0
     - not run
     - not read
     - 2026-12-22-eco2
   * - 2026-12-22
     - f947e6b (did not land)
     - ECO 2 release run, both grades, sign-off
     - +37.7 / 0 (6400), +28.1 / 0 (7200)
     - not read
     - +6.9 (6400) and +7.5 (7200) FF, sign-off
     - 0
     - PASS, 68 of 338 windows
     - not read
     - 2026-12-22-eco2
   * - 2026-12-23
     - 6deba41
     - ECO 2 (two rules) release run, both grades routed, stopped in the first sign-off
     - +26.0 (6400), +6.0 after 8 swaps (7200), flow report
     - not read
     - +7.1 and +5.1 FF, flow report
     - 0
     - PASS, 68 of 338 windows (6400)
     - not read
     - 2026-12-23-eco2-nearer
   * - 2026-12-23
     - b968e9f
     - ECO 2 (nearer-only fill rule), routed, both grades, sign-off layout checks
     - +34.1 / 0 (6400), +30.6 / 0 (7200)
     - not read
     - +6.9 (6400) and +7.5 (7200) FF, sign-off
     - 0
     - PASS, 68 of 338 windows
     - not read
     - 2026-12-23-eco2-nearer
   * - 2026-12-23
     - cbf1c68
     - ECO 2 with the settled-throttle room, routed, both grades, sign-off equiv, rtl, frozen, slack
     - +40.2 / 0 (6400), +28.4 / 0 after 5 swaps (7200)
     - not read
     - +6.9 (6400) and +7.5 (7200) FF, sign-off
     - 0
     - not run
     - not read
     - 2026-12-23-eco2-settled-room
   * - 2026-12-23
     - 9a7156b
     - release run, ECO 2 both grades; SIGNOFF PASS act_tracker_eco2, DDR5-7200 sign-off unfinished
     - +40.2 / 0 (6400, sign-off)
     - not read
     - +6.9 FF (6400, sign-off)
     - 0
     - PASS (6400)
     - not read
     - 2026-12-23-eco2-settled-room
   * - 2026-12-26
     - 2a932d5
     - ECO 2 with the mended offers and retries, routed, both grades, sign-off equiv, rtl, frozen, slack
     - +32.5 / 0 (6400), +12.8 / 0 after 93 swaps (7200)
     - not read
     - +6.9 (6400) and +9.1 (7200) FF, sign-off
     - 0
     - not run
     - not read
     - 2026-12-26-eco2-offer-and-retry
   * - 2026-12-26
     - e0de84a
     - release run, ECO 2 both grades, DDR5-7200 first; clocks check of act_tracker_7200_eco2 failed (clock pin slew 70.2 ps)
     - see record
     - not read
     - see record
     - 0
     - see record
     - not read
     - 2026-12-26-eco2-offer-and-retry
   * - 2026-12-26
     - b215900
     - ECO 2, new flops spread over mc_clk leaves, routed, both grades, sign-off clocks, slack, equiv, rtl, frozen
     - +45.0 / 0 (6400), +1.2 / 0 after 63 swaps (7200)
     - not read
     - +6.9 (6400) and +9.1 (7200) FF, sign-off
     - 0
     - not run
     - not read
     - 2026-12-26-eco2-offer-and-retry
